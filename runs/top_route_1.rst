top_route_1: tia_top routed with the placed partition's abstract
================================================================

The top from synthesis to GDS with the four partitions as hardened blocks. Commit 1e8c2d3 holds its flow together with the fixes listed below, which a second run carried but did not finish. The partition entered as the abstract of its placed database, with an estimated internal clock latency of 1.5 ns, because its routed views did not exist yet. It decided the floorplan, grid, trunk and scan structure of the top, and showed what the next top run must fix.

- Floorplan: die 5,730.72 x 1,149.12 um, partitions at y = 272.16 um, 39.84 um channels, a south strip of 268.4 um. The top's cells take 96,700 um2, 7% of its rows, with 9.3% routing usage and no overflow.
- Clock tree: a hand-built ``clk_meas`` trunk of ``sg13g2_buf_16`` stages from the southwest pin. In a trial before detailed placement the partition muxes were reached at 2.35 to 2.40 ns (the stock tree gave 3.31 to 3.53 ns).
- Scan: three chains of 358 flops on ``clk_shift0``. The divider, the ``test_mode`` synchronizer and the ``scan_phase`` flop stay plain.
- Routing: 27 antenna violations repaired, then none. The router reports no violation.

.. image:: img/top_routed.png
   :width: 700

Sign-off, stopped at the decks
------------------------------

The whole run was stopped while DRC ran, to leave time for the records. Of the checks that finished, lock, size, design, structure, equivalence, placement, RTL match, antenna, routing, grid, parasitics, corners and coverage pass. Functional timing passes at all three corners (setup +2.414 ns and hold +0.228 ns at the worst corners). These fail:

- crossings: an unlisted ``scan_phase`` path (now listed), a scan link from the bridge's request data into ``u_boundary3`` seen as a load of qualified data (the stitch is fixed in the script, not yet laid out), and the raw ``rst_meas_n`` seen at 962 registers (cause not found).
- electrical: 41 pins over 300 fF (worst 401 fF), three slews over their limit, and ``clkbuf_0_fab_clock`` with a fanout of 32 against 8.
- slack: ``hrdata`` output hold in shift and capture, -0.027 ns at the fast corner.
- macros, power and IR: the partition's views are not named in the top's configuration.

The second run, stopped in detailed routing at 42 violations after the antenna round, carried these fixes: the ``scan_phase`` crossing entry, the chain order that puts each chain's ``clk_fab`` flops first as one block, ``hrdata`` output hold constrained in the flow so that it is repaired, and tree buffers with more than 8 loads split.

Flat checks
-----------

The project's flat clock report over both levels gave 3.852 ns of ``clk_meas`` insertion (limit 5.1 ns) and 0.614 ns of derated skew with common path pessimism removed (limit 0.7 ns, nominal spread 0.359 ns). The flat timing script found func setup -0.058 ns and hold -0.103 ns at the slow corner, and shift setup -16.8 ns from ``rst_meas_n`` into the partitions' clock gates. The chain check failed on partition 0, whose clock mux is driven by a clone of the ``clk_shift0`` buffer that the tree builder made, so the shift constraints leave partition 0 unclocked. These figures are listed as open in the sign-off pending list.
