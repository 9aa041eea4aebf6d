Slot timer
==========

``prx_slot_timer`` divides each mains period into six slots so that the
receiver can keep one tone map per slot. It measures the period between
rising edges of ``zc_in`` and steps the slot every sixth of the last
measured period.

Ports
-----

The unit runs on ``core_clk`` and is reset by the core reset, not the
datapath reset, so a soft reset of the datapath keeps the mains timing.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Bits
     - Function
   * - ``zc_in``
     - in
     - 1
     - Mains zero crossing from the pad, asynchronous
   * - ``slot``
     - out
     - 3
     - Current slot, 0 to 5
   * - ``mains_period``
     - out
     - 22
     - Cycles between the last two accepted edges, saturating
   * - ``mains_valid``
     - out
     - 1
     - ``mains_period`` and ``slot`` are current
   * - ``scan_en``
     - in
     - 1
     - Test input for clock gates, unused because the unit has none

Operation
---------

``zc_in`` passes through a two-stage ``prx_sync``. A rise of ``zc_in`` that
is first sampled high in cycle t is detected in cycle t + 2, and the outputs
change in cycle t + 3.

A detected rising edge is accepted if no edge has been accepted since the
reset, or if at least 65,536 cycles have passed since the last accepted edge.
Edges inside that time (contact bounce, glitches) are ignored and do not
restart it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Output
     - Rule
   * - ``mains_period``
     - At each accepted edge after the first, the number of cycles since the
       previous accepted edge, saturated at 4,194,303. 0 until the second
       accepted edge.
   * - ``mains_valid``
     - High once two edges have been accepted and while the last accepted
       edge is less than 2^23 cycles ago. An edge after a longer gap makes it
       high again at once, with the saturated period.
   * - ``slot``
     - 0 from the cycle after an accepted edge, then one higher every
       ``slot_len`` cycles, holding at 5. 0 while ``mains_valid`` is low.

With the accepted edge detected in cycle e, ``slot`` in cycle t > e is
``min(floor((t - e - 1) / slot_len), 5)``, where

.. code-block:: text

   slot_len = (mains_period * 10923) >> 16

uses the period measured at edge e. The product comes from ``prx_mult`` two
cycles after the period changes. Because an accepted period is at least
65,536 cycles, ``slot_len`` is at least 10,922, and the delay never shows.
At 50 Hz (2,400,000 cycles) ``slot_len`` is 400,012 cycles, so slot 5
starts 2,000,060 cycles after the edge and lasts until the next one.

Clock gating
------------

Every register of the slot timer runs on ``clk``. ``elapsed`` and ``phase``
count in every cycle, and ``slot_count`` is too small a group for a gate.
``mains_period``, ``first_seen`` and ``second_seen`` load only at accepted
edges, but ``mains_period`` is the operand register of ``u_slot_mult``. The
multiplier's two stages load in every cycle and have no valid bit, and a
multiplier may only share one gate with its operand register and both
stages, so the whole group stays ungated. The two stages of ``u_zc_sync`` are
never gated.

Reference model and tests
-------------------------

``model/prx_model/slot_timer.py`` is the model.
``output_events(toggles, end)`` takes the cycles at which ``zc_in``
changes and returns every change of the outputs as
``(cycle, slot, mains_period, mains_valid)``.

Run ``tests/unit/slot_timer/run.sh``. It regenerates
``tests/cases/slot_timer_basic.stim`` and ``slot_timer_basic.exp`` with
``tests/unit/slot_timer/make_vectors.py`` and compares them with the
committed files, lints the unit, and runs a Verilator testbench that
compares all three outputs in every one of 23 million cycles with the model.
The input has bounces after edges, a rise 65,534 cycles after an edge
(ignored) followed by one at 65,536 cycles (accepted), two 50 Hz periods, a
period above 2^22 cycles and a gap above 2^23 cycles. The testbench then runs
once more against an expectation with one wrong slot, which must fail. The
script closes with ``slot_timer: N passed, N failed``.

``tests/unit/estimator/synth.sh`` synthesizes the unit with Yosys at the
slow corner and times it with OpenSTA. It maps to 1,314 cells, with 2.28 ns
of setup slack.
