// ============================================================================
// l2_output.sv: L2 line request lanes, hits and replays
// ============================================================================

module l2_output (
  input  logic             clk,
  input  logic             rst,

  // L2 port
  output logic [3:0]       l2_req_valid,
  input  logic [3:0]       l2_req_ready,
  output logic [191:0]     l2_req_data,

  // hits from RS
  input  logic             rs_valid,
  input  logic [6:0]       rs_slot,
  input  logic             rs_old,
  input  logic [3:0]       rs_req,
  input  logic [3:0][3:0]  rs_req_mask,
  input  logic [3:0][36:0] rs_req_pa,
  output logic             pipe_hold,

  // replays
  input  logic             rep_valid,
  input  logic [6:0]       rep_slot,
  input  logic [3:0]       rep_lanes,
  input  logic [39:0]      rep_offsets,
  input  logic [26:0]      rep_ppn,
  input  logic             rep_fault,
  input  logic             rep_stale,
  output logic             rep_ready,

  // tracker marks
  input  logic             fault_hit_valid,
  input  logic [3:0]       fault_hit_lanes,
  output logic             fault_rep_valid,
  output logic [6:0]       fault_rep_slot,
  output logic [3:0]       fault_rep_lanes,
  output logic [3:0]       done_valid,
  output logic [3:0][6:0]  done_slot,
  output logic [3:0][3:0]  done_lanes,

  // invalidate tags
  input  logic             inv_mark,
  output logic             output_old,

  output logic [2:0]       event_fault_lanes
);

  logic [3:0]        out_valid;
  logic [3:0][47:0]  out_data;
  logic [3:0]        out_old;
  logic [3:0]        skid_valid;
  logic [3:0][47:0]  skid_data;
  logic [3:0]        skid_old;

  // ==========================================================================
  // Lane claims
  // ==========================================================================

  // A lane takes one request a cycle and accepts it while its skid buffer is
  // empty. Hits claim their lanes first, even while RS is held.
  logic [3:0] need;
  logic [3:0] lane_free;
  logic       hits_go;

  assign need      = rs_req & {4{rs_valid}};
  assign pipe_hold = (need & skid_valid) != 4'd0;
  assign lane_free = ~skid_valid & ~need;
  assign hits_go   = rs_valid && !pipe_hold;

  // ==========================================================================
  // Replay lines
  // ==========================================================================

  logic [3:0][9:0] rep_offset;
  logic [3:0]      rep_leader;
  logic [3:0][3:0] rep_mask;
  logic            rep_lanes_free;
  logic            rep_take;

  for (genvar i = 0; i < 4; i++) begin : g_rep_offset
    assign rep_offset[i] = rep_offsets[10*i +: 10];
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rep_leader[i] = rep_lanes[i];
      for (int j = 0; j < 4; j++) begin
        rep_mask[i][j] = rep_lanes[j] && (rep_offset[j] == rep_offset[i]);
        if (j < i && rep_mask[i][j]) begin
          rep_leader[i] = 1'b0;
        end
      end
    end
  end

  assign rep_lanes_free = (rep_leader & ~lane_free) == 4'd0;

  // A faulting record waits out a fault mark of RS, so that at most four
  // lanes fault in a cycle and their count fits the counter event.
  assign rep_ready = rep_valid && (rep_fault ? !fault_hit_valid : rep_lanes_free);
  assign rep_take  = rep_ready && !rep_fault;

  assign fault_rep_valid = rep_ready && rep_fault;
  assign fault_rep_slot  = rep_slot;
  assign fault_rep_lanes = rep_lanes;

  // ==========================================================================
  // Output registers and skid buffers
  // ==========================================================================

  logic [3:0]       push;
  logic [3:0][47:0] push_data;
  logic [3:0]       push_old;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (hits_go && rs_req[i]) begin
        push[i]      = 1'b1;
        push_data[i] = {rs_req_mask[i], rs_slot, rs_req_pa[i]};
        push_old[i]  = rs_old;
      end else begin
        push[i]      = rep_take && rep_leader[i];
        push_data[i] = {rep_mask[i], rep_slot, rep_ppn, rep_offset[i]};
        push_old[i]  = rep_stale;
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic stalled;

    assign stalled = out_valid[i] && !l2_req_ready[i];

    always_ff @(posedge clk) begin
      if (rst) begin
        out_valid[i]  <= 1'b0;
        out_data[i]   <= 48'd0;
        out_old[i]    <= 1'b0;
        skid_valid[i] <= 1'b0;
        skid_old[i]   <= 1'b0;
      end else if (stalled) begin
        out_old[i] <= out_old[i] || inv_mark;
        if (push[i]) begin
          skid_valid[i] <= 1'b1;
          skid_old[i]   <= push_old[i] || inv_mark;
        end else begin
          skid_old[i] <= skid_old[i] || inv_mark;
        end
      end else if (skid_valid[i]) begin
        out_valid[i]  <= 1'b1;
        out_data[i]   <= skid_data[i];
        out_old[i]    <= skid_old[i] || inv_mark;
        skid_valid[i] <= 1'b0;
      end else if (push[i]) begin
        out_valid[i] <= 1'b1;
        out_data[i]  <= push_data[i];
        out_old[i]   <= push_old[i] || inv_mark;
      end else begin
        out_valid[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (stalled && push[i]) begin
        skid_data[i] <= push_data[i];
      end
    end

    // done marks, one cycle after the handshake
    always_ff @(posedge clk) begin
      if (rst) begin
        done_valid[i] <= 1'b0;
      end else begin
        done_valid[i] <= out_valid[i] && l2_req_ready[i];
      end
    end

    always_ff @(posedge clk) begin
      if (out_valid[i] && l2_req_ready[i]) begin
        done_slot[i]  <= out_data[i][43:37];
        done_lanes[i] <= out_data[i][47:44];
      end
    end

    assign l2_req_valid[i]         = out_valid[i];
    assign l2_req_data[48*i +: 48] = out_data[i];
  end

  assign output_old = ((out_valid & out_old) | (skid_valid & skid_old)) != 4'd0;

  // ==========================================================================
  // Fault event
  // ==========================================================================

  logic [3:0] fault_lanes;

  assign fault_lanes = fault_rep_valid ? rep_lanes : fault_hit_lanes;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_fault_lanes <= 3'd0;
    end else begin
      event_fault_lanes <= 3'(fault_lanes[0]) + 3'(fault_lanes[1]) + 3'(fault_lanes[2]) + 3'(fault_lanes[3]);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  for (genvar i = 0; i < 4; i++) begin : g_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push[i] && skid_valid[i]));
  end

endmodule
