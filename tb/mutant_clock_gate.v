// Clock gate stand-in for the crossfade channel proof, open in every cycle.
module dre_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

// The proof compares state and channel, which the sequencer keeps on clk and
// computes from no gated register, so the gated datapath may run every cycle.
assign gated_clk = clk;

endmodule
