Gateway-FRQ verification plan
=============================

Gateway-FRQ is verified from its pins against Gateway-FRQ interface and Gateway-FRQ specification. Its ordering and tag rules were model-checked before the RTL that implements them, and the testbench is written from the specification by someone other than the RTL's author.

Protocol models
---------------

Stream order, tag reuse, timeout, reissue and the hold of reissued tags, late, duplicated and stray answers, stale marking and the resets in mid-traffic are checked in two Murphi models, each at the smallest size at which requests collide. Their sizes, properties and omissions are given in Gateway-FRQ specification, Protocol models.

* The message model covers the link controllers, partitions, top and fabric. A message that a state does not expect is an error.
* The pipeline model covers the top's response pipeline cycle by cycle, with its table, order slots, bypass register, park queue, ROB port, release pipeline and hold queue, and only the stalls and bypasses that the specification states. Its run must reach the listed hazard cases, or it fails.

``make model`` runs both with rumur, whose C output is compiled with ``-O2 -mcx16``, on two threads, and fails unless each prints ``No error found`` within five minutes. Idle fields are undefined to keep the state count down. It runs outside CI. The pipeline model takes 259 s on one thread.

.. list-table:: ``make model``
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - message model
     - 541,516
     - 4,647,362
     - 39 s
     - No error found
   * - pipeline model
     - 1,454,487
     - 2,533,504
     - 184 s
     - No error found

``make model-seeds`` writes each of the 25 seeded faults into its model and fails unless every one stops on the named property. It takes about 21 minutes. The table lists the testbench runs that contain the case of each fault. The five park queue faults were also written into the RTL of the order unit, one copy each, and the twelve bench runs and the sustained workloads of ``make sim-depth`` were run against each copy (run sim-park-1). Every copy fails at least one run. The dropped entry is caught only by ``test=credits`` with seed 7, in one completion, because its stale row must be reused before the entry leaves the queue, so that catch depends on the bench's timing.

.. list-table::
   :header-rows: 1

   * - Seeded fault
     - Caught by
     - Run
   * - epoch bit toggled instead of stale marks
     - completion from before a link reset reaches the host
     - ``test=link_reset`` (second reset while stale requests remain)
   * - stale check at the response filter only
     - completion from before a link reset reaches the host
     - ``test=link_reset``
   * - link reset cutting a write's data
     - deadlock
     - ``test=link_reset``, ``test=reset_min``
   * - tag hold that never ends
     - deadlock
     - ``test=timeout`` (tags of reissued requests return to the pool)
   * - no tag hold
     - a free tag has an issue in flight
     - ``test=timeout`` (second answer inside the hold)
   * - fabric ignoring the ``reissue`` bit
     - a write performed twice
     - ``test=timeout``, ``test=wdb``
   * - timeout allowed before a write is performed
     - a write performed twice
     - ``test=timeout`` (reissued write already performed)
   * - fabric not reset with the core
     - a free tag has an issue in flight
     - ``test=core_reset``
   * - due slot advancing at a read's first beat
     - candidate without queue credit
     - ``test=reorder``
   * - bypass without queue credit
     - queue credits accounted
     - ``test=credits``, ``make sim-depth``
   * - tag freed on a read's first beat
     - a ROB line has one owner
     - ``test=reorder``, ``test=tags``
   * - ROB line freed with the tag
     - a row both queued and written
     - ``test=reorder``
   * - release read ignoring a full park queue
     - ROB read and write in one cycle
     - ``test=workload``, ``test=credits``, ``test=axi_reset``, ``make sim-depth`` (read data differs)
   * - ROB port kept for the candidate while the park queue is full
     - every request completes
     - ``test=workload``, ``test=credits``, ``test=axi_reset``, ``make sim-depth`` (requests left open)
   * - release read ignoring a queued beat of its row
     - release reads a row before its beat is queued or written
     - ``test=workload``, ``test=credits``, ``test=axi_reset``, ``make sim-depth`` (read data differs)
   * - park queue hit decided on the line alone
     - released data not the beat parked for its row
     - ``test=workload``, ``test=credits``, ``test=axi_reset``, ``make sim-depth`` (read data differs)
   * - dropped park queue entry still written to the ROB
     - ROB row written after its line is freed
     - ``test=credits`` with seed 7 only (read data differs)
   * - read's second beat parking behind a released beat (R3-3)
     - busy stream with its last beat on its way
     - ``test=workload`` (throughput)
   * - write completion dropping the queue credit returned in its cycle
     - queue credits accounted
     - ``test=reorder``, ``test=credits``, ``test=link_reset``, ``test=axi_reset``
   * - ready vector ignoring queue credit, candidate waiting for it (R3-2)
     - every request completes, with one host stalled
     - ``test=credits`` (stalled host)
   * - ready vector ignoring the hold queue
     - candidate whose due slot has not arrived
     - ``test=workload``, ``test=reorder``, ``test=credits`` and four more
   * - candidate kept when nothing is picked
     - one-hot candidate
     - ``test=reorder``, ``test=timeout``, ``test=credits``
   * - hold queue losing a beat pushed while it sends
     - busy stream with its last beat on its way
     - ``test=workload``, ``test=reorder``, ``test=credits`` and three more
   * - send decided from the order check instead of the bypass register
     - queue credits accounted
     - every run but ``test=latency``, ``test=tags`` and ``test=timeout``
   * - read's last beat crossing beside a bypassed last beat
     - one ROB line free a channel and cycle
     - ``test=reorder`` (last beats meeting, then every ROB line)

The last eight faults were also written into a copy of the order unit's RTL, one at a time and outside the repository, and the twelve runs of commit 991bc02 were run on each copy. Every one of the eight made the runs in the table fail, and the unchanged RTL passes them all. The first 17 faults were not applied to the RTL. How each of the eight shows at the pins:

.. list-table::
   :header-rows: 1

   * - Fault in the RTL
     - First error of the run that catches it
   * - read's second beat parking behind a released beat
     - ``test=workload``: 1,345 response beats per 1,000 cycles against 1,900. The ready vector still releases the parked beat, so no completion is lost and only the rate falls.
   * - write completion dropping a returned queue credit
     - ``test=reorder``: 14 requests still open, as a stream left with fewer than four credits never starts a read again
   * - ready vector ignoring queue credit
     - ``test=credits``: the completion parked beside the stalled host is not released within 300 cycles
   * - ready vector ignoring the hold queue
     - ``test=workload``: a completion that the fabric has not answered, as a held beat is released twice
   * - candidate kept when nothing is picked
     - ``test=reorder``: a request still open, as the kept stream never becomes ready on that channel again
   * - hold queue losing a beat pushed while it sends
     - ``test=workload``: 4 requests still open
   * - send decided from the order check
     - ``test=workload``: wrong read data, as a released beat counts as sent in a cycle in which the broadcast register takes a bypassed beat
   * - read's last beat crossing beside a bypassed last beat
     - ``test=reorder``: 126 of 128 reads granted on channel 0, as two ROB lines were never freed

Reference model
---------------

The reference model (``model/frq_ref.py``) is the block at transaction level in Python. For a stimulus of requests on the eight ports, fabric answers, CSR accesses and resets, it gives each host's completions with their host tags, statuses, data and order, the fabric requests with their tags and ``reissue`` bits, and the counters. With ``TIMEOUT`` at or below ``RSP_BOUND`` it times requests out at the bound, as the block does. It states the rules that the testbench's scoreboard checks, and a case on which the two disagree is a fault of one of them. ``make model-test`` runs its 20 unit cases, which pass in under a second.

Testbench
---------

The testbench (``gateway_frq_tb``) drives all eight ports, both fabric channels, the passthrough and the AXI4-Lite slave. Its link controller and fabric models keep the interface's credit loops, and its fabric keeps Gateway-FRQ interface, Fabric contract, except in the runs that drive the contract's edges. A scoreboard checks every completion's host tag, status, data and stream order, every fabric request, and every register read. Each run has a watchdog and ends with ``BENCH PASS`` or ``BENCH FAIL``. The eight ``hN_rxclk`` run at periods from 1.000 to 1.009 ns with random phases, and ``cclk`` and ``aclk`` at their stated periods.

The scoreboard takes the larger of ``TIMEOUT`` and ``RSP_BOUND`` as the timeout, as Gateway-FRQ interface, Registers states, both for the earliest and latest reissue and for a final timeout. The latest reissue is counted as Gateway-FRQ interface, Timeout states, in cycles in which the channel holds a request credit, and each reissue sent on the channel starts a new allowance for the requests still waiting behind it.

``make sim`` builds the testbench with Verilator and runs the twelve runs of the run list, each with its own seed, and then the two runs of ``make sim-reissue-lock``. It fails when any of the fourteen fails. The twelve runs, with the same seeds, are the bench of both levels' sign-off configurations, and they simulate 29,012 cycles together. The build of ``make sim`` takes the kit's cell models and compiles the model at ``-O1`` in place of Verilator's ``-Os``, which halves the time of the runs. Its runs were timed one at a time in three passes, at a load average of 1.4 to 3.4 on 15 cores. They took 19.8 to 25.2 s for the twelve and 22.4 to 28.5 s for all fourteen, against the 40 s that the sign-off command allows the twelve. The sign-off command's own build ran the twelve in 14.0 s. The partition has no bench of its own. It is tested where it stands, in the top's bench, and all eight copies count.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Run
     - Covers
     - Design review
   * - ``test=workload``
     - a saturating read phase and then a write phase, with the workload's fabric of Gateway-FRQ specification, Fabric contract. The response beats are counted over 800 cycles from 150 cycles into the read phase, or between the cycles that ``+read_from`` and ``+read_to`` give. Prints ``FIGURE rsp_beats_per_kcycle`` and ``FIGURE req_beats_per_kcycle`` and fails when either is below its goal of 1,900. Gives the activity for power
     - DR-2
   * - ``test=latency``
     - header latency of uncontended reads and writes from the pins, against the 11 cycles allowed
     -
   * - ``test=csr_passthrough``
     - ``pt_out`` exactly one cycle after ``pt_in``, every register's reset value, reads, writes, strobes, clearing of RC registers and unmapped addresses
     -
   * - ``test=tags``
     - tag exhaustion through ``POOL_CAP``, a freed tag allocated in the next cycle, ``TAGS_USED``, tag reuse measured from the channel's last answer
     - R2-3
   * - ``test=reorder``
     - answers youngest first with both channels parking in the same cycles, writes overtaking reads, a release in the cycle its predecessor bypasses on both channel orders, three reads of one stream parked on different channels, same-line requests of one stream leaving in request order, random reordering of mixed traffic, released reads whose last beats meet the last beats of a back-to-back run of bypassed reads on channel 0 while channel 1 is idle, and then two reads in every stream on channel 0, which need all 128 ROB lines of the channel to be granted
     - DR-1, DR-2, DR-3, R3-3
   * - ``test=timeout``
     - timeout and reissue with the ``reissue`` bit, a lost first answer, fabric errors, the retry limit with status 2 in stream order and ``ERR_LOG``, late, duplicated and stray answers, the hold of reissued tags and their return to the pool, answers at exactly the response bound, timeouts switched off and on, a reissued write already performed. Then ``TIMEOUT`` at 2 below ``RSP_BOUND`` at 12, with four reads and writes whose first answer is lost and four answered a few cycles inside the bound. Each lost one must be reissued once, from 192 to 1,216 cycles after its issue at the fabric pins, and no other is reissued. The bound is more than a scan round of 128 cycles above the timeout, so a scanner that used the lower value would reissue every one of the eight inside the bound. Prints ``FIGURE bound_reissue_wait_min_cycles`` and ``FIGURE bound_reissue_wait_max_cycles`` (235 and 263 at commit a5da0b2). Last, after a core reset and with ``RSP_BOUND`` 8, ``TIMEOUT`` 0 and ``RETRY_LIMIT`` 4, reissues answered in the last cycle of their bound meet the scanner's release of the held tag: four reads on channel 0 whose first answer is lost, behind two answered reads, and a write on channel 1 whose first answer is lost, behind five answered reads and followed by nine after its reissue. No tag is granted while an earlier issue still owns it, ``TAGS_USED``, read while the answers arrive, stays within pool caps of 4 and 10, and it returns to zero once every hold has passed. On the frozen RTL the run fails there with ``TAGS_USED`` at 511 on both channels
     - DR-8, R2-3, R2-4, R3-9, R4-2
   * - ``test=credits``
     - a host that withholds its transmit credits until its streams hold completions without queue credit, some parked on channel 0, while another port's completion parks on channel 0 and must be released within 300 cycles. Then request, response and transmit credits held at zero, stream queues full, back-to-back read completions on one port at one beat a link clock. Last, one write of port 0 among reads that the other ports send without pause, answered 8 to 16 cycles after their headers, in four cases: five request credits a channel returned 6 cycles after their beats, five with only port 1 reading, five returned in the next cycle, and eight returned after 12 cycles. A port whose request has left its link controller may wait no more than 200 cycles for its next grant, which a round robin meets more than three times over, and every request completes. On the frozen RTL each of the four writes waits past the 200 cycles
     - DR-4, R2-6, R3-2, R4-1, R4-5
   * - ``test=link_reset``
     - each port's reset alone in each phase of a write leaving the receive FIFO and of a completion on the transmit side, a second reset while stale requests remain, an access in the first cycle after release
     - DR-6, R2-1, R2-2
   * - ``test=core_reset``
     - core reset alone in mid-traffic on every port, with an AXI4-Lite write waiting through it, no repeated or invented request at the fabric, an access in the first cycle after release
     - DR-7, R2-5
   * - ``test=axi_reset``
     - AXI reset alone in mid-traffic and in mid-access, registers kept, an access in the first cycle after release. Then, still in mid-traffic, four writes of 0x0000_0184 to ``TIMEOUT`` and two reads of it are abandoned after the slave has raised its readies: before the next ``aclk`` edge the master asserts ``axil_aresetn``, drops the valids and puts another address and data on the lines that are free in reset (``TIMEOUT`` with 0x0000_02E4, ``POOL_CAP`` at 0x017, ``REQ_COUNT``, ``CTRL``, and for the reads ``CPL_COUNT`` and ``RSP_BOUND``). The reset is asserted a quarter or five quarters of a ``cclk`` cycle after the readies' edge and lasts 8 to 11 ``aclk`` cycles. No ``axil_bvalid`` or ``axil_rvalid`` may appear until the release, every register is then read back, the read-write ones unchanged, the counters not below their values from before, ``ERR_LOG`` unchanged and ``TAGS_USED`` within the caps
     - DR-8, R2-5
   * - ``test=reset_min``
     - every reset at its minimum length, all together from a random point in traffic, a link reset in each cycle of a request crossing and of a completion crossing, a core reset in each cycle of a request crossing, AXI and core resets in each ``aclk`` cycle of a register access. The fabric and every link controller grant five credits, the fewest that the interface allows, from the first cycle after power-on and after every reset, so a credit lost at a release stops a channel or a port
     - DR-6, R2-1, R3-18
   * - ``test=wdb``
     - both channels writing back to back, then every write reissued, and both pools filled with half of the writes reissued while new writes arrive, with the reissued data checked
     - DR-5, R2-4

The case of a timeout below the bound was also run on a copy of the RTL, outside the repository, whose timeout scanner compares ages with ``TIMEOUT`` alone, as before the fix of R3-9. ``test=timeout`` fails there with 17 errors, the first a request reissued 103 cycles after its issue against a bound of 192 cycles. All eight requests of the case are reissued, 103 to 151 cycles after their issue, and the other eleven runs pass. The twelve runs of commit ed5f1e0 pass on that copy, since none of them sets ``TIMEOUT`` at or below ``RSP_BOUND``.

``test=release_credits`` is outside the run list. It repeats the fewest-credit case of ``test=reset_min`` alone, after power-on, a core reset and all link resets together, in about 800 cycles.

``make sim-random-streams`` runs ``test=workload`` with ``+random_streams``, which draws each request's stream uniformly from streams 0 to 7 in place of the host model's rule of sending only on a stream with a free slot. It prints both throughput figures and fails when either is below 1,900 beats per 1,000 cycles. It measures R3-1 of the design review and fails on the frozen RTL (1,371 response and 1,907 request beats per 1,000 cycles at seed 1, run sim-random-1), so it is a listed miss and runs outside ``make sim`` and CI.

``make sim-depth`` builds the testbench with ``FRQ_STREAM_QDEPTH`` at 4, 8 and 12 and runs ``test=queue_full`` on each, which fills every stream queue with no transmit credit and then drains it, and ``test=reorder`` at depth 12. It covers DR-4 across the allowed range and runs beside the sign-off bench, which uses depth 4. It also runs ``test=workload`` at each depth with the response beats counted from cycle 2,500 to 8,500, after the stream queues have filled, and fails when a figure is below 1,900 or missing. The sign-off run's window ends near cycle 1,000, when the queues of depths 8 and 12 are still filling, so it does not measure their sustained rate.

``make sim-random-streams SIM_RANDOM_DEPTH=12`` (or 4 or 8) runs the random-stream workload on the build of that depth, and ``SIM_RANDOM_ARGS`` adds plusargs, for example the window of ``make sim-depth``.

``make sim-reissue-lock`` runs ``test=reissue_lock`` with seed 13 on the build of ``make sim``, and ``make sim`` and CI both run it. Channel 0's fabric withholds its request credits from a write whose first answer is lost, while reads of other ports take the credits that it still holds, and a lone write of channel 1 then times out with credits held. The run fails when the channel 1 reissue waits more than the timeout plus 1,024 cycles with a request credit, and channel 0's credits are returned after twice that. The same run with ``+channel0_read`` puts a read on channel 0. The two runs cover R4-11 of the design review. They stay off the sign-off bench, which takes twelve runs at most.

The only multicycle paths are those to the transmit outputs in the functional constraints of both levels (``tx_*`` of the partition and ``hN_tx_*`` of the top). Their data leaves on the rxclk edge that makes the falling txclk edge, so setup is checked on that edge (``set_multicycle_path -setup 0``) and hold moves with it (``-hold -1``). The host model of the testbench asserts in every run that the transmit pins change only at the falling txclk edge. The assertion was seen to fail on a copy of the RTL in which the transmit launch register (``frq_port_tx_launch``) is clocked on the falling rxclk edge. ``test=latency`` stops there at the bench's limit of 20 errors. All 20 are this assertion, spread over the eight ports, and the first is ``port 7 transmit pins change away from the falling txclk edge`` at 31.0 ns. The same run passes on the unmodified RTL of commit 5f4fd69. ``make sim-txedge-bad`` repeats the case and fails unless the assertion fires. It runs outside CI.

Four-state and scan simulation
------------------------------

``make fourstate`` simulates the whole block in Icarus, with the kit's cell models, from power-up with idle inputs, applies every reset, and fails when any of these outputs is unknown afterwards: ``hN_tx_valid``, ``hN_tx_crd``, ``hN_txclk``, ``fab_rqC_valid``, ``fab_rsC_crd``, the AXI4-Lite ready, valid and response outputs, and ``scan_out``. It also fails when a ``hN_txclk`` does not toggle, when a tool is missing, or when the simulation gives no verdict.

``make scan-shift`` shifts a pattern through every chain of the stitched netlists in shift mode, at 10 ns, and compares it at ``scan_out``. ``make scan-shift-port`` covers the partition's two chains and ``make scan-shift-top`` the top's 19 chains with the partitions and the project's macro models in place. ``make scan-shift-port-final`` and ``make scan-shift-top-final`` run the same simulation on the final netlists, after the clock tree, routing, ECO and final stages, which buffer the scan inputs and outputs and repair hold with ``scan_en`` free. Each register of the chain report must be a scan flop of that netlist under the same name, and fill, tap and decap cells are left out. ``make signoff`` runs both final-netlist targets and ``make fourstate``, and fails when one of them fails. ``make scan-shift-port-bad SCAN_SHIFT_BAD_NETLIST=final`` cuts the first scan input of the final netlist and must fail exactly one chain.

On the partition netlist that ``make port-scan`` stitched from the RTL of commit ee58430, ``make scan-shift-port`` passes: 256 bits pass through both chains (9,273 registers on ``cclk`` and 2,438 on ``rxclk``, 11,711 in all, every register of the netlist) in 61 s. ``make scan-shift-port-bad`` runs the same simulation on a copy of that netlist in which the first scan input is tied low, and fails unless exactly the chain that it cuts fails. It passes: the ``cclk`` chain gives 129 wrong bits of 257 with its output constant, and the ``rxclk`` chain passes.

Flow checks
-----------

Two checks in CI hold the placed design to its constraints and to the floorplan and scan targets.

``make check-place`` reads the placed partition with its functional SDC and fails on any of the following:

* an object that the SDC names and the design lacks,
* an unconstrained endpoint (a forwarded clock's own output port is not one),
* an illegal placement, an unplaced instance or a macro outside the die,
* a supply pin on no net, or a supply grid that is not connected.

It was seen to fail on an SDC that named a missing port, on an SDC without the output delays of ``rq_data``, and on the repair cells of the partition's placement, whose supply pins were loose. The last led to the placement script joining repair cells to the supplies.

``make check-floorplan`` holds the placed partition, and ``make check-floorplan-top`` the placed top, to the floorplan and scan targets: pin sides and layers, the link pin groups with their clocks at the centre, partitions in a row in R0 along the north edge, channels of at most 10 um, upright SRAMs with their pins toward the hub and a clear corridor of at least 60 um, keep-outs of 1 um around macros, every instance placed, utilization, routing layers, and scan flops with no tied chain.

``make check-early`` runs the sign-off command's early check on the placed partition and on the top's synthesized netlist.

Coverage and mutants
--------------------

The sign-off command measures line and branch coverage over all runs, with a bar of 90% at both levels, and runs mutants, which the runs must catch. Both are part of ``make ci``: ``make check-coverage`` runs the coverage check of each level and fails when either level fails, and ``make check-mutants`` does the same for mutants. A survivor is answered with a better test.

Coverage over the runs of commit 8a9fcb5 was 99.7% of lines and 98.9% of branches at the top, and 100% and 98.7% in the partition, and the runs of commit ed5f1e0 give the same figures. ``make check-coverage`` took 120 to 124 s for both levels on three cores. The parts that no run reaches are the ``test_mode`` arms of the reset synchronizers, two case defaults that no register value selects, the saturated arm of the request channel's credit count and the upper-bank arm of the tag table's address mux.

In the draw of commit 71efa30 the runs caught 28 of 30 mutants at the top (20 of 20 in control logic) and 27 of 30 in the partition (18 of 20). ``make check-mutants`` took 20 minutes for both levels on three cores. The survivors of the recent draws, and why no run catches them:

.. list-table::
   :header-rows: 1

   * - Place
     - Effect of the mutant
     - State
   * - transmit FIFO Gray count (``frq_port_tx_fifo``)
     - the FIFO holds 15 beats instead of 16 after its first read
     - no interface rule fixes the depth, and the full-rate check holds with the four spare entries
   * - order unit release pointer
     - the release order across streams changes
     - the interface leaves that order free
   * - held flag of tag 129 on channel 1 (``frq_tag_manager``)
     - shows only with more than 128 tags held on one channel
     - a stimulus that reached 134 held tags cost about 1,400 cycles, over the time budget of the runs, and was not run against this mutant
   * - slot write flag (``frq_port_slots``)
     - shows only when a completion waits while the other kind arrives on broadcast channel 1
     - the top chooses the broadcast channel, and a steered stimulus caught it in 2 of 6 seeds
   * - stream 0's ready flag for the slot after a release (``frq_port_slots``), compared with the wrong slot
     - the stream's next completion is picked a cycle later, when no other stream of the port is ready
     - the transmit FIFO publishes whole completions and absorbs the cycle, and a stream alone is held back by its queue credits first, so no rate or order at the pins changes. No run shows it, and none was written for it
   * - split accept flag (``frq_port_split``)
     - none found: the flag matters only after a write header or a core reset, and the reset clears it in both versions
     - believed equivalent, not proved
   * - partition clock gate of the host-tag register, input inverted
     - the register captures on the other edge
     - a zero-delay simulation cannot see it
   * - partition ``test_mode`` branches and ``reset_pending_q``
     - show only in test mode, or with a link reset shorter than its 16-cycle minimum
     - outside functional operation

Sign-off checks and own scripts
-------------------------------

The installed ``signoff`` command, configured in ``signoff/`` for ``frq_port`` and ``gateway_frq``, makes the checks in the first table. The project writes no copy, wrapper or test of them. Its own scripts make the checks in the second table. A script that cannot run, or finds a report section missing, fails.

.. list-table:: Checks of the sign-off command
   :header-rows: 1

   * - Area
     - Checks
   * - function
     - design description, testbench on RTL, coverage, mutants, testbench on the synthesized and final netlists
   * - logic
     - size, equivalence, netlist against RTL, structure, clock-domain crossings
   * - timing
     - setup, hold and other slack in both modes at the slow and fast corners with extracted parasitics and 5% OCV, port budgets, clock propagation and register skew at ports, slew, capacitance and fanout, constraints and exceptions
   * - layout and decks
     - placement, macros, power grid, routing, antennas, power on the workload, static IR drop, DRC and LVS
   * - project
     - lock of the limits, the levels, and the throughput goals

.. list-table:: Checks of the project's own scripts
   :header-rows: 1

   * - Check
     - Target
   * - protocol models, ``make model``
     - order, ownership, data, deadlock
   * - reference model, ``make model-test``
     - its 20 cases
   * - ``make sim-depth``
     - depths 4, 8 and 12, and the workload's sustained rate at each
   * - four-state simulation, ``make fourstate``
     - no unknown control output after reset
   * - scan shift simulation, ``make scan-shift``, and on the final netlists ``make scan-shift-port-final``, ``make scan-shift-top-final``
     - every chain shifts
   * - placement gate, ``make check-place``
     - no unmatched SDC object, no unconstrained endpoint, legal placement, every supply pin connected
   * - floorplan and scan check, ``make check-floorplan``
     - 58% utilization, keep-outs, pin sides and layers, macro orientation, routing layers, scan flops
   * - flat timing across the hierarchy
     - both netlists and each partition's parasitics, both modes, SS and FF
   * - ``cclk`` tree, flat
     - 590 ps insertion, 100 ps skew
   * - ``rxclk`` trees
     - 350 ps insertion, 80 ps skew, branches within 30 ps
   * - receive spread for each port
     - 70 ps, at both corners
   * - transmit skew for each port
     - 80 ps, at both corners, with the per-port data sheet
   * - clock-path slew, if the SDC limits it
     - every clock-tree pin at every corner and mode
   * - SLVT share
     - 25% per level and in total
   * - channels, utilization, placed cells
     - 10 um, 58% per partition, 208,000 cells
   * - IR sum
     - both levels' drops per rail within 3%

The sign-off crossings check does not judge Gray coding, pulse width, reconvergence or reset-domain crossings. The testbench covers them: ``test=reset_min`` resets in each cycle of a transfer between clocks, and the distinct ``hN_rxclk`` periods move every pointer crossing through its phases.

Status
------

The testbench's twelve runs pass on the repaired RTL, ``make sim-depth`` passes at depths 4, 8 and 12, and ``make fourstate`` passes. Coverage and mutants run in CI. The partition's final netlist passes ``make scan-shift-port-final``, and its cut copy fails one chain. The top's final-netlist shift has not run, since the repaired top has no final layout yet. Sign-off, flat timing, the clock and port measurements and the IR sum of the last complete layouts are recorded in ``runs/``, and the README gives which RTL each one is of.

The placed-cell total is over its target of 208,000 (see Gateway-FRQ specification, Size against the plan). Each miss will stand in ``signoff/pending`` with its figure until it is closed.
