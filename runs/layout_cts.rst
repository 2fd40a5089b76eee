Clock tree
==========

These runs built the clock tree of Manakin-RSP below the placed trunk
(``make layout-cts``, ``flow/cts.tcl``) on netlist b3d69eff with the
placement of ``layout_place``, and timed it with
``scripts/clock_report.tcl`` at ss_100C_1v60 over every flop clock pin and
the 18 SRAM clock pins. The working tree sat on top of commit d5e3379.

The clk tree has two layers of our own work around the tree builder. The 33
clock gates' output nets are built first, then the eleven trunk tap nets and
the pclk port net in a second call, so that the builder sees each gate's own
tree as insertion delay and hangs the gate near the root of its tap's tree.
The early taps are then padded with delay cells in front of their tap
inverter, where each cell drives a single ``clkinv_16`` input and so has a
known delay (``clkdlybuf4s50_2`` about 1.2 ns, ``clkdlybuf4s15_2`` 0.3 to
0.55 ns and ``clkbuf_2`` 0.1 to 0.16 ns here). Padding stops when the latest
sink of every tap lies within 0.15 ns of the latest sink of the block.

What moved the figures
----------------------

With all tap and gate nets in one call, the builder balanced each net on its
own, and every gated branch came about 1.8 ns after the free registers of
its tap (before padding)::

    tap          sinks   earliest  latest (ns)
    west_north    3439     2.553   4.351
    central_3     1875     2.915   4.418
    central_2     1056     2.748   4.142

Building the gated nets first brought each tap's spread under 0.3 ns. The
gated trees themselves stayed 0.6 to 1.4 ns deep after the gate (the
``u_cfar`` step gate drives 2,159 registers spread over 1.1 x 0.9 mm), and
the ``-max_slew``, ``-sink_clustering_size`` and
``-distance_between_buffers`` settings moved the latest sink by under
0.15 ns. A tree of our own by location under each gate (the placement's
fanout-tree code with ``clkbuf_8`` leaves) was slower, because the gate and
the top buffers then drove 0.2 to 0.4 pF of long wire, and the latest sink
came at 5.2 ns. We kept the builder's gated trees at ``-max_slew 0.2``.

.. list-table::
   :header-rows: 1

   * - Tap
     - Latest sink before padding (ns)
     - After padding (ns)
   * - west_input (list clk0 only)
     - 1.061
     - 3.972
   * - east_0 (bank 4 clk0 only)
     - 1.899
     - 4.073
   * - east_4
     - 2.427
     - 4.040
   * - central_1
     - 2.541
     - 4.019
   * - west_south
     - 2.578
     - 4.044
   * - east_2
     - 2.651
     - 3.916
   * - central_2
     - 3.426
     - 4.000
   * - west_north
     - 3.576
     - 4.121
   * - central_3
     - 4.053
     - 4.053

The first padding run used a 0.6 ns step for ``clkdlybuf4s50_2``, which
really gives 1.2 ns, so central_2 overshot to 4.61 ns. The steps are now
the measured delays.

Result
------

``make layout-clocks`` (``reports/clocks_3_cts.txt``), with arrivals
counted from the clock port and so including its ``buf_4`` driver:

.. list-table::
   :header-rows: 1

   * - Clock
     - Flops
     - Macro pins
     - Earliest (ns)
     - Latest (ns)
     - Skew (ns)
     - Worst clock-pin slew (ns)
     - Limits 3.5 and 0.6 ns
   * - clk
     - 7,281
     - 18
     - 3.956
     - 4.273
     - 0.317
     - 0.260
     - FAIL, insertion
   * - pclk
     - 262
     - 0
     - 1.313
     - 1.332
     - 0.020
     - 0.127
     - PASS

Skew is met. Insertion misses by 0.77 ns. The plan allows 2.2 ns to the
farthest tap and 1.0 ns for gates and leaves, and the gate and its tree take
1.5 to 2.2 ns here. The u_output entry gates (tap central_3, 2.25 ns with the
port driver) and the u_cfar step gate (tap west_north) set the figure.

After the tree, the SDC was read again with the tree built, so the port
budgets count from the mean arrival, and timing was repaired at
ss_100C_1v60 and ff_n40C_1v95 together with a hold margin of 0.1 ns
(placement estimates, 205 hold buffers):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - ss_100C_1v60
     - +1.246
     - 0
     - +0.364
   * - ff_n40C_1v95
     - +4.404
     - 0
     - +0.100

The report was seen to fail on purpose as well. With the insertion limit
raised to 4.5 ns it passes, and with the skew limit also cut to 0.2 ns it
fails again::

    MAX_INSERTION=4.5 MAX_SKEW=0.2 CLOCK_DEF=build/manakin_rsp/layout/3_cts.def \
      LAYOUT_DIR=build/manakin_rsp/layout SDC_FILE=constraints/manakin_rsp_func.sdc \
      FREE_TEST_CONTROLS=1 PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow \
      openroad -exit scripts/clock_report.tcl

    clk      7281     18     3.956     4.140     4.273     0.317    0.260  FAIL skew over 0.2 ns
    pclk      262      0     1.313     1.318     1.332     0.020    0.127  PASS
    FAIL: insertion at most 4.5 ns, skew at most 0.2 ns, 1 clocks failed

with exit status 1.

Open points
-----------

The 3.5 ns insertion limit is missed. Getting under it needs either a
shorter trunk or gated trees of about 0.6 ns, for example by splitting the
wide gates (``u_cfar.u_step_gate`` with 2,159 registers, the sixteen
u_output entry gates) into clones near their registers, or by placing the
gated registers closer together. These figures time placement estimates. On the routed layout, extracted
with the kit's max rules, the trunk and leaf trees are about 1 ns faster,
the padding cells are not, and the picture turns round: insertion 3.29 ns
meets the limit and skew 1.40 ns does not (``layout_route``). The padding
must be set against extracted wires.
