release_101: release 1.0.1 from one clean build
================================================

Release 1.0.1 is the build of commit ebf0b07, made from an empty build folder by one driver script on a clean clone, with 15 cores:

.. code-block:: text

   make -k -j 4 signoff SIGNOFF_THREADS=4 SIGNOFF_ARGS=--record
   make release-channel SIGNOFF_THREADS=4 & make release-channel-shift SIGNOFF_THREADS=4   # once the partition's recorded runs had ended
   make release-top SIGNOFF_THREADS=4 & make release-top-shift SIGNOFF_THREADS=4           # once make signoff had ended
   make handoff

The partition's release runs went beside the top's flow and recorded runs. A release rebuild therefore needs no stage of an earlier build.

Two earlier clean builds
------------------------

Two clean builds of earlier commits stopped, and each gave a fix to the top's hold stage (``flow/tia_top/eco.tcl``):

- Commit a5e7eb5 stopped in the top's hold stage: ``eco: hold short at the port scan_out[34], which this stage does not patch``. The port read +0.021 ns of hold at the fast corner against the stage's 0.04 ns target. Commit 41b01ad puts the delay cell ahead of a port by hand, since ``insert_buffer`` takes no port as a load.
- Commit 41b01ad ran through the flow, but the port's old net kept the port's name, so the written netlist drove ``scan_out[34]`` from two nets. The scan shift simulation could not build the netlist (``uwire "scan_out" must have a single driver``), and sign-off's structure and equivalence checks found the same fault on a copy of that layout (run eco_1). Commit ebf0b07 gives the port's name to the new net.

Recorded runs
-------------

``make signoff`` ran 9,831 s (2 h 44 min) and ended with status 2, because two of the own checks in its last target failed (below). Its four sign-off runs passed and wrote their figures to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS tia_channel-shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tia_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tia_top-shift: 31 passed; not applicable: frozen, rebuilt, record
   SIGNOFF PASS tia_top: 31 passed; not applicable: frozen, rebuilt, record

Release runs
------------

.. code-block:: text

   SIGNOFF PASS tia_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tia_channel-shift: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tia_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS tia_top-shift: 32 passed; not applicable: frozen, rebuilt

The partition's release runs took 2,191 and 2,373 s side by side, beside the top's recorded runs; the top's took 1,553 and 1,573 s side by side. Against the recorded runs each release run adds the ``record`` check (the run's main figures within 2% of ``runs/signoff.csv``), which passes, and the top's add ``faults`` (the planted BIST fault is caught) and ``levels``.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (closure_3)
     - release 1.0.1
   * - partition setup, slow (ns)
     - +0.491
     - +0.461
   * - partition hold, fast (ns)
     - +0.060
     - +0.036
   * - top setup, slow (ns)
     - +0.312
     - +0.285
   * - top hold, fast (ns)
     - +0.031
     - +0.024
   * - partition cell area (um2)
     - 387,558
     - 385,950
   * - top cell area (um2)
     - 135,804
     - 134,754
   * - partition power, functional peak and shift (mW)
     - 48.9 and 11.1
     - 47.3 and 10.7
   * - top power, functional peak and shift (mW)
     - 208.2 and 49.0
     - 201.6 and 47.4
   * - top IR drop, functional peak, VDD / VSS
     - 0.28% / 0.23%
     - 0.26% / 0.23%
   * - flat setup / hold, functional (ns)
     - +0.118 / +0.061
     - +0.146 / +0.036
   * - flat hold, shift and capture, fast (ns)
     - +0.026
     - -0.004 (miss)
   * - flat capture setup, slow, with ``scan_en`` timed (ns)
     - -0.477 (scan_en_1)
     - +5.460
   * - ``scan_en`` window at the slow corner
     - none (scan_en_1)
     - 0 to 6.52 ns
   * - flat ``clk_meas`` skew, slow, derated (ns)
     - 0.676
     - 0.741 (miss)
   * - flat ``clk_meas`` insertion, slow (ns)
     - 3.913
     - 3.895
   * - hold buffers
     - 2.15%
     - 2.31%
   * - mutants caught, partition and top (all, control)
     - 29 and 18, 30 and 19
     - 29 and 19, 30 and 19

The partition's timed endpoints grew from 21,928 to 24,630 and the top's from 11,271 to 12,349, because ``scan_en`` is now timed in capture, and the top's excepted endpoints from 4,075 to 7,309, through the false paths between the shift groups that its capture constraints add.

Own checks
----------

.. code-block:: text

   PASS check_chains: chip, 35 chains, 329 to 358 flops (limit 400), longest/shortest 1.088 (limit 1.10), 0 errors
   PASS scan_shift_sim: tia_top, 35 of 35 chains shift 486 random bits through 329 to 358 flops
   PASS four_state_sim: 400 samples after reset in functional and test mode, no unknown control output
   PASS hold_buffers: 2.31% of cell area on the chip, 0 figures over 8%
   PASS check_channels: 0 failed
   PASS flat_timing: func slow, setup WNS 0.146 ns TNS 0.000 ns, hold WNS 0.160 ns TNS 0.000 ns
   PASS flat_timing: func fast, setup WNS 2.611 ns TNS 0.000 ns, hold WNS 0.036 ns TNS 0.000 ns
   PASS flat_timing: shift slow, setup WNS 5.460 ns TNS 0.000 ns, hold WNS 0.216 ns TNS 0.000 ns
   FAIL flat_timing: shift fast, setup WNS 7.512 ns TNS 0.000 ns, hold WNS -0.004 ns TNS -0.004 ns
   PASS flat_timing: capture slow, setup WNS 5.460 ns TNS 0.000 ns, hold WNS 0.216 ns TNS 0.000 ns
   FAIL flat_timing: capture fast, setup WNS 7.512 ns TNS 0.000 ns, hold WNS -0.004 ns TNS -0.004 ns
   PASS scan_en_window: tia_top slow, 11882 of 11882 scan enables, tester window 0.000 to 6.517 ns, 6.517 ns wide
   PASS scan_en_window: tia_top typ, 11882 of 11882 scan enables, tester window 0.000 to 7.422 ns, 7.422 ns wide
   PASS scan_en_window: tia_top fast, 11882 of 11882 scan enables, tester window 0.000 to 7.983 ns, 7.983 ns wide
   PASS scan_capture_sim: tia_channel, 8 chains of 329 to 330 flops, 2473 flops compared (588 changed in capture), 160 masked, 0 chains with mismatches
   PASS scan_capture_sim: tia_top, 35 chains of 329 to 358 flops, 10966 flops compared (2284 changed in capture), 640 masked, 0 chains with mismatches
   FAIL clock_report: slow corner, insertion 3.8951 ns (limit 5.1), skew 0.7405 ns (limit 0.7), nominal spread 0.484 ns
   PASS clock_report: typ corner, insertion 2.4725 ns (limit 5.1), skew 0.4625 ns (limit 0.7), nominal spread 0.297 ns
   PASS clock_report: fast corner, insertion 1.6990 ns (limit 5.1), skew 0.3135 ns (limit 0.7), nominal spread 0.202 ns

Two misses, both listed in ``signoff/pending``:

- Flat hold in shift and capture at the fast corner is -0.004 ns at the output ``hreadyout``. Its budget counts from the mean ``clk_shift0`` arrival. Flat timing takes that mean over partition 0's registers as well as the top's, and the reference lands on ``u_channel0/u_timestamp.entry_base[4]``, whose clock arrives 1.54 ns after ``clk_test``. The top's sign-off and hold stage see only the top's registers, and pass the path.
- The flat ``clk_meas`` skew at the slow corner is 0.741 ns against 0.7 ns, late at ``u_channel2/u_count_ram.u_macro/B_CLK`` and early at ``u_boundary1/rdata[10]``. Release 1.0 read 0.676 ns. The cause in the rebuilt partition was not analysed.

The ``scan_en`` window, closed at the slow and typical corners in release 1.0, is open at every corner: ``scan_en`` now reaches its last scan enable 6.91 ns after the pin at the slow corner, against 22.27 ns before.

Hand-off
--------

``make handoff`` took 1,016 s and wrote the views that the integration notes list into ``build/handoff``. Its SDC check times each stand-alone SDC against the project's constraints on the same netlist (``runs/release_101_handoff_check.txt``), and its views check compares the top's Liberty views with flat timing of the final layout:

.. code-block:: text

   tia_top      func     slow            0.2846          0.2859   +0.0013          0.2344          0.2344   +0.0000
   tia_top      shift    fast            7.4480          7.4480   +0.0000          0.0242          0.0242   +0.0000
   PASS handoff_check: 12 combinations of level, mode and corner, setup and hold within 0.010 ns and the same constraints but for the reference pins
   slow   scan_out[34]     clk_meas  max delay    +5.2471   +5.2528 min delay    +4.7046   +4.6989   +0.0057  ok
   PASS compare_views: 420 ports and clocks within 0.010 ns

The worst view is 5.7 ps lenient, on the earliest delay of ``scan_out[33]`` and ``scan_out[34]`` at the slow corner. The IR results of both workloads are in ``runs/release_101_ir.csv``; the top's drop maps, VDD above VSS:

.. image:: img/release_101_top_ir_func.png
   :width: 500

.. image:: img/release_101_top_ir_shift.png
   :width: 500


After the release runs had started, ``make top-picture`` was run by hand in the release's folder for the layout picture. Its target names the top's GDS, whose flow steps make checked again, and it restarted the top's flow from synthesis; it was stopped three minutes later, in ``3_3_place_gp``. The databases it had rewritten (``1_synth`` to ``3_2_place_iop``) are byte for byte those of the clean build of a5e7eb5, whose inputs to those steps were the same, and the later stages, which sign-off and the hand-off read, kept their dates and content. The top's ``1_2_yosys.v``, which sign-off reads as the synthesised netlist, was rewritten with the same bytes at 20:13, while the top's release runs were under way; both passed. The picture was then drawn from the GDS with ``scripts/gds_picture.py`` directly:

.. image:: img/release_101_top.png
   :width: 800

Later runs
----------

The stricter antenna deck and ``make check-faults`` were run on this build after the release had landed, from its own clone at ebf0b07. Neither changes a database.

.. code-block:: text

   make antenna-strict          antenna_markers: no marker            (top GDS with the partitions, 12 minutes)
   make check-faults            27 lines, each "good" on the layout or "caught" on its planted fault, status 0

Release 1.0 had three markers of the stricter deck inside the partition (ratios 201.4 to 212.6); the rebuilt partition of release 1.0.1 has none.

The checks take each level's latest database by date. The hand-run of ``make top-picture`` (above) had rewritten the top's databases up to ``3_2_place_iop``, so the first ``make check-faults`` read the top at that stage: its chain, scan shift, hold buffer and channel lines, and the planted faults made from the top, were of the placement before the clock tree, although their figures matched the final layout's (hold buffers 1.94% there). It was run again with ``CHECKS_TOP_RESULTS`` set to a folder that holds only links to the final top's files (``6_final.*`` and ``1_2_yosys.v``), and gave 27 lines with status 0 again, now on the final layout:

.. code-block:: text

   good chip_chains: PASS check_chains: chip, 35 chains, 329 to 358 flops (limit 400), longest/shortest 1.088 (limit 1.10), 0 errors
   caught chip_chains_first_stage: FAIL check_chains: chip, 35 chains, 329 to 359 flops (limit 400), longest/shortest 1.091 (limit 1.10), 3 errors
   good chip_scan_capture: PASS scan_capture_sim: tia_top, 35 chains of 329 to 358 flops, 10966 flops compared (2284 changed in capture), 640 masked, 0 chains with mismatches
   caught chip_scan_capture_gate: FAIL scan_capture_sim: tia_top, ... 5 chains with mismatches
   good scan_en_window: PASS scan_en_window: tia_top fast, 11882 of 11882 scan enables, tester window 0.000 to 7.983 ns, 7.983 ns wide
   caught scan_en_window_late: FAIL scan_en_window: tia_top fast, ... tester window 0.000 to -1.772 ns, -1.772 ns wide
   good hold_buffers: PASS hold_buffers: 2.31% of cell area on the chip, 0 figures over 8%
   caught hold_buffers_added: FAIL hold_buffers: 17.01% of cell area on the chip, 2 figures over 8%
   caught clock_report_delay: FAIL clock_report: slow corner, insertion 5.8354 ns (limit 5.1), skew 4.8796 ns (limit 0.7), nominal spread 4.580 ns

The planted faults are those of the test plan, made from this build's layouts: a skipped and a wrongly clocked chain, a chain across shift groups and one ending on a synchronizer's first stage, a capture fault in each level's netlist, a late ``scan_en``, an unknown reset value, a planted delay for the clock report and one for flat timing, added hold buffers and a wide channel. Each own check passes on the layout and fails on its fault. The choice by date serves a build that runs through, where the last database written is the last stage's. It misleads after a hand-run of an earlier stage in a finished build, as here.

The cause of the skew miss is analysed in run skew_1.

