ECO 2 (release 1.4), E3: bit 1 of control register 46, fail_hold (reset 0).
Applies with patch -p1 --fuzz=0 on a copy that has ECO 1's four patches.

Registers whose next state changes:
  u_lms/live[3:0]       clk_div4   E1's clear of live[quad_num] takes one more
                                   AND term, set_fail_hold[quad_num]
New registers:
  u_frm/cfg_fail_hold   clk_core_g (u_frm's clk, as cfg_freeze); synchronous
                                   reset to 0; loads packet_value[1] on the
                                   enable that loads cfg_freeze (a write of
                                   address 46)
  u_lms/set_fail_hold[3:0]  clk_div4  no reset, as the other set_* copies;
                                   bit i loads cfg_fail_hold when start_req4
                                   is 1 and blk_num is i
New gates (RTL terms): the 4-to-1 read of set_fail_hold by quad_num, one
AND input on live's clear, the per-bit load enables of set_fail_hold and
the enable-and-reset term of cfg_fail_hold. Ports of anthem_mlse, latency
and throughput are unchanged; cfg_fail_hold is a new port between u_frm
and u_lms inside anthem_mlse.

diff --git a/rtl/anthem_frm.sv b/rtl/anthem_frm.sv
index f9ed009..b15e046 100644
--- a/rtl/anthem_frm.sv
+++ b/rtl/anthem_frm.sv
@@ -33,6 +33,7 @@ module anthem_frm #(
   output logic [8:0] cfg_err_limit,
   output logic [8:0] cfg_occ_min,
   output logic cfg_freeze,
+  output logic cfg_fail_hold,
   output logic cfg_change
 );
 
@@ -264,6 +265,7 @@ module anthem_frm #(
       cfg_err_limit <= 9'd64;
       cfg_occ_min <= 9'd32;
       cfg_freeze <= 1'b0;
+      cfg_fail_hold <= 1'b0;
       cfg_change <= 1'b0;
     end else begin
       if (flags_clear) begin
@@ -307,8 +309,13 @@ module anthem_frm #(
             cfg_occ_min <= packet_value[8:0];
             cfg_change <= 1'b1;
           end
+          // ECO 2 (E3): bit 1 of the control register is fail_hold. New
+          // register cfg_fail_hold, clock clk (clk_core_g in anthem_mlse),
+          // synchronous reset to 0; it loads with cfg_freeze, on the same
+          // enable.
           ADDRESS_CONTROL: begin
             cfg_freeze <= packet_value[0];
+            cfg_fail_hold <= packet_value[1];
             cfg_change <= 1'b1;
           end
           default: begin
diff --git a/rtl/anthem_lms.sv b/rtl/anthem_lms.sv
index 59b821a..8f0a68d 100644
--- a/rtl/anthem_lms.sv
+++ b/rtl/anthem_lms.sv
@@ -22,6 +22,7 @@ module anthem_lms #(
   input  logic [8:0]              cfg_err_limit,
   input  logic [8:0]              cfg_occ_min,
   input  logic                    cfg_freeze,
+  input  logic                    cfg_fail_hold,
   input  logic                    cfg_change,
   input  logic                    lms_valid,
   input  logic [1:0]              lms_dec,
@@ -81,6 +82,7 @@ module anthem_lms #(
   logic [3:0][8:0]  set_limit;
   logic [3:0][8:0]  set_occ_min;
   logic [3:0][7:0]  set_p;
+  logic [3:0]       set_fail_hold;
 
   // Adaptive state and stored updates
   logic [FFE_TAPS-1:0][15:0]       bank;
@@ -349,15 +351,29 @@ module anthem_lms #(
     end
   end
 
+  // ECO 2 (E3): each block's copy of fail_hold, taken at its start as the
+  // other settings are and as freeze is taken into live[blk_num]. New
+  // registers set_fail_hold[3:0], clock clk_div4, no reset (as the other
+  // set_* registers: a block's copy is written at its start, before its
+  // last quad can read it); each loads at start_req4 when blk_num selects it.
+  always_ff @(posedge clk_div4) begin
+    if (start_req4) begin
+      set_fail_hold[blk_num] <= cfg_fail_hold;
+    end
+  end
+
   // Live updates: set at a block's start unless frozen, cleared when used,
   // when a later start takes a configuration change, or (ECO 1, E1) when
-  // the block fails. The block's last quad carries its number in quad_num;
+  // the block fails and (ECO 2, E3) its copy of fail_hold is 1. ECO 2
+  // changes the next state of live[3:0] (clock clk_div4) by that one AND
+  // term, indexed by quad_num as the clear is. The block's last quad
+  // carries its number in quad_num;
   // its fail is known on the edge that takes that quad, at least 393
   // cycles before the next start of the same number (doc/microarchitecture,
   // ECO 1), so the clear never meets that start.
   always_comb begin
     live_next = live;
-    if (stats_block_ends && stats_block_fail) begin
+    if (stats_block_ends && stats_block_fail && set_fail_hold[quad_num]) begin
       live_next[quad_num] = 1'b0;
     end
     if (done_req4) begin
diff --git a/rtl/anthem_mlse.sv b/rtl/anthem_mlse.sv
index 6248619..6e5d78c 100644
--- a/rtl/anthem_mlse.sv
+++ b/rtl/anthem_mlse.sv
@@ -55,6 +55,7 @@ module anthem_mlse #(
   logic [8:0]            cfg_err_limit;
   logic [8:0]            cfg_occ_min;
   logic                  cfg_freeze;
+  logic                  cfg_fail_hold;
   logic                  cfg_change;
 
   // Adaptive state towards the datapath
@@ -204,6 +205,7 @@ module anthem_mlse #(
     .cfg_err_limit(cfg_err_limit),
     .cfg_occ_min(cfg_occ_min),
     .cfg_freeze(cfg_freeze),
+    .cfg_fail_hold(cfg_fail_hold),
     .cfg_change(cfg_change)
   );
 
@@ -461,6 +463,7 @@ module anthem_mlse #(
     .cfg_err_limit(cfg_err_limit),
     .cfg_occ_min(cfg_occ_min),
     .cfg_freeze(cfg_freeze),
+    .cfg_fail_hold(cfg_fail_hold),
     .cfg_change(cfg_change),
     .lms_valid(lms_valid),
     .lms_dec(lms_dec),
