Run r00: lane count from the first synthesis
============================================

The lane count per partition was set from the first synthesis of both levels
at commit 0d8f860. A copy of ``rtl/`` was made for each value of
``LANES_PER_PARTITION`` (1, 2 and 3), and each level was synthesized with the
project's synthesis script at SS with a 943 ps clock, the partitions as black
boxes at the top. The counts of the first placement (run r01, two lanes) then
give the taps, port buffers, bus repeaters and repair buffers that placement
adds: 3,884 cells per partition (20,298 placed against 16,414 synthesized) and
10,819 at the top (25,986 against 15,167).

.. list-table:: Placed cells of the slice by lane count
   :header-rows: 1

   * - Lanes per partition
     - Partition, synthesized
     - Top, synthesized
     - Slice, placed (estimate)
   * - 1
     - 9,750
     - 14,074
     - 133,965
   * - 2
     - 16,428
     - 16,200
     - 189,515
   * - 3
     - 23,355
     - 18,300
     - 247,031

The placed slice count is 8 x (partition + 3,884) + (top + 10,819). With two
lanes it lies 1.8% below the required 193,000, against 30.6% below with one
lane and 28.0% above with three, so ``LANES_PER_PARTITION`` stays at 2. The
placed count of run r01 itself is 8 x 20,298 + 25,986 = 188,370 standard
cells and taps, with 64 macros.

Both levels are smaller than the plan's estimates (22,000 and 17,000 cells).
The partition's synthesized count is 16,414, of which 3,761 are registers,
2,812 are full adders of the carry-save trees and 21 are clock gates. Nothing
was added or removed to reach a size.

The taps and buffers were counted at two lanes only. At three lanes the
partition and the top are larger, so they would need more taps, which moves
the three-lane figure further from the target.
