// ============================================================================
// bank_crossbar.sv: groups to banks, results back (TC, RS)
// ============================================================================

module bank_crossbar (
  input  logic             clk,
  input  logic             rst,

  // pipeline control
  input  logic             pipe_hold,

  // XB register
  input  logic             xb_valid,
  input  logic [6:0]       xb_slot,
  input  logic [6:0]       xb_ctx,
  input  logic             xb_last,
  input  logic [3:0]       xb_fault_lanes,
  input  logic [3:0]       xb_lane_in_part,
  input  logic [3:0]       xb_line_leader,
  input  logic [3:0][3:0]  xb_line_mask,
  input  logic [3:0][9:0]  xb_offset,
  input  logic [3:0]       xb_page_leader,
  input  logic [3:0][3:0]  xb_page_lanes,
  input  logic [3:0][27:0] xb_vpn,
  input  logic [3:0]       xb_bank_used,
  input  logic [3:0][3:0]  xb_bank_sel,

  // lookups into the banks (XB)
  output logic [3:0]       bank_read,
  output logic [3:0][6:0]  bank_read_set,
  output logic [3:0][18:0] bank_read_tag,
  output logic [6:0]       bank_read_ctx,

  // results from the banks (TC)
  input  logic [3:0]       bank_hit,
  input  logic [3:0]       bank_perm,
  input  logic [3:0][26:0] bank_ppn,

  // fill and clear writes
  input  logic             fill_valid,
  input  logic [1:0]       fill_bank,
  input  logic [6:0]       fill_set,
  input  logic [63:0]      fill_word,
  input  logic [3:0]       fill_way,
  output logic             fill_grant,
  input  logic             clear_owns,
  input  logic             clear_write,
  input  logic [6:0]       clear_set,
  input  logic [3:0][1:0]  clear_way_write,
  output logic [3:0][1:0]  bank_write,
  output logic [3:0][6:0]  bank_write_set,
  output logic [63:0]      bank_write_data,

  // invalidate tags
  input  logic             inv_mark,
  input  logic             clear_draining,
  output logic             tc_old_any,
  output logic             rs_old_any,

  // RS register to the L2 output
  output logic             rs_valid,
  output logic [6:0]       rs_slot,
  output logic             rs_old,
  output logic [3:0]       rs_req,
  output logic [3:0][3:0]  rs_req_mask,
  output logic [3:0][36:0] rs_req_pa,

  // RS register to the miss queue
  output logic [3:0]       miss_push,
  output logic [6:0]       miss_ctx,
  output logic [6:0]       miss_slot,
  output logic [3:0][27:0] miss_vpn,
  output logic [3:0][3:0]  miss_lanes,
  output logic [39:0]      miss_offsets,
  output logic             credit_leave,
  output logic [2:0]       credit_return,

  // RS faults to the tracker
  output logic             fault_hit_valid,
  output logic [6:0]       fault_hit_slot,
  output logic [3:0]       fault_hit_lanes,

  output logic [2:0]       event_hit_lanes
);

  logic advance;

  assign advance = !pipe_hold;

  // ==========================================================================
  // XB: lookups to banks
  // ==========================================================================

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read[b]     = xb_valid && xb_bank_used[b] && advance;
      bank_read_set[b] = 7'd0;
      bank_read_tag[b] = 19'd0;
      for (int g = 0; g < 4; g++) begin
        if (xb_bank_sel[b][g]) begin
          bank_read_set[b] = bank_read_set[b] | xb_vpn[g][8:2];
          bank_read_tag[b] = bank_read_tag[b] | xb_vpn[g][27:9];
        end
      end
    end
  end

  assign bank_read_ctx = xb_ctx;

  // ==========================================================================
  // Fill and clear writes
  // ==========================================================================

  // A fill also waits while XB is held on its bank, so that the L2 lanes do not
  // reach the SRAM enables and the replacement bits through the grant.
  assign fill_grant = fill_valid && !(xb_valid && xb_bank_used[fill_bank]) && !clear_owns;

  // The write address does not wait for the grant or the way, because a bank
  // that is not written ignores it.
  always_comb begin
    bank_write_data = clear_write ? 64'd0 : fill_word;
    for (int b = 0; b < 4; b++) begin
      bank_write[b]     = 2'b00;
      bank_write_set[b] = clear_owns ? clear_set : fill_set;
      if (clear_write) begin
        bank_write[b] = clear_way_write[b];
      end else if (fill_grant && (fill_bank == 2'(b))) begin
        bank_write[b][fill_way[b]] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // TC register
  // ==========================================================================

  logic            tc_valid;
  logic [6:0]      tc_slot;
  logic [6:0]      tc_ctx;
  logic            tc_last;
  logic            tc_old;
  logic [3:0]      tc_fault_lanes;
  logic [3:0]      tc_lane_in_part;
  logic [3:0]      tc_line_leader;
  logic [3:0][3:0] tc_line_mask;
  logic [3:0][9:0] tc_offset;
  logic [3:0]      tc_page_leader;
  logic [3:0][3:0] tc_page_lanes;
  logic [3:0][27:0] tc_vpn;

  always_ff @(posedge clk) begin
    if (rst) begin
      tc_valid <= 1'b0;
      tc_old   <= 1'b0;
    end else if (advance) begin
      tc_valid <= xb_valid;
      tc_old   <= inv_mark || clear_draining;
    end else begin
      tc_old <= tc_old || inv_mark;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      tc_slot         <= xb_slot;
      tc_ctx          <= xb_ctx;
      tc_last         <= xb_last;
      tc_fault_lanes  <= xb_fault_lanes;
      tc_lane_in_part <= xb_lane_in_part;
      tc_line_leader  <= xb_line_leader;
      tc_line_mask    <= xb_line_mask;
      tc_offset       <= xb_offset;
      tc_page_leader  <= xb_page_leader;
      tc_page_lanes   <= xb_page_lanes;
      tc_vpn          <= xb_vpn;
    end
  end

  // ==========================================================================
  // TC: results back to lanes
  // ==========================================================================

  // A lane takes the result of its own bank, which is the bank of its group.
  logic [3:0]       lane_hit;
  logic [3:0]       lane_perm;
  logic [3:0][26:0] lane_ppn;
  logic [3:0]       tc_req;
  logic [3:0]       tc_miss;
  logic [3:0]       tc_fault;
  logic [3:0]       tc_hit_lanes;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_hit[i]     = bank_hit[tc_vpn[i][1:0]];
      lane_perm[i]    = bank_perm[tc_vpn[i][1:0]];
      lane_ppn[i]     = bank_ppn[tc_vpn[i][1:0]];
      tc_req[i]       = tc_line_leader[i] && lane_hit[i] && lane_perm[i];
      tc_miss[i]      = tc_page_leader[i] && !lane_hit[i];
      tc_hit_lanes[i] = tc_lane_in_part[i] && lane_hit[i];
      tc_fault[i]     = tc_fault_lanes[i] || (tc_hit_lanes[i] && !lane_perm[i]);
    end
  end


  // ==========================================================================
  // RS register
  // ==========================================================================

  logic            rs_last;
  logic [6:0]      rs_ctx;
  logic [3:0][27:0] rs_vpn;
  logic [3:0][3:0] rs_page_lanes;
  logic [3:0][9:0] rs_offset;
  logic [3:0]      rs_miss;
  logic [3:0]      rs_fault_lanes;
  logic [3:0]      rs_hit_lanes;
  logic [2:0]      miss_count;
  logic [2:0]      miss_total;

  // Misses, faults and hit lanes are reported in the first RS cycle, so they
  // are cleared while a full L2 lane holds the part.
  always_ff @(posedge clk) begin
    if (rst) begin
      rs_valid        <= 1'b0;
      rs_old          <= 1'b0;
      rs_req          <= 4'd0;
      rs_miss         <= 4'd0;
      rs_fault_lanes  <= 4'd0;
      rs_hit_lanes    <= 4'd0;
      miss_total      <= 3'd0;
      event_hit_lanes <= 3'd0;
    end else begin
      event_hit_lanes <= 3'(rs_hit_lanes[0]) + 3'(rs_hit_lanes[1]) + 3'(rs_hit_lanes[2]) + 3'(rs_hit_lanes[3]);
      if (advance) begin
        rs_valid       <= tc_valid;
        rs_old         <= tc_old || inv_mark;
        rs_req         <= tc_valid ? tc_req : 4'd0;
        rs_miss        <= tc_valid ? tc_miss : 4'd0;
        rs_fault_lanes <= tc_valid ? tc_fault : 4'd0;
        rs_hit_lanes   <= tc_valid ? tc_hit_lanes : 4'd0;
        if (rs_valid) begin
          miss_total <= rs_last ? 3'd0 : miss_total + miss_count;
        end
      end else begin
        miss_total     <= miss_total + miss_count;
        rs_old         <= rs_old || inv_mark;
        rs_miss        <= 4'd0;
        rs_fault_lanes <= 4'd0;
        rs_hit_lanes   <= 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && tc_valid) begin
      rs_slot       <= tc_slot;
      rs_ctx        <= tc_ctx;
      rs_last       <= tc_last;
      rs_vpn        <= tc_vpn;
      rs_page_lanes <= tc_page_lanes;
      rs_offset     <= tc_offset;
      rs_req_mask   <= tc_line_mask;
      for (int i = 0; i < 4; i++) begin
        rs_req_pa[i] <= {lane_ppn[i], tc_offset[i]};
      end
    end
  end

  // ==========================================================================
  // RS outputs
  // ==========================================================================

  assign miss_push    = rs_miss;
  assign miss_ctx     = rs_ctx;
  assign miss_slot    = rs_slot;
  assign miss_vpn     = rs_vpn;
  assign miss_lanes   = rs_page_lanes;
  assign miss_offsets = {rs_offset[3], rs_offset[2], rs_offset[1], rs_offset[0]};

  assign fault_hit_valid = (rs_fault_lanes != 4'd0);
  assign fault_hit_slot  = rs_slot;
  assign fault_hit_lanes = rs_fault_lanes;

  // A part pushes its misses in its first RS cycle, and they count towards
  // the batch from then on.
  assign miss_count    = 3'(rs_miss[0]) + 3'(rs_miss[1]) + 3'(rs_miss[2]) + 3'(rs_miss[3]);
  assign credit_leave  = rs_valid && advance && rs_last;
  assign credit_return = 3'd4 - miss_total - miss_count;

  assign tc_old_any = tc_valid && tc_old;
  assign rs_old_any = rs_valid && rs_old;

endmodule
