// Register file with the coefficient port and the BIST controls.
module dre_regs (
  input             clk,
  input             rst_sync_n,
  input             test_mode,
  input             wr_valid,
  input      [6:0]  wr_addr,
  input      [23:0] wr_data,
  input             rd_valid,
  input      [6:0]  rd_addr,
  output reg [23:0] rd_data,
  output reg        soft_reset,
  output reg        coef_set,
  output reg        lms_en,
  output reg [7:0]  look_len,
  output reg [2:0]  ramp,
  output reg [5:0]  lms_mu,
  output reg [23:0] lms_floor,
  output reg [23:0] clip_level,
  output reg [7:0]  afe_enable_setting,
  output reg        afe_reset_setting,
  output reg [1:0]  lms_sel_channel,
  output reg [3:0]  lms_sel_weight,
  output reg        bist_start,
  input             running,
  input             bist_busy,
  input             bist_done,
  input      [8:0]  bist_fail,
  input      [8:0]  bist_done_each,
  input             active_set,
  input      [7:0]  l_effective,
  input      [2:0]  ramp_effective,
  input      [23:0] lms_weight,
  input             coef_refused,
  output reg        coef_wr_req,
  output reg [7:0]  coef_wr_addr,
  output reg [23:0] coef_wr_data,
  input             coef_wr_done,
  output reg        coef_rd_req,
  output reg [7:0]  coef_rd_addr,
  input             coef_rd_grant,
  input             coef_rd_done,
  input      [23:0] coef_rd_data
);

localparam ADDR_ID = 7'h00;
localparam ADDR_CTRL = 7'h01;
localparam ADDR_LOOK_LEN = 7'h02;
localparam ADDR_RAMP = 7'h03;
localparam ADDR_LMS_MU = 7'h04;
localparam ADDR_LMS_FLOOR = 7'h05;
localparam ADDR_CLIP_LEVEL = 7'h06;
localparam ADDR_AFE_CTRL = 7'h07;
localparam ADDR_STATUS = 7'h08;
localparam ADDR_BIST_RESULT = 7'h09;
localparam ADDR_COEF_ADDR = 7'h0A;
localparam ADDR_COEF_DATA = 7'h0B;
localparam ADDR_LMS_SEL = 7'h0C;
localparam ADDR_LMS_WEIGHT = 7'h0D;
localparam ADDR_SCRATCH = 7'h0E;

localparam CHIP_ID = 24'h0D4E01;

// WRITE DECODE
wire write_ctrl = wr_valid && (wr_addr == ADDR_CTRL);
wire write_status = wr_valid && (wr_addr == ADDR_STATUS);
wire write_coef_addr = wr_valid && (wr_addr == ADDR_COEF_ADDR);
wire write_coef_data = wr_valid && (wr_addr == ADDR_COEF_DATA);
wire bist_accept = write_ctrl && wr_data[3] && !bist_busy;

// SETTINGS
reg [23:0] scratch;
wire       setting_clk;

always @(posedge clk or negedge rst_sync_n) begin
  if (!rst_sync_n)
    bist_start <= 1'b0;
  else
    bist_start <= bist_accept;
end

dre_clock_gate u_setting_gate (
  .clk(clk),
  .enable(wr_valid | ~rst_sync_n),
  .test_enable(test_mode),
  .gated_clk(setting_clk)
);

always @(posedge setting_clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    soft_reset <= 1'b1;
    coef_set <= 1'b0;
    lms_en <= 1'b1;
    look_len <= 8'd128;
    ramp <= 3'd4;
    lms_mu <= 6'd16;
    lms_floor <= 24'h000400;
    clip_level <= 24'h700000;
    afe_enable_setting <= 8'd0;
    afe_reset_setting <= 1'b1;
    lms_sel_channel <= 2'd0;
    lms_sel_weight <= 4'd0;
    scratch <= 24'd0;
  end else begin
    // BIST start sets the soft reset, which stays set while BIST runs
    if (write_ctrl) begin
      soft_reset <= wr_data[0] | wr_data[3] | bist_busy;
      coef_set <= wr_data[1];
      lms_en <= wr_data[2];
    end

    if (wr_valid) begin
      case (wr_addr)
        ADDR_LOOK_LEN: look_len <= wr_data[7:0];
        ADDR_RAMP: ramp <= wr_data[2:0];
        ADDR_LMS_MU: lms_mu <= wr_data[5:0];
        ADDR_LMS_FLOOR: lms_floor <= wr_data;
        ADDR_CLIP_LEVEL: clip_level <= wr_data;
        ADDR_AFE_CTRL: begin
          afe_enable_setting <= wr_data[7:0];
          afe_reset_setting <= wr_data[8];
        end
        ADDR_LMS_SEL: begin
          lms_sel_channel <= wr_data[1:0];
          lms_sel_weight <= wr_data[7:4];
        end
        ADDR_SCRATCH: scratch <= wr_data;
        default: ;
      endcase
    end
  end
end

// COEFFICIENT WRITES
// A write during BIST is refused here without a request to dre_fir.
reg [7:0] coef_addr;
reg       coef_err;
wire      word_clk;

wire refuse_now = write_coef_data && bist_busy && !coef_wr_req;
wire coef_advance = coef_wr_done || refuse_now;

wire coef_wr_take = write_coef_data && !coef_wr_req && !bist_busy;

always @(posedge clk or negedge rst_sync_n) begin
  if (!rst_sync_n)
    coef_wr_req <= 1'b0;
  else if (coef_wr_take)
    coef_wr_req <= 1'b1;
  else if (coef_wr_done)
    coef_wr_req <= 1'b0;
end

always @(posedge word_clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    coef_wr_addr <= 8'd0;
    coef_wr_data <= 24'd0;
  end else if (coef_wr_take) begin
    coef_wr_addr <= coef_addr;
    coef_wr_data <= wr_data;
  end
end

always @(posedge clk or negedge rst_sync_n) begin
  if (!rst_sync_n)
    coef_err <= 1'b0;
  else if (coef_refused || refuse_now)
    coef_err <= 1'b1;
  else if (write_status && wr_data[3])
    coef_err <= 1'b0;
end

// COEF_DATA READ SEQUENCE
// The slave asks for each read word while it still shifts out the one
// before, so a COEF_DATA read brings requests for words 0, 1, 2 and so on,
// and request w (w >= 2) marks word w - 2 complete. COEF_ADDR therefore
// moves on from the third request of a sequence, and the word after it is
// fetched ahead. A request to any other address ends the sequence, and every
// transfer opens with one.
localparam STEP_FIRST = 2'd0;
localparam STEP_SECOND = 2'd1;
localparam STEP_FOLLOW = 2'd2;

reg [1:0] read_step;
reg       next_wanted;

wire read_coef_data = rd_valid && (rd_addr == ADDR_COEF_DATA);
wire sequence_end = wr_valid || (rd_valid && !read_coef_data);
wire coef_commit = read_coef_data && (read_step == STEP_FOLLOW);

always @(posedge clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    read_step <= STEP_FIRST;
    next_wanted <= 1'b0;
  end else if (sequence_end) begin
    read_step <= STEP_FIRST;
    next_wanted <= 1'b0;
  end else if (read_coef_data) begin
    next_wanted <= 1'b1;
    if (read_step == STEP_FIRST)
      read_step <= STEP_SECOND;
    else
      read_step <= STEP_FOLLOW;
  end
end

always @(posedge clk or negedge rst_sync_n) begin
  if (!rst_sync_n)
    coef_addr <= 8'd0;
  else if (write_coef_addr)
    coef_addr <= wr_data[7:0];
  else if (coef_advance || coef_commit)
    coef_addr <= coef_addr + 8'd1;
end

// COEFFICIENT FETCH
// A fetch can still be pending when a write arrives. dre_fir must serve the
// write first, or a 20 MHz write burst can overrun the held word.
// A fetch request waits until dre_fir grants it a coef cycle. When COEF_ADDR
// changes before the grant, the request is withdrawn, so that the fetch of
// the new address takes the next free cycle. A fetch granted before the
// change is discarded when its word returns.
reg        bist_busy_q;
reg        fetch_to_next;
reg        fetch_flight;  // granted, word not yet returned
reg        fetch_discard; // the granted fetch is for an old address
reg [23:0] current_word;  // word at COEF_ADDR
reg        current_valid;
reg [23:0] next_word;     // word at COEF_ADDR + 1
reg        next_valid;

wire bist_finished = bist_busy_q && !bist_busy;
wire coef_invalidate = write_coef_addr || coef_advance || bist_finished;
wire fetch_kill = coef_invalidate || coef_commit;
wire fetch_live = fetch_flight && !fetch_discard;
wire fetch_idle = !coef_rd_req && !fetch_live && !coef_wr_req && !write_coef_data && !bist_busy && !fetch_kill;
wire fetch_current = fetch_idle && !current_valid;
wire fetch_next = fetch_idle && current_valid && next_wanted && !next_valid;
wire fetch_store = coef_rd_done && !fetch_discard && !fetch_kill;

always @(posedge clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    bist_busy_q <= 1'b0;
    coef_rd_req <= 1'b0;
    coef_rd_addr <= 8'd0;
    fetch_to_next <= 1'b0;
    fetch_flight <= 1'b0;
    fetch_discard <= 1'b0;
  end else begin
    bist_busy_q <= bist_busy;

    if (fetch_current || fetch_next) begin
      coef_rd_req <= 1'b1;
      coef_rd_addr <= fetch_next ? coef_addr + 8'd1 : coef_addr;
      fetch_to_next <= fetch_next;
    end else if (coef_rd_grant || fetch_kill) begin
      coef_rd_req <= 1'b0;
    end

    // dre_fir grants no fetch while one is in flight.
    if (coef_rd_grant) begin
      fetch_flight <= 1'b1;
      fetch_discard <= fetch_kill;
    end else if (coef_rd_done) begin
      fetch_flight <= 1'b0;
      fetch_discard <= 1'b0;
    end else if (fetch_flight && fetch_kill) begin
      fetch_discard <= 1'b1;
    end
  end
end

always @(posedge clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    current_valid <= 1'b0;
    next_valid <= 1'b0;
  end else if (coef_invalidate) begin
    current_valid <= 1'b0;
    next_valid <= 1'b0;
  end else if (coef_commit) begin
    current_valid <= next_valid;
    next_valid <= 1'b0;
  end else if (fetch_store) begin
    if (fetch_to_next)
      next_valid <= 1'b1;
    else
      current_valid <= 1'b1;
  end
end

always @(posedge word_clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    current_word <= 24'd0;
    next_word <= 24'd0;
  end else if (!coef_invalidate) begin
    if (coef_commit)
      current_word <= next_word;
    else if (fetch_store && fetch_to_next)
      next_word <= coef_rd_data;
    else if (fetch_store)
      current_word <= coef_rd_data;
  end
end

// READ ANSWER
reg [23:0] read_value;
reg        answer_pending;
reg        answer_from_next;

wire        answer_ready = answer_from_next ? next_valid : current_valid;
wire [23:0] answer_word = answer_from_next ? next_word : current_word;

always @(*) begin
  case (rd_addr)
    ADDR_ID: read_value = CHIP_ID;
    ADDR_CTRL: read_value = {21'd0, lms_en, coef_set, soft_reset};
    ADDR_LOOK_LEN: read_value = {16'd0, look_len};
    ADDR_RAMP: read_value = {21'd0, ramp};
    ADDR_LMS_MU: read_value = {18'd0, lms_mu};
    ADDR_LMS_FLOOR: read_value = lms_floor;
    ADDR_CLIP_LEVEL: read_value = clip_level;
    ADDR_AFE_CTRL: read_value = {15'd0, afe_reset_setting, afe_enable_setting};
    ADDR_STATUS: read_value = {8'd0, ramp_effective, l_effective, active_set, coef_err, bist_done, bist_busy, running};
    ADDR_BIST_RESULT: read_value = {6'd0, bist_done_each, bist_fail};
    ADDR_COEF_ADDR: read_value = {16'd0, coef_addr};
    ADDR_LMS_SEL: read_value = {16'd0, lms_sel_weight, 2'd0, lms_sel_channel};
    ADDR_LMS_WEIGHT: read_value = lms_weight;
    ADDR_SCRATCH: read_value = scratch;
    default: read_value = 24'd0;
  endcase
end

always @(posedge clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    answer_pending <= 1'b0;
    answer_from_next <= 1'b0;
  end else if (read_coef_data) begin
    answer_pending <= 1'b1;
    answer_from_next <= (read_step != STEP_FIRST);
  end else if (rd_valid) begin
    answer_pending <= 1'b0;
  end else if (answer_pending && answer_ready) begin
    answer_pending <= 1'b0;
  end
end

always @(posedge word_clk or negedge rst_sync_n) begin
  if (!rst_sync_n)
    rd_data <= 24'd0;
  else if (rd_valid && !read_coef_data)
    rd_data <= read_value;
  else if (!rd_valid && answer_pending && answer_ready)
    rd_data <= answer_word;
end

// WORD REGISTERS
// Held coefficient words, the write request words and the read answer load
// only on these events, so they share one clock gate.
dre_clock_gate u_word_gate (
  .clk(clk),
  .enable(write_coef_data | coef_commit | fetch_store | rd_valid | answer_pending | ~rst_sync_n),
  .test_enable(test_mode),
  .gated_clk(word_clk)
);

endmodule
