// ============================================================================
// register_port.sv: register pins and request level, reg_clk side
// ============================================================================

module register_port (
  input  logic        reg_clk,
  input  logic        reg_rst,

  // pins
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // crossing into clk
  output logic        req_level,
  output logic        req_we,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,

  // crossing from clk
  input  logic        ack_level,
  input  logic [31:0] ack_rdata
);

  // ==========================================================================
  // Boundary and synchronizer
  // ==========================================================================

  // After a reset of this domain no request is raised for two cycles. A core
  // capture of the dropped level can still be in flight, and its acknowledge
  // must be gone before the next request samples the returning level.
  localparam logic [1:0] SETTLE_CYCLES = 2'd2;

  logic       request_pin;
  logic       ack_synced;
  logic [1:0] settle_count;
  logic       settled;
  logic       idle;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request_pin <= 1'b0;
    end else begin
      request_pin <= reg_req;
    end
  end

  sync_cell u_ack_sync (
    .clk      (reg_clk),
    .data_in  (ack_level),
    .data_out (ack_synced)
  );

  assign settled = (settle_count == 2'd0);
  assign idle    = !req_level && !reg_ack;

  // ==========================================================================
  // Held request
  // ==========================================================================

  // The held words carry no reset, so a reset here cannot change them under
  // a core capture of the level that the reset has just dropped.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst && idle && settled) begin
      req_we    <= reg_we;
      req_addr  <= reg_addr;
      req_wdata <= reg_wdata;
    end
  end

  // ==========================================================================
  // Handshake
  // ==========================================================================

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      settle_count <= SETTLE_CYCLES;
      req_level    <= 1'b0;
      reg_ack      <= 1'b0;
      reg_rdata    <= 32'd0;
    end else begin
      if (!settled) begin
        settle_count <= settle_count - 2'd1;
      end

      // raise the level
      if (idle && settled && request_pin && !ack_synced) begin
        req_level <= 1'b1;
      end

      // acknowledge the host
      if (req_level && ack_synced) begin
        req_level <= 1'b0;
        reg_ack   <= 1'b1;
        reg_rdata <= ack_rdata;
      end

      // back to idle
      if (reg_ack && !request_pin && !ack_synced) begin
        reg_ack <= 1'b0;
      end
    end
  end

endmodule
