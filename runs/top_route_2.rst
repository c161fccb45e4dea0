top_route_2: the top on the routed partition's views
====================================================

The first top run on the views of the routed partition (channel_route_3): its LEF, its GDS and one Liberty view for each corner, each written in a session of its own. Flow files of commit 929e473. It reached GDS, and the sign-off run stopped early on the netlist.

What failed
-----------

- Every check that reads the netlist stopped in Yosys:

  .. code-block:: text

     ERROR: Cannot add cell `\partition_output2999' because a signal with the same name was already created

  ``insert_buffer`` numbers cell and net names from one counter, so a buffer and a net that were given the same base name met. Every insertion now gives the net a name of its own (``*_net``).
- The chain check still found partition 0's clock mux on a clone of the ``clk_shift0`` source, although the source was now ``dont_touch``. The tree builder split the net's mux loads from its flop and cloned the driver for them:

  .. code-block:: text

     [INFO CTS-0011]  Clock net "u_scan_ctrl.clk_shift0" for macros has 2 sinks.
     [INFO CTS-0011]  Clock net "u_scan_ctrl.clk_shift0_regs" for registers has 1 sinks.

  The shift clock nets are no longer given to the tree builder. ``pre_cts.tcl`` lays a line of ``sg13g2_buf_16`` about every 500 um from each shift clock source to each far clock mux.
- Hold in shift and capture failed by up to 1.30 ns on 54 endpoints, the TDC and scan inputs of partitions 1 to 3. Their registers lie inside the partitions, so the budget counts from the shift clock's edge at its source, while the partition's view asks for hold after its internal latency. The flow SDC now carries these test-mode budgets, so the flow adds the delay.
- The flat clock report gave 0.882 ns of derated skew. The top's own registers sat at about 3.7 ns against 3.42 ns (outer) and 3.58 ns (inner) partitions, so the leaf padding went from 11 stages to 7 and the inner branches from 3 extra stages to 2.
- Flat timing found the reset recovery from the top's synchronizer into partition 3 short by 0.324 ns, with the top's registers clocked 0.48 ns after partition 3's.
- Electrical: 13 slews over 2.507 ns and 32 pins over 300 fF after extraction, on long nets of the south strip. The repairs now keep 30% from the limits.

The sign-off checks that ran passed, among them timing in functional mode except one sequencer path (-0.72 ns, with three hold buffers on it that the late top leaves had called for), antenna, grid, placement, routing, bench and coverage.

top_route_3: global route overflow at the TDC pins
===================================================

The next run stopped in global routing:

.. code-block:: text

   Metal2          318129         20189            6.35%             0 /  2 / 93
   Metal3          388839         72341           18.60%             1 /  0 / 207
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow lay at the TDC pins of partitions 1 to 3, where the new hold delay (up to 40 delay cells a partition), the input buffers and the antenna diodes shared the single row above each partition's keep-out with the pin access. The north strip now has four rows above the keep-out row, which moves the partitions down by 11.34 um and leaves a south strip of 257.04 um.

top_route_4: routed, with one sign-off run on a copy
====================================================

The run after the north strip was widened reached GDS with no router violation. A copy of its results was signed off (``-D top=build/flow/tia_top_run2``) while the next run was built. That sign-off run was stopped in DRC, after 15 minutes of its flat deck run, to free the machine. All other checks finished.

- Passed: lock, size, design, structure, equivalence, RTL match, placement, antenna, routing, grid, parasitics, corners, macros, bench, coverage, gatesim, power, constrained, exceptions, sdc, and LVS (the partition as a black box that its own run passed). IR drop in the functional peak was 0.27% on VDD and 0.23% on VSS, against the top's 1.3% share.
- Crossings: two entries matched nothing any more (``phase_marker`` to ``scan_phase`` in functional mode, and the functional clock pins in the test modes), and were removed. Nothing else failed.
- Electrical: two ``sg13g2_buf_1`` repair buffers drove 301 fF against their 300 fF limit. The top now keeps ``sg13g2_buf_1`` out of its repairs.
- Slack and clocks: the ``scan_phase`` flop hung on the shift clock's source net, with a 0.477 ns clock slew at the typical corner (limit 0.15 ns) and 1.59 ns before the mean of the shift clock's port registers (limit 1.2 ns), and ``scan_phase`` missed output hold by 0.718 ns. The flop now gets its clock through a line of 12 short stages, and the flow repairs the output's hold with 0.3 ns to spare.
- The flat clock report gave 0.915 ns of derated skew: the top's own registers now sat at 3.07 to 3.13 ns against the partitions' 3.44 to 3.52 ns. The leaf padding went to 10 stages.

.. code-block:: text

   arrival own: 386 sinks, 2.928 to 3.168 ns, mean 3.126 ns
   arrival u_channel0: 2645 sinks, 3.315 to 3.530 ns, mean 3.444 ns
   arrival u_channel2: 2645 sinks, 3.387 to 3.602 ns, mean 3.516 ns
   FAIL clock_report: insertion 3.7818 ns (limit 5.1), skew 0.9151 ns (limit 0.7), nominal spread 0.674 ns
