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

![routed chip](runs/routed_final.png)

The specification is `doc/plan.rst` (datapath, timeline, resets, clocking,
timing budgets, power-virus workload), with `doc/interface.rst` (pins,
registers, SPI and TDM), `doc/physical.rst` (floorplan, pads, power grid,
finished GDS) and `doc/design_review.rst` (review findings and what covers
them). Run records are in `runs/`, the latest being `runs/signoff.rst`.

## Status

The design is **not signed off**. The whole sign-off run on the routed,
filled and sealed chip (commit `f59ae4f`, `runs/signoff.rst`) ended SIGNOFF
FAIL. Timing closes in both modes at every corner but for one setup endpoint
at the slow corner (-0.060 ns), static IR drop is 0.41% per rail at 1.25
times the power-virus power against 2%, LVS passes, and DRC fails on 49 well
and implant markers beside the SRAMs. RTL freeze is declared at commit
`b8136d0`: later RTL changes need a reason from a report, a review or a
failing test. The outline is fixed: die 2,640 um square (6,969,600 um2),
core square 1,920 um (360 to 2,280), AFE at (1,280, 360) to (2,280, 1,360).

| target | specification | measured | run, commit |
|---|---|---|---|
| frame throughput | at most 1,408 clk cycles a frame | 1,408 | signoff bench, `test=workload`, `f59ae4f` |
| bench on RTL and netlists | every run passes | 12 of 12 runs bit-exact on the RTL; gatesim 24 of 24 on the synthesized and final netlists from three random starts and all ones, BIST among them | signoff `bench`, `gatesim`, `f59ae4f` |
| coverage | 90% lines and branches | pass (3 of 3 items), in CI | signoff `coverage`, `f59ae4f` |
| mutants | 85% of 30, 70% of 20 control | 27 of 30, 16 of 20 | signoff `mutants`, `f59ae4f` |
| cells | about 31,000 (ceiling 62,000) | 34,393 cells in the synthesized netlist; 41,381 standard cells placed and routed | signoff `size`; `make util_l`, `f59ae4f` |
| L utilization | 53% at RTL freeze | 53.4% (859,200 um2 of cells, 530,842 um2 of SRAM, L 2,600,998 um2) | `make util_l` on the final database, `f59ae4f` |
| setup, slow corner (WNS / TNS) | not negative | func -0.060 / -0.060 ns (one endpoint, pending); shift +5.401 / 0 ns | signoff `slack`, `f59ae4f` |
| setup, typical and fast | not negative | func +2.527 and +3.312 ns; shift +7.288 and +8.242 ns | signoff `slack`, `f59ae4f` |
| hold, every corner | not negative | func +0.072 / +0.070 / +0.059 ns, shift +0.072 / +0.070 / +0.050 ns (slow / typical / fast) | signoff `slack`, `f59ae4f` |
| port budgets, SDC, exceptions, crossings | as specified | pass | signoff `sdc`, `exceptions`, `constrained`, `crossings`, `f59ae4f` |
| slew, capacitance, fanout | Liberty and SDC limits | 3 slew pins over at the slow corner (pending) | signoff `electrical`, `f59ae4f` |
| skew / insertion delay, slow corner | 0.6 ns / 3.5 ns | 0.889 ns (missed) / 3.462 ns for clk; SRAM clock pins 0.18 to 0.49 ns early | `flow/report_clocks.tcl`, `runs/signoff.rst`, `f59ae4f` |
| clock-pin slew, typical | 150 ps | 164.9 ps at 5 of 7,758 pins (pending) | signoff `clocks`, `f59ae4f` |
| power, power-virus workload | | 50.2 mW (typical corner) | signoff `power`, `f59ae4f` |
| static IR drop per rail | 2% at 1.25x | VDD 0.326% at 1x, 0.407% at 1.25x; VSS 0.323% and 0.403% | signoff `ir` (limit 1.6% at 1x) and `make report_ir`, `f59ae4f` |
| IR drop at clock buffers and gates | 1.5% at 1.25x | 0.403% | `make report_ir`, `f59ae4f` |
| LVS | clean | pass (28 of 28 items) | signoff `lvs`, `f59ae4f` |
| DRC with density, seal ring and fill | clean | fail: NW.b 28 markers, NW.b1 19, pSD.b 2 (pending); density, seal ring, fill and the AFE abstract clean; the 947 bond-pad markers of the kit are not counted | signoff `drc`, `f59ae4f` |
| routing | clean, Metal1 to Metal5 | 0 router violations, no open or short; ports on TopMetal2 (tool row) | signoff `routing`, `f59ae4f` |
| scan | four equal chains | 1,939 flops each; shift simulation passes on the final database | `make scan_sim`, `f59ae4f` |

## Closed and open

Closed: the specification and review table, the bit-exact reference model,
the full RTL at `LANES = 1` (frozen), the self-checking bench (12 runs, the
workload run being the power virus) with mutants and coverage passing, the
four-state reset simulation, the AFE views and GDS abstract, the constraints
for both modes, scan with its shift simulation, floorplan, power grid, clock
tree, routing with its ECO stage, the finished GDS with seal ring and fill,
the hand-off views, and the own IR and clock reports.

Open, each in `signoff/pending` with its figure where signoff judges it:

- Setup at the slow corner misses by 0.060 ns at one LMS endpoint, whose
  nets detour around the look-ahead SRAM row (pending).
- Three pins exceed the slew limit at the slow corner, and five clock pins
  exceed 150 ps at the typical corner (pending).
- DRC: NW.b1 (19 markers) where cells stand 1.9 um from the hist SRAMs,
  and NW.b (28) and pSD.b (2) where the ECO's filler removal left gaps in
  the rows along the SRAMs (pending). The fix is a placement halo on the
  SRAMs and no filler removal, which needs a new placement.
- clk register skew is 0.889 ns against the 0.6 ns target in the own report:
  one north-arm branch comes out 0.6 ns late after routing.
- Signoff counts the bond-pad openings of the 43 signal ports as nets above
  Metal5 (a `tool:` row; no signal wire runs above Metal5).
- `make signoff` has not been run end to end from a clean checkout; its
  stages ran separately (`runs/signoff.rst`).

## Tools

The project needs these installed tools: `signoff` (the project's sign-off
command; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), the IHP
SG13G2 PDK in `$PDK_ROOT`, Verilator, Icarus Verilog, KLayout and Python 3.11
(standard library only).

## Use

| command | what it does |
|---|---|
| `make test` | model self-tests, `signoff --only lock,design,bench,coverage,mutants` and the four-state reset simulation (the CI test command) |
| `make vectors` | regenerates the bench's expected data from the model |
| `make bench` | runs the twelve bench runs in Verilator outside signoff |
| `make synth`, `make floorplan`, `make place` | the flow stages, results under `build/orfs` |
| `make check_floorplan` | holds the placed design to the floorplan and scan targets |
| `make check_floorplan_faults` | plants each floorplan fault in a copy and expects the check to fail |
| `make scan_sim`, `make scan_sim_fault` | scan shift through every chain, and the same with one chain broken |
| `make -f tb/tb.mk xcheck` | four-state reset simulation in Icarus |
| `make early` | `signoff --early` on the placed database |
| `make final`, `make eco` | the flow to the routed database, then the ECO stage (variant `eco`) |
| `make gds` | the finished GDS with AFE abstract, seal ring and fill, in `build/gds` |
| `make gds_density` | the kit's density rules on the finished GDS |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) in `build/handoff` |
| `make report_clocks`, `make report_ir` | own clock-tree and IR reports; `make report_ir_fault` plants a drop and expects a failure |
| `make signoff` | everything above from a clean checkout, the whole sign-off run and the own reports (outside CI; not yet run end to end, its stages took about 2 h 20 min in all) |
| `make` | the flow, ECO, finished GDS and hand-off views |

`build/` holds every result and may be a link to another disk.
