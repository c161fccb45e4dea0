channel_route_2: a second route against the hold and slew misses
================================================================

A second route of the channel, made to clear the two timing misses of channel_route_1: a 0.6 ns transition limit and a 0.12 ns hold margin for the repair after global routing (``flow/tia_channel/pre_global_route.tcl``). No sign-off run was made on it. Its figures come from the flow's own routed timing with the flow's SPEF.

.. list-table::
   :header-rows: 1

   * - figure
     - channel_route_1
     - channel_route_2
   * - setup WNS, slow (ns)
     - +0.728
     - +0.745
   * - hold WNS, slow / fast (ns)
     - +0.014 / -0.008
     - -0.022 / +0.005
   * - hold buffers
     - 206, 0.88%
     - 434, 1.83%
   * - insertion, mean (ns), and spread (ns)
     - 1.442, 0.210
     - 1.443, 0.217
   * - router violations
     - 0
     - 0

The repair stopped at +0.080 ns of the 0.12 ns margin (RSZ-0064), and the miss moved to the slow corner on the same ``u_sum_ram`` ``B_DIN[26]`` net, which an ``inv_1`` drives over 1.1 mm. The margin doubled the hold buffers and did not clear the pin, so the fix belongs in the ECO stage as a delay cell and a stronger driver on that one net. The timing views for the top (one corner per session) were written from this run: its fast view gives a clock-to-output of 0.81 ns against 1.77 ns in the slow one, so the fast view does not carry slow delays.

The clock spread inside the partition is 0.21 ns, against the 0.15 ns share that the clock budget gives it. Four tries at the tree (level balancing, cluster diameters of 25 and 80 um, and buffering the early sinks) did not bring it under 0.186 ns. The flat skew over both levels is 0.614 ns, inside the 0.7 ns limit, so the share is not binding yet.
