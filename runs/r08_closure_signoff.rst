Run r08: whole sign-off at one commit
=====================================

Commit 5517132 was cloned fresh, ``build`` was linked to an empty folder, and
one command built and judged everything::

    make signoff SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record

The layout tools ran on their default 6 threads and the sign-off command on
12. The run took 85 minutes and ended::

    SIGNOFF PASS hll_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hll_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS hll_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hll_slice_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    16 passed, 0 failed
    SIGNED OFF: every level gives SIGNOFF PASS and every own check passes

``record`` is not applicable in a run with ``--record``, which writes the
figures instead of comparing them. The new ``runs/signoff.csv`` was committed
as 1a847e1.

A first attempt passed ``--record --release`` together, and the command
refused both at every level (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``) after the layouts had been
built. That run was stopped, the build folder was emptied, and the run above
started from it again. The stopped run's own checks wrote their logs for about
15 seconds into the new run's checks folder, and the new run wrote them again.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Stage
     - Time
     - Result
   * - ``make partition``
     - 145 s
     - routed, GDS, views
   * - ``make slice``
     - 169 s
     - routed, GDS
   * - ``make kit-update``
     - 79 s
     - views derived and checked
   * - ``make eco-partition``
     - 73 s
     - ECO routed, GDS, views
   * - ``make eco-slice``
     - 89 s
     - ECO routed, GDS
   * - sign-off, ``hll_partition``
     - 955 s
     - SIGNOFF PASS
   * - sign-off, ``hll_slice``
     - 1,189 s
     - SIGNOFF PASS
   * - sign-off, ``hll_partition_eco``
     - 955 s
     - SIGNOFF PASS
   * - sign-off, ``hll_slice_eco``
     - 1,192 s
     - SIGNOFF PASS
   * - own checks (12)
     - 265 s
     - all pass; the crossing sweep took 184 s of this

Each routed DEF has the same sha256 as the one signed off in runs r06 and r07
(partition 297686c4a2e0, slice d175caddfd0b, partition ECO 9708d023eab5, slice
ECO 357d36d36783), so the flow rebuilt the frozen and the ECO layouts exactly
from the checkout.

Goals
-----

From the slice's ``goals`` check (the ECO levels add ``cells_removed``, 0 of at
most 0)::

    ingest_keys_per_lane_cycle   1 (at least 0.9375)
    bench_max_latency_cycles     8 (at most 9)
    die_area_um2/min             99687 (at least 99400)
    die_area_um2/max             99687 (at most 99950)

The partition's goals read 10277 against 10250 to 10305 um2, frozen and after
the ECO. Every bench run printed ``FIGURE max_latency_cycles 8``
(``bench_min_max_latency_cycles`` and ``bench_max_max_latency_cycles`` are both
8 at every level).

Worst paths
-----------

``make worst-paths`` at commit 3e77cd1 read this run's exports (netlist,
parasitics per corner) with the functional constraints in OpenSTA. Its setup
figure for the partition's port path is 0.6 ps below the sign-off command's
+8.8 ps, because the command picks the reference register of the port budgets
in its own way; the other figures agree with the command's.

.. list-table:: Worst slack (ps) by kind, setup at SS, hold at FF
   :header-rows: 1
   :widths: 26 15 15 15 15 14

   * - Level
     - setup, register to register
     - setup, input to register
     - setup, register to output
     - hold, register to register
     - hold, input to register
   * - ``hll_partition``
     - +33.3
     - +8.2
     - +32.8
     - +8.8
     - +9.3
   * - ``hll_slice``
     - +42.8
     - +189.4
     - +121.3
     - +6.4
     - +12.2
   * - ``hll_partition_eco``
     - +31.6
     - +5.3
     - +33.1
     - +9.1
     - +10.1
   * - ``hll_slice_eco``
     - +36.8
     - +182.1
     - +115.4
     - +8.5
     - +19.8

The partition's worst internal paths::

    setup  register to register       33.3 ps  (SS)
       Startpoint: lanes[0].u_mixer.shifted_s3[58]$_DFF_P_
       Endpoint: lanes[0].u_mixer.u_round_2.sum_row_q[62]$_DFF_P_
    hold   register to register        8.8 ps  (FF)
       Startpoint: queue_lanes[1].queue_banks[2].u_fifo.entries[11][11]$_DFFE_PP_
       Endpoint: queue_lanes[1].queue_banks[2].u_fifo.entries[11][16]$_DFFE_PP_

The slice's (partitions timed from their views)::

    setup  register to register       42.8 ps  (SS)
       Startpoint: u_estimate.divisor_triple[1]$_DFF_P_
       Endpoint: u_estimate.g_divide[3].remainder[17]$_DFF_P_
    hold   register to register        6.4 ps  (FF)

and its register port at SS: ``reg_addr[2]`` to ``parity_count[8]``
+1,464.6 ps, ``ack`` to ``reg_ack`` +1,927.7 ps.

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Result
   * - scan shift, both levels
     - partition chains 941, 941, 941, 938; slice 798, 798, 798, 797, 113; all shift
   * - four-state reset, both levels
     - every control output known after reset
   * - crossing sweep
     - 150 of 150 runs, 30 seeds for each of five runs, ``clk_reg`` delays
       0.030 to 3.814 ns
   * - flat timing
     - setup +33.2 ps (SS); hold +27.3 ps (SS), +6.5 ps (FF); S0 to S1 hold
       +31.2 ps and S6 to S7 +30.1 ps at FF
   * - reset to ``reg_ack``
     - ``PASS: rst_reg_n to reg_ack 226.2 ps at SS, budget 2200.0 ps``
   * - layout, both levels
     - utilization 53.9%, SLVT 8.7% and 8.8%, aspect 2.147, channels
       10.048 um and 11.88 um, banned share 3.50% and 0.03%
   * - clocks, both levels
     - partition flop skew 25.5 ps (SS); slice 45.7 ps late, 35.2 ps early;
       partitions +6.9 ps after the top's flops
   * - ECO
     - 0 banned instances left, 95.6% and 99.7% of frozen cells kept, macros
       in place

Before and after
----------------

The layouts are those of runs r06 and r07. What changed is the testbench and
the checks around them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r06 and r07
     - r08
   * - mutants, partition draw (all, control)
     - 86.7%, 95%
     - 96.7%, 100%
   * - mutants, slice draw (all, control)
     - 86.7%, 90%
     - 93.3%, 95%
   * - branches, slice
     - 99.4%
     - 100%
   * - power, partition and slice (TT, workload)
     - 38.45 mW, 322.6 mW
     - 37.99 mW, 318.6 mW
   * - static drop, partition and slice
     - 0.86%, 0.91%
     - 0.85%, 0.89%
   * - static drop after the ECO
     - 0.87%, 0.92%
     - 0.86%, 0.91%
   * - bench runs, wall time (partition, slice)
     - 20.9 s, 22.9 s
     - 45.8 s, 37.7 s
   * - latency figure
     - ``bench_latency_cycles`` 8, goal unread
     - ``bench_max_latency_cycles`` 8, goal met

Power and drop moved because the workload's activity changed with the
testbench. The bench time rose with the 259 parity saturation passes of
``test=estimate``, and more at the partition level, where a machine busy with
other jobs stretched it further. The command notes it at 41 s and more, and
slows gate-level and mutant runs with it, which still ended in time.

Not checked
-----------

* Clock-tree slew has no check of the project's, because the constraints set
  no slew limit on clock paths.
* The DRC deck ran on 36 of the partition's 110 windows and 207 of the slice's
  1,034, drawn at random, and LVS traced metal and vias without device
  extraction, since ASAP7 has no LVS deck.
* The register file macros are black boxes with a typical-only timing view,
  so power, drop and the paths through them are estimates.
