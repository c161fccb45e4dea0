Tabor-TIA design review
=======================

The plan was reviewed against the requirements by reading only. Each finding below was shown with a concrete failing case, and the plan was then fixed. R1 to R7 come from the review of the first plan, and S1 to S3 from a second review of the revised plan. E1 to E5 come from the review of release 1.1's change to the bridge, which saw only the requirements, the interface note and the proposed fix with the two halves of the bridge. The status column gives the state at the commit named in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - With the IR limit split evenly between the levels, the top cannot close. The TopMetal1 strap in the channel beside partition 0 alone drops about 0.9% before any other term of the top.
     - high
     - 0.3% in the partition and 1.3% in the top at the workload's power. TopMetal1 also runs north-south across the whole south strip.
     - signoff ``ir``, both workloads, both levels
     - partition 0.134% functional peak and 0.039% shift, top 0.28% functional peak and 0.05% shift (closure_3)
   * - R2
     - With the test signals registered at the partition boundary, a partition's scan enable follows chain data. A top flop on ``clk_shift0`` at the head of a partition 1 chain makes that chain one stage short.
     - high
     - Only the functional buses are registered at the boundary. Test signals pass from pin to port through buffers, and no top flop sits in a partition's chain.
     - ``scripts/scan_shift_sim``, ``scripts/check_chains``
     - scan shift simulation passes through all 35 chains, and the chain check passes, one shift clock a chain (release_101)
   * - R3
     - With ``hresetn`` released through a synchronizer, a write in the first cycle after release is ignored and still answered OKAY.
     - high
     - ``tia_ahb_slave`` uses ``hresetn`` directly, timed as an AHB input. Only the bridge's ``clk_meas`` side synchronizes it.
     - bench ``reset_fab`` and ``reset_meas``, signoff ``slack``
     - bench runs pass (commit b6026fa)
   * - R4
     - March C- on both ports at once writes one word from both ports in one cycle, and a dead port B write path passes because port A's writes land.
     - medium
     - March C- on port A with port B disabled, then on port B with port A disabled.
     - bench ``bist`` on the final netlist, with ``tests/faults/bist_port_b_write.patch``
     - bench ``bist`` passes in gate simulation of both levels' final netlists (release_101); the planted fault, a ``[[fault]]`` of the top's configuration, fails it
   * - R5
     - In test modes scanned flops drive ``BIST_EN`` and ``BIST_MEN``, so the SRAMs read and write at random. BIST started during acquisition drops updates, and a host SRAM write during BIST is dropped but answered OKAY.
     - medium
     - The wrapper holds the SRAM enables low in test modes. BIST and acquisition exclude each other, and host SRAM access during BIST ends with ERROR.
     - bench ``conflicts`` and ``bist``, signoff ``ir`` in the shift workload
     - bench runs pass; partition IR in the shift workload 0.039% (channel_route_3)
   * - R6
     - TDC inputs registered in the south strip send 40 nets down the channels and back, about 100 mm of wire in channels that the power grid needs.
     - medium
     - The TDC pins abut the partition's north ports, and its port register takes the 3.4 ns budget.
     - signoff ``slack``, ``scripts/check_floorplan.py``
     - pin sides pass at placement (channel_place_1); the TDC pins sit 23 um above the ports (top_route_5)
   * - R7
     - The skew budget was nominal. The 5% derates on about 2.75 ns of unshared latency add 0.28 ns, 0.98 ns in all against 0.7 ns.
     - medium
     - Skew is judged with the derates and with common path pessimism removed, and the nominal spread is held to 0.4 ns.
     - ``scripts/clock_report``, signoff ``clocks``
     - flat skew 0.741 ns derated, 0.484 ns nominal at the slow corner, over the 0.7 ns limit (release_101; 0.676 ns in closure_3); listed in ``signoff/pending``. Both ends are single sinks that the tree builder left apart from their branches (skew_1)
   * - S1
     - The tester cannot know the phase of the divided shift clocks. After some power-ups ``scan_in`` changes at the real ``clk_shift0`` edge.
     - high
     - The counter is held in its start state while ``test_mode`` is low, and a new output ``scan_phase`` toggles at every ``clk_shift0`` rising edge.
     - bench ``scan_shift``
     - bench ``scan_shift`` passes
   * - S2
     - TDC inputs were said to miss hold by the clock latency outside the partition, with no room to repair it in the top.
     - medium
     - None needed, by reading. The 0.0 ns minimum counts from the mean clock arrival at the port registers, not from the ``clk_meas`` pin.
     - signoff ``slack`` on the partition, flat timing at the top
     - the partition holds its TDC inputs 0.15 ns before its own mean, and flat functional hold passes with +0.036 ns at the fast corner (release_101)
   * - S3
     - After ``hresetn`` alone, an old register-bus response could answer the first new access.
     - high
     - The bridge's ``clk_meas`` side finishes an access it has issued and discards its response before it starts another.
     - bench ``reset_fab``
     - bench ``reset_fab`` passes
   * - E1
     - With the fix as first proposed, a transfer that arrives before the ``hclk`` side has settled, while ``response_sync`` still shows the stale toggle that ``hresetn`` is about to drop, went to HOLD without loading the request fields. A one-cycle pulse in a test mode with both toggles at 1 and an address phase four edges later then issued the reset value of the fields, a read of ID, so a read returned ``0x5449_4101`` with OKAY and a write had no effect.
     - high
     - The request fields load on ``state == IDLE && start && (matched || !settled)``. Before settling an unmatched toggle is only the state that the ``clk_meas`` side is about to drop, so no toggle that it can still accept is outstanding.
     - bench ``reset_fab_test`` (gaps of 0 to 6 cycles after release, bus idle with both toggle levels)
     - ``reset_fab_test`` fails on the fix without this change (45 errors, the ID word with OKAY and writes without effect) and passes with it, seeds 1 to 3
   * - E2
     - ``hresetn`` resets ``request_write``, ``request_address`` and ``request_wdata`` asynchronously, while the ``clk_meas`` side takes them into ``host_*`` on ``accept`` without a synchronizer. In functional mode ``hresetn`` can fall inside the capture window of the ``clk_meas`` edge that accepts a write, so some address and data bits are taken reset and the others not, and a partial write lands at another address. The note allows only a whole write or none.
     - high
     - Not fixed in this ECO. The fix moves the request toggle and fields off ``hresetn`` (reset with ``rst_meas_n``, released in the ``hclk`` domain) and holds the ``hclk`` side after ``hresetn`` until the outstanding response returns, which removes the ``clk_meas`` side's drop. That changes the reset scheme of both halves and adds a reset crossing, and gets its own review.
     - ``make known-misses``, run E2: the bench lets ``hresetn`` fall 50 ps after the ``clk_meas`` edge that accepts a write, and a seeded model of the capture window gives each captured request bit its old or its reset value
     - open; the run shows it on both releases (2 of 8 modelled writes took effect in part, at ``0x4503`` and ``0x4102``). Zero-delay simulation alone cannot show it, and sign-off does not judge reset-domain crossings
   * - E3
     - A transfer that the ``hclk`` side issues on a stale ``ready_sync`` just after ``rst_meas_n`` falls ends with ERROR, but its toggle is taken after the ``clk_meas`` side wakes and the access is carried out. In the test modes any ``rst_meas_n`` pulse can do this, since ``clk_shift0`` stops with ``ready_sync`` frozen at 1.
     - medium
     - Not fixed in this ECO, which covers ``hresetn`` alone. The fix keeps ``ready`` low, and copies ``request_sync`` every cycle, until every toggle issued on the stale ``ready_sync`` has passed the synchronizer (a wake count of 7 covers both modes).
     - ``make known-misses``, run E3: writes around ``rst_meas_n`` pulses in capture mode and in functional mode, each read back after release
     - open; the run shows it on both releases (42 writes answered ERROR were carried out, 24 of 24 in capture mode and 18 of 84 in functional mode). With a scratch change along the lines of the fix, the run found none of 108
   * - E4
     - The interface note still gives about 2 cycles of extra latency for the first transfer after ``hresetn``, keeps the test-mode rule on ``hresetn`` and says that the first read can return the ID word.
     - medium
     - The note gives the test-mode figure (up to four cycles of settling) and drops the rule and the remark.
     - interface note, Resets and AHB-Lite transfers
     - the note gives the test-mode latency and drops the rule for release 1.1
   * - E5
     - ``test_mode`` changes only while ``rst_meas_n`` is low, which holds the ``clk_meas`` side in reset but not the ``hclk`` side, whose clock also passes a mux that switches without glitch protection. If ``test_mode`` falls while ``hclk`` is high and ``clk_shift0`` low, the ``hclk`` side's flops see a rising edge while the address phase on the pins is still changing.
     - low
     - The note also requires ``hresetn`` low while ``test_mode`` changes.
     - interface note, Test clocks and their phase, and the integration notes' test sequence
     - the rule is in both

R1 IR split
-----------

The top's current enters at six edge taps and runs north-south only in TopMetal1. The channel between partitions 0 and 1 carries about 50 mA over 1,212 um. Drawn evenly along it, that current drops 10.6 mV in the strap alone, 0.88% at 1.2 V before the TopMetal2 and south strip terms. The partition, fed over its TopMetal1 pins at a 75.6 um pitch, drops far less. We moved the split to 0.3% and 1.3%, which add to 1.6% at the workload's power, or 2.0% at 1.25 times. The estimate is worked in the specification under Power grid and IR drop.

R2 Test signals at the boundary
-------------------------------

A scanned boundary register on ``scan_en`` shifts chain data into the partition's scan enable, so the partition loads functional data in about half the shift cycles. A top flop at the head of a partition chain crosses from ``clk_shift0`` to a later phase, and that crossing takes the new value 10 ns before the receiving edge. Clock, reset, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` now pass without a boundary register.

R3 First AHB transfer after the fabric reset
--------------------------------------------

A synchronizer on the fabric reset keeps the slave in reset for two ``hclk`` edges after ``hresetn`` rises. A NONSEQ write in the first cycle is then lost, while the reset flops answer with ``hreadyout`` high and OKAY. ``hresetn`` already rises synchronously to ``hclk``, so the slave uses it directly and the recovery and removal checks on it are part of the slow and fast corner timing.

R4 BIST on both ports at once
-----------------------------

Driving March C- on ports A and B together writes the same word from both ports in one cycle, which the macro does not support. If port B's write path is stuck off, port A's writes still land, every read matches and the fail flag stays clear, although port B carries every functional write. March C- now runs on one port at a time, and the planted fault disables port B's write path and must make the ``bist`` run fail.

R5 SRAMs in test mode, and BIST interlock
-----------------------------------------

Inside the macro ``BIST_EN`` selects the BIST controls, so holding ``*_MEN`` low does nothing while scanned flops drive ``BIST_EN`` and ``BIST_MEN`` high. In shift the SRAMs would then read and write at random, against the datasheet's rule around ``BIST_EN`` changes, and add to the shift workload's power. The wrapper now holds ``*_MEN``, ``*_BIST_EN`` and ``*_BIST_MEN`` low after the last flop in test modes. The interlock between BIST, acquisition and host access is in the interface note.

R6 TDC round trip
-----------------

A TDC register in the south strip puts each of the 40 TDC nets through a channel twice, about 2.5 mm of wire each. The channels are needed for the top's power straps (R1). The TDC pins now sit on the north edge over the partition's TDC ports.

R7 Skew and OCV
---------------

The first skew budget (0.25, 0.15 and 0.30 ns) was nominal. About 2.75 ns of each leaf's latency is not shared (0.85 ns of top tree, 0.4 ns of clock mux and 1.5 ns in the partition), so the 5% early and late derates add 0.28 ns. The derivation of the 0.4 ns nominal spread is in the specification under Clock tree.

S1 Phase of the shift clocks
----------------------------

The Johnson counter had no stated reset, and no top port carried a shift clock or its phase. After some power-ups the counter starts in another state, and ``scan_in`` then changes at the real ``clk_shift0`` edge. The counter is now held in its start state while ``test_mode`` is low and released synchronously to ``clk_test``, and ``scan_phase`` gives the tester the phase in any case.

S2 TDC hold against the clock latency
-------------------------------------

The case counted the 0.0 ns minimum input delay from the ``clk_meas`` pin, while the port register is clocked about 3.9 ns later, so every TDC input would need 3.9 ns of hold delay. The port budgets count from the mean clock arrival at the port registers, and the constraints use that reference at every corner. The front end's coarse counter is balanced to the same insertion delay, so the 0.0 ns minimum is taken at the register's own clock. We made no change to the plan. The partition's own timing holds these registers at every corner (channel_route_1). The first flat timing run, made with an estimated partition latency, shows a hold miss of 0.103 ns on ``tdcK_code`` into partition 1's port registers. That is far from the 3.9 ns of the case, but it was a miss. The front end follows the mean arrival over the whole chip, while the top's tree puts the four partitions' registers up to 0.16 ns apart, so the partition now holds its TDC inputs to 0.15 ns before its own mean. Flat functional hold then passes with +0.035 ns at the fast corner (top_route_5).

S3 Stale response after the fabric reset
----------------------------------------

``hresetn`` clears the slave and the bridge's ``hclk`` side but not an access that the bridge has already issued on the register bus. Its response could return after the reset and answer the first new access. The bridge's ``clk_meas`` side now finishes any access it has issued and discards its response before it starts another, so an interrupted write either completes whole or has no effect.

E1 to E5 The fabric reset in the test modes
-------------------------------------------

In the test modes both halves of the bridge run on ``clk_shift0``. The ``hclk`` side is reset by ``hresetn`` directly and trusted its response synchronizer two cycles after release, while the ``clk_meas`` side drops its handshake state only at the third edge after the first edge with ``hresetn`` low, and the dropped toggle reaches ``response_sync`` two edges later. Release 1.1 holds ``settled`` four cycles in the test modes, holds a transfer that arrives before settling instead of refusing it, and loads the request fields on such a transfer too (E1). The review worked through pulses at every phase and of one and more cycles, both resets together and one inside the other, and a test mode entered and left. Its cases with ``hresetn`` alone in a test mode are runs of ``reset_fab_test`` (test plan). The functional-mode cases and those with both resets rest on the review and on the runs ``reset_fab`` and ``reset_meas``, which pass unchanged; no run applies both resets in a test mode.

E2 and E3 are older than the change and stay open. E2 is a reset-domain crossing that zero-delay simulation cannot show, and its fix changes the reset of both halves. E3 concerns ``rst_meas_n``, which this release does not touch. Both are shown by the runs of ``make known-misses`` (test plan, Known misses), which pass while the faults are there and fail once a finding no longer shows. E3 shows in functional mode as well, not only in the test modes: 18 of 84 writes whose ``rst_meas_n`` pulse fell 3.75 to 18.75 ns before the ``hclk`` edge of their address phase ended with ERROR and were carried out. E2's run rests on a bench model of the capture window. It shows that nothing in the RTL guards the capture, not how real flops resolve.

Checked without a fault
-----------------------

- The read-modify-write has three updates in flight, and forwarding covers distances one to three. Consecutive pattern indices differ in their last bit, so pattern repeats come only at distances two and three.
- The PLL loop fits its cycle limit with three cycles to spare.
- The histogram's read path, partition utilization, aspect ratios and macro fit close with the estimates.
