rebuild_124: release 1.2.4 built again, for the figures of the integration notes
================================================================================

The integration notes gave several figures of release 1.2.2 where release 1.2.4 had its own: the ``scan_en`` arrivals of each shift group, the nominal and mean ``clk_meas`` arrivals at each corner, the ``hclk`` reference and the registers of the ``clk_shift0`` reference. Release 1.2.4's run record does not give them, and its build folder was not kept. This run built commit 5512742 again, from an empty build folder in a work tree of that commit, on 15 cores, and read them from its checks:

.. code-block:: text

   make -j 4 channel-final top-final                                    # 03:02 to 03:28, both flows to their final databases
   make -k -j 4 checks                                                  # 03:29 to 03:31, every own check of make signoff
   signoff run signoff/tia_top.toml -j 4 --only timing --out build/signoff/f124_top_timing   # the top's slack at the typical corner

No sign-off run of the whole configuration, no release run and no hand-off were made, so this run signs nothing off; release 1.2.4 is release_124's build.

Against release_124
-------------------

Every figure that release_124's record gives and this run measured came out the same, to the last digit printed:

- the top's tree hook printed the same lines, the three repeaters of depth 10 moved to the same drivers and the five late branch buffers to the same drivers, with the same sinks' means, and ``clock band top: 965 sinks, 4.322 to 4.570 ns, median 4.480``;
- ``make tree-band-flat``: 11537 sinks, 3.534 to 3.715 ns, median 3.592, partition medians 3.575 to 3.607 ns, the top's 965 sinks inside 3.440 to 3.741 ns;
- ``make clock-report``: insertion 3.9012, 2.5085 and 1.7403 ns, skew 0.4444, 0.3075 and 0.2482 ns at the slow, typical and fast corners, nominal spread 0.181 ns at the slow corner;
- ``make scan-en-window``: 0.065 to 8.107, 0.135 to 8.349 and 0.170 to 8.504 ns;
- ``make flat-timing``: functional setup +0.193 ns slow, hold +0.017 ns fast; shift and capture setup +5.151 ns slow, hold +0.018 ns fast;
- ``make reset-assert``: setup +0.294 ns slow, hold +1.237 ns fast;
- ``make check-chains``: 35 chains of 329 to 361 flops, ratio 1.097; ``make hold-buffers``: 2.72% of the chip, the top's own cells 7.79%; ``make scan-capture-sim``: 10,990 flops compared, 2,595 changed in capture, 640 masked;
- the top's sign-off slack: setup +0.099, +1.702 and +2.566 ns at the slow, typical and fast corners, hold +0.240 ns slow, +0.072 ns fast in func and +0.050 ns fast in shift and capture.

Every own check passed. The layout pictures of release_124 stand for this run.

Figures read from this run
--------------------------

``make clock-report``, flat, ``clk_meas``:

.. code-block:: text

   slow: nominal 3.534 to 3.715 ns; own 393 sinks, mean 3.642; u_channel0 to 3 means 3.613, 3.589, 3.590, 3.581
   typ:  nominal 2.251 to 2.389 ns; own 393 sinks, mean 2.342; u_channel0 to 3 means 2.307, 2.279, 2.277, 2.285
   fast: nominal 1.525 to 1.657 ns; own 393 sinks, mean 1.621; u_channel0 to 3 means 1.581, 1.559, 1.557, 1.565

``make flat-timing``, the references of the port budgets:

.. code-block:: text

   reference func slow clk_fab: u_bridge_fab.request_wdata[9]$_DFFE_PN0P_/CLK at 0.690 ns
   reference func fast clk_fab: u_bridge_fab.request_wdata[14]$_DFFE_PN0P_/CLK at 0.293 ns
   reference shift slow clk_shift0: u_boundary1/fail[1]$_DFF_PN0_/CLK at 3.020 ns
   reference shift fast clk_shift0: u_boundary1/reg_wdata[29]$_DFF_PN0_/CLK at 1.237 ns
   PASS flat_timing: shift slow, setup WNS 5.151 ns TNS 0.000 ns, hold WNS 0.240 ns TNS 0.000 ns
   PASS flat_timing: capture slow, setup WNS 5.151 ns TNS 0.000 ns, hold WNS 0.240 ns TNS 0.000 ns
   PASS flat_timing: capture fast, setup WNS 7.421 ns TNS 0.000 ns, hold WNS 0.018 ns TNS 0.000 ns

``make scan-en-window``, flat, from the change at the ``scan_en`` pin (earliest to latest arrival at a scan enable, ns):

.. code-block:: text

   group             slow             typ              fast
   0 (clk_shift0)    0.272 to 3.226   0.171 to 2.055   0.113 to 1.360
   1 (clk_shift1)    2.839 to 4.739   1.756 to 2.962   1.143 to 1.901
   2 (clk_shift2)    2.418 to 4.260   1.465 to 2.634   0.940 to 1.672
   3 (clk_shift3)    3.427 to 5.507   2.060 to 3.393   1.321 to 2.145
   partition alone   0.706 to 2.212   0.427 to 1.361   0.271 to 0.861
   slack clk_shift0 slow: setup 8.107 ns at u_bridge_fab.request_wdata[11]$_DFFE_PN0P_/SCE
   slack clk_shift3 slow: hold -0.065 ns at u_channel3/u_regs.request_addr[8]$_DFF_PN0_/SCE
   slack clk_shift3 typ:  hold -0.135 ns at u_channel3/u_regs.request_addr[8]$_DFF_PN0_/SCE
   slack clk_shift3 fast: hold -0.170 ns at u_channel3/u_dpll.product_p_high[14]$_DFF_P_/SCE

The negative hold slack of group 3 is the start of the window: a change of ``scan_en`` at the ``clk_test`` edge itself reaches those scan enables up to 0.170 ns inside their hold after group 3's last shift edge, so the tester changes it 0.17 ns after the edge or later. The end is group 0's setup at ``u_bridge_fab.request_wdata[11]`` at all three corners.

``make scan-shift-sim``: 35 of 35 chains shift 489 random bits through 329 to 361 flops.

The top's sign-off timing at the typical corner: hold +0.134 ns, the worst of the modes, from ``u_scan_ctrl.u_test_sync.stage1`` to ``u_scan_ctrl.u_test_sync.q``.
