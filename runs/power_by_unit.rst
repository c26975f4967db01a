Power virus by unit
===================

The bench run ``workload`` is the power virus, and the sign-off power and IR
drop take their activity from it. This record shows the run meeting the
conditions of the power-virus workload in ``doc/plan.rst`` on the RTL, and
splits the power of the routed chip by unit. The database is
``build/orfs/results/ihp-sg13g2/dre_chip/eco/6_final.odb`` of commit
``f59ae4f`` with its ``6_final.spef``, and the activity is the one that the
sign-off run of that commit recorded (gate-level simulation of the final
netlist on ``test=workload``, averaged from ``segment_start_ns``).

Workload checks
---------------

The bench now checks the power-virus conditions itself, from the chip's pins
and the AFE model, so that a weaker stimulus fails the run:

- At every modulator sample of the segment, each of the 8 AFE paths must
  present a full-scale two-level code (7 or -8) at the AFE data pins, and each
  of the 32 bits must toggle in at least 550 per mille of the samples. The
  codes are taken behind the AFE model's enable and reset, so a path switched
  off in ``AFE_CTRL`` counts as quiet.
- ``tb/workload_marks.py`` writes ``tb/vectors/workload_marks.hex`` from the
  model: for each checked frame and channel, the slot without a crossfade and
  the slot with the LMS weights that the channel had when its previous
  crossfade ended. A received slot that differs from the first marks a
  crossfade. Each crossfade must differ from the second in some frame, which
  shows that the weights moved in the adaptation interval before it.
- Crossfade starts must come at most L frames apart (``LOOK_LEN`` = 70), the
  first within 2L of the segment start, and the last within L of its end,
  with at least the 12 starts that the case requires.

The LMS weights cannot be read over SPI during the segment, because the SPI
port stays idle there, so the weights are seen only through the crossfaded
slots. Every slot is also compared bit-exactly with the model, as before.

``make workload_faults`` (``tb/workload.mk``) runs the workload and three
weakened cases from ``tests/cases``. It passes only if the workload passes and
each weakened case fails with its own error.

.. list-table::
   :header-rows: 1

   * - case
     - change against ``workload``
     - bench result
   * - ``workload``
     - none
     - BENCH PASS; least toggled AFE bit 7 with 17,020 toggles in 29,824
       samples (571 per mille); 12 crossfade starts in 466 frames, longest
       gap 36 frames; 12 crossfades show moved weights
   * - ``workload_quiet``
     - ``AFE_CTRL`` = 0xDF (low-gain path of channel 1 off)
     - BENCH FAIL: the path presents code 0, bits 20 to 23 toggle 0 times,
       and the three crossfades of channel 1 show unchanged weights, because
       its LMS input stays under ``LMS_FLOOR``
   * - ``workload_sparse``
     - no bursts on channel 3
     - BENCH FAIL: crossfade starts 71 frames apart at marked frames 214
       and 356
   * - ``workload_still``
     - ``LMS_MU`` = 63, so no weight moves
     - BENCH FAIL: all 12 crossfades show unchanged weights

The twelve bench runs pass in Verilator (``make bench``), and
``signoff run signoff/dre_chip.toml --only bench`` passes 16 of 16 items with
the new bench. The workload run also passes on the final netlist, built as sign-off's
gate-level simulation builds it, from all ones and from one random start.

Power by unit
-------------

``make unit_power`` (``flow/unit_power.mk``) runs ``flow/unit_power.tcl`` in
OpenROAD once per corner and sums the power of every leaf instance by
instance-name prefix in ``flow/unit_activity.py``. It reads the kit's
standard-cell and IO Liberty of each corner, the SRAM and AFE views, the
board loads of ``doc/interface.rst`` and the activity file of sign-off. As in
sign-off, the clocked arcs of the macro views are made combinational, since
the timer takes no activity behind them otherwise. The toggle rate is the
mean number of transitions per ``clk`` cycle (7.398 ns) over the output pins
of a unit's cells (one per net driven) and over the Q pins of its flip-flops.
A net running at the ``clk`` rate makes 2 transitions a cycle.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - toggles per cycle, nets
     - toggles per cycle, registers
     - typical (mW)
     - slow (mW)
     - fast (mW)
   * - AFE port
     - 129
     - 0.0354
     - 0.0203
     - 0.020
     - 0.017
     - 0.025
   * - CIC
     - 3,796
     - 0.0835
     - 0.0867
     - 3.710
     - 3.167
     - 4.523
   * - FIR lane
     - 4,062
     - 0.2690
     - 0.2161
     - 3.918
     - 3.174
     - 4.861
   * - FIR control
     - 2,644
     - 0.0603
     - 0.0545
     - 3.351
     - 2.716
     - 4.051
   * - FIR SRAMs (coefficients, history)
     - 657
     - 0.0291
     -
     - 1.531
     - 1.294
     - 2.004
   * - LMS
     - 13,563
     - 0.0156
     - 0.0078
     - 4.264
     - 3.450
     - 5.156
   * - look-ahead
     - 3,285
     - 0.0002
     - 0.0003
     - 1.274
     - 1.023
     - 1.526
   * - look-ahead SRAMs
     - 918
     - 0.0002
     -
     - 0.011
     - 0.012
     - 0.015
   * - crossfade
     - 3,574
     - 0.0027
     - 0.0017
     - 2.087
     - 1.674
     - 2.509
   * - TDM
     - 887
     - 0.0149
     - 0.0017
     - 0.651
     - 0.522
     - 0.783
   * - SPI and registers
     - 2,023
     - 0.0005
     - 0.0000
     - 1.690
     - 1.357
     - 2.034
   * - BIST
     - 1,965
     - 0.0049
     - 0.0026
     - 1.355
     - 1.088
     - 1.626
   * - clocks and resets
     - 127
     - 0.1681
     - 0.2029
     - 0.242
     - 0.200
     - 0.296
   * - clock tree (``clkbuf*``, ``clk_*``, ``clkload*``, ``clkdelay_*``, ``delaybuf_*``)
     - 2,040
     - 0.9495
     -
     - 24.728
     - 19.304
     - 31.650
   * - pads
     - 64
     - 0.0962
     -
     - 1.798
     - 1.478
     - 2.158
   * - AFE macro
     - 1
     - 0.0261
     -
     - 0.002
     - 0.002
     - 0.003
   * - other (repair buffers, fillers, ties)
     - 105,481
     - 0.0118
     -
     - 0.089
     - 0.071
     - 0.112
   * - total
     - 145,216
     - 0.0839
     - 0.0369
     - 50.721
     - 40.551
     - 63.330

The clock tree takes 49% of the power. The look-ahead, crossfade, LMS
update and TDM words work once a frame (1,408 cycles), and the SPI port and
register file stand still during the segment, so their nets hardly toggle
and their power is that of their register clock pins. The FIR MAC lane is the
busiest logic at 0.27 transitions per net and cycle.

Sign-off's typical power on the same database and activity is 50.204 mW.
Our typical total is 50.721 mW, 1.03% higher, and every unit lies within
0.4 mW of sign-off's figure. The difference comes from the standard-cell
Liberty: sign-off reads the flow platform's copy of the typical library, an
older release than the kit's. With that copy
(``make unit_power UNIT_POWER_CELL_LIB_DIR='$(FLOW_HOME)/platforms/ihp-sg13g2/lib'``)
the typical total is 50.204 mW, equal to sign-off's, with 40.19 mW slow and
62.53 mW fast. ``flow/unit_activity.py``
fails when the typical total is more than 3% from sign-off's, when a unit has
no instance, or when an output pin has no activity. ``make unit_power_fault``
raises the clock tree by a tenth in a copy of sign-off's table and expects
that failure (the copy totals 52.47 mW, 3.3% above ours).

Not covered
-----------

- The slow and fast columns use the one SPEF of the flow and the typical
  activity, so they show the cells' voltage and temperature only, not the
  parasitic corners.
- The AFE macro's own power is that of its Liberty view, which has no
  analog supply current.
- The bench checks ran on the RTL and on the final netlist in Verilator only.
  No signoff run beyond ``--only bench`` was made with the new bench, so
  ``gatesim``, ``mutants`` and ``coverage`` are still to be rerun by the
  whole sign-off run.
