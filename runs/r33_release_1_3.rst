Run r33: release bars at the seven other levels
===============================================

After run r29 had recorded its figures (commit b7cd1ad), the sign-off command
was run with ``--release`` on the seven levels of release 1.2, as run r32 had
done on the narrow slice. It ran on 27 December 2026 in run r29's checkout,
brought forward to commit 0ac22ea, on run r29's build folder, with the tree
clean and ``signoff/pending`` empty. The commits between 70ac308 and 0ac22ea
change documents, run records, the record rows of ``runs/signoff.csv`` and
the landing script's expected count, and no input of a layout, so nothing was
built again. Each run wrote to ``build/release/LEVEL``. The three partition
levels ran side by side on 5 threads each, then the slices three at a time on
5 threads each. Each slice's ``levels`` check read its partition's report
of this run. The three slices whose configuration names that report by a
variable were given it with ``-D``, and ``hll_slice``, whose configuration
names none, was judged on ``build/release/hll_partition/report.json``, as
its report says::

    signoff run signoff/LEVEL.toml --release -j 5 --out build/release/LEVEL [-D partition_report=...]

The first run of ``hll_slice``, started together with ``hll_slice_eco`` and
``hll_slice_fast``, was stopped after 197 s by the kernel's out-of-memory
killer (one of its Python processes at 4.7 GB), after its ``design`` check
had passed. It gave no verdict. ``hll_slice_fast_eco`` took its place in the
lane, and ``hll_slice`` was run again alone once ``hll_slice_eco`` had ended.
Run r29's three slice lanes had not met this, since their slices started at
different times. Three slice runs should not start at the same moment on this
machine's 47 GB.

The seven runs took 117.6 minutes from the first start to the last end, and
ended::

    SIGNOFF PASS hll_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hll_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hll_partition_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hll_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS hll_slice_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS hll_slice_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS hll_slice_fast_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each report gives ``"release": true`` with nothing left unrun, and its
``record`` check passed (17 of 17 items at each partition, 19 of 19 at each
slice): every recorded figure was measured again and lies within 2% of the
recorded one.

.. list-table:: Run times
   :header-rows: 1
   :widths: 40 30 30

   * - Levels
     - Threads
     - Time
   * - ``hll_partition``, ``_eco``, ``_fast``, side by side
     - 5 each
     - 1,478, 1,500, 1,406 s
   * - ``hll_slice_eco``, ``hll_slice_fast``, then ``hll_slice_fast_eco``,
       side by side
     - 5 each
     - 2,899, 2,958, 3,046 s
   * - ``hll_slice``, again, beside the end of the three above
     - 5
     - 2,643 s

The slices took 2,643 to 3,046 s each on 5 threads, three at a time,
against 1,918 to 2,091 s each on 7 threads, two at a time, in run r26. Three
at once did not shorten the slice lane of a release run.

.. list-table:: Figures in the release runs (the same as run r29's)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Setup, SS
     - Hold, FF
     - Static drop
     - Power, TT
   * - ``hll_partition``
     - +8.8 ps
     - +8.8 ps
     - 0.85%
     - 38.0 mW
   * - ``hll_slice``
     - +42.8 ps
     - +6.4 ps
     - 0.89%
     - 318.6 mW
   * - ``hll_partition_eco``
     - +5.6 ps
     - +9.1 ps
     - 0.86%
     - 38.2 mW
   * - ``hll_slice_eco``
     - +36.8 ps
     - +8.5 ps
     - 0.91%
     - 320.4 mW
   * - ``hll_partition_fast`` (B0)
     - +32.9 ps
     - +8.3 ps
     - 1.03%
     - 38.9 mW
   * - ``hll_slice_fast`` (B0)
     - +45.3 ps
     - +3.9 ps
     - 0.63%
     - 327.3 mW
   * - ``hll_slice_fast_eco`` (B1)
     - +45.3 ps
     - +3.9 ps
     - 0.63%
     - 327.3 mW
   * - ``hll_slice_narrow`` (run r32)
     - +38.4 ps
     - +9.2 ps
     - 0.61%
     - 323.2 mW

B1's report again counts 0 cells added, removed, resized or moved, and 99
nets rerouted. With run r32, every one of the eight levels has passed its
release run on run r29's layouts.

The project's own checks were not repeated here. Run r29 ran all 45 of them
on the same layouts.
