# ============================================================================
# tlb2k.patch: 2,048-entry TLB of the derivative maluku_vtlb_2k
# ============================================================================

--- a/rtl/maluku_vtlb.sv
+++ b/rtl/maluku_vtlb.sv
@@ -164,23 +164,23 @@
 
   // banks
   logic [3:0]       bank_read;
-  logic [3:0][6:0]  bank_read_set;
-  logic [3:0][18:0] bank_read_tag;
+  logic [3:0][7:0]  bank_read_set;
+  logic [3:0][17:0] bank_read_tag;
   logic [6:0]       bank_read_ctx;
   logic [3:0]       bank_hit;
   logic [3:0]       bank_perm;
   logic [3:0][26:0] bank_ppn;
   logic [3:0]       recent_update;
   logic [3:0]       recent_way;
-  logic [3:0][6:0]  recent_set;
+  logic [3:0][7:0]  recent_set;
   logic [3:0][1:0]  bank_write;
-  logic [3:0][6:0]  bank_write_set;
+  logic [3:0][7:0]  bank_write_set;
   logic [63:0]      bank_write_data;
 
   // fills
   logic             fill_valid;
   logic [1:0]       fill_bank;
-  logic [6:0]       fill_set;
+  logic [7:0]       fill_set;
   logic [63:0]      fill_word;
   logic [3:0]       fill_way;
   logic             fill_grant;
@@ -197,7 +197,7 @@
   logic             inv_busy;
   logic             clear_read;
   logic             clear_write;
-  logic [6:0]       clear_set;
+  logic [7:0]       clear_set;
   logic [6:0]       clear_ctx;
   logic [3:0][1:0]  clear_match;
   logic [3:0][1:0]  clear_way_write;
--- a/rtl/bank_crossbar.sv
+++ b/rtl/bank_crossbar.sv
@@ -27,8 +27,8 @@
 
   // lookups into the banks (XB)
   output logic [3:0]       bank_read,
-  output logic [3:0][6:0]  bank_read_set,
-  output logic [3:0][18:0] bank_read_tag,
+  output logic [3:0][7:0]  bank_read_set,
+  output logic [3:0][17:0] bank_read_tag,
   output logic [6:0]       bank_read_ctx,
 
   // results from the banks (TC)
@@ -39,16 +39,16 @@
   // fill and clear writes
   input  logic             fill_valid,
   input  logic [1:0]       fill_bank,
-  input  logic [6:0]       fill_set,
+  input  logic [7:0]       fill_set,
   input  logic [63:0]      fill_word,
   input  logic [3:0]       fill_way,
   output logic             fill_grant,
   input  logic             clear_owns,
   input  logic             clear_write,
-  input  logic [6:0]       clear_set,
+  input  logic [7:0]       clear_set,
   input  logic [3:0][1:0]  clear_way_write,
   output logic [3:0][1:0]  bank_write,
-  output logic [3:0][6:0]  bank_write_set,
+  output logic [3:0][7:0]  bank_write_set,
   output logic [63:0]      bank_write_data,
 
   // invalidate tags
@@ -94,12 +94,12 @@
   always_comb begin
     for (int b = 0; b < 4; b++) begin
       bank_read[b]     = xb_valid && xb_bank_used[b] && advance;
-      bank_read_set[b] = 7'd0;
-      bank_read_tag[b] = 19'd0;
+      bank_read_set[b] = 8'd0;
+      bank_read_tag[b] = 18'd0;
       for (int g = 0; g < 4; g++) begin
         if (xb_bank_sel[b][g]) begin
-          bank_read_set[b] = bank_read_set[b] | xb_vpn[g][8:2];
-          bank_read_tag[b] = bank_read_tag[b] | xb_vpn[g][27:9];
+          bank_read_set[b] = bank_read_set[b] | xb_vpn[g][9:2];
+          bank_read_tag[b] = bank_read_tag[b] | xb_vpn[g][27:10];
         end
       end
     end
--- a/rtl/tlb_bank.sv
+++ b/rtl/tlb_bank.sv
@@ -8,8 +8,8 @@
 
   // lookup (XB)
   input  logic        read,
-  input  logic [6:0]  read_set,
-  input  logic [18:0] read_tag,
+  input  logic [7:0]  read_set,
+  input  logic [17:0] read_tag,
   input  logic [6:0]  read_ctx,
 
   // result (TC)
@@ -20,7 +20,7 @@
   // most recently used way, one cycle after the first TC cycle
   output logic        recent_update,
   output logic        recent_way,
-  output logic [6:0]  recent_set,
+  output logic [7:0]  recent_set,
 
   // clear scan, and the drain for the double-way check
   input  logic        clear_read,
@@ -30,7 +30,7 @@
 
   // fill or clear write, one way each, and the set of a clear read
   input  logic [1:0]  write,
-  input  logic [6:0]  write_set,
+  input  logic [7:0]  write_set,
   input  logic [63:0] write_data
 );
 
@@ -42,12 +42,12 @@
 
   for (genvar w = 0; w < 2; w++) begin : g_way
     logic       enable;
-    logic [6:0] address;
+    logic [7:0] address;
 
     assign enable  = read || clear_read || write[w];
     assign address = read ? read_set : write_set;
 
-    sram_128x64 u_sram (
+    sram_256x64 u_sram (
       .clk        (clk),
       .enable     (enable),
       .write      (write[w]),
@@ -61,9 +61,9 @@
   // Tag compare
   // ==========================================================================
 
-  logic [6:0]  look_set;
+  logic [7:0]  look_set;
   logic [6:0]  look_ctx;
-  logic [18:0] look_tag;
+  logic [17:0] look_tag;
   logic        fresh;
 
   always_ff @(posedge clk) begin
@@ -82,7 +82,7 @@
     end
   end
 
-  // word: {6'b0, valid, ctx[6:0], tag[18:0], perm[3:0], ppn[26:0]}
+  // word: {7'b0, valid, ctx[6:0], tag[17:0], perm[3:0], ppn[26:0]}
   logic [1:0] way_hit;
   logic       live_hit;
   logic       live_way;
@@ -90,10 +90,10 @@
   logic [26:0] live_ppn;
 
   for (genvar w = 0; w < 2; w++) begin : g_compare
-    assign way_hit[w] = read_data[w][57]
-                     && (read_data[w][56:50] == look_ctx)
-                     && (read_data[w][49:31] == look_tag);
-    assign clear_match[w] = read_data[w][57] && (read_data[w][56:50] == clear_ctx);
+    assign way_hit[w] = read_data[w][56]
+                     && (read_data[w][55:49] == look_ctx)
+                     && (read_data[w][48:31] == look_tag);
+    assign clear_match[w] = read_data[w][56] && (read_data[w][55:49] == clear_ctx);
   end
 
   // Way 0 wins where both ways hold the page.
@@ -144,7 +144,7 @@
   // ==========================================================================
 
   // Registered, so that neither the tag compare nor the pipeline hold reaches
-  // the 128 replacement bits of the bank.
+  // the 256 replacement bits of the bank.
   always_ff @(posedge clk) begin
     if (rst) begin
       recent_update <= 1'b0;
--- a/rtl/tlb_replacement.sv
+++ b/rtl/tlb_replacement.sv
@@ -10,12 +10,12 @@
   // hits, a cycle after TC
   input  logic [3:0]      recent_update,
   input  logic [3:0]      recent_way,
-  input  logic [3:0][6:0] recent_set,
+  input  logic [3:0][7:0] recent_set,
 
   // fills
   input  logic            fill_grant,
   input  logic [1:0]      fill_bank,
-  input  logic [6:0]      fill_set,
+  input  logic [7:0]      fill_set,
   output logic [3:0]      fill_way
 );
 
@@ -23,7 +23,7 @@
     logic         bank_fill;
     logic         bank_enable;
     logic         bank_clk;
-    logic [127:0] bank_recent;
+    logic [255:0] bank_recent;
 
     // A fill writes the way that was not used last. Every bank reads its own
     // bit, so fill_bank only picks the bank that is written.
@@ -42,12 +42,12 @@
     // A fill and a hit on the same set leave the fill's way as the most
     // recent one.
     always_ff @(posedge bank_clk) begin
-      for (int s = 0; s < 128; s++) begin
+      for (int s = 0; s < 256; s++) begin
         if (rst) begin
           bank_recent[s] <= 1'b0;
-        end else if (bank_fill && (fill_set == 7'(s))) begin
+        end else if (bank_fill && (fill_set == 8'(s))) begin
           bank_recent[s] <= fill_way[b];
-        end else if (recent_update[b] && (recent_set[b] == 7'(s))) begin
+        end else if (recent_update[b] && (recent_set[b] == 8'(s))) begin
           bank_recent[s] <= recent_way[b];
         end
       end
--- a/rtl/tlb_clear.sv
+++ b/rtl/tlb_clear.sv
@@ -36,7 +36,7 @@
   // scan port of the banks
   output logic            clear_read,
   output logic            clear_write,
-  output logic [6:0]      clear_set,
+  output logic [7:0]      clear_set,
   output logic [6:0]      clear_ctx,
   input  logic [3:0][1:0] clear_match,
   output logic [3:0][1:0] clear_way_write,
@@ -56,7 +56,7 @@
   logic         reset_clear;
   logic         reset_clear_next;
   logic         phase;
-  logic [6:0]   set_next;
+  logic [7:0]   set_next;
   logic         phase_next;
   logic         old_left;
   logic         done_next;
@@ -84,8 +84,8 @@
     phase_next       = phase;
     done_next        = 1'b0;
     if (reset_clear) begin
-      set_next = clear_set + 7'd1;
-      if (clear_set == 7'd127) begin
+      set_next = clear_set + 8'd1;
+      if (clear_set == 8'd255) begin
         reset_clear_next = 1'b0;
       end
     end else begin
@@ -104,15 +104,15 @@
         DRAIN: begin
           if (!input_busy && !merge_busy) begin
             state_next = SCAN;
-            set_next   = 7'd0;
+            set_next   = 8'd0;
             phase_next = 1'b0;
           end
         end
         SCAN: begin
           phase_next = !phase;
           if (phase) begin
-            set_next = clear_set + 7'd1;
-            if (clear_set == 7'd127) begin
+            set_next = clear_set + 8'd1;
+            if (clear_set == 8'd255) begin
               state_next = WAIT;
             end
           end
@@ -134,7 +134,7 @@
     if (rst) begin
       state         <= IDLE;
       reset_clear   <= 1'b1;
-      clear_set     <= 7'd0;
+      clear_set     <= 8'd0;
       phase         <= 1'b0;
       inv_ready_q   <= 1'b0;
       mmu_inv_done  <= 1'b0;
--- a/rtl/sram_256x64.sv
+++ b/rtl/sram_256x64.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// sram_256x64.sv: parked-request store, one fakeram_256x64
+// sram_256x64.sv: TLB way or parked-request store, one fakeram_256x64
 // ============================================================================
 
 module sram_256x64 (
--- a/rtl/miss_handler.sv
+++ b/rtl/miss_handler.sv
@@ -22,7 +22,7 @@
   // TLB fill
   output logic             fill_valid,
   output logic [1:0]       fill_bank,
-  output logic [6:0]       fill_set,
+  output logic [7:0]       fill_set,
   output logic [63:0]      fill_word,
   input  logic             fill_grant,
 
--- a/rtl/miss_table.sv
+++ b/rtl/miss_table.sv
@@ -65,7 +65,7 @@
   // TLB fill
   output logic        fill_valid,
   output logic [1:0]  fill_bank,
-  output logic [6:0]  fill_set,
+  output logic [7:0]  fill_set,
   output logic [63:0] fill_word,
   input  logic        fill_grant,
 
@@ -552,7 +552,7 @@
   logic [4:0]       fill_next;
   vector_t          offered;
   logic [1:0]       pick_bank;
-  logic [6:0]       pick_set;
+  logic [7:0]       pick_set;
   logic [63:0]      pick_word;
 
   always_comb begin
@@ -572,8 +572,8 @@
     pick_word = '0;
     for (int e = 0; e < ENTRIES; e++) begin
       pick_bank = pick_bank | ({2{fill_pick[e]}} & entry_vpn[e][1:0]);
-      pick_set  = pick_set | ({7{fill_pick[e]}} & entry_vpn[e][8:2]);
-      pick_word = pick_word | ({64{fill_pick[e]}} & {6'b0, 1'b1, entry_ctx[e], entry_vpn[e][27:9],
+      pick_set  = pick_set | ({8{fill_pick[e]}} & entry_vpn[e][9:2]);
+      pick_word = pick_word | ({64{fill_pick[e]}} & {7'b0, 1'b1, entry_ctx[e], entry_vpn[e][27:10],
                                                      entry_perm[e], entry_ppn[e]});
     end
   end
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -57,7 +57,7 @@
   // Register map
   // ==========================================================================
 
-  localparam logic [31:0] IDENT_VALUE   = 32'h5654_0001;
+  localparam logic [31:0] IDENT_VALUE   = 32'h5654_0002;
 
   localparam logic [15:0] ADDR_IDENT      = 16'h0000;
   localparam logic [15:0] ADDR_STATUS     = 16'h0004;
