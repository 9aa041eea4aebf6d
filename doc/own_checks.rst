Project checks
==============

The sign-off command judges timing, port budgets, power, IR drop, DRC and LVS
of ``prx_chip``. Six more requirements of the Specification are judged on
every build by the project's own scripts under ``scripts``: the reset states
of the control outputs, the scan chains, supply electromigration, the
``core_clk`` insertion delay, the width of the ``core_clk`` trunk and the
spare cells. A seventh runs the kit's DRC decks on the band between the die
edge and the core, inside the pads where the sign-off command's DRC does not
look. An eighth script compares the masks of a metal-only revision
with its base. Release 2.0 is an all-layer build, so ``make own-checks`` does
not run it, and only its self-test runs in CI. Utilization, keep-outs, pin
sides, macro orientations and the scan targets are checked by
``scripts/check_floorplan.py`` in the flow and are not repeated here. The
chip is one flat level, so no separate flat timing check applies.

Each script prints its progress and a closing ``PASS`` or ``FAIL`` line, and
exits with 1 on a miss. A script that cannot run (a missing file, tool or
report line, a line it cannot parse, a time-out) also prints ``FAIL`` with
the reason and exits with 1, and never passes. Each has a ``--self-test``
mode that runs it on a planted fault, kept in ``tests/cases`` or written by
the self-test, and succeeds only when the script catches that fault for the
right reason. Where a good
case is kept beside it, the self-test also requires that case to pass.

Running the checks
------------------

You run the seven checks of the finished layout with

.. code-block:: sh

   make own-checks

and all nine self-tests with

.. code-block:: sh

   make own-checks-selftest

Every check runs even after an earlier one has failed, and the target ends
with a tally such as ``own-checks: 4 passed, 1 failed (supply EM)``. The
inputs come from these Makefile variables, which you can set on the command
line.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Variable
     - Default
     - Used by
   * - ``OWN_FINAL``
     - ``build/flow/final/prx_chip.odb``
     - Reset states, scan shift, clock insertion, trunk width, spare cells
   * - ``OWN_CHAINS``
     - ``build/flow/reports/5_1_stitch_chains.txt``
     - Scan shift
   * - ``OWN_CHAIN_ORDER``
     - ``build/flow/reports/5_1_stitch_order.txt``
     - Spare cells
   * - ``OWN_SPARE_PLAN``
     - ``build/flow/reports/5_2_spare_plan.csv``
     - Spare cells
   * - ``OWN_SIGNOFF``
     - ``build/signoff/full``
     - Clock insertion (parasitics), supply EM (estimator window)
   * - ``OWN_EM_RUNS``
     - ``est=build/signoff/full fft=build/signoff/fft``
     - Supply EM
   * - ``OWN_GDS``, ``OWN_DEF``
     - ``build/flow/final/prx_chip.gds`` and ``.def``
     - Kit DRC of the periphery
   * - ``OWN_THREADS``
     - 2
     - Every OpenROAD run

Each script also runs alone, and ``--help`` gives its options. The build
files of the checks go to ``build/own``.

Reset states
------------

``scripts/check_reset_x.py`` simulates the chip in Icarus Verilog with four
states. The three clocks run at their functional periods, ``test_mode`` and
``scan_en`` are 0, and every other input is held at 0. ``rst_n`` is unknown
until 1 ns, low until 641 ns (16 cycles of ``afe_clk`` and ``host_clk``, 77 of
``core_clk``) and then high for 5,120 ns more. Each control output is sampled
on the falling edge of its own clock from the second rising edge after
``rst_n`` falls to the end of the run, which gives 143 samples in each slow
domain and 690 in ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Outputs
     - Clock
     - Must be
   * - ``afe_gain``, ``afe_rx_en``
     - ``afe_clk``
     - 0 or 1 on every bit in every sample
   * - ``host_dout``, ``host_dout_valid``, ``host_frame_start``
     - ``host_clk``
     - 0 or 1 on every bit in every sample
   * - ``irq``
     - ``core_clk``
     - 0 or 1 in every sample

``--rtl`` checks the RTL that ``design.json`` lists. Icarus cannot read every
SystemVerilog form of the RTL (streaming concatenation, assignment patterns on
unpacked arrays), so Yosys elaborates it first into plain Verilog with the
slang front end and without optimization. ``--netlist`` checks a gate
netlist, or a database that OpenROAD writes out as one, with the kit's cell,
pad and SRAM models. The kit ships no model of ``bondpad_70x70``, and an
empty stand-in is kept in ``tests/own``. The self-test applies
``tests/cases/own_reset_x_gain.patch`` to a copy of the RTL, which removes the
asynchronous reset and the synchronous clear of ``afe_gain`` and
``afe_rx_en``, and requires those outputs to be reported unknown.

Scan shift
----------

``scripts/check_scan_shift.py`` shifts a pattern through every chain of the
stitched netlist in Icarus Verilog. ``test_mode`` and ``scan_en`` are 1, the
three clocks run together at 50 ns, and ``rst_n`` clears every flop for two
cycles and is then held high. Each chain gets its own pseudo-random sequence
on its scan input, and 96 bits of it must appear at its scan output after
exactly the chain's length in cycles. A chain fails if the sequence arrives
earlier or later, inverted, with unknown bits, or not at all, and the script
says which.

The chain list is the flow's stitching report, a header line that starts
with ``chain`` and then one line per chain.

.. code-block:: text

   chain  clock     scan_in          scan_out          flops  first and last flop
   0      core_clk  pad_afe_data1    pad_host_dout0      476  first .. last

Scan inputs and outputs may be named by pad instance or by port
(``afe_data[1]``). The kit's cell models get a 0.1 ns delay on ``Q`` in a
copy under ``build/own``. Note that without it, a flop behind a deeper branch
of a zero-delay clock tree takes its neighbour's new value, and 12 of the 16
chains of the clock tree database lost bits that way.

The self-test shifts ``tests/cases/own_scan_chip.v``, a small stitched chip
with three chains, a two-level clock tree and a clock gate, which must pass,
and ``tests/cases/own_scan_chip_swapped.v``, the same chip with the scan
inputs of two flops of chain 0 swapped, which must fail on chain 0 alone.
On a stitched database you can plant the same fault with
``--break-chain N``, which swaps the scan inputs of the second and third flop
of chain ``N`` in a copy and requires that chain to fail.

Scan hold in shift
------------------

``scripts/report_scan_hold.tcl`` times the finished layout in ``shift`` with
the sign-off command's extraction and reports, for every chain, the hold
slack from its scan-in port to the ``SCD`` pin of its first flop and from its
last flop to its scan-out port. ``make scan-hold`` runs it at the fast and
slow corners, writes ``reports/scan_hold_<corner>.csv`` in the build folder
and fails if any slack is negative, a chain line cannot be parsed or a path
is missing. It is a report of the sign-off timer's own figures for these
paths, chain by chain, so it has no self-test; run on the r12 layout with
the shift constraints that check these paths, it failed at -1.200 ns on
chain 1.

Supply electromigration
-----------------------

``scripts/check_em.py`` judges every rail, strap, ring, pad connection and
via array of ``VDD`` and ``VSS``. It reads the current of every supply segment
from the ir check of a sign-off run (``ir/VDD.current.csv`` and
``ir/VSS.current.csv`` in the run's folder, in amperes) and the geometry from
the database that the run read. It refuses a database that has changed since
the run. The limits are the ``DCCURRENTDENSITY AVERAGE`` values of the
technology LEF in ``$FLOW_HOME/platforms/ihp-sg13g2/lef``, and every element
must meet

   1.25 x current < 0.5 x 0.8 x LEF limit

in mA per um of wire width, or in mA per cut of a via array.

A sign-off run covers one power window, so you give one run for each peak
window as ``NAME=FOLDER``. The FFT window is the one that
``signoff/prx_chip.toml`` names by default, and ``make signoff`` runs the
power and ir checks a second time with ``-D window=est`` into
``build/signoff/est`` for the estimator window. The script
prints the span that each run's power covered, and fails if two runs cover
the same span or if a run is missing.

The ir solver merges nodes closer than about 10 um, so its segments do not
always lie on one shape. A wire segment therefore takes the narrowest
cross-section of the net's metal along it, and a via segment counts with the
nearest via array of its cut layer, whose current is shared by all its cuts.
Segments that lie only in cell, macro or pad pins are counted and left out.
For each window and net it prints the worst share of each layer, the worst
element of each class (rail, via landing, strap, ring, pad connection, via
array) and the five worst segments, or every segment over the limit.
The self-test judges the small grid of ``tests/cases/own_em_shapes.tsv`` with
the currents of ``tests/cases/own_em_good``, which must pass, and of
``tests/cases/own_em_over``, in which one Metal5 strap carries 2 mA, which
must fail on that strap alone.

Core clock insertion
--------------------

``scripts/check_clock_insertion.py`` reads the final or clock tree database
in OpenROAD with the slow-corner Liberty (``slow_1p08V_125C``) of the cells,
pads and SRAMs and the ``func`` constraints with propagated clocks. It
measures the rising ``core_clk`` arrival at every register clock pin of
``core_clk`` and at the ``A_CLK`` pin of all nine SRAMs, from the pad pin of
``pad_core_clk``. The latest arrival must be at most 3.5 ns. The check also
fails if a SRAM clock pin is not on ``core_clk``, or if a register is reached
by no clock. The spare flops are the one exception: a register named as a
spare (``spare_c``) whose clock pin is on a tie cell's net is counted apart
and printed, because its clock is tied low on purpose.

Parasitics come from ``--spef``, or from ``parasitics/slow*.spef`` of the
sign-off run when it left one. Otherwise they are estimated from placement
with the flow's slow-corner layer RC, and the report says so. The self-test
times ``tests/cases/own_clock_tree.v``, a pad, two trunk buffers, a clock gate,
two flops and a SRAM, which must pass, and
``tests/cases/own_clock_tree_delayed.v``, which has six delay cells planted
in its trunk and must fail on the limit. It then adds to the good netlist a
flop whose clock pin is tied low, once named as a spare, which must be set
apart and pass, and once under another name, which must fail.

Core clock trunk width
----------------------

``scripts/check_trunk_width.py`` reads the routed database and finds the
trunk by its non-default rule. Starting at the ``p2c`` net of
``pad_core_clk``, it follows buffers and inverters and keeps every net that
carries a rule and is reached through ruled nets only. Every routed segment
of those nets must be at least twice its layer's minimum width (0.4 um on
Metal2 to Metal5), the rule itself must ask for that width, and no wire of
another net, signal or supply, may come closer to a trunk segment than the
rule's spacing on that layer. The check fails if the pad's net has no rule,
if a ruled net of the tree is fed through a net without one, or if a trunk
net is not routed.

``--def`` reads a routed DEF with the kit's LEFs in place of a database. The
self-test reads ``tests/cases/own_trunk_good.def``, a small routed trunk of
three nets, which must pass, ``tests/cases/own_trunk_narrow.def``, in which
one Metal3 segment is tapered to the default 0.2 um, and
``tests/cases/own_trunk_crowded.def``, in which another net runs 0.2 um from
a Metal5 segment. Both must fail for that reason alone.

Spare cells
-----------

``scripts/check_spares.py`` reads the final database and the plan that the
flow's spare stage wrote (``5_2_spare_plan.csv`` in the build's reports).
Every planned spare must be in the database, FIRM at its planned place and
orientation inside the core, and of its planned cell, and every cluster of
the plan must hold the same cells. An instance named as a spare that the plan
does not list fails too. The combinational spares, the ties and the tie nets
must be marked dont_touch and the spare flops must not be, and no tie may
drive more pins than the flow's tie fanout of 8. Every input
of a spare must be on a net that exactly one tie cell of its own cluster
drives and that holds only that cluster's spares, with no port. Every output
of a spare other than a tie must be unconnected. No spare may sit on a clock
net or in the scan chain listing (``5_1_stitch_order.txt``). Every other
standard cell, fill and decap cells aside, must lie within 150 um of the
nearest cluster centre, in a straight line between the centres. The check
prints the number of clusters, the cells by type, the spare area and its
shares of the other standard cells and of the core.

After a metal-only revision, you give the check the revision's list of the
spares that it connected as logic with ``--used`` (a CSV file with the
header ``logic,instance,cell,x_um,y_um``). A listed spare must be in the plan
and of the listed cell, and it is held to its planned place, orientation,
FIRM status and dont_touch mark like any other spare. In place of the tie and
unconnected rules, its output must drive at least one load and none of its
inputs may float. A used flop keeps SCD and SCE on a tie of its own cluster,
and its CLK must be on a net of the clock tree, which the check takes to be
a net of type CLOCK. A spare that is not listed is held to every rule above,
so a spare that the revision connected but left out of the list fails. The
check prints the number of used spares in each cluster. You run it on the
revision's final database, because the revision lifts the dont_touch marks
of the used spares and of their tie nets while it connects them, and only
its final stage puts them back.

The self-test writes a small design of two clusters and four logic cells as
DEF from the kit's LEF and the flow's cluster settings, and the plan beside
it, with a list of the cells and nets that the flow would mark dont_touch,
since a DEF does not carry the mark. The good design must pass. Nine copies
must each fail for their planted fault: one spare moved by ten sites, one
cluster's inputs all on one tie, one spare left unmarked, one spare
removed, one input left floating, both of those at once, a spare flop's
clock pin moved onto a clock net, a spare flop's scan input joined to a
logic net, and a logic cell moved 205 um from every cluster.
The self-test then connects five spares of the good design as logic (an
inverter, a flop, the multiplexer and a NAND2 of one cluster and the buffer
of the other) and lists them with ``--used``, and that design must pass.
Seven copies of it must each fail: a used output that drives nothing, the
used flop's SCE on a logic net, its CLK on a reset net, a used input left
floating, a listed spare that the plan does not hold, a listed cell that
differs from the database, and a connected spare left out of the list.
``--work`` puts the logs and the self-test designs in a folder of your
choice.

``make spare-map`` runs the same check with ``--map`` and writes
``doc/spare_map.csv``. The map's ``used`` column holds the logic name of
each spare listed with ``--used`` and is empty for every other spare.

Kit DRC of the periphery
------------------------

The sign-off command's DRC takes the kit's pads and bond pads as black boxes
and checks only spacing and shorts against their metal, so it does not judge
a shape that the flow lays over a pad's own metal. It also leaves the kit's
extra rules out of a release run of a design this large.
``scripts/check_periphery_drc.py`` cuts the band from the die edge to 5 um
inside the core out of the final GDS, with the seal ring, pads, bond pads,
core ring, pad connections and fill in it, and runs the kit's
``run_drc.py`` on it: the main deck (``ihp-sg13g2.drc``) table by table and
the extra rules (``sg13g2_maximal.drc``), recommended rules included, in
``$THREADS`` processes. The core outline is taken from the rows of the final
DEF. The density rules are left out, because they apply to windows of the
whole die, and the sign-off command judges them. The band of the final GDS
takes about 30 minutes on 8 processes (r49), and a run of over three hours
is stopped and fails.

The cut leaves clipped wires, vias and SRAM edges along its inner edge, which
break rules that the layout does not. A marker that lies wholly inside the
core is therefore counted apart and not judged, and every other marker fails
the check. A deep run reports a marker inside a cell once, at one example of
the cell's placements, so such a marker is judged at that place.

Where the kit's bond pad meets its I/O cell, the two break three recommended
rules of the extra set by themselves: metal leaves the pad opening for less
than 7 um (``Pad.fR`` on every metal), the bond pad's own layout has TopVia2
under its opening (``Pad.kR``), and the I/O cell's Activ lies within 11.2 um
of the opening (``Pad.d1R``). The markers of these rules within 320 um of
the die edge (seal-ring offset, bond pad and I/O cell), and for ``Pad.kR``
only those inside the bond pad's own cells, are printed with their count and
set apart. The sign-off command likewise notes ``Pad.fR`` and does
not count it. The markers go to ``build/own/periphery_drc``.

Note that under KLayout 0.30.8 the kit's ``TM2.bR`` (5 um beside a TopMetal2
line wider than 5 um along a run of more than 50 um) reports a wide line
beside a narrower one, but not two wide lines that face each other. The check
therefore shows the rule in the band wherever one of the two lines is 5 um
wide or narrower, but not between the core ring's two conductors. The ring
keeps those 5 um apart by its setting (``ring_spacing_um``), and the pad
connections keep 5 um from the other net.

The self-test draws a small layout with a TopVia2 array laid over other cuts
on another pitch, a TopMetal1 bridge 1.16 um beside a strap, a strap that the
cut crosses and a wrong via inside the core. It runs the main deck's
``topvia2`` and ``topmetal1`` tables alone, and must find ``TV2.a``,
``TV2.b`` and ``TM1.b`` outside the core and nothing else.

The check failed on the power grid stage's layout before the fix of
TopVia2 over the pads' own pins, with 4,584 ``TV2.a``, 8,420 ``TV2.b``, 140
``Pad.gR``, 7,989 ``Pad.kR`` and 3 ``TM1.b`` markers (``make pdn``, streamed
with ``flow/gds.py`` without fill or seal ring). After the fix the same stage
fails only on the 3 ``TM1.b`` markers of the south ``VSS`` pad's bridge,
1.16 um beside a ``VSS`` strap, a notch that the final stage fills.

Power breakdown
---------------

``scripts/power_breakdown.py`` splits the power of one sign-off run by group,
by unit and by clock tree, so that you can compare the peak windows of two
releases. It is a report, not a check of a limit, and it is not part of
``make own-checks``. It reads the run's power table
(``power/instances.tsv``), the report's figures (``report.json``), the flat
netlist that the run judged (``layout/final.v``) and the Liberty files that
``power/power.tcl`` names.

.. code-block:: sh

   python3 scripts/power_breakdown.py build/signoff/full --out runs/power/r39_fft
   python3 scripts/power_breakdown.py build/signoff/est --out runs/power/r39_est
   python3 scripts/power_breakdown.py --compare runs/power/r39_fft runs/power/r39_est

Every instance of the power table is placed in exactly one group.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Group
     - Contains
   * - ``clock:<root>``
     - The buffers and inverters, dummy loads included, that are reached
       from a clock root through buffers and inverters only. A root is the
       port behind a clock pad (``core_clk``, ``afe_clk``, ``host_clk``) or a
       clock gate (``sg13g2_slgcp_1``, named by its instance), and the gate
       itself is counted in its own subtree.
   * - ``registers``
     - Cells with a flip-flop or latch in Liberty, the spare flops included
   * - ``logic``
     - Every other cell with an output
   * - ``sram``
     - The ``RM_IHPSG13_1P_512x*`` macros
   * - ``pads``
     - The pad ring (``sg13g2_IOPad*``, pad fillers, corners, bond pads),
       the clock pads included
   * - ``fill_tap_tie``
     - Fill, decap and antenna cells, which have no output, and tie cells

The unit of a register, clock gate, SRAM or any cell with a hierarchical name
is the instance below ``u_core`` (``u_fft``, ``u_estimator``, or ``chan_est``
for that SRAM and its wrapper). A clock tree cell takes the unit of its root,
which is ``top`` for a tree from a pad. Pads and fill cells are ``top``. A
cell with a flat name (``_012345_``, ``hold*``, ``place*``) takes the unit that
holds most of the registers, clock gates and SRAMs in its fan-out cone,
followed through logic and each counted once. A tie goes to the first unit
in alphabetical order, an output pad counts as ``top``, and a cell that
reaches nothing is ``top``.

The script writes four CSV tables with the prefix that you give and prints
them as text.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Table
     - Columns
   * - ``_groups.csv``
     - ``group``, ``cells``, ``mw``, ``share_pct``
   * - ``_units.csv``
     - ``unit``, ``group``, ``cells``, ``mw``
   * - ``_trees.csv``
     - ``tree``, ``parent``, ``unit``, ``sinks`` (register and SRAM clock
       pins), ``registers``, ``srams``, ``gates``, ``buffers``,
       ``dummy_loads``, ``mw`` and ``sink_mw`` (the power of the sinks)
   * - ``_figures.csv``
     - Each figure of the report's power check beside the sum of the
       matching groups, the difference and the rule that explains it

The groups must add up to the report's ``power_mw`` within 0.1 %. The script
prints ``FAIL`` with the reason, exits with 1 and writes no table when a file
is missing or a line of the power table or netlist cannot be parsed. It does
the same when the table lacks a column or has an extra one, when a cell is in
no Liberty file and not of the pad ring, when an instance of the table is
missing from the netlist (fill and pad ring cells aside) or the other way
round, when a cell with a clock pin is neither a register, a gate nor a 512x
SRAM, when there is a combinational loop, and when the total is off.

The self-test runs the script on ``tests/own/power_breakdown/good``, a small
chip with three clock pads, a trunk buffer, a dummy load, a clock gate, eight
flops, a SRAM and six flat logic cells. It must pass and reproduce the four
``expected_*.csv`` tables. Ten damaged copies must each fail for their own
reason: a missing column, an extra column, an unknown cell, a truncated
line, a table without its last line end, an unparsed netlist statement, a
missing netlist, a missing Liberty file, a logic cell missing from the
netlist and a report total 1 % high. On r39 the script takes 6 to 8 s for
each window of 192,498 instances.

Mask comparison
---------------

``scripts/check_masks.py`` compares the GDS of a metal-only ECO with the GDS
of the release that it is built on. It shows that the base layers are
untouched and lists the metal masks that must be made again. Both layouts
are flattened from ``prx_chip`` down, through the kit cells, the SRAM
macros, the seal ring and the fill, and every layer/datatype pair found in
either file is compared by an XOR in KLayout's deep mode. Labels are
compared by their string and place.

You run it on the revised layout with the base release's GDS, the
``prx_chip.gds`` view whose checksum the release record gives:

.. code-block:: sh

   python3 scripts/check_masks.py --base <base GDS> --revised build/flow/final/prx_chip.gds

The pairs are sorted into masks by the names in the kit's KLayout layer
properties, which are read from ``$PDK_ROOT`` at every run.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Class
     - Layer/datatype pairs
     - A difference
   * - Metal
     - Metal1 to Metal5, Via1 to Via4, TopVia1, TopMetal1, TopVia2 and
       TopMetal2, each with every purpose that the kit names on its layer
       number (drawing, pin, fill, nofill, text and the others)
     - is listed under its mask
   * - Base
     - every other pair, such as the wells, implants, Activ, GatPoly, Cont,
       their fill, SalBlock, ThickGateOx, Passiv, MIM, the marker and
       recognition layers, and any pair that the kit does not name
     - fails the check

The check fails if a base layer has a non-empty XOR or a label that is found
in one file only. It also fails when it cannot give a verdict: a file is
missing or cannot be read, either file has no ``prx_chip`` cell, the layer
properties cannot be read or name no metal mask, the database units differ,
a layer cannot be compared, a worker process stops, or the comparison runs
past its time-out (3,600 s unless ``--timeout`` says otherwise).

Each layer prints a progress line with its XOR and its time as it finishes.
The table below is then printed and written as CSV to ``--report``
(``build/own/masks/masks.csv`` by default), one row for each of the 13 metal
masks and one for each base layer found.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Column
     - Contents
   * - ``mask``
     - Metal mask, or the kit's name of a base layer (``unknown 235/4`` for
       a pair that the kit does not name)
   * - ``class``
     - ``metal`` or ``base``
   * - ``verdict``
     - ``same``, ``changed`` for a metal mask that differs, or ``FAIL`` for a
       base layer that differs
   * - ``pairs``
     - Pairs of the mask found in either file
   * - ``changed_pairs``
     - Pairs that differ
   * - ``xor_area_um2``
     - XOR area of the changed pairs in um2
   * - ``xor_polygons``
     - Polygons of that XOR
   * - ``labels_changed``
     - Labels found in one file only

The XOR area counts only what differs, so a new wire that crosses existing
metal of its layer shows less area than its own. A change on TopMetal1,
TopMetal2, TopVia1 or TopVia2 is listed and passes, although the Integration
guide's *Metal-only ECO* keeps those layers unchanged. Neither can the
flattened comparison tell a Metal1 change inside a cell's own layout from a
Metal1 wire. You judge these rows in the table yourself.

KLayout's deep mode runs the XOR of one layer on one core, so the layers are
shared among worker processes, ``--threads`` of them (``OWN_THREADS`` by
default, else 2). The run times below were measured on the release 1.3 GDS of
r35 (151 MB, 808,241 instances in the top), which has the SHA-256 that the
*Release 1.3* record gives. Both modified copies were written by KLayout
from that GDS.

.. list-table::
   :header-rows: 1
   :widths: 40 10 35 15

   * - Revised layout
     - Workers
     - Result
     - Time
   * - The same GDS
     - 2
     - ``PASS``, no mask changed
     - 150 s
   * - The same GDS
     - 4
     - ``PASS``, no mask changed
     - 94 s
   * - The same GDS
     - 8
     - ``PASS``, no mask changed
     - 63 s
   * - A copy with one ``sg13g2_nand2_1`` of the top moved by 0.48 um
     - 2
     - ``FAIL`` on Activ, GatPoly, Cont and pSD, Metal1 listed
     - 195 s
   * - A copy with one 10 by 0.2 um Metal2 rectangle added
     - 2
     - ``PASS``, Metal2 listed with 1.742 um2 in 7 polygons
     - 163 s

The largest process held up to 680 MB.

The self-test builds a small chip in a temporary folder from kit cells read
at run time. It has two rows, the second flipped, of a tie, two inverters, a
NAND, a fill cell and a flop, with Metal2 wires, Via1 cuts and a ``TEXT``
label in the top. Each revised copy below is compared with it, and the
self-test succeeds only when every copy gets its verdict.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Revised copy
     - Must
   * - Identical
     - Pass with no mask changed
   * - One Metal2 wire added and one Via1 cut moved by 0.48 um
     - Pass with Metal2 and Via1 listed and no other mask
   * - The NAND instance moved by one site (0.48 um)
     - Fail on at least Activ, GatPoly and Cont
   * - One GatPoly shape removed from the flop's own layout
     - Fail on GatPoly alone
   * - A shape added on 250/0, which the kit does not name
     - Fail on that pair alone
   * - The ``TEXT`` label renamed
     - Fail on ``TEXT`` alone
