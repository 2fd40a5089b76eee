// Cube bank: sky130 1RW+1R macro with a clock gate on each port (release 1.2)
module rsp_sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic        write_clk;
  logic        read_clk;
  logic [31:0] macro_data;
  logic        read_pending;

  // Port clocks
  // Each port's clock pin pulses only in the cycles that enable it, which are
  // the only cycles in which the macro acts on that port. The test enable is
  // tied low, so the macro pins follow the enables in every mode.
  rsp_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (1'b0),
    .gated_clk   (write_clk)
  );

  rsp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (1'b0),
    .gated_clk   (read_clk)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (write_clk),
    .csb0   (~wr_en),
    .web0   (~wr_en),
    .wmask0 (4'hf),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (),
    .clk1   (read_clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (macro_data)
  );

  // Read data register
  // The macro drives its data after the falling edge, so we capture it only
  // in the cycle after a read, on the free-running clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rd_data <= macro_data;
    end
  end

endmodule
