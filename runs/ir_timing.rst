Timing at the power-virus load
==============================

This run times the final database of the release 1.2 run (fresh clone at
commit ``1e4f428``, ``runs/closure.rst``, "Release 1.2: the release run",
``build/orfs/results/ihp-sg13g2/dre_chip/eco/6_final.odb``) with the worst
static drop of each rail at 1.25 times the power-virus power applied as a late
cell derate, on top of the 5% on-chip variation of the mode SDCs.
``doc/ir_timing.rst`` derives the derate. The drops come from sign-off's
``ir`` solve of the same database, whose report is ``runs/ir_report.rst``.
``make sta_ir`` ran as one of the own reports of ``make signoff``.

Verdict: **pass**. Every mode keeps positive slack with the derate: setup at
the slow corner +0.250 ns (``func``) and +0.957 ns (``shift``), hold at the
fast corner +0.045 ns in both modes.

Release 1.4
-----------

On the release 1.4 database (release run, fresh clone at ``756360e``,
``runs/closure.rst``, "Release 1.4: the release run") the same target
passed with the derates of that database's solve (supply drop 3.27 mV +
3.22 mV = 6.48 mV, factors 1.0203 slow and 1.0160 fast)::

    sta_ir: func slow setup WNS 0.263 ns TNS 0.000 ns, endpoints failing 0, with late cell derates x1.0203 (3)
    sta_ir: func slow setup SDC alone WNS 0.422 ns TNS 0.000 ns, endpoints failing 0
    sta_ir: func fast hold WNS 0.062 ns TNS 0.000 ns, endpoints failing 0, with late cell derates x1.0160 (3)
    sta_ir: shift slow setup WNS 0.894 ns TNS 0.000 ns, endpoints failing 0, with late cell derates x1.0203 (3)
    sta_ir: shift fast hold WNS 0.062 ns TNS 0.000 ns, endpoints failing 0, with late cell derates x1.0160 (3)

Release 1.3
-----------

On the release 1.3 database (release run, fresh clone at ``f3b5d64``,
``runs/closure.rst``, "Release 1.3: the release run") the same target
passed with the derates of that database's solve (supply drop 3.48 mV +
3.43 mV = 6.91 mV, factors 1.0217 slow and 1.0171 fast)::

    sta_ir: func slow setup WNS 0.129 ns TNS 0.000 ns, endpoints failing 0, with late cell derates x1.0217 (3)
    sta_ir: func slow setup SDC alone WNS 0.302 ns TNS 0.000 ns, endpoints failing 0
    sta_ir: func fast hold WNS 0.028 ns TNS 0.000 ns, endpoints failing 0, with late cell derates x1.0171 (3)
    sta_ir: shift slow setup WNS 0.879 ns TNS 0.000 ns, endpoints failing 0, with late cell derates x1.0217 (3)
    sta_ir: shift fast hold WNS 0.028 ns TNS 0.000 ns, endpoints failing 0, with late cell derates x1.0171 (3)

The worst setup path is still ``hist3``'s read data into the BIST compare.
The release 1.2 figures below were not rerun.

Derate
------

::

    ir_derate: supply drop 3.35 mV (VDD) + 3.41 mV (VSS) = 6.76 mV
    ir_derate: slow alpha 1.0: Vt 0.828 V, sensitivity 3.05 /V (median 2.25), factor 1.0212
    ir_derate: fast alpha 1.0: Vt 1.005 V, sensitivity 2.42 /V (median 1.43), factor 1.0167
    ir_derate: slow late cell factor 1.0212
    ir_derate: fast late cell factor 1.0167

The supply drop is the worst VDD drop plus the worst VSS rise at 1.25 times
(0.279% and 0.284% of 1.2 V, 6.76 mV), against 10.06 mV in release 1.1, whose
power was twice as high. The late cell derates of ``func.sdc`` and
``shift.sdc`` (1.05, and 1.10 on the AFE and analog pads) are multiplied by
the factor: 1.0723 at the slow corner and 1.0675 at the fast one for the
cells. Early and net derates stay as written.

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
     - WNS +0.408, TNS 0
     - WNS +0.250, TNS 0
     - 0
   * - ``func``
     - hold, fast
     - WNS +0.054
     - WNS +0.045
     - 0
   * - ``shift``
     - setup, slow
     - WNS +1.132
     - WNS +0.957
     - 0
   * - ``shift``
     - hold, fast
     - WNS +0.054
     - WNS +0.045
     - 0

Each session also reports its corner's other check with the derate, which is
not judged: hold at the slow corner is +0.175 ns in both modes, and setup at
the fast corner is +3.317 ns (``func``) and +6.133 ns (``shift``).

::

    sta_ir: func slow setup WNS 0.250 ns TNS 0.000 ns, endpoints failing 0, with late cell derates x1.0212 (3)
    sta_ir: func slow setup SDC alone WNS 0.408 ns TNS 0.000 ns, endpoints failing 0
    sta_ir: PASS func slow setup
    sta_ir: func fast hold WNS 0.045 ns TNS 0.000 ns, endpoints failing 0, with late cell derates x1.0167 (3)
    sta_ir: func fast hold SDC alone WNS 0.054 ns TNS 0.000 ns, endpoints failing 0
    sta_ir: PASS func fast hold
    sta_ir: shift slow setup WNS 0.957 ns TNS 0.000 ns, endpoints failing 0, with late cell derates x1.0212 (3)
    sta_ir: shift slow setup SDC alone WNS 1.132 ns TNS 0.000 ns, endpoints failing 0
    sta_ir: PASS shift slow setup
    sta_ir: shift fast hold WNS 0.045 ns TNS 0.000 ns, endpoints failing 0, with late cell derates x1.0167 (3)
    sta_ir: shift fast hold SDC alone WNS 0.054 ns TNS 0.000 ns, endpoints failing 0
    sta_ir: PASS shift fast hold

The worst derated setup path is an SRAM read into the BIST compare:
``look3`` read data ``A_DOUT[43]`` into
``u_core/u_bist/engine[8].group_bad[5]`` (+0.250 ns), with 5.696 ns of macro
clock-to-output, three repeaters and three gates; the capture side runs
through the BIST engine's clock gate. The worst derated hold path is the
register file's ``coef_wr_data[4]`` into the ``coef`` SRAM's data input
(+0.045 ns).

Release 1.1
-----------

Release 1.1 (commit ``7add818``) passed the same check with a factor of
1.0320 (slow) and 1.0252 (fast) on 10.06 mV: setup +0.134 ns (``func``) and
+0.946 ns (``shift``) against +0.379 and +1.207 ns without the derate, and
hold +0.050 ns in both modes against +0.058 ns. Its worst derated setup path
was again an SRAM read into the BIST compare:
``look1`` read data into ``u_core/u_bist/engine[6].group_bad[1]`` (+0.134 ns),
then +0.149 and +0.168 ns on the next endpoints. A session of
``flow/sta_ir.tcl`` with ``report_checks -through`` each SRAM's ``A_DOUT``
pins added (run on its own on release 1.1's database, not a make target, and not
repeated on release 1.2's) gave the worst derated read path of each SRAM:

.. list-table::
   :header-rows: 1

   * - SRAM
     - hist0
     - hist1
     - hist2
     - hist3
     - coef
     - look0
     - look1
     - look2
     - look3
   * - read setup with IR derate (ns)
     - +0.204
     - +0.346
     - +0.254
     - +0.268
     - +0.538
     - +0.453
     - +0.134
     - +0.471
     - +0.236

Release 1.0 and the fix
-----------------------

Release 1.0 (commit ``3258fdf``) missed here by 0.052 ns, at one endpoint,
``u_core/u_bist/engine[3].group_bad[3]`` behind ``hist3``'s read data (+0.205
ns without the derate). The record of that run said that the last ECO
session's routing gave back 0.145 ns of a 0.35 ns margin. The session logs
show otherwise: ``repair_timing`` stopped at +0.080 ns on that path against
the 0.35 ns margin (RSZ-0062, after RSZ-0075 on its rebuffering), and the
routing then took it to +0.205 ns. The cause was that the repair could not
shorten the path and that a flat margin does not scale with an SRAM read,
whose 5.6 ns of macro delay takes the derate in full (0.26 ns). The path held
an ``o21ai_1`` driving 185 um of wire (0.58 ns).

The fix (``doc/ir_timing.rst``, section "Closure at the drop") puts the IR
factor into every ECO session's timing, buffers long nets from drive-1 gates
on paths that the repair leaves under the margin, and clocks the SRAMs 0.35
ns early at placement in place of 0.3 ns. On the same placement the routed
database read -0.170 ns with the factor before the ECO; the first session
buffered the ``o21ai_1`` net of ``engine[3].group_bad[3]`` (which now keeps
+0.268 ns with the derate) and ended at +0.131 ns, and the last at +0.134 ns,
which sign-off's extraction confirms.

First pass
----------

On commit ``f59ae4f`` the same check gave -0.297 ns at ``u_lms/high_hold[22]``
(six endpoints failing), the LMS detour that release 1.0 removed.
