// ============================================================================
// register_file.sv: registers, counters and descriptor staging, clk side
// ============================================================================

module register_file (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // crossing from reg_clk
  input  logic        req_level,
  input  logic        req_we,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,

  // crossing into reg_clk
  output logic        ack_level,
  output logic [31:0] ack_rdata,

  // status
  input  logic        clear_busy,
  input  logic        inv_busy,

  // counter events
  input  logic        event_batch,
  input  logic [2:0]  event_hit_lanes,
  input  logic [2:0]  event_miss_groups,
  input  logic        event_walk,
  input  logic [2:0]  event_fault_lanes,
  input  logic        event_replay,
  input  logic        event_rsp_drop,
  input  logic        event_inv,

  // descriptor commit
  output logic        desc_commit,
  output logic [3:0]  desc_stream,
  output logic [43:0] desc_base,
  output logic [11:0] desc_stride,
  output logic [11:0] desc_offset,
  output logic [6:0]  desc_ctx,
  output logic        desc_enable,

  // committed descriptor read
  output logic [3:0]  desc_read_stream,
  input  logic [43:0] desc_read_base,
  input  logic [11:0] desc_read_stride,
  input  logic [11:0] desc_read_offset,
  input  logic [6:0]  desc_read_ctx,
  input  logic        desc_read_enable
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [31:0] IDENT_VALUE   = 32'h5654_0001;

  localparam logic [15:0] ADDR_IDENT    = 16'h0000;
  localparam logic [15:0] ADDR_STATUS   = 16'h0004;
  localparam logic [7:0]  PAGE_DESC     = 8'h01;
  localparam logic [10:0] PAGE_COUNT    = 11'h010;

  localparam logic [1:0]  WORD_BASE_LO  = 2'd0;
  localparam logic [1:0]  WORD_BASE_HI  = 2'd1;
  localparam logic [1:0]  WORD_SHAPE    = 2'd2;
  localparam logic [1:0]  WORD_CTRL     = 2'd3;

  localparam int          COUNTERS      = 8;

  // ==========================================================================
  // Request capture
  // ==========================================================================

  logic        req_synced;
  logic        startup;
  logic        capture;
  logic        pending;
  logic        access_we;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;

  sync_cell u_req_sync (
    .clk      (clk),
    .data_in  (req_level),
    .data_out (req_synced)
  );

  assign capture = !startup && req_synced && !pending && !ack_level;

  // The request words are steady while the synchronized level is high, so
  // they are taken once and the access runs from these copies.
  always_ff @(posedge clk) begin
    if (!rst && capture) begin
      access_we    <= req_we;
      access_addr  <= req_addr;
      access_wdata <= req_wdata;
    end
  end

  // Accesses wait for the end of reset and of the TLB clear that follows it.
  // The acknowledge stays up through a reset until the request has dropped,
  // so a served read still returns its data.
  always_ff @(posedge clk) begin
    if (rst) begin
      startup   <= 1'b1;
      pending   <= 1'b0;
      ack_level <= ack_level && req_synced;
    end else begin
      startup <= startup && clear_busy;
      pending <= capture;
      if (pending) begin
        ack_level <= 1'b1;
      end else if (!req_synced) begin
        ack_level <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic       aligned;
  logic       hit_desc;
  logic       hit_count;
  logic [1:0] desc_word;
  logic [2:0] count_index;
  logic       write;

  assign aligned     = (access_addr[1:0] == 2'd0);
  assign hit_desc    = aligned && (access_addr[15:8] == PAGE_DESC);
  assign hit_count   = aligned && (access_addr[15:5] == PAGE_COUNT);
  assign desc_word   = access_addr[3:2];
  assign count_index = access_addr[4:2];
  assign write       = pending && access_we;

  // ==========================================================================
  // Descriptor staging and commit
  // ==========================================================================

  logic [31:0] stage_base_lo;
  logic [11:0] stage_base_hi;
  logic        stage_lo_write;
  logic        stage_hi_write;
  logic        stage_shape_write;
  logic        stage_lo_clk;
  logic        stage_hi_clk;
  logic        stage_shape_clk;

  assign stage_lo_write    = write && hit_desc && (desc_word == WORD_BASE_LO);
  assign stage_hi_write    = write && hit_desc && (desc_word == WORD_BASE_HI);
  assign stage_shape_write = write && hit_desc && (desc_word == WORD_SHAPE);

  clock_gate u_stage_lo_gate (
    .clk         (clk),
    .enable      (rst || stage_lo_write),
    .test_enable (scan_en),
    .gated_clk   (stage_lo_clk)
  );

  clock_gate u_stage_hi_gate (
    .clk         (clk),
    .enable      (rst || stage_hi_write),
    .test_enable (scan_en),
    .gated_clk   (stage_hi_clk)
  );

  clock_gate u_stage_shape_gate (
    .clk         (clk),
    .enable      (rst || stage_shape_write),
    .test_enable (scan_en),
    .gated_clk   (stage_shape_clk)
  );

  always_ff @(posedge stage_lo_clk) begin
    if (rst) begin
      stage_base_lo <= 32'd0;
    end else begin
      stage_base_lo <= access_wdata;
    end
  end

  always_ff @(posedge stage_hi_clk) begin
    if (rst) begin
      stage_base_hi <= 12'd0;
    end else begin
      stage_base_hi <= access_wdata[11:0];
    end
  end

  always_ff @(posedge stage_shape_clk) begin
    if (rst) begin
      desc_stride <= 12'd0;
      desc_offset <= 12'd0;
    end else begin
      desc_stride <= access_wdata[11:0];
      desc_offset <= access_wdata[27:16];
    end
  end

  // The commit cycle follows the control write, while the access copies
  // still hold the stream and the control word.
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_commit <= 1'b0;
    end else begin
      desc_commit <= write && hit_desc && (desc_word == WORD_CTRL);
    end
  end

  assign desc_base        = {stage_base_hi, stage_base_lo};
  assign desc_stream      = access_addr[7:4];
  assign desc_ctx         = access_wdata[6:0];
  assign desc_enable      = access_wdata[31];
  assign desc_read_stream = access_addr[7:4];

  // ==========================================================================
  // Event counters
  // ==========================================================================

  logic [COUNTERS-1:0][2:0]  count_step;
  logic [COUNTERS-1:0][31:0] count;
  logic [COUNTERS-1:0]       count_clear;
  logic [COUNTERS-1:0]       count_clk;

  assign count_step[0] = {2'd0, event_batch};
  assign count_step[1] = event_hit_lanes;
  assign count_step[2] = event_miss_groups;
  assign count_step[3] = {2'd0, event_walk};
  assign count_step[4] = event_fault_lanes;
  assign count_step[5] = {2'd0, event_replay};
  assign count_step[6] = {2'd0, event_rsp_drop};
  assign count_step[7] = {2'd0, event_inv};

  // A write clears the counter but keeps the events of its own cycle.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    assign count_clear[i] = write && hit_count && (count_index == i);

    clock_gate u_count_gate (
      .clk         (clk),
      .enable      (rst || count_clear[i] || (count_step[i] != 3'd0)),
      .test_enable (scan_en),
      .gated_clk   (count_clk[i])
    );

    logic [31:0] value;

    always_ff @(posedge count_clk[i]) begin
      if (rst) begin
        value <= 32'd0;
      end else if (count_clear[i]) begin
        value <= {29'd0, count_step[i]};
      end else begin
        value <= value + {29'd0, count_step[i]};
      end
    end

    assign count[i] = value;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (access_addr)
      ADDR_IDENT: begin
        read_value = IDENT_VALUE;
      end
      ADDR_STATUS: begin
        read_value = {30'd0, inv_busy, clear_busy};
      end
      default: begin
        if (hit_desc) begin
          case (desc_word)
            WORD_BASE_LO: read_value = desc_read_base[31:0];
            WORD_BASE_HI: read_value = {20'd0, desc_read_base[43:32]};
            WORD_SHAPE:   read_value = {4'd0, desc_read_offset, 4'd0, desc_read_stride};
            default:      read_value = {desc_read_enable, 24'd0, desc_read_ctx};
          endcase
        end
        if (hit_count) begin
          read_value = count[count_index];
        end
      end
    endcase
  end

  // No reset here: a read served just before a core reset must still return
  // its data across the crossing.
  always_ff @(posedge clk) begin
    if (!rst && pending) begin
      if (access_we) begin
        ack_rdata <= 32'd0;
      end else begin
        ack_rdata <= read_value;
      end
    end
  end

endmodule
