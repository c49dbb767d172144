=============
Design review
=============

The plan of the slice was reviewed before design work by reviewers who had no
part in it and were given only the requirements and the plan. They worked
concrete cases through it, recomputed its budgets and reported the faults that
they could show. Findings R1 to R16 came from that review, and R17 to R19 from a
second review of the corrected plan. R20 to R23 came from reading the landed
design against the requirements after the routed freeze. Every fix below is part of the
specification. A serious finding is one that gives a wrong result, a lost key, a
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
       output of its domain's reset synchronizer, a path bounded by
       ``set_max_delay``.
     - ``test=reset_alone``, reset asserted in mid-traffic at every phase of a cycle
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
