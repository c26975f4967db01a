// AFE boundary registers on the falling edge of the modulator clock.
module dre_afe_port (
  input             mod_clk,
  input             rst_sync_n,
  input             boundary_rst_n,
  input      [15:0] afe_data_high,
  input      [15:0] afe_data_low,
  output reg [31:0] afe_word,
  input      [7:0]  enable_setting,
  input             reset_setting,
  output reg [7:0]  afe_enable,
  output reg        afe_reset
);

// MODULATOR CODES
always @(negedge mod_clk or negedge rst_sync_n) begin
  if (!rst_sync_n)
    afe_word <= 32'd0;
  else
    afe_word <= {afe_data_low, afe_data_high};
end

// AFE CONTROLS
// The controls take the boundary reset, which asserts only once mclk rests
// high, so that they never change close to an mclk rising edge.
always @(negedge mod_clk or negedge boundary_rst_n) begin
  if (!boundary_rst_n) begin
    afe_enable <= 8'd0;
    afe_reset <= 1'b1;
  end else begin
    afe_enable <= enable_setting;
    afe_reset <= reset_setting;
  end
end

endmodule
