Rebuild of the release 1.3 base
===============================

r37 is ``make gds`` on 8 threads in a clean clone of commit 6683c2b with an
empty build folder, 00:45 to 02:04 UTC on 23 December. At that commit the
flow synthesizes the base from ``rtl/`` less ``eco/release_1_4.patch``, which
was still empty, checked file by file against release 1.3's checksums; it
names stage inputs by content and by their paths relative to the checkout
and the build folder; and it writes the final GDS without timestamps. Every
stage script is release 1.3's. The run shows that a clean checkout rebuilds
release 1.3, and by what content.

The first lines were::

    base-rtl: 38 files of release 1.3 in build/base/rtl
    synth.sum: inputs changed

and synthesis reported ``rtl: 38 files, sha256 688db5b6e6b2``, the checksum
of r35's RTL.

Against r35's own files
-----------------------

r35's final folder was still on this machine. The comparison:

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - File
     - Compared by
     - Result
   * - ``prx_chip.odb``
     - SHA-256
     - equal, ``3c29814b4a4d...``
   * - ``prx_chip.def``
     - SHA-256
     - equal, ``d66489c5350e...``
   * - ``prx_chip.v``, ``prx_chip_power.v``
     - SHA-256
     - equal
   * - ``prx_chip.gds``
     - the mask comparison, every one of 58 layer and datatype pairs and the
       labels, r35's GDS against r37's
     - ``PASS: no base layer differs; metal masks to cut again: none``

r35's GDS carries timestamps, so its checksum cannot repeat. Read and written
again by KLayout without them, it still differed in bytes from r37's
(``b944e828c120...`` against ``770a1d247007...``); the mask comparison, which
compares shapes and labels, found them equal. ``eco/release_1_3_layout.sha256``
holds r37's checksums of the five files, and ``make base-check`` holds every
later base build to them.

Reuse of stages from another folder
-----------------------------------

r37's build folder was copied to another path, and a second clone, at commit
36c5209 in another folder, ran ``make place`` with ``FLOW_BUILD`` given as the
copy's absolute path. It printed only::

    base-rtl: 38 files of release 1.3 in build/base/rtl

and ran no stage, in 0.25 s. ``make gds`` in the same way ran no flow stage.
It drew the GDS again, because that rule still followed file dates at that
commit, on 4 threads against r37's 8. That GDS differs in bytes from r37's
(``a062753ba5c1...``), since the fill's tiling order follows the thread count,
and the mask comparison found the two equal on every layer.
The GDS rule now follows content too, and the base is always drawn on 8
threads. Before 6683c2b the stage checksums named each input by the path as
given, so a build folder given by another path rebuilt every stage (noticed
in r35).

Not checked
-----------

The sign-off command was not run on r37's layout, because its files equal
r35's, which release 1.3 signed.
