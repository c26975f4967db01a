DRE decimator: integration notes
================================

``dre_chip`` is a 2,640 um square die in IHP SG13G2 with 64 pads, 16 a side.
The analog front end ``dre_afe`` sits in the south-east corner of the core
and is fed by its own twenty analog pads on the south and east sides. The
digital pads and all core supply pads are on the west and north sides. These
notes give what the package, board and AFE teams need from the chip. Pins,
registers and protocols are in ``interface.rst``, the floorplan and power grid
in ``physical.rst``.

Hand-off views
--------------

``make views`` writes the views into ``build/handoff`` from the final
database. ``make check_views`` loads each of them once in the tool that uses
it and fails when a tool reports an error or the views disagree. The results
on the release 1.5 views are in ``runs/views_load.rst``.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - loaded in
   * - ``dre_chip.gds``
     - finished layout with AFE abstract, seal ring and fill
     - KLayout
   * - ``dre_chip.lef``
     - abstract, 2,640 x 2,640 um, 43 signal and 4 supply pins
     - OpenROAD
   * - ``dre_chip_{slow,typ,fast}_func.lib``
     - timing model in functional mode
     - OpenSTA
   * - ``dre_chip.v``
     - netlist for timing and simulation
     - OpenSTA
   * - ``dre_chip_pg.v``
     - netlist with supplies and physical cells, for LVS
     - Netgen
   * - ``dre_chip_{slow,typ,fast}.spef``
     - extracted parasitics, slow +12% and fast -12% capacitance
     - OpenSTA
   * - ``dre_chip_{func,shift}.sdc``
     - constraints of the two modes
     - OpenSTA
   * - ``pad_order.csv``
     - pad order, written by ``flow/pad_order.tcl`` from the database
     - Python ``csv``, against the LEF's pins

The kit's analog pad has no Liberty view. A timing session with ``dre_chip.v``
must read ``flow/pad_blackbox.v`` before the netlist. The SDC's derates on
that cell then match no cell, and nothing is lost because no timed path
passes an analog pad.

The timing model carries no usable TDM timing. ``tdm_data``, ``tdm_fsync``
and ``tdm_ovl`` have no arcs, and OpenSTA drops the two arcs of ``tdm_bclk``
on reading (Liberty warning 1212, a timing group on an output port). The TDM
receiver must therefore be timed against the port's budget in
``interface.rst``, outputs valid 36 ns before ``tdm_bclk`` rises at its pad.

Pad order and bonding
---------------------

Every side has sixteen slots on a 126 um pitch, which leaves 15 um between
the end slots and the 180 um corner cells. The analog pads on the south and
east sides are on a 100 um pitch instead, so that each faces its AFE pin.
Every bond pad is 70 um square and centred 105 um from the die edge, outside
its 180 um pad cell, and the seal ring takes the outer 70 um. The slot table
in ``physical.rst`` gives every pad. ``pad_order.csv`` has one row a pad:

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - ``pad``
     - pad cell instance
   * - ``side``
     - ``west``, ``north``, ``east`` or ``south``
   * - ``start_um``, ``centre_um``
     - position along the side, from the die's lower left corner (west to
       east on the north and south sides, south to north on the others)
   * - ``master``
     - pad cell
   * - ``signal``
     - chip port, or the supply net for a supply pad
   * - ``core_net``
     - net on the pad's core pin (``p2c``, ``c2p`` or ``padres``), or the
       supply it feeds
   * - ``bond_x_um``, ``bond_y_um``
     - centre of the bond pad in die coordinates

The supply pads sit near the middle of the west and north sides, close to the
inner corner of the core where the grid is densest. The 16 mA TDM drivers
leave at the north-east corner (``tdm_ovl`` on the north side, ``tdm_data``,
``tdm_fsync`` and ``tdm_bclk`` on the east side), with an IOVSS pad beside
``tdm_bclk``. On the east side the first of them starts 497 um above the end
of the last analog pad, with the IOVSS and IOVDD pads of that side in
between.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - net
     - nominal
     - pads
     - feeds
   * - ``VDD``
     - 1.2 V
     - 6 (``pad_vdd_0..2`` west, ``pad_vdd_3..5`` north)
     - core ring, grid, SRAMs, AFE ``dvdd``
   * - ``VSS``
     - 0 V
     - 6 (``pad_vss_0..2`` west, ``pad_vss_3..5`` north)
     - core ring, grid, SRAMs, AFE ``dvss``
   * - ``IOVDD``
     - 3.3 V
     - 4, one a side
     - pad drivers and receivers
   * - ``IOVSS``
     - 0 V
     - 5, one a side and one beside ``tdm_bclk``
     - pad drivers and receivers
   * - ``afe_avdd[2:0]``, ``afe_avss[2:0]``
     - set by the AFE
     - 6 analog pads, south and east
     - AFE analog supplies, straight to the macro pins

The corners are 1.08 V core with 3.0 V I/O at 125 C (slow), 1.2 V and 3.3 V
at 25 C (typical) and 1.32 V and 3.6 V at -40 C (fast).

The AFE's analog supplies reach it only through its own pads. Its digital
interface runs on the core supply through the ``dvdd`` and ``dvss`` pins at its
south-west corner, where the south side of the core ring continues on
TopMetal2 (VDD to x = 1,316 um, VSS to x = 1,296 um) and a TopMetal1 stub
rises into each pin. Both feeds end on the pins, so no core supply loop is
closed around the AFE.

The pad cells' own ``vdd``, ``vss``, ``iovdd`` and ``iovss`` rails run through
every pad and filler of the ring, the analog pads included. The kit has no
cell that breaks them, so the pad ring's supply rails pass behind the AFE's
pads.

AFE interface
-------------

The AFE is a 1,000 um square block at (1,280, 360) to (2,280, 1,360) um. Its
digital pins are on the west edge (channels 0 and 1, Metal3) and the north
edge (``mclk``, controls and channels 2 and 3, Metal4), all within 300 um of
its north-west corner. Its timing views carry the specification below at
every corner, and the constraints add a 10% derate on the macro because the
views are not characterised.

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - requirement at the macro pin
   * - ``mclk``
     - in
     - ``mod_clk``, 6.144 MHz (clk / 22), 50% duty cycle, held low in test
       mode; 10 fF
   * - ``data_high[15:0]``, ``data_low[15:0]``
     - out
     - change 0 to 3.3 ns after ``mclk`` rises
   * - ``enable[7:0]``, ``reset``
     - in
     - setup 3.3 ns and hold 0 ns to ``mclk`` rising; 5 fF

The core captures the codes and launches the controls on the falling edge of
``mod_clk``, half a modulator period (81.4 ns) from the AFE's own edge. The
AFE team must meet 3.3 ns at its pins, and the chip's timing covers the rest.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - frequency
   * - ``clk``
     - pad ``pad_clk``, west slot 7
     - 135.168 MHz in operation, 25 MHz in scan shift
   * - ``mod_clk``
     - divider on ``clk``, to the AFE as ``mclk``
     - 6.144 MHz
   * - ``bclk``
     - divider on ``clk``, forwarded on ``tdm_bclk``
     - 12.288 MHz
   * - ``spi_sclk``
     - pad, asynchronous to ``clk``
     - up to 20 MHz

``test_mode`` selects the mode and must be static while the chip runs. In
operation (``test_mode`` = 0) the dividers drive ``mod_clk`` and ``bclk`` and
the scan outputs are held at 0. In test mode every register runs on ``clk``
through the clock muxes, ``mclk`` is held low and the asynchronous resets
follow ``rst_n`` directly. The constraints assume a board that drives every
input like sg13g2_buf_4 and loads every output with 10 pF.

Reset and start-up
------------------

#. Hold ``rst_n`` low while ``clk`` runs. It is released through a two-flop
   synchronizer. ``mclk`` and ``tdm_bclk`` finish the low phase under way and
   rest high, and from 14 ``clk`` cycles after the fall the AFE pins see
   ``enable`` = 0 and ``reset`` = 1 and the TDM outputs are low. A pulse
   shorter than 13 ``clk`` cycles lengthens the reset to 15 cycles.
#. After the release the register file holds its reset values, the soft
   reset is set and the datapath is held. The TDM framing runs with zero
   slots.
#. Load the coefficients over SPI. The first ``spi_sclk`` rising edge must
   follow ``rst_n`` rising by at least 30 ns (130 ns after it fell) and
   ``spi_cs_n`` falling by at least one ``clk`` period.
#. Enable the AFE through ``AFE_CTRL`` and clear ``CTRL.SOFT_RESET``. A
   write-0 sweep then clears the history and look-ahead SRAMs (256 cycles),
   and the datapath starts at the next frame start.

Audio words reach the TDM port from the third processing frame on. SRAM
contents survive ``rst_n``, but BIST and the clear sweep overwrite them.

Scan and BIST access
--------------------

Four scan chains of 1,943 or 1,944 flops run from ``scan_in[3:0]`` (west slots 1
to 4) to ``scan_out[3:0]`` (south slots 1 to 4). Set ``test_mode`` = 1 and
shift with ``scan_en`` = 1 at up to 25 MHz. ``shift.sdc`` times the scan
inputs as arriving up to 10 ns after the ``clk`` pin edge and the scan
outputs as strobed 10 ns before the next one. The two clock divider registers
are outside the chains.

The memory BIST runs over SPI in operation mode:

#. Write ``CTRL`` = 0x00000D (``BIST_START`` with the soft reset and
   ``LMS_EN`` kept).
#. Poll ``STATUS`` until ``BIST_BUSY`` (bit 1) is clear and ``BIST_DONE``
   (bit 2) is set, about 2,600 ``clk`` cycles (19 us).
#. Read ``BIST_RESULT``. Bits 17:9 must all be set (each SRAM done) and bits
   8:0 clear (no SRAM failed).
#. Reload the coefficients, because BIST leaves every SRAM at zero.

.. list-table::
   :header-rows: 1

   * - bit (fail, done)
     - SRAM
     - macro
   * - 0, 9 to 3, 12
     - ``hist0`` to ``hist3``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
   * - 4, 13
     - ``coef``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
   * - 5, 14 to 8, 17
     - ``look0`` to ``look3``
     - RM_IHPSG13_1P_256x48_c2_bm_bist

The sequence has been simulated on the release 1.5 routed netlist with one
stuck cell planted, which BIST reported (``runs/bist_final.rst``).

Power, IR drop and timing
-------------------------

The figures below are taken on the power-virus workload, the bench run
``workload``, which toggles every AFE input bit in at least 55% of the
modulator samples, starts a crossfade in every look-ahead window and keeps
the LMS adapting. Power comes from that run's activity on the final netlist
with its extracted parasitics at the typical corner.

The static IR drop is solved on the routed grid with the workload's power
per instance. It takes the supply at the bond pads of the six VDD (or VSS)
pads as ideal, so bond wires, package and board are not included, and it has
no time dependence. The limit is 2% at 1.25 times that power, and 1.5% at the
clock-tree cells.

Timing is static, with 5% on-chip variation on cells and nets, 0.22 ns setup
and 50 ps hold uncertainty, and extracted capacitance scaled by 1.12 at the
slow corner and 0.88 at the fast one. There is no crosstalk delay analysis.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - power, workload, typical corner
     - 25.19 mW
   * - static IR drop VDD, 1x / 1.25x
     - 0.232% (2.78 mV) / 0.290%
   * - static IR drop VSS, 1x / 1.25x
     - 0.231% (2.77 mV) / 0.289%
   * - IR drop at clock-tree cells, 1.25x
     - 0.290%
   * - setup WNS, ``func``, slow / typical / fast
     - +0.428 / +2.610 / +3.363 ns
   * - hold WNS, ``func``, slow / typical / fast
     - +0.201 / +0.134 / +0.069 ns
   * - setup WNS, ``shift``, slow / typical / fast
     - +0.981 / +4.374 / +6.141 ns
   * - hold WNS, ``shift``, slow / typical / fast
     - +0.201 / +0.134 / +0.069 ns
   * - setup at the slow corner with the 1.25x IR drop as a derate,
       ``func`` / ``shift``
     - +0.261 / +0.798 ns
   * - hold at the fast corner with the IR derate, ``func`` / ``shift``
     - +0.061 / +0.061 ns
   * - ``clk`` insertion delay / register skew, slow corner
     - 2.845 / 0.473 ns
   * - DRC
     - clean (the kit's 947 bond-pad markers not counted)

Every figure comes from the release 1.5 run (commit ``fadb776``,
``runs/closure.rst``, "Release 1.5: the release run"): signoff's ``power``,
``ir``, ``slack`` and ``drc``, and the own reports ``make report_ir``,
``make sta_ir`` and ``make report_clocks_final``. That run ends SIGNOFF OPEN
on the bond-pad row of ``routing`` only. With the IR derate every mode keeps
positive slack. The tightest setup path is the register read of an LMS weight
(``u_regs/lms_sel_weight`` to ``u_regs/rd_data``) at the slow corner, the
tightest hold path the FIR's history address into ``hist0`` at the fast
corner. In shift mode the worst paths at the slow corner are the TDM outputs
with 10 pF (+0.981 ns), which the tester strobes 10 ns before the next 40 ns
edge.

Noise measures around the AFE
-----------------------------

* Two 40 um strips along the AFE's west and north edges hold no cells and no
  core supply metal. Signal wires cross them on Metal2 to Metal5 only to reach
  the AFE's digital pins near its north-west corner.
* The core ring is open around the AFE. It ends at x = 1,240 um on the south
  side and y = 1,400 um on the east side, so no core supply metal runs between
  the AFE and its pads and no digital current loop encircles the block. The
  ``dvdd`` and ``dvss`` feeds are stubs that end on their pins.
* The core's TopMetal straps stop at the strips and none crosses a strip or
  the AFE.
* The analog pads face their AFE pins, so each analog wire runs straight
  across the 40 um gap between pad and macro.
* Clock buffers are no denser next to the keep-out than elsewhere. In the
  release 1.5 run the tree has 2,278 buffers, 876 per mm2 over the L and 496
  per mm2 within 100 um of the keep-out, none on it (``make
  report_clocks_final``, which fails above twice the average).
* ``mclk`` is the only clock that enters the AFE, and it is held low in test
  mode.

What was not checked
--------------------

* ``dre_afe`` has no layout. DRC and LVS see only its abstract, and its pins,
  timing and supplies are the specification's.
* No substrate or supply noise coupling into the AFE, no dynamic IR drop and
  no electromigration limit of the AFE feeds has been analysed.
* No ESD or latch-up analysis beyond the kit's pad cells and DRC deck. The
  kit's 947 bond-pad markers are not counted by DRC.
* Gate-level simulations use no cell or wire delays. There is no simulation
  with SDF delays.
* Timing includes no crosstalk, no package or board delays beyond the stated
  drive and load, and no clock jitter beyond the uncertainty.
* The kit has no SRAM view at -40 C, so the fast corner uses the -55 C one.
* Power-up sequencing of ``VDD`` and ``IOVDD`` has not been analysed.
