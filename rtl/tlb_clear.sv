// ============================================================================
// tlb_clear.sv: TLB clear after reset and invalidate scan
// ============================================================================

module tlb_clear (
  input  logic            clk,
  input  logic            rst,
  input  logic            reg_rst_core,

  // invalidate port
  input  logic            mmu_inv_valid,
  output logic            mmu_inv_ready,
  input  logic [6:0]      mmu_inv_ctx,
  output logic            mmu_inv_done,

  // accept to the input, marks to the pipeline and the miss handler
  output logic            inv_accept,
  output logic            inv_mark,
  output logic [6:0]      inv_ctx,
  input  logic            stale_any,

  // pipeline state
  input  logic            input_busy,
  input  logic            merge_busy,
  input  logic            tc_old_any,
  input  logic            rs_old_any,
  input  logic            output_old,

  // bank ownership and status
  output logic            clear_owns,
  output logic            clear_hold_input,
  output logic            clear_draining,
  output logic            clear_busy,
  output logic            inv_busy,

  // scan port of the banks
  output logic            clear_read,
  output logic            clear_write,
  output logic [6:0]      clear_set,
  output logic [6:0]      clear_ctx,
  input  logic [3:0][1:0] clear_match,
  output logic [3:0][1:0] clear_way_write,

  output logic            event_inv
);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    DRAIN = 2'd1,
    SCAN  = 2'd2,
    WAIT  = 2'd3
  } clear_state_t;

  clear_state_t state;
  clear_state_t state_next;
  logic         reset_clear;
  logic         reset_clear_next;
  logic         phase;
  logic [6:0]   set_next;
  logic         phase_next;
  logic         old_left;
  logic         done_next;
  logic         inv_ready_q;
  logic         inv_owed;

  // The ready flop is cleared at the first edge of the reset, so the port
  // takes the synchronized reset through one AND gate: mmu_inv_ready is low in
  // every cycle in which rst is high, the first included, and no invalidate is
  // accepted in a reset cycle.
  assign mmu_inv_ready = inv_ready_q && !rst;

  assign inv_accept = mmu_inv_valid && mmu_inv_ready;

  assign old_left = tc_old_any || rs_old_any || output_old;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always_comb begin
    state_next       = state;
    reset_clear_next = reset_clear;
    set_next         = clear_set;
    phase_next       = phase;
    done_next        = 1'b0;
    if (reset_clear) begin
      set_next = clear_set + 7'd1;
      if (clear_set == 7'd127) begin
        reset_clear_next = 1'b0;
      end
    end else begin
      case (state)
        IDLE: begin
          // inv_owed is high in IDLE only after a core reset that caught an
          // invalidate. Its done is decided in the first cycle after the
          // clear, while the ready is still low: the clear has removed every
          // TLB word and the reset every stale walk and tagged request.
          if (inv_owed) begin
            done_next = 1'b1;
          end else if (inv_accept) begin
            state_next = DRAIN;
          end
        end
        DRAIN: begin
          if (!input_busy && !merge_busy) begin
            state_next = SCAN;
            set_next   = 7'd0;
            phase_next = 1'b0;
          end
        end
        SCAN: begin
          phase_next = !phase;
          if (phase) begin
            set_next = clear_set + 7'd1;
            if (clear_set == 7'd127) begin
              state_next = WAIT;
            end
          end
        end
        WAIT: begin
          if (!old_left && !stale_any) begin
            state_next = IDLE;
            done_next  = 1'b1;
          end
        end
        default: begin
          state_next = IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      reset_clear   <= 1'b1;
      clear_set     <= 7'd0;
      phase         <= 1'b0;
      inv_ready_q   <= 1'b0;
      mmu_inv_done  <= 1'b0;
      inv_mark      <= 1'b0;
      event_inv     <= 1'b0;
    end else begin
      state         <= state_next;
      reset_clear   <= reset_clear_next;
      clear_set     <= set_next;
      phase         <= phase_next;
      inv_ready_q   <= !reset_clear && (state_next == IDLE);
      mmu_inv_done  <= done_next;
      inv_mark      <= inv_accept;
      event_inv     <= mmu_inv_done;
    end
  end

  // inv_owed is high from the edge after an acceptance to the edge at which
  // the done is decided. A core reset alone keeps it, so the invalidate gets
  // its done after the clear. A cycle in which both synchronized resets are
  // high, as at power-up, is a reset of the whole block and clears it, so
  // that no done follows the power-up without an accepted invalidate.
  always_ff @(posedge clk) begin
    if (rst) begin
      if (reg_rst_core) begin
        inv_owed <= 1'b0;
      end
    end else if (done_next) begin
      inv_owed <= 1'b0;
    end else if (inv_accept) begin
      inv_owed <= 1'b1;
    end
  end

  // The port enters flops only, so the marks of the pipeline and the miss
  // handler follow one cycle after the accept.
  always_ff @(posedge clk) begin
    if (inv_accept) begin
      clear_ctx <= mmu_inv_ctx;
    end
  end

  assign inv_ctx = clear_ctx;

  // ==========================================================================
  // Bank port and status
  // ==========================================================================

  assign clear_read  = (state == SCAN) && !phase && !reset_clear;
  assign clear_write = reset_clear || ((state == SCAN) && phase);

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign clear_way_write[b] = reset_clear ? 2'b11 : (clear_write ? clear_match[b] : 2'b00);
  end

  assign clear_owns       = reset_clear || (state == SCAN);
  assign clear_hold_input = reset_clear || (state == DRAIN) || (state == SCAN);
  assign clear_draining   = (state == DRAIN);
  assign clear_busy       = clear_owns;
  assign inv_busy         = (state != IDLE);

endmodule
