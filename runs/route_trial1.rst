Routing trials
==============

These runs took the tree of ``runs/cts_trial1.rst`` through global routing,
antenna repair and detailed routing, each stage from the database that the
stage before saved, on 4 threads. Global routing keeps back 65% of Metal2, 50%
of Metal3 and 15% of Metal4 and Metal5, and signals use Metal2 to Metal5.

Analog nets at global routing
-----------------------------

The first global route on the 2,520 um die had no overflow, but the repair
that follows it stopped on an analog net:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'pad_afe_vcm_1/padres'
   and net 'vcm_afe\[1\]' at grid (2199600, 925200): found route to 2 pins, expected 1

Each analog pad's ``padres`` pin and the AFE pin that it feeds lie 40 um apart
on one row, so repair cannot build the net's tree from the route. These twenty
nets join two pins each and need no repair, so ``flow/pre_route.tcl`` sets them
``dont_touch`` before global routing. In a session of its own, repair then ran
through (31 buffers in 42 nets) on the same routes.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - layer
     - 2,520 um die, usage
     - 2,640 um die, usage
   * - Metal2
     - 26.9%
     - 23.7%
   * - Metal3
     - 25.5%
     - 22.4%
   * - Metal4
     - 11.1%
     - 9.9%
   * - Metal5
     - 7.4%
     - 5.7%
   * - overflow
     - 0
     - 0
   * - wire length
     - 3,135,463 um
     - 3,158,690 um

No layer reached a third of its capacity. The first pass left overflow in
narrow spots, which the router's extra iterations cleared: after five of them
527 cells of 7.2 um still overflowed, 504 of them vertical and 458 with no
capacity at all, and after ten only two. Nearly nine in ten of those cells lay
between y = 1,800 and 2,000 um, along the lower row of look-ahead SRAMs
(``look1`` and ``look3``, y = 1,837 to 1,956 um), where vertical nets from the
channel between the rows meet cells that the macros leave without capacity.
The final route had no overflow, so we kept the layer adjustments and ran
detailed routing. On the 2,640 um die the stage took 15 min: 414 s of pin access, 75 s
of routing, 2.5 min of repair and 1.7 min of antenna repair. Antenna repair with
a ratio margin of 30 went from 143 violations to 0 in five iterations.

Timing at global routing, on the 2,640 um die, with parasitics from the
global routes in sessions of one corner each (``func``):

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS / TNS (ns)
     - hold WNS / TNS (ns)
   * - slow
     - 0.00 / 0.00
     - -0.06 / -0.06, ``hist3`` ``A_ADDR[7]``
   * - fast
     - +2.85 / 0.00
     - +0.02 / 0.00

Detailed routing
----------------

Detailed routing of that database took 1 h 39 min. The first pass ended with
no violations after 11 iterations (13,309 after the first, 4,355, 3,833, 192,
8, then two Metal3 shorts of signal wires against supply vias, cleared in the
eleventh). The check that follows found 18 antenna violations, and the flow's
own repair without a margin took two more rounds of routing to reach 0.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - router violations
     - 0
   * - antenna violations
     - 0 nets, 0 pins
   * - signal wire length
     - 2,310,001 um (Metal2 557,389, Metal3 881,572, Metal4 493,728,
       Metal5 377,310)
   * - vias
     - 314,096
   * - runtime, clock tree / global route / detailed route / finish
     - 5.6 min / 15.1 min / 1 h 39 min / 5.2 min

Timing of the routed database, with the SPEF that the flow extracted, in
sessions of one corner each:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS / TNS (ns)
     - hold WNS / TNS (ns)
   * - ``func``, slow
     - -0.60 / -1.05
     - +0.01 / 0.00
   * - ``func``, fast
     - +3.04 / 0.00
     - +0.04 / 0.00
   * - ``shift``, slow
     - +3.21 / 0.00
     - -0.13 / -1.70
   * - ``shift``, fast
     - +7.04 / 0.00
     - -0.11 / -2.33

``flow/report_clocks.tcl`` on the routed database:

.. code-block:: text

   report_clocks: clock     registers    min_ns   mean_ns    max_ns   skew_ns
   report_clocks: mod_clk          41     2.746     2.758     2.767     0.021
   report_clocks: clk            7598     2.602     2.835     3.201     0.599
   report_clocks: spi_sclk        104     1.407     1.411     1.418     0.012
   report_clocks: bclk             13     2.983     2.991     2.999     0.016

The SRAM clock pins came 0.38 to 0.48 ns before the ``clk`` mean.

Setup misses after routing
--------------------------

The five setup misses end at ``u_lms/high_hold``. The worst path has an
``sg13g2_o21ai_1`` that drives 0.23 pF with a slew of 3.40 ns (2.66 ns of
delay) to a load 140 um away on the other side of ``look3``: the router
detoured around the SRAM row, where the global route had given the net
0.116 pF and the path +0.77 ns. Eight such nets in ``u_lms`` broke the slew
limit. The repair after global routing now works to a margin of 50% on slew
and capacitance (``ROUTE_SLEW_MARGIN``, ``ROUTE_CAP_MARGIN``). In the next run
it found 221 slew and 173 capacitance violations and inserted 393 buffers in
360 nets, and at global routing the path above has +1.43 ns with the net at
0.016 pF. Timing at global routing, one corner a session: slow setup 0.00 /
hold +0.15 ns, fast setup +2.85 / hold +0.09 ns.

Shift-mode hold
---------------

The shift-mode hold misses are chain steps into ``u_spi`` registers, which the
flow times on ``spi_sclk``, asynchronous to ``clk``, so their hold is never
repaired. In shift mode the ``u_spi`` registers take ``clk`` through the SPI
clock mux and its own tree, and come out later than the ``clk`` registers
that feed them.
