// Workload bench with a value dump of the whole chip.
module trace_top;

dre_chip_tb tb();

initial begin
  $dumpfile("registers.vcd");
  $dumpvars(0, tb.dut);
end

endmodule
