# Gateway-FRQ

Gateway-FRQ is the CXL fabric requester of a memory-pooling switch. It takes CXL.mem requests from eight x4 host link controllers, each on its own forwarded 1.0 GHz link clock, remaps their 16-bit host tags onto 512 fabric tags, sends the requests on two fabric channels and returns each stream's completions in request order. Stalled requests are timed out and reissued. It is built in ASAP7 at 1.0 GHz as one top level (`gateway_frq`, with all 11 SRAMs) and eight copies of one hardened port partition (`frq_port`).

<img src="runs/frq_port_final.png" alt="frq_port routed" height="320">

<img src="runs/gateway_frq_final2r.png" alt="gateway_frq routed" height="320">

The pictures are the routed `frq_port` (69.3 x 153.6 um, run port-eco-4), with its link pins on the north edge and its core pins on the south edge, and the third pass's routed `gateway_frq` (630.5 x 315.1 um, run top-final-2r, without ECO), with the eight partitions in a row along the north edge, the SRAMs and the hub in the south band and the fabric pins on the west and east edges.

## Status

Both levels are written at full size and pipelined for 1.0 GHz, and the RTL is frozen. The partition `frq_port` is routed, closed by its ECO stage and signed off: `signoff run` gave SIGNOFF PASS frq_port in both modes and every corner on its final layout (run port-signoff-2 on port-eco-4, commit b1469fb, recorded in `runs/signoff.csv`). The top `gateway_frq` is routed and has GDS, but it is not closed. Its third pass routed with 59 violations left, all in one spot of about 6 x 11 um at the top corner of a channel 1 regfile (top-route-5, 16 passes), and its final layout and GDS were made from that route without ECO (top-final-2r), since the ECO stage's detailed router stops with no access point on scan flops' scan-enable pins (DRT-1231) in every run on that route (top-eco-1 to top-eco-6). On that layout the sign-off command's checks were run group by group (top-signoff-2): equiv, rtl, structure, crossings, grid, power, ir, parasitics, corners, constrained, sdc and exceptions pass; LVS finds 8 shorts, all among signal nets at that corner (the first pass had 372, VDD to VSS among them); setup misses by 124.5 ps at SS (675 of 37,040 endpoints, the worst at the order unit's candidate clock gate) and hold by 44.9 ps at FF, on the registers' paths into partition inputs; 844 pins are over the slew limit at SS, the worst on `test_mode`, which the ECO stage buffers. The clock tree misses sign-off's clock checks only narrowly now (one port register 8 ps over the port skew limit, 10 clock pins over the slew limit at TT); flat timing misses by 591.3 ps at SS through one buffer over its capacitance limit, whose slow edge the partition views cannot show, since their input checks are scalars. The DRC deck finds 8 markers (4 rules), all at the same regfile corner, where the first pass had hundreds across a band; the routing check (top-signoff-2b) finds no open net and the same 59 violations at that corner, and placement, macros and levels pass. The summed IR drop now meets 3% on both rails (2.37% on VDD, 1.87% on VSS). The flat cclk tree is still late and spread (864.4 ps and 198.3 ps at SS against 590 ps and 100 ps), because the partition trunk's routed nets are detoured; the global route stage has been changed for it and for the regfile corner (trials at first global route brought the partition pins from 73 to 41.7 ps apart), but that stage has not yet run to its end with the changes: top-groute-9 and top-groute-10 stopped on an overflow of 1 on M2 in the incremental route after repair, which the stage now clears with a full route (runs/gateway_frq_flow.rst). The scan shift simulation passes through every chain at both levels. The stream queue depth is set, the bench, both protocol models and the four-state simulation pass, coverage runs in CI, and CI is green (its last full run was on commit c787035, in 30 minutes beside an ECO route and the global route stage; the later commits change the top's global route and ECO stages and the ECO's make rule, which CI does not run, README, runs/ and the pending list). Only the partition is signed off.

RTL freeze: the RTL is frozen at commit 8a9fcb5, whose last change fixed R3-9 of the design review. The die outline derived from it is 630.504 x 315.09 um (Gateway-FRQ specification, Die outline), and coverage runs in CI from this point on. A later RTL change needs a reason from a report, a review or a failing test.

The figures below come from the runs named in `runs/runs.rst`: those named port-route-1 and top-place-3 from commit ee58430's RTL, the others from the frozen RTL (8a9fcb5), with the flow scripts of commit 3f4d0a8 for the runs named *t, of commit e2555d0 for port-eco-4, port-signoff-2 and the top's first runs on the final views through global route, with the route stage of commit 982c22d for top-route-3 and the final stage of commit 03ff864 for top-final-1, on which the top's sign-off runs and the own measurements were made. The top's second pass (top-place-7, top-clock-4, top-groute-6) ran the synthesis and scripts of commit 89377a0 with the global route region of commit 7966d45. The third pass (top-clock-5, top-groute-7, top-route-4, top-route-5, top-final-2r) ran from top-place-7 with the clock stage of commit 9165c49, the global route stage of commit d375531, and the route and final stages of commit c5fea39; its sign-off checks (top-signoff-2) and own measurements ran on top-final-2r with the sign-off configuration of that commit, its files pointed at that layout. The global route stage of commit 5d6def7 and later (partition trunk, regfile corners) has not yet produced a layout, so `make top-final` from this commit starts a fourth pass at global route. The ECO runs top-eco-5 (an uncommitted version of the stage that restarted the router in the same session) and top-eco-6 (the split stage of commit a92ce88) ran on top-route-5, and the checks of top-signoff-2b on top-final-2r with the sign-off configuration of commit 66375f6 pointed at that layout; top-groute-9 and top-groute-10 ran the global route stages of commits 5d6def7 and a92ce88.

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Clock, top | 1.0 GHz, within about -50 ps at placement | -5.2 ps WNS at SS, ideal clocks (top-place-7); at global route -61.1 ps at SS on two endpoints (TNS -79.7 ps) and hold -24.2 ps at FF (top-groute-7); on the third pass's final layout, without ECO, sign-off gives setup -124.5 ps at SS (675 of 37,040 endpoints) and hold -44.9 ps at FF on the partition views, and flat timing -591.3 ps setup at SS and -56.3 ps hold at FF, through a buffer over its capacitance limit into partition 7 | top-place-7, top-groute-7, top-signoff-2 and own-flat on top-final-2r | closed at placement; open at global route and on the final layout |
| Clock, partition | 1.0 GHz | sign-off: setup +2.26 ps, hold +4.33 ps over both modes and every corner, 46,671 endpoints | port-signoff-2 | closed, SIGNOFF PASS |
| Cells as placed | about 208,000 | 292,547 synthesized (8 x 27,578 + 71,923); 419,844 on the final layouts (8 x 40,774 + 93,652) | synth-d4, own-levels on port-eco-4 and top-final-2r | open: twice the estimate, see runs/sizing.rst |
| `STREAM_QDEPTH` | 4 to 12, nearest 208,000 | 4 | synth-d4 | closed |
| Response beats per 1,000 cycles | at least 1,900 | 1,998 | bench test=workload | closed on the bench |
| Request beats per 1,000 cycles | at least 1,900 | 2,000 | bench test=workload | closed on the bench |
| Header latency | at most 7 cycles from the FIFO read | 6 cycles; 9 of the 11 allowed from the pins | bench test=latency | closed on the bench |
| Freed tag reused | next cycle | 5 cycles pin to pin | bench test=tags | closed on the bench |
| rxclk insertion and skew | 350 ps, 80 ps | 267.9 ps, 26.6 ps at SS; 152.2 ps, 14.3 ps at FF, flat in every copy | own-clocks-top on top-final-2r | closed |
| Capture and launch branches | each within 30 ps | 3.5 ps and 9.2 ps at SS, 3.9 ps and 7.4 ps at FF, flat in every copy | own-clocks-top on top-final-2r | closed |
| Receive data-minus-clock spread | 70 ps | 11.8 ps at SS, 6.4 ps at FF, flat in every copy | own-clocks-top on top-final-2r | closed on the third pass's final layout |
| Transmit skew | within 80 ps of the falling txclk edge at SS and FF | -57.7 to +37.8 ps at SS, -30.2 to +19.3 ps at FF, flat in every copy | own-clocks-top on top-final-2r | closed on the third pass's final layout |
| cclk insertion and skew, flat | 590 ps, 100 ps | latest sink 864.4 ps, spread 198.3 ps at SS; 632.2 ps and 226.6 ps at FF (the first final layout: 836.0 ps and 250.9 ps at SS) | own-clocks-top on top-final-2r | open: over both limits |
| SLVT share | at most 25% | 5.4% of the partition, 4.4% of the top, 5.2% in total (21,727 of 419,844 cells) | own-levels on port-eco-4 and top-final-2r | closed |
| Partition utilization | 58% at the floorplan | 57.5% placed, 73.2% of the core on the final layout (no fill or taps) | own-levels on port-eco-4 | open: hold and slew repair took it above the floorplan's figure |
| Channels | at most 10 um | 9.72 um (7 channels) | own-levels on top-final-2r | closed |
| Static IR | 3% per rail over both levels | 2.37% on VDD and 1.87% on VSS: partition 0.33% and 0.35%, top 2.04% and 1.51% on the third pass's grid (the first final layout had VSS at 3.24% at the top and VDD not analysed) | own-ir on port-signoff-2 and top-signoff-2 | closed |
| Bench on the RTL | every run passes | 12 passed, 0 failed | make sim | closed |
| Coverage | 90% of lines and branches | top 99.7% and 98.9%, partition 100% and 98.7% | `make check-coverage` on 8a9fcb5 | closed, in CI |
| Mutants | 26 of 30, 14 of 20 in control | top 28 and 19, partition 27 and 18 | `make check-mutants` on fc26452 | closed |

## Closed and open

Closed: the interface and specification, the design review with its later rounds, both protocol models (`make model`), the reference model's tests, the RTL of both levels at full size, the queue depth, the bench (12 of 12 runs, both throughput goals, coverage above 90% at both levels, mutants at both levels), the four-state simulation (`make fourstate`), the scan chains of both levels with their shift simulation (`make scan-shift-port`, `make scan-shift-top`), the partition signed off on its final layout, GDS and timing views (port-signoff-2), the top's placement within the timing target, the summed static IR drop (third pass), and the project's own measurement scripts (`make own-checks`, each seen to fail on a bad input with `make own-checks-bad`).

Open, with the reason where it is known:

- Size. The total is about 292,000 cells synthesized against about 208,000, and the top's own logic is over what the sign-off size check allows for its specified 32,000 (`signoff/pending`). Neither is padded nor cut.
- Top level. The third pass's route (top-route-5) left 59 violations in one spot at the top corner of channel 1's inner regfile column, where the regfiles' pins begin and the hub's wires turn past the macro; the global route stage now keeps a third of M2 to M6 free at that corner, which has not yet been routed. The ECO stage's router stops with no access point on scan flops' scan-enable pins (DRT-1231), also when run again on the routed database with nothing changed, so the router's pin access on a routed database, not the ECO's changes, is the cause; reusing the stored access points did not help. Started again with the named pins' nets unrouted, in the same session (top-eco-5) or in a new one from the same database (top-eco-6), it named further SE pins of SDFHx1 flops each time (six in four attempts), and its violations grew to 42,338 in the first pass of the fourth attempt, so the stage does not yet give a layout. Rerouting the whole top from the ECO's guides (`TOP_ECO_REROUTE_ALL=1`), which costs as much as the route stage, is the way left, and the stage now takes it when its one attempt on the routed database stops on DRT-1231: on top-route-5's ECO database (top-eco-7) it got through its first pass without a DRT-1231 stop (56,028 violations after it, 67 after its fifth pass), and it had not ended when this README was written. The ECO now also puts hold cells in front of the endpoints that repair leaves (45 cells on top-route-5, none left short on its estimated wires). The third pass's final layout is therefore without ECO (top-final-2r): setup -124.5 ps at SS, hold -44.9 ps at FF (sign-off) with the partition flops 91 ps after the registers at FF, and 844 pins over the slew limit at SS. The partition trunk's routed nets are detoured, which puts the partition pins 120 ps apart at SS and the flat cclk tree at 864.4 ps and 198.3 ps spread; the global route stage now ends the corridor's layer reservation below the trunk and gives the trunk double width and spacing (41.7 ps apart in a trial at first global route), and delays the trunk's root when the partitions come first. Those changes have not yet run through a whole global route stage: top-groute-8 was stopped for memory in hold repair, and top-groute-9 and top-groute-10 stopped on an overflow of 1 on M2 beside the trunk in the incremental route after repair; the stage now clears such an overflow with a full route, which in top-groute-11 left no overflow and balanced the registers and partition flops within 1.4 ps at SS before the second repair; that run had not ended when this README was written.
- Sign-off. The top's sign-off on the third pass ran as separate groups (top-signoff-2 on top-final-2r). Equiv, rtl, structure, crossings, grid, power, ir, parasitics, corners, constrained, sdc and exceptions pass; lvs (8 signal shorts at the regfile corner), drc (8 markers in 4 spacing rules at that corner, the deck on 410 of 2,048 windows), slack, electrical and clocks (one port register 8 ps over the port skew limit, 10 of 15,001 clock pins over the slew limit at TT, against 317 on the first final layout) fail, with their figures in `signoff/pending`. Routing, placement, macros, levels and size ran on the same layout as top-signoff-2b: placement, macros and levels pass, antenna does not apply (the kit has no antenna rules), routing finds no open among 99,903 nets and fails on the 59 violations at the regfile corner (15 shorts), and size counts 66,052 cells against the 48,000 allowed. Gatesim did not run on this layout. The partition's run passed with these notes: LVS traces metal and vias to the cells' pins (the kit has no LVS deck), equivalence rests on random cycles for 4 of 35,390 compare points, and the DRC deck ran on 36 of the partition's 112 windows.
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
