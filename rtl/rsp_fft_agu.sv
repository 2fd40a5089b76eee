// Butterfly address generator for the in-place range and Doppler transforms.
// A command walks stage by stage through the butterflies of one ramp (range) or
// of every stored bin (Doppler, the 16-point ones in pairs interleaved by stage)
// and issues one butterfly a cycle on both channels, or one channel a cycle with
// a single lane. Each issue travels down a delay line that lines up the twiddle
// or window coefficients with the operands at the lanes and the write-back
// indices with the results at the cube's write slots.
module rsp_fft_agu #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             range_start,
  input  logic [5:0]       range_ramp,
  input  logic             doppler_start,
  input  logic             fine,
  input  logic [6:0]       range_halve,
  input  logic [5:0]       doppler_halve,
  output logic             done,
  output logic             busy,

  output logic [3:0]       rd_valid,
  output logic [3:0]       rd_channel,
  output logic [3:0][10:0] rd_index,

  output logic [3:0]       wr_valid,
  output logic [3:0]       wr_channel,
  output logic [3:0][10:0] wr_index,

  output logic             lane_valid,
  output logic [15:0]      lane_coef_re,
  output logic [15:0]      lane_coef_im,
  output logic             lane_window_mode,
  output logic             lane_halve
);

  localparam int WRITE_DELAY = 6;

  // Command registers
  logic       start;
  logic       active;
  logic       doppler_mode;
  logic       fine_mode;
  logic [5:0] ramp;
  logic [6:0] last_column;
  logic [2:0] last_stage;
  logic [7:0] size;
  logic       done_pending;

  assign start = (range_start | doppler_start) & ~busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (done_pending) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      doppler_mode <= doppler_start;
      fine_mode <= fine;
      ramp <= range_ramp;
      last_column <= fine ? 7'd127 : 7'd31;
      if (doppler_start) begin
        last_stage <= fine ? 3'd3 : 3'd5;
        size <= fine ? 8'd16 : 8'd64;
      end else begin
        last_stage <= fine ? 3'd6 : 3'd4;
        size <= fine ? 8'd128 : 8'd32;
      end
    end
  end

  // Butterfly counters
  logic       phase;
  logic [6:0] column;
  logic [2:0] stage;
  logic [6:0] position;
  logic [6:0] span;
  logic [5:0] group;

  logic       advance;
  logic       pair_mode;
  logic [7:0] position_sum;
  logic       stage_end;
  logic       group_step;
  logic       command_last;
  logic [7:0] stage_halve;

  always_comb begin
    advance = (LANES == 1) ? phase : 1'b1;
    pair_mode = doppler_mode & fine_mode;
    position_sum = {1'b0, position | span} + 8'd1;
    stage_end = |(position_sum & size);
    group_step = ~|(position_sum[6:0] & span);
    stage_halve = doppler_mode ? {2'b00, doppler_halve} : {1'b0, range_halve};
    command_last = advance & stage_end & (stage == last_stage) & (~pair_mode | column[0]) & (~doppler_mode | (column == last_column));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (active & command_last) begin
      active <= 1'b0;
    end
  end

  // Stages follow each other without a stall. Every size issues at least 8
  // cycles between a read and the read of the word its write-back produces
  // (the 16-point transforms only because a pair shares each stage).
  always_ff @(posedge clk) begin
    if (start) begin
      phase <= 1'b0;
      column <= '0;
      stage <= '0;
      position <= '0;
      group <= '0;
      if (doppler_start) begin
        span <= fine ? 7'd8 : 7'd32;
      end else begin
        span <= fine ? 7'd64 : 7'd16;
      end
    end else if (active) begin
      if (LANES == 1) begin
        phase <= ~phase;
      end

      if (advance & ~stage_end) begin
        position <= position_sum[6:0] & ~span;
        group <= group + {5'd0, group_step};
      end else if (advance) begin
        position <= '0;
        group <= '0;
        if (pair_mode & ~column[0]) begin
          column <= column + 7'd1;
        end else if (stage != last_stage) begin
          stage <= stage + 3'd1;
          span <= span >> 1;
          if (pair_mode) begin
            column <= column - 7'd1;
          end
        end else begin
          column <= column + 7'd1;
          stage <= '0;
          span <= size[7:1];
        end
      end
    end
  end

  // Issue registers
  function automatic logic [10:0] cell_index(input logic [6:0] place, input logic doppler_cell, input logic fine_cell,
                                             input logic [5:0] ramp_number, input logic [6:0] bin);
    logic [10:0] index;
    if (doppler_cell) begin
      index = fine_cell ? {place[3:0], bin[6:0]} : {place[5:0], bin[4:0]};
    end else begin
      index = fine_cell ? {ramp_number[3:0], place[6:0]} : {ramp_number[5:0], place[4:0]};
    end
    return index;
  endfunction

  logic        issue_valid;
  logic        issue_last;
  logic        issue_phase;
  logic [10:0] issue_index_a;
  logic [10:0] issue_index_b;
  logic        issue_window;
  logic        issue_halve;
  logic [5:0]  issue_exponent;
  logic [5:0]  issue_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_last <= 1'b0;
    end else begin
      issue_valid <= active;
      issue_last <= active & command_last;
    end
  end

  always_ff @(posedge clk) begin
    issue_phase <= phase;
    issue_index_a <= cell_index(position, doppler_mode, fine_mode, ramp, column);
    issue_index_b <= cell_index(position | span, doppler_mode, fine_mode, ramp, column);
    issue_window <= doppler_mode & (stage == 3'd0);
    issue_halve <= stage_halve[stage];
    issue_exponent <= {group[0], group[1], group[2], group[3], group[4], group[5]};
    issue_position <= position[5:0];
  end

  // Read slots
  always_comb begin
    if (LANES == 1) begin
      rd_valid = {2'b00, issue_valid, issue_valid};
      rd_channel = {2'b00, issue_phase, issue_phase};
      rd_index = {11'd0, 11'd0, issue_index_b, issue_index_a};
    end else begin
      rd_valid = {4{issue_valid}};
      rd_channel = 4'b1100;
      rd_index = {issue_index_b, issue_index_a, issue_index_b, issue_index_a};
    end
  end

  // Delay line to the lanes and the write slots
  logic [WRITE_DELAY:1]       delay_valid;
  logic [WRITE_DELAY:1]       delay_last;
  logic [WRITE_DELAY:1]       delay_phase;
  logic [WRITE_DELAY:1][10:0] delay_index_a;
  logic [WRITE_DELAY:1][10:0] delay_index_b;
  logic [3:1]                 delay_window;
  logic [3:1]                 delay_halve;
  logic [5:0]                 delay_exponent;
  logic [5:0]                 delay_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
      delay_last <= '0;
      done_pending <= 1'b0;
      done <= 1'b0;
    end else begin
      delay_valid <= {delay_valid[WRITE_DELAY-1:1], issue_valid};
      delay_last <= {delay_last[WRITE_DELAY-1:1], issue_last};
      done_pending <= delay_valid[WRITE_DELAY] & delay_last[WRITE_DELAY];
      done <= done_pending;
    end
  end

  always_ff @(posedge clk) begin
    delay_phase <= {delay_phase[WRITE_DELAY-1:1], issue_phase};
    delay_index_a <= {delay_index_a[WRITE_DELAY-1:1], issue_index_a};
    delay_index_b <= {delay_index_b[WRITE_DELAY-1:1], issue_index_b};
    delay_window <= {delay_window[2:1], issue_window};
    delay_halve <= {delay_halve[2:1], issue_halve};
    delay_exponent <= issue_exponent;
    delay_position <= issue_position;
  end

  // Coefficient ROMs
  logic [1:0]  window_kind;
  logic [6:0]  window_index_b;
  logic [15:0] twiddle_re;
  logic [15:0] twiddle_im;
  logic [15:0] window_a;
  logic [15:0] window_b;

  assign window_kind = fine_mode ? 2'd3 : 2'd2;
  assign window_index_b = {1'b0, delay_position} | (fine_mode ? 7'd8 : 7'd32);

  rsp_twiddle_rom u_twiddle_rom (
    .clk   (clk),
    .index (delay_exponent),
    .re    (twiddle_re),
    .im    (twiddle_im)
  );

  rsp_window_rom u_window_rom_a (
    .clk   (clk),
    .kind  (window_kind),
    .index ({1'b0, delay_position}),
    .value (window_a)
  );

  rsp_window_rom u_window_rom_b (
    .clk   (clk),
    .kind  (window_kind),
    .index (window_index_b),
    .value (window_b)
  );

  // Lane controls
  always_ff @(posedge clk) begin
    lane_coef_re <= delay_window[2] ? window_a : twiddle_re;
    lane_coef_im <= delay_window[2] ? window_b : twiddle_im;
  end

  assign lane_valid = delay_valid[3];
  assign lane_window_mode = delay_window[3];
  assign lane_halve = delay_halve[3];

  // Write slots
  always_comb begin
    if (LANES == 1) begin
      wr_valid = {2'b00, delay_valid[WRITE_DELAY], delay_valid[WRITE_DELAY]};
      wr_channel = {2'b00, delay_phase[WRITE_DELAY], delay_phase[WRITE_DELAY]};
      wr_index = {11'd0, 11'd0, delay_index_b[WRITE_DELAY], delay_index_a[WRITE_DELAY]};
    end else begin
      wr_valid = {4{delay_valid[WRITE_DELAY]}};
      wr_channel = 4'b1100;
      wr_index = {delay_index_b[WRITE_DELAY], delay_index_a[WRITE_DELAY], delay_index_b[WRITE_DELAY], delay_index_a[WRITE_DELAY]};
    end
  end

  // Command checks
  start_while_busy : assert property (@(posedge clk) disable iff (!rst_n)
    !((range_start || doppler_start) && busy));

  two_starts : assert property (@(posedge clk) disable iff (!rst_n)
    !(range_start && doppler_start));

endmodule
