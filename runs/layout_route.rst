Routing, GDS and hand-off views
===============================

These runs routed the clock-tree database of ``layout_cts``
(``make layout-route``, ``flow/route.tcl``), streamed it to GDS
(``make layout-gds``, ``flow/gds.py``) and wrote the hand-off views
(``make handoff``). Signals use met1 to met4 only. The working tree sat on
top of commit d5e3379.

Global route
------------

The first run held back 0.6, 0.45, 0.2 and 0.15 of met1 to met4. Global
routing then used more than the held-back capacity on 6,284 gcell edges (by
12,054 tracks), mostly in the central channel beside the lane registers
around y = 1,010 um, and the router warned that upper-layer wires had to
leave the tracks::

    [WARNING GRT-9013] The tracks can't carry the wires: upper layers are routed off them ...
    [INFO GRT-9010] 6284 gcell edges exceed the adjusted capacity by 12054 tracks; all have free tracks.

Detailed routing of that run still ended clean. Judged at global route
alone, 0.45, 0.35, 0.1 and 0.1 left 2,350 such edges and the same warning,
and 0.3, 0.2, 0.1 and 0.05 left 1,177 edges (1,460 tracks) and no warning,
so the flow uses the last set. Every edge still has free tracks, so there is
no overflow against the real capacity.

.. list-table::
   :header-rows: 1

   * - Adjustments met1 to met4
     - Edges over the held-back capacity
     - Off-track warning
     - Router markers, iterations 0 to 5
   * - 0.6, 0.45, 0.2, 0.15
     - 6,284
     - yes
     - 3,981, 1,029, 532, 164, 59, 0
   * - 0.3, 0.2, 0.1, 0.05
     - 1,177
     - no
     - 1,950, 846, 516, 174, 91, 0

Timing and antennas
-------------------

Timing was repaired once more on the global routes, at both corners with
the 0.1 ns hold margin (569 hold buffers, mostly for the fast corner), and
the routes were updated incrementally. Antenna repair on the global routes
found 217 nets and added 38 diodes and 25 repeaters. After detailed routing
the router's own check found 397 more, which it cured with 91 diodes, and
``check_antennas`` then reported none.

.. list-table::
   :header-rows: 1

   * - Step
     - ss setup WNS (ns)
     - ss hold WNS (ns)
     - ff setup WNS (ns)
     - ff hold WNS (ns)
   * - After the tree (placement estimate)
     - +1.246
     - +0.364
     - +4.404
     - +0.100
   * - Global route, before repair
     - +0.428
     - +0.407
     - +4.415
     - +0.043
   * - Global route, after repair
     - +0.479
     - +0.407
     - +4.415
     - +0.100
   * - Routed, extracted with the platform's rules
     - +0.958
     - +0.301
     - +4.441
     - +0.101

Setup TNS is 0 at every step. The routed figures use the platform's single
set of extraction rules for both corners, so sign-off's figures with max and
min RC are the ones to go by.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Router markers at the end
     - 0
   * - Antenna violations (``check_antennas``)
     - 0
   * - Cells without taps and fill, area
     - 36,919, 437,550 um2
   * - Utilization, cells, taps and macros over the core
     - 45.25% (``make layout-utilization``)
   * - Time, 8 threads
     - about 50 s for the route stage, 23 s for the GDS

``final.odb`` and ``final.def`` are written after fill and before
extraction. The GDS is the DEF streamed by KLayout's LEF/DEF reader with the
kit's standard-cell and SRAM GDS from the PDK merged in, and the top's pin
shapes copied from datatype 16 to 20. The first stream passed the SRAM LEF
copies by relative paths, which the reader takes from the DEF's folder, so
the SRAMs came in as dummy macros with only a warning. The paths are now
made absolute, and the stream fails if a placed master has no layout.

``scripts/utilization.tcl`` was seen to fail with the tolerance cut to
0.1 points (``UTILIZATION_TOLERANCE=0.1``)::

    FAIL utilization: 45.25% of the core (45.0 +- 0.1) in final.def

Sign-off of the first routed layout
-----------------------------------

``signoff run ... --only slack,electrical,clocks,placement,routing,antenna,macros,grid``
on that ``final.def`` passed placement, routing (0 router markers), grid,
macros, clocks and antenna, and failed two checks::

    fail hold/func/ff_n40C_1v95: -0.01698 ns (at least 0), u_output.g_entry[11].stored_words[28]$_SDFF_PP0_/Q
         to u_pair.held_words[2]$_DFF_P_/SCD; 6 of 16847 endpoints miss, by 0.03459 ns in all
    fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew15179/A 1.023 ns (at most 0.75)
    fail port_buffers: 33 ports meet logic with no buffer or pad between: apb_paddr[10], ...

Setup slack was +1.051 ns at ss_100C_1v60 and hold +0.187, +0.020 and
-0.017 ns at the slow, typical and fast corners. The antenna check noted
that it could not judge the SRAM inputs, since the configuration does not
name the LEF copies. We then raised the hold margin from 0.1 to 0.15 ns at
both repairs, put ``buffer_ports`` ahead of the repair after the tree, and
gave the repair on global routes a slew margin of 30%.

Second netlist
--------------

During these runs the synthesized netlist was rebuilt from the committed RTL
(27,900 cells against 27,528), and the flow ran again from the floorplan with
the changes above. buffer_ports added 112 input and 110 output buffers.

.. list-table::
   :header-rows: 1

   * - Step
     - ss setup WNS (ns)
     - ss hold WNS (ns)
     - ff setup WNS (ns)
     - ff hold WNS (ns)
   * - After the tree
     - +1.198
     - +0.389
     - +4.335
     - +0.150
   * - Global route, before repair
     - +0.515
     - +0.459
     - +4.184
     - +0.070
   * - Global route, after repair
     - +0.373
     - +0.459
     - +4.364
     - +0.150
   * - Routed, extracted with the platform's rules
     - +0.834
     - +0.354
     - +4.366
     - +0.115

Global routing went over the held-back capacity on 858 edges (1,290
tracks), all with free tracks. The router ended with 0 markers, and
antennas with 0 violations (423 found after routing, cured with 82 diodes).
Utilization is 45.18%.

On the routed and extracted layout (kit's max rules) the clock report reads
differently from the placement estimate::

    parasitics: extracted from final.def
    clk      7281     18     1.886     2.396     3.290     1.404    0.199  FAIL skew over 0.6 ns
           earliest u_cube.g_bank[1].u_sram.u_macro/clk1
           latest   u_pair.u_list.u_macro/clk0
    pclk      262      0     0.836     0.920     0.959     0.123    0.096  PASS

Insertion (3.29 ns) now meets its limit, but skew does not. The wires of
the trunk and the leaf trees extract about 1 ns faster than they are
estimated at placement, while the padding cells keep their delay, so the
padded taps (the list's clk0 on west_input carries about 2.7 ns of pads)
now come last. The padding has to be set on extracted wires, or on an
estimate calibrated against them.

The second sign-off run on this layout passed placement, routing, grid,
macros, clocks, antenna and the port buffers, and still failed::

    fail hold/func/ff_n40C_1v95: -0.034987 ns (at least 0), u_output.m_axis_tdata[3]$_DFF_P_/Q
         to u_pair.held_words[33]$_DFF_P_/SCD; 90 of 16847 endpoints miss, by 1.157 ns in all
    fail hold/func/tt_025C_1v80: -0.007894 ns (at least 0), ... 1 of 16847 endpoints miss
    fail slew/func/ss_100C_1v60: 2 pins over; worst antbuf18168/A 1.144 ns (at most 0.75)

The hold misses are scan-data paths between taps whose extracted skew the
padding got wrong, and the slew miss is behind a buffer that the router's
antenna cure added after the last repair. Both want a repair round on
extracted wires after detailed routing.

Not checked
-----------

DRC and LVS of the GDS were not run. The clock insertion limit is missed
(``layout_cts``). Equivalence of ``final.v`` with the RTL was not run.
