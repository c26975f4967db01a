// March C- engines for the nine SRAMs and the write-0 clear sweep.
module dre_bist (
  input              clk,
  input              rst_sync_n,
  input              test_mode,
  input              bist_start,
  input              clear_start,
  output reg         bist_busy,
  output reg         bist_done,
  output     [8:0]   bist_fail,
  output     [8:0]   bist_done_each,
  output reg         clear_busy,
  output     [8:0]   bist_en,
  output     [8:0]   bist_men,
  output     [8:0]   bist_wen,
  output     [8:0]   bist_ren,
  output     [71:0]  bist_addr,
  output     [351:0] bist_din,
  input      [351:0] sram_dout
);
// SRAM index order is hist0..3, coef, look0..3. The packed data buses hold
// the five 32-bit words first (bits 159:0), then the four 48-bit look words.
localparam [8:0] CLEAR_SET = 9'b1_1110_1111;  // coef keeps its words

localparam IDLE = 3'd0;
localparam LEAD = 3'd1;
localparam OPEN = 3'd2;
localparam RUN = 3'd3;
localparam TAIL = 3'd4;
localparam CLOSE = 3'd5;

// SEQUENCER
// A_BIST_EN changes only with two idle cycles before and after it, counted
// at the SRAM pins, where port_open arrives one cycle late and the first
// access one cycle after go. LEAD waits four cycles so that functional
// accesses in flight when the soft reset rose have ended.
reg  [2:0] state;
reg  [1:0] gap;
reg        testing;    // March test, not a clear sweep
reg        port_open;
reg        go;
wire [8:0] finished;

wire       results_clear = bist_start && !bist_busy;
wire [8:0] members = testing ? 9'h1FF : CLEAR_SET;
wire       all_finished = &(finished | ~members);

// The engines stand still outside a test or a clear sweep, but for their
// mismatch registers, which only a compare reads, so their clocks stop then.
wire       engine_on = bist_start | bist_busy | clear_busy | (state != IDLE) | ~rst_sync_n;

always @(posedge clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    state <= IDLE;
    gap <= 2'd0;
    testing <= 1'b0;
    port_open <= 1'b0;
    go <= 1'b0;
    bist_busy <= 1'b0;
    bist_done <= 1'b0;
    clear_busy <= 1'b0;
  end else begin
    go <= 1'b0;

    if (results_clear) begin
      bist_busy <= 1'b1;
      bist_done <= 1'b0;
    end

    if (clear_start)
      clear_busy <= 1'b1;

    case (state)
      IDLE: begin
        gap <= 2'd0;
        if (bist_busy || clear_busy) begin
          testing <= bist_busy;
          state <= LEAD;
        end
      end
      LEAD: begin
        gap <= gap + 2'd1;
        if (gap == 2'd3) begin
          port_open <= 1'b1;
          gap <= 2'd0;
          state <= OPEN;
        end
      end
      OPEN: begin
        gap <= gap + 2'd1;
        if (gap == 2'd1) begin
          go <= 1'b1;
          state <= RUN;
        end
      end
      RUN: begin
        gap <= 2'd0;
        if (all_finished)
          state <= TAIL;
      end
      TAIL: begin
        port_open <= 1'b0;
        state <= CLOSE;
      end
      default: begin
        gap <= gap + 2'd1;
        if (gap == 2'd2) begin
          state <= IDLE;
          if (testing) begin
            bist_busy <= 1'b0;
            bist_done <= 1'b1;
          end else begin
            clear_busy <= 1'b0;
          end
        end
      end
    endcase
  end
end

// ENGINES
genvar s;
genvar g;

generate
  for (s = 0; s < 9; s = s + 1) begin : engine
    localparam WIDTH = (s < 5) ? 32 : 48;
    localparam BASE = (s < 5) ? 32 * s : 160 + 48 * (s - 5);
    localparam GROUPS = WIDTH / 8;

    reg              en_q;
    reg              active;
    reg  [2:0]       element;
    reg              second;     // write half of a read-write pair
    reg  [7:0]       address;
    reg              finish;
    reg              done_q;
    reg              check;
    reg              check_level;
    reg              compare;
    reg  [GROUPS-1:0] group_bad;
    reg              fail;

    wire             member = members[s];
    wire             two_ops = (element != 3'd0) && (element != 3'd5);
    wire             descending = (element == 3'd3) || (element == 3'd4);
    wire             level = (element == 3'd2) || (element == 3'd4);
    wire             address_end = descending ? (address == 8'd0) : (address == 8'd255);
    wire             element_end = address_end && (!two_ops || second);
    wire             last_element = !testing || (element == 3'd5);
    wire             reading = active && ((two_ops && !second) || (element == 3'd5));
    wire             writing = active && !reading;
    wire             engine_clk;

    dre_clock_gate u_engine_gate (
      .clk(clk),
      .enable(engine_on),
      .test_enable(test_mode),
      .gated_clk(engine_clk)
    );

    // March C-: up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)
    always @(posedge engine_clk or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        en_q <= 1'b0;
        active <= 1'b0;
        element <= 3'd0;
        second <= 1'b0;
        address <= 8'd0;
        finish <= 1'b0;
      end else begin
        en_q <= port_open && member;
        finish <= active && element_end && last_element;

        if (go && member) begin
          active <= 1'b1;
          element <= 3'd0;
          second <= 1'b0;
          address <= 8'd0;
        end else if (active) begin
          if (two_ops && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (address_end) begin
              if (last_element) begin
                active <= 1'b0;
              end else begin
                element <= element + 3'd1;
                address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
              end
            end else if (descending) begin
              address <= address - 8'd1;
            end else begin
              address <= address + 8'd1;
            end
          end
        end
      end
    end

    assign bist_en[s] = en_q;
    assign bist_men[s] = active;
    assign bist_wen[s] = writing;
    assign bist_ren[s] = reading;
    assign bist_addr[8 * s +: 8] = address;
    assign bist_din[BASE +: WIDTH] = {WIDTH{two_ops && !level}};
    assign finished[s] = finish;

    // Read data is compared in the cycle after the read. Byte-group results
    // are registered at once and qualified a cycle later, so only an XOR and
    // an OR tree follow the SRAM clock-to-output.
    wire [WIDTH-1:0]  difference = sram_dout[BASE +: WIDTH] ^ {WIDTH{check_level}};
    wire [GROUPS-1:0] group_mismatch;

    for (g = 0; g < GROUPS; g = g + 1) begin : group
      assign group_mismatch[g] = |difference[8 * g +: 8];
    end

    always @(posedge engine_clk or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        check <= 1'b0;
        check_level <= 1'b0;
        compare <= 1'b0;
        group_bad <= {GROUPS{1'b0}};
        fail <= 1'b0;
        done_q <= 1'b0;
      end else begin
        check <= reading;
        check_level <= level;
        compare <= check;
        group_bad <= group_mismatch;

        if (results_clear)
          fail <= 1'b0;
        else if (compare && (|group_bad))
          fail <= 1'b1;

        if (results_clear)
          done_q <= 1'b0;
        else if (finish && testing)
          done_q <= 1'b1;
      end
    end

    assign bist_fail[s] = fail;
    assign bist_done_each[s] = done_q;
  end
endgenerate

endmodule
