# Sikara-SCCC decoder

Sikara-SCCC is the multi-h CPM serially concatenated decoder of a flight-test telemetry receiver. It
takes frames of 1,024 quaternary ARTM CPM symbols (3RC, index 4/16 and 5/16) as 8-bit I/Q samples,
two a symbol, runs six iterations of an inner max-log SISO on the 64-state CPM trellis and an outer
max-log SISO on the (7,5) code, and sends the 1,024 decoded bits as 32-bit words. It is one flat block,
`sccc_decoder`, on IHP SG13G2 with eight kit SRAMs, clocked at 116 MHz (`clk_core`) with a 50 MHz
AHB-Lite register slave (`clk_ahb`). After the block was frozen, a kit update (12% more wire
capacitance on Metal1 to Metal5, eight cells banned) is taken by an ECO on the frozen routed database.

![routed layout, run r09](runs/routed_r09.png)

The ECO's layout (run r10) is `runs/routed_r10_eco.png`.

**Status.** The frozen block is signed off; the ECO is not, so the block as updated for the kit
is not signed off. Release 1.0 is the commit that carries this README; its figures come from
runs r09 (frozen block, commit 78e36cf) and r10 (ECO, commits 06c7be1 onward).

- Frozen block: one `make signoff` from a clean checkout (run r09, 196 minutes of flow on 8
  threads) rebuilt the block from RTL to GDS with the committed scripts, and its `signoff run` on
  `signoff/sccc.toml` failed only the `record` check, which compared the run's figures with those of
  run r06 then in `runs/signoff.csv` (13,050 excepted endpoints against 13,052 recorded). Every other
  check passed, among them slack in both modes at every corner, electrical, DRC, LVS, IR drop and
  equivalence, and so did the own checks (scan shift, four-state reset, clock tree). `runs/signoff.csv`
  now holds the figures of r09, and `signoff run signoff/sccc.toml --release` on the same database,
  from commit 369b12d, gave **SIGNOFF PASS** (30 checks passed; frozen, rebuilt, levels and faults
  not applicable).
- ECO on the updated kit: `make eco` on the r09 database (run r10) replaced all 30,542 banned
  cells, repaired and routed the changes, and repaired twice more on the extraction of its routing,
  leaving setup −0.010 ns. Run r11 (commit 2c191e1) ran the repair on the routed wiring again, two
  rounds with every move and two that only resize: setup +0.038 ns at slow, hold +0.212 ns slow and
  +0.054 ns fast, on the ECO's own extraction with the updated rules. Its `signoff run` on
  `signoff/sccc_eco.toml` passed every check up to power except `electrical`: 9 drivers carry 9 to
  12 load pins against the Liberty limit of 8 (doubled inputs of replacements, antenna diodes). The
  run was then ended by the kernel for want of memory, so DRC, LVS and the record were not judged;
  the scan shift and clock-tree checks passed on that database. A fanout stage (commit 26ad4f8)
  buffers those drivers and is being run; until its database passes sign-off, the ECO is not
  signed off (`signoff/pending`).
- Clean rebuild (run r12, commit 150d3f9): the flow from an empty build folder gave the r09
  database bit for bit; its sign-off passed every check that it reached and was then ended for
  want of memory beside the ECO's sign-off.

**RTL freeze.** The RTL is frozen as of the first full pass to GDS, which called for no RTL change.
Measured cell area 0.974 mm² (68,837 cells without ABC buffers, 8,451 flops), 1.911 mm² at the start
of placement with tie cells, scan flops and macros; at 52% utilization the core is 2,268.00 ×
1,621.62 um (1.40:1, long side east-west) in a die of 2,283.36 × 1,636.74 um, fixed in
`flow/config.mk`. A later RTL change needs a reason from a report, a review finding or a failing test.

## Targets and measured results

Frozen block: run r09, commit 78e36cf, installed kit. ECO: run r10, commits 06c7be1 onward,
updated kit.
`runs/index.rst` lists every run.

| Target | Specification | Frozen block (r09) | ECO (r10) |
|---|---|---|---|
| Sign-off verdict, `signoff run` | SIGNOFF PASS | PASS with `--release` (commit 369b12d); the run of `make signoff` failed `record` only (see Status) | not run; the ECO's own report misses setup by 10 ps |
| `clk_core` period, setup uncertainty | 8.62 ns, 0.26 ns | setup slack +0.183 ns at slow, both modes | −0.010 ns at slow, 2 endpoints (ECO final report, updated rules) |
| `clk_ahb` period, setup uncertainty | 20 ns, 0.6 ns | +6.546 ns at slow | +6.447 ns |
| Hold, uncertainty 0.05 ns | slack ≥ 0 at slow and fast | +0.160 ns slow, +0.070 ns fast | +0.212 ns slow, +0.054 ns fast |
| Port budgets (west 3.9 ns in, east 3.4 ns out, north 11 / 10 ns) | against the mean register clock | met, sign-off `slack` and `sdc` | not measured |
| Insertion delay, both clocks | ≤ 2.7 ns at slow | 2.205 ns `clk_core` (1.679 to 2.205), 0.484 ns `clk_ahb`, at slow, extracted | 2.249 ns `clk_core`, 0.484 ns `clk_ahb` (ECO final report: nominal delays, no port driver) |
| Clock skew, both clocks | ≤ 0.6 ns at slow | 0.525 ns `clk_core` (register spread 0.346 ns), 0.034 ns `clk_ahb` | 0.468 ns `clk_core`, 0.016 ns `clk_ahb` (same report) |
| SRAM clock lead | 0.2 ns planned | 0.116 to 0.363 ns at slow | 0.136 to 0.357 ns (same report) |
| Static IR drop per rail | ≤ 3% | 0.076% (0.92 mV) on each rail, fed at the TopMetal2 crossings of the integration notes | not measured (grid unchanged by construction) |
| Slew, capacitance, fanout | Liberty limits | none over | not measured on the final database (1 capacitance miss on the second round's extraction) |
| DRC, LVS, antennas | clean | KLayout DRC, LVS, antennas and the router check pass | router: 0 violations; KLayout checks not run |
| Outline | fixed at RTL freeze (die 3,737,000 to 3,737,600 um²) | die 3,737,267 um² | unchanged: `make check-eco-frozen` PASS |
| Cell count | planned 30,000 | 68,250 logic cells (sign-off `size`, PASS); 88,216 standard cells (1.330 mm²) after routing | 92,013 standard cells (1.408 mm² without fill) |
| Banned cells (kit update) | none in the ECO | 30,542 (kept: the frozen block closes on the installed kit) | 0: `make check-eco-banned` PASS |
| Cells changed by the ECO | ≤ 5% of the other standard cells | \- | 111 of 57,674 (0.19%), none moved: `make check-eco-frozen` PASS |
| Power on the workload | \- | 109.2 mW (estimate from a simulation without cell delays) | not measured |
| `frame_cycles` | ≤ 58,000 | 57,432 (testbench `workload`) | same RTL |

## What is closed and what is open

Closed: the reference model and vectors; the RTL at full size, frozen; the testbench (12 runs,
bit-exact against the model); mutants and coverage, with each survivor's reason in `tb/README.rst`;
constraints for `func` and `shift`; the flow from synthesis to GDS with scan, the clock tree, routing
repair on extracted wiring and fill, rebuilt in one pass from a clean checkout (run r09); the frozen
block's sign-off (SIGNOFF PASS with `--release` on the r09 database); the project's own checks (scan shift through all
eight chains, four-state reset with the SRAM-enable rule, clock tree at every corner and mode,
floorplan and scan, feed points), each also run on a bad input by `make check-faults`; the kit
update's views (`make kit`), the banned-cell count (`make banned-cells`) and the ECO's two checks on
bad inputs (`make check-eco-faults`); the hand-off views of the frozen block (`make views-frozen`,
run r09: abstract and both SDC checks pass).

Open:

- the ECO: setup −0.010 ns on 2 endpoints in its final report, then its sign-off on
  `signoff/sccc_eco.toml` with the scan-shift and clock-tree checks, and `signoff run --release` on
  it;
- the ECO's hand-off views (`make views-eco`), not yet written;
- the forecast target was not run on the r09 database (the forecast of r08, which differs only in
  the route repair's last changes, is recorded);
- the noisy frames at 5, 3 and 1 dB fail to decode in the model and the RTL alike (bit-exact, see
  `tb/README.rst`); mutants 7, 100 and 105 survive as equivalent, and 4, 29 and 17 survive the
  sign-off mutants check while the four-state reset check catches them;
- the cell count is 2.3 times the plan's 30,000 in logic cells (68,250 in run r09) and 2.9 times in
  standard cells after routing (88,216); the sign-off `size` check passes, and the outline follows
  the measured area.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `rtl/sccc_tables_pkg.sv` is generated by `model/gen_tables.py` |
| `model/` | bit-exact Python model with transmitter and channel; `gen_vectors.py` writes `tests/cases/` |
| `tb/` | top-level testbench `sccc_tb`, its notes (`tb/README.rst`); `tb/scan`, `tb/xcheck` for the own checks |
| `tests/cases/` | vectors from the model, and the bad inputs of the own checks |
| `constraints/` | SDC: `sccc_func.sdc`, `sccc_shift.sdc` (sign-off modes), `sccc_flow.sdc` (implementation) |
| `flow/` | ORFS settings and hooks; `flow.mk` (synthesis to placement), `backend.mk` (clock tree to GDS) |
| `eco/` | kit update: `kit_setup.py` (updated views), forecast, banned-cell count, the ECO stages (`eco.mk`) and its two checks |
| `scripts/` | own checks (floorplan and scan, scan shift, four-state reset, clock tree, feed points) and the hand-off views (`views.mk`) |
| `signoff/` | sign-off configurations `sccc.toml` (frozen block) and `sccc_eco.toml` (ECO), the specification's limits `sccc.limits.toml`, the generated feed points `sccc.power.toml`, `pending` |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records, worst-path excerpts, layout pictures, `signoff.csv` |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is its sign-off: only
SIGNOFF PASS counts as signed off. It also uses OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD,
Yosys with its SystemVerilog reader, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
IHP SG13G2 kit in `$PDK_ROOT`. The kit update is written from the installed kit into `build/kit`; no
file of the kit is in the repository.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It checks the vectors against the model, runs the four-state reset check, runs `signoff` on lock,
design, bench, mutants and coverage, runs the flow through placement, `signoff run --early` on the
placed database, the floorplan and scan check, the feed-point list against the grid, and every own
check on its bad input. On this machine it took 27.7 minutes at commit 78e36cf and 32.5 minutes at commit
06c7be1, each on seven cores shared with a sign-off run; its aim is 20 minutes. The flow through
placement is the longer branch (about 21 minutes on 8 threads, placement 16), which the function
checks run beside.

The whole sign-off from a clean checkout:

    make signoff

It runs the flow to GDS (`make final`, 8 threads, 196 minutes in run r09), then `make
signoff-frozen` beside the ECO's stages (`make eco`), then `make eco-signoff`, and fails if any of
them does. A sign-off run takes up to 18 GB of memory; two side by side did not fit in 47 GB
(run r12). `signoff-frozen`
runs the whole `signoff run` on `signoff/sccc.toml` into `build/signoff/sccc` (about 50 minutes on 8 jobs), the scan shift and
four-state reset checks and the clock-tree measurement on the routed database. `eco-signoff` runs
the ECO (`make eco`, 8 threads: replacement, repair, incremental routing, repair on the extracted
wiring, fill), `signoff run` on `signoff/sccc_eco.toml` into `build/signoff/sccc_eco`, and the scan
shift, clock-tree, banned-cell and frozen-layout checks on the ECO database.

Other targets:

- flow stages: `make synth`, `floorplan`, `place`, `cts`, `global-route`, `detailed-route`, `route`,
  `final`;
- function: `make vectors`, `check-vectors`, `bench`, `mutants`, `coverage`;
- own checks: `make scan-shift`, `xcheck`, `clock-tree CLOCK_TREE_DB=...`, `feed-points`,
  `check-floorplan`, `check-faults`;
- kit update: `make kit` (updated RC, extraction rules and dont-use list in `build/kit`), `make
  forecast` (the frozen database timed with the updated RC), `make banned-cells` (count by master and
  origin), `make eco`, `make check-eco-banned`, `make check-eco-frozen`, `make check-eco-faults`;
- hand-off views: `make views` (both designs), `views-frozen`, `views-eco`, `views-faults`; the
  integration notes (`doc/integration.rst`) describe them.

`build/` holds every generated file and is never committed.
