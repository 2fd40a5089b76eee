Sign-off rtl check on the pairing merge
=======================================

The command's rtl check compares the final netlist with the RTL register by
register. Where its proof gives up, it falls back on 64 random runs of 20,000
cycles. On the whole block it reports 23 registers of the pairing merge as
different (``u_pair.best_power``, ``best_run``, ``best_valid`` and
``zero_valid``) and leaves the read enables of banks 0 and 4 undecided. We
looked for an RTL construct that the sign-off reader and synthesis take
differently, and for a change of function in synthesis or layout. We found
neither. The same registers are proved equal whenever the check is given
``rsp_pair`` without the rest of the block.

What the check reports
----------------------

The rtl check alone on the integration build (layout of the current RTL) and
on a DEF written straight from the synthesized netlist::

    OPEN  rtl  4 of 6 items passed, 288 s
      fail registers: 23 of 7726 registers' next states differ from the RTL:
        u_pair.best_power[12], u_pair.best_power[13], u_pair.best_power[15] ...
      error macros: 2 of 529 macro inputs are undecided, with differences elsewhere:
        u_cube.g_bank[4].u_sram.u_macro/csb1, u_cube.g_bank[0].u_sram.u_macro/csb1

    OPEN  rtl  4 of 6 items passed, 266 s      (synthesized netlist)
      fail registers: 25 of 7726 registers' next states differ from the RTL:
        u_pair.best_power[11], u_pair.best_power[12], ...

``points.txt`` gives no counterexample. In both runs, two to four bits of
``best_power`` are listed as undecided rather than different, and a
different set each time, although the two netlists are proved equal. Some
``u_cube`` registers (``return_bank_first``, ``read_pending`` of the banks
whose ``csb1`` is named) are undecided as well. The differences therefore come
from the random runs, on registers that the proof left open, and the bits
depend on what those runs happen to hit.

Netlist against RTL
-------------------

We checked the next state of every register of ``rsp_pair`` ourselves, with
the RTL read by Yosys with slang (the reader that sign-off uses) and the
netlist read from its Liberty functions. Each clock gate was folded into the
enable of its registers (``GATE`` or ``SCE``), so that the comparison is the
one the check makes. Each register of the netlist was then paired with the RTL
register of the same name, and a one-step induction proved every pair:

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Comparison
     - Result
     - Note
   * - ``rsp_pair`` synthesized alone, against its RTL
     - 938 of 938 proved
     - all registers, outputs and gate enables
   * - The same, with every x of the RTL made a free input
     - 938 of 938 proved
     - no x reaches a register
   * - Gated next state of ``zero_valid[0..3]``, ``best_run[0]``,
       ``best_power[1]`` and ``best_power[10]``: whole-block netlist against
       the netlist of ``rsp_pair`` alone
     - equal
     - same 146 or 392 register inputs, ``D`` alone also equal
   * - Yosys reading of the whole block, plain against optimized as the check
       optimizes it
     - ``zero_valid``, ``best_*`` equal
     - the other open points follow from the sequencer's recoded state, the
       CFAR line memory and an unused bit

The synthesizer's lint of ``rsp_pair`` lists no text that a simulator runs
otherwise than synthesis builds it, no compare with x and no stuck clock
gate. The array writes at a variable and at constant indexes, the stored
*k* = 0 entries without reset behind their own gate, and the compare widths
are all read the same way by both tools.

The pairing run of the testbench was replayed on the RTL and on the
synthesized netlist, printing ``zero_valid``, ``head_valid``, ``best_valid``,
``best_run`` and ``best_power`` on every clk edge. Both runs print the same
values in each of the 28,452 cycles, with no unknown, and pass.
``zero_valid[1]`` is first set in cycle 25,845 in both.

The check on smaller tops
-------------------------

Configurations with the same sign-off settings and a DEF written from a
synthesized netlist, in a scratch folder outside the project:

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - Top
     - rtl check
     - Registers
   * - ``rsp_pair``
     - pass, 26 s
     - 865 of 865 proved, ``zero_valid`` and ``best_*`` included
   * - ``rsp_pair`` with its start, done and abort inputs held rare
     - pass, 15 s
     - 618 of 618 proved
   * - ``rsp_cfar`` driving ``rsp_pair``
     - pass, 213 s
     - 2,846 of 2,903 proved, 0 differences in the random runs
   * - ``rsp_pair`` reset through ``rsp_reset_sync``
     - pass, 9 s
     - all proved
   * - ``rsp_cfar`` driving ``rsp_pair``, both reset through
       ``rsp_reset_sync``
     - fail, 270 s
     - 26 differ: ``zero_valid``, ``best_valid``, ``best_run``, 19 bits of
       ``best_power``
   * - A register without reset loading a constant, beside a 24 x 24 bit
       product
     - pass, 85 s
     - product left to random runs, 0 differences

RTL variants of the whole block
-------------------------------

Each variant was synthesized with the project's settings and checked on a DEF
of its netlist. Every one fails on the same registers:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Change in ``rsp_pair``
     - rtl check
   * - None
     - fail, 25 registers
   * - ``run_power`` is ``near_power`` (stored power unused)
     - fail, 27
   * - ``zero_match`` without the range-bin compare
     - fail, 28
   * - ``zero_match`` without the row compare
     - fail, 25
   * - Head and next entries with an asynchronous reset
     - fail, 25

Together with the earlier variants (a per-run ``zero_valid``, a reset on the
stored entries, an enable in place of their gate), the only change known to
pass is to remove ``zero_valid`` from the design by tying ``zero_match`` off.
That removes every register that the proof leaves open in ``u_pair``. It
says nothing about how the RTL is written.

Test mode
---------

``test_mode`` is a free input in the check, as only ``scan_en`` is held. Three
more runs on the synthesized netlist of the current RTL separate its two uses,
the test enable of every clock gate and the reset bypass in
``rsp_reset_sync``, where ``rst_sync_n`` follows the ``rst_n`` pin in test
mode:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Run
     - registers and macros items
   * - ``test_mode`` held low beside ``scan_en`` (configuration copy)
     - pass, 612 s
   * - Reset bypass select tied low in a copy of the RTL
     - pass, 613 s
   * - Clock-gate test enable tied low in a copy of the RTL
     - fail, 24 registers

The differences therefore show only in runs where the pairing merge is reset
straight from the ``rst_n`` pin, at random cycles. In functional mode the
check passes, and so does the macros item. The proofs above hold for any
value of the reset and of ``test_mode``, so this narrows down where the
check's random runs go wrong, but does not explain it.

Conclusion
----------

Synthesis and layout kept the function of the pairing merge. Its RTL is read
alike by both tools, and the check itself proves these registers whenever the
module is small enough for its proof. On the whole block its proof leaves
``zero_valid`` and ``best_*`` open, and its random runs then report
differences, but only while ``test_mode`` lets the ``rst_n`` pin reset the
merge directly. Our proofs and the replay show no such difference. We take
this as a limit of the check, not as a fault of the design. No RTL rule
follows from it, and ``rsp_pair.sv`` is unchanged.

Holding ``test_mode`` low in the configuration would make the check pass, but
it would also leave the test-mode reset path unchecked, so we have not done
it. The choice between that and a tool reason on the row is still open.

Not found
---------

- The smallest design that shows the failure is ``rsp_cfar`` driving
  ``rsp_pair`` behind the kit's reset synchronizer, about 2,900 registers.
  That is not a case of a few lines, so no tool reason was written.
- The check gives no counterexample, so the cycle and state of its random
  difference were not replayed.

The merge replaced
------------------

The one-cycle merge (``runs/pair_merge.rst``), written for the LANES = 1
deadline, replaced the head, next and k = 0 registers and the four-cycle
select that this record is about. On its final netlist the rtl check passes
every item, the registers and the macros included (``signoff run --only
rtl,equiv,...`` on the layout of the integration branch before commit
1db58cc: 7 of 9 items passed, the two others being the pending rows that no
longer fail), so both rows were removed. The open question above, whether the
check's random runs misjudge a test-mode reset path, was not settled, and it
would come back only with a design that the check cannot prove.
