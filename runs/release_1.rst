release_1: release 1.0
=======================

Release 1.0 is the build of closure_3, on commit ae6bbef, in the build folder that a clean checkout started empty for closure_1 (see closure_3 for the starts). After ``make signoff`` with ``SIGNOFF_ARGS=--record`` had written the four rows of figures to ``runs/signoff.csv`` and emptied the pending list, the release bars ran on each level in both workloads, each into a folder of its own, and then the hand-off:

.. code-block:: text

   make -k -j 2 release-channel release-channel-shift SIGNOFF_THREADS=4
   make -k -j 2 release-top release-top-shift SIGNOFF_THREADS=7 && make handoff

``make release`` runs the same four targets and then ``make handoff``. The partition's release runs went beside the top's recorded runs; the top's followed once those had passed.

Release runs
------------

.. code-block:: text

   SIGNOFF PASS tia_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tia_channel-shift: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tia_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS tia_top-shift: 32 passed; not applicable: frozen, rebuilt

Against the recorded runs, the release adds the ``record`` check (the run's main figures within 2% of ``runs/signoff.csv``), which passes at both levels; every other check is the same as in the recorded runs and passes again. The top's two runs took 24.6 minutes side by side on 7 threads each.

Hand-off
--------

``make handoff`` took 8.3 minutes and wrote the views that ``doc/integration.rst`` lists into ``build/handoff``. Its check times each stand-alone SDC with the final netlist and SPEF in OpenSTA against the project's own constraints on the same netlist (``runs/release_1_handoff_check.txt``):

.. code-block:: text

   tia_top      func     slow            0.3120          0.3131   +0.0011          0.2455          0.2455   +0.0000
   tia_top      shift    fast            7.5681          7.5681   +0.0000          0.0313          0.0313   +0.0000
   PASS handoff_check: 12 combinations of level, mode and corner, setup and hold within 0.010 ns and the same constraints but for the reference pins

IR drop
-------

The worst static drop on each rail at the workload's power, from the recorded sign-off runs of closure_3 (``runs/release_1_ir.csv``, written by ``make handoff``):

.. list-table::
   :header-rows: 1

   * - level, workload
     - power (mW)
     - VDD drop
     - VSS drop
   * - ``tia_channel``, functional peak
     - 48.9
     - 1.613 mV, 0.134%
     - 1.319 mV, 0.110%
   * - ``tia_channel``, shift
     - 11.1
     - 0.468 mV, 0.039%
     - 0.436 mV, 0.036%
   * - ``tia_top``, functional peak
     - 208
     - 3.307 mV, 0.276%
     - 2.811 mV, 0.234%
   * - ``tia_top``, shift
     - 49
     - 0.560 mV, 0.047%
     - 0.642 mV, 0.053%

The top's drop maps, VDD above VSS, scaled to each workload's worst drop:

.. image:: img/release_1_top_ir_func.png
   :width: 500

.. image:: img/release_1_top_ir_shift.png
   :width: 500

What the release leaves open
----------------------------

Nothing stands in the pending list. The open items of the README remain: the build spans three starts, the flat skew has 24 ps to spare, ``hresetn`` is not pulsed in the test modes, the top's Liberty views carry the functional clocks only, the partition's views leave out its internal derates, and the switch of ``scan_en`` is not timed.
