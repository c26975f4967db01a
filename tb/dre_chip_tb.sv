`timescale 1ns/1ps
// Self-checking chip testbench, run from the generated programs in tb/vectors.
module dre_chip_tb;

// OPERATIONS
localparam logic [7:0] OP_END               = 8'h00;
localparam logic [7:0] OP_RESET             = 8'h01;
localparam logic [7:0] OP_RESET_WITH_WRITE  = 8'h02;
localparam logic [7:0] OP_WRITE             = 8'h03;
localparam logic [7:0] OP_READ              = 8'h04;
localparam logic [7:0] OP_BURST_WRITE       = 8'h05;
localparam logic [7:0] OP_BURST_READ        = 8'h06;
localparam logic [7:0] OP_BURST_WRITE_RESET = 8'h07;
localparam logic [7:0] OP_ABORT             = 8'h08;
localparam logic [7:0] OP_WAIT_NS           = 8'h09;
localparam logic [7:0] OP_POLL              = 8'h0A;
localparam logic [7:0] OP_SEGMENT_START     = 8'h0B;
localparam logic [7:0] OP_SEGMENT_END       = 8'h0C;
localparam logic [7:0] OP_WATCHDOG          = 8'h0E;
localparam logic [7:0] OP_ACTIVITY          = 8'h0F;

localparam int FRAME = 1408;
localparam int SAMPLES = 64;
localparam int PROG_DEPTH = 4096;
localparam int WORD_DEPTH = 4096;
localparam int STIM_DEPTH = 1 << 18;
localparam int EXP_DEPTH = 1 << 15;
localparam int MARK_DEPTH = 1 << 16;
localparam int MARK_WORDS = 9;
localparam int MAX_ERRORS = 12;
localparam int STATUS_ADDR = 8;
localparam real SCLK_HALF_NS = 25.0;
localparam real SPI_GAP_NS = 75.0;

// PINS
logic clk = 1'b0;
logic rst_n = 1'b0;
logic test_mode = 1'b0;
logic scan_en = 1'b0;
logic [3:0] scan_in = 4'h0;
logic spi_sclk = 1'b0;
logic spi_cs_n = 1'b1;
logic spi_mosi = 1'b0;
wire [3:0] scan_out;
wire spi_miso;
wire tdm_bclk;
wire tdm_fsync;
wire tdm_data;
wire [3:0] tdm_ovl;
wire [3:0] afe_inp;
wire [3:0] afe_inn;
wire [1:0] afe_refp;
wire [1:0] afe_refn;
wire [1:0] afe_vcm;
wire [2:0] afe_avdd;
wire [2:0] afe_avss;

dre_chip dut (
  .clk(clk),
  .rst_n(rst_n),
  .test_mode(test_mode),
  .scan_en(scan_en),
  .scan_in(scan_in),
  .scan_out(scan_out),
  .spi_sclk(spi_sclk),
  .spi_cs_n(spi_cs_n),
  .spi_mosi(spi_mosi),
  .spi_miso(spi_miso),
  .tdm_bclk(tdm_bclk),
  .tdm_fsync(tdm_fsync),
  .tdm_data(tdm_data),
  .tdm_ovl(tdm_ovl),
  .afe_inp(afe_inp),
  .afe_inn(afe_inn),
  .afe_refp(afe_refp),
  .afe_refn(afe_refn),
  .afe_vcm(afe_vcm),
  .afe_avdd(afe_avdd),
  .afe_avss(afe_avss)
);

// VECTORS
logic [159:0] program_memory [0:PROG_DEPTH-1];
logic [63:0] word_memory [0:WORD_DEPTH-1];
logic [31:0] stim_memory [0:STIM_DEPTH-1];
logic [31:0] expected_memory [0:EXP_DEPTH-1];
logic [31:0] mark_memory [0:MARK_DEPTH-1];
logic marks_loaded = 1'b0;

string test_name;
logic verbose = 1'b0;
real period_ns = 7.398;
real watchdog_ns = 2.0e6;

// COUNTS
int frames_received = 0;
int frames_model = 0;
int frames_nonzero = 0;
int frames_zero = 0;
longint frame_cycles_total = 0;
int frame_intervals = 0;
int spi_transfers = 0;
int reads_checked = 0;

// ERRORS
int errors = 0;
string first_error = "";

task automatic report_summary();
  real average;
  $display("frames received %0d, checked against the model %0d (%0d non-zero), checked as zero %0d",
           frames_received, frames_model, frames_nonzero, frames_zero);
  $display("spi transfers %0d, register reads checked %0d, simulated %0.1f us", spi_transfers, reads_checked,
           $realtime / 1000.0);
  if (frame_intervals > 0) begin
    average = real'(frame_cycles_total) / real'(frame_intervals);
    if (frame_cycles_total == longint'(frame_intervals) * FRAME)
      $display("FIGURE frame_cycles %0d", FRAME);
    else
      $display("FIGURE frame_cycles %0.3f", average);
  end
endtask

task automatic finish_run();
  report_summary();
  if (errors > 0)
    $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
  else
    $display("BENCH PASS");
  $finish;
endtask

task automatic error(input string message);
  $display("[%0.1f ns] ERROR %s", $realtime, message);
  if (errors == 0)
    first_error = message;
  errors++;
  if (errors >= MAX_ERRORS)
    finish_run();
endtask

// DELAYS
// Every delay is a constant. A delay taken from a variable makes Verilator
// schedule all processes for zero delays, which reorders same-time events.
task automatic wait_ps(input longint ps);
  repeat (ps / 1000)
    #1.0;
  ps = ps % 1000;
  if (ps >= 512) begin #0.512; ps -= 512; end
  if (ps >= 256) begin #0.256; ps -= 256; end
  if (ps >= 128) begin #0.128; ps -= 128; end
  if (ps >= 64) begin #0.064; ps -= 64; end
  if (ps >= 32) begin #0.032; ps -= 32; end
  if (ps >= 16) begin #0.016; ps -= 16; end
  if (ps >= 8) begin #0.008; ps -= 8; end
  if (ps >= 4) begin #0.004; ps -= 4; end
  if (ps >= 2) begin #0.002; ps -= 2; end
  if (ps >= 1) #0.001;
endtask

task automatic wait_ns(input longint ns);
  repeat (ns)
    #1.0;
endtask

// CLOCK
// The specified period gets one delay an edge, because a chain of delays
// costs far more simulation time than the chip itself.
initial begin
  longint half_ps;
  if (!$value$plusargs("period_ns=%f", period_ns))
    period_ns = 7.398;
  half_ps = longint'(period_ns * 500.0);
  if (half_ps == 3699) begin
    forever begin
      #3.699;
      clk = ~clk;
    end
  end
  else begin
    forever begin
      wait_ps(half_ps);
      clk = ~clk;
    end
  end
end

// WATCHDOG
initial begin
  forever begin
    #1000.0;
    if ($realtime > watchdog_ns) begin
      error($sformatf("watchdog: no completion after %0.0f ns", watchdog_ns));
      finish_run();
    end
  end
end

// CYCLE COUNT AND FRAME TIME
longint cycle = 0;
longint frame_start_cycle = 0;    // cycle with fc = 0 of frame frame_number
longint frame_number = -1;
logic framed = 1'b0;

always @(posedge clk)
  cycle <= cycle + 1;

function automatic longint current_frame();
  return frame_number + (cycle - frame_start_cycle) / FRAME;
endfunction

function automatic int current_fc();
  return int'((cycle - frame_start_cycle) % FRAME);
endfunction

// SCAN OUTPUTS
logic released = 1'b0;

always @(posedge rst_n)
  released = 1'b1;

always @(negedge clk) begin
  if (released && scan_out !== 4'h0)
    error($sformatf("scan_out is %b while test_mode is low", scan_out));
end

// SEGMENT STATE
logic segment_active = 1'b0;
longint segment_base = 0;         // physical frame of model frame 0
logic segment_figure_done = 1'b0;  // power is averaged from the first segment on
longint segment_base_cycle = 0;
int segment_offset = 0;
int segment_frames = 0;
int segment_checked = 0;

// STIMULUS
int activity_min_permille = -1;   // set by the power-virus run
longint activity_samples = 0;
longint activity_flips [0:31];
logic [31:0] last_codes = 32'h0;
logic codes_due = 1'b0;           // the AFE pins carry a segment word
logic [7:0] off_scale = 8'h0;

initial begin
  for (int b = 0; b < 32; b++)
    activity_flips[b] = 0;
end

function automatic string path_name(input int path);
  string gain;
  gain = path < 4 ? "high" : "low";
  return $sformatf("%s-gain path of channel %0d", gain, path % 4);
endfunction

// The power virus holds every path at full scale, two-level codes 7 and -8, at the AFE pins.
task automatic sample_afe_pins();
  logic [31:0] codes;
  logic [3:0] code;
  codes = dre_tb_pkg::afe_codes;
  activity_samples++;
  for (int b = 0; b < 32; b++)
    activity_flips[b] += longint'(codes[b] ^ last_codes[b]);
  last_codes = codes;
  for (int p = 0; p < 8; p++) begin
    code = codes[4 * p +: 4];
    if (code !== 4'h7 && code !== 4'h8 && !off_scale[p]) begin
      off_scale[p] = 1'b1;
      error($sformatf("AFE %s presents code %h, not full scale (enable %b, reset %b)", path_name(p), code,
                      dre_tb_pkg::afe_enable, dre_tb_pkg::afe_reset));
    end
  end
endtask

// The next word goes to the package half a modulator period before the
// mclk rising edge that presents it, away from both AFE edges.
always @(negedge clk) begin
  longint frame;
  int fc;
  int sample;
  logic [31:0] word;
  word = 32'h0;
  if (framed) begin
    frame = current_frame();
    fc = current_fc();
    if (fc % 22 == 11) begin
      sample = (fc + 11) / 22;
      if (sample == SAMPLES) begin
        sample = 0;
        frame = frame + 1;
      end
      // The AFE has presented the previous word since the last mclk rising edge.
      if (codes_due && activity_min_permille >= 0)
        sample_afe_pins();
      codes_due = 1'b0;
      if (segment_active && frame >= segment_base && frame < segment_base + segment_frames) begin
        word = stim_memory[(segment_offset + int'(frame - segment_base)) * SAMPLES + sample];
        codes_due = 1'b1;
      end
      dre_tb_pkg::afe_word = word;
    end
  end
  else begin
    dre_tb_pkg::afe_word = 32'h0;
  end
end

// AFE CLOCK AND CONTROLS
// mclk is high for fc mod 22 in 0 to 10. The controls change with its falling
// edge, so a new value is first seen in the cycle with fc mod 22 = 11.
logic [8:0] afe_controls_last = 9'h100;
logic afe_controls_seen = 1'b0;

always @(negedge clk) begin
  logic want;
  logic [8:0] controls;
  int phase;
  controls = {dre_tb_pkg::afe_reset, dre_tb_pkg::afe_enable};
  if (framed && rst_n === 1'b1) begin
    phase = current_fc() % 22;
    want = phase <= 10;
    if (dre_tb_pkg::afe_mclk !== want)
      error($sformatf("AFE mclk is %b at fc %0d, expected %b", dre_tb_pkg::afe_mclk, current_fc(), want));
    if (afe_controls_seen && controls !== afe_controls_last && phase != 11)
      error($sformatf("AFE enable and reset changed from %03h to %03h at fc %0d, away from the mclk falling edge",
                      afe_controls_last, controls, current_fc()));
    afe_controls_seen = 1'b1;
  end
  else begin
    afe_controls_seen = 1'b0;
  end
  afe_controls_last = controls;
end

// PORT PHASES AND SETUP
// From the first release on, and through every later reset, no phase of mclk
// or tdm_bclk may be cut short, and the AFE controls and the TDM outputs must
// meet their setup to every rising edge. A change in the same time step as a
// rising edge counts as a miss.
localparam real AFE_SETUP_NS = 3.3;
localparam real TDM_SETUP_NS = 36.0;
logic ports_armed = 1'b0;
logic mclk_timed = 1'b0;
logic bclk_timed = 1'b0;
realtime mclk_edge = 0.0;
realtime bclk_edge = 0.0;
realtime controls_change = -1.0e9;
realtime outputs_change = -1.0e9;
int mclk_rises_in_reset = 0;
int bclk_rises_in_reset = 0;

always @(posedge rst_n)
  ports_armed = 1'b1;

task automatic check_phase(input string name, input logic rose, input realtime began, input int high_cycles,
                           input int low_cycles);
  realtime length;
  int cycles;
  length = $realtime - began;
  cycles = rose ? low_cycles : high_cycles;
  if (length < (real'(cycles) - 0.5) * period_ns)
    error($sformatf("%s phase cut to %0.1f ns (%0d clk cycles due)", {name, rose ? " low" : " high"}, length,
                    cycles));
endtask

always @(dre_tb_pkg::afe_mclk) begin
  if (ports_armed) begin
    if ($isunknown(dre_tb_pkg::afe_mclk))
      error("AFE mclk unknown");
    else begin
      if (mclk_timed)
        check_phase("AFE mclk", dre_tb_pkg::afe_mclk, mclk_edge, 11, 11);
      mclk_edge = $realtime;
      mclk_timed = 1'b1;
      if (dre_tb_pkg::afe_mclk) begin
        if (rst_n !== 1'b1)
          mclk_rises_in_reset++;
        if (controls_change > $realtime - AFE_SETUP_NS)
          error($sformatf("AFE enable and reset changed %0.1f ns before an mclk rising edge",
                          $realtime - controls_change));
      end
    end
  end
end

always @(dre_tb_pkg::afe_enable or dre_tb_pkg::afe_reset) begin
  controls_change = $realtime;
  if (ports_armed && dre_tb_pkg::afe_mclk === 1'b1 && mclk_edge == $realtime)
    error("AFE enable and reset changed at an mclk rising edge");
end

always @(tdm_bclk) begin
  if (ports_armed) begin
    if ($isunknown(tdm_bclk))
      error("tdm_bclk unknown");
    else begin
      if (bclk_timed)
        check_phase("tdm_bclk", tdm_bclk, bclk_edge, 5, 6);
      bclk_edge = $realtime;
      bclk_timed = 1'b1;
      if (tdm_bclk) begin
        if (rst_n !== 1'b1)
          bclk_rises_in_reset++;
        if (outputs_change > $realtime - TDM_SETUP_NS)
          error($sformatf("TDM output changed %0.1f ns before a tdm_bclk rising edge", $realtime - outputs_change));
      end
    end
  end
end

always @(tdm_data or tdm_fsync or tdm_ovl) begin
  outputs_change = $realtime;
  if (ports_armed && tdm_bclk === 1'b1 && bclk_edge == $realtime)
    error("TDM output changed at a tdm_bclk rising edge");
end

// spi_miso is low with spi_cs_n high and while rst_n is low.
always @(negedge clk) begin
  if ((spi_cs_n === 1'b1 || rst_n === 1'b0) && spi_miso !== 1'b0)
    error($sformatf("spi_miso is %b with spi_cs_n %b and rst_n %b", spi_miso, spi_cs_n, rst_n));
end

// CROSSFADES AND LMS
// The marks give, for every checked frame, each slot as it would be without a crossfade
// and as it would be with the weights that the channel had when its last crossfade ended.
// A slot that differs from the first is crossfading, and one that differs from the second
// as well shows that the weights moved in between.
int look_frames = 0;
int crossfades_wanted = 0;
int marked_frames = 0;
int crossfade_starts [$];
logic [3:0] fading = 4'h0;
logic [3:0] weights_shown = 4'h0;
int fade_start [0:3];
int fades_checked = 0;

function automatic int mark_index(input longint frame);
  return 2 + (segment_offset + int'(frame - segment_base)) * MARK_WORDS;
endfunction

task automatic end_fade(input int c, input int frame);
  fades_checked++;
  if (!weights_shown[c])
    error($sformatf("channel %0d crossfades in marked frames %0d to %0d with unchanged LMS weights",
                    c, fade_start[c], frame - 1));
  fading[c] = 1'b0;
endtask

task automatic mark_frame(input longint frame, input logic [127:0] bits);
  logic [31:0] slot;
  int index;
  int marked;
  index = mark_index(frame);
  marked = segment_offset + int'(frame - segment_base);
  marked_frames = marked + 1;
  for (int c = 0; c < 4; c++) begin
    slot = bits[127 - 32 * c -: 32];
    if (slot !== mark_memory[index + c]) begin
      if (!fading[c]) begin
        fading[c] = 1'b1;
        weights_shown[c] = 1'b0;
        fade_start[c] = marked;
        crossfade_starts.push_back(marked);
      end
      if (slot !== mark_memory[index + 4 + c])
        weights_shown[c] = 1'b1;
    end
    else if (fading[c]) begin
      end_fade(c, marked);
    end
  end
endtask

// Pairs are first read L frames into a segment, so the first crossfade may come up to 2L
// frames in; after it, every L frames hold a start.
task automatic check_crossfades(input string marks_file);
  int gap;
  int longest;
  if (activity_min_permille < 0 && !marks_loaded)
    return;
  if (!marks_loaded) begin
    error($sformatf("power-virus run without its marks, %s is missing", marks_file));
    return;
  end
  for (int c = 0; c < 4; c++)
    if (fading[c])
      end_fade(c, marked_frames);
  if (crossfade_starts.size() > 0 && crossfade_starts[0] > 2 * look_frames)
    error($sformatf("first crossfade start at marked frame %0d, later than 2L = %0d", crossfade_starts[0],
                    2 * look_frames));
  longest = 0;
  for (int k = 1; k < crossfade_starts.size(); k++) begin
    gap = crossfade_starts[k] - crossfade_starts[k - 1];
    longest = gap > longest ? gap : longest;
    if (gap > look_frames)
      error($sformatf("crossfade start at marked frame %0d comes %0d frames after the one before, L = %0d",
                      crossfade_starts[k], gap, look_frames));
  end
  if (crossfade_starts.size() > 0 && marked_frames - crossfade_starts[$] > look_frames)
    error($sformatf("no crossfade start in the last %0d frames, L = %0d", marked_frames - crossfade_starts[$],
                    look_frames));
  $display("crossfades: %0d starts in %0d frames, longest gap %0d frames against L = %0d, %0d checked for LMS motion",
           crossfade_starts.size(), marked_frames, longest, look_frames, fades_checked);
  if (crossfade_starts.size() < crossfades_wanted)
    error($sformatf("%0d crossfade starts, %0d wanted", crossfade_starts.size(), crossfades_wanted));
endtask

// TDM RECEIVER
logic fsync_seen = 1'b0;
longint last_fsync_cycle = 0;
longint last_bclk_cycle = 0;
logic bclk_seen = 1'b0;
int rx_bits = 0;
logic rx_locked = 1'b0;
logic [127:0] rx_shift = 128'h0;
logic [3:0] rx_ovl = 4'h0;
longint rx_frame = 0;

// A pulse of rst_n shorter than HELD_CYCLES holds the chip in reset that
// long, with tdm_bclk high, so its period is not checked before then.
localparam int HELD_CYCLES = 16;
longint reset_fall_cycle = 0;

always @(negedge rst_n) begin
  reset_fall_cycle = cycle;
  framed = 1'b0;
  rx_locked = 1'b0;
  fsync_seen = 1'b0;
  bclk_seen = 1'b0;
  rx_bits = 0;
end

task automatic check_frame(input longint frame, input logic [127:0] bits, input logic [3:0] ovl);
  logic [31:0] slot;
  logic [31:0] want;
  logic [3:0] want_ovl;
  int index;
  logic model;
  frames_received++;
  model = segment_active && frame >= segment_base && frame < segment_base + segment_frames;
  if (model) begin
    index = (segment_offset + int'(frame - segment_base)) * 5;
    want_ovl = expected_memory[index + 4][3:0];
  end
  else begin
    want_ovl = 4'h0;
  end
  for (int c = 0; c < 4; c++) begin
    slot = bits[127 - 32 * c -: 32];
    want = model ? expected_memory[index + c] : 32'h0;
    if (slot !== want) begin
      if (model)
        error($sformatf("frame %0d (model frame %0d) slot %0d: expected %08h, got %08h",
                        frame, frame - segment_base, c, want, slot));
      else
        error($sformatf("frame %0d outside a segment, slot %0d: expected 0, got %08h", frame, c, slot));
    end
  end
  if (ovl !== want_ovl) begin
    if (model)
      error($sformatf("frame %0d (model frame %0d) tdm_ovl: expected %b, got %b",
                      frame, frame - segment_base, want_ovl, ovl));
    else
      error($sformatf("frame %0d outside a segment, tdm_ovl: expected 0000, got %b", frame, ovl));
  end
  if (model) begin
    if (marks_loaded)
      mark_frame(frame, bits);
    frames_model++;
    segment_checked = int'(frame - segment_base) + 1;
    if (bits != 128'h0)
      frames_nonzero++;
  end
  else begin
    frames_zero++;
  end
endtask

// TDM outputs change only at a falling edge of tdm_bclk. The checks compare
// times, so they hold whichever of two same-time events comes first.
realtime last_bclk_rise = 0.0;
realtime last_bclk_fall = 0.0;
realtime last_tdm_change = 0.0;
longint last_bclk_fall_cycle = 0;
logic [5:0] tdm_outputs = 6'h0;

always @(tdm_data or tdm_fsync or tdm_ovl) begin
  if ({tdm_data, tdm_fsync, tdm_ovl} !== tdm_outputs) begin
    tdm_outputs = {tdm_data, tdm_fsync, tdm_ovl};
    last_tdm_change = $realtime;
  end
end

always @(negedge tdm_bclk) begin
  if (framed && rst_n === 1'b1 && last_tdm_change > last_bclk_rise && last_tdm_change < $realtime)
    error($sformatf("TDM output changed at %0.1f ns while tdm_bclk was high", last_tdm_change));
  last_bclk_fall = $realtime;
  last_bclk_fall_cycle = cycle;
end

always @(posedge tdm_bclk) begin
  logic data;
  logic fsync;
  logic [3:0] ovl;
  data = tdm_data;
  fsync = tdm_fsync;
  ovl = tdm_ovl;
  if (framed && rst_n === 1'b1 && last_tdm_change > last_bclk_fall)
    error($sformatf("TDM output changed at %0.1f ns while tdm_bclk was low", last_tdm_change));
  last_bclk_rise = $realtime;
  if (rst_n === 1'b1 && cycle > reset_fall_cycle + HELD_CYCLES) begin
    if (bclk_seen && cycle - last_bclk_cycle != 11)
      error($sformatf("tdm_bclk period of %0d clk cycles", cycle - last_bclk_cycle));
    if (bclk_seen && cycle - last_bclk_fall_cycle != 6)
      error($sformatf("tdm_bclk low for %0d clk cycles", cycle - last_bclk_fall_cycle));
    bclk_seen = 1'b1;
    last_bclk_cycle = cycle;

    if (fsync === 1'b1) begin
      if (rx_locked && rx_bits != 128)
        error($sformatf("tdm_fsync after %0d bits", rx_bits));
      if (fsync_seen) begin
        if (cycle - last_fsync_cycle != FRAME)
          error($sformatf("frame of %0d clk cycles", cycle - last_fsync_cycle));
        frame_cycles_total += cycle - last_fsync_cycle;
        frame_intervals++;
      end
      fsync_seen = 1'b1;
      last_fsync_cycle = cycle;
      frame_number = frame_number + 1;
      frame_start_cycle = cycle - 11;
      framed = 1'b1;
      rx_frame = frame_number;
      rx_locked = 1'b1;
      rx_bits = 0;
      rx_ovl = ovl;
    end
    else if (fsync !== 1'b0) begin
      error("tdm_fsync unknown");
    end

    if (rx_locked) begin
      if (rx_bits >= 128) begin
        error("frame longer than 128 bits");
        rx_locked = 1'b0;
      end
      else begin
        if (rx_bits > 0 && fsync !== 1'b0)
          error($sformatf("tdm_fsync high at bit %0d", rx_bits));
        if (ovl !== rx_ovl)
          error($sformatf("tdm_ovl changed from %b to %b at bit %0d of frame %0d", rx_ovl, ovl, rx_bits, rx_frame));
        rx_shift = {rx_shift[126:0], data};
        rx_bits++;
        if (rx_bits == 128)
          check_frame(rx_frame, rx_shift, rx_ovl);
      end
    end
  end
end

// SPI MASTER
logic [23:0] spi_out [0:511];
logic [23:0] spi_in [0:511];

task automatic spi_bit(input logic value, output logic sampled);
  spi_mosi = value;
  #(SCLK_HALF_NS - 1.0);
  sampled = spi_miso;
  #1.0;
  spi_sclk = 1'b1;
  #(SCLK_HALF_NS);
  spi_sclk = 1'b0;
endtask

task automatic spi_deselect();
  #(SCLK_HALF_NS);
  spi_cs_n = 1'b1;
  spi_mosi = 1'b0;
  #(SPI_GAP_NS);
  if (spi_miso !== 1'b0)
    error($sformatf("spi_miso is %b with spi_cs_n high", spi_miso));
endtask

task automatic check_quiet(input logic sampled, input string phase);
  if (sampled !== 1'b0)
    error($sformatf("spi_miso is %b in the %s phase", sampled, phase));
endtask

// A cut_bits of -1 completes every word. With reset_word set, rst_n pulses
// low for 100 ns during that word while the clocks go on.
task automatic spi_transfer(input logic read, input logic [6:0] address, input int count,
                            input int cut_bits, input int reset_word);
  logic [7:0] command;
  logic sampled;
  logic [23:0] value;
  logic [23:0] got;
  command = {read, address};
  spi_transfers++;
  spi_cs_n = 1'b0;
  for (int b = 7; b >= 0; b--) begin
    if (cut_bits >= 0 && count == 0 && 7 - b == cut_bits) begin
      spi_deselect();
      return;
    end
    spi_bit(command[b], sampled);
    check_quiet(sampled, "command");
  end
  // The slave must ignore spi_mosi after a read command, so it is driven high there.
  if (read) begin
    for (int b = 0; b < 8; b++) begin
      spi_bit(1'b1, sampled);
      check_quiet(sampled, "dummy");
    end
  end
  for (int w = 0; w < count; w++) begin
    value = spi_out[w];
    got = 24'h0;
    for (int b = 23; b >= 0; b--) begin
      if (cut_bits >= 0 && w == count - 1 && 23 - b == cut_bits) begin
        spi_deselect();
        return;
      end
      if (w == reset_word && b == 17) begin
        #2.1;
        rst_n = 1'b0;
        fork
          begin
            #100.0;
            rst_n = 1'b1;
          end
        join_none
      end
      spi_bit(read ? 1'b1 : value[b], sampled);
      if (!read)
        check_quiet(sampled, "write");
      got[b] = sampled;
    end
    spi_in[w] = got;
  end
  spi_deselect();
endtask

task automatic spi_write(input logic [6:0] address, input logic [23:0] value);
  spi_out[0] = value;
  spi_transfer(1'b0, address, 1, -1, -1);
endtask

task automatic spi_read(input logic [6:0] address, output logic [23:0] value);
  spi_transfer(1'b1, address, 1, -1, -1);
  value = spi_in[0];
endtask

task automatic check_read(input logic [6:0] address, input int word, input logic [31:0] got,
                          input logic [31:0] want, input logic [31:0] mask);
  reads_checked++;
  if (verbose)
    $display("[%0.1f ns] read %02h word %0d: %06h", $realtime, address, word, got);
  if ((got & mask) !== (want & mask))
    error($sformatf("read of register %02h (word %0d): expected %06h under mask %06h, got %06h",
                    address, word, want & mask, mask, got));
endtask

// PROGRAM
task automatic wait_timed(input int frame, input int fc);
  longint target;
  target = segment_base + frame;
  forever begin
    @(negedge clk);
    if (framed && (current_frame() > target || (current_frame() == target && current_fc() >= fc)))
      break;
  end
  if (current_frame() != target || current_fc() > fc + 2)
    error($sformatf("op for model frame %0d fc %0d started late, at model frame %0d fc %0d",
                    frame, fc, current_frame() - segment_base, current_fc()));
  #1.0;
endtask

task automatic check_deadline(input longint deadline, input string what);
  longint elapsed;
  if (deadline == 0 || !segment_active)
    return;
  elapsed = cycle - segment_base_cycle;
  if (elapsed > deadline)
    error($sformatf("%s ended %0d cycles after model frame 0, later than the %0d cycles the vectors assume",
                    what, elapsed, deadline));
endtask

task automatic pin_reset(input longint low_ns);
  #2.1;
  rst_n = 1'b0;
  wait_ns(low_ns);
  rst_n = 1'b1;
  @(posedge clk);
  #1.0;
endtask

task automatic end_segment_at_reset(input int frame);
  if (segment_active) begin
    if (segment_checked != frame)
      error($sformatf("reset at model frame %0d with %0d frames checked", frame, segment_checked));
    segment_active = 1'b0;
  end
endtask

task automatic start_segment(input int offset, input int frames);
  logic [23:0] status;
  int tries;
  tries = 0;
  status = 24'h0;
  while (status[0] !== 1'b1) begin
    if (tries == 40) begin
      error("STATUS.RUNNING never set after the release");
      finish_run();
    end
    spi_read(STATUS_ADDR, status);
    tries++;
  end
  @(negedge clk);
  while (!framed)
    @(negedge clk);
  segment_base = current_frame() + (current_fc() > FRAME - 100 ? 2 : 1);
  segment_base_cycle = frame_start_cycle + (segment_base - frame_number) * FRAME;
  segment_offset = offset;
  segment_frames = frames;
  segment_checked = 0;
  segment_active = 1'b1;
  $display("[%0.1f ns] segment of %0d frames from frame %0d", $realtime, frames, segment_base);
  if (!segment_figure_done) begin
    $display("FIGURE segment_start_ns %0d", longint'($realtime));
    segment_figure_done = 1'b1;
  end
endtask

task automatic end_segment();
  while (segment_active && segment_checked < segment_frames)
    @(posedge tdm_bclk);
  segment_active = 1'b0;
endtask

task automatic check_activity();
  longint least;
  int bit_index;
  if (activity_min_permille < 0)
    return;
  least = activity_flips[0];
  bit_index = 0;
  for (int b = 1; b < 32; b++) begin
    if (activity_flips[b] < least) begin
      least = activity_flips[b];
      bit_index = b;
    end
  end
  $display("AFE pin activity: %0d samples, least toggled bit %0d with %0d toggles",
           activity_samples, bit_index, least);
  if (activity_samples == 0)
    error("no AFE pin sample in the segment");
  for (int b = 0; b < 32; b++) begin
    if (activity_flips[b] * 1000 < longint'(activity_min_permille) * activity_samples)
      error($sformatf("AFE pin bit %0d (%s) toggles %0d times in %0d samples, under %0d per mille", b,
                      path_name(b / 4), activity_flips[b], activity_samples, activity_min_permille));
  end
endtask

task automatic run_program();
  logic [159:0] entry;
  logic [7:0] op;
  logic timed;
  int frame;
  int fc;
  int address;
  logic [31:0] argument;
  logic [31:0] data;
  longint deadline;
  logic [23:0] value;
  int count;
  for (int pc = 0; pc < PROG_DEPTH; pc++) begin
    entry = program_memory[pc];
    deadline = longint'(entry[159:128]);
    op = entry[127:120];
    timed = entry[112];
    frame = int'(entry[111:96]);
    fc = int'(entry[95:80]);
    address = int'(entry[79:64]);
    argument = entry[63:32];
    data = entry[31:0];
    if (timed)
      wait_timed(frame, fc);
    if (verbose)
      $display("[%0.1f ns] op %0d: %02h frame %0d fc %0d addr %02h arg %08h data %08h", $realtime, pc, op, frame, fc,
               address, argument, data);
    case (op)
      OP_END: return;
      OP_WATCHDOG: watchdog_ns = $realtime + real'(argument) * 1000.0;
      OP_ACTIVITY: activity_min_permille = int'(argument);
      OP_RESET: begin
        if (timed)
          end_segment_at_reset(frame);
        pin_reset(longint'(argument));
      end
      OP_RESET_WITH_WRITE: begin
        #2.1;
        rst_n = 1'b0;
        #100.0;
        spi_write(address[6:0], data[23:0]);
        wait_ns(longint'(argument));
        rst_n = 1'b1;
        @(posedge clk);
        #1.0;
      end
      OP_WRITE: begin
        spi_write(address[6:0], data[23:0]);
        check_deadline(deadline, $sformatf("write of register %02h", address));
      end
      OP_READ: begin
        spi_read(address[6:0], value);
        check_read(address[6:0], 0, {8'h0, value}, data, argument);
        check_deadline(deadline, $sformatf("read of register %02h", address));
      end
      OP_BURST_WRITE, OP_BURST_WRITE_RESET, OP_ABORT: begin
        count = int'(data);
        for (int w = 0; w < count; w++)
          spi_out[w] = word_memory[int'(argument) + w][23:0];
        spi_transfer(1'b0, address[6:0], count, op == OP_ABORT ? fc : -1, op == OP_BURST_WRITE_RESET ? fc : -1);
        check_deadline(deadline, $sformatf("burst write at register %02h", address));
      end
      OP_BURST_READ: begin
        count = int'(data);
        spi_transfer(1'b1, address[6:0], count, -1, -1);
        for (int w = 0; w < count; w++)
          check_read(address[6:0], w, {8'h0, spi_in[w]}, word_memory[int'(argument) + w][31:0],
                     word_memory[int'(argument) + w][63:32]);
        check_deadline(deadline, $sformatf("burst read at register %02h", address));
      end
      OP_WAIT_NS: wait_ns(longint'(argument));
      OP_POLL: begin
        count = 0;
        value = 24'h0;
        forever begin
          spi_read(address[6:0], value);
          count++;
          if ((value & argument[23:0]) == data[23:0])
            break;
          if (count >= fc) begin
            error($sformatf("register %02h never reached %06h under mask %06h, last %06h",
                            address, data[23:0], argument[23:0], value));
            break;
          end
        end
      end
      OP_SEGMENT_START: start_segment(int'(argument), int'(data));
      OP_SEGMENT_END: end_segment();
      default: begin
        error($sformatf("unknown op %02h at entry %0d", op, pc));
        return;
      end
    endcase
  end
  error("program has no end");
endtask

// PORT RESETS
// The reset_pin run goes on with rst_n asserted in each phase of mclk and of
// tdm_bclk while the AFE is enabled, with short pulses among them, and with
// reads and a transfer cut short by rst_n.
localparam logic [6:0] ID_ADDR = 7'h00;
localparam logic [6:0] AFE_CTRL_ADDR = 7'h07;
localparam logic [23:0] ID_VALUE = 24'h0D4E01;
int port_resets = 0;

task automatic release_pin();
  rst_n = 1'b1;
  @(posedge clk);
  #1.0;
endtask

task automatic enable_afe();
  int waited;
  spi_write(AFE_CTRL_ADDR, 24'h0000FF);
  waited = 0;
  while (dre_tb_pkg::afe_enable !== 8'hFF || dre_tb_pkg::afe_reset !== 1'b0) begin
    @(posedge clk);
    waited++;
    if (waited == 200) begin
      error("the AFE controls never showed enable 0xFF and reset 0");
      return;
    end
  end
  wait_ns(200);
endtask

// Two frames after a release, the framing checks have seen mclk and
// tdm_bclk in step with the frame again.
task automatic recover();
  release_pin();
  wait_ns(24000);
  if (!framed)
    error("no frame after a port reset");
  enable_afe();
endtask

task automatic hold_low_cycles(input int cycles);
  repeat (cycles)
    @(posedge clk);
  #2.1;
endtask

task automatic reset_in_mclk(input logic rising, input longint offset_ps, input int cycles, input longint pulse_ps);
  if (rising)
    @(posedge dre_tb_pkg::afe_mclk);
  else
    @(negedge dre_tb_pkg::afe_mclk);
  wait_ps(offset_ps);
  rst_n = 1'b0;
  port_resets++;
  if (pulse_ps > 0)
    wait_ps(pulse_ps);
  else
    hold_low_cycles(cycles);
  recover();
endtask

task automatic reset_in_bclk(input logic rising, input logic frame_head, input longint offset_ps, input int cycles);
  if (frame_head)
    @(posedge tdm_fsync);
  else if (rising)
    @(posedge tdm_bclk);
  else
    @(negedge tdm_bclk);
  wait_ps(offset_ps);
  rst_n = 1'b0;
  port_resets++;
  hold_low_cycles(cycles);
  recover();
endtask

// Rising edge e of a read launches bit 39 - e of the word.
task automatic cut_read(input int edges, input longint select_ps, input int cycles);
  logic [15:0] head;
  logic sampled;
  head = {1'b1, ID_ADDR, 8'hFF};
  spi_transfers++;
  spi_cs_n = 1'b0;
  for (int e = 0; e < edges; e++)
    spi_bit(e < 16 ? head[15 - e] : 1'b1, sampled);
  rst_n = 1'b0;
  port_resets++;
  wait_ps(select_ps);
  spi_cs_n = 1'b1;
  spi_mosi = 1'b0;
  hold_low_cycles(cycles);
  recover();
endtask

// A transfer cut short while rst_n is low, then one whose spi_cs_n falls
// while rst_n is still low and whose first edge follows the release.
task automatic read_after_cut();
  logic sampled;
  logic [23:0] value;
  rst_n = 1'b0;
  port_resets++;
  hold_low_cycles(4);
  spi_cs_n = 1'b0;
  for (int e = 0; e < 5; e++)
    spi_bit(1'b1, sampled);
  spi_deselect();
  spi_cs_n = 1'b0;
  hold_low_cycles(8);
  release_pin();
  wait_ns(100);
  spi_read(ID_ADDR, value);
  check_read(ID_ADDR, 0, {8'h0, value}, {8'h0, ID_VALUE}, 32'hFFFFFF);
  wait_ns(24000);
  enable_afe();
endtask

task automatic port_reset_sequence();
  logic [23:0] value;
  enable_afe();

  // mclk low phase, from its falling edge on
  reset_in_mclk(1'b0, 300, 30, 0);
  reset_in_mclk(1'b0, 57600, 40, 0);
  reset_in_mclk(1'b0, 80000, 25, 0);
  reset_in_mclk(1'b0, 20500, 0, 3000);
  reset_in_mclk(1'b0, 40000, 0, 30000);

  // mclk high phase, from its rising edge on
  reset_in_mclk(1'b1, 300, 200, 0);
  reset_in_mclk(1'b1, 40000, 20, 0);
  reset_in_mclk(1'b1, 80500, 0, 90000);

  // tdm_bclk, bit 0 of a frame with tdm_fsync high, then either phase
  reset_in_bclk(1'b0, 1'b1, 18500, 30);
  reset_in_bclk(1'b0, 1'b0, 43000, 50);
  reset_in_bclk(1'b1, 1'b0, 20000, 22);

  // reads cut by rst_n at 1 bits of ID, spi_cs_n raised while it is low
  cut_read(20, 10000, 20);
  cut_read(25, 30000, 200);
  cut_read(39, 20000, 60);
  read_after_cut();

  spi_read(ID_ADDR, value);
  check_read(ID_ADDR, 0, {8'h0, value}, {8'h0, ID_VALUE}, 32'hFFFFFF);
  $display("port resets %0d, mclk rising edges in reset %0d, tdm_bclk rising edges in reset %0d", port_resets,
           mclk_rises_in_reset, bclk_rises_in_reset);
  if (mclk_rises_in_reset == 0 || bclk_rises_in_reset == 0)
    error("no rising edge of mclk or tdm_bclk came while rst_n was low");
endtask

function automatic logic readable(input string path);
  int handle;
  handle = $fopen(path, "r");
  if (handle == 0)
    return 1'b0;
  $fclose(handle);
  return 1'b1;
endfunction

initial begin
  string base;
  string vector_dir;
  if (!$value$plusargs("test=%s", test_name)) begin
    error("no +test= given");
    finish_run();
  end
  if (!$value$plusargs("vectors=%s", vector_dir))
    vector_dir = "tb/vectors";
  base = {vector_dir, "/", test_name};
  verbose = $test$plusargs("verbose");
  if (!readable({base, "_prog.hex"}) || !readable({base, "_words.hex"}) || !readable({base, "_stim.hex"})
      || !readable({base, "_exp.hex"})) begin
    error($sformatf("vectors of test %s not found under %s", test_name, vector_dir));
    finish_run();
  end
  $readmemh({base, "_prog.hex"}, program_memory);
  $readmemh({base, "_words.hex"}, word_memory);
  $readmemh({base, "_stim.hex"}, stim_memory);
  $readmemh({base, "_exp.hex"}, expected_memory);
  if (readable({base, "_marks.hex"})) begin
    $readmemh({base, "_marks.hex"}, mark_memory);
    look_frames = int'(mark_memory[0]);
    crossfades_wanted = int'(mark_memory[1]);
    marks_loaded = 1'b1;
  end
  $display("test %s, clk period %0.3f ns", test_name, period_ns);

  run_program();
  end_segment();
  if (test_name == "reset_pin")
    port_reset_sequence();
  check_activity();
  check_crossfades({base, "_marks.hex"});
  if (frames_model == 0)
    error("no frame was checked against the model");
  finish_run();
end

endmodule
