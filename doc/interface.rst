=========
Interface
=========

Manakin-RSP takes the beat samples of one receive pair on an AXI4-Stream input,
one frame at a time, and sends the frame's detections on an AXI4-Stream output.
Each detection is a fine range bin with its unfolded Doppler bin, its power and
both channels' complex values. Software sets the block up over APB3 on its own
clock and learns of events through a level interrupt.

This document defines what is seen at the ports and in the registers. The
processing that turns a frame into detections (windows, transforms, CFAR and
pairing, bit exact) is defined in the specification (``specification.rst``),
and the reference model implements both.


Ports
=====

The top module is ``manakin_rsp`` with one parameter, ``LANES`` (2, or 1 for
the smaller build). It changes the processing time and the PERF figures,
not the records.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 8 58

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Processing clock, 80 MHz.
   * - ``rst_n``
     - in
     - 1
     - async
     - Reset of the clk domain, active low.
   * - ``s_axis_tdata``
     - in
     - 64
     - clk
     - Input beat: one sample of both channels.
   * - ``s_axis_tuser``
     - in
     - 4
     - clk
     - Ramp and sequence markers.
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - Last sample of a ramp.
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - Input beat valid.
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - Input beat accepted at an edge where it and ``s_axis_tvalid`` are high.
       Driven by a flop.
   * - ``m_axis_tdata``
     - out
     - 64
     - clk
     - Output beat.
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - Last beat of a frame.
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - Output beat valid. Driven by a flop.
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - Output beat taken.
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 40 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - 1
     - async
     - Reset of the pclk domain, active low.
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - Byte address. Bits [1:0] are ignored.
   * - ``apb_psel``
     - in
     - 1
     - pclk
     - Select.
   * - ``apb_penable``
     - in
     - 1
     - pclk
     - Access phase.
   * - ``apb_pwrite``
     - in
     - 1
     - pclk
     - Write when high.
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - Read data, from flops.
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - Transfer complete. Driven by a flop.
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - Transfer error, from a flop.
   * - ``irq``
     - out
     - 1
     - pclk
     - Interrupt, active high level, from a flop.
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in operation. 1 in scan: bypasses the reset synchronizers and
       enables every clock gate.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in operation.
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs, ignored in operation.
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs. Tied low in the RTL. In the stitched netlist they
       have no meaning in operation.

The AXI4-Stream ports follow the usual rules. In particular, once
``m_axis_tvalid`` is high, ``m_axis_tdata`` and ``m_axis_tlast`` hold until the
beat is taken, and ``m_axis_tvalid`` falls without a transfer only when
``rst_n`` is asserted. The block does not use ``TKEEP``, ``TSTRB`` or
``TID``.


Input stream
============

Beat format
-----------

A beat carries one sample of both channels as 16-bit two's complement values.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Content
   * - ``s_axis_tdata[15:0]``
     - channel 0 I
   * - ``s_axis_tdata[31:16]``
     - channel 0 Q
   * - ``s_axis_tdata[47:32]``
     - channel 1 I
   * - ``s_axis_tdata[63:48]``
     - channel 1 Q
   * - ``s_axis_tuser[0]``
     - first sample of a ramp
   * - ``s_axis_tuser[1]``
     - first beat of a sequence (the first sample of its first ramp)
   * - ``s_axis_tuser[2]``
     - fine sequence (0 on all beats of a coarse sequence, 1 on all beats
       of a fine one)
   * - ``s_axis_tuser[3]``
     - reserved, ignored (drive 0)
   * - ``s_axis_tlast``
     - last sample of a ramp

Frames and sequences
--------------------

A frame is a coarse sequence followed by a fine sequence. A sequence is a run
of ramps, and each ramp is a run of samples, sent in time order.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Sequence
     - Samples per ramp
     - Ramps
     - Beats
   * - coarse
     - 32
     - 64
     - 2,048
   * - fine
     - 128
     - 16
     - 2,048

At the radar's rate a beat arrives every 15.625 clk cycles (5.12 MS/s), and
the radar leaves 16,000 cycles after each sequence. The block also takes a beat
every cycle, which the tests use.

The first beat of a sequence has ``tuser[1:0] = 2'b11`` and is called a
sequence-start beat. A frame starts when a coarse sequence-start beat is
accepted.

Starting a sequence
-------------------

Between sequences (after reset, and after the last beat of a sequence) the
input looks for a sequence-start beat:

- A coarse sequence-start beat (``tuser[2] = 0``) always starts a sequence and
  a new frame. A frame that had no fine sequence yet is abandoned: it sends no
  record and has no frame report, but its frame number is used up.
- A fine sequence-start beat (``tuser[2] = 1``) starts a sequence only when the
  sequence before it was the coarse sequence of the current frame. Otherwise
  it starts a drop: that beat and all beats after it, up to the next
  sequence-start beat, are accepted and discarded. A fine start after a fine
  sequence therefore starts a drop.
- Any other beat is accepted and discarded.

Each discarded beat counts one marker error.

Inside a sequence
-----------------

Inside a sequence the input counts samples and ramps itself and writes each
beat at its counted position, whatever its markers say. The sequence ends
after its 2,048th beat. A beat is checked against the expected markers:

- ``tuser[0]`` is 1 on sample 0 of a ramp and 0 elsewhere,
- ``tuser[1]`` is 1 on the first beat of the sequence and 0 elsewhere,
- ``tuser[2]`` equals the sequence type,
- ``tlast`` is 1 on the last sample of a ramp (sample 31 coarse, 127 fine)
  and 0 elsewhere.

A beat that differs in any of these counts one marker error (at most one per
beat) and is still written. For example, a sequence-start beat that arrives as
beat 700 of a coarse sequence (counting from 0) is written as sample 28 of
ramp 21 and counts one error. It does not restart the sequence.

Flow control
------------

``s_axis_tready`` is low from the assertion of ``rst_n`` until its
synchronized release (see `Resets`_), and while the input's two-entry skid
buffer is full. Beats leave the buffer in order. The buffer fills in two
cases:

- Between sequences, a sequence-start beat that can start a sequence stays
  at the head of the buffer until the cube is free. The cube is in use from a
  sequence's first beat until the CFAR of that sequence has finished. The
  start beat and one beat behind it are accepted, and then
  ``s_axis_tready`` falls. Beats that are discarded leave the buffer at once.
- Inside a sequence, when the input reaches ramp *r* + 2 while the range
  transform of ramp *r* is still writing. The two ramps share banks, and the
  transform's writes go first.

At the radar's rate neither case occurs, because the gap after a sequence is
long enough and a ramp lasts longer than its transform. A source that sends
one beat per cycle meets both.

``s_axis_tready`` depends on ``m_axis_tready`` only in that a full output FIFO
keeps the cube in use, at most until the truncation deadline below.


Output stream
=============

Records
-------

Each detection is sent as a record of two beats.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Beat
     - Bits
     - Content
   * - 0
     - [6:0]
     - fine range bin *f* (0 to 127)
   * - 0
     - [12:7]
     - unfolded Doppler bin (0 to 63)
   * - 0
     - [32:13]
     - power of the fine cell (20 bits, unsigned)
   * - 0
     - [40:33]
     - frame number
   * - 0
     - [61:41]
     - zero
   * - 0
     - [62]
     - truncated (set on truncation markers only)
   * - 0
     - [63]
     - marker: set on a record that carries no detection
   * - 1
     - [31:0]
     - channel 0 word of the fine cell, {Q, I} with I in [15:0]
   * - 1
     - [63:32]
     - channel 1 word of the fine cell, {Q, I} with I in [47:32]

The records of a frame come in the fine CFAR's order: by fine Doppler bin,
then by fine range bin, both ascending. ``m_axis_tlast`` is set on beat 1 of
the frame's last record and on no other beat.

A frame with no paired detection sends one marker record: beat 0 has bit 63
set and the frame number, beat 1 is zero, and ``m_axis_tlast`` is set on
beat 1.

The frame number counts coarse sequence starts since ``rst_n``, modulo 256.
The first frame after reset is frame 0.

Back-pressure and truncation
----------------------------

Records wait in an output FIFO of at least 16 records. When it is full,
pairing and the fine CFAR wait, and the cube stays in use.

The fine CFAR has a deadline. If it has not finished 15,900 clk cycles after
the input took the fine sequence's last beat, counted as SEQUENCE_CYCLES is
counted (see `Frame report`_), the frame is truncated. It does not matter
whether the CFAR is then waiting on a full FIFO or walking, nor whether a
sequence-start beat is waiting. At the radar's rate the next sequence starts
16,000 cycles after the fine one, and the cube is free a few cycles after the
deadline, so a source at that rate is never held, however long
``m_axis_tready`` stays low. A start beat that comes earlier, as from a source
that sends one beat per cycle, waits until the cube is free. Nothing else
truncates a frame, and a coarse sequence is never truncated. A truncation
goes as follows:

1. The CFAR stops at once and the frame's remaining detections are dropped.
2. The records already in the FIFO are sent as usual, without ``tlast``.
3. The frame is closed by a truncation marker: beat 0 has bits 63 and 62 set
   and the frame number, beat 1 is zero, and ``m_axis_tlast`` is set on
   beat 1.
4. The TRUNCATED event is raised and the frame report is taken, with its
   truncated flag set.
5. The input takes the waiting beat under the rules of `Starting a sequence`_
   once the cube is free, a few cycles later.

The records that a truncated frame sends are therefore the first records of
the full frame, in order, followed by the marker. If a frame is truncated
while the truncation marker of an earlier frame still waits to enter the
output FIFO, no second marker is added, but that frame's TRUNCATED event and
frame report still occur. Its report follows the earlier frame's by one
cycle and, like any report, gives the frame's own counts. Up to four frame
ends can wait this way while the output is stalled. A fifth is lost with its
marker or last record and its report, which takes a stall of about five
frames.


Registers
=========

APB transfers
-------------

The registers are 32 bits wide on APB3 with zero wait states. ``apb_pready``
is 1 whenever the pclk domain is out of reset. ``apb_prdata`` and
``apb_pslverr`` are registered at the edge that ends the setup phase
(``apb_psel`` high, ``apb_penable`` low) and shown in the access phase, so a
read returns the register as it was before that edge. A transfer that waits
while ``apb_pready`` is low, as one that starts during ``presetn`` does,
registers them again at each edge. It returns the values, and a commit in it
is refused or accepted, as they stand at the edge at which ``apb_pready``
rises. A write takes effect at the edge that completes the access phase.

Unused bits read 0 and ignore writes. Writes to read-only registers are
ignored without an error. An access at address 0x034 or above completes with
``apb_pslverr = 1``, reads 0 and writes nothing. ``apb_paddr[1:0]`` are not
decoded, so 0x031 to 0x033 address CFAR_FLOOR_FINE. A refused commit (see
`Configuration and commit`_) also completes with ``apb_pslverr = 1``.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 9 16 9 13 53

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x52535002
     - Block identifier, revision 2 (release 1.1).
   * - 0x004
     - CONTROL
     - RW
     - 0x00000000
     - [0] COMMIT. Write 1 to request a configuration load. Reads 1
       while the request is pending (commit busy).
   * - 0x008
     - SCALING
     - RW
     - 0x00003F7F
     - [6:0] RANGE_HALVE, [13:8] DOPPLER_HALVE
   * - 0x00C
     - CFAR_CONTROL
     - RW
     - 0x0000100B
     - [3:0] RANK, [15:8] SCALE
   * - 0x010
     - CFAR_FLOOR
     - RW
     - 0x00000100
     - [19:0] FLOOR
   * - 0x014
     - IRQ_STATUS
     - RW1C
     - 0x00000000
     - [0] FRAME_DONE, [1] MARKER_ERROR, [2] LIST_OVERFLOW, [3] TRUNCATED,
       [4] CONFIG_LOADED
   * - 0x018
     - IRQ_ENABLE
     - RW
     - 0x00000000
     - [4:0] enables, same bits as IRQ_STATUS
   * - 0x01C
     - FRAME_COUNT
     - RO
     - 0x00000000
     - [15:0] frame reports received since ``presetn``, wrapping at 65,536
   * - 0x020
     - DETECTIONS
     - RO
     - 0x00000000
     - [11:0] COARSE_COUNT, [27:16] FINE_COUNT
   * - 0x024
     - RECORDS
     - RO
     - 0x00000000
     - [11:0] PAIRED_COUNT, [27:16] MARKER_ERRORS
   * - 0x028
     - PERF
     - RO
     - 0x00000000
     - [15:0] SEQUENCE_CYCLES, [31:16] RAMP_CYCLES
   * - 0x02C
     - FRAME_STATUS
     - RO
     - 0x00000000
     - [7:0] frame number of the last report, [8] that frame was truncated
   * - 0x030
     - CFAR_FLOOR_FINE
     - RW
     - 0x00000100
     - [19:0] FLOOR_FINE

The configuration fields are used as follows (the specification gives the
arithmetic):

- RANGE_HALVE bit *s* halves the results of range transform stage *s*. The
  coarse transform has stages 0 to 4 and uses bits [4:0], and the fine one
  uses all seven.
- DOPPLER_HALVE bit *s* does the same for Doppler stage *s*. The coarse
  transform uses bits [13:8], the fine one bits [11:8].
- RANK selects the value at that position (0 = smallest) among the 16 sorted
  powers of the reference window.
- SCALE sets the threshold factor 1 + SCALE/16.
- FLOOR is the lowest threshold of the coarse sequence's CFAR, and
  FLOOR_FINE that of the fine sequence's. The two sequences differ in
  transform sizes and halving, so their noise levels differ. A floor of 0
  leaves the decision to the ranked threshold alone, and a floor of 0x3FFFF
  or more (cell powers have 18 bits) suppresses every detection of its
  sequence.

The reset values halve at all stages and set RANK 11, a factor of 2.0 and a
floor of 256 in both sequences. With FLOOR_FINE equal to FLOOR the output
stream, the events and the frame reports are exactly those of release 1.0,
which had one floor for both sequences. ID and accesses at 0x030 to 0x033
differ. Software written for release 1.0 writes only CFAR_FLOOR, so on
release 1.1 its fine sequence keeps the floor of 256. Software must write
both floors, and can tell the releases apart by ID.

Configuration and commit
------------------------

Software writes SCALING, CFAR_CONTROL, CFAR_FLOOR and CFAR_FLOOR_FINE and
then writes CONTROL.COMMIT = 1. Reads of these registers return what was written, not the
values in use. A write to them alone changes nothing in the processing.

The clk domain loads the configuration only at a frame start, and a frame
uses the values loaded at its start for both of its sequences. The frame
start is the clk edge at which the sequencer takes the coarse
sequence-start beat from the input's skid buffer. That can be later than
the edge at which the port accepted the beat, since a start beat waits in
the buffer while the cube is still in use. A commit is loaded at the first
frame start at which it has crossed to the clk domain:

- a commit whose APB write completes at least 8 clk cycles before the frame
  start is loaded at that frame start,
- one that completes after the frame start is loaded at the next,
- one in between is loaded at either of the two, and a frame never mixes two
  configurations.

The load raises CONFIG_LOADED. CONTROL.COMMIT reads 1 from the commit until
the clk domain's acknowledge has returned after the load, a few cycles of
each clock after the frame start, or until ``presetn``.

A write of COMMIT = 1 while CONTROL.COMMIT reads 1 is refused. It completes
with ``apb_pslverr = 1`` and has no effect, so the registers may then hold
values that no request carries. Software should wait for CONTROL.COMMIT to
read 0 and commit again. The refusal is decided at the edge that ends the
setup phase, together with ``apb_pslverr``, so a request that closes during
the access phase does not change it. Writing 0 has no effect and no error.

Events and interrupt
--------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Raised when
   * - FRAME_DONE
     - a frame ends: its last record, or its truncation marker, enters the
       output FIFO, or the frame is truncated without a marker (the frame
       report is passed on at the same time)
   * - MARKER_ERROR
     - a marker error is counted
   * - LIST_OVERFLOW
     - a coarse detection is dropped because the coarse list already holds
       256 entries
   * - TRUNCATED
     - a frame is truncated
   * - CONFIG_LOADED
     - the configuration is loaded at a frame start

An event crosses from clk to pclk by a handshake and sets its IRQ_STATUS
bit within 8 pclk cycles. The time is counted from the event, or from the
release of ``presetn`` if the event occurs during that reset, or from the
close of the previous handshake of the same kind. An event that occurs while
the handshake of its kind is open is held and delivered by a new handshake
after that one has closed. The handshake is open from the clk edge that
raises its request until the clk domain has seen the acknowledge fall, which
takes up to 8 pclk and 8 clk cycles (300 ns at 40 and 80 MHz). Events that
are held together are delivered once and set the bit once. Events of one kind
that are more than 16 pclk cycles apart are delivered separately.

Writing 1 to a bit clears it. When an event sets a bit at the same edge at
which a write clears it, the bit stays set.

``irq`` is the registered OR of (IRQ_STATUS & IRQ_ENABLE). It rises at the
pclk edge after an enabled bit is set (or a set bit is enabled) and falls at
the edge after the last such bit is cleared or disabled.

Frame report
------------

The counts of a frame's report are taken when the frame closes, that is,
when its fine CFAR finishes or is truncated. The frame ends later, when its
last record or marker enters the output FIFO, and with the output stalled
several closed frames can wait for their ends (see `Back-pressure and
truncation`_). At each frame end the clk domain passes the report on, and
the report registers (FRAME_COUNT to FRAME_STATUS) take it over at the pclk
edge that sets IRQ_STATUS.FRAME_DONE, all at that edge. FRAME_COUNT counts
up by one at the same edge. Software should read the report after FRAME_DONE
is set and before the next frame ends, since a later report replaces it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Value for the reported frame
   * - COARSE_COUNT
     - coarse detections, including those dropped from the full list
       (saturating at 4,095)
   * - FINE_COUNT
     - fine detections passed to pairing
   * - PAIRED_COUNT
     - detection records queued for output (marker records excluded)
   * - MARKER_ERRORS
     - marker errors since the previous frame closed, or since ``rst_n``
       (saturating at 4,095)
   * - SEQUENCE_CYCLES
     - the larger, over the frame's two sequences, of the clk cycles from the
       input taking the sequence's last beat to the cube being free for the
       next sequence (16 bits, saturating)
   * - RAMP_CYCLES
     - the largest, over the fine ramps, of the clk cycles from the input
       taking the ramp's last beat to the end of that ramp's range transform
       (16 bits, saturating)
   * - frame number
     - the frame's number, as in its records
   * - truncated
     - 1 if the frame was truncated

Both cycle counts are measured inside the block, from the beat leaving the
skid buffer, so they can differ by a few cycles from a count at the port.
In a truncated frame FINE_COUNT counts the fine detections passed to pairing
before the stop, so it is at least PAIRED_COUNT and at most the full frame's
count. The specification's limits are SEQUENCE_CYCLES at most 16,000 and
RAMP_CYCLES at most 2,000 at the radar's rate.

A frame that ends while the FRAME_DONE handshake of an earlier one is open
has its report held back with its event. If further frames end before that
handshake closes, only the newest report is kept, and the registers take it
with the next handshake. FRAME_COUNT counts one for every report that the
registers take, so it counts one for all the reports that were held together.
For example, when the closes of frames 10 to 13 leave the close queue within
a few cycles of each other, the registers take frame 10's report and then
frame 13's, and FRAME_COUNT counts up by two.


Resets
======

``rst_n`` and ``presetn`` are asserted asynchronously and released inside the
block through a two-flop synchronizer of their domain. The port flops
(``s_axis_tready``, ``m_axis_tvalid``, ``apb_pready``) are cleared by the
synchronized reset, so they stay low until the release has taken effect
inside the block. Counting the rising edges of the domain's clock after the
reset pin rises, the port flop can go high at edge 3 at the earliest, so no
transfer completes before edge 4 (one edge later if the reset rises close to
an edge). An APB transfer that starts during ``presetn`` waits.

Either reset can be asserted alone, in the middle of traffic.

``rst_n`` alone:

- The frame in progress is abandoned and the output FIFO is emptied. A record
  being sent is cut, which is the only case in which ``m_axis_tvalid`` falls
  without a transfer.
- ``s_axis_tready`` and ``m_axis_tvalid`` are low until the release. The
  input then waits for a sequence-start beat, and the next frame is frame 0.
- The clk domain returns to the registers' reset values for its
  configuration, until the next load.
- A commit whose request is still up when ``rst_n`` is released is loaded at
  the next frame start. A commit that the clk side had already loaded, and
  whose handshake was still closing (CONTROL.COMMIT reading 1), is lost
  with the rest of the clk side's configuration. Software that sees the
  frame number restart at 0 (FRAME_STATUS[7:0] and bits [40:33] of the
  records) or the stream resume after ``rst_n`` should commit again.
- The reset sets no IRQ_STATUS bit. An event whose handshake is open when
  ``rst_n`` is asserted may be delivered or lost.

``presetn`` alone:

- The registers, IRQ_STATUS, IRQ_ENABLE, the report registers and ``irq``
  clear. ``apb_pready`` is low until the release.
- The clk domain runs on with the configuration it has. A commit that was
  pending is cancelled unless it was already loaded. CONTROL.COMMIT reads 0
  from the release, and a commit is accepted. A frame start close to
  the reset loads either the committed values or nothing, never a mixture.
- Events raised during the reset, or in flight at its start, are delivered
  after the release. The reset itself sets no bit.

Both resets together, as at power-up, bring the whole block to its reset
state.


Where requests meet
===================

The table lists the places where two requests can meet on one address or
resource, and the outcome.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Input beat write and transform write-back on the same cube bank
     - The transform's write goes first. The input's words wait in its skid
       buffer, and ``s_axis_tready`` falls if the buffer fills.
   * - Read and write of one bank address at the same edge
     - Never issued. A read of a word is issued at least 8 cycles after the
       read whose write-back produces it (the specification gives the
       margins).
   * - Fine CFAR detection and a full output FIFO
     - The CFAR and pairing wait, and the cube stays in use. (Coarse
       detections go to the coarse list and do not wait.)
   * - Sequence-start beat and a running fine CFAR
     - The beat waits until the CFAR has finished, or until the deadline
       truncates the frame.
   * - Second truncation while a truncation marker waits to enter the FIFO
     - No second marker. TRUNCATED and the frame report still occur.
   * - Sequence-start beat and a cube still in use
     - The beat waits at the head of the skid buffer, and
       ``s_axis_tready`` falls when the buffer is full.
   * - Coarse sequence-start beat right after a coarse sequence
     - The new frame starts, and the previous one, which had no fine
       sequence, is abandoned.
   * - APB write to SCALING, CFAR_CONTROL, CFAR_FLOOR or CFAR_FLOOR_FINE
       and an open request
     - The register takes the value at once. The copy that crosses to the
       clk domain follows the registers only while no request is open, so
       the value is not part of the open request and goes with the next
       commit.
   * - COMMIT write and a pending request
     - The write is refused with ``apb_pslverr`` and has no effect.
   * - Commit in flight and a frame start
     - Loaded at that frame start if it crossed before it, otherwise at the
       next. A frame does not mix two configurations.
   * - Event setting an IRQ_STATUS bit and a write clearing it, same edge
     - The bit stays set.
   * - Event and an open handshake of the same kind
     - Held and delivered after the open handshake has closed. Events held
       together set the bit once.
   * - Frame end and an open FRAME_DONE handshake
     - The report is held back with its event, and a later report replaces
       it. The registers take the newest after the open handshake has
       closed.
   * - Frame report and an APB read of the report registers
     - The report registers all change at one edge. A read returns the
       value before its setup-phase edge.
   * - CFAR reads and transform reads of the cube
     - Never together. The CFAR starts after the last Doppler write.
