Run r09: hand-off views of both levels
======================================

``make handoff HANDOFF_RUN=r09`` wrote the views of both levels, frozen and
after the kit update ECO, into ``build/handoff`` at commit 9f9ca71, with
uncommitted work of other tasks in the tree (the MANIFEST lists those files).
It read the routed layouts signed off in runs r06 and r07 and rebuilt neither,
and took about 4.5 minutes with at most 4 threads. Each view was then read back, and the
delivered netlists were timed with the delivered constraints and parasitics
and compared with the sign-off runs in ``build/signoff``::

    PASS: 48 slacks within 1.0 ps of sign-off
    PASS: every view reads back
    Manifest: 85 files, 984.7 MB, commit 9f9ca71e7e62 with changes, run r09

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - View
     - Source
     - Read back in
   * - GDS
     - the signed-off files of both flows, copied; sha256 equal to the sign-off inputs
     - KLayout
   * - LEF
     - the partition's abstract of the flow; the slice's written from its final database
     - the layout tool
   * - Liberty, SS, TT, FF
     - the partition's views of the flow; the slice's written one corner a session, on the partition views of that corner
     - OpenSTA
   * - netlists
     - written from the final databases, with and without supply pins
     - OpenSTA (routed), instance count (LVS)
   * - SPEF
     - OpenROAD's extraction of the final DEF
     - OpenSTA
   * - SDC, func and shift
     - the project's constraints with the reference registers resolved
     - OpenSTA
   * - pin orders
     - ``flow/partition/pins``, ``flow/slice/pins``
     - compared with the LEF

The slice GDS holds the partition's own layout (8,623,482 shapes frozen,
8,630,147 after the ECO, equal to the partition GDS) in eight instances. The
register file macro is an empty cell in both, since the kit has no layout for
it. Every LEF has VDD and VSS pins and obstructions, its outline equals the GDS
die area, and its signal pins equal the netlist's port bits (334 and 2,247).
Every pin order file runs along its edge in the LEF in the order it gives, and
together the files list every signal pin.

The kit has one set of extraction rules, as the sign-off command's own
help says of ASAP7. The slow (maximum RC), typical and fast (minimum RC)
SPEF are therefore one extraction, with equal content, and the ECO's come from
the kit update's rules with 12% more capacitance on M1 to M4.

Constraints
-----------

The project's SDC count the port budgets from the register nearest the mean
clock arrival, through a procedure of the sign-off command. The delivered SDC
replace that call with the register it found in a session with all three
corners loaded, and set the clocks propagated outright. For the frozen design:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Reference, delivered
     - Sign-off (SS, TT, FF)
   * - ``hll_partition``
     - ``lanes[0].u_mixer.u_round_1.sum_row_q[56]``
     - three registers, one a corner
   * - ``hll_slice``, ``clk_core``
     - ``u_egress.hash_data[58]``
     - ``hash_data[58]`` at SS, others at TT and FF
   * - ``hll_slice``, ``clk_reg``
     - ``u_register_port.reg_rdata[9]``
     - ``reg_rdata[9]`` at TT, others at SS and FF

The sign-off command picks the register one corner at a time, so one SDC for
all corners cannot equal it everywhere. The difference shows only where a port
path is the worst: at most 0.31 ps, on the ECO partition's setup.

Timing against sign-off
-----------------------

Each delivered netlist was timed in OpenSTA from the delivered files alone,
one session a mode and corner: the netlist, the kit's cell views with the
delivered sequential views, the partition views at the slice, the SPEF and
the SDC. The worst setup and hold slack was compared with the figures of the
sign-off report:

.. list-table::
   :header-rows: 1
   :widths: 22 10 17 17 17 17

   * - Level, design
     - Mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Largest difference, all corners (ps)
   * - partition, frozen
     - func
     - 8.849 (8.798)
     - 28.476 (28.476)
     - 8.829 (8.829)
     - 0.155
   * - partition, frozen
     - shift
     - 3815.102 (3815.051)
     - 28.476 (28.476)
     - 8.829 (8.829)
     - 0.154
   * - slice, frozen
     - func
     - 42.756 (42.756)
     - 27.267 (27.267)
     - 6.442 (6.442)
     - 0.000
   * - slice, frozen
     - shift
     - 299.813 (299.813)
     - 27.267 (27.267)
     - 6.442 (6.442)
     - 0.000
   * - partition, ECO
     - func
     - 5.930 (5.623)
     - 29.062 (29.062)
     - 9.130 (9.130)
     - 0.307
   * - partition, ECO
     - shift
     - 3813.822 (3813.515)
     - 29.062 (29.062)
     - 9.130 (9.130)
     - 0.307
   * - slice, ECO
     - func
     - 36.819 (36.819)
     - 28.247 (28.247)
     - 8.485 (8.485)
     - 0.000
   * - slice, ECO
     - shift
     - 297.104 (297.104)
     - 28.247 (28.247)
     - 8.485 (8.485)
     - 0.000

Sign-off's figures are in parentheses. The full table of all 48 slacks is in
``build/handoff/reports/timing_check.rpt``. The comparison fails on a
difference of more than ``HANDOFF_TOLERANCE_PS`` (1.0 ps) at any corner, on a
loaded net without parasitics, and on a missing or unreadable result.

Extraction and timer
--------------------

The first version extracted and timed in the layout tool. The worst
differences from sign-off were then:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Extraction, timer
     - Slice setup SS
     - Slice hold FF
     - Partition setup SS
   * - layout tool, layout tool
     - -5.830 ps
     - +2.359 ps
     - +1.606 ps
   * - OpenROAD, layout tool
     - -2.783 ps
     - +0.034 ps
     - +0.364 ps
   * - OpenROAD, OpenSTA
     - 0.000 ps
     - 0.000 ps
     - +0.307 ps

The layout tool's extraction keeps fewer coupling capacitances than
OpenROAD's (97,784 against 220,682 on the frozen partition), and its timer read the slice's
divider paths up to 4 ps worse on the same files (``g_divide[3].remainder[16]``
at 41.93 ps against 45.99 ps). Extraction therefore runs in OpenROAD, as the
sign-off command extracts, with the via resistance of the kit's layer values
set in the technology, and its SPEF equal the sign-off command's line for line
but the date. The check times in OpenSTA. The netlists, the slice's abstract,
the slice's timing views and the constraints still come from the layout tool.

The sequential views matter in shift mode. With the kit's own views, OpenSTA
leaves the registers behind a clock gate untimed once ``scan_en`` holds the
gate's enable at 1, and the frozen slice's shift setup at SS read 756.9 ps
against 299.8 ps. The delivered copies drop that condition from the clock
gates' clock arcs, as flat timing and the sign-off command do.

``make handoff-check-fault`` timed the frozen partition at SS with the TT cell
views, and with the ECO's parasitics. The comparison failed on both::

    PASS: the corner fault fails the comparison: FAIL: frozen/hll_partition func SS setup: 56.548 ps against 8.798 ps at sign-off, +47.750 ps
    PASS: the parasitics fault fails the comparison: FAIL: frozen/hll_partition func SS: 984 loaded nets without parasitics

A wrong SPEF corner is no fault here, since the three SPEF are equal.

Not checked
-----------

- DRC and LVS of the delivered GDS were not run again. The files are the ones
  whose sign-off runs passed ``drc`` and ``lvs``. The netlist for LVS was
  only compared with the routed one, instance by instance in count, with a
  supply pin on every instance.
- The slice's timing views were not compared with flat timing of the routed
  slice. They come from the layout tool's timer, which reads some paths a few
  ps apart from OpenSTA.
- No tool other than OpenSTA, OpenROAD, KLayout and the layout tool read the
  views.
- ``make -n partition slice eco-partition eco-slice`` lists every stage,
  because each stage's input hash is remade on every call. With those hashes
  computed, the slice's stages from the clock tree on would run again, since
  their placement input was rewritten after the routed slice was built. The
  hand-off therefore reads the routed files and the sign-off reports, and
  depends on no flow target, so it cannot rebuild a frozen level.

Views of release 1.0
--------------------

``make handoff HANDOFF_RUN=r08`` was run again in the fresh checkout of run
r08, on its build folder, at commit 1a847e1 with a clean tree, after ``make
signoff`` and before the release runs. It took about 4 minutes and gave::

    PASS: 48 slacks within 1.0 ps of sign-off
    PASS: every view reads back
    Manifest: 85 files, 984.7 MB, commit 1a847e1e33e3, run r08

The layouts of r08 are those of runs r06 and r07, so the views carry the
same figures as above.
