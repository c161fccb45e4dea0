views_1: corrected timing views, on closure_3's layout
=======================================================

The Liberty views of release 1.0 were written by ``write_timing_model`` as it stands. The command leaves out ``set_timing_derate`` and on-chip variation, so every setup and hold value of the partition's views lacked the derates of the partition's own paths, and the top's sign-off read paths into a partition up to 0.37 ns lenient at the slow corner. It also sets its loads after the parasitics are read, so its clock-to-output tables leave out the wire between the last cell and the pin. ``scripts/port_requirements.tcl`` now measures every setup and hold value again with sign-off's derates and moves every clock-to-output table onto the measured delay, and the top's views are written flat. Timing views in the integration notes gives the method.

The runs read the databases, netlists and SPEF of closure_3 (release 1.0) unchanged, with the scripts of this change and the constraints of commit 7b3e6ec, and wrote into a folder of their own:

.. code-block:: text

   flow/tia_channel/write_view.tcl, one session per corner, as make channel-views runs it
   signoff run signoff/tia_top.toml --only timing -j 4 --out ... -D channel=... -D top=...
   make handoff-views-check HANDOFF=... HANDOFF_WORK=... CHECKS_WORK=...
   make handoff-views-check-fault HANDOFF=... HANDOFF_WORK=... CHECKS_WORK=...

Views
-----

Measured without derates, every setup and hold value that the command wrote came back within 2 ps. Every clock-to-output table came back larger at the slow corner, all 92 of the partition's and all 140 of the top's, the partition's by up to 0.410 ns on ``scan_out[3]``.

.. code-block:: text

   correct_view: tia_channel_slow.lib, 464 check values derated (largest change 0.3703 ns), 92 delay tables moved (largest 0.4098 ns)
   correct_view: tia_channel_fast.lib, 464 check values derated (largest change 0.1412 ns), 92 delay tables moved (largest 0.1327 ns)
   correct_view: tia_top_slow.lib, 556 check values derated (largest change 1.2063 ns), 140 delay tables moved (largest 0.1185 ns)
   correct_view: tia_top_fast.lib, 556 check values derated (largest change 0.4877 ns), 140 delay tables moved (largest 0.0409 ns)

Comparison with flat timing
---------------------------

.. code-block:: text

   slow   tdc3_code[2]     clk_meas  setup        +0.8929   +0.8929 hold         +0.0809   +0.0809   +0.0000  ok
   slow   hreadyout        hclk      max delay    +3.4269   +3.4328 min delay    +3.0547   +3.0488   +0.0059  ok
   slow   scan_out[34]     clk_meas  max delay    +5.5739   +5.5799 min delay    +5.0337   +5.0277   +0.0060  ok
   PASS compare_views: 420 ports and clocks within 0.010 ns

All 210 pairs of port and clock pass at both corners, the worst at 6.0 ps (slow) and 2.3 ps (fast), on outputs whose earliest and latest paths differ. Two earlier tries failed: tables moved to the latest delay left ``hreadyout`` and ``scan_out[34]`` 15 and 18 ps lenient on their earliest delay, and tables measured with the load set after the parasitics missed the output wire again (up to 70 ps). The planted fault, the slow view written without derates, fails:

.. code-block:: text

   good good: PASS compare_views: 210 ports and clocks within 0.010 ns
   caught no_derates: FAIL compare_views: 140 of 210 ports and clocks lenient by more than 0.010 ns or not in both

The worst of its misses is ``tdc3_valid``, 0.355 ns lenient in setup.

Top's sign-off with the corrected partition views
-------------------------------------------------

.. code-block:: text

   figures: period_ns=8.503 setup_slack_ns=0.22613 hold_slack_ns=0.016243 timed_endpoints=11271 exceptions=17 excepted_endpoints=4075 max_delays_ns=47.006
   SIGNOFF PARTIAL tia_top (not signed off): 8 passed; ...

.. list-table::
   :header-rows: 1

   * - worst slack (ns)
     - release 1.0
     - views_1
     - path
   * - setup, func, slow
     - +0.312
     - +0.226
     - ``scan_in[30]`` to ``u_channel3/scan_in[6]``
   * - hold, shift and capture, fast
     - +0.031
     - +0.016
     - ``scan_in[27]`` to ``u_channel3/scan_in[3]``
   * - setup, shift and capture, slow
     - +5.698
     - +5.611
     -
   * - hold, func, fast
     - +0.074
     - +0.074
     - in the top (``u_scan_ctrl.u_test_sync``)

Not run: the flow of the top against the corrected views, the other sign-off checks of the top, and a comparison of the partition's views with its own layout.
