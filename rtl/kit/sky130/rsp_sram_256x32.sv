// Coarse detection list: sky130 1RW+1R macro, port 0 writes and port 1 reads
module rsp_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] macro_data;
  logic        read_pending;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~wr_en),
    .web0   (~wr_en),
    .wmask0 (4'hf),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (macro_data)
  );

  // The macro drives its data after the falling edge and goes unknown after
  // the next rising one, so we capture it only in the cycle after a read.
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
