// ============================================================================
// miss_table.sv: miss-merge table and its per-cycle loop
// ============================================================================

module miss_table #(
  parameter int ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // queue head and the group behind it
  input  logic        head_valid,
  input  logic [6:0]  head_ctx,
  input  logic [27:0] head_vpn,
  output logic        head_taken,
  input  logic [6:0]  next_ctx,
  input  logic [27:0] next_vpn,

  // park store
  input  logic [9:0]  free_count,
  input  logic [8:0]  first_slot,
  input  logic [8:0]  second_slot,
  output logic        take_second,
  output logic [8:0]  append_slot,
  output logic        release_tail,
  output logic [8:0]  release_tail_slot,

  // walk port
  output logic        walk_alloc,
  output logic [4:0]  walk_alloc_id,
  input  logic [4:0]  front_id,
  output logic [6:0]  front_ctx,
  output logic [27:0] front_vpn,
  input  logic        walk_sent,
  input  logic [4:0]  walk_sent_id,
  input  logic        rsp_valid,
  input  logic [4:0]  rsp_id,
  input  logic [3:0]  rsp_status,
  input  logic [3:0]  rsp_perm,
  input  logic [26:0] rsp_ppn,

  // invalidate
  input  logic        inv_mark,
  input  logic [6:0]  inv_ctx,
  input  logic        buffer_stale_any,
  output logic        stale_any,

  // replay engine
  input  logic        engine_active,
  input  logic [4:0]  engine_entry,
  input  logic [8:0]  engine_cur,
  input  logic        engine_inflight,
  output logic        engine_free,
  output logic        engine_start,
  output logic [4:0]  start_entry,
  output logic [8:0]  start_head,
  output logic [8:0]  active_tail,
  output logic [26:0] active_ppn,
  output logic        active_fault,
  output logic        active_stale,

  // TLB fill
  output logic        fill_valid,
  output logic [1:0]  fill_bank,
  output logic [6:0]  fill_set,
  output logic [63:0] fill_word,
  input  logic        fill_grant,

  output logic        event_rsp_drop
);

  localparam logic [2:0] FREE      = 3'd0;
  localparam logic [2:0] QUEUED    = 3'd1;
  localparam logic [2:0] WALKING   = 3'd2;
  localparam logic [2:0] READY     = 3'd3;
  localparam logic [2:0] REPLAYING = 3'd4;

  typedef logic [ENTRIES-1:0] vector_t;

  function automatic vector_t decode(input logic [4:0] id);
    vector_t onehot;
    onehot = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      onehot[e] = id == 5'(e);
    end
    return onehot;
  endfunction

  function automatic logic [4:0] encode(input vector_t onehot);
    logic [4:0] id;
    id = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      id = id | ({5{onehot[e]}} & 5'(e));
    end
    return id;
  endfunction

  function automatic vector_t lowest(input vector_t request);
    vector_t onehot;
    vector_t below;
    below = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      onehot[e] = request[e] && !below[e];
      if (e + 1 < ENTRIES) begin
        below[e+1] = below[e] || request[e];
      end
    end
    return onehot;
  endfunction

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [2:0]  state        [ENTRIES];
  logic [6:0]  entry_ctx    [ENTRIES];
  logic [27:0] entry_vpn    [ENTRIES];
  logic [8:0]  entry_head   [ENTRIES];
  logic [8:0]  entry_tail   [ENTRIES];
  logic [26:0] entry_ppn    [ENTRIES];
  logic [3:0]  entry_perm   [ENTRIES];
  logic [3:0]  entry_status [ENTRIES];
  vector_t     stale;
  vector_t     written;

  vector_t busy;
  vector_t filled;
  vector_t ready;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      filled[e] = state[e] == READY || state[e] == REPLAYING;
      ready[e]  = state[e] == READY;
    end
  end

  // ==========================================================================
  // Age matrix
  // ==========================================================================

  // older[i][j] is set when entry i was allocated before entry j. Only the
  // bits above the diagonal are stored.
  logic [ENTRIES-1:0] age [ENTRIES];
  logic [ENTRIES-1:0] older [ENTRIES];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (i < j) begin
          older[i][j] = age[i][j];
        end else if (i > j) begin
          older[i][j] = !age[j][i];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  function automatic vector_t oldest(input vector_t request,
                                     input logic [ENTRIES-1:0] order [ENTRIES]);
    vector_t onehot;
    for (int i = 0; i < ENTRIES; i++) begin
      logic beaten;
      beaten = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        beaten = beaten || (request[j] && order[j][i]);
      end
      onehot[i] = request[i] && !beaten;
    end
    return onehot;
  endfunction

  // ==========================================================================
  // Loop on the queue head
  // ==========================================================================

  // The head was compared with the table in the cycle before it reached the
  // head register (head_match_early). Only an entry allocated in that cycle
  // can have changed its page since, and entries freed since are masked.
  vector_t head_match_early;
  vector_t allocated_last;
  logic    same_page_as_last;

  vector_t match;
  logic    hit;
  logic    hit_stale;
  logic    append_slots_ok;
  logic    allocation_slots_ok;
  logic    entry_available;
  vector_t free_entry;
  logic    do_append;
  logic    do_alloc;
  vector_t append_entry;
  vector_t alloc_entry;
  logic    vacate;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      match[e] = allocated_last[e] ? same_page_as_last : head_match_early[e] && busy[e];
    end
  end

  assign hit       = |match;
  assign hit_stale = |(match & stale);

  // free slots needed to allocate and to append
  assign allocation_slots_ok = free_count >= 10'd2;
  assign append_slots_ok     = free_count != 10'd0;
  assign entry_available     = !(&busy);
  assign free_entry          = lowest(~busy);

  assign do_append  = head_valid && hit && !hit_stale && append_slots_ok;
  assign do_alloc   = head_valid && !hit && entry_available && allocation_slots_ok;
  assign head_taken = do_append || do_alloc;

  assign append_entry = match & {ENTRIES{head_valid && !hit_stale && append_slots_ok}};
  assign alloc_entry  = free_entry & {ENTRIES{do_alloc}};

  logic [8:0] new_tail;

  assign new_tail = do_alloc ? second_slot : first_slot;

  always_comb begin
    append_slot = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      append_slot = append_slot | ({9{match[e]}} & entry_tail[e]);
    end
  end

  assign take_second   = do_alloc;
  assign walk_alloc    = do_alloc;
  assign walk_alloc_id = encode(free_entry);

  // early match for the group that enters the head register next
  vector_t next_match;
  logic    next_same_page;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      next_match[e] = entry_ctx[e] == next_ctx && entry_vpn[e] == next_vpn;
    end
  end

  assign next_same_page = next_ctx == head_ctx && next_vpn == head_vpn;
  assign vacate         = !head_valid || head_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      allocated_last <= '0;
    end else begin
      allocated_last <= alloc_entry;
    end
  end

  always_ff @(posedge clk) begin
    head_match_early  <= vacate ? next_match : match;
    same_page_as_last <= next_same_page;
  end

  // ==========================================================================
  // Walk handshake and response
  // ==========================================================================

  vector_t sent;
  vector_t fill_entry_now;
  logic    rsp_drop;

  assign sent = walk_sent ? decode(walk_sent_id) : '0;

  always_comb begin
    vector_t named;
    named = rsp_valid ? decode(rsp_id) : '0;
    for (int e = 0; e < ENTRIES; e++) begin
      fill_entry_now[e] = named[e] && (state[e] == WALKING || sent[e]);
    end
  end

  assign rsp_drop = rsp_valid && !(|fill_entry_now);

  // Entries are read by one-hot picks, not by index, so that an id past the
  // last entry reads zero rather than an undefined value.
  vector_t front_pick;

  assign front_pick = decode(front_id);

  always_comb begin
    front_ctx = '0;
    front_vpn = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      front_ctx = front_ctx | ({7{front_pick[e]}} & entry_ctx[e]);
      front_vpn = front_vpn | ({28{front_pick[e]}} & entry_vpn[e]);
    end
  end

  // ==========================================================================
  // Invalidate
  // ==========================================================================

  vector_t mark;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic walk_out;
      walk_out = state[e] == WALKING || filled[e] || sent[e];
      mark[e] = inv_mark && busy[e] && entry_ctx[e] == inv_ctx && walk_out;
    end
  end

  // ==========================================================================
  // Replay selection
  // ==========================================================================

  vector_t    engine_pick;
  vector_t    active;
  vector_t    start;
  logic [3:0] active_status;
  logic       active_read;
  logic       active_match;
  logic       active_append;

  assign engine_pick = decode(engine_entry);
  assign active      = engine_active ? engine_pick : '0;

  always_comb begin
    active_ppn    = '0;
    active_status = '0;
    active_read   = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      active_ppn    = active_ppn | ({27{engine_pick[e]}} & entry_ppn[e]);
      active_status = active_status | ({4{engine_pick[e]}} & entry_status[e]);
      active_read   = active_read | (engine_pick[e] & entry_perm[e][0]);
    end
  end

  assign active_fault = active_status != 4'd0 || !active_read;
  assign active_stale = |(engine_pick & stale);

  // A page has at most one live entry, so a match on the active entry is the
  // only match, and its stale flag decides the append.
  assign active_match  = |(engine_pick & match);
  assign active_append = head_valid && active_match && !active_stale && append_slots_ok;

  assign engine_free = engine_active && !engine_inflight && engine_cur == active_tail
                    && |(engine_pick & written) && !active_append;

  assign start        = oldest(ready, older);
  assign engine_start = (!engine_active || engine_free) && (|ready);
  assign start_entry  = encode(start);

  // fields of the chosen entries are read through their one-hot picks
  logic [8:0] start_tail;

  always_comb begin
    start_head = '0;
    start_tail = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      start_head = start_head | ({9{start[e]}} & entry_head[e]);
      start_tail = start_tail | ({9{start[e]}} & entry_tail[e]);
    end
  end

  assign release_tail      = engine_free;
  assign release_tail_slot = active_tail;

  // The active entry's tail is kept in its own register, off the entry mux,
  // and follows every append to that entry.
  always_ff @(posedge clk) begin
    if (engine_start) begin
      active_tail <= |(append_entry & start) ? new_tail : start_tail;
    end else if (active_append) begin
      active_tail <= new_tail;
    end
  end

  // ==========================================================================
  // Entry update
  // ==========================================================================

  vector_t    granted;
  logic [4:0] fill_id;
  assign granted  = (fill_valid && fill_grant) ? decode(fill_id) : '0;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        page_clk;
    logic        tail_clk;
    logic        fill_clk;
    logic [6:0]  ctx_q;
    logic [27:0] vpn_q;
    logic [8:0]  head_q;
    logic [8:0]  tail_q;
    logic [26:0] ppn_q;
    logic [3:0]  perm_q;
    logic [3:0]  status_q;

    clock_gate u_page_gate (
      .clk         (clk),
      .enable      (alloc_entry[e]),
      .test_enable (scan_en),
      .gated_clk   (page_clk)
    );

    clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (alloc_entry[e] || append_entry[e]),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    clock_gate u_fill_gate (
      .clk         (clk),
      .enable      (fill_entry_now[e]),
      .test_enable (scan_en),
      .gated_clk   (fill_clk)
    );

    always_ff @(posedge page_clk) begin
      ctx_q  <= head_ctx;
      vpn_q  <= head_vpn;
      head_q <= first_slot;
    end

    always_ff @(posedge tail_clk) begin
      tail_q <= new_tail;
    end

    always_ff @(posedge fill_clk) begin
      ppn_q    <= rsp_ppn;
      perm_q   <= rsp_perm;
      status_q <= rsp_status;
    end

    assign entry_ctx[e]    = ctx_q;
    assign entry_vpn[e]    = vpn_q;
    assign entry_head[e]   = head_q;
    assign entry_tail[e]   = tail_q;
    assign entry_ppn[e]    = ppn_q;
    assign entry_perm[e]   = perm_q;
    assign entry_status[e] = status_q;

    // busy repeats state != FREE in a flop of its own for the loop
    always_ff @(posedge clk) begin
      if (rst) begin
        busy[e] <= 1'b0;
      end else if (alloc_entry[e]) begin
        busy[e] <= 1'b1;
      end else if (active[e] && engine_free) begin
        busy[e] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        state[e] <= FREE;
      end else if (alloc_entry[e]) begin
        state[e] <= QUEUED;
      end else if (fill_entry_now[e]) begin
        state[e] <= READY;
      end else if (sent[e]) begin
        state[e] <= WALKING;
      end else if (start[e] && engine_start) begin
        state[e] <= REPLAYING;
      end else if (active[e] && engine_free) begin
        state[e] <= FREE;
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_entry[e]) begin
        stale[e]   <= 1'b0;
        written[e] <= 1'b0;
      end else begin
        if (mark[e]) begin
          stale[e] <= 1'b1;
        end
        if (fill_entry_now[e]) begin
          written[e] <= rsp_status != 4'd0 || stale[e] || mark[e];
        end else if (granted[e] || (mark[e] && filled[e])) begin
          written[e] <= 1'b1;
        end
      end
    end

    // a new entry becomes younger than every other
    for (genvar j = e + 1; j < ENTRIES; j++) begin : g_age
      always_ff @(posedge clk) begin
        if (rst) begin
          age[e][j] <= 1'b0;
        end else if (alloc_entry[j]) begin
          age[e][j] <= 1'b1;
        end else if (alloc_entry[e]) begin
          age[e][j] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // TLB fill offer
  // ==========================================================================

  // The word is offered until granted. An entry marked stale while offered
  // is withdrawn, because its translation predates the invalidate.
  vector_t          fill_candidate;
  vector_t          fill_pick;
  logic             fill_reload;
  logic [4:0]       fill_next;
  vector_t          offered;
  logic [1:0]       pick_bank;
  logic [6:0]       pick_set;
  logic [63:0]      pick_word;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      fill_candidate[e] = filled[e] && entry_status[e] == 4'd0 && !stale[e] && !written[e]
                       && !mark[e] && !(fill_valid && fill_id == 5'(e));
    end
  end

  assign fill_pick   = oldest(fill_candidate, older);
  assign fill_next   = encode(fill_pick);
  assign offered     = decode(fill_id);

  always_comb begin
    pick_bank = '0;
    pick_set  = '0;
    pick_word = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      pick_bank = pick_bank | ({2{fill_pick[e]}} & entry_vpn[e][1:0]);
      pick_set  = pick_set | ({7{fill_pick[e]}} & entry_vpn[e][8:2]);
      pick_word = pick_word | ({64{fill_pick[e]}} & {6'b0, 1'b1, entry_ctx[e], entry_vpn[e][27:9],
                                                     entry_perm[e], entry_ppn[e]});
    end
  end
  assign fill_reload = !fill_valid || fill_grant || |(mark & offered);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
    end else if (fill_reload) begin
      fill_valid <= |fill_candidate;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_reload && (|fill_candidate)) begin
      fill_id   <= fill_next;
      fill_bank <= pick_bank;
      fill_set  <= pick_set;
      fill_word <= pick_word;
    end
  end

  // ==========================================================================
  // Flags and counter event
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      stale_any      <= 1'b0;
      event_rsp_drop <= 1'b0;
    end else begin
      stale_any      <= (|(busy & stale)) || buffer_stale_any;
      event_rsp_drop <= rsp_drop;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(match));

endmodule
