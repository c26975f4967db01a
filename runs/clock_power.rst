Clock power of release 1.1
==========================

Release 1.1 spends 51.8 mW under the power virus at the typical corner, and
its clock tree alone 26.1 mW of it (``runs/power_by_unit.rst``). This record
splits that clock power by level of the tree and by kind, and lists every
register group that the tree clocks in every cycle with its load rate under
the workload. It is the reason for the clock gates of release 1.2.

How it was measured
-------------------

* The release 1.1 flow (``7add818``) was run again from synthesis to the
  clock tree in a clean clone, with the same inputs and 14 threads. Its
  placement and tree are therefore those of the release run.
* ``flow/clock_power.tcl`` read that ``4_cts.odb`` with the flow's
  placement estimate of the parasitics, at the typical corner, and gave each
  clock cell and each clocked pin its power with the data nets held still,
  so that only the clock counts. Every cell below a clock gate is scaled by
  the share of cycles in which its gate passes an edge under the workload.
  ``flow/clock_power.py`` sums the table (``runs/data/clock_power_r11.txt``).
* The gate shares come from a value dump of the workload run on the RTL,
  from the segment start on (657,298 cycles), by ``flow/gate_rates.py``
  (``runs/data/gate_rates_r11.tsv``). ``flow/load_rates.py`` gives the load
  rate of every register group of the synthesized netlist from the same dump:
  the share of cycles in which the register takes a new value
  (``runs/data/load_rates_r11.tsv``).

The estimate comes to 27.5 mW for the clock cells against 26.1 mW that
``make unit_power`` gave on the routed release database with the sign-off
activity, close enough to rank the parts. It was not run on the routed
database of this clone, which was not built.

By level and kind
-----------------

.. list-table::
   :header-rows: 1

   * - part of the tree
     - cells
     - internal (mW)
     - switching (mW)
     - total (mW)
   * - trunk (``sg13g2_buf_16``)
     - 3
     - 0.060
     - 0.090
     - 0.149
   * - branch stages, six halvings to 64 taps (``sg13g2_buf_16``)
     - 126
     - 2.474
     - 1.257
     - 3.732
   * - tree builder, inner stages below the taps and gates
     - 520
     - 3.941
     - 3.141
     - 7.082
   * - tree builder, leaf buffers
     - 1,222
     - 11.242
     - 4.026
     - 15.269
   * - balancing delay cells (``sg13g2_buf_2``)
     - 217
     - 0.570
     - 0.378
     - 0.948
   * - clock gates
     - 22
     - 0.084
     - 0.066
     - 0.150
   * - clock muxes, inverters, divider branches
     - 235
     - 0.116
     - 0.085
     - 0.201
   * - clock cells
     - 2,345
     - 18.487
     - 9.043
     - 27.532
   * - flip-flops on ``clk`` (clock pins)
     - 3,206
     - 14.829
     - 0.001
     - 14.832
   * - flip-flops behind gates
     - 4,552
     - 1.712
     -
     - 1.715
   * - SRAM clocks
     - 9
     - 3.840
     -
     - 3.842

Every buffer that the tree builder placed is an ``sg13g2_buf_16`` (1,843 of
them, 26.26 mW), because the flow gave it no buffer list and it takes the
strongest. A ``buf_16`` spends 144 fJ of internal energy a cycle against 20
fJ for a ``buf_2`` (typical Liberty, 100 ps input slew), so two thirds of the
tree's power is internal power of oversized buffers. The tree builder also
built four to six binary levels below each tap of about 48 sinks, so there
is one buffer for every 4.5 clocked pins where the fanout limit of 8 allows
one for every 7. Of the leaf and inner stages, 1,031 cells stand below gates
and take 2.4 mW; the 711 below the ungated taps take 20.0 mW.

Switching power is the smaller part, 9.0 mW, and most of it is the leaf nets'
wire and the flip-flops' clock pins, which the tree cannot avoid while those
flip-flops are clocked.

Registers clocked in every cycle
--------------------------------

The flip-flops on ``clk`` take 4.6 uW each from their clock pin alone. By
unit (``runs/data/load_rates_r11.tsv`` lists each register):

.. list-table::
   :header-rows: 1

   * - unit
     - flip-flops on ``clk``
     - of them loading in under 5% of cycles
     - mean load rate
     - clock-pin power (mW)
   * - register file
     - 241
     - 241
     - 0.0000
     - 1.136
   * - BIST
     - 231
     - 227
     - 0.0066
     - 1.088
   * - crossfade
     - 427
     - 426
     - 0.0051
     - 2.013
   * - look-ahead control
     - 266
     - 266
     - 0.0006
     - 1.254
   * - TDM slots
     - 133
     - 133
     - 0.0006
     - 0.666
   * - LMS outside the rings
     - 762
     - 676
     - 0.0323
     - 3.592
   * - FIR control (output words, rounding, settings among them)
     - 583
     - 391
     - 0.2308
     - 3.982 (with the lane)
   * - FIR lane
     - 262
     - 26
     - 0.6307
     -
   * - CIC outside its gates
     - 67
     - 35
     - 0.2019
     - 0.315
   * - SPI on ``clk``, clocks and resets
     - 84
     - 49
     -
     - 0.655

The register file, BIST, crossfade, look-ahead control and TDM slots change
in fewer than one cycle in a hundred, the LMS in three, and the FIR output
words, rounding and settings once or twice a frame. Together about 2,200
flip-flops that load rarely take about 10 mW of clock-pin power, and their
leaf buffers most of the 20 mW of the ungated tree. The FIR lane and the CIC's
input stage load in most cycles and stay on ``clk``.
