channel_route_1: tia_channel routed and signed off once
=======================================================

The channel partition from the placed database of channel_place_1 through the clock tree, timing repair, routing, fill and GDS (flow of commit 1e8c2d3), followed by a whole ``signoff run signoff/tia_channel.toml``. It decided that the partition is close: every check but four passes, and those four are small.

What passed
-----------

Lock, design, bench, coverage, mutants, size, equivalence, RTL match, crossings, placement, macros, grid, routing, antenna, power, IR, DRC, LVS, corners, parasitics, clocks, SDC, constrained and exceptions all pass. The figures from the report::

    setup_slack_func_slow_1p08V_125C_ns   0.557
    hold_slack_func_slow_1p08V_125C_ns    0.049
    hold_slack_func_fast_1p32V_m40C_ns   -0.0148
    hold_slack_shift_fast_1p32V_m40C_ns   0.031
    clock_latency_ns 1.467   clock_skew_ns 0.216   port_skew_ns 0.131   clock_slew_ps 44.6
    placed_cells 22004   utilisation_pct 58.2   router_violations 0   drc_violations 0
    power_mw 48.8 (macro 20.4, clock 11.3)   ir_drop_pct 0.1315 (1.58 mV)

The IR drop of 0.13% is inside the partition's 0.3% share. The partition's own clock latency of 1.47 ns matches the 1.5 ns that the clock budget gave it.

.. image:: img/channel_routed.png
   :width: 600

What failed
-----------

- gatesim: the ``scan_shift`` run failed from random flop states at its first ``scan_phase`` check. The divider and phase marker in the top never saw an asserting edge on their reset, since their clock is held while it is asserted. The run now pulses ``rst_meas_n`` in test mode before shifting, and a gatesim run alone on the same netlists then passed 24 of 24 items.
- structure: ``tb_time[39:30]`` are not read by the partition, which keeps the time base modulo 2^30. They are now listed as unread with that reason. Not rerun yet.
- slack: hold at the fast corner misses by 14.8 ps on 3 SRAM ``B_DIN`` inputs of the counts SRAM. This is for the scripted ECO.
- electrical: one slew of 0.661 ns against 0.595 ns on ``u_sum_ram`` ``B_DIN[26]``. Also for the ECO.
- record: ``runs/signoff.csv`` has no row yet.

The project's own checks on this layout: hold buffers are 206 cells, 0.88% of the cell area (limit 8%); the partition's chains pass the chain check alone; the scan shift simulation of the final netlist passes through all 8 chains.
