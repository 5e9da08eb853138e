Lagan-XBAR design review
========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. A second review
of the revised plan found five more cases (DR-16 to DR-20), and a third, of the
floorplan at the outline of RTL freeze, found DR-21 to DR-26. Every fault is fixed
in the specification. Bench runs are named by their ``+test`` argument, and flow
runs by the check that covers them, with the run names of ``runs/index.rst``.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - An input chaining a long run of priority-0 packets to one output never
       sends its priority-2 packet for an idle output, because a busy input is
       never matched and nobody contends for its output.
     - serious
     - Chain only when the next packet is the input's first choice.
     - ``+test=contention``, ``+test=model_cases``
   * - DR-2
     - An output is disabled while inputs hold packets for it. Nothing frees
       their pages, and those inputs stop taking traffic for every port.
     - serious
     - Inputs discard packets for an inactive output and free the pages. Its
       egress drops what it still receives. Both are counted.
     - ``+test=disable``
   * - DR-3
     - A reserve of one maximum-size packet per priority needs 20 of the 16
       pages, so priority 0 never starts. A smaller reserve loses the guarantee
       for higher priorities.
     - serious
     - Priorities 1 to 3 start at five free pages and priority 0 at ten. The
       limit is stated in the specification.
     - ``+test=limits``
   * - DR-4
     - ``rst_n`` alone clears one half of a toggle handshake, and BIST starts
       again unasked. An APB write is replayed, and later reads return the
       previous access's data.
     - serious
     - Both halves of every handshake are cleared by either side's reset. A cut
       access ends with ``apb_pslverr`` and is never performed later.
     - ``+test=resets``, ``+test=apb``
   * - DR-5
     - The quads' reset distribution flop is on a chain, so every 0 shifted
       through it resets all quad flops.
     - serious
     - The test-mode reset bypass sits after every reset flop that drives
       other logic.
     - Scan shift simulation in ``make signoff`` (route-7, 4 of 4 chains;
       top-route-4, 20 of 20)
   * - DR-6
     - The falling-edge TDO flop follows a rising-edge flop on its chain with no
       latch, so one bit is lost and the chain is one short.
     - serious
     - A lockup latch also at every change of clock edge.
     - Scan shift simulation in ``make signoff`` (route-7, top-route-4),
       ``+test=tap_bist`` (``SCAN_INFO``)
   * - DR-7
     - The macro has no timing arc from its BIST clock pins to the data
       outputs, so a BIST read clocked there is untimed.
     - serious
     - BIST clock pins on the functional clock net. BIST reads are timed
       through the ``CLK`` to ``DOUT`` arc.
     - Signoff timing, bist mode (route-7, top-route-4). BIST through the TAP
       on the final netlists, fault-free and planted (top-route-4, 2 of 2).
   * - DR-8
     - Power was assumed at 150 mW with straps sized for the spine alone. The
       SRAMs take about 120 mW, the quads draw through the same straps, and
       the top's drop exceeds its share four to ten times.
     - serious
     - Power assumed at 250 mW. TopMetal2 straps sized for the whole block,
       with the ring's drop in the top's 1.0%.
     - Signoff ir at both levels (route-7 0.039%, top-route-4 0.859%), IR drop
       in BIST (top-route-4, 0.775%)
   * - DR-9
     - Busy inputs mark an output as contended, so its holder releases it
       after every packet and wins it back about ten cycles later.
     - minor
     - Contention counts only idle inputs' requests.
     - ``+test=contention``
   * - DR-10
     - ``tx_prio`` has no source, because the crossbar carries only data, valid
       and last.
     - minor
     - The egress stream has no sideband. The link layer reads the priority
       from the header.
     - Port list, ``+test=random``
   * - DR-11
     - BIST started during traffic overwrites packets in flight and leaves a
       connection waiting for a last beat that never comes.
     - minor
     - BIST waits until every port is idle and re-initializes the buffers,
       allocator and connections at its end.
     - ``+test=bist_traffic``
   * - DR-12
     - A source pause inside a cut-through packet, or a width change inside a
       packet, leaves ``tx_valid`` gaps that were not allowed.
     - minor
     - Gaps allowed only after a source pause. Widths change only while the
       port is disabled and idle.
     - ``+test=random``, ``+test=disable``
   * - DR-13
     - TAP pins held to 25 ns in shift mode, where half the ``tck`` period is
       20 ns. TDO timed against the rising edge has no time at all.
     - minor
     - TAP budgets per mode. TDO timed from its launching falling edge, with
       the reason in the constraints.
     - Signoff sdc, signoff timing, shift mode (route-7, top-route-4)
   * - DR-14
     - The allocator stage budget of 7.76 ns ignores the 5% derate.
     - minor
     - Budget of about 7.2 ns per iteration.
     - Signoff timing, func mode (top-route-4: -0.620 ns on the crossbar,
       open)
   * - DR-15
     - The north side of the ring and the northern straps cross the keep-out.
     - minor
     - Ring opened at the keep-out, straps stopped at its edges.
     - Floorplan check (top-route-4)
   * - DR-16
     - A waiting input requests several outputs. When a chaining holder
       releases its first choice, it is matched elsewhere and the holder wins
       the output back, again and again.
     - serious
     - After two pass-overs the input asks only for its first choice, which
       then counts as contention even while the input is busy.
     - ``+test=contention``, ``+test=model_cases``
   * - DR-17
     - An output is disabled while its ``tx`` carries a packet. The packet is
       cut without ``tx_last``, and a re-enable or width write during the drain
       lets a headless tail out.
     - serious
     - A packet begun on ``tx`` finishes. The enable and the width take effect
       only when the port is idle.
     - ``+test=disable``
   * - DR-18
     - The other domain's reset clears handshake and held registers
       asynchronously, so ``presetn`` can corrupt a ``clk`` access mid-cycle.
     - serious
     - Each half is reset asynchronously only by its own reset. The other
       reset is synchronized and clears it synchronously. Held data has no
       reset.
     - ``+test=resets``, signoff crossings
   * - DR-19
     - After ``rst_n`` the link layer continues a packet that the reset cut,
       and the switch takes its next beat as a head with whatever sideband is
       on the pins.
     - serious
     - ``rst_n`` aborts both streams. The link layer is reset with
       it, discards partial packets and resumes with a head.
     - ``+test=resets``
   * - DR-20
     - With both quads of a side in the same orientation, one quad's spine
       pins land at its far end, about a quad height from the crossbar, or
       under the keep-out.
     - serious
     - ``u_quad1`` placed MX and ``u_quad3`` R180, with their local port
       numbering reversed so link pins stay in port order.
     - Floorplan check (top-route-4), ``+test=workload``
   * - DR-21
     - The 720 um spine had never been routed. Both remedies of the change
       (signals on TopMetal2, crossbar pins spread) add horizontal room,
       where the narrower spines of the earlier runs failed on the vertical
       layers.
     - serious
     - Judge the spine at global route before any detailed route. Every
       spine pin of the quad is spread to 1.68 um, and the spine is 724 um.
     - Top trial through global route (top-trial-1), top-route-5
   * - DR-22
     - With the crossbar pins spread and placed first, the allocator's
       request pins move about 230 um farther from the allocator, on the
       allocator iteration path that was left with 0.034 ns at placement.
     - serious
     - Allocator and stop pins come first on the quad's spine edge, nearest
       the allocator, then the crossbar pins.
     - Watched path "Allocator iteration" in top-route-5, flat timing
   * - DR-23
     - The 15 um strip holds 608 buffers a side in all, but beside each SRAM
       channel 152 link pins at 1.26 um leave no room for their buffers and
       hold cells level with the pins.
     - serious
     - Link pins 2.1 um apart (317 um of each 441 um channel) and strips of
       30 um, paid for by a 12 um channel between north and south quads.
     - Top trial through global route (top-trial-1: 5,412 overflow markers,
       most in the strips), top-route-5
   * - DR-24
     - The quad leaves the top 0.2 ns of each link port's budget for its pin
       and wire. A port buffer, a hold cell and the strip's wire can take
       0.3 to 0.8 ns at the slow corner.
     - moderate
     - Judged on the routed levels together.
     - Flat timing, func, slow corner, link inputs into the quads
   * - DR-25
     - The change relies on two edits beside it: the flow's own mode must not
       time ``test_mode`` through the reset bypass into the quads, and the
       top's port buffers must stay on the 16 scan outputs that the quads
       drive.
     - serious
     - Both land with the change: a flow-mode false path with its reason in
       the top's SDC, and scan output buffers taken off only where a tie cell
       drives them.
     - Top placement log (no scan output buffer removed), global-route
       repair log of top-route-5
   * - DR-26
     - The router keeps only the plain spacing from the TopMetal2 straps and
       ring, where TM2.bR asks 5.0 um beside wide metal.
     - moderate
     - A routing obstruction 4 um wider than each TopMetal2 supply shape.
     - Sign-off DRC of top-route-5
