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
     - Pair when \|4 *k* - *f*\| <= 2, with both neighbours on a tie. Each
       run head keeps two entries. The wrap at the row end came later (S2).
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
       still waits, later replaced by a deadline (S1).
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
     - ``make check-streams``: ``tests/trace_tb.sv`` drives every case at
       one beat per cycle under output back-pressure and with the output
       always ready on the sky130 and IHP netlists, and the two streams are
       compared cycle for cycle.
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

Second review
-------------

A second reading of the plan and the requirements, again with nothing run,
raised five more cases. All five hold for the plan as written. Each was then
run on the design as frozen at commit a56ea68, by a new or extended bench run
or, for S3, by sign-off's timing, before anything was changed. The column
"Frozen design" gives that result.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 15 22 20

   * - ID
     - Failing case
     - Severity
     - Frozen design
     - Fix
     - Covered by
   * - S1
     - The truncation fired only while a start beat waited and the output
       FIFO was full. With ``m_axis_tready`` low from cell 100 of the fine
       CFAR until cycle 15,950 after the fine sequence, the CFAR was running
       again when the next start beat came at 16,000, so about 1,900 cells
       still held the cube and a real-rate source lost about 120 beats. At
       one beat per cycle, a brief FIFO-full could cut a frame with over
       10,000 cycles left.
     - serious
     - Failed: the source was held, SEQUENCE_CYCLES read 19,127, and a
       briefly stalled back-to-back frame was cut after 149 of 172 records.
     - A deadline. A fine CFAR still running 15,900 cycles after the fine
       sequence's last beat is truncated, waiting or not. Earlier start beats
       wait.
     - Bench run truncation: release at 15,950 with the next frame at the
       real rate, back-to-back frames with the output ready, and with a
       brief stall that fills the FIFO.
   * - S2
     - Coarse bin 0 is also bin 32, so a target at fine bin 127 peaks at
       *k* = 0, which the forward-only merge had already passed. Targets at
       fine bin 127 were always lost, and bin 126 lost one of its two tied
       partners.
     - serious
     - Failed: the pairing run's records at fine bins 126 and 127 were
       missing or had the wrong fold.
     - Pair *k* = 0 with *f* = 126 and 127 as 4 *k* = 128. Each merge run
       keeps the last *k* = 0 entry that it passed.
     - Bench run pairing: targets at fine bins 126 and 127 with their coarse
       peaks at *k* = 0, against the model.
   * - S3
     - The bank's read data goes unknown after the rising edge at which the
       wrapper register captures it. A register clocked later than its
       bank's ``clk1`` can capture corrupt data at any frequency, while the
       timer saw only the half-cycle setup path.
     - serious
     - Failed: bank 2's wrapper registers missed the check by 0.028 ns
       (ss), 0.066 ns (tt) and 0.058 ns (ff).
     - The run-time SRAM views carry a zero-delay arc from the rising edge
       of ``clk1`` to ``dout1``, which the flow repairs and sign-off times.
     - Sign-off's hold slack at every corner and mode, with those views.
   * - S4
     - ``presetn`` alone during an open request clears the request, after
       which the holding copy follows the registers again, while the clk
       side may still load it for two clk cycles.
     - serious
     - Held: the copy follows only after the synchronized release, at
       least 50 ns after ``presetn`` falls, and the clk side stops loading
       within 37.5 ns.
     - None needed. The specification gives the margin, and an assertion
       in ``rsp_cdc`` checks that the copy is stable whenever the clk side
       can load it.
     - Bench run reset_apb: 17 ``presetn`` pulses, down to 2 ns, swept
       across a frame start with a commit pending, each frame checked to run
       on the committed or the previous configuration.
   * - S5
     - A second commit while a request was open was ignored without a sign,
       so the registers read back values that no frame used.
     - minor
     - Failed: the second commit completed without ``apb_pslverr``.
     - The commit is refused with ``apb_pslverr`` and no effect.
       CONTROL.COMMIT reads 1 while a request is open.
     - Bench run registers: a second commit while pending, a sweep of
       commits across the close of a request, and a later commit that
       loads.

Review of the one-cycle merge
-----------------------------

The merge that decides a fine detection in the cycle the CFAR offers it
(specification, "Coarse list and pairing") was reviewed as a plan, with a
cycle model of the planned rings, the CFAR's step logic and the output FIFO,
checked against the reference model. It raised four faults, all fixed in the
plan before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - No rule for the cell before walk position (0, 0). At the coarse
       CFAR's end the walk row wraps to 0, and the fine walk waits at
       (0, 0) for about 23 cycles. A 13-bit decrement of the walk position
       gives (63, 127) and drops every entry.
     - medium
     - Drop while (*d* mod 16, 4 *k* + 3) < (``walk_doppler``,
       ``walk_range``) with the 6-bit walk row, without a decrement.
       Nothing is behind at (0, 0), and everything is at (16, 0).
     - Case ``pairing_walk`` (first frame: entries at *k* = 0, 1 and 31 of
       row 0 and of fold 1 against fine bins 0 to 4, 126 and 127) in the
       pairing run, and assertion ``a_origin`` in ``rsp_pair`` (no slot drops
       at (0, 0)).
   * - P2
     - A fetch pointer that moved a cycle after the choice let a run read
       one address twice when it got reads in consecutive cycles. The list
       (0, 5, P = 10), (0, 6, P = 90), (16, 5, P = 50) read address 1
       twice, and the fine detection at (0, 22) left with Doppler bin 16
       instead of 0.
     - medium
     - The fetch pointer and the run-end test move in the cycle of the
       choice.
     - Case ``pairing_walk`` (second frame, this list) in the pairing run,
       and assertion ``a_fill_order`` (each fill of a run has a larger key
       than the one before).
   * - P3
     - The budget's walk of about max(2,048, 2 *P*) cycles is wrong for
       clustered records. With every *k* of rows 0 to 7 in run 0 and every
       fine cell of rows 0 to 7 detected, the walk takes 3,067 cycles.
     - low
     - The bound stays 2,048 + 2 *P*. The walk grows by about twice the
       records of the densest stretch less its length.
     - ``make check-dense-pairing`` (the overflow run with rows 0 to 7 of
       coarse and fine nearly full, 903 records, at LANES = 2 and 1), part of
       ``make signoff``, and the overflow run of ``make bench-lanes1``.
   * - P4
     - The timing estimate was short. The decision alone takes about
       8.6 ns at ss_100C_1v60 from register to register, plus about 0.7 ns
       of wire over 1.1 mm and up to 0.6 ns of skew, so about 10 ns of
       12.1 ns. ``det_ready`` takes about 4.5 to 5 ns, and the merge grows by
       nearer 2,000 cells than 1,500.
     - low
     - The figures are corrected, and the input register stays the
       fallback.
     - Synthesis of the block and sign-off's timing on each layout.
