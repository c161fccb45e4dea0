skew_1: cause of the flat clk_meas skew miss of release 1.0.1
=============================================================

Release 1.0.1 misses the flat derated ``clk_meas`` skew at the slow corner, 0.741 ns against 0.7 ns, where release 1.0 read 0.676 ns. Release 1.1 reads 0.738 ns, since its stage moves no clock buffer. This run reads release 1.0.1's layouts (release_101) and compares the partition's tree with release 1.0's, to find where the spread comes from. Nothing was rebuilt for it except release 1.0's partition up to its clock tree, and no layout was changed.

What was run
------------

- ``scripts/clock_sinks.tcl`` writes the nominal arrival at every flop, clock gate and SRAM clock pin, and ``scripts/clock_sinks.py`` summarises the list. They were run on release 1.0.1's routed partition with its extraction, and on the partition's tree database (``4_cts.odb``, placement estimates) of release 1.0.1 and of release 1.0. Release 1.0's tree was rebuilt for this from commit ae6bbef with ``make channel-cts`` in a separate folder, once with 4 threads and once with 8 as the releases are built, and both gave the same arrival at every pin. No database of release 1.0 is kept, so that this is the very tree of release 1.0 rests on the flow repeating itself from the same inputs.
- ``report_checks -format full_clock_expanded`` on the flat chip (both netlists, the five extractions, slow corner) for the two ends of the miss, and an odb walk from each SRAM clock pin and from a few registers back to the clock port.
- ``make clock-report`` itself was not run again. Its lines below are release_101's.

The two ends
------------

.. code-block:: text

   skew: 0.7405 ns with 5% derates and common path pessimism removed, late u_channel2/u_count_ram.u_macro/B_CLK,
         early u_boundary1/rdata[10]$_DFF_PN0_/CLK (limit 0.7)
   nominal spread: 0.484 ns, u_boundary1/rdata[10]$_DFF_PN0_/CLK at 3.226 ns to u_channel2/u_count_ram.u_macro/B_CLK at 3.710 ns
   arrival u_boundary1: 143 sinks, 3.226 to 3.459 ns, mean 3.374 ns
   arrival u_channel0: 2645 sinks, 3.313 to 3.640 ns, mean 3.460 ns
   arrival u_channel2: 2645 sinks, 3.383 to 3.710 ns, mean 3.530 ns

Both ends are single sinks that sit apart from the rest of their branch.

- The early end, ``u_boundary1/rdata[10]``, is clocked straight from the level-5 buffer ``clkbuf_5_12_0_meas_clock`` of the top's ``meas_clock`` tree, without the leaf buffer that its neighbours have. It arrives at 3.226 ns, 0.113 ns before the next of the top's 386 + 572 sinks (3.339 ns). The partitions' earliest sink is 3.313 ns.
- The late end, partition 2's ``u_count_ram`` port B clock, passes 13 buffer stages from the partition's clock port, where the other SRAM clock pins pass 12 (11 for port A of the same SRAM). The tree builder's latency balancing put one of its buffers (``delaybuf_43``, an ``sg13g2_buf_16`` of about 0.1 ns) ahead of that pin's leaf, as well as the six behind it. The clock gate of calibration entry 15 hangs behind ``delaybuf_43`` and ``delaybuf_40``, two stages more than the gate of entry 14, so its 18 registers come 0.10 ns after the partition's 99th percentile as well.

The early pattern appears inside the partition too. ``u_timestamp.entry_base[4]`` hangs on the level-5 buffer ``clkbuf_5_19_0_clk_regs``, two stages short of the leaves that it had in release 1.0 (``clkbuf_6_48_0``, ``clkbuf_leaf_106``).

The partition's tree, release 1.0 and release 1.0.1
---------------------------------------------------

Nominal arrivals at the slow corner, from ``scripts/clock_sinks.py``:

.. code-block:: text

   release 1.0, 4_cts, estimates:   2639 sinks, 1.063 to 1.240 ns, spread 0.177, 1st to 99th percentile 1.106 to 1.237 (0.131), median 1.174
   release 1.0.1, 4_cts, estimates: 2639 sinks, 0.977 to 1.253 ns, spread 0.276, 1st to 99th percentile 1.017 to 1.148 (0.131), median 1.097
     latest: u_regs.g_cal[15].slope[6] 1.244, u_regs.g_cal[15].slope[7] 1.244, u_count_ram.u_macro/B_CLK 1.253
   release 1.0.1, routed, extracted: 2639 sinks, 1.244 to 1.571 ns, spread 0.327, 1st to 99th percentile 1.315 to 1.466 (0.151), median 1.393
     earliest: u_timestamp.entry_base[4] 1.244, u_stats.square[27] 1.252, u_pattern.add_tie[17] 1.255
     latest: u_regs.g_cal[15].base[7] 1.563, u_regs.g_cal[15].base[1] 1.563, u_count_ram.u_macro/B_CLK 1.571

.. list-table::
   :header-rows: 1

   * - partition tree (ns, slow, nominal)
     - release 1.0, after the tree
     - release 1.0.1, after the tree
     - release 1.0.1, routed
   * - spread, all sinks
     - 0.177
     - 0.276
     - 0.327
   * - 1st to 99th percentile
     - 0.131
     - 0.131
     - 0.151
   * - median register arrival
     - 1.174
     - 1.097
     - 1.393
   * - ``u_count_ram`` port B clock
     - 1.160
     - 1.253
     - 1.571

The body of the tree is as tight as in release 1.0. Its spread is 0.131 ns from the 1st to the 99th percentile in both. What grew is the tails. The register tree came out 0.08 ns shorter in release 1.0.1, while the tree builder balanced its macro tree (the SRAM clock pins and the clock gates) in whole buffer steps and put one step too many ahead of the leaf of ``u_count_ram`` port B and gate 15. Release 1.0.1 changed no RTL of the partition. Its flow gave ``scan_en`` a budget of its own (run scan_en_1), and the buffers of that distribution changed the placement from which the tree was clustered.

The specification splits the 0.40 ns nominal spread into 0.15 ns inside a partition, 0.10 ns between the partitions' clock ports and 0.15 ns between the top's leaves and the partitions' (Clock tree, Skew). Release 1.0.1 keeps the second term (partition means 3.460 to 3.530 ns) and the body of the first, but the partition's tails take 0.33 ns, and the top's single early sink adds 0.11 ns. Counting the arrivals at 3.313 ns (``u_channel0``'s earliest) in place of ``rdata[10]``'s would take about 0.09 ns off the derated figure. That is an estimate from the nominal arrivals, not a run.

Fix for the next layout
-----------------------

Both patterns come from the tree builder and can be mended after it, in the hook after the tree of each level. Any sink that hangs on a buffer above the leaf level must go onto a leaf, or get a buffer of its own ahead of it. Balancing buffers on the macro tree must be removed where they take a sink past the register tree's 99th percentile. ``scripts/clock_sinks.py`` then gives the tails before routing. None of this can go into release 1.0.1 or 1.1: the partition's layout is frozen, and release 1.1's frozen table holds the top's clock tree.
