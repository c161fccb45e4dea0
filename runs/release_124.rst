release_124: release 1.2.4 from one clean build
================================================

Release 1.2.4 is the build of commit 5512742, made from an empty build folder in a work tree of that commit on 15 cores:

.. code-block:: text

   make -k -j 4 signoff SIGNOFF_THREADS=4 SIGNOFF_ARGS=--record       # 15:40 to 17:05, status 2 (the top's faults check, full disk)
   make -j 4 release-channel release-channel-shift release-top release-top-shift SIGNOFF_THREADS=3
   make handoff                                                        # after the release runs

These are the targets that ``make release`` runs. Release 1.2.4 is a new layout of the top with the outline, pins, pin order and layers of release 1.2.3; the partition's RTL and flow are unchanged. It closes release 1.2.3's one miss, 32 of the top's ``clk_meas`` sinks up to 10 ps after the top's band in flat timing:

- The top's tree hook (``flow/tia_top/branch_lift.tcl``) moves a branch buffer that the tree builder left one stage too deep and far from its driver (a repeater of its long-wire repair) to a nearer driver one level up, and gives a branch buffer whose sinks' mean lies more than 0.05 ns after the top's median the driver of depth D-1 or D-2 that brings it nearest the median on the placement estimate.
- The time base is five 8-bit segments with registered carries (specification, Time base). Release 1.2.3's 40-bit carry took 7.65 of the 8.5 ns period and was the top's worst setup path (+0.126 ns); in release 1.2.3's trials a change of the tree took it to -0.137 ns, which is why the first form of the tree hook was not taken then. ``make time-base-proof`` proves the new count equal to a plain 40-bit count, by k-induction, and ``make time-base-proof-fault`` sees the proof fail on carries set one cycle early. Both are in CI.
- Global placement of the top keeps the resizer's changes only from the last timing-driven pass (``GPL_KEEP_OVERFLOW = 0.5``), because OpenROAD aborted in that pass on the new netlist with both kept (below).

The partition's database came out byte for byte the same as release 1.2.3's (``cmp`` of ``5_route.odb`` and ``6_final.odb``; the GDS differs only in its header's date). The top's synthesis mapped its logic anew, so its layout is new.

'signoff help closing' was read again after its correction. Its corrected line, that a partition's timing view is written for each corner in a session of its own, was already the flow's practice (``flow/tia_channel/write_view.tcl``): in this build the view's clock-to-output of ``acq_busy`` is 2.145, 1.356 and 0.912 (the first entry of each table) ns at the slow, typical and fast corners. ``signoff/pending`` had no 'tool:' row to try again.

Trials
------

All trials ran on copies of release 1.2.3's build, with its partition, in the work tree's place.

- The segmented time base's netlist aborted in the top's global placement, in the same place as the proposal's netlist of release 1.2.3 (``sta::RequiredCmp::requiredsSave`` under ``rsz::Rebuffer::fullyRebuffer``, second timing-driven pass at 19% overflow, 450 pins before the end of its rebuffering). On the same input database the abort repeated with net reweighting at 64 and 25% or 64 and 15% overflow, at 64, 40 and 20%, and with 5% of nets timing-driven. It did not occur with one pass at 64% (slack -0.457 ns at placement), one at 30% (-0.031 ns), or with the first pass virtual and the second kept (``-keep_resize_below_overflow 0.5``, +0.086 ns), which the flow now uses.
- The first form of the branch hook moved any branch buffer over 300 um from its driver to the nearest buffer of the level above. On this netlist it also moved a branch buffer of the usual depth under a buffer of its own level, one stage deeper; the tree stage's latest top sink stayed 0.19 ns after the median. The hook now keeps depths: D is the depth that most branch buffers have, and only buffers of depth D-1 are taken.
- With that rule and a late limit of 0.1 ns the tree stage read the top's sinks 4.331 to 4.570 ns (median 4.476), against 4.316 to 4.673 ns before the late step. The routed trial passed the top's sign-off (setup +0.100 ns, hold +0.059 ns) and flat timing, but 14 top sinks, boundary registers of partitions 2 and 3, lay up to 1 ps after the top's band. The first clean build, of commit df8d6cb with this limit, gave the same figures to the picosecond and SIGNOFF PASS on both levels in both workloads (``make signoff`` 4,234 s), with the same 14 sinks outside the band.
- A late limit of 0.05 ns moved one more branch buffer (``clkbuf_5_0__f_meas_clock``, sinks' mean 4.534 to 4.501 ns); the routed trial put the top's latest sink 26 ps inside its band, with flat timing passing in every mode. This release builds it.

Recorded runs
-------------

``make signoff`` ran from 15:40 to 17:05, 5,064 s (84 min), beside ``.ci/run`` for its first 15 minutes, and ended with status 2. The partition's two runs passed. The top's two runs passed every check but ``faults``, whose three planted faults could not be compiled: the machine's disk had filled up with the build folders of earlier trials (``Vbench__pch.h.fast.gch``, 5.6 GB free). After the old folders were removed, both top runs were made again with ``--record`` on the same databases:

.. code-block:: text

   SIGNOFF PASS tia_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tia_channel-shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL tia_top (not signed off): 30 passed; failed: faults; not applicable: frozen, rebuilt, record
   SIGNOFF FAIL tia_top-shift (not signed off): 30 passed; failed: faults; not applicable: frozen, rebuilt, record
   SIGNOFF PASS tia_top: 31 passed; not applicable: frozen, rebuilt, record                  # again, 17:25 to 17:56
   SIGNOFF PASS tia_top-shift: 31 passed; not applicable: frozen, rebuilt, record            # again, 17:25 to 17:56

Every own check of ``make signoff`` passed, ``make tree-band-flat`` among them.

Release runs
------------

.. code-block:: text

   SIGNOFF PASS tia_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tia_channel-shift: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tia_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS tia_top-shift: 32 passed; not applicable: frozen, rebuilt

Against release 1.2.3
---------------------

Slack is in ns, the worst over the modes unless a mode is named. Release 1.2.3's figures come from its run record.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2.3
     - release 1.2.4
   * - flat ``clk_meas`` skew, derated, slow / typical / fast (ns)
     - 0.498 / 0.346 / 0.272
     - 0.444 / 0.308 / 0.248
   * - flat ``clk_meas`` nominal spread, slow (ns)
     - 0.291
     - 0.181
   * - flat ``clk_meas`` insertion, slow / typical / fast (ns)
     - 3.936 / 2.531 / 1.755
     - 3.901 / 2.509 / 1.740
   * - partitions' medians, spread, slow (ns)
     - 0.047
     - 0.031
   * - top's sinks, flat, slow (ns)
     - 3.457 to 3.748, band 3.421 to 3.738
     - 3.554 to 3.715 (median 3.642), band 3.440 to 3.741
   * - sinks outside their bands, flat
     - 32 of the top's, up to 10 ps late (miss)
     - none
   * - top's own sinks, tree stage, placement estimate (ns)
     - 3.986 to 4.447 (0.461)
     - 4.322 to 4.570 (0.248)
   * - partition setup / hold, slow and fast (ns)
     - +0.209 / +0.015
     - +0.209 / +0.015 (the same layout)
   * - top setup, slow / typical / fast (ns)
     - +0.126 / +1.754 / +2.610
     - +0.099 / +1.702 / +2.566
   * - top hold, functional fast / test modes fast (ns)
     - +0.071 / +0.031
     - +0.072 / +0.050
   * - top's worst setup path
     - ``time_count[1]`` to ``time_count[39]``
     - ``scan_in[28]`` into partition 3, a port budget behind the hold stage's delay cells; the time base's worst path has 2.6 ns
   * - flat functional setup, slow / hold, fast (ns)
     - +0.126 / +0.017
     - +0.193 / +0.017
   * - flat shift and capture setup, slow / hold, fast (ns)
     - +5.128 / +0.010
     - +5.151 / +0.018
   * - reset's fall at one edge, setup slow / hold fast (ns)
     - +0.412 / +0.970
     - +0.294 / +1.237
   * - ``scan_en`` window after the ``clk_test`` edge, slow / typical / fast (ns)
     - 0 to 7.43 / 8.00 / 8.34
     - 0.065 to 8.107 / 0.135 to 8.349 / 0.170 to 8.504
   * - ``clk_shift0`` reference after the ``clk_test`` edge, slow / fast (ns)
     - 3.137 / 1.267
     - 3.020 / 1.237
   * - cells: partition, top's own, chip
     - 22,625, 6,627, 97,127
     - 22,625, 6,713, 97,213
   * - cell area: partition, top (um2)
     - 392,253, 138,152
     - 392,253, 140,179
   * - hold buffers: chip (partition, top's own)
     - 2.63% (2.28%, 6.65%)
     - 2.72% (2.28%, 7.79%)
   * - power, functional peak / shift: top (mW)
     - 210.6 / 50.2
     - 210.6 / 50.2
   * - IR drop, top, functional peak and shift, VDD / VSS
     - 0.269% / 0.237%, 0.049% / 0.055%
     - 0.269% / 0.237%, 0.049% / 0.055%
   * - scan chains
     - 35 of 329 to 360, ratio 1.094
     - 35 of 329 to 361, ratio 1.097
   * - mutants caught, partition and top (all, control)
     - 29 and 19, 28 and 20
     - 29 and 19, 28 and 20
   * - ``make signoff`` (s)
     - 5,149
     - 5,064, and 1,867 for the top's two runs again

The partition's figures are release 1.2.3's, since its layout is the same. The top's chains hold the time base's four carry registers.

Clock tree
----------

At the tree stage the top's hook moved three repeaters of depth 10 (``wire3970`` to ``wire3972``, 826 to 1,031 um from their drivers) to buffers of depth 8 within 99 to 270 um, and five late branch buffers to earlier drivers:

.. code-block:: text

   clock band: late branch clkbuf_5_19__f_meas_clock stays on clkbuf_3_4_2_meas_clock, sinks' mean 4.554 ns (median 4.483)
   clock band: late branch clkbranch3980 moves from clkbuf_3_0_2_meas_clock to clkbuf_3_7_1_meas_clock (depth 7), sinks' mean 4.672 to 4.451 ns (median 4.483)
   clock band: late branch clkbranch3981 moves from clkbuf_3_5_2_meas_clock to clkbuf_3_6_2_meas_clock (depth 8), sinks' mean 4.587 to 4.515 ns (median 4.483)
   clock band: late branch clkbuf_5_0__f_meas_clock moves from clkbuf_3_0_2_meas_clock to clkbuf_3_2_1_meas_clock (depth 7), sinks' mean 4.534 to 4.501 ns (median 4.483)
   clock band: late branch clkbranch3979 moves from clkbuf_3_5_2_meas_clock to clkbuf_3_7_1_meas_clock (depth 7), sinks' mean 4.602 to 4.487 ns (median 4.483)
   clock band: late branch clkbranch3982 moves from clkbuf_3_0_2_meas_clock to clkbuf_3_3_1_meas_clock (depth 7), sinks' mean 4.564 to 4.481 ns (median 4.483)
   clock band top: 965 sinks, 4.322 to 4.570 ns, median 4.480, band 4.405 to 4.555, 161 outside

The band in the last line is the hook's report on placement estimates, not the judged band. The top's hold stage needed no buffer ahead of a partition clock mux (inputs 1.904 to 1.927 ns, 1.890 to 1.918 ns after the route) and delayed 5 early top leaves. Flat, at the slow corner (``make tree-band-flat``):

.. code-block:: text

   tree_band_flat.txt: 11537 sinks, 3.534 to 3.715 ns, spread 0.181, 1st to 99th percentile 3.547 to 3.702 (0.155), median 3.592
     partition medians 3.575 to 3.607 ns, spread 0.031 (at most 0.080)
     top: 965 sinks, band 3.440 to 3.741 ns, 0 outside
   PASS clock_sinks: tree_band_flat.txt

The top's latest sinks, boundary registers of partitions 2 and 3, lie 26 ps inside the band's end. Insertion is 0.035 ns shorter than release 1.2.3's; the front end's coarse counter is balanced to the new figure (integration notes, Measurement clock).

Own checks
----------

.. code-block:: text

   PASS check_chains: chip, 35 chains, 329 to 361 flops (limit 400), longest/shortest 1.097 (limit 1.10), 0 errors
   PASS hold_buffers: 2.72% of cell area on the chip, 0 figures over 8% (top's own cells 7.79%)
   PASS check_channels: 0 failed (channels 39.84 um, partition utilization 54.5%)
   PASS scan_capture_sim: tia_top, 35 chains of 329 to 361 flops, 10990 flops compared (2595 changed in capture), 640 masked, 0 chains with mismatches
   PASS scan_en_window: tia_top slow, 11906 of 11906 scan enables, tester window 0.065 to 8.107 ns, 8.042 ns wide
   PASS clock_report: slow corner, insertion 3.9012 ns (limit 5.1), skew 0.4444 ns (limit 0.7), nominal spread 0.181 ns
   PASS flat_timing: func slow, setup WNS 0.193 ns, hold WNS 0.141 ns
   PASS flat_timing: func fast, setup WNS 2.607 ns, hold WNS 0.017 ns
   PASS flat_timing: shift fast, setup WNS 7.421 ns, hold WNS 0.018 ns
   PASS reset_assert: slow corner, ... setup 0.294 ns, hold 3.233 ns
   PASS reset_assert: fast corner, ... setup 5.133 ns, hold 1.237 ns
   PASS time-base-proof: the time base equals a 40-bit binary count in every cycle (k-induction)
   PASS time-base-proof-fault: the proof fails on a time base whose carries come early

``make reset-crossing`` passed in 77 s: E3, E2 and ``TABLE`` pass on this RTL, and the release 1.1 bridge and the three table write faults are caught. ``make check-faults`` (1,141 s, beside the release runs) caught all 16 planted faults, and its 13 checks on the built layouts passed, status 0.

The top's hold cells rose from 6.65% to 7.79% of its own cell area, against the limit of 8%. Where the added cells went was not analysed; the hold stage delayed 5 early top leaves in this build against 11 in release 1.2.3, so they are not its leaf delays.

Mutants and coverage
--------------------

Partition 29 of 30 and 19 of 20, top 28 of 30 and 20 of 20, coverage 100% of lines and branches at both levels, from the recorded runs. The top's survivors are those of release 1.2.3, both holding the handshake clear high (``handshake_clear_n`` and ``u_handshake_reset_sync.rst_n`` stuck at 1); the draw put no mutant into the new time base. The partition's survivors are those of release 1.2.3.

LEF views against release 1.2.3
-------------------------------

.. code-block:: text

   PASS lef_compare: tia_channel, 175 pins with 281 shapes, size ['SIZE 1382.88 BY 865.62'], OBS on 6 layers (6 and 6 shapes), outline, pins, pin order and layers equal
   PASS lef_compare: tia_top, 235 pins with 367 shapes, size ['SIZE 5730.72 BY 1149.12'], OBS on 7 layers (7 and 7 shapes), outline, pins, pin order and layers equal

Hand-off
--------

``make handoff`` (571 s, after the release runs) wrote the views into ``build/handoff`` and passed both of its checks (``runs/release_124_handoff_check.txt``):

.. code-block:: text

   PASS handoff_check: 12 combinations of level, mode and corner, setup and hold within 0.010 ns and the same constraints but for the reference pins
   slow   scan_out[32]     clk_meas  max delay    +5.6101   +5.6158 min delay    +5.0145   +5.0088   +0.0057  ok
   PASS compare_views: 422 ports and clocks within 0.010 ns

The IR results of both workloads are in ``runs/release_124_ir.csv``. The top's drop maps, functional peak above shift:

.. image:: img/release_124_top_ir_func.png
   :width: 500

.. image:: img/release_124_top_ir_shift.png
   :width: 500

Stricter antenna deck
---------------------

``make antenna-strict`` on the top's GDS (613 s, beside the release runs) found no marker: ``antenna_markers: no marker``.

Layouts
-------

.. image:: img/release_124_top.png
   :width: 800

.. image:: img/release_124_channel.png
   :width: 500

Run times
---------

.. list-table::
   :header-rows: 1

   * - run (15 cores)
     - release 1.2.3 (s)
     - release 1.2.4 (s)
   * - ``make signoff``, both flows, four recorded runs and the own checks
     - 5,149, beside a top trial for the first 20 minutes
     - 5,064, beside ``.ci/run`` for the first 15 minutes
   * - the top's two recorded runs again
     - none
     - 1,867, beside the top's release runs
   * - release runs
     - 1,429 wall for all four
     - 1,385 for the partition's two, beside the top's recorded runs; 1,860 for the top's two
   * - ``make handoff``
     - 464, beside the release runs
     - 571, after the release runs
   * - ``make check-faults``
     - 831, beside the release runs
     - 1,141, beside the release runs
   * - ``make reset-crossing`` / ``make time-base-proof`` and its fault
     - 35 / none
     - 77 / 1

What was not checked, or is open
--------------------------------

- The top's hold cells are 7.79% of its own cell area, against the limit of 8% and 6.65% in release 1.2.3. Where the added cells went was not analysed.
- The chain ratio is 1.097 against the limit of 1.10; the longest chain has 361 flops against 360 in release 1.2.3, with the time base's four carry registers added to the top.
- The abort of OpenROAD's timing-driven placement is avoided by a setting, not understood, and no report of it was made. A later netlist can meet it again.
- The bench reaches the time base's segment 1 only; the upper segments rest on the proof, and a mutant inside their carries would survive the bench.
- ``make reset-assert`` leaves out the SRAMs' address and data pins, the partitions' pipeline registers without reset, and ``answer``, ``response_rdata`` and ``response_error``, each on an argument in the specification, not on simulation. No gate-level simulation with the layout's delays was run. In the test modes only the tester's rule for the fall keeps it away from the edges (design review, T2).
- The early toggle of the handshake clear (design review, G5) and the fixes of F1 and F4 rest on argument, and the handshake clear's mutants survive the bench.
