Equivalence runs on the surviving mutants
=========================================

The sign-off command's mutants check leaves four survivors, mutants 13, 17,
24 and 29 (``tests/mutants/*.patch``). ``runs/pair_survivors.rst`` argues
from the RTL that none of them can be seen in a functional run. Here we ask
the equivalence tool to prove each one equal to the unmutated RTL at the
ports, under the operating conditions of ``doc/interface.rst``, with
``test_mode`` and ``scan_en`` at 0. A visible mutant was run through the
same checks to see that they can fail. The RTL is release 1.0's, and the
checks are those of 05848ab (``tools/survivors.mk``).

How the checks run
------------------

The equivalence tool takes only a netlist as the candidate, so each mutant is
applied to a copy of the RTL under ``build/survivors/`` and synthesized with
the sky130 settings. A first job proves that netlist equal to the mutated
RTL, as ``make equiv`` does for the release netlist. A second job, the claim,
compares it with the unmutated RTL. Mutant 13 keeps every register and
changes only the logic in front of one clock gate, so its claim is strict,
register by register. The others change what a register loads or when it is
cleared, which can only be harmless in the states the design reaches. Their
claim starts from both resets (``rst_n``, ``presetn``) held low for two
edges, which is the release time of the reset synchronizers. Registers without a
reset power up alike in both designs, and the resets are free inputs after
the first two edges. Every job has 900 s of wall time on three threads.

The targets are ``make SYNTH_THREADS=3 prove-survivors``, ``survivors-open``
and ``survivors-visible``. Each of them builds one
``build/survivors/NAME/verdict.txt`` for every mutant on its list, and where
the table names such a file, make was asked for that file alone. Every
synthesis job passed, in 19 to 25 s.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 10 24 26 22 8 10

   * - Mutant
     - Change
     - Claim
     - Verdict
     - Time (s)
     - Target
   * - 13
     - test enable of run 0's slot 0 clock gate tied to 0
     - strict
     - proved equal
     - 308
     - ``prove-survivors``
   * - 17
     - CFAR read valid tied to 1 into the cube's read slot 2
     - from reset
     - not decided (budget used up)
     - 752
     - ``build/survivors/17/verdict.txt``
   * - 24
     - run readiness tied high in the pairing decision
     - from reset
     - not decided (budget used up)
     - 785
     - ``build/survivors/24/verdict.txt``
   * - 29
     - the AGU's ``done`` flag without reset
     - from reset
     - not decided (budget used up); proved in two parts below
     - 776
     - ``survivors-open``, ``prove-survivor-29``
   * - visible_id
     - bit 1 of the ID value inverted
     - from reset
     - differs
     - 42
     - ``build/survivors/visible_id/verdict.txt``

Mutant 13 was proved with the tool's own proof checker:

::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode
    strict, register by register, assuming inputs held at constants: test_mode=0,
    scan_en=0; control_rule: off (glitches on clocks and resets are not looked for);
    boxes, compared at their pins alone: 9

The check can fail. On ``visible_id`` the tool found a run of 10 clock steps
from reset in which an APB read of the ID register returns a different
``apb_prdata[1]``, and the verdict was a difference (exit 1), as it should
be.

Mutant 29: undecided by the equivalence tool, proved in two parts
-----------------------------------------------------------------

The one register that differs is ``u_agu.done``, and only in its clear:

::

    diagnosis: points that differ, with registers paired by name or behaviour (1): _5000_[0]:clear
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up
    its share at 774 s; no-proof no relation between the registers was found

The first run, from ``make prove-survivors``, let unreset registers take any
value after reset and ran out at 764 s. Two more, with unreset registers
powering up alike, ran out at 831 s and 774 s. Because the resets stay free after the
first two edges, the tool has to show that a later ``rst_n`` pulse does no
harm as well. It found no relation that covers it. The tool refuses a job
that holds ``rst_n`` at 1 after the reset, so the narrower claim could not be
put.

From the RTL, no testbench case can kill 29. ``done`` is loaded from
``done_pending`` at every edge, and ``done_pending`` is cleared by the
synchronized reset, so ``done`` is 0 after the first edge of any reset. Its
one reader is the sequencer (``agu_done``), which is held by the same
synchronized reset until two edges after release. A short reset pulse clears
the sequencer together with ``done`` and holds it for two more edges.

A run with a budget of 7,200 s on three threads (at e5435ee) ended the same
way after 2,714 s: no relation found, with 4,511 registers of the golden left
unknown. ``clears: at_edge``, which would read the clears as synchronous, is
refused together with ``coarse_cells: true``.

The argument above was then proved in two parts with Yosys's SAT solver
(``make prove-survivor-29``, ``scripts/prove_agu_done.py``). The mutant and
the RTL differ only in ``u_agu.done``, so the two parts cover every cycle:

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Part
     - Claim
     - Result
   * - A
     - On the AGU alone, after a first cycle of reset, the mutant's flag
       (a register loaded from ``done_pending`` with no reset) equals the
       RTL's whenever the clk reset (the AGU's ``rst_n``, the synchronized
       ``rst_sync_n``) is released. Asynchronous clears are read as taking
       effect in the cycle they are asserted.
     - proved by temporal induction of length 1
   * - B
     - On the whole flattened block with ``agu_done`` and ``rst_sync_n`` cut
       into inputs, ``test_mode`` and ``scan_en`` at 0 and ``rst_sync_n`` at
       0: two copies that share every register output, memory, clock-gate
       and synchronizer output and input port, and differ only in
       ``agu_done``, give the same value at every register input, every
       memory, clock-gate and synchronizer input pin and every output port
     - proved (1,209 shared inputs, 2,518 compared points, 21 s)

Part B treats every register's output as free, so it holds for any state the
block can be in while the reset is asserted, and it covers the cycle between
an asynchronous reset and the next clock edge, in which the mutant's flag
still holds its old value. Unknown values in the RTL are tied to 0 in both
copies alike. ``make prove-survivor-29-faults`` sees each part fail: part A
when the mutant's flag is the inverse of ``done_pending`` (a trace from
reset), and part B with ``rst_sync_n`` released, where ``agu_done`` reaches
the sequencer's ``range_start`` as it must.

Mutants 17 and 24
-----------------

Mutant 17 does change the design where the claim looks. In the CFAR phase
slot 2 of the cube reads at the CFAR's index in every cycle, so the channel 1
banks get extra reads and their read pins differ:

::

    diagnosis: points that differ, with registers paired by name or behaviour (45):
      u_cube.g_bank[4].u_sram.u_macro.addr1[8], u_cube.g_bank[4].u_sram.u_macro.addr1[7],
      u_cube.g_bank[4].u_sram.u_macro.addr1[6], u_cube.g_bank[4].u_sram.u_macro.addr1[5] and 41 more

The macros are compared at their pins, so this claim cannot be proved for 17
with any budget. The tool found no run from reset that reaches the CFAR
phase, which takes a whole sequence, and ran out at 752 s. At the ports the
change cannot be seen. Reads leave the banks as they are. The CFAR takes the
slot 2 operand register only at its own arrivals, three edges after its own
reads, and lane 1 of the butterfly, which shares that register, is idle in
the CFAR phase. The input is held off until the CFAR is done, so no write
meets the extra reads. A testbench case sees only the ports and cannot kill
17. Only a check on the banks' read enables, or on power, would see it.

Mutant 24 changes the data inputs of 76 registers in the pairing unit, and
the tool again found neither a relation nor a run from reset that reaches a
fine detection (785 s). The reason it survives is the one given in
``runs/pair_survivors.rst``. Every run drops its entries in the same cycle,
and its ring is refilled within four cycles, so a run always holds two
entries ahead of the CFAR's walk when a fine detection is offered. The
readiness term is therefore never 0 when it matters, and no testbench case
can kill 24. That argument rests on the ring sizing and on the bench probes,
not on a proof.

A clock-gate mutant as the visible one
--------------------------------------

A second visible mutant tied run 0's slot 0 clock gate always enabled. It
gave no verdict. Synthesis removes a gate whose enable is tied high, so the
strict run ended with the golden's gate unpaired (exit 2 at 172 s), and
reading clock gates as enables found 55 differing register inputs but again
no verdict (exit 2 at 248 s). A run with the gate kept by the synthesis
script named the mutated pin alone and still found no trace, since the
slot's extra loads reach the ports only through a whole fine sequence. Keeping
the gate needed a change to the release's synthesis script, so that mutant
was dropped and ``visible_id`` is the check's failing input.

Not done
--------

Mutants 17 and 24 stay undecided. Both were run with the 900 s budget, and 24
also with 7,200 s (at e5435ee, three threads), where the search for a relation
used up its share after 4,737 s. For 17 a longer budget cannot help while the
macros are compared at their pins, and a claim with the banks modelled as
memories was not tried. For 24 a proof needs an invariant that spans the
CFAR's walk and the pairing unit's rings (every run ready whenever a fine
detection is offered), which no run has stated. The claims leave glitches on
clocks and resets unchecked, and the macros are compared at their pins. The
synthesis job proves the mutant's netlist against its RTL in one direction
only (``replace``), as the release check does. ``make survivors-open`` passes
only in the sense that every job ran, and ``make prove-survivors`` covers
mutant 13 alone. Mutant 29's proof reads the RTL with Yosys, not with the
equivalence tool, and ties the RTL's unknown values to 0 in both copies.
