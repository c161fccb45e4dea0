channel_place_1: tia_channel to global placement
================================================

The first run of the channel partition at full size, from the RTL of commit 250c30a with the flow of commit 7c76c79, through synthesis, the generated floorplan, the power grid, the scan swap, global placement and scan stitching (``make channel-place``, 8 threads). It decided that the RTL meets the 8.503 ns period at placement without a change.

Floorplan
---------

The outline is sized from the synthesized cell area: 255,651 um2 of cells and 52,550 um2 for the scan swap, with 304,437 um2 of SRAM, at 52%, gives a core of 1,373.28 x 858.06 um. The placed database holds more buffers, so the floorplan check reads 54.5%.

::

    PASS utilization: 54.5% of 1373.3 x 858.1 um, target 52 +/- 3%
    PASS macro RM_IHPSG13_2P_256x16_c2_bm_bist: R0 at (4.80, 724.87), flush with the north core edge, pins facing south
    PASS macro RM_IHPSG13_2P_512x32_c2_bm_bist: MX at (692.59, 3.78), flush with the south core edge, pins facing north
    PASS macro RM_IHPSG13_2P_256x32_c2_bm_bist: R0 at (444.75, 724.87), flush with the north core edge, pins facing south
    PASS pin sides: TDC ports on the north edge and all others on the south edge, beside the SRAMs
    PASS scan chains: 8 of 8 chains, lengths [330, 329, 329, 329, 329, 329, 329, 329], limit 400, balance 10%

.. image:: img/channel_placed.png
   :width: 600

The picture shows the TopMetal1 straps (vertical, every 75.6 um) and the Metal5 straps over the SRAMs (horizontal). The cells fill the band between the macro rows at the 0.60 target density, and the north-east corner beside the TDC ports stays empty.

Timing
------

Clocks are ideal, with 0.256 ns setup uncertainty, 5% derates and wire parasitics estimated from placement. Scan flops and the clock gates are in.

::

    func slow: setup WNS 0.894 ns, TNS 0.000 ns, hold WNS -0.364 ns
    func fast: setup WNS 2.302 ns, TNS 0.000 ns, hold WNS -0.145 ns
    shift slow: setup WNS 20.199 ns, TNS 0.000 ns, hold WNS 0.267 ns
    shift fast: setup WNS 21.679 ns, TNS 0.000 ns, hold WNS 0.082 ns

The worst setup paths lie within 44 ps of each other: the register read multiplexer (11 levels), the pattern and histogram forwarding adders (29 to 31 levels), the phase detector (32 levels) and the histogram SRAM's ``DOUT`` into its flop (no logic). The last is the read path that the timing budgets derive, and it has 0.91 ns of slack against the 0.99 ns estimate before wires and skew.

Every hold miss is on an SRAM ``DIN`` input, whose library hold time is about 0.85 ns at the slow corner. That was expected, and it is repaired after the clock tree. The TDC port registers hold at the fast corner with +0.144 ns, with the 0.0 ns minimum input delay taken at the register clock.

What was not checked
--------------------

No clock tree, routing or parasitic extraction was run, so the clock latency, the skew and the real wire delays are not in these figures.
