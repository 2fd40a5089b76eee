=============
Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone. The review worked concrete cases through the plan in three
passes (ordinary operation, limits and errors, and the budgets), recomputed
its budgets, and reported only faults that it could show with a failing
case. Every finding was fixed in the plan before the RTL was written, and the
specification describes the fixed design. Later changes to the architecture
get the same review and add rows here.

The last column names the test or run that covers each finding. The bench
runs are runs of the top-level testbench ``tb/manakin_rsp_tb.sv``. Sign-off
and ``make bench`` run it at ``LANES`` = 2 and ``make bench-lanes1`` at
``LANES`` = 1. This table records no results. Those are kept in ``runs/``
with the run that produced them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The bank half came from the top index bit, so consecutive ramps
       shared a half. A fine range transform at 2 lanes writes all four banks
       of its half on every cycle for 448 cycles. The next ramp's beats found
       no write port, the skid buffer filled after about 47 cycles, and
       ``s_axis_tready`` stayed low for about 400 cycles on 14 of 15 fine
       ramp changes (62 of 63 coarse), at the radar's rate.
     - serious
     - The half is ramp[0], so the transform of ramp *r* and the input of
       ramp *r* + 1 use opposite halves, and at most one ramp is pending.
     - Bench run workload, which checks that ``s_axis_tready`` stays high at
       the radar's rate. Bench run backpressure, one beat per cycle across
       ramps 7 to 8 and 31 to 32, at 2 lanes and in ``make bench-lanes1``.
   * - R2
     - Pairing keyed on the fine bin divided by 4, rounded down, but coarse
       bin *k* lies at fine bin 4 *k*. A target at fine bin 23 peaks at
       coarse bin 6 (bin 5 is 3 dB lower), so at 2 dB over the threshold it
       is listed at bin 6 only, and its fine detection (key 5) was dropped.
       A quarter of the range positions lose such targets.
     - serious
     - Pair when \|4 *k* - *f*\| <= 2, with both neighbours on a tie and no
       wrap at the row end. Each run head keeps two entries.
     - Bench run pairing: a target swept through fine bins 4 *k* to
       4 *k* + 3 at 2 dB over the threshold, against the model.
   * - R3
     - A 16-cell window centred on the cell under test and leaving it out
       changes two cells a step (cells 4 to 11 and 13 to 20 for cell 12,
       5 to 12 and 14 to 21 for cell 13), while the sorted array inserts one
       power a cycle.
     - serious
     - The window is the 16 contiguous cells *c* - 8 to *c* + 7, clamped at
       the row ends, with the cell under test ranked among them. With a scale
       factor of at least 1.0 and a strict compare the decisions equal those
       with the cell left out. The specification gives the proof.
     - Bench run cfar_edges: targets at both row ends and adjacent targets,
       against the model.
   * - R4
     - The output's second beat read the cube. With ``m_axis_tready`` held
       low for 5,000 cycles (legal AXI) the fine cube was still busy when the
       next frame's first coarse beat arrived 16,000 cycles after the fine
       sequence, and a 5.12 MS/s source lost ramp 0.
     - serious
     - Both channels' words travel with the detection from the CFAR, so the
       cube is free when the CFAR ends. A FIFO of at least 16 records, and a
       truncation of the frame when the next sequence starts while the CFAR
       still waits.
     - Bench run truncation: ``m_axis_tready`` held low across the next
       frame's start, with the drop counted and the stream closed.
   * - R5
     - The clk side loaded its shadow from registers that ``presetn`` clears
       asynchronously. ``presetn`` asserted 0.3 ns before the load edge gave
       a value that was neither the programmed nor the reset one, and
       ``presetn`` held across a frame start delayed the load into the coarse
       CFAR, so one sequence used two configurations.
     - serious
     - A holding copy that ``presetn`` does not clear, frozen while a
       request is open. The shadow loads only at a frame start.
     - Bench run reset_apb: ``presetn`` pulses swept across the load edge,
       and held across a frame start. Bench runs reset_clk and reset_apb
       (each reset alone in mid-traffic) and reset_access.
   * - R6
     - On the planned route (southern channel to the centre, then back west)
       the west-edge registers are 5.4 mm from the clock pin. At 0.58 ns/mm
       for ``clkbuf_16`` stages (ss_100C_1v60 with OCV), plus a clock gate
       and a leaf, insertion is about 4.2 ns against a limit of 3.5 ns.
     - serious
     - A trunk of clock inverter pairs (about 0.34 ns/mm) that taps the west
       region first and branches on its way. Budget 2.2 ns to the farthest
       tap and 1.0 ns for gates and leaves, timed at floorplan.
     - Clock trunk report at floorplan, each trunk tap's arrival against
       the 2.2 ns budget. Insertion and skew script
       ``scripts/clock_report.tcl`` (``make layout-clocks``) after clock tree
       synthesis, every flop and bank clock pin counted.
   * - R7
     - The ports were held off only while the reset pins were asserted. A
       beat offered at the first edge after ``rst_n`` rose, or an APB write
       ending at the first pclk edge after ``presetn`` rose, could complete
       into logic still held by the reset synchronizer.
     - minor
     - ``s_axis_tready``, ``m_axis_tvalid`` and ``apb_pready`` come from
       flops cleared by the synchronized reset.
     - Bench run reset_access: offers at the first three edges after each
       reset ends.
   * - R8
     - The sky130 macro's output goes unknown after each rising edge, while
       the IHP macro's holds. A wrapper register that loaded every cycle
       would differ between the kits whenever a stage sampled it late.
     - minor
     - The wrapper register loads only in the cycle after a read.
     - ``make check-streams``: ``tests/trace_tb.sv`` drives frame_targets
       at one beat per cycle under output back-pressure on the sky130 and
       IHP netlists, and the two streams are compared cycle for cycle.
   * - R9
     - Five channels of up to 90 um beside the 1,666 um bank stack need
       2,116 um, more than the 2,090 um core.
     - minor
     - The southern channel gets about 75 um and the others 85 um, derived
       from the stack.
     - ``scripts/check_floorplan.tcl`` (``make layout-check``) in CI:
       utilization, keep-outs, channel mouths, pin sides and macro
       orientation.
   * - R10
     - The plan had all the read port's clock and address pins facing the
       central channel. In the LEF only ``addr1[2:6]`` and ``csb1`` do.
       ``clk1`` and ``addr1[0:1]`` are on the read edge and ``addr1[7:8]`` on
       the write edge, near the inner corner, and ``clk0`` with the write
       controls is on the outer edge.
     - minor
     - The specification lists the real pin faces, and the clock budget
       counts the outer ``clk0`` pins.
     - ``scripts/check_floorplan.tcl`` (macro orientation) and
       ``scripts/clock_report.tcl`` (every ``clk0`` and ``clk1`` pin counted).
