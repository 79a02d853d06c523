// ============================================================================
// batch_tracker.sv: in-flight batches and in-order release
// ============================================================================

module batch_tracker (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  // allocation in DS
  input  logic            track_alloc,
  input  logic [14:0]     track_batch,
  input  logic [3:0]      track_lanes,
  output logic [6:0]      track_slot,
  output logic [7:0]      track_free,

  // lanes sent by the L2 output
  input  logic [3:0]      done_valid,
  input  logic [3:0][6:0] done_slot,
  input  logic [3:0][3:0] done_lanes,

  // faulting lanes
  input  logic            fault_hit_valid,
  input  logic [6:0]      fault_hit_slot,
  input  logic [3:0]      fault_hit_lanes,
  input  logic            fault_rep_valid,
  input  logic [6:0]      fault_rep_slot,
  input  logic [3:0]      fault_rep_lanes,

  // release port
  output logic            rel_valid,
  input  logic            rel_ready,
  output logic [15:0]     rel_data
);

  localparam int SLOTS       = 128;
  localparam int GROUP_SLOTS = 8;
  localparam int GROUPS      = SLOTS / GROUP_SLOTS;
  localparam int MARKS       = 6;

  // ==========================================================================
  // Marks
  // ==========================================================================

  logic [MARKS-1:0]      mark_valid;
  logic [MARKS-1:0][6:0] mark_slot;
  logic [MARKS-1:0][3:0] mark_lanes;
  logic [MARKS-1:0]      mark_fault;

  for (genvar i = 0; i < 4; i++) begin : g_done
    assign mark_valid[i] = done_valid[i];
    assign mark_slot[i]  = done_slot[i];
    assign mark_lanes[i] = done_lanes[i];
    assign mark_fault[i] = 1'b0;
  end

  assign mark_valid[4] = fault_hit_valid;
  assign mark_slot[4]  = fault_hit_slot;
  assign mark_lanes[4] = fault_hit_lanes;
  assign mark_fault[4] = 1'b1;

  assign mark_valid[5] = fault_rep_valid;
  assign mark_slot[5]  = fault_rep_slot;
  assign mark_lanes[5] = fault_rep_lanes;
  assign mark_fault[5] = 1'b1;

  // per-slot decode
  logic [SLOTS-1:0][3:0] slot_clear;
  logic [SLOTS-1:0]      slot_fault_set;
  logic [SLOTS-1:0]      slot_alloc;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_clear[s]     = 4'd0;
      slot_fault_set[s] = 1'b0;
      slot_alloc[s]     = track_alloc && (track_slot == s[6:0]);
      for (int m = 0; m < MARKS; m++) begin
        if (mark_valid[m] && (mark_slot[m] == s[6:0])) begin
          slot_clear[s]     = slot_clear[s] | mark_lanes[m];
          slot_fault_set[s] = slot_fault_set[s] | mark_fault[m];
        end
      end
    end
  end

  // ==========================================================================
  // Slot storage
  // ==========================================================================

  logic [SLOTS-1:0]       slot_complete;
  logic [SLOTS-1:0][15:0] slot_word;
  logic [GROUPS-1:0]      group_enable;
  logic [GROUPS-1:0]      group_clk;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_enable[g] = track_alloc && (track_slot[6:3] == g[3:0]);
      for (int m = 0; m < MARKS; m++) begin
        if (mark_valid[m] && (mark_slot[m][6:3] == g[3:0])) begin
          group_enable[g] = 1'b1;
        end
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    clock_gate u_group_gate (
      .clk         (clk),
      .enable      (group_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );

    for (genvar j = 0; j < GROUP_SLOTS; j++) begin : g_slot
      localparam int SLOT = g * GROUP_SLOTS + j;

      // No reset here. A slot is read only between its allocation, which
      // writes every field, and its release.
      logic [3:0]  pending;
      logic [14:0] batch;
      logic        fault;
      logic        batch_clk;

      always_ff @(posedge group_clk[g]) begin
        if (slot_alloc[SLOT]) begin
          pending <= track_lanes;
          fault   <= 1'b0;
        end else begin
          pending <= pending & ~slot_clear[SLOT];
          fault   <= fault | slot_fault_set[SLOT];
        end
      end

      // The batch number has a gate of its own, so it needs no hold path.
      clock_gate u_batch_gate (
        .clk         (clk),
        .enable      (slot_alloc[SLOT]),
        .test_enable (scan_en),
        .gated_clk   (batch_clk)
      );

      always_ff @(posedge batch_clk) begin
        batch <= track_batch;
      end

      assign slot_complete[SLOT] = (pending == 4'd0);
      assign slot_word[SLOT]     = {fault, batch};
    end
  end

  // ==========================================================================
  // Release pick
  // ==========================================================================

  logic [6:0]  head;
  logic        head_complete;
  logic        release_push;
  logic [15:0] release_word;
  logic        skid_valid;
  logic [15:0] skid_data;

  // track_free[7] is set only at 128 free slots, when no slot is in flight.
  assign head_complete = !track_free[7] && slot_complete[head];
  assign release_push  = head_complete && !skid_valid;
  assign release_word  = slot_word[head];

  // ==========================================================================
  // Pointers and release port
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      head       <= 7'd0;
      track_slot <= 7'd0;
      track_free <= 8'd128;
      rel_valid  <= 1'b0;
      rel_data   <= 16'd0;
      skid_valid <= 1'b0;
    end else begin
      if (release_push) begin
        head <= head + 7'd1;
      end
      if (track_alloc) begin
        track_slot <= track_slot + 7'd1;
      end
      track_free <= track_free - {7'd0, track_alloc} + {7'd0, release_push};

      // output register and skid buffer
      if (!rel_valid || rel_ready) begin
        if (skid_valid) begin
          rel_valid  <= 1'b1;
          rel_data   <= skid_data;
          skid_valid <= 1'b0;
        end else if (release_push) begin
          rel_valid <= 1'b1;
          rel_data  <= release_word;
        end else begin
          rel_valid <= 1'b0;
        end
      end else if (release_push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_push) begin
      skid_data <= release_word;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(track_alloc && (track_free == 8'd0)));

endmodule
