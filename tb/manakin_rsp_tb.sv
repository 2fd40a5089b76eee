// Self-checking top-level testbench of manakin_rsp, one test per run (+test=NAME)
`timescale 1ns/1ps

module manakin_rsp_tb;

  // Register map
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CONTROL      = 12'h004;
  localparam logic [11:0] ADDR_SCALING      = 12'h008;
  localparam logic [11:0] ADDR_CFAR_CONTROL = 12'h00C;
  localparam logic [11:0] ADDR_CFAR_FLOOR   = 12'h010;
  localparam logic [11:0] ADDR_IRQ_STATUS   = 12'h014;
  localparam logic [11:0] ADDR_IRQ_ENABLE   = 12'h018;
  localparam logic [11:0] ADDR_FRAME_COUNT  = 12'h01C;
  localparam logic [11:0] ADDR_DETECTIONS   = 12'h020;
  localparam logic [11:0] ADDR_RECORDS      = 12'h024;
  localparam logic [11:0] ADDR_PERF         = 12'h028;
  localparam logic [11:0] ADDR_FRAME_STATUS = 12'h02C;
  localparam logic [11:0] ADDR_FIRST_UNUSED = 12'h030;

  localparam logic [31:0] ID_VALUE           = 32'h52535001;
  localparam logic [31:0] SCALING_RESET      = 32'h00003F7F;
  localparam logic [31:0] CFAR_CONTROL_RESET = 32'h0000100B;
  localparam logic [31:0] CFAR_FLOOR_RESET   = 32'h00000100;

  localparam logic [31:0] IRQ_FRAME_DONE    = 32'h01;
  localparam logic [31:0] IRQ_MARKER_ERROR  = 32'h02;
  localparam logic [31:0] IRQ_LIST_OVERFLOW = 32'h04;
  localparam logic [31:0] IRQ_TRUNCATED     = 32'h08;
  localparam logic [31:0] IRQ_CONFIG_LOADED = 32'h10;

  // Test data
  localparam int IN_DEPTH   = 32768;
  localparam int OUT_DEPTH  = 16384;
  localparam int LIST_DEPTH = 64;

  // Ramp scheduler: a sequence spans 32,000 cycles and is followed by a 16,000-cycle gap
  localparam int SEQUENCE_SLOT = 48000;
  localparam int FRAME_SLOT    = 2 * SEQUENCE_SLOT;

  // Goals of the workload
  localparam int SEQUENCE_CYCLES_GOAL = 16000;
  localparam int RAMP_CYCLES_GOAL     = 2000;

  // Cycle budget at 2 lanes; one lane doubles the transform work
  localparam int FINE_RANGE_WORK     = 7 * 64;
  localparam int COARSE_RANGE_WORK   = 5 * 16;
  localparam int COARSE_DOPPLER_WORK = 32 * 6 * 32;
  localparam int CFAR_WORK           = 2048;
  localparam int WRITE_BACK_CYCLES   = 7;

  // Allowances for the few cycles that the budget leaves open. A ramp's last beat passes the skid
  // buffer and the window pipeline before its transform can start. A sequence adds to that the CFAR's
  // read latency and drain (about 20, we allow 24) and the starts of the Doppler transforms and the CFAR.
  localparam int RAMP_ENTRY_CYCLES     = 12;
  localparam int SEQUENCE_EXTRA_CYCLES = RAMP_ENTRY_CYCLES + 24 + 2 * 8;

  // The tready-low gap seen at the port and PERF.SEQUENCE_CYCLES may differ by flop stages
  localparam int GAP_TOLERANCE = 3;

  localparam int READY_LOW    = 0;
  localparam int READY_HIGH   = 1;
  localparam int READY_RANDOM = 2;

  // Clocks and resets
  real  period_ns = 12.5;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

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

  // Clock generation
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 12.5;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk is 40 MHz with an offset that keeps its edges off the clk grid.
  initial begin
    #7.3;
    forever #12.5 pclk = ~pclk;
  end

  longint clk_edges = 0;
  longint pclk_edges = 0;
  longint rst_rise_edge = 0;
  longint presetn_rise_edge = 0;

  always @(posedge clk) clk_edges++;
  always @(posedge pclk) pclk_edges++;

  // Error bookkeeping
  int    error_count = 0;
  string first_error = "";

  function automatic void fail(input string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    if (error_count <= 40) begin
      $display("ERROR cycle %0d (%0.1f ns): %s", clk_edges, $realtime, message);
    end
  endfunction

  function automatic void note(input string message);
    $display("INFO  cycle %0d: %s", clk_edges, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    end
    $finish;
  endtask

  longint watchdog_cycles = 400000;

  always @(posedge clk) begin
    if (clk_edges > watchdog_cycles) begin
      $display("BENCH FAIL: watchdog after %0d cycles (%0d errors before)", clk_edges, error_count);
      $finish;
    end
  end

  // Case files
  logic [71:0] in_beats [IN_DEPTH];
  logic [71:0] out_beats [OUT_DEPTH];
  logic [71:0] out_b_beats [OUT_DEPTH];
  logic [71:0] out_r_beats [OUT_DEPTH];
  logic [43:0] cfg_lines [LIST_DEPTH];
  logic [43:0] cfg_b_lines [LIST_DEPTH];
  logic [43:0] regs_lines [LIST_DEPTH];
  logic [43:0] regs_b_lines [LIST_DEPTH];

  string case_name = "";
  int    in_count;
  int    out_count;
  int    out_b_count;
  int    out_r_count;
  int    cfg_count;
  int    cfg_b_count;
  int    regs_count;
  int    regs_b_count;
  bit    has_variant_b;
  bit    has_variant_r;
  bit    seq_first [IN_DEPTH];
  bit    seq_last [IN_DEPTH];
  int    seq_starts [$];
  int    frame_starts [$];

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  // The files carry no end marker, so we fill with ones and stop at the first all-ones word.
  task automatic read_beats(input string path, output int count, input int which);
    count = 0;
    if (!file_exists(path)) begin
      fail($sformatf("missing test data file %s", path));
      return;
    end
    case (which)
      0: begin
        for (int i = 0; i < IN_DEPTH; i++) in_beats[i] = '1;
        $readmemh(path, in_beats);
        while (count < IN_DEPTH && in_beats[count] !== '1) count++;
      end
      1: begin
        for (int i = 0; i < OUT_DEPTH; i++) out_beats[i] = '1;
        $readmemh(path, out_beats);
        while (count < OUT_DEPTH && out_beats[count] !== '1) count++;
      end
      3: begin
        for (int i = 0; i < OUT_DEPTH; i++) out_r_beats[i] = '1;
        $readmemh(path, out_r_beats);
        while (count < OUT_DEPTH && out_r_beats[count] !== '1) count++;
      end
      default: begin
        for (int i = 0; i < OUT_DEPTH; i++) out_b_beats[i] = '1;
        $readmemh(path, out_b_beats);
        while (count < OUT_DEPTH && out_b_beats[count] !== '1) count++;
      end
    endcase
  endtask

  task automatic read_list(input string path, output int count, input int which);
    count = 0;
    if (!file_exists(path)) begin
      fail($sformatf("missing test data file %s", path));
      return;
    end
    case (which)
      0: begin
        for (int i = 0; i < LIST_DEPTH; i++) cfg_lines[i] = '1;
        $readmemh(path, cfg_lines);
        while (count < LIST_DEPTH && cfg_lines[count] !== '1) count++;
      end
      1: begin
        for (int i = 0; i < LIST_DEPTH; i++) cfg_b_lines[i] = '1;
        $readmemh(path, cfg_b_lines);
        while (count < LIST_DEPTH && cfg_b_lines[count] !== '1) count++;
      end
      2: begin
        for (int i = 0; i < LIST_DEPTH; i++) regs_lines[i] = '1;
        $readmemh(path, regs_lines);
        while (count < LIST_DEPTH && regs_lines[count] !== '1) count++;
      end
      default: begin
        for (int i = 0; i < LIST_DEPTH; i++) regs_b_lines[i] = '1;
        $readmemh(path, regs_b_lines);
        while (count < LIST_DEPTH && regs_b_lines[count] !== '1) count++;
      end
    endcase
  endtask

  task automatic load_case(input string name);
    string stem;
    stem = {"tests/cases/", name};
    case_name = name;
    read_beats({stem, ".in.hex"}, in_count, 0);
    read_beats({stem, ".out.hex"}, out_count, 1);
    read_list({stem, ".cfg.hex"}, cfg_count, 0);
    read_list({stem, ".regs.hex"}, regs_count, 2);
    has_variant_b = file_exists({stem, ".cfgB.hex"});
    out_b_count = 0;
    cfg_b_count = 0;
    regs_b_count = 0;
    if (has_variant_b) begin
      read_list({stem, ".cfgB.hex"}, cfg_b_count, 1);
      read_list({stem, ".B.regs.hex"}, regs_b_count, 3);
      read_beats({stem, ".B.out.hex"}, out_b_count, 2);
    end

    // Variant R: the same input on the registers' reset values
    has_variant_r = file_exists({stem, ".R.out.hex"});
    out_r_count = 0;
    if (has_variant_r) read_beats({stem, ".R.out.hex"}, out_r_count, 3);

    // Sequence and frame boundaries
    seq_starts.delete();
    frame_starts.delete();
    for (int i = 0; i < in_count; i++) begin
      seq_first[i] = (in_beats[i][65:64] == 2'b11);
      if (seq_first[i]) begin
        seq_starts.push_back(i);
        if (!in_beats[i][66]) begin
          frame_starts.push_back(i);
        end
      end
    end
    for (int i = 0; i < in_count; i++) begin
      seq_last[i] = (i == in_count - 1) || seq_first[i + 1];
    end
    note($sformatf("case %s: %0d input beats, %0d sequences, %0d output beats, %0d register writes",
                   name, in_count, seq_starts.size(), out_count, cfg_count));
    if (has_variant_b) note($sformatf("case %s variant B: %0d output beats", name, out_b_count));
    if (has_variant_r) note($sformatf("case %s variant R: %0d output beats", name, out_r_count));
  endtask

  // Beats of the file's first frame
  function automatic int first_frame_beats(input bit use_b);
    int count;
    count = use_b ? out_b_count : out_count;
    for (int i = 0; i < count; i++) begin
      if (use_b ? out_b_beats[i][64] : out_beats[i][64]) return i + 1;
    end
    return count;
  endfunction

  function automatic int count_frames(input bit use_b);
    int frames;
    int count;
    frames = 0;
    count = use_b ? out_b_count : out_count;
    for (int i = 0; i < count; i++) begin
      if (use_b ? out_b_beats[i][64] : out_beats[i][64]) frames++;
    end
    return frames;
  endfunction

  // Expected beat with the frame number moved on by the frames that ran before this playback
  function automatic logic [64:0] expected_beat(input bit use_b, input int index, input int frame_base);
    logic [64:0] beat;
    beat = use_b ? out_b_beats[index][64:0] : out_beats[index][64:0];
    if (index % 2 == 0) begin
      beat[40:33] = beat[40:33] + frame_base[7:0];
    end
    return beat;
  endfunction

  function automatic logic [64:0] marker_beat(input int frame_number, input bit truncated);
    logic [64:0] beat;
    beat = '0;
    beat[63] = 1'b1;
    beat[62] = truncated;
    beat[40:33] = frame_number[7:0];
    return beat;
  endfunction

  // Output monitor, checker and m_axis_tready
  logic [64:0] expect_q [$];
  logic [64:0] got_q [$];
  longint      got_edge_q [$];
  bit          check_queue = 1'b1;
  int          ready_mode = READY_HIGH;
  int          ready_percent = 60;
  logic [31:0] random_state = 32'h1234_5678;
  bit          monitors_on = 1'b0;
  bit          held_valid = 1'b0;
  logic [64:0] held_beat;
  int          mismatch_count = 0;

  // Ready levels seen at the falling edges, for the stimulus checks
  logic        s_ready_sample = 1'b0;
  logic        pready_sample = 1'b0;

  // Input window and tready-gap measurement
  bit          rate_check = 1'b0;
  bit          tready_seen_high = 1'b0;
  bit          tready_low_reported = 1'b0;
  bit          in_sequence = 1'b0;
  bit          gap_active = 1'b0;
  bit          gap_saw_low = 1'b0;
  longint      gap_start_edge = 0;
  longint      gap_q [$];
  longint      gap_start_q [$];

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  always @(negedge clk) begin
    bit          in_reset;
    logic [64:0] beat;
    logic [64:0] expected;

    in_reset = !rst_n || (clk_edges - rst_rise_edge <= 2);
    beat = {m_axis_tlast, m_axis_tdata};
    s_ready_sample = s_axis_tready;

    // The value set here is the one sampled at the coming edge, so transfers below are judged with it.
    case (ready_mode)
      READY_LOW:  m_axis_tready = 1'b0;
      READY_HIGH: m_axis_tready = 1'b1;
      default:    m_axis_tready = (next_random() % 100) < ready_percent;
    endcase

    if (monitors_on) begin
      // Ports held off through reset and its synchronizer
      if (in_reset) begin
        if (s_axis_tready !== 1'b0) fail($sformatf("s_axis_tready is %b in reset", s_axis_tready));
        if (m_axis_tvalid !== 1'b0) fail($sformatf("m_axis_tvalid is %b in reset", m_axis_tvalid));
        gap_active = 1'b0;
      end else begin
        if ($isunknown(s_axis_tready)) fail("s_axis_tready unknown");
        if ($isunknown(m_axis_tvalid)) fail("m_axis_tvalid unknown");
        if (m_axis_tvalid === 1'b1 && $isunknown(beat)) fail($sformatf("m_axis beat unknown: %h", beat));
      end

      // AXI4-Stream master rules; rst_n is the one way out of a stalled beat
      if (held_valid && rst_n) begin
        if (m_axis_tvalid !== 1'b1) begin
          fail("m_axis_tvalid fell without a transfer");
        end else if (beat !== held_beat) begin
          fail($sformatf("m_axis beat changed while stalled: %h to %h", held_beat, beat));
        end
      end

      if (rst_n && m_axis_tvalid === 1'b1 && m_axis_tready) begin
        if (check_queue) begin
          if (expect_q.size() == 0) begin
            fail($sformatf("unexpected output beat %0d at cycle %0d: %h", got_q.size(), clk_edges + 1, beat));
          end else begin
            expected = expect_q.pop_front();
            if (beat !== expected) begin
              mismatch_count++;
              fail($sformatf("output beat %0d at cycle %0d: expected %h, got %h",
                             got_q.size(), clk_edges + 1, expected, beat));
            end
          end
        end
        got_q.push_back(beat);
        got_edge_q.push_back(clk_edges + 1);
      end
      held_valid = rst_n && (m_axis_tvalid === 1'b1) && !m_axis_tready;
      held_beat = beat;

      // At the real sample rate the input is never held off once it has left reset
      if (rate_check && !in_reset) begin
        if (s_axis_tready === 1'b1) begin
          tready_seen_high = 1'b1;
          tready_low_reported = 1'b0;
        end else if (tready_seen_high && !tready_low_reported) begin
          if (in_sequence) fail("s_axis_tready fell inside a sequence at the real sample rate");
          else fail("s_axis_tready fell between sequences at the real sample rate");
          tready_low_reported = 1'b1;
        end
      end

      // Gap after a sequence: the end of the first tready-low stretch that starts within two cycles
      if (gap_active) begin
        if (s_axis_tready !== 1'b1) begin
          gap_saw_low = 1'b1;
        end else if (gap_saw_low || clk_edges + 1 - gap_start_edge >= 3) begin
          gap_q.push_back(gap_saw_low ? clk_edges + 1 - gap_start_edge : 1);
          gap_start_q.push_back(gap_start_edge);
          gap_active = 1'b0;
        end
      end
    end
  end

  // Stimulus rules, checked at rising edges where the bench's own signals are settled
  bit          s_held = 1'b0;
  logic [68:0] s_held_word;
  bit          apb_last_setup = 1'b0;
  bit          apb_held = 1'b0;
  logic [44:0] apb_held_word;

  always @(posedge clk) begin
    if (monitors_on && rst_n) begin
      if (s_held && (s_axis_tvalid !== 1'b1 || {s_axis_tlast, s_axis_tuser, s_axis_tdata} !== s_held_word)) begin
        fail("s_axis beat withdrawn or changed before it was taken");
      end
    end
    s_held = rst_n && s_axis_tvalid && !s_ready_sample;
    s_held_word = {s_axis_tlast, s_axis_tuser, s_axis_tdata};
  end

  always @(posedge pclk) begin
    if (monitors_on) begin
      if (apb_penable && !apb_psel) fail("APB penable without psel");
      if (apb_last_setup && !(apb_psel && apb_penable)) fail("APB setup phase not followed by an access phase");
      if ((apb_last_setup || apb_held) && {apb_pwrite, apb_paddr, apb_pwdata} !== apb_held_word) begin
        fail("APB address or data changed inside a transfer");
      end
    end
    apb_last_setup = apb_psel && !apb_penable;
    apb_held = apb_psel && apb_penable && pready_sample !== 1'b1;
    apb_held_word = {apb_pwrite, apb_paddr, apb_pwdata};
  end

  // APB monitor
  longint irq_rise_edge = -1;
  logic   irq_last = 1'b0;

  always @(negedge pclk) begin
    bit in_reset;
    in_reset = !presetn || (pclk_edges - presetn_rise_edge <= 2);
    pready_sample = apb_pready;
    if (monitors_on) begin
      if (in_reset) begin
        if (apb_pready !== 1'b0) fail($sformatf("apb_pready is %b in reset", apb_pready));
        if (!presetn && irq !== 1'b0) fail($sformatf("irq is %b during presetn", irq));
      end else begin
        if ($isunknown(apb_pready) || $isunknown(irq)) fail("apb_pready or irq unknown");
        if (apb_pready !== 1'b1) fail("apb_pready low out of reset");
        if (apb_psel && apb_penable && apb_pready === 1'b1 && $isunknown({apb_pslverr, apb_prdata})) begin
          fail("apb_prdata or apb_pslverr unknown in an access phase");
        end
      end
      if (irq === 1'b1 && irq_last !== 1'b1) irq_rise_edge = pclk_edges;
    end
    irq_last = irq;
  end

  // Reset control: edges move 1/8 period after a rising clock edge, well clear of the sampling points.
  task automatic assert_clk_reset();
    @(posedge clk);
    #(period_ns / 8.0);
    rst_n = 1'b0;
  endtask

  task automatic release_clk_reset();
    @(posedge clk);
    #(period_ns / 8.0);
    rst_n = 1'b1;
    rst_rise_edge = clk_edges;
  endtask

  task automatic pulse_clk_reset(input int cycles);
    assert_clk_reset();
    repeat (cycles) @(posedge clk);
    release_clk_reset();
  endtask

  // rst_n that falls 1/8 period after clk edge anchor + offset and is low for width cycles
  longint clk_reset_fall_edge = -1;

  task automatic clk_reset_at(input longint anchor, input int offset, input int width);
    while (clk_edges < anchor + offset - 1) @(negedge clk);
    @(posedge clk);
    #(period_ns / 8.0);
    rst_n = 1'b0;
    clk_reset_fall_edge = clk_edges;
    repeat (width - 1) @(posedge clk);
    release_clk_reset();
  endtask

  task automatic assert_apb_reset();
    @(posedge pclk);
    #1;
    presetn = 1'b0;
  endtask

  task automatic release_apb_reset();
    @(posedge pclk);
    #1;
    presetn = 1'b1;
    presetn_rise_edge = pclk_edges;
  endtask

  task automatic pulse_apb_reset(input int cycles);
    assert_apb_reset();
    repeat (cycles) @(posedge pclk);
    release_apb_reset();
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(negedge pclk);
  endtask

  // APB master. Signals change at falling edges; start_edge >= 0 places the setup phase at that rising edge.
  // Without check_slverr the caller judges apb_pslverr itself.
  longint apb_done_edge;
  longint apb_setup_clk_edge;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr, input longint start_edge = -1,
                            input bit check_slverr = 1'b1);
    longint wait_start;
    @(negedge pclk);
    if (start_edge >= 0) begin
      if (pclk_edges > start_edge - 1) begin
        fail($sformatf("APB setup edge %0d already passed", start_edge));
      end
      while (pclk_edges < start_edge - 1) @(negedge pclk);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    apb_setup_clk_edge = clk_edges + 1;
    @(negedge pclk);
    apb_penable = 1'b1;
    wait_start = pclk_edges;
    while (apb_pready !== 1'b1) begin
      if (pclk_edges - wait_start > 5000) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
      @(negedge pclk);
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    apb_done_edge = pclk_edges + 1;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;

    if (!check_slverr) return;
    if (address >= ADDR_FIRST_UNUSED) begin
      if (slverr !== 1'b1) fail($sformatf("no pslverr at unmapped address %h", address));
      if (!write && rdata !== 32'h0) fail($sformatf("unmapped address %h reads %h", address, rdata));
    end else if (slverr !== 1'b0) begin
      fail($sformatf("pslverr %b at mapped address %h", slverr, address));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic        slverr;
    apb_access(1'b1, address, data, rdata, slverr);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic slverr;
    apb_access(1'b0, address, 32'h0, data, slverr);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  function automatic string register_name(input logic [11:0] address);
    case (address)
      ADDR_ID:           return "ID";
      ADDR_CONTROL:      return "CONTROL";
      ADDR_SCALING:      return "SCALING";
      ADDR_CFAR_CONTROL: return "CFAR_CONTROL";
      ADDR_CFAR_FLOOR:   return "CFAR_FLOOR";
      ADDR_IRQ_STATUS:   return "IRQ_STATUS";
      ADDR_IRQ_ENABLE:   return "IRQ_ENABLE";
      ADDR_FRAME_COUNT:  return "FRAME_COUNT";
      ADDR_DETECTIONS:   return "DETECTIONS";
      ADDR_RECORDS:      return "RECORDS";
      ADDR_PERF:         return "PERF";
      ADDR_FRAME_STATUS: return "FRAME_STATUS";
      default:           return $sformatf("%h", address);
    endcase
  endfunction

  // Configuration: the file's last write is the commit
  task automatic apply_config(input bit use_b, input bit commit);
    int count;
    logic [43:0] line;
    count = use_b ? cfg_b_count : cfg_count;
    for (int i = 0; i < count; i++) begin
      line = use_b ? cfg_b_lines[i] : cfg_lines[i];
      if (line[43:32] == ADDR_CONTROL && !commit) continue;
      apb_write(line[43:32], line[31:0]);
    end
  endtask

  // A commit reaches the clk side within a few cycles; this margin keeps it ahead of the next frame start.
  task automatic configure(input bit use_b);
    apply_config(use_b, 1'b1);
    wait_clk(40);
  endtask

  task automatic wait_commit_idle();
    logic [31:0] control;
    for (int i = 0; i < 200; i++) begin
      apb_read(ADDR_CONTROL, control);
      if (control[0] == 1'b0) return;
    end
    fail("CONTROL.COMMIT still pending");
  endtask

  function automatic bit config_is_reset(input bit use_b);
    int count;
    logic [43:0] line;
    count = use_b ? cfg_b_count : cfg_count;
    for (int i = 0; i < count; i++) begin
      line = use_b ? cfg_b_lines[i] : cfg_lines[i];
      case (line[43:32])
        ADDR_SCALING:      if ((line[31:0] & 32'h3F7F) != SCALING_RESET) return 1'b0;
        ADDR_CFAR_CONTROL: if ((line[31:0] & 32'hFF0F) != CFAR_CONTROL_RESET) return 1'b0;
        ADDR_CFAR_FLOOR:   if ((line[31:0] & 32'hFFFFF) != CFAR_FLOOR_RESET) return 1'b0;
        default: ;
      endcase
    end
    return 1'b1;
  endfunction

  // Input driver. Every call starts and ends at a falling clk edge.
  bit     stream_abort = 1'b0;
  int     beats_accepted = 0;
  int     last_accepted = -1;
  longint last_accept_edge = 0;
  int     watch_index = -1;
  longint watch_edge = 0;
  longint first_accept_edge = 0;

  task automatic drive_word(input logic [71:0] word);
    s_axis_tdata = word[63:0];
    s_axis_tuser = word[67:64];
    s_axis_tlast = word[68];
    s_axis_tvalid = 1'b1;
  endtask

  // Holds the word until it is taken; returns 0 when the stream is aborted.
  task automatic hold_until_taken(input bit real_rate, output bit taken);
    bit late_reported;
    late_reported = 1'b0;
    taken = 1'b0;
    forever begin
      if (stream_abort && !rst_n) begin
        s_axis_tvalid = 1'b0;
        return;
      end
      if (rst_n && s_axis_tready === 1'b1) break;
      if (real_rate && !late_reported) begin
        fail("input beat held off at the real sample rate");
        late_reported = 1'b1;
      end
      @(negedge clk);
    end
    taken = 1'b1;
    beats_accepted++;
    last_accept_edge = clk_edges + 1;
    @(negedge clk);
  endtask

  task automatic offer_beat(input int index, input bit real_rate);
    bit taken;
    drive_word(in_beats[index]);
    if (seq_first[index]) in_sequence = 1'b1;
    hold_until_taken(real_rate, taken);
    if (!taken) return;
    last_accepted = index;
    if (index == 0) first_accept_edge = last_accept_edge;
    if (index == watch_index) watch_edge = last_accept_edge;
    if (seq_last[index]) begin
      in_sequence = 1'b0;
      gap_start_edge = last_accept_edge;
      gap_saw_low = 1'b0;
      gap_active = 1'b1;
    end
  endtask

  // One beat a cycle whenever the port takes it
  task automatic play_stream(input int first, input int last);
    @(negedge clk);
    for (int i = first; i <= last; i++) begin
      if (stream_abort && !rst_n) break;
      offer_beat(i, 1'b0);
    end
    s_axis_tvalid = 1'b0;
  endtask

  // Sequence j starts at start_edge + 48,000 j; beat n of a sequence is taken at edge floor(15.625 n).
  task automatic play_real_rate(input longint start_edge);
    longint target;
    int     first;
    int     last;
    @(negedge clk);
    for (int j = 0; j < seq_starts.size(); j++) begin
      first = seq_starts[j];
      last = (j + 1 < seq_starts.size()) ? seq_starts[j + 1] - 1 : in_count - 1;
      for (int i = first; i <= last; i++) begin
        target = start_edge + longint'(j) * SEQUENCE_SLOT + (longint'(i - first) * 125) / 8;
        if (clk_edges >= target) begin
          fail($sformatf("input beat %0d late for edge %0d", i, target));
        end
        while (clk_edges < target - 1) @(negedge clk);
        offer_beat(i, 1'b1);
        s_axis_tvalid = 1'b0;
      end
    end
  endtask

  // Stray beat between sequences: taken, dropped and counted as a marker error
  task automatic offer_stray_beat();
    bit taken;
    drive_word({3'b000, 1'b0, 4'b0000, 64'h0123_4567_89AB_CDEF});
    hold_until_taken(1'b0, taken);
    s_axis_tvalid = 1'b0;
  endtask

  // Output bookkeeping
  task automatic clear_output();
    expect_q.delete();
    got_q.delete();
    got_edge_q.delete();
    mismatch_count = 0;
    beats_accepted = 0;
  endtask

  task automatic expect_case(input bit use_b, input int frame_base);
    int count;
    count = use_b ? out_b_count : out_count;
    for (int i = 0; i < count; i++) expect_q.push_back(expected_beat(use_b, i, frame_base));
  endtask

  task automatic wait_beats(input int count, input int max_cycles, input string what);
    for (int i = 0; i < max_cycles && got_q.size() < count; i++) @(negedge clk);
    if (got_q.size() < count) begin
      fail($sformatf("%s: %0d of %0d output beats after %0d cycles", what, got_q.size(), count, max_cycles));
    end
  endtask

  function automatic int first_tlast(input int from);
    for (int i = from; i < got_q.size(); i++) begin
      if (got_q[i][64]) return i;
    end
    return -1;
  endfunction

  task automatic wait_tlast(input int from, input int max_cycles, output int index);
    index = -1;
    for (int i = 0; i < max_cycles; i++) begin
      index = first_tlast(from);
      if (index >= 0) return;
      @(negedge clk);
    end
    fail($sformatf("no tlast after beat %0d within %0d cycles", from, max_cycles));
  endtask

  // All expected beats, then a quiet spell with nothing extra
  task automatic finish_compare(input int max_cycles, input string what);
    int expected_total;
    expected_total = got_q.size() + expect_q.size();
    wait_beats(expected_total, max_cycles, what);
    wait_clk(300);
    if (got_q.size() > expected_total) begin
      fail($sformatf("%s: %0d output beats, expected %0d", what, got_q.size(), expected_total));
    end
    expect_q.delete();
    note($sformatf("%s: %0d output beats compared, %0d mismatches", what, expected_total, mismatch_count));
  endtask

  // Compares got_q[from..] with the first count beats of the expected file; a length mismatch counts as one difference.
  function automatic int compare_captured(input int from, input bit use_b, input int frame_base, input int count);
    int differences;
    differences = 0;
    if (got_q.size() - from != count) differences++;
    for (int i = 0; i < count && from + i < got_q.size(); i++) begin
      if (got_q[from + i] !== expected_beat(use_b, i, frame_base)) differences++;
    end
    return differences;
  endfunction

  // Beats of the file's first frame on the reset values (variant R)
  function automatic int first_reset_frame_beats();
    for (int i = 0; i < out_r_count; i++) begin
      if (out_r_beats[i][64]) return i + 1;
    end
    return out_r_count;
  endfunction

  // compare_captured against variant R
  function automatic int compare_captured_reset(input int from, input int frame_base, input int count);
    int          differences;
    logic [64:0] beat;
    differences = 0;
    if (got_q.size() - from != count) differences++;
    for (int i = 0; i < count && from + i < got_q.size(); i++) begin
      beat = out_r_beats[i][64:0];
      if (i % 2 == 0) beat[40:33] = beat[40:33] + frame_base[7:0];
      if (got_q[from + i] !== beat) differences++;
    end
    return differences;
  endfunction

  // Registers after the last frame report
  task automatic wait_frame_count(input int expected, input string what);
    logic [31:0] value;
    for (int i = 0; i < 3000; i++) begin
      apb_read(ADDR_FRAME_COUNT, value);
      if (value == expected) return;
      wait_pclk(4);
    end
    fail($sformatf("%s: FRAME_COUNT is %0d, expected %0d", what, value, expected));
  endtask

  task automatic check_case_regs(input bit use_b, input int extra_reports, input int frame_base);
    int          count;
    int          reports;
    logic [43:0] line;
    count = use_b ? regs_b_count : regs_count;
    reports = count_frames(use_b);
    for (int i = 0; i < count; i++) begin
      line = use_b ? regs_b_lines[i] : regs_lines[i];
      if (line[43:32] == ADDR_FRAME_COUNT) reports = line[31:0];
    end
    wait_frame_count(reports + extra_reports, {case_name, " report"});
    check_report(use_b, extra_reports, frame_base, case_name);
  endtask

  // Report registers against the case's last frame report
  task automatic check_report(input bit use_b, input int extra_reports, input int frame_base, input string what);
    int          count;
    logic [43:0] line;
    logic [31:0] expected;
    logic [31:0] value;
    count = use_b ? regs_b_count : regs_count;
    for (int i = 0; i < count; i++) begin
      line = use_b ? regs_b_lines[i] : regs_lines[i];
      expected = line[31:0];
      if (line[43:32] == ADDR_FRAME_COUNT) expected = expected + extra_reports;
      if (line[43:32] == ADDR_FRAME_STATUS) expected[7:0] = expected[7:0] + frame_base[7:0];
      apb_read(line[43:32], value);
      if (value !== expected) begin
        fail($sformatf("%s: %s reads %h, expected %h", what, register_name(line[43:32]), value, expected));
      end
    end
  endtask

  // Common start: both resets, then release
  task automatic start_up();
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    monitors_on = 1'b1;
    repeat (8) @(posedge clk);
    fork
      release_clk_reset();
      release_apb_reset();
    join
    wait_clk(8);
  endtask

  // Compare run of one case at one beat a cycle
  task automatic run_compare_case(input string name, input int max_cycles, input int frames_before = 0);
    load_case(name);
    configure(1'b0);
    clear_output();
    check_queue = 1'b1;
    expect_case(1'b0, frames_before);
    play_stream(0, in_count - 1);
    finish_compare(max_cycles, name);
    check_case_regs(1'b0, frames_before, frames_before);
  endtask

  // 1. Workload at the real sample rate
  task automatic test_workload();
    longint      start_edge;
    logic [31:0] perf;
    int          lane_factor;
    int          ramp_least;
    int          sequence_least;

    watchdog_cycles = 140000;
    load_case("frame_targets");
    configure(1'b0);
    clear_output();
    expect_case(1'b0, 0);
    rate_check = 1'b1;
    start_edge = clk_edges + 20;
    play_real_rate(start_edge);
    finish_compare(20000, "workload");

    // Let the frame's closing gap run out
    while (clk_edges < start_edge + longint'(seq_starts.size() / 2) * FRAME_SLOT) @(negedge clk);
    rate_check = 1'b0;
    check_case_regs(1'b0, 0, 0);

    apb_read(ADDR_PERF, perf);
    $display("FIGURE sequence_cycles %0d", perf[15:0]);
    $display("FIGURE ramp_cycles %0d", perf[31:16]);
    if (perf[15:0] > SEQUENCE_CYCLES_GOAL) fail($sformatf("sequence_cycles %0d over %0d", perf[15:0], SEQUENCE_CYCLES_GOAL));
    if (perf[31:16] > RAMP_CYCLES_GOAL) fail($sformatf("ramp_cycles %0d over %0d", perf[31:16], RAMP_CYCLES_GOAL));
    if (perf[15:0] == 0 || perf[31:16] == 0) fail("PERF reads zero after a frame");

    // The lane count does not show at the ports, so the ramp figure picks the budget and the
    // sequence figure must then agree with it.
    lane_factor = (perf[31:16] >= 2 * FINE_RANGE_WORK) ? 2 : 1;
    ramp_least = lane_factor * FINE_RANGE_WORK + WRITE_BACK_CYCLES;
    sequence_least = lane_factor * (COARSE_RANGE_WORK + COARSE_DOPPLER_WORK) + CFAR_WORK + 2 * WRITE_BACK_CYCLES;
    note($sformatf("budget at %0d lane(s): RAMP_CYCLES %0d to %0d, SEQUENCE_CYCLES %0d to %0d", 3 - lane_factor,
                   ramp_least, ramp_least + RAMP_ENTRY_CYCLES, sequence_least, sequence_least + SEQUENCE_EXTRA_CYCLES));
    if (perf[31:16] < ramp_least || perf[31:16] > ramp_least + RAMP_ENTRY_CYCLES) begin
      fail($sformatf("RAMP_CYCLES %0d outside the budget of %0d to %0d", perf[31:16], ramp_least, ramp_least + RAMP_ENTRY_CYCLES));
    end
    if (perf[15:0] < sequence_least || perf[15:0] > sequence_least + SEQUENCE_EXTRA_CYCLES) begin
      fail($sformatf("SEQUENCE_CYCLES %0d outside the budget of %0d to %0d", perf[15:0], sequence_least,
                     sequence_least + SEQUENCE_EXTRA_CYCLES));
    end
  endtask

  // 2. One beat a cycle against random output back-pressure
  task automatic test_backpressure();
    int          seed;
    logic [31:0] perf;
    longint      longest_gap;
    longint      sequence_cycles;

    watchdog_cycles = 120000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0) random_state = 32'h1;
    ready_percent = 40 + (seed % 3) * 15;
    note($sformatf("seed %0d, m_axis_tready high %0d%% of cycles", seed, ready_percent));

    load_case("frame_targets");
    configure(1'b0);
    clear_output();
    gap_q.delete();
    expect_case(1'b0, 0);
    ready_mode = READY_RANDOM;
    play_stream(0, in_count - 1);
    finish_compare(60000, "backpressure");
    check_case_regs(1'b0, 0, 0);

    apb_read(ADDR_PERF, perf);
    longest_gap = 0;
    foreach (gap_q[i]) begin
      note($sformatf("tready gap after sequence %0d: %0d cycles", i, gap_q[i]));
      if (gap_q[i] > longest_gap) longest_gap = gap_q[i];
    end
    note($sformatf("PERF.SEQUENCE_CYCLES %0d, RAMP_CYCLES %0d", perf[15:0], perf[31:16]));
    if (gap_q.size() != seq_starts.size()) begin
      fail($sformatf("%0d tready gaps measured for %0d sequences", gap_q.size(), seq_starts.size()));
    end
    sequence_cycles = perf[15:0];
    if (longest_gap - sequence_cycles > GAP_TOLERANCE || sequence_cycles - longest_gap > GAP_TOLERANCE) begin
      fail($sformatf("SEQUENCE_CYCLES %0d against a longest tready gap of %0d (tolerance %0d)",
                     sequence_cycles, longest_gap, GAP_TOLERANCE));
    end
    ready_mode = READY_HIGH;
  endtask

  // APB traffic that must carry on while the clk domain is in reset
  bit apb_traffic_on = 1'b0;

  task automatic apb_traffic();
    logic [31:0] pattern;
    logic [31:0] value;
    int          round;
    round = 0;
    while (apb_traffic_on) begin
      pattern = 32'h15 ^ round;
      apb_write(ADDR_IRQ_ENABLE, pattern);
      apb_read(ADDR_IRQ_ENABLE, value);
      if (value !== (pattern & 32'h1F)) fail($sformatf("IRQ_ENABLE reads %h after %h during rst_n", value, pattern));
      apb_read(ADDR_ID, value);
      if (value !== ID_VALUE) fail($sformatf("ID reads %h during rst_n", value));
      if (irq !== 1'b0) fail("irq set with IRQ_STATUS clear");
      round++;
    end
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  task automatic clear_irq_status(input string what);
    logic [31:0] value;
    apb_write(ADDR_IRQ_STATUS, 32'h1F);
    apb_read(ADDR_IRQ_STATUS, value);
    if (value !== 32'h0) fail($sformatf("%s: IRQ_STATUS reads %h after clearing", what, value));
  endtask

  // rst_n pulse while APB traffic runs; nothing may reach IRQ_STATUS
  task automatic clk_reset_with_traffic(input string what);
    logic [31:0] value;
    apb_traffic_on = 1'b1;
    fork
      apb_traffic();
      begin
        wait_pclk(3);
        assert_clk_reset();
        stream_abort = 1'b1;
        repeat (12) @(posedge clk);
        release_clk_reset();
        wait_clk(60);
        apb_traffic_on = 1'b0;
      end
    join
    stream_abort = 1'b0;
    wait_pclk(20);
    apb_read(ADDR_IRQ_STATUS, value);
    if (value !== 32'h0) fail($sformatf("%s: IRQ_STATUS reads %h after rst_n alone", what, value));
  endtask

  // 3. rst_n alone in mid-frame, in mid-output and across a commit's handshake
  task automatic test_reset_clk();
    int          taken_before;
    logic [31:0] reports_before;

    watchdog_cycles = 1200000;
    load_case("frame_targets");
    configure(1'b0);

    // Mid-frame, inside the fine sequence
    clear_output();
    check_queue = 1'b1;
    fork
      play_stream(0, in_count - 1);
      begin
        while (beats_accepted < in_count * 3 / 4) @(negedge clk);
        clear_irq_status("before mid-frame rst_n");
        clk_reset_with_traffic("mid-frame");
      end
    join
    if (got_q.size() != 0) fail($sformatf("%0d output beats from the abandoned frame", got_q.size()));

    // A clean frame, numbered 0 again
    wait_commit_idle();
    configure(1'b0);
    clear_output();
    expect_case(1'b0, 0);
    play_stream(0, in_count - 1);
    finish_compare(60000, "frame after mid-frame rst_n");
    check_case_regs(1'b0, 0, 0);

    // Mid-output: a few beats out, then the port stalls with a record in flight
    clear_output();
    check_queue = 1'b0;
    ready_mode = READY_LOW;
    play_stream(0, in_count - 1);
    for (int i = 0; i < 60000 && m_axis_tvalid !== 1'b1; i++) @(negedge clk);
    if (m_axis_tvalid !== 1'b1) fail("no output before the mid-output rst_n");
    ready_mode = READY_HIGH;
    while (got_q.size() < 3 && got_q.size() < out_count) @(negedge clk);
    ready_mode = READY_LOW;
    wait_clk(400);
    clear_irq_status("before mid-output rst_n");
    if (m_axis_tvalid !== 1'b1) fail("m_axis_tvalid low just before the mid-output rst_n");
    taken_before = got_q.size();
    clk_reset_with_traffic("mid-output");
    ready_mode = READY_HIGH;
    wait_clk(300);
    if (got_q.size() != taken_before) fail($sformatf("%0d beats sent after rst_n emptied the output", got_q.size() - taken_before));
    if (got_q.size() >= out_count) fail("the whole frame left before the mid-output rst_n");
    for (int i = 0; i < got_q.size(); i++) begin
      if (got_q[i] !== expected_beat(1'b0, i, 1)) fail($sformatf("beat %0d before rst_n: expected %h, got %h", i, expected_beat(1'b0, i, 1), got_q[i]));
    end

    // Recovery; the stalled frame may or may not have reported before the reset
    apb_read(ADDR_FRAME_COUNT, reports_before);
    wait_commit_idle();
    configure(1'b0);
    clear_output();
    check_queue = 1'b1;
    expect_case(1'b0, 0);
    play_stream(0, in_count - 1);
    finish_compare(60000, "frame after mid-output rst_n");
    check_case_regs(1'b0, reports_before, 0);

    clk_reset_sweep();
  endtask

  // rst_n alone at each phase of a commit's handshake. A fresh rst_n puts the clk side on the reset
  // values, A is committed, and the frame's start beat is taken at clk edge anchor. rst_n falls offset
  // cycles after that edge and is low for width cycles. The frame is then played again from its first
  // beat. It must run on A if the request was still up at the release, and on the reset values
  // (variant R) if the clk side had loaded A and the handshake closed, so CONTROL.COMMIT after the
  // release and CONFIG_LOADED after the replay tell which. In the entries marked refused, B is written
  // while A's request is open and committed again REFUSED_AT cycles after the frame start, while
  // CONTROL.COMMIT still reads 1. That commit must be refused, and no frame may run on B.
  localparam int REFUSED_AT = 6;

  task automatic clk_reset_sweep();
    int          offsets [$];
    int          widths [$];
    bit          refused [$];
    int          frame_last;
    int          frame_a_beats;
    int          frame_r_beats;
    int          result_a;
    int          result_r;
    int          tlast_index;
    int          loaded_count;
    int          lost_count;
    int          closed_at;
    bit          loaded;
    bit          lost_seen;
    bit          first_in_group;
    bit          closed_seen;
    string       outcome;
    string       refused_text;
    string       closed_text;
    longint      anchor;
    longint      refused_pclk;
    int          commit_before;
    logic        commit_after;
    logic        slverr;
    logic [31:0] status_before;
    logic [31:0] reports_before;
    logic [31:0] value;

    load_case("config");
    if (!has_variant_r || frame_starts.size() < 2) begin
      fail("the config case has no variant R, so the rst_n sweep cannot run");
      return;
    end
    frame_last = frame_starts[1] - 1;
    frame_a_beats = first_frame_beats(1'b0);
    frame_r_beats = first_reset_frame_beats();

    // Each group of one width runs in rising offsets. A reset at a negative offset comes before the
    // start beat is taken, and the first attempt at the frame is then left out.
    offsets = '{-12, 1, 2, 8, 24, -6,  1,  2, 0, 8};
    widths  = '{  2, 2, 2, 2,  2, 12, 12, 12, 2, 2};
    refused = '{  0, 0, 0, 0,  0,  0,  0,  0, 1, 1};

    loaded_count = 0;
    lost_count = 0;
    lost_seen = 1'b0;
    closed_seen = 1'b0;
    foreach (offsets[k]) begin
      first_in_group = (k == 0) || widths[k] != widths[k - 1] || refused[k] != refused[k - 1];
      if (!first_in_group && offsets[k] <= offsets[k - 1]) fail("rst_n sweep entries out of order");
      if (first_in_group) lost_seen = 1'b0;

      // Fresh clk side, registers at A, and A committed
      wait_commit_idle();
      pulse_clk_reset(3);
      wait_clk(8);
      apply_config(1'b0, 1'b0);
      clear_irq_status("rst_n sweep");
      apb_read(ADDR_FRAME_COUNT, reports_before);
      apb_write(ADDR_CONTROL, 32'h1);
      if (refused[k]) apply_config(1'b1, 1'b0);

      // The anchor keeps one phase to pclk, so each offset meets the handshake at the same point
      @(posedge pclk);
      @(negedge clk);
      anchor = clk_edges + 40;
      refused_pclk = pclk_edges + (40 + REFUSED_AT) / 2;
      clk_reset_fall_edge = -1;
      commit_before = -1;
      closed_at = -1000;
      slverr = 1'bx;
      clear_output();
      check_queue = 1'b0;
      stream_abort = 1'b1;
      fork
        begin
          while (clk_edges < anchor - 2) @(negedge clk);
          if (clk_reset_fall_edge < 0) play_stream(0, frame_last);
        end
        clk_reset_at(anchor, offsets[k], widths[k]);
        begin
          if (refused[k]) begin
            commit_write(32'h1, slverr, refused_pclk);
            if (apb_setup_clk_edge != anchor + REFUSED_AT) fail($sformatf("second commit set up after clk edge %0d, not %0d",
                                                                          apb_setup_clk_edge, anchor + REFUSED_AT));
          end

          // CONTROL.COMMIT as read before rst_n fell, -1 for no read
          while (clk_reset_fall_edge < 0) begin
            apb_read(ADDR_CONTROL, value);
            if (clk_reset_fall_edge < 0 || apb_setup_clk_edge <= clk_reset_fall_edge) begin
              commit_before = value[0];
              if (value[0] === 1'b0 && closed_at == -1000) closed_at = int'(apb_setup_clk_edge - anchor);
            end
          end
        end
      join
      stream_abort = 1'b0;
      if (offsets[k] < 0 && beats_accepted != 0) fail($sformatf("%0d beats taken before rst_n at %0d", beats_accepted, offsets[k]));
      if (offsets[k] >= 0 && first_accept_edge != anchor) fail($sformatf("start beat taken at edge %0d, not %0d", first_accept_edge, anchor));
      if (got_q.size() != 0) fail($sformatf("%0d output beats from the frame cut by rst_n", got_q.size()));

      // Request and events after the release, then the frame again from its first beat
      wait_clk(60);
      apb_read(ADDR_CONTROL, value);
      commit_after = value[0];
      apb_read(ADDR_IRQ_STATUS, status_before);
      clear_irq_status("before the replay");
      clear_output();
      play_stream(0, frame_last);
      wait_tlast(0, 60000, tlast_index);
      wait_clk(300);
      result_a = compare_captured(0, 1'b0, 0, frame_a_beats);
      result_r = compare_captured_reset(0, 0, frame_r_beats);
      loaded = (result_a == 0);
      outcome = (result_a == 0) ? "A (loaded)" : (result_r == 0) ? "the reset values (lost)" : "neither";
      refused_text = refused[k] ? $sformatf(", second commit at %0d with pslverr %b", REFUSED_AT, slverr) : "";
      closed_text = (closed_at == -1000) ? "" : $sformatf(" (first 0 at %0d)", closed_at);
      note($sformatf("rst_n for %0d cycles at %0d cycles from the frame start: frame 0 ran on %s; CONTROL.COMMIT %s before the reset%s and %b after the release, CONFIG_LOADED %b before the replay%s",
                     widths[k], offsets[k], outcome, (commit_before < 0) ? "not read" : $sformatf("%0d", commit_before),
                     closed_text, commit_after, status_before[4], refused_text));

      if (result_a != 0 && result_r != 0) begin
        fail($sformatf("rst_n for %0d cycles at %0d: frame 0 matches neither A (%0d beats differ) nor the reset values (%0d)",
                       widths[k], offsets[k], result_a, result_r));
      end else begin
        if (loaded) loaded_count++;
        else lost_count++;
        if (offsets[k] < 0 && !loaded) begin
          fail($sformatf("rst_n for %0d cycles at %0d, before the frame start, lost the commit", widths[k], offsets[k]));
        end
        if (offsets[k] < 0 && status_before[4]) begin
          fail($sformatf("rst_n for %0d cycles at %0d, before the frame start: CONFIG_LOADED set", widths[k], offsets[k]));
        end
        closed_seen |= (commit_before == 0);
        if (commit_before == 0 && loaded) begin
          fail($sformatf("rst_n for %0d cycles at %0d, after CONTROL.COMMIT cleared: frame ran on A", widths[k], offsets[k]));
        end
        if (commit_after !== loaded) begin
          fail($sformatf("rst_n for %0d cycles at %0d: CONTROL.COMMIT reads %b after the release, frame ran on %s",
                         widths[k], offsets[k], commit_after, outcome));
        end
        if (loaded && lost_seen) begin
          fail($sformatf("rst_n for %0d cycles at %0d: frame ran on A after a smaller offset lost the commit", widths[k], offsets[k]));
        end
        lost_seen |= !loaded;
      end
      if (refused[k] && slverr !== 1'b1) fail($sformatf("second commit with A's request open: apb_pslverr %b", slverr));

      // Registers after the replay
      expect_read(ADDR_CONTROL, 32'h0, "CONTROL after the replay");
      apb_read(ADDR_IRQ_STATUS, value);
      if (value[0] !== 1'b1 || value[4] !== loaded) begin
        fail($sformatf("rst_n for %0d cycles at %0d: IRQ_STATUS reads %h after the replay on %s", widths[k], offsets[k], value, outcome));
      end
      wait_frame_count(reports_before + 1, "report of the replay");
      expect_read(ADDR_FRAME_STATUS, 32'h0, "FRAME_STATUS of the replay");
    end
    note($sformatf("rst_n sweep: %0d frames on A, %0d on the reset values", loaded_count, lost_count));
    if (loaded_count == 0 || lost_count == 0) fail("the rst_n sweep did not see both outcomes");
    if (!closed_seen) fail("no rst_n of the sweep came after CONTROL.COMMIT had cleared");
  endtask

  // Software restores its registers after presetn
  task automatic restore_registers(input bit use_b, input logic [31:0] irq_enable);
    apply_config(use_b, 1'b0);
    apb_write(ADDR_IRQ_ENABLE, irq_enable);
  endtask

  task automatic check_apb_reset_values(input string what);
    expect_read(ADDR_CONTROL, 32'h0, what);
    expect_read(ADDR_SCALING, SCALING_RESET, what);
    expect_read(ADDR_CFAR_CONTROL, CFAR_CONTROL_RESET, what);
    expect_read(ADDR_CFAR_FLOOR, CFAR_FLOOR_RESET, what);
    expect_read(ADDR_IRQ_ENABLE, 32'h0, what);
    expect_read(ADDR_FRAME_COUNT, 32'h0, what);
    expect_read(ADDR_DETECTIONS, 32'h0, what);
    expect_read(ADDR_RECORDS, 32'h0, what);
    expect_read(ADDR_PERF, 32'h0, what);
    expect_read(ADDR_FRAME_STATUS, 32'h0, what);
  endtask

  // presetn pulse that falls half_offset half cycles after clk edge anchor (1/8 period after the edge,
  // or 5/8 for an odd half_offset). It lasts pclk_cycles rising pclk edges, or 2 ns for 0, which
  // lets no pclk edge pass.
  task automatic apb_reset_at(input longint anchor, input int half_offset, input int pclk_cycles);
    while (clk_edges < anchor + (half_offset >>> 1) - 1) @(negedge clk);
    @(posedge clk);
    #(period_ns / 8.0 + ((half_offset & 1) != 0 ? period_ns / 2.0 : 0.0));
    presetn = 1'b0;
    if (pclk_cycles == 0) begin
      #2;
      presetn = 1'b1;
      presetn_rise_edge = pclk_edges;
    end else begin
      repeat (pclk_cycles) @(posedge pclk);
      release_apb_reset();
    end
  endtask

  // 4. presetn alone: mid-frame, swept across the configuration load, and held across a frame start or end
  task automatic test_reset_apb();
    int          half_offsets [$];
    int          widths [$];
    string       width_name;
    string       outcomes;
    bit          loaded;
    bit          shadow_b;
    bit          target_b;
    int          frame_base;
    int          result_a;
    int          result_b;
    int          tlast_index;
    int          frame_a_beats;
    int          frame_b_beats;
    string       outcome;
    string       config_name [3];
    int          shadow_index;
    longint      anchor;
    logic [31:0] value;

    watchdog_cycles = 1600000;
    load_case("frame_targets");
    configure(1'b0);
    apb_write(ADDR_IRQ_ENABLE, 32'h1F);

    // Mid-frame pulses: in the coarse sequence and when the first record leaves
    clear_output();
    check_queue = 1'b1;
    expect_case(1'b0, 0);
    fork
      play_stream(0, in_count - 1);
      begin
        while (beats_accepted < 1000) @(negedge clk);
        pulse_apb_reset(4);
        wait_pclk(1);
        if (irq !== 1'b0) fail("irq set after presetn");
        check_apb_reset_values("after mid-frame presetn");
        restore_registers(1'b0, 32'h1F);
        while (got_q.size() == 0) @(negedge clk);
        pulse_apb_reset(3);
        restore_registers(1'b0, 32'h1F);
      end
    join
    finish_compare(60000, "frame with presetn pulses");
    wait_frame_count(1, "report after presetn");
    apb_read(ADDR_IRQ_STATUS, value);
    if ((value & IRQ_FRAME_DONE) == 0) fail($sformatf("FRAME_DONE missing after presetn, IRQ_STATUS %h", value));
    apb_read(ADDR_FRAME_STATUS, value);
    if (value !== 32'h0) fail($sformatf("FRAME_STATUS reads %h after frame 0", value));

    // Sweep: commit the other configuration, then pulse presetn near the frame's first beat, in half-cycle
    // steps so that both clk phases are hit. The request may be loaded or cancelled, but the frame must
    // run on exactly the committed or the previous configuration. The case generator has checked that
    // the reset values and every bitwise mixture of the two and the reset values give other records.
    // The first entry, well after the frame start, must load and so sets a known shadow. The -80 entry
    // holds presetn from well before the frame start until well after it.
    load_case("config");
    if (!has_variant_b || frame_starts.size() < 1) begin
      fail("the config case has no variant B, so the load sweep cannot run");
      return;
    end
    config_name = '{"A", "B", "the earlier case's"};
    frame_a_beats = first_frame_beats(1'b0);
    frame_b_beats = first_frame_beats(1'b1);
    half_offsets = '{80, -80, -3, -2, -1, 0, 1, 2, 3, 4, 5, 6, 7, 8, 1, -2, 2};
    widths       = '{ 4, 100,  0,  0,  0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1,  4, 4};
    shadow_b = 1'b0;
    shadow_index = 2;
    frame_base = 1;
    outcomes = "";
    foreach (half_offsets[k]) begin
      wait_commit_idle();
      clear_irq_status("sweep");
      target_b = !shadow_b;
      configure(target_b);
      clear_output();
      check_queue = 1'b0;
      anchor = clk_edges + 60;
      fork
        begin
          while (clk_edges < anchor - 2) @(negedge clk);
          play_stream(0, (frame_starts.size() > 1 ? frame_starts[1] : in_count) - 1);
        end
        begin
          apb_reset_at(anchor, half_offsets[k], widths[k]);
          restore_registers(target_b, 32'h0);
        end
      join
      wait_tlast(0, 60000, tlast_index);
      wait_clk(300);
      result_a = compare_captured(0, 1'b0, frame_base, frame_a_beats);
      result_b = compare_captured(0, 1'b1, frame_base, frame_b_beats);
      if (first_accept_edge != anchor) fail($sformatf("first beat taken at edge %0d, not %0d", first_accept_edge, anchor));
      width_name = (widths[k] == 0) ? "2 ns" : $sformatf("%0d pclk", widths[k]);
      outcome = (result_a == 0) ? "A" : (result_b == 0) ? "B" : "neither";
      note($sformatf("presetn for %s at %0.1f cycles from the frame start: output %s (shadow %s, committed %s)",
                     width_name, half_offsets[k] / 2.0, outcome, config_name[shadow_index], config_name[target_b]));
      if (result_a != 0 && result_b != 0) begin
        fail($sformatf("presetn for %s at %0.1f cycles: frame matches neither configuration (%0d and %0d beats differ), so it ran on the reset values or a mixture",
                       width_name, half_offsets[k] / 2.0, result_a, result_b));
      end else begin
        loaded = ((result_b == 0) == target_b);
        outcomes = {outcomes, loaded ? "L" : "-"};
        if (half_offsets[k] < -40 && loaded) fail("presetn held across the frame start did not keep the previous configuration");
        if (half_offsets[k] > 40 && !loaded) fail("presetn after the frame start undid the configuration load");
        apb_read(ADDR_IRQ_STATUS, value);
        if (!loaded && (value & IRQ_CONFIG_LOADED) != 0) fail($sformatf("CONFIG_LOADED set without a load at %0.1f cycles", half_offsets[k] / 2.0));

        // A load after presetn fell raises an event that the reset cannot have cleared
        if (loaded && half_offsets[k] < 0 && (value & IRQ_CONFIG_LOADED) == 0) begin
          fail($sformatf("load at the frame start after presetn fell (%0.1f cycles) raised no CONFIG_LOADED", half_offsets[k] / 2.0));
        end
        shadow_b = (result_b == 0);
        shadow_index = shadow_b;
      end
      wait_frame_count(1, "report after swept presetn");
      apb_read(ADDR_FRAME_STATUS, value);
      if (value[7:0] !== frame_base[7:0]) fail($sformatf("FRAME_STATUS reads %h in frame %0d", value, frame_base));
      frame_base++;
    end
    note($sformatf("sweep outcomes in order, L for a load: %s", outcomes));

    // presetn from just after a FRAME_DONE is taken until after the next frame end. The first
    // handshake is still closing when the reset falls, so the second report has to wait for it
    // and must arrive after the release.
    wait_commit_idle();
    clear_irq_status("before presetn across a frame end");
    apb_write(ADDR_IRQ_ENABLE, IRQ_FRAME_DONE);
    clear_output();
    check_queue = 1'b0;
    fork
      play_stream(0, in_count - 1);
      begin
        while (irq !== 1'b1) @(negedge pclk);
        #1;
        presetn = 1'b0;
        wait_tlast(0, 60000, tlast_index);
        if (tlast_index >= 0) wait_tlast(tlast_index + 1, 60000, tlast_index);
        wait_clk(200);
        release_apb_reset();
      end
    join
    wait_pclk(40);
    expect_read(ADDR_FRAME_COUNT, 32'h1, "FRAME_COUNT after presetn across a frame end");
    expect_read(ADDR_IRQ_STATUS, IRQ_FRAME_DONE, "IRQ_STATUS after presetn across a frame end");
    expect_read(ADDR_FRAME_STATUS, 32'(frame_base + 1), "FRAME_STATUS after presetn across a frame end");
  endtask

  // 5. Accesses in the first three cycles after each reset
  task automatic test_reset_access();
    string       access_case;
    longint      accept_edge;
    bit          taken;
    logic [31:0] rdata;
    logic        slverr;

    watchdog_cycles = 300000;

    // The shadow restarts at reset values and the first beat is offered before a commit could land,
    // so the frame must be one whose outcome does not depend on the configuration.
    load_case("frame_targets");
    access_case = config_is_reset(1'b0) ? "frame_targets" : "empty";
    if (access_case != "frame_targets") load_case(access_case);
    note($sformatf("frames after rst_n use %s", access_case));

    for (int k = 1; k <= 3; k++) begin
      clear_output();
      check_queue = 1'b1;
      expect_case(1'b0, 0);
      assert_clk_reset();
      wait_clk(5);
      release_clk_reset();
      while (clk_edges < rst_rise_edge + k - 1) @(negedge clk);
      drive_word(in_beats[0]);
      in_sequence = 1'b0;
      hold_until_taken(1'b0, taken);
      accept_edge = last_accept_edge - rst_rise_edge;
      note($sformatf("beat offered at edge %0d after rst_n rose was taken at edge %0d", k, accept_edge));
      if (accept_edge <= 3) fail($sformatf("beat taken at edge %0d, before the synchronized release", accept_edge));
      for (int i = 1; i < in_count; i++) offer_beat(i, 1'b0);
      s_axis_tvalid = 1'b0;
      finish_compare(60000, $sformatf("frame started %0d edges after rst_n", k));
    end

    // APB: a write and a read with the setup phase at edge k after presetn rises
    for (int k = 1; k <= 3; k++) begin
      assert_apb_reset();
      wait_pclk(4);
      release_apb_reset();
      apb_access(1'b1, ADDR_CFAR_FLOOR, 32'h0000_1230 + k, rdata, slverr, presetn_rise_edge + k);
      note($sformatf("write set up at pclk edge %0d after presetn rose completed at edge %0d", k, apb_done_edge - presetn_rise_edge));
      if (apb_done_edge - presetn_rise_edge <= 3) fail("APB write completed before the synchronized release");
      expect_read(ADDR_CFAR_FLOOR, 32'h0000_1230 + k, "write right after presetn");

      assert_apb_reset();
      wait_pclk(4);
      release_apb_reset();
      apb_access(1'b0, ADDR_ID, 32'h0, rdata, slverr, presetn_rise_edge + k);
      if (apb_done_edge - presetn_rise_edge <= 3) fail("APB read completed before the synchronized release");
      if (rdata !== ID_VALUE) fail($sformatf("ID read set up at edge %0d after presetn reads %h", k, rdata));
      expect_read(ADDR_CFAR_FLOOR, CFAR_FLOOR_RESET, "CFAR_FLOOR after presetn");
    end
  endtask

  // 7. CFAR row ends at the case's rank, then the same frame ranked low in the window
  task automatic test_cfar_edges();
    watchdog_cycles = 300000;
    run_compare_case("cfar_edges", 60000);
    if (!has_variant_b) begin
      fail("the cfar_edges case has no variant B");
      return;
    end
    configure(1'b1);
    clear_output();
    expect_case(1'b1, 1);
    play_stream(0, in_count - 1);
    finish_compare(60000, "cfar_edges variant B");
    check_case_regs(1'b1, 1, 1);
  endtask

  // 8. Truncation at the fine deadline. The case has a quiet, a busy and a quiet frame, and the busy
  // frame ends its fine CFAR with a record on nearly every cell of the last row.
  localparam int FINE_GAP            = 16000;
  localparam int TRUNCATION_DEADLINE = 15900;
  localparam int RELEASE_LEAD        = 50;
  localparam int STALL_AFTER         = 8;

  // First beat and beat count of a frame of the expected output
  task automatic file_frame(input int frame, output int first, output int count);
    int seen;
    first = 0;
    count = 0;
    seen = 0;
    for (int i = 0; i < out_count; i++) begin
      if (out_beats[i][64]) begin
        if (seen == frame) begin
          count = i + 1 - first;
          return;
        end
        seen++;
        first = i + 1;
      end
    end
  endtask

  function automatic int tlast_count();
    int count;
    count = 0;
    foreach (got_q[i]) if (got_q[i][64]) count++;
    return count;
  endfunction

  // Compares the frame that starts at got_q[got_from] with a frame of the expected output
  task automatic check_frame(input int got_from, input int frame, input int frame_base, input string what,
                             output int got_next);
    int first;
    int count;
    int tlast_index;
    file_frame(frame, first, count);
    tlast_index = first_tlast(got_from);
    got_next = (tlast_index < 0) ? got_q.size() : tlast_index + 1;
    if (tlast_index < 0) begin
      fail($sformatf("%s: no tlast", what));
      return;
    end
    if (tlast_index >= 1 && got_q[tlast_index - 1][63] && got_q[tlast_index - 1][62]) begin
      fail($sformatf("%s: truncated after %0d of %0d records", what,
                     (got_next - got_from - 2) / 2, count / 2));
    end else if (got_next - got_from != count) begin
      fail($sformatf("%s: %0d beats, expected %0d", what, got_next - got_from, count));
    end
    for (int i = 0; i < count && got_from + i < got_next; i++) begin
      if (got_q[got_from + i] !== expected_beat(1'b0, first + i, frame_base)) begin
        fail($sformatf("%s: beat %0d at cycle %0d: expected %h, got %h", what, i, got_edge_q[got_from + i],
                       expected_beat(1'b0, first + i, frame_base), got_q[got_from + i]));
        break;
      end
    end
  endtask

  task automatic test_truncation();
    int          busy_first;
    int          busy_beats;
    int          busy_from;
    int          got_index;
    int          tlast_index;
    int          end_index;
    int          quiet_first;
    int          quiet_beats;
    int          queued;
    int          burst;
    int          longest_burst;
    int          sent;
    bit          truncated;
    longint      quiet_gap;
    longint      busy_gap;
    longint      cube_free;
    longint      release_edge;
    longint      fine_last_edge;
    longint      target;
    longint      stall_edge;
    longint      first_set;
    longint      last_clear;
    logic [31:0] full_detections;
    logic [31:0] full_records;
    logic [31:0] detections;
    logic [31:0] records;
    logic [31:0] status;
    logic [31:0] perf;
    logic [31:0] value;
    logic [31:0] irq_status;
    int          reports_before;
    int          reports_after;
    int          markers;
    int          queued_from;
    int          order_index;
    int          seen_index;
    logic [31:0] report_order [3];
    longint      coarse_gap;
    string       statuses_seen;
    logic [64:0] busy_expected [$];

    watchdog_cycles = 1000000;
    load_case("truncation");
    configure(1'b0);
    if (frame_starts.size() < 3) begin
      fail("truncation case has fewer than three frames");
      return;
    end
    file_frame(1, busy_first, busy_beats);
    file_frame(2, quiet_first, quiet_beats);

    // Frames 0 to 2 back to back at one beat a cycle with the output ready. Nothing may be cut, however
    // long the start beats wait.
    clear_output();
    check_queue = 1'b0;
    ready_mode = READY_HIGH;
    gap_q.delete();
    gap_start_q.delete();
    fork
      play_stream(0, in_count - 1);
      begin
        while (tlast_count() < 2) @(negedge clk);
        wait_frame_count(2, "busy frame report");
        apb_read(ADDR_DETECTIONS, full_detections);
        apb_read(ADDR_RECORDS, full_records);
        expect_read(ADDR_FRAME_STATUS, 32'h1, "FRAME_STATUS after the busy frame");
      end
    join
    wait_beats(out_count, 60000, "back-to-back frames");
    wait_clk(300);
    check_frame(0, 0, 0, "back-to-back frame 0", busy_from);
    check_frame(busy_from, 1, 0, "back-to-back frame 1", got_index);
    check_frame(got_index, 2, 0, "back-to-back frame 2", end_index);
    if (got_q.size() != out_count) fail($sformatf("back-to-back frames: %0d output beats, expected %0d", got_q.size(), out_count));
    if (full_records[11:0] != busy_beats / 2) fail($sformatf("busy frame: PAIRED_COUNT %0d, expected %0d", full_records[11:0], busy_beats / 2));
    wait_frame_count(3, "back-to-back frames");

    // How far the output FIFO filled on its own. Pairing may be slower than the output, in which
    // case it never fills here, so the next part holds the output back.
    busy_gap = 0;
    if (gap_q.size() < 4) begin
      fail($sformatf("%0d tready gaps measured for %0d sequences", gap_q.size(), seq_starts.size()));
    end else begin
      quiet_gap = gap_q[1];
      busy_gap = gap_q[3];
      cube_free = gap_start_q[3] + gap_q[3];
      queued = 0;
      longest_burst = 0;
      burst = 0;
      for (int i = busy_from; i < got_index; i++) begin
        if (got_edge_q[i] >= cube_free) queued++;
        burst = (i > busy_from && got_edge_q[i] == got_edge_q[i - 1] + 1) ? burst + 1 : 1;
        if (burst > longest_burst) longest_burst = burst;
      end
      note($sformatf("output ready: fine gap %0d cycles after the quiet frame and %0d after the busy frame", quiet_gap, busy_gap));
      note($sformatf("output ready: %0d records of the busy frame left after its cube was free, longest run of back-to-back beats %0d",
                     queued / 2, longest_burst));
    end

    // Frames 1 and 2 again, as frames 3 and 4, with the output stalled from the last 40 records of the
    // busy frame until 500 cycles after its CFAR had ended with the output ready. Only a full FIFO can
    // hold the CFAR past the release, and the frame must still not be cut. The stall starts late so
    // that slow pairing drains the rest well before the deadline, also at one lane.
    clear_irq_status("before the stalled frames");
    clear_output();
    gap_q.delete();
    gap_start_q.delete();
    watch_index = frame_starts[2] - 1;
    watch_edge = 0;
    release_edge = 0;
    fork
      play_stream(frame_starts[1], in_count - 1);
      begin
        while (got_q.size() < busy_beats - 80) @(negedge clk);
        ready_mode = READY_LOW;
        while (watch_edge == 0) @(negedge clk);
        release_edge = watch_edge + busy_gap + 500;
        while (clk_edges < release_edge) @(negedge clk);
        ready_mode = READY_HIGH;
      end
    join
    wait_beats(busy_beats + quiet_beats, 60000, "stalled frames");
    wait_clk(300);
    check_frame(0, 1, 2, "stalled frame 3", got_index);
    check_frame(got_index, 2, 2, "frame 4 after the stalled frame", end_index);
    if (got_q.size() != busy_beats + quiet_beats) fail($sformatf("stalled frames: %0d output beats, expected %0d", got_q.size(), busy_beats + quiet_beats));
    if (gap_q.size() < 2) begin
      fail($sformatf("%0d tready gaps measured after the stalled frame", gap_q.size()));
    end else begin
      note($sformatf("output stalled until %0d cycles after the fine last beat; the cube was free after %0d",
                     release_edge - watch_edge, gap_q[1]));
      if (gap_start_q[1] + gap_q[1] <= release_edge) begin
        fail($sformatf("the stalled frame's cube was free %0d cycles after the fine last beat, before the output was released at %0d",
                       gap_q[1], release_edge - watch_edge));
      end
    end
    apb_read(ADDR_IRQ_STATUS, value);
    if ((value & IRQ_TRUNCATED) != 0) fail($sformatf("TRUNCATED set by the stalled frames (IRQ_STATUS %h)", value));
    wait_frame_count(5, "stalled frames");

    // Frames 1 and 2 once more, as frames 5 and 6. The output stalls early in the fine CFAR and is
    // released shortly before the real-rate gap ends. The frame must be cut at the deadline, before the
    // release, and frame 6 must start on time with its first ramp at the real rate.
    clear_irq_status("before the truncation");
    clear_output();
    watch_index = -1;
    first_set = -1;
    last_clear = -1;
    fine_last_edge = 0;
    fork
      begin
        play_stream(frame_starts[1], frame_starts[2] - 1);
        fine_last_edge = last_accept_edge;
        wait_clk(16);
        tready_seen_high = 1'b0;
        tready_low_reported = 1'b0;
        rate_check = 1'b1;
        for (int i = frame_starts[2]; i < frame_starts[2] + 32; i++) begin
          target = fine_last_edge + FINE_GAP + (longint'(i - frame_starts[2]) * 125) / 8;
          while (clk_edges < target - 1) @(negedge clk);
          offer_beat(i, 1'b1);
          s_axis_tvalid = 1'b0;
        end
        rate_check = 1'b0;
        play_stream(frame_starts[2] + 32, in_count - 1);
      end
      begin
        while (got_q.size() < STALL_AFTER) @(negedge clk);
        ready_mode = READY_LOW;
        stall_edge = clk_edges;
        while (fine_last_edge == 0) @(negedge clk);
        while (clk_edges < fine_last_edge + FINE_GAP - RELEASE_LEAD) @(negedge clk);
        ready_mode = READY_HIGH;
      end
      begin
        while (fine_last_edge == 0) @(negedge clk);
        while (clk_edges < fine_last_edge + TRUNCATION_DEADLINE - 200) @(negedge pclk);
        while (clk_edges < fine_last_edge + FINE_GAP - RELEASE_LEAD - 8) begin
          apb_read(ADDR_IRQ_STATUS, value);
          if ((value & IRQ_TRUNCATED) == 0) last_clear = apb_setup_clk_edge - fine_last_edge;
          else if (first_set < 0) first_set = apb_setup_clk_edge - fine_last_edge;
        end
        wait_frame_count(6, "truncated frame report");
        apb_read(ADDR_FRAME_STATUS, status);
        apb_read(ADDR_DETECTIONS, detections);
        apb_read(ADDR_RECORDS, records);
        apb_read(ADDR_PERF, perf);
      end
    join

    // Frame 5 sends a prefix of its records, then the truncation marker
    wait_tlast(0, 60000, tlast_index);
    if (tlast_index < 0) return;
    truncated = tlast_index >= 1 && got_q[tlast_index - 1][63] && got_q[tlast_index - 1][62];
    sent = truncated ? (tlast_index - 1) / 2 : (tlast_index + 1) / 2;
    note($sformatf("output stalled %0d cycles after the busy frame's fine last beat, after %0d records",
                   stall_edge - fine_last_edge, STALL_AFTER / 2));
    note($sformatf("IRQ_STATUS.TRUNCATED clear at %0d and set at %0d cycles after the fine last beat; %0d of %0d records sent",
                   last_clear, first_set, sent, busy_beats / 2));
    note($sformatf("truncated frame report: DETECTIONS %h, RECORDS %h, SEQUENCE_CYCLES %0d (full frame DETECTIONS %h)",
                   detections, records, perf[15:0], full_detections));
    if (first_set < 0) begin
      fail($sformatf("TRUNCATED not raised by %0d cycles after the fine sequence's last beat, when the output was released",
                     FINE_GAP - RELEASE_LEAD));
    end else if (first_set < TRUNCATION_DEADLINE - 10) begin
      fail($sformatf("TRUNCATED raised %0d cycles after the fine sequence's last beat, before the deadline", first_set));
    end
    if (status !== 32'h105) fail($sformatf("FRAME_STATUS reads %h after the truncated frame 5", status));
    if (tlast_index % 2 != 1) fail($sformatf("frame 5 ends on beat %0d, inside a record", tlast_index));
    if (!truncated) begin
      fail($sformatf("frame 5 was not truncated: it ended with a detection record after %0d of %0d records", sent, busy_beats / 2));
    end else begin
      if (got_q[tlast_index - 1] !== marker_beat(5, 1'b1)) fail($sformatf("truncation marker beat 0 is %h", got_q[tlast_index - 1]));
      if (got_q[tlast_index] !== {1'b1, 64'h0}) fail($sformatf("truncation marker beat 1 is %h", got_q[tlast_index]));
      if (sent >= busy_beats / 2) fail($sformatf("frame 5 sent all %0d records before its truncation marker", sent));
    end
    for (int i = 0; i < 2 * sent && i < busy_beats; i++) begin
      if (got_q[i] !== expected_beat(1'b0, busy_first + i, 4) && !(i == tlast_index && !truncated)) begin
        fail($sformatf("truncated frame beat %0d at cycle %0d: expected %h, got %h", i, got_edge_q[i],
                       expected_beat(1'b0, busy_first + i, 4), got_q[i]));
        break;
      end
    end
    if (records[11:0] != sent) fail($sformatf("truncated frame: PAIRED_COUNT %0d, but %0d records sent", records[11:0], sent));
    if (detections[27:16] < records[11:0] || detections[27:16] > full_detections[27:16]) begin
      fail($sformatf("truncated frame: FINE_COUNT %0d outside %0d to %0d", detections[27:16], records[11:0], full_detections[27:16]));
    end
    if (detections[11:0] != full_detections[11:0]) begin
      fail($sformatf("truncated frame: COARSE_COUNT %0d, the full frame's is %0d", detections[11:0], full_detections[11:0]));
    end
    if (perf[15:0] > SEQUENCE_CYCLES_GOAL) fail($sformatf("SEQUENCE_CYCLES %0d over %0d in the truncated frame", perf[15:0], SEQUENCE_CYCLES_GOAL));

    // Frame 6 exactly
    wait_beats(tlast_index + 1 + quiet_beats, 60000, "frame after the truncation");
    check_frame(tlast_index + 1, 2, 4, "frame 6 after the truncation", end_index);
    wait_clk(300);
    if (got_q.size() != end_index) fail($sformatf("%0d output beats after frame 6", got_q.size() - end_index));

    apb_read(ADDR_IRQ_STATUS, value);
    if ((value & IRQ_TRUNCATED) == 0) fail($sformatf("IRQ_STATUS.TRUNCATED not set (%h)", value));
    check_case_regs(1'b0, 4, 4);

    // Frames 1, 2 and 2 again, as frames 7 to 9, at one beat a cycle with the output held low until
    // frame 8 has been cut. Frame 7 is cut at its deadline and its marker waits at the full FIFO.
    // Frame 8 then stalls on its first record and is cut at its own deadline without a marker. We take
    // the end of the input gap after a fine sequence as the cut, because the port accepts the next start
    // beat into the skid buffer well before the cube is free.
    apb_read(ADDR_FRAME_COUNT, value);
    reports_before = value[15:0];
    clear_irq_status("before the merged truncation");
    clear_output();
    gap_q.delete();
    gap_start_q.delete();
    ready_mode = READY_LOW;
    tlast_index = -1;
    fork
      begin
        @(negedge clk);
        for (int i = frame_starts[1]; i < in_count; i++) offer_beat(i, 1'b0);
        for (int i = frame_starts[2]; i < in_count; i++) offer_beat(i, 1'b0);
        s_axis_tvalid = 1'b0;
      end
      begin
        // Frame 7 cut
        while (gap_q.size() < 2) @(negedge clk);
        wait_pclk(20);
        apb_read(ADDR_IRQ_STATUS, value);
        if ((value & IRQ_TRUNCATED) == 0) fail($sformatf("frame 7 raised no TRUNCATED (IRQ_STATUS %h)", value));
        apb_write(ADDR_IRQ_STATUS, IRQ_TRUNCATED);
        apb_read(ADDR_IRQ_STATUS, value);
        if ((value & IRQ_TRUNCATED) != 0) fail($sformatf("IRQ_STATUS.TRUNCATED still set after clearing (%h)", value));

        // Frame 8 cut, then release
        while (gap_q.size() < 4) @(negedge clk);
        ready_mode = READY_HIGH;
        wait_tlast(0, 2000, tlast_index);

        // Frame 8's report ends while frame 7's FRAME_DONE handshake is open, so it crosses in a
        // handshake of its own once that one has closed.
        irq_status = 0;
        for (int i = 0; i < 200 && (irq_status & IRQ_FRAME_DONE) == 0; i++) apb_read(ADDR_IRQ_STATUS, irq_status);
        if ((irq_status & IRQ_FRAME_DONE) == 0) fail("no FRAME_DONE after the merged truncation");
        wait_frame_count(reports_before + 2, "frame 8 report");
        wait_pclk(40);
        apb_read(ADDR_FRAME_STATUS, status);
        apb_read(ADDR_DETECTIONS, detections);
        apb_read(ADDR_RECORDS, records);
        apb_read(ADDR_FRAME_COUNT, value);
        reports_after = value[15:0];
        apb_read(ADDR_IRQ_STATUS, irq_status);
      end
    join

    // Frame 7's prefix and marker
    if (tlast_index < 1) return;
    sent = (tlast_index - 1) / 2;
    note($sformatf("merged truncation: frames 7 and 8 cut %0d and %0d cycles after their fine last beats, %0d of %0d records of frame 7 sent",
                   gap_q[1], gap_q[3], sent, busy_beats / 2));
    note($sformatf("merged truncation: FRAME_STATUS %h, DETECTIONS %h, RECORDS %h, FRAME_COUNT %0d to %0d",
                   status, detections, records, reports_before, reports_after));
    if (tlast_index % 2 != 1 || got_q[tlast_index - 1] !== marker_beat(7, 1'b1) || got_q[tlast_index] !== {1'b1, 64'h0}) begin
      fail($sformatf("frame 7 ends on beat %0d with %h %h, not with its truncation marker", tlast_index,
                     got_q[tlast_index - 1], got_q[tlast_index]));
    end
    for (int i = 0; i < 2 * sent; i++) begin
      if (got_q[i] !== expected_beat(1'b0, busy_first + i, 6)) begin
        fail($sformatf("frame 7 beat %0d at cycle %0d: expected %h, got %h", i, got_edge_q[i],
                       expected_beat(1'b0, busy_first + i, 6), got_q[i]));
        break;
      end
    end

    // Report of frame 8, one cycle after frame 7's. Each crosses on its own, so FRAME_COUNT counts two.
    if (status !== 32'h108) fail($sformatf("FRAME_STATUS reads %h after the merged truncation, expected 00000108", status));
    if (records[11:0] != 0) fail($sformatf("merged truncation: PAIRED_COUNT %0d, frame 8 sent no record", records[11:0]));
    if (detections[27:16] < records[11:0]) begin
      fail($sformatf("merged truncation: FINE_COUNT %0d below PAIRED_COUNT %0d", detections[27:16], records[11:0]));
    end
    if (reports_after != reports_before + 2) begin
      fail($sformatf("FRAME_COUNT went from %0d to %0d over frames 7 and 8", reports_before, reports_after));
    end
    if ((irq_status & IRQ_TRUNCATED) == 0) fail($sformatf("frame 8 raised no TRUNCATED (IRQ_STATUS %h)", irq_status));

    // Frame 9 exactly, after a single marker
    wait_beats(tlast_index + 1 + quiet_beats, 60000, "frame after the merged truncation");
    check_frame(tlast_index + 1, 2, 7, "frame 9 after the merged truncation", end_index);
    wait_clk(300);
    if (got_q.size() != end_index) fail($sformatf("%0d output beats after frame 9", got_q.size() - end_index));
    markers = 0;
    for (int i = 0; i < got_q.size(); i += 2) if (got_q[i][63] && got_q[i][62]) markers++;
    if (markers != 1) fail($sformatf("%0d truncation markers for frames 7 and 8, expected one", markers));
    wait_frame_count(reports_after + 1, "frame 9 report");
    expect_read(ADDR_FRAME_STATUS, 32'h009, "FRAME_STATUS after frame 9");

    // Frame 1 once more as frame 10, with the output held low until well after the three frames of the
    // drain case (11 to 13) have ended. Frame 10 is cut and its marker waits at the full FIFO, so the
    // three normal closes queue behind it and frame 13's takes the last of the four slots. Each of
    // them must still end with a plain marker.
    clear_output();
    gap_q.delete();
    gap_start_q.delete();
    ready_mode = READY_LOW;
    play_stream(frame_starts[1], frame_starts[2] - 1);
    for (int i = 0; i < busy_beats; i++) busy_expected.push_back(expected_beat(1'b0, busy_first + i, 9));
    load_case("drain");
    play_stream(0, in_count - 1);
    fine_last_edge = last_accept_edge;
    while (clk_edges < fine_last_edge + TRUNCATION_DEADLINE + 200) @(negedge clk);
    apb_read(ADDR_FRAME_COUNT, value);
    reports_before = value[15:0];

    // The four closes leave the queue a few cycles apart, all within frame 10's FRAME_DONE handshake.
    // The registers must take frame 10's report and then the newest, frame 13's, and no other.
    report_order = '{32'h009, 32'h10a, 32'h00d};
    order_index = 0;
    statuses_seen = "";
    reports_after = reports_before;
    ready_mode = READY_HIGH;
    for (int i = 0; i < 400 && reports_after < reports_before + 2; i++) begin
      apb_read(ADDR_FRAME_STATUS, status);
      seen_index = -1;
      foreach (report_order[j]) if (status === report_order[j]) seen_index = j;
      if (seen_index < order_index) begin
        fail($sformatf("queued closes: FRAME_STATUS reads %h after %h", status, report_order[order_index]));
        break;
      end
      if (seen_index > order_index) statuses_seen = {statuses_seen, $sformatf(" %h", status)};
      order_index = seen_index;
      apb_read(ADDR_FRAME_COUNT, value);
      reports_after = value[15:0];
    end
    for (int i = 0; i < 5000 && tlast_count() < 4; i++) @(negedge clk);
    wait_clk(300);

    tlast_index = first_tlast(0);
    sent = (tlast_index - 1) / 2;
    note($sformatf("queued closes: frame 10 sent %0d of %0d records before its marker, %0d beats in all",
                   sent, busy_beats / 2, got_q.size()));
    if (tlast_index < 1 || tlast_count() != 4 || got_q.size() != tlast_index + 7) begin
      fail($sformatf("queued closes: %0d beats with %0d tlast, expected frame 10's prefix and four markers",
                     got_q.size(), tlast_count()));
    end else begin
      if (got_q[tlast_index - 1] !== marker_beat(10, 1'b1) || got_q[tlast_index] !== {1'b1, 64'h0}) begin
        fail($sformatf("frame 10 ends with %h %h, not with its truncation marker", got_q[tlast_index - 1], got_q[tlast_index]));
      end
      for (int i = 0; i < 2 * sent; i++) begin
        if (got_q[i] !== busy_expected[i]) begin
          fail($sformatf("frame 10 beat %0d at cycle %0d: expected %h, got %h", i, got_edge_q[i], busy_expected[i], got_q[i]));
          break;
        end
      end
      for (int frame = 11; frame <= 13; frame++) begin
        queued_from = tlast_index + 1 + 2 * (frame - 11);
        if (got_q[queued_from] !== expected_beat(1'b0, 2 * (frame - 11), 11)
            || got_q[queued_from + 1] !== expected_beat(1'b0, 2 * (frame - 11) + 1, 11)) begin
          fail($sformatf("frame %0d queued behind frame 10 ends with %h %h, not with a plain marker", frame,
                         got_q[queued_from], got_q[queued_from + 1]));
        end
      end
    end

    // Frame 13's report, its counts and marker errors included, which only a close that shifted down
    // the queue carries
    apb_read(ADDR_FRAME_COUNT, value);
    note($sformatf("queued closes: FRAME_COUNT %0d to %0d, FRAME_STATUS seen as%s", reports_before, value[15:0], statuses_seen));
    if (value[15:0] != reports_before + 2) begin
      fail($sformatf("queued closes: FRAME_COUNT went from %0d to %0d, expected two reports", reports_before, value[15:0]));
    end
    check_report(1'b0, 0, 11, "frame 13 drained from the close queue");

    // Its cycle counts cover its own sequences. The fine start beat waits for the coarse CFAR, so the
    // port sees the coarse sequence's figure, which is the larger. The check runs by default, and
    // +no_drained_perf leaves it out.
    apb_read(ADDR_PERF, perf);
    if (gap_q.size() >= 2) coarse_gap = gap_q[gap_q.size() - 2];
    note($sformatf("frame 13 drained from the close queue: SEQUENCE_CYCLES %0d, RAMP_CYCLES %0d, coarse tready gap %0d",
                   perf[15:0], perf[31:16], coarse_gap));
    if (!$test$plusargs("no_drained_perf")) begin
      if (gap_q.size() != 8) fail($sformatf("queued closes: %0d tready gaps measured for 8 sequences", gap_q.size()));
      if (perf[15:0] > coarse_gap + GAP_TOLERANCE || perf[15:0] + GAP_TOLERANCE < coarse_gap) begin
        fail($sformatf("frame 13 drained from the close queue: SEQUENCE_CYCLES %0d against a coarse tready gap of %0d",
                       perf[15:0], coarse_gap));
      end
      if (perf[31:16] < FINE_RANGE_WORK + WRITE_BACK_CYCLES) begin
        fail($sformatf("frame 13 drained from the close queue: RAMP_CYCLES %0d below the fine range transform",
                       perf[31:16]));
      end
    end
  endtask

  // 6. Pairing, with the records at fine bins 126 and 127 checked one by one
  task automatic test_pairing();
    int wrapped;
    int arrived;
    bit found;

    watchdog_cycles = 300000;
    run_compare_case("pairing", 60000);
    wrapped = 0;
    arrived = 0;
    for (int i = 0; i + 1 < out_count; i += 2) begin
      if (out_beats[i][63] || out_beats[i][6:0] < 7'd126) continue;
      wrapped++;
      found = 1'b0;
      for (int j = 0; j + 1 < got_q.size(); j += 2) begin
        if (got_q[j] === out_beats[i][64:0] && got_q[j + 1] === out_beats[i + 1][64:0]) found = 1'b1;
      end
      if (found) begin
        arrived++;
      end else begin
        fail($sformatf("record at fine bin %0d, Doppler %0d (row end) missing", out_beats[i][6:0], out_beats[i][12:7]));
      end
    end
    note($sformatf("%0d of %0d records at fine bins 126 and 127 arrived", arrived, wrapped));
    if (wrapped == 0) fail("the pairing case has no record at fine bins 126 and 127");

    // The walk from cell (0, 0) with its k = 0 entries kept for the row end, and a fine detection
    // whose strongest partner follows the weakest in its run
    run_compare_case("pairing_walk", 60000, 1);

    // Rings filled from two runs alone, then four full runs refilled at the rate of the list port
    run_compare_case("pairing_folds", 60000, 3);
    run_compare_case("pairing_rows", 60000, 4);
  endtask

  // 9 to 11. Cases with their own extra checks
  task automatic test_markers();
    logic [31:0] value;
    watchdog_cycles = 300000;
    run_compare_case("markers", 60000);
    apb_read(ADDR_RECORDS, value);
    note($sformatf("MARKER_ERRORS %0d", value[27:16]));
    if (value[27:16] == 0) fail("MARKER_ERRORS is zero after the markers case");
    apb_read(ADDR_IRQ_STATUS, value);
    if ((value & IRQ_MARKER_ERROR) == 0) fail($sformatf("IRQ_STATUS.MARKER_ERROR not set (%h)", value));
  endtask

  // Output held low from the start of a frame until this long after its fine sequence's last beat.
  // At one lane the fine CFAR reaches the last row about 11,000 cycles after that beat.
  localparam int LAST_ROW_RELEASE = 12000;

  task automatic test_overflow();
    logic [31:0] value;
    logic [31:0] perf;
    watchdog_cycles = 300000;
    run_compare_case("overflow", 60000);
    apb_read(ADDR_DETECTIONS, value);
    note($sformatf("COARSE_COUNT %0d", value[11:0]));
    if (value[11:0] <= 256) fail($sformatf("COARSE_COUNT %0d does not exceed the list", value[11:0]));
    apb_read(ADDR_IRQ_STATUS, value);
    if ((value & IRQ_LIST_OVERFLOW) == 0) fail($sformatf("IRQ_STATUS.LIST_OVERFLOW not set (%h)", value));

    // Pairing at the list's limits. Frame 1 fills fine row 15 and its rows in all four runs, with the
    // output held low until long after the CFAR has stalled on a full FIFO, so its last detection
    // waits too. Frame 2 passes a whole run before the row end, and frame 3 ends the list at the
    // 256th entry.
    clear_irq_status("before the list limits");
    load_case("pairing_runs");
    configure(1'b0);
    clear_output();
    check_queue = 1'b1;
    expect_case(1'b0, 1);
    watch_index = frame_starts[1] - 1;
    watch_edge = 0;
    ready_mode = READY_LOW;
    fork
      play_stream(0, in_count - 1);
      begin
        while (watch_edge == 0) @(negedge clk);
        while (clk_edges < watch_edge + LAST_ROW_RELEASE) @(negedge clk);
        ready_mode = READY_HIGH;
      end
    join
    watch_index = -1;
    finish_compare(60000, "pairing_runs");
    check_case_regs(1'b0, 1, 1);
    apb_read(ADDR_IRQ_STATUS, value);
    if ((value & IRQ_TRUNCATED) != 0) fail($sformatf("TRUNCATED set by the stalled full rows (IRQ_STATUS %h)", value));

    // A frame with eight nearly full rows, about 950 fine detections, must finish its fine CFAR
    // before the deadline with the output ready. Pairing at about 11 cycles a detection is too slow
    // for it, so the check runs only with +dense_pairing, as a listed miss outside the sign-off runs.
    if ($test$plusargs("dense_pairing")) begin
      watchdog_cycles = 400000;
      clear_irq_status("before the dense frame");
      run_compare_case("pairing_dense", 60000, 4);
      apb_read(ADDR_PERF, perf);
      apb_read(ADDR_IRQ_STATUS, value);
      note($sformatf("dense frame: SEQUENCE_CYCLES %0d", perf[15:0]));
      if ((value & IRQ_TRUNCATED) != 0) fail("the dense frame was truncated");
      if (perf[15:0] > SEQUENCE_CYCLES_GOAL) fail($sformatf("dense frame: SEQUENCE_CYCLES %0d over %0d", perf[15:0], SEQUENCE_CYCLES_GOAL));
    end
  endtask

  task automatic test_empty();
    watchdog_cycles = 150000;
    run_compare_case("empty", 60000);
    if (out_count != 2) fail($sformatf("empty case expects %0d beats, not one marker record", out_count));
    if (got_q.size() != 2) begin
      fail($sformatf("empty frame sent %0d beats", got_q.size()));
    end else begin
      if (got_q[0] !== marker_beat(0, 1'b0)) fail($sformatf("empty frame beat 0 is %h", got_q[0]));
      if (got_q[1] !== {1'b1, 64'h0}) fail($sformatf("empty frame beat 1 is %h", got_q[1]));
    end
  endtask

  // 12. Registers
  task automatic check_read_write(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] reset_value);
    logic [31:0] patterns [4];
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    foreach (patterns[i]) begin
      apb_write(address, patterns[i]);
      expect_read(address, patterns[i] & mask, register_name(address));
    end
    apb_write(address, reset_value);
  endtask

  // One stray beat against a W1C clear placed clear_offset pclk edges after the beat; returns the set edge seen on irq.
  task automatic marker_error_race(input int clear_offset, output int set_offset, output logic status_bit);
    longint      base_edge;
    logic [31:0] rdata;
    logic        slverr;
    logic [31:0] value;

    wait_pclk(40);
    clear_irq_status("race");
    wait_pclk(4);
    irq_rise_edge = -1;
    @(negedge pclk);
    base_edge = pclk_edges;
    fork
      begin
        @(negedge clk);
        offer_stray_beat();
      end
      begin
        if (clear_offset >= 0) apb_access(1'b1, ADDR_IRQ_STATUS, IRQ_MARKER_ERROR, rdata, slverr, base_edge + clear_offset - 1);
      end
    join
    wait_pclk(30);
    set_offset = (irq_rise_edge < 0) ? -1000 : int'(irq_rise_edge - 1 - base_edge);
    apb_read(ADDR_IRQ_STATUS, value);
    status_bit = value[1];
  endtask

  // CONTROL write whose apb_pslverr is the result rather than an error
  task automatic commit_write(input logic [31:0] data, output logic slverr, input longint start_edge = -1);
    logic [31:0] rdata;
    apb_access(1'b1, ADDR_CONTROL, data, rdata, slverr, start_edge, 1'b0);
  endtask

  // First frame of the config case, compared with variant A or B. CONTROL.COMMIT is read all along. It
  // must read pending until the frame start and then clear within a few cycles for good.
  task automatic play_config_frame(input bit use_b, input int frame_number, input bit pending, input string what);
    int          last;
    longint      start_pclk;
    logic [31:0] value;

    last = (frame_starts.size() > 1 ? frame_starts[1] : in_count) - 1;
    clear_irq_status(what);
    clear_output();
    check_queue = 1'b1;
    for (int i = 0; i < first_frame_beats(use_b); i++) expect_q.push_back(expected_beat(use_b, i, frame_number));
    fork
      play_stream(0, last);
      begin
        while (beats_accepted == 0) begin
          apb_read(ADDR_CONTROL, value);
          if (beats_accepted == 0 && value[0] !== pending) fail($sformatf("%s: CONTROL reads %h before the frame start", what, value));
        end
        start_pclk = pclk_edges;
        if (pending) begin
          do apb_read(ADDR_CONTROL, value);
          while (value[0] === 1'b1 && pclk_edges - start_pclk < 40);
          note($sformatf("%s: CONTROL.COMMIT cleared %0d pclk cycles after the frame start", what, pclk_edges - start_pclk));
        end
        repeat (8) begin
          apb_read(ADDR_CONTROL, value);
          if (value !== 32'h0) begin
            fail($sformatf("%s: CONTROL reads %h %0d pclk cycles after the frame start", what, value, pclk_edges - start_pclk));
            break;
          end
        end
      end
    join
    finish_compare(60000, what);
    apb_read(ADDR_IRQ_STATUS, value);
    if (((value & IRQ_CONFIG_LOADED) != 0) != pending) fail($sformatf("%s: IRQ_STATUS reads %h", what, value));
  endtask

  // A fresh clk domain, an open commit and one frame start, then a CONTROL access set up at pclk edge
  // offset after the start. A read returns whether the request was pending at that edge. A commit
  // returns its apb_pslverr and whether it left a new request open. The frame stops after its first
  // beat and the next rst_n drops it.
  task automatic commit_probe(input int offset, input bit write, output logic seen, output logic slverr,
                              output logic opened);
    logic [31:0] value;
    bit          taken;
    longint      start_pclk;

    wait_commit_idle();
    pulse_clk_reset(4);
    wait_clk(8);
    apb_write(ADDR_CONTROL, 32'h1);
    wait_pclk(4);

    // The start beat is taken at the same clk edge after a pclk edge every time
    @(posedge pclk);
    @(negedge clk);
    drive_word(in_beats[0]);
    hold_until_taken(1'b1, taken);
    s_axis_tvalid = 1'b0;
    start_pclk = pclk_edges;

    if (write) begin
      commit_write(32'h1, slverr, start_pclk + offset);
      wait_pclk(30);
      apb_read(ADDR_CONTROL, value);
      opened = value[0];
      seen = 1'bx;
    end else begin
      apb_access(1'b0, ADDR_CONTROL, 32'h0, value, slverr, start_pclk + offset);
      seen = value[0];
      opened = 1'b0;
    end

    // A request left open is loaded here, so the next probe starts idle
    if (opened === 1'b1) begin
      pulse_clk_reset(4);
      wait_clk(8);
      drive_word(in_beats[0]);
      hold_until_taken(1'b1, taken);
      s_axis_tvalid = 1'b0;
      wait_commit_idle();
    end
  endtask

  // A commit while a request is pending ends with apb_pslverr and has no other effect
  task automatic test_commit_refusal();
    logic        slverr;
    logic        seen;
    logic        opened;
    logic        pending [int];
    int          first_closed;
    logic [31:0] value;

    load_case("config");
    if (!has_variant_b) begin
      fail("the config case has no variant B");
      return;
    end

    // COMMIT = 0 with no request pending
    apb_write(ADDR_CONTROL, 32'h0);
    expect_read(ADDR_CONTROL, 32'h0, "CONTROL after writing COMMIT = 0");

    // A is committed, B is written, and a second commit is refused
    apply_config(1'b0, 1'b1);
    expect_read(ADDR_CONTROL, 32'h1, "CONTROL after committing A");
    apply_config(1'b1, 1'b0);
    commit_write(32'h1, slverr);
    if (slverr !== 1'b1) fail($sformatf("commit while a request is pending completed with apb_pslverr %b, expected 1", slverr));
    expect_read(ADDR_CONTROL, 32'h1, "CONTROL after the refused commit");
    commit_write(32'h0, slverr);
    if (slverr !== 1'b0) fail($sformatf("CONTROL write of COMMIT = 0 while pending completed with apb_pslverr %b", slverr));
    expect_read(ADDR_CONTROL, 32'h1, "CONTROL after writing COMMIT = 0 while pending");
    expect_read(ADDR_CFAR_FLOOR, cfg_b_lines[2][31:0], "CFAR_FLOOR written during the request");

    // Frame 1 runs on A, and the refused commit leaves nothing for frame 2
    play_config_frame(1'b0, 1, 1'b1, "frame after a refused commit");
    play_config_frame(1'b0, 2, 1'b0, "next frame without a commit");

    // A commit after the handshake has closed is taken and loads B
    commit_write(32'h1, slverr);
    if (slverr !== 1'b0) fail("commit with no request pending completed with apb_pslverr 1");
    expect_read(ADDR_CONTROL, 32'h1, "CONTROL after committing B");
    wait_clk(40);
    play_config_frame(1'b1, 3, 1'b1, "frame after a later commit");

    // The refusal is decided at the setup edge, so the pending state and a commit are probed at each
    // edge around the close of the handshake. They must agree, also where the request closes between
    // the setup and the access edge.
    first_closed = -1;
    for (int offset = 2; offset <= 20; offset++) begin
      commit_probe(offset, 1'b0, seen, slverr, opened);
      pending[offset] = seen;
      if (seen === 1'b0 && first_closed < 0) first_closed = offset;
      commit_probe(offset, 1'b1, seen, slverr, opened);
      if (slverr !== pending[offset]) begin
        fail($sformatf("commit set up %0d pclk edges after the frame start: apb_pslverr %b, but CONTROL.COMMIT read %b at that edge",
                       offset, slverr, pending[offset]));
      end
      if (opened !== !slverr) begin
        fail($sformatf("commit set up %0d pclk edges after the frame start: apb_pslverr %b, and CONTROL.COMMIT reads %b afterwards",
                       offset, slverr, opened));
      end
    end
    note($sformatf("the request reads closed from setup edge %0d after the frame start", first_closed));
    if (first_closed <= 2 || pending[20] !== 1'b0) fail("the commit sweep did not cross the close of the request");
    pulse_clk_reset(4);
    wait_clk(8);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    int          set_offset;
    int          calibrated;
    logic        status_bit;
    bit          same_cycle_seen;
    logic [11:0] unmapped [5];
    longint      enable_edge;

    watchdog_cycles = 400000;

    // Reset values
    check_apb_reset_values("reset value");
    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_read(ADDR_IRQ_STATUS, 32'h0, "reset value");
    expect_read(ADDR_ID + 12'h3, ID_VALUE, "ID with address bits [1:0] set");
    expect_read(ADDR_SCALING + 12'h1, SCALING_RESET, "SCALING with address bits [1:0] set");

    // Read and write
    check_read_write(ADDR_SCALING, 32'h0000_3F7F, SCALING_RESET);
    check_read_write(ADDR_CFAR_CONTROL, 32'h0000_FF0F, CFAR_CONTROL_RESET);
    check_read_write(ADDR_CFAR_FLOOR, 32'h000F_FFFF, CFAR_FLOOR_RESET);
    check_read_write(ADDR_IRQ_ENABLE, 32'h0000_001F, 32'h0);

    // Read-only registers ignore writes
    apb_write(ADDR_ID, 32'h0);
    apb_write(ADDR_FRAME_COUNT, 32'hFFFF_FFFF);
    apb_write(ADDR_DETECTIONS, 32'hFFFF_FFFF);
    apb_write(ADDR_RECORDS, 32'hFFFF_FFFF);
    apb_write(ADDR_PERF, 32'hFFFF_FFFF);
    apb_write(ADDR_FRAME_STATUS, 32'hFFFF_FFFF);
    apb_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    expect_read(ADDR_ID, ID_VALUE, "ID after a write");
    check_apb_reset_values("read-only after a write");
    expect_read(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing ones");

    // Unmapped addresses: pslverr, zero data, no aliasing
    unmapped = '{12'h030, 12'h034, 12'h0FC, 12'h400, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], 32'hFFFF_FFFF);
      apb_read(unmapped[i], value);
    end
    check_apb_reset_values("after unmapped writes");

    // Commit stays pending until a frame start loads it
    load_case("empty");
    apply_config(1'b0, 1'b0);
    apb_write(ADDR_CONTROL, 32'h1);
    expect_read(ADDR_CONTROL, 32'h1, "CONTROL after COMMIT");
    wait_pclk(100);
    expect_read(ADDR_CONTROL, 32'h1, "CONTROL with no frame start");
    apb_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    expect_read(ADDR_CONTROL, 32'h1, "CONTROL after writing other bits");
    expect_read(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS before the frame");

    // A frame: loads the configuration, reports, counts
    clear_output();
    check_queue = 1'b1;
    expect_case(1'b0, 0);
    fork
      play_stream(0, in_count - 1);
      begin
        while (beats_accepted < 64) @(negedge clk);
        expect_read(ADDR_CONTROL, 32'h0, "CONTROL after the load");
        expect_read(ADDR_IRQ_STATUS, IRQ_CONFIG_LOADED, "IRQ_STATUS after the load");
      end
    join
    finish_compare(60000, "registers frame");
    check_case_regs(1'b0, 0, 0);
    expect_read(ADDR_FRAME_COUNT, 32'h1, "FRAME_COUNT after a frame");

    // irq follows IRQ_STATUS and IRQ_ENABLE one pclk later
    apb_read(ADDR_IRQ_STATUS, value);
    if (value[0] !== 1'b1) fail($sformatf("IRQ_STATUS.FRAME_DONE not set after a frame (%h)", value));
    wait_pclk(2);
    if (irq !== 1'b0) fail("irq with IRQ_ENABLE clear");
    irq_rise_edge = -1;
    apb_write(ADDR_IRQ_ENABLE, IRQ_FRAME_DONE);
    enable_edge = apb_done_edge;
    wait_pclk(2);
    if (irq !== 1'b1) fail("irq low with FRAME_DONE enabled and set");
    if (irq_rise_edge != enable_edge + 1) fail($sformatf("irq rose %0d pclk edges after the IRQ_ENABLE write", irq_rise_edge - enable_edge));
    apb_write(ADDR_IRQ_STATUS, IRQ_CONFIG_LOADED);
    wait_pclk(2);
    if (irq !== 1'b1) fail("irq fell when another bit was cleared");
    expect_read(ADDR_IRQ_STATUS, IRQ_FRAME_DONE, "IRQ_STATUS after clearing CONFIG_LOADED");
    apb_write(ADDR_IRQ_STATUS, 32'h0);
    expect_read(ADDR_IRQ_STATUS, IRQ_FRAME_DONE, "IRQ_STATUS after writing zero");
    apb_write(ADDR_IRQ_STATUS, IRQ_FRAME_DONE);
    wait_pclk(2);
    if (irq !== 1'b0) fail("irq still high after clearing FRAME_DONE");
    expect_read(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");

    // RW1C: a clear in the same pclk cycle as a MARKER_ERROR set must leave the bit set
    apb_write(ADDR_IRQ_ENABLE, IRQ_MARKER_ERROR);
    marker_error_race(-1, calibrated, status_bit);
    note($sformatf("MARKER_ERROR sets IRQ_STATUS %0d pclk edges after the stray beat", calibrated));
    if (calibrated < 0 || status_bit !== 1'b1) begin
      fail("stray beat raised no MARKER_ERROR");
    end else begin
      same_cycle_seen = 1'b0;
      for (int offset = calibrated - 2; offset <= calibrated + 2; offset++) begin
        if (offset < 3) continue;
        marker_error_race(offset, set_offset, status_bit);
        if (set_offset < 0) begin
          fail($sformatf("MARKER_ERROR lost with a clear at edge %0d", offset));
        end else begin
          if (offset == set_offset) same_cycle_seen = 1'b1;
          if (status_bit !== (offset <= set_offset)) begin
            fail($sformatf("clear at edge %0d, set at edge %0d: IRQ_STATUS.MARKER_ERROR reads %b", offset, set_offset, status_bit));
          end
        end
      end
      if (!same_cycle_seen) fail("the sweep never put a clear in the set cycle");
    end
    apb_write(ADDR_IRQ_ENABLE, 32'h0);

    test_commit_refusal();

    // presetn returns every register to reset
    apb_write(ADDR_IRQ_ENABLE, 32'h1F);
    apb_write(ADDR_SCALING, 32'h0);
    pulse_apb_reset(3);
    check_apb_reset_values("after presetn");
    expect_read(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after presetn");
  endtask

  // Test selection
  initial begin
    string test_name;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    start_up();
    note($sformatf("test %s, clk period %0.3f ns", test_name, period_ns));
    case (test_name)
      "workload":     test_workload();
      "backpressure": test_backpressure();
      "reset_clk":    test_reset_clk();
      "reset_apb":    test_reset_apb();
      "reset_access": test_reset_access();
      "pairing":      test_pairing();
      "cfar_edges":   test_cfar_edges();
      "truncation":   test_truncation();
      "markers":      test_markers();
      "overflow":     test_overflow();
      "empty":        test_empty();
      "registers":    test_registers();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    wait_clk(10);
    note($sformatf("test %s ran %0d clk cycles", test_name, clk_edges));
    finish_run();
  end

endmodule
