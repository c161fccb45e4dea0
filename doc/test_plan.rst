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
     - ``rst_meas_n`` alone during an acquisition and during a transfer: ERROR while in reset, the first transfers once the interface's bound after release has passed, reset values, SRAM contents kept, and the histogram counts up to the cycle of the reset.
   * - ``reset_fab``
     - ``hresetn`` alone during SRAM reads, writes and an acquisition, transfers in the first cycle after release, the ``clk_meas`` side kept. ``irq`` must be low 1 ns after ``hresetn`` falls, before any ``hclk`` edge. ``hresetn`` alone is applied with the functional clocks only (see below).
   * - ``conflicts``
     - Host requests to SRAMs, the calibration table, ``CTRL`` and ``BIST_CTRL`` during clear, acquisition and BIST, each with the outcome that the interface note gives.
   * - ``bist``
     - March C- on all twelve SRAMs with no fail flag, the cycle count within 5% of 10,300, the tables overwritten, and a BIST cut by ``rst_meas_n``, which must leave ones below one address in every SRAM.
   * - ``scan_shift``
     - 400 shift cycles of random scan data with ``scan_phase`` checked at every ``clk_test`` edge. In capture mode the host port runs on ``clk_shift0``, each partition takes its TDC pins only at its own phase, host reads never return the word stored in the SRAM, and a BIST sets all twelve fail flags. After test mode the SRAM words written before it are still there.
   * - ``regs``
     - ID and reset values, read-back of every RW register, ERROR for read-only writes, unmapped words, sizes and alignment, IDLE and BUSY, the calibration table, and the interrupt.
   * - ``window``
     - Edges while idle and in clear, a window that starts before the arm, values taken at the arm, one-cycle and 66,000-cycle windows, a far window ended by ABORT, the UI and TIE clamps, and a second start without a clear.

Two capture checks rest on the test-mode hold of the SRAMs. The SRAM wrappers hold every macro off in the test modes, so a macro returns the same word, unknown to us, for every read. We therefore only require that a host read of an SRAM word in capture does not return the word stored there, which is a marker that no other SRAM word holds. March C- expects zeros in its second element and ones in its third, so a macro that returns one word for every read must fail by the third element, whatever that word is. The bench reads ``BIST_STATUS`` 1,700 cycles after the start, once the third element has begun, and requires all twelve fail flags.

``hresetn`` alone is not tested in the test modes. There both halves of the bridge run on ``clk_shift0``, and in a separate simulation a one-cycle ``hresetn`` pulse that falls just after a ``clk_shift0`` edge, during a channel read, gave the first read after release the ID word or the cut read's data with OKAY, and the second read ERROR. The interface note therefore lets ``hresetn`` fall in the test modes only while ``rst_meas_n`` is low, and the bench applies ``hresetn`` alone with the functional clocks only. No run pulses ``hresetn`` in a test mode.

The 66,000-cycle window carries ``EDGE_COUNT`` past 2^16. Its bits 17 to 31 and its saturation are not reached by any run, because they take 2^17 to 2^32 edges.

The twelve runs take 25.3 s of wall time together (the top's bench check, ``signoff run signoff/tia_top.toml --only bench -j 1``), against a limit of 40 s.

Mutants
-------

The sign-off mutants check draws 30 mutants over all modules and 20 in control logic at each level, and ``--seed`` gives other draws. We ran the default draw and seeds 2 and 3 at both levels.

.. list-table:: Mutants caught (``signoff run signoff/NAME.toml --only coverage,mutants --seed N``; coverage passed in every run)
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
     - 29 of 30
     - 19 of 20
   * - top
     - 3
     - 28 of 30
     - 19 of 20
   * - partition
     - 1
     - 29 of 30
     - 18 of 20
   * - partition
     - 2
     - 28 of 30
     - 20 of 20
   * - partition
     - 3
     - 30 of 30
     - 18 of 20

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

Equivalent mutants
~~~~~~~~~~~~~~~~~~

The survivors below change no output of ``tia_top`` for any input sequence that the interface note allows. Some of them change a partition output that the top never uses. Three only weaken what BIST finds on a defective SRAM. The kit's SRAM model is ideal, and its fault option is a parameter, which the bench does not override, so no simulation of this bench can show them.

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
     - ``tia_boundary`` of channel 3: ``bist_port_b_pin`` stuck at 1
     - Channel 3 runs both March passes on port B. Port B passes what port A would on an SRAM without defects. Only a defect of port A alone would go unseen.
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
     - ``tia_bist_collar``: ``ram_bist_wen`` stuck at 1
     - Every March read also writes ``bist_data``, the value that the read expects, and the kit's model then returns the written word. An SRAM without defects holds that word anyway. Outside BIST the macros do not select their BIST pins.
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
   * - partition
     - 3
     - ``tia_bist_collar``: ``pattern_men_b`` ignores ``hist_men_b``
     - In the port A pass the pattern SRAMs' port B repeats each operation at the same address with the same data, and the compare uses port A. Around a change of ``BIST_EN`` no operation is under way, so no access results.
