=============
Design review
=============

The plan of the slice was reviewed before design work by reviewers who had no
part in it and were given only the requirements and the plan. They worked
concrete cases through it, recomputed its budgets and reported the faults that
they could show. Findings R1 to R16 came from that review, and R17 to R19 from a
second review of the corrected plan. R20 to R23 came from reading the landed
design against the requirements after the routed freeze. R24 to R32 came from a
review of the fast grade's plan by a reviewer who was given only the
requirements, the specification and the fast grade's targets. RB1 to RB10 came
from the review of the plan for revision B (spare cells in B0 and the
metal-only change B1), and RB11 to RB27 from a review of the specification's
revision B section by a reviewer who was given only the requirements, the
specification and the targets of revision B. RN1 to RN4 came from the review of
the plan for the narrow slice, and RN5 to RN15 from a review of
the specification's narrow slice section by a reviewer who was given only the
requirements, the specification and the narrow slice's targets. Every fix
below is part of the specification. A serious finding is one that gives a wrong result, a lost key, a
hang or a missed target, and each is covered by a testbench run or a flow run.

Testbench runs are named by their ``test`` plusarg.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The bank forwarded the last word it wrote with no age limit. After an
       epoch wrote a word, the merge cleared it and the bank stayed idle, the
       first update to that word in the next epoch of the same set took the
       stale value instead of 0. About 22% of busy, idle, busy epoch sequences
       corrupted a register, and a core reset during an idle period did the
       same.
     - serious
     - Forward only to a read sampled on the edge of the stored write, marked by
       a valid flag that lasts one cycle.
     - ``test=epochs``, bit-exact against the model
   * - R2
     - ``drained`` was a level with no tie to the swap. All partitions still
       showed it from the last pass during the 7 cycles before the marker left
       their pipelines, so the merge started at once, read the set that was
       already cleared (estimate 0), and then cleared the new filling set under
       live traffic.
     - serious
     - ``drained`` is cleared when ``epoch_swap`` enters S1 and set only after
       the flip, once no old-epoch update is left. The merge reader latches its
       set at ``merge_start``.
     - ``test=swap_traffic``
   * - R3
     - The merge read a word and cleared it on the same edge. The macro returns
       undefined data for such a read, so all 512 words of every partition read
       as unknown.
     - serious
     - Clear each word on the edge after its read, from the registered read
       address.
     - ``test=estimate``, on the RTL and on the netlist with the macro model
   * - R4
     - ``key_ready`` came from a flop with a synchronous reset, so it stayed high
       for the distribution depth after ``rst_core_n`` fell, and the keys handed
       over in that window were dropped. ``reg_ack`` had the same window.
     - serious
     - Each port is the AND of its register and the asynchronously asserted
       output of its domain's reset synchronizer. The path to ``key_ready`` is
       bounded by ``set_max_delay``, and the path to ``reg_ack`` is cut for
       setup and held below 2,200 ps by ``make reset-ack-delay``.
     - ``test=reset_alone``, reset asserted in mid-traffic at every phase of a
       cycle, and ``make reset-ack-delay``
   * - R5
     - A core reset during a pass left the toggle as it was, so ``BUSY`` stayed
       set for ever. With the toggle at 1, its return to 0 read as a finished
       pass with estimate 0, and a register-side reset with the toggle at 1 read
       a false completion.
     - serious
     - The core's reset state crosses to ``clk_reg`` as ``core_down``.
       ``BUSY`` clears with ``ABORTED`` and the last estimate is kept. The
       register side reloads its edge register from the synchronized toggle
       after either reset.
     - ``test=reset_phases``
   * - R6
     - The clock gates were closed during the synchronous reset, so the bank,
       merge and estimate flops behind them were never reset. Gate-level
       simulation from all ones showed a set parity flag and a false
       completion.
     - serious
     - The enable of every gate is forced on while its domain's reset is
       asserted, and the minimum reset lengths include the gate's enable.
     - ``test=reset_alone`` from random and all-ones start states, and the
       four-state reset simulation
   * - R7
     - The lane count was chosen by comparing a synthesized cell count with the
       required 193,000, which is a placed count. Taps, repeaters and port and
       hold buffers add about 9,000 at the top and 2,700 per partition, so the
       rule would have picked 3 lanes, about 265,000 cells placed.
     - serious
     - Compare placed counts, the first synthesis plus the taps and buffers of
       the first placement.
     - first synthesis and first placement cell counts of each level in the
       run table
   * - R8
     - Four face-to-face macro pairs with 10 um channels need 107 um, more than
       the 100 um partition, and an 8 um channel cannot hold a bank's FIFOs.
     - serious
     - Only the read-max-write loop and forwarding register sit in the 8 um
       channels. The FIFOs and arbiters go in a band south of the macro row,
       and the partition is about 104 um wide.
     - floorplan check, and the partition placement run with its utilization
       and congestion
   * - R9
     - The fmix64 constants give about 1,330 carry-save adders per lane. Mapped
       as XOR pairs they are about 27% of the partition in XOR-type cells, much
       of it at the smallest size that the kit update bans, so the ECO would
       change more than 15% of the instances.
     - serious
     - Map the carry-save rows to ``FAx1`` and ``HAxp5``, and measure the share
       of the banned classes in every netlist from the first synthesis on,
       keeping it near 10% or below.
     - banned-class share on every synthesis, and the ECO's share of unchanged
       instances
   * - R10
     - The top's clock tree was balanced to the partition clock pins and not to
       the partition registers. An S0 to S1 path into column 0 was captured
       about 110 ps late at FF and missed hold by about 85 ps on every bit.
     - serious
     - The partition's insertion delay at SS and FF is a stated budget, and the
       top's tree uses it as the sink delay of each partition clock pin. Hold
       across the hierarchy is checked on S0 to S1 and S6 to S7.
     - flat timing at FF across the hierarchy
   * - R11
     - Both stages of each reset synchronizer need ``DFFASRHQNx1``, which has no
       scan form, so the rule that every flop except first synchronizer stages
       is scanned could not be met.
     - minor
     - The four reset synchronizer flops are listed as non-scan with their
       reason.
     - floorplan and scan check (chains), and the scan shift simulation
   * - R12
     - The cell limits of 44,000 and 34,000 read as twice the planned sizes.
     - minor
     - No change. Each limit is a ceiling at twice the level's estimate,
       because synthesis settings alone move the count by half. The real size
       is held by the lane-count rule and by the floorplan, which is sized from
       the first synthesis.
     - cell counts in the run table
   * - R13
     - The latency goal read ``bench_latency_cycles``, which only the workload
       run reports.
     - minor
     - The goal is on ``bench_max_latency_cycles``, at most 9 cycles. Every
       testbench run prints ``max_latency_cycles``, the largest latency over
       all its lanes, and the goal reads the workload run's value. Every run
       also fails by itself when lanes differ or a latency exceeds 9.
     - every testbench run
   * - R14
     - A pass limit of 540 cycles was looser than the required 520 or so.
     - minor
     - At most 528 cycles from ``merge_start``, with the pipeline depths derived
       in the specification.
     - ``test=estimate``
   * - R15
     - The slice limits gave a macro power, but only the partitions contain
       macros.
     - minor
     - Removed from the slice limits. The partitions' own power-grid runs carry
       the macro power.
     - partition IR drop run
   * - R16
     - The plan gave the ready round trip as 9 cycles, and counted edge by edge
       it is 10.
     - minor
     - The specification counts it exactly. With the key admitted on the edge
       after the top's ready register loads, 11 keys can still reach one FIFO,
       so the reserve is 11.
     - ``test=hotspot``, every key of a lane into one FIFO with no key lost
   * - R17
     - After a register-side reset during a pass, the old pass's completion
       arrived once the register side was idle again, so its estimate was
       returned for the next swap.
     - serious
     - After its reset the register side stays in RECOVER, with ``BUSY`` set
       and swaps refused, until ``pass_running`` and ``core_down`` have crossed
       and been low for three consecutive cycles.
     - ``test=reset_phases``
   * - R18
     - A core reset could look like a finished pass, because the toggle's return
       to 0 and the reset flag crossed on separate synchronizers and the toggle
       could arrive first.
     - serious
     - ``core_down`` is set no later than the toggle resets, the toggle's
       synchronizer has one more stage, and toggle edges are ignored while
       ``core_down`` is seen high.
     - ``test=reset_phases``
   * - R19
     - A key repeated without end on one lane after a swap kept a new-epoch
       update in the partition at all times, so ``drained`` never rose and the
       pass never started.
     - serious
     - ``drained`` ignores new-epoch updates and waits only for old-epoch ones.
     - ``test=swap_traffic``, a swap under an endless repeated key on one lane
   * - R20
     - Mutants survived that a better test could catch. ``PARITY_COUNT`` never
       passed 64 errors in any run, so its upper bits were untested. A macro
       clock gate held open changed no port value, although the specification
       puts the bank pipelines behind gates. ``drained`` could rise while
       old-epoch updates still waited in a lane FIFO, and no run had a backlog
       large enough to lose one.
     - serious
     - No design change. ``test=estimate`` saturates the count, the macro
       model fails an idle clock edge outside reset, an update written into a
       macro while the merge sweeps it and clears out of order, and the backlog
       swaps of ``test=hotspot`` keep one lane at full rate until the swap has
       crossed.
     - ``test=estimate``, ``test=hotspot``, the macro model in every run, the
       sign-off command's mutant check
   * - R21
     - Clock crossings were simulated with ideal synchronizers at two
       ``clk_reg`` phases, so the windows in which either outcome is allowed
       were met only where the runs happened to fall.
     - serious
     - A synchronizer model may take each change one destination cycle late,
       and the reset, refused-swap and swap runs are swept over seeds and
       ``clk_reg`` phases. The sweep found a testbench margin one ``STATUS``
       poll short, and no RTL fault.
     - ``make crossing-sweep``, short in the landing checks, long in ``make
       signoff``
   * - R22
     - The exception from ``rst_reg_n`` to ``reg_ack`` was argued from the
       limits alone, with no figure for the path.
     - minor
     - The constraints and the interface give what the requester sees and why
       no bound is needed. The path is timed on the routed slice against one
       ``clk_reg`` cycle less the output delay.
     - ``make reset-ack-delay`` in ``make signoff``
   * - R23
     - The recorded figures disagreed. The sign-off record still held an
       earlier run's partition slack, and the targets table gave some results
       without a figure or a run.
     - minor
     - Every level's figures are recorded by one ``make signoff`` at one
       commit, and the targets table is brought to that run.
     - the whole sign-off run r08
   * - R24
     - The slice's path from a partition's ``merge_data`` into the merge
       unit had +68.2 ps at 0.943 ns in release 1.0, so -4.8 ps at 0.870 ns on
       the same layout. Its slice share, about 724 ps, exceeds the 640 ps that
       the fast split gives the slice.
     - serious
     - No change to the split. The fast slice is synthesized, placed and
       repaired for 0.870 ns, and the path then keeps +87.2 ps at SS, so the
       slice's share is within the 640 ps.
     - fast slice sign-off (``slack``), run r14
   * - R25
     - "No RTL change" rested on a partition run alone. The slice's estimate
       divider (-36.2 ps), the rest of the estimate unit (-17.8 ps) and the
       merge unit (-22.8 ps) failed at 0.870 ns on release 1.0's ECO layout,
       with one spare cycle (527 of 528) among them.
     - serious
     - The fast slice was built before the decision was written: +30.6 ps at
       global route, and every slack item of its sign-off passes. The merge
       pass is measured at 527 cycles at both periods.
     - run r14, ``make pass-timing`` (run r16)
   * - R26
     - The bank loop was argued from the macros' mean clock arrival, which
       says nothing of one loop. In release 1.0 bank 3's write clock came
       38 ps before its launching flop, and the first fast run showed the hold
       repair padding macro inputs.
     - serious
     - The specification gives each macro's clock arrivals and its loop's
       worst setup and hold with the hold buffers on the path. The fallback is
       a later write clock for one macro's gate, paid for in hold.
     - ``make bank-loop`` on each partition's sign-off run (runs r08, r13)
   * - R27
     - The ninth-cycle fallback put a register at the existing S3 boundary,
       which gains no slack when all four mixer stages miss, and left out that
       a later FIFO write lengthens the ready round trip, so that a FIFO could
       overflow by one entry.
     - serious
     - The fallback is written as a five-stage mixer with one more FIFO
       reserve entry and about 130 more flops per lane. It was not needed.
     - specification, fast grade decisions
   * - R28
     - The plan had no supply derivation for the higher current: at the
       clock ratio alone the slice's 0.89% drop becomes about 0.97% of its
       1.0%.
     - serious
     - The fast slice's M8 and M9 straps are derived from its current, and
       the bump pitch estimate is made again for the fast grade.
     - fast slice sign-off (``ir``), run r15
   * - R29
     - The plan did not say how the unchanged testbench runs at 0.870 ns.
       Times in nanoseconds fall later in cycles, and a reset length in
       nanoseconds would no longer be 16 cycles.
     - minor
     - The testbench takes ``+period_ns`` from the sign-off command and
       counts reset lengths in cycles of it. The parity run fails by itself if
       its corruption misses the idle sketch. All eleven runs pass at 0.870 ns.
     - fast levels' sign-off (``bench``, ``gatesim``)
   * - R30
     - Hold across the hierarchy seemed checked at FF only.
     - minor
     - No change. The flat timing run checks hold at SS and at FF, with S0 to
       S1 and S6 to S7 reported apart.
     - ``make fast-flat-timing`` in ``make signoff``
   * - R31
     - The plan quoted S6 to S7 as keeping about 300 ps at 0.870 ns, where
       502.5 ps less 73 ps is about 430 ps, and did not count the partition's
       larger inside share into S0 to S1.
     - minor
     - Figures corrected. The fast grade's flat timing gives S0 to S1
       +277.5 ps and S6 to S7 +394.8 ps at SS (runs r14 and r17).
     - ``make fast-flat-timing``
   * - R32
     - The plan left out figures that an integrator or verifier needs: the
       cell count against release 1.0, the fast insertion delay and skew, and
       the synchronizers' mean time between failures.
     - minor
     - The specification compares both grades' partitions, the integration
       guide's fast grade section gives the clock figures, and the mean time
       between failures is listed as not analysed, since the kit gives no
       metastability data.
     - specification, integration guide
   * - RB1
     - Spares spread only in proportion to the logic leave the register port,
       about 120 ``clk_reg`` flops among 30,000 cells, with 12 to 36 spares and
       2 to 7 spare flops. A new 8-bit ``clk_reg`` register with load, reset
       and a read term needs 8 flops and 40 to 50 gates on ``clk_reg``, and
       ``clk_core`` spares cannot stand in, so B1 would fail by construction.
     - serious
     - Each clock domain's island at a likely place of change holds enough for
       a stated class of change. The register port's absorbs one new 16-bit
       ``clk_reg`` register with load enable, synchronous reset and read term.
     - spare report of B0 (run r20); B1 made with B0's spares only (run r22)
   * - RB2
     - Finding the logic that differs between two syntheses cannot work: no
       tool computes a functional patch, gate and net names do not match, and
       copying fan-in cones would need 80 to 100 spares for the read data
       alone.
     - serious
     - The patch is a gate-level netlist on the spare masters, written by hand,
       that taps B0's nets found by query and is proven equal to the patched
       RTL.
     - ``equiv`` and ``rtl`` in the sign-off of ``hll_slice_fast_eco`` (run r25)
   * - RB3
     - An incremental route of the touched nets also moves neighbours and the
       clock trunks in the centre column channel. The frozen clock tree
       compares cells, places and sinks only, and no buffer may repair slew,
       skew or hold.
     - serious
     - Only the touched nets are routed and every other wire is held. An own
       check shows that the rerouted nets are exactly the touched ones and that
       none is a clock net, and flat timing and clock slew run on B1.
     - ``rerouted_nets_b1`` (``make fast-metal-eco-check``) and its fault; ``flat_timing_b1``, ``clock_slew_slice_b1`` (run r25)
   * - RB4
     - The plan gave no measured time for a seven-level sign-off, only an aim of
       about three hours.
     - serious
     - Release 1.1's whole run from a clean checkout was measured at 135.8
       minutes, and the release 1.2 run judges levels side by side.
     - wall time of the recorded release 1.2 run, 167 minutes (run r25)
   * - RB5
     - A new field in the reserved bits 23:16 of ``ESTIMATE_HI`` would break
       software that joins the two estimate words, and only on passes with
       errors.
     - minor
     - The count is a new register, ``PASS_ERRORS`` at 0x06, and no bit that
       release 1.0 defines changes meaning.
     - B1's testbench patch (``test=parity``, ``test=estimate``), ``bench`` of ``hll_slice_fast_eco`` (run r25)
   * - RB6
     - "No crossing is added" hid eight new ``clk_reg`` destinations of the
       record crossing, which need its bound and its crossing entries.
     - minor
     - They are further destinations of the record crossing. Its bound runs to
       every ``clk_reg`` register and its entry covers every destination, so
       both apply unchanged.
     - ``crossings`` and ``exceptions`` in the sign-off of ``hll_slice_fast_eco`` (run r25)
   * - RB7
     - Flipping an ``ID`` bit by swapping a tie-high master for a tie-low one
       changes base layers and counts as a resized cell, and a define would
       edit release 1.0's RTL files.
     - minor
     - Each bit is a rewire between its own tie-high and tie-low cells, which
       both exist, in a file that only B0's design files name.
     - ``frozen`` (``cells_resized``) of ``hll_slice_fast_eco`` (run r25)
   * - RB8
     - The partition's chains hold 938 to 941 flops, so spare flops stitched by
       location could push one past 1,000.
     - minor
     - The 40 spare flops are spread evenly, 10 to each of the four chains.
     - layout check of B0 (chain lengths)
   * - RB9
     - The plan did not say when spares are made, and spare flops made after
       the clock tree or outside the chains could not be used by metal only.
     - minor
     - Spare flops exist before the tree is built and are stitched into their
       domain's chains. The specification gives the reason for cells without
       function in B0.
     - scan shift through every chain of B0 and of B1
   * - RB10
     - CI was already over its aim, and the plan named nothing that pays for
       B1's checks.
     - minor
     - The landing checks drop the steps that release 1.0 and the fast grade
       duplicate, and the trade is written in the verification plan.
     - landing checks' time (run r24)
   * - RB11
     - A bank-control change that sends a new spare flop's output through one
       gate into a macro's ``wen_in`` arrives about 41 ps after the clock at
       FF, against the macro's 50 ps hold, 8 ps of uncertainty and its later
       clock: a miss of 37 to 42 ps, which no added buffer may mend and the
       island's 16 gates could not delay.
     - serious
     - Each bank-control island has four ``BUFx2`` spares for hold delay, about
       10 ps each at FF, enough for one such path. The class says so.
     - spare report and the bank islands' FF clock arrivals against the macro
       clock pins (run r20)
   * - RB12
     - The estimate unit's class (8 flops and about 40 gates) did not fit its
       register island of 48 cells, which leaves 32 gates after the flops and
       their inverters.
     - serious
     - The class is restated as 8 flops and about 32 gates, and the register
       island grows to 53 cells with hold-delay buffers and one more inverter.
     - spare report of B0 (run r20)
   * - RB13
     - The multiplexer recipe needed one inverter more than each island held,
       for the shared inverted select.
     - minor
     - Each island with multiplexers has one inverter more than its flops.
     - spare report of B0 (run r20)
   * - RB14
     - B1's shortest new paths, from a spare flop through two gates to the read
       data register, meet hold at FF only if the ``clk_reg`` skew between them
       stays under about 30 ps.
     - minor
     - B1 maps every path with at least two gates after its flop and keeps the
       island's buffers for delay. Hold at FF is judged by the sign-off of B1
       with no margin taken away.
     - ``slack`` of ``hll_slice_fast_eco`` at FF (run r25)
   * - RB15
     - The utilization target was not measurable with spares: about 54.55% with
       them and 54.1% without, with no band stated.
     - minor
     - The layout check counts spares, holds the band after placement and
       reports the routed figure with and without spares.
     - layout check of B0 (run r20)
   * - RB16
     - The supply below M8 was not derived again, and with the spares' clock
       load the slice's drop would stay about 0.96% of its 1.0% share.
     - minor
     - The channel straps, stacks and pads are derived again from B0's current
       for at least 0.1 points of margin, with a new bump pitch estimate.
     - B0 supply (run r21)
   * - RB17
     - Keeping the straps' tie cells by name alone would not stop synthesis
       from propagating the constants or a tie fan-out repair from replacing
       them.
     - minor
     - Synthesis keeps the straps as written, the layout marks them like the
       spares, and the layout check confirms one net from each tie to its read
       path.
     - B0 synthesis and layout check (run r20)
   * - RB18
     - The equivalence of B1 needs a correspondence between the used spare
       flops, which keep their names, and the new register's bits, whose stored
       value may be inverted.
     - minor
     - The patch gives the map from spare flops to register bits, with their
       phase.
     - ``equiv`` and ``rtl`` of ``hll_slice_fast_eco`` (run r25)
   * - RB19
     - The crossing bound of the fast grade read as one 0.943 ns period.
     - minor
     - The specification states 0.870 ns for the fast grade and its revisions.
     - ``exceptions`` of the fast levels
   * - RB20
     - The first access after a register-side reset was given as the fourth
       edge in one table and the fourth or fifth in another.
     - minor
     - The ``PASS_ERRORS`` table refers to the register-side reset table.
     - none needed
   * - RB21
     - The partition's count was given as taps excluded in one table and taps
       included in another.
     - minor
     - Both tables give 19,818 standard cells with taps and macros excluded.
     - none needed
   * - RB22
     - The count table left out the spares' tie cells: 28 in the partition and
       47 in the slice.
     - minor
     - The table has a row for them.
     - spare report of B0 (run r20)
   * - RB23
     - B0 is visible at the scan ports, because its chains are longer than
       release 1.1's.
     - minor
     - The specification and the integration guide say so, with the chain
       lengths.
     - layout check of B0 (chain lengths)
   * - RB24
     - A spare flop cannot become a synchronizer's first stage, because every
       spare is in a chain.
     - minor
     - Stated as a limit of the spares: such a change needs new base layers.
     - none needed
   * - RB25
     - A spare flop used in a bank pipeline or the merge logic runs on the
       ungated clock, against the rule that those run behind clock gates.
     - minor
     - Stated as an exception for metal changes, with its power cost.
     - none needed
   * - RB26
     - Island placement was not measurable.
     - minor
     - The layout check confirms that every cell of an island lies within
       12 um of the mean of its cells' places.
     - layout check of B0 (run r20)
   * - RB27
     - The reason given for LVT spares did not follow.
     - minor
     - The reasons are the SLVT share and leakage.
     - none needed
   * - RN1
     - The narrow slice would have been judged against B0's slice limits,
       whose outline goal is B0's 462.672 x 215.460 um (99,400 to
       99,950 um^2, width over height 2.15), so a slice of about 230 x 436 um
       fails by construction, and its new aspect ratio had nothing to hold it.
     - serious
     - The narrow slice has its own limits: B0's slice limits with the outline
       goal replaced by a die area of at most 101,000 um^2. The layout check
       holds width over height to 0.50 to 0.56. The specification says that
       the requirements' 2:1 outline is the product slice's, which stays as it
       is.
     - lock and goals of ``hll_slice_narrow`` at sign-off; layout check of
       the narrow slice (aspect ratio)
   * - RN2
     - Rows 0 and 2 (both R0) stand 209.52 um plus the middle channel apart.
       With an 11.88 um middle channel the south pair's 1,052 key and hash
       pins fall half an M4 track off the top's grid, and with 0.81 um 6 nm
       off, so their wires touch the pin edge or short to the next track. A
       12 um centre column channel puts column 1's south-edge M5 pins 16 nm
       off.
     - serious
     - The channel widths follow the M4 track, site row and pad grids: a
       10.8 um middle channel, an 11.776 um centre column channel on the
       0.432 um grid, and M8 straps that follow each pair's pads with one
       4.455 um step in the middle channel. The layout check holds every
       partition's offset to the track and row grids.
     - layout check of the narrow slice (partition offsets); router
       violations and LVS at sign-off
   * - RN3
     - The pair channels' centres are about 220 um apart, not 110 um, so every
       partition's merge, reset and ``merge_start`` nets, not only the outer
       rows', are up to about 220 um long, and the centre column channel
       beside rows 1 and 2 gives about 2,400 um^2 for the merge and estimate
       units, the repeaters and the trunk, against 4,942 um^2 in B0.
     - minor
     - Figures corrected. The 250 ps budget is checked at all eight
       partitions, the merge group covers both pair channels and the column
       channel between them, and the estimate unit takes the middle channel.
     - flat timing and sign-off of the narrow slice
   * - RN4
     - A clock entering at the north edge travels about 95 um further to the
       strip flops and the south pair's clock pins than in B0, and the strip
       flops are balanced with the partitions' registers, so each output
       (``hash_*``, ``key_ready``) would see that much more clock latency.
     - minor
     - No change to the budgets. Port delays count from the mean clock
       arrival at the level's registers, so insertion delay itself does not
       eat them, and the extra uncommon insertion adds about 3 ps under 5%
       OCV. The specification chooses the north entry above the register
       port.
     - sign-off port budgets of the narrow slice
   * - RN5
     - The sink delay was the partition's insertion "plus a margin" set from
       the first tree's offset, with no value, against the 2 ps budget
       between the partition's insertion and the sink delay. A margin chosen
       to move B0's -11.2 ps to 0 would break that budget as written, and a
       positive one would move the partitions earlier.
     - serious
     - The sink delay is stated: 156.7 ps plus the fast grade's 20 ps margin,
       176.7 ps. The 2 ps budget compares the routed insertion with the 156.7
       ps that the tree read. The offset is held to 10 ps either way at SS
       and FF.
     - clock check of the narrow slice
   * - RN6
     - Column 1's ``key_ready`` pins are 276 to 296 um from the ready group,
       past the 150 um repair length, and ``init_done`` (up to 288 um) was
       missing from the boundary paths.
     - minor
     - Lengths corrected and ``init_done`` added. Both take repeaters under
       the partition's 640 ps budget.
     - sign-off setup of the narrow slice
   * - RN7
     - ``merge_start``, ``drained`` and ``merge_valid`` were given 171 um
       from the die centre, but nothing fixed where their registers stand,
       and from the north pair channel the far pin is 287 um away.
     - minor
     - ``merge_start`` has one register for each partition, which stands by
       its partition's pin, as the ``rst_n`` registers do. The pass
       controller stands in the merge group.
     - sign-off setup of the narrow slice
   * - RN8
     - The groups covered almost every channel while cells of no group (reset
       registers, repair and clock buffers, spares) had to stand in them, and
       the ready group was counted inside the west strip as well.
     - minor
     - The strips and the ready group are fences until the clock tree, with
       the ready group's area taken from the west strip. The channel groups
       only steer global placement and are dropped before repair.
     - placement run of the narrow slice (run r28)
   * - RN9
     - The plan allowed repeaters in the strips as well as the centre column
       channel, and did not say where the other nets over 150 um (the north
       pair's 33 scan wires of about 330 um) get theirs.
     - minor
     - A bus wire's repeater can stand only in the centre column channel. The
       other long nets take repeaters in the channels that they run along.
     - placement run of the narrow slice
   * - RN10
     - The merge and estimate areas were given only together (18%), and if
       the estimate unit holds most of B0's centre cells it fills about 61%
       of the middle channel.
     - minor
     - Each unit's synthesized area is given against its own area: merge and
       pass controller 8%, estimate 42%, register port 12% before repair.
     - placement run and static drop of the narrow slice
   * - RN11
     - The supply was B0's figures, without the new M9 count or a bump pitch
       figure for the new grid.
     - minor
     - 35 M9 straps a rail and 39 M8 straps a rail are stated, the drop is
       measured at sign-off, and the bump pitch estimate is run on the narrow
       slice.
     - sign-off drop and bump pitch estimate of the narrow slice
   * - RN12
     - Each lane's pin positions were missing, and both columns' bits share
       one band, about 130 ports in 28.5 um.
     - minor
     - A table gives each row's lanes and port spans on both edges, and the
       pin order files give every port.
     - layout check of the narrow slice (pin edges)
   * - RN13
     - The narrow outline (0.523) contradicts the requirements' outline of
       about twice as wide as tall.
     - minor
     - No change. The narrow slice serves a slot of another shape, and the
       specification says that the requirements' outline is the product
       slice's, which stays as it is.
     - none needed
   * - RN14
     - The estimate unit's spare island can land at the same point as the
       merge unit's.
     - minor
     - No change. Islands at one point are placed side by side on free sites,
       and the layout check holds each island's cells within 12 um of their
       mean.
     - layout check of the narrow slice (spare islands)
   * - RN15
     - The east strip's area and the reason for the 11.776 um channel were
       misstated.
     - minor
     - Figures corrected: the channel is the widest on the 0.432 um grid
       within 12 um.
     - none needed
