=================
Integration notes
=================

Manakin-RSP is delivered as a flat hard block on sky130hd, one instance per
receive pair. It runs on clk at 80 MHz with an APB3 slave on pclk at 40 MHz,
takes the receive pair's samples on a 64-bit AXI4-Stream input and sends its
detections on a 64-bit AXI4-Stream output. The ports and registers are
defined in ``interface.rst`` and the design in ``specification.rst``. These
notes cover what the chip needs to place, clock, power and test it.


Outline and pin edges
=====================

The core is about 3,140 x 2,090 um (3:2, 45% utilization with the macros
counted). This is an estimate until the measured cell area fixes the outline
at RTL freeze, and the LEF delivered with the block is the reference.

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

Signals use met1 to met4 and the power straps use met5 over the whole die,
so no chip wiring can cross the block.


Clocks
======

``clk`` enters at the south-west corner, which is where the chip's clock
generator sits. Inside, a placed trunk carries it east along the southern
channel and north through the centre of the block. The insertion delay is at
most 3.5 ns and the skew at most 0.6 ns at ss_100C_1v60, with every flop and
bank clock pin counted. The measured insertion delay will be in the timing
views, and the chip's clock tree should balance the block against its mean
value.

``pclk`` enters on the north edge and is asynchronous to ``clk``. The block
synchronizes everything that crosses between them. The chip need not relate
the two clocks.

In shift mode both pins take the tester's 25 MHz clock.


Port budgets
============

The budgets are counted from the mean arrival of the port's clock at the
block's registers, not from the clock pin. The chip's side of each path gets
the budget below, and the block closes the rest of the period.

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 40

   * - Ports
     - Clock
     - Budget
     - Meaning for the chip
   * - ``s_axis_*`` inputs, ``s_axis_tready``
     - clk
     - 4.4 ns
     - the source is placed next to the west edge. Inputs are valid at most
       4.4 ns after the mean clock arrival, and ``s_axis_tready`` may take
       4.4 ns outside the block.
   * - ``m_axis_*`` outputs, ``m_axis_tready``
     - clk
     - 6.2 ns
     - the chip's path from an output pin to its register may take 6.2 ns,
       and ``m_axis_tready`` arrives at most 6.2 ns after the mean clock
       arrival
   * - ``apb_*`` and ``irq``
     - pclk
     - 11 ns
     - 11 ns input delay and 11 ns output delay

``irq`` is a level from a pclk flop, timed with the APB outputs. A receiver
on another clock must synchronize it. ``rst_n`` and ``presetn`` are
asynchronous. Each is timed to reach the first stages of its reset
synchronizer within one period of its clock, and has no hold check.
``test_mode`` and ``scan_en`` are static in functional mode and held at 0.
In functional mode the scan ports get loose budgets (half a clk period on
clk, or 12.5 ns on pclk for chain 7), and in shift mode the tester drives and
strobes them within 10 ns of the 40 ns period.

Drivers and loads
-----------------

The block's constraints assume the drivers and loads below at its ports,
in both modes. **They are assumptions of the block, not figures of the chip.
The chip team must confirm them against its own drivers and wiring, and the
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
asserted asynchronously and released inside the block on the second rising
edge of its clock, so its clock must run for the release to take effect.
Hold a reset low for at least two cycles of its clock.

At power-up both resets must be asserted, in any order, and released once
both clocks run. The pclk domain keeps a copy of the configuration that
``presetn`` does not clear, and the clk domain needs ``rst_n`` to start from
its reset values, so neither reset alone brings up the whole block.

After power-up either reset may be asserted alone, at any time and in the
middle of traffic. The other domain runs on, and the block's ports refuse
transfers until the reset has been released inside the block.
``interface.rst`` says what each reset alone does.


Scan
====

Scan is full, with eight chains. Chains 0 to 6 are on clk and chain 7 is on
pclk, so no chain crosses a clock domain. Shift mode is ``test_mode`` = 1 and
``scan_en`` = 1, at 25 MHz on both clocks. ``test_mode`` bypasses both reset
synchronizers, so the tester drives the resets directly, and enables every
clock gate. It must be held at 1 for the whole test and at 0 otherwise.

The layout flow swaps each flop for its scan version at floorplan and
stitches the chains by location after the first global placement, with the
seven clk chains balanced. In the RTL ``scan_in`` is unused and ``scan_out``
is tied low. The chain lengths come with the stitched netlist.


Supplies
========

The block has one supply, ``vccd1`` and ``vssd1`` at 1.8 V, for the logic
and the SRAM macros alike. Its supply pins are the horizontal met5 straps that
run across the whole die. Connect each strap at both ends, on the west and
east edges. The block's IR drop estimate assumes this, and a strap fed at
one end only would see about four times the drop.

The block's limit is 3% of 1.8 V on each rail, measured from its straps at
tt_025C_1v80 with each macro counted at 5 mW. The chip's drop to the
straps adds to it, so the chip's budget must leave room for the block's
share.


Hand-off views
==============

``make handoff`` builds these views from the final layout into
``build/manakin_rsp/handoff/`` and checks them. Liberty and SPEF files carry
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

The SDC files stand alone. The port budgets of the block count from the mean
clock arrival at its registers, and the SDC names the register clock pin that
is nearest that mean at all three corners as the ``-reference_pin`` of each
port delay. The head of each file lists those pins with the mean arrivals, so
a top that balances its clock to the block can read them there. The flat
block is timed with the macros' run-time Liberty copies in
``build/manakin_rsp/layout/views/``. They add an arc for the read data
going unknown at each rising edge of the read clock, and drop the 0.04 ns
pin limit described below.

The timing models were written from the functional constraints without the
input drivers, in one session a corner. They keep the block's 5% derates in
their setup and hold checks, but not in their clock-to-output arcs, so the top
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
       delays of zero. The setup and hold slack of every stream and APB input
       and the late and early slack of every output must agree within 10 ps
       where the model is optimistic and 50 ps where it is pessimistic.
   * - SDC
     - Each mode's SDC is read alone in a fresh OpenSTA session on the
       flat block. It must give no message, reach no file, and time both
       clocks.
   * - Abstract
     - The LEF's size equals the GDS top cell's extent, every LEF pin shape is
       covered by pin shapes on the same layer in the GDS with the pin's label
       on it, and every GDS label is a LEF pin.

The tolerances of the timing model are set in ``scripts/check_handoff.py``
with their reason. ``make checks-handoff-faults`` feeds each part a faulty
input once (the slow model given as the fast one, an SDC that sources a
file, and a LEF with the clk pin moved), and each part must fail.

The sky130 SRAM macros have only a typical timing view, so the block's
timing around them at the slow and fast corners, and its IR figures, are
estimates. Their Liberty also limits the transition at the address and mask
pins to 0.04 ns, where its tables end, and no standard cell meets that at the
slow corner. The block's constraints hold those pins to the design's limit
of 0.75 ns instead, so a check that reads the macros' own limit will list
them.

Port note
---------

The RTL is the same on both kits. Only the kit layer changes, and it maps to
these cells and macros:

.. list-table::
   :header-rows: 1
   :widths: 25 38 37

   * - Wrapper
     - sky130hd
     - IHP SG13G2
   * - ``rsp_sram_512x32`` (8)
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``, port 0 write, port 1 read
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``, port A write, port B read
   * - ``rsp_sram_256x32`` (1)
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``, port 0 write, port 1 read
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``, port A write, port B read
   * - ``rsp_clock_gate``
     - ``sky130_fd_sc_hd__sdlclkp_4``
     - ``sg13g2_slgcp_1``
   * - ``rsp_sync``
     - two ``sky130_fd_sc_hd__dfrtp_1``
     - two ``sg13g2_dfrbpq_1``
   * - ``rsp_reset_sync``
     - two ``sky130_fd_sc_hd__dfrtp_1`` and ``sky130_fd_sc_hd__mux2_1``
     - two ``sg13g2_dfrbpq_1`` and ``sg13g2_mux2_1``

Both SRAM wrappers register the read data and load that register only in the
cycle after a read, so both kits give the same read latency and hold the data
until the next read. On IHP the BIST inputs are tied off and the delay trims
(``A_DLY``, ``B_DLY``) are tied to 1.

The sky130 SRAM views that the layout and sign-off read are run-time copies
(``scripts/macro_views.py``). Besides the antenna gate areas and the pin slew
limit, they add a zero-delay arc from the rising edge of ``clk1`` to
``dout1``, because the macro's read data goes unknown after that edge. Any
timing of the block at the top level should use the same copies, or the hold
check of the wrapper registers against their bank's next read is lost.

Clock gates with more than 24 registers are copied by the layout flow, one
copy for each group of nearby registers, so the final netlist holds more
``sdlclkp_4`` cells than the synthesized one. Each copy has the original's
inputs and its instance name with a numeric suffix.
