gateway_frq order unit paths
============================

Run top-place-1 failed setup at SS in the order unit on the release pick, from the due slots through the ready streams and the pick into the candidate's ROB line, write flag and status (32 to 38 cells, -454 to -501 ps). That netlist was older than the release pipeline with a registered candidate stream, and run top-place-2 placed the unit at +22 ps or better. Its synthesis still ran 17 to 20 cells from the lookup register through the order check into the stream credits and due slots, and from the candidate stream into the ROB address, with 625 endpoints of the unit below the +330 ps that the tag and request paths were held to.

::

    +257.8    17  u_order.cand_stream_q[0][0]_reg/QN   g_channel[0].u_rob.u_sram.u_macro/addr_in[4]
    +278.1    20  check_stream[3]_reg/QN               u_order.credit_q[7]_reg/D

The method is that of gateway_frq tag, timeout and request paths: the top synthesized with the project's script and timed in OpenSTA without placement (SS libraries, the partition's slow view, the SRAM views, 1,000 ps clock with 30 ps uncertainty and 5% late derate). Endpoint by endpoint against top-place-1, the order unit's paths from the lookup register lost 150 to 280 ps in placement and those into the per-stream state 270 to 350 ps.

Changes
-------

* A bypassed beat is registered at the order check and loads the broadcast register in the next cycle, ahead of any released beat. The sends of released beats, the hold queue and the stream updates from sends therefore start from registers. A parked beat is still written to the ROB in the check cycle, because the ROB takes its write data from the lookup register.
* Every stream compares the checked beat with its own due slot, busy flag and credit for its update, so the stream state does not wait for the lookup that decides the ROB port.
* Queue credits are kept as thermometer codes, in which a read or a write takes its credit by a shift selected late.
* The candidate stream is held one-hot behind a clock gate, so the issue only drives the gate's enable, and the read stage copies the candidate in every cycle. The pick chooses a port from port summaries while every port chooses its own stream, and the pointer is a mask of the streams after the last pick.
* The oldest held beat's valid flag and the held data's read pointer have registers of their own, and slot writes take their fields from the bypass register or a copy of the inject register a cycle after the check.

Results
-------

Worst unplaced slack and depth of each group of the order unit, on the same commit before and after:

.. list-table::
   :header-rows: 1

   * - Paths ending in
     - Before
     - After
   * - ROB address and enables
     - +258 ps, 17 cells
     - +276 ps, 14 cells
   * - candidate, its clock gate and the read stage
     - +295 ps, 19 cells
     - +321 ps, 16 cells
   * - stream credits, due slots and busy flags
     - +278 ps, 20 cells
     - +349 ps, 15 cells
   * - hold queue and arrived flags
     - +320 ps, 17 cells
     - +439 ps, 13 cells
   * - endpoints of the unit below +330 ps
     - 625
     - 19

The 19 endpoints left below +330 ps all start at the lookup register and pass the order check into the ROB port, the candidate's clock gate or the read stage. The top has 72,588 cells against 72,223 before, and 183 clock gates against 179.

A bypassed beat reaches the partitions one cycle later, in cycle 6 of the response pipeline. The workload run gives 1,998 response beats per 1,000 cycles before and after, and a mean of 25 cycles from answer to completion against 26 before. Both runs of ``make sim-depth`` pass.

Not checked
-----------

The changed unit has not been placed, so its placed slack is an estimate. The pipeline model does not include the register of a bypassed beat.
