Placement of both levels
========================

Both levels were placed from one RTL snapshot (``rtl/`` as of 19:05, before
the output reservation was removed), with 6 threads in every tool, slow and
fast corners loaded and placement parasitics. The top reads the quad as a
hardened block through a LEF abstract and a Liberty view written from the
quad, one corner a session. Those views are marked as estimates in their first
lines.

.. list-table:: Setup slack at the slow corner (ns), hold at the fast corner
   :header-rows: 1

   * - Level and stage
     - func
     - shift
     - capture
     - bist
     - hold
     - cells
   * - quad, placed
     - +0.125
     - +31.165
     - +0.125
     - +0.125
     - -0.646 (ideal clocks)
     - 40,820
   * - quad, clock tree
     - -0.038
     - +31.002
     - -0.038
     - -0.038
     - +0.037
     - 44,008
   * - top, placed
     - +0.034
     - +13.014
     - +0.034
     - +0.034
     - -0.336 (ideal clocks)
     - 33,488

Quad model at the top. The first quad model was written before the quad's clock
tree, so the unbuffered clk net put 19 to 22.8 ns of clock path into its
Liberty. The top showed::

   flow: lagan_xbar 5_place func setup WNS -18.959 TNS -24449.836 hold WNS -18.819

The model is now written from the quad after its tree (clock path 1.51 to
2.42 ns), and top func WNS became +0.132 ns. The later run in the table, +0.034
ns, also times ``test_mode`` and ``scan_en`` against every clock in the flow's
own mode, which cost 0.22 ns on the allocator path.

Tie cells. ``repair_tie_fanout`` put one tie cell on every flop without a reset
(5,254 in the quad), and its ``-max_fanout`` had no effect. The flow now shares
one tie among up to eight nearby cell pins: 1,249 ties, and the quad fell from
44,965 to 40,820 cells. SRAM pins keep a tie each, because sharing them broke
their 0.38 ns slew limit (1.06 ns at ``A_BM``).

Paths that the plan watches:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Notes
   * - Allocator iteration, ``u_quad0/al_req[8]`` to ``u_alloc.g_stage[1].u_stage.match_first[3]``
     - +0.034 ns
     - 26 levels, a nand2_1 in the quad driving the spine wire at 0.88 ns, 0.77 ns inside the quad model
   * - Allocator commit
     - +1.226 ns
     -
   * - Crossbar input across the spine
     - +2.391 ns
     -
   * - Crossbar register to the quad's egress
     - +5.526 ns
     -
   * - SRAM read, quad after its tree
     - +1.242 ns
     - B_CLK 0.44 ns early, 5.61 ns access, 0.86 ns of buffers to ``xb_in_data[101]``, which sits at the spine edge
   * - Quad worst, after its tree, ``tx_ready[1]`` to an egress word clock gate
     - -0.038 ns
     - 12 levels; the gate's clock is 0.8 ns ahead of the registers, and ``tx_ready`` reaches the word enables combinationally

Open. Registering ``tx_ready`` or the egress word enable would remove the
quad's worst path. The read-data flop should sit beside its macro. Three B_DOUT
pins are 0.01 pF over their 0.06 pF limit. The quad's hold was repaired in the
flow's own mode only (848 hold buffers).
