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

``make signoff`` in a fresh clone with an empty ``build/``, started at commit
``3258fdf``. Before its sign-off stage the clone was fast-forwarded to
``63e6a8f``, which changes only ``runs/signoff.csv`` (the figures that
``signoff run --record --only slack,power,routing,exceptions`` wrote on the
preview database), the picture target and documents, so every stage ran on
the same inputs. 14 threads throughout, 139 min 47 s in all.

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - ``make eco`` (synthesis to routing, three ECO sessions, finish)
     - 4,469 s
   * - ``make gds``
     - 120 s
   * - ``make views``
     - 162 s
   * - ``make signoff_run`` (``signoff run -j 14``)
     - 2,833 s (drc 2,826 s)
   * - own reports
     - 802 s

Verdict: **SIGNOFF OPEN**, 28 checks passed, ``routing`` open on its
``tool:`` row (``top_layer``, the 43 bond-pad openings on TopMetal2). ``lock``
was not applicable in the clone, which has no lock beside it. The own reports
all passed but ``make sta_ir``, and ``make signoff`` exited with 2 for that
reason.

::

    SIGNOFF OPEN dre_chip (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults
    sta_ir: FAIL func slow setup slack -0.052 ns

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (``f59ae4f``)
     - closing run
   * - setup WNS ``func`` slow / typ / fast (ns)
     - -0.060 / +2.527 / +3.312
     - +0.205 / +2.580 / +3.344
   * - setup WNS ``shift`` slow / typ / fast (ns)
     - +0.597 / +4.104 / +5.939
     - +1.189 / +4.476 / +6.187
   * - hold WNS ``func`` slow / typ / fast (ns)
     - +0.072 / +0.070 / +0.059
     - +0.069 / +0.065 / +0.050
   * - hold WNS ``shift`` slow / typ / fast (ns)
     - +0.072 / +0.070 / +0.050
     - +0.069 / +0.065 / +0.050
   * - TNS, every mode and corner
     - -0.060 (``func`` slow)
     - 0
   * - setup ``func`` slow with the IR derate (``make sta_ir``)
     - -0.297
     - -0.052 (one endpoint)
   * - DRC markers (NW.b1 / NW.b / pSD.b / others)
     - 19 / 28 / 2 / 0
     - 0 / 0 / 0 / 0
   * - LVS, routing opens
     - pass, 0
     - pass (28 of 28), 0
   * - electrical (slew, capacitance, fanout)
     - 3 slew pins over
     - pass (19 of 19)
   * - clock-pin slew, typ (signoff ``clocks``)
     - 164.9 ps
     - 108.8 ps
   * - clk skew / insertion, slow (``flow/report_clocks.tcl``)
     - 0.889 / 3.462 ns
     - 0.464 / 2.946 ns
   * - stages from the pad to a clk register
     - 14 to 19
     - 13 to 16
   * - SRAM clock offsets
     - 0.18 to 0.49 ns
     - 0.306 to 0.416 ns
   * - clock buffers, per mm2 over the L / near the keep-out
     - 1,661, 639 / 432
     - 2,019, 776 / 542
   * - IR VDD / VSS at 1.25x, clock cells
     - 0.407% / 0.403%, 0.403%
     - 0.413% / 0.425%, 0.425%
   * - power, typical
     - 50.2 mW
     - 51.8 mW (clock tree 26.2 mW by ``make unit_power``)
   * - standard cells, L utilization
     - 41,381, 53.4%
     - 41,784 (866,425 um2), 53.7%
   * - signal wire
     - 2.33 m
     - 2.53 m

The tree now has the same nine trunk and branch stages above every tap, and
the tree builder adds two or three below it. The stage count still ranges
from 13 to 16 because of the clock gates and the delay cells that balance the
taps and the gated branches (202 ahead of the taps alone), so the
requirement of one stage count for every path is not met to the letter. The
balancing cells also raised the buffer count from 1,661 to 2,019 and the
clock tree's power to half of the chip's.

Own reports on the closing database: ``report_ir`` PASS and its planted fault
fails, ``report_clocks`` PASS, ``scan_sim`` PASS (4 x 1,939), ``ir_report``
PASS and its four faults fail, ``sta_ir`` FAIL (-0.052 ns), ``unit_power``
PASS (52.34 mW against sign-off's 51.83 mW), ``check_views`` PASS (13 of 13),
``report_targets`` PASS, ``unit_picture`` written. ``make bist_final`` on the
closing netlist: all nine SRAMs pass, and the planted ``look2`` cell is
reported (``runs/bist_final.rst``).

Left open
---------

* ``sta_ir``: with the 1.25x IR drop as a late derate, setup at the slow
  corner in ``func`` misses by 0.052 ns at
  ``u_core/u_bist/engine[3].group_bad[3]`` (``hist3`` read data into the BIST
  compare). This record first said that the ECO's last routing took 0.145 ns
  of its 0.35 ns margin back; the session logs show that ``repair_timing``
  stopped at +0.080 ns on that path (RSZ-0062) and routing then gave +0.205
  ns. Fixed in release 1.1 (below).
* ``routing`` ``top_layer``: the ``tool:`` row (bond-pad openings counted as
  signal nets above Metal5), tried again in this run with the same result.
  ``check_floorplan`` item ``routing_above_metal5`` stands in.

Release 1.1: closure at the IR drop
-----------------------------------

Release 1.0's one own miss was ``sta_ir`` (-0.052 ns). The path and its fix
are in ``runs/ir_timing.rst`` and ``doc/ir_timing.rst`` ("Closure at the
drop"): the ECO times every session with the IR factor on the late cell
derates (1.032 slow, 1.026 fast) and margins of 0.15 and 0.2 ns; after its
setup repair, long nets (over 80 um) from drive-1 gates on paths still under
the margin get a ``buf_4`` (``flow/eco_long.tcl``); the SRAM clock offset at
placement rose from 0.3 to 0.35 ns. ``check_views`` gained the corner order
of the timing models (``runs/views_load.rst``).

A trial first ran the flow from the tree onward in a copy of release 1.0's
build (its synthesis and placement have the same inputs), 52 min to the ECO's
end. Its figures were recorded with ``signoff run --only
slack,power,routing,exceptions,size --record`` and committed as ``d02c998``.

The release run: ``make signoff`` in a fresh clone with an empty ``build/``,
started at ``1932586`` and fast-forwarded before its sign-off stage to
``d02c998`` (only ``runs/signoff.csv`` changed). 14 threads throughout,
124 min 50 s in all. Every ECO figure equalled the trial's, as the flow
repeats exactly at a fixed thread count.

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - ``make eco`` (synthesis to routing, three ECO sessions, finish)
     - 3,464 s
   * - ``make gds``
     - 131 s
   * - ``make views``
     - 200 s
   * - ``make signoff_run`` (``signoff run -j 14``)
     - 2,874 s (drc 2,865 s)
   * - own reports
     - 820 s

Verdict: **SIGNOFF OPEN**, 28 checks passed, ``routing`` open on its
``tool:`` row only. ``lock`` was not applicable in the clone. Every own report
passed, ``make signoff`` exited with 0.

::

    SIGNOFF OPEN dre_chip (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults
    sta_ir: PASS func slow setup
    sta_ir: PASS func fast hold
    sta_ir: PASS shift slow setup
    sta_ir: PASS shift fast hold

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup WNS ``func`` slow / typ / fast (ns)
     - +0.205 / +2.580 / +3.344
     - +0.379 / +2.485 / +3.288
   * - setup WNS ``shift`` slow / typ / fast (ns)
     - +1.189 / +4.476 / +6.187
     - +1.207 / +4.494 / +6.201
   * - hold WNS ``func`` slow / typ / fast (ns)
     - +0.069 / +0.065 / +0.050
     - +0.127 / +0.105 / +0.058
   * - hold WNS ``shift`` slow / typ / fast (ns)
     - +0.069 / +0.065 / +0.050
     - +0.127 / +0.105 / +0.058
   * - with the IR derate: ``func`` / ``shift`` setup slow, hold fast (ns)
     - -0.052 / +0.928, +0.033
     - +0.134 / +0.946, +0.050
   * - ECO: ``func`` slow setup with the IR factor, before / after
     - not measured
     - -0.170 / +0.134 ns
   * - DRC, LVS, routing
     - 0 markers, 28 of 28, 0 violations and 0 opens
     - 0 markers, 28 of 28, 0 violations and 0 opens
   * - electrical, clock-pin slew typ
     - 19 of 19, 108.8 ps
     - 19 of 19, 100.6 ps
   * - clk skew / insertion, slow (``flow/report_clocks.tcl``)
     - 0.464 / 2.946 ns
     - 0.502 / 2.951 ns
   * - SRAM clock offsets
     - 0.306 to 0.416 ns
     - 0.336 to 0.499 ns
   * - clock buffers, per mm2 over the L / near the keep-out
     - 2,019, 776 / 542
     - 2,024, 778 / 542
   * - IR VDD / VSS at 1.25x, clock cells
     - 0.413% / 0.425%, 0.425%
     - 0.414% / 0.425%, 0.425%
   * - power, typical (sign-off; ``make unit_power``)
     - 51.8 mW; 52.34 mW, clock tree 26.2 mW
     - 51.8 mW; 52.33 mW, clock tree 26.1 mW
   * - standard cells, L utilization
     - 41,784 (866,425 um2), 53.7%
     - 41,785 (866,151 um2), 53.7%
   * - signal wire
     - 2.53 m
     - 2.53 m

The clk skew rose to 0.502 ns, 2 ps over the project's aim and within the
specification's 0.6 ns, and ``look3``'s SRAM clock came out 0.499 ns early,
1 ps inside the specification's 0.5 ns: routing moved the offsets by up to
0.13 ns beyond the 0.35 ns hung at placement (``look3`` 0.371 ns at the tree).
A larger offset is therefore not open without a trim after routing.

Own reports on the release 1.1 database: ``report_ir`` PASS and its planted
fault fails, ``report_clocks`` PASS, ``scan_sim`` PASS (4 x 1,939),
``ir_report`` PASS and its four faults fail, ``sta_ir`` PASS, ``unit_power``
PASS (52.33 mW against 51.82 mW), ``check_views`` PASS (14 of 14),
``report_targets`` PASS, ``unit_picture`` written. Run by hand on the same
build afterwards: ``make bist_final`` (nine SRAMs pass, planted ``look2`` cell
reported, 12 min 10 s), ``make check_views_fault`` (four planted faults, each
reported), ``make unit_power_fault`` (fails as it must, +6.3%, after its
fault was turned round; ``runs/power_by_unit.rst``), ``make util_l`` (53.7%).

Left open
---------

* ``routing`` ``top_layer``: the ``tool:`` row, retried with signoff 1.6d on
  the release 1.0 database and in this run with the same 43 ports.
* The clock tree: 13 to 16 stages, 2,024 buffers at half the chip's power,
  0.502 ns of skew.

Release 1.2: clock power
------------------------

Release 1.2 recovers the clock power of release 1.1 (``runs/clock_power.rst``).
About 2,200 flip-flops that load in under 5% of the cycles under the power
virus sit behind 28 new clock gates (``doc/plan.rst``, "Clock gating"), and
the clock tree's leaf drivers are sized to their loads with ``sg13g2_buf_4``
as the smallest leaf (``doc/physical.rst``, "Clock tree"). The trees tried
on the way are in ``runs/cts_trials12.rst``. ``make gating_compare`` shows
every register of the chip taking the same values as release 1.1's RTL over
the twelve bench runs, only the BIST mismatch registers allowed to differ.

The release run: ``make signoff`` in a fresh clone with an empty ``build/``
and the lock beside it, at commit ``a215dd7``, 14 threads. Detailed routing
took 37 min of it. The run started at 11:34; the flow, ECO, GDS and views
took 2 h 17 min. Sign-off's ``drc`` took 5,131 s, and the sign-off stage
wrote its report at 15:12; the own reports after it (``scan_sim_final``,
then ``check_views``, ``bist_final``, ``sta_ir`` and ``ir_report``) were cut
off at 15:17 when the session ended, so they and the times table are not in
this record. The own reports below ran by hand in the same build while
``drc`` ran.

Sign-off verdict: **SIGNOFF FAIL**, on ``electrical`` (the fanout pin below)
and on ``record``, whose ``runs/signoff.csv`` at the run commit still held
release 1.1's figures (``cell_area_um2`` 838,660 um2 against 859,200 within
17,200; power, slack, cells and wire length were within their bands).
``drc`` passed (863 KLayout rules and density, 0 markers outside the black
boxes), ``goals`` passed (power 26.624 mW against at most 36).

Sign-off checks (``report.json``): 27 passed (lock, design, size, bench,
placement, structure, antenna, coverage, grid, parasitics, corners, slack 42
of 42, crossings, equiv, exceptions, clocks 19 of 19, sdc, constrained,
macros, gatesim 24 of 24, mutants, power, rtl, ir, lvs 28 of 28, drc,
goals), four had nothing to judge (frozen, rebuilt, levels, faults),
``routing`` was open on its ``tool:`` row, ``record`` failed as above, and
``electrical`` failed on six fanout items, all on one pin::

    FAIL  electrical   13 of 19 items passed, 175 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_core/u_crossfade/multiply_clk/X 16 (at most 8)
    OPEN  routing      5 of 6 items passed, 628 s
    PASS  power        4 of 4 items passed, 818 s
    PASS  lvs          28 of 28 items passed, 1755 s

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - power, typical (sign-off)
     - 51.8 mW
     - 26.6 mW
   * - power by ``make unit_power``: typical / slow / fast
     - 52.33 / 41.81 / 65.32 mW
     - 26.92 / 21.75 / 33.65 mW
   * - clock tree (``make unit_power``, typical)
     - 26.1 mW
     - 11.6 mW
   * - clock buffers by size
     - 1,843 ``buf_16``, 217 ``buf_2`` delay cells, others
     - 706 ``buf_16``, 36 ``buf_8``, 1,301 ``buf_4``, 465 ``buf_2`` delay cells
   * - flip-flops on ``clk`` / behind gates
     - 3,206 / 4,552
     - 961 / 6,798
   * - stages from the pad
     - 13 to 16
     - 11 to 17
   * - clk skew / insertion, slow (``flow/report_clocks.tcl``)
     - 0.502 / 2.951 ns
     - 0.447 / 2.765 ns
   * - SRAM clock offsets
     - 0.336 to 0.499 ns
     - 0.260 to 0.429 ns
   * - setup, slow: ``func`` / ``shift`` (own timing on sign-off's extraction)
     - +0.379 / +1.207 ns
     - +0.306 / +1.237 ns
   * - hold, fast: ``func`` / ``shift``
     - +0.058 / +0.058 ns
     - +0.049 / +0.049 ns
   * - signoff ``slack`` (both modes, three corners)
     - 42 of 42
     - 42 of 42
   * - with the IR derate (``make sta_ir``)
     - +0.134 setup, +0.050 hold
     - not run (cut off with the session); the ECO's last session closed at +0.044 ns under its factor of 1.032
   * - IR VDD / VSS at 1.25x, clock cells
     - 0.414% / 0.425%, 0.425%
     - 0.286% / 0.291%, 0.291%
   * - electrical
     - 19 of 19
     - 13 of 19 (one clock pin over the fanout limit)
   * - LVS, routing
     - 28 of 28, 0 violations
     - 28 of 28, 5 of 6 (the ``tool:`` row)
   * - DRC
     - 0 markers
     - 0 markers (5,131 s)
   * - mutants
     - 27 of 30, 16 of 20
     - 26 of 30, 17 of 20

Power by unit (``make unit_power``, typical, sign-off activity; slow and
fast corners after the slash):

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.1 (mW)
     - release 1.2 (mW)
   * - clock tree
     - 26.1
     - 11.569 / 9.067 / 14.664
   * - CIC
     - 3.7
     - 3.704 / 3.151 / 4.537
   * - FIR lane
     - 4.0
     - 3.702 / 2.993 / 4.614
   * - FIR control
     - 3.4
     - 2.296 / 1.863 / 2.808
   * - FIR SRAMs
     -
     - 1.523 / 1.287 / 1.993
   * - LMS
     - 4.3
     - 1.101 / 0.914 / 1.365
   * - pads
     -
     - 1.798 / 1.478 / 2.158
   * - SPI and registers
     -
     - 0.451 / 0.360 / 0.548
   * - crossfade, look-ahead and its SRAMs, TDM, BIST, clocks and resets,
       AFE port and macro, other
     -
     - 0.779 / 0.641 / 0.961
   * - total
     - 52.33
     - 26.923 / 21.754 / 33.648

Clock power by part on the final database (``make clock_power_final``,
typical, sign-off extraction, gated branches scaled by their gates' open
shares): trunk 0.108 mW, 126 branch buffers 3.670 mW, 651 inner tree buffers
3.639 mW, 1,260 leaf drivers 2.511 mW, 465 delay cells 2.057 mW, 50 gates
0.357 mW, 500 inverters and muxes 0.138 mW, 12.558 mW for the clock cells;
the 961 flip-flops on ``clk`` take 4.229 mW at their clock pins and the 6,798
behind gates 1.845 mW. Release 1.1's clock tree on the same measure at its
clock tree stage: 27.5 mW for the clock cells and 14.8 mW for the flip-flops
on ``clk``.

What was found on the way:

* The ECO extraction's unannotated drivers (``5_4_eco_slow.log``, 586 after
  the strap slotting, which now comes first) are the tree builder's 462
  dummy loads, 61 clock buffers that the balancing left with no load, and 62
  pad-side port nets without wires. Every net with a load is annotated, so
  the slotting was not the cause of release 1.1's 1,016. The unloaded cells
  still take power: the commit after the run removes them in
  ``flow/post_cts.tcl`` (``expP`` in ``runs/cts_trials12.rst``).
* One clock net is over the fanout limit: the tree builder's root below the
  crossfade multiplier gate drives 16 buffers (limit 8), and the ECO's
  ``repair_design`` leaves clock nets alone. Signoff's ``electrical`` fails
  its six fanout items on that pin. It stands in ``signoff/pending``; the
  commit after the run splits clock nets over the limit in
  ``flow/post_cts.tcl`` (tried at the clock tree, ``expQ``: one copy made).
* The FIR stays where it is. In this run's sign-off power, the FIR SRAMs'
  outputs switch 0.039 mW and all of FIR control, with the history and
  coefficient address and read registers, 0.52 mW of data switching; the
  first FIR-related instance ranks 42nd by switching power, behind the TDM
  pads and the clock branches (``doc/physical.rst``, "Macro placement").

Release 1.2, second run: the fixes in a fresh clone
---------------------------------------------------

The second run: ``make signoff`` in a fresh clone with an empty ``build/``
and the lock beside it, at commit ``f234a7c``, 14 threads, started at 16:08.
It carries the two fixes of the first run (unloaded clock buffers and dummy
loads removed, clock nets over the fanout limit split) and hangs the SRAM
clock pins 0.3 ns early instead of 0.35 ns, since the removal raised the
offsets at the tree (``expR`` in ``runs/cts_trials12.rst``). Stage times
(``build/signoff/times.txt``): ``make eco`` 7,168 s (flow and ECO), ``make
gds`` 238 s, ``make views`` 286 s, ``make signoff_run`` 5,148 s (``drc``
5,137 s of it).

Sign-off verdict: **SIGNOFF FAIL**, 25 checks passed (``drc`` among them,
5,137 s, 0 markers), and five failed:

* ``routing``, ``parasitics`` and ``lvs``: one net open,
  ``u_core/net17089``, a fanout net of the test-mode input that reaches the
  clock gates' ``SCE`` pins. The ECO's last session (``5_6_eco_setup.log``)
  inserted one antenna diode on it. ``repair_antennas`` takes the wires off
  the net that it gives a diode, ``check_antennas`` then reads clean since
  the net has no wire, and ``flow/eco.tcl`` routed again only on a violation,
  so the net went into sign-off without wires::

      FAIL  routing  fail opens: 1 of 42289 signal nets open: u_core/net17089
      FAIL  lvs      fail opens: 1 opens: u_core/net17089 is in 6 pieces
      eco/6_final.odb: 6 pins, wire none: ANTENNA_285/A u_core/max_cap17115/A ...

* ``electrical``: nothing failed under the pending fanout row any more, and
  signoff asks for such a row to go. The fanout items themselves passed at
  every corner (the split made one copy of the crossfade multiplier's root).
* ``record``: ``runs/signoff.csv`` at the run commit held release 1.1's cell
  area (859,200 um2 against 834,107 measured; the last ``--record`` had left
  out the placement check) and the first run's power (26.624 mW against
  25.520 measured, outside 2%).

The fix (commit ``4f9512c``): ``flow/eco.tcl`` counts the diodes that
``repair_antennas`` inserts and routes again after any of them, and the stage
stops on any net left without wires. ``make report_ir_fault`` in this run's
own reports failed too: the planted drop fell on the split clock buffer,
whose name in the database carries escaped slashes, and ``flow/report_ir.tcl``
matched clock cells by the escaped name, so every clock cell below a clock
gate was left out of its clock-cell figure. Commit ``acc10af`` matches both
sides without escapes; on this run's solve the figure stays 0.279% (VDD) and
0.284% (VSS) at 1.25x, and the planted drop now fails at 1.625%.

Figures of this run (sign-off's own unless stated):

.. list-table::
   :header-rows: 1

   * - figure
     - first run (``a215dd7``)
     - second run (``f234a7c``)
   * - power, typical (sign-off)
     - 26.62 mW
     - 25.52 mW (clock 10.46 mW in sign-off's split)
   * - clock buffers by size (sign-off ``power/instances.tsv``)
     - 706 ``buf_16``, 36 ``buf_8``, 1,301 ``buf_4``, 465 ``buf_2`` delay
       cells, 462 dummy loads
     - 700 ``buf_16``, 32 ``buf_8``, 1,236 ``buf_4``, 386 ``buf_2`` delay
       cells, no dummy load
   * - stages from the pad
     - 11 to 17
     - 11 to 17
   * - clk skew / insertion, slow (``flow/report_clocks.tcl``, final
       database, its own SPEF)
     - 0.447 / 2.765 ns
     - 0.347 / 2.812 ns
   * - SRAM clock offsets (same)
     - 0.260 to 0.429 ns
     - 0.242 to 0.413 ns
   * - setup, slow: ``func`` / ``shift`` (signoff ``slack``)
     - +0.306 / +1.237 ns
     - +0.408 / +1.132 ns
   * - setup, typical / fast, ``func``
     - +2.610 / +3.365 ns
     - +2.578 / +3.346 ns
   * - hold, fast / typical / slow, ``func``
     - +0.049 / +0.086 / +0.135 ns
     - +0.054 / +0.127 / +0.199 ns
   * - hold, fast, ``shift``
     - +0.049 ns
     - +0.054 ns
   * - ECO's last session under the IR factor 1.032 (setup)
     - +0.044 ns
     - +0.168 ns
   * - IR VDD / VSS at 1x (signoff ``ir``)
     - 0.229% / 0.233%
     - 0.223% / 0.227%
   * - IR VDD / VSS at 1.25x, clock cells (``make report_ir``)
     - 0.286% / 0.291%, 0.291%
     - 0.279% / 0.284%, 0.284%
   * - clock-pin slew, typical
     - 104.7 ps
     - 100.6 ps
   * - cell area, wire
     - 838,661 um2, 2.540 m
     - 834,107 um2, 2.533 m
   * - DRC
     - 0 markers (5,131 s)
     - 0 markers (5,137 s)
   * - BIST on the final netlist (``make bist_final``, by hand)
     - not run
     - pass, planted fault reported (``runs/bist_final.rst``)
   * - ``make check_views_fault`` (by hand)
     - not run
     - pass: four planted faults reported, 43 s

The run's own reports (``make -k`` of the sixteen, 3,936 s, slowed by the
fixed database's sign-off beside them) all passed but ``report_ir_fault``
(above):

* ``report_ir``: VDD 0.279% and VSS 0.284% at 1.25x, clock cells the same;
  PASS.
* ``report_clocks_final``: skew 0.347 ns, insertion 2.812 ns, SRAM offsets
  0.242 to 0.413 ns; PASS.
* ``scan_sim_final``: SCAN PASS, chains of 1,940, 1,939, 1,939 and 1,939
  flops.
* ``ir_report`` and ``ir_report_fault``: pass (``runs/ir_report.rst``).
* ``sta_ir``: PASS. ``func``: setup +0.249 ns with the late cell derate
  x1.0212 (+0.408 without), hold +0.045 ns with x1.0167 (+0.054 without);
  ``shift``: setup +0.957 ns (+1.132), hold +0.045 ns (+0.054).
* ``unit_power``: typical / slow / fast 25.804 / 20.879 / 32.225 mW, +1.11%
  against sign-off; PASS. Clock tree 10.455 / 8.194 / 13.251, CIC 3.709 /
  3.155 / 4.542, FIR lane 3.709 / 2.999 / 4.622, FIR control 2.289 / 1.858 /
  2.798, FIR SRAMs 1.522 / 1.286 / 1.992, LMS 1.097 / 0.910 / 1.359, pads
  1.798 / 1.478 / 2.158, SPI and registers 0.451 / 0.361 / 0.548 mW.
* ``check_views``: PASS, 14 of 14 loads clean. ``report_targets``: PASS in
  both modes (``runs/targets_timing.rst``).
* ``gating_compare``: PASS, 12 runs. ``gating_fault``: the comparison fails,
  as it must.
* ``clock_power_final`` (typical, sign-off extraction, gated branches scaled
  by their gates' open shares): 11.432 mW for the 2,464 clock cells (703
  ``buf_16`` 6.633 mW, 1,236 ``buf_4`` 2.523 mW, 32 ``buf_8`` 0.067 mW, 386
  ``buf_2`` delay cells 1.751 mW, 50 gates 0.361 mW); flip-flops on ``clk``
  4.231 mW and behind gates 1.846 mW at their clock pins.

The ECO log shows the annotation asked for in step 5 of the job: the
extraction ahead of the first session finds 63 unannotated drivers, and all
that it names are pad-side port nets (``5_4_eco_slow.log``); the tree
builder's dummy loads and the unloaded clock buffers are gone.

The fixed database
~~~~~~~~~~~~~~~~~~

With ``flow/eco.tcl`` of commit ``4f9512c``, the ECO's last session
(``5_6_eco_setup``, from the second run's ``5_eco_fast.odb``) ran again in a
clone at that commit whose ``build/`` was a copy of the second run's; ``make``
then finished the database, the GDS and the views, and ``make signoff_run``
judged it. This is not a fresh-clone run: the flow up to the ECO's second
session is the second run's. The session's log shows the fix at work::

    eco: 1 diodes inserted, 0 antenna violations, 1 nets without wires
    eco: 0 nets without wires

Sign-off of the fixed database (``make signoff_run``, 4,563 s, ``drc``
4,555 s): **SIGNOFF FAIL** on ``record`` alone, with ``routing`` open on its
``tool:`` row only. 28 checks passed, among them ``routing``'s ``opens`` (no
net open), ``parasitics`` (3 of 3), ``electrical`` (19 of 19), ``lvs`` (28
of 28), ``drc`` (863 KLayout rules and density, 0 markers), ``slack`` (42 of
42) and ``goals``::

    FAIL  record  fail cell_area_um2: 8.3411e+05, recorded as 8.592e+05 (within 1.72e+04)
                  fail power_mw: 25.52, recorded as 26.624 (within 0.532)
    SIGNOFF FAIL dre_chip (not signed off): 28 passed; failed: record; open: routing

``record`` compared with the ``runs/signoff.csv`` of that clone, which still
held the first run's power and release 1.1's cell area. The csv now in the
repository was written by ``signoff run --only
bench,placement,slack,power,routing,exceptions,size --record`` on this same
database, so it holds these figures; no run has yet compared against it.

Figures of the fixed database: power 25.520 mW (clock 10.456 mW in
sign-off's split), setup +0.408 ns (``func``, slow) and +1.132 ns
(``shift``, slow), hold +0.054 ns (fast, both modes), cell area 834,107 um2,
wire 2.534 m, IR 0.223% (VDD) and 0.227% (VSS) at 1x, clock-pin slew 100.6
ps; the same as the second run's to the figures shown, apart from wire
length (2.533 m there).

Its own reports (``make -k -j 6`` of the sixteen, 650 s, at commit
``acc10af``, whose only flow change against ``4f9512c`` is
``flow/report_ir.tcl``) all passed: ``report_ir`` 0.279% / 0.284% at 1.25x
with the clock cells the same, and ``report_ir_fault`` now fails the planted
1.625% as it must; ``report_clocks_final`` skew 0.347 ns, insertion 2.812 ns,
SRAM offsets 0.242 to 0.413 ns; ``scan_sim_final`` four chains of 1,940,
1,939, 1,939 and 1,939 flops; ``ir_report`` and its four planted faults;
``sta_ir`` ``func`` setup +0.249 ns (x1.0212) and hold +0.045 ns (x1.0167),
``shift`` setup +0.957 ns and hold +0.045 ns; ``unit_power`` 25.80 / 20.88 /
32.23 mW at typical / slow / fast (+1.11% against sign-off);
``check_views`` 14 of 14; ``report_targets`` both modes;
``gating_compare`` 12 runs and ``gating_fault``; ``clock_power_final``.
``runs/ir_report.rst`` and ``runs/targets_timing.rst`` are its records.

Release 1.2: the release run
----------------------------

The release run: ``make signoff`` in a fresh clone with an empty ``build/``
and the lock beside it, at commit ``1e4f428`` (the design files of
``f234a7c`` with the ECO fix of ``4f9512c``; later commits before it change
records, documents, ``signoff/pending``, ``runs/signoff.csv``, the own check
``flow/report_ir.tcl`` and the own reports' parallelism), 14 threads, started
at 22:03 on 2026-12-21, nothing else heavy beside it. ``make signoff``
exited with 0 after 9,989 s (2 h 46 min).

.. list-table::
   :header-rows: 1

   * - stage (``build/signoff/times.txt``)
     - time
   * - ``make eco`` (synthesis to routing, three ECO sessions, finish)
     - 6,045 s
   * - ``make gds``
     - 150 s
   * - ``make views``
     - 181 s
   * - ``make signoff_run`` (``signoff run -j 14``)
     - 3,052 s (drc 3,044 s, lvs 1,259 s)
   * - own reports (``make -k -j 6``, the sixteen)
     - 561 s

Verdict: **SIGNOFF OPEN**, 29 checks passed, ``routing`` open on its
``tool:`` row only; ``record`` passed against the csv recorded from the fixed
database (17 of 17 figures within their bands). Every own report passed.

::

    OPEN  routing      5 of 6 items passed, 454 s
            fail top_layer: 43 nets above Metal5: afe_avdd[0] on TopMetal2 at 1330.000 105.000 um, ... [open: tool: ...]
    PASS  lvs          28 of 28 items passed, 1258 s
    PASS  drc          3 of 3 items passed, 3044 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN dre_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

The checks that passed: lock, design, size, bench (16 of 16), structure,
placement, antenna, parasitics (3 of 3), electrical (19 of 19), corners,
slack (42 of 42), crossings, grid, equiv, coverage, exceptions, sdc,
clocks (19 of 19), constrained, macros, gatesim (24 of 24), power, mutants,
rtl, ir, lvs (28 of 28), drc (863 KLayout rules and density, 0 markers),
goals, record.

The ECO log shows the annotation and the open-net stop at work. The
extraction ahead of the first session finds 63 unannotated drivers, all
pad-side port nets (``5_4_eco_slow.log``); each of the three repair sessions
inserted antenna diodes (3, 7 and 2), found 12, 15 and 15 nets without wires
after ``repair_antennas``, routed them, and ended with
``eco: 0 nets without wires``. Because the earlier sessions now route after
their diodes too, this database differs a little from the fixed one (cell
area 834,138 against 834,107 um2, setup +0.40843 against +0.40794 ns, hold
+0.05414 against +0.05443 ns).

Release 1.1 against release 1.2. Release 1.1 is commit ``7add818``, run at
``1932586`` and signed off at ``d02c998`` (section "Release 1.1: closure at
the IR drop"); its per-unit figures are from its ``runs/power_by_unit.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - verdict
     - SIGNOFF OPEN, ``tool:`` row only
     - SIGNOFF OPEN, ``tool:`` row only
   * - power, typical (sign-off ``power_mw``; goal at most 36 mW)
     - 51.824 mW
     - 25.520 mW (-50.8%)
   * - clock power in sign-off's split
     - not recorded
     - 10.456 mW
   * - power by ``make unit_power``, typical / slow / fast
     - 52.330 / 41.811 / 65.316 mW
     - 25.804 / 20.879 / 32.225 mW
   * - clock tree
     - 26.149 / 20.407 / 33.415
     - 10.456 / 8.195 / 13.252
   * - CIC
     - 3.747 / 3.198 / 4.569
     - 3.709 / 3.155 / 4.542
   * - FIR lane
     - 4.016 / 3.250 / 4.980
     - 3.709 / 2.999 / 4.622
   * - FIR control
     - 3.366 / 2.729 / 4.069
     - 2.289 / 1.857 / 2.798
   * - FIR SRAMs
     - 1.519 / 1.284 / 1.988
     - 1.522 / 1.286 / 1.992
   * - LMS
     - 4.284 / 3.468 / 5.177
     - 1.097 / 0.910 / 1.359
   * - look-ahead
     - 1.301 / 1.047 / 1.559
     - 0.086 / 0.072 / 0.106
   * - crossfade
     - 2.087 / 1.676 / 2.509
     - 0.176 / 0.143 / 0.216
   * - TDM
     - 0.653 / 0.524 / 0.785
     - 0.037 / 0.030 / 0.047
   * - SPI and registers
     - 1.685 / 1.353 / 2.027
     - 0.451 / 0.361 / 0.548
   * - BIST
     - 1.359 / 1.093 / 1.629
     - 0.115 / 0.095 / 0.140
   * - pads
     - 1.798 / 1.478 / 2.158
     - 1.798 / 1.478 / 2.158
   * - clocks and resets, AFE port and macro, look-ahead SRAMs, other
     - 0.364 / 0.303 / 0.451
     - 0.359 / 0.298 / 0.446
   * - clock buffers by size (sign-off ``power/instances.tsv``)
     - 1,843 ``buf_16``, 217 ``buf_2`` delay cells
     - 700 ``buf_16``, 32 ``buf_8``, 1,236 ``buf_4``, 386 ``buf_2`` delay
       cells, no dummy load
   * - clock gates
     - 22
     - 50 (28 new)
   * - stages from the pad (``flow/report_clocks.tcl``)
     - 13 to 16
     - 11 to 17 (north arm 11 to 17, west arm 13 to 17)
   * - clk skew / insertion, slow, final database
     - 0.502 / 2.951 ns
     - 0.347 / 2.812 ns
   * - SRAM clock offsets (limit 0.5 ns)
     - 0.336 to 0.499 ns
     - 0.241 (``hist2``) to 0.413 ns (``hist0``)
   * - clock-pin slew, typical (limit 150 ps)
     - 100.6 ps
     - 100.6 ps
   * - IR VDD / VSS at 1x (signoff ``ir``)
     - 0.331% / 0.340%
     - 0.223% / 0.227%
   * - IR VDD / VSS at 1.25x, clock cells (``make report_ir``)
     - 0.414% / 0.425%, 0.425%
     - 0.279% / 0.284%, 0.284% (2,466 clock cells)
   * - setup WNS ``func`` slow / typ / fast
     - +0.379 / +2.485 / +3.288 ns
     - +0.408 / +2.578 / +3.346 ns
   * - setup WNS ``shift`` slow / typ / fast
     - +1.207 / +4.494 / +6.201 ns
     - +1.132 / +4.458 / +6.188 ns
   * - hold WNS ``func`` slow / typ / fast
     - +0.127 / +0.105 / +0.058 ns
     - +0.199 / +0.127 / +0.054 ns
   * - hold WNS ``shift`` slow / typ / fast
     - +0.127 / +0.105 / +0.058 ns
     - +0.199 / +0.127 / +0.054 ns
   * - TNS, every mode and corner, setup and hold
     - 0
     - 0 (no endpoint negative; ``check_views`` sessions print setup TNS
       0.000 at each)
   * - ``sta_ir``: factor slow / fast
     - 1.0320 / 1.0252 (10.06 mV)
     - 1.0212 / 1.0167 (6.76 mV)
   * - ``sta_ir``: ``func`` setup slow, hold fast
     - +0.134, +0.050 ns
     - +0.250, +0.045 ns
   * - ``sta_ir``: ``shift`` setup slow, hold fast
     - +0.946, +0.050 ns
     - +0.957, +0.045 ns
   * - cells: logic / placed standard cells, cell area
     - 41,785 placed, 866,151 um2
     - 31,518 logic, 42,121 placed, 834,138 um2
   * - L utilization (``make util_l`` on the final database)
     - 53.7%
     - 52.5%
   * - signal wire, vias
     - 2.53 m
     - 2.534 m, 323,357
   * - DRC, LVS, routing
     - 0 markers, 28 of 28, 0 violations and 0 opens
     - 0 markers, 28 of 28, 0 violations and 0 opens
   * - scan chains (``make scan_sim_final``)
     - 4 x 1,939
     - 1,940, 1,939, 1,939, 1,939, shift simulation pass
   * - mutants, all / control
     - 27 of 30, 16 of 20
     - 26 of 30, 17 of 20
   * - coverage, lines / branches
     - 3 of 3 items (percentages not in its record)
     - 98.96% / 95.65%

Release 1.1's IR at 1x is its 1.25x figure divided by 1.25. TNS is given as
0 where the worst slack is positive, since then no endpoint adds to it.

Own reports of the run (``make -k -j 6``, 561 s), all PASS:

* ``report_ir``: VDD 2.68 mV (0.223%) at 1x, 0.279% at 1.25x; VSS 2.73 mV
  (0.227%), 0.284%; clock cells the same at ``clkdelay_69`` and
  ``clkdelay_68``; ``report_ir_fault`` fails the planted 1.625% as it must.
* ``report_clocks_final``: skew 0.347 ns, insertion 2.812 ns, SRAM offsets
  0.241 to 0.413 ns.
* ``scan_sim_final``: SCAN PASS, chains of 1,940, 1,939, 1,939 and 1,939
  flops, 1,956 bits each.
* ``ir_report`` and ``ir_report_fault``: pass, its four planted faults fail
  (``runs/ir_report.rst``, maps ``runs/ir_vdd.png`` and ``runs/ir_vss.png``).
* ``sta_ir``: as in the table (``runs/ir_timing.rst``).
* ``unit_power``: 25.804 / 20.879 / 32.225 mW, +1.11% against sign-off
  (``runs/power_by_unit.rst``).
* ``unit_picture``: ``runs/unit_picture.png``.
* ``check_views``: 14 of 14 loads clean (``runs/views_load.rst``).
* ``report_targets``: both modes (``runs/targets_timing.rst``).
* ``gating_compare``: 12 runs; ``gating_fault`` fails as it must.
* ``clock_power_final``: 11.432 mW for the 2,464 clock cells (703
  ``buf_16`` 6.633 mW, 1,236 ``buf_4`` 2.524 mW, 32 ``buf_8`` 0.067 mW, 386
  ``buf_2`` delay cells 1.751 mW, 50 gates 0.361 mW); flip-flops on ``clk``
  4.231 mW and behind gates 1.846 mW at their clock pins; SRAM clock pins
  3.442 mW.

Run outside ``make signoff`` in the same build, beside or after the sign-off stage:
``make bist_final`` (nine SRAMs pass, planted ``look2`` cell reported, 807 s;
``runs/bist_final.rst``), ``make check_views_fault`` (four planted faults,
each reported, 28 s), ``make unit_power_fault`` (fails as it must, +5.4%
against 24.49 mW), ``make util_l`` on the final database (52.5%), ``make
routed_picture`` (``runs/routed_final.png``), and from the repository's head
``make eco_open_fault`` on this database (``runs/eco_open_fault.rst``).

Left open
~~~~~~~~~

* ``routing`` ``top_layer``: the ``tool:`` row; tried again on the fixed
  database with signoff 1.6d (``signoff run --only routing``), the same 43
  bond-pad ports.
* The tightest margins are hold: +0.054 ns at the fast corner (``coef`` data
  input from the register file), +0.045 ns with the IR derate.
* Mutant survivors 109 (the locked bench's BIST restart gap) and 21 (an
  unused extra gate opening), as in ``doc/design_review.rst``.

Release 1.3: reset at the ports
-------------------------------

This section is release 1.3's first run, which ended SIGNOFF FAIL on one
antenna net; the release run follows in "Release 1.3: the release run".

Release 1.3 mends the chip reset at the ports (``doc/design_review.rst``,
"Fifth round"; the bench cases in ``runs/reset_ports.rst``). The run: a fresh
clone of ``fb9ff00`` with an empty ``build/`` and the lock beside it, 14
threads, started at 15:49 on 2026-12-22, with the function checks, a gate
simulation and crossing trials running beside it until 16:45. ``make all``
(flow, ECO, GDS, views) took 8,387 s; the ECO's routed database was written
at 17:55. ``signoff run --only bench,placement,slack,power,routing,exceptions,size
--record`` then wrote ``runs/signoff.csv`` from that database (commit
``fd26e98``), the clone was fast-forwarded to it (records, documents, the
crossing entries and the gating reference; no design or flow input), and the
sign-off stage of ``make signoff`` ran: 4,437 s, ``drc`` 4,425 s and ``lvs``
1,695 s among it, with ``make bist_final`` beside it.

Verdict: **SIGNOFF FAIL**, 28 checks passed, ``antenna`` failed, ``routing``
open on its ``tool:`` row only, ``record`` 17 of 17. The sixteen own reports
then ran (``make -k -j 6``, 647 s) and all passed: ``sta_ir`` +0.043 ns setup
(x1.0217) and +0.028 ns hold (x1.0171) in ``func``; ``report_ir`` 0.290% /
0.286% at 1.25x; ``report_clocks`` ``clk`` skew 0.570 ns and insertion
2.795 ns, SRAM offsets 0.139 to 0.391 ns; ``scan_sim_final`` chains of 1,944
and 3 x 1,943; ``check_views`` 14 of 14; ``gating_compare`` 12 of 12.
``make bist_final`` passed beside the sign-off stage, and ``make lead_time``
gives the figures in ``runs/reset_ports.rst``.

::

    FAIL  antenna      0 of 1 items passed, 88 s
            fail nets: 1 nets break an antenna rule: clk_branch_011010_1_net on Metal4 at
            u_core/hist2/u_clock_gate/gate/CLK (ratio 204.73, at most 200.00)
    PASS  slack        42 of 42 items passed, 160 s
    PASS  lvs          28 of 28 items passed, 1695 s
    PASS  drc          3 of 3 items passed, 4425 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL dre_chip (not signed off): 28 passed; failed: antenna; open: routing;
    not applicable: frozen, rebuilt, levels, faults

Cause of the antenna miss. The last ECO session (``5_6_eco_setup.log``)
found 3 violations after its repair, inserted 4 diodes, routed the changed
nets, and then placed fillers. Its closing ``check_antennas`` found 1 net
violation made by that route, but the session only wrote the check to a
report. ``flow/eco.tcl`` now repeats repair and routing until the check after
a route is clean and stops the stage otherwise (``a3fdc97``). On a copy of
that session's input (``5_eco_fast.odb`` of the release clone) the fixed
session took two rounds (4 diodes, one violation left by the route, 4 more
diodes) and its checks after routing and after fillers found 0 net and 0 pin
violations; setup at its IR factor ended at -0.042 ns as in the run. The
release run below is the first full run with it.

The ECO's first session also showed how the route after diodes can move
timing: before it, setup at the IR factor 1.032 was +0.032 ns; after its 69
rerouted nets and 21 diodes, -1.146 ns at 849 recovery endpoints of the reset
tree (``u_lms`` ring taps). The last session's repair brought it to -0.041 ns
(one endpoint, ``engine[3].group_bad[3]``). Sign-off, without the IR factor,
gives +0.218 ns.

Release 1.3: the release run
----------------------------

The release run is a fresh clone of ``f3b5d64`` (design files of
``fb9ff00``, the ECO's antenna loop of ``a3fdc97``) with an empty
``build/``, 14 threads, started at 20:34 on 2026-12-22. ``make all`` took
8,019 s, with the COEF_DATA sweep (``runs/coef_timing.rst``) on two threads
beside it. ``signoff run --only
bench,placement,slack,power,routing,exceptions,size --record`` then wrote
``runs/signoff.csv`` (commit ``2c2744a``, 298 s), the clone was
fast-forwarded to it, and the sign-off stage of ``make signoff`` ran
(4,146 s, ``drc`` 4,134 s and ``lvs`` 2,149 s among it) with ``make
bist_final`` beside it, followed by the sixteen own reports (782 s).

The ECO's last session now needed two rounds of repair and routing, and its
checks after routing and after the fillers found no violation::

    eco: round 1, 4 diodes inserted, 0 antenna violations, 16 nets without wires
    eco: round 2, 4 diodes inserted, 0 antenna violations, 3 nets without wires
    eco: 0 nets without wires
    eco: after, slow corner, 5_route.sdc, late cell derates x1.032
    worst slack max 0.046
    [INFO ANT-0002] Found 0 net violations.

That sign-off stage passed 28 checks and found ``antenna`` clean, which it
reported as a failure of the pending row ``dre_chip:antenna:nets``, since
nothing failed under it any more::

    FAIL  antenna      1 of 2 items passed, 71 s
            fail pending/nets: nothing fails under the pending row dre_chip:antenna:nets: remove the row
    PASS  drc          3 of 3 items passed, 4134 s
    SIGNOFF FAIL dre_chip (not signed off): 28 passed; failed: antenna; open: routing;
    not applicable: frozen, rebuilt, levels, faults

The row was removed (commit ``cac6907``), and the whole sign-off run was
repeated on the same database from a second clone of that commit, with
``build/`` linked to the release build and an output folder of its own
(``signoff run signoff/dre_chip.toml -j 8 --out
build/signoff/dre_chip_release``, 3,917 s)::

    PASS  antenna      1 of 1 items passed, 114 s
    PASS  slack        42 of 42 items passed, 217 s
    OPEN  routing      5 of 6 items passed, 668 s
            fail top_layer: 43 nets above Metal5: afe_avdd[0] on TopMetal2 at 1330.000 105.000 um, ...
    PASS  lvs          28 of 28 items passed, 1860 s
    PASS  drc          3 of 3 items passed, 3906 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN dre_chip (not signed off): 29 passed; open: routing; not applicable: frozen,
    rebuilt, levels, faults

Every figure of the repeated run equals the first stage's (the two
``report.json`` differ only in the RTL simulation time). ``routing`` is
open on its ``tool:`` row alone, so release 1.3 meets the release rule:
SIGNOFF OPEN on the bond-pad row only, with every own report passing.

Every own report passed on the first sign-off stage's output, which the
second run does not change: ``sta_ir`` +0.129 ns setup (x1.0217) and
+0.028 ns hold (x1.0171) in ``func``, +0.879 / +0.028 ns in ``shift``;
``report_ir`` 0.290% / 0.286% at 1.25x; ``report_clocks`` ``clk`` skew
0.570 ns and insertion 2.795 ns, SRAM offsets 0.137 to 0.391 ns, 2,269
clock buffers; ``scan_sim_final`` chains of 1,944 and 3 x 1,943;
``check_views`` 14 of 14; ``gating_compare`` 12 of 12. ``make bist_final``
passed (1,202 s), and ``make lead_time`` gives the figures of
``runs/reset_ports.rst`` unchanged (22.7 ns against 30 ns).

The antenna loop also moved setup. Its reroute in the last session left the
worst ``func`` path, ``hist3``'s read data into the BIST compare, at
+0.302 ns (+0.218 ns in the first run) and at +0.129 ns with the IR derate
(+0.043 ns). The clock tree, power and IR drop are those of the first run
within rounding, since both runs are the same flow up to the last ECO
session.

Release 1.2 against release 1.3:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (``1e4f428``)
     - release 1.3, first run (``fd26e98``)
     - release 1.3 (``cac6907``)
   * - verdict
     - SIGNOFF OPEN, ``tool:`` row only
     - SIGNOFF FAIL, ``antenna`` (1 net) besides the ``tool:`` row
     - SIGNOFF OPEN, ``tool:`` row only
   * - power, typical
     - 25.520 mW
     - 25.191 mW
     - 25.192 mW
   * - setup ``func`` slow / typ / fast
     - +0.408 / +2.578 / +3.346 ns
     - +0.218 / +2.628 / +3.374 ns
     - +0.302 / +2.628 / +3.374 ns
   * - setup ``func`` slow with the IR derate
     - +0.250 ns
     - +0.043 ns
     - +0.129 ns
   * - setup ``shift`` slow
     - +1.132 ns
     - +1.059 ns
     - +1.059 ns
   * - hold slow / typ / fast (both modes)
     - +0.199 / +0.127 / +0.054 ns
     - +0.101 / +0.061 / +0.038 ns
     - +0.101 / +0.061 / +0.038 ns
   * - logic cells / registers
     - 31,518 / 7,767
     - 31,514 / 7,787
     - 31,514 / 7,787
   * - placed cells, cell area, L utilization
     - 42,121, 834,138 um2, 52.5%
     - 42,028, 833,367 um2, 52.4%
     - 42,031, 833,372 um2, 52.4%
   * - wire
     - 2.53 m
     - 2.549 m
     - 2.549 m
   * - scan chains
     - 1,940 / 1,939 / 1,939 / 1,939
     - 1,944 / 1,943 / 1,943 / 1,943
     - 1,944 / 1,943 / 1,943 / 1,943
   * - mutants
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - antenna, DRC, LVS
     - clean, 0 markers, 28 of 28
     - 1 net, 0 markers, 28 of 28
     - clean, 0 markers, 28 of 28
   * - BIST on the final netlist
     - pass
     - pass
     - pass
