Integration guide
=================

Okahandja-PRX is a 70-pad powerline receiver in IHP SG13G2. It takes 12-bit
samples from the analog front end (AFE) at 25 MS/s and sends the equalized
carriers of every OFDM symbol to the host on a 16-bit link. The die is
2,585 um square with its seal ring, and the pad order keeps that of the
previous part, so your board does not change. This guide gives what you need
to place the chip on a board and in a package, to time it against your parts
and to test it. The pins, packets and registers are described in the
Interface document, and the design and its margins in the Specification.

Every figure below names the layout run that produced it. The views of the
last released layout, release 2.0, come from run r41, whose sign-off is
open only on the sign-off command's own fault (see Known limits). Release
2.1's layout (r42, with the ECO of r44) is not signed off, and its views
have not been written.

Hand-off views
--------------

``make views`` writes the views into the ``views`` folder of the build, from
the final routed database and the sign-off run's extraction of it.
``make views-check`` then reads each one back and writes the release
manifest, with the size and SHA-256 of every file and the read-back slacks.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``prx_chip.gds``
     - Final layout with the pad ring, bond pads, seal ring and metal fill
   * - ``prx_chip.lef``
     - Abstract of the die, with a ``TopMetal2`` pin on every bond pad and
       every metal layer blocked inside the seal ring
   * - ``prx_chip_<corner>.lib``
     - Timing model of the pad pins in ``func`` mode, at the slow
       (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C)
       corners
   * - ``prx_chip.v``
     - Gate netlist after routing, without supply pins, for simulation
   * - ``prx_chip_power.v``
     - The same netlist with supply pins, for LVS
   * - ``prx_chip_<corner>.spef``
     - Parasitics at each corner, copied from the sign-off run's extraction
   * - ``prx_chip_<mode>.sdc``
     - Constraints of each mode (``func``, ``shift``, ``capture``), as the
       timer holds them after reading the project's constraint files

The Liberty models are written without the board driver of the
constraints, so each input arc starts at the pad and your own driver adds its
delay once. With that driver, r12's ``host_clk`` to ``host_dout`` arc was
about 0.3 ns longer at the slow corner. The models and the read-back use the same cell Liberty
as the sign-off command, the flow platform's copy of the kit's cells. The
supply pins appear in the models as plain inputs without timing.

The read-back links the LEF and both netlists in OpenROAD and reads the
Liberty in OpenSTA. It then times the netlist with the SPEF and the SDC in
each mode at the slow and fast corners in OpenSTA, with recovery, removal and
clock-gating checks on and on-chip variation, as the sign-off does. The worst
setup and hold slack of each must be within 2% of the sign-off reports, and
a missing view, a view that does not read or a larger difference fails the
target. For r41 every slack matched the sign-off to the fourth decimal of a
nanosecond.

The timing, IR and EM reports of the sign-off run are delivered beside the
views.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Supply
     - Pads
     - Nominal
     - Range covered by the corners
   * - Core ``VDD`` and ``VSS``
     - 6 and 6, two of each on the north and south, one of each on the west
       and east
     - 1.2 V
     - 1.08 V to 1.32 V
   * - I/O ``IOVDD`` and ``IOVSS``
     - 4 and 4, one of each on the west, two of each on the east, and
       ``IOVDD`` on the north and ``IOVSS`` on the south
     - 3.3 V
     - 3.0 V to 3.6 V

Peak power in r41 was 73.3 mW, taken over FFT passes 2 to 10, where the four
working-set SRAMs and the butterfly are busy every cycle. At 1.2 V that is
61.0 mA, and at the 1.25 times peak that the supply grid is designed for it is
76.3 mA. Shared evenly, each of the six ``VDD`` pads would carry 12.7 mA and
each of the six ``VSS`` pads return the same. The pads do not share evenly.
In the sign-off IR solution of r41 the east ``VSS`` pad's connection carried
11.7 mA at peak and the east ``VDD`` pad's 9.6 mA, so the east ``VSS`` pad
returns 14.7 mA at 1.25 times peak. Size the package and board path of every
core supply pad for at least that current. A board that must also take
release 1.4 needs that release's 22.9 mA (r35, 107.7 mW). Note that r41 took
its windows on a data symbol of frames with two training symbols. The peak
workload of back-to-back training frames (Specification, *Peak power*) may
draw more, so allow margin above these currents until its sign-off figures
are given here.

The slow corner assumes 1.08 V at the core supply pads, and the whole static
drop budget (2% per rail at 1.25 times peak power) is used inside the die.
The package and board must therefore hold the pads at 1.08 V or above. Every
output is a 16 mA pad, and eighteen of them on the east side can switch 10 pF
together, so give the east I/O supply pads short, low-inductance returns.

Board timing
------------

The chip's constraints assume the board figures below. Each delay counts from
the clock edge at the chip's own clock pad, so the clock's insertion inside
the chip is the chip's share. Your board, the far end's clock to output and
its setup must fit them.

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - Outside the chip (min, max)
     - Load
   * - ``host_din*``, ``host_din_valid``
     - ``host_clk``, 40 ns
     - input delay 0 ns, 26 ns
     - driven like a ``sg13g2_buf_4``
   * - ``host_dout*``, ``host_dout_valid``, ``host_frame_start``
     - ``host_clk``, 40 ns
     - output delay 0 ns, 26 ns
     - 10 pF
   * - ``afe_data*``, ``afe_ovr``
     - ``afe_clk``, 40 ns
     - input delay 2 ns, 18 ns
     - driven like a ``sg13g2_buf_4``
   * - ``afe_gain*``, ``afe_rx_en``
     - ``afe_clk``, 40 ns
     - output delay 0 ns, 16 ns
     - 10 pF

The r41 Liberty models give the chip's side at the pads, as
``make views-check`` times them in OpenSTA with ideal edges at the pads.
Setup and hold are the worst over the bits of each group and include the
model's clock tree path, and clock to output is at 10 pF.

.. list-table::
   :header-rows: 1

   * - Pins
     - Figure
     - Slow (ns)
     - Fast (ns)
     - Chip's share (ns)
   * - ``host_din*``
     - setup, hold to ``host_clk``
     - 4.38, -2.11
     - 1.74, -0.87
     - 14, 0
   * - ``host_dout*``
     - ``host_clk`` to output
     - 5.62
     - 2.27
     - 14
   * - ``afe_data*``
     - setup, hold to ``afe_clk``
     - 3.94, -1.81
     - 1.55, -0.75
     - 22, 2
   * - ``afe_gain*``
     - ``afe_clk`` to output
     - 6.30
     - 2.55
     - 24

``core_clk`` runs at 120 MHz from its own oscillator and must stay above 4.7
times the frequency of ``afe_clk``. ``afe_clk`` is the 25 MHz sample clock
forwarded by the AFE with ``afe_data``, and ``host_clk`` is 25 MHz from the
host. The three clocks may be asynchronous to each other.

Reset and test pins
-------------------

``rst_n`` is active low. It asserts asynchronously and is released in each
clock domain through that domain's synchronizer. Hold it low while the
supplies and clocks come up, and wait 8 ``host_clk`` cycles after it rises
before you send the first packet. ``rst_n`` does not clear the SRAMs, so
after power-up you must write every tone-map slot that you use and write
``SNR_CLEAR`` before you set ``RX_ENABLE``.

``zc_in`` takes one clean rising edge per mains period from an isolated
zero-crossing detector. It is synchronized on the chip.

In the product, tie ``test_mode`` and ``scan_en`` low. With ``test_mode``
high, ``rst_n`` drives every register's reset directly, and the
synchronizers and soft resets are bypassed.

Scan test
---------

The chip is full scan with sixteen chains, and no chain crosses a clock
domain. ``test_mode`` is high throughout the test and ``rst_n`` is held high.
The chains shift in from the ``afe_data[11:0]`` and ``host_din[3:0]`` pads
and out through a multiplexer in front of each ``host_dout`` pad, which
``scan_en`` selects.

.. list-table:: Scan chains of r41, the release layout
   :header-rows: 1

   * - Chains
     - Clock
     - Scan-in pad
     - Scan-out pad
     - Flops each
   * - 0 to 10
     - ``core_clk``
     - ``afe_data[1]`` to ``afe_data[11]``
     - ``host_dout[0]`` to ``host_dout[10]``
     - 485, except 484 in chains 0, 3, 7 and 10
   * - 11 and 12
     - ``core_clk``
     - ``host_din[1]`` and ``host_din[2]``
     - ``host_dout[12]`` and ``host_dout[13]``
     - 485
   * - 13
     - ``core_clk``
     - ``host_din[3]``
     - ``host_dout[15]``
     - 485
   * - 14
     - ``afe_clk``
     - ``afe_data[0]``
     - ``host_dout[11]``
     - 295
   * - 15
     - ``host_clk``
     - ``host_din[0]``
     - ``host_dout[14]``
     - 618

The chain lengths and pads come from the stitching report of r41
(``5_1_stitch_chains.txt`` in the build's reports) and change with each
layout, so take them from the release that you test.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Pin budgets
   * - ``shift``
     - 1
     - 1
     - All three at 20 MHz (50 ns) from the tester
     - 0 ns to 20 ns on every scan pin
   * - ``capture``
     - 1
     - 0
     - Functional periods, 8.333 ns on ``core_clk`` and 40 ns on ``afe_clk``
       and ``host_clk``
     - As in ``func``

A pattern is applied as follows.

1. Set ``test_mode`` and ``scan_en`` high, and shift 618 cycles on all three
   clocks, so that the longest chain is full. The shorter chains take their
   first bits earlier, so pad their data at the start.
2. Set ``scan_en`` low and wait for it to settle while the clocks stop.
3. Give the capture pulses at the functional periods of the clocks being
   tested.
4. Set ``scan_en`` high again. The last flop of each chain then shows on its
   ``host_dout`` pad before the first shift edge, so compare each output
   before every rising edge while you shift out the result and shift in the
   next pattern.

Pad order
---------

The pad order below is generated from the project's pad table, and
``make check-pad-order`` compares it with the bond pad labels and pad cells of
the delivered GDS. That check fails on any pad in another place or on another
cell, and its self-test shows that it catches two swapped pads. The r41 GDS
matches the table at all 70 pads.

.. include:: pad_order.rst
   :start-after: Edit the table, not this file.

Metal-only ECO
--------------

The base layers carry 76 clusters of spare cells (Specification, Spare
cells), so that a fault found after the base layers are frozen can be fixed in
metal alone. ``doc/spare_map.csv`` lists every spare with its cell, cluster
and place in the release layout, and names the logic of each spare that a
revision has used. It is written by ``make spare-map`` from the final
database, and the spare check of ``make own-checks`` confirms that every
unused spare is there, tied and unconnected at its outputs, and that every
used one drives a load with its scan pins still tied.

Release 1.4 was such a revision of release 1.3 (Specification, Release 1.4
revision). Its stages (``flow/eco_patch.tcl``, ``flow/eco_route.tcl``,
``flow/eco_final.tcl`` and ``flow/eco_timing.tcl``, with their settings in
``flow/eco_settings.tcl``, the RTL patch ``eco/release_1_4.patch`` and release
1.3's checksums in ``eco/``) served that revision only. They stay in the
tree, but main's Makefile and CI do not run them: they run with the Makefile
of their commit, ``be4e637`` (``make revision``), from which release 1.4 is
built. They found the taps and the spares by query and connected them, drew the changed
nets with every other net held, and restored the dont_touch marks. Release
2.0 is an all-layer build with new spares, so a revision of it starts from
those scripts with its own nets and spares.

An ECO on this base must hold the following.

- The base layers stay as they are: every cell, spare and fill cell keeps its
  master, place and orientation, and no cell is added or removed. The cells'
  own layouts, and every layer up to and including Cont, stay unchanged.
- The ECO may change signal wires and vias on Metal1 to Metal5 (Via1 to Via4)
  outside the cells. TopMetal1, TopMetal2 and TopVia1 and TopVia2 carry the
  supply grid and ring and stay unchanged, as do the Metal1 rails and the
  grid's via stacks.
- The ``core_clk`` trunk nets keep their 0.4 um wires on Metal3 and Metal4,
  and no other wire may come within 0.42 um of them. The obstruction strips
  that kept other nets away during routing are removed from the final
  database, so put them back before routing the ECO (``trunk_keepouts`` in
  the flow's common procedures gives them), and remove them again before
  writing the final database.
- The combinational spares, the ties, the tie nets and every clock net are
  marked dont_touch in the final database, and the database refuses to
  connect or disconnect their pins while the mark stands (ODB-0370, ODB-0372,
  ODB-0373). Clear the mark on each spare, tie net and clock net that the
  fix changes, and set it again before the database is written.
- A spare input is taken off its tie net by disconnecting it, and that tie
  net's wire is then destroyed so that the router draws it again. A tie
  cell whose net loses every pin stays in place with its output unconnected.
- The metal fill of the GDS is drawn anew from the changed database, since
  fill that stood clear of the old wires can touch the new ones.
- Route the changed nets with every other net held. The router moves
  neighbouring nets, clock leaves among them, even where their wires are
  FIXED or dont_touch, but it never touches a special net. The route stage
  therefore detaches each other net's wire, draws the same shapes as special
  boxes of that net for the route, and attaches the kept wire again after
  it, then compares every held net's shapes with what they were. The
  router's stored pin access of the base must be cleared first, or writing
  its new access points back stops the run (DRT-0300, or a crash).
- A spare pin under another net's Metal2 may have no access left once that
  net is held. The patch stage passes over a spare whose connected pins are
  less than half open under other nets' Metal2, widened by the spacing, and
  takes the next nearest of its kind.
- A spare flop joins its unit by its clock, reset and data pins. Connect
  ``CLK`` to the nearest leaf net of its clock that a ``clock_leaf`` or
  ``clkbuf`` buffer drives with fewer than eight loads, because the kit's
  fanout limit of eight holds on clock nets too, and count the loads again
  after each join (in r35, ``clknet_leaf_145`` had room for one flop only).
  Take the clock leaf from the branch that clocks the registers the new
  one talks to, and never behind a clock gate: the estimator's gated clocks
  tick only during a pass, and a leaf of another branch can be hundreds of
  picoseconds off, which no spare can repair for hold. Time setup and hold of
  the new paths before routing.
  Connect ``RESET_B`` to the reset of the registers that the new one works
  with, which is not always its unit's. The host link's truncation tracker
  watches the link and datapath soft resets, so its registers are reset by
  ``rst_n`` alone, through the core's ``core_rst_n`` tree (the tracker's
  ``por_n``). A tracker register joined to the tree of the link reset
  (``u_tx_core_reset``) would clear at the very reset that it must report.
  Find the tree by query from the ``RESET_B`` pins of the tracker's own
  registers, join a net of it with fewer than eight loads, and count again
  after each join. In release 1.4 the five new flops joined ``net14391``,
  ``net14392``, ``net14394`` and ``net14400`` of that tree. The reset tree
  is a chain of buffers that repair built, so a net of it can lie 200 um
  from the cluster. ``SCE`` and ``SCD`` may stay tied low, which leaves
  the flop out of the scan chains. A flop joined to a chain needs the chain
  listing and the scan shift check updated.
- The ECO has a sign-off configuration of its own with the same limits and a
  ``[frozen]`` table that holds the base layers to this release and every
  routing, via and top-metal layer to it, except the ECO's own nets.
  Release 1.4's ``signoff/prx_chip.toml`` at ``be4e637`` is the example.
- The spares in release 2.0 are placed anew, so names such as ``net14391``
  above are release 1.4's and differ in release 2.0. Clock leaves behind a
  gate tick only while the gate is open, so a new register joins a leaf of
  an ungated branch unless it belongs to the gate's group.

Whether the router can reach the spares' outputs on this base was tried on
r41's final database with ``make spare-access``, which reads the database
into memory and never writes it back. The trial joined each of the 988
outputs of the spares (every spare but the ties) to an input of the next spare
of its cluster, taken off its tie net, and routed the 988 new nets and the 304
tie nets again with the fill cells in place. The router reached all 988
outputs and their inputs and ended with 0 violations, in about 12 minutes on
6 threads (r35 gave the same result on release 1.3's layout). The GDS metal fill was not part of the trial, because it is drawn
after the final database and is drawn again after an ECO.

Known limits
------------

- The sign-off of r41 is open on one item, the sign-off command's check of
  the top routing layer, which names the bond pads' own TopMetal2
  connections. The row stands in ``signoff/pending`` with its cause. The
  ``core_clk`` trunk is at twice minimum width on every segment (release 1.1
  missed it at one stub).
- The sample-offset loop pulls in about 270 ppm of offset between the AFE's
  sample clock and the transmitter's from the start of a frame (Estimator,
  Loop gains). Larger offsets are not followed.
- The guard must be 246 samples or longer. At 246 the chip takes one symbol
  every 6,096 core cycles.
- Packet starts on ``host_din`` must be at least 16 ``host_clk`` cycles apart,
  and streamed tone-map writes at least 24 apart, because writes are held from
  FFT pass 10 to the end of the estimator pass.
- Write configuration registers other than ``CONTROL``, ``GAIN`` and the
  interrupt registers only with receive off. ``DC_SHIFT`` is read by the AFE
  clock domain without synchronization.
- The slot timer has not been reviewed for a missing or bouncing zero
  crossing, so ``zc_in`` must be clean.
- Three control mutants survive the chip bench in release 2.0: the write
  strobe held high in the decode of ``erasure_enable``, the correlator's
  acknowledge synchronizer with its first stage not reset, and the sample
  FIFO's full flag held at 0. No run of the chip bench reaches a state that
  shows them, and the unit benches catch each one (Verification, Control
  mutants behind gates and resets).
