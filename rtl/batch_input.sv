// ============================================================================
// batch_input.sv: batch accept, DS stage and miss-queue credits
// ============================================================================

module batch_input #(
  parameter int MISS_QUEUE_DEPTH = 32
) (
  input  logic             clk,
  input  logic             rst,

  // batch port
  input  logic             bat_valid,
  output logic             bat_ready,
  input  logic [127:0]     bat_data,

  // pipeline control
  input  logic             front_hold,
  output logic             input_busy,

  // descriptor read in DS
  output logic [3:0]       ds_stream,
  input  logic [43:0]      ds_desc_base,
  input  logic [11:0]      ds_desc_offset,
  input  logic [6:0]       ds_desc_ctx,
  input  logic             ds_desc_enable,

  // tracker slot
  output logic             track_alloc,
  output logic [14:0]      track_batch,
  output logic [3:0]       track_lanes,
  input  logic [6:0]       track_slot,
  input  logic [7:0]       track_free,

  // AG1 and AG2 stages
  output logic [3:0][23:0] ds_index,
  output logic [11:0]      ag1_offset,
  output logic [43:0]      ag2_base,
  output logic             ag2_valid,
  output logic [6:0]       ag2_slot,
  output logic [6:0]       ag2_ctx,
  output logic             ag2_enable,
  output logic [3:0]       ag2_lanes,

  // credits
  input  logic             credit_leave,
  input  logic [2:0]       credit_return,
  input  logic             miss_pop,

  // invalidate and clear
  input  logic             clear_hold_input,
  input  logic             inv_accept,

  output logic             event_batch
);

  localparam int CREDIT_BITS = $clog2(MISS_QUEUE_DEPTH + 1) + 1;

  // ==========================================================================
  // Input register and skid buffer
  // ==========================================================================

  // bat_data[127:119] is reserved and never read.
  logic [118:0] skid_data;
  logic         skid_valid;
  logic [118:0] ds_data;
  logic         ds_valid;
  logic         ds_allocated;
  logic [6:0]   ds_slot;

  logic         accept;
  logic         advance;
  logic         ds_free;
  logic         alloc;

  logic         skid_valid_next;
  logic         skid_load;
  logic         ds_valid_next;
  logic         ds_allocated_next;
  logic         ds_load_skid;
  logic         ds_load_input;

  assign accept  = bat_valid && bat_ready;
  assign advance = !front_hold;
  assign ds_free = !ds_valid || advance;
  assign alloc   = ds_valid && !ds_allocated;

  always_comb begin
    skid_valid_next   = skid_valid;
    skid_load         = 1'b0;
    ds_valid_next     = ds_valid;
    ds_allocated_next = ds_allocated || alloc;
    ds_load_skid      = 1'b0;
    ds_load_input     = 1'b0;
    if (skid_valid) begin
      if (ds_free) begin
        ds_load_skid      = 1'b1;
        ds_valid_next     = 1'b1;
        ds_allocated_next = 1'b0;
        skid_valid_next   = 1'b0;
      end
    end else if (accept) begin
      if (ds_free) begin
        ds_load_input     = 1'b1;
        ds_valid_next     = 1'b1;
        ds_allocated_next = 1'b0;
      end else begin
        skid_load       = 1'b1;
        skid_valid_next = 1'b1;
      end
    end else if (ds_free) begin
      ds_valid_next     = 1'b0;
      ds_allocated_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid   <= 1'b0;
      ds_valid     <= 1'b0;
      ds_allocated <= 1'b0;
    end else begin
      skid_valid   <= skid_valid_next;
      ds_valid     <= ds_valid_next;
      ds_allocated <= ds_allocated_next;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data <= bat_data[118:0];
    end
    if (ds_load_skid) begin
      ds_data <= skid_data;
    end else if (ds_load_input) begin
      ds_data <= bat_data[118:0];
    end
    if (alloc) begin
      ds_slot <= track_slot;
    end
  end

  // batch fields
  assign track_alloc = alloc;
  assign track_batch = ds_data[118:104];
  assign track_lanes = ds_data[103:100];
  assign ds_stream   = ds_data[99:96];

  for (genvar i = 0; i < 4; i++) begin : g_index
    assign ds_index[i] = ds_data[24*i +: 24];
  end

  // ==========================================================================
  // AG1 and AG2 batch context
  // ==========================================================================

  logic        ag1_valid;
  logic [43:0] ag1_base;
  logic [6:0]  ag1_slot;
  logic [6:0]  ag1_ctx;
  logic        ag1_enable;
  logic [3:0]  ag1_lanes;

  always_ff @(posedge clk) begin
    if (rst) begin
      ag1_valid  <= 1'b0;
      ag1_enable <= 1'b0;
      ag1_lanes  <= 4'd0;
      ag2_valid  <= 1'b0;
      ag2_enable <= 1'b0;
      ag2_lanes  <= 4'd0;
    end else if (advance) begin
      ag2_valid  <= ag1_valid;
      ag2_slot   <= ag1_slot;
      ag2_ctx    <= ag1_ctx;
      ag2_enable <= ag1_enable;
      ag2_lanes  <= ag1_lanes;
      ag2_base   <= ag1_base;
      ag1_valid  <= ds_valid;
      if (ds_valid) begin
        ag1_slot   <= ds_allocated ? ds_slot : track_slot;
        ag1_ctx    <= ds_desc_ctx;
        ag1_enable <= ds_desc_enable;
        ag1_lanes  <= ds_data[103:100];
        ag1_offset <= ds_desc_offset;
        ag1_base   <= ds_desc_base;
      end
    end
  end

  assign input_busy = skid_valid || ds_valid || ag1_valid || ag2_valid;

  // ==========================================================================
  // Credits and ready
  // ==========================================================================

  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_stay;
  logic [CREDIT_BITS-1:0] credits_leave;
  logic [CREDIT_BITS-1:0] credits_next;
  logic                   credits_ok;
  logic [1:0]             unallocated;
  logic [2:0]             slots_needed;
  logic                   slots_ok;
  logic                   bat_ready_next;
  logic                   bat_ready_q;

  // Both sums and their compares come from flops. Whether the last part of a
  // batch leaves RS and whether a batch is accepted arrive late and only pick.
  assign credits_stay  = credits + CREDIT_BITS'(miss_pop);
  assign credits_leave = credits_stay + CREDIT_BITS'(credit_return);

  always_comb begin
    if (credit_leave) begin
      credits_next = accept ? credits_leave - CREDIT_BITS'(4) : credits_leave;
      credits_ok   = accept ? (credits_leave >= CREDIT_BITS'(8)) : (credits_leave >= CREDIT_BITS'(4));
    end else begin
      credits_next = accept ? credits_stay - CREDIT_BITS'(4) : credits_stay;
      credits_ok   = accept ? (credits_stay >= CREDIT_BITS'(8)) : (credits_stay >= CREDIT_BITS'(4));
    end
  end

  assign unallocated  = 2'(skid_valid_next) + 2'(ds_valid_next && !ds_allocated_next);
  assign slots_needed = 3'(unallocated) + 3'(alloc);
  assign slots_ok     = track_free > 8'(slots_needed);

  assign bat_ready_next = !clear_hold_input
                       && !inv_accept
                       && credits_ok
                       && !skid_valid_next
                       && slots_ok;

  // The ready flop is cleared at the first edge of the reset, so the port
  // takes the synchronized reset through one AND gate: bat_ready is low in
  // every cycle in which rst is high, the first included.
  assign bat_ready = bat_ready_q && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits     <= CREDIT_BITS'(MISS_QUEUE_DEPTH);
      bat_ready_q <= 1'b0;
      event_batch <= 1'b0;
    end else begin
      credits     <= credits_next;
      bat_ready_q <= bat_ready_next;
      event_batch <= accept;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(accept && skid_valid));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) credits <= CREDIT_BITS'(MISS_QUEUE_DEPTH));

endmodule
