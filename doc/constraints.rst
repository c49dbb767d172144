Timing constraints
==================

The slice is timed in two modes, functional (``func``) and scan shift
(``shift``), at both levels: the top level ``hll_slice`` and the hardened
partition ``hll_partition``. Each level has one SDC file for each mode under
``constraints/``. The files are in the units of the ASAP7 Liberty files, so
times are in ps and capacitances in fF.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - ``clk_core``
     - ``clk_core``
     - 943 ps (1.06 GHz)
     - 10,000 ps
   * - ``clk_reg``
     - ``clk_reg`` (slice only)
     - 4,000 ps, asynchronous to ``clk_core``
     - 10,000 ps

Both modes use 28 ps of setup and 8 ps of hold uncertainty. Cells and nets
are derated by 5% early and late. The register file macro
``fakeregfile_128x64`` has only a typical view, so its cells get 10%. Every
input, the clocks included, is driven by ``BUFx2_ASAP7_75t_L``, and every
output drives 5 fF.

In ``func`` the scan enable is held at 0. In ``shift`` it is held at 1, and
the resets (``rst_core_n`` and ``rst_reg_n`` at the slice, ``rst_n`` at the
partition) are held inactive. Both are done by case analysis.

Clock tree and port budgets
---------------------------

Every port delay counts from the mean clock arrival at the registers of its
own level. The SDC files get this from the ``at_mean_arrival`` procedure
that the sign-off command installs in ``/opt/signoff/sdc.tcl``. Before the clock tree exists,
the delays refer to the ideal clock. Once it is built, each delay takes as its
reference pin the register nearest the mean arrival, and all clocks are
propagated.

For that, the layout flow must set the global Tcl variable
``clock_tree_built`` to 1 and read the SDC file again after clock tree
synthesis, before timing repair. The file reads the variable itself, so
the same file serves every stage.

When you write the partition's timing views for the slice, leave out the
``set_driving_cell`` line. The view would otherwise count the clock port's
driver into every arc, which hides about 25 ps of hold at the slice.

Slice ports
-----------

All minimum delays are 0 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input delay
     - Output delay
   * - ``key_valid``, ``key_data``
     - west
     - ``clk_core``
     - 400 ps
     -
   * - ``key_ready``
     - west
     - ``clk_core``
     -
     - 470 ps
   * - ``hash_valid``, ``hash_data``
     - east
     - ``clk_core``
     -
     - 450 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - north
     - ``clk_reg``
     - 1,600 ps
     -
   * - ``reg_ack``, ``reg_rdata``
     - north
     - ``clk_reg``
     -
     - 1,800 ps
   * - ``scan_in``, ``scan_out``
     - south
     - chain's clock
     - 25% of the period
     - 25% of the period

The same delays apply in ``shift``, where every clock is 10,000 ps.

Partition budgets
-----------------

The partition's budgets share each clock cycle between the partition and the
slice. Setup uncertainty leaves 915 ps of the 943 ps cycle. The figures
below are for the slow corner (SS, 0.63 V, 100 C) and come from the kit's
Liberty tables:

* clock to output of ``DFFHQNx1``: about 50 ps
* setup of ``DFFHQNx1``: about 17 ps, and of the scan flop ``SDFHx1`` at its
  data input about 45 ps
* ``BUFx2`` driving a short wire: about 21 ps
* a ``BUFx4`` repeater every 100 um on M6 (17.6 fF of wire at the platform's
  0.176 fF/um): about 61 ps a stage, or 0.7 ps/um with the wire's own delay

Stage 0 to stage 1 is one full cycle of repeated wire. The stage 0 registers
stand in the 8 um west strip, and the stage 1 registers at each partition's
west edge. The far column's west edge is 346 um from the strip
(8 + 3 x (104 + 10) um), and its pins lie up to about 100 um north or south of
the slice's key ports, so the longest wire is about 450 um. The slice needs
about 50 ps for the stage 0 register and 315 ps for the wire, which is 365 ps.
The partition needs about 70 ps for its port buffer, a few microns of wire and
the setup of a scan flop. The partition keeps 155 ps and the slice gets
760 ps, about twice the need of each.

Stage 6 to stage 7 is the mirror image. The stage 6 registers stand at the
partition's east edge, and the farthest reaches the east strip over the same
distance. The partition needs about 80 ps for the register's clock to output
and the port buffer, and keeps 155 ps.

``key_ready`` is registered in the partition and goes to the slice's ready
register in the west strip, over the same distance as the keys, so it has the
same budget. ``epoch_swap`` travels with the keys from stage 0. Note that it
also clears ``drained`` on the edge at which stage 1 captures it, so synthesis
must put it at the last gate before that register.

``merge_valid``, ``merge_data``, ``drained`` and ``init_done`` are registered
in the partition and go to the merge unit and the pass controller in the
centre channel. They get the same 155 ps inside. Outside, the farthest
partition's pins are about 230 um from the middle of the centre channel
(about 160 ps of wire), which leaves the merge unit over 500 ps for its parity
check and first maximum.

``rst_n`` and ``merge_start`` come from registers in the slice that are
replicated for each partition and are placed near the centre channel. The slice
needs about 50 ps for the register and 160 ps for the wire, and gets 350 ps.
Inside, ``rst_n`` reaches every register of the partition (about 3,700) and
every clock gate's enable, through a buffer tree of about five
levels, so the partition keeps 565 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Source or sink at the slice
     - Input delay
     - Output delay
     - Left inside
   * - ``key_valid``, ``key_data``, ``epoch_swap``
     - stage 0, west strip
     - 760 ps
     -
     - 155 ps
   * - ``key_ready``
     - ready register, west strip
     -
     - 760 ps
     - 155 ps
   * - ``hash_valid``, ``hash_data``
     - stage 7, east strip
     -
     - 760 ps
     - 155 ps
   * - ``merge_valid``, ``merge_data``, ``drained``, ``init_done``
     - merge unit and pass controller
     -
     - 760 ps
     - 155 ps
   * - ``rst_n``, ``merge_start``
     - reset distribution and pass controller
     - 350 ps
     -
     - 565 ps
   * - ``scan_in``, ``scan_out``
     - slice scan ports
     - 60% of the period
     - 60% of the period
     - 40% of the period, less uncertainty

All minimum delays are 0 ps, and the delays are the same in ``shift``. The
sign-off configuration of the partition holds its SDC to these figures.

Scan ports
----------

Chains never mix clocks. The slice's scan ports are numbered as follows.

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bit
     - Chain
     - Clock
   * - 4p + c (0 to 31)
     - chain c of partition p
     - ``clk_core``
   * - 32 up to the second highest
     - the slice's own ``clk_core`` flops
     - ``clk_core``
   * - highest
     - the slice's ``clk_reg`` flops
     - ``clk_reg``

Each scan delay is a share of its chain clock's period. It is 25% at the
slice's pins and 60% at the partition's pins. The 35% between them is for
the slice's wire from its south edge to the partition pins in the centre
channel.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain clock
     - ``func``
     - ``shift``
   * - slice
     - ``clk_core``
     - 236 ps
     - 2,500 ps
   * - slice
     - ``clk_reg``
     - 1,000 ps
     - 2,500 ps
   * - partition
     - ``clk_core``
     - 566 ps
     - 6,000 ps

The scan ports are also timed in ``func``, because the chain's last flop
still drives ``scan_out`` there and the scan flops keep their scan-input
checks.

Clock domain crossings and resets
---------------------------------

``clk_core`` and ``clk_reg`` are asynchronous. No clock group or clock-wide
false path is used. Each crossing is bounded instead by a maximum delay of
943 ps (one core cycle) that ignores clock latency, and its hold check is cut.

.. list-table::
   :header-rows: 1

   * - Paths
     - Constraint
     - Reason
   * - ``clk_reg`` to the first stage of the swap request synchronizer
     - 943 ps, no hold
     - two-flop synchronizer
   * - ``clk_core`` to the first stages of the acknowledge, core reset state,
       pass running (two flops) and completion toggle (three flops)
       synchronizers
     - 943 ps, no hold
     - synchronizers
   * - result record (``clk_core``) to ``clk_reg`` registers
     - 943 ps, no hold
     - loaded only on a synchronized toggle edge, while the record is held
   * - ``rst_core_n``, ``rst_reg_n`` to all they reach
     - 943 ps, no hold
     - asserted asynchronously, released by a synchronizer
   * - ``rst_reg_n`` to ``reg_ack``
     - false path (setup)
     - see below

The SDC finds its crossing endpoints by name pattern. The first stage of a
data synchronizer is the register ``stage[0]`` in an instance whose name ends
in ``_sync``, and the result record is the register ``record`` in the estimate
unit. If you rename either, the exceptions match nothing and sign-off fails.

Each reset output (``key_ready`` and ``reg_ack``) is the AND of its register
and the asynchronously asserted output of its domain's reset synchronizer.
The SDC turns on timing through the synchronizers' asynchronous set and clear
arcs, so that this path is seen. For ``key_ready``, the 943 ps bound less the
470 ps output delay leaves 473 ps from ``rst_core_n`` to the port. The source
then sees ready low at its first edge a full cycle after the reset is asserted.

For ``reg_ack`` the path from ``rst_reg_n`` is cut for setup, and the
reason lies in the circuit. The path is the set arc of the register reset
synchronizer's second flop and one AND gate. The requester samples ``reg_ack``
on ``clk_reg``, and the assertion of ``rst_reg_n`` can fall anywhere in that
cycle. At the first ``clk_reg`` edge after the assertion, the requester
therefore sees either the acknowledge of an access that the port performed
before the reset, or 0. Both are legal port states. An access that the
port takes at that edge is never acknowledged, because ``reg_ack`` is gated
by the synchronizer's output from then on, and the registers' synchronous
reset follows one edge later. The only requirement is that ``reg_ack`` is low at the
edge after that, which holds if the path is shorter than one ``clk_reg``
cycle less the 1,800 ps output delay (2,200 ps). A maximum delay cannot state
this, because the tool adds the output delay to the bound and no bound up to
943 ps (the longest that the specification allows) leaves a positive time.

``make reset-ack-delay`` times this path on the routed slice at SS, with
every other constraint of the functional mode, and fails if it exceeds
2,200 ps. ``make signoff`` runs it, and ``make reset-ack-delay-fault`` shows it
failing on a longer output delay and on constraints without the exception.
The delay of each sign-off run is in its record.


Fast grade
----------

The fast grade's constraints are in ``constraints/hll_partition_fast`` and
``constraints/hll_slice_fast``. They are release 1.0's with a 870 ps
``clk_core`` period in ``func``, a slew limit on clock paths, the partition's
budgets split again, and every 943 ps bound of the slice replaced by 870 ps.
The slice's port budgets stay in picoseconds (400, 470, 450, 1,600 and
1,800 ps), because the neighbours' wires do not get faster.

Setup uncertainty leaves 842 ps of the cycle. Release 1.0's split left the
partition 155 ps inside, and at 0.870 ns it would leave 82 ps. Timed on
release 1.0's layout, the partition's input paths need about 150 ps at SS
(the port buffer, the hold buffers that the 0 ps minimum delay calls for at
FF, and the setup of a scan flop), and its output paths about 125 ps (clock to
output and the port buffer). The slice's share of the same paths, taken from
flat timing of release 1.0 (run r08), is at most about 400 ps on S0 to S1 and
300 ps on S6 to S7. The partition therefore keeps 202 ps inside and the slice
gets 640 ps, which leaves each side about 50 ps or more.

``rst_n`` and ``merge_start`` reach every register and clock gate enable of
the partition through a buffer tree, and the gates' enables are captured by a
clock that arrives early at the gate. With 350 ps outside, the fast partition
missed by 30.6 ps at a bank's clock gate (run r13). The slice's paths to these
pins keep 276.4 ps and 344.6 ps at 0.943 ns in release 1.0, so the slice gets
250 ps and the partition keeps 592 ps.

.. list-table:: Partition budgets, fast grade
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
     - Left inside
   * - ``key_valid``, ``key_data``, ``epoch_swap``
     - 640 ps
     -
     - 202 ps
   * - ``key_ready``, ``hash_valid``, ``hash_data``, ``merge_valid``,
       ``merge_data``, ``drained``, ``init_done``
     -
     - 640 ps
     - 202 ps
   * - ``rst_n``, ``merge_start``
     - 250 ps
     -
     - 592 ps
   * - ``scan_in``, ``scan_out``
     - 522 ps (60% of the period)
     - 522 ps
     - 320 ps

The slice's ``clk_core`` scan ports get 25% of the period (218 ps) in
``func``. Shift mode keeps release 1.0's scan delays, and its functional port
delays are those above.

The slew limit on clock paths is 75 ps at every pin of the tree, buffers,
gates and clock pins alike, at both levels and in both modes
(``set_max_transition -clock_path``). The specification's ceiling is 10% of
the core period, 87 ps. The limit sits below it for two reasons. The sign-off
holds the slew at every register clock pin to 60 ps at TT, and release 1.0's
tree reads 1.14 times as much at SS as at TT at its worst pin (57.1 ps against
50.0 ps), so a register clock pin at 68 ps at SS just meets that bar. The
trunk's buffer inputs, which are not register clock pins, run highest in the
tree (57.1 ps at SS in release 1.0's partition, 60.5 ps at the slice) and get
the 75 ps with about 15 ps for the derived views' 12% more capacitance on M1
to M4, where the tree's leaf wires run. ``make clock-slew-partition`` and
``make clock-slew-slice`` measure it.
