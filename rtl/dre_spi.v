// SPI mode 0 slave with its crossings into the main clock.
module dre_spi (
  input             spi_sclk,
  input             spi_cs_n,
  input             spi_mosi,
  output            spi_miso,
  input             clk,
  input             rst_sync_n,
  input             rst_n,
  input             test_mode,
  output reg        wr_valid,
  output reg [6:0]  wr_addr,
  output reg [23:0] wr_data,
  output reg        rd_valid,
  output reg [6:0]  rd_addr,
  input      [23:0] rd_data
);

localparam ADDR_ID = 7'h00;
localparam ADDR_COEF_DATA = 7'h0B;

localparam COMMAND = 2'd0;
localparam DUMMY = 2'd1;
localparam WORD = 2'd2;

// CLOCK AND RESETS
// The slave runs on clk in test mode, so its flops shift with the others.
// The transfer reset is released by spi_cs_n falling at least one clk period
// before the first spi_sclk edge, as the protocol requires.
// spi_cs_n high holds the transfer reset, with rst_n low too, because the
// ignore flag is set whenever rst_n is low. The flag stands in the expression
// so that the reset asserts on an event after power-up even when spi_cs_n has
// been high from the start, which an event-driven model needs.
// The crossing reset is asserted when rst_n rises and ends with rst_sync_n,
// so the toggles and their synchronizers leave the reset equal.
wire sclk;
reg  ignore;
wire transfer_rst_n = test_mode ? rst_n : ~(spi_cs_n & (rst_n | ignore));
wire crossing_rst_n = test_mode ? rst_n : (rst_sync_n | ~rst_n);

dre_clock_mux u_sclk_mux (
  .clk0    (spi_sclk),
  .clk1    (clk),
  .select  (test_mode),
  .clk_out (sclk)
);

// TRANSFER STATE
reg        started;    // an edge was seen since spi_cs_n fell
reg [1:0]  state;
reg [4:0]  bit_count;
reg        is_read;
reg [6:0]  address;
reg [22:0] shift_in;
reg [22:0] shift_out;
reg        miso_q;

wire       field_end = (state == WORD) ? (bit_count == 5'd23) : (bit_count == 5'd7);
wire       command_end = (state == COMMAND) && field_end;
wire       read_command = shift_in[6];
wire [6:0] command_address = {shift_in[5:0], spi_mosi};
wire [6:0] next_address = (address == ADDR_COEF_DATA) ? address : address + 7'd1;
wire       blocked = ignore && started;
wire       load = !blocked && is_read && (state != COMMAND) && field_end;
wire       write_end = !blocked && !is_read && (state == WORD) && field_end;
wire       read_open = !blocked && command_end && read_command;
wire       rd_request = !started || read_open || load;

always @(posedge sclk or negedge transfer_rst_n) begin
  if (!transfer_rst_n) begin
    started <= 1'b0;
    state <= COMMAND;
    bit_count <= 5'd0;
    is_read <= 1'b0;
    address <= 7'd0;
    shift_in <= 23'd0;
  end else begin
    started <= 1'b1;
    shift_in <= {shift_in[21:0], spi_mosi};

    if (field_end)
      bit_count <= 5'd0;
    else
      bit_count <= bit_count + 5'd1;

    case (state)
      COMMAND: begin
        if (field_end) begin
          is_read <= read_command;
          address <= command_address;
          state <= read_command ? DUMMY : WORD;
        end
      end
      DUMMY: begin
        if (field_end) begin
          address <= next_address;
          state <= WORD;
        end
      end
      default: begin
        if (field_end)
          address <= next_address;
      end
    endcase
  end
end

// READ DATA OUT
// rd_data is loaded as held data without a synchronizer, which relies on the
// protocol. A request goes out 8 spi_sclk periods (the dummy clocks) before
// the edge that loads its answer for word 0, and 24 periods before for every
// later word, while dre_regs answers within 40 clk cycles, or within one
// coefficient fetch for a COEF_DATA word.
always @(posedge sclk or negedge transfer_rst_n) begin
  if (!transfer_rst_n) begin
    shift_out <= 23'd0;
    miso_q <= 1'b0;
  end else if (load) begin
    shift_out <= rd_data[22:0];
    miso_q <= rd_data[23];
  end else begin
    shift_out <= {shift_out[21:0], 1'b0};
    miso_q <= !blocked && shift_out[22];
  end
end

// A transfer under way while rst_n is low runs on, so spi_miso is held low
// by the ignore flag until the next transfer is accepted.
assign spi_miso = miso_q && !ignore;

// IGNORE FLAG
// Set while rst_n is low and cleared by the first edge after a transfer
// reset, so a transfer under way when the reset ended stays without effect.
always @(posedge sclk or negedge rst_n) begin
  if (!rst_n)
    ignore <= 1'b1;
  else if (!started)
    ignore <= 1'b0;
end

// HELD REQUESTS
// Outside the transfer reset, because spi_cs_n can rise before clk has
// taken the last word. Every transfer opens with a request for ID, which
// dre_regs takes as the end of a COEF_DATA read sequence.
reg        wr_toggle;
reg        rd_toggle;
reg [6:0]  wr_hold_addr;
reg [23:0] wr_hold_data;
reg [6:0]  rd_hold_addr;

always @(posedge sclk or negedge crossing_rst_n) begin
  if (!crossing_rst_n) begin
    wr_toggle <= 1'b0;
    rd_toggle <= 1'b0;
  end else begin
    if (write_end)
      wr_toggle <= ~wr_toggle;
    if (rd_request)
      rd_toggle <= ~rd_toggle;
  end
end

always @(posedge sclk) begin
  if (write_end) begin
    wr_hold_addr <= address;
    wr_hold_data <= {shift_in, spi_mosi};
  end

  if (!started)
    rd_hold_addr <= ADDR_ID;
  else if (read_open)
    rd_hold_addr <= command_address;
  else if (load)
    rd_hold_addr <= next_address;
end

// CROSSINGS INTO CLK
// The held words rely on the protocol too. A held word changes at most once
// in 7 spi_sclk periods (24 for a write word), far longer than the three clk
// cycles the toggle takes, so it is stable when clk takes it.
wire wr_toggle_sync;
wire rd_toggle_sync;
reg  wr_toggle_seen;
reg  rd_toggle_seen;

dre_sync u_wr_sync (
  .clk   (clk),
  .rst_n (rst_sync_n),
  .d     (wr_toggle),
  .q     (wr_toggle_sync)
);

dre_sync u_rd_sync (
  .clk   (clk),
  .rst_n (rst_sync_n),
  .d     (rd_toggle),
  .q     (rd_toggle_sync)
);

wire wr_arrived = wr_toggle_sync ^ wr_toggle_seen;
wire rd_arrived = rd_toggle_sync ^ rd_toggle_seen;

always @(posedge clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    wr_toggle_seen <= 1'b0;
    rd_toggle_seen <= 1'b0;
    wr_valid <= 1'b0;
    rd_valid <= 1'b0;
    wr_addr <= 7'd0;
    wr_data <= 24'd0;
    rd_addr <= 7'd0;
  end else begin
    wr_toggle_seen <= wr_toggle_sync;
    rd_toggle_seen <= rd_toggle_sync;
    wr_valid <= wr_arrived;
    rd_valid <= rd_arrived;

    if (wr_arrived) begin
      wr_addr <= wr_hold_addr;
      wr_data <= wr_hold_data;
    end

    if (rd_arrived)
      rd_addr <= rd_hold_addr;
  end
end

endmodule
