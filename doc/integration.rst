Gateway-FRQ integration notes
=============================

Gateway-FRQ is delivered as one hard block, ``gateway_frq``, with the eight ``frq_port`` partitions hardened inside it. The switch places two of them. Its outline follows from the synthesized partition (69.336 x 153.63 um) and is 630.504 x 315.09 um (see Gateway-FRQ specification, Die outline). It is fixed at RTL freeze. Its ports, beat formats, registers and resets are given in Gateway-FRQ interface, and its implementation in Gateway-FRQ specification. The block is routed but not yet signed off (see the README), so the timing, power and IR figures that these notes give are those of its latest routed layout, each with the run that made it.

Clocks
------

The switch must supply the following:

* ``cclk`` at 1.0 GHz and ``aclk`` at 500 MHz from the same PLL, with their rising edges aligned at the block's pins. The CSR paths between them are timed as synchronous single-cycle paths, so any offset between the two edges is taken from those paths' slack.
* One ``hN_rxclk`` at 1.0 GHz from each link controller, forwarded with its receive data. The eight need no relation to ``cclk`` or to each other.
* Every clock running whenever a reset of its domain is asserted or released. A reset acts only while its clocks run, so ``hN_rxclk`` and ``cclk`` must run throughout ``hN_rst_n``, and ``cclk`` throughout ``core_rst_n``.

``hN_txclk`` is generated from ``hN_rxclk`` inside partition N and stops when it stops. The transmit data change on its falling edge, and the link controller samples them on the rising edge.

In scan shift every clock runs at 100 MHz with ``scan_en`` and ``test_mode`` at 1. In functional operation both are held at 0.

Resets
------

The minimum length of each reset and the effect of each reset alone are given in Gateway-FRQ interface, Resets. The resets are independent. They may be asserted together or alone and released in any order, and each must be held for its minimum length in cycles of the clocks that it reaches: 16 ``cclk`` cycles for ``core_rst_n``, 8 ``aclk`` cycles for ``axil_aresetn``, and for ``hN_rst_n`` 16 cycles of ``hN_rxclk`` and 16 of ``cclk``, whichever is longer. The following points concern the switch:

* ``core_rst_n`` loses every request in flight, and tags are allocated afresh after it. The fabric must drop everything in flight while the core reset is asserted (Gateway-FRQ interface, Fabric contract), because an old answer would otherwise find a new request under its tag. After release the block returns 8 response credits on each channel in consecutive cycles.
* During a core reset alone the transmit side keeps running. Completions that were wholly in a port's transmit FIFO are still sent to the host, and a completion that was only partly written is dropped whole. The receive FIFOs are not read, so receive credits stop until the core is out of reset.
* After ``hN_rst_n`` the port returns its first receive credits only when every request of its old session has come back from the fabric, and the credits then arrive as 15 and 1. At the reset values of ``TIMEOUT`` and ``RETRY_LIMIT`` this can take about 20 us (see Gateway-FRQ specification, Receive credits after a link reset). Under a burst of timeouts on one channel it can take longer, because a channel reissues one request at a time.
* ``axil_aresetn`` resets only the AXI4-Lite slave, and the registers keep their values. While the core is in reset the slave accepts no access. An access accepted just before the core reset completes with SLVERR, and its write has no effect.

Fabric
------

The fabric must keep Gateway-FRQ interface, Fabric contract. In short:

* Each issue of a request is answered at most once, within the response bound of ``RSP_BOUND`` times 16 cycles from its header.
* An issue is performed within its response bound or never. After the bound it is neither performed nor answered.
* A read is answered by its two beats in consecutive cycles, beat 0 first. The block takes a beat 1 only in the cycle right after its beat 0, and counts any other as stray.
* A reissued write whose earlier issue was performed is answered without being written again.
* Everything in flight is dropped while ``core_rst_n`` is asserted.

Software sets ``RSP_BOUND`` at or above the fabric's real response bound and ``TIMEOUT`` above ``RSP_BOUND``. A lower ``TIMEOUT`` acts as ``RSP_BOUND``. A fabric that answers every request within the bound never sees a reissue. ``POOL_CAP`` takes values of 1 to 256 for each channel. As built, a cap of 0 stops the channel's grants and a cap above 256 acts as 256.

The fabric returns request credits on ``fab_rqC_crd``, and the block counts at most 63. A write is granted only when its channel holds five credits, so a fabric that never returns five credits to one channel receives no write on it.

A channel keeps its full response rate only while at most half of its read beats arrive ahead of an older read of the same stream (see Gateway-FRQ specification, Reorder bound). Beyond that the block still takes every beat, at a lower rate. A stream has two slots at the chosen queue depth, so the read rate of one stream is two reads per round trip, and one read a cycle needs the reads spread over at least about 40 of the 64 streams (see Gateway-FRQ specification, Throughput).

The fabric pins take the middle third of the south edge, channel 0 west of the centre. Inputs are timed with 400 ps and outputs with 450 ps of outside delay on ``cclk``.

Link controllers
----------------

Each link controller connects to the span of 275 pins above its partition on the north edge. The receive group, with ``hN_rxclk`` at its centre, is in the west half of the span, and the transmit group, with ``hN_txclk`` at its centre, in the east half.

.. list-table::
   :header-rows: 1

   * - Direction
     - Timing at the pins
     - Credits
   * - receive
     - data centre-aligned, valid 300 ps either side of the rising ``hN_rxclk`` edge
     - the controller sends only with a receive credit. The block returns 16 after reset, then one for each freed entry, up to 15 a cycle on ``hN_tx_crd``
   * - transmit
     - each bit changes within 80 ps of the falling ``hN_txclk`` edge
     - the block sends only with a transmit credit. The controller returns 0 to 3 a cycle on ``hN_rx_crd``, and never more than 63 in all

Per-port data sheet
^^^^^^^^^^^^^^^^^^^

The link controller owners take the receive window and the transmit skew of each port from Gateway-FRQ port data sheet, which ``make own-datasheet`` writes from the project's measurement scripts at the slow corner (SS, 0.63 V, 100 C) and the fast corner (FF). It is made from flat timing of the whole block once the top's final layout exists, and from the routed partition alone before that, and it names its source in its first line. The partition's port budgets in its sign-off configuration leave 10 ps on each side of the receive window and of the transmit window for the top's wires above the partition.

Passthrough, CSRs and scan
--------------------------

``pt_in`` enters on the west edge and ``pt_out`` leaves on the east edge, one ``cclk`` stage apart, with 450 ps of outside delay on each side. The AXI4-Lite pins and ``aclk`` are on the west edge, with 1.0 ns of outside delay on ``aclk``. The block has 19 scan chains, listed in Gateway-FRQ interface, Scan.

Power
-----

The block is supplied from bump sites on M9, about 25 um apart over the SRAM groups and about 50 um apart elsewhere, and its static drop stays within 3% per rail from those sites. The SRAMs are taken at 74 mW in all (see Gateway-FRQ specification, Power and IR drop). The block's routing stops at M7, and M8 and M9 carry its power grid. At most 25% of its cells are SLVT.

Hand-off views
--------------

``make handoff`` collects the hand-off set of both levels into ``build/handoff/frq_port`` and ``build/handoff/gateway_frq`` (``HANDOFF_DIR`` moves the folder). It takes the final databases as they stand and starts no flow stage, so ``make port-all`` and ``make top-final`` must have run first, and a missing file stops it. ``PORT_BUILD`` and ``TOP_DIR`` on make's command line point it at other builds. A copy is replaced only when its content differs from its source, and the top's abstract and timing models are written again only when the content of their inputs changes. Only the SDC files are committed.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Content
     - Made by
   * - ``frq_port.gds``
     - ``frq_port``
     - final layout with fill
     - ``make port-final``, copied
   * - ``frq_port.lef``
     - ``frq_port``
     - abstract with every occupied layer blocked over the outline
     - ``make port-views`` (``write_abstract_lef``), copied
   * - ``frq_port_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``frq_port``
     - timing views at SS, TT and FF, ``txclk`` as an inverting arc from ``rxclk``
     - ``make port-views``, one corner a session, each checked against the flat partition, copied
   * - ``frq_port.v``, ``frq_port.spef``
     - ``frq_port``
     - final netlist and its extraction
     - ``make port-final``, copied
   * - ``frq_port_func.sdc``, ``frq_port_shift.sdc``
     - ``frq_port``
     - constraints of both modes
     - committed, copied
   * - ``gateway_frq.gds``
     - ``gateway_frq``
     - final layout with the partitions' layout merged (the SRAM cells stay empty, since the PDK's SRAMs have no layout)
     - ``make top-final``, copied
   * - ``gateway_frq.lef``
     - ``gateway_frq``
     - abstract with every occupied layer blocked over the outline, with the ``VDD`` and ``VSS`` pins
     - ``make handoff``, ``write_abstract_lef`` on the final database
   * - ``gateway_frq_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``gateway_frq``
     - timing models at SS, TT and FF, functional mode
     - ``make handoff``, one corner a session, each checked against the directly timed block
   * - ``gateway_frq.v``, ``gateway_frq.spef``
     - ``gateway_frq``
     - final netlist and its extraction, with the partitions as instances of ``frq_port``
     - ``make top-final``, copied
   * - ``gateway_frq_func.sdc``, ``gateway_frq_shift.sdc``
     - ``gateway_frq``
     - constraints of both modes
     - committed, copied
   * - ``port_datasheet.rst``
     - ``gateway_frq``
     - per-port receive window and transmit skew at SS and FF
     - ``make own-datasheet``, copied

The Liberty views of both levels are written one corner a session, because with several corners loaded the fast view gets the slow corner's delays. They are written from an SDC without ``set_driving_cell``, because ``write_timing_model`` counts the driver's delay into every arc. The tool sets port delays, loads and derates aside by itself, so the views carry no margin, and the integrator applies its own uncertainty and derates. Each input's setup and hold is a table over the input's transition (10 to 1,920 ps), made from one model at each transition, and each input carries the cells' transition limit at that corner (320 ps), so that the integrator's repair and checks see the slew at the pins as at any cell. Before this, the inputs were checked as scalars at an ideal edge: on the top's fourth pass a response bit reached a partition with a 1.66 ns edge, and the views put the worst setup 368 ps kinder than flat timing. Clock-to-output arcs are late arrivals, so early hold paths at an output are seen only in flat timing.

The top's models are made from its final database and SPEF with every partition as its timing view of the same corner, and with ``constraints/gateway_frq_views.sdc``, which reads the functional constraints without the input drivers and without the ``hN_txclk`` generated clocks. With those clocks in place, the model related each ``hN_txclk`` pin to itself. Without them, each ``hN_txclk`` is rewritten as the inverting combinational arc from ``hN_rxclk`` that the forwarding path is, as in the partition's view, so that the switch's own generated clock on that pin finds its master. The SRAMs have only a typical view, so the SRAM paths in every model are estimates. Scan shift has no model.

Each top model is compared at once with the block timed directly at the same corner, on the same SPEF and with the same partition views, on arcs that the switch times against: a fabric output's clock-to-output, a fabric input's setup and hold, an AXI4-Lite output, the falling ``h0_txclk`` edge, one transmit bit, and one receive bit's setup and hold. The rule removes the model and fails when any arc is more than 5 ps apart. ``make handoff-check-bad`` moves one arc of the slow model 20 ps later and must see the check fail. Run handoff-1 gave the figures below, and its record in runs/ has every arc.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock-to-output, ``fab_rq0_valid`` direct / model (ps)
     - Falling ``h0_txclk`` direct / model (ps)
     - Worst difference (ps)
   * - SS
     - 746.6 / 744.9
     - 334.3 / 334.0
     - 1.7
   * - TT
     - 557.6 / 556.0
     - 241.6 / 241.3
     - 1.6
   * - FF
     - 448.8 / 447.3
     - 189.5 / 189.3
     - 1.5

Run handoff-1 was made on the third pass's final layout of the top without ECO (top-final-2r) and the partition's final layout (port-eco-4). That layout is not signed off, so this hand-off set is a preliminary one.
