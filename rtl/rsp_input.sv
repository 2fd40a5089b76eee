// Input stream: sequence framing, marker checks and the range window.
// Beats wait in a two-entry buffer. At its head we decide whether a beat starts
// a sequence, belongs to one or is discarded, and we count samples and ramps.
// Sequence beats go through the window multiply to the cube's input port. The
// window datapath runs on a gated clock that ticks only when the pipeline moves
// data, so its registers need no load enables and hold through a stall.
module rsp_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [63:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tuser,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  input  logic        seq_allow,

  output logic        in_valid,
  output logic [10:0] in_index,
  output logic [31:0] in_data0,
  output logic [31:0] in_data1,
  input  logic        in_ready,

  output logic        seq_start,
  output logic        seq_fine,
  output logic        ramp_written,
  output logic [5:0]  ramp_number,
  output logic        seq_written,
  output logic        last_beat,
  output logic        ramp_last_beat,
  output logic        marker_error
);

  localparam int BEAT_BITS = 68;

  // Skid buffer
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] buffer_count;
  logic [1:0] buffer_count_next;
  logic       push;
  logic       pop;

  assign push = s_axis_tvalid & s_axis_tready;

  // Each buffer entry has its own clock gate in place of load enables
  logic [BEAT_BITS-1:0] entry_first;
  logic [BEAT_BITS-1:0] entry_second;
  logic                 first_clk;
  logic                 second_clk;

  rsp_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (push & ~write_pointer),
    .test_enable (test_mode),
    .gated_clk   (first_clk)
  );

  rsp_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (push & write_pointer),
    .test_enable (test_mode),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    entry_first <= {s_axis_tlast, s_axis_tuser[2:0], s_axis_tdata};
  end

  always_ff @(posedge second_clk) begin
    entry_second <= {s_axis_tlast, s_axis_tuser[2:0], s_axis_tdata};
  end

  always_comb begin
    buffer_count_next = buffer_count;
    if (push & ~pop) begin
      buffer_count_next = buffer_count + 2'd1;
    end else if (pop & ~push) begin
      buffer_count_next = buffer_count - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      buffer_count <= 2'd0;
      s_axis_tready <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      buffer_count <= buffer_count_next;
      s_axis_tready <= ~buffer_count_next[1];
    end
  end

  // Head of the buffer
  logic [BEAT_BITS-1:0] head;
  logic                 head_valid;
  logic [63:0]          head_data;
  logic                 head_first_sample;
  logic                 head_first_ramp;
  logic                 head_fine;
  logic                 head_last;

  assign head = read_pointer ? entry_second : entry_first;
  assign head_valid = buffer_count != 2'd0;
  assign head_data = head[63:0];
  assign head_first_sample = head[64];
  assign head_first_ramp = head[65];
  assign head_fine = head[66];
  assign head_last = head[67];

  // Sequence framing
  logic        in_sequence;
  logic        sequence_fine;
  logic        fine_allowed;
  logic [10:0] beat_count;
  logic        advance;
  logic        beat_fine;
  logic [6:0]  sample;
  logic        expect_last;
  logic        sequence_end;
  logic        start_beat;
  logic        start_usable;
  logic        take_start;
  logic        take_beat;
  logic        write_beat;
  logic        discard;
  logic        markers_wrong;

  assign advance = ~(in_valid & ~in_ready);

  always_comb begin
    beat_fine = in_sequence ? sequence_fine : head_fine;
    sample = beat_fine ? beat_count[6:0] : {2'b00, beat_count[4:0]};
    expect_last = beat_fine ? (beat_count[6:0] == 7'd127) : (beat_count[4:0] == 5'd31);
    sequence_end = beat_count == 11'd2047;

    start_beat = head_first_sample & head_first_ramp;
    start_usable = start_beat & (~head_fine | fine_allowed);
    take_start = head_valid & ~in_sequence & start_usable & seq_allow & advance;
    take_beat = head_valid & in_sequence & advance;
    write_beat = take_start | take_beat;
    discard = head_valid & ~in_sequence & ~start_usable;
    pop = write_beat | discard;

    markers_wrong = (head_first_sample != (sample == 7'd0))
                  | (head_first_ramp != (beat_count == 11'd0))
                  | (head_fine != beat_fine)
                  | (head_last != expect_last);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_sequence <= 1'b0;
      sequence_fine <= 1'b0;
      fine_allowed <= 1'b0;
      beat_count <= '0;
    end else begin
      if (write_beat) begin
        beat_count <= beat_count + 11'd1;
        in_sequence <= ~sequence_end;
      end

      if (take_start) begin
        sequence_fine <= head_fine;
      end

      if (take_start) begin
        fine_allowed <= 1'b0;
      end else if (take_beat & sequence_end & ~sequence_fine) begin
        fine_allowed <= 1'b1;
      end
    end
  end

  assign seq_fine = sequence_fine;

  // Events at the head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_start <= 1'b0;
      last_beat <= 1'b0;
      ramp_last_beat <= 1'b0;
      marker_error <= 1'b0;
    end else begin
      seq_start <= take_start;
      last_beat <= take_beat & sequence_end;
      ramp_last_beat <= write_beat & expect_last;
      marker_error <= discard | (write_beat & markers_wrong);
    end
  end

  // Window datapath clock
  logic window_valid;
  logic product_valid;
  logic window_enable;
  logic window_clk;

  assign window_enable = advance & (write_beat | window_valid | product_valid);

  rsp_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (test_mode),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      product_valid <= 1'b0;
      in_valid <= 1'b0;
    end else if (advance) begin
      window_valid <= write_beat;
      product_valid <= window_valid;
      in_valid <= product_valid;
    end
  end

  // Window lookup
  logic [63:0] window_data;
  logic [10:0] window_index;
  logic [15:0] window_value;

  rsp_window_rom u_window_rom (
    .clk   (window_clk),
    .kind  ({1'b0, beat_fine}),
    .index (sample),
    .value (window_value)
  );

  logic window_fine;

  always_ff @(posedge window_clk) begin
    window_data <= head_data;
    window_index <= beat_count;
    window_fine <= beat_fine;
  end

  // Window multiply. Coefficients are at most 16384, so 15 bits carry them,
  // and the bits of the product below 2^13 never reach the rounded result.
  logic signed [15:0] window_coefficient;
  logic [3:0][17:0]   product;
  logic [10:0]        product_index;
  logic               product_fine;
  logic [3:0][30:0]   full_product;

  assign window_coefficient = {1'b0, window_value[14:0]};

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      full_product[part] = 31'($signed(window_data[16*part +: 16]) * window_coefficient);
    end
  end

  always_ff @(posedge window_clk) begin
    for (int part = 0; part < 4; part++) begin
      product[part] <= full_product[part][30:13];
    end
    product_index <= window_index;
    product_fine <= window_fine;
  end

  // Rounding. The rounded product of a coefficient of at most 1.0 always fits
  // 16 bits, so the saturation step is left out.
  logic [3:0][17:0] rounded;
  logic             write_fine;

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      rounded[part] = product[part] + 18'd1;
    end
  end

  always_ff @(posedge window_clk) begin
    in_data0 <= {rounded[1][16:1], rounded[0][16:1]};
    in_data1 <= {rounded[3][16:1], rounded[2][16:1]};
    in_index <= product_index;
    write_fine <= product_fine;
  end

  window_in_range : assert property (@(posedge clk) disable iff (!rst_n)
    window_valid |-> window_value <= 16'd16384);

  // Cube write events
  logic       write_done;
  logic       write_ramp_end;

  assign write_done = in_valid & in_ready;
  assign write_ramp_end = write_fine ? (in_index[6:0] == 7'd127) : (in_index[4:0] == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ramp_written <= 1'b0;
      seq_written <= 1'b0;
      ramp_number <= '0;
    end else begin
      ramp_written <= write_done & write_ramp_end;
      seq_written <= write_done & (in_index == 11'd2047);
      if (write_done & write_ramp_end) begin
        ramp_number <= write_fine ? {2'b00, in_index[10:7]} : in_index[10:5];
      end
    end
  end

endmodule
