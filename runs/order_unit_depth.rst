Response rate at queue depths 8 and 12
======================================

The sustained workload's read phase was run with the stream queues at depths 8 and 12 and its rate measured over cycles 2,500 to 8,500, after every stream queue has filled: every port sends reads, each to a stream with a free slot, both channels hold 63 request credits returned at once, the hosts 63 transmit credits, and the fabric answers each read 32 to 96 cycles after its header and returns each channel's answers in the order in which they become ready. The bench's own workload window (about cycles 230 to 1,030) ends before the queues fill and read 2,000 at every depth on the frozen RTL.

Frozen RTL
----------

At depth 8 the frozen RTL gave 999 and 997 response beats per 1,000 cycles (seeds 1 and 2), at depth 12 1,208 and 1,256, and at depth 4 1,952 (``make sim-depth`` at depth 4). A bench monitor of the order unit, on seed 1 at depth 12, counted each channel over 500-cycle steps:

.. list-table::
   :header-rows: 1

   * - Cycles
     - Beats, both channels
     - Parked share
     - ROB port busy
     - Streams ready for release
   * - 0 to 500
     - 745
     - 25%
     - 33%
     - 1.5
   * - 500 to 1,000
     - 1,000
     - 30%
     - 55%
     - 16.3
   * - 1,500 to 2,000
     - 855
     - 65%
     - 91%
     - 45.2
   * - 2,500 to 3,000
     - 598
     - 80%
     - 96%
     - 51.6
   * - 7,500 to 8,000
     - 588
     - 81%
     - 96%
     - 49.0

In cycles 500 to 2,500 each channel's broadcast register carried a bypassed beat in 70% of the cycles and a released beat in 24%, and was idle in 4%. Releases yield to bypassed beats there, so they fell behind while the ROB port was only half busy. A stream whose due completion waits for release parks every later answer, so the parked share rose, and once it passed one half the ROB port, which gives parking writes the first claim, saturated and held the releases back further. From cycle 2,500 on, each channel carried about 600 beats per 1,000 cycles, 80% of them parked.

Trials
------

Each trial is the frozen RTL with the repairs of the arbiter and the response path and one combination of the rules below, run as above at depth 12 (seed 1 unless more are given). Park queue: parking writes wait in a two-entry queue and release reads take the ROB port first. Pacing: a channel grants at most 31 reads in 64 cycles (96.9% of the fabric's rate). Backlog: a channel takes no read grant while 8 of its streams wait for release.

.. list-table::
   :header-rows: 1

   * - Rules
     - Response beats per 1,000 cycles
     - Note
   * - park queue
     - 1,283, 1,259, 1,346 (seeds 1 to 3)
     - a release waiting on a full queue in 44% of the cycles from cycle 2,500 on, parked share 79%
   * - at most 32 parked reads a channel
     - 1,648 (16: 1,572)
     - read grants allowed in 44% of the cycles, since parked reads also wait for older answers
   * - backlog, 4, 8 or 16 streams
     - 1,684 to 1,691
     - read grants allowed in about 40% of the cycles
   * - pacing, 31 reads in 64 cycles
     - 1,246 (depth 8: 1,938)
     - depth 12 falls into the state above at start-up and stays there
   * - pacing, 30 reads in 64 cycles
     - 1,875
     - parked share 18%, but the pace is below the goal
   * - pacing and backlog
     - 1,903 to 1,924 (seeds 1 to 4)
     - 
   * - park queue and pacing
     - 1,936, 1,938, 1,592, 1,937 (seeds 1 to 4)
     - seed 3 falls into the state above
   * - park queue and backlog
     - 1,708 to 1,770 (seeds 1 to 4)
     - 
   * - all three
     - 1,925 to 1,937 (seeds 1 to 4); depth 8: 1,936; depth 4: 1,935 to 1,939
     - the pacing caps the rate at 1,937

With all three rules, on seed 1 at depth 12, the parked share stays at 17% to 22% in every 500-cycle step from cycle 2,500 on, the ROB port is busy in 34% to 43% of the cycles, and fewer than 5 streams of both channels together wait for release on average. The RTL takes all three (Gateway-FRQ specification, Reorder bound). ``make sim-depth`` on that RTL gives 1,939, 1,936 and 1,938 response beats per 1,000 cycles at depths 4, 8 and 12 (seed 1), and each depth's workload run fails below 1,900. The trials used a copy of the bench with its measuring window moved to cycles 2,500 to 8,500 and a monitor of the order unit, which is not part of the project's bench.

Not checked
-----------

The pacing costs the block 3% of the fabric's peak read rate in every workload, and the backlog rule withholds grants for a while when answers come back far out of order. Neither was measured with fabric latencies outside 32 to 96 cycles.
