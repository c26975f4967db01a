// Blend factor and crossfade from the high-gain path to the LMS estimate.
module dre_crossfade (
  input              clk,
  input              rst_sync_n,
  input              test_mode,
  input              dp_clear,
  input              start,
  input      [3:0]   target,
  input      [2:0]   ramp_exponent,
  input      [95:0]  pair_high,
  input      [111:0] yhat,
  output     [111:0] blend_out,
  output     [3:0]   blend_idle
);

localparam [15:0] FULL = 16'd32768;
localparam [27:0] OUT_MAX = 28'h7FF_FFFF;
localparam [27:0] OUT_MIN = 28'h800_0001;

localparam [3:0] IDLE = 4'd0;
localparam [3:0] SELECT = 4'd1;
localparam [3:0] PREPARE_LOW = 4'd2;
localparam [3:0] PREPARE_HIGH = 4'd3;
localparam [3:0] MULTIPLY = 4'd4;
localparam [3:0] ROUND_LOW = 4'd5;
localparam [3:0] ROUND_HIGH = 4'd6;
localparam [3:0] ADD_LOW = 4'd7;
localparam [3:0] ADD_HIGH = 4'd8;
localparam [3:0] WRITE = 4'd9;

integer c;

reg [3:0]  state;
reg [1:0]  channel;
reg [3:0]  step_count;
reg        step_high;
reg [15:0] factor [0:3];
reg [27:0] result [0:3];
reg [15:0] factor_next;
reg [27:0] difference;
reg [28:0] upper;
reg [15:0] lower;
reg [15:0] part_low;
reg [29:0] blend;
reg [30:0] total;

reg        target_now;
reg [15:0] factor_now;
reg [23:0] high_word;
reg [27:0] estimate_word;
reg [15:0] factor_select;
reg [23:0] high_select;
reg [27:0] estimate_select;

always @(*) begin
  factor_select = factor[0];
  high_select = pair_high[23:0];
  estimate_select = yhat[27:0];
  for (c = 1; c < 4; c = c + 1) begin
    if (channel == c[1:0]) begin
      factor_select = factor[c];
      high_select = pair_high[24 * c +: 24];
      estimate_select = yhat[28 * c +: 28];
    end
  end
end

// FACTOR STEP
wire [15:0] ramp_step = FULL >> ramp_exponent;
wire [16:0] factor_up = {1'b0, factor_now} + {1'b0, ramp_step};
wire [15:0] factor_down = factor_now - ramp_step;
wire [15:0] factor_rise = (factor_up[16] | (factor_up[15] & (|factor_up[14:0]))) ? FULL : factor_up[15:0];
wire [15:0] factor_fall = (factor_now > ramp_step) ? factor_down : 16'd0;
wire [15:0] factor_chosen = target_now ? factor_rise : factor_fall;

// BLEND ARITHMETIC
// d = sat_28(yhat - xh), out = sat_28(xh + ((a x d + 2^14) >>> 15)); every add over
// 16 bits takes two cycles.
wire [28:0] high_wide = {{5{high_word[23]}}, high_word};
wire [28:0] high_inverse = ~high_wide;
wire [28:0] estimate_wide = {estimate_word[27], estimate_word};
wire [14:0] gap_low = {1'b0, estimate_wide[13:0]} + {1'b0, high_inverse[13:0]} + 15'd1;
wire [14:0] gap_high = estimate_wide[28:14] + high_inverse[28:14] + {14'd0, part_low[14]};
wire [28:0] gap = {gap_high, part_low[13:0]};
wire        gap_over = ~gap[28] & gap[27];
wire        gap_under = gap[28] & (~gap[27] | ~|gap[26:0]);
wire [28:0] multiple = lower[0] ? {difference[27], difference} : 29'd0;
wire [15:0] step_low = {1'b0, upper[14:0]} + {1'b0, multiple[14:0]};
wire [13:0] step_high_sum = upper[28:15] + multiple[28:15] + {13'd0, part_low[15]};
wire [28:0] partial = {step_high_sum, part_low[14:0]};
wire [15:0] round_low = {1'b0, upper[13:0], lower[15]} + {15'd0, lower[14]};
wire [14:0] round_high = upper[28:14] + {14'd0, part_low[15]};
wire [30:0] blend_wide = {blend[29], blend};
wire [15:0] add_low = {1'b0, high_word[14:0]} + {1'b0, blend_wide[14:0]};
wire [15:0] add_high = {{7{high_word[23]}}, high_word[23:15]} + blend_wide[30:15] + {15'd0, part_low[15]};
wire        total_over = ~total[30] & (|total[29:27]);
wire        total_under = total[30] & (~&total[29:27] | ~|total[26:0]);

// CLOCK GATES
// The result gate also opens on the unused state codes above WRITE, since they
// take the WRITE branch.
wire stage_clk;
wire multiply_clk;
wire result_clk;
wire stage_turn = (state == SELECT) | (state == PREPARE_LOW) | (state == PREPARE_HIGH) |
                  (state == ROUND_HIGH) | (state == ADD_HIGH);
wire multiply_turn = (state == PREPARE_LOW) | (state == PREPARE_HIGH) | (state == MULTIPLY) |
                     (state == ROUND_LOW) | (state == ADD_LOW);
wire result_turn = (state > ADD_HIGH);

dre_clock_gate u_stage_gate (
  .clk(clk),
  .enable(stage_turn | dp_clear | ~rst_sync_n),
  .test_enable(test_mode),
  .gated_clk(stage_clk)
);

dre_clock_gate u_multiply_gate (
  .clk(clk),
  .enable(multiply_turn | dp_clear | ~rst_sync_n),
  .test_enable(test_mode),
  .gated_clk(multiply_clk)
);

dre_clock_gate u_result_gate (
  .clk(clk),
  .enable(result_turn | dp_clear | ~rst_sync_n),
  .test_enable(test_mode),
  .gated_clk(result_clk)
);

// SEQUENCER
always @(posedge clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    state <= IDLE;
    channel <= 2'd0;
    step_count <= 4'd0;
    step_high <= 1'b0;
  end else if (dp_clear) begin
    state <= IDLE;
    channel <= 2'd0;
    step_count <= 4'd0;
    step_high <= 1'b0;
  end else begin
    case (state)
      IDLE: begin
        channel <= 2'd0;
        if (start) begin
          state <= SELECT;
        end
      end
      SELECT: begin
        state <= PREPARE_LOW;
      end
      PREPARE_LOW: begin
        state <= PREPARE_HIGH;
      end
      PREPARE_HIGH: begin
        step_count <= 4'd0;
        step_high <= 1'b0;
        state <= MULTIPLY;
      end
      MULTIPLY: begin
        step_high <= ~step_high;
        if (step_high) begin
          step_count <= step_count + 4'd1;
          if (step_count == 4'd15) begin
            state <= ROUND_LOW;
          end
        end
      end
      ROUND_LOW: begin
        state <= ROUND_HIGH;
      end
      ROUND_HIGH: begin
        state <= ADD_LOW;
      end
      ADD_LOW: begin
        state <= ADD_HIGH;
      end
      ADD_HIGH: begin
        state <= WRITE;
      end
      default: begin
        channel <= channel + 2'd1;
        state <= (channel == 2'd3) ? IDLE : SELECT;
      end
    endcase
  end
end

// OPERANDS AND STAGE RESULTS
always @(posedge stage_clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    factor_next <= 16'd0;
    difference <= 28'd0;
    blend <= 30'd0;
    total <= 31'd0;
    target_now <= 1'b0;
    factor_now <= 16'd0;
    high_word <= 24'd0;
    estimate_word <= 28'd0;
  end else if (dp_clear) begin
    factor_next <= 16'd0;
    difference <= 28'd0;
    blend <= 30'd0;
    total <= 31'd0;
    target_now <= 1'b0;
    factor_now <= 16'd0;
    high_word <= 24'd0;
    estimate_word <= 28'd0;
  end else begin
    case (state)
      SELECT: begin
        target_now <= target[channel];
        factor_now <= factor_select;
        high_word <= high_select;
        estimate_word <= estimate_select;
      end
      PREPARE_LOW: begin
        factor_next <= factor_chosen;
      end
      PREPARE_HIGH: begin
        if (gap_over) begin
          difference <= OUT_MAX;
        end else if (gap_under) begin
          difference <= OUT_MIN;
        end else begin
          difference <= gap[27:0];
        end
      end
      ROUND_HIGH: begin
        blend <= {round_high, part_low[14:0]};
      end
      ADD_HIGH: begin
        total <= {add_high, part_low[14:0]};
      end
    endcase
  end
end

// MULTIPLIER
always @(posedge multiply_clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    upper <= 29'd0;
    lower <= 16'd0;
    part_low <= 16'd0;
  end else if (dp_clear) begin
    upper <= 29'd0;
    lower <= 16'd0;
    part_low <= 16'd0;
  end else begin
    case (state)
      PREPARE_LOW: begin
        part_low <= {1'b0, gap_low};
      end
      PREPARE_HIGH: begin
        lower <= factor_next;
        upper <= 29'd0;
      end
      MULTIPLY: begin
        if (step_high) begin
          upper <= {partial[28], partial[28:1]};
          lower <= {partial[0], lower[15:1]};
        end else begin
          part_low <= step_low;
        end
      end
      ROUND_LOW: begin
        part_low <= round_low;
      end
      ADD_LOW: begin
        part_low <= add_low;
      end
    endcase
  end
end

// CHANNEL WRITE
always @(posedge result_clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    for (c = 0; c < 4; c = c + 1) begin
      factor[c] <= 16'd0;
      result[c] <= 28'd0;
    end
  end else if (dp_clear) begin
    for (c = 0; c < 4; c = c + 1) begin
      factor[c] <= 16'd0;
      result[c] <= 28'd0;
    end
  end else if (state > ADD_HIGH) begin
    if (total_over) begin
      result[channel] <= OUT_MAX;
    end else if (total_under) begin
      result[channel] <= OUT_MIN;
    end else begin
      result[channel] <= total[27:0];
    end
    factor[channel] <= factor_next;
  end
end

genvar ch;
generate
  for (ch = 0; ch < 4; ch = ch + 1) begin : g_out
    assign blend_out[28 * ch +: 28] = result[ch];
    assign blend_idle[ch] = (factor[ch] == 16'd0);
  end
endgenerate

endmodule
