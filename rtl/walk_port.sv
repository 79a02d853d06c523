// ============================================================================
// walk_port.sv: walk request queue and response intake
// ============================================================================

module walk_port #(
  parameter int ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst,

  // new walks from the loop
  input  logic        walk_alloc,
  input  logic [4:0]  walk_alloc_id,
  input  logic [6:0]  walk_alloc_ctx,
  input  logic [27:0] walk_alloc_vpn,

  // page of the oldest queued walk, read from the table
  output logic [4:0]  front_id,
  input  logic [6:0]  front_ctx,
  input  logic [27:0] front_vpn,

  // handshake and response, registered
  output logic        walk_sent,
  output logic [4:0]  walk_sent_id,
  output logic        rsp_valid,
  output logic [4:0]  rsp_id,
  output logic [3:0]  rsp_status,
  output logic [3:0]  rsp_perm,
  output logic [26:0] rsp_ppn,

  // clear state from tlb_clear
  input  logic        clear_busy,
  input  logic        inv_busy,

  // MMU
  output logic        mmu_req_valid,
  input  logic        mmu_req_ready,
  output logic [39:0] mmu_req_data,
  input  logic        mmu_rsp_valid,
  output logic        mmu_rsp_ready,
  input  logic [39:0] mmu_rsp_data,

  output logic        event_walk
);

  localparam int POINTER = $clog2(ENTRIES);

  function automatic logic [POINTER-1:0] advance(input logic [POINTER-1:0] pointer);
    if (pointer == POINTER'(ENTRIES - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // ==========================================================================
  // Request queue
  // ==========================================================================

  // Each entry has at most one walk queued, so ENTRIES ids always fit, even
  // with the allocation of this cycle written before the pop.
  logic [4:0]         queue_id [ENTRIES];
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER:0]   count;
  logic               queued;
  logic               pop;
  logic [39:0]        popped;

  assign queued = count != '0;

  // The front is picked by compare, not by index, so that a pointer past the
  // last entry reads zero rather than an undefined value.
  always_comb begin
    front_id = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      front_id = front_id | ({5{read_pointer == POINTER'(e)}} & queue_id[e]);
    end
  end

  always_comb begin
    if (queued) begin
      popped = {front_id, front_ctx, front_vpn};
    end else begin
      popped = {walk_alloc_id, walk_alloc_ctx, walk_alloc_vpn};
    end
  end

  always_ff @(posedge clk) begin
    if (walk_alloc) begin
      queue_id[write_pointer] <= walk_alloc_id;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (walk_alloc) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      count <= count + (POINTER+1)'(walk_alloc) - (POINTER+1)'(pop);
    end
  end

  // ==========================================================================
  // Request port
  // ==========================================================================

  // The queue pops into a skid register whenever it is empty, so that
  // mmu_req_ready steers only the port register and the skid.
  logic        skid_valid;
  logic [39:0] skid_data;
  logic        handshake;
  logic        port_free;

  assign pop       = !skid_valid && (queued || walk_alloc);
  assign handshake = mmu_req_valid && mmu_req_ready;
  assign port_free = !mmu_req_valid || handshake;

  always_ff @(posedge clk) begin
    if (rst) begin
      mmu_req_valid <= 1'b0;
      mmu_req_data  <= '0;
      skid_valid    <= 1'b0;
    end else begin
      if (port_free) begin
        mmu_req_valid <= skid_valid || pop;
        if (skid_valid) begin
          mmu_req_data <= skid_data;
        end else if (pop) begin
          mmu_req_data <= popped;
        end
        skid_valid <= 1'b0;
      end else if (pop) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      skid_data <= popped;
    end
  end

  // The handshake reaches the table a cycle later, so that mmu_req_ready
  // stays within the port stage.
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_sent <= 1'b0;
    end else begin
      walk_sent <= handshake;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake) begin
      walk_sent_id <= mmu_req_data[39:35];
    end
  end

  assign event_walk = walk_sent;

  // ==========================================================================
  // Response port
  // ==========================================================================

  // Responses are taken at any time except during a core reset and the clear
  // after it. The ready flop is cleared at the first edge of the reset, so the
  // port takes the synchronized reset through one AND gate and is low in every
  // cycle in which rst is high, the first included.
  logic mmu_rsp_ready_q;

  assign mmu_rsp_ready = mmu_rsp_ready_q && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      mmu_rsp_ready_q <= 1'b0;
      rsp_valid       <= 1'b0;
    end else begin
      mmu_rsp_ready_q <= !(clear_busy && !inv_busy);
      rsp_valid       <= mmu_rsp_valid && mmu_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (mmu_rsp_valid && mmu_rsp_ready) begin
      rsp_id     <= mmu_rsp_data[39:35];
      rsp_status <= mmu_rsp_data[34:31];
      rsp_perm   <= mmu_rsp_data[30:27];
      rsp_ppn    <= mmu_rsp_data[26:0];
    end
  end

endmodule
