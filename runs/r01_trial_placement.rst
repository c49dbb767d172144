Run r01: both levels placed at 1.06 GHz
=======================================

Commit 0d8f860, ``make BUILD=build/runs/r01 TOOL_THREADS=6 partition slice``.
Both levels went through synthesis, floorplan, scan swap, global placement,
scan stitching and placement with timing repair at SS (0.63 V, 100 C), with
scan flops, clock gates, 5% OCV and 28 ps setup uncertainty. The clocks are
ideal, and the wires are placement estimates.

Partition
---------

The outline is 104.00 x 98.82 um. Its height follows from the synthesized area
(4,658.5 um2 with the macros), the scan swap and an allowance of 12% for repair
and the clock tree, at 54% with the width of the macro row fixed. The macros
stand along the north edge in four face-to-face pairs. Four scan chains of 941,
941, 941 and 938 flops were stitched by location.

::

    Endpoint                               Required  Actual   Slack
    hash_valid[0] (output)                  155.00   133.22   21.78 (MET)
    drained (output)                        155.00   130.02   24.98 (MET)
    lanes[0].u_mixer.u_round_2.sum_row_q[47]$_DFF_P_/D
                                            877.80   846.79   31.02 (MET)
    Design area 5186 um^2 53% utilization.
    cells R 9119 49.7%   cells SL 1634 8.9%   cells L 7593 41.4%

The worst paths are the partition's own 155 ps share of the S6 to S7 outputs
and the round 2 carry-save tree. The bank loop from macro read data to the
write pins has more than 100 ps of slack, so it holds one cycle. The global
route estimate after placement left 3 overflowing gcell edges.

Slice
-----

The die is 462.672 x 215.46 um, because the partition is 98.82 um tall and not
96. The centre channel is 11.88 um wide so that the partitions' M4 pins fall on
the top's tracks. The 3,156 bus repeaters stand in the column channels only,
placed at the height of each partition pin.

::

    worst slack max 42.0
    tns max 0.0
    hold (ideal clock) 1.4 slack (MET)

The worst setup path is the estimate unit's divider, which does two radix-4
steps per cycle. It entered repair at -292 ps in the first trial and met after
repair. It is the first path to watch once the clock tree and wires are real.

Changes made on the way
-----------------------

* ``rst_core_n`` was moved from the north centre to the north end of the west
  strip, beside its reset synchronizer. With the pin at the centre, the bound
  from ``rst_core_n`` to ``key_ready`` (473 ps) was missed by 7 ps.
* Global placement spread the strip registers along the narrow strips, and
  the buffers that timing-driven placement left behind routed bus wires
  through the centre channel (-256 ps). The flow now removes those buffers,
  places each strip register level with its partition pin and brings its
  logic level with it.
* Full-width M5 to M8 via stacks blocked M6, the only horizontal layer over the
  partitions, and left 302 overflowing gcells. Stacks of two rows of cuts
  removed the overflow.

Not run
-------

No clock tree, routing, extraction or sign-off timing was run here, and hold
inside the partition was not timed. The partition views used by the slice come
from the placed partition with an ideal clock.
