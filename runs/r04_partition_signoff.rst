Run r04: partition sign-off with the stronger bench
===================================================

Commit c52ae0a and the layout of run r02, ``signoff run
signoff/hll_partition.toml -j 8 --record``. The bench gained backlog swaps,
rank windows on every lane and registers shared between partitions, written
to answer the surviving mutants of run r02.

::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  coverage     lines 100%, branches 100%
    FAIL  mutants      nothing fails under the pending row hll_partition:mutants: remove the row
    FAIL  record       nothing fails under the pending row hll_partition:record: remove the row
                       15 figures were written to runs/signoff.csv

The mutant score rose from 83.3% to 86.7% (26 of 30, bar 85%), with 95% of the
control mutants caught. The rank encoder's mutant is now caught by the rank
windows. Five survivors remain: two in ``queue_old`` (the bench's backlog
swaps reach the state, but the last old updates are still written just before
the merge reads their word), one in the merge reader's start index (the
mutant acts in all eight partitions alike, so every merge stream stays
aligned and the estimate, which depends only on the multiset of register
values, cannot change), and two in the macro clock gates' reset term (the gate
enable is the macro's own read or write enable, so the term adds or removes
only idle clock edges). The verification guide gives each in full.

The only two failures came from pending rows that no longer covered a
failure. The rows were removed and the figures committed, and the partition's
sign-off was run again on the same layout.

The second whole run, ``signoff run signoff/hll_partition.toml -j 12`` at
commit c94b418, ended::

    PASS  mutants      2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS hll_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The slice's levels check then passed on its own (``--only levels``), so the
slice waits only for a whole run with ``--record``, which was not run here.
