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

  // Scan chains are stitched after placement, so the outputs stay low here.
  assign scan_out = '0;

endmodule
