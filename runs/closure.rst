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

The closing run
---------------

FIGURES
