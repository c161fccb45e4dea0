Runs
====

One row for each run that decided something. Slack is in ns at the slow corner unless noted, with ideal clocks before the clock tree. Area is standard-cell area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS (slow / fast)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - `channel_place_1`_
     - 7c76c79
     - ``tia_channel``
     - global placement
     - +0.894
     - 0.000
     - -0.364 / -0.145
     - not routed
     - not routed
     - 20,693
     - 338,300
   * - `top_floorplan_1`_
     - 7c76c79
     - ``tia_top``
     - floorplan, with the placed partition's abstract
     - not timed
     - 
     - 
     - 
     - 
     - 3,577
     - 61,700

.. _channel_place_1: channel_place_1.rst
.. _top_floorplan_1: top_floorplan_1.rst
