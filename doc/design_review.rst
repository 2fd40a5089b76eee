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

Release 1.1 (ECO 1)
-------------------

The change plan of release 1.1 (a CFAR floor for the fine sequence, made as
an ECO on the release 1.0 layout) was reviewed before the RTL patch, from the
requirements, the plan and the specification, with a hunt for failures at
limits and mode changes: a commit that crosses at a frame start, a refused
commit, each reset alone in mid-commit, accesses at 0x030 and its
neighbours, the floors at 0 and 0xFFFFF in either sequence, and a truncated
frame. The review found eleven faults. E1, E2 and E7 lie in release 1.0's
own text and are inherited by 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A source at one beat a cycle: the coarse start beat is accepted at
       the port long before the sequencer takes it from the skid buffer,
       so "the edge that accepts a coarse sequence-start beat" named two
       edges, and a commit between them was loaded at different frames under
       the two readings.
     - medium
     - ``interface.rst`` defines the frame start as the edge at which the
       sequencer takes the coarse start beat, which the RTL uses.
     - Bench run registers (then floors): the commit sweep counts from the
       start beat and each frame matches exactly one configuration.
   * - E2
     - ``rst_n`` alone after the load while CONTROL.COMMIT still reads 1:
       the request closes and the clk side runs on reset values with no
       request left to reload them, against the text "a commit that was
       pending stays pending and is loaded".
     - medium
     - ``interface.rst`` gives the outcome: after ``rst_n`` alone the clk
       side runs on the reset values until software commits again, and a
       commit that was open is loaded only if its request was still up.
       The RTL is unchanged.
     - Bench run reset_clk: ``rst_n`` alone from 12 clk cycles before the
       start beat to 24 after it, 2 and 12 cycles wide, also with a
       refused second commit. Each replayed frame equals the config case
       on A or on the reset values (variant R), as CONTROL.COMMIT says
       (``runs/verification_11.rst``).
   * - E3
     - The selected floor is on the CFAR's gated clock, whose gate copies
       drive up to eight registers each with no tree. Hanging 20 more flops
       on one copy would break the clock-pin slew limit, and a leaf would
       lose the gate.
     - medium
     - The ECO hangs each new flop on a net of its own clock gate or
       clock port, in phase, whose driver lies within 60 um and which then
       carries no more flops than the start layout's fullest net of that
       driver cell. The other flops get new copies of a gate or leaf among
       them (ten in all, ``runs/eco1.rst``).
     - Sign-off of ``manakin_rsp_eco1`` (clocks, electrical, slack) and the
       clock report on the ECO layout.
   * - E4
     - Editing the cases and model in place makes the release 1.0 level
       fail its own bench (pslverr at 0x030, ID).
     - medium
     - RTL, model and bench changes are patches in ``eco/eco1``, applied to
       a copy by make. The cases are regenerated in the copy.
     - ``make signoff`` runs both levels from a clean checkout.
   * - E5
     - The new write of CFAR_FLOOR_FINE in every case could move a timed
       commit into the next frame, and the claim that each existing case
       still gives release 1.0's output was not checked.
     - medium
     - Every existing case's expected output and reports stay as they were
       after the cases are regenerated, and the 1.0 and 1.1 RTL give equal
       streams on them.
     - Regenerated cases compared with the committed ones, and the stream
       comparison of the 1.0 and 1.1 RTL over every case, seeds 7, 8 and 9
       and the output always ready (``runs/eco1.rst``).
   * - E6
     - Software written for release 1.0 writes only CFAR_FLOOR, so the
       fine sequence keeps the reset floor of 256 and its detections differ
       from 1.0.
     - medium
     - Documented as a software requirement in ``interface.rst`` and
       ``integration.rst``: write both floors, and ID 0x52535002 tells
       the releases apart. The reset value stays as specified.
     - Bench run registers (then floors): frames with the two floors
       different.
   * - E7
     - A commit 3 to 7 clk cycles before the frame start is loaded at that
       frame, where the text says only 8 cycles or more.
     - low
     - ``interface.rst`` gives three bands: 8 cycles or more before loads
       at that frame start, after it at the next, and in between at either,
       never a mixture.
     - Bench run registers (then floors), commit sweep from 40 cycles before
       to 3 after.
   * - E8
     - The plan named the raw ``presetn`` in the holding copy's enable; a
       10 ns pulse would then load a mixture.
     - low
     - None needed in the RTL: the copy's enable takes the synchronized
       ``presetn``, as in release 1.0, and the new field shares it. The plan
       was corrected.
     - Bench run reset_apb: 17 ``presetn`` pulses across a frame start,
       each frame checked against the 65-bit mixtures.
   * - E9
     - A decoder of ``paddr[5:2]`` alone passes a test of 0x02C, 0x030,
       0x034 and 0xFFC, and writes CFAR_FLOOR_FINE from 0x430.
     - low
     - The registers run accesses 0x034, 0x037, 0x0FC, 0x400, 0x430 and
       0xFFC (pslverr, read 0, no effect) and 0x031 to 0x033 (aliases).
     - Bench run registers.
   * - E10
     - The plan listed no scan shift check of the new chain lengths, no
       crossing check of the 20 new bits, and no ECO sign-off.
     - medium
     - Added to the plan and to ``make signoff``.
     - ``make check-scan`` and ``make check-reset`` on the ECO layout, and
       the crossings check of ``manakin_rsp_eco1``.
   * - E11
     - "With FLOOR_FINE equal to FLOOR the block behaves exactly as release
       1.0" is false for ID and accesses at 0x030 to 0x033.
     - low
     - The claim is limited to the output stream, events and reports.
     - Bench run registers (ID, 0x030).

Release 1.2 (clock gates at the SRAM clock pins)
------------------------------------------------

The plan of release 1.2 (a clock gate at each sky130 macro clock pin, made
as a new layout on release 1.1's outline) was reviewed before the RTL was
written, from the requirements, the plan and the specification, with a hunt
for failures at limits, mode changes and timing budgets: a read in the first
cycle after ``rst_n``, a read and a write to one bank in consecutive cycles, a
late read enable at the slow corner, scan shift and capture with the gates,
the macro clock later than the read data register's clock, and hold at the
macro inputs. Its timing figures were read on release 1.1's routed database
and on release 1.2's synthesized netlist with ideal clocks. It found no case
that fails outright and eight faults of coverage, budget and text.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The saving exists only in the macros' typical view, which charges
       13.81 pJ for every clock edge of the 512x32 macro and 9.59 pJ of the
       256x32 one, whatever the chip select. The silicon saves less, by what
       the macro's own chip select already gates inside it.
     - medium
     - None in the design. The power figures are marked as estimates on the
       typical view, with this caveat.
     - The power check of ``manakin_rsp_r12`` and ``scripts/power_split.py``
       on its run (macro share, clock network, rest, and the port duty).
   * - G2
     - No planned check told a gated macro clock from a free one. A gate
       stuck open or left out gives the same reads and writes, because the
       chip selects still follow the enables, so the bench, gate-level
       simulation, the stream comparison and equivalence with the RTL all
       pass.
     - medium
     - The wrapper bench counts the rising edges at each macro clock pin
       against the cycles with the enable high, and requires the chip select
       low at each edge.
     - ``make check-sram-wrappers`` (edge count on the gated folder) and
       ``make check-sram-wrappers-faults`` (a read gate always enabled fails
       only the count), and the routed netlist's equivalence with its RTL,
       whose macro clock pins are compared as gated clocks.
   * - G3
     - A read enable that misses the gate's setup loses the read without an
       unknown value anywhere (``rd_data`` loads the previous word). The
       gate closes at the same rising edge as ``csb1`` is taken, not half a
       cycle earlier, but its clock pin comes about 0.35 ns before the macro
       pin and its setup is 0.35 to 0.54 ns against 0.11 ns at ``csb1``.
     - low
     - None in the constraints. The gate's Liberty setup and hold make it an
       ordinary check, and no exception goes onto the chip selects.
     - Sign-off's gating slack at each corner of ``manakin_rsp_r12``.
   * - G4
     - The gate takes the place of a padding buffer in the macro branches, so
       some macro pins land up to 0.08 ns later than in release 1.1, and the
       half-cycle read paths lose that much.
     - low
     - None in the flow, which pads against the arrival at the macro pin
       with the gate inside the branch.
     - The clock report on the release 1.2 layout (insertion, skew, macro
       pins) and sign-off's setup slack at ss_100C_1v60.
   * - G5
     - Hold at the macro inputs (least +0.236 ns at ``addr0`` at
       ff_n40C_1v95 in release 1.1) and at the read capture (+0.101 ns) must
       keep their checks, and the read data no longer goes unknown after
       every edge of ``clk1``.
     - low
     - The zero-delay arc from ``clk1`` to ``dout1`` in the run-time macro
       view stays. The specification's read capture text is corrected.
     - Sign-off's hold slack at ff_n40C_1v95 of ``manakin_rsp_r12``.
   * - G6
     - The documents said that ``test_mode`` enables every clock gate, and
       the port note listed 49 gates.
     - low
     - The specification, the integration notes and the shift SDC's comment
       say that the 18 macro gates follow their port enables in every mode,
       and the port note lists them.
     - ``make check-scan`` on the release 1.2 netlist, and the scan stage's
       count of the gates that ``test_mode`` opens.
   * - G7
     - The wrapper bench drove the ports at the falling edge, so it never
       showed the rising-edge order in which the chip's registers change the
       enables against the gated clock.
     - low
     - The bench drives the ports from flops loaded at the rising edge too
       (``+drive=flops``), in which a gated clock 100 ps late fails.
     - ``make check-sram-wrappers`` (both drive modes, both kit folders).
   * - G8
     - Equivalence compares release 1.2's netlist with its own RTL, with the
       macros as black boxes, so it cannot show that release 1.2 behaves as
       release 1.1.
     - low
     - That claim rests on simulation, and the plan and run record say so.
     - ``make check-streams`` of the release 1.2 netlist against release
       1.1's IHP reference (every case and seed), the locked bench on the
       gated RTL, and the wrapper bench on both kit folders.

Release 1.3: the 100 MHz speed grade
------------------------------------

The plan of release 1.3 (release 1.2's block closed at a clk of 10 ns, with
its function, pins and outline) was reviewed before the change, from the
requirements, the plan and the specification. The review hunted failures at
limits, mode changes and timing budgets. It projected release 1.2's routed
slacks at ss_100C_1v60 to 10 ns (2.425 ns off a full-cycle path and 1.175 ns
off a path launched at the falling edge), read the Liberty files for the
synchronizer and macro figures, and ran no layout. The projection assumes
release 1.2's netlist, which synthesis made for 12.5 ns.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The plan's table lists one failing class, but 522 endpoints of
       release 1.2 in about 25 classes have less than 2.425 ns: the power
       sum (-1.34 ns projected), the butterflies' multiplier inputs from
       ``delay_window`` and ``lane_coef_re`` (-1.22 and -1.17 ns), lane to
       lane (-1.13 ns), the input window multiply (-1.00 ns), the pairing
       merge (-0.83 ns) and the CFAR thresholds (-0.76 ns). None can take a
       pipeline stage.
     - high
     - Synthesis targets 10 ns, so that it picks faster adder and
       multiplier structures for every class at once. A class still short
       after placement gets a combinational rewrite proved equal to release
       1.2's RTL. The layout figures report the worst slack of each class.
     - ``make r13-layout-figures`` (worst setup by class at ss, beside
       release 1.2's) and sign-off's setup slack of ``manakin_rsp_r13`` at
       every corner.
   * - H2
     - The plan quotes ``m_axis_tready`` to the output counter at +3.68 ns
       at tt, which is the design's typical WNS. At ss that path keeps
       +1.63 ns at 12.5 ns and projects to -0.80 ns at 10 ns, and the read
       pointer, the beat gate enables and ``m_axis_tlast`` follow it. The
       6.2 ns input delay stays, and registering ``m_axis_tready`` would
       change a load cycle.
     - high
     - Synthesis at 10 ns first. Should the path still miss, ``rsp_output``
       computes both outcomes ahead and selects with ``m_axis_tready`` last,
       proved equal register by register.
     - The layout figures' ``m_axis_tready`` port group and its
       ``output_tready`` class (gating checks of the beat gates included),
       and sign-off's setup slack at ss.
   * - H3
     - The half-cycle SRAM read rests on the macros' typical view with 10%
       of derate, while the standard cells are 2.0 to 2.7 times slower at ss
       than at tt. The read keeps about +2.1 ns at 10 ns by projection, so
       it fails only if the real access takes more than about 2.7 ns, 5.1
       times the view.
     - medium
     - The specification's read margin gives the 10 ns case, the access
       time at which the read breaks even, and marks it as an estimate. The
       integration notes say that the speed grade depends on that access
       time.
     - The layout figures' read margin of every macro at ss on the release
       1.3 layout, and the specification's calculation.
   * - H4
     - The read gates' enables come from one ``cfar_phase`` flop across the
       die and project to about +0.6 ns. A late enable loses a read with no
       unknown value anywhere (G3), so only timing guards it.
     - medium
     - None in the RTL unless the slack falls under 0.3 ns at ss. Then the
       flop is copied for each bank column, proved equal.
     - The layout figures' enable slack of every clock gate at each corner,
       with each SRAM gate listed beside its chip select, and sign-off's
       gating slack.
   * - H5
     - Hold at ff at the macro pins is squeezed from both sides: upsizing
       for setup speeds the launching registers, the macro's own hold is a
       typical figure without derate, and the read capture hold (+0.112 ns
       in release 1.2) falls as ``clk1`` comes earlier to help the
       half-cycle read.
     - medium
     - The flow keeps its hold margin at ff and its macro padding rule, and
       the run record lists the worst hold at the macro pins.
     - Sign-off's hold slack of ``manakin_rsp_r13`` at ff_n40C_1v95 in both
       modes.
   * - H6
     - The CFAR window loop (``new_power`` to ``window_power``, 18 bits, not
       the plan's 20, with a fan-out of about 300) projects to -0.44 ns.
       Moving the power stage next to the cube's read registers would pull
       ``new_power`` away from its loads.
     - medium
     - The power stage stays where placement puts it. Synthesis at 10 ns
       first, and a rewrite proved equal if a class still misses.
     - The layout figures' ``cfar_window`` and ``power_sum`` classes, and
       sign-off's setup slack at ss.
   * - H7
     - The tree's aims (3.2 ns insertion and 0.45 ns skew) are global
       figures, while the worst paths need local skew. Smaller leaf groups
       add leaves and tap inverters, and a tap front is already at 0.699 ns
       of its 0.75 ns slew limit.
     - medium
     - Smaller leaf groups only behind the gate copies, each tap front
       within the slew limit, and the clock report at every flop and macro
       pin.
     - ``make r13-layout-clocks`` (insertion, skew and each macro pin with
       its gate) and sign-off's slew check on the clock nets at ss.
   * - H8
     - The clk-side synchronizers lose 22% of their resolution time at
       10 ns, and the layout makes their flops scan flops (``sdfrtp_1``,
       whose setup window is wider than ``dfrtp_1``'s).
     - low
     - The specification works out the MTBF at 100 MHz from the slow
       Liberty's setup, hold and clock-to-output of the cells in the
       netlist, with the resolution constant assumed and the largest one
       that still holds the goal.
     - ``make r13-check-mtbf`` (fails at a 4 ns clk,
       ``make r13-check-mtbf-faults``).
   * - H9
     - Not every 12.5 in the SDC is a clk period: chain 7's scan ports are
       half of pclk and must stay 12.5 ns, and a single ``scan_*`` budget in
       the configuration would give them 5 ns. The one-period bound on the
       test controls also tightens with the clk, which the layout must meet
       through the reset bypass.
     - low
     - The SDC derives only clk-bound figures from the period (the clk scan
       ports at half of it, and one period on ``rst_n``, the test controls
       and the crossings). The configuration gives chain 7's ports their own
       entry.
     - Sign-off's ``sdc``, ``constrained`` and ``exceptions`` checks of
       ``manakin_rsp_r13``, and ``signoff run --early`` in CI.
   * - H10
     - The bench spaces its beats in cycles, so at 10 ns the same workload
       arrives 1.25 times as fast as at 12.5 ns. The power figure scales
       with it, and the stream comparison with the IHP reference compares
       cycles, not times.
     - medium
     - None in the bench, which is locked. The run record states that the
       power is for the bench's workload at 10 ns, and that the stream
       comparison holds cycle for cycle.
     - Sign-off's power check of ``manakin_rsp_r13`` and ``make
       r13-check-streams`` against release 1.1's IHP reference.
   * - H11
     - Shift hold rests on the rebuilt tree (the worst hold of release 1.2
       is a scan hop in the CFAR at +0.096 ns), and the scan shift
       simulation runs without delays.
     - low
     - The flow's hold repair sees the shift paths (test controls free),
       and the chains are checked on the routed netlist.
     - Sign-off's hold slack in shift mode at ff_n40C_1v95, and ``make
       r13-check-scan`` (every chain).
   * - H12
     - The plan misstates figures: 0.6 ns of skew is 6% of 10 ns, not 5%;
       +3.68 ns is the typical WNS and not the output path's slack; the read
       gates kept +3.14 ns in sign-off, not +2.98 ns; the window carries 18
       bits; insertion and skew are not in the locked limits but in the
       specification's clock section and the clock report.
     - low
     - The specification and the run record use the measured figures.
     - The run record of release 1.3 (``runs/release13.rst``).
