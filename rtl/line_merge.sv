// ============================================================================
// line_merge.sv: line and page groups, bank split (GR)
// ============================================================================

module line_merge (
  input  logic             clk,
  input  logic             rst,

  // pipeline control
  input  logic             pipe_hold,
  output logic             front_hold,
  output logic             merge_busy,

  // AG2 context and lane addresses
  input  logic             ag2_valid,
  input  logic [6:0]       ag2_slot,
  input  logic [6:0]       ag2_ctx,
  input  logic             ag2_enable,
  input  logic [3:0]       ag2_lanes,
  input  logic [3:0][43:0] va,

  // XB register
  output logic             xb_valid,
  output logic [6:0]       xb_slot,
  output logic [6:0]       xb_ctx,
  output logic             xb_last,
  output logic [3:0]       xb_fault_lanes,
  output logic [3:0]       xb_lane_in_part,
  output logic [3:0]       xb_line_leader,
  output logic [3:0][3:0]  xb_line_mask,
  output logic [3:0][9:0]  xb_offset,
  output logic [3:0]       xb_page_leader,
  output logic [3:0][3:0]  xb_page_lanes,
  output logic [3:0][27:0] xb_vpn,
  output logic [3:0]       xb_bank_used,
  output logic [3:0][3:0]  xb_bank_sel
);

  // ==========================================================================
  // GR context
  // ==========================================================================

  logic       gr_valid;
  logic [6:0] gr_slot;
  logic [6:0] gr_ctx;
  logic       gr_enable;
  logic [3:0] gr_lanes;
  logic [3:0] gr_sent;

  // ==========================================================================
  // Line and page compares
  // ==========================================================================

  logic [3:0]      lane_valid;
  logic [3:0][3:0] same_line;
  logic [3:0][3:0] same_page;
  logic [3:0][1:0] bank;

  assign lane_valid = gr_lanes & {4{gr_enable}};

  for (genvar i = 0; i < 4; i++) begin : g_lane
    assign bank[i] = va[i][17:16];
    for (genvar j = 0; j < 4; j++) begin : g_pair
      if (i == j) begin : g_self
        assign same_line[i][j] = lane_valid[i];
        assign same_page[i][j] = lane_valid[i];
      end else begin : g_other
        assign same_line[i][j] = lane_valid[i] && lane_valid[j] && (va[i][43:6] == va[j][43:6]);
        assign same_page[i][j] = lane_valid[i] && lane_valid[j] && (va[i][43:16] == va[j][43:16]);
      end
    end
  end

  // leaders: lowest lane of each line and of each page
  logic [3:0] line_leader;
  logic [3:0] page_leader;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      line_leader[i] = lane_valid[i];
      page_leader[i] = lane_valid[i];
      for (int j = 0; j < i; j++) begin
        if (same_line[i][j]) begin
          line_leader[i] = 1'b0;
        end
        if (same_page[i][j]) begin
          page_leader[i] = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Bank split
  // ==========================================================================

  logic [3:0]      pending;
  logic [3:0]      pick;
  logic [3:0]      more;
  logic [3:0]      lane_in_part;
  logic [3:0][3:0] bank_sel;
  logic [3:0]      bank_used;
  logic            split;

  assign pending = page_leader & ~gr_sent;

  // A group goes in this cycle unless a lower pending group has its bank.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      pick[g] = pending[g];
      for (int h = 0; h < g; h++) begin
        if (pending[h] && (bank[h] == bank[g])) begin
          pick[g] = 1'b0;
        end
      end
    end
  end

  assign more  = pending & ~pick;
  assign split = gr_valid && (more != 4'd0);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_in_part[i] = 1'b0;
      for (int j = 0; j <= i; j++) begin
        if (pick[j] && same_page[i][j]) begin
          lane_in_part[i] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int g = 0; g < 4; g++) begin
        bank_sel[b][g] = pick[g] && (bank[g] == 2'(b));
      end
      bank_used[b] = (bank_sel[b] != 4'd0);
    end
  end

  assign front_hold = pipe_hold || split;
  assign merge_busy = gr_valid || xb_valid;

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      gr_valid  <= 1'b0;
      gr_enable <= 1'b0;
      gr_lanes  <= 4'd0;
      gr_sent   <= 4'd0;
      xb_valid  <= 1'b0;
    end else if (!pipe_hold) begin
      xb_valid <= gr_valid;
      if (split) begin
        gr_sent <= gr_sent | pick;
      end else begin
        gr_valid  <= ag2_valid;
        gr_slot   <= ag2_slot;
        gr_ctx    <= ag2_ctx;
        gr_enable <= ag2_enable;
        gr_lanes  <= ag2_lanes;
        gr_sent   <= 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!pipe_hold && gr_valid) begin
      xb_slot         <= gr_slot;
      xb_ctx          <= gr_ctx;
      xb_last         <= !split;
      xb_fault_lanes  <= gr_enable ? 4'd0 : gr_lanes;
      xb_lane_in_part <= lane_in_part;
      xb_line_leader  <= line_leader & lane_in_part;
      xb_page_leader  <= pick;
      xb_bank_used    <= bank_used;
      xb_bank_sel     <= bank_sel;
      for (int i = 0; i < 4; i++) begin
        xb_line_mask[i]  <= same_line[i];
        xb_page_lanes[i] <= same_page[i];
        xb_offset[i]     <= va[i][15:6];
        xb_vpn[i]        <= va[i][43:16];
      end
    end
  end

endmodule
