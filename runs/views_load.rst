Hand-off views loaded in their tools
====================================

Each view of ``build/handoff``, written by ``make views`` from the final
database of the release 1.5 run (commit ``fadb776``, ``runs/closure.rst``,
"Release 1.5: the release run"), was loaded once in the tool that uses it,
with ``flow/check_views.py`` (``make check_views``, one of the own reports of
``make signoff``). The pad order is written by ``make views`` from the
database (``flow/pad_order.tcl``). The lines below are that run's
``build/check_views/check_views.txt``, with the views folder's path shortened
to ``.../handoff``.

.. code-block:: text

   dre_chip.lef             OpenROAD  pass  macro dre_chip class BLOCK size 2640.000 x 2640.000 um, 43 signal pins, supply pins IOVDD IOVSS VDD VSS, 7 obstructions
   dre_chip_slow_func.lib   OpenSTA   pass  dre_chip_slow_func.lib cell dre_chip, 57 pins, 17 arc sets; 2 x warning: Warning 1212: .../handoff/dre_chip_slow_func.lib line 250, timing group from output port.
   dre_chip_typ_func.lib    OpenSTA   pass  dre_chip_typ_func.lib cell dre_chip, 57 pins, 17 arc sets; 2 x warning: Warning 1212: .../handoff/dre_chip_typ_func.lib line 250, timing group from output port.
   dre_chip_fast_func.lib   OpenSTA   pass  dre_chip_fast_func.lib cell dre_chip, 57 pins, 17 arc sets; 2 x warning: Warning 1212: .../handoff/dre_chip_fast_func.lib line 250, timing group from output port.
   slow func                OpenSTA   pass  setup WNS 0.428 ns, TNS 0.000 ns, hold WNS 0.201 ns; 63 drivers without parasitics, 0 partly annotated; check_setup: 21 input ports missing set_input_delay; check_setup: 21 output ports missing set_output_delay; check_setup: 104 register/latch pins with multiple clocks; check_setup: 21 unconstrained endpoints
   slow shift               OpenSTA   pass  setup WNS 0.981 ns, TNS 0.000 ns, hold WNS 0.201 ns; 63 drivers without parasitics, 0 partly annotated; check_setup: 21 input ports missing set_input_delay; check_setup: 20 output ports missing set_output_delay; check_setup: 52 unconstrained endpoints
   typ func                 OpenSTA   pass  setup WNS 2.610 ns, TNS 0.000 ns, hold WNS 0.134 ns; 63 drivers without parasitics, 0 partly annotated; check_setup: 21 input ports missing set_input_delay; check_setup: 21 output ports missing set_output_delay; check_setup: 104 register/latch pins with multiple clocks; check_setup: 21 unconstrained endpoints
   typ shift                OpenSTA   pass  setup WNS 4.374 ns, TNS 0.000 ns, hold WNS 0.134 ns; 63 drivers without parasitics, 0 partly annotated; check_setup: 21 input ports missing set_input_delay; check_setup: 20 output ports missing set_output_delay; check_setup: 52 unconstrained endpoints
   fast func                OpenSTA   pass  setup WNS 3.363 ns, TNS 0.000 ns, hold WNS 0.069 ns; 63 drivers without parasitics, 0 partly annotated; check_setup: 21 input ports missing set_input_delay; check_setup: 21 output ports missing set_output_delay; check_setup: 104 register/latch pins with multiple clocks; check_setup: 21 unconstrained endpoints
   fast shift               OpenSTA   pass  setup WNS 6.141 ns, TNS 0.000 ns, hold WNS 0.069 ns; 63 drivers without parasitics, 0 partly annotated; check_setup: 21 input ports missing set_input_delay; check_setup: 20 output ports missing set_output_delay; check_setup: 52 unconstrained endpoints
   dre_chip_pg.v            Netgen    pass  146 cell definitions; placeholders for RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist, bondpad_70x70, dre_afe; 0 notes on unconnected output pins; warning: Warning: netgen command 'format' use fully-qualified name '::netgen::format'; warning: Warning: netgen command 'global' use fully-qualified name '::netgen::global'; warning: Warning:  A case-insensitive file has been read and so the	verilog file must be treated case-insensitive to match.
   dre_chip.gds             KLayout   pass  top dre_chip, dbu 0.001 um, 326 cells, 66 layers, extent (0, 0) to (2640, 2640) um
   pad_order.csv            Python    pass  64 pads, 43 signals, 21 supply pads
   model_corners            Python    pass  6 arcs ordered slow > typ > fast, e.g. spi_sclk->spi_miso rising_edge cell_fall 5.220/2.946/1.884 ns
   check_views: PASS, 14 of 14 loads clean

Every timing session matches sign-off's slack figures of the same database
to the picosecond (``runs/closure.rst``). The 63 drivers without parasitics
are the pad-side port nets, which have no wire by nature; release 1.1's 322
included the tree builder's dummy loads, which release 1.2 removes.
``make check_views_fault`` (below) was not rerun on the release 1.5 views.

Corner order of the timing models
---------------------------------

A timing model written with several corners loaded in one session takes the
slow corner's clock-to-output at the fast corner too, which hides hold misses
at the level above. ``flow/write_views.tcl`` writes one corner a session, and
the item ``model_corners`` reads the clock-to-output arcs of the three models
(first entry of ``cell_rise`` and ``cell_fall`` of each edge arc to an output)
and wants each arc in all three and slower at slow than at typ than at fast.
On release 1.5 the six arcs are in order, for example ``spi_miso`` from
``spi_sclk`` at 5.220, 2.946 and 1.884 ns, and on release 1.2 at 4.635,
2.612 and 1.682 ns. The same item passed on the
release 1.1 views (4.524, 2.565 and 1.664 ns) and on the release 1.0 views
(4.481, 2.530 and 1.636 ns).

The first pass
--------------

On the views of commit ``f59ae4f`` the check failed (7 of 13 loads clean),
because the plain netlist left out the antenna diodes that the SPEF names.
``flow/write_views.tcl`` now keeps them, which the record below shows.

SPEF against the netlist, first pass
------------------------------------

Every timing session reported the same 722 SPEF warnings and 13 partly
annotated drivers:

.. code-block:: text

   Warning 1648: .../dre_chip_slow.spef line 188186, instance ANTENNA_1:A not found.
   Warning 1650: .../dre_chip_slow.spef line 188191, net ANTENNA_1 not found.
   Found 443 unannotated drivers.
   Found 13 partially unannotated drivers.

The SPEF is extracted from the database and holds the 136 antenna diodes
(``sg13g2_antennanp``) as nodes of their nets, while ``dre_chip.v`` leaves
them out (``write_views.tcl`` removes ``CORE_ANTENNACELL`` masters with the
fillers). Their pin loads are then missing from every timing run on the
views. We wrote the netlist again from the same database with the antenna
diodes kept and every other setting as ``write_views.tcl`` has it, and ran the
check on that netlist with the other views unchanged:

.. list-table::
   :header-rows: 1

   * - session
     - SPEF warnings, partly annotated
     - setup WNS (ns)
     - hold WNS (ns)
     - sign-off at ``f59ae4f``
   * - slow, ``func``
     - 722, 13 / 0, 0
     - -0.060 / -0.060
     - +0.072 / +0.072
     - -0.060, +0.072
   * - typ, ``func``
     - 722, 13 / 0, 0
     - +2.526 / +2.527
     - +0.070 / +0.070
     - +2.527, +0.070
   * - fast, ``func``
     - 722, 13 / 0, 0
     - +3.311 / +3.312
     - +0.060 / +0.059
     - +3.312, +0.059
   * - slow, ``shift``
     - 722, 13 / 0, 0
     - +0.597 / +0.597
     - +0.072 / +0.072
     - +0.597, +0.072
   * - typ, ``shift``
     - 722, 13 / 0, 0
     - +4.104 / +4.104
     - +0.070 / +0.070
     - +4.104, +0.070
   * - fast, ``shift``
     - 722, 13 / 0, 0
     - +5.939 / +5.939
     - +0.050 / +0.050
     - +5.939, +0.050

Each cell gives the views as written, then with the antenna diodes kept. The
sign-off column is from the figures of sign-off's ``report.json`` of the
whole run.
With the diodes kept all 13 loads are clean (``check_views: PASS, 13 of 13
loads clean``) and the slack matches sign-off's to the picosecond. The 443
drivers without parasitics have no wire by nature (dummy clock loads, pad to
port nets) and stay.

In shift mode the worst setup path is the ``tdm_ovl[1]`` output at 10 pF,
launched on the falling edge and strobed 10 ns before the next 40 ns edge
(+0.597 ns at the slow corner). Sign-off's slack item names the same path and
slack. ``README.md`` and ``runs/signoff.rst`` quoted +5.401, +7.288 and
+8.242 ns for shift setup (since corrected), which are not the figures of that run's
``report.json`` (+0.597, +4.104 and +5.939 ns).

The other tool messages are expected: ``check_setup`` lists the 20 analog
ports and ``tdm_bclk`` (a generated clock) without port delays, and in
functional mode 104 register pins with more than one clock, the SPI registers
behind the test-mode clock mux.

Planted faults
--------------

``make check_views_fault`` links the views into a copy and breaks four of
them: the LEF loses ``END dre_chip``, the typical SPEF renames
``u_core/hist0/macro`` in its name map, the pad order loses ``pad_clk``, and
the fast timing model is a copy of the slow one. On the release 1.2 views
(run on its own in the release run's build, 28 s) each was reported, as on the
release 1.1 and 1.0 views; the lines below are release 1.1's, and release
1.2's differ only in figures (1,464 SPEF references, ``spi_miso`` at 4.635
and 2.612 ns):

.. code-block:: text

   dre_chip.lef   OpenROAD  FAIL  exit 1, ... [ERROR ODB-0292] LEF data from .../planted/dre_chip.lef is discarded due to errors
   typ func       OpenSTA   FAIL  159 partly annotated drivers; 1572 SPEF references to objects the netlist lacks; ...
   pad_order.csv  Python    FAIL  pads a side {'west': 15, ...}, expected 16 on each of west, north, east, south; LEF pins without a pad: clk
   model_corners  Python    FAIL  spi_sclk->spi_miso rising_edge cell_fall slow 4.524 typ 2.565 fast 4.524 ns out of order; ...
   check_views: planted faults PASS, each reported

Release 1.4
-----------

``make check_views`` ran as an own report of the release 1.4 sign-off stage
(fresh clone of ``756360e``, ``runs/closure.rst``, "Release 1.4: the release
run") and ended ``check_views: PASS, 14 of 14 loads clean``: the LEF with 43
signal pins, the three timing models with 57 pins and 17 arc sets each, the
six corner and mode sessions (setup +0.422 / +2.547 / +3.321 ns in ``func``
at slow / typical / fast, hold down to +0.069 ns), Netgen with 146 cell
definitions, the GDS with 326 cells, 64 pads and the corner order of the
models. ``make check_views_fault`` was not rerun on these views.

Release 1.2
-----------

The same check on the release 1.2 views (fresh clone at commit ``1e4f428``,
``runs/closure.rst``, "Release 1.2: the release run"). Release 1.1's record
gave 17 arc sets a model, 322 drivers without parasitics and setup at slow
+0.379 / +1.207 ns (``func`` / ``shift``).

.. code-block:: text

   dre_chip.lef             OpenROAD  pass  macro dre_chip class BLOCK size 2640.000 x 2640.000 um, 43 signal pins, supply pins IOVDD IOVSS VDD VSS, 7 obstructions
   dre_chip_slow_func.lib   OpenSTA   pass  dre_chip_slow_func.lib cell dre_chip, 57 pins, 19 arc sets; 2 x warning: Warning 1212: dre_chip_slow_func.lib line 250, timing group from output port.
   dre_chip_typ_func.lib    OpenSTA   pass  dre_chip_typ_func.lib cell dre_chip, 57 pins, 19 arc sets; 2 x warning: Warning 1212: dre_chip_typ_func.lib line 250, timing group from output port.
   dre_chip_fast_func.lib   OpenSTA   pass  dre_chip_fast_func.lib cell dre_chip, 57 pins, 19 arc sets; 2 x warning: Warning 1212: dre_chip_fast_func.lib line 250, timing group from output port.
   slow func                OpenSTA   pass  setup WNS 0.408 ns, TNS 0.000 ns, hold WNS 0.199 ns; 63 drivers without parasitics, 0 partly annotated; check_setup: 21 input ports missing set_input_delay; check_setup: 21 output ports missing set_output_delay; check_setup: 104 register/latch pins with multiple clocks; check_setup: 21 unconstrained endpoints
   slow shift               OpenSTA   pass  setup WNS 1.132 ns, TNS 0.000 ns, hold WNS 0.198 ns; 63 drivers without parasitics, 0 partly annotated; check_setup: 21 input ports missing set_input_delay; check_setup: 20 output ports missing set_output_delay; check_setup: 52 unconstrained endpoints
   typ func                 OpenSTA   pass  setup WNS 2.578 ns, TNS 0.000 ns, hold WNS 0.127 ns; 63 drivers without parasitics, 0 partly annotated; check_setup: 21 input ports missing set_input_delay; check_setup: 21 output ports missing set_output_delay; check_setup: 104 register/latch pins with multiple clocks; check_setup: 21 unconstrained endpoints
   typ shift                OpenSTA   pass  setup WNS 4.458 ns, TNS 0.000 ns, hold WNS 0.127 ns; 63 drivers without parasitics, 0 partly annotated; check_setup: 21 input ports missing set_input_delay; check_setup: 20 output ports missing set_output_delay; check_setup: 52 unconstrained endpoints
   fast func                OpenSTA   pass  setup WNS 3.346 ns, TNS 0.000 ns, hold WNS 0.054 ns; 63 drivers without parasitics, 0 partly annotated; check_setup: 21 input ports missing set_input_delay; check_setup: 21 output ports missing set_output_delay; check_setup: 104 register/latch pins with multiple clocks; check_setup: 21 unconstrained endpoints
   fast shift               OpenSTA   pass  setup WNS 6.188 ns, TNS 0.000 ns, hold WNS 0.054 ns; 63 drivers without parasitics, 0 partly annotated; check_setup: 21 input ports missing set_input_delay; check_setup: 20 output ports missing set_output_delay; check_setup: 52 unconstrained endpoints
   dre_chip_pg.v            Netgen    pass  146 cell definitions; placeholders for RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist, bondpad_70x70, dre_afe; 0 notes on unconnected output pins; warning: Warning: netgen command 'format' use fully-qualified name '::netgen::format'; warning: Warning: netgen command 'global' use fully-qualified name '::netgen::global'; warning: Warning:  A case-insensitive file has been read and so the	verilog file must be treated case-insensitive to match.
   dre_chip.gds             KLayout   pass  top dre_chip, dbu 0.001 um, 326 cells, 66 layers, extent (0, 0) to (2640, 2640) um
   pad_order.csv            Python    pass  64 pads, 43 signals, 21 supply pads
   model_corners            Python    pass  6 arcs ordered slow > typ > fast, e.g. spi_sclk->spi_miso rising_edge cell_fall 4.635/2.612/1.682 ns
   check_views: PASS, 14 of 14 loads clean

Not checked
-----------

* The netlist with supplies was read by Netgen but not compared with a
  layout, and the SRAM CDL was not read, because its bus pins are written
  bit by bit and the Verilog's are not.
* The timing models were read but not compared with the flat timing.
* ``dre_chip.v`` was not simulated here. ``runs/bist_final.rst`` simulates
  the flow's ``6_final.v`` of the same database.
