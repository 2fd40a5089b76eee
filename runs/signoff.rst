Whole sign-off
==============

This run took the sky130hd block through every check of the sign-off command
(``make signoff RECORD=1``, which runs ``signoff run
signoff/manakin_rsp.toml --record``, the IHP reference's checks and the
project's own) on the layout rebuilt from commit 6b38d8f: the RTL of
4746759 (the second review's fixes), the SRAM views of 7985316 and the clock
gate copies of 7259fb7. Its figures are in ``runs/signoff.csv``. It took
about 60 minutes, most of it in the DRC deck.

Result
------

::

    PASS  slack        45 of 45 items passed, 498 s
    PASS  clocks       16 of 16 items passed, 720 s
    PASS  gatesim      24 of 24 items passed, 582 s
    PASS  mutants      2 of 2 items passed, 770 s
    FAIL  rtl          4 of 6 items passed, 1166 s
            fail registers: 23 of 7726 registers' next states differ from the RTL:
            u_pair.best_power[12], u_pair.best_power[13], u_pair.best_power[15], ... and 18 more
    PASS  lvs          11 of 11 items passed, 1883 s
    PASS  drc          3 of 3 items passed, 3241 s
    SIGNOFF FAIL manakin_rsp (not signed off): 28 passed; failed: rtl;
      not applicable: frozen, rebuilt, levels, faults, record

The rtl row was added to ``signoff/pending`` while this run was under way, so
the run still printed FAIL. A run of the rtl check alone afterwards is noted
below.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - setup WNS, func, ss / tt / ff
     - +1.495 / +3.828 / +4.530 ns (``u_input.u_window_rom`` into the window
       multiplier); shift at ss +10.916 ns
   * - hold WNS, func, ss / tt / ff
     - +0.536 / +0.228 / +0.114 ns (shift mode the same)
   * - read capture (hold from the bank's rising edge, S3)
     - inside the hold figures above; no wrapper register misses
   * - clocks (sign-off's own, registers only), ss
     - clk mean arrival 3.040 ns, skew 0.485 ns; port registers within
       0.209 ns of the mean; clock pin slew at tt 131 ps (limit 150)
   * - power, tt_025C_1v80, workload run
     - 103.8 mW, of which 83.6 mW in the SRAM macros (estimate)
   * - static IR drop, VDD / VSS
     - 0.049% (0.884 mV) / 0.052% (0.942 mV), limit 3%
   * - router markers, antennas, opens, DRC markers
     - 0, 0, 0, 0; LVS clean (526,136 instances, 40,818 nets)
   * - coverage, lines / branches
     - 99.1% / 98.2%
   * - mutants, all / control
     - 27 of 30 / 19 of 20; survivors 17, 19 and 28
   * - cells
     - 28,523 after synthesis (28,513 logic), 38,925 placed (taps and fill
       not counted); 45.41% utilization

What failed and what it points to
---------------------------------

rtl: the registers of the pairing merge that depend on the new range-wrap
compare (``zero_match``) differ from the RTL in the command's comparison.
Four variants of the RTL were synthesized and checked by the rtl check alone,
each on a DEF of the synthesized netlist:

.. list-table::
   :header-rows: 1

   * - Variant
     - rtl check
   * - as committed
     - fail, 25 registers differ
   * - zero_valid as one register a run, in its own process
     - fail, 27
   * - stored k = 0 entries with a reset
     - fail, 26
   * - stored k = 0 entries with an enable instead of their clock gate
     - fail, 25
   * - wrap compare tied off (``zero_match`` = 0)
     - pass

The bench passes on the synthesized and the final netlist (gatesim), the
pairing run with targets at fine bins 126 and 127 included, and the equiv
check proves the final netlist equal to the synthesized one. A simulation of
the RTL against the synthesized netlist under 60,000 cycles of random port
traffic showed no difference at the ports or in ``u_pair.zero_valid[0]``,
though such traffic hardly reaches the merge. The equivalence tool's run on the
final netlist ended undecided after its 3,600 s budget, with the copied clock
gates left without a partner. The cause is not found, and the item stands
in ``signoff/pending``.

Mutant survivors: 17 (``u_cfar.rd_valid`` stuck at 1 during the CFAR, which
changes no port, as before), 19 (the truncated flag of a close entering the
close queue) and 28 (``u_agu.done`` without reset). The truncation run then
gained a check that kills 19 (``runs/review_cases.rst``), and the function
checks were run again on commit 5def94f (``signoff run ... --only
lock,design,bench,coverage,mutants,gatesim``): bench, gatesim and coverage
pass as before, and the mutation check catches 28 of 30 and 19 of 20. Its
survivors are 17, 28 (which changes no port, since ``done`` copies a reset
flop and always gets an edge inside the reset) and 104 in control logic
(``u_pair.close_pop`` stuck at 0 in the shift of the queued closes'
coarse counts), which needs a check of a queued frame's COARSE_COUNT. Such a
check reads the reports of frames that drain back to back, where the report
registers miss a report today (``make check-report-merge``, pending).

The IHP netlist bench in this run's own checks read the testbench while the
truncation run was being edited and failed on a check that was later taken
out. ``make check-ihp-bench`` on the committed testbench then passed all
twelve runs in 582 s.

The project's own checks ran on the same final netlist. The clock report
reads 3.543 ns insertion (limit 3.5 ns, the open item) and 0.512 ns skew.
Reset from an unknown state, the scan shift through all eight chains, the
IHP timing (+3.212 ns at slow_1p08V_125C, no wires), the stream comparison
(114 beats equal cycle for cycle), utilization (45.41%) and the floorplan
check passed.
