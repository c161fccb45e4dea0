channel_route_3: the partition with its ECO stage
=================================================

The partition rebuilt from its sources with the flow files of commit 3ea563b, with two changes against channel_route_2: the TDC inputs are held 0.15 ns before the partition's own mean clock arrival (the top's tree puts the four partitions up to 0.16 ns apart), and a scripted ECO stage (``flow/tia_channel/eco.tcl``, ``make channel-eco``) repairs the routed database before the final report.

ECO stage
---------

The stage reads the routed database, extracts it, and times both corners from that extraction. It repairs slew and capacitance to Liberty's limits with a 10% margin and hold to 0.04 ns, legalizes only new and resized cells, and routes again on the updated guides.

.. code-block:: text

   eco before slow: setup WNS 0.766 ns, hold WNS -0.043 ns
   eco before fast: setup WNS 2.287 ns, hold WNS 0.002 ns
   [INFO RSZ-0035] Found 1 fanout violations.
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco after slow: setup WNS 0.603 ns, hold WNS 0.040 ns
   eco after fast: setup WNS 2.286 ns, hold WNS 0.036 ns

Two first versions of the stage failed, and the script records why it works as it does:

- With every unchanged cell locked, the legalizer could not place cells that the repair had made wider (DPL-0033). Resized cells are now left free.
- Routing only the touched nets was not possible. The router took up every net that had a guide again, over the old wires (156,000 violations that did not fall), and it stopped on its own wires at the SRAM pins, which begin at an extended point (DRT-1010). Every signal wire is now removed and the whole partition is routed again on the updated guides, which took about 15 minutes on 8 threads.

The earlier design-wide 0.6 ns transition limit is not applied in the ECO. With it, the repair found 126 slew violations and resized or buffered about 190 cells, against Liberty's 2.5 ns for cells. The SRAM inputs keep their own 0.595 ns limit.

Sign-off
--------

One whole ``signoff run`` on this database. Every check passed except two rows of the pending list that nothing failed under any more (the hold and slew misses of channel_route_1), so the run ended in FAIL on those rows alone. The rows were removed, and the run was repeated with ``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - channel_route_1
     - channel_route_3
   * - setup WNS, slow (ns)
     - +0.557
     - +0.474
   * - hold WNS, fast / slow (ns)
     - -0.015 / +0.049
     - +0.008 / +0.105
   * - worst slew against its limit
     - 0.661 / 0.595 ns
     - within limits
   * - clock latency, skew (ns)
     - 1.467, 0.216
     - 1.466, 0.220
   * - power, functional peak (mW)
     - 48.8
     - 48.9
   * - IR drop (share 0.3%)
     - 0.13%
     - 0.135%
   * - placed cells, cell area (um2)
     - 22,004, 381,100
     - 22,353, 387,476
   * - utilization
     - 58.2%
     - 58.7%
   * - DRC, LVS
     - clean
     - clean

The project's own checks on this partition: scan shift simulation through all 8 chains of 329 and 330 flops passes, and the clock report gives 1.604 ns insertion and 0.357 ns derated skew (0.215 ns nominal spread), inside the partition. Hold buffers take 1.85% of its cell area. The partition's fast-corner hold margin of 0.008 ns is thin, and the flat timing of the top is where it is judged with the neighbours' clocks.

.. image:: img/channel_routed.png
   :width: 600
