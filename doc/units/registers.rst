Registers
=========

``prx_registers`` holds the register table (Interface, Registers) in
``core_clk``. It takes writes and reads from the host link decoder, drives the
configuration of the datapath, starts the soft resets, counts link and frame
events and drives ``irq``. It is reset by ``core_rst_n``, which follows
``rst_n`` alone, so no soft reset reaches it. Reset values, fields and access
types are exactly those of the table, and bits outside the fields read as 0.

The reset values of ``THRESHOLD``, ``AGC_HIGH`` and ``AGC_LOW`` are sized for
``CORR_TAPS`` = 32. On noise alone ``256 * c**2 / (N * P)`` averages 256 / N,
so a threshold of 0x80 at N = 32 passes about 6 x 10^-5 of noise samples, as
0x40 did at N = 64. The window power P that the AGC compares as ``P >> 13``
sums N samples, so both limits are half of the 64-tap values 0x4000 and
0x0400.

Ports
-----

All ports are synchronous to ``clk`` (``core_clk``).

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Bits
     - Function
   * - ``wr_en``, ``wr_addr``, ``wr_data``
     - in
     - 1, 8, 16
     - Register write from the decoder
   * - ``rd_en``, ``rd_addr``
     - in
     - 1, 8
     - Register read from the decoder
   * - ``reply_valid``, ``reply_addr``, ``reply_data``
     - out
     - 1, 8, 16
     - Read result, one cycle after ``rd_en``
   * - ``rx_enable`` to ``rotate_shift``
     - out
     - 1 to 16
     - Configuration fields, straight from the register bits
   * - ``soft_afe``, ``soft_host``, ``soft_core``
     - out
     - 1 each
     - Soft reset levels, from flip-flops
   * - ``soft_afe_late``, ``soft_host_late``, ``soft_core_late``
     - out
     - 1 each
     - Late halves of the soft reset levels, from flip-flops
   * - ``snr_clear_start``
     - out
     - 1
     - Pulse for a write of ``SNR_CLEAR`` with bit 0 set
   * - ``snr_clear_busy``
     - in
     - 1
     - The estimator is clearing ``slot_snr``
   * - ``truncated``, ``rx_drop``, ``reply_drop``, ``frame_detected``
     - in
     - 1 each
     - Event pulses for the counters and ``IRQ_STATUS``
   * - ``frame_active``, ``fft_busy``, ``est_busy``, ``slot``, ``mains_valid``
     - in
     - 1, 1, 1, 3, 1
     - ``STATUS`` fields
   * - ``mains_period``, ``step_delta``
     - in
     - 22, 24
     - Read as bits 21:6 and 23:8
   * - ``irq``
     - out
     - 1
     - Interrupt, from a flip-flop

Reads and writes
----------------

A write takes effect at the end of the ``wr_en`` cycle. A read with
``rd_en`` in cycle c gives ``reply_valid`` in cycle c+1, with the address and
the value that the register had in cycle c. ``reply_addr`` and
``reply_data`` hold their values until the next read. A read and a write of
the same register in one cycle return the old value. The configuration
outputs are the register bits themselves, so a new value reaches the
datapath one cycle after the write. ``FRAME`` bits 7:0 are passed on as
written, including 0, which the framer treats as 1.

``STATUS`` is assembled from its inputs in the read cycle, bit 0 upwards:
``slot`` (3 bits), ``mains_valid``, ``frame_active``, ``fft_busy``,
``est_busy`` and ``snr_clear_busy``. ``MAINS_PERIOD`` and ``STEP_DELTA`` are
read from the inputs in the same way, without a holding register, since
all of them are in ``core_clk``.

Soft resets
-----------

Each of the three parts has a 7-bit down counter. A write of ``SOFT_RESET``
with the part's bit set loads 80 when the counter is 0, and is ignored for a
part that is still busy. The busy flag, read back in ``SOFT_RESET``, is high
while the counter is not 0. The reset level is a separate flip-flop that is
high for the first 64 of those cycles, so the asynchronous reset paths in
``prx_core`` see no glitch. A third flip-flop, the late level, is high for
the last 32 cycles of the reset level and falls with it. ``prx_core`` uses it
to hold the ``afe_clk`` and ``host_clk`` domains in reset when their clock is
stopped.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Cycle, write in cycle c
     - State
   * - c+1 to c+32
     - Reset level and busy flag high
   * - c+33 to c+64
     - Reset level, late level and busy flag high
   * - c+65 to c+80
     - Busy flag high while the domain's reset synchronizers release
   * - c+81
     - Busy flag low, ``IRQ_STATUS`` bit 0, 1 or 2 set

Several bits in one write start their parts together.

Counters and interrupts
-----------------------

``TRUNC_COUNT`` adds ``truncated`` and ``DROP_COUNT`` adds ``rx_drop`` plus
``reply_drop``, both stopping at 0xFFFF. Both drops in one cycle add 2, and
from 0xFFFE that gives 0xFFFF. ``FRAME_COUNT`` adds ``frame_detected`` and
wraps.

``IRQ_STATUS`` bits are set by these events in the cycle after them:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bit
     - Set by
   * - 0, 1, 2
     - The busy flag of the AFE, link or datapath soft reset falling
   * - 3
     - ``truncated``
   * - 4
     - ``rx_drop`` or ``reply_drop``
   * - 5
     - ``frame_detected``
   * - 6
     - ``snr_clear_busy`` falling after an ``SNR_CLEAR`` start. A fall with no
       start before it is ignored

Writing 1 to a bit clears it, and an event in the same cycle wins over the
clear. ``irq`` is a flip-flop loaded with ``|(IRQ_STATUS & IRQ_ENABLE)``, so
it follows a change of either register one cycle later.

Clock gating
------------

The registers that load only on host accesses or on rare events run on four
gated clocks. Each gate is a ``prx_clock_gate`` with ``scan_en`` on its test
input, and its enable is true in every cycle in which a register of its
group loads. Where the enable is wider than a register's own load condition,
the register keeps that condition as a hold.

.. list-table::
   :header-rows: 1
   :widths: 24 36 18 22

   * - Gate
     - Registers
     - Load condition
     - Enable
   * - ``u_config_gate``
     - ``rx_enable`` to ``rotate_shift`` and ``irq_enable`` (114)
     - ``wr_en`` to the register's address
     - ``wr_en | ~running``
   * - ``u_trunc_count_gate``
     - ``trunc_count`` (16)
     - ``truncated``, below 0xFFFF
     - ``truncated | ~running``
   * - ``u_frame_count_gate``
     - ``frame_count`` (16)
     - ``frame_detected``
     - ``frame_detected | ~running``
   * - ``u_reply_gate``
     - ``reply_addr``, ``reply_data`` (24)
     - ``rd_en``
     - ``rd_en | ~running``

``running`` is cleared by ``rst_n`` and set at every edge after its release,
like the tracker's register in the host link. Each gate therefore stays open
while ``rst_n`` is asserted and for one edge after it. The asynchronous reset
needs no clock in silicon, but a simulation in which ``rst_n`` is already low
at time zero sees no falling edge, and the gated registers would keep their
initial values instead of the reset values. ``running`` keeps the reset net
off the gates' enable pins.

The following registers stay on ``clk``, because they load in every cycle or
their groups are smaller than 16 registers: ``drop_count``, which loads its
saturating sum in every cycle, ``irq_status``, ``irq``, ``reply_valid``,
``running``, the three soft reset counters with their pulse registers, and
the SNR clear registers. In the workload run none of the four gates opens in
the FFT window, and only ``u_reply_gate`` opens in the estimator window, in
14 cycles for the register reads during the pass.

Verification
------------

``tests/unit/registers/run.sh`` regenerates the vectors with the cycle model
``RegisterFile`` in ``model/prx_model/link.py``, checks that they match
``tests/cases/host_link_registers.*``, and runs ``tb_registers`` in
Verilator. The stimulus is a list of blocks of cycles with fixed inputs, and
after each block the testbench compares every output, configuration fields
included, with the model. The script covers reset values, write and
read-back of every address, the status inputs, random events with counter
reads, W1C with an event in the same cycle, each soft reset read back every
cycle, soft resets together and a write to a busy part, the SNR clear,
saturation and wrap over 70,000 cycles, and ``rst_n`` during a soft reset.
The testbench also measures every soft reset pulse and requires 64 cycles.

The testbench counts the clock edges of each gate over every 200 blocks and
compares them exactly with the cycles in which the gate's input event is
high or ``rst_n`` opens it (``rst_n`` low, and the first edge after its
release). At the end it holds ``scan_en`` high for 50 cycles with every input
low and requires 50 edges on each gate. The plusarg
``+gate_miscount=<gate>`` adds one to every expected count of the named gate
(for example ``u_config_gate``), and the run must then fail. The host link
testbench counts the same gates in each of its phases.

A register may load only on its own strobe or event. The testbench releases
``rst_n`` with each of the 256 addresses on the write bus and the strobe low,
then drives every address with the strobe low, first with the gates closed
and then with ``scan_en`` high, and requires every register and
configuration output to keep its value.
