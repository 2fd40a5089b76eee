Tests for the surviving mutants of the pairing merge
====================================================

The sign-off command's mutants check on the one-cycle merge (run
``pair_drained_function``) left six survivors. Three of them lie in
``rsp_pair``, and we added bench cases for them. The other three change
nothing that a functional run can see. The RTL is unchanged (``integ`` at
28ae5ff), and the new cases come from ``model/make_cases.py`` as before.

New cases
---------

The drain case's last frame (frame 13 of the truncation run) is the one that
takes the fourth close queue entry. It now carries two marker faults in its
coarse sequence, a ramp's tlast cleared and the fine flag set on a coarse
beat. Neither changes any data, so its output is still a plain marker, and the
report that the truncation run already reads after the queue has drained now
expects MARKER_ERRORS = 2.

The pairing run plays two more cases after ``pairing_walk``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Case
     - Frame
   * - ``pairing_folds``
     - Coarse entries in rows 5 and 21 only (k = 3, 6, ..., 18), so runs 2
       and 3 are empty and runs 0 and 1 take the list reads alone while the
       rings fill. Each fine detection at (5, 4k) pairs with (5, k) and
       (21, k), and the fold 0 entry is the stronger. Six records, all at
       Doppler 5.
   * - ``pairing_rows``
     - Row 9 of all four folds full (121 coarse entries), and 15 fine
       detections at bins 8j + 2 of row 9, the last cell before every run
       drops an entry. The output keeps up, so the walk takes a cell a cycle
       and the rings are refilled at exactly the list port's rate. Records in
       all four folds.

The pairing run grows from 83,800 to 139,912 clk cycles at LANES = 2 and from
151,384 to 252,552 at LANES = 1, inside its watchdog of 300,000.

Survivors
---------

We checked each change first on a copy of the RTL with the mutant behind a
plusarg, built with the same simulator options as the sign-off bench and run
on the new cases (outside the repository):

::

    92   pairing: output beat 2 at cycle 54430: expected 000000002021f0298, got 000000002021f0a98
    103  truncation: frame 13 drained from the close queue: RECORDS reads 00000000, expected 00020000
    24   pairing (pairing_rows) and overflow +dense_pairing: BENCH PASS

Mutant 92 lies in one unrolled copy of the read choice, run 0 against run 1.
With it, run 0 is no longer held off by a run 1 with fewer entries, so both
get the grant. The read goes to run 1, and run 0's fetch pointer moves past an
entry that is never read. This needs runs 2 and 3 to be idle, which no earlier
case had while the rings filled. In ``pairing_folds`` run 0 loses the entries
at k = 6, 12 and 18, and the detections at fine bins 24, 48 and 72 leave with
Doppler 21 (0xa98 in the beat above, against 0x298). So the change is a wrong
record and not only a change of timing.

Mutant 103 loads the fourth entry's MARKER_ERRORS in every cycle except that
of its close. The entry keeps the value of the cycle before, which is right,
but then follows the sequencer's count for the next frame, which restarts at
the close. Frame 13 therefore leaves the queue with 0 in place of 2.

Mutant 24 ties the run readiness high in the decision. A probe bound to
``rsp_pair`` counted every cycle in which a fine detection was offered while
some run was not ready. There were none in any run, including
``pairing_dense`` and ``pairing_rows`` with fine detections moved to bins
8j + 3, 8j + 5 and 8j + 7. The reason is the ring's sizing. Every drop test
is (*d* mod 16, 4 *k* + 3) against the walk, so all runs drop in the same
cycle, at most once every four cells, and the walk takes at most a cell a
cycle. After a common drop the four refills are granted in the four cycles
that follow, and the last one is in its slot eight cycles after the drop. By
then that run has dropped once more, and it still holds two entries ahead of
the detection, which is just what readiness asks for. The rings fill about 20
cycles after the fine start, while the walk still waits at (0, 0). So with
the read choice as designed no detection can arrive at a run that is not
ready, and the readiness term is a guard that no input reaches. The margin
is nil in ``pairing_rows``, which is why we keep that case.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Mutant
     - Change
     - Why no functional run shows it
   * - 13
     - a clock gate's ``test_enable`` (SCE) stuck at 0
     - The pin only acts while ``test_mode`` is 1, which is scan. The
       interface requires 0 in operation, and every bench run holds it low.
   * - 17
     - ``u_cfar.rd_valid`` stuck at 1 into the cube's slots 0 and 2
     - It adds cube reads in the CFAR phase at the CFAR's current index.
       Reads do not change the banks. The operand register then also loads
       in cycles without a read of the CFAR's, but the CFAR marks a cell valid
       only at its own arrivals, which follow its own valid reads, and only a
       valid cell enters the window or leaves as a detection.
   * - 24
     - ``&run_ready`` tied high in ``decide``
     - See above. No detection is offered while a run is not ready.
   * - 29
     - ``u_agu.done`` not reset
     - It is a one-cycle pulse copied from ``done_pending``, which is reset.
       During reset the clock runs and loads it with 0 within a cycle. Its
       reader, the sequencer, is held in reset by the same synchronized reset
       in that cycle.

Results
-------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make bench``
     - 12 of 12 runs pass
   * - ``make bench-lanes1``
     - 12 of 12 runs pass
   * - ``make model``
     - 23 of 23 model checks pass
   * - ``signoff run signoff/manakin_rsp.toml --only lock,design,bench``
     - design 14 of 14, bench 16 of 16, all twelve runs in 29.9 s (the
       pairing run in 2.0 s, against 1.5 s in run ``pair_drained_function``)
   * - ``signoff run signoff/manakin_rsp.toml -j 4 --only
       lock,design,bench,coverage,mutants``
     - design 14 of 14, bench 16 of 16 (31.2 s), lines 99.07% and branches 98.24%,
       mutants 26 of 30 over all modules and 20 of 20 in control logic (bars
       26 and 14)

In the sign-off run 92 failed the pairing run and 103 the truncation run, with
the messages seen above (frame numbers moved on by the run's earlier cases):

::

    92   output beat 2 at cycle 110150: expected 000000006021f0298, got 000000006021f0a98
    103  frame 13 drained from the close queue: RECORDS reads 00000000, expected 00020000

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before (``pair_drained_function``)
     - After
   * - 13, 17, 24, 29
     - survived
     - survived, not visible in a functional run
   * - 92
     - survived
     - caught by the pairing run
   * - 103
     - survived
     - caught by the truncation run

Not checked
-----------

The bench was not run on netlists (gatesim), and the IHP bench was not run. The
worst-case argument for mutant 24 rests on the walk taking at most a cell a
cycle and on the probe counts above. It is not a formal proof, and the sign-off
command's own equivalence analysis did not decide it in its time limit. The
pairing run now uses 252,552 of its 300,000 watchdog cycles at LANES = 1.
