// Frame counter, clock dividers, test clock muxes and reset synchronizer.
module dre_clocks (
  input             clk,
  input             rst_n,
  input             test_mode,
  output            rst_sync_n,
  output reg [10:0] frame_count,
  output reg        frame_start,
  output reg [4:0]  mod_phase,
  output reg [5:0]  mod_index,
  output reg [3:0]  bit_phase,
  output reg [6:0]  bit_index,
  output            mod_clk,
  output            bclk,
  output            afe_mclk
);

// RESET SYNCHRONIZER
wire rst_released_n;

dre_sync u_rst_sync (
  .clk   (clk),
  .rst_n (rst_n),
  .d     (1'b1),
  .q     (rst_released_n)
);

assign rst_sync_n = test_mode ? rst_n : rst_released_n;

// FRAME COUNTERS
wire frame_wrap = (frame_count == 11'd1407);
wire mod_wrap = (mod_phase == 5'd21);
wire bit_wrap = (bit_phase == 4'd10);

always @(posedge clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    frame_count <= 11'd0;
    frame_start <= 1'b1;
    mod_phase <= 5'd0;
    mod_index <= 6'd0;
    bit_phase <= 4'd0;
    bit_index <= 7'd0;
  end else begin
    frame_start <= frame_wrap;

    if (frame_wrap)
      frame_count <= 11'd0;
    else
      frame_count <= frame_count + 11'd1;

    if (mod_wrap) begin
      mod_phase <= 5'd0;
      mod_index <= mod_index + 6'd1;
    end else begin
      mod_phase <= mod_phase + 5'd1;
    end

    if (bit_wrap) begin
      bit_phase <= 4'd0;
      bit_index <= bit_index + 7'd1;
    end else begin
      bit_phase <= bit_phase + 4'd1;
    end
  end
end

// DIVIDERS
// The dividers sit early on the clk tree and stay out of the scan chains. They
// leave reset with the synchronizer in test mode too, so no test port reaches
// them and the tester sees no register that far from the clk mean.
reg mod_divider;   // high for mod_phase 0 to 10
reg bclk_divider;  // high for bit_phase 0 to 4

always @(posedge clk or negedge rst_released_n) begin
  if (!rst_released_n) begin
    mod_divider <= 1'b1;
    bclk_divider <= 1'b1;
  end else begin
    mod_divider <= mod_wrap || (mod_phase < 5'd10);
    bclk_divider <= bit_wrap || (bit_phase < 4'd4);
  end
end

// CLOCK MUXES
dre_clock_mux u_mod_mux (
  .clk0    (mod_divider),
  .clk1    (clk),
  .select  (test_mode),
  .clk_out (mod_clk)
);

dre_clock_mux u_bclk_mux (
  .clk0    (bclk_divider),
  .clk1    (clk),
  .select  (test_mode),
  .clk_out (bclk)
);

assign afe_mclk = mod_clk & ~test_mode;

endmodule
