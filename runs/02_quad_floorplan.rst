Quad outline from the first synthesis
=====================================

Cause. The plan's quad of 1,240 by 1,130 um was sized for 14,000 cells. The
first synthesis gave 646,000 um2 of cells as scan flops, without ABC buffers,
plus 385,000 um2 of SRAMs. In the planned outline that is 81% of the core
against the 53% target.

Fix. The quad is sized by the plan's own rule, (cells + macros) / 0.53 =
1.95 mm2 at 1.1 to 1, so 1,480 by 1,345 um. The top follows from the quad's LEF
in ``flow/lagan_xbar/floorplan.tcl``: 3,590 by 2,818 um (1.27 to 1), quads
34.4 um apart north to south, the spine 538.7 um wide, and the keep-out 359 by
282 um on the north edge over the spine.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Now
   * - Quad die
     - 1,240 x 1,130 um
     - 1,480 x 1,345 um
   * - Quad utilization at global placement
     - 81% (computed)
     - 54.5%
   * - Quad utilization after placement repair
     -
     - 56.6%
   * - Top die
     - 3,110 x 2,390 um
     - 3,590 x 2,818 um

Seen on the way. ``place_macro`` moved a macro by up to a track to align its
pins, which pushed the north quads 0.56 um over the core edge, and
``check_macros`` failed (``u_quad0 lies outside the core``). The quads are now
aimed 1 um inside.

Open. Placement repair adds 2 points, so the placed quad is 3.6 points over the
target. The next outline should allow for the repair buffers.
