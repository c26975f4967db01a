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

The design is **not signed off**: signoff gives **SIGNOFF OPEN**, with one
pending row whose reason starts with `tool:` (the bond-pad ports, below).
Release 1.2 is commit `1e4f428`. Its `make signoff` in a fresh clone with an
empty `build/` (`runs/closure.rst`, "Release 1.2: the release run") exited
with 0 in 9,989 s: 29 checks passed, LVS 28 of 28 and DRC with 0 markers
among them, `record` passed against `runs/signoff.csv`, `routing` was open on
its `tool:` row only, and all sixteen own reports passed.

Under the power virus the chip takes 25.5 mW at the typical corner against
51.8 mW in release 1.1, inside the project's goal of 36 mW and its aim of 30
mW. Timing closes in both modes at every corner in signoff's `slack` (42 of
42), and with the power-virus IR drop as a derate (`make sta_ir`). RTL freeze
was declared at `b8136d0`; release 1.2 changes the RTL after it, for the
clock gates, with the reason and review in `doc/design_review.rst` ("Fourth
round"). The outline is fixed: die 2,640 um square, core 360 to 2,280 um,
AFE at (1,280, 360) to (2,280, 1,360).

Every figure below comes from that run: `make signoff` at commit `1e4f428`,
its sign-off and own reports (`build/signoff/times.txt`: flow and ECO 6,045
s, GDS 150 s, views 181 s, sign-off 3,052 s, own reports 561 s), and the
targets run beside it in the same build where the table says so. Setup is
taken at the slow corner and hold at the fast one unless stated. The figures
of release 1.1 and of release 1.2's earlier runs are kept in
`runs/closure.rst`.

| target | specification | measured | run |
|---|---|---|---|
| power, power-virus workload | at most 36.0 mW at the typical corner (the project's goal, aim 30 mW) | 25.5 mW (release 1.1: 51.8 mW); clock tree 10.46 mW (40.5%); slow 20.9 mW, fast 32.2 mW | signoff `power`, `goals`; `make unit_power` |
| frame throughput | at most 1,408 clk cycles a frame | 1,408 | signoff `bench`, `test=workload` |
| cells | about 31,000 (ceiling 62,000) | 31,518 logic cells (34,597 synthesized, buffers and ties included) | signoff `size` |
| die area | at most 6,969,600 um2 (fixed at freeze) | 6,969,600 um2 | signoff `goals` |
| utilization of the L | 53% | 52.5% on the final database (834,138 um2 of cells and 530,842 um2 of SRAMs in 2,600,998 um2); 49.4% at placement | `make util_l` (run beside the sign-off stage) |
| setup, slow corner (WNS) | not negative | `func` +0.408 ns (`look3` read data into the BIST compare); `shift` +1.132 ns; TNS 0 in every mode and corner; signoff `slack` 42 of 42 | signoff `slack`, `make report_targets` |
| setup, typical and fast | not negative | `func` +2.578 / +3.346 ns, `shift` +4.458 / +6.188 ns | signoff `slack` |
| hold, slow / typical / fast | not negative | `func` +0.199 / +0.127 / +0.054 ns, `shift` the same to 0.1 ps (`coef` data input at fast) | signoff `slack` |
| timing at the power-virus IR drop | not negative | pass: `func` setup +0.250 ns (late cell derate x1.0212), hold +0.045 ns (x1.0167); `shift` setup +0.957 ns, hold +0.045 ns (`runs/ir_timing.rst`) | `make sta_ir` |
| uncertainty | 0.22 ns setup, 50 ps hold, both modes | 0.220 / 0.050 ns on every clock in `func` and `shift` | `make report_targets` |
| AFE pin budgets | paths to and from `u_afe` pins not negative | to the pins: setup +77.070, hold +81.536 ns; from the pins: setup +77.050, hold +81.322 ns (`func`) | `make report_targets` |
| SPI input / output | not negative | inputs: setup +1.173, hold +25.113 ns (`func`); `spi_miso`: setup +18.731, hold +2.282 ns (`func`) | `make report_targets` |
| TDM outputs against `tdm_bclk` | not negative | setup +6.367, hold +36.711 ns (`func`) | `make report_targets` |
| slew, capacitance, fanout | Liberty and SDC limits | 19 of 19 limit items pass at every corner, fanout included | signoff `electrical` |
| skew / insertion delay, slow corner | 0.6 ns / 3.5 ns (aim 0.5 / 3.2) | 0.347 / 2.812 ns for `clk`; SRAM clock pins 0.241 to 0.413 ns early (limit 0.5); 11 to 17 stages | `flow/report_clocks.tcl` |
| clock buffers | | 700 `buf_16`, 32 `buf_8`, 1,236 `buf_4`, 386 `buf_2` delay cells, no dummy load (release 1.1: 1,843 `buf_16`, 217 `buf_2`) | signoff `power/instances.tsv` |
| clock-pin slew, typical | 150 ps | 100.6 ps (signoff `clocks`, 19 of 19) | signoff `clocks` |
| static IR drop VDD / VSS, 1.25x | 2% at 1.25x | VDD 0.223% (2.68 mV) at 1x, 0.279% at 1.25x; VSS 0.227% (2.73 mV), 0.284% | signoff `ir`; `make report_ir` |
| IR drop at clock buffers and gates | 1.5% at 1.25x | 0.279% (VDD), 0.284% (VSS) over 2,466 clock cells; the planted 1.625% fails as it must | `make report_ir`, `make report_ir_fault` |
| LVS | clean | 28 of 28 | signoff `lvs` |
| DRC with density, seal ring and fill | clean | pass: 863 KLayout rules and density, 0 markers outside the black boxes (3,044 s) | signoff `drc` |
| routing | Metal2 to Metal5, clean | 5 of 6: the 43 bond-pad ports on TopMetal2 (the `tool:` row); 0 opens, 0 router violations | signoff `routing` |
| scan | four equal chains | pass: chains of 1,940, 1,939, 1,939 and 1,939 flops | `make scan_sim_final` |
| memory BIST on the final netlist | nine SRAMs pass, a planted cell is reported | pass (`runs/bist_final.rst`, run on its own beside the sign-off stage, 807 s) | `make bist_final` |
| bench, gatesim, coverage, mutants | every run passes; 90% lines and branches; 85% of 30, 70% of 20 control | 16 of 16; 24 of 24; 98.96% lines, 95.65% branches; 26 of 30 and 17 of 20 | signoff `bench`, `gatesim`, `coverage`, `mutants` |
| gated registers | the same values as without the gates | 12 of 12 bench runs equal to release 1.1's RTL, BIST mismatch registers aside; the planted fault fails | `make gating_compare`, `make gating_fault` |

## Release 1.2

Release 1.2 is commit `1e4f428`, recorded from its fresh-clone `make signoff`
with **SIGNOFF OPEN** on the bond-pad `tool:` row only and every own report
passing (`runs/closure.rst`, "Release 1.2: the release run", with a table of
release 1.1 against release 1.2). Its design files are those of `f234a7c`
with the ECO fix of `4f9512c`; the commits between change records,
documents, `signoff/pending`, `runs/signoff.csv`, the own check
`flow/report_ir.tcl` and the own reports' parallelism. Later commits change
records, documents, the wording of the pending row's reason and the ECO
stop's fault test (`make eco_open_fault`), no design or flow input.

What changed against release 1.1 (commit `7add818`, SIGNOFF OPEN on the
`tool:` row only, 51.8 mW):

- 28 new clock gates put about 2,200 rarely loaded flip-flops of the register
  file, BIST engines, FIR settings, rounding and output words, TDM slots,
  crossfade, look-ahead control and LMS behind gates enabled by their own
  load conditions (`doc/plan.rst`, "Clock gating"; reason in
  `runs/clock_power.rst`).
- The clock tree's leaf drivers are sized to a 150 ps slew goal at the slow
  corner, the gates are hoisted to the branch nets and balanced in six
  passes, the taps follow the mean that the gated branches set, unloaded
  buffers and dummy loads are removed, and clock nets over the fanout limit
  are split (`doc/physical.rst`, "Clock tree"; trials in
  `runs/cts_trials12.rst`). The SRAM clock pins are hung 0.3 ns early.
- The ECO slots the pad straps before its sessions, logs the annotation of
  every net, routes after every antenna diode and stops on any open net.

Hand-off views, all written by `make views` into `build/handoff` and loaded
once in their tools by `make check_views` (`runs/views_load.rst`, release 1.2):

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
  Tried again in both release 1.2 runs and on the fixed database with
  signoff 1.6d: the same 43 ports.
- Mutants: 26 of 30 caught, exactly the bar. Survivor 109 (control) is a
  test gap that the locked bench leaves (a BIST start after a failed test);
  survivor 21 is an extra gate opening that nothing uses
  (`doc/design_review.rst`).
- Scan capture never sees a gate's enable, since every gate is open in test
  mode (review finding CG-06).
- The tightest margins: +0.054 ns of hold (fast, the `coef` data input) and
  +0.045 ns of hold at the IR derate.
- The timing model has no usable TDM arcs (`doc/integration.rst`).

`runs/signoff.csv` holds the figures of the fixed release 1.2 database (power
25.520 mW, setup slack +0.408 ns, hold slack +0.054 ns, cell area 834,107
um2, 2.53 m of wire), written by `signoff run --only
bench,placement,slack,power,routing,exceptions,size --record` on that build;
the release run's `record` passed against it (17 of 17).

Figures on the AFE, the SRAMs' typical-only views and the IR solve are
estimates, as `runs/ir_report.rst` and `doc/integration.rst` say.
`runs/ir_report.rst`, `runs/targets_timing.rst` and the table of
`runs/power_by_unit.rst` are written by their own reports;
`runs/ir_timing.rst`, `runs/views_load.rst` and `runs/bist_final.rst` are
records of the release run's reports.

### Earlier releases

Release 1.1 was commit `7add818` (run at `1932586`, sign-off at `d02c998`):
SIGNOFF OPEN on the `tool:` row only, 51.8 mW. Release 1.2's earlier runs at
`a215dd7` and `f234a7c` ended SIGNOFF FAIL (a clock net over the fanout
limit; then one net left open by the ECO's antenna step), each fixed before
the release run. Release 1.0 was commit
`c9b4e86`, with `make sta_ir` failing by 0.052 ns. Their figures are in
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
| `make eco_open_fault` | the ECO's stop on nets left without wires, taken from `flow/eco.tcl`: passes the finished database and stops on one net planted open (`runs/eco_open_fault.rst`) |
| `make signoff` | everything from a clean checkout: flow, ECO, GDS, views, the whole sign-off run and the own reports, with stage times in `build/signoff/times.txt` |
| `make` | the flow, ECO, finished GDS and hand-off views |

`build/` holds every result and may be a link to another disk.
