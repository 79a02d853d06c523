// ============================================================================
// miss_queue.sv: missing page groups waiting for the loop
// ============================================================================

module miss_queue #(
  parameter int DEPTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // groups from RS
  input  logic [3:0]       miss_push,
  input  logic [6:0]       miss_ctx,
  input  logic [6:0]       miss_slot,
  input  logic [3:0][27:0] miss_vpn,
  input  logic [3:0][3:0]  miss_lanes,
  input  logic [39:0]      miss_offsets,

  // head register
  output logic             head_valid,
  output logic [6:0]       head_ctx,
  output logic [27:0]      head_vpn,
  output logic [6:0]       head_slot,
  output logic [3:0]       head_lanes,
  output logic [39:0]      head_offsets,
  input  logic             head_taken,

  // group that enters the head register when it is vacated
  output logic [6:0]       next_ctx,
  output logic [27:0]      next_vpn,

  // credit return and counter event
  output logic             miss_pop,
  output logic [2:0]       event_miss_groups
);

  localparam int POINTER = $clog2(DEPTH);

  // ==========================================================================
  // Storage
  // ==========================================================================

  logic [6:0]         store_ctx     [DEPTH];
  logic [27:0]        store_vpn     [DEPTH];
  logic [6:0]         store_slot    [DEPTH];
  logic [3:0]         store_lanes   [DEPTH];
  logic [39:0]        store_offsets [DEPTH];

  logic [DEPTH-1:0]   write_ring;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER:0]   count;

  function automatic logic [POINTER-1:0] advance(input logic [POINTER-1:0] pointer);
    if (pointer == POINTER'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // The write pointer is kept one-hot, so a push lands by a small rotate
  // rather than by an add and a compare.
  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] ring, input int step);
    logic [DEPTH-1:0] moved;
    for (int i = 0; i < DEPTH; i++) begin
      moved[(i + step) % DEPTH] = ring[i];
    end
    return moved;
  endfunction

  // write positions in lane order
  logic [3:0]       push_rank [4];
  logic [2:0]       push_count;
  logic [DEPTH-1:0] push_ring [4];

  always_comb begin
    push_rank[0] = 4'b0001;
    for (int k = 1; k < 4; k++) begin
      push_rank[k] = miss_push[k-1] ? {push_rank[k-1][2:0], 1'b0} : push_rank[k-1];
    end
    push_count = 3'(miss_push[0]) + 3'(miss_push[1]) + 3'(miss_push[2]) + 3'(miss_push[3]);
    for (int k = 0; k < 4; k++) begin
      push_ring[k] = '0;
      for (int r = 0; r < 4; r++) begin
        push_ring[k] = push_ring[k] | ({DEPTH{push_rank[k][r]}} & rotate(write_ring, r));
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_store
    logic [3:0]  select;
    logic        write;
    logic [27:0] vpn;
    logic [3:0]  lanes;
    logic        store_clk;
    logic [6:0]  ctx_q;
    logic [27:0] vpn_q;
    logic [6:0]  slot_q;
    logic [3:0]  lanes_q;
    logic [39:0] offsets_q;

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        select[k] = miss_push[k] && push_ring[k][i];
      end
      write = |select;
      vpn   = '0;
      lanes = '0;
      for (int k = 0; k < 4; k++) begin
        vpn   = vpn | ({28{select[k]}} & miss_vpn[k]);
        lanes = lanes | ({4{select[k]}} & miss_lanes[k]);
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      ctx_q     <= miss_ctx;
      vpn_q     <= vpn;
      slot_q    <= miss_slot;
      lanes_q   <= lanes;
      offsets_q <= miss_offsets;
    end

    assign store_ctx[i]     = ctx_q;
    assign store_vpn[i]     = vpn_q;
    assign store_slot[i]    = slot_q;
    assign store_lanes[i]   = lanes_q;
    assign store_offsets[i] = offsets_q;
  end

  // ==========================================================================
  // Next group for the head register
  // ==========================================================================

  // With the queue empty, the first group pushed in this cycle is passed
  // straight on. It is still written at the read pointer and popped at once.
  logic [1:0]  first_push;
  logic        stored;
  logic        next_valid;
  logic [6:0]  next_slot;
  logic [3:0]  next_lanes;
  logic [39:0] next_offsets;

  always_comb begin
    first_push = 2'd3;
    for (int k = 3; k >= 0; k--) begin
      if (miss_push[k]) begin
        first_push = 2'(k);
      end
    end
  end

  assign stored     = count != '0;
  assign next_valid = stored || (miss_push != '0);

  always_comb begin
    if (stored) begin
      next_ctx     = store_ctx[read_pointer];
      next_vpn     = store_vpn[read_pointer];
      next_slot    = store_slot[read_pointer];
      next_lanes   = store_lanes[read_pointer];
      next_offsets = store_offsets[read_pointer];
    end else begin
      next_ctx     = miss_ctx;
      next_vpn     = miss_vpn[first_push];
      next_slot    = miss_slot;
      next_lanes   = miss_lanes[first_push];
      next_offsets = miss_offsets;
    end
  end

  // ==========================================================================
  // Head register and pointers
  // ==========================================================================

  logic             vacate;
  logic             pop;
  logic [POINTER:0] count_after_push;

  assign count_after_push = count + (POINTER+1)'(push_count);

  assign vacate = !head_valid || head_taken;
  assign pop    = vacate && next_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid   <= 1'b0;
      write_ring   <= DEPTH'(1);
      read_pointer <= '0;
      count        <= '0;
    end else begin
      if (vacate) begin
        head_valid <= next_valid;
      end
      case (push_count)
        3'd0:    write_ring <= write_ring;
        3'd1:    write_ring <= rotate(write_ring, 1);
        3'd2:    write_ring <= rotate(write_ring, 2);
        3'd3:    write_ring <= rotate(write_ring, 3);
        default: write_ring <= rotate(write_ring, 4);
      endcase
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      count <= pop ? count_after_push - 1'b1 : count_after_push;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head_ctx     <= next_ctx;
      head_vpn     <= next_vpn;
      head_slot    <= next_slot;
      head_lanes   <= next_lanes;
      head_offsets <= next_offsets;
    end
  end

  // ==========================================================================
  // Credit return and counter event
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      miss_pop          <= 1'b0;
      event_miss_groups <= '0;
    end else begin
      miss_pop          <= head_taken;
      event_miss_groups <= push_count;
    end
  end

  // the credit counter of batch_input keeps the queue from overflowing
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    count_after_push <= (POINTER+1)'(DEPTH));

endmodule
