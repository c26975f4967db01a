DRE decimator: timing at the power-virus load
=============================================

Sign-off times the chip with an ideal supply and a 5% on-chip variation
derate, early and late, on cells and nets. Under the power-virus workload the
core grid lowers VDD and raises VSS at every cell, so each cell sees less
than the corner's supply and runs slower. We cover that with one more late
derate on cell delays, sized from the worst static drop of each rail at 1.25
times the power-virus power and from the kit's own Liberty at two supplies.
``runs/ir_report.rst`` gives the drops and ``runs/ir_timing.rst`` the timing
that results. The derivation below was made on the drops of the first pass
(commit ``f59ae4f``, 9.72 mV in all). Release 1.0's drops (4.96 mV on VDD
and 5.10 mV on VSS, 10.05 mV) gave 1.0319 at the slow corner and 1.0252 at
the fast one by the same method, release 1.1's (4.97 and 5.10 mV, 10.06
mV) 1.0320 and 1.0252, and release 1.2's (3.35 and 3.41 mV, 6.76 mV, at half
the power) give 1.0212 and 1.0167, which ``make sta_ir`` applies
(``runs/ir_timing.rst``).

Supply drop
-----------

A cell's delay follows the voltage between its VDD and VSS pins, so the drop
that counts is the VDD drop plus the VSS rise. We add the worst of each rail,
wherever they lie, which bounds every cell. Here both worst points sit in the
south end of the west arm, 61 um apart, so the sum is close to what one cell
sees there.

.. list-table::
   :header-rows: 1

   * - rail
     - worst at 1x
     - worst at 1.25x
   * - VDD
     - 3.91 mV
     - 4.89 mV
   * - VSS
     - 3.87 mV
     - 4.84 mV
   * - supply drop ``dV``
     -
     - 9.72 mV

A static solve is linear in the load current, so the 1.25x drops are 1.25
times the solved ones.

Delay sensitivity
-----------------

The kit ships the standard cells at two supplies for each process and
temperature. We compare them table entry by table entry (``cell_rise`` and
``cell_fall``, 7 x 7 over input slew and load) for the 57 cell types that the
database uses. The ratio ``r`` of an entry is its delay at the corner's supply
over its delay at the higher one.

.. list-table::
   :header-rows: 1

   * - corner
     - supplies
     - entries
     - median ``r``
     - 95th percentile ``r``
   * - slow, 125 C
     - 1.08 V, 1.35 V
     - 16,807
     - 1.487
     - 1.659
   * - fast, -40 C
     - 1.32 V, 1.65 V
     - 16,807
     - 1.377
     - 1.639

At the slow corner the median ratio stays between 1.48 and 1.51 for input
slews up to 1.26 ns and grows beyond. The largest ratios (up to 3.3) belong to
NOR-type cells at the tables' 2.5 ns input slew, which only the pins already
over the slew limit reach. We size the derate on the 95th percentile.
The flow platform's copy of the Liberty, an earlier revision, gives the same
ratios.

Delay is convex in the supply, so the secant between two supplies 0.27 V and
0.33 V apart understates the slope at the lower one (1.47 /V at the slow
corner). We fit the alpha-power law, delay proportional to
``V / (V - Vt)^alpha``, through the two points, which fixes ``Vt`` for a
given ``alpha``. The sensitivity at the corner's supply is then
``alpha / (V - Vt) - 1 / V``, and the delay factor for a drop ``dV`` is

``f = (V - dV) / V * ((V - Vt) / (V - dV - Vt))^alpha``

.. list-table::
   :header-rows: 1

   * - corner
     - ``alpha``
     - ``Vt``
     - sensitivity
     - ``f`` at 9.72 mV
   * - slow
     - 1.0
     - 0.828 V
     - 3.05 /V
     - 1.0308
   * - slow
     - 1.5
     - 0.649 V
     - 2.55 /V
     - 1.0255
   * - slow
     - 2.0
     - 0.466 V
     - 2.33 /V
     - 1.0232
   * - fast
     - 1.0
     - 1.005 V
     - 2.42 /V
     - 1.0243
   * - fast
     - 1.5
     - 0.782 V
     - 2.03 /V
     - 1.0202
   * - fast
     - 2.0
     - 0.555 V
     - 1.86 /V
     - 1.0184

The steepest fit is ``alpha`` = 1, so we take its factor: 1.0308 at the slow
corner and 1.0243 at the fast one. That fit puts ``Vt`` well above the
devices' real threshold, so it serves as a bound rather than as a model of
the cells. For the median entry the slow corner would
give 2.25 /V, so the chosen factor carries about a third more than a typical
cell needs.

Derates
-------

The factor multiplies every late cell derate that the mode SDC sets, and
nothing else.

.. list-table::
   :header-rows: 1

   * - derate in ``func.sdc`` and ``shift.sdc``
     - as written
     - slow, setup
     - fast, hold
   * - cells, late
     - 1.05
     - 1.0823
     - 1.0755
   * - ``u_afe`` and ``sg13g2_IOPadAnalog``, late
     - 1.10
     - 1.1339
     - 1.1267
   * - cells, early
     - 0.95
     - 0.95
     - 0.95
   * - nets, early and late
     - 0.95, 1.05
     - unchanged
     - unchanged

* A drop never makes a cell faster, so early derates stay as written.
* Wire delay does not depend on the supply, so net derates stay as written.
* For setup the launch clock and the data path take the higher late derate,
  and the capture clock keeps the early one. This is the case where the drop
  hits the launching side and spares the capture clock.
* For hold the capture clock takes the higher late derate, and the data path
  keeps the early one, which is the drop hitting the capture clock alone.
* The timer's clock reconvergence pessimism removal takes the derate off the
  clock path that launch and capture share, as in sign-off.
* The SRAMs and pads take the factor as well. The kit has their Liberty at one
  supply a corner, so we assume the standard cells' sensitivity for them.

Sessions
--------

``flow/sta_ir.tcl`` runs one OpenROAD session per mode and corner, set up as
sign-off's timing check is: the flow platform's standard-cell Liberty, the
kit's pad and SRAM views (the -55 C SRAM view at the fast corner), the AFE
views, the final database, sign-off's extracted SPEF of that corner, the mode
SDC, propagated clocks, on-chip variation analysis and recovery, removal and
clock-gating checks. The clock tree builder escapes the slashes of some names
in the database, and the session makes them plain as sign-off's extraction
does. Every routed net must be annotated, or the session stops.

Each session first reports WNS and TNS with the SDC as written, which must
match sign-off's ``slack`` figures, then applies the factor and reports them
again. It exits with 1 when the derated slack is negative and with 2 when an
input is missing or cannot be read.

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``make ir_report``
     - dumps the floorplan, pads, SRAM pins and clock cells of ``FINAL_ODB``
       (``flow/ir_points.tcl``), draws the maps (``flow/ir_map.py``) and
       writes ``runs/ir_report.rst`` (``flow/ir_report.py``)
   * - ``make ir_report_fault``
     - plants four faults in copies of the solve (``tests/cases/ir_fault.py``)
       and expects the report to fail on each
   * - ``make sta_ir``
     - runs ``ir_report``, derives the factors (``flow/ir_derate.py``) and
       times both modes, setup at the slow corner and hold at the fast one

``FINAL_ODB`` and ``SIGNOFF_OUT`` name the database and the sign-off output,
which must belong together: the report checks the database's SHA-256 against
sign-off's record of its inputs. ``IR_WORK`` holds the intermediate files and
the timing reports, and ``IR_DOC_DIR`` (``runs``) the report and its maps.

Closure at the drop
-------------------

Release 1.0 repaired setup in the ECO to a flat margin (0.3 ns, and 0.35 ns in
its last session) without the factor, kept +0.205 ns, and missed by 0.052 ns
with the factor at one SRAM read path (``runs/ir_timing.rst`` of that run).
A flat margin does not cover the SRAM read paths: their 5.6 ns of macro
clock-to-output takes the factor in full, about 0.26 ns, and ``repair_timing``
cannot shorten the macro. Three changes followed, each at a cause seen in the
paths:

* Every ECO session times with the factor applied to the SDC's late cell
  derates, as ``sta_ir`` does (``ECO_IR_FACTOR``: 1.032 slow, 1.026 fast, the
  release run's factors rounded up). The margins (0.15 ns, 0.2 ns in the last
  session) are left for what routing moves, which was up to 0.13 ns.
* The failing path had an ``o21ai_1`` driving 185 um of wire (0.58 ns), and
  ``repair_timing`` failed to buffer it (RSZ-0075). After the repair, each
  endpoint still under the margin has its worst path walked, and a net that a
  drive-1 cell drives across more than 80 um gets a ``buf_4`` at the driver
  (``flow/eco_long.tcl``, step ``long``).
* The SRAM clock offset rose from 0.3 ns to 0.35 ns at placement, which every
  SRAM read path gains and the SRAM input hold too; the SRAM input setup
  keeps more than 2 ns. Release 1.2 sets it back to 0.3 ns, since its tree
  without unloaded buffers put the SRAMs up to 0.44 ns early at 0.35
  (``doc/physical.rst``); its SRAM read paths keep +0.250 ns with the factor.

Limits of the method
--------------------

* The drop is static. Current peaks at clock edges, and the decoupling that
  meets them, are not in it.
* The worst drop of the chip is applied to every cell, which overstates
  paths away from the south end of the west arm. Timing with each cell at its
  own voltage needs a voltage-aware delay calculation, which the flow does
  not have.
* The drop comes from a typical-corner solve. ``runs/ir_report.rst``
  estimates the slow corner at 1.22 times the typical drop, because the metal
  is hotter and the current lower. On release 1.1's drops that gives
  ``dV`` = 11.86 mV and a slow factor of 1.0380; on release 1.2's, 8.25 mV
  and about 1.026 (from the formula above, not run through ``make sta_ir``).
* Setup at the typical and fast corners and hold at the slow and typical
  corners are not run. Each has more margin for its check than the corner
  that is run.
