Run r19: hand-off views of release 1.1
======================================

``make handoff HANDOFF_RUN=r17 HANDOFF_THREADS=3`` ran in the checkout of run
r17 at commit 7d5acfb (tree clean), on r17's build folder, with r17's sign-off
runs in ``build/signoff``. It took 12 minutes, while the release runs of r18
wrote to a folder of their own, and ended::

    PASS: 72 slacks within 1.0 ps of sign-off
    PASS: every view reads back
    PASS: fast hll_partition drops in for the release
    PASS: fast hll_slice drops in for the release
    handoff: PASS, views and MANIFEST in /var/cache/r17-src/build/handoff

The views of the frozen design, its ECO and the fast grade were built for
both levels. Each delivered netlist, timed with its delivered constraints,
parasitics and Liberty at every mode and corner, is within 0.31 ps of its
sign-off run (the largest difference is the ECO partition's setup at SS,
+0.307 ps; the fast partition's setup at SS differs by 0.124 ps). Every fast
GDS is the one that r17 signed off (partition d368eb86d984, slice
9ac428d02260).

The drop-in comparison finds each fast abstract the same size as release
1.0's, with all 334 partition and 2,247 slice signal pins at the same
direction, layer and shape. The slice's supply pins differ, because its M9
straps follow the fast grade's grid (1,706 VDD and 1,712 VSS shapes in the
abstract against 1,677 and 1,683). The MANIFEST lists 125 files with their
sha256.

Afterwards, on the same build, ``make handoff-dropin-fault`` failed the
comparison on a copy of the fast partition's abstract with ``key_data[0]``
moved one track north and passed, and ``make handoff-check-fault`` failed the
timing comparison on a wrong corner's cell views (+47.750 ps off sign-off)
and on another layout's parasitics (984 loaded nets without them) and passed.

Not run: the views were not judged by a sign-off run of their own.
