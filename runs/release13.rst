Release 1.3: the 100 MHz speed grade
====================================

Release 1.3 is release 1.2 closed at a clk of 10 ns. Its RTL is release
1.2's (release 1.1's RTL with the gated sky130 memory wrappers), and no
register loads in another cycle. The layout is a new build on release 1.2's
floorplan, macro places, pins and power grid. ``make signoff-r13`` builds and
signs it off alone, and ``make signoff`` runs it beside releases 1.0 to 1.2.

The constraints take the clk period from the run (``CLK_PERIOD``), which the
configurations give as a mode variable: 12.5 ns for releases 1.0 to 1.2 and
10 ns for release 1.3. The setup uncertainty (3% of the period), the clk scan
port budgets (half a period) and the one-period bounds on ``rst_n``, the test
controls and the clk/pclk crossings follow it. Chain 7's scan ports keep half
of pclk. Releases 1.0, 1.1 and 1.2, rebuilt with these constraints and the
changed flow scripts, gave byte-identical final DEFs (md5 ``320242db``,
``9618ec92`` and ``ca25adb7``).

Sign-off
--------

The whole run ``make signoff RECORD=1`` on one clean checkout of 812f3ae
(run ``signoff_812f3ae``, ``runs/signoff.rst``) built release 1.3 from its
sources beside the other levels, with its own bench (below), and gave::

    SIGNOFF PASS manakin_rsp_r13: 30 passed; not applicable: rebuilt, levels, faults, record

Every check passed, DRC and LVS clean, and the run wrote release 1.3's rows
to ``runs/signoff.csv``. The final DEF is the one of the earlier runs (md5
``ea0ece9b``), so the layout figures below equal those of run
``signoff_02b9e3b`` and of ``r13_full1`` to the last digit. The earlier
whole run ``signoff_02b9e3b`` on 02b9e3b had left release 1.3 OPEN on one
cause only: the ECO 1 bench, which it ran then, converts between clk and
pclk edges as if clk ran at twice pclk, so its ``reset_clk`` and
``registers`` runs failed at 10 ns, and coverage, mutants and the
gate-level runs failed with them.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Worst slack, ns
     - func setup
     - func hold
     - shift setup
     - shift hold
   * - ss_100C_1v60
     - +0.185
     - +0.456
     - +11.349
     - +0.456
   * - tt_025C_1v80
     - +1.805
     - +0.212
     - +15.237
     - +0.212
   * - ff_n40C_1v95
     - +2.407
     - +0.100
     - +16.832
     - +0.100

Sign-off's own clock figures are a skew of 0.425 ns, port registers within
0.175 ns of the mean arrival (limit 0.5 ns) and a clock-pin slew of
124.5 ps at tt (limit 150 ps). The [frozen] table against release 1.2's
final DEF finds 0 changes in ports, pins, pin order and outline. Being a new
layout, release 1.3 adds 14,476 cells, removes 11,339, resizes 22,044, moves
32,470 and reroutes 55,544 nets against release 1.2. Utilization is 46.03%,
the IR drop 0.032% (0.572 mV, estimate), synthesis 33,156 cells, and the
workload's sequence and ramp take 8,325 and 460 cycles, as in release 1.2.

Bench at 10 ns
--------------

Release 1.3's bench is the ECO 1 bench with ``tests/bench_ratio.patch``,
which make builds into ``build/r13/tb/manakin_rsp_tb.sv`` from the locked
files and names in ``build/r13/design.json``; releases 1.0 to 1.2 keep
their benches (``doc/specification.rst``, Verification). The patch measures
both clock periods, waits for pclk edges of one fixed phase to clk, and
works out from the periods the edges that the ECO 1 bench counted for a 2:1
ratio: the anchor and the refused commit of ``reset_clk``, the offset that
must follow CONTROL.COMMIT's close, and the commit probes and floor commits
of ``registers``. At 12.5 ns both runs print the same lines with either
bench (run ``bench_ratio_same``).

Sign-off's function checks of ``manakin_rsp_r13`` at 10 ns in run
``signoff_812f3ae``::

    PASS  bench        16 of 16 items passed, 425 s
    PASS  coverage     3 of 3 items passed, 668 s
    PASS  mutants      2 of 2 items passed, 3023 s
    PASS  gatesim      24 of 24 items passed, 3053 s

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Release 1.2 at 12.5 ns (run ``signoff_812f3ae``)
     - Release 1.3 at 10 ns (run ``signoff_812f3ae``)
   * - bench runs on the RTL
     - 12 of 12
     - 12 of 12
   * - gate-level runs (synthesized and final netlist, three random starts
       and all ones)
     - 24 of 24
     - 24 of 24
   * - coverage, lines / branches
     - 99.08% (1,294 of 1,306) / 98.26% (620 of 631)
     - 99.08% (1,294 of 1,306) / 98.26% (620 of 631)
   * - mutants caught, all / control
     - 26 of 30 / 20 of 20
     - 26 of 30 / 20 of 20
   * - survivors
     - 13, 17, 24, 29
     - 13, 17, 24, 29

The same RTL gives the same figures at both periods: the same lines and
branches are left uncovered, and the draw of mutants, which follows the
RTL's text, is the same. The survivors are those of releases 1.1 and 1.2,
argued or proved invisible at the ports in ``runs/mutant_survivors.rst``
and ``runs/verification_11.rst`` (24 by argument only). The workload's sequence and fine ramp took 8,325 and
460 cycles in every run, as at 12.5 ns. Sign-off notes that the twelve runs
took 64 s together, over the 40 s that it asks for so that the gate-level
and mutant runs stay short; release 1.2's took 65 s in the same run. It is
a note, not a failed item.

``make check-bench-ratio-faults`` (run ``signoff_812f3ae``, among release
1.3's own checks) tests the bench change at 10 ns: the ECO 1 bench fails
both runs (5 and 20 errors), and the patched bench fails them on two copies
of the register file, one that answers a refused commit's ``apb_pslverr``
at the access edge and one that takes a commit on the request state of the
access edge (5 runs, each failed). Each fault moves what the register file
does by one pclk edge, which no mutant of sign-off's draw does (one bit of
one operator, condition, constant or register), so these runs stay beside
the mutant check. The stand-in ``make r13-check-bench-ratio``, which ran the
two runs with the patched bench while sign-off ran the ECO 1 bench, was
removed, since sign-off's bench and gate-level runs now cover the same runs.

Release bars
------------

``signoff run signoff/manakin_rsp_r13.toml --release --out
build/signoff-runs/release_r13`` ran next on the same build (run
``release_r13_812f3ae``, 19:03 to 19:56 UTC) and passed every bar, nothing
open::

    PASS  bench        16 of 16 items passed, 156 s
    PASS  coverage     3 of 3 items passed, 428 s
    PASS  mutants      2 of 2 items passed, 1108 s
    PASS  gatesim      24 of 24 items passed, 1137 s
    PASS  lvs          11 of 11 items passed, 1940 s
    PASS  drc          3 of 3 items passed, 3148 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS manakin_rsp_r13: 31 passed; not applicable: rebuilt, levels, faults

The earlier release-bar run on the build of ``signoff_02b9e3b`` had failed
on the ECO 1 bench's two runs at 10 ns and the checks that need them
(SIGNOFF FAIL, 27 passed).

Hand-off
--------

``make handoff`` ran on the build of run ``signoff_02b9e3b`` (run
``handoff_02b9e3b``, 7 minutes) and passed: the timing model against the
flat block at 444 port checks at each of the three corners (the model
optimistic by 1.5 ps at most), each mode's SDC read alone at the three
corners, the LEF against the GDS, the LEF's 244 pins and size equal to
release 1.2's, and clk at 10 ns in the functional SDC. ``make
checks-handoff-faults`` saw each part fail on a faulty input. It was not
run again on the build of ``signoff_812f3ae``, because none of its inputs
changed: ``final.odb`` and ``final.v`` are byte-identical to those of
``signoff_02b9e3b``, ``final.gds`` differs only in the dates of its library
and structure headers (equal with those dates zeroed, run
``handoff_inputs_812f3ae``), and no constraint, flow script or hand-off
script changed between 02b9e3b and the release commit.

Synthesis and layout
--------------------

Synthesis at 10 ns gave 33,165 cells (31,185 at 12.5 ns, ceiling 76,000).
It chose faster adder and multiplier structures, and synthesis' own estimate
met 10 ns with 0.11 ns to spare. The first layout with release 1.2's
settings met setup at every corner, so no RTL was rewritten and no path
class needed a fix of its own. The review's projection (release 1.2's
netlist with 2.425 ns taken off) and the layouts, by class at ss_100C_1v60
(``make r13-layout-figures``, worst setup of each class):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Path class
     - Release 1.2 at 12.5 ns
     - Projected at 10 ns
     - First layout at 10 ns
     - Release 1.3
   * - cube read data to the CFAR power sum
     - +0.900
     - -1.525
     - +0.608
     - +0.525
   * - CFAR window loop (``new_power`` to ``window_*``)
     - +1.720
     - -0.705
     - +0.389
     - +0.040
   * - CFAR ranks to thresholds
     - +1.590
     - -0.835
     - +1.137
     - +0.840
   * - ``m_axis_tready`` into the output stage
     - +1.596
     - -0.829
     - +0.121
     - +0.288
   * - AGU ``delay_window`` into the butterflies
     - +1.052
     - -1.373
     - +0.391
     - +0.022
   * - ``lane_coef_re`` into the butterflies
     - +1.003
     - -1.422
     - +0.536
     - +0.127
   * - lane to lane
     - +0.999
     - -1.426
     - +0.646
     - +0.206
   * - input window multiply
     - +1.132
     - -1.293
     - +0.392
     - +0.291
   * - CFAR detection to the pairing merge
     - +1.277
     - -1.148
     - +0.157
     - +0.157
   * - CFAR output cell to the pairing runs
     - +1.561
     - -0.864
     - +0.435
     - +0.709
   * - half-cycle SRAM read (worst macro)
     - +3.294
     - +2.119
     - +1.859
     - +1.713
   * - clock gate enables (all gates)
     - +1.897
     - -0.528
     - +0.121
     - +0.118
   * - SRAM read gate enables (worst)
     - +2.98
     - +0.55
     - +1.409
     - +1.575

All figures are in ns. The worst ``m_axis_tready`` path ends at a beat
gate's enable (``u_output.u_beat_gate``), a gating check. The classes lost
between 0.1 and 0.4 ns from the first layout to release 1.3 as the new tree
moved their clock arrivals, and all stay positive. The same run of the
figures (run ``r13_margins`` on the layout of run ``signoff_812f3ae``) gives
each class's slack as a share of its worst path's data delay: 0.26% for
``delay_window``, 0.50% for the CFAR window loop, 1.54% for ``lane_coef``,
1.55% for the clock gate enables and 2% or more for the rest. The
integration notes list these as the paths that decide the speed grade.

The first layout failed sign-off's electrical check (run ``r13_try1``,
``--only slack,electrical``) on one net: a hold buffer that the post-route
round's second hold pass put 836 um from its load, bank 3's
``rd_data[0]`` register, with 3.03 ns of slew at ss. That pass now repairs
slew and load once more when any pin misses its limit. Releases 1.0 to 1.2
have no such miss there, so their layouts did not change.

Clock tree
----------

Release 1.2 left 116 ps of insertion and 86 ps of skew margin, because at
density 0.5 the leaves behind the CFAR's gate copies grew to 16 copies at
0.13 pF. At 10 ns the first layout's tree, built the same way, missed the
insertion limit: its latest pin, ``u_output.count[4]``, sits behind an output
gate on a leaf of 16 sinks at 3.536 ns. Each attempt below is a whole layout
of the same netlist (the clock report at every flop and macro pin, ss).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Tree
     - Insertion (limit 3.5, aim 3.2 ns)
     - Skew (limit 0.6, aim 0.45 ns)
     - Layout's own setup WNS at ss
   * - release 1.2's settings
     - 3.536
     - 0.473
     - +0.039
   * - gate copies on leaves of at most 8
     - 3.433
     - 0.521
     - +0.020
   * - same, and tap inverters of at most 8 leaves
     - 3.352
     - 0.577
     - -0.003
   * - leaves of 8, pads placed to the nearest step
     - 3.853
     - 0.917
     - +0.006
   * - leaves of 4, pads placed to the nearest step
     - 3.835
     - 0.727
     - -0.496
   * - leaves of 8, SRAM leaves padded like the rest (release 1.3)
     - 3.433
     - 0.498
     - +0.021

Smaller leaves behind the gate copies took 0.10 ns off the insertion. The
latest pin is then a register behind an output entry gate
(``u_output.g_entry[12].u_entry_gate``): 2.109 ns to its tap front, 0.52 ns
through a tap inverter of 12 leaves, 0.33 ns through its leaf and 0.47 ns
through the gate. Fewer leaves a tap inverter took another 0.08 ns off, but
left registers up to 0.58 ns early, because the padding has no step under
0.19 ns. Padding to the nearest step overshot by up to 0.4 ns, since the
pads' gains are medians with 0.1 ns of spread. The skew of the second build
came from the SRAM pins, which were padded 0.15 ns short of the others for
the half-cycle read. At 10 ns that read keeps 1.7 ns, so release 1.3 pads them
like the registers. The aims of 3.2 ns and 0.45 ns are missed by 0.23 and
0.05 ns. What limits them is the gate's 0.47 ns below three levels of
inverters under each tap front, and padding steps of 0.19 ns and more.
Gates fed from the tap fronts by a non-inverting leaf, one level shorter,
would be the next step; they were not tried.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Own clock report, ss_100C_1v60
     - Release 1.2
     - Release 1.3
   * - clk insertion (limit 3.5 ns)
     - 3.384 ns
     - 3.433 ns
   * - clk skew (limit 0.6 ns)
     - 0.514 ns
     - 0.498 ns
   * - pclk insertion / skew
     - 1.061 / 0.092 ns
     - 1.314 / 0.089 ns
   * - macro clock pins, each behind its gate
     - 2.870 to 3.124 ns
     - 3.075 to 3.360 ns
   * - clock-pin slew at tt_025C_1v80 (limit 150 ps)
     - 128.2 ps
     - 132.6 ps

Each macro clock pin is driven by its ``sdlclkp_4`` gate inside its balanced
branch. The tree has 423 leaves, 35 more tap inverters and 922 padding
buffers (release 1.2: 314 leaves, 25 tap inverters and 698 padding buffers).

Gating slack
------------

``make r13-layout-figures`` times every clock gate's enable at each corner on
the layout's extraction and fails on a negative slack.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Enable slack, ns
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - all 1,471 gates, setup
     - +0.118
     - +1.792
     - +2.392
   * - all 1,471 gates, hold
     - +0.895
     - +0.425
     - +0.246
   * - the 8 bank read gates, setup
     - +1.575 to +2.446
     - 
     - 
   * - the 8 bank write gates and the list's two, setup
     - +7.180 to +8.080
     - 
     - 

At ss the worst gate is an output entry gate,
``u_output.g_entry[7].u_entry_gate``, whose enable comes from the CFAR's
detection (``u_cfar.det_range[1]``); at tt and ff it is a beat gate of the
output stage, whose enable comes from ``m_axis_tready`` (``make
r13-layout-figures`` names the worst enable at each corner since run
``r13_margins``). This record named the beat gate for every corner before,
which was wrong at ss. Each SRAM gate is listed beside its chip select in
``build/r13/layout/reports/figures_*.txt``.

Synchronizers
-------------

``make r13-check-mtbf`` works out the MTBF of the seven clk-side
synchronizers from the slow Liberty and the cells of the routed netlist
(``doc/specification.rst``, Synchronizer MTBF). At 10 ns the resolution time
is 8.29 ns, and the chip's MTBF stays above 1,000 years for any resolution
constant up to 0.204 ns (0.266 ns at 12.5 ns).

Power
-----

Sign-off's power check runs the bench's workload on the final netlist at
tt_025C_1v80 and adds 5 mW for each macro. The bench spaces its beats in
cycles, so at 10 ns the same frames arrive 1.25 times as fast as at 12.5 ns.
Split by ``scripts/power_split.py``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - mW at tt_025C_1v80, workload
     - Release 1.2 (run ``signoff_r12``)
     - Release 1.3 (run ``signoff_02b9e3b``)
     - Ratio
   * - macros, 5 mW each (sign-off settings)
     - 45.00
     - 45.00
     - 1.00
   * - macros' Liberty share
     - 4.71
     - 5.85
     - 1.24
   * - clock network
     - 16.44
     - 23.60
     - 1.44
   * - flops
     - 8.04
     - 9.98
     - 1.24
   * - rest
     - 4.01
     - 5.31
     - 1.32
   * - total
     - 78.20
     - 89.73
     - 

Everything that switches grew by the clock ratio of 1.25, and two shares
grew further. The clock network grew by 1.44 because the tree has 109 more
leaves, 10 more tap inverters and 224 more padding buffers to balance them. The rest grew
by 1.32 because synthesis at 10 ns used 1,980 more cells, larger ones on the
long paths. The plan's estimate of about 87 mW (release 1.2's 33.2 mW above
the macros' 45 mW, times 1.25) is 2.7 mW short of the measured figure, which
is the tree's share. The figure is an estimate on the macros' typical view.

Cycle budget at the ports
-------------------------

Run ``cycle_budget_5fcbdc8`` measured the cycle budget of
``doc/specification.rst`` (Cycle budget) on release 1.3's sources and bench
at 10 ns, the workload and truncation runs at LANES = 2 and 1. The same runs
on release 1.0's RTL and bench at 12.5 ns,
``make bench BENCH_RUNS="+test=workload +test=truncation"`` and the same with
``make bench-lanes1``, gave the same figures. All four runs pass. Each figure
counts from the input taking a sequence's last beat, as SEQUENCE_CYCLES
does::

    LANES = 2  workload    FIGURE sequence_cycles 8325
                           FIGURE ramp_cycles 460
               truncation  output ready: fine gap 6976 cycles after the quiet frame
                           frame 13 drained from the close queue: SEQUENCE_CYCLES 8384,
                           RAMP_CYCLES 791, coarse tready gap 8384
    LANES = 1  workload    FIGURE sequence_cycles 14549
                           FIGURE ramp_cycles 908
               truncation  output ready: fine gap 11968 cycles after the quiet frame
                           frame 13 drained from the close queue: SEQUENCE_CYCLES 14688,
                           RAMP_CYCLES 1687, coarse tready gap 14688

The workload plays the frame at the radar's rate. The truncation run plays
its frames at one beat per cycle, so the ramps come back to back. No run
shows the fine sequence at the radar's rate, because SEQUENCE_CYCLES reports
the longer of the two sequences. The specification derives it with the same
53 cycles of fill and drain as the coarse sequence.
