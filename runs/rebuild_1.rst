rebuild_1: both releases again from one clean build
===================================================

Release 1.0.1 was built once from an empty folder (release_101), and release 1.1 on that build (release_11). This run builds both again in one empty folder on one commit, abe79d4, to show that the last release is rebuilt by the make targets alone and that the results equal the released ones:

.. code-block:: text

   make -k -j 4 signoff SIGNOFF_THREADS=4                       8,824 s   status 2 (the two own-check misses)
   make -j 3 release-1.1 SIGNOFF_THREADS=4 CHECKS_THREADS=2     4,030 s   status 2 (the skew miss)
   make handoff-1.1                                             1,038 s   status 0

Nothing was recorded into ``runs/signoff.csv``. The machine ran other jobs beside it (two CI runs and some short simulations), so the times are upper bounds.

Release 1.0.1
-------------

Every database that sign-off reads equals release_101's byte for byte: the partition's and the top's ``3_place``, ``4_cts``, ``5_route``, ``6_1_fill`` and ``6_final`` databases, the final netlists and the final DEF. The synthesised netlists differ only in the source paths that Yosys writes into them, the SPEF files only in their date line, and the GDS files only in their time stamps (KLayout's layout comparison finds no difference in either level).

.. code-block:: text

   SIGNOFF PASS tia_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tia_channel-shift: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tia_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS tia_top-shift: 32 passed; not applicable: frozen, rebuilt

Of the 103 figures of each partition report and the 121 of each top report, only the RTL simulation's run time differs from release_101's. The own checks give the same lines, with the same two misses (flat test-mode hold -0.004 ns at the fast corner, flat skew 0.7405 ns).

Release 1.1
-----------

``make release-1.1`` first ran the top's flow again from synthesis, although nothing had changed. The top's flow variables listed the files of its results folder, and that list grew once the top's final GDS was written, so the synthesis digest changed after ``make signoff``. The same cause restarted the top's flow when ``make top-picture`` was run by hand in release_101. The rerun gave the same top databases again, byte for byte. Commit 01547f1 leaves that list out of the top's variables, as the partition's variables already did, and a scratch run showed the synthesis digest unchanged once the final files appear. No full build has run with that commit.

The stage then gave the same plan and the same lines as release_11, and its databases equal release_11's byte for byte (``6_1_fill``, ``6_final``, the netlist, the DEF, the plan and the change list):

.. code-block:: text

   eco plan: 88 endpoints changed, 4 new, 0 removed; 2 flops added, 0 removed; 309 cells in the new cones
   functional eco: 228 cells removed that drove nothing: ...
   functional eco: 600 nets routed again
   functional eco: 314 fill cells in 165 touched tiles

The top's rerun took 28 minutes, the stage to the final GDS 7 and the two sign-off runs with the own checks 32. Sign-off passes in both workloads, with the ``record`` check comparing the main figures with release 1.1's rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
         note: placement: frozen.except allows 228 changes
         note: clock_tree: frozen.except allows 2 changes
   PASS  goals        6 of 6 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS tia_top_eco: 33 passed; not applicable: rebuilt
   SIGNOFF PASS tia_top_eco-shift: 33 passed; not applicable: rebuilt

Of the 126 figures of each report only the RTL simulation's run time differs from release_11's. The own checks on the stage's database give release_11's lines, with the skew miss (0.7377 ns) and flat test-mode hold +0.024 ns.

``make handoff-1.1`` then built release 1.1's views and passed both of its checks:

.. code-block:: text

   PASS handoff_check: 12 combinations of level, mode and corner, setup and hold within 0.010 ns and the same constraints but for the reference pins
   PASS compare_views: 422 ports and clocks within 0.010 ns

What this run does not show
---------------------------

- It ran on commit abe79d4. The later commits add ``make eco-bench-fault`` and the digest fix, which change no input of either release's flow or sign-off; the digest fix changes only which stages run again in a folder that already holds a build.
- The ``--release`` runs of release 1.0.1 were not repeated; they passed on the same databases in release_101.
