gateway_frq hand-off views
==========================

Run handoff-1 collected the hand-off set of both levels with ``make handoff TOP_DIR=build/gateway_frq HANDOFF_DIR=...`` on the third pass's final layout of the top (top-final-2r, without ECO) and the partition's final layout and views (port-eco-4), with the hand-off rules of commit 7e1bdfc. Each top model session read the final database, the final SPEF and the partition view of its corner, and peaked at about 5 GB on 2 threads. Each took about 2 minutes, and so did each direct session.

Forwarded clocks
----------------

With the functional constraints as they stand, the model related each ``hN_txclk`` pin to itself, because the generated clock is defined on that output (a rising-edge arc with a fall delay of -191 ps, and a falling-edge arc with a rise delay of 1.3e31 ps). The views SDC therefore deletes the ``hN_txclk`` generated clocks. The model then gives ``h0_txclk`` the fault that the partition's view had, with clock-to-output arcs from both ``h0_rxclk`` edges:

::

    related_pin : "h0_rxclk";  timing_type : rising_edge;   cell_rise 4.44 ... 239.13   cell_fall 332.28 ... 513.44
    related_pin : "h0_rxclk";  timing_type : falling_edge;  cell_rise 352.48 ... 587.17  cell_fall -191.32 ... -10.16

Each ``hN_txclk`` is rewritten as an inverting combinational arc from ``hN_rxclk``, measured at each load of the table. In a first slow run, before that commit, the rewritten falling edge was 16.4 ps later than the direct timing (350.7 against 334.3 ps), which is the 5% late derate of the functional constraints. ``write_timing_model`` sets derates aside while it writes the model, but they are back in force for the rewrite, which now removes them first.

Check figures
-------------

Direct timing and the model at each corner, in ps. Outputs are the latest arrival from the clock edge at the pin with 4 fF of load, and inputs are the setup and hold needed at the pin.

.. list-table::
   :header-rows: 1

   * - Arc
     - SS direct / model
     - TT direct / model
     - FF direct / model
   * - ``fab_rq0_valid`` from ``cclk``
     - 746.6 / 744.9
     - 557.6 / 556.0
     - 448.8 / 447.3
   * - ``fab_rs0_valid`` setup
     - -364.1 / -364.1
     - -294.8 / -294.8
     - -240.5 / -240.5
   * - ``fab_rs0_valid`` hold
     - 425.1 / 425.1
     - 336.8 / 336.8
     - 287.9 / 287.9
   * - ``axil_rvalid`` from ``aclk``
     - 656.4 / 656.2
     - 481.4 / 481.2
     - 377.9 / 377.8
   * - falling ``h0_txclk`` from rising ``h0_rxclk``
     - 334.3 / 334.0
     - 241.6 / 241.3
     - 189.5 / 189.3
   * - ``h0_tx_data[0]`` from ``h0_rxclk``
     - 308.7 / 308.6
     - 224.6 / 224.5
     - 176.4 / 176.3
   * - ``h0_rx_data[0]`` setup
     - -141.4 / -141.4
     - -109.1 / -109.1
     - -89.5 / -89.5
   * - ``h0_rx_data[0]`` hold
     - 172.3 / 172.3
     - 132.3 / 132.3
     - 110.8 / 110.8

The worst difference is 1.7 ps, on the fabric output. ``make handoff-check-bad`` gave the slow model a ``fab_rq0_valid`` rising delay 20 ps later, and the check failed on it as it must:

::

    fab_rq0_valid from cclk           746.6      764.9       18.3
    Error: view_check.tcl, 123 the model is up to 18.299999999999955 ps apart from the directly timed block

Not checked
-----------

Only port 0's transmit and receive pins are compared. The eight rewritten ``hN_txclk`` arcs have identical tables in each model. Shift mode has no model. The SRAM paths rest on the SRAMs' typical view at every corner and are estimates. The layout is not signed off (8 LVS shorts and 8 DRC markers at the channel 1 regfile corner, setup and hold misses), so the set is preliminary.
