closure_2: second attempt at the top's two misses
=================================================

The build of closure_1 continued with ``make -k -j 4 signoff SIGNOFF_ARGS=--record`` on commit 10ed787, in the same build folder. Against closure_1's 65ea811 it carries the bench checks of 136b2d7 and the top flow changes of cbedd00: a functional setup margin of 0.1 ns, not 0.3 ns, at the partitions' scan inputs, and a capacitance margin of 45%, not 30%. The partition's layout did not change, so only its sign-off runs were made again, with the new bench. The top was built again from its clock-tree stage.

Cause and fix
-------------

In closure_1 the flow's hold repair stopped at partition 3's scan inputs (RSZ-0064), because its global-route view of setup on the same inputs, with the 0.3 ns margin, left no room for the delay. The top's sign-off counts partition 3's test-mode budgets from ``clk_shift3``'s source, since the top holds no register on that clock, so it asks for about 1 ns more hold delay than flat timing does. With 0.1 ns the flow added five hold buffers at global route, and its own view still ends at -0.120 ns at ``u_channel3/scan_in[3]``.

Result
------

Both partition runs pass. The top's two runs both fail ``slack`` and ``drc``, and pass every other check, ``electrical`` among them:

.. code-block:: text

   SIGNOFF PASS tia_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tia_channel-shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  slack        61 of 63 items passed
           fail hold/shift/fast_1p32V_m40C: -0.024333 ns (at least 0), scan_in[27] to u_channel3/scan_in[3]; 2 of 2602 endpoints miss, by 0.04485 ns in all
           fail hold/capture/fast_1p32V_m40C: -0.024333 ns (at least 0), scan_in[27] to u_channel3/scan_in[3]; 2 of 2602 endpoints miss, by 0.04485 ns in all
   PASS  electrical   28 of 28 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/pSD.b: 1 of 'Min. pSD space or notch (pSD regions separated by less than this value will be merged.) = 0.31' at (273.44, 238.14) in tia_top

The pSD marker comes from the fill trim. A removed ``sg13g2_fill_2`` that crossed a tile edge left 0.48 um bare beside ``place2491`` in row 61, so that run ended 0.48 um short of the run across the VSS rail, which began on the tile edge. closure_1's top, trimmed by the same step, had no marker. Commit 5dce037 keeps every kept run on tile edges by placing one-site fill on the kept side of such a cell. On this build's routed top with fresh fill it placed 2,901 pieces and ``check_placement`` is clean, but it has not been through the deck yet.

The partition's rows in ``runs/signoff.csv`` come from this build, with the new bench's shift window (9,784 to 25,813 ns). The top's functional-peak run wrote its rows there too; the shift run was still in its mutant check when this record was written.

.. list-table::
   :header-rows: 1

   * - figure
     - closure_1
     - closure_2
   * - ``tia_channel``, both workloads
     - SIGNOFF PASS
     - SIGNOFF PASS, with the new bench
   * - partition mutants, default draw
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20 (survivors 20, 100 and 109 are listed as equivalent in the test plan)
   * - ``tia_top`` shift and capture hold, fast (ns)
     - -0.060 at ``scan_in[26]``, 4 endpoints
     - -0.024 at ``scan_in[27]``, 2 endpoints
   * - ``tia_top`` capacitance
     - 306 fF against 300 fF
     - within limits
   * - ``tia_top`` setup, slow (ns)
     - +0.366
     - +0.303
   * - flat timing, func slow setup / fast hold (ns)
     - +0.224 / +0.060
     - +0.112 / +0.061
   * - flat timing, shift and capture fast hold (ns)
     - +0.070
     - +0.030
   * - flat ``clk_meas`` insertion and derated skew, slow (ns)
     - 3.884 / 0.585
     - 3.909 / 0.671

The flat skew is now 29 ps from its 0.7 ns limit, and the flat functional setup lost 0.11 ns to the hold buffers, so the margin left for a third attempt at the flow level is small. The next attempt is a hold ECO stage on the routed top, which adds delay only at the endpoints that the top's sign-off reports.
