Interface timing
================

This file is written by ``flow/targets_table.py`` (``make report_targets``) from the database
``build/orfs/results/ihp-sg13g2/dre_chip/eco/6_final.odb`` (SHA-256 933c0d8ca31e) with the parasitics of its sign-off run in
``build/signoff/dre_chip``, with the repository at commit d02c998. Edit the scripts, not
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
     - +77.062
     - +81.506
     - not timed, ``u_afe/mclk`` at 0
     - not timed, ``u_afe/mclk`` at 0
   * - AFE outputs
     - +77.011
     - +81.327
     - not timed, ``u_afe/mclk`` at 0
     - not timed, ``u_afe/mclk`` at 0
   * - SPI inputs
     - +1.000
     - +25.229
     - +27.027
     - +0.287
   * - SPI output
     - +18.805
     - +2.265
     - +21.670
     - +2.709
   * - TDM outputs
     - +6.383
     - +36.749
     - +1.207
     - +22.728
   * - whole design (not judged)
     - +0.379
     - +0.058
     - +1.207
     - +0.058
   * - sign-off's ``slack``
     - +0.379
     - +0.058
     - +1.207
     - +0.058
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
     - +77.062
     - ``u_core/u_afe_port/afe_enable[5]$_DFF_NN0_/Q``
     - ``u_afe/enable[5]``
     - mod_clk to mod_clk
   * - ``func`` setup
     - AFE outputs
     - +77.011
     - ``u_afe/data_low[14]``
     - ``u_core/u_afe_port/afe_word[30]$_DFF_NN0_/D``
     - mod_clk to mod_clk
   * - ``func`` setup
     - SPI inputs
     - +1.000
     - ``spi_mosi``
     - ``u_core/u_spi/rd_hold_addr[0]$_SDFFE_PN0P_/D``
     - spi_sclk to spi_sclk
   * - ``func`` setup
     - SPI output
     - +18.805
     - ``u_core/u_spi/spi_miso$_DFF_PN0_/Q``
     - ``spi_miso``
     - spi_sclk to spi_sclk
   * - ``func`` setup
     - TDM outputs
     - +6.383
     - ``u_core/u_tdm/tdm_ovl[1]$_DFFE_NN0P_/Q``
     - ``tdm_ovl[1]``
     - bclk to tdm_bclk
   * - ``func`` hold
     - AFE inputs
     - +81.506
     - ``u_core/u_afe_port/afe_enable[1]$_DFF_NN0_/Q``
     - ``u_afe/enable[1]``
     - mod_clk to mod_clk
   * - ``func`` hold
     - AFE outputs
     - +81.327
     - ``u_afe/data_low[2]``
     - ``u_core/u_afe_port/afe_word[18]$_DFF_NN0_/D``
     - mod_clk to mod_clk
   * - ``func`` hold
     - SPI inputs
     - +25.229
     - ``spi_cs_n``
     - ``u_core/u_spi/spi_miso$_DFF_PN0_/RESET_B``
     - spi_sclk to spi_sclk
   * - ``func`` hold
     - SPI output
     - +2.265
     - ``u_core/u_spi/spi_miso$_DFF_PN0_/Q``
     - ``spi_miso``
     - spi_sclk to spi_sclk
   * - ``func`` hold
     - TDM outputs
     - +36.749
     - ``u_core/u_tdm/tdm_data$_DFF_NN0_/Q``
     - ``tdm_data``
     - bclk to tdm_bclk
   * - ``shift`` setup
     - SPI inputs
     - +27.027
     - ``spi_mosi``
     - ``u_core/u_spi/rd_hold_addr[0]$_SDFFE_PN0P_/D``
     - clk to clk
   * - ``shift`` setup
     - SPI output
     - +21.670
     - ``u_core/u_spi/spi_miso$_DFF_PN0_/Q``
     - ``spi_miso``
     - clk to clk
   * - ``shift`` setup
     - TDM outputs
     - +1.207
     - ``u_core/u_tdm/tdm_ovl[1]$_DFFE_NN0P_/Q``
     - ``tdm_ovl[1]``
     - clk to clk
   * - ``shift`` hold
     - SPI inputs
     - +0.287
     - ``spi_mosi``
     - ``u_core/u_spi/shift_in[0]$_DFF_PN0_/D``
     - clk to clk
   * - ``shift`` hold
     - SPI output
     - +2.709
     - ``u_core/u_spi/spi_miso$_DFF_PN0_/Q``
     - ``spi_miso``
     - clk to clk
   * - ``shift`` hold
     - TDM outputs
     - +22.728
     - ``u_core/u_tdm/tdm_data$_DFF_NN0_/Q``
     - ``tdm_data``
     - clk to clk

