Tabor-TIA test plan
===================

The testbench ``tia_tb`` places ``tia_top`` as ``dut`` and drives it only through its pins: the four TDC lanes, an AHB-Lite master (``tia_ahb_master``) on ``hclk``, or on ``clk_shift0`` in the test modes, and the test pins. Every check compares a pin or a register read with a value that follows from the specification, the interface note or the reference model, and no check looks inside the design. A run is chosen with ``+test=NAME``, and it ends with ``BENCH PASS`` only when every check held and the AHB master saw no protocol error. A watchdog ends a run after 5 ms of simulated time.

The same bench serves both sign-off levels. For ``tia_channel`` the partition stands as ``dut.u_channel0``, so its mutants are judged through the top's pins.

Runs
----

The first five runs are model cases. ``tests/cases/gen_cases.py`` builds each case's setup writes, edge stream and expected tables with the reference model, and ``--check`` shows that the committed files match it. The bench applies the setup, runs the acquisition and then compares every histogram bin, pattern sum and count and all 13 result registers of the four channels with the model. The last host access of each channel before the arm is a table write where the case presets the tables (``saturation``) and a read of ``HIST[0]`` in the other cases. Neither may leave a trace in the acquisition.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - what it checks
   * - ``workload``
     - Four channels with an edge in every slot of a 20,000-cycle window, against the model. It gives the edge rate (at least 470 Medges/s) and the activity window for power.
   * - ``forward``
     - Edges one, two and three cycles apart on the same bin and pattern entry, with runs of zero and two, against the model.
   * - ``tracking``
     - Jittered data with runs of 1 to 12 UI, four gain settings and non-identity calibration tables, against the model.
   * - ``gate``
     - Edges before, inside and after a 157-cycle window, against the model. ``TS_FIRST``, ``TS_LAST`` and ``EDGE_COUNT`` are also worked out from the stimulus alone.
   * - ``saturation``
     - Bins and pattern counts preset just below their maximum, the sticky flags, and the sum that stops with its count, against the model.
   * - ``reset_meas``
     - ``rst_meas_n`` alone during an acquisition and during a transfer: ERROR while in reset, the first transfers once the interface's bound after release has passed, reset values, SRAM contents kept, and the histogram counts up to the cycle of the reset. Then register writes around short ``rst_meas_n`` pulses in functional and capture mode, each read back after release, and the bound in capture mode. Last, reads and writes with ``rst_meas_n`` falling late in the transfer, which must end OKAY with their own data once the answer has been given (see Reset crossings below).
   * - ``reset_fab``
     - ``hresetn`` alone during SRAM reads, writes and an acquisition, transfers in the first cycle after release, the ``clk_meas`` side kept. ``irq`` must be low 1 ns after ``hresetn`` falls, before any ``hclk`` edge. Then ``hresetn`` alone in capture mode, at every edge and phase of a transfer and on an idle bus (see below).
   * - ``conflicts``
     - Host requests to SRAMs, the calibration table, ``CTRL`` and ``BIST_CTRL`` during clear, acquisition and BIST, each with the outcome that the interface note gives.
   * - ``bist``
     - March C- on all twelve SRAMs with no fail flag, the cycle count within 5% of 10,300, the tables overwritten, and a BIST cut by ``rst_meas_n``, which must leave ones below one address in every SRAM.
   * - ``scan_shift``
     - 400 shift cycles of random scan data with ``scan_phase`` checked at every ``clk_test`` edge, and random AHB inputs on ``clk_shift0`` meanwhile. Both resets are then applied together as the interface note requires after a load, and the first transfers, from the eleventh ``clk_shift0`` edge after release, must end OKAY with the right data. In capture mode the host port runs on ``clk_shift0``, each partition takes its TDC pins only at its own phase, host reads never return the word stored in the SRAM, and a BIST sets all twelve fail flags. After test mode the SRAM words written before it are still there.
   * - ``regs``
     - ID and reset values, read-back of every RW register, ERROR for read-only writes, unmapped words, sizes and alignment, IDLE and BUSY, the calibration table, and the interrupt.
   * - ``window``
     - Edges while idle and in clear, a window that starts before the arm, values taken at the arm, one-cycle and 66,000-cycle windows, a far window ended by ABORT, the UI and TIE clamps, a second start without a clear, and the drain: ``STATUS`` inside it, ``irq`` after it and the slot in which the PLLs stop (see Drain below).

Two capture checks rest on the test-mode hold of the SRAMs. The SRAM wrappers hold every macro off in the test modes, so a macro returns the same word, unknown to us, for every read. We therefore only require that a host read of an SRAM word in capture does not return the word stored there, which is a marker that no other SRAM word holds. March C- expects zeros in its second element and ones in its third, so a macro that returns one word for every read must fail by the third element, whatever that word is. The bench reads ``BIST_STATUS`` 1,700 cycles after the start, once the third element has begun, and requires all twelve fail flags.

The 66,000-cycle window carries ``EDGE_COUNT`` past 2^16. Its bits 17 to 31 and its saturation are not reached by any run, because they take 2^17 to 2^32 edges.

The twelve runs take 44 s of wall time together on release 1.2's RTL with the checks for F2 and F3 (design review) added (the top's bench check, ``signoff run signoff/tia_top.toml --only bench -j 1``, on a shared machine with a load of about 6), against a limit of 40 s. ``reset_fab`` takes 12.0 s of it, nearly all in capture mode, ``reset_meas`` 1.4 s and ``scan_shift`` 0.8 s. The same check before those additions, at a load of about 2, gave 27 s. The additions lengthen ``reset_meas`` from 157 to 239 us of simulated time and ``scan_shift`` from 139 to 142 us, about 0.3 s of wall time at that load, so the rest of the rise is the machine's load. The limit is therefore met only on a quiet machine. Should a change push the total past 40 s, the capture-mode part of ``reset_fab`` can move to an extra bench of the top's configuration, which loses the planted fault that shows it failing.

Drain
~~~~~

The last part of ``window`` checks the drain from the pins alone (interface note, Sequencer, step 3). With E = ``GATE_START`` + ``GATE_LENGTH`` and a 100-cycle window, every channel gets an edge at code 0 in every slot from ten slots before the window to its end, which with ``UI_INIT`` at one period, ``GAIN_P`` at its reset value and ``GAIN_I`` 0x010 makes no correction, and then one edge at code 100: none on channel 0, slot E + 15 on channel 1, E + 29 on channel 2 and E + 30 on channel 3. The PLLs run through slot E + 32, and the NCO step of slot k adds the correction of slot k - 3 (specification, Phase detector, NCO and loop filter), so ``UI`` must move on channels 1 and 2 and stay at 0x4_0000 on channels 0 and 3. A ``STATUS`` read that starts in slot E + 2 and ends before slot E + 31 must read 3 (drain). With ``IRQ_ENABLE`` bit 0 set, ``irq`` must rise no earlier than slot E + 33, the first after the 32 cycles of drain, and no later than one ``clk_meas`` cycle and four ``hclk`` cycles after it (E + 44 at 8.503 ns; interface note, Top ports). ``EDGE_COUNT`` must be 100 on every channel, so no edge after the window is counted. The pins are driven at the falling edge from the time base of that cycle, as the edge stimulus drives them; ``wait_meas`` returns at the rising edge that ends the cycle it waits for, so a pin driven at the next falling edge lies one slot later.

On release 1.2.4's RTL (``signoff run signoff/tia_top.toml --only lock,design,bench -j 4``) the read ran from slot E + 2 to E + 25 and returned 3, ``irq`` rose in slot E + 41, ``UI`` read 0x4_1900 on channels 1 and 2 and 0x4_0000 on channels 0 and 3, and the window run takes 696 us of simulated time.

``tests/faults/sequencer_drain.patch`` plants a drain that ends after its first cycle (``if (!(count == '0))`` in the drain state of ``tia_sequencer``). Sign-off's faults check requires ``window`` to fail on it, and it fails with four errors: ``STATUS`` reads 0 inside the drain, ``irq`` rises in slot E + 10, and ``UI`` does not move on channels 1 and 2 (``signoff run signoff/tia_top.toml -j 4 --only faults``). Two more changes of the drain's length were built on copies of ``rtl/`` with Verilator and run as ``+test=window``, outside the repository and not as planted faults: a drain of 31 cycles (``DRAIN_CYCLES`` 30) fails on channel 2's ``UI`` alone, and one of 33 cycles (a 6-bit count loaded with 32) on channel 3's ``UI`` alone, so the part fixes the last slot of the PLLs on both sides. The ``irq`` bounds are wider than one cycle and caught neither. The drain after ``CTRL.ABORT`` is not timed by any run: ``window`` only requires ``IRQ_STATUS`` bit 0 and idle after the far window's abort.

``hresetn`` alone in the test modes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the test modes both halves of the bridge run on ``clk_shift0``. The second part of ``reset_fab`` enters capture mode as ``scan_shift`` does, with both resets low while ``test_mode`` changes, and pulses ``hresetn`` alone during reads and writes of a top register (``GATE_LENGTH``, ``GATE_START_LO``), of each channel's ``UI_INIT`` and of SRAM words (``HIST``, ``PAT_SUM`` and ``PAT_COUNT`` of every channel):

- after every ``clk_shift0`` edge of the transfer, from its address edge to one edge past the response, with pulses of one and three cycles and with the toggles of the bridge left at either level,
- at eight phases of the fall, 2.5 to 37.5 ns after the edge, so that every delay crosses every phase,
- on an idle bus, with both toggle levels, one-cycle pulses at all eight phases and two- and three-cycle pulses, followed by a first transfer of every kind after a gap of 0 to 6 cycles,
- after a cut transfer, with the first transfer at gaps of 0 to 3 cycles.

The top nibble of each register word names its register, so neither the ID word nor another register's word can pass as the right data. Every first transfer after release must end OKAY with the right data, a cut register write must read back as the old word or the new one, and a write that ends OKAY must show in the read-back. The SRAMs are held off in the test modes, so their words are written before the test mode and their transfers are judged by the response and the held word. Shift mode has no transfer, since every flop of the bridge is then on a chain, and the interface note requires ``hresetn`` high while the chains shift. No run applies both resets together in a test mode, other than to enter and leave it.

This part was written for release 1.1's fix of the handshake (design review, E1). It used to be a run of its own, ``reset_fab_test``, outside the twelve runs. It is now the second half of ``reset_fab``, so that sign-off runs it on RTL and on both netlists, mutants see it, and a planted fault can show it failing. ``tests/faults/release_101_bridge.patch`` puts release 1.0.1's bridge and its wiring back into the tree, and sign-off's faults check requires ``reset_fab`` to fail on it:

.. list-table:: ``reset_fab`` (``signoff run signoff/tia_top.toml -j 4 --only lock,design,bench``, and ``--only faults`` for the planted bridge)
   :header-rows: 1

   * - RTL
     - checks
     - errors
     - capture-mode transfers answered ERROR
     - stale reads with OKAY
   * - release 1.2
     - 5,512
     - 0
     - 0
     - 0
   * - release 1.0.1's bridge, planted
     - 4,602
     - 76
     - 67
     - 9

Among the stale reads is the ID word returned with OKAY for a top register read cut after its third edge, which is the defect that release 1.1 fixed. The part draws no random numbers.

Reset crossings
~~~~~~~~~~~~~~~

The bridge crosses between the two resets as well as between the two clocks. The review of release 1.1's change found two faults in these crossings that release 1.2 fixes (design review, E2 and E3). Each has a run that must pass on release 1.2's RTL and fail on release 1.1's bridge, which ``tests/faults/release_11_bridge.patch`` plants into the tree.

Writes around ``rst_meas_n`` (E3)
"""""""""""""""""""""""""""""""""

The second part of ``reset_meas`` writes ``GATE_LENGTH``, ``GATE_START_LO``, channel 1 ``UI_INIT`` and channel 3 ``CONFIG`` around short ``rst_meas_n`` pulses and reads each back after release:

- In functional mode the fall is swept from 28.75 ns before to 21.25 ns after the ``hclk`` edge of the address phase in 2.5 ns steps, with pulses of 1, 4, 8.5 and 15 ns (84 writes). The falls lie 1.25 ns off the ``hclk`` grid, so none meets an edge.
- In capture mode the fall comes 2.5 to 37.5 ns after a ``clk_shift0`` edge, for 2 or 6 ``clk_test`` edges, with the address phase at the edge before the pulse or at the first edge after release (24 writes).
- In capture mode a read of ``ID`` has its address phase at the tenth ``clk_shift0`` edge after release, and another at the eleventh.

``rst_meas_n`` clears every register written here, so a write that it answers with ERROR must read the reset value after release, since it was either refused or cleared. A write answered OKAY must read its word or the reset value. A write that a pulse cuts in capture mode must end with ERROR. Every read-back comes after the interface's bound and must end OKAY, the read at the tenth edge must end with ERROR, and the one at the eleventh OKAY with the ID word (interface note, Resets). Each sweep must contain writes answered with ERROR, so that the rule is tried. The part needs nothing inside the design, so it runs in sign-off on RTL and on both netlists, and mutants see it. Sign-off's faults check requires ``reset_meas`` to fail on release 1.1's bridge.

.. list-table:: ``reset_meas`` (``signoff run signoff/tia_top.toml -j 4 --only lock,design,bench``, and ``--only faults`` for the planted bridge)
   :header-rows: 1

   * - RTL
     - functional mode, writes answered ERROR and carried out
     - capture mode, the same
     - read at the last ERROR edge (ninth, from release 1.2.3 on tenth)
     - verdict
   * - release 1.2
     - 84 of 84, none carried out
     - 24 of 24, none carried out
     - ERROR
     - ``BENCH PASS``, 1,045 checks
   * - release 1.1's bridge, planted
     - 84 of 84, 17 carried out
     - 24 of 24, 24 carried out
     - OKAY
     - ``BENCH FAIL``, 75 errors

Interrupted writes (E2)
"""""""""""""""""""""""

``make reset-crossing`` runs a bench of its own, ``tb/tia_reset_cross_tb.sv``, with Icarus Verilog and the kit's cell and SRAM models (``scripts/reset_crossing.sh``). It builds copies of ``rtl/``: one as it stands, which must pass E3, E2 and ``TABLE``, one with release 1.1's bridge planted, which must fail E3 and E2, and three with a table write fault planted (release 1.2's strobes, a commit one edge early, a commit one edge late), each of which must fail ``TABLE``. A run that cannot decide fails the target, which covers a patch that does not apply, a build error, a crash, a time-out (300 s) and a missing verdict line. The target is not part of CI.

Its E3 is the sweep of ``reset_meas`` without the reads at the tenth and eleventh edge. E2 writes channel 1 and channel 2 ``UI_INIT`` and ``GATE_LENGTH`` (8 writes) with ``hresetn`` falling 50 ps after the ``clk_meas`` edge at which the bridge takes the write. An interrupted write must complete whole or have no effect, which is read back over every word that a partial address can reach.

Zero-delay simulation alone cannot show E2, because a flop there takes the value that its input had before the edge, however soon after the edge the input changes. The run rests on a bench model of the capture window of the ``clk_meas`` flops that take the request fields (``host_write``, ``host_address`` and ``host_wdata``, taken at the edge after which ``host_request`` is high):

- At every such edge the model compares ``request_write``, ``request_address`` and ``request_wdata`` from 100 ps before to 100 ps after the edge. Each bit that changes within that window takes its value before or after the change, by a seeded draw (seed 1), and the model forces it into the flop.
- It acts on whatever changes a field there, not on ``hresetn`` in particular. A change in the edge's own time step comes from the same clock, as in the test modes, and is left alone.
- At every such edge it also requires that the flops hold the fields of the edge, so that a design that takes them in some other way stops the run as undecided instead of escaping the model.

In release 1.1 ``hresetn`` clears the request fields, so the model acts at the 8 edges of the trials and a partial write can land. In release 1.2 ``hresetn`` alone leaves the fields, so nothing changes within any window. The model then has nothing to act on, and E2 passes for that reason, not because of how a flop would resolve. The run shows that the RTL no longer changes the fields around the capture. It does not show how a real flop behaves, and no timing simulation was run.

``make reset-crossing`` on the RTL of release 1.2.3 (33 s):

.. code-block:: text

   pass E3 main: none of 108 writes answered ERROR was carried out (24 in capture mode, 84 in functional mode, 108 trials)
   pass E2 main: 8 interrupted writes completed whole or had no effect (capture model random, seed 1, acted at 0 of 506 loading edges)
   pass TABLE main: none of 153 writes answered ERROR changed its word (240 trials)
   caught E3 release 1.1 bridge: 46 violations, 46 writes answered ERROR were carried out (24 of 24 in capture mode, 22 of 84 in functional mode)
   caught E2 release 1.1 bridge: 2 of 8 interrupted writes took effect in part (2 violations; capture model random, seed 1, acted at 8 of 506 loading edges)
   caught TABLE release 1.2 table writes: 126 violations, 126 of 153 writes answered ERROR changed their word (HIST 42, PAT_SUM 42, PAT_COUNT 42), for falls 9.5 to 50.5 ns after the issue edge
   caught TABLE table commit early: 24 violations, 24 of 153 writes answered ERROR changed their word (HIST 8, PAT_SUM 8, PAT_COUNT 8), for falls 43.5 to 50.5 ns after the issue edge
   caught TABLE table commit late: 27 violations, none of 153 writes answered ERROR changed its word

The planted release 1.1 bridge keeps release 1.2.3's reset synchronizer, since the patch covers the bridge and its wiring only.

Scan load and both resets (F3)
""""""""""""""""""""""""""""""

After the chains have been loaded, ``hresetn`` and ``rst_meas_n`` must be low together once before the AHB port is used (interface note, Resets). In RTL the chains are not stitched, so ``scan_in`` reaches no flop and a load cannot disturb the bridge. Instead, ``scan_shift`` drives the AHB inputs with random values at every falling edge of ``clk_shift0`` through its 400 shift cycles: select, transfer type, direction, size, an address in the top or a channel window, and data. The slave and both halves of the bridge are left wherever that traffic takes them, with transfers cut at any point. In the netlist the flops shift and ignore these inputs. The run then applies both resets as the note times them (``hresetn`` 8 ns and ``rst_meas_n`` 35 ns after a ``clk_shift0`` edge, both low for 50 ns, ``hresetn`` released first) and stays in capture mode. Five transfers follow back to back from the eleventh ``clk_shift0`` edge after release: reads of ``ID`` and channel 1 ``UI_INIT``, a write and read of ``GATE_LENGTH``, and a read of channel 3 ``HIST[300]``. Each must end OKAY, the register reads with their right words and the SRAM read with anything but the stored word, since the SRAMs are held off. The marker words read after test mode also show that none of the random writes reached an SRAM.

The top's mutants run leaves ``handshake_clear_n`` stuck at 1 in ``tia_top`` as a survivor, and this part does not catch it. We built the bench on a copy of ``rtl/`` with that change, and ``scan_shift`` passed from a start of zeros and of ones. We found no sequence that the interface note allows in which the mutant changes a pin in zero-delay simulation. After any reset of the ``clk_meas`` side, the wake copies the synchronized request toggle into ``response_toggle`` and ``request_seen`` whatever its level, so the toggles agree again before ``ready`` rises. ``commit`` falls at the first edge, since ``hresetn`` clears the state that sets it. In the test modes a stale ``ready_sync`` or ``response_sync`` is replaced within two ``clk_shift0`` edges, and a transfer taken before the eleventh edge ends with ERROR either way. The clearing guards against flops that a clock mux switch or a runt edge leaves metastable or partly clocked, which zero-delay simulation does not produce.

Table writes cut by ``rst_meas_n`` (TABLE)
""""""""""""""""""""""""""""""""""""""""""

A channel table write must reach its SRAM only if its answer is OKAY (interface note, Resets). The run ``TABLE`` of ``make reset-crossing`` writes channel 1 ``HIST[0x123]``, ``PAT_SUM[0x45]`` and ``PAT_COUNT[0x67]``, each preset to a known word, and lowers ``rst_meas_n`` for 15 ns at 0.5 to 79.5 ns after the ``clk_meas`` edge at which the bridge raises ``host_request`` for the write, in 1 ns steps (240 writes). After release each word is read back. Only OKAY with the new word and ERROR with the old one pass. A bench error or a sweep without both answers makes the run undecided. In release 1.2.3 the 153 falls up to 50.5 ns end with ERROR and the old word and the 87 later ones with OKAY and the new word. The boundary lies 17 ns earlier than in release 1.2.1 (67.5 ns), because the domain enters reset two edges after the fall. Release 1.2 wrote the word at the third edge, so 126 falls from 9.5 ns on end with ERROR after the word has changed. A commit one edge early shows 24 such falls, and one edge late gives 27 writes answered OKAY with the old word.

The run is in functional mode only and looks inside the design for ``host_request``. In zero-delay simulation every flop of the domain sees the reset at one edge, so the run shows the order of the decisions but not that the layout clears them between the same two edges, which ``make reset-assert`` times (below). Nor does it show, in the test modes, the gap between the ``clk_shift0`` edge that makes the answer final and partition N's write 10N ns later (design review, T2).

``make reset-assert`` times what the run cannot, on the flat final layout at the slow and fast corners, with the kit's clear-to-Q arcs enabled: from ``u_scan_ctrl.u_meas_reset_sync.stage3`` through every clear pin of the domain to every SRAM enable and to the data pins of the top's registers without reset, setup at the next edge and hold at the same edge (specification, Host bridge across the two resets). It fails when any clear pin of the domain is reached from another source, when a path, an SRAM or a slack is missing, or when a slack is negative. It also prints the setup and hold of each deciding pair, the bridge's ``ready`` into ``refusing`` and each partition's commit flops into their SRAM's port B enable. Run with ``SOURCE=u_scan_ctrl.u_meas_reset_sync.stage2`` on release 1.2.2's layout, it fails, because there the stage that drives the domain's clears is itself cleared by ``rst_meas_n`` (run record release_123). ``make reset-assert-fault``, part of ``make check-faults``, must see it pass on the final layout and fail at the slow corner on a copy with 20 delay cells ahead of partition 3's ``rst_n`` pin. Release 1.2.2 measured instead, with ``make reset-skew``, how far apart the fall reached the bridge's ``ready`` and the commit flops against their clocks (0.105 to 1.200 ns at the slow corner, release_122).

What these runs do not show
"""""""""""""""""""""""""""

- F1, a request toggle that ``hresetn`` leaves metastable: zero-delay simulation gives ``commit`` a clean level at every edge, so the fix rests on the argument in the specification (Host bridge across the two resets). ``reset_fab`` shows only that ``hresetn`` at every edge and phase of a transfer leaves it correct.
- F4, a runt on a shift clock from a fall of ``rst_meas_n`` at the wrong phase: the RTL divider and the bench's model of it stop cleanly at any phase. The capture-mode falls of ``reset_meas`` still lie 2.5 to 37.5 ns after a ``clk_shift0`` edge, most of them outside the 32 to 38 ns that the interface note now requires, so they show the RTL's behaviour and not the rule of use.
- No gate-level or timing simulation of these cases was run.

Planted faults
""""""""""""""

.. list-table::
   :header-rows: 1

   * - patch
     - what it plants
     - must fail
   * - ``tests/faults/bist_port_b_write.patch``
     - port B of the histogram SRAM never writes in BIST
     - ``bist``
   * - ``tests/faults/release_11_bridge.patch``
     - release 1.1's bridge and wiring
     - ``reset_meas``, and E2 and E3 of ``make reset-crossing``
   * - ``tests/faults/release_101_bridge.patch``
     - release 1.0.1's bridge and wiring
     - ``reset_fab`` (``reset_meas`` fails on it as well)
   * - ``tests/faults/sequencer_drain.patch``
     - a drain that ends after its first cycle
     - ``window``

The two bridge patches are written by ``tests/faults/bridge_releases.sh`` from git, as the reverse difference between the working tree's ``tia_ahb_bridge_fab``, ``tia_ahb_bridge_meas``, ``tia_ahb_slave`` and ``tia_top`` and those of commit 2e1032c (release 1.1's RTL) and of its parent 8cdb6c3 (release 1.0.1's). They must be written again after every change to those files. The faults check ran with ``signoff run signoff/tia_top.toml -j 4 --only faults``, which needs no layout, and all four were caught.

Time base
~~~~~~~~~

The bench cannot reach the time base's upper segments: segment 2 first steps after 65,536 cycles and segment 4 after 2^32, and every run ends long before. ``make time-base-proof`` proves instead that ``tia_time_base`` equals a plain 40-bit count in every cycle after the first reset, by k-induction in SymbiYosys with yices (``scripts/time_base_proof.sh`` and ``scripts/time_base_proof.sv``), with the reset free to fall and rise at any later edge; the induction closes at depth 2. Anything but a proof fails the target: a failed or undecided induction, a missing tool or a time-out (600 s). ``make time-base-proof-fault`` plants ``tests/cases/time_base_fault.sed``, which sets the carries when segment 0 is two short of all ones, and must see the proof fail; on the release 1.2.4 RTL the proof passes in about a second and the fault's induction fails. Both targets are part of CI. A mutant inside the upper segments' carries survives the bench for the same reason; the proof stands for those cases, and the mutants check counts them as survivors.

BIST against SRAM faults
~~~~~~~~~~~~~~~~~~~~~~~~

The kit's behavioural SRAM model is ideal, so the ``bist`` run only shows that March C- passes on good SRAMs. A second bench, ``tia_bist_fault_tb``, runs BIST on SRAMs with cell faults. It places ``tia_top`` as ``dut``, drives only its pins and is an extra bench of both sign-off configurations, so it counts for coverage and mutants but not at a release.

Both configurations give the three SRAMs our own model (``tb/sram_models``). It wraps the kit's behavioural core ``SRAM_2P_behavioral_bm_bist``, which is read where the PDK installs it, and passes every pin to the core unchanged. Sign-off builds every simulation with ``FUNCTIONAL`` defined, and under that define the kit's own model is the same core with nothing around it. With no fault selected our model therefore gives the kit's behaviour, so the main bench and gate simulation see the same SRAMs as before. The fault parameter of the kit's core is not used. The flow does not read these models.

With our model in place we ran, on the release 1.0 build, ``signoff run signoff/NAME.toml --only lock,design,bench`` (pass at both levels), ``--only gatesim`` (24 of 24 runs on both netlists at both levels) and ``--only macros`` on the partition, which finds the model's pins equal to the LEF's.

A fault is selected with ``+sram_faultN=PATH,KIND,WORD,BIT``, N from 0 to 11. A model takes the fault whose PATH is part of its own instance path (for example ``u_channel2.u_sum_ram``), and at most one. It keeps the true value of the faulty bit itself and puts it into every word that a port reads from that address. A read in the cycle of a write on the same port returns the word as written, as in the kit's core.

.. list-table:: Fault kinds
   :header-rows: 1
   :widths: 10 42 48

   * - kind
     - behaviour of the cell
     - what it needs of BIST
   * - ``stuck0``, ``stuck1``
     - holds 0 (1) whatever either port writes
     - a read of the other value
   * - ``read_a``
     - read inverted on port A, right on port B
     - reads on port A
   * - ``read_b``
     - read inverted on port B, right on port A
     - reads on port B
   * - ``write_a``
     - a write through port A leaves the cell as it was
     - writes on port A that no other port repeats
   * - ``write_b``
     - a write through port B leaves the cell as it was
     - writes on port B
   * - ``disturb``
     - a read without a write flips the cell and returns the flipped value
     - plain reads, not reads that also write

Each run resets the design, enables the BIST interrupt and writes ``BIST_CTRL.START``. It requires ``BIST_STATUS`` bit 0 while BIST runs and ``irq`` within 11,000 cycles. ``BIST_STATUS`` must then read exactly the done bit, and the any-fail bit with the fail flags of the SRAMs that the run names, and ``IRQ_STATUS`` must read 0x2. The bench takes the expected flags from the same plusargs as the models, so a fault that reaches no SRAM fails the run. The table gives each run's faults as kind, word and bit.

.. list-table:: Runs of ``tia_bist_fault_tb``
   :header-rows: 1

   * - SRAM
     - ``faults_1``
     - ``faults_2``
     - ``faults_3``
   * - channel 0 histogram
     - ``read_a`` 300, 7
     - ``write_b`` 1, 30
     - ``stuck1`` 0, 31
   * - channel 0 sums
     - ``write_a`` 0, 0
     - ``read_b`` 254, 2
     - ``stuck0`` 33, 17
   * - channel 0 counts
     - ``disturb`` 255, 15
     - 
     - 
   * - channel 1 histogram
     - ``write_b`` 511, 31
     - ``read_a`` 511, 0
     - 
   * - channel 1 sums
     - ``read_b`` 128, 16
     - ``disturb`` 0, 31
     - 
   * - channel 1 counts
     - ``stuck1`` 17, 3
     - ``write_a`` 255, 15
     - ``stuck0`` 255, 15
   * - channel 2 histogram
     - ``stuck0`` 256, 20
     - 
     - ``disturb`` 511, 1
   * - channel 2 sums
     - ``read_a`` 255, 31
     - ``write_b`` 64, 5
     - 
   * - channel 2 counts
     - ``write_a`` 77, 8
     - ``read_b`` 0, 0
     - 
   * - channel 3 histogram
     - ``read_b`` 0, 0
     - ``write_a`` 255, 9
     - 
   * - channel 3 sums
     - ``disturb`` 200, 12
     - ``stuck1`` 255, 0
     - ``write_a`` 128, 25
   * - channel 3 counts
     - 
     - ``read_a`` 1, 11
     - ``write_b`` 200, 6
   * - ``BIST_STATUS``
     - 0x07FF_0006
     - 0x0FBB_0006
     - 0x0C63_0006

A fourth run, ``clean``, names no fault and requires ``BIST_STATUS`` 0x0000_0002. Every kind appears in each of the three SRAM types. ``read_a``, ``read_b``, ``write_a``, ``write_b`` and ``disturb`` appear in every channel, and ``write_a`` in a pattern SRAM of every channel. The words include the first and last of each SRAM and both sides of address 256. The four runs take about 1.1 s of wall time together.

On the RTL every run passes. With the collar or boundary changed by hand as in the three mutants below, the runs fail on exactly the flags that the table predicts:

.. list-table::
   :header-rows: 1
   :widths: 42 16 42

   * - change
     - kind that shows it
     - flags missing
   * - ``bist_port_b_pin`` stuck at 1 in ``tia_boundary`` (March on port B in both passes)
     - ``read_a``, ``write_a``
     - every ``read_a`` and ``write_a`` SRAM
   * - ``ram_bist_wen`` stuck at 1 in ``tia_bist_collar`` (every March read also writes the word it expects)
     - ``disturb``
     - every ``disturb`` SRAM
   * - ``pattern_men_b`` equal to ``memory_enable & pattern_range`` in ``tia_bist_collar`` (port B of the pattern SRAMs repeats port A's operations)
     - ``write_a``
     - ``write_a`` in the sums and counts, not in the histogram

The fault bench runs on the RTL only, because gate simulation takes the design's own bench. The faults are single static bit faults. Coupling faults, address decoder faults and faults that need a delay or a second read (retention, deceptive read disturb) are not modelled, and March C- with solid data would not find the last two.

Scan capture on the final netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make scan-capture-sim`` runs a shift, capture and shift sequence on the final netlists of the partition alone and of the chip (the top's with the four partitions'). ``scripts/scan_capture_sim.py`` traces every chain in the netlist from its ``scan_in`` pin through buffers to its ``scan_out`` pin and checks the lengths against the flow's chain report. The bench (``tb/scan/scan_capture_top_tb.sv``, or the partition's) shifts a random state into all chains, lowers ``scan_en`` for one cycle between a ``clk_shift3`` edge and the next ``clk_shift0`` edge, and shifts the captured state out while new random bits shift in. The TDC and host pins (every input of the partition alone) are held at random values, ``hresetn`` high, ``clk_meas`` and ``hclk`` low. The final netlist runs in Verilator on the cells' Liberty functions and the kit's SRAM model.

The reference is each level's netlist before scan insertion, the flow's synthesis result, in which every flop has the name it has in the final netlist. It runs in Icarus, four-state, under the same bench and clocks. After two shift cycles its flops take the loaded state directly, and they are read after the capture cycle. Both simulations clock the four groups in the order ``clk_shift0`` to ``clk_shift3``, so partition 0 reads the top's boundary registers as loaded and partitions 1 to 3 read them as captured, while the top reads every partition's outputs as loaded.

Every flop on a chain is compared with the reference, except those listed below. The bits that leave a chain during the load must also be the bits shifted in, so a broken chain is reported as such and not as a capture mismatch.

- Masked: flops whose data, clock or reset an SRAM's ``DOUT`` reaches with no flop between, found in the reference netlist. The SRAMs are held off in capture, so these flops take an unknown value. The reference's SRAMs give X, and the kit's model in the two-state simulation gives a known word, so a flop outside the mask that an SRAM output reaches would show as a mismatch.
- Not compared: the top's five plain flops, the shift clock divider (``phase0``, ``phase1``), ``phase_marker`` and the two stages of the ``test_mode`` synchronizer, which are not on a chain. They are listed in the log with their reason. Any other flop off a chain, or a chain flop without a namesake in the reference, fails the run.

.. list-table:: Scan capture on release 1.0's final netlists (closure_3), seed 1 (``make scan-capture-sim``)
   :header-rows: 1

   * - level
     - chains
     - flops on chains
     - compared
     - changed by the capture
     - masked
     - mismatches
     - time, 4 threads (2 threads)
   * - ``tia_channel``
     - 8, 329 to 330 flops
     - 2,633
     - 2,473
     - 588
     - 160
     - 0
     - 61 s (81 s)
   * - chip
     - 35, 329 to 358 flops
     - 11,606
     - 10,966
     - 2,284
     - 640
     - 0
     - 139 s (192 s)

The 640 masked flops are the 160 of each partition: the read data registers behind port A of the three SRAMs (``u_hist.read_data``, ``u_pattern.sum_read_data`` and ``count_read_data``) and the BIST's data registers behind port B (``u_bist.*_data_b``). The four-state reference gives X for exactly these 640. Seed 2 on the chip also passed, with 2,697 flops changed by the capture. ``make scan-capture-sim-fault``, which ``make check-faults`` runs, shows the check failing on two planted faults, each the gate in front of one flop's ``D`` replaced by its complement (``tests/cases/capture_fault.py``):

- In the partition, the XOR in front of ``u_dpll.detect_index[5]``: one mismatch, in chain 7.
- At the top, the XNOR in front of bit 3 of the BIST address that the four boundary registers pass on: mismatches at the four boundary registers and at ``u_bist.ram_bist_addr[3]`` of partitions 1 to 3, in five chains. Partition 0's register shows none, because it captures at the same ``clk_shift0`` edge as the boundary register, which is the stagger at work.

What this check does not show:

- The simulations have no cell delays. They check the captured function and the order of the capture edges, not whether ``scan_en`` reaches every flop inside its window.
- A run applies one random state. It samples the capture logic, with about a fifth of the compared flops changing, and is not a test set with a fault coverage. ``SCAN_CAPTURE_SEED`` draws another state.
- The reference is the synthesized netlist, so an error already made in synthesis is not seen here. Equivalence of the RTL and the netlist is checked by sign-off, with ``scan_en`` at 0.
- The mask comes from the netlist's structure, not from the state. A flop that an SRAM output reaches only through logic that the state blocks is masked all the same.

Mutants
-------

The sign-off mutants check draws 30 mutants over all modules and 20 in control logic at each level, and ``--seed`` gives other draws. We ran the default draw and seeds 2 and 3 at both levels on the release 1.0 RTL, with the main bench and the fault bench (BIST against SRAM faults above). The draws are those of the earlier runs, since the RTL has not changed.

.. list-table:: Mutants caught (``signoff run signoff/NAME.toml --only coverage,mutants --seed N -j 2``, no ``--seed`` for seed 1; coverage passed in every run)
   :header-rows: 1

   * - level
     - seed
     - all modules
     - control logic
   * - top
     - 1
     - 30 of 30
     - 19 of 20
   * - top
     - 2
     - 30 of 30
     - 19 of 20
   * - top
     - 3
     - 28 of 30
     - 19 of 20
   * - partition
     - 1
     - 29 of 30
     - 19 of 20
   * - partition
     - 2
     - 28 of 30
     - 20 of 20
   * - partition
     - 3
     - 30 of 30
     - 19 of 20

Three of these mutants are caught only by the fault bench, which does not count at a release. With the main bench alone the scores are 29 of 30 for the top with seed 2 and 18 of 20 for the partition with seeds 1 and 3, still above the bars of 26 and 14.

Every mutant that these runs leave is listed under Equivalent mutants below. The next table names, for each mutant of these draws that the other checks let through, the check that catches it.

.. list-table::
   :header-rows: 1
   :widths: 10 8 42 40

   * - level
     - seed
     - mutant
     - caught by
   * - top
     - 1
     - ``tia_mbist``: ``bist_ren`` takes ``!bist_men`` (no March read ever happens)
     - ``scan_shift``: BIST in capture mode sets no fail flag
   * - top
     - 2
     - ``tia_boundary`` of channel 3: ``bist_port_b_pin`` stuck at 1 (both March passes on port B)
     - ``faults_2`` of the fault bench: the ``read_a`` and ``write_a`` SRAMs of channel 3 set no flag
   * - top
     - 2
     - ``tia_sram_256x16`` of channel 3: ``a_men`` stuck at 1
     - ``scan_shift``: ``PAT_COUNT[200]`` read in capture returns the stored word
   * - top
     - 2
     - ``tia_sram_256x32`` of channel 1: ``a_men`` stuck at 1
     - ``scan_shift``: ``PAT_SUM[200]`` read in capture returns the stored word
   * - top
     - 2
     - ``tia_irq``: ``irq`` not reset
     - ``reset_fab``: ``irq`` still high 1 ns after ``hresetn`` falls
   * - top
     - 2
     - ``tia_channel_regs`` of channel 2: ``hist_read`` ignores ``request``
     - ``workload``, ``forward``, ``tracking``, ``gate``: the ``HIST[0]`` read before the arm keeps port A on bin 0 through the acquisition
   * - top
     - 2
     - ``tia_stats`` of channel 3: ``edge_count[16]`` stuck at 0
     - ``window``: ``EDGE_COUNT`` after the 66,000-cycle window
   * - top
     - 3
     - ``tia_boundary`` of channel 1: ``bist_clear_pin`` inverted
     - ``scan_shift``: BIST in capture mode, channel 1's flags cleared again
   * - top
     - 3
     - ``tia_bist_collar`` of channel 1: ``clear`` inverted
     - as above
   * - partition
     - 1
     - ``tia_sram_512x32``: ``test_mode`` stuck at 0 in ``a_men``
     - ``scan_shift``: ``HIST[300]`` read in capture returns the stored word
   * - partition
     - 1
     - ``tia_bist_collar``: ``ram_bist_wen`` stuck at 1 (every March read also writes the word it expects)
     - ``faults_3`` of the fault bench: the ``disturb`` SRAM sets no flag
   * - partition
     - 2
     - ``tia_sram_256x32``: ``~test_mode`` stuck at 1 in ``a_men``
     - ``scan_shift``: ``PAT_SUM[200]`` read in capture returns the stored word
   * - partition
     - 2
     - ``tia_channel_regs``: ``hist_read`` ignores ``request``
     - as for the top
   * - partition
     - 3
     - ``tia_bist_collar``: ``clear`` stuck at 1 for the fail flags
     - ``scan_shift``: BIST in capture mode sets no fail flag of channel 0
   * - partition
     - 3
     - ``tia_bist_collar``: ``pattern_men_b`` ignores ``hist_men_b`` (port B of the pattern SRAMs repeats port A's operations)
     - ``faults_3`` of the fault bench: the ``write_a`` sums SRAM of channel 3 sets no flag

Equivalent mutants
~~~~~~~~~~~~~~~~~~

The survivors below change no output of ``tia_top`` for any input sequence that the interface note allows. Some of them change a partition output that the top never uses. The reruns above left exactly these nine, and the reasons are unchanged from the earlier runs.

.. list-table::
   :header-rows: 1
   :widths: 8 6 30 56

   * - level
     - seed
     - mutant
     - reason
   * - top
     - 1
     - ``tia_ahb_bridge_meas``: ``busy`` never set
     - ``busy`` only holds back a request toggle that arrives while an access is still on the register bus. In normal traffic the next toggle follows the response. After ``hresetn`` the last access that the bridge accepts is taken before the synchronized ``hresetn`` falls, and it is answered within 6 cycles. The next request must first pass at least one cycle of reset, the address phase, two settling cycles and the two-flop synchronizer, so it arrives after that answer, with ``hclk`` at 50 MHz and with both halves on ``clk_shift0`` in the test modes.
   * - top
     - 2
     - ``tia_pattern`` of channel 0: ``ram_read_enable`` stuck at 1
     - Port A of the pattern SRAMs reads in every functional cycle. The data registers behind ``DOUT`` are used only while they hold the word of a requested read, and the wrappers still hold the macros off in the test modes.
   * - top, partition
     - 3, 2
     - ``tia_tdc_input``: ``edge_valid`` not reset
     - An edge left in the port register after a reset is dropped in ``tia_timestamp``, which passes an edge only with ``slot_run``. No acquisition can be armed within the few cycles that the edge needs to get there.
   * - top
     - 3
     - ``tia_dpll`` of channel 3: ``filter_valid`` ignores ``clear``
     - ``filter_valid`` already needs ``slot_run``. The sequencer issues a clear only in idle, where ``run`` is low, and ``run`` and ``clear`` reach the partition through the same number of registers, so the two are never high in one cycle.
   * - top
     - 3
     - ``tia_boundary`` of channel 3: ``acq_run`` not reset
     - In functional mode ``clk_meas`` runs during reset, so the register takes the sequencer's reset value before the partition leaves reset. In the test modes the shift clocks stop during reset, but after release the first ``clk_shift3`` edge comes 30 ns after the first ``clk_shift0`` edge, which has already loaded 0.
   * - partition
     - 1
     - ``tia_channel_regs``: ``request`` not reset
     - In functional mode ``clk_meas`` runs during reset and ``request`` takes the boundary's reset ``reg_req``. In the test modes it can keep a 1 through reset and then makes one read of word 0, an SRAM held off in those modes. Its ``reg_ack`` reaches the top 4 cycles after release, while the register bus is not waiting for a channel, so it is dropped. A host request takes longer than that to reach the register bus after a reset.
   * - partition
     - 1
     - ``tia_acq_ctrl``: ``acq_busy`` ignores ``clear``
     - ``acq_busy`` rises 3 cycles after the clear pulse at the port instead of 2, which is still within the 3 cycles that the interface note gives. The top first looks at it 5 cycles after the pulse, and the fall of ``acq_busy`` is unchanged.
   * - partition
     - 2
     - ``tia_stats``: ``square_sum_valid`` ignores ``clear``
     - ``square_valid`` needs a counted edge, which needs a running channel. A clear comes only in idle, at least 32 cycles of drain after the last counted edge.
   * - partition
     - 3
     - ``tia_acq_ctrl``: ``clear`` not reset
     - In functional mode it takes the boundary's reset ``acq_clear``. In the test modes it can keep a 1 through reset and then clears statistics, flags and PLL, which reset has already set to the same values, and starts a sweep whose SRAM writes the test-mode hold blocks. A test mode is left only through another ``rst_meas_n`` (interface note, Test clocks and their phase), which stops the sweep.
