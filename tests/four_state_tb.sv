// ============================================================================
// four_state_tb.sv: unknown control outputs after reset, gate netlist
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real         CORE_HALF_LOW_NS  = 0.556;
  localparam real         CORE_HALF_HIGH_NS = 0.555;
  localparam real         REG_HALF_NS       = 2.5;
  localparam int          RESET_REG_CYCLES  = 20;
  localparam int          IDLE_CYCLES       = 300;
  localparam int          RESET_EDGES       = 4;
  localparam int          WALK_LATENCY      = 6;
  localparam int          BATCHES           = 6;
  localparam real         WATCHDOG_NS       = 100_000.0;
  localparam logic [31:0] IDENT_RELEASED    = 32'h5654_0001;
  localparam logic [43:0] STREAM_BASE       = 44'h000_0010_0000;
  localparam logic [11:0] STREAM_STRIDE     = 12'd64;
  localparam logic [6:0]  STREAM_CONTEXT    = 7'd3;

  // ==========================================================================
  // Block
  // ==========================================================================

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         bat_valid = 1'b0;
  logic [127:0] bat_data = '0;
  logic         rel_ready = 1'b0;
  logic [3:0]   l2_req_ready = 4'h0;
  logic         mmu_req_ready = 1'b0;
  logic         mmu_rsp_valid = 1'b0;
  logic [39:0]  mmu_rsp_data = '0;
  logic         mmu_inv_valid = 1'b0;
  logic [6:0]   mmu_inv_ctx = '0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;

  wire          bat_ready;
  wire          rel_valid;
  wire  [15:0]  rel_data;
  wire  [3:0]   l2_req_valid;
  wire  [191:0] l2_req_data;
  wire          mmu_req_valid;
  wire  [39:0]  mmu_req_data;
  wire          mmu_rsp_ready;
  wire          mmu_inv_ready;
  wire          mmu_inv_done;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [15:0]  scan_out;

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
  // Clocks
  // ==========================================================================

  always begin
    #(CORE_HALF_LOW_NS);
    clk = 1'b1;
    #(CORE_HALF_HIGH_NS);
    clk = 1'b0;
  end

  always begin
    #(REG_HALF_NS);
    reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================
  // Outputs are sampled at the falling edge, where they hold the value that
  // the next rising edge takes. Sampling starts once the reset synchronizer
  // and the first reset edge have passed.

  int core_edges = 0;
  logic [31:0] ident_value;
  int reg_edges = 0;
  int core_samples = 0;
  int reg_samples = 0;
  int unknown_samples = 0;
  string first_unknown = "";

  always @(posedge clk) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge reg_clk) begin
    reg_edges <= reg_edges + 1;
  end

  wire [9:0] core_controls = {bat_ready, rel_valid, l2_req_valid, mmu_req_valid,
                              mmu_rsp_ready, mmu_inv_ready, mmu_inv_done};

  string core_names [10] = '{"mmu_inv_done", "mmu_inv_ready", "mmu_rsp_ready", "mmu_req_valid",
                             "l2_req_valid[0]", "l2_req_valid[1]", "l2_req_valid[2]", "l2_req_valid[3]",
                             "rel_valid", "bat_ready"};

  task automatic note_unknown(string port, logic value, string clock_name, int edge_number);
    unknown_samples++;
    if (first_unknown == "") begin
      first_unknown = $sformatf("%s = %b at %0.3f ns, %s edge %0d", port, value, $realtime, clock_name, edge_number);
      $display("unknown: %s", first_unknown);
    end
  endtask

  int early_unknown = 0;

  always @(negedge clk) begin
    if (core_edges < RESET_EDGES) begin
      early_unknown += $countbits(core_controls, 1'bx, 1'bz);
    end else begin
      core_samples++;
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        if ($isunknown(core_controls[bit_index])) begin
          note_unknown(core_names[bit_index], core_controls[bit_index], "clk", core_edges);
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_edges >= RESET_EDGES) begin
      reg_samples++;
      if ($isunknown(reg_ack)) begin
        note_unknown("reg_ack", reg_ack, "reg_clk", reg_edges);
      end
    end
  end

  // ==========================================================================
  // Releases, line requests and walks
  // ==========================================================================
  // The bench's readies are low through reset and the first idle cycles,
  // where a valid flop without reset would hold its unknown start. From the
  // first batch on they are high, so a valid seen at a falling edge is taken
  // at the next rising edge.

  int released = 0;
  int faulted = 0;
  int line_requests = 0;
  int walks = 0;
  int answered = 0;
  int invalidates_done = 0;
  logic [39:0] walk_queue [$];

  always @(negedge clk) begin
    if (rel_valid === 1'b1 && rel_ready) begin
      released++;
      if (rel_data[15] === 1'b1) begin
        faulted++;
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (l2_req_valid[lane] === 1'b1 && l2_req_ready[lane]) begin
        line_requests++;
      end
    end
    if (mmu_req_valid === 1'b1 && mmu_req_ready) begin
      walks++;
      walk_queue.push_back(mmu_req_data);
    end
    if (mmu_inv_done === 1'b1) begin
      invalidates_done++;
    end
  end

  // Each walk is answered with read permission and a page number taken from
  // its virtual page.
  initial begin
    logic [39:0] request;
    forever begin
      @(negedge clk);
      if (walk_queue.size() > 0) begin
        request = walk_queue.pop_front();
        repeat (WALK_LATENCY) @(negedge clk);
        mmu_rsp_valid = 1'b1;
        mmu_rsp_data = {request[39:35], 4'd0, 4'b0001, request[26:0] ^ 27'h400};
        while (mmu_rsp_ready !== 1'b1) @(negedge clk);
        @(negedge clk);
        mmu_rsp_valid = 1'b0;
        answered++;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic register_access(logic write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    while (reg_ack !== 1'b1) @(negedge reg_clk);
    read_data = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) @(negedge reg_clk);
  endtask

  task automatic send_batch(int number, logic [3:0] stream, int first_index);
    @(negedge clk);
    bat_valid = 1'b1;
    bat_data = '0;
    bat_data[118:104] = 15'(number);
    bat_data[103:100] = 4'hf;
    bat_data[99:96] = stream;
    for (int lane = 0; lane < 4; lane++) begin
      bat_data[24 * lane +: 24] = 24'(first_index + lane);
    end
    while (bat_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    bat_valid = 1'b0;
  endtask

  task automatic wait_releases(int count);
    while (released < count) @(negedge clk);
  endtask

  task automatic finish(string verdict, string detail);
    $display("FOUR-STATE %s: %s", verdict, detail);
    if (verdict != "PASS") begin
      $error("four-state check failed");
    end
    $finish;
  endtask

  string step = "reset";

  initial begin
    logic [31:0] read_data;
    int sent;

    repeat (RESET_REG_CYCLES) @(negedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    step = "idle";
    repeat (IDLE_CYCLES) @(negedge clk);
    while (bat_ready !== 1'b1) @(negedge clk);

    // The 2,048-entry derivative gives its own IDENT on +ident.
    step = "register access";
    if (!$value$plusargs("ident=%h", ident_value)) begin
      ident_value = IDENT_RELEASED;
    end
    register_access(1'b0, 16'h0000, '0, read_data);
    if (read_data !== ident_value) begin
      finish("FAIL", $sformatf("IDENT read %h", read_data));
    end
    register_access(1'b1, 16'h0110, STREAM_BASE[31:0], read_data);
    register_access(1'b1, 16'h0114, 32'(STREAM_BASE[43:32]), read_data);
    register_access(1'b1, 16'h0118, 32'(STREAM_STRIDE), read_data);
    register_access(1'b1, 16'h011c, {1'b1, 24'd0, STREAM_CONTEXT}, read_data);

    step = "batches";
    rel_ready = 1'b1;
    l2_req_ready = 4'hf;
    mmu_req_ready = 1'b1;
    sent = 0;
    send_batch(sent, 4'd0, 0);
    sent++;
    for (int batch = 0; batch < BATCHES; batch++) begin
      send_batch(sent, 4'd1, 1024 * (batch % 3) + 4 * batch);
      sent++;
    end
    wait_releases(sent);

    step = "invalidate";
    @(negedge clk);
    mmu_inv_valid = 1'b1;
    mmu_inv_ctx = STREAM_CONTEXT;
    while (mmu_inv_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    mmu_inv_valid = 1'b0;
    while (invalidates_done == 0) @(negedge clk);

    step = "batches after the invalidate";
    for (int batch = 0; batch < BATCHES; batch++) begin
      send_batch(sent, 4'd1, 1024 * (batch % 3) + 4 * batch);
      sent++;
    end
    wait_releases(sent);
    repeat (IDLE_CYCLES) @(negedge clk);

    if (faulted != 1) begin
      finish("FAIL", $sformatf("%0d of %0d batches faulted, where only the one on the disabled stream should", faulted, released));
    end
    if (unknown_samples > 0) begin
      finish("FAIL", $sformatf("%0d unknown samples of control outputs, the first %s", unknown_samples, first_unknown));
    end
    finish("PASS", $sformatf({"no control output unknown in %0d clk and %0d reg_clk samples after reset ",
                              "(%0d unknown bits before it); %0d batches released (%0d faulted), ",
                              "%0d line requests, %0d walks, 1 invalidate, 5 register accesses"},
                             core_samples, reg_samples, early_unknown, released, faulted, line_requests, walks));
  end

  initial begin
    #(WATCHDOG_NS);
    finish("FAIL", $sformatf("the stimulus stalled in step '%s' with %0d unknown samples", step, unknown_samples));
  end

endmodule
