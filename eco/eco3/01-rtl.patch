ECO 3 (release 1.4.2): two RTL faults mended at their cause; no rule of the
specification changes. Applies with patch -p1 --fuzz=0 on a copy that has
ECO 1's and ECO 2's patches.

1. anthem_lms_front: error_ring, ring_write and ring_read are sized from C =
   (FFE_TAPS - 1) / 2. A write at step 16 + C + 4k finds floor(C/4) older
   entries unread (one read on that edge when C is a multiple of 4), so the
   ring needs floor(C/4) + 1 entries; RING_DEPTH rounds that up to a power
   of two of at least 4: 4 entries with 2-bit pointers up to 31 taps, 8 with
   3-bit pointers from 33 to 39. The assertion ring_no_overwrite compares
   with RING_DEPTH. The pointer increments add 1'b1 in the place of 2'd1,
   the same value at either width. At 23 taps the registers, their names
   and widths, and every source line and column that synthesis records are
   those of ECO 2.
2. anthem_clk, anthem_hist, anthem_lms, anthem_lms_front, anthem_lms_grad,
   anthem_out, anthem_pf, anthem_vit, anthem_vit_buffer,
   anthem_vit_traceback: each simulation-only reset_seen (inside ifndef
   SYNTHESIS, the only gate of its assertions with the reset) is cleared
   while test_mode is 1 and set again by the first reset after it returns
   to 0. The units other than anthem_clk read test_mode upwards from u_clk.
   anthem_pf's block keeps its line count, since synthesized code follows
   it; the others stand at the end of their files.

Registers, gates and ports of the synthesized design: none changes at 23
taps (microarchitecture, ECO 3, The 23-tap netlist).

diff --git a/rtl/anthem_clk.sv b/rtl/anthem_clk.sv
index f86b5de..7fc71a3 100644
--- a/rtl/anthem_clk.sv
+++ b/rtl/anthem_clk.sv
@@ -169,14 +169,19 @@ module anthem_clk (
     port_ready <= rst_n && (port_ready || cycles_since_reset == 5'(PORT_READY_CYCLES - 1));
   end
 
-  // Hold the assertion until a reset has been seen
+  // Hold the assertion until a reset in functional mode
   // Registers and gate latches start at any value, and rst_div4_n can read high before its
-  // first edge. Synthesis defines SYNTHESIS and builds nothing of this block.
+  // first edge. A scan shift (test_mode 1) clocks every register from tck with every clock
+  // gate open, outside the schedule that the assertion checks, so it is held from test_mode 1
+  // until the first reset after it returns to 0 (integration notes, Scan test).
+  // Synthesis defines SYNTHESIS and builds nothing of this block.
 `ifndef SYNTHESIS
   logic reset_seen = 1'b0;
 
-  always_ff @(posedge clk_div4) begin
-    if (!rst_div4_n) begin
+  always_ff @(posedge clk_div4 or posedge test_mode) begin
+    if (test_mode) begin
+      reset_seen <= 1'b0;
+    end else if (!rst_div4_n) begin
       reset_seen <= 1'b1;
     end
   end
diff --git a/rtl/anthem_hist.sv b/rtl/anthem_hist.sv
index 8759153..770b3f7 100644
--- a/rtl/anthem_hist.sv
+++ b/rtl/anthem_hist.sv
@@ -314,14 +314,20 @@ module anthem_hist (
     end
   end
 
-  // Hold the assertions until a reset has been seen
+  // Hold the assertions until a reset in functional mode
   // Registers start at any value, and the reset can read high before its first edge.
+  // A scan shift (test_mode 1) clocks every register from tck with every clock gate open,
+  // outside the schedule that the assertions check, so they are held from test_mode 1
+  // until the first reset after it returns to 0 (integration notes, Scan test).
+  // test_mode is read upwards from u_clk, since a port for it would change the netlist.
   // Synthesis defines SYNTHESIS and builds nothing of this block.
 `ifndef SYNTHESIS
   logic reset_seen = 1'b0;
 
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk or posedge u_clk.test_mode) begin
+    if (u_clk.test_mode) begin
+      reset_seen <= 1'b0;
+    end else if (!rst_n) begin
       reset_seen <= 1'b1;
     end
   end
diff --git a/rtl/anthem_lms.sv b/rtl/anthem_lms.sv
index 8f0a68d..6782194 100644
--- a/rtl/anthem_lms.sv
+++ b/rtl/anthem_lms.sv
@@ -414,14 +414,20 @@ module anthem_lms #(
     end
   end
 
-  // Hold the assertions until a reset has been seen
+  // Hold the assertions until a reset in functional mode
   // Registers start at any value, and the reset can read high before its first edge.
+  // A scan shift (test_mode 1) clocks every register from tck with every clock gate open,
+  // outside the schedule that the assertions check, so they are held from test_mode 1
+  // until the first reset after it returns to 0 (integration notes, Scan test).
+  // test_mode is read upwards from u_clk, since a port for it would change the netlist.
   // Synthesis defines SYNTHESIS and builds nothing of this block.
 `ifndef SYNTHESIS
   logic reset_seen = 1'b0;
 
-  always_ff @(posedge clk_div4) begin
-    if (!rst_div4_n) begin
+  always_ff @(posedge clk_div4 or posedge u_clk.test_mode) begin
+    if (u_clk.test_mode) begin
+      reset_seen <= 1'b0;
+    end else if (!rst_div4_n) begin
       reset_seen <= 1'b1;
     end
   end
diff --git a/rtl/anthem_lms_front.sv b/rtl/anthem_lms_front.sv
index ea0efc1..f11da21 100644
--- a/rtl/anthem_lms_front.sv
+++ b/rtl/anthem_lms_front.sv
@@ -33,7 +33,7 @@ module anthem_lms_front #(
   localparam logic [7:0] WINDOW_STEP_FIRST = 8'(16 + 2 * CENTRE);
   localparam logic [1:0] GRAD_STEP_PHASE = 2'(CENTRE % 4);
   localparam logic [1:0] WINDOW_STEP_PHASE = 2'((2 * CENTRE) % 4);
-
+  localparam int RING_DEPTH = (CENTRE / 4 + 1 > 4) ? 2 ** $clog2(CENTRE / 4 + 1) : 4;
   // Quads are taken by the div4 edge after a phase-3 cycle, so lane 0 holds
   // the record pushed at the end of a phase-2 cycle. Each block's stream is
   // delayed by 0 to 3 cycles so that every gradient step (window end
@@ -79,9 +79,9 @@ module anthem_lms_front #(
   logic [1:0]  previous_dec;
   logic [2:0]  level_sum;
   logic [8:0]  in_error;
-  logic [8:0]  error_ring [4];
-  logic [1:0]  ring_write;
-  logic [1:0]  ring_read;
+  logic [8:0]  error_ring [RING_DEPTH];
+  logic [$clog2(RING_DEPTH)-1:0] ring_write;
+  logic [$clog2(RING_DEPTH)-1:0] ring_read;
 
   // Alignment for the next stream, set as its first decision arrives
   assign stream_first = lms_valid && !lms_sub && (lms_step == 8'd16);
@@ -157,14 +157,14 @@ module anthem_lms_front #(
     aligned_window_first = stage_window_first[align_delay];
   end
 
-  // Errors of the gradient steps wait C steps for the end of their window.
-  // Writes come at steps 16 + C + 4k (27, 31, ..., 227) and reads at
-  // 16 + 2C + 4k (38, 42, ..., 238), both from the aligned stage, so an entry
-  // lives C = 11 steps whatever the divider phase. At most three entries are
-  // live (after the writes at steps 35, 39, ...); the slot of step s is
-  // written again at step s + 16, five steps after its read. Every error
-  // written is read in order before the sub-block ends, so four entries with
-  // 2-bit pointers work as a FIFO.
+  // Errors of the gradient steps wait C steps for the end of their window:
+  // written at steps 16 + C + 4k, read at 16 + 2C + 4k, both from the aligned
+  // stage, whatever the divider phase. A write finds floor(C/4) older entries
+  // unread, one of them read on that edge when C is a multiple of 4, so the
+  // ring holds floor(C/4) + 1 entries, rounded up to a power of two of at
+  // least 4 (RING_DEPTH): 4 entries with 2-bit pointers up to 31 taps, 8 with
+  // 3-bit pointers from 33 to 39 taps. Every error written is read in order
+  // before the sub-block ends, so the pointers work as a FIFO.
   always_ff @(posedge clk) begin
     if (aligned_valid && aligned_grad_step) begin
       error_ring[ring_write] <= aligned_error;
@@ -177,10 +177,10 @@ module anthem_lms_front #(
       ring_read <= '0;
     end else begin
       if (aligned_valid && aligned_grad_step) begin
-        ring_write <= ring_write + 2'd1;
+        ring_write <= ring_write + 1'b1;
       end
       if (aligned_valid && aligned_window_step) begin
-        ring_read <= ring_read + 2'd1;
+        ring_read <= ring_read + 1'b1;
       end
     end
   end
@@ -224,14 +224,20 @@ module anthem_lms_front #(
     quad_count_sign <= {quad_count_sign[2:0], aligned_count_sign};
   end
 
-  // Hold the assertions until a reset has been seen
+  // Hold the assertions until a reset in functional mode
   // Registers start at any value, and the reset can read high before its first edge.
+  // A scan shift (test_mode 1) clocks every register from tck with every clock gate open,
+  // outside the schedule that the assertions check, so they are held from test_mode 1
+  // until the first reset after it returns to 0 (integration notes, Scan test).
+  // test_mode is read upwards from u_clk, since a port for it would change the netlist.
   // Synthesis defines SYNTHESIS and builds nothing of this block.
 `ifndef SYNTHESIS
   logic reset_seen = 1'b0;
 
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk or posedge u_clk.test_mode) begin
+    if (u_clk.test_mode) begin
+      reset_seen <= 1'b0;
+    end else if (!rst_n) begin
       reset_seen <= 1'b1;
     end
   end
@@ -239,8 +245,9 @@ module anthem_lms_front #(
   // Gradient steps meet the div4 edge in lane 0
   window_in_lane0: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(aligned_valid && aligned_window_step) || (div_phase == 2'd2));
 
-  // Live entries of the error ring: a write never finds the four entries
-  // live and a read never finds none. The schedule keeps at most three.
+  // Live entries of the error ring: a write never finds all RING_DEPTH
+  // entries unread, counting one read on the write's edge, and a read never
+  // finds none. The schedule keeps at most floor(C/4) + 1.
   int ring_live = 0;
 
   always_ff @(posedge clk) begin
@@ -251,7 +258,7 @@ module anthem_lms_front #(
     end
   end
 
-  ring_no_overwrite: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(aligned_valid && aligned_grad_step) || (ring_live < 4));
+  ring_no_overwrite: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(aligned_valid && aligned_grad_step) || (ring_live < RING_DEPTH));
   ring_no_underrun: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(aligned_valid && aligned_window_step) || (ring_live > 0));
 `endif
 
diff --git a/rtl/anthem_lms_grad.sv b/rtl/anthem_lms_grad.sv
index 5809960..ecfe3c2 100644
--- a/rtl/anthem_lms_grad.sv
+++ b/rtl/anthem_lms_grad.sv
@@ -158,14 +158,20 @@ module anthem_lms_grad #(
     end
   end
 
-  // Hold the assertions until a reset has been seen
+  // Hold the assertions until a reset in functional mode
   // Registers start at any value, and the reset can read high before its first edge.
+  // A scan shift (test_mode 1) clocks every register from tck with every clock gate open,
+  // outside the schedule that the assertions check, so they are held from test_mode 1
+  // until the first reset after it returns to 0 (integration notes, Scan test).
+  // test_mode is read upwards from u_clk, since a port for it would change the netlist.
   // Synthesis defines SYNTHESIS and builds nothing of this block.
 `ifndef SYNTHESIS
   logic reset_seen = 1'b0;
 
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk or posedge u_clk.test_mode) begin
+    if (u_clk.test_mode) begin
+      reset_seen <= 1'b0;
+    end else if (!rst_n) begin
       reset_seen <= 1'b1;
     end
   end
diff --git a/rtl/anthem_out.sv b/rtl/anthem_out.sv
index a21446e..7424810 100644
--- a/rtl/anthem_out.sv
+++ b/rtl/anthem_out.sv
@@ -287,14 +287,20 @@ module anthem_out (
     end
   end
 
-  // Hold the assertions until a reset has been seen
+  // Hold the assertions until a reset in functional mode
   // Registers start at any value, and the reset can read high before its first edge.
+  // A scan shift (test_mode 1) clocks every register from tck with every clock gate open,
+  // outside the schedule that the assertions check, so they are held from test_mode 1
+  // until the first reset after it returns to 0 (integration notes, Scan test).
+  // test_mode is read upwards from u_clk, since a port for it would change the netlist.
   // Synthesis defines SYNTHESIS and builds nothing of this block.
 `ifndef SYNTHESIS
   logic reset_seen = 1'b0;
 
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk or posedge u_clk.test_mode) begin
+    if (u_clk.test_mode) begin
+      reset_seen <= 1'b0;
+    end else if (!rst_n) begin
       reset_seen <= 1'b1;
     end
   end
diff --git a/rtl/anthem_pf.sv b/rtl/anthem_pf.sv
index df6f233..037713b 100644
--- a/rtl/anthem_pf.sv
+++ b/rtl/anthem_pf.sv
@@ -222,16 +222,16 @@ module anthem_pf (
     queue_tail <= tail_next;
   end
 
-  // Hold the assertion until a reset has been seen
-  // Registers start at any value, and rst_core_n can read high before its first edge.
-  // Synthesis defines SYNTHESIS and builds nothing of this block.
+  // Hold the assertion until a reset in functional mode
+  // Registers start at any value, and a scan shift (test_mode 1) clocks them from tck with every
+  // gate open (integration notes, Scan test). test_mode is read upwards from u_clk, since a port
+  // would change the netlist. Synthesis defines SYNTHESIS and builds nothing of this block.
 `ifndef SYNTHESIS
   logic reset_seen = 1'b0;
 
-  always_ff @(posedge clk_core) begin
-    if (!rst_core_n) begin
-      reset_seen <= 1'b1;
-    end
+  always_ff @(posedge clk_core or posedge u_clk.test_mode) begin
+    if (u_clk.test_mode) reset_seen <= 1'b0;
+    else if (!rst_core_n) reset_seen <= 1'b1;
   end
 
   // Check that the queue never overflows
diff --git a/rtl/anthem_vit.sv b/rtl/anthem_vit.sv
index ca2798b..198d401 100644
--- a/rtl/anthem_vit.sv
+++ b/rtl/anthem_vit.sv
@@ -237,14 +237,20 @@ module anthem_vit (
     end
   end
 
-  // Hold the assertions until a reset has been seen
+  // Hold the assertions until a reset in functional mode
   // Registers start at any value, and the reset can read high before its first edge.
+  // A scan shift (test_mode 1) clocks every register from tck with every clock gate open,
+  // outside the schedule that the assertions check, so they are held from test_mode 1
+  // until the first reset after it returns to 0 (integration notes, Scan test).
+  // test_mode is read upwards from u_clk, since a port for it would change the netlist.
   // Synthesis defines SYNTHESIS and builds nothing of this block.
 `ifndef SYNTHESIS
   logic reset_seen = 1'b0;
 
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk or posedge u_clk.test_mode) begin
+    if (u_clk.test_mode) begin
+      reset_seen <= 1'b0;
+    end else if (!rst_n) begin
       reset_seen <= 1'b1;
     end
   end
diff --git a/rtl/anthem_vit_buffer.sv b/rtl/anthem_vit_buffer.sv
index 39a4399..e1dc6a7 100644
--- a/rtl/anthem_vit_buffer.sv
+++ b/rtl/anthem_vit_buffer.sv
@@ -120,14 +120,20 @@ module anthem_vit_buffer (
     end
   end
 
-  // Hold the assertions until a reset has been seen
+  // Hold the assertions until a reset in functional mode
   // Registers start at any value, and the reset can read high before its first edge.
+  // A scan shift (test_mode 1) clocks every register from tck with every clock gate open,
+  // outside the schedule that the assertions check, so they are held from test_mode 1
+  // until the first reset after it returns to 0 (integration notes, Scan test).
+  // test_mode is read upwards from u_clk, since a port for it would change the netlist.
   // Synthesis defines SYNTHESIS and builds nothing of this block.
 `ifndef SYNTHESIS
   logic reset_seen = 1'b0;
 
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk or posedge u_clk.test_mode) begin
+    if (u_clk.test_mode) begin
+      reset_seen <= 1'b0;
+    end else if (!rst_n) begin
       reset_seen <= 1'b1;
     end
   end
diff --git a/rtl/anthem_vit_traceback.sv b/rtl/anthem_vit_traceback.sv
index f0baee1..a27fa71 100644
--- a/rtl/anthem_vit_traceback.sv
+++ b/rtl/anthem_vit_traceback.sv
@@ -182,14 +182,20 @@ module anthem_vit_traceback (
     end
   end
 
-  // Hold the assertions until a reset has been seen
+  // Hold the assertions until a reset in functional mode
   // Registers start at any value, and the reset can read high before its first edge.
+  // A scan shift (test_mode 1) clocks every register from tck with every clock gate open,
+  // outside the schedule that the assertions check, so they are held from test_mode 1
+  // until the first reset after it returns to 0 (integration notes, Scan test).
+  // test_mode is read upwards from u_clk, since a port for it would change the netlist.
   // Synthesis defines SYNTHESIS and builds nothing of this block.
 `ifndef SYNTHESIS
   logic reset_seen = 1'b0;
 
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk or posedge u_clk.test_mode) begin
+    if (u_clk.test_mode) begin
+      reset_seen <= 1'b0;
+    end else if (!rst_n) begin
       reset_seen <= 1'b1;
     end
   end
