One-cycle pairing merge
=======================

The merge of fine detections against the coarse list took about 11 cycles a
detection, so at LANES = 1 the bench's overflow frame (507 fine detections)
ran past the 15,900-cycle deadline and was truncated with the output ready.
The new merge keeps four ring slots per run, filled from the list one read a
cycle and emptied as the CFAR's walk passes them, and decides each detection
in the cycle the CFAR offers it (specification, "Coarse list and pairing").
The CFAR shows its walk position to pairing as two new outputs. The records
and the reference model are unchanged.

The runs below were made on branch ``pair-rtl`` at commit 79d5413 (RTL) and
compared with the same commands on its parent ``main`` at 8a80940.

Bench
-----

``make bench`` (run ``pair_bench``) passes all twelve runs at LANES = 2, as
before. ``make bench-lanes1`` passes eleven of twelve, the overflow run now
among them. The truncation run fails on both commits in the same way: at
LANES = 1 it is still running its last case when the bench's watchdog of
700,000 cycles ends it (``BENCH FAIL: watchdog after 700001 cycles (0 errors
before)``), after the truncation and merged-truncation cases have passed.
The figures of the workload run do not change, because its fine frames are
not paired densely:

::

    LANES = 2   FIGURE sequence_cycles 8325    FIGURE ramp_cycles 460
    LANES = 1   FIGURE sequence_cycles 14549   FIGURE ramp_cycles 908
    LANES = 1   budget at 1 lane(s): RAMP_CYCLES 903 to 915, SEQUENCE_CYCLES 14510 to 14562

Each run's length in clk cycles shows what pairing costs. The runs with
detections end as soon as the empty one does, give or take a few cycles of
output:

.. list-table::
   :header-rows: 1

   * - Run
     - LANES = 2, before
     - LANES = 2, after
     - LANES = 1, before
     - LANES = 1, after
   * - empty
     - 28,080
     - 28,080
     - 50,608
     - 50,608
   * - pairing
     - 28,452
     - 28,080
     - 50,980
     - 50,608
   * - markers
     - 28,496
     - 28,108
     - 51,024
     - 50,636
   * - overflow
     - 33,894
     - 28,092
     - 98,650 (fails)
     - 50,620
   * - cfar_edges
     - 57,232
     - 56,136
     - 102,288
     - 101,192

The sign-off command's bench on the RTL (``--only lock,design,bench``) gives
``PASS design 14 of 14`` and ``PASS bench 16 of 16`` with
``bench_sequence_cycles=8325``.

The simulator also checks four assertions in every run of ``rsp_pair``'s
rings: no slot drops while the walk is at (0, 0) (``a_origin``), each fill of
a run has a larger key than the one before, so no address is read twice
(``a_fill_order``), at most two neighbouring slots match (``a_match_pair``),
and no fill lands on a valid slot (``a_ring_full``). None fired.

Coverage and mutants on the RTL (``--only coverage,mutants``) pass, with
lines at 99.1% and branches at 98.2%. Of the mutants 26 of 30 were caught
over all modules and 15 of 20 in control logic (bars 26 and 14). Three
survivors lie in ``rsp_pair``. Two show that no bench run holds the CFAR on
a run that is not ready: the run readiness tied high in ``decide`` (24) and
the read choice no longer preferring a later run with fewer entries (92).
Only a dense cluster of coarse entries and fine detections reaches them, and
the second changes cycles only, not records. The third is the close queue's
shift stuck off (105), which the queued-close cases do not reach. The other
survivors lie outside pairing. The draw differs from that of run
``function_final`` (28 of 30 and 19 of 20), because the merge's expressions
are new.

Bench on the new testbench checks
---------------------------------

The branch was then rebased onto ``main`` at 4db08c3, whose testbench adds
the review's merge cases (``pairing_walk`` in the pairing run and
``pairing_runs`` in the overflow run), checks the drained frame reports in
the truncation run and gives that run a watchdog that covers one lane. The
merge passed them without a change (RTL at 42d7fae):

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make bench``
     - 12 of 12 runs pass
   * - ``make bench-lanes1``
     - 12 of 12 runs pass, the truncation run in 725,580 cycles
   * - ``make check-report-merge``
     - truncation run passes
   * - ``make check-dense-pairing``
     - passes at LANES = 2 and 1
   * - ``make model``
     - 23 of 23 model checks pass

With the longer watchdog the truncation run passes at LANES = 1, so the
bench now passes at both lane counts and the open item ``bench_lanes1`` is
closed.

The dense frame of ``check-dense-pairing`` (rows 0 to 7 nearly full, 951 fine
detections, 903 records) was truncated at the deadline with the output
ready under the old merge, after 902 records at LANES = 2 and 503 at
LANES = 1. It now finishes with all 903 records equal to the model's, well
inside the deadline, so the open item ``dense_pairing`` is closed too:

::

    LANES = 2   pairing_dense: 1806 output beats compared, 0 mismatches
                dense frame: SEQUENCE_CYCLES 8384
    LANES = 1   pairing_dense: 1806 output beats compared, 0 mismatches
                dense frame: SEQUENCE_CYCLES 14688

The check still runs outside the sign-off runs, as the overflow run with
``+dense_pairing``.

The run lengths at LANES = 2 are those of the table above, except
the pairing and overflow runs, which now also play the merge cases (83,800
and 116,740 cycles, and 151,384 and 201,860 at LANES = 1).

Synthesis
---------

``make synth`` and ``make synth-ihp`` (run ``pair_synth``), both at LANES = 2:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells before
     - Cells after
     - Registers before
     - Registers after
     - Slack by estimate
   * - sky130hd, ss_100C_1v60
     - 28,386
     - 30,303
     - 7,827
     - 8,082
     - 0.04 ns (0.04 ns before)
   * - IHP SG13G2, slow_1p08V_125C
     - 39,640
     - 41,281
     - 7,827
     - 8,082
     - 0.04 ns (0.08 ns before)

``rsp_pair`` synthesized alone for sky130hd comes to 4,825 cells, against
3,034 before. On sky130 the decision is the second-latest path of the
estimate, from ``u_cfar.det_range[1]`` to ``u_pair.held_doppler[4]``, which
arrives at 11.804 ns and is needed at 11.885 ns (0.081 ns to spare). On IHP
it is the latest path.

Synthesis trades spare time for area until every path just meets, so this
slack says only that the path fits. Timed with OpenSTA on the sky130 netlist
with ideal clocks and no wires, the decision takes 8.773 ns from
``u_cfar.det_range[3]`` to ``u_pair.held_doppler[4]`` (3.435 ns slack against
12.5 ns without uncertainty or derate). ``det_ready`` reaches the enable of
the CFAR's step gate at 5.989 ns. No path of ``paths.txt`` touches
``u_pair``; its 20 worst endpoints are the enables of wide register groups
that layout buffers (worst -20.063 ns at ``u_cdc.report_hold``, -20.034 ns
before).

Drained frame report
--------------------

A frame whose close waits in pairing's close queue behind a stalled
truncation marker reported SEQUENCE_CYCLES 0 and RAMP_CYCLES 0 (frame 13 of
the truncation run, ``make check-drained-perf``). The sequencer cleared its
measurements and stopped the sequence count at ``pair_done``, which is the
pop of a close from the queue. When the output released, frames 10, 11 and
12 left the queue after frame 13's sequences had ended, and each pop cleared
what had been measured of frame 13 by then.

Now the sequencer hands its measurements (SEQUENCE_CYCLES, RAMP_CYCLES and
MARKER_ERRORS) to the close queue when the frame's fine CFAR finishes or is
cut, and starts the next frame's there. Each queue entry carries them with
the counts it already held, and the report is taken from the head at the pop
as before. The cycle in which SEQUENCE_CYCLES ends needed care. A close from
a finished CFAR comes in the cycle of ``cfar_done``, one cycle before
``seq_allow`` rises, and the old report took the count of that next cycle. So
the sequencer gives the close the count's next value, and a close from an
abort, which comes in the cycle in which the cube is free, sees the same.

To check that no other report moved, a probe bound to ``rsp_sequencer``
(outside the repository) printed every report as it was taken, in all twelve
bench runs at LANES = 2, on the RTL before and after. Of 56 reports, 52 are
equal to the cycle. The four that changed are all in the truncation run:

.. list-table::
   :header-rows: 1

   * - Frame of the truncation run
     - SEQUENCE_CYCLES before
     - SEQUENCE_CYCLES after
     - RAMP_CYCLES before
     - RAMP_CYCLES after
   * - 8, truncated behind frame 7's marker (silent close)
     - 0
     - 15,901
     - 0
     - 791
   * - 11 and 12, queued behind frame 10's marker
     - 0
     - 8,384
     - 0
     - 791
   * - 13, queued behind frame 10's marker
     - 0
     - 8,384
     - 0
     - 791

Frame 8 had read 0 by the interface's old rule for a silent close, because
frame 7's report covered its time. With the measurement restarting at the
close, frame 7's report no longer covers it, so ``doc/interface.rst`` now
gives a silent close its own counts, and MARKER_ERRORS counts from the
previous frame's close, not its end. No report in the bench carries marker
errors that move between the two.

The truncation run now checks frame 13's cycle counts by default, and fails
on the RTL before the change:

::

    before  ERROR cycle 435139 (5439232.3 ns): frame 13 drained from the close queue:
            SEQUENCE_CYCLES 0 against a coarse tready gap of 8384
    after   INFO  cycle 435139: frame 13 drained from the close queue: SEQUENCE_CYCLES 8384,
            RAMP_CYCLES 791, coarse tready gap 8384
    LANES = 1       frame 13 drained from the close queue: SEQUENCE_CYCLES 14688,
            RAMP_CYCLES 1687, coarse tready gap 14688

With the change (RTL at 7fd3947) ``make bench`` and ``make bench-lanes1``
pass all twelve runs, ``make check-drained-perf``,
``make check-report-merge`` and ``make check-dense-pairing`` (both lane
counts) pass, and ``make model`` passes 23 of 23. The workload figures stay
at 8,325 and 460 cycles.

The queue grows by 44 bits an entry, 176 registers in all:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells before
     - Cells after
     - Registers before
     - Registers after
     - Slack by estimate
   * - sky130hd, ss_100C_1v60
     - 30,303
     - 30,950
     - 8,082
     - 8,258
     - 0.07 ns (0.04 ns before)
   * - IHP SG13G2, slow_1p08V_125C
     - 41,281
     - 42,060
     - 8,082
     - 8,258
     - 0.29 ns (0.04 ns before)

The latest path of the estimate is still in the input window's multiplier on
sky130, and still the pairing decision on IHP. ``paths.txt`` now has the
close queue's data inputs as its 20 worst endpoints (-11.893 ns, against
-20.063 ns at ``u_cdc.report_hold`` before). They hang on the queue's shift
enable, which drives 98 loads unbuffered there. Layout buffers it, and the
estimate, which counts those buffers, meets the clock.

The sign-off command's function checks on the RTL (``signoff run
signoff/manakin_rsp.toml -j 4 --only lock,design,bench,coverage,mutants``,
RTL at 7fd3947 and the bench at 8d431d6) pass: design 14 of 14, bench 16 of
16 with ``bench_sequence_cycles=8325``, lines at 99.07% and branches at
98.24%, and mutants 26 of 30 over all modules and 18 of 20 in control logic
(bars 26 and 14). The lock check had nothing to compare. The survivors:

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - Mutant
     - Draw
     - Change
   * - 13
     - all
     - a clock gate's ``test_enable`` stuck at 0 (test pin only)
   * - 17
     - all
     - ``u_cfar.rd_valid`` stuck at 1 into ``u_cube.rd_valid``
   * - 24
     - all
     - ``&run_ready`` stuck at 1 in ``decide`` (survived before too)
   * - 29
     - all
     - ``u_agu.done`` not reset
   * - 92
     - control
     - the read choice no longer preferring a later run with fewer entries
       (survived before too)
   * - 103
     - control
     - the load of ``close_marker_errors`` into the fourth queue entry
       inverted

Survivor 103 is new with this change. The mutant loads the fourth entry's
marker errors in every cycle but that of its close, and the only frame that
reaches the fourth entry (frame 13 of the truncation run) has no marker
errors, so the value stays right. A drained frame with marker errors would
catch it, which needs a new case. Survivors 24 and 92 are the merge's own,
17 also survived in run ``function_final``, and 13 and 29 come with the new
draw, which changed with the new expressions.

Not checked
-----------

No layout was built, so the decision path and the close queue's shift enable
have not been timed with real wires and clock skew, and the sign-off
command's register comparison of a final netlist has not been run on either
change. Equivalence of the new netlists with the RTL, the netlist
simulations (gatesim) and the IHP bench were not run. The IHP cells before
the queue change are those of run ``pair_synth``, not a new build.
