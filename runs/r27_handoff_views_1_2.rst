Run r27: hand-off views of release 1.2
======================================

``make handoff HANDOFF_RUN=r25 HANDOFF_THREADS=8`` ran in the checkout of run
r25 at commit 756bca9 (tree clean), on r25's build folder, with r25's sign-off
runs in ``build/signoff``, after the release runs of r26 had ended. It built
the views of four designs: release 1.0 (frozen), its kit update ECO, B0 (the
fast grade) and B1. It took 658 s and ended::

    PASS: 84 slacks within 1.0 ps of sign-off
    PASS: every view reads back
    PASS: fast hll_partition drops in for the release
    PASS: fast hll_slice drops in for the release
    PASS: b1 hll_slice drops in for the release
    PASS: build/handoff/b1/changes.rst: 61 spares used, 540 left, 103 nets rerouted, 13 layers changed
    Manifest: 166 files, 1989.8 MB, commit 756bca9f32da, run r25
    handoff: PASS, views and MANIFEST in build/handoff

Timing
------

Each delivered netlist, timed with its delivered constraints, parasitics and
Liberty at every mode and corner, is within 0.9 ps of its sign-off run. The
largest differences are setup at FF of B0's and B1's slices (-0.883 ps) and
setup at TT of B0's partition (-0.418 ps). Hold is equal to sign-off's at
every level, mode and corner. B1's slice is timed with B0's partition views,
since B1 leaves the partition unchanged.

.. list-table:: B1 against B0 in the delivered views, func and shift (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - B0
     - B1
   * - func setup, SS
     - +45.302
     - +45.302
   * - func setup, FF
     - +208.536
     - +208.530
   * - func hold, SS, TT, FF
     - +4.153, +4.624, +3.938
     - the same
   * - shift setup, SS
     - +165.063
     - +81.045
   * - shift hold, SS, TT, FF
     - +4.153, +4.624, +3.938
     - the same

Read-back and drop-in
---------------------

Every GDS is the one that its sign-off run judged: B0's partition
ffc1500c4557, B0's slice f7fd43d839a3 and B1's slice e09e21f35ce9 (sha256,
first 12 digits). B1's partition is the same file as B0's. The layout tool
reads every abstract, the timing tool every Liberty view, and each LEF has as
many signal pins as its netlist has port bits (334 and 2,247).

The drop-in comparison finds B0's and B1's abstracts the same size as release
1.0's, with all 334 partition and 2,247 slice signal pins at the same
direction, layer and shape. B0's partition has release 1.0's supply shapes.
The slice's supply pins differ, because its M9 straps follow the fast grade's
grid (1,706 VDD and 1,712 VSS shapes, as in release 1.1).

B1's change list
----------------

The change list was written from B1's patch, B0's spare inventory, B1's final
netlist, the rerouted nets and the mask comparison, after these checks
passed: the final netlist holds the inventory's 648 spare and tie cells; the
patch and the netlist use the same 61 spares; all 128 named spare
connections of the patch are in the netlist; the 103 rerouted nets include
the patch's 55 new nets; and the 13 changed layers are all metal or via. It
lists 540 spares left, of which 50 are in the register port's island (8
``clk_reg`` flops).

Faults
------

Afterwards, on the same build and at commit 65ded6a:

* ``make handoff-changes-fault`` gave the change list a patch with one XOR
  gate moved to another spare of the island. The list failed ("the patch
  uses 61 spares, the final netlist 61" with the two names that differ, and
  127 of 128 connections) and the target passed.
* ``make handoff-dropin-fault`` failed the comparison on B0's partition
  abstract with ``key_data[0]`` moved one track north, and passed.
* ``make handoff-check-fault`` failed the timing comparison on a wrong
  corner's cell views (+47.750 ps off sign-off) and on another layout's
  parasitics (984 loaded nets without them), and passed.

Not run: the views were not judged by a sign-off run of their own.
