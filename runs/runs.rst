Runs
====

One row for each run that decided something. Slack is in ns at the slow corner unless noted, with ideal clocks before the clock tree. Area is standard-cell area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS (slow / fast)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - `channel_place_1`_
     - 7c76c79
     - ``tia_channel``
     - global placement
     - +0.894
     - 0.000
     - -0.364 / -0.145
     - not routed
     - not routed
     - 20,693
     - 338,300
   * - `top_floorplan_1`_
     - 7c76c79
     - ``tia_top``
     - floorplan, with the placed partition's abstract
     - not timed
     - 
     - 
     - 
     - 
     - 3,577
     - 61,700
   * - `channel_route_1`_
     - 1e8c2d3
     - ``tia_channel``
     - routed, GDS, whole signoff run
     - +0.557
     - 0.000
     - +0.049 / -0.015
     - 0
     - 0 (router), 0 (KLayout deck)
     - 22,004
     - 381,100
   * - `channel_route_2`_
     - 1e8c2d3
     - ``tia_channel``
     - routed, GDS, flow timing only
     - +0.745
     - 0.000
     - -0.022 / +0.005
     - 0
     - 0 (router)
     - 
     - 
   * - `top_route_1`_
     - 1e8c2d3
     - ``tia_top``
     - routed, GDS without the partition's layout, signoff run stopped at the decks
     - +2.414
     - 0.000
     - +0.716 / +0.228 (func)
     - 0
     - 0 (router)
     - 
     - 96,700
   * - `channel_route_3`_
     - 3ea563b
     - ``tia_channel``
     - routed, ECO stage, GDS, whole signoff runs in both workloads: SIGNOFF PASS
     - +0.474
     - 0.000
     - +0.105 / +0.008
     - 0
     - 0 (router), 0 (KLayout deck)
     - 22,353
     - 387,476
   * - `top_route_2`_
     - 929e473
     - ``tia_top``
     - routed, GDS; signoff stopped on the netlist reader
     - -0.724
     - -0.781
     - -1.301 / -0.715 (shift)
     - 0
     - 0 (router)
     -
     - 132,900
   * - `top_route_3`_
     - 3ea563b
     - ``tia_top``
     - global route, overflow 300
     -
     -
     -
     - 300
     - not routed
     -
     -
   * - `top_route_4`_
     - 3ea563b
     - ``tia_top``
     - routed, GDS; signoff on a copy, stopped in DRC
     - met
     - 0.000
     - -0.718 (``scan_phase`` output, shift)
     - 0
     - 0 (router)
     -
     -
   * - `top_route_5`_
     - a5cb7c7
     - ``tia_top``
     - routed, GDS, whole signoff runs in both workloads: every check passes but DRC, which did not finish
     - met (flat +0.074)
     - 0.000
     - met / met (flat func +0.038 / +0.035)
     - 0
     - 0 (router); deck unfinished, 7 of 9 rule files clean
     -
     - 129,846

   * - `top_trim_1`_
     - 1c75483
     - ``tia_top``
     - top_route_5's routed database with the fill trimmed to tiles that hold cells; layout, routing and DRC only
     - not timed
     -
     -
     - 0
     - 0 (router), 0 (whole deck, 26 minutes)
     -
     -

   * - `closure_1`_
     - 65ea811
     - both
     - clean build of both levels, whole sign-off runs of both workloads with ``--record``, own checks
     - +0.491 partition, +0.366 top (flat +0.224)
     - 0.000
     - +0.153 / +0.060 partition; -0.060 fast in shift and capture at the top (flat +0.060)
     - 0
     - 0 (router), 0 (whole deck, both levels)
     - 22,364 and 6,410
     - 387,558 and 133,901

   * - `closure_2`_
     - 10ed787
     - both
     - closure_1's build continued: top from its tree stage with 0.1 ns setup and 45% capacitance margins, all four runs again
     - +0.491 partition, +0.303 top (flat +0.112)
     - 0.000
     - +0.153 / +0.060 partition; -0.024 fast in shift and capture at the top (flat +0.030)
     - 0
     - 0 (router); partition clean, top one pSD.b marker from the fill trim
     - 22,364 and 6,499
     - 387,558 and 135,701

   * - `closure_3`_
     - ae6bbef
     - both
     - closure_2's build continued: top from its tree stage with the hold ECO stage, all four runs again with ``--record``, own checks, stricter antenna deck
     - +0.491 partition, +0.312 top (flat +0.118)
     - 0.000
     - +0.153 / +0.060 partition; +0.031 fast in shift and capture at the top (flat +0.026); SIGNOFF PASS at both levels in both workloads
     - 0
     - 0 (router), 0 (whole deck, both levels)
     - 22,364 and 6,514
     - 387,558 and 135,804

   * - `release_1`_
     - ae6bbef
     - both
     - release 1.0: ``signoff run --release`` on each level in both workloads after closure_3's recorded runs, then ``make handoff``
     - +0.491 partition, +0.312 top
     - 0.000
     - as closure_3; SIGNOFF PASS in all four release runs, hand-off check within 1.1 ps
     - 0
     - 0
     - 22,364 and 6,514
     - 387,558 and 135,804
   * - `views_1`_
     - 0d45a84
     - ``tia_top`` on release 1.0's layout
     - sign-off timing with the partition's views written again with its derates
     - +0.226 top (was +0.312)
     - 0.000
     - as before / +0.016 shift at ``u_channel3/scan_in[3]`` (was +0.031)
     - 0
     - not run
     - 22,364 and 6,514
     - 387,558 and 135,804
   * - `scan_en_1`_
     - 4d3965f
     - both, on release 1.0's layout
     - sign-off timing and flat timing with ``scan_en`` timed in capture
     - +0.968 top capture; flat capture -0.477
     - flat capture -3.299
     - +0.098 fast at ``u_channel2/scan_en``
     - 0
     - not run
     - 22,364 and 6,514
     - 387,558 and 135,804

   * - `eco_1`_
     - 4828b13
     - ``tia_top``, on a routed top of the a5e7eb5 build
     - trials of release 1.1's stage through detailed route and fill; sign-off's frozen, equivalence, bench and crossings on the result
     - +0.162 (start +0.167)
     - 0.000
     - +0.234 / +0.025 (start +0.024)
     - 0
     - not run
     - 328 added, 228 removed
     - not reported

   * - `release_101`_
     - ebf0b07
     - both
     - release 1.0.1: one clean build, ``make signoff`` with ``--record``, ``signoff run --release`` on each level in both workloads, ``make handoff``
     - +0.461 partition, +0.285 top
     - 0.000
     - +0.157 / +0.036 partition, +0.234 / +0.024 top; flat test-mode hold -0.004 fast (miss)
     - 0
     - 0
     - 22,430 and 6,464
     - 385,950 and 134,754
   * - `release_11`_
     - 98e2b74
     - ``tia_top``
     - release 1.1: the functional ECO stage on release 1.0.1's routed top, sign-off in both workloads, own checks
     - +0.281
     - 0.000
     - +0.234 / +0.025
     - 0
     - 0
     - 6,565 (328 added, 228 removed)
     - 135,498
   * - `skew_1`_
     - 300272a
     - both, on release 1.0.1's layout, and release 1.0's partition to its clock tree
     - nominal arrival at every clock pin, to find the ends of the flat skew miss
     - not run
     - not run
     - not run
     - as built
     - not run
     - 22,430 and 6,464
     - 385,950 and 134,754
   * - `rebuild_1`_
     - abe79d4
     - both
     - both releases again from one empty folder: ``make signoff``, ``make release-1.1``, ``make handoff-1.1``; databases byte for byte as released
     - +0.461 partition, +0.285 top, +0.281 release 1.1
     - 0.000
     - +0.157 / +0.036 partition, +0.234 / +0.024 top, +0.234 / +0.025 release 1.1
     - 0
     - 0
     - 22,430 and 6,464 (release 1.1: 6,565)
     - 385,950 and 134,754
   * - `tree_1`_
     - 51c1389, 2980ef6
     - both, trials
     - partition's tree stage on release 1.0.1's placement; both levels routed with the clock band hook and release 1.2's bridge; flat skew 0.708 ns with ten padding stages
     - +0.396 partition (its ECO stage), +0.055 top (sign-off slack)
     - 0.000
     - +0.163 / +0.038 partition, +0.234 / +0.033 top
     - 0
     - not run
     - not counted
     - not counted

   * - `release_12`_
     - de71b23
     - both
     - release 1.2: one clean build of a new layout of both levels, ``make signoff`` with ``--record``, ``signoff run --release`` on each level in both workloads, ``make handoff``; flat skew 0.493 ns, partitions' medians 0.094 ns apart (miss)
     - +0.516 partition, +0.237 top
     - 0.000
     - +0.176 / +0.027 partition, +0.244 / +0.041 top; flat test-mode hold +0.041 fast
     - 0
     - 0
     - 22,505 and 6,543
     - 387,750 and 136,459
   * - `release_121`_
     - 1cc07b3
     - both
     - release 1.2.1: one clean build of a new layout of both levels (table writes commit at the answer's edge, diodes at the SRAM inputs), ``make signoff`` with ``--record``, ``signoff run --release`` on each level in both workloads, ``make handoff``; flat skew 0.546 ns, partitions' medians within 0.023 ns; 48 top sinks outside their band and the top's hold cells at 8.05% (misses)
     - +0.161 partition, +0.160 top
     - 0.000
     - +0.191 / +0.048 partition, +0.227 / +0.038 top; flat test-mode hold +0.023 fast
     - 0
     - 0
     - 22,635 and 6,722
     - 392,464 and 139,712
   * - `release_122`_
     - d3c3f93
     - both
     - release 1.2.2: one clean build of a new layout of both levels (leaf buffers near their branch buffers, band repair by the band's sinks only, mux and early-leaf balance in the top's hold stage), ``make signoff`` with ``--record``, ``signoff run --release`` on each level in both workloads, ``make handoff``; flat skew 0.450 ns, every sink in its band, partitions' medians within 0.033 ns, the top's hold cells at 7.01%; the first build, of 1cd5339, missed the medians' spread by 1 ps
     - +0.209 partition, +0.154 top
     - 0.000
     - +0.137 / +0.015 partition, +0.243 / +0.044 top; flat test-mode hold +0.015 fast
     - 0
     - 0
     - 22,625 and 6,656
     - 392,253 and 138,843
   * - `release_123`_
     - 85411d9
     - both
     - release 1.2.3: one clean build of a new layout of both levels with the clk_meas reset asserted at a clock edge (three-stage synchronizer, nine cycles of wake), ``make signoff`` with ``--record``, ``signoff run --release`` on each level in both workloads, ``make handoff``; the reset's fall reaches every SRAM enable and top register without reset at one edge (+0.412 slow, +0.970 fast); flat skew 0.498 ns; 32 top sinks up to 10 ps after the top's band (miss)
     - +0.209 partition, +0.126 top
     - 0.000
     - +0.137 / +0.015 partition, +0.235 / +0.031 top; flat test-mode hold +0.010 fast
     - 0
     - 0
     - 22,625 and 6,627
     - 392,253 and 138,152
   * - `release_124`_
     - 5512742
     - both
     - release 1.2.4: one clean build of a new layout of the top on release 1.2.3's partition (tree hook that moves late branch buffers to earlier drivers, time base in five segments with registered carries), ``make signoff`` with ``--record`` (the top's two runs again after a full disk), ``signoff run --release`` on each level in both workloads, ``make handoff``; every sink in its band, flat skew 0.444 ns; the first build, of df8d6cb, left 14 top sinks up to 1 ps after the band
     - +0.209 partition, +0.099 top
     - 0.000
     - +0.137 / +0.015 partition, +0.240 / +0.050 top; flat test-mode hold +0.018 fast
     - 0
     - 0
     - 22,625 and 6,713
     - 392,253 and 140,179
   * - `rebuild_124`_
     - 5512742
     - both
     - release 1.2.4 built again from an empty folder, ``make channel-final top-final``, ``make checks`` and the top's sign-off timing, for figures that release_124's record lacks; every shared figure the same
     - +0.099 top (sign-off timing)
     - 0.000
     - +0.240 / +0.050 top, typical +0.134; flat test-mode hold +0.018 fast
     - not read
     - not run
     - as release_124
     - as release_124
   * - `drain_1`_
     - 5133995
     - RTL and model
     - the slot of the PLLs' last NCO step after the window's end: ``tia_sequencer`` alone in Icarus, and the bench's ``gate`` case with edges through the drain in Verilator against the model with drains of 32 and 33 cycles; the RTL steps one slot more than the model
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - none
     - none

.. _channel_place_1: channel_place_1.rst
.. _top_floorplan_1: top_floorplan_1.rst
.. _channel_route_1: channel_route_1.rst
.. _top_route_1: top_route_1.rst
.. _channel_route_2: channel_route_2.rst
.. _channel_route_3: channel_route_3.rst
.. _top_route_2: top_route_2.rst
.. _top_route_3: top_route_2.rst#top-route-3-global-route-overflow-at-the-tdc-pins
.. _top_route_4: top_route_2.rst#top-route-4-routed-with-one-sign-off-run-on-a-copy
.. _top_route_5: top_route_5.rst
.. _top_trim_1: top_trim_1.rst
.. _closure_1: closure_1.rst
.. _closure_2: closure_2.rst
.. _closure_3: closure_3.rst
.. _release_1: release_1.rst
.. _views_1: views_1.rst
.. _scan_en_1: scan_en_1.rst
.. _eco_1: eco_1.rst
.. _release_101: release_101.rst
.. _release_11: release_11.rst
.. _skew_1: skew_1.rst
.. _rebuild_1: rebuild_1.rst
.. _tree_1: tree_1.rst
.. _release_12: release_12.rst
.. _release_121: release_121.rst
.. _release_122: release_122.rst
.. _release_123: release_123.rst
.. _release_124: release_124.rst
.. _rebuild_124: rebuild_124.rst
.. _drain_1: drain_1.rst
