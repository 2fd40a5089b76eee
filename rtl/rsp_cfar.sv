// Ordered-statistic CFAR over the cube, one cell a cycle.
// We read both channels of each cell in logical (Doppler, range) order and insert its power into a
// 16-entry sorted window in which the oldest entry leaves. The window never pauses: the threshold of
// the clamped window at each row end is captured once (head and tail registers), and the middle cells
// compare against the threshold of the window centred on them. The cell's words and power follow it
// through an 18-stage line so that a detection leaves with everything the output needs.
module rsp_cfar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        cfar_start,
  input  logic        fine,
  input  logic [3:0]  rank,
  input  logic [7:0]  scale,
  input  logic [19:0] floor,
  input  logic        abort,

  output logic        rd_valid,
  output logic [10:0] rd_index,
  input  logic [31:0] rd_data0,
  input  logic [31:0] rd_data1,

  output logic        det_valid,
  input  logic        det_ready,
  output logic        det_fine,
  output logic [6:0]  det_range,
  output logic [5:0]  det_doppler,
  output logic [19:0] det_power,
  output logic [31:0] det_value0,
  output logic [31:0] det_value1,
  output logic [5:0]  walk_doppler,
  output logic [6:0]  walk_range,
  output logic        cfar_done
);

  localparam int LINE_DEPTH = 18;
  localparam int FLAG_STAGE = 10;
  localparam int DRAIN_STEPS = 19;

  // Clock gates
  // The datapath registers load on every edge of their own gated clock, which runs only on steps
  // and at the start. A start edge moves garbage into the line, which is harmless because the valid
  // bits are cleared at the same edge.
  logic gated_clk;
  logic step_clk;
  logic running;
  logic step;

  rsp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (cfar_start | abort | running | cfar_done),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  rsp_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (cfar_start | step),
    .test_enable (test_mode),
    .gated_clk   (step_clk)
  );

  // Sequence shape
  logic       fine_mode;
  logic [6:0] last_cell;
  logic [5:0] last_row;

  assign last_cell = fine_mode ? 7'd127 : 7'd31;
  assign last_row = fine_mode ? 6'd15 : 6'd63;

  function automatic logic [10:0] cell_index(input logic fine_shape, input logic [5:0] row,
                                             input logic [6:0] bin);
    logic [10:0] index;
    if (fine_shape) begin
      for (int b = 0; b < 4; b++) begin
        index[7 + b] = row[3 - b];
      end
      for (int b = 0; b < 7; b++) begin
        index[b] = bin[6 - b];
      end
    end else begin
      for (int b = 0; b < 6; b++) begin
        index[5 + b] = row[5 - b];
      end
      for (int b = 0; b < 5; b++) begin
        index[b] = bin[4 - b];
      end
    end
    return index;
  endfunction

  function automatic logic [15:0] magnitude(input logic [15:0] value);
    return value[15] ? 16'(-value) : value;
  endfunction

  // Step control
  // A read is issued only while the output is free. If its data arrives while the output is blocked,
  // the data and every younger read are dropped and the walk restarts from that cell, so we need no
  // skid buffer for the two-cycle read latency.
  logic       output_free;
  logic       arrival;
  logic       flush;
  logic       accept;
  logic       accept_done;
  logic [4:0] drain_left;
  logic       draining;
  logic       finished;

  assign output_free = !det_valid | det_ready;
  assign flush = running & arrival & !output_free;
  assign accept = running & arrival & output_free;
  assign draining = running & accept_done & (drain_left != 5'd0);
  assign step = accept | (draining & output_free);
  assign finished = running & accept_done & (drain_left == 5'd0) & output_free;

  // Walk pointers
  logic [5:0] issue_row;
  logic [6:0] issue_cell;
  logic       issue_done;
  logic [5:0] accept_row;
  logic [6:0] accept_cell;
  logic [1:0] read_pipe;

  logic [5:0] next_issue_row;
  logic [6:0] next_issue_cell;
  logic       next_issue_done;

  always_comb begin
    next_issue_row = issue_row;
    next_issue_cell = issue_cell;
    next_issue_done = issue_done;
    if (flush) begin
      next_issue_row = accept_row;
      next_issue_cell = accept_cell;
      next_issue_done = 1'b0;
    end else if (rd_valid) begin
      if (issue_cell == last_cell) begin
        next_issue_cell = 7'd0;
        next_issue_row = issue_row + 6'd1;
        next_issue_done = issue_row == last_row;
      end else begin
        next_issue_cell = issue_cell + 7'd1;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      fine_mode <= 1'b0;
      issue_row <= '0;
      issue_cell <= '0;
      issue_done <= 1'b0;
      rd_valid <= 1'b0;
      rd_index <= '0;
      read_pipe <= '0;
      arrival <= 1'b0;
      accept_row <= '0;
      accept_cell <= '0;
      accept_done <= 1'b0;
      drain_left <= '0;
      cfar_done <= 1'b0;
    end else begin
      cfar_done <= finished;

      if (cfar_start) begin
        running <= 1'b1;
        fine_mode <= fine;
        issue_row <= '0;
        issue_cell <= '0;
        issue_done <= 1'b0;
        rd_valid <= 1'b1;
        rd_index <= '0;
        read_pipe <= '0;
        arrival <= 1'b0;
        accept_row <= '0;
        accept_cell <= '0;
        accept_done <= 1'b0;
        drain_left <= DRAIN_STEPS[4:0];
      end else if (abort) begin
        running <= 1'b0;
        rd_valid <= 1'b0;
        read_pipe <= '0;
        arrival <= 1'b0;
      end else if (running) begin
        issue_row <= next_issue_row;
        issue_cell <= next_issue_cell;
        issue_done <= next_issue_done;
        rd_valid <= !next_issue_done & !(det_valid & !det_ready);
        rd_index <= cell_index(fine_mode, next_issue_row, next_issue_cell);

        // reads in flight
        read_pipe[0] <= rd_valid & !flush;
        read_pipe[1] <= read_pipe[0] & !flush;
        arrival <= read_pipe[1] & !flush;

        if (accept) begin
          if (accept_cell == last_cell) begin
            accept_cell <= 7'd0;
            accept_row <= accept_row + 6'd1;
            accept_done <= accept_row == last_row;
          end else begin
            accept_cell <= accept_cell + 7'd1;
          end
        end

        if (draining & output_free) begin
          drain_left <= drain_left - 5'd1;
        end

        if (finished) begin
          running <= 1'b0;
        end
      end
    end
  end

  // Power of the arriving cell
  logic [17:0] arrival_power;

  assign arrival_power = 18'(magnitude(rd_data0[15:0])) + 18'(magnitude(rd_data0[31:16]))
                       + 18'(magnitude(rd_data1[15:0])) + 18'(magnitude(rd_data1[31:16]));

  logic [17:0] new_power;
  logic [63:0] new_words;
  logic        new_valid;
  logic [6:0]  new_cell;
  logic        new_middle;

  always_ff @(posedge step_clk) begin
    new_power <= arrival_power;
    new_words <= {rd_data1, rd_data0};
    new_cell <= accept_cell;
    new_middle <= (accept_cell >= 7'd9) & (accept_cell <= last_cell - 7'd7);
  end

  // Sorted window
  logic [17:0] window_power [16];
  logic [3:0]  window_age [16];
  logic [3:0]  insert_age;
  logic [15:0] leaving;
  logic [15:0] before_leaving;
  logic [16:0] below_new;
  logic [17:0] kept_power [16];
  logic [3:0]  kept_age [16];
  logic [15:0] kept_below;

  // Entry i of the updated window is the i-th kept entry while that one is below the new power,
  // the new power at the first position past them, and the (i-1)-th kept entry after it.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      leaving[i] = window_age[i] == insert_age;
      below_new[i] = window_power[i] <= new_power;
    end
    below_new[16] = 1'b0;
    for (int i = 0; i < 16; i++) begin
      before_leaving[i] = 1'b0;
      for (int j = i + 1; j < 16; j++) begin
        before_leaving[i] = before_leaving[i] | leaving[j];
      end
    end
    for (int i = 0; i < 16; i++) begin
      if (before_leaving[i]) begin
        kept_power[i] = window_power[i];
        kept_age[i] = window_age[i];
        kept_below[i] = below_new[i];
      end else begin
        kept_power[i] = i < 15 ? window_power[(i + 1) % 16] : window_power[15];
        kept_age[i] = i < 15 ? window_age[(i + 1) % 16] : window_age[15];
        kept_below[i] = below_new[i + 1];
      end
    end
  end

  // Only a valid cell enters the window. The power captured at the start edge can be unknown in
  // simulation, and inserting it gives every entry the same age, which spoils the first rows.
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        window_power[i] <= '0;
        window_age[i] <= 4'(i);
      end
      insert_age <= '0;
    end else if (new_valid) begin
      for (int i = 0; i < 16; i++) begin
        if (kept_below[i]) begin
          window_power[i] <= kept_power[i];
          window_age[i] <= kept_age[i];
        end else if (i > 0 && !kept_below[(i + 15) % 16]) begin
          window_power[i] <= kept_power[(i + 15) % 16];
          window_age[i] <= kept_age[(i + 15) % 16];
        end else begin
          window_power[i] <= new_power;
          window_age[i] <= insert_age;
        end
      end
      insert_age <= insert_age + 4'd1;
    end
  end

  // Ranked entry and threshold
  logic [17:0] ranked;
  logic [6:0]  window_cell;
  logic        window_valid;
  logic [6:0]  ranked_cell;
  logic        ranked_valid;
  logic [8:0]  scale_factor;
  logic [26:0] scaled;
  logic [22:0] threshold;
  logic [22:0] head_threshold;
  logic [22:0] tail_threshold;

  assign scaled = ranked * scale_factor;

  always_ff @(posedge gated_clk) begin
    if (cfar_start) begin
      scale_factor <= 9'd16 + {1'b0, scale};
    end
  end

  always_ff @(posedge step_clk) begin
    window_cell <= new_cell;
    ranked <= window_power[rank];
    ranked_cell <= window_cell;
    threshold <= scaled[26:4];
    if (ranked_valid && ranked_cell == 7'd15) begin
      head_threshold <= scaled[26:4];
    end
    if (ranked_valid && ranked_cell == last_cell) begin
      tail_threshold <= scaled[26:4];
    end
  end

  // Cell line
  logic [63:0] line_words [LINE_DEPTH];
  logic [17:0] line_power [LINE_DEPTH];
  logic [LINE_DEPTH-1:0] line_valid;
  logic [LINE_DEPTH-1:0] line_flag;
  logic        middle_hit;

  assign middle_hit = line_flag[FLAG_STAGE - 1] & ({5'd0, line_power[FLAG_STAGE - 1]} > threshold);

  always_ff @(posedge step_clk) begin
    line_words[0] <= new_words;
    line_power[0] <= new_power;
    for (int k = 1; k < LINE_DEPTH; k++) begin
      line_words[k] <= line_words[k - 1];
      line_power[k] <= line_power[k - 1];
    end
    line_flag[0] <= new_middle;
    for (int k = 1; k < LINE_DEPTH; k++) begin
      line_flag[k] <= k == FLAG_STAGE ? middle_hit : line_flag[k - 1];
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      new_valid <= 1'b0;
      window_valid <= 1'b0;
      ranked_valid <= 1'b0;
      line_valid <= '0;
    end else if (cfar_start) begin
      new_valid <= 1'b0;
      window_valid <= 1'b0;
      ranked_valid <= 1'b0;
      line_valid <= '0;
    end else begin
      new_valid <= accept;
      window_valid <= new_valid;
      ranked_valid <= window_valid;
      line_valid <= {line_valid[LINE_DEPTH-2:0], new_valid};
    end
  end

  // Decision at the end of the line
  logic [5:0]  out_row;
  logic [6:0]  out_cell;
  logic [17:0] out_power;
  logic        out_valid;
  logic        head_cell;
  logic        tail_cell;
  logic        above_threshold;
  logic        hit;

  assign out_power = line_power[LINE_DEPTH - 1];
  assign out_valid = line_valid[LINE_DEPTH - 1];
  assign head_cell = out_cell <= 7'd8;
  assign tail_cell = out_cell >= last_cell - 7'd6;

  always_comb begin
    if (head_cell) begin
      above_threshold = {5'd0, out_power} > head_threshold;
    end else if (tail_cell) begin
      above_threshold = {5'd0, out_power} > tail_threshold;
    end else begin
      above_threshold = line_flag[LINE_DEPTH - 1];
    end
  end

  assign hit = out_valid & ({2'd0, out_power} > floor) & above_threshold;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_row <= '0;
      out_cell <= '0;
      det_valid <= 1'b0;
    end else if (cfar_start) begin
      out_row <= '0;
      out_cell <= '0;
      det_valid <= 1'b0;
    end else if (abort) begin
      det_valid <= 1'b0;
    end else begin
      if (step && out_valid) begin
        if (out_cell == last_cell) begin
          out_cell <= 7'd0;
          out_row <= out_row + 6'd1;
        end else begin
          out_cell <= out_cell + 7'd1;
        end
      end
      if (step) begin
        det_valid <= hit;
      end else if (det_ready) begin
        det_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge step_clk) begin
    if (hit) begin
      det_range <= out_cell;
      det_doppler <= out_row;
      det_power <= {2'd0, out_power};
      det_value0 <= line_words[LINE_DEPTH - 1][31:0];
      det_value1 <= line_words[LINE_DEPTH - 1][63:32];
    end
  end

  assign det_fine = fine_mode;

  // Walk position: the cell that the CFAR outputs next
  assign walk_doppler = out_row;
  assign walk_range = out_cell;

endmodule
