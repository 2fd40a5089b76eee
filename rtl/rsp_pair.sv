// Coarse detection list and velocity unfolding of the fine detections.
// Coarse detections are written to the list in CFAR order, which leaves one run per fold, each sorted
// by (Doppler bin mod 16, range bin). For each fine detection we advance every run past the entries
// that can no longer match, then pick the strongest matching coarse entry among the four heads and
// their next entries, and its fold unfolds the Doppler bin. Range wraps at the row end, so each run
// also keeps the last entry at coarse bin 0 that it passed, which fine bins 126 and 127 of the same
// row still match. One record is held back so that the frame's last record can carry the last flag;
// frame closes (normal or truncated) wait in a queue, and each close gives the frame report as it
// leaves the queue, so reports stay in frame order.
module rsp_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        cfar_start,
  input  logic        fine,
  input  logic        cfar_done,
  input  logic        abort,
  input  logic [7:0]  frame_number,

  input  logic        det_valid,
  output logic        det_ready,
  input  logic [6:0]  det_range,
  input  logic [5:0]  det_doppler,
  input  logic [19:0] det_power,
  input  logic [31:0] det_value0,
  input  logic [31:0] det_value1,

  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [6:0]  rec_range,
  output logic [5:0]  rec_doppler,
  output logic [19:0] rec_power,
  output logic [7:0]  rec_frame,
  output logic [31:0] rec_value0,
  output logic [31:0] rec_value1,
  output logic        rec_last,
  output logic        rec_marker,
  output logic        rec_truncated,

  output logic [11:0] coarse_count,
  output logic        list_overflow,

  output logic        pair_done,
  output logic [7:0]  report_frame,
  output logic        report_truncated,
  output logic [11:0] report_coarse_count,
  output logic [11:0] report_fine_count,
  output logic [11:0] report_paired_count
);

  localparam logic [2:0] MERGE_IDLE   = 3'd0;
  localparam logic [2:0] MERGE_SEEK   = 3'd1;
  localparam logic [2:0] MERGE_SELECT = 3'd2;
  localparam logic [2:0] MERGE_EMIT   = 3'd3;

  localparam int CLOSES = 4;

  // Clock gate
  logic       gated_clk;
  logic       fine_open;
  logic       list_write;
  logic       read_request;
  logic [1:0] read_pipe;
  logic [2:0] merge_state;
  logic [CLOSES-1:0] close_valid;

  rsp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (cfar_start | cfar_done | abort | det_valid | fine_open | list_write | read_request
                  | (|read_pipe) | (merge_state != MERGE_IDLE) | (|close_valid) | list_overflow),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // Detection list
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [7:0]  read_address;
  logic [31:0] read_data;

  rsp_sram_256x32 u_list (
    .clk     (clk),
    .rst_n   (rst_n),
    .wr_en   (list_write),
    .wr_addr (write_address),
    .wr_data (write_data),
    .rd_en   (read_request),
    .rd_addr (read_address),
    .rd_data (read_data)
  );

  // Coarse list writer
  logic [8:0] list_count;
  logic [8:0] run_begin [1:3];
  logic [8:0] run_start [4];
  logic [8:0] run_end [4];
  logic       overflowed;
  logic       coarse_take;

  assign coarse_take = det_valid & !fine_open;
  assign run_start[0] = 9'd0;
  assign run_start[1] = run_begin[1];
  assign run_start[2] = run_begin[2];
  assign run_start[3] = run_begin[3];
  assign run_end[0] = run_begin[1];
  assign run_end[1] = run_begin[2];
  assign run_end[2] = run_begin[3];
  assign run_end[3] = list_count;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      list_write <= 1'b0;
      list_count <= '0;
      run_begin[1] <= '0;
      run_begin[2] <= '0;
      run_begin[3] <= '0;
      coarse_count <= '0;
      overflowed <= 1'b0;
      list_overflow <= 1'b0;
    end else begin
      list_write <= 1'b0;
      list_overflow <= 1'b0;
      if (cfar_start && !fine) begin
        list_count <= '0;
        run_begin[1] <= '0;
        run_begin[2] <= '0;
        run_begin[3] <= '0;
        coarse_count <= '0;
        overflowed <= 1'b0;
      end else if (coarse_take) begin
        if (coarse_count != 12'hfff) begin
          coarse_count <= coarse_count + 12'd1;
        end
        if (list_count[8]) begin
          list_overflow <= !overflowed;
          overflowed <= 1'b1;
        end else begin
          list_write <= 1'b1;
          list_count <= list_count + 9'd1;
          for (int q = 1; q < 4; q++) begin
            if (det_doppler[5:4] < 2'(q)) begin
              run_begin[q] <= list_count + 9'd1;
            end
          end
        end
      end
    end
  end

  // Wide registers below sit behind their own clock gates, opened only for their loads.
  logic write_clk;

  rsp_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (coarse_take),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= list_count[7:0];
    write_data <= {1'b0, det_power, det_doppler, det_range[4:0]};
  end

  // Run cache: head and next entry of each run
  logic        head_valid [4];
  logic [19:0] head_power [4];
  logic [3:0]  head_row [4];
  logic [4:0]  head_cell [4];
  logic        next_valid [4];
  logic [19:0] next_power [4];
  logic [3:0]  next_row [4];
  logic [4:0]  next_cell [4];
  logic        zero_valid [4];
  logic [19:0] zero_power [4];
  logic [3:0]  zero_row [4];
  logic [8:0]  fetch_pointer [4];
  logic [1:0]  read_run;
  logic [3:0]  refill;
  logic        fetch_busy;
  logic        cache_ready;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      refill[q] = fine_open & (!head_valid[q] | !next_valid[q]) & (fetch_pointer[q] < run_end[q]);
    end
  end

  assign fetch_busy = read_request | (|read_pipe);
  assign cache_ready = !fetch_busy & !(|refill);

  // Fine detection against the cache
  logic [3:0] behind;
  logic       advance;
  logic [1:0] advance_run;

  function automatic logic near(input logic [4:0] coarse_bin, input logic [6:0] fine_bin);
    logic [8:0] offset;
    offset = {2'b00, fine_bin} + 9'd2 - {2'b00, coarse_bin, 2'b00};
    return !offset[8] & (offset <= 9'd4);
  endfunction

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      behind[q] = head_valid[q] & ((head_row[q] < det_doppler[3:0])
                | ((head_row[q] == det_doppler[3:0]) & ({head_cell[q], 2'b10} < det_range)));
    end
    advance = 1'b0;
    advance_run = 2'd0;
    for (int q = 3; q >= 0; q--) begin
      if (behind[q]) begin
        advance = 1'b1;
        advance_run = 2'(q);
      end
    end
  end

  // Strongest match, one run a cycle
  logic [1:0]  select_run;
  logic        head_match;
  logic        next_match;
  logic        zero_match;
  logic [19:0] near_power;
  logic [19:0] run_power;
  logic        best_valid;
  logic [19:0] best_power;
  logic [1:0]  best_run;

  assign head_match = head_valid[select_run] & (head_row[select_run] == det_doppler[3:0])
                    & near(head_cell[select_run], det_range);
  assign next_match = next_valid[select_run] & (next_row[select_run] == det_doppler[3:0])
                    & near(next_cell[select_run], det_range);
  assign near_power = (next_match & (!head_match | (next_power[select_run] > head_power[select_run])))
                    ? next_power[select_run] : head_power[select_run];

  // The entry at coarse bin 0 counts as bin 32 at the row end.
  assign zero_match = zero_valid[select_run] & (zero_row[select_run] == det_doppler[3:0])
                    & (det_range[6:1] == 6'd63);
  assign run_power = (zero_match & (!(head_match | next_match) | (zero_power[select_run] > near_power)))
                   ? zero_power[select_run] : near_power;

  // Held record and close queue
  logic        held_valid;
  logic [6:0]  held_range;
  logic [5:0]  held_doppler;
  logic [19:0] held_power;
  logic [7:0]  held_frame;
  logic [63:0] held_words;
  logic [7:0]  frame_latched;
  logic [11:0] fine_count;
  logic [11:0] paired_count;

  logic        close_truncated [CLOSES];
  logic        close_silent [CLOSES];
  logic [7:0]  close_frame [CLOSES];
  logic [11:0] close_coarse [CLOSES];
  logic [11:0] close_fine [CLOSES];
  logic [11:0] close_paired [CLOSES];

  logic        emit_push;
  logic        emit_done;
  logic        close_push;
  logic        close_final;
  logic        close_pop;
  logic        close_request;
  logic        close_as_truncated;
  logic        close_merged;

  // A record moves out only to make room for the next one or to close its frame.
  assign emit_push = (merge_state == MERGE_EMIT) & best_valid & held_valid & !close_valid[0] & !abort;
  assign emit_done = (merge_state == MERGE_EMIT) & !abort
                   & (!best_valid | (!close_valid[0] & (!held_valid | rec_ready)));
  assign close_push = close_valid[0] & !close_silent[0];
  assign close_final = close_push & !(held_valid & close_truncated[0]);

  assign rec_valid = emit_push | close_push;
  assign rec_range = held_valid ? held_range : 7'd0;
  assign rec_doppler = held_valid ? held_doppler : 6'd0;
  assign rec_power = held_valid ? held_power : 20'd0;
  assign rec_frame = held_valid ? held_frame : close_frame[0];
  assign rec_value0 = held_valid ? held_words[31:0] : 32'd0;
  assign rec_value1 = held_valid ? held_words[63:32] : 32'd0;
  assign rec_last = close_final;
  assign rec_marker = close_push & !held_valid;
  assign rec_truncated = close_push & !held_valid & close_truncated[0];

  assign pair_done = close_pop;
  assign report_frame = close_frame[0];
  assign report_truncated = close_truncated[0];
  assign report_coarse_count = close_coarse[0];
  assign report_fine_count = close_fine[0];
  assign report_paired_count = close_paired[0];

  assign det_ready = fine_open ? emit_done : 1'b1;

  // Frame closes: a truncation while another truncation marker waits in the queue adds no marker.
  // It still queues a silent close, which sends nothing and gives only the frame's report. A CFAR
  // that finishes in the cycle of the deadline still closes as truncated, because the sequencer has
  // already raised the event.
  assign close_request = fine_open & (cfar_done | abort);
  assign close_as_truncated = abort;

  always_comb begin
    close_merged = 1'b0;
    for (int e = 0; e < CLOSES; e++) begin
      if (close_valid[e] & close_truncated[e] & !close_silent[e]) begin
        close_merged = close_as_truncated;
      end
    end
  end

  // Merge and fetch control
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fine_open <= 1'b0;
      merge_state <= MERGE_IDLE;
      read_request <= 1'b0;
      read_pipe <= '0;
      read_run <= '0;
      read_address <= '0;
      select_run <= '0;
      best_valid <= 1'b0;
      best_power <= '0;
      best_run <= '0;
      frame_latched <= '0;
      fine_count <= '0;
      paired_count <= '0;
      for (int q = 0; q < 4; q++) begin
        head_valid[q] <= 1'b0;
        next_valid[q] <= 1'b0;
        zero_valid[q] <= 1'b0;
        fetch_pointer[q] <= '0;
      end
    end else begin
      read_request <= 1'b0;
      read_pipe <= {read_pipe[0], read_request};

      if (cfar_start) begin
        frame_latched <= frame_number;
      end

      if (cfar_start && fine) begin
        fine_open <= 1'b1;
        merge_state <= MERGE_SEEK;
        fine_count <= '0;
        paired_count <= '0;
        read_pipe <= '0;
        for (int q = 0; q < 4; q++) begin
          head_valid[q] <= 1'b0;
          next_valid[q] <= 1'b0;
          zero_valid[q] <= 1'b0;
          fetch_pointer[q] <= run_start[q];
        end
      end else if (close_request || cfar_start) begin
        fine_open <= 1'b0;
        merge_state <= MERGE_IDLE;
      end else begin
        // refill, lowest run first, one read in flight
        if (!fetch_busy) begin
          for (int q = 3; q >= 0; q--) begin
            if (refill[q]) begin
              read_request <= 1'b1;
              read_address <= fetch_pointer[q][7:0];
              read_run <= 2'(q);
            end
          end
        end
        if (read_request) begin
          fetch_pointer[read_run] <= fetch_pointer[read_run] + 9'd1;
        end
        if (read_pipe[1]) begin
          if (!head_valid[read_run]) begin
            head_valid[read_run] <= 1'b1;
          end else begin
            next_valid[read_run] <= 1'b1;
          end
        end

        case (merge_state)
          MERGE_SEEK: begin
            if (det_valid && cache_ready) begin
              if (advance) begin
                head_valid[advance_run] <= next_valid[advance_run];
                next_valid[advance_run] <= 1'b0;
                if (head_cell[advance_run] == 5'd0) begin
                  zero_valid[advance_run] <= 1'b1;
                end
              end else begin
                merge_state <= MERGE_SELECT;
                select_run <= 2'd0;
                best_valid <= 1'b0;
              end
            end
          end
          MERGE_SELECT: begin
            if ((head_match | next_match | zero_match) & (!best_valid | (run_power > best_power))) begin
              best_valid <= 1'b1;
              best_power <= run_power;
              best_run <= select_run;
            end
            select_run <= select_run + 2'd1;
            if (select_run == 2'd3) begin
              merge_state <= MERGE_EMIT;
            end
          end
          MERGE_EMIT: begin
            if (emit_done) begin
              merge_state <= MERGE_SEEK;
              if (fine_count != 12'hfff) begin
                fine_count <= fine_count + 12'd1;
              end
              if (best_valid && paired_count != 12'hfff) begin
                paired_count <= paired_count + 12'd1;
              end
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Cache entries
  logic advance_now;

  assign advance_now = (merge_state == MERGE_SEEK) & det_valid & cache_ready & advance
                     & !close_request & !cfar_start;

  for (genvar q = 0; q < 4; q++) begin : g_run
    logic run_clk;
    logic shift;
    logic fill;

    assign shift = advance_now & (advance_run == 2'(q));
    assign fill = read_pipe[1] & (read_run == 2'(q));

    rsp_clock_gate u_run_gate (
      .clk         (clk),
      .enable      (shift | fill),
      .test_enable (test_mode),
      .gated_clk   (run_clk)
    );

    logic [28:0] head_entry;
    logic [28:0] next_entry;

    always_ff @(posedge run_clk) begin
      if (shift) begin
        head_entry <= next_entry;
      end else if (!head_valid[q]) begin
        head_entry <= {read_data[30:11], read_data[8:0]};
      end
      if (fill && head_valid[q]) begin
        next_entry <= {read_data[30:11], read_data[8:0]};
      end
    end

    // power, Doppler bin mod 16, coarse range bin
    assign head_power[q] = head_entry[28:9];
    assign head_row[q] = head_entry[8:5];
    assign head_cell[q] = head_entry[4:0];
    assign next_power[q] = next_entry[28:9];
    assign next_row[q] = next_entry[8:5];
    assign next_cell[q] = next_entry[4:0];

    // Passed entry at coarse bin 0
    logic zero_clk;

    rsp_clock_gate u_zero_gate (
      .clk         (clk),
      .enable      (shift & (head_cell[q] == 5'd0)),
      .test_enable (test_mode),
      .gated_clk   (zero_clk)
    );

    logic [23:0] zero_entry;

    always_ff @(posedge zero_clk) begin
      zero_entry <= head_entry[28:5];
    end

    assign zero_power[q] = zero_entry[23:4];
    assign zero_row[q] = zero_entry[3:0];
  end

  // Held record
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (emit_done && best_valid) begin
      held_valid <= 1'b1;
    end else if (close_push && rec_ready) begin
      held_valid <= 1'b0;
    end
  end

  logic held_clk;

  rsp_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (emit_done & best_valid),
    .test_enable (test_mode),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_range <= det_range;
    held_doppler <= {best_run, det_doppler[3:0]};
    held_power <= det_power;
    held_frame <= frame_latched;
    held_words <= {det_value1, det_value0};
  end

  // Close queue
  // A close pops when its last record or marker is taken, and a silent close pops as soon as it
  // reaches the head. Only the head pops, so there is at most one frame report a cycle.
  logic [CLOSES-1:0] close_kept;
  logic [CLOSES-1:0] close_enter;

  assign close_pop = (close_final & rec_ready) | (close_valid[0] & close_silent[0]);
  assign close_kept = close_pop ? (close_valid >> 1) : close_valid;

  // a close that finds the queue full is dropped
  assign close_enter = close_request ? (~close_kept & {close_kept[CLOSES-2:0], 1'b1}) : '0;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid <= '0;
      for (int e = 0; e < CLOSES; e++) begin
        close_truncated[e] <= 1'b0;
        close_silent[e] <= 1'b0;
        close_frame[e] <= '0;
        close_coarse[e] <= '0;
        close_fine[e] <= '0;
        close_paired[e] <= '0;
      end
    end else begin
      close_valid <= close_kept | close_enter;

      if (close_pop) begin
        for (int e = 0; e < CLOSES - 1; e++) begin
          close_truncated[e] <= close_truncated[e + 1];
          close_silent[e] <= close_silent[e + 1];
          close_frame[e] <= close_frame[e + 1];
          close_coarse[e] <= close_coarse[e + 1];
          close_fine[e] <= close_fine[e + 1];
          close_paired[e] <= close_paired[e + 1];
        end
      end

      for (int e = 0; e < CLOSES; e++) begin
        if (close_enter[e]) begin
          close_truncated[e] <= close_as_truncated;
          close_silent[e] <= close_merged;
          close_frame[e] <= frame_latched;
          close_coarse[e] <= coarse_count;
          close_fine[e] <= fine_count;
          close_paired[e] <= paired_count;
        end
      end
    end
  end

endmodule
