Tabor-TIA design review
=======================

The plan was reviewed against the requirements by reading only. Each finding below was shown with a concrete failing case, and the plan was then fixed. R1 to R7 come from the review of the first plan, and S1 to S3 from a second review of the revised plan. E1 to E5 come from the review of release 1.1's change to the bridge, which saw only the requirements, the interface note and the proposed fix with the two halves of the bridge. F1 to F7 come from the review of release 1.2's change to the bridge, which saw only the requirements, release 1.1's interface note and the written proposal for release 1.2, before its RTL. T1 to T4 come from the review of release 1.2.1's change to the channel's table writes, which saw only the requirements, release 1.2's interface note, the written proposal and its RTL with the surrounding units. G1 to G5 come from the review of release 1.2.3's change to the ``clk_meas`` reset, which saw only the requirements, release 1.2.2's interface note, the written proposal and the RTL around it, and worked its cases in small Icarus benches of its own. The status column gives the state at the commit named in the README.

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
     - bench ``reset_fab``, its capture-mode part (release 1.1's run ``reset_fab_test``: gaps of 0 to 6 cycles after release, bus idle with both toggle levels)
     - release 1.1's ``reset_fab_test`` failed on the fix without this change (45 errors, the ID word with OKAY and writes without effect) and passed with it, seeds 1 to 3; in release 1.2 the part passes within ``reset_fab``, and ``reset_fab`` fails with release 1.0.1's bridge planted
   * - E2
     - ``hresetn`` resets ``request_write``, ``request_address`` and ``request_wdata`` asynchronously, while the ``clk_meas`` side takes them into ``host_*`` on ``accept`` without a synchronizer. In functional mode ``hresetn`` can fall inside the capture window of the ``clk_meas`` edge that accepts a write, so some address and data bits are taken reset and the others not, and a partial write lands at another address. The note allows only a whole write or none.
     - high
     - Release 1.2: the request toggle, the request fields and the ``hclk`` side's synchronizers are cleared only while both resets are low (``u_handshake_reset_sync``), so ``hresetn`` alone never changes what the ``clk_meas`` side takes. A transfer after ``hresetn`` waits for the answer to a request already sent. Release 1.1 left it open.
     - ``make reset-crossing``, run E2: ``hresetn`` falls 50 ps after the ``clk_meas`` edge that accepts a write, and a seeded model of the capture window gives every request bit that changes within 100 ps of a loading edge its old or its new value. It must pass on ``rtl/`` and fail with release 1.1's bridge planted (``tests/faults/release_11_bridge.patch``)
     - fixed; the run passes on release 1.2 (the model acted at none of 506 loading edges) and fails on release 1.1's bridge (2 of 8 writes in part). Zero-delay simulation alone cannot show it, and sign-off does not judge reset-domain crossings
   * - E3
     - A transfer that the ``hclk`` side issues on a stale ``ready_sync`` just after ``rst_meas_n`` falls ends with ERROR, but its toggle is taken after the ``clk_meas`` side wakes and the access is carried out. In the test modes any ``rst_meas_n`` pulse can do this, since ``clk_shift0`` stops with ``ready_sync`` frozen at 1.
     - medium
     - Release 1.2: after ``rst_meas_n`` the ``clk_meas`` side keeps ``ready`` low and copies the synchronized request toggle into both of its toggles for 8 cycles, until every send made on a stale ``ready_sync`` has passed the synchronizer, in both modes. Release 1.1 left it open.
     - bench ``reset_meas`` (the same writes, in sign-off's bench on RTL and netlists) with the planted fault ``tests/faults/release_11_bridge.patch``, and ``make reset-crossing`` run E3: writes around ``rst_meas_n`` pulses in capture mode and in functional mode, each read back after release
     - fixed; ``reset_meas`` passes on release 1.2 and fails with release 1.1's bridge planted (42 errors); run E3 finds none of 108 writes carried out on release 1.2 and 43 on release 1.1's bridge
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
   * - F1
     - ``hresetn`` falling at the edge where the request toggle would flip leaves the toggle metastable. The ``clk_meas`` side, not in reset, can see a flip and a flip back and run the cut access twice, so the first read after release returns the old read's data with OKAY.
     - high
     - The send is decided into a ``commit`` flop that only both resets clear, and the toggle flips from it at the next ``hclk`` edge, so ``hresetn`` can leave only ``commit`` metastable, with a whole cycle to settle. One ``hclk`` cycle more per transfer, and the wake after ``rst_meas_n`` grows to 8 cycles (94 ns window), both stated in the interface note.
     - the argument in the specification (Host bridge across the two resets); bench ``reset_fab`` for the cycle-level behaviour. Zero-delay simulation cannot show a metastable flop
     - fixed by argument; not shown in simulation
   * - F2
     - A write that the partition has made and answered is reported as ERROR if ``rst_meas_n`` falls before the answer crosses back, because the reset clears the answer. The SRAM word stays written.
     - high
     - The answer registers have no reset and are loaded only from flops, the wake gives ERROR only to a request without an answer, and the ``hclk`` side waits for an answer given before the fall. A channel table write cut within 5 ``clk_meas`` cycles after the bridge issues it, before the partition answers, can still end with ERROR after its SRAM word changed. Closing that needs the partition to answer before it writes.
     - bench ``reset_meas`` (falls around the answer); ``make reset-crossing`` run ``TABLE`` for table writes (T1 to T4)
     - fixed for given answers; the table-write window is closed in release 1.2.1 to one edge's capture window (T1)
   * - F3
     - ``hresetn`` alone no longer realigns the two toggles. After a scan load the first transfer can wait forever with ``hreadyout`` low.
     - medium
     - Rule of use in the interface note (Resets): after a scan load, ``hresetn`` and ``rst_meas_n`` are low together once before the AHB port is used. Both low clear the handshake registers, and the wake aligns the rest.
     - bench ``scan_shift``
     - rule stated
   * - F4
     - The divider is cleared asynchronously by ``rst_meas_n``, so a fall at the ``clk_test`` edge that raises ``clk_shift0`` can give a runt that clocks only some of the ``hclk`` side's flops, and the cut transfer ends OKAY with the previous data.
     - medium
     - Rule of use in the interface note: in the test modes ``rst_meas_n`` falls 32 to 38 ns after a rising edge of ``clk_shift0``, while both divider flops are low, so the fall cuts no shift-clock edge. A synchronous stop in the divider was weighed and not taken, since it changes the shift clocks' start.
     - interface note, Resets; no run, since zero-delay simulation shows no runt
     - rule stated
   * - F5
     - No phase is given for the release of ``hresetn`` against ``clk_shift0`` in the test modes, and a release inside the removal window can give 0 with OKAY.
     - medium
     - The interface note states the window that the test-mode constraints already time: ``hresetn`` changes 0 to 16 ns after a rising edge of ``clk_shift0``.
     - signoff ``slack`` (recovery and removal in shift and capture)
     - rule stated and timed
   * - F6
     - The proposal's latency text contradicts its state table, and the interface-note edits that its latencies need are not listed.
     - medium
     - The interface note gives the measured figures of the RTL: 9 ``hclk`` cycles for a top register and 11 to 12 for a channel register; in capture mode 13 ``clk_shift0`` cycles for a top register, 18 for a register of partitions 1 to 3 and 19 for partition 0; 111 ns after ``rst_meas_n``, and the eleventh ``clk_shift0`` edge in the test modes.
     - bench ``reset_meas`` (the bounds after release in both modes)
     - documents corrected
   * - F7
     - Wording: "neither reset alone touches a register the other side reads" is wrong for ``rst_meas_n`` and ``ready``, the stale-send margin leaves out the domain's skew, and the wake counter's size is unclear.
     - low
     - The specification corrects the sentence, gives the margin with the 0.7 ns skew (67.0 ns against 63 ns) and the counter's width and reset values.
     - specification, Host bridge across the two resets
     - documents corrected
   * - T1
     - The table write and the bridge's final answer are decided at one edge by two flops far apart. A ``rst_meas_n`` fall inside that edge's capture window, widened by the reset's skew between the bridge's ``ready`` and the partition's commit flop, gives ERROR with the word changed or OKAY with the word unchanged, and the reset can clear the request address as the SRAM samples it. With one commit flop for all tables, a clearing address could also pass through another table's decode.
     - high
     - One commit flop per table, so that no decode lies between the reset and a write enable. The window itself stays: closing it needs one flop to decide both the answer and the write. Without new partition pins that flop can only be the partition's commit flop: it would take no reset, the write's address and data would wait in flops that ``rst_meas_n`` does not clear, the acknowledgement would come from the commit flop and return through boundary flops without reset, and the bridge would refuse a request only once such an answer can no longer be on its way. This direction was worked out from the RTL and the reset skew of release 1.2.2, and it was not taken. Release 1.2.3: the domain's reset is asserted at a clock edge as well as released (``u_scan_ctrl.u_meas_reset_sync``, three stages), so the bridge's ``ready``, the commit flops and every other register of the domain are cleared between the same two edges, and the decision needs no single flop. The review of that change gives G1 to G5.
     - ``make reset-assert`` times the fall from the synchronizer through every clear of the domain to the SRAM enables and the top's registers without reset, at both corners (release_123), and ``make reset-crossing`` runs ``TABLE``. Release 1.2.2 measured 0.105 to 1.200 ns of skew between the two flops at the slow corner (``make reset-skew``)
     - closed in release 1.2.3
   * - T2
     - In the test modes partition N writes 10N ns after the bridge's answer is final on ``clk_shift0``. Only the tester's rule (the fall 32 to 38 ns after a ``clk_shift0`` edge) keeps a fall out of that gap, and a fall inside it gives OKAY with the word unchanged.
     - medium
     - Rule of use, already in the interface note (Resets), since the same rule keeps the shift clock divider whole.
     - not covered: the ``TABLE`` run is in functional mode only
     - rule stated; not simulated
   * - T3
     - Where T1 strikes, OKAY with the word unchanged is worse for the host than ERROR with the word changed, which a repeated write mends.
     - medium
     - None besides T1's.
     - as T1
     - closed with T1
   * - T4
     - The bench must kill mutants of the new logic: a commit one edge early or late changes only the outcome of reset falls, and a table read that commits writes stale data.
     - low
     - The ``TABLE`` run sweeps the fall in 1 ns steps across the commit edge and reads each word back.
     - ``make reset-crossing`` with release 1.2's strobes and a commit one edge early or late planted (all three fail); the read mutant is left to sign-off's mutants
     - early and late commits caught
   * - G1
     - The proposed rule for a transfer under way is off by one edge. A table write whose ``rst_meas_n`` falls just after edge P+1 enters reset at P+3, after the bridge took the answer at P+2, and ends with OKAY and the new word, where the proposed text predicts ERROR.
     - medium
     - The interface note states the rule in edges: OKAY if the bridge took the answer at edge E-1 or earlier, where E is the edge at which the domain enters reset. For a table write a fall after P+1 gives OKAY and one before gives ERROR, and a fall inside the capture window of P+1 ends either way with the word and the answer in agreement.
     - ``make reset-crossing`` run ``TABLE`` (153 falls up to 50.5 ns end with ERROR and the old word, the later ones with OKAY and the new word)
     - fixed
   * - G2
     - The stale-send margin shrinks by one period. After a one-cycle pulse, ``ready`` is low from E to E+1 only, so the wake's last copy of the request toggle reads what was sampled 8 periods less the reset's delay d after ``ready`` fell. With d above about 8 ns in the review's bench, a request sent after ``ready`` fell was carried out after the wake and answered OKAY.
     - medium
     - ``WAKE_CYCLES`` goes from 8 to 9, which restores the 9 periods less d of release 1.2.2. ``ready`` rises at the thirteenth ``clk_meas`` edge after release (111 ns) and at the tenth ``clk_shift0`` edge in the test modes, and the interface note gives both. ``make reset-assert`` holds d within one period through the setup of ``refusing``.
     - bench ``reset_meas`` with the new bounds, ``make reset-assert``
     - fixed
   * - G3
     - The interface note's time base section still gives release at the second edge after ``rst_meas_n`` rises, so a bench that places TDC edges by it is one cycle off.
     - medium
     - The note gives the third edge, and the bench's time base model starts one cycle later.
     - every case run of the bench (``workload``, ``forward``, ``gate``, ``tracking``, ``saturation``)
     - fixed
   * - G4
     - The proposed check would time paths into registers that the same reset clears, which adds the reset tree to the filter and histogram paths, and its rule that only ``stage3`` drives a clear fails on the synchronizer's own stages.
     - medium
     - The check times the clear-arc paths only into endpoints that the reset does not clear: the SRAM enables and the top's registers without reset, with ``answer``, ``response_rdata`` and ``response_error`` left out because ``refusing`` masks what they take at E+1. It exempts the synchronizer's stages and instead requires that no timed path reach ``stage3``'s own clear.
     - ``make reset-assert``, seen to fail on release 1.2.2's layout and on a delayed ``rst_n`` pin (``make reset-assert-fault``)
     - fixed
   * - G5
     - The proposal took the handshake clear from the domain's delayed reset. Both pins low for one ``hclk`` cycle at power-up, which the note allows, then cleared nothing, and in four-state simulation the first read of ``ID`` never ended.
     - medium
     - The handshake clear stays on the pins (``hresetn | rst_meas_n``) as in release 1.2.2. The clear can then move the request toggle up to three edges before the domain enters reset. The toggle reaches ``request_sync`` two edges after the clear, at the earliest at the edge at which the domain enters reset, so a request taken there is cut by the reset before the next edge, and ``refusing`` aligns the toggles (specification, Host bridge across the two resets).
     - ``make four-state-sim``, bench ``scan_shift``; the early toggle rests on argument
     - fixed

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

In the test modes both halves of the bridge run on ``clk_shift0``. The ``hclk`` side is reset by ``hresetn`` directly and trusted its response synchronizer two cycles after release, while the ``clk_meas`` side drops its handshake state only at the third edge after the first edge with ``hresetn`` low, and the dropped toggle reaches ``response_sync`` two edges later. Release 1.1 holds ``settled`` four cycles in the test modes, holds a transfer that arrives before settling instead of refusing it, and loads the request fields on such a transfer too (E1). The review worked through pulses at every phase and of one and more cycles, both resets together and one inside the other, and a test mode entered and left. Its cases with ``hresetn`` alone in a test mode are runs of ``reset_fab_test``, which release 1.2 folds into ``reset_fab`` (test plan). The functional-mode cases and those with both resets rest on the review and on the runs ``reset_fab`` and ``reset_meas``, which pass unchanged; no run applies both resets in a test mode.

E2 and E3 are older than release 1.1's change, which left them open. Release 1.2 fixes both (F1 to F7 below). E3 shows in functional mode as well, not only in the test modes: 18 of 84 writes whose ``rst_meas_n`` pulse fell 3.75 to 18.75 ns before the ``hclk`` edge of their address phase ended with ERROR and were carried out. E2's run rests on a bench model of the capture window. It shows that nothing in the RTL guards the capture, not how real flops resolve.

F1 to F7 The bridge across the two resets
-----------------------------------------

Release 1.2's bridge clears its ``hclk`` handshake registers only while both resets are low and holds the ``clk_meas`` side in a wake after ``rst_meas_n``. The proposal was reviewed before its RTL, against release 1.1's interface note. The review worked ``hresetn`` at each phase of ``hclk`` and of ``clk_shift0`` and inside the capture window of an accepting ``clk_meas`` edge, ``rst_meas_n`` pulses of one and more cycles at each phase in every mode, both resets together and one inside the other, and a test mode entered and left. It found two faults of the proposal (F1, F2), three gaps in its rules of use (F3 to F5) and errors in its text (F6, F7), and it listed 25 cases that it found correct. F1 and F2 changed the RTL and cost two more ``hclk`` cycles per transfer than the first RTL. F3 to F5 became rules in the interface note. The RTL that followed was not reviewed again.

T1 to T4 The channel table write commit
---------------------------------------

In release 1.2 a table write reached its SRAM two ``clk_meas`` edges after the bridge issued it, while its answer became final five cycles later, so a ``rst_meas_n`` fall in between gave ERROR with the word changed (126 of 204 falls in the ``TABLE`` sweep). Release 1.2.1 moves the write to the edge at which the answer becomes final. The review worked ``rst_meas_n`` pulses of one and more cycles at and between every edge from the issue to the response, in functional mode and in the test modes with and without the tester's rule, ``hresetn`` at each phase, both resets together and one inside the other, a test mode entered and left, a read after a write and writes during an acquisition, a clear or BIST. It found every case correct outside the capture window of the commit edge (T1) and, in the test modes, outside the gap that the tester's rule covers (T2). Per-table commit flops came from T1 and were simulated; the RTL after them was not reviewed again.

Checked without a fault
-----------------------

- The read-modify-write has three updates in flight, and forwarding covers distances one to three. Consecutive pattern indices differ in their last bit, so pattern repeats come only at distances two and three.
- The PLL loop fits its cycle limit with three cycles to spare.
- The histogram's read path, partition utilization, aspect ratios and macro fit close with the estimates.
