Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - ``place_trial`` (``place_trial.rst``)
     - ``18141bf``
     - detailed placement
     - 0.000 (slow, ideal clocks)
     - 0.000
     - -0.729 (before repair)
     - not routed
     - not routed
     - 738,691 um2 cells, L 59.0%
   * - ``place_outline`` (``place_outline.rst``)
     - ``5206fa9``
     - detailed placement
     - 0.000 (slow, ideal clocks; worst +0.355)
     - 0.000
     - -0.728 slow, -0.301 fast (before repair)
     - not routed
     - not routed
     - 754,088 um2 cells, L 49.4%
   * - ``cts_trial1`` (``cts_trial1.rst``)
     - ``1f26421``
     - clock tree, estimated parasitics
     - see record
     - see record
     - see record
     - not routed
     - not routed
     - clk skew 0.482 ns, insertion 3.256 ns (trial E)
   * - ``route_trial1`` (``route_trial1.rst``)
     - ``1f26421`` and the margins of ``f95999b``
     - detailed routing
     - -0.60 func slow before the repair margins
     - -1.05
     - -0.13 shift slow, before the test-clock buffers
     - 0
     - 0 router violations
     - 2,310,001 um signal wire
   * - ``signoff_pass1`` (``signoff_pass1.rst``)
     - ``9554b00``
     - routed, sign-off without the decks
     - +0.077 (all modes and corners)
     - 0.000
     - +0.020
     - 0
     - 0 router violations
     - 856,620 um2 cells, 50.7 mW
   * - ``signoff`` (``signoff.rst``)
     - ``f59ae4f`` (RTL ``b8136d0``)
     - routed, ECO, finished GDS, whole sign-off
     - -0.060 func slow (one endpoint)
     - -0.060
     - +0.050 (shift fast)
     - 0
     - see ``signoff.rst``
     - 859,200 um2 cells, L 53.4%, 50.2 mW
   * - ``closure_trials`` (``closure.rst``)
     - ``ab4aaf2`` to ``0d4d118``
     - global placement (LMS region), then clock tree
     - see record
     - see record
     - see record
     - not routed
     - not routed
     - DPL-0034 on 1,184 cells with the region; taps 2.350 to 3.784 ns with gated registers counted
   * - ``preview`` (``closure.rst``)
     - ``0d4d118``
     - routed, ECO, whole sign-off
     - +0.191 (``func`` slow)
     - 0.000
     - +0.049
     - 0
     - 0 markers; 7 open nets
     - 867,370 um2 cells, 51.8 mW
   * - ``closing`` (``closure.rst``)
     - ``3258fdf``, sign-off at ``63e6a8f``
     - fresh clone, ``make signoff``: SIGNOFF OPEN (tool row only)
     - +0.205 (``func`` slow); -0.052 with the IR derate
     - 0.000
     - +0.050
     - 0
     - 0
     - 866,425 um2 cells, L 53.7%, 51.8 mW

   * - ``ir_trial`` (``closure.rst``)
     - ``11b7191`` flow files, in a copy of the ``closing`` build
     - clock tree to ECO, reusing the closing placement
     - +0.379 (``func`` slow); +0.134 with the IR factor in the ECO
     - 0.000
     - +0.058
     - routed, not checked
     - not run
     - figures recorded in ``runs/signoff.csv`` (``d02c998``)
   * - ``release_1.1`` (``closure.rst``)
     - ``1932586``, sign-off at ``d02c998``
     - fresh clone, ``make signoff``: SIGNOFF OPEN (tool row only)
     - +0.379 (``func`` slow); +0.134 with the IR derate
     - 0.000
     - +0.058
     - 0
     - 0
     - 866,151 um2 cells, L 53.7%, 51.8 mW
   * - ``clock_power_r11`` (``clock_power.rst``)
     - ``7add818`` in a clean clone
     - clock tree, estimated parasitics
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - clock cells 27.5 mW, skew 0.501 ns, insertion 3.293 ns
   * - ``expA`` to ``expN`` (``cts_trials12.rst``)
     - ``a215dd7`` and the commits before it
     - clock tree of the gated RTL, estimated parasitics
     - see record
     - see record
     - see record
     - not routed
     - not routed
     - clock cells 11.3 to 15.6 mW; ``expN`` skew 0.578 ns, insertion 3.127 ns
   * - ``release_1.2`` (``closure.rst``)
     - ``a215dd7``, fresh clone, ``make signoff``
     - SIGNOFF FAIL: ``electrical`` on one clock net's fanout, ``record`` on a stale csv; ``routing`` open on its ``tool:`` row
     - +0.306 (``func`` slow); slack 42 of 42
     - 0.000
     - +0.049 (fast)
     - 0
     - 0 markers
     - 26.6 mW (51.8 in release 1.1), clock tree 11.6 mW
   * - ``expR`` (``cts_trials12.rst``)
     - ``f234a7c``
     - clock tree, estimated parasitics
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - skew 0.449 ns, insertion 3.015 ns, SRAM offsets 0.279 to 0.400 ns
   * - ``release_1.2`` second run (``closure.rst``)
     - ``f234a7c``, fresh clone, ``make signoff``
     - SIGNOFF FAIL: one net left open by the ECO's antenna step (``routing``, ``parasitics``, ``lvs``), a stale pending row, ``record``
     - +0.408 (``func`` slow); slack 42 of 42; +0.249 at the IR derate
     - 0.000
     - +0.054 (fast)
     - 0
     - 0 markers
     - 25.5 mW, clock tree 10.5 mW, skew 0.347 ns
   * - fixed database (``closure.rst``)
     - ``4f9512c``, last ECO session again on a copy of the second run's build
     - see record
     - +0.408 (``func`` slow)
     - 0.000
     - +0.054 (fast)
     - 0
     - see record
     - 25.5 mW
   * - ``release_1.2`` release run (``closure.rst``)
     - ``1e4f428``, fresh clone, ``make signoff``, 9,989 s
     - SIGNOFF OPEN: ``routing`` open on its ``tool:`` row only, 29 passed; every own report passes
     - +0.408 (``func`` slow); slack 42 of 42; +0.250 at the IR derate
     - 0.000
     - +0.054 (fast); +0.045 at the IR derate
     - 0
     - 0 markers
     - 25.5 mW (51.8 in release 1.1), clock tree 10.5 mW, 834,138 um2 cells, L 52.5%
   * - ``release_1.3`` first run (``closure.rst``)
     - ``fd26e98`` (design files of ``fb9ff00``), fresh clone, ``make all`` 8,387 s, sign-off stage 4,437 s, own reports 647 s
     - SIGNOFF FAIL: ``antenna`` (1 clock net, ratio 204.73 of 200), ``routing`` open on its ``tool:`` row, 28 passed; every own report passes
     - +0.218 (``func`` slow); slack 42 of 42; +0.043 at the IR derate
     - 0.000
     - +0.038 (fast); +0.028 at the IR derate
     - 0
     - 0 markers
     - 25.2 mW, 833,367 um2 cells, L 52.4%
   * - ``release_1.3`` release run (``closure.rst``)
     - ``f3b5d64`` (design files of ``fb9ff00``), fresh clone, ``make all`` 8,019 s, sign-off stage 4,146 s, own reports 782 s; sign-off repeated at ``cac6907`` on the same database
     - SIGNOFF OPEN: ``routing`` open on its ``tool:`` row only, 29 passed; every own report passes
     - +0.302 (``func`` slow); slack 42 of 42; +0.129 at the IR derate
     - 0.000
     - +0.038 (fast); +0.028 at the IR derate
     - 0
     - 0 markers
     - 25.2 mW, 833,372 um2 cells, L 52.4%
   * - ``release_1.4`` release run (``closure.rst``)
     - ``756360e``, fresh clone, ``make all`` 7,274 s; sign-off stage at ``fb5a133`` (same design files) 4,591 s, own reports 980 s
     - SIGNOFF OPEN: ``routing`` open on its ``tool:`` row only, 29 passed; every own report passes
     - +0.422 (``func`` slow); slack 42 of 42; +0.263 at the IR derate
     - 0.000
     - +0.069 (fast); +0.062 at the IR derate
     - 0
     - 0 markers
     - 25.1 mW, 834,930 um2 cells, L 52.5%
   * - ``release_1.5`` release run (``closure.rst``, ``antenna_strict.rst``)
     - ``make all`` in the working checkout (flow ``12af651``, ECO ``7df2924``), ECO, GDS and views 3,323 s; sign-off stage at ``fadb776`` 5,128 s
     - SIGNOFF OPEN: ``routing`` open on its ``tool:`` row only, 29 passed; every own report passes; ``antenna_strict`` 0 markers
     - +0.428 (``func`` slow); slack 42 of 42; +0.261 at the IR derate
     - 0.000
     - +0.069 (fast); +0.061 at the IR derate
     - 0
     - 0 markers
     - 25.2 mW, 843,215 um2 cells, L 52.8%
