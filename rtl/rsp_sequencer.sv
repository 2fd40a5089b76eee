// Frame sequencer.
// The cube passes through four phases per sequence: filling (range transforms
// of each written ramp, one ramp queued at most), Doppler, CFAR, and free for
// the next sequence. We also keep the frame number, truncate a fine CFAR that
// has not finished by its deadline, and take the frame report at each frame end.
// The deadline is 15,900 cycles after the fine sequence's last beat, so the cube
// is free for the next sequence within 16,000 however long the output stalls.
module rsp_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        seq_start,
  input  logic        seq_start_fine,
  input  logic        ramp_written,
  input  logic [5:0]  ramp_number,
  input  logic        seq_written,
  input  logic        last_beat,
  input  logic        ramp_last_beat,
  input  logic        marker_error,
  output logic        seq_allow,

  output logic        fine,
  output logic        range_start,
  output logic [5:0]  range_ramp,
  output logic        doppler_start,
  input  logic        agu_done,

  output logic        cfar_start,
  output logic        cfar_phase,
  input  logic        cfar_done,
  output logic        abort,

  output logic        frame_start,
  output logic [7:0]  frame_number,
  input  logic        frame_close,
  output logic [11:0] frame_marker_errors,
  output logic [15:0] frame_sequence_cycles,
  output logic [15:0] frame_ramp_cycles,
  input  logic        pair_done,
  input  logic [7:0]  pair_frame,
  input  logic        pair_truncated,
  input  logic [11:0] pair_coarse_count,
  input  logic [11:0] pair_fine_count,
  input  logic [11:0] pair_paired_count,
  input  logic [11:0] pair_marker_errors,
  input  logic [15:0] pair_sequence_cycles,
  input  logic [15:0] pair_ramp_cycles,
  input  logic        list_overflow,

  output logic        event_frame_done,
  output logic        event_marker_error,
  output logic        event_list_overflow,
  output logic        event_truncated,

  output logic [11:0] report_coarse_count,
  output logic [11:0] report_fine_count,
  output logic [11:0] report_paired_count,
  output logic [11:0] report_marker_errors,
  output logic [15:0] report_sequence_cycles,
  output logic [15:0] report_ramp_cycles,
  output logic [7:0]  report_frame_number,
  output logic        report_truncated
);

  typedef enum logic [1:0] {
    FREE,
    FILL,
    DOPPLER,
    CFAR
  } phase_t;

  phase_t phase;
  phase_t phase_next;
  logic   sequence_written;
  logic   range_running;
  logic   pending_valid;
  logic   [5:0] pending_ramp;
  logic   issue;
  logic   [5:0] issue_ramp;
  logic   truncate;

  // Range transform queue
  always_comb begin
    issue = (pending_valid | ramp_written) & (~range_running | agu_done);
    issue_ramp = pending_valid ? pending_ramp : ramp_number;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_running <= 1'b0;
      pending_valid <= 1'b0;
      pending_ramp <= '0;
      range_start <= 1'b0;
      range_ramp <= '0;
    end else begin
      range_start <= issue;
      if (issue) begin
        range_ramp <= issue_ramp;
      end

      if (issue) begin
        range_running <= 1'b1;
      end else if (agu_done & (phase == FILL)) begin
        range_running <= 1'b0;
      end

      if (ramp_written & (pending_valid | ~issue)) begin
        pending_valid <= 1'b1;
        pending_ramp <= ramp_number;
      end else if (issue) begin
        pending_valid <= 1'b0;
      end
    end
  end

  queue_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(ramp_written && pending_valid && range_running && !agu_done));

  // Phase control
  always_comb begin
    phase_next = phase;
    case (phase)
      FREE: begin
        if (seq_start) begin
          phase_next = FILL;
        end
      end
      FILL: begin
        if (sequence_written & ~range_running & ~pending_valid) begin
          phase_next = DOPPLER;
        end
      end
      DOPPLER: begin
        if (agu_done) begin
          phase_next = CFAR;
        end
      end
      CFAR: begin
        if (cfar_done | truncate) begin
          phase_next = FREE;
        end
      end
      default: begin
        phase_next = FREE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= FREE;
      fine <= 1'b0;
      sequence_written <= 1'b0;
      seq_allow <= 1'b0;
      doppler_start <= 1'b0;
      cfar_start <= 1'b0;
      cfar_phase <= 1'b0;
      abort <= 1'b0;
    end else begin
      phase <= phase_next;
      seq_allow <= phase_next == FREE;
      doppler_start <= (phase == FILL) & (phase_next == DOPPLER);
      cfar_start <= (phase == DOPPLER) & (phase_next == CFAR);
      cfar_phase <= phase_next == CFAR;
      abort <= truncate;

      if (seq_start) begin
        fine <= seq_start_fine;
      end

      if (seq_start) begin
        sequence_written <= 1'b0;
      end else if (seq_written) begin
        sequence_written <= 1'b1;
      end
    end
  end

  seq_start_when_free : assert property (@(posedge clk) disable iff (!rst_n)
    seq_start |-> phase == FREE);

  // Frame number
  logic [7:0] frame_counter;
  logic       fine_seen;

  assign frame_start = seq_start & ~seq_start_fine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_counter <= 8'hff;
      frame_number <= '0;
      fine_seen <= 1'b0;
    end else begin
      if (frame_start) begin
        frame_counter <= frame_counter + 8'd1;
      end

      // Records carry the number of the frame whose fine sequence was
      // started last, because they may still leave after the next frame has
      // started.
      if (seq_start & seq_start_fine) begin
        frame_number <= frame_counter;
      end

      if (frame_start) begin
        fine_seen <= 1'b0;
      end else if (seq_start) begin
        fine_seen <= 1'b1;
      end
    end
  end

  // Sequence gap measurement
  // The frame's measurements are handed to pairing's close queue when its fine CFAR finishes or is
  // cut (frame_close), and start again for the next frame there. A close from a finished CFAR comes
  // one cycle before seq_allow rises, so it takes the count of the next cycle, which is the one a
  // close from an abort sees.
  logic        sequence_counting;
  logic [15:0] sequence_count;
  logic [15:0] sequence_count_next;
  logic [15:0] sequence_longest;
  logic        measure_clear;

  assign measure_clear = frame_close | (frame_start & ~fine_seen);

  // The count starts at 4 for the edges between the port and last_beat and
  // between seq_allow and the port taking the next start beat. It runs
  // whenever the cube is in use, because the truncation deadline uses it.
  always_comb begin
    sequence_count_next = sequence_count;
    if (last_beat) begin
      sequence_count_next = 16'd4;
    end else if (~seq_allow & ~&sequence_count) begin
      sequence_count_next = sequence_count + 16'd1;
    end
  end

  always_comb begin
    frame_sequence_cycles = sequence_longest;
    if (sequence_counting & (sequence_count_next > sequence_longest)) begin
      frame_sequence_cycles = sequence_count_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_counting <= 1'b0;
      sequence_count <= '0;
      sequence_longest <= '0;
    end else begin
      sequence_count <= sequence_count_next;

      if (last_beat) begin
        sequence_counting <= 1'b1;
      end else if (sequence_counting & (seq_allow | frame_close)) begin
        sequence_counting <= 1'b0;
      end

      if (measure_clear) begin
        sequence_longest <= '0;
      end else if (sequence_counting & seq_allow) begin
        sequence_longest <= frame_sequence_cycles;
      end
    end
  end

  // Truncation deadline
  localparam logic [15:0] DEADLINE = 16'd15900;

  assign truncate = (phase == CFAR) & fine & ~cfar_done & (sequence_count >= DEADLINE);

  // Fine ramp latency measurement, one counter per ramp parity
  logic             ramp_parity;
  logic [1:0]       ramp_counting;
  logic [1:0][15:0] ramp_count;
  logic [15:0]      ramp_longest;
  logic             range_finished;
  logic             finished_parity;

  assign range_finished = agu_done & (phase == FILL);
  assign finished_parity = range_ramp[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ramp_parity <= 1'b0;
      ramp_counting <= '0;
      ramp_count <= '0;
      ramp_longest <= '0;
    end else begin
      if (seq_start) begin
        ramp_parity <= 1'b0;
      end else if (ramp_last_beat) begin
        ramp_parity <= ~ramp_parity;
      end

      for (int side = 0; side < 2; side++) begin
        if (ramp_last_beat & fine & (ramp_parity == side[0])) begin
          ramp_counting[side] <= 1'b1;
          ramp_count[side] <= '0;
        end else if (range_finished & (finished_parity == side[0])) begin
          ramp_counting[side] <= 1'b0;
        end else if (ramp_counting[side] & ~&ramp_count[side]) begin
          ramp_count[side] <= ramp_count[side] + 16'd1;
        end
      end

      if (measure_clear) begin
        ramp_longest <= '0;
      end else if (range_finished & ramp_counting[finished_parity] & (ramp_count[finished_parity] > ramp_longest)) begin
        ramp_longest <= ramp_count[finished_parity];
      end
    end
  end

  assign frame_ramp_cycles = ramp_longest;

  // Marker errors between frame closes
  logic [11:0] marker_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_count <= '0;
    end else if (frame_close) begin
      marker_count <= {11'd0, marker_error};
    end else if (marker_error & ~&marker_count) begin
      marker_count <= marker_count + 12'd1;
    end
  end

  assign frame_marker_errors = marker_count;

  // Frame report. The snapshot has no reset, because it is read only when a
  // FRAME_DONE handshake opens, and a frame end has loaded it by then.
  always_ff @(posedge clk) begin
    if (pair_done) begin
      report_coarse_count <= pair_coarse_count;
      report_fine_count <= pair_fine_count;
      report_paired_count <= pair_paired_count;
      report_marker_errors <= pair_marker_errors;
      report_sequence_cycles <= pair_sequence_cycles;
      report_ramp_cycles <= pair_ramp_cycles;
      report_frame_number <= pair_frame;
      report_truncated <= pair_truncated;
    end
  end

  // Events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_frame_done <= 1'b0;
      event_marker_error <= 1'b0;
      event_list_overflow <= 1'b0;
      event_truncated <= 1'b0;
    end else begin
      event_frame_done <= pair_done;
      event_marker_error <= marker_error;
      event_list_overflow <= list_overflow;
      event_truncated <= truncate;
    end
  end

endmodule
