First bench runs on the RTL
===========================

The eleven bench runs were built with Verilator 5.046 on the first complete
RTL. Nine passed. Two failed on faults in the RTL, which were fixed at their
causes.

Lost packets (run ``limits``). Output 11 was stalled with ``tx_ready`` low
while input 6 sent 40 single-beat packets to it. Packets 20 to 51 never
appeared and no drop was counted::

   limits: 33 errors

The reader sent the first word of each new connection before that output's stop
reached it. Single-beat packets never chain, so every packet opened a new
connection and pushed one more word into the stopped egress FIFO, whose 5-bit
count wrapped after 32 words. The reader now withdraws that first word when the
stop arrives a cycle later and reads it again, which keeps the head latency. The
FIFO's highest level in all runs is now 14 of 16, the stop threshold of 8 plus
the round trip of 6.

Stuck round robin (run ``contention``, ``ALLOC_ITERS`` = 2). Six inputs sent to
output 7. Expected order 0 2 5 9 11 14, seen::

   0 2 5 2 5 2 5 2 5 2 5 2 5 9 11 9 11 ... 14 0 14 0

A later iteration checked resources against the busy masks of its own cycle, so
it could take an output freed after its allocation's first iteration. Such a
match moves no pointer, and it beat the first iteration's match for the same
output, so the grant pointer stuck. Each stage now passes on only the requests
that were free in its cycle.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``limits``
     - FAIL, 33 errors
     - PASS
   * - ``contention``, 1 iteration
     - PASS
     - PASS
   * - ``contention``, 2 and 3 iterations
     - FAIL
     - PASS
   * - ``workload``
     - 16.0 beats per cycle
     - 16.0 beats per cycle
   * - ``latency`` (1, 2, 3 iterations)
     - 10, 11, 12 cycles
     - 10, 11, 12 cycles

Not checked: the bench never overrides ``ALLOC_ITERS``, so two and three
iterations were run only with the default edited in a private copy.
