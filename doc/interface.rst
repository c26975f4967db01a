DRE decimator: interface
========================

This note gives what is seen at the chip's pins and registers, with enough
detail to verify the chip from. Frame timing and the datapath arithmetic are in
``plan.rst``.

Pins
----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - pad cell
     - function
   * - ``clk``
     - in
     - IOPadIn
     - main clock, 135.168 MHz (25 MHz in scan shift)
   * - ``rst_n``
     - in
     - IOPadIn
     - chip reset, low active, asynchronous assertion
   * - ``test_mode``
     - in
     - IOPadIn
     - 1 in scan test, 0 in operation
   * - ``scan_en``
     - in
     - IOPadIn
     - 1 shifts the scan chains
   * - ``scan_in[3:0]``
     - in
     - IOPadIn
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - IOPadOut4mA
     - scan chain outputs, 0 while ``test_mode`` = 0
   * - ``spi_sclk``
     - in
     - IOPadIn
     - SPI clock, up to 20 MHz, idle low
   * - ``spi_cs_n``
     - in
     - IOPadIn
     - SPI chip select, low active
   * - ``spi_mosi``
     - in
     - IOPadIn
     - SPI data in
   * - ``spi_miso``
     - out
     - IOPadOut16mA
     - SPI data out, 0 outside the data phase of a read and while ``rst_n``
       is low
   * - ``tdm_bclk``
     - out
     - IOPadOut16mA
     - TDM bit clock, 12.288 MHz, forwarded ``bclk``
   * - ``tdm_fsync``
     - out
     - IOPadOut16mA
     - frame sync, high during bit 0 of slot 0
   * - ``tdm_data``
     - out
     - IOPadOut16mA
     - four 32-bit slots, MSB first
   * - ``tdm_ovl[3:0]``
     - out
     - IOPadOut16mA
     - low-gain path of channel ``c`` overloaded, one frame at a time
   * - ``afe_inp[3:0]``, ``afe_inn[3:0]``
     - analog
     - IOPadAnalog
     - differential inputs of the four channels
   * - ``afe_refp[1:0]``, ``afe_refn[1:0]``, ``afe_vcm[1:0]``
     - analog
     - IOPadAnalog
     - modulator references and common mode
   * - ``afe_avdd[2:0]``, ``afe_avss[2:0]``
     - analog
     - IOPadAnalog
     - AFE supplies

The core supply enters on six VDD and six VSS pads on the north and west
edges, and every digital pad segment has its own IOVDD and IOVSS. On the board
every output drives 10 pF and every input is driven by the equivalent of
sg13g2_buf_4.

AFE macro pins
--------------

``dre_afe`` presents modulator codes after each ``mclk`` rising edge and takes
its controls on the same edge.

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - timing at the macro pin
   * - ``mclk``
     - in
     - ``mod_clk``, held low in test mode
   * - ``data_high[15:0]``, ``data_low[15:0]``
     - out
     - change 0 to 3.3 ns after ``mclk`` rises; channel ``c`` at bits
       ``4c+3:4c``, 4-bit two's complement codes
   * - ``enable[7:0]``
     - in
     - setup 3.3 ns, hold 0 to ``mclk`` rising; bit ``c`` enables the high-gain
       modulator of channel ``c``, bit ``4 + c`` its low-gain modulator
   * - ``reset``
     - in
     - as ``enable``, high holds every modulator in reset

The core captures the codes and launches the controls on the falling edge of
``mod_clk``, half a modulator period away from the AFE's own edge. The
controls come from ``AFE_CTRL`` and change at most once a modulator period.

TDM port
--------

All TDM outputs change on the falling edge of ``bclk`` and the receiver
samples on the rising edge of ``tdm_bclk``. A frame holds 128 bits, slot ``c``
being bits ``32c`` to ``32c + 31`` and bit 0 the MSB of slot 0. ``tdm_fsync``
is high during bit 0 only. ``tdm_ovl[c]`` changes together with bit 0 and holds
for the frame. The outputs are valid 36 ns before ``tdm_bclk`` rises at its
pad, and the frame repeats every 1,408 ``clk`` cycles.

While the datapath is held (soft reset, BIST, the clear sweep) and in its
first two processing frames, the framing runs, every slot carries zero and
``tdm_ovl`` is low. The frame being transmitted when the soft reset is set
finishes with its data.

SPI port
--------

The port is an SPI mode 0 slave (``spi_sclk`` idle low, ``spi_mosi`` sampled on
the rising edge). A transfer starts with ``spi_cs_n`` falling and an 8-bit
command, MSB first: bit 7 is 1 for a read and 0 for a write, bits 6:0 are the
register address. A write continues with 24-bit data words, MSB first. A read
has 8 dummy clocks after the command, then 24-bit words, MSB first. After each
complete word the address increments, wrapping from 0x7F to 0x00, except at
``COEF_DATA``, where ``COEF_ADDR`` increments instead and the SPI address
stays.

Counting ``spi_sclk`` rising edges from 1 after ``spi_cs_n`` falls, bit ``j``
(23 to 0) of read word ``w`` is sampled by the master on edge
``17 + 24 w + (23 - j)``. The slave launches each bit on the rising edge one
period before, because a launch on the falling edge would not meet the 24 ns
output budget in half a period. The earliest change of ``spi_miso`` after the
edge that samples it is therefore the clock-to-output of the slave's
register, about 2 ns at the fast corner, which is the master's hold margin.
The first ``spi_sclk`` rising edge must follow ``spi_cs_n`` falling by at least
one ``clk`` period.

``spi_cs_n`` high ends a transfer and resets the bit counter and the command
state at once. A write word cut short by ``spi_cs_n`` rising is discarded,
and a complete word is written even when ``spi_cs_n`` rises before the
``clk`` domain has taken it. Consecutive complete words may arrive every 24
``spi_sclk`` periods at 20 MHz.

While ``rst_n`` is low the slave ignores every transfer, and also the rest of
a transfer under way when ``rst_n`` rises. ``spi_miso`` is 0 while ``rst_n``
is low and through the rest of an ignored transfer. ``spi_cs_n`` high resets
the transfer state while ``rst_n`` is low too, so a transfer whose
``spi_cs_n`` falls before or while ``rst_n`` is low is accepted when its
first edge comes after ``rst_n`` rises.

The first ``spi_sclk`` rising edge of a transfer must follow ``rst_n`` rising
at its pin by at least 30 ns, and ``rst_n`` falling by at least 130 ns. An
earlier edge can meet the ignore flag still set, which drops the whole
transfer, or the request toggles still held in reset, which loses its opening
request. The figures come from the release path:

* ``rst_n`` reaches the reset synchronizer and every SPI flop through its
  pad and delay chain within one ``clk`` period (7.4 ns), the
  ``set_max_delay`` that sign-off holds it to.
* The synchronizer's output rises at the second ``clk`` edge after that, at
  most 22.2 ns after the pin.
* It reaches the request toggles within one more period (the
  ``set_max_delay`` from ``clk`` to ``spi_sclk``), 29.6 ns after the pin.
* A pulse of ``rst_n`` shorter than 13 ``clk`` cycles holds the synchronizer
  for up to 16 cycles after the fall (``plan.rst``, resets), which with the
  same path gives 126 ns.

The layout figures of these paths are in ``runs/reset_ports.rst``.

The last request of a transfer and the opening request of the next cross into
``clk`` through the same toggle and held address, which take at most four
``clk`` cycles (30 ns). ``spi_cs_n`` must therefore stay high for at least
50 ns between transfers.

Registers
---------

Registers are 24 bits wide. Unlisted bits read 0 and ignore writes, and
unlisted addresses read 0.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - bits
     - reset
   * - 0x00
     - ``ID``
     - RO
     - chip identifier
     - 0x0D4E01
   * - 0x01
     - ``CTRL``
     - RW
     - [0] ``SOFT_RESET``, [1] ``COEF_SET``, [2] ``LMS_EN``, [3] ``BIST_START``
       (write 1 to start, reads 0)
     - 0x000005
   * - 0x02
     - ``LOOK_LEN``
     - RW
     - [7:0] look-ahead length request ``LOOK_LEN``
     - 128
   * - 0x03
     - ``RAMP``
     - RW
     - [2:0] ramp length request, ``R = 2^RAMP``
     - 4
   * - 0x04
     - ``LMS_MU``
     - RW
     - [5:0] update shift ``MU``
     - 16
   * - 0x05
     - ``LMS_FLOOR``
     - RW
     - [23:0] least ``|xl|`` at which the LMS adapts
     - 0x000400
   * - 0x06
     - ``CLIP_LEVEL``
     - RW
     - [23:0] CIC clip threshold (magnitude)
     - 0x700000
   * - 0x07
     - ``AFE_CTRL``
     - RW
     - [7:0] ``AFE_ENABLE``, [8] ``AFE_RESET``
     - 0x000100
   * - 0x08
     - ``STATUS``
     - RO, bit 3 W1C
     - [0] ``RUNNING``, [1] ``BIST_BUSY``, [2] ``BIST_DONE``, [3] ``COEF_ERR``,
       [4] ``ACTIVE_SET``, [12:5] effective ``L``, [15:13] effective ``RAMP``
     - 0
   * - 0x09
     - ``BIST_RESULT``
     - RO
     - [8:0] fail, [17:9] done, one bit each for hist0-3, coef, look0-3
     - 0
   * - 0x0A
     - ``COEF_ADDR``
     - RW
     - [7:0] coefficient memory word (set in bit 7, tap in 6:0)
     - 0
   * - 0x0B
     - ``COEF_DATA``
     - RW
     - [23:0] coefficient word at ``COEF_ADDR``
     - none
   * - 0x0C
     - ``LMS_SEL``
     - RW
     - [1:0] channel, [7:4] weight 0 to 8
     - 0
   * - 0x0D
     - ``LMS_WEIGHT``
     - RO
     - [23:0] lane weight ``w[k]`` of the selected channel
     - the selected start weight
   * - 0x0E
     - ``SCRATCH``
     - RW
     - [23:0] free
     - 0

``STATUS`` bits 12:5 and 15:13 give the ``L`` and ``RAMP`` in use. ``L`` reads
the clamped value, and a requested change shows only once it has been
applied (``plan.rst``, settings applied at a frame start). While the datapath
is held, ``L``, ``RAMP`` and ``ACTIVE_SET`` read 0. ``LMS_WEIGHT`` reads the
weight at the time the read request reaches the ``clk`` domain, and 0 when
``LMS_SEL`` selects a weight above 8. While the datapath is held,
``LMS_WEIGHT`` reads the start weights.

Coefficient port
~~~~~~~~~~~~~~~~

A write to ``COEF_DATA`` is held in one register and written to the ``coef``
SRAM at word ``COEF_ADDR`` at the next free ``coef`` cycle, at most 129
``clk`` cycles later while the datapath runs and at once while it is held.
``COEF_ADDR`` then increments, also after a refused write. The datapath runs
from processing frame 0 on. While it runs, a write aimed at the active set is
refused when it reaches its write slot, where the active set is checked, and
``STATUS.COEF_ERR`` is set. While the datapath is held both sets accept
writes. During BIST every coefficient write is refused and sets
``COEF_ERR``.

A read of ``COEF_DATA`` returns the word that was fetched from ``COEF_ADDR``
after its last change. A fetch takes the next free ``coef`` cycle that no
write claims. A fetch that has not had its cycle when ``COEF_ADDR`` changes
is dropped, and one that has is discarded, so only the fetch of the current
address waits for a cycle. The word is stored four cycles after its ``coef``
cycle. While the datapath runs, it is therefore ready at most 135 ``clk``
cycles (1 us) after ``COEF_ADDR`` was written or incremented. Within a burst
read each next word has 24 ``spi_sclk`` periods, and no write is waiting
then.

Before the transfer that reads ``COEF_DATA``, the host must keep ``spi_cs_n``
high for at least 400 ns after a write to ``COEF_ADDR`` and at least 1.25 us
after a write to ``COEF_DATA``. The read loads word 0 on edge 16, at least
757 ns after ``spi_cs_n`` falls. A written word reaches ``clk`` within three
cycles (22 ns) of its last edge, and a ``COEF_DATA`` word waits up to 129
cycles (954 ns) for its write slot before ``COEF_ADDR`` increments. The
fetched word is then ready at most 1.02 us after the last edge of a
``COEF_ADDR`` write and 1.98 us after that of a ``COEF_DATA`` write.

Set select and datapath settings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``COEF_SET``, ``LMS_MU``, ``LMS_FLOOR``, ``LMS_EN`` and ``CLIP_LEVEL`` are
sampled by the datapath at every frame start. ``LOOK_LEN`` and ``RAMP`` are
applied together at a frame start when the crossfade is idle on every channel
and, for a longer ``L``, when the pairs it brings back are clean.

BIST
~~~~

Writing 1 to ``CTRL.BIST_START`` sets ``CTRL.SOFT_RESET``, clears
``BIST_RESULT`` and ``BIST_DONE``, and runs March C- on all nine SRAMs in
parallel through their BIST ports, with two idle cycles before and after every
change of ``A_BIST_EN``. ``BIST_BUSY`` is set while it runs, which takes about
2,600 ``clk`` cycles. Every SRAM is left at zero, so the host loads
coefficients again and then clears the soft reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - SPI coefficient write and FIR read of ``coef`` in the same cycle
     - cannot happen: the write waits for the free cycle after a pass
   * - coefficient write to the active set while running
     - refused at the write slot, ``COEF_ERR`` set, the SRAM unchanged
   * - ``COEF_SET`` written while the FIR reads a pass
     - the new set applies from the next frame start, so one frame's sums
       never mix sets
   * - write of ``LOOK_LEN`` or ``RAMP`` while a window is armed or the output
       is not on ``xh``
     - held until the crossfade is idle on every channel (and, for a longer
       ``L``, the revisited pairs are clean)
   * - ``LMS_MU``, ``LMS_FLOOR``, ``LMS_EN``, ``CLIP_LEVEL`` while running
     - take effect at the next frame start
   * - ``LOOK_LEN`` before ``RAMP``
     - both are clamped together, so ``R > L - 38`` never applies
   * - BIST start while the datapath runs
     - the datapath is held at once, its output goes to zero from the next
       frame, and the SRAMs are zero afterwards
   * - SPI traffic during BIST
     - register reads and writes proceed, but coefficient writes are refused
       with ``COEF_ERR``. A ``CTRL`` write that clears ``SOFT_RESET`` leaves
       it set, and the host clears it after ``BIST_DONE``
   * - a second ``BIST_START`` during BIST
     - ignored
   * - ``BIST_START`` during the clear sweep after a release
     - BIST waits for the sweep to end, then runs. ``BIST_BUSY`` is set from
       the write on, also while BIST waits, and coefficient writes in that
       wait are refused with ``COEF_ERR``
   * - SPI transfer while ``rst_n`` is low
     - ignored, and so is the rest of a transfer under way when ``rst_n``
       rises; the next transfer after ``spi_cs_n`` high works
   * - ``spi_cs_n`` falls before or while ``rst_n`` is low and the first
       ``spi_sclk`` edge comes after ``rst_n`` rises
     - the transfer is accepted, since no edge was lost
   * - SPI during soft reset
     - every register works; coefficient writes are granted every cycle
   * - ``spi_cs_n`` high in the middle of a word
     - the word is discarded, earlier complete words stand
   * - TDM during soft reset or BIST
     - framing continues, slots are zero, ``tdm_ovl`` is low
   * - soft reset set and cleared within one frame
     - a full restart: clear sweep, then processing frame 0
