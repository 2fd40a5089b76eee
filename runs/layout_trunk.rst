Clock trunk at floorplan
========================

The clock enters at the southwest corner, and the farthest bank clock pins
sit about 5 mm away along the channels, so the plan gives the trunk 2.2 ns
from the clk pin to its farthest tap at ss_100C_1v60 with 5% OCV. These runs
placed the trunk on the floorplan and timed it there (``make layout-trunk``),
first on a scratch netlist and then on the first real one.

The trunk is a run of ``clkinv_16`` along the southern channel to the east
strip and up it, with branches up the west region (tapped before the trunk
leaves it) and up the central channel. Each of the 11 taps has an inverter or
a pair of its own, so that the leaf trees load no trunk net and see the clock
in phase. For the timing, the sinks are taken off the clock in the session
only, each tap is loaded with 0.12 pF for the root of its leaf tree, wires
are estimated at the layers' own width on met3 and met4, and the delay of the
driver that the SDC puts outside the clk pin is left out.

What moved the figure
---------------------

The first trunk put a stage at every junction and a pair at every tap, with
stages at most 450 um apart. Its farthest tap came at 3.63 ns. A stage of
``clkinv_16`` costs about 0.12 ns before any load at this corner, so short
stages and junction stages were most of the delay. We then started each
branch with a stage at its junction, so the parent only sees a short stub,
and swept the stage spacing (scratch netlist, no driver on clk):

.. list-table::
   :header-rows: 1

   * - Inverter
     - Spacing (um)
     - Stages
     - Farthest tap (ns)
     - Worst trunk slew (ns)
   * - clkinv_16
     - 500
     - 36
     - 2.45
     - 0.19
   * - clkinv_16
     - 700
     - 31
     - 2.28
     - 0.22
   * - clkinv_16
     - 900
     - 31
     - 2.10
     - 0.26
   * - clkinv_16
     - 1,100
     - 27
     - 2.02
     - 0.31
   * - clkinv_16
     - 1,300
     - 26
     - 1.94
     - 0.39
   * - clkinv_8
     - 900
     - 31
     - 2.86
     - 0.39

We kept ``clkinv_16`` at 1.1 mm, which leaves the trunk slews near 0.3 ns.

Result
------

On the real floorplan (``build/manakin_rsp/layout/reports/1_trunk_taps.rpt``):

.. list-table::
   :header-rows: 1

   * - Tap
     - x (um)
     - y (um)
     - Arrival (ns)
     - Slew (ns)
   * - west_input
     - 267.7
     - 530.4
     - 0.863
     - 0.139
   * - west_south
     - 1,276.5
     - 549.4
     - 1.250
     - 0.149
   * - west_north
     - 1,288.5
     - 1,553.1
     - 1.552
     - 0.139
   * - central_0
     - 2,221.8
     - 65.3
     - 1.842
     - 0.140
   * - central_1
     - 2,221.8
     - 549.4
     - 1.851
     - 0.140
   * - central_2
     - 2,221.8
     - 1,052.6
     - 1.857
     - 0.140
   * - central_3
     - 2,209.8
     - 1,555.8
     - 2.090
     - 0.152
   * - central_4
     - 2,209.8
     - 2,056.3
     - 2.093
     - 0.152
   * - east_0
     - 3,105.0
     - 65.3
     - 1.776
     - 0.139
   * - east_2
     - 3,093.0
     - 1,049.9
     - 2.004
     - 0.150
   * - east_4
     - 3,093.0
     - 2,056.3
     - 2.013
     - 0.151

The farthest tap is at 2.093 ns, 0.107 ns inside the budget. The buf_4 that
the SDC puts on the clk pin adds 0.16 ns ahead of it.

Open points
-----------

The taps spread from 0.86 to 2.09 ns. The early taps have to be padded, and
the leaf trees balanced across taps, when the tree is built, or the 0.6 ns
skew limit will not hold. The leaf trees are not built yet, so the 1.0 ns
allowed for gates and leaves is unchecked, and the trunk is not routed, so
its double-width rule is only assigned.
