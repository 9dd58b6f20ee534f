gateway_frq floorplan and placement
===================================

The top was floorplanned, given its power grid and placed with the eight ``frq_port`` copies as fixed macros from the partition's placed views (LEF and Liberty at SS and FF) and the 11 SRAMs fixed (run top-place-1). The run used the project's stage scripts (``flow/gateway_frq``) from a scratch driver, not yet ``make top-place`` end to end.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 630.504 x 315.090 um, width twice the height
   * - partitions
     - eight in a row, pitch 79.056 um, channels 9.72 um, 2.16 um below the north edge
   * - south band and corridor
     - y 0 to 159.3 um, corridor y 99.3 to 159.3 um clear of SRAMs
   * - channel 0 SRAMs
     - WDB and ROB at MY, x 159.0 to 235.5 um; regfiles at MY, x 245.5 to 268.3 um
   * - channel 1 SRAMs
     - regfiles at R0, x 362.2 to 385.0 um; ROB at R0, x 395.0 to 428.2 um
   * - hub
     - x 270.3 to 360.2 um, above the fabric pins
   * - passthrough
     - 528 flops in a fence at x 312.3 to 318.2 um, level with their M6 pins on the west and east edges
   * - power grid
     - M1 and M2 rails, M5, M6 and M7 straps, M8 and M9 at 25 um, a M5 to M7 grid of its own on each SRAM, 104 bump sites a rail

Placement
---------

::

    WNS / TNS at SS         -522.3 ps / -2.32 us
    hold at FF, ideal       -12 ps (into a regfile)
    global route overflow   0 (17% used, M7 1.2%)
    south band utilization  16.6%
    SLVT share              17.9%
    cells                   112,719

The worst paths are 30 to 40 cells deep inside the top: the timeout scanner into the pool cap compare, the order unit's due vector into the release candidates, and the tag pool bypass into ``fab_rq0_data``. No path across the partition boundary is among the worst 30. These need pipelining in the RTL, which is the next step: the specification's target of about -50 ps at placement is not met at the top.

The partition's timing view written by ``write_timing_model`` gives the rxclk to txclk arc as a falling-edge arc with a negative delay, which puts each ``hN_txclk`` falling edge 500 ps early at the top (-414 ps on the transmit pins in a one-port check). The view has to be rewritten before the top's transmit checks mean anything.

Routability-driven placement did not settle (27 rounds at 35% overflowed tiles) and was turned off; congestion is judged by the global route after placement.

Placement after pipelining
--------------------------

Run top-place-3 placed the RTL of commit ee58430, after the tag, timeout, request and order-unit paths were shortened (run records gateway_frq tag, timeout and request paths, and gateway_frq order unit paths) and the credit inputs were delayed behind their reset synchronizers. It ran through ``make top-place`` end to end, from the partition's views written from its routed database with the forwarded clock's arc rewritten. From ``build/gateway_frq/place.rpt``::

    corner    setup_wns    setup_tns   hold_wns     hold_tns
    slow           -1.7         -1.9       -7.2      -2178.8
    fast          194.1          0.0      -10.7      -3710.4
    cells 77647, 11520 um2
    slvt 5282 of 77647 cells, 6.8%
    Total         21709002       3181036           14.65%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-1
     - top-place-3
   * - WNS / TNS at SS
     - -522.3 ps / -2.32 us
     - -1.7 ps / -1.9 ps
   * - cells placed
     - 112,719
     - 77,647
   * - SLVT share
     - 17.9%
     - 6.8%
   * - global route overflow
     - 0
     - 0

Most of the cells and SLVT swaps of top-place-1 were repair of the failing paths. Clocks are ideal at this stage and hold is repaired after the tree, so the hold figures only show where hold buffers will go.
