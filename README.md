# Gateway-FRQ

Gateway-FRQ is the CXL fabric requester of a memory-pooling switch. It takes CXL.mem requests from eight x4 host link controllers, each on its own forwarded 1.0 GHz link clock, remaps their 16-bit host tags onto 512 fabric tags, sends the requests on two fabric channels and returns each stream's completions in request order. Stalled requests are timed out and reissued. It is built in ASAP7 at 1.0 GHz as one top level (`gateway_frq`, with all 11 SRAMs) and eight copies of one hardened port partition (`frq_port`).

<img src="runs/frq_port_final.png" alt="frq_port routed" height="320">

<img src="runs/gateway_frq_final3f.png" alt="gateway_frq routed" height="320">

The pictures are the routed `frq_port` (69.3 x 153.6 um, run port-eco-4), with its link pins on the north edge and its core pins on the south edge, and the ECO'd third pass of `gateway_frq` (630.5 x 315.1 um, run top-final-3f, 433 nets open), with the eight partitions in a row along the north edge, the SRAMs and the hub in the south band and the fabric pins on the west and east edges.

## Status

Both levels are written at full size and pipelined for 1.0 GHz, and the RTL is frozen. The partition `frq_port` is routed, closed by its ECO stage and signed off: `signoff run` gave SIGNOFF PASS frq_port in both modes and every corner on its final layout (run port-signoff-2 on port-eco-4, commit b1469fb, recorded in `runs/signoff.csv`). The top `gateway_frq` is routed and has GDS, but it is not closed, and only the partition is signed off.

The top's third pass has two final layouts, and neither is whole. The one without ECO (top-final-2r) has 59 route violations in one spot of about 6 x 11 um at the top corner of a channel 1 regfile, which give 8 signal shorts in LVS, and sign-off timing of -124.5 ps setup at SS and -44.9 ps hold at FF (top-signoff-2). The ECO'd one (top-final-3f) was routed again in full from the ECO's guides, because the detailed router stops on the routed database with no access point on scan flops' scan-enable pins (DRT-1231). The router reported no violation, and sign-off's routing check finds no rule violation or short, but 433 nets that the ECO made had no global route guide and were left open. Its sign-off timing (setup -651.1 ps at SS, hold -20.1 ps at FF, 528 pins over the slew limit at SS, top-signoff-3) rests partly on those nets. The ECO stage now fails on a net without a guide. Its next change, to let the resizer route every net that it changes from the route stage's guides, stopped in repair_design, since those guides do not join every pin (RSZ-0074, top-eco-10), so the stage gives no layout yet. On top-final-3f, equiv, rtl, structure, crossings, grid, placement, power, ir, macros, levels, corners, sdc, constrained and exceptions pass; size, routing, parasitics, slack, electrical and clocks (one port register 8.8 ps over the port skew limit, 10 clock pins over the slew limit at TT) fail; the DRC and LVS run was killed for memory and has no result, and gatesim was not run on this layout.

The flat cclk tree is late and spread (865.4 ps and 200.6 ps at SS on top-final-3f, against 590 ps and 100 ps), because the partition trunk's routed nets are detoured. The global route stage's trunk changes ran to their end in top-groute-12 (661.1 ps and 144.9 ps at SS on its estimate), but left setup at -227.7 ps at the passthrough outputs, under the route stage's gate of -100 ps, so a fourth pass has not been routed. Flat timing misses by 1,247.8 ps at SS on top-final-3f, where the ECO's nets drive partition inputs with slow edges that the partition views, whose input checks are scalars, cannot show. The summed IR drop meets 3% on both rails (2.37% on VDD, 1.83% on VSS). The scan shift simulation passes through every chain at both levels. The stream queue depth is set, the bench, both protocol models and the four-state simulation pass, coverage runs in CI, and CI is green (its last full run was on commit 27d7b2b, in 27 minutes beside the ECO stage; the later commits change the ECO stage, which CI does not run, README and runs/).

RTL freeze: the RTL is frozen at commit 8a9fcb5, whose last change fixed R3-9 of the design review. The die outline derived from it is 630.504 x 315.09 um (Gateway-FRQ specification, Die outline), and coverage runs in CI from this point on. A later RTL change needs a reason from a report, a review or a failing test.

The figures below come from the runs named in `runs/runs.rst`: those named port-route-1 and top-place-3 from commit ee58430's RTL, the others from the frozen RTL (8a9fcb5), with the flow scripts of commit 3f4d0a8 for the runs named *t, of commit e2555d0 for port-eco-4, port-signoff-2 and the top's first runs on the final views through global route, with the route stage of commit 982c22d for top-route-3 and the final stage of commit 03ff864 for top-final-1, on which the top's sign-off runs and the own measurements were made. The top's second pass (top-place-7, top-clock-4, top-groute-6) ran the synthesis and scripts of commit 89377a0 with the global route region of commit 7966d45. The third pass (top-clock-5, top-groute-7, top-route-4, top-route-5, top-final-2r) ran from top-place-7 with the clock stage of commit 9165c49, the global route stage of commit d375531, and the route and final stages of commit c5fea39; its sign-off checks (top-signoff-2) and own measurements ran on top-final-2r with the sign-off configuration of that commit, its files pointed at that layout. The global route stage of commit 5d6def7 and later (partition trunk, regfile corners) has not yet produced a layout, so `make top-final` from this commit starts a fourth pass at global route. The ECO runs top-eco-5 (an uncommitted version of the stage that restarted the router in the same session) and top-eco-6 (the split stage of commit a92ce88) ran on top-route-5, and the checks of top-signoff-2b on top-final-2r with the sign-off configuration of commit 66375f6 pointed at that layout; top-groute-9 and top-groute-10 ran the global route stages of commits 5d6def7 and a92ce88. The latest runs used the ECO stage of commit bcdbd64 (top-eco-9), the ECO route stage of commit 77c43fb and the final stage of commit 03ff864 (top-final-3f), the sign-off configuration of commit 8f7c409 pointed at that layout (top-signoff-3), the own measurements of commit be8e35c on it, and the global route stage of commit 6b87072 (top-groute-12). The ECO stage of commit 8043d93 and later has not yet produced a layout (top-eco-10 ran it with the legalizer fix of the commit that records it).

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Clock, top | 1.0 GHz, within about -50 ps at placement | -5.2 ps WNS at SS, ideal clocks (top-place-7); on the third pass's final layouts, sign-off on the partition views: without ECO setup -124.5 ps at SS and hold -44.9 ps at FF (top-final-2r), with ECO -651.1 ps and -20.1 ps with 433 nets open (top-final-3f); flat on top-final-3f -1,247.8 ps setup at SS and -47.4 ps hold at FF | top-place-7, top-signoff-2, top-signoff-3 and own-flat on top-final-3f | closed at placement; open on the final layouts |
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
| cclk insertion and skew, flat | 590 ps, 100 ps | latest sink 865.4 ps, spread 200.6 ps at SS; 632.8 ps and 228.1 ps at FF (top-final-2r: 864.4 ps and 198.3 ps at SS); 661.1 ps and 144.9 ps at SS on the global route estimate of the trunk changes | own-clocks-top on top-final-3f, top-groute-12 | open: over both limits |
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
- Top level, route. The third pass's route (top-route-5) left 59 violations at the top corner of channel 1's inner regfile column. The ECO stage cannot route on that database: the detailed router stops with no access point on scan flops' scan-enable pins (DRT-1231), also with nothing changed, so the stage reroutes the whole top from the ECO's guides, which ended with no violation in top-eco-8 and top-eco-9. Top-eco-8 estimated no parasitics for the nets that its repairs made, so repair_design drove long wires with HB1xp67 delay cells (setup -1,132.0 ps). Top-eco-9 estimated them from placement and started the incremental global route after the repairs, and 433 of its nets got no guide and were left open (top-final-3f). The stage now fails on any net without a guide. Loading the route stage's guides as global routes, so that the resizer routes what it changes, stopped in repair_design (RSZ-0074: the guides do not join every pin, top-eco-10), so the stage gives no layout yet; a full global route after the repairs is the next attempt.
- Top level, clock and fourth pass. The partition trunk's routed nets are detoured, so the flat cclk tree is at 865.4 ps and 200.6 ps spread at SS. The global route stage's trunk changes (top-groute-12) bring it to 661.1 ps and 144.9 ps on the estimate, still over 590 ps and 100 ps, and leave setup at -227.7 ps at the passthrough outputs (`pt_out[318]`, `pt_out[496]`) and -112.9 ps at `fab_rq1_data[171]`, which stops the route stage at its gate of -100 ps; their cause has not been read.
- Top level, timing. On top-final-2r, without ECO, setup misses by 124.5 ps at SS and hold by 44.9 ps at FF (sign-off on the views) and by 591.3 ps and 56.3 ps flat. On top-final-3f the figures rest partly on open nets. Flat timing is the measure for paths into partition inputs with slow edges, which the views cannot show (runs/gateway_frq_flow.rst).
- Sign-off. The top's checks ran as separate groups on both final layouts (top-signoff-2 on top-final-2r, top-signoff-3 on top-final-3f), with the figures of the latest in `signoff/pending`. On top-final-3f the deck run (DRC and LVS) was killed for memory beside the other groups, and gatesim was not run; on top-final-2r LVS found 8 signal shorts and DRC 8 markers, both at the regfile corner. The partition's run passed with these notes: LVS traces metal and vias to the cells' pins (the kit has no LVS deck), equivalence rests on random cycles for 4 of 35,390 compare points, and the DRC deck ran on 36 of the partition's 112 windows.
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
