gateway_frq tag, timeout and request paths
==========================================

Run top-place-1 failed setup at SS on two groups of top paths outside the order unit. The first ran from the timeout scanner's settings and decision through the tag free into the pool cap flag and the tag count (30 to 33 cells, -450 to -522 ps). The second ran from the tag pool's bypass flag through the arbiter and the header select into ``fab_rq0_data`` (36 to 40 cells, about -460 ps). That run placed a netlist from before the scanner's age compare was registered, and the RTL had already shortened some of these paths. Its synthesis still had them at 19 to 25 cells.

::

    -522.3    32  g_channel[0].u_timeout.timeout[1]_reg/QN           g_channel[1].u_tags.below_cap_q_reg/D
    -462.7    39  g_channel[0].u_tags.u_pool.bypass_valid_q_reg/QN   fab_rq0_data[49]_reg/D

Method
------

Each step was judged on the top synthesized with the project's synthesis script and timed in OpenSTA without placement, with the SS libraries, the partition's slow view, the SRAM views and the functional constraints (ideal clocks, no wires). To set a target, the netlist of top-place-1 was timed in the same way and compared endpoint by endpoint with its placement:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Placed
     - Unplaced
   * - the worst five ``below_cap_q`` and ``used`` bits
     - -443 to -522 ps
     - -22 to -42 ps
   * - the worst 30 ``fab_rq0_data`` and ``fab_rq1_data`` bits
     - -436 to -463 ps
     - -186 to -213 ps
   * - 5,311 endpoints between -450 and -300 ps
     - median -379 ps
     - median -35 ps (median loss 347 ps)
   * - 21 endpoints between -75 and -25 ps
     -
     - median +335 ps

Placement cost the request path about 250 ps and the tag paths 420 to 500 ps, because these crossed from the slave's registers at the west end and between the channels. The target was set at +330 ps unplaced on every top path outside the order unit, with about 18 cells or fewer between registers.

Changes
-------

* The arbiter starts from registers: each port's head is registered as a read or a write that may be granted, and each channel's grant conditions are registered, both from the next state of the port stages, channels and pools. It works on one-hot choices, selects the headers of both choices while it resolves a clash, and gives the write flag beside the grant.
* The tag count is kept with the count plus one and minus one, each compared with the cap from registers, so the grant and the free only select. The same is done for the request credits and the pools' prefetch.
* The scanner ages an entry a cycle before it judges it and looks up the tag flags in that cycle. The settings reach the hub through one register stage.
* The held flag for a response free is looked up a stage earlier, the live flag of a granted tag is set a cycle later, and an answer clears the live flag without looking it up.
* The pools pick with a one-hot group and clear the picked entry from each group's decoded first entry.
* The event counters sum their two events before one adder and stop at the maximum from the register.

Results
-------

Worst unplaced slack and depth of each group, before (the RTL at the start) and after:

.. list-table::
   :header-rows: 1

   * - Paths ending in
     - Before
     - After
   * - tag count and cap, grant conditions
     - +211 ps, 22 cells
     - +309 ps, 18 cells
   * - live and held flags
     - +218 ps, 21 cells
     - +315 ps, 18 cells
   * - tag, ROB and WDB pools
     - +199 ps, 25 cells
     - +311 ps, 17 cells
   * - scanner stages
     - +237 ps, 20 cells
     - +326 ps, 15 cells
   * - ``fab_rqC_data`` and ``fab_rqC_valid``
     - +205 ps, 22 cells
     - +346 ps, 16 cells
   * - request channel state
     - +212 ps, 24 cells
     - +309 ps, 18 cells
   * - port stages and their clock gates
     - +202 ps, 22 cells
     - +326 ps, 15 cells
   * - table write register
     - +229 ps, 22 cells
     - +333 ps, 16 cells
   * - reissue and error registers
     - +226 ps, 21 cells
     - +343 ps, 14 cells

Every group gained 90 to 140 ps and 4 to 8 cells, but several still miss the +330 ps target by up to 30 ps. The worst top path outside the order unit is now ``answer_tag`` through the scanner's rewind into its read row, at +301 ps and 17 cells, and the event counters are at +306 ps. The top has 71,148 cells against 69,679 before.

The header latency is unchanged at 9 cycles from the pins (``test=latency``), and a freed tag is still granted in the next cycle (``test=tags``, 5 cycles from its last beat at the pins). The scanner decides a cycle later than before, the live flag of a granted tag is set a cycle later, and a write to the settings acts on grants and timeouts from the third cycle after it.

Placement
---------

The synthesized top of the commit that follows this change (arbiter pointer included, order unit as committed) was taken through the flow's floorplan, power grid and placement stages from a scratch driver, with the same placement, repair and detailed placement as top-place-1 and without the trial global route (run top-place-2). Repair found two endpoints failing by at most 9 ps and fixed them.

::

    wns max 0.00
    g_channel[1].u_table.g_bank[0].u_low.wdata[26]_reg/D   950.84   931.16   19.69 (MET)
    ev_sent_q[0]_reg/D                                     935.09   913.47   21.61 (MET)
    u_order.cand_stream_q[0][5]_reg/D                      950.19   927.57   22.62 (MET)

.. list-table::
   :header-rows: 1

   * - Paths ending in
     - top-place-1
     - top-place-2
   * - tag count and cap, grant conditions
     - -522 ps
     - +27 ps
   * - live and held flags
     - -425 ps
     - +105 ps
   * - tag, ROB and WDB pools
     - -416 ps
     - +28 ps
   * - scanner stages and read row
     - -268 ps
     - +104 ps
   * - ``fab_rqC_data`` and ``fab_rqC_valid``
     - -463 ps
     - +27 ps
   * - request channel state
     - -431 ps
     - +30 ps
   * - port stages and their clock gates
     - -450 ps
     - +169 ps
   * - arbiter state
     - -237 ps
     - +27 ps
   * - table write register
     - -420 ps
     - +20 ps
   * - event counters
     - -337 ps
     - +36 ps

No top endpoint is below +19 ps at placement, the order unit's included. The unplaced calibration proved pessimistic for these paths, since repair recovers more on short paths than on the 30 to 40 cell paths it was taken from.

Not checked
-----------

Placement was run from a scratch driver on the stage scripts as they stood, not by ``make top-place``, and stopped before the clock tree, so the slack is at ideal clocks and estimated wires. Paths from ``test_mode`` and the scan enable are held by case analysis in the flow and were not looked at.
