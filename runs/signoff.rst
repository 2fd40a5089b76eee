Whole sign-off of releases 1.0 and 1.1
======================================

This run took both sky130hd levels from a clean checkout through
``make signoff RECORD=1``: synthesis of both kits for each release, the
release 1.0 layout to GDS, the ECO 1 stage on that routed database and its
GDS, the whole sign-off command with ``--record`` on ``manakin_rsp`` and
``manakin_rsp_eco1``, the IHP references' ``--only design,bench,size`` and
``--early`` runs, and the project's own checks on each layout. It started at
19:20 UTC on commit cf1a05d. The release 1.0 part ran on that commit. Before
the ECO part began, the checkout was moved to decf8bb, whose changes are
documents, run records, the hand-off scripts, new make targets and two own
checks' recipes (the stream comparison's case folder and the IHP bench's log
names, which failed on the ECO copy). None of them is an input of the
release 1.0 part, whose figures equal those of release 1.0's own run to the
last digit. The command wrote its figures to ``runs/signoff.csv``; the
release 1.0 rows did not change.

Result
------

Release 1.0 (``manakin_rsp``)::

    PASS  bench        16 of 16 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS manakin_rsp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Release 1.1 (``manakin_rsp_eco1``)::

    PASS  bench        16 of 16 items passed, 98 s
    PASS  equiv        6 of 6 items passed, 187 s
    PASS  frozen       7 of 7 items passed, 521 s
            note: placement: frozen.except allows 164 changes
            note: clock_tree: frozen.except allows 90 changes
    PASS  clocks       16 of 16 items passed, 729 s
    PASS  rtl          7 of 7 items passed, 1422 s
    PASS  lvs          11 of 11 items passed, 1771 s
    PASS  drc          3 of 3 items passed, 2844 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS manakin_rsp_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The record check is replaced by the recording itself. The IHP references of
both releases passed every check they ran (design, bench and size; lock,
exceptions, constrained and sdc at ``--early``).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Release 1.0
     - Release 1.1
   * - setup WNS, func, ss / tt / ff (ns)
     - +0.723 / +3.705 / +4.550
     - +0.723 / +3.703 / +4.550
   * - setup WNS, shift, ss (ns)
     - +9.142
     - +9.090
   * - hold WNS, func, ss / tt / ff (ns)
     - +0.515 / +0.216 / +0.101
     - +0.308 / +0.171 / +0.101
   * - clocks (sign-off's own, registers), ss
     - mean clk arrival 2.789 ns, skew 0.454 ns, port registers within
       0.217 ns, clock-pin slew at tt 146.7 ps
     - mean clk arrival 2.793 ns, skew 0.540 ns, port registers within
       0.221 ns, clock-pin slew at tt 146.7 ps (limit 150)
   * - power, tt_025C_1v80, workload run (estimate)
     - 111.05 mW (83.61 in the SRAMs, 15.18 in the clock network)
     - 111.30 mW (83.61 in the SRAMs, 15.31 in the clock network)
   * - static IR drop, each rail
     - 0.052% (0.942 mV)
     - 0.052% (0.942 mV)
   * - router markers, DRC markers, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - coverage, lines / branches
     - 99.1% / 98.2%
     - 99.1% / 98.3%
   * - mutants, all / control
     - 26 of 30 / 20 of 20
     - 26 of 30 / 20 of 20
   * - cells after synthesis (IHP)
     - 30,941 (42,051)
     - 31,309 (42,314)
   * - placed cells, cell area, utilization
     - 43,335, 503,149 um2, 45.57%
     - 43,761, 507,926 um2, 45.64%

The surviving mutants are 13, 17, 24 and 29 at both levels
(``runs/mutant_survivors.rst``). Outline and die are the same at both levels
(3,184.12 x 2,129.76 um).

ECO figures
-----------

The [frozen] check compares the ECO layout with the release 1.0 database
(``build/manakin_rsp/layout/final.def``), keeping ports, pins, pin order,
outline, placement and the clock tree. Its figures, and the ECO goals:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Measured
     - Goal
   * - cells added
     - 582
     - at most 736 (twice 368)
   * - cells removed
     - 164
     -
   * - cells resized
     - 0
     -
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 1,464
     -

The except list names the 164 removed cells, the 80 new flops and the 10 new
clock cells. Every release 1.0 limit is met at the ECO level as well.

Worst paths
-----------

Setup and hold in each mode and corner of release 1.1, from the command's
timing reports (start, end, path group)::

    func  ss_100C_1v60  setup +0.723  u_agu.delay_window[3]$_DFF_P_ -> g_lane[1].g_used.u_butterfly.product_low[71]$_DFF_P_ (clk)
    func  ss_100C_1v60  hold  +0.308  u_pclk_reset.u_stage2 -> u_regs.cfg_floor_fine[6]$_DFFE_PN0P_ (asynchronous)
    func  tt_025C_1v80  setup +3.703  m_axis_tready (input port clocked by clk) -> u_output.count[4]$_DFF_PN0_ (clk)
    func  tt_025C_1v80  hold  +0.171  u_pclk_reset.u_stage2 -> u_regs.cfg_floor_fine[6]$_DFFE_PN0P_ (asynchronous)
    func  ff_n40C_1v95  setup +4.550  m_axis_tready (input port clocked by clk) -> u_output.count[4]$_DFF_PN0_ (clk)
    func  ff_n40C_1v95  hold  +0.101  u_cfar.line_words[4][58]$_DFF_P_ -> u_cfar.line_words[5][58]$_DFF_P_ (clk)
    shift ss_100C_1v60  setup +9.090  rst_n (input port) -> u_cube.bank_wr_en[7]$_DFF_PN0_ (path)
    shift ss_100C_1v60  hold  +0.515  u_cfar.line_words[4][58]$_DFF_P_ -> u_cfar.line_words[5][58]$_DFF_P_ (clk)
    shift tt_025C_1v80  setup +14.005  rst_n (input port) -> u_cube.bank_wr_en[7]$_DFF_PN0_ (path)
    shift tt_025C_1v80  hold  +0.216  u_cfar.line_words[4][58]$_DFF_P_ -> u_cfar.line_words[5][58]$_DFF_P_ (clk)
    shift ff_n40C_1v95  setup +16.049  rst_n (input port) -> u_cube.bank_wr_en[7]$_DFF_PN0_ (path)
    shift ff_n40C_1v95  hold  +0.101  u_cfar.line_words[4][58]$_DFF_P_ -> u_cfar.line_words[5][58]$_DFF_P_ (clk)

Release 1.0's worst paths are those of its own record (the butterfly
multiplier at ss, the output ready port at tt and ff, the CFAR line buffer
for hold). The ECO leaves the worst setup paths as they were. The new worst
hold at ss and tt is the removal check of the pclk reset at the new
CFAR_FLOOR_FINE registers, which hang on a new copy of the register gate.

Own checks
----------

The project's own checks ran in the same ``make signoff``. On release 1.0::

    reset: PASS, 7 control outputs known in all 64 cycles after the release
    scan shift: PASS, 8 chains of 8258 flops shift intact at their reported lengths (262 to 1143), 2400 cycles
    ihp timing: PASS, worst slack clk setup +3.770, hold +0.011, recovery +11.674, removal +0.338, sram hold -0.793 ns;
      pclk setup +10.621, hold +0.084, recovery +20.198, removal +3.074 ns at slow_1p08V_125C, ideal clocks (sram hold not judged)
    streams: PASS, all 64 case/seed runs matched (16 cases, back-pressure seeds 7 8 9 10 and output always ready),
      16472 beats equal cycle for cycle and to the expected beats, 218 s
    bench: PASS, all 12 runs in 374 s                  (IHP netlist, from an unknown state)
    drained perf: BENCH PASS
    dense pairing, LANES = 2: BENCH PASS
    dense pairing, LANES = 1: BENCH PASS
    clock   flops macros  early_ns   mean_ns latest_ns   skew_ns  slew_ns  result
    clk      7996     18     2.680     2.943     3.107     0.427    0.264  PASS
    pclk      262      0     0.951     0.982     1.029     0.079    0.165  PASS
    PASS utilization: 45.57% of the core (45.0 +- 2.0) in final.def
    PASS: 0 failed                                     (floorplan and scan check)

On release 1.1, with the ECO copy of the sources, its cases and the IHP
netlist synthesized from the changed RTL::

    reset: PASS, 7 control outputs known in all 64 cycles after the release
    scan shift: PASS, 8 chains of 8338 flops shift intact at their reported lengths (302 to 1183), 2400 cycles
    ihp timing: PASS, worst slack clk setup +3.747, hold +0.011, recovery +11.674, removal +0.338, sram hold -0.793 ns;
      pclk setup +10.486, hold +0.089, recovery +21.504, removal +2.118 ns at slow_1p08V_125C, ideal clocks (sram hold not judged)
    streams: PASS, all 68 case/seed runs matched (17 cases, back-pressure seeds 7 8 9 10 and output always ready),
      16704 beats equal cycle for cycle and to the expected beats, 211 s
    bench: PASS, all 12 runs in 637 s                  (IHP netlist, from an unknown state)
    drained perf: BENCH PASS
    dense pairing, LANES = 2: BENCH PASS
    dense pairing, LANES = 1: BENCH PASS
    release: PASS, all 64 case/seed runs matched (16 cases, back-pressure seeds 7 8 9 10 and output always ready),
      16472 beats equal cycle for cycle and to the expected beats, 73 s   (release 1.0 RTL against 1.1, same bus traffic)
    PASS: insertion at most 3.5 ns, skew at most 0.6 ns, 0 clocks failed   (clock report)
    PASS utilization: 45.64% of the core (45.0 +- 2.0) in final.def

The clock report of the ECO layout, with the latest sink's stages::

    parasitics: 2357 clock nets, 0 without parasitics; 397 unannotated drivers in all, off the clock network
    clock   flops macros  early_ns   mean_ns latest_ns   skew_ns  slew_ns  result
    clk      8036     18     2.682     2.948     3.256     0.575    0.264  PASS
           earliest u_output.m_axis_tdata[44]$_DFF_P_/CLK
           latest   u_cdc.cfar_floor_fine[9]$_DFFE_PN0P_/CLK
           stage                                        cell                       sinks load_pf slew_ns  late_ns
           clk_trunk_1                                  clkinv_16                     3   0.291   0.314    0.498
           clk_trunk_7                                  clkinv_16                     6   0.268   0.298    0.895
           clk_tap_west_6_a                             clkbuf_16                     7   0.410   0.670    1.731
           clk_tap_west_6_6                             clkinv_16                     7   0.139   0.239    2.156
           clk_pad_eco_31422953                         clkbuf_2                      1   0.003   0.051    2.427
           clk_pad_eco_12322501                         clkdlybuf4s15_2               2   0.043   0.416    3.000
           clk_leaf_west_6_143                          clkinv_8                     16   0.070   0.176    3.253
    pclk      302      0     0.956     1.057     1.153     0.197    0.241  PASS
           earliest u_cdc.hold[51]$_DFFE_PP_/CLK
           latest   u_cdc.hold[47]$_DFFE_PP_/CLK
           stage                                        cell                       sinks load_pf slew_ns  late_ns
           clkbuf_0_pclk                                inv_8                         1   0.085   0.217    0.216
           clkbuf_1_0_0_pclk                            clkinv_16                     2   0.070   0.100    0.355
           clkbuf_2_1__f_pclk                           inv_12                        7   0.080   0.152    0.461
           clkbuf_leaf_15_pclk                          clkinv_2                      5   0.042   0.305    0.690
           clkbuf_leaf_22_pclk                          clkbuf_4                     10   0.042   0.221    1.151

Against release 1.0 (3.107 ns and 0.427 ns) the clk insertion grew by
0.149 ns and the skew by 0.148 ns, within the limits of 3.5 and 0.6 ns. The
cause is one of the ECO's two ``clkinv_8`` leaf copies: ``eco1_clock_5``
copies ``clk_leaf_west_6_143`` onto the same input, which is the output of a
post-route pad (``clk_pad_eco_12322501``), so that pad now drives two leaves
at 0.416 ns of slew, and both leaves come 0.15 ns later. Hanging those few
clk flops on existing leaves with room instead of copying a padded leaf
would have kept release 1.0's figures. No other run was made after this
one, so that stands as found. pclk grew from 1.029 to 1.153 ns and 0.079
to 0.197 ns of skew, where the new flops filled the leaf buffers to the
start layout's largest load of ten.

Release bars
------------

``signoff run signoff/manakin_rsp_eco1.toml --release --out
build/signoff-runs/release_eco1`` ran next on the same build (21:22 to 22:23
UTC), while the own checks of the ECO part were still running::

    PASS  lvs          11 of 11 items passed, 1982 s
    PASS  drc          3 of 3 items passed, 3321 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS manakin_rsp_eco1: 31 passed; not applicable: rebuilt, levels, faults

``signoff run signoff/manakin_rsp.toml --release --out
build/signoff-runs/release_10`` followed on the same build (22:23 to 23:20
UTC)::

    PASS  lvs          11 of 11 items passed, 2030 s
    PASS  drc          3 of 3 items passed, 3257 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS manakin_rsp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Repeat during release 1.2 (run ``signoff_ff73586``)
---------------------------------------------------

``make signoff`` (without ``RECORD``) ran again on a clean checkout of
ff73586, the commit that took release 1.2's lock, from 03:57 to 06:48 UTC,
while release 1.2 was being built elsewhere. Both levels were rebuilt from
their sources and compared with ``runs/signoff.csv`` by the record check::

    SIGNOFF PASS manakin_rsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS manakin_rsp_eco1: 31 passed; not applicable: rebuilt, levels, faults

The figures equal those of the release runs (power 111.05 and 111.30 mW,
setup +0.723 ns, hold +0.101 ns, 30,941 and 31,309 cells), and every own
check passed on both layouts, among them the clock reports (clk 3.107 /
0.427 ns and 3.256 / 0.575 ns), the streams against the IHP references
(68 and 72 runs), the release comparison (68 runs) and both routed netlists'
register-by-register proofs. The flow scripts gained release 1.2's steps
after ff73586. Release 1.0's layout rebuilt with them gave byte-identical
databases (``1_scan.odb``, ``2_place.odb`` and ``3_cts.odb``, and so every
later stage and ``final.def``), and release 1.1's ECO, which starts from that
database, did not run again.

Whole sign-off of all four levels (run ``signoff_812f3ae``)
-----------------------------------------------------------

``make signoff RECORD=1`` ran on one clean checkout of 812f3ae, with
``build`` empty, from 16:04 to 18:59 UTC. It synthesized both kits' netlists
of every release and built the four layouts to GDS (releases 1.0, 1.2 and
1.3 from their netlists, release 1.1 by ECO 1 on release 1.0's routed
database) by 16:20, then ran the sign-off command with ``--record`` on the
four sky130hd levels, two at a time, beside two chains of the project's own
checks (logs in ``build/signoff-logs``). Release 1.3 ran its own bench, the
ECO 1 bench with ``tests/bench_ratio.patch`` (``doc/specification.rst``,
Verification); the other levels ran their benches as released. The four
final DEFs equal those of the earlier builds (md5 ``320242db``,
``9618ec92``, ``ca25adb7`` and ``ea0ece9b``). Each part ended with exit 0::

    signoff-1.0-checks done at 17:13
    signoff-r12-checks done at 17:21
    signoff-eco1-checks done at 17:38
    signoff-1.0-levels done at 17:44
    signoff-r13-levels done at 17:45
    signoff-r13-checks done at 17:56
    signoff-r12-levels done at 18:58
    signoff-eco1-levels done at 18:59
    SIGNOFF PASS manakin_rsp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS manakin_rsp_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS manakin_rsp_r12: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS manakin_rsp_r13: 30 passed; not applicable: rebuilt, levels, faults, record

Release 1.3's function checks at a clk of 10 ns::

    PASS  bench        16 of 16 items passed, 425 s
    PASS  coverage     3 of 3 items passed, 668 s
    PASS  mutants      2 of 2 items passed, 3023 s
    PASS  gatesim      24 of 24 items passed, 3053 s
    PASS  lvs          11 of 11 items passed, 3691 s
    PASS  drc          3 of 3 items passed, 5119 s

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Function check
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Release 1.3 (10 ns)
   * - bench runs on the RTL; gate-level runs
     - 12 of 12; 24 of 24
     - 12 of 12; 24 of 24
     - 12 of 12; 24 of 24
     - 12 of 12; 24 of 24
   * - coverage, lines / branches
     - 99.07% / 98.24%
     - 99.08% / 98.26%
     - 99.08% / 98.26%
     - 99.08% / 98.26%
   * - mutants caught, all / control; survivors
     - 26 of 30 / 20 of 20; 13, 17, 24, 29
     - 26 of 30 / 20 of 20; 13, 17, 24, 29
     - 26 of 30 / 20 of 20; 13, 17, 24, 29
     - 26 of 30 / 20 of 20; 13, 17, 24, 29

The IHP references of releases 1.0 and 1.1 passed every check they ran
(design, bench and size; lock, exceptions, constrained and sdc at
``--early``). The record left ``runs/signoff.csv`` unchanged: every
recorded figure of the four levels came out equal to the rows of run
``signoff_02b9e3b``. The earlier whole run ``signoff_02b9e3b`` on 02b9e3b
gave the same verdicts for releases 1.0 to 1.2 and left release 1.3 OPEN
(26 passed), because the ECO 1 bench, which release 1.3 ran then, converts
between clk and pclk edges as if clk ran at twice pclk and failed its
``reset_clk`` and ``registers`` runs at 10 ns, with coverage, mutants and
the gate-level runs after them.

Own checks, all passed:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Check
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - clk insertion / skew, ss (ns)
     - 3.107 / 0.427
     - 3.256 / 0.575
     - 3.384 / 0.514
     - 3.433 / 0.498
   * - pclk insertion / skew, ss (ns)
     - 1.029 / 0.079
     - 1.153 / 0.197
     - 1.061 / 0.092
     - 1.314 / 0.089
   * - streams against the IHP reference
     - 68 runs equal
     - 72 runs equal
     - 72 runs equal (release 1.1's reference)
     - 72 runs equal (release 1.1's reference)
   * - routed netlist equal to its RTL, register by register
     - EQUIVALENT
     - EQUIVALENT
     - EQUIVALENT
     - EQUIVALENT
   * - scan shift, every chain; reset from an unknown state
     - pass; pass
     - pass; pass
     - pass; pass
     - pass (8 chains, 8,338 flops); pass
   * - further checks
     - utilization; floorplan and scan check
     - utilization; the two releases compared (68 runs equal)
     - utilization; floorplan and scan check; memory wrapper bench
     - utilization 46.03%; floorplan and scan check; memory wrapper
       bench; layout figures at three corners; MTBF 2.4e21 years
       (tau 0.1 ns); the bench change's fault runs (5 runs, each failed)

Release bars
~~~~~~~~~~~~

``signoff run signoff/manakin_rsp_r13.toml --release --out
build/signoff-runs/release_r13`` ran after the whole run on the same build
(19:03 to 19:56 UTC) and gave SIGNOFF PASS with 31 checks, the record
against ``runs/signoff.csv`` included (``runs/release13.rst``, Release
bars). Releases 1.0 to 1.2 keep their release-bar runs above and in
``runs/release12.rst``; their levels, benches and figures did not change.
