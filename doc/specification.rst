=========================
Manakin-RSP specification
=========================

Manakin-RSP is the radar cube processor of the imaging-radar baseband chip.
One instance serves one receive pair, and the chip has eight. It takes the
two channels' beat samples of a frame, runs range and Doppler transforms in
place in a radar cube of eight SRAM banks, finds targets with an
ordered-statistic CFAR, pairs the fine sequence's detections with the coarse
ones to unfold their velocity, and streams the detections out.

The block was first built on IHP SG13G2 and is ported to sky130hd as a second
source. The sky130 block is closed flat at 80 MHz, with about 38,000 cells and
nine SRAM macros. The IHP build of the same RTL is synthesized only and serves
as the reference, and both must produce the same detection stream cycle for
cycle. The RTL is the same on both kits above a thin kit layer of memory,
clock gate and synchronizer wrappers, chosen at build time by file list.

The waveform is the dual ramp-sequence of "Waveform Design with Dual
Ramp-Sequence for High-Resolution Range-Velocity FMCW Radar" (Section II),
with a modulation-slope reduction factor *K* of four, the same for both
sequences. The coarse sequence sweeps a quarter of the bandwidth with short
ramps, so it sees coarse range over the full velocity span. The fine
sequence sweeps the full bandwidth at the same slope with ramps four times
longer and a quarter as many. It resolves range four times finer at the same
velocity resolution, but its unambiguous velocity span is a quarter as wide.
The coarse Doppler bin of the same target tells which of the four folds the
fine Doppler bin lies in.

The ports, the stream formats and the registers are defined in
``interface.rst``, and the chip team's notes are in ``integration.rst``.


Normal operation
================

Frame
-----

A frame is a coarse sequence, a gap, a fine sequence and a gap. Samples arrive
at 5.12 MS/s per channel, so one input beat (both channels) comes every
80 / 5.12 = 15.625 cycles of clk.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * -
     - Coarse
     - Fine
   * - samples per ramp (range bins, *K*)
     - 32
     - 128
   * - ramps (Doppler bins, *D*)
     - 64
     - 16
   * - ramp period
     - 32 x 15.625 = 500 cycles
     - 128 x 15.625 = 2,000 cycles
   * - sequence
     - 64 x 500 = 32,000 cycles
     - 16 x 2,000 = 32,000 cycles
   * - gap after the sequence
     - 16,000 cycles
     - 16,000 cycles

A frame therefore lasts 96,000 cycles (1.2 ms). Each sequence fills 2,048
cells of two channels, so both fit the same cube, one after the other.

Data flow
---------

A sequence passes through the units in this order:

1. ``rsp_input`` takes each beat, multiplies both channels by the range
   window and writes the two words of the cell into the cube.
2. When a ramp's last word is in, ``rsp_sequencer`` starts its range
   transform. ``rsp_fft_agu`` issues the butterflies, which ``rsp_cube`` reads,
   one ``rsp_butterfly`` per lane computes, and ``rsp_cube`` writes back in
   place. Meanwhile the input writes the next ramp into the other half of the
   banks.
3. After the last ramp's range transform, the AGU runs the Doppler transform
   of each stored range bin. The first Doppler stage applies the Doppler
   window.
4. ``rsp_cfar`` walks the cube one cell a cycle, ranks the power of each cell
   among its neighbours in range and passes detections on with both
   channels' words. The cube is then free for the next sequence.
5. ``rsp_pair`` writes coarse detections into the coarse list (a 256x32
   macro). Fine detections are merged against the list, and each one that
   finds a coarse partner becomes a record with its unfolded Doppler bin.
6. ``rsp_output`` queues the records and sends each as two beats.

The coarse sequence stops after step 5 and leaves only its list. The fine
sequence uses that list and ends the frame. Configuration comes from
``rsp_regs`` on pclk and crosses to clk through ``rsp_cdc``, which also
carries events and the frame report back.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 58 18

   * - Unit
     - Function
     - Cells (estimate)
   * - ``rsp_input``
     - AXI4-Stream slave, marker checks, counters, range window, skid buffer
     - 2,500
   * - ``rsp_sequencer``
     - frame state machine, phase control, truncation, frame report, events
     - 1,000
   * - ``rsp_fft_agu``
     - butterfly addresses, coefficients and issue order
     - 2,000
   * - ``rsp_butterfly``
     - one radix-2 butterfly a cycle per lane (one or two lanes)
     - 5,000 each
   * - ``rsp_twiddle_rom``, ``rsp_window_rom``
     - quarter-wave twiddles, range and Doppler windows
     - 2,000
   * - ``rsp_cube``
     - eight bank wrappers, read and write crossbars
     - 5,000
   * - ``rsp_cfar``
     - power, sorted 16-entry window, threshold, delay line for the values
     - 6,000
   * - ``rsp_pair``
     - coarse list, run rings and one-cycle decision of fine detections,
       fold selection
     - 5,000
   * - ``rsp_output``
     - record FIFO and two-beat AXI4-Stream master
     - 3,000
   * - ``rsp_regs``, ``rsp_cdc``
     - APB3 registers and interrupt, configuration and event crossings
     - 2,500
   * - kit layer
     - ``rsp_sram_512x32``, ``rsp_sram_256x32``, ``rsp_clock_gate``,
       ``rsp_sync``, ``rsp_reset_sync``
     - 500

The estimates add up to about 39,500 cells before scan, clock tree and
repair buffers. ``LANES`` is 2 as planned, and the first synthesis decides it:
we take whichever setting lands nearest 38,000 cells.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Clock
     - Period
     - Source
   * - clk
     - 12.5 ns (80 MHz), 10 ns (100 MHz) in release 1.3
     - chip clock generator, enters at the south-west corner
   * - pclk
     - 25 ns (40 MHz)
     - APB, asynchronous to clk
   * - shift
     - 40 ns (25 MHz) on clk and pclk
     - tester, in shift mode only

The setup uncertainty is 3% of each period and the hold uncertainty 50 ps.
The block has two modes. In functional mode ``test_mode`` and ``scan_en`` are
0. In shift mode both are 1. Scan is full, with eight chains, chains 0 to 6
on clk and chain 7 on pclk, so no chain crosses a domain. Clock gates are
``rsp_clock_gate`` instances in the input window datapath, each lane, the
CFAR, pairing, the output and the register file. ``test_mode`` enables all of
them and bypasses the reset synchronizers. Release 1.2 adds a gate at each
SRAM clock pin of the sky130 build, which follows its port enable in every
mode (see "Clock gates at the SRAM clock pins").

Release 1.3 is the 100 MHz speed grade of release 1.2: the same RTL, pins
and outline in a layout closed at a clk of 10 ns. The cycle behaviour is
unchanged, so every budget given in cycles holds, and every budget given in
ns (the port budgets, insertion delay and skew) stays in ns. The
constraints take the clk period as a parameter (``CLK_PERIOD``), from which
they derive the setup uncertainty, the clk scan port budgets (half a period)
and the one-period bounds on ``rst_n``, the test controls and the clk/pclk
crossings.


Cycle budget
============

A radix-2 transform of *N* points has log2 *N* stages of *N*/2 butterflies.
Each lane does one butterfly a cycle. At 2 lanes both channels of a butterfly
go in the same cycle, and at 1 lane the lane does channel 0 and then
channel 1, so every transform figure doubles.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - 2 lanes
     - 1 lane
   * - coarse range, per ramp: 5 x 16
     - 80
     - 160
   * - fine range, per ramp: 7 x 64
     - 448
     - 896
   * - coarse Doppler: 32 bins x 6 x 32
     - 6,144
     - 12,288
   * - fine Doppler: 128 bins x 4 x 8
     - 4,096
     - 8,192
   * - CFAR, either sequence: 2,048 cells
     - 2,048
     - 2,048

The CFAR reads one cell a cycle, and its row ends cost no cycles. The window
is clamped at both ends of a row, so cells 0 to 8 share the window of cells 0
to 15, and the last eight cells share the window of the last 16. The CFAR
captures the threshold of each of these two windows once, as the window
passes, and goes on inserting one power a cycle across the row boundary. If
it paused instead to fill the window at each row start, a row would cost 16
more cycles, 1,024 in a coarse sequence. The only extra cycles are the read
latency and the drain of the delay line at the end of the sequence, about 20.

**Per ramp.** The range transform of ramp *r* writes only bank half
*r* [0], and ramp *r* + 2 is the next ramp to use that half. Its first beat
comes one ramp period after ramp *r*'s last beat, so the transform must end
within 500 cycles (coarse) or 2,000 cycles (fine). A fine ramp takes 448
cycles at 2 lanes (1,552 to spare) and 896 at 1 lane (1,104 to spare). This
is the figure that RAMP_CYCLES reports, with a limit of 2,000.

**Per sequence.** After a sequence's last beat the block finishes the last
range transform, the Doppler transforms and the CFAR. Everything must end
within the 16,000-cycle gap, because the cube is needed again for the next
sequence.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Sequence
     - 2 lanes
     - 1 lane
   * - coarse
     - 80 + 6,144 + 2,048 = 8,272 (7,728 to spare)
     - 160 + 12,288 + 2,048 = 14,496 (1,504 to spare)
   * - fine
     - 448 + 4,096 + 2,048 = 6,592 (9,408 to spare)
     - 896 + 8,192 + 2,048 = 11,136 (4,864 to spare)

At the radar's rate pipeline fill and drain add 53 cycles to a sequence
and 12 to a range transform (the write-back comes 7 cycles after the last
read). When the ramps come back to back, as from a source that sends a beat
every cycle, the last range transform of a sequence also waits for the one
before, for one transform less one ramp (48 cycles coarse and 320 fine at 2
lanes, 128 and 768 at 1 lane), and 11 cycles more. Counted from the input
taking the sequence's last beat to the cube being free, as SEQUENCE_CYCLES
counts (run ``cycle_budget_5fcbdc8``):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Sequence
     - 2 lanes, radar's rate
     - 2 lanes, back to back
     - 1 lane, radar's rate
     - 1 lane, back to back
   * - coarse
     - 8,272 + 53 = 8,325
     - 8,325 + 48 + 11 = 8,384
     - 14,496 + 53 = 14,549
     - 14,549 + 128 + 11 = 14,688
   * - fine, quiet
     - 6,592 + 53 = 6,645
     - 6,645 + 320 + 11 = 6,976
     - 11,136 + 53 = 11,189
     - 11,189 + 768 + 11 = 11,968
   * - RAMP_CYCLES (fine)
     - 448 + 12 = 460
     - 460 + 320 + 11 = 791
     - 896 + 12 = 908
     - 908 + 768 + 11 = 1,687

The run measured every figure of the table but the fine sequence at the
radar's rate, which SEQUENCE_CYCLES does not show (it reports the longer
sequence) and which is derived with the same 53 cycles. SEQUENCE_CYCLES has a
limit of 16,000 and RAMP_CYCLES one of 2,000. Note that the coarse sequence
at 1 lane keeps 1,451 cycles (9%) in hand at the radar's rate, and would
keep only about 430 (3%) if the CFAR paused at each row start. The
``make bench-lanes1`` run measures it.

Pairing runs beside the fine CFAR and decides each detection in the cycle
in which the CFAR offers it, so with the output ready it adds no cycles until
records come faster than the output sends them. The output sends a record
every two cycles and its FIFO takes 16, so a fine frame of *P* records keeps
the CFAR walking for at most 2,048 + 2 *P* cycles. Where the records are
spread over the frame the walk stays near 2,048 cycles. Where they cluster,
it grows by about twice the records of the densest stretch less the length
of that stretch. For example, when run 0 holds every *k* of rows 0 to 7 and
every fine cell of those rows is detected, the 1,024 records fall in 1,024
cells and the walk takes 3,067 cycles.

A quiet fine frame at one beat per cycle, the fastest input, keeps the cube
6,976 cycles at 2 lanes and 11,968 at 1 lane (table above). At 1 lane the
fine frame against the 15,900-cycle deadline is:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Fine frame at 1 lane, back to back
     - Cycles
     - To spare
   * - quiet
     - 11,968
     - 3,932
   * - overflow case (507 detections, 257 records)
     - 11,968, at most 11,968 + 514 = 12,482
     - 3,932, at least 3,418
   * - most records a frame can have (1,280)
     - at most 11,968 + 2,560 = 14,528
     - at least 1,372

In the overflow case the records are spread, and 257 records need 514 cycles
of output, well under the 2,048 of the walk. The ``make bench-lanes1`` run
``pair_bench`` (``runs/pair_merge.rst``) shows it: the overflow run passes
and ends 12 cycles after the run with an empty frame. The bound
2,048 + 2 *P* charges every output cycle to the CFAR, as if the FIFO were
always full. A fine frame has at most 1,280 records, because each of the 256
coarse list entries pairs with at most five fine bins of one row, so the
bound is at most 11,968 + 2 x 1,280 = 14,528 at 1 lane and
6,976 + 2,560 = 9,536 at 2 lanes. Both meet the deadline, so no fine frame
is truncated with the output ready at either lane count. The output runs
after pairing and does not hold the cube.

Radar cube
==========

Bank mapping
------------

A cube word is one channel's complex sample, ``{Q[15:0], I[15:0]}``. A cell
has an 11-bit index *i* = {ramp, bin}, which is {ramp[5:0], bin[4:0]} in the
coarse sequence and {ramp[3:0], bin[6:0]} in the fine one. The word of
channel *c* of cell *i* is stored in

- bank {*c*, *p*, *x*} = 4 *c* + 2 *p* + *x*, where *p* is the XOR of all 11
  bits of *i* and *x* is ramp[0],
- at the 9-bit address {ramp[5:1], bin[4:1]} (coarse) or {ramp[3:1],
  bin[6:1]} (fine).

ramp[0] is *x* and bin[0] can be recovered from *p*, so the mapping is one to
one and each bank holds 512 words of a sequence. Input sample *n* of
ramp *r* goes to cell {*r*, *n*} of both channels.

The two operands of a radix-2 butterfly differ in a single index bit, so
they differ in *p*. The two channels differ in *c*. At 2 lanes, lane 0 takes
channel 0 and lane 1 channel 1 of the same butterfly, so the four reads of a
cycle fall in four different banks, and so do the four write-backs.

For example, take the coarse range transform of ramp 5, stage 0, butterfly
*m* = 3, which pairs bins 3 and 19:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Operand
     - Index *i*
     - *p*
     - Banks (ch 0, ch 1)
     - Address
   * - *a*: bin 3
     - 163 = 0b000_1010_0011
     - 0 (four ones)
     - 1, 5
     - 33
   * - *b*: bin 19
     - 179 = 0b000_1011_0011
     - 1 (five ones)
     - 3, 7
     - 41

Ramp 5 is odd, so *x* = 1 and all four banks (1, 3, 5 and 7) lie in the odd
half. In a fine Doppler transform the operands differ in a ramp bit instead.
Stored bin 37, stage 0, butterfly *m* = 2 pairs ramps 2 and 10 (indices 293
and 1,317, parities 0 and 1) and reads banks 0, 2, 4 and 6.

Consecutive ramps lie in opposite halves (*x*). While the range transform of
ramp *r* reads and writes half *r* [0], the input writes ramp *r* + 1 into
the other half, so at the radar's rate the two do not compete for a write
port. The input and the transforms meet only when a source runs two ramps
ahead, and the transform's write goes first.

Banks and crossbars
-------------------

Each bank is a 1R1W macro behind ``rsp_sram_512x32``. On sky130 this is
``sky130_sram_2kbyte_1rw1r_32x512_8`` with port 0 for writes and port 1 for
reads. Its read data appears after the falling edge, and the wrapper
registers it at the next rising edge. On IHP it is
``RM_IHPSG13_2P_512x32_c2_bm_bist`` with port A for writes and port B for
reads, registered in the same way. Both wrappers therefore give read data
from a register one cycle after the address. The register loads only in the
cycle after a read, so the data holds until the next read on both kits. This
matters because the sky130 macro's output goes unknown after each rising edge
while the IHP macro's holds.

The read crossbar has four 32-bit operand ports, one per (channel, parity),
each a 4:1 multiplexer. The write crossbar feeds each bank from its lane's
result or from the input's skid buffer. The CFAR uses read slots 0 and 2 for
the two channels of its cell.


Clock gates at the SRAM clock pins
----------------------------------

Release 1.2 gates the clock of each sky130 macro port. The two wrappers in
``rtl/kit/sky130_gated`` have the same ports and read data register as
release 1.1's, and each adds two ``rsp_clock_gate`` instances. ``u_write_gate``
drives ``clk0`` and is enabled by ``wr_en``, and ``u_read_gate`` drives ``clk1``
and is enabled by ``rd_en``, the signals that drive ``csb0`` and ``csb1``. A
port's clock pin therefore pulses only in the cycles whose enable is high,
which are the only cycles in which the macro acts on that port. The chip
selects stay as they were. Release 1.2's file list picks these wrappers, and
the IHP kit layer, the RTL above the kit layer and releases 1.0 and 1.1 keep
their files.

A gate's latch is open while clk is low, so the enable must be settled at the
rising edge, as ``csb`` must. This is the gate's setup check (the gating
check of sign-off) against the gate's own clock pin, which comes about
0.35 ns before the macro pin at ss_100C_1v60. The enables come from
registers, so a read in the first cycle after reset, a read right after a
write to the same bank and a read and a write in one cycle behave as in
release 1.1. If a read enable missed the gate's setup, the macro would not
see the read and ``rd_data`` would load the previous read's word, with no
unknown value in simulation, so only the timing check guards that path.

With ``clk1`` gated the macro's data no longer goes unknown after every rising
edge, only after the rising edge of the next read. The read data register
still loads only in the cycle after a read, and the capture is timed against
that next read's edge, which comes at the same edge as the capture when
reads follow each other.

The test enable of these 18 gates is tied low, because the wrappers have no
test input and the RTL above them does not change. In shift and in capture
the macro clock pins pulse in exactly the cycles whose shifted enable is high,
which are the cycles in which release 1.1's macros acted, since ``csb``
follows the same enable. The macros are on no chain, and their contents are
undefined after a scan test in both releases.

The gates save the energy that the macros' Liberty views charge for each
clock edge. Those views charge a deselected edge like a selected one, so the
saving is what the typical view counts, and the silicon saving is smaller by
what the macro's own chip select already gates inside it.

Butterfly pipeline and hazards
==============================

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Stage
   * - 0
     - bank captures the read address from the AGU
   * - 1
     - read data registered in the bank wrapper
   * - 2
     - crossbar output registered at the operand port
   * - 3, 4
     - two multiply stages (twiddle or window)
   * - 5
     - add, subtract, halve, round and saturate
   * - 6
     - write crossbar registered
   * - 7
     - bank captures the write

A write captured at edge 7 is seen by a read sampled at edge 8 or later. A
read of a word must therefore be issued at least 8 cycles after the read
whose write-back produces it. This rule also keeps a read and a write of one
address apart, because the only read that could meet a write-back at its
edge is a consumer of that write.

In the issue order (stage by stage, butterflies by group and then by index)
the shortest distance between a read and the read that produced its word is a
quarter of the transform length:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Transform
     - 2 lanes
     - 1 lane
   * - 16 points, one at a time
     - 4
     - 8
   * - 16 points, interleaved in pairs
     - 12
     - 24
   * - 32 points
     - 8
     - 16
   * - 64 points
     - 16
     - 32
   * - 128 points
     - 32
     - 64

At 2 lanes a stage of a 16-point fine Doppler transform takes only 8 cycles,
which is too short. The AGU interleaves two transforms stage by stage (bin
*b0* stage *s*, bin *b1* stage *s*, *b0* stage *s* + 1, and so on). For
example, stage 1 of *b0* first reads positions 0 and 4, and position 4 came
from stage 0's fifth butterfly, 16 - 4 = 12 cycles earlier. The pairs give
at least 12 cycles. The reference model assumes that a write-back takes at
most 9 cycles, and ours takes 7, two fewer.
The 32-point coarse range transform meets the rule with no cycle to spare,
so it needs no stall either. The AGU interleaves the fine Doppler
transforms at both lane counts, to keep one issue order.


Arithmetic
==========

All arithmetic is bit exact, and the reference model and the RTL must agree.

**Formats.** Samples and cube words are 16-bit two's complement per
component. Coefficients (twiddles and windows) are Q2.14, in which 1.0 is
16,384. We use

- mulround(*x*, *w*) = (*x* *w* + 8192) >> 14, with an exact product and an
  arithmetic (floor) shift,
- sat16(*x*) = min(max(*x*, -32768), 32767).

Every rounding of a real value below is floor(*v* + 0.5), not rounding to
even.

**Windows.** All windows are Hann windows sampled at the half-sample
points, *w_N* [*n*] = floor(16384 sin^2(pi (*n* + 0.5) / *N*) + 0.5) for
*n* = 0 to *N* - 1, with no zero at either end. The range windows have *N* = 32 (coarse) and 128 (fine),
the Doppler windows 64 (coarse) and 16 (fine). The input applies the range
window to sample *n* of each ramp, I' = sat16(mulround(I, *w_K* [*n*])), and
Q' likewise.

**Twiddles.** The table holds W_128^k for k = 0 to 63, with
re = floor(16384 cos(2 pi k / 128) + 0.5) and
im = floor(-16384 sin(2 pi k / 128) + 0.5). A quarter-wave table of 33
cosines serves all 64, because sin(2 pi k / 128) = cos(2 pi (32 - k) / 128).
An *N*-point transform uses W_N^e = W_128^(e x 128 / *N*).

**Transforms.** Both transforms are in-place radix-2 decimation in time, with
natural order in and bit-reversed order out, multiplying before the add.
Stage *s* (0 to L - 1, with L = log2 *N*) has span *t* = *N* >> (*s* + 1) and
groups *g* = 0 to 2^s - 1, each with butterflies *m* = 0 to *t* - 1. A
butterfly pairs positions *a* = 2 *g* *t* + *m* and *b* = *a* + *t*, with
twiddle W = W_128^(bitrev_s(*g*) x 128 >> (*s* + 1)), where bitrev_s
reverses the *s* low bits (stage 0 has W = 1). After the transform, position
*j* holds frequency bin bitrev_L(*j*).

The range transform of ramp *r* works on the positions {*r*, bin}. The
Doppler transform of stored bin *b* works on the positions {ramp, *b*}, and
its stage 0 runs in window mode with the Doppler window of each operand's
ramp. Stage 0 has a twiddle of 1, so its multipliers are free to apply the
window, and the Doppler window costs no pass of its own.

**Butterfly, twiddle mode.** With operands *u*, *v* and twiddle (*wr*, *wi*):

- *pr* = *vr* *wr* - *vi* *wi*, *pi* = *vr* *wi* + *vi* *wr*,
- *t* = ((*pr* + 8192) >> 14, (*pi* + 8192) >> 14),
- *a'* = *u* + *t*, *b'* = *u* - *t*, exact per component.

**Butterfly, window mode** (first Doppler stage only), with *wa* and *wb* the
Doppler window values of the ramps at positions *a* and *b*:

- *u'* = (mulround(*ur*, *wa*), mulround(*ui*, *wa*)), *v'* likewise with
  *wb*,
- *a'* = *u'* + *v'*, *b'* = *u'* - *v'*.

**Halving and saturation.** In both modes a stage that halves takes
*y* = (*x* + 1) >> 1 per component, and otherwise *y* = *x*. The result is
sat16(*y*). SCALING.RANGE_HALVE bit *s* selects halving for range stage *s*,
and SCALING.DOPPLER_HALVE bit *s* for Doppler stage *s*. Halving at all
stages, the reset value, scales an *N*-point transform by 1/*N*, so a
full-scale tone stays in range. Each stage that does not halve needs one more
bit of headroom, and whatever exceeds it saturates.

**Logical order.** Range bin *k* lies at stored bin bitrev_log2K(*k*) and
Doppler bin *d* at stored ramp bitrev_log2D(*d*). The CFAR's addressing
undoes both, so everything after the CFAR sees logical bins.


CFAR
====

**Power.** The power of a cell is P = \|I0\| + \|Q0\| + \|I1\| + \|Q1\| over
the words of both channels. It is exact and at most 4 x 32,768 = 131,072, so
it fits 18 bits, and we carry 20. We call it power although it is a sum of
magnitudes, because it needs no multiplier.

**Order.** The CFAR walks the rows in logical Doppler order *d* = 0 to
*D* - 1 and the cells of a row in logical range order *c* = 0 to *K* - 1.
Detections leave in that (*d*, *c*) order.

**Window and row edges.** The reference window of cell *c* is the 16 cells
*s* to *s* + 15 of the same row, with *s* = min(max(*c* - 8, 0), *K* - 16).
It is centred as *c* - 8 to *c* + 7 inside the row, is clamped at both ends,
and always contains *c*. Range does not wrap. In a coarse row (*K* = 32):

- cells 0 to 8 use cells 0 to 15,
- cell 20 uses cells 12 to 27,
- cells 24 to 31 use cells 16 to 31.

**Threshold.** *R* is the value at position RANK (0 = smallest) of the 16
powers sorted in ascending order. The threshold is
T(*R*) = max(FLOOR, *R* + ((*R* x SCALE) >> 4)), a factor of 1 + SCALE/16 on
the ranked value. FLOOR is CFAR_FLOOR in the coarse sequence and
CFAR_FLOOR_FINE in the fine one (release 1.1). The CFAR takes the floor of
its sequence into a register of its own when it starts, so the compare path is
the same as with one floor. The cell is a detection when P(*c*) > T(*R*), strictly. A
detection carries *c*, *d*, P(*c*) and both channels' words of the cell,
which travel with it through a delay line, so nothing after the CFAR reads the
cube.

**Ranking the cell under test (finding R3).** The usual OS-CFAR leaves the
cell under test out of its reference. A window that leaves it out changes
two cells a step, while the sorted array can insert one power a cycle. Ours
contains the cell, so each step moves it by one cell. This gives the same
decision as ranking among the 15 other cells of the window, because the
scale factor is at least 1.0 (SCALE is unsigned), so T(*x*) >= *x*. Let *R'*
be the value at position RANK of the 15 other cells (RANK <= 14).

- If P(*c*) > *R*, the cell sorts above position RANK, so positions 0 to RANK
  hold the same values with and without it, and *R* = *R'*. Both thresholds
  are equal and so are the decisions.
- If P(*c*) <= *R*, removing one entry from a sorted list can only raise the
  value at a fixed position, so *R'* >= *R* >= P(*c*). Both thresholds are at
  least P(*c*), and neither decision detects.

At RANK 15, *R* is the largest power of the window, which is at least
P(*c*), so no cell is ever detected.


Coarse list and pairing
=======================

**Coarse list.** Coarse detections are written to the 256x32 list in CFAR
order as {1'b0, P[19:0], *d* [5:0], *k* [4:0]}. Detections past 256 are
dropped. COARSE_COUNT counts them all, and LIST_OVERFLOW is raised. The list
holds four runs, one per fold *q* = *d* >> 4, each sorted by
(*d* mod 16, *k*). The start of each run is recorded.

**Pairing rule.** Both sequences have the same slope and sample at the same
rate, so a target has the same beat frequency in both. The fine ramp holds
four times as many samples, so its bins are four times narrower, and coarse
bin *k* lies at fine bin 4 *k*. A
target's coarse peak lies at the nearest coarse bin, not at *f* / 4 rounded
down. A fine detection (*df*, *f*, P) therefore pairs with each kept coarse
entry that has (*d* & 15) = *df* and \|4 *k* - *f*\| <= 2. Ties take both
neighbours. For example, *f* = 23 pairs only with *k* = 6, and *f* = 22 with
*k* = 5 or 6.

**Wrap at the row end.** The samples are complex, so both spectra are
circular and coarse bin 0 is also coarse bin 32, at fine bin 128. A target at
fine bin 127 lies a quarter of a coarse bin below it, and its coarse peak is
at *k* = 0, not at *k* = 31 (4 x 31 = 124 is three fine bins away). The rule
therefore also pairs a fine detection with the entry at *k* = 0 when
\|128 - *f*\| <= 2: *f* = 127 pairs with *k* = 0, and *f* = 126 with *k* = 31
and *k* = 0. No other fine bin reaches across the wrap (finding S2).

**Fold.** A fine detection without a partner is dropped and counted in
FINE_COUNT but not in PAIRED_COUNT. Otherwise the partner with the largest
coarse power sets the fold *q* (ties go to the lowest *q*, then the lowest
*k*), and the record carries range *f*, Doppler *df* + 16 *q*, the fine power
P and both channels' words. For example, a fine detection at *df* = 5,
*f* = 22 with coarse entries (*d* = 37, *k* = 5, P = 900) and (*d* = 21,
*k* = 6, P = 1,200) takes *q* = 21 >> 4 = 1 and leaves with Doppler bin 21.

**Merge.** Fine detections come in (*df*, *f*) order and each run is sorted
by the key (*d* mod 16, 4 *k* + 2), so the list is read as a four-way merge.
An entry whose key is below (*df*, *f*) is behind the detection. It cannot
match this or any later fine detection, except that an entry at *k* = 0 still
matches *f* = 126 and 127 of its row. Each run keeps its next entries in a
small ring of registers and drops behind entries while the CFAR walks, so
the entries that a detection can match are already in the ring when it
comes. Every ring entry is compared with the detection at once, and the
detection is decided in the cycle in which the CFAR offers it.

**Run rings.** Each run has a ring of four slots with head and tail pointers
and a valid bit per slot. A slot holds the entry's power, *d* mod 16 and *k*
(29 bits) and a stronger bit, set at the fill when the entry's power is above
that of the run's previous fill in the frame. Each slot has its own clock
gate, as in the output FIFO, so it loads only at its fill. The list gives one
read a cycle. Each cycle the run with the fewest entries, reads in flight
included, gets the read if it has fewer than four and its fetch pointer is
below its run end (ties go to the lowest run). The fetch pointer moves in
the cycle of the choice, so the next cycle's choice and its run-end test
already see the new address. A pointer that moved a cycle later would let a
run that gets reads in consecutive cycles read one address twice. With the
list (*d* = 0, *k* = 5, P = 10), (0, 6, P = 90), (16, 5, P = 50) that reads
address 1 twice, and a fine detection at (0, 22) leaves with Doppler bin 16
instead of 0. The entry is in its slot four cycles after the read is chosen,
so up to three reads are in flight.

**Advance.** The CFAR shows the cell it will output next (``walk_doppler``,
``walk_range``). A detection that the CFAR offers lies at the cell before
it, and every later one lies after that. Each cycle every run therefore
drops the valid slots whose entry is behind that cell, which is the test
(*d* mod 16, 4 *k* + 3) < (``walk_doppler``, ``walk_range``) with the 6-bit
walk row. Nothing is behind at (0, 0), where the walk waits about 23 cycles
after the fine start, and everything is behind at (16, 0), after the last
cell. Note that the cell before the walk position must not be formed by a
13-bit decrement, which turns (0, 0) into (63, 127) and drops every entry.
The dropped slots are the front of the ring, so the head moves on by their
number (zero to four). A dropped entry at *k* = 0 becomes the run's wrap
entry with its row (the later one if two drop together), and it is compared
as 4 *k* = 128. A run drops at most one entry every four cells, because its
keys within a row are four fine bins apart and a row change drops nothing.
The walk takes at most one cell a cycle, so the four runs need at most one
read a cycle, which is what the port gives. Four slots suffice: a decision
needs two, and the other two cover the four-cycle read latency plus up to
three cycles behind the other runs' reads, in which a run drops at most two
entries.

**Decision.** A run is ready for a detection when at least two of its valid
slots are not behind it, or when it holds all its remaining entries. A run
holds them when its fetch pointer is at the run end, no read of it is in
flight, and it had no fill in the cycle before. The last condition gives a
final entry at *k* = 0 its cycle to drop to the wrap entry before a detection
at *f* = 126 or 127 is decided against it. An empty run is always ready and
is never read. A behind entry never matches, so every valid slot is tested
at once for the same row and \|4 *k* - *f*\| <= 2, which holds for
*k* = (*f* + 2) >> 2 and, when *f* + 2 is a multiple of four, for the *k*
below. At most two slots of a run match, and they hold consecutive entries
of the run in neighbouring slots, so the stronger bit of the later one picks
between them without a comparator. The wrap entry matches when its row is
*df* and *f* >= 126, and one comparator takes it if it is stronger than the
near entry. Across the runs, six comparators compare every pair of run
powers at once, and a later run wins only with a strictly larger power, so
ties go to the lowest *q*. Within a run the lowest *k* needs no rule, because
every entry of a run gives the same fold. The records, their order and their
fields are the same as before, and the reference model does not change.

**Handshake and output.** During a fine sequence ``det_ready`` is high when
every run is ready and, for a detection with a partner, the held record can
move out (no close waits at the head of the close queue, and no record is
held or ``rec_ready`` is high). In the cycle of the handshake the record is
loaded into the held record and FINE_COUNT and PAIRED_COUNT count, so a fine
detection costs one cycle and pairing keeps up with the CFAR at one
detection a cycle. A coarse entry costs one list read and no merge cycle.
The CFAR waits only while a run is not ready or the output FIFO is full, and
each wait costs it about four more cycles to restart its reads. After the
fine start the rings fill in about 20 cycles, while the walk still waits at
(0, 0). Records now come faster than the output sends them (one every two
cycles), so a stretch in which more than half of the cells pair fills the
FIFO with the output ready, and the CFAR then runs at the output's rate. The
held record, the last flag and the close queue work as before.

**Close, truncation and reset.** ``cfar_done`` follows the last handshake,
so the close takes final counts. An abort closes the frame as truncated in
its own cycle, and a detection offered in that cycle is not taken. Reads in
flight are discarded at every close. The fine ``cfar_start`` clears the
rings, the wrap entries and the reads in flight and sets each fetch pointer
to its run start. ``rst_n`` clears the ring pointers and valid bits, the
reads in flight, the fetch pointers, the wrap entries' valid bits, the held
record's valid bit and the close queue. The slot data, the wrap data and the
list are not cleared, because every use of them is gated by a valid bit that
is.

**Close queue.** Each close waits in a queue of four entries until its last
record or marker moves out, and the frame report is taken from the head as
it leaves. An entry holds the frame number, the truncated and silent flags,
the three detection counts and the sequencer's measurements of the frame
(MARKER_ERRORS, SEQUENCE_CYCLES and RAMP_CYCLES), 90 bits in all. The
sequencer hands its measurements over at the close and starts the next
frame's there, so a frame whose close waits behind a stalled truncation
marker still reports its own sequences. A close from a finished CFAR comes
one cycle before the cube is free, so it takes the sequence count that the
next cycle will hold, and SEQUENCE_CYCLES still ends in the cycle in which
the cube is free. A close from an abort comes in that cycle. The
measurements add 176 registers and about 650 cells (run
``pair_drained_synth``).

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Register
     - Bits
     - Function
   * - run slots
     - 16 x 30
     - power, *d* mod 16, *k* and stronger bit, four per run
   * - ring pointers and valid bits
     - 4 x 9
     - head, tail, four slot valid bits and a bit for a fill in this frame
   * - reads in flight
     - 4 x 3
     - valid and run of each read stage: issued, in the list, filling, and
       filled a cycle ago
   * - read address
     - 8
     - list address of the issued read
   * - wrap entries
     - 4 x 25
     - row, power and valid
   * - fetch pointers
     - 4 x 9
     - next list address of each run

The head and next entries, the merge state, the selected run and the best
match go. Synthesis of the block (run ``pair_synth``) counts 255 more
registers and about 1,900 more cells than before, and ``rsp_pair`` alone
comes to about 4,800 cells. ``rsp_cfar`` gains two outputs, which are its
output-stage registers:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Port
     - Bits
     - Function
   * - ``walk_doppler``
     - 6
     - Doppler bin of the cell the CFAR outputs next
   * - ``walk_range``
     - 7
     - range bin of the cell the CFAR outputs next

The longest path runs from the CFAR's ``det_doppler`` and ``det_range`` in
the central channel, about 1.1 mm to pairing, through the slot compares, the
stronger-bit pick, the wrap comparator and the six run comparators to the
held record's fold bits. After synthesis it takes 8.8 ns at ss_100C_1v60
from register to register with ideal clocks. The wire over 1.1 mm adds about
0.7 ns and the clock skew up to 0.6 ns, so the path needs about 10 ns of the
12.1 ns that the setup uncertainty leaves. ``det_ready`` returns over the
same distance to the CFAR's step gate and needs only the key compares, about
4.5 to 5 ns. The decision must be timed in every layout run. If it is too
long there, a one-entry input register in ``rsp_pair`` cuts the inbound leg.
It adds a cycle of latency, and the CFAR must then not finish until that
register is empty.

Output and back-pressure
========================

Both channels' words of a detection travel with it from the CFAR, so the
cube is free as soon as the CFAR ends, whatever the output does. Records wait
in a FIFO of at least 16 records, and when it is full, pairing and the CFAR
wait. A source at the radar's rate starts the next sequence 16,000 cycles
after the fine sequence, so the fine CFAR has a deadline just before that. If
it has not finished 15,900 cycles after the fine sequence's last beat, the
frame is truncated, whether the CFAR is waiting or walking, and the input goes
on (findings R4 and S1). A start beat that comes earlier waits. A deadline
and not the start beat decides, because a late CFAR that is running again
once the output drains would still hold a real-rate source, while a source
that sends one beat per cycle would see its frames cut at the first brief
FIFO-full with most of the gap left. ``interface.rst`` gives the exact rule.


Clock-domain crossings
======================

Only ``rsp_cdc`` and the reset synchronizers cross between clk and pclk. Every
single-bit crossing goes through ``rsp_sync`` (two flops).

**Configuration.** Software writes SCALING, CFAR_CONTROL, CFAR_FLOOR and
CFAR_FLOOR_FINE and then commits.

1. On pclk, a holding copy of the four registers follows them at each edge
   while no handshake is open (req = 0 and the synchronized ack = 0) and the
   synchronized ``presetn`` is released. ``presetn`` does not clear it.
2. COMMIT raises req, which freezes the holding copy.
3. On clk, at a frame start, if the synchronized req is 1 and ack is 0, the
   shadow loads the holding copy and ack rises (CONFIG_LOADED).
4. When the synchronized ack rises, req falls. When the clk side sees req
   fall, ack falls. The request counts as pending until the pclk side sees
   ack fall, or until ``presetn``. The ack synchronizer is not reset, so a
   commit made after ``presetn`` while the old ack is still high waits for it
   to fall before req rises.

The holding copy is stable from at least two clk edges before the clk side
can sample it until the handshake has closed, so its 65 bits (45 in release
1.0) cross without
synchronizers. The constraints bound every path between the two clocks to
one clk period (12.5 ns, or 10 ns in release 1.3) and drop its hold check,
with this as the reason.
The bound keeps the skew across a bus well below the two-flop delay of the
handshake that holds it. The shadow resets with ``rst_n`` to the
registers' reset values, and a frame uses it for all its processing.

**Events.** FRAME_DONE, MARKER_ERROR, LIST_OVERFLOW, TRUNCATED and
CONFIG_LOADED each have a four-phase handshake. The clk side raises a level,
the pclk side sets the IRQ_STATUS bit at the synchronized rising edge and
raises its acknowledge, and both return to zero in turn. An event that comes
while the handshake is open, even before the pclk side has answered, is kept
and sent with a new handshake once the open one has closed. The clk side
cannot tell whether the pclk side has already taken the open event until the
acknowledge arrives, so an event is never merged into an open handshake.
Events kept during one handshake go out together. The pclk side's
synchronizers and acknowledges are not cleared by ``presetn``, so an event
already taken is not taken again after the reset, and one still in flight
arrives after the release.

**Frame report.** At a frame end the clk side takes a snapshot of the counts,
the frame number and the truncated flag (89 bits) and raises FRAME_DONE. The
pclk side does not read the snapshot itself, because frame closes that drain
back to back from the pairing close queue change it every few cycles.
Instead, ``rsp_cdc`` loads a report hold from the snapshot at the clk edge
that raises a FRAME_DONE request, and the pclk side copies the hold at the
edge that sets the status bit. The hold changes only when a new FRAME_DONE
handshake opens, so, like the configuration's holding copy, it is stable from
two pclk edges before the copy until the handshake has closed, also when
``presetn`` delays the copy. A frame that ends during the handshake leaves
its report in the snapshot, where a later one replaces it, and the newest
goes out with the next handshake. FRAME_COUNT therefore counts the reports
that cross, not the frames.

**Synchronizer MTBF.** On the clk side seven synchronizers resolve
asynchronous levels: the configuration request, the five event acknowledges
and the clk reset synchronizer. The layout makes their flops ``sdfrtp_1``
scan flops. The resolution time is the clk period less the first stage's
clock-to-output, the second stage's setup, the setup uncertainty and 0.1 ns
of skew between the two stages. The capture window is the setup plus the
hold of the second stage. We take the larger figure of each from the slow
Liberty (ss_100C_1v60), which widens the window. The resolution constant tau
is not in the Liberty. We assume 0.1 ns, about twice the delay of a
``inv_1`` driving four of its kind at ss, and give the largest tau at which
the chip still meets an MTBF of 1,000 years. A level toggles at most at
5 MHz, the rate of back-to-back four-phase handshakes, and a chip holds
8 x 7 = 56 such synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - clk period
     - clock to Q
     - setup
     - hold
     - resolution
     - chip MTBF at tau 0.1 ns
     - largest tau
   * - 12.5 ns
     - 0.589 to 0.659 ns
     - 0.650 ns
     - -0.192 ns
     - 10.72 ns
     - 1e32 years
     - 0.266 ns
   * - 10 ns (release 1.3)
     - 0.589 to 0.659 ns
     - 0.650 ns
     - -0.192 ns
     - 8.29 ns
     - 2.5e21 years
     - 0.204 ns

At 10 ns the resolution time falls by 22%, and tau may be twice the assumed
value before the goal is missed. ``make r13-check-mtbf``
(``scripts/sync_mtbf.py``) reads the cells from the routed netlist, works
out these figures from the Liberty and fails if the largest tau falls below
the assumed one. The table comes from its runs on the release 1.3 netlist.


Resets
======

Both resets are asserted asynchronously and released through
``rsp_reset_sync``, which releases on the second edge of its clock. Every
unit takes the synchronized reset of its domain as an asynchronous clear.
Because the port flops are cleared by the synchronized reset, no port accepts
a transfer while the logic behind it is still held.

**rst_n alone** returns the clk domain to idle. The sequencer, input, AGU,
CFAR, pairing and output FIFO clear, so the frame in progress is abandoned
and a record being sent is cut. The shadow takes the reset values and the
frame number restarts at 0. The event levels and ack clear, so the reset
itself sends no event, and an open configuration request stays open on the
pclk side and is loaded at the next frame start. The cube and the coarse list
are not cleared, because the next frame writes them before it reads them.

**presetn alone** clears the registers, IRQ_STATUS, IRQ_ENABLE, the report
registers, req and ``irq``. The clk domain runs on with its shadow. The
holding copy is not cleared, for two reasons found in review (finding R5):
a value that an asynchronous clear catches halfway could be loaded, and a
load held back by the reset could slip into the middle of a frame. After the
release the holding copy follows the reset registers again. A request that
was open is cancelled unless already loaded, and events in flight are
delivered after the release.

The clk side sees the cancelled request only through its synchronizer, so a
frame start shortly after ``presetn`` falls can still load the holding copy
(finding S4). The copy is stable until then. ``presetn`` clears req at once,
and the clk side can load for at most three more clk edges, 37.5 ns, one of
them for a first stage that resolves late. The copy first follows the
registers at the third pclk edge after ``presetn`` rises, at least 50 ns after
it fell, because the synchronized release comes at the second edge and the
copy's enable includes it. An assertion in ``rsp_cdc`` checks at every clk
edge at which a load can happen that the copy does not change.

**Both together**, as at power-up, reset everything. The holding copy is then
unknown until it first follows the registers, a few pclk edges after the
release, but nothing samples it before a commit.

``interface.rst`` lists what each reset shows at the ports.


Floorplan
=========

The outline, banks, channels and regions below are those of release 1.0's
final layout (``make layout-gds`` on commit 3a34efb). ECO 1 changes that
routed database in place and keeps its floorplan, so they hold for release
1.1 as well. The built cell area and utilization are those of the ECO 1
layout (``make layout-eco1`` on commit cf1a05d), measured by
``scripts/utilization.tcl``.

**Outline.** Utilization counts standard cells, tap cells and macros over the
core, as the placer's area report does, and is held at 45%.
``flow/floorplan.tcl`` derives the core from the synthesized netlist, so the
outline follows the netlist and is never typed in:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Area
   * - synthesized cells (8,258 flops)
     - 344,624 um2
   * - growth of the scan swap, flop by flop
     - 51,757 um2
   * - a fifth of the synthesized cells, for repair and clock cells
     - 68,925 um2
   * - eight banks (683.10 x 416.54 um) and the list (479.78 x 397.50 um)
     - 2,467,020 um2
   * - tap cells, one per 28 um of free row
     - 1.64% of the free core

The core is then (465,306 + 2,467,020 x 0.9836) / (0.45 - 0.0164) = 6.67 mm2.
Rounded to whole rows and sites at 3:2 this is 775 rows of 6,874 sites,
3,162.04 x 2,108.00 um (6.666 mm2). The die adds 4 rows (10.88 um) at the
north and south and 24 sites (11.04 um) at the east and west, which makes it
3,184.12 x 2,129.76 um. Built, release 1.0 held 503,149 um2 in 43,335
cells and 67,267 um2 in 53,762 tap cells, so utilization was 45.57%. The ECO
1 layout holds 507,926 um2 in 43,761 cells with the same taps, so utilization
is 45.64%. The cells grew 9% past the allowance, and the utilization check
allows 45% +- 2%.

**Banks.** The eight banks stand at the east in two columns of four, one
column per channel. In R0 a bank's read data (``dout1``) leaves its north
edge and its write data (``din0``, ``wmask0``) enters its south edge. The read
port's other pins lie within 97 um of the east corners: ``clk1`` and
``addr1[0:1]`` on the north edge, ``addr1[7:8]`` on the south edge, and
``addr1[2:6]`` and ``csb1`` on the east edge. The write port's clock, enables
and upper address bits (``clk0``, ``csb0``, ``web0``, ``addr0[2:8]``) are on
the west edge. A bank {*c*, *p*, *x*} goes to column *c* and to row
2 *x* + *p*, so each half's two parities face each other across one channel.
The west column is R0 and MX by row and the east column MY and R180, so both
columns' read pins face the central channel or its mouths, and the write
clocks and controls face outward.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Row (south to north)
     - y (um)
     - West column, x 1,406.68 um
     - East column, x 2,390.16 um
   * - 0 (half 0, parity 0)
     - 87.96
     - bank 0, R0
     - bank 4, MY
   * - 1 (half 0, parity 1)
     - 598.56
     - bank 2, MX
     - bank 6, R180
   * - 2 (half 1, parity 0)
     - 1,102.26
     - bank 1, R0
     - bank 5, MY
   * - 3 (half 1, parity 1)
     - 1,612.86
     - bank 3, MX
     - bank 7, R180

**Channels.** The bank stack is 4 x 416.54 = 1,666.16 um high, which leaves
2,108.00 - 1,666.16 = 441.84 um for the five horizontal channels. They share
it 75:85:85:85:85, which gives 79.85 um to the southern channel and 90.50 um
to each other. Each SRAM top edge is then moved to 0.8 um above a multiple of
6.9 um, because columns of these SRAMs routed so and overflowed at other
offsets. That moves the channels by up to 4 um:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Channel
     - Height (um)
     - Bank edges
   * - 0 (south)
     - 77.08
     - write edges of row 0, the clock trunk
   * - 1
     - 94.06
     - read edges of rows 0 and 1 (half 0)
   * - 2
     - 87.16
     - write edges of rows 1 and 2
   * - 3
     - 94.06
     - read edges of rows 2 and 3 (half 1)
   * - 4 (north)
     - 89.48
     - write edges of row 3

A read channel carries the 128 read-data wires of the four banks that face it,
against about 138 met3 tracks (0.68 um pitch) and 276 met1 tracks across its
height. The wrapper registers sit at the read edges.

**Regions.** From west to east the core is the west region (1,395.64 um), the
west bank column (683.10 um), the central channel (300.38 um), the east bank
column (683.10 um) and the east strip (99.82 um), 3,162.04 um in all. The
list macro stands in the west region at (677.12, 866.00) in R0, 249.78 um
west of the west bank column, with its centre 0.1 um below the middle of the
core. Macros are placed by script on the routing grid, with 10 um halos and
60 um soft blockages at the channel mouths, where the bank buses turn. The
placer pulls most of the logic beside the west column and into the central
channel, toward the banks, and the pins follow it along their edges.

**Pins and layers.** Pins are placed as in ``integration.rst`` (west for the
input stream, east for the output stream and ``irq``, north for APB and scan),
on met3 on the east and west edges and met2 on the north edge. ``clk`` is
placed on the west edge level with the middle of the southern channel as
planned (y = 50.66 um). Signals route on met1 to met4 only, so all buses
between macros run in the channels. Met5 carries the power straps.


Clock distribution
==================

The clock enters at the south-west corner. The farthest sinks are the east
column's write clocks (``clk0``) near the north-east corner, about 5 mm away
along the channels. A stock tree of ``clkbuf_16`` stages takes about
0.58 ns/mm at ss_100C_1v60 with OCV, so it would spend about 2.9 ns before the
gates and leaves (finding R6). The clock is therefore carried by a placed
trunk of clock inverters, with taps along it, and the tree below each tap is
written by the flow rather than by the tree builder. The trunk, taps, gate
copies, leaves and padding were built by release 1.0's flow, and ECO 1 keeps
them and adds a few clock cells of its own. Unless they name another source,
the figures in this section are those of the ECO 1 layout at ss_100C_1v60
with OCV, on its own extraction, from ``make layout-figures`` and
``scripts/clock_report.tcl``.

**Trunk.** ``flow/clock_trunk.tcl`` places the trunk at floorplan from the
macro positions, as ``clkinv_16`` stages on met3 and met4 with a double width
and spacing rule. The main run follows the southern channel from the pin to
the east strip and climbs the strip to the northern channel. The west branch
leaves it to climb 100 um west of the west bank column to channel 3, and a
short branch climbs 250 um inside the west edge toward the input logic. The
central channel takes three branches side by side from one point of the main
run, for its southern, middle and northern taps, each one stage long, so that
every central tap is one stage from the main run and its front is an
inverter. Each branch starts with a stage of its own at its junction,
so its parent only sees a short stub. The main run is cut just past each
branch point, so that a branch hangs on the end of the stage before it and not
on one more stage. A stretch between cuts of up to 1.6 mm takes one stage, and
a longer one takes stages at most 1.1 mm apart. That gives ten stages. The
west taps are two stages from the pin, the central taps three, and the east
taps four or five.

.. list-table::
   :header-rows: 1
   :widths: 14 16 44 12 14

   * - Stage
     - Placed at (um)
     - Drives
     - Load (pF)
     - Late arrival (ns)
   * - clk_trunk_1
     - 16, 52
     - 1,287 um of the main run, the west and input branches
     - 0.291
     - 0.498
   * - clk_trunk_2
     - 1,302, 49
     - 933 um of the main run, the three central branches
     - 0.325
     - 0.934
   * - clk_trunk_3
     - 2,236, 52
     - 882 um of the main run to the east strip
     - 0.197
     - 1.325
   * - clk_trunk_4
     - 3,118, 52
     - 1,009 um up the strip, taps east_0 and east_2
     - 0.203
     - 1.642
   * - clk_trunk_5
     - 3,118, 1,061
     - 1,015 um up the strip, tap east_4
     - 0.193
     - 1.945
   * - clk_trunk_6
     - 255, 60
     - the input branch (no load, see below)
     - 0.000
     - 0.632
   * - clk_trunk_7
     - 1,301, 60
     - 1,507 um of the west branch, taps west_0 and west_2 to west_6
     - 0.268
     - 0.895
   * - clk_trunk_8
     - 2,235, 60
     - 898 um of the southern central branch, taps central_1 to central_4
     - 0.309
     - 1.417
   * - clk_trunk_9
     - 2,247, 60
     - 1,570 um of the middle central branch, taps central_5 to central_7
     - 0.401
     - 1.472
   * - clk_trunk_10
     - 2,259, 57
     - the northern central branch (no load, see below)
     - 0.000
     - 1.111

The arrivals are those of the rising edge of ``clk`` at each stage's output,
which is a falling output on every other stage. The pin's assumed driver
(``buf_4``) and wire take 0.142 ns of them.

**Taps.** Along the west branch and in the central channel the taps stand
250 um apart or less, so that no tap serves more than a few hundred sinks, and
the east strip has taps at the southern, middle and northern channels. Each
tap is a front cell and a tap inverter. The front is a ``clkinv_16`` where the
trunk net is inverted and a ``clkbuf_16`` where it is in phase, so that every
tap net carries the inverted clock and the leaves, which are one inverter,
turn it back. The front keeps the tap inverters that the tree stage adds off
the trunk net. Placement hangs the clock sinks on their tap's front net, which
is in phase with ``clk``, so that the placed netlist clocks every register on
the right edge, and the tree stage then moves them under a leaf. Of the 21
taps, five got no sink at placement and were removed with their fronts
(west_input, west_1, central_0, central_8 and central_9), which leaves
clk_trunk_6 and clk_trunk_10 in the netlist without a load. The tap nets of
the 16 remaining taps carry the clock at these arrivals:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Taps
     - Stage
     - Tap nets (ns)
   * - west_0, west_2 to west_6
     - clk_trunk_7
     - 1.36 to 2.26
   * - central_1 to central_4
     - clk_trunk_8
     - 1.76 to 2.11
   * - central_5 to central_7
     - clk_trunk_9
     - 2.20 to 2.33
   * - east_0, east_2
     - clk_trunk_4
     - 2.08 to 2.43
   * - east_4
     - clk_trunk_5
     - 2.26

The west tap nets spread the most. The west_0 tap serves a single sink, while
below west_6 hang 617 gate copies, registers and macro clock pins (597 in
release 1.0), and its front drives seven tap inverters at 0.67 ns slew.

**Gate copies.** Synthesis gives one clock gate to each enable, so a gate can
clock thousands of registers (the CFAR's step gate has about 2,200), and the
tree builder put three or four levels below such a gate. ``flow/cts.tcl``
therefore splits every gate whose registers number more than 8 or spread over
more than 100 um. The registers are grouped by halving the longer side until
each group has at most 8 within 100 um (width plus height), and each group
after the first gets a copy of the gate, named after the gate's cell with a
numeric suffix (``u_cfar.u_step_gate.u_cell_182``). The copy has the gate's
``CLK``, ``GATE`` and ``SCE`` nets, sits at its group's centre, is clocked
from the nearest tap and drives its registers directly with no tree. The 49
gates of the RTL get 1,396 copies, and ECO 1 adds five more for its new
registers (``eco1_clock_N``), 1,450 ``sdlclkp_4`` in all. Copies are
kept from being sized down, because with eight registers a smaller gate breaks
the typical clock pin slew limit of 150 ps.

**Leaves.** Below each tap the sinks of each kind (gate copies, registers and
SRAM clock pins) are grouped apart into leaves of at most 16 within 250 um.
Each leaf is a ``clkinv_8`` at the centre of its group, and every SRAM clock
pin has a leaf of its own. A tap inverter drives at most 12 leaves, so taps
with more get further inverters on the same front (28 more, 44 tap
inverters in all). The layout has 318 leaves, and ECO 1 adds two
(``eco1_clock_N``). We keep the kinds
apart because the registers behind a gate come about 0.45 ns after the others,
and padding then delays the early leaves alone. We write the leaves ourselves
because the builder's trees put two or three buffer levels below each tap, and
a buffer takes 0.4 to 0.6 ns at the slow corner where a clock inverter takes
0.25 to 0.35 ns.

**Padding.** The leaves are padded with delay cells in front of them, on the
short tap nets and never on the trunk. The tree stage pads on placement
estimates up to 0.5 ns short of the latest leaf (111 pads). After routing,
``flow/eco.tcl`` pads every leaf from the extracted arrivals up to 0.1 ns
short of the latest leaf, and the SRAM leaves a further 0.15 ns short, since
their read paths start at the falling edge and take an early clock well
(282 pads). Each pad's gain is taken as the median measured on extracted
wires (1.03, 0.55 and 0.29 ns for ``clkdlybuf4s50_2``, ``clkdlybuf4s15_2``
and ``clkbuf_2`` in front of a leaf). The arrivals are not read again between
pads, because a tap net that a pad has changed is timed on an estimate until
the next extraction, and that estimate read up to 0.9 ns late. The first
pass is therefore routed and extracted, and every leaf still short of the
target by more than the smallest pad gets one more (95 pads). Without this
second pass the pads came up to 0.4 ns short and the skew reached 0.594 ns
(``runs/layout_clock_leaves.rst``).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Clock pins under the leaves
     - Earliest (ns)
     - Latest (ns)
   * - before padding, placement estimate
     - 1.540
     - 3.189
   * - after the tree stage's padding
     - 2.342
     - 3.189
   * - routed, before the post-route padding
     - 2.255
     - 3.194
   * - after the first post-route pass
     - 2.582
     - 3.107
   * - release 1.0, final
     - 2.680
     - 3.107
   * - ECO 1 layout
     - 2.682
     - 3.256

**Result.** Over every flop and macro clock pin, clk has an insertion delay of
3.256 ns, a skew of 0.575 ns and a mean arrival of 2.948 ns, against limits of
3.5 ns and 0.6 ns. pclk, built by the tree builder with clusters of up to 40
sinks within 250 um, has 1.153 ns and 0.197 ns. Its latest sink is one of
the ECO's new flops, ``u_cdc.hold[47]``, hung on the leaf buffer
``clkbuf_leaf_22_pclk``. Release 1.0 had 3.107 and 0.428 ns on clk and
1.029 and 0.079 ns on pclk. The latest sink of clk is now one of the ECO's new
registers, ``u_cdc.cfar_floor_fine[9]``, on a padded leaf of the west_6 tap:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Cell
     - Load (pF)
     - Arrival (ns)
   * - clk_trunk_1
     - clkinv_16
     - 0.291
     - 0.498
   * - clk_trunk_7
     - clkinv_16
     - 0.268
     - 0.895
   * - clk_tap_west_6_a (front)
     - clkbuf_16
     - 0.410
     - 1.731
   * - clk_tap_west_6_6 (tap inverter)
     - clkinv_16
     - 0.139
     - 2.156
   * - clk_pad_eco_31422953
     - clkbuf_2
     - 0.003
     - 2.427
   * - clk_pad_eco_12322501
     - clkdlybuf4s15_2
     - 0.043
     - 3.000
   * - clk_leaf_west_6_143
     - clkinv_8
     - 0.070
     - 3.253

The ECO hung its new leaf ``eco1_clock_5`` on the output of the pad
``clk_pad_eco_12322501``, beside ``clk_leaf_west_6_143``. The pad now drives
two leaves, 0.043 pF at 0.42 ns slew, and takes 0.57 ns, so the registers of
that leaf, the new ``u_cdc.cfar_floor_fine[9]`` among them, come last at
3.256 ns. The earliest sink is still a register (2.682 ns), so the skew is
that of the registers alone and stays 25 ps inside its limit.

The plan gave the trunk 2.2 ns to its farthest tap and 1.0 ns to the gates and
leaves. Built, the tap nets carry the clock at up to 2.43 ns (east_2). In
release 1.0 the latest sink was a CFAR register behind a gate copy on the
central_7 tap (3.107 ns). The trunk reaches that tap net at 2.33 ns, later
than planned, because clk_trunk_9 drives 1.57 mm of wire and three fronts,
0.40 pF at 0.44 ns slew. It takes 0.538 ns, and the front behind it another
0.467 ns, where a lightly loaded stage takes about 0.35 ns (release 1.0's
clock report). Pads come in steps of about 0.2 ns, and the SRAM pins, which
stop 0.25 ns short of the latest leaf, lie inside the registers' window.

**Half-cycle read path.** On sky130 a bank's read data leaves ``dout1`` after
the falling edge of ``clk1`` and is captured by the wrapper register at the
next rising edge, so the path has half a period, and the bank's clock arrival
sits directly in it. The falling edge reaches the banks' read clocks
(``clk1``) 2.66 to 2.76 ns late and the list's 2.62 ns late, at the early end
of the registers' window. The worst read path (bank 0, bit 1) keeps 3.037 ns
at ss_100C_1v60 with the access time of the macro's typical view derated by
10%. The slack is derived step by step in ``integration.rst`` (Read margin
at the slow corner). The macro has only a typical view, so it is an
estimate. These figures are those of the ECO 1 layout
(``make layout-figures``), and the ECO left them as they were in release 1.0.

**Read capture.** The macro's read data goes unknown again after the next
rising edge of ``clk1``, and that is the edge at which the wrapper register
captures it. The register must therefore capture before its bank starts the
next read, which is a hold check between the two clock pins with the data's
way from ``dout1`` to ``D`` in between. The macro's timing view has no arc for
it, so the layout flow and sign-off read a run-time copy of the view
(``scripts/macro_views.py``) that adds a zero-delay arc from the rising edge
of ``clk1`` to ``dout1``. Every wrapper register then gets an ordinary hold
check against its bank's clock, with OCV and common-path credit, at every
corner, and hold repair pads the read data where it misses. Zero is the worst
case for the macro's own output hold, which its view does not give. The
coarse list macro gets the same arc. These are the tightest hold paths of the
block. The worst, bank 2's ``dout1[18]``, keeps +0.101 ns at ff_n40C_1v95
on the ECO 1 layout as in release 1.0 (``reports/eco1_final_checks.rpt``), and
the read paths pay for the hold buffers on the setup side out of their
half-cycle margin. In release 1.2 the data goes unknown only after the rising
edge of ``clk1`` of the next read, and when reads follow each other that is
the edge of the capture, so the arc and its check stay.

**Release 1.2.** Each macro clock pin sits behind its gate, and the gate
takes the place that the pin had in the tree: the gate is placed just
outside the halo level with the pin, and gets a ``clkinv_8`` leaf of its own
below its tap. A branch is then tap, leaf, gate and pin, as for the registers
behind a gate copy, and the padding balances the arrival at the pin itself,
so the gate's delay of about 0.35 ns at ss_100C_1v60 is inside the balanced
branch and not added after it. A tap front drives at most seven tap
inverters, and any more hang on a second front (``clk_tap_TAP_b``) on the
same trunk net, because an eighth took a front past the 0.75 ns slew limit.
The figures of release 1.2's tree are in ``runs/release12.rst``.

**Release 1.3.** At density 0.5 the leaves behind the gate copies grew to
sixteen copies at 0.13 pF, and the gated registers behind them set the
insertion delay. Release 1.3 groups the gate copies in leaves of at most
eight (``GATE_LEAF_SIZE``), and pads its SRAM leaves to the same target as
the registers (``MACRO_MARGIN`` = 0), because at 10 ns the half-cycle reads
keep more than 1.5 ns and the earlier macro pins set the skew. The
attempts and figures are in ``runs/release13.rst``.


Power grid and IR drop
======================

The grid is met1 rails, met4 vertical straps (1.6 um wide at a 27.6 um pitch)
and met5 horizontal straps (3.2 um at 40.8 um) over the whole die, joined to
each macro's met4 ring. The met5 straps are the block's supply pins
(``vccd1`` and ``vssd1``). The macros block met4, so over the bank columns
only met5 crosses, and it meets the rings at their edges.

The limit is 3% of 1.8 V, 54 mV, on each rail at tt_025C_1v80, with each macro
counted at 5 mW. We planned with 45 mW for the nine macros and 60 mW for the
logic and its clock tree, 105 mW or 58 mA, about 8.8 mA/mm2 over the core.
The drop is dominated by the long met5 straps. Assume each strap is fed only
at its two ends, at the west and east edges, and carries the current of a
band as high as its pitch *p*. With a current density J, a sheet resistance
*rho* of 0.0285 ohm/sq, a strap width *w* and a strap length *W* of
3,184 um (the die width), the drop at the middle is J *rho* *W*\ :sup:`2` (*p* / *w*) / 8.
With *p* / *w* = 12.75 that is about 4.0 mV, less than a tenth of the limit.
The met4 straps between two met5 straps and the met1 rails between two met4
straps add a few microvolts, because their spans are short.

We kept the met5 pitch at this density, although it could be several times
wider before it reached 54 mV alone, because the limit must also cover the
macros' own grids, which their abstract views do not show, and because the
chip's drop to the block's straps adds to ours. A strap fed at one end only
would see four times the drop.

The sign-off run of release 1.1 (``manakin_rsp_eco1`` in
``runs/signoff.rst``) measured the drop and the power. Release 1.0's run
measured 111.05 mW and the same drop.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Planned
     - Measured
   * - power, tt_025C_1v80, workload run
     - 105 mW
     - 111.3 mW
   * - of which in the macros
     - 45 mW
     - 83.6 mW
   * - static IR drop, VDD
     - 4.0 mV
     - 0.942 mV (0.052%)
   * - static IR drop, VSS
     - 4.0 mV
     - 0.942 mV (0.052%)

The drop is about a quarter of our bound, and under 2% of the limit. The
power is close to the plan in total, but the macros draw most of it, so the
logic and its clock tree take about 28 mW, of which 15.3 mW is in the clock
network. The sky130 SRAMs have only a
typical view, so the power and the IR figures with the macros in them are
estimates.


Verification
============

The block's testbench, ``tb/manakin_rsp_tb.sv``, checks every output beat,
register read and interrupt against the cases that the reference model
writes (``tests/cases``). It has twelve runs, named in ``design.json``, and
sign-off runs each of them on the RTL, on the synthesized netlist and on the
final netlist, and measures the coverage and the mutants that they catch.
The testbench and the patches below are locked files. Each release has its
own bench, which make builds from them and names in the release's design
description:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Release
     - Bench
   * - 1.0
     - ``tb/manakin_rsp_tb.sv`` as it stands
   * - 1.1, 1.2
     - the ECO 1 bench: the same with ``eco/eco1/bench.patch``, which adds
       CFAR_FLOOR_FINE and the ``floors`` part of the ``registers`` run,
       applied to the copy of the sources in ``build/eco1/src``
   * - 1.3
     - the ECO 1 bench with ``tests/bench_ratio.patch``, built into
       ``build/r13/tb/manakin_rsp_tb.sv``; the copy is taken only if the
       patch applies exactly

Releases 1.0, 1.1 and 1.2 keep their benches as released, so their levels
build from exactly the files they built from.

The ECO 1 bench places some edges of one clock by counting edges of the
other, which holds only while clk runs at twice pclk (12.5 ns and 25 ns).
The ``reset_clk`` run sets its refused commit up ``(40 + REFUSED_AT) / 2``
pclk edges after its anchor, and the ``registers`` run aligns its commit
probes and floor commits by one pclk edge and one clk edge. At a clk of
10 ns the first lands 11 clk edges late, after the first commit's handshake
has closed, and the second meets the handshake at a different phase for
each probe, so both runs fail on a correct design. ``tests/bench_ratio.patch``
measures both clock periods, waits for pclk edges of one fixed phase to
clk, and works these edges out from the measured periods. It changes the
anchor and the refused commit's edge of ``reset_clk``, and the one offset
that must come after CONTROL.COMMIT has cleared (24 clk cycles at 2:1, which
it scales by the ratio), and the edges of the commit probes and floor
commits of ``registers``; nothing else. At 12.5 ns both runs print the same
lines with either bench (run ``bench_ratio_same``, release 1.3's RTL).

``make check-bench-ratio-faults`` tests the change at 10 ns: the ECO 1 bench
must fail both runs, and the patched bench must fail them on two copies of
the register file, one that answers a refused commit's ``apb_pslverr`` at
the access edge instead of the setup edge, and one that takes a commit on
the request state of the access edge. Each fault moves what the register
file does by one pclk edge. Sign-off's mutants invert or stick one bit of
one operator, condition, constant or register, so none of them is such a
move, and these runs stay beside the mutant check. The figures of each
release's bench are in ``runs/signoff.rst`` and, for release 1.3,
``runs/release13.rst``.


Estimates and measured figures
==============================

The cell count, the core outline, the channel sizes, the clock trunk's delay
per millimetre and the IR drop of the plan are estimates. The outline itself
is derived from the synthesized netlist at floorplan (Floorplan above), so it
follows the cell area. The measured figures of the floorplan and the clock
distribution above come from the ECO 1 layout of release 1.1
(``make layout-eco1`` on commit cf1a05d), measured by ``make layout-figures``,
``scripts/clock_report.tcl`` and ``scripts/utilization.tcl``, except where
they name release 1.0's final layout (``make layout-gds`` on commit 3a34efb),
whose floorplan and clock trunk the ECO keeps. The power and drop figures come
from the sign-off run of release 1.1 (``manakin_rsp_eco1``,
``runs/signoff.rst``). Of these,
the half-cycle read slack, the power with the macros in it and the IR drop are
still estimates, because the SRAM macros have typical views only. Other
measured figures (cell count, timing, SEQUENCE_CYCLES and RAMP_CYCLES) are
recorded in ``runs/`` with the run that produced them.


RTL freeze
==========

The RTL was frozen at commit cec8f05 ("Insert only valid cells into the CFAR
window"). Since then it has changed only where a failing test or a review
finding asked for it, and each commit names its reason:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Commit
     - Change
   * - 4746759
     - the five cases of the second review (``doc/design_review.rst``):
       truncation deadline, range wrap in pairing, refused commit, and a
       frame report for a truncation behind a waiting marker
   * - c875894
     - frame report held in ``rsp_cdc`` while its FRAME_DONE handshake is
       open (``make check-report-merge`` failed)
   * - 2f04f9c, 42d7fae
     - one-cycle pairing merge and the CFAR's walk position, after the
       review of their plan (P1 to P4); the LANES = 1 overflow run failed
   * - 7fd3947
     - each queued close carries its frame's cycle counts and marker errors
       (a drained frame reported zero cycles)

In the whole sign-off run on commit 3a34efb (``runs/signoff.rst``) the
testbench passes all twelve runs on the RTL and on both netlists, coverage is
99.1% of lines and 98.2% of branches, the mutation check catches 26 of 30
mutants and all 20 in control logic, and the final netlist is proved equal to
the synthesized one and to the RTL.

The outline follows the measured cell area. At the freeze it came from
``runs/layout_closing.rst``: 446,864 um2 of standard cells after placement,
clock tree and repair, 65,694 um2 of taps and 2,467,020 um2 of macros. With
the changes above the cells take 503,149 um2 and the taps 67,267 um2, and the
core is 3,162.04 x 2,108.00 um inside a die of 3,184.12 x 2,129.76 um
(6.78 mm2), at 45.57%.
