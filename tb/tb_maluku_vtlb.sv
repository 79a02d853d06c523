// ============================================================================
// tb_maluku_vtlb.sv: trace replay and port checks of maluku_vtlb
// ============================================================================

`timescale 1ns/1fs

module tb_maluku_vtlb;

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam int          CORE_LINES      = 16384;
  localparam int          REG_LINES       = 4096;
  localparam int          META_WORDS      = 16;
  localparam int          VERSIONS        = 64;
  localparam int          CANDIDATES      = 4;
  localparam int          HIT_BOUND       = 10;
  localparam int          NEVER           = 32'h7fff_ffff;
  localparam int          LONG_AGO        = -1_000_000;
  localparam int          BANK_SETS       = 1024;
  localparam real         DRIVE_DELAY_NS  = 0.001;
  localparam logic [15:0] RESERVE_ADDR    = 16'h0008;
  localparam int          RESERVE_RESET   = 32;
  localparam int          PARK_SLOTS      = 512;
  localparam logic [15:0] LIMIT_ADDR      = 16'h000C;

  // An allocation reaches the walk port one cycle later at the earliest, and
  // a waiting walk is offered whenever the port is free. The walk limit
  // window opens this many cycles before the last cycle in which no walk was
  // offered, so that the walk being checked cannot have been allocated
  // earlier.
  localparam int          ALLOCATION_LEAD = 4;

  // A batch can wait behind bank splits before DS, so any descriptor commit
  // up to this many cycles after its accept may be the one it reads.
  localparam int          DS_DELAY        = 16;

  // A fill is trusted only this long after its response, and a bank split
  // ahead in the pipeline is taken to stall later batches for this long, so
  // the hit bound is kept off batches that could still miss or wait.
  localparam int          RESIDENT_AGE    = 64;
  localparam int          CONFLICT_SHADOW = 12;

  // ==========================================================================
  // Trace sets
  // ==========================================================================

  // Clocks for which each set was written. A 1.0 ns set places both reg_clk
  // edges a quarter period from the clk edges, clear of the drive and
  // compare points on either side of the rising edge and of the falling edge.
  localparam int    TRACE_SETS = 9;
  localparam string TRACE_SET_NAMES      [TRACE_SETS] = '{"cases", "cases_b", "cases_fast", "cases_b1", "cases_2k",
                                                          "cases_reset", "cases_reset_b", "cases_reset_fast",
                                                          "cases_reset_2k"};
  localparam real   TRACE_CORE_PERIOD_NS [TRACE_SETS] = '{1.111,   1.111,     1.0,          1.111,      1.111,
                                                          1.111,   1.111,     1.0,          1.111};
  localparam real   TRACE_REG_PERIOD_NS  [TRACE_SETS] = '{5.0,     5.0,       5.0,          5.0,        5.0,
                                                          5.0,     5.0,       5.0,          5.0};
  localparam real   TRACE_REG_PHASE_NS   [TRACE_SETS] = '{2.5005,  2.5005,    2.25,         2.5005,     2.5005,
                                                          2.5005,  2.5005,    2.25,         2.5005};

  // TLB of the level that each set was written for. The clear after a core
  // reset takes one cycle a set and an invalidate scan two. A capacity floor
  // of 0 asserts nothing.
  localparam int          TRACE_TLB_SETS       [TRACE_SETS] = '{128,  128,  128,  128,  256,  128,  128,  128,  256};
  localparam int          TRACE_CLEAR_CYCLES   [TRACE_SETS] = '{128,  128,  128,  128,  256,  128,  128,  128,  256};
  localparam int          TRACE_SCAN_CYCLES    [TRACE_SETS] = '{256,  256,  256,  256,  512,  256,  256,  256,  512};
  localparam logic [31:0] TRACE_IDENT          [TRACE_SETS] = '{32'h5654_0001, 32'h5654_0001, 32'h5654_0001,
                                                               32'h5654_0001, 32'h5654_0002, 32'h5654_0001,
                                                               32'h5654_0001, 32'h5654_0001, 32'h5654_0002};
  localparam real         TRACE_CAPACITY_FLOOR [TRACE_SETS] = '{0.0,  0.0,  0.0,  0.0,  0.9,  0.0,  0.0,  0.0,  0.0};

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         bat_valid;
  logic         bat_ready;
  logic [127:0] bat_data;
  logic         rel_valid;
  logic         rel_ready;
  logic [15:0]  rel_data;
  logic [3:0]   l2_req_valid;
  logic [3:0]   l2_req_ready;
  logic [191:0] l2_req_data;
  logic         mmu_req_valid;
  logic         mmu_req_ready;
  logic [39:0]  mmu_req_data;
  logic         mmu_rsp_valid;
  logic         mmu_rsp_ready;
  logic [39:0]  mmu_rsp_data;
  logic         mmu_inv_valid;
  logic         mmu_inv_ready;
  logic [6:0]   mmu_inv_ctx;
  logic         mmu_inv_done;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  maluku_vtlb dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .bat_valid     (bat_valid),
    .bat_ready     (bat_ready),
    .bat_data      (bat_data),
    .rel_valid     (rel_valid),
    .rel_ready     (rel_ready),
    .rel_data      (rel_data),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_data   (l2_req_data),
    .mmu_req_valid (mmu_req_valid),
    .mmu_req_ready (mmu_req_ready),
    .mmu_req_data  (mmu_req_data),
    .mmu_rsp_valid (mmu_rsp_valid),
    .mmu_rsp_ready (mmu_rsp_ready),
    .mmu_rsp_data  (mmu_rsp_data),
    .mmu_inv_valid (mmu_inv_valid),
    .mmu_inv_ready (mmu_inv_ready),
    .mmu_inv_ctx   (mmu_inv_ctx),
    .mmu_inv_done  (mmu_inv_done),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Traces
  // ==========================================================================

  logic [187:0] core_in_trace  [CORE_LINES];
  logic [259:0] core_out_trace [CORE_LINES];
  logic [51:0]  reg_in_trace   [REG_LINES];
  logic [35:0]  reg_out_trace  [REG_LINES];
  logic [31:0]  meta           [META_WORDS];

  string test_name;
  string then_name;
  string then_set;
  string stepping;
  bit    stepping_b;
  bit    stepping_b1;
  string trace_set;
  int    tlb_sets;
  int    clear_cycles;
  int    scan_cycles;
  logic [31:0] ident_value;
  real   capacity_floor;
  real   period_ns;
  real   reg_period_ns;
  real   reg_phase_ns;
  real   time_origin_ns;
  int    core_cycles;
  int    reg_cycles;
  int    fault_threshold;
  int    steady_first;
  int    steady_end;
  int    capacity_first;
  int    capacity_end;
  bit    drain_check;
  bit    failed;
  bit    core_finished;
  bit    reg_finished;

  // ==========================================================================
  // Checker state
  // ==========================================================================

  // descriptor versions, each with the core cycles that bound its commit
  logic [43:0] version_base   [16][VERSIONS];
  logic [11:0] version_stride [16][VERSIONS];
  logic [11:0] version_offset [16][VERSIONS];
  logic [6:0]  version_ctx    [16][VERSIONS];
  bit          version_enable [16][VERSIONS];
  int          version_from   [16][VERSIONS];
  int          version_until  [16][VERSIONS];
  int          version_count  [16];
  logic [31:0] stage_base_lo;
  logic [31:0] stage_base_hi;
  logic [31:0] stage_shape;

  // PARK_RESERVE values of the B stepping, with the same bounds as descriptors
  int          reserve_value [$];
  int          reserve_from  [$];
  int          reserve_until [$];

  // WALK_LIMIT values of the B1 stepping, each with its earliest cycle and
  // the cycle from which it is certainly in force
  int          limit_value   [$];
  int          limit_from    [$];
  int          limit_certain [$];
  int          limit_access;
  bit          limit_written;
  int          walk_port_idle;
  int          walks_checked;
  int          walks_checked_peak;
  int          walks_peak;

  // batches in flight, by tracker slot
  bit          slot_busy     [128];
  logic [14:0] slot_number   [128];
  logic [3:0]  slot_stream   [128];
  logic [3:0]  slot_lanes    [128];
  logic [23:0] slot_index    [128][4];
  int          slot_accept   [128];
  int          slot_version  [128];
  logic [3:0]  slot_rejected [128];
  logic [3:0]  slot_covered  [128];
  bit          slot_clean    [128];
  bit          slot_seen     [128];
  int          release_order [$];
  int          clean_order   [$];
  int          accepted_count;

  // walks and pages
  bit          walk_busy  [32];
  logic [6:0]  walk_ctx   [32];
  logic [27:0] walk_vpn   [32];
  int          walk_cycle [32];
  int          page_response [bit [34:0]];
  int          page_walk     [bit [34:0]];
  bit          page_readable [bit [34:0]];
  int          set_installs  [BANK_SETS];
  bit          page_answered [bit [34:0]];

  // invalidates
  int          invalidate_cycle [$];
  logic [6:0]  invalidate_ctx   [$];
  int          invalidate_done  [$];
  int          oldest_pending;
  int          last_invalidate  [128];
  int          invalidates_pending;
  int          scan_start_latest [128];
  bit          reopen_pending;
  logic [6:0]  reopen_ctx;

  // Accept cycle of the invalidate that a core reset caught before its done,
  // or -1. The cycles of a reset window before rst is high are live when
  // the window follows compared cycles.
  int          owed_accept;
  bit          reset_live;

  // rst_n and reg_rst_n as sampled at the last two clk edges
  logic [1:0]  core_pin_samples;
  logic [1:0]  reg_pin_samples;

  // pages of the capacity pass, each set once it is walked again
  bit          capacity_walked [bit [34:0]];

  // figures and hazards
  int          hit_latency_max;
  int          clean_hits;
  longint      steady_lanes;
  int          cycles_replayed;
  real         steady_rate;
  int          last_l2_stall;
  int          last_conflict;

  // resets
  int          core_first_low;
  int          core_last_low;
  int          reg_first_low;
  int          reg_last_low;

  // previous compared core cycle, for the hold rules
  bit          previous_valid;
  logic [3:0]  previous_l2_valid;
  logic [3:0]  previous_l2_ready;
  logic [191:0] previous_l2_data;
  logic        previous_rel_valid;
  logic        previous_rel_ready;
  logic [15:0] previous_rel_data;
  logic        previous_walk_valid;
  logic        previous_walk_ready;
  logic [39:0] previous_walk_data;

  // register side
  bit          reg_previous_request;
  bit          reg_previous_ack;
  bit          reg_access_open;
  bit          reg_access_write;
  logic [15:0] reg_access_addr;
  int          reg_access_stream;
  int          reg_access_from;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("%s", message);
      $display("BENCH FAIL");
    end
    $finish;

    // $finish takes effect at the end of the time step, so the failing
    // process stops here and the others see the flag.
    wait (1'b0);
  endtask

  task automatic wait_until(real time_ns);
    if (time_ns > $realtime) begin
      #(time_ns - $realtime);
    end
  endtask

  function automatic real core_edge_ns(int k);
    return time_origin_ns + (k + 1) * period_ns;
  endfunction

  function automatic real reg_edge_ns(int j);
    return time_origin_ns + j * reg_period_ns + reg_phase_ns;
  endfunction

  function automatic int core_cycle_at(real time_ns);
    return int'($floor((time_ns - time_origin_ns) / period_ns)) - 1;
  endfunction

  function automatic int lowest_lane(logic [3:0] lanes);
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) begin
        return lane;
      end
    end
    return -1;
  endfunction

  function automatic int lane_count(logic [3:0] lanes);
    return int'(lanes[0]) + int'(lanes[1]) + int'(lanes[2]) + int'(lanes[3]);
  endfunction

  // set and bank of a page, VPN[1:0] being the bank
  function automatic int bank_set(logic [27:0] vpn);
    return int'(vpn[9:0]) % (4 * tlb_sets);
  endfunction

  // ==========================================================================
  // Page table and generations
  // ==========================================================================

  function automatic logic [31:0] page_hash(logic [6:0] ctx, logic [27:0] vpn, int generation);
    logic [31:0] mixed;
    mixed = {4'b0, vpn} ^ ({25'b0, ctx} << 21) ^ (32'(generation) << 12);
    return mixed * 32'h9E37_79B1;
  endfunction

  function automatic bit hash_translates(logic [31:0] hash);
    return int'(hash[3:0]) >= fault_threshold;
  endfunction

  // invalidates of ctx accepted in cycles before the given one
  function automatic int generation_before(logic [6:0] ctx, int cycle);
    int count;
    count = 0;
    for (int i = 0; i < invalidate_cycle.size(); i++) begin
      if (invalidate_ctx[i] == ctx && invalidate_cycle[i] < cycle) begin
        count++;
      end
    end
    return count;
  endfunction

  // invalidates of ctx whose mmu_inv_done pulsed in cycles before the given one
  function automatic int generation_settled(logic [6:0] ctx, int cycle);
    int count;
    count = 0;
    for (int i = 0; i < invalidate_done.size(); i++) begin
      if (invalidate_ctx[i] == ctx && invalidate_done[i] < cycle) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int last_done(logic [6:0] ctx, int cycle);
    int latest;
    latest = -1;
    for (int i = 0; i < invalidate_done.size(); i++) begin
      if (invalidate_ctx[i] == ctx && invalidate_done[i] < cycle && invalidate_done[i] > latest) begin
        latest = invalidate_done[i];
      end
    end
    return latest;
  endfunction

  // ==========================================================================
  // Descriptor versions
  // ==========================================================================

  function automatic int first_version(int stream, int accept);
    for (int version = 0; version < version_count[stream]; version++) begin
      if (version == version_count[stream] - 1) begin
        return version;
      end
      if (version_until[stream][version + 1] >= accept + 1) begin
        return version;
      end
    end
    return 0;
  endfunction

  function automatic int last_version(int stream, int accept);
    int last;
    last = 0;
    for (int version = 0; version < version_count[stream]; version++) begin
      if (version_from[stream][version] <= accept + DS_DELAY) begin
        last = version;
      end
    end
    return last;
  endfunction

  task automatic add_version(int stream, logic [43:0] base, logic [11:0] stride,
                             logic [11:0] offset, logic [6:0] ctx, bit enable,
                             int earliest, int latest);
    int version;
    version = version_count[stream];
    if (version >= VERSIONS) begin
      fail($sformatf("testbench: more than %0d descriptor versions of stream %0d", VERSIONS, stream));
      return;
    end
    version_base[stream][version]   = base;
    version_stride[stream][version] = stride;
    version_offset[stream][version] = offset;
    version_ctx[stream][version]    = ctx;
    version_enable[stream][version] = enable;
    version_from[stream][version]   = earliest;
    version_until[stream][version]  = latest;
    version_count[stream]           = version + 1;
  endtask

  function automatic logic [43:0] lane_address(int slot, int version, int lane);
    int stream;
    stream = int'(slot_stream[slot]);
    return version_base[stream][version]
         + 44'(slot_index[slot][lane]) * 44'(version_stride[stream][version])
         + 44'(version_offset[stream][version]);
  endfunction

  // ==========================================================================
  // Request and release rules
  // ==========================================================================

  // A request fits a version when its lanes are exactly the valid lanes of
  // one line and its line is a translation of that page in a generation
  // between the batch's accept and now.
  function automatic bit request_fits(int slot, int version, logic [3:0] mask,
                                      logic [36:0] line, int cycle, bit settled);
    int          stream;
    int          lead;
    logic [43:0] address [4];
    logic [6:0]  ctx;
    logic [27:0] vpn;
    logic [31:0] hash;
    int          first;
    stream = int'(slot_stream[slot]);
    if (!version_enable[stream][version]) begin
      return 1'b0;
    end
    lead = lowest_lane(mask);
    for (int lane = 0; lane < 4; lane++) begin
      address[lane] = lane_address(slot, version, lane);
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (slot_lanes[slot][lane]) begin
        if ((address[lane][43:6] == address[lead][43:6]) != mask[lane]) begin
          return 1'b0;
        end
      end
    end
    if (line[9:0] != address[lead][15:6]) begin
      return 1'b0;
    end
    ctx = version_ctx[stream][version];
    vpn = address[lead][43:16];
    first = generation_before(ctx, slot_accept[slot]);
    if (settled && generation_settled(ctx, cycle) > first) begin
      first = generation_settled(ctx, cycle);
    end
    for (int generation = first; generation <= generation_before(ctx, cycle); generation++) begin
      hash = page_hash(ctx, vpn, generation);
      if (hash_translates(hash) && hash[31:5] == line[36:10]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit lanes_may_fault(int slot, int version, logic [3:0] lanes, int cycle);
    int          stream;
    logic [43:0] address;
    logic [6:0]  ctx;
    bit          possible;
    stream = int'(slot_stream[slot]);
    if (!version_enable[stream][version]) begin
      return 1'b1;
    end
    ctx = version_ctx[stream][version];
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) begin
        address = lane_address(slot, version, lane);
        possible = 1'b0;
        for (int generation = generation_before(ctx, slot_accept[slot]);
             generation <= generation_before(ctx, cycle); generation++) begin
          if (!hash_translates(page_hash(ctx, address[43:16], generation))) begin
            possible = 1'b1;
          end
        end
        if (!possible) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic bit version_open(int slot, int version);
    int relative;
    relative = version - slot_version[slot];
    return !slot_rejected[slot][relative];
  endfunction

  task automatic check_version_span(int slot, int cycle);
    int last;
    last = last_version(int'(slot_stream[slot]), slot_accept[slot]);
    if (last - slot_version[slot] >= CANDIDATES) begin
      fail($sformatf("testbench: core cycle %0d: stream %0d rewritten too often around batch %0h",
                     cycle, slot_stream[slot], slot_number[slot]));
      slot_busy[slot] = 1'b0;
    end
  endtask

  // ==========================================================================
  // Parked-slot reserve (B stepping)
  // ==========================================================================

  // A value may be in force from its own earliest cycle until the next value
  // is certainly in force.
  task automatic add_reserve(int value, int earliest, int latest);
    reserve_value.push_back(value);
    reserve_from.push_back(earliest);
    reserve_until.push_back(latest);
  endtask

  function automatic bit reserve_in_force(int version, int first, int last);
    if (reserve_from[version] > last) begin
      return 1'b0;
    end
    return version == reserve_value.size() - 1 || reserve_until[version + 1] >= first;
  endfunction

  function automatic int reserve_floor(int first, int last);
    int lowest;
    lowest = PARK_SLOTS;
    for (int version = 0; version < reserve_value.size(); version++) begin
      if (reserve_in_force(version, first, last) && reserve_value[version] < lowest) begin
        lowest = reserve_value[version];
      end
    end
    return lowest;
  endfunction

  function automatic bit reserve_possible(int value, int first, int last);
    for (int version = 0; version < reserve_value.size(); version++) begin
      if (reserve_in_force(version, first, last) && reserve_value[version] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The walk of a page never answered since reset names the allocation of
  // its entry. Groups queue in accept and lane order, so every group of an
  // earlier batch, and of a lower lane of the batch that allocated, was
  // parked before it. Groups on a page whose walk was taken earlier and is
  // still unanswered cannot have been replayed, and each such entry also
  // holds its reserved tail. Batches whose descriptor is not known for
  // certain are left out, so the count is a lower bound of the slots in use.
  task automatic check_reserve(int k, logic [6:0] ctx, logic [27:0] vpn);
    bit [34:0]   key;
    bit [34:0]   page;
    int          records [bit [34:0]];
    int          owner;
    int          owner_lead;
    int          stream;
    int          lead;
    int          used;
    int          floor;
    logic [43:0] address [4];
    key = {ctx, vpn};
    if (page_answered.exists(key)) begin
      return;
    end

    // batch that allocated the entry
    owner = -1;
    owner_lead = -1;
    for (int slot = 0; slot < 128; slot++) begin
      if (slot_busy[slot] && (owner < 0 || slot_accept[slot] < slot_accept[owner])) begin
        stream = int'(slot_stream[slot]);
        for (int version = slot_version[slot];
             version <= last_version(stream, slot_accept[slot]); version++) begin
          for (int lane = 3; lane >= 0; lane--) begin
            address[0] = lane_address(slot, version, lane);
            if (slot_lanes[slot][lane] && version_enable[stream][version]
                && version_ctx[stream][version] == ctx && address[0][43:16] == vpn) begin
              owner = slot;
              owner_lead = slot_version[slot] == last_version(stream, slot_accept[slot]) ? lane : -1;
            end
          end
        end
      end
    end
    if (owner < 0) begin
      return;
    end

    // A batch with two pages in one bank leaves GR in parts, out of lane order.
    stream = int'(slot_stream[owner]);
    for (int lane = 0; lane < 4; lane++) begin
      address[lane] = lane_address(owner, slot_version[owner], lane);
    end
    for (int first = 0; first < 4; first++) begin
      for (int second = first + 1; second < 4; second++) begin
        if (slot_lanes[owner][first] && slot_lanes[owner][second]
            && address[first][43:16] != address[second][43:16]
            && address[first][17:16] == address[second][17:16]) begin
          owner_lead = -1;
        end
      end
    end

    // entries allocated before it and still waiting for their walk
    for (int id = 0; id < 32; id++) begin
      if (walk_busy[id] && !page_answered.exists({walk_ctx[id], walk_vpn[id]})) begin
        records[{walk_ctx[id], walk_vpn[id]}] = 0;
      end
    end

    // records parked on them
    for (int slot = 0; slot < 128; slot++) begin
      stream = int'(slot_stream[slot]);
      if (slot_busy[slot] && slot_accept[slot] <= slot_accept[owner]
          && slot_version[slot] == last_version(stream, slot_accept[slot])
          && version_enable[stream][slot_version[slot]]) begin
        for (int lane = 0; lane < 4; lane++) begin
          address[lane] = lane_address(slot, slot_version[slot], lane);
        end
        for (int lane = 0; lane < 4; lane++) begin
          lead = lane;
          for (int lower = lane - 1; lower >= 0; lower--) begin
            if (slot_lanes[slot][lower] && address[lower][43:16] == address[lane][43:16]) begin
              lead = lower;
            end
          end
          page = {version_ctx[stream][slot_version[slot]], address[lane][43:16]};
          if (slot_lanes[slot][lane] && lead == lane && records.exists(page)
              && (slot != owner || lane < owner_lead)) begin
            records[page]++;
          end
        end
      end
    end
    used = 0;
    foreach (records[entry]) begin
      used += (records[entry] > 0 ? records[entry] : 1) + 1;
    end

    floor = reserve_floor(slot_accept[owner], k);
    if (floor < 2) begin
      floor = 2;
    end
    if (PARK_SLOTS - used < floor) begin
      fail($sformatf("core cycle %0d: walk of page %0h ctx %0d allocated with at most %0d parked slots free, PARK_RESERVE %0d",
                     k, vpn, ctx, PARK_SLOTS - used, floor));
    end
  endtask

  // ==========================================================================
  // Walk limit (B1 stepping)
  // ==========================================================================

  task automatic add_limit(int value, int earliest, int certain);
    limit_value.push_back(value);
    limit_from.push_back(earliest);
    limit_certain.push_back(certain);
  endtask

  task automatic open_limit(int value, int earliest);
    add_limit(value, earliest, NEVER);
    limit_access = limit_value.size() - 1;
    if (value != 0) begin
      limit_written = 1'b1;
    end
  endtask

  // A write acknowledged after a core reset may have landed on either side
  // of it. Its value is added again with no certain cycle, so that both it
  // and the reset value stay possible until the next write.
  task automatic settle_limit(int certain);
    if (limit_access == limit_value.size() - 1) begin
      limit_certain[limit_access] = certain;
    end else if (limit_access >= 0) begin
      add_limit(limit_value[limit_access], limit_from[limit_access], NEVER);
    end
    limit_access = -1;
  endtask

  function automatic bit limit_in_force(int version, int first, int last);
    if (limit_from[version] > last) begin
      return 1'b0;
    end
    for (int later = version + 1; later < limit_value.size(); later++) begin
      if (limit_certain[later] < first) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit limit_possible(int value, int first, int last);
    for (int version = 0; version < limit_value.size(); version++) begin
      if (limit_in_force(version, first, last) && limit_value[version] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // largest limit that may have held, or 0 where a limit of 0 may have held
  function automatic int limit_ceiling(int first, int last);
    int highest;
    highest = 0;
    for (int version = 0; version < limit_value.size(); version++) begin
      if (limit_in_force(version, first, last)) begin
        if (limit_value[version] == 0) begin
          return 0;
        end
        if (limit_value[version] > highest) begin
          highest = limit_value[version];
        end
      end
    end
    return highest;
  endfunction

  function automatic int walks_outstanding();
    int count;
    count = 0;
    for (int id = 0; id < 32; id++) begin
      count += int'(walk_busy[id]);
    end
    return count;
  endfunction

  // The walks outstanding at a new walk, this one included, belong to
  // entries that were all open when the last of them was allocated, that one
  // aside. That allocation is no earlier than the new walk's, which falls
  // inside the window, so the walks are at most the largest limit of the
  // window. After a write lowers the limit, walks allocated under the old
  // one keep the port busy, and the window reaches back to it.
  task automatic check_walk_limit(int k, logic [6:0] ctx, logic [27:0] vpn);
    int outstanding;
    int ceiling;
    outstanding = walks_outstanding() + 1;
    if (outstanding > walks_peak) begin
      walks_peak = outstanding;
    end
    ceiling = limit_ceiling(walk_port_idle - ALLOCATION_LEAD, k - 1);
    if (ceiling == 0) begin
      return;
    end
    walks_checked++;
    if (outstanding > walks_checked_peak) begin
      walks_checked_peak = outstanding;
    end
    if (outstanding > ceiling) begin
      fail($sformatf("core cycle %0d: walk of page %0h ctx %0d leaves %0d walks outstanding, WALK_LIMIT at most %0d since core cycle %0d",
                     k, vpn, ctx, outstanding, ceiling, walk_port_idle - ALLOCATION_LEAD));
    end
  endtask

  // ==========================================================================
  // Residency of a page for the hit-latency bound
  // ==========================================================================

  // A page counts as held in the TLB only when a readable translation came
  // back long enough ago, from a walk sent after the last invalidate of its
  // ctx and answered after that invalidate's drain, and its set has taken at
  // most two fills since reset.
  function automatic bit page_resident(logic [6:0] ctx, logic [27:0] vpn, int accept);
    bit [34:0] key;
    key = {ctx, vpn};
    if (!page_response.exists(key)) begin
      return 1'b0;
    end
    if (!page_readable[key]) begin
      return 1'b0;
    end
    if (page_response[key] + RESIDENT_AGE > accept) begin
      return 1'b0;
    end
    if (last_invalidate[ctx] >= page_walk[key]) begin
      return 1'b0;
    end
    if (page_response[key] < scan_start_latest[ctx]) begin
      return 1'b0;
    end
    if (set_installs[bank_set(vpn)] > 2) begin
      return 1'b0;
    end
    for (int id = 0; id < 32; id++) begin
      if (walk_busy[id] && walk_ctx[id] == ctx && walk_vpn[id] == vpn) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The scan clears every fill written while its invalidate drains, and the
  // ports do not show where the drain ends. bat_ready and mmu_inv_done both
  // stay low until the second cycle after the last scan cycle, so the first
  // of them to rise bounds the start of the scan from above. A fill answered
  // before that bound is taken as cleared.
  task automatic note_scan_end(logic [6:0] ctx, int cycle);
    if (cycle - scan_cycles - 1 < scan_start_latest[ctx]) begin
      scan_start_latest[ctx] = cycle - scan_cycles - 1;
    end
  endtask

  task automatic classify_batch(int slot, int accept);
    int          stream;
    int          version;
    logic [43:0] address [4];
    logic [6:0]  ctx;
    bit          conflict;
    bit          clean;
    stream  = int'(slot_stream[slot]);
    version = slot_version[slot];
    ctx     = version_ctx[stream][version];
    conflict = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      address[lane] = lane_address(slot, version, lane);
    end
    for (int first = 0; first < 4; first++) begin
      for (int second = first + 1; second < 4; second++) begin
        if (slot_lanes[slot][first] && slot_lanes[slot][second]
            && address[first][43:16] != address[second][43:16]
            && address[first][17:16] == address[second][17:16]) begin
          conflict = 1'b1;
        end
      end
    end
    clean = !conflict && slot_lanes[slot] != 4'b0 && version_enable[stream][version]
         && last_version(stream, accept) == version
         && accept - last_conflict > CONFLICT_SHADOW;
    for (int lane = 0; lane < 4; lane++) begin
      if (slot_lanes[slot][lane] && !page_resident(ctx, address[lane][43:16], accept)) begin
        clean = 1'b0;
      end
    end
    if (conflict) begin
      last_conflict = accept;
    end
    slot_clean[slot] = clean;
    if (clean) begin
      clean_order.push_back(slot);
    end
  endtask

  // ==========================================================================
  // Capacity pass
  // ==========================================================================

  // Every page of a batch accepted in the window joins the pass. A page
  // walked after that has missed, and the pages never walked again give the
  // hit fraction.
  task automatic note_capacity_batch(int slot, int k);
    int          stream;
    int          version;
    logic [43:0] address;
    stream  = int'(slot_stream[slot]);
    version = slot_version[slot];
    if (last_version(stream, k) != version) begin
      fail($sformatf("core cycle %0d: capacity pass batch %0h accepted while stream %0d is rewritten",
                     k, slot_number[slot], stream));
    end
    for (int lane = 0; lane < 4; lane++) begin
      address = lane_address(slot, version, lane);
      if (slot_lanes[slot][lane] && version_enable[stream][version]
          && !capacity_walked.exists({version_ctx[stream][version], address[43:16]})) begin
        capacity_walked[{version_ctx[stream][version], address[43:16]}] = 1'b0;
      end
    end
  endtask

  task automatic finish_capacity();
    int  walked;
    real fraction;
    if (capacity_end <= capacity_first) begin
      return;
    end
    if (capacity_walked.size() == 0) begin
      fail($sformatf("end of run: no page accepted in the capacity pass, core cycles %0d to %0d",
                     capacity_first, capacity_end - 1));
    end
    walked = 0;
    foreach (capacity_walked[page]) begin
      walked += int'(capacity_walked[page]);
    end
    fraction = real'(capacity_walked.size() - walked) / real'(capacity_walked.size());
    $display("FIGURE capacity_hit_fraction %0.3f", fraction);
    $display("capacity pass: %0d pages from core cycle %0d to %0d, %0d walked again",
             capacity_walked.size(), capacity_first, capacity_end - 1, walked);
    if (fraction < capacity_floor) begin
      fail($sformatf("end of run: capacity hit fraction %0.3f below the floor %0.3f of trace set %s",
                     fraction, capacity_floor, trace_set));
    end
  endtask

  // ==========================================================================
  // Core-side checks
  // ==========================================================================

  task automatic clear_core_state(int cycle);
    for (int slot = 0; slot < 128; slot++) begin
      slot_busy[slot] = 1'b0;
      slot_clean[slot] = 1'b0;
    end
    for (int id = 0; id < 32; id++) begin
      walk_busy[id] = 1'b0;
    end
    for (int set = 0; set < BANK_SETS; set++) begin
      set_installs[set] = 0;
    end
    release_order.delete();
    clean_order.delete();
    page_response.delete();
    page_walk.delete();
    page_readable.delete();
    page_answered.delete();
    accepted_count = 0;
    previous_valid = 1'b0;
    for (int stream = 0; stream < 16; stream++) begin
      add_version(stream, 44'b0, 12'b0, 12'b0, 7'b0, 1'b0, cycle, cycle);
    end
    add_reserve(RESERVE_RESET, cycle, cycle);
    add_limit(0, cycle, cycle);
    walk_port_idle = cycle;
  endtask

  task automatic mismatch(string domain, int cycle, string port, logic [191:0] expected,
                          logic [191:0] actual);
    fail($sformatf("%s cycle %0d: %s expected %0h actual %0h", domain, cycle, port,
                   expected, actual));
  endtask

  task automatic compare_core(int k);
    logic [259:0] expected;
    expected = core_out_trace[k];
    if (bat_ready !== expected[257]) mismatch("core", k, "bat_ready", 192'(expected[257]), 192'(bat_ready));
    if (rel_valid !== expected[256]) mismatch("core", k, "rel_valid", 192'(expected[256]), 192'(rel_valid));
    if (rel_data !== expected[255:240]) mismatch("core", k, "rel_data", 192'(expected[255:240]), 192'(rel_data));
    if (l2_req_valid !== expected[239:236]) mismatch("core", k, "l2_req_valid", 192'(expected[239:236]), 192'(l2_req_valid));
    for (int lane = 0; lane < 4; lane++) begin
      if (l2_req_data[48 * lane +: 48] !== expected[44 + 48 * lane +: 48]) begin
        mismatch("core", k, $sformatf("l2_req_data lane %0d", lane),
                 192'(expected[44 + 48 * lane +: 48]), 192'(l2_req_data[48 * lane +: 48]));
      end
    end
    if (mmu_req_valid !== expected[43]) mismatch("core", k, "mmu_req_valid", 192'(expected[43]), 192'(mmu_req_valid));
    if (mmu_req_data !== expected[42:3]) mismatch("core", k, "mmu_req_data", 192'(expected[42:3]), 192'(mmu_req_data));
    if (mmu_rsp_ready !== expected[2]) mismatch("core", k, "mmu_rsp_ready", 192'(expected[2]), 192'(mmu_rsp_ready));
    if (mmu_inv_ready !== expected[1]) mismatch("core", k, "mmu_inv_ready", 192'(expected[1]), 192'(mmu_inv_ready));
    if (mmu_inv_done !== expected[0]) mismatch("core", k, "mmu_inv_done", 192'(expected[0]), 192'(mmu_inv_done));
  endtask

  task automatic check_holds(int k);
    if (previous_valid) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (previous_l2_valid[lane] && !previous_l2_ready[lane]
            && (!l2_req_valid[lane] || l2_req_data[48 * lane +: 48] != previous_l2_data[48 * lane +: 48])) begin
          fail($sformatf("core cycle %0d: L2 lane %0d dropped or changed a request before it was taken", k, lane));
        end
      end
      if (previous_rel_valid && !previous_rel_ready && (!rel_valid || rel_data != previous_rel_data)) begin
        fail($sformatf("core cycle %0d: release dropped or changed before it was taken", k));
      end
      if (previous_walk_valid && !previous_walk_ready && (!mmu_req_valid || mmu_req_data != previous_walk_data)) begin
        fail($sformatf("core cycle %0d: walk request dropped or changed before it was taken", k));
      end
    end
    previous_valid      = 1'b1;
    previous_l2_valid   = l2_req_valid;
    previous_l2_ready   = l2_req_ready;
    previous_l2_data    = l2_req_data;
    previous_rel_valid  = rel_valid;
    previous_rel_ready  = rel_ready;
    previous_rel_data   = rel_data;
    previous_walk_valid = mmu_req_valid;
    previous_walk_ready = mmu_req_ready;
    previous_walk_data  = mmu_req_data;
  endtask

  task automatic note_first_requests(int k);
    logic [47:0] request;
    int          slot;
    int          latency;
    for (int lane = 0; lane < 4; lane++) begin
      if (l2_req_valid[lane]) begin
        request = l2_req_data[48 * lane +: 48];
        slot = int'(request[43:37]);
        if (slot_busy[slot] && !slot_seen[slot]) begin
          slot_seen[slot] = 1'b1;
          latency = k - slot_accept[slot];
          if (slot_clean[slot] && last_l2_stall < slot_accept[slot]
              && last_version(int'(slot_stream[slot]), slot_accept[slot]) == slot_version[slot]) begin
            clean_hits++;
            if (latency > hit_latency_max) begin
              hit_latency_max = latency;
            end
            if (latency > HIT_BOUND) begin
              fail($sformatf("core cycle %0d: hit batch %0h accepted in cycle %0d took %0d cycles to its first line request",
                             k, slot_number[slot], slot_accept[slot], latency));
            end
          end
        end
      end
    end
  endtask

  task automatic check_clean_deadlines(int k);
    int slot;
    while (clean_order.size() > 0) begin
      slot = clean_order[0];
      if (!slot_busy[slot] || !slot_clean[slot] || slot_seen[slot]) begin
        void'(clean_order.pop_front());
        continue;
      end
      if (k <= slot_accept[slot] + HIT_BOUND) begin
        break;
      end
      void'(clean_order.pop_front());
      if (last_l2_stall < slot_accept[slot]
          && last_version(int'(slot_stream[slot]), slot_accept[slot]) == slot_version[slot]) begin
        fail($sformatf("core cycle %0d: hit batch %0h accepted in cycle %0d has no line request after %0d cycles",
                       k, slot_number[slot], slot_accept[slot], HIT_BOUND));
      end
    end
  endtask

  task automatic check_line_request(int k, int lane, logic [47:0] request);
    logic [3:0]  mask;
    int          slot;
    logic [36:0] line;
    bit          any;
    bit          current;
    logic [6:0]  ctx;
    mask = request[47:44];
    slot = int'(request[43:37]);
    line = request[36:0];
    if (mask == 4'b0 || lowest_lane(mask) != lane) begin
      fail($sformatf("core cycle %0d: L2 lane %0d carries lane mask %b", k, lane, mask));
      return;
    end
    if (!slot_busy[slot]) begin
      fail($sformatf("core cycle %0d: L2 lane %0d names slot %0d, which holds no batch", k, lane, slot));
      return;
    end
    if ((mask & ~slot_lanes[slot]) != 4'b0 || (mask & slot_covered[slot]) != 4'b0) begin
      fail($sformatf("core cycle %0d: L2 lane %0d covers lanes %b of batch %0h (valid %b, done %b)",
                     k, lane, mask, slot_number[slot], slot_lanes[slot], slot_covered[slot]));
    end
    check_version_span(slot, k);
    any = 1'b0;
    current = 1'b0;
    for (int version = slot_version[slot];
         version <= last_version(int'(slot_stream[slot]), slot_accept[slot]); version++) begin
      if (version_open(slot, version)) begin
        if (request_fits(slot, version, mask, line, k, 1'b0)) begin
          any = 1'b1;
          ctx = version_ctx[int'(slot_stream[slot])][version];
          if (request_fits(slot, version, mask, line, k, 1'b1)) begin
            current = 1'b1;
          end
        end else begin
          slot_rejected[slot][version - slot_version[slot]] = 1'b1;
        end
      end
    end
    if (!any) begin
      fail($sformatf("core cycle %0d: L2 lane %0d line %0h (lanes %b) is no translation of batch %0h",
                     k, lane, {line, 6'b0}, mask, slot_number[slot]));
    end

    // After mmu_inv_done the old translation of that ctx must be gone from
    // the port, so a request taken later must fit a newer generation.
    if (any && !current) begin
      fail($sformatf({"core cycle %0d: L2 lane %0d line %0h (lanes %b) of batch %0h carries a translation ",
                      "of ctx %0d from before the invalidate done in cycle %0d"},
                     k, lane, {line, 6'b0}, mask, slot_number[slot], ctx, last_done(ctx, k)));
    end
    slot_covered[slot] |= mask;
    if (k >= steady_first && k < steady_end) begin
      steady_lanes += lane_count(mask);
    end
  endtask

  task automatic check_walk_request(int k);
    int          id;
    logic [6:0]  ctx;
    logic [27:0] vpn;
    bit          needed;
    logic [43:0] address;
    int          stream;
    id  = int'(mmu_req_data[39:35]);
    ctx = mmu_req_data[34:28];
    vpn = mmu_req_data[27:0];
    if (walk_busy[id]) begin
      fail($sformatf("core cycle %0d: walk id %0d sent again while its walk is outstanding", k, id));
    end
    for (int other = 0; other < 32; other++) begin
      if (walk_busy[other] && walk_ctx[other] == ctx && walk_vpn[other] == vpn) begin
        fail($sformatf("core cycle %0d: page %0h of ctx %0d walked twice (ids %0d and %0d)",
                       k, vpn, ctx, other, id));
      end
    end
    needed = 1'b0;
    for (int slot = 0; slot < 128; slot++) begin
      if (slot_busy[slot]) begin
        stream = int'(slot_stream[slot]);
        for (int version = slot_version[slot];
             version <= last_version(stream, slot_accept[slot]); version++) begin
          for (int lane = 0; lane < 4; lane++) begin
            address = lane_address(slot, version, lane);
            if (slot_lanes[slot][lane] && version_ctx[stream][version] == ctx
                && address[43:16] == vpn) begin
              needed = 1'b1;
            end
          end
        end
      end
    end
    if (!needed) begin
      fail($sformatf("core cycle %0d: walk of page %0h ctx %0d serves no batch in flight", k, vpn, ctx));
    end
    if (stepping_b) begin
      check_reserve(k, ctx, vpn);
    end
    if (stepping_b1) begin
      check_walk_limit(k, ctx, vpn);
    end
    if (capacity_walked.exists({ctx, vpn})) begin
      capacity_walked[{ctx, vpn}] = 1'b1;
    end
    walk_busy[id]  = 1'b1;
    walk_ctx[id]   = ctx;
    walk_vpn[id]   = vpn;
    walk_cycle[id] = k;
  endtask

  task automatic note_walk_response(int k);
    int        id;
    bit [34:0] key;
    id = int'(mmu_rsp_data[39:35]);
    if (!walk_busy[id]) begin
      return;
    end
    key = {walk_ctx[id], walk_vpn[id]};
    walk_busy[id] = 1'b0;
    page_answered[key] = 1'b1;
    if (mmu_rsp_data[34:31] == 4'b0) begin
      page_response[key] = k;
      page_walk[key]     = walk_cycle[id];
      page_readable[key] = mmu_rsp_data[27];
      set_installs[bank_set(walk_vpn[id])]++;
    end
  endtask

  task automatic check_release(int k);
    int         slot;
    logic [3:0] missing;
    bit         any;
    if (release_order.size() == 0) begin
      fail($sformatf("core cycle %0d: release of batch %0h with no batch in flight", k, rel_data[14:0]));
      return;
    end
    slot = release_order.pop_front();
    if (rel_data[14:0] != slot_number[slot]) begin
      fail($sformatf("core cycle %0d: released batch %0h, expected batch %0h", k, rel_data[14:0], slot_number[slot]));
    end
    missing = slot_lanes[slot] & ~slot_covered[slot];
    if (rel_data[15] != (missing != 4'b0)) begin
      fail($sformatf("core cycle %0d: batch %0h released with fault flag %0b, lanes %b without a request",
                     k, slot_number[slot], rel_data[15], missing));
    end
    if (missing != 4'b0) begin
      check_version_span(slot, k);
      any = 1'b0;
      for (int version = slot_version[slot];
           version <= last_version(int'(slot_stream[slot]), slot_accept[slot]); version++) begin
        if (version_open(slot, version) && lanes_may_fault(slot, version, missing, k)) begin
          any = 1'b1;
        end
      end
      if (!any) begin
        fail($sformatf("core cycle %0d: batch %0h released lanes %b as faults on readable pages",
                       k, slot_number[slot], missing));
      end
    end
    slot_busy[slot] = 1'b0;
  endtask

  task automatic note_accept(int k);
    int slot;
    slot = accepted_count % 128;
    accepted_count++;
    if (slot_busy[slot]) begin
      fail($sformatf("core cycle %0d: batch %0h accepted with 128 batches in flight", k, bat_data[118:104]));
    end
    slot_busy[slot]     = 1'b1;
    slot_number[slot]   = bat_data[118:104];
    slot_lanes[slot]    = bat_data[103:100];
    slot_stream[slot]   = bat_data[99:96];
    for (int lane = 0; lane < 4; lane++) begin
      slot_index[slot][lane] = bat_data[24 * lane +: 24];
    end
    slot_accept[slot]   = k;
    slot_version[slot]  = first_version(int'(bat_data[99:96]), k);
    slot_rejected[slot] = 4'b0;
    slot_covered[slot]  = 4'b0;
    slot_seen[slot]     = 1'b0;
    release_order.push_back(slot);
    classify_batch(slot, k);
    if (k >= capacity_first && k < capacity_end) begin
      note_capacity_batch(slot, k);
    end
  endtask

  task automatic check_reset_outputs(int k);
    logic [259:0] outputs;
    outputs = {2'b0, bat_ready, rel_valid, rel_data, l2_req_valid, l2_req_data, mmu_req_valid,
               mmu_req_data, mmu_rsp_ready, mmu_inv_ready, mmu_inv_done};
    if (outputs !== 260'b0) begin
      fail($sformatf("core cycle %0d: outputs not at their reset value of zero during reset", k));
    end
  endtask

  // An invalidate still open when rst rises is owed exactly one done, and
  // at most one can be open in the block.
  task automatic note_core_reset(int k);
    if (bat_ready !== 1'b0 || mmu_rsp_ready !== 1'b0 || mmu_inv_ready !== 1'b0) begin
      fail($sformatf({"core cycle %0d: a ready is high in the first cycle of the core reset from cycle %0d ",
                      "(bat_ready %b, mmu_rsp_ready %b, mmu_inv_ready %b)"},
                     k, core_first_low, bat_ready, mmu_rsp_ready, mmu_inv_ready));
    end
    if (invalidates_pending > 1) begin
      fail($sformatf("core cycle %0d: %0d invalidates pending at a core reset", k, invalidates_pending));
    end
    if (invalidates_pending == 1) begin
      owed_accept = invalidate_cycle[oldest_pending];
    end
  endtask

  // A cycle in which both synchronized resets are high resets the whole
  // block, which forgets an invalidate waiting for its done.
  task automatic note_block_reset();
    if (!core_pin_samples[1] && !reg_pin_samples[1]) begin
      invalidates_pending = 0;
      oldest_pending = invalidate_cycle.size();
      owed_accept = -1;
    end
  endtask

  // mmu_inv_ready rises in the second cycle after the clear, and the done of
  // an owed invalidate pulses with it.
  task automatic check_clear_end(int k);
    if (owed_accept >= 0 && mmu_inv_done !== 1'b1) begin
      fail($sformatf({"core cycle %0d: invalidate accepted in cycle %0d and caught by the core reset ",
                      "from cycle %0d has no mmu_inv_done in the second cycle after the TLB clear"},
                     k, owed_accept, core_first_low));
    end
    if (mmu_inv_ready !== 1'b1) begin
      fail($sformatf("core cycle %0d: mmu_inv_ready low in the second cycle after the TLB clear", k));
    end
    owed_accept = -1;
  endtask

  task automatic note_invalidates(int k);
    // A done in the cycle of an accept belongs to the earlier invalidate.
    if (mmu_inv_done) begin
      if (invalidates_pending == 0) begin
        fail($sformatf("core cycle %0d: mmu_inv_done with no invalidate pending", k));
      end
      invalidate_done[oldest_pending] = k;
      note_scan_end(invalidate_ctx[oldest_pending], k);
      oldest_pending++;
      invalidates_pending--;
    end
    if (mmu_inv_valid && mmu_inv_ready) begin
      invalidate_cycle.push_back(k);
      invalidate_ctx.push_back(mmu_inv_ctx);
      invalidate_done.push_back(NEVER);
      last_invalidate[mmu_inv_ctx] = k;
      scan_start_latest[mmu_inv_ctx] = NEVER;
      reopen_pending = 1'b1;
      reopen_ctx = mmu_inv_ctx;
      invalidates_pending++;
    end
  endtask

  task automatic core_cycle_checks(int k);
    logic [187:0] inputs;
    bit           compared;
    inputs = core_in_trace[k];

    // reset window
    if (!inputs[184]) begin
      if (core_last_low < 0 || core_last_low != k - 1) begin
        reset_live = core_last_low >= 0 && k > core_last_low + 3;
        core_first_low = k;
        clear_core_state(k);
      end
      core_last_low = k;
    end
    note_block_reset();
    compared = core_last_low >= 0 && k >= core_last_low + 3;
    if (!compared) begin
      if (reset_live && k <= core_first_low + 2) begin
        note_invalidates(k);
      end
      if (k == core_first_low + 2) begin
        note_core_reset(k);
      end
      if (core_last_low >= 0 && k >= core_first_low + 3) begin
        check_reset_outputs(k);
      end
      return;
    end
    if (k == core_last_low + 4 + clear_cycles) begin
      check_clear_end(k);
    end

    // trace
    compare_core(k);
    check_holds(k);

    // ports stay idle through the TLB clear and the cycle after it
    if (k <= core_last_low + 3 + clear_cycles
        && (bat_ready || mmu_rsp_ready || mmu_inv_ready || rel_valid || l2_req_valid != 4'b0
            || mmu_req_valid || mmu_inv_done)) begin
      fail($sformatf("core cycle %0d: a port is active during the TLB clear after reset", k));
    end

    // line requests
    note_first_requests(k);
    for (int lane = 0; lane < 4; lane++) begin
      if (l2_req_valid[lane] && l2_req_ready[lane]) begin
        check_line_request(k, lane, l2_req_data[48 * lane +: 48]);
      end
    end

    // walks
    if (mmu_req_valid && mmu_req_ready) begin
      check_walk_request(k);
    end
    if (mmu_rsp_valid && mmu_rsp_ready) begin
      note_walk_response(k);
    end
    if (stepping_b1 && !mmu_req_valid) begin
      walk_port_idle = k;
    end

    // end of an invalidate scan
    if (bat_ready && reopen_pending) begin
      note_scan_end(reopen_ctx, k);
      reopen_pending = 1'b0;
    end

    // release and accept
    if (rel_valid && rel_ready) begin
      check_release(k);
    end
    if (bat_valid && bat_ready) begin
      note_accept(k);
    end

    note_invalidates(k);

    // hit bound
    check_clean_deadlines(k);
    if (l2_req_ready != 4'hF) begin
      last_l2_stall = k;
    end
  endtask

  // ==========================================================================
  // Register-side checks
  // ==========================================================================

  function automatic bit address_mapped(logic [15:0] addr);
    return addr == 16'h0000 || addr == 16'h0004 || (stepping_b && addr == RESERVE_ADDR)
        || (stepping_b1 && addr == LIMIT_ADDR)
        || (addr >= 16'h0100 && addr < 16'h0200)
        || (addr >= 16'h0200 && addr < 16'h0220);
  endfunction

  task automatic compare_reg(int j);
    logic [35:0] expected;
    expected = reg_out_trace[j];
    if (reg_ack !== expected[32]) mismatch("reg", j, "reg_ack", 192'(expected[32]), 192'(reg_ack));
    if (reg_rdata !== expected[31:0]) mismatch("reg", j, "reg_rdata", 192'(expected[31:0]), 192'(reg_rdata));
  endtask

  task automatic open_access(int j, logic [51:0] inputs);
    logic [15:0] addr;
    logic [31:0] data;
    int          stream;
    addr = inputs[47:32];
    data = inputs[31:0];
    reg_access_open   = 1'b1;
    reg_access_write  = inputs[48];
    reg_access_addr   = addr;
    reg_access_stream = -1;
    reg_access_from   = core_cycle_at(reg_edge_ns(j)) - 1;
    if (stepping_b && inputs[48] && addr == RESERVE_ADDR) begin
      add_reserve(int'(data[8:0]), reg_access_from, NEVER);
    end
    if (stepping_b1 && inputs[48] && addr == LIMIT_ADDR) begin
      open_limit(int'(data[3:0]), reg_access_from);
    end
    if (!inputs[48] || addr < 16'h0100 || addr >= 16'h0200) begin
      return;
    end
    stream = int'(addr[7:4]);
    case (addr[3:2])
      2'd0: stage_base_lo = data;
      2'd1: stage_base_hi = data;
      2'd2: stage_shape = data;
      default: begin
        add_version(stream, {stage_base_hi[11:0], stage_base_lo}, stage_shape[11:0],
                    stage_shape[27:16], data[6:0], data[31],
                    core_cycle_at(reg_edge_ns(j)) - 1, NEVER);
        reg_access_stream = stream;
      end
    endcase
  endtask

  task automatic close_access(int j);
    int stream;
    stream = reg_access_stream;
    if (stream >= 0) begin
      version_until[stream][version_count[stream] - 1] = core_cycle_at(reg_edge_ns(j)) + 1;
    end
    if (stepping_b && reg_access_addr == RESERVE_ADDR) begin
      if (reg_access_write) begin
        reserve_until[reserve_until.size() - 1] = core_cycle_at(reg_edge_ns(j)) + 1;
      end else if (reg_rdata[31:9] != 23'b0
                   || !reserve_possible(int'(reg_rdata[8:0]), reg_access_from, core_cycle_at(reg_edge_ns(j)) + 1)) begin
        fail($sformatf("reg cycle %0d: PARK_RESERVE read %0h", j, reg_rdata));
      end
    end
    if (stepping_b1 && reg_access_addr == LIMIT_ADDR) begin
      if (reg_access_write) begin
        settle_limit(core_cycle_at(reg_edge_ns(j)) + 1);
      end else if (reg_rdata[31:4] != 28'b0
                   || !limit_possible(int'(reg_rdata[3:0]), reg_access_from, core_cycle_at(reg_edge_ns(j)) + 1)) begin
        fail($sformatf("reg cycle %0d: WALK_LIMIT read %0h", j, reg_rdata));
      end
    end
    if (reg_access_write && reg_rdata != 32'b0) begin
      fail($sformatf("reg cycle %0d: write to %0h acknowledged with read data %0h", j, reg_access_addr, reg_rdata));
    end
    if (!reg_access_write && reg_access_addr == 16'h0000 && reg_rdata != ident_value) begin
      fail($sformatf("reg cycle %0d: IDENT read %0h", j, reg_rdata));
    end
    if (!reg_access_write && !address_mapped(reg_access_addr) && reg_rdata != 32'b0) begin
      fail($sformatf("reg cycle %0d: unmapped address %0h read %0h", j, reg_access_addr, reg_rdata));
    end
    reg_access_open = 1'b0;
  endtask

  task automatic reg_cycle_checks(int j);
    logic [51:0] inputs;
    bit          compared;
    inputs = reg_in_trace[j];
    if (!inputs[50]) begin
      if (reg_last_low < 0 || reg_last_low != j - 1) begin
        reg_first_low = j;
      end
      reg_last_low = j;
      reg_access_open = 1'b0;
      reg_previous_request = 1'b0;
      reg_previous_ack = 1'b0;
    end
    compared = reg_last_low >= 0 && j >= reg_last_low + 3;
    if (compared) begin
      compare_reg(j);
      if (reg_ack && !reg_previous_ack && reg_access_open) begin
        close_access(j);
      end
      reg_previous_ack = reg_ack;
    end else if (reg_last_low >= 0 && j >= reg_first_low + 3 && {reg_ack, reg_rdata} !== 33'b0) begin
      fail($sformatf("reg cycle %0d: outputs not at their reset value of zero during reset", j));
    end

    // The host may start an access while the synchronizer still holds the
    // register side in reset, so requests are followed in every cycle.
    if (inputs[50] && inputs[49] && !reg_previous_request) begin
      open_access(j, inputs);
    end
    reg_previous_request = inputs[50] && inputs[49];
  endtask

  // ==========================================================================
  // Drivers
  // ==========================================================================

  task automatic drive_core(int k);
    logic [187:0] line;
    line = core_in_trace[k];
    rst_n         = line[184];
    bat_valid     = line[183];
    bat_data      = line[182:55];
    rel_ready     = line[54];
    l2_req_ready  = line[53:50];
    mmu_req_ready = line[49];
    mmu_rsp_valid = line[48];
    mmu_rsp_data  = line[47:8];
    mmu_inv_valid = line[7];
    mmu_inv_ctx   = line[6:0];
  endtask

  task automatic drive_reg(int j);
    logic [51:0] line;
    line = reg_in_trace[j];
    reg_rst_n = line[50];
    reg_req   = line[49];
    reg_we    = line[48];
    reg_addr  = line[47:32];
    reg_wdata = line[31:0];
  endtask

  task automatic run_core();
    drive_core(0);
    for (int k = 0; k < core_cycles; k++) begin
      wait_until(core_edge_ns(k));
      core_pin_samples = {core_pin_samples[0], rst_n};
      reg_pin_samples  = {reg_pin_samples[0], reg_rst_n};
      clk = 1'b1;
      wait_until(core_edge_ns(k) + DRIVE_DELAY_NS);
      drive_core(k);
      wait_until(core_edge_ns(k) + period_ns / 2.0);
      clk = 1'b0;
      wait_until(core_edge_ns(k + 1) - DRIVE_DELAY_NS);
      if (failed) begin
        break;
      end
      core_cycle_checks(k);
    end
    core_finished = 1'b1;
  endtask

  task automatic run_reg();
    drive_reg(0);
    for (int j = 0; j < reg_cycles; j++) begin
      wait_until(reg_edge_ns(j));
      reg_clk = 1'b1;
      wait_until(reg_edge_ns(j) + DRIVE_DELAY_NS);
      drive_reg(j);
      wait_until(reg_edge_ns(j) + reg_period_ns / 2.0);
      reg_clk = 1'b0;
      wait_until(reg_edge_ns(j + 1) - DRIVE_DELAY_NS);
      if (failed) begin
        break;
      end
      reg_cycle_checks(j);
    end
    reg_finished = 1'b1;
  endtask

  // ==========================================================================
  // Start
  // ==========================================================================

  // Checker state of one trace. A second trace of the same run starts from
  // here too, while the design keeps its state until the trace resets it.
  task automatic clear_checker();
    for (int word = 0; word < META_WORDS; word++) begin
      meta[word] = 32'b0;
    end
    for (int stream = 0; stream < 16; stream++) begin
      version_count[stream] = 0;
    end
    for (int slot = 0; slot < 128; slot++) begin
      slot_busy[slot] = 1'b0;
      slot_clean[slot] = 1'b0;
      slot_seen[slot] = 1'b0;
    end
    for (int id = 0; id < 32; id++) begin
      walk_busy[id] = 1'b0;
    end
    for (int ctx = 0; ctx < 128; ctx++) begin
      last_invalidate[ctx] = LONG_AGO;
      scan_start_latest[ctx] = LONG_AGO;
    end
    reopen_pending = 1'b0;
    reopen_ctx = 7'b0;
    owed_accept = -1;
    reset_live = 1'b0;
    for (int set = 0; set < BANK_SETS; set++) begin
      set_installs[set] = 0;
    end
    reserve_value.delete();
    reserve_from.delete();
    reserve_until.delete();
    limit_value.delete();
    limit_from.delete();
    limit_certain.delete();
    release_order.delete();
    clean_order.delete();
    invalidate_cycle.delete();
    invalidate_ctx.delete();
    invalidate_done.delete();
    page_response.delete();
    page_walk.delete();
    page_readable.delete();
    page_answered.delete();
    capacity_walked.delete();
    stage_base_lo = 32'b0;
    stage_base_hi = 32'b0;
    stage_shape = 32'b0;
    accepted_count = 0;
    invalidates_pending = 0;
    oldest_pending = 0;
    steady_lanes = 0;
    last_l2_stall = LONG_AGO;
    last_conflict = LONG_AGO;
    core_first_low = -1;
    core_last_low = -1;
    reg_first_low = -1;
    reg_last_low = -1;
    previous_valid = 1'b0;
    reg_previous_request = 1'b0;
    reg_previous_ack = 1'b0;
    reg_access_open = 1'b0;
    reg_access_write = 1'b0;
    reg_access_addr = 16'b0;
    reg_access_stream = -1;
    reg_access_from = 0;
    limit_access = -1;
    limit_written = 1'b0;
    walk_port_idle = LONG_AGO;
    walks_checked = 0;
    walks_checked_peak = 0;
    walks_peak = 0;
  endtask

  task automatic initialize();
    failed = 1'b0;
    core_finished = 1'b0;
    reg_finished = 1'b0;
    clk = 1'b0;
    reg_clk = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'b0;
    time_origin_ns = 0.0;

    // Both synchronizers are taken to start in reset, as at power-up.
    core_pin_samples = 2'b00;
    reg_pin_samples = 2'b00;
    hit_latency_max = -1;
    clean_hits = 0;
    cycles_replayed = 0;
    steady_rate = -1.0;
    stepping_b = 1'b0;
    stepping_b1 = 1'b0;
    clear_checker();
  endtask

  task automatic load_traces();
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("testbench: no +test=NAME given");
    end
    if (!$value$plusargs("stepping=%s", stepping)) begin
      stepping = "base";
    end
    if (stepping != "base" && stepping != "b" && stepping != "b1") begin
      fail($sformatf("testbench: unknown +stepping=%s", stepping));
    end

    // B1 is the B stepping with WALK_LIMIT, and +traces=cases_b replays B
    stepping_b  = stepping == "b" || stepping == "b1";
    stepping_b1 = stepping == "b1";

    // trace set and its clocks
    if (!$value$plusargs("traces=%s", trace_set)) begin
      trace_set = stepping_b1 ? "cases_b1" : stepping_b ? "cases_b" : "cases";
    end
    if (!$value$plusargs("then=%s", then_name)) begin
      then_name = "";
    end
    if (!$value$plusargs("then_traces=%s", then_set)) begin
      then_set = trace_set;
    end
    read_trace(0.0);
  endtask

  task automatic read_trace(real origin_ns);
    string folder;
    int    set;
    set = -1;
    for (int index = 0; index < TRACE_SETS; index++) begin
      if (TRACE_SET_NAMES[index] == trace_set) begin
        set = index;
      end
    end
    if (set < 0) begin
      fail($sformatf("testbench: unknown +traces=%s", trace_set));
    end
    reg_period_ns  = TRACE_REG_PERIOD_NS[set];
    reg_phase_ns   = TRACE_REG_PHASE_NS[set];
    tlb_sets       = TRACE_TLB_SETS[set];
    clear_cycles   = TRACE_CLEAR_CYCLES[set];
    scan_cycles    = TRACE_SCAN_CYCLES[set];
    ident_value    = TRACE_IDENT[set];
    capacity_floor = TRACE_CAPACITY_FLOOR[set];
    if (4 * tlb_sets > BANK_SETS) begin
      fail($sformatf("testbench: trace set %s has %0d TLB sets, more than the %0d tracked",
                     trace_set, tlb_sets, BANK_SETS / 4));
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = TRACE_CORE_PERIOD_NS[set];
    end
    if (period_ns < TRACE_CORE_PERIOD_NS[set] * 0.99 || period_ns > TRACE_CORE_PERIOD_NS[set] * 1.01) begin
      fail($sformatf("testbench: clk period %f ns is not the %0.3f ns of trace set %s within 1%%",
                     period_ns, TRACE_CORE_PERIOD_NS[set], trace_set));
    end
    time_origin_ns = origin_ns;
    folder = {"tests/", trace_set, "/", test_name, "/"};
    $readmemh({folder, "meta.hex"}, meta);
    $readmemh({folder, "core_in.hex"}, core_in_trace);
    $readmemh({folder, "core_out.hex"}, core_out_trace);
    $readmemh({folder, "reg_in.hex"}, reg_in_trace);
    $readmemh({folder, "reg_out.hex"}, reg_out_trace);
    core_cycles     = int'(meta[0]);
    reg_cycles      = int'(meta[1]);
    fault_threshold = int'(meta[2]);
    steady_first    = int'(meta[3]);
    steady_end      = int'(meta[4]);
    drain_check     = meta[5][0];
    capacity_first  = int'(meta[6]);
    capacity_end    = int'(meta[7]);
    if (core_cycles <= 0 || core_cycles > CORE_LINES || reg_cycles <= 0 || reg_cycles > REG_LINES) begin
      fail($sformatf("testbench: trace %s missing or too long (%0d core, %0d reg cycles)",
                     test_name, core_cycles, reg_cycles));
    end
  endtask

  // The second trace of a run starts on a common edge of both clocks after
  // the first has ended, so that the two keep the phase of its trace set.
  task automatic read_then_trace();
    longint core_fs;
    longint reg_fs;
    longint common_fs;
    longint divisor;
    longint remainder;
    longint spare;
    core_fs = longint'(period_ns * 1.0e6 + 0.5);
    reg_fs = longint'(reg_period_ns * 1.0e6 + 0.5);
    divisor = core_fs;
    remainder = reg_fs;
    while (remainder != 0) begin
      spare = divisor % remainder;
      divisor = remainder;
      remainder = spare;
    end
    common_fs = core_fs / divisor * reg_fs;
    clear_checker();
    test_name = then_name;
    trace_set = then_set;
    read_trace(real'(longint'($realtime * 1.0e6) / common_fs + 1) * real'(common_fs) / 1.0e6);
  endtask

  task automatic finish_trace();
    if (failed) begin
      return;
    end
    if (drain_check) begin
      if (release_order.size() != 0) begin
        fail($sformatf("end of run: %0d batches never released", release_order.size()));
      end
      for (int id = 0; id < 32; id++) begin
        if (walk_busy[id]) begin
          fail($sformatf("end of run: walk id %0d never answered", id));
        end
      end
      if (invalidates_pending != 0) begin
        fail("end of run: an invalidate never signalled mmu_inv_done");
      end
    end
    if (stepping_b1 && limit_written && walks_checked == 0) begin
      fail("end of run: WALK_LIMIT was set, but no walk was checked against it");
    end
    finish_capacity();
    cycles_replayed += core_cycles;
    if (steady_end > steady_first) begin
      steady_rate = real'(steady_lanes) / real'(steady_end - steady_first);
    end
    $display("run %s (%s, %s): %0d core cycles, %0d clean hits checked against the bound", test_name,
             stepping, trace_set, core_cycles, clean_hits);
    if (stepping_b1) begin
      $display("walk limit: %0d walks checked, at most %0d outstanding, %0d over all walks",
               walks_checked, walks_checked_peak, walks_peak);
    end
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycles_replayed);
    if (steady_rate >= 0.0) begin
      $display("FIGURE hit_translations_per_cycle %0.3f", steady_rate);
    end
    if (clean_hits > 0) begin
      $display("FIGURE hit_latency_cycles %0d", hit_latency_max);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // Separate processes rather than fork-join, which the simulator's split
  // build does not compile.
  bit traces_loaded;
  bit core_go;
  bit reg_go;
  int trace_number;

  task automatic start_trace();
    core_finished = 1'b0;
    reg_finished = 1'b0;
    trace_number++;
    traces_loaded = 1'b1;
    core_go = 1'b1;
    reg_go = 1'b1;
  endtask

  initial begin : main
    trace_number = 0;
    initialize();
    load_traces();
    start_trace();
    wait (core_finished && reg_finished);
    finish_trace();
    if (then_name != "") begin
      read_then_trace();
      start_trace();
      wait (core_finished && reg_finished);
      finish_trace();
    end
    if (!failed) begin
      finish_run();
    end
  end

  initial begin : watchdog
    int trace;
    wait (traces_loaded);
    forever begin
      trace = trace_number;
      wait_until(core_edge_ns(core_cycles + 200));
      if (trace_number == trace) begin
        fail("watchdog: the run did not end");
      end
    end
  end

  initial begin : core_side
    forever begin
      wait (core_go);
      core_go = 1'b0;
      run_core();
    end
  end

  initial begin : reg_side
    forever begin
      wait (reg_go);
      reg_go = 1'b0;
      run_reg();
    end
  end

endmodule
