Timing at the power-virus load
==============================

This run times the final database of commit ``f59ae4f``
(``build/orfs/results/ihp-sg13g2/dre_chip/eco/6_final.odb``) with the worst
static drop of each rail at 1.25 times the power-virus power applied as a
late cell derate, on top of the 5% on-chip variation of the mode SDCs.
``doc/ir_timing.rst`` derives the derate. The drops come from sign-off's
``ir`` solve of the same database (``build/signoff/dre_chip``), whose report
is ``runs/ir_report.rst``.

Commands, with ``IR_WORK`` pointed outside the build area::

    make ir_report ir_report_fault
    make sta_ir

``sta_ir`` ran one OpenROAD session on two threads per mode and corner, about
20 s each.

Verdict: **fail**. The functional mode misses setup at the slow corner by
0.297 ns at the LMS endpoint that already misses by 0.060 ns without the
derate. Hold holds at the fast corner in both modes.

Derate
------

::

    ir_derate: supply drop 4.89 mV (VDD) + 4.84 mV (VSS) = 9.72 mV
    ir_derate: slow late cell factor 1.0308
    ir_derate: fast late cell factor 1.0243

The late cell derates of ``func.sdc`` and ``shift.sdc`` become 1.0823 at the
slow corner and 1.0755 at the fast one (1.1339 and 1.1267 on ``u_afe`` and
the analog pads). Early and net derates stay as written.

Results
-------

The "SDC alone" column is each session's own figure before the derate, and it
matches sign-off's ``slack`` figures for the same database.

.. list-table::
   :header-rows: 1

   * - mode
     - check, corner
     - SDC alone (ns)
     - with IR derate (ns)
     - endpoints failing
   * - ``func``
     - setup, slow
     - WNS -0.060, TNS -0.060
     - WNS -0.297, TNS -0.561
     - 1, then 6
   * - ``func``
     - hold, fast
     - WNS +0.059
     - WNS +0.055
     - 0
   * - ``shift``
     - setup, slow
     - WNS +0.597
     - WNS +0.328
     - 0
   * - ``shift``
     - hold, fast
     - WNS +0.050
     - WNS +0.036
     - 0

Each session also reports its corner's other check with the derate, which is
not judged: hold at the slow corner is +0.054 ns in both modes, and setup at
the fast corner is +3.271 ns (``func``) and +5.852 ns (``shift``).

The six failing setup endpoints::

    sta_ir: func slow endpoint u_core/u_lms/high_hold[22]$_DFFE_PN0P_/D slack -0.297 ns
    sta_ir: func slow endpoint u_core/u_lms/high_hold[18]$_DFFE_PN0P_/D slack -0.112 ns
    sta_ir: func slow endpoint u_core/u_lookahead/pair_low[93]$_DFF_PN0_/D slack -0.049 ns
    sta_ir: func slow endpoint u_core/u_lms/estimate_low[11]$_DFFE_PN0P_/D slack -0.042 ns
    sta_ir: func slow endpoint u_core/u_lms/rounded[28]$_DFFE_PN0P_/D slack -0.036 ns
    sta_ir: func slow endpoint u_core/u_lms/rounded[29]$_DFFE_PN0P_/D slack -0.024 ns

Cause
-----

The worst path runs from ``u_lms/channel[1]`` to ``u_lms/high_hold[22]``
and arrives at 9.905 ns, launch clock included. About 3% more on its cell
delays costs 0.24 ns, which is the size of the miss. The path is the one the
ECO stage brought from -1.098 ns to -0.060 ns, whose nets detour around the
look-ahead SRAM rows (``runs/signoff.rst``). Its slack must reach about
+0.24 ns without the derate to hold under the drop. The other five endpoints
pass today and fail only with the derate, by up to 0.112 ns, so the next
setup repair needs a margin of at least 0.3 ns on the LMS and look-ahead
paths at the slow corner, against the 0.15 ns of the last ECO session.

The hold margins shrink by 4 ps (``func``) and 14 ps (``shift``), because
the drop delays only the part of the capture clock that launch and capture
do not share.

Faults
------

``make ir_report_fault`` plants four faults in copies of the solve, and the
report fails on each as it should::

    fault clock_gate: ir_report: FAIL VSS clock cells 1.625% at 1.25x over 1.5%, at u_core/coef/u_clock_gate/gate
    fault sram_pin: ir_report: FAIL VDD drop 2.125% at 1.25x over 2.0%, at u_core/hist0/macro/VDDARRAY!
    fault unparsed: ir_report: FAIL cannot run: .../fault_unparsed/VDD.voltage.csv:103490: unparsed line
    fault missing: ir_report: FAIL cannot run: .../fault_missing/VSS.voltage.csv is missing

``sta_ir`` fails on the real database (above). Given a SPEF that does not
exist, ``flow/sta_ir.tcl`` stops with ``sta_ir: FAIL /nonexistent.spef is
missing`` and exit 2.

Not run
-------

* Setup at the typical corner and hold at the typical corner.
* The slow-corner drop itself. ``runs/ir_report.rst`` estimates it at 1.22
  times the typical one, and with that drop (factor 1.0380) a separate session
  gave ``func`` setup -0.352 ns (11 endpoints failing) and ``shift`` setup
  +0.265 ns.
* Dynamic drop and voltage-aware delay calculation.
