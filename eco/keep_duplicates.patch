diff -ruN a/rtl/epazote_ibc.v b/rtl/epazote_ibc.v
--- a/rtl/epazote_ibc.v	2026-12-25 03:46:47.299045442 +0000
+++ b/rtl/epazote_ibc.v	2026-12-25 03:46:47.495339913 +0000
@@ -53,6 +53,7 @@
     wire        cfg_valid;
     wire [15:0] cfg_lambda;
     wire [3:0]  cfg_step_limit;
+    wire        cfg_keep_duplicates;
     wire [6:0]  cfg_tile_w8;
     wire [9:0]  cfg_tile_h8;
     wire        cfg_clear;
@@ -74,6 +75,7 @@
         .cfg_valid      (cfg_valid),
         .cfg_lambda     (cfg_lambda),
         .cfg_step_limit (cfg_step_limit),
+        .cfg_keep_duplicates (cfg_keep_duplicates),
         .cfg_tile_w8    (cfg_tile_w8),
         .cfg_tile_h8    (cfg_tile_h8),
         .cfg_clear      (cfg_clear),
@@ -105,6 +107,7 @@
         .cfg_valid        (cfg_valid),
         .cfg_lambda       (cfg_lambda),
         .cfg_step_limit   (cfg_step_limit),
+        .cfg_keep_duplicates (cfg_keep_duplicates),
         .cfg_tile_w8      (cfg_tile_w8),
         .cfg_tile_h8      (cfg_tile_h8),
         .rec_ptr_q        (rec_ptr_q),
diff -ruN a/rtl/ibc_ring_core.v b/rtl/ibc_ring_core.v
--- a/rtl/ibc_ring_core.v	2026-12-25 03:46:47.299984069 +0000
+++ b/rtl/ibc_ring_core.v	2026-12-25 03:46:47.493607420 +0000
@@ -3,13 +3,14 @@
     input  wire         rst_n,
     input  wire         config_request,
     output reg          config_acknowledge,
-    input  wire [37:0]  config_data,
+    input  wire [38:0]  config_data,
     output reg          status_request,
     input  wire         status_acknowledge,
     output reg  [136:0] status_data,
     output reg          cfg_valid,
     output reg  [15:0]  cfg_lambda,
     output reg  [3:0]   cfg_step_limit,
+    output reg          cfg_keep_duplicates,
     output reg  [6:0]   cfg_tile_w8,
     output reg  [9:0]   cfg_tile_h8,
     output reg          cfg_clear,
@@ -46,6 +47,7 @@
         if (config_capture) begin
             cfg_lambda <= config_data[15:0];
             cfg_step_limit <= config_data[19:16];
+            cfg_keep_duplicates <= config_data[38];
             cfg_tile_w8 <= config_data[26:20];
             cfg_tile_h8 <= config_data[36:27];
         end
diff -ruN a/rtl/ibc_ring_frame.v b/rtl/ibc_ring_frame.v
--- a/rtl/ibc_ring_frame.v	2026-12-25 03:46:47.300047758 +0000
+++ b/rtl/ibc_ring_frame.v	2026-12-25 03:46:47.492707606 +0000
@@ -7,7 +7,7 @@
     output wire [31:0]  ring_out_data,
     output reg          config_request,
     input  wire         config_acknowledge,
-    output reg  [37:0]  config_data,
+    output reg  [38:0]  config_data,
     input  wire         status_request,
     output reg          status_acknowledge,
     input  wire [136:0] status_data
@@ -81,11 +81,13 @@
     // set while the other side may be taking it.
     reg [15:0] lambda;
     reg [3:0]  step_limit;
+    reg        keep_duplicates;
     reg [6:0]  tile_w;
     reg [9:0]  tile_h;
     reg        committed_valid;
     reg [15:0] committed_lambda;
     reg [3:0]  committed_step_limit;
+    reg        committed_keep_duplicates;
     reg [6:0]  committed_tile_w;
     reg [9:0]  committed_tile_h;
     reg        clear_pending;
@@ -99,13 +101,16 @@
         if (!rst_n) begin
             lambda <= 16'd64;
             step_limit <= 4'd8;
+            keep_duplicates <= 1'b0;
             tile_w <= 7'd64;
             tile_h <= 10'd512;
         end else if (register_write) begin
             if (frame_address == 8'h01)
                 lambda <= in_data[15:0];
-            if (frame_address == 8'h02)
+            if (frame_address == 8'h02) begin
                 step_limit <= in_data[3:0];
+                keep_duplicates <= in_data[16];
+            end
             if (frame_address == 8'h03) begin
                 tile_w <= in_data[6:0];
                 tile_h <= in_data[25:16];
@@ -124,6 +129,7 @@
         if (commit) begin
             committed_lambda <= lambda;
             committed_step_limit <= step_limit;
+            committed_keep_duplicates <= keep_duplicates;
             committed_tile_w <= tile_w;
             committed_tile_h <= tile_h;
         end
@@ -156,7 +162,7 @@
 
     always @(posedge clk) begin
         if (config_start)
-            config_data <= {clear_pending, committed_tile_h, committed_tile_w, committed_step_limit, committed_lambda};
+            config_data <= {committed_keep_duplicates, clear_pending, committed_tile_h, committed_tile_w, committed_step_limit, committed_lambda};
     end
 
     // a clear stays pending until a transfer that carries it is acknowledged
@@ -223,7 +229,7 @@
         case (frame_address)
             8'h00: read_value = {31'd0, committed_valid};
             8'h01: read_value = {16'd0, lambda};
-            8'h02: read_value = {28'd0, step_limit};
+            8'h02: read_value = {15'd0, keep_duplicates, 12'd0, step_limit};
             8'h03: read_value = {6'd0, tile_h, 9'd0, tile_w};
             8'h04: read_value = {24'd0, max_turnaround};
             8'h05: read_value = lane_busy;
diff -ruN a/rtl/ibc_ring_node.v b/rtl/ibc_ring_node.v
--- a/rtl/ibc_ring_node.v	2026-12-25 03:46:47.300112960 +0000
+++ b/rtl/ibc_ring_node.v	2026-12-25 03:46:47.494453614 +0000
@@ -10,6 +10,7 @@
     output wire        cfg_valid,
     output wire [15:0] cfg_lambda,
     output wire [3:0]  cfg_step_limit,
+    output wire        cfg_keep_duplicates,
     output wire [6:0]  cfg_tile_w8,
     output wire [9:0]  cfg_tile_h8,
     output wire        cfg_clear,
@@ -22,7 +23,7 @@
 
     wire         config_request;
     wire         config_acknowledge;
-    wire [37:0]  config_data;
+    wire [38:0]  config_data;
     wire         status_request;
     wire         status_acknowledge;
     wire [136:0] status_data;
@@ -54,6 +55,7 @@
         .cfg_valid          (cfg_valid),
         .cfg_lambda         (cfg_lambda),
         .cfg_step_limit     (cfg_step_limit),
+        .cfg_keep_duplicates (cfg_keep_duplicates),
         .cfg_tile_w8        (cfg_tile_w8),
         .cfg_tile_h8        (cfg_tile_h8),
         .cfg_clear          (cfg_clear),
diff -ruN a/rtl/ibc_seed_intake.v b/rtl/ibc_seed_intake.v
--- a/rtl/ibc_seed_intake.v	2026-12-25 03:46:47.301023995 +0000
+++ b/rtl/ibc_seed_intake.v	2026-12-25 03:46:47.496998498 +0000
@@ -8,6 +8,7 @@
     input  wire         cfg_valid,
     input  wire [15:0]  cfg_lambda,
     input  wire [3:0]   cfg_step_limit,
+    input  wire         cfg_keep_duplicates,
     input  wire [6:0]   cfg_tile_w8,
     input  wire [9:0]   cfg_tile_h8,
     output reg  [7:0]   rec_ptr_q,
@@ -170,6 +171,7 @@
     reg [15:0]  predicted_y [0:3];
     reg [15:0]  lambda [0:3];
     reg [3:0]   step_limit [0:3];
+    reg [3:0]   keep_duplicates;
     reg [6:0]   tile_w8 [0:3];
     reg [9:0]   tile_h8 [0:3];
     reg [127:0] seeds [0:3];
@@ -197,11 +199,11 @@
     assign issue_seeds = seeds[check_entry];
     assign issue_vector = issue_seeds[{check_seed, 5'd0} +: 32];
 
-    // a seed equal to a lower seed of its block is dropped
+    // a seed equal to a lower seed of its block is dropped unless its block keeps duplicates
     assign issue_equal[0] = check_seed > 2'd0 && issue_vector == issue_seeds[31:0];
     assign issue_equal[1] = check_seed > 2'd1 && issue_vector == issue_seeds[63:32];
     assign issue_equal[2] = check_seed > 2'd2 && issue_vector == issue_seeds[95:64];
-    assign issue_duplicate = |issue_equal;
+    assign issue_duplicate = |issue_equal && !keep_duplicates[check_entry];
 
     always @(posedge clk) begin
         if (!rst_n)
@@ -312,6 +314,7 @@
                 if (header_take[entry]) begin
                     lambda[entry] <= cfg_lambda;
                     step_limit[entry] <= cfg_step_limit;
+                    keep_duplicates[entry] <= cfg_keep_duplicates;
                     tile_w8[entry] <= cfg_tile_w8;
                     tile_h8[entry] <= cfg_tile_h8;
                 end
