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
the two clocks. A run starts with both resets asserted together, as at
power-on, releases the core reset first and then the register-side reset,
waits for ``key_ready``, checks ``ID`` and waits until ``STATUS`` reads 0.
A watchdog fails the run after 150 us of simulated time (``+watchdog_ns``
changes it).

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
     - the same on all lanes and for all keys, at most 9 cycles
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
rewrites its parity.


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
   * - ``test=workload``
     - all lanes offer a uniform random key in each cycle. Over a window of
       2,000 cycles, which holds a swap under traffic and its pass, the slice
       must accept at least 0.9375 keys per lane and cycle. The epoch filled
       in the window is then merged, and all lanes must show the same latency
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
   * - ``test=estimate``
     - 9 key sets and 75 register-by-register sketches from the reference model
       (see *Reference model*), each through the slice and one pass, then the
       rank windows and the shared registers (see *Rank and merge order
       checks*)
     - 88
     - 92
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
falling ``clk_reg`` edge, so every fresh key is in the old epoch. Local lane 1
then offers only its pool at full rate, and its new-epoch updates share the
bank with the backlog while it drains. Both pools are sent again after the
window. A pass that starts before the backlog is written loses fresh keys,
which changes V. The two epochs after the backlog swaps are merged as well,
because an update written after its word was cleared shows only there.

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
parity errors and the time for which ``BUSY`` was set, and ends with the
number of passes and keys it checked. The sign-off command collects these
figures:

.. list-table:: Figures
   :header-rows: 1
   :widths: 26 18 56

   * - Figure
     - Value
     - Meaning
   * - ``latency_cycles``
     - 8
     - largest key-to-hash latency seen, in ``clk_core`` cycles (all runs)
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
     - Before the five added table cases
     - Final run
     - Bar
   * - lines
     - 99.55% (663 of 666)
     - 100% (666 of 666)
     - 90%
   * - branches
     - 98.42% (312 of 317)
     - 99.37% (315 of 317)
     - 90%

The lines that were missed before were entries 1 to 3 of the bias table
(``rtl/hll_bias_rom.v``). E_raw cannot fall below 2,953 (all registers zero),
so these entries are reached only through bits 14:9 of an E_raw above 32,767,
whose bias is not used. Five table cases now address entries 0 to 4 in this
way.

Two branches cannot be reached in this testbench:

* the saturation of a pass's error count at 255 (``rtl/hll_merge_unit.v``,
  line 198)
* the saturation of ``PARITY_COUNT`` at 65,535 (``rtl/hll_register_port.v``,
  line 196)

Parity errors come only from the macro model's fault hook. It fires once in a
run and breaks 32 fields in each set, so a run can see at most 64 bad fields,
and at most 32 in one pass. The design does not read a word on the edge that
writes it, so the model's random read data does not appear either.


Mutants
=======

The sign-off command draws 30 mutants over all modules and 20 more in control
logic, and requires a share of each to be caught by some run. A mutant is
repeated alone with the ``.cmd`` file beside its log in ``mutants/runs/``.

.. list-table:: Mutant results
   :header-rows: 1
   :widths: 16 26 26 32

   * - Draw
     - Caught
     - Proved equivalent
     - Bar
   * - all
     - 26 of 30 (86.7%)
     - 1 more, replaced
     - 85%
   * - control
     - 18 of 20 (90%)
     - none
     - 70%

The first run and a second run with the final checks gave the same verdict
for each of the 50 mutants.

Six mutants survived. Each was worked through against the behaviour at the
ports, and none of them can change a port value in any input sequence that
this testbench can apply. No run was changed for them.

.. list-table:: Survivors
   :header-rows: 1
   :widths: 8 36 56

   * - Number
     - Mutant
     - Why no run can show it
   * - 1
     - ``rtl/hll_register_port.v:99``, bit 14 of ``parity_count`` stuck at 0
       where the next count is formed
     - It matters only once ``PARITY_COUNT`` has reached 16,384. A run sees at
       most 64 parity errors (see *Coverage*), and a fault in each pass would
       still need 65 passes of 255 errors
   * - 7
     - ``rtl/hll_merge_unit.v:189``, bit 7 of ``sum_save`` inverted at each
       clocked edge outside ``clear``
     - Zacc gains 0 or 128 with no carry, and the divisor does not see it
       (below)
   * - 11
     - ``rtl/hll_pass_control.v:93``, the ``MERGE`` decode that flips
       ``pass_toggle`` also matches ``WAIT_LOW``
     - The toggle would flip only if ``estimate_done`` pulsed while the
       controller waits for the drain, which cannot happen (below)
   * - 19
     - ``rtl/hll_clock_gate.v:15``, partition 0, bank 2, read gate of
       macro A loses its reset term
     - The gate's enable is the macro's ``ren_in`` (below)
   * - 98
     - ``rtl/hll_sketch_memory.v:32``, partition 7, bank 3, all four macro
       gates lose their reset term
     - As for mutant 19, on the read and the write gates
   * - 99
     - ``rtl/hll_clock_gate.v:15``, partition 2, bank 1, write gate of macro
       A always open
     - The gate's enable is the macro's ``wen_in`` (below)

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
The sign-off command's proof left the mutant undecided, because the path runs through the
partitions and the 512-word merge.

Mutants 19, 98 and 99 are on the clock gates of the sketch macros. The enable
of each gate is the same net as the ``ren_in`` or ``wen_in`` of its port. The
macro acts at an ``rclk`` or ``wclk`` edge only when that pin is 1, and then
the gate is open whatever its reset term. Losing the reset term removes, and an
always-open gate adds, only edges at which the port does nothing. No flop is
clocked by these gates, so the reset term has nothing to reset. The sign-off
rule that sets aside mutants that change only idle RAM pins fits all three,
but its analysis did not finish on the slice.


Partition draw
--------------

The partition's sign-off draws its own 30 and 20 mutants and runs them in
this testbench. The mutated module replaces ``hll_partition`` in all eight
instances, so a mutant acts in every partition at once.

.. list-table:: Partition mutant results
   :header-rows: 1
   :widths: 16 28 28 28

   * - Draw
     - First run
     - With the added checks
     - Bar
   * - all
     - 25 of 30 (83.3%)
     - 26 of 30 (86.7%)
     - 85%
   * - control
     - 19 of 20 (95%)
     - 19 of 20
     - 70%

The figures with the added checks come from repeating the five survivors
alone in a rebuild of the mutant bench with the current testbench (runs
``test=hotspot`` and ``test=estimate``). The whole draw has not been run
again.

.. list-table:: Partition survivors
   :header-rows: 1
   :widths: 8 36 56

   * - Number
     - Mutant
     - Status
   * - 1
     - ``rtl/hll_partition.v:148``, the epoch bit of the bank-0 FIFO head of
       local lane 0 stuck at 0 in ``queue_old``
     - survives. Old-epoch updates in that FIFO are missed after a swap into
       set 0 (below)
   * - 6, 94
     - ``rtl/hll_sketch_memory.v:32``, the reset term of a macro clock gate
     - survive, as mutants 19 and 98 of the slice's draw
   * - 9
     - ``rtl/hll_rank_encoder.v:15``, bit 1 of the constant for position 19
       inverted in the encoder of local lane 1, so rank 33 becomes 35
     - caught by ``test=estimate``, ranks 32 to 53
   * - 10
     - ``rtl/hll_merge_reader.v:68``, bit 7 of the next ``read_index``
       inverted
     - survives, and no port sequence can show it (below)
   * - 21
     - ``rtl/hll_partition.v:148``, ``~queue_empty`` stuck at 0 in
       ``queue_old`` for the bank-0 FIFO of local lane 0
     - survives (below)

Mutants 1 and 21 let ``drained`` rise while old-epoch updates still wait in
the bank-0 FIFO of local lane 0. The P1 stage still holds ``drained`` low
while it carries an old-epoch update, so the rise needs a new-epoch update of
local lane 1 in P1 while that FIFO is not empty. New-epoch keys of local lane
1 are taken only while ``key_ready`` is high, which limits the old backlog of
local lane 0 at that point to about three entries. The merge reads word 0 of
bank 0 four edges after ``drained`` rises, and these entries are written in
time, so the backlog swaps pass with both mutants. Passes with mutant 21
ended up to one ``STATUS`` poll earlier, so ``drained`` did rise early.

Mutant 10 reads the even words of banks 0 and 1, and of banks 2 and 3, in
swapped order. All eight partitions carry it, so the eight merge streams stay
aligned with each other, and every word is still read and cleared once. V,
Zacc and the parity count do not depend on the order of the registers, so
the estimate is the same. The shared-register pass would show it in one
partition alone.


Results
=======

The final run used the testbench and case files as they stand.

.. list-table:: Final results
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - design
     - pass, 14 of 14 items, 11 runs of at most 12
   * - bench
     - pass, 11 of 11 runs, clocks at 0.943 ns and 4.0 ns, reset applied
   * - simulation time
     - 24.3 s of wall time for all runs together (21.2 s before the backlog
       swaps, rank windows and shared registers), against 40 s
   * - coverage
     - pass, lines 100%, branches 99.37%
   * - mutants
     - slice draw, run before the added checks: pass, 26 of 30 and 18 of 20
       caught. Partition draw: see *Partition draw*
   * - four-state RTL simulation
     - all 11 runs pass, with no unknown value on the checked outputs (before
       the added checks)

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

The sign-off command's gate-level check runs the bench on the synthesized and
routed netlists of each level, from random starts and from all ones. It passed
22 of 22 runs at both levels in run r06.

Not verified yet
================

* Clock crossings with delays. All runs are zero-delay, and the two seeds give
  two phases of ``clk_reg`` against ``clk_core``. Synchronizer uncertainty is
  not modelled, so the windows in which either outcome is allowed are
  checked only at the phases that the runs happen to hit.
* ``hash_data`` while ``hash_valid`` is 0, which the interface leaves
  undefined.
* The partition on its own. It is verified only as ``u_partition_0`` inside
  the slice, with the slice's stimulus.
