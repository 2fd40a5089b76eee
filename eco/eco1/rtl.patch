diff --git a/rtl/manakin_rsp.sv b/rtl/manakin_rsp.sv
index b1385e9..9823676 100644
--- a/rtl/manakin_rsp.sv
+++ b/rtl/manakin_rsp.sv
@@ -194,6 +194,7 @@ module manakin_rsp #(
   logic [3:0]  cfar_rank;
   logic [7:0]  cfar_scale;
   logic [19:0] cfar_floor;
+  logic [19:0] cfar_floor_fine;
 
   // Address generator
   logic [3:0]       agu_rd_valid;
@@ -320,6 +321,7 @@ module manakin_rsp #(
     .rank         (cfar_rank),
     .scale        (cfar_scale),
     .floor        (cfar_floor),
+    .floor_fine   (cfar_floor_fine),
     .abort        (abort),
     .rd_valid     (cfar_rd_valid),
     .rd_index     (cfar_rd_index),
@@ -425,6 +427,7 @@ module manakin_rsp #(
   logic [3:0]  cfg_rank;
   logic [7:0]  cfg_scale;
   logic [19:0] cfg_floor;
+  logic [19:0] cfg_floor_fine;
   logic        commit;
   logic        commit_pending;
   logic [4:0]  event_arrived;
@@ -455,6 +458,7 @@ module manakin_rsp #(
     .cfg_rank               (cfg_rank),
     .cfg_scale              (cfg_scale),
     .cfg_floor              (cfg_floor),
+    .cfg_floor_fine         (cfg_floor_fine),
     .commit                 (commit),
     .commit_pending         (commit_pending),
     .event_arrived          (event_arrived),
@@ -481,6 +485,7 @@ module manakin_rsp #(
     .cfg_rank            (cfg_rank),
     .cfg_scale           (cfg_scale),
     .cfg_floor           (cfg_floor),
+    .cfg_floor_fine      (cfg_floor_fine),
     .commit              (commit),
     .commit_pending      (commit_pending),
     .event_arrived       (event_arrived),
@@ -490,6 +495,7 @@ module manakin_rsp #(
     .cfar_rank           (cfar_rank),
     .cfar_scale          (cfar_scale),
     .cfar_floor          (cfar_floor),
+    .cfar_floor_fine     (cfar_floor_fine),
     .event_frame_done    (event_frame_done),
     .event_marker_error  (event_marker_error),
     .event_list_overflow (event_list_overflow),
diff --git a/rtl/rsp_cdc.sv b/rtl/rsp_cdc.sv
index f40fab2..fc689c5 100644
--- a/rtl/rsp_cdc.sv
+++ b/rtl/rsp_cdc.sv
@@ -17,6 +17,7 @@ module rsp_cdc (
   input  logic [3:0]  cfg_rank,
   input  logic [7:0]  cfg_scale,
   input  logic [19:0] cfg_floor,
+  input  logic [19:0] cfg_floor_fine,
   input  logic        commit,
   output logic        commit_pending,
   output logic [4:0]  event_arrived,
@@ -27,6 +28,7 @@ module rsp_cdc (
   output logic [3:0]  cfar_rank,
   output logic [7:0]  cfar_scale,
   output logic [19:0] cfar_floor,
+  output logic [19:0] cfar_floor_fine,
   input  logic        event_frame_done,
   input  logic        event_marker_error,
   input  logic        event_list_overflow,
@@ -36,7 +38,7 @@ module rsp_cdc (
 );
 
   localparam int EVENTS = 5;
-  localparam int CONFIG_BITS = 45;
+  localparam int CONFIG_BITS = 65;
 
   // Configuration request, pclk side
   typedef enum logic [1:0] {
@@ -110,7 +112,7 @@ module rsp_cdc (
 
   always_ff @(posedge pclk) begin
     if (hold_follow) begin
-      hold <= {cfg_floor, cfg_scale, cfg_rank, cfg_doppler_halve, cfg_range_halve};
+      hold <= {cfg_floor_fine, cfg_floor, cfg_scale, cfg_rank, cfg_doppler_halve, cfg_range_halve};
     end
   end
 
@@ -140,11 +142,12 @@ module rsp_cdc (
       cfar_rank <= 4'hb;
       cfar_scale <= 8'h10;
       cfar_floor <= 20'h00100;
+      cfar_floor_fine <= 20'h00100;
     end else begin
       config_loaded <= load;
       if (load) begin
         config_ack <= 1'b1;
-        {cfar_floor, cfar_scale, cfar_rank, doppler_halve, range_halve} <= hold;
+        {cfar_floor_fine, cfar_floor, cfar_scale, cfar_rank, doppler_halve, range_halve} <= hold;
       end else if (~config_request_clk) begin
         config_ack <= 1'b0;
       end
diff --git a/rtl/rsp_cfar.sv b/rtl/rsp_cfar.sv
index 4b87c9d..d4a25e6 100644
--- a/rtl/rsp_cfar.sv
+++ b/rtl/rsp_cfar.sv
@@ -14,6 +14,7 @@ module rsp_cfar (
   input  logic [3:0]  rank,
   input  logic [7:0]  scale,
   input  logic [19:0] floor,
+  input  logic [19:0] floor_fine,
   input  logic        abort,
 
   output logic        rd_valid,
@@ -398,7 +399,20 @@ module rsp_cfar (
     end
   end
 
-  assign hit = out_valid & ({2'd0, out_power} > floor) & above_threshold;
+  // Floor of the running sequence
+  // Selected once at the start into a register, so that the compare below
+  // starts from a flop as it did with one floor.
+  logic [19:0] floor_active;
+
+  always_ff @(posedge gated_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      floor_active <= 20'h00100;
+    end else if (cfar_start) begin
+      floor_active <= fine ? floor_fine : floor;
+    end
+  end
+
+  assign hit = out_valid & ({2'd0, out_power} > floor_active) & above_threshold;
 
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
diff --git a/rtl/rsp_regs.sv b/rtl/rsp_regs.sv
index baa9af6..8bb1d71 100644
--- a/rtl/rsp_regs.sv
+++ b/rtl/rsp_regs.sv
@@ -19,6 +19,7 @@ module rsp_regs (
   output logic [3:0]  cfg_rank,
   output logic [7:0]  cfg_scale,
   output logic [19:0] cfg_floor,
+  output logic [19:0] cfg_floor_fine,
   output logic        commit,
   input  logic        commit_pending,
   input  logic [4:0]  event_arrived,
@@ -33,7 +34,7 @@ module rsp_regs (
   input  logic        report_truncated
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h52535001;
+  localparam logic [31:0] ID_VALUE = 32'h52535002;
 
   // Register map
   localparam logic [9:0] ADDR_ID           = 10'h000;
@@ -48,6 +49,7 @@ module rsp_regs (
   localparam logic [9:0] ADDR_RECORDS      = 10'h009;
   localparam logic [9:0] ADDR_PERF         = 10'h00a;
   localparam logic [9:0] ADDR_FRAME_STATUS = 10'h00b;
+  localparam logic [9:0] ADDR_CFAR_FLOOR_FINE = 10'h00c;
 
   logic [9:0] word_address;
   logic       write_access;
@@ -82,6 +84,7 @@ module rsp_regs (
       cfg_rank <= 4'hb;
       cfg_scale <= 8'h10;
       cfg_floor <= 20'h00100;
+      cfg_floor_fine <= 20'h00100;
       irq_enable <= '0;
     end else if (write_access) begin
       case (word_address)
@@ -96,6 +99,9 @@ module rsp_regs (
         ADDR_CFAR_FLOOR: begin
           cfg_floor <= apb_pwdata[19:0];
         end
+        ADDR_CFAR_FLOOR_FINE: begin
+          cfg_floor_fine <= apb_pwdata[19:0];
+        end
         ADDR_IRQ_ENABLE: begin
           irq_enable <= apb_pwdata[4:0];
         end
@@ -168,7 +174,7 @@ module rsp_regs (
 
   assign read_capture = apb_psel & ~(apb_penable & apb_pready);
 
-  assign address_error = apb_paddr >= 12'h030;
+  assign address_error = apb_paddr >= 12'h034;
   assign commit_refused = apb_pwrite & (word_address == ADDR_CONTROL) & apb_pwdata[0] & commit_pending;
 
   always_comb begin
@@ -186,6 +192,7 @@ module rsp_regs (
       ADDR_RECORDS:      read_value = {4'd0, marker_errors, 4'd0, paired_count};
       ADDR_PERF:         read_value = {ramp_cycles, sequence_cycles};
       ADDR_FRAME_STATUS: read_value = {23'd0, frame_truncated, frame_number};
+      ADDR_CFAR_FLOOR_FINE: read_value = {12'd0, cfg_floor_fine};
       default:           read_value = '0;
     endcase
   end
