COEF_DATA fetch gaps: directed sweep
====================================

``doc/interface.rst`` ("Coefficient port") asks the host to keep ``spi_cs_n``
high for at least 400 ns after a ``COEF_ADDR`` write and 1.25 us after a
``COEF_DATA`` write before the transfer that reads ``COEF_DATA``, and gives
the word at most 135 ``clk`` cycles (1 us) after ``COEF_ADDR`` was written or
incremented. We ran that rule on the RTL with ``tests/coef/dre_coef_tb.sv``,
a bench of its own with the chip, cell and SRAM models of the main bench.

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
     - 400 ns
     - b
   * - ``stale``
     - ``COEF_DATA`` to word w, then ``COEF_ADDR`` = b
     - 400 ns
     - b
   * - ``data``
     - ``COEF_DATA`` to word k
     - 1.25 us
     - k + 1
   * - ``pair``
     - ``COEF_DATA`` to words k and k + 1 in one transfer
     - 1.25 us
     - k + 2
   * - ``burst``
     - a three-word ``COEF_DATA`` read from k, then ``COEF_ADDR`` = b
     - 400 ns
     - b

``stale`` is the host sequence that loads a word and then reads another back
to verify it, at every start phase of the ``COEF_DATA`` write. A trial misses
when the read does not return the word. The bench probes ``u_regs`` for the
cycle in which the fetched word is stored, and measures from the last rising
edge of the last transfer before the gap, and from the ``clk`` edge at which
``COEF_ADDR`` took the address read. "A fetch discarded" counts trials in
which a fetch granted its ``coef`` cycle before the last address change
returned its word and was dropped.

Commands, Verilator 5.046::

    make coef_timing
    make coef_timing_fault

Results on the release 1.4 RTL
------------------------------

Commit ``756360e``. With the documented gaps the run ends in ``COEF TIMING
PASS`` (89 s beside a layout run)::

    first readback of set 1: 128 words, 0 wrong
    case stale trials 1408 misses 0 (not ready 0, other word 0), latency from the last edge 136.8 cycles (1012.3 ns, phase 378, last edge at fc 810), from the address change 135 cycles, least margin to edge 16 170.1 ns, a fetch discarded in 28 trials
    final readback of set 1: 128 words, 0 wrong
    frames checked for 1024 FIR reads of coef: 8451, simulated 88701.4 us
    COEF TIMING PASS

.. list-table::
   :header-rows: 1

   * - case
     - trials
     - misses
     - largest latency from the last edge
     - from the address change
     - least margin to edge 16
     - trials with a fetch discarded
   * - ``addr``
     - 1,408
     - 0
     - 136.8 cycles (1.012 us)
     - 135 cycles
     - 170 ns
     - 0
   * - ``stale``
     - 1,408
     - 0
     - 136.8 cycles (1.012 us)
     - 135 cycles
     - 170 ns
     - 28
   * - ``data``
     - 1,408
     - 0
     - 265.0 cycles (1.960 us)
     - 134 cycles
     - 72 ns
     - 0
   * - ``pair``
     - 1,408
     - 0
     - 264.8 cycles (1.959 us)
     - 135 cycles
     - 74 ns
     - 98
   * - ``burst``
     - 1,408
     - 0
     - 136.8 cycles (1.012 us)
     - 135 cycles
     - 170 ns
     - 0

The document bounds the word at 1.02 us after the last edge of a
``COEF_ADDR`` write and 1.98 us after that of a ``COEF_DATA`` write. The
largest we saw are 1.012 us and 1.960 us, and no word was stored later than
135 cycles after its address change.

The fault target runs the same sweep with 200 ns after ``COEF_ADDR`` and
1.0 us after ``COEF_DATA``, and passes only when every case misses. It
ended in ``COEF TIMING FAIL 478 misses`` (84 s), all of them reads that
found the word not yet loaded: ``addr`` 42, ``stale`` 42, ``data`` 177,
``pair`` 175, ``burst`` 42.

Results on the release 1.3 RTL
------------------------------

The same bench and gaps on the RTL of ``655dd78`` (release 1.3) end in
``COEF TIMING FAIL 525 misses`` (80 s). There a fetch still waiting when
``COEF_ADDR`` changed kept its request and took the next free ``coef``
cycle, and the fetch of the new address waited for the free cycle after it.

.. list-table::
   :header-rows: 1

   * - case
     - misses
     - largest latency from the last edge
     - from the address change
     - least margin to edge 16
   * - ``addr``
     - 0
     - 136.8 cycles
     - 135 cycles
     - 170 ns
   * - ``stale``
     - 89 (the ``ID`` value read)
     - 173.3 cycles
     - 172 cycles
     - -100 ns
   * - ``data``
     - 0
     - 265.0 cycles
     - 134 cycles
     - 72 ns
   * - ``pair``
     - 436 (the ``ID`` value read)
     - 360.8 cycles
     - 262 cycles
     - -637 ns
   * - ``burst``
     - 0
     - 136.8 cycles
     - 135 cycles
     - 170 ns

Release 1.3 had widened the document's gaps to 1.25 us and 2.2 us to cover
that wait instead. Its sweep (commit ``bc1bb6c``, four cases) passed at those
gaps and failed in every case at 200 ns and 1.0 us.

Findings
--------

* No stale or missing word with the documented gaps on the release 1.4 RTL,
  and 525 reads of the ``ID`` value on the release 1.3 RTL.
* The ``burst`` case never finds a fetch waiting when ``COEF_ADDR`` is
  written: the three-word read's last increment lies more than 1.6 us
  before that write reaches ``clk``, and its fetch is done within 135
  cycles. It shows the rule after a burst read, not the mend.
* The 400 ns gap after ``COEF_ADDR`` has 170 ns to spare, and the 1.25 us
  gap after ``COEF_DATA`` 72 ns.
* The bench vectors' ``readback`` step (``model/gen_vectors.py``) keeps
  ``spi_cs_n`` high for 525 ns after its ``COEF_ADDR`` write, which meets
  the 400 ns rule.

Not covered
-----------

* Gate-level netlists, and SPI clocks below 20 MHz, where the transfers lie
  further apart.
* ``spi_cs_n`` rising at the last rising edge rather than half a period
  later, which takes 25 ns off each margin above.
* One of four offsets within the cycle at each ``fc``, not all four.
* Writes refused at the active set, writes during BIST or while held, and
  ``COEF_DATA`` bursts of more than two words, whose later words wait less.
