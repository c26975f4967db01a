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

The design is **not signed off**: `signoff` gives **SIGNOFF OPEN**, and the
only open item is its `tool:` row for the bond-pad openings on TopMetal2.
28 sign-off checks pass (lock, frozen, rebuilt, levels and faults are not
applicable), every own report passes, DRC and LVS
are clean, timing closes in both modes at every corner, and it still closes
with the power-virus IR drop taken as a late cell derate (`make sta_ir`).
Static IR drop is 0.43% at 1.25 times the power-virus power against 2%. RTL
freeze is declared at `b8136d0`. The outline is fixed: die 2,640 um square,
core 360 to 2,280 um, AFE at (1,280, 360) to (2,280, 1,360).

Every figure below comes from the release 1.1 run: `make signoff` in a fresh
clone with an empty `build/`, started at commit `1932586` and fast-forwarded
before its sign-off stage to `d02c998`, which changes only the recorded
figures (`runs/closure.rst`). Setup is taken at the slow corner and hold at
the fast one unless stated.

| target | specification | measured | run |
|---|---|---|---|
| frame throughput | at most 1,408 clk cycles a frame | 1,408 | signoff `bench`, `test=workload` |
| cells | about 31,000 (ceiling 62,000) | 31,277 logic cells (signoff `size`); 34,393 in the synthesized netlist; 41,785 standard cells placed and routed | signoff `size`; `make util_l` |
| die area | at most 6,969,600 um2 (fixed at freeze) | 6,969,600 um2 | signoff `goals` |
| L utilization | 53% at RTL freeze | 53.7% (866,151 um2 of cells, 530,842 um2 of SRAM, L 2,600,998 um2) | `make util_l` on the final database |
| setup, slow corner (WNS / TNS) | not negative | `func` +0.379 / 0 ns; `shift` +1.207 / 0 ns | signoff `slack` |
| setup, typical and fast | not negative | `func` +2.485 and +3.288 ns; `shift` +4.494 and +6.201 ns | signoff `slack` |
| hold, slow / typical / fast | not negative | `func` +0.127 / +0.105 / +0.058 ns; `shift` +0.127 / +0.105 / +0.058 ns | signoff `slack` |
| timing at the power-virus IR drop (late derate x1.0320 slow, x1.0252 fast) | not negative | `func` setup slow +0.134 ns, `shift` +0.946 ns; hold fast +0.050 ns in both modes | `make sta_ir`, `runs/ir_timing.rst` |
| uncertainty | 0.22 ns setup, 50 ps hold, both modes | 0.220 / 0.050 ns on every clock in `func` and `shift` | `make report_targets` |
| AFE pin budgets | paths to and from `u_afe` pins not negative | to the pins: setup +77.062, hold +81.506 ns; from the pins: setup +77.011, hold +81.327 ns (`func`; in `shift` `mclk` is held low) | `make report_targets` |
| SPI input / output | not negative | inputs: setup +1.000, hold +25.229 ns (`func`), +27.027 and +0.287 ns (`shift`); `spi_miso`: setup +18.805, hold +2.265 ns (`func`) | `make report_targets` |
| TDM outputs against `tdm_bclk` | not negative | setup +6.383, hold +36.749 ns (`func`); +1.207 and +22.728 ns against `clk` in `shift` | `make report_targets` |
| slew, capacitance, fanout | Liberty and SDC limits | pass (19 of 19 items) | signoff `electrical` |
| skew / insertion delay, slow corner | 0.6 ns / 3.5 ns (aim 0.5 / 3.2) | 0.502 / 2.951 ns for `clk` (skew 2 ps over the aim); SRAM clock pins 0.336 to 0.499 ns early (limit 0.5); 13 to 16 stages | `flow/report_clocks.tcl` |
| clock-pin slew, typical | 150 ps | 100.6 ps | signoff `clocks` |
| power, power-virus workload | | 51.8 mW at the typical corner (clock tree 26.1 mW) | signoff `power`; `make unit_power` |
| static IR drop VDD, 1x / 1.25x | 2% at 1.25x | 0.331% (3.97 mV) / 0.414% | signoff `ir`; `make ir_report` |
| static IR drop VSS, 1x / 1.25x | 2% at 1.25x | 0.340% (4.08 mV) / 0.425% | signoff `ir`; `make ir_report` |
| IR drop at clock buffers and gates | 1.5% at 1.25x | 0.425% | `make report_ir`, `make ir_report` |
| LVS | clean | pass (28 of 28 items) | signoff `lvs` |
| DRC with density, seal ring and fill | clean | pass, 0 markers (the kit's 947 bond-pad markers are not counted) | signoff `drc` |
| routing | Metal2 to Metal5, clean | 0 router violations, no open; the 43 bond-pad ports on TopMetal2 are the `tool:` row | signoff `routing` |
| scan | four equal chains | 4 x 1,939 flops; shift simulation passes on the final database | `make scan_sim` |
| memory BIST | all nine SRAMs | pass on the final netlist; a planted `look2` cell is reported | `make bist_final` |
| bench, gatesim, coverage, mutants | every run passes; 90% lines and branches; 85% of 30, 70% of 20 control | 16 of 16; 24 of 24; 3 of 3; 27 of 30 and 16 of 20 | signoff `bench`, `gatesim`, `coverage`, `mutants` |

## Release 1.1

Release 1.1 is the commit that carries this README. Its design files are
those of the release 1.1 run (`1932586`, sign-off at `d02c998`); later commits
change only records, documents and the planted fault of
`make unit_power_fault`. The verdict is SIGNOFF OPEN with one
`tool:` row, so the design is not signed off. Against release 1.0 (`3258fdf`,
also SIGNOFF OPEN on the same row), it closes timing at the power-virus IR
drop: the ECO repairs with the IR factor in its timing, buffers long nets of
weak gates on paths that its repair leaves short, and the SRAMs are clocked
0.35 ns early in place of 0.3 ns (`doc/ir_timing.rst`, `runs/ir_timing.rst`).

Hand-off views, all written by `make views` into `build/handoff` and loaded
once in their tools by `make check_views` (14 of 14 clean, the three timing
models in corner order included, `runs/views_load.rst`):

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
  Retried with signoff 1.6d on the release 1.0 database: the same 43 ports.
- The clock tree's stage count ranges from 13 to 16 (gates and balancing
  delay cells), and its 2,024 buffers take half the chip's power. The `clk`
  skew is 0.502 ns, 2 ps over the project's aim of 0.5 ns (the specification
  allows 0.6 ns), and `look3`'s clock pin is 0.499 ns early against the
  specification's 0.5 ns.
- The tightest margins left: 0.134 ns of setup at the slow corner with the IR
  derate (`look1` read data into the BIST compare), 0.050 ns of hold at the
  fast corner with it.
- The timing model has no usable TDM arcs (`doc/integration.rst`).
- Signoff's `lock` check was not applicable in the clone, which has no lock
  beside it; `make test` in the working tree passes it.

Figures on the AFE, the SRAMs' typical-only views and the IR solve are
estimates, as `runs/ir_report.rst` and `doc/integration.rst` say.

### Release 1.0

Release 1.0 was commit `c9b4e86` (run at `3258fdf`, sign-off at `63e6a8f`):
SIGNOFF OPEN on the same `tool:` row, with `make sta_ir` failing by 0.052 ns
at `u_core/u_bist/engine[3].group_bad[3]` (`hist3` read data into the BIST
compare). Release 1.1 supersedes it; its figures are kept in
`runs/closure.rst`.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off
command; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with
OpenROAD and Yosys (read_slang, and its ABC for the mutant proof), the IHP
SG13G2 PDK in `$PDK_ROOT`, Verilator, Icarus Verilog, KLayout with its Python
module (`$PYTHON_EXE`), Netgen, and Python 3.11 (standard library only).

## Use

| command | what it does |
|---|---|
| `make test` | model self-tests, `signoff --only lock,design,bench,coverage,mutants` and the four-state reset simulation (the CI test command) |
| `make vectors` | regenerates the bench's expected data and the workload marks from the model |
| `make bench` | runs the twelve bench runs in Verilator outside signoff |
| `make workload_faults` | runs the power-virus workload and three weakened copies, and expects each copy to fail the bench |
| `make mutant_proof`, `make mutant_proof_fault` | proves that the crossfade channel mutant (27 in release 1.1, 29 on the gated RTL) cannot reach a pin, and sees the proof fail on a planted change |
| `make -f tb/tb.mk xcheck` | four-state reset simulation in Icarus |
| `make synth`, `make floorplan`, `make place` | the flow stages, results under `build/orfs` |
| `make check_floorplan` | holds the placed design to the floorplan and scan targets (L utilization, keep-out, SRAM halo, pin sides, SRAM supplies, routing layers, chains) |
| `make check_floorplan_faults` | plants each floorplan fault in a copy and expects the check to fail |
| `make scan_sim`, `make scan_sim_fault` | scan shift through every chain, and the same with one chain broken |
| `make early` | `signoff --early` on the placed database |
| `make final`, `make eco` | the flow to the routed database, then the ECO stage (variant `eco`) |
| `make gds` | the finished GDS with AFE abstract, seal ring and fill, in `build/gds` |
| `make gds_density` | the kit's density rules on the finished GDS |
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
| `make signoff` | everything from a clean checkout: flow, ECO, GDS, views, the whole sign-off run and the own reports, with stage times in `build/signoff/times.txt` |
| `make` | the flow, ECO, finished GDS and hand-off views |

`build/` holds every result and may be a link to another disk.
