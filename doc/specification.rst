===============================
Hooking-HLL slice specification
===============================

The Hooking-HLL slice counts distinct 64-bit keys with a HyperLogLog sketch of
m = 4,096 six-bit registers, and passes the 64-bit hash of every key east to the
hash-partition stage. It is built in ASAP7 for a 1.06 GHz core clock as the top
level ``hll_slice``, which holds eight instances of one hardened partition,
``hll_partition``. Each partition serves two key lanes and holds its share of the
sketch in eight SRAM macros. The top deals the lanes out, gathers the hashes,
runs the merge pass that turns the eight partial sketches into an estimate, and
owns the register port through which you swap sketches and read the result.

The ports, the register map and the sequences that software and a testbench see
are specified in the document *Hooking-HLL slice interface*. This document is the
plan behind them.

.. list-table:: Levels
   :header-rows: 1
   :widths: 18 56 26

   * - Level
     - Contents
     - Planned cells
   * - ``hll_partition``
     - two key lanes with their mixers, the lane FIFOs, four bank pipelines,
       eight ``fakeregfile_128x64`` macros and the merge reader
     - 22,000
   * - ``hll_slice``
     - ingress and egress strips, pass controller, merge and estimate units,
       register port, eight partitions
     - 17,000 of its own

.. list-table:: Sizes
   :header-rows: 1
   :widths: 40 60

   * - Name
     - Value
   * - ``LANES_PER_PARTITION``
     - 2 (legal 1 to 3), set once in ``rtl/hll_config.vh``
   * - ``PARTITIONS``
     - 8
   * - Lanes of the slice
     - ``PARTITIONS * LANES_PER_PARTITION`` = 16
   * - Lane ``i``
     - partition ``i / LANES_PER_PARTITION``, local lane ``i % LANES_PER_PARTITION``
   * - Registers
     - 4,096 of 6 bits
   * - Banks per partition
     - 4, each with macro ``A[b]`` (set 0) and ``B[b]`` (set 1)
   * - Lane FIFO depth, reserve
     - 16 entries, 11 entries

The lane count is the parameter that moves size most. It is fixed at the value
whose placed cell count for the slice comes nearest the required 193,000. The
placed count is the first synthesis of each level plus the taps, port buffers,
repeaters and hold buffers of its first placement, which add about 9,000 cells at
the top and 2,700 in each partition. Both counts stand in the run table.


Key path
========

A key is accepted on the ``clk_core`` edge at which its lane's ``key_valid`` and
``key_ready`` are both high. Every stage below is a ``clk_core`` register, and
``t`` is the acceptance edge.

.. list-table:: Key path stages
   :header-rows: 1
   :widths: 10 24 50 16

   * - Stage
     - Location
     - Content
     - Loaded at
   * - S0
     - top, west strip
     - ``key_valid``, ``key_data``, swap marker (one bit per partition, all equal)
     - t
   * - S1
     - partition, west edge
     - ``key_valid``, ``key_data``, ``epoch_swap``
     - t+1
   * - S2
     - partition
     - round 1: xorshift, then carry-save tree, registered as sum and carry rows
     - t+2
   * - S3
     - partition
     - round 1 carry-propagate add, registered product
     - t+3
   * - S4
     - partition
     - round 2: xorshift, then carry-save tree
     - t+4
   * - S5
     - partition
     - round 2 carry-propagate add
     - t+5
   * - S6
     - partition, east edge
     - final xorshift, ``hash_valid`` and ``hash_data`` (partition outputs)
     - t+6
   * - S7
     - top, east strip
     - egress register, drives the ``hash_valid`` and ``hash_data`` ports
     - t+7
   * - U1
     - partition
     - sketch update ``{bank, word, field, rank, epoch}`` formed from S6
     - t+7
   * - FIFO
     - partition
     - entry written into the lane FIFO of the update's bank
     - t+8

The downstream stage samples the hash at edge t+8, the same for every lane. The
data registers load on every edge and carry no reset, and only the valid bits are
reset. ``hash_data`` is therefore undefined while ``hash_valid`` is low.

S0 to S1 and S6 to S7 are each one full cycle of repeated wire across up to three
partitions. You cannot add a stage to the far columns only, because every lane
must have the same latency.

Hash function
-------------

The mixer is the MurmurHash3 64-bit finalizer (fmix64), with every operation
modulo 2^64::

    h = k ^ (k >> 33)
    h = h * 0xff51afd7ed558ccd        round 1
    h = h ^ (h >> 33)
    h = h * 0xc4ceb9fe1a85ec53        round 2
    h = h ^ (h >> 33)                 final xorshift

Each constant is recoded into canonical signed digits. Both have 22 non-zero
digits below bit 64 (a digit at bit 64 falls outside the result), so each
multiply is the carry-save sum of 22 rows. A digit +1 at position s adds the
operand shifted left by s, and a digit -1 adds the inverted shifted operand and
2^s to a constant correction row. Every row is truncated to 64 bits. The tree is
built from the kit's ``FAx1_ASAP7_75t_L`` and ``HAxp5_ASAP7_75t_L`` cells behind
the wrappers ``hll_full_adder`` and ``hll_half_adder``, which are the densest
compressors in the kit and keep the mixers off the small XOR cells that the kit
update bans. Both cells have inverted outputs (``SN``, ``CON``). A full adder is
self-dual, so the tree tracks the polarity of each level instead of inserting
inverters, and only the final two rows are corrected before the carry-propagate
add of the next stage.

Index and rank
--------------

The register index is ``j = h[63:52]``. It selects the bank ``j[11:10]``, the
word ``j[9:3]`` and the field ``j[2:0]``. The rank is one plus the number of
leading zeros of ``h[51:0]``, so it runs from 1 to 53 (53 when ``h[51:0]`` is
zero). U1 computes it with a 52-bit leading-zero count.


Sketch update path
==================

Memory word
-----------

Bank ``b`` of a partition holds macros ``A[b]`` and ``B[b]``, both
``fakeregfile_128x64`` (128 words of 64 bits, one read port on ``rclk`` and one
write port on ``wclk``). The read address is sampled at the rising ``rclk`` edge
with ``ren_in`` high, and ``rdata_out`` is valid 218 ps later and held until the
next read. The write takes place at the rising ``wclk`` edge with ``wen_in`` high,
on the bits whose ``wmask_in`` is 1. A read of a word that is written on the same
edge returns undefined data.

.. list-table:: Word format
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Content
   * - ``7f+5 : 7f``
     - register value of field f (f = 0 to 7)
   * - ``7f+6``
     - even parity of field f, the XOR of its six value bits
   * - ``63:56``
     - written 0

The project's simulation model of the macro (``sim/fakeregfile_128x64.v``) has
exactly the pins of the LEF and is not synthesized. It returns random data
(``{$urandom, $urandom}``) for a read of a word written on the same edge, so a
missing forward shows in two-state simulation. For the parity test it reads the
plusarg ``+corrupt_ns=T``. At simulation time T (in ns) every macro instance
inverts bit 0 of word 5, the least significant value bit of field 0, and leaves
its parity bit as it was. From the time given by ``+corrupt_parity_ns`` every
read returns its word with the parity bits of all eight fields inverted. The
model also checks its pins against this specification: a clock edge with its
port's enable low is allowed only when both ports pulse (the reset holds both
gates open), no update may be written while the merge sweeps the macro, and
the merge clears its words in order. *Hooking-HLL slice verification*,
section *Macro model checks*, gives the rules in full.

Lane FIFOs and ready
--------------------

In U1 each lane forms its update ``{bank, word, field, rank, epoch}``. At the
next edge it is written into one of the lane's four FIFOs, the one of its bank,
so that a busy bank never holds up a lane's updates to the other banks. There
are ``LANES_PER_PARTITION`` x 4 FIFOs per partition, each 16 entries of 17 bits
(``word[6:0]``, ``field[2:0]``, ``rank[5:0]``, ``epoch``).

The partition's ready register holds one value for all its lanes. At each edge it
loads 1 when every FIFO of the partition holds at most 5 entries, that is has at
least RESERVE = 11 free entries, as counted after the previous edge. The top
registers this value again in the west strip, ANDed with ``init_done`` of all
partitions and with the state of its reset, and drives ``key_ready``.

The reserve is the number of keys that can still arrive after a FIFO's count is
taken. Counted edge by edge, with e the edge after which the count is taken and
the count at most 5:

.. list-table:: Ready round trip
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Event
   * - e
     - the FIFO holds at most 5 entries after this edge
   * - e+1
     - the partition's ready register loads 1 from that count
   * - e+2
     - the top's ready register loads 1, so ``key_ready`` is high in the
       following cycle
   * - e+3
     - the last key admitted on the strength of the count after e is accepted
   * - e+1 to e+11
     - FIFO writes of the keys accepted at e-7 to e+3 (write at t+8)

When the count after e is above 5, the partition's ready register loads 0 at
e+1, the top's at e+2, and the lane accepts no key from e+3 on.

Eleven keys per lane, accepted at e-7 to e+3, can no longer be stopped once the
count after edge e is taken, and all eleven may target one FIFO, because a FIFO
is fed by one lane only. Hence RESERVE = 11. A FIFO that held 5 entries after
edge e therefore never holds more than 16, even if its arbiter serves it not
once in that time, and no accepted key is ever dropped, whatever the key
pattern.

The depth of 16 leaves 5 entries of burst room below the reserve, so
``key_ready`` stays high while every FIFO holds 5 entries or fewer. On uniform
keys each bank receives 0.5 updates per cycle (0.25 from each lane) and serves 1,
so its FIFOs rarely hold more than a few entries.

Bank pipeline
-------------

Each bank has a round-robin arbiter that takes at most one update per cycle from
its ``LANES_PER_PARTITION`` FIFOs. Priority rotates past the lane served last.
The bank then does one read-max-write per cycle. For an update that wins
arbitration in cycle c:

.. list-table:: Read-max-write, one update
   :header-rows: 1
   :widths: 18 82

   * - Cycle or edge
     - Action
   * - cycle c
     - the arbiter drives ``raddr_in`` (word) and ``ren_in`` of the macro that the
       update's epoch selects (epoch 0 ``A[b]``, epoch 1 ``B[b]``)
   * - edge c+1
     - the macro samples the read, and register P1 loads
       ``{valid, sel, word, field, rank}``
   * - cycle c+1
     - ``rdata_out`` of macro ``P1.sel`` passes field select, the forwarding
       multiplexer, the 6-bit maximum with ``P1.rank`` and parity generation
   * - edge c+2
     - the write port of macro ``P1.sel`` writes ``waddr_in = P1.word`` with
       ``wmask_in`` set on the 7 bits of field ``P1.field`` only. The forwarding
       register loads ``fwd_valid = P1.valid``, ``fwd_sel``, ``fwd_word`` and
       ``fwd_data[55:0]``, all eight fields of the word as they stand after
       this write

The field is written even when the maximum equals the stored value. The loop
from the registered read data to the write port is the bank's critical path and
must close in one cycle at SS, because it sets the throughput. It sits in the
8 um channel between ``A[b]`` and ``B[b]``.

The next update may read the same word on the edge at which this one writes it,
and the macro returns undefined data for that read. Forwarding covers exactly
this case. In cycle c+2, when P1 holds the next update and ``fwd_valid`` is 1,
``P1.sel`` equals ``fwd_sel`` and ``P1.word`` equals ``fwd_word``, the bank uses
``fwd_data`` in place of ``rdata_out``, whichever field the update targets. The
comparison includes the macro select, because the same address in ``A[b]`` and
``B[b]`` is a different word. A read sampled one edge or more after a write
returns the written data from the macro, so only the last write needs a forward.

``fwd_valid`` is set only by a write at that edge and is 0 one cycle later
unless another write follows. A stored word therefore never outlives the edge
of its write, whatever clears, swaps or resets come later. An update accepted at
edge t is written into the sketch at edge t+10 at the earliest.


Swap and merge pass
===================

Epochs
------

After reset set 0 (the ``A`` macros) fills. Each swap flips the filling set in
every partition. The swap marker travels with the keys, one bit per partition in
S0 and S1 and one bit with the lanes' stage word from S1 to S6. Keys that travel
in the same stage word as the marker belong to the new epoch. When the marker
moves from S6 to U1, the partition's epoch flips, and the updates formed in U1 at
that edge carry the new epoch (``epoch_for_word = epoch ^ marker``,
``epoch <= epoch ^ marker``).

Drain
-----

``drained`` is a registered partition output that belongs to one swap. It is 1
after reset. It is cleared at the edge at which S1 captures ``epoch_swap = 1``,
and it is set once the marker has left U1 and no old-epoch update is left in U1,
in any FIFO, in the arbiter and P1 stage or in the write stage. Updates of the
new epoch are ignored, so continuous new-epoch traffic never holds ``drained``
low.

Pass controller
---------------

The pass controller in the top runs on ``clk_core``:

1. A swap request that the core accepts (see *Clock-domain crossings*) sets the
   marker into S0 at the next edge, with or without keys. Key acceptance is not
   stalled.
2. The controller waits until every partition's ``drained`` is low, and then
   until every one is high.
3. It issues ``merge_start``, a one-cycle pulse, through registers of equal depth
   to all eight partitions and to the merge unit.

The table counts ``clk_core`` edges from the ``SWAP`` access. Edge 1 is the
first ``clk_core`` edge after the ``clk_reg`` edge that performs the access.
The request synchronizer may take one edge more, which moves every later edge
by one. D is the number of cycles after edge 10 until the last old-epoch
update of the slowest bank enters its register P1 (see *Bank pipeline*), and 0
when no old-epoch update is left in a lane FIFO after edge 10.

.. list-table:: From the ``SWAP`` access to ``merge_start``
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Event
   * - 1 and 2
     - the two stages of the request synchronizer take the request
   * - 3
     - the marker enters S0 with the keys accepted at this edge, which are the
       first of the new epoch. The controller leaves idle, and
       ``pass_running`` and the acknowledge rise
   * - 4
     - S1 captures the marker, and every partition clears ``drained``
   * - 10
     - the marker moves from S6 to U1 and the filling set flips. The update of
       the last old-epoch key, accepted at edge 2, enters its lane FIFO
   * - 11
     - the marker leaves U1
   * - 11 + D
     - the last old-epoch update, if there is one, is written
   * - 12 + D
     - every partition sets ``drained``
   * - 13 + D
     - the controller registers that all eight ``drained`` bits are 1
   * - 14 + D
     - ``merge_start`` is set, which is edge S of *Pass timing*

A lane FIFO holds at most 16 entries, and a bank takes one update per cycle
from its two FIFOs in round-robin order. A FIFO that is not empty is therefore
served at least every second cycle, whatever the other FIFO holds, and D is at
most 2 x 16 = 32. With the synchronizer's extra edge, ``merge_start`` is set at
most 15 ``clk_core`` edges after the access when D is 0, as when the lanes are
idle around the swap, and at most 47 edges whatever the traffic.

The merge and estimate then take at most 528 cycles, and the result crosses to
``clk_reg`` through the three-stage toggle synchronizer. ``BUSY`` clears at
the fourth ``clk_reg`` edge after the record is written, or the fifth. It
therefore clears at most 575 ``clk_core`` cycles and 5 ``clk_reg`` cycles after
the access, which is 562 ns with ``clk_core`` at 0.943 ns and 520 ns at
0.870 ns.

Merge reader
------------

At ``merge_start`` each partition latches ``old_set``, the set that is not
filling, and reads its 512 words one per cycle, bank 0 to 3 and word 0 to 127.
Each word is cleared on the edge after its read, through the write port of the
same macro, from the registered read address (``wen_in`` high, ``wmask_in`` all
ones, ``wdata_in`` 0). The clear is one edge late because a read and a write of
one word on the same edge give undefined data, and the next read on that edge is
of the next word. A cleared word has all fields 0 with correct parity. The
reader presents the words in order on ``merge_valid`` and ``merge_data[55:0]``,
registered, with a latency from ``merge_start`` that is the same in every
partition, so all eight streams are aligned.

The old set is idle while it is read. Its last old-epoch update was written
before ``drained`` rose, and new-epoch updates go to the other macro of each bank.
The next swap cannot start before the pass ends, so the old set is fully cleared
before it fills again.

Merge unit
----------

Each cycle the merge unit in the top receives eight words, one per partition. It
checks the parity of all 64 fields, and every bad field adds one to the pass's
error count. It takes the maximum over the eight partitions of each field, which
gives eight register values M per cycle and 4,096 in the pass, and accumulates
two sums:

.. list-table:: Merge accumulators
   :header-rows: 1
   :widths: 14 12 74

   * - Name
     - Bits
     - Content
   * - V
     - 13
     - number of registers with M = 0 (0 to 4,096)
   * - Zacc
     - 76
     - sum of 2^(63-M), exact. Zacc / 2^63 is the harmonic sum Z of 2^-M
   * - errors
     - 8
     - parity errors of the pass, saturating at 255

A field with a parity error is merged with its stored 6-bit value as read, so M
runs from 0 to 63.


Estimate
========

The estimate arithmetic is integer and bit-exact between the reference model
and the RTL. The constants are:

.. list-table:: Estimate constants
   :header-rows: 1
   :widths: 14 24 62

   * - Name
     - Value
     - Definition
   * - K
     - 12,098,219
     - round(alpha_m * m^2), alpha_m = 0.7213 / (1 + 1.079 / m), m = 4,096
   * - LN2
     - 726,817
     - round(ln 2 * 2^20)
   * - LNT[k]
     - k = 0 to 64
     - round(ln(1 + k/64) * 2^20), LNT[0] = 0, LNT[64] = LN2
   * - BIAS[i]
     - i = 0 to 63
     - signed 16-bit bias correction, generated
   * - LC limit
     - 7,000
     - linear counting threshold

Raw estimate
------------

The raw estimate is alpha_m * m^2 / Z = K * 2^63 / Zacc. Every register value is
at most 63, so Zacc is at least 2^12. The unit normalizes Zacc to a 24-bit
mantissa, divides, and scales back:

1. n is the bit length of Zacc (13 to 76).
2. zm = Zacc >> (n-24) when n >= 24, otherwise Zacc << (24-n). zm has 24 bits
   with its top bit set.
3. q = floor(K * 2^24 / zm), 25 bits.
4. E_raw = q << (63-n) when n <= 63, otherwise q >> (n-63), saturated at
   2^48 - 1.

Linear counting
---------------

When V > 0 the unit also forms LC = m * ln(m / V) in fixed point, with ln
approximated from a 65-entry table and linear interpolation:

1. e = floor(log2 V), 0 to 12.
2. f = (V << (12-e)) - 4096, 0 to 4,095, so that V = 2^e * (1 + f/4096).
3. i = f >> 6 and r = f & 63.
4. ln1pf = LNT[i] + floor((LNT[i+1] - LNT[i]) * r / 64).
5. L = 12 * LN2 - (e * LN2 + ln1pf), in units of 2^-20. L is never negative
   for V from 1 to 4,096 and is at most 8,721,804 (24 bits).
6. LC = (L + 128) >> 8, which is round(4096 * L / 2^20), at most 34,070.

Selection
---------

The 48-bit unsigned estimate E is:

1. LC, when V > 0 and LC <= 7,000.
2. Otherwise, when E_raw < 32,768, max(E_raw - BIAS[E_raw >> 9], 0).
3. Otherwise E_raw.

The limit of 7,000 is well above the 3,100 that is usual for 4,096 registers,
because each bias entry covers 512 values of E_raw and the bias falls steeply
between E_raw of 3,000 and 5,000 (from 2,590 to 1,538). With the limit at 3,100
the corrected estimate jumps by up to about 420 at a bin edge, and the model
showed an RMS error of 3.4% at 3,750 keys. Linear counting is as accurate as
the raw estimate up to about 10,000 keys, so it is used up to 7,000.

Estimate error
--------------

``model/error_report.py`` hashes distinct keys with fmix64, builds the merged
sketch and forms the estimate with the arithmetic above. Each key stream is a
run of consecutive keys from its own random 64-bit start. The table gives the
figures of 1,024 streams (run r23), so the standard error of each row's mean
is about 1.62 / 32 = 0.05%. The standard error of one estimate for 4,096
registers is 1.04 / 64 = 1.62%.

.. list-table:: Estimate error of the reference model
   :header-rows: 1

   * - Distinct keys
     - Path
     - Mean error
     - Standard error of the mean
     - RMS error
   * - 10
     - linear
     - -0.11%
     - 0.03%
     - 1.04%
   * - 1,000
     - linear
     - +0.04%
     - 0.04%
     - 1.11%
   * - 4,500
     - linear
     - +0.03%
     - 0.04%
     - 1.35%
   * - 10,000
     - bias
     - -0.08%
     - 0.04%
     - 1.38%
   * - 100,000
     - raw
     - -0.07%
     - 0.05%
     - 1.55%
   * - 1,000,000
     - raw
     - -0.01%
     - 0.05%
     - 1.62%
   * - 10,000,000
     - raw
     - +0.01%
     - 0.05%
     - 1.62%
   * - 100,000,000
     - raw
     - +0.03%
     - 0.05%
     - 1.67%

The earlier table, over 32 streams, gave +0.95% at 100,000,000 keys, 3.3
standard errors from zero. Run r23 found no fault behind it: the integer
arithmetic is within 1e-7 of the exact estimate at that range, ideal sketches
give no bias there, and 1,024 streams of the old construction give
+0.06 +/- 0.05%. The first 32 streams were the largest of 32 such groups.
The -0.11% at 10 keys is the rounding of linear counting's integer result.

No keys give an estimate of exactly 0.

Bias table
----------

The bias table is generated by ``model/gen_bias_table.py``, which is committed
with its two outputs: ``rtl/hll_bias_rom.v``, a combinational case ROM whose
header says that it is generated and by which script, and
``model/bias_table.hex`` for the reference model and the testbench. You must not
edit either output by hand.

The script simulates sketches that grow one key at a time, with a fixed seed. For
each key it draws the register index uniformly and the rank from its exact
distribution, P(rank <= r) = 1 - 2^-r for r from 1 to 52 and rank 53 for the
remaining 2^-52. At every cardinality n it computes E_raw with the integer
arithmetic above. BIAS[i] is the rounded mean of E_raw - n over all samples with
E_raw >> 9 = i, and 0 for a bin without samples.

Pass timing
-----------

The estimate must be valid, with the result record written and the completion
toggle flipped, at most 528 ``clk_core`` cycles after the edge S at which the
top's ``merge_start`` register is set. The design takes 527:

.. list-table:: Merge and estimate pipeline
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Event
   * - S
     - the top's ``merge_start`` register is set, one copy per partition
   * - S+1
     - every partition samples ``merge_start`` and latches ``old_set``
   * - S+2+w
     - the old set samples the read of word w (w = 0 to 511, bank ``w[8:7]``,
       address ``w[6:0]``)
   * - S+3+w
     - word w is cleared, and ``merge_valid`` and ``merge_data`` present it
   * - S+4+w
     - merge unit, first level: parity check and maximum of partition pairs
   * - S+5+w
     - maximum over all eight partitions, error count of the word
   * - S+6+w
     - accumulation into V, Zacc (kept as a carry-save pair) and the error count
   * - S+517
     - the last word is accumulated and the merge is done
   * - S+518 to S+526
     - estimate unit, 9 stages: Zacc resolved, normalization, division, linear
       counting and selection
   * - S+527
     - result record written, completion toggle flipped, ``pass_running`` falls


Clocking
========

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 16 26 20 22

   * - Clock
     - Port
     - Mode ``func``
     - Mode ``shift``
     - Levels
   * - ``clk_core``
     - ``clk_core``
     - 0.943 ns (1.06 GHz)
     - 10 ns (100 MHz)
     - partition and top
   * - ``clk_reg``
     - ``clk_reg``
     - exactly 4.0 ns (250 MHz), asynchronous to ``clk_core``
     - 10 ns (100 MHz)
     - top only

Both modes use the same clock ports. In ``shift`` mode ``scan_en`` is 1 and both
resets are held inactive by case analysis. Uncertainty is 28 ps for setup and
8 ps for hold in both modes, with 5% OCV on cells and nets and 10% on the macro,
whose Liberty view is typical only. Setup is signed off at SS (0.63 V, 100 C) and
hold at SS and FF. Figures that rest on the typical-only macro view are marked
as estimates in the run records.

``clk_core`` enters at the middle of the north edge, runs down the centre column
channel and along the centre channel to the clock pin of each partition and to
the two strips. The partition's insertion delay, from its clock pin to its
registers at SS and at FF, is a stated budget of the partition. The top's tree
takes it as the sink delay of each partition clock pin, so that the strip
registers are balanced with the partitions' registers and not with their pins.
Hold across the hierarchy on S0 to S1 and S6 to S7 is checked by the flat timing
run at FF. ``clk_reg`` drives only the register port in the north end of the
centre column channel.

.. list-table:: Clock tree budgets
   :header-rows: 1
   :widths: 52 16 32

   * - Figure, at SS and at FF
     - Limit
     - Reason
   * - partition flop insertion delay, mean, against the sink delay that the
       top's tree was built with
     - 2 ps
     - the top is balanced to the routed partition, not to an older one
   * - skew at the partition's flops
     - 40 ps
     - about 4% of the period, which a late capture flop of the bank loop
       would otherwise take from its one cycle
   * - skew of ``clk_core`` at every flop of the slice, partitions included
     - 60 ps
     - the partition's 40 ps plus 20 ps for the top's balance to the
       partition clock pins
   * - mean arrival at the top's flops minus mean arrival at the partitions'
       flops
     - 30 ps either way
     - S0 to S1 and S6 to S7 paths cross the hierarchy in one cycle
   * - skew of ``clk_reg`` at the register port's flops
     - 40 ps
     - one small tree in the north end of the centre column channel

The insertion delay itself is not limited. It follows from the partition's
tree (about 131 ps at SS and 82 ps at FF in run r02), and the top's tree takes
whatever the routed partition gives.

Clock gates
-----------

Every clock gate is an ``ICGx1_ASAP7_75t_L`` behind the wrapper
``hll_clock_gate``, with ``ENA`` = enable OR reset, ``SE`` = ``scan_en``. Gates
sit on:

* each bank pipeline (4 per partition)
* the read clock and the write clock of each macro (16 per partition)
* the merge reader of each partition
* the merge unit and the estimate unit in the top

The reset term is the distributed synchronous reset of the gate's domain. It
forces the gate open while the reset is asserted, so the flops behind it see the
reset.


Resets
======

``rst_core_n`` and ``rst_reg_n`` are asynchronous and active low. Each goes
through a two-flop reset synchronizer in its own domain (wrapper
``hll_reset_sync``), whose output is asserted asynchronously and released at the
second clock edge after the input rises. ``DFFASRHQNx1_ASAP7_75t_L`` is the kit's only flop with
asynchronous set and reset, so both stages use it.

The core synchronizer output passes through a registered distribution of
``RESET_DIST`` = 2 ``clk_core`` stages, with the second stage replicated so that
every partition and the top's own core logic (west strip, east strip, centre) see
the synchronous reset on the same edge. The register-side synchronizer output
passes through one ``clk_reg`` register before it reaches the register logic.
Every other flop that needs a reset has a synchronous one, because the kit's scan
flops have no asynchronous reset.

``key_ready`` is the AND of the top's ready register and the core synchronizer
output, and ``reg_ack`` is the AND of the acknowledge register and the register
synchronizer output. Each therefore falls in the cycle in which its reset is
asserted, before the synchronous reset reaches any register. The path to
``key_ready`` is bounded by ``set_max_delay``. The path to ``reg_ack`` is cut
for setup and held below 2,200 ps by the project's own check (document *Timing
constraints*, section *Clock domain crossings and resets*).

Reset of one domain
-------------------

A core reset clears every core register. The partitions then clear all eight
macros, one word per cycle in each (128 cycles), and raise ``init_done``.
``key_ready`` stays low until every partition is done, and the top's
``core_down`` flag stays 1 from the first reset edge until then. The sketch of
both epochs is lost, the filling set returns to set 0, and a pass in progress is
abandoned. The record hold register has no reset and keeps the last result. The
register side goes on working and reports the abort of a pass in progress.

A register-side reset clears the register logic and enters RECOVER (see
*Clock-domain crossings*). The core goes on working, including a pass in
progress, but the result of that pass is discarded.

When both resets are asserted together, as at power-on, each domain resets as
above. RECOVER then ends after the core has finished clearing. Both clocks must
run continuously, during a reset and after it, because every term below counts
clock edges and each crossing needs the receiving clock to see every change.

Minimum reset lengths
---------------------

A reset must last until every register of its domain has taken its reset value
and every handshake that the reset breaks has returned to idle. The terms are
counted in edges of the domain's own clock, from the assertion.

.. list-table:: ``rst_core_n``, in ``clk_core`` edges
   :header-rows: 1
   :widths: 34 10 56

   * - Term
     - Edges
     - Reason
   * - reset synchronizer
     - 0
     - its output is asserted asynchronously, and ``key_ready`` falls at once
   * - first distribution stage
     - 2
     - it samples an asynchronous change, so it may resolve only at the second
       edge
   * - second distribution stage
     - 1
     - equal depth to every partition and to the top's core logic
   * - first synchronous reset edge
     - 1
     - resets every core register. The gated flops reset on the same edge,
       because the forced enable passes the gate's latch in the low phase
       before it
   * - handshakes
     - 0
     - the core's request synchronizer and its edge register carry no reset and
       follow the request throughout. ``core_down`` stays 1 for at least the
       128 clearing cycles after release, which covers every crossing to
       ``clk_reg``
   * - total needed
     - 4
     -

.. list-table:: ``rst_reg_n``, in ``clk_reg`` edges
   :header-rows: 1
   :widths: 34 10 56

   * - Term
     - Edges
     - Reason
   * - reset synchronizer
     - 0
     - its output is asserted asynchronously, and ``reg_ack`` falls at once
   * - reset register
     - 2
     - it samples an asynchronous change, so it may resolve only at the second
       edge
   * - first synchronous reset edge
     - 1
     - resets the register logic and the swap request
   * - swap handshake
     - 3
     - the core's acknowledge falls within 4 ``clk_core`` edges of the request
       (3.8 ns, less than one ``clk_reg`` cycle) and returns through the
       two-flop acknowledge synchronizer, which may need one edge more
   * - total needed
     - 6
     -

The specification's minimum lengths are:

* ``rst_core_n`` low for at least 16 ``clk_core`` cycles, 12 more than needed
* ``rst_reg_n`` low for at least 8 ``clk_reg`` cycles, 2 more than needed

The register-side length also covers a swap request that was raised just before
the reset. Such a request is high for at least one ``clk_reg`` cycle (4.2
``clk_core`` cycles), which the core's synchronizer always catches, so the core
may start a pass. ``pass_running`` then reaches the register side within 4
``clk_reg`` edges of the request, before the reset ends, and RECOVER waits for
that pass. At power-on the core's request synchronizer may still be
unknown when ``rst_core_n`` is released. This is harmless, because the core
ignores requests while ``core_down`` is 1.


Clock-domain crossings
======================

All crossings are between ``clk_core`` and ``clk_reg`` in the top. Every
crossing path and the paths from the two reset inputs, the ``rst_core_n`` path
to ``key_ready`` among them, are bounded by ``set_max_delay`` of one
``clk_core`` period (0.943 ns, and 0.870 ns in the fast grade and its
revisions), and their hold checks are removed. The one exception is
``rst_reg_n`` to ``reg_ack``, the only path declared false for setup (see
*Resets*). The synchronizer flops carry no reset, so they keep sampling
through a reset of either domain.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 20 16 14 50

   * - Signal
     - Direction
     - Stages
     - Use
   * - swap request
     - reg to core
     - 2
     - level of the four-phase handshake
   * - swap acknowledge
     - core to reg
     - 2
     - the core's acknowledge follows its synchronized request
   * - completion toggle
     - core to reg
     - 3
     - flips when a result record is written
   * - result record
     - core to reg
     - none
     - ``{E[47:0], errors[7:0]}``, held stable and captured on a toggle edge
   * - ``core_down``
     - core to reg
     - 2
     - core in reset or clearing
   * - ``pass_running``
     - core to reg
     - 2
     - a pass is in progress

Swap handshake
--------------

A ``SWAP`` write that the register side accepts sets ``BUSY`` and raises the
request. The request stays high until the synchronized acknowledge is seen. The
core acts on a rising edge of its synchronized request. Its edge register follows
the synchronized request also during reset and clearing, so a request that was
high through a core reset is not taken as new. The core starts a pass only when
it is idle and not in reset or clearing, and otherwise ignores the request.

A full handshake takes at most 9 ``clk_reg`` cycles. A pass takes more
than 528 ``clk_core`` cycles (about 125 ``clk_reg`` cycles), and ``core_down``
stays high for more than 128 ``clk_core`` cycles (about 30 ``clk_reg`` cycles),
during which every ``SWAP`` write is refused. The handshake is therefore idle
again before the register side can accept the next ``SWAP``.

These counts, and those of *Minimum reset lengths*, rest on a ``clk_reg``
period of exactly 4.0 ns. The register port is specified, constrained and
simulated at that period only.

Completion
----------

At the end of a pass the core writes ``{E[47:0], errors[7:0]}`` into the hold
register and flips the completion toggle on the same edge. The record's paths to
``clk_reg`` are bounded to one ``clk_core`` period, so the record has settled
long before the toggle has passed its three synchronizer stages. The hold
register has no reset, so it is stable through a core reset, and it is not
written again until the next pass ends, more than 528 cycles later.
``pass_running`` is 1 from the accepted swap until the toggle flips, and falls on
the same edge.

On a toggle edge seen with ``core_down`` synchronized low and outside RECOVER,
the register side captures the record. It loads the estimate, adds the error
count to its parity count, sets the parity flag if the count is not zero, clears
``BUSY`` and sets ``VALID``. The register side's edge register follows the
synchronized toggle in every state, so an edge is seen once and only once.

Core reset and ``core_down``
----------------------------

``core_down`` is a ``clk_core`` register that is set by the reset, on the same
edge at which the reset returns the toggle to 0, and stays 1 until every
partition is done clearing. Its synchronizer has one stage fewer than the
toggle's, so the register side sees ``core_down`` no later than the toggle edge
that the reset causes, even with one cycle of synchronizer uncertainty. While
``core_down`` is synchronized high the register side ignores toggle edges.
Outside RECOVER, if ``BUSY`` is 1, it clears ``BUSY``, sets ``ABORTED`` and
keeps the last estimate. In RECOVER a core reset sets no flag, because no swap
that software started can be in progress. ``BUSY`` stays 1 until RECOVER ends,
after the core has finished clearing. A core reset therefore never looks like
a finished pass.

RECOVER
-------

After a register-side reset the register side cannot know whether the core is in
the middle of a pass. It enters RECOVER, in which ``BUSY`` reads 1, ``SWAP``
writes are refused and toggle edges are ignored. RECOVER ends at the third
consecutive ``clk_reg`` edge at which both ``pass_running`` and ``core_down``
are synchronized low, whichever of them fell last, and ``BUSY`` clears on that
edge. The three edges cover the toggle's extra stage and one cycle of
synchronizer uncertainty, so the toggle edge of a pass that was running during
the reset has been absorbed before RECOVER ends. The old pass's estimate can
never be returned for the next swap.


Scan
====

The design is full scan, and the flow inserts the chains. The RTL declares the
scan ports and ties ``scan_out`` to 0. Chains hold at most 1,000 flops and never
mix clocks, and ``clk_reg`` flops are in a chain of their own. Each partition has
4 chains on its own ports (``scan_in[3:0]``, ``scan_out[3:0]``). The top has 5
chains of its own, one of them for the ``clk_reg`` flops, so the slice has 37
chains. The top's ports carry the 32 partition chains followed by the top's own
chains.

.. list-table:: Flops outside the chains
   :header-rows: 1
   :widths: 40 12 48

   * - Flops
     - Count
     - Reason
   * - both stages of the core and register reset synchronizers
     - 4
     - they need asynchronous set and reset, and ``DFFASRHQNx1`` has no scan
       form
   * - first stage of each data synchronizer (request on the core side,
       acknowledge, toggle, ``core_down`` and ``pass_running`` on the register
       side)
     - 5
     - it samples the other clock domain, so its captured value cannot be
       predicted in test

The macros are not in the chains. Clock gates are transparent in shift through
``SE``.


Floorplan
=========

Partition
---------

The partition is about 104 um wide and 96 um high. Its eight macros stand along
the north edge in four face-to-face pairs, ``A[b]`` mirrored and ``B[b]``
unmirrored, because every macro pin is on one edge on M4. The bank's
read-max-write loop and forwarding register sit in the 8 um channel between the
two macros of the pair, and the pairs abut back to back.

.. list-table:: Partition sizes
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Derivation
   * - macro
     - 8.36 x 33.6 um
   * - macro row
     - 4 x (2 x 8.36 + 8) = 98.88 um
   * - width
     - 98.88 um plus about 2.5 um at each side for the boundary cells and the
       M4 pin access of the key and hash pins, 104 um
   * - macro area
     - 8 x 8.36 x 33.6 = 2,247 um^2
   * - height H
     - (standard-cell area + 2,247 um^2) / (0.54 x 104 um), from the first
       synthesis plus the taps and buffers of the first placement
   * - planned H
     - 96 um, a core area of 9,984 um^2 with a budget of 3,144 um^2 for
       standard cells at 54%
   * - FIFO band
     - 8 FIFOs x 16 entries x 17 bits = 2,176 flops, about 635 um^2 as
       ``DFFHQNx1`` (0.29 um^2), a band about 12 um high across the partition
       at 54%

Utilization counts standard cells (taps and buffers included, fill and decap
excluded) plus macros over the core area, and the routed partition must reach
54%. The FIFOs and arbiters lie in a band just south of the macro row, because
an 8 um channel cannot hold them. The two mixers run west to east through the
middle, and the merge reader and control lie along the south edge.

.. list-table:: Partition pins
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Pins
   * - west, M4
     - ``key_valid``, ``key_data``, ``epoch_swap``, ``key_ready``
   * - east, M4
     - ``hash_valid``, ``hash_data``
   * - south
     - ``clk_core`` (middle), ``rst_n``, ``merge_start``, ``merge_valid``,
       ``merge_data``, ``drained``, ``init_done``, scan ports

Slice
-----

The slice is 462.672 um wide and 215.46 um high (aspect ratio 2.15). The partitions
form four columns and two rows. Partition ``p`` sits in column ``p / 2`` and row
``p % 2``. The north row is placed R0 and the south row MX, so both rows face the
centre channel with their merge and clock pins and keep their key pins west and
hash pins east.

.. list-table:: Slice sizes
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Derivation
   * - width
     - 8 (west strip) + 4 x 104 + 3 x 10 (column channels) + 8 (east strip)
       = 462 um, with each partition origin snapped to the 0.432 um grid
       that sites and M5 tracks share, so 462.672 um and column channels of
       10.048 um
   * - height
     - 2 + 98.82 + 10 (centre channel) + 98.82 + 2 = 211.64 um, with 2 um at
       the north and south edges for the port pins. Each row's origin is
       moved up to the first placement row that puts the partition's M4
       pins on the top's tracks, so 215.46 um and a centre channel of
       11.88 um
   * - west strip
     - 8 x 202 um holds the 1,040 ingress flops and 16 ready flops, about
       310 um^2 as ``DFFHQNx1``, with room for the input and hold buffers. The
       east strip holds the 1,040 egress flops likewise
   * - bus tracks
     - each partition takes 130 key wires and gives 130 hash wires (2 x 65).
       Over a partition row, the keys for the partitions further east and the
       hashes from those further west add to 3 x 130 = 390 wires at any column,
       against 96 / 0.064 = 1,500 M6 tracks (26%)

The merge and estimate units lie in the centre channel near the middle, and the
register port in the north end of the centre column channel. Both wide buses run
over the partitions on M6 with repeaters in the column channels only. Every
channel is within the required 12 um.

Layers and power grid
---------------------

.. list-table:: Layers and IR drop
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Partition
     - Slice
   * - signal routing
     - M1 to M5
     - M1 to M7
   * - power
     - M1 and M2 rails, M3 and M5 straps, supply pads on the M5 straps
     - M8 and M9 straps, stacked vias onto the partitions' pads
   * - static IR drop limit
     - 2.0%
     - 1.0%
   * - macro power
     - 1.8 mW for each of the 8 macros (14.4 mW)
     - taken from the partitions' own runs

The drops of the two levels add, so the limits share the required 3% per rail
between them.

The partition's M5 straps run the full height of the die, but its supply pins
are only pads on them, 1.6 um high, where the slice's M8 straps cross. VDD pads
lie on the middle of the die and every 11.07 um from it, VSS pads half a pitch
away, so the pattern is the same in the R0 and the MX copy. The pitch is a tenth
of the 110.7 um between the two partition rows, so one M8 grid in the slice,
VSS and VDD straps alternating every 5.535 um, lands on the pads of both rows.
Each stack from a pad to M8 has six rows of cuts. The partition's own drop is
then counted from its pads, and the slice's from the pads up.


Vt use
======

Flops, clock gates and the clock tree use LVT. SLVT is used only for
combinational cells on paths that need it, at most 25% of the cells at each
level. RVT may be used for hold buffers and logic with ample slack. No
sequential cell is SLVT, so the kit update removes none of the design's flops.


Kit update and ECO
==================

A kit update arrives after the routed freeze. A build script derives the updated
views from the installed kit:

* Liberty and LEF without AOI and OAI cells of three or more input groups (for
  example ``AOI211``, ``AOI221``, ``OAI333``), without ``XOR2xp5`` and
  ``XNOR2xp5``, and without SLVT sequential cells
* layer RC and extraction rules with 12% more capacitance per unit length on M1
  to M4

The ECO script works on each level's frozen routed database. It replaces every
banned instance, repairs timing with the new capacitance and routes
incrementally. The partition outline, pins and macros stay as frozen, and at
least 85% of the frozen standard-cell instances must keep their cell and
location. The frozen design's RTL and scripts stay as they are. Each level's
ECO has its own sign-off configuration with the same limits and a table of the
frozen figures.

To keep the ECO within 85%, the share of the banned cell classes is measured in
every netlist from the first synthesis on and is held near 10% or below. The
carry-save trees on ``FAx1`` and ``HAxp5`` serve this, since mapped as XOR pairs
they would be about 27% of the partition in XOR-type cells.

.. list-table:: Replacement of the banned cells
   :header-rows: 1
   :widths: 34 66

   * - Banned cell
     - Replacement, in the same threshold flavour
   * - ``XOR2xp5``, ``XNOR2xp5``
     - the x1 size, same pins
   * - ``AOI`` and ``OAI`` of three or more groups
     - the ``AO`` or ``OA`` cell of the same groups, which keeps the banned
       cell's name and place, and an x1 inverter on its output
   * - ``AOI311``, ``AOI321``; ``OAI311``
     - ``AO31`` or ``AO32`` with a ``NOR2``; ``OA31`` with a ``NAND2``, because
       the kit has no ``AO311``, ``AO321`` or ``OA311``
   * - ``OAI321``, ``OAI322``
     - ``OA331`` or ``OA332`` with one input on two pins, then an inverter

Timing is then repaired with the derived Liberty at SS and FF and the derived
layer values, by sizing up and buffering only. Every unchanged frozen cell is
locked while the new and resized cells are legalized, and the changed nets are
routed again incrementally. ``make eco-partition`` and ``make eco-slice`` run
the ECO, and ``make eco-check`` counts the banned instances left and the frozen
standard cells that keep their cell and place.


Fast grade
==========

The fast grade is the same slice with ``clk_core`` at 0.870 ns (1.15 GHz) at
SS, 0.63 V, 100 C. It is built on the kit update's derived views from synthesis
on, so the updated kit is its only kit, and it is a drop-in for release 1.0:
the outline, the ports, their edges and their order are those of release 1.0.
``clk_reg``, the scan shift clock, the port budgets in picoseconds, the modes,
the resets and every other target hold unchanged. Its levels are
``hll_partition_fast`` and ``hll_slice_fast``. ``make fast-partition`` and
``make fast-slice`` build them in ``build/fast`` with the same scripts as
release 1.0, the fast constraints and the settings in
``flow/partition/fast.tcl`` and ``flow/slice/fast.tcl``.

Starting point
--------------

Release 1.0's routed layouts, timed at 0.870 ns with sign-off's extraction,
miss setup in the groups below (run r12, ``make endpoint-groups
GROUPS_PERIOD=870`` on run r08's sign-off exports). The partition was timed twice: as
frozen, with the kit's views, and as its kit update ECO, with the derived views
and the 12% higher capacitance. The port paths were timed with release 1.0's
partition budgets of 760 ps outside.

.. list-table:: Failing setup endpoints at 0.870 ns, release 1.0 layouts
   :header-rows: 1
   :widths: 36 20 20 24

   * - Group
     - Partition, kit's views
     - Partition ECO, derived views
     - Slice ECO, derived views
   * - mixer round 1 tree (S2)
     - 18, -30.5 ps
     - 19, -35.8 ps
     -
   * - mixer round 1 add and xorshift (S3)
     - none
     - 10, -30.5 ps
     -
   * - mixer round 2 tree (S4)
     - 21, -39.7 ps
     - 9, -41.4 ps
     -
   * - mixer round 2 add (S5)
     - none
     - 12, -33.6 ps
     -
   * - bank loop (``update_select`` to ``wdata_in``, bank 3)
     - 17, -33.2 ps
     - none
     -
   * - partition inputs (keys, ``epoch_swap``)
     - 132, -64.8 ps
     - 132, -67.7 ps
     -
   * - partition outputs (hashes, ready, merge stream)
     - 191, -40.2 ps
     - 191, -39.9 ps
     -
   * - estimate divider
     -
     -
     - 120, -36.2 ps
   * - rest of the estimate unit
     -
     -
     - 45, -17.8 ps
   * - merge unit
     -
     -
     - 37, -22.8 ps
   * - S0 to S1 and S6 to S7 buses, reset and control
     - none
     - none
     - none

The buses have room to spare. At 0.943 ns flat timing of release 1.0 gives
S0 to S1 +371.9 ps and S6 to S7 +502.5 ps (run r08), so at 0.870 ns they
would keep about 300 ps and 430 ps. From the slice's side, the paths into the
partitions' pins keep +276.4 ps (``rst_n``), +344.6 ps (``merge_start``) and
+373.7 ps (keys) at 0.943 ns, and the paths from them +500 ps (hashes, ready),
+183.4 ps (``merge_valid``) and +68.2 ps (``merge_data``, into the merge
unit's parity check). Every port miss of the partition comes from the 760 ps
budget, which leaves the partition 82 ps at 0.870 ns, where its input paths
need about 150 ps with their hold buffers and its output paths about 125 ps.

Decisions
---------

* **Latency stays 8 cycles.** The ninth cycle is not used. The buses do not
  need it, as shown above. The mixer misses by 31 to 41 ps on release 1.0's
  netlist, which was synthesized for 0.943 ns on the kit's views. Synthesized
  for 0.870 ns on the derived views and repaired with 20 ps in hand, the fast
  partition signs off with +29.3 ps, and no mixer path fails (run r13), so
  the mixer does not need it either.
* **The fallback for the mixer** would have been an RTL change under a define:
  the two rounds spread over five stages in place of four, with the carry-save
  trees cut at a level that splits each stage's depth. A register placed at an
  existing stage boundary would gain nothing, because all four stages miss.
  The extra stage moves the FIFO write one edge later, so the ready round trip
  grows by one cycle and each FIFO must reserve one more entry (the section on
  lane FIFOs and ready counts the reserve). It also adds about 130 flops to
  each lane's chains. It was not needed and is not built.
* **The SLVT budget buys repair headroom.** The fast partition has 9.0% SLVT
  cells, and the repair swapped the threshold of 433 cells in one round on the
  global routes. The share left under the 25% limit is kept for the repairs on
  the mixer trees and the estimate divider.
* **No RTL change.** The bank loop, the mixer, the merge unit and the estimate
  divider close by synthesis and repair at 0.870 ns. The fast slice has
  +30.6 ps at global route and signs off its setup (run r14), and its path from
  a partition's ``merge_data`` into the merge unit keeps +87.2 ps. The fast
  grade therefore has no define, and its design files name release 1.0's RTL.
  Release 1.0 builds as before, and its four routed DEFs are the regression.
  The merge pass still takes 527 cycles, measured at both periods (run r16).
* **The partition's port budgets are split again** for the shorter cycle (the
  constraints guide derives them). The partition keeps 202 ps inside at the
  key, hash and merge edges, and 592 ps for ``rst_n`` and ``merge_start``. The
  slice gets 640 ps and 250 ps.
* **The macro clock pins stay on their own gates**, as in release 1.0, with no
  skew. Each macro's write and read clocks arrive within 1 ps of each other,
  and across the eight macros between 162.1 and 172.9 ps at SS. Every bank's
  loop into the write data keeps at least +90.5 ps at SS with at most one hold
  buffer on its worst path, and at least +21.3 ps of hold at FF (run r13).
  In release 1.0, bank 3's loop had +39.8 ps at 0.943 ns with five hold buffers
  on a path from ``update_select``. The fresh placement no longer puts that
  path near its hold limit. Should a loop miss at sign-off, the fix is a
  later write clock for that macro's gate, paid for in hold, because the loop
  sets the throughput and cannot take a pipeline stage.
* **Clock slew is limited** to 75 ps on every clock path, in both modes. The
  constraints guide derives the value. The tree is built to meet it at SS, and
  ``make clock-slew-partition`` and ``make clock-slew-slice`` measure it at
  every tree pin at SS, TT and FF in both modes, the partitions' trees and
  macro clock pins inside the slice included.
* **The slice's upper straps are derived from the current.** The fast slice
  draws about 465 mA a rail (an estimate from the fast partition's sign-off
  power and the slice's own cells scaled by the clock), 2% more than release
  1.0. M8 and M9 straps are 2.0 um wide, the widest that the kit allows, and
  M9 repeats every 6.4 um for each rail (72 straps a rail in place of 43 of
  1.6 um), the densest that keeps the wide straps' spacing inside the
  outline. M8 keeps the partitions' pad pitch, and the stacks keep their cut
  rows, so no M6 track of the buses is lost. The mesh's part of the slice's
  worst drop falls from 0.57 to 0.21 mV (run r15). Most of that drop lies
  below M8, in the channel straps and the stacks. Sign-off reads 0.96% on
  VDD at the west edge and 0.64% on VSS (run r14), so the slice keeps its
  1.0% share with 0.04 points to spare.
* **The testbench runs unchanged** at the fast period. It reads
  ``+period_ns``, which the sign-off command sets to 0.870, and counts reset
  lengths in cycles of that period. The times that it takes in nanoseconds
  (``+corrupt_ns``, ``+macro_counts_ns``) fall later in cycles, and the parity
  run fails by itself if its corruption misses the idle sketch. All eleven
  runs pass at 0.870 ns.

Release 1.0 and the fast grade
------------------------------

The whole sign-off of run r17 rebuilt the fast layouts of runs r13 and r14
byte for byte and gave SIGNOFF PASS at both fast levels, so the figures of
those runs are the signed-off ones.

.. list-table:: The partition at both grades, sign-off extraction
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (run r08)
     - Fast grade (run r13)
   * - cells after synthesis
     - 16,406
     - 17,031
   * - standard cells placed and routed, taps and macros excluded
     - 19,334
     - 19,818
   * - utilization in the same outline
     - 53.9%
     - 54.1%
   * - SLVT share
     - 8.7%
     - 9.0%
   * - setup at SS, hold at FF
     - +8.8 ps, +8.8 ps at 0.943 ns
     - +29.3 ps, +8.3 ps at 0.870 ns
   * - power, drop
     - 38.0 mW, 0.85%
     - 38.7 mW, 0.74%

The fast partition has 625 more cells after synthesis (3.8%) and 484 more
placed (2.5%). Synthesis for the shorter period on views without the banned
AOI, OAI and weakest XOR cells maps the same logic to more, smaller cells, and
the repair at 0.870 ns adds buffers. The function is the same.

A first fast partition with release 1.0's 5 ps setup margin failed 14 write
mask inputs of one macro by up to 28.1 ps at global route, because the hold
repair that follows setup repair pads the macros' inputs. With 20 ps in hand
the next run failed only ``rst_n`` into a bank's clock gate enable (-30.6 ps),
whose 350 ps budget left the partition too little for its buffer tree. At
250 ps that path met (run r13).

Not analysed for the fast grade: the synchronizers' mean time between
failures, for which the kit gives no metastability data. Each crossing keeps
its two or three stages and a bound of one core cycle.


Revision B
==========

Revision B makes the fast grade ready for a change of function after its base
layers are fixed, and then makes one. It comes in two steppings of release
1.2:

* **B0** is a new base of the fast grade, built in the levels
  ``hll_partition_fast`` and ``hll_slice_fast`` in place of release 1.1's
  layouts. It adds spare cells to both levels and nothing that is visible at
  the ports or registers. The RTL function, the outline, the pins and their
  order, the limits and every target of the fast grade are those of release
  1.1, and ``ID`` still reads 0x484C4C01.
* **B1** is a change of function made on B0's routed slice with metal and via
  layers only, as the level ``hll_slice_fast_eco``. It adds the register
  ``PASS_ERRORS`` and reads ``ID`` as 0x484C4C02. The interface description
  gives its behaviour. The partition is B0's, unchanged.

Release 1.0, its kit update ECO and release 1.1 stay buildable from their own
commits, and release 1.0 and its ECO build exactly as before from this one.

Spare cells
-----------

A production block is changed after its base layers are made, when a fault is
found in test or software needs one more register. Without spare cells such a
change needs a new set of base masks. B0 therefore carries cells that serve no
function: their inputs are tied low and their outputs are open, so they hold a
constant and draw only leakage. A later change connects them with new metal
and vias. The equivalence check and the bench see them as constant logic with
no observable output.

Spares are the kit's allowed cells only, since the fast grade is built on the
kit update's views. ASAP7 has no two-input multiplexer cell, so ``AO22x1`` with
one shared inverted select serves as the multiplexer. The flop is
``SDFHx1_ASAP7_75t_L``, the design's scan flop. Because it has only an inverted
output, each spare flop comes with one inverter for its true output, and each
island with multiplexers has one inverter more for their shared inverted
select. The combinational spares are LVT, like the flops. LVT keeps them out
of the SLVT share and leaks far less than SLVT, and a change that needs more
speed can still take a faster cell by a rewire to another spare. The
``BUFx2`` spares give hold delay, about 10 ps each at FF, because a metal
change cannot add a hold buffer.

.. list-table:: Spare island types
   :header-rows: 1
   :widths: 22 50 14 14

   * - Island
     - Cells
     - Cells in all
     - Flops
   * - general
     - 1 ``SDFHx1``, 2 ``INVx2``, 1 each of ``NAND2x1``, ``NOR2x1``,
       ``AND2x2``, ``OR2x2``, ``AO21x1``, ``AOI21x1``, ``OAI21x1``,
       ``XOR2x1`` and ``AO22x1``
     - 12
     - 1
   * - bank control (partition)
     - 4 ``SDFHx1``, 5 ``INVx2``, 4 ``AO22x1``, 4 ``BUFx2``, 2 each of
       ``AND2x2``, ``OR2x2``, ``NAND2x1`` and ``NOR2x1``, 1 each of
       ``AO21x1``, ``AOI21x1``, ``OAI21x1`` and ``XOR2x1``
     - 29
     - 4
   * - register (8 bits)
     - 8 ``SDFHx1``, 9 ``INVx2``, 8 ``AO22x1``, 4 ``BUFx2``, 4 each of
       ``AND2x2``, ``OR2x2``, ``NAND2x1``, ``NOR2x1`` and ``XOR2x1``, 2 each
       of ``AO21x1`` and ``AOI21x1``
     - 53
     - 8
   * - register port (16 bits, ``clk_reg``)
     - 16 ``SDFHx1``, 17 ``INVx2``, 16 ``AO22x1``, 4 ``BUFx2``, 12 each of
       ``AND2x2``, ``OR2x2``, ``NAND2x1`` and ``NOR2x1``, 4 ``XOR2x1``, 2 each
       of ``AO21x1``, ``AOI21x1`` and ``OAI21x1``
     - 111
     - 16

Each island also has one ``TIELOx1`` for every 32 tied inputs, placed inside
it: 1 in a general island, 2 in a bank control island, 4 in a register island
and 7 in the register port's. It ties every spare input, the flops' ``D``
included but not their ``SI`` and ``SE``, which the chains use. The tie cells
are spares too and are counted with them.

The classes of change that the islands at the likely places of change must
absorb are these:

.. list-table:: Classes of change
   :header-rows: 1
   :widths: 24 16 60

   * - Place
     - Island
     - Class of change
   * - register port (``clk_reg``)
     - register port
     - one new 16-bit register with a load enable, a synchronous reset and a
       read term into ``reg_rdata``: 16 flops, 16 multiplexers for the load,
       16 inverters for the true outputs, and about 50 two-input gates for the
       reset, the address decode and the read term
   * - merge unit (``clk_core``)
     - register
     - one new 8-bit register of the pass with a load enable, a clear and its
       path into the result record: 8 flops, 8 multiplexers and about 16
       gates
   * - estimate unit (``clk_core``)
     - register
     - one changed stage of the estimate's selection or rounding: 8 flops and
       about 32 gates
   * - each bank of the partition (``clk_core``)
     - bank control
     - a changed arbitration, forwarding or write condition of that bank: up
       to 4 flops and 16 gates. A new flop's path into a macro pin needs about
       40 ps of hold delay at FF (the macro's 50 ps hold against one gate
       after a flop), which the island's four buffers give to one such path
   * - merge reader of the partition (``clk_core``)
     - register
     - one new 8-bit register or counter of the merge read, with load, reset
       and its use on the merge stream

Spare flops in ``clk_core`` islands are clocked from the ungated ``clk_core``
tree. A change that needs a gated clock uses a load enable in its place,
because a metal change cannot add a clock sink or a clock gate. Such a flop is
an exception to the rule that the bank pipelines and the merge logic run
behind clock gates, at a cost of about 1 uW for each used spare flop. A change
that needs a new synchronizer cannot use spares, because every spare flop is
in a chain and no synchronizer's first stage may be.

.. list-table:: Spare count by level
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - ``hll_partition_fast``
     - ``hll_slice_fast``
   * - function's standard cells (release 1.1, taps and macros excluded)
     - 19,818
     - 30,222 of its own
   * - general islands, spread in proportion to the logic
     - 16 (192 cells, 1.0%)
     - 32 (384 cells, 1.3%)
   * - islands at the places of change
     - 4 bank control (116) and 1 register at the merge reader (53)
     - 1 register port (111), 1 register at the merge unit and 1 at the
       estimate unit (106)
   * - spare cells without tie cells
     - 361 (1.8%)
     - 601 (2.0%)
   * - tie cells of the spares
     - 28
     - 47
   * - spare flops
     - 40, 10 in each of the 4 chains
     - 64: 16 on ``clk_reg``, 48 on ``clk_core``, 12 in each of the 4 core
       chains

The general islands follow the logic: the level's function cells, as placed
by the first global placement, are split by recursive bisection, across the
longer side each time, into groups of equal count, and one island goes to the
middle of each group. Dense logic thus gets more islands, and the macro row
and the empty parts of the channels get none. The other islands go to the
middle of the unit whose class they serve, found by the instance names of its
flops (the bank pipeline's flops of each bank, ``u_merge_reader``,
``u_merge_unit``, ``u_estimate`` and ``u_register_port``). An island's cells
are placed on free sites nearest its middle and legalized with the rest of
the design. After routing, every cell of an island lies within 12 um of the
mean of its cells' places, which the layout check confirms. The bank control
islands spread furthest, because the pair channels beside them are narrow.

Spares are added after the first global placement, before the scan chains are
stitched and before the clock tree is built. Their flops' clock pins join the
root net of their domain's clock, so the tree builder gives them a leaf and
balances them with the other flops, and the stitcher puts them into the chains
of their domain like any other flop, with their ``D`` tied. Using a spare flop
in a later change therefore keeps full scan and adds no clock sink. The
partition's chains held 938 to 941 flops in release 1.1, so 40 spare flops in
four chains leave each below 955. The slice's ``clk_reg`` chain grows from 113
to 129 flops and its core chains from about 798 to about 810. The chains are
therefore longer than release 1.1's, and test patterns must be generated for
B0. The combinational spares and the tie cells are marked so that the repair
steps neither resize, move nor remove them after legalization.

Every cell count gives the function's cells and the spares apart. The layout
check counts spares as placed cells in the partition's utilization, because
they take area like any other cell, about 45 um^2 or 0.45 points. It holds the
figure with spares to the same band as release 1.1's after placement (46% to
55%), and it reports the routed figure with and without spares. The 54%
target is met when the routed figure with spares is 54% or more and at most
55%.

The low byte of ``ID`` can be changed by metal. Each of its bits is a wire to
one of two tie cells of the register port, one ``TIEHIx1`` and one
``TIELOx1``, that both exist in B0 and are kept by name, so that a new value is
a rewire and no master changes. The structure is the module
``hll_id_straps`` in ``rtl/revision_b/``, with the copy of the register port
that reads it. Only B0's design files name that folder, and release 1.0's
register port stays unchanged. Synthesis keeps the straps' cells and nets as
written (it would otherwise drop the unused tie cell of each bit and could
share one net among bits), and the layout marks them like the spares, so each
bit stays one net from its tie cell to one gate of its read-data cone, which
the layout check confirms.

Supply of B0
------------

The fast slice's drop of release 1.1, 0.96% of its 1.0% share on VDD, lay at
the west edge, where the ingress strip draws 27% of the slice's own power in
1.7% of its area. Split by level (run r21), half of it lay in the stacks from
the M5 channel straps up to M8, which had two rows of cuts (3.43 of 6.72 mV),
and a fifth in the M5 channel straps. The M8 and M9 straps took 0.12 mV, and
the partitions' pads none, because the partitions' current reaches M8 at
their own stacks. B0's spare flops add about 2 uW each of clock power, so
the slice draws about 466 mA a rail.

The cuts' part falls as 2/N with N rows. At least 0.47 mV must come off for
0.1 points of margin, so the stacks take six rows, as the stacks onto the
partitions' pads already do. Their M6 pads then cover the band about each M8
strap that the pad stacks already close over both partition rows, so no bus
track is lost. On release 1.1's layout the sign-off read 0.72% on VDD and
0.41% on VSS with six rows, and bumps of 10 um on the M9 straps keep the
slice within its share at a pitch of 30 um or less (run r21, an estimate).
Wider channel straps would take M5 tracks in the strips and channels, and
larger partition pads would change the partition without touching the worst
point, so neither is used.

The metal-only change
---------------------

B1 adds ``PASS_ERRORS`` and the new ``ID`` (interface description, section
*Revisions*) to B0's routed slice without a new base layer. No cell of B0 is
added, removed, resized or moved, fill and taps included, and the partition
is B0's.

No tool computes a functional patch, and two syntheses share no gate or net
names, so the patch is a small gate-level netlist on the register port
island's spares, written by hand in ``eco/b1``. It taps B0's nets, which the
ECO script finds by query: the record's hold register, the flops that form the
estimate's load condition, the register-side reset register, the address,
request and write inputs, the acknowledge register and the read data
register's inputs. Each new register bit is a spare flop whose ``D`` comes
from a multiplexer that loads the record bit on the load condition and holds
the flop's value otherwise, gated by the register-side reset. Its value is
read into the read data register through an OR gate ahead of that register's
``D``, since address 0x06 reads 0 in B0. The patch lists which spare flop
holds which register bit and with which phase, so that the equivalence check
can pair them. Every new path has at least two gates after its flop, and the
island's buffers are kept for hold delay, because no hold buffer may be added.

The ``ID`` flip moves the read path of bit 0 from its tie-high cell to its
tie-low cell and that of bit 1 the other way.

Only the touched nets are routed: the new nets, the tapped nets, the tie nets
that lose a pin and each read data input that is re-pointed. Every other wire
is held as it was, the clock nets included, because the router otherwise moves
neighbours and clock trunks, and no buffer may be added to repair them. M8 and
M9 and their vias do not change. The sign-off configuration of
``hll_slice_fast_eco`` holds B0's routed slice as its frozen start and proves
the final netlist equal to the patched RTL, and the project's own check
compares the wiring of B0 and B1 net by net.


Narrow slice
============

The narrow slice, ``hll_slice_narrow``, is a derivative of B0 for a slot about
half as wide (west to east) as tall, where a chip stacks its slices in one
column. Its function, RTL files, ports, clocks, modes, port budgets and 8-cycle
latency are B0's, so ``ID`` reads 0x484C4C01. It is built from B0's synthesized
netlist, because the RTL, the constraints and the synthesis settings are the
same, and it holds eight copies of B0's routed partition ``hll_partition_fast``
with B0's GDS, abstract and timing views, which are not rebuilt. The outline,
the pin positions along each edge, the top's floorplan, its M8 and M9 grid, its
clock tree, its spare islands and the order of its own chains are new. B1's
change is not carried. The narrow slice has spare islands by B0's rules, so
the same change can later be made on it by metal.

The product slice keeps the requirements' outline, about twice as wide as
tall. The narrow slice answers a slot of another shape, and its own limits
hold its die area to at most 101,000 um^2. The layout check holds width over
height to 0.50 to 0.56.

Arrangement
-----------

The partitions form two columns and four rows. Partition ``p`` sits in column
``p % 2`` and row ``p / 2``, with row 0 at the north edge, so row ``r`` holds
partitions ``2r`` and ``2r + 1`` and lanes ``4r`` to ``4r + 3``. Rows 0 and 2
are placed R0 and rows 1 and 3 MX. The partition is never placed MY or
rotated, because MY would turn its key pins east and R90 its routing
directions.

.. list-table:: Partition places
   :header-rows: 1
   :widths: 14 22 16 16 32

   * - Row
     - Partitions (column 0, 1)
     - Orientation
     - Origin y (um)
     - South-edge pins face
   * - 0
     - 0, 1
     - R0
     - 334.80
     - the north pair channel
   * - 1
     - 2, 3
     - MX
     - 224.10
     - the north pair channel
   * - 2
     - 4, 5
     - R0
     - 114.48
     - the south pair channel
   * - 3
     - 6, 7
     - MX
     - 3.78
     - the south pair channel

Column 0 stands at x = 5.184 um and column 1 at x = 120.96 um. Rows 0 and 1
face the north pair channel with their merge, clock, reset and scan pins, and
rows 2 and 3 face the south pair channel. The middle channel, between rows 1
and 2, faces the partitions' north edges, which carry no pins.

Outline and channels
--------------------

Three grids fix where a partition may stand. Its 263 M4 pins on the west and
east edges must lie on the top's M4 tracks (0.048 um pitch, offset 0.012 um),
its rows on the top's site rows (0.27 um), and its south-edge M5 pins on the
top's M5 tracks (0.048 um). The M8 straps must land on its supply pads, which
lie on its M5 straps every 11.07 um in y with VDD at its middle.

* **Columns.** The partition origin in x must lie on the 0.432 um grid that
  sites (0.054 um) and M5 tracks share. B0's column pitch of 114.048 um meets
  it with a 10.048 um channel. The narrow slice takes 11.776 um (a column
  pitch of 115.776 um), the widest channel on that grid within 12 um,
  because its centre column channel carries the clock trunk, the register
  port, the merge unit and the crossing of every row's buses.
* **Rows within a pair.** An R0 row above an MX row puts both rows' M4 pins on
  tracks when its origin is 110.70 um above the MX row's, B0's offset, which
  leaves an 11.88 um pair channel. The flow lifts each row's origin by whole
  site rows until its pins fall on tracks, as in B0.
* **The middle channel.** Rows 0 and 2 (both R0) stand 209.52 um + m apart,
  where m is the middle channel. 209.52 um is 4,365 M4 pitches and 776 site
  rows, so m must be a multiple of both 0.048 and 0.27 um, that is of
  2.16 um. With m = 11.88 um the south pair's pins would fall half a track off
  the grid, and with 0.81 um 6 nm off. The middle channel is 10.8 um (225
  tracks and 40 site rows), the widest multiple within 12 um, since it holds
  the estimate unit.
* **The M8 pattern.** A uniform grid of M8 straps alternating every 5.535 um
  lands on every row's pads only if the rows' middles are a multiple of
  11.07 um apart. Within a pair they are 110.70 um apart (10 pitches), but
  rows 1 and 2 are 98.82 + 10.8 = 109.62 um apart, 1.08 um short of ten
  pitches. No middle channel on the track grid within 12 um meets both. The M8
  straps therefore follow each pair's pads: the south pattern (VDD at row 3's
  middle and every 11.07 um from it) runs up to the VSS strap at 213.705 um,
  and the north pattern (VDD at row 1's middle) starts with the VDD strap at
  218.16 um. The two patterns meet in the middle channel with one step of
  4.455 um in place of 5.535 um, so the straps still alternate VDD and VSS and
  every strap is centred on its pads.

.. list-table:: Outline
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Derivation
   * - width
     - 5.184 (west strip, 5 um on the 0.432 um grid) + 104 + 11.776 (centre
       column channel) + 104 + 5.296 (east strip, 5 um up to the 0.432 um
       grid) = 230.256 um
   * - height
     - 3.78 (row 3's origin, the first site row above a 2 um margin that puts
       its pins on tracks) + 98.82 + 11.88 + 98.82 + 10.8 + 98.82 + 11.88 +
       98.82 + 2.16 (to the next site row above a 2 um margin) = 435.78 um
   * - die area
     - 230.256 x 435.78 = 100,341 um^2, against at most 101,000 um^2
   * - width over height
     - 0.528, against 0.50 to 0.56
   * - channels
     - centre column channel 11.776 um, pair channels 11.88 um, middle channel
       10.8 um, every one within 12 um

Strips and units
----------------

The top's own logic is placed in groups, as in B0. The strips and the ready
group are fences until the clock tree is built: their cells stay inside, and
other cells stay out. The channel groups (merge, estimate and register port)
only steer global placement and are dropped before the repair steps, because
the repair's buffers over a partition would otherwise find free sites only at
the ends of the centre column channel, up to 200 um from their nets. Cells
that belong to no group, such as the reset and ``merge_start`` registers of
each partition, the repair and clock buffers and the spare islands, are placed
in any channel.

.. list-table:: Groups of the top's logic
   :header-rows: 1
   :widths: 18 34 22 26

   * - Group
     - Area
     - Size (um^2)
     - Holds
   * - west strip
     - x 0 to 4.644, full height, less the ready group
     - 1,857 (B0: 1,652)
     - 1,040 ingress flops and their logic, each level with its partition's
       key pins
   * - ready and reset
     - west strip, 36 um about the middle channel
     - 167
     - the core reset synchronizer, the 16 ``key_ready`` flops and their ready
       gates, beside the 16 ``key_ready`` ports
   * - east strip
     - x 225.5 to 230.256, full height
     - 2,073 (B0: 1,676)
     - 1,040 egress flops, each level with its partition's hash pins
   * - merge
     - both pair channels and the centre column channel between them
     - 6,980 (B0's centre channel: 4,818 for merge and estimate)
     - the merge unit and the pass controller
   * - estimate
     - the middle channel west and east of the centre column channel
     - 2,020
     - the estimate unit
   * - register port
     - centre column channel, from row 0's middle to the north edge
     - 552 (B0: 460)
     - the register port

B0's placed slice (run r25) has 646 um^2 of cells in its west strip (39%),
511 um^2 in its east strip (31%), 1,638 um^2 in its centre channel (34%) and
105 um^2 at its register port (23%). The same cells take 32%, 25%, 18% and
19% of the narrow slice's areas, so every group has room for its hold and
repair buffers.

Each strip is 5 um wide, not half of B0's 8 um, because of the spare flops.
The strip's flops stand level with their partition's pins, two side by side
in each row (2 x 1.35 um for ``SDFHx1``), and a general island that falls in a
strip needs room for a third beside them. With 4 um strips the spare flops of
two islands in the east strip stood 28 and 29 um from their islands, against
the 12 um rule (run r28). A 5 um strip leaves 4.6 um of sites in a row. By unit, the synthesized netlist gives the merge unit and the
pass controller 546 um^2 against 6,988 um^2 (8%), the estimate unit 849 um^2
against 2,032 um^2 (42%), and the register port 66 um^2 against 552 um^2
(12%), before repair. The estimate unit is the densest group, and its
current is the largest in the middle channel. The merge group spans both pair channels, so that each
partition's parity check stands near its merge pins, and the maxima over the
eight words form midway, about 110 um from each pair channel. The estimate
unit takes the middle channel beside it.

The ``key_ready`` ports and their logic sit at the middle of the west edge,
not level with each row. B0's worst ``key_ready`` path runs from the
synchronizer's output through two buffers of a 215 um distribution to a ready
gate and keeps +31.0 ps at SS (run r25), and the asynchronous reset arc from
``rst_core_n`` keeps +102.7 ps of its 400 ps. Down a 436 um strip the same
distribution would be twice as long and miss by about 70 ps. With the
synchronizer, the ready flops and the gates together beside the ports, the
distribution is a few micrometres long. The cost moves to the path from each
partition's ``key_ready`` pin to its ready flop, up to about 178 um for
column 0 and 296 um for partitions 1 and 7 in column 1, with repeaters, which
has the partition's 640 ps output budget (B0: +424.5 ps). The partitions'
``init_done`` outputs run up to 288 um to the same ready logic under the same
budget. The cost also moves to the
``rst_core_n`` wire from the north-west corner to the middle (about 218 um,
about 70 ps with repeaters, in the 400 ps bound).

Buses
-----

Each row's keys enter the west edge level with that row, and its hashes leave
the east edge level with it. The keys of column 1 (130 wires a row: two lanes
of 64 data bits and a valid) cross column 0, and the hashes of column 0 cross
column 1. Over any partition therefore run 130 bus wires, with the partition's
own ``epoch_swap`` and ready nets, against 98.82 / 0.064 = 1,544 M6 tracks
(8.4%, B0: 26%). M7 runs north and south over the partitions and carries
the north pair's 33 scan wires to the south edge, the ``rst_core_n`` wire and
the record crossing, a few hundred wires against 104 / 0.064 = 1,625 tracks
over each partition.
The longest bus wire runs from the west strip to column 1's key pins, about
120 um, so no repeater is placed by hand. The repair still repeats a bus wire
whose route runs past its 150 um length, and such a repeater stands in the
centre column channel, the only free sites along it, since the partitions'
outlines are blocked to the top's cells. On the routed layout of run r28 the
repair had put 447 repeaters on column 0's hash wires and 6 on column 1's key
wires in the centre column channel, and 10 bus repeaters elsewhere (B0: 3,156
bus repeaters placed by hand in its three column channels). Other nets over 150 um get repeaters from the repair in the
channels that they run along: the north pair's scan wires (about 330 um down
the centre column channel), column 1's ready and ``init_done`` nets, and
``rst_core_n``.

.. list-table:: Lanes on the west and east edges
   :header-rows: 1
   :widths: 14 22 32 32

   * - Row
     - Lanes, north half then south half
     - West ports, y (um)
     - East ports, y (um)
   * - 0
     - 1 and 3, then 0 and 2
     - 338.03 to 396.68
     - 338.03 to 396.68
   * - 1
     - 4 and 6, then 5 and 7
     - 261.04 to 319.69
     - 261.04 to 319.69
   * - 2
     - 9 and 11, then 8 and 10
     - 117.71 to 176.36
     - 117.71 to 176.36
   * - 3
     - 12 and 14, then 13 and 15
     - 40.72 to 99.37
     - 40.72 to 99.37
   * - ``key_ready``
     - 0 to 15, north to south
     - 203.70 to 233.70
     -

Each row's 260 ports (valid and 64 data bits of four lanes) spread evenly over
the span of its partitions' pins, 0.226 um apart, with the two partitions' bits
of one position side by side. The pin order files name each port in order.

Boundary paths
--------------

The paths that cross a partition's pins have the partition's budgets at those
pins: 640 ps outside for keys, hashes, ready and the merge stream, and 250 ps
for ``rst_n`` and ``merge_start``. The ports have their own budgets. B0's
slacks below were measured at SS on run r25's sign-off exports with the
sign-off's OCV. The narrow slice's lengths are Manhattan distances in the
planned floorplan, and its slacks are estimates until its own run.

.. list-table:: Boundary paths
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - Path
     - Budget
     - B0 length, slack
     - Narrow length
     - Expected
   * - S0 to S1, keys into a partition
     - 640 ps
     - up to 350 um, +255.0 ps
     - up to 120 um
     - more than B0
   * - S6 to S7, hashes to the egress
     - 640 ps
     - up to 350 um, +417.4 ps
     - up to 120 um
     - more than B0
   * - ``merge_data`` into the merge unit
     - 640 ps
     - up to 170 um, +65.7 ps
     - up to 105 um to the parity check, 213 um to the middle
     - about B0's
   * - ``merge_valid``, ``drained`` into the merge unit and pass controller
     - 640 ps
     - +130.1 ps, +238.8 ps
     - up to 213 um
     - about B0's
   * - ``rst_n``, from one register for each partition
     - 250 ps
     - +148.7 ps
     - the register stands by its partition's pin
     - about B0's
   * - ``merge_start``, from one register for each partition
     - 250 ps
     - up to 171 um, +289.4 ps
     - the register stands by its partition's pin, up to 287 um from the
       pass controller in the cycle before
     - about B0's
   * - ``key_ready`` and ``init_done`` into the ready logic
     - 640 ps
     - +424.5 ps
     - up to 296 um
     - less than B0, with repeaters
   * - ``key_ready`` ports, clocked and reset arcs
     - 470 ps, 400 ps
     - +31.0 ps, +102.7 ps
     - a few um, and 218 um from ``rst_core_n``
     - more than B0
   * - hash ports
     - 450 ps
     - +203.6 ps
     - a few um
     - about B0's
   * - key inputs
     - 400 ps
     - +163.1 ps
     - a few um
     - about B0's
   * - record crossing, estimate to register port
     - 870 ps bound
     - up to 200 um, +160.8 ps
     - up to 270 um
     - about 30 ps less than B0

Every one of these is timed flat across the hierarchy at SS and FF, S0 to S1
and S6 to S7 included.

Clock
-----

``clk_core`` and ``clk_reg`` enter at the north edge above the centre column
channel (about x = 115 um), where the register port stands. The core tree runs
down the centre column channel to the north pair channel (about 107 um) and
the south pair channel (about 327 um), along each pair channel to the four
partitions' clock pins (x = 57.2 and 173.0 um), and along the pair and middle
channels out to both strips, whose flops spread over their full height. The
requirements fix only the register port's edge, and this entry keeps the
trunk and both clocks' ports above the register port.

Each partition clock pin is given the partition's mean insertion delay at SS
(156.7 ps in B0's views) plus a margin of 28 ps as its sink delay, 184.7 ps,
so that the top's flops are balanced with the partitions'
registers and not with their pins. The clock check compares the partition's
routed insertion with the 156.7 ps that the tree read (2 ps budget), and the
margin apart. B0's tree left the partitions' registers 11.2 ps (SS) and
5.8 ps (FF) before the top's flops. The narrow slice plans an offset of 0 ps,
held to within 10 ps either way at SS and FF by the clock check. With the
fast grade's 20 ps margin its routed layout put the partitions' registers
8.7 ps (SS) and 8.8 ps (FF) after the top's flops with the flow's extraction,
and with 28 ps +1.6 ps and +7.0 ps (run r28). The offset at FF moves less
than at SS, because the partition's insertion shrinks more from SS to FF
(156.7 to 95.5 ps) than the top's tree does. B0's worst hold at FF,
+3.9 ps, lay inside the top (merge unit to estimate unit), not across the
partitions' pins, where S0 to S1 kept +45.7 ps and S6 to S7 +31.9 ps. The
narrow slice's repair pads hold to 10 ps at both corners, in place of B0's
5 ps, so that at least +5 ps of hold remains at FF after sign-off's
extraction, across the hierarchy and inside the top.

Every tree pin keeps its slew within 75 ps at every corner and mode. The
trunk of 327 um needs a buffer about every 100 um at SS, which the tree
builder gives it.

Supply
------

The narrow slice has B0's cells and clock, so it draws about 466 mA a rail,
as B0 does. M9 straps are 2.0 um wide every 6.4 um for each rail, 35 for VDD
and 36 for VSS across the 230 um width (B0: 72 across 463 um), and M8 straps 2.0 um wide
follow the pads as derived above, 39 a rail. Stacks from the channel
straps and onto the partitions' pads take six rows of cuts, as in B0. The
west strip keeps B0's area and cells, half as wide and twice as tall, so it
has two M5 channel straps in place of four but crosses twice as many M8
straps, so it has about as many stacks to M8 as B0's strip. B0's worst drop, 0.63% on
VDD, lay in the west strip, so the narrow slice's is expected at about
0.63% against its 1.0% share. The partitions keep their own 2.0% share, and
their views are B0's. The bump pitch estimate is run again on the narrow
slice's grid.

Spares and chains
-----------------

The spares follow B0's rules: 32 general islands at the middles of the groups
that recursive bisection of the placed function cells gives, one register port
island of 111 cells on ``clk_reg``, and register islands of 53 cells at the
merge unit and at the estimate unit. That is 601 spare cells (2.0% of the
top's 30,222 function cells) and 47 tie cells, with 64 spare flops, 16 on
``clk_reg`` and 48 on ``clk_core``, and the revision straps of ``ID``.

The partitions' 32 chains come out at their south-edge pins in the pair
channels and run to their ports on the south edge, column 0's to the west of
the top's chains and column 1's to the east. The top's own flops are stitched
by place into four ``clk_core`` chains of about 810 flops and one ``clk_reg``
chain of 129, each within 1,000 flops.

Checks of the narrow slice
--------------------------

The narrow slice is signed off against its own limits, with the levels check
reading the sign-off of ``hll_partition_fast``. Every own check of B0's slice
runs on it: scan shift through every chain, the four-state reset simulation,
flat timing across the hierarchy (S0 to S1 and S6 to S7 at SS and FF), the
layout check with the new aspect ratio and channel widths and every
partition's offset to the M4 track and site row grids, the clock and clock
slew checks, ``rst_reg_n`` to ``reg_ack``, the merge pass's cycles, the spare
inventory and the ID straps, and the bump pitch estimate.
