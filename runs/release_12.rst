release_12: release 1.2 from one clean build
============================================

Release 1.2 is the build of commit de71b23, made from an empty build folder in a new work tree of that commit on 15 cores:

.. code-block:: text

   make -k -j 4 signoff SIGNOFF_THREADS=4 SIGNOFF_ARGS=--record       # 14:19 to 16:55
   make release-channel SIGNOFF_THREADS=4                              # once the partition's recorded runs had ended
   make release-channel-shift SIGNOFF_THREADS=4                        # beside it
   make release-top SIGNOFF_THREADS=4 & make release-top-shift SIGNOFF_THREADS=4   # once make signoff had ended
   make handoff

The partition's release runs went beside the top's recorded runs. These are the targets that ``make release SIGNOFF_THREADS=4`` runs, started one by one so that the partition's did not wait for the top's. It is a new layout of both levels: the host bridge with the fixes of the design review's findings E2, E3 and F1 to F7, the tree hooks and bands of the specification (Clock tree, Skew), and the test-mode port budgets counted from the top's own registers (specification, Test-mode budgets).

An earlier clean build
----------------------

A clean build of commit e921f4d, the same RTL, constraints and flow, ran through both levels' flows and their sign-off. It failed one check: the partition's shift-workload activity run on the final netlist (``power``, and ``ir`` behind it). The bench released the resets and waited 200 ns before its first register write. In the shift workload ``clk_meas`` runs at the 40 ns shift period, so the bridge's wake of 11 ``clk_meas`` cycles after reset was still under way, and the first setup write, 403 ns after release, ended with ERROR (7 errors in the run). The bridge does what the interface note gives (Resets, 11 ``clk_meas`` periods); the bench was wrong. Commit de71b23 makes the bench wait the longer of 200 ns and the wake, and changes no input of either flow. A build of de71b23 in an earlier session gave both levels' final databases byte for byte equal to those of the e921f4d build, but its sign-off runs ended with that session, and the machine that held both build folders was replaced. This record is of a third build of de71b23, from an empty folder on the new machine. Its flat skew, tree bands, chains, hold buffers and flat timing below are the figures that the e921f4d build gave, as its logs read at the time; the databases of the three builds could not be compared again.

Recorded runs
-------------

``make signoff`` ran from 14:19 to 16:55, about 9,370 s (2 h 36 min), and ended with status 2, because one own check in its last target failed (``tree_band_flat``, below). Its four sign-off runs passed and wrote their figures to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS tia_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tia_channel-shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tia_top: 31 passed; not applicable: frozen, rebuilt, record
   SIGNOFF PASS tia_top-shift: 31 passed; not applicable: frozen, rebuilt, record

Release runs
------------

.. code-block:: text

   SIGNOFF PASS tia_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tia_channel-shift: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tia_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS tia_top-shift: 32 passed; not applicable: frozen, rebuilt

The partition's release runs took about 2,280 and 2,200 s side by side, beside the top's recorded runs; the top's took about 2,300 and 2,380 s side by side, beside the partition's shift run at first. Against the recorded runs each release run adds the ``record`` check (the run's main figures within 2% of ``runs/signoff.csv``), which passes; the top's recorded runs already held ``faults`` (the planted BIST fault is caught) and ``levels``.

Against releases 1.0.1 and 1.1
------------------------------

Release 1.1 kept release 1.0.1's partition and tree and changed the top by an ECO, so its figures equal release 1.0.1's where the table gives one value for both. Slack is in ns, the worst over the modes unless a mode is named.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - release 1.1
     - release 1.2
   * - flat ``clk_meas`` skew, derated, slow / typical / fast (ns)
     - 0.741 (miss) / 0.463 / 0.314
     - 0.738 (miss) / not run / not run, release 1.0.1's tree
     - 0.493 / 0.326 / 0.230
   * - flat ``clk_meas`` nominal spread, slow (ns)
     - 0.484
     - 0.481
     - 0.241
   * - flat ``clk_meas`` insertion, slow / typical / fast (ns)
     - 3.895 / 2.473 / 1.699
     - 3.895 / not run / not run
     - 3.755 / 2.407 / 1.661
   * - partition setup, slow / typical / fast (ns)
     - +0.461 / +1.855 / +2.309
     - as release 1.0.1
     - +0.516 / +1.870 / +2.307
   * - partition hold, slow / typical / fast (ns)
     - +0.157 / +0.084 / +0.036
     - as release 1.0.1
     - +0.176 / +0.097 / +0.027
   * - top setup, slow / typical / fast (ns)
     - +0.285 / +1.828 / +2.674
     - +0.281 / +1.826 / +2.672
     - +0.237 / +1.814 / +2.638
   * - top hold, slow / typical / fast (ns)
     - +0.234 / +0.121 / +0.024
     - +0.234 / +0.121 / +0.025
     - +0.244 / +0.115 / +0.041
   * - flat functional setup, slow / hold, fast (ns)
     - +0.146 / +0.036
     - +0.146 / +0.036
     - +0.177 / +0.027
   * - flat shift and capture hold, fast (ns)
     - -0.004 (miss)
     - +0.024
     - +0.041
   * - flat shift and capture setup, slow (ns)
     - +5.460
     - not given
     - +5.743
   * - ``scan_en`` window after the ``clk_test`` edge, slow (ns)
     - 0 to 6.52
     - 0 to 6.51
     - 0.25 to 7.99
   * - cells: partition, top's own, chip
     - 22,430, 6,464, 96,184
     - 22,430, 6,565, 96,285
     - 22,505, 6,543, 96,563
   * - cell area: partition, top (um2)
     - 385,950, 134,754
     - 385,950, 135,498
     - 387,750, 136,459
   * - hold buffers: chip (partition, top's own)
     - 2.31% (2.06%, 5.32%)
     - 2.31%
     - 2.65% (2.34%, 6.18%)
   * - power, functional peak: partition, top (mW)
     - 47.3, 201.6
     - 47.3, 201.6
     - 47.6, 203.1
   * - power, shift: partition, top (mW)
     - 10.7, 47.4
     - 10.7, 47.5
     - 10.8, 48.0
   * - IR drop, partition, functional peak and shift, VDD / VSS
     - 0.118% / 0.110%, 0.032% / 0.033%
     - as release 1.0.1
     - 0.117% / 0.110%, 0.033% / 0.033%
   * - IR drop, top, functional peak and shift, VDD / VSS
     - 0.26% / 0.23%, 0.05% / 0.05%
     - 0.26% / 0.23%, not given
     - 0.267% / 0.228%, 0.053% / 0.052%
   * - scan chains
     - 35 of 329 to 358, ratio 1.088
     - 35 of 329 to 360, ratio 1.094
     - 35 of 329 to 359, ratio 1.091
   * - mutants caught, partition and top (all, control)
     - 29 and 19, 30 and 19
     - top 30 and 19
     - 29 and 19, 29 and 20
   * - ``make signoff`` (s)
     - 9,831
     - release 1.0.1's build and the ECO stage
     - about 9,370

Clock tree at the tree stage and after routing
----------------------------------------------

The bands of the specification (Clock tree, Skew), at the slow corner, nominal. The tree stage is read with placement estimates and the kit's wire RC (``make tree-band-channel tree-band-top``), the routed layout with the extraction scaled by 1.12 (``make tree-band-flat``, ``make clock-report``).

.. code-block:: text

   partition, tree stage:  2639 sinks, 1.396 to 1.542 ns, spread 0.145, 1st to 99th percentile 0.126, median 1.457
                           band 1.372 to 1.542 ns (median +- 0.085), 0 outside
                           SRAM pins 1.424 to 1.496 ns
   top, tree stage:        960 sinks, 3.952 to 4.312 ns, spread 0.359, 1st to 99th percentile 0.325, median 4.041
                           (placement estimates put the top's sinks late; its band is judged flat, routed)
   partition, routed:      2645 pins, 1.329 to 1.475 ns, spread 0.147, mean 1.401 (clock report of the partition alone)
   chip, routed, flat:     11516 sinks, 3.335 to 3.576 ns, spread 0.241, 1st to 99th percentile 0.210, median 3.480
     u_channel0: median 3.496, band 3.411 to 3.581 ns, 0 outside
     u_channel1: median 3.483, band 3.398 to 3.568 ns, 0 outside
     u_channel2: median 3.488, band 3.403 to 3.573 ns, 0 outside
     u_channel3: median 3.402, band 3.317 to 3.487 ns, 0 outside
     partition medians 3.402 to 3.496 ns, spread 0.094 (at most 0.080)
     top: 960 sinks, band 3.267 to 3.631 ns, 0 outside
   FAIL clock_sinks: tree_band_flat.txt: the partitions' medians spread 0.094 ns

.. code-block:: text

   slow: insertion 3.7549 ns, skew 0.4930 ns derated (limit 0.7), nominal spread 0.241 ns, skew with the pessimism left in 0.590 ns
         late u_channel0/u_regs.g_cal[55].base[5]$_DFF_PN1_/CLK, early u_boundary1/reg_wdata[12]$_DFF_PN0_/CLK
         arrival own 3.369 to 3.498 (mean 3.442), u_boundary0 to 3 means 3.384 to 3.435,
         u_channel0 to 3 means 3.502, 3.489, 3.494, 3.408
   typ:  insertion 2.4067 ns, skew 0.3261 ns, nominal spread 0.160 ns, own mean 2.210
   fast: insertion 1.6606 ns, skew 0.2300 ns, nominal spread 0.120 ns, own mean 1.532
   partition alone, slow: insertion 1.5490 ns, skew 0.2547 ns, nominal spread 0.147 ns

The derated skew is 0.493 ns against the 0.65 ns that the release builds to and the 0.7 ns limit; the nominal spread is 0.241 ns against the 0.35 ns of the budget. Every sink of every partition and of the top lies in its band, and no flop or SRAM clock pin hangs above the leaf level at either level. The one miss is the band between the partitions: partition 3's median is 0.081 to 0.094 ns earlier than the other three. Inside the partitions the tree is the same (the partition is one layout), so the difference lies in the hand-built branches from the top's clock root to the four clock muxes and in the top's tree below each mux. Its cause was not analysed further in this build. One more branch stage to partition 3 (about 0.145 ns at the slow corner) would put the medians within about 0.064 ns by that estimate, with partition 3 then the latest. It needs a new layout of the top, so the miss stands in ``signoff/pending``.

Routing moved the partition's sinks about 0.06 ns earlier than the tree stage's estimate (median 1.457 to a mean of 1.401) and kept the spread (0.145 to 0.147 ns).

Timing by level, mode and corner
--------------------------------

Sign-off slack (ns) of the recorded runs. Setup above hold in each cell.

.. list-table::
   :header-rows: 1

   * - level, mode
     - slow, 1.08 V, 125 C
     - typical, 1.20 V, 25 C
     - fast, 1.32 V, -40 C
   * - partition, func
     - +0.516 / +0.176
     - +1.870 / +0.097
     - +2.307 / +0.027
   * - partition, shift
     - +19.524 / +0.286
     - +20.813 / +0.157
     - +21.526 / +0.079
   * - partition, capture
     - +19.390 / +0.286
     - +20.660 / +0.157
     - +21.393 / +0.079
   * - top, func
     - +0.237 / +0.244
     - +1.814 / +0.136
     - +2.638 / +0.073
   * - top, shift
     - +5.827 / +0.244
     - +7.020 / +0.115
     - +7.651 / +0.041
   * - top, capture
     - +5.827 / +0.244
     - +7.020 / +0.115
     - +7.651 / +0.041

The worst paths: the partition's setup from ``u_hist.read_data[1]`` to ``u_hist.write_count[3]``, its fast hold from ``u_regs.host_data[27]`` into ``u_sum_ram`` port B data; the top's setup on the TDC input budget from ``tdc3_code[4]`` to ``u_channel3/tdc_code[4]`` (release 1.0.1: +0.285 ns at ``scan_in[28]``), its fast hold in shift and capture from ``u_boundary0/reg_wdata[24]`` into partition 0, and its functional fast hold inside the test-mode synchronizer of ``u_scan_ctrl``.

Flat timing (``make flat-timing``, both netlists with each level's extraction scaled to the corner):

.. code-block:: text

   PASS flat_timing: func slow, setup WNS 0.177 ns TNS 0.000 ns, hold WNS 0.180 ns TNS 0.000 ns
   PASS flat_timing: func fast, setup WNS 2.612 ns TNS 0.000 ns, hold WNS 0.027 ns TNS 0.000 ns
   PASS flat_timing: shift slow, setup WNS 5.743 ns TNS 0.000 ns, hold WNS 0.244 ns TNS 0.000 ns
   PASS flat_timing: shift fast, setup WNS 7.638 ns TNS 0.000 ns, hold WNS 0.041 ns TNS 0.000 ns
   PASS flat_timing: capture slow, setup WNS 5.743 ns TNS 0.000 ns, hold WNS 0.244 ns TNS 0.000 ns
   PASS flat_timing: capture fast, setup WNS 7.638 ns TNS 0.000 ns, hold WNS 0.041 ns TNS 0.000 ns
   reference shift slow clk_shift0: u_boundary1/reg_wdata[12]$_DFF_PN0_/CLK at 3.064 ns
   reference shift fast clk_shift0: u_boundary1/reg_wdata[12]$_DFF_PN0_/CLK at 1.234 ns

The test-mode budgets now count from the top's register nearest the mean ``clk_shift0`` arrival over the top's own registers in the top's constraints, its hold stage and flat timing alike (``at_top_mean_arrival``), and flat hold in shift and capture is +0.041 ns at the fast corner with the 50 ps hold uncertainty in (release 1.0.1: -0.004 ns). The functional budgets still take their references from the sign-off installation's ``at_mean_arrival``, which in flat timing takes the mean over the partitions' registers too (``u_channel1/u_dpll.phase[21]`` at 3.468 ns, slow) while the top's sign-off sees the top's registers only. Flat functional timing passes with it; the two references were not compared further.

Own checks
----------

.. code-block:: text

   PASS check_chains: chip, 35 chains, 329 to 359 flops (limit 400), longest/shortest 1.091 (limit 1.10), 0 errors
   PASS scan_shift_sim: tia_channel, 8 of 8 chains shift 458 random bits through 329 to 330 flops
   PASS scan_shift_sim: tia_top, 35 of 35 chains shift 487 random bits through 329 to 359 flops
   PASS four_state_sim: 400 samples after reset in functional and test mode, no unknown control output
   PASS clock_sinks: tree_band_channel.txt
   PASS clock_sinks: tree_band_top.txt
   FAIL clock_sinks: tree_band_flat.txt: the partitions' medians spread 0.094 ns
   PASS check_channels: 0 failed          (39.84 um channels; partition utilization 54.6%, target 52 +/- 3%)
   PASS tia_channel: 556 hold buffers, 9079 of 387478 um2, 2.34% (limit 8%)
   PASS tia_top, own cells: 501 hold buffers, 8181 of 132371 um2, 6.18% (limit 8%)
   PASS chip: 2725 hold buffers, 44498 of 1682283 um2, 2.65% (limit 8%)
   PASS scan_en_window: tia_top slow, 11885 of 11885 scan enables, tester window 0.249 to 7.989 ns, 7.740 ns wide
   PASS scan_en_window: tia_top typ, 11885 of 11885 scan enables, tester window 0.191 to 8.322 ns, 8.130 ns wide
   PASS scan_en_window: tia_top fast, 11885 of 11885 scan enables, tester window 0.185 to 8.545 ns, 8.360 ns wide
   PASS scan_capture_sim: tia_channel, 8 chains of 329 to 330 flops, 2473 flops compared (588 changed in capture), 160 masked, 0 chains with mismatches
   PASS scan_capture_sim: tia_top, 35 chains of 329 to 359 flops, 10969 flops compared (2415 changed in capture), 640 masked, 0 chains with mismatches
   PASS clock_report: slow corner, insertion 3.7549 ns (limit 5.1), skew 0.4930 ns (limit 0.7), nominal spread 0.241 ns
   PASS clock_report: typ corner, insertion 2.4067 ns (limit 5.1), skew 0.3261 ns (limit 0.7), nominal spread 0.160 ns
   PASS clock_report: fast corner, insertion 1.6606 ns (limit 5.1), skew 0.2300 ns (limit 0.7), nominal spread 0.120 ns
   PASS flat_timing: six lines above

The top's own hold cells are 6.18% of its area (release 1.0.1: 5.32%), since the top's registers now sit at the partitions' means and every partition output into a boundary register needs a little more hold. The ``scan_en`` window starts 0.19 to 0.25 ns after the ``clk_test`` edge: partition 3's group holds 0.249 ns of hold after the edge at the slow corner (release 1.0.1's window started at the edge).

The bridge's reset runs were made on the RTL of this commit, not on the build: ``make reset-crossing`` (E2 and E3 pass on release 1.2's RTL and fail with release 1.1's bridge planted) and ``make reset-crossing-miss`` (the open table-write window, a listed miss). Both ran on commit 25e9fc7, whose RTL and bench are those of de71b23:

.. code-block:: text

   pass E3 main: none of 108 writes answered ERROR was carried out (24 in capture mode, 84 in functional mode, 108 trials)
   pass E2 main: 8 interrupted writes completed whole or had no effect (capture model random, seed 1, acted at 0 of 506 loading edges)
   caught E3 release 1.1 bridge: 43 violations, 43 writes answered ERROR were carried out (24 of 24 in capture mode, 19 of 84 in functional mode)
   caught E2 release 1.1 bridge: 2 of 8 interrupted writes took effect in part (2 violations; capture model random, seed 1, acted at 8 of 506 loading edges)
   MISS main: 126 of 204 writes answered ERROR changed their word (HIST 42, PAT_SUM 42, PAT_COUNT 42), for falls 26.5 to 67.5 ns after the issue edge, a window of about 42 ns

On release 1.2's bridge the capture model finds no loading edge to act on, because ``hresetn`` alone no longer clears the handshake registers; the E2 run shows that no write lands in part, and zero-delay simulation alone could not show the window (test plan). The bench's ``reset_meas`` and ``reset_fab`` passed in sign-off on RTL and in gate simulation of the synthesised and final netlists at both levels.

The own checks read each level's ``6_final.odb`` by name (``CHECKS_TOP_DATABASE``, ``CHECKS_CHANNEL_DATABASE``) and the partition's ``3_3_place_gp.odb`` for its placed figure, and fail where a file is missing. After the hand-off, the top's stage ``3_2_place_iop`` was run again by hand in the finished build (the flow's own ``do-3_2_place_iop`` at 19:05, which rewrote ``3_2_place_iop.odb`` with the same bytes and a newer date than ``6_final.odb``), and then ``make check-chains hold-buffers``:

.. code-block:: text

   input: build/flow/tia_channel/results/ihp-sg13g2/tia_channel/base/6_final.odb
   input: build/flow/tia_top/results/ihp-sg13g2/tia_top/base/6_final.odb
   PASS check_chains: chip, 35 chains, 329 to 359 flops (limit 400), longest/shortest 1.091 (limit 1.10), 0 errors
   PASS hold_buffers: 2.65% of cell area on the chip, 0 figures over 8%
   make check-chains CHECKS_TOP_DATABASE=/tmp/none/6_final.odb
   FAIL check_chains: /tmp/none/6_final.odb not found

Both read the final databases, as their figures show, where release 1.0.1's choice by date had read the hand-run stage.

Mutants and coverage
--------------------

From the recorded runs of the RTL of this commit:

.. code-block:: text

   tia_channel mutants: 29 of 30 caught (96.7%, at least 85), control 19 of 20 (95%, at least 70)
   tia_channel coverage: lines 457 of 457, branches 173 of 173
   tia_top mutants: 29 of 30 caught (96.7%), control 20 of 20 (100%); 2 set aside by sign-off, 2 caught as hung runs
   tia_top coverage: lines 855 of 855, branches 327 of 327

The survivors are the partition's ``u_regs.request`` never reset (all draw) and ``u_acq.clear`` stuck at 0 in ``acq_busy`` (control draw), both listed as equivalent in the test plan (Equivalent mutants), and the top's ``handshake_clear_n`` stuck at 1 (``rtl/tia_top.sv`` line 184), listed in the test plan (Scan load and both resets) as a weakness of the bench: zero-delay simulation produces no metastable or partly clocked handshake flop for the clearing to mend.

LEF views against release 1.1
-----------------------------

Release 1.1's final databases were not at hand in this session, and rebuilding release 1.0.1's layout takes about three hours. Both levels place every pin in the floorplan, from ``pins.tcl`` that ``scripts/top_floorplan.py`` and the partition's floorplan script write, and no later stage moves a pin. So release 1.1's LEF views were written from its floorplan databases: commit abe79d4 in a work tree of its own, ``make top-floorplan FLOW_THREADS=4`` (the partition through placement, the top through its floorplan), then ``write_abstract_lef -bloat_occupied_layers`` on each level's ``2_floorplan.odb``, as ``make handoff`` writes the top's view. ``scripts/lef_compare.py`` compares outline, pins, pin order, directions, layers and shapes:

.. code-block:: text

   release 1.1 floorplan against release 1.2 final (the partition's flow view and the top's hand-off view):
   PASS lef_compare: tia_channel, 175 pins with 281 shapes, size ['SIZE 1382.88 BY 865.62'], OBS on 6 layers (6 and 6 shapes), outline, pins, pin order and layers equal
   PASS lef_compare: tia_top, 235 pins with 367 shapes, size ['SIZE 5730.72 BY 1149.12'], OBS on 7 layers (7 and 7 shapes), outline, pins, pin order and layers equal
   release 1.2 floorplan against release 1.1 floorplan: both equal, and the files byte for byte the same
   pins.tcl of both levels: byte for byte the same in both builds

The hand-off's views of release 1.2 (``build/handoff/lef``) give the same two PASS lines against release 1.1's, and the top's hand-off view is byte for byte the view compared above. The comparison fails on a planted change: ``make lef-compare-fault`` moves one pin of the partition's view by one track and puts one of the top's pins on another layer, and both comparisons fail (``PASS lef-compare-fault: 2 of 2 planted changes fail``); a truncated file fails with ``no complete MACRO``. No difference is listed in the integration notes, since there is none.

Hand-off
--------

``make handoff`` took 1,018 s and wrote the views that the integration notes list into ``build/handoff``. Its SDC check times each stand-alone SDC against the project's constraints on the same netlist (``runs/release_12_handoff_check.txt``), and its views check compares the top's Liberty views with flat timing of the final layout:

.. code-block:: text

   tia_top      shift    fast            7.6508          7.6508   +0.0000          0.0410          0.0410   +0.0000
   PASS handoff_check: 12 combinations of level, mode and corner, setup and hold within 0.010 ns and the same constraints but for the reference pins
   slow   hrdata[29]       hclk      max delay    +3.2055   +3.2118 min delay    +2.8533   +2.8470   +0.0063  ok
   PASS compare_views: 422 ports and clocks within 0.010 ns

The worst view is 6.3 ps lenient, on the earliest delay of ``hrdata[29]`` at the slow corner (release 1.0.1: 5.7 ps on ``scan_out[33]``). The IR results of both workloads are in ``runs/release_12_ir.csv``; the top's drop maps, VDD above VSS:

.. image:: img/release_12_top_ir_func.png
   :width: 500

.. image:: img/release_12_top_ir_shift.png
   :width: 500

Layouts
-------

Drawn from this build's GDS with ``scripts/gds_picture.py`` (``klayout -zz``, run directly, not through make): the top with the partitions' own layout, and the partition.

.. image:: img/release_12_top.png
   :width: 800

.. image:: img/release_12_channel.png
   :width: 500

Run times
---------

.. list-table::
   :header-rows: 1

   * - run (15 cores)
     - release 1.0.1 (s)
     - release 1.2 (s)
   * - ``make signoff``, both flows, four recorded runs and the own checks
     - 9,831
     - about 9,370
   * - partition release runs, side by side
     - 2,191 and 2,373
     - about 2,280 and 2,200
   * - top release runs, side by side
     - 1,553 and 1,573
     - about 2,300 and 2,380
   * - ``make handoff``
     - 1,016
     - 1,018

Release 1.2's times come from the dates of the logs. The top's release runs took about half again as long as release 1.0.1's; during them the bridge's reset runs ran in Icarus on another work tree, and the cause was not analysed further. Release 1.1 was an ECO stage on release 1.0.1's build and has no figures of its own here.

Causes of the misses, traced after the release
----------------------------------------------

The causes below were traced on a second build of the release's flow inputs from an empty folder (``make -k -j 4 signoff`` at commit 2c9095a, whose flow and sign-off inputs are those of de71b23), stopped during the top's sign-off runs. Its partition gave the same 38 strict antenna markers as the release, and its routed top the same partition medians.

**Partition medians.** The four clock muxes see the edge at 2.140, 2.127, 2.132 and 2.048 ns (slow corner, nominal, flat, extracted), and inside the partitions the arrivals add the same 1.355 ns, so the 0.094 ns spread of the medians is the 0.089 ns by which partition 3's mux is early. Its branch and partition 0's have five ``sg13g2_buf_16`` stages each over about 2.1 mm of Metal3. Partition 3's is 87 um shorter, since every partition's clock pin lies 44 um west of its centre, which placement estimates put at 7 ps. The rest is coupling: three stages of partition 0's branch carry 0.079, 0.115 and 0.103 pF, of which 0.050, 0.096 and 0.075 pF is coupling to neighbouring wires, and the same stages of partition 3's branch carry 0.038, 0.077 and 0.043 pF with 0, 0.050 and 0.001 pF of coupling. Partition 0's branch runs in the south strip beside the trunk from the southwest clock pin and partition 0's shift clock branch. A fixed padding stage on partition 3's branch was tried in two later builds with a changed partition. In both, the east branch's own stages picked up as much coupling as the west's, and the pad put partition 3's registers 0.085 to 0.10 ns late. The balance is set by the routed neighbours, which a change elsewhere in the layout moves, so mending it needs the branches' coupling held down, for example by wider spacing on their nets, which was not tried.

**Strict antenna markers.** Each marker lies inside an SRAM. The pairs at 217.1 to 219.8 lie 14 um above the ``A_BIST_WEN`` and ``B_BIST_WEN`` pins of the sum SRAM and ``A_BIST_WEN`` of the count SRAM, and the pair at 221.8 lies 52 um inside the sum SRAM, behind its address inputs. The gates take the macro's internal wiring, which its LEF does not declare, and the partition's own wire to the pin, up to about 500 um of Metal3. The flow's antenna check credits the driver's diffusion however high the driver is joined, and so does the kit's deck, while the stricter deck gives no such credit. A diode beside each SRAM enable and address pin, tried in a later build, removed every SRAM marker, and the deck then marked one logic net at 200.6.

**Table write window.** The partition writes the SRAM two ``clk_meas`` edges after the bridge issues the write, and the bridge's answer becomes final five cycles later (interface note, Resets). Moving the write to the edge at which the answer becomes final closes the window in zero-delay simulation (``TABLE``: none of 204 writes answered ERROR changed its word) and leaves one edge's capture window, widened by the reset's skew between the bridge and the partitions, which a later build measured at up to 1.6 ns at the slow corner. That change needs a new layout of the partition.

What was not checked, or is open
--------------------------------

- The partitions' medians spread 0.094 ns against the band's 0.08 ns (above; ``signoff/pending``, ``tree_band_flat``). The flat skew itself is 0.493 ns.
- A channel table write cut by ``rst_meas_n`` within about five ``clk_meas`` cycles after the bridge issues it can end with ERROR after its SRAM word has changed (``make reset-crossing-miss``; ``signoff/pending``, ``reset_crossing_miss``; interface note, Resets).
- The fixes of F1 and F4 (design review) rest on argument, not on simulation, and the mutant that holds ``handshake_clear_n`` at 1 survives the bench (test plan, Scan load and both resets).
- The bench's RTL run takes 44 to 46 s in the sign-off runs (``design.json`` gives 44 s), above the 40 s that a short bench run aims at.
- The functional port budgets take different reference registers in the top's sign-off and in flat timing (above); both pass.
- ``make antenna-strict`` (a report, 17 minutes on the top's GDS) marks 38 shapes inside the partition, at 8 positions in four pairs 1.8 um apart, on Metal3 to TopMetal1, with ratios 217.1 to 221.8 against 200; the pair at 221.8 lies above the 220 that such a deck lets stand. Release 1.0.1's partition had no marker. Sign-off's antenna check and the kit's deck pass. The nets were traced after the release (above; ``signoff/pending``, ``antenna_strict``).
- ``make check-faults`` on this build with commit de71b23 gave 25 lines and failed: the flat timing pair stopped with ``couldn't read file constraints/tia_channel/top_arrival.sdc``. Commit 51c1389 had made ``scripts/flat_timing.tcl`` read the test-mode reference procedure from the level's own constraints, which the partition does not have; the flat timing of the chip was not affected, since it reads the top's. The fix reads the procedure from the top's constraints for both levels. ``make check-faults`` with the fix, on this build's databases, gave 27 lines, each good on the layout or caught on its planted fault, and status 0:

  .. code-block:: text

     good flat_timing: PASS flat_timing: func slow, setup WNS 0.516 ns TNS 0.000 ns, hold WNS 0.176 ns TNS 0.000 ns, SPEF of tia_channel, capacitance x1.12
     caught flat_timing_delay: FAIL flat_timing: func slow, setup WNS -2.470 ns TNS -3.830 ns, hold WNS -4.185 ns TNS -10.925 ns, SPEF of tia_channel, capacitance x1.12
     good chip_chains: PASS check_chains: chip, 35 chains, 329 to 359 flops (limit 400), longest/shortest 1.091 (limit 1.10), 0 errors
     caught chip_chains_first_stage: FAIL check_chains: chip, 35 chains, 329 to 360 flops (limit 400), longest/shortest 1.094 (limit 1.10), 3 errors
     good scan_en_window: PASS scan_en_window: tia_top fast, 11885 of 11885 scan enables, tester window 0.185 to 8.545 ns, 8.360 ns wide
     caught scan_en_window_late: FAIL scan_en_window: tia_top fast, 11885 of 11885 scan enables, tester window 0.185 to -1.637 ns, -1.822 ns wide
     good hold_buffers: PASS hold_buffers: 2.65% of cell area on the chip, 0 figures over 8%
     caught hold_buffers_added: FAIL hold_buffers: 17.23% of cell area on the chip, 2 figures over 8%

- The interface note's functional read latency (9 ``hclk`` cycles at a top register, 11 to 12 at a channel register, from the start of the address phase) was measured by a bench run from the address edge as 8 and 11; the difference in where the count starts was not settled, and the note was not changed.
