Trial synthesis of both levels
==============================

Both levels were synthesized at full size with ``flow/synth.tcl`` (Yosys 0.69,
``read_slang``, slow-corner Liberty, ABC's delay script at 8 ns). The quad is
flat. The top keeps ``xbar_quad`` as a black box. Counts below leave out the
buffers that ABC inserts, which the floorplan stage removes.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Buffers removed
     - Flops
     - Plan
   * - ``xbar_quad``
     - 34,747
     - 8,998
     - 5,979
     - 14,000 cells, 3,800 flops
   * - ``lagan_xbar``, ``ALLOC_ITERS`` = 1
     - 27,510
     - 7,786
     - 1,555
     - 17,000 cells
   * - ``lagan_xbar``, ``ALLOC_ITERS`` = 2
     - 33,531
     - 9,822
     - 1,923
     - 17,000 cells
   * - ``lagan_xbar``, ``ALLOC_ITERS`` = 3
     - 39,153
     - 11,545
     - 2,291
     - 17,000 cells

Cause. The quad's flops are 1.6 times the plan. Each port holds a 16 x 33
egress FIFO (528 flops), 16 descriptors with a 120-bit priority-then-age order,
and the four-oldest ranking, about 1,100 cells a port. The top's allocator adds
about 4,800 cells and 368 flops an iteration, and its reservation logic about
2,100 cells.

Decision. ``ALLOC_ITERS`` is 1, the setting nearest the top's 17,000-cell
estimate. The sustained permutation rests on chaining and still runs at 16 beats
per cycle (bench run ``workload``), and head latency drops from 11 to 10 cycles.
No function was added or removed for size. The specification's planned sizes
are corrected to 35,000 cells for the quad and 28,000 for the top. Both stay
within the sign-off size bar (1.5 times the locked ``cells`` of 28,000 and
34,000).

Not run: a synthesis with ABC's area script for timing. It gave the quad 30,073
cells without buffers, but its placed timing was not tried.
