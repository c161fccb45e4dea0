# Tabor-TIA

Tabor-TIA is the digital back end of a tester timing-measurement chip: a four-channel time-interval jitter analyzer on IHP SG13G2 at 117.6 MHz. Each channel partition (`tia_channel`, placed four times) timestamps TDC edges against a 40-bit time base, tracks the data rate with a digital PLL, and builds a 512-bin TIE histogram and data-dependent averages over the last eight bits in three two-port SRAMs. The top (`tia_top`) holds the AHB-Lite host port, the time base, the acquisition sequencer, memory BIST and scan control with four staggered 25 MHz shift clocks.

![Routed tia_channel](runs/img/channel_routed.png)

**Status: not signed off.** The RTL, the reference model and the testbench are complete at full size. Both levels have been routed to GDS once. The channel partition has had one whole `signoff run`, in which every check but four passed. The top's run was stopped at its decks. The RTL is not frozen yet. The figures below come from the runs recorded in `runs/`, made with the files of commit 1e8c2d3, and the bench figures from commit 609cb83.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| edge rate, four channels | at least 470.0 Medges/s | 470.42 | bench `+test=workload` |
| setup, `tia_channel`, slow corner | slack >= 0 | +0.557 ns | channel_route_1 |
| hold, `tia_channel`, fast corner | slack >= 0 | -0.015 ns, 3 endpoints (open) | channel_route_1 |
| setup and hold, `tia_top` func | slack >= 0 | +2.414 ns, +0.228 ns | top_route_1 |
| hold, `tia_top` shift and capture | slack >= 0 | -0.027 ns on `hrdata` (open) | top_route_1 |
| flat timing across the levels | slack >= 0 | setup -0.058 ns, hold -0.103 ns (open) | top_route_1, `make flat-timing` |
| `clk_meas` insertion, flat | at most 5.1 ns | 3.852 ns | `make clock-report` |
| `clk_meas` skew, flat, derated | at most 0.7 ns | 0.614 ns | `make clock-report` |
| hold buffers | under 8% of cell area | 0.92% (partition 0.88%, top 1.35%) | `make hold-buffers` |
| IR drop, partition, functional peak | 0.3% (its share of 2%) | 0.13% | channel_route_1 |
| IR drop, top, both workloads | 1.3% (its share) | not measured (open) | |
| scan chains | at most 400, within 10% | 329 to 358, ratio 1.088 | `make check-chains` |
| partition utilization | 52% | 52.0% as sized, 58.2% routed | channel_route_1 |
| channels between partitions | at most 40 um | 39.84 um | `make check-channels` |
| DRC and LVS, partition | clean | clean | channel_route_1 |
| mutants, top (default draw) | 26 of 30, 14 of 20 control | 28, 19 | CI |
| coverage, top | 90% lines and branches | 100%, 99.7% | CI |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Python reference model and its tests |
| `tb/`, `tests/` | testbench, the project's own check benches, generated cases and planted faults |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/`, `mk/` | OpenROAD-flow-scripts configuration, hooks, generators and checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | run table and records |

## Tools

The build needs OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the `signoff` command. The `signoff` command is the project's sign-off, and only `SIGNOFF PASS` counts as signed off. The items that it does not pass yet stand in `signoff/pending` with their figures.

## Use

```
make ci             # the test command that .ci/run calls (about 20 minutes)
make channel-place  # tia_channel through global placement
make bench          # testbench on RTL through signoff
make checks         # the project's own checks on the latest layouts
make check-faults   # each own check on a planted fault, which must fail
make signoff        # every level to GDS, the signoff command on each, then the own checks
```

`make ci` runs the model's tests, the check of the generated cases, the four-state reset simulation, `signoff run --only lock,design,bench` and the coverage and mutants checks on both levels, the channel flow through global placement with its floorplan and scan check, and `signoff run --early` on both levels.

## Open

- The RTL freeze, and the outlines that it fixes, are still to be declared.
- The channel's three fast-corner hold misses and one slew, for a scripted ECO on the routed database.
- The top's next run: the partition's routed views and typical Liberty in its configuration, the crossings, the electrical limits, `hrdata` output hold, the clone of the `clk_shift0` buffer that leaves partition 0 unclocked in the shift constraints, the flat timing misses, IR for both workloads, DRC and LVS with the partition's layout merged.
- `make signoff` has not yet been run from a clean checkout, and `runs/signoff.csv` has no row.
