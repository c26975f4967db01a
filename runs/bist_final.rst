Memory BIST on the final netlist
================================

The memory BIST ran on the routed, post-ECO netlist of the release 1.2 run
(``runs/closure.rst``, "Release 1.2: the release run", fresh clone at commit
``1e4f428``, ``build/orfs/results/ihp-sg13g2/dre_chip/eco/6_final.v``, 62
masters, with the 28 clock gates of release 1.2) with ``make bist_final``
(``tests/bist/bist.mk``), 13 min 27 s in all, run on its own beside that run's
sign-off stage. The same target on the netlist of the second release 1.2
run (commit ``f234a7c``, 20 min 36 s), on the release 1.1 netlist (commit
``1932586``, 12 min 10 s) and on the release 1.0 netlist (commit
``3258fdf``) gave the same lines.
The target builds one Verilator simulation on 2 threads and runs it twice,
once clean and once with one stuck SRAM cell, and passes only if all nine SRAMs
pass the clean run and the planted run fails the faulty SRAM alone.

Set-up
------

* Standard cells and pads are modelled from the kit's typical Liberty
  functions by ``tests/scan/liberty_models.py``, the same models as the scan
  shift simulation, with flop outputs 0.1 ns after the clock. The clock gate
  takes ``tests/scan/sg13g2_slgcp_1.v``.
* The SRAMs are the kit's behavioural core (``FUNCTIONAL``) inside
  ``tests/bist/sram_models.v``, whose read data also leaves 0.1 ns after the
  clock. That wrapper plants a stuck-at cell from plusargs: every write to the
  chosen word, on either port, stores the stuck value in the chosen bit.
* The AFE is a stub with zero codes (``tests/bist/afe_stub.v``), since every
  modulator stays disabled.
* Every variable starts random (``+verilator+rand+reset+2``), and ``rst_n`` is
  pulsed low for 20 cycles.

``tests/bist/bist_tb.sv`` reads ``ID``, writes ``CTRL`` = 0x00000D over SPI at
20 MHz, polls ``STATUS`` every 2 us until ``BIST_BUSY`` clears, checks
``BIST_DONE`` and reads ``BIST_RESULT``.

Results
-------

.. code-block:: text

   clean: [6214.4 ns] BIST started
   clean: [30814.4 ns] STATUS 000004 after 6 polls
   clean: BIST_RESULT 03fe00
   clean: BIST PASS all nine SRAMs, 32.9 us
   planted: fault: look2 word 77 bit 40 stuck at 0 in bist_tb.dut.u_core/look2/macro.macro.unnamedblk2
   planted: BIST_RESULT 03fe80
   planted: BIST look2 FAIL
   planted: BIST FAIL 1 of 9 SRAMs
   BIST CHECK PASS nine SRAMs pass on 6_final.v, and look2 word 77 bit 40 stuck at 0 is reported

.. list-table::
   :header-rows: 1

   * - run
     - seed
     - planted cell
     - ``BIST_RESULT``
     - reported failing
   * - clean
     - 1
     - none
     - 0x03FE00
     - none, all nine done
   * - planted
     - 1
     - ``look2`` word 77 bit 40 stuck at 0
     - 0x03FE80
     - ``look2``
   * - clean, ``f59ae4f``
     - 2
     - none
     - 0x03FE00
     - none, all nine done
   * - planted, ``f59ae4f``
     - 2
     - ``hist1`` word 255 bit 31 stuck at 1
     - 0x03FE02
     - ``hist1``

The first pair is the release 1.2 netlist (and, with the same output, the
release 1.1 and 1.0 ones). The second pair ran on the netlist of
the first pass (commit ``f59ae4f``) with ``BIST_FAULT=hist1:255:31:1
BIST_SEED=2`` on the same build and was not repeated. The build took 11 min 44 s in all (Verilator 602 s on 2 threads), and
each run about 40 s for 33 us of chip time. A missing netlist ends the target
with ``BIST ERROR could not run`` and exit 2.

Release 1.5
-----------

``make bist_final`` ran again on the release 1.5 netlist (release run at
``fadb776``, beside its sign-off stage, 1,928 s) and ended with the same
``BIST_RESULT`` values (0x03FE00 clean, 0x03FE80 planted) and verdict::

    planted: BIST FAIL 1 of 9 SRAMs
    BIST CHECK PASS nine SRAMs pass on 6_final.v, and look2 word 77 bit 40 stuck at 0 is reported

Release 1.4
-----------

``make bist_final`` ran again on the release 1.4 netlist (release run, fresh
clone at ``756360e``, fast-forwarded to ``fb5a133``, beside its sign-off
stage, 1,307 s) and ended with the same verdict::

    planted: BIST FAIL 1 of 9 SRAMs
    BIST CHECK PASS nine SRAMs pass on 6_final.v, and look2 word 77 bit 40 stuck at 0 is reported

Release 1.3
-----------

``make bist_final`` ran again on the release 1.3 netlist (release run, fresh
clone at ``f3b5d64``, beside its sign-off stage, 1,202 s) and ended with the
same verdict::

    planted: BIST FAIL 1 of 9 SRAMs
    BIST CHECK PASS nine SRAMs pass on 6_final.v, and look2 word 77 bit 40 stuck at 0 is reported

Not checked
-----------

* The simulation has no delays. Timing is left to static timing, and no SDF
  was annotated.
* BIST was started only after reset with the datapath held. A BIST start
  while the datapath runs is covered by the bench's ``bist`` run on netlists
  in sign-off's ``gatesim``, not here.
* Only stuck-at cells were planted. Coupling and address-decoder faults of
  March C- were not modelled.
