# Gateway-FRQ

Gateway-FRQ is the CXL fabric requester of a memory-pooling switch. It takes CXL.mem requests from eight x4 host link controllers, each on its own forwarded 1.0 GHz link clock, remaps their 16-bit host tags onto 512 fabric tags, sends the requests on two fabric channels and returns each stream's completions in request order. Stalled requests are timed out and reissued. It is built in ASAP7 at 1.0 GHz as one top level (`gateway_frq`, with all 11 SRAMs) and eight copies of one hardened port partition (`frq_port`).

<img src="runs/frq_port_final.png" alt="frq_port routed" height="320">

<img src="runs/gateway_frq_final3g.png" alt="gateway_frq routed" height="320">

The pictures are the routed `frq_port` (69.3 x 153.6 um, run port-eco-4), with its link pins on the north edge and its core pins on the south edge, and the ECO'd third pass of `gateway_frq` (630.5 x 315.1 um, run top-final-3g, whole and clean by the routing check), with the eight partitions in a row along the north edge, the SRAMs and the hub in the south band and the fabric pins on the west and east edges.

## Status

Both levels are written at full size and pipelined for 1.0 GHz, and the RTL is frozen. The partition `frq_port` is routed, closed by its ECO stage and signed off: `signoff run` gave SIGNOFF PASS frq_port in both modes and every corner on its final layout (run port-signoff-2 on port-eco-4, commit b1469fb, recorded in `runs/signoff.csv`). The top `gateway_frq` is routed and has GDS, but it is not closed, and only the partition is signed off.

The top's third pass now has a whole ECO'd layout. The ECO stage repairs the routed database (top-route-5) on placement estimates under its extraction, routes the whole top globally and then in detail again, since the detailed router cannot route changed nets on the routed database (it finds no access point on scan flops' scan-enable pins, DRT-1231), and extracts and reports. Its version of commit da98f77 (top-eco-11) routed only the nets that the repairs changed globally, around the routed wires of the others. Its layout, top-final-3g, is whole and clean by sign-off's routing check (no open net, no rule violation, no short), and equiv, structure, placement, rtl, gatesim, grid, crossings, power, ir, macros and levels pass on it (top-signoff-4). But the changed nets were detoured (net28808: 198 um of guides on top-route-5, 539 um after the ECO), and on the flow's extraction setup misses by 444.1 ps at SS and hold by 16.4 ps at FF. The stage now removes every wire and routes the whole top globally again (commit 1bdf45a). Its run top-eco-12 no longer detours them, but its global route also routed the clock nets afresh, which brought the partitions' clock pins about 130 ps earlier against the register tree that was balanced for the detoured trunk (on the flow's extraction setup -268.5 ps at SS into the partitions, hold -65.3 ps at SS and -42.6 ps at FF), and its detailed route left 37 violations at the channel 1 regfile corner (top-final-3h). The ECO stage now gives every clock net the route stage's guides back after its global route (commit ced2429). Sign-off timing and the DRC and LVS decks have not run on the ECO'd layouts; the last sign-off timing on a layout without open nets is that of top-final-2r, the third pass without ECO (-124.5 ps setup at SS, -44.9 ps hold at FF, top-signoff-2), which has 59 route violations at a regfile corner and 8 signal shorts in LVS. Top-final-2r came from `make top-final` (commit c5fea39); the ECO runs ran the committed ECO and final stage scripts by hand on top-route-5 in folders of their own, since `make top-final` from this commit starts the fourth pass at global route, whose route stage starts only when global route leaves setup within -100 ps.

The fourth pass is routed. Its global route stage without the regfile corner regions (top-groute-13) ended at -4.5 ps setup at SS and -6.9 ps hold at FF without overflow, and its route stage, run by `make top-route` at commit 63c5522 (top-route-14, 64 passes in 3 h 32 min on 12 threads), left 15 violations and, on the flow's extraction, -99.4 ps setup at SS and -44.7 ps hold at FF. All 15 violations are one kind: RECTONLY shapes on M5 where the partition trunk's double-width wire ends on five partitions' 24 nm cclk pins. The flat cclk tree comes about 100 ps earlier than on the third pass, 700.6 ps latest sink and 184.4 ps spread at SS in the flow's report on top-route-14 (third pass: 865.4 ps and 200.6 ps measured on top-final-3f), and is still over 590 ps and 100 ps. The ECO stage of commit 2f20945, which also gives the trunk's four nets to the partition pins a rule without double width on M5, was running from `make top-final` when this commit was made: its repairs ended at +0.08 ps setup at SS on placement estimates under the route's extraction and -10.3 ps hold at FF against a 10 ps margin (144 hold buffers and 7 hold cells, 1,495 cells new or changed), and its global route of the whole top was still removing overflow after 30 extra iterations (about 5 minutes each), where top-eco-12's had needed 12, so its detailed route cannot end within this session (runs/gateway_frq_flow.rst, top-eco-13). The fourth pass's ECO route, final layout, GDS, sign-off and own measurements have given no results yet. Flat timing missed by 1,247.8 ps at SS on top-final-3f, where open ECO nets drove partition inputs with slow edges that the partition views, whose input checks are scalars, cannot show. On top-final-3h flat timing misses setup by 607.2 ps at SS and hold by 202.7 ps at SS and 120.3 ps at FF, from the partitions' earlier clock (own-flat). The summed IR drop meets 3% on both rails (2.37% on VDD, 1.83% on VSS, top-final-3f). The scan shift simulation passes through every chain at both levels. The stream queue depth is set, the bench, both protocol models and the four-state simulation pass, coverage runs in CI, and CI is green (a dry run of `.ci/run` on commit 32f2436 passed in 33 minutes beside the ECO stage; the later commit changes only this file).

RTL freeze: the RTL is frozen at commit 8a9fcb5, whose last change fixed R3-9 of the design review. The die outline derived from it is 630.504 x 315.09 um (Gateway-FRQ specification, Die outline), and coverage runs in CI from this point on. A later RTL change needs a reason from a report, a review or a failing test.

The figures below come from the runs named in `runs/runs.rst`: those named port-route-1 and top-place-3 from commit ee58430's RTL, the others from the frozen RTL (8a9fcb5), with the flow scripts of commit 3f4d0a8 for the runs named *t, of commit e2555d0 for port-eco-4, port-signoff-2 and the top's first runs on the final views through global route, with the route stage of commit 982c22d for top-route-3 and the final stage of commit 03ff864 for top-final-1, on which the top's sign-off runs and the own measurements were made. The top's second pass (top-place-7, top-clock-4, top-groute-6) ran the synthesis and scripts of commit 89377a0 with the global route region of commit 7966d45. The third pass (top-clock-5, top-groute-7, top-route-4, top-route-5, top-final-2r) ran from top-place-7 with the clock stage of commit 9165c49, the global route stage of commit d375531, and the route and final stages of commit c5fea39; its sign-off checks (top-signoff-2) and own measurements ran on top-final-2r with the sign-off configuration of that commit, its files pointed at that layout. The global route stage of commit 5d6def7 and later (partition trunk) has not yet produced a routed layout, so `make top-final` from this commit starts a fourth pass at global route. The ECO runs top-eco-5 (an uncommitted version of the stage that restarted the router in the same session) and top-eco-6 (the split stage of commit a92ce88) ran on top-route-5, and the checks of top-signoff-2b on top-final-2r with the sign-off configuration of commit 66375f6 pointed at that layout; top-groute-9 and top-groute-10 ran the global route stages of commits 5d6def7 and a92ce88. The latest runs used the ECO stage of commit bcdbd64 (top-eco-9), the ECO route stage of commit 77c43fb and the final stage of commit 03ff864 (top-final-3f), the sign-off configuration of commit 8f7c409 pointed at that layout (top-signoff-3), the own measurements of commit be8e35c on it, and the global route stage of commit 6b87072 (top-groute-12). Top-eco-10 ran the ECO stage of commit 8043d93 with the legalizer fix of commit db56055 and gave no layout. Top-eco-11 ran the ECO stage of commit da98f77, with the ECO route stage of commit 77c43fb and the final stage of commit 03ff864 (top-final-3g), and top-signoff-4 checked that layout with the sign-off configuration of commit 8f7c409 pointed at it; top-eco-12 ran the ECO stage of commit 1bdf45a with the same route and final stages. The trials top-gr-a to top-gr-c and top-groute-13 ran the global route stage of commit 9991fc7, and top-route-14 the route stage of commit 5027cfc from top-groute-13, through `make top-route` at commit 63c5522.

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Clock, top | 1.0 GHz, within about -50 ps at placement | -5.2 ps WNS at SS, ideal clocks (top-place-7); on the third pass's final layouts, sign-off on the partition views: without ECO setup -124.5 ps at SS and hold -44.9 ps at FF (top-final-2r), with ECO -651.1 ps and -20.1 ps with 433 nets open (top-final-3f); flat on top-final-3f -1,247.8 ps setup at SS and -47.4 ps hold at FF; on the flow's extraction of the whole ECO'd layout top-final-3g -444.1 ps setup at SS and -16.4 ps hold at FF, top-final-3h -268.5 ps and -65.3 ps at SS with 37 route violations; fourth pass before ECO -99.4 ps setup at SS and -44.7 ps hold at FF on the flow's extraction (top-route-14) | top-place-7, top-signoff-2, top-signoff-3, own-flat on top-final-3f, eco reports of top-eco-11 and top-eco-12, route report of top-route-14 | closed at placement; open on the final layouts |
| Clock, partition | 1.0 GHz | sign-off: setup +2.26 ps, hold +4.33 ps over both modes and every corner, 46,671 endpoints | port-signoff-2 | closed, SIGNOFF PASS |
| Cells as placed | about 208,000 | 292,547 synthesized (8 x 27,578 + 71,923); 421,026 on the final layouts (8 x 40,774 + 94,834) | synth-d4, own-levels on port-eco-4 and top-final-3f | open: twice the estimate, see runs/sizing.rst |
| `STREAM_QDEPTH` | 4 to 12, nearest 208,000 | 4 | synth-d4 | closed |
| Response beats per 1,000 cycles | at least 1,900 | 1,998 | bench test=workload | closed on the bench |
| Request beats per 1,000 cycles | at least 1,900 | 2,000 | bench test=workload | closed on the bench |
| Header latency | at most 7 cycles from the FIFO read | 6 cycles; 9 of the 11 allowed from the pins | bench test=latency | closed on the bench |
| Freed tag reused | next cycle | 5 cycles pin to pin | bench test=tags | closed on the bench |
| rxclk insertion and skew | 350 ps, 80 ps | 267.9 ps, 26.6 ps at SS; 152.2 ps, 14.3 ps at FF, flat in every copy | own-clocks-top on top-final-2r and top-final-3f | closed |
| Capture and launch branches | each within 30 ps | 3.5 ps and 9.2 ps at SS, 3.9 ps and 7.4 ps at FF, flat in every copy | own-clocks-top on top-final-2r and top-final-3f | closed |
| Receive data-minus-clock spread | 70 ps | 11.8 ps at SS, 6.4 ps at FF, flat in every copy | own-clocks-top on top-final-2r and top-final-3f | closed on the third pass's final layouts |
| Transmit skew | within 80 ps of the falling txclk edge at SS and FF | -57.7 to +37.8 ps at SS, -30.2 to +19.3 ps at FF, flat in every copy | own-clocks-top on top-final-2r and top-final-3f | closed on the third pass's final layouts |
| cclk insertion and skew, flat | 590 ps, 100 ps | latest sink 865.4 ps, spread 200.6 ps at SS; 632.8 ps and 228.1 ps at FF (top-final-2r: 864.4 ps and 198.3 ps at SS); 661.1 ps and 144.9 ps at SS on the global route estimate of the trunk changes (top-groute-12), 705.9 ps and 145.3 ps without the corner regions (top-groute-13); 834.5 ps and 255.5 ps at SS on top-final-3h; 700.6 ps and 184.4 ps at SS in the flow's report on the fourth pass's route (top-route-14) | own-clocks-top on top-final-3f and top-final-3h, top-groute-12, top-groute-13, route report of top-route-14 | open: over both limits |
| SLVT share | at most 25% | 5.4% of the partition, 4.4% of the top, 5.2% in total (21,831 of 421,026 cells) | own-levels on port-eco-4 and top-final-3f | closed |
| Partition utilization | 58% at the floorplan | 57.5% placed, 73.2% of the core on the final layout (no fill or taps) | own-levels on port-eco-4 | open: hold and slew repair took it above the floorplan's figure |
| Channels | at most 10 um | 9.72 um (7 channels) | own-levels on top-final-3f | closed |
| Static IR | 3% per rail over both levels | 2.37% on VDD and 1.83% on VSS: partition 0.33% and 0.35%, top 2.04% and 1.47% on the ECO'd third pass | own-ir on port-signoff-2 and top-signoff-3 | closed |
| Bench on the RTL | every run passes | 12 passed, 0 failed | make sim | closed |
| Coverage | 90% of lines and branches | top 99.7% and 98.9%, partition 100% and 98.7% | `make check-coverage` on 8a9fcb5 | closed, in CI |
| Mutants | 26 of 30, 14 of 20 in control | top 28 and 19, partition 27 and 18 | `make check-mutants` on fc26452 | closed |

## Closed and open

Closed: the interface and specification, the design review with its later rounds, both protocol models (`make model`), the reference model's tests, the RTL of both levels at full size, the queue depth, the bench (12 of 12 runs, both throughput goals, coverage above 90% at both levels, mutants at both levels), the four-state simulation (`make fourstate`), the scan chains of both levels with their shift simulation (`make scan-shift-port`, `make scan-shift-top`), the partition signed off on its final layout, GDS and timing views (port-signoff-2), the top's placement within the timing target, the summed static IR drop (third pass), and the project's own measurement scripts (`make own-checks`, each seen to fail on a bad input with `make own-checks-bad`).

Open, with the reason where it is known:

- Size. The total is about 292,000 cells synthesized against about 208,000, and the top's own logic is over what the sign-off size check allows for its specified 32,000 (`signoff/pending`). Neither is padded nor cut.
- Top level, route and ECO. The third pass's route (top-route-5) left 59 violations at the top corner of channel 1's inner regfile column. The ECO stage cannot route on that database: the detailed router stops with no access point on scan flops' scan-enable pins (DRT-1231), also with nothing changed, so the stage routes the whole top again. Top-eco-8 estimated no parasitics for the nets that its repairs made (setup -1,132.0 ps through HB1xp67 repeaters); top-eco-9's incremental global route left 433 nets without a guide, which stayed open (top-final-3f); top-eco-10's loaded guides could not serve as estimates (RSZ-0074); top-eco-11 gave every net a guide and a whole layout that the routing check passes (top-final-3g), but detoured the changed nets around the routed wires (setup -444.1 ps at SS on the flow's extraction). The stage now routes the whole top globally again (top-eco-12): the changed nets are no longer detoured, but the clock nets' new routes moved the partitions' clock 130 ps earlier against the register tree (setup -268.5 ps at SS) and 37 route violations remain at the regfile corner (top-final-3h), so the stage now gives the clock nets the route stage's guides back after its global route (commit ced2429). On the fourth pass its run from `make top-final` had not finished when this commit was made.
- Top level, clock and fourth pass. The third pass's partition trunk is detoured, so its flat cclk tree is at 865.4 ps and 200.6 ps spread at SS (measured on top-final-3f). The fourth pass's trunk (wider rule, corridor region ending below it) and its global route without the regfile corner regions (top-groute-13) are routed (top-route-14): the flat tree at 700.6 ps and 184.4 ps at SS in the flow's report, still over 590 ps and 100 ps, with the gated branches up to 700.6 ps against the ungated ones' 647.0 ps. The route left 15 RECTONLY violations where the trunk's double-width M5 wire ends on a partition's cclk pin; the ECO stage gives those four nets a rule without the double width on M5 (commit 2f20945). The fourth pass still needs its ECO route, final layout, sign-off and own measurements.
- Top level, timing. On top-final-2r, without ECO, setup misses by 124.5 ps at SS and hold by 44.9 ps at FF (sign-off on the views) and by 591.3 ps and 56.3 ps flat. On top-final-3f the figures rest partly on open nets; top-final-3g has only the flow's own figures (-444.1 ps setup at SS, -16.4 ps hold at FF). Flat timing is the measure for paths into partition inputs with slow edges, which the views cannot show (runs/gateway_frq_flow.rst).
- Sign-off. The top's checks ran as separate groups on three final layouts (top-signoff-2 on top-final-2r, top-signoff-3 on top-final-3f, top-signoff-4 on top-final-3g), with the figures of the latest in `signoff/pending`. On top-final-3g the logic, layout, levels and gatesim checks ran, and timing and the decks did not; on top-final-3f the deck run was killed for memory; on top-final-2r LVS found 8 signal shorts and DRC 8 markers, both at the regfile corner, so no ECO'd layout has a DRC or LVS result yet. The partition's run passed with these notes: LVS traces metal and vias to the cells' pins (the kit has no LVS deck), equivalence rests on random cycles for 4 of 35,390 compare points, and the DRC deck ran on 36 of the partition's 112 windows.
- Hand-off. `make handoff` collects GDS, LEF, timing models, netlist, SPEF and SDC of both levels and checks the top's models against the top timed directly (within 1.7 ps on top-final-2r, run handoff-1); the top's set is preliminary until the top closes.
- Review. R3-1 (a random choice of stream at depth 4 lets one full stream block its port) is open in `doc/design_review.rst`. The bench's workload with each request's stream drawn at random (`make sim-random-streams`, outside CI) gives 1,371 response and 1,907 request beats per 1,000 cycles at seed 1 against the goal of 1,900 (run sim-random-1), and 1,880 response beats with the queues at depth 8; the twelve runs of `make sim` meet the goal with the host model's own stream choice. R3-9 is fixed in the RTL (a `TIMEOUT` at or below `RSP_BOUND` acts as `RSP_BOUND`). R3-2 is covered by the pipeline model and by the bench (test=credits).
- Mutant survivors that no short test reaches are listed with their reasons in `doc/verification.rst`.

## Test

    make ci

`make ci` is what `.ci/run` calls on every landing. It runs, in order: the sign-off command's `lock`, `design` and `bench` checks at both levels (`make check-rtl`), its coverage and mutant checks at both levels (`make check-coverage`, `make check-mutants`), the partition through synthesis, floorplan and global placement with its placement gate (`make check-place`: SDC objects that match nothing, unconstrained endpoints, illegal placement or loose supply pins fail it), the sign-off command's early check of constraints and taps at both levels (`make check-early`), and the floorplan and scan targets on the placed partition (`make check-floorplan`).

Other targets: `make sim` (the twelve bench runs on the RTL), `make sim-depth` (the queue-full case at depths 4 and 12), `make model` (the two protocol models, outside CI), `make model-test`, `make fourstate`, `make port-place`, `make port-scan`, `make scan-shift-port`, `make scan-shift-top`, `make sim-txedge-bad` (the transmit-edge assertion on a broken copy of the RTL, which must fail), `make sim-random-streams` (the workload with random streams, which measures R3-1 and fails on the frozen RTL), `make port-all` (the partition to GDS and its views), `make top-place`, `make own-checks` (the project's own measurements of the targets that the sign-off command does not measure), `make handoff` (the hand-off views of both levels from their final databases, outside CI), and `make signoff` (every level from a clean checkout to GDS, the sign-off command at each level and the own checks; it takes hours and runs outside CI).

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS counts as signed off. It also uses Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, rumur (Debian package, for `make model`) and the ASAP7 platform files of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, read in place.

## Layout of the repository

| Path | Content |
| --- | --- |
| `rtl/` | SystemVerilog, one module a file: `common/`, `port/` (`frq_port`), `top/` (`gateway_frq`), `macros/` (own simulation models of the two SRAM macros) |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model (Python) and protocol models (Murphi) |
| `constraints/` | SDC of both levels in `func` and `shift` |
| `flow/` | Tcl flow library and the stage scripts of each level |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface, design review, integration notes, verification plan |
| `runs/` | table of runs and records of the runs that decided something |
| `scripts/` | own checks: four-state simulation, scan shift simulation, placement gate, floorplan check |
