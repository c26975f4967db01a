`timescale 1ns/1ps
// Testbench state shared with the AFE model.
package dre_tb_pkg;

  logic [31:0] afe_word = 32'h0;  // {data_low, data_high} for the next mclk rising edge
  logic        afe_mclk = 1'b0;   // AFE pins as the model sees them
  logic [7:0]  afe_enable = 8'h0;
  logic        afe_reset = 1'b1;
  logic [31:0] afe_codes = 32'h0;  // data_low and data_high as the AFE drives them

endpackage
