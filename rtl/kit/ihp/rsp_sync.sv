// Two-stage synchronizer
module rsp_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first_stage;

  sg13g2_dfrbpq_1 u_stage1 (
    .CLK     (clk),
    .D       (d),
    .RESET_B (rst_n),
    .Q       (first_stage)
  );

  sg13g2_dfrbpq_1 u_stage2 (
    .CLK     (clk),
    .D       (first_stage),
    .RESET_B (rst_n),
    .Q       (q)
  );

endmodule
