Run r06: both levels signed off, RTL freeze
===========================================

The fixes of run r05 went into the flow (supply pads on the partition, the
slice's M8 straps on the pads' pitch, six-row stacks), and the slice's tree
was rebalanced. ``make signoff`` rebuilt both levels at commit c690a5a and
gave SIGNOFF PASS on the partition. The slice was then rebuilt at commit
7e49cf1, which changes only its clock tree stage (below), and judged with
``signoff run signoff/hll_slice.toml -j 10 --record``. ``make signoff-checks``
ran the project's checks on the exports of both runs.

::

    SIGNOFF PASS hll_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS hll_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    scan_shift_partition     pass      flat_timing              pass
    scan_shift_slice         pass      layout_partition         pass
    reset_partition          pass      layout_slice             pass
    reset_slice              pass      clocks_partition         pass
                                       clocks_slice             pass
    9 passed, 0 failed

Clock balance
-------------

The first run of the new clock checks on the layout of run r05 failed the
slice at SS: ``clk_core`` skew 62.5 ps against 60, and the partitions' flops
31.4 ps after the top's against 30. The tree builder had left the top's flops
about 20 ps early, and routing added 8 ps. One more buffer between each
``clk_core`` leaf and its top flops brought the offset to +1.1 ps, but cost
about 800 more hold buffers on the key inputs, whose hold budget is zero. The
ingress flops were then left on the early clock.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Slice, SS unless stated
     - r05 layout
     - all top flops delayed
     - ingress left out (r06)
   * - ``clk_core`` skew over all flops
     - 62.5 ps
     - 34.8 ps
     - 45.7 ps
   * - partition flops after top flops
     - +31.4 ps
     - +1.1 ps
     - +6.9 ps
   * - top's own cells
     - 29,053
     - 30,817
     - 30,113
   * - flat hold S0 to S1 at FF
     - +22.6 ps
     - +40.0 ps
     - +31.2 ps

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``hll_partition``
     - ``hll_slice``
   * - setup slack at SS, ``func``
     - +8.8 ps
     - +42.8 ps
   * - hold slack at FF
     - +8.8 ps
     - +6.4 ps
   * - static IR drop (limit)
     - 0.86% (2.0%)
     - 0.91% (1.0%)
   * - clock skew at the flops, SS
     - 25.5 ps
     - 45.7 ps across the slice, flat
   * - lines, branches, mutants
     - 100%, 100%, 86.7%
     - 100%, 99.4%, 86.7%
   * - standard cells, taps
     - 19,334, 1,952
     - 30,113, 4,276

Flat timing on the command's parasitics: setup +33.2 ps at SS, hold +27.3 ps
at SS and +6.5 ps at FF, S0 to S1 +31.2 ps and S6 to S7 +30.1 ps at FF.

RTL freeze
----------

The RTL is frozen as it stands since commit 8fe2829, the last change to
``rtl/``. No run here called for an RTL change: the worst setup paths of the
partition are its key input ports against their budget, and of the slice the
port and merge paths, all positive; the hold buffers sit on the key inputs,
whose budget has no hold margin, not on a logic structure; coverage is 100% of
lines and at least 99.4% of branches; every flop is in a chain but the listed
synchronizer stages; and no control output is unknown after reset.

.. list-table:: Frozen design
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``hll_partition``
     - ``hll_slice``
   * - outline
     - 104.000 x 98.820 um
     - 462.672 x 215.460 um
   * - cells after synthesis
     - 16,406
     - 15,515 of its own
   * - standard cells and taps, routed
     - 21,286
     - 34,389 of its own, 204,677 with the partitions
   * - macros
     - 8 ``fakeregfile_128x64``
     - 64 in the eight partitions

Not run here: the kit update's ECO, and one ``make signoff`` of both levels
from an empty build folder at a single commit.
