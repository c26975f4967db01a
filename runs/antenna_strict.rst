Antenna diodes at block pins and the TopMetal2 ring gap
========================================================

Sign-off's antenna check and its DRC deck pass the release 1.4 GDS, but two
measures of the kit's rules do not:

* The antenna ratio with a diode or driver counted only from the metal level
  that joins the gate. The kit's ``antenna.drc`` flags a net once, for every
  level, as protected when any level joins a diode. Measured so, the
  release 1.4 GDS had three SRAM address nets above the limit of 200:
  ``hist3`` ``A_ADDR[6]`` at 248 on Metal3, ``look3`` ``A_ADDR[4]`` at 238 on
  Metal4 and ``hist1`` ``A_ADDR[7]`` at 225 on Metal3. The release 1.4
  database is not kept on this machine, so that measurement was not repeated
  here.
* The kit's recommended rule TM2.bR, which asks 5 um beside a TopMetal2 line
  wider than 5 um over a run of more than 50 um. The two 14 um core rings ran
  4 um apart, and the deck marked the gap at (819.00, 342.88) on the south
  side and (1320.00, 2299.34) on the north side.

Cause
-----

``check_antennas`` and ``repair_antennas`` see an SRAM pin as the LEF's gate
area only. On the GDS the SRAM's own wire behind the pin counts too (up to
41% of the limit), and a driver joined to the net only on Metal4 or Metal5
protects nothing on Metal3. ``repair_antennas`` with its 30% margin left such
nets, and a larger margin leaves some as well, since the next route moves
the fault to another net.

Fix
---

Every block pin gets its own diode (``doc/physical.rst``, "Antenna diodes at
block pins"). The ring keeps its outer edge and moves its inner net 1 um
toward the core, which opens the gap to 5 um (``flow/pdn.tcl``). The release
1.5 run (flow at ``12af651``, ECO at ``7df2924``, which differ only in how
the ECO connects a diode to a dont-touch net):

.. list-table::
   :header-rows: 1

   * - stage
     - diodes
   * - tapcell, SRAM, ``dre_afe`` and IO cell inputs
     - 1,450 placed for 1,664 pins (214 pins share a net with a diode within
       reach), fixed
   * - global placement, gates that SRAMs and ``dre_afe`` drive
     - 472 placed for 1,048 gates
   * - ECO session 1 (slow, setup and hold)
     - 559 placed for 1,664 pins, 641 SRAM loads and 11 pad loads
   * - ECO sessions 2 and 3
     - 4 and 2 placed
   * - final database
     - 2,487 block-pin diodes and 146 of ``repair_antennas``; every pin has
       a diode within 20 um of it, or of the nearest row site for the pads
       and ``dre_afe`` (up to 177.8 um)

The diodes cost setup in the ECO's first session, whose route left -0.261 ns
with the IR factor (release 1.4: -0.092 ns). The last session repaired it
to +0.183 ns, and sign-off's ``slack`` reads +0.428 ns.

Checks
------

``make antenna_strict`` runs a copy of the kit's ``antenna.drc``, edited at
run time, on the finished GDS. ``make drc_recommended`` runs the kit's whole
deck with its recommended rules, density aside (that runs in
``make gds_density``). Each has a planted fault (``tests/cases/layout_faults.py``)
that must be reported.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.5 GDS
     - planted fault
   * - ``antenna_strict``
     - 0 markers (2,520 s)
     - 1 ``Ant.b_Metal1`` (a 0.4 um2 gate under 100 um2 of Metal1, its diode
       joined through Metal2); the kit's own deck passes it
   * - ``drc_recommended``
     - no verdict: 37 report databases done, 0 ``TM2.bR``, 947 ``Pad.fR``
       and 5,632 ``metal1_pin_Offgrid`` (both listed misses); the
       ``sg13g2_maximal`` deck stopped unfinished after 2 h 48 min
     - 1 ``TM2.bR`` (a 3 um line 4 um beside a 10 um one over 80 um)

The two listed misses lie in the kit's cells: ``Pad.fR`` (the recommended
7 um metal exit from a bond-pad opening) where the kit's bond pad meets the
IO cell's own metal, and ``metal1_pin_Offgrid`` inside the SRAMs (512 in
each 256x32, 768 in each 256x48). Sign-off's ``drc`` counts neither. The
check passes them only at exactly those counts.

The kit's TM2.bR check does not report two wide lines closer than 5 um,
since each line's own edge shields the other's: two 10 um lines 4 um apart
over 80 um give no marker. The planted fault therefore pairs a narrow line
with a wide one. The ring gap is 5 um everywhere, so the rule as written
holds there whatever the deck reports.
