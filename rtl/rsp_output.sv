// Record FIFO and two-beat AXI4-Stream master
module rsp_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [6:0]  rec_range,
  input  logic [5:0]  rec_doppler,
  input  logic [19:0] rec_power,
  input  logic [7:0]  rec_frame,
  input  logic [31:0] rec_value0,
  input  logic [31:0] rec_value1,
  input  logic        rec_last,
  input  logic        rec_marker,
  input  logic        rec_truncated,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  localparam int DEPTH = 16;

  // Clock gate
  logic       gated_clk;
  logic [4:0] count;
  logic       second_beat;

  rsp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rec_valid | m_axis_tvalid | (count != 5'd0)),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // Record storage
  // Each entry has its own clock gate, which opens only for the write into it. This saves an
  // enable multiplexer on each of the 1,728 storage flops.
  logic [43:0] record_head [DEPTH];
  logic [63:0] record_words [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic        push;
  logic        pop;
  logic        load;

  assign rec_ready = !count[4];
  assign push = rec_valid & rec_ready;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    rsp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 4'(e))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    logic [43:0] stored_head;
    logic [63:0] stored_words;

    always_ff @(posedge entry_clk) begin
      stored_head <= {rec_last, rec_marker, rec_truncated, rec_frame, rec_power, rec_doppler, rec_range};
      stored_words <= {rec_value1, rec_value0};
    end

    assign record_head[e] = stored_head;
    assign record_words[e] = stored_words;
  end

  // Beat sequencing
  logic [43:0] head;

  assign head = record_head[read_pointer];
  assign load = !m_axis_tvalid | m_axis_tready;
  assign pop = load & second_beat;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      second_beat <= 1'b0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count + 5'(push) - 5'(pop);

      if (load) begin
        if (second_beat) begin
          m_axis_tvalid <= 1'b1;
          m_axis_tlast <= head[43];
          second_beat <= 1'b0;
        end else if (count != 5'd0) begin
          m_axis_tvalid <= 1'b1;
          m_axis_tlast <= 1'b0;
          second_beat <= 1'b1;
        end else begin
          m_axis_tvalid <= 1'b0;
        end
      end
    end
  end

  // Beat data
  logic beat_clk;

  rsp_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (load & (second_beat | (count != 5'd0))),
    .test_enable (test_mode),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (second_beat) begin
      m_axis_tdata <= record_words[read_pointer];
    end else begin
      m_axis_tdata <= {head[42:41], 21'd0, head[40:0]};
    end
  end

endmodule
