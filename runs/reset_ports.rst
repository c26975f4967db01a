Reset at the ports: testbench cases on release 1.2 and 1.3 RTL
==============================================================

Release 1.2 set ``mod_divider`` and ``bclk_divider`` high and cleared the AFE
controls and the TDM serializer at the instant ``rst_n`` fell, so an
assertion in a low phase of ``mclk`` or ``tdm_bclk`` cut it short and gave a
runt rising edge with the controls or the TDM outputs changing on it. The SPI
transfer reset was released while ``rst_n`` was low, so ``miso_q`` kept its
bit with ``spi_cs_n`` high, and a transfer cut in reset left its state to the
next one.

The testbench gained port monitors, active from the first release on in every
run, and the ``reset_pin`` run goes on after its vectors with 15 port resets:

* ``rst_n`` falling 0.3, 57.6 and 80.0 ns after ``mclk`` fell, and 0.3 and
  40.0 ns after it rose, held 20 to 200 ``clk`` cycles, with the AFE enabled
  (``AFE_CTRL`` = 0x0FF);
* pulses of 3 ns, 30 ns and 90 ns in either phase of ``mclk``;
* ``rst_n`` falling 18.5 ns after ``tdm_bclk`` fell in bit 0 of a frame
  (``tdm_fsync`` high), 43 ns into a low phase and 20 ns into a high phase;
* reads of ``ID`` cut by ``rst_n`` after rising edges 20, 25 and 39 (all
  launching a 1), ``spi_cs_n`` raised 10 to 30 ns later, ``rst_n`` low 20 to
  200 cycles;
* a transfer cut while ``rst_n`` is low, then a read whose ``spi_cs_n`` falls
  while ``rst_n`` is still low and whose first edge comes 100 ns after the
  release.

The monitors require every ``mclk`` phase to last 11 ``clk`` cycles or more
and every ``tdm_bclk`` high and low phase 5 and 6, the AFE controls to be
steady 3.3 ns before every ``mclk`` rising edge and the TDM outputs 36 ns
before every ``tdm_bclk`` rising edge (a change in the time step of the edge
counts as a miss), and ``spi_miso`` to be 0 at every ``clk`` falling edge
with ``spi_cs_n`` high or ``rst_n`` low.

Results
-------

Verilator, ``make -f tb/tb.mk bench``. The release 1.2 line comes from a
scratch copy of the testbench that stops after 400 errors instead of 12, on
the RTL of ``92b77c6``.

.. list-table::
   :header-rows: 1

   * - miss
     - release 1.2 RTL
     - commit ``cbc269d``
   * - ``mclk`` low phase cut (58.6, 0.3, 57.6, 20.5 ns and others)
     - 7
     - 0
   * - ``tdm_bclk`` low phase cut (21.6, 8.5 ns and others)
     - 8
     - 0
   * - AFE ``enable`` and ``reset`` changed at an ``mclk`` rising edge
     - 8
     - 0
   * - TDM output changed inside 36 ns of a ``tdm_bclk`` rising edge
     - 1
     - 0
   * - ``spi_miso`` 1 with ``rst_n`` low (``spi_cs_n`` low, then high)
     - 8 and 279 clk edges
     - 0
   * - read after a transfer cut in reset returns 0 instead of ``0D4E01``
     - 1
     - 0
   * - ``reset_pin`` run
     - FAIL (first miss at the vectors' own first reset, 1,130,358 ns)
     - pass, 15 port resets, 8 ``mclk`` and 15 ``tdm_bclk`` rising edges
       while ``rst_n`` was low

All twelve bench runs pass on ``cbc269d``, and so does the four-state reset
check (``make xcheck``). Signoff's ``bench`` and ``coverage`` checks pass on
the same commit (``make function``, 16 of 16 and 3 of 3).

Short pulses of ``rst_n`` now lengthen the chip's reset to 15 ``clk`` cycles
after the fall, with ``tdm_bclk`` high, so the bench's existing check of the
``tdm_bclk`` period starts 16 cycles after ``rst_n`` falls instead of at its
rise. Not run: gate-level runs of the new cases outside signoff's ``gatesim``.

Lead time after rst_n on the release 1.3 layout
-----------------------------------------------

``make lead_time`` on the final database of the release 1.3 run (fresh clone,
design files of ``fb9ff00``), slow corner, sign-off's extraction,
``func.sdc``:

.. list-table::
   :header-rows: 1

   * - path
     - arrival
     - bound in the interface derivation
   * - ``rst_n`` pin to the worst SPI reset pin (``shift_out[4]``), pad and
       five delay cells included
     - 6.11 ns
     - 7.4 ns
   * - ``rst_n`` pin to the reset synchronizer (``stage2``)
     - 4.20 ns
     - 7.4 ns
   * - ``stage2`` clock pin to the ``wr_toggle`` reset pin (through the ready
       flag's gate and the reset tree)
     - 3.43 ns, recovery 0.30 ns
     - 7.4 ns
   * - ``spi_sclk`` latency at the SPI flops
     - 1.33 to 1.56 ns
     - 0 (not counted)

With these figures the toggles leave their reset at most 4.20 + 2 x 7.398 +
3.43 + 0.30 = 22.7 ns after ``rst_n`` rises at the pin, against the 30 ns
that ``doc/interface.rst`` requires of the host. The path to the toggles
carries one hold buffer (``hold15382``, 0.72 ns) that the ECO placed for the
boundary reset's removal check against ``bclk``.

Lead time after rst_n on the release 1.4 layout
-----------------------------------------------

``make lead_time`` on the final database of the release 1.4 run (fresh
clone of ``756360e``, sign-off stage at ``fb5a133``), slow corner, sign-off's
extraction, ``func.sdc``:

.. list-table::
   :header-rows: 1

   * - path
     - arrival
     - bound in the interface derivation
   * - ``rst_n`` pin to the worst SPI reset pin (``shift_out[4]``)
     - 6.13 ns
     - 7.4 ns
   * - ``rst_n`` pin to the reset synchronizer (``stage1``)
     - 4.19 ns
     - 7.4 ns
   * - ``stage2`` clock pin to the ``wr_toggle`` reset pin
     - 4.01 ns, recovery 0.27 ns
     - 7.4 ns
   * - ``spi_sclk`` latency at the SPI flops
     - 1.29 to 1.51 ns
     - 0 (not counted)

The toggles leave their reset at most 4.19 + 2 x 7.398 + 4.01 + 0.27 =
23.3 ns after ``rst_n`` rises at the pin, against the 30 ns that
``doc/interface.rst`` requires of the host. The path to the toggles now
carries two hold buffers that the ECO placed (``hold15757``, 0.63 ns, and
``hold15758``, 0.67 ns), 0.58 ns more than the one of release 1.3.

Lead time after rst_n on the release 1.5 layout
-----------------------------------------------

``make lead_time`` on the release 1.5 database (``fadb776``, same RTL):
``rst_n`` to the worst SPI reset pin 6.33 ns, ``rst_n`` to the reset
synchronizer 4.38 ns, ``stage2`` to the ``wr_toggle`` reset pin 4.31 ns with
0.30 ns recovery (two ECO hold buffers, ``hold15574`` and ``hold15575``),
``spi_sclk`` latency 1.28 to 1.51 ns. The toggles leave their reset at most
4.38 + 2 x 7.398 + 4.31 + 0.30 = 23.8 ns after ``rst_n`` rises at the pin,
against 30 ns.
