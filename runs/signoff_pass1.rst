First sign-off pass on the routed chip
======================================

The first complete flow run at the fixed outline (commit ``9554b00``, 8
threads, 56 min from RTL to GDS) routed clean: detailed routing ended with 0
violations after its antenna rounds, and the flow's own final report gave
setup WNS 0.00 and worst slack +0.16 ns. We ran
``signoff run signoff/dre_chip.toml --only logic,layout,timing,gatesim``
on it (8 min 20 s on 6 jobs). The decks (drc, lvs) waited for the finished
GDS and are not part of this pass.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - size, placement, structure, equiv, rtl, crossings, antenna, grid,
       parasitics, electrical, corners, slack, exceptions, constrained,
       power, gatesim
     - pass (slack 42 of 42 items: setup +0.077 ns, hold +0.020 ns worst
       over both modes and corners; power 50.7 mW on the workload)
   * - macros
     - fail: ``dre_afe`` has no supply pin
   * - ir
     - could not run: ``u_afe`` draws current (3 uW of switching on its
       outputs) but has no supply pin on a supply net
   * - routing
     - fail ``top_layer``: 43 signal ports on TopMetal2
   * - clocks
     - fail: clock-pin slew 266 ps at typical on two BIST flops (limit
       150 ps); in ``shift`` the divider flops sit 1.61 ns before the clk
       mean (limit 1.2 ns for registers on port paths)
   * - sdc
     - fail: the SPI ports in ``func`` and every port in ``shift`` had
       their budgets counted from the mean clock arrival, while at a pad
       they count from the clock pin edge

Causes and fixes
----------------

- **AFE supply.** The AFE view carried only its analog supplies, as analog
  pins from its own pads, so nothing fed the digital interface that drives
  ``data_high`` and ``data_low``. The view now has ``dvdd`` and ``dvss`` on
  TopMetal1 at its south-west corner, and ``flow/pdn_post.tcl`` runs the
  south side of each core ring on in TopMetal2 to below its pin, with a
  TopMetal1 stub and a via array up into the pin. The top metals of the view
  keep 5 um clear of that corner. The stubs end on the pins and close no
  loop around the block. ``check_floorplan`` leaves that corner out of its
  keep-out zone, and a new planted fault (``strap_to_pads``, a VSS strap
  from the south pads to the AFE 300 um further east) shows the zone still
  fails on any other supply metal between the AFE and its pads.
- **Port budgets.** Both SDCs now give every port delay against the clock
  pin edge. With that, in ``shift`` at the fast corner (one corner a
  session, the routed database with signoff's parasitics), three inputs
  missed hold against registers that see clk up to 2.7 ns after the pin:

  .. list-table::
     :header-rows: 1

     * - input
       - hold slack, slow (ns)
       - hold slack, fast (ns)
       - delay cells added
     * - ``rst_n`` (asynchronous resets in test mode)
       - -2.174
       - -1.016
       - 4
     * - ``spi_mosi``
       - -1.538
       - -0.767
       - 3
     * - ``scan_en``
       - -0.473
       - -0.464
       - 3

  A ``sg13g2_dlygate4sd3_1`` delays about 0.7 ns at the slow corner and
  0.3 ns at the fast one. The counts leave the functional paths room:
  ``rst_n`` had +4.22 ns against its one-period bound and ``spi_mosi``
  +3.60 ns of setup at the slow corner. ``flow/post_cts.tcl`` puts the
  chains right behind the pads, as dont-touch cells.
- **Dividers in shift.** The divider flops hang early on the tree, so that
  the divided clocks arrive near the clk mean. As scan flops they became
  test-port registers. They now stay plain flops
  (``flow/scan_swap.tcl``), and in the RTL they leave reset with the
  synchronizer in test mode too, so no test port reaches them.
- **Clock-pin slew.** Not addressed in this round; the rebuilt tree is
  judged again.
- **Signal ports on TopMetal2.** The 43 ports are the bond pads' own
  openings, which the kit draws in TopMetal2 over each pad cell. No signal
  wire runs above Metal5 (``check_floorplan``'s ``routing_above_metal5``
  item). This stays pending with a reason that starts with ``tool:``.

Own reports on the same database
--------------------------------

``flow/report_clocks.tcl`` (slow corner, the flow's SPEF):

.. code-block:: text

   report_clocks: clock     registers    min_ns   mean_ns    max_ns   skew_ns
   report_clocks: mod_clk          41     2.746     2.758     2.767     0.021
   report_clocks: clk            7598     2.602     2.845     3.185     0.583
   report_clocks: spi_sclk        104     1.365     1.370     1.377     0.012
   report_clocks: bclk             13     3.000     3.007     3.015     0.015

The SRAM clock pins came 0.36 to 0.48 ns before the clk mean.
