# Tabor-TIA

Tabor-TIA is the digital back end of a tester timing-measurement chip: a four-channel time-interval jitter analyzer on IHP SG13G2 at 117.6 MHz. Each channel partition (`tia_channel`, placed four times) timestamps TDC edges against a 40-bit time base, tracks the data rate with a digital PLL, and builds a 512-bin TIE histogram and data-dependent averages over the last eight bits in three two-port SRAMs. The top (`tia_top`) holds the AHB-Lite host port and its bridge into the measurement clock, the time base, the acquisition sequencer, memory BIST and scan control with four staggered 25 MHz shift clocks. In release 1.2.4 the chip places 97,213 cells, four partitions of 22,625 and the top's own 6,713, with scan, clock tree, repair cells and antenna diodes, against the 84,000 that the requirements estimate, and 12 SRAMs.

![Routed tia_top of release 1.2.4, drawn from its GDS with the partitions' own layout](runs/img/release_124_top.png)

**Status.** The current release is 1.2.4, the build of commit 5512742 from an empty build folder (run record `runs/release_124.rst`). It is a new layout of the top with the outline and pins of release 1.2.3 and release 1.2.3's partition, byte for byte. Its top's clock tree hook moves late branch buffers to earlier drivers, which brings every `clk_meas` sink into its band, and its time base counts in five 8-bit segments with registered carries, proved equal to a 40-bit count. `signoff` gives SIGNOFF PASS on `tia_channel` and on `tia_top`, each in the functional-peak run and in the shift-workload run, recorded with `--record` and again with `--release`, and `make handoff` built its views and passed both of its checks. Every own check passes and `signoff/pending` is empty. The top's two recorded runs were made a second time on the same databases, after the first failed to compile the planted faults on a full disk (run record). The figures in this README come from that build; later commits add only its run record, documents, the records of two runs on the same commit that changed nothing in it (`runs/rebuild_124.rst`, a second build that gave release_124's figures again and the integration notes' figures that its record lacked, and `runs/drain_1.rst`), and a check of the sequencer's drain in the bench's `window` run with a planted fault that it must catch (test plan, Drain). That check changes no RTL, constraint or flow input, so release 1.2.4's layout stands; sign-off's bench and faults checks passed with it on the RTL, and its gate-level runs have not been made.

## Targets

Measured on release 1.2.4 (run record `runs/release_124.rst`, commit 5512742).

| target | limit | measured | run or check |
|---|---|---|---|
| edge rate, four channels | at least 470.0 Medges/s | 470.42 | bench `+test=workload` |
| setup, `tia_channel`, slow corner, every mode | slack >= 0 | +0.209 ns | sign-off |
| hold, `tia_channel`, fast and slow corners, every mode | slack >= 0 | +0.015 ns fast, +0.137 ns slow | sign-off |
| setup, `tia_top`, slow corner, every mode | slack >= 0 | +0.099 ns (functional, `scan_in[28]` into partition 3; the time base +2.6 ns; shift and capture +5.292) | sign-off |
| hold, `tia_top`, every mode | slack >= 0 | functional +0.072 ns fast, +0.240 ns slow; shift and capture +0.050 ns fast | sign-off |
| slew, capacitance and fanout, both levels | Liberty and SDC limits | within limits | sign-off |
| flat timing, every mode, slow and fast corners | slack >= 0 | worst setup +0.193 ns (functional, slow), worst hold +0.017 ns (functional, fast); shift and capture hold +0.018 ns (fast) | `make flat-timing` |
| `clk_meas` insertion, flat, slow corner | at most 5.1 ns | 3.901 ns (typical 2.509, fast 1.740) | `make clock-report` |
| `clk_meas` skew, flat, slow corner, derated | at most 0.7 ns, built to 0.65 | 0.444 ns (nominal spread 0.181 ns); typical 0.308, fast 0.248 | `make clock-report` |
| clock tree bands (specification, Clock tree, Skew) | every sink in its band; partitions' medians within 0.08 ns | every sink in its band, the top's latest 26 ps inside its end; partitions' medians within 0.031 ns | `make tree-band` |
| `scan_en` capture window, flat | a window inside the 10 ns after the `clk_shift3` edge | 0.065 to 8.107 ns slow, 0.135 to 8.349 typical, 0.170 to 8.504 fast | `make scan-en-window` |
| hold buffers | under 8% of cell area | 2.72% of the chip (partition 2.28%, top's own cells 7.79%), the ECO stages' delay cells counted | `make hold-buffers` |
| IR drop, partition, functional peak and shift | 0.3% (its share of 2%) | 0.115% VDD and 0.135% VSS functional peak, 0.033% and 0.035% shift | sign-off |
| IR drop, top, functional peak and shift | 1.3% (its share) | 0.269% VDD and 0.237% VSS functional peak, 0.049% and 0.055% shift | sign-off |
| scan chains | at most 400, within 10% | 35 chains of 329 to 361, ratio 1.097, one shift clock each | `make check-chains` |
| scan shift simulation, final netlists | every chain | 35 of 35 chains | `make scan-shift-sim` |
| scan capture simulation, final netlists | every scanned flop against the netlist before scan insertion | chip: 10,990 flops compared, 640 masked behind the SRAMs, no mismatch; partition alone: 2,477 and 160 | `make scan-capture-sim` |
| memory BIST, final netlists | all twelve SRAMs | bench `bist` passes in gate simulation of both levels | sign-off gatesim |
| bridge and table write resets (design review, E2, E3, T1, G1 to G5) | no stale OKAY, no effect after ERROR, writes whole or not at all | E2, E3 and `TABLE` pass on this RTL and fail on release 1.1's bridge and release 1.2's table writes; the reset's fall reaches every SRAM enable and unreset top register at one edge, setup +0.294 ns slow, hold +1.237 ns fast | `make reset-crossing`, `make reset-assert` |
| stricter antenna deck (a report) | none above the 220 that such a deck lets stand | top: no marker | `make antenna-strict` |
| hand-off timing views against flat timing | at most 10 ps lenient | 422 port and clock pairs within 5.7 ps | `make handoff-views-check` |
| outline, pins and layers against release 1.2.3 | unchanged | both levels' LEF views equal in outline, pins, order and layers | `make lef-compare` |
| partition utilization | 52% | 54.5% placed | `make check-channels` |
| channels between partitions | at most 40 um | 39.84 um | `make check-channels` |
| DRC and LVS | clean | clean at both levels, the kit's whole deck on each | sign-off |
| mutants | 85% of all, 70% of control | partition 29 of 30 and 19 of 20, top 28 of 30 and 20 of 20 | sign-off |
| coverage | 90% lines and branches | 100% and 100% at both levels | sign-off |

## Releases

Each release builds from its own commit in an empty build folder, with the commands given. Each command line runs in the order given, after the one before has ended.

| release | commit | commands | run record |
|---|---|---|---|
| 1.2.4 | 5512742 | `make -k -j 4 signoff SIGNOFF_THREADS=4 SIGNOFF_ARGS=--record`, then `make release SIGNOFF_THREADS=4` | `runs/release_124.rst` |
| 1.2.3 | 85411d9 | `make -k -j 4 signoff SIGNOFF_THREADS=4 SIGNOFF_ARGS=--record`, then `make release SIGNOFF_THREADS=4` | `runs/release_123.rst` |
| 1.2.2 | d3c3f93 | `make -k -j 4 signoff SIGNOFF_THREADS=4 SIGNOFF_ARGS=--record`, then `make release SIGNOFF_THREADS=4` | `runs/release_122.rst` |
| 1.2.1 | 1cc07b3 | `make -k -j 4 signoff SIGNOFF_THREADS=4 SIGNOFF_ARGS=--record`, then `make release SIGNOFF_THREADS=4` (release runs on both levels in both workloads, then `make handoff`) | `runs/release_121.rst` |
| 1.2 | de71b23 | `make -k -j 4 signoff SIGNOFF_THREADS=4 SIGNOFF_ARGS=--record`, then `make release SIGNOFF_THREADS=4` | `runs/release_12.rst` |
| 1.1 | abe79d4 | `make -k -j 4 signoff SIGNOFF_THREADS=4 SIGNOFF_ARGS=--record` (release 1.0.1's layout), then `make release-1.1 SIGNOFF_THREADS=4` (the ECO stage on the routed top and its sign-off) and `make handoff-1.1` | `runs/release_11.rst`, rebuilt in `runs/rebuild_1.rst` |
| 1.0.1 | ebf0b07 | `make -k -j 4 signoff SIGNOFF_THREADS=4 SIGNOFF_ARGS=--record`, then `make release SIGNOFF_THREADS=4` | `runs/release_101.rst` |
| 1.0 | ae6bbef | `make -k -j 4 signoff SIGNOFF_THREADS=4 SIGNOFF_ARGS=--record`, then `make release SIGNOFF_THREADS=4` | `runs/release_1.rst` |

Releases 1.0.1 and 1.1 have the same partition and differ in the top's bridge. Releases 1.2 to 1.2.3 are new layouts of both levels with the outline, pins, pin order and layers of release 1.1 (integration notes, Outline and views); release 1.2.1 changes the partition's table write strobes and its flow, release 1.2.2 the clock tree hooks and the top's hold stage, release 1.2.3 the measurement domain's reset synchronizer and the bridge's wake, and release 1.2.4, a new layout of the top on release 1.2.3's partition, the top's tree hook and the time base. The story of each earlier release stays in its run record.

## Tools

The build needs OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys with `read_slang`, SymbiYosys with yices, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the `signoff` command. The `signoff` command is the project's sign-off, and only `SIGNOFF PASS` counts as signed off. An item that misses stands in `signoff/pending` with its figure and cause.

## Use

```
make ci                                   # the test command that .ci/run calls (about 12 to 22 minutes)
make -k -j 4 signoff SIGNOFF_THREADS=4    # every level to GDS, signoff on each level in both workloads, the own checks
make release SIGNOFF_THREADS=4            # after make signoff with SIGNOFF_ARGS=--record: signoff --release on each level in both workloads, then make handoff
make handoff                              # hand-off views of the last build into build/handoff, with their checks
make tree-band                            # each level's clock sinks against the bands of the specification (Clock tree, Skew)
make reset-crossing                       # the reset runs E2, E3 and TABLE: pass on this RTL, fail on release 1.1's bridge and release 1.2's table writes
make time-base-proof                      # the segmented time base equals a 40-bit count (k-induction); make time-base-proof-fault must see it fail
make reset-assert                         # the clk_meas reset's fall through every clear to the SRAM enables and unreset top registers, one edge, both corners
make lef-compare LEF_BASELINE=DIR         # both levels' hand-off LEF views against an earlier release's (outline, pins, order, layers)
make antenna-strict                       # the kit's antenna deck without credit for drivers joined above, on the top's GDS (a report)
make check-faults                         # each own check on a planted fault, which must fail
```

`make signoff` builds the partition, its ECO stage and its views, then the top with its own hold stage in a make of its own, so that the top is laid out on the routed partition. Each stage runs again only when the content of its inputs changes. The partition's two sign-off runs go beside the top's flow, and the top's runs follow once the partition's have passed. `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv`. The own checks read each level's final database by name (`6_final.odb`), and fail where it is missing. `make ci` runs the model's tests, the check of the generated cases, the time base proof and its fault, the four-state reset simulation, `signoff run --only lock,design,bench` and the coverage and mutants checks on both levels, the channel flow through global placement with its floorplan and scan check, and `signoff run --early` on both levels; the bench's runs `reset_meas` and `reset_fab` test the bridge's resets there. `make reset-crossing` stays out of CI. `.ci/run` passed on a new work tree of commit 5512742, this release's commit, with an empty HOME in 14 min 43 s, beside the release build. `make check-faults` shows each own check passing on the built layouts and failing on its planted fault, and `make lef-compare-fault` does the same for the LEF comparison.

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

- `make reset-assert` leaves out the SRAMs' address and data pins, the partitions' pipeline registers without reset and three bridge registers on written arguments; no gate-level simulation with the layout's delays was run, and in the test modes only the tester's timing of the fall keeps it away from partitions 1 to 3's edges (design review, T2).
- The balance of the partitions' clock muxes is mended on the extraction before the top's hold stage routes again; the route moved the mux inputs by up to 0.015 ns in this release, and a larger move would show only in the flat band check.
- The top's hold cells are 7.79% of its own cell area against the limit of 8%, up from 6.65% in release 1.2.3, and the chain ratio is 1.097 against 1.10; neither was analysed further (run record release_124).
- OpenROAD aborts in the top's timing-driven global placement on this netlist unless the first pass only estimates its resizer changes (`GPL_KEEP_OVERFLOW = 0.5`); no report of the abort was made.
- The time base's upper segments are reached by the proof only; the bench cannot run the 65,536 cycles to segment 2's first step.
- The fixes of the design review's findings F1 and F4 rest on argument, not on simulation, and the top's mutant that holds `handshake_clear_n` at 1 survives the bench (test plan, Scan load and both resets).
- The functional port budgets take their reference register from the sign-off installation's `at_mean_arrival`, which in flat timing takes the partitions' registers into the mean while the top's sign-off does not. Flat functional timing passes with it; the test-mode budgets have one reference (specification, Test-mode budgets).
- The reference model stops a channel's PLL one slot earlier than the RTL. In the model the last NCO step is in the slot whose time base value is 31 after the window's end; in the RTL it is 32 after it, as the interface note gives (Sequencer). `UI` read after an acquisition therefore differs where an edge 29 slots after the window's end carries a loop correction. The generated cases are built so that no expected word depends on the drain (`tests/cases/gen_cases.py` keeps only cases whose words are the same with drains of 20 and 48 cycles), so no comparison with the model sees the difference. The bench's `window` run checks the RTL's slot from the pins alone: an edge 29 slots after the window's end must move `UI` and one 30 slots after it must not (test plan, Drain). Run record `runs/drain_1.rst` shows it on the whole chip: the bench's `gate` case rebuilt with edges through the drain and the loop's integral gain on, outside the repository, gives in Verilator every word that the model gives with a 33-cycle drain, and differs from the model's 32 in `UI` only. Neither the model nor the RTL has been changed.
- No Liberty view is written for the test modes; the stand-alone constraints with the netlists and SPEF are the test-mode views (integration notes, Timing views).
