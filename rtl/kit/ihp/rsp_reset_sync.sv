// Reset synchronizer: asserts at once, releases on the second edge
module rsp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  sg13g2_dfrbpq_1 u_stage1 (
    .CLK     (clk),
    .D       (1'b1),
    .RESET_B (rst_n),
    .Q       (first_stage)
  );

  sg13g2_dfrbpq_1 u_stage2 (
    .CLK     (clk),
    .D       (first_stage),
    .RESET_B (rst_n),
    .Q       (second_stage)
  );

  // In test mode the tester drives the reset pin directly.
  sg13g2_mux2_1 u_bypass (
    .A0 (second_stage),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_sync_n)
  );

endmodule
