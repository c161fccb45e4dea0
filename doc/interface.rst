Tabor-TIA interface
===================

Tabor-TIA is seen by the outside world through three groups of pins: four TDC edge streams on the north edge, an AHB-Lite slave port with an interrupt on the south edge, and the test pins. All host-visible state sits in the ``clk_meas`` domain. This note gives every port and register, and the outcome wherever two requests can meet on one address or resource.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_meas``
     - in
     - 1
     -
     - measurement clock, 117.6 MHz, southwest corner
   * - ``rst_meas_n``
     - in
     - 1
     - async
     - measurement-domain reset, asserted low, any time
   * - ``tdcK_valid``, K = 0..3
     - in
     - 1
     - ``clk_meas``
     - an edge is present in this cycle
   * - ``tdcK_edge``
     - in
     - 1
     - ``clk_meas``
     - polarity of the edge (1 rising, 0 falling)
   * - ``tdcK_code``
     - in
     - 8
     - ``clk_meas``
     - raw TDC fine code of the edge
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 50 MHz, asynchronous to ``clk_meas``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, asserted low, released synchronously to ``hclk``
   * - ``hsel``, ``haddr[31:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs, each from a register
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - interrupt, active high, from a register; follows a change of ``IRQ_STATUS`` or ``IRQ_ENABLE`` within one ``clk_meas`` cycle and four ``hclk`` cycles
   * - ``clk_test``
     - in
     - 1
     -
     - 100 MHz test clock, divided into the four shift clocks
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects the shift clocks and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static in a pattern
     - 1 shifts, 0 captures
   * - ``scan_in[34:0]``, ``scan_out[34:0]``
     - in, out
     - 35
     - ``clk_shiftK``
     - scan chains, see below
   * - ``scan_phase``
     - out
     - 1
     - ``clk_shift0``
     - toggles at every rising edge of ``clk_shift0`` in test mode, low otherwise

``hsel`` qualifies a transfer as usual. ``hburst``, ``hprot`` and ``hmastlock`` are accepted and ignored, so every beat of a burst is an ordinary single transfer.

Scan chains ``scan_in[8K+7:8K]`` and ``scan_out[8K+7:8K]`` belong to partition K and shift on ``clk_shiftK``. Chains 32 to 34 hold the top's own flops and shift on ``clk_shift0``. The chain count per partition is ``SCAN_CHAINS`` and that of the top ``TOP_SCAN_CHAINS`` (package ``tia_pkg``). Scan outputs are tied low in the RTL; the flow stitches the chains.

Partition ports
---------------

Each ``tia_channel`` has the ports below. The functional buses are registered on both sides of the boundary, so a value that leaves a top register in cycle c is in the partition's boundary register in cycle c+1. Clock, reset and test signals pass without a boundary register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``clk_meas`` in func, ``clk_shiftK`` in test modes; reset already synchronized, in func asserted and released at ``clk_meas`` edges
   * - ``tdc_valid``, ``tdc_edge``, ``tdc_code``
     - in
     - 1, 1, 8
     - edge input, straight from the top pins
   * - ``tb_time``
     - in
     - 40
     - the time base, one top register behind the counter: it holds t(c-1) in cycle c
   * - ``acq_run``, ``acq_gate``
     - in
     - 1
     - channel runs, and the gate window contains ``tb_time``; both aligned with ``tb_time``
   * - ``acq_clear``
     - in
     - 1
     - one-cycle pulse: clear the tables, statistics, flags and PLL
   * - ``acq_busy``
     - out
     - 1
     - the clear is under way; rises within 3 cycles of the pulse at the port (the top first looks 5 cycles after the pulse)
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 11, 32
     - register access, a one-cycle request; one outstanding at a time
   * - ``reg_ack``, ``reg_err``, ``reg_rdata``
     - out
     - 1, 1, 32
     - a one-cycle response to each request, within 16 cycles
   * - ``bist_en``, ``bist_port_b``
     - in
     - 1
     - the collar drives the SRAMs' BIST pins, on port A or on port B
   * - ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr``, ``bist_data``, ``bist_check``
     - in
     - 1, 1, 1, 9, 1, 1
     - one March operation per cycle; write data and expected read data are ``bist_data`` on every bit
   * - ``bist_clear``
     - in
     - 1
     - clear the fail flags
   * - ``bist_fail``
     - out
     - 3
     - sticky fail flags: histogram, sums, counts; a failing read shows within 16 cycles of its ``bist_check``
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - test controls and this partition's chains

Test clocks and their phase
---------------------------

A two-flop Johnson counter on ``clk_test`` makes the four 25 MHz shift clocks. ``clk_shift0`` and ``clk_shift1`` are its two flops and ``clk_shift2`` and ``clk_shift3`` their inverses, each driven by a kit buffer or inverter after the flop, so they rise 0, 10, 20 and 30 ns after a rising edge of ``clk_shift0``. While ``test_mode`` or ``rst_meas_n`` is low, the counter is held at its start state, with ``clk_shift0`` and ``clk_shift1`` low and ``clk_shift2`` and ``clk_shift3`` high. ``test_mode`` is taken through a two-flop synchronizer on ``clk_test`` that is cleared by the same condition, so ``clk_shift0`` first rises at the third ``clk_test`` rising edge after ``test_mode`` and ``rst_meas_n`` are both high. ``scan_phase`` is low until then and toggles at each rising edge of ``clk_shift0``, so the tester finds the phase from its edges. ``scan_phase`` is low whenever ``test_mode`` is low.

In test mode each partition's clock port gets its own shift clock through a clock mux, and the top's flops of both functional domains get ``clk_shift0``. The reset synchronizer is bypassed, so ``rst_meas_n`` acts directly as an asynchronous reset. The shift clocks stop while ``rst_meas_n`` is low, and both ``rst_meas_n`` and ``hresetn`` must be high while the chains shift. ``test_mode`` should change only while ``rst_meas_n`` and ``hresetn`` are both low, because the clock muxes switch without glitch protection, and the ``hclk`` side's flops sit behind one too. The reset of one domain alone, as the table under Resets gives it, holds in every mode.

Time base and slots
-------------------

The time base counts ``clk_meas`` cycles. After ``rst_meas_n`` rises, its synchronizer releases the domain at the third rising edge of ``clk_meas``, and the time base reads 0 in the cycle that follows that edge, 1 after the fourth edge, and so on. An edge belongs to the cycle at whose end the ``tdcK_*`` pins are sampled, and its coarse time is the time base value of that cycle. A simulation that releases ``rst_meas_n`` away from a clock edge can therefore place every edge at a known coarse time.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what it leaves
   * - ``rst_meas_n`` low
     - every ``clk_meas`` register: the time base, sequencer, BIST controller, register bus, the bridge's ``clk_meas`` request state, interrupt status and enable, and all channel registers, calibration table, PLL and statistics
     - SRAM contents, the ``hclk`` side, and an answer that the bridge has already given
   * - ``hresetn`` low
     - the AHB slave, the state of the bridge's ``hclk`` side and the ``irq`` register, so ``irq`` is low while ``hresetn`` is low
     - every ``clk_meas`` register, the bridge's request registers, and a request that the bridge has already sent
   * - both low
     - all of the above, and the bridge's request registers
     - SRAM contents

``rst_meas_n`` may fall at any time. In functional mode it is taken by a three-stage synchronizer on ``clk_meas``, whose output both asserts and releases the ``clk_meas`` domain's reset at clock edges. The domain enters reset at the second ``clk_meas`` edge after the fall, or at the third if the fall lies inside the first edge's capture window, and runs on until then. It leaves reset at the third edge after ``rst_meas_n`` rises. A pulse of at least one ``clk_meas`` cycle always resets the domain, and ``clk_meas`` must run while ``rst_meas_n`` is low. While the domain is in reset, the AHB port does not pass a transfer to it. It answers every transfer with an ERROR response instead. After release the bridge's ``clk_meas`` side takes no request until its ready flag rises at the thirteenth ``clk_meas`` edge, and the ``hclk`` side learns of it through a two-flop synchronizer, so a transfer whose address phase ends within 13 ``clk_meas`` periods (111 ns) after ``rst_meas_n`` rises may still end with ERROR. Every later transfer completes normally. In the test modes the synchronizer is bypassed and ``rst_meas_n`` acts at once. There a transfer whose address phase ends at one of the first ten ``clk_shift0`` edges after ``rst_meas_n`` rises ends with ERROR, and from the eleventh edge on transfers complete.

Let E be the ``clk_meas`` edge at which the domain enters reset. A transfer under way then ends normally, with its own data, if the bridge took the register bus's answer at edge E-1 or earlier. Otherwise it ends with ERROR. For a table write, whose answer the bridge takes two edges after the partition gives it at edge P, a fall of ``rst_meas_n`` after P+1 therefore gives OKAY and one before P+1 gives ERROR. A fall inside the capture window of P+1 can end either way, with the word and the answer in agreement. This includes a transfer that the ``hclk`` side sends just after the domain enters reset, before it sees the domain in reset, or in the test modes at the first two ``clk_shift0`` edges after release. A transfer that ends with ERROR has had no effect. In functional mode a write to a channel table (``HIST``, ``PAT_SUM``, ``PAT_COUNT``) changes its SRAM word at the ``clk_meas`` edge at which its answer becomes final, so it ends with OKAY and the new word or with ERROR and the old one. A register that a write answered with ERROR had reached is cleared by the reset, and a ``CTRL`` or ``BIST_CTRL`` command answered with ERROR has not started.

``hresetn`` is asserted at any phase of ``hclk`` and must stay low for at least one ``hclk`` cycle. It is used directly by the AHB slave, so the first transfer in the first cycle after ``hresetn`` rises is taken. ``hresetn`` alone does not clear the bridge's request registers, which the ``clk_meas`` side reads, so it has no effect on a request that has been sent. If the bridge had sent a request before ``hresetn`` fell, the ``clk_meas`` side carries it out whole and its response is discarded. The next transfer waits for that response before the bridge sends it. An interrupted write therefore either completes whole or, if it had not been sent, has no effect. Both resets low together clear the request registers and return the bridge to its start state, and the first transfer after them follows the rule for ``rst_meas_n`` above.

In the test modes both halves of the bridge run on ``clk_shift0``, and the tester times the resets against it:

- ``hresetn`` changes 0 to 16 ns after a rising edge of ``clk_shift0``, as every other AHB input does in the test-mode constraints.
- ``rst_meas_n`` falls 32 to 38 ns after a rising edge of ``clk_shift0``, between ``clk_shift3``'s rising edge and the next ``clk_shift0`` edge, when both flops of the divider are low. The fall clears the divider directly, and at any other phase it could cut a shift clock's edge short and clock some of the ``hclk`` side's flops and not others.
- Both resets are low for at least one ``clk_shift0`` cycle.
- After the chains have been loaded, ``hresetn`` and ``rst_meas_n`` are low together at least once before the AHB port is used, because the load leaves the bridge's handshake registers and the slave in any state.

AHB-Lite transfers
------------------

Every transfer to an address of Tabor-TIA is carried to the ``clk_meas`` domain and back, so the slave inserts wait states (``hreadyout`` low) until the response returns. A write takes effect at one ``clk_meas`` edge inside its data phase. In functional mode a transfer holds the data phase for 9 ``hclk`` cycles at a top register and 11 to 12 at a channel register, most of it in the synchronizers. The bridge loads a request at one edge, decides to send it at the next and flips the request toggle at the one after, so that neither ``hresetn`` nor a metastable decision can cut a request in half. The ``clk_meas`` side flips its response toggle two edges after the register bus answers, so that ``rst_meas_n`` cannot cut an answer that it has given. In the test modes the port is used in capture (``scan_en`` 0) only; in shift its flops shift scan data. There both halves of the bridge run on ``clk_shift0``, and a transfer takes 13 ``clk_shift0`` cycles at a top register, 18 at a register of partitions 1 to 3 and 19 at partition 0. The SRAMs are held off there: a table write ends with OKAY and has no effect, and a table read returns an unknown word, so tables are read and written in functional mode only. The first transfer after ``hresetn`` takes no longer, in every mode, unless the bridge had sent a request before ``hresetn`` fell. It then waits for that request's response first. IDLE and BUSY transfers get a zero-wait OKAY response. The slave answers with a two-cycle ERROR response when:

- ``hsize`` is not a word (2), or ``haddr[1:0]`` is not 0,
- the address is not mapped,
- the ``clk_meas`` domain is in reset,
- a rule of the register map below refuses the access.

An ERROR response has no effect on any register or memory. Read data is 0 with ERROR.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - ``haddr[17:14]``
     - window
   * - 0
     - top registers, ``haddr[13:2]`` is the word index
   * - 4 to 7
     - channel 0 to 3, ``haddr[12:2]`` is the word index (``haddr[13]`` must be 0)
   * - others
     - not mapped

``haddr[31:18]`` are ignored, so the fabric's decoder places the block.

Top registers
-------------

.. list-table::
   :header-rows: 1

   * - word
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5449_4101
     - fixed identifier
   * - 0x001
     - ``CTRL``
     - WO
     - 0
     - bit 0 ``ARM``, bit 1 ``CLEAR``, bit 2 ``ABORT``; write 1 to act, reads 0; bits 31:3 are ignored, and a write with no command bit set has no effect
   * - 0x002
     - ``STATUS``
     - RO
     - 0
     - bits 2:0 sequencer state (0 idle, 1 clear, 2 armed, 3 drain), bit 4 BIST running
   * - 0x003
     - ``IRQ_STATUS``
     - W1C
     - 0
     - bit 0 acquisition done, bit 1 BIST done, bit 2 clear done
   * - 0x004
     - ``IRQ_ENABLE``
     - RW
     - 0
     - enables for the bits of ``IRQ_STATUS``
   * - 0x005
     - ``TIME_LO``
     - RO
     - 
     - time base bits 31:0; reading it captures bits 39:32 into ``TIME_HI``
   * - 0x006
     - ``TIME_HI``
     - RO
     - 0
     - bits 7:0 the time base bits 39:32 captured by the last read of ``TIME_LO``
   * - 0x007
     - ``GATE_START_LO``
     - RW
     - 0
     - gate window start, time base bits 31:0
   * - 0x008
     - ``GATE_START_HI``
     - RW
     - 0
     - bits 7:0, gate window start bits 39:32
   * - 0x009
     - ``GATE_LENGTH``
     - RW
     - 0
     - gate window length in cycles
   * - 0x00A
     - ``CH_ENABLE``
     - RW
     - 0xF
     - bits 3:0, channel K takes part in acquisition
   * - 0x00B
     - ``BIST_CTRL``
     - WO
     - 0
     - bit 0 ``START``; write 1 to act, reads 0; bits 31:1 are ignored, and a write with no command bit set has no effect
   * - 0x00C
     - ``BIST_STATUS``
     - RO
     - 0
     - bit 0 running, bit 1 done, bit 2 any fail; bits 27:16 fail flags, bit 16+3K+M for channel K and memory M (0 histogram, 1 sums, 2 counts); bits 1, 2 and 27:16 hold until the next ``START`` or a reset

Writes to ``GATE_*``, ``CH_ENABLE`` and ``IRQ_ENABLE`` are accepted in any state. Gate and enable values are sampled when the acquisition is armed.

Sequencer
---------

The time base counts ``clk_meas`` cycles from 0 after reset and wraps at 2^40. An acquisition runs as follows:

1. ``CTRL.CLEAR`` (state clear) zeroes every histogram bin, pattern sum and count, returns the statistics and ``UI`` to their reset values, and clears the saturation flags and the PLL of every channel, which takes at most 520 cycles. It sets ``IRQ_STATUS`` bit 2 at the end.
2. ``CTRL.ARM`` (state armed) starts the PLLs of the enabled channels: the sequencer enters the armed state at the edge at which the write takes effect, and each enabled channel's PLL starts on its first valid edge in a slot after that edge. A channel's tables are updated for each later edge whose coarse time lies inside the gate window, ``GATE_START`` <= t < ``GATE_START`` + ``GATE_LENGTH`` (modulo 2^40).
3. When the time base reaches the window's end, or on ``CTRL.ABORT``, which closes the window at once, the sequencer waits 32 cycles for the pipelines to empty (state drain), stops the PLLs, returns to idle and sets ``IRQ_STATUS`` bit 0. The PLLs run through the slot whose time base value is 32 after the window's end, or after the cycle in which ``ABORT`` acts, and stop after it.

The window is taken from the second time base value after the arm, so a window that starts earlier is cut there. A window whose end has already passed at that point is taken as the next one, 2^40 cycles later, so such an acquisition ends only with ``CTRL.ABORT``. ``CTRL.ARM`` and ``CTRL.CLEAR`` are refused with ERROR outside the idle state and while BIST runs. ``CTRL.ABORT`` in idle or clear has no effect. A write with several command bits set is refused with ERROR.

Channel registers
-----------------

Each channel window holds its three tables, its calibration table and its registers. The word index is ``haddr[12:2]``.

.. list-table::
   :header-rows: 1

   * - word
     - name
     - access
     - reset
     - fields
   * - 0x000 to 0x1FF
     - ``HIST[bin]``
     - RW, idle only
     - not reset
     - 32-bit bin count
   * - 0x200 to 0x2FF
     - ``PAT_SUM[index]``
     - RW, idle only
     - not reset
     - 32-bit sum of TIE, two's complement
   * - 0x300 to 0x3FF
     - ``PAT_COUNT[index]``
     - RW, idle only
     - not reset
     - bits 15:0 edge count
   * - 0x400 to 0x47F
     - ``CAL[segment]``
     - RW, idle only
     - identity
     - bits 9:0 ``BASE``, bits 23:16 ``SLOPE``; only segments below ``CAL_ENTRIES`` exist, and words from 0x400 + ``CAL_ENTRIES`` up (0x440 to 0x47F at 64 entries) end with ERROR
   * - 0x500
     - ``CONFIG``
     - RW, idle only
     - 0
     - bits 3:0 ``HIST_SHIFT``
   * - 0x501
     - ``GAIN_P``
     - RW, idle only
     - 0x0000_0440
     - bits 7:0 ``KP``, bits 11:8 ``KP_SHIFT``
   * - 0x502
     - ``GAIN_I``
     - RW, idle only
     - 0x0000_0801
     - bits 7:0 ``KI``, bits 11:8 ``KI_SHIFT``
   * - 0x503
     - ``UI_INIT``
     - RW, idle only
     - 0x0004_0000
     - bits 23:0, initial unit interval, fine units with 8 fraction bits
   * - 0x504
     - ``STATUS``
     - RO
     - 0
     - bit 0 PLL started, bit 1 a histogram bin saturated, bit 2 a pattern count saturated
   * - 0x505
     - ``UI``
     - RO
     - 0
     - bits 23:0, the NCO's present unit interval
   * - 0x506
     - ``EDGE_COUNT``
     - RO
     - 0
     - edges counted in the gate window, saturating
   * - 0x507, 0x508
     - ``TIE_SUM_LO``, ``_HI``
     - RO
     - 0
     - 48-bit sum of TIE, bits 31:0 and 47:32 (sign-extended)
   * - 0x509, 0x50A
     - ``TIE_SQ_LO``, ``_HI``
     - RO
     - 0
     - 64-bit sum of TIE squared, bits 31:0 and 63:32
   * - 0x50B
     - ``TIE_MIN``
     - RO
     - 0x0001_FFFF
     - smallest TIE, sign-extended
   * - 0x50C
     - ``TIE_MAX``
     - RO
     - 0xFFFE_0000
     - largest TIE, sign-extended
   * - 0x50D, 0x50E
     - ``TS_FIRST_LO``, ``_HI``
     - RO
     - 0
     - timestamp of the first counted edge, bits 31:0 and 39:32
   * - 0x50F, 0x510
     - ``TS_LAST_LO``, ``_HI``
     - RO
     - 0
     - timestamp of the last counted edge

Bits outside a register's fields, in the top's registers and the channels', read 0, and writes to them are ignored. "Idle only" means that the access is answered with ERROR while the sequencer is not idle or BIST runs. Reads of the read-only registers are answered in any state. Writes to read-only registers and accesses to unlisted words of a window end with ERROR. The statistics and ``STATUS`` bits 1 and 2 are cleared by ``CTRL.CLEAR`` and by reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - edges in consecutive cycles, or 2 or 3 cycles apart, on one histogram bin or pattern entry
     - every edge is counted; each update sees all earlier ones
   * - host access to an SRAM or the calibration table during clear, acquisition or BIST
     - ERROR, no effect
   * - ``CTRL.ARM`` or ``CTRL.CLEAR`` while BIST runs
     - ERROR, no effect
   * - ``BIST_CTRL.START`` while the sequencer is not idle, or while BIST runs
     - ERROR, no effect
   * - a register read while an acquisition or a clear updates it
     - the value of some cycle during the access; the order is free
   * - ``CTRL.ABORT`` during the drain
     - no effect
   * - write of 1 to an ``IRQ_STATUS`` bit in the cycle in which its event sets it
     - the bit stays set
   * - TDC edges while idle or in clear
     - ignored
   * - ``hresetn`` with a request sent to the ``clk_meas`` side
     - that access completes whole, its response is dropped, the next access follows it
   * - ``rst_meas_n`` during a transfer
     - OKAY with the transfer's own data if the bridge took the answer at least one ``clk_meas`` edge before the edge at which the domain enters reset, otherwise ERROR with no effect
   * - ``rst_meas_n`` during an acquisition
     - each table keeps the updates of the counted edges up to a slot within the pipeline's depth before the domain enters reset, and of none after it
   * - a bin count or pattern count at its maximum
     - it stays there; the pattern sum stops with its count; the sticky flag in ``STATUS`` is set

Memory BIST
-----------

``BIST_CTRL.START`` runs March C- on all twelve SRAMs at once, first on port A with port B disabled, then on port B with port A disabled. The elements are up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0), over addresses 0 to 511. The 256-word SRAMs take part only at addresses 0 to 255. Memory enables are low for one cycle before and after each change of a macro's ``BIST_EN``. A run takes 10,261 cycles. At its end ``BIST_STATUS`` gives one sticky fail flag for each SRAM and ``IRQ_STATUS`` bit 1 is set. The test overwrites every table.
