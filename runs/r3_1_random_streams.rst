Workload with random streams
============================

At depth 4 a stream has two slots. A header whose stream has no free slot waits at the head of its port's header queue, and the requests behind it wait too (Gateway-FRQ specification, Request path). The design review's finding R3-1 gave 1,409 response beats per 1,000 cycles for a cycle model of the plan with streams chosen at random. The bench's workload does not see this, because its host sends a request only on a stream with a free slot, chosen at random among those.

Run sim-random-1 measures the block with that rule removed. ``make sim-random-streams`` runs ``test=workload`` with ``+random_streams``, which draws the stream of every request uniformly from the eight streams that Gateway-FRQ interface, Parameters allows a host to use. The rest of the run is the workload of ``make sim``: every port sending with up to four requests waiting in its host, the workload's fabric with latencies of 32 to 96 cycles, 150 cycles of reads before an 800-cycle read window, and 200 cycles of writes before an 800-cycle write window. The seed is printed and is 1 by default (``SIM_RANDOM_SEED``). The RTL is the frozen RTL of commit 8a9fcb5 at depth 4. The target fails when either figure is below the goal of 1,900.

::

    workload streams drawn at random, seed 1
    FIGURE rsp_beats_per_kcycle 1371
    FIGURE answer_to_completion_cycles 20
    FIGURE req_beats_per_kcycle 1907
    ERROR 2508.5 ns cycle 2509: 1371 response and 1907 request beats per 1,000 cycles, below 1,900
    BENCH FAIL 1 errors in test workload
    sim-random-streams: FAIL, 1371 response and 1907 request beats per 1,000 cycles against the goal of 1,900 (seed 1)

The goal is the only error of the run. Every completion was checked by the scoreboard, and the counters and idle credits matched at the end.

Results
-------

Beats per 1,000 cycles on both fabric channels, against the goal of 1,900:

.. list-table::
   :header-rows: 1

   * - Streams
     - Seed
     - Response (read phase)
     - Request (write phase)
   * - only those with a free slot (``make sim``, ``test=workload``)
     - 1
     - 1,998
     - 2,000
   * - random (run sim-random-1)
     - 1
     - 1,371
     - 1,907
   * - random
     - 2
     - 1,407
     - 1,891
   * - random
     - 3
     - 1,337
     - 1,870
   * - random
     - 4
     - 1,350
     - 1,893
   * - random
     - 5
     - 1,371
     - 1,821

The response figure misses the goal by about 500 beats on every seed, close to the review's 1,409. The request figure reaches the goal on seed 1 only.

Cause
-----

A read keeps its slot from admission until the transmit scheduler takes its completion, which is about 90 cycles in this workload (the fabric's mean of 64 cycles, the request path and the 20 cycles from answer to completion). At 1,371 response beats the block carries about 0.69 reads a cycle, so on average about 62 of the 128 slots are in use. The slot-aware workload keeps about 95 in use at one read a cycle. With random streams a port stops at the first header whose stream already has two requests outstanding, so its 16 slots are about half used. These occupancies are estimates from the bench's figures, and the bench does not count slots itself. Writes need fewer slots (0.4 writes a cycle hold about 36), so the write phase falls only slightly, and it still misses the goal on four of the five seeds.

What remains
------------

R3-1 stays open. The block meets the throughput goals only for a host that sends on a stream with a free slot. Admission past a blocked header would change the frozen RTL, and a deeper queue changes the sizing parameter that the outline was derived from.

For comparison, the same run was made once on a bench built at depth 8, the plan's value (run sim-random-d8, seed 1). It gave 1,880 response and 2,000 request beats per 1,000 cycles, so even four slots a stream leave the response figure just below the goal with random streams. It was built by overriding the Verilator command with ``+define+FRQ_STREAM_QDEPTH=8``, as ``make sim-depth`` does, and a separate ``SIM_DIR``. No other depth or seed was run there.

Both runs are RTL simulations on the bench's fabric. No netlist was simulated.

Repaired RTL at depths 4, 8 and 12
----------------------------------

Run sim-random-2 repeats the run on the RTL of commit eb437c6 at depths 4, 8 and 12 (``SIM_RANDOM_DEPTH``, seed 1), in the bench's window and over cycles 2,500 to 8,500 (``SIM_RANDOM_ARGS="+read_from=2500 +read_to=8500"``). Response beats per 1,000 cycles, with the request beats of the write phase:

.. list-table::
   :header-rows: 1

   * - Depth
     - Bench's window
     - Cycles 2,500 to 8,500
   * - 4
     - 1,398 (request 1,888)
     - 1,347 (request 1,887)
   * - 8
     - 1,935 (request 1,997)
     - 1,938 (request 2,000)
   * - 12
     - 1,941 (request 1,977)
     - 1,936 (request 1,976)

At depth 4 a header whose stream has no free slot still blocks its port, as R3-1 found, and the run fails. At depths 8 and 12 the random streams reach the goal, which the frozen RTL missed at depth 8 (1,880 in the bench's window, run sim-random-d8).
