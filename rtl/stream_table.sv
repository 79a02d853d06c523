// ============================================================================
// stream_table.sv: sixteen committed stream descriptors
// ============================================================================

module stream_table (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // commit from the register file
  input  logic        desc_commit,
  input  logic [3:0]  desc_stream,
  input  logic [43:0] desc_base,
  input  logic [11:0] desc_stride,
  input  logic [11:0] desc_offset,
  input  logic [6:0]  desc_ctx,
  input  logic        desc_enable,

  // read in DS
  input  logic [3:0]  ds_stream,
  output logic [43:0] ds_desc_base,
  output logic [11:0] ds_desc_stride,
  output logic [11:0] ds_desc_offset,
  output logic [6:0]  ds_desc_ctx,
  output logic        ds_desc_enable,

  // register read
  input  logic [3:0]  desc_read_stream,
  output logic [43:0] desc_read_base,
  output logic [11:0] desc_read_stride,
  output logic [11:0] desc_read_offset,
  output logic [6:0]  desc_read_ctx,
  output logic        desc_read_enable
);

  logic [43:0] base   [16];
  logic [11:0] stride [16];
  logic [11:0] offset [16];
  logic [6:0]  ctx    [16];
  logic        enable [16];

  // ==========================================================================
  // Descriptor registers
  // ==========================================================================

  for (genvar s = 0; s < 16; s++) begin : g_stream
    logic        stream_enable;
    logic        stream_clk;
    logic [43:0] stream_base;
    logic [11:0] stream_stride;
    logic [11:0] stream_offset;
    logic [6:0]  stream_ctx;
    logic        stream_on;

    assign stream_enable = rst || (desc_commit && (desc_stream == 4'(s)));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (stream_enable),
      .test_enable (scan_en),
      .gated_clk   (stream_clk)
    );

    always_ff @(posedge stream_clk) begin
      if (rst) begin
        stream_base   <= 44'd0;
        stream_stride <= 12'd0;
        stream_offset <= 12'd0;
        stream_ctx    <= 7'd0;
        stream_on     <= 1'b0;
      end else begin
        stream_base   <= desc_base;
        stream_stride <= desc_stride;
        stream_offset <= desc_offset;
        stream_ctx    <= desc_ctx;
        stream_on     <= desc_enable;
      end
    end

    assign base[s]   = stream_base;
    assign stride[s] = stream_stride;
    assign offset[s] = stream_offset;
    assign ctx[s]    = stream_ctx;
    assign enable[s] = stream_on;
  end

  // ==========================================================================
  // Read ports
  // ==========================================================================

  assign ds_desc_base   = base[ds_stream];
  assign ds_desc_stride = stride[ds_stream];
  assign ds_desc_offset = offset[ds_stream];
  assign ds_desc_ctx    = ctx[ds_stream];
  assign ds_desc_enable = enable[ds_stream];

  assign desc_read_base   = base[desc_read_stream];
  assign desc_read_stride = stride[desc_read_stream];
  assign desc_read_offset = offset[desc_read_stream];
  assign desc_read_ctx    = ctx[desc_read_stream];
  assign desc_read_enable = enable[desc_read_stream];

endmodule
