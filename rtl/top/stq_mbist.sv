// ============================================================================
// stq_mbist.sv
// BIST start, drain, run and result collection
// ============================================================================

module stq_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_start_level,
  input  logic        queue_empty,
  output logic        bist_request,
  output logic        bist_run,
  input  logic [3:0]  bank_done,
  input  logic [15:0] bank_fail,
  input  logic        linebuf_done,
  input  logic [3:0]  linebuf_fail,
  output logic        bist_done,
  output logic [19:0] bist_fail,
  output logic        bist_running
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    RUN,
    DONE
  } state_t;

  state_t     state;
  state_t     state_next;
  logic       start_sync;
  logic       start_armed;
  logic       queue_empty_q;
  logic [1:0] settle_count;
  logic       settled;
  logic       engines_done;

  // ==========================================================================
  // Start level
  // ==========================================================================

  stq_sync u_start_sync (
    .clk (clk),
    .d   (bist_start_level),
    .q   (start_sync)
  );

  // A level still high from before rst_n must not start BIST again, so a
  // start is accepted only once the level has been seen low since reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_armed <= 1'b0;
    end else if (!start_sync) begin
      start_armed <= 1'b1;
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  // Drain and run wait three cycles before they look at their inputs. This
  // covers a store popped in the cycle in which the request rises, the
  // banks' input registers for bist_run and done flags of a prior run.

  assign settled      = settle_count == 2'd3;
  assign engines_done = &bank_done && linebuf_done;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start_sync && start_armed) begin
          state_next = DRAIN;
        end
      end

      DRAIN: begin
        if (!start_sync) begin
          state_next = IDLE;
        end else if (settled && queue_empty_q) begin
          state_next = RUN;
        end
      end

      RUN: begin
        if (!start_sync) begin
          state_next = IDLE;
        end else if (settled && engines_done) begin
          state_next = DONE;
        end
      end

      DONE: begin
        if (!start_sync) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      settle_count  <= '0;
      queue_empty_q <= 1'b0;
    end else begin
      state         <= state_next;
      queue_empty_q <= queue_empty;
      if (state_next != state) begin
        settle_count <= '0;
      end else if (!settled) begin
        settle_count <= settle_count + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================
  // The request stays set until rst_n, because the run overwrites the SRAMs
  // and the block must be reset before it takes stores again.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_request <= 1'b0;
      bist_run     <= 1'b0;
      bist_running <= 1'b0;
      bist_done    <= 1'b0;
    end else begin
      bist_request <= bist_request || state_next == DRAIN;
      bist_run     <= state_next == RUN;
      bist_running <= state_next == DRAIN || state_next == RUN;
      bist_done    <= state_next == DONE;
    end
  end

  // Fail bits load with done and clear only when a start is accepted. An
  // abort and rst_n leave them, because the TAP's copy of done stays set for
  // two tap_tck edges after done falls, and a capture then reads these bits.
  always_ff @(posedge clk) begin
    if (state == IDLE && state_next == DRAIN) begin
      bist_fail <= '0;
    end else if (state == RUN && state_next == DONE) begin
      bist_fail <= {linebuf_fail, bank_fail};
    end
  end

endmodule
