diff -ruN -x keep_duplicates.hex a2/model/ibc_model.py b2/model/ibc_model.py
--- a2/model/ibc_model.py
+++ b2/model/ibc_model.py
@@ -35,6 +35,7 @@
     lambda_: int = LAMBDA_RESET
     step_limit: int = STEP_LIMIT_RESET
     tile_size: int = TILE_SIZE_RESET
+    keep_duplicates: bool = False
 
     @property
     def width8(self):
@@ -49,7 +50,8 @@
         return (self.width8 + 7) >> 3
 
     def registers(self):
-        return {0x01: self.lambda_ & 0xFFFF, 0x02: self.step_limit & 0xF, 0x03: self.tile_size & 0x03FF007F}
+        return {0x01: self.lambda_ & 0xFFFF, 0x02: int(self.keep_duplicates) << 16 | self.step_limit & 0xF,
+                0x03: self.tile_size & 0x03FF007F}
 
 
 @dataclass
@@ -276,7 +278,7 @@
 def refine_seed(block, index, source, window, config):
     dx, dy = block.seeds[index]
     n = block.n
-    if (dx, dy) in block.seeds[:index]:
+    if not config.keep_duplicates and (dx, dy) in block.seeds[:index]:
         return SeedResult(index, "duplicate", dx, dy)
     if not legal(block.bx, block.by, n, dx, dy, config.width8, config.height8):
         return SeedResult(index, "illegal", dx, dy)
diff -ruN -x keep_duplicates.hex a2/rtl/epazote_ibc.v b2/rtl/epazote_ibc.v
--- a2/rtl/epazote_ibc.v
+++ b2/rtl/epazote_ibc.v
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
diff -ruN -x keep_duplicates.hex a2/rtl/ibc_ring_core.v b2/rtl/ibc_ring_core.v
--- a2/rtl/ibc_ring_core.v
+++ b2/rtl/ibc_ring_core.v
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
diff -ruN -x keep_duplicates.hex a2/rtl/ibc_ring_frame.v b2/rtl/ibc_ring_frame.v
--- a2/rtl/ibc_ring_frame.v
+++ b2/rtl/ibc_ring_frame.v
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
diff -ruN -x keep_duplicates.hex a2/rtl/ibc_ring_node.v b2/rtl/ibc_ring_node.v
--- a2/rtl/ibc_ring_node.v
+++ b2/rtl/ibc_ring_node.v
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
diff -ruN -x keep_duplicates.hex a2/rtl/ibc_seed_intake.v b2/rtl/ibc_seed_intake.v
--- a2/rtl/ibc_seed_intake.v
+++ b2/rtl/ibc_seed_intake.v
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
diff -ruN -x keep_duplicates.hex a2/tb/epazote_ibc_tb.sv b2/tb/epazote_ibc_tb.sv
--- a2/tb/epazote_ibc_tb.sv
+++ b2/tb/epazote_ibc_tb.sv
@@ -9,6 +9,7 @@
   localparam int MAX_BLOCKS = 1024;
   localparam longint STALL_LIMIT = 60000;
   localparam realtime DRIVE_SKEW = 0.02;
+  localparam real RING_PERIOD_NS = 10.0;
 
   localparam int OP_BLOCK = 1;
   localparam int OP_WAIT_IDLE = 2;
@@ -30,6 +31,7 @@
   localparam int OP_SWEEP = 18;
   localparam int OP_COMMIT_PASSING = 19;
   localparam int OP_MEASURE = 20;
+  localparam int OP_REGISTER = 21;
 
   localparam int INJECT_POINTER = 1;
   localparam int INJECT_WRITES = 2;
@@ -39,6 +41,7 @@
   localparam int GROUP_NO_STALL = 1;
   localparam int GROUP_STALL = 2;
   localparam int GROUP_BOUND = 4;
+  localparam int GROUP_SWITCH = 8;
   localparam int NO_REFERENCE = 'hffff;
   localparam int MAX_GROUPS = 256;
 
@@ -47,6 +50,8 @@
 
   localparam int MEASURE_START = 1;
   localparam int MEASURE_DUPLICATES = 2;
+  localparam int MEASURE_KEEP = 3;
+  localparam int MEASURE_KEEP_QUIET = 4;
 
   localparam int FLAG_ASYNC = 1;
   localparam int FLAG_ALIGN_RING = 2;
@@ -230,10 +235,12 @@
   logic [31:0] ring_frame_header = '0;
   logic [15:0] staged_lambda = 16'd64;
   logic [3:0] staged_step_limit = 4'd8;
+  bit staged_keep_duplicates = 1'b0;
   logic [31:0] staged_tile_size = 32'h0200_0040;
   bit committed_valid = 1'b0;
   logic [15:0] shadow_lambda = 16'd64;
   logic [3:0] shadow_step_limit = 4'd8;
+  bit shadow_keep_duplicates = 1'b0;
   logic [31:0] shadow_tile_size = 32'h0200_0040;
   longint counter_quiet_after = 0;
   logic [31:0] counter_seen [10];
@@ -267,6 +274,10 @@
   longint measure_rows_least = 0;
   longint measure_rows_most = 0;
   int measure_epoch = 0;
+  longint block_rows_least [MAX_BLOCKS];
+  longint block_rows_most [MAX_BLOCKS];
+  bit took_later [MAX_BLOCKS];
+  longint commit_cycle = -1;
 
   // helpers
   function automatic int block_base(int index);
@@ -396,6 +407,8 @@
 
   task automatic check_result();
     logic [127:0] expect_word;
+    bit later_taken;
+    later_taken = 1'b0;
     if (md_next >= blocks_started || !seed_done[md_next])
       fail($sformatf("result %s offered with no block outstanding (next %0d, started %0d)", result_text(md_data),
                      md_next, blocks_started));
@@ -406,6 +419,7 @@
       later = case_words[block_base(md_next) + 23];
       if (md_data === later[63:0] && md_data !== expect_word[63:0]) begin
         later_set_seen = 1'b1;
+        later_taken = 1'b1;
         expect_word = later;
       end else if (md_data === expect_word[63:0] && later_set_seen) begin
         fail($sformatf("block %0d took the old set after an earlier block took the newly committed one",
@@ -435,6 +449,9 @@
     results_since_clear++;
     lane_rows_least += 8 * longint'(expect_word[95:80]);
     lane_rows_most += 8 * longint'(expect_word[111:96]);
+    block_rows_least[md_next - 1] = 8 * longint'(expect_word[95:80]);
+    block_rows_most[md_next - 1] = 8 * longint'(expect_word[111:96]);
+    took_later[md_next - 1] = later_taken;
     if (expect_word[72])
       went_on_since_clear = 1'b1;
   endtask
@@ -445,7 +462,7 @@
     case (int'(address))
       REG_CONTROL: return {31'd0, committed_valid};
       REG_LAMBDA: return {16'd0, staged_lambda};
-      REG_STEP_LIMIT: return {28'd0, staged_step_limit};
+      REG_STEP_LIMIT: return {15'd0, staged_keep_duplicates, 12'd0, staged_step_limit};
       REG_TILE_SIZE: return staged_tile_size;
       REG_MAX_TURNAROUND, REG_LANE_BUSY, REG_WORK_CYCLES, REG_STALL_CYCLES, REG_BLOCKS_DONE, REG_CORE_STATUS: begin
         unknown = 1'b1;
@@ -457,9 +474,17 @@
 
   task automatic local_write(logic [7:0] address, logic [31:0] value);
     case (int'(address))
-      REG_CONTROL: if (value[0]) committed_valid = 1'b1;
+      REG_CONTROL: begin
+        if (value[0]) begin
+          committed_valid = 1'b1;
+          commit_cycle = cycle;
+        end
+      end
       REG_LAMBDA: staged_lambda = value[15:0];
-      REG_STEP_LIMIT: staged_step_limit = value[3:0];
+      REG_STEP_LIMIT: begin
+        staged_step_limit = value[3:0];
+        staged_keep_duplicates = value[16];
+      end
       REG_TILE_SIZE: staged_tile_size = {6'd0, value[25:16], 9'd0, value[6:0]};
       default: ;
     endcase
@@ -897,7 +922,8 @@
 
   task automatic recommit_shadow();
     ring_direct_frame(frame_header(1, REG_LAMBDA, 0), {16'd0, shadow_lambda});
-    ring_direct_frame(frame_header(1, REG_STEP_LIMIT, 0), {28'd0, shadow_step_limit});
+    ring_direct_frame(frame_header(1, REG_STEP_LIMIT, 0),
+                      {15'd0, shadow_keep_duplicates, 12'd0, shadow_step_limit});
     ring_direct_frame(frame_header(1, REG_TILE_SIZE, 0), shadow_tile_size);
     expect_no_set = 1'b0;
     ring_direct_frame(frame_header(1, REG_CONTROL, 0), 32'd1);
@@ -914,6 +940,7 @@
     ring_reset_last = start + longint'(length) + 2;
     staged_lambda = 16'd64;
     staged_step_limit = 4'd8;
+    staged_keep_duplicates = 1'b0;
     staged_tile_size = 32'h0200_0040;
     committed_valid = 1'b0;
 
@@ -1055,7 +1082,7 @@
     if (mask[0])
       void'(ring_queue(frame_header(1, REG_LAMBDA, 0), 32'(field16(op, 0))));
     if (mask[1])
-      void'(ring_queue(frame_header(1, REG_STEP_LIMIT, 0), 32'(field16(op, 1))));
+      void'(ring_queue(frame_header(1, REG_STEP_LIMIT, 0), {16'(field16(op, 5)), 16'(field16(op, 1))}));
     if (mask[2])
       void'(ring_queue(frame_header(1, REG_TILE_SIZE, 0), {16'(field16(op, 4)), 16'(field16(op, 2))}));
   endtask
@@ -1066,6 +1093,7 @@
     ring_drain();
     shadow_lambda = staged_lambda;
     shadow_step_limit = staged_step_limit;
+    shadow_keep_duplicates = staged_keep_duplicates;
     shadow_tile_size = staged_tile_size;
     expect_no_set = 1'b0;
     if (field16(op, 0) != 0) begin
@@ -1223,9 +1251,107 @@
       @(posedge clk);
     group_start = cycle;
     group_first_block = blocks_started;
+    commit_cycle = -1;
+    later_set_seen = 1'b0;
     group_x[index] = field16(op, 1);
   endtask
 
+  function automatic bit rows_equal(longint lane, longint least, longint most);
+    if (lane_passes == 1)
+      return lane == least;
+    if (lane_passes == 2)
+      return lane == most;
+    return lane == least || lane == most;
+  endfunction
+
+  // A commit passes while the group's blocks are sent. The blocks up to some block k keep the old set and the rest
+  // take the new one, so LANE_BUSY must equal the unit rows of exactly one such k, which must agree with every result
+  // that differs between the sets. KEEP_DUPLICATES alone changes no result, only the rows of the duplicates.
+  task automatic switch_check(int index, int limit_ring, longint lane, int first, int last);
+    int passing [$];
+    int found;
+    int switch_block;
+    int k;
+    longint least;
+    longint most;
+    longint limit;
+    logic [127:0] word;
+    logic [127:0] later;
+    bit consistent;
+    if (commit_cycle < 0)
+      fail($sformatf("group %0d: no commit was written while the group was sent", index));
+    for (int b = first; b <= last; b++)
+      if (case_words[block_base(b) + 3][75])
+        passing.push_back(b);
+    if (passing.size() == 0)
+      fail($sformatf("group %0d: no block is sent while the commit passes", index));
+    passing.push_back(passing[passing.size() - 1] + 1);
+    found = 0;
+    switch_block = -1;
+    foreach (passing[i]) begin
+      k = passing[i];
+      least = 0;
+      most = 0;
+      consistent = 1'b1;
+      for (int b = first; b <= last; b++) begin
+        word = case_words[block_base(b) + 3];
+        later = word[75] && b >= k ? case_words[block_base(b) + 23] : word;
+        least += 8 * longint'(later[95:80]);
+        most += 8 * longint'(later[111:96]);
+        if (word[75] && case_words[block_base(b) + 23][63:0] !== word[63:0] && took_later[b] != (b >= k))
+          consistent = 1'b0;
+      end
+      if (consistent && rows_equal(lane, least, most)) begin
+        found++;
+        switch_block = k;
+      end
+    end
+    if (found == 0)
+      fail($sformatf("group %0d: LANE_BUSY rose by %0d, which %s among blocks %0d to %0d gives", index, lane,
+                     "no single switch to the new set", passing[0], passing[passing.size() - 2]));
+    if (found > 1)
+      fail($sformatf("group %0d: %0d switch points give the same LANE_BUSY, so the case cannot tell them apart", index,
+                     found));
+
+    // a header taken before the commit keeps the old set, and one taken limit_ring ring cycles after it has the new one
+    limit = longint'($ceil(real'(limit_ring) * RING_PERIOD_NS / period_ns));
+    k = passing[passing.size() - 2];
+    if (header_cycle[k] < commit_cycle + limit)
+      fail($sformatf("group %0d: the last block sent while the commit passes has its header %0d cycles after %s %0d",
+                     index, header_cycle[k] - commit_cycle, "the commit, before the new set must be in force at",
+                     limit));
+    for (int i = 0; i < passing.size() - 1; i++) begin
+      k = passing[i];
+      if (k >= switch_block && header_cycle[k] < commit_cycle)
+        fail($sformatf("group %0d: block %0d took the new set, but its header was taken %0d cycles before the commit",
+                       index, k, commit_cycle - header_cycle[k]));
+      if (k < switch_block && header_cycle[k] >= commit_cycle + limit)
+        fail($sformatf("group %0d: block %0d kept the old set, but its header was taken %0d cycles after %s %0d",
+                       index, k, header_cycle[k] - commit_cycle, "the commit, where the new set must be in force from",
+                       limit));
+    end
+
+    // results that cannot tell the sets apart were counted with the old set
+    for (int b = switch_block; b <= last; b++) begin
+      word = case_words[block_base(b) + 3];
+      if (word[75] && !took_later[b]) begin
+        later = case_words[block_base(b) + 23];
+        lane_rows_least += 8 * longint'(later[95:80]) - block_rows_least[b];
+        lane_rows_most += 8 * longint'(later[111:96]) - block_rows_most[b];
+        block_rows_least[b] = 8 * longint'(later[95:80]);
+        block_rows_most[b] = 8 * longint'(later[111:96]);
+      end
+    end
+    if (switch_block == passing[0])
+      $display("group %0d: the new set from block %0d, header %0d cycles after the commit, the first passing block",
+               index, switch_block, header_cycle[switch_block] - commit_cycle);
+    else if (switch_block <= passing[passing.size() - 2])
+      $display("group %0d: the new set from block %0d, header %0d cycles after the commit, the old one to %0d", index,
+               switch_block, header_cycle[switch_block] - commit_cycle, header_cycle[switch_block - 1] - commit_cycle);
+    else
+      $display("group %0d: the new set from the first block after the passing ones", index);
+  endtask
+
   task automatic group_finish(logic [127:0] op, int epoch);
     bit cut;
     int index;
@@ -1243,7 +1369,6 @@
     longint lane;
     longint lane_least;
     longint lane_most;
-    logic [127:0] expect_word;
     index = field16(op, 0);
     reference = field16(op, 1);
     flags = field16(op, 2);
@@ -1262,9 +1387,8 @@
     lane_least = 0;
     lane_most = 0;
     for (int b = group_first_block; b <= last; b++) begin
-      expect_word = case_words[block_base(b) + 3];
-      lane_least += 8 * longint'(expect_word[95:80]);
-      lane_most += 8 * longint'(expect_word[111:96]);
+      lane_least += block_rows_least[b];
+      lane_most += block_rows_most[b];
     end
     $display("group %0d: x %0d latency %0d stall %0d work %0d lane busy %0d", index, group_x[index], latency, stall,
              work, lane);
@@ -1279,7 +1403,9 @@
     end
 
     // exact counters of the group
-    if (!lane_rows_match(lane, lane_least, lane_most))
+    if ((flags & GROUP_SWITCH) != 0)
+      switch_check(index, field16(op, 4), lane, group_first_block, last);
+    else if (!lane_rows_match(lane, lane_least, lane_most))
       fail($sformatf("group %0d: LANE_BUSY rose by %0d, expected %s", index, lane, lane_rows_text(lane_least,
                                                                                                   lane_most)));
     // WORK_CYCLES counts the non-stall cycles from the first header to the last push, so it differs from the span
@@ -1345,6 +1471,20 @@
     join_none
   endtask
 
+  // a ring write of a whole register and a read of it
+  task automatic register_op(logic [127:0] op);
+    int address;
+    logic [31:0] value;
+    logic [31:0] expected;
+    address = field16(op, 0);
+    expected = {16'(field16(op, 5)), 16'(field16(op, 4))};
+    if (field16(op, 1) != 0)
+      ring_write(address, {16'(field16(op, 3)), 16'(field16(op, 2))});
+    ring_read(address, value);
+    if (value !== expected)
+      fail($sformatf("register %02h reads %08h, expected %08h", address, value, expected));
+  endtask
+
   // throughput of a stretch of a run, by the method of the workload's figures
   task automatic measure_op(logic [127:0] op, int epoch);
     bit cut;
@@ -1353,6 +1493,10 @@
     logic [31:0] lane_value;
     longint rows_least;
     longint rows_most;
+    string prefix;
+    longint reference;
+    longint span;
+    int blocks;
     wait_idle(epoch, cut);
     if (cut || (field16(op, 0) != MEASURE_START && core_epoch != measure_epoch))
       fail("a core reset fell inside a measured stretch");
@@ -1368,15 +1512,44 @@
       last_result = -1;
       result_gaps = '{0, 0};
       result_count = '{0, 0};
-    end else if (field16(op, 0) == MEASURE_DUPLICATES) begin
+
+      // on the slot grid, as a timed group starts, so that the stretch runs the same cycles wherever it starts
+      if (field16(op, 1) != 0) begin
+        if (last_md_rise < 0)
+          fail("a measured stretch has no earlier result to align to");
+        @(posedge clk);
+        while ((cycle - last_md_rise) % 8 != 0)
+          @(posedge clk);
+      end
+    end else if (field16(op, 0) >= MEASURE_DUPLICATES && field16(op, 0) <= MEASURE_KEEP_QUIET) begin
+      case (field16(op, 0))
+        MEASURE_DUPLICATES: prefix = "duplicates_";
+        MEASURE_KEEP: prefix = "keep_duplicates_";
+        default: prefix = "keep_duplicates_quiet_";
+      endcase
       rows_least = lane_rows_least - measure_rows_least;
       rows_most = lane_rows_most - measure_rows_most;
       if (!lane_rows_match(longint'(lane_value - measure_lane), rows_least, rows_most))
         fail($sformatf("LANE_BUSY rose by %0d over the measured stretch, expected %s", lane_value - measure_lane,
                        lane_rows_text(rows_least, rows_most)));
-      throughput_figures("duplicates_", stall_value - measure_stall);
-      $display("FIGURE duplicates_lane_occupancy_pct %0.1f",
+      throughput_figures(prefix, stall_value - measure_stall);
+      $display("FIGURE %slane_occupancy_pct %0.1f", prefix,
                100.0 * real'(lane_value - measure_lane) / real'(work_value - measure_work));
+
+      // against the same blocks on another RTL, by the span or by the span less the stall cycles
+      span = last_result - first_header;
+      $display("measured stretch: %0d cycles from the first header to the last result, %0d of them stalled", span,
+               stall_value - measure_stall);
+      reference = longint'({16'(field16(op, 2)), 16'(field16(op, 1))});
+      if (reference != 0) begin
+        if (field16(op, 4) != 0)
+          span -= longint'(stall_value - measure_stall);
+        blocks = result_count[0] + result_count[1];
+        if (span > reference + field16(op, 3) || span + field16(op, 3) < reference)
+          fail($sformatf("%0d cycles over the measured stretch (%0.2f a block) against %0d (%0.2f a block) %s %0d",
+                         span, real'(span) / real'(blocks), reference, real'(reference) / real'(blocks),
+                         "on release 1.0's RTL, more apart than", field16(op, 3)));
+      end
     end else begin
       fail($sformatf("unknown measure %0d", field16(op, 0)));
     end
@@ -1548,6 +1721,7 @@
           // the commit goes out on the ring while the next blocks are sent
           shadow_lambda = staged_lambda;
           shadow_step_limit = staged_step_limit;
+          shadow_keep_duplicates = staged_keep_duplicates;
           shadow_tile_size = staged_tile_size;
           void'(ring_queue(frame_header(1, REG_CONTROL, 0), 32'd1));
         end
@@ -1590,6 +1764,7 @@
         OP_GROUP_END: group_finish(op, epoch);
         OP_SWEEP: sweep_check(op);
         OP_MEASURE: measure_op(op, epoch);
+        OP_REGISTER: register_op(op);
         OP_RING_FRAMES: begin
           for (int i = 0; i < field16(op, 0); i++)
             random_frame();
diff -ruN -x keep_duplicates.hex a2/tests/cases/README.rst b2/tests/cases/README.rst
--- a2/tests/cases/README.rst
+++ b2/tests/cases/README.rst
@@ -21,6 +21,115 @@
 2's row base stuck at 0, a mutant that the other cases leave alive (``groups 83 to 104: the first stall (at group
 -1) is not inside the sweep``).
 
+``keep_duplicates.hex`` is the run of the bit KEEP_DUPLICATES (``STEP_LIMIT`` bit 16) of release 1.4's metal-only
+ECO. ``tests/gen_cases.py`` does not make it either. ``eco/gen_keep_cases.py`` makes it from the generator and model
+of the ECO's patched sources (``build/epazote_ibc_metal/src``, or the folder that ``--source`` names) into their
+``tests/cases/``, and the file reaches the repository in ``eco/keep_duplicates.patch``. The run holds the
+``turnaround`` run unchanged, so that the ECO's list can run it in place of ``turnaround`` and stay within twelve
+runs. The model refines every seed of a block whose set has the bit, as release 1.0 did. Results are the same either
+way, since a refined duplicate ends where its lower-index equal ends, so the run judges the bit by LANE_BUSY and by
+the cycle of each block's last result. In order, it holds:
+
+- the duplicates workload of the ``texture`` run (the same 240 blocks) with the bit committed, with that run's gaps,
+  ``md_ready`` and background writes, and then once more with quiet links, started on the slot grid. LANE_BUSY must
+  equal the model's unit rows over each stretch. The testbench prints the ``FIGURE keep_duplicates_*`` and
+  ``FIGURE keep_duplicates_quiet_*`` lines and holds each stretch to release 1.0's RTL (below);
+- the ``turnaround`` run, with the bit at 0;
+- ``STEP_LIMIT`` written with the bit (0x00010005) and read back, then a block with duplicates that must still drop
+  them, since only a commit passes the bit. Writes of 0x00000008, 0xFFFEFFF3 and 0xFFFFFFF7 read back 0x00000008,
+  0x00000003 and 0x00010007, and LAMBDA and TILE_SIZE keep their values. The bit staged as software stages it reads
+  back before the commit, the same block then gives the same group as before, and after the commit it refines its
+  duplicates;
+- for each block size, each block with duplicate seeds after a reference group that holds a stand-in in each
+  duplicate's place, a distinct seed with the same number of steps that waits on the same superblocks. The block must
+  give the reference's stall cycles, its last result at the same cycle, the same WORK_CYCLES and the same LANE_BUSY.
+  The blocks are a copy of a lower seed at each of the six pairs of indices, three and four equal seeds, a copy of an
+  illegal seed, and a copy of a seed that waits while ``rec_ptr`` is held one superblock short for 60 cycles;
+- a core reset alone, after which a block still refines its duplicates, and a ring reset alone, after which
+  ``STEP_LIMIT`` reads 0x00000008 and the core keeps the bit until a commit of the bit at 0;
+- twelve groups in which a commit passes while headers stream, at step limit 0 so that a header is taken about every
+  20 cycles. The set changes in the bit alone or in the bit and LAMBDA (40 and 200, with a distant predicted vector),
+  in both directions. The set is staged before the group's first block, and each of the 24 blocks holds a duplicate
+  and may take either set.
+
+In a commit group the testbench finds the block from which the new set holds, as the one switch point whose unit
+rows give the group's LANE_BUSY. There must be exactly one, and it must agree with every result that tells LAMBDA
+apart. Every header taken before the cycle in which the commit's data word is offered on the ring must keep the old
+set, and every header taken 10 ``ring_clk`` cycles or more after it must have the new one. The ports show no
+exact point, since the crossing is inside the block. The bound is the specification's (Verification of
+KEEP_DUPLICATES), and the last header of each group must lie beyond it. In the run at 645 ps the new set held from
+a header 46 to 137 cycles after that cycle, and the old set up to one 22 to 113 cycles after it.
+
+Release 1.0's RTL was measured on the reference case of the generator (``python3 eco/gen_keep_cases.py --reference
+--out DIR``), which holds this run up to the end of both stretches, with the bit never written and every seed
+refined, so that both RTLs see the same inputs. In Verilator with seed 1 at 645 ps, as the sign-off bench runs, the
+ECO's RTL with the bit set and release 1.0's RTL printed the same figures, and they did so again at 709 ps.
+
+=============================  ==========================  ==========================  ====================
+figure, 645 ps                 bit set, ECO's RTL          release 1.0's RTL           bit at 0, ``texture``
+=============================  ==========================  ==========================  ====================
+cycles from first header to    154,945, 1,690 stalled      154,945, 1,690 stalled      129,493, 1,266 stalled
+last result, sustained
+cycles per block               645.6                       645.6                       539.6
+cycles per block, schedule     638.6                       638.6                       534.3
+cycles per block, 8x8, 16x16   119.3, 1,146.2              119.3, 1,146.2              82.9, 973.9
+stall share                    1.09%                       1.09%                       0.98%
+lane occupancy                 91.5%                       91.5%                       84.3%
+blocks per second              2,401,452                   2,401,452                   2,873,461
+cycles with quiet links        153,258 (638.6 a block)     153,258                     not run
+=============================  ==========================  ==========================  ====================
+
+The sustained stretch is held to release 1.0's 153,255 cycles less stall cycles within 24, one frame of three slots.
+The random gaps of the links and of ``md_ready`` differ between simulators and seeds, and a gap next to the first
+header or the last result moves the span by cycles that are not stall cycles. Over 52 seeds at 645 and 709 ps that
+figure lay between 153,250 and 153,257, and over seeds 1 to 3 in the simulator of the assertion runs it was 153,251.
+The quiet stretch has no random input and must take exactly 153,258 cycles, which it did at both periods, in both
+simulators and from every seed tried. Release 1.0 at 709 ps had given 645.7 cycles per block on the ``texture``
+run's own stretch, whose earlier inputs differ.
+
+Every check of the run was seen to fail once, on a copy of the ECO's RTL with one planted fault or on a case file
+made with one change, in a scratch folder that is not kept. Where an earlier check stopped the run first, that check
+was turned into a message on a copy of the testbench, marked (copy).
+
+==========================================  ======================================================================
+planted fault                               message
+==========================================  ======================================================================
+read-back of ``STEP_LIMIT`` without bit 16  ring_out_data 00000005, expected 00010005
+expected read-back changed (case)           register 02 reads 00010005, expected 00010004
+staged bit sent across instead of the       group 0: LANE_BUSY rose by 176, expected 136
+committed one
+the same, (copy)                            group 43: block 567 took the new set, but its header was taken 39
+                                            cycles before the commit
+bit written also from bit 15                ring_out_data 00010003, expected 00000003
+bit ignored by the intake                   LANE_BUSY rose by 108112 over the measured stretch, expected 77880 at
+                                            one pass a step or 140184 at two
+the same (copy)                             128231 cycles over the measured stretch (534.30 a block) against
+                                            153255 (638.56 a block) on release 1.0's RTL, more apart than 24
+the same, every earlier check (copy)        group 4: last result -64 cycles later than in group 3, but 0 more
+                                            stall cycles
+the same, every earlier check (copy)        128238 cycles over the measured stretch (534.33 a block) against
+                                            153258 (638.58 a block) on release 1.0's RTL, more apart than 0
+release 1.0's figure 25 cycles up (case)    153255 cycles over the measured stretch (638.56 a block) against
+                                            153280 (638.67 a block) on release 1.0's RTL, more apart than 24
+quiet figure one cycle up (case)            153258 cycles over the measured stretch (638.58 a block) against
+                                            153259 (638.58 a block) on release 1.0's RTL, more apart than 0
+intake reading the core's bit, not the      group 52: LANE_BUSY rose by 488, which no single switch to the new set
+entry's                                     among blocks 783 to 806 gives
+intake reading the bit of the next entry    group 2: LANE_BUSY rose by 136, expected 176
+staged bit kept through a ring reset        ring_out_data 00010008, expected 00000008
+bit expected dropped after a core reset     LANE_BUSY 176, expected 96 unit rows of the blocks done
+(case)
+bound of 2 ring cycles (case)               group 43: block 573 kept the old set, but its header was taken 34
+                                            cycles after the commit, where the new set must be in force from 32
+bound of 40 ring cycles (case)              group 43: the last block sent while the commit passes has its header
+                                            370 cycles after the commit, before the new set must be in force at 621
+commit group without its commit (case)      group 43: no commit was written while the group was sent
+commit group without duplicates (case)      group 43: 25 switch points give the same LANE_BUSY, so the case cannot
+                                            tell them apart
+commit group of blocks that may not take    group 43: no block is sent while the commit passes
+either set (case)
+==========================================  ======================================================================
+
 Case files
 ----------
 
diff -ruN -x keep_duplicates.hex a2/tests/gen_cases.py b2/tests/gen_cases.py
--- a2/tests/gen_cases.py
+++ b2/tests/gen_cases.py
@@ -1,6 +1,7 @@
 #!/usr/bin/env python3
 import argparse
 import copy
+import dataclasses
 import itertools
 import math
 import pathlib
@@ -39,6 +40,7 @@
 OP_SWEEP = 18
 OP_COMMIT_PASSING = 19
 OP_MEASURE = 20
+OP_REGISTER = 21
 
 INJECT_POINTER = 1
 INJECT_WRITES = 2
@@ -48,6 +50,7 @@
 GROUP_NO_STALL = 1
 GROUP_STALL = 2
 GROUP_BOUND = 4
+GROUP_SWITCH = 8
 NO_REFERENCE = 0xFFFF
 
 SWEEP_RAMP = 1
@@ -55,6 +58,8 @@
 
 MEASURE_START = 1
 MEASURE_DUPLICATES = 2
+MEASURE_KEEP = 3
+MEASURE_KEEP_QUIET = 4
 
 STATUS_CODES = {"illegal": 1, "unmarked": 2, "ended": 3, "duplicate": 4}
 
@@ -156,14 +161,17 @@
         self.ops.append(op_word(OP_AREA_WORDS, area, first, count))
         self.limit_cycles += count + 50
 
-    def stage(self, lambda_=None, step_limit=None, tile_size=None):
+    def stage(self, lambda_=None, step_limit=None, tile_size=None, keep_duplicates=None):
+        # STEP_LIMIT is written whole, so a write of the step limit alone clears KEEP_DUPLICATES
         mask = 0
         values = [0, 0, 0]
         if lambda_ is not None:
             mask |= 1
             values[0] = lambda_
-        if step_limit is not None:
+        if step_limit is not None or keep_duplicates is not None:
             mask |= 2
+            step_limit = self.staged.step_limit if step_limit is None else step_limit
+            keep_duplicates = bool(keep_duplicates)
             values[1] = step_limit
         if tile_size is not None:
             mask |= 4
@@ -171,10 +179,36 @@
         self.staged = model.Config(
             lambda_ if lambda_ is not None else self.staged.lambda_,
             step_limit if step_limit is not None else self.staged.step_limit,
-            tile_size if tile_size is not None else self.staged.tile_size)
-        self.ops.append(op_word(OP_STAGE, values[0], values[1], values[2] & 0xFFFF, mask, values[2] >> 16))
+            tile_size if tile_size is not None else self.staged.tile_size,
+            keep_duplicates if keep_duplicates is not None else self.staged.keep_duplicates)
+        self.ops.append(op_word(OP_STAGE, values[0], values[1], values[2] & 0xFFFF, mask, values[2] >> 16,
+                                int(bool(keep_duplicates))))
         self.limit_cycles += 200
 
+    def register(self, address, value=None, expect=None):
+        # a ring write of the whole register, then a read that must return expect
+        staged = self.staged
+        if value is not None:
+            if address == 0x01:
+                staged = dataclasses.replace(staged, lambda_=value & 0xFFFF)
+            elif address == 0x02:
+                staged = dataclasses.replace(staged, step_limit=value & 0xF, keep_duplicates=bool(value >> 16 & 1))
+            elif address == 0x03:
+                staged = dataclasses.replace(staged, tile_size=value & 0x03FF007F)
+            else:
+                raise ValueError(f"register {address:#x} is not staged")
+        self.staged = staged
+        if expect is None:
+            expect = staged.registers()[address]
+        if expect != staged.registers()[address]:
+            raise ValueError(f"register {address:#x} expected {expect:#x}, the model reads "
+                             f"{staged.registers()[address]:#x}")
+        write = value is not None
+        value = value or 0
+        self.ops.append(op_word(OP_REGISTER, address, int(write), value & 0xFFFF, value >> 16, expect & 0xFFFF,
+                                expect >> 16))
+        self.limit_cycles += 400
+
     def commit(self, clear=False, wait_ring_cycles=16):
         self.committed = self.staged
         self.ops.append(op_word(OP_COMMIT, int(clear), wait_ring_cycles))
@@ -185,8 +219,8 @@
         self.ops.append(op_word(OP_COMMIT_PASSING))
         self.limit_cycles += 100
 
-    def configure(self, lambda_, step_limit, tile_size=0x02000040, clear=False):
-        self.stage(lambda_, step_limit, tile_size)
+    def configure(self, lambda_, step_limit, tile_size=0x02000040, clear=False, keep_duplicates=False):
+        self.stage(lambda_, step_limit, tile_size, keep_duplicates)
         self.commit(clear)
 
     def wait_idle(self, extra=0):
@@ -210,7 +244,7 @@
         if flags & RECOMMIT:
             self.staged = self.committed
         if flags & WRITE_AFTER:
-            self.staged = model.Config(lambda_after, self.staged.step_limit, self.staged.tile_size)
+            self.staged = dataclasses.replace(self.staged, lambda_=lambda_after)
         self.ops.append(op_word(OP_RING_RESET, length, delay, flags, offset, lambda_after))
         self.limit_cycles += 15 * (length + 40) + delay + offset
 
@@ -249,19 +283,21 @@
         self.ops.append(op_word(OP_INJECT, kind, offset, length, value))
         self.limit_cycles += offset + length
 
-    def group_end(self, index, reference=NO_REFERENCE, flags=0, bound=0):
-        self.ops.append(op_word(OP_GROUP_END, index, reference, flags, bound))
+    def group_end(self, index, reference=NO_REFERENCE, flags=0, bound=0, switch_limit=0):
+        self.ops.append(op_word(OP_GROUP_END, index, reference, flags, bound, switch_limit))
         self.limit_cycles += 800
 
     def sweep(self, first, count, kind, parameter=0):
         self.ops.append(op_word(OP_SWEEP, first, count, kind, parameter))
 
-    def measure(self, kind):
+    def measure(self, kind, reference=0, tolerance=0, schedule=False, align=False):
         if kind == MEASURE_START:
             self.measured.append([len(self.blocks), None])
+            self.ops.append(op_word(OP_MEASURE, kind, int(align)))
         else:
             self.measured[-1][1] = len(self.blocks)
-        self.ops.append(op_word(OP_MEASURE, kind))
+            self.ops.append(op_word(OP_MEASURE, kind, reference & 0xFFFF, reference >> 16, tolerance,
+                                    int(schedule)))
         self.limit_cycles += 800
 
     def end(self, flags=0):
@@ -329,17 +365,25 @@
         # the results under either set, and under a mix of the two, must all differ for the test to tell them apart
         if block.seed_count > 3:
             raise ValueError("a block sent while a commit passes keeps its fourth seed word for the later result")
-        mixes = [model.Config(config.lambda_, config.step_limit, later.tile_size & 0x03FF0000 | config.tile_size & 0x7F),
-                 model.Config(later.lambda_, later.step_limit, config.tile_size & 0x03FF0000 | later.tile_size & 0x7F)]
+        mixes = [dataclasses.replace(config, tile_size=later.tile_size & 0x03FF0000 | config.tile_size & 0x7F),
+                 dataclasses.replace(later, tile_size=config.tile_size & 0x03FF0000 | later.tile_size & 0x7F)]
         other = model.block_result(block, source, self.window, later)
-        words = {result.md_data, other.md_data} | {model.block_result(block, source, self.window, mix).md_data
-                                                    for mix in mixes}
-        if len(words) != 4:
-            raise ValueError(f"block at {block.bx},{block.by} does not tell the sets apart")
         quadrants = 4 if block.size16 else 1
         ended = [seed for seed in other.seeds if seed.status == "ended"]
         one_pass = sum(quadrants * (1 + seed.issued_steps) for seed in ended)
         two_passes = sum(quadrants * (1 + 2 * seed.issued_steps) for seed in ended)
+        if dataclasses.replace(later, keep_duplicates=config.keep_duplicates) == config:
+            # KEEP_DUPLICATES alone changes no result, so only the count of units can tell the sets apart
+            before = sum(quadrants * (1 + seed.issued_steps) for seed in result.seeds if seed.status == "ended")
+            if other.md_data != result.md_data or one_pass == before:
+                raise ValueError(f"block at {block.bx},{block.by} does not tell KEEP_DUPLICATES apart")
+        else:
+            # a mix exists only where the sets differ in tile size
+            mixes = [mix for mix in mixes if mix not in (config, later)]
+            words = {result.md_data, other.md_data} | {model.block_result(block, source, self.window, mix).md_data
+                                                        for mix in mixes}
+            if len(words) != 2 + len(mixes):
+                raise ValueError(f"block at {block.bx},{block.by} does not tell the sets apart")
         flags = int(other.went_on) | int(other.has_vector) << 1 | int(block.size16) << 2 | 1 << 3
         return other.md_data | pointer << 64 | flags << 72 | one_pass << 80 | two_passes << 96
 
