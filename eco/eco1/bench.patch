diff --git a/design.json b/design.json
index 0e0ab90..0ea5582 100644
--- a/design.json
+++ b/design.json
@@ -50,7 +50,7 @@
       "+test=markers",
       "+test=overflow",
       "+test=empty",
-      "+test=registers"
+      "+test=registers +then=floors"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/tb/manakin_rsp_tb.sv b/tb/manakin_rsp_tb.sv
index 39097e9..dfbcca5 100644
--- a/tb/manakin_rsp_tb.sv
+++ b/tb/manakin_rsp_tb.sv
@@ -16,12 +16,14 @@ module manakin_rsp_tb;
   localparam logic [11:0] ADDR_RECORDS      = 12'h024;
   localparam logic [11:0] ADDR_PERF         = 12'h028;
   localparam logic [11:0] ADDR_FRAME_STATUS = 12'h02C;
-  localparam logic [11:0] ADDR_FIRST_UNUSED = 12'h030;
+  localparam logic [11:0] ADDR_CFAR_FLOOR_FINE = 12'h030;
+  localparam logic [11:0] ADDR_FIRST_UNUSED = 12'h034;
 
-  localparam logic [31:0] ID_VALUE           = 32'h52535001;
-  localparam logic [31:0] SCALING_RESET      = 32'h00003F7F;
-  localparam logic [31:0] CFAR_CONTROL_RESET = 32'h0000100B;
-  localparam logic [31:0] CFAR_FLOOR_RESET   = 32'h00000100;
+  localparam logic [31:0] ID_VALUE              = 32'h52535002;
+  localparam logic [31:0] SCALING_RESET         = 32'h00003F7F;
+  localparam logic [31:0] CFAR_CONTROL_RESET    = 32'h0000100B;
+  localparam logic [31:0] CFAR_FLOOR_RESET      = 32'h00000100;
+  localparam logic [31:0] CFAR_FLOOR_FINE_RESET = 32'h00000100;
 
   localparam logic [31:0] IRQ_FRAME_DONE    = 32'h01;
   localparam logic [31:0] IRQ_MARKER_ERROR  = 32'h02;
@@ -189,6 +191,7 @@ module manakin_rsp_tb;
   logic [43:0] cfg_b_lines [LIST_DEPTH];
   logic [43:0] regs_lines [LIST_DEPTH];
   logic [43:0] regs_b_lines [LIST_DEPTH];
+  logic [43:0] reports_lines [LIST_DEPTH];
 
   string case_name = "";
   int    in_count;
@@ -199,6 +202,8 @@ module manakin_rsp_tb;
   int    cfg_b_count;
   int    regs_count;
   int    regs_b_count;
+  int    reports_count;
+  int    cfg_group_first [$];
   bit    has_variant_b;
   bit    has_variant_r;
   bit    seq_first [IN_DEPTH];
@@ -269,6 +274,11 @@ module manakin_rsp_tb;
         $readmemh(path, regs_lines);
         while (count < LIST_DEPTH && regs_lines[count] !== '1) count++;
       end
+      4: begin
+        for (int i = 0; i < LIST_DEPTH; i++) reports_lines[i] = '1;
+        $readmemh(path, reports_lines);
+        while (count < LIST_DEPTH && reports_lines[count] !== '1) count++;
+      end
       default: begin
         for (int i = 0; i < LIST_DEPTH; i++) regs_b_lines[i] = '1;
         $readmemh(path, regs_b_lines);
@@ -279,13 +289,24 @@ module manakin_rsp_tb;
 
   task automatic load_case(input string name);
     string stem;
-    stem = {"tests/cases/", name};
+    string case_folder;
+    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
+    stem = {case_folder, "/", name};
     case_name = name;
     read_beats({stem, ".in.hex"}, in_count, 0);
     read_beats({stem, ".out.hex"}, out_count, 1);
     read_list({stem, ".cfg.hex"}, cfg_count, 0);
     read_list({stem, ".regs.hex"}, regs_count, 2);
     has_variant_b = file_exists({stem, ".cfgB.hex"});
+    reports_count = 0;
+    if (file_exists({stem, ".reports.hex"})) read_list({stem, ".reports.hex"}, reports_count, 4);
+
+    // One group of writes per frame start, each ending with its CONTROL write
+    cfg_group_first.delete();
+    cfg_group_first.push_back(0);
+    for (int i = 0; i + 1 < cfg_count; i++) begin
+      if (cfg_lines[i][43:32] == ADDR_CONTROL) cfg_group_first.push_back(i + 1);
+    end
     out_b_count = 0;
     cfg_b_count = 0;
     regs_b_count = 0;
@@ -673,11 +694,13 @@ module manakin_rsp_tb;
       ADDR_RECORDS:      return "RECORDS";
       ADDR_PERF:         return "PERF";
       ADDR_FRAME_STATUS: return "FRAME_STATUS";
+      ADDR_CFAR_FLOOR_FINE: return "CFAR_FLOOR_FINE";
       default:           return $sformatf("%h", address);
     endcase
   endfunction
 
-  // Configuration: the file's last write is the commit
+  // Configuration: the file's last write is the commit. A file with a group of writes for each frame
+  // start goes through apply_group instead.
   task automatic apply_config(input bit use_b, input bit commit);
     int count;
     logic [43:0] line;
@@ -689,6 +712,40 @@ module manakin_rsp_tb;
     end
   endtask
 
+  function automatic int group_end(input int group);
+    return (group + 1 < cfg_group_first.size()) ? cfg_group_first[group + 1] : cfg_count;
+  endfunction
+
+  task automatic apply_group(input int group, input bit commit);
+    for (int i = cfg_group_first[group]; i < group_end(group); i++) begin
+      if (cfg_lines[i][43:32] == ADDR_CONTROL && !commit) continue;
+      apb_write(cfg_lines[i][43:32], cfg_lines[i][31:0]);
+    end
+  endtask
+
+  function automatic bit group_commits(input int group);
+    return cfg_lines[group_end(group) - 1][43:32] == ADDR_CONTROL && cfg_lines[group_end(group) - 1][0];
+  endfunction
+
+  function automatic logic [31:0] group_value(input int group, input logic [11:0] address);
+    for (int i = cfg_group_first[group]; i < group_end(group); i++) begin
+      if (cfg_lines[i][43:32] == address) return cfg_lines[i][31:0];
+    end
+    return 'x;
+  endfunction
+
+  // Value that a configuration file writes to a register (its first write there)
+  function automatic logic [31:0] config_value(input bit use_b, input logic [11:0] address);
+    int count;
+    logic [43:0] line;
+    count = use_b ? cfg_b_count : cfg_count;
+    for (int i = 0; i < count; i++) begin
+      line = use_b ? cfg_b_lines[i] : cfg_lines[i];
+      if (line[43:32] == address) return line[31:0];
+    end
+    return 'x;
+  endfunction
+
   // A commit reaches the clk side within a few cycles; this margin keeps it ahead of the next frame start.
   task automatic configure(input bit use_b);
     apply_config(use_b, 1'b1);
@@ -714,6 +771,7 @@ module manakin_rsp_tb;
         ADDR_SCALING:      if ((line[31:0] & 32'h3F7F) != SCALING_RESET) return 1'b0;
         ADDR_CFAR_CONTROL: if ((line[31:0] & 32'hFF0F) != CFAR_CONTROL_RESET) return 1'b0;
         ADDR_CFAR_FLOOR:   if ((line[31:0] & 32'hFFFFF) != CFAR_FLOOR_RESET) return 1'b0;
+        ADDR_CFAR_FLOOR_FINE: if ((line[31:0] & 32'hFFFFF) != CFAR_FLOOR_FINE_RESET) return 1'b0;
         default: ;
       endcase
     end
@@ -944,6 +1002,37 @@ module manakin_rsp_tb;
     end
   endtask
 
+  // DETECTIONS against the case's last frame report. The coarse and fine counts tell apart
+  // configurations that differ in the fine floor alone, where the records can be the same.
+  task automatic check_detections(input bit use_b, input string what);
+    int          count;
+    logic [43:0] line;
+    logic [31:0] value;
+    count = use_b ? regs_b_count : regs_count;
+    for (int i = 0; i < count; i++) begin
+      line = use_b ? regs_b_lines[i] : regs_lines[i];
+      if (line[43:32] != ADDR_DETECTIONS) continue;
+      apb_read(ADDR_DETECTIONS, value);
+      if (value !== line[31:0]) fail($sformatf("%s: DETECTIONS reads %h, expected %h", what, value, line[31:0]));
+    end
+  endtask
+
+  // Report registers against frame `frame` of the case's reports file, as frame number frame_number
+  task automatic check_frame_report(input int frame, input int frame_number, input string what);
+    logic [43:0] line;
+    logic [31:0] expected;
+    logic [31:0] value;
+    for (int i = 3 * frame; i < 3 * frame + 3 && i < reports_count; i++) begin
+      line = reports_lines[i];
+      expected = line[31:0];
+      if (line[43:32] == ADDR_FRAME_STATUS) expected[7:0] = frame_number[7:0];
+      apb_read(line[43:32], value);
+      if (value !== expected) begin
+        fail($sformatf("%s: %s reads %h, expected %h", what, register_name(line[43:32]), value, expected));
+      end
+    end
+  endtask
+
   // Common start: both resets, then release
   task automatic start_up();
     #1;
@@ -1356,11 +1445,12 @@ module manakin_rsp_tb;
     apb_write(ADDR_IRQ_ENABLE, irq_enable);
   endtask
 
-  task automatic check_apb_reset_values(input string what);
+  task automatic check_apb_reset_values(input string what, input logic [31:0] floor_fine = CFAR_FLOOR_FINE_RESET);
     expect_read(ADDR_CONTROL, 32'h0, what);
     expect_read(ADDR_SCALING, SCALING_RESET, what);
     expect_read(ADDR_CFAR_CONTROL, CFAR_CONTROL_RESET, what);
     expect_read(ADDR_CFAR_FLOOR, CFAR_FLOOR_RESET, what);
+    expect_read(ADDR_CFAR_FLOOR_FINE, floor_fine, what);
     expect_read(ADDR_IRQ_ENABLE, 32'h0, what);
     expect_read(ADDR_FRAME_COUNT, 32'h0, what);
     expect_read(ADDR_DETECTIONS, 32'h0, what);
@@ -1441,7 +1531,8 @@ module manakin_rsp_tb;
     // Sweep: commit the other configuration, then pulse presetn near the frame's first beat, in half-cycle
     // steps so that both clk phases are hit. The request may be loaded or cancelled, but the frame must
     // run on exactly the committed or the previous configuration. The case generator has checked that
-    // the reset values and every bitwise mixture of the two and the reset values give other records.
+    // the reset values and every bitwise mixture of the two and the reset values give other records or
+    // other detection counts, so both are compared.
     // The first entry, well after the frame start, must load and so sets a known shadow. The -80 entry
     // holds presetn from well before the frame start until well after it.
     load_case("config");
@@ -1506,6 +1597,9 @@ module manakin_rsp_tb;
       wait_frame_count(1, "report after swept presetn");
       apb_read(ADDR_FRAME_STATUS, value);
       if (value[7:0] !== frame_base[7:0]) fail($sformatf("FRAME_STATUS reads %h in frame %0d", value, frame_base));
+      if (result_a == 0 || result_b == 0) begin
+        check_detections(result_b == 0, $sformatf("report of the frame with presetn at %0.1f cycles", half_offsets[k] / 2.0));
+      end
       frame_base++;
     end
     note($sformatf("sweep outcomes in order, L for a load: %s", outcomes));
@@ -2297,6 +2391,11 @@ module manakin_rsp_tb;
     finish_compare(60000, what);
     apb_read(ADDR_IRQ_STATUS, value);
     if (((value & IRQ_CONFIG_LOADED) != 0) != pending) fail($sformatf("%s: IRQ_STATUS reads %h", what, value));
+    if ((value & IRQ_FRAME_DONE) == 0) begin
+      fail($sformatf("%s: no FRAME_DONE, IRQ_STATUS reads %h", what, value));
+    end else begin
+      check_detections(use_b, what);
+    end
   endtask
 
   // A fresh clk domain, an open commit and one frame start, then a CONTROL access set up at pclk edge
@@ -2375,7 +2474,8 @@ module manakin_rsp_tb;
     commit_write(32'h0, slverr);
     if (slverr !== 1'b0) fail($sformatf("CONTROL write of COMMIT = 0 while pending completed with apb_pslverr %b", slverr));
     expect_read(ADDR_CONTROL, 32'h1, "CONTROL after writing COMMIT = 0 while pending");
-    expect_read(ADDR_CFAR_FLOOR, cfg_b_lines[2][31:0], "CFAR_FLOOR written during the request");
+    expect_read(ADDR_CFAR_FLOOR, config_value(1'b1, ADDR_CFAR_FLOOR), "CFAR_FLOOR written during the request");
+    expect_read(ADDR_CFAR_FLOOR_FINE, config_value(1'b1, ADDR_CFAR_FLOOR_FINE), "CFAR_FLOOR_FINE written during the request");
 
     // Frame 1 runs on A, and the refused commit leaves nothing for frame 2
     play_config_frame(1'b0, 1, 1'b1, "frame after a refused commit");
@@ -2418,7 +2518,7 @@ module manakin_rsp_tb;
     int          calibrated;
     logic        status_bit;
     bit          same_cycle_seen;
-    logic [11:0] unmapped [5];
+    logic [11:0] unmapped [6];
     longint      enable_edge;
 
     watchdog_cycles = 400000;
@@ -2434,9 +2534,25 @@ module manakin_rsp_tb;
     check_read_write(ADDR_SCALING, 32'h0000_3F7F, SCALING_RESET);
     check_read_write(ADDR_CFAR_CONTROL, 32'h0000_FF0F, CFAR_CONTROL_RESET);
     check_read_write(ADDR_CFAR_FLOOR, 32'h000F_FFFF, CFAR_FLOOR_RESET);
+    check_read_write(ADDR_CFAR_FLOOR_FINE, 32'h000F_FFFF, CFAR_FLOOR_FINE_RESET);
     check_read_write(ADDR_IRQ_ENABLE, 32'h0000_001F, 32'h0);
 
-    // Read-only registers ignore writes
+    // CFAR_FLOOR_FINE at every byte address of its word, and apart from CFAR_FLOOR
+    for (int offset = 1; offset < 4; offset++) begin
+      apb_write(ADDR_CFAR_FLOOR_FINE + 12'(offset), 32'hFFF0_0000 | (32'h2_2222 * offset));
+      expect_read(ADDR_CFAR_FLOOR_FINE, 32'h2_2222 * offset,
+                  $sformatf("CFAR_FLOOR_FINE written at %h", ADDR_CFAR_FLOOR_FINE + 12'(offset)));
+      expect_read(ADDR_CFAR_FLOOR_FINE + 12'(4 - offset), 32'h2_2222 * offset,
+                  $sformatf("CFAR_FLOOR_FINE read at %h", ADDR_CFAR_FLOOR_FINE + 12'(4 - offset)));
+    end
+    apb_write(ADDR_CFAR_FLOOR_FINE, 32'hFFFA_BCDE);
+    check_apb_reset_values("after a CFAR_FLOOR_FINE write", 32'h000A_BCDE);
+    apb_write(ADDR_CFAR_FLOOR, 32'h0001_2345);
+    expect_read(ADDR_CFAR_FLOOR_FINE, 32'h000A_BCDE, "CFAR_FLOOR_FINE after a CFAR_FLOOR write");
+    apb_write(ADDR_CFAR_FLOOR, CFAR_FLOOR_RESET);
+
+    // Read-only registers ignore writes. CFAR_FLOOR_FINE keeps a value of its own from here to the
+    // unmapped writes, so that a write that reached it would show.
     apb_write(ADDR_ID, 32'h0);
     apb_write(ADDR_FRAME_COUNT, 32'hFFFF_FFFF);
     apb_write(ADDR_DETECTIONS, 32'hFFFF_FFFF);
@@ -2445,16 +2561,18 @@ module manakin_rsp_tb;
     apb_write(ADDR_FRAME_STATUS, 32'hFFFF_FFFF);
     apb_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
     expect_read(ADDR_ID, ID_VALUE, "ID after a write");
-    check_apb_reset_values("read-only after a write");
+    check_apb_reset_values("read-only after a write", 32'h000A_BCDE);
     expect_read(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing ones");
 
-    // Unmapped addresses: pslverr, zero data, no aliasing
-    unmapped = '{12'h030, 12'h034, 12'h0FC, 12'h400, 12'hFFC};
+    // Unmapped addresses: pslverr, zero data, no aliasing. 0x034 is the first unmapped address, and
+    // 0x430 is CFAR_FLOOR_FINE's word with paddr[10] set.
+    unmapped = '{12'h034, 12'h037, 12'h0FC, 12'h400, 12'h430, 12'hFFC};
     foreach (unmapped[i]) begin
       apb_write(unmapped[i], 32'hFFFF_FFFF);
       apb_read(unmapped[i], value);
     end
-    check_apb_reset_values("after unmapped writes");
+    check_apb_reset_values("after unmapped writes", 32'h000A_BCDE);
+    apb_write(ADDR_CFAR_FLOOR_FINE, CFAR_FLOOR_FINE_RESET);
 
     // Commit stays pending until a frame start loads it
     load_case("empty");
@@ -2539,6 +2657,175 @@ module manakin_rsp_tb;
     expect_read(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after presetn");
   endtask
 
+  // 13. CFAR floor of each sequence, with commits between frames and across a frame start
+  localparam int COMMIT_LEAD = 8;
+
+  function automatic int frame_last_beat(input int frame);
+    return (frame + 1 < frame_starts.size()) ? frame_starts[frame + 1] - 1 : in_count - 1;
+  endfunction
+
+  // Beats of got_q that differ from a frame of the expected output, renumbered as frame_number. A
+  // length mismatch counts as one.
+  task automatic frame_differences(input int frame, input int frame_number, output int differences);
+    int first;
+    int count;
+    file_frame(frame, first, count);
+    differences = (got_q.size() != count) ? 1 : 0;
+    for (int i = 0; i < count && i < got_q.size(); i++) begin
+      if (got_q[i] !== expected_beat(1'b0, first + i, frame_number - frame)) differences++;
+    end
+  endtask
+
+  task automatic test_floors();
+    int          frames;
+    int          first;
+    int          count;
+    int          tlast_index;
+    int          frame_number;
+    int          differences [2];
+    int          outcome;
+    int          target;
+    int          shadow;
+    int          leads [$];
+    bit          loaded;
+    bit          missed;
+    string       outcomes;
+    string       config_name [3];
+    longint      setup_pclk;
+    longint      setup_clk;
+    longint      anchor;
+    logic        slverr;
+    logic [31:0] value;
+    logic [31:0] refused_floor;
+
+    watchdog_cycles = 1500000;
+    load_case("floors");
+    frames = frame_starts.size();
+    if (frames < 3 || cfg_group_first.size() != frames || reports_count != 3 * frames) begin
+      fail($sformatf("floors case: %0d frames, %0d groups of writes, %0d report lines", frames,
+                     cfg_group_first.size(), reports_count));
+      return;
+    end
+    refused_floor = group_value(0, ADDR_CFAR_FLOOR_FINE);
+    if (refused_floor === group_value(1, ADDR_CFAR_FLOOR_FINE) || group_commits(2)) begin
+      fail("the floors case has no fine floor to refuse in frames 1 and 2");
+    end
+
+    // Each frame after its own group of writes, with every report checked. The next group is written
+    // as soon as a frame's last beat is in, while its fine sequence is still processed, so the frame
+    // must keep the floors it loaded. Frame 1's commit is followed by a refused one that carries
+    // frame 0's fine floor, and frame 2 commits nothing, so frames 1 and 2 must both run on frame 1's
+    // floors although CFAR_FLOOR_FINE holds frame 0's.
+    apply_group(0, 1'b1);
+    wait_clk(40);
+    clear_output();
+    check_queue = 1'b1;
+    expect_case(1'b0, 0);
+    for (int frame = 0; frame < frames; frame++) begin
+      clear_irq_status($sformatf("before floors frame %0d", frame));
+      play_stream(frame_starts[frame], frame_last_beat(frame));
+      if (frame + 1 < frames) apply_group(frame + 1, 1'b1);
+      if (frame == 0) begin
+        apb_write(ADDR_CFAR_FLOOR_FINE, refused_floor);
+        commit_write(32'h1, slverr);
+        if (slverr !== 1'b1) fail($sformatf("commit of a new CFAR_FLOOR_FINE with a request pending completed with apb_pslverr %b", slverr));
+        expect_read(ADDR_CONTROL, 32'h1, "CONTROL after the refused commit");
+        expect_read(ADDR_CFAR_FLOOR_FINE, refused_floor, "CFAR_FLOOR_FINE written with a request pending");
+      end
+      file_frame(frame, first, count);
+      wait_beats(first + count, 60000, $sformatf("floors frame %0d", frame));
+      wait_frame_count(frame + 1, $sformatf("floors frame %0d", frame));
+      check_frame_report(frame, frame, $sformatf("report of floors frame %0d", frame));
+      expect_read(ADDR_IRQ_STATUS, IRQ_FRAME_DONE | (group_commits(frame) ? IRQ_CONFIG_LOADED : 32'h0),
+                  $sformatf("IRQ_STATUS after floors frame %0d", frame));
+    end
+    finish_compare(60000, "floors");
+    check_case_regs(1'b0, 0, 0);
+
+    // Commits across a frame start. Frame 0's input is played again and again, each time after the
+    // floors of the other of frames 0 and 1 are committed lead whole clk cycles before the edge that
+    // takes the start beat (negative when the write completes after it). A commit 8 cycles ahead must
+    // be loaded at that frame start, and once a commit has missed its frame start every later one
+    // must miss too and be loaded at the next. Every frame must run on the floors of frame 0 or frame
+    // 1 alone, and the case generator has checked that the records tell these apart from their
+    // mixtures. The write completes at the pclk edge just after clk edge setup_clk + 2. That edge is
+    // placed by counting clk edges, which holds while clk runs at twice pclk, so the placement is
+    // checked afterwards.
+    leads = '{40, 11, 10, 9, 8, 7, 6, 5, 4, 3, 2, 1, 0, -1, -3};
+    config_name = '{"frame 0's", "frame 1's", "neither"};
+    frame_number = frames;
+    shadow = -1;
+    missed = 1'b0;
+    outcomes = "";
+    foreach (leads[k]) begin
+      target = (shadow == 0) ? 1 : 0;
+      wait_commit_idle();
+      apply_group(target, 1'b0);
+      clear_irq_status("commit sweep");
+      clear_output();
+      check_queue = 1'b0;
+      @(negedge pclk);
+      setup_pclk = pclk_edges + 40;
+      setup_clk = clk_edges + 1 + 2 * (setup_pclk - pclk_edges - 1);
+      anchor = setup_clk + 3 + leads[k];
+      fork
+        begin
+          while (clk_edges < anchor - 2) @(negedge clk);
+          play_stream(frame_starts[0], frame_last_beat(0));
+        end
+        commit_write(32'h1, slverr, setup_pclk);
+      join
+      if (apb_setup_clk_edge != setup_clk) fail($sformatf("commit set up after clk edge %0d, not %0d", apb_setup_clk_edge, setup_clk));
+      if (first_accept_edge != anchor) fail($sformatf("start beat taken at edge %0d, not %0d", first_accept_edge, anchor));
+      if (slverr !== 1'b0) fail($sformatf("commit %0d cycles ahead of the frame start refused", leads[k]));
+
+      wait_tlast(0, 60000, tlast_index);
+      wait_clk(300);
+      frame_differences(0, frame_number, differences[0]);
+      frame_differences(1, frame_number, differences[1]);
+      outcome = (differences[0] == 0) ? 0 : (differences[1] == 0) ? 1 : 2;
+      loaded = (outcome == target);
+      note($sformatf("commit of %s floors %0d cycles ahead of the frame start: frame %0d ran on %s floors",
+                     config_name[target], leads[k], frame_number, config_name[outcome]));
+      if (outcome == 2) begin
+        fail($sformatf("commit %0d cycles ahead: frame %0d matches neither frame 0 (%0d beats differ) nor frame 1 (%0d)",
+                       leads[k], frame_number, differences[0], differences[1]));
+      end else begin
+        wait_frame_count(frame_number + 1, "commit sweep");
+        check_frame_report(outcome, frame_number, $sformatf("report with the commit %0d cycles ahead", leads[k]));
+      end
+      apb_read(ADDR_IRQ_STATUS, value);
+      if (((value & IRQ_CONFIG_LOADED) != 0) != loaded) fail($sformatf("commit %0d cycles ahead: IRQ_STATUS reads %h", leads[k], value));
+      if (leads[k] >= COMMIT_LEAD && !loaded) fail($sformatf("commit %0d cycles ahead of the frame start not loaded", leads[k]));
+      if (loaded && missed) fail($sformatf("commit %0d cycles ahead loaded after a commit further ahead was not", leads[k]));
+      missed |= !loaded;
+      outcomes = {outcomes, loaded ? "L" : "-"};
+      frame_number++;
+
+      // A commit that missed its frame start goes with the next
+      if (outcome == shadow) begin
+        expect_read(ADDR_CONTROL, 32'h1, "CONTROL after a commit that missed the frame start");
+        clear_irq_status("after a missed frame start");
+        clear_output();
+        play_stream(frame_starts[0], frame_last_beat(0));
+        wait_tlast(0, 60000, tlast_index);
+        wait_clk(300);
+        frame_differences(target, frame_number, differences[0]);
+        if (differences[0] != 0) begin
+          fail($sformatf("frame %0d after the commit %0d cycles ahead did not run on %s floors (%0d beats differ)",
+                         frame_number, leads[k], config_name[target], differences[0]));
+        end
+        wait_frame_count(frame_number + 1, "frame after a missed frame start");
+        check_frame_report(target, frame_number, "report of the frame after a missed frame start");
+        expect_read(ADDR_IRQ_STATUS, IRQ_FRAME_DONE | IRQ_CONFIG_LOADED, "IRQ_STATUS after the frame after a missed frame start");
+        frame_number++;
+      end
+      shadow = target;
+    end
+    note($sformatf("commit sweep outcomes in order, L for a load at that frame start: %s", outcomes));
+    if (!missed) fail("no commit of the sweep missed its frame start");
+  endtask
+
   // Test selection
   initial begin
     string test_name;
@@ -2558,8 +2845,21 @@ module manakin_rsp_tb;
       "overflow":     test_overflow();
       "empty":        test_empty();
       "registers":    test_registers();
+      "floors":       test_floors();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
+
+    // A second test after a fresh reset, so that the runs stay within the
+    // sign-off's count of twelve
+    if ($value$plusargs("then=%s", test_name)) begin
+      wait_clk(10);
+      start_up();
+      note($sformatf("test %s, clk period %0.3f ns", test_name, period_ns));
+      case (test_name)
+        "floors":    test_floors();
+        default:     fail($sformatf("unknown test %s", test_name));
+      endcase
+    end
     wait_clk(10);
     note($sformatf("test %s ran %0d clk cycles", test_name, clk_edges));
     finish_run();
diff --git a/tests/trace_tb.sv b/tests/trace_tb.sv
index f3daedc..9816aad 100644
--- a/tests/trace_tb.sv
+++ b/tests/trace_tb.sv
@@ -71,6 +71,8 @@ module trace_tb;
 
   // Case files, filled with ones so that the first all-ones word ends them.
   // A variant (config.B) plays the input of its case with its own settings.
+  // The configuration file holds a group of writes for each frame start, each
+  // ending with its CONTROL write, or one group for the whole case.
   localparam int IN_DEPTH = 32768;
   localparam int OUT_DEPTH = 4096;
   localparam int CFG_DEPTH = 64;
@@ -79,13 +81,17 @@ module trace_tb;
   logic [71:0] out_beats [OUT_DEPTH];
   logic [43:0] cfg_lines [CFG_DEPTH];
   string       case_name = "frame_targets";
+  string       case_folder;
   string       input_name;
   string       variant;
   int          in_count = 0;
   int          out_count = 0;
   int          cfg_count = 0;
+  int          group_first [$];
   int          frames = 0;
 
+  localparam logic [11:0] ADDR_CONTROL = 12'h004;
+
   function automatic bit file_exists(input string path);
     int fd;
     fd = $fopen(path, "r");
@@ -136,10 +142,29 @@ module trace_tb;
     apb_pwrite = 1'b0;
   endtask
 
-  // Input beats at one a cycle, each held until s_axis_tready takes it
+  task automatic apply_group(input int group);
+    int last;
+    last = (group + 1 < group_first.size()) ? group_first[group + 1] : cfg_count;
+    for (int i = group_first[group]; i < last; i++) apb_write(cfg_lines[i][43:32], cfg_lines[i][31:0]);
+  endtask
+
+  // Input beats at one a cycle, each held until s_axis_tready takes it. Before
+  // the start beat of each later frame that has a group of its own, the group
+  // is written and given 40 cycles to cross. The previous frame's request has
+  // long been loaded by then, and its fine sequence is still being processed.
+  // Frame starts are counted from the input's markers, so a case with several
+  // groups must have clean ones.
   task automatic play_stream();
+    int frame_index = 0;
     @(negedge clk);
     for (int i = 0; i < in_count; i++) begin
+      if (in_beats[i][66:64] == 3'b011) begin
+        if (frame_index > 0 && frame_index < group_first.size()) begin
+          apply_group(frame_index);
+          repeat (40) @(negedge clk);
+        end
+        frame_index++;
+      end
       s_axis_tdata = in_beats[i][63:0];
       s_axis_tuser = in_beats[i][67:64];
       s_axis_tlast = in_beats[i][68];
@@ -154,6 +179,7 @@ module trace_tb;
     // The seed also picks how often m_axis_tready is high, unless that is given.
     // At 5% the output FIFO fills in the cases with many records, and no frame
     // comes near the truncation deadline.
+    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
     void'($value$plusargs("case=%s", case_name));
     void'($value$plusargs("seed=%d", seed));
     ready_percent = ready_levels[seed % 3];
@@ -173,23 +199,25 @@ module trace_tb;
     foreach (in_beats[i]) in_beats[i] = '1;
     foreach (out_beats[i]) out_beats[i] = '1;
     foreach (cfg_lines[i]) cfg_lines[i] = '1;
-    if (!file_exists({"tests/cases/", input_name, ".in.hex"}) || !file_exists({"tests/cases/", case_name, ".out.hex"})
-        || !file_exists({"tests/cases/", input_name, ".cfg", variant, ".hex"})) begin
+    if (!file_exists({case_folder, "/", input_name, ".in.hex"}) || !file_exists({case_folder, "/", case_name, ".out.hex"})
+        || !file_exists({case_folder, "/", input_name, ".cfg", variant, ".hex"})) begin
       $display("TRACE FAIL, files of case %s missing", case_name);
       $finish;
     end
-    $readmemh({"tests/cases/", input_name, ".in.hex"}, in_beats);
-    $readmemh({"tests/cases/", input_name, ".cfg", variant, ".hex"}, cfg_lines);
-    $readmemh({"tests/cases/", case_name, ".out.hex"}, out_beats);
+    $readmemh({case_folder, "/", input_name, ".in.hex"}, in_beats);
+    $readmemh({case_folder, "/", input_name, ".cfg", variant, ".hex"}, cfg_lines);
+    $readmemh({case_folder, "/", case_name, ".out.hex"}, out_beats);
     while (in_count < IN_DEPTH && in_beats[in_count] !== '1) in_count++;
     while (cfg_count < CFG_DEPTH && cfg_lines[cfg_count] !== '1) cfg_count++;
+    group_first.push_back(0);
+    for (int i = 0; i + 1 < cfg_count; i++) if (cfg_lines[i][43:32] == ADDR_CONTROL) group_first.push_back(i + 1);
     while (out_count < OUT_DEPTH && out_beats[out_count] !== '1) out_count++;
 
     // The run ends on the expected frame count. Counting starts in the input
     // would be wrong for the markers case, whose faults include false starts.
     for (int i = 0; i < out_count; i++) if (out_beats[i][64]) frames++;
-    $display("TRACE case %s, seed %0d, m_axis_tready high %0d%% of cycles, %0d input beats, %0d frames",
-             case_name, seed, ready_percent, in_count, frames);
+    $display("TRACE case %s, seed %0d, m_axis_tready high %0d%% of cycles, %0d input beats, %0d frames, %0d groups of writes",
+             case_name, seed, ready_percent, in_count, frames, group_first.size());
 
     // Both resets over eight clk cycles, then the configuration and its commit
     repeat (8) @(posedge clk);
@@ -197,7 +225,7 @@ module trace_tb;
     rst_n = 1'b1;
     presetn = 1'b1;
     repeat (8) @(negedge clk);
-    for (int i = 0; i < cfg_count; i++) apb_write(cfg_lines[i][43:32], cfg_lines[i][31:0]);
+    apply_group(0);
     repeat (40) @(negedge clk);
 
     ready_random = 1'b1;
