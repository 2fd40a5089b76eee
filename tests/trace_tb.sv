// Output trace of one case under seeded output back-pressure, one line a beat
`timescale 1ns/1ps

module trace_tb;

  // Clocks as in the top-level testbench: clk at 80 MHz, pclk at 40 MHz off the clk grid
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #6.25 clk = ~clk;

  initial begin
    #7.3;
    forever #12.5 pclk = ~pclk;
  end

  // Ports
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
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

  // Case files, filled with ones so that the first all-ones word ends them.
  // A variant (config.B) plays the input of its case with its own settings.
  localparam int IN_DEPTH = 32768;
  localparam int OUT_DEPTH = 4096;
  localparam int CFG_DEPTH = 64;

  logic [71:0] in_beats [IN_DEPTH];
  logic [71:0] out_beats [OUT_DEPTH];
  logic [43:0] cfg_lines [CFG_DEPTH];
  string       case_name = "frame_targets";
  string       input_name;
  string       variant;
  int          in_count = 0;
  int          out_count = 0;
  int          cfg_count = 0;
  int          frames = 0;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // Output monitor. m_axis_tready is set at the falling edge for the coming
  // rising edge, so a beat seen valid here transfers at that edge.
  int          cycle = 0;
  int          seed = 1;
  int          ready_percent;
  int          ready_levels [3] = '{5, 40, 70};
  logic [31:0] random_state;
  bit          ready_random = 1'b0;
  int          beats = 0;
  int          last_beats = 0;

  always @(posedge clk) cycle++;

  always @(negedge clk) begin
    if (ready_random) begin
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      m_axis_tready = (random_state % 100) < ready_percent;
    end
    if (rst_n && m_axis_tvalid !== 1'b0 && m_axis_tready) begin
      $display("OUT %0d %b %h", cycle + 1, m_axis_tlast, m_axis_tdata);
      beats++;
      if (m_axis_tlast === 1'b1) last_beats++;
    end
  end

  // APB write, changing signals at falling pclk edges
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    do @(negedge pclk); while (apb_pready !== 1'b1);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // Input beats at one a cycle, each held until s_axis_tready takes it
  task automatic play_stream();
    @(negedge clk);
    for (int i = 0; i < in_count; i++) begin
      s_axis_tdata = in_beats[i][63:0];
      s_axis_tuser = in_beats[i][67:64];
      s_axis_tlast = in_beats[i][68];
      s_axis_tvalid = 1'b1;
      while (s_axis_tready !== 1'b1) @(negedge clk);
      @(negedge clk);
    end
    s_axis_tvalid = 1'b0;
  endtask

  initial begin
    // The seed also picks how often m_axis_tready is high, unless that is given.
    // At 5% the output FIFO fills in the cases with many records, and no frame
    // comes near the truncation deadline.
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    ready_percent = ready_levels[seed % 3];
    void'($value$plusargs("ready_percent=%d", ready_percent));
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0) random_state = 32'h1;

    input_name = case_name;
    variant = "";
    for (int i = 0; i < case_name.len(); i++) begin
      if (case_name[i] == ".") begin
        input_name = case_name.substr(0, i - 1);
        variant = case_name.substr(i + 1, case_name.len() - 1);
        break;
      end
    end
    foreach (in_beats[i]) in_beats[i] = '1;
    foreach (out_beats[i]) out_beats[i] = '1;
    foreach (cfg_lines[i]) cfg_lines[i] = '1;
    if (!file_exists({"tests/cases/", input_name, ".in.hex"}) || !file_exists({"tests/cases/", case_name, ".out.hex"})
        || !file_exists({"tests/cases/", input_name, ".cfg", variant, ".hex"})) begin
      $display("TRACE FAIL, files of case %s missing", case_name);
      $finish;
    end
    $readmemh({"tests/cases/", input_name, ".in.hex"}, in_beats);
    $readmemh({"tests/cases/", input_name, ".cfg", variant, ".hex"}, cfg_lines);
    $readmemh({"tests/cases/", case_name, ".out.hex"}, out_beats);
    while (in_count < IN_DEPTH && in_beats[in_count] !== '1) in_count++;
    while (cfg_count < CFG_DEPTH && cfg_lines[cfg_count] !== '1) cfg_count++;
    while (out_count < OUT_DEPTH && out_beats[out_count] !== '1) out_count++;

    // The run ends on the expected frame count. Counting starts in the input
    // would be wrong for the markers case, whose faults include false starts.
    for (int i = 0; i < out_count; i++) if (out_beats[i][64]) frames++;
    $display("TRACE case %s, seed %0d, m_axis_tready high %0d%% of cycles, %0d input beats, %0d frames",
             case_name, seed, ready_percent, in_count, frames);

    // Both resets over eight clk cycles, then the configuration and its commit
    repeat (8) @(posedge clk);
    #1;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (8) @(negedge clk);
    for (int i = 0; i < cfg_count; i++) apb_write(cfg_lines[i][43:32], cfg_lines[i][31:0]);
    repeat (40) @(negedge clk);

    ready_random = 1'b1;
    play_stream();
    while (last_beats < frames && cycle < 200000) @(negedge clk);
    repeat (200) @(negedge clk);
    $display("TRACE DONE %0d beats, %0d frames closed, cycle %0d", beats, last_beats, cycle);
    $finish;
  end

endmodule
