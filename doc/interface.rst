Gateway-FRQ interface
=====================

Gateway-FRQ takes CXL.mem requests from eight host link controllers, gives each one a fabric tag, sends it on one of two fabric request channels and returns the fabric's completions to the host in request order for each stream. This document gives every port, beat format, credit loop, register and reset of the block, and the outcome wherever two requests meet on one tag, slot, line or address. It is complete enough to verify the block from its pins.

All timing figures are in cycles of the named clock. Bit fields are given as ``[msb:lsb]``. Byte n of a data field is in its bits ``[8n+7:8n]``. Fields that are marked reserved are driven as zero and ignored on input.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``STREAM_QDEPTH``
     - 4 (allowed 4 to 12, even)
     - entries of 128 bits in each stream's completion queue
   * - ``STREAM_SLOTS``
     - ``STREAM_QDEPTH/2``
     - requests that one stream may have outstanding
   * - ports
     - 8
     - host ports, ``h0`` to ``h7``
   * - streams
     - 8 a port
     - ordering streams, numbered 0 to 7
   * - fabric channels
     - 2
     - ``C`` is 0 or 1
   * - fabric tags
     - 256 a channel
     - tag = {channel, bank, row[6:0]}

Top-level ports
---------------

``N`` is the host port number, 0 to 7, and ``C`` the fabric channel, 0 or 1. Every input and output of the cclk interfaces is sampled or launched on the rising edge of ``cclk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``cclk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``aclk``
     - in
     - 1
     -
     - AXI4-Lite clock, 500 MHz, rising edges aligned with ``cclk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axil_aresetn``
     - in
     - 1
     - async
     - AXI4-Lite interface reset, active low
   * - ``hN_rxclk``
     - in
     - 1
     -
     - receive clock forwarded by link controller N, 1.0 GHz
   * - ``hN_rx_valid``
     - in
     - 1
     - ``hN_rxclk``
     - receive beat valid
   * - ``hN_rx_data``
     - in
     - 136
     - ``hN_rxclk``
     - receive beat
   * - ``hN_rx_crd``
     - in
     - 2
     - ``hN_rxclk``
     - transmit credits returned by the link controller, a count of 0 to 3 a cycle
   * - ``hN_rst_n``
     - in
     - 1
     - async
     - link reset of port N, active low
   * - ``hN_txclk``
     - out
     - 1
     -
     - transmit clock, forwarded from ``hN_rxclk``
   * - ``hN_tx_valid``
     - out
     - 1
     - ``hN_txclk``
     - transmit beat valid
   * - ``hN_tx_data``
     - out
     - 128
     - ``hN_txclk``
     - transmit beat
   * - ``hN_tx_crd``
     - out
     - 4
     - ``hN_txclk``
     - receive credits returned to the link controller, a count of 0 to 15 a cycle
   * - ``fab_rqC_valid``
     - out
     - 1
     - ``cclk``
     - fabric request beat valid
   * - ``fab_rqC_data``
     - out
     - 224
     - ``cclk``
     - fabric request beat
   * - ``fab_rqC_crd``
     - in
     - 1
     - ``cclk``
     - one request credit returned by the fabric
   * - ``fab_rsC_valid``
     - in
     - 1
     - ``cclk``
     - fabric response beat valid
   * - ``fab_rsC_data``
     - in
     - 304
     - ``cclk``
     - fabric response beat
   * - ``fab_rsC_crd``
     - out
     - 1
     - ``cclk``
     - one response credit returned to the fabric
   * - ``pt_in``
     - in
     - 528
     - ``cclk``
     - passthrough from the west
   * - ``pt_out``
     - out
     - 528
     - ``cclk``
     - passthrough to the east, ``pt_in`` delayed by exactly one cycle
   * - ``axil_*``
     - both
     -
     - ``aclk``
     - AXI4-Lite slave, 32-bit data, 12-bit address
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, holds clock gates open and reset synchronizers bypassed for shift
   * - ``scan_in``
     - in
     - 19
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 19
     -
     - scan chain outputs

In functional operation ``scan_en`` and ``test_mode`` are held at 0.

Receive stream
--------------

A beat is taken on each rising edge of ``hN_rxclk`` at which ``hN_rx_valid`` is 1. The link controller may send a beat only while it holds a receive credit, and each beat uses one. It holds no credits after ``hN_rst_n``, and the block returns 16 credits (the depth of the receive FIFO) once the port has left reset, then one for each entry freed.

A request is a header beat, followed for a write by exactly four data beats, with no other beat between them. Beats of one request may be separated by idle cycles.

.. list-table:: Receive header beat
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[135]``
     - ``hdr``
     - 1 for a header beat
   * - ``[134:86]``
     - reserved
     -
   * - ``[85:84]``
     - ``opcode``
     - 0 read (MemRd), 1 write (MemWr); 2 and 3 are treated as a read
   * - ``[83]``
     - reserved
     -
   * - ``[82:80]``
     - ``stream``
     - ordering stream, 0 to 7
   * - ``[79:64]``
     - ``host_tag``
     - host tag, returned unchanged in the completion
   * - ``[63:0]``
     - ``address``
     - byte address; bits ``[51:6]`` are used, a request moves one 64-byte line

.. list-table:: Receive data beat
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[135]``
     - ``hdr``
     - 0 for a data beat
   * - ``[134:128]``
     - reserved
     -
   * - ``[127:0]``
     - ``data``
     - 16 bytes of the line; the first data beat carries bytes 0 to 15

A data beat that arrives where a header is expected is discarded. This happens only after a reset, as described below.

Transmit stream
---------------

A beat is sent with ``hN_tx_valid`` at 1, and each bit of ``hN_tx_valid``, ``hN_tx_data`` and ``hN_tx_crd`` changes within 80 ps of the falling edge of ``hN_txclk`` at the pins, so the link controller samples them on the rising edge. The block sends a beat only while it holds a transmit credit. Its credit count is cleared by ``hN_rst_n`` and raised by the value of ``hN_rx_crd`` in every cycle; it counts up to 63, and the link controller must not return more. A completion starts only with credits for all its beats, so the link controller must grant at least five, and it returns its credits again after each ``hN_rst_n``.

A completion is a header beat, followed for a read by four data beats, sent back to back. A read completion always carries four data beats, which are zero when its status is not OK.

.. list-table:: Transmit header beat
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[127:24]``
     - reserved
     -
   * - ``[23:22]``
     - ``status``
     - 0 OK, 1 fabric error, 2 timed out after the retry limit
   * - ``[21]``
     - ``write``
     - 1 for a write completion, 0 for a read completion
   * - ``[20:19]``
     - reserved
     -
   * - ``[18:16]``
     - ``stream``
     - stream of the request
   * - ``[15:0]``
     - ``host_tag``
     - host tag of the request

Data beats carry bytes 0 to 15 first, as on the receive stream.

Completions of one stream leave in the order in which their requests arrived. Completions of different streams may leave in any order. The transmit scheduler serves the streams that hold a whole completion in round-robin order.

Fabric channels
---------------

Each channel carries requests and responses independently. A response for a request that was issued on channel ``C`` returns on response channel ``C``.

Request credits. The block sends a request beat on ``fab_rqC`` only while it holds a credit for that channel. Its count is cleared by ``core_rst_n`` and raised by one in each cycle that ``fab_rqC_crd`` is 1; it counts up to 63. A write is granted only while the channel holds five credits, one for each of its beats, so the fabric must be able to grant at least five. A reissued write also waits for five credits. The fabric clears its own count at ``core_rst_n``, returns its credits after the release, and never holds more than 63 of the block's beats.

Response credits. The fabric sends a response beat on ``fab_rsC`` only while it holds a credit. After ``core_rst_n`` is released the block returns 8 credits on ``fab_rsC_crd`` in 8 consecutive cycles, and then one credit for each beat that it has taken, one a cycle, each within 10 cycles of its beat. The block takes a response beat in every cycle that ``fab_rsC_valid`` is 1.

A read request is one header beat. A write request is a header beat followed by four data beats in the next four cycles that carry ``fab_rqC_valid``; no other request beat is sent on that channel between them.

.. list-table:: Fabric request beat
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[223:96]``
     - ``data``
     - data beat: 16 bytes of the line, bytes 0 to 15 first; zero in a header
   * - ``[95:60]``
     - reserved
     -
   * - ``[59:58]``
     - ``beat``
     - data beat: its number, 0 to 3; zero in a header
   * - ``[57:12]``
     - ``address``
     - header: byte address bits ``[51:6]``
   * - ``[11:3]``
     - ``tag``
     - fabric tag {channel, bank, row}
   * - ``[2]``
     - ``reissue``
     - header: 1 when the request is issued again after a timeout
   * - ``[1:0]``
     - ``kind``
     - 0 read header, 1 write header, 2 write data beat

.. list-table:: Fabric response beat
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[303:48]``
     - ``data``
     - read data: 32 bytes, bytes 0 to 31 in beat 0; zero for a write
   * - ``[47:15]``
     - reserved
     -
   * - ``[14:13]``
     - ``status``
     - 0 OK, any other value is a fabric error
   * - ``[12]``
     - ``beat``
     - read data: 0 for the first beat, 1 for the second
   * - ``[11:3]``
     - ``tag``
     - fabric tag of the request
   * - ``[2]``
     - reserved
     -
   * - ``[1:0]``
     - ``kind``
     - 0 read data, 1 write completion

Fabric contract
^^^^^^^^^^^^^^^

The block relies on these rules, and a fabric that breaks them is outside the specification.

* Each issue of a request (the first and every reissue) is answered at most once, and its answer (for a read, its second beat) is never later than the response bound, which is the register ``RSP_BOUND`` times 16 cycles after the cycle in which its header left the block.
* A read is answered by two beats in consecutive cycles, beat 0 first. A write is answered by one beat.
* Answers to different requests may return in any order, on their own channel.
* A reissued write (``reissue`` 1) whose earlier issue was already performed is answered without being written again. This keeps a reissue from overwriting a later write to the same address.
* An issue that the fabric performs is performed within the response bound of that issue. After the bound it is neither performed nor answered.
* Everything in flight in the fabric is dropped while ``core_rst_n`` is asserted, so no answer reaches the block for a request issued before the core reset.

A response for a tag that is not outstanding, or for a request that has already been answered, is dropped and counted in ``STRAY_COUNT``.

Passthrough
-----------

``pt_out`` is ``pt_in`` delayed by exactly one ``cclk`` cycle. It has no reset and no enable.

AXI4-Lite slave
---------------

The slave follows AXI4-Lite with 32-bit data and a 12-bit byte address. Its signals are ``axil_awvalid``, ``axil_awready``, ``axil_awaddr[11:0]``, ``axil_wvalid``, ``axil_wready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``, ``axil_bvalid``, ``axil_bready``, ``axil_bresp[1:0]``, ``axil_arvalid``, ``axil_arready``, ``axil_araddr[11:0]``, ``axil_rvalid``, ``axil_rready``, ``axil_rdata[31:0]`` and ``axil_rresp[1:0]``. Address bits ``[1:0]`` are ignored. Write strobes select bytes. One access is handled at a time. A read of an unmapped address returns zero with OKAY, and a write to one is ignored with OKAY.

The registers are in the ``cclk`` domain and keep their values through ``axil_aresetn``. The readies ``axil_awready``, ``axil_wready`` and ``axil_arready`` fall at the first ``aclk`` edge after the synchronized core reset is asserted and stay low while the core is in reset. The registers enter reset two ``cclk`` cycles after the core, so no handshake completes while they are in reset. An access that was accepted before they entered reset completes with SLVERR, and its write has no effect.

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4652_0100
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0007
     - ``[0]`` channel 0 grant enable, ``[1]`` channel 1 grant enable, ``[2]`` timeout enable. A grant enable of 0 stops new grants only, and reissues continue. A timeout enable of 0 stops reissues and final timeouts, and held tags are still released.
   * - 0x008
     - ``TIMEOUT``
     - RW
     - 0x0000_0100
     - ``[15:0]`` request timeout in units of 16 cycles
   * - 0x00C
     - ``RSP_BOUND``
     - RW
     - 0x0000_0080
     - ``[15:0]`` fabric response bound in units of 16 cycles
   * - 0x010
     - ``RETRY_LIMIT``
     - RW
     - 0x0000_0003
     - ``[3:0]`` reissues allowed before a request completes as timed out
   * - 0x014
     - ``POOL_CAP``
     - RW
     - 0x0100_0100
     - ``[8:0]`` channel 0 and ``[24:16]`` channel 1: tags that may be outstanding, 1 to 256
   * - 0x020
     - ``REQ_COUNT``
     - RC
     - 0
     - requests granted to the fabric, reissues not counted
   * - 0x024
     - ``CPL_COUNT``
     - RC
     - 0
     - completions sent to the partitions
   * - 0x028
     - ``REISSUE_COUNT``
     - RC
     - 0
     - requests reissued after a timeout
   * - 0x02C
     - ``TIMEOUT_COUNT``
     - RC
     - 0
     - requests completed with status 2, each counted when the top takes its final timeout, before its completion is sent to the partition
   * - 0x030
     - ``STRAY_COUNT``
     - RC
     - 0
     - response beats dropped as stray or duplicate
   * - 0x040
     - ``ERR_LOG``
     - RC
     - 0
     - last request completed with status 2: ``[31]`` valid, ``[26:24]`` host port, ``[18:16]`` stream, ``[8:0]`` fabric tag. A request is logged when the top takes its final timeout, before its completion is sent to the partition.
   * - 0x044
     - ``TAGS_USED``
     - RO
     - 0
     - ``[8:0]`` tags held on channel 0, ``[24:16]`` on channel 1

Bits outside a register's fields read as zero, and writes to them are ignored. RC registers are read-only, and a write with at least one strobe set clears them, whatever its data. The counters stop at their maximum. A ``TIMEOUT`` at or below ``RSP_BOUND`` acts as ``RSP_BOUND``, so that no request is reissued or timed out while its last issue can still be performed. A change of ``TIMEOUT``, ``RSP_BOUND`` or ``RETRY_LIMIT`` applies to outstanding requests from the scanner's next visit. A ``POOL_CAP`` field of 0 stops grants on its channel, and a value above 256 acts as 256. A change of ``POOL_CAP`` below the tags already held takes effect as tags are freed. ``TAGS_USED`` follows the tag counts one cycle later.

Requests and tags
-----------------

A request leaves the receive FIFO whole: a write header is read only when its four data beats are in the FIFO too. The partition admits a request when its stream has fewer than ``STREAM_SLOTS`` requests outstanding, and gives it the stream's next slot in circular order. A request stays outstanding from admission until its completion's header beat is taken by the transmit scheduler, or until its completion is dropped after a link reset.

The top grants at most one request a cycle on each channel, in round-robin order over the ports, and either channel may take any request. A request is granted on a channel only when the channel holds a fabric credit, a free tag within its pool cap, and for a read a free reorder-buffer line or for a write a free write-data line. A channel that holds a tag and a write-data line for a write at the head of a port, but not yet five credits, grants no port after that port in round-robin order, and nothing once that port is next, so such a write is granted after at most seven grants of other ports and the time that the fabric takes to return five credits. Each channel earns 31/64 of a read grant a cycle from the end of the core reset, holds at most four, and grants a read only while it holds a whole one, so it grants at most 35 reads in any 64 cycles and 31 in 64 over a long run. A channel also grants no read while eight or more of its streams have a completion waiting to be released to the partitions.

Header latency. The latency of a request counts the ``cclk`` cycles from the one in which its header beat is read from the receive FIFO (cycle 1) to the one in which its header is valid at ``fab_rqC_data``, both included. It is at most 7 cycles when the request is not contended. From the pins it is at most 11 ``cclk`` cycles, which allows 4 cycles for the FIFO's pointer crossing. These are counted from the first rising ``cclk`` edge after the rising ``hN_rxclk`` edge that takes the request's last beat, with the cycle that begins at that edge as cycle 1 and the cycle in which the header is valid at ``fab_rqC_data`` as the last.

Tags. A tag is allocated at grant. A tag freed in cycle t can be allocated again in cycle t+1. A read frees its tag when its last response beat is taken and a write when its completion is taken, unless the request was reissued. A reissued request's tag is held, after its answer, until ``RSP_BOUND`` times 16 cycles have passed since its last issue, so that the other answer still finds it answered.

Timeout. A request that is not answered within ``TIMEOUT`` times 16 cycles of its last issue (``RSP_BOUND`` times 16 where that is larger) is reissued on the same channel with the same tag and ``reissue`` set, at most ``RETRY_LIMIT`` times. A reissue is sent no later than ``TIMEOUT`` (or ``RSP_BOUND`` where that is larger) times 16 plus 1,024 cycles after the last issue, counting only cycles in which its channel holds a request credit, or five for a write, when it is the only reissue waiting on its channel. Reissues of one channel are sent one at a time, in the order of the scanner's visits to their rows and not in the order in which they expired, so each one waiting ahead adds its own wait. A request that times out once more after its last reissue completes to the host with status 2, in its place in the stream, and is recorded in ``ERR_LOG``. Its tag is held as a reissued tag. A reissued write sends the same four data beats again. A read completion carries the status of its first response beat, and its data is zero when that status is not OK.

Response path. Every response beat is taken. A beat whose request is due in its stream, with room in the stream's queue, goes to the port directly; other read beats wait in the reorder buffer. A stream's completions reach its queue in request order, and one completion's beats are never mixed with another's.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two requests of one stream
     - completions in request order
   * - requests of different streams or ports
     - order of completions is free
   * - two requests to one address, in one stream
     - issued to the fabric in request order; the fabric decides the order in which they are performed
   * - two requests to one address, in different streams or ports
     - order is free
   * - both channels granting in one cycle
     - each takes a different port; a port is granted at most once a cycle
   * - a tag freed and allocated in one cycle
     - the freed tag is allocated in the next cycle at the earliest
   * - an answer after a reissue's answer, or the reverse
     - the first answer completes the request and the second is dropped and counted
   * - an answer after the retry limit expired
     - dropped and counted; the request has already completed with status 2
   * - two completions of one stream due on both broadcast channels
     - the later one starts in the cycle after the earlier one's last beat
   * - a write reissued after it was performed
     - the fabric answers it without writing again (fabric contract)

Resets
------

Resets are active low and synchronous inside the block: each is taken through a two-stage synchronizer in each clock domain that it reaches. A reset therefore acts only while the clocks of its domains run, and its minimum length is given in cycles of those clocks.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``core_rst_n``
     - 16 ``cclk`` cycles
     - tags, tables, order state, reorder and write-data line pools, stream queues, slots, credits toward the fabric, CSRs
   * - ``axil_aresetn``
     - 8 ``aclk`` cycles
     - the AXI4-Lite slave only
   * - ``hN_rst_n``
     - 16 cycles of ``hN_rxclk`` and 16 of ``cclk``, whichever is longer
     - port N's receive and transmit FIFOs, their pointer synchronizers, the link credit counters and the transmit launch

Core reset alone. Every request in flight is lost, and the host receives no completion for it. A request whole in the receive FIFO and not yet started is read after the release and served. The receive FIFOs are not read while the core is in reset, so receive credits stop within 12 ``cclk`` cycles after ``core_rst_n`` falls. Completions that were wholly written into a transmit FIFO before the reset are still sent, and a completion that was partly written is dropped whole. After release the partition discards receive beats up to the next header beat.

AXI reset alone. The slave returns to idle and any access in progress is abandoned without a response. The registers keep their values.

Link reset alone. The port's FIFOs are emptied and its credits are cleared. A request that was being read from the receive FIFO when the reset arrived is read to its end before the FIFO's core side is reset, so a request already passed to the top is whole. Every request of the port that is outstanding when the reset arrives is marked stale. Its completion is dropped when it reaches the partition, and its queue entries and slot are returned as usual. A further link reset while stale requests remain marks any new ones as well. The port returns its 16 receive credits only when no stale request remains, so the link controller's first request after the reset follows every completion of the old session. Stale requests that were still queued in the partition are sent to the top and completed like the others, so the wait can last as long as the lives of several requests of one stream in turn. With the timeout disabled (``CTRL[2]`` at 0), a stale request whose answer is lost keeps the port closed until a core reset. Beats of a completion that had started on the transmit side may still leave for up to three link clock cycles after ``hN_rst_n`` falls, and the link controller discards that partial completion with the rest of the old session.

While its reset is asserted, a port accepts no receive beat and sends no transmit beat, and the slave accepts no access while the core is in reset.

Credits are counted from the first cycle after a release. A credit on ``hN_rx_crd`` or ``fab_rqC_crd`` in the first cycle in which its reset is high at the pin, or in any later cycle, raises the count. This holds where the reset is released on an edge of the clock that samples the credits (``hN_rxclk`` for ``hN_rst_n``, ``cclk`` for ``core_rst_n``).

A reset acts only while the clocks of its domains run, so ``hN_rxclk`` and ``cclk`` must run throughout ``hN_rst_n``, and ``cclk`` throughout ``core_rst_n``. The resets may be released in any order. After a link reset the receive credits are withheld until the port's stale requests have completed, which takes at most the longest life of a request: ``(RETRY_LIMIT + 1)`` timeouts and their reissue delays, plus the response bound.

Partition boundary
------------------

``frq_port`` is one host port. Its link pins are the top's ``hN_`` pins without the prefix (``rxclk``, ``rx_valid``, ``rx_data``, ``rx_crd``, ``rst_n``, ``txclk``, ``tx_valid``, ``tx_data``, ``tx_crd``). Its core pins are below. Every core pin is synchronous to ``cclk``. ``core_rst_n`` at the partition is the top's synchronized core reset, registered on its way, and is taken as a synchronous reset.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Function
   * - ``cclk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - core reset, synchronous to ``cclk``
   * - ``port_id``
     - in
     - 3
     - port number, tied at the top
   * - ``rq_valid``, ``rq_ready``
     - out, in
     - 1, 1
     - request header handshake
   * - ``rq_data``
     - out
     - 53
     - request header
   * - ``wd_valid``, ``wd_ready``
     - out, in
     - 1, 1
     - write data handshake
   * - ``wd_data``
     - out
     - 128
     - write data beat
   * - ``rs0_valid``, ``rs1_valid``
     - in
     - 1
     - completion broadcast beat valid, one a channel
   * - ``rs0_data``, ``rs1_data``
     - in
     - 269
     - completion broadcast beat
   * - ``rs_crd``
     - out
     - 8
     - one stream queue entry freed, a bit a stream
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - scan chains: 0 on ``cclk``, 1 on ``rxclk``

.. list-table:: Request header, ``rq_data``
   :header-rows: 1

   * - Bits
     - Field
   * - ``[52]``
     - ``write``
   * - ``[51:49]``
     - ``slot``
   * - ``[48:46]``
     - ``stream``
   * - ``[45:0]``
     - ``address[51:6]``

A write's four data beats are offered on ``wd_*`` in order. The partition offers a write header only when its four data beats are held in the partition or are being read from the receive FIFO, which a link reset can no longer cut. The top takes the beats of one write at a time, in the order of the headers that it granted from that port.

.. list-table:: Completion broadcast, ``rsC_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[268]``
     - ``beat``
     - read: 0 for bytes 0 to 31, 1 for bytes 32 to 63; 0 for a write
   * - ``[267:266]``
     - ``status``
     - as in the transmit header
   * - ``[265]``
     - ``write``
     - 1 for a write completion
   * - ``[264:262]``
     - ``slot``
     - slot of the request
   * - ``[261:259]``
     - ``stream``
     - stream of the request
   * - ``[258:256]``
     - ``port``
     - port of the request
   * - ``[255:0]``
     - ``data``
     - read data, zero for a write

A partition takes every broadcast beat whose ``port`` equals ``port_id``, up to two a cycle, and never refuses one. The top sends a completion to a stream only while it holds queue credits for all its entries (four for a read, one for a write). It starts with ``STREAM_QDEPTH`` credits for each stream of each port after core reset and gains one for each ``rs_crd`` bit that is 1. A read completion's two beats may follow each other with idle cycles between them, but no beat of another completion of the same stream comes between them. The top sends at most one beat of a given stream in a cycle, over both channels together.

Scan
----

Each chain holds the flip-flops of one clock domain.

.. list-table::
   :header-rows: 1

   * - Top chain
     - Domain
   * - ``scan_in[N]``, ``scan_out[N]``, N 0 to 7
     - ``cclk`` of partition N
   * - ``scan_in[8+N]``, ``scan_out[8+N]``, N 0 to 7
     - ``hN_rxclk`` of partition N
   * - ``scan_in[16]``, ``scan_in[17]``
     - ``cclk`` of the top
   * - ``scan_in[18]``
     - ``aclk`` of the top

In shift mode every clock runs at 100 MHz with ``scan_en`` and ``test_mode`` at 1.
