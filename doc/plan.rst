DRE decimator: specification
============================

The chip ``dre_chip`` is the digital back end of a four-channel studio
recording ADC in IHP SG13G2. Each channel has a high-gain and a low-gain
delta-sigma modulator, about 20 dB apart, inside the analog front end
``dre_afe``. We decimate all eight 4-bit streams to 96 kHz, track the low-gain
path's gain, offset and phase against the high-gain path, and crossfade to the
matched low-gain path before the high-gain path clips. Four 32-bit samples
leave every frame on a TDM port. An SPI port reaches the registers, and a
memory BIST covers all nine SRAMs.

The chip is one flat sign-off level: the pad ring, the AFE black box and the
digital core ``dre_core``. Pins, registers and the SPI and TDM protocols are in
``interface.rst``. The floorplan, pad order and power grid are in
``physical.rst``. Review findings and their tests are in ``design_review.rst``.

Rates
-----

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - main clock ``clk``
     - 2,816 x 48 kHz = 135.168 MHz, 7.398 ns
   * - modulator clock ``mod_clk``
     - clk / 22 = 6.144 MHz
   * - TDM bit clock ``bclk``
     - clk / 11 = 12.288 MHz, high 5 and low 6 clk cycles
   * - frame
     - 1,408 clk cycles = 96 kHz = 64 modulator samples = 128 bclk
   * - CIC output
     - 192 kHz a path, two words a path a frame
   * - lane slots a frame
     - 8 paths x 128 taps + 4 channels x 8 LMS taps = 1,056

Timeline of a frame
-------------------

One frame counter ``fc`` (0 to 1,407) in the ``clk`` domain drives every
schedule. It starts at 0 in the first cycle after the ``rst_n`` synchronizer
releases and is never touched by the soft reset. The dividers are registers
on the rising edge of ``clk`` with a phase count of their own, which equals
``fc mod 22`` while the chip runs:

* ``mod_clk`` is high for ``fc mod 22`` in 0 to 10 and low for 11 to 21.
* ``bclk`` is high for ``fc mod 11`` in 0 to 4 and low for 5 to 10.
* Modulator sample ``i`` (0 to 63) of a frame is the AFE word presented after
  the ``mclk`` rising edge at ``fc = 22 i``. The core captures it on the
  ``mod_clk`` falling edge at ``fc = 22 i + 11``.
* TDM bit ``b`` (0 to 127) of a frame is launched on the ``bclk`` falling edge
  at ``fc = 11 b + 5`` and sampled by the receiver on the rising edge at
  ``fc = 11 b + 11``.

A frame in which the datapath runs is a processing frame. Processing frame
``F`` integrates modulator samples ``t = 64 F + i`` of every path, finishes
FIR output ``n = F - 1`` and everything that depends on it, and transmits on
the TDM port the words computed in frame ``F - 1``. Every datapath setting is
sampled at the start of a processing frame (``fc = 0``), so a register write
takes effect at the first frame start after the write has crossed into the
``clk`` domain.

Datapath arithmetic
-------------------

All values are two's complement integers. ``sat_w(v)`` clamps ``v`` to
``[-(2^(w-1) - 1), 2^(w-1) - 1]`` and ``>>>`` is an arithmetic shift (floor).
Indices below 0 refer to values that are 0. The reference model in
``model/dre_model.py`` follows this section bit for bit.

CIC
~~~

Each path ``p`` has a fourth-order CIC decimator by 32 in 24-bit arithmetic
with wrap-around. The input ``x[t]`` is the 4-bit modulator code (-8 to 7).
The integrators use the pipelined form, in which every stage adds the
previous stage's old value::

    I1[t] = I1[t-1] + x[t]
    I2[t] = I2[t-1] + I1[t-1]
    I3[t] = I3[t-1] + I2[t-1]
    I4[t] = I4[t-1] + I3[t-1]

At ``t = 32 j + 31`` the decimated value ``v[j] = I4[t]`` enters the combs::

    C1[j] = v[j]  - v[j-1]
    C2[j] = C1[j] - C1[j-1]
    C3[j] = C2[j] - C2[j-1]
    y[j]  = C3[j] - C3[j-1]

All states start at 0 and every result is taken modulo 2^24. The DC gain is
32^4 = 2^20, so code 7 gives ``7 * 2^20`` and code -8 gives ``-2^23``.
Outputs ``y[2F]`` and ``y[2F+1]`` come from processing frame ``F`` (after
modulator samples 31 and 63).

A CIC word clips when its magnitude reaches ``CLIP_LEVEL`` (``|-2^23|`` is
``2^23``). Both words of frame ``n`` are compared with the ``CLIP_LEVEL`` of
processing frame ``n + 1``, where their marks are formed.

FIR
~~~

The FIR has 128 taps and decimates by 2. Coefficients ``h[k]`` are 24-bit Q1.23
words of the active set (set ``s`` lies at coefficient memory words
``128 s + k``). For every path::

    acc    = sum over k = 0..127 of h[k] * y[2n + 1 - k]     (48-bit, wraps)
    r      = (acc + 2^22) >>> 23
    xf[n]  = sat_24(r)

``xf[n]`` is saturated when ``r`` lies outside the saturated range. Output
``n`` is computed in processing frame ``n + 1`` with the set that is active in
that frame. Words ``y[2F]`` and ``y[2F+1]`` take the history places of
``y[2F-128]`` and ``y[2F-127]``, which output ``F - 1`` still reads, so they
enter the history only after that output's pass. Processing frame 0 only
integrates: it has no FIR output, mark, read, crossfade or LMS update. With the sum of coefficient magnitudes below 2 the accumulator
cannot wrap. We call the FIR outputs ``xh[n]`` (high-gain path) and ``xl[n]``
(low-gain path) of a channel.

Look-ahead buffer
~~~~~~~~~~~~~~~~~

Each channel writes one pair a frame into its buffer ``look[c]`` (256 pairs)::

    pair[n] = { xh[n - D], xl[n] }        D = 4

so the high half is delayed by ``D`` samples before the write. Pair ``n`` is
written in processing frame ``n + 1``, and in the same frame pair ``r = n - L``
is read, where ``L`` is the effective look-ahead length. The buffer is cleared
when the datapath starts, so pairs with ``r < 0`` read as zero.

The effective settings are clamped so that the ramp always completes before
the first marked pair reaches the read side::

    L = max(LOOK_LEN, 39)
    R = 2^min(RAMP, floor(log2(L - 38)))       (L >= R + G + D, G = 34)

Clip marks and windows
~~~~~~~~~~~~~~~~~~~~~~

The FIR spreads one clipped CIC word over 64 outputs. A word in ``y[2n]`` or
``y[2n+1]`` reaches outputs ``n`` to ``n + 63``, centred near ``n + 32``, and
the delayed high half places them in pairs ``n + D`` to ``n + D + 63``. The
marks are therefore delayed by the FIR's group delay before the window is
stretched. In processing frame ``n + 1`` each channel forms up to two
windows, in pair indices:

* CIC mark, when any of ``y[2n]`` and ``y[2n+1]`` of either path clips: centre
  ``n + 32 + D``, window ``[n + 2, n + 70]``.
* Saturation mark, when ``xh[n]`` or ``xl[n]`` is saturated: centre ``n + D``,
  window ``[n - 30, n + 38]``.

Each window is ``G = 34`` pairs either side of its centre. A channel keeps one
window ``[s, e]`` with a valid flag. A new window ``[s', e']`` merges into a
valid one as ``[min(s, s'), max(e, e')]``, and opens one otherwise. Merging may
keep clean pairs between two clips on the low-gain path, which is the safe
side. ``e_last`` keeps the end of the latest window after it has retired.
The low-gain outputs ``n`` and ``n + 1`` see a clipped CIC word only through
the two outermost taps, so the CIC window does not cover them; at that level
the low-gain path is overloaded and ``tdm_ovl`` reports it.

Crossfade
~~~~~~~~~

Each channel has a blend factor ``a`` from 0 (``xh``) to 32,768 (``yhat``),
changed once a sample by ``step = 32768 / R``. At read index ``r``::

    target = valid and r >= s - R
    a      = min(a + step, 32768) if target else max(a - step, 0)
    d      = sat_28(yhat[r] - xh[r - D])
    out[r] = sat_28(xh[r - D] + ((a * d + 2^14) >>> 15))
    if valid and r >= e: valid = 0     (after the blend)

``a`` reaches 32,768 at ``r = s - 1`` and stays there through ``e``, so no
marked pair leaves on the high-gain path. After the window has passed it ramps
back, and a new window ramps from the current factor in either direction.
``yhat`` is defined below. The 28-bit result leaves at bits 31:4 of the TDM
slot, so the high-gain path's full scale sits 4 bits below the slot's.

LMS estimator
~~~~~~~~~~~~~

The LMS works at the read side on aligned pairs. Each channel keeps an 8-deep
tap register of the low halves read, ``x[0]`` being the pair just read and
``x[k]`` the one read ``k`` frames before. After an ``L`` change these are
the last reads, not ``xl[r - k]``. Weights ``W[0..8]`` are 40-bit (Q5.35, a
Q5.19 lane weight with 16 guard bits). ``w[k] = W[k] >>> 16`` is the 24-bit
lane weight, and ``w[8]`` is the offset in output units::

    acc     = sum over k = 0..7 of w[k] * x[k]               (48-bit, wraps)
    yhat[r] = sat_28(((acc + 2^18) >>> 19) + w[8])
    err     = sat_28(xh[r - D] - yhat[r])

The update runs after the blend, when ``LMS_EN`` is set, the channel is not
frozen and ``|x[0]| >= LMS_FLOOR``::

    W[k] = sat_40(W[k] + rnd(err * x[k], MU))        k = 0..7
    W[8] = sat_40(W[8] + rnd(err * 2^19, MU))
    rnd(v, m) = (v + 2^(m-1)) >>> m  for m >= 1, and v for m = 0

A channel is frozen while ``r`` lies in its window (valid and
``s <= r <= e``, taken after this frame's marks and before the window
retires) or its hold count is not 0. After the freeze decision the hold count
is set to 7 in the window and counted down outside it, so exactly 7 reads
after ``e`` are frozen and no tap holds a marked pair. A change of ``L`` also
sets the hold count of every channel to 7. The tap register shifts on every
read, with ``LMS_EN`` clear or frozen too. The start weights are ``W[4] = 10 * 2^35`` and all others 0:
a gain of 10 at the delay ``D``, which matches the nominal 20 dB and the
pair alignment.

Settings applied at a frame start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the start of processing frame ``F`` (``n = F - 1``):

1. The coefficient set select, ``MU``, ``LMS_FLOOR``, ``LMS_EN`` and
   ``CLIP_LEVEL`` take their register values.
2. A new ``L`` and ``R`` pair (from ``LOOK_LEN`` and ``RAMP``, compared after
   clamping) is applied only when every channel has ``a = 0`` and no valid
   window, and, where the new ``L`` is larger, every channel has
   ``n - L_new > e_last``. Processing frame 0 takes both from the registers
   directly. The pairs that a
   longer ``L`` brings back to the read side have then left every window, so
   no overloaded pair is sent again as clean. Otherwise the change waits.

Then the frame computes, in this order: FIR outputs ``n``, marks and windows,
the pair write, the pair read at ``r = n - L``, ``yhat``, the crossfade, the
LMS update, and the TDM words for frame ``F + 1``.

TDM words and flags
~~~~~~~~~~~~~~~~~~~

Slot ``c`` of the frame transmitted during processing frame ``F + 1`` is
``{out_c[r], 4'b0000}`` with ``r = n - L``. ``tdm_ovl[c]`` is high for that
frame when the low-gain path of channel ``c`` clipped in ``y[2n]`` or
``y[2n+1]`` or saturated in ``xl[n]``. The flag therefore leads the audio it
affects by ``L`` frames.

Start-up and resets
-------------------

After ``rst_n`` the register file holds its reset values, the soft reset
(``CTRL.SOFT_RESET``) is set and the datapath is held. The host loads
coefficients, which are granted every cycle while the datapath is held, and
then clears the soft reset. The ``hist`` and ``look`` SRAMs are then cleared
by the BIST engines' write-0 sweep (256 cycles, with two idle cycles around
each change of ``A_BIST_EN``), and processing frame 0 begins at the first
frame start after the sweep. The datapath starts with every state at 0, the
LMS start weights, ``a = 0``, no window, ``e_last`` far in the past, the hold
counts at 0, and the settings of its first frame. ``STATUS.RUNNING`` is set
from processing frame 0 on.

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - ``rst_n`` low
     - every register of the ``clk``, ``mod_clk`` and ``bclk`` domains, the
       register file, the SPI command state (a flag makes the slave ignore the
       transfer that was under way when ``rst_n`` rose). From 14 ``clk``
       cycles after ``rst_n`` falls, ``mclk`` and ``tdm_bclk`` rest high, the
       AFE pins see ``enable`` = 0 and ``reset`` = 1 and the TDM outputs are
       low. ``spi_miso`` is low from the fall on.
     - SRAM contents
   * - soft reset (``CTRL.SOFT_RESET`` = 1)
     - CIC, FIR, look-ahead, LMS and crossfade state; the TDM slots carry zero
       and ``tdm_ovl`` is low from the next frame on
     - the register file, the frame counter and dividers, TDM framing, SPI,
       SRAM contents until the next release
   * - ``spi_cs_n`` high
     - the SPI bit counter and command state, a write word cut short
     - a complete write word still crossing into ``clk``, every register

``rst_n`` asserts asynchronously at every register except the two dividers
with their phase count and synchronizer, and the boundary registers at the
pins (the AFE controls and the TDM serializer). It is released by a two-flop synchronizer in the ``clk``
domain. The ``mod_clk`` and ``bclk`` registers take that released reset,
timed as related clocks.

The dividers take no reset, so that ``rst_n`` never cuts a phase of ``mclk``
or ``tdm_bclk`` short:

* The dividers leave the run two ``clk`` cycles after the synchronizer's
  output falls, through a second two-flop synchronizer on that output. A
  pulse of ``rst_n`` between two ``clk`` edges clears the synchronizer, whose
  output stays low until the release below, so the dividers always see it.
* Out of the run, the phase count goes on until both clocks are high and
  then rests at phase 0, the ``fc = 0`` level. From phases 1 to 4 it moves to
  0 at once, from 5 to 10 it ends the ``bclk`` low phase and moves to 0, and
  from 11 to 21 it ends the ``mclk`` low phase, with a whole ``bclk`` low
  phase from 16 on. No phase is cut short, and a high phase may be stretched.
  Both clocks rest at most 13 ``clk`` cycles after ``rst_n`` falls.
* Until then the AFE controls and the TDM outputs change only on falling
  edges, as in operation. ``tdm_data`` and ``tdm_fsync`` go low from the
  first ``bclk`` falling edge, because the slots and the frame head are
  cleared, and ``tdm_ovl`` holds. One ``clk`` cycle after the latest time at
  which the clocks can come to rest, the boundary registers take their reset
  (``enable`` = 0, ``reset`` = 1, TDM outputs low). They change while both
  clocks are high, a whole low phase ahead of the next rising edge.
* The AFE samples its controls only on ``mclk`` rising, so while ``mclk``
  rests the modulators keep the controls of the last rising edge. They take
  ``reset`` = 1 at the first rising edge after the release (``fc`` = 22),
  and the register file holds it there until the host writes ``AFE_CTRL``.
* A ready flag after the synchronizer clears at the first ``clk`` edge of
  every reset and holds the released reset low until two ``clk`` cycles after
  both clocks must rest. A pulse of ``rst_n`` shorter than 13 ``clk`` cycles
  therefore lengthens the reset, up to 15 ``clk`` cycles after the fall (16
  when the dividers' synchronizer resolves a cycle late). The dividers
  re-enter the run on the same released reset that starts ``fc``, at phase 0
  and in step with it.
* A thermometer of the cycles spent out of the run (12 flops that shift in a
  1 and clear in the run) forces phase 0 at its end. That changes nothing in
  silicon and clears unknown values in simulation from any start state.

Clocking
--------

``clk`` enters on a pad on the west edge. The ``mod_clk`` and ``bclk`` dividers
are registers on the rising edge of ``clk`` (the ``mod_clk`` divider at the
inner corner of the L, the ``bclk`` divider beside the TDM pads). Each divided
clock passes a ``dre_clock_mux`` that selects ``clk`` in test mode, and the
generated clocks are defined at those mux outputs. Because ``mod_clk`` falls
on a ``clk`` rising edge, the AFE boundary registers hand their word to the
CIC over a full ``clk`` period with no exception. ``bclk`` is forwarded on the
``tdm_bclk`` pad, and every TDM output is launched on its falling edge.
``spi_sclk`` is asynchronous to ``clk``. Every crossing is a two-flop
synchronizer or held data qualified by one, bounded by ``set_max_delay`` of
one ``clk`` period.

In test mode (``test_mode`` = 1) every register runs on ``clk`` through the
clock muxes, ``mclk`` to the AFE is held low, and asynchronous resets follow
``rst_n`` directly. The two divider registers are the exception: they take
no reset and stay out of the scan chains, because their clock pins sit early
on the tree and no test port may reach a register that far from the ``clk``
mean. Four scan chains of equal length run from ``scan_in[3:0]``
to ``scan_out[3:0]``, and the scan outputs are gated by ``test_mode`` so that
the test pads stay quiet in functional mode.

Clock gating
~~~~~~~~~~~~

Registers that load in few cycles sit behind ``dre_clock_gate`` cells, one
for each group that shares a load condition. A gate's enable is the union of
every condition under which a register of its group takes a new value, so
each register holds exactly the values it would hold on ``clk``. Every group
that the soft reset clears has the clear (``dp_clear``) in its enable. The
gates added in release 1.2 are also open while ``rst_sync_n`` is low, so that
their registers take their reset values in the same cycle as before. Every
gate is open in test mode (``test_mode`` on the gate's test input), so that
scan shifts through every register.

.. list-table::
   :header-rows: 1

   * - unit
     - gate
     - registers
     - flip-flops
     - enable (besides reset)
   * - ``dre_cic``
     - ``u_ring_gate``, ``u_decimated_gate``, ``u_comb_gate``
     - integrator ring, decimated words, comb states
     - 1,752
     - ring turns, decimation, comb run, clear
   * - ``dre_lms``
     - ``g_ring[c].u_weight_gate``, ``u_tap_gate``
     - weight and tap rings of channel ``c``
     - 2,224
     - ring turns, pair arrival, clear
   * - ``dre_lms``
     - ``u_settings_gate``, ``u_lane_sum_gate``, ``u_estimate_gate``,
       ``u_operand_gate``, ``u_product_gate``, ``u_partial_gate``,
       ``u_shift_gate``, ``u_add_gate``
     - frame settings, lane sums, estimate and its limits, update operands,
       multiplier halves, shifted step, sums
     - 725
     - frame start, lane sum valid, estimate states, update states, clear
   * - ``dre_lookahead``
     - ``u_delay_gate``, ``u_pair_gate``, ``u_frame_gate``, ``u_window_gate``
     - high-gain delay, read pair, frame settings and read address, marks and
       windows
     - 832
     - shift, read return, frame start and second step, FIR done and merge,
       clear
   * - ``dre_crossfade``
     - ``u_stage_gate``, ``u_multiply_gate``, ``u_result_gate``
     - operands and sums, blend multiplier, factors and output words
     - 410
     - the sequencer states that load them, clear
   * - ``dre_fir``
     - ``u_setting_gate``, ``g_lane[l].u_round_gate``, ``u_word_gate``
     - frame settings, rounding, output words and flags
     - 288
     - frame start, lane done, rounding valid, clip hit, clear
   * - ``dre_tdm``
     - ``u_slot_gate``
     - slot words and overload flags
     - 132
     - frame start
   * - ``dre_regs``
     - ``u_setting_gate``, ``u_word_gate``
     - settings, held coefficient words, write request, read answer
     - 211
     - register write; coefficient write, commit or fetch, read
   * - ``dre_bist``
     - ``engine[s].u_engine_gate``
     - March engine and compare of SRAM ``s``
     - 224
     - BIST start, BIST or clear sweep busy, sequencer not idle

The BIST mismatch registers are the one exception to the rule above: outside
a test they no longer follow the SRAM outputs, which only a compare reads, and
a compare follows a read of the same test with the gate open.

A gate costs about the clock power of two flip-flops (7 uW for the cell on the
tree against 4.3 uW for a flip-flop's clock pin at the typical corner), so it
pays for any group of more than a few flip-flops that loads in most cycles
less than half the time. The groups above hold 16 to 792 flip-flops. The
registers left on ``clk`` are the sequencers and counters, the FIR lane and
the schedule registers that change in most cycles, the CIC input stage, the
dividers with their phase count and the synchronizers, 831 flip-flops in all.

Timing budgets
--------------

Every budget is taken at the slow corner (1.08 V, 125 C) with 5% on-chip
variation on cells and nets, 0.22 ns of setup and 50 ps of hold uncertainty.

.. list-table::
   :header-rows: 1

   * - path
     - budget and its derivation
   * - ``clk`` register to register
     - 7.398 - 0.22 = 7.18 ns less the capture setup and the scan mux
   * - SRAM read
     - 5.19 ns (256x32) or 5.32 ns (256x48) clock-to-output leaves about
       1.5 ns for wire, skew and the read register's setup, so ``A_DOUT`` goes
       straight into a register at the pins. An early SRAM clock adds to it
   * - SRAM input hold
     - up to 1.0 ns at the slow corner against about 0.45 ns of
       clock-to-output of a flop beside the pins. The SRAM clock pins come
       early by a stated offset (at most 0.5 ns, reported apart from register
       skew) and delay cells make up the rest
   * - AFE word to CIC
     - ``mod_clk`` falls on a ``clk`` rising edge, so the boundary register
       hands its word over one full period less the divider's latency
   * - AFE data and controls
     - 3.3 ns at the macro pin, half a modulator period (81.4 ns) to the
       core register on the falling edge of ``mod_clk``
   * - SPI inputs
     - launched by the master on the falling edge, valid 20 ns later, so
       5 ns before the next rising edge at 50 ns
   * - SPI ``spi_miso``
     - launched on a rising edge, sampled by the master one full period
       later, 24 ns before that edge, which leaves 26 ns for the pad and
       wire
   * - TDM outputs
     - launched on the falling edge of ``bclk``, valid 36 ns before
       ``tdm_bclk`` rises at its pad, within the 44.4 ns low phase
   * - crossings between ``spi_sclk`` and ``clk``
     - at most one ``clk`` period (7.398 ns) by ``set_max_delay``
   * - scan shift
     - 10 ns input and output delay at 40 ns
   * - every port
     - budgets count from the clock's pin edge, as the tester or the
       master sees it, not from the registers' mean clock arrival; in test
       mode ``rst_n``, ``scan_en`` and ``spi_mosi`` reach registers that see
       ``clk`` up to 2.7 ns after the pin, so each has a delay chain behind
       its pad

Power-virus workload
--------------------

The bench run ``workload`` is the power virus, and its activity gives the power
for the static IR-drop sign-off. Every path gets a full-scale two-level
modulator, 15 kHz on the high-gain paths and 18 kHz on the low-gain paths at
-3 dBFS, so every AFE input bit toggles in at least 55% of the modulator
samples while every CIC word stays below ``CLIP_LEVEL``. LMS runs with
``LMS_MU`` = 18, and the two tones are independent, so the weights keep moving.

Every 142 frames each channel gets a 96-sample burst of code -8 on its
high-gain path, which opens one clip window. That is the shortest period at
which a window has retired before the next burst is marked (L + 72 frames).
The channels are offset by a quarter period, so a crossfade starts every 35
or 36 frames, within every look-ahead window, and each channel adapts for
about 66 frames between its windows. A single channel cannot start a
crossfade in each of its own windows. ``LOOK_LEN`` = 70 is the shortest
look-ahead that allows a 32-sample ramp (``RAMP`` = 5). The SPI port is idle
during the segment.

The run must show 12 crossfade starts with no gap longer than L, at least 380
frames with a ramp, at least 360 frames in which a weight moves, and 55%
input activity, or it fails. Power is averaged from the start of the
segment (the bench prints it as ``FIGURE segment_start_ns``).

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - job
   * - ``dre_clocks``
     - frame counter, dividers, clock muxes, reset synchronizers
   * - ``dre_afe_port``
     - boundary registers on the falling edge of ``mod_clk``, AFE controls
   * - ``dre_cic``
     - integrators of all 8 paths on one shared datapath, combs
   * - ``dre_fir``
     - slot schedule, history write queue, SRAM addresses, rounding
   * - ``dre_mac_lane`` x ``LANES``
     - 24 x 24 multiply in two stages, 48-bit accumulate
   * - ``dre_lms``
     - weights, tap registers, update multiplier
   * - ``dre_lookahead``
     - pair write and read, clip marks, windows, settings at a frame start
   * - ``dre_crossfade``
     - blend factor, 28 x 16 blend
   * - ``dre_tdm``
     - slot registers, serializer, ``bclk`` output registers
   * - ``dre_spi``, ``dre_regs``
     - SPI mode 0 slave, register file, crossings
   * - ``dre_bist``
     - March C- engine at each SRAM, sequencer, clear sweep

Wrappers hold every library cell that the RTL names: ``dre_sram_256x32``,
``dre_sram_256x48``, ``dre_clock_gate`` (sg13g2_slgcp_1), ``dre_sync`` (two
flops) and ``dre_clock_mux``.

CIC datapath
~~~~~~~~~~~~

The integrators of 8 paths x 4 stages update once every 22 ``clk`` cycles.
The 8 path states rotate through one set of four 24-bit adders in a register
ring that advances on 8 of the 22 cycles, so the state loop is an adder and a
register behind a clock gate, with no mux. The combs run once a path every
704 cycles on one subtractor.

FIR and lanes
~~~~~~~~~~~~~

Channel ``c``'s two paths share history SRAM ``hist[c]`` (128 words each,
circular). The lanes run in lockstep on the same tap index, so one ``coef``
read serves all lanes, and a pass groups paths of different channels (h0 with
h1, never h0 with l0), so that no SRAM is read twice in a cycle. One free
``coef`` cycle follows every 128-tap pass, so an SPI coefficient write waits
at most 129 cycles, less than the 162 cycles of one SPI word. The four
history writes a channel a frame and the look-ahead pair write and read sit in
cycles where their SRAM is not read. The 32 LMS products of a frame also run
on the lanes, with weights and taps from ``dre_lms``.

With ``LANES`` lanes a frame needs ``1056 / LANES`` lane cycles plus one free
cycle a pass, which fits the 1,408-cycle frame for every ``LANES`` from 1 to 4.
``LANES`` is set from the first cell count (see ``runs/``).

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
     - accesses a frame
   * - ``hist0..3``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - channel ``c``, high path at words 0-127, low path at 128-255
     - 256 reads, 4 writes
   * - ``coef``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - two coefficient sets, bits 23:0
     - ``1024 / LANES`` reads, SPI writes
   * - ``look0..3``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - channel ``c`` pairs, ``xh[n - D]`` at bits 47:24, ``xl[n]`` at 23:0
     - 1 write, 1 read

The SRAM clock-to-output at the slow corner is 5.19 ns (256x32) and 5.32 ns
(256x48), so ``A_DOUT`` goes straight into a read register placed at the pins
and the next stage does the work. ``A_DLY`` is tied to 1. ``A_CLK`` and
``A_BIST_CLK`` take the same gated clock.
