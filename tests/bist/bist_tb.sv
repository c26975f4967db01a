`timescale 1ns/1ps
module bist_tb;

localparam real SCLK_HALF_NS = 25.0;
localparam real SPI_GAP_NS = 75.0;
localparam int POLLS = 40;

localparam logic [6:0] ADDR_ID = 7'h00;
localparam logic [6:0] ADDR_CTRL = 7'h01;
localparam logic [6:0] ADDR_STATUS = 7'h08;
localparam logic [6:0] ADDR_BIST_RESULT = 7'h09;
localparam logic [23:0] CHIP_ID = 24'h0D4E01;

// PINS
logic clk = 1'b0;
logic rst_n = 1'b1;
logic spi_sclk = 1'b0;
logic spi_cs_n = 1'b1;
logic spi_mosi = 1'b0;
wire [3:0] scan_out;
wire spi_miso;
wire tdm_bclk;
wire tdm_fsync;
wire tdm_data;
wire [3:0] tdm_ovl;
wire [3:0] afe_inp;
wire [3:0] afe_inn;
wire [1:0] afe_refp;
wire [1:0] afe_refn;
wire [1:0] afe_vcm;
wire [2:0] afe_avdd;
wire [2:0] afe_avss;

dre_chip dut (
  .clk(clk),
  .rst_n(rst_n),
  .test_mode(1'b0),
  .scan_en(1'b0),
  .scan_in(4'h0),
  .scan_out(scan_out),
  .spi_sclk(spi_sclk),
  .spi_cs_n(spi_cs_n),
  .spi_mosi(spi_mosi),
  .spi_miso(spi_miso),
  .tdm_bclk(tdm_bclk),
  .tdm_fsync(tdm_fsync),
  .tdm_data(tdm_data),
  .tdm_ovl(tdm_ovl),
  .afe_inp(afe_inp),
  .afe_inn(afe_inn),
  .afe_refp(afe_refp),
  .afe_refn(afe_refn),
  .afe_vcm(afe_vcm),
  .afe_avdd(afe_avdd),
  .afe_avss(afe_avss)
);

// CLOCK
always #3.699 clk = ~clk;

// WATCHDOG
initial begin
  #200000.0;
  $display("BIST FAIL watchdog at %0.1f us", $realtime / 1000.0);
  $finish;
end

// SPI MASTER
// Mode 0 at 20 MHz. Read data is taken just before the rising edge that the
// master samples on.
task automatic spi_transfer(input logic read, input logic [6:0] address, input logic [23:0] data_out,
                            output logic [23:0] data_in);
  logic [7:0] command;
  logic unused;
  command = {read, address};
  data_in = 24'h0;
  spi_cs_n = 1'b0;
  for (int b = 7; b >= 0; b--)
    spi_bit(command[b], unused);
  if (read)
    for (int b = 0; b < 8; b++)
      spi_bit(1'b1, unused);
  for (int b = 23; b >= 0; b--)
    spi_bit(read ? 1'b1 : data_out[b], data_in[b]);
  #(SCLK_HALF_NS);
  spi_cs_n = 1'b1;
  spi_mosi = 1'b0;
  #(SPI_GAP_NS);
endtask

task automatic spi_bit(input logic value, output logic sampled);
  spi_mosi = value;
  #(SCLK_HALF_NS - 1.0);
  sampled = spi_miso;
  #1.0;
  spi_sclk = 1'b1;
  #(SCLK_HALF_NS);
  spi_sclk = 1'b0;
endtask

task automatic spi_write(input logic [6:0] address, input logic [23:0] value);
  logic [23:0] ignored;
  spi_transfer(1'b0, address, value, ignored);
endtask

task automatic spi_read(input logic [6:0] address, output logic [23:0] value);
  spi_transfer(1'b1, address, 24'h0, value);
endtask

// RUN
string names [0:8] = '{"hist0", "hist1", "hist2", "hist3", "coef", "look0", "look1", "look2", "look3"};

initial begin
  logic [23:0] value;
  logic [23:0] status;
  int polls;
  int failures;

  // The fall of rst_n clears every flop, whatever its start value.
  #20.0;
  rst_n = 1'b0;
  repeat (20) @(posedge clk);
  #1.0;
  rst_n = 1'b1;
  repeat (20) @(posedge clk);

  spi_read(ADDR_ID, value);
  if (value !== CHIP_ID) begin
    $display("BIST FAIL ID reads %06h, expected %06h", value, CHIP_ID);
    $finish;
  end
  spi_read(ADDR_BIST_RESULT, value);
  $display("BIST_RESULT before start %06h", value);

  // Soft reset and LMS_EN keep their reset values.
  spi_write(ADDR_CTRL, 24'h00000D);
  $display("[%0.1f ns] BIST started", $realtime);

  polls = 0;
  do begin
    #2000.0;
    spi_read(ADDR_STATUS, status);
    polls++;
  end while (status[1] !== 1'b0 && polls < POLLS);
  $display("[%0.1f ns] STATUS %06h after %0d polls", $realtime, status, polls);
  if (status[1] !== 1'b0 || status[2] !== 1'b1) begin
    $display("BIST FAIL BIST_BUSY %b, BIST_DONE %b", status[1], status[2]);
    $finish;
  end

  spi_read(ADDR_BIST_RESULT, value);
  $display("BIST_RESULT %06h", value);
  failures = 0;
  for (int s = 0; s < 9; s++) begin
    if (value[9 + s] !== 1'b1) begin
      $display("BIST %-5s FAIL not done", names[s]);
      failures++;
    end else if (value[s] !== 1'b0) begin
      $display("BIST %-5s FAIL", names[s]);
      failures++;
    end else begin
      $display("BIST %-5s pass", names[s]);
    end
  end
  if (value[23:18] !== 6'h0)
    $display("BIST FAIL unused bits read %02h", value[23:18]);
  else if (failures == 0)
    $display("BIST PASS all nine SRAMs, %0.1f us", $realtime / 1000.0);
  else
    $display("BIST FAIL %0d of 9 SRAMs", failures);
  $finish;
end

endmodule
