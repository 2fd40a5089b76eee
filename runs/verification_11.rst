Checks added after release 1.1
==============================

Release 1.1 (decf8bb) left three points open that needed no change to the
design: review finding E2 had no bench run at each phase of a commit's
handshake, the equivalence tool had not decided the routed netlists against
the RTL, and mutants 17, 24 and 29 survived on arguments. The RTL, the
scripts of both layouts and the layouts themselves are unchanged here. Only
the testbench, the model's cases and the checks changed.

rst_n across a commit's handshake (E2)
--------------------------------------

The bench run ``reset_clk`` now ends with a sweep (9c6578e to f29b79f). A
fresh ``rst_n`` puts the clk side on the reset values, configuration A of the
config case is written and committed, and the frame is started. ``rst_n`` then
falls 1/8 of a period after the clk edge that is the offset's number of
cycles from the edge that takes the start beat. After the release the frame
is played again from its first beat. The replay must equal the model's
output on A or on the registers' reset values (the case's new variant R),
CONTROL.COMMIT after the release and CONFIG_LOADED after the replay must
agree with that outcome as ``doc/interface.rst`` states it, and along each
row group the outcome may change from loaded to lost once at most. The run
fails if either outcome never occurs or if no reset came after
CONTROL.COMMIT had cleared. In the last two rows B is written and committed
6 cycles after the start beat, while A's handshake is still open.

.. list-table::
   :header-rows: 1
   :widths: 9 9 22 16 16 14 14

   * - Offset
     - Width
     - Frame 0 ran on
     - COMMIT before the reset
     - COMMIT after the release
     - CONFIG_LOADED before the replay
     - Second commit
   * - -12
     - 2
     - A (loaded)
     - 1
     - 1
     - 0
     -
   * - 1
     - 2
     - A
     - 1
     - 1
     - 0
     -
   * - 2
     - 2
     - reset values (lost)
     - 1
     - 0
     - 0
     -
   * - 8
     - 2
     - reset values
     - 1
     - 0
     - 1
     -
   * - 24
     - 2
     - reset values
     - 0 (first 0 read at +16)
     - 0
     - 1
     -
   * - -6
     - 12
     - A
     - 1
     - 1
     - 0
     -
   * - 1
     - 12
     - A
     - 1
     - 1
     - 0
     -
   * - 2
     - 12
     - reset values
     - 1
     - 0
     - 0
     -
   * - 0
     - 2
     - A
     - not read
     - 1
     - 0
     - refused (pslverr)
   * - 8
     - 2
     - reset values
     - not read
     - 0
     - 1
     - refused (pslverr)

The same ten rows came out on the release 1.0 RTL and on the patched copy of
release 1.1, in the simulator and in Verilator. After every replay CONTROL
reads 0, CONFIG_LOADED is set exactly when the frame ran on A, FRAME_STATUS
reads frame 0, and B is never loaded. The loaded/lost boundary lies between
offsets 1 and 2 at both widths. This fits the handshake at this phase
(pclk is 40 MHz in the bench): a reset at offset 1 clears the clk side's
acknowledge before the pclk side's synchronizer has sampled it, so the
request is still up at the release and A is loaded again at the next frame
start, while at offset 2 the acknowledge has been sampled and the request
falls, so the load is lost with the reset. The run grew from
100,000 to 382,000 clk cycles (8.0 s in the simulator), and the sign-off
command's bench took 37.8 s for its twelve runs at 1.0 (34.4 s before) and
46.2 s on the patched copy (47.2 s before).

The sweep keeps one phase between clk and pclk, steps in whole cycles and
uses two widths. An RTL simulation has no synchronizer delay spread, so the
boundary's position is only that of this phase. A request still up after the
load cannot be told apart at the ports from one not yet loaded, since both
end on A, as the text allows.

Routed netlists equal to the RTL
--------------------------------

In mode ``replace`` the equivalence tool found no answer for the routed
netlists, since the layout's clock gate copies have no partner in the RTL.
The routed netlists keep every register of the RTL by name, so they were
compared register by register with ``cloned_gates: allow``, which takes each
copy of a clock gate to power up like the gate it copies (16feaf2).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Target
     - Netlist against RTL
     - Verdict
   * - ``make equiv-final``
     - release 1.0 ``final.v`` against the 1.0 RTL
     - equivalent, 47 s
   * - ``make equiv-eco1-final``
     - release 1.1 ``final.v`` against the ECO's RTL
     - equivalent, 48 s
   * - ``make equiv-final-faults``
     - the 1.1 netlist with its first ``and2_1`` made an ``or2_1``
     - fails (exit 2) and names the changed gate

Both proofs hold ``scan_en`` at 0 with the scan outputs removed, compare the
nine macros at their pins and leave glitches on clocks and resets to
sign-off. The checker dropped the fill and tap cells (493,932 and 493,379)
and let off the antenna diodes (154 and 162) as cells that only load a net.
For the faulty netlist the checker gives no verdict rather than a difference,
because the changed cones leave clock gate copies without a partner, but its
diagnosis names the changed gate. Both proofs now run among the own checks of
``make signoff``.

Surviving mutants
-----------------

``runs/mutant_survivors.rst`` holds the details.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Mutant
     - Run
     - Result
   * - 29
     - the equivalence claim with a budget of 7,200 s
     - no relation found after 2,714 s
   * - 29
     - ``make prove-survivor-29``: two SAT proofs with Yosys
     - proved invisible at the ports; both parts fail on faulty inputs
   * - 24
     - the equivalence claim with a budget of 7,200 s
     - no relation found, its search's share used up after 4,737 s
   * - 17
     - none
     - unchanged: its extra bank reads show at the macro pins, where the
       claim compares them

Whole sign-off with the new checks
----------------------------------

``make signoff RECORD=1`` was run again on a clean checkout of e5435ee, which
holds the sweep, the variant R cases and the routed netlist proofs among the
own checks. Every level was rebuilt from its sources, and the figures that
the command recorded equal those of release 1.1's run to the last digit
(``runs/signoff.csv`` did not change)::

    SIGNOFF PASS manakin_rsp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS manakin_rsp_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed, 593 s          (manakin_rsp_eco1: 582 added, 164 removed, 0 moved, 1,464 nets rerouted)
    PASS  goals        6 of 6 items passed, 0 s

The IHP references of both releases passed their runs. The own checks passed
on both layouts. On release 1.0::

    streams: PASS, all 68 case/seed runs matched (17 cases, back-pressure seeds 7 8 9 10 and output always ready),
      16568 beats equal cycle for cycle and to the expected beats, 210 s
    bench: PASS, all 12 runs in 570 s                  (IHP netlist, from an unknown state)
    clk      7996     18     2.680     2.943     3.107     0.427    0.264  PASS
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register ...

On release 1.1::

    streams: PASS, all 72 case/seed runs matched (18 cases, back-pressure seeds 7 8 9 10 and output always ready),
      16800 beats equal cycle for cycle and to the expected beats, 270 s
    bench: PASS, all 12 runs in 749 s                  (IHP netlist, from an unknown state)
    release: PASS, all 68 case/seed runs matched (17 cases, back-pressure seeds 7 8 9 10 and output always ready),
      16568 beats equal cycle for cycle and to the expected beats, 47 s
    clk      8036     18     2.682     2.948     3.256     0.575    0.264  PASS
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register ...

The stream comparisons count one case more than at release, the config case
on its reset values. The sign-off bench took 34.4 s on release 1.0 and 57.4 s
on release 1.1 (the command's note says that beyond 40 s its gate-level and
mutant runs slow down). Coverage and mutants are unchanged: 99.1% of lines
and 98.2% (1.0) or 98.3% (1.1) of branches, 26 of 30 mutants and all 20 in
control logic.

Not done
--------

Mutants 17 and 24 remain undecided. The E2 sweep covers one clk to pclk
phase and two reset widths. No new release was made, since the design did not
change.
