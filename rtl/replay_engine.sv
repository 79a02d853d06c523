// ============================================================================
// replay_engine.sv: reads one filled entry's list into the replay port
// ============================================================================

module replay_engine (
  input  logic        clk,
  input  logic        rst,

  // entry control from miss_table
  input  logic        engine_start,
  input  logic [4:0]  start_entry,
  input  logic [8:0]  start_head,
  input  logic        engine_free,
  output logic        engine_active,
  output logic [4:0]  engine_entry,
  output logic [8:0]  engine_cur,
  output logic        engine_inflight,

  // active entry
  input  logic [8:0]  active_tail,
  input  logic [26:0] active_ppn,
  input  logic        active_fault,
  input  logic        active_stale,

  // park store
  output logic        read_request,
  output logic [8:0]  read_slot,
  input  logic [59:0] read_data,
  input  logic [1:0]  write_busy,
  output logic        release_record,
  output logic [8:0]  release_record_slot,

  input  logic        inv_mark,

  // replay port
  output logic        rep_valid,
  output logic [6:0]  rep_slot,
  output logic [3:0]  rep_lanes,
  output logic [39:0] rep_offsets,
  output logic [26:0] rep_ppn,
  output logic        rep_fault,
  output logic        rep_stale,
  input  logic        rep_ready,

  output logic        buffer_stale_any,
  output logic        event_replay
);

  // ==========================================================================
  // List walk
  // ==========================================================================

  logic [8:0] inflight_slot;
  logic [8:0] current;
  logic [1:0] buffered;
  logic       room;

  // A read returns its record in the next cycle, and the record's next
  // pointer is the address of the read in that same cycle.
  assign current = engine_inflight ? read_data[59:51] : engine_cur;

  // Three buffer places cover the read in flight and the one issued now
  // without looking at rep_ready.
  assign room = 2'(buffered) + 2'(engine_inflight) <= 2'd2;

  assign read_request = engine_active && current != active_tail && room
                     && !write_busy[current[0]];
  assign read_slot    = current;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_active   <= 1'b0;
      engine_inflight <= 1'b0;
    end else if (engine_free || engine_start) begin
      engine_active   <= engine_start;
      engine_inflight <= 1'b0;
    end else begin
      engine_inflight <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_start) begin
      engine_entry <= start_entry;
      engine_cur   <= start_head;
    end else begin
      engine_cur   <= current;
    end
    if (read_request) begin
      inflight_slot <= current;
    end
  end

  // ==========================================================================
  // Record buffer
  // ==========================================================================

  typedef struct packed {
    logic        valid;
    logic [8:0]  park_slot;
    logic [6:0]  slot;
    logic [3:0]  lanes;
    logic [39:0] offsets;
    logic [26:0] ppn;
    logic        fault;
    logic        stale;
  } record_t;

  record_t buffer [3];
  record_t arriving;
  logic    take;

  assign take = buffer[0].valid && rep_ready;

  always_comb begin
    arriving.valid     = engine_inflight;
    arriving.park_slot = inflight_slot;
    arriving.slot      = read_data[50:44];
    arriving.lanes     = read_data[43:40];
    arriving.offsets   = read_data[39:0];
    arriving.ppn       = active_ppn;
    arriving.fault     = active_fault;
    arriving.stale     = active_stale || inv_mark;
  end

  always_comb begin
    buffered = 2'(buffer[0].valid) + 2'(buffer[1].valid) + 2'(buffer[2].valid);
  end

  // Both outcomes of rep_ready are formed first and it picks one at the
  // end, because it arrives late in the cycle.
  record_t held    [3];
  record_t shifted [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      held[i]    = buffer[i];
      shifted[i] = (i < 2) ? buffer[i+1] : '0;
      if (inv_mark) begin
        held[i].stale    = 1'b1;
        shifted[i].stale = 1'b1;
      end
      if (arriving.valid && buffered == 2'(i)) begin
        held[i] = arriving;
      end
      if (arriving.valid && buffered == 2'(i + 1)) begin
        shifted[i] = arriving;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 3; i++) begin
        buffer[i].valid <= 1'b0;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        buffer[i] <= take ? shifted[i] : held[i];
      end
    end
  end

  assign rep_valid   = buffer[0].valid;
  assign rep_slot    = buffer[0].slot;
  assign rep_lanes   = buffer[0].lanes;
  assign rep_offsets = buffer[0].offsets;
  assign rep_ppn     = buffer[0].ppn;
  assign rep_fault   = buffer[0].fault;
  assign rep_stale   = buffer[0].stale;

  assign release_record      = take;
  assign release_record_slot = buffer[0].park_slot;

  assign buffer_stale_any = (buffer[0].valid && buffer[0].stale)
                         || (buffer[1].valid && buffer[1].stale)
                         || (buffer[2].valid && buffer[2].stale);

  always_ff @(posedge clk) begin
    if (rst) begin
      event_replay <= 1'b0;
    end else begin
      event_replay <= take;
    end
  end

endmodule
