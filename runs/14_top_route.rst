Top to GDS
==========

The top was routed for the first time on the views of route-5's quad (run
top-route-1, commit f675cf9). Three causes stood in the way, each found at
global or detailed routing on trial runs with route-3's views.

Hold buffers on link nets
-------------------------

Hold repair after the tree put 404 buffers on the link inputs (``rx_*`` and
``tx_ready``). No row lies between the die edge and a quad, so they were placed
in the channel or the spine, and their nets ran along the die edge and back.
The global router's report named them in most of its 16,423 overflow markers
over the quads and the ring margin. The floorplan now marks the link nets
untouchable. The quad meets its own hold budget at these pins, and on the
routed top the worst hold check at a quad link pin after the ECO was +0.060 ns
on the extracted wires.

Spine width
-----------

With the link nets left alone, a placement density of 0.40 and 0.2 of Metal2
held back, the 540 um spine still overflowed Metal2 and Metal4 (7,273) in a band
about 200 um high just south of the channel, where about 1,700 nets cross the
spine's width, most of them the crossbar's quad data. At 660 um global routing
passed, but detailed routing left 16,556 violations after two passes, 15,000 of
them shorts and spacing on Metal2 across the spine. The plan sized the spine at
about 540 um for 17,000 cells, and synthesis gives the top 25,348, so the spine
was widened to 800 um, about in proportion. The die is 3,990 by 2,946 um
(1.35 to 1).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Spine
     - Global route overflow
     - Detailed route, violations after passes 0, 1, 2
     - Last pass
   * - 540 um
     - 7,273 (Metal2 0.2)
     - not run
     -
   * - 660 um
     - 0 (Metal2 0.2)
     - 37,130, 27,734, 25,776
     - stopped
   * - 800 um
     - 0 (Metal2 0.35)
     - 23,304, 11,916, 11,663
     - 0 after 14 passes

Flow-mode constraints and repair time
-------------------------------------

In the flow's own mode the SDC timed ``test_mode`` and ``scan_en`` as inputs of
``clk``, ``pclk`` and ``tck``, each with half its period. Through ``tck``'s
25 ns they met the crossings' 8 ns bound into ``clk``, a 22 ns miss that held
up setup repair on global routes. They are now ``clk`` inputs alone in that
mode, with their paths into ``pclk`` and ``tck`` flops false, since both ports
are static in every sign-off mode.

Setup repair on global routes then ran for over ten minutes on one thread
without ending its first pass, at the reset net to the quads
(``u_quad2/rst_n``, -1.47 ns). The top skips it, and its ECO repairs design
rules on the global routes and then sizes cells on the SPEF.

Results
-------

.. code-block:: text

   flow: 12 delay buffers ahead of the register trees: quad registers at 3.654 ns, top registers at 3.686 ns
   flow: global route overflow markers 0
   flow: detailed route violations 0, antenna violations 1
   flow: before the ECO: setup WNS -1.704 ns, hold WNS -0.048 ns
   flow: ECO route violations 0, antenna violations 0
   flow: lagan_xbar 9_eco func setup WNS -0.113 TNS -0.205 hold WNS 0.045 (ns, slow and fast corners)
   flow: lagan_xbar 9_eco shift setup WNS 12.587 TNS 0.000 hold WNS 0.045 (ns, slow and fast corners)

The worst flow-mode paths before the ECO ran from ``rst_n`` through the test
reset bypass to the quads' reset pins, which sizing cannot mend. After the ECO
the worst func path ends at a crossbar output register
(``quad_xb_out_data[258]``, -0.11 ns).

``scripts/check_floorplan.py`` passed its 20 checks on the final database
(aspect 1.35, channels 34.9 um, keep-out clear), and
``scripts/check_hold_area.py`` counted 164 hold buffers, 0.31% of the top's
387,607 um2 of cells.

Sign-off
--------

``signoff run signoff/lagan_xbar.toml`` ran whole on top-route-1 in about 30
minutes at ``-j 12``. It passed 19 checks, among them LVS, antenna, routing,
gate-level simulation, power (339.2 mW at the typical corner in the sustained
workload) and static IR drop (0.872% on VDD and 0.804% on VSS against 1.0%).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Miss
   * - equiv, rtl, structure
     - ``apb_prdata[31:16]`` and the register ``bist_enable[6]`` differ from
       the synthesized netlist and the RTL, and ``apb_prdata[16]`` has drivers
       that can fight
   * - crossings
     - 621 crossings without a ``[[crossing]]`` entry
   * - drc
     - one TM2.bR marker, 4.36 um between a signal wire on TopMetal2 and the
       10 um VSS strap at y = 1,043 um
   * - slack
     - setup -0.608 ns at the slow corner, ``al_output_source[30]`` to
       ``quad_xb_out_data[258]``, 74 of 4,712 endpoints; hold passes
   * - clocks
     - clock-pin slew 240.8 ps against 150 ps on 18 pins of the ``tck`` and
       ``pclk`` trees
   * - electrical
     - 16 capacitance misses, the ``pclk`` root driving 16 sinks, and 1,303
       ports without a port buffer
   * - constrained, exceptions
     - shift-mode crossings into D pins carried false paths but no bound, and
       one of those false paths matched no path

The equivalence misses came from the scan stitching. Synthesis ties the constant
outputs ``apb_prdata[31:16]`` to the tie net of the scan outputs, which keeps the
name ``scan_out[16]``. The stitching moved the port ``scan_out[16]`` to the chain's
last flop but left the net's name, and the netlist writer then joined the two
ports by name (``assign apb_prdata[16] = scan_out[16]``). The same fault failed
``make signoff-scan-shift-top`` on chain 16 (641 of 1,360 bits wrong) and stopped
the BIST netlist simulation at compile time (``scan_out`` with two drivers). The
stitching now renames such a net. With the crossings listed, a run of
``--only crossings,structure`` on the same layout left only the 10 crossings
that the joined net makes.

The second route (top-route-2) carries these fixes. The capacitance, port
buffer, clock slew and setup misses need work in the top's flow and are in
``signoff/pending``.

IR drop in BIST
---------------

``signoff run signoff/lagan_xbar_bist.toml --only bench,power,ir`` on
top-route-2 took the activity of ``+test=tap_bist`` between its BIST start and
end figures:

.. code-block:: text

   power total 324.1 mW on the run test=tap_bist, mode func, corner typ_1p20V_25C
   ir drop/VDD 0.77425 % (at most 1), 9.29 mV at quad_clock_west (1800.72, 1470.93)
   ir drop/VSS 0.72458 % (at most 1), 8.7 mV at quad_clock_west (1800.72, 1473.81)

Each quad counts with the 78.05 mW of its own workload run, not its BIST
activity, so the quads' share is an estimate.

Second route
------------

top-route-2 (commit dbc1a50) rebuilt the top from its floorplan with the
stitching's tie-net fix and the new constraints. Placement, routing and the
flow's timing came out as in top-route-1 (func setup WNS -0.113 ns, shift
+12.587 ns). ``signoff run`` passed 18 checks, now with equivalence to the
synthesized netlist and the RTL, crossings, constraints and exceptions among
them; ``make signoff-scan-shift-top`` passed all 20 chains,
``make signoff-bist-netlist`` both the fault-free and the planted-fault run, and
``make signoff-reset-x`` its 9 checks. The sdc check now fails on the shift-mode
bound of 40 ns, above the locked 8 ns limit on set_max_delay, and the structure
check asks for the constant outputs ``apb_prdata[31:16]`` to be listed.
