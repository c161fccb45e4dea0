closure_1: both levels from a clean checkout
============================================

A clean clone with ``build/`` linked to an empty folder, built and signed off with ``make -k -j 4 signoff FLOW_THREADS=8 SIGNOFF_THREADS=4 SIGNOFF_ARGS=--record``. The build spanned four starts of that command in one session, each on the next commit of this record's changes, and every stage ran again only where the content of its inputs had changed. The last start was on commit 65ea811, whose files made every result below. The partition was signed off in both workloads. The top missed two items in both workloads, and every own check passed.

Changes since top_route_5
-------------------------

Each change below answers a miss of top_route_5 or of an earlier attempt of this build.

- **Top DRC.** The deck did not end on top_route_5. Sign-off checks the top with the partitions as black boxes, and the top's own shapes were mostly its 387,405 fill cells, which in this kit carry poly, diffusion ties and contacts. A step after the flow's fill now keeps fill only in 9.6 um tiles over row pairs that hold a cell (top_trim_1). The deck then ended in 26 minutes with no marker.
- **Correlation of the partition's ECO stage.** The stage read one nominal extraction into both corners, and sign-off reads the same extraction with its capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one. The stage printed +0.036 ns of fast hold where sign-off found +0.008 ns (channel_route_3). With scaled copies the stage's timer gave +0.0075 ns on the same database, equal to sign-off's, and slow setup within 3 ps. The hold target stays at 40 ps, now at the true corners.
- **Partition views.** The Liberty views were written from the nominal extraction too. They are now written from the scaled copy of their own corner, and the top's later stages rerun when a view's content changes.
- **Own timing checks.** Flat timing and the clock report read the scaled extraction of each corner, and netlists written again from the final databases, with the antenna diodes that the flow's netlists leave out. The clock report now runs at all three corners.
- **Flat shift hold at the top's chain outputs.** Flat, the clk_shift0 reference lies in partition 0, whose 2,645 registers the shift clock reaches up to 0.40 ns (fast) after the top's own. ``scan_out[32..34]`` missed hold by 0.234 ns on top_route_5 and by 0.065 ns in this build's first top with a 0.3 ns margin. The flow SDC now gives them 0.5 ns.
- **Flat functional setup at the partitions' scan inputs.** With scaled parasitics, flat setup at ``scan_in[28]`` read -0.006 ns on top_route_5, where the top's own sign-off read +0.286 ns. The partition's Liberty view leaves out the derates of its internal paths, and the flat reference takes in the partitions' registers. The flow SDC gives these inputs 0.3 ns of setup margin in functional mode.
- **Slew after the partition's ECO.** In this build's first pass the stage's ``repair_design`` had no parasitics for the nets that it made, and split a fanout onto an ``sg13g2_buf_1`` that drove an SRAM's ``B_BIST_DIN[0]`` 400 um away: 0.83 ns at the slow corner against Liberty's 0.595 ns. Sign-off's electrical check failed on it. The stage now repairs on placement estimates without ``sg13g2_buf_1``, runs a second round when the routed result still breaks a slew or capacitance limit, and stops if one is still broken.
- **Whole build.** A make started from nothing looked for the partition's views before they existed and laid the top out on the placed abstract. ``top-final`` now makes the views first and the top in a make of its own.

Sign-off
--------

The tool's last lines of each run:

.. code-block:: text

   SIGNOFF PASS tia_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tia_channel-shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  slack        59 of 63 items passed
           fail hold/shift/fast_1p32V_m40C: -0.060037 ns (at least 0), scan_in[26] to u_channel3/scan_in[2]; 4 of 2602 endpoints miss, by 0.1011 ns in all
           fail hold/shift/typ_1p20V_25C: -0.005155 ns (at least 0), scan_in[26] to u_channel3/scan_in[2]; 1 of 2602 endpoints miss, by 0.005155 ns in all
   FAIL  electrical   25 of 28 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_boundary1/reg_req$_DFF_PN0_/Q 306.3 fF (at most 300)
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL tia_top-shift (not signed off): 29 passed; failed: slack, electrical; not applicable: frozen, rebuilt, record

The capture-mode items fail alike, and the top's functional-peak run gave the same slack and electrical items. Both top runs wrote their figures to ``runs/signoff.csv``, so its ``tia_top`` rows are those of runs that did not pass.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - channel_route_3 / top_route_5
     - closure_1
   * - ``tia_channel`` setup, slow, every mode (ns)
     - +0.474
     - +0.491
   * - ``tia_channel`` hold, fast / slow (ns)
     - +0.008 / +0.105
     - +0.060 / +0.153
   * - ``tia_channel`` cells, cell area (um2), routed utilization
     - 22,353, 387,476, 58.7%
     - 22,364, 387,558, 58.7%
   * - ``tia_channel`` power and IR, functional peak / shift
     - 48.9 mW 0.135%, 11.1 mW 0.039%
     - 48.9 mW 0.134%, 11.1 mW 0.039%
   * - ``tia_top`` setup, slow (ns)
     - +0.221
     - +0.366
   * - ``tia_top`` hold, func fast / shift and capture fast (ns)
     - +0.072 / +0.026
     - +0.074 / -0.060 (open)
   * - ``tia_top`` capacitance
     - within limits
     - one net 306 fF against 300 fF (open)
   * - ``tia_top`` placed cells, cell area (um2)
     - not recorded, 129,846
     - 6,410, 133,901
   * - ``tia_top`` IR, functional peak / shift (VDD)
     - 0.27% / 0.05%
     - 0.27% / 0.05%
   * - flat ``clk_meas`` insertion, slow (ns)
     - 3.757 (nominal RC); 3.855 with the slow corner's RC
     - 3.884
   * - flat derated skew, slow (ns)
     - 0.590 (nominal RC); 0.630 with the slow corner's RC
     - 0.585
   * - flat insertion, typical / fast (ns)
     - not run
     - 2.479 / 1.694
   * - flat timing, func, setup / hold (ns)
     - +0.074 / +0.035 (nominal RC)
     - +0.224 slow / +0.060 fast
   * - flat timing, shift and capture, hold slow / fast (ns)
     - -0.234 / -0.168
     - +0.246 / +0.070
   * - hold buffers, chip (partition, top)
     - 2.11% (1.85%, 5.27%)
     - 2.12% (1.85%, 5.29%)
   * - top DRC, whole deck
     - did not end
     - no marker, 26 minutes

Flow against sign-off
---------------------

The partition's ECO stage times the flow SDC, which holds the functional and the shift clocks at once, at the slow and fast corners. Its last figures against sign-off's:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO stage, closure_1
     - sign-off, closure_1
     - ECO stage, channel_route_3
     - sign-off, channel_route_3
   * - setup, slow (ns)
     - +0.491
     - +0.491 (func), +19.442 (shift, capture)
     - +0.603
     - +0.474
   * - hold, slow (ns)
     - +0.153
     - +0.153 (func), +0.253 (shift, capture)
     - +0.040
     - +0.105
   * - hold, fast (ns)
     - +0.060
     - +0.060 (func), +0.070 (shift, capture)
     - +0.036
     - +0.008

Sign-off's typical corner gives setup +1.858 ns and hold +0.097 ns in func, and +20.751 ns and +0.143 ns in shift and capture. The stage does not time it.

The top's flow writes no final timing report (its report stage is skipped for time). Its last timing is the repair at global route, in the flow SDC, which merges the modes and counts the test-mode budgets of the partitions' pins from the shift clocks' sources:

.. code-block:: text

   hold  : 0 | -0.185 | -0.795 | u_channel3/scan_in[5]    final | -0.168 | -0.610 | u_channel3/scan_in[2]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   setup : 0* | -0.062 | u_channel3/scan_in[5]    final | 0.070 | u_channel1/scan_in[0]
   [INFO RSZ-0059] Removed 1 buffers.

Against sign-off, the flow's view of the partition pins is the more pessimistic one: it still read -0.168 ns of hold at ``u_channel3/scan_in[2]`` with its 0.05 ns margin, where sign-off reads -0.060 ns, and its setup at the same pins, with the 0.3 ns margin and global-route parasitics, stopped the hold repair. Sign-off's top figures by mode and corner, from the shift-workload run, are:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow / typical / fast (ns)
     - hold slow / typical / fast (ns)
   * - func
     - +0.366 / +1.871 / +2.707
     - +0.246 / +0.137 / +0.074
   * - shift, capture
     - +5.215 / +6.679 / +7.505
     - +0.139 / -0.005 / -0.060

Own checks
----------

.. code-block:: text

   PASS check_chains: chip, 35 chains, 329 to 358 flops (limit 400), longest/shortest 1.088 (limit 1.10), 0 errors
   PASS scan_shift_sim: tia_top, 35 of 35 chains shift 486 random bits through 329 to 358 flops
   PASS four_state_sim: 400 samples after reset in functional and test mode, no unknown control output
   PASS chip: 2177 hold buffers, 35550 of 1679227 um2, 2.12% (limit 8%)
   PASS channel widths: u_channel0-u_channel1 39.84 um, u_channel1-u_channel2 39.84 um, u_channel2-u_channel3 39.84 um (limit 40 um)
   PASS partition utilization: 54.5% (642694 um2 of cells and SRAMs in a core of 1178357 um2), target 52 +/- 3%
   PASS clock_report: slow corner, insertion 3.8844 ns (limit 5.1), skew 0.5847 ns (limit 0.7), nominal spread 0.330 ns
   PASS clock_report: typ corner, insertion 2.4789 ns (limit 5.1), skew 0.3718 ns (limit 0.7), nominal spread 0.209 ns
   PASS clock_report: fast corner, insertion 1.6942 ns (limit 5.1), skew 0.2429 ns (limit 0.7), nominal spread 0.131 ns
   PASS flat_timing: func slow, setup WNS 0.224 ns TNS 0.000 ns, hold WNS 0.156 ns TNS 0.000 ns
   PASS flat_timing: func fast, setup WNS 2.630 ns TNS 0.000 ns, hold WNS 0.060 ns TNS 0.000 ns
   PASS flat_timing: shift slow, setup WNS 4.719 ns TNS 0.000 ns, hold WNS 0.246 ns TNS 0.000 ns
   PASS flat_timing: shift fast, setup WNS 7.339 ns TNS 0.000 ns, hold WNS 0.070 ns TNS 0.000 ns
   PASS flat_timing: capture slow, setup WNS 4.719 ns TNS 0.000 ns, hold WNS 0.246 ns TNS 0.000 ns
   PASS flat_timing: capture fast, setup WNS 7.339 ns TNS 0.000 ns, hold WNS 0.070 ns TNS 0.000 ns

The flat ``clk_meas`` arrivals at the slow corner, nominal: the top's own registers 3.422 to 3.525 ns (mean 3.480), the partitions' means 3.499, 3.576, 3.596 and 3.613 ns.

Flat timing sees the inputs that the top's sign-off misses with plenty of slack: from ``scan_in[24..28]`` into partition 3, shift hold at the fast corner is +0.92 ns or more and functional setup at the slow corner +0.22 ns or more. The top's sign-off counts the test-mode budgets of these pins from ``clk_shift3``'s source, since the top has no register on that clock, while the partition's registers see it about 1 ns later.

Partition-edge antennas
-----------------------

The stricter copy of the kit's antenna deck (``signoff help closing``, IHP section), which gives no credit to a driver that only a higher metal joins, ran on the final top GDS with the partitions' layout in 16.5 minutes. It marks three gates, all without a diode: two inside partition 0, at (770.6, 773.0) um with a cumulative ratio of 212.6 and at (200.9, 735.4) um with 209.8, and one in the top's south strip at (1,060.8, 170.5) um with 201.4. The worst is 212.6, under the 220 that may stand, so no edge was changed. The same three gates gave 216.5, 209.8 and 201.4 on top_route_5's GDS.

IR drop and hand-off
--------------------

``make handoff`` ran on this build in 10 minutes of CPU. Its SDC check passed in all twelve level, mode and corner combinations, every slack within 0.6 ps of the project's constraints (``runs/closure_1_handoff_check.txt``). The worst static drops at the workload's power, from the sign-off runs (``runs/closure_1_ir.csv``):

.. list-table::
   :header-rows: 1

   * - level, workload
     - power (mW)
     - VDD drop
     - VSS drop
   * - ``tia_channel``, functional peak
     - 48.9
     - 1.613 mV, 0.134%
     - 1.319 mV, 0.110%
   * - ``tia_channel``, shift
     - 11.1
     - 0.468 mV, 0.039%
     - 0.436 mV, 0.036%
   * - ``tia_top``, functional peak
     - 208
     - 3.285 mV, 0.274%
     - 2.811 mV, 0.234%
   * - ``tia_top``, shift
     - 49
     - 0.574 mV, 0.048%
     - 0.642 mV, 0.053%

The levels add to at most 0.41% on VDD at the functional peak, against the 1.6% that the 2% limit leaves at the workload's power. The top's drop maps, VDD above VSS, dark for the largest drop (full scale 3.285 mV functional, 0.642 mV shift):

.. image:: img/closure_1_top_ir_func.png
   :width: 500

.. image:: img/closure_1_top_ir_shift.png
   :width: 500

Cell count
----------

The chip places 95,866 cells: four partitions of 22,364 and the top's own 6,410, counted by sign-off's ``placed_cells`` (scan flops, clock tree, repair and hold buffers and antenna diodes in, fill out). The requirements estimate about 84,000, so the design is 14% above the estimate. Of the partition's cells 16,873 are logic from synthesis. The top's own logic is 3,899 cells from synthesis, and its clock lines, the partition pins' buffers, the hold delay of the test modes and 733 antenna diodes make up the rest.

Five worst paths
----------------

``scripts/worst_paths.py`` lists the five worst setup-type (setup, recovery, output setup) and hold-type (hold, removal, output hold) endpoints of each mode and corner from a sign-off run's timing tables. Its output is committed as ``runs/closure_1_worst_tia_channel.csv`` (functional-peak run) and ``runs/closure_1_worst_tia_top.csv`` (shift-workload run, the first of the top to end). The shift-workload runs time the same layouts with the same constraints and give the same slacks.

Not done
--------

- The top is not signed off. Its two misses (hold at ``scan_in[24..28]`` into partition 3 and one capacitance) stand in the pending list. The fixes of commit cbedd00 (a 0.1 ns functional setup margin at the partitions' scan inputs, and a 45% capacitance margin) have not been built.
- The bench checks of commit 136b2d7 came after this build. Its whole runs used the bench of 65ea811.
- Release 1.0 was not made from this build, since the top is open. ``signoff run --release`` was not run.
- The functional-peak run of the top and the shift run give the same timing and layout results; the tables above take the top's figures from the shift run, whose report was complete first.
