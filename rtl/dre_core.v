// Digital core of the decimator: clocks, host port, BIST, datapath and memories.
module dre_core #(
  parameter LANES = 1
) (
  input         clk,
  input         rst_n,
  input         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input         scan_en,
  input  [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output [3:0]  scan_out,
  input         spi_sclk,
  input         spi_cs_n,
  input         spi_mosi,
  output        spi_miso,
  output        tdm_bclk,
  output        tdm_fsync,
  output        tdm_data,
  output [3:0]  tdm_ovl,
  output        afe_mclk,
  input  [15:0] afe_data_high,
  input  [15:0] afe_data_low,
  output [7:0]  afe_enable,
  output        afe_reset
);

// SCAN
// The chains are stitched after synthesis, so scan_in and scan_en have no load here.
assign scan_out = 4'b0000;

// CLOCKS AND RESET
wire        rst_sync_n;
wire        boundary_rst_n;
wire [10:0] frame_count;
wire        frame_start;
wire [4:0]  mod_phase;
wire [5:0]  mod_index;
wire        mod_clk;
wire        bclk;
// verilator lint_off UNUSEDSIGNAL
wire [3:0]  bit_phase;   // the TDM unit counts from frame_count
wire [6:0]  bit_index;
// verilator lint_on UNUSEDSIGNAL

dre_clocks u_clocks (
  .clk(clk),
  .rst_n(rst_n),
  .test_mode(test_mode),
  .rst_sync_n(rst_sync_n),
  .boundary_rst_n(boundary_rst_n),
  .frame_count(frame_count),
  .frame_start(frame_start),
  .mod_phase(mod_phase),
  .mod_index(mod_index),
  .bit_phase(bit_phase),
  .bit_index(bit_index),
  .mod_clk(mod_clk),
  .bclk(bclk),
  .afe_mclk(afe_mclk)
);

// AFE PORT
wire [31:0] afe_word;
wire [7:0]  afe_enable_setting;
wire        afe_reset_setting;

dre_afe_port u_afe_port (
  .mod_clk(mod_clk),
  .rst_sync_n(rst_sync_n),
  .boundary_rst_n(boundary_rst_n),
  .afe_data_high(afe_data_high),
  .afe_data_low(afe_data_low),
  .afe_word(afe_word),
  .enable_setting(afe_enable_setting),
  .reset_setting(afe_reset_setting),
  .afe_enable(afe_enable),
  .afe_reset(afe_reset)
);

// HOST PORT
wire        wr_valid;
wire [6:0]  wr_addr;
wire [23:0] wr_data;
wire        rd_valid;
wire [6:0]  rd_addr;
wire [23:0] rd_data;

dre_spi u_spi (
  .spi_sclk(spi_sclk),
  .spi_cs_n(spi_cs_n),
  .spi_mosi(spi_mosi),
  .spi_miso(spi_miso),
  .clk(clk),
  .rst_sync_n(rst_sync_n),
  .rst_n(rst_n),
  .test_mode(test_mode),
  .wr_valid(wr_valid),
  .wr_addr(wr_addr),
  .wr_data(wr_data),
  .rd_valid(rd_valid),
  .rd_addr(rd_addr),
  .rd_data(rd_data)
);

// REGISTER FILE
wire        soft_reset;
wire        coef_set;
wire        lms_en;
wire [7:0]  look_len;
wire [2:0]  ramp;
wire [5:0]  lms_mu;
wire [23:0] lms_floor;
wire [23:0] clip_level;
wire [1:0]  lms_sel_channel;
wire [3:0]  lms_sel_weight;
wire        bist_start;
wire        running;
wire        bist_busy;
wire        bist_done;
wire [8:0]  bist_fail;
wire [8:0]  bist_done_each;
wire        active_set;
wire [7:0]  l_effective;
wire [2:0]  ramp_effective;
wire [23:0] lms_weight;
wire        coef_refused;
wire        coef_wr_req;
wire [7:0]  coef_wr_addr;
wire [23:0] coef_wr_data;
wire        coef_wr_done;
wire        coef_rd_req;
wire [7:0]  coef_rd_addr;
wire        coef_rd_grant;
wire        coef_rd_done;
wire [23:0] coef_rd_data;

dre_regs u_regs (
  .clk(clk),
  .rst_sync_n(rst_sync_n),
  .test_mode(test_mode),
  .wr_valid(wr_valid),
  .wr_addr(wr_addr),
  .wr_data(wr_data),
  .rd_valid(rd_valid),
  .rd_addr(rd_addr),
  .rd_data(rd_data),
  .soft_reset(soft_reset),
  .coef_set(coef_set),
  .lms_en(lms_en),
  .look_len(look_len),
  .ramp(ramp),
  .lms_mu(lms_mu),
  .lms_floor(lms_floor),
  .clip_level(clip_level),
  .afe_enable_setting(afe_enable_setting),
  .afe_reset_setting(afe_reset_setting),
  .lms_sel_channel(lms_sel_channel),
  .lms_sel_weight(lms_sel_weight),
  .bist_start(bist_start),
  .running(running),
  .bist_busy(bist_busy),
  .bist_done(bist_done),
  .bist_fail(bist_fail),
  .bist_done_each(bist_done_each),
  .active_set(active_set),
  .l_effective(l_effective),
  .ramp_effective(ramp_effective),
  .lms_weight(lms_weight),
  .coef_refused(coef_refused),
  .coef_wr_req(coef_wr_req),
  .coef_wr_addr(coef_wr_addr),
  .coef_wr_data(coef_wr_data),
  .coef_wr_done(coef_wr_done),
  .coef_rd_req(coef_rd_req),
  .coef_rd_addr(coef_rd_addr),
  .coef_rd_grant(coef_rd_grant),
  .coef_rd_done(coef_rd_done),
  .coef_rd_data(coef_rd_data)
);

// BIST
wire         clear_start;
wire         clear_busy;
wire [8:0]   bist_en;
wire [8:0]   bist_men;
wire [8:0]   bist_wen;
wire [8:0]   bist_ren;
wire [71:0]  bist_addr;
wire [351:0] bist_din;
wire [351:0] sram_dout;

dre_bist u_bist (
  .clk(clk),
  .rst_sync_n(rst_sync_n),
  .test_mode(test_mode),
  .bist_start(bist_start),
  .clear_start(clear_start),
  .bist_busy(bist_busy),
  .bist_done(bist_done),
  .bist_fail(bist_fail),
  .bist_done_each(bist_done_each),
  .clear_busy(clear_busy),
  .bist_en(bist_en),
  .bist_men(bist_men),
  .bist_wen(bist_wen),
  .bist_ren(bist_ren),
  .bist_addr(bist_addr),
  .bist_din(bist_din),
  .sram_dout(sram_dout)
);

// CIC
wire        dp_clear = soft_reset;
wire        y_valid;
wire [2:0]  y_path;
wire [23:0] y_data;
wire        y_last;

dre_cic u_cic (
  .clk(clk),
  .rst_sync_n(rst_sync_n),
  .test_mode(test_mode),
  .dp_clear(dp_clear),
  .running(running),
  .frame_count(frame_count),
  .mod_phase(mod_phase),
  .mod_index(mod_index),
  .afe_word(afe_word),
  .y_valid(y_valid),
  .y_path(y_path),
  .y_data(y_data),
  .y_last(y_last)
);

// FIR AND LANES
wire         first_frame;
wire         frame_go;
wire [3:0]   hist_men;
wire [3:0]   hist_wen;
wire [3:0]   hist_ren;
wire [31:0]  hist_addr;
wire [31:0]  hist_din;
wire         coef_men;
wire         coef_wen;
wire         coef_ren;
wire [7:0]   coef_addr;
wire [31:0]  coef_din;
wire         lms_start;
wire [3:0]   lms_step;
wire [95:0]  lms_weight_bus;
wire [95:0]  lms_data_bus;
wire [119:0] lms_sum;
wire [3:0]   lms_sum_valid;
wire [191:0] fir_out;
wire [7:0]   fir_sat;
wire [7:0]   fir_clip;
wire         fir_done;

dre_fir #(
  .LANES(LANES)
) u_fir (
  .clk(clk),
  .rst_sync_n(rst_sync_n),
  .test_mode(test_mode),
  .dp_clear(dp_clear),
  .frame_count(frame_count),
  .clear_busy(clear_busy),
  .clear_start(clear_start),
  .running(running),
  .first_frame(first_frame),
  .frame_go(frame_go),
  .coef_set(coef_set),
  .clip_level(clip_level),
  .active_set(active_set),
  .bist_start(bist_start),
  .bist_busy(bist_busy),
  .y_valid(y_valid),
  .y_path(y_path),
  .y_data(y_data),
  .y_last(y_last),
  .hist_men(hist_men),
  .hist_wen(hist_wen),
  .hist_ren(hist_ren),
  .hist_addr(hist_addr),
  .hist_din(hist_din),
  .hist_dout({sram_dout[119:96], sram_dout[87:64], sram_dout[55:32], sram_dout[23:0]}),
  .coef_men(coef_men),
  .coef_wen(coef_wen),
  .coef_ren(coef_ren),
  .coef_addr(coef_addr),
  .coef_din(coef_din),
  .coef_dout(sram_dout[151:128]),
  .coef_wr_req(coef_wr_req),
  .coef_wr_addr(coef_wr_addr),
  .coef_wr_data(coef_wr_data),
  .coef_wr_done(coef_wr_done),
  .coef_refused(coef_refused),
  .coef_rd_req(coef_rd_req),
  .coef_rd_addr(coef_rd_addr),
  .coef_rd_grant(coef_rd_grant),
  .coef_rd_done(coef_rd_done),
  .coef_rd_data(coef_rd_data),
  .lms_start(lms_start),
  .lms_step(lms_step),
  .lms_weight_bus(lms_weight_bus),
  .lms_data_bus(lms_data_bus),
  .lms_sum(lms_sum),
  .lms_sum_valid(lms_sum_valid),
  .fir_out(fir_out),
  .fir_sat(fir_sat),
  .fir_clip(fir_clip),
  .fir_done(fir_done)
);

// LOOK-AHEAD
wire [3:0]   look_men;
wire [3:0]   look_wen;
wire [3:0]   look_ren;
wire [31:0]  look_addr;
wire [191:0] look_din;
wire         pair_valid;
wire [95:0]  pair_high;
wire [95:0]  pair_low;
wire [3:0]   target;
wire [3:0]   frozen;
wire [3:0]   overload;
wire [3:0]   blend_idle;

dre_lookahead u_lookahead (
  .clk(clk),
  .rst_sync_n(rst_sync_n),
  .test_mode(test_mode),
  .dp_clear(dp_clear),
  .frame_go(frame_go),
  .first_frame(first_frame),
  .look_len(look_len),
  .ramp(ramp),
  .blend_idle(blend_idle),
  .fir_done(fir_done),
  .fir_out(fir_out),
  .fir_sat(fir_sat),
  .fir_clip(fir_clip),
  .look_men(look_men),
  .look_wen(look_wen),
  .look_ren(look_ren),
  .look_addr(look_addr),
  .look_din(look_din),
  .look_dout(sram_dout[351:160]),
  .pair_valid(pair_valid),
  .pair_high(pair_high),
  .pair_low(pair_low),
  .target(target),
  .frozen(frozen),
  .overload(overload),
  .l_effective(l_effective),
  .ramp_effective(ramp_effective)
);

// LMS
wire [111:0] yhat;
wire         yhat_ready;

dre_lms u_lms (
  .clk(clk),
  .rst_sync_n(rst_sync_n),
  .test_mode(test_mode),
  .dp_clear(dp_clear),
  .frame_go(frame_go),
  .lms_en(lms_en),
  .lms_mu(lms_mu),
  .lms_floor(lms_floor),
  .pair_valid(pair_valid),
  .pair_high(pair_high),
  .pair_low(pair_low),
  .frozen(frozen),
  .taps_ready(lms_start),
  .lms_step(lms_step),
  .lms_weight_bus(lms_weight_bus),
  .lms_data_bus(lms_data_bus),
  .lms_sum(lms_sum),
  .lms_sum_valid(lms_sum_valid),
  .yhat(yhat),
  .yhat_ready(yhat_ready),
  .sel_channel(lms_sel_channel),
  .sel_weight(lms_sel_weight),
  .sel_value(lms_weight)
);

// CROSSFADE
wire [111:0] blend_out;

dre_crossfade u_crossfade (
  .clk(clk),
  .rst_sync_n(rst_sync_n),
  .test_mode(test_mode),
  .dp_clear(dp_clear),
  .start(yhat_ready),
  .target(target),
  .ramp_exponent(ramp_effective),
  .pair_high(pair_high),
  .yhat(yhat),
  .blend_out(blend_out),
  .blend_idle(blend_idle)
);

// TDM
wire [127:0] slot_in = {blend_out[111:84], 4'b0000,
                        blend_out[83:56], 4'b0000,
                        blend_out[55:28], 4'b0000,
                        blend_out[27:0], 4'b0000};

dre_tdm u_tdm (
  .clk(clk),
  .bclk(bclk),
  .rst_sync_n(rst_sync_n),
  .boundary_rst_n(boundary_rst_n),
  .test_mode(test_mode),
  .frame_start(frame_start),
  .frame_count(frame_count),
  .slot_in(slot_in),
  .ovl_in(overload),
  .tdm_data(tdm_data),
  .tdm_fsync(tdm_fsync),
  .tdm_ovl(tdm_ovl)
);

assign tdm_bclk = bclk;

// MEMORIES
dre_sram_256x32 hist0 (
  .clk(clk),
  .rst_sync_n(rst_sync_n),
  .test_mode(test_mode),
  .men(hist_men[0]),
  .wen(hist_wen[0]),
  .ren(hist_ren[0]),
  .addr(hist_addr[7:0]),
  .din(hist_din),
  .dout(sram_dout[31:0]),
  .bist_en(bist_en[0]),
  .bist_men(bist_men[0]),
  .bist_wen(bist_wen[0]),
  .bist_ren(bist_ren[0]),
  .bist_addr(bist_addr[7:0]),
  .bist_din(bist_din[31:0])
);

dre_sram_256x32 hist1 (
  .clk(clk),
  .rst_sync_n(rst_sync_n),
  .test_mode(test_mode),
  .men(hist_men[1]),
  .wen(hist_wen[1]),
  .ren(hist_ren[1]),
  .addr(hist_addr[15:8]),
  .din(hist_din),
  .dout(sram_dout[63:32]),
  .bist_en(bist_en[1]),
  .bist_men(bist_men[1]),
  .bist_wen(bist_wen[1]),
  .bist_ren(bist_ren[1]),
  .bist_addr(bist_addr[15:8]),
  .bist_din(bist_din[63:32])
);

dre_sram_256x32 hist2 (
  .clk(clk),
  .rst_sync_n(rst_sync_n),
  .test_mode(test_mode),
  .men(hist_men[2]),
  .wen(hist_wen[2]),
  .ren(hist_ren[2]),
  .addr(hist_addr[23:16]),
  .din(hist_din),
  .dout(sram_dout[95:64]),
  .bist_en(bist_en[2]),
  .bist_men(bist_men[2]),
  .bist_wen(bist_wen[2]),
  .bist_ren(bist_ren[2]),
  .bist_addr(bist_addr[23:16]),
  .bist_din(bist_din[95:64])
);

dre_sram_256x32 hist3 (
  .clk(clk),
  .rst_sync_n(rst_sync_n),
  .test_mode(test_mode),
  .men(hist_men[3]),
  .wen(hist_wen[3]),
  .ren(hist_ren[3]),
  .addr(hist_addr[31:24]),
  .din(hist_din),
  .dout(sram_dout[127:96]),
  .bist_en(bist_en[3]),
  .bist_men(bist_men[3]),
  .bist_wen(bist_wen[3]),
  .bist_ren(bist_ren[3]),
  .bist_addr(bist_addr[31:24]),
  .bist_din(bist_din[127:96])
);

dre_sram_256x32 coef (
  .clk(clk),
  .rst_sync_n(rst_sync_n),
  .test_mode(test_mode),
  .men(coef_men),
  .wen(coef_wen),
  .ren(coef_ren),
  .addr(coef_addr),
  .din(coef_din),
  .dout(sram_dout[159:128]),
  .bist_en(bist_en[4]),
  .bist_men(bist_men[4]),
  .bist_wen(bist_wen[4]),
  .bist_ren(bist_ren[4]),
  .bist_addr(bist_addr[39:32]),
  .bist_din(bist_din[159:128])
);

dre_sram_256x48 look0 (
  .clk(clk),
  .rst_sync_n(rst_sync_n),
  .test_mode(test_mode),
  .men(look_men[0]),
  .wen(look_wen[0]),
  .ren(look_ren[0]),
  .addr(look_addr[7:0]),
  .din(look_din[47:0]),
  .dout(sram_dout[207:160]),
  .bist_en(bist_en[5]),
  .bist_men(bist_men[5]),
  .bist_wen(bist_wen[5]),
  .bist_ren(bist_ren[5]),
  .bist_addr(bist_addr[47:40]),
  .bist_din(bist_din[207:160])
);

dre_sram_256x48 look1 (
  .clk(clk),
  .rst_sync_n(rst_sync_n),
  .test_mode(test_mode),
  .men(look_men[1]),
  .wen(look_wen[1]),
  .ren(look_ren[1]),
  .addr(look_addr[15:8]),
  .din(look_din[95:48]),
  .dout(sram_dout[255:208]),
  .bist_en(bist_en[6]),
  .bist_men(bist_men[6]),
  .bist_wen(bist_wen[6]),
  .bist_ren(bist_ren[6]),
  .bist_addr(bist_addr[55:48]),
  .bist_din(bist_din[255:208])
);

dre_sram_256x48 look2 (
  .clk(clk),
  .rst_sync_n(rst_sync_n),
  .test_mode(test_mode),
  .men(look_men[2]),
  .wen(look_wen[2]),
  .ren(look_ren[2]),
  .addr(look_addr[23:16]),
  .din(look_din[143:96]),
  .dout(sram_dout[303:256]),
  .bist_en(bist_en[7]),
  .bist_men(bist_men[7]),
  .bist_wen(bist_wen[7]),
  .bist_ren(bist_ren[7]),
  .bist_addr(bist_addr[63:56]),
  .bist_din(bist_din[303:256])
);

dre_sram_256x48 look3 (
  .clk(clk),
  .rst_sync_n(rst_sync_n),
  .test_mode(test_mode),
  .men(look_men[3]),
  .wen(look_wen[3]),
  .ren(look_ren[3]),
  .addr(look_addr[31:24]),
  .din(look_din[191:144]),
  .dout(sram_dout[351:304]),
  .bist_en(bist_en[8]),
  .bist_men(bist_men[8]),
  .bist_wen(bist_wen[8]),
  .bist_ren(bist_ren[8]),
  .bist_addr(bist_addr[71:64]),
  .bist_din(bist_din[351:304])
);

endmodule
