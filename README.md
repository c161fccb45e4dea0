# Tabor-TIA

Tabor-TIA is the digital back end of a tester timing-measurement chip: a four-channel time-interval jitter analyzer on IHP SG13G2 at 117.6 MHz. Each channel partition (`tia_channel`, placed four times) timestamps TDC edges against a 40-bit time base, tracks the data rate with a digital PLL, and builds a 512-bin TIE histogram and data-dependent averages over the last eight bits in three two-port SRAMs. The top (`tia_top`) holds the AHB-Lite host port and its bridge into the measurement clock, the time base, the acquisition sequencer, memory BIST and scan control with four staggered 25 MHz shift clocks. In release 1.2 the chip places 96,563 cells, four partitions of 22,505 and the top's own 6,543, with scan, clock tree, repair cells and antenna diodes, against the 84,000 that the requirements estimate, and 12 SRAMs.

![Routed tia_top of release 1.2, drawn from its GDS with the partitions' own layout](runs/img/release_12_top.png)

**Status.** The current release is 1.2, the build of commit de71b23 from an empty build folder (run record `runs/release_12.rst`). It is a new layout of both levels: the clock tree is built to a skew budget with margin, the test-mode port budgets have one clock reference, and the host bridge no longer has the reset faults E2 and E3 (design review). `signoff` gives SIGNOFF PASS on `tia_channel` and on `tia_top`, each in the functional-peak run and in the shift-workload run, recorded by `make signoff` with `--record` and again with `--release`. `make handoff` built its views and passed both of its checks. Every own check passes but one, and `make antenna-strict` reports markers (below): the four partitions' median `clk_meas` arrivals spread 0.094 ns against the specification's band of 0.08 ns (`make tree-band`), while the flat derated skew is 0.493 ns against 0.7 ns. `make reset-crossing` passes, and `make reset-crossing-miss` shows one open window of the bridge's resets. The misses stand in `signoff/pending` with their figures and causes. The figures in this README come from that build. Later commits add the LEF comparison (`make lef-compare`, commit 25e9fc7) and a fix to the partition's flat timing pair of `make check-faults` (commit ef33ca3), and change documents and run records, among them the causes of the three misses, traced on a second build of the same flow inputs (`runs/release_12.rst`); none changes an input of the flows or of sign-off.

## Targets

Measured on release 1.2 (run record `runs/release_12.rst`, commit de71b23).

| target | limit | measured | run or check |
|---|---|---|---|
| edge rate, four channels | at least 470.0 Medges/s | 470.42 | bench `+test=workload` |
| setup, `tia_channel`, slow corner, every mode | slack >= 0 | +0.516 ns | sign-off |
| hold, `tia_channel`, fast and slow corners, every mode | slack >= 0 | +0.027 ns fast, +0.176 ns slow | sign-off |
| setup, `tia_top`, slow corner, every mode | slack >= 0 | +0.237 ns (functional, `tdc3_code[4]` to partition 3; shift and capture +5.827) | sign-off |
| hold, `tia_top`, every mode | slack >= 0 | functional +0.073 ns fast, +0.244 ns slow; shift and capture +0.041 ns fast | sign-off |
| slew, capacitance and fanout, both levels | Liberty and SDC limits | within limits | sign-off |
| flat timing, every mode, slow and fast corners | slack >= 0 | worst setup +0.177 ns (functional, slow), worst hold +0.027 ns (functional, fast); shift and capture hold +0.041 ns (fast) | `make flat-timing` |
| `clk_meas` insertion, flat, slow corner | at most 5.1 ns | 3.755 ns (typical 2.407, fast 1.661) | `make clock-report` |
| `clk_meas` skew, flat, slow corner, derated | at most 0.7 ns, built to 0.65 | 0.493 ns (nominal spread 0.241 ns); typical 0.326, fast 0.230 | `make clock-report` |
| clock tree bands (specification, Clock tree, Skew) | every sink in its band; partitions' medians within 0.08 ns | every sink of both levels in its band, none above the leaf level; **missed**: the partitions' medians spread 0.094 ns (partition 3 early) | `make tree-band` |
| `scan_en` capture window, flat | a window inside the 10 ns after the `clk_shift3` edge | 0.25 to 7.99 ns slow, 0.19 to 8.32 typical, 0.19 to 8.55 fast | `make scan-en-window` |
| hold buffers | under 8% of cell area | 2.65% (partition 2.34%, top's own cells 6.18%) | `make hold-buffers` |
| IR drop, partition, functional peak and shift | 0.3% (its share of 2%) | 0.117% VDD and 0.110% VSS functional peak, 0.033% and 0.033% shift | sign-off |
| IR drop, top, functional peak and shift | 1.3% (its share) | 0.267% VDD and 0.228% VSS functional peak, 0.053% and 0.052% shift | sign-off |
| scan chains | at most 400, within 10% | 35 chains of 329 to 359, ratio 1.091, one shift clock each | `make check-chains` |
| scan shift simulation, final netlists | every chain | 35 of 35 chains | `make scan-shift-sim` |
| scan capture simulation, final netlists | every scanned flop against the netlist before scan insertion | chip: 10,969 flops compared, 640 masked behind the SRAMs, no mismatch; partition alone: 2,473 and 160 | `make scan-capture-sim` |
| memory BIST, final netlists | all twelve SRAMs | bench `bist` passes in gate simulation of both levels | sign-off gatesim |
| bridge resets (design review, E2 and E3) | no stale OKAY, no effect after ERROR, writes whole or not at all | E2 and E3 runs pass on this RTL and fail with release 1.1's bridge; **open**: a channel table write cut by `rst_meas_n` can end with ERROR after its SRAM word changed | `make reset-crossing`, `make reset-crossing-miss` |
| hand-off timing views against flat timing | at most 10 ps lenient | 422 port and clock pairs within 6.3 ps | `make handoff-views-check` |
| outline, pins and layers against release 1.1 | unchanged | both levels' LEF views equal in outline, pins, order and layers | `scripts/lef_compare.py` |
| partition utilization | 52% | 54.6% placed | `make check-channels` |
| channels between partitions | at most 40 um | 39.84 um | `make check-channels` |
| DRC and LVS | clean | clean at both levels, the kit's whole deck on each | sign-off |
| mutants | 85% of all, 70% of control | partition 29 of 30 and 19 of 20, top 29 of 30 and 20 of 20 | sign-off |
| coverage | 90% lines and branches | 100% and 100% at both levels | sign-off |

## Releases

Each release builds from its own commit in an empty build folder, with the commands given. Each command line runs in the order given, after the one before has ended.

| release | commit | commands | run record |
|---|---|---|---|
| 1.2 | de71b23 | `make -k -j 4 signoff SIGNOFF_THREADS=4 SIGNOFF_ARGS=--record`, then `make release SIGNOFF_THREADS=4` (release runs on both levels in both workloads, then `make handoff`) | `runs/release_12.rst` |
| 1.1 | abe79d4 | `make -k -j 4 signoff SIGNOFF_THREADS=4 SIGNOFF_ARGS=--record` (release 1.0.1's layout), then `make release-1.1 SIGNOFF_THREADS=4` (the ECO stage on the routed top and its sign-off) and `make handoff-1.1` | `runs/release_11.rst`, rebuilt in `runs/rebuild_1.rst` |
| 1.0.1 | ebf0b07 | `make -k -j 4 signoff SIGNOFF_THREADS=4 SIGNOFF_ARGS=--record`, then `make release SIGNOFF_THREADS=4` | `runs/release_101.rst` |
| 1.0 | ae6bbef | `make -k -j 4 signoff SIGNOFF_THREADS=4 SIGNOFF_ARGS=--record`, then `make release SIGNOFF_THREADS=4` | `runs/release_1.rst` |

Releases 1.0.1 and 1.1 have the same partition and differ in the top's bridge; release 1.2 has a new layout of both levels with the outline, pins, pin order and layers of release 1.1 (integration notes, Outline and views). The story of each earlier release stays in its run record.

## Tools

The build needs OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the `signoff` command. The `signoff` command is the project's sign-off, and only `SIGNOFF PASS` counts as signed off. An item that misses stands in `signoff/pending` with its figure and cause.

## Use

```
make ci                                   # the test command that .ci/run calls (about 16 to 22 minutes)
make -k -j 4 signoff SIGNOFF_THREADS=4    # every level to GDS, signoff on each level in both workloads, the own checks
make release SIGNOFF_THREADS=4            # after make signoff with SIGNOFF_ARGS=--record: signoff --release on each level in both workloads, then make handoff
make handoff                              # hand-off views of the last build into build/handoff, with their checks
make tree-band                            # each level's clock sinks against the bands of the specification (Clock tree, Skew)
make reset-crossing                       # the bridge's reset runs E2 and E3: pass on release 1.2's RTL, fail on release 1.1's
make reset-crossing-miss                  # the open table-write window, a listed miss: fails while the window shows
make lef-compare LEF_BASELINE=DIR       # both levels' hand-off LEF views against an earlier release's (outline, pins, order, layers)
make antenna-strict                       # the kit's antenna deck without credit for drivers joined above, on the top's GDS (a report)
make check-faults                         # each own check on a planted fault, which must fail
```

`make signoff` builds the partition, its ECO stage and its views, then the top with its own hold stage in a make of its own, so that the top is laid out on the routed partition. Each stage runs again only when the content of its inputs changes. The partition's two sign-off runs go beside the top's flow, and the top's runs follow once the partition's have passed. `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv`. The own checks read each level's final database by name (`6_final.odb`), and fail where it is missing. `make ci` runs the model's tests, the check of the generated cases, the four-state reset simulation, `signoff run --only lock,design,bench` and the coverage and mutants checks on both levels, the channel flow through global placement with its floorplan and scan check, and `signoff run --early` on both levels; the bench's runs `reset_meas` and `reset_fab` test the bridge's resets there. `make reset-crossing` stays out of CI. `.ci/run` passed on a clean clone of commit 5039708 with an empty HOME in 21 min 43 s, and on main at commit de71b23 in 15 min 33 s. `make check-faults` shows each own check passing on the built layouts and failing on its planted fault, and `make lef-compare-fault` does the same for the LEF comparison.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, test plan, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Python reference model and its tests |
| `tb/`, `tests/` | testbench, the project's own check benches, generated cases and planted faults |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/`, `mk/` | OpenROAD-flow-scripts configuration, hooks, generators, checks and hand-off |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | run table, run records, `signoff.csv` and layout pictures |

## Open

- The four partitions' median `clk_meas` arrivals spread 0.094 ns at the slow corner against the 0.08 ns band between the partitions (specification, Clock tree, Skew). Partition 3 is early (3.402 ns against 3.483 to 3.496 ns). Every sink lies in its own band, and the flat skew is 0.493 ns. Partition 3's clock mux sees the edge 0.089 ns early, because the west outer branch carries about twice the east one's capacitance, mostly coupling to the trunk and shift clock wires beside it. Mending it needs the branches' coupling held down in a new layout of the top (`runs/release_12.rst`, Causes of the misses).
- A channel table write (`HIST`, `PAT_SUM`, `PAT_COUNT`) cut by `rst_meas_n` within about five `clk_meas` cycles after the bridge issues it can end with ERROR after its SRAM word has changed: 126 of 204 such writes in `make reset-crossing-miss`, for falls 26.5 to 67.5 ns after the issue edge. The partition writes the SRAM five cycles before the bridge's answer becomes final. Writing it at that edge closes the window in zero-delay simulation, and needs a new layout of the partition. The interface note states the window (Resets).
- The stricter antenna deck (`make antenna-strict`, a report) marks 38 shapes inside the partition, ratios 217.1 to 221.8 against 200, where release 1.0.1 had none; two lie above the 220 that such a deck lets stand. Sign-off's antenna check and the kit's deck pass. Every marker lies at gates inside an SRAM, behind the BIST write enables and the address inputs, whose internal wiring the SRAM's LEF does not declare. Diodes beside those pins need a new layout of the partition (`signoff/pending`).
- The fixes of the design review's findings F1 and F4 rest on argument, not on simulation, and the top's mutant that holds `handshake_clear_n` at 1 survives the bench (test plan, Scan load and both resets).
- The functional port budgets take their reference register from the sign-off installation's `at_mean_arrival`, which in flat timing takes the partitions' registers into the mean while the top's sign-off does not. Flat functional timing passes with it; the test-mode budgets have one reference (specification, Test-mode budgets).
- The bench's RTL run takes 42 to 46 s, above the 40 s that a short run aims at.
- No Liberty view is written for the test modes; the stand-alone constraints with the netlists and SPEF are the test-mode views (integration notes, Timing views).
