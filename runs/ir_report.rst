Static IR drop at the power-virus load
======================================

This file is written by ``flow/ir_report.py`` (``make ir_report``) from the sign-off solve in
``build/signoff/dre_chip/ir`` and the database
``build/orfs/results/ihp-sg13g2/dre_chip/eco/6_final.odb`` (SHA-256 28cb6424cf84, the one that
sign-off ran on), with the repository at commit fadb776. Edit the script, not this file.

The solve
---------

Sign-off's ``ir`` check solves each core rail as a resistive network with OpenROAD's PSM. The load
is each instance's average power on the power-virus workload (run ``test=workload``, mode ``func``)
from the sign-off power analysis at the ``typ_1p20V_25C`` corner with extracted parasitics. The chip
draws 25.2 mW there, of which the pads take 1.80 mW. The pads' own current is left out, so each rail
carries 23.4 mW at 1.2 V (19.5 mA). Each rail is fed at the bond pads of its six supply pads, on
TopMetal2, from ideal sources. Layer and via resistances are the kit's.

A static solve is linear in the load current, so every drop at 1.25 times the power-virus power is
1.25 times the solved drop. The limits apply at 1.25 times: 2.0% of the supply on each rail, and
1.5% at any clock buffer, clock gate, clock mux or clock inverter. Each rail's drop is given on its
own, as a share of 1.2 V. A terminal is a cell's supply pin, fillers included, since they sit on the
same rails. Where a filler and a cell that draws current drop the same, the cell is named.

.. list-table::
   :header-rows: 1

   * - rail
     - terminals
     - worst at 1x
     - worst at 1.25x
     - limit
     - where
   * - VDD
     - 151,867
     - 2.78 mV (0.232%)
     - 3.48 mV (0.290%)
     - 2.0%
     - ``clkbuf_1_1__f_clk_branch_000111_1_net_regs`` (sg13g2_buf_4) at (756, 813), west arm, south end
   * - VSS
     - 151,858
     - 2.77 mV (0.231%)
     - 3.47 mV (0.289%)
     - 2.0%
     - ``clkdelay_272`` (sg13g2_buf_2) at (782, 1,013), west arm, north part

The solver's own logs give 2.78 mV on VDD and 2.77 mV on VSS as the worst drops.

By region
---------

The regions are cut at the inner corner of the L (1,240, 1,400) and at the dense strap zone around
it (x = 800 to 1,680, y = 960 to 1,840), which is the inner corner region. The south end of the west
arm lies below that zone, and its north part is the rest of the west arm. The north arm is the part
of the L above the keep-out and outside the zone. Each figure is the worst terminal of the region at
1.25x.

.. list-table::
   :header-rows: 1

   * - region
     - VDD
     - where
     - VSS
     - where
   * - inner corner
     - 0.225%
     - ``u_core/u_regs/_2090_`` (sg13g2_o21ai_1) at (802, 1,017)
     - 0.289%
     - ``FILLER_172_918`` (sg13g2_fill_8) at (803, 1,013)
   * - west arm, south end
     - 0.290%
     - ``clkbuf_1_1__f_clk_branch_000111_1_net_regs`` (sg13g2_buf_4) at (756, 813)
     - 0.269%
     - ``clkdelay_131`` (sg13g2_buf_2) at (622, 604)
   * - west arm, north part
     - 0.232%
     - ``clkdelay_29`` (sg13g2_buf_2) at (782, 1,017)
     - 0.289%
     - ``clkdelay_272`` (sg13g2_buf_2) at (782, 1,013)
   * - north arm
     - 0.113%
     - ``FILLER_338_2747`` (sg13g2_fill_8) at (1,680, 1,644)
     - 0.095%
     - ``u_core/u_clocks/u_bclk_mux/mux`` (sg13g2_mux2_2) at (1,689, 1,641)
   * - AFE supply pins
     - 0.176%
     - ``u_afe`` (dre_afe) at (1,310, 361)
     - 0.183%
     - ``u_afe`` (dre_afe) at (1,290, 361)
   * - pad ring
     - 0.019%
     - ``pad_vss_0`` (sg13g2_IOPadVss) at (294, 1,509)
     - 0.028%
     - ``IO_FILL_IO_WEST_8_45`` (sg13g2_Filler200) at (304, 1,342)

SRAM supply pins
----------------

Each SRAM has ``VDD!``, ``VDDARRAY!`` and ``VSS!`` as Metal4 stripes. The solver joins the stripes
of one pin in a single node, so each pin has one voltage, and the spread inside the macro's own grid
is not in the model. Figures at 1.25x.

.. list-table::
   :header-rows: 1

   * - SRAM
     - VDD!
     - VDDARRAY!
     - VSS!
     - stripes (VDD!, VDDARRAY!, VSS!)
   * - ``u_core/coef/macro``
     - 0.227%
     - 0.205%
     - 0.234%
     - 36 / 32 / 36
   * - ``u_core/hist0/macro``
     - 0.209%
     - 0.206%
     - 0.207%
     - 36 / 32 / 36
   * - ``u_core/hist1/macro``
     - 0.175%
     - 0.172%
     - 0.163%
     - 36 / 32 / 36
   * - ``u_core/hist2/macro``
     - 0.222%
     - 0.222%
     - 0.221%
     - 36 / 32 / 36
   * - ``u_core/hist3/macro``
     - 0.189%
     - 0.188%
     - 0.181%
     - 36 / 32 / 36
   * - ``u_core/look0/macro``
     - 0.037%
     - 0.027%
     - 0.039%
     - 52 / 48 / 52
   * - ``u_core/look1/macro``
     - 0.083%
     - 0.078%
     - 0.051%
     - 52 / 48 / 52
   * - ``u_core/look2/macro``
     - 0.038%
     - 0.029%
     - 0.037%
     - 52 / 48 / 52
   * - ``u_core/look3/macro``
     - 0.081%
     - 0.081%
     - 0.073%
     - 52 / 48 / 52

Clock cells
-----------

The database holds 2,386 cells that drive a clock net: tree buffers, clock gates, muxes and
inverters. The clock pads are left out, as their current is.

.. list-table::
   :header-rows: 1

   * - rail
     - worst at 1.25x
     - limit
     - where
   * - VDD
     - 0.290%
     - 1.5%
     - ``clkbuf_1_1__f_clk_branch_000111_1_net_regs`` (sg13g2_buf_4) at (756, 813)
   * - VSS
     - 0.289%
     - 1.5%
     - ``clkdelay_272`` (sg13g2_buf_2) at (782, 1,013)

Maps
----

Each map gives a rail's worst drop in every 6 um square at 1x, from blue (none) to red (the top of
the scale beside it, also in mV). The rail's own supply pads are white and the other rail's grey.
The keep-out strips are hatched, the AFE is dark grey and the SRAMs are outlined in black. A cross
marks the worst terminal.

.. figure:: ir_vdd.png

   VDD drop at 1x.

.. figure:: ir_vss.png

   VSS drop at 1x.

Other corners
-------------

The solve runs at the typical corner only. At another corner the drop is the typical one times the
ratio of grid resistance and the ratio of load current. The kit's ngspice model of parasitic
aluminium resistance has TC1 = 0.00353 /K, so the grid is 1.36 times as resistive at 125 C and 0.77
times at -40 C, and we take the vias alike. Switching current scales with the supply (1.08 / 1.2 at
the slow corner, 1.32 / 1.2 at the fast one). The slow Liberty views give 0.057 mW of leakage for
the cells and SRAMs in use at 125 C, against 0.012 mW at the typical corner, so leakage does not
matter here.

.. list-table::
   :header-rows: 1

   * - corner
     - resistance
     - current
     - drop
     - VDD at 1.25x
     - VSS at 1.25x
   * - slow
     - 1.36
     - 0.90
     - 1.22
     - 0.354%
     - 0.353%
   * - fast
     - 0.77
     - 1.10
     - 0.84
     - 0.245%
     - 0.244%

The slow corner comes to 1.22 times the typical drop, still 5.6 times inside the 2.0% limit. The
fast corner draws more current through colder metal and drops less. These corner figures are
estimates, not solves.

Left out and estimated
----------------------

- Package, bond wires and board. Each bond pad is an ideal source.
- The supply pads' own metal. The solver joins each pad cell's pin shapes through a 1 mOhm node, so
  the path from the bond pad through the pad cell to the core ring is ideal. The pad ring's rails
  between cells are in the model as drawn pin metal.
- The pads' current, and the IOVDD and IOVSS rails, which feed no core cell.
- Dynamic drop. The load is the workload's average power, so current peaks at clock edges and the
  charge held in decoupling and well capacitance are not modelled.
- The SRAMs' grids inside each macro, as above.
- The AFE's digital supply current (0.0015 mW) comes from its abstract Liberty view, which is an
  estimate until the AFE has a characterized one.
- Power, and so current, comes from typical-corner models only. The other corners are scaled from it
  as above.

Verdict
-------

Both rails and every clock cell are within their limits at 1.25 times the power-virus power.
