Run r07: kit update ECO on both frozen levels
=============================================

The ECO starts from the frozen routed databases of run r06 and the views that
``make kit-update`` derives from the kit. ``make eco-partition`` and ``make
eco-slice`` ran on 4 threads in about a minute each. The whole sign-off runs
of ``signoff/hll_partition_eco.toml`` and ``signoff/hll_slice_eco.toml`` passed
every check but ``record``, because ``runs/signoff.csv`` had no rows for them
yet::

    ERROR record       runs/signoff.csv has no row for hll_slice_eco: run once with --record, and commit it
    SIGNOFF FAIL hll_slice_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

Both were then run again with ``--record`` on 14 threads (see the end of this
record).

Banned cells
------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Class, in the frozen layout
     - ``hll_partition``
     - ``hll_slice``
   * - AOI of three or more groups
     - 302 (AOI221 238, AOI211 43, AOI321 15, AOI322 4, AOI332 2)
     - 9 (AOI211 8, AOI221 1)
   * - OAI of three or more groups
     - 49 (OAI211 18, OAI322 18, OAI221 5, OAI311 5, OAI321 2, OAI332 1)
     - 0
   * - ``XOR2xp5``, ``XNOR2xp5``
     - 326 (XNOR 232, XOR 94)
     - 0
   * - SLVT sequential
     - 0
     - 0
   * - left after the ECO
     - 0
     - 0

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - ``hll_partition_eco``
     - ``hll_slice_eco``
   * - cells added, removed
     - 376, 0
     - 57, 0
   * - cells resized, moved
     - 933, 451
     - 97, 69
   * - frozen standard cells keeping cell and place (at least 85%)
     - 95.62% (20,353 of 21,286)
     - 99.72% (34,292 of 34,389)
   * - setup at SS, hold at FF
     - +5.6 ps, +9.1 ps
     - +36.8 ps, +8.5 ps
   * - static IR drop
     - 0.87%
     - 0.92%
   * - DRC, router violations
     - 0, 0
     - 0, 0

Extracted with the derived rules before any change, the frozen partition read
+8.8 ps of setup at SS and +9.0 ps of hold at FF, so the 12% more capacitance
and the replacement cost 3.2 ps of setup after repair. The frozen table keeps
ports, pins, pin order, outline and clock tree. Placement is left out of it,
because the replaced and resized cells move in legalization; the project's
ECO check holds every unchanged cell and the macros in place instead, and
found 0 unchanged cells moved at both levels.

Two repair settings were found by the runs. The slice's setup repair is held
to one round: with more it resized 577 cells for a single endpoint, with one
it resized 5. ``repair_design`` runs only when a slew, capacitance or fanout
limit is broken: otherwise it added 498 buffers to the slice with nothing to
mend.

Equivalence rests on the command's own checks: ``equiv`` (the layout against
the synthesized netlist with the same replacement) and ``rtl`` (the RTL
against the ECO's netlist) pass at both levels. The equivalence tool of
``tools/`` was not run on the ECO.

The slice ECO's drop, 0.92% against 1.0%, has the smallest margin of any
figure here.

Recorded runs
-------------

At commit f0bf8c5, ``signoff run signoff/hll_partition_eco.toml -j 14
--record`` ended::

    SIGNOFF PASS hll_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and its figures went into ``runs/signoff.csv``, equal to those above.

At commit 2b66aa0, ``signoff run signoff/hll_slice_eco.toml -j 14 --record``,
whose levels check read the partition ECO's run above, ended::

    SIGNOFF PASS hll_slice_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Both ECO levels are signed off, and the pending list is empty.
