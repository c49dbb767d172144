===========================
Hooking-HLL slice interface
===========================

This document specifies what you see at the ports and registers of the slice
(``hll_slice``) and of its partition (``hll_partition``), fully enough to verify
the block from. Sixteen key lanes enter on valid and ready, each key's hash
leaves a fixed number of cycles later, and a request and acknowledge register
port swaps sketches and returns the distinct-count estimate. The plan behind it
is in the *Hooking-HLL slice specification*.

Every synchronous port is sampled and launched on the rising edge of its clock.
The fast grade (1.15 GHz, ``clk_core`` 0.870 ns) has this interface exactly,
with the same latency and cycle counts, and only the core clock's period
differs.


Slice ports
===========

``L`` is the number of lanes, 16 for ``LANES_PER_PARTITION`` = 2. Lane ``i``
uses ``key_valid[i]``, ``key_data[64i+63:64i]``, ``key_ready[i]``,
``hash_valid[i]`` and ``hash_data[64i+63:64i]``.

.. list-table:: ``hll_slice`` ports
   :header-rows: 1
   :widths: 20 7 10 9 11 43

   * - Port
     - Dir
     - Width
     - Side
     - Clock
     - Use and budget
   * - ``clk_core``
     - in
     - 1
     - north
     -
     - core clock, 0.943 ns (0.870 ns in the fast grade)
   * - ``rst_core_n``
     - in
     - 1
     - north
     - none
     - core reset, asynchronous, active low
   * - ``clk_reg``
     - in
     - 1
     - north
     -
     - register port clock, exactly 4.0 ns, asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - in
     - 1
     - north
     - none
     - register-side reset, asynchronous, active low
   * - ``key_valid``
     - in
     - L
     - west
     - ``clk_core``
     - key present, input delay 400 ps
   * - ``key_data``
     - in
     - 64 L
     - west
     - ``clk_core``
     - key, input delay 400 ps
   * - ``key_ready``
     - out
     - L
     - west
     - ``clk_core``
     - lane can accept a key, output delay 470 ps
   * - ``hash_valid``
     - out
     - L
     - east
     - ``clk_core``
     - hash present, output delay 450 ps
   * - ``hash_data``
     - out
     - 64 L
     - east
     - ``clk_core``
     - hash of the key, output delay 450 ps
   * - ``reg_req``
     - in
     - 1
     - north
     - ``clk_reg``
     - access request, input delay 1.6 ns
   * - ``reg_write``
     - in
     - 1
     - north
     - ``clk_reg``
     - 1 for a write, input delay 1.6 ns
   * - ``reg_addr``
     - in
     - 5
     - north
     - ``clk_reg``
     - register word index, input delay 1.6 ns
   * - ``reg_wdata``
     - in
     - 32
     - north
     - ``clk_reg``
     - write data, input delay 1.6 ns
   * - ``reg_ack``
     - out
     - 1
     - north
     - ``clk_reg``
     - access done, output delay 1.8 ns
   * - ``reg_rdata``
     - out
     - 32
     - north
     - ``clk_reg``
     - read data, output delay 1.8 ns
   * - ``scan_en``
     - in
     - 1
     - south
     - none
     - scan shift enable, 1 in shift mode
   * - ``scan_in``
     - in
     - N
     - south
     - chain's own
     - scan data in, shift mode, input delay 2.0 ns
   * - ``scan_out``
     - out
     - N
     - south
     - chain's own
     - scan data out, shift mode, output delay 2.0 ns

N is 37. ``scan_in[31:0]`` and ``scan_out[31:0]`` carry the four chains of each
partition, partition ``p`` on bits ``4p+3:4p``, and bits 36 to 32 carry the top's
own chains.
A chain is clocked by ``clk_core`` or by ``clk_reg``, never both, and both clocks
run at 10 ns in shift mode. ``scan_out`` is 0 in the RTL, before the flow inserts
the chains.


Partition ports
===============

The widths are for ``LPP`` = ``LANES_PER_PARTITION`` = 2, taken from
``rtl/hll_config.vh``. The partition has no parameters at instantiation. Every
input is captured by a register at the partition's edge and every output comes
from a register, so the top sees one register-to-register path on each port.

.. list-table:: ``hll_partition`` ports
   :header-rows: 1
   :widths: 22 7 11 9 51

   * - Port
     - Dir
     - Width
     - Side
     - Use
   * - ``clk_core``
     - in
     - 1
     - south
     - core clock, pin at the middle of the edge
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset from the top's distribution, active low
   * - ``key_valid``
     - in
     - LPP
     - west
     - S0 valid bits of the partition's lanes
   * - ``key_data``
     - in
     - 64 LPP
     - west
     - S0 keys
   * - ``epoch_swap``
     - in
     - 1
     - west
     - swap marker, in step with the keys
   * - ``key_ready``
     - out
     - LPP
     - west
     - partition ready register, the same value on every bit
   * - ``hash_valid``
     - out
     - LPP
     - east
     - S6 valid bits
   * - ``hash_data``
     - out
     - 64 LPP
     - east
     - S6 hashes
   * - ``merge_start``
     - in
     - 1
     - south
     - one-cycle pulse, starts the merge read of the old set
   * - ``merge_valid``
     - out
     - 1
     - south
     - a merge word is present
   * - ``merge_data``
     - out
     - 56
     - south
     - merge word, eight 7-bit fields
   * - ``drained``
     - out
     - 1
     - south
     - no old-epoch update is left after a swap
   * - ``init_done``
     - out
     - 1
     - south
     - the macros are cleared after reset
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - south
     - scan chains in
   * - ``scan_out``
     - out
     - 4
     - south
     - scan chains out


Keys and hashes
===============

A lane accepts a key at a rising ``clk_core`` edge at which ``key_valid`` and
``key_ready`` are both 1, and ``key_data`` is captured at that edge. The lanes are
independent, except that the lanes of one partition share one ready value
(with two lanes per partition, ``key_ready[2p]`` always equals
``key_ready[2p+1]``). ``key_ready`` comes from a
register and does not depend on ``key_valid``. You may raise or drop
``key_valid`` at any edge, and ``key_data`` matters only at an acceptance.

For a key accepted at edge t, ``hash_valid`` is 1 and ``hash_data`` holds its
hash after edge t+7, so the downstream stage samples it at edge t+8. The latency
is 8 cycles on every lane, within the specification's limit of 9. The hash port
has no ready, so the downstream stage must take a hash in every cycle in which
``hash_valid`` is 1. Each lane delivers its hashes in acceptance order.
``hash_data`` is undefined while ``hash_valid`` is 0. Hashes are produced for
every accepted key, whatever the state of swaps and passes.

The hash is fmix64 of the key. The index and rank that the sketch takes from it
are ``j = h[63:52]`` (bank ``j[11:10]``, word ``j[9:3]``, field ``j[2:0]``) and one
plus the leading zeros of ``h[51:0]``.

.. list-table:: Reference hashes
   :header-rows: 1
   :widths: 26 26 12 8 8 8 8

   * - Key
     - Hash
     - j
     - Bank
     - Word
     - Field
     - Rank
   * - ``0000000000000000``
     - ``0000000000000000``
     - 0
     - 0
     - 0
     - 0
     - 53
   * - ``0000000000000001``
     - ``b456bcfc34c2cb2c``
     - 2885
     - 2
     - 104
     - 5
     - 2
   * - ``0123456789abcdef``
     - ``87cbfbfe89022cea``
     - 2172
     - 2
     - 15
     - 4
     - 1
   * - ``ffffffffffffffff``
     - ``64b5720b4b825f21``
     - 1611
     - 1
     - 73
     - 3
     - 2

With every lane offering a key in every cycle, uniform keys must be accepted at
0.9375 keys per lane per cycle or more (15 keys per cycle for the slice). A key
pattern that sends all of a lane's keys to one bank lowers the rate, but no
accepted key is ever lost.


Register port
=============

Protocol
--------

The port uses a four-phase request and acknowledge on ``clk_reg``:

1. You drive ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raise
   ``reg_req``. Keep all four stable until ``reg_ack`` is 1.
2. At the first edge at which ``reg_req`` is 1 and the acknowledge register is
   0, the block performs the access and sets the acknowledge register.
   ``reg_ack`` is 1 after that edge. For a read, ``reg_rdata`` holds the data
   while ``reg_ack`` is 1. For a write it is 0.
3. You drop ``reg_req`` after you see ``reg_ack``.
4. At the first edge at which ``reg_req`` is 0, ``reg_ack`` and ``reg_rdata``
   return to 0.
5. You may raise the next request once ``reg_ack`` is 0.

The shortest access therefore takes two ``clk_reg`` cycles. A read returns the
register's value before the access edge, and a write takes effect at that edge.
``reg_ack`` stays 1 for as long as ``reg_req`` is held, and an access is never
repeated while it is.

Register map
------------

``reg_addr`` is a word index. Bits that a table does not list read 0 and are
ignored on writes. Reset values are those after a register-side reset.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 18 14 16 42

   * - Address
     - Name
     - Access
     - Reset value
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x484C4C01, in B1 0x484C4C02
     - block identifier and revision
   * - 0x01
     - ``CONTROL``
     - WO, reads 0
     - 0
     - bit 0 ``SWAP``, write 1 to request a swap and merge pass
   * - 0x02
     - ``STATUS``
     - RO and W1C
     - 0x01, with ``CORE_DOWN`` following the core
     - see the table below
   * - 0x03
     - ``ESTIMATE_LO``
     - RO
     - 0
     - E[31:0] of the last completed pass
   * - 0x04
     - ``ESTIMATE_HI``
     - RO
     - 0
     - E[47:32] in bits 15:0
   * - 0x05
     - ``PARITY_COUNT``
     - RO, any write clears
     - 0
     - bits 15:0, parity errors of all passes since the last clear,
       saturating at 65,535
   * - 0x06
     - ``PASS_ERRORS``
     - RO, B1 only
     - 0
     - bits 7:0, parity errors of the pass that produced ``ESTIMATE``. In
       release 1.0 and B0 the address is reserved
   * - 0x07 to 0x1F
     - reserved
     -
     -
     - read 0, writes ignored

.. list-table:: ``STATUS`` fields
   :header-rows: 1
   :widths: 7 14 10 69

   * - Bit
     - Field
     - Access
     - Meaning
   * - 0
     - ``BUSY``
     - RO
     - a swap is in progress, or the register side is in RECOVER, the
       recovery state after its own reset. Set by an
       accepted ``SWAP`` and by the register-side reset. Cleared by the pass's
       completion, by an abort and at the end of RECOVER
   * - 1
     - ``ABORTED``
     - W1C
     - a core reset ended a swap in progress (never set in RECOVER)
   * - 2
     - ``REFUSED``
     - W1C
     - a ``SWAP`` write was refused
   * - 3
     - ``PARITY``
     - W1C
     - a completed pass found at least one parity error
   * - 4
     - ``CORE_DOWN``
     - RO
     - the core is in reset or clearing its macros (synchronized)
   * - 5
     - ``VALID``
     - RO
     - an estimate has been received since the register-side reset

``E`` is the 48-bit estimate computed as described in the specification,
section *Estimate*. ``ESTIMATE_LO`` and ``ESTIMATE_HI`` change only when a pass
completes, so two reads taken while ``BUSY`` is 0 always form one estimate.

Revisions
---------

Release 1.0, release 1.1 and stepping B0 of release 1.2 have the same register
map, and ``ID`` reads 0x484C4C01 in all three. Stepping B1 reads ``ID`` as
0x484C4C02 and adds ``PASS_ERRORS`` at 0x06, which reads 0 in the others. No
bit that release 1.0 defines changes meaning, so software tells the
revisions apart by ``ID`` alone.

``PASS_ERRORS`` holds the parity error count of the pass whose estimate
``ESTIMATE_LO`` and ``ESTIMATE_HI`` hold. It is loaded, reset and kept exactly
as the estimate is, so reads taken while ``BUSY`` is 0 give one pass's estimate
and its own error count. You can judge each estimate by it without clearing
``PARITY_COUNT``, which keeps counting over all passes.

.. list-table:: ``PASS_ERRORS`` in B1
   :header-rows: 1
   :widths: 36 64

   * - Event
     - ``PASS_ERRORS``
   * - a pass completes
     - takes the pass's count, at the edge at which ``ESTIMATE`` takes the
       pass's estimate. ``PARITY`` is set at that edge if the count is not 0
   * - a pass finds more than 255 parity errors
     - 255, because the pass's count saturates there. ``PARITY_COUNT`` adds
       the same 255
   * - register-side reset
     - 0 from the first synchronous reset edge, as ``ESTIMATE``
   * - core reset, also during a pass (``ABORTED``)
     - kept, as ``ESTIMATE``. An aborted pass loads neither
   * - register-side reset during a pass
     - 0, and the pass's result is discarded, so it stays 0 until the next
       pass completes
   * - write to 0x06
     - acknowledged and ignored
   * - read on the ``clk_reg`` edge at which ``BUSY`` clears at the end of a
       pass
     - returns the value before the edge, as for ``ESTIMATE``
   * - first access after a register-side reset (the fourth ``clk_reg`` edge
       after the release, or the fifth, as the register-side reset table says)
     - reads 0
   * - first access after a core reset
     - reads the value kept from before the reset

Swap and estimate sequence
--------------------------

To take an estimate:

1. Read ``STATUS`` until ``BUSY`` and ``CORE_DOWN`` are both 0.
2. Write 1 to ``CONTROL``. The write is acknowledged whether or not the swap is
   accepted.
3. Read ``STATUS``. If ``REFUSED`` is 1, write 0x04 to ``STATUS`` to clear it and
   start again from step 1.
4. Read ``STATUS`` until ``BUSY`` is 0.
5. If ``ABORTED`` is 1, a core reset ended the pass. ``ESTIMATE`` still holds the
   previous result. Write 0x02 to ``STATUS`` to clear the flag.
6. Otherwise read ``ESTIMATE_LO`` and ``ESTIMATE_HI``. If ``PARITY`` is 1, read
   ``PARITY_COUNT``, then write 0x08 to ``STATUS`` and any value to
   ``PARITY_COUNT`` to clear them.

A swap closes the filling epoch. The keys accepted at the ``clk_core`` edge at
which the swap marker enters S0, and later, belong to the new epoch. The
estimate counts the distinct keys of the closed epoch, that is the keys accepted
from the previous marker's edge, or from the end of the core reset, up to the
edge before this marker. Key acceptance never stops for a swap. The marker's
edge is not visible at the ports, because the request crosses clocks. To check
estimates bit-exactly from the ports, you can keep ``key_valid`` low around the
swap, or, from raising ``reg_req`` until 40 ``clk_core`` cycles after
``reg_ack``, offer on each lane only keys that it has already had accepted in
the closing epoch, and send them again once that window has passed. Either
way the epoch of every distinct key is known whatever the marker's edge.

The core sets ``merge_start`` at most 15 ``clk_core`` cycles after the ``SWAP``
access when the lanes are idle around it. Whatever the traffic, it sets it at
most 47 cycles after the access, which is the case of lane FIFOs full of
old-epoch updates. ``BUSY`` therefore clears at most 575 ``clk_core`` cycles
and 5 ``clk_reg`` cycles after the access, which is 562 ns at 0.943 ns and
520 ns in the fast grade. The specification derives these counts in section
*Pass controller*.


Resets at the ports
===================

The minimum length of each reset is given in the specification, section
*Resets*. Both clocks must run continuously, during a reset and after it. At
power-on you assert both resets together.

.. list-table:: Core reset
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Behaviour
   * - ``key_ready``
     - falls in the cycle in which ``rst_core_n`` is asserted, before any clock
       edge, and no key is accepted from then on. After release it stays 0
       until every partition has cleared its macros, and it is 1 from the 134th
       ``clk_core`` edge after ``rst_core_n`` rises (2 synchronizer edges, 2
       distribution edges, 128 clearing edges, ``init_done`` of all partitions
       and the ready register). The first key can be accepted at the 135th
       edge. Each count is one later if the release falls within the
       synchronizer's recovery window
   * - ``hash_valid``
     - hashes of keys accepted before the reset keep coming, correctly, until
       the first synchronous reset edge, the third or fourth ``clk_core`` edge
       after assertion. ``hash_valid`` is then 0 until the first key accepted
       after the reset reaches the port
   * - register port
     - keeps working. ``CORE_DOWN`` follows the core's ``core_down`` flag,
       which rises at the first synchronous reset edge and falls at the
       ``clk_core`` edge at which ``key_ready`` rises, the 134th after the
       release. An access performed at the third ``clk_reg`` edge after a
       change of the flag, or the fourth, is the first to read the new value.
       A swap in progress ends with ``ABORTED``, and in RECOVER no flag is
       set. ``ESTIMATE``, ``PARITY_COUNT`` and ``VALID`` keep their values
   * - sketch
     - both epochs are lost. The epoch that starts after the reset is counted
       by the next pass

.. list-table:: Register-side reset
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Behaviour
   * - ``reg_ack``
     - falls in the cycle in which ``rst_reg_n`` is asserted, through one
       set arc and one gate from the reset input. At the first ``clk_reg``
       edge after the assertion you see either the acknowledge of an access
       that was performed before the reset, or 0, and from the next edge on
       you see 0. An access that the port takes at that first edge is lost
       with the reset. No access is acknowledged while the reset lasts
   * - ``reg_rdata``
     - 0 from the first synchronous reset edge. It is valid only while
       ``reg_ack`` is 1
   * - first access
     - a request that is high when ``rst_reg_n`` rises, or raised later, is
       performed at the fourth ``clk_reg`` edge after the release, or the fifth
       if the release falls within the synchronizer's recovery window
   * - registers
     - read their reset values, with ``BUSY`` = 1 during RECOVER. RECOVER ends at
       the third consecutive edge at which the core shows neither a pass nor a
       reset. With an idle core that is the sixth edge after release, so a
       ``SWAP`` performed at the fourth to sixth edge is refused and one
       performed at the seventh is accepted
   * - keys and hashes
     - not affected. A pass that was running goes on in the core and clears its
       set, but its result is discarded and ``VALID`` stays 0

When both resets are asserted together, each port behaves as its own domain's
table says, and RECOVER ends only after the core has finished clearing.


Where requests meet
===================

.. list-table:: Outcomes of requests on one resource
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - two lanes send updates to one bank in one cycle
     - each waits in its own lane FIFO, and the bank takes one per cycle in
       round-robin order. Both are applied. The order is free, because a
       register keeps the maximum of its ranks
   * - consecutive updates to one word, in any fields
     - every update sees the result of all updates applied before it, including
       one written on the edge of its own read. The order is free
   * - updates to one field
     - the field holds the maximum rank of all its keys. The order is free
   * - one key on two lanes in one cycle
     - both lanes deliver its hash. The sketch is the same as for one key
   * - a key accepted at the edge at which the swap marker enters S0
     - belongs to the new epoch. A key accepted one edge earlier belongs to the
       old epoch
   * - keys during a swap or a pass
     - accepted as usual into the new epoch, with their hashes
   * - ``SWAP`` while ``BUSY`` is 1 (a pass, or RECOVER)
     - refused: ``REFUSED`` is set, nothing is sent and nothing is queued. The
       running pass is not affected
   * - ``SWAP`` while ``CORE_DOWN`` is 1 (core reset or clearing)
     - refused, as above
   * - ``SWAP`` accepted just before the register side sees a core reset
     - ``BUSY`` is set, then cleared with ``ABORTED`` set when ``CORE_DOWN``
       rises. No pass runs, and ``ESTIMATE`` is kept
   * - core reset during a pass
     - the pass ends with ``ABORTED`` and ``ESTIMATE`` is kept. A reset asserted
       from 4 ``clk_core`` cycles before the core writes the pass's result
       record (edge S+527 of the specification's *Pass timing*) to 3
       ``clk_reg`` cycles after that edge may be reported either as that
       pass's completion or as an abort, and both outcomes are correct
   * - register-side reset during a pass
     - the pass completes in the core and its result is discarded. ``BUSY`` stays
       1 in RECOVER until the pass has ended, and the next swap returns its own
       estimate
   * - core reset during RECOVER
     - no flag is set. ``BUSY`` reads 1 and ``ABORTED`` 0 until RECOVER ends
       after the core has finished clearing, and ``BUSY`` then clears
   * - register-side reset during a ``SWAP`` access
     - if the access was performed before the reset reached the register logic,
       the core may start a pass, whose result is discarded as above.
       Otherwise nothing is sent
   * - ``SWAP`` at the ``clk_reg`` edge at which ``BUSY`` clears
     - refused, because the write sees ``BUSY`` = 1
   * - any access during a core reset
     - performed as usual
   * - any access during a register-side reset
     - not performed and not acknowledged. A request held through the reset is
       performed after it. An access performed at the edge at which the reset
       is asserted loses its acknowledge, and its effect on the registers is
       cleared by the reset
   * - write to a reserved address or to a read-only register
     - acknowledged and ignored
   * - write to ``CONTROL`` with bit 0 = 0
     - no effect
   * - W1C write to ``STATUS``
     - each of ``ABORTED``, ``REFUSED`` and ``PARITY`` clears where the written
       bit is 1 and stays where it is 0. ``BUSY``, ``CORE_DOWN`` and ``VALID``
       ignore writes
   * - W1C write on the edge at which the block sets the same flag
     - the flag stays set
   * - write to ``PARITY_COUNT`` on the ``clk_reg`` edge at which ``BUSY``
       clears at the end of a pass
     - the count becomes the error count of that pass
   * - read on the edge at which a register changes
     - returns the value before the edge
