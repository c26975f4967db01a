kind = "block"
kit = "ihp-sg13g2"
cells = 62000                 # ceiling, twice the planned 31,000

[limits]
ir_drop_pct = 1.6             # 2% per rail at 1.25 x power-virus power; a static solve is linear in current

[timing]
max_delay_ns = 7.398          # crossings and asynchronous inputs, one clk period

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.398             # 2,816 x 48 kHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0              # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "mod_clk"
modes = ["func"]
period_ns = 162.757           # clk / 22
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "bclk"
modes = ["func"]
period_ns = 81.379            # clk / 11
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "tdm_bclk"
modes = ["func"]
period_ns = 81.379            # bclk forwarded on its pad
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "spi_sclk"
modes = ["func"]
period_ns = 50.0              # 20 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "mod_clk"
modes = ["shift"]
optional = true
period_ns = 880.0             # clk / 22 at 40 ns
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["bclk", "tdm_bclk"]
modes = ["shift"]
optional = true
period_ns = 440.0             # clk / 11 at 40 ns
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.22]

# PORTS
[[timing.port]]
name = ["spi_cs_n", "spi_mosi", "spi_miso"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 24.0]
driver = "sg13g2_buf_4"
load_ff = 10000.0

[[timing.port]]
name = ["tdm_fsync", "tdm_data", "tdm_ovl"]
modes = ["func"]
output_ns = [0.0, 36.0]       # against the forwarded tdm_bclk at its pad
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10000.0

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10000.0

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# GOALS
[[goal]]
figure = "bench_frame_cycles"  # FIGURE frame_cycles from the workload run: clk cycles between frames
max = 1408

[[goal]]
figure = "die_area_um2"        # outline fixed at RTL freeze: 2,640 um square die
max = 6969600
