COEF_DATA fetch gaps: directed sweep
====================================

``doc/interface.rst`` ("Coefficient port") asks the host to keep ``spi_cs_n``
high for at least 1.25 us after a ``COEF_ADDR`` write and 2.2 us after a
``COEF_DATA`` write before the transfer that reads ``COEF_DATA``. We ran that
rule on the RTL with ``tests/coef/dre_coef_tb.sv``, a bench of its own with
the chip, cell and SRAM models of the main bench.

The bench leaves reset, loads set 0 while the datapath is held, clears the
soft reset and waits for ``STATUS.RUNNING`` with set 0 active, so the FIR
reads ``coef`` 1,024 times a frame (checked in every frame of the sweep).
It then loads the 128 words of set 1 with one ``COEF_DATA`` burst and reads
them back after a 3 us gap. Each trial starts at one ``fc`` of the frame,
0 to 1,407 in steps of one cycle, with four offsets within the cycle taken
in turn. SPI runs at 20 MHz, mode 0, with the first edge 7.4 ns after
``spi_cs_n`` falls, ``spi_cs_n`` rising with the last falling edge and
50 ns between the transfers of a sequence.

.. list-table::
   :header-rows: 1

   * - case
     - sequence before the gap
     - gap
     - word read
   * - ``addr``
     - ``COEF_ADDR`` = a, then ``COEF_ADDR`` = b
     - 1.25 us
     - b
   * - ``stale``
     - ``COEF_DATA`` to word w, then ``COEF_ADDR`` = b
     - 1.25 us
     - b
   * - ``data``
     - ``COEF_DATA`` to word k
     - 2.2 us
     - k + 1
   * - ``pair``
     - ``COEF_DATA`` to words k and k + 1 in one transfer
     - 2.2 us
     - k + 2

A trial misses when the read does not return the word. The bench probes
``u_regs`` for the cycle in which the fetched word is stored, and measures
from the last rising edge of the last transfer before the gap, and from the
``clk`` edge at which ``COEF_ADDR`` took the address read.

Commands, Verilator 5.046, RTL of ``fb9ff00``::

    make coef_timing
    make coef_timing_fault
    make coef_timing_fault COEF_FAULT_ADDR_GAP_NS=500

Results
-------

With the documented gaps the run ends in ``COEF TIMING PASS``::

    first readback of set 1: 128 words, 0 wrong
    case pair  trials 1408 misses 0 (not ready 0, other word 0), latency from the last edge 360.8 cycles (2669.0 ns, phase 84, last edge at fc 457), from the address change 262 cycles, least margin to edge 16 313.4 ns, a waiting fetch discarded in 674 trials
    final readback of set 1: 128 words, 0 wrong
    frames checked for 1024 FIR reads of coef: 5635, simulated 59367.4 us
    COEF TIMING PASS

.. list-table::
   :header-rows: 1

   * - case
     - trials
     - misses
     - largest latency from the last edge
     - from the address change
     - least margin to edge 16
     - trials with a waiting fetch discarded
   * - ``addr``
     - 1,408
     - 0
     - 136.8 cycles (1.012 us)
     - 135 cycles
     - 1,020 ns
     - 0
   * - ``stale``
     - 1,408
     - 0
     - 173.3 cycles (1.282 us)
     - 172 cycles
     - 750 ns
     - 291
   * - ``data``
     - 1,408
     - 0
     - 265.0 cycles (1.960 us)
     - 134 cycles
     - 1,022 ns
     - 0
   * - ``pair``
     - 1,408
     - 0
     - 360.8 cycles (2.669 us)
     - 262 cycles
     - 313 ns
     - 674

The document bounds the word at 1.96 us after the last edge of a
``COEF_ADDR`` write and 2.92 us after that of a ``COEF_DATA`` write. The
largest we saw are 1.28 us and 2.67 us.

The fault target runs the same sweep with 200 ns after ``COEF_ADDR`` and
1.0 us after ``COEF_DATA``, and passes only when every case misses. It
ended in ``COEF TIMING FAIL 1134 misses``, all of them reads that found the
word not yet loaded, as the target requires. With the example gap of 0.5 us
after ``COEF_ADDR`` instead the ``addr`` case has no miss.

.. list-table::
   :header-rows: 1

   * - case
     - misses at 200 ns and 1.0 us
     - misses at 500 ns and 1.0 us
   * - ``addr``
     - 42
     - 0
   * - ``stale``
     - 260
     - 6
   * - ``data``
     - 177
     - 177
   * - ``pair``
     - 655
     - 655

The first sweep ran with a gap of 1.2 us after ``COEF_ADDR``, the figure
the document gave then, and had no miss either. From a clean build folder
the build and both runs took 144 s together (21 s, 68 s and 51 s) with the
machine lightly loaded, and 157 s beside a layout run with the 1.25 us gap.
Both targets are part of ``make test``.

Findings
--------

* No stale or missing word with the documented gaps.
* The word was ready up to 262 cycles after ``COEF_ADDR`` was incremented
  (``pair``), where the document then gave at most 258: two free ``coef``
  cycles 129 apart, without the four cycles from a fetch's ``coef`` cycle to
  the stored word. With those four cycles the word is ready 1.96 us after
  the last edge of a ``COEF_ADDR`` write, which needs 1.204 us of
  ``spi_cs_n`` high, so the document now gives 262 cycles and a gap of
  1.25 us. The ``COEF_DATA`` gap of 2.2 us still holds (2.16 us needed).
* The ``addr`` sequence as the document words it never leaves a fetch
  waiting: the second ``COEF_ADDR`` write reaches ``clk`` some 220 cycles
  after the first, whose fetch is done within 135. A waiting fetch only
  meets a ``COEF_ADDR`` write after a ``COEF_DATA`` write whose slot came
  late (``stale``), and then it has at most some 40 cycles left. The
  262-cycle wait after a ``COEF_ADDR`` write is therefore not reached at
  20 MHz, and the gap has about 0.75 us to spare there.
* The 2.92 us bound adds a full 129-cycle write wait to a waiting fetch.
  At 20 MHz a write meets a waiting fetch only when an earlier
  ``COEF_DATA`` word started it, and then waits at most 96 cycles, so
  2.67 us is the largest we saw.
* The bench vectors' ``readback`` step (``model/gen_vectors.py``) keeps
  ``spi_cs_n`` high for 525 ns after its ``COEF_ADDR`` write, less than the
  1.25 us rule. It passes because no fetch waits there, and the ``addr``
  case needs about 0.24 us. The vectors are locked, so the step stays.

Not covered
-----------

* Gate-level netlists, and SPI clocks below 20 MHz, where the transfers lie
  further apart.
* ``spi_cs_n`` rising at the last rising edge rather than half a period
  later, which takes 25 ns off each margin above.
* One of four offsets within the cycle at each ``fc``, not all four.
* Writes refused at the active set, writes during BIST or while held, and
  ``COEF_DATA`` bursts of more than two words, whose later words wait less.
