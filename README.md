# Gateway-FRQ

Gateway-FRQ is the CXL fabric requester of a memory-pooling switch. It takes CXL.mem requests from eight x4 host link controllers, each on its own forwarded 1.0 GHz link clock, remaps their 16-bit host tags onto 512 fabric tags, sends the requests on two fabric channels and returns each stream's completions in request order. Stalled requests are timed out and reissued. It is built in ASAP7 at 1.0 GHz as one top level (`gateway_frq`, with all 11 SRAMs) and eight copies of one hardened port partition (`frq_port`).

<img src="runs/frq_port_final.png" alt="frq_port routed" height="320">

The picture is the routed `frq_port` (69.3 x 153.6 um), with its link pins on the north edge and its core pins on the south edge.

## Status

Both levels are written at full size and pipelined for 1.0 GHz. On the frozen RTL the partition is routed, closed by its ECO stage (run port-eco-3: setup +2.7 ps at SS, hold +8.6 ps at FF, no DRC violation) and taken to its final database, GDS and timing views. Its first whole `signoff run` failed on seven checks that could not read the final netlist and on 2.69 ps of transmit output setup (port-signoff-1, `signoff/pending`). The top has been through placement, scan, clock tree and global route on trial views of the partition (run top-groute-1t: no overflow, setup -44.8 ps at SS, hold met), and its detailed route was started. The top has no final database, GDS or `signoff run`, and flat timing has not run. The stream queue depth is set, the bench, both protocol models and the four-state simulation pass, coverage runs in CI, and CI is green. Nothing is signed off.

RTL freeze: the RTL is frozen at commit 8a9fcb5, whose last change fixed R3-9 of the design review. The die outline derived from it is 630.504 x 315.09 um (Gateway-FRQ specification, Die outline), and coverage runs in CI from this point on. A later RTL change needs a reason from a report, a review or a failing test.

The figures below come from the runs named in `runs/runs.rst`: those named port-route-1 and top-place-3 from commit ee58430's RTL, those named port-route-2 and top-*t from the frozen RTL (8a9fcb5) with the flow scripts of commit 3f4d0a8.

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Clock, top | 1.0 GHz, within about -50 ps at placement | -1.7 ps WNS at SS, ideal clocks (top-place-3); -44.8 ps WNS, -351 ps TNS at SS, hold +9.4 ps at FF after the tree and global route on the partition's early views (top-groute-1t) | top-place-3, top-groute-1t | closed at placement; detailed route, GDS and sign-off open |
| Clock, partition | 1.0 GHz | routed on the frozen RTL: setup -23.1 ps, -40 ps TNS at SS (write-data outputs), hold +2.2 ps at FF; sign-off timing on an older route: setup -13.5 ps (5 endpoints), transmit outputs -42 ps, 29 to 49 pins over the slew limit | port-route-2, port-signoff-0 | open: the ECO stage has not finished a detailed route (scan-enable pins without access point) |
| Cells as placed | about 208,000 | 292,547 synthesized (8 x 27,578 + 71,923); 8 x 40,516 routed in the partition and 91,525 at the top's global route, 415,653 in all | synth-d4, port-route-2, top-groute-1t | open: twice the estimate, see runs/sizing.rst |
| `STREAM_QDEPTH` | 4 to 12, nearest 208,000 | 4 | synth-d4 | closed |
| Response beats per 1,000 cycles | at least 1,900 | 1,998 | bench test=workload | closed on the bench |
| Request beats per 1,000 cycles | at least 1,900 | 2,000 | bench test=workload | closed on the bench |
| Header latency | at most 7 cycles from the FIFO read | 6 cycles; 9 of the 11 allowed from the pins | bench test=latency | closed on the bench |
| Freed tag reused | next cycle | 5 cycles pin to pin | bench test=tags | closed on the bench |
| rxclk insertion and skew | 350 ps, 80 ps | 270.9 ps, 58.7 ps at SS | own-clocks-port on port-route-1 | closed at the partition |
| Capture and launch branches | each within 30 ps | 5.9 ps and 6.2 ps at SS | own-clocks-port on port-route-1 | closed at the partition |
| Receive data-minus-clock spread | 70 ps | 14.2 ps at SS, 5.6 ps at FF | own-clocks-port on port-route-1 | closed at the partition; flat figure open |
| Transmit skew | within 80 ps of the falling txclk edge at SS and FF | -51.4 to +46.4 ps at SS, -25.7 to +23.1 ps at FF | own-clocks-port on port-route-1 | closed at the partition; flat figure open |
| cclk insertion and skew, flat | 590 ps, 100 ps | estimate on the early views at global route: mean 584 ps, latest 645.6 ps, spread 119 ps at SS | top-groute-1t | open: over both limits on the estimate; flat measurement needs the routed top |
| SLVT share | at most 25% | 5.2% of `frq_port` (port-route-1), 5.2% of the top's cells at global route | own-levels, top-groute-1t | open: not measured on final layouts |
| Partition utilization | 58% at the floorplan | 57.9% placed, 73.4% routed | check-floorplan, port-route-2 | open: hold and slew repair |
| Channels | at most 10 um | 9.72 um | own-levels | closed |
| Static IR | 3% per rail over both levels | not run |  | open |
| Bench on the RTL | every run passes | 12 passed, 0 failed | make sim | closed |
| Coverage | 90% of lines and branches | top 99.7% and 98.9%, partition 100% and 98.7% | `make check-coverage` on 8a9fcb5 | closed, in CI |
| Mutants | 26 of 30, 14 of 20 in control | top 28 and 19, partition 27 and 18 | `make check-mutants` on fc26452 | closed |

## Closed and open

Closed: the interface and specification, the design review with its later rounds, both protocol models (`make model`), the reference model's tests, the RTL of both levels at full size, the queue depth, the bench (12 of 12 runs, both throughput goals, coverage above 90% at both levels, mutants at both levels), the four-state simulation (`make fourstate`), the partition's scan chains with their shift simulation (`make scan-shift-port`), the partition's routed database and GDS on the RTL before the freeze (port-route-1) and its routed database on the frozen RTL (port-route-2), its timing views with the forwarded clock's arc rewritten and checked against the flat partition, the top's placement within the timing target, and the project's own measurement scripts (`make own-checks`, each seen to fail on a bad input with `make own-checks-bad`).

Open, with the reason where it is known:

- Size. The total is about 292,000 cells synthesized against about 208,000, and the top's own logic is over what the sign-off size check allows for its specified 32,000 (`signoff/pending`). Neither is padded nor cut.
- Top level. Detailed routing, ECO, final database and GDS of `gateway_frq` on the partition's final views, its scan shift simulation, flat timing across the hierarchy (the scripts exist and need the routed top), the flat cclk tree (over its limits on the trial's estimate), and the IR drop of both levels. The stage scripts for route, ECO and final are written and have not yet run to the end.
- Partition. The ECO rerouted on the guides closed the routed partition (port-eco-3: setup +2.7 ps at SS, hold +8.6 ps at FF, 0 violations), and the final database, GDS and views exist. Its first whole sign-off run (port-signoff-1) failed: DRC and LVS pass, but the final netlist has a buffer and a net of the same name, which stops seven checks, and two transmit outputs miss by 2.69 ps (`signoff/pending`). The ECO script is changed for both and not yet rerun.
- Sign-off. The partition has had one whole `signoff run` (FAIL, items in `signoff/pending`); the top has had none. Equivalence, gate-level simulation, DRC, LVS, antenna and IR are not yet judged.
- Review. R3-1 (a random choice of stream at depth 4 lets one full stream block its port, 1,409 response beats per 1,000 cycles in the review's cycle model) is open in `doc/design_review.rst`. R3-9 is fixed in the RTL (a `TIMEOUT` at or below `RSP_BOUND` acts as `RSP_BOUND`). R3-2 is covered by the pipeline model and by the bench (test=credits).
- Mutant survivors that no short test reaches are listed with their reasons in `doc/verification.rst`.

## Test

    make ci

`make ci` is what `.ci/run` calls on every landing. It runs, in order: the sign-off command's `lock`, `design` and `bench` checks at both levels (`make check-rtl`), its coverage and mutant checks at both levels (`make check-coverage`, `make check-mutants`), the partition through synthesis, floorplan and global placement with its placement gate (`make check-place`: SDC objects that match nothing, unconstrained endpoints, illegal placement or loose supply pins fail it), the sign-off command's early check of constraints and taps at both levels (`make check-early`), and the floorplan and scan targets on the placed partition (`make check-floorplan`).

Other targets: `make sim` (the twelve bench runs on the RTL), `make sim-depth` (the queue-full case at depths 4 and 12), `make model` (the two protocol models, outside CI), `make model-test`, `make fourstate`, `make port-place`, `make port-scan`, `make scan-shift-port`, `make port-all` (the partition to GDS and its views), `make top-place`, `make own-checks` (the project's own measurements of the targets that the sign-off command does not measure), and `make signoff` (every level from a clean checkout to GDS, the sign-off command at each level and the own checks; it takes hours and runs outside CI).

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
