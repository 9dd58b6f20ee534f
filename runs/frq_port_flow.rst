frq_port from placement to GDS
==============================

The partition was taken at ``STREAM_QDEPTH`` 4 through synthesis, floorplan, placement, scan stitching, clock tree, global and detailed routing, fill and GDS, with the project's flow (``make port-place``, ``port-scan``, ``port-cts``, ``port-route``, ``port-final``). Figures are from the reports under ``build/frq_port/reports``.

Placement (run port-place-1)
----------------------------

The outline came from the synthesized cell area at 58% utilization: a die of 69.336 x 153.63 um and a core of 68.256 x 152.55 um, close to the plan's 68 x 152 um. The north edge carries the 275 link pins on M5, the south edge 744 core pins (423 on M3, 321 on M5). Placement gave 27,228 cells and 1,697 taps at 57.7% utilization, with SLVT on 6.7% of the cells.

::

    max_delay/setup group txclk
    tx_data[127] (output)                  40.00  121.79  -81.79 (VIOLATED)
    max_delay/setup group cclk
    wd_data[111] (output)                 370.00  281.75   88.25 (MET)

The only negative setup slack was on the transmit outputs, whose forwarded clock had no tree yet. A global placement density of 0.63 instead of 0.68 filled the corners by the south pins and raised the cclk slack from 63 to 88 ps.

The placement gate found two faults in this run's database, both fixed in the flow: cells added by repair and tie splitting had no supply connection (3,446 loose supply pins, now joined by ``global_connect`` before the database is written), and the forwarded clock's own output port was listed as unconstrained, which the gate now recognizes as a clock port.

Clock tree (run port-cts-1)
---------------------------

The cclk tree serves 9,289 sinks and the rxclk tree 2,436, with the capture row and the launch row as balanced branches and the forwarding cell at the launch row's mean arrival.

::

    corner   group   sinks   mean_ps    min_ps    max_ps  skew_ps
    slow     cclk       9289     318.7     287.1     349.1     62.0
    slow     rxclk      2436     239.7     222.6     249.7     27.1
    slow     capture     132     226.7     225.4     227.7      2.3
    slow     launch      133     226.1     222.9     228.3      5.3
    slow     forward       1     228.4                               +2.3 from the launch mean

Before repair the tree left 211.5 ps of hold violation at SS, mostly on the direct QN to SI hops of the scan chains and on the crossing paths. Repair at SS and FF together brought setup to +6.7 ps and hold to -9.5 ps, at the cost of about 10,900 cells: cell area rose from 6,008.5 to 7,396 um2, and utilization from 58% to 71%.

The rxclk insertion (240 ps at SS) is below the specification's 350 ps, and cclk (319 ps) is below the partition's share of 590 ps. The top has to balance its own tree to these insertions.

Routing and GDS (run port-route-1)
----------------------------------

Global routing had no overflow (40.8% of the M2 to M6 resources used). Detailed routing ended with no violation and no antenna violation, on 296 mm of wire.

::

    corner    setup_wns    setup_tns   hold_wns     hold_tns
    slow           12.6          0.0       14.2          0.0
    fast          153.1          0.0       -5.5         -5.9

The routed partition meets setup at both corners and misses hold at FF by 5.5 ps on one path. These are the flow's own figures. The sign-off command has not yet judged this layout, and its timing, layout and deck checks are open.

Not yet met or not measured
---------------------------

* The transmit window: after the tree, the transmit bits changed 69 ps apart at SS, but 78 ps outside the window that the constraints give against the forwarded clock (``clock_link_slow.txt``). The forwarded clock's path through the forwarding cell and the launch row's paths to the pins are not yet matched.
* The receive data-minus-clock spread was 7.7 ps at SS after the tree, well inside 70 ps, without delay chains. It has not been measured on the routed layout.
* The utilization after repair (71%) is far above the 58% of the floorplan. Most of the added cells are hold buffers.

Second pass on the frozen RTL (runs port-cts-2, port-route-2, port-eco-2)
-------------------------------------------------------------------------

The partition was built again from synthesis on the RTL of commit 8a9fcb5 (the partition's RTL is unchanged since ee58430), with 8 threads (``make port-all`` stage by stage). The clock stage swaps a clock gate that misses its gating check after repair to the LVT, then SLVT, gate of the same footprint (commit 4fbbbe7). Both gates of the response filter, whose enables come from the core pins, took LVT. Setup at the tree went from -13.6 to +1.2 ps at SS, and at global route from -15.9 to -0.1 ps.

::

    stage          corner    setup_wns    setup_tns   hold_wns     hold_tns
    clock          slow            1.2          0.0        4.4          0.0
    clock          fast          168.6          0.0       -1.3        -11.0
    global route   slow           -0.1         -0.1       11.0          0.0
    route          slow          -23.1        -40.0       11.2          0.0
    route          fast          106.9          0.0        2.2          0.0

Detailed routing went from 13,679 violations to 0 in about 65 minutes on 8 threads, with no antenna violation. Utilization is 73.4% with taps (40,516 cells and 1,694 taps, 7,578.8 um2), against 58% at the floorplan. The routed clock trees:

::

    corner   group   sinks   mean_ps    min_ps    max_ps  skew_ps
    slow     cclk       9273     324.8     294.1     352.8     58.8
    slow     rxclk      2438     237.7     225.1     247.2     22.1
    slow     capture     132     226.6     225.1     228.5      3.5
    slow     launch      133     228.2     226.4     234.4      8.0
    slow     forward       1     264.9                               +36.6 from the launch mean

The only setup misses after routing are write-data outputs behind ``u_admit.u_wd.rd_select_q[0]``, which drives 62 loads through one buffer (-23.1 ps on ``wd_data[123]``, 3 endpoints below zero). The ECO stage (run port-eco-2) splits such a net into groups along x from half the slew limit when it lies on a failing path, repairs slew, setup and hold, and reroutes 513 nets around 258 new or changed cells.

The ECO did not finish. Its detailed route stopped three times on a scan-enable pin without an access point (DRT-1231), on ``u_slots.g_stream[0].g_slot[0].tag_q[1]_reg``, ``u_split.hq_space_q[0]_reg`` and ``u_tx_fifo.wr_data[80]_reg``. The retry destroys the wires of every net of that cell, and one of them is the scan-enable net, which reaches every cclk register, so each retry rerouted most of the partition. The third retry ran all 64 optimization passes and stopped at 2,074 violations, and the stage then failed on writing the DRC report (ODB-0269), whose path reached the router inside braces, unsubstituted. The retry must leave the high-fanout nets alone, or move the cell by a site instead, and the report path must be substituted, before the stage is run again. The partition therefore has no final database, GDS, sign-off views or sign-off run on the frozen RTL yet.

ECO rerun and first sign-off run (runs port-eco-3, port-signoff-1)
------------------------------------------------------------------

The ECO was run again with every wire routed again on the existing guides (commit 634db11), since the incremental route had stopped on DRT-1231. It routed with 0 violations, and the final database, GDS and the three timing views were made from it.

::

    stage   corner    setup_wns    setup_tns   hold_wns     hold_tns
    eco     slow            2.7          0.0       19.6          0.0
    eco     fast          161.1          0.0        8.6          0.0
    final   slow            4.2          0.0       20.5          0.0
    final   fast          160.2          0.0        8.7          0.0

The whole ``signoff run`` on this layout (both modes, every corner) gave SIGNOFF FAIL. Placement, grid, routing, DRC, LVS, corners, clocks, electrical, sdc, constrained and exceptions passed. The ECO had named a buffer and its net alike (``far_slew11900``), so the final netlist does not read in yosys, and gatesim, equiv, rtl, structure, crossings, power and IR could not run. The same clash left two nets without parasitics. Output setup missed by 2.69 ps at SS on ``tx_data[79]`` (2 of 326 endpoints), the transmit bits sitting late in their window. The ECO script now names buffers and nets apart and chooses the delay cell ahead of the forwarding gate for the window's centre. It has not been run again. Every failing item is in ``signoff/pending``.

ECO with names apart and the forwarding delay rechosen, and sign-off (runs port-eco-4, port-signoff-2)
------------------------------------------------------------------------------------------------------

The ECO was run again with the script of commit e2555d0 on port-route-2, 8 threads, about 72 minutes: buffers and nets named apart, the delay cell ahead of the forwarding gate chosen for a mean transmit offset of -14 ps at SS (``BUFx3_ASAP7_75t_R``, -12.6 ps on the routed wires, in place of ``BUFx2_ASAP7_75t_L`` at -8.0 ps; the trials are in ``build/frq_port/reports/eco_forward_delay.txt``), 254 hold buffers, 259 cells new or changed, and every wire routed again on the guides, from 13,654 violations after the first pass to 0 after the eighth. The LEF written from it is the same file as that of port-eco-3 (equal SHA-256), so the top's floorplan stands.

::

    stage   corner    setup_wns    setup_tns   hold_wns     hold_tns
    eco     slow            2.7          0.0       19.6          0.0
    eco     fast          161.1          0.0        8.6          0.0
    final   slow            4.2          0.0       20.5          0.0
    final   fast          160.2          0.0        8.7          0.0

    final: 40,774 cells and 1,694 taps, 7,605.2 um2, 73.6% of the core with taps;
           LVT 44.0%, RVT 50.6%, SLVT 5.4% of the cells (3.0% of the area)

    corner   group   sinks   mean_ps    min_ps    max_ps  skew_ps
    slow     cclk       9273     325.4     294.3     353.9     59.5
    slow     rxclk      2438     237.5     224.7     247.1     22.4
    slow     capture     132     226.2     224.7     227.7      3.0
    slow     launch      133     227.4     225.5     233.8      8.3
    fast     cclk       9273     182.2     163.6     202.7     39.1
    fast     rxclk      2438     134.2     128.9     141.2     12.3

    link windows, one corner a session (make port-link)
    slow: transmit setup slack 2.3 ps, hold 4.3 ps; bits -28.6 to +7.5 ps of txclk (max paths)
          receive spread 7.6 ps, setup slack 409.8 ps, hold 63.3 ps
    fast: transmit setup slack 20.8 ps, hold 31.8 ps; receive spread 5.6 ps

``signoff run signoff/frq_port.toml --record`` on this layout, both modes and every corner, first failed only on the pending rows of the failures that it no longer found, and after those rows were removed gave SIGNOFF PASS frq_port (26 checks passed; port-signoff-2): setup slack +2.26 ps, hold +4.33 ps, 46,671 timed endpoints, 5.08 mW. Its notes that bear on the result: LVS traced metal and vias to the cells' pins, since the kit has no LVS deck; equivalence rests on 20,000 random cycles for 4 of 35,390 compare points; IR is static, fed at the partition's 29 M6 pin shapes of each rail; the DRC deck ran on 36 of the die's 112 windows, and 18,076 markers in 13 rules that stock blocks also break are not judged. The figures are in ``runs/signoff.csv``. The transmit window is met with 2.3 ps at SS, and the bits spread over 36 ps of the 140 ps that it allows.

Rebuild on a replaced machine (port-eco-5)
------------------------------------------

The machine that held the builds was replaced, and ``make port-all`` rebuilt the partition from committed files, with the partition's inputs of commit bc8c404 (RTL, constraints and flow scripts, which the later repairs of the top leave unchanged) and 8 threads. Synthesis to the views took about 3 h 30 min beside other work, most of it in the route (about 65 min) and the ECO stage's detailed routes. The figures are those of port-eco-4::

    cells 40,774 placed, taps aside; 1,694 taps; cell area 7,605.2 um2
    corner    setup_wns    setup_tns   hold_wns     hold_tns
    slow            4.2          0.0       20.5          0.0
    fast          160.2          0.0        8.7          0.0
    transmit setup slack 2.3 ps, hold slack 4.3 ps against the constraints' window
    receive setup slack 409.8 ps, hold slack 63.3 ps
    [INFO DRT-0199]   Number of violations = 0.

``make port-picture`` wrote a layout picture equal byte for byte to the committed one of port-eco-4. ``make scan-shift-port-final`` passes on this final netlist (two chains, 11,711 registers), and the same netlist with its first scan input tied low fails the cut chain.

Sign-off on the rebuilt partition (runs port-signoff-3 and port-signoff-4)
--------------------------------------------------------------------------

``signoff run`` on port-eco-5 at commit eb437c6 (port-signoff-3) passed every check but record. The partition's bench is the top's, and the repaired top's bench moved its figures away from those recorded for port-signoff-2::

    FAIL  record       20 of 26 items passed, 0 s
            fail bench_rsp_beats_per_kcycle: 1941, recorded as 1998 (within 40)
            fail power_mw: 4.9811, recorded as 5.0841 (within 0.102)

The bench and power figures were recorded again (``--only bench,power --record``, commit 3f1d98d), and the whole run repeated (port-signoff-4)::

    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS frq_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Setup slack is +2.3 ps and hold slack +4.3 ps over both modes and every corner, as in port-signoff-2. Equivalence rests on random cycles for 4 of 35,390 compare points, and the DRC deck ran on 36 of the partition's 112 windows.

Second rebuild and sign-off (runs port-eco-6 and port-signoff-6)
----------------------------------------------------------------

The machine was replaced again, and ``make -j2 port-all`` with 8 threads rebuilt the partition at commit c841ba3 in 3 h 2 min (port-eco-6). Its figures, cell count and area are those of port-eco-5 above, and ``make port-picture`` wrote the committed picture again byte for byte. ``signoff run signoff/frq_port.toml`` on it gave SIGNOFF PASS frq_port with every recorded figure within its band (port-signoff-6)::

    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS frq_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

``make scan-shift-port-final`` passes on its final netlist (2 chains, 11,711 registers; shift-port-final-2).

Third rebuild (run port-eco-7)
------------------------------

The machine was replaced again, and ``make -j2 port-all`` with 8 threads was started from the committed files of commit aea6179 (the partition inputs of commit bc8c404). Its route stage repeated port-route-2: 13,679 violations after its first pass and 0 at its end, and on its extraction setup -23.1 ps (TNS -40.0 ps) and hold +11.2 ps at SS, hold +2.2 ps at FF, with the routed clock table above to the last digit. It took 2 h 54 min, the first hour beside a CI dry run (ci-dry-8); port-route-2 took about 65 minutes. The ECO stage's reroute had 13,654 violations after its first pass (31 minutes, alone on the machine) and 2,336 after its second (43 minutes), against about 72 minutes for the whole ECO stage of port-eco-4, so this machine ran the router at less than half the earlier speed. The ECO was stopped with the session before its end: this rebuild left no final database, views, sign-off or scan shift, and port-eco-6 with port-signoff-6 stays the partition's signed-off layout.
