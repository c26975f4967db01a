`timescale 1ns/1ps
module bist_sram_model #(parameter WIDTH = 32) (
  input              A_CLK,
  input              A_MEN,
  input              A_WEN,
  input              A_REN,
  input  [7:0]       A_ADDR,
  input  [WIDTH-1:0] A_DIN,
  input              A_DLY,
  output [WIDTH-1:0] A_DOUT,
  input  [WIDTH-1:0] A_BM,
  input              A_BIST_CLK,
  input              A_BIST_EN,
  input              A_BIST_MEN,
  input              A_BIST_WEN,
  input              A_BIST_REN,
  input  [7:0]       A_BIST_ADDR,
  input  [WIDTH-1:0] A_BIST_DIN,
  input  [WIDTH-1:0] A_BIST_BM
);

// FAULT
// +fault_sram names the instance (hist0..3, coef, look0..3). Every write to
// word fault_address of that macro, on either port, stores fault_value in bit
// fault_bit, which makes the cell stuck at that value.
reg             faulty = 1'b0;
reg [7:0]       fault_address = 8'd0;
reg [WIDTH-1:0] fault_mask = {WIDTH{1'b0}};
reg             fault_value = 1'b0;

function automatic bit path_has(input string path, input string part);
  for (int i = 0; i + part.len() <= path.len(); i++)
    if (path.substr(i, i + part.len() - 1) == part)
      return 1'b1;
  return 1'b0;
endfunction

initial begin
  string name;
  int address;
  int bit_index;
  int value;
  if ($value$plusargs("fault_sram=%s", name) && path_has($sformatf("%m"), {"/", name, "/macro"})) begin
    address = 0;
    bit_index = 0;
    value = 0;
    void'($value$plusargs("fault_address=%d", address));
    void'($value$plusargs("fault_bit=%d", bit_index));
    void'($value$plusargs("fault_value=%d", value));
    if (address < 0 || address > 255 || bit_index < 0 || bit_index >= WIDTH) begin
      $display("BIST FAIL fault outside %m: word %0d bit %0d", address, bit_index);
      $finish;
    end
    faulty = 1'b1;
    fault_address = address[7:0];
    fault_mask[bit_index] = 1'b1;
    fault_value = value[0];
    $display("fault: %s word %0d bit %0d stuck at %0d in %m", name, address, bit_index, value[0]);
  end
end

function automatic [WIDTH-1:0] stuck(input [7:0] address, input [WIDTH-1:0] data);
  if (faulty && address == fault_address)
    stuck = (data & ~fault_mask) | (fault_value ? fault_mask : {WIDTH{1'b0}});
  else
    stuck = data;
endfunction

// CORE
wire [WIDTH-1:0] core_dout;
reg  [WIDTH-1:0] dout_late;

SRAM_1P_behavioral_bm_bist #(
  .P_DATA_WIDTH(WIDTH),
  .P_ADDR_WIDTH(8)
) model (
  .A_CLK(A_CLK),
  .A_MEN(A_MEN),
  .A_WEN(A_WEN),
  .A_REN(A_REN),
  .A_ADDR(A_ADDR),
  .A_DLY(A_DLY),
  .A_DIN(stuck(A_ADDR, A_DIN)),
  .A_DOUT(core_dout),
  .A_BM(A_BM),
  .A_BIST_CLK(A_BIST_CLK),
  .A_BIST_EN(A_BIST_EN),
  .A_BIST_MEN(A_BIST_MEN),
  .A_BIST_WEN(A_BIST_WEN),
  .A_BIST_REN(A_BIST_REN),
  .A_BIST_ADDR(A_BIST_ADDR),
  .A_BIST_DIN(stuck(A_BIST_ADDR, A_BIST_DIN)),
  .A_BIST_BM(A_BIST_BM)
);

// The read data leaves 0.1 ns after the clock, as the flop models' outputs do,
// so that no register behind a later clock buffer takes it on the same edge.
always @(core_dout)
  dout_late <= #0.1 core_dout;

assign A_DOUT = dout_late;

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

bist_sram_model #(.WIDTH(32)) macro (.*);

endmodule

module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [47:0] A_DIN,
  input         A_DLY,
  output [47:0] A_DOUT,
  input  [47:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [47:0] A_BIST_DIN,
  input  [47:0] A_BIST_BM
);

bist_sram_model #(.WIDTH(48)) macro (.*);

endmodule
