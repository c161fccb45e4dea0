# Tabor-TIA

Tabor-TIA is the digital back end of a tester timing-measurement chip: a four-channel time-interval jitter analyzer on IHP SG13G2 at 117.6 MHz. Each channel partition (`tia_channel`, placed four times) timestamps TDC edges against a 40-bit time base, tracks the data rate with a digital PLL, and builds a 512-bin TIE histogram and data-dependent averages over the last eight bits in three two-port SRAMs. The top (`tia_top`) holds the AHB-Lite host port, the time base, the acquisition sequencer, memory BIST and scan control with four staggered 25 MHz shift clocks.

![Placed tia_channel](runs/img/channel_placed.png)

**Status:** trial netlist. The RTL, the reference model and the testbench are complete at full size, and the channel partition is placed at 117.6 MHz. Nothing is routed or signed off yet. The figures below come from the runs recorded in `runs/` at commit FIGURES_COMMIT.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| edge rate, four channels | 470.0 Medges/s | 470.42 | bench `+test=workload` |
| placed setup WNS, `tia_channel`, slow corner | >= -0.43 ns (trial) | TBD | runs/channel_place.rst |
| cells, `tia_channel` (plan 18,000) | 36,000 locked | TBD | synthesis |
| partition utilization | 52% | TBD | scripts/check_floorplan.py |
| scan chains | <= 400 flops, within 10% | TBD | scan_chains.rpt |
| insertion delay, skew, hold buffers, IR drop | 5.1 ns, 0.7 ns, 8%, 2% | not yet measured | |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Python reference model and its tests |
| `tb/`, `tests/` | testbench, generated cases and planted faults |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/`, `mk/` | OpenROAD-flow-scripts configuration, hooks and generators |
| `signoff/` | sign-off configurations and limits |
| `runs/` | run table and records |

## Tools

The build needs OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` counts as signed off.

## Use

```
make ci             # the test command: model, cases, bench, mutants, channel flow to placement, checks
make channel-place  # tia_channel through global placement
make bench          # testbench on RTL through signoff
```

`make ci` is what `.ci/run` calls.

## Open

- Clock trees, routing, GDS and a whole `signoff run` on either level.
- The project's own scripts for insertion delay, skew, hold buffers, chains, scan shift and BIST on the final netlist.
