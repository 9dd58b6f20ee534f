# Gateway-FRQ

Gateway-FRQ is the CXL fabric requester of a memory-pooling switch. It takes CXL.mem requests from eight x4 host link controllers, each on its own forwarded 1.0 GHz link clock, remaps their 16-bit host tags onto 512 fabric tags, sends the requests on two fabric channels and returns each stream's completions in request order. Stalled requests are timed out and reissued. It is built in ASAP7 at 1.0 GHz as one top level (`gateway_frq`, with all 11 SRAMs) and eight copies of one hardened port partition (`frq_port`).

<img src="runs/frq_port_final.png" alt="frq_port routed" height="320">

<img src="runs/gateway_frq_final4.png" alt="gateway_frq final" height="320">

The pictures are the routed `frq_port` (69.3 x 153.6 um, run port-eco-4, which port-eco-5 repeats), with its link pins on the north edge and its core pins on the south edge, and the last finished layout of `gateway_frq`, the fourth pass after its ECO and final stage (630.5 x 315.1 um, run top-final-4), with the eight partitions in a row along the north edge, the SRAMs and the hub in the south band and the fabric pins in the middle third of the south edge. That layout is of the frozen RTL and carries none of the repairs below. Earlier layouts are in `runs/` (the fourth pass as routed in `gateway_frq_route14.png`, the ECO'd third pass in `gateway_frq_final3g.png`), and the sixth pass at its global route, with the channels beside the partitions free of cells, in `gateway_frq_groute16.png` (run top-groute-16).

## Status

Both levels are written at full size and pipelined for 1.0 GHz. The RTL was frozen at commit 8a9fcb5, and the die outline derived from it is 630.504 x 315.09 um (Gateway-FRQ specification, Die outline). After freeze the top's RTL was repaired; the partition's RTL is unchanged by the repairs.

- Commit eb437c6, with the arbiter's write bar on each channel's choices at commit 1a081bd: a write starved of request credits by reads of other ports (Gateway-FRQ design review, R4-1), a held tag freed twice (R4-2), and the response rate at queue depths 8 and 12 (R4-3); the review of these repairs is folded into them (R4-5 to R4-9).
- Commit 459e53e: a write reissue takes the WDB's reissue lock only once its channel holds five request credits (R4-11), and the AXI4-Lite slave takes an access only at an edge with its valids high (DR-8).

RTL. On the RTL of commit 459e53e, which the current commit keeps, `make sim` passes all 14 runs (run sim-axi-1), the sustained workload gives 1,937, 1,937 and 1,938 response beats per 1,000 cycles at depths 4, 8 and 12 (sim-depth-2), `make sim-reissue-lock` passes (sim-r411-3), and the four-state simulation passes (fourstate-7). Each fault's run fails on the RTL before its repair.

Scan. The shift simulation runs through every chain of the stitched netlists of both levels and of the final netlists, after the stages that buffer the scan ports and repair hold; `make signoff` runs it on the final netlists, with the four-state simulation (R4-4). It passes on the partition's final netlist (shift-port-final-2), and a copy of that netlist with one chain cut fails on that chain; the seventh pass's stitched top netlist shifts through all 19 chains (shift-top-7).

Partition `frq_port`: closed. `make port-all` builds it from committed files to GDS and views: 40,774 cells, +4.2 ps setup at SS and +8.7 ps hold at FF on the flow's extraction, no route violation (port-eco-5, repeated exactly by port-eco-6 at commit c841ba3). `signoff run` gives SIGNOFF PASS frq_port on it in both modes and every corner with the bench of commit 459e53e (port-signoff-6), and `make scan-shift-port-final` passes through every chain of its final netlist (shift-port-final-2).

Top `gateway_frq`: not closed, not signed off, and no finished layout of it holds the repairs. The last finished layout, top-final-4 (`make top-final` at commit 9aa7dc7), and its sign-off top-signoff-7 are of the frozen RTL (8a9fcb5) and carry all five faults above. On it equiv, structure, placement, rtl, gatesim, grid, crossings, power, ir, macros, levels, corners, parasitics, lvs, sdc, constrained and exceptions passed; size, routing, slack, electrical, clocks and drc failed, with their figures in `signoff/pending`.

The layout of the repaired RTL (the seventh pass: RTL of commit 459e53e, top flow scripts of commit 9455da7 with the route stage of commit 61e10d6, partition views of port-eco-6) stands at its global route: placement +0.2 ps setup at SS on estimates and -40.1 ps on its trial global route (top-place-15), clock stage -100.7 ps at SS on estimates (top-clock-10), global route stage -70.5 ps at SS, TNS -5,303.7 ps, hold +8.8 ps at FF and no overflow (top-groute-18, the figures of top-groute-17 to the last digit). Its worst paths are the clock gate enables of the order unit's park queue and candidate gates and the decodes behind channel 1's answer tag. Its TNS is beyond the route stage's bar, and `TOP_ROUTE_PAST_BAR=1` routes it for an ECO on extracted wires. No detailed route of it has ended: the machines that held top-route-16 and top-route-17 were replaced before their ends were read, and no database of either is left. So the repaired top has no detailed route, ECO, final layout, GDS, sign-off, flat timing, own measurement or final-netlist scan shift, and `make signoff` has not run at one commit on layouts of the repaired RTL. Its placement and global route are in `runs/gateway_frq_place15.png` and `runs/gateway_frq_groute18.png`.

Build time. From an empty build folder on 15 cores, `make -j2 port-all` took 3 h 2 min on 8 threads (port-eco-6). The top then takes about 2 h to the end of its global route stage (top-groute-18: 1 h 10 min for that stage on 8 threads), and its detailed route and the ECO's full reroute take more than 2 h each (top-eco-15: 2 h 21 min on 12 threads), before the sign-off runs. On the machine of the next rebuild the router ran at less than half that speed: the partition's route stage alone took 2 h 54 min, and that rebuild (port-eco-7, at commit aea6179) was stopped in its ECO stage with the figures of port-eco-5 up to there, before the partition's views, so the top was not rebuilt on it.

CI is green: a dry run of `.ci/run` on a clean clone of commit aea6179 with an empty HOME passed in 58 minutes beside the partition's rebuild (ci-dry-8).

Where the figures come from: each figure names its run; `runs/runs.rst` gives each run's stage and record, and its section 'Commits of the runs' the commit of each run's RTL and flow scripts. Runs that it does not name there are of the frozen RTL (8a9fcb5). Commits after c841ba3 change only documents, run records, pictures and the pending list.

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Clock, top | 1.0 GHz, within about -50 ps at placement | repaired RTL of commit 459e53e (seventh pass): +0.2 ps WNS at SS on placement estimates and -40.1 ps on the trial global route (top-place-15), -100.7 ps after the clock tree on estimates (top-clock-10), -70.5 ps (TNS -5,303.7 ps) on the global route's wires (top-groute-18); not routed in detail. Frozen RTL, last finished layout: sign-off -451.4 ps setup at SS and -13.8 ps hold at FF (top-signoff-7 on top-final-4), flat -478.4 ps setup at SS and -28.2 ps hold at FF (own-flat) | top-place-15, top-clock-10, top-groute-18; top-signoff-7, own-flat on top-final-4 | closed at placement; open after the clock tree and on every routed layout |
| Clock, partition | 1.0 GHz | sign-off: setup +2.26 ps, hold +4.33 ps over both modes and every corner, 46,671 endpoints (port-signoff-6 on port-eco-6, as port-signoff-2 on port-eco-4) | port-signoff-6 | closed, SIGNOFF PASS |
| Cells as placed | about 208,000 | 292,547 synthesized (8 x 27,578 + 71,923); 420,808 on the final layouts (8 x 40,774 + 94,616) | synth-d4, own-levels on port-eco-4 and top-final-4 | open: twice the estimate, see runs/sizing.rst |
| `STREAM_QDEPTH` | 4 to 12, nearest 208,000 | 4 | synth-d4 | closed |
| Response beats per 1,000 cycles | at least 1,900 | sustained (cycles 2,500 to 8,500) 1,937, 1,937 and 1,938 at depths 4, 8 and 12 on the RTL of commit 459e53e, against at most 1,937 that the read pacing allows on average; with each request's stream drawn at random, 1,398 at depth 4 on the RTL of commit eb437c6 (R3-1, below) | bench test=workload, sim-depth-2, sim-random-2 | closed on the bench for the specified workload; open for random streams at depth 4 |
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
| Bench on the RTL | every run passes | 14 passed, 0 failed (`make sim`: the twelve bench runs and the reissue-lock pair) on the RTL of commit 459e53e | sim-axi-1 | closed |
| Coverage | 90% of lines and branches | top 99.7% and 98.9%, partition 100% and 98.7% | sign-off coverage check in CI on commit 71efa30 (ci-dry-6) | closed, in CI |
| Mutants | 26 of 30, 14 of 20 in control | top 28 and 20, partition 27 and 18 | sign-off mutants check in CI on commit 71efa30 (ci-dry-6) | closed, in CI |

## Closed and open

Closed: the interface and specification, the design review with its later rounds and the reviews of the repairs after freeze, both protocol models (`make model`), the reference model's tests, the RTL of both levels at full size with its repairs (R4-1 to R4-3 and R4-5 to R4-9 at commit eb437c6, R4-11 and DR-8 at commit 459e53e), the queue depth, the bench (14 of 14 runs of `make sim`, both throughput goals at depths 4, 8 and 12, coverage above 90% and mutants at both levels), the four-state simulation (`make fourstate`), the scan chains of both levels with their shift simulation on the stitched netlists (`make scan-shift-port`, `make scan-shift-top`) and on the partition's final netlist (`make scan-shift-port-final`), the partition signed off on its final layout and GDS (port-signoff-6 on port-eco-6), the top's placement within the timing target on the repaired RTL (top-place-15), the LVS and the summed static IR drop of the frozen design's top layout (top-signoff-7 on top-final-4), and the project's own measurement scripts (`make own-checks`, each seen to fail on a bad input with `make own-checks-bad`).

Open, with the reason where it is known:

- Top level, layout of the repaired RTL. No layout of the top with the repairs is finished; the seventh pass stands at its global route stage, -70.5 ps setup at SS (TNS -5,303.7 ps, top-groute-18), beyond the route stage's bar, on the enables of the order unit's park queue and candidate clock gates, whose gates are clocked before their enable logic's registers, and on the decodes behind channel 1's answer tag into the stray counter, the tag counters, the scan row and the held and live flags. These are left to the ECO stage on extracted wires. The register tree's spread is 133.0 ps at SS on that global route (574.7 to 707.7 ps), over the flat limit of 100 ps. The figures of `signoff/pending` are of the frozen design's layout top-final-4.
- Sign-off. The top has not been signed off, and `make signoff` has not run at one commit on layouts of the repaired RTL; the top's final-netlist scan shift (`make scan-shift-top-final`) has never run. The partition's runs pass with these notes: equivalence rests on random cycles for 4 of 35,390 compare points, and the DRC deck runs on 36 of the partition's 112 windows. On the frozen design's top-final-4 the deck ran on 410 of the die's 2,048 windows, and LVS traces metal and vias to the cells' pins (the kit has no LVS deck).
- Size. The total is about 292,000 cells synthesized against about 208,000, and the top's own logic is over what the sign-off size check allows for its specified 32,000 (`signoff/pending`); the repairs add about 5,400 cells to the top (77,281 synthesized at commit eb437c6). Neither level is padded nor cut.
- Top level, route and ECO. On a routed database the detailed router finds no access point on scan flops' scan-enable pins (DRT-1231), also with nothing changed, so the ECO stage removes every wire and routes the whole top again, globally and in detail, and gives every clock net the route stage's guides back after its global route (top-eco-8 to top-eco-12 in `runs/gateway_frq_flow.rst`). On the frozen design's fourth pass it left 14 route violations (top-eco-15), and sign-off's DRC found 29 markers where the trunk's double-width rule breaks W.3; the trunk is now drawn at three times the minimum width and the nets to the partitions' cclk pins on the default rule, which has not been routed in detail.
- Top level, clock. The flat cclk tree was over 590 ps and 100 ps on every finished layout: 752.9 ps and 205.4 ps at SS on top-final-4, with the gated branches up to 48 ps after the ungated ones and the partitions' flops 45 ps after the registers' mean. Meeting 100 ps needs the gated branches balanced against the ungated ones in the clock stage.
- Top level, timing. On the frozen design's top-final-4 sign-off missed setup by 451.4 ps at SS, 205.9 ps at TT and 14.4 ps at FF, outputs by 51.7 ps at SS, and hold by 13.8 ps at FF and 2.7 ps at TT (top-signoff-7); flat timing missed setup by 478.4 ps at SS and hold by 28.2 ps at FF. Those worst paths end on partition inputs that the top's broadcast reaches with slow edges, which the partition views show since commit fc52af9. Of its flow's own worst paths after the ECO (-110.7 to -104.7 ps on the earlier views), those behind the synchronized core reset and behind the tag table's write flag into the tag managers' counters need RTL changes (a reset stage, and a register in each path), which the repairs do not make. Hold out of a partition is kinder on the views than flat by 14 to 41 ps, since the views' clock-to-output arcs are late arrivals, so flat timing is the measure for hold (own-flat-5).
- Hand-off. `make handoff` collects GDS, LEF, timing models, netlist, SPEF and SDC of both levels and checks the top's models against the top timed directly (within 1.7 ps on top-final-2r, run handoff-1); it has not been made on a layout of the repaired RTL, nor since the timing models took tables over the input transition (commit fc52af9).
- Review. R3-1 (a random choice of stream at depth 4 lets one full stream block its port) is open in `doc/design_review.rst`: with each request's stream drawn at random (`make sim-random-streams`) the response rate is 1,398 beats per 1,000 cycles at depth 4 (RTL of commit eb437c6, seed 1), and 1,935 and 1,941 at depths 8 and 12 (sim-random-2). The read pacing caps the response rate at 1,937 beats per 1,000 cycles in every workload, and neither it nor the release backlog rule was measured with fabric latencies outside 32 to 96 cycles. The reference model does not model request credits, so it has no case of R4-1 or R4-11.
- Mutant survivors that no short test reaches are listed with their reasons in `doc/verification.rst`.

## Test

    make ci

`make ci` is what `.ci/run` calls on every landing. It runs, in order: the sign-off command's `lock`, `design` and `bench` checks at both levels (`make check-rtl`), its coverage and mutant checks at both levels (`make check-coverage`, `make check-mutants`), the partition through synthesis, floorplan and global placement with its placement gate (`make check-place`: SDC objects that match nothing, unconstrained endpoints, illegal placement or loose supply pins fail it), the sign-off command's early check of constraints and taps at both levels (`make check-early`), the floorplan and scan targets on the placed partition (`make check-floorplan`), and the reissue-lock pair (`make sim-reissue-lock`).

Other targets: `make sim` (the twelve bench runs and the reissue-lock pair), `make sim-depth` (the queue-full case and the sustained workload at depths 4, 8 and 12), `make model` (the two protocol models, outside CI), `make model-test`, `make fourstate`, `make port-place`, `make port-scan`, `make scan-shift-port`, `make scan-shift-top`, `make sim-txedge-bad` (the transmit-edge assertion on a broken copy of the RTL, which must fail), `make sim-random-streams` (the workload with random streams, which measures R3-1, at the depth given by `SIM_RANDOM_DEPTH`), `make sim-reissue-lock` (a lone write reissue while the other channel withholds its credits, R4-11), `make port-all` (the partition to GDS and its views), `make top-place`, `make own-checks` (the project's own measurements of the targets that the sign-off command does not measure), `make handoff` (the hand-off views of both levels from their final databases, outside CI), and `make signoff` (every level from a clean checkout to GDS, the sign-off command at each level, the own checks, the scan shift through the final netlists of both levels (`make scan-shift-port-final`, `make scan-shift-top-final`) and the four-state simulation; it takes hours and runs outside CI).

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
