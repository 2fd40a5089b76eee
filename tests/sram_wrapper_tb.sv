// Unit testbench of both SRAM wrapper sizes against a reference memory
`timescale 1ns/1ps

module sram_wrapper_tb;

  localparam int UNITS = 2;
  localparam int MAX_MISMATCHES = 10;
  localparam int RANDOM_CYCLES = 6000;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.25 clk = ~clk;

  initial begin
    #2ms;
    $display("SRAM watchdog expired at cycle %0d", cycle);
    $display("SRAM BENCH FAIL");
    $fatal(1, "watchdog");
  end

  // Options
  bit drive_flops;
  bit gated_clocks;

  // Wrapper ports, unit 0 is rsp_sram_512x32 and unit 1 is rsp_sram_256x32
  typedef struct packed {
    logic        wr_en;
    logic [8:0]  wr_addr;
    logic [31:0] wr_data;
    logic        rd_en;
    logic [8:0]  rd_addr;
  } request_t;

  // The tasks choose the requests in the low clock phase. With +drive=flops
  // they reach the wrappers through registers loaded at the next rising edge,
  // as from the chip's own flops, so every request is applied a cycle later.
  // rst_n is driven directly in both modes, so with flops a read chosen just
  // before a reset is applied during it.
  request_t [UNITS-1:0]   chosen = '0;
  request_t [UNITS-1:0]   registered = '0;
  request_t [UNITS-1:0]   applied;
  wire  [UNITS-1:0][31:0] rd_data;

  always @(posedge clk) registered <= chosen;

  assign applied = drive_flops ? registered : chosen;

  rsp_sram_512x32 u_sram_512 (
    .clk     (clk),
    .rst_n   (rst_n),
    .wr_en   (applied[0].wr_en),
    .wr_addr (applied[0].wr_addr),
    .wr_data (applied[0].wr_data),
    .rd_en   (applied[0].rd_en),
    .rd_addr (applied[0].rd_addr),
    .rd_data (rd_data[0])
  );

  rsp_sram_256x32 u_sram_256 (
    .clk     (clk),
    .rst_n   (rst_n),
    .wr_en   (applied[1].wr_en),
    .wr_addr (applied[1].wr_addr[7:0]),
    .wr_data (applied[1].wr_data),
    .rd_en   (applied[1].rd_en),
    .rd_addr (applied[1].rd_addr[7:0]),
    .rd_data (rd_data[1])
  );

  function automatic int depth(int unit);
    return unit == 0 ? 512 : 256;
  endfunction

  function automatic string module_name(int unit);
    return $sformatf("rsp_sram_%0dx32", depth(unit));
  endfunction

  // Reference model
  logic [31:0] ref_mem       [UNITS][512];
  bit          written       [UNITS][512];
  logic [8:0]  written_addr  [UNITS][512];
  int          written_count [UNITS];
  bit          pending       [UNITS];
  logic [31:0] pending_data  [UNITS];
  bit          judged        [UNITS];
  logic [31:0] expected      [UNITS];
  int          reads [UNITS], writes [UNITS], checks [UNITS];
  int          cycle, mismatches;

  always @(posedge clk) begin
    cycle++;
    for (int unit = 0; unit < UNITS; unit++) begin
      request_t request;
      request = applied[unit];
      if (pending[unit]) begin
        expected[unit] = pending_data[unit];
        judged[unit] = 1'b1;
      end
      pending[unit] = rst_n && request.rd_en;
      if (request.rd_en) begin
        pending_data[unit] = ref_mem[unit][request.rd_addr];
        reads[unit]++;
      end
      if (request.wr_en) begin
        ref_mem[unit][request.wr_addr] = request.wr_data;
        writes[unit]++;
      end
    end
  end

  // A read in flight is lost to the reset, and rd_data keeps the word of the
  // last read that completed, so it is judged through the reset too.
  always @(negedge rst_n) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      pending[unit] = 1'b0;
    end
  end

  // Macro clock edges
  // Edges are counted from time zero. The enables stay low until the reset is
  // first released, so a gated pin has no earlier edge. The free-running kit
  // pulses both pins in every cycle, so the counts are judged only with
  // +gated_clocks. A gated clock that rose after the request registers had
  // switched would show here as an edge at an idle port.
  wire [UNITS-1:0] write_clock = {u_sram_256.u_macro.clk0, u_sram_512.u_macro.clk0};
  wire [UNITS-1:0] read_clock = {u_sram_256.u_macro.clk1, u_sram_512.u_macro.clk1};
  wire [UNITS-1:0] write_select = ~{u_sram_256.u_macro.csb0 | u_sram_256.u_macro.web0,
                                    u_sram_512.u_macro.csb0 | u_sram_512.u_macro.web0};
  wire [UNITS-1:0] read_select = ~{u_sram_256.u_macro.csb1, u_sram_512.u_macro.csb1};
  int              write_edges [UNITS], read_edges [UNITS], idle_edges [UNITS];

  function automatic void idle_edge(int unit, string pins);
    idle_edges[unit]++;
    if (gated_clocks && idle_edges[unit] <= 3)
      $display("SRAM EDGE MISMATCH at %0.2f ns %s %s", $realtime, module_name(unit), pins);
  endfunction

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_edges
    always @(posedge write_clock[unit]) begin
      write_edges[unit]++;
      if (write_select[unit] !== 1'b1) idle_edge(unit, "clk0 rose with csb0 or web0 high");
    end

    always @(posedge read_clock[unit]) begin
      read_edges[unit]++;
      if (read_select[unit] !== 1'b1) idle_edge(unit, "clk1 rose with csb1 high");
    end
  end

  // Random numbers
  // A local xorshift gives the same traffic in both simulators for one seed.
  int unsigned random_state = 32'h1;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int bound);
    return int'(random_word() % bound);
  endfunction

  function automatic int random_written(int unit);
    return int'(written_addr[unit][random_below(written_count[unit])]);
  endfunction

  function automatic int random_other(int unit, int avoid);
    int address;
    do address = random_below(depth(unit)); while (address == avoid);
    return address;
  endfunction

  // Stimulus
  // A word counts as written once its write is chosen, because reads chosen
  // later are applied later in both modes.
  function automatic void write(int unit, int address);
    if (chosen[unit].rd_en && int'(chosen[unit].rd_addr) == address)
      $fatal(1, "bench error: read and write of %0d together", address);
    chosen[unit].wr_en = 1'b1;
    chosen[unit].wr_addr = 9'(address);
    chosen[unit].wr_data = random_word();
    if (!written[unit][address]) begin
      written[unit][address] = 1'b1;
      written_addr[unit][written_count[unit]] = 9'(address);
      written_count[unit]++;
    end
  endfunction

  function automatic void read(int unit, int address);
    if (!written[unit][address])
      $fatal(1, "bench error: read of unwritten word %0d", address);
    if (chosen[unit].wr_en && int'(chosen[unit].wr_addr) == address)
      $fatal(1, "bench error: read and write of %0d together", address);
    chosen[unit].rd_en = 1'b1;
    chosen[unit].rd_addr = 9'(address);
  endfunction

  task automatic finish_bench();
    for (int unit = 0; unit < UNITS; unit++) begin
      $display("SRAM %s: %0d writes, %0d reads, %0d cycles judged",
               module_name(unit), writes[unit], reads[unit], checks[unit]);
      $display("SRAM edges unit %0d: clk0 %0d of %0d writes, clk1 %0d of %0d reads, %0d at idle ports",
               unit, write_edges[unit], writes[unit], read_edges[unit], reads[unit],
               idle_edges[unit]);
      if (gated_clocks && (write_edges[unit] != writes[unit] || read_edges[unit] != reads[unit]
                           || idle_edges[unit] != 0)) begin
        mismatches++;
        $display("SRAM EDGE MISMATCH %s", module_name(unit));
      end
    end

    // The else is needed because a Verilator model runs on past $finish.
    if (mismatches == 0 && checks[0] > 0 && checks[1] > 0) begin
      $display("SRAM BENCH PASS");
      $finish;
    end else begin
      $display("SRAM BENCH FAIL");
      $fatal(1, "%0d mismatches", mismatches);
    end
  endtask

  // Requests are chosen at the falling edge, away from the macro and gate
  // clocks. Each call applies the chosen requests at one rising edge, checks
  // rd_data and leaves the requests idle with fresh addresses and data.
  task automatic tick(int count = 1);
    repeat (count) begin
      @(negedge clk);
      for (int unit = 0; unit < UNITS; unit++) begin
        if (judged[unit]) begin
          checks[unit]++;
          if (rd_data[unit] !== expected[unit]) begin
            mismatches++;
            $display("SRAM MISMATCH cycle %0d %s expected %h actual %h",
                     cycle, module_name(unit), expected[unit], rd_data[unit]);
            if (mismatches >= MAX_MISMATCHES) finish_bench();
          end
        end
        chosen[unit].wr_en = 1'b0;
        chosen[unit].rd_en = 1'b0;
        chosen[unit].wr_addr = 9'(random_below(depth(unit)));
        chosen[unit].wr_data = random_word();
        chosen[unit].rd_addr = 9'(random_below(depth(unit)));
      end
    end
  endtask

  // One cycle of random traffic. Reads favour the word written in the cycle
  // before, and writes favour a few words at each end of the range.
  int last_write [UNITS] = '{-1, -1};

  task automatic random_cycle(int write_percent, int read_percent);
    for (int unit = 0; unit < UNITS; unit++) begin
      int read_address;
      int write_address;
      read_address = -1;
      if (written_count[unit] > 0 && random_below(100) < read_percent) begin
        if (last_write[unit] >= 0 && random_below(3) == 0) read_address = last_write[unit];
        else read_address = random_written(unit);
        read(unit, read_address);
      end
      last_write[unit] = -1;
      if (random_below(100) < write_percent) begin
        if (random_below(2) == 0) write_address = random_other(unit, read_address);
        else begin
          do begin
            write_address = random_below(8);
            if (random_below(2) == 0) write_address = depth(unit) - 1 - write_address;
          end while (write_address == read_address);
        end
        write(unit, write_address);
        last_write[unit] = write_address;
      end
    end
    tick();
  endtask

  // Directed cases
  task automatic first_read_after_reset();
    for (int round = 0; round < 6; round++) begin
      int keep [UNITS];
      repeat (4) begin
        for (int unit = 0; unit < UNITS; unit++) write(unit, random_below(depth(unit)));
        tick();
      end
      for (int unit = 0; unit < UNITS; unit++) begin
        keep[unit] = random_written(unit);
        read(unit, random_written(unit));
      end
      tick();

      rst_n = 1'b0;
      tick(3 + round);
      rst_n = 1'b1;

      for (int unit = 0; unit < UNITS; unit++) begin
        read(unit, keep[unit]);
        write(unit, random_other(unit, keep[unit]));
      end
      tick(4);
    end
  endtask

  task automatic write_then_read(bit overlap);
    int previous [UNITS];
    for (int step = 0; step < 64; step++) begin
      for (int unit = 0; unit < UNITS; unit++) begin
        int address;
        address = step % 2 == 0 ? step % 4 / 2 : depth(unit) - 1 - step % 4 / 2;
        write(unit, address);
        if (overlap && step > 0) read(unit, previous[unit]);
        previous[unit] = address;
      end
      tick();
      if (!overlap) begin
        for (int unit = 0; unit < UNITS; unit++) read(unit, previous[unit]);
        tick();
      end
    end
    for (int unit = 0; unit < UNITS; unit++) read(unit, previous[unit]);
    tick(3);
  endtask

  // Reads on every cycle, some of them repeating the last address, and
  // optionally a write of another word beside each read
  task automatic read_every_cycle(int cycles, bit with_write);
    int address [UNITS];
    for (int unit = 0; unit < UNITS; unit++) address[unit] = random_written(unit);
    repeat (cycles) begin
      for (int unit = 0; unit < UNITS; unit++) begin
        if (random_below(4) != 0) address[unit] = random_written(unit);
        read(unit, address[unit]);
        if (with_write) write(unit, random_other(unit, address[unit]));
      end
      tick();
    end
    tick(2);
  endtask

  task automatic idle_gaps(int rounds);
    repeat (rounds) begin
      int address [UNITS];
      for (int unit = 0; unit < UNITS; unit++) read(unit, random_written(unit));
      tick(21 + random_below(181));
      for (int unit = 0; unit < UNITS; unit++) begin
        address[unit] = random_below(depth(unit));
        write(unit, address[unit]);
      end
      tick(21 + random_below(181));
      for (int unit = 0; unit < UNITS; unit++) read(unit, address[unit]);
      tick(21 + random_below(181));
    end
  endtask

  // Pulses of one cycle, of several cycles and within one low clock phase,
  // with reads still issued while the reset is asserted
  task automatic reset_in_traffic(int rounds);
    for (int round = 0; round < rounds; round++) begin
      repeat (10 + random_below(40)) random_cycle(50, 70);
      for (int unit = 0; unit < UNITS; unit++) read(unit, random_written(unit));
      tick();
      if (round % 3 == 2) begin
        #1.5 rst_n = 1'b0;
        #2 rst_n = 1'b1;
      end else begin
        rst_n = 1'b0;
        repeat (round % 3 == 0 ? 1 : 2 + random_below(6)) random_cycle(0, 60);
        rst_n = 1'b1;
      end
      repeat (10 + random_below(20)) random_cycle(50, 70);
    end
  endtask

  task automatic random_traffic(int cycles);
    int levels [5] = '{0, 10, 50, 90, 100};
    int write_percent;
    int read_percent;
    for (int count = 0; count < cycles; count++) begin
      if (count % 250 == 0) begin
        write_percent = levels[random_below(5)];
        read_percent = levels[random_below(5)];
      end
      random_cycle(write_percent, read_percent);
    end
    tick(2);
  endtask

  // Sequence
  initial begin
    int seed;
    string drive;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("drive=%s", drive)) drive = "direct";
    if (drive != "direct" && drive != "flops")
      $fatal(1, "bench error: unknown drive %s", drive);
    drive_flops = drive == "flops";
    gated_clocks = $test$plusargs("gated_clocks");
    random_state = 32'h9e3779b9 ^ seed;
    if (random_state == 0) random_state = 1;
    $display("SRAM bench seed %0d, %s drive", seed, drive);
    if (gated_clocks) $display("SRAM edge check of gated macro clocks");

    tick(5);
    rst_n = 1'b1;

    first_read_after_reset();
    write_then_read(1'b1);
    write_then_read(1'b0);
    read_every_cycle(400, 1'b1);
    read_every_cycle(500, 1'b0);
    idle_gaps(8);
    reset_in_traffic(12);
    random_traffic(RANDOM_CYCLES);

    // The registers hold back the last read by a cycle
    if (drive_flops) tick();
    finish_bench();
  end

endmodule
