tree_1: the clock tree band and release 1.2's first full trial
==============================================================

Release 1.0.1 missed the flat ``clk_meas`` skew (0.741 ns against 0.7 ns, run skew_1) on two single sinks that the tree builder left apart from their branches. Release 1.2 builds to 0.65 ns (specification, Clock tree, Skew), with a hook after the tree at each level (``flow/clock_band.tcl``) and the checks of ``make tree-band``. This record keeps the trials that decided the hook, the top's padding and the hold stage before the clean build. None of the databases below is a release.

What was run
------------

- The partition's tree stage alone (``do-4_1_cts``) on copies of release 1.0.1's placed partition, with two versions of the hook, at 4 threads.
- The partition's whole flow to its views with the first version of the hook (commit 51c1389, 8 threads), and on it the top's whole flow with the bridge RTL of commit 2980ef6 and the padding of release 1.0.1 (ten stages). The top's flow was started with ``make top-gds`` and the partition's view files marked old, so that the partition was not rebuilt.
- On that trial: ``make clock-report-top tree-band flat-timing hold-buffers check-chains``, and ``signoff run signoff/tia_top.toml`` with ``--only slack,clocks`` and ``--only crossings,structure,sdc,exceptions,constrained``.
- The top's hold stage again on a copy of the trial's routed top, with the change described below.

The checks fail on release 1.0.1
--------------------------------

``make tree-band`` on release 1.0.1's build (build folder of run rebuild_1):

.. code-block:: text

   tree_band_channel: 2639 sinks, 1.306 to 1.596 ns, spread 0.290, median 1.452
     above the leaf level: u_dpll.ui_correction[6], u_pattern.add_tie[17], u_stats.square[27], u_timestamp.entry_base[4]
   FAIL clock_sinks: tree_band_channel.txt: 4 sinks above the leaf level
   FAIL clock_sinks: tree_band_channel.txt: 39 sinks outside the band
   FAIL clock_sinks: tree_band_top.txt: 1 sinks above the leaf level            (u_boundary1/rdata[10])
   FAIL clock_sinks: tree_band_flat.txt: 39 sinks of u_channel0 outside its band   (and of u_channel1 to 3)
   FAIL clock_sinks: tree_band_flat.txt: 1 top sinks outside the band              (u_boundary1/rdata[10] 3.226)

The partition's figures are placement estimates at the slow corner with the kit's wire RC. Run skew_1 read the same database without wire RC, which is why its estimates are about 0.35 ns earlier.

The partition's tree
--------------------

The hook moves the sinks of a net that also drives a lower tree buffer behind a leaf buffer of their own, removes a balancing buffer above a late sink, and adds a buffer ahead of an early group. The tree builder's dummy loads (``clkload*``, buffers whose output drives nothing) first counted as lower tree buffers, so the hook put 34 nets' sinks a stage late. With them left out it moved the sinks of 4 nets. In the first full trial the hook also gave single early sinks a buffer of their own beside their siblings, which left 12 calibration registers above the leaf level. The second version gives a single sink a buffer only where it has no sibling (commit 7d3dbeb).

.. list-table::
   :header-rows: 1

   * - partition tree, slow corner, nominal
     - sinks outside 0.085 ns of the median
     - spread (ns)
     - 1st to 99th percentile (ns)
     - median (ns)
   * - release 1.0.1, tree stage, estimates
     - 39
     - 0.290
     - 0.145
     - 1.452
   * - first hook, tree stage, estimates
     - 0 (12 above the leaf level)
     - 0.133
     - 0.105
     - 1.455
   * - second hook, tree stage, estimates
     - 0
     - 0.145
     - 0.126
     - 1.457
   * - release 1.0.1, routed, extracted
     - 39 (of each partition, flat)
     - 0.327
     - 0.151
     - 1.393
   * - first hook, routed, extracted
     - 0
     - 0.158
     - 0.144
     - 1.396

The hook added 20 buffers and removed 2 balancing buffers (first version); setup and hold after the tree stage were +0.08 and +0.05 ns, as before.

The first full trial
--------------------

The top's tree builder put two more levels below the top's clock mux than in release 1.0.1, since the top's netlist changed with the bridge. With release 1.0.1's ten padding stages the top's registers came late:

.. code-block:: text

   skew: 0.7078 ns with 5% derates and common path pessimism removed, late u_bridge_meas.response_rdata[18]$_DFFE_PP_/CLK,
         early u_channel3/u_regs.g_cal[33].base[6]$_DFF_PN0_/CLK (limit 0.7)
   nominal spread: 0.448 ns
   arrival own: 388 sinks, 3.540 to 3.812 ns, mean 3.668 ns
   arrival u_boundary0 to 3: means 3.584 to 3.639 ns
   arrival u_channel0 to 3: 3.364 to 3.605 ns, means 3.447 to 3.530 ns
   FAIL clock_sinks: tree_band_flat.txt: the partitions' medians spread 0.083 ns
   FAIL clock_sinks: tree_band_flat.txt: 215 top sinks outside the band
   FAIL tia_top, own cells: 675 hold buffers, 11022 of 135759 um2, 8.12% (limit 8%)

The partitions themselves met their bands. The miss was the top against the partitions, about one padding stage (0.145 ns) late, and the top's hold cells grew with it from release 1.0.1's 5.32% of its area, since every partition output into the top's boundary registers then needs more hold. The typical and fast corners passed (0.488 and 0.374 ns), and so did flat timing in every mode at both corners (worst hold +0.020 ns in shift and capture, fast; worst setup +0.154 ns, functional, slow), the chains (35, 329 to 359 flops), and sign-off's slack (+0.055 ns setup, +0.033 ns hold), clocks, crossings, structure, sdc, exceptions and constrained on the trial's top.

The top's hold stage put one ``sg13g2_dlygate4sd3_1`` ahead of ``u_channel3/scan_in[1]``, which took its functional setup from 0.639 to 0.024 ns in the stage and to -0.023 ns after the route, with the flow's 0.1 ns margin on those inputs (sign-off read +0.055 ns).

Fixes for the clean build
-------------------------

- Nine padding stages in place of ten (``flow/tia_top/pre_cts.tcl``), which moves the top's own leaves about 0.145 ns earlier, to the partitions' means.
- The hold stage puts the next smaller cell and a second small cell in series where the one cell that meets hold leaves less than 0.1 ns of setup. On the trial's routed top this gave ``u_channel3/scan_in[1]`` hold +0.082 ns and setup +0.112 ns in the stage, and after the stage's route the worst slow setup with the flow's margins was +0.039 ns (from -0.023 ns) and the worst fast hold +0.034 ns.
- The second version of the partition's hook.

What was not checked
--------------------

The padding of nine stages was not tried before the clean build. The spread of the partitions' medians (0.083 ns against the band's 0.08 ns, partition 3 the earliest) lies in the hand-built branches to the clock muxes. Its cause was not analysed, and the branches were not changed.
