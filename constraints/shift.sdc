set clk_period 40.0

# MODE
# Test mode puts every register on clk. scan_en is left free, so that both
# shift and capture paths are timed on clk.
set_case_analysis 1 [get_ports test_mode]

# CLOCKS
# In test mode the clock muxes put every register on clk.
create_clock -name clk -period $clk_period [get_ports clk]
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

# SCAN PORTS
# The tester times every pin against the clk pin edge.
set_input_delay -clock clk -max 10.0 [get_ports {scan_in[*] scan_en}]
set_input_delay -clock clk -min 0.0 [get_ports {scan_in[*] scan_en}]
set_output_delay -clock clk -max 10.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# The tester drives and strobes the functional pins on clk during capture, and
# rst_n drives the asynchronous resets directly in test mode.
set_input_delay -clock clk -max 10.0 [get_ports {rst_n spi_cs_n spi_mosi}]
set_input_delay -clock clk -min 0.0 [get_ports {rst_n spi_cs_n spi_mosi}]
set_output_delay -clock clk -max 10.0 [get_ports {spi_miso tdm_bclk tdm_fsync tdm_data tdm_ovl[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {spi_miso tdm_bclk tdm_fsync tdm_data tdm_ovl[*]}]
