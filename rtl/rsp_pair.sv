// Coarse detection list and velocity unfolding of the fine detections.
// Coarse detections are written to the list in CFAR order, which leaves one run per fold, each sorted
// by (Doppler bin mod 16, range bin). During the fine sequence each run keeps its next entries in a
// ring of four slots, filled one list read a cycle and emptied as the CFAR's walk passes them, so a
// fine detection is compared with every slot at once and decided in the cycle the CFAR offers it.
// The entry at coarse bin 0 that a run drops last is kept as its wrap entry, because fine bins 126
// and 127 of that row still match it.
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
  input  logic [5:0]  walk_doppler,
  input  logic [6:0]  walk_range,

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

  output logic        frame_close,
  input  logic [11:0] frame_marker_errors,
  input  logic [15:0] frame_sequence_cycles,
  input  logic [15:0] frame_ramp_cycles,

  output logic        pair_done,
  output logic [7:0]  report_frame,
  output logic        report_truncated,
  output logic [11:0] report_coarse_count,
  output logic [11:0] report_fine_count,
  output logic [11:0] report_paired_count,
  output logic [11:0] report_marker_errors,
  output logic [15:0] report_sequence_cycles,
  output logic [15:0] report_ramp_cycles
);

  localparam int RUNS = 4;
  localparam int SLOTS = 4;
  localparam int CLOSES = 4;

  // Clock gate
  logic              gated_clk;
  logic              fine_open;
  logic              list_write;
  logic [3:0]        read_valid;
  logic [CLOSES-1:0] close_valid;

  rsp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (cfar_start | cfar_done | abort | det_valid | fine_open | list_write | (|read_valid)
                  | (|close_valid) | list_overflow),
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
    .rd_en   (read_valid[0]),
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

  // Frame state
  logic [7:0] frame_latched;
  logic       close_request;
  logic       fine_start;

  assign fine_start = cfar_start & fine;
  assign close_request = fine_open & (cfar_done | abort);
  assign frame_close = close_request;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fine_open <= 1'b0;
      frame_latched <= '0;
    end else begin
      if (cfar_start) begin
        frame_latched <= frame_number;
      end
      if (fine_start) begin
        fine_open <= 1'b1;
      end else if (close_request || cfar_start) begin
        fine_open <= 1'b0;
      end
    end
  end

  // List reads
  // Stage 0 drives the list's read port, stage 2 has the entry on read_data and fills its slot, and
  // stage 3 marks the cycle after the fill. The fetch pointer moves in the cycle of the choice, so the
  // next choice already sees it.
  logic                 fetch_enable;
  logic [RUNS-1:0]      read_wanted;
  logic [RUNS-1:0]      read_grant;
  logic [1:0]           grant_run;
  logic [7:0]           grant_address;
  logic [3:0][1:0]      read_run;
  wire  [RUNS-1:0][2:0] run_occupancy;
  wire  [RUNS-1:0][8:0] fetch_pointer;

  assign fetch_enable = fine_open & !close_request & !cfar_start;

  // fewest entries first, ties to the lowest run
  always_comb begin
    for (int q = 0; q < RUNS; q++) begin
      read_grant[q] = read_wanted[q];
      for (int p = 0; p < RUNS; p++) begin
        if (p < q && read_wanted[p] && run_occupancy[p] <= run_occupancy[q]) begin
          read_grant[q] = 1'b0;
        end
        if (p > q && read_wanted[p] && run_occupancy[p] < run_occupancy[q]) begin
          read_grant[q] = 1'b0;
        end
      end
    end
  end

  assign grant_run = {read_grant[2] | read_grant[3], read_grant[1] | read_grant[3]};
  assign grant_address = fetch_pointer[grant_run][7:0];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_run <= '0;
      read_address <= '0;
    end else if (fine_start || close_request) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[2:0], |read_grant};
      read_run <= {read_run[2:0], grant_run};
      if (|read_grant) begin
        read_address <= grant_address;
      end
    end
  end

  // Detection keys
  // A coarse bin k matches fine bin f when 4k <= f + 2 <= 4k + 4, which is k = (f + 2) >> 2, or
  // k = ((f + 2) >> 2) - 1 when f + 2 is a multiple of four.
  logic [7:0]  near_sum;
  logic [5:0]  near_bin;
  logic [5:0]  near_bin_low;
  logic        near_pair;
  logic        row_end;
  logic [10:0] detection_key;

  assign near_sum = {1'b0, det_range} + 8'd2;
  assign near_bin = near_sum[7:2];
  assign near_bin_low = near_bin - 6'd1;
  assign near_pair = near_sum[1:0] == 2'b00;
  assign row_end = det_range[6:1] == 6'b111111;
  assign detection_key = {det_doppler[3:0], det_range};

  logic [28:0] fill_entry;

  assign fill_entry = {read_data[30:11], read_data[8:0]};

  // Runs
  logic [RUNS-1:0]       run_ready;
  logic [RUNS-1:0]       run_match;
  wire  [RUNS-1:0][19:0] run_power;

  for (genvar q = 0; q < RUNS; q++) begin : g_run
    // Fetch pointer
    logic [8:0] pointer;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        pointer <= '0;
      end else if (fine_start) begin
        pointer <= run_start[q];
      end else if (read_grant[q]) begin
        pointer <= pointer + 9'd1;
      end
    end

    assign fetch_pointer[q] = pointer;

    // Reads in flight
    logic [3:0]       run_reads;
    logic [SLOTS-1:0] slot_valid;
    logic [2:0]       slot_count;
    logic             unread;
    logic             loaded;

    for (genvar i = 0; i < 4; i++) begin : g_stage
      assign run_reads[i] = read_valid[i] & (read_run[i] == 2'(q));
    end

    assign slot_count = 3'(slot_valid[0]) + 3'(slot_valid[1]) + 3'(slot_valid[2]) + 3'(slot_valid[3]);
    assign run_occupancy[q] = slot_count + 3'(run_reads[0]) + 3'(run_reads[1]) + 3'(run_reads[2]);
    assign unread = pointer < run_end[q];
    assign read_wanted[q] = fetch_enable & unread & (run_occupancy[q] < 3'd4);

    // A run holds all its remaining entries once nothing is left to read or in flight. The cycle
    // after a fill counts as in flight too, so that a last entry at coarse bin 0 has been dropped to
    // the wrap entry before a detection at the row end is decided against it.
    assign loaded = !unread & !(|run_reads);

    // Ring
    logic [1:0]            head;
    logic [1:0]            tail;
    logic                  previous_valid;
    logic                  fill;
    logic [SLOTS-1:0]      fill_slot;
    logic [SLOTS-1:0]      drop;
    logic [2:0]            drop_count;
    logic [1:0]            previous_slot;
    logic                  fill_stronger;
    wire  [SLOTS-1:0][19:0] slot_power;
    wire  [SLOTS-1:0][3:0]  slot_row;
    wire  [SLOTS-1:0][4:0]  slot_bin;
    wire  [SLOTS-1:0]       slot_stronger;

    assign fill = read_valid[2] & (read_run[2] == 2'(q));
    assign fill_slot = fill ? (4'b0001 << tail) : 4'b0000;
    assign previous_slot = tail - 2'd1;
    assign fill_stronger = previous_valid & (fill_entry[28:9] > slot_power[previous_slot]);

    // drop what lies behind the cell before the walk position
    for (genvar s = 0; s < SLOTS; s++) begin : g_drop
      assign drop[s] = fine_open & slot_valid[s]
                     & ({2'b00, slot_row[s], slot_bin[s], 2'b11} < {walk_doppler, walk_range});
    end

    assign drop_count = 3'(drop[0]) + 3'(drop[1]) + 3'(drop[2]) + 3'(drop[3]);

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid <= '0;
        head <= '0;
        tail <= '0;
        previous_valid <= 1'b0;
      end else if (fine_start) begin
        slot_valid <= '0;
        head <= '0;
        tail <= '0;
        previous_valid <= 1'b0;
      end else begin
        slot_valid <= (slot_valid & ~drop) | fill_slot;
        head <= head + drop_count[1:0];
        if (fill) begin
          tail <= tail + 2'd1;
          previous_valid <= 1'b1;
        end
      end
    end

    // Slots
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic        slot_clk;
      logic [29:0] entry;

      rsp_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (fill_slot[s]),
        .test_enable (test_mode),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        entry <= {fill_stronger, fill_entry};
      end

      // stronger bit, power, Doppler bin mod 16, coarse range bin
      assign slot_stronger[s] = entry[29];
      assign slot_power[s] = entry[28:9];
      assign slot_row[s] = entry[8:5];
      assign slot_bin[s] = entry[4:0];
    end

    // Wrap entry
    // Two entries at coarse bin 0 can drop together only from different rows, and the later one in
    // the ring is kept.
    logic [SLOTS-1:0] zero_drop;
    logic [1:0]       wrap_slot;
    logic             wrap_load;
    logic             wrap_valid;
    logic             wrap_clk;
    logic [23:0]      wrap_entry;

    for (genvar s = 0; s < SLOTS; s++) begin : g_zero
      assign zero_drop[s] = drop[s] & (slot_bin[s] == 5'd0);
    end

    always_comb begin
      wrap_slot = head;
      for (int o = 0; o < SLOTS; o++) begin
        if (zero_drop[head + 2'(o)]) begin
          wrap_slot = head + 2'(o);
        end
      end
    end

    assign wrap_load = |zero_drop;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        wrap_valid <= 1'b0;
      end else if (fine_start) begin
        wrap_valid <= 1'b0;
      end else if (wrap_load) begin
        wrap_valid <= 1'b1;
      end
    end

    rsp_clock_gate u_wrap_gate (
      .clk         (clk),
      .enable      (wrap_load),
      .test_enable (test_mode),
      .gated_clk   (wrap_clk)
    );

    always_ff @(posedge wrap_clk) begin
      wrap_entry <= {slot_power[wrap_slot], slot_row[wrap_slot]};
    end

    // Decision
    // At most two slots match, and they hold consecutive entries of the run in neighbouring slots,
    // so the later one's stronger bit picks between them.
    logic [SLOTS-1:0] slot_ahead;
    logic [SLOTS-1:0] slot_match;
    logic [SLOTS-1:0] slot_pick;
    logic             ahead_two;
    logic             near_match;
    logic [19:0]      near_power;
    logic             wrap_match;
    logic             wrap_wins;

    for (genvar s = 0; s < SLOTS; s++) begin : g_match
      assign slot_ahead[s] = slot_valid[s] & ({slot_row[s], slot_bin[s], 2'b10} >= detection_key);
      assign slot_match[s] = slot_valid[s] & (slot_row[s] == det_doppler[3:0])
                           & (({1'b0, slot_bin[s]} == near_bin)
                              | (near_pair & ({1'b0, slot_bin[s]} == near_bin_low)));
      assign slot_pick[s] = slot_match[s]
                          & !(slot_match[(s + 1) % SLOTS] & slot_stronger[(s + 1) % SLOTS])
                          & !(slot_match[(s + SLOTS - 1) % SLOTS] & !slot_stronger[s]);
    end

    assign ahead_two = (slot_ahead[0] & slot_ahead[1]) | (slot_ahead[0] & slot_ahead[2])
                     | (slot_ahead[0] & slot_ahead[3]) | (slot_ahead[1] & slot_ahead[2])
                     | (slot_ahead[1] & slot_ahead[3]) | (slot_ahead[2] & slot_ahead[3]);
    assign run_ready[q] = loaded | ahead_two;

    always_comb begin
      near_power = '0;
      for (int s = 0; s < SLOTS; s++) begin
        near_power = near_power | ({20{slot_pick[s]}} & slot_power[s]);
      end
    end

    assign near_match = |slot_match;
    assign wrap_match = wrap_valid & (wrap_entry[3:0] == det_doppler[3:0]) & row_end;
    assign wrap_wins = wrap_match & (!near_match | (wrap_entry[23:4] > near_power));
    assign run_match[q] = near_match | wrap_match;
    assign run_power[q] = wrap_wins ? wrap_entry[23:4] : near_power;

    // Checks
    a_origin: assert property (@(posedge clk) disable iff (!rst_n)
      ({walk_doppler, walk_range} == 13'd0) |-> (drop == 4'b0000));

    a_fill_order: assert property (@(posedge clk) disable iff (!rst_n)
      (fill && previous_valid) |-> (fill_entry[8:0] > {slot_row[previous_slot], slot_bin[previous_slot]}));

    a_match_pair: assert property (@(posedge clk) disable iff (!rst_n)
      (fine_open && det_valid) |-> (slot_match inside {4'b0000, 4'b0001, 4'b0010, 4'b0100, 4'b1000,
                                                       4'b0011, 4'b0110, 4'b1100, 4'b1001}));

    a_ring_full: assert property (@(posedge clk) disable iff (!rst_n)
      !(fill && slot_valid[tail]));
  end

  // Strongest run
  // A later run wins only with a strictly larger power, so ties go to the lowest fold.
  logic [RUNS-1:0][RUNS-1:0] later_stronger;
  logic [RUNS-1:0]           run_wins;
  logic [1:0]                fold;
  logic                      any_match;

  always_comb begin
    later_stronger = '0;
    for (int a = 0; a < RUNS; a++) begin
      for (int b = a + 1; b < RUNS; b++) begin
        later_stronger[a][b] = run_power[b] > run_power[a];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < RUNS; j++) begin
      run_wins[j] = run_match[j];
      for (int i = 0; i < RUNS; i++) begin
        if (i < j && run_match[i] && !later_stronger[i][j]) begin
          run_wins[j] = 1'b0;
        end
        if (i > j && run_match[i] && later_stronger[j][i]) begin
          run_wins[j] = 1'b0;
        end
      end
    end
  end

  assign fold = {run_wins[2] | run_wins[3], run_wins[1] | run_wins[3]};
  assign any_match = |run_match;

  // Handshake
  logic held_valid;
  logic held_free;
  logic decide;
  logic take;
  logic record_load;

  assign held_free = !close_valid[0] & (!held_valid | rec_ready);
  assign decide = !abort & (&run_ready) & (!any_match | held_free);
  assign det_ready = fine_open ? decide : 1'b1;
  assign take = fine_open & det_valid & decide;
  assign record_load = take & any_match;

  // Counts
  logic [11:0] fine_count;
  logic [11:0] paired_count;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fine_count <= '0;
      paired_count <= '0;
    end else if (fine_start) begin
      fine_count <= '0;
      paired_count <= '0;
    end else if (take) begin
      if (fine_count != 12'hfff) begin
        fine_count <= fine_count + 12'd1;
      end
      if (any_match && paired_count != 12'hfff) begin
        paired_count <= paired_count + 12'd1;
      end
    end
  end

  // Held record and close queue
  logic [6:0]  held_range;
  logic [5:0]  held_doppler;
  logic [19:0] held_power;
  logic [7:0]  held_frame;
  logic [63:0] held_words;

  logic        close_truncated [CLOSES];
  logic        close_silent [CLOSES];
  logic [7:0]  close_frame [CLOSES];
  logic [11:0] close_coarse [CLOSES];
  logic [11:0] close_fine [CLOSES];
  logic [11:0] close_paired [CLOSES];
  logic [11:0] close_marker_errors [CLOSES];
  logic [15:0] close_sequence_cycles [CLOSES];
  logic [15:0] close_ramp_cycles [CLOSES];

  logic        emit_push;
  logic        close_push;
  logic        close_final;
  logic        close_pop;
  logic        close_as_truncated;
  logic        close_merged;

  // A record moves out only to make room for the next one or to close its frame.
  assign emit_push = fine_open & det_valid & !abort & (&run_ready) & any_match & held_valid
                   & !close_valid[0];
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
  assign report_marker_errors = close_marker_errors[0];
  assign report_sequence_cycles = close_sequence_cycles[0];
  assign report_ramp_cycles = close_ramp_cycles[0];

  // Frame closes: a truncation while another truncation marker waits in the queue adds no marker.
  // It still queues a silent close, which sends nothing and gives only the frame's report. A CFAR
  // that finishes in the cycle of the deadline still closes as truncated, because the sequencer has
  // already raised the event.
  assign close_as_truncated = abort;

  always_comb begin
    close_merged = 1'b0;
    for (int e = 0; e < CLOSES; e++) begin
      if (close_valid[e] & close_truncated[e] & !close_silent[e]) begin
        close_merged = close_as_truncated;
      end
    end
  end

  // Held record
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (record_load) begin
      held_valid <= 1'b1;
    end else if (close_push && rec_ready) begin
      held_valid <= 1'b0;
    end
  end

  logic held_clk;

  rsp_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (test_mode),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_range <= det_range;
    held_doppler <= {fold, det_doppler[3:0]};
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
        close_marker_errors[e] <= '0;
        close_sequence_cycles[e] <= '0;
        close_ramp_cycles[e] <= '0;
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
          close_marker_errors[e] <= close_marker_errors[e + 1];
          close_sequence_cycles[e] <= close_sequence_cycles[e + 1];
          close_ramp_cycles[e] <= close_ramp_cycles[e + 1];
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
          close_marker_errors[e] <= frame_marker_errors;
          close_sequence_cycles[e] <= frame_sequence_cycles;
          close_ramp_cycles[e] <= frame_ramp_cycles;
        end
      end
    end
  end

endmodule
