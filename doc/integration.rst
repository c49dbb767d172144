====================================
Hooking-HLL slice integration guide
====================================

The Hooking-HLL slice, ``hll_slice``, is a hardened ASAP7 block that counts
distinct 64-bit keys on sixteen lanes at 1.06 GHz, or 1.15 GHz in its fast
grade (see `Fast grade`_), and passes the hash of every
key on to the hash-partition stage. It holds eight hardened copies of
``hll_partition`` in two rows of four, the ingress strip along its west edge,
the egress strip along its east edge, and the merge, estimate and register
port logic in its centre channels. Keys enter on the west edge and hashes
leave on the east edge. You place it as one block, feed its supply on M9, and
connect its ports as described here.

Every measured figure below names the run that made it. Runs r06 (both levels signed
off, RTL freeze) and r07 (the kit update's ECO of both levels) are the
sign-off runs of the layouts. Run r08, the sign-off of release 1.0, rebuilt
all four layouts from an empty build folder at one commit, byte for byte the
same, so the layout, timing, clock and scan figures of r06 and r07 hold for
it. Its testbench workload differs a little, so power and drop come from r08.
Run r10 is the bump pitch estimate of this guide.

Views
=====

``make handoff`` writes the views into ``build/handoff/``: the GDS, the LEF
abstract, Liberty timing views at SS, TT and FF, the routed netlist, a netlist
for LVS with power pins and physical cells, SPEF for each corner, stand-alone
SDC files for each mode and level, the pin orders, and a MANIFEST that names
every file. Take the file names from the MANIFEST. The views of release 1.0
are under ``frozen`` and ``eco`` (after the kit update), those of the fast
grade under ``fast``, and those of the narrow slice under ``narrow`` (see
`Narrow slice`_).

The register file macros inside the partitions, ``fakeregfile_128x64``, have
no layout, so their cells are empty in the GDS. Your chip-level DRC and LVS
must treat them as black boxes, as the slice's own sign-off did.

Outline and placement
=====================

.. list-table:: Outline
   :header-rows: 1
   :widths: 36 44 20

   * - Item
     - Value
     - Run
   * - outline (core equals die)
     - 462.672 x 215.46 um, 99,687 um^2
     - r06
   * - signal routing inside
     - M1 to M7
     - r06
   * - supply straps
     - M8 and M9 over the whole outline
     - r06
   * - signal pins
     - M6 on the west and east edges, M7 on the north and south edges
     - r06
   * - halo for your cells and rails
     - 0.54 um on every side
     -
   * - routing keep-out for your nets
     - M1 to M9 over the whole outline
     -

Place the slice R0 or MX. MX keeps the keys on the west edge and the hashes on
the east edge, and moves the register port, clocks and resets to the south
edge and the scan ports to the north edge. MY and R180 would turn the key
ports to the east and the hash ports to the west, against the flow of the
keys. R90 and R270 are not allowed, because they would put the pins and the
straps across their layers' directions.

The slice's rows and its M1 and M2 rails run to the outline. Keep your cells,
taps and rails 0.54 um (two rows, ten sites) away from it, which is the halo
the slice keeps around its own partitions. A rail of yours that met a slice
rail of the other polarity would short.

Route no net of yours over the slice. It uses M1 to M7 for its own signals
and M8 and M9 for its supply straps, and the only connection from above is the
supply on M9.

The pins lie on the kit's M6 and M7 tracks (pitch 0.064 um). In R0 they stay
on your tracks when the slice's lower left corner is on a multiple of
0.064 um in x and y. In MX the M6 pins move with the height, so the lower edge
must lie 0.060 um above a multiple of 0.064 um.

Ports
=====

The port list, widths and uses are in the *Hooking-HLL slice interface*,
section *Slice ports*. The order of the pins along each edge is in the pin
order files of the hand-off.

.. list-table:: Pin edges (run r06)
   :header-rows: 1
   :widths: 14 10 46 30

   * - Edge
     - Layer
     - Ports
     - Placement
   * - west
     - M6
     - ``key_valid``, ``key_data``, ``key_ready`` (1,056 pins)
     - 0.128 um apart in two groups, y 36.304 to 103.760 um for the lanes of
       the south row and 113.296 to 180.752 um for the north row
   * - east
     - M6
     - ``hash_valid``, ``hash_data`` (1,040 pins)
     - 0.128 um apart, y 36.816 to 103.248 um and 113.808 to 180.240 um
   * - north
     - M7
     - ``rst_reg_n``, ``clk_reg``, register port, ``clk_core``
       (75 pins)
     - 0.933 um apart, x 196.752 to 265.808 um, centred on the centre column
       channel. ``clk_core`` is at x 230.352 um
   * - north
     - M7
     - ``rst_core_n``
     - x 3.984 um, over the west strip
   * - south
     - M7
     - ``scan_in``, ``scan_out``, ``scan_en`` (75 pins)
     - 5.956 um apart, x 10.960 to 451.664 um, each column's chains in front
       of it

The north half of the west and east edges carries lanes 0, 1, 4, 5, 8, 9, 12
and 13, the lanes of the partitions in the north row, and the south half
carries the others. Within each half, the same bit of the corresponding lanes
of the four partitions stands together, and the order is given bit by bit in
the pin order files.

Port budgets
------------

Every port delay counts from the mean arrival of its clock at the slice's own
registers, not from the clock port. At SS that arrival is 283.0 ps after the
``clk_core`` port and 82.3 ps after the ``clk_reg`` port (run r06, see
`Clocks`_). An input delay is the time your side may take, from that
arrival, until the data is at the slice's pin. An output delay is the time
your side needs after the data leaves the slice's pin. All minimum delays are
0 ps.

.. list-table:: Port budgets, ``func`` mode
   :header-rows: 1
   :widths: 40 16 22 22

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``key_valid``, ``key_data``
     - ``clk_core``
     - 400 ps
     -
   * - ``key_ready``
     - ``clk_core``
     -
     - 470 ps
   * - ``hash_valid``, ``hash_data``
     - ``clk_core``
     -
     - 450 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``clk_reg``
     - 1,600 ps
     -
   * - ``reg_ack``, ``reg_rdata``
     - ``clk_reg``
     -
     - 1,800 ps
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 25% of the period
     - 25% of the period

The budgets hold in ``shift`` mode too, where both clocks run at 10 ns. The
periods are 943 ps for ``clk_core`` and 4.0 ns for ``clk_reg``, with 28 ps of
setup and 8 ps of hold uncertainty, and the two clocks are asynchronous. The
document *Timing constraints*, sections *Clocks and modes* and *Slice ports*,
describes the constraints behind these figures.

Clocks
======

``clk_core`` enters at the middle of the north edge and runs down the centre
column channel to the partitions and the strips. ``clk_reg`` drives only the
register port at the north end of that channel. Both trees are inside the
slice, so you deliver each clock to its pin only. ``clk_reg`` must run at
exactly 4.0 ns, because the register port's crossings and reset lengths are
specified and simulated at that period only.

.. list-table:: Insertion delay and skew
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - FF
     - Run
   * - ``clk_core``, port to the slice's own flops, mean (min to max)
     - 283.0 ps (264.8 to 300.1)
     - 175.4 ps (161.4 to 187.6)
     - r06
   * - ``clk_core``, port to each partition's flops, mean
     - 289.2 to 291.1 ps
     - 177.9 to 184.2 ps
     - r06
   * - ``clk_reg``, port to its flops, mean (min to max)
     - 82.3 ps (81.3 to 83.5)
     - 49.9 ps (49.0 to 51.3)
     - r06
   * - ``clk_core`` skew over every flop, partitions included (limit 60 ps)
     - 45.7 ps
     - 35.2 ps
     - r06
   * - ``clk_reg`` skew (limit 40 ps)
     - 2.6 ps
     - 2.5 ps
     - r06
   * - partitions' flops after the slice's own, mean (limit 30 ps)
     - +6.9 ps
     - +5.2 ps
     - r06
   * - mean arrival after the ECO, ``clk_core`` and ``clk_reg``
     - 284.4 ps, 82.6 ps
     - 176.2 ps, 50.1 ps
     - r07

At TT the sign-off command reads a mean arrival of 214.1 ps for ``clk_core``
and 61.7 ps for ``clk_reg`` (run r06).

The port budgets assume that your flops on the other side of each port are
clocked at the slice's mean arrival. A clock of yours that arrives later at a
launching flop, or earlier at a capturing flop, takes the difference from the
budget of that port. Hold at the slice's inputs is met for data that changes
no earlier than the mean arrival (minimum delay 0 ps), so a launching flop of
yours must not be clocked earlier than that by more than its own clock to
output and wire delay. Balance your tree to the insertion delay above, at
both corners.

Latency
=======

A key accepted at ``clk_core`` edge t has its hash on ``hash_valid`` and
``hash_data`` after edge t+7, and your stage samples it at edge t+8. The
latency is 8 cycles on every one of the sixteen lanes, and the bench measured
8 as both the least and the most in runs r06 and r07. The downstream stages
run the lanes in lockstep and rely on this, so keep the same number of
registers on every lane between your key source and the west edge, and
between the east edge and the hash-partition stage. The hash port has no
ready, so your stage must take a hash in every cycle in which ``hash_valid``
is 1.

Supply
======

The slice takes VDD and VSS on M9 only. Its M9 straps run the full height of
the outline, and the M8 straps below them cross the whole width and land on
the partitions' supply pads.

.. list-table:: Supply straps
   :header-rows: 1
   :widths: 18 58 24

   * - Layer
     - Straps
     - Run
   * - M9, vertical
     - 43 of each rail, 1.6 um wide, every 10.8 um. VSS centred at x = 5.4 um
       + 10.8 k, VDD at x = 8.0 um + 10.8 k (k = 0 to 42), the full height.
       These are the supply pins
     - r06
   * - M8, horizontal
     - 1.6 um wide, VSS and VDD alternating every 5.535 um (11.07 um for
       each rail), over the partitions' supply pads
     - r06

Sign-off fed every M9 strap along its whole length as an ideal supply. You
must do the same: your grid above M9, or your redistribution layer, must reach
every strap of both rails along its length. The drop limits are shares of the
specification's 3% for each rail, and the two levels' drops add:

.. list-table:: Static drop
   :header-rows: 1
   :widths: 26 14 30 30

   * - Level
     - Limit
     - Frozen design (r08)
     - After the ECO (r08)
   * - ``hll_partition``
     - 2.0%
     - 0.85% (VSS), VDD 0.56%
     - 0.86% (VSS), VDD 0.57%
   * - ``hll_slice``
     - 1.0%
     - 0.89% (VDD), VSS 0.66%
     - 0.91% (VDD), VSS 0.66%

These are at TT with the workload's power. Your grid and package are not
counted in the 3%. The slice has less than 0.1 points of margin.

Bump pitch
----------

Bumps that land on the M9 straps themselves, with no layer above to spread
their current, must stand close together. Run r10 fed the routed slice from
square arrays of 10 um bumps on M9, one array for each rail with the other
rail's array half a pitch away, and took each rail at the worse of two
placements of the arrays. Each partition drew the 38.45 mW of its own
sign-off run at its pads.

The flow's own estimate cannot give the pitch directly. It reads 3.01% (VDD)
and 3.69% (VSS) even with the straps fed along their length, mostly because
it runs at SS (0.63 V) with default switching activity, which gives the
slice's own cells 35.7 mW against the 15.0 mW of the workload at TT. What the
estimate does give is how much a bump array raises the drop over straps
fed along their length. That ratio, applied to the sign-off drop of the
frozen slice (0.91% VDD, 0.66% VSS), gives the column on the right:

.. list-table:: Bump pitch (run r10)
   :header-rows: 1
   :widths: 18 28 26 28

   * - Pitch of each rail
     - Flow's estimate at SS, VDD and VSS
     - Ratio to straps fed along their length, VDD and VSS
     - Scaled to sign-off, VDD and VSS (estimate)
   * - straps
     - 3.01%, 3.69%
     - 1.00, 1.00
     - 0.91%, 0.66%
   * - 54 um
     - 6.23%, 6.91%
     - 2.07, 1.87
     - 1.88%, 1.24%
   * - 40 um
     - 5.04%, 5.05%
     - 1.67, 1.37
     - 1.52%, 0.91%
   * - 30 um
     - 4.18%, 4.84%
     - 1.39, 1.31
     - 1.26%, 0.87%
   * - 25 um
     - 3.70%, 4.52%
     - 1.23, 1.22
     - 1.11%, 0.81%
   * - 20 um
     - 3.63%, 4.05%
     - 1.20, 1.10
     - 1.09%, 0.73%
   * - 15 um
     - 3.28%, 3.87%
     - 1.09, 1.05
     - 0.99%, 0.70%

Bumps of 10 um landing on the straps therefore keep the slice within 1% only
at a pitch of 15 um or less for each rail. The same ratio on the ECO's drop
(run r07) gives 0.998% on VDD. At any coarser pitch you must spread the bump
current over every strap above M9, as sign-off assumed. The partition's drop
adds to these figures.

Power
=====

The sign-off command computes power at TT with the activity of the bench's
workload at the signed-off periods. The register file macros have a typical
Liberty view only, so every figure that contains them is an estimate.

.. list-table:: Power at TT
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Frozen (r06)
     - ECO (r07)
     - Rests on the register file's view
   * - whole slice
     - 322.6 mW
     - 324.4 mW
     - yes
   * - eight partitions
     - 307.6 mW
     - 309.3 mW
     - yes
   * - each partition
     - 38.45 mW
     - 38.66 mW
     - yes
   * - register file macros of one partition
     - 27.15 mW
     - 27.15 mW
     - yes
   * - the slice's own cells
     - 15.0 mW
     - 15.1 mW
     - no
   * - the slice's own clock tree
     - 1.67 mW
     - 1.69 mW
     - no

The activity comes from a simulation without cell delays, so glitch power is
not counted.

Scan
====

The slice has 37 chains. ``scan_in[4p+c]`` and ``scan_out[4p+c]`` carry chain
c of partition p, and bits 32 to 36 carry the slice's own chains. A chain is
clocked by ``clk_core`` or by ``clk_reg``, never both. The register file
macros are in no chain, and nine synchronizer flops of the slice are left out:
the four reset synchronizer stages, whose cell has no scan form, and the first
stage of each of the five data synchronizers, whose captured value cannot be
predicted.

.. list-table:: Chains (run r06)
   :header-rows: 1
   :widths: 24 14 16 46

   * - Bits
     - Clock
     - Flops
     - Output
   * - 4p, 4p+1, 4p+2
     - ``clk_core``
     - 941 each
     - inverted
   * - 4p+3
     - ``clk_core``
     - 938
     - true
   * - 32, 33, 34
     - ``clk_core``
     - 798 each
     - true
   * - 35
     - ``clk_core``
     - 797
     - inverted
   * - 36
     - ``clk_reg``
     - 113
     - inverted

The ECO replaced no flop, so the chains stay as in the frozen design (run
r07).

.. list-table:: Scan modes
   :header-rows: 1
   :widths: 22 78

   * - Mode
     - Settings
   * - ``shift``
     - ``scan_en`` = 1, ``rst_core_n`` and ``rst_reg_n`` held at 1, both
       clocks at 10 ns (100 MHz), scan port delays 2,500 ps
   * - ``func``
     - ``scan_en`` = 0. The scan ports are still timed, at 25% of each
       chain clock's period (236 ps for ``clk_core``, 1,000 ps for
       ``clk_reg``)

Clock gates are held open in shift through their scan enable. The longest
chain needs 941 shift cycles, 9.41 us at 10 ns.

Resets
======

``rst_core_n`` and ``rst_reg_n`` are asynchronous and active low, and each is
released through a synchronizer in its own domain. Both clocks must run
continuously, during a reset and after it, and at power-on you assert both
together.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 22 26 52

   * - Reset
     - Minimum
     - After release
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - ``key_ready`` is 1 from the 134th ``clk_core`` edge, when every
       partition has cleared its macros
   * - ``rst_reg_n``
     - 8 ``clk_reg`` cycles
     - a held request is performed at the fourth ``clk_reg`` edge

Each count can be one edge later where the release falls in the
synchronizer's recovery window. ``key_ready`` and ``reg_ack`` fall as soon as
their reset is asserted, before any clock edge.

The path from ``rst_reg_n`` to ``reg_ack`` is not bounded by a maximum delay,
because a bound would include the port's output delay of 1,800 ps. Your side
samples ``reg_ack`` on ``clk_reg``, and it must be low at the second edge after
the assertion, which holds while the path is shorter than 2,200 ps (one
``clk_reg`` period less the output delay). The path's delay at SS on the
routed slice is 226.2 ps (run r08).

Register port
=============

The register port is a four-phase request and acknowledge on ``clk_reg``. Its
registers are word-indexed on ``reg_addr`` and hold an identifier, the swap
control, the status flags, the 48-bit estimate and the parity count. The
protocol, the register map and the swap and estimate sequence are in the
*Hooking-HLL slice interface*, section *Register port*, and the behaviour of
the ports during each reset in section *Resets at the ports* of the same
document.

Kit update ECO
==============

The kit update removes AOI and OAI cells of three or more input groups,
``XOR2xp5``, ``XNOR2xp5`` and SLVT sequential cells, and adds 12% capacitance
on M1 to M4. The ECO replaces each banned instance in the frozen routed
layout, repairs timing and reroutes the changed nets, and keeps the outline,
pins, pin order, macros and clock tree. Both levels gave SIGNOFF PASS after it
(run r07).

.. list-table:: What the ECO changes (run r07)
   :header-rows: 1
   :widths: 24 76

   * - View
     - Change
   * - GDS, routed netlist, LVS netlist
     - in the slice 9 banned cells replaced, 57 cells added, 97 resized and
       69 moved; in each partition 677 replaced, 376 added, 933 resized and
       451 moved. 99.7% of the slice's and 95.6% of the partition's frozen
       cells keep their cell and place
   * - LEF
     - none: outline, pins and pin order as frozen
   * - Liberty
     - timing of the ECO layout: slice setup slack +36.8 ps at SS (was
       +42.8 ps), hold +8.5 ps at FF (was +6.4 ps)
   * - SPEF
     - extracted with the kit update's rules, 12% more capacitance on M1 to
       M4
   * - SDC
     - none, the same constraints
   * - power and drop
     - 324.4 mW, slice drop 0.92% (see `Power`_ and `Supply`_)

The specification's section *Kit update and ECO* gives the replacement of
each banned cell.

Fast grade
==========

The fast grade runs ``clk_core`` at 0.870 ns (1.15 GHz) at SS. It is a drop-in
for release 1.0: the outline, the ports, their edges, layers and order, the
function, the register map and the latency are the same, and the RTL is the
same. What changes is the clock, the timing views, the supply straps and the
layout inside. It is built on the kit update's views from synthesis on, so it
holds no banned cell. Its views are in ``build/handoff/fast`` after ``make
handoff``. The figures below are from the fast levels' sign-off exports of
run r14, whose layouts the whole sign-off of run r17 rebuilt byte for byte and
signed off, unless a row says otherwise.

.. list-table:: Fast grade against release 1.0
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.0
     - Fast grade
   * - ``clk_core`` period, ``func``
     - 0.943 ns
     - 0.870 ns
   * - ``clk_reg``, scan shift, port budgets, latency
     - 4.0 ns, 10 ns, as in *Ports*, 8 cycles
     - the same
   * - ``clk_core`` at the top's flops, mean (min to max), SS
     - 283.0 ps (264.8 to 300.1)
     - 304.0 ps (291.5 to 328.5)
   * - the same at FF
     - 175.4 ps (161.4 to 187.6)
     - 185.0 ps (176.6 to 197.7)
   * - ``clk_core`` at each partition's flops, mean, SS and FF
     - 289.2 to 291.1 ps, 177.9 to 184.2 ps
     - 306.5 to 314.9 ps, 184.6 to 196.2 ps
   * - ``clk_core`` skew over every flop, SS and FF (limit 60 ps)
     - 45.7 ps, 35.2 ps
     - 41.8 ps, 35.1 ps
   * - partitions' flops after the slice's own, SS and FF (limit 30 ps)
     - +6.9 ps, +5.2 ps
     - +7.0 ps, +7.0 ps
   * - ``clk_reg`` at its flops, mean, SS
     - 82.3 ps
     - 84.5 ps
   * - clock slew, worst tree pin, SS, TT and FF (limit 75 ps at the fast
       grade only)
     - 60.5, 51.2 and 48.0 ps (figures only)
     - 59.3, 50.7 and 48.2 ps, a leaf buffer's input
   * - M9 supply straps, each rail
     - 43 of 1.6 um every 10.8 um, VSS at x = 5.4 + 10.8k um, VDD at
       8.0 + 10.8k um
     - 72 of 2.0 um every 6.4 um, VSS at x = 3.2 + 6.4k um, VDD at
       6.2 + 6.4k um (k = 0 to 71)
   * - M8 straps
     - 1.6 um, alternating every 5.535 um
     - 2.0 um, alternating every 5.535 um
   * - slice drop, worst rail, straps fed along their length
     - 0.89% (run r08)
     - 0.96% (VDD, at the west edge), VSS 0.64%
   * - bump pitch for 10 um bumps on the straps (estimate)
     - 15 um or less (run r10)
     - 20 um or less (run r15)

Balance your clock tree to the insertion above at both corners, as for release
1.0. The port budgets count from the slice's mean arrival, and they are the
same picoseconds as release 1.0's, so your wires to the slice need not be
faster. Your grid above M9 must feed each of the 72 straps of each rail along
its length, and it must be drawn for the fast grade's strap positions, which
differ from release 1.0's. The bump figures of run r15 are estimates on the
same terms as run r10's (see `Bump pitch`_).

Revision B
==========

Release 1.2 replaces the fast grade's layouts with stepping B0 and adds
stepping B1. Both drop in for release 1.0 and release 1.1 like the fast
grade: the outline, the ports, their edges, layers and order and the port
budgets are the same, and ``make handoff`` compares their abstracts with
release 1.0's. The figures below are from run r25, the sign-off of release
1.2.

.. list-table:: What differs from release 1.1
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - B0
     - B1
   * - ``ID``
     - 0x484C4C01, as before
     - 0x484C4C02
   * - register map
     - as before, 0x06 reserved
     - ``PASS_ERRORS`` at 0x06 (interface description, section
       *Revisions*)
   * - spare cells
     - 361 in each partition and 601 in the slice, with 28 and 47 tie cells
     - 61 of the slice's spares in use, 540 left
   * - scan chains
     - partition 951, 951, 951, 948; slice 810, 810, 810, 809 and 129
       (``clk_reg``)
     - the same chains, in the same order
   * - chain outputs
     - as in *Scan*: each chain gained an even number of flops
     - the same
   * - stacks from the channel straps to M8
     - six rows of cuts (two in release 1.1)
     - the same metal above M7
   * - masks against B0
     -
     - M1 to M7 and V1 to V6 change; the front-end layers, V0, V7, M8, V8
       and M9 do not

B0's scan chains are longer than release 1.1's, so test patterns must be
generated for B0. B1 keeps B0's chains: its new register uses spare flops
that were already in them. The spare flops run on the ungated clocks, so a
later change that uses them adds no clock sink.

.. list-table:: Clocks and supply of B0 and B1 (run r25)
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - B0
     - B1
   * - ``clk_core`` at the top's flops, mean, SS
     - 319.0 ps
     - 320.3 ps
   * - ``clk_core`` at the partitions' flops, mean, SS
     - 303.4 to 310.0 ps
     - 304.7 to 311.3 ps
   * - ``clk_core`` skew over every flop, SS and FF (limit 60 ps)
     - 42.1 ps, 29.6 ps
     - the same
   * - partitions' flops after the slice's own, SS and FF (limit 30 ps)
     - -11.2 ps, -5.8 ps
     - the same
   * - ``clk_reg`` skew, SS (limit 40 ps)
     - 2.6 ps
     - 2.5 ps
   * - worst clock-tree slew, SS, TT and FF (limit 75 ps)
     - 59.7, 52.0 and 50.0 ps
     - the same
   * - slice drop, worst rail, straps fed along their length
     - 0.63% (VDD), VSS 0.41%
     - the same
   * - bump pitch for 10 um bumps on the straps (estimate)
     - 30 um or less (run r21)
     - the same
   * - partition drop, worst rail
     - 1.03% (VSS)
     - B0's partition

B1 changes no clock net, no supply wire and no cell, so its clocks and drop
are B0's within the extraction's noise. Balance your tree to B0's insertion
at both corners: B0's slice registers sit about 15 ps later than release
1.1's (304.0 ps mean at SS).

The spares left for later changes, by island, are in B1's change list
(``build/handoff/b1/changes.rst`` after ``make handoff``, written in run r27
from run r25's layouts): every island but
the register port's is untouched, and that island keeps 8 ``clk_reg`` flops,
8 multiplexers, 1 inverter and 33 other gates. Its 8 flops are the only spare
``clk_reg`` flops left.

Narrow slice
============

The narrow slice, ``hll_slice_narrow``, is B0 laid out in an outline about
half as wide as tall, for a chip that stacks its slices in one column. It holds
eight copies of B0's routed partition in two columns of four rows, the ingress
strip along its west edge, the egress strip along its east edge, and the
merge, estimate and register port logic in its channels. Its top module is
still ``hll_slice``. ``make handoff`` writes its views into
``build/handoff/narrow``, and ``make handoff-narrow`` writes and checks them
on their own, with a MANIFEST of their own.

The narrow slice is not a drop-in for B0 or for any earlier release. Its
outline, its pin positions and its supply straps are its own, so your
floorplan, your wiring to its edges and your grid above M9 must be drawn for
it.

The figures in this section are measured on the narrow slice's hand-off
views (run r31) and on its recorded sign-off and own checks of run r29,
unless a row names another run.

What stays the same
-------------------

The narrow slice is built from B0's synthesized netlist with B0's
constraints, so everything that the netlist and the constraints fix is B0's.

.. list-table:: What the narrow slice keeps from B0
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Narrow slice
   * - function and RTL
     - B0's, and ``ID`` reads 0x484C4C01
   * - ports
     - the same 2,247 signal pins, with B0's names, widths and directions
       (see `Ports`_)
   * - clocks and modes
     - ``clk_core`` at 0.870 ns and ``clk_reg`` at 4.0 ns, ``func`` and
       ``shift``, with the fast grade's constraints
   * - port budgets
     - as in `Port budgets`_, counted from the slice's own mean clock arrival
   * - latency
     - 8 cycles on every lane (see `Latency`_)
   * - partition
     - ``hll_partition_fast``, with B0's GDS, abstract and timing views, which
       are not rebuilt

The outline, the pin positions along each edge, the top's floorplan, its M8
and M9 straps, its clock tree, its spare islands and the order of the top's
own scan chains are new. The top's flops are stitched again by placement, so
test patterns must be generated for the narrow slice. B1's change is not
carried. The spare islands follow B0's rules, so the same change can later be
made by metal.

Views of the narrow slice
-------------------------

The folder ``build/handoff/narrow`` holds the same views as B0's: the GDS, the
LEF abstract, Liberty views at SS, TT and FF, the routed netlist and the
netlist for LVS, SPEF for each corner, stand-alone SDC for ``func`` and
``shift``, the pin order files and the delivered sequential cell views. Its
``hll_partition`` folder holds the partition views that the narrow slice was
built and signed off on. These are B0's GDS, abstract, Liberty views and pin
orders. The partition's netlists, parasitics and constraints are B0's as well,
and ``make handoff`` delivers them in ``build/handoff/fast/hll_partition``.

The pin order files of the narrow slice are grouped. A line such as ``@ row 0``
or ``@ column 1`` starts the ports that stand level with that row or in front
of that column, and each file lists its pins in the direction that its title
line gives.

Outline and pins of the narrow slice
------------------------------------

.. list-table:: Outline of the narrow slice
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - outline (core equals die)
     - 230.256 x 435.78 um, 100,341 um^2, width over height 0.528
   * - partition columns
     - origins at x = 5.184 and 120.96 um
   * - partition rows
     - row 0 at y = 334.80 um (R0), row 1 at 224.10 um (MX), row 2 at
       114.48 um (R0) and row 3 at 3.78 um (MX)
   * - channels
     - centre column channel 11.776 um, pair channels 11.88 um, middle channel
       10.8 um
   * - signal pins
     - M6 on the west and east edges, M7 on the north and south edges
   * - halo and routing keep-out
     - as for B0 (see `Outline and placement`_)

Place the narrow slice R0 or MX, for the same reasons as B0. MX moves the
register port, the clocks and both resets to the south edge and the scan
ports to the north edge. Every pin lies on a track 0.016 um above a multiple
of 0.064 um, as B0's do. In R0 the pins stay on your tracks when the lower left
corner is on a multiple of 0.064 um in x and y. In MX the M6 pins move with
the height, so the lower edge must lie 0.028 um above a multiple of 0.064 um.

.. list-table:: Pin edges of the narrow slice
   :header-rows: 1
   :widths: 10 8 40 42

   * - Edge
     - Layer
     - Ports
     - Placement
   * - west
     - M6
     - ``key_valid``, ``key_data`` (1,040 pins)
     - level with the partitions of each row, see the next table
   * - west
     - M6
     - ``key_ready[0]`` to ``key_ready[15]``, north to south
     - y 232.784 to 204.624 um, at the middle of the edge beside the middle
       channel
   * - east
     - M6
     - ``hash_valid``, ``hash_data`` (1,040 pins)
     - level with the partitions of each row, at the heights of the key ports
   * - north
     - M7
     - ``rst_reg_n``, ``clk_reg``, register port, ``clk_core`` (75 pins)
     - x 80.528 to 149.584 um, at least 0.896 um apart, over the centre column
       channel. ``clk_reg`` is at x 81.488 um and ``clk_core`` at 114.128 um
   * - north
     - M7
     - ``rst_core_n``
     - x 2.576 um, over the west strip
   * - south
     - M7
     - ``scan_in`` and ``scan_out`` of partitions 0, 2, 4 and 6 (32 pins)
     - x 32.016 to 82.384 um, 1.6 um apart, in front of column 0
   * - south
     - M7
     - ``scan_en``, ``scan_in[36:32]``, ``scan_out[36:32]`` (11 pins)
     - x 109.712 to 120.400 um, in the centre column channel
   * - south
     - M7
     - ``scan_in`` and ``scan_out`` of partitions 1, 3, 5 and 7 (32 pins)
     - x 147.792 to 198.160 um, 1.6 um apart, in front of column 1

Each row's 260 key ports (valid and 64 data bits of four lanes) spread over
the span of its partitions' key pins, at least 0.192 um apart, with the same
bit of the row's two partitions side by side. The hash ports of each row
stand at the same heights on the east edge.

.. list-table:: Lanes on the west and east edges
   :header-rows: 1
   :widths: 12 18 34 36

   * - Row
     - Partitions
     - Lanes, north half then south half
     - Ports on both edges, y (um)
   * - 0
     - 0, 1
     - 1 and 3, then 0 and 2
     - 338.128 to 396.560
   * - 1
     - 2, 3
     - 4 and 6, then 5 and 7
     - 261.136 to 319.568
   * - 2
     - 4, 5
     - 9 and 11, then 8 and 10
     - 117.840 to 176.272
   * - 3
     - 6, 7
     - 12 and 14, then 13 and 15
     - 40.848 to 99.280

Supply of the narrow slice
--------------------------

The narrow slice takes VDD and VSS on M9 only, as B0 does. Its M9 straps run
the full height, and the M8 straps below them cross the full width and land
on the partitions' supply pads.

.. list-table:: Supply straps of the narrow slice
   :header-rows: 1
   :widths: 18 82

   * - Layer
     - Straps
   * - M9, vertical
     - 36 of VSS and 35 of VDD, 2.0 um wide, every 6.4 um. VSS centred at
       x = 3.2 um + 6.4 k (k = 0 to 35), VDD at x = 6.2 um + 6.4 k (k = 0 to
       34), the full height. These are the supply pins
   * - M8, horizontal
     - 39 of each rail, 2.0 um wide, VSS and VDD alternating every 5.535 um
       (11.07 um for each rail) from VSS at y = 3.375 um to VDD at
       y = 428.49 um, with one step of 4.455 um in the middle channel, from
       VSS at 213.705 um to VDD at 218.16 um

The M8 straps follow the pads of each pair of rows, not one uniform grid,
because no middle channel within 12 um on the track grid puts rows 1 and 2 a
whole number of 11.07 um pitches apart. The single short step keeps the straps alternating
and every strap centred on its pads (*Hooking-HLL slice specification*,
section *Narrow slice*).

Feed every M9 strap of both rails along its whole length, as for B0. Your grid
above M9, or your bumps, must be drawn for these strap positions, which
differ from B0's 72 a rail. If you land 10 um bumps on the straps, keep their
pitch at 40 um or less: the sign-off's drop of 0.61% (VDD), scaled by the
flow's ratio of bump-fed to strap-fed drop, is 0.90% at 40 um and 0.78% at
30 um, and 1.07% at 54 um (``make narrow-bump-pitch``, run r29, an
estimate).

.. list-table:: Figures of the narrow slice, sign-off and own checks of run r29
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - slice drop, straps fed along their length
     - 0.61% on VDD (west strip) and 0.35% on VSS, against the 1.0% share
   * - partitions' flops after the slice's own, SS and FF
     - +4.1 ps and +7.4 ps, held within 10 ps either way by the clock check
   * - hold at FF after sign-off's extraction
     - +9.2 ps; flat across the hierarchy +8.2 ps, S0 to S1 +31.5 ps,
       S6 to S7 +30.2 ps
   * - record crossing under its 870 ps bound
     - +132.3 ps (B0 +160.8 ps by the same check), from ``make crossing-slack``
       on run r28's third trial sign-off of the same layout

The narrow slice's clock tree is new, so B0's insertion figures in
`Revision B`_ do not apply. Balance your tree to the narrow slice's own
insertion delay at both corners, which its sign-off run gives (a mean of
342.0 ps to the top's flops at SS and 209.8 ps at FF in run r29).

Estimated and not verified
==========================

* Power, and the drop that follows from it, rest on the register file's
  typical-only view and on an activity without cell delays.
* The register file macros are timed from their typical view with 10% derate
  at every corner.
* The bump pitch of run r10 scales the flow's own estimate to the sign-off
  drop. Neither model includes your grid, the bumps' own resistance or the
  package.
* The drop is static. Dynamic drop and current density were not checked.
* The sign-off DRC deck ran on 207 of the slice's 1,034 windows, drawn at
  random (run r06). The kit has no LVS deck, so LVS traced metal and vias to the cells'
  pins without extracting devices.
* The register file macros have no layout, so neither DRC nor LVS saw inside
  them.
* The hand-off views were not checked by a sign-off run of their own.
* The narrow slice's drop, bump pitch, power and clock insertion are the
  specification's plan until its sign-off run is recorded.
* The bench's workload in run r08 gave 318.6 mW for the slice and 37.99 mW
  for each partition (320.4 mW and 38.19 mW after the ECO). The breakdown in
  the power table is from runs r06 and r07.
