Whole sign-off
==============

This run took the design from a clean checkout of commit 3a34efb through
``make signoff RECORD=1``: synthesis of both kits, the sky130hd layout to
GDS, the whole sign-off command with ``--record``, the IHP reference's
``--only design,bench,size`` and ``--early`` runs, and the project's own
checks. It started at 11:29 and the sign-off command ended at 12:27 UTC,
most of it in the DRC deck (3,093 s). Its figures are in
``runs/signoff.csv``.

Result
------

::

    PASS  bench        16 of 16 items passed, 119 s
    PASS  equiv        6 of 6 items passed, 128 s
    PASS  coverage     3 of 3 items passed, 302 s
    PASS  antenna      1 of 1 items passed, 435 s
    PASS  slack        45 of 45 items passed, 494 s
    PASS  clocks       16 of 16 items passed, 871 s
    PASS  gatesim      24 of 24 items passed, 870 s
    PASS  mutants      2 of 2 items passed, 999 s
    PASS  ir           2 of 2 items passed, 1050 s
    PASS  rtl          7 of 7 items passed, 1394 s
    PASS  lvs          11 of 11 items passed, 1844 s
    PASS  drc          3 of 3 items passed, 3093 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS manakin_rsp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check has nothing to compare in a checkout outside the project's
workspace, and the record check is replaced by the recording itself. The IHP
reference's runs passed every check they ran (design, bench and size; lock,
exceptions, constrained and sdc at ``--early``).

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - setup WNS, func, ss / tt / ff
     - +0.723 / +3.705 / +4.550 ns; shift at ss +9.142 ns
   * - hold WNS, func and shift, ss / tt / ff
     - +0.515 / +0.216 / +0.101 ns
   * - clocks (sign-off's own, registers), ss
     - clk mean arrival 2.789 ns, skew 0.454 ns; port registers within
       0.217 ns of the mean; clock pin slew at tt 147 ps (limit 150)
   * - power, tt_025C_1v80, workload run
     - 111.1 mW, of which 83.6 mW in the SRAM macros and 15.2 mW in the clock
       network (estimate, the SRAMs' views are typical only)
   * - static IR drop, each rail
     - 0.052% (0.942 mV), limit 3%
   * - router markers, antennas, DRC markers
     - 0, 0, 0; LVS clean
   * - coverage, lines / branches
     - 99.1% / 98.2%
   * - mutants, all / control
     - 26 of 30 / 20 of 20; survivors 13, 17, 24 and 29, argued in
       ``runs/pair_survivors.rst``
   * - cells
     - 30,941 after synthesis (30,931 logic), 43,335 placed (taps and fill not
       counted); IHP build 42,051
   * - outline
     - die 3,184.12 x 2,129.76 um (6.78 mm2), core 3,162.04 x 2,108.00 um,
       45.57% utilization with the macros

Worst paths
-----------

Setup and hold in each mode and corner, from the command's timing reports
(start, end, path group)::

    func  ss_100C_1v60  setup +0.723  u_agu.delay_window[3]$_DFF_P_ -> g_lane[1].g_used.u_butterfly.product_low[71]$_DFF_P_ (clk)
    func  ss_100C_1v60  hold  +0.515  u_cfar.line_words[4][58]$_DFF_P_ -> u_cfar.line_words[5][58]$_DFF_P_ (clk)
    func  tt_025C_1v80  setup +3.705  m_axis_tready (input port clocked by clk) -> u_output.count[4]$_DFF_PN0_ (clk)
    func  tt_025C_1v80  hold  +0.216  u_cfar.line_words[4][58]$_DFF_P_ -> u_cfar.line_words[5][58]$_DFF_P_ (clk)
    func  ff_n40C_1v95  setup +4.550  m_axis_tready (input port clocked by clk) -> u_output.count[4]$_DFF_PN0_ (clk)
    func  ff_n40C_1v95  hold  +0.101  u_cfar.line_words[4][58]$_DFF_P_ -> u_cfar.line_words[5][58]$_DFF_P_ (clk)
    shift ss_100C_1v60  setup +9.142  rst_n (input port) -> u_cube.bank_wr_en[7]$_DFF_PN0_ (path)
    shift ss_100C_1v60  hold  +0.515  u_cfar.line_words[4][58]$_DFF_P_ -> u_cfar.line_words[5][58]$_DFF_P_ (clk)
    shift tt_025C_1v80  setup +14.034  rst_n (input port) -> u_cube.bank_wr_en[7]$_DFF_PN0_ (path)
    shift tt_025C_1v80  hold  +0.216  u_cfar.line_words[4][58]$_DFF_P_ -> u_cfar.line_words[5][58]$_DFF_P_ (clk)
    shift ff_n40C_1v95  setup +16.067  rst_n (input port) -> u_cube.bank_wr_en[7]$_DFF_PN0_ (path)
    shift ff_n40C_1v95  hold  +0.101  u_cfar.line_words[4][58]$_DFF_P_ -> u_cfar.line_words[5][58]$_DFF_P_ (clk)

The worst setup path at ss is the butterfly multiplier's, launched from the
delay line's window register in ``u_agu``. At tt and ff it is the output
ready port into the FIFO count. The worst hold at every corner is a shift of
the CFAR line buffer, from ``line_words[4]`` into ``line_words[5]``.

Own checks
----------

The project's own checks ran in the same ``make signoff`` on the final
netlist and layout::

    reset: PASS, 7 control outputs known in all 64 cycles after the release
    scan shift: PASS, 8 chains of 8258 flops shift intact at their reported lengths (262 to 1143), 2400 cycles
    ihp timing: PASS, worst slack clk setup +3.770, hold +0.011, recovery +11.674, removal +0.338, sram hold -0.793 ns;
      pclk setup +10.621, hold +0.084, recovery +20.198, removal +3.074 ns at slow_1p08V_125C, ideal clocks (sram hold not judged)
    streams: PASS, all 64 case/seed runs matched (16 cases, back-pressure seeds 7 8 9 10 and output always ready),
      16472 beats equal cycle for cycle and to the expected beats, 355 s
    bench: PASS, all 12 runs in 568 s                 (IHP netlist, from an unknown state)
    drained perf: BENCH PASS
    dense pairing, LANES = 2: BENCH PASS
    dense pairing, LANES = 1: BENCH PASS
    PASS utilization: 45.57% of the core (45.0 +- 2.0) in final.def
    PASS: 0 failed                                    (floorplan and scan check)

The clock report on the final layout, with the latest sink's stages::

    parasitics: extracted from final.odb
    parasitics: 2347 clock nets, 0 without parasitics; 397 unannotated drivers in all, off the clock network
    clock   flops macros  early_ns   mean_ns latest_ns   skew_ns  slew_ns  result
    clk      7996     18     2.680     2.943     3.107     0.427    0.264  PASS
           earliest u_cfar.out_row[4]$_DFFE_PN0P_/CLK
           latest   u_cfar.window_power[13][5]$_DFFE_PN0P_/CLK
           stage                                        cell                       sinks load_pf slew_ns  late_ns
           clk_trunk_1                                  clkinv_16                     3   0.291   0.314    0.498
           clk_trunk_2                                  clkinv_16                     4   0.325   0.358    0.933
           clk_trunk_9                                  clkinv_16                     3   0.401   0.441    1.471
           clk_tap_central_7_a                          clkinv_16                     4   0.206   0.272    1.938
           clk_tap_central_7_1                          clkinv_16                    10   0.288   0.314    2.326
           clk_leaf_central_7_290                       clkinv_8                      9   0.089   0.190    2.622
           u_cfar.u_step_gate.u_cell_182                sdlclkp_4                     8   0.037   0.206    3.106
    pclk      262      0     0.951     0.982     1.029     0.079    0.165  PASS
           earliest u_pclk_reset.u_stage2/CLK

The target ``layout-clocks`` also judged the tree stage's report, which failed
the skew limit (0.868 ns at 3.189 ns insertion), so ``make signoff`` ended
with an error although every check of the final layout passed. That stage's
pads stop 0.5 ns short of the latest leaf by design, and the post-route round
pads the rest, so the tree stage's report was never meant to meet the
limits. Commit d0b142f leaves it out of ``layout-clocks`` (it is now
``make layout-clocks-cts``). A whole run on that commit was not made.

Release bars
------------

``signoff run signoff/manakin_rsp.toml --release --out
build/signoff-runs/release`` ran next on the same build (12:27 to 13:19
UTC)::

    PASS  lvs          11 of 11 items passed, 1852 s
    PASS  drc          3 of 3 items passed, 3112 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS manakin_rsp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
