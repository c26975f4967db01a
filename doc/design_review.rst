Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone, in two rounds. Each finding below has its failing case, its severity,
the fix now in the specification, and the test or run that covers it. The
last column says whether that test or run exists and passes; a figure in it
names the run that gave it.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - cover
   * - DR-01
     - Input 6 dB over the high path's clip: ``xh`` sits at 2^23 - 1 while
       ``yhat`` is about 2^24, and at the low path's full scale about
       10 x 2^23. A 24 x 16 blend saturates or wraps in every crossfade.
     - high
     - Blend ``xh + a (yhat - xh)`` on a 28 x 16 multiplier, result at slot
       bits 31:4.
     - bench ``test=clip_tones``: tones 6 dB and 18 dB over the clip,
       checked against the model (passes)
   * - DR-02
     - The LMS fits ``yhat[n]`` to ``xh[n - D]``, but the buffer stored
       ``{xh[n], xl[n]}``. At ``a = 0.5`` a 12 kHz component cancels.
     - high
     - Store ``{xh[n - D], xl[n]}`` and run the LMS at the read side with an
       8-deep tap register.
     - bench ``test=crossfade_12k``: 12 kHz tone through a crossfade
       (passes)
   * - DR-03
     - A threshold on the FIR output fires about 32 samples after the
       contaminated samples start, so with ``L = R = 32`` they leave nearly
       unblended and the LMS adapts on them.
     - high
     - Decide from the CIC output or a saturated FIR output, stretch by
       ``G = 34``, clamp ``R`` so that ``L >= R + G + D``, freeze the LMS in
       the window, ramp back after it.
     - bench ``test=burst_l39``: one clipped CIC word at ``L = 39``,
       ``R = 1`` (passes)
   * - DR-04
     - An SPI burst brings a word every 162 cycles while the lanes read
       ``coef`` on 512 consecutive cycles, so three of four words are lost
       without a sign.
     - high
     - One free ``coef`` cycle after every 128-tap pass, a write waits at
       most 129 cycles.
     - bench ``test=coef_burst``: 128-word burst at 20 MHz during
       filtering, read back, set switch (passes)
   * - DR-05
     - Q5.19 weights updated by a plain shift get 0 or -1 with equal odds in
       quiet audio, and the gain drifts about 7% a second.
     - medium
     - 16 guard bits, a rounded update, adaptation only above
       ``LMS_FLOOR``.
     - bench ``test=quiet_lms``: -40 dBFS passage then a clip, all 36
       weights read back equal to the model's (passes)
   * - DR-06
     - ``spi_sclk`` is idle between transfers, so a synchronized SPI reset
       loses the first two bits after ``rst_n``.
     - high
     - Bit counter and command state reset by ``spi_cs_n`` high; a flag set
       by ``rst_n`` ignores a transfer under way; the held word stays outside
       the ``spi_cs_n`` reset.
     - bench ``test=reset_pin``: write in the first transfer after
       ``rst_n``, ``rst_n`` pulsed mid-burst (passes)
   * - DR-07
     - After ``rst_n`` the SRAMs hold unknown data, so the accumulators, the
       flags and the weights go unknown.
     - high
     - Soft reset held after ``rst_n``, coefficients granted every cycle
       while held, a write-0 sweep of ``hist`` and ``look`` on release, start
       weights, coefficients reloaded after BIST.
     - bench ``test=reset_pin`` and ``test=reset_soft`` (pass); the
       four-state reset simulation (not written yet)
   * - DR-08
     - ``L`` cut with a clip armed, a set select flipped inside a read run,
       or ``L`` written before ``R`` breaks clip protection for a sample.
     - medium
     - Settings sampled at a frame start, ``L`` and ``R`` applied together
       only while the crossfade is idle, ``R`` clamped in hardware.
     - bench ``test=settings`` and ``test=coef_burst`` (pass)
   * - DR-09
     - Code -8 held gives -2^23 from the CIC, the FIR overshoots, and
       rounding wraps to a full-scale click of the wrong sign.
     - medium
     - Saturate after rounding to +-(2^23 - 1) and count saturation as a
       clip.
     - bench ``test=step_neg``: step into code -8 (passes)
   * - DR-10
     - A BIST start with the soft reset can put the first write-0 in the
       cycle next to a change of ``A_BIST_EN``, which the SRAM forbids and no
       timing check sees.
     - low
     - Two idle cycles either side, and an assertion in the SRAM wrapper.
     - the wrapper's assertion in every bench run; bench ``test=bist``
       (passes)
   * - DR-11
     - With the ``mod_clk`` divider on the falling edge, the AFE word reaches
       the CIC in half a ``clk`` period, about 0.4 ns short.
     - high
     - Dividers on the rising edge, a full period with no exception.
     - signoff ``slack`` item ``setup/func/slow_1p08V_125C`` on the routed
       chip (``runs/signoff.rst``)
   * - DR-12
     - Between hist columns 260 um apart the lanes and five BIST engines
       need about 81% local density.
     - medium
     - Hist columns against the arm's long edges, a 522 um channel, ``coef``
       under it.
     - global routing without overflow and detailed routing with no
       violation (``runs/route_trial1.rst``, ``runs/signoff.rst``)
   * - DR-13
     - Two 256x48 macros make a 1,233 um row, and a 2,460 um die leaves 10 um
       for a 16.5 um ring.
     - medium
     - Rows span x = 450 to 1,680 um, first trials at a 2,520 um die.
     - the trial floorplan, held by ``flow/check_floorplan.tcl`` in CI; the
       outline was later fixed at a 2,640 um die (``physical.rst``)
   * - DR-14
     - Upright hist macros have horizontal Metal4 supply stripes, parallel to
       Metal5 straps, so no via forms.
     - medium
     - TopMetal1 straps with stacked vias over the hist macros, Metal5 only
       over ``coef`` and ``look``.
     - the flow's supply check and signoff's ``grid`` and ``macros`` checks
       (``runs/signoff.rst``)
   * - DR-15
     - SRAM input hold at the slow corner is up to 1.0 ns against about
       0.45 ns of clock-to-output, so about 900 inputs are short.
     - medium
     - SRAM clock pins early by a stated offset, delay cells for the rest.
     - signoff ``slack`` hold items at both corners, and the SRAM clock
       offsets of ``flow/report_clocks.tcl`` (``runs/signoff.rst``)
   * - DR-16
     - The 256x48 macro's clock-to-output is 5.32 ns, not 5.19 ns.
     - low
     - Budget corrected.
     - signoff ``slack`` item ``setup/func/slow_1p08V_125C``, which times
       the look-ahead read path with the 5.32 ns view (``runs/signoff.rst``)
   * - DR-17
     - 10 pF exceeds the output pads' Liberty limit.
     - low
     - The pads' outside pins are listed as macro pins, held to their tables'
       range.
     - signoff ``electrical`` with the twelve pad pins under
       ``[[timing.macro_pin]]`` (``runs/signoff.rst``)
   * - DR-18
     - The rising-edge MISO launch gives the master about 2 ns of hold at the
       fast corner.
     - low
     - ``interface.rst`` states the earliest change.
     - the port's hold item at the fast corner

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - cover
   * - DR-19
     - A clipped CIC word contaminates FIR outputs ``n`` to ``n + 63``, but a
       window of 34 samples each side of the decision ends at ``n + 34``, so
       33 overloaded pairs leave on the high-gain path and the LMS adapts on
       them.
     - high
     - CIC marks are centred at ``n + 32 + D`` and saturation marks at
       ``n + D`` before the stretch, windows in pair indices.
     - bench ``test=burst_l39`` and ``test=clip_tones`` (pass); model
       self-test of the window
   * - DR-20
     - The core ring closes around the AFE between the macro and its 20 pads,
       so every analog wire crosses core supply metal and a digital current
       loop encircles the modulators.
     - medium
     - The ring is open: it ends where the strips meet the south and east
       core edges, with no core supply metal between the AFE and its pads.
     - ``flow/check_floorplan.tcl``
   * - DR-21
     - Start weights ``w3 = w4 = 5`` are a delay of 3.5 samples, 2 dB low and
       37 degrees early at 20 kHz, and a 1 kHz tone never corrects it.
     - medium
     - Start with ``w4 = 10`` and all others 0.
     - bench ``test=lms_20k``: adapt at 1 kHz, crossfade at 20 kHz
       (passes)
   * - DR-22
     - ``L`` raised from 64 to 256 after a clip replays the retired window's
       overloaded pairs at blend factor 0.
     - medium
     - A longer ``L`` applies only when ``n - L_new > e_last`` on every
       channel.
     - bench ``test=settings`` (passes); model self-test
   * - DR-23
     - In scan capture (``test_mode`` = 1, ``scan_en`` = 0) no mode checks
       hold between registers that the clock muxes put on ``clk`` from
       different trees.
     - medium
     - The shift-mode SDC leaves ``scan_en`` free, so shift and capture paths
       both get setup and hold on ``clk`` at 40 ns; asynchronous-crossing
       exceptions stay in ``func`` only.
     - ``constraints/shift.sdc`` and sign-off timing in ``shift``
