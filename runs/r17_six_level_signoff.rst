Run r17: whole sign-off of both grades at one commit
====================================================

Commit 3cbc35c was cloned fresh, ``build`` was linked to an empty folder, and
one command built and judged every level of release 1.0, its kit update ECO
and the fast grade::

    make signoff SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record

The layout tools ran on their default 6 threads and the sign-off command on
12. For its first 30 minutes the landing checks ran beside it on the same
machine. The run took 138.5 minutes and ended::

    SIGNOFF PASS hll_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hll_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS hll_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hll_slice_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS hll_partition_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hll_slice_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    34 passed, 0 failed
    SIGNED OFF: every level gives SIGNOFF PASS and every own check passes

The command wrote the figures of all six levels into ``runs/signoff.csv``,
committed as 7d5acfb.

Regression and reproduction
---------------------------

The four routed DEFs of release 1.0 have the sha256 of runs r06 to r08
(partition 297686c4a2e0, slice d175caddfd0b, partition ECO 9708d023eab5, slice
ECO 357d36d36783), so release 1.0 builds byte for byte as before. The fast
partition (136ef0891803) and the fast slice (f5d4f159848b) are byte for byte
the layouts of the trial sign-offs of runs r13 and r14.

.. list-table:: Stages
   :header-rows: 1
   :widths: 50 20 30

   * - Stage
     - Time
     - Result
   * - ``make partition``, ``slice``, ``kit-update``
     - 168, 185, 76 s
     - routed, GDS, views; views derived and checked
   * - ``make eco-partition``, ``eco-slice``
     - 65, 97 s
     - ECO routed, GDS, views
   * - ``make fast-partition``, ``fast-slice``
     - 116, 189 s
     - routed, GDS, views
   * - sign-off of ``hll_partition``, ``hll_slice``
     - 949, 1,242 s
     - SIGNOFF PASS
   * - sign-off of the two ECO levels
     - 963, 1,183 s
     - SIGNOFF PASS
   * - sign-off of ``hll_partition_fast``, ``hll_slice_fast``
     - 967, 1,458 s
     - SIGNOFF PASS
   * - own checks (28)
     - about 15 minutes
     - all pass; the crossing sweep took 206 s

Fast grade against release 1.0
------------------------------

.. list-table:: Sign-off and own checks, release 1.0 (0.943 ns) and fast grade (0.870 ns)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Fast grade
   * - partition setup at SS, hold at FF
     - +8.8 ps, +8.8 ps
     - +29.3 ps, +8.3 ps
   * - slice setup at SS, hold at FF
     - +42.8 ps, +6.4 ps
     - +45.7 ps, +8.4 ps
   * - flat setup at SS; S0 to S1, S6 to S7
     - +33.2 ps; +371.9 ps, +502.5 ps
     - +39.4 ps; +277.5 ps, +394.8 ps
   * - flat hold at FF; S0 to S1, S6 to S7
     - +6.5 ps; +31.2 ps, +30.1 ps
     - +8.3 ps; +38.9 ps, +30.9 ps
   * - flat hold at SS
     - +27.3 ps
     - +17.6 ps
   * - shift mode setup at SS, partition and slice
     - +3.82 ns, +0.30 ns
     - +3.81 ns, +0.20 ns
   * - ``rst_reg_n`` to ``reg_ack`` (budget 2,200 ps)
     - 226.2 ps
     - 301.0 ps
   * - drop, partition and slice
     - 0.85%, 0.89%
     - 0.74%, 0.96%
   * - power, partition and slice (TT, workload)
     - 38.0 mW, 318.6 mW
     - 38.7 mW, 325.4 mW
   * - cells after synthesis, partition and slice's own
     - 16,406, 15,515
     - 17,031, 15,380
   * - cells placed and routed, without taps
     - 19,334, 30,113
     - 19,818, 30,222
   * - whole slice, standard cells and taps
     - 8 x 21,286 + 34,389 = 204,677
     - 8 x 21,770 + 34,498 = 208,658
   * - utilization of the partition
     - 53.9%
     - 54.1%
   * - SLVT share, partition and slice
     - 8.7%, 8.8%
     - 9.0%, 16.8%
   * - banned cell instances, partition and slice
     - 677 (3.50%), 9 (0.03%); the ECO replaces them
     - 0, 0
   * - clock skew at the partition's flops; over every flop, SS
     - 25.5 ps; 45.7 ps
     - 19.1 ps; 41.8 ps
   * - partitions' flops after the top's, SS
     - +6.9 ps
     - +7.0 ps
   * - clock-tree slew, worst pin at SS, partition and slice
     - 57.1 ps, 60.5 ps (figures only, no limit)
     - 52.7 ps, 59.3 ps (limit 75 ps)
   * - merge pass
     - 527 cycles
     - 527 cycles
   * - mutants, partition and slice draws
     - 96.7% and 100%; 93.3% and 95%
     - the same
   * - lines and branches
     - 100%
     - 100%

The whole fast slice has 3,981 more standard cells and taps than release 1.0
(1.9%). The function is the same. Synthesis for 0.870 ns on views without the
banned AOI, OAI and weakest XOR cells gives each partition 625 more cells, and
the repairs add buffers. The taps are as many as before.

Worst paths by kind
-------------------

``make worst-paths`` on the fast levels' exports (the same layouts and
extraction as the trial runs r13 and r14):

.. list-table:: Worst slack by kind, fast grade
   :header-rows: 1
   :widths: 34 22 22 22

   * - Kind
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - partition register to register
     - +45.1 ps
     - +26.3 ps
     - +8.3 ps
   * - partition input to register
     - +29.3 ps
     - +32.6 ps
     - +8.8 ps
   * - partition register to output
     - +62.7 ps
     - +90.5 ps
     - +43.0 ps
   * - slice register to register
     - +45.7 ps
     - +17.5 ps
     - +8.4 ps
   * - slice input to register
     - +170.2 ps
     - +58.2 ps
     - +16.9 ps
   * - slice register to output
     - +63.5 ps
     - +103.0 ps
     - +45.5 ps

The partition's worst setup path is its input path (+29.3 ps), and its worst
internal register-to-register path has +45.1 ps. The register port's worst
setup path from an input has +1,465.2 ps and to an output +1,935.6 ps.

Not checked here
----------------

The release bars were not applied in this run (the command refuses
``--record`` and ``--release`` together); run r18 applies them. The DRC deck
ran on its sampled windows, LVS without device extraction, and the register
file macros are typical-only views, as in release 1.0.
