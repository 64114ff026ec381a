// ============================================================================
// stq_bist_fault_tb.sv
// Testbench run with a stuck read bit in one SRAM
// ============================================================================

module stq_bist_fault_tb;

  timeunit 1ns;
  timeprecision 1ps;

  stq_tb u_bench ();

  // Bit 37 of the read data of bank 1, SRAM 2 is stuck at 0, so every March
  // C- run fails that macro alone (BIST_STATUS bit 7, +bist_fail=40).
  initial force u_bench.dut.u_bank1.u_sram.g_lane[2].u_sram.u_macro.rdata_out[37] = 1'b0;

endmodule
