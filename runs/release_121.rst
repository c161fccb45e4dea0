release_121: release 1.2.1 from one clean build
================================================

Release 1.2.1 is the build of commit 1cc07b3, made from an empty build folder in a work tree of that commit on 15 cores:

.. code-block:: text

   make -k -j 4 signoff SIGNOFF_THREADS=4 SIGNOFF_ARGS=--record       # 23:08 to 00:26
   make release-channel SIGNOFF_THREADS=4                              # once the partition's recorded runs had ended
   make release-channel-shift SIGNOFF_THREADS=4                        # beside it
   make release-top SIGNOFF_THREADS=4 & make release-top-shift SIGNOFF_THREADS=4   # once the top's recorded runs had ended
   make handoff                                                        # beside the top's release runs

These are the targets that ``make release SIGNOFF_THREADS=4`` runs, started one by one so that none waited for another. Release 1.2.1 is a new layout of both levels, with release 1.2's outline, pins, pin order and layers. Against release 1.2 it changes three things:

- A channel table write reaches its SRAM at the ``clk_meas`` edge at which the bridge's answer becomes final, instead of five cycles earlier (``rtl/tia_channel_regs.sv``: an answered flag and one commit flop per table; specification, Host bridge across the two resets). The review of the change worked its cases before the layout (design review, T1 to T4).
- The partition puts an antenna diode beside each SRAM enable and address input before global routing (142 diodes), for the gates inside the SRAMs that the stricter antenna deck marked in release 1.2.
- The partition's ECO stage repairs setup on the extraction ahead of hold, and puts a buffer after each SRAM output above 90% of its 64 fF limit.

The top's flow is release 1.2's.

Earlier builds
--------------

Three earlier clean builds of this release's candidates were stopped, and each left a change in the flow:

- Commit 87393bd. The partition's ECO stage ended at -0.152 ns of setup on a chain of seven ``sg13g2_buf_1`` that placement repair had strung on the calibration select (``u_regs.request_addr[9]`` to ``u_timestamp.entry_slope[3]``). One resize by ``repair_timing -setup`` on the extracted database met it (+0.20 ns), so the ECO stage now repairs setup with 0.1 ns of margin ahead of hold (commit b280e4d). Its routed top had the padding stage on partition 3's branch beside the centre, and partition 3's clock mux came 0.085 to 0.102 ns after the other three.
- Commits b280e4d and 325319f were stopped within minutes, to add the SRAM address pins to the diodes (the strict deck on the first build's partition still marked a gate behind the sum SRAM's address inputs at 217.5) and to move the padding stage next to partition 3's clock mux.
- Commit d269bdb. Sign-off's electrical check failed on the partition at the slow corner: the count SRAM's ``B_DOUT[0]`` drove 64.39 fF against its 64 fF limit, 230 um from its one load, a net that design repair leaves alone. The ECO stage now puts a buffer after each SRAM output above 90% of the limit (commit 1cc07b3). Its strict antenna deck marked one logic net inside the partition at 200.6, and no SRAM gate. Its flat clock tree: derated skew 0.612 ns, insertion 4.077 ns; partition 3's mux 0.078 to 0.095 ns after the others with the pad, while its branch without the pad matched partition 0's; one SRAM clock pin of each partition 0.013 ns past the partition's band; and 82 of the top's 960 sinks past the top's band, behind a repair buffer (``wire3229``) that placement repair had put on a clock net between two levels of the top's tree. The padding stage was taken out again in commit 1cc07b3.

Recorded runs
-------------

``make signoff`` ran from 23:08 to 00:26, 4,709 s (78 min), and ended with status 2, because two own checks in its last target failed (``tree_band_flat`` and ``hold_buffers``, below). Its four sign-off runs passed and wrote their figures to ``runs/signoff.csv``:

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

The partition's release runs took 1,288 and 1,159 s side by side, beside the top's recorded runs; the top's took 1,044 and 1,047 s side by side, beside ``make handoff``. Against the recorded runs each release run adds the ``record`` check (the run's main figures within 2% of ``runs/signoff.csv``), which passes.

Against release 1.2
-------------------

Slack is in ns, the worst over the modes unless a mode is named. Release 1.2's figures come from its run record, where releases 1.0.1 and 1.1 stand beside it.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.2.1
   * - flat ``clk_meas`` skew, derated, slow / typical / fast (ns)
     - 0.493 / 0.326 / 0.230
     - 0.546 / 0.396 / 0.318
   * - flat ``clk_meas`` nominal spread, slow (ns)
     - 0.241
     - 0.305
   * - flat ``clk_meas`` insertion, slow / typical / fast (ns)
     - 3.755 / 2.407 / 1.661
     - 3.969 / 2.578 / 1.807
   * - partitions' medians, spread, slow (ns)
     - 0.094 (miss)
     - 0.023
   * - sinks outside their bands, flat
     - none
     - 48 of the top's, 4 SRAM pins (miss)
   * - partition setup, slow / typical / fast (ns)
     - +0.516 / +1.870 / +2.307
     - +0.161 / +1.907 / +2.345
   * - partition hold, slow / typical / fast (ns)
     - +0.176 / +0.097 / +0.027
     - +0.191 / +0.108 / +0.048
   * - top setup, slow / typical / fast (ns)
     - +0.237 / +1.814 / +2.638
     - +0.160 / +1.750 / +2.595
   * - top hold, slow / typical / fast (ns)
     - +0.244 / +0.115 / +0.041
     - +0.227 / +0.091 / +0.038
   * - flat functional setup, slow / hold, fast (ns)
     - +0.177 / +0.027
     - +0.160 / +0.048
   * - flat shift and capture hold, fast (ns)
     - +0.041
     - +0.023
   * - flat shift and capture setup, slow (ns)
     - +5.743
     - +5.771
   * - ``scan_en`` window after the ``clk_test`` edge, slow (ns)
     - 0.25 to 7.99
     - 0 to 5.93
   * - ``clk_shift0`` reference after the ``clk_test`` edge, slow / fast (ns)
     - 3.064 / 1.234
     - 3.178 / 1.288
   * - cells: partition, top's own, chip
     - 22,505, 6,543, 96,563
     - 22,635, 6,722, 97,262
   * - cell area: partition, top (um2)
     - 387,750, 136,459
     - 392,464, 139,712
   * - hold buffers: chip (partition, top's own)
     - 2.65% (2.34%, 6.18%)
     - 2.79% (2.33%, 8.05%, miss)
   * - power, functional peak: partition, top (mW)
     - 47.6, 203.1
     - 49.5, 210.8
   * - power, shift: partition, top (mW)
     - 10.8, 48.0
     - 11.3, 50.3
   * - IR drop, partition, functional peak and shift, VDD / VSS
     - 0.117% / 0.110%, 0.033% / 0.033%
     - 0.126% / 0.133%, 0.033% / 0.035%
   * - IR drop, top, functional peak and shift, VDD / VSS
     - 0.267% / 0.228%, 0.053% / 0.052%
     - 0.271% / 0.237%, 0.049% / 0.055%
   * - scan chains
     - 35 of 329 to 359, ratio 1.091
     - 35 of 329 to 359, ratio 1.091
   * - strict antenna markers, partition alone / top
     - 38, up to 221.8 / not run apart
     - none / 16 at 208.2
   * - table writes answered ERROR with the word changed (``TABLE``)
     - 126 of 204, falls 26.5 to 67.5 ns after the issue
     - none in zero-delay simulation; reset skew 0.72 to 2.25 ns (slow)
   * - mutants caught, partition and top (all, control)
     - 29 and 19, 29 and 20
     - 29 and 19, 29 and 20
   * - ``make signoff`` (s)
     - about 9,370
     - 4,709

Clock tree
----------

The bands of the specification (Clock tree, Skew), at the slow corner, nominal, flat on the extracted chip (``make tree-band-flat``, ``make clock-report``):

.. code-block:: text

   partition, tree stage:  PASS clock_sinks (make tree-band-channel), every sink on a leaf and in its band
   top, tree stage:        PASS clock_sinks (make tree-band-top)
   partition, routed:      2649 sinks, 1.407 to 1.552 ns, spread 0.145, mean 1.460 (clock report of the partition alone)
   chip, routed, flat:     11532 sinks, 3.475 to 3.780 ns, spread 0.305, 1st to 99th percentile 3.515 to 3.636 (0.121), median 3.563
     u_channel0: median 3.556, band 3.471 to 3.641 ns, 1 outside: u_sum_ram.u_macro/B_CLK 3.654
     u_channel1: median 3.566, band 3.481 to 3.651 ns, 1 outside: u_sum_ram.u_macro/B_CLK 3.663
     u_channel2: median 3.571, band 3.486 to 3.655 ns, 1 outside: u_sum_ram.u_macro/B_CLK 3.668
     u_channel3: median 3.547, band 3.462 to 3.632 ns, 1 outside: u_sum_ram.u_macro/B_CLK 3.645
     partition medians 3.547 to 3.571 ns, spread 0.023 (at most 0.080)
     top: 960 sinks, band 3.412 to 3.705 ns, 48 outside, latest u_bridge_meas.host_write at 3.780
   FAIL clock_sinks: tree_band_flat.txt: 1 sinks of each partition outside its band, 48 top sinks outside the band

.. code-block:: text

   slow: insertion 3.9685 ns, skew 0.5464 ns derated (limit 0.7), nominal spread 0.305 ns, skew with the pessimism left in 0.679 ns
         late u_bridge_meas.host_write$_DFFE_PN0P_/CLK, early u_channel3/u_count_ram.u_macro/A_BIST_CLK
         arrival own 3.490 to 3.780 (mean 3.599), u_boundary0 to 3 means 3.550, 3.546, 3.563, 3.574,
         u_channel0 to 3 means 3.563, 3.572, 3.577, 3.553
   typ:  insertion 2.5782 ns, skew 0.3958 ns, nominal spread 0.239 ns, own mean 2.312
   fast: insertion 1.8068 ns, skew 0.3182 ns, nominal spread 0.198 ns, own mean 1.603
   partition alone, slow: insertion 1.6299 ns, skew 0.2763 ns, nominal spread 0.145 ns

The derated skew is 0.546 ns against the 0.65 ns that the release builds to and the 0.7 ns limit. The partitions' medians lie within 0.023 ns, against 0.094 ns in release 1.2. Without a pad, partition 3's branch now matches partition 0's, because in this layout both outer branches pick up coupling; the same branches in release 1.2 differed by 0.089 ns, so the balance rests on the routed neighbours (Earlier builds, and release_12, Causes of the misses).

Two kinds of sink miss their bands. The top's latest 48 sinks, up to 0.075 ns after the top's band, hang on two of the tree builder's level-5 buffers that each drive 0.35 pF of leaf buffers spread along the south strip; on the path to ``u_bridge_meas.host_write``, ``clkbuf_5_13__f_meas_clock`` takes 0.18 ns and its leaf ``clkbuf_leaf_93_meas_clock`` 0.41 ns. The top's own sinks spread 0.29 ns (release 1.2: 0.13 ns). In each partition the sum SRAM's port B clock ends the macro tree 0.097 to 0.098 ns after the partition's median, 3 to 13 ps past the band; the tree-stage check, on placement estimates, had it inside. Both stand in ``signoff/pending`` (``tree_band_flat``). Insertion is 0.21 ns longer than release 1.2's, and the front end's coarse counter must be balanced to the new figure (integration notes, Measurement clock).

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
     - +0.161 / +0.191
     - +1.907 / +0.108
     - +2.345 / +0.048
   * - partition, shift and capture
     - +19.341 / +0.301
     - +20.710 / +0.158
     - +21.474 / +0.086
   * - top, func
     - +0.160 / +0.243
     - +1.750 / +0.135
     - +2.595 / +0.073
   * - top, shift and capture
     - +5.866 / +0.227
     - +7.027 / +0.091
     - +7.679 / +0.038

The worst paths: the partition's setup from ``u_regs.request_addr[9]`` to ``u_timestamp.entry_base[6]`` (the calibration read select that the ECO stage's setup repair met), its fast hold from ``u_regs.host_data[10]`` into the histogram SRAM's port B data; the top's setup inside the time base's 40-bit counter, its fast hold in shift and capture from ``u_boundary0/bist_addr_pin[2]`` into partition 0, and its functional fast hold inside the test-mode synchronizer of ``u_scan_ctrl``. Partition setup is 0.355 ns below release 1.2's, on a path that release 1.2 did not have as its worst. Flat timing is in Own checks below.

Own checks
----------

.. code-block:: text

   PASS check_chains: chip, 35 chains, 329 to 359 flops (limit 400), longest/shortest 1.091 (limit 1.10), 0 errors
   PASS scan_shift_sim: tia_channel, 8 of 8 chains shift 458 random bits through 329 to 330 flops
   PASS scan_shift_sim: tia_top, 35 of 35 chains shift 487 random bits through 329 to 359 flops
   PASS four_state_sim: 400 samples after reset in functional and test mode, no unknown control output
   PASS clock_sinks: tree_band_channel.txt
   PASS clock_sinks: tree_band_top.txt
   FAIL clock_sinks: tree_band_flat.txt: 1 sinks of each of u_channel0 to u_channel3 outside its band, 48 top sinks outside the band
   PASS tia_channel: 558 hold buffers, 9119 of 391468 um2, 2.33% (limit 8%)
   FAIL tia_top, own cells: 669 hold buffers, 10925 of 135641 um2, 8.05% (limit 8%)
   PASS chip: 2901 hold buffers, 47401 of 1701512 um2, 2.79% (limit 8%)
   PASS check_channels: 0 failed          (39.84 um channels; partition utilization 54.5%, target 52 +/- 3%)
   PASS scan_en_window: tia_top slow, 11901 of 11901 scan enables, tester window 0.000 to 5.938 ns, 5.938 ns wide
   PASS scan_en_window: tia_top typ, 11901 of 11901 scan enables, tester window 0.000 to 7.077 ns, 7.077 ns wide
   PASS scan_en_window: tia_top fast, 11901 of 11901 scan enables, tester window 0.000 to 7.749 ns, 7.749 ns wide
   PASS scan_capture_sim: tia_channel, 8 chains of 329 to 330 flops, 2477 flops compared (400 changed in capture), 160 masked, 0 chains with mismatches
   PASS scan_capture_sim: tia_top, 35 chains of 329 to 359 flops, 10985 flops compared (2227 changed in capture), 640 masked, 0 chains with mismatches
   PASS clock_report: slow corner, insertion 3.9685 ns (limit 5.1), skew 0.5464 ns (limit 0.7), nominal spread 0.305 ns
   PASS clock_report: typ corner, insertion 2.5782 ns (limit 5.1), skew 0.3958 ns (limit 0.7), nominal spread 0.239 ns
   PASS clock_report: fast corner, insertion 1.8068 ns (limit 5.1), skew 0.3182 ns (limit 0.7), nominal spread 0.198 ns
   PASS flat_timing: func slow, setup WNS 0.160 ns TNS 0.000 ns, hold WNS 0.196 ns TNS 0.000 ns
   PASS flat_timing: func fast, setup WNS 2.618 ns TNS 0.000 ns, hold WNS 0.048 ns TNS 0.000 ns
   PASS flat_timing: shift slow, setup WNS 5.771 ns TNS 0.000 ns, hold WNS 0.190 ns TNS 0.000 ns
   PASS flat_timing: shift fast, setup WNS 7.641 ns TNS 0.000 ns, hold WNS 0.023 ns TNS 0.000 ns
   PASS flat_timing: capture slow, setup WNS 5.771 ns TNS 0.000 ns, hold WNS 0.190 ns TNS 0.000 ns
   PASS flat_timing: capture fast, setup WNS 7.641 ns TNS 0.000 ns, hold WNS 0.023 ns TNS 0.000 ns
   reference shift slow clk_shift0: u_boundary1/bist_addr_pin[4]$_DFF_PN0_/CLK at 3.178 ns
   reference shift fast clk_shift0: u_boundary0/rdata[14]$_DFF_PN0_/CLK at 1.288 ns

The top's own hold cells rose from 501 to 669 and take 8.05% of its cell area, over the 8% that ``make hold-buffers`` holds each level to; the chip's share is 2.79%. The chains that grew most lie ahead of registers of the bridge, the sequencer and the register bus, among them the late top sinks of the clock tree above, which a launch on an earlier leaf must now outlast. It stands in ``signoff/pending`` (``hold_buffers_top``). The ``scan_en`` window now begins at the ``clk_test`` edge and ends at 5.94 ns at the slow corner (release 1.2: 0.25 to 7.99 ns), since the change reaches the top's boundary registers about 2 ns later and partition 3's about 2.2 ns later; the integration notes give the new window, and the scan budgets' reference moved from 3.06 to 3.18 ns, which moves the tester's ``scan_in`` and ``scan_out`` windows to 3.2 and 27.2 ns.

``make check-faults`` on this build (514 s) found every planted fault (15 lines ``caught``), and 11 of the 12 checks on the built layouts passed. Its hold buffer check on the built layout fails, as ``make hold-buffers`` does, on the top's 8.05%, so the target ended with status 1:

.. code-block:: text

   FAIL check-faults: hold_buffers should pass, gave status 1: FAIL hold_buffers: 2.79% of cell area on the chip, 1 figures over 8%
   caught hold_buffers_added: FAIL hold_buffers: 17.21% of cell area on the chip, 3 figures over 8%

Reset crossings
---------------

``make reset-crossing`` on the RTL of commit 1cc07b3. ``TABLE`` passes on this RTL and fails with release 1.2's table write strobes and with a commit one edge early or late:

.. code-block:: text

   pass E3 main: none of 108 writes answered ERROR was carried out (24 in capture mode, 84 in functional mode, 108 trials)
   pass E2 main: 8 interrupted writes completed whole or had no effect (capture model random, seed 1, acted at 0 of 506 loading edges)
   pass TABLE main: none of 204 writes answered ERROR changed its word (240 trials)
   caught E3 release 1.1 bridge: 43 violations, 43 writes answered ERROR were carried out (24 of 24 in capture mode, 19 of 84 in functional mode)
   caught E2 release 1.1 bridge: 2 of 8 interrupted writes took effect in part (2 violations; capture model random, seed 1, acted at 8 of 506 loading edges)
   caught TABLE release 1.2 table writes: 126 violations, 126 of 204 writes answered ERROR changed their word (HIST 42, PAT_SUM 42, PAT_COUNT 42), for falls 26.5 to 67.5 ns after the issue edge
   caught TABLE table commit early: 24 violations, 24 of 204 writes answered ERROR changed their word (HIST 8, PAT_SUM 8, PAT_COUNT 8), for falls 60.5 to 67.5 ns after the issue edge
   caught TABLE table commit late: 27 violations, none of 204 writes answered ERROR changed its word

The write and the answer now fall at one edge in zero-delay simulation. In the layout the reset reaches the two flops that decide them at different times. ``make reset-skew`` reports, against each flop's own clock, how much later the fall reaches each partition's commit flops than the bridge's ``ready`` flop:

.. code-block:: text

   arrival bridge ready: reset fall 5.643 ns, clock 3.548 ns, fall after clock 2.095 ns
   arrival channel 0 hist  commit: reset fall 7.781 ns, clock 3.571 ns, fall after clock 4.210 ns, +2.115 ns against the bridge
   arrival channel 0 count commit: reset fall 7.913 ns, clock 3.567 ns, fall after clock 4.346 ns, +2.251 ns against the bridge
   arrival channel 1 hist  commit: reset fall 6.458 ns, clock 3.581 ns, fall after clock 2.877 ns, +0.782 ns against the bridge
   arrival channel 1 count commit: reset fall 6.589 ns, clock 3.576 ns, fall after clock 3.013 ns, +0.918 ns against the bridge
   arrival channel 2 hist  commit: reset fall 7.292 ns, clock 3.585 ns, fall after clock 3.706 ns, +1.611 ns against the bridge
   arrival channel 2 count commit: reset fall 7.423 ns, clock 3.581 ns, fall after clock 3.842 ns, +1.747 ns against the bridge
   arrival channel 3 hist  commit: reset fall 7.291 ns, clock 3.562 ns, fall after clock 3.729 ns, +1.635 ns against the bridge
   arrival channel 3 count commit: reset fall 7.422 ns, clock 3.558 ns, fall after clock 3.865 ns, +1.770 ns against the bridge
   PASS reset_skew: slow corner, the fall reaches the commit flops up to 2.251 ns apart from the bridge's ready flop, against their clocks
   arrival bridge ready: reset fall 2.340 ns, clock 1.569 ns, fall after clock 0.771 ns
   arrival channel 0 hist  commit: reset fall 3.117 ns, clock 1.572 ns, fall after clock 1.545 ns, +0.774 ns against the bridge
   arrival channel 0 count commit: reset fall 3.203 ns, clock 1.561 ns, fall after clock 1.642 ns, +0.871 ns against the bridge
   arrival channel 1 hist  commit: reset fall 2.659 ns, clock 1.561 ns, fall after clock 1.099 ns, +0.328 ns against the bridge
   arrival channel 1 count commit: reset fall 2.745 ns, clock 1.550 ns, fall after clock 1.195 ns, +0.424 ns against the bridge
   arrival channel 2 hist  commit: reset fall 2.942 ns, clock 1.564 ns, fall after clock 1.378 ns, +0.607 ns against the bridge
   arrival channel 2 count commit: reset fall 3.028 ns, clock 1.553 ns, fall after clock 1.474 ns, +0.703 ns against the bridge
   arrival channel 3 hist  commit: reset fall 2.950 ns, clock 1.565 ns, fall after clock 1.385 ns, +0.614 ns against the bridge
   arrival channel 3 count commit: reset fall 3.036 ns, clock 1.555 ns, fall after clock 1.482 ns, +0.711 ns against the bridge
   PASS reset_skew: fast corner, the fall reaches the commit flops up to 0.871 ns apart from the bridge's ready flop, against their clocks

The report lists the sum commit flops too, about 0.06 ns below the hist flops' figures at the slow corner.

A fall in that span before the commit edge reaches the bridge first, so the answer is ERROR while the partition still writes the word. The span is 0.72 to 2.25 ns at the slow corner, widest for partition 0, against the whole 42 ns window of release 1.2. It stands in ``signoff/pending`` (``table_commit_window``).

Antennas
--------

The kit's antenna deck without credit for a driver joined only on a higher metal (``make antenna-strict`` on the top's GDS, 17 minutes, and the same deck on the partition's GDS alone, 6.5 minutes):

.. code-block:: text

   tia_channel alone:  antenna_markers: no marker
   tia_top:            antenna_markers: 16 markers, worst ratio 208.2 (Ant.b_Metal4 in tia_top)
                       8 at (151.41, 363.68 and 365.64) um and 8 at (2996.85, 363.68 and 365.64) um, Metal4 to TopMetal2

Release 1.2 had 38 markers inside the partition, at gates behind the SRAMs' ``BIST_WEN`` and address inputs, with ratios up to 221.8 (release_12, Causes of the misses). With a diode beside each SRAM enable and address pin none is left. The 16 markers of the top lie at one gate in partitions 0 and 2, at (111.57, 102.86) of the partition: ``hold9641``, the delay cell that the partition's flow put on its ``test_mode`` input. The top's nets to those two partitions' ``test_mode`` pins were not traced further. Their ratio of 208.2 lies under the 220 that such a deck lets stand, and sign-off's antenna check and the kit's own deck pass at both levels.

Mutants and coverage
--------------------

From the recorded runs, on the RTL of this commit:

.. code-block:: text

   tia_channel mutants: 29 of 30 caught (96.7%, at least 85), control 19 of 20 (95%, at least 70)
   tia_channel coverage: lines 468 of 468, branches 175 of 175
   tia_top mutants: 29 of 30 caught (96.7%), control 20 of 20 (100%); 2 set aside by sign-off
   tia_top coverage: lines 866 of 866, branches 329 of 329
   bench RTL run: 22.8 to 28.4 s in the four runs

The survivors are those of release 1.2: the partition's ``u_regs.request`` never reset (all draw) and ``u_acq.clear`` stuck at 0 in ``acq_busy`` (control draw), listed as equivalent in the test plan (Equivalent mutants), and the top's ``handshake_clear_n`` stuck at 1, listed as a weakness of the bench (test plan, Scan load and both resets). Two mutants fell in the new commit logic and were caught: ``u_regs.table_answered`` stuck at 0 in the partition's run (bench ``conflicts``) and ``is_count`` inverted ahead of ``count_commit`` in the top's (bench ``bist``). A commit one edge early or late changes only the outcome of reset falls, which the bench does not sweep; ``make reset-crossing`` plants both, and both fail.

LEF views against release 1.2
-----------------------------

``scripts/lef_compare.py`` on the partition's flow view and the top's abstract of this build, against the same views of release 1.2's flow inputs built again in this session (``write_abstract_lef -bloat_occupied_layers`` on the top's ``6_final.odb``, as ``make handoff`` writes it). Release 1.2's views equal release 1.1's (release_12):

.. code-block:: text

   PASS lef_compare: tia_channel, 175 pins with 281 shapes, size ['SIZE 1382.88 BY 865.62'], OBS on 6 layers (6 and 6 shapes), outline, pins, pin order and layers equal
   PASS lef_compare: tia_top, 235 pins with 367 shapes, size ['SIZE 5730.72 BY 1149.12'], OBS on 7 layers (7 and 7 shapes), outline, pins, pin order and layers equal

The hand-off's views of this build (``build/handoff/lef``) are byte for byte the views compared above, and ``make lef-compare LEF_BASELINE`` with release 1.2's views gives the same two PASS lines. No difference is listed in the integration notes, since there is none.

Hand-off
--------

``make handoff`` took 563 s beside the top's release runs and wrote the views that the integration notes list into ``build/handoff``. Its SDC check times each stand-alone SDC against the project's constraints on the same netlist (``runs/release_121_handoff_check.txt``), and its views check compares the top's Liberty views with flat timing of the final layout:

.. code-block:: text

   PASS handoff_check: 12 combinations of level, mode and corner, setup and hold within 0.010 ns and the same constraints but for the reference pins
   slow   hrdata[0]        hclk      max delay    +3.8860   +3.8920 min delay    +3.4425   +3.4365   +0.0060  ok
   PASS compare_views: 422 ports and clocks within 0.010 ns

The worst view is 6.0 ps lenient, on the earliest delay of ``hrdata[0]`` at the slow corner (release 1.2: 6.3 ps on ``hrdata[29]``). The IR results of both workloads are in ``runs/release_121_ir.csv``; the top's drop maps, VDD above VSS:

.. image:: img/release_121_top_ir_func.png
   :width: 500

.. image:: img/release_121_top_ir_shift.png
   :width: 500

Layouts
-------

Drawn from this build's GDS with ``scripts/gds_picture.py`` (``klayout -zz``): the top with the partitions' own layout, and the partition.

.. image:: img/release_121_top.png
   :width: 800

.. image:: img/release_121_channel.png
   :width: 500

Run times
---------

.. list-table::
   :header-rows: 1

   * - run (15 cores)
     - release 1.2 (s)
     - release 1.2.1 (s)
   * - ``make signoff``, both flows, four recorded runs and the own checks
     - about 9,370
     - 4,709
   * - partition release runs, side by side
     - about 2,280 and 2,200
     - 1,288 and 1,159
   * - top release runs, side by side
     - about 2,300 and 2,380
     - 1,044 and 1,047
   * - ``make handoff``
     - 1,018
     - 563

Release 1.2.1's runs took about half the time of release 1.2's on this machine. The times of the two releases come from different machines of the same kind and were not compared further.

What was not checked, or is open
--------------------------------

- The clock tree bands (above; ``signoff/pending``, ``tree_band_flat``): 48 of the top's sinks up to 0.075 ns after the top's band and each partition's sum SRAM port B clock 3 to 13 ps after its band. The balance of the outer branches to the partitions' clock muxes rests on the routed coupling, and wider spacing on those nets was not tried.
- The top's own hold cells, 8.05% of its cell area (``signoff/pending``, ``hold_buffers_top``).
- The table write's commit window of 0.72 to 2.25 ns at the slow corner (``signoff/pending``, ``table_commit_window``). No gate-level or timing simulation of it was run, and the test modes' gap between the answer and partitions 1 to 3's writes (design review, T2) was not simulated.
- The 16 strict antenna markers at the top, ratio 208.2, on the partitions' ``test_mode`` inputs: the top's nets were not traced.
- The fixes of F1 and F4 (design review) rest on argument, not on simulation, and the top's mutant that holds ``handshake_clear_n`` at 1 survives the bench (test plan, Scan load and both resets).
- The bench's RTL run takes 23 to 25 s in the partition's sign-off runs and longer in the top's, against the 40 s that a short run aims at.
- The functional port budgets take different reference registers in the top's sign-off and in flat timing; both pass.
