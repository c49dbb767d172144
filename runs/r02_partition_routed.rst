Run r02: partition routed and through sign-off
==============================================

Commit 1496b62, ``make partition`` and then ``signoff run
signoff/hll_partition.toml -j 6``. The partition went from placement through
the clock tree, repair at SS and FF, global and detailed routing on M1 to M5,
fill, the GDS merge and the routed views.

The sign-off verdict was FAIL, with 26 checks passed and two failed: mutants
and record. Every timing, layout and deck check passed.

::

    PASS setup/func/SS : 0.006077 ns, key_data[106] to lanes[1].u_mixer.key_s1[42]$_DFF_P_/D
    PASS hold/func/FF  : 0.003772 ns, epoch_swap to u_epoch.drained$_SDFF_PP1_/D
    PASS port_skew/func/SS/clk_core : 0.014328 ns (at most 0.04715)
    PASS routing rules : 0 violations ; opens 0 of 22961 ; shorts 0 ; top_layer 0 nets above M5
    PASS lvs : opens 0 of 22963, shorts 0, wells 0, ports 0 of 336 unlabelled
    PASS drop/VDD 0.533 %, drop/VSS 0.547 % (at most 2) ; power 38.4 mW (TT)
    FAIL mutants all : 83.333 % (at least 85), 25 of 30 caught ; control 95 %
    ERROR record run : runs/signoff.csv has no row for hll_partition

.. list-table:: Partition by stage (ps)
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Worst hold
     - Notes
   * - placed, ideal clock
     - +21.8
     - 0
     - +4.2
     -
   * - clock tree, before repair
     - -8.1
     - -13.4
     - -28.2
     - 162 leaf buffers, LVT
   * - after repair at the tree
     - +1.9
     - 0
     - +5.7
     - 657 hold buffers
   * - global route, after repair
     - +0.3
     - 0
     - +5.2
     - 153 hold buffers, overflow 0
   * - final, extracted (sign-off)
     - +6.1
     - 0
     - +3.8 (FF)
     - 0 router violations, utilization 53.8%

Two faults were found and fixed in this run. The clock tree first put a
BUFx12f behind each macro clock gate, which clocked the macros at about 195 ps
against a flop mean of 167.6 ps and cost hold into the macros. The flow now
removes that buffer and sizes the 16 macro clock gates to ICGx8DC, which
clocks the macros at 169.6 ps. The port delays also counted from a reference
register chosen before any wire existed, which cost about 10 ps on the port
paths. The constraints are now read again after each parasitic estimate.

The clock insertion delay at the registers, from the clock pin without a
driver, is 131.3 ps mean at SS (122.8 to 144.8) and 81.6 ps at FF (73.3 to
90.2). The top's tree uses these as the sink delay of each partition clock pin.

The margins are thin: +6.1 ps of setup on a key input and +3.8 ps of hold at
FF from ``epoch_swap`` to ``drained``, where repair stopped (RSZ-0064) rather
than give up setup. Flat timing at the top may read the partition's hold 4 to
6 ps worse.

The five surviving mutants are in the partition's queue selection
(``queue_old``, two), the bank clock gates' reset term, the rank encoder's
constant and the merge reader's read index. They need better tests, not
layout changes. The record check needs a whole run with ``--record``.
