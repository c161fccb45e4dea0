top_floorplan_1: tia_top floorplan
==================================

The top's floorplan made once from the abstract of the placed partition (``make top-floorplan``), to check that the generated script puts the four partitions, the channels and the pins where the floorplan plan wants them. Nothing was placed.

- The die is 5,730.72 x 1,149.12 um (5:1), with the partitions at x = 39.84, 1,462.56, 2,885.28 and 4,308.00 um and y = 279.72 um.
- The channels are 39.84 um, the widest on the site grid under 40 um. The partitions' north edges lie 3.78 um from the die edge, and the south strip is 275.9 um tall.
- The TDC pins sit directly above the partition ports (``tdc1_code[0]`` at 1,462.56 + 1,264.32 = 2,726.88 um). Each partition's scan pins are under it, the host, interrupt and test pins at the centre of the south edge, and ``clk_meas`` at the southwest corner.

.. image:: img/top_floorplan.png
   :width: 600

The top synthesized here (3,577 cells, 772 flops) had the four boundary register sets merged by flat synthesis. Keeping ``tia_boundary`` apart gives 3,899 cells and 1,079 flops, which the next top run uses.
