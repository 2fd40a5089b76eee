// Netlist scan shift: a pseudo-random pattern into all eight chains at once
`timescale 1ns/1ps

module scan_shift_tb;

  // Both clocks at 25 MHz, in phase, as the tester shifts
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #20 clk = ~clk;
  always #20 pclk = ~pclk;

  // Ports
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic [63:0] s_axis_tdata = '0;
  logic [3:0]  s_axis_tuser = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  logic        irq;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  manakin_rsp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .irq           (irq),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // One xorshift generator a chain, each with its own seed
  logic [31:0] state [8];

  function automatic logic [31:0] next_state(input logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // At each falling edge the output of the last rising edge is logged and the
  // next input bit is set up, so a chain of L flops shows bit n at line n + L.
  int cycles = 2400;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    for (int chain = 0; chain < 8; chain++) begin
      state[chain] = 32'h9E37_79B9 * (chain + 1);
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < 8; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][31];
      end
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
