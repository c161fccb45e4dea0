eco_1: trials of the release 1.1 stage on a routed top
======================================================

The stage that builds release 1.1 (``flow/tia_top/functional_eco.tcl``, with the plan of ``scripts/eco_plan.py``) was tried before release 1.0.1 existed, on the routed top of the clean build of commit a5e7eb5. That build had stopped in the top's hold stage at the port ``scan_out[34]``. The hold stage of commit 41b01ad was run by hand on its ``5_route.odb`` and its fill trimmed, and the result served as the start. It differs from release 1.0.1 only in the hold stage's later fix of the port's net name (commit ebf0b07). The trials ran in a scratch folder with 4 threads. None of their databases is a release.

Plan
----

The patched RTL synthesised with the top's flow settings, against the netlist that the start was laid out from:

.. code-block:: text

   eco plan: 2626 endpoints alike under random patterns, 34 of them changed by z3
   eco plan: 88 endpoints changed, 4 new, 0 removed; 2 flops added, 0 removed; 309 cells in the new cones

The 88 changed endpoints are the D inputs of the bridge's state, ``request_toggle`` and all 49 request fields (their load condition changed, E1 of the design review), and of the slave's ``hresp``, ``waiting`` and 32 ``hrdata`` flops, which read ``done``. 512 random patterns alone found 54 of them. Every endpoint that they left alike went to z3, which found 34 more. The first of those was the slave's ``waiting``, whose difference needs 13 leaves at once (24 of 8,192 assignments).

What the trials found
---------------------

.. list-table::
   :header-rows: 1

   * - trial
     - what stopped it or was wrong
     - fix in the stage
   * - 1 to 3
     - Names: the database escapes the brackets in instance names. New nets onto leaves with 8 loads and more. ``repair_design`` with dont_touch cells stopped (RSZ-3006) on ``test_mode``.
     - The plan writes database names. New pins go on the least loaded net of the leaf's buffer tree, and ``repair_design`` runs with only the untouched nets held, keeping footprints.
   * - 4 to 9
     - The router stopped with DRT-1010 on kept nets at partition pins and ports, 6 to 16 at a time. With all 902 such nets unrouted, it reported 957 kept nets whose pins it could not reach (DRT-0206).
     - Both came from the extraction that the stage ran at its start: extraction drops the router's patches from the wires in the database (the hold stage writes its database before it extracts for the same reason). The stage now extracts only after it has written its database.
   * - 10
     - Routed, 620 nets. The new flops' resets read +0.008 ns of removal at the fast corner, from the port ``hresetn`` directly.
     - A new flop's pins that come from a port or a held flop take the net of the same pin of its neighbour flop.
   * - 11 to 13
     - Fanout violations stopped the end check, but the same five nets are over the Liberty limit of 8 in the start, which sign-off passes. The reset of ``settle[3]`` still read +0.001 ns: on placement estimates it had looked fine, and its pin was not found by the hold check, whose pattern was escaped twice.
     - The end check allows no more fanout violations than the start has. Hold is judged on global-route estimates, and a pin that the hold check cannot find stops the stage. Trial 13 put a ``sg13g2_dlygate4sd1_1`` ahead of ``settle[3]``'s reset (-0.004 to +0.077 ns on estimates).
   * - 13
     - 250 cells removed, among them the clock tree's 22 dummy loads (``clkload*``), which drive nothing by design.
     - Cells on a clock net are kept.
   * - 14
     - none
     -

Figures of trial 14
-------------------

.. code-block:: text

   functional eco: 309 cells in the new cones, 94 endpoints joined to them
   functional eco: chain 32 length 358
   functional eco: chain 33 length 360
   functional eco: chain 34 length 358
   functional eco: 228 cells removed that drove nothing: _2789_ _2790_ ...
   functional eco: design repair added 16 cells on the changed nets and resized 0 start cells in place:
   functional eco: eco_hold_03655 sg13g2_dlygate4sd1_1 ahead of u_bridge_fab.settle\[3\]$_DFF_PN0_/RESET_B, hold -0.004 to 0.077 ns
   functional eco: 600 nets routed again
   functional eco: 314 fill cells in 165 touched tiles
   functional eco after slow: setup WNS 0.162 ns, hold WNS 0.234 ns
   functional eco after fast: setup WNS 2.564 ns, hold WNS 0.025 ns

Against its start (slow setup +0.167 ns, fast hold +0.024 ns) the stage costs 5 ps of setup and no hold. The two new flops follow ``settle[1]`` in chain 33, which grows from 358 to 360. The 228 removed cells are 203 of the old cones' synthesised cells and 25 placement buffers.

``signoff run signoff/tia_top_eco.toml`` on the result, with ``--only lock,design,bench,frozen,equiv,structure,crossings`` and then ``--only frozen,goals``:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   FAIL  structure    5 of 7 items passed, 8 s
           fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (eco_hold_4)
           fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[34]
   PASS  crossings    11 of 11 items passed, 20 s
   FAIL  equiv        6 of 7 items passed, 100 s
           fail loops: only in the final netlist: the loop through scan_out[34]
   PASS  bench        17 of 17 items passed, 109 s
   PASS  frozen       7 of 7 items passed, 25 s

The frozen figures were ``cells_added`` 328, ``cells_removed`` 228, ``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 893, inside the configuration's goals (373, 1,020 and 0). The fill cells are not counted as added. Both failures lie at ``scan_out[34]`` and come from the start: the hold stage of commit 41b01ad left the port's old net with the port's name, which commit ebf0b07 fixed. Equivalence otherwise proves the patched top against the synthesis of the patched RTL, and the bench passes with the run ``reset_fab_test`` among its extra runs.

Not run
-------

The trials ran no timing, layout, deck, gate-simulation or mutant check of sign-off, none of the own checks, and made no GDS. Their start is not release 1.0.1's database.
