Gateway-FRQ specification
=========================

Gateway-FRQ is the CXL fabric requester of the memory-pooling switch. It serves eight x4 host ports at 32 GT/s, moves their CXL.mem requests into the core clock, replaces each 16-bit host tag with one of 512 fabric tags, and sends the requests on two fabric channels. Responses are matched back to their host tags and returned to each host in request order for every stream. Stalled requests are timed out and reissued. The block is built in ASAP7 at 1.0 GHz with 11 SRAMs. The plan gave it about 208,000 cells as placed, and the design as built is larger (see Size against the plan).

Every port, beat format, credit loop, register and reset effect is given in Gateway-FRQ interface and is not repeated here.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Cells at the first synthesis, depth 4
     - Contains
   * - top
     - ``gateway_frq``
     - 1
     - 62,367 of its own
     - port stages, arbiter, two tag managers, tag and header table, response path, order unit, reorder buffer (ROB), write data buffer (WDB), timeout scanner, passthrough, CSRs, all 11 SRAMs
   * - partition
     - ``frq_port``
     - 8, ``u_port0`` to ``u_port7``
     - 27,763 each, 11,725 of them flops
     - one host port, link side and core side

The cell counts are those of Sizing at the first synthesis. ``frq_port`` is hardened once and placed eight times, every copy in orientation R0. The copies differ only in the strap ``port_id``, which is tied at the top. The top instantiates ``frq_port`` without parameter overrides.

The sizing parameter is ``STREAM_QDEPTH``, the depth of each stream's completion queue in 128-bit entries. It is set by the define ``FRQ_STREAM_QDEPTH`` in ``frq_pkg`` and is 4. The plan expected 8, and even values from 4 to 12 are allowed. The value was set once, from the first synthesis of both levels, as the one whose total comes nearest 208,000 cells. A stream has ``STREAM_QDEPTH``/2 slots, which is 2 at depth 4.

Clocks, resets and modes
------------------------

Clocks
^^^^^^

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
     - Relation
   * - ``cclk``
     - 1.0 ns
     - the top and the core side of every partition
     - core clock, enters at the south edge centre
   * - ``aclk``
     - 2.0 ns
     - the AXI4-Lite slave
     - from the same PLL, 2:1 with ``cclk``, rising edges aligned
   * - ``hN_rxclk``
     - 1.0 ns
     - port N's capture row, the link sides of its FIFOs, its link credit counters and its transmit launch row
     - asynchronous to ``cclk`` and to every other port
   * - ``hN_txclk``
     - 1.0 ns
     - output only
     - generated from ``hN_rxclk`` in partition N and forwarded with the transmit data

The CSRs are in ``cclk``. The AXI4-Lite slave reaches them over synchronous single-cycle paths, which the 2:1 relation times at 1.0 ns in both directions, so the CSRs need no synchronizer and no timing exception. ``aclk`` and ``cclk`` are not declared asynchronous.

Clock-domain crossings
^^^^^^^^^^^^^^^^^^^^^^

Every crossing uses ``frq_sync2`` (two scan flops without reset) or ``frq_rst_sync``.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Scheme
   * - receive FIFO, units written
     - ``rxclk`` to ``cclk``
     - 5-bit Gray count of whole units through ``frq_sync2``
   * - receive FIFO, beats read
     - ``cclk`` to ``rxclk``
     - 5-bit Gray count through ``frq_sync2``, counted as freed entries for the receive credits
   * - receive FIFO storage
     - ``rxclk`` to ``cclk``
     - read only behind the synchronized unit count
   * - transmit FIFO, completions written
     - ``cclk`` to ``rxclk``
     - 5-bit Gray count of whole completions through ``frq_sync2``
   * - transmit FIFO, beats read
     - ``rxclk`` to ``cclk``
     - 5-bit Gray count through ``frq_sync2``, for the FIFO's room
   * - receive credits open
     - ``cclk`` to ``rxclk``
     - level through ``frq_sync2``, releases the receive credits after a link reset
   * - ``hN_rst_n``
     - pin to ``rxclk`` and to ``cclk`` of partition N
     - ``frq_rst_sync`` in each, assertion and release
   * - ``core_rst_n``
     - pin to ``cclk``
     - ``frq_rst_sync`` at the top, then registered on its way to each partition
   * - synchronized core reset
     - ``cclk`` to ``aclk``
     - synchronous path of the 2:1 relation
   * - ``axil_aresetn``
     - pin to ``aclk``
     - ``frq_rst_sync``

Resets
^^^^^^

The kit's scan flop has no reset pin, so every register is reset synchronously. Each reset is asserted and released through a two-stage synchronizer of scan flops in every domain that it reaches, and it acts only while the clocks of those domains run. The minimum lengths and the effect of each reset alone are given in Gateway-FRQ interface, Resets. Each length covers the following steps at least twice over:

* ``core_rst_n``: two synchronizer stages, one distribution register to the partitions, one cycle of synchronous clear, and two ``cclk`` cycles for the slave to sample the reset in ``aclk``. This is 6 of the 16 cycles. The partition itself needs one ``cclk`` cycle of its ``core_rst_n`` pin.
* ``axil_aresetn``: two synchronizer stages and one cycle to abandon an access, 3 of the 8 ``aclk`` cycles.
* ``hN_rst_n``: two synchronizer stages in ``cclk``, up to four cycles to finish reading a request that has started to leave the receive FIFO, and two cycles for the cleared counts to pass the synchronizers. This is 8 of the 16 ``cclk`` cycles, and on the ``rxclk`` side 4 of 16.

The receive FIFO's read side is reset only when the unit that it is reading has been read to its end. A unit is started only with room for all of it downstream, so this deferral lasts at most four ``cclk`` cycles and never waits for the top. During a core reset the read side is reset at once, because the split drops the rest of the unit anyway. The FIFO storage has no reset.

Modes
^^^^^

The modes are ``func`` and ``shift``. In ``shift`` every clock runs at 10 ns, ``scan_en`` and ``test_mode`` are 1, and only the chains are timed. ``test_mode`` holds every clock gate open and bypasses the reset synchronizers, so that test has direct control of every reset. The clock gates are ``frq_icg`` (the kit's ICG), with the test enable driven by ``scan_en | test_mode``. The partition has 117 of them, one for each storage entry and one for each wide register, and the top has 187. Each chain holds flops of one clock domain only. The chains are listed in Gateway-FRQ interface, Scan.

Data flow
---------

Request path
^^^^^^^^^^^^

A request is read from the receive FIFO as one unit, only when there is room downstream for all of it. The header is read first and offered to the top at once, and a write's four data beats follow from the FIFO in the next four cycles. A header is admitted from the header queue when its stream has a free slot and the two-entry ``rq_*`` output stage has room. A header that cannot be admitted waits at the head of the header queue, and the requests behind it wait too. The table gives the register that each cycle loads, for a header read from the FIFO in cycle 1.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Level
     - Work, and the register loaded at the end of the cycle
   * - 1
     - partition
     - receive FIFO read, beat register
   * - 2
     - partition
     - split, header queue
   * - 3
     - partition
     - admission (slot taken, host tag written to the slot), ``rq_*`` register at the south pins
   * - 4
     - partition and top
     - ``rq_valid`` at the partition pins, port stage register with its skid register, placed at that partition's south edge
   * - 5
     - top
     - grant, tag (last cycle's freed tag if there is one, else the prefetched one), ROB or WDB line from its prefetch, fabric header built, ``fab_rqC_*`` register at the south pins, table write register loaded
   * - 6
     - top
     - header valid at ``fab_rqC_data``, table macros written and live flag set at the end of the cycle

Counted from cycle 1 with both end cycles included, as in Gateway-FRQ interface, Requests and tags, the uncontended latency is 6 cycles against the 7 that are allowed. The crossing from the pins to the FIFO read takes 2 to 3 ``cclk`` cycles, inside the 4 that the interface allows for it.

A write's data beats leave the partition's write-data queue on ``wd_*`` and pass a port stage of their own. They follow the header on its channel with no other beat between them. Each data beat carries the tag and its beat number, with address and ``reissue`` at zero, and is written into the WDB as it is sent.

Response path
^^^^^^^^^^^^^

Each channel has its own response pipeline. A read's second beat uses the lookup of its first beat, so only first beats read the table.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work, and the register loaded at the end of the cycle
   * - 1
     - ``fab_rsC_*`` register at the south pins
   * - 2
     - live check and beat pairing, read of the addressed table bank for a first beat (read data is registered inside the macro)
   * - 3
     - bank mux, lookup register
   * - 4
     - order check, then a bypassed beat is registered or a parked beat is written to its ROB row, and the tag and WDB line are freed
   * - 5
     - the bypassed beat loads the broadcast register
   * - 6
     - beat valid on ``rsC_*`` at every partition

In the partition, a broadcast beat that is at the pins in cycle r is registered by the response filter at the end of r and written to its stream queue in r+1. The transmit scheduler picks the completion in r+2, its header enters the scheduler's output register in r+3, and it is written into the transmit FIFO in r+4.

Transmit path
^^^^^^^^^^^^^

The partition takes every broadcast beat whose port field equals ``port_id``, up to two a cycle. A 256-bit read beat fills two queue entries. A write completion takes no queue storage and is kept in its slot. The transmit scheduler serves the streams whose next slot holds a whole completion in round-robin order, builds the header beat from the slot's host tag and status, and sends the header and the data beats back to back into the transmit FIFO. The next pick overlaps the last beat of the current completion, so completions follow each other without a gap. The transmit FIFO publishes a completion after its last beat, and the launch row sends it only when the port holds transmit credits for all its beats.

Units of frq_port
-----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Size
     - Function
   * - rx capture
     - ``rxclk``
     - 139 flops
     - one register row for ``rx_valid``, ``rx_data`` and ``rx_crd``, directly below the receive pins
   * - rx FIFO
     - both
     - 16 x 130 bits
     - asynchronous FIFO of flops, written on ``rxclk`` and read one unit at a time on ``cclk``, reserved receive bits not stored
   * - split
     - ``cclk``
     - header queue of 4 x 66 bits, write-data queue of 8 x 128 bits
     - separates a request into its header and, for a write, its four data beats, and drops data beats that follow no write header
   * - admission and slots
     - ``cclk``
     - ``STREAM_SLOTS`` slots a stream
     - gives each request the stream's next slot in circular order, and keeps its host tag, busy, stale, write and status
   * - stream queues
     - ``cclk``
     - 8 x ``STREAM_QDEPTH`` entries of 128 bits, in pairs
     - read data only, until the scheduler takes it
   * - response filter
     - ``cclk``
     - two beat registers
     - takes the beats of both broadcast channels that carry this port's number
   * - tx scheduler
     - ``cclk``
     - pick and emit stages
     - round-robin over streams, builds the header beat, frees the slot at the pick, drops stale completions, drives ``rs_crd``
   * - tx FIFO
     - both
     - 16 x 129 bits
     - asynchronous FIFO from ``cclk`` to ``rxclk``, published a completion at a time, reads paced by the transmit credits
   * - tx launch
     - ``rxclk``
     - 133 flops and the forwarding cell
     - one register row directly below the transmit pins
   * - txclk forwarding
     - ``rxclk``
     - ``u_txclk/u_txclk_fwd`` and ``u_txclk/u_txclk_inv``
     - ``frq_icg`` with its enable tied high, then an INVx4, at the launch row's mean clock arrival
   * - link credits
     - ``rxclk``
     - two counters
     - transmit credit count from ``rx_crd`` (up to 63), receive credit return on ``tx_crd``
   * - reset synchronizers
     - both
     - two ``frq_rst_sync``
     - ``rst_n`` into ``rxclk`` and into ``cclk``

Receive FIFO
^^^^^^^^^^^^

The write side publishes whole units through its Gray count. A unit is a read header, a stray data beat, or a write header together with its four data beats, so the reader never sees part of a write. The reader starts a unit only when the header queue has room for a header and, for a write, the write-data queue has room for four beats. A unit is therefore read in consecutive cycles. The read pointer is one-hot and the head entry is an AND-OR of the entries.

Receive credits
^^^^^^^^^^^^^^^

The credits returned on ``tx_crd`` count the entries that the read side has freed, as seen in ``rxclk``, and the link controller may hold at most 16. Credits are returned only while an open flag, kept in ``cclk`` and synchronized into ``rxclk``, is set. The flag is cleared by the link reset and set again when all of the following hold: the link reset has ended, the read side has been reset, the core is out of reset, and no slot or queued header is stale. Because ``tx_crd`` carries at most 15 in a cycle, the first 16 credits go out as 15 and then 1.

Queue credits and ``rs_crd``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Only read data is stored in a stream queue. The top takes four credits for a read completion and one for a write completion (see Order unit and ROB). The partition returns one ``rs_crd`` for each data beat of a read that it sends, and one for a write completion when its header is taken. A stale read's four credits are returned at once when it is dropped. Credits beyond one a cycle for a stream wait in a counter.

Transmit FIFO
^^^^^^^^^^^^^

A completion starts on the link only when the port holds transmit credits for all its beats, one for a write and five for a read, so it always goes out back to back. ``tx_data`` is zero between beats. The write side's room is registered and allows for the beat in the scheduler's output register and the one decided in the same cycle. A core reset takes back a completion that was only partly written, and completions that were already whole are still sent. While the link reset is asserted the FIFO takes every beat and drops it.

Link reset in the partition
^^^^^^^^^^^^^^^^^^^^^^^^^^^

While the link reset is asserted in ``cclk``, every busy slot is marked stale, and so is every header in the header queue or arriving at it. Stale headers are always the oldest in the queue, so a count from the head marks them. A further link reset marks the requests outstanding at that time as well and never clears a mark. The per-slot marks replace the port epoch bit of the plan, which a second reset toggled back to its old value.

Stale requests are still sent to the top, and every completion is written to its stream queue as usual. The transmit scheduler drops a stale completion in the cycle in which it takes it. The slot is freed and the completion's queue credits are returned (four for a read, one for a write), and nothing is written to the transmit FIFO. The drop needs neither room in the transmit FIFO nor transmit credits. Dropping at the scheduler rather than at the response filter also covers completions that were already queued when the reset arrived. The receive credits wait for the open flag, so the link controller's first request after the reset follows every completion of the old session. The time until the credits return is bounded in Receive credits after a link reset.

Units of gateway_frq
--------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Size
     - Function
   * - port stages
     - 8 x (53 + 128) bits, each with a skid register
     - input registers for ``rq_*`` and ``wd_*``, one set for each partition, placed in the corridor below it
   * - arbiter
     - two grants a cycle
     - round-robin over ports, one grant on each channel, each to a different port
   * - request channels
     - two
     - fabric request register, request credits, write data phase, reissue
   * - tag managers
     - two, 256 tags each
     - free vector with group summaries and a two-entry prefetch, pool cap, live and held flag vectors
   * - tag and header table
     - 8 ``fakeregfile_128x64``
     - one 128-bit entry for each tag, written at grant and at reissue
   * - response paths
     - one a channel
     - response register, beat acceptance, lookup, frees
   * - order unit
     - about 18,000 generic gates at depth 4
     - ``STREAM_SLOTS`` order slots for every port and stream, the next slot due, queue credits, order check, release pipelines, broadcast registers
   * - ROB
     - 2 ``fakeram7_256x256``
     - one for each channel, 128 lines of 64 bytes, lines reserved at grant
   * - WDB
     - 1 ``fakeram7_256x256``
     - 128 lines of 64 bytes in two pools of 64, one for each channel
   * - timeout scanners
     - one a channel
     - read table entries on idle bank read ports, reissue, complete with status 2, release held tags
   * - passthrough
     - 528 flops
     - ``pt_in`` to ``pt_out``, one ``cclk`` stage without reset or enable, in a column at the die centre
   * - CSRs
     - ``frq_csr``
     - registers in ``cclk`` reset by ``core_rst_n``, AXI4-Lite slave on ``aclk`` reset by ``axil_aresetn``

Arbiter
^^^^^^^

A request is granted on a channel under the conditions of Gateway-FRQ interface, Requests and tags. One round-robin pointer serves both channels, and the channels take turns to pick first. The second channel's first two choices are found in parallel with the first channel's pick, and it takes its second choice only when the first clashes. A port whose write is in its data phase gets no second write until that write's data has been sent. A port's headers are granted in the order in which the partition offers them, so a stream's requests are granted in admission order.

A channel that holds a tag and a WDB line for a write but cannot take it yet (below five credits, or held by a write's data phase or a reissue) grants no port that comes after the write's port in round-robin order. The pointer therefore never passes the write, and once the write's port is next, that channel grants nothing, so that its returning credits gather for the write. Otherwise the reads of other ports would spend each credit as it returns, and under steady reads a channel below five credits would never grant the write. A write that has its tag and WDB line is therefore granted after at most seven grants of other ports and the time that the fabric takes to return five credits. A write that waits for a WDB line does not hold back the reads, since reads free none, and a write that waits for a tag takes a freed tag in its round-robin turn like a read.

The arbiter starts from registers only. Each port's head is registered as a read or a write that may be granted, and each channel's read and write conditions (grant enable, request credits, no write data phase or reissue holding the channel, a free tag within the cap, and a ROB or WDB line, and for a read the pacing and release backlog rules of Reorder bound) are registered as well, all computed from the next state of the port stages, the channels and their pools. The pointer is kept as a mask of the ports at or above it. The headers of both choices of each channel, and whether each is a write, are selected while the clash is resolved, and the clash only picks one of them.

Request channels and credits
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each channel counts its request credits from 0 to 63, cleared by the core reset. A read takes one credit. A write is granted only when the channel holds five credits and takes all five at its header. A write holds its channel for the four data beats that follow the header, and nothing else is sent on that channel until they are sent. A reissue has priority over a new request on its channel. A channel therefore writes its table once a cycle at most, at grant or at reissue, and one write port a bank is enough.

Tag managers
^^^^^^^^^^^^

Each channel keeps a 256-bit free vector. Registered summaries of its 16-entry groups feed a prefetch of two free tags, so the pick depends only on registers. The group picked in the last cycle sits out one cycle, because its summary lags the vector by a cycle. A tag freed in cycle t bypasses into the allocator in cycle t+1, and an unused bypassed tag returns to the vector a cycle later. The pool cap from ``POOL_CAP`` limits the tags held, so that exhaustion can be reached in test. A cap of 0 lets the channel grant nothing, and a cap above 256 acts as 256. The count of tags held is kept in registers together with the count plus one and the count minus one, and each is compared with the cap from registers, so the grant and the free of a cycle only select the outcome for the next cycle. A freed tag is therefore granted in the next cycle also when the channel is at its cap. The fabric tag is {channel, bank, row}, and the bank is tag bit 7.

A live flag is set at the end of the cycle after the grant, and an answer reaches the response register two cycles later at the earliest. It is cleared when a first answer beat for the tag is in the response register. The flag is cleared without being looked up, because clearing a clear flag changes nothing and a grant of the tag in the same cycle sets it again. A held flag is set at reissue and at a final timeout. Both are flop vectors, not table fields. A held tag stays allocated until ``RSP_BOUND`` times 16 cycles have passed since its last issue, and the timeout scanner then releases it, together with its WDB line. The response path never frees a held tag. The held flag that it takes into the check stage includes the reissue marks of that cycle but not the releases, so a tag that the scanner releases while the answer's last beat is in the lookup stage is still freed only once. The response path frees at most one tag a cycle on each channel, and the scanner releases a held tag only in a cycle in which the response path frees none, so that only one free a cycle needs the bypass.

Tag and header table
^^^^^^^^^^^^^^^^^^^^

Each channel has two banks, and each bank is two ``fakeregfile_128x64`` side by side, 128 entries of 128 bits. The low word of an entry holds the issue time, retry count, ROB or WDB line, write flag, slot, stream and host port. The high word holds the address. A reissue rewrites only the issue time and retry count. The host tag is kept in the partition's slot and is not in the table. A response reads only the addressed bank, and the read data of both banks pass through one bank mux into the lookup register.

The issue time is a 20-bit count of 16-cycle ticks, written at grant and when a reissue is sent. Ages are taken in ticks. A request is reissued when its age is greater than ``TIMEOUT``, which is at least ``TIMEOUT`` x 16 + 1 cycles after its header left. The scanner compares with the larger of ``TIMEOUT`` and ``RSP_BOUND``, taken into a register of its own, so that a timeout set at or below the bound never reissues an issue that the fabric can still perform. A held tag is released when its age is greater than ``RSP_BOUND``.

Response path
^^^^^^^^^^^^^

A first beat (read beat 0 or a write completion) is accepted only when its tag is live. A read's beat 1 is accepted only in the cycle right after its accepted beat 0. Any other beat, including a beat whose tag belongs to the other channel, is stray and is counted in ``STRAY_COUNT``, one count for each beat. A read completion carries the status of its first beat, and a non-zero status gives zero data. The response credits are 8 after reset, sent in consecutive cycles, and then one for each beat taken, about two cycles after it.

A read frees its tag on its last beat and a write on its completion, unless the request was reissued, in which case the tag is held. The held flag is looked up when the beat enters the lookup register, with that cycle's reissue marks and without its releases (see Tag managers), so the free at the order check starts from a register. The ROB or WDB line is freed with the tag for a write, and for a read when its completion's last beat loads the broadcast register.

Order unit and ROB
^^^^^^^^^^^^^^^^^^

Every port and stream has ``STREAM_SLOTS`` order slots and the number of the slot due next. A slot holds arrived, write, status, and the channel and line of its ROB data. The top holds ``STREAM_QDEPTH`` queue credits for every stream of every port. A read takes four at its first beat and a write one.

At the order check, a first beat whose slot is due, whose stream is not busy with another completion and whose stream has credit for the whole completion bypasses the ROB. It is registered and loads its channel's broadcast register in the next cycle, ahead of any released beat, and the read's second beat follows it one cycle later. Any other read beat with OK status is written into its line of its own channel's ROB, and a write completion that is early waits in its slot. A stream's next completion starts only in the cycle after its previous completion's last beat, so two completions of one stream never interleave.

Every stream also compares the beat with its own state to update itself, so the updates do not wait for the decision. A stream's queue credits are kept as a thermometer code, in which taking four or one credit is a shift.

Each ROB macro serves its own channel and has one port. A parked beat enters a two-entry park queue of its channel (data and row address), which writes its rows into the ROB in the cycles in which the port is not kept for the release candidate. The port is kept for the candidate in every cycle in which it may issue, whether or not it reads the ROB, so that the address and write enable are chosen from registers. A release read waits only while the park queue is full, and the queue then writes its lowest entry, which a beat parked in that cycle takes, so no response beat is ever refused. A release read of a row that is still in the park queue takes the queued data a cycle later, and that entry is dropped without being written, because each row is read exactly once. Releases go through a pipeline of their own:

#. A ready vector is registered, marking each stream whose due slot waits on this channel. A stream that is a candidate or being sent is left out, so a pick is never stale.
#. A round-robin pick over the 64 streams loads the candidate register, which holds the stream one-hot. The pick chooses a port from port summaries while every port chooses its own stream.
#. The candidate's ROB row is read, unless the park queue is full.
#. The row loads the broadcast register, unless a bypassed beat holds it.

A released beat that finds its own broadcast register taken by a bypassed beat leaves on the other channel's register when that one is idle, and otherwise waits in a two-entry hold queue. A read's last beat does not leave on the other channel while its own channel carries a bypassed last beat, so each channel frees at most one ROB line a cycle. A read completion's two beats can therefore be separated by idle cycles. ROB lines are reserved at grant from a per-channel pool with a two-entry prefetch, so a read never finds its ROB full.

WDB
^^^

The WDB macro has no write mask, so each channel assembles a whole 256-bit row in its own staging register from two 128-bit beats. Channel 0's rows are written directly. When both channels finish a row in the same cycle, channel 1's row waits one cycle in a shared row register. A channel finishes at most one row in two cycles, so the register always drains in the next cycle. Rows are read only for a reissue, in cycles without a write, and one channel's reissue holds the read port at a time. A reissued write's data beats can therefore have idle cycles between them, but no other beat of the channel comes between them. A WDB line is reserved at grant from its channel's pool of 64, with a two-entry prefetch, and freed with the tag.

Timeout scanner and reissue
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each channel's scanner reads table entries on bank read ports that the response path leaves idle. An entry is read and registered, and its age is taken in the next cycle. In the cycle after that the age is compared with ``TIMEOUT`` and ``RSP_BOUND`` and the live and held flags of its tag are looked up, and the decision is taken in the following cycle from these registered results. Between the lookup and the decision only an answer can change the flags of the entry, and the lookup allows for it: a grant of the tag writes the table, which makes the entry stale, and the scanner's own action of that cycle is on a different row. The scanner takes one action a cycle, and an entry that cannot act yet is read again. An entry that has been written since its read is not acted on, and an entry whose tag has an answer in the response register is read again.

An expired request whose retry count is below ``RETRY_LIMIT`` is reissued on the same channel with the same tag, its retry count raised and the ``reissue`` bit set, and for a write its data read again from the WDB. A channel sends one reissue at a time. A write reissue holds its channel and waits until the channel holds five request credits and sends no other write's data, and only then takes the WDB's read port, which both channels share, for the two row reads of its data. Credits of a held channel only grow, so the header then leaves at once, and neither channel's reissue waits on the other channel's credits. A reissue waits a cycle if an answer for its tag is in the response register, so that its table write never meets that answer's lookup. After ``RETRY_LIMIT`` reissues, the next timeout completes the request to the host with status 2 in its place in the stream and records it in ``ERR_LOG``. Each channel holds a final timeout in its own error register until the single error event takes it, and times out nothing else meanwhile.

The scanner's bound on visits is analytic and is not enforced by taking ports from the response path (see Timeout scanner visits). Because a channel sends one reissue at a time, a burst of timeouts on one channel can take longer than the 1,024 cycles that Gateway-FRQ interface, Requests and tags allows between expiry and reissue.

CSRs
^^^^

The registers are in ``cclk`` so that the counters see every ``cclk`` event. Counters are 32 bits and stop at 0xFFFF_FFFF. An event in the cycle of a clear is counted after the clear, and a timeout in the cycle of an ``ERR_LOG`` clear stays in the log. A write with every strobe low changes nothing, and an RC register is cleared by a write with any strobe set. ``POOL_CAP`` is stored as written, 9 bits a channel. ``TAGS_USED`` lags the tag counts by one cycle.

The registers sit with the slave at the west end, and ``CTRL``, ``TIMEOUT``, ``RSP_BOUND``, ``RETRY_LIMIT`` and ``POOL_CAP`` are copied to the hub through one register stage, so that no path from the slave ends in the grant or timeout logic. With the registered grant conditions, a write to these registers acts on grants from the third cycle after the cycle in which it is written, and on timeouts from the fourth, since the scanner registers the larger of ``TIMEOUT`` and ``RSP_BOUND`` once more.

The slave waits for both ``axil_awvalid`` and ``axil_wvalid`` before it raises ``axil_awready`` and ``axil_wready``, and takes the access at the next edge only if both valids are still high there, and a read only if ``axil_arvalid`` is. Otherwise it returns to idle without a response. A master that enters reset drops its valids, while the slave sees ``axil_aresetn`` two edges later, so an access without a handshake has no effect. The response is valid at the second ``aclk`` edge after the handshake edge, and a waiting read and write are taken in turn.

The slave raises its readies only after it has seen the core out of reset at an ``aclk`` edge, so a ready can stay high for up to one ``aclk`` cycle after the synchronized core reset is asserted. An access gets SLVERR when the core is seen in reset at its response edge. This catches every access that a core reset overtakes, because the reset lasts at least 16 cycles, and a write that acted just before the reset is cleared by it. SLVERR read data is zero, and a response already presented keeps OKAY. A write acts once its handshake completes, so an AXI reset before its response leaves it in effect.

Memories
--------

Every memory sits behind a wrapper, and the project's own models of the macros use the macros' pin names. Read data is registered on the rising edge and valid in the cycle after the read.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Organization
     - Wrapper
     - Accesses a cycle
   * - tag and header table
     - ``fakeregfile_128x64``
     - 8
     - two banks a channel, two macros side by side a bank
     - ``frq_regfile_128x64``
     - one write and one read a bank
   * - ROB
     - ``fakeram7_256x256``
     - 2
     - one a channel, 128 lines of two rows
     - ``frq_sram_256x256``
     - one read or write
   * - WDB
     - ``fakeram7_256x256``
     - 1
     - two pools of 64 lines of two rows
     - ``frq_sram_256x256``
     - one read or write

In the register file model, a mask bit of 1 writes that bit, and a read of the row being written in the same cycle returns the old data. The SRAM model's output holds through write and idle cycles. Neither model is initialized, so the design never reads a row that it has not written.

The macros have typical timing views only. They take about 240 ps from clock to data with the 10% derate that such views carry, and every top-level timing figure that rests on them is an estimate.

Sizes and margins
-----------------

Size against the plan
^^^^^^^^^^^^^^^^^^^^^

The counts below are from Sizing at the first synthesis (the project's synthesis script, every flop mapped to the scan flop, before placement).

.. list-table::
   :header-rows: 1

   * - ``STREAM_QDEPTH``
     - ``frq_port`` cells
     - ``frq_port`` flops
     - ``gateway_frq`` own cells
     - Total, eight partitions and top
   * - 4
     - 27,763
     - 11,725
     - 62,367
     - 284,471
   * - 8
     - 37,463
     - 16,284
     - about 70,000
     - about 370,000
   * - 12
     - 46,592
     - 20,808
     - not synthesized
     - over 440,000

Depth 4 gives the total nearest 208,000 and is the value in ``frq_pkg``. Later syntheses of the top with the same script, after its pipeline changes, give about 63,600 cells, so the total stands at about 286,000. This is about 37% over the 208,000 of the plan, and the target is open.

Both levels are over their estimates. The partition's flops are close to the plan, but the read trees of the stream queues and of the two clock-crossing FIFOs, and the inverter that the kit's scan flop needs on its only output (QN), add about 16,000 cells where the plan allowed 10,000. The top's state was underestimated. The order slots, the live and held flags of 512 tags, the port stages, the fabric and broadcast registers, the write-data staging and the passthrough hold about 12,600 flops in the later synthesis. The order unit is the largest part, at about 18,000 generic gates at depth 4, followed by the tag state and pools at about 12,000. No function was padded or cut to reach the target.

Partition area
^^^^^^^^^^^^^^

The synthesized partition has 6,031 um2 of cells. At 58% utilization this needs a core of 10,413 um2, and the floorplan script makes it 68.256 x 152.55 um, in a die of 69.336 x 153.63 um. The 16-entry transmit FIFO that R2-6 of Gateway-FRQ design review added is part of this count.

Partition pins
^^^^^^^^^^^^^^

The south edge carries 744 pins: ``cclk``, ``core_rst_n``, ``port_id`` (3), the request header (55), the write data (130), the two broadcast channels (2 x 270), ``rs_crd`` (8) and scan (6). They are placed at three tracks a pin or more, 423 on M3 and 321 on M5. The M3 pitch of 36 nm gives 1,926 tracks on 69.3 um, or 642 places. The M5 pitch of 48 nm gives 1,444 tracks, of which about 82% lie between the supply straps, or 394 places. The edge is therefore 72% full.

The north edge carries 275 pins on M5: 140 in the receive group, 134 in the transmit group and ``rst_n``. At three tracks a pin they take 275 of the same 394 places, so the edge is about 70% full. The two groups are split at the middle of the edge, and each half must hold its group, which leaves the receive half the fuller one (141 pins with ``rst_n``, of about 197 places).

Die outline
^^^^^^^^^^^

The partitions stand on a pitch of 79.056 um, which is a multiple of 0.432 um (the least common multiple of the M5 track and the site) and leaves channels of 9.72 um. With 3.888 um at each end, the die is 630.504 um wide. The height follows from the south band. The band holds the corridor (60 um), the row of SRAMs standing upright (84 um for ``fakeram7_256x256``, 33.6 um for the regfiles) and, between them and the south edge, the SRAMs' keep-outs and the fabric pin rows (about 15 um), which is 159 um. With the partitions (153.63 um) and their 2 um margin at the north edge, the die is 315.09 um tall on the row grid of 0.27 um, which is also half its width, as the plan's aspect asks.

By area the band is far from full. The top's placed cells (11,520 um2 in run top-place-3) need 19,862 um2 at 58%, and the eleven SRAMs take 10,626 um2, together 30% of the band's 100,540 um2. The band's height is therefore set by the corridor and the SRAMs, and its width by the partitions.

The outline, 630.504 x 315.09 um, is fixed at RTL freeze.

Corridor
^^^^^^^^

The corridor runs east and west on M4 and M6 (M2 is used by the port stages). At pitches of 48 and 64 nm they give 20.8 and 15.6 tracks a micron, 36.5 in all. At the west edge of the hub the corridor carries the broadcast trunk (2 x 270 wires) and the request and write data buses and queue credits of four partitions (4 x 193 wires), about 1,310 wires. A corridor 60 um tall gives 2,190 tracks, so the hub edge is 60% full.

Throughput
^^^^^^^^^^

Each fabric channel carries at most one beat a cycle in each direction, 2,000 beats per 1,000 cycles on the two channels. The sustained workload goals are 1,900 request beats and 1,900 response beats per 1,000 cycles, which is 95% of that peak.

.. list-table::
   :header-rows: 1

   * - Phase
     - Fabric
     - Per port
     - Limiting resource
   * - reads
     - 2 response beats a cycle, 0.97 reads a cycle (see Reorder bound), 1 request beat a cycle
     - 0.125 receive beats and 0.625 transmit beats a cycle
     - response channels
   * - writes
     - 2 request beats a cycle, 0.4 writes a cycle, 0.4 response beats a cycle
     - 0.25 receive beats and 0.05 transmit beats a cycle
     - request channels

A resource held for T cycles by requests that arrive at a rate r needs r x T entries. At 0.5 reads a cycle on each channel, the 128 ROB lines of a channel hold while a read keeps its line for at most 256 cycles from grant to release, and the 256 tags while a tag is held for at most 512 cycles. At 0.2 writes a cycle on each channel, the 64 WDB lines hold while a write keeps its line for at most 320 cycles. Each write fills two WDB rows, which is 0.8 row writes a cycle at the write phase's peak and leaves 0.2 of the cycles for reissue reads.

The stream slots are the tightest resource at depth 4. The block has 128 of them (8 ports x 8 streams x 2), so one read a cycle needs every slot to turn over within 128 cycles on average. A slot is held from admission until the transmit scheduler takes its completion, which is the fabric's latency (32 to 96 cycles in the workload's fabric) plus about 10 cycles of the block's own pipelines and any wait for an older completion. With the workload's mean latency of 64 cycles, one stream's 2 slots carry about one read in 37 cycles, and this rate scales with the depth. One read a cycle therefore needs the reads spread over at least about 40 of the 64 streams.

A port must be able to send one beat every link clock, while the workload needs 0.625. For that rate the transmit FIFO must hold one completion that is not yet published (5 beats) and cover the write count's crossing (about 2.5 cycles), the read count's crossing back (about 2.5 cycles) and the flag registers. 16 entries hold this loop with about four entries to spare.

Reorder bound
^^^^^^^^^^^^^

A parked read beat costs its channel one ROB write and later one ROB read and one broadcast cycle. A bypassed beat costs one broadcast cycle. With a fraction p of a channel's read beats parked at one beat a cycle, the ROB port carries 2p accesses a cycle and the broadcast (1 - p) + p = 1. The channel keeps its full rate while p is at most 0.5, so while at most half of its read beats park. With four reads a stream answered in random order, about 48% of the beats park, which is inside the bound. Answers returned youngest first would park three quarters of them, and the channel then slows to the rate that its ROB port allows.

The bound holds only while releases keep pace. A stream whose due completion waits for its release parks every later answer, so a release that falls behind raises p, and a p above 0.5 slows the releases further. The broadcast register has exactly the channel's rate, so at the fabric's full rate a released beat, which yields to bypassed beats, finds no free cycle for long stretches. At depths 8 and 12 four or six answers of a stream can wait behind its due completion, so without a limit the parked share runs far above 0.5 and the channel falls to the rate of its ROB port. Three rules keep the releases in pace:

* A release read takes the ROB port ahead of parking writes, which wait in the park queue (see Order unit and ROB).
* Read grants are paced. Each channel earns 31/64 of a read grant a cycle, holds at most four, and grants a read only while it holds a whole one, so that its broadcast register keeps about 3% of its cycles free. This caps the response rate at 1,937 beats per 1,000 cycles, above the goal of 1,900, and lets a read that follows a quiet spell go at once.
* A channel takes no new read grant while 8 or more of its streams have a completion due for release (read or write, parked or timed out). The answers already granted keep arriving, so this only slows the channel until the releases catch up.

With all three, the sustained workload with its hosts filling every slot gives 1,925 to 1,939 response beats per 1,000 cycles at depths 4, 8 and 12 over four seeds (run record Response rate at queue depths 8 and 12, which also gives each rule's share).

Timeout scanner visits
^^^^^^^^^^^^^^^^^^^^^^

Gateway-FRQ interface, Requests and tags allows 1,024 cycles between expiry and reissue, so the scanner must visit every entry of a channel within that time. A bank's read port is busy only in a cycle with a first beat for that bank. In 1,024 cycles a channel carries at most 1,024 response beats and at most 64 + 0.2 x 1,024, about 270, write completions. A bank can then see at most 270 + (1,024 - 270) / 2, about 650, lookups, which leaves at least 370 idle cycles for its 128 entries. This bound covers the visits only. A channel reissues one request at a time, so the 1,024 cycles are not kept when many requests of one channel expire together (see Timeout scanner and reissue).

Receive credits after a link reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A stale request is gone when its completion has reached the partition. Once issued, a request is answered or completed as timed out within (``RETRY_LIMIT`` + 1) x (``TIMEOUT`` x 16 + 1,024) cycles. With the reset values (3 and 0x100) this is 4 x 5,120 = 20,480 cycles, about 20 us, to which the wait for fabric credits is added. The link controller must allow for this time before it sees its first receive credits. The figure rests on the reissue allowance and grows with it under a burst of timeouts.

Power and IR drop
^^^^^^^^^^^^^^^^^

The SRAMs are taken at 14 mW for each ``fakeram7_256x256`` (2,793 um2) and 4 mW for each ``fakeregfile_128x64`` (281 um2), which is 5 and 14 W/mm2, and 74 mW in all. A channel's four regfiles and its ROB draw about 30 mW on about 3,900 um2 of macros. The SRAMs' supply pins are M4 straps, so each SRAM gets its own M5 and M6 strap grid joined to M8 through M7, and bump sites are placed about 25 um apart over the SRAM groups and about 50 um apart elsewhere.

The static drop limit is 3% per rail for the whole block, and each level's sign-off configuration holds its own drop to that limit. The drops of the two levels add, so the partition is designed for 1% and the top for 2%, which at the typical corner's 0.70 V is 7 mV and 14 mV. The project's script adds the two measured drops per rail and holds the sum to 3%. No level has been routed, so no drop is measured yet.

Clock budgets
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
     - Split
   * - ``cclk``
     - 590 ps insertion, 100 ps skew over every sink, measured flat
     - the partition's own insertion from its timing view, and the top's tree to the partition pins balanced against it
   * - ``rxclk``
     - 350 ps insertion, 80 ps skew
     - capture branch within 30 ps, launch branch with the forwarding cell within 30 ps
   * - receive spread
     - 70 ps data minus clock over a port's capture flops
     - 30 ps clock, 10 ps delay chain, 15 ps derate and wire, 15 ps margin
   * - transmit skew
     - each bit within 80 ps of the falling ``txclk`` edge, at both corners
     - 30 ps launch branch, 50 ps for the difference in clock to output and output wire between the launch flops and the forwarding cell

An 80 ps spread over the whole ``rxclk`` tree would use up both the receive spread and the transmit window, which is why the two branches are balanced on their own. The receive clock reaches the capture flops about 350 ps after its edge at the pins, while the data stays valid for only 300 ps after it. The receive data paths are therefore delay-matched to the capture branch with chains of inverter pairs, whose rise and fall delays cancel. Buffer chains of the same delay (about nine BUFx2) would add about 26 ps of rise and fall difference.

Fabric contract
---------------

The rules that the block relies on are given in Gateway-FRQ interface, Fabric contract. In addition, a channel keeps its full response rate only while at most half of its read beats park (see Reorder bound).

The rule for reissued writes exists because a write that was performed and whose answer was lost would otherwise be written again from the WDB, over a later write to the same address that had already completed. The ``reissue`` bit lets the fabric tell such a write apart. Two rules were added when the message model was written, because the block is not correct without them. An issue that the fabric performs is performed within the response bound of that issue, or never, since otherwise a write timed out and completed could still be performed later. Everything in flight in the fabric is dropped at the core reset, since otherwise an old answer would find a new request under its tag.

Because the scanner never times a request out before ``RSP_BOUND`` has passed, an earlier issue can no longer be answered once its reissue is sent. A ``TIMEOUT`` at or below ``RSP_BOUND`` acts as ``RSP_BOUND``. The hold of reissued tags then guards only against the scanner's race with an answer in the response pipeline and against a fabric that misses its bound.

In the sustained workload the testbench's fabric answers every request after a latency drawn at random from 32 to 96 cycles, independently for each request, and returns each channel's answers in the order in which they become ready. This reorders answers within the bound. The reorder run drives the bound itself.

Protocol models
---------------

Stream order, tag reuse, timeout, reissue and the hold of reissued tags, late, duplicated and stray answers, stale marking and the resets in mid-traffic are the block's protocol. They are checked in two Murphi models, which ``make model`` runs (see Gateway-FRQ verification plan, Protocol models).

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - Checks
     - Leaves out
   * - message model
     - 2 ports of one stream with 2 slots, 1 channel with 2 tags, retry limit 1, a fabric that reorders, loses and answers both issues, repeated link resets, one core reset
     - no slot reused while outstanding, completions in slot order exactly once, no completion of a request from before a reset reaches the host, a freed tag has nothing in flight, a write performed at most once, counts that add up, everything eventually freed, no deadlock
     - more than one stream a port, the second channel, time (abstracted into the fabric contract)
   * - pipeline model
     - 3 streams, one with 2 slots and two with 1 slot, 2 channels with 1 tag and 2 ROB lines each, a host that takes every completion or one that withholds its transmit credits from the start
     - data and order, no interleaving of completions, ROB ownership, one beat a broadcast register and one ROB line free a channel in a cycle, a busy stream's last beat always on its way, no hold queue overrun, no park queue overflow, one ROB access a channel in a cycle, at most one park queue entry a row, no ROB row read before its beat is queued or written, the data read for a row is the beat parked for it, no row written after its line is freed, queue credits, every request, tag and line eventually freed
     - timeouts, strays, error status, the WDB, more than one tag a channel, writes on the streams of 1 slot, either channel for those streams, the bank read and bank mux as separate stages, a third released beat waiting behind a full hold queue, the read pacing and release backlog rules of the grants

The pipeline model follows the response pipeline cycle by cycle: the response register and stray filter, the order check, the bypass register, the slot record written a cycle after the check, the two-entry park queue with the row and data of each entry, the release pipeline with its ready vector, one-hot candidate, chained second beat, ROB read stage and two-entry hold queue, the ROB port, which is kept for the candidate in every cycle in which it may issue and otherwise writes the lowest queued beat, the hit and drop of a queued row, release on either broadcast register, the stream rule and the thermometer queue credits. Each parked beat carries a token that names its request and beat, and the read stage checks that the data of every release read is the beat parked for that row. Its run must also reach a full hold queue, a released beat sent on the other channel's register, a released last beat held back by a bypassed last beat, a bypassed read's second beat beside a released beat, a full park queue with a candidate waiting for it, a release read of a queued row, and a release beside a stalled stream's parked read.

With one tag a channel, three streams are the fewest at which the hold queue fills, because a released beat waits only while both broadcast registers carry other beats. Two ROB lines a channel are enough for the park queue to fill and for a release to read a queued row. To stay within five minutes on two threads, the two streams of 1 slot read only and each uses one channel, and only the last stream's host is stalled. With both of them on either channel and each host stalled in turn, the model reaches 9.34 million states in 19 minutes on two threads without an error. The release backlog rule cannot act with two streams a channel, and the read pacing would add its count of earned grants to every state, so both are left out. They only withhold read grants. With a read grant that may be withheld in any cycle without a possible write, the model reaches 2.01 million states in about 270 s on two threads without an error, too close to the limit for ``make model``. The pick by port is modelled as the flat round-robin that it implements. A partition slot is freed when its completion reaches the stream queue, earlier than the transmit scheduler frees it, so a stalled stream can hold more ROB lines in the model than in the block. The message model with two streams a port reached 25.1 million states in 25 minutes without an error.

The models settled these points of the design:

* The fabric performs an issue within its bound or never, and drops everything in flight at the core reset (see Fabric contract).
* Stale requests are checked where the transmit scheduler takes them, not at the response filter.
* A stream's requests are granted in admission order.
* A ROB line is freed when its completion's last beat loads the broadcast register, not with the tag.
* A read's second beat bypasses whenever its first beat did, and a due beat takes the broadcast register ahead of a release, so a stream is never left busy with its last beat parked (Gateway-FRQ design review, R3-3).
* The ready vector counts queue credit, so a stream whose host withholds its transmit credits never becomes a candidate and never holds its channel's releases. With a ready vector that ignores credit and a candidate that waits for it, the model finds the requests of other streams on that channel never completing.

Each of 25 faults seeded into the models is caught, and ``make model-seeds`` runs them. In the message model they are an epoch bit toggled instead of stale marks, a stale check at the filter only, a link reset cutting a write's data, a tag hold that never ends, no tag hold, a fabric that ignores the ``reissue`` bit, a timeout allowed before a write is performed, and a fabric not reset with the core. In the pipeline model they are the due slot advancing at a read's first beat, a bypass without queue credit, a read's second beat parking behind a released beat, a tag freed on a read's first beat, a ROB line freed with the tag, a write completion dropping the queue credit returned in its cycle, a release read that ignores a full park queue, a ROB port kept for the candidate while the park queue is full, a release read that ignores a queued beat of its row, a park queue hit decided on the line alone, a dropped park queue entry still written to the ROB, a ready vector that ignores queue credit, a ready vector that ignores the hold queue, a candidate kept when nothing is picked, a hold queue that loses a beat pushed while it sends, a send decided from the order check instead of the bypass register, and a read's last beat crossing to the other register while its own carries a bypassed last beat. The hold queue's room rule is not challenged at this size: a room rule that ignores the read stage, or one that ignores a full queue, is not caught. A release read hits only the upper park queue entry, because a read's two beats park in consecutive cycles and a queue that holds two beats writes its lower entry first. A dropped entry is therefore never the lowest free one, and a queue that counts it free in the cycle of its read is not caught.

First floorplan
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Place
   * - die
     - 630.504 x 315.09
     - width twice the height
   * - partition
     - 69.336 x 153.63, 58% utilization
     - eight in a row along the north edge, 9.72 um channels, about 2 um from the die edge, R0
   * - south band
     - about 630 x 159
     - top logic, SRAMs and the corridor
   * - corridor
     - 630 x 60
     - along the top of the south band, below the partitions
   * - ``fakeram7_256x256``
     - 33.25 x 84
     - upright, pins (M4, left edge) toward the hub
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - upright, in pairs side by side, pins (M4, left edge) toward the hub

The south band is laid out from the data flow. The fabric pins take the middle third of the south edge, channel 0 west of the centre and channel 1 east of it. The hub (arbiter, tag managers and response paths) sits in the middle, directly above these pins. Channel 0's four regfiles stand just west of the hub and channel 1's just east of it, pins facing the hub, and each channel's ROB stands next to its regfiles. The WDB stands next to the hub. The corridor carries the eight request buses into the hub and the broadcast out to every partition, and the top's port stages sit in it under their partitions. The passthrough crosses the band from west to east on M6 between the SRAMs' M6 straps, with its flops in a column at the die centre. The AXI4-Lite pins and the CSRs are at the west end.

A partition is laid out from north to south: the receive capture row and transmit launch row against the north edge, the two FIFOs, the split and admission logic, the stream queues in the middle, and the response filter and port registers at the south edge. Its 275 link pins lie in one span above it, the receive group in the west half and the transmit group in the east half, each clock pin at the centre of its group.

Partitions route on M1 to M6, with their supply pins on M6. The top routes on M1 to M7 and crosses the partitions on M7 only. Its power grid runs on M8 and M9 over everything and joins the partitions' M6 pins. Channels between blocks are plain and at most 10 um wide.

Clock plan
----------

``cclk`` enters at the south edge centre. The top builds one tree to the eight partition ``cclk`` pins, its own flops and the SRAM clock pins, and balances the partition pins against each partition's own insertion from its timing view. ``aclk`` enters at the west edge and serves only the AXI4-Lite slave.

Each partition builds its ``rxclk`` tree over the link-side rows and FIFO sides only. The capture row is one balanced branch. The launch row and the forwarding cell are another, with the cell placed at the row's mean arrival. The forwarding cell is a clock gate with its enable tied high followed by an output inverter, so that the transmit data change on the falling ``txclk`` edge, and clock and data take matched paths to the pins. The platform's don't-use list bars the HB delay cells, and the flow may free them for the delay chains.

Timing is closed at SS (0.63 V, 100 C) with 5% OCV and, for hold, also at FF. The uncertainty is 30 ps for setup (60 ps on ``aclk``) and 8 ps for hold. SLVT cells are limited to 25% of the cells of each level.
