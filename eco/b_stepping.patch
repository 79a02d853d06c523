# ============================================================================
# b_stepping.patch: parked-slot reserve register of the B stepping
# ============================================================================

--- a/rtl/maluku_vtlb.sv
+++ b/rtl/maluku_vtlb.sv
@@ -239,6 +239,7 @@
   logic [31:0]      req_wdata;
   logic             ack_level;
   logic [31:0]      ack_rdata;
+  logic [8:0]       park_reserve;
 
   // counter events
   logic             event_batch;
@@ -574,7 +575,8 @@
     .event_miss_groups (event_miss_groups),
     .event_walk        (event_walk),
     .event_replay      (event_replay),
-    .event_rsp_drop    (event_rsp_drop)
+    .event_rsp_drop    (event_rsp_drop),
+    .park_reserve      (park_reserve)
   );
 
   // ==========================================================================
@@ -657,7 +659,8 @@
     .desc_read_stride  (desc_read_stride),
     .desc_read_offset  (desc_read_offset),
     .desc_read_ctx     (desc_read_ctx),
-    .desc_read_enable  (desc_read_enable)
+    .desc_read_enable  (desc_read_enable),
+    .park_reserve      (park_reserve)
   );
 
   // ==========================================================================
--- a/rtl/miss_handler.sv
+++ b/rtl/miss_handler.sv
@@ -55,7 +55,10 @@
   output logic [2:0]       event_miss_groups,
   output logic             event_walk,
   output logic             event_replay,
-  output logic             event_rsp_drop
+  output logic             event_rsp_drop,
+
+  // allocation waits below this many free parked slots
+  input  logic [8:0]       park_reserve
 );
 
   // queue head
@@ -151,6 +154,7 @@
     .next_ctx          (next_ctx),
     .next_vpn          (next_vpn),
     .free_count        (free_count),
+    .park_reserve      (park_reserve),
     .first_slot        (first_slot),
     .second_slot       (second_slot),
     .take_second       (take_second),
--- a/rtl/miss_table.sv
+++ b/rtl/miss_table.sv
@@ -19,6 +19,7 @@
 
   // park store
   input  logic [9:0]  free_count,
+  input  logic [8:0]  park_reserve,
   input  logic [8:0]  first_slot,
   input  logic [8:0]  second_slot,
   output logic        take_second,
@@ -206,7 +207,7 @@
   assign hit_stale = |(match & stale);
 
   // free slots needed to allocate and to append
-  assign allocation_slots_ok = free_count >= 10'd2;
+  assign allocation_slots_ok = free_count >= 10'd2 && free_count >= {1'b0, park_reserve};
   assign append_slots_ok     = free_count != 10'd0;
   assign entry_available     = !(&busy);
   assign free_entry          = lowest(~busy);
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -46,7 +46,10 @@
   input  logic [11:0] desc_read_stride,
   input  logic [11:0] desc_read_offset,
   input  logic [6:0]  desc_read_ctx,
-  input  logic        desc_read_enable
+  input  logic        desc_read_enable,
+
+  // parked-slot reserve of the miss table
+  output logic [8:0]  park_reserve
 );
 
   // ==========================================================================
@@ -57,6 +60,7 @@
 
   localparam logic [15:0] ADDR_IDENT    = 16'h0000;
   localparam logic [15:0] ADDR_STATUS   = 16'h0004;
+  localparam logic [15:0] ADDR_RESERVE  = 16'h0008;
   localparam logic [7:0]  PAGE_DESC     = 8'h01;
   localparam logic [10:0] PAGE_COUNT    = 11'h010;
 
@@ -215,6 +219,20 @@
   assign desc_read_stream = access_addr[7:4];
 
   // ==========================================================================
+  // Parked-slot reserve
+  // ==========================================================================
+
+  // The reserve sits on the ungated clock with no gate of its own, so the
+  // layout change adds no clock leaf.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      park_reserve <= 9'd32;
+    end else if (write && access_addr == ADDR_RESERVE) begin
+      park_reserve <= access_wdata[8:0];
+    end
+  end
+
+  // ==========================================================================
   // Event counters
   // ==========================================================================
 
@@ -272,6 +290,9 @@
       end
       ADDR_STATUS: begin
         read_value = {30'd0, inv_busy, clear_busy};
+      end
+      ADDR_RESERVE: begin
+        read_value = {23'd0, park_reserve};
       end
       default: begin
         if (hit_desc) begin
