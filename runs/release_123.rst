release_123: release 1.2.3 from one clean build
================================================

Release 1.2.3 is the build of commit 85411d9, made from an empty build folder in a work tree of that commit on 15 cores:

.. code-block:: text

   make -k -j 4 signoff SIGNOFF_THREADS=4 SIGNOFF_ARGS=--record       # 07:46 to 09:12, status 2 (tree_band_flat)
   make -j 4 release-channel release-channel-shift release-top release-top-shift SIGNOFF_THREADS=3
   make handoff                                                        # beside the release runs

These are the targets that ``make release`` runs, started together so that none waited for another. Release 1.2.3 is a new layout of both levels with the outline, pins, pin order and layers of release 1.2.2. It closes release 1.2.2's one miss, the table write window (design review, T1):

- The ``clk_meas`` domain's reset is asserted at a clock edge as well as released. ``u_scan_ctrl.u_meas_reset_sync`` has three stages (``tia_reset_edge_sync``): the first is cleared by ``rst_meas_n``, the two others take it without reset, and the last drives every clear of the domain. The bridge's ``ready``, the partitions' commit flops and every other register of the domain are then cleared between the same two edges, so a table write or a command ends with OKAY and its effect or with ERROR and none (specification, Host bridge across the two resets).
- The bridge's wake grows from eight to nine cycles, which keeps release 1.2.2's margin for a request sent on a stale ready flag (design review, G2). ``ready`` rises at the thirteenth ``clk_meas`` edge after release (111 ns) and at the tenth ``clk_shift0`` edge in the test modes, and the domain leaves reset one edge later than before, so the time base starts one cycle later (interface note, Resets and Time base and slots).
- ``make reset-assert`` times the reset's fall through every clear of the domain, which sign-off's timer does not, and replaces the report ``make reset-skew``.

The partition's RTL and flow are those of release 1.2.2, and its routed database came out byte for byte the same as release 1.2.2's (``cmp`` of ``5_route.odb``). The top changed by its reset synchronizer, and its synthesis mapped the top's logic differently throughout, so its layout is new.

Review of the change
--------------------

The proposal was reviewed before its RTL. The review saw only the requirements, release 1.2.2's interface note, the written proposal and the RTL of the units around it, and worked the cases in small Icarus benches of its own. The five findings G1 to G5 and their fixes stand in the design review. Two changed the design: the wake's ninth cycle (G2), and the handshake clear, which the proposal had taken from the domain's delayed reset and which stays on the pins (G5). G4 shaped the check: it times only endpoints that the reset does not clear, and it exempts the synchronizer's own stages.

Trials
------

A first trial of the proposal's RTL (handshake clear from the domain's reset, eight cycles of wake) on a copy of release 1.2.2's build aborted in the top's global placement, in OpenSTA's required-time update during the last timing-driven pass, which keeps its rebuffering:

.. code-block:: text

   Assertion '__n < this->size()' failed.
   #5  sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*) ()
   #9  rsz::Rebuffer::fullyRebuffer(sta::Pin*) ()
   #10 rsz::Resizer::findResizeSlacks(bool) ()

The same step on release 1.2.2's netlist ran through. The abort repeated with 1, 4 and 8 threads and with the synchronizer's test-mode clear tied off, so it follows the netlist as a whole: the top's synthesis had mapped all of its logic differently. Keeping no resizer changes in global placement avoided it, but then the top missed setup by 0.50 ns (``u_regbus.selected`` into ``response_rdata``) and the reset check by 0.825 ns at ``answer``. The released RTL (the handshake clear on the pins, nine cycles of wake) passes that step with the flow of release 1.2.2, which is what this release builds.

A trial of the released RTL on a copy of release 1.2.2's build gave the figures of this release to the picosecond, the tree band miss included (below). A second trial moved a branch buffer that stands more than 300 um from its driver to the nearest buffer of the level above: the tree hook's estimate of the top's spread fell from 0.484 to 0.291 ns, but the top's hold stage then delayed the time base's first leaf among the early ones, and its slow-corner setup after the route fell to -0.137 ns (``time_count[1]`` to ``time_count[39]``). That hook is not in this release.

Recorded runs
-------------

``make signoff`` ran from 07:46 to 09:12, 5,149 s (86 min), and ended with status 2 because ``make tree-band-flat`` failed. Its four sign-off runs passed and wrote their figures to ``runs/signoff.csv``:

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

The four release runs took 1,429 s side by side with three threads each, beside ``make handoff``.

Against release 1.2.2
---------------------

Slack is in ns, the worst over the modes unless a mode is named. Release 1.2.2's figures come from its run record.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2.2
     - release 1.2.3
   * - flat ``clk_meas`` skew, derated, slow / typical / fast (ns)
     - 0.450 / 0.289 / 0.208
     - 0.498 / 0.346 / 0.272
   * - flat ``clk_meas`` nominal spread, slow (ns)
     - 0.180
     - 0.291
   * - flat ``clk_meas`` insertion, slow / typical / fast (ns)
     - 3.841 / 2.452 / 1.698
     - 3.936 / 2.531 / 1.755
   * - partitions' medians, spread, slow (ns)
     - 0.033
     - 0.047
   * - sinks outside their bands, flat
     - none
     - 32 of the top's, up to 10 ps late (miss)
   * - top's own sinks, tree stage, placement estimate (ns)
     - 4.090 to 4.312 (0.221)
     - 3.986 to 4.447 (0.461)
   * - partition setup / hold, slow and fast (ns)
     - +0.209 / +0.015
     - +0.209 / +0.015 (the same layout)
   * - top setup, slow / typical / fast (ns)
     - +0.154 / +1.755 / +2.602
     - +0.126 / +1.754 / +2.610
   * - top hold, functional fast / test modes fast (ns)
     - +0.062 / +0.044
     - +0.071 / +0.031
   * - flat functional setup, slow / hold, fast (ns)
     - +0.174 / +0.017
     - +0.126 / +0.017
   * - flat shift and capture setup, slow / hold, fast (ns)
     - +5.879 / +0.015
     - +5.128 / +0.010
   * - reset's fall at one edge, setup slow / hold fast (ns)
     - not checked; the fall reached the commit flops 0.105 to 1.200 ns after the bridge's ``ready`` (miss)
     - +0.412 / +0.970
   * - ``scan_en`` window after the ``clk_test`` edge, slow / typical / fast (ns)
     - 0 to 6.70 / 7.47 / 7.97
     - 0 to 7.43 / 8.00 / 8.34
   * - ``clk_shift0`` reference after the ``clk_test`` edge, slow / fast (ns)
     - 3.143 / 1.278
     - 3.137 / 1.267
   * - cells: partition, top's own, chip
     - 22,625, 6,656, 97,156
     - 22,625, 6,627, 97,127
   * - cell area: partition, top (um2)
     - 392,253, 138,843
     - 392,253, 138,152
   * - hold buffers: chip (partition, top's own)
     - 2.66% (2.28%, 7.01%)
     - 2.63% (2.28%, 6.65%)
   * - power, functional peak / shift: top (mW)
     - 210.7 / 50.2
     - 210.6 / 50.2
   * - IR drop, top, functional peak and shift, VDD / VSS
     - 0.268% / 0.237%, 0.050% / 0.055%
     - 0.269% / 0.237%, 0.049% / 0.055%
   * - scan chains
     - 35 of 329 to 359, ratio 1.091
     - 35 of 329 to 360, ratio 1.094
   * - mutants caught, partition and top (all, control)
     - 29 and 19, 29 and 20
     - 29 and 19, 28 and 20
   * - ``make signoff`` (s)
     - 4,993
     - 5,149

The partition's figures, power and IR drop are release 1.2.2's, since its layout is the same. The top's chain that holds the reset synchronizer is one flop longer.

Clock tree
----------

.. code-block:: text

   partition, tree stage:  2643 sinks, 1.465 to 1.571 ns, spread 0.106, median 1.510; PASS
   top, tree stage:        961 sinks, 3.986 to 4.447 ns, spread 0.461, median 4.179; PASS
   chip, routed, flat:     11533 sinks, 3.457 to 3.748 ns, spread 0.291, median 3.587
     u_channel0: median 3.596, band 3.511 to 3.681 ns, 0 outside
     u_channel1: median 3.574, band 3.489 to 3.659 ns, 0 outside
     u_channel2: median 3.556, band 3.471 to 3.641 ns, 0 outside
     u_channel3: median 3.603, band 3.518 to 3.688 ns, 0 outside
     partition medians 3.556 to 3.603 ns, spread 0.047 (at most 0.080)
     top: 961 sinks, band 3.421 to 3.738 ns, 32 outside
     outside the band: u_boundary1/bist_addr_pin[5]$_DFF_PN0_/CLK 3.739 ... u_boundary0/tb_time[16]$_DFF_PN0_/CLK 3.748
   FAIL clock_sinks: tree_band_flat.txt: 32 top sinks outside the band

   slow: insertion 3.9355 ns, skew 0.4978 ns derated (limit 0.7), nominal spread 0.291 ns, skew with the pessimism left in 0.662 ns
         late u_boundary0/tb_time[16]$_DFF_PN0_/CLK, early u_channel2/u_regs.g_cal[37].base[4]$_DFF_PN1_/CLK
   typ:  insertion 2.5307 ns, skew 0.3455 ns, nominal spread 0.212 ns
   fast: insertion 1.7551 ns, skew 0.2721 ns, nominal spread 0.162 ns

The 32 late sinks are boundary registers of partitions 0 and 1 in the south strip near x = 1,550 to 1,650 um. The tree builder's repair of long clock wires put the repeater ``wire3242`` there, 773 um from its driver ``clkbuf_5_8_0_meas_clock`` at x = 924 um, and the leaf step of the tree hook kept its six leaves on it, since they lie within 100 um. Its input, at the end of 0.31 pF, gives it 0.27 ns, so its sinks came 0.27 ns after the top's median at the tree stage. The top's hold stage mends early leaves only. Once routed they lie up to 10 ps after the top's band, which ends 0.135 ns after the latest partition median. The derated skew is 0.498 ns, under the 0.65 ns that the release builds to, and every timing check passes. The miss stands in ``signoff/pending`` (``tree_band_flat``). The hold stage balanced the partitions' clock muxes (partition 3's mux was 0.083 ns early, one buffer) and delayed 11 early top leaves:

.. code-block:: text

   eco clock muxes before: 1.903 1.880 1.869 1.820 ns
   eco: clk_meas_balance3810 sg13g2_buf_1 ahead of u_scan_ctrl.u_channel3_clock_mux.u_mux/A0, 1.820 to 1.908 ns
   eco: 11 of 11 early top leaves delayed
   eco clock muxes after the route: 1.907 1.884 1.867 1.914 ns

Insertion is 0.095 ns longer than release 1.2.2's, and the front end's coarse counter must be balanced to the new figure (integration notes, Measurement clock).

Timing by level, mode and corner
--------------------------------

Sign-off slack (ns) of the recorded runs, setup above hold in each cell.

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
     - +0.126 / +0.235
     - +1.754 / +0.131
     - +2.610 / +0.071
   * - top, shift and capture
     - +5.413 / +0.235
     - +6.747 / +0.114
     - +7.497 / +0.031

The top's worst setup is now its own time base, ``time_count[1]`` to ``time_count[39]``, in this release's mapping of the 40-bit increment. Its fast hold in the test modes is ``u_boundary0/acq_gate`` into partition 0.

Own checks
----------

.. code-block:: text

   PASS check_chains: chip, 35 chains, 329 to 360 flops (limit 400), longest/shortest 1.094 (limit 1.10), 0 errors
   PASS scan_shift_sim: tia_channel, 8 of 8 chains shift 458 random bits through 329 to 330 flops
   PASS scan_shift_sim: tia_top, 35 of 35 chains shift 488 random bits through 329 to 360 flops
   PASS four_state_sim: 400 samples after reset in functional and test mode, no unknown control output
   PASS clock_sinks: tree_band_channel.txt
   PASS clock_sinks: tree_band_top.txt
   FAIL clock_sinks: tree_band_flat.txt: 32 top sinks outside the band
   PASS tia_channel: 546 hold buffers, 8923 of 391235 um2, 2.28% (limit 8%)
   PASS tia_top, own cells: 547 hold buffers, 8907 of 133972 um2, 6.65% (limit 8%)
   PASS chip: 2731 hold buffers, 44600 of 1698913 um2, 2.63% (limit 8%)
   PASS check_channels: 0 failed
   PASS scan_en_window: tia_top slow, 11902 of 11902 scan enables, tester window 0.000 to 7.433 ns, 7.433 ns wide
   PASS scan_en_window: tia_top typ, 11902 of 11902 scan enables, tester window 0.000 to 7.998 ns, 7.998 ns wide
   PASS scan_en_window: tia_top fast, 11902 of 11902 scan enables, tester window 0.000 to 8.337 ns, 8.337 ns wide
   PASS scan_capture_sim: tia_channel, 8 chains of 329 to 330 flops, 2477 flops compared (400 changed in capture), 160 masked, 0 chains with mismatches
   PASS scan_capture_sim: tia_top, 35 chains of 329 to 360 flops, 10986 flops compared (2240 changed in capture), 640 masked, 0 chains with mismatches
   PASS clock_report: slow corner, insertion 3.9355 ns (limit 5.1), skew 0.4978 ns (limit 0.7), nominal spread 0.291 ns
   PASS flat_timing: func slow, setup WNS 0.126 ns, hold WNS 0.142 ns
   PASS flat_timing: func fast, setup WNS 2.606 ns, hold WNS 0.017 ns
   PASS flat_timing: shift slow, setup WNS 5.128 ns, hold WNS 0.212 ns
   PASS flat_timing: shift fast, setup WNS 7.413 ns, hold WNS 0.010 ns
   PASS flat_timing: capture slow, setup WNS 5.128 ns, hold WNS 0.212 ns
   PASS flat_timing: capture fast, setup WNS 7.413 ns, hold WNS 0.010 ns
   PASS reset_assert: slow corner, ... setup 0.412 ns, hold 2.604 ns
   PASS reset_assert: fast corner, ... setup 5.253 ns, hold 0.970 ns
   reference shift slow clk_shift0: u_boundary1/rdata[19]$_DFF_PN0_/CLK at 3.137 ns
   reference shift fast clk_shift0: u_boundary3/reg_addr[1]$_DFF_PN0_/CLK at 1.267 ns

``make check-faults`` on this build (831 s) found every planted fault (16 lines ``caught``, among them the new reset fault), and all 13 checks on the built layouts passed, status 0:

.. code-block:: text

   good reset_assert: PASS reset_assert: slow corner, the reset's fall from u_scan_ctrl.u_meas_reset_sync.stage3$_DFF_PN0_ clears the domain between two edges, setup 0.412 ns, hold 2.604 ns
   caught reset_assert_late: FAIL reset_assert: slow corner, the reset's fall misses its edge: setup -11.632 ns, hold 2.604 ns

Reset crossings
---------------

``make reset-assert`` at both corners, flat on the final layout with the kit's clear-to-Q arcs enabled:

.. code-block:: text

   clear pins: 8164 reached from u_scan_ctrl.u_meas_reset_sync.stage3$_DFF_PN0_, 3343 tied off, 0 from elsewhere, 0 without a path
   endpoints: 168 SRAM enables of 12 SRAMs, 5 top registers without reset
   slack setup: 0.412 ns at u_channel0/u_count_ram.u_macro/A_MEN, 97 endpoints timed       (slow)
   slack hold: 0.970 ns at u_bridge_meas.refusing$_DFF_P_/D, 97 endpoints timed            (fast)
   pair u_bridge_meas.ready: setup 5.138 ns, hold 2.604 ns                                 (slow)
   pair u_channel0/u_regs.hist_write: setup 1.918 ns, hold 4.355 ns                       (slow)

The same check on release 1.2.2's layout, where the last stage is ``stage2``, fails as it must, since that stage is itself cleared by the pin:

.. code-block:: text

   SOURCE=u_scan_ctrl.u_meas_reset_sync.stage2 ... scripts/reset_assert.tcl   (release_122's netlists and SPEF, slow)
   FAIL reset_assert: u_scan_ctrl.u_meas_reset_sync.stage2$_DFF_PN0_ is cleared by rst_meas_n in this mode

On release 1.2.2's layout, with that stage taken as if it were clocked, the SRAM enables had 0.287 ns of setup and ``answer`` 0.357 ns, so the margin is of the same order in both layouts. The check leaves out ``answer``, ``response_rdata`` and ``response_error`` (specification, Host bridge across the two resets); a trial layout of the proposal's RTL missed at ``answer`` by 0.825 ns, where ``refusing`` masks what it takes.

``make reset-crossing`` on the RTL of this commit (35 s):

.. code-block:: text

   pass E3 main: none of 108 writes answered ERROR was carried out (24 in capture mode, 84 in functional mode, 108 trials)
   pass E2 main: 8 interrupted writes completed whole or had no effect (capture model random, seed 1, acted at 0 of 506 loading edges)
   pass TABLE main: none of 153 writes answered ERROR changed its word (240 trials)
   caught E3 release 1.1 bridge: 46 violations, 46 writes answered ERROR were carried out (24 of 24 in capture mode, 22 of 84 in functional mode)
   caught E2 release 1.1 bridge: 2 of 8 interrupted writes took effect in part (2 violations; capture model random, seed 1, acted at 8 of 506 loading edges)
   caught TABLE release 1.2 table writes: 126 violations, 126 of 153 writes answered ERROR changed their word (HIST 42, PAT_SUM 42, PAT_COUNT 42), for falls 9.5 to 50.5 ns after the issue edge
   caught TABLE table commit early: 24 violations, 24 of 153 writes answered ERROR changed their word (HIST 8, PAT_SUM 8, PAT_COUNT 8), for falls 43.5 to 50.5 ns after the issue edge
   caught TABLE table commit late: 27 violations, none of 153 writes answered ERROR changed its word

Mutants and coverage
--------------------

.. code-block:: text

   tia_channel mutants: 29 of 30 caught (96.7%, at least 85), control 19 of 20 (95%, at least 70)
   tia_channel coverage: lines 468 of 468, branches 175 of 175
   tia_top mutants: 28 of 30 caught (93.3%), control 20 of 20 (100%); 2 set aside by sign-off
   tia_top coverage: lines 879 of 879, branches 335 of 335

The top's two survivors both hold the handshake clear high: ``handshake_clear_n`` stuck at 1 in ``tia_top``, and ``u_handshake_reset_sync.rst_n`` stuck at 1. This is the known survivor of earlier releases, which the draw hit twice (test plan, Scan load and both resets). The partition's survivors are those of release 1.2.2.

LEF views against release 1.2.2
-------------------------------

.. code-block:: text

   PASS lef_compare: tia_channel, 175 pins with 281 shapes, size ['SIZE 1382.88 BY 865.62'], OBS on 6 layers (6 and 6 shapes), outline, pins, pin order and layers equal
   PASS lef_compare: tia_top, 235 pins with 367 shapes, size ['SIZE 5730.72 BY 1149.12'], OBS on 7 layers (7 and 7 shapes), outline, pins, pin order and layers equal

Hand-off
--------

``make handoff`` (464 s) wrote the views into ``build/handoff`` and passed both of its checks (``runs/release_123_handoff_check.txt``):

.. code-block:: text

   PASS handoff_check: 12 combinations of level, mode and corner, setup and hold within 0.010 ns and the same constraints but for the reference pins
   slow   scan_out[33]     clk_meas  max delay    +5.4456   +5.4514 min delay    +4.8700   +4.8642   +0.0058  ok
   PASS compare_views: 422 ports and clocks within 0.010 ns

The IR results of both workloads are in ``runs/release_123_ir.csv``. The top's drop maps, functional peak above shift:

.. image:: img/release_123_top_ir_func.png
   :width: 500

.. image:: img/release_123_top_ir_shift.png
   :width: 500

Layouts
-------

.. image:: img/release_123_top.png
   :width: 800

.. image:: img/release_123_channel.png
   :width: 500

Run times
---------

.. list-table::
   :header-rows: 1

   * - run (15 cores)
     - release 1.2.2 (s)
     - release 1.2.3 (s)
   * - ``make signoff``, both flows, four recorded runs and the own checks
     - 4,993
     - 5,149, beside a top trial for the first 20 minutes
   * - release runs, four side by side
     - 1,535 and 1,540 (partition), 1,353 and 1,426 (top)
     - 1,429 wall, 1,427 and 1,313 (partition), 1,125 and 1,167 (top) for their longest check
   * - ``make handoff``
     - 229
     - 464, beside the release runs
   * - ``make check-faults``
     - 476
     - 831, beside the release runs

What was not checked, or is open
--------------------------------

- 32 of the top's sinks lie up to 10 ps after the top's band (``signoff/pending``, ``tree_band_flat``).
- ``make reset-assert`` leaves out the SRAMs' address and data pins, the partitions' pipeline registers without reset, and ``answer``, ``response_rdata`` and ``response_error``, each on an argument in the specification, not on simulation. No gate-level simulation with the layout's delays was run. In the test modes the synchronizer is bypassed, and only the tester's rule for the fall keeps it away from the edges (design review, T2).
- The early toggle that the handshake clear can send while the domain is not yet in reset (design review, G5) rests on argument.
- The stricter antenna deck (`make antenna-strict`) was not run on this build.
- The OpenROAD abort in global placement was seen on a netlist that this release does not use, and no report of it was made. A later change of the top's RTL can meet it again.
- The fixes of F1 and F4 rest on argument, and the handshake clear's mutants survive the bench.
