// ============================================================================
// stq_tb_apb.sv
// APB3 master of the testbench
// ============================================================================

module stq_tb_apb (
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  timeunit 1ns;
  timeprecision 1ps;

  import stq_ref_model::*;

  // Signals change 1 ns after a rising edge and are sampled 1 ns before the
  // next one, so no simulator's event order matters.
  localparam real DRIVE_DELAY  = 1.0;
  localparam real SAMPLE_DELAY = 8.0;

  int  wait_states_allowed = 0;
  int  last_waits          = 0;
  bit  busy                = 0;
  int  accesses            = 0;

  initial begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
  end

  // ==========================================================================
  // One transfer
  // ==========================================================================

  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic slverr);
    int waits;
    while (busy) @(posedge apb_pclk);
    busy = 1;

    // setup phase
    @(posedge apb_pclk);
    #(DRIVE_DELAY);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;

    // access phase
    @(posedge apb_pclk);
    #(DRIVE_DELAY);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      #(SAMPLE_DELAY);
      if (apb_pready === 1'b1) break;
      if (apb_pready !== 1'b0)
        bench_fail($sformatf("APB: apb_pready is unknown in an access to %h", addr));
      waits++;
      if (waits > wait_states_allowed + 8) begin
        bench_fail($sformatf("APB: no apb_pready after %0d cycles in an access to %h", waits, addr));
        break;
      end
      @(posedge apb_pclk);
      #(DRIVE_DELAY);
    end
    if (waits > wait_states_allowed)
      bench_fail($sformatf("APB: %0d wait states in an access to %h, the slave has none", waits, addr));
    last_waits = waits;
    rdata  = apb_prdata;
    slverr = apb_pslverr;

    // back to idle
    @(posedge apb_pclk);
    #(DRIVE_DELAY);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    accesses++;
    busy = 0;
  endtask

  // ==========================================================================
  // Checked accesses
  // ==========================================================================

  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic error = 1'b0);
    logic [31:0] rdata;
    logic        slverr;
    transfer(1'b1, addr, data, rdata, slverr);
    if (slverr !== error)
      bench_fail($sformatf("APB: write %h to %h ends with pslverr %b, expected %b", data, addr, slverr, error));
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, input logic error = 1'b0);
    logic slverr;
    transfer(1'b0, addr, '0, data, slverr);
    if (slverr !== error)
      bench_fail($sformatf("APB: read of %h ends with pslverr %b, expected %b", addr, slverr, error));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input logic error = 1'b0);
    logic [31:0] data;
    read(addr, data, error);
    if (data !== value)
      bench_fail($sformatf("APB: read of %h returns %h, expected %h", addr, data, value));
  endtask

  // ==========================================================================
  // Timed and back-to-back accesses
  // ==========================================================================

  // Returns between the edges-th and the next rising apb_pclk edge after
  // moment, so that a transfer called then starts at that next edge.
  task automatic after_edges(input realtime moment, input int edges);
    if ($realtime < moment) #(moment - $realtime);
    repeat (edges) @(posedge apb_pclk);
  endtask

  // Reads in consecutive transfers with apb_psel held, two apb_pclk cycles
  // each, so that a register is sampled at every other edge.
  task automatic read_burst(input logic [11:0] addr, input int count, output logic [31:0] values[$]);
    while (busy) @(posedge apb_pclk);
    busy = 1;
    values.delete();
    for (int i = 0; i < count; i++) begin
      @(posedge apb_pclk);
      #(DRIVE_DELAY);
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = 1'b0;
      apb_paddr   = addr;
      @(posedge apb_pclk);
      #(DRIVE_DELAY);
      apb_penable = 1'b1;
      #(SAMPLE_DELAY);
      if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
        bench_fail($sformatf("APB: read %0d of a burst at %h ends with pready %b pslverr %b", i, addr, apb_pready, apb_pslverr));
      values.push_back(apb_prdata);
      accesses++;
    end
    @(posedge apb_pclk);
    #(DRIVE_DELAY);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    busy = 0;
  endtask

  // ==========================================================================
  // Quiet in reset
  // ==========================================================================

  int reset_cycles = 0;

  always @(posedge apb_pclk) begin
    if (apb_presetn === 1'b0) reset_cycles <= reset_cycles + 1;
    else reset_cycles <= 0;
  end

  always @(negedge apb_pclk) begin
    if (reset_cycles >= 3 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      bench_fail($sformatf("APB: apb_pready %b and apb_pslverr %b while apb_presetn is low", apb_pready, apb_pslverr));
  end

endmodule
