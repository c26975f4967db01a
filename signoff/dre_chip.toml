include = "signoff/dre_chip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/orfs/results/ihp-sg13g2/dre_chip/base/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/dre_chip/eco/6_final.odb"
gds = "build/gds/dre_chip.gds"

# CORNERS
# The pad ring's Liberty joins each corner of the kit's cells.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "dre_afe"
lef = "views/dre_afe.lef"
gds = "build/views/dre_afe.gds"
netlist = "build/views/dre_afe.cdl"
lib = { slow = "views/dre_afe_slow_1p08V_125C.lib", typical = "views/dre_afe_typ_1p20V_25C.lib", fast = "views/dre_afe_fast_1p32V_m40C.lib" }
model = ["tb/dre_afe_model.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
# The tester drives every input and strobes every output on clk in scan test.
[[timing.port]]
name = ["scan_en", "rst_n", "spi_cs_n", "spi_mosi", "spi_miso", "tdm_bclk", "tdm_fsync", "tdm_data", "tdm_ovl"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10000.0

# The scan inputs reach only disabled scan paths in functional mode.
[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10000.0

# The board's 10 pF lies above the output pads' Liberty limits, though inside their
# tables, so their outside pins are held to the tables' range.
[[timing.macro_pin]]
name = ["pad_spi_miso/pad", "pad_tdm_bclk/pad", "pad_tdm_fsync/pad", "pad_tdm_data/pad",
        "pad_tdm_ovl_0/pad", "pad_tdm_ovl_1/pad", "pad_tdm_ovl_2/pad", "pad_tdm_ovl_3/pad",
        "pad_scan_out_0/pad", "pad_scan_out_1/pad", "pad_scan_out_2/pad", "pad_scan_out_3/pad"]
reason = "board load of 10 pF on every digital output, above the pad's own capacitance limit"

[[timing.analog_port]]
name = ["afe_inp", "afe_inn", "afe_refp", "afe_refn", "afe_vcm", "afe_avdd", "afe_avss"]
reason = "analog inputs, references and supplies of the AFE, wired through analog pads to the macro with no digital timing"

# EXTRA BENCH RUNS
# The bench has twelve runs at most, so the saturation-mark case runs as an extra bench
# of the same testbench, for the mutants and coverage.
[[extra_bench]]
top = "dre_chip_tb"
files = ["tb/dre_tb_pkg.sv", "tb/dre_chip_tb.sv"]
plusargs = ["+test=sat_one_path"]

# POWER
# The workload run is the power virus. Its power is averaged from the first segment on,
# after reset and register set-up.
[power]
from_ns = "segment_start_ns"

# SCAN
[[inserted]]
hold = { test_mode = 0, scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow before the power grid and after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_clocks.u_rst_sync.*"]
modes = ["func"]
reason = "the chip reset is released into clk through its two-flop synchronizer"

# rst_n sets the SPI ignore flag at once and, with spi_cs_n high, holds the transfer
# reset. Its release meets spi_sclk edges only in a transfer whose edges began before the
# release, which the set flag ignores (no request, spi_miso low), or in an accepted
# transfer, whose first edge the interface specification places at least its stated lead
# time after rst_n rises at the pin.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func"]
reason = "asynchronous set of the ignore flag and hold of the transfer reset; the release meets only edges of an ignored transfer, at which the flag takes its set value again, or the first edge of an accepted transfer, which the interface specification places at least its lead time after rst_n rises"

[[crossing]]
scheme = "other"
from = ["u_core.u_clocks.u_rst_sync.stage2", "u_core.u_clocks.divider_ready"]
to = ["u_core.u_spi.wr_toggle", "u_core.u_spi.rd_toggle"]
modes = ["func"]
reason = "the request toggles leave their reset with the released chip reset (the synchronizer and the dividers' ready flag), at most three clk cycles after rst_n rises or 16 after a pulse shorter than 13; an ignored transfer raises no request then, and an accepted transfer's first spi_sclk edge comes after the lead time that the interface specification derives from those cycles and the rst_n delay chain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.wr_toggle", "u_core.u_spi.rd_toggle"]
reason = "write and read request toggles from spi_sclk into clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.wr_hold_addr", "u_core.u_spi.wr_hold_data", "u_core.u_spi.rd_hold_addr"]
reason = "held request words, taken into clk only when the synchronized toggle shows a new request; they change at most once in 7 spi_sclk periods"

# The read word crosses back without a synchronizer. The protocol leaves 8 spi_sclk
# periods (400 ns) between the request and the edge that loads word 0, and 24 for
# each later word, while the register file answers within 40 clk cycles (296 ns).
[[crossing]]
scheme = "other"
from = ["u_core.u_regs.rd_data"]
to = ["u_core.u_spi.shift_out", "u_core.u_spi.miso_q"]
modes = ["func"]
reason = "read data held stable by the SPI protocol before the spi_sclk edge that loads it"

# GOALS
# Release 1.2 recovers clock power under the power virus: at most 36 mW at the typical
# corner, 30% below release 1.1's 51.8 mW.
[[goal]]
figure = "power_mw"
max = 36.0
