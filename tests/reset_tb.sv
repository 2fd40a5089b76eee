// Netlist reset check from an unknown start: samples the control outputs
`timescale 1ns/1ps

module reset_tb;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #6.25 clk = ~clk;

  initial begin
    #7.3;
    forever #12.5 pclk = ~pclk;
  end

  // Ports
  logic [63:0] s_axis_tdata = '0;
  logic [3:0]  s_axis_tuser = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  logic        irq;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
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

  int cycle = 0;

  always @(posedge clk) cycle++;

  task automatic sample(input string phase);
    $display("SAMPLE %s %0d s_axis_tready=%b m_axis_tvalid=%b m_axis_tlast=%b apb_pready=%b apb_pslverr=%b irq=%b scan_out=%b",
             phase, cycle, s_axis_tready, m_axis_tvalid, m_axis_tlast, apb_pready, apb_pslverr, irq, scan_out);
  endtask

  // Both resets low for eight clk cycles with both clocks running, then
  // released together and watched for 64 clk cycles.
  initial begin
    repeat (8) begin
      @(negedge clk);
      sample("reset");
    end
    @(posedge pclk);
    #1;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (64) begin
      @(negedge clk);
      sample("run");
    end
    $display("RESET SAMPLES DONE");
    $finish;
  end

endmodule
