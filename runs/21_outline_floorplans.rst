Both floorplans at the outline of RTL freeze (route-8 to route-10, top trials 1 to 3)
=====================================================================================

The limits now carry the outline of RTL freeze as goals on the die area: the
quad between 2,250,000 and 2,340,000 um2, the top at most 12,100,000 um2. The
quad was 1,550 by 1,409 um at 55.7% (route-7), and the top 3,990 by 2,946 um
with an 800 um spine and no rows beside the quads for port buffers. Both
floorplans were redone together and judged at global route before any top
was routed in detail. The floorplan change was reviewed with the requirements
in hand before the runs, and its findings are DR-21 to DR-26 in the design
review.

Quad
----

The quad is 1,583 by 1,445 um. At that outline the ECO's sizing margin on the
extracted wires could go back to 0.3 ns, which route-6 at the old outline could
not route (DRT-0352).

.. list-table::
   :header-rows: 1
   :widths: 14 34 12 12 12 16

   * - Run
     - Pins
     - Global route overflow
     - Setup after repair on global routes (ns)
     - Setup sized on the SPEF (ns)
     - Routed, flow's extraction (ns)
   * - route-8, first try
     - crossbar pins first at 1.68 um, the rest at 0.84 um, link pins 1.26 um
     - 26
     - stopped (GRT-0232 in the repair's incremental route)
     -
     -
   * - route-8
     - allocator pins first at 1.26 um, crossbar at 1.68 um, the rest at 1.26 um
     - 0
     - +0.201
     - +0.234
     - +0.114, hold +0.044
   * - route-9
     - link pins 2.1 um, every spine pin 1.68 um, clock pin north of them
     - 0
     - +0.135
     - +0.228
     - -0.193, hold +0.018
   * - route-9, ECO again
     - as route-9; hold repair on the SPEF keeps 0.3 ns of setup, and a second
       sizing pass follows it
     - 0
     - +0.134
     - +0.300
     - -0.168, hold +0.014
   * - route-10
     - as route-9, clock pin at the south end of the spine edge
     - 0
     - -0.094
     - see ``22_clean_make_signoff.rst``
     -

The first try overflowed behind the 0.84 um pins at the spine edge (x 1,548 to
1,570 um, y 510 to 605 um), on the ``al_`` and ``cfg_`` nets. The global route
itself allows congestion, but the incremental route inside the repair does
not, and it stopped the stage:

.. code-block:: text

   [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 11%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Route-8 met setup in every mode in the flow's own extraction, which equalled
sign-off's on route-7. Its floorplan check counts 52.9% after routing, against
55.5% for route-7, and 48.4% after global placement.

Route-9 spread the link pins for the top's strips and every spine pin for the
top's spine, and lost setup on the crossbar inputs of the egress registers:

.. code-block:: text

   xb_out_data[95] (in)                   8.402
   hold15559/X (sg13g2_buf_1)             8.508
   hold15447/X (sg13g2_buf_1)             8.603
   hold15560/X (sg13g2_buf_1)             8.709
   input14236/X (sg13g2_buf_2)   168 fF   9.175
   hold15448/X (sg13g2_buf_2)    148 fF   9.836
   g_port[2].u_port.u_egress.in_data_q[31]/D   9.880   slack -0.168

The input carries three hold buffers from the earlier stages (the spine inputs'
budget has a minimum of 0 ns against the mean arrival) and two sg13g2_buf_2
that drive the wire from the pin, which now lies up to 700 um up the spine
edge, to the egress register. The ECO sized the path to over +0.3 ns on the
extracted wires and the routed quad read -0.168 ns, so the ECO's view of these
nets is wrong: the repair on global routes ahead of it gives them new pins, and
a net that the SPEF does not hold is timed with no wire. Making the second ECO
pass keep setup margin in its hold repair did not change it. The miss is open.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 14 38 12 12 24

   * - Run
     - Floorplan and clock
     - Delay stages, hold buffers at the tree
     - Global route overflow
     - Setup on global routes (ns)
   * - top-trial-1
     - spine 720 um, strips 15 um, channel 38 um, signals on TopMetal2, views
       of route-8's first try at the tree
     - 7
     - 5,412
     - not reached
   * - top-trial-2
     - spine 724 um, strips 30 um, channel 12 um, select copies, route-9's views
       at the tree
     - 13, stopped at 3,361 (RSZ-0060)
     - not reached
     -
   * - top-trial-2, branch buffered
     - long wires of the quads' branch buffered every 250 um
     - 17, 1,337
     - 0
     - -1.724 (``scan_in[18]`` into a tck flop), link inputs -0.30
   * - top-trial-3
     - route-10's views at the tree, quad clock pin at the south end
     - 11, 2,301
     - 0
     - -0.876 (the same scan input), 26 endpoints

Top-trial-1 overflowed in the 15 um strips: 3,500 of its 4,782 markers lay
within 300 um of the west and east edges, level with the link pins facing the
quads' channels, many on cells of no capacity inside the quads' outline. The
global router used 11 of TopMetal2's 40,324 tracks. About 960 markers lay in the
spine within 250 um of the middle.

With 30 um strips, the link pins 2.1 um apart and the spine pins 1.68 um apart,
the 724 um spine routed globally with no overflow (top-trial-2), at 31% of
Metal2 and 30% of Metal3.

The quads' clock pin, north of the spine pins, lay 1,000 um up each quad's
edge, and the branch's leaf drove that wire in one stage, 0.449 ns at the fast
corner. Wire delay scales little between corners, so with the tree balanced at
the slow corner the quads' registers came 0.54 ns after the top's at the fast
corner, and hold repair on the link inputs ran out of buffers:

.. code-block:: text

   u_quad2/rx_data[107] (xbar_quad)        1.958    1.646   -0.312 (VIOLATED)
   [INFO RSZ-0032] Inserted 3361 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Buffering the branch's long wires every 250 um made the branch of cell delay
and the tree stage passed with 1,337 hold buffers, but it lengthened both sides
of the balance to about 4.7 ns at the slow corner. Every scan input's budget
counts from the mean arrival of the clk registers, and the crossings' 8 ns bound
into tck ignores clock latency but not that reference: ``scan_in[18]``, whose
chain starts on a tck flop, missed by 1.724 ns. Moving the quad's clock pin to
the south end of its spine edge shortened the branch; the quad's own insertion
rose from 2.057 to 2.237 ns (slow corner, at the tree) and the top needed 11
stages. The scan input missed by 0.876 ns.

The scan inputs' paths into pclk and tck flops carry no data outside shift
mode, where ``scan_en`` holds every flop on its D pin. They are now false
outside shift mode (``constraints/lagan_xbar.sdc``, with its reason), and
remain timed in shift mode. On top-trial-3's placement and tree, global routing
and its repair then left setup at -0.012 ns (``u_quad3/tx_ready[3]``, a link
input), 25 endpoints, against -0.876 ns before. This change came after the
clean-checkout run of ``22_clean_make_signoff.rst`` had started, so that run
does not have it.

Open
----

- The top's balance of its own registers against the quads' spans 1.3 to
  1.7 ns of unshared clock path, which costs every path between the levels
  about 0.3 ns of the 5% derate, and leaves the corners apart. Sharing the
  trunk between the quads' branch and the register trees would take most of it
  out.
- The quad's crossbar inputs (route-9).
