Tabor-TIA integration notes
===========================

``tia_top`` is a hard block of 5,730.72 x 1,149.12 um. The four channel partitions (``u_channel0`` to ``u_channel3``) stand in a row along its north edge, under the front end's TDCs, and the top's own logic fills a 257 um strip along the south edge. Signals route on Metal2 to TopMetal1, and the supply grid uses TopMetal1 and TopMetal2. The measurement clock enters at the southwest corner, beside the front end's clock driver.

Every figure below names the run that made it. The current release is release 1.2.4, the clean build of commit 5512742 (release_124). Its partition's layout is release 1.2.2's, byte for byte, so the partition's figures of release_122 are release 1.2.4's as well. Figures that release_124's run record does not give were read from rebuild_124, a second build of the same commit from an empty build folder, whose layouts gave every figure that the two runs share, to the picosecond. A figure that names any other run was measured on an earlier layout and has not been measured again.

The outline, the pins, their order and the routing layers of both levels are those of release 1.1, and each release's run record compares its LEF views with those of the release before (release_124: equal to release 1.2.3's). The pin and supply tables come from top_route_5, whose outline and pins every later release keeps. Ports and registers are defined in the interface note, and the budgets behind these figures are derived in the specification.

Outline and views
-----------------

The outline was fixed at RTL freeze (specification, Outlines at RTL freeze). The figures below are those of the floorplan of top_route_5, which ``scripts/top_floorplan.py`` derives from the partition's size.

.. list-table::
   :header-rows: 1

   * - item
     - value (um)
   * - die
     - 5,730.72 x 1,149.12, origin at the lower left corner
   * - core
     - (4.80, 3.78) to (5,725.92, 1,145.34)
   * - partition die, each, orientation R0
     - 1,382.88 x 865.62
   * - partition origins, x
     - 39.84, 1,462.56, 2,885.28, 4,308.00, all at y = 260.82
   * - gaps at both ends and between partitions
     - 39.84
   * - south strip, core edge to partitions
     - 257.04

The block leaves the chip little routing room. TopMetal1 carries the top's wires and the north-south straps, the partitions use it for their own grid, and the TopMetal2 straps cover two thirds of the die. We expect the chip to route no signal across the block.

.. list-table::
   :header-rows: 1

   * - view
     - source
     - state
   * - layout
     - ``build/handoff/gds/tia_top.gds``: the top's GDS with the partition's layout merged in
     - release 1.2.4 (release_124)
   * - abstracts
     - ``build/handoff/lef/tia_top.lef`` and ``tia_channel.lef``
     - release 1.2.4 (release_124)
   * - timing models
     - ``build/handoff/lib/tia_top_{slow,typ,fast}.lib`` and ``tia_channel_{slow,typ,fast}.lib``, each written in a session with one corner loaded, setup and hold values with sign-off's derates, delay arcs nominal (see Timing views); the top's views carry the functional clocks only
     - release 1.2.4 (release_124)
   * - netlists
     - ``build/handoff/netlist/``: each level with and without its physical cells (fill, taps, diodes)
     - release 1.2.4 (release_124)
   * - parasitics
     - ``build/handoff/spef/``: each level at the maximum and minimum RC corners
     - release 1.2.4 (release_124)
   * - constraints
     - ``build/handoff/sdc/``: one stand-alone SDC for each mode of each level, port budgets as plain numbers; ``make handoff-check`` times each against the project's constraints on the same netlist (release_124)
     - release 1.2.4 (release_124)

``make handoff`` writes these views from the databases that ``make signoff`` made; none is committed. The project's own mode constraints take their port references from the ``at_mean_arrival`` procedure of the sign-off installation (``/opt/signoff/sdc.tcl``), and the top's test-mode constraints from ``at_top_mean_arrival`` (``constraints/tia_top/top_arrival.sdc``), which is built on the same installation. They can therefore be read only where that installation is present.

Timing views
~~~~~~~~~~~~

Each Liberty view is written by ``write_timing_model`` in a session with one corner loaded, and then corrected in the same session (``scripts/port_requirements.tcl``). The command leaves out ``set_timing_derate`` and on-chip variation, and its clock-to-output tables leave out the wire between the block's last cell and the pin. The partition's views are written from its final database by the flow (``make channel-views``), and the top's own sign-off and its flow from clock tree synthesis on read them. The top's views are written flat, from the top's final netlist with the partition's netlist under each of the four instances and each level's extraction of the corner, so that no path across a partition's edge is timed on the partition's view.

- Setup and hold values are measured again at every input with sign-off's derates: 5% early and late on cells and nets, on-chip variation, clock reconvergence pessimism removed. They count from the edge at the clock pin, with an ideal transition at the input. Without derates the same measurement must give at least the value that ``write_timing_model`` wrote, or the view is not written.
- Clock-to-output tables are nominal. Each is moved so that at 20 fF (the partition's at its first load, 1 fF) it reads the mean of the late and early delay measured with derates. The level above derates the block's delay arcs by its own 5%, and then gets what the block's cells and wires get flat. Where the earliest path to an output is shorter than the latest, the one table errs by half the difference each way.
- Check values are single numbers for an ideal input transition, so a chip that drives an input with a slow edge must allow for that itself.

The chip's timing must therefore derate the block's instance by 5% early and late on cell delays, as our sign-off derates the partitions, and must not derate its check arcs (``-cell_check``), which already carry the block's derates. Without the instance derate, every output of the block reads up to 5% early.

``make handoff-views-check`` compares the top's slow and fast views with flat timing of the final layout. It writes the flat figures with ``scripts/handoff/flat_ports.tcl``, from each level's final netlist and the partition's SPEF under every instance as ``make flat-timing`` reads them, with the derates of the project's environment constraints and 20 fF on every output. ``scripts/handoff/compare_views.py`` then prints a line for every port, clock and corner, with the view's delay arcs derated by 5% as the chip will derate them, and fails where the view is more lenient than the layout by over 10 ps, or where only one of them times a port. On release 1.2.4 it passed with 422 ports and clocks within 0.010 ns, the view at most 5.7 ps lenient, on the earliest delay of ``scan_out[32]`` at the slow corner (release_124). ``make handoff-views-check-fault`` writes the slow view again from the view constraints without their derates, and the comparison must fail on it; in run views_1 it failed in 140 of 210 ports and clocks, by up to 0.355 ns (setup of ``tdc3_valid``).

No Liberty view is written for the test modes. Their clocks are generated inside the block by the divider on ``clk_test``, and ``write_timing_model`` relates arcs only to clocks on ports: a trial model of the top in shift mode at the slow corner held two arcs, setup and hold of ``rst_meas_n`` on ``clk_test``, and none on the shift clocks. A view could only relate those paths to ``clk_test``, whose 10 ns period the chip's timer would then apply in place of the 40 ns shift phases. The test-mode views are therefore the stand-alone constraints with the netlists and parasitics. The chip's shift and capture timing must read ``tia_top_physical.v`` and ``tia_channel_physical.v``, the top's SPEF and the partition's SPEF under each of ``u_channel0`` to ``u_channel3`` at the corner's extreme, and time the block with ``tia_top_shift.sdc`` and ``tia_top_capture.sdc``.

Pins
----

The generated table below lists every signal pin. Buses are given as one row for each run of equal pitch.

.. include:: generated/top_pins.rst

- The TDC pins of partition K lie on the north edge directly above that partition's TDC ports, 22.68 um of wire from them.
- ``clk_meas`` and ``rst_meas_n`` lie at the southwest corner. The ``clk_meas`` pin drives a single ``sg13g2_buf_16``, the first stage of the hand-built trunk, about 130 um north of the pin.
- Each partition's scan pins lie under that partition. The host, interrupt and test pins form three groups near the middle of the south edge, from x = 2,725.92 to 3,004.00 um. Partition 2 starts at x = 2,885.28 um, so its scan pins fall among the ``hrdata`` pins, 0.80 um from the nearest of them.
- Every input is timed as driven by a ``sg13g2_buf_4``, and every output with a 20 fF load. A chip that drives or loads the pins differently must time them with its own values.

Regenerate the table from the final database with:

.. code-block:: text

   openroad -python -exit -threads 1 scripts/pin_table.py \
       build/flow/tia_top/results/ihp-sg13g2/tia_top/base/6_final.odb \
       --config signoff/tia_top.toml --run top_route_5 \
       --pins doc/generated/top_pins.rst --supply doc/generated/top_supply.rst

Supply
------

The block's supply pins are its TopMetal2 straps. They run east-west across the whole die, 19 for each rail. The top drops vias from them onto the partitions' TopMetal1 pins and onto 14 um TopMetal1 straps that run the full height in the two end gaps and the three channels. In the south strip, narrower TopMetal1 straps at a 60 um pitch feed the cell rails.

The chip's ring feeds six taps a rail, three on the north edge and three on the south. A tap sits where the northmost or southmost TopMetal2 strap of its rail crosses that rail's TopMetal1 strap in a channel. The IR sign-off takes these twelve points as ideal sources, all at the same voltage. ``scripts/pin_table.py`` reads the taps from the sign-off configuration and fails when a tap lies on no strap of its net.

.. include:: generated/top_supply.rst

Drop allowed to the ring
~~~~~~~~~~~~~~~~~~~~~~~~

The specification's limit is 2% of 1.2 V, 24.0 mV, on each rail at 1.25 times a workload's power. The drops of the partition and the top add, and both scale with the current. The ring's drop at the taps then adds to theirs. The ring may therefore drop what the block leaves of 24.0 mV at 1.25 times the power.

.. list-table::
   :header-rows: 1

   * - drop (mV) at the workload's power, typical corner
     - VDD, functional peak
     - VSS, functional peak
     - VDD, shift
     - VSS, shift
   * - partition, release_124
     - 1.383
     - 1.616
     - 0.401
     - 0.419
   * - top, release_124
     - 3.233
     - 2.848
     - 0.587
     - 0.658
   * - block, sum
     - 4.616
     - 4.464
     - 0.988
     - 1.077
   * - block at 1.25 times the power, rounded up
     - 5.77
     - 5.58
     - 1.24
     - 1.35
   * - left for the ring, 24.0 less the line above, rounded down
     - 18.2 (1.52%)
     - 18.4 (1.53%)
     - 22.7 (1.89%)
     - 22.6 (1.88%)

The drops are estimates, because the power behind them comes from the typical views only (see Corners and open items). The binding case is VDD in the functional peak. With the chip at 1.25 times the block's peak power, the ring must keep the VDD taps within 18.2 mV of 1.2 V and the VSS taps within 18.4 mV of ground (release_124). The sum takes each level's worst point, which lie in different places, so it errs on the safe side.

Note that the allowance comes from the measured drops, not from the budget. The specification shares the limit as 0.3% for the partition and 1.3% for the top at the workload's power, which is the whole 2% at 1.25 times. A level that grows up to its share leaves the ring nothing.

The functional peak draws 210.6 mW and the shift workload 50.2 mW at the typical corner (release_124, each partition with the power of its own run; ``runs/release_124_ir.csv``). At 1.2 V that is 175.5 mA and 41.8 mA on each rail, or 219 mA and 52 mA at 1.25 times. The split between the six taps is not reported. An even split gives 37 mA a tap in the functional peak at 1.25 times.

Clocks
------

``clk_meas`` runs at 117.6 MHz (8.503 ns), ``hclk`` at 50 MHz and ``clk_test`` at 100 MHz. ``clk_meas`` and ``hclk`` are asynchronous to each other, and ``clk_test`` runs only in the test modes.

Measurement clock
~~~~~~~~~~~~~~~~~

The front end's coarse counter is balanced to the insertion delay that ``clk_meas`` has in the block. Insertion and skew are measured flat by ``make clock-report``, across the top and all four partitions with their extracted parasitics scaled to each corner as sign-off scales them. The limits hold at the slow corner.

The block is built to 0.65 ns of derated flat skew, with the bands of the specification (Clock tree, Skew) inside each partition, between the partitions and for the top's leaves, which ``make tree-band`` checks; every sink lies inside its band (release_124). The front end's coarse counter must be balanced to the insertion below.

.. list-table::
   :header-rows: 1

   * - figure
     - slow, 1.08 V, 125 C (ns)
     - typical, 1.20 V, 25 C (ns)
     - fast, 1.32 V, -40 C (ns)
   * - insertion, latest arrival with the 5% late derate (limit 5.1 ns), release_124
     - 3.901
     - 2.509
     - 1.740
   * - skew, derated, common path pessimism removed (limit 0.7 ns, built to 0.65 ns), release_124
     - 0.444
     - 0.308
     - 0.248
   * - nominal arrivals at the registers and SRAM clock pins, rebuild_124
     - 3.534 to 3.715
     - 2.251 to 2.389
     - 1.525 to 1.657
   * - mean arrival, top's 393 own registers, rebuild_124
     - 3.642
     - 2.342
     - 1.621
   * - mean arrival, ``u_channel0`` to ``u_channel3``, rebuild_124
     - 3.613, 3.589, 3.590, 3.581
     - 2.307, 2.279, 2.277, 2.285
     - 1.581, 1.559, 1.557, 1.565

The counter should be balanced to the mean arrival, not to the latest one, because the TDC budgets below count from the mean. The four partitions' means lie 0.032 ns apart at the slow corner (rebuild_124), and each partition holds its TDC inputs to 0.15 ns before its own mean to cover that spread.

Fabric and test clocks
~~~~~~~~~~~~~~~~~~~~~~

The ``hclk`` reference of the functional budgets, the register nearest the mean ``clk_fab`` arrival, lies 0.690 and 0.293 ns after the pin at the slow and fast corners in flat timing (rebuild_124). ``clk_test`` feeds the two-flop divider that makes the four shift clocks (see Test). The top's sign-off, its flow and flat timing count the ``clk_shift0`` budgets from the top's register nearest the mean arrival over the top's own registers (Test-mode budgets), which the clock reaches 3.020 and 1.237 ns after the ``clk_test`` pin at the slow and fast corners, at ``u_boundary1/fail[1]`` and ``u_boundary1/reg_wdata[29]`` (flat timing, release_124 and rebuild_124). The typical corner is not timed flat. The insertion of ``clk_shift1`` to ``clk_shift3``, whose registers lie inside the partitions, is not reported.

Port budgets
------------

The constraints give the chip's share of each path crossing the block's edge. A budget counts from the mean clock arrival at the block's registers of that clock, at every corner, so the insertion delay inside the block enters none of them. The specification (Port budgets) gives the block's own share of each period.

.. list-table::
   :header-rows: 1

   * - pins
     - clock
     - maximum / minimum outside the block (ns)
     - counted from
   * - ``tdcK_valid``, ``tdcK_edge``, ``tdcK_code[7:0]``
     - ``clk_meas``
     - 3.4 / 0.0, inputs
     - mean ``clk_meas`` arrival
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``, ``hmastlock``, ``hwdata``, ``hready``, ``hresetn``
     - ``clk_fab`` (``hclk``)
     - 10.0 / 0.0, inputs
     - mean ``hclk`` arrival at the ``clk_fab`` registers
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``, ``irq``
     - ``clk_fab``
     - 10.0 / 0.0, outputs, each from a register
     - mean ``hclk`` arrival at the ``clk_fab`` registers
   * - ``scan_in``, ``scan_out``, ``scan_phase``
     - ``clk_meas``
     - 4.0 / 0.0, idle in functional mode
     - mean ``clk_meas`` arrival
   * - ``rst_meas_n``
     - none
     - at most 8.503 to the register that it reaches directly, which in functional mode is the first stage of ``u_scan_ctrl.u_meas_reset_sync``
     - the pin

The TDC input window follows from the first row. The front end may change a TDC pin only between 0.0 and 3.4 ns after the mean ``clk_meas`` arrival, so every code must be stable from 3.4 ns after one edge until the next edge, 5.1 ns later. Because the front end's counter is balanced to the same mean, its own clock edge is the reference. The mean's delay from the ``clk_meas`` pin at each corner is given under Measurement clock.

The host port is timed against ``hclk`` as it arrives at the block's ``clk_fab`` registers (Fabric and test clocks), so the fabric's timing to the block must include that delay. ``irq`` comes from a register on ``clk_fab`` and has the same 10 ns budget as the other outputs. Test-mode budgets are given under Test.

``hresetn`` is timed as a host input only, since it reaches no ``clk_meas`` register. It clears the bridge's handshake registers only together with ``rst_meas_n``, through ``u_handshake_reset_sync`` on ``hclk`` (Resets).

Every transfer to the block is carried to the ``clk_meas`` domain and back. The data phase takes 9 ``hclk`` cycles at a top register and 11 to 12 at a channel register in functional mode, and the fabric must allow for these wait states.

Resets
------

The block has two reset pins, one for each functional clock domain. Each may be asserted alone, and the interface note (Resets) gives the outcome of every transfer that a reset meets.

.. list-table::
   :header-rows: 1

   * - domain
     - pin
     - assertion
     - release
   * - ``clk_meas``: time base, sequencer, BIST controller, register bus, the bridge's ``clk_meas`` side, interrupt status and all four partitions
     - ``rst_meas_n``
     - the pin may fall at any time in functional mode, and the three-stage synchronizer ``u_scan_ctrl.u_meas_reset_sync`` puts the domain into reset at the second ``clk_meas`` rising edge after the fall, or the third inside the first edge's capture window; in the test modes the pin acts at once, as given under Test
     - through the same synchronizer, so the domain leaves reset at the third ``clk_meas`` rising edge after the pin rises, and the bridge takes requests from the thirteenth edge on
   * - ``clk_fab``: AHB slave, the bridge's ``hclk`` state and ``held_error``, and the ``irq`` register
     - ``hresetn``
     - asynchronous, at least one ``hclk`` cycle low
     - synchronous to ``hclk``, by the chip's fabric, because the block uses the pin directly and times it as a host input
   * - the bridge's handshake registers on ``hclk``: ``commit``, the request toggle and fields, the response and ready synchronizers
     - both
     - while ``hresetn`` and ``rst_meas_n`` are both low
     - through the two-flop synchronizer ``u_handshake_reset_sync`` on ``hclk``, at the second ``hclk`` rising edge after either pin rises

Neither reset alone clears a register that the other side of the bridge reads, apart from the ready flag, which ``rst_meas_n`` clears. In the test modes both synchronizers are bypassed and the pins act directly. The partitions have no reset pin of their own at the top. They take the synchronized ``rst_meas_n``.

Start-up
~~~~~~~~

1. Hold ``rst_meas_n`` and ``hresetn`` low, ``test_mode`` and ``scan_en`` low, and start ``clk_meas`` and ``hclk``. ``clk_test`` may run or stand still, because ``test_mode`` holds the divider.
2. Release ``hresetn`` synchronously to ``hclk``, and ``rst_meas_n`` at any time. Their order is free.
3. Transfers end with ERROR while the ``clk_meas`` domain is in reset, and a transfer whose address phase ends within 13 ``clk_meas`` periods (111 ns) after ``rst_meas_n`` rises may still do so. Reading ``ID`` (word 0x000, 0x5449_4101) until it answers OKAY shows that the domain is ready.
4. The SRAMs are not reset. Write ``CTRL.CLEAR`` and wait for ``IRQ_STATUS`` bit 2 (at most 520 ``clk_meas`` cycles) before the first acquisition.

One domain alone
~~~~~~~~~~~~~~~~

- ``rst_meas_n`` alone stops any acquisition or BIST, returns every ``clk_meas`` register and every partition register to its reset value, and keeps the SRAM contents. The host side keeps running and answers every transfer that it has not sent with ERROR until the domain is back. The domain enters reset two or three ``clk_meas`` edges after the pin falls and runs on until then. A transfer under way when the domain enters reset ends with OKAY and its own data if the register bus had answered it and one more ``clk_meas`` edge had passed, and otherwise with ERROR and no effect. A request sent just before or during the reset is refused and never carried out after the domain wakes. A channel table write changes its SRAM word at the edge at which its answer becomes final, so in functional mode it too ends with OKAY and the new word or with ERROR and the old one. This holds at any phase of the fall, because the domain's reset leaves its synchronizer at a clock edge.
- ``hresetn`` alone clears the AHB slave, the bridge's ``hclk`` state and the ``irq`` register, so ``irq`` is low while ``hresetn`` is low. It leaves the bridge's handshake registers and every ``clk_meas`` register, and an acquisition or BIST in progress goes on. A request that the bridge had sent before the fall is carried out whole and its response is dropped, and one not yet sent has no effect. The first transfer in the first cycle after ``hresetn`` rises is taken, and the bridge holds it in wait states until the dropped response has returned.
- Both resets low together also clear the handshake registers and return the bridge to its start state. The first transfer after them follows the rule for ``rst_meas_n``.

The bench's ``reset_meas`` and ``reset_fab`` tests apply each reset alone in mid-traffic and access the block in the first cycle after it ends, and ``reset_fab`` applies ``hresetn`` alone in capture mode as well (test plan). Both pass on the RTL and in sign-off's gate simulation of the synthesised and final netlists (release_124). ``make reset-crossing`` runs the cases of the design review's findings E2 and E3 on the RTL, with a model of the ``clk_meas`` capture window for E2, and the table write run ``TABLE`` (test plan).

Test
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - functional
     - 0
     - 0
     - ``clk_meas`` and ``hclk``
   * - shift
     - 1
     - 1
     - partition K on ``clk_shiftK``, the top's flops of both domains on ``clk_shift0``
   * - capture
     - 1
     - 0
     - as in shift

The divider on ``clk_test`` makes four 25 MHz shift clocks. ``clk_shiftK`` rises 10K ns after ``clk_shift0``, so every rising edge of ``clk_test`` raises exactly one shift clock, in the order 0, 1, 2, 3. The tester sees the shift clocks only through ``scan_phase``, which toggles at every rising edge of ``clk_shift0``. In both test modes the reset synchronizers are bypassed, so ``rst_meas_n`` clears the ``clk_meas`` registers directly and also holds the divider, and both resets low together clear the bridge's handshake registers directly. Both halves of the bridge then run on ``clk_shift0``, and the tester times the resets against it (Resets in the test modes).

Entry and shift
~~~~~~~~~~~~~~~

1. With ``rst_meas_n`` and ``hresetn`` low, set ``test_mode`` to 1. The clock muxes switch without glitch protection, so ``test_mode`` must change only while both resets are low. Set ``scan_en`` to 1.
2. Run ``clk_test``, and release ``hresetn`` and ``rst_meas_n``. Once the shift clocks run, ``hresetn`` may change only 0 to 16 ns after a rising edge of ``clk_shift0``, so it is simplest to release it first, while ``rst_meas_n`` still holds the divider. ``clk_shift0`` first rises at the third ``clk_test`` rising edge after ``test_mode`` and ``rst_meas_n`` are both high, and ``scan_phase`` toggles with it. Hold ``hresetn`` high for as long as the chains shift.
3. Shift as many cycles of 40 ns as the longest chain holds (Chains; 361 in release 1.2.4) to load every chain. In each cycle, change the ``scan_in`` pins of group K between 3.2 and 16 ns after the ``clk_test`` rising edge that raises ``clk_shiftK``, and strobe its ``scan_out`` pins between 27.2 and 40 ns after that edge.
4. After the load, and before the AHB port is used, lower ``hresetn`` and ``rst_meas_n`` together at least once, timed as given under Resets in the test modes, because the load leaves the slave and the bridge's handshake registers in any state.

The scan budgets count from references that lie at most 3.02 ns after the ``clk_test`` edge that raises their clock, at the slow corner (the ``clk_shift0`` reference, flat timing, release_124), and the 3.2 ns and 27.2 ns of step 3 allow for that. The references of ``clk_shift1`` to ``clk_shift3``, their edges at the divider, are taken as earlier than the ``clk_shift0`` reference and are not reported. Group K holds partition K's chains, and group 0 also holds the top's chains 32 to 34.

Capture
~~~~~~~

Lower ``scan_en`` for exactly one shift cycle, so that each group takes one capture edge with ``scan_en`` low, in the order ``clk_shift0`` to ``clk_shift3``. Change ``scan_en`` in the 10 ns between a ``clk_shift3`` edge and the next ``clk_shift0`` edge, from 0.17 to 8.1 ns after the ``clk_test`` edge that raises ``clk_shift3``, the window common to the three corners below, less the tester's own edge placement. Then raise ``scan_en`` again and shift the result out while the next pattern shifts in.

The change has to reach group 0 before its edge 10 ns later, and must not reach group 3 before its last shift edge, which the same ``clk_test`` edge raises. ``make scan-en-window`` times this on the flat chip at each corner, with the change counted from the ``clk_test`` edge that raises ``clk_shift3``. It counts the library setup and hold of every scan enable (the ``SCE`` pins of the scan flops and clock gates), each clock's latency from the ``clk_test`` pin, the 5% derates, and the capture constraints' uncertainty of 1.2 ns for setup and 0.05 ns for hold. The tester's own edge placement is not counted, so it must fit inside the window. The arrivals count from the change at the ``scan_en`` pin (rebuild_124), the windows are release_124's:

.. list-table::
   :header-rows: 1

   * - ``scan_en`` arrival, earliest to latest (ns)
     - slow
     - typical
     - fast
   * - group 0, the top's flops and partition 0
     - 0.272 to 3.226
     - 0.171 to 2.055
     - 0.113 to 1.360
   * - group 1
     - 2.839 to 4.739
     - 1.756 to 2.962
     - 1.143 to 1.901
   * - group 2
     - 2.418 to 4.260
     - 1.465 to 2.634
     - 0.940 to 1.672
   * - group 3
     - 3.427 to 5.507
     - 2.060 to 3.393
     - 1.321 to 2.145
   * - partition alone, from its ``scan_en`` port
     - 0.706 to 2.212
     - 0.427 to 1.361
     - 0.271 to 0.861
   * - window for the change after the ``clk_test`` edge
     - 0.065 to 8.107
     - 0.135 to 8.349
     - 0.170 to 8.504

The window is open at every corner with the nominal 10 ns ``clk_test`` cycle. At every corner its end is group 0's setup at ``u_bridge_fab.request_wdata[11]``, and its start group 3's hold, at ``u_channel3/u_regs.request_addr[8]`` at the slow and typical corners and ``u_channel3/u_dpll.product_p_high[14]`` at the fast corner: a change at the ``clk_test`` edge itself reaches those scan enables up to 0.170 ns inside their hold after group 3's last shift edge. The flows give ``scan_en`` a budget of its own (specification, Port budgets), and the distribution takes at most 5.507 ns (rebuild_124).

In capture the SRAMs are held off, and the flops behind each SRAM's ``DOUT`` take an unknown value, so patterns must mask those bits. The ``tdcK_*`` pins of partition K are taken at ``clk_shiftK``.

Resets in the test modes
~~~~~~~~~~~~~~~~~~~~~~~~

In the test modes both halves of the bridge run on ``clk_shift0``, and the tester keeps to these rules (interface note, Resets):

- ``hresetn`` changes 0 to 16 ns after a rising edge of ``clk_shift0``, the window that the test-mode constraints time for every host input.
- ``rst_meas_n`` falls 32 to 38 ns after a rising edge of ``clk_shift0``, between the ``clk_shift3`` edge and the next ``clk_shift0`` edge, while both flops of the divider are low. The fall clears the divider at once, and at another phase it could cut a shift clock's edge short and clock only some of the ``hclk`` side's flops. Its rise needs no phase, because the shift clocks stand still while it is low, and the release must reach every register within 20 ns (Test-mode budgets).
- Both resets are low together for at least one ``clk_shift0`` cycle.

After ``rst_meas_n`` rises, a transfer whose address phase ends at one of the first ten ``clk_shift0`` edges ends with ERROR, and from the eleventh edge on transfers complete, in 13 ``clk_shift0`` cycles at a top register, 18 at a register of partitions 1 to 3 and 19 at partition 0. The test modes are left by lowering both resets as above and setting ``test_mode`` to 0 while both are low, which also meets step 4 of Entry and shift.

Chains
~~~~~~

The table below is generated by ``scripts/chain_table.py`` from the final database of release 1.2.4 (release_124) and from the log of ``make check-chains``. It fails unless that log holds a passing chip verdict and one length for every chain of the database. Each chain's shift clock is traced in the database from its first flop, or from its partition's clock pin, back to the divider.

.. include:: generated/scan_chains.rst

Regenerate it with:

.. code-block:: text

   make check-chains
   openroad -python -exit -threads 1 scripts/chain_table.py \
       build/flow/tia_top/results/ihp-sg13g2/tia_top/base/6_final.odb \
       --check-log build/checks/check_chains.log --run release_124 --output doc/generated/scan_chains.rst

The scan shift simulation passes 489 random bits through all 35 chains of the final netlists on the staggered clocks (rebuild_124). It drives and samples every chain at one instant in each cycle, without cell delays, so it shows the order of the stitching, not the tester's timing.

Test-mode budgets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - pins
     - clock
     - maximum / minimum (ns)
     - counted from
   * - ``scan_in[8K+7:8K]``, ``scan_out[8K+7:8K]``, ``tdcK_*``
     - ``clk_shiftK``
     - 16.0 / 0.0
     - for K = 0 the mean ``clk_shift0`` arrival at the top's own registers, for K = 1 to 3 the clock's edge at its source in the divider
   * - every other pin, with ``scan_in[34:32]``, ``scan_out[34:32]``, ``scan_phase`` and the host port (``hresetn`` included)
     - ``clk_shift0``
     - 16.0 / 0.0
     - mean ``clk_shift0`` arrival at the top's own registers, the partitions' registers left out
   * - ``scan_en``, in capture
     - each ``clk_shiftK`` in turn, for group K only
     - 16.0 / 0.0
     - as for the pins of group K
   * - ``rst_meas_n``
     - none
     - at most 20.0 to every register
     - the pin, which falls 32 to 38 ns after a rising ``clk_shift0`` edge and rises while the divider holds the shift clocks

The top's sign-off sees the partitions as macros, so its reference is the mean over the top's own registers, and the top's flow and flat timing take the same one (specification, Port budgets). Each reference is the top's register nearest that mean, and flat timing fails where a test-mode budget counts from another. ``clk_shift1`` to ``clk_shift3`` reach no register of the top, so the pins of partitions 1 to 3 count from their clock's edge at its source.

The top adds about 1.3 ns of hold delay on the scan and TDC pins of partitions 1 to 3, because their minimum counts from the clock's source. ``scan_en`` has no such delay.

Memory BIST
-----------

``BIST_CTRL.START`` runs March C- on all twelve SRAMs at once, first on port A and then on port B, over addresses 0 to 511. The 256-word SRAMs take part at addresses 0 to 255 only. BIST runs in functional mode on ``clk_meas``.

1. The sequencer must be idle (``STATUS`` bits 2:0 are 0). Set ``IRQ_ENABLE`` bit 1 if the interrupt is wanted.
2. Write 1 to ``BIST_CTRL``. The write ends with ERROR while the sequencer is not idle or BIST runs.
3. Wait 10,261 ``clk_meas`` cycles (87.3 us at 117.6 MHz), or for ``BIST_STATUS`` bit 1, or for ``irq``.
4. Read ``BIST_STATUS``. A pass reads 0x0000_0002. Clear ``IRQ_STATUS`` bit 1 by writing 1 to it.

The cycle count is 2 ports x 512 addresses x 10 operations, plus one clear cycle, one enable and one disable cycle around each port's turn, and 16 cycles for the last read to settle. While BIST runs, host access to an SRAM or a calibration table ends with ERROR, and so do ``CTRL.ARM`` and ``CTRL.CLEAR``. The test overwrites every table, which reads 0 after a passing run. A ``rst_meas_n`` during BIST stops it, clears ``BIST_STATUS`` and leaves the SRAMs as the March left them.

.. list-table::
   :header-rows: 1

   * - register
     - word (byte offset)
     - fields
   * - ``BIST_CTRL``
     - 0x00B (0x02C)
     - bit 0 ``START``, write 1 to act
   * - ``BIST_STATUS``
     - 0x00C (0x030)
     - bit 0 running, bit 1 done, bit 2 any fail, bit 16 + 3K + M the fail flag of channel K and memory M (0 histogram, 1 sums, 2 counts)
   * - ``IRQ_STATUS``
     - 0x003 (0x00C)
     - bit 1 BIST done, write 1 to clear
   * - ``IRQ_ENABLE``
     - 0x004 (0x010)
     - bit 1 enables the BIST interrupt

The bench's ``bist`` test measures 10,262 cycles from the end of its write to ``irq``, one cycle more than the controller's own count. It passes on the RTL and in sign-off's gate simulation of both levels' final netlists, on all twelve SRAMs (release_124). The simulation uses the kit's behavioural SRAM model, which has no faults, so a pass shows that the controller, the collars and the compare path work, not that any silicon passes.

Corners and open items
----------------------

.. list-table::
   :header-rows: 1

   * - what
     - slow, 1.08 V, 125 C
     - typical, 1.20 V, 25 C
     - fast, 1.32 V, -40 C
     - run
   * - setup and hold of the top, worst of the modes (ns)
     - +0.099 / +0.240
     - +1.702 / +0.134
     - +2.566 / +0.050
     - release_124; typical hold rebuild_124
   * - setup and hold of the partition, worst of the modes (ns)
     - +0.209 / +0.137
     - +1.921 / +0.081
     - +2.341 / +0.015
     - release_124; typical release_122, the same partition layout
   * - flat setup and hold, func (ns)
     - +0.193 / +0.141
     - not run
     - +2.607 / +0.017
     - release_124
   * - flat setup and hold, shift (ns)
     - +5.151 / +0.240
     - not run
     - +7.421 / +0.018
     - release_124; slow hold rebuild_124
   * - flat setup and hold, capture with ``scan_en`` timed (ns)
     - +5.151 / +0.240
     - not run
     - +7.421 / +0.018
     - rebuild_124
   * - flat ``clk_meas`` insertion and skew (ns)
     - 3.901 / 0.444
     - 2.509 / 0.308
     - 1.740 / 0.248
     - release_124
   * - power and static IR drop
     - not run
     - 210.6 mW, 0.269% VDD, 0.237% VSS
     - not run
     - release_124

The SRAMs are timed by the kit's Liberty view of each corner, in the partition's sign-off, in the partition's Liberty views for the top and in the flat runs. Their fast view is characterised at -55 C, the cells' at -40 C. Power and IR use the typical views only, and the SRAMs' share of the power comes from the kit's typical Liberty, so both are estimates. No power run has been made at 125 C, where leakage is higher.

What was not checked, or rests on an estimate:

- The top's sign-off times the partitions by their Liberty views, which carry the partition's derates (see Timing views). Their check values are single numbers for an ideal input transition, and a clock-to-output table errs by half the difference where an output's earliest and latest paths differ. Paths that cross a partition's edge are timed exactly only by ``make flat-timing``, at the slow and fast corners. The comparison of views with flat timing covers the top's views, not the partition's.
- The RC corners rest on a nominal extraction deck, scaled by 1.12 and 0.88 for maximum and minimum.
- The capture constraints time ``scan_en`` against each group's own phase with the 16 ns budget of the test pins, and the flows give it a budget of its own. The capture window is timed flat by ``make scan-en-window`` (Capture). The shift, capture and shift simulation of the final netlists (``make scan-capture-sim``) compares every scanned flop with the netlist before scan insertion (test plan, Scan capture on the final netlists), but it has no cell delays and applies one random state a run.
- LVS of the top treats the partition as a black box, which its own run passed. Antenna checks at the top skip the partition's inputs, because its LEF gives no gate area.
- Equivalence was checked with ``scan_en`` at 0 only, and the ``scan_out`` pins were not compared.
- The IR analysis takes the twelve taps as ideal sources at one voltage. Taps that the ring feeds at different voltages shift the current between them.
- The power comes from activity without cell delays, so glitch power is left out.
- No Liberty view is written for the test modes, because their clocks are generated inside the block and ``write_timing_model`` relates arcs only to clocks on ports (Timing views). The chip times shift and capture from the stand-alone constraints with the netlists and parasitics.
- The ``clk_meas`` domain's reset leaves its synchronizer at a clock edge, so a table write, a command and its answer are decided at one edge. That every SRAM enable and every top register without reset sees the reset at one edge is timed by ``make reset-assert`` on the flat final layout (release_124). The check leaves out the SRAMs' address and data pins, the partitions' pipeline registers without reset and the data of ``response_rdata`` and ``response_error``, on the arguments given in the specification (Host bridge across the two resets), and no gate-level simulation with the layout's delays was run. In the test modes partition N writes 10N ns after the answer is final, and only the tester's rule for the fall (32 to 38 ns after a ``clk_shift0`` edge) keeps a fall out of that gap (design review, T2).
- The fixes of F1 and F4 (design review) rest on argument and rules of use, not on simulation. That ``hresetn`` can leave only ``commit`` metastable, with a cycle to settle before the request toggle flips, is argued in the specification (Host bridge across the two resets). That a fall of ``rst_meas_n`` cuts no shift-clock edge rests on the test-mode rule (Resets in the test modes). Zero-delay simulation shows neither a metastable flop nor a runt edge, and no gate-level or timing simulation of the reset crossings was run.
- The top's mutant that holds ``handshake_clear_n`` at 1, so that the handshake registers are never cleared, survives the bench. After any reset of the ``clk_meas`` side the wake realigns the toggles, so the clearing matters only for flops that a clock mux switch or a runt edge leaves metastable or partly clocked, which zero-delay simulation does not produce (test plan, Scan load and both resets).
- The stricter antenna deck (``make antenna-strict``, a report) marks no shape on the top's GDS with the partitions' layout in it (release_124). Sign-off's antenna check and the kit's deck pass.
- The balance of the partitions' clock muxes is mended by the top's hold stage on the extraction before its own route. In release 1.2.4 the four mux inputs arrived at 1.904 to 1.927 ns on the extraction before that route, so no buffer was added, and at 1.890 to 1.918 ns after it (release_124). A route can move them by some picoseconds after the mend; the flat band check judges the result.
