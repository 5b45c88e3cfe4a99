--- a/rtl/anthem_lms.sv
+++ b/rtl/anthem_lms.sv
@@ -95,6 +95,8 @@
   logic                            apply_live;
 
   logic                            stats_finish;
+  logic                            stats_block_ends;
+  logic                            stats_block_fail;
   logic [3:0]                      stats_vp;
   logic                            grad_move;
   logic                            grad_move_slot;
@@ -189,7 +191,9 @@
     .st_p(st_p),
     .st_valid(st_valid),
     .finish(stats_finish),
-    .finish_vp(stats_vp)
+    .finish_vp(stats_vp),
+    .block_ends(stats_block_ends),
+    .block_fail(stats_block_fail)
   );
 
   anthem_lms_grad #(
@@ -345,10 +349,17 @@
     end
   end
 
-  // Live updates: set at a block's start unless frozen, cleared when used
-  // or when a later start takes a configuration change
+  // Live updates: set at a block's start unless frozen, cleared when used,
+  // when a later start takes a configuration change, or (ECO 1, E1) when
+  // the block fails. The block's last quad carries its number in quad_num;
+  // its fail is known on the edge that takes that quad, at least 393
+  // cycles before the next start of the same number (doc/microarchitecture,
+  // ECO 1), so the clear never meets that start.
   always_comb begin
     live_next = live;
+    if (stats_block_ends && stats_block_fail) begin
+      live_next[quad_num] = 1'b0;
+    end
     if (done_req4) begin
       live_next[apply_num] = 1'b0;
     end
--- a/rtl/anthem_lms_stats.sv
+++ b/rtl/anthem_lms_stats.sv
@@ -24,7 +24,9 @@
   output logic [7:0]       st_p,
   output logic             st_valid,
   output logic             finish,
-  output logic [3:0]       finish_vp
+  output logic [3:0]       finish_vp,
+  output logic             block_ends,
+  output logic             block_fail
 );
 
   logic [8:0]        last_error;
@@ -164,6 +166,13 @@
     end
   end
 
+  // ECO 1 (E1): the quad that ends a block and that block's fail, for
+  // u_lms to drop the block's update on the same edge as st_fail is taken
+  always_comb begin
+    block_ends = quad_ends;
+    block_fail = fail_next;
+  end
+
   // Publish the block's counters with its last quad
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/anthem_out.sv
+++ b/rtl/anthem_out.sv
@@ -73,6 +73,7 @@
   logic [31:0] chunk_data;
   logic [31:0] dec_chunk;
   logic [63:0] record;
+  logic [4:0]  fail_run_next;
   logic [7:0]  step_of_position;
 
   // Free-running cycle stamp
@@ -214,11 +215,26 @@
   end
 
   // Status record, most significant pair first
+  // ECO 1 (E2): the record rotates by two bits a word, so after its 32 words
+  // record[4:0] holds the previous record's fail_run again. fail_run counts
+  // the run of failing blocks ending with block k-1, saturating at 31. After
+  // a reset st_fail is 0 until a block completes, so the first record's
+  // fail_run is 0 whatever record[4:0] held.
+  always_comb begin
+    if (!st_fail) begin
+      fail_run_next = 5'd0;
+    end else if (record[4:0] == 5'd31) begin
+      fail_run_next = 5'd31;
+    end else begin
+      fail_run_next = record[4:0] + 5'd1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (release_active && (release_count == RELEASE_LOAD)) begin
-      record <= {st_err_count, st_occ0, st_occ1, st_occ2, st_occ3, st_fail, release_fe, st_p, st_valid, 5'd0};
+      record <= {st_err_count, st_occ0, st_occ1, st_occ2, st_occ3, st_fail, release_fe, st_p, st_valid, fail_run_next};
     end else if (east_load && !decision_phase) begin
-      record <= record << 2;
+      record <= {record[61:0], record[63:62]};
     end
   end
 
