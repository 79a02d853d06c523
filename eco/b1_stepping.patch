# ============================================================================
# b1_stepping.patch: walk limit register of the B1 stepping
# ============================================================================

--- a/rtl/maluku_vtlb.sv
+++ b/rtl/maluku_vtlb.sv
@@ -240,6 +240,7 @@
   logic             ack_level;
   logic [31:0]      ack_rdata;
   logic [8:0]       park_reserve;
+  logic [3:0]       walk_limit;
 
   // counter events
   logic             event_batch;
@@ -576,7 +577,8 @@
     .event_walk        (event_walk),
     .event_replay      (event_replay),
     .event_rsp_drop    (event_rsp_drop),
-    .park_reserve      (park_reserve)
+    .park_reserve      (park_reserve),
+    .walk_limit        (walk_limit)
   );
 
   // ==========================================================================
@@ -660,7 +662,8 @@
     .desc_read_offset  (desc_read_offset),
     .desc_read_ctx     (desc_read_ctx),
     .desc_read_enable  (desc_read_enable),
-    .park_reserve      (park_reserve)
+    .park_reserve      (park_reserve),
+    .walk_limit        (walk_limit)
   );
 
   // ==========================================================================
--- a/rtl/miss_handler.sv
+++ b/rtl/miss_handler.sv
@@ -58,7 +58,10 @@
   output logic             event_rsp_drop,
 
   // allocation waits below this many free parked slots
-  input  logic [8:0]       park_reserve
+  input  logic [8:0]       park_reserve,
+
+  // allocation waits at this many open walks, 0 for no limit
+  input  logic [3:0]       walk_limit
 );
 
   // queue head
@@ -155,6 +158,7 @@
     .next_vpn          (next_vpn),
     .free_count        (free_count),
     .park_reserve      (park_reserve),
+    .walk_limit        (walk_limit),
     .first_slot        (first_slot),
     .second_slot       (second_slot),
     .take_second       (take_second),
--- a/rtl/miss_table.sv
+++ b/rtl/miss_table.sv
@@ -20,6 +20,7 @@
   // park store
   input  logic [9:0]  free_count,
   input  logic [8:0]  park_reserve,
+  input  logic [3:0]  walk_limit,
   input  logic [8:0]  first_slot,
   input  logic [8:0]  second_slot,
   output logic        take_second,
@@ -189,6 +190,7 @@
   logic    hit_stale;
   logic    append_slots_ok;
   logic    allocation_slots_ok;
+  logic    walk_room;
   logic    entry_available;
   vector_t free_entry;
   logic    do_append;
@@ -206,8 +208,49 @@
   assign hit       = |match;
   assign hit_stale = |(match & stale);
 
+  // open walks: QUEUED and WALKING are the only used states whose low bits differ
+  logic [4:0] walks_open;
+
+  always_comb begin
+    walks_open = '0;
+    for (int e = 0; e < ENTRIES; e++) begin
+      walks_open = walks_open + 5'(state[e][1] ^ state[e][0]);
+    end
+  end
+
+  // The allocation loop reads registers only. Each cycle the count is
+  // compared with the limit at one less, equal and one more, and the next
+  // cycle takes the compare that its count needs: one more after an
+  // allocation, one less after an answered walk. The limit in force is thus
+  // the register's value of the cycle before.
+  logic limit_near_q;
+  logic limit_reached_q;
+  logic limit_passed_q;
+  logic allocated_q;
+  logic answered_q;
+  logic dropped_q;
+  logic walk_answered;
+  logic walks_held;
+
+  always_ff @(posedge clk) begin
+    limit_near_q    <= walk_limit != 4'd0 && walks_open + 5'd1 >= {1'b0, walk_limit};
+    limit_reached_q <= walk_limit != 4'd0 && walks_open >= {1'b0, walk_limit};
+    limit_passed_q  <= walk_limit != 4'd0 && walks_open > {1'b0, walk_limit};
+    allocated_q     <= do_alloc;
+    answered_q      <= rsp_valid;
+    dropped_q       <= !rst && rsp_drop;
+  end
+
+  // dropped_q repeats event_rsp_drop beside the allocation, whose own flop
+  // drives the counter in the register file.
+  assign walk_answered = answered_q && !dropped_q;
+  assign walks_held    = limit_passed_q
+                      || (limit_reached_q && !(walk_answered && !allocated_q))
+                      || (limit_near_q && allocated_q && !walk_answered);
+  assign walk_room     = !walks_held;
+
   // free slots needed to allocate and to append
-  assign allocation_slots_ok = free_count >= 10'd2 && free_count >= {1'b0, park_reserve};
+  assign allocation_slots_ok = free_count >= 10'd2 && free_count >= {1'b0, park_reserve} && walk_room;
   assign append_slots_ok     = free_count != 10'd0;
   assign entry_available     = !(&busy);
   assign free_entry          = lowest(~busy);
@@ -568,5 +611,8 @@
   end
 
   assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(match));
+  assert property (@(posedge clk) disable iff (rst !== 1'b0)
+                   walks_held == ($past(walk_limit) != 4'd0 && walks_open >= {1'b0, $past(walk_limit)}));
+  assert property (@(posedge clk) disable iff (rst !== 1'b0) dropped_q == event_rsp_drop);
 
 endmodule
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -48,8 +48,9 @@
   input  logic [6:0]  desc_read_ctx,
   input  logic        desc_read_enable,
 
-  // parked-slot reserve of the miss table
-  output logic [8:0]  park_reserve
+  // parked-slot reserve and walk limit of the miss table
+  output logic [8:0]  park_reserve,
+  output logic [3:0]  walk_limit
 );
 
   // ==========================================================================
@@ -58,11 +59,12 @@
 
   localparam logic [31:0] IDENT_VALUE   = 32'h5654_0001;
 
-  localparam logic [15:0] ADDR_IDENT    = 16'h0000;
-  localparam logic [15:0] ADDR_STATUS   = 16'h0004;
-  localparam logic [15:0] ADDR_RESERVE  = 16'h0008;
-  localparam logic [7:0]  PAGE_DESC     = 8'h01;
-  localparam logic [10:0] PAGE_COUNT    = 11'h010;
+  localparam logic [15:0] ADDR_IDENT      = 16'h0000;
+  localparam logic [15:0] ADDR_STATUS     = 16'h0004;
+  localparam logic [15:0] ADDR_RESERVE    = 16'h0008;
+  localparam logic [15:0] ADDR_WALK_LIMIT = 16'h000C;
+  localparam logic [7:0]  PAGE_DESC       = 8'h01;
+  localparam logic [10:0] PAGE_COUNT      = 11'h010;
 
   localparam logic [1:0]  WORD_BASE_LO  = 2'd0;
   localparam logic [1:0]  WORD_BASE_HI  = 2'd1;
@@ -233,6 +235,20 @@
   end
 
   // ==========================================================================
+  // Walk limit
+  // ==========================================================================
+
+  // The limit sits on the ungated clock like the reserve, so the layout
+  // change adds no clock leaf.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      walk_limit <= '0;
+    end else if (write && access_addr == ADDR_WALK_LIMIT) begin
+      walk_limit <= access_wdata[3:0];
+    end
+  end
+
+  // ==========================================================================
   // Event counters
   // ==========================================================================
 
@@ -293,6 +309,9 @@
       end
       ADDR_RESERVE: begin
         read_value = {23'd0, park_reserve};
+      end
+      ADDR_WALK_LIMIT: begin
+        read_value = {28'd0, walk_limit};
       end
       default: begin
         if (hit_desc) begin
