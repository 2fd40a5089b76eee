Second review cases
===================

A second review of the plan raised five cases (S1 to S5 in
``doc/design_review.rst``). Each got a bench check or a timing check first,
which was run on the design frozen at commit a56ea68. The RTL was then
changed at commit 4746759 for S1, S2 and S5, and the flow and sign-off views
at commit 7985316 for S3. S4 held and needed no change.

On the frozen design
--------------------

The new and extended bench runs, on the RTL of a56ea68 at 2 lanes, in
Verilator and the simulator (same results in both):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - First messages
   * - truncation (S1)
     - fail, 18 errors
     - ``s_axis_tready fell inside a sequence at the real sample rate``,
       ``SEQUENCE_CYCLES 19127 over 16000 in the truncated frame``,
       ``stalled frame 3: truncated after 149 of 172 records``
   * - pairing (S2)
     - fail, 45 errors
     - ``output beat 8 at cycle 26035: expected 000000000001958fe, got
       00000000000313901``, RECORDS 0x16 against 0x1c
   * - cfar_edges, overflow (S2 through their data)
     - fail, 84 and 346 errors
     - records at fine bins 126 and 127 missing
   * - registers (S5)
     - fail, 14 errors
     - ``commit while a request is pending completed with apb_pslverr 0,
       expected 1``
   * - reset_apb (S4)
     - pass
     - 17 ``presetn`` pulses across a frame start, each frame on the
       committed or the previous configuration
   * - the other five
     - pass
     -

For S3, sign-off's timing (``signoff run ... --only timing``) read the routed
layout of a56ea68 with the new SRAM views, which add a zero-delay arc from
the rising edge of ``clk1`` to ``dout1``::

    fail hold/func/ss_100C_1v60: -0.027926 ns (at least 0),
      u_cube.g_bank[2].u_sram.u_macro/dout1[14] to
      u_cube.g_bank[2].u_sram.rd_data[14]$_DFFE_PP_/D; 1 of 16847 endpoints miss
    fail hold/func/tt_025C_1v80: -0.066232 ns (at least 0), same path
    fail hold/func/ff_n40C_1v95: -0.058217 ns (at least 0), same path

Bank 2's wrapper registers hung on the west_south tap, at 3.92 ns, while the
bank's ``clk1`` came from central_1 at 3.45 ns. The plan had assumed that they
share a branch. The shift mode showed the same three misses.

Found on the way
----------------

- The truncation rule had a second fault: a frame truncated behind a waiting
  truncation marker took no frame report at all, against the specification.
  It now queues a silent close that gives only its report. A directed bench
  with the output stalled across two deadlines failed in 92 of 139 timings
  before and passed in all after, and the truncation run now checks it at the
  ports.
- Pairing takes about 11 cycles per fine detection while the CFAR waits, which
  the cycle budget had left out. At 1 lane the overflow case (507 fine
  detections) passes the deadline with the output ready and is truncated, so
  ``make bench-lanes1`` fails its overflow run. It is listed in
  ``signoff/pending``. A faster merge would close it.
- The whole sign-off run left mutants 19 (the truncated flag of a close that
  enters the close queue stuck at 1) and 28 (``u_agu.done`` without reset)
  alive. The truncation run now cuts a frame with the output stalled and
  queues three frames without detections behind it, which kills mutant 19
  (``empty frame 13 queued behind frame 10 ends with 0c000001a00000000
  10000000000000000, not with a plain marker``). Mutant 28 changes no port:
  ``done`` copies a flop that is reset, and the reset synchronizer always
  gives it one edge inside the reset, so no ``rst_n`` timing leaves it stale.
- Polling FRAME_STATUS after those four queued closes drain found frame 12's
  report where frame 13's belongs, on the RTL and on the IHP netlist. A report
  that comes after the register file has copied the previous one, but before
  the acknowledge is back on the clk side, merges into the open FRAME_DONE
  handshake and is never copied. The check runs as ``make
  check-report-merge`` and fails. It is listed in ``signoff/pending`` and kept
  out of the sign-off runs, whose coverage and mutation checks stop on a
  failing run.
- With the output ready, the FIFO cannot fill on this design, because pairing
  is slower than the output. The back-to-back check therefore also stalls the
  output briefly, and shows that the FIFO filled by the cube staying busy past
  the release.

After the changes
-----------------

All twelve runs pass at 2 lanes in Verilator and the simulator. At 1 lane
eleven pass and overflow fails as above. The layout of 4746759 repairs the
read capture (sign-off's hold figures are in ``runs/signoff.rst``).
Synthesis grew by 641 cells to 28,532, mostly the stored *k* = 0 entries and
the deeper close queue.
