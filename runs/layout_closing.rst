Closing the layout
==================

These runs took Manakin-RSP from placement to a new ``final.*`` and
``final.gds`` (``make layout-eco layout-gds``) to clear an npc.2 fault and the
unknown scan outputs after reset, and tried to bring the clk insertion under
its 3.5 ns limit. The netlist is the 27,900-cell one of ``layout_eco``, and the
working tree sat on top of commit 18e3b50.

npc.2 next to and2_0
--------------------

The deck run on the earlier layout found three npc.2 markers::

    3 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um'
    at (2330.44, 806.72), (2209.46, 561.81), (1872.74, 1048.43)

No conb_1 stands near any of them, and the padding of conb_1 was already set in
every stage. Each marker lies on the left edge of an ``and2_0``, whose NPC
starts 0.16 um inside the cell, and its left neighbour (``o21ai_1`` or
``buf_1``) draws NPC up to its own edge. Every pair of the cells in this
netlist was then abutted in KLayout and checked for NPC spacing under 0.27 um,
in both orientations. Only and2_0 and conb_1 take part in a failing pair, so
both now get one free site on each side in every stage that legalizes
(placement, tree, global route and the post-route round). The side has to be
both, because the placer mirrors cells and the padding does not follow the
mirror.

On the new ``final.def`` no conb_1 and no and2_0 abuts a cell other than fill,
and no failing pair abuts at all. The DRC deck was not run again.

Scan outputs after reset
------------------------

Chains 0 to 6 ended on datapath flops without a reset, so ``scan_out[6:0]``
stayed unknown in functional mode after reset. ``flow/scan_chains.tcl`` now
moves the flop of each chain that a reset clears (a ``RESET_B`` or ``SET_B``
pin on a driven net, and not the first stage of a synchronizer) and that lies
nearest the chain's last flop to the chain's end. The chain report is written
after that move.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Last flop
   * - 0
     - clk
     - 1,040
     - ``u_cube.g_bank[2].u_sram.read_pending``
   * - 1
     - clk
     - 1,040
     - ``u_agu.active``
   * - 2
     - clk
     - 1,040
     - ``u_cube.g_bank[3].u_sram.read_pending``
   * - 3
     - clk
     - 1,040
     - ``u_cfar.out_row[3]``
   * - 4
     - clk
     - 1,040
     - ``u_pair.close_frame[0][1]``
   * - 5
     - clk
     - 1,040
     - ``u_cdc.cfar_floor[12]``
   * - 6
     - clk
     - 1,041
     - ``u_cube.bank_wr_en[3]``
   * - 7
     - pclk
     - 262
     - ``u_pclk_reset.u_stage2``

``make check-reset`` passes with ``scan_out=10000000`` in every sample after
the release, and ``make check-scan`` shifts all eight chains intact.

Clock insertion
---------------

On the earlier layout the latest unpadded sink was a u_output entry register
under tap central_3, at 3.734 ns. Its clock path on the extracted wires::

    clk (in)                                buf_4 driver      0.155   0.155
    clk_trunk_1, _2, _3, _9, _10            clkinv_16  0.29 to 0.41   1.899
    clk_tap_central_3                       24 loads, 0.28 pF 0.377   2.276
    u_output.g_entry[0].u_entry_gate        sdlclkp_4         0.559   2.835
    four tree levels                        clkinv_16         0.891   3.725

Each entry gate drives 108 registers over about 220 x 420 um, and the tree
builder made four levels of its own 16-sink clusters. We built the gated trees
with clusters of up to 40 sinks and 250 um (``-sink_clustering_size 40
-sink_clustering_max_diameter 250``), which gave these gates three levels.

The padding of and2_0 changed the global placement, and with it the clock.
With the earlier tree settings the latest unpadded sink of central_3 came at
4.122 ns, 0.39 ns later than before, and every tap under it moved later too
(3.950 ns at the earliest, against 3.171). The wider clusters on the same
placement gained only 0.04 ns, so insertion is still missed. We kept the wider
clusters, being the better of the two.

.. list-table::
   :header-rows: 1

   * - Figure at ss_100C_1v60
     - ``layout_eco``
     - Padding, builder's clusters
     - Padding, wide clusters (kept)
   * - central_3 latest unpadded sink (ns)
     - 3.734
     - 4.122
     - 4.083
   * - central_2 latest unpadded sink (ns)
     - 3.547
     - 3.381
     - 3.364
   * - clk insertion (ns, limit 3.5)
     - 3.720
     - 4.122 (round's timer)
     - 4.096
   * - clk skew (ns, limit 0.6)
     - 0.497
     - 0.387 (round's timer)
     - 0.427

The middle column comes from the post-route round's own report of the tap
windows, and the others from ``make layout-clocks`` on ``final.def``::

    clk      7281     18     3.668     3.893     4.096     0.427    0.257  FAIL insertion over 3.5 ns
    pclk      262      0     1.328     1.342     1.363     0.034    0.176  PASS

A first try with the wide clusters, with and2_0 padded on its left only, gave
3.986 ns at central_3 on a third placement. The tap arrivals thus move by 0.4
ns between placements, ten times what the cluster setting moves them.

Result
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make layout-utilization``
     - 45.28%, pass
   * - ``make layout-check``
     - pass
   * - ``make check-reset``, ``make check-scan``
     - pass
   * - ``make equiv-final`` (new rule, ``scan_en`` held low)
     - equivalent
   * - Sign-off slack, ss, tt, ff (func)
     - setup +0.568, +3.300, +4.255 ns, hold +0.470, +0.244, +0.133 ns
   * - Sign-off clocks at ss_100C_1v60
     - mean arrival 3.713 ns, skew 0.402 ns, pass
   * - Sign-off electrical, placement, routing, antenna
     - pass, 0 router markers

Open points
-----------

Insertion misses the 3.5 ns limit by 0.6 ns, more than before these runs, and
the setup slack at ss_100C_1v60 fell from +1.065 to +0.568 ns. The
cause lies under central_3, where the trunk and the gated trees of the
u_output entry gates come late on this placement. A trunk with a shorter way
to central_3 or entry gates placed among their registers are the next steps to
try, and each must be judged against the spread between placements. The DRC
and LVS decks were not run on the new GDS.
