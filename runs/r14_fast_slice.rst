Run r14: the fast slice
=======================

``make fast-slice TOOL_THREADS=6`` built the slice for 0.870 ns on the kit
update's derived views, on the fast partition of run r13, in release 1.0's
outline. Each build took under three minutes to GDS. Three builds decided the
settings, and the third was judged by the sign-off command.

Builds
------

.. list-table::
   :header-rows: 1
   :widths: 10 32 20 38

   * - Build
     - Change
     - Setup / hold, final stage
     - Clock check at SS (own check)
   * - 1
     - release 1.0's settings
     - +34.2 ps / +8.2 ps
     - FAIL: skew over all flops 62.3 ps (limit 60); partitions' flops
       21.4 ps after the top's
   * - 2
     - fast supply straps (run r15) and a second leaf buffer in front of the
       top's flops
     - +38.4 ps / +8.0 ps
     - FAIL: skew 70.0 ps; means balanced, but the top's flops spread over
       280.0 to 347.7 ps
   * - 3
     - one leaf buffer, and the partitions' sink delay 20 ps longer than
       their insertion in the tree builder's views
     - +36.0 ps / +7.7 ps
     - PASS: skew 41.8 ps, partitions' flops 7.0 ps after the top's

Build 1 closed timing at once: +30.6 ps at global route with no failing
endpoint, so the estimate divider, the rest of the estimate unit and the merge
unit, which failed by up to 36.2 ps on release 1.0's netlist at 0.870 ns (run
r12), needed no RTL change. Its clock tree did not meet the specification's
skew budget. The fast partition's registers sit 152 ps behind its clock pin
at SS against release 1.0's 131 ps, and the tree builder, given that
insertion as the partitions' sink delay, left the top's flops 21.4 ps ahead
even after the leaf buffer that release 1.0 adds there. A second buffer
stage of the same cell spread the top's flops, because each copies its
leaf's drive onto that leaf's whole load. A longer sink delay moves the
partitions' pins earlier instead, and the one leaf buffer then balances the
two groups. At FF the partitions' flops come 7.0 ps after the top's as well.

Sign-off of build 3
-------------------

``signoff run signoff/hll_slice_fast.toml -j 8`` on build 3 (commit 4d991eb,
outside ``make signoff``, with the trial partition run of r13 as the levels
check's report) took about 1,600 s::

    SIGNOFF FAIL hll_slice_fast (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

``levels`` failed because the partition's trial run said FAIL on its record,
and ``record`` because no figures were recorded yet. Every other check passed.

.. list-table:: The slice at both grades, sign-off
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0, 0.943 ns (run r08)
     - Fast grade, 0.870 ns (build 3)
   * - setup at SS, hold at FF
     - +42.8 ps, +6.4 ps
     - +45.7 ps, +8.4 ps
   * - drop, VDD and VSS
     - 0.89%, 0.66%
     - 0.96%, 0.64%
   * - power
     - 318.6 mW
     - 325.4 mW
   * - the slice's own cells placed
     - 30,113
     - 30,222
   * - mutants, draw and control
     - 93.3%, 95%
     - 93.3%, 95%

The drop's worst point is a hold buffer at the west edge, as in release 1.0.
It keeps 0.04 points of the 1.0% share, against the 0.08 that run r15
estimated from release 1.0's drop.

Every own check of the fast grade passed on these exports: scan shift of the
37 chains at the top, four-state reset, flat timing (setup +39.4 ps at SS,
S0 to S1 +277.5 ps, S6 to S7 +394.8 ps; hold +17.6 ps at SS and +8.3 ps at FF,
S0 to S1 +38.9 ps and S6 to S7 +30.9 ps at FF), ``rst_reg_n`` to ``reg_ack``
301.0 ps against 2,200 ps, layout (aspect 2.147, channels 10.048 and
11.880 um, SLVT 16.8% of the top's 30,222 cells, no banned instance), clocks
and clock-tree slew (worst 59.3 ps at SS, 50.7 ps at TT and 48.2 ps at FF,
leaf and trunk buffer inputs, against 75 ps).

The slice's SLVT share rose from 8.8% to 16.8% with the repairs at
0.870 ns, under the 25% limit. Which units took the SLVT cells was not
counted.
