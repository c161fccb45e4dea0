drain_1: the slot in which the PLLs stop, RTL against the model
================================================================

The interface note (Sequencer) says in which slot the channels' PLLs make their last NCO step after the window's end or ``CTRL.ABORT``, because ``UI`` read after an acquisition depends on it. Before that sentence was written, the slot was taken from the RTL and from the reference model. They differ by one slot. This run, on commit 5133995's RTL, model and bench, outside the repository, shows the difference; nothing in the repository was changed by it.

The RTL
-------

A simulation of ``tia_sequencer`` alone in Icarus Verilog, with a time base counting from 0, ``GATE_START`` 20, ``GATE_LENGTH`` 3 and an arm pulse at time base 10, printed ``run`` high for the time base values 11 to 55 and low from 56, with ``gate`` high for 20 to 22. ``run`` of a cycle belongs to the time base value of that cycle, and the boundary registers and the partition carry ``run`` and ``gate`` to the phase detector through the same registers, so a channel's NCO steps in the slots up to 55, the window's end (23) plus 32.

The model
---------

``model/tia_model.py`` with the same window enters the drain at time base 23, counts 32 slots of drain from there and stops the channels before slot 55, so their last NCO step is in slot 54, the window's end plus 31.

The whole chip
--------------

The bench's ``gate`` case was rebuilt so that a loop correction made in the drain reaches ``UI``: edges every 1.25 slots through the drain on channels 0 to 2, ``GAIN_I`` 0x0FF and ``UI_INIT`` 0x5_0000, its expected words written twice by the model's ``simulate``, once with its drain of 32 cycles and once with 33. ``check_case``, which refuses a case whose words depend on the drain, was not called. The script, run from a copy of the repository:

.. code-block:: python

   import sys, pathlib, random
   sys.path[:0] = ["model", "tests/cases"]
   import gen_cases as g, tia_model as model
   cal = g.package_cal_entries()
   setups = [g.ChannelSetup(hist_shift=1, gain_i=0x0FF, ui_init=0x50000) for _ in range(model.CHANNELS)]
   case = g.Case("gate", slots=700, gate_offset=300, gate_length=157, enable=0x7, self_ending=True, channels=setups)
   rng = random.Random(7)
   for channel in range(3):
       n = 0
       while True:
           t = (n * 1.25 + 0.5) * g.FINE + rng.gauss(0, 10)
           if t >= case.slots * g.FINE:
               break
           case.add_timed_edge(channel, t, n % 2 == 0)
           n += 1
   case.finish(cal)
   for drain, folder in ((32, "d32"), (33, "d33")):
       expect, edges, channels = g.simulate(case, cal, drain_cycles=drain)
       g.write_case(case, expect, pathlib.Path(folder))

The bench was built with Verilator 5.046 (``--binary --timing``) from the design's files, the bench's and the SRAM models that the sign-off configuration names, with behavioural stand-ins for the four kit cells that the RTL instantiates (a buffer, an inverter, a mux and the clock gate), and run as ``+test=gate +period_ns=8.503`` with each pair of case files in ``tests/cases``:

.. code-block:: text

   committed gate case:   BENCH PASS
   model, 32-cycle drain: ERROR case gate channel 0 UI: expected 0x002715c7, got 0x0027a933
                          ERROR case gate channel 1 UI: expected 0x0004847b, got 0x00040000
                          ERROR case gate channel 2 UI: expected 0x000512ec, got 0x00040000
                          BENCH FAIL 3 errors
   model, 33-cycle drain: checks 8379, errors 0 -- BENCH PASS

So the RTL gives every word that the model gives with a 33-cycle drain, and differs from the model as it stands in ``UI`` only. An edge 29 slots after the window's end makes the difference: its correction reaches the NCO step of slot 32 after the end, which the RTL makes and the model does not.

The committed cases do not see it, because ``tests/cases/gen_cases.py`` keeps only cases whose expected words are the same with drains of 20 and 48 cycles. The interface note gives the RTL's slot; the difference is listed as open in the README.
