``make signoff`` from a clean checkout (route-12, top-route-7)
=============================================================

Command, in a fresh clone of commit 16b94c0 with an empty ``build/``, eight
flow threads::

   make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record FLAT_TIMING_JOBS=8

Every stage of both levels was built in this run from the committed files. The
quad is route-12 and the top top-route-7. Against route-10 and top-route-5 this
run has the routed-ECO sizing pass (``23_routed_sizing_pass.rst``), the quad's
spine outputs loaded with the top's wire in the flow, a 0.1 ns minimum on the
quad's spine inputs, and the scan stitching that keeps lockup latches off
synchronizer first stages. The layouts took 145 minutes (quad 58, top 87), while
a stopped run of the previous commit shared the machine for the first 90. The
block is not signed off.

.. code-block:: text

   SIGNOFF FAIL xbar_quad (not signed off): 25 passed; failed: slack, clocks; open: electrical;
     not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL lagan_xbar (not signed off): 24 passed; failed: crossings, slack, constrained;
     open: electrical, levels; not applicable: lock, frozen, rebuilt, faults, record

Slack at both levels and crossings at the top fail only on their pending rows,
which this run made stale: each check found nothing under its row.

.. code-block:: text

   FAIL  slack        84 of 85 items passed
         fail pending/*: nothing fails under the pending row xbar_quad:slack: remove the row
   FAIL  crossings    13 of 14 items passed
         fail pending/*: nothing fails under the pending row lagan_xbar:crossings: remove the row

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``xbar_quad`` (route-12)
     - ``lagan_xbar`` (top-route-7)
   * - Setup, slow corner, func, capture and bist
     - +0.196 ns (route-10: -0.112)
     - +0.014 ns (top-route-5: -0.333)
   * - Hold, every corner
     - +0.071 ns (fast)
     - +0.043 ns (fast)
   * - Setup in shift mode
     - +15.43 ns
     - +2.14 ns
   * - Utilization (sign-off)
     - 53.3%
     - 83.5%, quads in
   * - Cell area (sign-off)
     - 812,946 um2
     - 410,686 um2
   * - Power, typical corner
     - 78.1 mW
     - 343.0 mW
   * - Static IR drop
     - 0.072%
     - 0.817%
   * - DRC, LVS, antenna, routing
     - clean
     - clean

The top's tree balanced its registers against the quads' with two stages moved
on the extracted wires:

.. code-block:: text

   flow: quad registers against the top's before balancing: slow -0.242, typ -0.088, fast -0.022 ns
   flow: quad registers against the top's after 2 stages moved: slow +0.005, typ +0.066, fast +0.083 ns

Misses
------

- Quad clocks (no pending row, so FAIL): the tree builder hung
  ``g_port[0].u_port.bist_a_data[18]`` on the level-7 net
  ``clknet_7_44__leaf_clk_regs``, 700 um from its driver, and its clock pin
  slew reads 210.14 ps at the typical corner against 150 ps (1 of 6,111 pins).
- Quad electrical: ``place14954/X``, an sg13g2_buf_1, drives 314.2 fF against
  300 fF.
- Top constrained (no pending row, so FAIL): the SDC's false path from the scan
  inputs to pclk and tck left the crossing from ``scan_in[18]`` into
  ``u_control.u_reset_ctrl.u_tap_reset.meta_n``, the tck flop that starts chain
  18, without a bound.
- Top electrical: two slew misses at the slow corner (``quad_xb_out_data[192]/D``
  and its driver ``_34711_/Y`` at 2.55 ns against 2.507 ns) and one capacitance
  miss (``place17723/X`` at 305.4 fF against 300 fF). The 16 scan outputs that
  the quads drive now have a buffer.
- Top levels: the quad's run fails.

Changes after this run
----------------------

Each was tried on a layout of this session, not in a clean run:

- Far trunk sinks get a clock buffer of their own, and the routed-ECO pass sizes
  up drivers over the capacitance or slew limit. A quad rebuilt from route-11's
  placement with both passed clocks 20 of 20, electrical and slack (+0.234 ns)
  (route-11t, ``23_routed_sizing_pass.rst``).
- Outside shift mode the scan inputs keep a nominal 1.0 ns in place of the false
  path. With it, ``signoff run --only constrained,slack,sdc`` on top-route-7
  passed constrained 33 of 33 and sdc 44 of 44, and setup stayed at +0.014 ns
  (``scan_in[18]`` to ``meta_n`` at +2.840 ns).

Own checks
----------

Flat timing, both levels with sign-off's netlists and parasitics, passes in
every mode:

.. code-block:: text

   mode     corner            setup WNS           TNS   hold WNS           TNS
   func     slow_1p08V_125C       0.048         0.000      0.200         0.000
   shift    slow_1p08V_125C       2.304         0.000      0.215         0.000
   func     fast_1p32V_m40C       2.545         0.000      0.028         0.000
   shift    fast_1p32V_m40C       5.765         0.000      0.028         0.000

The project's own checks passed 13 of 16:

.. code-block:: text

   signoff: signoff-quad               FAIL in 777 s
   signoff: signoff-top                FAIL in 1243 s
   signoff: signoff-flat-timing        PASS in 103 s
   signoff: signoff-scan-shift-quad    PASS in 53 s
   signoff: signoff-scan-shift-top     PASS in 372 s
   signoff: signoff-bist-netlist       PASS in 324 s
   signoff: signoff-reset-x            PASS in 30 s
   signoff: signoff-floorplan-quad     PASS in 5 s
   signoff: signoff-floorplan-top      PASS in 4 s
   signoff: signoff-hold-quad          PASS in 3 s
   signoff: signoff-hold-top           PASS in 5 s
   signoff: signoff-clock-quad         PASS in 77 s
   signoff: signoff-clock-top          PASS in 79 s
   signoff: signoff-alloc-iters        PASS in 178 s
   signoff: signoff-bist-quad          PASS in 430 s
   signoff: signoff-bist-top           FAIL in 1 s

- Floorplan: quad utilization 53.2% against 53% within one point. Hold area:
  quad 0.96% and top 0.52% of cell area.
- Clock report: each quad's registers come 0.067 to 0.073 ns after the top's
  mean at the typical corner (limit 0.25 ns).
- Quad BIST IR drop: 0.066% at 42.94 mW.
- ``signoff-bist-top`` stopped before its run: the quads' BIST power entered in
  ``signoff/lagan_xbar_bist.toml`` (42.36 mW, from route-10) differed from
  route-12's 42.94 mW by more than 1%. Renewed after the run, the top's BIST
  run on top-route-7 passed bench, power and IR: 0.462% at 185.5 mW, an
  estimate, since the quads count only with the entered figure.

Hand-off views were not written in this run (``make handoff`` is separate).

Quad from a clean checkout after the run (route-13)
---------------------------------------------------

The quad alone was built again from a fresh clone of commit 18c9955, with an
empty ``build/``, by ``make flow-final-quad`` at eight threads, and timed by a
whole ``signoff run signoff/xbar_quad.toml``. It has the clock-tap and
electrical-sizing changes. Its tree and routed-ECO pass matched route-11t:

.. code-block:: text

   flow: 16 sinks over 100 um from their trunk net's driver given a buffer of their own
   flow: 1 buffers added by the repair, each sized to sg13g2_buf_8
   flow: after sizing on the routed ECO's extracted wires: setup WNS 0.228 ns, hold WNS 0.072 ns
   FAIL  electrical   37 of 38 items passed
         fail pending/*: nothing fails under the pending row xbar_quad:electrical: remove the row
   PASS  slack        84 of 84 items passed
   FAIL  clocks       20 of 21 items passed
         fail pending/*: nothing fails under the pending row xbar_quad:clocks: remove the row
   figures: ... power_mw=78.173 period_ns=8 setup_slack_ns=0.23356 hold_slack_ns=0.0719
   SIGNOFF FAIL xbar_quad (not signed off): 27 passed; failed: clocks, electrical

Every check of the layout passed. The two failures are route-12's pending
rows, which route-13 left with nothing under them, so the rows were taken out.
Run again on the same layout with the pending rows of this record's commit:

.. code-block:: text

   SIGNOFF PASS xbar_quad: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable in a clone outside the workspace, as in CI.
The top was not built on route-13.
