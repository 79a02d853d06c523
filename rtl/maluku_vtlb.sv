// ============================================================================
// maluku_vtlb.sv: vertex-fetch translation unit, top level
// ============================================================================

module maluku_vtlb (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // batch input
  input  logic         bat_valid,
  output logic         bat_ready,
  input  logic [127:0] bat_data,

  // release
  output logic         rel_valid,
  input  logic         rel_ready,
  output logic [15:0]  rel_data,

  // L2 line requests
  output logic [3:0]   l2_req_valid,
  input  logic [3:0]   l2_req_ready,
  output logic [191:0] l2_req_data,

  // walk request
  output logic         mmu_req_valid,
  input  logic         mmu_req_ready,
  output logic [39:0]  mmu_req_data,

  // walk response
  input  logic         mmu_rsp_valid,
  output logic         mmu_rsp_ready,
  input  logic [39:0]  mmu_rsp_data,

  // invalidate by context
  input  logic         mmu_inv_valid,
  output logic         mmu_inv_ready,
  input  logic [6:0]   mmu_inv_ctx,
  output logic         mmu_inv_done,

  // register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int MISS_ENTRIES     = 12;
  localparam int MISS_QUEUE_DEPTH = 32;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst;
  logic reg_rst;

  reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset      (rst)
  );

  reset_sync u_reg_reset (
    .clk        (reg_clk),
    .reset_n_in (reg_rst_n),
    .reset      (reg_rst)
  );

  // The register reset pin also passes a synchronizer of the core clock. A
  // core cycle in which both resets are seen is a reset of the whole block, as
  // at power-up, and only that forgets an invalidate that waits for its done.
  logic reg_rst_core;

  reset_sync u_reg_reset_core (
    .clk        (clk),
    .reset_n_in (reg_rst_n),
    .reset      (reg_rst_core)
  );

  // ==========================================================================
  // Nets between units
  // ==========================================================================

  // pipeline control
  logic             front_hold;
  logic             front_advance;
  logic             pipe_hold;
  logic             input_busy;
  logic             merge_busy;

  // descriptors
  logic [3:0]       ds_stream;
  logic [43:0]      ds_desc_base;
  logic [11:0]      ds_desc_stride;
  logic [11:0]      ds_desc_offset;
  logic [6:0]       ds_desc_ctx;
  logic             ds_desc_enable;
  logic             desc_commit;
  logic [3:0]       desc_stream;
  logic [43:0]      desc_base;
  logic [11:0]      desc_stride;
  logic [11:0]      desc_offset;
  logic [6:0]       desc_ctx;
  logic             desc_enable;
  logic [3:0]       desc_read_stream;
  logic [43:0]      desc_read_base;
  logic [11:0]      desc_read_stride;
  logic [11:0]      desc_read_offset;
  logic [6:0]       desc_read_ctx;
  logic             desc_read_enable;

  // tracker
  logic             track_alloc;
  logic [14:0]      track_batch;
  logic [3:0]       track_lanes;
  logic [6:0]       track_slot;
  logic [7:0]       track_free;
  logic [3:0]       done_valid;
  logic [3:0][6:0]  done_slot;
  logic [3:0][3:0]  done_lanes;
  logic             fault_hit_valid;
  logic [6:0]       fault_hit_slot;
  logic [3:0]       fault_hit_lanes;
  logic             fault_rep_valid;
  logic [6:0]       fault_rep_slot;
  logic [3:0]       fault_rep_lanes;

  // address generation
  logic [3:0][23:0] ds_index;
  logic [11:0]      ag1_offset;
  logic [43:0]      ag2_base;
  logic             ag2_valid;
  logic [6:0]       ag2_slot;
  logic [6:0]       ag2_ctx;
  logic             ag2_enable;
  logic [3:0]       ag2_lanes;
  logic [3:0][43:0] va;

  // XB register
  logic             xb_valid;
  logic [6:0]       xb_slot;
  logic [6:0]       xb_ctx;
  logic             xb_last;
  logic [3:0]       xb_fault_lanes;
  logic [3:0]       xb_lane_in_part;
  logic [3:0]       xb_line_leader;
  logic [3:0][3:0]  xb_line_mask;
  logic [3:0][9:0]  xb_offset;
  logic [3:0]       xb_page_leader;
  logic [3:0][3:0]  xb_page_lanes;
  logic [3:0][27:0] xb_vpn;
  logic [3:0]       xb_bank_used;
  logic [3:0][3:0]  xb_bank_sel;

  // banks
  logic [3:0]       bank_read;
  logic [3:0][6:0]  bank_read_set;
  logic [3:0][18:0] bank_read_tag;
  logic [6:0]       bank_read_ctx;
  logic [3:0]       bank_hit;
  logic [3:0]       bank_perm;
  logic [3:0][26:0] bank_ppn;
  logic [3:0]       recent_update;
  logic [3:0]       recent_way;
  logic [3:0][6:0]  recent_set;
  logic [3:0][1:0]  bank_write;
  logic [3:0][6:0]  bank_write_set;
  logic [63:0]      bank_write_data;

  // fills
  logic             fill_valid;
  logic [1:0]       fill_bank;
  logic [6:0]       fill_set;
  logic [63:0]      fill_word;
  logic [3:0]       fill_way;
  logic             fill_grant;

  // clear
  logic             inv_accept;
  logic             inv_mark;
  logic [6:0]       inv_ctx;
  logic             stale_any;
  logic             clear_owns;
  logic             clear_hold_input;
  logic             clear_draining;
  logic             clear_busy;
  logic             inv_busy;
  logic             clear_read;
  logic             clear_write;
  logic [6:0]       clear_set;
  logic [6:0]       clear_ctx;
  logic [3:0][1:0]  clear_match;
  logic [3:0][1:0]  clear_way_write;
  logic             tc_old_any;
  logic             rs_old_any;
  logic             output_old;

  // RS register
  logic             rs_valid;
  logic [6:0]       rs_slot;
  logic             rs_old;
  logic [3:0]       rs_req;
  logic [3:0][3:0]  rs_req_mask;
  logic [3:0][36:0] rs_req_pa;
  logic [3:0]       miss_push;
  logic [6:0]       miss_ctx;
  logic [6:0]       miss_slot;
  logic [3:0][27:0] miss_vpn;
  logic [3:0][3:0]  miss_lanes;
  logic [39:0]      miss_offsets;
  logic             miss_pop;
  logic             credit_leave;
  logic [2:0]       credit_return;

  // replays
  logic             rep_valid;
  logic [6:0]       rep_slot;
  logic [3:0]       rep_lanes;
  logic [39:0]      rep_offsets;
  logic [26:0]      rep_ppn;
  logic             rep_fault;
  logic             rep_stale;
  logic             rep_ready;

  // register crossing
  logic             req_level;
  logic             req_we;
  logic [15:0]      req_addr;
  logic [31:0]      req_wdata;
  logic             ack_level;
  logic [31:0]      ack_rdata;

  // counter events
  logic             event_batch;
  logic [2:0]       event_hit_lanes;
  logic [2:0]       event_miss_groups;
  logic             event_walk;
  logic [2:0]       event_fault_lanes;
  logic             event_replay;
  logic             event_rsp_drop;
  logic             event_inv;

  // ==========================================================================
  // Accept, DS and AG
  // ==========================================================================

  batch_input #(
    .MISS_QUEUE_DEPTH (MISS_QUEUE_DEPTH)
  ) u_batch_input (
    .clk              (clk),
    .rst              (rst),
    .bat_valid        (bat_valid),
    .bat_ready        (bat_ready),
    .bat_data         (bat_data),
    .front_hold       (front_hold),
    .input_busy       (input_busy),
    .ds_stream        (ds_stream),
    .ds_desc_base     (ds_desc_base),
    .ds_desc_offset   (ds_desc_offset),
    .ds_desc_ctx      (ds_desc_ctx),
    .ds_desc_enable   (ds_desc_enable),
    .track_alloc      (track_alloc),
    .track_batch      (track_batch),
    .track_lanes      (track_lanes),
    .track_slot       (track_slot),
    .track_free       (track_free),
    .ds_index         (ds_index),
    .ag1_offset       (ag1_offset),
    .ag2_base         (ag2_base),
    .ag2_valid        (ag2_valid),
    .ag2_slot         (ag2_slot),
    .ag2_ctx          (ag2_ctx),
    .ag2_enable       (ag2_enable),
    .ag2_lanes        (ag2_lanes),
    .credit_leave     (credit_leave),
    .credit_return    (credit_return),
    .miss_pop         (miss_pop),
    .clear_hold_input (clear_hold_input),
    .inv_accept       (inv_accept),
    .event_batch      (event_batch)
  );

  stream_table u_stream_table (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .desc_commit      (desc_commit),
    .desc_stream      (desc_stream),
    .desc_base        (desc_base),
    .desc_stride      (desc_stride),
    .desc_offset      (desc_offset),
    .desc_ctx         (desc_ctx),
    .desc_enable      (desc_enable),
    .ds_stream        (ds_stream),
    .ds_desc_base     (ds_desc_base),
    .ds_desc_stride   (ds_desc_stride),
    .ds_desc_offset   (ds_desc_offset),
    .ds_desc_ctx      (ds_desc_ctx),
    .ds_desc_enable   (ds_desc_enable),
    .desc_read_stream (desc_read_stream),
    .desc_read_base   (desc_read_base),
    .desc_read_stride (desc_read_stride),
    .desc_read_offset (desc_read_offset),
    .desc_read_ctx    (desc_read_ctx),
    .desc_read_enable (desc_read_enable)
  );

  assign front_advance = !front_hold;

  for (genvar i = 0; i < 4; i++) begin : g_lane
    address_lane u_address_lane (
      .clk       (clk),
      .advance   (front_advance),
      .index_in  (ds_index[i]),
      .stride_in (ds_desc_stride),
      .offset    (ag1_offset),
      .base      (ag2_base),
      .va        (va[i])
    );
  end

  // ==========================================================================
  // GR, XB, TC and RS
  // ==========================================================================

  line_merge u_line_merge (
    .clk             (clk),
    .rst             (rst),
    .pipe_hold       (pipe_hold),
    .front_hold      (front_hold),
    .merge_busy      (merge_busy),
    .ag2_valid       (ag2_valid),
    .ag2_slot        (ag2_slot),
    .ag2_ctx         (ag2_ctx),
    .ag2_enable      (ag2_enable),
    .ag2_lanes       (ag2_lanes),
    .va              (va),
    .xb_valid        (xb_valid),
    .xb_slot         (xb_slot),
    .xb_ctx          (xb_ctx),
    .xb_last         (xb_last),
    .xb_fault_lanes  (xb_fault_lanes),
    .xb_lane_in_part (xb_lane_in_part),
    .xb_line_leader  (xb_line_leader),
    .xb_line_mask    (xb_line_mask),
    .xb_offset       (xb_offset),
    .xb_page_leader  (xb_page_leader),
    .xb_page_lanes   (xb_page_lanes),
    .xb_vpn          (xb_vpn),
    .xb_bank_used    (xb_bank_used),
    .xb_bank_sel     (xb_bank_sel)
  );

  bank_crossbar u_bank_crossbar (
    .clk             (clk),
    .rst             (rst),
    .pipe_hold       (pipe_hold),
    .xb_valid        (xb_valid),
    .xb_slot         (xb_slot),
    .xb_ctx          (xb_ctx),
    .xb_last         (xb_last),
    .xb_fault_lanes  (xb_fault_lanes),
    .xb_lane_in_part (xb_lane_in_part),
    .xb_line_leader  (xb_line_leader),
    .xb_line_mask    (xb_line_mask),
    .xb_offset       (xb_offset),
    .xb_page_leader  (xb_page_leader),
    .xb_page_lanes   (xb_page_lanes),
    .xb_vpn          (xb_vpn),
    .xb_bank_used    (xb_bank_used),
    .xb_bank_sel     (xb_bank_sel),
    .bank_read       (bank_read),
    .bank_read_set   (bank_read_set),
    .bank_read_tag   (bank_read_tag),
    .bank_read_ctx   (bank_read_ctx),
    .bank_hit        (bank_hit),
    .bank_perm       (bank_perm),
    .bank_ppn        (bank_ppn),
    .fill_valid      (fill_valid),
    .fill_bank       (fill_bank),
    .fill_set        (fill_set),
    .fill_word       (fill_word),
    .fill_way        (fill_way),
    .fill_grant      (fill_grant),
    .clear_owns      (clear_owns),
    .clear_write     (clear_write),
    .clear_set       (clear_set),
    .clear_way_write (clear_way_write),
    .bank_write      (bank_write),
    .bank_write_set  (bank_write_set),
    .bank_write_data (bank_write_data),
    .inv_mark        (inv_mark),
    .clear_draining  (clear_draining),
    .tc_old_any      (tc_old_any),
    .rs_old_any      (rs_old_any),
    .rs_valid        (rs_valid),
    .rs_slot         (rs_slot),
    .rs_old          (rs_old),
    .rs_req          (rs_req),
    .rs_req_mask     (rs_req_mask),
    .rs_req_pa       (rs_req_pa),
    .miss_push       (miss_push),
    .miss_ctx        (miss_ctx),
    .miss_slot       (miss_slot),
    .miss_vpn        (miss_vpn),
    .miss_lanes      (miss_lanes),
    .miss_offsets    (miss_offsets),
    .credit_leave    (credit_leave),
    .credit_return   (credit_return),
    .fault_hit_valid (fault_hit_valid),
    .fault_hit_slot  (fault_hit_slot),
    .fault_hit_lanes (fault_hit_lanes),
    .event_hit_lanes (event_hit_lanes)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    tlb_bank u_tlb_bank (
      .clk            (clk),
      .rst            (rst),
      .read           (bank_read[b]),
      .read_set       (bank_read_set[b]),
      .read_tag       (bank_read_tag[b]),
      .read_ctx       (bank_read_ctx),
      .hit            (bank_hit[b]),
      .perm           (bank_perm[b]),
      .ppn            (bank_ppn[b]),
      .recent_update  (recent_update[b]),
      .recent_way     (recent_way[b]),
      .recent_set     (recent_set[b]),
      .clear_read     (clear_read),
      .clear_draining (clear_draining),
      .clear_ctx      (clear_ctx),
      .clear_match    (clear_match[b]),
      .write          (bank_write[b]),
      .write_set      (bank_write_set[b]),
      .write_data     (bank_write_data)
    );
  end

  tlb_replacement u_tlb_replacement (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .recent_update (recent_update),
    .recent_way    (recent_way),
    .recent_set    (recent_set),
    .fill_grant    (fill_grant),
    .fill_bank     (fill_bank),
    .fill_set      (fill_set),
    .fill_way      (fill_way)
  );

  tlb_clear u_tlb_clear (
    .clk              (clk),
    .rst              (rst),
    .reg_rst_core     (reg_rst_core),
    .mmu_inv_valid    (mmu_inv_valid),
    .mmu_inv_ready    (mmu_inv_ready),
    .mmu_inv_ctx      (mmu_inv_ctx),
    .mmu_inv_done     (mmu_inv_done),
    .inv_accept       (inv_accept),
    .inv_mark         (inv_mark),
    .inv_ctx          (inv_ctx),
    .stale_any        (stale_any),
    .input_busy       (input_busy),
    .merge_busy       (merge_busy),
    .tc_old_any       (tc_old_any),
    .rs_old_any       (rs_old_any),
    .output_old       (output_old),
    .clear_owns       (clear_owns),
    .clear_hold_input (clear_hold_input),
    .clear_draining   (clear_draining),
    .clear_busy       (clear_busy),
    .inv_busy         (inv_busy),
    .clear_read       (clear_read),
    .clear_write      (clear_write),
    .clear_set        (clear_set),
    .clear_ctx        (clear_ctx),
    .clear_match      (clear_match),
    .clear_way_write  (clear_way_write),
    .event_inv        (event_inv)
  );

  // ==========================================================================
  // L2 output
  // ==========================================================================

  l2_output u_l2_output (
    .clk               (clk),
    .rst               (rst),
    .l2_req_valid      (l2_req_valid),
    .l2_req_ready      (l2_req_ready),
    .l2_req_data       (l2_req_data),
    .rs_valid          (rs_valid),
    .rs_slot           (rs_slot),
    .rs_old            (rs_old),
    .rs_req            (rs_req),
    .rs_req_mask       (rs_req_mask),
    .rs_req_pa         (rs_req_pa),
    .pipe_hold         (pipe_hold),
    .rep_valid         (rep_valid),
    .rep_slot          (rep_slot),
    .rep_lanes         (rep_lanes),
    .rep_offsets       (rep_offsets),
    .rep_ppn           (rep_ppn),
    .rep_fault         (rep_fault),
    .rep_stale         (rep_stale),
    .rep_ready         (rep_ready),
    .fault_hit_valid   (fault_hit_valid),
    .fault_hit_lanes   (fault_hit_lanes),
    .fault_rep_valid   (fault_rep_valid),
    .fault_rep_slot    (fault_rep_slot),
    .fault_rep_lanes   (fault_rep_lanes),
    .done_valid        (done_valid),
    .done_slot         (done_slot),
    .done_lanes        (done_lanes),
    .inv_mark          (inv_mark),
    .output_old        (output_old),
    .event_fault_lanes (event_fault_lanes)
  );

  // ==========================================================================
  // Miss handler
  // ==========================================================================

  miss_handler #(
    .MISS_ENTRIES     (MISS_ENTRIES),
    .MISS_QUEUE_DEPTH (MISS_QUEUE_DEPTH)
  ) u_miss_handler (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .miss_push         (miss_push),
    .miss_ctx          (miss_ctx),
    .miss_slot         (miss_slot),
    .miss_vpn          (miss_vpn),
    .miss_lanes        (miss_lanes),
    .miss_offsets      (miss_offsets),
    .miss_pop          (miss_pop),
    .fill_valid        (fill_valid),
    .fill_bank         (fill_bank),
    .fill_set          (fill_set),
    .fill_word         (fill_word),
    .fill_grant        (fill_grant),
    .rep_valid         (rep_valid),
    .rep_slot          (rep_slot),
    .rep_lanes         (rep_lanes),
    .rep_offsets       (rep_offsets),
    .rep_ppn           (rep_ppn),
    .rep_fault         (rep_fault),
    .rep_stale         (rep_stale),
    .rep_ready         (rep_ready),
    .inv_mark          (inv_mark),
    .inv_ctx           (inv_ctx),
    .stale_any         (stale_any),
    .clear_busy        (clear_busy),
    .inv_busy          (inv_busy),
    .mmu_req_valid     (mmu_req_valid),
    .mmu_req_ready     (mmu_req_ready),
    .mmu_req_data      (mmu_req_data),
    .mmu_rsp_valid     (mmu_rsp_valid),
    .mmu_rsp_ready     (mmu_rsp_ready),
    .mmu_rsp_data      (mmu_rsp_data),
    .event_miss_groups (event_miss_groups),
    .event_walk        (event_walk),
    .event_replay      (event_replay),
    .event_rsp_drop    (event_rsp_drop)
  );

  // ==========================================================================
  // Batch tracker
  // ==========================================================================

  batch_tracker u_batch_tracker (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .track_alloc     (track_alloc),
    .track_batch     (track_batch),
    .track_lanes     (track_lanes),
    .track_slot      (track_slot),
    .track_free      (track_free),
    .done_valid      (done_valid),
    .done_slot       (done_slot),
    .done_lanes      (done_lanes),
    .fault_hit_valid (fault_hit_valid),
    .fault_hit_slot  (fault_hit_slot),
    .fault_hit_lanes (fault_hit_lanes),
    .fault_rep_valid (fault_rep_valid),
    .fault_rep_slot  (fault_rep_slot),
    .fault_rep_lanes (fault_rep_lanes),
    .rel_valid       (rel_valid),
    .rel_ready       (rel_ready),
    .rel_data        (rel_data)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  register_port u_register_port (
    .reg_clk   (reg_clk),
    .reg_rst   (reg_rst),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .req_level (req_level),
    .req_we    (req_we),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .ack_level (ack_level),
    .ack_rdata (ack_rdata)
  );

  register_file u_register_file (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .req_level         (req_level),
    .req_we            (req_we),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .ack_level         (ack_level),
    .ack_rdata         (ack_rdata),
    .clear_busy        (clear_busy),
    .inv_busy          (inv_busy),
    .event_batch       (event_batch),
    .event_hit_lanes   (event_hit_lanes),
    .event_miss_groups (event_miss_groups),
    .event_walk        (event_walk),
    .event_fault_lanes (event_fault_lanes),
    .event_replay      (event_replay),
    .event_rsp_drop    (event_rsp_drop),
    .event_inv         (event_inv),
    .desc_commit       (desc_commit),
    .desc_stream       (desc_stream),
    .desc_base         (desc_base),
    .desc_stride       (desc_stride),
    .desc_offset       (desc_offset),
    .desc_ctx          (desc_ctx),
    .desc_enable       (desc_enable),
    .desc_read_stream  (desc_read_stream),
    .desc_read_base    (desc_read_base),
    .desc_read_stride  (desc_read_stride),
    .desc_read_offset  (desc_read_offset),
    .desc_read_ctx     (desc_read_ctx),
    .desc_read_enable  (desc_read_enable)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Scan chains are stitched after placement, so the outputs stay low here
  // and scan_in is not read.
  assign scan_out = '0;

endmodule
