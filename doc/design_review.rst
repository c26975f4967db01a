Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone, in two rounds, the changed physical plan again after the first full
pass, the clock gating and clock tree of release 1.2 in a fourth round, the
reset of the dividers and pin registers of release 1.3 in a fifth, and the
coefficient fetch of release 1.4 in a sixth. Each finding below has its failing case, its severity,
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
       four-state reset simulation in Icarus, ``make -f tb/tb.mk xcheck``:
       every register, latch and SRAM word starts unknown, then two ``rst_n``
       pulses, BIST, coefficient loads and 46 frames of data, with the TDM,
       SPI, scan and AFE control outputs known from the second ``clk`` edge
       after release (passes on the RTL of ``b8136d0``, 75,836 cycles; fails
       on a ``dre_tdm.v`` without the ``tdm_ovl`` reset)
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

Third round: look-ahead SRAMs, SRAM halo and clock tree
-------------------------------------------------------

The first full pass moved ``look1`` and ``look3`` to the core's west and east
edges, cut the rows 3 um from every SRAM and rebuilt the clock tree as a
trunk, six levels of halving and a tree below each tap. This round reviewed
those changes from the requirements and the changed physical plan alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - cover
   * - DR-24
     - The trunk ends at the centre of the sinks near the inner corner, and
       the upper branch buffers of halves that wrap the corner gather within
       250 um of the AFE's digital pins, where the grid is farthest from the
       supply pads.
     - high
     - Branch buffers that would fall on the AFE or its strips go 10 um
       outside the keep-out. Clock-buffer density beside the keep-out is held
       to that of the whole L.
     - ``flow/report_clocks.tcl`` (no buffer on the keep-out, band density at
       most twice the L's); clock-cell IR in ``flow/report_ir.tcl`` and
       ``flow/ir_report.py`` (1.5% at 1.25x). Closing run: no clock buffer
       on the keep-out, 542 against 776 buffers per mm2 (passes); clock-cell
       IR in ``runs/ir_report.rst``
   * - DR-25
     - ``look1`` and ``look3`` stand upright, so their Metal4 stripes run
       east-west. A Metal5 macro grid would run along them, or take the
       Metal5 tracks that the TDM wires need over ``look3``.
     - high
     - ``flow/pdn.tcl`` picks the upright grid (TopMetal1 straps, stacked vias)
       by orientation, and Metal5 over upright SRAMs is left to signals.
     - the flow's ``check_power_grid``; ``sram_supply`` in
       ``flow/check_floorplan.tcl`` (152 of 152 stripes of each look-ahead
       SRAM reached); signoff ``grid``, ``lvs`` and ``ir`` (pass, closing
       run)
   * - DR-26
     - The centre of a half that wraps the corner lies on the AFE, and
       legalization may move its buffer far, with wires across the strips.
     - medium
     - Such a buffer is placed 10 um outside the nearer keep-out edge
       (``flow/cts.tcl``).
     - ``flow/check_floorplan.tcl`` (no cell on the keep-out) and
       ``flow/report_clocks.tcl`` (pass, closing run)
   * - DR-27
     - Taps are balanced once, at the slow corner before routing, and drift
       apart at the fast corner and after routing and the ECO.
     - medium
     - Per-tap arrivals are reported on the final database with the flow's
       SPEF.
     - ``flow/report_clocks.tcl`` tap table, skew 0.6 ns and insertion
       3.5 ns on the final database (0.502 and 2.951 ns, release 1.1 run; 0.464
       and 2.946 ns in release 1.0); hold
       at every corner in signoff ``slack`` (passes)
   * - DR-28
     - Cuts through the lane channel and the inner corner leave one-cycle
       loops (CIC integrator, MAC accumulators) with little common clock
       path, so 5% OCV costs them setup.
     - medium
     - Setup is repaired with a 0.3 ns margin after the tree and in the ECO.
     - signoff ``slack`` setup at the slow corner in both modes (passes,
       closing run); ``make sta_ir``
   * - DR-29
     - The read ports of ``look1`` and ``look3`` lie 1,682 um apart, far from
       a central LMS, and their BIST engines far from the lane channel.
     - medium
     - Timing-driven placement places the look-ahead read logic at each
       SRAM; the paths are timed on the final database.
     - signoff ``slack`` (passes, closing run); ``flow/check_floorplan.tcl``
       (239 cells in front of ``look1``, 127 in front of ``look3``)
   * - DR-30
     - The AFE's ``mclk`` pin has no stated arrival window against the
       capture registers of its data.
     - medium
     - The AFE pin budgets in both SDCs count from the built tree's mean
       arrival, and the divided clock is brought to that mean.
     - signoff ``slack`` on the AFE pins in both modes (hold at the fast
       corner); ``runs/targets_timing.rst``
   * - DR-31
     - The SRAM clock pins come 0.35 ns early, and the skew figure does not
       say whether it counts them.
     - low
     - Skew is taken over the registers; SRAM clock pins are reported
       apart with their offset, which must lie from 0 to 0.5 ns.
     - ``flow/report_clocks.tcl`` SRAM offset table (0.306 to 0.416 ns,
       closing run)
   * - DR-32
     - The first trunk buffer sits in front of ``hist1``'s pins, and the pad
       net crosses ``hist1``.
     - low
     - Accepted. The pad net is one buffer long and the pin front keeps its
       30 um of logic.
     - ``flow/check_floorplan.tcl`` ``sram_front``; signoff ``clocks``
   * - DR-33
     - Figures in the changed text did not follow from the macro table (the
       free width between the look-ahead pin edges, whole-site halo).
     - low
     - Corrected in ``doc/physical.rst``.
     - this review

Fourth round: clock gating and leaf sizing
------------------------------------------

Release 1.2 gates about 2,200 more flip-flops and sizes the clock tree's leaf
buffers to their loads (``doc/plan.rst``, "Clock gating"; ``doc/physical.rst``,
"Clock tree"). It is an RTL change after freeze, and its reason is the clock
power record of release 1.1 (``runs/clock_power.rst``). The changed plan was
reviewed from the requirements and the two plan sections alone. The reviewer
also read the existing gates of the CIC, LMS rings and look-ahead as new;
those findings are answered for them as they stand since release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - cover
   * - CG-01
     - A soft reset in mid-traffic leaves the CIC ring, decimated words and
       comb states behind closed gates, so the first words after it differ
       from the model.
     - high
     - None needed in the RTL: the three CIC gates carry ``dp_clear`` in
       their enables since release 1.0. The plan's table lacked the term and
       now states the rule for every group that the soft reset clears.
     - bench ``test=reset_soft`` (soft reset in traffic, bit-exact against
       the model; passes on RTL, and in signoff ``gatesim`` on both
       netlists)
   * - CG-02
     - The look-ahead read registers of four SRAMs sit behind one gate, so
       their clock and the SRAM clock split high in the tree and the read
       paths lose their margin to on-chip variation.
     - high
     - The split is timed, not assumed: every SRAM read path is a register
       path in the timing run, with the SRAM offset set at placement. The
       read gates are those of release 1.0 and 1.1.
     - signoff ``slack`` at every corner in both modes, and ``make sta_ir``
       at the power-virus drop (release 1.2 run)
   * - CG-03
     - An enable from deep logic reaches its gate's latch after the gate's
       early clock edge.
     - medium
     - Enables are register outputs or shallow decodes of registers (the
       gating table), and the timer checks every gate as a clock gating
       check.
     - signoff ``slack`` (its gating items) and ``constrained`` (no
       unconstrained gate pin), release 1.2 run
   * - CG-04
     - An enable misses one load condition, and a register keeps a stale
       value that shows at the outputs late or never.
     - medium
     - Each gated register must take the same value in every cycle as on
       ``clk``.
     - ``make gating_compare``: every variable of the chip against release
       1.1 over all twelve bench runs, only the BIST mismatch registers
       allowed to differ (passes); ``make gating_fault``: a lost clear term
       that the bench passes is reported (fails, as it must)
   * - CG-05
     - The BIST engine gate closes before the compare of the last word read,
       so a stuck bit in the last word passes.
     - medium
     - The gate stays open while the sequencer is not idle, and the
       sequencer spends three cycles in its tail and close states after the
       last read, longer than the compare pipeline.
     - ``make gating_compare`` (``fail`` and ``done`` registers equal to
       release 1.1 in ``test=bist``); ``make bist_final`` (planted
       ``look2`` cell reported on the final netlist)
   * - CG-06
     - With the gates open in test mode, scan capture never observes an
       enable; a stuck-at fault on an enable goes untested.
     - medium
     - Not fixed. Driving the gates' test input from ``scan_en`` would let
       capture follow the enables, but it is an RTL and constraint change
       that this release does not make. Listed as a weakness.
     - none; the scan shift simulation covers shift only
   * - CG-07
     - ``sg13g2_slgcp_1`` drives a ``buf_16`` subtree root and its output
       slew moves with placement.
     - low
     - The gate output is a clock net that the Liberty slew limits and the
       balancing measure; the registers' clock-pin slew is the judged
       figure.
     - signoff ``electrical`` and ``clocks`` (release 1.2 run)
   * - CG-08
     - Balancing to means while the limits bind the extremes; sizing the
       leaves after the tree builder makes leaf delay depend on load.
     - low
     - The tree builder now places the leaf buffer itself
       (``CTS_SINK_BUFFER``) and balances with it, the sizing only raises
       drivers over the goal, and nothing hangs on a sized leaf net.
     - ``flow/report_clocks.tcl`` skew and insertion on the final database
       (release 1.2 run)

Fifth round: reset at the ports
-------------------------------

Release 1.2 set both dividers high and cleared the AFE controls and the TDM
outputs the moment ``rst_n`` fell, so an assertion in a low phase gave the
AFE and the TDM receiver a runt rising edge with their inputs changing on it,
and ``spi_miso`` could stay high with ``spi_cs_n`` high while ``rst_n`` was
low. Release 1.3 changes the reset plan (``doc/plan.rst``, "Start-up and
resets") and the RTL after freeze for it. The reason is the failing
testbench case below (PR-01, PR-02). The changed plan sections were then
reviewed from the requirements and the plan alone (RP-01 to RP-06).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - cover
   * - PR-01
     - ``rst_n`` falls 57.6 ns after ``mclk`` fell (release 1.2): ``mclk``
       rises at once and ``enable`` and ``reset`` change at that edge. In
       bit 0 of a frame ``tdm_bclk`` rises and ``tdm_fsync`` falls with it.
     - high
     - Dividers with a phase count of their own and no reset. They finish
       the low phase under way and rest high, and the boundary registers
       take a reset that asserts only at rest.
     - bench ``test=reset_pin``: port monitors on every run and 15 port
       resets in every phase. It fails on the release 1.2 RTL (``mclk`` low
       phase cut to 58.6 ns) and passes on commit ``cbc269d``
   * - PR-02
     - A read of ``ID`` cut by ``rst_n`` after edge 20, ``spi_cs_n`` raised
       while ``rst_n`` is low: ``spi_miso`` stays 1 until ``rst_n`` rises.
       A transfer cut while ``rst_n`` is low also left its state to the
       next one, which was then ignored.
     - high
     - ``spi_cs_n`` high holds the transfer reset with ``rst_n`` low too,
       and ``spi_miso`` is gated by the ignore flag.
     - bench ``test=reset_pin`` (three cut reads, a read after a transfer
       cut in reset, ``spi_miso`` monitored at every ``clk`` edge); passes
       on commit ``cbc269d``
   * - RP-01
     - A pulse of ``rst_n`` between two ``clk`` edges resets the core, but a
       divider synchronizer on the pin would never see it, and the
       dividers would run out of step with ``fc``.
     - high
     - None needed in the RTL: the divider synchronizer takes the output of
       the reset synchronizer, which the pulse clears and which stays low
       until the release. The plan now says so.
     - bench ``test=reset_pin`` (3 ns and 30 ns pulses; the framing checks
       then find ``mclk`` and ``tdm_bclk`` in step with the frame)
   * - RP-02
     - Two synchronizers taking the rise of ``rst_n`` one edge apart start
       ``fc`` and the dividers one cycle apart.
     - high
     - None needed in the RTL: the dividers re-enter the run on the output
       of the same synchronizer that starts ``fc``. The plan now says so.
     - bench framing checks after every port reset; signoff ``crossings``
       (release 1.3 run)
   * - RP-03
     - With ``mclk`` resting high, the modulators keep the controls of the
       last rising edge before the reset and take ``reset`` only at
       ``fc`` = 22 after the release.
     - medium
     - Not changed; stated in the plan. Resting only after one more
       ``mclk`` period would make every pulse shorter than about 35
       ``clk`` cycles lengthen the reset, and the register file holds
       ``reset`` = 1 until the host writes ``AFE_CTRL`` anyway.
     - none needed; the datapath is held by the soft reset until then
   * - RP-04
     - A count that clears only in the run starts unknown in a four-state
       simulation with ``rst_n`` low from time 0 and never clears.
     - medium
     - None needed in the RTL: the count is a thermometer that shifts in
       ones out of the run. The plan now says so.
     - ``make xcheck`` (passes on commit ``cbc269d``); signoff ``gatesim``
       from random starts (release 1.3 run)
   * - RP-05
     - From phase 12, finishing the ``mclk`` low phase gives ``bclk`` a new
       low phase, against the plan's "no new low phase begins".
     - low
     - The plan's sentence was wrong and now gives each case. Every phase
       is whole, and the bit launched then is 0.
     - bench port monitors (phase lengths, TDM setup at every rising edge)
   * - RP-06
     - The pins in the first cycles after ``rst_n`` falls are not stated,
       and the reset table says the TDM outputs are low at once.
     - low
     - The reset table and the plan now give the window (14 ``clk`` cycles)
       and what the TDM pins carry in it.
     - bench port monitors

Sixth round: coefficient fetch
------------------------------

A ``COEF_DATA`` read could return the ``ID`` value instead of the word at
``COEF_ADDR`` when the host wrote ``COEF_ADDR`` shortly after a
``COEF_DATA`` write, with the 400 ns gap that the interface gave up to
release 1.2.
Release 1.4 changes the RTL after freeze for it (``dre_regs``, ``dre_fir``,
``dre_core``). The reason is the failing testbench case below (CF-01). The
changed fetch was then reviewed from the interface alone (CF-02, CF-03).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - cover
   * - CF-01
     - One MAC lane, datapath running, set 1 inactive. A ``COEF_DATA``
       write moves ``COEF_ADDR`` on at its write slot, and the fetch of the
       next word waits for a free ``coef`` cycle. ``COEF_ADDR`` is written
       50 ns later and read 400 ns after that. The waiting fetch kept its
       request and took the next free cycle, and the fetch of the new
       address waited for the one after: the word came up to 262 cycles
       after the change, and the read returned ``ID``.
     - high
     - ``dre_fir`` returns ``coef_rd_grant``. ``dre_regs`` withdraws a
       request that has no grant when ``COEF_ADDR`` changes, and discards
       the word of one granted before. The interface gives 135 cycles
       (1 us) again, 400 ns after a ``COEF_ADDR`` write and 1.25 us after a
       ``COEF_DATA`` write.
     - ``make coef_timing`` at those gaps, case ``stale`` (this sequence at
       every phase of the frame) and ``pair``: 89 and 436 misses on the
       release 1.3 RTL, none on commit ``756360e``
       (``runs/coef_timing.rst``)
   * - CF-02
     - The same wait after the ``COEF_ADDR`` increments of a burst read
       and of the write slot.
     - high
     - The same mend: every change of ``COEF_ADDR`` withdraws or discards
       the fetch under way.
     - ``make coef_timing`` cases ``pair`` (a write slot) and ``burst`` (a
       three-word read, then ``COEF_ADDR``); at 20 MHz the ``burst`` case
       never finds a fetch waiting, so it shows the rule and not the mend
   * - CF-03
     - A fetch granted just before the change holds the ``coef`` read
       pipeline for four more cycles, which could push the new fetch past
       the end of a run of free cycles.
     - low
     - None needed: it needs two changes of ``COEF_ADDR`` within five
       cycles. Transfers and the words of a burst reach ``clk`` at least
       24 ``spi_sclk`` periods (162 cycles) apart, and a word's write slot
       comes at most 129 cycles after it arrives, so changes are at least
       33 cycles apart. While the FIR passes run, free cycles are single,
       so the held pipeline costs nothing there.
     - ``make coef_timing``: no case stored a word later than 135 cycles
       after its address change (``stale`` discarded a granted fetch in
       28 trials)

Mutant survivors
----------------

Signoff's ``mutants`` check on commit ``f59ae4f`` caught 27 of the 30
mutants of its first draw (26 needed) and 16 of the 20 control mutants (14
needed). No pin can show any of the three survivors of the first draw, for
the reasons below, so no bench run was added for them. The four control
survivors (98, 103, 105 and 107) have no written reason yet.

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - mutant
     - change
     - why no pin shows it
   * - 13
     - ``look_addr[6]`` inverted at ``A_ADDR`` of ``look0``
     - Reads and writes of the functional port pass through the same inverted
       bit, so a word only moves to another address. The BIST port has its
       own address pins. Every release of the soft reset, which a BIST run
       also holds, starts a clear sweep that leaves all 256 words at zero
       before the datapath runs.
   * - 15
     - ``bist_en`` inverted in the ``hist0`` clock gate enable
       (``men | bist_men | bist_en``)
     - The gated clock then runs in idle functional cycles and stops in idle
       BIST cycles. ``A_MEN`` and ``A_BIST_MEN`` are low in both, so the
       macro does nothing on those edges.
   * - 27
     - bit 0 of the ``MULTIPLY`` constant inverted in the case match that
       holds the crossfade ``channel`` counter
     - ``channel`` advances in every ``MULTIPLY`` cycle and is back to its
       entry value when it is next read (proof below).

Mutant 27 turns the match for ``MULTIPLY`` (4) in the logic of ``channel``
into a match for ``ROUND_LOW`` (5), which already has an item of its own, so
in ``MULTIPLY`` the counter takes the default branch (``channel + 1``).
``MULTIPLY`` is entered only from ``PREPARE_HIGH``, which clears
``step_count`` and ``step_high``, and it lasts exactly 32 cycles, a multiple
of four. A reset or ``dp_clear`` clears ``channel`` in both designs.
``channel`` is read only in ``SELECT`` (the target, factor, high-gain and
estimate selects) and in ``WRITE`` (the ``result`` and ``factor`` index and
the exit after channel 3), and ``blend_out`` and ``blend_idle`` come from
``result`` and ``factor`` alone.

We proved the counter part with ``make -f tb/mutant_proof.mk mutant_proof``.
It adds ``channel <= channel + 2'd1`` to the ``MULTIPLY`` item of a renamed
copy of ``dre_crossfade.v``, which is the mutant at the source level, and
``tb/mutant_channel_miter.v`` requires that ``state`` agrees with the RTL in
every cycle and ``channel`` wherever it is read, from reset under any
inputs. ABC's PDR engine proves it in 0.5 s with an inductive invariant of
65 clauses on the RTL of ``b8136d0``. The same increment in ``PREPARE_LOW``
(``mutant_proof_fault``) gives a counterexample at frame 40. The rest
follows from the RTL, because every other register has the same logic in
both copies, and those that read ``channel`` do so only in these two states.
With mutant 27 on (``+signoff_mutant=27``), all twelve bench runs pass in
signoff's mutant build, as the check found.

Release 1.2
~~~~~~~~~~~

On the gated RTL (``make function``, commit ``259e1e7`` and after, same
draw) the check caught 26 of 30 (26 needed) and 17 of 20 control mutants
(14 needed), so it passes with no margin on the first draw. Survivors 13 and
15 are those above, and 29 is mutant 27 above under a new number (``make
mutant_proof`` still proves it on the gated crossfade). Two are new:

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - mutant
     - change
     - why it survives
   * - 21
     - ``state[2]`` inverted in ``state > ADD_HIGH``, the enable of the
       crossfade result gate
     - No pin can show it. Of the codes that the sequencer reaches (0 to 9),
       the flip changes the compare only in ``ADD_HIGH`` (8 becomes 12), so
       the gate also opens there. The result registers keep their own
       condition, ``state > ADD_HIGH`` in their always block, and hold in
       that cycle. It is an extra opening that nothing uses, which signoff's
       proof did not decide in its time.
   * - 109 (control)
     - ``bist_start | bist_busy | clear_busy`` inverted in the BIST engine
       gate enable
     - A test gap that the locked bench leaves. The engine gates then close
       in the cycle of a BIST start, so the results of an earlier test are
       not cleared. The bench runs BIST once from reset, when the results are
       already clear, so no run sees it. A second BIST run after a failing
       one would; the bench is held fixed, so the survivor is listed here and
       in the release record, and the check passes without it.


Release 1.4
~~~~~~~~~~~

On the RTL with the coefficient fetch mend (``make function``, commit
``756360e``) the check caught 26 of 30 (26 needed) and 18 of 20 control
mutants (14 needed). The survivors of the first draw are 14, 15, 21 and 29,
the mutants 13, 15, 21 and 29 above under the numbers of release 1.3. The
control draw changed with the RTL, and two of it survive:

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - mutant
     - change
     - why it survives
   * - 100 (control)
     - ``coef_wr_done`` in ``dre_fir`` never reset
     - No pin can show it in a two-state run. The register takes
       ``write_take`` at every ``clk`` edge, and ``write_take`` is 0 while
       the reset holds ``coef_wr_req`` low, so it is 0 from the first edge
       of the reset on, as with the reset.
   * - 109 (control)
     - ``next_wanted`` in ``dre_regs`` held at 1 after a transfer that is
       not a ``COEF_DATA`` read
     - No run of the locked bench shows it, and with the documented gaps
       no pin can. The port then also fetches the word after ``COEF_ADDR``
       ahead outside a burst read. That fetch only takes a ``coef`` cycle
       that no write or other fetch claims, a change of ``COEF_ADDR``
       withdraws or discards it, and its word is used only by a burst
       read's commit, which would have fetched the same word. A discarded
       one holds the read pipeline for up to four cycles (CF-03), so the
       new word can come a few cycles after the 135 of the rule, still
       more than ten cycles before a read 400 ns later loads it.

Saturation mark
~~~~~~~~~~~~~~~

A mutant that opens the saturation window of ``dre_lookahead`` only when both
gain paths saturate in the FIR rounding (``sat_mark[c] = fir_sat[c] &
fir_sat[c + 4]`` in place of ``|``) passes twelve of the thirteen bench runs.
In those twelve a path saturates only after its CIC words have crossed
``CLIP_LEVEL``, and the window of that CIC mark covers the saturation window,
so the model with the same change gives the same expected words.

Bench ``test=sat_one_path`` shows it. It sets ``CLIP_LEVEL`` to 0xFFFFFF,
above the largest CIC magnitude (0x800000), so no CIC mark is made, and holds
code -8 for ten frames on the high path of channel 0, the low path of channel
1 and, 70 frames later, the high path of channel 3, with both paths of
channel 2 as the control. The case requires no clipped CIC word and at least
eight frames in which one path of a channel saturates alone
(``one_path_sat_frames``, 11 in the run). It passes on the RTL and fails on
the mutant from model frame 105 on, in slots 0 and 1 (``expected 0107a970,
got 0107b580`` first); the other twelve runs still pass on the mutant. ``make
sat_mark_mutant`` builds the mutated copy under ``build/tb/sat_mark`` and
requires both results, and ``make sat_mark_mutant_fault`` expects it to report
the mutant as a survivor of ``test=clip_tones``.
