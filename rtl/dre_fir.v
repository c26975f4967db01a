// FIR slot schedule, history and coefficient memory ports, lanes and output rounding.
module dre_fir #(
  parameter LANES = 1
) (
  input              clk,
  input              rst_sync_n,
  input              test_mode,
  input              dp_clear,
  input      [10:0]  frame_count,
  input              clear_busy,
  output reg         clear_start,
  output reg         running,
  output reg         first_frame,
  output             frame_go,
  input              coef_set,
  input      [23:0]  clip_level,
  output reg         active_set,
  input              bist_start,
  input              bist_busy,
  input              y_valid,
  input      [2:0]   y_path,
  input      [23:0]  y_data,
  input              y_last,
  output reg [3:0]   hist_men,
  output reg [3:0]   hist_wen,
  output reg [3:0]   hist_ren,
  output reg [31:0]  hist_addr,
  output     [31:0]  hist_din,
  input      [95:0]  hist_dout,
  output reg         coef_men,
  output reg         coef_wen,
  output reg         coef_ren,
  output reg [7:0]   coef_addr,
  output     [31:0]  coef_din,
  input      [23:0]  coef_dout,
  input              coef_wr_req,
  input      [7:0]   coef_wr_addr,
  input      [23:0]  coef_wr_data,
  output reg         coef_wr_done,
  output reg         coef_refused,
  input              coef_rd_req,
  input      [7:0]   coef_rd_addr,
  output             coef_rd_grant,
  output reg         coef_rd_done,
  output reg [23:0]  coef_rd_data,
  input              lms_start,
  output     [3:0]   lms_step,
  input      [95:0]  lms_weight_bus,
  input      [95:0]  lms_data_bus,
  output     [119:0] lms_sum,
  output     [3:0]   lms_sum_valid,
  output     [191:0] fir_out,
  output reg [7:0]   fir_sat,
  output reg [7:0]   fir_clip,
  output reg         fir_done
);

localparam integer PASSES = (8 + LANES - 1) / LANES;
localparam integer LMS_PASSES = (4 + LANES - 1) / LANES;
localparam integer LAST_PATH = (PASSES - 1) * LANES;
localparam integer LAST_PASS_INDEX = PASSES - 1;
localparam integer LMS_LAST_PASS_INDEX = LMS_PASSES - 1;
localparam [2:0] LAST_PASS = LAST_PASS_INDEX[2:0];
localparam [1:0] LMS_LAST_PASS = LMS_LAST_PASS_INDEX[1:0];
localparam [4:0] LANE_COUNT = LANES[4:0];
localparam [2:0] LAST_PASS_PATH = LAST_PATH[2:0];

// The FIR passes begin after the history words of the last comb run are written.
localparam [10:0] FIR_BEGIN = 11'd39;
localparam [10:0] FRAME_LAST = 11'd1407;

localparam [2:0] HELD = 3'd0;
localparam [2:0] SWEEP_REQUEST = 3'd1;
localparam [2:0] SWEEP = 3'd2;
localparam [2:0] ARMED = 3'd3;
localparam [2:0] RUN = 3'd4;

localparam [23:0] ROUND_MAX = 24'h7F_FFFF;
localparam [23:0] ROUND_MIN = 24'h80_0001;

integer i;

// START-UP
reg [2:0] run_state;

always @(posedge clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    run_state <= HELD;
    clear_start <= 1'b0;
    running <= 1'b0;
    first_frame <= 1'b0;
  end else if (dp_clear) begin
    run_state <= HELD;
    clear_start <= 1'b0;
    running <= 1'b0;
    first_frame <= 1'b0;
  end else begin
    clear_start <= 1'b0;
    case (run_state)
      HELD: begin
        if (!clear_busy) begin
          clear_start <= 1'b1;
          run_state <= SWEEP_REQUEST;
        end
      end
      SWEEP_REQUEST: begin
        if (clear_busy) begin
          run_state <= SWEEP;
        end
      end
      SWEEP: begin
        if (!clear_busy) begin
          run_state <= ARMED;
        end
      end
      ARMED: begin
        if (frame_count == FRAME_LAST) begin
          running <= 1'b1;
          first_frame <= 1'b1;
          run_state <= RUN;
        end
      end
      default: begin
        if (frame_count == FRAME_LAST) begin
          first_frame <= 1'b0;
        end
      end
    endcase
  end
end

assign frame_go = running & (frame_count == 11'd0);

// FRAME SETTINGS
reg [23:0] clip_level_frame;
wire       setting_clk;

dre_clock_gate u_setting_gate (
  .clk(clk),
  .enable(dp_clear | frame_go | ~rst_sync_n),
  .test_enable(test_mode),
  .gated_clk(setting_clk)
);

always @(posedge setting_clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    active_set <= 1'b0;
    clip_level_frame <= 24'd0;
  end else if (dp_clear) begin
    active_set <= 1'b0;
    clip_level_frame <= 24'd0;
  end else if (frame_go) begin
    active_set <= coef_set;
    clip_level_frame <= clip_level;
  end
end

// PASS SEQUENCER
reg       fir_on;
reg [2:0] fir_pass;
reg [7:0] fir_tap;

wire tap_slot = fir_on & ~fir_tap[7];

always @(posedge clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    fir_on <= 1'b0;
    fir_pass <= 3'd0;
    fir_tap <= 8'd0;
  end else if (dp_clear) begin
    fir_on <= 1'b0;
    fir_pass <= 3'd0;
    fir_tap <= 8'd0;
  end else if (running & (frame_count == FIR_BEGIN)) begin
    fir_on <= 1'b1;
    fir_pass <= 3'd0;
    fir_tap <= 8'd0;
  end else if (fir_on) begin
    if (fir_tap[7]) begin
      fir_tap <= 8'd0;
      fir_pass <= fir_pass + 3'd1;
      if (fir_pass == LAST_PASS) begin
        fir_on <= 1'b0;
      end
    end else begin
      fir_tap <= fir_tap + 8'd1;
    end
  end
end

// LMS PASS SEQUENCER
reg       lms_on;
reg [1:0] lms_pass;
reg [2:0] lms_tap;

always @(posedge clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    lms_on <= 1'b0;
    lms_pass <= 2'd0;
    lms_tap <= 3'd0;
  end else if (dp_clear) begin
    lms_on <= 1'b0;
    lms_pass <= 2'd0;
    lms_tap <= 3'd0;
  end else if (lms_start) begin
    lms_on <= 1'b1;
    lms_pass <= 2'd0;
    lms_tap <= 3'd0;
  end else if (lms_on) begin
    lms_tap <= lms_tap + 3'd1;
    if (lms_tap == 3'd7) begin
      lms_pass <= lms_pass + 2'd1;
      if (lms_pass == LMS_LAST_PASS) begin
        lms_on <= 1'b0;
      end
    end
  end
end

// HISTORY WORD COUNT
reg [6:0] word_count;

always @(posedge clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    word_count <= 7'd0;
  end else if (dp_clear) begin
    word_count <= 7'd0;
  end else if (y_valid & y_last) begin
    word_count <= word_count + 7'd1;
  end
end

// HISTORY PORTS
// Tap k of output n reads y[2n+1-k], which sits at word_count - 1 - k.
wire [6:0] tap_word = word_count + ~fir_tap[6:0];
reg  [3:0] pass_reads;
reg  [3:0] pass_half;
integer    path;

always @(*) begin
  pass_reads = 4'd0;
  pass_half = 4'd0;
  for (i = 0; i < LANES; i = i + 1) begin
    path = fir_pass * LANES + i;
    if (path < 8) begin
      pass_reads[path % 4] = tap_slot;
      pass_half[path % 4] = (path >= 4);
    end
  end
end

genvar channel;
generate
  for (channel = 0; channel < 4; channel = channel + 1) begin : g_hist_port
    wire word_write = y_valid & (y_path[1:0] == channel) & ~dp_clear;

    always @(posedge clk or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        hist_men[channel] <= 1'b0;
        hist_wen[channel] <= 1'b0;
        hist_ren[channel] <= 1'b0;
        hist_addr[8 * channel +: 8] <= 8'd0;
      end else if (pass_reads[channel]) begin
        hist_men[channel] <= 1'b1;
        hist_wen[channel] <= 1'b0;
        hist_ren[channel] <= 1'b1;
        hist_addr[8 * channel +: 8] <= {pass_half[channel], tap_word};
      end else if (word_write) begin
        hist_men[channel] <= 1'b1;
        hist_wen[channel] <= 1'b1;
        hist_ren[channel] <= 1'b0;
        hist_addr[8 * channel +: 8] <= {y_path[2], word_count};
      end else begin
        hist_men[channel] <= 1'b0;
        hist_wen[channel] <= 1'b0;
        hist_ren[channel] <= 1'b0;
      end
    end
  end
endgenerate

// The CIC holds y_data for four cycles, so it is written straight from there.
assign hist_din = {8'd0, y_data};

// COEFFICIENT PORT
reg bist_busy_late;
reg bist_busy_later;
reg read_issued;
reg read_returned;
reg read_held;

wire bist_guard = bist_start | bist_busy | bist_busy_late | bist_busy_later;
wire write_take = coef_wr_req & ~coef_wr_done & (bist_guard | ~tap_slot);
wire write_refuse = bist_guard | (running & (coef_wr_addr[7] == active_set));
wire write_grant = write_take & ~write_refuse;
wire read_busy = read_issued | read_returned | read_held | coef_rd_done;
wire read_take = coef_rd_req & ~read_busy & ~bist_guard & ~tap_slot & ~write_take;

assign coef_rd_grant = read_take;

always @(posedge clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    bist_busy_late <= 1'b0;
    bist_busy_later <= 1'b0;
    coef_wr_done <= 1'b0;
    coef_refused <= 1'b0;
    read_issued <= 1'b0;
    read_returned <= 1'b0;
    read_held <= 1'b0;
    coef_rd_done <= 1'b0;
  end else begin
    bist_busy_late <= bist_busy;
    bist_busy_later <= bist_busy_late;
    coef_wr_done <= write_take;
    coef_refused <= write_take & write_refuse;
    read_issued <= read_take;
    read_returned <= read_issued;
    read_held <= read_returned;
    coef_rd_done <= read_held;
  end
end

always @(posedge clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    coef_men <= 1'b0;
    coef_wen <= 1'b0;
    coef_ren <= 1'b0;
    coef_addr <= 8'd0;
  end else if (tap_slot) begin
    coef_men <= 1'b1;
    coef_wen <= 1'b0;
    coef_ren <= 1'b1;
    coef_addr <= {active_set, fir_tap[6:0]};
  end else if (write_grant) begin
    coef_men <= 1'b1;
    coef_wen <= 1'b1;
    coef_ren <= 1'b0;
    coef_addr <= coef_wr_addr;
  end else if (read_take) begin
    coef_men <= 1'b1;
    coef_wen <= 1'b0;
    coef_ren <= 1'b1;
    coef_addr <= coef_rd_addr;
  end else begin
    coef_men <= 1'b0;
    coef_wen <= 1'b0;
    coef_ren <= 1'b0;
  end
end

// The register file holds the word until coef_wr_done.
assign coef_din = {8'd0, coef_wr_data};

// READ REGISTERS
reg [23:0] coef_read;
reg [95:0] hist_read;

always @(posedge clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    coef_read <= 24'd0;
    hist_read <= 96'd0;
  end else begin
    coef_read <= coef_dout;
    hist_read <= hist_dout;
  end
end

always @(posedge clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    coef_rd_data <= 24'd0;
  end else if (read_held) begin
    coef_rd_data <= coef_read;
  end
end

// TAP PIPELINE
// Issued at the SRAM pins, fetched from A_DOUT, loaded from the read registers.
// The soft reset lasts far longer than the pipeline, so only the last stage
// is cleared by it.
reg       issued_valid;
reg       issued_first;
reg       issued_last;
reg       issued_newest;
reg [2:0] issued_pass;
reg       fetched_valid;
reg       fetched_first;
reg       fetched_last;
reg       fetched_newest;
reg [2:0] fetched_pass;
reg       loaded_valid;
reg       loaded_first;
reg       loaded_last;
reg       loaded_newest;
reg [2:0] loaded_pass;

always @(posedge clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    issued_valid <= 1'b0;
    issued_first <= 1'b0;
    issued_last <= 1'b0;
    issued_newest <= 1'b0;
    issued_pass <= 3'd0;
    fetched_valid <= 1'b0;
    fetched_first <= 1'b0;
    fetched_last <= 1'b0;
    fetched_newest <= 1'b0;
    fetched_pass <= 3'd0;
    loaded_valid <= 1'b0;
    loaded_first <= 1'b0;
    loaded_last <= 1'b0;
    loaded_newest <= 1'b0;
    loaded_pass <= 3'd0;
  end else begin
    issued_valid <= tap_slot;
    issued_first <= (fir_tap == 8'd0);
    issued_last <= (fir_tap == 8'd127);
    issued_newest <= (fir_tap < 8'd2);
    issued_pass <= fir_pass;
    fetched_valid <= issued_valid;
    fetched_first <= issued_first;
    fetched_last <= issued_last;
    fetched_newest <= issued_newest;
    fetched_pass <= issued_pass;
    loaded_valid <= fetched_valid & ~dp_clear;
    loaded_first <= fetched_first;
    loaded_last <= fetched_last;
    loaded_newest <= fetched_newest;
    loaded_pass <= fetched_pass;
  end
end

// LANES
wire [LANES-1:0]    lane_done;
wire [4*LANES-1:0]  lane_tag;
// The low accumulator bits only carry into the rounded part.
// verilator lint_off UNUSEDSIGNAL
wire [48*LANES-1:0] lane_acc;
// verilator lint_on UNUSEDSIGNAL
reg  [LANES-1:0]    clip_check;
reg  [3*LANES-1:0]  clip_path;
reg  [24*LANES-1:0] clip_magnitude;
reg  [LANES-1:0]    clip_hit;
reg  [3*LANES-1:0]  clip_hit_path;
reg  [LANES-1:0]    round_half;
reg  [LANES-1:0]    round_valid;
reg  [3*LANES-1:0]  round_path;
reg  [14*LANES-1:0] round_low;
reg  [12*LANES-1:0] round_top;
reg  [26*LANES-1:0] round_value;
wire [24*LANES-1:0] round_word;
wire [LANES-1:0]    round_sat;

genvar lane;
generate
  for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
    localparam [4:0] LANE_INDEX = lane;
    wire [4:0]  fir_path = {2'd0, loaded_pass} * LANE_COUNT + LANE_INDEX;
    wire [4:0]  lms_channel = {3'd0, lms_pass} * LANE_COUNT + LANE_INDEX;
    wire        fir_use = loaded_valid & (fir_path < 5'd8);
    wire        lms_use = lms_on & (lms_channel < 5'd4);
    wire [23:0] fir_data = hist_read[24 * fir_path[1:0] +: 24];
    wire [23:0] lms_weight = lms_weight_bus[24 * lms_channel[1:0] +: 24];
    wire [23:0] lms_data = lms_data_bus[24 * lms_channel[1:0] +: 24];
    wire [3:0]  tag = lane_tag[4 * lane +: 4];
    wire [4:0]  done_path = {2'd0, tag[2:0]} * LANE_COUNT + LANE_INDEX;
    wire [23:0] magnitude = clip_magnitude[24 * lane +: 24];

    // r = (acc + 2^22) >>> 23 = acc[47:23] + acc[22], in two halves over two cycles.
    wire [25:0] acc_upper = lane_acc[48 * lane + 22 +: 26];
    wire [13:0] low_part = round_low[14 * lane +: 14];
    wire [11:0] top_part = round_top[12 * lane +: 12];
    wire [12:0] high_part = {top_part[11], top_part} + {12'd0, low_part[13]};
    wire [25:0] rounded = round_value[26 * lane +: 26];
    wire        over = ~rounded[25] & (|rounded[24:23]);
    wire        under = rounded[25] & (~&rounded[24:23] | ~|rounded[22:0]);

    assign round_word[24 * lane +: 24] = over ? ROUND_MAX : under ? ROUND_MIN : rounded[23:0];
    assign round_sat[lane] = over | under;

    dre_mac_lane u_lane (
      .clk(clk),
      .rst_sync_n(rst_sync_n),
      .in_valid(fir_use | lms_use),
      .in_first(loaded_valid ? loaded_first : (lms_tap == 3'd0)),
      .in_last(loaded_valid ? loaded_last : (lms_tap == 3'd7)),
      .in_tag(loaded_valid ? {1'b0, loaded_pass} : {2'b10, lms_pass}),
      .in_a(loaded_valid ? coef_read : lms_weight),
      .in_b(loaded_valid ? fir_data : lms_data),
      .acc(lane_acc[48 * lane +: 48]),
      .done(lane_done[lane]),
      .done_tag(lane_tag[4 * lane +: 4])
    );

    always @(posedge clk or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        clip_check[lane] <= 1'b0;
        clip_path[3 * lane +: 3] <= 3'd0;
        clip_magnitude[24 * lane +: 24] <= 24'd0;
        clip_hit[lane] <= 1'b0;
        clip_hit_path[3 * lane +: 3] <= 3'd0;
        round_half[lane] <= 1'b0;
        round_valid[lane] <= 1'b0;
      end else begin
        clip_check[lane] <= fir_use & loaded_newest & ~first_frame & ~dp_clear;
        clip_path[3 * lane +: 3] <= fir_path[2:0];
        clip_magnitude[24 * lane +: 24] <= fir_data[23] ? (24'd0 - fir_data) : fir_data;
        clip_hit[lane] <= clip_check[lane] & (magnitude >= clip_level_frame);
        clip_hit_path[3 * lane +: 3] <= clip_path[3 * lane +: 3];
        round_half[lane] <= lane_done[lane] & ~tag[3] & (done_path < 5'd8) & ~dp_clear;
        round_valid[lane] <= round_half[lane] & ~dp_clear;
      end
    end

    // Rounding registers load only when the lane ends a pass.
    wire round_clk;

    dre_clock_gate u_round_gate (
      .clk(clk),
      .enable(lane_done[lane] | round_half[lane] | ~rst_sync_n),
      .test_enable(test_mode),
      .gated_clk(round_clk)
    );

    always @(posedge round_clk or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        round_path[3 * lane +: 3] <= 3'd0;
        round_low[14 * lane +: 14] <= 14'd0;
        round_top[12 * lane +: 12] <= 12'd0;
        round_value[26 * lane +: 26] <= 26'd0;
      end else begin
        if (lane_done[lane]) begin
          round_path[3 * lane +: 3] <= done_path[2:0];
          round_low[14 * lane +: 14] <= {1'b0, acc_upper[13:1]} + {13'd0, acc_upper[0]};
          round_top[12 * lane +: 12] <= acc_upper[25:14];
        end
        if (round_half[lane]) begin
          round_value[26 * lane +: 26] <= {high_part, low_part[12:0]};
        end
      end
    end
  end
endgenerate

// LMS RESULTS
// Only accumulator bits 47:18 reach the estimate.
generate
  for (channel = 0; channel < 4; channel = channel + 1) begin : g_lms_result
    localparam integer SOURCE = channel % LANES;
    localparam integer PASS = channel / LANES;
    localparam [3:0] TAG = {2'b10, PASS[1:0]};
    assign lms_sum[30 * channel +: 30] = lane_acc[48 * SOURCE + 18 +: 30];
    assign lms_sum_valid[channel] = lane_done[SOURCE] & (lane_tag[4 * SOURCE +: 4] == TAG);
    assign lms_step[channel] = lms_on & (lms_pass == PASS[1:0]);
  end
endgenerate

// OUTPUT ROUNDING
// Path p comes from lane p mod LANES in pass p / LANES.
wire word_clk;

dre_clock_gate u_word_gate (
  .clk(clk),
  .enable(dp_clear | frame_go | (|round_valid) | (|clip_hit) | ~rst_sync_n),
  .test_enable(test_mode),
  .gated_clk(word_clk)
);

generate
  for (channel = 0; channel < 8; channel = channel + 1) begin : g_fir_word
    localparam integer SOURCE = channel % LANES;
    localparam [2:0] PATH = channel;
    reg [23:0] word;
    wire       arrive = round_valid[SOURCE] & (round_path[3 * SOURCE +: 3] == PATH);
    wire       marked = clip_hit[SOURCE] & (clip_hit_path[3 * SOURCE +: 3] == PATH);

    always @(posedge word_clk or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        word <= 24'd0;
        fir_sat[channel] <= 1'b0;
        fir_clip[channel] <= 1'b0;
      end else if (dp_clear) begin
        word <= 24'd0;
        fir_sat[channel] <= 1'b0;
        fir_clip[channel] <= 1'b0;
      end else begin
        if (arrive) begin
          word <= round_word[24 * SOURCE +: 24];
          fir_sat[channel] <= round_sat[SOURCE];
        end
        if (frame_go) begin
          fir_clip[channel] <= 1'b0;
        end else if (marked) begin
          fir_clip[channel] <= 1'b1;
        end
      end
    end

    assign fir_out[24 * channel +: 24] = word;
  end
endgenerate

always @(posedge clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    fir_done <= 1'b0;
  end else if (dp_clear) begin
    fir_done <= 1'b0;
  end else begin
    fir_done <= round_valid[0] & (round_path[2:0] == LAST_PASS_PATH);
  end
end

endmodule
