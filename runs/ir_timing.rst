Timing at the power-virus load
==============================

This run times the final database of the closing run (``runs/closure.rst``,
``build/orfs/results/ihp-sg13g2/dre_chip/eco/6_final.odb``) with the worst
static drop of each rail at 1.25 times the power-virus power applied as a
late cell derate, on top of the 5% on-chip variation of the mode SDCs.
``doc/ir_timing.rst`` derives the derate. The drops come from sign-off's
``ir`` solve of the same database, whose report is ``runs/ir_report.rst``.
``make sta_ir`` ran as one of the own reports of ``make signoff``.

Verdict: **fail**. The functional mode misses setup at the slow corner by
0.052 ns at one endpoint, ``u_core/u_bist/engine[3].group_bad[3]``, the BIST
compare register behind ``hist3``'s read data, which has +0.205 ns without the
derate. Hold holds at the fast corner in both modes, and shift-mode setup
keeps +0.928 ns.

Derate
------

::

    ir_derate: slow late cell factor 1.0319
    ir_derate: fast late cell factor 1.0252

The supply drop is the worst VDD drop plus the worst VSS rise at 1.25 times
(0.413% and 0.425% of 1.2 V, 10.1 mV). The late cell derates of ``func.sdc``
and ``shift.sdc`` become 1.0835 at the slow corner and 1.0765 at the fast
one. Early and net derates stay as written.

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
     - WNS +0.205, TNS 0
     - WNS -0.052, TNS -0.052
     - 0, then 1
   * - ``func``
     - hold, fast
     - WNS +0.050
     - WNS +0.033
     - 0
   * - ``shift``
     - setup, slow
     - WNS +1.189
     - WNS +0.928
     - 0
   * - ``shift``
     - hold, fast
     - WNS +0.050
     - WNS +0.033
     - 0

Each session also reports its corner's other check with the derate, which is
not judged: hold at the slow corner is +0.036 ns in both modes, and setup at
the fast corner is +3.302 ns (``func``) and +6.103 ns (``shift``).

::

    sta_ir: func slow setup WNS -0.052 ns TNS -0.052 ns, endpoints failing 1, with late cell derates x1.0319 (3)
    sta_ir: func slow endpoint u_core/u_bist/engine[3].group_bad[3]$_DFF_PN0_/D slack -0.052 ns
    sta_ir: FAIL func slow setup slack -0.052 ns

Cause
-----

The ECO repairs setup to a 0.35 ns margin in its last session, but the
routing of that session gave back 0.145 ns on this path (+0.205 ns after it),
and the derate takes 0.257 ns. The closure margin was too small for a path of
an SRAM read, whose 5 ns clock-to-output carries the derate in full. The fix
is a larger last-session margin on SRAM read paths or a repair after the last
routing. It was not run, because a new run of the flow and sign-off takes
about 2 h 20 min (``runs/closure.rst``).

First pass
----------

On commit ``f59ae4f`` the same check gave -0.297 ns at ``u_lms/high_hold[22]``
(six endpoints failing), the LMS detour that the closing run removed.
