Hand-off views of r12
=====================

This run builds the hand-off views from the final folder of r12 and the
sign-off run of that layout, reads each one back and records the release
manifest. No stage of the flow was rerun. The views were built and read on 4
threads with ``make views views-check``, with ``VIEW_SIGNOFF`` naming r12's
sign-off run and ``VIEW_CONSTRAINTS`` naming the constraint files of the r12
commit, because the working copy's constraints had moved on since that
sign-off.

How the views are made
----------------------

The GDS and both netlists are copies from the final folder. The SPEF of each
corner is the sign-off command's own extraction, copied after checking that
the sign-off run names the final database's checksum among its inputs. No
second extraction is made. The LEF abstract, the three Liberty models and
the three SDC files are written by OpenROAD, one view and corner in a session.
The Liberty and SDC rules also stop unless the sign-off run read the same
mode constraint files.

``views`` no longer depends on ``gds`` or on ``final/prx_chip.odb``. Those
targets go back through the stage stamps, and ``make -n views`` on a build
folder that held only ``final`` listed every stage from synthesis. A checksum
of the four final files now stands in for them, and ``make -n views`` lists
only view sessions and copies.

Findings
--------

- The sign-off command times with the flow platform's copy of the kit's cell
  Liberty (revision 0.1.3), while the flow reads the kit's own (0.1.4). With
  the kit's files the netlist and SPEF gave -1.544 ns setup and 0.136 ns hold
  in ``func`` at the slow corner, against -1.351 ns and 0.184 ns in
  sign-off. With the platform's copy they match, so the Liberty models and
  the read-back use it (``VIEW_CELL_LIBS``).
- Written with the constraints' ``sg13g2_buf_4`` board driver, the slow
  model's ``host_clk`` to ``host_dout[0]`` arc was 0.30 ns longer and the
  ``afe_ovr`` setup 0.05 ns longer, so the models are written without it.
- With the working copy's constraints, which time the scan pins on
  ``core_clk`` in every mode, the read-back missed sign-off by up to 18.4 ns.
  The sign-off input check now stops such a build.
- The read-back reports 702 drivers without parasitics. They are the top
  ports and pad pins, which meet the bond pads by abutment, the dummy clock
  loads and the unused SRAM outputs, none of which drives a load. Two
  ``core_clk`` trunk drivers are partly annotated in the sign-off extraction
  itself.

Read-back
---------

The LEF reads as ``prx_chip``, 2,585 um square, with 54 pins on 70 bond pad
shapes, and its pins are the netlist's 50 ports and the four supplies. Both
netlists link in OpenROAD against the kit's views with 191,354 instances,
70 pad cells and 9 SRAMs, and the LVS netlist has the four supply ports. Each
Liberty model reads in OpenSTA with 85 arc sets and times from ``host_clk``
to ``host_dout`` into 10 pF as below.

========================  ====  =======  ====
Liberty model             slow  typical  fast
========================  ====  =======  ====
clock to output (ns)      5.77  3.44     2.30
========================  ====  =======  ====

The netlist with each corner's SPEF and each mode's SDC, in OpenSTA:

=======  ===============  =====  =========  =============  ===============
Mode     Corner           Check  View (ns)  Sign-off (ns)  Difference (ns)
=======  ===============  =====  =========  =============  ===============
func     slow_1p08V_125C  setup  -1.3509    -1.3509        0.0000
func     slow_1p08V_125C  hold   0.1842     0.1842         0.0000
func     fast_1p32V_m40C  setup  4.6797     4.6797         0.0000
func     fast_1p32V_m40C  hold   0.0380     0.0380         0.0000
shift    slow_1p08V_125C  setup  20.9353    20.9353        0.0000
shift    slow_1p08V_125C  hold   0.1841     0.1841         0.0000
shift    fast_1p32V_m40C  setup  25.3830    25.3830        0.0000
shift    fast_1p32V_m40C  hold   0.0380     0.0380         0.0000
capture  slow_1p08V_125C  setup  -1.3509    -1.3509        0.0000
capture  slow_1p08V_125C  hold   0.1842     0.1842         0.0000
capture  fast_1p32V_m40C  setup  4.6797     4.6797         0.0000
capture  fast_1p32V_m40C  hold   0.0380     0.0380         0.0000
=======  ===============  =====  =========  =============  ===============

The pad order check finds all 70 pads of the GDS in the places and on the
cells of the pad table. Its self-test finds the two faults of two swapped
``afe_data`` pads.

With the slow SPEF cut to half its length, ``make views-check`` fails. The
three slow sessions stop with a SPEF syntax error at the cut, the fast ones
pass, and the target exits nonzero without writing the manifest.

Views
-----

==================================  ===========  ================================================================
View                                Bytes        SHA-256
==================================  ===========  ================================================================
``prx_chip.gds``                    133,047,718  8ed54b89cf19c71b46c836e1eaea63cd46eb30509210f889659703534e37a22d
``prx_chip.lef``                    9,800        f10fed8233efd0ad59e59c3faf1b38ffef70512dfd4f61a7fab85551530b83f7
``prx_chip_slow_1p08V_125C.lib``    42,867       d7f31a62b4872e91c8030629fe382d44471b4122f3a514303d5dd74a0936a7d7
``prx_chip_typ_1p20V_25C.lib``      42,864       02ccffd7ac78ffd525089431a90bff48e231f7e4e2287462ecb350406c5c57e4
``prx_chip_fast_1p32V_m40C.lib``    42,867       c3504db826fbb0bbf349132b1d922dd61627de63b3a0a5fa06f5097277f39bf9
``prx_chip.v``                      13,582,754   a3cbe000de45b83bdc2df6111da0f9a5a5bb998bdfc0bbaedc71c2c6b99073b7
``prx_chip_power.v``                18,645,823   78ceac85c450d086bf82c29a44ae4491682d9da50f8e6b9d00b90818d6ef6926
``prx_chip_slow_1p08V_125C.spef``   68,362,695   41514903fd45ce0446dc5ec5cdb1f0bec547a7f23dad63f6f87fef42342edc74
``prx_chip_typ_1p20V_25C.spef``     68,362,692   892546c43b7ab90eacd39ded1a36c7c9f84e461ea6f6ee0386b6f1200cd0f1d7
``prx_chip_fast_1p32V_m40C.spef``   68,362,695   4b5e7e5c50404567ac0e470092746563229967e41855441e1ce99b2f14125a3a
``prx_chip_func.sdc``               18,802       110ab73279719d9852fe014988dd3868a10cf31f6aac0f0745921c1b2323b6d1
``prx_chip_shift.sdc``              18,809       c4df0eeab32a679212aede2b8db57ed9e92f58c9907224e0e0f5383acd65d886
``prx_chip_capture.sdc``            18,802       c0355b1a4363b9885f63de7ef4636ffb7060d5cbca6e3366aa1abda522988413
==================================  ===========  ================================================================

Not read back
-------------

- The GDS was read only by the pad order check. Its DRC and LVS are those
  of r12's sign-off, and no LVS was run on the netlist with supply pins.
- The typical SPEF and the typical corner's timing were not read back
  against sign-off. The typical Liberty model was only read and timed from
  ``host_clk`` to ``host_dout``.
- The Liberty models were not compared arc by arc with the netlist timing,
  and their setup and hold arcs were not timed in a board netlist.
- The netlists were not simulated.
