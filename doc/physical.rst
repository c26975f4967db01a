DRE decimator: physical design
==============================

The die is 2,640 um square with 16 pads a side. The core is the square from
(360, 360) to (2280, 2280) um, and ``dre_afe`` fills its south-east corner.
Two 40 um strips along the AFE's north and west edges stay free of cells and
of core supply metal. The digital core ``dre_core`` and its nine SRAMs fill
the L that is left. Coordinates below are in um from the die's lower left
corner, with north up.

Die and core
------------

.. list-table::
   :header-rows: 1

   * - region
     - x
     - y
   * - die
     - 0 to 2,640
     - 0 to 2,640
   * - pad cells (inner edge)
     - 140 to 320, 2,320 to 2,500
     - 140 to 320, 2,320 to 2,500
   * - core ring
     - 324 to 356, 2,284 to 2,316
     - 326.88 to 358.88, 2,283.34 to 2,315.34
   * - core
     - 360 to 2,280
     - 360 to 2,280
   * - placement rows
     - 360 to 2,280
     - 362.88 to 2,279.34
   * - ``dre_afe`` (R0, fixed)
     - 1,280 to 2,280
     - 360 to 1,360
   * - west strip
     - 1,240 to 1,280
     - 360 to 1,400
   * - north strip
     - 1,240 to 2,280
     - 1,360 to 1,400
   * - west arm of the L
     - 360 to 1,240
     - 362.88 to 2,279.34
   * - north arm of the L
     - 1,240 to 2,280
     - 1,400 to 2,279.34

The pad cells start 140 um in from the die edge (70 um seal ring offset and a
70 um bond pad) and are 180 um deep. The rows follow the 3.78 um row grid
from the die origin, so the first row starts 2.88 um above the core edge and
the last ends 0.66 um below it. The L, which is the core less the keep-out,
covers 2,600,998 um2 of rows. ``dre_afe`` and both strips sit under one hard
placement blockage from (1,240, 362.88) to (2,280, 1,400), and no row enters
it.

Signal wires may cross the strips on Metal2 to Metal5, and they do so to
reach the AFE's digital pins, which lie near its north-west corner.

Outline
~~~~~~~

Only the die side ``D`` is free. The pads' inner edge lies 320 um inside the
die edge and the core ring gap is 40 um, so the core is a square of side
``C = D - 720`` um. ``dre_afe`` and its strips take 1,040 by 1,040 um of its
south-east corner, and the L covers ``C^2 - 1,040^2``. ``DIE_SIDE`` in
``flow/config.mk`` sets ``D``, and every script takes the rest from
``DIE_AREA``, ``CORE_AREA`` and the placed ``u_afe``. ``D`` must be a multiple
of 12 um, which keeps the AFE's digital pins on their tracks and the pads on
whole microns.

We sized the L for an L utilization of 53% on the final design, measured as
(standard-cell area + SRAM area) / L area. The standard-cell area is taken
after the clock tree and timing repair of the design routed at the trial
outline, plus 1.5% for repair during routing.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells after clock tree and repair (39,118 cells)
     - 834,700 um2
   * - final standard cells, with 1.5% for routing repair
     - 847,220 um2
   * - SRAMs (nine macros)
     - 530,842 um2
   * - cells and SRAMs, ``A``
     - 1,378,063 um2
   * - L area for 53%, ``A / 0.53``
     - 2,600,118 um2
   * - core side, ``C = sqrt(A / 0.53 + 1,040^2)``
     - 1,918.8 um
   * - die side, ``D = C + 720``
     - 2,638.8 um

We round ``D`` to 2,640 um, which gives ``C`` = 1,920 um and an L of
2,604,800 um2 by the formula (52.9%). On the row grid, which ``util_l``
measures, the L is 2,600,998 um2 and the expected final utilization 53.0%.
The next legal side down, 2,628 um, would give 53.9%.

The utilization measured at placement is lower than at the final stage,
because the clock tree, timing repair and routing repair add cells after
placement. The same design at placement (738,700 um2 of cells) comes to 48.8%
of this L. The current RTL, placed at this outline, measured 49.4% (37,606
cells, 754,088 um2, 2% more than that figure), with every item of
``check_floorplan`` passed, scan chains of 1,940, 1,940, 1,939 and 1,939
flops, and every supply shape connected. ``runs/placed_outline.png`` shows
that placement.

The trial outline stays one setting away. At ``DIE_SIDE=2520`` the scripts
give the same pads, fillers, blockages, rows, macros and supply shapes as the
trial floorplan, shape for shape.

Macro placement
---------------

The macros follow the data flow, and each is placed against a core edge, the
keep-out or the inner corner of the L, so the arrangement is the same at any
outline. AFE words enter the CIC at the inner corner of the L. The FIR lanes
in the west arm read the four history SRAMs in lockstep and one coefficient
word a cycle. The look-ahead buffers, the LMS and the crossfade fill the north
arm, and the TDM port leaves on the east pads north of the AFE.

``runs/unit_picture.png`` (``make unit_picture``) shows the closing run's
placement by unit. The placer did not follow the plan in two places. The CIC
sits in the lane channel between the history columns, next to its history
writes, and the AFE port alone stays at the inner corner. Most of the FIR
sits at the west end of the north arm beside ``look1``, between the lane
channel and the LMS, with the SPI port and registers below it. Both are the
timing-driven placer's choices, and timing closes with them.

We left the FIR there in release 1.2 because its buses to the SRAMs cost
little power. At placement the data and address nets of each history SRAM
span 350 to 470 um on average (half-perimeter), those of ``coef`` 90 um. In
the release 1.2 run's sign-off power the FIR SRAMs' outputs switch 0.039 mW,
all of FIR control (with the history and coefficient address and read
registers) 0.52 mW and the lane 1.2 mW of data switching, out of 26.6 mW; the
first FIR-related instance ranks 42nd by switching power. Moving the FIR
beside its SRAMs could save a part of the 0.56 mW at most, and the region
tried before failed in the placer (DPL-0034).

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - lower left
     - pins face
   * - ``hist0``
     - R90
     - (360.00, 362.88)
     - east
   * - ``hist1``
     - R90
     - (360.00, 820.26)
     - east
   * - ``hist2``
     - R270
     - (1,120.80, 362.88)
     - west
   * - ``hist3``
     - R270
     - (1,120.80, 820.26)
     - west
   * - ``coef``
     - MX
     - (591.36, 362.88)
     - north
   * - ``look0``
     - R0
     - (570.24, 2,158.38)
     - south
   * - ``look1``
     - R90
     - (360.00, 1,477.98)
     - east
   * - ``look2``
     - R0
     - (1,206.72, 2,158.38)
     - south
   * - ``look3``
     - R270
     - (2,160.96, 1,477.98)
     - west

All SRAM pins lie on the macro's bottom edge, so the orientation sets the side
that must face logic.

* The history SRAMs stand upright (118.78 um wide) in two columns, ``hist0``
  and ``hist1`` on the core's west edge and ``hist2`` and ``hist3`` against
  the west strip, both from the core's south edge. Their pins face the
  642 um lane channel between the columns, where the lanes and the BIST
  engines sit.
* ``coef`` lies on the core's south edge, centred under the lane channel with
  its pins up, since one read serves every lane.
* The look-ahead SRAMs ring the north arm on three sides with their pins
  inward. ``look0`` and ``look2`` lie on the north core edge from x = 570 to
  1,803 with their pins down. ``look1`` and ``look3`` stand upright on the
  core's west and east edges, centred between the strip's top (y = 1,400) and
  the north pair, with their pins east and west. The LMS, the look-ahead
  logic and the crossfade fill the 1,682 by 758 um between their pin edges,
  above the strip, with no SRAM across the arm.
* The north pair keeps a fixed span anchored to the inner corner of the L.
  ``look2`` starts 33.28 um west of the corner and ``look0`` one 40 um channel
  further west. The upright pair follows the core edges, so a larger core
  widens only the space between them.
* The first pass had ``look1`` and ``look3`` in a second row 200 um below the
  north pair, pins up. That row cut the arm in two. The LMS took its taps from
  the read side above the row and its products to the lanes below it, and
  every net between the parts went round the row, since the SRAMs block
  Metal1 to Metal4 and Metal5 runs east-west. The worst of them made the one
  setup miss of that pass (``u_lms/channel[1]`` to ``u_lms/high_hold[22]``,
  ``runs/signoff.rst``). Upright at the edges, the SRAMs leave Metal5 free
  over them as well, so wires to the east TDM pads cross ``look3`` there.

Macros are at least 40 um apart, and each SRAM's lower-left corner is on the
site grid (0.48 um) and the row grid (3.78 um) counted from the first row.
``flow/floorplan.tcl`` finds each macro by master and instance name and fixes
it. Soft placement blockages cover the gaps between neighbouring macros
(``hist0`` and ``hist1``, ``hist2`` and ``hist3``, ``coef`` and each history
column, and ``look0`` and ``look2``), so that the placer leaves the channel
mouths to wires and repair buffers. Rows end 3 um short of every macro (the
SRAM halo below), and no row under 14 um is kept.

SRAM halo
~~~~~~~~~

The SRAMs draw their N-well up to the cell boundary on three edges and
0.225 um past it on the pin edge. A standard cell draws its N-well 0.24 um past
its left and right edges and 0.39 um past the edge of its N-well half, and its
pSD stays 0.07 um and 0.18 um outside. NW.b1 asks for 1.8 um of P-well between
N-wells of different nets, and the SRAM's well is not tied to the core's VDD by
anything the deck traces. The gap from a row end to the macro must therefore
be at least:

.. list-table::
   :header-rows: 1

   * - macro edge facing the row
     - orientations
     - rule
     - least gap
   * - pin edge, beside a row end
     - ``hist0``, ``hist1``, ``look1`` (R90, east), ``hist2``, ``hist3``,
       ``look3`` (R270, west)
     - 1.8 + 0.24 + 0.225
     - 2.27 um
   * - other edge, beside a row end
     - all
     - 1.8 + 0.24
     - 2.04 um
   * - pin edge, above or below a row
     - ``coef`` (MX, north), ``look0``, ``look2`` (R0, south)
     - 1.8 + 0.39 + 0.225
     - 2.42 um
   * - other edge, above or below a row
     - all
     - 1.8 + 0.39
     - 2.19 um

We cut the rows 3 um from every macro edge in both directions
(``SRAM_HALO``), which covers the worst case with 0.58 um to spare. A row
end falls on the next whole site, so the gap beside a row end is 3 to
3.48 um. The SRAMs' pSD stays 0.21 um or more inside the boundary, so
pSD.b (0.31 um) is met with room at the same halo. Rows now run to the row end
with fillers, so no N-well or pSD gap is left inside a row (NW.b, pSD.b).
The first pass cut rows at 2 um and placed cells 1.9 um east of ``hist0`` and
``hist1`` (19 NW.b1 markers), and its ECO removed fillers beside the macros,
which left the NW.b and pSD.b gaps (``runs/signoff.rst``).

Pad ring
--------

The west and north sides carry the digital pads and all twelve core supply
pads, which sit near the middle of each side, the part closest to the inner
corner of the L. The south and east sides end in the AFE's twenty analog pads,
which face their pins on the AFE. Each side also has one IOVDD and IOVSS pair,
and the fifth IOVSS sits next to ``tdm_bclk``.

Each side has sixteen slots on an even pitch of ``(D - 750) / 15`` um
(126 um), which leaves 15 um between the end slots and the corner cells.
Every pad of the west and north sides, and each digital pad of the south and
east sides, takes the slot of its position. The analog pads are on a 100 um
pitch from 10 um past the AFE's corner, at 1,290 um (south) and 370 um (east).
Every gap between pads holds an I/O filler, so no supply pad abuts another
pad. The table gives each pad by slot, with its start along the side in um.

.. list-table::
   :header-rows: 1

   * - slot
     - west (south to north)
     - north (west to east)
     - south (west to east)
     - east (south to north)
   * - 1
     - ``pad_scan_in_0`` (335)
     - ``pad_spi_sclk`` (335)
     - ``pad_scan_out_0`` (335)
     - ``pad_afe_avdd_2`` (370)
   * - 2
     - ``pad_scan_in_1`` (461)
     - ``pad_spi_cs_n`` (461)
     - ``pad_scan_out_1`` (461)
     - ``pad_afe_inp_2`` (470)
   * - 3
     - ``pad_scan_in_2`` (587)
     - ``pad_spi_mosi`` (587)
     - ``pad_scan_out_2`` (587)
     - ``pad_afe_inn_2`` (570)
   * - 4
     - ``pad_scan_in_3`` (713)
     - ``pad_spi_miso`` (713)
     - ``pad_scan_out_3`` (713)
     - ``pad_afe_refp_1`` (670)
   * - 5
     - ``pad_scan_en`` (839)
     - ``pad_vdd_3`` (839)
     - ``pad_iovdd_0`` (839)
     - ``pad_afe_refn_1`` (770)
   * - 6
     - ``pad_test_mode`` (965)
     - ``pad_vss_3`` (965)
     - ``pad_iovss_0`` (965)
     - ``pad_afe_vcm_1`` (870)
   * - 7
     - ``pad_clk`` (1,091)
     - ``pad_vdd_4`` (1,091)
     - ``pad_afe_avdd_0`` (1,290)
     - ``pad_afe_inp_3`` (970)
   * - 8
     - ``pad_rst_n`` (1,217)
     - ``pad_vss_4`` (1,217)
     - ``pad_afe_avss_0`` (1,390)
     - ``pad_afe_inn_3`` (1,070)
   * - 9
     - ``pad_vdd_0`` (1,343)
     - ``pad_vdd_5`` (1,343)
     - ``pad_afe_inp_0`` (1,490)
     - ``pad_afe_avss_1`` (1,170)
   * - 10
     - ``pad_vss_0`` (1,469)
     - ``pad_vss_5`` (1,469)
     - ``pad_afe_inn_0`` (1,590)
     - ``pad_afe_avdd_1`` (1,270)
   * - 11
     - ``pad_vdd_1`` (1,595)
     - ``pad_iovdd_3`` (1,595)
     - ``pad_afe_vcm_0`` (1,690)
     - ``pad_iovss_2`` (1,595)
   * - 12
     - ``pad_vss_1`` (1,721)
     - ``pad_iovss_3`` (1,721)
     - ``pad_afe_refp_0`` (1,790)
     - ``pad_iovdd_2`` (1,721)
   * - 13
     - ``pad_vdd_2`` (1,847)
     - ``pad_tdm_ovl_0`` (1,847)
     - ``pad_afe_refn_0`` (1,890)
     - ``pad_tdm_data`` (1,847)
   * - 14
     - ``pad_vss_2`` (1,973)
     - ``pad_tdm_ovl_1`` (1,973)
     - ``pad_afe_inp_1`` (1,990)
     - ``pad_tdm_fsync`` (1,973)
   * - 15
     - ``pad_iovdd_1`` (2,099)
     - ``pad_tdm_ovl_2`` (2,099)
     - ``pad_afe_inn_1`` (2,090)
     - ``pad_iovss_4`` (2,099)
   * - 16
     - ``pad_iovss_1`` (2,225)
     - ``pad_tdm_ovl_3`` (2,225)
     - ``pad_afe_avss_2`` (2,190)
     - ``pad_tdm_bclk`` (2,225)

Each analog pad's ``padres`` pin lies 57.6 um from the pad's start, and the
AFE pin it feeds is drawn at the same position, so each analog wire runs
straight across the 40 um gap. The pad cells' own vdd, vss, iovdd and iovss
rails run through every pad and filler, the analog pads included. The kit has
no cell that breaks them, so the rule below on core supply metal applies to
the core grid and ring only.

Power grid
----------

The core supplies VDD and VSS come in on the six VDD and six VSS pads of the
west and north sides. ``flow/pdn.tcl`` builds the grid with pdngen, and
``flow/pdn_post.tcl`` finishes it.

* A core ring on TopMetal1 (vertical) and TopMetal2 (horizontal) lies in the
  40 um gap between pads and core, 14 um wide a net, 3 um from the core and
  with 5 um between the nets, VDD outside. The kit's recommended rule TM2.bR
  asks 5 um beside a TopMetal2 line wider than 5 um over a run of more than
  50 um, so 5 um is the least gap between the two 14 um rings.
* The ring is open around the AFE. It ends at x = 1,240 on the south side and
  at y = 1,400 on the east side, where the strips meet the core edges, so no
  core supply metal runs between ``dre_afe`` and its pads and no digital
  current loop encircles the analog block.
* The AFE's digital interface runs on the core supply through its ``dvdd``
  and ``dvss`` pins at its south-west corner. ``flow/pdn_post.tcl`` runs the
  south side of each ring on in TopMetal2 to below its pin (VDD to
  x = 1,316, VSS to x = 1,296), and a 12 um TopMetal1 stub with a via array
  rises into the pin. These are stubs that end on the pins, so they close no
  loop around the block, and the floorplan check leaves that corner (up to
  40 um east of the AFE's west edge, below its south edge) out of the keep-out.
* Metal1 rails follow the rows.
* TopMetal1 straps run north-south and TopMetal2 straps east-west over the
  whole L. They stop at the strips, and none crosses a strip or the AFE.
* Elsewhere Metal5 carries signals only.

.. list-table::
   :header-rows: 1

   * - layer
     - zone
     - width
     - pair pitch
   * - TopMetal1
     - x = 360 to 800 and 1,680 to 2,280
     - 4 um
     - 95 um
   * - TopMetal1
     - x = 800 to 1,680
     - 8 um
     - 47.5 um
   * - TopMetal2
     - y = 360 to 960 and 1,840 to 2,280
     - 4 um
     - 95 um
   * - TopMetal2
     - y = 960 to 1,840
     - 8 um
     - 47.5 um

VDD and VSS straps alternate at half the pair pitch. The ring reaches the
west pads through pdngen's pad straps on TopMetal2. On the north side pdngen
makes no pad straps, because they would have to run on TopMetal1, where the
pad cells' own vss rail and obstructions lie. There each VDD pad gets a
TopMetal2 strap from the outer ring to its TopMetal2 pin, and the core VSS
strap under each VSS pad continues on TopMetal1 past the VDD ring to the
pad's vss rail.

The SRAMs have their supply pins (``VDD!``, ``VDDARRAY!``, both tied to VDD,
and ``VSS!``) as stripes on Metal4. ``VDD!`` reaches 38.8 um in from the pin
edge and ``VDDARRAY!`` starts at 45.5 um. Each SRAM gets a macro grid of
three 6 um straps 19.4, 59.4 and 99.4 um in from its pin edge (VDD, VSS,
VDD), so one VDD strap crosses each band whichever way the macro faces.

* Over ``coef``, ``look0`` and ``look2`` the Metal4 stripes run north-south,
  so the straps are horizontal Metal5 with Via4 to the stripes and TopVia1 to
  the core's TopMetal1 straps above.
* Over the upright SRAMs (the history SRAMs, ``look1`` and ``look3``) the
  stripes run east-west, which Metal5 straps would only run along. The straps
  are vertical TopMetal1 with stacked vias down to Metal4, and the core's
  TopMetal2 straps join them. ``flow/pdn.tcl`` picks the grid by the macro's
  orientation, and Metal5 over these macros is left to signals.

Where a row's via stack up to a core TopMetal1 strap lands on the TopVia1
array of an SRAM's Metal5 strap, the two arrays overlap and their cuts break
the TopVia1 size and spacing rules. ``flow/pdn_post.tcl`` removes the smaller
array of each such pair, and the larger one carries both connections. The
first pass had four such pairs on VDD next to the look-ahead SRAMs.

The flow's supply check (``check_power_grid`` on VDD and VSS) runs at the end
of the power grid step and stops the flow on any unconnected shape.

Strap pitch and width
~~~~~~~~~~~~~~~~~~~~~

A strap fed from one end and loaded evenly over its length ``L`` drops, at
its far end, by ``j p L^2 R_s / (2 w)``, where ``j`` is the current density
of the cells it serves, ``p`` the pitch of its net's straps, ``w`` its width
and ``R_s`` the layer's sheet resistance (0.021 ohm on TopMetal1, 0.0145 ohm
on TopMetal2). In the west arm the TopMetal2 straps reach from the west ring
to the strip, 880 um, fed from one end only. In the north arm the TopMetal1
straps reach from the north ring to the strip, 879 um, also from one end. The
straps of the other direction cross an arm from ring to ring. The longest
paths from the ring therefore all end near the inner corner (1,240, 1,400).

Within half an arm's width of the corner (440 um) we double the width and
halve the pitch. That divides ``p / w`` by four, so a strap that runs the
whole 880 um to the corner drops no more than an outer strap of half the
length. The dense zones use
34% of each TopMetal layer, the outer zones 8%.

The specification's limit is 2% at 1.25 times the power-virus power, which
signoff's ``ir`` check takes as 1.6% at the power itself, and 1.5% at 1.25
times at any clock buffer or clock gate. On the final database the grid
gives:

.. list-table::
   :header-rows: 1

   * - rail
     - worst at 1x
     - worst at 1.25x
     - clock cells at 1.25x
     - where
   * - VDD
     - 3.97 mV (0.331%)
     - 0.413%
     - 0.413%
     - south end of the west arm, by ``coef``
   * - VSS
     - 4.08 mV (0.340%)
     - 0.425%
     - 0.425%
     - south end of the west arm, by ``coef``

These are the figures of the closing run's sign-off solve (``runs/closure.rst``,
51.8 mW at the typical corner), fed at the twelve supply pads. The worst drop
lies at the far end of the west arm from the supply pads, not at the inner
corner (0.367% and 0.351% there), which the dense zones serve. Both rails keep
a margin of almost five to the limit, and the clock cells one of 3.5.

The full report, with the drop by region and at each SRAM's supply pins, is
``runs/ir_report.rst`` (``make ir_report``), and the maps are
``runs/ir_vdd.png`` and ``runs/ir_vss.png``.

AFE views
---------

``views/make_afe_views.py`` writes the abstract ``views/dre_afe.lef`` and the
timing views ``views/dre_afe_slow_1p08V_125C.lib``,
``views/dre_afe_typ_1p20V_25C.lib`` and ``views/dre_afe_fast_1p32V_m40C.lib``.
Run it again after any change (``make afe_views``) and commit its outputs
with it.

The macro is 1,000 um square, CLASS BLOCK, with obstructions over its body on
Metal1 to Metal5, TopMetal1 and TopMetal2. On a pin layer the obstruction
stops 3 um short of the pin edge, and covers that strip too except within
1 um of each pin. Its analog supplies come from
its own pads as analog pins. The digital interface has ``dvdd`` and ``dvss``
on TopMetal1 at the south edge (x = 24 to 36 and 4 to 16, 2 um deep), and the
TopMetal1 and TopMetal2 obstructions keep 5 um clear of the 40 um at that
corner, where the feeds come in.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - placement
   * - ``data_high[7:0]``, ``data_low[7:0]`` (channels 0, 1)
     - west, top 120 um
     - Metal3
     - 0.2 x 1 um, 7.56 um apart from y = 994.08 down
   * - ``mclk``, ``reset``, ``enable[7:0]``, ``data_high[15:8]``,
       ``data_low[15:8]`` (channels 2, 3)
     - north, west 300 um
     - Metal4
     - 0.2 x 1 um, 11.52 um apart from x = 5.92
   * - ``avdd[0]``, ``avss[0]``, ``inp[0]``, ``inn[0]``, ``vcm[0]``,
       ``refp[0]``, ``refn[0]``, ``inp[1]``, ``inn[1]``, ``avss[2]``
     - south
     - Metal2
     - 2 x 2 um, at x = 67.6 + 100 k
   * - ``avdd[2]``, ``inp[2]``, ``inn[2]``, ``refp[1]``, ``refn[1]``,
       ``vcm[1]``, ``inp[3]``, ``inn[3]``, ``avss[1]``, ``avdd[1]``
     - east
     - Metal3
     - 2 x 2 um, at y = 67.6 + 100 k

The generator draws the digital pins on the tracks of
``flow/make_tracks.tcl`` for the AFE at (1,160, 360). They stay on tracks
wherever the AFE's x differs from that by a multiple of 0.48 um, which holds
for every die side that is a multiple of 12 um. ``flow/floorplan.tcl`` checks
each pin against the tracks and stops the flow on a miss. The inputs carry a gate area of 0.2 um2 and the outputs
a diffusion area of 0.6 um2, so that the antenna check sees the nets across
the AFE's edge.

The timing is the same at the three corners.

.. list-table::
   :header-rows: 1

   * - pin
     - arc
     - value
   * - ``mclk``
     - clock pin
     - 10 fF
   * - ``data_high``, ``data_low``
     - from ``mclk`` rising, late and early arcs
     - 3.3 ns and 0 ns, slew 60 ps + 2.4 ps/fF
   * - ``enable``, ``reset``
     - setup and hold to ``mclk`` rising
     - 3.3 ns and 0 ns, 5 fF
   * - analog pins
     - none
     - inout

The timer merges arcs between one pair of pins unless their ``sdf_cond``
differs, so the late and early arcs carry the labels ``late`` and ``early``.
Setup checks then see 3.3 ns and hold checks 0 ns.

Finished GDS
------------

The flow's ``6_final.gds`` is not the layout we release. ``make gds`` reads it
and writes ``build/gds/dre_chip.gds``. The AFE abstract goes into the empty
``dre_afe`` cell, and the seal ring and fill go into ``dre_chip`` itself, so the
cells and their places stay those of the database. ``make gds`` takes about
three minutes on two threads.

AFE abstract
~~~~~~~~~~~~

``dre_afe`` has no layout yet. ``views/make_afe_gds.py`` (``make afe_gds``)
writes an abstract from ``views/dre_afe.lef`` into ``build/views/dre_afe.gds``,
and a subcircuit with the LEF's pins and no devices into
``build/views/dre_afe.cdl`` for LVS. Neither file is committed.

.. list-table::
   :header-rows: 1

   * - content
     - GDS layer
   * - outline
     - prBoundary.boundary (189/4)
   * - pins
     - drawing (0) and pin (2) of the pin's metal, name on text (25)
   * - obstructions
     - purpose 4 of each metal, the kit's LEFOBS purpose
   * - fill
     - filler (22) on Activ, GatPoly and Metal1 to TopMetal2

Pins are drawn on the drawing purpose as well, because the deck wants drawn
metal under every pin shape (Pin.f). No deck and no extractor reads purpose 4,
so the obstructions add no metal that the top's wires could short to. Fill
stays 6 um inside the outline, and on each layer it keeps 1 um (5 um on the
top metals) from the pins and from every gap in the obstructions, where the
top brings its own wires and the supply feeds to ``dvdd`` and ``dvss``. The
AFE is 14% of the die, so its fill is dense on purpose: Activ 53.6%, GatPoly
29.1%, Metal1 to Metal5 64.1% and the top metals 49.0% of the block.

Seal ring
~~~~~~~~~

``flow/gds_finish.py`` runs the kit's ``sealring.py`` for the full die
(``klayout -n sg13g2 -zz`` with ``PDK`` and ``KLAYOUT_PATH`` set) and copies
its shapes flat into ``dre_chip``. Its EdgeSeal.boundary is the die, and it is
the area the density deck measures against. The ring's Passiv starts 25 um
inside the die edge and its corner steps end at 53.2 um, within the 70 um kept
free for it.

Fill
~~~~

Fill is drawn on the filler purpose, in tiles placed with KLayout's
``fill_region``. Every layer leaves out the outer 70 um of the die, and the pad
cells, bond pads, SRAMs and the AFE with 5 um around them.

.. list-table::
   :header-rows: 1

   * - layers
     - tiles (um)
     - space to existing shapes
   * - Metal1 to Metal5
     - 4 x 4, 2 x 2, 1 x 4 strips along the routing direction, 1 x 1
     - 0.5 um on the same layer
   * - TopMetal1, TopMetal2
     - 10 x 10, 5 x 5
     - 5 um on the same layer
   * - Activ and GatPoly
     - rows of 4.5 um Activ squares and 2.2 um GatPoly strips, 0.3 um apart
     - 2 um from every cell outline

Metal tiles go in passes from large to small, since routed areas leave little
room for large tiles. On Metal1 the second pass puts 4 x 2 um tiles between
the rails of each row, which fills the filler cells. Each piece of free area
gets its own tile grid, and two tiles of different grids closer than the
filler space (0.42 um, 3 um on the top metals) are both dropped. Metal fill may
lie over standard cells. Activ and GatPoly fill never does, so no device layer
lies over a cell, and the GatPoly strips never cross Activ, so no gate is
drawn.

Density
~~~~~~~

``make gds_density`` runs the kit's density deck on the finished GDS and fails
on any marker. On the first routed design (run ``signoff_pass1``) it gave, in
percent:

.. list-table::
   :header-rows: 1

   * - layer
     - flow GDS
     - finished
     - limits
   * - Activ
     - 26.30
     - 38.26
     - 35 to 55
   * - GatPoly
     - 9.92
     - 16.09
     - 15 min.
   * - Metal1
     - 23.22
     - 44.89
     - 35 to 60
   * - Metal2
     - 12.17
     - 36.20
     - 35 to 60
   * - Metal3
     - 28.68
     - 51.69
     - 35 to 60
   * - Metal4
     - 27.89
     - 54.43
     - 35 to 60
   * - Metal5
     - 25.16
     - 52.71
     - 35 to 60
   * - TopMetal1
     - 31.25
     - 49.40
     - 25 to 70
   * - TopMetal2
     - 25.59
     - 42.82
     - 25 to 70

The flow GDS alone fails 13 density rules, which is how we saw the check
fail. Metal2 and GatPoly have the least margin, so density is checked again
on every new route. The fill is not in the extracted parasitics.

Clock tree
----------

``clk`` enters at ``pad_clk`` on the west side beside ``hist1``. The trunk
and branch stages are ``sg13g2_buf_16`` cells that ``flow/cts.tcl`` places and
connects itself, and the tree builder builds the rest.

* The trunk starts 10 um east of ``hist1`` on the pad's row and runs straight
  to the centre of the ``clk`` sinks, with a buffer every 600 um or less
  (``CTS_TRUNK_SPACING``).
* From there the sinks are halved six times (``CTS_BRANCH_LEVELS``), each
  time at the median of the wider side of their spread, and each half gets a
  buffer at its centre. The sinks are the ungated registers and the clock
  gates, since most registers now sit behind a gate (``doc/plan.rst``,
  "Clock gating"). The last halves are 64 taps, and every sink lies the same
  number of trunk and branch stages below the pad.
* The tree builder then builds the tree below each tap, and below each clock
  gate and divider, with clusters of at most 8 sinks (the Liberty fanout
  limit binds clock nets too) 50 um across, ``sg13g2_buf_4`` as the cluster
  buffer, ``sg13g2_buf_16`` above it, and a buffer every 100 um.
* ``flow/post_cts.tcl`` sizes every buffer that drives registers or gates to
  the smallest of ``sg13g2_buf_4``, ``_8`` and ``_16`` whose slew at each
  load stays within 150 ps at the slow corner on the placement estimate
  (``CTS_SLEW_GOAL``). The buffers above them keep ``sg13g2_buf_16``.
* It then measures the mean slow-corner arrival of the registers below each
  tap and puts delay buffers ahead of the early taps, up to the latest one.
  Every clock gate moves from the tree builder's nets to the trunk or branch
  net whose arrival lies closest to its own, and six passes bring each
  gate's registers to the mean of the ``clk`` registers: a late gate moves up
  to a net at or before the arrival it needs, and an early one gets delay
  buffers ahead of its clock pin. The taps then follow that mean, which the
  gated branches set since they hold most registers, with delay buffers ahead
  of the tree builder's buffers below each tap net, so that the gates hung
  on the tap nets stay where they are. Then come the divided clocks, the test
  inputs of the clock muxes, and each SRAM clock gate, hung on a branch net
  where its SRAM sees ``clk`` 0.3 ns early at placement
  (``SRAM_CLOCK_OFFSET``; 0.35 ns up to the first release 1.2 run, lowered
  once the unloaded buffers went, since their removal raised the offsets at
  the tree to 0.44 ns). A last pass raises the size of any leaf driver
  that the hung gates pushed over the slew goal, ahead of the delay buffers
  that set the SRAM offsets.

Buffer sizes
~~~~~~~~~~~~

The clock-pin slew limit of the specification is 150 ps at the typical
corner on extracted parasitics. The slow corner's output slews are 1.5 times
the typical ones for these buffers (Liberty, 30 to 80 fF), so 150 ps at the
slow corner on the placement estimate is 100 ps at the typical corner, and
leaves half of the limit for what routing adds.

A leaf cluster of 8 flip-flops 50 um across loads its driver with 8 x 2.9 fF
of clock pins and about 120 um of wire at 0.145 fF/um, 40 fF in all. There a
``buf_2`` gives 90 ps at the typical corner and 140 ps at the slow one, within
the goal, and spends 20 fJ of internal energy a cycle against 37 fJ for a
``buf_4`` and 144 fJ for a ``buf_16``. We take ``buf_4`` as the smallest leaf
all the same, because its delay moves less with its load (0.19 to 0.26 ns at
the slow corner from 30 to 80 fF, against 0.20 to 0.31 ns for ``buf_2``), and
the spread inside the large gated trees sets the skew: the best trial with
``buf_2`` leaves came to 0.668 ns, and with ``buf_4`` leaves and finer
balancing to 0.578 ns at the clock tree (``runs/cts_trials12.rst``). The least tree for the 7,767 clocked pins under the fanout limit
has ceil(7,767 / 8) = 971 leaf buffers, then 122, 16, 2 and 1 above them,
1,112 in all. Clocked in every cycle, ``buf_4`` leaves would take 971 x 37 fJ x
135.168 MHz = 4.9 mW of internal power (2.6 mW as ``buf_2``) and the leaf
nets 971 x 40 fF x (1.2 V)^2 x 135.168 MHz = 7.6 mW of switching, and the
140 upper buffers about 1 mW. Behind the gates most of that stands still.

We tried to size the upper stages too. Sized for 60 ps at their loads they
come out as ``buf_2`` and ``buf_4`` as well, and the registers then lie 4.8 ns
after the pad at the slow corner, since the tree builder stacks four to six
stages below each tap and gate. Trees of our own below the taps and gates,
grouping the loads by eight in one or two levels, came to 4.3 to 4.7 ns with
the SRAM offsets out of range, because the gates' branches then need nets far
up the tree that lie out of reach. Both stay out, and the upper stages keep
``buf_16``: there are few of them, and with the leaves sized they take about
a third of the tree's power (``runs/cts_trials12.rst``).

Skew and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~

The specification allows 0.6 ns of skew and 3.5 ns of insertion delay at the
slow corner. We aim at 0.5 ns and 3.2 ns on the final database, because the
same script gave skews 0.3 ns apart on two routes of the first pass. That pass
used one tap for each arm of the L, so the tree builder made the repeater
chains of each arm itself, and paths from the pad ran through 15 to 19 stages.
One branch of the north arm came out 0.6 ns late after the ECO (0.889 ns of
skew, ``runs/signoff.rst``). ``flow/report_clocks.tcl`` gives the skew, the
insertion delay, the stages by arm and by tap, the SRAM offsets and the
clock-buffer density beside the keep-out, and ``flow/clock_power.tcl`` the
power of each clock cell and clock pin with each gated branch scaled by its
gate's open share under the workload (``flow/gate_rates.py``).

Routing moved the SRAM offsets by up to 0.13 ns further in release 1.1
(0.336 to 0.499 ns, ``look3`` the latest); the specification allows 0.5 ns.
Release 1.0 used 0.3 ns (routed 0.306 to 0.416 ns); the SRAM read paths then
missed setup at the power-virus IR drop (``doc/ir_timing.rst``), and the
input setup of the SRAMs keeps more than 2 ns either way.

ECO stage
---------

``make eco`` takes the routed database into the flow variant ``eco``.
``flow/eco_layout.tcl`` first cuts the 65 um TopMetal2 straps of the north
VDD pads into 20 um strips with 2.5 um slits (TopMetal2 wider than 30 um
needs slits), so that every later extraction sees the final wires. The
database is then repaired in sessions of one corner each, because with both
corners loaded a divided clock takes the slow latency up to its divider at
the fast corner too. Each session extracts the database in an OpenROAD
session of its own (the extraction drops the router's patches from the
database it works on) with sign-off's capacitance scaling, reports the
annotation of every net in its log, repairs, and routes the changed nets
again.

The ECO extraction of release 1.1 left 1,016 drivers of ``6_final.odb``
unannotated. The release 1.2 run shows what they are (``5_4_eco_slow.log``:
586 unannotated drivers, 0 partly annotated, after the slotting): 462 dummy
loads of the tree builder (inverters and ``buf_16`` with no output net), 61
clock buffers that the balancing left with no load (33 delay buffers, 28 of
the tree builder's), and 62 pad-side port nets, which have no wire. No net
with a load lacks parasitics, so the repairs did not work on incomplete
parasitics, and the slotting, which changes only supply straps, was not the
cause. The unloaded cells still switch, and ``flow/post_cts.tcl`` now removes
them after the tree builder and after the balancing. In the second release
1.2 run the first ECO extraction finds 63 unannotated drivers, all of them
pad-side port nets.

Each session routes the changed nets, connects again and routes any net that
incremental global routing left without a guide, repairs antennas, and routes
again after every diode that ``repair_antennas`` inserts: a diode takes the
wires off its net, and ``check_antennas`` then reads that net clean since it
has no wire (the second release 1.2 run lost one net so). A net still without
wires at the end stops the stage.

Each session ends by giving a diode to every block pin or block-driven gate
that has lost its own (next section), ahead of the detailed placement.

#. Slow corner, functional SDC: slew and capacitance, setup, hold.
#. Fast corner, ``shift.sdc``: slew and capacitance, hold. Nets driven by
   input pads are held dont-touch, since buffers cannot go there.
#. Slow corner, functional SDC: slew and capacitance, setup again with a
   0.15 ns margin, because the reroutes of the hold session move nets.

Every session repairs slew, capacitance and fanout ahead of its timing repair,
so that the reroutes of one session are repaired in the next and the last one
leaves no electrical miss. The flow finishes the result to ``6_final`` and
streams it. Figures are in ``runs/closure.rst``.

Antenna diodes at block pins
----------------------------

``check_antennas`` sees a block's pin only as the LEF's gate and diffusion
area. The gates inside an SRAM and the wire that leads to them count on the
GDS, and so does the rule that a driver or diode protects a gate only from
the metal level that joins it. An SRAM's own wire takes up to 41% of the
ratio limit of 200, and ``repair_antennas`` left SRAM address nets up to
248 on the finished GDS. We therefore place an ``sg13g2_antennanp`` diode
(2.0 um2 of diffusion) beside every block pin, whatever route the net takes:

* every signal input of an SRAM, of ``dre_afe`` and of an IO cell whose net
  reaches a standard cell (``flow/tapcell_diodes.tcl``, in the nearest free
  sites after the rows are cut and before any other cell, fixed);
* every standard-cell input that such a block drives
  (``flow/post_global_place.tcl``, at the gate after global placement, for
  the detailed placement to legalize);
* any of these that a buffer of timing repair has moved to a new net (the
  ``diodes`` step that ends each ECO session).

A pin counts as served when a diode on its net lies within 20 um of it, or
within 20 um of the nearest row site for the pads and ``dre_afe``, whose pins
face the keep-out strips and the pad gap. ``make antenna_strict`` judges the
finished GDS with the kit's antenna deck changed to count a diode only from
the level that joins it, and ``make drc_recommended`` runs the kit's whole
deck with its recommended rules (``runs/antenna_strict.rst``).

Flow set-up
-----------

``flow/config.mk`` sets the ORFS run by stage, and ``flow/flow.mk`` gives the
make targets, which run ORFS in ``build/orfs``.

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``synth``, ``floorplan``, ``place``
     - the ORFS stages, ``place`` through detailed placement
   * - ``util_l``
     - L area and utilization of the placed database
   * - ``check_floorplan``
     - ``flow/check_floorplan.tcl`` on the placed database
   * - ``check_floorplan_faults``
     - the check on eight broken copies and with a wrong target, each of
       which must fail
   * - ``afe_views``
     - the AFE's LEF and Liberty views

Points that differ from a stock run:

* ``DIE_SIDE`` gives the outline, and ``DIE_AREA`` and ``CORE_AREA`` follow
  from it. ``make floorplan DIE_SIDE=2520`` builds the trial outline.
* Synthesis reads the RTL through the slang front end, since the SRAM
  wrappers hold immediate assertions.
* ``flow/pad_blackbox.v`` gives synthesis the analog pad as a black box,
  because the kit has no Liberty view of it.
* The fast corner takes the SRAMs' -55 C views, the kit's only fast ones.
* ``flow/floorplan.tcl`` runs as the macro placement hook and replaces
  ``rtl_macro_placer`` for that step. Every macro is fixed by then, and the
  macro placer counts the AFE twice (as a macro and under its blockage) and
  stops with MPL-0065 at the full logic size.
* The tracks are 0.48 um in x and 0.42 um in y on Metal1 to Metal5, on the
  cells' grid, and global routing keeps back 65% of Metal2, 50% of Metal3 and
  15% above.

Floorplan check
~~~~~~~~~~~~~~~

``flow/check_floorplan.tcl`` reads a placed database and exits with 1 when an
item fails, and with 2 when it cannot run. The database and the utilization
target and tolerance (percentage points) come from ``FLOORPLAN_ODB``,
``L_UTIL_TARGET`` and ``L_UTIL_TOLERANCE``.

.. list-table::
   :header-rows: 1

   * - item
     - fails when
   * - ``l_utilization``
     - (cell area + SRAM area) / L area is off the target by more than the
       tolerance
   * - ``keepout_shape``
     - ``u_afe`` is not in the core's south-east corner, or the hard blockage
       is not ``u_afe`` with a 40 um strip along its west and north edges
   * - ``keepout_cells``
     - a placed cell overlaps the AFE or a strip
   * - ``sram_halo``
     - a cell or filler stands within ``SRAM_HALO`` (3 um) of an SRAM
   * - ``keepout_grid``
     - a VDD or VSS shape lies on the AFE, a strip, or between the AFE and its
       south or east pads
   * - ``sram_side``
     - an SRAM's pins face another side than the data flow asks
   * - ``sram_front``
     - the 30 um in front of an SRAM's pins leave the core, meet another macro
       or the keep-out, or hold no placed cell
   * - ``sram_supply``
     - a Metal4 supply stripe of an SRAM has no via of its net
   * - ``routing_layer``, ``routing_above_metal5``
     - the signal routing limit is above Metal5, or a signal wire or guide
       lies above it
   * - ``scan_chains``
     - the chains from ``scan_in[3:0]`` to ``scan_out[3:0]``, where present,
       differ in length, cannot be traced, or leave a scan flop off every
       chain

``tests/cases/floorplan_faults.tcl`` breaks a copy of the placed database in
one way each: a cell in the west strip, a cell 1.9 um east of ``hist0``, a
VDD strap in the north strip, a VSS strap from the south pads to the AFE,
``u_afe`` moved 40 um west, ``hist0`` turned to R270, a signal wire on
TopMetal1, and a scan chain one flop short. ``check_floorplan_faults`` also runs the check with a target two
tolerances away.

Trial runs
----------

Both trial runs used the trial outline, a 2,520 um die with the core from
(360, 360) to (2160, 2160) um. Run ``trial-standin`` used a throw-away
stand-in core with the contract's
nine SRAM wrappers and instance names, some CIC, multiply and shift logic,
and four scan chains of 40 scan flops, with ``rtl/dre_chip.v`` and
``rtl/dre_afe.v``. Run ``trial-rtl`` took the RTL of ``rtl/`` as it stood
when the RTL first synthesised, with ``constraints/func.sdc``. Both ran
synthesis, floorplan, power grid and placement through detailed placement,
with no clock tree and no routing.

.. list-table::
   :header-rows: 1

   * - figure
     - ``trial-standin``
     - ``trial-rtl``
   * - standard cells after placement
     - 32,765 (366,872 um2)
     - 41,080 (672,912 um2)
   * - SRAM area
     - 530,842 um2
     - 530,842 um2
   * - L utilization
     - 41.7%
     - 55.9%
   * - supply check
     - every shape connected, 1,128 of 1,128 SRAM supply stripes reached
     - every shape connected, 1,128 of 1,128 SRAM supply stripes reached
   * - ``check_floorplan``
     - every item passed (target 45 +/- 10), scan chains 40, 40, 40, 40
     - every item passed (target 56 +/- 10), no scan chains yet
   * - ``check_floorplan_faults``
     - each fault failed its item
     - not run

In ``trial-rtl`` the placer left about 60 um free in front of ``hist0`` and
``hist1``, so their read data crosses that gap to the first register (3 and 2
cells lie in the 30 um in front of their pins, against 152 to 553 for the
other SRAMs). The read registers that the SRAM budget places at the pins will
need a region or a placement guide there.

``runs/floorplan_trial.png`` shows the placed stand-in with its grid.
