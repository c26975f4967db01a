Whole sign-off run on the routed chip
=====================================

This is the first whole ``signoff run signoff/dre_chip.toml`` on the finished
chip: the flow from RTL at commit ``b8136d0`` (``make final``, 48 min on 8
threads), the ECO stage and GDS finishing of commit ``f59ae4f`` (``make eco``,
about 30 min, then ``make gds``, 2 min), and sign-off with ``--record`` on
10 jobs (51 min 42 s). The run's figures are in ``runs/signoff.csv``.

Verdict: **SIGNOFF FAIL**. The run had only the bond-pad row in
``signoff/pending``. Every failing item is now listed there with its figure.

ECO stage
---------

The flow's own report gave setup -0.49 ns at the end (both corners in one
session), and sign-off's extraction at the slow corner showed -1.098 ns on
the LMS ``high_hold`` registers, whose nets detour around the look-ahead
SRAM rows. ``flow/eco.tcl`` repairs one corner a session, on parasitics that a
session of its own extracts with sign-off's scaling.

.. list-table::
   :header-rows: 1

   * - session
     - repair
     - before (ns)
     - after, routed (ns)
   * - slow, ``func``
     - 16 buffers for slew and capacitance, 6 cells resized, 1 hold buffer
     - setup -1.098, TNS -2.427
     - setup -0.051
   * - fast, ``shift``
     - 11 hold buffers
     - hold +0.013 (margin 0.05)
     - hold +0.050
   * - slow, ``func``, margin 0.15 ns
     - 4 cells resized
     - setup -0.455 (rerouted nets of the hold session)
     - setup -0.060, one endpoint

``flow/eco_layout.tcl`` then slotted the three 65 um TopMetal2 pad straps
into 20 um strips and removed 1,252 fillers within 3 um of a macro.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, gatesim
     - pass: 12 runs bit-exact, ``bench_frame_cycles`` 1408; gatesim 24 of
       24 on the synthesized and final netlists (BIST among the runs);
       mutants 27 of 30 and 16 of 20
   * - size, structure, equiv, rtl, crossings
     - pass (34,393 synthesized cells; 10 crossings listed)
   * - placement, macros, grid, antenna, parasitics, corners
     - pass
   * - power
     - pass: 50.2 mW at the typical corner on the workload, activity on
       100% of 146,470 pins
   * - ir
     - pass: VDD 0.326% (3.91 mV) and VSS 0.323% at 1x, against 1.6%
   * - lvs
     - pass, 28 of 28 items
   * - drc
     - fail: NW.b 28 markers, NW.b1 19, pSD.b 2 (pending); density, seal ring, fill and the AFE abstract clean; the 947 bond-pad markers of the kit are not counted
   * - routing
     - open: 0 router violations, no open or short; the 43 signal ports on
       TopMetal2 stay a tool row
   * - slack
     - fail: setup -0.060 ns at one endpoint (func, slow); every other item
       of both modes at the three corners passes
   * - electrical
     - fail: 3 slew pins at the slow corner
   * - clocks
     - fail: 164.9 ps clock-pin slew at 5 pins at the typical corner
   * - sdc, constrained, exceptions
     - pass
   * - record, goals
     - written with ``--record``; ``bench_frame_cycles`` at most 1408

Worst slack by mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS / TNS
     - hold WNS
   * - ``func``, slow
     - -0.060 / -0.060
     - +0.072
   * - ``func``, typical
     - +2.527 / 0
     - +0.070
   * - ``func``, fast
     - +3.312 / 0
     - +0.059
   * - ``shift``, slow
     - +0.597 / 0 (corrected from +5.401, which was not this run's figure)
     - +0.072
   * - ``shift``, typical
     - +4.104 / 0 (corrected from +7.288)
     - +0.070
   * - ``shift``, fast
     - +5.939 / 0 (corrected from +8.242)
     - +0.050

Run times for ``make signoff``, measured stage by stage in this session (it
was not run end to end): flow 48 min, ECO about 30 min, GDS 2 min, views
4 min, sign-off 51 min 42 s, own reports about 3 min.

Own reports on the same database
--------------------------------

``flow/report_clocks.tcl`` (slow corner, the flow's SPEF of the final
database):

.. code-block:: text

   report_clocks: 6_final.odb, slow corner, parasitics from 6_final.spef
   report_clocks: clock     registers    min_ns   mean_ns    max_ns   skew_ns
   report_clocks: mod_clk          41     2.811     2.827     2.853     0.042
   report_clocks: clk            7598     2.573     2.832     3.462     0.889
   report_clocks: FAIL clk skew 0.889 ns over 0.600 ns
   report_clocks: spi_sclk        104     1.392     1.395     1.398     0.006
   report_clocks: bclk             13     3.104     3.109     3.113     0.009
   report_clocks: sram_clock_pin            arrival_ns  offset_ns
   report_clocks: u_core/coef/macro/A_CLK        2.345      0.487
   report_clocks: u_core/hist0/macro/A_CLK       2.346      0.486
   report_clocks: u_core/hist1/macro/A_CLK       2.482      0.350
   report_clocks: u_core/hist2/macro/A_CLK       2.371      0.461
   report_clocks: u_core/hist3/macro/A_CLK       2.516      0.316
   report_clocks: u_core/look0/macro/A_CLK       2.615      0.217
   report_clocks: u_core/look1/macro/A_CLK       2.512      0.320
   report_clocks: u_core/look2/macro/A_CLK       2.639      0.193
   report_clocks: u_core/look3/macro/A_CLK       2.656      0.176
   report_clocks: 1661 clock buffers, 639 per mm2 over the L, 432 per mm2 within 100 um of the keep-out, 0 on it
   report_clocks: FAIL

``flow/report_ir.tcl`` on sign-off's ``ir/`` output:

.. code-block:: text

   report_ir: VDD worst 3.91 mV (0.326%) at 1x, 0.407% at 1.25x, at u_core/u_fir/_2316_
   report_ir: VDD clock cells worst 0.403% at 1.25x, at clkbuf_leaf_205_clk_west_2_net_regs
   report_ir: VSS worst 3.87 mV (0.323%) at 1x, 0.403% at 1.25x, at FILLER_35_710
   report_ir: VSS clock cells worst 0.403% at 1.25x, at clkbuf_leaf_205_clk_west_2_net_regs
   report_ir: 1741 clock cells
   report_ir: PASS

``make report_ir_fault`` lowers one tree buffer to a 1.3% drop at 1x in a copy
of the voltages, and the report fails it as expected:

.. code-block:: text

   report_ir: FAIL VDD clock-cell drop 1.625% over 1.5%

The IR maps (``runs/ir_vdd.png``, ``runs/ir_vss.png``) colour each 10 um
square by the worst drop of an instance in it, from blue to red at the worst
drop. The drop grows toward the south end of the west arm, farthest from the
supply pads of the west and north edges.

``make scan_sim`` on the final database: ``SCAN PASS chains of 1939, 1939,
1939, 1939 flops, 1955 bits each``.

Misses and their causes
-----------------------

- **Setup, one endpoint.** ``u_core/u_lms/channel[1]`` to
  ``u_core/u_lms/high_hold[22]`` misses by 0.060 ns at the slow corner. The
  LMS hold registers sit across the lower row of look-ahead SRAMs from their
  drivers, and every detailed route of these nets so far has come out longer
  than its global route. The ECO's last session repaired the path to
  +0.097 ns before routing it again. A placement region for the LMS hold
  registers on the near side of the SRAM row would remove the detour; it was
  not tried in this session.
- **Slew at three pins.** ``u_core/hist0/macro/A_DIN[8]`` (0.642 ns against
  the SRAM's 0.595 ns) and ``u_core/u_lms/_14285_/B`` (2.553 ns against
  2.507 ns) at the slow corner. The first ECO session repaired slew on the
  extracted parasitics, and the later reroutes lengthened these nets. A last
  ``repair_design`` in the ECO's final session would cover them.
- **Clock-pin slew at typical.** Five pins of one leaf net in the LMS tap
  ring reach 164.9 ps against 150 ps.
- **Register skew (own report).** clk registers span 2.573 to 3.462 ns, a
  skew of 0.889 ns against the 0.6 ns target, while the insertion delay
  (3.462 ns) meets 3.5 ns. One branch of the north arm, about 20 leaf
  buffers at x = 980 to 1,010 um and y = 1,640 to 1,760 um, comes out 0.6 ns
  after the mean. Its path holds 20 buffers, among them the tree builder's
  repeater chains on levels 1 to 3, where the other branches have about 15.
  The first routed run, with the same tree script, gave 0.583 ns
  (``runs/signoff_pass1.rst``). The post-tree balancing works on the arms
  and gated branches only, not on branches inside an arm.
- **Well and implant rules.** NW.b1 (19 markers): standard cells 1.9 um
  east of ``hist0`` and ``hist1`` leave too little P-well between their N-well
  and the SRAM's. Removing the filler column there (``eco_layout``) cleared
  92 of the 111 markers of the previous run, but logic cells stand in the
  same column. NW.b (28) and pSD.b (2): the same filler removal left 0.48 um
  gaps between cells in the rows along the look-ahead SRAMs and ``coef``,
  where fillers had merged the wells and implants. The fix is a 3 um
  placement halo on the SRAMs' edges and no filler removal; it needs a new
  placement and was not run in this session.
- **Signal ports on TopMetal2.** The bond-pad openings, pending as a tool
  row (see ``signoff/pending``).
