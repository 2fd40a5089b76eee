First floorplan
===============

This run built the floorplan of Manakin-RSP from the first complete sky130
netlist (27,498 cells, 311,764 um2 of cells, 7,539 flops) with
``make layout-floorplan``. The working tree sat on top of commit 4dd2c9a, and
the flow scripts were not yet committed.

Outline
-------

The outline is derived from the netlist, not typed in. Utilization counts
cells, taps and macros over the core, the way ``report_design_area`` does, and
is held at 45%. The script adds to the synthesized cell area:

* the growth of the scan swap, worked out flop by flop from the scan twins
  (+47,259 um2 here),
* a fifth of the synthesized cell area for repair, the fanout trees and the
  leaf clock trees (the first placement added 18%),
* one tap for every 28 um of free row, which it solves for together with the
  core, since the taps grow with it.

With 2,467,020 um2 of macros this gives a core of 6.56 mm2. Rows and sites
are rounded to a 3:2 core, and the die adds four rows and 24 sites of margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 3,159.74 x 2,113.44 um
   * - Core
     - 3,137.66 x 2,091.68 um
   * - Channels, south to north
     - 77.08, 87.16, 87.16, 87.16, 86.96 um
   * - West region, central channel, east strip
     - 1,370.80, 300.38, 100.28 um
   * - Taps
     - 52,314 (65,455 um2, estimate 67,380 um2)
   * - Utilization at floorplan, after the scan swap, placed
     - 43.3%, 44.1%, 45.0%

The five horizontal channels share what the bank stack (4 x 416.54 um) leaves
of the core height in the ratio 75:85:85:85:85. Each SRAM top edge is then
moved to 0.8 um above a multiple of 6.9 um, which is what spreads the channels
by up to 7 um. The first try with a tenth of the cell area for repair gave
a core of 3,121.10 x 2,080.80 um and 45.4% once placed, so the allowance was
raised to a fifth.

Power grid
----------

``check_power_grid`` finds every shape of VDD and VSS connected, and every
macro's vccd1 and vssd1 on them. pdngen warns 57 times (PDN-0110) that a met4
strap cut short at a macro halo gets no via to the met5 strap over its end.
Those strap ends are joined through their other vias, so we left them.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` passes on the floorplan DEF (chains are
skipped there, since nothing is stitched) and on the placed one. To see it
fail, bank 3 was turned from FS (MX) to N (R0) in a copy of the placed DEF::

    sed '85662s/ FS ;/ N ;/' build/manakin_rsp/layout/2_place.def > bad/2_place_bank3_flipped.def
    CHECK_DEF=bad/2_place_bank3_flipped.def LAYOUT_DIR=build/manakin_rsp/layout \
      openroad -exit scripts/check_floorplan.tcl

It exits with status 1::

    PASS bank 2: MX at 1365.28 584.76, top 1001.30
    FAIL bank 3: R0 at 1365.28 1592.16, top 2008.70 not MX
    PASS bank 4: MY at 2348.76 87.96, top 504.50
    ...
    FAIL: 1 failed

That copy came from the earlier outline, hence the coordinates.

Not checked
-----------

The floorplan has not been routed, so the channel widths and the 6.9 um rule
are not yet confirmed by the router. The picture shows most of the logic
beside the west column and in the central channel, not along the west edge
and in the east strip as the plan sketches, because the placer pulls it to
the banks. The pins follow the logic along their edges.
