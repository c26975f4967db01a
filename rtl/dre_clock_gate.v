// Latch-based clock gate with a test enable.
module dre_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

// Gates of idle registers are also open while rst_sync_n is low. A reset that
// is low from time zero gives no edge, so an event-driven model of a flop
// behind a closed gate would keep its start value through the reset.
sg13g2_slgcp_1 gate (
  .CLK  (clk),
  .GATE (enable),
  .SCE  (test_enable),
  .GCLK (gated_clk)
);

endmodule
