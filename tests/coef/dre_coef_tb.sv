`timescale 1ns/1ps
// Host gaps before a COEF_DATA read, swept over the coef schedule of a running frame.
module dre_coef_tb;

localparam real PERIOD_NS = 7.398;
localparam int FRAME = 1408;
localparam int FIR_READS = 1024;
localparam int CASES = 5;
localparam int MAX_ERRORS = 20;
localparam int MAX_MISS_LINES = 12;

localparam logic [6:0] ID_ADDR = 7'h00;
localparam logic [6:0] CTRL_ADDR = 7'h01;
localparam logic [6:0] STATUS_ADDR = 7'h08;
localparam logic [6:0] COEF_ADDR_ADDR = 7'h0A;
localparam logic [6:0] COEF_DATA_ADDR = 7'h0B;
localparam logic [23:0] ID_VALUE = 24'h0D4E01;

// SPI timing at the fastest the interface allows
localparam real SCLK_HALF_NS = 25.0;
localparam real SELECT_LEAD_NS = 7.4;
localparam real SELECT_GAP_NS = 50.0;
localparam int LOAD_EDGE = 16;

// Cycles from the setup write of a trial to its timed part.
localparam int LEAD = 400;

localparam int CASE_ADDR = 0;
localparam int CASE_STALE = 1;
localparam int CASE_DATA = 2;
localparam int CASE_PAIR = 3;
localparam int CASE_BURST = 4;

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

// PROBES
wire [10:0] frame_count = dut.u_core.frame_count;
wire running = dut.u_core.u_fir.running;
wire tap_slot = dut.u_core.u_fir.tap_slot;
wire fetch_store = dut.u_core.u_regs.fetch_store;
wire fetch_to_next = dut.u_core.u_regs.fetch_to_next;
wire fetch_discarded = dut.u_core.u_regs.coef_rd_done & dut.u_core.u_regs.fetch_discard;
wire [7:0] fetch_addr = dut.u_core.u_regs.coef_rd_addr;
wire address_write = dut.u_core.u_regs.write_coef_addr;
wire address_advance = dut.u_core.u_regs.coef_advance;
wire fetch_request = dut.u_core.u_regs.coef_rd_req;
wire write_request = dut.u_core.u_regs.coef_wr_req;

// SETTINGS
longint addr_gap_ns = 400;
longint data_gap_ns = 1250;
int phase_step = 1;
logic verbose = 1'b0;
real watchdog_ms = 200.0;

// ERRORS
int errors = 0;
string first_error = "";

task automatic error(input string message);
  $display("[%0.1f ns] ERROR %s", $realtime, message);
  if (errors == 0)
    first_error = message;
  errors++;
  if (errors >= MAX_ERRORS) begin
    $display("COEF TIMING FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  end
endtask

// DELAYS
// Variable waits are built from constant delays. Verilator schedules every
// process for zero delays once a delay comes from a variable, and that
// reorders same-time events.
task automatic wait_ns(input longint ns);
  repeat (ns)
    #1.0;
endtask

// CLOCK
initial begin
  forever begin
    #3.699;
    clk = ~clk;
  end
end

// WATCHDOG
initial begin
  forever begin
    #1000.0;
    if ($realtime > watchdog_ms * 1.0e6) begin
      error($sformatf("watchdog: no verdict after %0.1f ms", watchdog_ms));
      $display("COEF TIMING FAIL %0d errors, first: %s", errors, first_error);
      $finish;
    end
  end
end

// FIR READS OF COEF
// Every frame of the sweep must carry the eight FIR passes, so that a fetch
// meets the busy schedule.
logic sweeping = 1'b0;
logic frame_whole = 1'b0;
int frame_reads = 0;
int frames_checked = 0;

always @(negedge clk) begin
  if (tap_slot)
    frame_reads++;
  if (frame_count == 11'd1407) begin
    if (sweeping && frame_whole) begin
      frames_checked++;
      if (frame_reads != FIR_READS)
        error($sformatf("%0d FIR reads of coef in a frame, %0d expected", frame_reads, FIR_READS));
    end
    frame_reads = 0;
    frame_whole = sweeping;
  end
  if (sweeping && running !== 1'b1)
    error("the datapath stopped during the sweep");
end

// FETCH EVENTS
// Sampled at the falling edge, so each event is dated at the rising edge
// that follows.
realtime store_time [$];
int store_addr [$];
realtime change_time [$];
realtime discard_time [$];

always @(negedge clk) begin
  if (fetch_store === 1'b1 && fetch_to_next === 1'b0) begin
    store_time.push_back($realtime + PERIOD_NS / 2.0);
    store_addr.push_back(int'(fetch_addr));
  end
  if (address_write === 1'b1 || address_advance === 1'b1)
    change_time.push_back($realtime + PERIOD_NS / 2.0);
  if (fetch_discarded === 1'b1)
    discard_time.push_back($realtime + PERIOD_NS / 2.0);
end

// SPI MASTER
// The first rising edge comes one clk period after spi_cs_n falls, and
// spi_cs_n rises with the last falling edge, the least the interface allows.
logic [23:0] spi_out [0:255];
logic [23:0] spi_in [0:255];
realtime last_edge_time = 0.0;
realtime load_edge_time = 0.0;
int last_edge_fc = 0;

function automatic logic mosi_bit(input logic read, input logic [7:0] command, input int edge_number);
  int data_edge;
  if (edge_number <= 8)
    return command[8 - edge_number];
  if (read)
    return 1'b1;
  data_edge = edge_number - 9;
  return spi_out[data_edge / 24][23 - data_edge % 24];
endfunction

task automatic spi_transfer(input logic read, input logic [6:0] address, input int count);
  logic [7:0] command;
  int edges;
  int read_edge;
  command = {read, address};
  edges = 8 + (read ? 8 : 0) + 24 * count;
  for (int w = 0; w < count; w++)
    spi_in[w] = 24'h0;

  spi_cs_n = 1'b0;
  spi_mosi = mosi_bit(read, command, 1);
  #(SELECT_LEAD_NS);
  for (int e = 1; e <= edges; e++) begin
    spi_sclk = 1'b1;
    last_edge_time = $realtime;
    last_edge_fc = int'(frame_count);
    if (e == LOAD_EDGE)
      load_edge_time = $realtime;
    #(SCLK_HALF_NS);
    spi_sclk = 1'b0;
    if (e == edges)
      break;
    spi_mosi = mosi_bit(read, command, e + 1);
    #(SCLK_HALF_NS - 1.0);
    read_edge = e + 1 - (LOAD_EDGE + 1);
    if (read && read_edge >= 0)
      spi_in[read_edge / 24][23 - read_edge % 24] = spi_miso;
    #1.0;
  end
  spi_cs_n = 1'b1;
  spi_mosi = 1'b0;
endtask

task automatic spi_write(input logic [6:0] address, input logic [23:0] value);
  spi_out[0] = value;
  spi_transfer(1'b0, address, 1);
endtask

task automatic spi_read(input logic [6:0] address, output logic [23:0] value);
  spi_transfer(1'b1, address, 1);
  value = spi_in[0];
endtask

task automatic short_gap();
  #(SELECT_GAP_NS);
endtask

// COEFFICIENT WORDS
logic [23:0] coef_model [0:255];
int version = 0;

function automatic logic [23:0] coef_word(input int address, input int word_version);
  logic [7:0] a;
  a = address[7:0];
  return {4'hC, word_version[3:0], a, ~a};
endfunction

function automatic string word_kind(input logic [23:0] value, input logic [23:0] want);
  if (value == ID_VALUE)
    return "not ready";
  if (value[23:20] == 4'hC)
    return $sformatf("word %0d", value[15:8]);
  return "unknown";
endfunction

task automatic load_set(input int set);
  spi_write(COEF_ADDR_ADDR, 24'(128 * set));
  short_gap();
  for (int k = 0; k < 128; k++) begin
    coef_model[128 * set + k] = coef_word(128 * set + k, 0);
    spi_out[k] = coef_model[128 * set + k];
  end
  spi_transfer(1'b0, COEF_DATA_ADDR, 128);
  wait_ns(3000);
endtask

// A generous gap before the burst read, whose later words come at 24 spi_sclk periods.
task automatic check_set(input int set, input string when);
  int wrong;
  wrong = 0;
  spi_write(COEF_ADDR_ADDR, 24'(128 * set));
  wait_ns(3000);
  spi_transfer(1'b1, COEF_DATA_ADDR, 128);
  for (int k = 0; k < 128; k++) begin
    if (spi_in[k] !== coef_model[128 * set + k]) begin
      wrong++;
      if (wrong <= 4)
        error($sformatf("%s readback of word %0d: %06h, expected %06h", when, 128 * set + k, spi_in[k],
                        coef_model[128 * set + k]));
    end
  end
  $display("%s readback of set %0d: 128 words, %0d wrong", when, set, wrong);
  wait_ns(3000);
endtask

task automatic read_status(output logic [23:0] status);
  spi_read(STATUS_ADDR, status);
  short_gap();
endtask

// START-UP
task automatic start_datapath();
  logic [23:0] value;
  int tries;
  #100.0;
  rst_n = 1'b1;
  wait_ns(200);

  spi_read(ID_ADDR, value);
  short_gap();
  if (value !== ID_VALUE)
    error($sformatf("ID reads %06h", value));

  load_set(0);

  spi_write(CTRL_ADDR, 24'h000004);
  short_gap();
  tries = 0;
  value = 24'h0;
  while (value[0] !== 1'b1) begin
    if (tries == 40) begin
      error("STATUS.RUNNING never set after the soft reset was cleared");
      return;
    end
    wait_ns(1000);
    read_status(value);
    tries++;
  end
  if (value[4] !== 1'b0)
    error("STATUS.ACTIVE_SET is not 0");
  $display("[%0.1f ns] datapath running with set 0 active", $realtime);

  load_set(1);
  read_status(value);
  if (value[3] !== 1'b0)
    error("STATUS.COEF_ERR set by the load of set 1");
  check_set(1, "first");
endtask

// TRIALS
string case_name [CASES] = '{"addr", "stale", "data", "pair", "burst"};
int trials [CASES];
int misses [CASES];
int miss_lines = 0;
real edge_latency_max [CASES];
int edge_latency_phase [CASES];
int edge_latency_fc [CASES];
int change_latency_max [CASES];
real margin_min [CASES];
int not_ready [CASES];
int stale [CASES];
int discarded [CASES];

initial begin
  for (int c = 0; c < CASES; c++) begin
    trials[c] = 0;
    misses[c] = 0;
    edge_latency_max[c] = 0.0;
    edge_latency_phase[c] = -1;
    edge_latency_fc[c] = -1;
    change_latency_max[c] = 0;
    margin_min[c] = 1.0e9;
    not_ready[c] = 0;
    stale[c] = 0;
    discarded[c] = 0;
  end
end

function automatic realtime first_store(input realtime after, input int address);
  foreach (store_time[i])
    if (store_time[i] > after && store_addr[i] == address)
      return store_time[i];
  return -1.0;
endfunction

task automatic wait_fc(input int fc);
  do
    @(negedge clk);
  while (int'(frame_count) != fc);
endtask

// Trials step through four offsets within a clk period as well, so the SPI
// edges meet the synchronizers early and late in the cycle.
task automatic offset_in_cycle(input int phase);
  case (phase % 4)
    1: #1.85;
    2: #3.7;
    3: #5.55;
    default: ;
  endcase
endtask

task automatic write_new(input int address);
  version = version % 15 + 1;
  coef_model[address] = coef_word(address, version);
endtask

// The address-changing transfer is the last one before the gap, and the read
// that follows must return the word at the address it leaves.
task automatic run_trial(input int kind, input int phase);
  int first;
  int target;
  int edge_fc;
  longint gap_ns;
  logic [23:0] value;
  logic [23:0] want;
  realtime edge_time;
  realtime stored;
  realtime changed;
  real latency;
  int cycles;
  int waited;
  string kind_text;

  case (kind)
    CASE_ADDR: first = 128 + phase % 128;
    CASE_STALE: first = 128 + phase % 120;
    CASE_DATA: first = 128 + phase % 127;
    CASE_PAIR: first = 128 + phase % 126;
    CASE_BURST: first = 128 + phase % 125;
  endcase

  // setup, settled before the timed part
  wait_fc((phase - LEAD + FRAME) % FRAME);
  #1.0;
  spi_write(COEF_ADDR_ADDR, 24'(kind == CASE_ADDR ? 128 + (phase + 64) % 128 : first));
  wait_fc(phase);
  offset_in_cycle(phase);
  if (fetch_request !== 1'b0 || write_request !== 1'b0)
    error($sformatf("%s trial at phase %0d began with a fetch or write pending", case_name[kind], phase));

  // timed part
  // A COEF_ADDR write 50 ns after another reaches clk some 220 cycles later,
  // when the first fetch is long done. In the stale case the COEF_DATA write
  // moves COEF_ADDR on at its write slot instead, so that fetch can still wait
  // when COEF_ADDR is written. In the pair case the second word meets the
  // fetch that the first word's slot started, and takes the free cycle first.
  // In the burst case a three-word COEF_DATA read moves COEF_ADDR on and
  // starts the fetch of the word after, which can still wait when COEF_ADDR
  // is written.
  case (kind)
    CASE_ADDR: begin
      target = 128 + (phase + 37) % 128;
      spi_write(COEF_ADDR_ADDR, 24'(first));
      short_gap();
      spi_write(COEF_ADDR_ADDR, 24'(target));
      gap_ns = addr_gap_ns;
    end
    CASE_STALE: begin
      target = 128 + (phase + 61) % 128;
      write_new(first);
      spi_write(COEF_DATA_ADDR, coef_model[first]);
      short_gap();
      spi_write(COEF_ADDR_ADDR, 24'(target));
      gap_ns = addr_gap_ns;
    end
    CASE_DATA: begin
      target = first + 1;
      write_new(first);
      spi_write(COEF_DATA_ADDR, coef_model[first]);
      gap_ns = data_gap_ns;
    end
    CASE_PAIR: begin
      target = first + 2;
      write_new(first);
      write_new(first + 1);
      spi_out[0] = coef_model[first];
      spi_out[1] = coef_model[first + 1];
      spi_transfer(1'b0, COEF_DATA_ADDR, 2);
      gap_ns = data_gap_ns;
    end
    CASE_BURST: begin
      target = 128 + (phase + 83) % 128;
      spi_transfer(1'b1, COEF_DATA_ADDR, 3);
      for (int k = 0; k < 3; k++)
        if (spi_in[k] !== coef_model[first + k])
          error($sformatf("burst trial at phase %0d read word %0d as %06h, expected %06h", phase, first + k,
                          spi_in[k], coef_model[first + k]));
      short_gap();
      spi_write(COEF_ADDR_ADDR, 24'(target));
      gap_ns = addr_gap_ns;
    end
  endcase
  edge_time = last_edge_time;
  edge_fc = last_edge_fc;
  wait_ns(gap_ns);
  spi_read(COEF_DATA_ADDR, value);
  short_gap();

  // the word loaded for the read
  waited = 0;
  while (waited < 600 && first_store(edge_time, target) < 0.0) begin
    @(negedge clk);
    waited++;
  end
  stored = first_store(edge_time, target);
  changed = -1.0;
  foreach (change_time[i])
    if (change_time[i] < stored)
      changed = change_time[i];
  foreach (discard_time[i])
    if (discard_time[i] > changed && discard_time[i] < stored) begin
      discarded[kind]++;
      break;
    end
  foreach (store_time[i])
    if (store_time[i] > changed && store_time[i] < stored && store_addr[i] != target)
      error($sformatf("%s trial at phase %0d loaded word %0d after the last address change, %0d wanted",
                      case_name[kind], phase, store_addr[i], target));

  want = coef_model[target];
  trials[kind]++;
  if (value !== want) begin
    misses[kind]++;
    kind_text = word_kind(value, want);
    if (value === ID_VALUE)
      not_ready[kind]++;
    else if (value[23:20] == 4'hC)
      stale[kind]++;
    if (miss_lines < MAX_MISS_LINES) begin
      $display("MISS %s phase %0d: read %06h (%s), word %0d is %06h", case_name[kind], phase, value, kind_text,
               target, want);
      miss_lines++;
    end
  end

  if (stored < 0.0 || changed < 0.0) begin
    error($sformatf("%s trial at phase %0d: word %0d never loaded after the last edge", case_name[kind], phase,
                    target));
  end
  else begin
    latency = (stored - edge_time) / PERIOD_NS;
    cycles = int'((stored - changed) / PERIOD_NS + 0.5);
    if (latency > edge_latency_max[kind]) begin
      edge_latency_max[kind] = latency;
      edge_latency_phase[kind] = phase;
      edge_latency_fc[kind] = edge_fc;
    end
    if (cycles > change_latency_max[kind])
      change_latency_max[kind] = cycles;
    if (load_edge_time - stored < margin_min[kind])
      margin_min[kind] = load_edge_time - stored;
    if (verbose)
      $display("%s phase %0d: word %0d loaded %0.1f cycles after the last edge, %0d after the address change, read %06h",
               case_name[kind], phase, target, latency, cycles, value);
  end

  store_time.delete();
  store_addr.delete();
  change_time.delete();
  discard_time.delete();
endtask

task automatic sweep(input int kind);
  for (int phase = 0; phase < FRAME; phase += phase_step)
    run_trial(kind, phase);
  $display("case %-5s trials %0d misses %0d (not ready %0d, other word %0d), latency from the last edge %0.1f cycles (%0.1f ns, phase %0d, last edge at fc %0d), from the address change %0d cycles, least margin to edge %0d %0.1f ns, a fetch discarded in %0d trials",
           case_name[kind], trials[kind], misses[kind], not_ready[kind], stale[kind], edge_latency_max[kind],
           edge_latency_max[kind] * PERIOD_NS, edge_latency_phase[kind], edge_latency_fc[kind],
           change_latency_max[kind], LOAD_EDGE, margin_min[kind], discarded[kind]);
endtask

// RUN
initial begin
  logic [23:0] status;
  int total_misses;
  verbose = $test$plusargs("verbose");
  void'($value$plusargs("addr_gap_ns=%d", addr_gap_ns));
  void'($value$plusargs("data_gap_ns=%d", data_gap_ns));
  void'($value$plusargs("step=%d", phase_step));
  void'($value$plusargs("watchdog_ms=%f", watchdog_ms));
  if (phase_step < 1)
    phase_step = 1;
  $display("coef timing: clk %0.3f ns, spi_sclk %0.0f MHz, spi_cs_n high %0d ns after COEF_ADDR and %0d ns after COEF_DATA, phases 0 to %0d step %0d",
           PERIOD_NS, 500.0 / SCLK_HALF_NS, addr_gap_ns, data_gap_ns, FRAME - 1, phase_step);

  start_datapath();
  if (errors > 0) begin
    $display("COEF TIMING FAIL %0d errors at the start, first: %s", errors, first_error);
    $finish;
  end

  sweeping = 1'b1;
  for (int kind = 0; kind < CASES; kind++)
    sweep(kind);
  sweeping = 1'b0;

  check_set(1, "final");
  read_status(status);
  if (status[0] !== 1'b1 || status[3] !== 1'b0 || status[4] !== 1'b0)
    error($sformatf("STATUS %06h at the end: RUNNING, COEF_ERR and ACTIVE_SET should read 1, 0, 0", status));
  $display("frames checked for %0d FIR reads of coef: %0d, simulated %0.1f us", FIR_READS, frames_checked,
           $realtime / 1000.0);

  total_misses = 0;
  for (int kind = 0; kind < CASES; kind++) begin
    total_misses += misses[kind];
    if (trials[kind] == 0)
      error($sformatf("no trial of case %s", case_name[kind]));
  end
  if (frames_checked == 0)
    error("no frame of the sweep was checked");
  if (errors > 0)
    $display("COEF TIMING FAIL %0d errors, first: %s", errors, first_error);
  else if (total_misses > 0)
    $display("COEF TIMING FAIL %0d misses", total_misses);
  else
    $display("COEF TIMING PASS");
  $finish;
end

endmodule
