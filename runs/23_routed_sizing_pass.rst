Sizing on the routed ECO (route-10 and top-route-5 layouts)
===========================================================

The ECO sizes on the extracted wires of the routed database, but the nets that
its repair on global routes added or gave new pins have no extracted wire in that
session. The resizer times such a net as if it had no wire, so the ECO closed
where sign-off did not:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Setup, slow corner
     - ``xbar_quad`` (route-10)
     - ``lagan_xbar`` (top-route-5)
   * - ECO's own figure after sizing
     - +0.300 ns (flow mode)
     - not logged
   * - Flow's extraction of the routed ECO
     - -0.027 ns (flow mode)
     - -0.333 ns (flow mode)
   * - Sign-off
     - -0.112 ns
     - -0.333 ns

Both worst paths run through such nets. In the quad, ``xb_out_last[2]`` carries
a hold buffer that the ECO added and a buffer that it sized up, on nets it timed
with no wire. In the top, an sg13g2_inv_2 drives 180 fF and an sg13g2_a22oi_1
176 fF on the crossbar input from ``u_quad0/xb_in_data[105]``.

Fix
---

A second ECO pass (``flow/size.tcl``, stage ``10_size``) reads the routed ECO's
own extraction, in which every net has its wire, and sizes for setup with a
0.2 ns margin, then for hold with 0.03 ns. Sizing keeps every net, so only the
resized cells move and only the nets on their pins are routed again. The pass
also puts a buffer back at each output that a quad drives straight through
(``scan_out[0]`` to ``scan_out[15]`` at the top, which placement's setup repair
had stripped).

Trial on the closing run's layouts
----------------------------------

The pass ran on copies of route-10's and top-route-5's ``9_eco.odb`` with a 0.1
ns margin, and ``signoff run --only slack`` timed the results.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``xbar_quad``
     - ``lagan_xbar``
   * - Nets routed again
     - 19
     - 82
   * - Flow, func, before and after
     - -0.027 (flow mode), +0.106 ns
     - -0.333, -0.074 ns
   * - Sign-off setup, before and after
     - -0.112, +0.021 ns
     - -0.333, -0.074 ns
   * - Sign-off hold, after
     - +0.042 ns
     - +0.028 ns

.. code-block:: text

   flow: before the ECO: setup WNS -0.027 ns, hold WNS 0.042 ns
   flow: after sizing on the routed ECO's extracted wires: setup WNS 0.107 ns, hold WNS 0.042 ns
   figures: period_ns=8 setup_slack_ns=0.020504 hold_slack_ns=0.041718        (xbar_quad)
   figures: period_ns=8 setup_slack_ns=-0.073732 hold_slack_ns=0.028294       (lagan_xbar)

The flow's extraction matched sign-off's at the top to the picosecond. In the
quad the flow's func timing reads 0.085 ns better than sign-off on the same
spine-input endpoints, so the pass keeps 0.2 ns of margin.

The top's last misses after the pass start at quad spine outputs
(``u_quad1/al_req[32]`` into the allocator's second stage, -0.074 ns). The quads'
spine port buffers are sg13g2_buf_1, sized for the 20 fF that the quad's SDC
gives every output, and drive up to 245 fF of the top's wire. The flow's own
mode now loads the spine outputs with 0.2 pF, so that the quad sizes those
buffers for the wire. Sign-off keeps 20 fF. Neither change to the quad is in
this trial: both go into the next clean run.

First clean run with the pass (commit ae2089f, stopped)
-------------------------------------------------------

A clean-checkout ``make signoff`` of commit ae2089f built the quad with both
changes. The second pass closed in its own session at +0.200 ns (flow mode),
but the flow's func report on the routed result read -0.770 ns:

.. code-block:: text

   flow: before the ECO: setup WNS 0.019 ns, hold WNS 0.071 ns
   flow: after sizing on the routed ECO's extracted wires: setup WNS 0.200 ns, hold WNS 0.071 ns
   flow: xbar_quad 10_size func setup WNS -0.770 TNS -6.649 hold WNS 0.071 (ns, slow and fast corners)

The pass's ``repair_design`` had split ``g_port[3].u_port.grant_port[2]``'s
output, nine loads, with an sg13g2_buf_1 (``fanout19239``). Its new nets had no
extracted wire, so the buffer was timed as if it drove pins alone. Routed, it
drove 214 fF at a slew of 1.34 ns into the SRAM address logic and
``scan_out[0]``. Estimating the new nets on global routes instead stopped with
RSZ-0074, since the first pass had resized cells that the routes no longer
reach. The pass now sizes each buffer that its repair adds up to sg13g2_buf_8.
On the same ``9_eco.odb`` it added four, and the routed result read +0.196 ns
in the flow's func timing, with ``fanout19239`` an sg13g2_buf_8 driving 212 fF
in 0.36 ns. The closing run starts again from commit 16b94c0.

Route-11 at sign-off
~~~~~~~~~~~~~~~~~~~~

The stopped run reached sign-off of route-11 before it was ended. Besides the
slack miss above it showed two more misses in the quad. Both come from the tree
and placement stages, so they are in the closing run's quad as well:

.. code-block:: text

   FAIL  clocks       16 of 20 items passed
         fail slew/func/typ_1p20V_25C: 210.14 ps (at most 150), g_port[0].u_port.bist_a_data[18]$_DFF_P_/CLK; 1 of 6111 pins over
   OPEN  electrical   33 of 37 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place14954/X 314.2 fF (at most 300)

- The tree builder hung ``g_port[0].u_port.bist_a_data[18]`` on the level-7 net
  ``clknet_7_44__leaf_clk_regs``, 700 um from its driver and beside the three
  leaf buffers that net drives there. No later stage moved it.
- ``place14954``, an sg13g2_buf_1 from placement, drives four loads over 700 um.
  Both passes of ``repair_design`` on the extracted wires left it as it was,
  and also route-10's miss on ``in_data_q[24]``.

The top's crossings check passed on top-route-6: the lockup latch behind
``tap_tdo``'s segment now follows ``u_control.core_active_tck``, and
``lagan_xbar:crossings`` is no longer needed.

Trial of the fixes for both (route-11t)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two changes followed:

- After the tree is built, each register or clock-gate clock pin on a net that
  also drives tree buffers, and over 100 um from that net's driver, gets an
  sg13g2_buf_8 of its own beside it (``flow/xbar_quad/clock.tcl``).
- The routed-ECO pass sizes up each driver that still breaks the capacitance
  limit on the extracted wires, to the next larger cell of its function
  (``flow/size.tcl``).

The quad was rebuilt from route-11's ``5_scan.odb`` through the clock tree,
routing, both ECO passes and the final database, at seven threads (so its tree
is not route-11's), and ``signoff run --only slack,clocks,electrical`` timed
it. The pending rows of route-10 were still in place, so sign-off asked for
them to go:

.. code-block:: text

   flow: 16 sinks over 100 um from their trunk net's driver given a buffer of their own
   flow: xbar_quad 10_size func setup WNS 0.234 TNS 0.000 hold WNS 0.072 (ns, slow and fast corners)
   PASS  clocks       20 of 20 items passed, 316 s
   FAIL  electrical   37 of 38 items passed, 120 s
         fail pending/*: nothing fails under the pending row xbar_quad:electrical: remove the row
   FAIL  slack        84 of 85 items passed, 120 s
         fail pending/*: nothing fails under the pending row xbar_quad:slack: remove the row
   figures: period_ns=8 setup_slack_ns=0.23356 hold_slack_ns=0.071921

Both changes came after the closing run's checkout, so the closing run does not
have them.
