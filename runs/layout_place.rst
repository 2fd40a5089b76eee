First placement
===============

These runs placed the first real netlists of Manakin-RSP through global and
detailed placement with scan stitched (``make layout-place``), timed at
ss_100C_1v60 with the project's functional SDC, 5% OCV and 3% setup
uncertainty, under ideal clocks. The test controls were left free
(``FREE_TEST_CONTROLS=1``), so the shift and bypass paths were timed too. The
working tree sat on top of commit 4dd2c9a.

Wide nets
---------

The first run left every net to the repair steps. Global placement buffered
``scan_en`` (7,539 scan enables) as a chain 26 buffers deep. Holding
``scan_en`` through global placement and building its tree by location
afterwards exposed the same fault on the clk reset, whose 1,005 loads repair
strung into 52 buffers. Its recovery path from ``test_mode`` missed::

    -0.181  test_mode -> u_cube.bank_wr_en[7]$_DFF_PN0_/RESET_B  (52 cells, 12.97 ns)

Since then every net with more than 500 loads that is no clock (``scan_en``
and the clk reset here) is held through global placement and gets a balanced
tree: the loads are split at the median of the wider side into groups of 24
for a ``buf_4``, then eight to a ``buf_8`` and eight to a ``buf_16``. Repair
mends what is left.

.. list-table::
   :header-rows: 1

   * - Run (netlist 869e6ede)
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - scan_en depth
   * - repair alone
     - +1.370
     - 0
     - +0.521
     - 26
   * - tree on scan_en, reset to repair
     - -0.295
     - -0.476
     - +0.444
     - 10
   * - trees on both
     - +1.558
     - 0
     - +0.408
     - 15

The -0.295 ns of the second run is a lane path that the changed placement
made slower, not the tree itself, and it met again in the third run. The
depths count the buffers that repair added above the trees along long wires.

Result
------

On the first netlist that LANES = 2 synthesis kept (05e8b3b0, 27,498 cells),
with the outline of ``layout_floorplan``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, TNS
     - +1.017 ns, 0 ns
   * - Worst hold (ideal clocks)
     - +0.486 ns
   * - Global placement overflow
     - 0.0985
   * - Cells without taps
     - 35,882
   * - Design area, utilization
     - 2,952,567 um2, 45.0%
   * - Scan chains
     - seven of 1,039 or 1,040 flops on clk, one of 262 on pclk
   * - Time, 6 threads
     - 26 s for the place stage, under a minute from the netlist

After the next RTL change (netlist b3d69eff, 27,528 cells, 7,543 flops) the
same flow gave a WNS of +1.264 ns, a worst hold of +0.519 ns, 45.0%
utilization and the same outline. That placed netlist (``2_place.v``) is
equal to the RTL with ``scan_en`` held low (``make equiv-place``). ``scripts/check_floorplan.tcl`` passes, and the
early sign-off run passes the tap rule on ``2_place.def``.

The worst paths are all inside the datapath, with almost no wire delay, so
they are logic depth that pipelining would shorten
(``reports/2_place_paths.rpt``)::

    slack  depth  cell_ns  wire_ns  module                        start -> end
    1.017     28    9.988    0.019  g_lane[0].g_used.u_butterfly  u_agu.delay_window[3] -> product_high[94]
    1.070     28    9.939    0.019  g_lane[0].g_used.u_butterfly  u_agu.delay_window[3] -> product_high[93]
    1.124     31    9.771    0.010  u_input                       u_window_rom.value[2] -> product[52]
    1.170     30    9.748    0.004  g_lane[0].g_used.u_butterfly  product_low[80] -> second_im[17]
    1.173     30    9.723    0.009  u_input                       u_window_rom.value[2] -> product[49]

Unchecked
---------

Clocks are ideal here. The trunk taps spread from 0.86 to 2.09 ns, and the
half-cycle SRAM reads see the bank clock arrival directly, so these slacks
will move once the tree is built. The reset recovery paths from ``rst_n``
now keep 2.8 ns, but 15 buffers stand between the pin and the reset
synchronizer. Most sinks land on three taps (west_north 536, central_2 376,
central_1 258), and three taps have one or two. No routing has been tried.
