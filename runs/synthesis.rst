First synthesis
===============

This run synthesized the first complete RTL of Manakin-RSP for sky130hd at
both LANES settings and for the IHP SG13G2 reference at LANES = 2, all at a
12.5 ns clock with the functional constraints (``make synth-all``). The
working tree sat on top of commit 4dd2c9a, with the top, input, sequencer,
register and crossing units not yet committed. The sky130 netlist was proved
equal to the RTL (``make equiv``), and the IHP netlist by the same job by
hand.

Cell counts
-----------

Logic cells are all cells less buffers, tie cells and the nine SRAM macros.
Synthesis leaves high-fanout buffering to layout on sky130, so buffers there
are almost none. The IHP library limits fanout to 8, so its netlist already
holds buffer trees.

.. list-table::
   :header-rows: 1

   * - Netlist
     - LANES
     - Cells
     - Logic cells
     - Registers
     - Cell area (um2)
     - Macro area (um2)
     - Slack by estimate (ns)
   * - sky130hd, ss_100C_1v60
     - 2
     - 27,498
     - 27,479
     - 7,539
     - 311,764
     - 2,467,020
     - +0.06
   * - sky130hd, ss_100C_1v60
     - 1
     - 23,318
     - 23,299
     - 7,141
     - 274,966
     - 2,467,020
     - +0.002
   * - IHP SG13G2, slow_1p08V_125C
     - 2
     - 38,412
     - 35,870
     - 7,539
     - 661,166
     - 1,301,468
     - +0.03

LANES = 2 lands nearest 38,000 cells, 10,502 short of it, against 14,682 for
LANES = 1, so the design stays at two lanes. Both sky130 counts are well
below the plan's estimate of 36,500 cells, while the IHP netlist of the same
RTL has 38,412. The sign-off size check counts 27,479 of the 76,000 cells
planned in the limits.

Timing
------

Every build meets 12.5 ns by the synthesis estimate of the layout, which
counts wires, a clock tree and the buffers that layout will add. The sky130
LANES = 2 build wrote this ``counts.txt``:

.. code-block:: text

   cells 27498
   buffers 8
   ties 2
   macros 9
   cell_area 311764.000
   macro_area 2467020.297
   logic_cells 27479
   worst_slack_ns -8.588

The last line is the unbuffered timing described below. The estimate's
slack is close to zero because synthesis trades all spare time for area. A
second build aimed at speed (same RTL and constraints, scratch only) reached
a period of 6.88 ns, so the RTL has about 5.6 ns in hand at the slow corner
before layout, and no path needs a pipeline stage now. The latest register
paths of the 12.5 ns sky130 build, with the cells between the two registers,
are:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Cells
     - Module
     - Slack (ns)
   * - ``g_lane[1].g_used.u_butterfly.product_high[72]``
     - ``g_lane[1].g_used.u_butterfly.first_im[17]``
     - 26
     - rsp_butterfly, sum of the partial products
     - +0.06
   * - ``u_agu.delay_window[3]``
     - ``g_lane[0].g_used.u_butterfly.product_low[47]``
     - 24
     - rsp_fft_agu into rsp_butterfly, window select and first multiply stage
     - +0.11
   * - ``u_input.u_window_rom.value[3]``
     - ``u_input.product[52]``
     - 27
     - rsp_input, range window multiply
     - +0.12
   * - ``g_lane[1].g_used.u_butterfly.product_low[56]``
     - ``g_lane[1].g_used.u_butterfly.second_im[17]``
     - 27
     - rsp_butterfly, sum of the partial products
     - +0.15
   * - ``m_axis_tready`` (input, 6.2 ns)
     - ``u_output.count[4]``
     - 12
     - rsp_output, FIFO count
     - +2.37

The speed build is limited by the same three multiplies (24 to 28 cells,
6.4 to 6.5 ns). On IHP the range window multiply in rsp_input (39 cells,
+0.03 ns) and the AGU's window select into the first butterfly stage (42
cells, +0.11 ns) are the latest paths.

The timing report under ideal clocks (``paths.txt``) reads a worst slack of
-8.59 ns, because it times every net unbuffered. Its worst path runs from
``u_input.in_index[6]`` through the bank parity (13 cells) to the enables of
``u_cube.bank_wr_addr`` and ``u_cube.bank_wr_data``, where a nand3_1 drives 84
enable pins. Synthesis reports 139 such nets with many register loads, the
largest 97 enable pins of ``u_cfar.det_doppler``. Layout must buffer them,
and the write-crossbar enables are the ones to watch after placement.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Equivalence of the sky130 netlist with the RTL
     - Equivalent (exit 0), in 30 s
   * - Equivalence of the IHP netlist with the RTL
     - Equivalent (exit 0), in 18 s
   * - Equivalence of the first placed netlist (scan stitched, ``scan_en``
       held at 0, ``scan_out`` removed) with the RTL
     - Equivalent (exit 0), in 20 s
   * - Early sign-off of the sky130 netlist, modes func and shift
     - lock, sdc, constrained and exceptions pass
   * - Early sign-off of the IHP netlist, mode func
     - lock, sdc, constrained and exceptions pass

The early sign-off ran with draft configurations that add the port drivers,
loads and the budgets of ``s_axis_tready``, ``m_axis_tready`` and ``irq``,
which the locked limits do not give.

Two earlier equivalence attempts failed (exit 1), each because an
RTL file changed between synthesis and the writing of the reference. The
synthesis rule now records the RTL it read in ``sources.sha256`` and fails if
a file changes during the run, and the equivalence rule refuses to start
when the RTL differs from that record.

Not checked
-----------

Synthesis does not time hold, the clock tree or the shift mode. The sky130
SRAM timing rests on their typical views, so the figures through the banks
are estimates. The LANES = 1 netlist was counted only, without an
equivalence check or sign-off run.
