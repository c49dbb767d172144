Run r13: the fast partition
===========================

``make fast-partition TOOL_THREADS=6`` synthesized the partition for 0.870 ns
on the kit update's derived views and built it to GDS and views in the fixed
outline of release 1.0 (104.000 x 98.820 um). Each build took about two
minutes. Three builds decided the settings, and the third was judged by the
sign-off command.

Builds
------

.. list-table::
   :header-rows: 1
   :widths: 10 30 20 40

   * - Build
     - Change
     - Global route, setup / hold
     - Result
   * - 1
     - release 1.0's settings, the fast constraints with 350 ps for ``rst_n``
       and ``merge_start``
     - -19.2 ps / +10.1 ps
     - 14 write mask inputs of bank 0's macro A fail (-28.1 ps with both
       corners loaded); detailed routing leaves a short on M4 at bank 3's
       macro B (``rdata_out[48]``) and extraction stops
   * - 2
     - setup repaired to 20 ps in hand after the tree and on the global routes
     - -34.1 ps / no hold miss
     - only ``rst_n`` into bank 0's pipeline clock gate enable fails
       (-30.6 ps)
   * - 3
     - 250 ps outside for ``rst_n`` and ``merge_start``
     - +25.0 ps / +10.1 ps
     - routes clean; taken to sign-off

In build 1, setup repair at global route ended at +21.3 ps, then hold repair
resized 311 cells and added 161 hold buffers, and the incremental routing
after it took the write mask paths of one macro from ``old_set`` of the merge
reader to -19.2 ps. The path ran through an ``AO21x1`` driving 20.5 fF with a
322 ps slew. A 20 ps margin leaves the hold repair room. The short in build 1
came from that build's wiring near the macro pins and did not return.

In build 2 the enable of a bank's clock gate, which the reset forces open,
took ``rst_n`` through its buffer tree to a gate clocked early in the tree.
The slice's own path to ``rst_n`` kept +276.4 ps at 0.943 ns in release 1.0
(run r12), so the slice's share fell from 350 to 250 ps.

Sign-off of build 3
-------------------

``signoff run signoff/hll_partition_fast.toml -j 8`` on build 3 (commit
3d0ba0e, outside ``make signoff``) took 1,008 s::

    SIGNOFF FAIL hll_partition_fast (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` failed because the fast level had no recorded figures yet. Every
other check passed: setup +29.3 ps at SS, hold +8.3 ps at FF, drop 0.74%,
power 38.7 mW, utilization 54.1%, mutants 96.7% and 100%.

The own checks of the fast grade passed on its exports: scan shift of four
chains (941, 941, 941, 938 flops), four-state reset, layout (utilization
54.1%, SLVT 9.0% of 19,818 cells, no banned instance), clocks (flop skew
19.1 ps, insertion mean 150.6 ps at SS and 92.3 ps at FF, within 1.3 ps of
the insertion report) and clock-tree slew (worst 52.7 ps at SS, a clock gate's
clock pin, against 75 ps). The flow gate after global placement and the
equivalence of its netlist with the RTL passed.

``make fast-bank-loop`` on the sign-off exports gives every macro's write data
at least +90.5 ps at SS with at most one hold buffer on its worst path, and
at least +21.3 ps of hold at FF. Each macro's write and read clocks arrive
within 1 ps of each other, between 162.1 and 172.9 ps at SS.

.. list-table:: The partition at both grades
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0, 0.943 ns (run r08)
     - Fast grade, 0.870 ns (build 3)
   * - setup at SS, hold at FF
     - +8.8 ps, +8.8 ps
     - +29.3 ps, +8.3 ps
   * - cells after synthesis, placed and routed
     - 16,406, 19,334
     - 17,031, 19,818
   * - SLVT share
     - 8.7%
     - 9.0%
   * - drop, power
     - 0.85%, 38.0 mW
     - 0.74%, 38.7 mW
