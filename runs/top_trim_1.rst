top_trim_1: fill only near cells, and the top's DRC in 26 minutes
==================================================================

The DRC deck of top_route_5 did not end. In both whole runs the rule files extra0 and extra4 were still running after 206 minutes of CPU each, and extra1 took 2,317 s, against 535 s for the same file on the partition (channel_route_3).

Cause
-----

Sign-off checks the top with the partitions and SRAMs as black boxes: the GDS that the deck reads holds the top's own cells only. Of those, 385,054 were ``sg13g2_fill_2`` and 2,351 ``sg13g2_fill_1``, against about 5,000 logic, clock and diode cells. The kit's fill cells are not empty. Each carries a poly stripe, the diffusion ties along both rails with their contacts, N-well and pSD, so the empty south strip and the channels held most of the shapes that the latch-up and front-end rules work through, flat and on one thread.

Fix
---

A step after the flow's fill (``flow/tia_top/trim_fill.tcl``, in the ``5_route.odb`` recipe) keeps fill only in tiles that hold a cell. A tile is 9.6 um wide and spans both rows of a pair that shares the VDD rail, so the N-well of every kept run ends in one straight edge over both rows, and tiles meet only across a VSS rail, where the wells of the two pairs lie 3.5 um apart. The kit's cells carry their own ties and need no taps, and the flow's Metal1 rails run the full row without the fill.

On top_route_5's routed database the step removed 357,615 fill cells and kept 29,790 in 3,374 tiles. The final stages and the GDS were made again from it, and sign-off ran ``layout``, ``routing`` and ``drc`` on the result.

Result
------

.. code-block:: text

   trim_fill: 357615 fill cells removed, 29790 kept in 3374 tiles
   PASS  placement    3 of 3 items passed, 15 s
   PASS  routing      6 of 6 items passed, 223 s
   PASS  ir           2 of 2 items passed, 308 s
   Rule LU.c: 0 error(s)
   Rule LU.c1: 0 error(s)
   FAIL  drc          3 of 4 items passed, 1569 s
           fail pending/*: nothing fails under the pending row tia_top:drc: remove the row

The one failing item was the pending row, which has since been removed. No rule file reported a marker.

.. list-table::
   :header-rows: 1

   * - rule file
     - top_route_5 (s)
     - top_trim_1 (s)
     - markers
   * - front
     - about 480
     - 186
     - 0
   * - back
     - about 360
     - 201
     - 0
   * - wells
     - about 720
     - 161
     - 0
   * - extra0
     - not ended after 12,360
     - 1,022
     - 0
   * - extra1
     - 2,317
     - 477
     - 0
   * - extra2
     - about 1,260
     - 390
     - 0
   * - extra3
     - about 720
     - 326
     - 0
   * - extra4
     - not ended after 12,360
     - 630
     - 0
   * - extra5
     - about 360
     - 281
     - 0

The top_route_5 times other than extra1 are read from the files' dates, with two decks sharing the machine, and are approximate. The top_trim_1 times are the deck's own, with four rule files at a time beside other work. Timing, LVS and the rest were not run on this database, since the trimmed step goes into the next full build.
