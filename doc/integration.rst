=================
Integration notes
=================

Manakin-RSP is delivered as a flat hard block on sky130hd. The chip has eight
of them, one per receive pair. Each runs on clk at 80 MHz with an APB3 slave
on pclk at 40 MHz, takes its receive pair's samples on a 64-bit AXI4-Stream
input and sends its detections on a 64-bit AXI4-Stream output. The ports and
registers are defined in ``interface.rst`` and the design in
``specification.rst``. These notes give what the chip needs to place, clock,
power, time and test the block.

Release 1.1 is the routed layout of release 1.0 changed by ECO 1, which adds
the register CFAR_FLOOR_FINE at 0x030 so that each sequence has a CFAR floor
of its own. Unless a figure names another source, it comes from the ECO 1
layout (``make layout-eco1`` on commit cf1a05d). The port slacks, read
margins and cell counts were measured on it by ``make layout-figures``
(``scripts/layout_figures.tcl``), the clock figures by
``scripts/clock_report.tcl`` (``make layout-eco1-clocks``), and the hand-off
figures by ``make handoff``. The power and IR drop figures come from the
sign-off run of release 1.1 (``manakin_rsp_eco1`` in ``runs/signoff.rst``,
``make signoff RECORD=1``), which measured the same layout. Figures that
depend on the SRAM macros' timing or power are estimates, because the macros
have typical views only.


Speed grades
============

Every release has the same ports, pin positions and outline, so a later one
drops into the place of an earlier one. They differ in their clk rate and in
what they add.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Release
     - clk
     - Use
   * - 1.0
     - 80 MHz
     - the block as first closed
   * - 1.1
     - 80 MHz
     - adds CFAR_FLOOR_FINE, so that the two ramp sequences get CFAR floors
       of their own
   * - 1.2
     - 80 MHz
     - release 1.1's function with a clock gate at each SRAM clock pin, for
       chips whose power budget release 1.1 does not meet
   * - 1.3
     - 100 MHz
     - the speed grade of release 1.2, for chips that run their radar clock
       at 100 MHz

Release 1.3 has release 1.2's RTL and cycle behaviour, closed at a clk of
10 ns with 0.3 ns of setup uncertainty. Its port budgets keep the
specification's figures in ns (input stream 4.4 ns, output stream 6.2 ns,
APB 11 ns on pclk, which stays at 40 MHz), so inside a 10 ns cycle the block
keeps 5.3 ns for the input stream and 3.5 ns for the output stream. Its
hand-off views (``make handoff``) are timed at 10 ns. A slower clk only adds
setup slack, so release 1.3 also runs at 80 MHz. The IHP reference stays
release 1.1's 80 MHz netlist, and release 1.3's detection streams equal it
cycle for cycle (``make r13-check-streams``), not in time. The figures of
release 1.3 are in ``runs/release13.rst``. The rest of these notes give
release 1.1's figures unless a paragraph names another release.

Paths that decide the speed grade
---------------------------------

Release 1.3 meets 10 ns at every corner, but a few paths hold little
slack at ss_100C_1v60, the slowest and hottest corner. They are where a
slower library, a hotter corner or a faster clk would fail first. The table
gives each class's worst path at ss and its slack as a share of that path's
data delay (launching clock pin to the end, clock-to-Q included): to first
order, how much slower the path's cells and wires may be before it fails.
Figures from ``make r13-layout-figures`` (run ``r13_margins``, on the
layout of run ``signoff_812f3ae``).

.. list-table::
   :header-rows: 1
   :widths: 30 40 10 10 10

   * - Path class
     - Worst path
     - Slack, ns
     - Data delay, ns
     - Share
   * - AGU ``delay_window`` into the butterflies
     - ``u_agu.delay_window[3]`` to
       ``g_lane[1].g_used.u_butterfly.product_low[40]``
     - +0.022
     - 8.306
     - 0.26%
   * - CFAR window loop
     - ``u_cfar.new_power[3]`` to ``u_cfar.window_power[10][8]``
     - +0.040
     - 8.096
     - 0.50%
   * - ``lane_coef_re`` into the butterflies
     - ``u_agu.lane_coef_re[1]`` to
       ``g_lane[0].g_used.u_butterfly.product_low[44]``
     - +0.127
     - 8.244
     - 1.54%
   * - clock gate enables (all 1,471 gates)
     - ``u_cfar.det_range[1]`` to the enable of
       ``u_output.g_entry[7].u_entry_gate``
     - +0.118
     - 7.596
     - 1.55%

The next classes keep 2% or more: the pairing merge (+0.157 ns, 1.98%),
lane to lane (+0.206 ns, 2.60%) and the input window multiply (+0.291 ns,
3.69%). All others keep more than 7%. The first two rows are the
butterflies' multiplier paths and the CFAR's insertion of a new cell into
its sorted window. Both run nearly the whole cycle through arithmetic, so,
to first order, cells 0.26% slower than sky130hd's ss_100C_1v60 view would
make release 1.3 miss 10 ns, while release 1.2 at 12.5 ns keeps 1.082 ns
of setup slack on its worst path. A clock gate's enable is timed against the
gate's own clock pin, which lies above the registers' leaves, so insertion
added below the gates delays the launching registers but not that pin, and
comes off the enables' slack.


Outline and pin edges
=====================

The die is 3,184.12 x 2,129.76 um, with the core 11.04 um inside it at the
east and west edges and 10.88 um at the north and south. The LEF delivered
with the block is the reference for the outline and pins.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Ports
   * - west
     - ``clk`` at the south-west corner, level with the southern channel.
       Above it, up to the middle of the edge, ``rst_n``,
       ``s_axis_tdata[63:0]``, ``s_axis_tuser[3:0]``, ``s_axis_tvalid``,
       ``s_axis_tlast`` and ``s_axis_tready``.
   * - east
     - ``irq`` at the south end. Above it, in the southern 40% of the edge,
       ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tlast`` and
       ``m_axis_tready``.
   * - north
     - Over the west region, ``pclk``, ``presetn``, ``apb_paddr[11:0]``,
       ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``,
       ``apb_prdata[31:0]``, ``apb_pready`` and ``apb_pslverr``. Over the bank
       columns, ``test_mode``, ``scan_en``, ``scan_in[7:0]`` and
       ``scan_out[7:0]``.

Signal pins are on met3 (east and west edges) and met2 (north edge). Signals
use met1 to met4 and the power straps use met5 over the whole die, so no chip
wiring can cross the block.


Clocks
======

``clk`` enters at the south-west corner, where the chip's clock generator
sits. Inside, a placed trunk of clock inverters carries it east along the
southern channel and north through the west region, the central channel and
the east strip (``specification.rst``, Clock distribution). ``pclk`` enters on
the north edge, is asynchronous to ``clk``, and has a tree of its own. The
block synchronizes everything that crosses between the two, so the chip need
not relate them. In shift mode both pins take the tester's 25 MHz clock.

The block is timed with ``clk`` at a 50% duty cycle, the default waveform of
the functional SDC. Every bank and list read is launched by the falling edge
of the macro's ``clk1`` and captured at the next rising edge of ``clk``, so it
has the low phase of ``clk``, not the period, and the hand-off timing model,
which has boundary arcs only, does not show it. The low phase may be shorter
than half the period by at most the worst read's slack at ss_100C_1v60
(`Read margin at the slow corner (estimate)`_): 3.04 ns in releases 1.0 and
1.1 and 3.29 ns in release 1.2 at 12.5 ns (run ``r12_figures``), and 1.71 ns
in release 1.3 at 10 ns (run ``r13_figures``). These are estimates on the
macros' typical view. If the access grows at ss as the cells' delays do (2.0
to 2.7 times), each is 0.4 to 0.75 ns less, and the reads may fail below a
low phase of about 32% of the period in releases 1.0 to 1.2 and about 40% in
release 1.3. Each 1% of duty error takes 0.125 ns at 12.5 ns and 0.1 ns at
10 ns.

Measured at ss_100C_1v60 with 5% OCV on extracted wires, every flop and
macro clock pin counted (``scripts/clock_report.tcl`` on the ECO 1 layout):

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 14 14 26

   * - Clock
     - Sinks
     - Insertion (ns)
     - Skew (ns)
     - Mean (ns)
     - Limit
   * - clk
     - 8,036 flops, 18 macro clock pins
     - 3.256
     - 0.575
     - 2.948
     - 3.5 ns insertion, 0.6 ns skew
   * - pclk
     - 302 flops
     - 1.153
     - 0.197
     - 1.057
     -

The ECO added 40 flops to each clock. Against release 1.0 the skew of clk
grew from 0.428 to 0.575 ns and that of pclk from 0.079 to 0.197 ns, where
the new flops and leaves loaded existing tree nets (``specification.rst``,
Clock distribution).

The port budgets below count from the mean arrival at the block's
registers. The chip's tree must therefore reach the block's ``clk`` pin
earlier than the chip's own registers on the block's ports by that mean, and
it should treat the pin as a sink with the mean as its internal delay. The
same holds for ``pclk``. The table's mean is the late arrival with the 5%
derate. The constraints take the mean without the derate, midway between the
early and late arrivals. The hand-off SDC of the ECO 1 layout lists these
pins and means in its head (``make handoff``):

.. list-table::
   :header-rows: 1
   :widths: 12 46 14 14 14

   * - Clock
     - Reference pin, nearest the mean at all three corners
     - Mean, ss (ns)
     - Mean, tt (ns)
     - Mean, ff (ns)
   * - clk
     - ``u_cfar.line_power[9][11]$_DFF_P_/CLK``
     - 2.808
     - 1.570
     - 1.068
   * - pclk
     - ``u_regs.paired_count[8]$_DFFE_PN0P_/CLK``
     - 1.006
     - 0.547
     - 0.369

The port delays count from the reference pins. The timing model and the SDC
of the hand-off name the same pins, so a top timed with the model sees the
block's latency without extra settings.

The chip's tree will not track these figures exactly across corners, so a
balance made at one corner leaves an offset at the others, and that offset
comes out of the port slack below. No port of the block goes to another
instance, so the eight ``clk`` pins need to be balanced only against the chip
logic on each instance's own ports.


Port budgets
============

The budgets count from the mean arrival of the port's clock at the block's
registers, not from the clock pin. The chip's side of each path gets the
budget below, and the block closes the rest of the period. The minimum delays
are zero, so the chip's side of a path must cover its own hold.

.. list-table::
   :header-rows: 1
   :widths: 24 9 10 39 18

   * - Ports
     - Clock
     - Budget
     - Meaning for the chip
     - Block's setup slack, ss
   * - ``s_axis_*`` inputs
     - clk
     - 4.4 ns
     - the source is placed next to the west edge, and its data is valid at
       the pins at most 4.4 ns after the mean clock arrival
     - +3.961 ns
   * - ``s_axis_tready``
     - clk
     - 4.4 ns
     - the chip's path from the pin to its register may take 4.4 ns
     - +5.386 ns
   * - ``m_axis_*`` outputs
     - clk
     - 6.2 ns
     - the chip's path from the pins to its register may take 6.2 ns
     - +2.862 ns
   * - ``m_axis_tready``
     - clk
     - 6.2 ns
     - valid at the pin at most 6.2 ns after the mean clock arrival
     - +1.515 ns
   * - ``apb_*`` inputs
     - pclk
     - 11 ns
     - valid at the pins at most 11 ns after the mean clock arrival
     - +5.327 ns
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``irq``
     - pclk
     - 11 ns
     - the chip's path from the pins to its register may take 11 ns
     - +9.606 ns

The slacks are the block's side on the ECO 1 layout, timed at ss_100C_1v60
with its own extraction and the functional SDC (``make layout-figures``).
Against release 1.0 the APB inputs lost 1.9 ns on their worst path, from
``apb_paddr[6]`` to the read data register, and the other groups moved by
0.1 ns or less.
Every port meets hold at all three corners, the least being +0.155 ns at
ff_n40C_1v95, from ``apb_pwdata[16]`` to its CFAR_FLOOR bit (+0.291 ns at
tt_025C_1v80 and +0.649 ns at ss_100C_1v60, on the same port).

``irq`` is a level from a pclk flop, timed with the APB outputs. A receiver on
another clock must synchronize it. ``rst_n`` and ``presetn`` are
asynchronous. Each is timed to reach the first stages of its reset
synchronizer within one period of its clock, and has no hold check.
``test_mode`` and ``scan_en`` are static in functional mode and held at 0.
In functional mode the scan ports get loose budgets (half a clk period on
clk, or 12.5 ns on pclk for chain 7), and in shift mode the tester drives and
strobes them within 10 ns of the 40 ns period.

Drivers and loads
-----------------

The block's constraints assume the drivers and loads below at its ports, in
both modes. **They are assumptions of the block, not figures of the chip. The
chip team must confirm them against its own drivers and wiring, and the
constraints change with them.**

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Ports
     - Assumed
     - Status
   * - every input, clocks and resets included
     - driven by ``sky130_fd_sc_hd__buf_4`` (pin X)
     - to be confirmed
   * - every output
     - 11 fF load
     - to be confirmed


Resets
======

``rst_n`` resets the clk domain and ``presetn`` the pclk domain. Each is
asserted asynchronously and released inside the block through a two-flop
synchronizer of its domain, so its clock must run for the release to take
effect. Hold a reset low for at least two cycles of its clock. Counting the
rising edges of the clock after the reset pin rises, a port's ready or valid
flop can rise at edge 3 at the earliest, and no transfer completes before
edge 4 (one edge later if the reset rises close to an edge).

At power-up both resets must be asserted, in any order, and released once
both clocks run. The pclk domain keeps a copy of the configuration that
``presetn`` does not clear, and the clk domain needs ``rst_n`` to start from
its reset values, so neither reset alone brings up the whole block.

After power-up either reset may be asserted alone, at any time and in the
middle of traffic. The other domain runs on, and the block's ports refuse
transfers until the reset has been released inside the block.
``interface.rst`` (Resets) says what each reset alone does at the ports.

Bring-up software written for release 1.0 writes only CFAR_FLOOR. On release
1.1 that sets the coarse sequence's floor alone, and the fine sequence keeps
its reset floor of 256, so software must write both CFAR_FLOOR and
CFAR_FLOOR_FINE before it commits. It can tell the releases apart by ID,
which reads 0x52535001 on release 1.0 and 0x52535002 on release 1.1.


Scan
====

Scan is full, with eight chains. Chains 0 to 6 are on clk and chain 7 is on
pclk, so no chain crosses a clock domain. Shift mode is ``test_mode`` = 1 and
``scan_en`` = 1, at 25 MHz on both clocks. ``test_mode`` bypasses both reset
synchronizers, so the tester drives the resets directly, and enables every
clock gate in front of registers. It must be held at 1 for the whole test and
at 0 otherwise. In release 1.2 the 18 gates at the SRAM clock pins follow
their port enables in every mode, as the chip selects did before, so the
macros act in shift and capture exactly as in release 1.1 and their contents
are undefined after a scan test.

The layout flow swaps each flop for its scan version at floorplan and
stitches the chains by location after the first global placement, with the
seven clk chains balanced. In the RTL ``scan_in`` is unused and ``scan_out``
is tied low. The chain lengths come with the stitched netlist.


Power
=====

The block has one supply, ``vccd1`` and ``vssd1`` at 1.8 V, for the logic and
the SRAM macros alike. Its supply pins are the horizontal met5 straps that run
across the whole die. Connect each strap at both ends, on the west and east
edges. The block's IR drop figures assume this, and a strap fed at one end
only would see about four times the drop.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - tt_025C_1v80, workload run
     - One instance
     - Eight instances
     - Run
   * - power (estimate)
     - 111.3 mW
     - 890 mW
     - ``manakin_rsp_eco1``
   * - of which in the SRAM macros
     - 83.6 mW
     - 669 mW
     - ``manakin_rsp_eco1``
   * - supply current at 1.8 V
     - 61.8 mA
     - 495 mA
     -

The macros' share is the power that their Liberty views give on the
workload, 38.6 mW, plus the 5 mW that the sign-off settings count for each
macro.

IR drop
-------

The block's limit is 3% of 1.8 V (54 mV) on each rail, measured from its
straps at tt_025C_1v80 with each macro counted at 5 mW. The sign-off run
``manakin_rsp_eco1`` measured 0.052% (0.942 mV) on each rail, as release
1.0's did, at banks 2 and 0 of the west column,
an estimate because of the macros' views.

The drops of the levels add. The chip's drop from its supply to the block's
straps comes on top of the block's own, and the sum must fit the chip's
budget for a cell inside the block. If the chip holds the same 3% per rail
from its bumps to every cell, the block uses 0.052 / 3 = 1.7% of that budget
and leaves 2.948% (53.1 mV) per rail for the chip's grid up to the straps.
The block only commits to its limit, so a top that reserves the block's
whole 3% has nothing left. We suggest that the chip reserve the measured drop
with a margin and take the rest.

The chip's own analysis of its grid should load each instance with the power
above, or with its own activity where it has one.


SRAM views and read paths
=========================

The sky130 SRAM macros give read data after the falling edge of ``clk1``, and
the bank wrapper registers it at the next rising edge. Their only timing view
is typical, and it leaves out one thing the block depends on, so the layout
flow and sign-off read run-time copies of the views, written by
``scripts/macro_views.py`` from the kit's files:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - arc from the rising edge of ``clk1`` to ``dout1``, zero delay, added
       to the Liberty
     - the read data goes unknown after each rising edge, and that is the edge
       at which the wrapper register captures it. The arc gives every wrapper
       register a hold check against its bank's next read. Zero is the worst
       case for the macro's own output hold, which the view does not give.
   * - 0.04 ns transition limit on the address and mask pins, removed from the
       Liberty
     - no cell meets it at the slow corner, and the tables end there. The SDC
       holds those pins to the design's 0.75 ns instead, so a check that reads
       the kit's own view will list them.
   * - ``ANTENNAGATEAREA`` of 0.06 um2 on every input pin, added to the LEF
     - the kit's LEF has no antenna figures, so nets into the macros would
       not be repaired

Timing of the block at the top must use these copies wherever it reads the
macros' views, for example flat timing with the block's netlist and SPEF.
Without the arc the read-capture hold checks are lost, and they are the
block's tightest. The worst hold of the ECO 1 layout is such a path, bank 2's
``dout1[18]`` into its wrapper register, at +0.101 ns at ff_n40C_1v95
(``reports/eco1_final_checks.rpt`` of ``make layout-eco1``), as in release
1.0. The
hand-off timing model already contains those checks and needs no SRAM view.
The copies are written by::

    python3 scripts/macro_views.py --pdk-root $PDK_ROOT --out DIR

Read margin at the slow corner (estimate)
-----------------------------------------

The read path has half a period, from the falling edge at the bank's
``clk1`` to the rising edge at the wrapper register. The macro's typical view
gives 0.383 to 0.529 ns from the falling edge to ``dout1``, and the SDC
derates the macros by 10% late, twice the cells' derate. There is no slow
view, so the margin below is the most that the access time may grow at
ss_100C_1v60 before a read path fails. The worst of the nine macros is bank
0, read data bit 1, on the ECO 1 layout (``make layout-figures``). The ECO
left the read paths as they were in release 1.0, to the picosecond. Its
``clk1`` leaf
hangs on the central branch of the clock trunk and its wrapper register's
leaf on the west branch, so the two clocks share only the first trunk stage:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ns
   * - half period, falling edge to rising edge
     - 6.250
   * - bank 0 ``clk1`` earlier than the register clock (2.700 late against
       2.719 early), plus 0.037 of common path
     - +0.056
   * - clock uncertainty
     - -0.375
   * - setup of the wrapper register (``sedfxtp_1``)
     - -0.904
   * - ``dout1`` to the register, two inverters and a hold delay cell
       (``dlygate4sd3_1``, 1.216 ns) with their wires
     - -1.542
   * - access time, typical view with the 10% derate
     - -0.448
   * - slack
     - +3.037

The macro's access could therefore grow by 3.04 ns at ss, to about 3.5 ns
against at most 0.53 ns in the typical view, before a read fails. The read
paths of the other macros keep between 3.40 and 4.00 ns. The worst read path
keeps 4.27 ns at tt_025C_1v80 and 4.70 ns at ff_n40C_1v95, each corner timed
in its own session with its own extraction.

**Release 1.3.** At 10 ns the half period is 5 ns. The worst read path is
bank 0's ``dout1[6]`` on the release 1.3 layout (``make r13-layout-figures``
at ss_100C_1v60):

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ns
   * - half period, falling edge to rising edge
     - 5.000
   * - bank 0 ``clk1`` later than the register clock (3.111 late against
       2.863 early), plus 0.037 of common path
     - -0.211
   * - clock uncertainty
     - -0.300
   * - setup of the wrapper register (``sedfxtp_1``)
     - -0.974
   * - ``dout1`` to the register, with its hold delay and wires
     - -1.326
   * - access time, typical view with the 10% derate
     - -0.474
   * - slack
     - +1.713

The access could grow by 1.71 ns at ss, to about 2.2 ns or 4.6 times the
typical view, before a read fails. The standard cells are 2.0 to 2.7 times
slower at ss than at tt, so a macro that slows down as much keeps about
1.0 to 1.3 ns. Release 1.3's speed depends on that access time, which no
view of the macro gives. The other macros keep 2.21 to 2.67 ns, and the worst
read keeps 3.00 ns at tt_025C_1v80 and 3.47 ns at ff_n40C_1v95.


Hand-off views
==============

``make handoff`` builds these views from the ECO 1 layout into
``build/handoff/`` and checks them (``make handoff-1.0`` builds those of
release 1.0 into ``build/manakin_rsp/handoff/``). Liberty and SPEF files carry
the corner in their names (``ss_100C_1v60``, ``tt_025C_1v80`` and
``ff_n40C_1v95``).

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``manakin_rsp.gds``
     - the sky130 layout, cells and macros merged
   * - ``manakin_rsp.lef``
     - the abstract: outline, pins and obstructions
   * - ``manakin_rsp.v``
     - the routed netlist with scan, without supply pins, fill or tap cells
   * - ``manakin_rsp.pg.v``
     - the same with supply pins and every cell, for LVS at the top
   * - ``manakin_rsp_CORNER.lib``
     - timing model of the block, one per corner
   * - ``manakin_rsp_CORNER.spef``
     - parasitics of the routed block, max, nominal and min extraction rules
   * - ``manakin_rsp_func.sdc``, ``manakin_rsp_shift.sdc``
     - the block's constraints by mode, as timed on the final layout
   * - ``ihp/``
     - the IHP SG13G2 reference: synthesized netlist, its constraints as
       read, the additions for timing before layout, and its timing report

The SDC files stand alone. Each port delay names as its ``-reference_pin``
the register clock pin that is nearest the mean arrival of its clock at all
three corners, and the head of each file lists those pins with their
arrivals, so a top that balances its clock to the block can read them there.

The timing models were written from the functional constraints without the
input drivers, in one session a corner. They keep the block's 5% derates in
their setup and hold checks but not in their clock-to-output arcs, so the top
must derate the model's delays as it does its own cells. The IHP reference is
not laid out, and its files are those of synthesis.

Checking the views
------------------

``make check-handoff`` runs with ``make handoff`` and compares the views with
each other:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Part
     - Rule
   * - Timing model
     - At each corner, the model in a one-cell wrapper and the flat block
       with its SPEF get the same clocks, derates and loads, and plain port
       delays of zero. At every port that has an arc, the setup and hold
       slack of an input and the late and early slack of an output must
       agree within 10 ps where the model is optimistic and 50 ps where it
       is pessimistic. Every other port must have a listed reason, and the
       model must have no arc there either.
   * - SDC
     - Each mode's SDC is read alone in a fresh OpenSTA session on the flat
       block, at each of the three corners. It must give no message, reach
       no file, and time both clocks.
   * - Abstract
     - The LEF's size equals the GDS top cell's extent, every LEF pin shape is
       covered by pin shapes on the same layer in the GDS with the pin's label
       on it, and every GDS label is a LEF pin.

The stream, APB, scan and reset ports are compared, 444 checks at each
corner. These ports have no arc, for the reasons below:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Reason
   * - ``clk``, ``pclk``
     - clock ports
   * - ``test_mode``, ``scan_en``
     - held at 0 in operation, and the views are written with both at 0
   * - ``apb_paddr[1:0]``, ``apb_pwdata[31:20]``, ``s_axis_tuser[3]``
     - inputs that drive nothing in the block
   * - ``rst_n``, ``presetn``, hold side only
     - asserted asynchronously, and only their release is timed

The tolerances of the timing model are set in ``scripts/check_handoff.py``
with their reason. ``make checks-handoff-faults`` feeds each part a faulty
input once (the slow model given as the fast one, an SDC that sources a
file, and a LEF with the clk pin moved), and each part must fail. On the
views of the ECO 1 layout (``make handoff``) the model agreed with the block
at all three corners, and both modes' SDCs read alone without a message:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Model against the block
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - optimistic by at most
     - 1.4 ps (``scan_in[4]`` hold)
     - 0.6 ps (``scan_in[1]`` hold)
     - 0.7 ps (``m_axis_tready`` hold)
   * - pessimistic by at most
     - 26.5 ps (``apb_paddr[4]`` hold)
     - 15.5 ps (``apb_paddr[4]`` hold)
     - 8.8 ps (``apb_paddr[4]`` hold)

The check leaves some things out. The netlist with supply pins has not been
through LVS, and the SRAM view copies are not in the hand-off folder (they
are written as shown above).


Port note
=========

The RTL is the same on both kits. Only the kit layer changes, and it maps to
these cells and macros:

.. list-table::
   :header-rows: 1
   :widths: 24 10 33 33

   * - Wrapper
     - Instances
     - sky130hd
     - IHP SG13G2
   * - ``rsp_sram_512x32``
     - 8
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``, port 0 write, port 1 read
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``, port A write, port B read
   * - ``rsp_sram_256x32``
     - 1
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``, port 0 write, port 1 read
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``, port A write, port B read
   * - ``rsp_clock_gate``
     - 49 (67 in releases 1.2 and 1.3)
     - ``sky130_fd_sc_hd__sdlclkp_4``
     - ``sg13g2_slgcp_1``
   * - ``rsp_sync``
     - 12
     - two ``sky130_fd_sc_hd__dfrtp_1``
     - two ``sg13g2_dfrbpq_1``
   * - ``rsp_reset_sync``
     - 2
     - two ``sky130_fd_sc_hd__dfrtp_1`` and ``sky130_fd_sc_hd__mux2_1``
     - two ``sg13g2_dfrbpq_1`` and ``sg13g2_mux2_1``

The instances are:

- SRAM: ``u_cube.g_bank[0..7].u_sram.u_macro`` and ``u_pair.u_list.u_macro``.
- Clock gates (the cell is ``u_cell`` inside each): three in ``u_input``
  (``u_first_gate``, ``u_second_gate``, ``u_window_gate``), one in each
  butterfly lane, two in ``u_cfar`` (``u_clock_gate``, ``u_step_gate``),
  23 in ``u_pair`` (``u_clock_gate``, ``u_write_gate``, ``u_held_gate``, and
  in each of the four runs ``u_wrap_gate`` and one ``u_slot_gate`` for each
  of the four ring slots), eighteen
  in ``u_output`` (``u_clock_gate``, ``u_beat_gate`` and the sixteen
  ``u_entry_gate``) and ``u_regs.u_register_gate``. Releases 1.2 and 1.3 add
  two in each sky130 memory wrapper, ``u_write_gate`` in front of ``clk0`` and
  ``u_read_gate`` in front of ``clk1``: 16 in
  ``u_cube.g_bank[0..7].u_sram`` and two in ``u_pair.u_list``. Their test
  enable is tied low, and the IHP build has none of them.
- Synchronizers: in ``u_cdc``, the request and acknowledge of the
  configuration and of each of the five events.
- Reset synchronizers: ``u_clk_reset`` and ``u_pclk_reset``.

Both SRAM wrappers register the read data and load that register only in the
cycle after a read, so both kits give the same read latency and hold the data
until the next read. On IHP the BIST inputs are tied off and the delay trims
(``A_DLY``, ``B_DLY``) are tied to 1.

Cells added by the layout
-------------------------

The sky130 layout adds clock cells that the synthesized netlist does not
have. The counts are those of the ECO 1 layout (``make layout-figures``):

.. list-table::
   :header-rows: 1
   :widths: 24 26 12 38

   * - Cells
     - Names
     - Count
     - Kit cells
   * - clock gate copies
     - the gate's cell name with ``_N``, such as
       ``u_cfar.u_step_gate.u_cell_182``, and ``eco1_clock_N``
     - 1,396 and 5
     - ``sdlclkp_4``
   * - trunk stages
     - ``clk_trunk_N``
     - 10
     - ``clkinv_16``
   * - tap front cells
     - ``clk_tap_TAP_a``
     - 16
     - ``clkinv_16`` (8) or ``clkbuf_16`` (8)
   * - tap inverters
     - ``clk_tap_TAP`` and ``clk_tap_TAP_N``
     - 44
     - ``clkinv_16``
   * - leaves
     - ``clk_leaf_TAP_N`` and ``eco1_clock_N``
     - 318 and 2
     - ``clkinv_8``
   * - pads
     - ``clk_pad_N`` (tree stage), ``clk_pad_eco_N`` (after routing)
     - 111 and 377
     - ``clkbuf_2``, ``clkdlybuf4s15_2``, ``clkdlybuf4s50_2``
   * - pclk tree
     - ``clkbuf_0_pclk``, ``clkbuf_leaf_N_pclk`` and the like, and
       ``eco1_clock_N``
     - 28 and 3
     - buffers and inverters of the tree builder, ``clkbuf_4`` for the
       ECO's leaves

The layout splits each clock gate that has more than 8 registers or whose
registers spread over more than 100 um. The registers are grouped, at most 8
within 100 um, and each group after the first gets a copy of the gate at its
centre, clocked from the trunk tap nearest to it. A copy has the original's ``CLK``,
``GATE`` and ``SCE`` nets, so every register keeps its enable. ECO 1 names
every clock cell it adds ``eco1_clock_N``, whatever its kind: five copies of
``u_cfar.u_clock_gate`` and ``u_regs.u_register_gate``, two clk leaves and
three pclk leaf buffers, which take the new flops that did not fit on an
existing clock net. The 49 gates of the RTL become 1,450 ``sdlclkp_4`` in the
ECO 1 netlist. An equivalence check of the netlist against the RTL must
therefore match the copies to their gate.
