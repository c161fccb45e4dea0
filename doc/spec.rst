Tabor-TIA specification
=======================

Tabor-TIA is the digital back end of a tester timing-measurement chip. Four identical channel partitions (``tia_channel``, instances ``u_channel0`` to ``u_channel3``) take TDC edge codes, timestamp them, track the data rate with a digital PLL and build jitter tables in SRAM. The top (``tia_top``) holds the AHB-Lite host port, the 40-bit time base, the acquisition sequencer, memory BIST and scan control. The kit is IHP SG13G2, the flow OpenROAD-flow-scripts, the RTL SystemVerilog. Ports and registers are given in the interface note; this note gives the function, the arithmetic, the clocks, the floorplan and the budgets.

Channel function
----------------

Each ``clk_meas`` cycle is one slot. In slot k the partition's pins carry at most one edge: ``tdc_valid``, its polarity ``tdc_edge`` (1 for rising) and its raw code ``tdc_code``. The coarse time of slot k, t(k), is the value of the top's time base counter in that cycle. Every channel accepts one edge in every slot, and every edge that lies in the gate window updates its histogram bin and pattern entry, with no stall.

We define the channel's results by the slot-by-slot arithmetic below. The reference model in ``model/`` implements it, and the RTL must give the same table, statistics and status values for any edge stream. All quantities are integers. ``>>>`` is an arithmetic shift right (floor division by a power of two), ``mod`` gives a result in 0 .. m-1, and ``s48(x)`` reads x mod 2^48 as a signed 48-bit number.

Fine correction
~~~~~~~~~~~~~~~

The calibration table holds ``CAL_ENTRIES`` segments (64 in this design, a power of two), each with ``BASE`` (10 bits) and ``SLOPE`` (8 bits, 4 fraction bits). With ``SEG = log2(CAL_ENTRIES)`` and ``OFS = 8 - SEG``::

    s = code >> OFS
    o = code mod 2^OFS
    f = min(1023, BASE[s] + ((SLOPE[s] * o) >> 4))
    T = (t(k) mod 2^30) * 1024 + f                     40-bit timestamp

After reset the table is the identity: ``BASE[s] = s * 2^OFS * 4`` and ``SLOPE[s] = 64``, so f = 4 * code.

Phase detector, NCO and loop filter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The PLL state is the predicted ideal edge ``P`` (48 bits, 8 fraction bits, modulo 2^48), the unit interval ``U`` (24 bits, 8 fraction bits), the ideal-edge index ``N`` and the index of the last edge ``L`` (16 bits each, modulo 2^16), the bit history ``H`` (8 bits) and the flag ``started``. ``S(k) = (t(k) mod 2^30) * 2^18`` is the start of slot k in the same units as ``P``. From the start slot's NCO step on, the clamp keeps the unit interval at least one clock period, so the NCO moves by at most one ideal edge per slot and no divider is needed; a ``UI_INIT`` below 0x4_0000 is used unclamped by that one step.

While the channel runs, each slot k does, in this order:

1. If slot k has an edge and ``started`` is 0, the edge starts the PLL: ``P = T * 256``, ``U = UI_INIT``, ``N = 0``, ``L = 0``, ``H = 0``, ``started = 1``. This edge is not counted and makes no correction.
2. If slot k has an edge and ``started`` was already 1, the phase detector runs on the state of slot k::

       D = s48(T * 256 - P)
       sel = 1 if D >= (U >> 1) else 0
       D = D - sel * U
       TIE = clamp(D >>> 8, -2^17, 2^17 - 1)                  18-bit signed
       M = (N + sel) mod 2^16
       n = min(255, (M - L) mod 2^16)                           run length in UI
       L = M
       fill = 1 - polarity
       H = (fill ? 0xFF : 0x00)                          if n >= 8
       H = ((H << n) | (fill ? 2^n - 1 : 0)) mod 256     otherwise
       dP = (TIE * KP) >>> KP_SHIFT                            KP and KI unsigned
       dU = (TIE * KI) >>> KI_SHIFT

   The pattern index of the edge is the new ``H``: its last ``n`` bits are the run that ends at this edge, which is low before a rising edge. The corrections ``dP`` and ``dU`` belong to slot k.
3. If ``started`` is 1 after steps 1 and 2, the NCO moves to slot k+1, with the corrections of slot k-3 (zero where that slot had none)::

       step = 1 if s48(S(k+1) - P - (U >> 1)) >= 0 else 0
       P = (P + step * U + dP[k-3]) mod 2^48
       U = clamp(U + dU[k-3], 1024 * 256, 2^24 - 1)
       N = (N + step) mod 2^16

So a correction made by the edge of slot k is first seen by the phase detector of slot k+4. That is the loop delay of the pipeline below. When the channel stops running, ``started`` falls and corrections still in flight are dropped. ``U`` keeps its last value, which ``UI`` reads, until the next start edge, a clear or a reset sets it again. A clear or reset sets ``U`` to 0.

Tables and statistics
~~~~~~~~~~~~~~~~~~~~~

An edge is counted when its PLL had already started and the gate window contains t(k). A counted edge updates:

- the histogram bin ``b = clamp((TIE >>> HIST_SHIFT) + 256, 0, 511)``: ``HIST[b] = HIST[b] + 1``, or, if ``HIST[b]`` is 2^32 - 1, no change and the sticky flag ``STATUS`` bit 1,
- the pattern entry ``H``: if ``PAT_COUNT[H]`` is 65535, no change and the sticky flag ``STATUS`` bit 2; else ``PAT_COUNT[H] + 1`` and ``PAT_SUM[H] = (PAT_SUM[H] + TIE) mod 2^32``,
- ``EDGE_COUNT + 1`` (saturating at 2^32 - 1), ``TIE_SUM + TIE`` (mod 2^48), ``TIE_SQ + TIE^2`` (mod 2^64), ``TIE_MIN``, ``TIE_MAX``,
- ``TS_LAST = T``, and ``TS_FIRST = T`` for the first counted edge since the last clear or reset.

Channel pipeline
----------------

The pipeline takes one edge per cycle. Cycle 0 is the port register of the edge of slot k, and cycle j is absolute cycle k+j.

.. list-table::
   :header-rows: 1

   * - cycle
     - unit
     - work
   * - 0
     - ``tia_tdc_input``
     - port register
   * - 1
     - ``tia_timestamp``
     - select the calibration segment (host reads of the table share this multiplexer)
   * - 2
     - ``tia_timestamp``
     - interpolate and cap at 1023; the slot's run and gate bits join here
   * - 3
     - ``tia_dpll``
     - phase detector, TIE clamp and M = N + sel, and the NCO step of the same slot
   * - 4
     - ``tia_tie``, ``tia_dpll``
     - run length, history, bin and pattern index; loop filter, first stage
   * - 5
     - ``tia_dpll``
     - loop filter, second stage, into the correction register
   * - 6
     - ``tia_dpll``
     - the NCO step of slot k+3 adds the correction, which the phase detector of slot k+4 sees in cycle 7
   * - 5 to 8
     - ``tia_hist``, ``tia_pattern``
     - SRAM read on port A, read data register, add with forwarding, write on port B
   * - 5 to 7
     - ``tia_stats``
     - timestamp, sums, extremes, edge count and the square in three slices

The NCO keeps its phase relative to the start of the slot, P - S(k), so the phase detector needs only the corrected fine code f, and the NCO steps back one period in every slot. The full timestamp T is formed in ``tia_stats`` from the aligned time base. This matches the arithmetic above because the time base counts by one in every cycle. The PLL loop, from the port register to the updated prediction, takes 7 of the 10 cycles that the requirements allow.

Read-modify-write
~~~~~~~~~~~~~~~~~

The histogram SRAM reads on port A and writes on port B in every cycle. An edge's bin is read in one cycle, its data is registered at the macro's pins in the next, and the sum is written in the cycle after. Up to three updates are between read and write at any time. Each edge compares its address with the three updates ahead of it and, where one matches, takes the newest matching value in place of the SRAM's data. The SRAM's read data for an address that is written in the same cycle is never used. The pattern table does the same with its sums and counts SRAMs, which share one address. Consecutive pattern indices differ in their last bit when polarities alternate and the run length is at least one, so with a well-formed edge stream pattern repeats come at distances two and three. Two edges of one polarity in a row, or a run length of zero, repeat an index at distance one, and histogram bins repeat at any distance, so both tables forward at every distance.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - modes
   * - ``clk_meas``
     - port ``clk_meas``
     - 8.503 ns
     - func
   * - ``clk_fab``
     - port ``hclk``
     - 20 ns
     - func
   * - ``clk_test``
     - port ``clk_test``
     - 10 ns
     - shift, capture
   * - ``clk_shift0`` to ``clk_shift3``
     - divided from ``clk_test``
     - 40 ns, rising at 0, 10, 20, 30 ns
     - shift, capture

The partition has one clock port, ``clk``. Its constraints name the clock ``clk_meas`` in func and ``clk_shift`` in shift and capture. Modes are func (``test_mode`` 0, ``scan_en`` 0), shift (1, 1) and capture (1, 0). The capture constraints leave ``scan_en`` free, so that its change into and out of capture is timed. Setup uncertainty is 3% of each period and hold uncertainty 50 ps.

Host bridge across the two resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The host bridge crosses between the clock domains and between their resets. Its ``hclk`` side loads ``request_write``, ``request_address`` and ``request_wdata`` at one edge, decides the send into ``commit`` at the next and flips ``request_toggle`` from ``commit`` at the one after. The ``clk_meas`` side takes the fields once the synchronized toggle has moved and runs the access on the register bus. It takes the answer into ``response_error`` and ``response_rdata`` and flips ``response_toggle`` two edges later. ``ready`` tells the ``hclk`` side that the ``clk_meas`` side is out of reset. A request is outstanding while the synchronized response toggle differs from the request toggle, and the ``hclk`` side sends nothing while one is outstanding.

.. list-table::
   :header-rows: 1

   * - registers
     - clock
     - cleared by
   * - AHB slave, bridge state (``holding``, ``sending``, ``waiting``), ``held_error``
     - ``hclk``
     - ``hresetn``
   * - ``commit``, ``request_toggle``, the request fields, the response and ready synchronizers
     - ``hclk``
     - both resets low together, released on ``hclk`` by ``u_handshake_reset_sync``
   * - ``u_scan_ctrl.u_meas_reset_sync``: ``stage1``
     - ``clk_meas``
     - ``rst_meas_n``, at once
   * - ``u_scan_ctrl.u_meas_reset_sync``: ``stage2``, ``stage3``
     - ``clk_meas``
     - in the test modes only, while ``rst_meas_n`` is low
   * - ``ready``, ``wake_count``, ``request_seen``, ``host_*``
     - ``clk_meas``
     - the domain's reset from ``stage3``
   * - request synchronizer, ``refusing``, ``answer``, ``answer_held``, ``response_toggle``, ``response_error``, ``response_rdata``
     - ``clk_meas``
     - none
   * - each channel's ``table_answered``, ``hist_commit``, ``sum_commit``, ``count_commit``
     - ``clk_meas`` (the partition's clock)
     - the domain's reset from ``stage3``

The ``clk_meas`` domain's reset leaves ``u_scan_ctrl.u_meas_reset_sync`` at a clock edge in both directions. ``stage1`` is cleared by ``rst_meas_n`` at once and set at each edge, so it holds a pulse of any length until the next edge. ``stage2`` and ``stage3`` take it without reset, and ``stage3`` drives the clear of every ``clk_meas`` register of the top and of the four partitions. In functional mode the domain therefore enters reset just after the second ``clk_meas`` edge after the fall of ``rst_meas_n`` (the third, if the fall lies inside the first edge's capture window, where ``stage2`` may go metastable and has a whole cycle to settle), and leaves it just after the third edge after the rise. A pulse of at least one cycle always reaches the domain. A shorter one can be missed when it ends before the edge that follows its fall and the fall lies inside that edge's capture window. The clock runs on in functional mode, so the domain always gets those edges. In the test modes the synchronizer is bypassed and ``rst_meas_n`` clears the domain directly. There ``stage2`` and ``stage3`` are also held at 0 while ``rst_meas_n`` is low, so that when ``test_mode`` falls inside a reset after a scan load, the domain's reset stays low.

Because the reset leaves one flop at edge E and its tree is shorter than a cycle, every ``clk_meas`` register is cleared between E and E+1. Every register and SRAM samples the values from before the reset at E and the reset values at E+1, as with a synchronous reset. This rests on timing that sign-off does not check, since its timer leaves out the registers' clear-to-Q arcs. ``make reset-assert`` times it flat on the final layout at both corners: from ``stage3`` through every clear pin of the domain to every SRAM enable (``MEN``, ``WEN``, ``REN``, ``BIST_EN`` and the BIST enables) and to the data pins of the top's registers without reset, setup at E+1 and hold at E. It also fails when any clear pin of the domain is reached from anything but ``stage3``. The SRAMs' address and data pins are left out, because every SRAM enable comes from registers that the reset clears to 0, so no access starts at E+1 once the enables meet the check. The partitions' registers without reset are pipeline stages whose values are used only under valid flags that the reset clears. ``answer``, ``response_rdata`` and ``response_error`` are left out as well. ``refusing``, which the fall of ``ready`` sets at E+1 and which the check times, holds the response toggle from E+2 until the wake has ended, so nothing that they take at E+1 ever reaches the ``hclk`` side.

``hresetn`` alone touches no register that the ``clk_meas`` side reads, and ``rst_meas_n`` alone touches none that the ``hclk`` side reads but ``ready``. Every register that decides a change of ``request_toggle`` or ``response_toggle`` is a flop that the other side's reset never reaches, or one that a reset can only leave metastable for a whole cycle before the toggle moves, so neither toggle can be seen as two flips.

While ``hresetn`` alone is low, the ``clk_meas`` side runs on. It finishes an access that it has taken and answers it, and the ``hclk`` side drops that answer. The request toggle and fields keep their values, so the ``clk_meas`` side never takes a field as it changes. After release the ``hclk`` side holds a new transfer in wait states until the response toggle equals the request toggle, and only then loads and sends it. A reset at the load edge stops the send that would follow. At the decision edge it can only leave ``commit`` metastable, which settles before the toggle flips, so the whole request is sent or none of it. At the flip edge it reaches nothing that the flip reads.

While the domain is in reset, the ``hclk`` side sees ``ready`` low through its synchronizer and ends every transfer that it has not sent with ERROR. A request that it has sent ends only when the response toggle moves, so an answer given before the reset is still delivered with its own data. The ``clk_meas`` side gives every request without an answer an ERROR answer of its own. ``refusing`` is a flop that samples whether ``ready`` will be low after each edge, so it is high at every edge in reset (the clock runs on in functional mode) and at every edge of the wake. At each such edge the side copies the synchronized request toggle into ``response_toggle`` and sets ``response_error`` if the copy moves it. An answer taken from the register bus at edge e1 flips the toggle at e3 only if ``refusing`` is low there, that is if ``ready`` was still high after e2. A reset at or before e2 may have cut the capture, so the answer is dropped and refused instead.

A channel table write (``HIST``, ``PAT_SUM``, ``PAT_COUNT``) writes its SRAM at that same edge e2, so that the word changes exactly when the answer becomes final. The partition answers at edge P, the top's boundary register takes the answer at P+1 and the bridge's ``answer`` at P+2 (e1), and ``refusing`` decides at P+3 (e2). ``table_answered`` is set at P+1 and the table's commit flop at P+2, and the commit flop drives the SRAM's write enable into edge P+3. Both are cleared by the domain's reset between the same two edges. If the domain enters reset at P+2 or earlier, the word is left and the write ends with ERROR, and if it enters reset at P+3 or later, the write ends with OKAY and the new word. The commands of ``CTRL`` and ``BIST_CTRL`` are decided the same way, since their command flops and ``ready`` are cleared together. The request address and data registers hold until the next request, which the bridge sends only after the answer. In the test modes the partition's edges come 0 to 30 ns after the matching ``clk_shift0`` edge, and the tester's rule for the fall (32 to 38 ns after a ``clk_shift0`` edge) keeps the fall outside every clock's edge of that cycle, so the count of edges decides as it does in functional mode.

Up to release 1.2.2 the domain's reset followed ``rst_meas_n`` at any phase, and a fall inside the capture window of P+3, widened by the reset's skew between ``ready`` and the partitions' commit flops (0.105 to 1.200 ns at the slow corner in release 1.2.2), could end with ERROR after the word changed. From release 1.2.3 on the reset leaves ``stage3`` at an edge, and ``make reset-assert`` shows that every SRAM enable and every top register without reset sees it at one edge.

After release the wake copies the synchronized request toggle into ``request_seen`` at every edge until ``ready`` rises, so a request sent just before or during the reset is refused and never carried out. ``ready`` rises at the thirteenth ``clk_meas`` edge after release in functional mode (three in the reset synchronizer, then ``wake_count`` from 0 to 9) and at the tenth ``clk_shift0`` edge in the test modes, where the synchronizer is bypassed. Until the ready synchronizer shows the fall, the ``hclk`` side can still decide a send, and the toggle then flips one edge later. In functional mode that last flip comes within 3 ``hclk`` periods and 3 ns of the fall of ``ready`` (63 ns). ``ready`` falls at a delay d after the edge E at which the domain enters reset, and the shortest reset releases the domain at E+1. The copy at the edge at which ``ready`` rises then reads what the request synchronizer's first stage took at E+9, 9 ``clk_meas`` periods less d, the synchronizer's capture window and the domain's skew after ``ready`` fell. ``make reset-assert`` holds d within one period through the setup of ``refusing``, which leaves at least 6 ns over the 63 ns. Release 1.2.2 had eight cycles of wake and a reset that fell with the pin, so one more cycle of wake keeps its margin. In the test modes ``clk_shift0`` stops during the reset (see the interface note for the phase of the fall), the stale sends are decided at the first two edges after release, and their flips are copied by the sixth edge. A flip that missed the wake would be accepted after it and answered normally, so the bound decides only between ERROR and a late but whole access.

The slave reads ``held_error``, which takes ``response_error`` at every ``hclk`` edge but the one that forwards a response. ``response_error`` settles no later than ``response_toggle`` moves, so ``held_error`` has had a full cycle when the slave samples it, and ``response_rdata`` is still from the answer.

Both resets low together clear both sides' handshake registers. The ``hclk`` side's are cleared as soon as both pins are low, while the ``clk_meas`` side enters reset two or three edges after the fall of ``rst_meas_n``. A request toggle that the clear moves reaches ``request_sync`` two edges after the clear, at the earliest at the edge at which the domain enters reset. A request taken there is cut by the reset before the next edge, and ``refusing`` then aligns ``response_toggle`` with the toggle, so the clear carries out nothing. The wake then aligns ``response_toggle`` with the request toggle at 0. A test mode is entered and left only while both resets are low, so the clock muxes switch while every bridge register on ``hclk`` and the ``clk_meas`` registers that drive the register bus are held in reset. The unreset ``clk_meas`` registers may take a stray value then, and the wake aligns them before ``ready`` rises. Every bridge register is on a scan chain, so after the chains have been loaded both resets must be low together once before the AHB port is used.

Timing budgets
--------------

Every budget here is taken at the slow corner (1.08 V, 125 C) with 5% early and late derates on cells and nets. Hold is checked at the fast corner (1.32 V) as well. On ``clk_meas`` the setup uncertainty is 0.256 ns. Cell figures come from the kit's slow and fast Liberty at a clock slew of 0.2 ns (slow) and 0.1 ns (fast). Every flop is counted as the scan flop ``sg13g2_sdfrbp_1``, whose setup time on D is 0.31 ns at the slow corner for a data slew of 0.07 ns. The plain ``sg13g2_dfrbp_1`` needs 0.17 ns.

SRAM read path
~~~~~~~~~~~~~~

The histogram's read is the longest path in the partition. ``DOUT`` goes straight into a flop placed at the macro's pin edge, and the add starts in the next cycle. The table gives clock to ``DOUT`` from the slow Liberty at a load of 5 fF (one flop and a short wire), the same with the 5% late derate, and what is left of the period after the flop's setup time and the uncertainty.

.. list-table::
   :header-rows: 1

   * - SRAM
     - clock to ``DOUT`` (ns)
     - with late derate (ns)
     - left for wire and skew (ns)
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 6.62
     - 6.95
     - 0.99
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 5.33
     - 5.60
     - 2.34
   * - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - 5.15
     - 5.41
     - 2.53

The 0.99 ns of the histogram covers the wire from ``DOUT`` to its flop and the skew between the macro's clock pin and that flop, which leaves no room for logic ahead of the flop.

SRAM input hold
~~~~~~~~~~~~~~~

The SRAMs' input hold times are long, and longest at the slow corner. The table gives them from the Liberty at a data slew of 0.1 ns (slow) and 0.06 ns (fast). ``ADDR`` is the same on all three macros.

.. list-table::
   :header-rows: 1

   * - pins
     - hold, slow (ns)
     - hold, fast (ns)
   * - ``DIN`` of the 512x32 and 256x32
     - 1.01
     - 0.37
   * - ``DIN`` of the 256x16
     - 0.79
     - 0.29
   * - ``ADDR``
     - 0.94
     - 0.37

A flop's clock to Q is 0.37 ns at the slow corner and 0.16 ns at the fast one. With the early derate and the 50 ps hold uncertainty, a histogram ``DIN`` bit therefore needs about 0.71 ns of added delay at the slow corner and 0.27 ns at the fast one. The slow corner binds, so the flow repairs hold at both corners. One ``sg13g2_dlygate4sd3_1`` gives about 0.6 ns at the slow corner.

PLL loop
~~~~~~~~

The loop from the port register to the NCO is fixed by the pipeline (Channel pipeline) and by the arithmetic, which applies the corrections of slot k-3. It stays three cycles inside the requirement's limit. A further stage in the loop would change that arithmetic and the reference model with it, so the filter's two-stage multiply must close as it stands.

Time base
~~~~~~~~~

The time base counts ``clk_meas`` cycles in 40 bits. Up to release 1.2.3 it was one 40-bit incrementer, whose carry took 7.65 ns of the 8.5 ns period from ``time_count[1]`` to ``time_count[39]`` at the slow corner, clock-to-output included; it was the top's worst setup path, +0.126 ns in release 1.2.3, and a trial that moved its leaves by 0.03 ns against each other and routed its first bit's net longer took it to -0.137 ns (run record release_123). From release 1.2.4 on it is five segments of eight bits. Segment 0 steps in every cycle, and segment k steps when a register ``carry[k]`` is 1. ``carry[k]`` is set at the edge where segment 0 is one short of all ones and segments 1 to k-1 are all ones; no higher segment steps at that edge, so in the next cycle ``carry[k]`` is 1 exactly when segments 0 to k-1 are all ones, which is the carry of a 40-bit count. The count is therefore the same in every cycle, and the longest path is one segment's increment or one carry's compare. ``make time-base-proof`` proves the equality with a plain 40-bit count by k-induction, from the reset on, with the reset free to fall and rise at any later edge, and ``make time-base-proof-fault`` sees the proof fail on a copy whose carries are set one cycle early. The four carry registers have the reset of the count and join the scan chains like it.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers, at every corner, so the clock's insertion delay enters none of them. Every minimum delay is 0.0 ns, but for the partition's TDC inputs (below). What remains inside the block is the period less the outside delay and the setup uncertainty, and for inputs less the flop's setup time as well. For outputs it covers the register's clock to Q, the output buffer and the wire.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside (ns)
     - uncertainty (ns)
     - inside (ns)
   * - ``tdcK_*``
     - ``clk_meas``
     - 3.4
     - 0.256
     - 4.54
   * - AHB inputs
     - ``clk_fab``
     - 10.0
     - 0.6
     - 9.09
   * - AHB outputs, ``irq``
     - ``clk_fab``
     - 10.0
     - 0.6
     - 9.40
   * - ``scan_in``
     - ``clk_shiftK``
     - 16.0
     - 1.2
     - 22.49
   * - ``scan_out``
     - ``clk_shiftK``
     - 16.0
     - 1.2
     - 22.80

The TDC pins lie 23 um from the partition's TDC ports, so most of the 4.54 ns is spare. Their 0.0 ns minimum is taken at the mean clock arrival, because the front end's coarse counter is balanced to the same insertion delay as our registers. The top's tree puts the four partitions' registers up to 0.16 ns apart, so the partition holds its TDC inputs to 0.15 ns before its own mean, a minimum of -0.15 ns in its constraints.

In the test modes every budget of the top counts from the mean arrival of its shift clock over the top's own registers, with the partitions' registers left out, at every corner. That is the reference that the top's sign-off sees with the partitions as macros. The top's flow and flat timing take the same one, so both judge a test-mode port against the same edge as sign-off, and flat timing fails where a test-mode budget counts from any other reference. The top's registers take ``clk_shift0``, which times the top's other pins and partition 0's pins. A partition's scan and TDC pins are timed against that partition's shift clock, and ``clk_shift1`` to ``clk_shift3`` reach no register of the top, so the pins of partitions 1 to 3 count from their shift clock's edge at its source. The top then adds about 1.3 ns of hold delay on those pins, in the four rows above each partition for the TDC pins.

In capture ``scan_en`` gets the same 16 ns budget against each group's shift clock, and each budget holds for its own group only, because the tester changes ``scan_en`` once, between a ``clk_shift3`` edge and the next ``clk_shift0`` edge. The change must reach group 0 before its edge 10 ns later, and must not reach group 3 before its last shift edge, which the same ``clk_test`` edge raises. The latest arrival at group 0 and the earliest at group 3, with the scan enables' own setup and hold and the uncertainty of 1.2 ns for setup and 0.05 ns for hold, must therefore leave the tester a window inside those 10 ns at every corner. ``make scan-en-window`` checks it on the flat chip.

Clock tree
----------

``clk_meas`` enters at the southwest corner and runs east along the south strip to the die centre. From there a balanced tree feeds the four partition clock muxes (``tia_clock_mux``, one under each partition) and the top's leaf clusters. The branches to the inner partitions are padded to match the outer ones, and the top's leaves are delayed by the mux and partition latency, so every leaf of the domain sits at about the same insertion delay.

.. list-table::
   :header-rows: 1

   * - segment
     - length
     - budget, slow (ns)
     - shared by all leaves
   * - trunk, pin to die centre
     - 3.2 mm
     - 1.15
     - yes
   * - branch, centre to an outer clock mux
     - 2.3 mm
     - 0.85
     - no
   * - clock mux
     -
     - 0.40
     - no
   * - partition tree
     -
     - 1.50
     - no
   * - total
     -
     - 3.90
     -
   * - with the 5% late derate
     -
     - 4.10
     -

This stays 1.0 ns inside the 5.1 ns insertion limit. The front end's coarse counter is balanced to the insertion delay that is built, not to the limit.

We build the trunk and the branches by hand, with a ``sg13g2_buf_16`` every 500 um on Metal5 at twice the minimum width. We take the wire's capacitance at twice the technology LEF's 0.09 fF/um to allow for coupling. A stage then takes 0.155 ns at the slow corner (0.147 ns in the buffer and 8 ps in the wire) with a 65 ps slew, which is 0.31 ns/mm. By this estimate the trunk takes 0.99 ns and an outer branch 0.71 ns, inside their budgets. With a buffer every 200 um, as the tree builder places them on this kit, the same line runs at 0.61 ns/mm and takes 3.3 ns from the pin to an outer mux, so the trunk must not be left to it.

Skew
~~~~

Skew is judged at the slow corner with the derates. It is the latest late arrival less the earliest early arrival over every flop and SRAM clock pin of the domain, with common path pessimism removed, so the trunk drops out. If U is the unshared latency of each leaf and s the nominal spread, the derated skew is 1.05 (U + s) - 0.95 U = 0.1 U + 1.05 s.

The limit is 0.7 ns. We build to 0.65 ns, so that 50 ps are left for the changes of placement that a release brings (release 1.0.1 moved from 0.676 to 0.741 ns on a change of the partition's ``scan_en`` buffering alone). U stays at its 2.75 ns (branch 0.85, clock mux 0.40, partition tree 1.50). Taking the 50 ps from U would need 0.5 ns less of it, while the branches must cross 2.3 mm and the partition's tree needs its levels for 2,639 sinks at a fanout of 8. So the margin comes from the spread, which may be at most (0.65 - 0.275) / 1.05 = 0.357 ns. We allow 0.35 ns, which gives 0.6425 ns.

.. list-table::
   :header-rows: 1

   * - spread
     - nominal (ns)
     - band
   * - inside a partition
     - 0.17
     - every flop and SRAM clock pin within 0.085 ns of the partition's median arrival
   * - between the partitions
     - 0.08
     - the four partitions' medians within 0.08 ns
   * - the top's leaves beyond the partitions' leaves
     - 0.10
     - every top sink at most 0.05 ns before the earliest partition band or after the latest
   * - total
     - 0.35
     -

The tree builder leaves two kinds of sink outside such a band, and each level's hook after the tree mends them before timing repair:

- A flop or SRAM clock pin that hangs on a buffer which also drives lower tree buffers arrives a stage early. The sinks of such a net move behind a leaf buffer of their own. Every flop and SRAM clock pin then hangs on a leaf, which is a buffer or clock gate that drives no further tree buffer (the tree builder's dummy loads, which drive nothing, do not count). Clock gates are the exception. A gate stands at the level where its registers, through the gate and its own subtree, land in the band, so it may hang above the leaf level, and its registers hang on the leaves of its subtree.
- The tree builder balances its macro tree (SRAM clock pins and clock gates) in whole buffer stages, and may put a stage too many ahead of a pin or a gate. In the partition, a sink above the band loses the balancing buffer nearest to it whose whole subtree may move one stage earlier, and a sink below it gets a buffer ahead of the largest group around it (its gate, its leaf, or itself) that may move one stage later. Only the band's sinks decide whether a subtree may move: an SRAM's BIST clock pins hang on its macro tree beside its functional clock pins, but the band does not judge them. The hook aims at 0.06 ns either side of the median, since routing widens the band.
- The tree builder splits the sinks among its branches by count, not by place. On the top's strip, 5.7 mm long and 0.26 mm high, whose sinks crowd about the middle, that hung leaf buffers up to 1.1 mm from the branch buffer that drives them, and their sinks came up to 0.22 ns after the top's median once routed (release 1.2.1). In the top, each leaf buffer then moves to the nearest branch buffer of the level above that has a free load, if that is more than 50 um nearer, and a leaf still more than 300 um from its branch buffer gets a new one at the centre of such leaves, driven from the level above. A branch buffer keeps at most six loads, under the fanout limit of 8, because one with eight spread leaves was the latest on the placement estimate.
- The tree builder's repair of long clock wires can leave a repeater among the top's branch buffers, one stage deeper than the others and far from its driver (release 1.2.3: ``wire3242``, 773 um away, its sinks 0.27 ns after the top's median at the tree stage and up to 10 ps after the top's band once routed). With D the depth that most branch buffers have, counted in buffers below the clock mux, a branch buffer at depth D or deeper and over 300 um from its driver moves to the nearest buffer of depth D-1 with a free load that is more than 50 um nearer. A branch buffer whose sinks' mean then lies more than 0.05 ns after the median tries every buffer of depth D-1 or D-2 with a free load on the placement estimate, and keeps the one that brings the mean nearest the median if that gains more than 0.03 ns; a driver one stage higher trades a stage for a longer wire (release 1.2.4, ``flow/tia_top/branch_lift.tcl``).

Two more corrections need the extracted top, and the top's hold stage makes them on the routed database before it repairs hold:

- The outer branches' stage delays rest on their routed neighbours, so that partition 3's clock mux came 0.089 ns early in release 1.2 and 0.080 ns early in the first build of release 1.2.2. A mux whose ``clk_meas`` input arrives more than 0.03 ns before the latest one gets a buffer ahead of that input, sized to bring it nearest to the latest.
- The top's band follows the earliest partition median, and the top's boundary registers arrive up to 0.16 ns before the top's median. A leaf whose sinks include one more than 0.09 ns before the top's median gets a buffer ahead of it, sized to bring its sinks' mean nearest 0.03 ns before the median without taking any sink past 0.05 ns after it.

The partition's band and both levels' leaf rule are checked on each level's tree database with placement estimates (``make tree-band``). The top's band is checked on the routed and extracted chip, flat, because placement estimates put the top's sinks about 0.5 ns later than the extraction and misjudge the long hand-built branches against the tree below each mux.

Shift clocks
~~~~~~~~~~~~

The two-flop Johnson counter on ``clk_test`` (100 MHz) makes the four 25 MHz shift clocks, rising 10 ns apart. Each partition's clock mux passes its ``clk_shiftK`` into the same partition tree that carries ``clk_meas``, and the top's flops of both functional domains take ``clk_shift0``. A chain holds flops of one shift group only.

A shift is correct when every flop takes the value that its predecessor held before the predecessor's own edge. In a chain confined to one group every flop has the same edge, so its hold checks are ordinary same-edge checks with that group's own skew, and the stagger never enters them. The flow repairs them at both corners like any other hold path.

Between groups the stagger decides, with phases counted from the edge of ``clk_shift0``. At the fast corner, data launched on an earlier phase reaches a flop of a later phase about 0.2 ns after the launch, long before that flop's edge 10 ns later, so the flop takes the new value and the chain loses a bit at the crossing. Keeping the old value would take 10 ns of hold, which no repair provides. The timer sees only a 10 ns setup path and reports no hold violation, so the chain check and the scan shift simulation must catch such a crossing. From a later phase to an earlier one the receiving flop samples at least 10 ns before the sender's next edge, which is a correct shift. A chain that ever has to cross goes that way, through a lockup latch on the sending clock.

Power grid and IR drop
----------------------

The partition's grid has Metal1 rails along the rows, TopMetal1 straps running north-south at a 75.6 um pitch and joined down to Metal1, and Metal5 straps running east-west across the SRAMs' Metal4 supply pins. The TopMetal1 straps are the partition's supply pins.

The top's grid is on TopMetal1 and TopMetal2. TopMetal2 straps run east-west across the whole die and join the partitions' TopMetal1 pins. TopMetal1 over a partition belongs to the partition, so the top's north-south current runs in TopMetal1 straps in the channels, at both ends and across the whole south strip. Each rail has six taps on TopMetal2, three on the north edge and three on the south, lined up with the three channels. The taps are the sources of the top's IR analysis.

Budget
~~~~~~

The limit is 2% at 1.25 times a workload's power. The drop scales with the current, so at the workload's own power, where sign-off measures, the limit is 1.6%. The drops of the two levels add, and we split them as follows, for each rail and each workload.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - at 1.2 V
   * - partition
     - 0.3%
     - 3.6 mV
   * - top
     - 1.3%
     - 15.6 mV

Functional peak
~~~~~~~~~~~~~~~

The SRAMs' share of a partition's current in the functional peak is known from the kit's typical Liberty. There, a read on port A and a write on port B take 78.3 pJ in the histogram, 59.5 pJ in the sums and 32.6 pJ in the counts. At 117.6 MHz that is 20.0 mW per partition, or 16.7 mA at 1.2 V. We take the partition at twice that, about 33 mA, until the first power run (estimate).

The end partitions have no tap at their outer edge, so the channel between partitions 0 and 1 carries all of partition 0's current and about half of partition 1's, about 50 mA. The 40 um channel holds a 15 um TopMetal1 strap for each rail. Each strap is 1,212 um long, 1.70 ohm at the technology LEF's 0.021 ohm/sq. Fed from both ends with the current drawn evenly along it, the strap would drop I R / 8 = 10.6 mV. The current is drawn only along the 920 um beside the partitions, though, so the south tap's share first crosses the south strip. Summed along the strap, the drop then peaks 640 um from the south edge, as the table gives. From the channel, TopMetal2 carries partition 0's current 1,470 um west. With TopMetal2 covering a third of the area for each rail (0.044 ohm/sq in effect), partition 0 drops 1.2 mV more at its west edge. Vias are left out.

.. list-table::
   :header-rows: 1

   * - term
     - drop (mV)
     - at 1.2 V
   * - channel strap, TopMetal1
     - 12.5
     - 1.04%
   * - TopMetal2 across partition 0
     - 1.2
     - 0.10%
   * - top, total
     - 13.7
     - 1.14%

The top closes with 1.9 mV to spare against its 1.3%, so the channel straps must be at least 15 um wide for each rail, and a partition current above 38 mA would break the top's share. Current that runs north-south in a partition's own TopMetal1 straps is a parallel path that the top's analysis leaves out, so its figure is on the safe side.

Inside the partition a Metal1 rail between two TopMetal1 straps 75.6 um apart drops 0.02 mV at 33 mA spread evenly, so nearly all of the 0.3% is left for the via stacks and for the denser current at the SRAMs.

Shift workload
~~~~~~~~~~~~~~

In shift the SRAM wrappers hold the macros off, and the clocks run at 25 MHz, but the logic behind every scanned flop toggles with random data. We expect well under the functional peak (estimate). The staggered clocks put one partition's edge on each ``clk_test`` edge, which lowers the peak current but not the static drop. The shift workload gets the same split and its own IR run at both levels.

Scan
----

Every scanned flop belongs to exactly one chain, and a chain holds flops of one shift group. Partition K's chains shift on ``clk_shiftK`` and the top's chains on ``clk_shift0``. No top flop sits in a partition's chain, because the partition's test signals pass from pin to port through buffers only. Scan ports stand in the RTL with outputs tied low, and the flow stitches the chains by placement.

.. list-table::
   :header-rows: 1

   * - level
     - flops (estimate)
     - chains
     - flops per chain
     - shift clock
   * - partition, each
     - 3,000
     - 8 (``SCAN_CHAINS``)
     - 375
     - ``clk_shiftK``
   * - top
     - 1,200
     - 3 (``TOP_SCAN_CHAINS``)
     - 400
     - ``clk_shift0``

A chain may hold at most 400 flops, and all chains of the chip must lie within 10% of each other. Here the longest is 1.067 times the shortest. The flop counts are estimates, and both chain counts in ``tia_pkg`` are set again from the first synthesis. The top's chains sit at the 400 limit, so one more top flop calls for a fourth chain. With partition chains of L flops, the top's chains must lie between L / 1.1 and the smaller of 400 and 1.1 L, so a fourth top chain of about 300 flops would move the partitions to 10 chains.

In both test modes the SRAM wrappers hold ``*_MEN``, ``*_BIST_EN`` and ``*_BIST_MEN`` low after the last flop. ``BIST_EN`` selects the BIST controls inside the macro, so holding ``*_MEN`` alone would leave the macro open to scan data. The SRAMs then neither read nor write while patterns shift.

In capture the flops behind each SRAM's ``DOUT`` take an unknown value, because the macro is held off and a bypass mux would sit on the binding read path. Test patterns must treat those captured bits as unknown. The flops still shift, so the logic that they feed is tested.

Floorplan
---------

The partition is sized from its cell estimate and its SRAMs. Utilization counts cells and SRAMs over the core, and the SRAM sizes come from the kit's LEF.

.. list-table::
   :header-rows: 1

   * - contents
     - size (um)
     - area (um2)
   * - cells (estimate)
     -
     - 400,000
   * - histogram, 512x32
     - 685.49 x 219.77
     - 150,650
   * - sums, 256x32
     - 702.83 x 136.97
     - 96,267
   * - counts, 256x16
     - 419.95 x 136.97
     - 57,521
   * - total
     -
     - 704,437

At 52% this needs a core of 1,354,700 um2, which at 1.6:1 is 1,472 x 920 um. We take 1,470 x 920 um (1,352,400 um2, 52.1%). The cells fill 38% of the area outside the SRAMs, which leaves room for what scan, the clock tree and repair add. Every figure that rests on the cell estimate is corrected after the first synthesis.

Partition
~~~~~~~~~

- The sums and counts SRAMs stand side by side along the north edge in orientation R0, so their pins face south. They take 1,122.8 um of the edge and leave 347.2 um for the TDC ports.
- The histogram SRAM stands along the south edge, mirrored about the x axis (MX), so its pins face north. It leaves 784.5 um of the south edge for the other 163 ports.
- Logic fills the 563.3 um band between the two rows of macros and the free spans beside them.
- The TDC ports sit on the north edge and every other port on the south edge.

Top
~~~

The top is 6,060 x 1,212 um (5:1). The four partitions stand in a row along the north edge in orientation R0, and the south strip holds the top's logic.

.. list-table::
   :header-rows: 1

   * - direction
     - made up of (um)
     - total (um)
   * - west to east
     - 30 end, 4 x 1,470 partitions, 3 x 40 channels, 30 end
     - 6,060
   * - north to south
     - 12 margin, 920 partition, 280 south strip
     - 1,212

- The channels are 40 um wide, the most allowed, and hold only the two TopMetal1 straps. The ends hold the end straps.
- The host, sequencer, BIST and scan units sit at the centre of the south strip, where the clock trunk ends. Each partition's boundary registers and clock mux sit under it, beside its south ports.
- At the partition's average cell size the top's 12,000 cells need about 267,000 um2, 16% of the strip (estimate). The rest carries the clock trunk, the test-signal buffers and the straps.
- TDC pins sit on the north edge directly above their partition's TDC ports, 23 um of wire away.
- ``clk_meas`` sits at the southwest corner. Host, interrupt, reset and test pins sit on the south edge near the centre, and each partition's ``scan_in`` and ``scan_out`` sit under that partition.

Measured sizes
--------------

The first synthesis replaced the estimates above. ``CAL_ENTRIES`` stays at 64, the setting that brings the partition nearest its planned 18,000 cells. The top's own logic came out at a third of its estimate, so its measured count is now its planned size. We neither pad the top nor cut its function to meet the old figure.

.. list-table::
   :header-rows: 1

   * - level
     - estimate (cells)
     - synthesized (cells)
     - flops
     - std-cell area (um2)
   * - partition, ``CAL_ENTRIES`` = 32
     - 18,000
     - 16,141
     - 2,058
     - 241,100
   * - partition, ``CAL_ENTRIES`` = 64
     - 18,000
     - 17,477
     - 2,633
     - 281,500
   * - partition, ``CAL_ENTRIES`` = 128
     - 18,000
     - 19,092
     - 3,784
     - 351,800
   * - top, own logic
     - 12,000
     - 3,899
     - 1,079
     - 77,100

The partition counts come from Yosys on the slow Liberty, before scan. The flow's own synthesis of the same RTL gives 17,416 cells without its buffers, and after the scan swap, port buffers and placement repair the placed partition holds 20,693 cells in 338,300 um2. The top's count keeps each partition's boundary registers apart (``tia_boundary``), which flat synthesis would merge.

Placed chip
~~~~~~~~~~~

The signed-off build (closure_3) places 95,970 cells: four partitions of 22,364 and the top's own 6,514, counted by sign-off's ``placed_cells`` with scan flops, clock tree, repair and hold buffers and antenna diodes in and fill out. The requirements estimate about 84,000, so the chip is 14% above the estimate. Of each partition's cells 16,873 are logic from the flow's synthesis; the scan swap, clock tree, port buffers, repairs and diodes make up the rest. The top's own logic is 3,899 cells from synthesis, and its clock lines, the partition pins' buffers, the hold delay of the test modes and its antenna diodes make up the rest.

Outlines at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen, and the outlines below are fixed with it. The partition is sized from the frozen netlist. Its cells take 255,700 um2 and the scan swap adds 52,600 um2, so with the SRAMs' 304,400 um2 the content is 612,600 um2. At 52% this needs a core of 1,178,100 um2, which at 1.6:1 and on the site and row grid (0.48 x 3.78 um) is 1,373.28 x 858.06 um. The die adds 4.80 um at each side and 3.78 um at the top and bottom for the pins. ``scripts/floorplan.py`` now holds this core and prints the one that the current netlist would need, so a change of size shows.

The top follows from the partition. Four partition dies and five gaps of 39.84 um (three channels and two ends, the widest on the site grid under 40 um) give the width, and the height is a fifth of it, rounded up to whole rows. The partitions sit five rows below the core's north edge. The row next to a partition is kept empty, and the four above it hold the TDC input buffers and the hold delay that the test modes need on those inputs. This leaves a south strip of 257.04 um.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - die area (um2)
     - core (um)
     - core area (um2)
   * - ``tia_channel``
     - 1,382.88 x 865.62
     - 1,197,049
     - 1,373.28 x 858.06
     - 1,178,357
   * - ``tia_top``
     - 5,730.72 x 1,149.12
     - 6,585,285
     - 5,721.12 x 1,141.56
     - 6,531,002

The narrower channels hold TopMetal1 straps of 14 um for each rail, not the 15 um that the budget above asks for at 1,212 um. The partitions also draw 48.9 mW each, not the 40 mW taken above. Both make the estimate worse, yet sign-off measured 0.27% on VDD against the top's 1.3% (top_route_5), because the estimate leaves out the parallel paths through the partitions' own TopMetal1 straps and the south strip's grid. The measured drops, given in the run records, decide.

After placement the partition's utilization is about 54.5%, because of the port and repair buffers, and the routed partition reaches about 58%. Any RTL change after the freeze needs a reason from a report, a review finding or a failing test, and is recorded in the run records.

Chains
~~~~~~

The partition has 2,633 flops in 8 chains of 329 and 330. The top has 1,079 flops, of which the two divider flops, the two ``test_mode`` synchronizer flops and the ``scan_phase`` flop are not scanned, so its 3 chains hold about 358 flops each. The longest chain of the chip is then 1.09 times the shortest, inside the 10% limit.
