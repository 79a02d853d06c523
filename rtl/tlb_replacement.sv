// ============================================================================
// tlb_replacement.sv: most recently used way per set
// ============================================================================

module tlb_replacement (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  // hits, a cycle after TC
  input  logic [3:0]      recent_update,
  input  logic [3:0]      recent_way,
  input  logic [3:0][6:0] recent_set,

  // fills
  input  logic            fill_grant,
  input  logic [1:0]      fill_bank,
  input  logic [6:0]      fill_set,
  output logic [3:0]      fill_way
);

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic         bank_fill;
    logic         bank_enable;
    logic         bank_clk;
    logic [127:0] bank_recent;

    // A fill writes the way that was not used last. Every bank reads its own
    // bit, so fill_bank only picks the bank that is written.
    assign fill_way[b] = !bank_recent[fill_set];

    assign bank_fill   = fill_grant && (fill_bank == 2'(b));
    assign bank_enable = rst || recent_update[b] || bank_fill;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_enable),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    // A fill and a hit on the same set leave the fill's way as the most
    // recent one.
    always_ff @(posedge bank_clk) begin
      for (int s = 0; s < 128; s++) begin
        if (rst) begin
          bank_recent[s] <= 1'b0;
        end else if (bank_fill && (fill_set == 7'(s))) begin
          bank_recent[s] <= fill_way[b];
        end else if (recent_update[b] && (recent_set[b] == 7'(s))) begin
          bank_recent[s] <= recent_way[b];
        end
      end
    end
  end

endmodule
