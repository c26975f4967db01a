Closure pass
============

The first full pass (``runs/signoff.rst``, commit ``f59ae4f``) ended SIGNOFF
FAIL on well and implant DRC beside the SRAMs, one LMS setup endpoint, three
slew pins and five clock pins, with 0.889 ns of clk skew in
``flow/report_clocks.tcl``. This pass went after each at its cause.

Causes and fixes
----------------

* **NW.b1, NW.b, pSD.b.** Rows were cut 2 um from the SRAMs, and the ECO
  then removed fillers beside them. ``doc/physical.rst`` now derives the row
  gap from the SRAMs' and the cells' well and implant extents (2.42 um at
  worst), ``flow/floorplan.tcl`` cuts rows 3 um from every SRAM edge, the
  filler removal is gone from ``flow/eco_layout.tcl``, and
  ``flow/check_floorplan.tcl`` holds the halo (item ``sram_halo``, planted
  fault ``cell_by_sram``).
* **LMS setup.** The lower look-ahead row cut the north arm in two, and the
  LMS tap registers (441 of 672 in the channel above the row) talked to the
  rest of the LMS below it. No layer crosses an SRAM north-south (Metal1 to
  Metal4 blocked, Metal5 horizontal), so those nets went round the row.
* **Slew.** Only the first ECO session repaired slew and capacitance. Every
  session now repairs them ahead of its timing repair.
* **Clock tree.** Two arm taps left the tree builder to make each arm's
  repeater chains, and paths from the pad ran through 15 to 19 stages.

Attempts at the LMS cause
-------------------------

#. An inclusive placement region below the lower row. The global placer
   reads a region as its bounding box and counted 1,128,188 um2 of fixed
   area inside an 833,434 um2 region (utilization -93%), and its penalty
   diverged (1e16). Spanning the region down to the core's south edge let
   global placement converge, but detailed placement treats a region as
   exclusive and could not place 1,184 other cells (DPL-0034). Dropped.
#. ``look1`` and ``look3`` upright on the core's west and east edges with
   their pins inward (``doc/physical.rst``). Nothing crosses the arm, and the
   placement converged with every unit in one piece (``runs/unit_picture.png``).
   Kept.

Clock tree trials
-----------------

The new ``flow/cts.tcl`` halves the sinks six times below a trunk of
``sg13g2_buf_16`` to 64 taps. The first balancing counted gated registers in
each tap's mean and brought every tap to the latest one: taps ran from 2.350
to 3.784 ns and 642 delay buffers went in. Counting only ungated registers
(the gated branches are balanced after), the taps ran from 2.350 to 2.841 ns
and 202 buffers brought them to 2.765 to 2.899 ns. The dividers were then
balanced to a mean that the gated branches had not yet moved, which left
``mod_clk`` 0.33 ns late; they now come after the gated branches.

Preview run
-----------

``make signoff`` in the working checkout at ``0d4d118``, reusing its placement
and tree, showed the new floorplan and tree at work before the closing run
(its database is not kept):

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (``f59ae4f``)
     - preview
   * - func setup, slow, before the ECO / after
     - -1.098 / -0.060 ns
     - +0.266 / +0.263 ns
   * - clk skew / insertion, slow, before the ECO
     - 0.583 / 3.185 ns
     - 0.454 / 2.916 ns
   * - stages from the pad to a clk register
     - 15 to 19
     - 13 to 16
   * - global-route overflow
     - 0
     - 0

It also found three faults, each fixed before the closing run:

* ``look1``'s clock pins had 0.71 ns of slew against 0.595. Its SRAM clock
  gate (``sg13g2_slgcp_1``) stood 480 um away beside its enable logic.
  ``flow/post_cts.tcl`` now places every SRAM clock gate 8 um in front of its
  SRAM's ``A_CLK`` pin.
* Seven nets were open (signoff ``routing`` and ``lvs``). Each ECO session
  took the wires off the nets whose pins had changed, and incremental global
  routing gave some of them no guide, so detailed routing left them without
  wires (2, then 14, then 7 nets after the three sessions). ``flow/eco.tcl``
  now finds such nets after routing, connects one pin of each again inside a
  second incremental round, which marks it for the global router, and routes
  again. On the preview's database that routed all seven with no violation.
* In shift mode the ``mod_clk`` registers came 1.6 ns after the ``clk`` mean
  through the clock mux's test input, and signoff's port skew was 1.484 ns
  against 1.2. The test-input balancing only delayed early muxes. A late
  test input is now moved up the tree.

The closing run
---------------

FIGURES
