Run r26: release bars at all seven levels
=========================================

After run r25 had recorded its figures (commit cb2805f), the sign-off command
was run with ``--release`` on each of the seven levels. It ran in the checkout
of run r25, brought forward to commit 756bca9, on r25's build folder, with
the tree clean and ``signoff/pending`` empty. The commits between 37be2ba and
756bca9 change documents, run records, the hand-off and the project's own
checks, and no input of a layout, so nothing was built again. Each run wrote
to ``build/release/LEVEL``, so that r25's runs in ``build/signoff`` stayed for
the hand-off. The three partition levels ran side by side on 5 threads each,
then the slices two at a time on 7 threads each. Each slice's ``levels`` check
read its partition's release report, except ``hll_slice``, whose
configuration names r25's partition report::

    signoff run signoff/LEVEL.toml --release -j 5|7 --out build/release/LEVEL [-D partition_report=...]

The seven runs took 89.4 minutes and ended::

    SIGNOFF PASS hll_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hll_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hll_partition_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hll_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS hll_slice_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS hll_slice_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS hll_slice_fast_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each report gives ``"release": true``, and its ``record`` check passed: every
recorded figure was measured again and lies within 2% of run r25's.

.. list-table:: Run times
   :header-rows: 1
   :widths: 40 30 30

   * - Levels
     - Threads
     - Time
   * - ``hll_partition``, ``_eco``, ``_fast``, side by side
     - 5 each
     - 1,323, 1,309, 1,347 s
   * - ``hll_slice``, ``hll_slice_fast``, side by side
     - 7 each
     - 1,918, 1,925 s
   * - ``hll_slice_eco``, ``hll_slice_fast_eco``, side by side
     - 7 each
     - 1,997, 2,091 s

.. list-table:: Figures in the release runs (the same as run r25's)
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

B1's report again counts 0 cells added, removed, resized or moved, and 99
nets rerouted.

The project's own checks were not repeated here. Run r25 ran all 36 of them
on the same layouts.
