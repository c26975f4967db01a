set clk_period 7.398
set mod_mux_pin u_core/u_clocks/u_mod_mux/mux/X
set bclk_mux_pin u_core/u_clocks/u_bclk_mux/mux/X

# MODE
# Functional mode: the clock muxes pass the divided clocks and scan is off.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]

# The dividers are registers on the rising edge of clk, so both divided clocks
# start on a clk rising edge. mod_clk is high for 11 of 22 cycles, bclk for 5 of 11.
create_generated_clock -name mod_clk -source [get_ports clk] -edges {1 23 45} [get_pins $mod_mux_pin]
create_generated_clock -name bclk -source [get_ports clk] -edges {1 11 23} [get_pins $bclk_mux_pin]
create_generated_clock -name tdm_bclk -source [get_pins $bclk_mux_pin] -divide_by 1 [get_ports tdm_bclk]

create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOARD
set board_inputs [get_ports {clk rst_n test_mode scan_en scan_in[*] spi_sclk spi_cs_n spi_mosi}]
set board_outputs [get_ports {scan_out[*] spi_miso tdm_bclk tdm_fsync tdm_data tdm_ovl[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $board_inputs
set_load 10.0 $board_outputs

# ANALOG PADS
# The analog pad cell has a typical view only, so its delays get the wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sg13g2_IOPadAnalog]

# AFE MACRO
# The AFE views carry the specification's pin timing, the same at every
# corner, so the macro gets the derate of a typical-only view.
set_timing_derate -early 0.90 -cell_delay [get_cells u_afe]
set_timing_derate -late 1.10 -cell_delay [get_cells u_afe]

# SCAN INPUTS
# scan_in reaches only scan paths, which scan_en = 0 disables in this mode.
set_input_delay -clock clk -max 2.0 [get_ports {scan_in[*]}]
set_input_delay -clock clk -min 0.0 [get_ports {scan_in[*]}]

# RESET
# rst_n asserts asynchronously and is released through the reset synchronizer,
# so only its arrival at the synchronizer and the SPI ignore flag is bounded.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# SPI PORT
# The master launches MOSI and CS_N on the falling edge of spi_sclk. MISO is
# launched on the rising edge one period before the master samples it. The
# budgets count from the spi_sclk pin edge, as the master sees it.
set_input_delay -clock spi_sclk -clock_fall -max 20.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_sclk -max 24.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# SPI CROSSINGS
# spi_sclk and clk are asynchronous. Every crossing is a synchronizer or held
# data qualified by one, so each direction is bounded to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]

# TDM PORT
# Data, frame sync and flags leave on the falling edge of bclk and are
# budgeted against the forwarded clock at its pad.
set_output_delay -clock tdm_bclk -max 36.0 [get_ports {tdm_fsync tdm_data tdm_ovl[*]}]
set_output_delay -clock tdm_bclk -min 0.0 [get_ports {tdm_fsync tdm_data tdm_ovl[*]}]
