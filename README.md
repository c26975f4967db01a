# Texel-DRE decimator chip

`dre_chip` is the digital back end of a four-channel studio recording ADC in
IHP SG13G2. Each channel has a high-gain and a low-gain delta-sigma modulator
in the analog front end (`dre_afe`, a black box in the south-east corner).
The chip decimates all eight 4-bit streams with a shared CIC and a 128-tap FIR
on lockstep MAC lanes to 96 kHz, matches the low-gain path to the high-gain
path with an LMS estimator, and crossfades to it ahead of high-gain clipping
through look-ahead buffers. Four 32-bit samples leave every frame on a TDM
port; an SPI port reaches the registers, and a memory BIST covers the nine
SRAMs. The main clock is 135.168 MHz. The chip is one flat sign-off level
with its pad ring.

<img src="runs/routed_final.png" alt="routed chip" width="360">

The specification is `doc/plan.rst` (datapath, timeline, resets, clocking,
timing budgets, power-virus workload), with `doc/interface.rst` (pins,
registers, SPI and TDM), `doc/physical.rst` (floorplan, pads, power grid,
clock tree, finished GDS), `doc/ir_timing.rst` (timing at the power-virus
drop), `doc/integration.rst` (for chip integration) and
`doc/design_review.rst` (review findings and what covers them). Run records
are in `runs/`; the release runs are in `runs/closure.rst`.

## Targets

Release 1.5 gives **SIGNOFF OPEN** on the pending bond-pad row of `routing`
only, whose reason starts with `tool:`; the other 29 checks pass, so the
design is not signed off by the letter of the command (only SIGNOFF PASS
is), and that one row stands open for the reason given under "Open items".

Release 1.5 is commit `fadb776`. Its database was built by `make all` in a
checkout with an empty `build/` (synthesis through routing with the flow
files of `12af651`, the ECO with those of `7df2924`, which differ only in how
the ECO joins a diode to a dont-touch net), then `signoff run --record`
wrote `runs/signoff.csv` (`fadb776`, 434 s), and the sign-off stage of `make
signoff` ran at `fadb776` (5,128 s, `drc` the longest) with `make
bist_final`, `make antenna_strict` and `make drc_recommended` beside it and
the own reports after it (`runs/closure.rst`, "Release 1.5: the release
run"). Every own report passed (`report_ir`, `sta_ir`,
`report_clocks_final`, `scan_sim_final`, `ir_report`, `unit_power`,
`check_views` 14 of 14, `report_targets`, `gating_compare` 13 of 13, the
clock power, `antenna_strict` and the fault targets), and so did `make
bist_final`; `drc_recommended` is under "Known issues". Every figure below
comes from that run unless the row says otherwise. RTL freeze was declared
at `b8136d0`; releases 1.2, 1.3 and 1.4 change the RTL after it with the
reasons and reviews in `doc/design_review.rst` ("Fourth round", "Fifth
round", "Sixth round"), and release 1.5 has release 1.4's RTL. The outline
is fixed: die 2,640 um square, core 360 to 2,280 um, AFE at (1,280, 360) to
(2,280, 1,360). Setup is taken at the slow corner and hold at the fast one
unless stated.

| target | specification | measured | run |
|---|---|---|---|
| power, power-virus workload | at most 36.0 mW at the typical corner (the project's goal, aim 30 mW) | 25.19 mW (release 1.4: 25.09, release 1.1: 51.82 mW); clock 10.00 mW in sign-off's split | signoff `power`; `make unit_power` gives 25.47 / 20.61 / 31.81 mW at typical / slow / fast |
| frame throughput | at most 1,408 clk cycles a frame | 1,408 | signoff `bench`, `test=workload` |
| cells | about 31,000 (ceiling 62,000) | 31,609 logic cells (34,708 synthesized, buffers and ties included); 7,788 registers | signoff `size` |
| die area | at most 6,969,600 um2 (fixed at freeze) | 6,969,600 um2 | signoff figures |
| utilization of the L | 53% | 52.8% on the final database (843,215 um2 of cells, 2,633 antenna diodes among them, and 530,842 um2 of SRAMs in 2,600,998 um2); 49.8% at placement | `make util_l` (run beside the sign-off stage) |
| setup, slow corner (WNS) | not negative | `func` +0.428 ns; `shift` +0.981 ns; signoff `slack` 42 of 42 | signoff `slack` |
| setup, typical and fast | not negative | `func` +2.610 / +3.363 ns, `shift` +4.374 / +6.141 ns | signoff `slack` |
| hold, slow / typical / fast | not negative | `func` +0.201 / +0.134 / +0.069 ns, `shift` the same | signoff `slack` |
| timing at the power-virus IR drop | not negative | pass: `func` setup +0.261 ns (late cell derate x1.0218), hold +0.061 ns (x1.0172); `shift` setup +0.798 ns, hold +0.061 ns (release 1.4: +0.263 / +0.062 ns) | `make sta_ir` |
| slew, capacitance, fanout | Liberty and SDC limits | 19 of 19 limit items pass at every corner | signoff `electrical` |
| clocks | skew, latency, clock-pin slew 150 ps | 19 of 19; own report at the slow corner: `clk` skew 0.473 ns (limit 0.6, aim 0.5; release 1.4: 0.422) and insertion 2.845 ns, 11 to 17 stages, SRAM clock pins 0.180 to 0.438 ns early (limit 0.5), 2,278 clock buffers, none on the keep-out | signoff `clocks`; `make report_clocks_final` |
| static IR drop | 2% at 1.25x, 1.5% at clock cells | signoff `ir` 2 of 2; VDD 0.232% (2.78 mV) at 1x and 0.290% at 1.25x (south end of the west arm), VSS 0.231% (2.77 mV) and 0.289% (inner corner); clock cells (2,386) 0.290% and 0.289%; the planted clock-cell drop fails as it must | signoff `ir`; `make report_ir` |
| antenna | no violation | pass; with a diode or driver counted only from the metal level that joins it, 0 markers (2,520 s) | signoff `antenna`; `make antenna_strict` (`runs/antenna_strict.rst`) |
| LVS | clean | 28 of 28 | signoff `lvs` |
| DRC with density, seal ring and fill | clean | pass: 0 markers outside the black boxes, density included (5,128 s; the kit's 947 bond-pad markers not counted); the kit's recommended rules under "Known issues" | signoff `drc`; `make drc_recommended` |
| routing | Metal2 to Metal5, clean | 5 of 6: the 43 bond-pad ports on TopMetal2 (the `tool:` row); 0 router violations; 2.488 m of wire | signoff `routing` |
| crossings, structure, equivalence | listed schemes; no loop or undriven net; netlist equals RTL | 10 of 10; 6 of 6; `equiv` 6 of 6, `rtl` 6 of 6 | signoff |
| scan | four equal chains | chains of 1,944, 1,944, 1,943 and 1,943 flops; shift simulation passes on the final database (1,960 bits each) | `make check_floorplan`, `make scan_sim_final` |
| memory BIST on the final netlist | nine SRAMs pass, a planted cell is reported | pass: nine SRAMs pass on `6_final.v`, `look2` word 77 bit 40 stuck at 0 is reported | `make bist_final` (run beside the sign-off stage) |
| bench, gatesim, coverage, mutants | every run passes; 90% lines and branches; 85% of 30, 70% of 20 control | 16 of 16; 24 of 24; 98.84% lines, 95.40% branches; 26 of 30 and 18 of 20; `make sat_mark_mutant` kills the saturation mark mutant (`|` to `&`) with `test=sat_one_path` | signoff `bench`, `gatesim`, `coverage`, `mutants` |
| four-state reset check | no control output unknown after reset | pass (75,836 cycles, commit `756360e`) | `make -f tb/tb.mk xcheck` |
| reset at the ports | no phase of `mclk` or `tdm_bclk` cut short; AFE controls and TDM outputs meet setup at every rising edge; `spi_miso` 0 in reset | pass on every bench run, 15 port resets in `test=reset_pin` (fails on the release 1.2 RTL) | `make bench`, `runs/reset_ports.rst` |
| COEF_DATA fetch | the word ready within 1 us of a `COEF_ADDR` change; 400 ns and 1.25 us host gaps | pass: 7,040 trials at those gaps, 0 misses, at most 135 cycles after the change (fails on the release 1.3 RTL with 525 misses) | `make coef_timing`, `make coef_timing_fault`, `runs/coef_timing.rst` |
| gated registers | the same values as without the gates | pass: 13 of 13 bench runs equal to release 1.1's RTL with the reset and fetch mends, BIST mismatch registers aside; the planted fault fails | `make gating_compare`, `make gating_fault` |

## Release 1.5

Release 1.5 is commit `fadb776` (`runs/closure.rst`, "Release 1.5: the
release run"). It has release 1.4's RTL and changes the layout:

- An `sg13g2_antennanp` diode lies beside every signal input of an SRAM,
  `dre_afe` or IO cell and beside every standard-cell input that such a
  block drives (2,487 on the final database), so that the antenna ratio holds
  when a diode or driver counts only from the metal level that joins it
  (`doc/physical.rst`, "Antenna diodes at block pins";
  `runs/antenna_strict.rst`). `make antenna_strict` finds 0 markers.
- The two core rings on TopMetal2 have 5 um between them, as TM2.bR asks
  beside a line wider than 5 um over more than 50 um.
- The bench case `test=sat_one_path` saturates one gain path of a channel
  with no CIC clip mark, and `make sat_mark_mutant` sees it fail on the
  mutant that opens the saturation window only when both paths saturate
  (`doc/design_review.rst`, "Saturation mark"). Signoff's bench takes twelve
  runs at most, so the case is an extra bench there, for mutants and
  coverage.

Release 1.4 (commit `fb5a133`) mended the `COEF_DATA` fetch: the word is
ready at most 135 `clk` cycles (1 us) after `COEF_ADDR` is written or
incremented, with the host gaps of 400 ns after a `COEF_ADDR` write and
1.25 us after a `COEF_DATA` write in `doc/interface.rst`
(`doc/design_review.rst`, "Sixth round"; `runs/coef_timing.rst`).
Release 1.3 (commit `cac6907`) mended the chip reset at the ports: dividers
that finish their low phase and rest high, a boundary reset for the AFE
controls and the TDM serializer, and `spi_miso` held at 0 in reset
(`doc/design_review.rst`, "Fifth round"; `runs/reset_ports.rst`).

No ECO or metal change of an earlier release is tied to its layout: the ECO
stage's steps are scripts that act on whatever database the flow gives, so
release 1.5 is a new run of the flow and nothing was set aside.

Hand-off views, all written by `make views` into `build/handoff` and loaded
once in their tools by `make check_views` (`runs/views_load.rst`):

| view | file | rebuild |
|---|---|---|
| finished GDS with seal ring and fill | `dre_chip.gds` | `make gds views` |
| LEF abstract | `dre_chip.lef` | `make views` |
| Liberty per corner (`func`) | `dre_chip_{slow,typ,fast}_func.lib` | `make views` |
| netlist, with and without physical cells | `dre_chip.v`, `dre_chip_pg.v` | `make views` |
| SPEF per corner | `dre_chip_{slow,typ,fast}.spef` | `make views` |
| SDC of each mode | `dre_chip_{func,shift}.sdc` | `make views` |
| pad order from the database | `pad_order.csv` | `make views` (`flow/pad_order.tcl`) |
| AFE black-box views | `views/dre_afe.lef`, `views/dre_afe_*.lib`, `build/views/dre_afe.gds`, `build/views/dre_afe.cdl` | `make afe_views`, `make gds` |

Open items:

- `routing` `top_layer` (pending, `tool:`): signoff counts the 43 bond-pad
  openings on TopMetal2 as signal nets above Metal5. No signal wire or guide
  runs above Metal5 (`check_floorplan` item `routing_above_metal5` stands in).
  Tried again on the release 1.5 database with signoff 1.6d (the record run
  and the sign-off stage): the same 43 ports.
- The tightest margins are hold: +0.069 ns at the fast corner (+0.061 ns
  with the IR derate), and setup +0.428 ns at the slow corner (+0.261 ns with
  the IR derate). `clk` skew is 0.473 ns against the specification's 0.6 ns
  and the aim of 0.5 ns; the SRAM clock pins are up to 0.438 ns early
  against 0.5 ns.
- The reset-to-SPI lead time is 23.8 ns against the 30 ns that the
  interface asks of the host (`make lead_time`: 4.38 ns to the
  synchronizer, two cycles, 4.31 ns and 0.30 ns recovery to `wr_toggle`,
  whose path carries two hold buffers of the ECO, `hold15574` and
  `hold15575`).
- In the ECO's first session the route after the diodes left setup at
  -0.261 ns with the IR factor; the last session's repair ended at
  +0.183 ns.
- The output pads' nearest rows lie 47 to 178 um from their `c2p` pins
  (`scan_out_3`, `spi_miso` and `tdm_data` about 170 um, past the AFE's
  keep-out strips), so their diodes lie there, and `dre_afe`'s inputs have
  theirs 45 um away past the strips (figures of the tapcell stage, 177.8 um
  at most on the final database). `make antenna_strict` finds no marker on
  those nets.
- Mutants: 26 of 30 caught, exactly the bar, and 18 of 20 control. The
  survivors are those of release 1.3 (14, 15, 21 and 29). The control draw
  changed with the RTL, and its survivors 100 and 109 have their reasons in
  `doc/design_review.rst` (mutant survivors, release 1.4).
- RP-03: while `mclk` rests high in reset the modulators keep their last
  controls and take `reset` at the first rising edge after the release
  (stated in `doc/plan.rst`, not changed).
- Signoff's own antenna check does not judge the inputs of
  `sg13g2_IOPadOut4mA`, `sg13g2_IOPadOut16mA` and `bondpad_70x70`, whose LEF
  has no gate area; `make antenna_strict` judges them on the GDS.
- The kit's TM2.bR check does not report two wide lines closer than 5 um,
  since each one's edge shields the other's (`runs/antenna_strict.rst`). The
  ring gap is 5 um by construction.
- The `COEF_DATA` fetch rule of `doc/interface.rst` runs as
  `make coef_timing` (`runs/coef_timing.rst`) at 20 MHz on the RTL only.
  Its `burst` case never finds a fetch waiting when `COEF_ADDR` is written,
  so it shows the rule after a burst read but not the mend there. The
  400 ns gap has 170 ns to spare and the 1.25 us gap 72 ns.
- Scan capture never sees a gate's enable, since every gate is open in test
  mode (review finding CG-06).
- The timing model has no usable TDM arcs (`doc/integration.rst`).

`runs/signoff.csv` holds the figures of the release 1.5 database (power
25.186 mW, setup slack +0.428 ns, hold slack +0.069 ns, cell area 843,215
um2, 2.488 m of wire), written by `signoff run --only
bench,placement,slack,power,routing,exceptions,size --record` after `make
all`, before the sign-off stage.

Known issues (faults of the kit's rules or the project's limits that the
sign-off command does not show):

- `dre_chip:drc:rule/Pad.fR`: `make drc_recommended` finds 947 markers of
  the recommended 7 um metal exit from a bond-pad opening (597 on Metal2, 64
  on each of Metal3 to TopMetal1, 94 on TopMetal2), where the kit's bond pad
  meets the IO cell's own metal; signoff's `drc` leaves the same 947 out.
  The check holds them as a listed miss at exactly that count.
- `dre_chip:drc:rule/metal1_pin_Offgrid`: 5,632 markers of Metal1 pin
  shapes off the 5 nm grid, all inside the kit's SRAMs (512 in each
  256x32, 768 in each 256x48), which signoff's `drc` treats as black boxes.
  Also held as a listed miss at exactly that count.
- `make drc_recommended` has no verdict on release 1.5: its 37 report
  databases (the kit's deck table by table with recommended rules, angle and off-grid
  checks) finished with no marker beyond the two listed misses above, and 0
  of TM2.bR, but the kit's extra-rules deck (`sg13g2_maximal`) was still
  running after 2 h 48 min and was stopped with the session. It is not
  counted as a pass.

Figures on the AFE, the SRAMs' typical-only views and the IR solve are
estimates, as `runs/ir_report.rst` and `doc/integration.rst` say.

### Earlier releases

Release 1.4 was commit `fb5a133` (database of a fresh clone of `756360e`):
SIGNOFF OPEN on the `tool:` row only, every own report passing, 25.09 mW,
setup +0.422 ns, hold +0.069 ns.
Release 1.3 was commit `cac6907` (database of `f3b5d64`, design files of
`fb9ff00`): SIGNOFF OPEN on the `tool:` row only, every own report passing,
25.19 mW, setup +0.302 ns, hold +0.038 ns.
Release 1.3's first run, at `fd26e98` (design files of `fb9ff00`), ended
SIGNOFF FAIL on one antenna net (ratio 204.73 against 200) that the ECO's
last route made and only reported; `a3fdc97` fixed the ECO before the
release run. Release 1.2 was commit `1e4f428` (design files of `f234a7c` with the ECO fix
of `4f9512c`): SIGNOFF OPEN on the `tool:` row only, every own report
passing, 25.5 mW, setup +0.408 ns, hold +0.054 ns. Release 1.1 was commit
`7add818` (run at `1932586`, sign-off at `d02c998`): SIGNOFF OPEN on the
`tool:` row only, 51.8 mW. Release 1.2's earlier runs at `a215dd7` and
`f234a7c` ended SIGNOFF FAIL, each fixed before its release run. Release 1.0
was commit `c9b4e86`, with `make sta_ir` failing by 0.052 ns. Their figures
are in `runs/closure.rst`.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off
command; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with
OpenROAD and Yosys (read_slang, and its ABC for the mutant proof), the IHP
SG13G2 PDK in `$PDK_ROOT`, Verilator, Icarus Verilog, KLayout with its Python
module (`$PYTHON_EXE`), Netgen, and Python 3.11 (standard library only).

## Use

| command | what it does |
|---|---|
| `make test` | model self-tests, `signoff --only lock,design,bench,coverage,mutants`, the four-state reset simulation, the COEF_DATA fetch sweep with its fault run and the saturation mark mutant run with its fault run (the CI test command) |
| `make vectors` | regenerates the bench's expected data and the workload marks from the model |
| `make bench` | runs the thirteen bench runs in Verilator outside signoff |
| `make workload_faults` | runs the power-virus workload and three weakened copies, and expects each copy to fail the bench |
| `make mutant_proof`, `make mutant_proof_fault` | proves that the crossfade channel mutant (27 in release 1.1, 29 on the gated RTL) cannot reach a pin, and sees the proof fail on a planted change |
| `make -f tb/tb.mk xcheck` | four-state reset simulation in Icarus |
| `make sat_mark_mutant`, `make sat_mark_mutant_fault` | runs `test=sat_one_path` on the RTL and on a copy whose saturation mark needs both gain paths, and expects a pass and a data word mismatch; the fault target expects that copy to survive `test=clip_tones` |
| `make coef_timing`, `make coef_timing_fault` | the host gaps before a `COEF_DATA` read, swept over every phase of a running frame at 20 MHz; the fault target shortens the gaps and expects misses in every case (`runs/coef_timing.rst`) |
| `make synth`, `make floorplan`, `make place` | the flow stages, results under `build/orfs` |
| `make check_floorplan` | holds the placed design to the floorplan and scan targets (L utilization, keep-out, SRAM halo, pin sides, SRAM supplies, routing layers, chains) |
| `make check_floorplan_faults` | plants each floorplan fault in a copy and expects the check to fail |
| `make scan_sim`, `make scan_sim_fault` | scan shift through every chain, and the same with one chain broken |
| `make early` | `signoff --early` on the placed database |
| `make final`, `make eco` | the flow to the routed database, then the ECO stage (variant `eco`) |
| `make gds` | the finished GDS with AFE abstract, seal ring and fill, in `build/gds` |
| `make gds_density` | the kit's density rules on the finished GDS |
| `make antenna_strict`, `make antenna_strict_fault` | the kit's antenna deck, edited at run time to count a diode or driver only from the metal level that joins it, on the finished GDS; the fault target plants a gate whose diode joins only through Metal2 and expects `Ant.b_Metal1` (`runs/antenna_strict.rst`) |
| `make drc_recommended`, `make drc_recommended_fault` | the kit's whole DRC deck with its recommended rules (TM2.bR among them) on the finished GDS, density aside; the fault target plants a TM2.bR spacing |
| `make layout_faults` | both fault targets above (in `ci-flow`) |
| `make views` | the hand-off views in `build/handoff` (below) |
| `make check_views`, `make check_views_fault` | loads every view once in the tool that uses it and checks the corner order of the timing models; the fault target breaks four views in a copy |
| `make report_clocks` | own clock-tree report: skew, insertion delay, stages by arm and tap, SRAM offsets, clock buffers beside the keep-out |
| `make report_ir`, `make report_ir_fault` | clock-cell IR drop; the fault target plants a drop and expects a failure |
| `make ir_report`, `make ir_report_fault` | static IR report on sign-off's solve, by rail, region and SRAM pin, with maps (`runs/ir_report.rst`); four planted faults |
| `make sta_ir` | setup (slow) and hold (fast) with the 1.25x IR drop as a late derate (`runs/ir_timing.rst`, derivation in `doc/ir_timing.rst`) |
| `make report_targets`, `make report_targets_fault` | slack at the AFE pins, SPI and TDM ports, and each mode's uncertainty (`runs/targets_timing.rst`) |
| `make unit_power` | toggle rate and power of each unit at three corners with the sign-off activity (`runs/power_by_unit.rst`) |
| `make unit_picture`, `make routed_picture` | placement picture by unit and the routed layout picture of the final database |
| `make bist_final` | gate-level BIST on the final netlist, and a second run with a planted SRAM fault (`runs/bist_final.rst`) |
| `make gating_compare`, `make gating_fault` | every variable of the chip against release 1.1's RTL over the twelve bench runs, so that the clock gates change no register's value; the fault target drops a clear term from one gate and expects the comparison to fail |
| `make clock_power_final` | power of each clock cell and clock pin on the final database, each gated branch scaled by its gate's open share under the workload (`flow/clock_power.tcl`, `runs/clock_power.rst`) |
| `make lead_time` | the three paths that set the least time from `rst_n` rising to the first `spi_sclk` edge, on the final database (`runs/reset_ports.rst`) |
| `make eco_open_fault` | the ECO's stop on nets left without wires, taken from `flow/eco.tcl`: passes the finished database and stops on one net planted open (`runs/eco_open_fault.rst`) |
| `make signoff` | everything from a clean checkout: flow, ECO, GDS, views, the whole sign-off run and the own reports, with stage times in `build/signoff/times.txt` |
| `make` | the flow, ECO, finished GDS and hand-off views |

`build/` holds every result and may be a link to another disk.
