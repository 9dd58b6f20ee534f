Runs
====

One row for each run of a level through the flow. Times are picoseconds at the slow corner (SS, 0.63 V, 100 C) unless marked. WNS and TNS are setup, hold is the worst hold slack of both corners, overflow is the global route's total, and area is standard-cell area without taps and fill. Records of the runs that decided something are beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-d8
     - ``frq_port``
     - synthesis
     -
     -
     -
     -
     -
     - 8,270
     - sizing
   * - synth-d4
     - both
     - synthesis
     -
     -
     -
     -
     -
     - 6,031 (partition)
     - sizing
   * - port-place-1
     - ``frq_port``
     - placement, ideal clocks
     - -81.8 (transmit outputs only)
     - -8,690
     - -7.4
     - 0 (trial route)
     -
     - 6,008.5
     - frq_port_flow
   * - port-cts-1
     - ``frq_port``
     - clock tree, repaired at SS and FF
     - +6.7
     - 0
     - -9.5
     -
     -
     - 7,396
     - frq_port_flow
   * - port-route-1
     - ``frq_port``
     - detailed route, fill, GDS
     - +12.6
     - 0
     - -5.5 (FF)
     - 0
     - 0
     - 7,419
     - frq_port_flow
   * - top-place-1
     - ``gateway_frq``
     - placement, ideal clocks
     - -522.3
     - -2,320,000
     - -12 (FF)
     - 0
     -
     - 14,903 (south band)
     - gateway_frq_flow
   * - top-synth-2
     - ``gateway_frq``
     - synthesis, timed without placement
     - +301 (outside the order unit)
     -
     -
     -
     -
     -
     - gateway_frq_top_paths
   * - top-place-2
     - ``gateway_frq``
     - placement, ideal clocks
     - 0.0
     - 0
     -
     -
     -
     -
     - gateway_frq_top_paths
   * - top-place-3
     - ``gateway_frq``
     - placement, ideal clocks (``make top-place``, RTL of ee58430)
     - -1.7
     - -1.9
     - -10.7 (FF)
     - 0
     -
     - 11,520 (77,647 cells)
     - gateway_frq_flow
   * - port-cts-2
     - ``frq_port``
     - clock tree, repaired at SS and FF (RTL of 8a9fcb5)
     - +1.2
     - 0
     - -1.3 (FF)
     -
     -
     -
     - frq_port_flow
   * - port-route-2
     - ``frq_port``
     - detailed route
     - -23.1 (write-data outputs)
     - -40.0
     - +2.2 (FF)
     - 0
     - 0
     - 7,578.8
     - frq_port_flow
   * - port-eco-2
     - ``frq_port``
     - ECO on port-route-2, failed (DRT-1231, scan-enable net rerouted)
     -
     -
     -
     -
     - 2,074
     -
     - frq_port_flow
   * - top-place-4t
     - ``gateway_frq``
     - placement on the partition's early views (RTL of 8a9fcb5)
     - -19.4
     - -97.1
     - -7.1 (SS, ideal)
     - 0
     -
     - 11,562 (78,253 cells)
     - gateway_frq_flow
   * - top-clock-1t
     - ``gateway_frq``
     - clock tree on the early views
     - -12.3
     - -35.7
     - -4.1 (FF)
     -
     -
     - 13,099 (90,568 cells)
     - gateway_frq_flow
   * - top-groute-1t
     - ``gateway_frq``
     - global route on the early views
     - -44.8
     - -351.1
     - +9.4 (FF)
     - 0
     -
     - 13,202 (91,525 cells)
     - gateway_frq_flow
   * - top-route-1t
     - ``gateway_frq``
     - detailed route on the early views, stopped at 80% of the first pass (52,669 violations, 28.7 GB)
     -
     -
     -
     -
     -
     -
     - gateway_frq_flow
   * - top-clock-2t
     - ``gateway_frq``
     - clock tree on the early views, large gates at ICGx4 in SLVT
     - -1.0
     - -1.0
     - +5.4 (FF)
     -
     -
     - 13,071 (90,271 cells)
     - gateway_frq_flow
   * - top-groute-2t
     - ``gateway_frq``
     - global route on the early views, delay buffers at early partition pins
     - -22.0
     - -260.6
     - +6.6 (FF)
     - 0
     -
     -
     - gateway_frq_flow
   * - port-eco-3
     - ``frq_port``
     - ECO rerouted on the guides, final, GDS, views
     - +2.7
     - 0
     - +8.6 (FF)
     -
     - 0
     -
     - frq_port_flow
   * - port-signoff-1
     - ``frq_port``
     - ``signoff run``, both modes: FAIL
     - -2.69 (tx_data[79] output setup)
     - 0
     - +9.1 (SS)
     -
     - 0 (DRC and LVS pass)
     -
     - frq_port_flow
   * - top-place-5
     - ``gateway_frq``
     - placement on the partition's final views of port-eco-3 (RTL of 8a9fcb5)
     - -29.7
     - -234.4
     - -10.4 (FF, ideal)
     - 0
     -
     - 11,562 (78,289 cells)
     - gateway_frq_flow
   * - top-clock-3
     - ``gateway_frq``
     - clock tree on the final views of port-eco-3
     - -3.3
     - -11.5
     - -5.4 (FF)
     -
     -
     - 13,073 (90,310 cells)
     - gateway_frq_flow
   * - top-groute-3
     - ``gateway_frq``
     - global route on the final views, delay buffers at the register root after repair
     - -46.8
     - -399.8
     - -19.7 (FF)
     - 0
     -
     - 13,249 (91,996 cells)
     - gateway_frq_flow
   * - top-groute-4
     - ``gateway_frq``
     - global route on the final views, delay buffers at the register root ahead of repair
     - -37.3
     - -134.8
     - -1.6 (FF)
     - 0
     -
     - 13,251 (92,013 cells)
     - gateway_frq_flow
   * - port-eco-4
     - ``frq_port``
     - ECO with names apart and the forwarding delay rechosen, final, GDS, views
     - +2.7
     - 0
     - +8.6 (FF)
     -
     - 0
     - 7,605.2 (40,774 cells)
     - frq_port_flow
   * - port-signoff-2
     - ``frq_port``
     - ``signoff run --record``, both modes: SIGNOFF PASS
     - +2.26
     - 0
     - +4.33 (SS)
     -
     - 0 (DRC and LVS pass)
     -
     - frq_port_flow
   * - top-route-2
     - ``gateway_frq``
     - detailed route on top-groute-4, 8 threads, stopped in the second pass (58,535 violations at 40%)
     -
     -
     -
     -
     - 72,923 after the first pass
     -
     - gateway_frq_flow
   * - top-route-3
     - ``gateway_frq``
     - detailed route on top-groute-4, 12 threads, four router passes
     -
     -
     -
     -
     - 8,710
     -
     - gateway_frq_flow
   * - top-final-1
     - ``gateway_frq``
     - final database, netlist, extraction and GDS from top-route-3, no ECO
     - -102.8
     - -3,775.9
     - -56.5 (FF)
     -
     - 8,710 (route)
     - 13,251 (92,013 cells)
     - gateway_frq_flow
   * - top-signoff-1
     - ``gateway_frq``
     - ``signoff run`` on top-final-1, both modes: FAIL (structure, crossings, rtl, lvs, grid, drc, slack, electrical; size open)
     - -102.8
     - -3,776
     - -45.9 (FF)
     -
     - 13 of 16 DRC items fail, 372 LVS shorts
     -
     - gateway_frq_flow
   * - top-signoff-1b
     - ``gateway_frq``
     - ``signoff run --only`` on top-final-1 for the checks that top-signoff-1 had not reported: FAIL (clocks, routing; ir open)
     -
     -
     -
     -
     - 36 of 40 routing rule items fail
     -
     - gateway_frq_flow
   * - synth-w
     - ``gateway_frq``
     - synthesis with small arrays as word registers and equal register pairs kept apart; rtl passes on an unplaced database
     -
     -
     -
     -
     -
     - 73,133 cells
     - gateway_frq_flow
   * - top-place-6t
     - ``gateway_frq``
     - placement at density 0.35 (trial, not taken further)
     - -139.3
     - -57,276.5
     - -10.6 (FF, ideal)
     - 0
     -
     - 11,694 (80,455 cells)
     - gateway_frq_flow
   * - top-place-7
     - ``gateway_frq``
     - placement of synth-w at density 0.55, rows removed below the partitions, M8 straps every 12.5 um
     - -5.2
     - -11.4
     - -11.1 (FF, ideal)
     - 0
     -
     - 11,579 (78,738 cells)
     - gateway_frq_flow
   * - top-clock-4
     - ``gateway_frq``
     - clock tree on top-place-7
     - -75.7
     - -14,194.6
     - 8.7 (FF)
     -
     -
     - 13,077 (90,616 cells)
     - gateway_frq_flow
   * - top-groute-5
     - ``gateway_frq``
     - global route with the corridor's adjustment up to the partitions' edge; stopped (GRT-0113 underflow on M3)
     -
     -
     -
     -
     -
     -
     - gateway_frq_flow
   * - top-groute-6
     - ``gateway_frq``
     - global route of top-clock-4 with the corridor's M2 to M4 adjusted; route not started (setup below -50 ps)
     - -101.0
     - -1,136.2
     - -61.4 (FF)
     - 0
     -
     - 13,337 (92,895 cells)
     - gateway_frq_flow
   * - sim-random-1
     - ``gateway_frq``
     - RTL bench, ``make sim-random-streams`` (seed 1, depth 4): FAIL, 1,371 response and 1,907 request beats per 1,000 cycles against 1,900
     -
     -
     -
     -
     -
     -
     - r3_1_random_streams
   * - sim-random-d8
     - ``gateway_frq``
     - RTL bench, the same run built at depth 8 (seed 1): FAIL, 1,880 response and 2,000 request beats per 1,000 cycles
     -
     -
     -
     -
     -
     -
     - r3_1_random_streams
   * - top-grid-2
     - ``gateway_frq``
     - ``signoff run --only grid,power,ir`` on the global route database of top-groute-6 (second pass's grid, committed bump sites): grid passes its seven items (the eighth asked for the pending row to be removed); power and ir cannot run there (no routed net to extract)
     -
     -
     -
     -
     -
     -
     - gateway_frq_flow
   * - top-clock-5
     - ``gateway_frq``
     - clock tree on top-place-7 with the far-load buffers and leaf balancing
     - -52.1
     - -3,398.6
     - -12.0 (FF)
     -
     -
     - 13,167 (91,392 cells)
     - gateway_frq_flow
   * - top-groute-7
     - ``gateway_frq``
     - global route of top-clock-5 with the second balance; the partition trunk's pins 106 ps apart at SS
     - -61.1
     - -79.7
     - -24.2 (FF)
     - 0
     -
     - 13,422 (93,652 cells)
     - gateway_frq_flow
   * - trunk-ndr-1t
     - ``gateway_frq``
     - trial: first global route of top-clock-5 with double width and spacing on the trunk's nets; pins 45 ps earlier, still 70.7 ps apart
     -
     -
     -
     - 0
     -
     -
     - gateway_frq_flow
   * - top-route-4
     - ``gateway_frq``
     - detailed route of top-groute-7, uncapped, 12 threads; stopped in pass 15 at 154 violations, all at the top-left corner of a channel 1 regfile
     -
     -
     -
     -
     - 154
     -
     - gateway_frq_flow
   * - top-route-5
     - ``gateway_frq``
     - detailed route of top-groute-7 capped at 16 passes, 12 threads, 2 h 27 min; 154 violations for passes 12 to 15, 59 after pass 16, all at the same regfile corner
     - -124.5
     - -16,880
     - -56.2 (FF)
     -
     - 59
     -
     - gateway_frq_flow
   * - trunk-gr-1
     - ``gateway_frq``
     - trial: first global route of top-clock-5 with the corridor region ending 1.5 um below the trunk's row; partition pins 70.4 ps apart
     -
     -
     -
     - 0
     -
     -
     - gateway_frq_flow
   * - trunk-gr-2
     - ``gateway_frq``
     - trial: as trunk-gr-1 with double width and spacing on the trunk's nets; partition pins 247.8 to 289.5 ps at SS, 41.7 ps apart
     -
     -
     -
     - 0
     -
     -
     - gateway_frq_flow
   * - top-groute-8
     - ``gateway_frq``
     - global route stage with the trunk changes, the trunk root's delay and the regfile corner boxes; stopped in hold repair for memory
     - -97.7 (after setup repair)
     -
     - -84.1 (FF, before repair)
     - 0
     -
     -
     - gateway_frq_flow
   * - top-eco-1
     - ``gateway_frq``
     - ECO on top-route-5: repairs to -44.3 ps setup and -44.9 ps hold; the router stopped with no access point on two passthrough flops' scan-enable pins (DRT-1231)
     -
     -
     -
     -
     -
     -
     - gateway_frq_flow
   * - top-eco-2
     - ``gateway_frq``
     - ECO as top-eco-1 with resized passthrough flops given their cells back (none were); stopped as top-eco-1
     -
     -
     -
     -
     -
     -
     - gateway_frq_flow
   * - top-eco-3
     - ``gateway_frq``
     - ECO with cells swapped in place held and a free site beside each placed cell; no cell abuts a passthrough flop; stopped for memory before its router had run
     -
     -
     -
     -
     -
     -
     - gateway_frq_flow
   * - top-eco-4
     - ``gateway_frq``
     - ECO as top-eco-3, run outside make: no cell abuts a passthrough flop, and the router stopped on the same two pins (DRT-1231)
     -
     -
     -
     -
     -
     -
     - gateway_frq_flow
   * - top-eco-d
     - ``gateway_frq``
     - diagnostic: the ECO stage up to its reroute on top-route-5; neither stopping flop nor any of their nets is changed
     -
     -
     -
     -
     -
     -
     - gateway_frq_flow
   * - top-drt-d
     - ``gateway_frq``
     - diagnostic: the detailed router run again on top-route-5's database with nothing changed, one pass; it stopped on the same two scan-enable pins (DRT-1231)
     -
     -
     -
     -
     -
     -
     - gateway_frq_flow
   * - top-drt-d2
     - ``gateway_frq``
     - diagnostic: as top-drt-d with the router's stored access points reused (``-no_pin_access``); stopped the same way
     -
     -
     -
     -
     -
     -
     - gateway_frq_flow
   * - top-final-2r
     - ``gateway_frq``
     - final database, netlist, extraction and GDS from top-route-5 without ECO (third pass)
     - -124.5
     - -16,880
     - -56.2 (FF)
     -
     - 59 (route)
     - 13,422 (93,652 cells)
     - gateway_frq_flow
   * - top-signoff-2
     - ``gateway_frq``
     - ``signoff run --only`` by group on top-final-2r: equiv, rtl, structure, crossings, grid, power, ir, parasitics, corners, constrained, sdc, exceptions pass; lvs (8 signal shorts), drc (8 markers), slack, electrical, clocks fail; routing not run (memory)
     - -124.5
     -
     - -44.9 (FF)
     -
     - 8 DRC markers, 8 LVS shorts
     -
     - gateway_frq_flow
   * - top-eco-5
     - ``gateway_frq``
     - ECO on top-route-5 with hold cells in front of the endpoints that repair left (45 cells, none left short) and the router started again in the same session after DRT-1231: stopped on further scan-enable pins, 20,135 violations at 30% of the third attempt's first pass; stopped for memory
     - -44.3
     -
     - -44.9 (FF, before the hold cells)
     -
     -
     -
     - gateway_frq_flow
   * - top-eco-6
     - ``gateway_frq``
     - ECO on top-route-5, the router in sessions of its own from the same database, the named pins' nets unrouted: four attempts named six SE pins of SDFHx1 flops in turn; the fourth passed its first pass's pin access but reached 42,338 violations at 80% of that pass and was stopped
     - -44.3
     -
     -
     -
     - 42,338 (first pass, 80%)
     -
     - gateway_frq_flow
   * - top-groute-9
     - ``gateway_frq``
     - global route stage of commit 5d6def7 (fourth pass) from top-clock-5: first route without overflow, repair to -97.7 ps on 2 endpoints and 2,012 hold buffers; the incremental route after repair left an overflow of 1 on M2 beside the partition trunk and stopped the stage (GRT-0116)
     - -97.7
     -
     -
     - 1 (M2)
     -
     -
     - gateway_frq_flow
   * - top-signoff-2b
     - ``gateway_frq``
     - ``signoff run --only routing,placement,macros,antenna,levels,size`` on top-final-2r: placement, macros and levels pass, antenna not applicable; routing (no open, 59 violations at the regfile corner, 15 shorts) and size (66,052 cells against 48,000) fail
     -
     -
     -
     -
     - 59 (routing check)
     -
     - gateway_frq_flow
   * - top-groute-10
     - ``gateway_frq``
     - as top-groute-9 with the incremental routes' overflow allowed: the same overflow of 1 on M2 after repair; the second balance (partition flops at 598.2 ps, registers at 575.4 ps at SS, 1 delay buffer at the register root) stopped on EST-0005, since the route with overflow left nothing to estimate from
     - -97.7
     -
     -
     - 1 (M2)
     -
     -
     - gateway_frq_flow
   * - top-eco-7
     - ``gateway_frq``
     - the ECO database of top-eco-6 routed again in full from its guides (16 passes, 8 threads): first pass without a DRT-1231 stop; 56,028, 9,395, 7,741, 363 and 67 violations after its first five passes; stopped in its sixth pass (13 violations at 40%) by the session's end, no database
     -
     -
     -
     -
     - 67 (fifth pass)
     -
     - gateway_frq_flow
   * - top-groute-11
     - ``gateway_frq``
     - global route stage with an incremental route's overflow cleared by a full route: the overflow of 1 after repair was cleared (full route, 18 minutes); second balance with registers at 581.8 ps and partition flops at 580.4 ps at SS; stopped in the second repair by the session's end (before it: -275.5 ps at SS, hold -84.1 ps at FF), no database
     -
     -
     -
     - 0 (after the full route)
     -
     -
     - gateway_frq_flow
   * - top-eco-8
     - ``gateway_frq``
     - top-eco-7 again from the same ECO database on 12 threads, then the final stage (top-final-3e): routed with no violation, but 334 repeaters of the ECO's repair_design are HB1xp67 on routed wires of up to 80 fF, since the ECO estimated no parasitics for its new nets
     - -1,132.0
     - -708,131.4
     - -107.8
     -
     - 0
     -
     - gateway_frq_flow
   * - top-groute-12
     - ``gateway_frq``
     - top-groute-11 again on 3 threads, to its end: flat cclk 661.1 ps and 144.9 ps spread at SS; setup misses at the passthrough outputs and one fabric output, under the route stage's -100 ps gate
     - -227.7
     - -1,324.7
     - -4.4
     - 0
     -
     -
     - gateway_frq_flow
   * - top-eco-9
     - ``gateway_frq``
     - ECO on top-route-5 with its changed nets estimated from placement and delay cells for hold only (setup +0.03 ps and no hold endpoint left on those estimates), the whole top rerouted from its guides with no violation reported, then the final stage (top-final-3f): 433 of the ECO's nets had no guide and are open (top-signoff-3)
     - -651.1
     - -335,143.5
     - -26.9
     - 0
     - 0
     -
     - gateway_frq_flow
   * - top-signoff-3
     - ``gateway_frq``
     - sign-off checks on top-final-3f in groups: equiv, rtl, structure, crossings, grid, placement, power, ir, macros, levels and corners pass; routing finds no rule violation but 433 open nets; decks killed for memory, no result
     - -651.1
     - -334,667.6
     - -20.1
     -
     - 0
     -
     - gateway_frq_flow
   * - top-eco-10
     - ``gateway_frq``
     - ECO stage with the route stage's global routes loaded and estimated under the extraction, and a check that every net has a guide: crashed in insert_buffer's legalization, and with the legalizer initialized stopped in repair_design (RSZ-0074: the loaded guides do not join every pin); no layout
     -
     -
     -
     -
     -
     -
     - gateway_frq_flow
   * - top-gr-a
     - ``gateway_frq``
     - trial: first global route of top-clock-5 as the fourth pass's stage, the regfile corner regions on M2 to M5 only; 38 passthrough outputs below zero (worst -58.8 ps)
     - -240.3
     - -28,703.0
     - -83.1
     - 0
     -
     -
     - gateway_frq_flow
   * - top-gr-b
     - ``gateway_frq``
     - trial: as top-gr-a without the corner regions; 1 passthrough output below zero (-20.5 ps), 3 fabric outputs (worst -36.8 ps)
     - -225.2
     - -13,628.6
     - -61.9
     - 0
     -
     -
     - gateway_frq_flow
   * - top-gr-c
     - ``gateway_frq``
     - trial: as top-gr-a with the corner regions on M2 to M6, as in top-groute-12; 77 passthrough outputs below zero (worst -81.8 ps)
     - -275.5
     - -88,268.7
     - -84.1
     - 0
     -
     -
     - gateway_frq_flow
   * - top-eco-11
     - ``gateway_frq``
     - ECO on top-route-5 with its changed nets estimated from placement, then a global route of the 3,189 nets that it changed around the routed wires, the whole top rerouted from the guides with no violation, and the final stage (top-final-3g): whole, but the changed nets detoured
     - -444.1
     - -396,579.4
     - -16.4
     - 0
     - 0
     -
     - gateway_frq_flow
   * - top-signoff-4
     - ``gateway_frq``
     - sign-off checks on top-final-3g: equiv, structure, placement, rtl, gatesim, grid, crossings, power, ir, macros and levels pass; routing passes every item (no open, no violation, no short) and fails only on its stale pending row; timing and decks not run
     -
     -
     -
     -
     - 0
     -
     - gateway_frq_flow
   * - top-eco-12
     - ``gateway_frq``
     - ECO on top-route-5 with the whole top routed globally again after the repairs, 16 detailed passes on 12 threads (37 violations left at the channel 1 regfile corner), then the final stage (top-final-3h); the clock nets' new routes bring the partitions 130 ps earlier against the register tree
     - -268.5
     - -33,917.0
     - -65.3
     - 0
     - 37
     -
     - gateway_frq_flow
   * - top-groute-13
     - ``gateway_frq``
     - global route stage without the regfile corner regions, 3 threads: within the route stage's gate; flat cclk 705.9 ps and 145.3 ps at SS on the estimate
     - -4.5
     - -5.5
     - -6.9
     - 0
     -
     -
     - gateway_frq_flow
   * - top-signoff-5
     - ``gateway_frq``
     - sign-off routing and parasitics checks on top-final-3h: parasitics passes every item (every net extracted at SS, TT and FF) and fails only on its stale pending row
     -
     -
     -
     -
     -
     -
     - gateway_frq_flow
   * - top-route-14
     - ``gateway_frq``
     - fourth pass: detailed route of top-groute-13, 64 passes on 12 threads, 3 h 32 min; 15 violations left, all RECTONLY on M5 where the partition trunk's double-width rule ends on a partition's cclk pin
     - -99.4
     - -13,132.2
     - -44.7 (FF)
     -
     - 15
     -
     - gateway_frq_flow
   * - top-eco-13
     - ``gateway_frq``
     - fourth pass's ECO on top-route-14 from ``make top-final``: repairs to +0.08 ps setup at SS and -10.3 ps hold at FF on estimates under the extraction (370 slew buffers, 144 hold buffers, 7 hold cells); its global route of the whole top was still removing overflow after 37 extra iterations when the session's runs stopped; no database
     -
     -
     -
     -
     -
     -
     - gateway_frq_flow
   * - top-eco-14
     - ``gateway_frq``
     - the same repairs, global route bounded to 20 extra iterations: it dropped the double-spacing rule of two trunk nets to partition pins by itself (GRT-0273) and was stopped after 75 minutes; no database
     -
     -
     -
     -
     -
     -
     - gateway_frq_flow
   * - top-gr-d
     - ``gateway_frq``
     - trial global route of top-route-14's placement, all wires removed, no repairs, with the pin rule of commit 2f20945 (3 threads, outside make): the rule of cclk_trunk_b00_net dropped after 30 extra iterations
     -
     -
     -
     -
     -
     -
     - gateway_frq_flow
   * - top-gr-e
     - ``gateway_frq``
     - as top-gr-d with the route stage's rule trunk_2w2s on every trunk net: the rule of cclk_trunk_b00_net dropped after 30 extra iterations
     -
     -
     -
     -
     -
     -
     - gateway_frq_flow
   * - top-eco-15
     - ``gateway_frq``
     - fourth pass's ECO on top-route-14 from ``make top-final`` at commit 9aa7dc7: the trunk's nets to the partition pins on the default rule, global route of the whole top without overflow after 14 extra iterations, 16 detailed passes in 2 h 21 min on 12 threads; 12 RECTONLY violations on the trunk's upper nets, which keep the double-width rule, and 2 end-of-line keep-outs at the channel 1 regfile corner; hold at FF -44.7 to -13.8 ps
     - -110.7
     - -12,707.6
     - -13.8 (FF)
     - 0
     - 14
     -
     - gateway_frq_flow
   * - top-final-4
     - ``gateway_frq``
     - final stage and GDS of top-eco-15 from the same ``make top-final`` (commit 9aa7dc7): 94,616 cells in the top; own-clocks-top flat cclk 752.9 ps and 205.4 ps at SS, 504.5 ps and 166.4 ps at FF; own-levels 420,808 cells as placed
     - -110.7
     - -14,653.1
     - -13.8 (FF)
     -
     - 14
     - 13,578
     - gateway_frq_flow
   * - port-views-5
     - ``frq_port``
     - ``make port-views`` at commit fc52af9 on port-eco-4's final database: each input's setup and hold a table over its transition (10 to 1,920 ps), the cells' 320 ps limit at each input; the txclk checks against the flat partition as before
     -
     -
     -
     -
     -
     -
     - gateway_frq_flow
   * - own-flat-5
     - ``gateway_frq``
     - the views sessions of own-flat on top-final-4 with port-views-5: cclk setup -451.4 ps at SS (flat -478.4 ps, earlier views -110.7 ps), hold +16.8 ps at SS and -13.8 ps at FF on the views against -24.3 ps and -28.2 ps flat
     - -451.4
     - -24,481.5
     - -13.8 (FF)
     -
     -
     -
     - gateway_frq_flow
   * - top-place-8
     - ``gateway_frq``
     - fifth pass: placement from ``make top-groute`` at commit fc52af9 on the partition views of port-views-5; repair_design inserted 8,405 and 2,072 buffers during placement (2,886 slew violations found at first) and 374 after it; 80,769 cells (top-place-7: 78,738); the trial global route left an overflow of 18 (top-place-7: 0)
     - +3.9
     - 0.0
     - -10.8 (FF)
     - 18
     -
     - 11,658
     - gateway_frq_flow
   * - top-clock-6
     - ``gateway_frq``
     - fifth pass: clock trees on top-place-8 (clock stage of commit fc52af9, unchanged since the fourth pass); on placement estimates cclk flat 625.4 ps latest sink and 97.9 ps spread at SS, the partition pins at 298.3 to 300.6 ps; 93,542 cells after the tree and its repairs
     - -62.5
     - -405.9
     - +9.1 (FF)
     -
     -
     - 13,258
     - gateway_frq_flow
   * - top-signoff-7
     - ``gateway_frq``
     - ``signoff run`` on top-final-4 with the partition views of port-views-5, in three groups (timing 2 jobs, decks 7 jobs, the rest 3 jobs) from commit fc52af9's configuration: equiv, structure, placement, rtl, gatesim, grid, crossings, power, ir, macros, levels, corners, parasitics, lvs, sdc, constrained and exceptions pass; size, routing (14 violations), slack, electrical (4,078 pins over the slew limit at SS, 3,444 of them partition inputs), clocks and drc (29 markers at the trunk's double-width wires) are open
     - -451.4
     - -24,190
     - -13.8 (FF)
     -
     - 14
     -
     - gateway_frq_flow
   * - own-ir-7
     - both
     - ``make own-ir`` on port-signoff-2 and top-signoff-7: VDD 0.329% + 2.043% = 2.371%, VSS 0.354% + 1.486% = 1.840%, both within 3%
     -
     -
     -
     -
     -
     -
     - gateway_frq_flow
   * - top-gr-f
     - ``gateway_frq``
     - trial first global route of top-clock-6 with the stage's trunk rule trunk_2w2s (2 threads, outside make): 0 overflow after 47 extra iterations, 58 min; partition cclk pins 289.0 to 338.6 ps at SS (49.6 ps apart); setup before repair -3,339.2 ps at SS, the same as the stage's
     - -3,339.2
     - -641,344.9
     - -126.9 (FF)
     - 0
     -
     -
     - gateway_frq_flow
   * - top-gr-g
     - ``gateway_frq``
     - as top-gr-f with the trunk at the default width and double spacing: 49 extra iterations; pins 334.2 to 404.2 ps (70.0 ps apart); setup before repair -5,521.9 ps
     - -5,521.9
     - -428,695.9
     -
     - 0
     -
     -
     - gateway_frq_flow
   * - top-gr-h
     - ``gateway_frq``
     - as top-gr-f with the trunk at three times the minimum width and double spacing: 48 extra iterations; pins 273.6 to 319.4 ps (45.8 ps apart); setup before repair -2,184.8 ps
     - -2,184.8
     - -565,519.0
     -
     - 0
     -
     -
     - gateway_frq_flow
   * - sim-depth-1
     - ``gateway_frq``
     - RTL bench, ``make sim-depth`` at commit eb437c6: the workload at depths 4, 8 and 12 over cycles 2,500 to 8,500 gives 1,939, 1,936 and 1,938 response beats per 1,000 cycles (frozen RTL 1,952, 999 and 1,203)
     -
     -
     -
     -
     -
     -
     - order_unit_depth
   * - port-eco-5
     - ``frq_port``
     - ``make port-all`` on a replaced machine, from the partition inputs of commit bc8c404, which eb437c6 leaves unchanged (8 threads): synthesis to final, GDS, link reports and views; 40,774 cells, the same figures and layout picture as port-eco-4; transmit setup +2.3 ps and hold +4.3 ps against the window
     - +4.2
     - 0.0
     - +8.7 (FF)
     -
     - 0
     - 7,605.2
     - frq_port_flow
   * - top-place-9t
     - ``gateway_frq``
     - trial placement of the repaired RTL before the review's changes (park queue entry and ROB address chosen from the candidate's record, pacing in 64-cycle blocks), on the partition's trial views from its clock-tree database (``make port-views-early``), 4 threads, outside the sign-off path; worst paths from the due slots into the ROB address (-29.5 ps, 12 cells) and into the park queue's row address; trial global route overflow 913, mostly over u_port4 and u_port5 and at the partitions' south edge, which the trial views' abstract may cause
     - -29.5
     - -513.3
     - -9.4 (FF)
     - 913
     -
     -
     - gateway_frq_flow
   * - top-place-10
     - ``gateway_frq``
     - sixth pass, repaired RTL: placement from ``make top-groute`` at commit eb437c6 on the partition views of port-eco-5 (8 threads); +1.2 ps after the final repair on placement estimates (108 endpoints below zero before it); on the trial global route -40.9 ps, all the worst paths through the arbiter's write bar; the pass was started again at commit 1a081bd
     - -40.9
     - -991.0
     - -9.4 (FF)
     - 206
     -
     -
     - gateway_frq_flow
   * - sim-random-2
     - ``gateway_frq``
     - RTL bench at commit eb437c6, ``make sim-random-streams SIM_RANDOM_DEPTH=4, 8, 12`` (seed 1), in the bench's window and, with ``SIM_RANDOM_ARGS="+read_from=2500 +read_to=8500"``, over cycles 2,500 to 8,500: depth 4 FAIL, 1,398 and 1,347 response beats per 1,000 cycles (request 1,888 and 1,887); depth 8 PASS, 1,935 and 1,938; depth 12 PASS, 1,941 and 1,936
     -
     -
     -
     -
     -
     -
     - r3_1_random_streams
   * - port-signoff-3
     - ``frq_port``
     - ``signoff run`` on port-eco-5 at commit eb437c6 (4 jobs): every check passes except record, whose bench and power figures the repaired top's bench moved (response beats 1,941 against 1,998 recorded, bench power 4.981 mW against 5.084); figures recorded again with ``--only bench,power --record`` (commit 3f1d98d)
     - +2.3
     -
     - +4.3
     -
     - 0
     - 7,605.2
     - frq_port_flow
   * - port-signoff-4
     - ``frq_port``
     - ``signoff run`` on port-eco-5 at commit 3f1d98d (4 jobs, about 34 min): SIGNOFF PASS frq_port, 27 checks passed, both modes and every corner, 46,671 endpoints; equivalence rests on random cycles for 4 of 35,390 compare points, and the DRC deck ran on 36 of 112 windows
     - +2.3
     -
     - +4.3
     -
     - 0
     - 7,605.2
     - frq_port_flow
   * - top-place-11
     - ``gateway_frq``
     - sixth pass started again at commit 1a081bd (arbiter's write bar on the choices), ``make top-groute``, 8 threads: 4 endpoints below zero before the final repair, worst -19.1 ps at ``read_ok[0]`` (top-place-10: 108, -47.6 ps), +0.5 ps after it on placement estimates; the stage's trial global route was running at landing
     - +0.5
     -
     -
     -
     -
     -
     - gateway_frq_flow
   * - sim-park-1
     - ``gateway_frq``
     - RTL bench of commit 03b8ec5 against five copies of the order unit, each with one of the pipeline model's park queue faults (release read ignoring a full park queue, ROB port kept for the candidate while the queue is full, release read ignoring a queued beat of its row, queue hit decided on the line alone, dropped entry still written), the 12 bench runs and the workloads of ``make sim-depth``: every copy fails at least one run; the dropped entry only ``test=credits`` with seed 7 (of seeds 1 to 11, seeds 2, 7, 9 and 10 catch it); the unchanged RTL passes every run
     -
     -
     -
     -
     -
     -
     - 
   * - sim-r410-1
     - ``gateway_frq``
     - bench of commit fed5a5a (reissue wait counted in cycles with a request credit): 12 of 12 runs pass, 13.3 s in the sign-off command's build; ``test=wdb`` and ``test=timeout`` with seeds 2 and 12 pass at depths 8 and 12; the bench of the frozen design fails ``test=wdb`` with seed 2 at depths 8 and 12 with the every-cycle count (1,144 cycles) and passes with the new one; RTL copies whose scanner never reissues bank 0's row 0, or reissues 3,200 cycles late, fail ``test=timeout`` and ``test=wdb`` ("not reissued after 1125 credit cycles of wait")
     -
     -
     -
     -
     -
     -
     - 
   * - sim-r411-1
     - ``gateway_frq``
     - scratch bench run on the RTL of commit 03b8ec5: channel 0 withholds its request credits for 20,000 cycles from the moment its write reissue takes the WDB's lock (cycle 303), and a lone write of channel 1, issued at cycle 353 with its first answer lost, is reissued at cycle 20,322, 19,969 cycles after its issue, every one with a channel 1 credit, against 64 + 1,024; with a read in place of channel 0's write the channel 1 reissue leaves after 196 cycles
     -
     -
     -
     -
     -
     -
     - 
   * - sim-r411-2
     - ``gateway_frq``
     - ``make sim-reissue-lock`` on the RTL of commit fed5a5a (seed 13): FAIL, channel 1's lone write issued in cycle 1405 and reissued in cycle 3601, 2,196 cycles with a request credit against 1,088, right after channel 0's withheld credits return; with ``+channel0_read`` PASS, reissued after 119 cycles; ``make sim`` 12 passed and the sign-off command's bench 24 of 24 items
     -
     -
     -
     -
     -
     -
     -
   * - top-clock-7
     - ``gateway_frq``
     - clock stage of the sixth pass on top-place-11 (commit 1a081bd's RTL, flow of 03b8ec5), 8 threads: after repair -132.3 ps at SS at ``g_channel[1].u_request.u_fab_gate`` ENA (the clock gate's pin 369 ps before its launch register; the arbiter's grant path of 17 cells), -97.5 ps from the tag table's write flag into ``read_ok[0]``; hold -52.9 ps at SS and -46.6 ps at FF on estimates; cclk registers 540.5 to 705.6 ps at SS. A scratch copy that cloned the 59 large clock gates into 501 copies of at most 24 registers reached -104.4 ps after setup repair and was stopped
     - -132.3
     -
     - -52.9
     - 
     -
     -
     - gateway_frq_flow
   * - top-groute-14
     - ``gateway_frq``
     - global route stage on top-clock-7 (``make top-groute``, 8 threads): the first global route needed 46 extra rounds (2 h 9 min) to clear its overflow, 2,674,333 um of wire, setup -6,054.8 ps at SS before repair; repair_design then stopped on two long-wire buffers that detailed placement could not legalize (DPL-0036); no database written
     - -6,054.8
     -
     - 
     - 0
     -
     -
     - gateway_frq_flow
   * - top-gr-diag-1
     - ``gateway_frq``
     - scratch global route of top-clock-7 with the stage's settings and 3 extra rounds: overflow 951, setup -361.1 ps at SS; congestion at the channels between u_port2 and u_port3 and between u_port5 and u_port6 and across u_port3 (one net from a buffer in one channel to a buffer in the next, 114 gcells without capacity), and along x 352 to 379 um, y 53 to 159 um; 1,631 placement buffers and 74 registers stood in the channels beside the partitions
     - -361.1
     -
     - 
     - 951
     -
     -
     - gateway_frq_flow
   * - top-place-12
     - ``gateway_frq``
     - placement stage of the sixth pass on the floorplan of commit 6839acd (hard placement blockage over the channels and end margins beside the partitions), 8 threads: stopped at its placement check, 8,008 end caps that the tap step had put into the channel rows outside any row (DPL-0004); no database
     -
     -
     -
     -
     -
     -
     - gateway_frq_flow
   * - top-place-13
     - ``gateway_frq``
     - placement stage on the floorplan of commit d5604bb (no rows in the band of the partitions; RTL of commit 1a081bd), 8 threads: +16.8 ps setup at SS with ideal clocks after repair, hold -12.0 ps at FF before the tree; its trial global route had no overflow
     - +16.8
     - 0.0
     - -12.0
     - 0
     -
     - 12,481
     - gateway_frq_flow
   * - top-clock-8
     - ``gateway_frq``
     - clock stage on top-place-13 (scan stage between), 8 threads: -24.0 ps at SS after repair on estimates, from the arbiter's write flag into ``read_ok[0]`` and the tag table's write flag into channel 1's reissue state; no clock gate enable among the worst; hold -54.9 ps at SS and -55.4 ps at FF; cclk registers 532.0 to 670.8 ps at SS (mean 556.9), ungated 537.9 to 601.6 ps
     - -24.0
     - -738.3
     - -55.4 (FF)
     -
     -
     - 14,193
     - gateway_frq_flow
   * - top-groute-15
     - ``gateway_frq``
     - global route stage on top-clock-8 (``make top-groute`` at commit d5604bb), 8 threads: first global route without overflow after 12 extra rounds, 2,346,850 um; setup -211.7 ps at SS before repair and -116.9 ps after it (TNS -618.2 ps), at the enable of ``u_order.g_candidate[0]``'s clock gate, whose enable logic stands 115 um from the gate; hold +10.0 ps at both corners; 1 h 13 min, of which the first hold repair took about 45 min. Beyond the route stage's bar of -100 ps and -500 ps
     - -116.9
     - -618.2
     - +10.0
     - 0
     -
     - 14,502
     - gateway_frq_flow
   * - top-gr-rep-1
     - ``gateway_frq``
     - scratch setup repair on top-groute-15's database and global route wires, outside make, 8 threads: two calls of up to 100 passes (the first without the last gasp) took setup from -116.9 ps to -52.2 ps and then +0.2 ps at SS, with 37 buffers, 5 clones and 254 resized cells; no incremental route, not kept
     - +0.2
     -
     -
     -
     -
     -
     - gateway_frq_flow
   * - top-groute-16
     - ``gateway_frq``
     - global route stage on top-clock-8 (``make top-groute`` at commit 9455da7), 8 threads: the same first route as top-groute-15 and the same repairs up to the balance, then setup repair in two calls of up to 100 passes (-60.0 ps, then +0.04 ps at SS before the incremental route); after the incremental route -28.7 ps at SS (TNS -50.0 ps, two endpoints: the enables of ``u_order.g_candidate[1]`` and ``[0]``), hold +10.0 ps at both corners, no overflow, 2,353,591 um; cclk registers 531.5 to 691.1 ps at SS; 1 h 15 min
     - -28.7
     - -50.0
     - +10.0
     - 0
     -
     - 14,514
     - gateway_frq_flow
   * - top-route-15
     - ``gateway_frq``
     - detailed route of top-groute-16 (``make top-route TOP_ROUTE_PASSES=16`` at commit 9455da7, 12 threads), 55,857 violations after its first pass (the fourth pass's route, top-route-14: 51,321); its end was not read before the seventh pass took its build folder over, and it left no database that was kept
     -
     -
     -
     -
     -
     -
     - gateway_frq_flow
   * - sim-r411-3
     - ``gateway_frq``
     - ``make sim-reissue-lock`` on the RTL of commit 459e53e (write reissues take the WDB's lock only with five credits held; seed 13): PASS, channel 1's lone write issued in cycle 1405 and reissued in cycle 1576, 171 cycles with a request credit against 1,088; with ``+channel0_read`` PASS after 120 cycles; ``make sim`` 12 passed
     -
     -
     -
     -
     -
     -
     -
   * - sim-depth-2
     - ``gateway_frq``
     - RTL bench, ``make sim-depth`` at commit 459e53e: queue-full and workload pass at depths 4, 8 and 12, with 1,937, 1,937 and 1,938 response beats per 1,000 cycles over cycles 2,500 to 8,500, and the reorder run at depth 12 passes
     -
     -
     -
     -
     -
     -
     - order_unit_depth
   * - sim-axi-1
     - ``gateway_frq``
     - ``make sim`` with ``test=axi_reset`` extended by six accesses abandoned at an AXI reset after the readies rise: on the RTL of commit 459e53e 14 passed (12 bench runs and the reissue lock pair, 22.4 s); on the RTL of commit a10c437 ``test=axi_reset`` FAILS (``TIMEOUT`` reads 0x0000_02E4 written by no handshake, ``POOL_CAP`` 0x0033_0045, ``CTRL`` 0x5, a counter cleared, ``axil_bvalid`` or ``axil_rvalid`` raised in reset) and ``test=reissue_lock`` FAILS (2,196 cycles with a request credit against 1,088); the sign-off command's bench on 459e53e: 24 of 24 items, the twelve runs in 14.0 s
     -
     -
     -
     -
     -
     -
     -
   * - port-signoff-5
     - ``frq_port``
     - ``signoff run --record`` on port-eco-5 at commit 71efa30 (4 jobs, about 27 min), with the bench of the repairs of commit 459e53e: SIGNOFF PASS frq_port, 26 checks passed, both modes and every corner, 46,671 endpoints; the bench's reissue wait figures moved from 263 and 288 to 285 and 319 cycles and the reissue delay from 139 to 140, and were recorded in ``runs/signoff.csv``; equivalence rests on random cycles for 4 of 35,390 compare points, and the DRC deck ran on 36 of 112 windows
     - +2.3
     -
     - +4.3
     -
     - 0
     - 7,605.2
     - frq_port_flow
   * - top-place-14
     - ``gateway_frq``
     - seventh pass, RTL of commit 459e53e: placement stage from ``make top-groute`` (flow of commit 9455da7), 8 threads: +0.2 ps at SS after repair on placement estimates with ideal clocks, -40.1 ps (TNS -1,037.1 ps) on the stage's trial global route, from the arbiter's write head into channel 0's tag counters; hold -11.4 ps at FF before the tree; trial global route without overflow
     - -40.1
     - -1,037.1
     - -11.4 (FF)
     - 0
     -
     - 12,503
     - gateway_frq_flow
   * - top-clock-9
     - ``gateway_frq``
     - seventh pass: clock stage on top-place-14 (scan stage between), 8 threads: -183.2 ps before its setup repair and -100.7 ps after it at SS on estimates (TNS -14,957.9 ps), at the enable of channel 1's fabric request clock gate and from channel 1's answer tag into its scan row, stray counter and tag counters; hold +4.8 ps at SS and -22.7 ps at FF after 1,773 hold buffers; cclk registers 525.4 to 660.3 ps at SS (134.9 ps)
     - -100.7
     - -14,957.9
     - -22.7 (FF)
     -
     -
     - 14,294
     - gateway_frq_flow
   * - shift-top-7
     - ``gateway_frq``
     - scan shift simulation of the stitched netlist of the seventh pass (top-place-14's scan stage) with the partition's stitched netlist, the command of ``make scan-shift-top`` run outside make on 3 jobs: PASS, 19 chains, 109,781 registers, 256 bits through each
     -
     -
     -
     -
     -
     -
     -
   * - fourstate-7
     - ``gateway_frq``
     - ``scripts/fourstate/run.sh`` on the RTL of commit 459e53e: FOURSTATE PASS, no control output unknown in 400 cclk cycles after reset
     -
     -
     -
     -
     -
     -
     -
   * - ci-dry-6
     - both
     - ``.ci/run`` on a clean clone of commit 71efa30 with an empty HOME, beside the seventh pass's clock and global route stages: CI_EXIT 0 in 34 min 37 s; coverage top 99.7% of lines and 98.9% of branches, partition 100% and 98.7%; mutants top 28 of 30 and 20 of 20 in control, partition 27 of 30 and 18 of 20
     -
     -
     -
     -
     -
     -
     -
   * - top-groute-17
     - ``gateway_frq``
     - seventh pass: global route stage on top-clock-9 (``make top-groute``, flow of commit 9455da7), 8 threads: first global route without overflow after 9 extra rounds; -317.5 ps at SS before repair, -205.9 ps after the first setup repair (the enable of ``u_order.g_candidate[0]``), -70.2 ps after the balance and the two repairs of up to 100 passes; after the incremental route -70.5 ps at SS (TNS -5,303.7 ps), hold +24.5 ps at SS and +8.8 ps at FF, no overflow; cclk registers 574.7 to 707.7 ps at SS (133.0 ps); worst paths from channel 1's stream check into the park queue's gate enables, from channel 1's answer tag into the stray counter, the tag counters, the scan row and the held and live flags, and into the candidate gate's enable (-55.8 ps); beyond the route stage's bar of -100 ps and -500 ps on TNS
     - -70.5
     - -5,303.7
     - +8.8 (FF)
     - 0
     -
     -
     - gateway_frq_flow
   * - top-route-16
     - ``gateway_frq``
     - seventh pass: detailed route of top-groute-17 with ``TOP_ROUTE_PAST_BAR=1`` (``make top-route TOP_ROUTE_PASSES=16 TOP_ROUTE_THREADS=12`` at commit 61e10d6), routed beyond the route stage's bar so that the ECO stage can repair on extracted wires; the machine that held the build was replaced before its end was read, and no database or log of it is left
     -
     -
     -
     -
     -
     -
     - gateway_frq_flow
   * - ci-dry-7
     - both
     - ``.ci/run`` on a clean clone of commit c841ba3 with an empty HOME, beside the partition's rebuild: CI_EXIT 0 in 38 min 7 s; mutants top 28 of 30 and 20 of 20 in control, partition 27 of 30 and 18 of 20, the same survivors as ci-dry-6
     -
     -
     -
     -
     -
     -
     -
   * - port-eco-6
     - ``frq_port``
     - ``make -j2 port-all`` with 8 threads on a replaced machine, at commit c841ba3 (partition inputs of commit bc8c404), synthesis to final, GDS, link reports and views in 3 h 2 min: the same figures as port-eco-5, 40,774 cells, +4.2 ps setup at SS and +8.7 ps hold at FF on the flow's extraction, transmit setup +2.3 ps and hold +4.3 ps against the window, no route violation
     - +4.2
     - 0.0
     - +8.7 (FF)
     -
     - 0
     - 7,605.2
     - frq_port_flow
   * - port-signoff-6
     - ``frq_port``
     - ``signoff run signoff/frq_port.toml`` on port-eco-6 at commit c841ba3 (4 jobs, 27 min), beside the top's floorplan and placement: SIGNOFF PASS frq_port, 27 checks passed, record 26 of 26 items, both modes and every corner, setup +2.26 ps and hold +4.33 ps; equivalence rests on random cycles for 4 of 35,390 compare points, and the DRC deck ran on 36 of 112 windows
     - +2.3
     -
     - +4.3
     -
     - 0
     - 7,605.2
     - frq_port_flow
   * - shift-port-final-2
     - ``frq_port``
     - ``make scan-shift-port-final`` on port-eco-6's final netlist: PASS, 2 chains, 11,711 registers (9,273 on cclk, 2,438 on rxclk), 256 bits through each
     -
     -
     -
     -
     -
     -
     -
   * - top-place-15
     - ``gateway_frq``
     - seventh pass rebuilt on a replaced machine: placement stage from ``make top-groute`` at commit c841ba3 (flow scripts of commit 9455da7, partition views of port-eco-6), 8 threads: the same figures as top-place-14, -40.1 ps (TNS -1,037.1 ps) on the trial global route, 84,840 cells, no overflow; picture ``gateway_frq_place15.png``
     - -40.1
     - -1,037.1
     - -11.4 (FF)
     - 0
     -
     - 12,503
     - gateway_frq_flow
   * - top-clock-10
     - ``gateway_frq``
     - clock stage on top-place-15, 8 threads: the same figures as top-clock-9, -183.2 ps before and -100.7 ps after its setup repair at SS on estimates (TNS -14,957.9 ps), hold +4.8 ps at SS and -22.7 ps at FF; 99,211 cells; cclk registers 525.4 to 660.3 ps at SS
     - -100.7
     - -14,957.9
     - -22.7 (FF)
     -
     -
     - 14,294
     - gateway_frq_flow
   * - top-groute-18
     - ``gateway_frq``
     - global route stage on top-clock-10, 8 threads, 1 h 10 min: the same figures as top-groute-17, -317.5 ps at SS before repair, -205.9 ps after the first setup repair, and after the incremental route -70.5 ps at SS (TNS -5,303.7 ps), hold +24.5 ps at SS and +8.8 ps at FF, no overflow, 2,340,199 um; cclk registers 574.7 to 707.7 ps at SS; 102,013 cells; picture ``gateway_frq_groute18.png``
     - -70.5
     - -5,303.7
     - +8.8 (FF)
     - 0
     -
     - 14,607
     - gateway_frq_flow
   * - top-route-17
     - ``gateway_frq``
     - detailed route of top-groute-18 with ``TOP_ROUTE_PAST_BAR=1`` (``make top-route TOP_ROUTE_PASSES=16 TOP_ROUTE_THREADS=14`` at commit c841ba3), routed beyond the route stage's bar for an ECO on extracted wires; started at 05:17 and running when this record was written, to be followed in the same chain by ``make top-final``
     -
     -
     -
     -
     -
     -
     - gateway_frq_flow
