# Tabor-TIA

Tabor-TIA is the digital back end of a tester timing-measurement chip: a four-channel time-interval jitter analyzer on IHP SG13G2 at 117.6 MHz. Each channel partition (`tia_channel`, placed four times) timestamps TDC edges against a 40-bit time base, tracks the data rate with a digital PLL, and builds a 512-bin TIE histogram and data-dependent averages over the last eight bits in three two-port SRAMs. The top (`tia_top`) holds the AHB-Lite host port, the time base, the acquisition sequencer, memory BIST and scan control with four staggered 25 MHz shift clocks. The chip places 95,866 cells, four partitions of 22,364 and the top's own 6,410, with scan, clock tree, repair cells and antenna diodes, against the 84,000 that the requirements estimate, and 12 SRAMs.

![Routed tia_top, drawn from its GDS with the partitions' own layout](runs/img/top_routed.png)

**Status.** The figures below come from one build from a clean checkout (run record `runs/closure_1.rst`), made with `make -k -j 4 signoff` on the files of commit 65ea811, and from its continuation on commit 10ed787 (`runs/closure_2.rst`). `tia_channel` is signed off: SIGNOFF PASS for the functional peak and for the shift workload in both, recorded in `runs/signoff.csv` from closure_2, whose bench holds every check of the test plan. `tia_top` is not signed off. In closure_1 its runs missed hold in shift and capture by 0.060 ns at four inputs of partition 3 (`scan_in[24..28]`) and one capacitance by 6 fF. In closure_2 the capacitance passes and the hold miss is 0.024 ns at two endpoints, but the fill trim left one pSD.b marker, whose fix (commit 5dce037) is not yet built. Both misses stand in `signoff/pending`. Every own check passes in both builds, flat timing in all three modes at both corners among them. The design as a whole is therefore not signed off, and release 1.0 has not been made.

## Targets

Measured in closure_1 (commit 65ea811). Where closure_2 (commit 10ed787) changed a figure, the table gives both.

| target | limit | measured | run or check |
|---|---|---|---|
| edge rate, four channels | at least 470.0 Medges/s | 470.42 | bench `+test=workload` |
| setup, `tia_channel`, slow corner, every mode | slack >= 0 | +0.491 ns | sign-off |
| hold, `tia_channel`, fast and slow corners, every mode | slack >= 0 | +0.060 ns fast, +0.153 ns slow | sign-off |
| setup, `tia_top`, slow corner, every mode | slack >= 0 | +0.366 ns | sign-off |
| hold, `tia_top`, functional mode | slack >= 0 | +0.074 ns fast, +0.246 ns slow | sign-off |
| hold, `tia_top`, shift and capture | slack >= 0 | -0.060 ns fast at `scan_in[26]` into partition 3; closure_2 -0.024 ns at `scan_in[27]` (open) | sign-off |
| slew, capacitance and fanout, `tia_top` | Liberty and SDC limits | one net 306 fF against 300 fF, `u_boundary1/reg_req`; closure_2 within limits | sign-off |
| flat timing, every mode, slow and fast corners | slack >= 0 | worst setup +0.224 ns, worst hold +0.060 ns | `make flat-timing` |
| `clk_meas` insertion, flat, slow corner | at most 5.1 ns | 3.884 ns (typical 2.479, fast 1.694) | `make clock-report` |
| `clk_meas` skew, flat, slow corner, derated | at most 0.7 ns | 0.585 ns (nominal spread 0.330 ns) | `make clock-report` |
| hold buffers | under 8% of cell area | 2.12% (partition 1.85%, top 5.29%) | `make hold-buffers` |
| IR drop, partition, functional peak and shift | 0.3% (its share of 2%) | 0.134%, 0.039% | sign-off |
| IR drop, top, functional peak and shift | 1.3% (its share) | 0.27% VDD and 0.23% VSS functional peak, 0.05% and 0.05% shift | sign-off |
| scan chains | at most 400, within 10% | 35 chains of 329 to 358, ratio 1.088, one shift clock each | `make check-chains` |
| scan shift simulation, final netlists | every chain | 35 of 35 chains | `make scan-shift-sim` |
| memory BIST, final netlists | all twelve SRAMs | bench `bist` passes in gate simulation of both levels | sign-off gatesim |
| partition utilization | 52% | 52.0% as sized, 54.5% placed, 58.7% routed | `make check-channels`, sign-off |
| channels between partitions | at most 40 um | 39.84 um | `make check-channels` |
| DRC and LVS | clean | clean at both levels, the top with the kit's whole deck in 26 minutes; closure_2's top one pSD.b marker (open) | sign-off |
| partition-edge antennas, stricter deck | ratio up to 220 may stand | 212.6 worst | closure_1 record |
| mutants | 26 of 30, 14 of 20 control | partition 29 and 18 (closure_2), top 29 and 19 (closure_1); every survivor of three draws a level is caught or listed as equivalent in `doc/test_plan.rst` | sign-off |
| coverage | 90% lines and branches | 100% and 100% partition, 100% and 99.7% top | sign-off |

## Exit criteria

| criterion | state | evidence |
|---|---|---|
| 1. Setup and hold closed in all three modes at both corners | not met at the top's own sign-off: shift and capture hold -0.060 ns at four inputs of partition 3 | sign-off of both levels; flat timing passes everywhere (closure_1) |
| 2. IR drop within 2% in both workloads | met: at most 0.134% + 0.27% on VDD at the workload's power, against 1.6% | sign-off IR of both levels |
| 3. Scan shift simulation on the final netlist through every chain | met: 35 of 35 chains on the staggered clocks | `make scan-shift-sim` |
| 4. Memory BIST on all twelve SRAMs in simulation of the final netlist | met | sign-off gatesim, bench `bist`, both levels |
| 5. Hand-off views | built by `make handoff` from closure_1: top GDS with the partitions, LEF, Liberty per corner, netlists, SPEF, one stand-alone SDC per mode and level (checked within 0.6 ps of the project's constraints), IR results of both workloads; the job is not done while the top is open | `runs/closure_1.rst`, `doc/integration.rst` |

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

The build needs OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the `signoff` command. The `signoff` command is the project's sign-off, and only `SIGNOFF PASS` counts as signed off. The items that it does not pass yet stand in `signoff/pending` with their figures.

## Use

```
make ci                                   # the test command that .ci/run calls (about 20 minutes)
make -k -j 4 signoff SIGNOFF_THREADS=4    # every level to GDS, signoff on each level in both workloads, the own checks
make handoff                              # hand-off views of the last build into build/handoff, with their check
make check-faults                         # each own check on a planted fault, which must fail
```

`make signoff` builds the partition, its ECO stage and its views, then the top in a make of its own, so that the top is laid out on the routed partition. Each stage runs again only when the content of its inputs changes. The partition's two sign-off runs go beside the top's flow, and the top's runs follow once the partition's have passed. `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv`. A build from nothing takes about three hours on 15 cores.

`make ci` runs the model's tests, the check of the generated cases, the four-state reset simulation, `signoff run --only lock,design,bench` and the coverage and mutants checks on both levels, the channel flow through global placement with its floorplan and scan check, and `signoff run --early` on both levels. `make check-faults` shows each own check passing on the built layouts and failing on its planted fault. `make handoff-check-fault` does the same for the hand-off SDC check.

## Open

- `tia_top`, hold in shift and capture at the fast corner, at inputs of partition 3 (`scan_in[24..28]`). The top's sign-off counts the test-mode budgets of partition 3's pins from `clk_shift3`'s source, as the top holds no register on that clock, and the flow's functional setup margin on the same inputs limits its hold repair. Flat timing, which sees the partition's registers, passes these paths with +0.92 ns of hold. With a 0.3 ns margin (closure_1) the miss was -0.060 ns; with 0.1 ns (closure_2) it is -0.024 ns at `scan_in[27]`. The next attempt is a hold ECO stage on the routed top.
- `tia_top`, DRC: closure_2's top has one pSD.b marker where the fill trim left a run 0.48 um short of the run across a VSS rail. Commit 5dce037 ends every kept run on a tile edge; it has been checked for placement on that top, not yet through the deck.
- The top's figures in `runs/signoff.csv` come from runs that did not pass.
- With `hresetn` alone pulsed in capture mode, where both halves of the bridge run on `clk_shift0`, the first read after release can return the ID word or the cut read's data with OKAY. The interface note states no exception for the test modes. The bench tests `hresetn` alone with the functional clocks only, and the bridge or the note needs a decision.
- Release 1.0 has not been made, and `signoff run --release` has not been run. `make handoff` has been run on closure_1, and its SDC check passes. The top's Liberty views carry the functional clocks only.
- The partition's Liberty views leave out the derates of its internal paths, so the top's sign-off reads paths into a partition up to about 0.2 ns optimistic. Flat timing, which passes, is the check that covers them.
- `scan_en` is held by case analysis in both test modes, so its switch between shift and capture is not timed, and no simulation applies a shift, capture and shift sequence.
- `make signoff` ran as five starts of the same command in one build folder, as the fixes of the two records went in. Each start rebuilt only the stages whose inputs had changed.
