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

The PLL state is the predicted ideal edge ``P`` (48 bits, 8 fraction bits, modulo 2^48), the unit interval ``U`` (24 bits, 8 fraction bits), the ideal-edge index ``N`` and the index of the last edge ``L`` (16 bits each, modulo 2^16), the bit history ``H`` (8 bits) and the flag ``started``. ``S(k) = (t(k) mod 2^30) * 2^18`` is the start of slot k in the same units as ``P``. The unit interval is at least one clock period, so the NCO moves by at most one ideal edge per slot and no divider is needed.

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
       dP = (TIE * KP) >>> KP_SHIFT
       dU = (TIE * KI) >>> KI_SHIFT

   The pattern index of the edge is the new ``H``: its last ``n`` bits are the run that ends at this edge, which is low before a rising edge. The corrections ``dP`` and ``dU`` belong to slot k.
3. If ``started`` is 1 after steps 1 and 2, the NCO moves to slot k+1, with the corrections of slot k-3 (zero where that slot had none)::

       step = 1 if s48(S(k+1) - P - (U >> 1)) >= 0 else 0
       P = (P + step * U + dP[k-3]) mod 2^48
       U = clamp(U + dU[k-3], 1024 * 256, 2^24 - 1)
       N = (N + step) mod 2^16

So a correction made by the edge of slot k is first seen by the phase detector of slot k+4. That is the loop delay of the pipeline below. When the channel stops running, ``started`` falls and corrections still in flight are dropped.

Tables and statistics
~~~~~~~~~~~~~~~~~~~~~

An edge is counted when its PLL had already started and the gate window contains t(k). A counted edge updates:

- the histogram bin ``b = clamp((TIE >>> HIST_SHIFT) + 256, 0, 511)``: ``HIST[b] = HIST[b] + 1``, or, if ``HIST[b]`` is 2^32 - 1, no change and the sticky flag ``STATUS`` bit 1,
- the pattern entry ``H``: if ``PAT_COUNT[H]`` is 65535, no change and the sticky flag ``STATUS`` bit 2; else ``PAT_COUNT[H] + 1`` and ``PAT_SUM[H] = (PAT_SUM[H] + TIE) mod 2^32``,
- ``EDGE_COUNT + 1`` (saturating at 2^32 - 1), ``TIE_SUM + TIE`` (mod 2^48), ``TIE_SQ + TIE^2`` (mod 2^64), ``TIE_MIN``, ``TIE_MAX``,
- ``TS_LAST = T``, and ``TS_FIRST = T`` for the first counted edge since the last clear or reset.

Channel pipeline
----------------

The pipeline takes one edge per cycle. Cycle 0 is the port register.

.. list-table::
   :header-rows: 1

   * - cycle
     - unit
     - work
   * - 0
     - ``tia_tdc_input``
     - register ``tdc_valid``, ``tdc_edge``, ``tdc_code`` at the port
   * - 1
     - ``tia_timestamp``
     - select the calibration segment
   * - 2
     - ``tia_timestamp``
     - interpolate inside the segment
   * - 3
     - ``tia_timestamp``
     - form the 40-bit timestamp against the aligned time base
   * - 4
     - ``tia_dpll``
     - phase detector against the NCO state of this slot
   * - 5, 6
     - ``tia_dpll``
     - loop filter, two-stage multiply
   * - 7
     - ``tia_dpll``
     - NCO update, seen by the phase detector in cycle 8
   * - 5
     - ``tia_tie``
     - TIE, run length, bit history, bin and pattern index
   * - 6 to 9
     - ``tia_hist``, ``tia_pattern``
     - SRAM read, read data register, add, write
   * - 6 to 9
     - ``tia_stats``
     - sums, square, minimum, maximum, edge count

The PLL loop, from the port register to the updated prediction, takes 8 of the 10 cycles that the plan allows.

Read-modify-write
~~~~~~~~~~~~~~~~~

The histogram SRAM reads on port A and writes on port B in every cycle. An edge's bin is read in one cycle, its data is registered at the macro's pins in the next, and the sum is written in the cycle after. Up to three updates are between read and write at any time. Each edge compares its address with the three updates ahead of it and, where one matches, takes the newest matching value in place of the SRAM's data. The SRAM's read data for an address that is written in the same cycle is never used. The pattern table does the same with its sums and counts SRAMs, which share one address. Consecutive pattern indices differ in their last bit, so pattern repeats come at distances two and three, while histogram bins repeat at any distance.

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

The partition has one clock port, ``clk``. Its constraints name the clock ``clk_meas`` in func and ``clk_shift`` in shift and capture. Modes are func (``test_mode`` 0, ``scan_en`` 0), shift (1, 1) and capture (1, 0). Setup uncertainty is 3% of each period and hold uncertainty 50 ps.
