# Tabor-TIA

Tabor-TIA is the digital back end of a tester timing-measurement chip: a four-channel time-interval jitter analyzer on IHP SG13G2 at 117.6 MHz. Each channel partition (`tia_channel`, placed four times) timestamps TDC edges against a 40-bit time base, tracks the data rate with a digital PLL, and builds a 512-bin TIE histogram and data-dependent averages over the last eight bits in three two-port SRAMs. The top (`tia_top`) holds the AHB-Lite host port, the time base, the acquisition sequencer, memory BIST and scan control with four staggered 25 MHz shift clocks.

![Routed tia_top](runs/img/top_routed.png)

**Status.** The RTL is frozen, and the outlines are fixed (doc/spec.rst, Outlines at RTL freeze). `tia_channel` is signed off: `signoff run` gives SIGNOFF PASS for the functional peak and for the shift workload (channel_route_3). `tia_top` has been built on the routed partition, and whole sign-off runs of both workloads were started on it (top_route_5). Every check of both runs passed except DRC, which did not finish (see Open): slack in all three modes at all three corners, electrical, clocks, crossings, gatesim, IR and LVS among them. The design as a whole is not signed off while any own check below fails. The figures come from the runs recorded in `runs/`, made with the files of commit a5cb7c7.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| edge rate, four channels | at least 470.0 Medges/s | 470.42 | bench `+test=workload` |
| setup, `tia_channel`, slow corner, every mode | slack >= 0 | +0.474 ns | channel_route_3 |
| hold, `tia_channel`, fast and slow corners, every mode | slack >= 0 | +0.008 ns fast, +0.105 ns slow | channel_route_3 |
| setup and hold, `tia_top`, every mode and corner | slack >= 0 | met (the slack check passes) | top_route_5 |
| flat timing, functional mode | slack >= 0 | setup +0.074 ns, hold +0.035 ns | top_route_5, `make flat-timing` |
| flat timing, shift and capture | slack >= 0 | hold -0.234 ns at `scan_out[32..34]` (open) | top_route_5, `make flat-timing` |
| `clk_meas` insertion, flat | at most 5.1 ns | 3.757 ns | top_route_5, `make clock-report` |
| `clk_meas` skew, flat, derated | at most 0.7 ns | 0.590 ns (nominal spread 0.334 ns) | top_route_5, `make clock-report` |
| hold buffers | under 8% of cell area | 2.11% (partition 1.85%, top 5.27%) | `make hold-buffers` |
| IR drop, partition, functional peak and shift | 0.3% (its share of 2%) | 0.135%, 0.039% | channel_route_3 |
| IR drop, top, functional peak | 1.3% (its share) | 0.27% VDD, 0.23% VSS | top_route_5 |
| IR drop, top, shift | 1.3% (its share) | 0.05% VDD, 0.05% VSS | top_route_5 |
| scan chains | at most 400, within 10% | 35 chains of 329 to 358, ratio 1.088, one shift clock each | `make check-chains` |
| scan shift simulation, final netlists | every chain | 35 of 35 chains pass | `make scan-shift-sim` |
| memory BIST, final netlists | all twelve SRAMs | bench `bist` passes in gatesim | channel_route_3, top_route_5 |
| partition utilization | 52% | 52.0% as sized, 54.5% placed, 58.7% routed | `make check-channels`, channel_route_3 |
| channels between partitions | at most 40 um | 39.84 um | `make check-channels` |
| DRC and LVS, partition | clean | clean | channel_route_3 |
| mutants, top (default draw) | 26 of 30, 14 of 20 control | 28, 19 | CI |
| coverage | 90% lines and branches | top 100% and 99.7%, partition 100% and 100% | CI |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Python reference model and its tests |
| `tb/`, `tests/` | testbench, the project's own check benches, generated cases and planted faults |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/`, `mk/` | OpenROAD-flow-scripts configuration, hooks, ECO stage, generators and checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | run table, run records and `signoff.csv` |

## Tools

The build needs OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the `signoff` command. The `signoff` command is the project's sign-off, and only `SIGNOFF PASS` counts as signed off. The items that it does not pass yet stand in `signoff/pending` with their figures, beside the project's own checks that fail.

## Use

```
make ci             # the test command that .ci/run calls (about 20 minutes)
make channel-final  # tia_channel to GDS, with its ECO stage
make channel-views  # its LEF and one Liberty view per corner for the top
make top-gds        # tia_top to GDS with the partition's layout
make checks         # the project's own checks on the latest layouts
make check-faults   # each own check on a planted fault, which must fail
make signoff        # every level to GDS, the signoff command on each for both workloads, then the own checks
```

`make ci` runs the model's tests, the check of the generated cases, the four-state reset simulation, `signoff run --only lock,design,bench` and the coverage and mutants checks on both levels, the channel flow through global placement with its floorplan and scan check, and `signoff run --early` on both levels. A run of `.ci/run` on a clean clone of a5cb7c7 passed; the commits after it change documents, run records, the pending list and the layout picture script only. `make check-faults` shows each own check passing on the built layouts and failing on its planted fault (run on the layouts of top_route_5).

## Open

- `tia_top`: the flat DRC deck of both whole runs did not finish. Seven of its nine rule files found no error, and the other two (extra0 and extra4) were still running after 206 minutes when the runs were stopped, so the top has no verdict and no row in `runs/signoff.csv` yet. Every other check of both runs passed.

- Flat timing in shift and capture: the top's own chain outputs `scan_out[32]` to `scan_out[34]` miss hold by 0.234 ns (slow) and 0.168 ns (fast). Flat, the shift clock's mean arrival takes in partition 0's registers, which sit 0.2 to 0.3 ns after the top's own, so the budget counts from a later edge than the top's own sign-off uses. The fix is to give these outputs the same repair margin as the host outputs in the top's flow SDC.
- `make signoff` has not been run end to end from a clean checkout. The levels were built and signed off target by target in one build folder with the same make targets.
- The partition's fast-corner hold margin is 0.008 ns.
