release_122: release 1.2.2 from one clean build
================================================

Release 1.2.2 is the build of commit d3c3f93, made from an empty build folder in a work tree of that commit on 15 cores:

.. code-block:: text

   make -k -j 4 signoff SIGNOFF_THREADS=4 SIGNOFF_ARGS=--record       # 03:56 to 05:19, status 0
   make -j 4 release-channel release-channel-shift release-top release-top-shift SIGNOFF_THREADS=3
   make handoff                                                        # beside the release runs

These are the targets that ``make release`` runs, started together so that none waited for another. Release 1.2.2 is a new layout of both levels with the RTL, outline, pins, pin order and layers of release 1.2.1. It changes the clock tree hooks of both levels and the top's hold stage, to close two of release 1.2.1's three misses (``tree_band_flat`` and ``hold_buffers_top``):

- The top's leaf buffers move to a nearer branch buffer, or get a new one, after the tree builder (specification, Clock tree, Skew). On release 1.2.1's top the tree builder had split the sinks among its branches by count, and hung leaves up to 1.1 mm from their branch buffer.
- The partition's band repair judges a balancing buffer by the band's sinks only. The SRAMs' BIST clock pins, which the band does not judge, had kept every balancing buffer ahead of the sum SRAM's port B clock.
- The top's hold stage balances the partitions' clock muxes and delays the top's earliest leaves on the extracted layout, before it repairs hold.
- The hold buffer check also counts the delay cells that both levels' ECO stages insert (``eco_hold_*``), which it had left out.

Earlier builds
--------------

The first clean build, of commit 1cd5339 (the first two changes only), passed sign-off at both levels in both workloads, recorded and with ``--release``, and every own check but one. Its partitions' medians spread 0.081 ns against 0.08, because partition 3's clock mux came 0.080 ns before the latest one:

.. code-block:: text

   u_channel0: median 3.549, u_channel1: median 3.560, u_channel2: median 3.574, u_channel3: median 3.493
   partition medians 3.493 to 3.574 ns, spread 0.081 (at most 0.080)
   top: 960 sinks, band 3.358 to 3.709 ns, 0 outside
   FAIL clock_sinks: tree_band_flat.txt: the partitions' medians spread 0.081 ns

The outer branches' stage delays rest on the routed neighbours (release 1.2 had partition 3 early by 0.089 ns too). The branch stages of partition 3 took 0.121 to 0.152 ns each in this build, and 0.114 to 0.179 ns in release 1.2.1's. The top's hold stage now measures the four mux inputs on the extraction and puts a buffer ahead of any that is more than 0.03 ns early. On a copy of that build this alone put all four partitions within 0.035 ns, but 16 of the top's boundary registers then fell 6 ps before the top's band, which follows the earliest partition. So the same stage also delays every top leaf with a sink more than 0.09 ns before the top's median. Run on the same copy, both steps gave the figures of this release to the picosecond, and commit d3c3f93 was then built from nothing.

Recorded runs
-------------

``make signoff`` ran from 03:56 to 05:19, 4,993 s (83 min), beside the first build's release runs, and ended with status 0. Its four sign-off runs passed and wrote their figures to ``runs/signoff.csv``:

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

The four release runs took 1,535 and 1,540 s (partition) and 1,353 and 1,426 s (top), all four side by side with three threads each, beside ``make handoff``. Against the recorded runs each release run adds the ``record`` check (the run's main figures within 2% of ``runs/signoff.csv``), which passes.

Against release 1.2.1
---------------------

Slack is in ns, the worst over the modes unless a mode is named. Release 1.2.1's figures come from its run record, where release 1.2 stands beside it.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2.1
     - release 1.2.2
   * - flat ``clk_meas`` skew, derated, slow / typical / fast (ns)
     - 0.546 / 0.396 / 0.318
     - 0.450 / 0.289 / 0.208
   * - flat ``clk_meas`` nominal spread, slow (ns)
     - 0.305
     - 0.180
   * - flat ``clk_meas`` insertion, slow / typical / fast (ns)
     - 3.969 / 2.578 / 1.807
     - 3.841 / 2.452 / 1.698
   * - partitions' medians, spread, slow (ns)
     - 0.023
     - 0.033
   * - sinks outside their bands, flat
     - 48 of the top's, 4 SRAM pins (miss)
     - none
   * - top's own sinks, tree stage, placement estimate (ns)
     - 4.149 to 4.760 (0.611)
     - 4.090 to 4.312 (0.221)
   * - partition setup, slow / typical / fast (ns)
     - +0.161 / +1.907 / +2.345
     - +0.209 / +1.921 / +2.341
   * - partition hold, slow / typical / fast (ns)
     - +0.191 / +0.108 / +0.048
     - +0.137 / +0.081 / +0.015
   * - top setup, slow / typical / fast (ns)
     - +0.160 / +1.750 / +2.595
     - +0.154 / +1.755 / +2.602
   * - top hold, slow / typical / fast (ns)
     - +0.227 / +0.091 / +0.038
     - +0.243 / +0.119 / +0.044
   * - flat functional setup, slow / hold, fast (ns)
     - +0.160 / +0.048
     - +0.174 / +0.017
   * - flat shift and capture hold, fast (ns)
     - +0.023
     - +0.015
   * - flat shift and capture setup, slow (ns)
     - +5.771
     - +5.879
   * - ``scan_en`` window after the ``clk_test`` edge, slow (ns)
     - 0 to 5.93
     - 0 to 6.70
   * - ``clk_shift0`` reference after the ``clk_test`` edge, slow / fast (ns)
     - 3.178 / 1.288
     - 3.143 / 1.278
   * - cells: partition, top's own, chip
     - 22,635, 6,722, 97,262
     - 22,625, 6,656, 97,156
   * - cell area: partition, top (um2)
     - 392,464, 139,712
     - 392,253, 138,843
   * - hold buffers: chip (partition, top's own)
     - 2.79% (2.33%, 8.05%, miss)
     - 2.66% (2.28%, 7.01%)
   * - power, functional peak: partition, top (mW)
     - 49.5, 210.8
     - 49.4, 210.7
   * - power, shift: partition, top (mW)
     - 11.3, 50.3
     - 11.3, 50.2
   * - IR drop, partition, functional peak and shift, VDD / VSS
     - 0.126% / 0.133%, 0.033% / 0.035%
     - 0.115% / 0.135%, 0.033% / 0.035%
   * - IR drop, top, functional peak and shift, VDD / VSS
     - 0.271% / 0.237%, 0.049% / 0.055%
     - 0.268% / 0.237%, 0.050% / 0.055%
   * - scan chains
     - 35 of 329 to 359, ratio 1.091
     - 35 of 329 to 359, ratio 1.091
   * - strict antenna markers, partition alone / top
     - none / 16 at 208.2
     - none / 8 at 201.5
   * - ``rst_meas_n`` skew, commit flops after the bridge, slow / fast (ns)
     - 0.72 to 2.25 / 0.33 to 0.87
     - 0.105 to 1.200 / 0.113 to 0.523
   * - mutants caught, partition and top (all, control)
     - 29 and 19, 29 and 20
     - 29 and 19, 29 and 20
   * - ``make signoff`` (s)
     - 4,709
     - 4,993

Release 1.2.1's hold buffer share (8.05%) counted only the cells that ``repair_timing`` names ``hold<N>``. The check now counts the ECO stages' delay cells too, nine at this release's top and none in its partition, so the top stands at 7.01% with them and 6.95% without. Release 1.2.1 was not measured again with them.

Clock tree
----------

The bands of the specification (Clock tree, Skew), at the slow corner, nominal, flat on the extracted chip (``make tree-band-flat``, ``make clock-report``):

.. code-block:: text

   partition, tree stage:  2643 sinks, 1.465 to 1.571 ns, spread 0.106, median 1.510; PASS (release 1.2.1: 1.448 to 1.595)
   top, tree stage:        960 sinks, 4.090 to 4.312 ns, spread 0.221, median 4.205; PASS
   chip, routed, flat:     11532 sinks, 3.478 to 3.658 ns, spread 0.180, 1st to 99th percentile 3.515 to 3.639 (0.123), median 3.573
     u_channel0: median 3.554, band 3.469 to 3.639 ns, 0 outside
     u_channel1: median 3.561, band 3.476 to 3.646 ns, 0 outside
     u_channel2: median 3.574, band 3.489 to 3.659 ns, 0 outside
     u_channel3: median 3.587, band 3.502 to 3.672 ns, 0 outside
     partition medians 3.554 to 3.587 ns, spread 0.033 (at most 0.080)
     top: 960 sinks, band 3.419 to 3.722 ns, 0 outside
   PASS clock_sinks: tree_band_flat.txt

.. code-block:: text

   slow: insertion 3.8406 ns, skew 0.4504 ns derated (limit 0.7), nominal spread 0.180 ns, skew with the pessimism left in 0.548 ns
         late u_channel3/u_regs.ui_init[1]$_DFF_PN0_/CLK, early u_boundary1/tb_time[20]$_DFF_PN0_/CLK
         arrival own 3.498 to 3.637 (mean 3.597), u_boundary0 to 3 means 3.539, 3.527, 3.579, 3.554,
         u_channel0 to 3 means 3.561, 3.567, 3.581, 3.594
   typ:  insertion 2.4523 ns, skew 0.2888 ns, nominal spread 0.114 ns, own mean 2.303
   fast: insertion 1.6975 ns, skew 0.2083 ns, nominal spread 0.094 ns, own mean 1.591
   partition alone, slow: insertion 1.6024 ns, skew 0.2419 ns, nominal spread 0.111 ns

The top's hold stage, on the extraction of the routed top before its own route, and again after it:

.. code-block:: text

   eco clock muxes before: 1.883 1.873 1.889 1.805 ns
   eco: clk_meas_balance3818 sg13g2_buf_1 ahead of u_scan_ctrl.u_channel3_clock_mux.u_mux/A0, 1.805 to 1.894 ns
   eco: 26 of 26 early top leaves delayed
   eco clock muxes after the route: 1.861 1.872 1.886 1.895 ns

The tree stage's leaf step moved 33 leaves to a nearer branch buffer, added four branch buffers and took out four, and the partition's band repair took out one balancing buffer, the one ahead of the sum SRAM's port B clock, which now lies 0.004 ns before its partition's median. The derated skew is 0.450 ns against the 0.65 ns that the release builds to and the 0.7 ns limit. Insertion is 0.128 ns shorter than release 1.2.1's, and the front end's coarse counter must be balanced to the new figure (integration notes, Measurement clock).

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
     - +0.209 / +0.137
     - +1.921 / +0.081
     - +2.341 / +0.015
   * - partition, shift and capture
     - +19.485 / +0.303
     - +20.790 / +0.165
     - +21.518 / +0.093
   * - top, func
     - +0.154 / +0.243
     - +1.755 / +0.125
     - +2.602 / +0.062
   * - top, shift and capture
     - +5.950 / +0.243
     - +7.090 / +0.119
     - +7.698 / +0.044

The worst paths: the partition's setup from ``u_regs.request_addr[9]`` to ``u_timestamp.entry_base[6]``, as in release 1.2.1, and its fast hold from ``u_bist.ram_bist_addr[2]`` into the count SRAM's ``A_BIST_ADDR[2]``; the top's setup from ``tdc3_code[6]`` into partition 3, and its fast hold in shift and capture from ``scan_in[31]`` into partition 3. The partition's fast hold fell from +0.048 to +0.015 ns on a path into the count SRAM, whose clock pins the band repair now brings into the band (1.448 to 1.540 ns on the tree stage's estimate); the path was not traced further. Flat timing gives +0.017 ns in the functional mode and +0.015 ns in the test modes.

Own checks
----------

.. code-block:: text

   PASS check_chains: chip, 35 chains, 329 to 359 flops (limit 400), longest/shortest 1.091 (limit 1.10), 0 errors
   PASS scan_shift_sim: tia_channel, 8 of 8 chains shift 458 random bits through 329 to 330 flops
   PASS scan_shift_sim: tia_top, 35 of 35 chains shift 487 random bits through 329 to 359 flops
   PASS four_state_sim: 400 samples after reset in functional and test mode, no unknown control output
   PASS clock_sinks: tree_band_channel.txt
   PASS clock_sinks: tree_band_top.txt
   PASS clock_sinks: tree_band_flat.txt
   PASS tia_channel: 546 hold buffers, 8923 of 391235 um2, 2.28% (limit 8%)
   PASS tia_top, own cells: 580 hold buffers, 9440 of 134706 um2, 7.01% (limit 8%)
   PASS chip: 2764 hold buffers, 45133 of 1699648 um2, 2.66% (limit 8%)
   PASS check_channels: 0 failed          (39.84 um channels; partition utilization 54.5%, target 52 +/- 3%)
   PASS scan_en_window: tia_top slow, 11901 of 11901 scan enables, tester window 0.000 to 6.705 ns, 6.705 ns wide
   PASS scan_en_window: tia_top typ, 11901 of 11901 scan enables, tester window 0.000 to 7.474 ns, 7.474 ns wide
   PASS scan_en_window: tia_top fast, 11901 of 11901 scan enables, tester window 0.000 to 7.969 ns, 7.969 ns wide
   PASS scan_capture_sim: tia_channel, 8 chains of 329 to 330 flops, 2477 flops compared (400 changed in capture), 160 masked, 0 chains with mismatches
   PASS scan_capture_sim: tia_top, 35 chains of 329 to 359 flops, 10985 flops compared (2227 changed in capture), 640 masked, 0 chains with mismatches
   PASS clock_report: slow corner, insertion 3.8406 ns (limit 5.1), skew 0.4504 ns (limit 0.7), nominal spread 0.180 ns
   PASS clock_report: typ corner, insertion 2.4523 ns (limit 5.1), skew 0.2888 ns (limit 0.7), nominal spread 0.114 ns
   PASS clock_report: fast corner, insertion 1.6975 ns (limit 5.1), skew 0.2083 ns (limit 0.7), nominal spread 0.094 ns
   PASS flat_timing: func slow, setup WNS 0.174 ns TNS 0.000 ns, hold WNS 0.141 ns TNS 0.000 ns
   PASS flat_timing: func fast, setup WNS 2.611 ns TNS 0.000 ns, hold WNS 0.017 ns TNS 0.000 ns
   PASS flat_timing: shift slow, setup WNS 5.879 ns TNS 0.000 ns, hold WNS 0.240 ns TNS 0.000 ns
   PASS flat_timing: shift fast, setup WNS 7.672 ns TNS 0.000 ns, hold WNS 0.015 ns TNS 0.000 ns
   PASS flat_timing: capture slow, setup WNS 5.879 ns TNS 0.000 ns, hold WNS 0.240 ns TNS 0.000 ns
   PASS flat_timing: capture fast, setup WNS 7.672 ns TNS 0.000 ns, hold WNS 0.015 ns TNS 0.000 ns
   reference shift slow clk_shift0: u_boundary1/tb_time[20]$_DFF_PN0_/CLK at 3.143 ns
   reference shift fast clk_shift0: u_boundary1/rdata[20]$_DFF_PN0_/CLK at 1.278 ns

The ``scan_en`` window now ends 6.70 ns after the ``clk_test`` edge at the slow corner (release 1.2.1: 5.93 ns), and the ``clk_shift0`` reference lies at 3.14 ns, so the tester's ``scan_in`` and ``scan_out`` windows of 3.2 and 27.2 ns stand.

``make check-faults`` on this build (476 s) found every planted fault (15 lines ``caught``), and all 12 checks on the built layouts passed (status 0), among them the hold buffer check with the ECO stages' cells now counted:

.. code-block:: text

   good hold_buffers: PASS hold_buffers: 2.66% of cell area on the chip, 0 figures over 8%
   caught hold_buffers_added: FAIL hold_buffers: 17.11% of cell area on the chip, 2 figures over 8%

Reset crossings
---------------

``make reset-crossing`` on the RTL of commit d3c3f93 (67 s), which is release 1.2.1's:

.. code-block:: text

   pass E3 main: none of 108 writes answered ERROR was carried out (24 in capture mode, 84 in functional mode, 108 trials)
   pass E2 main: 8 interrupted writes completed whole or had no effect (capture model random, seed 1, acted at 0 of 506 loading edges)
   pass TABLE main: none of 204 writes answered ERROR changed its word (240 trials)
   caught E3 release 1.1 bridge: 43 violations, 43 writes answered ERROR were carried out (24 of 24 in capture mode, 19 of 84 in functional mode)
   caught E2 release 1.1 bridge: 2 of 8 interrupted writes took effect in part (2 violations; capture model random, seed 1, acted at 8 of 506 loading edges)
   caught TABLE release 1.2 table writes: 126 violations, 126 of 204 writes answered ERROR changed their word (HIST 42, PAT_SUM 42, PAT_COUNT 42), for falls 26.5 to 67.5 ns after the issue edge
   caught TABLE table commit early: 24 violations, 24 of 204 writes answered ERROR changed their word (HIST 8, PAT_SUM 8, PAT_COUNT 8), for falls 60.5 to 67.5 ns after the issue edge
   caught TABLE table commit late: 27 violations, none of 204 writes answered ERROR changed its word

``make reset-skew`` reports, against each flop's own clock, how much later the fall reaches each partition's commit flops than the bridge's ``ready`` flop:

.. code-block:: text

   arrival bridge ready: reset fall 6.406 ns, clock 3.611 ns, fall after clock 2.795 ns
   arrival channel 0 count commit: reset fall 7.194 ns, clock 3.563 ns, fall after clock 3.631 ns, +0.836 ns against the bridge
   arrival channel 1 sum   commit: reset fall 6.471 ns, clock 3.571 ns, fall after clock 2.900 ns, +0.105 ns against the bridge
   arrival channel 2 count commit: reset fall 7.282 ns, clock 3.583 ns, fall after clock 3.700 ns, +0.905 ns against the bridge
   arrival channel 3 count commit: reset fall 7.591 ns, clock 3.596 ns, fall after clock 3.995 ns, +1.200 ns against the bridge
   PASS reset_skew: slow corner, the fall reaches the commit flops up to 1.200 ns apart from the bridge's ready flop, against their clocks
   PASS reset_skew: fast corner, the fall reaches the commit flops up to 0.523 ns apart from the bridge's ready flop, against their clocks

The span in which a fall before the commit edge ends with ERROR after the word changed is now 0.105 to 1.200 ns at the slow corner (release 1.2.1: 0.72 to 2.25 ns). No change was made for it; the span moved with the layout of the reset and clock nets. It stands in ``signoff/pending`` (``table_commit_window``), with the direction that closing it would take (design review, T1).

Antennas
--------

The kit's antenna deck without credit for a driver joined only on a higher metal (``make antenna-strict`` on the top's GDS, 9 minutes, and the same deck on the partition's GDS alone):

.. code-block:: text

   tia_channel alone:  antenna_markers: no marker
   tia_top:            antenna_markers: 8 markers, worst ratio 201.5 (Ant.b_Metal4 in tia_top)
                       8 at (151.63, 466.08 and 467.71) um, Metal4 to TopMetal2

The eight markers of the top lie at one point inside partition 0 and none in partitions 1 to 3, whose layout is the same, so they come from the top's net to that partition's pin; the net was not traced. Their ratio of 201.5 lies under the 220 that such a deck lets stand (release 1.2.1: 16 at 208.2), and sign-off's antenna check and the kit's own deck pass at both levels.

Mutants and coverage
--------------------

From the recorded runs, on the RTL of this commit, which is release 1.2.1's:

.. code-block:: text

   tia_channel mutants: 29 of 30 caught (96.7%, at least 85), control 19 of 20 (95%, at least 70)
   tia_channel coverage: lines 468 of 468, branches 175 of 175
   tia_top mutants: 29 of 30 caught (96.7%), control 20 of 20 (100%); 2 set aside by sign-off
   tia_top coverage: lines 866 of 866, branches 329 of 329

The survivors are those of release 1.2.1 (release_121, Mutants and coverage).

LEF views against release 1.2.1
-------------------------------

``make lef-compare`` with release 1.2.1's hand-off views as the baseline:

.. code-block:: text

   PASS lef_compare: tia_channel, 175 pins with 281 shapes, size ['SIZE 1382.88 BY 865.62'], OBS on 6 layers (6 and 6 shapes), outline, pins, pin order and layers equal
   PASS lef_compare: tia_top, 235 pins with 367 shapes, size ['SIZE 5730.72 BY 1149.12'], OBS on 7 layers (7 and 7 shapes), outline, pins, pin order and layers equal

Hand-off
--------

``make handoff`` (229 s) wrote the views that the integration notes list into ``build/handoff``. Its SDC check times each stand-alone SDC against the project's constraints on the same netlist (``runs/release_122_handoff_check.txt``), and its views check compares the top's Liberty views with flat timing of the final layout:

.. code-block:: text

   PASS handoff_check: 12 combinations of level, mode and corner, setup and hold within 0.010 ns and the same constraints but for the reference pins
   slow   scan_out[32]     clk_meas  max delay    +5.4583   +5.4643 min delay    +4.8860   +4.8799   +0.0061  ok
   PASS compare_views: 422 ports and clocks within 0.010 ns

The worst view is 6.1 ps lenient, on the earliest delay of ``scan_out[32]`` at the slow corner. A first ``make handoff``, started before the top's recorded runs had written their drop maps, stopped at ``FAIL ir_map: build/signoff/tia_top/ir/VDD.log not found``; the run above followed once they had. The IR results of both workloads are in ``runs/release_122_ir.csv``; the top's drop maps, VDD above VSS:

.. image:: img/release_122_top_ir_func.png
   :width: 500

.. image:: img/release_122_top_ir_shift.png
   :width: 500

Layouts
-------

Drawn from this build: the top from its GDS with the partitions' own layout (``make top-picture``), and the partition from its final database (``make channel-picture``).

.. image:: img/release_122_top.png
   :width: 800

.. image:: img/release_122_channel.png
   :width: 500

Run times
---------

.. list-table::
   :header-rows: 1

   * - run (15 cores)
     - release 1.2.1 (s)
     - release 1.2.2 (s)
   * - ``make signoff``, both flows, four recorded runs and the own checks
     - 4,709
     - 4,993, beside the first build's release runs
   * - release runs
     - 1,288 and 1,159 (partition), 1,044 and 1,047 (top)
     - 1,535 and 1,540 (partition), 1,353 and 1,426 (top), all four side by side
   * - ``make handoff``
     - 563
     - 229

What was not checked, or is open
--------------------------------

- The table write's commit window of 0.105 to 1.200 ns at the slow corner (``signoff/pending``, ``table_commit_window``). No gate-level or timing simulation of it was run, and the test modes' gap between the answer and partitions 1 to 3's writes (design review, T2) was not simulated.
- The balance of the partitions' clock muxes is now measured and mended in the top's hold stage, but on the extraction before that stage's own route. After the route the four inputs moved by up to 0.021 ns (partition 0), which the band check then judged; a larger move would go unmended until sign-off's flat check.
- The partition's fast hold is +0.015 ns and flat hold in the test modes +0.015 ns, against +0.048 and +0.023 ns in release 1.2.1. Both pass.
- The fixes of F1 and F4 (design review) rest on argument, not on simulation, and the top's mutant that holds ``handshake_clear_n`` at 1 survives the bench (test plan, Scan load and both resets).
- The functional port budgets take different reference registers in the top's sign-off and in flat timing; both pass.
