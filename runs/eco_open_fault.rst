The ECO's stop on open nets, seen to fire
=========================================

``flow/eco.tcl`` stops the ECO stage when any signal net is left without
wires after its last routing (commit ``4f9512c``, after release 1.2's first
run let one such net through). ``make eco_open_fault`` runs
``flow/eco_open_fault.tcl``, which takes the procedure ``open_nets`` and the
stop itself from ``flow/eco.tcl`` (read from the file, not copied), loads
the finished database, and:

1. runs the stop on the database as it is, which must pass;
2. destroys the wires of the first routed signal net inside ``u_core``,
   in memory only, and runs the stop again, which must stop with that net's
   name.

Run on 2026-12-21 on the fixed release 1.2 database (``6_final.odb`` of the
fresh clone at ``f234a7c`` with the last ECO session run again under
``4f9512c``; ``runs/closure.rst``, "The fixed database"), one thread, 2 s::

    eco: 0 nets without wires
    eco_open_fault: finished database passes
    eco_open_fault: planted open net stops the stage: eco: 1 nets left without wires: u_core/u_cic/net13152
    eco_open_fault: PASS

The same target on the release run's database (fresh clone at commit
``1e4f428``, ``runs/closure.rst``, "Release 1.2: the release run"), from
this repository with ``FINAL_ODB`` pointed at it, gave the same four lines.
That run's ECO log shows the stop's procedure at work in each of its three
repair sessions: 3, 7 and 2 diodes inserted, 12, 15 and 15 nets left without
wires after ``repair_antennas``, and ``eco: 0 nets without wires`` after the
routing that followed.

The test itself was seen to fail on a bad input: with the stop's condition in
a scratch copy of ``flow/eco.tcl`` replaced by ``if {0}``, the same run
gave::

    eco_open_fault: FAIL the stop passed with the wires of u_core/u_cic/net13152 destroyed

and exit 1. The test is not one of ``make signoff``'s own reports; it reads
only the finished database and ``flow/eco.tcl``.
