// LMS weights, tap registers, estimate and weight update of the four channels.
module dre_lms (
  input              clk,
  input              rst_sync_n,
  input              test_mode,
  input              dp_clear,
  input              frame_go,
  input              lms_en,
  input      [5:0]   lms_mu,
  input      [23:0]  lms_floor,
  input              pair_valid,
  input      [95:0]  pair_high,
  input      [95:0]  pair_low,
  input      [3:0]   frozen,
  output reg         taps_ready,
  input      [3:0]   lms_step,
  output     [95:0]  lms_weight_bus,
  output     [95:0]  lms_data_bus,
  input      [119:0] lms_sum,
  input      [3:0]   lms_sum_valid,
  output     [111:0] yhat,
  output reg         yhat_ready,
  input      [1:0]   sel_channel,
  input      [3:0]   sel_weight,
  output     [23:0]  sel_value
);

localparam [39:0] START_GAIN = 40'h50_0000_0000;
localparam [39:0] WEIGHT_MAX = 40'h7F_FFFF_FFFF;
localparam [39:0] WEIGHT_MIN = 40'h80_0000_0001;
localparam [27:0] ESTIMATE_MAX = 28'h7FF_FFFF;
localparam [27:0] ESTIMATE_MIN = 28'h800_0001;

localparam [2:0] ESTIMATE_IDLE = 3'd0;
localparam [2:0] ESTIMATE_ROUND_LOW = 3'd1;
localparam [2:0] ESTIMATE_ROUND_HIGH = 3'd2;
localparam [2:0] ESTIMATE_OFFSET_LOW = 3'd3;
localparam [2:0] ESTIMATE_OFFSET_HIGH = 3'd4;
localparam [2:0] ESTIMATE_LIMIT = 3'd5;

localparam [3:0] IDLE = 4'd0;
localparam [3:0] SELECT = 4'd1;
localparam [3:0] ERROR_LOW = 4'd2;
localparam [3:0] ERROR_HIGH = 4'd3;
localparam [3:0] GATE = 4'd4;
localparam [3:0] LOAD = 4'd5;
localparam [3:0] MULTIPLY = 4'd6;
localparam [3:0] SHIFT = 4'd7;
localparam [3:0] ADD_LOW = 4'd8;
localparam [3:0] ADD_MID = 4'd9;
localparam [3:0] ADD_TOP = 4'd10;
localparam [3:0] WRITE = 4'd11;

integer c;
integer slot;

// FRAME SETTINGS
reg        adapt_on;
reg [5:0]  mu;
reg [23:0] adapt_floor;
wire       settings_clk;

dre_clock_gate u_settings_gate (
  .clk(clk),
  .enable(frame_go | dp_clear | ~rst_sync_n),
  .test_enable(test_mode),
  .gated_clk(settings_clk)
);

always @(posedge settings_clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    adapt_on <= 1'b0;
    mu <= 6'd0;
    adapt_floor <= 24'd0;
  end else if (dp_clear) begin
    adapt_on <= 1'b0;
    mu <= 6'd0;
    adapt_floor <= 24'd0;
  end else if (frame_go) begin
    adapt_on <= lms_en;
    mu <= lms_mu;
    adapt_floor <= lms_floor;
  end
end

always @(posedge clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    taps_ready <= 1'b0;
  end else begin
    taps_ready <= pair_valid & ~dp_clear;
  end
end

// SEQUENCE REGISTERS
reg [2:0]  estimate_state;
reg [1:0]  estimate_channel;
reg [3:0]  state;
reg [1:0]  channel;
reg [3:0]  term;

wire [3:0] estimate_select = 4'b0001 << estimate_channel;
wire [3:0] update_select = 4'b0001 << channel;
wire       offset_taken = (estimate_state == ESTIMATE_ROUND_LOW);
wire       update_write = (state == WRITE);

// RINGS
// Each channel keeps W[0..8] and x[0..7] in rings behind clock gates, with the
// operand of the lane pass and of the update at stage 0. Per frame the weight ring
// turns 8 times in the lane pass, once for the offset and 9 times in the update.
// A soft reset turns the start values in at the tail, which takes 9 of its cycles.
wire [39:0]  weight_new;
wire [159:0] weight_head;
wire [95:0]  tap_head;
wire [95:0]  selected_bus;

genvar ch;
genvar k;
generate
  for (ch = 0; ch < 4; ch = ch + 1) begin : g_ring
    wire        weight_clk;
    wire        tap_clk;
    wire        update_here = update_write & update_select[ch];
    reg  [39:0] weight [0:8];
    reg  [23:0] tap [0:7];
    reg  [3:0]  weight_phase;
    reg         settle;
    wire        offset_here = offset_taken & estimate_select[ch];
    wire        weight_turn = lms_step[ch] | offset_here | update_here | settle;
    wire        tap_turn = lms_step[ch] | (update_here & ~term[3]);
    wire [39:0] weight_start = (weight_phase == 4'd4) ? START_GAIN : 40'd0;

    dre_clock_gate u_weight_gate (
      .clk(clk),
      .enable(weight_turn | dp_clear),
      .test_enable(test_mode),
      .gated_clk(weight_clk)
    );

    dre_clock_gate u_tap_gate (
      .clk(clk),
      .enable(tap_turn | pair_valid | dp_clear),
      .test_enable(test_mode),
      .gated_clk(tap_clk)
    );

    // The start values keep turning in after the clear until W[0] is at stage 0.
    always @(posedge clk or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        settle <= 1'b0;
      end else begin
        settle <= dp_clear | (settle & (weight_phase != 4'd8));
      end
    end

    for (k = 0; k < 8; k = k + 1) begin : g_weight
      always @(posedge weight_clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
          weight[k] <= 40'd0;
        end else begin
          weight[k] <= weight[k + 1];
        end
      end
    end

    always @(posedge weight_clk or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        weight[8] <= 40'd0;
        weight_phase <= 4'd0;
      end else begin
        if (dp_clear | settle) begin
          weight[8] <= weight_start;
        end else if (update_here) begin
          weight[8] <= weight_new;
        end else begin
          weight[8] <= weight[0];
        end
        weight_phase <= (weight_phase == 4'd8) ? 4'd0 : (weight_phase + 4'd1);
      end
    end

    for (k = 0; k < 8; k = k + 1) begin : g_tap
      always @(posedge tap_clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
          tap[k] <= 24'd0;
        end else if (dp_clear | pair_valid) begin
          tap[k] <= (k == 0) ? (pair_low[24 * ch +: 24] & {24{~dp_clear}}) : tap[(k + 7) % 8];
        end else begin
          tap[k] <= tap[(k + 1) % 8];
        end
      end
    end

    assign weight_head[40 * ch +: 40] = weight[0];
    assign tap_head[24 * ch +: 24] = tap[0];
    assign lms_weight_bus[24 * ch +: 24] = weight[0][39:16];
    assign lms_data_bus[24 * ch +: 24] = tap[0];

    // STATUS
    // W[k] sits at stage (k - phase) mod 9 of its ring.
    wire [4:0] stage_wide = {1'b0, sel_weight} + 5'd9 - {1'b0, weight_phase};
    wire [3:0] stage = (stage_wide >= 5'd9) ? (stage_wide[3:0] - 4'd9) : stage_wide[3:0];

    assign selected_bus[24 * ch +: 24] = weight[stage][39:16];
  end
endgenerate

wire [23:0] sel_word = selected_bus[24 * sel_channel +: 24];

assign sel_value = (sel_weight <= 4'd8) ? sel_word : 24'd0;

// LANE SUMS
// Accumulator bits 47:18 of each channel, kept until the estimate takes them.
reg [119:0] sum_hold;
wire        lane_sum_clk;

dre_clock_gate u_lane_sum_gate (
  .clk(clk),
  .enable((|lms_sum_valid) | ~rst_sync_n),
  .test_enable(test_mode),
  .gated_clk(lane_sum_clk)
);

generate
  for (ch = 0; ch < 4; ch = ch + 1) begin : g_sum
    always @(posedge lane_sum_clk or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        sum_hold[30 * ch +: 30] <= 30'd0;
      end else if (lms_sum_valid[ch]) begin
        sum_hold[30 * ch +: 30] <= lms_sum[30 * ch +: 30];
      end
    end
  end
endgenerate

// ESTIMATE
// yhat = sat_28(((acc + 2^18) >>> 19) + w[8]), one channel at a time once channel 3,
// always in the last lane pass, has its sum. Each wide add takes two cycles.
reg  [111:0] estimate;
reg  [23:0]  offset;
reg  [15:0]  estimate_low;
reg  [30:0]  estimate_sum;
reg  [29:0]  rounded;

reg  [29:0]  held_sum;
reg  [23:0]  offset_head;

always @(*) begin
  held_sum = sum_hold[29:0];
  offset_head = weight_head[39:16];
  for (c = 1; c < 4; c = c + 1) begin
    if (estimate_channel == c[1:0]) begin
      held_sum = sum_hold[30 * c +: 30];
      offset_head = weight_head[40 * c + 16 +: 24];
    end
  end
end

wire [15:0] round_low = {1'b0, held_sum[15:1]} + {15'd0, held_sum[0]};
wire [14:0] round_high = {held_sum[29], held_sum[29:16]} + {14'd0, estimate_low[15]};
wire [15:0] offset_low = {1'b0, rounded[14:0]} + {1'b0, offset[14:0]};
wire [15:0] offset_high = {rounded[29], rounded[29:15]} + {{7{offset[23]}}, offset[23:15]} + {15'd0, estimate_low[15]};
wire        estimate_over = ~estimate_sum[30] & (|estimate_sum[29:27]);
wire        estimate_under = estimate_sum[30] & (~&estimate_sum[29:27] | ~|estimate_sum[26:0]);
wire [27:0] estimate_limited = estimate_over ? ESTIMATE_MAX : estimate_under ? ESTIMATE_MIN : estimate_sum[27:0];

// Sequencer
always @(posedge clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    estimate_state <= ESTIMATE_IDLE;
    estimate_channel <= 2'd0;
    yhat_ready <= 1'b0;
  end else if (dp_clear) begin
    estimate_state <= ESTIMATE_IDLE;
    estimate_channel <= 2'd0;
    yhat_ready <= 1'b0;
  end else begin
    yhat_ready <= 1'b0;
    case (estimate_state)
      ESTIMATE_IDLE: begin
        estimate_channel <= 2'd0;
        if (lms_sum_valid[3]) begin
          estimate_state <= ESTIMATE_ROUND_LOW;
        end
      end
      ESTIMATE_ROUND_LOW: begin
        estimate_state <= ESTIMATE_ROUND_HIGH;
      end
      ESTIMATE_ROUND_HIGH: begin
        estimate_state <= ESTIMATE_OFFSET_LOW;
      end
      ESTIMATE_OFFSET_LOW: begin
        estimate_state <= ESTIMATE_OFFSET_HIGH;
      end
      ESTIMATE_OFFSET_HIGH: begin
        estimate_state <= ESTIMATE_LIMIT;
      end
      default: begin
        estimate_channel <= estimate_channel + 2'd1;
        if (estimate_channel == 2'd3) begin
          yhat_ready <= 1'b1;
          estimate_state <= ESTIMATE_IDLE;
        end else begin
          estimate_state <= ESTIMATE_ROUND_LOW;
        end
      end
    endcase
  end
end

// Datapath
wire estimate_clk;

dre_clock_gate u_estimate_gate (
  .clk(clk),
  .enable((estimate_state != ESTIMATE_IDLE) | dp_clear | ~rst_sync_n),
  .test_enable(test_mode),
  .gated_clk(estimate_clk)
);

always @(posedge estimate_clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    estimate <= 112'd0;
    offset <= 24'd0;
    estimate_low <= 16'd0;
    estimate_sum <= 31'd0;
    rounded <= 30'd0;
  end else if (dp_clear) begin
    estimate <= 112'd0;
    offset <= 24'd0;
    estimate_low <= 16'd0;
    estimate_sum <= 31'd0;
    rounded <= 30'd0;
  end else begin
    case (estimate_state)
      ESTIMATE_IDLE: ;
      ESTIMATE_ROUND_LOW: begin
        estimate_low <= round_low;
        offset <= offset_head;
      end
      ESTIMATE_ROUND_HIGH: begin
        rounded <= {round_high, estimate_low[14:0]};
      end
      ESTIMATE_OFFSET_LOW: begin
        estimate_low <= offset_low;
      end
      ESTIMATE_OFFSET_HIGH: begin
        estimate_sum <= {offset_high, estimate_low[14:0]};
      end
      default: begin
        // The word goes to its channel through a decode. Yosys turns a write at a
        // variable offset into a shift by a negative amount, and its Verilog form of
        // that shift loses the write in Verilator.
        for (slot = 0; slot < 4; slot = slot + 1) begin
          if (estimate_channel == slot[1:0]) begin
            estimate[28 * slot +: 28] <= estimate_limited;
          end
        end
      end
    endcase
  end
end

assign yhat = estimate;

// UPDATE OPERANDS
reg  [39:0] old_weight;
reg  [23:0] head_tap;
reg  [23:0] high_word;
reg  [27:0] estimate_word;

always @(*) begin
  old_weight = weight_head[39:0];
  head_tap = tap_head[23:0];
  high_word = pair_high[23:0];
  estimate_word = estimate[27:0];
  for (c = 1; c < 4; c = c + 1) begin
    if (channel == c[1:0]) begin
      old_weight = weight_head[40 * c +: 40];
      head_tap = tap_head[24 * c +: 24];
      high_word = pair_high[24 * c +: 24];
      estimate_word = estimate[28 * c +: 28];
    end
  end
end

// UPDATE SEQUENCE
// err = sat_28(xh - yhat), then W[k] += rnd(err x x[k], mu) for k = 0..7 and
// W[8] += rnd(err x 2^19, mu). Adds wider than 20 bits are split over cycles.
reg  [23:0] high_hold;
reg  [27:0] estimate_hold;
reg  [23:0] tap_hold;
reg  [39:0] weight_hold;
reg  [27:0] error;
reg  [14:0] error_low;
reg  [23:0] magnitude;
reg         adapt;
reg  [3:0]  step;
reg         step_high;
reg  [29:0] upper;
reg  [23:0] lower;
reg         lower_extra;
reg  [15:0] partial_low;
reg  [53:0] shifted;
reg         round_bit;
reg  [20:0] sum_low;
reg  [20:0] sum_mid;
reg  [14:0] sum_top;

wire [28:0] high_wide = {{5{high_hold[23]}}, high_hold};
wire [28:0] estimate_inverse = ~{estimate_hold[27], estimate_hold};
wire [14:0] difference_low = {1'b0, high_wide[13:0]} + {1'b0, estimate_inverse[13:0]} + 15'd1;
wire [14:0] difference_high = high_wide[28:14] + estimate_inverse[28:14] + {14'd0, error_low[14]};
wire [28:0] difference = {difference_high, error_low[13:0]};
wire        error_over = ~difference[28] & difference[27];
wire        error_under = difference[28] & (~difference[27] | ~|difference[26:0]);
wire [23:0] head_magnitude = tap_hold[23] ? (24'd0 - tap_hold) : tap_hold;

// Sequencer
always @(posedge clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    state <= IDLE;
    channel <= 2'd0;
    term <= 4'd0;
  end else if (dp_clear) begin
    state <= IDLE;
    channel <= 2'd0;
    term <= 4'd0;
  end else begin
    case (state)
      IDLE: begin
        channel <= 2'd0;
        if (yhat_ready) begin
          state <= SELECT;
        end
      end
      SELECT: begin
        state <= ERROR_LOW;
      end
      ERROR_LOW: begin
        term <= 4'd0;
        state <= ERROR_HIGH;
      end
      ERROR_HIGH: begin
        state <= GATE;
      end
      GATE: begin
        state <= LOAD;
      end
      LOAD: begin
        state <= (term == 4'd8) ? SHIFT : MULTIPLY;
      end
      MULTIPLY: begin
        if ((step == 4'd11) & step_high) begin
          state <= SHIFT;
        end
      end
      SHIFT: begin
        state <= ADD_LOW;
      end
      ADD_LOW: begin
        state <= ADD_MID;
      end
      ADD_MID: begin
        state <= ADD_TOP;
      end
      ADD_TOP: begin
        state <= WRITE;
      end
      default: begin
        if (term == 4'd8) begin
          channel <= channel + 2'd1;
          state <= (channel == 2'd3) ? IDLE : SELECT;
        end else begin
          term <= term + 4'd1;
          state <= LOAD;
        end
      end
    endcase
  end
end

// Error and gate operands
wire operand_clk;

dre_clock_gate u_operand_gate (
  .clk(clk),
  .enable((state == SELECT) | (state == ERROR_LOW) | (state == ERROR_HIGH) | (state == GATE) | dp_clear | ~rst_sync_n),
  .test_enable(test_mode),
  .gated_clk(operand_clk)
);

always @(posedge operand_clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    high_hold <= 24'd0;
    estimate_hold <= 28'd0;
    tap_hold <= 24'd0;
    error <= 28'd0;
    error_low <= 15'd0;
    magnitude <= 24'd0;
    adapt <= 1'b0;
  end else if (dp_clear) begin
    high_hold <= 24'd0;
    estimate_hold <= 28'd0;
    tap_hold <= 24'd0;
    error <= 28'd0;
    error_low <= 15'd0;
    magnitude <= 24'd0;
    adapt <= 1'b0;
  end else begin
    case (state)
      SELECT: begin
        high_hold <= high_word;
        estimate_hold <= estimate_word;
        tap_hold <= head_tap;
      end
      ERROR_LOW: begin
        error_low <= difference_low;
        magnitude <= head_magnitude;
      end
      ERROR_HIGH: begin
        if (error_over) begin
          error <= ESTIMATE_MAX;
        end else if (error_under) begin
          error <= ESTIMATE_MIN;
        end else begin
          error <= difference[27:0];
        end
      end
      GATE: begin
        adapt <= adapt_on & ~frozen[channel] & (magnitude >= adapt_floor);
      end
    endcase
  end
end

// UPDATE MULTIPLIER
// Radix-4 Booth on the tap, two multiplier bits a step and each step in two halves.
// A negative digit adds the inverted multiple and a carry in.
wire [29:0] multiplicand = {{2{error[27]}}, error};
wire        pick_one = lower[0] ^ lower_extra;
wire        pick_two = (lower[1] & ~lower[0] & ~lower_extra) | (~lower[1] & lower[0] & lower_extra);
wire        negative = lower[1];
wire [29:0] multiple = ({30{pick_one}} & multiplicand) | ({30{pick_two}} & {multiplicand[28:0], 1'b0});
wire [29:0] addend = multiple ^ {30{negative}};
wire [15:0] step_low = {1'b0, upper[14:0]} + {1'b0, addend[14:0]} + {15'd0, negative};
wire [14:0] step_high_sum = upper[29:15] + addend[29:15] + {14'd0, partial_low[15]};
wire [29:0] partial = {step_high_sum, partial_low[14:0]};

// Step count
always @(posedge clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    step <= 4'd0;
    step_high <= 1'b0;
  end else if (dp_clear) begin
    step <= 4'd0;
    step_high <= 1'b0;
  end else if (state == LOAD) begin
    step <= 4'd0;
    step_high <= 1'b0;
  end else if (state == MULTIPLY) begin
    step_high <= ~step_high;
    if (step_high) begin
      step <= step + 4'd1;
    end
  end
end

// Product, on the second half of each step
wire product_clk;

dre_clock_gate u_product_gate (
  .clk(clk),
  .enable((state == LOAD) | ((state == MULTIPLY) & step_high) | dp_clear | ~rst_sync_n),
  .test_enable(test_mode),
  .gated_clk(product_clk)
);

always @(posedge product_clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    upper <= 30'd0;
    lower <= 24'd0;
    lower_extra <= 1'b0;
  end else if (dp_clear) begin
    upper <= 30'd0;
    lower <= 24'd0;
    lower_extra <= 1'b0;
  end else if (state == LOAD) begin
    upper <= 30'd0;
    lower <= head_tap;
    lower_extra <= 1'b0;
  end else if (state == MULTIPLY) begin
    if (step_high) begin
      upper <= {{2{partial[29]}}, partial[29:2]};
      lower <= {partial[1:0], lower[23:2]};
      lower_extra <= lower[1];
    end
  end
end

// Low half, on the first half of each step
wire partial_clk;

dre_clock_gate u_partial_gate (
  .clk(clk),
  .enable(((state == MULTIPLY) & ~step_high) | dp_clear | ~rst_sync_n),
  .test_enable(test_mode),
  .gated_clk(partial_clk)
);

always @(posedge partial_clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    partial_low <= 16'd0;
  end else if (dp_clear) begin
    partial_low <= 16'd0;
  end else if (state == MULTIPLY) begin
    if (!step_high) begin
      partial_low <= step_low;
    end
  end
end

// The offset weight takes err x 2^19 in place of a product.
wire [53:0] product = (term == 4'd8) ? {{7{error[27]}}, error, 19'd0} : {upper, lower};

// ROUNDING SHIFT
// rnd(v, mu) = (v >>> mu) + v[mu - 1], both taken from 2v >>> mu.
wire [54:0] doubled_shift = $signed({product, 1'b0}) >>> mu;
wire        shift_clk;

dre_clock_gate u_shift_gate (
  .clk(clk),
  .enable((state == SHIFT) | ~rst_sync_n),
  .test_enable(test_mode),
  .gated_clk(shift_clk)
);

always @(posedge shift_clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    shifted <= 54'd0;
    round_bit <= 1'b0;
    weight_hold <= 40'd0;
  end else if (state == SHIFT) begin
    shifted <= doubled_shift[54:1];
    round_bit <= doubled_shift[0];
    weight_hold <= old_weight;
  end
end

// WEIGHT ADD
wire [54:0] sum = {sum_top, sum_mid[19:0], sum_low[19:0]};
wire        weight_over = ~sum[54] & (|sum[53:39]);
wire        weight_under = sum[54] & (~&sum[53:39] | ~|sum[38:0]);
wire        add_clk;

dre_clock_gate u_add_gate (
  .clk(clk),
  .enable((state == ADD_LOW) | (state == ADD_MID) | (state == ADD_TOP) | ~rst_sync_n),
  .test_enable(test_mode),
  .gated_clk(add_clk)
);

always @(posedge add_clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    sum_low <= 21'd0;
    sum_mid <= 21'd0;
    sum_top <= 15'd0;
  end else begin
    if (state == ADD_LOW) begin
      sum_low <= {1'b0, weight_hold[19:0]} + {1'b0, shifted[19:0]} + {20'd0, round_bit};
    end
    if (state == ADD_MID) begin
      sum_mid <= {1'b0, weight_hold[39:20]} + {1'b0, shifted[39:20]} + {20'd0, sum_low[20]};
    end
    if (state == ADD_TOP) begin
      sum_top <= {15{weight_hold[39]}} + {shifted[53], shifted[53:40]} + {14'd0, sum_mid[20]};
    end
  end
end

assign weight_new = ~adapt ? weight_hold :
                    weight_over ? WEIGHT_MAX :
                    weight_under ? WEIGHT_MIN :
                    sum[39:0];

endmodule
