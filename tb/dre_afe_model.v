`timescale 1ns/1ps
// Behavioural AFE that presents the testbench's modulator codes.
module dre_afe (
  input         mclk,
  output [15:0] data_high,
  output [15:0] data_low,
  input  [7:0]  enable,
  input         reset,
  inout  [3:0]  inp,
  inout  [3:0]  inn,
  inout  [1:0]  refp,
  inout  [1:0]  refn,
  inout  [1:0]  vcm,
  inout  [2:0]  avdd,
  inout  [2:0]  avss
);

reg [31:0] word;
reg [31:0] code_mask;
reg [31:0] codes;
integer path;

initial begin
  codes = 32'h0;
end

// PINS SEEN BY THE TESTBENCH
always @(*) begin
  dre_tb_pkg::afe_mclk = mclk;
  dre_tb_pkg::afe_enable = enable;
  dre_tb_pkg::afe_reset = reset;
end

// A disabled path or a modulator in reset gives code 0.
always @(posedge mclk) begin
  word = dre_tb_pkg::afe_word;
  for (path = 0; path < 8; path = path + 1) begin
    code_mask[4*path +: 4] = (enable[path] && !reset) ? 4'hF : 4'h0;
  end
  #1;
  codes = word & code_mask;
  dre_tb_pkg::afe_codes = codes;
end

assign data_high = codes[15:0];
assign data_low = codes[31:16];

endmodule
