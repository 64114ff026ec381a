// ============================================================================
// stq_apb.sv
// APB3 registers, error status and their crossings
// ============================================================================

module stq_apb
  import stq_pkg::*;
(
  input  logic                     apb_pclk,
  input  logic                     apb_rst_n,
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [11:0]              apb_paddr,
  input  logic [31:0]              apb_pwdata,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     apb_rst_clk_n,
  output logic [TIMEOUT_WIDTH-1:0] cfg_timeout,
  input  logic [4:0]               err_event,
  input  logic                     bist_running,
  input  logic                     bist_done,
  input  logic                     queue_empty
);

  localparam int ERRORS = 5;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_ERR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_STATUS     = 12'h00C;

  localparam logic [31:0]              ID_VALUE      = 32'h5354_5101;
  localparam logic [TIMEOUT_WIDTH-1:0] TIMEOUT_RESET = TIMEOUT_WIDTH'(TIMEOUT_DEFAULT);
  localparam logic [TIMEOUT_WIDTH-1:0] TIMEOUT_FLOOR = TIMEOUT_WIDTH'(TIMEOUT_MIN);

  // ==========================================================================
  // APB transfers
  // ==========================================================================

  logic [9:0]               word;
  logic                     read_load;
  logic                     write_access;
  logic [31:0]              read_data;
  logic                     read_error;
  logic [TIMEOUT_WIDTH-1:0] timeout_value;
  logic [TIMEOUT_WIDTH-1:0] write_timeout;
  logic [ERRORS-1:0]        err_status;
  logic [ERRORS-1:0]        err_clear;
  logic [ERRORS-1:0]        err_arrive;
  logic [2:0]               status_sync;

  // byte address bits [1:0] are ignored
  assign word         = apb_paddr[11:2];
  assign read_load    = apb_psel && !(apb_penable && apb_pready);
  assign write_access = apb_psel && apb_penable && apb_pready && apb_pwrite;

  // Read data and error are registered in the setup phase, so pready can
  // stay high and a transfer completes with no wait state. They are also
  // loaded in a wait state, which occurs only while apb_rst_n releases.
  always_comb begin
    read_data  = '0;
    read_error = 1'b0;
    case (word)
      ADDR_ID[11:2]:         read_data = ID_VALUE;
      ADDR_CTRL[11:2]:       read_data[TIMEOUT_WIDTH-1:0] = timeout_value;
      ADDR_ERR_STATUS[11:2]: read_data[ERRORS-1:0] = err_status;
      ADDR_STATUS[11:2]:     read_data[2:0] = status_sync;
      default:               read_error = 1'b1;
    endcase
  end

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      apb_pready  <= 1'b0;
      apb_prdata  <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
      if (read_load) begin
        apb_prdata  <= read_data;
        apb_pslverr <= read_error;
      end
    end
  end

  // CTRL
  assign write_timeout = (apb_pwdata[TIMEOUT_WIDTH-1:0] < TIMEOUT_FLOOR) ? TIMEOUT_FLOOR
                                                                         : apb_pwdata[TIMEOUT_WIDTH-1:0];

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      timeout_value <= TIMEOUT_RESET;
    end else if (write_access && word == ADDR_CTRL[11:2]) begin
      timeout_value <= write_timeout;
    end
  end

  // ERR_STATUS, write one to clear
  assign err_clear = (write_access && word == ADDR_ERR_STATUS[11:2]) ? apb_pwdata[ERRORS-1:0] : '0;

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      err_status <= '0;
    end else begin
      err_status <= (err_status & ~err_clear) | err_arrive;
    end
  end

  // ==========================================================================
  // Timeout to clk
  // ==========================================================================
  // The held value is sent again and again in a closed loop, so after
  // either reset alone the clk side has the APB value within one round trip.
  // The hold register loads one cycle before the toggle and only once the
  // clk side has taken the previous toggle, which keeps it stable at capture.

  logic                     timeout_request;
  logic                     timeout_loaded;
  logic                     timeout_taken_sync;
  logic                     timeout_idle;
  logic [TIMEOUT_WIDTH-1:0] timeout_hold;
  logic                     timeout_request_sync;
  logic                     timeout_taken;
  logic                     timeout_arrive;

  assign timeout_idle = !timeout_loaded && timeout_taken_sync == timeout_request;

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      timeout_request <= 1'b0;
      timeout_loaded  <= 1'b0;
    end else if (timeout_loaded) begin
      timeout_request <= !timeout_request;
      timeout_loaded  <= 1'b0;
    end else if (timeout_idle) begin
      timeout_loaded <= 1'b1;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (apb_rst_n && timeout_idle) begin
      timeout_hold <= timeout_value;
    end
  end

  stq_sync u_timeout_request_sync (
    .clk (clk),
    .d   (timeout_request),
    .q   (timeout_request_sync)
  );

  // Left unreset on purpose: it follows the synchronizer in reset as well,
  // so a reset of either domain never leaves a false toggle behind.
  always_ff @(posedge clk) begin
    timeout_taken <= timeout_request_sync;
  end

  assign timeout_arrive = timeout_request_sync != timeout_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_timeout <= TIMEOUT_RESET;
    end else if (timeout_arrive) begin
      cfg_timeout <= timeout_hold;
    end
  end

  stq_sync u_timeout_taken_sync (
    .clk (apb_pclk),
    .d   (timeout_taken),
    .q   (timeout_taken_sync)
  );

  // ==========================================================================
  // Error events to apb_pclk
  // ==========================================================================
  // Each bit toggles a level, and every change of it that reaches apb_pclk
  // sets the bit. A toggle is held for HOLD_CYCLES, longer than one apb_pclk
  // period, so that each level is sampled. An event during the hold merges
  // into the toggle on its way, which sets the bit after that event, at
  // least two apb_pclk periods after the toggle.
  //
  // The senders take the APB reset, synchronized into clk. A queue reset
  // that flipped a level would set a bit.

  localparam int HOLD_CYCLES = 14;

  logic [ERRORS-1:0]      err_toggle;
  logic [ERRORS-1:0][3:0] err_hold;
  logic [ERRORS-1:0]      err_send;
  logic [ERRORS-1:0]      err_toggle_sync;
  logic [ERRORS-1:0]      err_taken;

  always_comb begin
    for (int bit_index = 0; bit_index < ERRORS; bit_index++) begin
      err_send[bit_index] = err_event[bit_index] && err_hold[bit_index] == 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!apb_rst_clk_n) begin
      err_toggle <= '0;
      err_hold   <= '0;
    end else begin
      err_toggle <= err_toggle ^ err_send;
      for (int bit_index = 0; bit_index < ERRORS; bit_index++) begin
        if (err_send[bit_index]) begin
          err_hold[bit_index] <= 4'(HOLD_CYCLES - 1);
        end else if (err_hold[bit_index] != 4'd0) begin
          err_hold[bit_index] <= err_hold[bit_index] - 4'd1;
        end
      end
    end
  end

  stq_sync #(
    .WIDTH (ERRORS)
  ) u_err_sync (
    .clk (apb_pclk),
    .d   (err_toggle),
    .q   (err_toggle_sync)
  );

  // unreset for the same reason as timeout_taken
  always_ff @(posedge apb_pclk) begin
    err_taken <= err_toggle_sync;
  end

  assign err_arrive = err_toggle_sync ^ err_taken;

  // ==========================================================================
  // Status levels to apb_pclk
  // ==========================================================================
  // The three levels cross as one word that changes one bit per clk edge, so
  // a read returns only a value that the word held. Where several bits
  // differ, the changes that show work (BIST running or done, a queue that
  // is not empty) go first, so no read shows the block idle or a run
  // stopped while it is not. The queue reads empty in reset, as it is then
  // cleared. The word is set only with both resets low, at power-up: after
  // a reset of either domain alone it steps to the levels as they are, so
  // the first reads after an APB reset alone see the queue still busy.

  localparam logic [2:0] STATUS_RESET = 3'b100;

  logic [2:0] status_level;
  logic [2:0] status_word;
  logic [2:0] status_differ;
  logic [2:0] status_busy;
  logic [2:0] status_first;
  logic [2:0] status_change;

  assign status_level  = {queue_empty || !rst_n, bist_done, bist_running};
  assign status_differ = status_level ^ status_word;
  assign status_busy   = status_differ & {!status_level[2], status_level[1:0]};
  assign status_first  = (|status_busy) ? status_busy : status_differ;
  assign status_change = status_first & (~status_first + 3'd1);

  always_ff @(posedge clk) begin
    if (!apb_rst_clk_n && !rst_n) begin
      status_word <= STATUS_RESET;
    end else begin
      status_word <= status_word ^ status_change;
    end
  end

  stq_sync #(
    .WIDTH (3)
  ) u_status_sync (
    .clk (apb_pclk),
    .d   (status_word),
    .q   (status_sync)
  );

endmodule
