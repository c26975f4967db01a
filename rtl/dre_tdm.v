// TDM slot registers and serializer on the falling edge of the bit clock.
module dre_tdm (
  input              clk,
  input              bclk,
  input              rst_sync_n,
  input              boundary_rst_n,
  input              test_mode,
  input              frame_start,
  input      [10:0]  frame_count,
  input      [127:0] slot_in,
  input      [3:0]   ovl_in,
  output reg         tdm_data,
  output reg         tdm_fsync,
  output reg [3:0]   tdm_ovl
);

// SLOT REGISTERS
reg [127:0] slots;
reg [3:0]   ovl_slots;
wire        slot_clk;

dre_clock_gate u_slot_gate (
  .clk(clk),
  .enable(frame_start | ~rst_sync_n),
  .test_enable(test_mode),
  .gated_clk(slot_clk)
);

always @(posedge slot_clk or negedge rst_sync_n) begin
  if (!rst_sync_n) begin
    slots <= 128'd0;
    ovl_slots <= 4'd0;
  end else if (frame_start) begin
    slots <= slot_in;
    ovl_slots <= ovl_in;
  end
end

// FRAME HEAD
// High for fc = 1 to 10, so it is steady around the bclk falling edge at
// fc = 5 that launches bit 0. A mark that changed on that edge would race
// the divided clock in zero-delay simulation.
reg frame_head;

always @(posedge clk or negedge rst_sync_n) begin
  if (!rst_sync_n)
    frame_head <= 1'b0;
  else
    frame_head <= (frame_count < 11'd10);
end

// SERIALIZER
// The serializer takes the boundary reset, which asserts only once bclk rests
// high, so that the outputs change on falling edges of bclk alone.
reg  [6:0] bit_count;
wire [6:0] bit_select = frame_head ? 7'd0 : bit_count;
wire [6:0] slot_bit = {bit_select[6:5], ~bit_select[4:0]};

always @(negedge bclk or negedge boundary_rst_n) begin
  if (!boundary_rst_n) begin
    bit_count <= 7'd0;
    tdm_data <= 1'b0;
    tdm_fsync <= 1'b0;
    tdm_ovl <= 4'd0;
  end else begin
    bit_count <= bit_select + 7'd1;
    tdm_data <= slots[slot_bit];
    tdm_fsync <= frame_head;
    if (frame_head)
      tdm_ovl <= ovl_slots;
  end
end

endmodule
