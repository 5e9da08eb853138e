``make signoff`` from a clean checkout (route-10, top-route-5)
=============================================================

Command, in a fresh clone of commit 6b3521e with an empty ``build/``, eight
flow threads::

   make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record FLAT_TIMING_JOBS=8

Every stage of both levels was built in this run from the committed files:
synthesis, floorplan, power grid, placement, scan, clock tree, global and
detailed route, ECO, GDS and the quad's views. The quad is route-10 and the top
top-route-5. The layouts took 110 minutes (quad 46, top 64), and the sign-off
items ran after them. The run ends ``SIGNOFF FAIL`` at the top, so the block is not signed off.

.. code-block:: text

   SIGNOFF OPEN xbar_quad (not signed off): 26 passed; open: slack, electrical;
     not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL lagan_xbar (not signed off): 24 passed; failed: crossings, ir;
     open: slack, electrical, levels; not applicable: lock, frozen, rebuilt, faults, record

The lock check is not applicable in a clone outside the workspace, as in CI.

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``xbar_quad`` (route-10)
     - ``lagan_xbar`` (top-route-5)
   * - Die
     - 1,583 by 1,445 um (2,287,435 um2)
     - 4,040 by 2,992 um (12,087,680 um2)
   * - Utilization (sign-off)
     - 52.8%
     - 83.5%, quads in
   * - Cell area (sign-off)
     - 801,665 um2
     - 409,347 um2
   * - Global route overflow
     - 0
     - 0
   * - Detailed route violations
     - 0
     - 0 after 8 passes
   * - Setup, slow corner, func (sign-off)
     - -0.112 ns, 3 of 12,966 endpoints
     - -0.333 ns, 15 of 4,968 endpoints
   * - Hold, every corner (sign-off)
     - +0.042 ns
     - +0.029 ns
   * - Power, typical corner
     - 77.5 mW
     - 342.1 mW
   * - DRC, LVS, antenna
     - clean
     - clean

The top's tree balanced its registers against the quads' with seven delay
stages at the tree, and the ECO took two of them out on the extracted wires:

.. code-block:: text

   flow: quad registers against the top's before balancing: slow -0.198, typ -0.064, fast -0.010 ns
   flow: quad registers against the top's after 2 stages moved: slow +0.049, typ +0.089, fast +0.095 ns

Hold now passes everywhere, flat timing included. Top-route-4 missed output
hold at the slow corner and, in flat timing, link-input hold at the fast corner.

Misses
------

- Quad slack: ``xb_out_last[2]`` to ``g_port[2].u_port.u_egress.in_last_q``,
  -0.112 ns. The spine input carries four hold buffers (its budget's minimum is
  0 ns against the mean arrival) and a long wire from the spread pin to the
  egress register (``21_outline_floorplans.rst``).
- Quad electrical: one capacitance miss, ``g_port[0]``'s egress register
  ``in_data_q[24]`` at 329.9 fF against 300 fF.
- Top slack: crossbar inputs, ``u_quad0/xb_in_data[105]`` to
  ``quad_xb_out_data[489]``, -0.333 ns. The quad's port buffer drives 245 fF of
  the top's wire (4.19 ns from the quad's clock pin, with 1.54 ns of slew), and
  an sg13g2_a22oi_1 in the select logic drives 176 fF. Also ``scan_in[18]`` into
  a tck flop, -0.079 ns, which the change after this run leaves untimed outside
  shift mode.
- Top electrical: three capacitance misses (worst ``_59411_/Y`` 656.8 fF against
  600 fF), and 16 ports without a buffer: the scan outputs that the quads drive
  (``scan_out[0]`` to ``scan_out[15]``). The other 1,284 ports that top-route-4
  left without a buffer now have one.
- Top crossings (no pending row, so the verdict is FAIL): the stitching put the
  first stage of the core-reset synchronizer into tck, ``u_core_in_tck.meta``,
  ahead of the lockup latch ``scan_lockup_18_0``:

  .. code-block:: text

     fail reset/u_control.u_reset_ctrl.apb_active: ... stage 1 of 2
       (u_control.u_reset_ctrl.u_core_in_tck.meta) must feed one flip-flop of its own clock and
       nothing else, and feeds scan_lockup_18_0, u_control.core_active_tck

- Top IR drop (no pending row, FAIL): the east supply points in
  ``signoff/lagan_xbar.toml`` still lay on the ring of the 3,990 um die
  (``power.sources: ['TopMetal1', 3956.46, 295.0] lies on no wire of VSS``). With
  the points moved to the 4,040 um die after this run, ``signoff run
  signoff/lagan_xbar.toml --only power,ir`` on this run's layout reads 0.823%
  (VDD, 9.88 mV) and 0.74% (VSS) at 342.1 mW, against 1.0%.
- Top levels: the quad's run is OPEN.

Own checks
----------

Flat timing, both levels with sign-off's netlists and parasitics:

.. code-block:: text

   mode     corner            setup WNS           TNS   hold WNS           TNS
   func     slow_1p08V_125C      -0.275        -1.757      0.140         0.000
   shift    slow_1p08V_125C       2.587         0.000      0.134         0.000
   func     fast_1p32V_m40C       2.260         0.000      0.036         0.000
   shift    fast_1p32V_m40C       5.982         0.000      0.036         0.000
   flat_timing: 5 passed, 3 failed

(capture and bist read as func.) The project's own items:

.. code-block:: text

   signoff-quad OPEN 859 s
   signoff-top FAIL 1478 s
   signoff-flat-timing FAIL 103 s
   signoff-scan-shift-quad PASS 51 s
   signoff-scan-shift-top PASS 400 s
   signoff-bist-netlist PASS 465 s
   signoff-reset-x PASS 35 s
   signoff-floorplan-quad PASS 4 s
   signoff-floorplan-top PASS 8 s
   signoff-hold-quad PASS 4 s
   signoff-hold-top PASS 4 s
   signoff-clock-quad PASS 85 s
   signoff-clock-top PASS 63 s
   signoff-alloc-iters PASS 183 s
   signoff-bist-quad PASS 444 s
   signoff-bist-top FAIL 220 s
   signoff: 12 passed, 1 open, 3 failed

The whole run took 183 minutes (10,982 s) and exited with an error.

Scan shift passed through all 4 quad chains and all 20 chains of the block,
and BIST through the TAP passed on the netlists fault-free and with a planted
fault (21 checks each). The floorplan check counts 52.7% for the quad (13 of
13 passed) and passes all 20 top checks. Hold buffers take 1.29% of the quad's
cell area and 0.25% of the top's. The top's clock report, which failed on
top-route-4, passes: each quad's registers come 0.081 to 0.086 ns after the
top's mean at the typical corner (0.25 ns allowed), and the top's registers
spread over 0.333 ns there. In BIST the quad drew 42.62 mW with an IR drop of
0.028% (its limit 0.6%). The top's BIST run failed on the same supply points
as its workload run (183.0 mW, with the quads at the 42.36 mW entered by hand
from the quad's BIST run of route-7, within 1% of route-10's). With the supply
points moved, ``signoff run signoff/lagan_xbar_bist.toml --only bench,power,ir``
on top-route-5 reads 0.448% at 183.0 mW, an estimate for the quads' share.

The hand-off views were built from this run's layouts (``make handoff``) and
checked with ``scripts/check_views.py``. The quad passed 24 of 25 checks: its
slow Liberty's output arcs sit 0.637 ns from sign-off's port slacks in common,
over the 0.5 ns allowed. The top passed 24 of 26: its typical and fast Liberty
give the clock tree path 1.40 ns and 0.90 ns short of sign-off's latest
register. Neither level's tables in the integration notes were renewed, since
the script renews them only when every check passes, so they still show
route-7 and top-route-4. Both chain-order files traced their chains (quad 6
checks, top 22 checks passed).

Release run
-----------

``signoff run signoff/NAME.toml --release`` on the same layouts, each with its
own ``--out``:

.. code-block:: text

   SIGNOFF FAIL xbar_quad (not signed off): 26 passed; failed: slack, electrical, record;
     not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL lagan_xbar (not signed off): 25 passed; failed: crossings, ir, slack,
     electrical, levels; not applicable: lock, frozen, rebuilt, faults

The quad's release run ran before the clean run wrote ``runs/signoff.csv``, so
its record check compared with route-7's records.

