# Tabor-TIA

Tabor-TIA is the digital back end of a tester timing-measurement chip: a four-channel time-interval jitter analyzer on IHP SG13G2 at 117.6 MHz. Each channel partition (`tia_channel`, placed four times) timestamps TDC edges against a 40-bit time base, tracks the data rate with a digital PLL, and builds a 512-bin TIE histogram and data-dependent averages over the last eight bits in three two-port SRAMs. The top (`tia_top`) holds the AHB-Lite host port, the time base, the acquisition sequencer, memory BIST and scan control with four staggered 25 MHz shift clocks. In release 1.0.1 the chip places 96,184 cells, four partitions of 22,430 and the top's own 6,464, with scan, clock tree, repair cells and antenna diodes, against the 84,000 that the requirements estimate, and 12 SRAMs.

![Routed tia_top of release 1.0.1, drawn from its GDS with the partitions' own layout](runs/img/release_101_top.png)

**Status.** Release 1.0.1 is the build of commit ebf0b07, made from an empty build folder in one run (run record `runs/release_101.rst`): `make signoff` with `--record`, `signoff run --release` on both levels in both workloads, and `make handoff`. `signoff` gives SIGNOFF PASS on `tia_channel` and on `tia_top`, each in the functional-peak run and in the shift-workload run, both recorded and with `--release`. Two of the project's own checks miss on it, both listed in `signoff/pending`: flat hold in shift and capture at the fast corner (-0.004 ns at `hreadyout`) and the flat `clk_meas` skew at the slow corner (0.741 ns against 0.7 ns). `make handoff` built its views and passed both of its checks. Later commits add the release 1.1 stage, checks, documents and run records, and change no input of release 1.0.1's flow or sign-off. A second clean build on commit abe79d4 (run record `runs/rebuild_1.rst`) gave every database that sign-off reads byte for byte again, at both levels and for both releases, and the same sign-off figures but for run times.

**Release 1.1** is the functional ECO that lifts the test-mode rule on `hresetn` (interface note, Resets). Its RTL and bench changes are patches in `eco/`, and `make release-1.1` builds it from release 1.0.1's routed top by a scripted stage (`flow/tia_top/functional_eco.tcl`). Built on release 1.0.1's build with the stage of commit 3f43347 and signed off with the configuration of commit 98e2b74 (run record `runs/release_11.rst`), `signoff/tia_top_eco.toml` gives SIGNOFF PASS in the functional-peak run and in the shift workload, recorded. The stage added 328 cells and removed 228, moved none and rerouted 893 nets, inside the goals set from the patch (373, 0 and 1,020); setup is +0.281 ns and hold +0.025 ns. Every own check passes on it but the flat skew, which misses as in release 1.0.1 (0.738 ns), and `make handoff-1.1` built its views and passed both hand-off checks.

**Later runs on both releases.** `make antenna-strict` finds no marker on the final GDS of release 1.0.1 or of release 1.1, and `make check-faults` passes each own check on the final layouts of both releases and catches each planted fault made from them (27 of 27 lines each; run records `runs/release_101.rst` and `runs/release_11.rst`). The skew miss is analysed in `runs/skew_1.rst` (commit 300272a), and `make known-misses` (commit ca37890) shows the review findings E2 and E3 on both releases. These runs change no layout, and the README's figures above still come from release_101 and release_11.

**Release 1.0** was the build of commit ae6bbef (run record `runs/release_1.rst`).

## Targets

Measured on release 1.0.1 (run record `runs/release_101.rst`, commit ebf0b07).

| target | limit | measured | run or check |
|---|---|---|---|
| edge rate, four channels | at least 470.0 Medges/s | 470.42 | bench `+test=workload` |
| setup, `tia_channel`, slow corner, every mode | slack >= 0 | +0.461 ns | sign-off |
| hold, `tia_channel`, fast and slow corners, every mode | slack >= 0 | +0.036 ns fast, +0.157 ns slow | sign-off |
| setup, `tia_top`, slow corner, every mode | slack >= 0 | +0.285 ns (functional, `scan_in[28]` to partition 3; shift and capture +5.397) | sign-off |
| hold, `tia_top`, every mode | slack >= 0 | functional +0.071 ns fast, +0.234 ns slow; shift and capture +0.024 ns fast | sign-off |
| slew, capacitance and fanout, both levels | Liberty and SDC limits | within limits | sign-off |
| flat timing, every mode, slow and fast corners | slack >= 0 | **missed**: hold -0.004 ns at `hreadyout` in shift and capture, fast corner; otherwise worst setup +0.146 ns (functional, slow), worst hold +0.036 ns (functional, fast) | `make flat-timing` |
| `clk_meas` insertion, flat, slow corner | at most 5.1 ns | 3.895 ns (typical 2.473, fast 1.699) | `make clock-report` |
| `clk_meas` skew, flat, slow corner, derated | at most 0.7 ns | **missed**: 0.741 ns (nominal spread 0.484 ns); typical 0.463, fast 0.314 | `make clock-report` |
| `scan_en` capture window, flat | a window inside the 10 ns after the `clk_shift3` edge | 0 to 6.52 ns slow, 0 to 7.42 typical, 0 to 7.98 fast | `make scan-en-window` |
| hold buffers | under 8% of cell area | 2.31% (partition 2.06%) | `make hold-buffers` |
| IR drop, partition, functional peak and shift | 0.3% (its share of 2%) | 0.118% VDD and 0.110% VSS functional peak, 0.032% and 0.033% shift | sign-off |
| IR drop, top, functional peak and shift | 1.3% (its share) | 0.26% VDD and 0.23% VSS functional peak, 0.05% and 0.05% shift | sign-off |
| scan chains | at most 400, within 10% | 35 chains of 329 to 358, ratio 1.088, one shift clock each | `make check-chains` |
| scan shift simulation, final netlists | every chain | 35 of 35 chains | `make scan-shift-sim` |
| scan capture simulation, final netlists | every scanned flop against the netlist before scan insertion | chip: 10,966 flops compared, 640 masked behind the SRAMs, no mismatch; partition alone: 2,473 and 160 | `make scan-capture-sim` |
| memory BIST, final netlists | all twelve SRAMs | bench `bist` passes in gate simulation of both levels | sign-off gatesim |
| memory BIST against SRAM faults | the fail flags of the faulty SRAMs exactly | clean run and three fault runs pass on RTL (stuck-at, port A read, port B read and one-port write faults in every SRAM type) | extra bench `tia_bist_fault_tb` |
| hand-off timing views against flat timing | at most 10 ps lenient | 420 port and clock pairs within 5.7 ps | `make handoff-views-check` |
| partition utilization | 52% | 52.0% as sized, 54.6% placed | `make check-channels`, `make channel-check` |
| channels between partitions | at most 40 um | 39.84 um | `make check-channels` |
| DRC and LVS | clean | clean at both levels, the kit's whole deck on each; the top's in 30 minutes | sign-off |
| mutants | 26 of 30, 14 of 20 control | partition 29 and 19, top 30 and 19, default draw | sign-off |
| coverage | 90% lines and branches | 100% and 100% partition, 100% and 99.7% top | sign-off |

## Exit criteria

| criterion | state | evidence |
|---|---|---|
| 1. Setup and hold closed in all three modes at both corners | met in sign-off at both levels; flat timing misses hold by 0.004 ns at `hreadyout` in the test modes at the fast corner, and the flat `clk_meas` skew misses by 41 ps (both in `signoff/pending`) | `runs/release_101.rst` |
| 2. IR drop within 2% in both workloads | met: at most 0.118% + 0.26% on VDD at the workload's power, against 1.6% | sign-off IR of both levels |
| 3. Scan shift simulation on the final netlist through every chain | met: 35 of 35 chains on the staggered clocks | `make scan-shift-sim` |
| 4. Memory BIST on all twelve SRAMs in simulation of the final netlist | met | sign-off gatesim, bench `bist`, both levels |
| 5. Hand-off views | met: `make handoff` on release 1.0.1 builds the top GDS with the partitions, LEF, Liberty per corner, netlists with and without physical cells, SPEF at both RC corners, one stand-alone SDC per mode and level (within 1.3 ps of the project's constraints), and IR results of both workloads (`runs/release_101_ir.csv`, drop maps in `runs/img/`) | `doc/integration.rst` |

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

The build needs OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the `signoff` command. Release 1.1's stage also needs `z3`, `patch` and `rsync`. The `signoff` command is the project's sign-off, and only `SIGNOFF PASS` counts as signed off. An item that misses stands in `signoff/pending` with its figure and cause; the list holds the two own-check misses of release 1.0.1.

## Use

```
make ci                                   # the test command that .ci/run calls (about 21 minutes)
make -k -j 4 signoff SIGNOFF_THREADS=4    # every level to GDS, signoff on each level in both workloads, the own checks
make release SIGNOFF_THREADS=4            # after make signoff with SIGNOFF_ARGS=--record: signoff --release on each level in both workloads, then make handoff
make handoff                              # hand-off views of the last build into build/handoff, with their checks
make release-1.1 SIGNOFF_THREADS=4        # release 1.1: the ECO stage on release 1.0.1's routed top, its sign-off in both workloads and the own checks
make handoff-1.1                          # hand-off views of release 1.1 into build/handoff-1.1
make antenna-strict                       # the kit's antenna deck without credit for drivers joined above, on the top's GDS (a report)
make check-faults                         # each own check on a planted fault, which must fail
make eco-bench-fault                      # reset_fab_test must pass on release 1.1's RTL and fail on release 1.0.1's bridge (Verilator)
make known-misses                         # runs that show the open bridge faults E2 and E3 on both releases (passes while they show)
```

`make signoff` builds the partition, its ECO stage and its views, then the top with its own hold ECO stage in a make of its own, so that the top is laid out on the routed partition. Each stage runs again only when the content of its inputs changes. The partition's two sign-off runs go beside the top's flow, and the top's runs follow once the partition's have passed. `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv`. The clean build of release 1.0.1 took 2 h 44 min for `make signoff` (9,831 s), the release runs and hand-off after it on 15 cores.

`make release-1.1` (after `make signoff`, in the same folder) applies the patches in `eco/` to a copy of `rtl/` and `tb/` in `build/eco/src`, synthesises the copy as the top's flow does, lists the endpoints whose function changed and their new cones (`scripts/eco_plan.py`), and builds them into release 1.0.1's routed top (`flow/tia_top/functional_eco.tcl`). Its sign-off configuration is `signoff/tia_top_eco.toml`, with a frozen table against release 1.0.1's top and goals on the cells added, cells moved and nets rerouted.

`.ci/run` passed on a clean clone of commit 01547f1 with an empty HOME in 16 min 0 s; later commits change documents and run records only. `make ci` runs the model's tests, the check of the generated cases, the four-state reset simulation, `signoff run --only lock,design,bench` and the coverage and mutants checks on both levels, the channel flow through global placement with its floorplan and scan check, and `signoff run --early` on both levels. `make check-faults` shows each own check passing on the built layouts and failing on its planted fault. `make handoff-check-fault` and `make handoff-views-check-fault` do the same for the hand-off checks.

## Open

- Flat timing misses hold in shift and capture at the fast corner by 0.004 ns at the output `hreadyout` (release 1.0.1). Its test-mode budget counts from the mean `clk_shift0` arrival, which flat timing takes over partition 0's registers as well as the top's, while the top's sign-off and hold stage see the top's registers only. Sign-off passes the path. Release 1.1's stage leaves it at +0.024 ns.
- The flat `clk_meas` skew at the slow corner is 0.741 ns against 0.7 ns (release 1.0.1; release 1.1 0.738 ns, release 1.0 0.676 ns). Both ends are single sinks that the tree builder left apart from their branches (run record `runs/skew_1.rst`). The early end, `u_boundary1/rdata[10]`, hangs on a branch buffer of the top's tree without a leaf buffer, 0.113 ns before every other top sink. The late end, partition 2's `u_count_ram` port B clock, passes one more latency-balancing buffer than the other SRAM clock pins. The body of the partition's tree is as tight as in release 1.0. Mending either end needs a new layout, which neither release allows.
- The review of release 1.1's change found two older faults of the bridge that it does not fix (design review, E2 and E3). `make known-misses` shows both on both releases. A write answered with ERROR around a short `rst_meas_n` pulse can still be carried out after the reset (E3: 42 writes, in capture mode and in functional mode). `hresetn` falling inside the capture window of the `clk_meas` edge that takes a write can let part of the write through (E2, shown with a bench model of that window: 2 of 8 writes landed at another word). The interface note gives the host a rule that avoids E3 in every case that the runs tried.
- Sign-off's planted faults rerun only the design's own bench, so no planted fault of release 1.1's configuration shows its run `reset_fab_test` failing. `make eco-bench-fault` stands in: the run passes on release 1.1's RTL and fails on release 1.0.1's bridge with 76 errors (test plan).
- The fix of the top's flow digests (commit 01547f1) has not run through a full build. Before it, a make through `top-final` after `make signoff` ran the top's flow again from synthesis, with the same databases as a result (`runs/rebuild_1.rst`).
- The own checks take each level's latest database by date. After a hand-run of an earlier stage in a finished build they read that stage: the first `make check-faults` on release 1.0.1 read the top's `3_2_place_iop` that way, and was run again on the final layout (`runs/release_101.rst`, Later runs).
- No Liberty view is written for the test modes; the stand-alone constraints with the netlists and SPEF are the test-mode views (integration notes, Timing views).
