Gateway-FRQ design review
=========================

Before design work the plan was reviewed from the requirements and the plan alone. Each finding was worked through as a concrete case, and the plan was then fixed. DR-1 to DR-13 come from that review, in which two pairs of findings were merged into DR-1 and DR-2. R2-1 to R2-6 come from a second reading of the plan, in which nothing was run, and every one of them held for the plan. The fixes are part of Gateway-FRQ specification and Gateway-FRQ interface. The last column names the bench run, make target or flow check that covers each finding, as described in Gateway-FRQ verification plan.

A serious finding loses, duplicates or corrupts data, hangs the block or misses a target. A moderate one breaks a requirement without either effect.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A write that overtakes an older read in its stream has nowhere to wait, and its freed tag is reused before it leaves.
     - serious
     - Order slots for every port and stream in the top, host tags kept in the partition, tags freed on arrival.
     - ``test=reorder``, ``make model`` (message model)
   * - DR-2
     - Two single-port ROB macros cannot take both channels' parked beats, and a beat is lost.
     - serious
     - One ROB macro and line pool for each channel, parking writes queued behind release reads, reorder bound in the fabric contract.
     - ``test=workload`` (``rsp_beats_per_kcycle``), ``test=reorder`` with both channels parking in the same cycles, ``make model`` (pipeline model)
   * - DR-3
     - A parked completion released in the cycle its predecessor bypasses interleaves with it in the stream queue.
     - serious
     - A stream's next completion starts only after its previous completion's last beat.
     - ``test=reorder`` on both channel orders, ``make model`` (pipeline model)
   * - DR-4
     - At depth 4 a five-beat read completion never fits its queue, and the stream deadlocks.
     - serious
     - Queue entries hold read data only, the scheduler builds the header, one credit for each entry and one for a write completion, which stays in its slot.
     - ``make sim-depth`` (``test=queue_full`` at depths 4 and 12), ``test=credits`` with full queues at depth 4
   * - DR-5
     - Writes on both channels in one cycle overwrite each other's half rows in the unmasked WDB.
     - serious
     - Per-channel row staging, one shared row register, reissue reads only in cycles without a write.
     - ``test=wdb``, both channels writing back to back and then reissuing both writes
   * - DR-6
     - A link reset in mid-traffic cuts a granted write and a completion, and old completions reach the new session.
     - serious
     - Whole-request reads from the receive FIFO, stale marking, credits returned after the flush (see R2-1 and R2-2).
     - ``test=link_reset``, ``test=reset_min``, ``make model`` (message model)
   * - DR-7
     - A core reset alone resets one side of a clock-crossing FIFO, and old beats are read again as new requests.
     - serious
     - Both FIFO sides, their synchronizers and the link credit counters are in the link reset domain only.
     - ``test=core_reset`` on every port in mid-traffic, ``test=reset_min``
   * - DR-8
     - A first answer at the fabric bound frees a reissued tag, and the reissue's answer lands on its next owner. An AXI reset alone changes live CSRs.
     - serious
     - Reissued tags held until the bound has passed, answered-entry vector, CSRs in ``cclk`` kept through the AXI reset. The slave takes an access only where its valids are high at the accepting edge, since it sees the AXI reset two edges after the pin and a master in reset drops the valids while the address and data lines are free.
     - ``test=timeout`` with answers at the bound, duplicated and stray, ``test=axi_reset`` with a reset in the cycle after the write readies rise and every register read back, ``make model`` (message model)
   * - DR-9
     - The kit's scan flop has no reset pin, so asynchronously reset registers stay off the chains.
     - serious
     - Synchronous resets on scan flops, reset synchronizers of scan flops, minimum lengths in cycles.
     - ``make scan-shift`` through every chain (the partition's, the top's part still being written), ``make check-floorplan`` (scan flops), ``make fourstate``
   * - DR-10
     - A 57 x 150 um partition starts at 70% and has too few pin places on its south edge.
     - serious
     - Partition about 68 x 152 um in the plan, 69.336 x 153.63 um at 58% as synthesized, die 630.504 x 315.09 um, south pins on M3 and M5.
     - ``make check-floorplan`` on the placed partition, outline recomputed from the first synthesis
   * - DR-11
     - A 30 um corridor gives 1,093 tracks for the request buses and the broadcast.
     - serious
     - Corridor of at least 60 um, south band about 155 um.
     - global route overflow of the top, reported by ``make top-place``
   * - DR-12
     - An 80 ps ``rxclk`` skew uses up the 70 ps receive spread and the 80 ps transmit window.
     - serious
     - Capture and launch branches each balanced within 30 ps, inverter-pair delay chains, spread budget of 30 + 10 + 15 ps.
     - receive spread and transmit skew measurement at both corners on the final layout, per-port data sheet. Not yet written or run.
   * - DR-13
     - The SRAM groups' static drop reaches 5 to 10% with an M8 and M9 grid alone.
     - serious
     - Per-SRAM M5 and M6 strap grids to M8, bumps about 25 um apart over the SRAMs, 3% split as 1% partition and 2% top.
     - sign-off's IR check at both levels with bump sources, and the project's sum of both drops per rail. Not yet run.
   * - R2-1
     - A link reset while a write's data beats are being read loses them, and the granted write hangs its fabric channel for every port.
     - serious
     - A write is read only with room for its four data beats, and the receive FIFO's read side is reset after the request ends. The storage has no reset.
     - ``test=link_reset`` with the reset in each cycle of a write leaving the FIFO, ``test=reset_min``, ``make model`` (message model)
   * - R2-2
     - A second link reset toggles the epoch bit back, and completions of the first session reach the host.
     - serious
     - Stale marks for every slot instead of an epoch bit, never cleared by a further reset, receive credits withheld until none is stale.
     - ``test=link_reset`` with two resets while stale requests remain, ``make model`` (message model)
   * - R2-3
     - An answered, reissued request's tag is never freed because the scanner skips answered entries, and each reissue loses a tag.
     - serious
     - The scanner also visits held entries and frees the tag once the fabric bound has passed since the last issue.
     - ``test=timeout`` with the tags of reissued requests back in the pool, ``test=tags``, ``make model`` (message model)
   * - R2-4
     - A reissued write whose first issue was performed but not answered overwrites a later, completed write to its address.
     - serious
     - ``reissue`` bit in the fabric header, and a contract rule that a performed write is answered again without writing.
     - ``test=timeout`` and ``test=wdb`` check the ``reissue`` bit of every reissue, ``make model`` (message model). The rule itself is the fabric's.
   * - R2-5
     - During a core reset alone the AXI slave accepts a CSR write, returns OKAY and loses it.
     - moderate
     - The slave holds its readies low while the core is in reset, and an access accepted before completes with SLVERR.
     - ``test=core_reset`` with an AXI write waiting through the reset, ``test=axi_reset``, ``test=reset_min``
   * - R2-6
     - An 8-entry transmit FIFO sends back-to-back read completions at five beats in six cycles, below one beat a link clock.
     - moderate
     - Transmit FIFO of 16 entries, about 1,030 flops added to each partition.
     - ``test=credits`` with back-to-back read completions on one port

Review of the later changes
---------------------------

The changes made after the first synthesis (queue depth 4, stale marks in place of the epoch bit, the stale drop at the transmit scheduler, the two added fabric rules, the AXI reset rule and the release pipeline) were reviewed in the same way, from the requirements, the specification and the interface alone. R3-1 to R3-15 are its findings. Where a fix is still open, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix or state
     - Covered by
   * - R3-1
     - At depth 4 a stream has two slots, and a header that cannot be admitted blocks its port. With streams chosen at random a cycle model of the plan gave 1,409 response beats per 1,000 cycles.
     - serious
     - Open. The bench's workload, whose host sends only on a stream with a free slot, reaches 1,998 response and 2,000 request beats per 1,000 cycles (``make sim``). With every request's stream drawn at random among the eight, the same workload gives 1,371 response and 1,907 request beats per 1,000 cycles (run sim-random-1, seed 1), and seeds 2 to 5 give 1,337 to 1,407 and 1,821 to 1,893, against the goal of 1,900. At depth 8 it gives 1,880 and 2,000 (run sim-random-d8, seed 1). Admission past a blocked header is not done, since the RTL is frozen.
     - ``make sim-random-streams`` (``test=workload`` with ``+random_streams``), which fails below 1,900 and runs outside CI; run record Workload with random streams
   * - R3-2
     - The release pipeline's ready vector ignores queue credit, so a stream of a stalled host can hold its channel's releases.
     - serious
     - The order unit as built takes queue credit into its ready vector, so a stream without credit never becomes a candidate. The pipeline model, with one host withholding its transmit credits from the start, finds no deadlock or starvation, and with the ready vector seeded to ignore credit it fails liveness in 38 cycles. In ``test=credits`` one host withholds its credits until its streams hold completions without queue credit, parked on channel 0, and another port's completion that parks on channel 0 must complete within 300 cycles while the host still withholds them. The run passes, and fails with the same fault written into a copy of the RTL.
     - ``test=credits`` (stalled host), ``make model`` (pipeline model, stalled host), ``make model-seeds``
   * - R3-3
     - A read whose first beat bypasses and whose second beat parks could leave its stream marked busy with nothing to release.
     - moderate
     - A released read's second beat now follows its first, and a due beat takes the broadcast register ahead of a release. The pipeline model checks that a busy stream always has its last beat on the way.
     - ``test=reorder``, ``make model`` (pipeline model)
   * - R3-4
     - After a link reset the receive credits can wait for several generations of stale requests in one stream, and forever with the timeout disabled.
     - moderate
     - Stated in Gateway-FRQ interface, Resets.
     - ``test=link_reset``
   * - R3-5
     - The reissue bound fails when several reissues wait on a channel or its request credits are withheld.
     - moderate
     - The bound is stated for one waiting reissue and counts only cycles with a request credit.
     - ``test=timeout`` (``reissue_delay_cycles``)
   * - R3-6
     - A fabric that grants fewer than five request credits never sees a write.
     - moderate
     - Fabric credit duties stated in Gateway-FRQ interface, Fabric channels.
     - ``test=credits``
   * - R3-7
     - A link controller that grants fewer than five transmit credits never sees a read completion.
     - moderate
     - Link controller credit duties stated in Gateway-FRQ interface, Transmit stream.
     - ``test=credits``
   * - R3-8
     - The AXI slave could complete a handshake in the aclk cycle in which the CSRs entered a core reset.
     - moderate
     - The registers enter reset two cclk cycles after the core, and the readies fall at the first aclk edge after it.
     - ``test=core_reset``, ``test=axi_reset``
   * - R3-9
     - With ``TIMEOUT`` at or below ``RSP_BOUND`` a reissued write can overwrite a later write.
     - minor
     - Fixed. The timeout scanner compares ages with the larger of ``TIMEOUT`` and ``RSP_BOUND``, so a lower ``TIMEOUT`` acts as ``RSP_BOUND`` (Gateway-FRQ interface, Registers).
     - reference model case ``test_timeout_below_the_bound_waits_for_the_bound`` (fails on a model without the floor), ``test=timeout`` with ``TIMEOUT`` below ``RSP_BOUND`` (fails on the RTL without the floor)
   * - R3-10
     - A link reset lets up to three beats of a started completion leave.
     - minor
     - Stated in Gateway-FRQ interface, Resets.
     - ``test=link_reset``
   * - R3-11
     - The effect of a core reset alone on the partition's credit gate was not stated.
     - minor
     - Traffic, and so the receive credits, resume after each core reset in the bench. The rule is not yet stated in the interface.
     - ``test=core_reset``
   * - R3-12
     - The documents disagreed on an RC write with no strobe set.
     - minor
     - A write clears an RC register only with a strobe set.
     - ``test=csr_passthrough``
   * - R3-13
     - The north edge was given as 27% full, but its 275 pins on M5 fill about 70% of that layer's places.
     - minor
     - The specification gives the edge as about 70% full, with the receive half the fuller.
     - ``make check-floorplan``
   * - R3-14
     - The cell count compares a synthesis figure with an as-placed target and leaves out the receive delay chains.
     - minor
     - No delay chain was needed at the partition (7.7 ps of spread after the tree). The total is still a synthesis figure until the top is placed.
     - ``runs/sizing.rst``
   * - R3-15
     - A read whose two beats carry different status had no stated outcome.
     - minor
     - The completion takes its first beat's status, stated in Gateway-FRQ interface, Requests and tags.
     - ``test=timeout``
   * - R3-16
     - At top-level placement (run top-place-1) the scanner's settings and decision reached the pool cap flag and tag count through the tag free in 30 to 33 cells, and the tag pool's bypass flag reached ``fab_rq0_data`` through the arbiter and the header select in 36 to 40 cells, failing setup by 450 to 522 ps.
     - serious
     - The arbiter starts from registered port heads and grant conditions and selects both candidate headers while it resolves a clash. The tag count, credits and pool prefetch only select outcomes prepared from registers. The scanner ages an entry a cycle before it judges it, with the tag flags looked up in that cycle, and the settings reach the hub through a register. Header latency and next-cycle tag reuse are unchanged. A trial placement of the top through the flow's placement stage (run top-place-2) has no endpoint below 0 ps at SS and these paths at +19 ps or better. Closed for placement, and still to be checked after the clock tree and routing.
     - ``test=latency``, ``test=tags``, ``test=timeout``, ``make sim-depth``; run record gateway_frq tag, timeout and request paths
   * - R3-17
     - At top-level placement (run top-place-1) the order unit's release pick reached the candidate's ROB line and flags from the due slots in 32 to 38 cells, failing setup by 454 to 501 ps. Run top-place-2 placed the later RTL, with a registered candidate stream, at +22 ps or better, but its paths from the lookup register through the order check into the stream state, and from the candidate into the ROB address, still ran 17 to 20 cells at +258 ps before placement.
     - serious
     - A bypassed beat is registered and loads the broadcast register a cycle after the order check, so the sends of released beats and the stream updates start from registers, and it reaches the partitions in cycle 6 of the response pipeline instead of 5. Every stream compares the beat with its own state, queue credits are thermometer codes, and the candidate is held one-hot behind a clock gate with a pick by port. Before placement the unit's worst path is now +276 ps at 14 cells, 19 of its endpoints are below +330 ps against 625, and none is deeper than 17 cells. The pipeline model includes the new register. Open until the top is placed again.
     - ``make sim`` (``rsp_beats_per_kcycle`` 1,998), ``make sim-depth``, ``make model`` (pipeline model); run record gateway_frq order unit paths
   * - R3-18
     - A credit returned in the first cycle after a reset's release was lost, since the counter was still held by the reset synchronizer: the first ``hN_rx_crd`` value after ``hN_rst_n`` rose, and the first two ``fab_rqC_crd`` pulses after ``core_rst_n`` rose. A link controller or a fabric that grants exactly five credits then never sees a read completion or a write.
     - serious
     - The credit inputs pass as many flops as the reset takes to leave its synchronizer, so the counter leaves reset in the cycle in which the first credit reaches it. Stated in Gateway-FRQ interface, Resets.
     - ``test=reset_min`` (five fabric and five transmit credits from the first cycle after each reset)

Repairs after freeze
--------------------

Four faults were found in the frozen design by a self-checking top-level simulation and by a reading of the sign-off targets against the requirements. R4-1 to R4-4 are those faults, and their repairs change the arbiter, the response path and the order unit. The repairs were reviewed in the same way as the plan, from the requirements, the specification and the interface, by working concrete cases through the changed RTL. R4-5 onward are the findings of that review.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix or state
     - Covered by
   * - R4-1
     - Both request channels hold five credits, returned six cycles after each beat, and ports 1 to 7 send reads without pause. A write of port 0 is then never granted: each returning credit goes to the next read, and a channel never holds five again. Port 0 hangs behind it.
     - serious
     - A channel that holds a tag and a WDB line for a write but not five credits grants no port after the write's port in round-robin order (Gateway-FRQ specification, Arbiter). The write is granted after at most seven grants of other ports and the time for five credits to return. The first repair, which held a channel only while the write's port was next, is R4-5.
     - ``test=credits`` (four writes among reads)
   * - R4-2
     - A reissued request answered with its last beat exactly ``RSP_BOUND`` times 16 cycles after the reissue: the scanner releases the held tag while that beat is at the lookup stage, and the response path, which took the flag after that release, frees the tag and its WDB line again. The tag is then granted twice, and two requests share it.
     - serious
     - The response path takes the held flag with the cycle's reissue marks but without its releases, so a held tag is freed by the scanner only (Gateway-FRQ specification, Tag managers).
     - ``test=timeout`` (answers on the last cycle of the bound)
   * - R4-3
     - At depths 8 and 12 the sustained workload gives 1,000 to 1,300 response beats per 1,000 cycles. Releases yield to bypassed beats on the broadcast register and to parking writes on the ROB port, so they fall behind, every later answer of their streams parks, and the parked share runs from 25% to 80%.
     - serious (a target missed)
     - A park queue lets release reads take the ROB port first, each channel earns 31/64 of a read grant a cycle, and a channel takes no read grant while 8 of its streams wait for release (Gateway-FRQ specification, Reorder bound). 1,925 to 1,939 beats at depths 4, 8 and 12.
     - ``make sim-depth``; run record Response rate at queue depths 8 and 12
   * - R4-4
     - The scan shift simulation ran only on the netlists of the scan stage, before the clock tree, routing and ECO stages that buffer the scan inputs, and ``make signoff`` ran neither it nor the four-state simulation.
     - moderate
     - The shift simulation runs through every chain of the final netlists of both levels, and ``make signoff`` runs it and the four-state simulation.
     - ``make scan-shift-port-final``, ``make scan-shift-top-final``, ``make fourstate``
   * - R4-5
     - With the first repair of R4-1, ports 1 and 5 each send a read every 5 cycles, and each channel holds five credits returned 4 cycles after their beats. When port 5's read clashes on both channels, the second channel's second choice wraps past port 0's write to port 1, the pointer moves past port 1, and the credits never reach five while port 0 is next. The write waited 20,000 cycles, and a sweep of 2,268 cases missed a 200-cycle bound in 220.
     - serious
     - The bar of R4-1: a channel grants no port after the write, so neither choice nor the pointer passes it. The failing case grants the write 13 cycles after its last beat at the pins.
     - ``test=credits`` (two readers whose reads clash); the review's sweep of 2,268 cases, all within 200 cycles
   * - R4-6
     - With the first repair of R4-1, a write that waited for a WDB line, which only write answers free, held back every read of its channel: with channel 1 disabled and channel 0's 64 WDB lines held by writes answered after 1,800 cycles, the reads of three other ports fell from 190 in 400 cycles to none in 600.
     - moderate
     - The bar applies only while the channel holds a tag and a WDB line for the write.
     - the review's simulation ``wdb_block``
   * - R4-7
     - The first pacing counted 31 reads in fixed blocks of 64 cycles. A lone read after a burst that had spent a block's budget reached ``fab_rq`` 26 cycles after the pins (11 allowed uncontended), and reads left at the ports' heads after the read phase idled both request channels for 33 of every 64 cycles, which held the write phase at 1,917 request beats per 1,000 cycles at depth 12.
     - moderate
     - Pacing by tokens, 31/64 a cycle and at most four held. The lone read then reaches ``fab_rq`` 9 cycles after the pins, and the write phase gives 1,989 beats at depth 12.
     - the review's simulation ``pace_latency``; ``make sim-depth``
   * - R4-8
     - Synthesized alone and timed unplaced at SS, the first park queue put the order unit's worst path into the ROB address at 514 ps (frozen 451 ps), with the candidate's record in the address select, and its entry choice 18 cells deep.
     - moderate
     - The ROB address and write enable are chosen from registers (the port is kept for the candidate in every cycle in which it may issue), and a parked beat's entry from the queue's valid flags alone. The read data's select of a queued row stays (+43 ps).
     - top-level placement
   * - R4-9
     - The documents still described the parking writes' priority, the held flag with the scanner's release, one read a cycle and 183 clock gates, and cited a run record by its file name.
     - minor
     - The documents are corrected.
     - this review
   * - R4-10
     - The bench of the frozen design failed ``test=wdb`` at depths 8 and 12 with seed 2 ("not reissued 1144 cycles after its last issue"), on the frozen RTL and the repaired RTL alike.
     - minor (bench)
     - The design follows Gateway-FRQ interface, Timeout: the write was the 15th reissue waiting on its channel, and the 1,024-cycle bound holds only for a reissue that waits alone. The bench now counts a reissue's wait in cycles in which its channel holds a request credit, and each reissue sent on the channel, or timeouts switched on again, starts a new allowance for every request waiting behind it. With that check the older bench passes the case at depths 8 and 12 (124 cycles of counted wait against 1,096), and the check fails on an RTL whose scanner never reissues one row and on one that reissues 3,200 cycles late.
     - every bench run with timeouts on (``test=timeout``, ``test=wdb``)
   * - R4-11
     - Channel 0 withholds its request credits while its write reissue waits for five of them, and a lone write of channel 1 times out with credits held. The channel 1 reissue is sent 19,969 cycles after its issue, against 64 + 1,024 cycles, and 19 cycles after channel 0's credits return (run sim-r411-1). ``make sim-reissue-lock`` returns channel 0's credits after twice the bound, and the reissue then leaves after 2,196 cycles with a request credit (run sim-r411-2).
     - serious
     - Repaired. A write reissue holds its channel and waits until the channel holds five request credits and sends no other write's data, and only then takes the WDB's read lock, so the lock is held for a bounded number of cycles and never through a wait for one channel's credits. The interface counts a write reissue's wait in cycles with five credits (Gateway-FRQ interface, Timeout). The channel 1 reissue then leaves after 171 cycles with a request credit, against 1,088 (run sim-r411-3).
     - ``make sim-reissue-lock``, part of ``make sim`` and CI, with a read in place of channel 0's write as its control
