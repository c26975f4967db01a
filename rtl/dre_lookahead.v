// Look-ahead pair memories, clip marks, windows and the look-ahead settings.
module dre_lookahead (
  input              clk,
  input              rst_sync_n,
  input              test_mode,
  input              dp_clear,
  input              frame_go,
  input              first_frame,
  input      [7:0]   look_len,
  input      [2:0]   ramp,
  input      [3:0]   blend_idle,
  input              fir_done,
  input      [191:0] fir_out,
  input      [7:0]   fir_sat,
  input      [7:0]   fir_clip,
  output reg [3:0]   look_men,
  output reg [3:0]   look_wen,
  output reg [3:0]   look_ren,
  output reg [31:0]  look_addr,
  output     [191:0] look_din,
  input      [191:0] look_dout,
  output reg         pair_valid,
  output reg [95:0]  pair_high,
  output reg [95:0]  pair_low,
  output reg [3:0]   target,
  output reg [3:0]   frozen,
  output reg [3:0]   overload,
  output reg [7:0]   l_effective,
  output reg [2:0]   ramp_effective
);

localparam [7:0] L_MIN = 8'd39;
localparam [9:0] START_FLOOR = 10'h200;   // -512, far enough behind any r
localparam [8:0] AGE_FAR = 9'd511;

// Window ends relative to the output index n (G = 34, D = 4).
localparam [9:0] CIC_START = 10'd2;
localparam [9:0] CIC_END = 10'd70;
localparam [9:0] SAT_START = 10'h3E2;
localparam [9:0] SAT_END = 10'd38;

integer c;
integer b;

// REQUESTED SETTINGS
wire [7:0] l_request = (look_len < L_MIN) ? L_MIN : look_len;
wire [7:0] l_room = l_request - 8'd38;
reg  [2:0] room_log;

always @(*) begin
  room_log = 3'd0;
  for (b = 1; b < 8; b = b + 1) begin
    if (l_room[b]) begin
      room_log = b[2:0];
    end
  end
end

wire [2:0] ramp_request = (ramp < room_log) ? ramp : room_log;

// WINDOW STATE
// Window ends and the age of e_last are kept relative to the frame's output index n.
reg [3:0] valid;
reg [9:0] window_start [0:3];
reg [9:0] window_end [0:3];
reg [8:0] age [0:3];
reg [2:0] hold [0:3];

reg all_clean;
reg all_aged;

always @(*) begin
  all_clean = 1'b1;
  all_aged = 1'b1;
  for (c = 0; c < 4; c = c + 1) begin
    if (valid[c] | ~blend_idle[c]) begin
      all_clean = 1'b0;
    end
    if (age[c] <= {1'b0, l_request}) begin
      all_aged = 1'b0;
    end
  end
end

wire apply = first_frame | (all_clean & ((l_request <= l_effective) | all_aged));

// FRAME CLOCK
reg  l_changed;
reg  frame_second;
reg  [7:0] output_index;
reg  post_write;
wire frame_clk;

dre_clock_gate u_frame_gate (
  .clk(clk),
  .enable(frame_go | frame_second | post_write | dp_clear | ~rst_sync_n),
  .test_enable(test_mode),
  .gated_clk(frame_clk)
);

// FRAME START
always @(posedge clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    frame_second <= 1'b0;
  end else if (dp_clear) begin
    frame_second <= 1'b0;
  end else begin
    frame_second <= frame_go;
  end
end

always @(posedge frame_clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    l_effective <= 8'd0;
    ramp_effective <= 3'd0;
    l_changed <= 1'b0;
    output_index <= 8'hFF;
  end else if (dp_clear) begin
    l_effective <= 8'd0;
    ramp_effective <= 3'd0;
    l_changed <= 1'b0;
    output_index <= 8'hFF;
  end else begin
    if (frame_go) begin
      if (apply) begin
        l_effective <= l_request;
        ramp_effective <= ramp_request;
      end
      l_changed <= apply & ~first_frame & (l_request != l_effective);
      if (!first_frame) begin
        output_index <= output_index + 8'd1;
      end
    end
  end
end

// READ SIDE FLAGS
wire [9:0] l_negative = 10'd0 - {2'd0, l_effective};
wire [9:0] ramp_lead = ({2'd0, 8'd1 << ramp_effective}) - {2'd0, l_effective};

always @(posedge frame_clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    target <= 4'd0;
    frozen <= 4'd0;
    for (c = 0; c < 4; c = c + 1) begin
      hold[c] <= 3'd0;
    end
  end else if (dp_clear) begin
    target <= 4'd0;
    frozen <= 4'd0;
    for (c = 0; c < 4; c = c + 1) begin
      hold[c] <= 3'd0;
    end
  end else if (frame_second) begin
    for (c = 0; c < 4; c = c + 1) begin
      target[c] <= valid[c] & ($signed(window_start[c]) <= $signed(ramp_lead));
      if (valid[c] & ($signed(window_start[c]) <= $signed(l_negative))) begin
        frozen[c] <= 1'b1;
        hold[c] <= 3'd7;
      end else if (l_changed) begin
        frozen[c] <= 1'b1;
        hold[c] <= 3'd6;
      end else if (hold[c] != 3'd0) begin
        frozen[c] <= 1'b1;
        hold[c] <= hold[c] - 3'd1;
      end else begin
        frozen[c] <= 1'b0;
      end
    end
  end
end

// PAIR MEMORY PORTS
reg        post_shift;
reg [95:0] high_delay [0:3];

always @(posedge frame_clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    look_addr <= 32'd0;
  end else if (frame_second) begin
    look_addr <= {4{output_index - l_effective}};
  end else if (post_write) begin
    look_addr <= {4{output_index}};
  end
end

always @(posedge clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    look_men <= 4'd0;
    look_wen <= 4'd0;
    look_ren <= 4'd0;
  end else if (frame_second) begin
    look_men <= 4'hF;
    look_wen <= 4'h0;
    look_ren <= 4'hF;
  end else if (post_write) begin
    look_men <= 4'hF;
    look_wen <= 4'hF;
    look_ren <= 4'h0;
  end else begin
    look_men <= 4'h0;
    look_wen <= 4'h0;
    look_ren <= 4'h0;
  end
end

genvar ch;
generate
  for (ch = 0; ch < 4; ch = ch + 1) begin : g_pair_word
    assign look_din[48 * ch +: 48] = {high_delay[3][24 * ch +: 24], fir_out[24 * (ch + 4) +: 24]};
  end
endgenerate

// HIGH PATH DELAY
// It moves one cycle after the pair write has taken xh[n - D]. A soft reset
// clears it by shifting zeros in.
wire delay_clk;

dre_clock_gate u_delay_gate (
  .clk(clk),
  .enable(post_shift | dp_clear),
  .test_enable(test_mode),
  .gated_clk(delay_clk)
);

always @(posedge delay_clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    for (c = 0; c < 4; c = c + 1) begin
      high_delay[c] <= 96'd0;
    end
  end else begin
    high_delay[3] <= high_delay[2];
    high_delay[2] <= high_delay[1];
    high_delay[1] <= high_delay[0];
    high_delay[0] <= fir_out[95:0] & {96{~dp_clear}};
  end
end

// PAIR READ
// The pair registers take A_DOUT directly, behind a clock gate.
wire pair_clk;
reg  read_issued;
reg  read_returned;

dre_clock_gate u_pair_gate (
  .clk(clk),
  .enable(read_returned),
  .test_enable(test_mode),
  .gated_clk(pair_clk)
);

always @(posedge pair_clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    pair_high <= 96'd0;
    pair_low <= 96'd0;
  end else begin
    pair_high <= {look_dout[191:168], look_dout[143:120], look_dout[95:72], look_dout[47:24]};
    pair_low <= {look_dout[167:144], look_dout[119:96], look_dout[71:48], look_dout[23:0]};
  end
end

always @(posedge clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    read_issued <= 1'b0;
    read_returned <= 1'b0;
    pair_valid <= 1'b0;
  end else if (dp_clear) begin
    read_issued <= 1'b0;
    read_returned <= 1'b0;
    pair_valid <= 1'b0;
  end else begin
    read_issued <= frame_second;
    read_returned <= read_issued;
    pair_valid <= read_returned;
  end
end

// MARKS AND WINDOWS
// A CIC mark opens [n+2, n+70], a saturation mark [n-30, n+38], both together their hull.
reg [3:0] merged_valid;
reg [9:0] merged_start [0:3];
reg [9:0] merged_end [0:3];
reg       merge_done;
reg [3:0] cic_mark;
reg [3:0] sat_mark;
reg [9:0] new_start [0:3];
reg [9:0] new_end [0:3];

always @(*) begin
  for (c = 0; c < 4; c = c + 1) begin
    cic_mark[c] = fir_clip[c] | fir_clip[c + 4];
    sat_mark[c] = fir_sat[c] | fir_sat[c + 4];
    new_start[c] = sat_mark[c] ? SAT_START : CIC_START;
    new_end[c] = cic_mark[c] ? CIC_END : SAT_END;
  end
end

// WINDOW CLOCK
wire window_clk;

dre_clock_gate u_window_gate (
  .clk(clk),
  .enable(fir_done | merge_done | dp_clear | ~rst_sync_n),
  .test_enable(test_mode),
  .gated_clk(window_clk)
);

always @(posedge clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    post_write <= 1'b0;
    post_shift <= 1'b0;
    merge_done <= 1'b0;
  end else if (dp_clear) begin
    post_write <= 1'b0;
    post_shift <= 1'b0;
    merge_done <= 1'b0;
  end else begin
    post_write <= fir_done;
    post_shift <= merge_done;
    merge_done <= post_write;
  end
end

always @(posedge window_clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    merged_valid <= 4'd0;
    overload <= 4'd0;
    for (c = 0; c < 4; c = c + 1) begin
      merged_start[c] <= 10'd0;
      merged_end[c] <= 10'd0;
    end
  end else if (dp_clear) begin
    merged_valid <= 4'd0;
    overload <= 4'd0;
    for (c = 0; c < 4; c = c + 1) begin
      merged_start[c] <= 10'd0;
      merged_end[c] <= 10'd0;
    end
  end else begin
    if (fir_done) begin
      for (c = 0; c < 4; c = c + 1) begin
        overload[c] <= fir_clip[c + 4] | fir_sat[c + 4];
        if ((cic_mark[c] | sat_mark[c]) & valid[c]) begin
          merged_valid[c] <= 1'b1;
          merged_start[c] <= ($signed(new_start[c]) < $signed(window_start[c])) ? new_start[c] : window_start[c];
          merged_end[c] <= ($signed(new_end[c]) > $signed(window_end[c])) ? new_end[c] : window_end[c];
        end else if (cic_mark[c] | sat_mark[c]) begin
          merged_valid[c] <= 1'b1;
          merged_start[c] <= new_start[c];
          merged_end[c] <= new_end[c];
        end else begin
          merged_valid[c] <= valid[c];
          merged_start[c] <= window_start[c];
          merged_end[c] <= window_end[c];
        end
      end
    end
  end
end

// RETIRE AND ADVANCE
// A window retires at r = e, so e_last lies L + 1 outputs behind the next frame's n.
reg [9:0] retired_age_wide [0:3];
reg [8:0] retired_age [0:3];

always @(*) begin
  for (c = 0; c < 4; c = c + 1) begin
    retired_age_wide[c] = 10'd1 - merged_end[c];
    retired_age[c] = retired_age_wide[c][8:0];
  end
end

always @(posedge window_clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    valid <= 4'd0;
    for (c = 0; c < 4; c = c + 1) begin
      window_start[c] <= 10'd0;
      window_end[c] <= 10'd0;
      age[c] <= AGE_FAR;
    end
  end else if (dp_clear) begin
    valid <= 4'd0;
    for (c = 0; c < 4; c = c + 1) begin
      window_start[c] <= 10'd0;
      window_end[c] <= 10'd0;
      age[c] <= AGE_FAR;
    end
  end else if (merge_done) begin
    for (c = 0; c < 4; c = c + 1) begin
      if (merged_valid[c] & ($signed(merged_end[c]) <= $signed(l_negative))) begin
        valid[c] <= 1'b0;
        age[c] <= retired_age[c];
      end else begin
        valid[c] <= merged_valid[c];
        if (age[c] != AGE_FAR) begin
          age[c] <= age[c] + 9'd1;
        end
      end
      if (merged_start[c] != START_FLOOR) begin
        window_start[c] <= merged_start[c] - 10'd1;
      end
      window_end[c] <= merged_end[c] - 10'd1;
    end
  end
end

endmodule
