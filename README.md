# Gateway-FRQ

Gateway-FRQ is the CXL fabric requester of a memory-pooling switch. It takes CXL.mem requests from eight x4 host link controllers, each on its own forwarded 1.0 GHz link clock, remaps their 16-bit host tags onto 512 fabric tags, sends the requests on two fabric channels and returns each stream's completions in request order. Stalled requests are timed out and reissued. It is built in ASAP7 at 1.0 GHz as one top level (`gateway_frq`, with all 11 SRAMs) and eight copies of one hardened port partition (`frq_port`).

<img src="runs/frq_port_final.png" alt="frq_port routed" height="320">

The picture is the routed `frq_port` (69.3 x 153.6 um), with its link pins on the north edge and its core pins on the south edge.

## Status

Both levels are written at full size and pipelined for 1.0 GHz, and the RTL is frozen. The partition `frq_port` is routed, closed by its ECO stage and signed off: `signoff run` gave SIGNOFF PASS frq_port in both modes and every corner on its final layout (run port-signoff-2 on port-eco-4, commit b1469fb, recorded in `runs/signoff.csv`). The top `gateway_frq` has been placed, stitched, clock-tree synthesized and globally routed on the partition's final views (run top-groute-4: no overflow, setup -37.3 ps at SS, hold -1.6 ps at FF), and its scan shift simulation passes through all 19 chains. Its detailed route is the open step: the first pass over the whole top left 72,923 violations and fell by a fifth in the second (top-route-2, stopped). The top has no final database, GDS or `signoff run` yet, and flat timing has not run. The stream queue depth is set, the bench, both protocol models and the four-state simulation pass, coverage runs in CI, and CI is green. Only the partition is signed off.

RTL freeze: the RTL is frozen at commit 8a9fcb5, whose last change fixed R3-9 of the design review. The die outline derived from it is 630.504 x 315.09 um (Gateway-FRQ specification, Die outline), and coverage runs in CI from this point on. A later RTL change needs a reason from a report, a review or a failing test.

The figures below come from the runs named in `runs/runs.rst`: those named port-route-1 and top-place-3 from commit ee58430's RTL, the others from the frozen RTL (8a9fcb5), with the flow scripts of commit 3f4d0a8 for the runs named *t and of commit 298ba25 for port-eco-4, port-signoff-2 and the top's runs on the final views.

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Clock, top | 1.0 GHz, within about -50 ps at placement | -29.7 ps WNS at SS, ideal clocks (top-place-5); -37.3 ps WNS, -134.8 ps TNS at SS and hold -1.6 ps at FF after the tree and global route on the partition's final views (top-groute-4) | top-place-5, top-groute-4 | closed at placement; detailed route, GDS and sign-off open |
| Clock, partition | 1.0 GHz | sign-off: setup +2.26 ps, hold +4.33 ps over both modes and every corner, 46,671 endpoints | port-signoff-2 | closed, SIGNOFF PASS |
| Cells as placed | about 208,000 | 292,547 synthesized (8 x 27,578 + 71,923); 8 x 40,774 in the final partition and 92,013 at the top's global route, 418,205 in all | synth-d4, port-eco-4, top-groute-4 | open: twice the estimate, see runs/sizing.rst |
| `STREAM_QDEPTH` | 4 to 12, nearest 208,000 | 4 | synth-d4 | closed |
| Response beats per 1,000 cycles | at least 1,900 | 1,998 | bench test=workload | closed on the bench |
| Request beats per 1,000 cycles | at least 1,900 | 2,000 | bench test=workload | closed on the bench |
| Header latency | at most 7 cycles from the FIFO read | 6 cycles; 9 of the 11 allowed from the pins | bench test=latency | closed on the bench |
| Freed tag reused | next cycle | 5 cycles pin to pin | bench test=tags | closed on the bench |
| rxclk insertion and skew | 350 ps, 80 ps | 266.9 ps, 26.6 ps at SS; 151.8 ps, 14.3 ps at FF | own-clocks-port on port-eco-4 | closed at the partition |
| Capture and launch branches | each within 30 ps | 3.5 ps and 9.2 ps at SS, 3.9 ps and 7.4 ps at FF | own-clocks-port on port-eco-4 | closed at the partition |
| Receive data-minus-clock spread | 70 ps | 11.7 ps at SS, 6.3 ps at FF | own-clocks-port on port-eco-4 | closed at the partition; flat figure open |
| Transmit skew | within 80 ps of the falling txclk edge at SS and FF | -57.7 to +37.7 ps at SS, -30.2 to +19.2 ps at FF | own-clocks-port on port-eco-4 | closed at the partition; flat figure open |
| cclk insertion and skew, flat | 590 ps, 100 ps | at the top's global route, partitions counted at their pins plus their views' insertion: mean 635.3 ps, latest 724.0 ps, spread 148.9 ps at SS | top-groute-4 | open: over both limits; flat measurement needs the routed top |
| SLVT share | at most 25% | 5.4% of `frq_port`'s cells (port-eco-4), 5.2% of the top's cells at global route (top-groute-4) | final report, top-groute-4 | open: total on final layouts not measured |
| Partition utilization | 58% at the floorplan | 57.9% placed, 73.6% with taps on the final layout | check-floorplan, port-eco-4 | open: hold and slew repair took it above the floorplan's figure |
| Channels | at most 10 um | 9.72 um | own-levels | closed |
| Static IR | 3% per rail over both levels | not run |  | open |
| Bench on the RTL | every run passes | 12 passed, 0 failed | make sim | closed |
| Coverage | 90% of lines and branches | top 99.7% and 98.9%, partition 100% and 98.7% | `make check-coverage` on 8a9fcb5 | closed, in CI |
| Mutants | 26 of 30, 14 of 20 in control | top 28 and 19, partition 27 and 18 | `make check-mutants` on fc26452 | closed |

## Closed and open

Closed: the interface and specification, the design review with its later rounds, both protocol models (`make model`), the reference model's tests, the RTL of both levels at full size, the queue depth, the bench (12 of 12 runs, both throughput goals, coverage above 90% at both levels, mutants at both levels), the four-state simulation (`make fourstate`), the scan chains of both levels with their shift simulation (`make scan-shift-port`, `make scan-shift-top`), the partition signed off on its final layout, GDS and timing views (port-signoff-2), the top's placement within the timing target, and the project's own measurement scripts (`make own-checks`, each seen to fail on a bad input with `make own-checks-bad`).

Open, with the reason where it is known:

- Size. The total is about 292,000 cells synthesized against about 208,000, and the top's own logic is over what the sign-off size check allows for its specified 32,000 (`signoff/pending`). Neither is padded nor cut.
- Top level. Detailed routing, final database and GDS of `gateway_frq`, flat timing across the hierarchy (the scripts exist and need the routed top), the flat cclk tree (over both limits at global route) and the top's IR drop. The router's first pass over the whole top left 72,923 violations (top-route-2), which is why the route stage can cap its passes and the final stage can skip the ECO for a first pass.
- Sign-off. The top has had no `signoff run`. The partition's run passed with these notes: LVS traces metal and vias to the cells' pins (the kit has no LVS deck), equivalence rests on random cycles for 4 of 35,390 compare points, and the DRC deck ran on 36 of the partition's 112 windows.
- Review. R3-1 (a random choice of stream at depth 4 lets one full stream block its port, 1,409 response beats per 1,000 cycles in the review's cycle model) is open in `doc/design_review.rst`. R3-9 is fixed in the RTL (a `TIMEOUT` at or below `RSP_BOUND` acts as `RSP_BOUND`). R3-2 is covered by the pipeline model and by the bench (test=credits).
- Mutant survivors that no short test reaches are listed with their reasons in `doc/verification.rst`.

## Test

    make ci

`make ci` is what `.ci/run` calls on every landing. It runs, in order: the sign-off command's `lock`, `design` and `bench` checks at both levels (`make check-rtl`), its coverage and mutant checks at both levels (`make check-coverage`, `make check-mutants`), the partition through synthesis, floorplan and global placement with its placement gate (`make check-place`: SDC objects that match nothing, unconstrained endpoints, illegal placement or loose supply pins fail it), the sign-off command's early check of constraints and taps at both levels (`make check-early`), and the floorplan and scan targets on the placed partition (`make check-floorplan`).

Other targets: `make sim` (the twelve bench runs on the RTL), `make sim-depth` (the queue-full case at depths 4 and 12), `make model` (the two protocol models, outside CI), `make model-test`, `make fourstate`, `make port-place`, `make port-scan`, `make scan-shift-port`, `make scan-shift-top`, `make sim-txedge-bad` (the transmit-edge assertion on a broken copy of the RTL, which must fail), `make port-all` (the partition to GDS and its views), `make top-place`, `make own-checks` (the project's own measurements of the targets that the sign-off command does not measure), and `make signoff` (every level from a clean checkout to GDS, the sign-off command at each level and the own checks; it takes hours and runs outside CI).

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
