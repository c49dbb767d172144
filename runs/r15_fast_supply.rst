Run r15: supply grid and bump pitch of the fast grade
=====================================================

The fast grade draws more current than release 1.0 through the same outline,
and release 1.0's slice drop (0.89% VDD in run r08) left little of the slice's
1.0% share. This run derives the M8 and M9 straps of the fast slice from its
current, builds the fast slice with them, and repeats the bump pitch estimate
of run r10 for the fast grade.

Current
-------

Each partition draws the 38.7 mW that the sign-off command measured on the
fast partition in run r13. The slice's own cells are estimated from run r08.
Their leakage is kept, and their dynamic power is multiplied by 1.089, which is
the ratio of the fast and the release 1.0 routed slices at TT with the same
activity in every cycle (0.943/0.870 = 1.084 for the clock, and 0.45% more
switched capacitance). The partition's sign-off power implies a rise of only
3.1% in its dynamic power, so 1.089 is the upper end of the estimate.

.. list-table:: Power at TT and current per rail at 0.7 V
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (run r08)
     - Fast grade
   * - each partition
     - 37.99 mW
     - 38.7 mW (run r13)
   * - the slice's own cells
     - 14.69 mW
     - 16.0 mW (estimate)
   * - whole slice
     - 318.6 mW
     - 325.6 mW (estimate)
   * - current per rail
     - 455 mA
     - 465 mA
   * - mean current density
     - 4.57 uA/um2
     - 4.67 uA/um2

Resistance of the strap mesh
----------------------------

The kit gives M8 and M9 no resistance. The sign-off command gives both layers
0.401 ohm/sq, the same as M7, and the flow gives them 0.400 ohm/sq. A V8 cut
is 6.3 ohm. Each rail has one M8 strap every 11.07 um, over the partitions'
pad rows, and one M9 strap every M9 pitch.

.. list-table:: Strap mesh of one rail
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.0
     - Fast grade
   * - M8 straps
     - 1.6 um every 11.07 um
     - 2.0 um every 11.07 um
   * - M9 straps
     - 43 of 1.6 um, every 10.8 um
     - 72 of 2.0 um, every 6.4 um
   * - resistance along one strap
     - 0.251 ohm/um
     - 0.201 ohm/um
   * - mesh across M8 (x), along M9 (y)
     - 2.77 ohm/sq, 2.71 ohm/sq
     - 2.22 ohm/sq, 1.28 ohm/sq
   * - V8 cuts at one crossing, resistance
     - 196, 0.032 ohm
     - 306, 0.021 ohm

Drop in the mesh
----------------

Sign-off feeds every M9 strap along its length, so M9 adds no drop there, and
the mesh's share is the drop along M8 to the nearest M9 strap of the same rail
and through V8. An M8 strap collects the current of a band 11.07 um high, 52
uA/um at the fast grade's mean density. Between two M9 straps that band drops
j R s^2/8 over the clear span s, and each crossing passes j times the M9 pitch
through its V8 cuts.

.. list-table:: Drop in the mesh at the fast grade's current
   :header-rows: 1
   :widths: 40 30 30

   * - Place
     - Release 1.0's grid
     - Fast grid
   * - between M9 straps (span 9.2 and 4.4 um)
     - 0.14 mV
     - 0.03 mV
   * - V8 at one crossing (0.56 and 0.33 mA)
     - 0.02 mV
     - 0.01 mV
   * - west edge, under the worst VDD point
     - 0.57 mV (0.08%)
     - 0.21 mV (0.03%)

Sign-off's worst VDD point in run r08 was a clock leaf buffer at x = 0.378 um
on the west edge, 6.26 mV. Nothing lies west of the first VDD M9 strap there,
which was centred at x = 8.0 um. The sign-off command's current file for the
frozen slice shows the west strip's stacks at x = 2.16, 4.32 and 6.48 um each
pass 0.23 mA into an M8 strap that reaches that M9 strap only at x = 7.2 um.
That M8 run accounts for 0.52 mV. The other 5.7 mV lie below M8, in the 0.12
um M5 channel straps, the two-row stacks and the rails. With the new grid the
first VDD M9 strap covers x = 5.2 to 7.2 um, the stack at 6.48 um lands under
it, and the drop along M8 falls by nearly two thirds.

.. list-table:: Slice drop with the straps fed along their length, sign-off's model
   :header-rows: 1
   :widths: 40 20 20 20

   * - Rail
     - Release 1.0 (run r08)
     - Fast, release 1.0's grid (estimate)
     - Fast, fast grid (estimate)
   * - VDD, west edge
     - 0.89%
     - 0.97%
     - 0.92%
   * - VSS, east strip
     - 0.66%
     - 0.72%
     - 0.71%

The estimates scale r08's drop by the slice's own power, since its own cells
draw the current at both worst points, and take off the change in the mesh's
part. On these figures the fast grid meets the 1.0% share with 0.08 points
(0.54 mV) to spare on VDD, where release 1.0's grid would leave 0.03.

Choice of straps
----------------

* Width 2.0 um for M8 and M9, the largest the kit allows (M8's maximum width in
  the technology LEF, and 2,000 nm in the design rules of both layers). The
  grid takes one width for both layers.
* M9 pitch 6.4 um for each rail. Wide straps need 1.0 um on both sides, so no
  pitch under 6.0 um is possible. At 6.0 um the last VDD strap no longer fits
  inside the east edge. At 6.4 um VSS straps are centred at x = 3.2 + 6.4k um
  and VDD straps at x = 6.2 + 6.4k um (k = 0 to 71), and every strap stays
  1.07 um or more inside the outline.
* M8 keeps the pads' pitch and centres. At 2.0 um the straps still cover the
  1.6 um pads and leave 3.5 um between the rails. The stacks keep two rows of
  cuts in the channels and six on the pads, so they close no more M6 tracks
  over the partitions. The cut pitches of 0.078 and 0.114 um are unchanged.

Nothing wider is allowed, and a denser M9 breaks the spacing. The VDD strap
nearest the west edge cannot come closer than half a pitch plus one width and
one spacing (6.2 um), because the grid places the VSS strap of each pitch
first. Moving it over the west strip needs a change to the grid script, an M9
offset or the order of the nets. Any further margin must come from below M8,
from the channel straps or the stacks' cuts, which the M6 tracks limit.

Builds
------

``make fast-slice TOOL_THREADS=6`` built the fast slice twice with the slice
scripts of commit 832eafa, first with release 1.0's grid, then with the power
grid settings of ``flow/slice/fast.tcl``. From an empty build folder the kit
update views, the fast partition and the slice took about 6 minutes, and each
slice build after that took 1 minute 40 seconds to the final stage, plus a
minute for the GDS and picture. The partition is byte for byte the same in
both.

.. list-table:: The fast slice, flow figures at SS
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.0's grid
     - Fast grid
   * - setup, hold (worst slack)
     - +34.2 ps, +8.2 ps
     - +23.7 ps, +5.5 ps
   * - router violations after detailed routing
     - 0
     - 0
   * - drop estimate at SS, default activity, VDD and VSS
     - 3.15%, 3.89%
     - 2.98%, 3.66%
   * - part of that in the M8 and M9 mesh, VDD and VSS
     - 0.77 mV, 1.54 mV
     - 0.19 mV, 0.76 mV
   * - clock at the top's registers, SS
     - 261.5 to 297.5 ps
     - 272.7 to 312.8 ps
   * - partitions' registers after the top's mean
     - +18.0 ps
     - +9.9 ps

The mesh's part is the fall in the worst drop when M8, M9 and V8 are given a
thousandth of their resistance. The flow's worst points lie in the centre
channel next to the merge unit, where its default activity puts the most
current, so it cannot show the west edge that sign-off finds. The new grid also
changed the placement. Of the 31,697 cells common to both builds, 19,402 moved,
and hold repair added other buffers. The remaining differences in timing and
drop come from that, not from the straps.

Commit 4d991eb makes the partitions' sink delay in the slice's tree 20 ps
longer than their insertion, with the same grid. Built there, the fast slice
gave setup +36.0 ps and hold +7.7 ps, no router violation, a drop estimate of
3.05% and 3.89%, and the top's registers at 286.5 to 325.6 ps with the
partitions' registers 3.0 ps after their mean. Its bump ratios differ from the
fast grid's column below by 0.022 or less (1.074 at 20 um, 0.99% scaled).

Bump pitch
----------

``make fast-bump-pitch TOOL_THREADS=4`` ran on both builds (about a minute
each), as in run r10, with square arrays of 10 um bumps on M9, each rail
taken at the worse of two placements and each partition drawing 38.7 mW at
its pads. The target reads the partition's power from a sign-off report in
``build/fast/signoff/hll_partition``, which no run writes. It failed on the
missing file, so ``BUMP_PARTITION_REPORT`` named a file holding r13's figure.
The target now reads the fast partition's sign-off report in the top build
folder (``build/signoff/hll_partition_fast``).

.. list-table:: Bump pitch of the fast grade, with the partitions' current
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Pitch
     - Ratio to straps fed along their length, release 1.0's grid, VDD and VSS
     - Ratio, fast grid, VDD and VSS
     - Scaled to the sign-off estimate, release 1.0's grid (estimate)
     - Scaled to the sign-off estimate, fast grid (estimate)
   * - straps
     - 1.000, 1.000
     - 1.000, 1.000
     - 0.97%, 0.72%
     - 0.92%, 0.71%
   * - 54 um
     - 2.000, 1.833
     - 1.544, 1.480
     - 1.95%, 1.31%
     - 1.43%, 1.05%
   * - 40 um
     - 1.646, 1.410
     - 1.286, 1.239
     - 1.60%, 1.01%
     - 1.19%, 0.88%
   * - 30 um
     - 1.294, 1.282
     - 1.159, 1.134
     - 1.26%, 0.92%
     - 1.07%, 0.80%
   * - 25 um
     - 1.253, 1.169
     - 1.122, 1.083
     - 1.22%, 0.84%
     - 1.04%, 0.77%
   * - 20 um
     - 1.171, 1.096
     - 1.067, 1.041
     - 1.14%, 0.79%
     - 0.99%, 0.74%
   * - 15 um
     - 1.089, 1.064
     - 1.025, 1.020
     - 1.06%, 0.76%
     - 0.95%, 0.72%
   * - 10 um
     - 1.000, 1.000
     - 1.000, 1.000
     - 0.97%, 0.72%
     - 0.92%, 0.71%

With release 1.0's grid no pitch of 10 um bumps landing on the straps would
keep the fast slice within 1%. With the fast grid they keep it within 1% at a
pitch of 20 um or less for each rail (0.99% VDD), and 15 um leaves 0.05
points. The flow's own estimate stays over 1% at every pitch, for the reasons
given in run r10.

Not checked
-----------

* The sign-off command was not run on the fast slice. The drops scaled to
  sign-off are estimates from r08's drop, the power ratio and a hand
  calculation of the mesh, and the placement has changed since.
* The slice's own power at the fast grade is an estimate, and the bump pitch
  scales the flow's ratio onto another model, as in run r10.
* The rows along the north edge above the partitions have no M5 strap, and
  a cell placed there is fed through its rails alone. The flow's estimate
  read 6.4 mV there with release 1.0's grid and 10.3 mV with the fast grid,
  below its worst point in both.
* The supply pins change with the straps, to 72 M9 straps of 2.0 um for each
  rail in place of 43 of 1.6 um. The hand-off views and the supply section of
  the integration guide were not brought to the fast grid.
* DRC, metal density on M8 and M9 (62.5% of M9 is covered), dynamic drop and
  current density were not checked. The partition's own drop (0.74% in run
  r13) adds to the slice's.
* From an empty build folder ``make fast-slice`` stopped twice, first at the
  clock tree for the partition's insertion report, then at the GDS for the
  partition's GDS. ``make fast-partition`` first builds both. The slice's
  stages now have both as prerequisites, for release 1.0 as well.
