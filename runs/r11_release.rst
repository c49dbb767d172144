Run r11: release bars at every level
====================================

After run r08 had recorded its figures (commit 1a847e1), the sign-off command
was run with ``--release`` on each of the four levels, one after the other, in
the fresh checkout of run r08 and on its build folder, with the tree clean at
that commit::

    signoff run signoff/LEVEL.toml --release -j 12 --out build/signoff/LEVEL

A release run makes every check and allows nothing to be open, and its
``record`` check compares the figures with ``runs/signoff.csv``, which is why
it could not share run r08 (the command refuses ``--record`` and
``--release`` together). ``signoff/pending`` was empty. The four runs took 80
minutes and ended::

    SIGNOFF PASS hll_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hll_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS hll_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hll_slice_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each report gives ``"release": true``. The ``record`` check passed at every
level, so every main figure lies within 2% of run r08's.

.. list-table:: Figures before (run r08) and in the release runs
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Setup, SS
     - Hold, FF
     - Static drop
     - Power, TT
   * - ``hll_partition``
     - +8.8 ps, +8.8 ps
     - +8.8 ps, +8.8 ps
     - 0.85%, 0.85%
     - 38.0 mW, 38.0 mW
   * - ``hll_slice``
     - +42.8 ps, +42.8 ps
     - +6.4 ps, +6.4 ps
     - 0.89%, 0.89%
     - 318.6 mW, 318.6 mW
   * - ``hll_partition_eco``
     - +5.6 ps, +5.6 ps
     - +9.1 ps, +9.1 ps
     - 0.86%, 0.86%
     - 38.2 mW, 38.2 mW
   * - ``hll_slice_eco``
     - +36.8 ps, +36.8 ps
     - +8.5 ps, +8.5 ps
     - 0.91%, 0.91%
     - 320.4 mW, 320.4 mW

The layouts and the testbench are those of run r08, so the figures repeat.
The bench runs took 40.6 s and 40.1 s at the frozen levels, noted by the
command as in r08, and 36.0 s and 35.7 s at the ECO levels. Nothing was added to ``signoff/pending``.
