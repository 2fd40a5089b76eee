Post-route round
================

These runs added a repair round on the routed database of Manakin-RSP
(``make layout-eco``, ``flow/eco.tcl``), which now writes ``final.odb``,
``final.def`` and ``final.v``. It starts from ``4_route.odb`` of
``layout_route`` (netlist of 27,900 cells), extracts every corner with the
kit's rules (max at ss_100C_1v60, nom at tt_025C_1v80, min at ff_n40C_1v95),
pads the clock taps again on those wires, repairs, and routes the changed
nets incrementally. The working tree sat on top of commit cc587ad.

Why the extracted clock looked 1 ns fast
----------------------------------------

The tap arrivals of the routed layout were first read three ways at the slow
corner:

.. list-table::
   :header-rows: 1

   * - Tap
     - Placement estimate (ns)
     - Clock report as it was (ns)
     - Sign-off's SPEF (ns)
   * - central_3
     - 3.394 to 3.946
     - 1.886 to 2.275
     - 1.937 to 2.503
   * - west_north
     - 3.344 to 4.119
     - 2.133 to 2.834
     - 2.368 to 3.208
   * - west_input
     - 3.903
     - 3.290
     - 3.358

The 1 ns did not come from the wires. ``scripts/clock_report.tcl`` called
``extract_parasitics`` and stopped there, but the extraction reaches the
timer only by ``write_spef`` and ``read_spef``, so every net was timed with
its pin loads alone (``Found 39465 unannotated drivers``). Sign-off does read
a SPEF, yet it dropped 386 nets::

    [WARNING STA-1652] .../ss_100C_1v60.spef line 566898, pin scan_en_tree_0_173:134 not found.

Each of those nets has the name of its driving instance (the trunk, the tap
inverters, the scan-enable and the reset trees), and the reader takes an
inner node such as ``clk_trunk_2:75`` for a pin of the instance
``clk_trunk_2``. The trunk was thus timed without its 0.12 pF a stage, which
is 0.15 to 0.25 ns for each of up to six stages, and the taps far down the
trunk looked earliest. The padding of the tree stage, set on placement
estimates, was close to right after all.

The round renames every net whose name is also an instance's (392 nets, with
a ``_net`` suffix), and the clock report now writes and reads a SPEF. With
every net annotated, the routed layout read 3.134 to 3.902 ns before the
round.

Padding again
-------------

The round takes out the 16 pads of the tree stage, measures each tap on the
extracted wires, and pads every tap up to the latest unpadded tap
(central_3, 3.734 ns by the router's timer). A new pad goes in at the front
of the tap's chain, so that the last pad keeps its load, and only where it
overshoots by 0.05 ns at most. The gains were measured on the first round's
layout: ``clkdlybuf4s50_2``, ``clkdlybuf4s15_2`` and ``clkbuf_2`` give
1.16, 0.59 and 0.41 ns in front of a ``clkinv_16`` and 0.95, 0.41 and
0.22 ns in front of another pad or an SRAM clock pin. The SRAM clock pins
came up to 0.6 ns before the registers of their tap, so each pin that is
more than 0.27 ns early gets pads of its own.

The first round used the tree stage's thresholds and put each pad right in
front of the inverter. Two taps overshot by 0.17 and 0.39 ns, and the skew
came to 0.622 ns. The second round used the gains above.

Repair on extracted wires
-------------------------

``repair_design`` runs with a 30% slew margin, because the router's timer
reads the far-end slew of a long net at about half of sign-off's figure
(0.58 against 1.06 ns at ``antbuf18168/A``, behind 0.44 pF and 1 kOhm of
wire). Hold is repaired at all three corners with a 0.05 ns margin. Cells
that did not change are locked during ``detailed_placement``, the wires of
every net whose pins changed or moved are destroyed, and the router then
finishes with incremental global and detailed routes.

The last run added 27 pads, 9 slew buffers and 102 hold buffers and resized
25 cells, and routed 36 nets again besides those that the repair had already
cleared. The router ended with 0 markers, and ``check_antennas`` found no
violation, so no antenna round was needed. The stage takes about 2 minutes
on 8 threads.

Result
------

``make layout-clocks`` on ``final.def``::

    Found 0 partially unannotated drivers.
    parasitics: extracted from final.def
    clk      7281     18     3.223     3.511     3.720     0.497    0.238  FAIL insertion over 3.5 ns
    pclk      262      0     1.388     1.436     1.452     0.064    0.131  PASS

.. list-table::
   :header-rows: 1

   * - Figure at ss_100C_1v60
     - Before the round
     - First round
     - Last round
   * - clk earliest to latest (ns)
     - 3.134 to 3.902 (router's timer)
     - 3.284 to 3.906
     - 3.223 to 3.720
   * - clk skew (ns, limit 0.6)
     - 0.768
     - 0.622
     - 0.497
   * - clk insertion (ns, limit 3.5)
     - 3.902
     - 3.906
     - 3.720

Sign-off (``--only slack,electrical,clocks,placement,routing,antenna,macros,grid``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the round
     - First round
     - Last round
   * - Setup WNS, ss (ns)
     - +1.064
     - +1.040
     - +1.065
   * - Hold WNS, ss, tt, ff (ns)
     - +0.064, -0.008, -0.035
     - +0.498, +0.213, +0.095
     - +0.458, +0.248, +0.111
   * - Slew misses
     - 2 pins, 1.144 ns
     - 2 pins, 1.144 ns
     - none
   * - Failed checks
     - slack, electrical
     - electrical
     - none

The last round by mode and corner, as sign-off reads it:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func
     - ss_100C_1v60
     - +1.065
     - +0.458
   * - func
     - tt_025C_1v80
     - +3.614
     - +0.248
   * - func
     - ff_n40C_1v95
     - +4.447
     - +0.111
   * - shift
     - ss_100C_1v60
     - +9.497
     - +0.458
   * - shift
     - tt_025C_1v80
     - +14.232
     - +0.248
   * - shift
     - ff_n40C_1v95
     - +16.207
     - +0.111

All eight checks pass, with no slew, capacitance or fanout miss in either
mode, and the routing check finds no marker. Sign-off's own clock figures are
a mean arrival of 3.350 ns and a skew of 0.475 ns at ss_100C_1v60. The final
netlist was proven equal to the RTL with ``scan_en`` held low (by the
equivalence rules of ``tools/equiv.mk`` with ``final.v`` as the netlist,
since no rule names it). ``make layout-utilization`` reads 45.19% and
``make layout-check`` passes.

Open points
-----------

Insertion misses its 3.5 ns limit by 0.22 ns. The latest tap before padding
is already at 3.73 ns: six trunk stages of 0.23 to 0.39 ns bring the clock
to central_3 at 2.0 ns, and the u_output entry gates and their four-level
trees add 1.2 ns. Padding can only add delay, so the limit needs a faster
trunk or shallower gated trees at the tree stage (see ``layout_cts``).

The tree stage still pads on placement estimates, and the round throws those
pads away. The hold repairs after the tree and at global route thus see a
clock that differs by up to 0.4 ns a tap from the final one. The net names
that sign-off cannot read come from the trunk, scan and placement stages and
are only changed here. The report of ``3_cts.def`` still fails on insertion
and skew by placement estimate.

DRC and LVS of the new GDS were not run.
