// ============================================================================
// tlb_bank.sv: one TLB bank, two ways, tag compare
// ============================================================================

module tlb_bank (
  input  logic        clk,
  input  logic        rst,

  // lookup (XB)
  input  logic        read,
  input  logic [6:0]  read_set,
  input  logic [18:0] read_tag,
  input  logic [6:0]  read_ctx,

  // result (TC)
  output logic        hit,
  output logic        perm,
  output logic [26:0] ppn,

  // most recently used way, one cycle after the first TC cycle
  output logic        recent_update,
  output logic        recent_way,
  output logic [6:0]  recent_set,

  // clear scan, and the drain for the double-way check
  input  logic        clear_read,
  input  logic        clear_draining,
  input  logic [6:0]  clear_ctx,
  output logic [1:0]  clear_match,

  // fill or clear write, one way each, and the set of a clear read
  input  logic [1:0]  write,
  input  logic [6:0]  write_set,
  input  logic [63:0] write_data
);

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  logic [1:0][63:0] read_data;

  for (genvar w = 0; w < 2; w++) begin : g_way
    logic       enable;
    logic [6:0] address;

    assign enable  = read || clear_read || write[w];
    assign address = read ? read_set : write_set;

    sram_128x64 u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write[w]),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data[w])
    );
  end

  // ==========================================================================
  // Tag compare
  // ==========================================================================

  logic [6:0]  look_set;
  logic [6:0]  look_ctx;
  logic [18:0] look_tag;
  logic        fresh;

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh <= 1'b0;
    end else begin
      fresh <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      look_set <= read_set;
      look_tag <= read_tag;
      look_ctx <= read_ctx;
    end
  end

  // word: {6'b0, valid, ctx[6:0], tag[18:0], perm[3:0], ppn[26:0]}
  logic [1:0] way_hit;
  logic       live_hit;
  logic       live_way;
  logic       live_perm;
  logic [26:0] live_ppn;

  for (genvar w = 0; w < 2; w++) begin : g_compare
    assign way_hit[w] = read_data[w][57]
                     && (read_data[w][56:50] == look_ctx)
                     && (read_data[w][49:31] == look_tag);
    assign clear_match[w] = read_data[w][57] && (read_data[w][56:50] == clear_ctx);
  end

  // Way 0 wins where both ways hold the page.
  assign live_hit  = way_hit[0] || way_hit[1];
  assign live_way  = !way_hit[0];
  assign live_perm = way_hit[0] ? read_data[0][27] : read_data[1][27];
  assign live_ppn  = way_hit[0] ? read_data[0][26:0] : read_data[1][26:0];

  // ==========================================================================
  // Result hold
  // ==========================================================================

  // The result of a lookup is kept from its first TC cycle, because a fill may
  // write this bank while TC is held and the SRAM output then changes.
  logic        held_hit;
  logic        held_perm;
  logic [26:0] held_ppn;

  always_ff @(posedge clk) begin
    if (fresh) begin
      held_hit  <= live_hit;
      held_perm <= live_perm;
      held_ppn  <= live_ppn;
    end
  end

  assign hit  = fresh ? live_hit : held_hit;
  assign perm = fresh ? live_perm : held_perm;
  assign ppn  = fresh ? live_ppn : held_ppn;

  // ==========================================================================
  // Double-way check
  // ==========================================================================

  // A page walked again after its entry freed can sit in both ways. Both
  // words must then carry the same perm and ppn, except while an invalidate
  // of the lookup's ctx drains, when a word from before the accept can stand
  // beside one from a later walk until the scan clears both.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    fresh && (&way_hit) && !(clear_draining && clear_ctx == look_ctx)
      |-> read_data[0][30:0] == read_data[1][30:0])
    else $error("double-way hit, set %0d ctx %0d: perm and ppn %h and %h",
                $sampled(look_set), $sampled(look_ctx),
                $sampled(read_data[0][30:0]), $sampled(read_data[1][30:0]));

  // ==========================================================================
  // Replacement update
  // ==========================================================================

  // Registered, so that neither the tag compare nor the pipeline hold reaches
  // the 128 replacement bits of the bank.
  always_ff @(posedge clk) begin
    if (rst) begin
      recent_update <= 1'b0;
    end else begin
      recent_update <= fresh && live_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (fresh) begin
      recent_way <= live_way;
      recent_set <= look_set;
    end
  end

endmodule
