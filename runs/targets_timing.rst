Interface timing
================

This file is written by ``flow/targets_table.py`` (``make report_targets``) from the database
``build/orfs/results/ihp-sg13g2/dre_chip/eco/6_final.odb`` (SHA-256 336172c66903) with the parasitics of its sign-off run in
``build/signoff/dre_chip``, with the repository at commit fb5a133. Edit the scripts, not
this file.

Each mode is timed with its own SDC as sign-off times it: the kit Liberty of the corner, propagated
clocks, on-chip variation with the derates that the SDC sets, and the SPEF that sign-off extracted
for the corner. Setup is judged at the slow corner and hold at the fast one. ``flow/report_targets.tcl``
runs one OpenROAD session per mode and corner and gives the worst slack of each class over every
path group.

.. list-table::
   :header-rows: 1

   * - class
     - paths
   * - AFE inputs
     - paths ending at the input pins of ``u_afe`` (``reset``, ``enable[*]``)
   * - AFE outputs
     - paths starting at the output pins of ``u_afe`` (``data_high[*]``, ``data_low[*]``)
   * - SPI inputs
     - paths from the ports ``spi_sclk``, ``spi_cs_n`` and ``spi_mosi``
   * - SPI output
     - paths to the port ``spi_miso``
   * - TDM outputs
     - paths to the ports ``tdm_data``, ``tdm_fsync`` and ``tdm_ovl[*]``

The AFE clock is gated off in test mode, so case analysis holds ``u_afe/mclk`` at 0 in ``shift``
and the AFE pins have no timed path there. ``flow/report_targets.tcl`` accepts an empty AFE class
only when it finds that pin at a constant, and fails on any other empty class.

``spi_sclk`` clocks the SPI registers in ``func`` and is deselected by the clock mux in ``shift``, so
no data path starts at it and the SPI input figures are those of ``spi_cs_n`` and ``spi_mosi``. The
TDM outputs are timed against ``tdm_bclk`` in ``func`` and against ``clk`` in ``shift``, as each SDC defines.

Verdict: **pass**.

Results
-------

.. list-table::
   :header-rows: 1

   * - class
     - ``func`` setup, slow (ns)
     - ``func`` hold, fast (ns)
     - ``shift`` setup, slow (ns)
     - ``shift`` hold, fast (ns)
   * - AFE inputs
     - +77.268
     - +81.446
     - not timed, ``u_afe/mclk`` at 0
     - not timed, ``u_afe/mclk`` at 0
   * - AFE outputs
     - +76.999
     - +81.395
     - not timed, ``u_afe/mclk`` at 0
     - not timed, ``u_afe/mclk`` at 0
   * - SPI inputs
     - +1.127
     - +25.313
     - +27.143
     - +0.237
   * - SPI output
     - +17.685
     - +2.481
     - +20.563
     - +2.917
   * - TDM outputs
     - +6.486
     - +36.704
     - +1.061
     - +22.787
   * - whole design (not judged)
     - +0.422
     - +0.069
     - +1.061
     - +0.069
   * - sign-off's ``slack``
     - +0.422
     - +0.069
     - +1.061
     - +0.069
   * - clock uncertainty
     - 0.220
     - 0.050
     - 0.220
     - 0.050

The whole-design row is the worst slack of every path and check in the session, and it must match
sign-off's worst of its setup, recovery and output setup items (slow) or hold, removal and output
hold items (fast) for the same database. The clock uncertainty is read back from the constraints
that the timer holds after each SDC, for every clock of the mode.

Worst endpoints
---------------

.. list-table::
   :header-rows: 1

   * - mode, check
     - class
     - slack (ns)
     - from
     - to
     - clocks
   * - ``func`` setup
     - AFE inputs
     - +77.268
     - ``u_core/u_afe_port/afe_enable[3]$_DFF_NN0_/Q``
     - ``u_afe/enable[3]``
     - mod_clk to mod_clk
   * - ``func`` setup
     - AFE outputs
     - +76.999
     - ``u_afe/data_low[11]``
     - ``u_core/u_afe_port/afe_word[27]$_DFF_NN0_/D``
     - mod_clk to mod_clk
   * - ``func`` setup
     - SPI inputs
     - +1.127
     - ``spi_mosi``
     - ``u_core/u_spi/rd_hold_addr[0]$_SDFFE_PN0P_/D``
     - spi_sclk to spi_sclk
   * - ``func`` setup
     - SPI output
     - +17.685
     - ``u_core/u_spi/ignore$_DFFE_PN1N_/Q``
     - ``spi_miso``
     - spi_sclk to spi_sclk
   * - ``func`` setup
     - TDM outputs
     - +6.486
     - ``u_core/u_tdm/tdm_data$_DFF_NN0_/Q``
     - ``tdm_data``
     - bclk to tdm_bclk
   * - ``func`` hold
     - AFE inputs
     - +81.446
     - ``u_core/u_afe_port/afe_enable[5]$_DFF_NN0_/Q``
     - ``u_afe/enable[5]``
     - mod_clk to mod_clk
   * - ``func`` hold
     - AFE outputs
     - +81.395
     - ``u_afe/data_high[6]``
     - ``u_core/u_afe_port/afe_word[6]$_DFF_NN0_/D``
     - mod_clk to mod_clk
   * - ``func`` hold
     - SPI inputs
     - +25.313
     - ``spi_cs_n``
     - ``u_core/u_spi/shift_in[13]$_DFF_PN0_/RESET_B``
     - spi_sclk to spi_sclk
   * - ``func`` hold
     - SPI output
     - +2.481
     - ``u_core/u_spi/miso_q$_DFF_PN0_/Q``
     - ``spi_miso``
     - spi_sclk to spi_sclk
   * - ``func`` hold
     - TDM outputs
     - +36.704
     - ``u_core/u_tdm/tdm_ovl[0]$_DFFE_NN0P_/Q``
     - ``tdm_ovl[0]``
     - bclk to tdm_bclk
   * - ``shift`` setup
     - SPI inputs
     - +27.143
     - ``spi_mosi``
     - ``u_core/u_spi/rd_hold_addr[0]$_SDFFE_PN0P_/D``
     - clk to clk
   * - ``shift`` setup
     - SPI output
     - +20.563
     - ``u_core/u_spi/ignore$_DFFE_PN1N_/Q``
     - ``spi_miso``
     - clk to clk
   * - ``shift`` setup
     - TDM outputs
     - +1.061
     - ``u_core/u_tdm/tdm_data$_DFF_NN0_/Q``
     - ``tdm_data``
     - clk to clk
   * - ``shift`` hold
     - SPI inputs
     - +0.237
     - ``spi_mosi``
     - ``u_core/u_spi/shift_in[0]$_DFF_PN0_/D``
     - clk to clk
   * - ``shift`` hold
     - SPI output
     - +2.917
     - ``u_core/u_spi/miso_q$_DFF_PN0_/Q``
     - ``spi_miso``
     - clk to clk
   * - ``shift`` hold
     - TDM outputs
     - +22.787
     - ``u_core/u_tdm/tdm_ovl[0]$_DFFE_NN0P_/Q``
     - ``tdm_ovl[0]``
     - clk to clk

