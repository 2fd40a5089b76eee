Clock tree with own leaves
==========================

This is the fifth attempt at the clk insertion limit of 3.5 ns, aiming at
3.3 ns so that a new placement does not break it. The fourth
(``layout_clock_gates``) reached 3.543 ns, and the same flow gave 3.798 ns on
the netlist of commit 8a80940, which adds the frame report hold. Both runs
below take that netlist through placement, tree, routing and the post-route
round, and the figures come from ``scripts/clock_report.tcl`` on extracted
wires at ss_100C_1v60.

Where the time went
-------------------

The latest sink of the old tree, stage by stage (arrival at each driver's
output)::

    stage                              cell       sinks load_pf slew_ns late_ns
    clk_trunk_1                        clkinv_16      2   0.217   0.242   0.447
    clk_trunk_2                        clkinv_16      2   0.255   0.278   0.792
    clk_trunk_3                        clkinv_16      2   0.217   0.251   1.143
    clk_trunk_9                        clkinv_16      3   0.291   0.316   1.505
    clk_trunk_10                       clkinv_16      1   0.125   0.167   1.799
    clk_tap_central_3                  clkinv_16      8   0.459   0.485   2.239
    clkbuf_leaf_3_clk_tap_central_3    buf_16        27   0.219   0.366   2.805
    clkbuf_leaf_12_clk_tap_central_3   buf_12         5   0.036   0.092   3.168
    u_output.g_entry[5]...u_cell_3     sdlclkp_4      1   0.020   0.137   3.552
    clkbuf_0__00592__3                 buf_16         7   0.042   0.095   3.796

Three things stood out. The central branch started on the third stage of the
main run, because that run's stages were spaced evenly and not by its branch
points, and the central taps 3 and 4 needed a second stage up the channel.
Below each tap the tree builder put two or three buffer levels (buf_1 and
clkbuf_1 among them on other taps); a buffer takes 0.4 to 0.6 ns at the slow
corner where a clock inverter takes 0.25 to 0.35. And each gate copy had a
tree of its own.

What changed
------------

- Trunk: each run starts a new stage just past each of its branch points, so
  a branch hangs on the end of the stage before it, and a stretch of up to
  1.6 mm between cuts takes one stage. The west and central branches have a
  tap every 250 um. Every tap has a front cell (an inverter, or a clkbuf_16
  where the trunk net is in phase), so the tree stage hangs its added tap
  inverters on the front net and not on the trunk.
- Leaves: the tree below each tap is written by ``flow/cts.tcl`` and no
  longer built by the tool. The sinks of a tap (gate copies, registers, SRAM
  pins, each kind apart) are grouped into leaves of up to 16 within 250 um,
  each driven by a clkinv_8 at its centre, and a tap inverter drives at most
  12 leaves, with more inverters on the same front where needed.
- Gate copies drive their registers directly, at most 8 within 100 um, and
  are kept from being sized down, since a smaller gate breaks the typical
  clock-pin slew limit.
- Padding sits in front of leaves, on the short tap nets and never on the
  trunk. The post-route round pads in one pass from the extracted arrivals,
  up to 0.1 ns short of the latest leaf. Reading arrivals again after each
  pad had failed: once a pad changes a net, that net is timed on an estimate,
  which read up to 5 ns late on a trunk net and 0.9 ns late on a tap net, and
  the padding then chased it.
- The clock report now fails when any clock net lacks extracted parasitics
  (every one of the 2,167 has them; the 378 drivers without are unused outputs
  and tie cells) and prints the stages of the latest sink.

Results
-------

The latest sink of the new tree::

    stage                              cell       sinks load_pf slew_ns late_ns
    clk_trunk_1                        clkinv_16      3   0.289   0.313   0.497
    clk_trunk_2                        clkinv_16      2   0.225   0.269   0.866
    clk_trunk_8                        clkinv_16      7   0.523   0.558   1.423
    clk_tap_central_6_a                clkinv_16      4   0.225   0.308   1.974
    clk_tap_central_6_1                clkinv_16     11   0.333   0.361   2.404
    clk_leaf_central_6_255             clkinv_8      14   0.127   0.263   2.776
    u_cfar.u_step_gate.u_cell_367      sdlclkp_4      8   0.041   0.222   3.302

.. list-table::
   :header-rows: 1

   * - Layout of the 8a80940 netlist
     - Insertion (ns)
     - Skew (ns)
     - Mean (ns)
     - Setup WNS, ss, flow (ns)
     - Hold WNS, ff, flow (ns)
   * - tree of ``layout_clock_gates``
     - 3.798
     - 0.388
     - 3.635
     - +0.707
     - +0.116
   * - own leaves (kept)
     - 3.304
     - 0.587
     - 3.034
     - +0.645
     - +0.108

The tree has 278 leaves, 1,243 gate copies (1,280 sdlclkp_4 in all) and 340 pads. Sign-off's slack and
electrical checks passed on it (``signoff run --only
clocks,slack,electrical``). The skew is close to its limit because
the pads come in steps of about 0.2 ns and SRAM pins stop 0.25 ns short;
the registers alone spread by 0.5 ns. The latest sink now sits on the first
central stage, whose inverter drives seven taps at 0.52 pF.

Central branches
----------------

Splitting the central branch in two, a southern and a northern branch from
the same point of the main run, took the 8a80940 netlist from 3.304 to
3.226 ns (skew 0.483 ns), since the single first stage had driven seven
fronts at 0.52 pF. With the one-cycle pairing merge (7,820 registers) that
flow gave 3.415 ns: the CFAR's registers now reach the northern end of the
central channel, whose taps sit on a second stage of the northern branch
behind a clkbuf_16 front::

    stage                              cell       sinks load_pf slew_ns late_ns
    clk_trunk_1                        clkinv_16      3   0.290   0.314   0.497
    clk_trunk_2                        clkinv_16      3   0.281   0.313   0.904
    clk_trunk_9                        clkinv_16      3   0.383   0.418   1.401
    clk_trunk_10                       clkinv_16      1   0.015   0.093   1.632
    clk_tap_central_7_a                clkbuf_16      4   0.223   0.378   2.130
    clk_tap_central_7                  clkinv_16      9   0.301   0.337   2.577
    clk_leaf_central_7_265             clkinv_8      13   0.109   0.226   2.914
    u_cfar.u_step_gate.u_cell_200      sdlclkp_4      8   0.036   0.201   3.413

The central channel now takes three branches side by side from the same
point of the main run, for its southern, middle and northern taps, each one
stage long. Every central tap is then one stage from the main run with an
inverter front, and no first stage drives more than five fronts. On the same
netlist::

    stage                              cell       sinks load_pf slew_ns late_ns
    clk_trunk_1                        clkinv_16      3   0.290   0.314   0.497
    clk_trunk_2                        clkinv_16      4   0.326   0.359   0.932
    clk_trunk_9                        clkinv_16      3   0.383   0.422   1.461
    clk_tap_central_7_a                clkinv_16      4   0.253   0.294   1.947
    clk_tap_central_7_3                clkinv_16     11   0.306   0.334   2.364
    clk_leaf_central_7_310             clkinv_8      12   0.103   0.218   2.689
    u_cfar.u_step_gate.u_cell_375      sdlclkp_4      8   0.038   0.209   3.186

.. list-table::
   :header-rows: 1

   * - Layout of the netlist with the new merge
     - Insertion (ns)
     - Skew (ns)
     - Mean (ns)
     - Setup WNS, ss, flow (ns)
     - Hold WNS, ff, flow (ns)
   * - two central branches
     - 3.415
     - 0.515
     - 3.193
     - not read
     - not read
   * - three central branches (kept)
     - 3.189
     - 0.567
     - 2.936
     - +0.346
     - +0.090

The two netlists differ by 0.1 to 0.2 ns between placements of the same
flow, so the insertion is judged on the final layout of the whole sign-off
run (``runs/signoff.rst``).

Second padding pass
-------------------

On the netlist with the drained-report fix (7,996 registers) the three
central branches gave 3.148 ns, but a skew of 0.594 ns: the one pass of
leaf padding, which reads arrivals from before any pad, left leaves up to
0.4 ns short of its target on the extracted wires (SRAM clock pins at 2.55
to 2.64 ns against 2.94). The post-route round now routes the first pass,
extracts it, and gives every leaf still short by more than the smallest pad
one more, against the same target, before routing again::

    eco: latest leaf 3.190 ns, padding target 3.090 ns
    eco: 307 padding buffers
    eco: padded   317 leaves, clock pins from 2.554 to 3.148 ns
    eco: 123 padding buffers in the second pass

.. list-table::
   :header-rows: 1

   * - Same netlist and placement
     - Insertion (ns)
     - Skew (ns)
     - Mean (ns)
     - Setup WNS, ss, flow (ns)
     - Hold WNS, ff, flow (ns)
   * - one padding pass
     - 3.148
     - 0.594
     - 2.883
     - not read
     - not read
   * - two passes (kept)
     - 3.148
     - 0.480
     - 2.941
     - +0.306
     - +0.104

Sinks in phase at placement
---------------------------

The equivalence proof of the placed netlist in CI failed on the first commit
with this tree (c886bb7): every clock pin differed, starting with
``u_cube.g_bank[0].u_sram.u_macro.clk0``. Placement had hung the sinks on the
tap nets, which carry the inverted clock since each tap got a leaf inverter
below it, and the leaves come only at the tree stage. The final layout was
right, but the placed netlist clocked every register on the falling edge.
The sinks now hang on their tap's front net, which is in phase, and the tree
stage moves them under a leaf. The proof of the placed netlist then passed
(``EQUIVALENT``), and the layout of the same RTL gave 3.107 ns insertion and
0.428 ns skew.

The clock report on faulty inputs
---------------------------------

``make clocks-faults`` runs the clock report three times on faulty inputs
made from the final layout of commit 20bd47b, and each run failed::

    clk      7996     18     2.680     2.943     3.107     0.428    0.264  FAIL insertion over 2.0 ns
    [WARNING RCX-0570] Net clk_leaf_east_0_1_net is open: its metal does not reach all its pins.
    FAIL: clock nets without parasitics: clk_leaf_east_0_1/Y

The first has a limit of 2.0 ns, the second a copy of the layout with that
leaf net's wires removed (the extraction stops), and the third the report's
own extraction less that net's section (``scripts/spef_drop_net.py``).
