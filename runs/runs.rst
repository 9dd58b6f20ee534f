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
