scan_en_1: scan_en timed in capture, on closure_3's layout
===========================================================

The capture constraints of both levels no longer hold ``scan_en`` by case analysis. At the partition it takes the 16 ns test-pin budget against ``clk_shift``. At the top it takes the same budget against each ``clk_shiftK`` with ``-add_delay``, and a false path through ``scan_en`` for every pair of a reference phase and another group's clock, since the tester changes it once between a ``clk_shift3`` edge and the next ``clk_shift0`` edge. The new ``make scan-en-window`` reports ``scan_en``'s arrival at every scan enable and checks, flat, the window that the four groups leave the tester.

The runs read the databases, netlists and SPEF of closure_3 (release 1.0) unchanged, with their outputs in a folder of their own:

.. code-block:: text

   signoff run signoff/tia_channel.toml --only timing -j 4 --out ...
   signoff run signoff/tia_top.toml --only timing -j 4 --out ...
   signoff run signoff/tia_top.toml --only crossings,constrained,exceptions,sdc -j 2 --out ...
   signoff run signoff/tia_channel.toml --only crossings -j 1 --out ...
   make flat-timing CHECKS_MODES=capture CHECKS_WORK=...
   make -j 3 scan-en-window CHECKS_WORK=...
   make scan-en-window-fault CHECKS_WORK=...

Sign-off
--------

Every timing check passes at both levels, and so do ``crossings``, which takes ``scan_en`` as 0, and ``sdc``, ``constrained`` and ``exceptions`` on the new constraints:

.. code-block:: text

   figures: period_ns=8.503 setup_slack_ns=0.49133 hold_slack_ns=0.059845 timed_endpoints=24630 exceptions=5 excepted_endpoints=0
   SIGNOFF PARTIAL tia_channel (not signed off): 8 passed; ...
   figures: period_ns=8.503 setup_slack_ns=0.31203 hold_slack_ns=0.031329 timed_endpoints=12349 exceptions=17 excepted_endpoints=7309 max_delays_ns=47.006
   SIGNOFF PARTIAL tia_top (not signed off): 8 passed; ...

The top's worst ``scan_en`` path in capture is the setup to ``u_channel0/scan_en``, +0.968 ns at the slow corner. ``scan_en`` takes 15.1 ns from its pin to the partition pin, through 51 ``sg13g2_buf_2`` placement buffers, and the partition's Liberty view adds a setup of 6.28 ns. Its worst hold is +0.098 ns at ``u_channel2/scan_en`` at the fast corner, where the budget counts from ``clk_shift2``'s source.

Flat timing and the window
--------------------------

Flat timing of the capture mode fails at the slow corner, at partition 0's clock gates ``u_regs.g_cal[48..53].u_gate``:

.. code-block:: text

   FAIL flat_timing: capture slow, setup WNS -0.477 ns TNS -3.299 ns, hold WNS 0.183 ns TNS 0.000 ns
   PASS flat_timing: capture fast, setup WNS 7.540 ns TNS 0.000 ns, hold WNS 0.026 ns TNS 0.000 ns

The window check fails at the slow and typical corners:

.. code-block:: text

   window slow: scan_en may change from -5.391 ns (hold, clk_shift3) to -10.436 ns (setup, clk_shift0) after the clk_test edge that raises clk_shift3
   FAIL scan_en_window: tia_top slow, 11882 of 11882 scan enables, tester window 0.000 to -10.436 ns, -10.436 ns wide
   FAIL scan_en_window: tia_top typ, 11882 of 11882 scan enables, tester window 0.000 to -3.245 ns, -3.245 ns wide
   PASS scan_en_window: tia_top fast, 11882 of 11882 scan enables, tester window 0.000 to 1.205 ns, 1.205 ns wide

At the slow corner ``scan_en`` reaches partition 0's clock gates 22.27 ns after the pin, about 15 ns of it on the top and 7.06 ns inside the partition, behind a chain of 13 buffers. Neither flow gives ``scan_en`` a budget tighter than the 16 ns of the test pins, so its distribution was only buffered for slew and wire length. The arrivals of every group are in the integration notes (Test, Capture).

The fault check passes on the final netlist and fails on a copy with 40 delay cells ahead of ``u_channel0/scan_en``:

.. code-block:: text

   good scan_en_window: PASS scan_en_window: tia_top fast, 11882 of 11882 scan enables, tester window 0.000 to 1.205 ns, 1.205 ns wide
   caught scan_en_window_late: FAIL scan_en_window: tia_top fast, 11882 of 11882 scan enables, tester window 0.000 to -8.935 ns, -8.935 ns wide

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - closure_3
     - scan_en_1
   * - ``tia_channel`` capture setup, slow / hold, fast (ns)
     - +19.442 / +0.070
     - +14.727 / +0.070
   * - ``tia_top`` capture setup, slow / hold, fast (ns)
     - +5.698 / +0.031
     - +0.968 / +0.031
   * - ``tia_top`` timed and excepted endpoints
     - 11,271 and 4,075
     - 12,349 and 7,309
   * - flat capture setup, slow / hold, fast (ns)
     - +5.569 / +0.026
     - -0.477 / +0.026
   * - capture window, slow / typical / fast (ns)
     - not checked
     - none / none / 1.205 wide

Trial of flow budgets
---------------------

Two trials in scratch sessions show how far timing repair moves the distribution once the flows give ``scan_en`` a budget. Both read the databases of closure_3's clock-tree stage with parasitics estimated from placement, so their figures are estimates. At the partition, an input delay of 35 ns in place of 16 ns on ``scan_en`` took its worst setup at the slow corner from -4.076 to +0.001 ns, with 147 buffers resized, about 3.4 ns from the port to the last scan enable. At the top, a virtual clock on the ``clk_test`` edge that raises ``clk_shift3`` with a maximum input delay of 4 ns took the top's share to partition 0 from about 15 ns to 5.1 ns at the slow corner, with 48 buffers inserted and 152 resized. Against the partition's old view it still missed by 4.9 ns, and with the partition's new distribution we expect the window to open at the slow corner by a few ns at most. Neither trial was carried through routing.

Not run: the typical corner of flat timing, a build with changed flow budgets, and any simulation of the capture sequence with cell delays.
