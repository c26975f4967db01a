// Frame counter, clock dividers, test clock muxes and reset synchronizer.
module dre_clocks (
  input             clk,
  input             rst_n,
  input             test_mode,
  output            rst_sync_n,
  output            boundary_rst_n,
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
// The release also waits until both divided clocks rest, so that a short rst_n
// pulse cannot leave the dividers out of step with the frame counters. The
// ready flag clears at the first clk edge of every reset and is set again one
// edge after the dividers must rest, after the boundary reset has asserted.
wire rst_synced_n;
wire rst_released_n;
reg  divider_ready;

dre_sync u_rst_sync (
  .clk   (clk),
  .rst_n (rst_n),
  .d     (1'b1),
  .q     (rst_synced_n)
);

assign rst_released_n = rst_synced_n & divider_ready;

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
// The dividers keep their own phase and take no reset, so that rst_n never cuts
// a phase of mclk or tdm_bclk short. They leave the run two clk edges after the
// synchronizer asserts, finish the low phases under way and then rest at
// phase 0 with both clocks high. The drain count forces phase 0 once both
// clocks must rest, which changes nothing in silicon and clears unknown
// values in simulation. The run resumes in step with the frame counters.
// The dividers sit early on the clk tree and stay out of the scan chains.
wire       run_held;
wire       divider_run;
reg  [4:0] divider_phase;
reg  [4:0] divider_next;
reg  [11:0] drain;         // clk edges spent out of the run, as a thermometer
reg        mod_divider;    // high for phase 0 to 10
reg        bclk_divider;   // high for phase 0 to 4 and 11 to 15

dre_sync u_run_sync (
  .clk   (clk),
  .rst_n (1'b1),
  .d     (rst_released_n),
  .q     (run_held)
);

assign divider_run = rst_released_n | run_held;
assign boundary_rst_n = test_mode ? rst_n : (rst_released_n | ~drain[11]);

always @(*) begin
  if (divider_run)
    divider_next = (divider_phase >= 5'd21) ? 5'd0 : divider_phase + 5'd1;
  else if (drain[11])
    divider_next = 5'd0;
  else if (divider_phase <= 5'd4 || divider_phase == 5'd10 || divider_phase >= 5'd21)
    divider_next = 5'd0;
  else
    divider_next = divider_phase + 5'd1;
end

always @(posedge clk) begin
  divider_ready <= (rst_synced_n & divider_ready) | drain[11];
  if (divider_run)
    drain <= 12'd0;
  else
    drain <= {drain[10:0], 1'b1};
  divider_phase <= divider_next;
  mod_divider <= (divider_next <= 5'd10);
  bclk_divider <= (divider_next <= 5'd4) || (divider_next >= 5'd11 && divider_next <= 5'd15);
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
