Run r03: slice routed, sign-off and flat timing
===============================================

Commit d67a6d5 for the flow (the slice stages as committed there), on the
routed partition of run r02. ``make slice`` took the slice through the clock
tree, repair at SS and FF, global and detailed routing on M1 to M7, fill and
the GDS merge, and ``signoff run signoff/hll_slice.toml -j 6`` judged it.
``make flat-timing`` then timed both levels together.

.. list-table:: Slice by stage (ps)
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS
     - Hold WNS / TNS
   * - placement, ideal clock
     - +40.5 / 0
     -
   * - clock tree, before repair
     - +27.3 / 0
     - -32.5 / -30,321 (1,085 key-input ends)
   * - after repair at SS and FF (3,217 hold buffers)
     - +28.2 / 0
     - +8.0 / 0
   * - global route, before repair
     - -11.8 / -50.7
     - +3.2
   * - global route, after repair
     - +54.6 / 0
     - +8.7
   * - final, extracted (sign-off)
     - +62.4 / 0
     - +7.9 (FF)

The clock enters at the north edge, runs down the centre column channel on
M7 and branches along the centre channel. Each partition clock pin gets the
partition's mean insertion delay (131.3 ps at SS, 81.6 ps at FF) as its sink
delay. The partitions' registers still land 27.3 ps after the top's mean at SS
and 18.1 ps at FF. A second tree built to correct this overshot to -14.6 ps and
added 60 ps of latency, so it was not kept.

Global routing first overflowed 352 tracks on 286 gcell edges and ended with
none. Detailed routing left 0 violations.

Sign-off
--------

The verdict was FAIL. The first run found three faults, which were fixed in
the flow before the final run: 158 scan-enable pins over the slew limit
(repair had skipped the enable, held constant by case analysis), and a tie
net left with the name ``scan_out[32]`` by scan stitching, which gave a net
with two drivers and an equivalence failure at ``u_estimate.log_octaves[4]``.

::

    PASS setup 0.06241 ns (SS), hold 0.007879 ns (FF)
    PASS clocks: skew 22.1 ps, port skew 9.2 ps, clock slew 32.3 ps
    PASS routing: 0 router violations; drc and lvs pass
    PASS ir: 0.84% VDD, 0.70% VSS (limit 1.0%), fed over the M9 pins
    PASS mutants: 86.7%; coverage: lines 100%, branches 99.4%
    FAIL structure: 28 unread inputs ... reg_wdata[10], reg_wdata[11], ...
    FAIL levels: hll_partition: no run of its own has judged this GDS
    FAIL record: runs/signoff.csv has no row for hll_slice

The unread inputs are the reserved bits 31:4 of ``reg_wdata``, which the
register map ignores. They are now listed as allowed, with that reason, and
the structure check then passed when run on its own (``--only structure``).
The levels check needs the partition's own whole run to pass on the same GDS,
and the record check a run with ``--record``.

The flow's own IR estimate, with default bumps every 54 um on M9 and default
activity at SS, reads 3.86% on VDD and 3.29% on VSS, above the 1.0% limit. The
sign-off figure feeds the grid over all M9 pin shapes, because the
configuration names no bump positions. Which model holds depends on the chip's
bump plan, which the specification does not give.

Flat timing
-----------

Both routed netlists linked, each partition copy with its own SPEF, 0 loaded
nets without parasitics:

=======  ======  ===========  ==========
Corner   Check   Group        Slack (ps)
=======  ======  ===========  ==========
SS       setup   all          +28.8
SS       setup   S0 to S1     +414.3
SS       setup   S6 to S7     +455.1
SS       hold    all          +16.1
FF       hold    all          +7.9
FF       hold    S0 to S1     +22.2
FF       hold    S6 to S7     +29.5
=======  ======  ===========  ==========
