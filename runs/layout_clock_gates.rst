Clock gates split among their registers
=======================================

This is the fourth attempt at the clk insertion limit of 3.5 ns. The three
before it (``layout_eco``, ``layout_closing``) changed the trunk and the
cluster settings and ended at 4.096 ns. Here we read the latest paths on the
routed layout, changed the tree below the trunk taps, and ran the flow from
placement to ``final.odb`` with ``flow/cts.tcl`` and ``flow/eco.tcl`` as now
committed. All figures come from ``scripts/clock_report.tcl`` on the
extracted wires at ss_100C_1v60, which now reads the stage's database as the
flow and sign-off do (its DEF read back up to 0.1 ns early).

Where the time went
-------------------

On the layout of commit a56ea68 the latest tap, central_3, sat at 2.06 ns on
the trunk, and its sinks came 2.0 ns later. The budget for gates and leaves
is 1.0 ns. The sinks there were registers behind clock gates that synthesis
gives to whole enables (the CFAR's step gate clocks about 2,200 registers, and
each output FIFO entry gate 108). Below such a gate the tree builder made
three or four levels, and above it the tap tree balanced every other sink of
the tap against that depth, with ``buf_1`` and ``bufbuf_8`` stages::

    clk_tap_west_south          clkinv_16   11 loads        2.552
    clkbuf_1_2_0_...            buf_1                       2.810
    clkbuf_3_2_0_...            bufbuf_8                    3.229
    clkbuf_4_2__f_...           bufbuf_8                    3.669
    clkbuf_leaf_5_...           buf_8       12 loads        3.913

What changed
------------

- Each gate with more than 24 registers, or with its registers spread over
  more than 250 um, is copied once for each group of nearby registers. The
  copy sits at the group's centre and hangs on the nearest trunk tap. The
  netlist above gained 396 gates.
- The tap trees use the same clusters as the gated trees (40 sinks, 250 um).
  With the builder's own clusters, the latest tap had four levels above its
  gates.
- Taps that get no sink at placement (central_0 and central_4) are removed.
- After routing, taps are padded by their flops and never past the latest
  one, and SRAM clock pins to 0.25 ns short of it. Before, a pad could
  overshoot by 0.05 ns and SRAM pins came to 0.1 ns short, and either could
  set the insertion.

Results
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Insertion (ns)
     - Skew (ns)
     - Setup WNS, ss (ns)
   * - a56ea68 (frozen RTL, earlier tree)
     - 4.114
     - 0.351
     - +0.568 (sign-off)
   * - Same netlist, gates split, padding changed
     - 3.597
     - 0.516
     - +0.898 (flow)
   * - Netlist of 4746759, gates split, builder's tap clusters
     - 3.826
     - 0.427
     - +1.076 (flow)
   * - Netlist of 4746759, gates split, wide tap clusters (kept)
     - 3.543
     - 0.512
     - +1.239 (flow)

An intermediate netlist of the same RTL work gave 3.303 ns with the builder's
tap clusters, on a different placement. The spread between placements is
thus still about 0.5 ns, as ``layout_closing`` found.

The kept layout misses the limit by 0.043 ns. Its latest sinks are output
FIFO registers under central_3::

    clk_tap_central_3                  clkinv_16   11 loads, 0.50 ns slew  2.235
    clkbuf_leaf_7_clk_tap_central_3    buf_12      21 loads                2.755
    u_output.g_entry[8].u_entry_gate.u_cell_3      sdlclkp_4               3.269
    two tree levels                    inv_16, clkinv_16                   3.532

The tap inverter drives eleven cluster buffers at 0.5 ns slew, and each gate
copy still gets two inverter levels. A second tap inverter for the dense
central region, or copies that drive their registers with no tree, are the
next steps. The second would have to keep the clock pin slew at the typical
corner under sign-off's 150 ps.
