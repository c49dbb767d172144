Run r12: release 1.0's layouts at 0.870 ns
==========================================

Before the fast grade's plan was written, release 1.0's routed partition and
its kit update ECO, and the slice's ECO, were timed at 0.870 ns on their
sign-off exports of run r08 (commit 1a847e1). ``make endpoint-groups`` reads a
level's routed netlist and SS parasitics with its functional constraints, sets
every 943 ps period and bound to 870 ps, and counts the failing setup
endpoints of each unit::

    make endpoint-groups GROUPS_LEVEL=hll_partition GROUPS_PERIOD=870 GROUPS_EXPORT=<r08>/hll_partition
    make endpoint-groups GROUPS_LEVEL=hll_partition_eco GROUPS_PERIOD=870 GROUPS_EXPORT=<r08>/hll_partition_eco
    make endpoint-groups GROUPS_LEVEL=hll_slice_eco GROUPS_PERIOD=870 GROUPS_EXPORT=<r08>/hll_slice_eco \
        GROUPS_PARTITION_LIB=<r08>/eco/hll_partition/views/hll_partition_SS.lib

Each took under a minute. The partition as frozen is timed with the kit's
views, and the ECO layouts with the derived views' capacitance in their
extraction. The partition's ports keep release 1.0's 760 ps budgets. From the
ECO partition's report::

    failing setup endpoints: 373
    inputs                                     132  worst   -67.7 ps  epoch_swap -> u_epoch.drained$_SDFF_PP1_/D
    mixer round 1 add and xorshift (S3)         10  worst   -30.5 ps
    mixer round 1 tree (S2)                     19  worst   -35.8 ps
    mixer round 2 add (S5)                      12  worst   -33.6 ps
    mixer round 2 tree (S4)                      9  worst   -41.4 ps
    outputs                                    191  worst   -39.9 ps  lanes[0].u_mixer.hash_data[56]$_DFF_P_/QN -> hash_data[56]

.. list-table:: Failing setup endpoints at 0.870 ns, count and worst slack
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Partition, kit's views
     - Partition ECO
     - Slice ECO
   * - mixer stages S2 to S5
     - 39, -39.7 ps
     - 50, -41.4 ps
     -
   * - bank loop, write data (bank 3)
     - 17, -33.2 ps
     - none
     -
   * - partition inputs
     - 132, -64.8 ps
     - 132, -67.7 ps
     -
   * - partition outputs
     - 191, -40.2 ps
     - 191, -39.9 ps
     -
   * - estimate divider, rest of the estimate unit, merge unit
     -
     -
     - 120, -36.2 ps; 45, -17.8 ps; 37, -22.8 ps
   * - buses, reset and control
     - none
     - none
     - none

``make bank-loop`` on the frozen partition's exports at 0.943 ns gives bank 3's
write data +39.8 ps from ``update_select`` through five hold buffers, about
73 ps short of 0.870 ns. Flat timing of run r08 gives S0 to S1 +371.9 ps and
S6 to S7 +502.5 ps at 0.943 ns. A timing of the slice's paths to and from the
partitions' pins on run r08's slice (OpenSTA, outside the flow) gave +276.4 ps
into ``rst_n``, +344.6 ps into ``merge_start`` and +68.2 ps from
``merge_data`` into the merge unit at 0.943 ns.

Diagnosis
---------

The partition's port misses come from the 760 ps budgets, which leave it
82 ps at 0.870 ns. The mixer, the bank loop and the slice's estimate and merge
logic miss by 17 to 41 ps on netlists synthesized and repaired for 0.943 ns
on the kit's views. The buses keep about 300 ps and more. The plan in the
specification (*Fast grade*) follows from this: split the partition's budgets
again, synthesize both levels for 0.870 ns on the derived views, and keep the
ninth cycle unless the mixer still misses.

Not run
-------

The slice as frozen, with the kit's views, was timed only outside the
project's targets. The hold side was not grouped.
