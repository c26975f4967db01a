// Miter of the crossfade against a copy whose channel counter also advances in one state.
module mutant_channel_miter (
  input          clk,
  input          rst_sync_n,
  input          dp_clear,
  input          start,
  input  [3:0]   target,
  input  [2:0]   ramp_exponent,
  input  [95:0]  pair_high,
  input  [111:0] yhat,
  output         differ
);

localparam [3:0] SELECT = 4'd1;
localparam [3:0] WRITE = 4'd9;

// COPIES
// state and channel are ports that yosys exposes before this file is read.
wire [3:0]   state_rtl;
wire [3:0]   state_mutant;
wire [1:0]   channel_rtl;
wire [1:0]   channel_mutant;
wire [111:0] blend_rtl;
wire [111:0] blend_mutant;
wire [3:0]   idle_rtl;
wire [3:0]   idle_mutant;

dre_crossfade rtl (
  .clk(clk),
  .rst_sync_n(rst_sync_n),
  .dp_clear(dp_clear),
  .start(start),
  .target(target),
  .ramp_exponent(ramp_exponent),
  .pair_high(pair_high),
  .yhat(yhat),
  .blend_out(blend_rtl),
  .blend_idle(idle_rtl),
  .state(state_rtl),
  .channel(channel_rtl)
);

dre_crossfade_mutant mutant (
  .clk(clk),
  .rst_sync_n(rst_sync_n),
  .dp_clear(dp_clear),
  .start(start),
  .target(target),
  .ramp_exponent(ramp_exponent),
  .pair_high(pair_high),
  .yhat(yhat),
  .blend_out(blend_mutant),
  .blend_idle(idle_mutant),
  .state(state_mutant),
  .channel(channel_mutant)
);

// PROPERTY
// channel is read in SELECT and in the case default, which serves WRITE and
// the unused codes 10 to 15.
wire read = (state_rtl == SELECT) || (state_rtl >= WRITE);

assign differ = (state_rtl != state_mutant) || (read && channel_rtl != channel_mutant);

endmodule
