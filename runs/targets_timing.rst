Interface timing
================

This file is written by ``flow/targets_table.py`` (``make report_targets``) from the database
``build/orfs/results/ihp-sg13g2/dre_chip/eco/6_final.odb`` (SHA-256 28cb6424cf84) with the parasitics of its sign-off run in
``build/signoff/dre_chip``, with the repository at commit fadb776. Edit the scripts, not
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
     - +77.124
     - +81.521
     - not timed, ``u_afe/mclk`` at 0
     - not timed, ``u_afe/mclk`` at 0
   * - AFE outputs
     - +76.965
     - +81.354
     - not timed, ``u_afe/mclk`` at 0
     - not timed, ``u_afe/mclk`` at 0
   * - SPI inputs
     - +1.233
     - +25.147
     - +27.345
     - +0.143
   * - SPI output
     - +17.778
     - +2.443
     - +20.549
     - +2.932
   * - TDM outputs
     - +6.327
     - +36.707
     - +0.981
     - +22.743
   * - whole design (not judged)
     - +0.428
     - +0.069
     - +0.981
     - +0.069
   * - sign-off's ``slack``
     - +0.428
     - +0.069
     - +0.981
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
     - +77.124
     - ``u_core/u_afe_port/afe_enable[5]$_DFF_NN0_/Q``
     - ``u_afe/enable[5]``
     - mod_clk to mod_clk
   * - ``func`` setup
     - AFE outputs
     - +76.965
     - ``u_afe/data_low[13]``
     - ``u_core/u_afe_port/afe_word[29]$_DFF_NN0_/D``
     - mod_clk to mod_clk
   * - ``func`` setup
     - SPI inputs
     - +1.233
     - ``spi_mosi``
     - ``u_core/u_spi/rd_hold_addr[0]$_SDFFE_PN0P_/D``
     - spi_sclk to spi_sclk
   * - ``func`` setup
     - SPI output
     - +17.778
     - ``u_core/u_spi/ignore$_DFFE_PN1N_/Q``
     - ``spi_miso``
     - spi_sclk to spi_sclk
   * - ``func`` setup
     - TDM outputs
     - +6.327
     - ``u_core/u_tdm/tdm_ovl[1]$_DFFE_NN0P_/Q``
     - ``tdm_ovl[1]``
     - bclk to tdm_bclk
   * - ``func`` hold
     - AFE inputs
     - +81.521
     - ``u_core/u_afe_port/afe_reset$_DFF_NN1_/Q``
     - ``u_afe/reset``
     - mod_clk to mod_clk
   * - ``func`` hold
     - AFE outputs
     - +81.354
     - ``u_afe/data_low[0]``
     - ``u_core/u_afe_port/afe_word[16]$_DFF_NN0_/D``
     - mod_clk to mod_clk
   * - ``func`` hold
     - SPI inputs
     - +25.147
     - ``spi_cs_n``
     - ``u_core/u_spi/shift_in[0]$_DFF_PN0_/RESET_B``
     - spi_sclk to spi_sclk
   * - ``func`` hold
     - SPI output
     - +2.443
     - ``u_core/u_spi/miso_q$_DFF_PN0_/Q``
     - ``spi_miso``
     - spi_sclk to spi_sclk
   * - ``func`` hold
     - TDM outputs
     - +36.707
     - ``u_core/u_tdm/tdm_ovl[0]$_DFFE_NN0P_/Q``
     - ``tdm_ovl[0]``
     - bclk to tdm_bclk
   * - ``shift`` setup
     - SPI inputs
     - +27.345
     - ``spi_mosi``
     - ``u_core/u_spi/rd_hold_addr[0]$_SDFFE_PN0P_/D``
     - clk to clk
   * - ``shift`` setup
     - SPI output
     - +20.549
     - ``u_core/u_spi/ignore$_DFFE_PN1N_/Q``
     - ``spi_miso``
     - clk to clk
   * - ``shift`` setup
     - TDM outputs
     - +0.981
     - ``u_core/u_tdm/tdm_ovl[1]$_DFFE_NN0P_/Q``
     - ``tdm_ovl[1]``
     - clk to clk
   * - ``shift`` hold
     - SPI inputs
     - +0.143
     - ``spi_mosi``
     - ``u_core/u_spi/shift_in[0]$_DFF_PN0_/D``
     - clk to clk
   * - ``shift`` hold
     - SPI output
     - +2.932
     - ``u_core/u_spi/miso_q$_DFF_PN0_/Q``
     - ``spi_miso``
     - clk to clk
   * - ``shift`` hold
     - TDM outputs
     - +22.743
     - ``u_core/u_tdm/tdm_ovl[0]$_DFFE_NN0P_/Q``
     - ``tdm_ovl[0]``
     - clk to clk

