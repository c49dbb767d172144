Run r18: release bars at all six levels
=======================================

After run r17 had recorded its figures (commit 7d5acfb), the sign-off command
was run with ``--release`` on each of the six levels, in the checkout of run
r17 on its build folder, with the tree clean at that commit and
``signoff/pending`` empty. Each run wrote to ``build/release/LEVEL``, so that
the hand-off of run r19 could read r17's runs meanwhile. The three partition
levels ran side by side on 5 threads each, then the three slice levels, each
slice's levels check reading its partition's release report::

    signoff run signoff/LEVEL.toml --release -j 5 --out build/release/LEVEL [-D partition_report=...]

The six runs took 72 minutes and ended::

    SIGNOFF PASS hll_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hll_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hll_partition_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hll_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS hll_slice_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS hll_slice_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each report gives ``"release": true`` and its ``record`` check passed, so
every main figure lies within 2% of run r17's.

.. list-table:: Figures in the release runs (the same as run r17's)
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
   * - ``hll_partition_fast``
     - +29.3 ps
     - +8.3 ps
     - 0.74%
     - 38.7 mW
   * - ``hll_slice_fast``
     - +45.7 ps
     - +8.4 ps
     - 0.96%
     - 325.4 mW

The project's own checks were not repeated here; run r17 ran them on the same
layouts.
