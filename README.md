# Gateway-FRQ

Gateway-FRQ is the CXL fabric requester of a memory-pooling switch. It takes CXL.mem requests from eight x4 host link controllers, each on its own forwarded 1.0 GHz link clock, remaps their 16-bit host tags onto 512 fabric tags, sends the requests on two fabric channels and returns each stream's completions in request order. Stalled requests are timed out and reissued. It is built in ASAP7 at 1.0 GHz as one top level (`gateway_frq`, with all 11 SRAMs) and eight copies of one hardened port partition (`frq_port`).

<img src="runs/frq_port_final.png" alt="frq_port routed" height="320">

<img src="runs/gateway_frq_final4.png" alt="gateway_frq final" height="320">

The pictures are the routed `frq_port` (69.3 x 153.6 um, run port-eco-4), with its link pins on the north edge and its core pins on the south edge, and the fourth pass of `gateway_frq` after its ECO and final stage (630.5 x 315.1 um, run top-final-4), with the eight partitions in a row along the north edge, the SRAMs and the hub in the south band and the fabric pins on the west and east edges. Earlier layouts are in `runs/` (the fourth pass as routed in `gateway_frq_route14.png`, the ECO'd third pass in `gateway_frq_final3g.png`).

## Status

Both levels are written at full size and pipelined for 1.0 GHz. The RTL is frozen at commit 8a9fcb5, whose last change fixed R3-9 of the design review; the die outline derived from it is 630.504 x 315.09 um (Gateway-FRQ specification, Die outline). A later RTL change needs a reason from a report, a review or a failing test.

The partition `frq_port` is routed, closed by its ECO stage and signed off: `signoff run` gave SIGNOFF PASS frq_port in both modes and every corner on its final layout (run port-signoff-2 on port-eco-4, commit b1469fb, recorded in `runs/signoff.csv`).

The top `gateway_frq` is routed and has GDS from make (top-final-4, `make top-final` at commit 9aa7dc7; before it top-final-2r at commit c5fea39), but it is not closed and not signed off; every failing sign-off item stands in `signoff/pending` with its figure and run. Its latest layout is the fourth pass: global route without overflow at -4.5 ps setup at SS (top-groute-13), then `make top-route` at commit 63c5522 (top-route-14, 64 passes, 15 violations, all RECTONLY on M5 where the partition trunk's double-width wire ends on a partition's cclk pin), with -99.4 ps setup at SS and -44.7 ps hold at FF on the flow's extraction and the flat cclk tree at 700.6 ps latest sink and 184.4 ps spread at SS (against 590 ps and 100 ps). Its ECO stage repairs setup to +0.08 ps at SS and hold to -10.3 ps at FF on placement estimates under the route's extraction (1,495 cells new or changed), then routes the whole top again. The global route of that stage did not converge while the trunk's last four nets, those to the partitions' cclk pins, kept a double-spacing rule: in top-eco-13, top-eco-14 and two trial routes the router was still removing overflow after 19 to 37 rounds and then dropped the rule by itself (GRT-0273). With those four nets on the default rule (commit 9aa7dc7, which also removes the cause of the 15 RECTONLY violations) the global route of top-eco-15 ended without overflow after 14 rounds. Its detailed route (16 passes, 2 h 21 min) left 14 violations: 12 RECTONLY on the trunk's upper nets, which keep the double-width rule, and 2 end-of-line keep-outs at the channel 1 regfile corner. On the flow's extraction setup is -110.7 ps at SS, the worst paths from the core reset synchronizer into the order unit, and hold -13.8 ps at FF (from -44.7 ps); the flat cclk tree stays at 702.2 ps and 187.1 ps at SS (runs/gateway_frq_flow.rst, top-eco-15). The final stage and GDS followed in the same `make top-final` (top-final-4: 94,616 cells in the top, setup -110.7 ps at SS and hold -13.8 ps at FF on the flow's extraction). The project's own measurements on top-final-4 put the flat cclk tree at 752.9 ps latest sink and 205.4 ps spread at SS and 504.5 ps and 166.4 ps at FF (own-clocks-top; every rxclk, receive and transmit figure within its limit in every port), 420,808 cells as placed in all, and SLVT at 4.3% of the top and 5.2% in total (own-levels). Flat timing on top-final-4 (own-flat) misses setup by 478.4 ps at SS and 32.6 ps at FF at u_port7's stream queue, where the partition views give -110.7 ps, and hold by 24.3 ps at SS and 28.2 ps at FF (func), 21.8 ps at FF in shift; the ECO'd third pass gave -607.2 ps setup and -202.7 ps hold (top-final-3h). Sign-off has not yet run on top-final-4: its routing and parasitics checks were running when this commit was made, and its timing, DRC and LVS have not been started.

The last sign-off results of the top come from the third pass (runs top-signoff-2 to top-signoff-5 on top-final-2r, top-final-3f, top-final-3g and top-final-3h): equiv, structure, placement, rtl, gatesim, grid, crossings, power, ir, macros, levels and corners pass; size, routing, slack, electrical, clocks, drc and lvs are open (`signoff/pending`). No ECO'd layout has had sign-off timing on a whole layout or the DRC and LVS decks. The summed IR drop meets 3% on both rails (2.37% on VDD, 1.83% on VSS, top-final-3f). The scan shift simulation passes through every chain at both levels. The stream queue depth is set, the bench, both protocol models and the four-state simulation pass, coverage and mutants run in CI, and CI is green (a dry run of `.ci/run` on commit 9aa7dc7 passed in 35 minutes beside the ECO stage; the later commits change only the README, `runs/` and `signoff/pending`, whose lock check passes).

Where the figures come from: each figure names its run, and `runs/runs.rst` gives each run's stage, commit and record. Runs named port-route-1 and top-place-3 used commit ee58430's RTL, all later runs the frozen RTL (8a9fcb5). The partition's final layout and sign-off (port-eco-4, port-signoff-2) used the flow scripts of commit e2555d0. The top's third pass (top-clock-5 to top-final-2r) used the clock stage of commit 9165c49, the global route stage of commit d375531 and the route and final stages of commit c5fea39, from the second pass's placement (top-place-7, commit 89377a0); its ECO runs used the ECO stages of commits bcdbd64 (top-eco-9, top-final-3f), da98f77 (top-eco-11, top-final-3g) and 1bdf45a (top-eco-12, top-final-3h) with the ECO route stage of commit 77c43fb and the final stage of commit 03ff864, and its sign-off runs the configuration of commit 8f7c409 with its files pointed at the layout named. The fourth pass used the global route stage of commit 9991fc7 (top-groute-13), the route stage of commit 5027cfc (top-route-14, through `make top-route` at commit 63c5522) and the ECO stages of commits 2f20945 (top-eco-13, top-eco-14) and 9aa7dc7 (top-eco-15, through `make top-final`).

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Clock, top | 1.0 GHz, within about -50 ps at placement | -5.2 ps WNS at SS, ideal clocks (top-place-7); fourth pass after its ECO -110.7 ps setup at SS and -13.8 ps hold at FF on the flow's extraction, with 14 route violations (top-final-4; as routed -99.4 ps and -44.7 ps, top-route-14); sign-off on the partition views of the last whole layout without ECO -124.5 ps setup at SS and -44.9 ps hold at FF (top-final-2r); flat on top-final-4 -478.4 ps setup at SS and -28.2 ps hold at FF | top-place-7, final report of top-final-4, top-signoff-2, own-flat on top-final-4 | closed at placement; open on the routed layouts |
| Clock, partition | 1.0 GHz | sign-off: setup +2.26 ps, hold +4.33 ps over both modes and every corner, 46,671 endpoints | port-signoff-2 | closed, SIGNOFF PASS |
| Cells as placed | about 208,000 | 292,547 synthesized (8 x 27,578 + 71,923); 420,808 on the final layouts (8 x 40,774 + 94,616) | synth-d4, own-levels on port-eco-4 and top-final-4 | open: twice the estimate, see runs/sizing.rst |
| `STREAM_QDEPTH` | 4 to 12, nearest 208,000 | 4 | synth-d4 | closed |
| Response beats per 1,000 cycles | at least 1,900 | 1,998 | bench test=workload | closed on the bench |
| Request beats per 1,000 cycles | at least 1,900 | 2,000 | bench test=workload | closed on the bench |
| Header latency | at most 7 cycles from the FIFO read | 6 cycles; 9 of the 11 allowed from the pins | bench test=latency | closed on the bench |
| Freed tag reused | next cycle | 5 cycles pin to pin | bench test=tags | closed on the bench |
| rxclk insertion and skew | 350 ps, 80 ps | 267.9 ps, 26.6 ps at SS; 152.2 ps, 14.3 ps at FF, flat in every copy | own-clocks-top on top-final-2r and top-final-3f | closed |
| Capture and launch branches | each within 30 ps | 3.5 ps and 9.2 ps at SS, 3.9 ps and 7.4 ps at FF, flat in every copy | own-clocks-top on top-final-2r and top-final-3f | closed |
| Receive data-minus-clock spread | 70 ps | 11.8 ps at SS, 6.4 ps at FF, flat in every copy | own-clocks-top on top-final-2r and top-final-3f | closed on the third pass's final layouts |
| Transmit skew | within 80 ps of the falling txclk edge at SS and FF | -57.7 to +37.8 ps at SS, -30.2 to +19.3 ps at FF, flat in every copy | own-clocks-top on top-final-2r and top-final-3f | closed on the third pass's final layouts |
| cclk insertion and skew, flat | 590 ps, 100 ps | fourth pass after its ECO: latest sink 752.9 ps, spread 205.4 ps at SS; 504.5 ps and 166.4 ps at FF (top-final-4); ECO'd third pass: 834.5 ps and 255.5 ps at SS (top-final-3h) | own-clocks-top on top-final-4 and top-final-3h | open: over both limits at SS, spread over at FF |
| SLVT share | at most 25% | 5.4% of the partition, 4.3% of the top, 5.2% in total (21,678 of 420,808 cells) | own-levels on port-eco-4 and top-final-4 | closed |
| Partition utilization | 58% at the floorplan | 57.5% placed, 73.2% of the core on the final layout (no fill or taps) | own-levels on port-eco-4 | open: hold and slew repair took it above the floorplan's figure |
| Channels | at most 10 um | 9.72 um (7 channels) | own-levels on top-final-4 | closed |
| Static IR | 3% per rail over both levels | 2.37% on VDD and 1.83% on VSS: partition 0.33% and 0.35%, top 2.04% and 1.47% on the ECO'd third pass | own-ir on port-signoff-2 and top-signoff-3 | closed |
| Bench on the RTL | every run passes | 12 passed, 0 failed | make sim | closed |
| Coverage | 90% of lines and branches | top 99.7% and 98.9%, partition 100% and 98.7% | `make check-coverage` on 8a9fcb5 | closed, in CI |
| Mutants | 26 of 30, 14 of 20 in control | top 28 and 19, partition 27 and 18 | `make check-mutants` on fc26452 | closed |

## Closed and open

Closed: the interface and specification, the design review with its later rounds, both protocol models (`make model`), the reference model's tests, the RTL of both levels at full size, the queue depth, the bench (12 of 12 runs, both throughput goals, coverage above 90% at both levels, mutants at both levels), the four-state simulation (`make fourstate`), the scan chains of both levels with their shift simulation (`make scan-shift-port`, `make scan-shift-top`), the partition signed off on its final layout, GDS and timing views (port-signoff-2), the top's placement within the timing target, the summed static IR drop (third pass), and the project's own measurement scripts (`make own-checks`, each seen to fail on a bad input with `make own-checks-bad`).

Open, with the reason where it is known:

- Size. The total is about 292,000 cells synthesized against about 208,000, and the top's own logic is over what the sign-off size check allows for its specified 32,000 (`signoff/pending`). Neither is padded nor cut.
- Top level, route and ECO. The third pass's route (top-route-5) left 59 violations at the top corner of channel 1's inner regfile column. On a routed database the detailed router finds no access point on scan flops' scan-enable pins (DRT-1231), also with nothing changed, so the ECO stage removes every wire and routes the whole top again, globally and in detail, and gives every clock net the route stage's guides back after its global route (commit ced2429), since clock nets routed afresh moved the partitions' clock 130 ps earlier against the register tree (top-eco-12, top-final-3h). The earlier ECO variants and what each left are recorded in `runs/gateway_frq_flow.rst` (top-eco-8 to top-eco-12). On the fourth pass the stage (top-eco-15) left 14 route violations, 12 of them RECTONLY where the trunk's double-width rule meets pins or vias on its upper nets, and -110.7 ps setup at SS, the worst paths behind the synchronized core reset, which reaches thousands of flops through the logic; both need a change before the next route (the trunk's rule, and a reset stage in the RTL with this report as its reason).
- Top level, clock. The flat cclk tree is over 590 ps and 100 ps on every layout: 700.6 ps and 184.4 ps at SS on the fourth pass as routed (flow report, top-route-14), with the gated branches up to 700.6 ps against the ungated ones' 647.0 ps; the partitions' flops come 45 ps after the registers' mean. Meeting 100 ps needs the gated branches balanced against the ungated ones in the clock stage.
- Top level, timing. The last sign-off timing on a whole layout is that of top-final-2r, the third pass without ECO: setup -124.5 ps at SS and hold -44.9 ps at FF on the partition views, -591.3 ps and -56.3 ps flat. The ECO'd layouts have only the flow's and the flat figures (latest, top-final-4: -110.7 ps setup at SS and -13.8 ps hold at FF on the flow's extraction, -478.4 ps setup at SS and -28.2 ps hold at FF flat). Flat timing is the measure for paths into partition inputs with slow edges, which the views cannot show (runs/gateway_frq_flow.rst).
- Sign-off. The fourth pass's final layout (top-final-4) has not yet had sign-off: its routing and parasitics checks were running when this commit was made. The top's checks ran as separate groups on three final layouts of the third pass (top-signoff-2 on top-final-2r, top-signoff-3 on top-final-3f, top-signoff-4 on top-final-3g), with the figures of the latest in `signoff/pending`. On top-final-3g the logic, layout, levels and gatesim checks ran, and timing and the decks did not; on top-final-3f the deck run was killed for memory; on top-final-2r LVS found 8 signal shorts and DRC 8 markers, both at the regfile corner, so no ECO'd layout has a DRC or LVS result yet. The partition's run passed with these notes: LVS traces metal and vias to the cells' pins (the kit has no LVS deck), equivalence rests on random cycles for 4 of 35,390 compare points, and the DRC deck ran on 36 of the partition's 112 windows.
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
