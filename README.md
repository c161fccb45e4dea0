# Tabor-TIA

Tabor-TIA is the digital back end of a tester timing-measurement chip: a four-channel time-interval jitter analyzer on IHP SG13G2 at 117.6 MHz. Each channel partition (`tia_channel`, placed four times) timestamps TDC edges against a 40-bit time base, tracks the data rate with a digital PLL, and builds a 512-bin TIE histogram and data-dependent averages over the last eight bits in three two-port SRAMs. The top (`tia_top`) holds the AHB-Lite host port, the time base, the acquisition sequencer, memory BIST and scan control with four staggered 25 MHz shift clocks. The chip places 95,970 cells, four partitions of 22,364 and the top's own 6,514, with scan, clock tree, repair cells and antenna diodes, against the 84,000 that the requirements estimate, and 12 SRAMs.

![Routed tia_top, drawn from its GDS with the partitions' own layout](runs/img/top_routed.png)

**Status.** Both levels are signed off: `signoff` gives SIGNOFF PASS on `tia_channel` and on `tia_top`, each in the functional-peak run and in the shift-workload run, recorded with `--record` in `runs/signoff.csv`, and `signoff/pending` is empty. Every own check passes. The figures below come from the build of run record `runs/closure_3.rst`: one build folder, started empty from a clean checkout and continued with `make -k -j 4 signoff` on commits 65ea811 (closure_1), 10ed787 (closure_2) and ae6bbef (closure_3), each start rebuilding only the stages whose inputs had changed. Every result is the one that the files of commit ae6bbef give.

**Release 1.0** is this build, made from commit ae6bbef: after the recorded runs, `signoff run --release` gave SIGNOFF PASS on both levels in both workloads, and `make handoff` built the hand-off views and passed its check (run record `runs/release_1.rst`). Later commits change only documents and run records.

## Targets

Measured in closure_3 (commit ae6bbef).

| target | limit | measured | run or check |
|---|---|---|---|
| edge rate, four channels | at least 470.0 Medges/s | 470.42 | bench `+test=workload` |
| setup, `tia_channel`, slow corner, every mode | slack >= 0 | +0.491 ns | sign-off |
| hold, `tia_channel`, fast and slow corners, every mode | slack >= 0 | +0.060 ns fast, +0.153 ns slow | sign-off |
| setup, `tia_top`, slow corner, every mode | slack >= 0 | +0.312 ns | sign-off |
| hold, `tia_top`, functional mode | slack >= 0 | +0.074 ns fast, +0.246 ns slow | sign-off |
| hold, `tia_top`, shift and capture | slack >= 0 | +0.031 ns fast, +0.184 ns slow | sign-off |
| slew, capacitance and fanout, both levels | Liberty and SDC limits | within limits | sign-off |
| flat timing, every mode, slow and fast corners | slack >= 0 | worst setup +0.118 ns, worst hold +0.026 ns | `make flat-timing` |
| `clk_meas` insertion, flat, slow corner | at most 5.1 ns | 3.913 ns (typical 2.498, fast 1.707) | `make clock-report` |
| `clk_meas` skew, flat, slow corner, derated | at most 0.7 ns | 0.676 ns (nominal spread 0.414 ns) | `make clock-report` |
| hold buffers | under 8% of cell area | 2.15% (partition 1.85%, top 5.73%) | `make hold-buffers` |
| IR drop, partition, functional peak and shift | 0.3% (its share of 2%) | 0.134%, 0.039% | sign-off |
| IR drop, top, functional peak and shift | 1.3% (its share) | 0.28% VDD and 0.23% VSS functional peak, 0.05% and 0.05% shift | sign-off |
| scan chains | at most 400, within 10% | 35 chains of 329 to 358, ratio 1.088, one shift clock each | `make check-chains` |
| scan shift simulation, final netlists | every chain | 35 of 35 chains | `make scan-shift-sim` |
| memory BIST, final netlists | all twelve SRAMs | bench `bist` passes in gate simulation of both levels | sign-off gatesim |
| partition utilization | 52% | 52.0% as sized, 54.5% placed, 58.7% routed | `make check-channels`, sign-off |
| channels between partitions | at most 40 um | 39.84 um | `make check-channels` |
| DRC and LVS | clean | clean at both levels, the kit's whole deck on each; the top's in 26 minutes | sign-off |
| antennas, stricter deck on the top's GDS | ratio up to 220 may stand | 212.6 worst, three gates inside the partition | `make antenna-strict` |
| mutants | 26 of 30, 14 of 20 control | partition 29 and 18, top 30 and 19; every survivor of three draws a level is caught or listed as equivalent in `doc/test_plan.rst` | sign-off |
| coverage | 90% lines and branches | 100% and 100% partition, 100% and 99.7% top | sign-off |

## Exit criteria

| criterion | state | evidence |
|---|---|---|
| 1. Setup and hold closed in all three modes at both corners | met: both levels' sign-off in every mode at the slow, typical and fast corners, and flat timing in every mode at both corners | `runs/closure_3.rst` |
| 2. IR drop within 2% in both workloads | met: at most 0.134% + 0.28% on VDD at the workload's power, against 1.6% | sign-off IR of both levels |
| 3. Scan shift simulation on the final netlist through every chain | met: 35 of 35 chains on the staggered clocks | `make scan-shift-sim` |
| 4. Memory BIST on all twelve SRAMs in simulation of the final netlist | met | sign-off gatesim, bench `bist`, both levels |
| 5. Hand-off views | met: `make handoff` on release 1.0 builds the top GDS with the partitions, LEF, Liberty per corner, netlists with and without physical cells, SPEF at both RC corners, one stand-alone SDC per mode and level (checked within 1.1 ps of the project's constraints), and IR results of both workloads (`runs/release_1_ir.csv`, drop maps in `runs/img/`) | `doc/integration.rst` |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, test plan, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Python reference model and its tests |
| `tb/`, `tests/` | testbench, the project's own check benches, generated cases and planted faults |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/`, `mk/` | OpenROAD-flow-scripts configuration, hooks, ECO stage, generators, checks and hand-off |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | run table, run records and `signoff.csv` |

## Tools

The build needs OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the `signoff` command. The `signoff` command is the project's sign-off, and only `SIGNOFF PASS` counts as signed off. An item that it does not pass stands in `signoff/pending` with its figure and cause; the list is empty at closure_3.

## Use

```
make ci                                   # the test command that .ci/run calls (about 20 minutes)
make -k -j 4 signoff SIGNOFF_THREADS=4    # every level to GDS, signoff on each level in both workloads, the own checks
make release SIGNOFF_THREADS=4            # after make signoff with SIGNOFF_ARGS=--record: signoff --release on each level in both workloads, then make handoff
make handoff                              # hand-off views of the last build into build/handoff, with their check
make antenna-strict                       # the kit's antenna deck without credit for drivers joined above, on the top's GDS (a report)
make check-faults                         # each own check on a planted fault, which must fail
```

`make signoff` builds the partition, its ECO stage and its views, then the top with its own hold ECO stage in a make of its own, so that the top is laid out on the routed partition. Each stage runs again only when the content of its inputs changes. The partition's two sign-off runs go beside the top's flow, and the top's runs follow once the partition's have passed. `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv`. A build from nothing takes about three hours on 15 cores.

`make ci` runs the model's tests, the check of the generated cases, the four-state reset simulation, `signoff run --only lock,design,bench` and the coverage and mutants checks on both levels, the channel flow through global placement with its floorplan and scan check, and `signoff run --early` on both levels. `make check-faults` shows each own check passing on the built layouts and failing on its planted fault. `make handoff-check-fault` does the same for the hand-off SDC check.

## Open

- The build behind the figures spans three starts of `make signoff` in one build folder (closure_1 to closure_3); the partition's flow stages date from closure_1, the top's from closure_3. A repeat of the flow from an empty folder on one commit (6895d68) gave every database that sign-off reads byte for byte again, and its own checks passed (`runs/closure_3.rst`), but its four sign-off runs were not made.
- The flat `clk_meas` skew is 0.676 ns derated against the 0.7 ns limit (closure_3), 24 ps to spare.
- `hresetn` alone is applied by the bench with the functional clocks only. In the test modes the interface note now lets `hresetn` fall only while `rst_meas_n` is low, since there both halves of the bridge run on `clk_shift0` and a first read after `hresetn` alone could return stale data with OKAY; no run pulses `hresetn` in a test mode.
- The top's Liberty views in the hand-off carry the functional clocks only.
- The partition's Liberty views leave out the derates of its internal paths, so the top's sign-off reads paths into a partition up to about 0.2 ns optimistic. Flat timing, which passes, is the check that covers them.
- `scan_en` is held by case analysis in both test modes, so its switch between shift and capture is not timed, and no simulation applies a shift, capture and shift sequence.
- The stricter antenna deck marks three gates inside the partition with ratios of 201.4 to 212.6, under the 220 that may stand; sign-off's antenna check and the kit's deck pass them.
