// ============================================================================
// miss_handler.sv: miss queue, table, parked store, walks and replay
// ============================================================================

module miss_handler #(
  parameter int MISS_ENTRIES     = 12,
  parameter int MISS_QUEUE_DEPTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // misses from RS
  input  logic [3:0]       miss_push,
  input  logic [6:0]       miss_ctx,
  input  logic [6:0]       miss_slot,
  input  logic [3:0][27:0] miss_vpn,
  input  logic [3:0][3:0]  miss_lanes,
  input  logic [39:0]      miss_offsets,
  output logic             miss_pop,

  // TLB fill
  output logic             fill_valid,
  output logic [1:0]       fill_bank,
  output logic [6:0]       fill_set,
  output logic [63:0]      fill_word,
  input  logic             fill_grant,

  // replay
  output logic             rep_valid,
  output logic [6:0]       rep_slot,
  output logic [3:0]       rep_lanes,
  output logic [39:0]      rep_offsets,
  output logic [26:0]      rep_ppn,
  output logic             rep_fault,
  output logic             rep_stale,
  input  logic             rep_ready,

  // invalidate and clear
  input  logic             inv_mark,
  input  logic [6:0]       inv_ctx,
  input  logic             clear_busy,
  input  logic             inv_busy,
  output logic             stale_any,

  // MMU
  output logic             mmu_req_valid,
  input  logic             mmu_req_ready,
  output logic [39:0]      mmu_req_data,
  input  logic             mmu_rsp_valid,
  output logic             mmu_rsp_ready,
  input  logic [39:0]      mmu_rsp_data,

  // counter events
  output logic [2:0]       event_miss_groups,
  output logic             event_walk,
  output logic             event_replay,
  output logic             event_rsp_drop
);

  // queue head
  logic        head_valid;
  logic [6:0]  head_ctx;
  logic [27:0] head_vpn;
  logic [6:0]  head_slot;
  logic [3:0]  head_lanes;
  logic [39:0] head_offsets;
  logic        head_taken;
  logic [6:0]  next_ctx;
  logic [27:0] next_vpn;

  // parked slots
  logic [9:0]  free_count;
  logic [8:0]  first_slot;
  logic [8:0]  second_slot;
  logic        take_second;
  logic [8:0]  append_slot;
  logic        release_tail;
  logic [8:0]  release_tail_slot;
  logic        release_record;
  logic [8:0]  release_record_slot;
  logic        read_request;
  logic [8:0]  read_slot;
  logic [59:0] read_data;
  logic [1:0]  write_busy;

  // walks
  logic        walk_alloc;
  logic [4:0]  walk_alloc_id;
  logic [4:0]  front_id;
  logic [6:0]  front_ctx;
  logic [27:0] front_vpn;
  logic        walk_sent;
  logic [4:0]  walk_sent_id;
  logic        rsp_valid;
  logic [4:0]  rsp_id;
  logic [3:0]  rsp_status;
  logic [3:0]  rsp_perm;
  logic [26:0] rsp_ppn;

  // replay engine
  logic        engine_active;
  logic [4:0]  engine_entry;
  logic [8:0]  engine_cur;
  logic        engine_inflight;
  logic        engine_free;
  logic        engine_start;
  logic [4:0]  start_entry;
  logic [8:0]  start_head;
  logic [8:0]  active_tail;
  logic [26:0] active_ppn;
  logic        active_fault;
  logic        active_stale;
  logic        buffer_stale_any;

  miss_queue #(
    .DEPTH (MISS_QUEUE_DEPTH)
  ) u_queue (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .miss_push         (miss_push),
    .miss_ctx          (miss_ctx),
    .miss_slot         (miss_slot),
    .miss_vpn          (miss_vpn),
    .miss_lanes        (miss_lanes),
    .miss_offsets      (miss_offsets),
    .head_valid        (head_valid),
    .head_ctx          (head_ctx),
    .head_vpn          (head_vpn),
    .head_slot         (head_slot),
    .head_lanes        (head_lanes),
    .head_offsets      (head_offsets),
    .head_taken        (head_taken),
    .next_ctx          (next_ctx),
    .next_vpn          (next_vpn),
    .miss_pop          (miss_pop),
    .event_miss_groups (event_miss_groups)
  );

  miss_table #(
    .ENTRIES (MISS_ENTRIES)
  ) u_table (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_ctx          (head_ctx),
    .head_vpn          (head_vpn),
    .head_taken        (head_taken),
    .next_ctx          (next_ctx),
    .next_vpn          (next_vpn),
    .free_count        (free_count),
    .first_slot        (first_slot),
    .second_slot       (second_slot),
    .take_second       (take_second),
    .append_slot       (append_slot),
    .release_tail      (release_tail),
    .release_tail_slot (release_tail_slot),
    .walk_alloc        (walk_alloc),
    .walk_alloc_id     (walk_alloc_id),
    .front_id          (front_id),
    .front_ctx         (front_ctx),
    .front_vpn         (front_vpn),
    .walk_sent         (walk_sent),
    .walk_sent_id      (walk_sent_id),
    .rsp_valid         (rsp_valid),
    .rsp_id            (rsp_id),
    .rsp_status        (rsp_status),
    .rsp_perm          (rsp_perm),
    .rsp_ppn           (rsp_ppn),
    .inv_mark          (inv_mark),
    .inv_ctx           (inv_ctx),
    .buffer_stale_any  (buffer_stale_any),
    .stale_any         (stale_any),
    .engine_active     (engine_active),
    .engine_entry      (engine_entry),
    .engine_cur        (engine_cur),
    .engine_inflight   (engine_inflight),
    .engine_free       (engine_free),
    .engine_start      (engine_start),
    .start_entry       (start_entry),
    .start_head        (start_head),
    .active_tail       (active_tail),
    .active_ppn        (active_ppn),
    .active_fault      (active_fault),
    .active_stale      (active_stale),
    .fill_valid        (fill_valid),
    .fill_bank         (fill_bank),
    .fill_set          (fill_set),
    .fill_word         (fill_word),
    .fill_grant        (fill_grant),
    .event_rsp_drop    (event_rsp_drop)
  );

  park_store u_park (
    .clk                 (clk),
    .rst                 (rst),
    .free_count          (free_count),
    .first_slot          (first_slot),
    .second_slot         (second_slot),
    .take_first          (head_taken),
    .take_second         (take_second),
    .append_slot         (append_slot),
    .record_slot         (head_slot),
    .record_lanes        (head_lanes),
    .record_offsets      (head_offsets),
    .release_record      (release_record),
    .release_record_slot (release_record_slot),
    .release_tail        (release_tail),
    .release_tail_slot   (release_tail_slot),
    .read_request        (read_request),
    .read_slot           (read_slot),
    .read_data           (read_data),
    .write_busy          (write_busy)
  );

  walk_port #(
    .ENTRIES (MISS_ENTRIES)
  ) u_walk (
    .clk            (clk),
    .rst            (rst),
    .walk_alloc     (walk_alloc),
    .walk_alloc_id  (walk_alloc_id),
    .walk_alloc_ctx (head_ctx),
    .walk_alloc_vpn (head_vpn),
    .front_id       (front_id),
    .front_ctx      (front_ctx),
    .front_vpn      (front_vpn),
    .walk_sent      (walk_sent),
    .walk_sent_id   (walk_sent_id),
    .rsp_valid      (rsp_valid),
    .rsp_id         (rsp_id),
    .rsp_status     (rsp_status),
    .rsp_perm       (rsp_perm),
    .rsp_ppn        (rsp_ppn),
    .clear_busy     (clear_busy),
    .inv_busy       (inv_busy),
    .mmu_req_valid  (mmu_req_valid),
    .mmu_req_ready  (mmu_req_ready),
    .mmu_req_data   (mmu_req_data),
    .mmu_rsp_valid  (mmu_rsp_valid),
    .mmu_rsp_ready  (mmu_rsp_ready),
    .mmu_rsp_data   (mmu_rsp_data),
    .event_walk     (event_walk)
  );

  replay_engine u_replay (
    .clk                 (clk),
    .rst                 (rst),
    .engine_start        (engine_start),
    .start_entry         (start_entry),
    .start_head          (start_head),
    .engine_free         (engine_free),
    .engine_active       (engine_active),
    .engine_entry        (engine_entry),
    .engine_cur          (engine_cur),
    .engine_inflight     (engine_inflight),
    .active_tail         (active_tail),
    .active_ppn          (active_ppn),
    .active_fault        (active_fault),
    .active_stale        (active_stale),
    .read_request        (read_request),
    .read_slot           (read_slot),
    .read_data           (read_data),
    .write_busy          (write_busy),
    .release_record      (release_record),
    .release_record_slot (release_record_slot),
    .inv_mark            (inv_mark),
    .rep_valid           (rep_valid),
    .rep_slot            (rep_slot),
    .rep_lanes           (rep_lanes),
    .rep_offsets         (rep_offsets),
    .rep_ppn             (rep_ppn),
    .rep_fault           (rep_fault),
    .rep_stale           (rep_stale),
    .rep_ready           (rep_ready),
    .buffer_stale_any    (buffer_stale_any),
    .event_replay        (event_replay)
  );

endmodule
