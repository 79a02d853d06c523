// ============================================================================
// tb_maluku_vtlb.sv: trace replay and port checks of maluku_vtlb
// ============================================================================

`timescale 1ns/1fs

module tb_maluku_vtlb;

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam int          CORE_LINES      = 8192;
  localparam int          REG_LINES       = 2048;
  localparam int          META_WORDS      = 16;
  localparam int          VERSIONS        = 64;
  localparam int          CANDIDATES      = 4;
  localparam int          HIT_BOUND       = 10;
  localparam int          CLEAR_CYCLES    = 128;
  localparam int          NEVER           = 32'h7fff_ffff;
  localparam int          LONG_AGO        = -1_000_000;
  localparam real         CORE_PERIOD_NS  = 1.111;
  localparam real         REG_PERIOD_NS   = 5.0;
  localparam real         REG_PHASE_NS    = 2.5005;
  localparam real         DRIVE_DELAY_NS  = 0.001;
  localparam logic [31:0] IDENT_VALUE     = 32'h5654_0001;

  // A batch can wait behind bank splits before DS, so any descriptor commit
  // up to this many cycles after its accept may be the one it reads.
  localparam int          DS_DELAY        = 16;

  // A fill is trusted only this long after its response, and a bank split
  // ahead in the pipeline is taken to stall later batches for this long, so
  // the hit bound is kept off batches that could still miss or wait.
  localparam int          RESIDENT_AGE    = 64;
  localparam int          CONFLICT_SHADOW = 12;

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
  real   period_ns;
  int    core_cycles;
  int    reg_cycles;
  int    fault_threshold;
  int    steady_first;
  int    steady_end;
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
  int          set_installs  [512];

  // invalidates
  int          invalidate_cycle [$];
  logic [6:0]  invalidate_ctx   [$];
  int          invalidate_done  [$];
  int          oldest_pending;
  int          last_invalidate  [128];
  int          invalidates_pending;

  // figures and hazards
  int          hit_latency_max;
  int          clean_hits;
  longint      steady_lanes;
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
    return (k + 1) * period_ns;
  endfunction

  function automatic real reg_edge_ns(int j);
    return j * REG_PERIOD_NS + REG_PHASE_NS;
  endfunction

  function automatic int core_cycle_at(real time_ns);
    return int'($floor(time_ns / period_ns)) - 1;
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
  // Residency of a page for the hit-latency bound
  // ==========================================================================

  // A page counts as held in the TLB only when a readable translation came
  // back long enough ago, from a walk sent after the last invalidate of its
  // ctx, and its set has taken at most two fills since reset.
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
    if (set_installs[vpn[8:0]] > 2) begin
      return 1'b0;
    end
    for (int id = 0; id < 32; id++) begin
      if (walk_busy[id] && walk_ctx[id] == ctx && walk_vpn[id] == vpn) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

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
    for (int set = 0; set < 512; set++) begin
      set_installs[set] = 0;
    end
    release_order.delete();
    clean_order.delete();
    page_response.delete();
    page_walk.delete();
    page_readable.delete();
    accepted_count = 0;
    invalidates_pending = 0;
    oldest_pending = invalidate_cycle.size();
    previous_valid = 1'b0;
    for (int stream = 0; stream < 16; stream++) begin
      add_version(stream, 44'b0, 12'b0, 12'b0, 7'b0, 1'b0, cycle, cycle);
    end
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
    if (mmu_rsp_data[34:31] == 4'b0) begin
      page_response[key] = k;
      page_walk[key]     = walk_cycle[id];
      page_readable[key] = mmu_rsp_data[27];
      set_installs[walk_vpn[id][8:0]]++;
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
  endtask

  task automatic check_reset_outputs(int k);
    logic [259:0] outputs;
    outputs = {2'b0, bat_ready, rel_valid, rel_data, l2_req_valid, l2_req_data, mmu_req_valid,
               mmu_req_data, mmu_rsp_ready, mmu_inv_ready, mmu_inv_done};
    if (outputs !== 260'b0) begin
      fail($sformatf("core cycle %0d: outputs not at their reset value of zero during reset", k));
    end
  endtask

  task automatic core_cycle_checks(int k);
    logic [187:0] inputs;
    bit           compared;
    inputs = core_in_trace[k];

    // reset window
    if (!inputs[184]) begin
      if (core_last_low < 0 || core_last_low != k - 1) begin
        core_first_low = k;
        clear_core_state(k);
      end
      core_last_low = k;
    end
    compared = core_last_low >= 0 && k >= core_last_low + 3;
    if (!compared) begin
      if (core_last_low >= 0 && k >= core_first_low + 3) begin
        check_reset_outputs(k);
      end
      return;
    end

    // trace
    compare_core(k);
    check_holds(k);

    // ports stay idle through the TLB clear
    if (k <= core_last_low + 2 + CLEAR_CYCLES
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

    // release and accept
    if (rel_valid && rel_ready) begin
      check_release(k);
    end
    if (bat_valid && bat_ready) begin
      note_accept(k);
    end

    // invalidates
    // A done in the cycle of an accept belongs to the earlier invalidate.
    if (mmu_inv_done) begin
      if (invalidates_pending == 0) begin
        fail($sformatf("core cycle %0d: mmu_inv_done with no invalidate pending", k));
      end
      invalidate_done[oldest_pending] = k;
      oldest_pending++;
      invalidates_pending--;
    end
    if (mmu_inv_valid && mmu_inv_ready) begin
      invalidate_cycle.push_back(k);
      invalidate_ctx.push_back(mmu_inv_ctx);
      invalidate_done.push_back(NEVER);
      last_invalidate[mmu_inv_ctx] = k;
      invalidates_pending++;
    end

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
    return addr == 16'h0000 || addr == 16'h0004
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
    if (reg_access_write && reg_rdata != 32'b0) begin
      fail($sformatf("reg cycle %0d: write to %0h acknowledged with read data %0h", j, reg_access_addr, reg_rdata));
    end
    if (!reg_access_write && reg_access_addr == 16'h0000 && reg_rdata != IDENT_VALUE) begin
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
      wait_until(reg_edge_ns(j) + REG_PERIOD_NS / 2.0);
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

  task automatic initialize();
    failed = 1'b0;
    core_finished = 1'b0;
    reg_finished = 1'b0;
    clk = 1'b0;
    reg_clk = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'b0;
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
    end
    for (int set = 0; set < 512; set++) begin
      set_installs[set] = 0;
    end
    stage_base_lo = 32'b0;
    stage_base_hi = 32'b0;
    stage_shape = 32'b0;
    accepted_count = 0;
    invalidates_pending = 0;
    oldest_pending = 0;
    hit_latency_max = -1;
    clean_hits = 0;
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
  endtask

  task automatic load_traces();
    string folder;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("testbench: no +test=NAME given");
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = CORE_PERIOD_NS;
    end
    if (period_ns < CORE_PERIOD_NS * 0.99 || period_ns > CORE_PERIOD_NS * 1.01) begin
      fail($sformatf("testbench: clk period %f ns is not 1.111 ns within 1%%", period_ns));
    end
    folder = {"tests/cases/", test_name, "/"};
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
    if (core_cycles <= 0 || core_cycles > CORE_LINES || reg_cycles <= 0 || reg_cycles > REG_LINES) begin
      fail($sformatf("testbench: trace %s missing or too long (%0d core, %0d reg cycles)",
                     test_name, core_cycles, reg_cycles));
    end
  endtask

  task automatic finish_run();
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
    $display("FIGURE cycles %0d", core_cycles);
    if (steady_end > steady_first) begin
      $display("FIGURE hit_translations_per_cycle %0.3f",
               real'(steady_lanes) / real'(steady_end - steady_first));
    end
    if (clean_hits > 0) begin
      $display("FIGURE hit_latency_cycles %0d", hit_latency_max);
    end
    $display("run %s: %0d core cycles, %0d clean hits checked against the bound", test_name,
             core_cycles, clean_hits);
    $display("BENCH PASS");
    $finish;
  endtask

  // Separate processes rather than fork-join, which the simulator's split
  // build does not compile.
  bit traces_loaded;

  initial begin : main
    initialize();
    load_traces();
    traces_loaded = 1'b1;
    wait (core_finished && reg_finished);
    finish_run();
  end

  initial begin : watchdog
    wait (traces_loaded);
    wait_until(core_edge_ns(core_cycles + 200));
    fail("watchdog: the run did not end");
  end

  initial begin : core_side
    wait (traces_loaded);
    run_core();
  end

  initial begin : reg_side
    wait (traces_loaded);
    run_reg();
  end

endmodule
