# Gateway-FRQ

Gateway-FRQ is the CXL fabric requester of a memory-pooling switch. It takes CXL.mem requests from eight x4 host link controllers, each on its own forwarded 1.0 GHz link clock, remaps their 16-bit host tags onto 512 fabric tags, sends the requests on two fabric channels and returns each stream's completions in request order. Stalled requests are timed out and reissued. It is built in ASAP7 at 1.0 GHz as one top level (`gateway_frq`, with all 11 SRAMs) and eight copies of one hardened port partition (`frq_port`).

<img src="runs/frq_port_final.png" alt="frq_port routed" height="320">

<img src="runs/gateway_frq_final4.png" alt="gateway_frq final" height="320">

The pictures are the routed `frq_port` (69.3 x 153.6 um, run port-eco-4), with its link pins on the north edge and its core pins on the south edge, and the fourth pass of `gateway_frq` after its ECO and final stage (630.5 x 315.1 um, run top-final-4), with the eight partitions in a row along the north edge, the SRAMs and the hub in the south band and the fabric pins in the middle third of the south edge. Earlier layouts are in `runs/` (the fourth pass as routed in `gateway_frq_route14.png`, the ECO'd third pass in `gateway_frq_final3g.png`).

## Status

Both levels are written at full size and pipelined for 1.0 GHz. The RTL is frozen at commit 8a9fcb5, whose last change fixed R3-9 of the design review; the die outline derived from it is 630.504 x 315.09 um (Gateway-FRQ specification, Die outline). A later RTL change needs a reason from a report, a review or a failing test.

The partition `frq_port` is routed, closed by its ECO stage and signed off: `signoff run` gave SIGNOFF PASS frq_port in both modes and every corner on its final layout (run port-signoff-2 on port-eco-4, commit b1469fb, recorded in `runs/signoff.csv`).

The top `gateway_frq` is routed and has GDS from make (top-final-4, `make top-final` at commit 9aa7dc7), but it is not closed and not signed off; every failing sign-off item stands in `signoff/pending` with its figure and run. Sign-off ran on top-final-4 in both modes and every corner (run top-signoff-7, with the partition views of commit fc52af9): equiv, structure, placement, rtl, gatesim, grid, crossings, power, ir, macros, levels, corners, parasitics and lvs pass; size, routing, slack, electrical, clocks and drc are open. Routing has 14 violations: 12 RECTONLY on the clock trunk's upper nets, which keep the trunk's double-width rule, and 2 end-of-line keep-outs at the channel 1 regfile corner. The DRC deck (on 410 of 2,048 windows) finds 29 markers, all widths that are an even multiple of the layer's minimum (which the deck forbids on M4 to M7, and which the trunk's double-width rule draws) or bends, among them the places of the RECTONLY violations; LVS finds no short, for the first time on an ECO'd layout. Setup misses by 451.4 ps at SS (715 of 37,040 endpoints), 205.9 ps at TT and 14.4 ps at FF, outputs by 51.7 ps at SS, and hold by 13.8 ps at FF in both modes (11 endpoints, the worst into a regfile's write data) and 2.7 ps at TT; 4,078 pins are over the 320 ps slew limit at SS, 3,444 of them partition inputs.

The worst paths run from the top's response broadcast into the partitions: one buffer drives a response bit to four partitions, and the bit reaches u_port7 with a 1.66 ns edge, which the partition's input hold buffer turns into 600 ps. Until commit fc52af9 the partition views gave each input one setup and one hold value, taken at an ideal edge, and no transition limit, so neither the top's repairs nor its earlier sign-off runs saw the slew at the partition pins: on those views top-final-4 read -110.7 ps setup at SS, and only flat timing showed -478.4 ps. The views now give each input's setup and hold as a table over its transition and the cells' 320 ps limit at each input; on them the top reads -451.4 ps, within 27 ps of flat (runs/gateway_frq_flow.rst, port-views-5 and own-flat-5). Hold out of a partition is still 14 to 41 ps kinder on the views than flat, since their clock-to-output arcs are late arrivals. The top was placed, repaired and routed on the earlier views; its fifth pass was started from placement on the new views (`make top-groute` at commit fc52af9): the placement meets setup at SS with ideal clocks (+3.9 ps, top-place-8), the clock stage gives -62.5 ps setup at SS and +9.1 ps hold at FF on placement estimates (top-clock-6), and the global route stage, which still draws the trunk with the double-width rule, ended its first global route without overflow after 47 extra iterations (the fourth pass: 11) but read -3,339.2 ps setup at SS before repair, whose paths have not been read; its repairs were running when this commit was made. Trial global routes of the same database with other trunk rules (top-gr-f to top-gr-h) put the partition pins 45.8 ps apart with three times the minimum width, which the deck allows, against 49.6 ps with the double width and 70.0 ps with the default width.

The fourth pass itself: global route without overflow at -4.5 ps setup at SS (top-groute-13); the route (top-route-14) left 15 RECTONLY violations where the trunk's double-width wire ends on a partition's cclk pin; the ECO stage (top-eco-15) repaired 1,495 cells, routed the whole top again with the trunk's nets to the partition pins on the default rule (commit 9aa7dc7, after the global route had not converged with the double-spacing rule on them and had dropped it by itself, GRT-0273) and left the 14 violations above, with -110.7 ps setup at SS (the worst paths from the core reset synchronizer into the order unit, the tag managers' counters and the ROB address) and -13.8 ps hold at FF on the flow's extraction and the earlier views. The project's own measurements on top-final-4 put the flat cclk tree at 752.9 ps latest sink and 205.4 ps spread at SS and 504.5 ps and 166.4 ps at FF (own-clocks-top; every rxclk, receive and transmit figure within its limit in every port), 420,808 cells as placed in all, and SLVT at 4.3% of the top and 5.2% in total (own-levels). Flat timing on top-final-4 (own-flat) misses setup by 478.4 ps at SS and 32.6 ps at FF, and hold by 24.3 ps at SS and 28.2 ps at FF in func and 21.8 ps at FF in shift.

The summed IR drop meets 3% on both rails (2.37% on VDD and 1.84% on VSS on top-final-4: own-ir on port-signoff-2 and top-signoff-7). The scan shift simulation passes through every chain at both levels. The stream queue depth is set, the bench, both protocol models and the four-state simulation pass, coverage and mutants run in CI, and CI is green (a dry run of `.ci/run` on commit fc52af9 passed in 29 minutes beside the sign-off and flow runs; the later commits change only the README, `runs/`, `doc/` and `signoff/pending`, whose lock check passes).

Where the figures come from: each figure names its run, and `runs/runs.rst` gives each run's stage, commit and record. Runs named port-route-1 and top-place-3 used commit ee58430's RTL, all later runs the frozen RTL (8a9fcb5). The partition's final layout and sign-off (port-eco-4, port-signoff-2) used the flow scripts of commit e2555d0. The top's third pass (top-clock-5 to top-final-2r) used the clock stage of commit 9165c49, the global route stage of commit d375531 and the route and final stages of commit c5fea39, from the second pass's placement (top-place-7, commit 89377a0); its ECO runs used the ECO stages of commits bcdbd64 (top-eco-9, top-final-3f), da98f77 (top-eco-11, top-final-3g) and 1bdf45a (top-eco-12, top-final-3h) with the ECO route stage of commit 77c43fb and the final stage of commit 03ff864, and its sign-off runs the configuration of commit 8f7c409 with its files pointed at the layout named. The fourth pass used the global route stage of commit 9991fc7 (top-groute-13), the route stage of commit 5027cfc (top-route-14, through `make top-route` at commit 63c5522) and the ECO stages of commits 2f20945 (top-eco-13, top-eco-14) and 9aa7dc7 (top-eco-15, through `make top-final`), all on the partition views written from port-eco-4 with the scripts of commit e2555d0. The partition views of commit fc52af9 (port-views-5, the same partition layout) serve the sign-off of top-final-4 (top-signoff-7, configuration of commit fc52af9), own-flat-5 and the fifth pass (top-place-8 and top-clock-6, `make top-groute` at commit fc52af9).

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Clock, top | 1.0 GHz, within about -50 ps at placement | -5.2 ps WNS at SS, ideal clocks (top-place-7); fifth pass +3.9 ps (top-place-8, on the new partition views); fourth pass after its ECO, sign-off -451.4 ps setup at SS and -13.8 ps hold at FF (top-signoff-7 on top-final-4), flat -478.4 ps setup at SS and -28.2 ps hold at FF (own-flat) | top-place-7, top-place-8, top-signoff-7, own-flat on top-final-4 | closed at placement; open on the routed layouts |
| Clock, partition | 1.0 GHz | sign-off: setup +2.26 ps, hold +4.33 ps over both modes and every corner, 46,671 endpoints | port-signoff-2 | closed, SIGNOFF PASS |
| Cells as placed | about 208,000 | 292,547 synthesized (8 x 27,578 + 71,923); 420,808 on the final layouts (8 x 40,774 + 94,616) | synth-d4, own-levels on port-eco-4 and top-final-4 | open: twice the estimate, see runs/sizing.rst |
| `STREAM_QDEPTH` | 4 to 12, nearest 208,000 | 4 | synth-d4 | closed |
| Response beats per 1,000 cycles | at least 1,900 | 1,998 | bench test=workload | closed on the bench |
| Request beats per 1,000 cycles | at least 1,900 | 2,000 | bench test=workload | closed on the bench |
| Header latency | at most 7 cycles from the FIFO read | 6 cycles; 8 of the 11 allowed from the pins | bench test=latency | closed on the bench |
| Freed tag reused | next cycle | 5 cycles pin to pin | bench test=tags | closed on the bench |
| rxclk insertion and skew | 350 ps, 80 ps | 267.9 ps, 26.6 ps at SS; 152.2 ps, 14.3 ps at FF, flat in every copy | own-clocks-top on top-final-2r and top-final-3f | closed |
| Capture and launch branches | each within 30 ps | 3.5 ps and 9.2 ps at SS, 3.9 ps and 7.4 ps at FF, flat in every copy | own-clocks-top on top-final-2r and top-final-3f | closed |
| Receive data-minus-clock spread | 70 ps | 11.8 ps at SS, 6.4 ps at FF, flat in every copy | own-clocks-top on top-final-2r and top-final-3f | closed on the third pass's final layouts |
| Transmit skew | within 80 ps of the falling txclk edge at SS and FF | -57.7 to +37.8 ps at SS, -30.2 to +19.3 ps at FF, flat in every copy | own-clocks-top on top-final-2r and top-final-3f | closed on the third pass's final layouts |
| cclk insertion and skew, flat | 590 ps, 100 ps | fourth pass after its ECO: latest sink 752.9 ps, spread 205.4 ps at SS; 504.5 ps and 166.4 ps at FF (top-final-4); ECO'd third pass: 834.5 ps and 255.5 ps at SS (top-final-3h) | own-clocks-top on top-final-4 and top-final-3h | open: over both limits at SS, spread over at FF |
| SLVT share | at most 25% | 5.4% of the partition, 4.3% of the top, 5.2% in total (21,678 of 420,808 cells) | own-levels on port-eco-4 and top-final-4 | closed |
| Partition utilization | 58% at the floorplan | 57.5% placed, 73.2% of the core on the final layout (no fill or taps) | own-levels on port-eco-4 | open: hold and slew repair took it above the floorplan's figure |
| Channels | at most 10 um | 9.72 um (7 channels) | own-levels on top-final-4 | closed |
| Static IR | 3% per rail over both levels | 2.37% on VDD and 1.84% on VSS: partition 0.33% and 0.35%, top 2.04% and 1.49% on the fourth pass's final layout | own-ir on port-signoff-2 and top-signoff-7 | closed |
| Bench on the RTL | every run passes | 12 passed, 0 failed | make sim | closed |
| Coverage | 90% of lines and branches | top 99.7% and 98.9%, partition 100% and 98.7% | `make check-coverage` on 8a9fcb5 | closed, in CI |
| Mutants | 26 of 30, 14 of 20 in control | top 28 and 19, partition 27 and 18 | `make check-mutants` on fc26452 | closed |

## Closed and open

Closed: the interface and specification, the design review with its later rounds, both protocol models (`make model`), the reference model's tests, the RTL of both levels at full size, the queue depth, the bench (12 of 12 runs, both throughput goals, coverage above 90% at both levels, mutants at both levels), the four-state simulation (`make fourstate`), the scan chains of both levels with their shift simulation (`make scan-shift-port`, `make scan-shift-top`), the partition signed off on its final layout and GDS (port-signoff-2), the top's placement within the timing target (top-place-7, and top-place-8 on the new partition views), the top's LVS on its final layout (top-signoff-7), the summed static IR drop (fourth pass, top-final-4), and the project's own measurement scripts (`make own-checks`, each seen to fail on a bad input with `make own-checks-bad`).

Open, with the reason where it is known:

- Size. The total is about 292,000 cells synthesized against about 208,000, and the top's own logic is over what the sign-off size check allows for its specified 32,000 (`signoff/pending`). Neither is padded nor cut.
- Top level, route and ECO. On a routed database the detailed router finds no access point on scan flops' scan-enable pins (DRT-1231), also with nothing changed, so the ECO stage removes every wire and routes the whole top again, globally and in detail, and gives every clock net the route stage's guides back after its global route (commit ced2429; the earlier variants are recorded in `runs/gateway_frq_flow.rst`, top-eco-8 to top-eco-12). On the fourth pass the stage (top-eco-15) left 14 route violations, 12 of them RECTONLY where the trunk's double-width rule meets pins or vias on its upper nets. Sign-off's DRC shows that the rule itself breaks the deck, which forbids widths that are an even multiple of the minimum on M4 to M7 (top-signoff-7): the trunk needs a rule of an allowed width before the next route. The fifth pass's global route, running when this commit was made, still draws the trunk with that rule, so it serves to judge the new views at global route, and the next global route changes the rule. The worst setup paths after the fourth pass's ECO on the flow's report were behind the synchronized core reset, which reaches thousands of flops through the logic, behind the tag table's write flag into the tag managers' counters, and from the order unit's due vector into the ROB address (-110.7 to -104.7 ps); they need RTL changes (a reset stage, and a register in each of the other paths) with that report as their reason.
- Top level, clock. The flat cclk tree is over 590 ps and 100 ps on every layout: 700.6 ps and 184.4 ps at SS on the fourth pass as routed (flow report, top-route-14), with the gated branches up to 700.6 ps against the ungated ones' 647.0 ps; the partitions' flops come 45 ps after the registers' mean. Meeting 100 ps needs the gated branches balanced against the ungated ones in the clock stage.
- Top level, timing. Sign-off on top-final-4 (top-signoff-7) misses setup by 451.4 ps at SS, 205.9 ps at TT and 14.4 ps at FF, outputs by 51.7 ps at SS, and hold by 13.8 ps at FF and 2.7 ps at TT; flat timing misses setup by 478.4 ps at SS and hold by 28.2 ps at FF. The worst paths end on partition inputs that the top's broadcast reaches with slow edges, which the partition views did not show until commit fc52af9 (see Status). On the new views the top agrees with flat timing within 27 ps in setup at SS; hold out of a partition stays kinder on the views than flat by 14 to 41 ps, since the views' clock-to-output arcs are late arrivals, so flat timing remains the measure for hold (runs/gateway_frq_flow.rst, own-flat-5).
- Sign-off. The top's checks ran on the fourth pass's final layout in three groups (top-signoff-7 on top-final-4, every mode and corner): equiv, structure, placement, rtl, gatesim, grid, crossings, power, ir, macros, levels, corners, parasitics, lvs, sdc, constrained and exceptions pass; size, routing, slack, electrical, clocks and drc are open with their figures in `signoff/pending`. The DRC deck ran on 410 of the die's 2,048 windows, so markers outside them are not known. LVS traces metal and vias to the cells' pins (the kit has no LVS deck). The partition's run (port-signoff-2) passed with these notes: equivalence rests on random cycles for 4 of 35,390 compare points, and the DRC deck ran on 36 of the partition's 112 windows.
- Hand-off. `make handoff` collects GDS, LEF, timing models, netlist, SPEF and SDC of both levels and checks the top's models against the top timed directly (within 1.7 ps on top-final-2r, run handoff-1); the top's set is preliminary until the top closes, and it has not been made again since the timing models took tables over the input transition (commit fc52af9); a trial of the top's slow model with them on top-final-4 was written without error, and was not checked against the top timed directly.
- Review. R3-1 (a random choice of stream at depth 4 lets one full stream block its port) is open in `doc/design_review.rst`. The bench's workload with each request's stream drawn at random (`make sim-random-streams`, outside CI) gives 1,371 response and 1,907 request beats per 1,000 cycles at seed 1 against the goal of 1,900 (run sim-random-1), and 1,880 response beats with the queues at depth 8; the twelve runs of `make sim` meet the goal with the host model's own stream choice. R3-9 is fixed in the RTL (a `TIMEOUT` at or below `RSP_BOUND` acts as `RSP_BOUND`). R3-2 is covered by the pipeline model and by the bench (test=credits).
- Mutant survivors that no short test reaches are listed with their reasons in `doc/verification.rst`.

## Test

    make ci

`make ci` is what `.ci/run` calls on every landing. It runs, in order: the sign-off command's `lock`, `design` and `bench` checks at both levels (`make check-rtl`), its coverage and mutant checks at both levels (`make check-coverage`, `make check-mutants`), the partition through synthesis, floorplan and global placement with its placement gate (`make check-place`: SDC objects that match nothing, unconstrained endpoints, illegal placement or loose supply pins fail it), the sign-off command's early check of constraints and taps at both levels (`make check-early`), and the floorplan and scan targets on the placed partition (`make check-floorplan`).

Other targets: `make sim` (the twelve bench runs on the RTL), `make sim-depth` (the queue-full case at depths 4 and 12), `make model` (the two protocol models, outside CI), `make model-test`, `make fourstate`, `make port-place`, `make port-scan`, `make scan-shift-port`, `make scan-shift-top`, `make sim-txedge-bad` (the transmit-edge assertion on a broken copy of the RTL, which must fail), `make sim-random-streams` (the workload with random streams, which measures R3-1 and fails on the frozen RTL), `make port-all` (the partition to GDS and its views), `make top-place`, `make own-checks` (the project's own measurements of the targets that the sign-off command does not measure), `make handoff` (the hand-off views of both levels from their final databases, outside CI), and `make signoff` (every level from a clean checkout to GDS, the sign-off command at each level, the own checks, the scan shift through the final netlists of both levels (`make scan-shift-port-final`, `make scan-shift-top-final`) and the four-state simulation; it takes hours and runs outside CI).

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
