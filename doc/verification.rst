==============================
Hooking-HLL slice verification
==============================

The slice is verified at its ports by one self-checking testbench,
``tb/hll_slice_tb.sv``. It drives all sixteen key lanes and the register port,
keeps its own copy of both sketch sets, and checks the hashes, the estimates
and the register reads against the *Hooking-HLL slice interface* and the
specification. The test sequences are in ``tb/hll_slice_tests.svh`` and the
estimate arithmetic in ``tb/hll_reference.svh``. The partition's sign-off uses
the same testbench, with ``dut.u_partition_0`` as its instance.

You run the testbench through the sign-off command, which builds it in Verilator
and runs it once for each entry of ``bench.plusargs`` in
``designs/hll_slice.json``:

.. code-block:: sh

   signoff run signoff/hll_slice.toml --only design,bench,coverage -j 3

A run passes when its last line is ``BENCH PASS``. A failed check prints an
``ERROR`` line with the time and the run's name, and the first 40 are shown.
The same runs can be repeated in four-state simulation with the team's
simulator (see ``tools/README.rst``).


Testbench
=========

Clocks and resets
-----------------

``clk_core`` runs at the period given by ``+period_ns`` (0.943 ns by default).
``clk_reg`` runs at 4.0 ns, and its first edge is placed at
0.611 + 0.173 x (seed mod 13) ns, so that other seeds see other phases of
the two clocks. ``+reg_phase_ps=N`` delays that first edge by N ps more (0 to
3,999), so that you can sweep the phase at one seed. No run sets it. A run
starts with both resets asserted together, as at power-on, releases the core
reset first and then the register-side reset, waits for ``key_ready``, checks
``ID`` and waits until ``STATUS`` reads 0. A watchdog fails the run after
150 us of simulated time (``+watchdog_ns`` changes it). The estimate run moves
the limit on by 600 ns for each of its saturation passes.

Lane driver and hash checker
----------------------------

Each lane takes its keys from a mode that the test selects: idle, uniform
random keys at an offered rate (``offer_percent``), a list of keys and idle
cycles, one key repeated, or a pool of keys that the lane has already sent.
A key is accepted at an edge with ``key_valid`` and ``key_ready`` both 1, and
the next key is offered at once.

The checks below are active in all runs.

.. list-table:: Checks in all runs
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Check
   * - hash value
     - ``hash_data`` equals fmix64 of the key accepted on the same lane, in
       acceptance order
   * - hash latency
     - the same on all lanes and for all keys, at most 9 cycles. The
       largest latency seen on any lane is printed as ``max_latency_cycles``
   * - lost or extra hash
     - each accepted key gives a hash within the latency, and no hash
       appears without an accepted key
   * - unknown values
     - ``hash_valid`` is not unknown at any edge, nor ``key_ready`` while a
       key is offered
   * - ``key_ready`` in reset
     - 0 in the cycle in which ``rst_core_n`` falls and at each edge while it
       is low. No key is accepted in the first 132 cycles after release,
       before the macros can be clear
   * - ``reg_ack`` in reset
     - 0 in the cycle in which ``rst_reg_n`` falls and at each edge while it
       is low
   * - register handshake
     - assertions: ``reg_ack`` rises at the edge after a request, holds while
       the request holds, clears at the first edge without it and does not
       rise without one. ``reg_rdata`` is stable while ``reg_ack`` is 1, is 0
       while it is 0 and on a write acknowledge, and is known while
       acknowledged. Two more assertions check that the testbench itself keeps
       to the protocol

A hash that is due later than the third edge after ``rst_core_n`` falls is
optional, because the interface allows such hashes to be lost from the first
synchronous reset edge.

Scoreboard
----------

The scoreboard holds the six-bit value of each register in both sets and all
eight partitions, with a flag for a field whose parity the fault hook has
broken. An accepted key updates its register in its lane's partition and the
filling set, keeping the maximum rank. When a test requests a swap, the
scoreboard merges the filling set as a pass does (maximum over the
partitions, the count V of zero registers, the exact 76-bit Zacc and the count
of bad fields), computes the expected estimate, clears that set and flips the
filling set. When ``BUSY`` clears, the test reads ``ESTIMATE_LO``,
``ESTIMATE_HI``, ``PARITY_COUNT`` and ``STATUS`` and compares all four.

Estimates are compared bit-exact, so the epoch of each key must be known. A
swap with idle lanes leaves no doubt. For a swap under traffic, each lane is
first sent a pool of 16 keys, then offered only keys from that pool until the
request has crossed (40 cycles after the ``SWAP`` write), and then sent the
whole pool again. Whichever edge the marker takes, both sketches come out the
same.

A ``+corrupt_ns`` run inverts the same bit in the scoreboard that the macro
model inverts (bit 0 of word 5, field 0, in all 64 macros) and marks those
fields bad. A later update of such a field clears the mark, because the bank
rewrites its parity. From the time given by ``+corrupt_parity_ns`` the macro
model returns every word it reads with the parity bit of all eight fields
inverted, and the scoreboard then counts every field of a pass as bad.

Macro model checks
------------------

The simulation model of the sketch macro, ``sim/fakeregfile_128x64.v``,
checks the accesses at its own pins. These checks therefore also run on the
flattened netlist of the mutant runs, where the assertions and binds of the
RTL are gone, and in the gate-level benches. A broken rule ends the run with
``$error``.

.. list-table:: Macro model checks
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Check
   * - clock pulses
     - ``rclk`` pulses only at edges at which ``ren_in`` is 1, and ``wclk``
       only where ``wen_in`` is 1. A reset forces both clock gates of a macro
       open together, so an edge with the port's enable at 0 is allowed only
       when the other port of the macro pulses at the same time
   * - first access after a reset edge
     - an edge at which both ports pulse with their enables at 0 can only be
       a reset edge. The next access of the macro must then be a clear,
       because no update is taken and no pass runs until the clear that
       follows a reset is done
   * - clear order
     - a clear is a write of all 56 field bits. After a clear of word 0, words
       1 to 127 are cleared in order, each as the next write of the macro
   * - updates around a clear
     - no update (a write with a partial mask) reaches a macro from 3 edges
       before its clear of word 0 until its clear of word 127

The last rule follows from the specification, sections *Drain* and *Pass
controller*. ``drained`` rises at the edge of the last old-epoch write at the
earliest. The pass controller registers ``drained`` before it sets
``merge_start``, and the partition samples that at the next edge, reads word
0 one edge later and clears it one edge after that. The clear of word 0 is
therefore at least 4 edges after the last update of the old set. The design
takes 6. The merge and the reset's clear both write words 0 to 127 in this
order, and no update is formed during the reset's clear.

A netlist that starts from random or all-ones values can write any word
before the reset has acted, so all rules but the first apply only once the
macro has seen one complete clear of words 0 to 127, which the first reset
gives. In scan shift mode both clock gates of a macro are open at every edge
and no such clear is completed. The scan and reset benches pass with the
checks in place at both levels (see *Netlist simulations*).

``+macro_counts_ns=T`` makes every macro print its clock edges and accesses
on each port at T ns. The workload run prints them at 2,900 ns, after its
last pass. The figures are from the slice's sign-off run (see *Results*):

.. list-table:: Macro clock edges in the workload run, over the 64 macros
   :header-rows: 1
   :widths: 28 18 18 36

   * - Port
     - Edges
     - Accesses
     - Edges without an access
   * - read (``rclk``, ``ren_in``)
     - 417 to 1,023
     - 370 to 976
     - 47 in every macro, all in the power-on reset
   * - write (``wclk``, ``wen_in``)
     - 545 to 1,151
     - 544 to 1,150
     - 1 in every macro, at the first edge of that reset

During the reset the write port clears word 0 at every edge, so its edges
are accesses, and the read port idles behind its forced gate. Every other
edge of both ports carries an access.


Runs
====

Runs are named by their plusargs. The passes and the simulated time are those
of the final run (see *Results*).

.. list-table:: Runs
   :header-rows: 1
   :widths: 22 60 9 9

   * - Run
     - What it checks
     - Passes
     - Time (us)
   * - ``test=workload +macro_counts_ns=2900``
     - all lanes offer a uniform random key in each cycle. Over a window of
       2,000 cycles, which holds a swap under traffic and its pass, the slice
       must accept at least 0.9375 keys per lane and cycle. The epoch filled
       in the window is then merged, and all lanes must show the same latency.
       The macros print their clock and access counts at 2,900 ns
     - 2
     - 3
   * - ``test=hotspot``
     - 1,536 keys to one field, then 1,536 to the eight fields of one word,
       over a background of all other registers at rank 20. A swap while the
       word is hammered, then 4,800 more updates of the word in the new set
       during the merge. This fills the lane FIFOs, drops ``key_ready``, and
       keeps the arbiter and the forwarding path busy. Before that, two backlog
       swaps (see *Backlog swaps*), one into each set, and the two epochs after
       them
     - 6
     - 6
   * - ``test=epochs``
     - a busy, an idle and a busy epoch of one bank, so that the first update
       of a word in the new epoch must read the cleared word and not a stale
       forward, the same across a core reset, updates of one word on one lane
       with 0 to 5 idle cycles between them, and both lanes of a partition
       alternating on one word
     - 5
     - 6
   * - ``test=swap_traffic``
     - swaps under full traffic, one key repeated on one lane and on all
       lanes through a whole pass (new-epoch traffic must not hold back the
       drain), and a swap in traffic offered at 60%
     - 9
     - 7
   * - ``test=refused``
     - a ``SWAP`` during a pass is refused and not queued, the W1C and
       read-only bits of ``STATUS``, the register map (``ID``, ``CONTROL``
       reads 0, writes to read-only and reserved addresses 0x06 to 0x1F are
       ignored, ``PARITY_COUNT`` clears on a write), ``SWAP`` refused during a
       core reset and during the clearing after it, ``CORE_DOWN``, no
       ``ABORTED`` without a pass, and the estimate kept through a core reset
     - 3
     - 5
   * - ``test=parity +corrupt_ns=1000``
     - the macro model's fault hook at 1,000 ns. The first pass finds 32 bad
       fields and sets ``PARITY``. One key repairs a bad field in the filling
       set, so the second pass finds 31 and ``PARITY_COUNT`` reads 63. The flag
       and the count are cleared, and a third pass is clean
     - 3
     - 4
   * - ``test=estimate +corrupt_parity_ns=0``
     - 9 key sets and 75 register-by-register sketches from the reference model
       (see *Reference model*), each through the slice and one pass, then the
       rank windows and the shared registers (see *Rank and merge order
       checks*). Every read has broken parity, which must not move the
       estimates (see *Parity saturation*)
     - 88 + 171
     - 188
   * - ``test=reset_alone`` with seeds 1 and 2
     - a core reset alone, 16 cycles long at a random time during a pass, with
       register reads going on (``CORE_DOWN``, ``ABORTED``, estimate and
       ``VALID`` kept), a register-side reset alone, 8 cycles long, during a
       pass and a read (keys still accepted, result discarded, ``VALID`` and the
       estimate 0), and both resets together in random order
     - 4
     - 5
   * - ``test=reset_phases``
     - each reset at 16 offsets, 1 ns apart, into a read and into a ``SWAP``
       transfer (64 cases, each followed by an access in the first cycle after
       release), a register-side reset during a pass (``SWAP`` refused in
       RECOVER, no late completion), and a core reset during a pass with the
       completion toggle at either value
     - 4
     - 25
   * - ``test=reset_crossing``
     - register-side resets at 16 offsets, 3 ns apart, and core resets at 24
       offsets, 2 ns apart, swept across the end of a pass and the crossing of
       its result. A core reset more than 36 ns before the measured end must
       abort the pass, and later ones may give either outcome. After a
       register-side reset the next pass must return its own estimate
     - 17
     - 41

Backlog swaps
-------------

In partitions 0 to 3, local lane 0 sends a pool of 16 keys and then 16 fresh
keys to the lowest eight words of bank 0, two fields per word and in falling
word order, so that the last keys taken are those that the merge reads first.
Local lane 1 sends its own pool to bank 0 at half rate, so the bank-0 FIFO of
local lane 0 builds up a backlog. The ``SWAP`` write is raised at the first falling
``clk_core`` edge after the last fresh key is taken, without waiting for a
falling ``clk_reg`` edge, so every fresh key is in the old epoch. Until the
request has crossed, local lane 0 goes on sending its pool at full rate and
local lane 1 at half rate. The bank-0 FIFO of local lane 0 therefore still
holds old-epoch updates when the first new-epoch update of local lane 1
reaches the bank, which is the moment at which an early ``drained`` can
rise. Both pools are sent again after the window. An old-epoch update that
is written after ``drained`` has risen breaks the macro model's rule on
updates around a clear. A pass that starts before the backlog is written
also loses fresh keys, which changes V, and the two epochs after the backlog
swaps are merged as well, because an update written after its word was
cleared shows only there.

Parity saturation
-----------------

The estimate run starts with ``+corrupt_parity_ns=0``, so every macro read
returns its word with all eight parity bits inverted, and each pass finds
32,768 bad fields. The specification merges a bad field with its value as
read, so the estimates are unchanged, and each pass adds 255 to
``PARITY_COUNT``. The count passes 16,384 at the 65th pass and stands at
22,440 after the 88 estimate passes. 171 idle passes follow, each checked
like the others for ``PARITY_COUNT`` and ``STATUS``. The count reaches 65,535
at the 169th and keeps that value for the last two. An idle pass costs as
much simulation time as a busy one, so the estimate passes are counted
towards the 257 passes that saturation needs. The idle passes add 96 us of
simulated time, and the run took 26.1 s in the slice's sign-off run against
11.6 s before (see *Results*).

Rank and merge order checks
---------------------------

Three passes send a key of every rank on every lane, each into its own
register, with all other registers filled at rank 53. V is 0, so the raw
estimate is used and each rank of the window moves Zacc within the 24 bits
that the divider uses.

.. list-table:: Rank windows
   :header-rows: 1
   :widths: 20 80

   * - Ranks
     - Registers
   * - 1 to 18
     - 288 keys, 3,808 at rank 53
   * - 19 to 31
     - 208 keys, 3,888 at rank 53
   * - 32 to 53
     - 352 keys, one register at rank 23 to keep E_raw below saturation,
       3,743 at rank 53

A rank that is off by one bit of the encoder's constant changes the estimate
for every rank on either local lane, except rank 52 read as 53 or 54. That
change of Zacc is below the divider's resolution, as explained for mutant 7
below.

A fourth pass sends one register of each of the 512 words from two partitions
with different ranks (local lane 0 of partition w mod 8 and local lane 1 of
partition (w + 3) mod 8). A partition whose merge stream is out of order
against the others moves its values into zero registers and changes V.

Each run first checks the testbench's own fmix64 and estimate arithmetic
against the reference vectors, so a fault in the reference fails all runs and
not only the estimate run.


Reference model
===============

The estimate arithmetic of ``tb/hll_reference.svh`` is written from the
specification, section *Estimate*, and reads the bias table from
``model/bias_table.hex``. ``tb/gen_cases.py`` ties it to the project's
reference model, ``model/hll_model.py``, through the files in ``tests/cases/``.
You regenerate them with ``python3 tb/gen_cases.py``, which needs NumPy. The
seed is fixed, so the files come out the same each time.

.. list-table:: Case files
   :header-rows: 1
   :widths: 26 54 20

   * - File
     - Content
     - Checked in
   * - ``hash_vectors.hex``
     - 64 keys with their model hashes, including edge keys and keys whose
       hashes have rank 1 and rank 53
     - all runs
   * - ``estimate_vectors.hex``
     - 1,073 pairs of V and Zacc with the model's estimate (414 linear, 171
       bias, 488 raw): random sketches from 1 to 160,000 keys, each V within
       75 of the linear-counting limit, one value in all registers, and
       sketches with no zero register
     - all runs
   * - ``estimate_keys.hex``
     - 9 key sets with the model's estimate and V: no key, one key, two keys on
       one register, all registers at rank 1, all registers at rank 53,
       both sides of the linear-counting limit (742 and 741 zero registers),
       one zero register, and 10,000 random keys
     - ``test=estimate``
   * - ``estimate_tables.hex``
     - 75 sketches built register by register. They reach all 64 intervals of
       the logarithm table, the bias bins 5 to 63, and bias table entries 0
       to 4 through E_raw[14:9] above the bias range
     - ``test=estimate``

For each key set, the run first checks that the scoreboard's estimate and V
equal the model's, and then that the slice returns the same estimate. A
difference between the testbench and the model therefore fails the run
before the design is judged.


Printed figures
===============

Each run prints its progress, one line for each pass with the estimate, the
parity errors and the time for which ``BUSY`` was set (for every 32nd of the
saturation passes only the count), and ends with the number of passes and
keys it checked. The sign-off command collects these figures:

.. list-table:: Figures
   :header-rows: 1
   :widths: 26 18 56

   * - Figure
     - Value
     - Meaning
   * - ``max_latency_cycles``
     - 8
     - largest key-to-hash latency seen on any lane, in ``clk_core`` cycles.
       Every run prints it. The sign-off command reports the workload run's
       value as ``bench_max_latency_cycles``, whose goal is at most 9, and the
       largest over the runs as ``bench_max_max_latency_cycles``
   * - ``keys_per_cycle``
     - 16.000
     - keys accepted per cycle by the slice in the workload window, against
       at least 15
   * - ``lanes``
     - 16
     - lanes of the slice


Coverage
========

Coverage is measured by the sign-off command over all runs together, as line
and branch coverage of the RTL.

.. list-table:: Coverage
   :header-rows: 1
   :widths: 30 20 20 30

   * - Measure
     - Before the saturation passes
     - Final run
     - Bar
   * - lines
     - 100% (666 of 666)
     - 100% (666 of 666)
     - 90%
   * - branches
     - 99.37% (315 of 317)
     - 100% (317 of 317)
     - 90%

Entries 1 to 3 of the bias table (``rtl/hll_bias_rom.v``) are reached only
through bits 14:9 of an E_raw above 32,767, whose bias is not used, because
E_raw cannot fall below 2,953 (all registers zero). Five table cases address
entries 0 to 4 in this way.

The two branches that were missed before are the saturation of a pass's
error count at 255 (``rtl/hll_merge_unit.v``, line 198) and of
``PARITY_COUNT`` at 65,535 (``rtl/hll_register_port.v``, line 196). The
single fault of ``+corrupt_ns`` gives at most 32 bad fields in a pass, and
both are now reached by the saturation passes of ``test=estimate``. The design
does not read a word on the edge that writes it, so the model's random read
data does not appear in any run.


Mutants
=======

The sign-off command draws 30 mutants over all modules and 20 more in control
logic, and requires a share of each to be caught by some run. A mutant is
repeated alone with the ``.cmd`` file beside its log in ``mutants/runs/``.
The figures are from the slice's sign-off run with ``--only
design,bench,coverage,mutants`` of 26 December 2026. The draw is the same as
in the first mutant run, which caught 26 of 30 and 18 of 20.

.. list-table:: Mutant results
   :header-rows: 1
   :widths: 16 26 26 32

   * - Draw
     - Caught
     - Proved equivalent
     - Bar
   * - all
     - 28 of 30 (93.3%)
     - 1 more (number 15), replaced
     - 85%
   * - control
     - 19 of 20 (95%)
     - none
     - 70%

.. list-table:: Mutants that survived the first run
   :header-rows: 1
   :widths: 8 36 56

   * - Number
     - Mutant
     - Status
   * - 1
     - ``rtl/hll_register_port.v:99``, bit 14 of ``parity_count`` stuck at 0
       where the next count is formed
     - caught by ``test=estimate``. ``PARITY_COUNT`` reads 191 after the
       65th pass, where 16,575 is due (see *Parity saturation*)
   * - 7
     - ``rtl/hll_merge_unit.v:189``, bit 7 of ``sum_save`` inverted at each
       clocked edge outside ``clear``
     - survives. Zacc gains 0 or 128 with no carry, and the divisor does not
       see it (below)
   * - 11
     - ``rtl/hll_pass_control.v:93``, the ``MERGE`` decode that flips
       ``pass_toggle`` also matches ``WAIT_LOW``
     - survives. The toggle would flip only if ``estimate_done`` pulsed while
       the controller waits for the drain, which cannot happen (below)
   * - 19
     - ``rtl/hll_clock_gate.v:15``, partition 0, bank 2, read gate of
       macro A loses its reset term
     - caught in every run. At the first reset edge the write port of that
       macro pulses alone with ``wen_in`` at 0
   * - 98
     - ``rtl/hll_sketch_memory.v:32``, partition 7, bank 3, all four macro
       gates lose their reset term
     - survives (below)
   * - 99
     - ``rtl/hll_clock_gate.v:15``, partition 2, bank 1, write gate of macro
       A always open
     - caught in every run. ``wclk`` pulses with ``wen_in`` at 0 and no
       ``rclk`` edge from the second ``clk_core`` edge on

Mutant 7 changes only bit 7 of the saved row of Zacc. No register can hold
more than 53, the highest rank. The fault hook flips bit 0, which turns 52
into 53 at most. Each term 2^(63-M) is therefore a multiple of 2^10, bits 9:0
of both accumulator rows stay 0, and the inverted bit adds 128 to Zacc
without a carry. The estimate unit divides by the top 24 bits of Zacc.
While E_raw is below its saturation value, Zacc is above K x 2^15 (about
2^38.5), so those 24 bits start at bit 15 or higher. For a smaller Zacc, E_raw
saturates at 2^48 - 1 in both designs, and V is 0, so the raw path is
selected. The key set with all registers at rank 53 (Zacc = 2^22) is the
extreme case, and it survives for this reason.

Mutant 11 needs ``estimate_done`` in ``WAIT_LOW``. ``estimate_done`` follows
``merge_done`` by 9 cycles, ``merge_done`` follows only a merge that
``WAIT_HIGH`` started, and the controller leaves ``MERGE`` on that same
``estimate_done``. A core reset clears the controller and the estimate unit on
the same edge, because both take the centre copy of the distributed reset.
The sign-off command's proof left the mutant undecided, because the path runs
through the partitions and the 512-word merge.

Mutants 19, 98 and 99 are on the clock gates of the sketch macros. The macro
acts at an ``rclk`` or ``wclk`` edge only when that port's enable is 1, so the
data are the same in every run, and only the macro model's clock rules can
see the extra or missing edges. Mutant 99 adds write edges without a write,
and mutant 19 takes the forced edge of a reset from the read port alone.
Mutant 98 takes the reset term from all four gates of a bank, which removes
the forced edges of both ports of each macro together. A missing edge at
which the port would do nothing looks the same as a closed gate, and no flop
is clocked by these gates, so the reset term has nothing to reset. The
sign-off rule that sets aside mutants that change only idle RAM pins fits
mutant 98, but its analysis did not finish on the slice.


Partition draw
--------------

The partition's sign-off draws its own 30 and 20 mutants and runs them in
this testbench. The mutated module replaces ``hll_partition`` in all eight
instances, so a mutant acts in every partition at once. The figures are from
the partition's sign-off run with ``--only design,bench,mutants`` of 26
December 2026. The draw is the same as in the first mutant run, which
caught 25 of 30 and 19 of 20 before the backlog swaps and the macro model
checks were added.

.. list-table:: Partition mutant results
   :header-rows: 1
   :widths: 16 28 28 28

   * - Draw
     - Caught
     - Proved equivalent
     - Bar
   * - all
     - 29 of 30 (96.7%)
     - 1 more (number 0), replaced
     - 85%
   * - control
     - 20 of 20 (100%)
     - 1 more (number 91), replaced
     - 70%

.. list-table:: Partition mutants that survived before
   :header-rows: 1
   :widths: 8 36 56

   * - Number
     - Mutant
     - Status
   * - 1
     - ``rtl/hll_partition.v:148``, the epoch bit of the bank-0 FIFO head of
       local lane 0 stuck at 0 in ``queue_old``
     - caught by ``test=hotspot``, macro model rule on updates around a clear
   * - 6
     - ``rtl/hll_sketch_memory.v:32``, bank 3, all four macro gates lose
       their reset term
     - survives, as mutant 98 of the slice's draw
   * - 9
     - ``rtl/hll_rank_encoder.v:15``, bit 1 of the constant for position 19
       inverted in the encoder of local lane 1, so rank 33 becomes 35
     - caught by ``test=estimate``, ranks 32 to 53
   * - 10
     - ``rtl/hll_merge_reader.v:68``, bit 7 of the next ``read_index``
       inverted
     - caught by the macro model's clear order rule, in the first pass of
       a run
   * - 21
     - ``rtl/hll_partition.v:148``, ``~queue_empty`` stuck at 0 in
       ``queue_old`` for the bank-0 FIFO of local lane 0
     - caught by ``test=hotspot``, as mutant 1
   * - 94
     - ``rtl/hll_sketch_memory.v:32``, bank 2, the reset term of all four
       macro gates stuck at 1, so the gates are always open
     - caught by ``test=workload``. After the reset's clear both ports of
       each macro pulse idle together, and the next access is a read

Mutants 1 and 21 let ``drained`` rise while old-epoch updates still wait in
the bank-0 FIFO of local lane 0. The rise needs a new-epoch update of local
lane 1 in P1 while that FIFO is not empty, and the backlog swaps keep local
lane 0 sending until that moment (see *Backlog swaps*). With either mutant an
old update reached macro A or B of bank 0 on the edge at which the merge read
word 0, one edge before its clear, where the specification allows no update
within 4 edges. Mutant 1 acts only after a swap into set 0 and failed in the
second backlog swap, and mutant 21 failed in the first.

Mutant 94 looks like a reset that never ends. Both ports of the two bank-2
macros pulse at every edge, so no edge is idle on one port alone, but an edge
at which both ports idle is then followed by a read or an update and not by a
clear.

Mutant 10 reads the even words of banks 0 and 1, and of banks 2 and 3, in
swapped order. All eight partitions carry it, so the eight merge streams stay
aligned, and V, Zacc and the parity count do not depend on the order of the
registers. The estimate is therefore the same, but bank 0's macro is cleared
at word 1 before word 0, which the clear order rule rejects.


Results
=======

The results are from the two sign-off runs of 26 December 2026 with the
testbench as it stands: the slice's with ``--only
design,bench,coverage,mutants`` and the partition's with ``--only
design,bench,mutants``. The whole sign-off run r08 (commit 5517132, after the
margin of ``test=reset_crossing`` was widened) drew the same mutants and caught
as many at all four levels, with lines and branches at 100% everywhere. In
the release runs (r11) every mutant had the same verdict as above, except that
slice mutant 24, which hung the bench before, was caught by a failing check. Its bench runs took 45.8 s (partition), 37.7 s (slice), 41.4 s and
39.8 s (the two ECO levels) on a machine shared with other jobs.

.. list-table:: Final results
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - design
     - pass at both levels, 14 of 14 items, 11 runs of at most 12
   * - bench
     - pass at both levels, 11 of 11 runs, clocks at 0.943 ns and 4.0 ns,
       reset applied
   * - simulation time
     - 40.7 s of wall time for all runs together in the slice's run and
       41.5 s in the partition's, over the 40 s that the sign-off command
       notes. ``test=estimate`` took 26.1 s and 27.4 s of these, at about
       7 us of simulated time per second. Other jobs loaded the machine in
       both runs. An earlier slice run of this testbench, before the rule on
       the first access after a reset edge was added, ran at about 10 us per
       second and took 29.6 s (18.6 s for ``test=estimate``). Before the
       saturation passes all runs took 22.9 s
   * - coverage
     - pass, lines 100% (666 of 666), branches 100% (317 of 317)
   * - mutants
     - slice draw: pass, 28 of 30 and 19 of 20 caught. Partition draw: pass,
       29 of 30 and 20 of 20 caught
   * - four-state RTL simulation
     - not run again since the backlog swaps and the macro model checks were
       added

Since the first mutant run, ``test=workload`` fails below 0.9375 keys per lane
and cycle, and five table cases address the bias table entries 0 to 4. They add
6 us of simulated time to ``test=estimate``.

Netlist simulations
===================

Two benches of their own run on the netlists (``make scan-shift-partition``,
``scan-shift-slice``, ``reset-sim-partition`` and ``reset-sim-slice``). The
scan bench traces every chain of the netlist, checks its length against
the stitch report and shifts walking-one, alternating and random patterns
through it with ``scan_en`` held high. The reset bench starts the netlists
from unknown values and fails on any control output that is unknown after the
reset is released. The landing checks run them on the placed partition and the
synthesized netlists, and ``make signoff`` on the routed netlists of both
levels. Both pass at both levels (run r06), and both fail on broken netlist
copies (swapped chain flops, a tied scan input, crossed partition chains, a
removed reset).

With the macro model checks added, the scan bench was run again on the
placed netlists and the reset bench on the synthesized netlists, at both
levels, and all four pass. The routed netlists were not simulated again.

The sign-off command's gate-level check runs the bench on the synthesized and
routed netlists of each level, from random starts and from all ones. It passed
22 of 22 runs at both levels in run r06, before the macro model checks and the
saturation passes, and has not been run since.

Clock crossings with synchronizer delay
=======================================

The runs above use the RTL synchronizer, which takes a change of its input at
the first destination edge after it, every time. A real synchronizer may take
it one edge later, so ``make crossing-sweep`` runs the testbench again with
the simulation model ``sim/hll_sync.v`` in place of ``rtl/hll_sync.v``. The RTL
itself is not changed.

Synchronizer model
------------------

The model has the parameter and ports of ``hll_sync``. At each destination
edge at which ``d`` has changed since the edge before and differs from the
first stage, the first stage takes the new value or keeps the old one, each
with probability 1/2. A change is therefore seen one or two edges after the
first edge that could take it, and never later. This is the one cycle of
synchronizer uncertainty that the specification designs for (section *Core
reset and core_down*). The other stages are plain flops. Every change is
treated as close to the edge, so every crossing in a run is exposed to the
extra cycle, whatever the phase.

The model reads ``+sync_seed=N`` (or ``+seed=N`` if that is missing) and mixes
it with the instance name, so each of the five synchronizers draws its own
stream and a run repeats exactly.

.. list-table:: Synchronizers in the model
   :header-rows: 1
   :widths: 34 18 30 18

   * - Instance
     - Signal
     - Direction
     - Stages
   * - ``u_pass_control.u_req_sync``
     - ``swap_req``
     - ``clk_reg`` to ``clk_core``
     - 2
   * - ``u_register_port.u_ack_sync``
     - ``swap_ack``
     - ``clk_core`` to ``clk_reg``
     - 2
   * - ``u_register_port.u_down_sync``
     - ``core_down``
     - ``clk_core`` to ``clk_reg``
     - 2
   * - ``u_register_port.u_running_sync``
     - ``pass_running``
     - ``clk_core`` to ``clk_reg``
     - 2
   * - ``u_register_port.u_toggle_sync``
     - ``pass_toggle``
     - ``clk_core`` to ``clk_reg``
     - 3

The model is not a model of metastability. No flop goes to X, and the extra
cycle is drawn for the first stage only.

Seeds and phases
----------------

Each seed N gives a run three plusargs: ``+seed=N`` for the testbench's own
streams, ``+sync_seed=N`` for the model, and ``+reg_phase_ps=P`` with
P = 2,473 x N mod 4,000. The testbench delays the first ``clk_reg`` edge by P ps
beyond its own start of 0.611 + 0.173 x (N mod 13) ns. The step of 2,473 ps is
the golden ratio of the period, so consecutive seeds spread evenly over the
whole 4 ns, with no gap above 216 ps among 30 seeds.

.. list-table:: Sweep sizes
   :header-rows: 1
   :widths: 18 42 20 20

   * - Size
     - Seeds
     - Runs
     - Time, 4 threads
   * - ``SWEEP=short``
     - two for each run, 101 and 102 for ``reset_alone``, 103 and 104 for
       ``reset_phases`` and so on up to 110
     - 10
     - 30 s
   * - ``SWEEP=long``
     - 101 to 130 for every run, delays from 0.030 to 3.814 ns
     - 150
     - 5 min

The runs are ``test=reset_alone``, ``reset_phases``, ``reset_crossing``,
``refused`` and ``swap_traffic``, the runs that reset a domain or cross a swap
and its result between the clocks. The landing checks run the short sweep and
``make signoff`` runs the long one as its check ``crossing_sweep``.

A run passes only if the simulator exits with 0 and the last ``BENCH`` line is
``BENCH PASS``. A run that crashes, ends without a ``BENCH`` line or is still
going after 600 s fails. The sweep prints one line for each run name:

.. code-block:: text

   reset_crossing  30 seeds, 13 passed, 17 failed, 30 clk_reg delays from 0.030 to 3.814 ns

and, for each failed seed, its first ``ERROR`` line, its log and the command
that repeats it alone, for example:

.. code-block:: sh

   make crossing-sweep SWEEP=long CROSSING_RUNS=reset_crossing CROSSING_SEEDS=105

Logs go to ``build/crossing/short/<run>/seed_<N>.log`` and
``build/crossing/long/<run>/seed_<N>.log``, with ``summary.txt`` beside them.
The simulator and its options are given in ``tools/README.rst``.

Results
-------

The long sweep passes, 150 of 150 runs, on commit 6ef49a5 (``make
crossing-sweep SWEEP=long`` on 3 threads, 820 s on a loaded machine):

.. code-block:: text

   reset_alone     30 seeds, 30 passed, 0 failed, 30 clk_reg delays from 0.030 to 3.814 ns
   reset_phases    30 seeds, 30 passed, 0 failed, 30 clk_reg delays from 0.030 to 3.814 ns
   reset_crossing  30 seeds, 30 passed, 0 failed, 30 clk_reg delays from 0.030 to 3.814 ns
   refused         30 seeds, 30 passed, 0 failed, 30 clk_reg delays from 0.030 to 3.814 ns
   swap_traffic    30 seeds, 30 passed, 0 failed, 30 clk_reg delays from 0.030 to 3.814 ns

The first long sweep, with the testbench before that commit, failed 17 of 30
seeds of ``test=reset_crossing``, all on one check, 41 times in all:

.. code-block:: text

   ERROR 23900.4 ns [reset_crossing]: core reset 486.0 ns after the swap, well before the pass ends: STATUS 00000030, ABORTED expected

The run first times one quiet pass by polling ``STATUS`` (the calibration),
and then required ``ABORTED`` for every core reset more than 36 ns before that
time. A poll takes four ``clk_reg`` cycles, 16 ns. When the model delayed the
calibration's toggle by one cycle, ``BUSY`` cleared just after a poll, and the
pass read as done at 528 ns instead of 512 ns. This happened in exactly the
17 failing seeds. The limit then moved from 476 ns to 492 ns, while the core
still finished the pass 481 to 483 ns after the swap. In every failing case
the core reset was asserted 1.7 to 8.7 ns after ``pass_toggle`` had flipped,
and the register side reported the pass as complete, which the *Hooking-HLL
slice interface* allows for a reset from 4 ``clk_core`` cycles before the
core writes the result record to 3 ``clk_reg`` cycles after that edge (section
*Where requests meet*). The RTL was therefore left as it is. The run now
requires ``ABORTED`` only for a reset more than 52 ns (one more poll) before
the calibrated end, and starts its core resets 56 ns before it, so that two of
its 30 core resets still require the abort.

You can see what the model adds on a faulty copy of the register port in which
the completion toggle has two synchronizer stages instead of three
(``make crossing-sweep-fault``). A core reset during a pass flips the toggle
and raises ``core_down`` on the same edge. With ideal synchronizers both arrive
on one ``clk_reg`` edge, so the toggle edge is still ignored. With the model,
``core_down`` can arrive one edge after the toggle, and the pass is reported
as complete instead of aborted.

.. list-table:: Two-stage toggle
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Ideal synchronizers
     - Synchronizer model
   * - ``test=reset_phases``, seeds 101 to 130
     - 30 pass
     - 11 fail (102, 106, 108, 110, 112, 114, 122, 123, 126 to 128)
   * - ``test=reset_crossing``, seeds 101 to 130
     - 30 pass
     - not used, because it fails without the fault
   * - ``test=reset_alone``, ``refused``, ``swap_traffic``, seeds 101 to 130
     - not run
     - 90 pass

The failing runs report ``STATUS 00000030 after a core reset during a pass``
and ``no late completion after the abort``. ``make signoff-faults`` runs this
target, which passes only if the sweep fails with a failed bench and not with a
run that could not finish.

Not covered
-----------

* Metastability itself, as said above.
* A change that is undone before the next destination edge. When a core reset
  follows the end of a pass within a cycle or two, a toggle that rose at the
  end falls again, and the model, like the RTL, never shows that pulse. A real
  synchronizer can catch a pulse that ends just before the edge.
* The reset synchronizers (``hll_reset_sync`` in both domains and the release
  of ``rst_reg_n`` and ``rst_core_n``), which stay ideal.
* The 56-bit ``record`` bus, which is sampled without a synchronizer. Its
  stability when the toggle arrives is argued in the specification (section
  *Completion*), and the sweep only makes the toggle later, never earlier.
* The runs ``workload``, ``hotspot``, ``epochs``, ``parity`` and
  ``estimate``, which cross only at their swaps.
* The netlists. The sweep runs on the RTL, and the sign-off command's bench
  still runs with ideal synchronizers at the seeds' own phases.


Merge pass timing
=================

The specification's pass must end at most 528 ``clk_core`` cycles after the
edge that sets ``merge_start``, and the design takes 527. The testbench prints
no figure for it, so ``make pass-timing`` runs the testbench unchanged inside
a small top (``tests/pass_timing/pass_timing_tb.sv``) that counts the edges
from the one that sets the top's ``merge_start`` register to the one that
flips the completion toggle, for every pass of the run ``test=estimate``. It
fails over the limit, when the testbench fails or when no pass completes.
All 259 passes take 527 cycles at 0.943 ns and at 0.870 ns (run r16).
``make pass-timing-fault`` runs it against a limit of 526 cycles and passes
only if the 527-cycle passes are reported over it.

Fast grade
==========

The fast grade has release 1.0's RTL, so its testbench, coverage and mutants
are release 1.0's. The sign-off command runs them again at 0.870 ns on the
fast levels, with their own synthesized and final netlists in the gate-level
check. The testbench takes the period from ``+period_ns`` and counts reset
lengths in cycles, so every run keeps its meaning. The times that it takes in
nanoseconds (``+corrupt_ns``, ``+macro_counts_ns``) fall at other cycles, and
the parity run fails by itself if the corruption misses the idle sketch. The
crossing sweep runs once, on the shared RTL at 0.943 ns.

Revision B
==========

B0 has release 1.0's function, and its register port differs only in the
revision straps, so the locked testbench judges it unchanged, with ``ID``
0x484C4C01. Its spare cells are constant logic with no observable output, and
the sign-off command's equivalence, structure and gate-level checks judge the
netlists that hold them.

B1's testbench is a patch in ``eco/b1``, applied with the RTL patch to copies
in ``build/b1/src``, and was written from the interface description's
section *Revisions* without reading the patched RTL. It expects ``ID``
0x484C4C02 and reads ``PASS_ERRORS`` wherever the testbench already reads the
estimate:

* after every pass, against the testbench's own count of the pass's parity
  errors, 255 when the count saturates (``test=parity``, ``test=estimate``);
* after each reset, 0 after a register-side reset (also on the first access
  after it and through RECOVER), the kept value after a core reset, and 0
  after a register-side reset during a pass, whose result is discarded;
* after writes of all ones and all zeros to 0x06, which must change nothing;
* on every ``clk_reg`` edge of a window around a completion in
  ``test=estimate``, where ``STATUS``, the estimate and ``PASS_ERRORS`` must
  all change on one edge.

Every run of the patched testbench fails on B0's RTL, at its ``ID`` check and
in ``test=parity`` and ``test=estimate`` at ``PASS_ERRORS``, which is the
expected miss. ``make b1-mutants`` makes 66 mutants of the patched register
port and straps (the new address, read padding, reset value, lost reset, load
condition, a read of the new value on its load edge, stuck bits of the
register and of the straps' value) and runs the testbench on each until a run
fails. All 66 are caught, and the script fails if any run fails without a
mutant. It builds the benches with Verilator, as the sign-off command does.

Landing checks
==============

The landing checks (``scripts/run_checks.sh``) run in four chains side by
side. Release 1.0, B0 and B1 share their RTL but for the register port's
straps and B1's patches, so each duplicate step runs once:

* the bench with mutants and coverage runs on release 1.0's slice;
* the bench alone runs on B0's slice and on B1's slice;
* the partitions run lock and design only, because their bench is the
  slice's bench with the partition as the instance of interest;
* the partition flow through global placement, with its gate, equivalence
  and floorplan checks, runs for release 1.0 and for B0, whose flow adds the
  spares before the chains are stitched;
* the early sign-off runs on every level, B1's on the synthesis of its
  patched RTL;
* the narrow slice has B0's design file and B0's synthesized netlist, so its
  bench, mutants and coverage would repeat B0's. It runs lock and design, its
  own flow through placement, which is the code that differs from B0, and its
  early sign-off on the placed layout. The cost is that its bench runs only
  in ``make signoff``, where the sign-off command runs it like any level's.

Coverage and mutants of the fast levels, the partition coverage, B1's
mutants, the narrow slice's bench, and every check after placement run only
in ``make signoff``, which rebuilds and judges all eight levels.

Not verified yet
================

* Clock crossings: metastability itself, the reset synchronizers, and the
  runs ``workload``, ``hotspot``, ``epochs``, ``parity`` and ``estimate`` are
  not swept with synchronizer delay (see *Clock crossings with synchronizer
  delay*).
* ``hash_data`` while ``hash_valid`` is 0, which the interface leaves
  undefined.
* The partition on its own. It is verified only as ``u_partition_0`` inside
  the slice, with the slice's stimulus.
* The routed netlists were not simulated with the new macro model checks
  outside the sign-off command's gate-level check, which passed on the
  synthesized and final netlists of both levels (sign-off runs with ``--only
  gatesim`` on 26 December 2026, 360 s for the partition and 330 s for the
  slice).
