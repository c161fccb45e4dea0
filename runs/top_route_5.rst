top_route_5: the top with balanced leaves and the scan_phase line
=================================================================

The top built from commit a5cb7c7 on the views of channel_route_3: leaf padding of 10 stages, a 12-stage clock line for the ``scan_phase`` flop, ``sg13g2_buf_1`` kept out of the top's repairs, and the crossing entries that matched nothing removed. It routed with no router violation, and both workloads were signed off as whole runs with ``--record``.

.. image:: img/top_routed.png
   :width: 700

The picture shows the routed top's cells as outlines and its TopMetal1 straps; signal wires and fill cells are left out, and the partitions appear as their abstracts.

Flat clock
----------

The leaves now sit among the partitions' registers, and the flat skew passes.

.. code-block:: text

   arrival own: 386 sinks, 3.244 to 3.472 ns, mean 3.393 ns
   arrival u_boundary0: 143 sinks, 3.270 to 3.426 ns, mean 3.397 ns
   arrival u_channel0: 2645 sinks, 3.253 to 3.468 ns, mean 3.382 ns
   arrival u_channel2: 2645 sinks, 3.364 to 3.578 ns, mean 3.493 ns
   PASS clock_report: insertion 3.7574 ns (limit 5.1), skew 0.5900 ns (limit 0.7), nominal spread 0.334 ns

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_2
     - top_route_4
     - top_route_5
   * - leaf padding (stages)
     - 11
     - 7
     - 10
   * - top's own registers, mean (ns)
     - about 3.7
     - 3.13
     - 3.39
   * - partitions' registers, means (ns)
     - 3.42 to 3.58
     - 3.44 to 3.52
     - 3.38 to 3.49
   * - flat skew, derated / nominal (ns)
     - 0.882 / 0.616
     - 0.915 / 0.674
     - 0.590 / 0.334
   * - flat functional setup / hold, slow (ns)
     - -0.324 / +0.038
     - +0.035 / +0.038
     - +0.074 / +0.038
   * - flat shift hold, slow (ns)
     - +0.239
     - -1.621
     - -0.234

Own checks
----------

- Chains: 35 chains of 329 to 358 flops, ratio 1.088, each on one shift clock (``make check-chains``).
- Scan shift simulation: 35 of 35 chains shift 486 random bits through both final netlists.
- Hold buffers: 2.11% of the chip's cell area, 5.27% of the top's own, 1.85% of the partition's.
- Channels 39.84 um, partition utilization 54.5% at placement.
- Flat timing passes in functional mode at both corners (setup +0.074 ns slow, hold +0.035 ns fast). In shift and capture it misses hold at the top's own chain outputs:

  .. code-block:: text

     FAIL flat_timing: shift slow, setup WNS 5.647 ns TNS 0.000 ns, hold WNS -0.234 ns TNS -0.311 ns
     FAIL flat_timing: shift fast, setup WNS 7.456 ns TNS 0.000 ns, hold WNS -0.168 ns TNS -0.388 ns

  The output budget of ``scan_out[32]`` to ``scan_out[34]`` counts from the register nearest the shift clock's mean arrival. Flat, that mean takes in partition 0's 2,645 registers, and the reference became ``u_channel0/u_dpll.ideal_index[2]`` at 3.63 ns, later than the top's own registers, which the top's sign-off uses. The top's flow repairs these outputs' hold to 0.05 ns only. The next top run gives them the 0.3 ns margin of the host outputs.

Sign-off
--------

Both workloads were run whole with ``--record``: ``signoff run signoff/tia_top.toml --record``, and the same with the shift variant of the README. Every check of both runs except DRC finished, and all of them passed:

- slack in func, shift and capture at the slow, typical and fast corners, electrical, clocks (latency, slew, port skew), constrained, exceptions and sdc;
- crossings (11 entries, each matched), equivalence, RTL match, structure, size;
- bench, coverage, and gatesim, the bench on both netlists with ``bist`` on all twelve SRAMs, and mutants;
- placement, macros, grid, routing, antenna, parasitics, corners and LVS (the partition as a black box that its own run passed);
- power and IR: 0.27% on VDD and 0.23% on VSS in the functional peak, 0.05% on both in the shift workload, against the top's 1.3% share.

The flat DRC deck ran as nine rule files, several at a time. Seven of them (front, back, wells, extra1, extra2, extra3, extra5) finished with no error. The other two, extra0 and extra4, were still running after 206 minutes of CPU each, against about 40 minutes for the slowest file of the partition, when the runs were stopped. The top therefore has no verdict yet. The next top run should leave the deck enough time, or start it on its own once the other checks pass.
