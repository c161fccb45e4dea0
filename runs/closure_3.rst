closure_3: third attempt at the top's hold, by ECO on the routed top
====================================================================

The build of closure_1 and closure_2 continued in the same build folder on commit ae6bbef, with ``make -k -j 4 signoff FLOW_THREADS=8 SIGNOFF_THREADS=4 SIGNOFF_ARGS=--record``. The partition's layout did not change, since none of its inputs did, so its stages were not run again; its two sign-off runs were. The top was rebuilt from its clock-tree stage, because the fill trim that every later top stage reads had changed (5dce037), and went through the new ECO stage. A first start on commit 9695b96 ran the partition's two sign-off runs and the top to its routed database; its ECO stage was stopped at the start, once a trial had shown the overshoot described below, and the top's stages from the ECO on and its two sign-off runs were then made with ``make -o signoff-channel -o signoff-channel-shift -k -j 2 signoff-top signoff-top-shift``, which keeps the partition's runs of the same build. The own checks ran with ``make checks``, and the stricter antenna deck with ``make antenna-strict``, on the same databases.

Attempts at the top's hold
--------------------------

The top's sign-off counts the test-mode budgets of partition 3's pins from ``clk_shift3``'s source, as the top holds no register on that clock, so those inputs need about 0.6 ns of delay at the fast corner. The same inputs carry a functional setup budget. Flat timing reads that setup about 0.25 ns worse than the top's own timing, since its reference takes in the partitions' registers.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - shift and capture hold, fast (ns)
   * - 1, closure_1
     - 0.3 ns functional setup margin on the partitions' scan inputs in the flow SDC
     - -0.060 at ``scan_in[26]``, 4 endpoints: the flow's hold repair at global route stopped on its setup margin
   * - 2, closure_2
     - 0.1 ns margin
     - -0.024 at ``scan_in[27]``, 2 endpoints
   * - 3, closure_3
     - hold ECO stage on the routed top (``flow/tia_top/eco.tcl``)
     - see below

The ECO stage reads the routed database with the flow SDC, extracts once and reads copies scaled by 1.12 and 0.88 into the slow and fast corners, as sign-off does. On closure_2's routed top it read -0.024 ns at ``u_channel3/scan_in[3]`` and -0.021 ns at ``u_channel3/scan_in[4]``, sign-off's figures to the picosecond. Its first form called ``repair_timing -hold``, which put a whole ``sg13g2_dlygate4sd3_1`` ahead of each of the three pins under the 0.04 ns target. After the route they had +0.210 to +0.248 ns of hold, and had given up 0.62 ns of functional setup at the slow corner; flat functional setup fell from +0.112 to +0.010 ns at ``scan_in[28]``. The stage now gives each pin the smallest cell that reaches the target, from ``sg13g2_buf_2`` up through the three delay cells. Then it removes every signal wire and routes the top again, since the router cannot take up the top's own wires at the partitions' pins and the ports (DRT-1010 on 18 nets when only the new cells' nets were rerouted), places and trims the fill again, and stops if hold at the fast corner is still short after the route. This build's stage printed:

.. code-block:: text

   eco before slow: setup WNS 0.228 ns, hold WNS 0.245 ns
   eco before fast: setup WNS 2.585 ns, hold WNS -0.024 ns
   eco: eco_hold_03658 sg13g2_dlygate4sd1_1 ahead of u_channel3/scan_in[3], hold -0.024 to 0.053 ns, setup 0.904 to 0.639 ns
   eco: eco_hold_13659 sg13g2_dlygate4sd1_1 ahead of u_channel3/scan_in[4], hold -0.021 to 0.063 ns, setup 0.889 to 0.602 ns
   eco: eco_hold_23660 sg13g2_buf_2 ahead of u_channel3/scan_in[7], hold 0.009 to 0.051 ns, setup 0.737 to 0.605 ns
   eco after slow: setup WNS 0.239 ns, hold WNS 0.246 ns
   eco after fast: setup WNS 2.589 ns, hold WNS 0.052 ns
   eco after hold fast u_channel3/scan_in[3] 0.065 ns
   trim_fill: 344972 fill cells removed, 28562 kept and 2889 one-site pieces at tile edges in 3413 tiles

The stage took 15 minutes on 8 threads, 13 of them in the router.

Sign-off
--------

All four runs pass. The tool's last lines:

.. code-block:: text

   SIGNOFF PASS tia_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tia_channel-shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tia_top: 31 passed; not applicable: frozen, rebuilt, record
   SIGNOFF PASS tia_top-shift: 31 passed; not applicable: frozen, rebuilt, record

Each run wrote its figures to ``runs/signoff.csv`` with ``--record``. The partition's rows equal closure_2's. ``signoff/pending`` is empty. The top's whole DRC deck ran in 1,535 s (functional-peak run) and 1,559 s (shift run) with no marker: the pSD.b marker of closure_2 is gone with the fill trim of 5dce037. The rule files of the functional-peak run took about 794 s (extra0), 312 s (extra1), 282 s (extra2), 269 s (extra3), 721 s (extra4), 227 s (extra5), 256 s (front), 170 s (wells) and 226 s (back), read from the times of their logs; several ran side by side.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - channel_route_3 / top_route_5
     - closure_2
     - closure_3
   * - ``tia_channel`` setup, slow, every mode (ns)
     - +0.474
     - +0.491
     - +0.491
   * - ``tia_channel`` hold, fast / slow (ns)
     - +0.008 / +0.105
     - +0.060 / +0.153
     - +0.060 / +0.153
   * - ``tia_channel`` cells, cell area (um2), routed utilization
     - 22,353, 387,476, 58.7%
     - 22,364, 387,558, 58.7%
     - 22,364, 387,558, 58.7%
   * - ``tia_channel`` power and IR, functional peak / shift
     - 48.9 mW 0.135%, 11.1 mW 0.039%
     - 48.9 mW 0.134%, 11.1 mW 0.039%
     - 48.9 mW 0.134%, 11.1 mW 0.039%
   * - ``tia_top`` setup, slow (ns)
     - +0.221
     - +0.303
     - +0.312
   * - ``tia_top`` hold, func fast / shift and capture fast (ns)
     - +0.072 / +0.026
     - +0.074 / -0.024
     - +0.074 / +0.031
   * - ``tia_top`` hold at ``u_channel3/scan_in[3]``, fast (ns)
     - 
     - -0.024
     - +0.065
   * - ``tia_top`` slew, capacitance, fanout
     - within limits
     - within limits
     - within limits
   * - ``tia_top`` DRC, whole deck
     - did not end
     - one pSD.b marker
     - no marker
   * - ``tia_top`` placed cells, cell area (um2)
     - not recorded, 129,846
     - 6,499, 135,701
     - 6,514, 135,804
   * - ``tia_top`` IR, functional peak / shift (VDD)
     - 0.27% / 0.05%
     - 0.28% / not recorded
     - 0.28% / 0.05%
   * - flat ``clk_meas`` insertion and derated skew, slow (ns)
     - 3.757 / 0.590 (nominal RC)
     - 3.909 / 0.671
     - 3.913 / 0.676
   * - flat timing, func slow setup / fast hold (ns)
     - +0.074 / +0.035 (nominal RC)
     - +0.112 / +0.061
     - +0.118 / +0.061
   * - flat timing, shift and capture fast hold (ns)
     - -0.168
     - +0.030
     - +0.026
   * - hold buffers, chip (partition, top)
     - 2.11% (1.85%, 5.27%)
     - not recorded
     - 2.15% (1.85%, 5.73%)

The worst hold of the top's test modes is now +0.031 ns from ``hresetn`` to the first stage of ``u_bridge_meas.u_fab_reset_sync``, a path that closure_1 gave +0.028 ns; the partition pins that the stage patched read +0.065, +0.067 and +0.077 ns, as the stage's own timer gave them. The worst functional setup, +0.312 ns at ``scan_in[30]`` into partition 3, lies on a pin that the stage did not touch.

Flow against sign-off
---------------------

Each level's last flow figures are its ECO stage's, which times the flow SDC (the functional and the shift clocks at once) at the slow and fast corners. Sign-off times each mode apart:

.. list-table::
   :header-rows: 1

   * - level, figure
     - ECO stage
     - sign-off func
     - sign-off shift and capture
   * - ``tia_channel`` setup, slow (ns)
     - +0.491
     - +0.491
     - +19.442
   * - ``tia_channel`` hold, slow (ns)
     - +0.153
     - +0.153
     - +0.253
   * - ``tia_channel`` hold, fast (ns)
     - +0.060
     - +0.060
     - +0.070
   * - ``tia_top`` setup, slow (ns)
     - +0.239
     - +0.312
     - +5.698
   * - ``tia_top`` hold, slow (ns)
     - +0.246
     - +0.246
     - +0.184
   * - ``tia_top`` hold, fast (ns)
     - +0.052
     - +0.074
     - +0.031

The top's stage reads setup 0.07 ns low, as the flow SDC keeps 0.1 ns of margin at the partitions' scan inputs. The stage does not name the endpoint of its fast hold WNS of +0.052 ns; in its first form on closure_2's top, ``repair_timing`` ended with its worst at ``scan_out[33]``, which the flow SDC holds 0.5 ns harder than sign-off for flat timing. Sign-off's worst test-mode hold, from ``hresetn``, is not in the flow SDC, which times ``hresetn`` against the functional clocks only (read from the SDCs, not traced further). At the partition pins that the stage patched, its figures equal sign-off's to the picosecond. Sign-off's typical corner gives the top +1.849 / +0.137 ns (func) and +6.906 / +0.083 ns (shift and capture); the stage does not time it.

The five worst setup-type and hold-type endpoints of each mode and corner are in ``runs/closure_3_worst_tia_top.csv`` and ``runs/closure_3_worst_tia_channel.csv`` (``scripts/worst_paths.py`` on the functional-peak runs).

Own checks
----------

``make checks`` on this build's databases:

.. code-block:: text

   PASS check_chains: chip, 35 chains, 329 to 358 flops (limit 400), longest/shortest 1.088 (limit 1.10), 0 errors
   PASS scan_shift_sim: tia_channel, 8 of 8 chains shift 458 random bits through 329 to 330 flops
   PASS scan_shift_sim: tia_top, 35 of 35 chains shift 486 random bits through 329 to 358 flops
   PASS four_state_sim: 400 samples after reset in functional and test mode, no unknown control output
   PASS clock_report: slow corner, insertion 1.6348 ns (limit 5.1), skew 0.3609 ns (limit 0.7), nominal spread 0.216 ns   [partition]
   PASS clock_report: slow corner, insertion 3.9129 ns (limit 5.1), skew 0.6764 ns (limit 0.7), nominal spread 0.414 ns   [flat]
   PASS clock_report: typ corner, insertion 2.4981 ns (limit 5.1), skew 0.4379 ns (limit 0.7), nominal spread 0.268 ns
   PASS clock_report: fast corner, insertion 1.7068 ns (limit 5.1), skew 0.2869 ns (limit 0.7), nominal spread 0.173 ns
   PASS chip: 2218 hold buffers, 36219 of 1680967 um2, 2.15% (limit 8%)
   PASS channel widths: u_channel0-u_channel1 39.84 um, u_channel1-u_channel2 39.84 um, u_channel2-u_channel3 39.84 um (limit 40 um)
   PASS partition utilization: 54.5% (642694 um2 of cells and SRAMs in a core of 1178357 um2), target 52 +/- 3%
   PASS flat_timing: func slow, setup WNS 0.118 ns TNS 0.000 ns, hold WNS 0.156 ns TNS 0.000 ns
   PASS flat_timing: func fast, setup WNS 2.596 ns TNS 0.000 ns, hold WNS 0.061 ns TNS 0.000 ns
   PASS flat_timing: shift slow, setup WNS 5.569 ns TNS 0.000 ns, hold WNS 0.183 ns TNS 0.000 ns
   PASS flat_timing: shift fast, setup WNS 7.540 ns TNS 0.000 ns, hold WNS 0.026 ns TNS 0.000 ns
   PASS flat_timing: capture slow, setup WNS 5.569 ns TNS 0.000 ns, hold WNS 0.183 ns TNS 0.000 ns
   PASS flat_timing: capture fast, setup WNS 7.540 ns TNS 0.000 ns, hold WNS 0.026 ns TNS 0.000 ns

The flat derated skew is 24 ps from its 0.7 ns limit; the tree did not change from closure_2.

Partition-edge antennas
-----------------------

``make antenna-strict`` ran the stricter copy of the kit's antenna deck on this build's top GDS in 18 minutes. ``scripts/antenna_markers.py`` lists 28 markers on three gates, none with a diode, with cumulative ratios of 212.6, 209.8 and 201.4, the same three gates as in closure_1. All three markers lie in the cell ``tia_channel``, at (770.67, 773.3), (201.00, 735.8) and (1,060.84, 170.6) um in the partition's own frame: the nets lie inside the partition, not across its edge. closure_1's record placed the third in the top's south strip; it read the partition's coordinates as the top's. The worst, 212.6, is under the 220 that may stand, so no edge or net was changed.

Cell count
----------

The chip places 95,970 cells: four partitions of 22,364 and the top's own 6,514, counted by sign-off's ``placed_cells`` (scan flops, clock tree, repair and hold buffers and antenna diodes in, fill out). The requirements estimate about 84,000, so the design is 14% above the estimate.

Repeat from an empty folder
---------------------------

To show that the three starts give what one start would, a clean clone of commit 6895d68 (closure_3's flow files; later commits change documents only) built both levels again from an empty build folder with ``make top-final FLOW_THREADS=8`` in 1 hour 43 minutes, then ran ``make checks``. Compared with ``cmp``, these equal closure_3's byte for byte: the partition's ``1_synth``, ``2_floorplan``, ``3_place``, ``4_cts``, ``5_2_route``, ``5_route``, ``6_1_fill`` and ``6_final`` databases, its final netlist, its three Liberty views and its LEF, and the top's ``4_cts``, ``5_1_grt``, ``5_route``, ``6_1_fill`` and ``6_final`` databases, final DEF and netlist. The partition's ``5_1_grt.odb`` is 8 bytes longer in closure_3's folder; the cause was not looked into, and the databases after it are equal again. The GDS files differ only in their time stamps and the SPEF files only in their ``*DATE`` line. The top's ECO stage printed the same lines. ``make checks`` passed with the same figures in every line (15.5 minutes). The four sign-off runs were not repeated on this folder.

Not done
--------

- The build spans starts on three commits (65ea811, 10ed787, ae6bbef) in one build folder; every stage ran again only where the content of its inputs changed. A repeat of the flow from an empty folder on one commit gave the same databases (above), but its sign-off runs were not made.
- The flow's report stage of the top is not used for timing; the ECO stage's figures stand in for it.
