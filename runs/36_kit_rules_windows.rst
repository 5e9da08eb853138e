Kit rules on windows: the SRAM seam and the top's rings (route-18, top-route-14)
==============================================================================

The kit's DRC decks, run on cut-outs of the delivered layouts' GDS (route-17,
top-route-13, commit 6f67b0c), found faults that sign-off's DRC had passed:

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Level
     - Rule
     - Places
   * - ``xbar_quad``
     - NW.b (0.62 um), M2.b (0.21 um)
     - (5.750, 719.090), (291.300, 719.090), (422.250, 719.090) um and more
   * - ``lagan_xbar``
     - NW.b
     - (80.870, 771.490), (497.370, 2218.070), (3541.310, 771.490) um and more
   * - ``lagan_xbar``
     - TM2.bR (5.0 um beside a TopMetal2 line over 5 um wide, run over 50 um)
     - 3: (2019.84, 24.86), (921.06, 2965.12), (3118.78, 2965.12) um

Sign-off's DRC leaves the kit's extra rules (``sg13g2_maximal.drc``) out on a
block of over 10,000 cells, as configured, and holds the kit's SRAMs to their
pins and metal.

Diagnosis
---------

**SRAM seam.** y = 719.090 um is where SRAM1 (MX) stood on SRAM2 (R0) in
route-17: SRAM2 from 582.12 to 719.09 um and SRAM1 from 719.09 um up. Read
from the kit's SRAM layout (``RM_IHPSG13_2P_256x32_c2_bm_bist.gds``), the
macro is 702.83 by 136.97 um; its NWell reaches the north edge (136.97 um)
and 0.225 um past the south edge, and its Metal2 reaches 136.94 um. Back to
back, the two north edges meet, so NWell shapes of the two macros stand less
than 0.62 um apart where they do not touch, and Metal2 shapes 0.06 um apart.
The top's NW.b places are the same seam inside its quads, at the quads' own
places (5.75, 719.09) and (422.25, 719.09): (80.870, 771.490) in ``u_quad1``
(MX), (497.370, 2218.070) in ``u_quad0`` (R0) and (3541.310, 771.490) in
``u_quad3`` (R180).

The kit's ``run_drc.py`` (main and extra rules, deep mode, density left out)
on flat cuts of two stacked SRAMs, counting markers within 3 um of the seam:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Gap between the macros
     - Markers at the seam
   * - 0 um (route-17)
     - M2.b 1,034, NW.b 4
   * - 0.5 um
     - NW.b 132
   * - 1.26 um, 2.0 um, 2.1 um
     - none

This settles the question that ``11_quad_route.rst`` left open: the 1,036
M2.b and 4 NW.b1 markers that route-2's run with the extra rules found along
the same seam were real faults, not artefacts of the deck's tiles.

**Rings.** The top's VDD and VSS rings were 15 um wide and 3.0 um apart, with
TopMetal2 on the north and south sides. The three TM2.bR places lie in the
gap between the two rails, at the middle of the south side and of each half of
the north side, which the keep-out splits: each marker is one long edge pair
along a side. The kit's deck measures TM2.bR from every TopMetal2 edge to the
edges of the wide parts and leaves out edges that the two share; on a case of
two plain rails 3.0 um apart it marks nothing, and on a 4 um line 3.0 um from a
15 um rail it marks the pair once, at the middle of the run
(``tests/cases/tm2_rails.py``). Which edge along the top-route-13 rings the
deck read as not wide was not traced: top-route-13's GDS was not on this
machine, and the rings were rebuilt instead.

Fixes
-----

* ``flow/xbar_quad/floorplan.tcl``: SRAM1 stands 2.1 um above SRAM2 (five
  0.42 um tracks, so SRAM1's pins stay on the track grid), which clears NW.b,
  NW.b1 (1.8 um, different nets) and M2.b. The upper channel is 2.1 um
  narrower; every pin and every other macro keeps its place.
* ``flow/lagan_xbar/power.tcl``: the rings stand 5.0 um apart, 6 to 41 um from
  the die's edge, as the TopMetal2 straps' rails already did.
* ``scripts/window_drc.py`` and ``mk/window_drc.mk``: the kit's main and extra
  rules on bands along every SRAM's edges (quad) and every quad's and the die's
  edges (top), and the top's TopMetal2 and TopVia2 tables on the whole die, as
  the items ``signoff-window-drc-quad`` and ``signoff-window-drc-top`` of
  ``make signoff``.

The check on its own cases (``make check-window-drc-cases``, 22 minutes at
four threads):

.. code-block:: text

   seam_0   window_drc: rule M2.b: 1034 markers, at (0.410, 136.970), (1.235, 136.970), (1.725, 136.970)
            window_drc: rule NW.b: 4 markers, at (0.390, 136.970), (285.940, 136.970), (416.890, 136.970)
            window_drc: FAIL
   seam_2.1 window_drc: 0 markers counted in 0 rules
            window_drc: PASS
   rails_3  window_drc: rule TM2.bR: 1 markers, at (200.000, 16.500)
            window_drc: FAIL
   rails_5  window_drc: PASS
   check-window-drc-cases: PASS

A first version cut each group's windows into rectangles that tile them; the
kit's deck then marked shapes split between two rectangles (M1.d, M2.d, NW.e,
pSD.c at the split lines), so each band is now cut out whole and bands that
overlap go to different groups. One run of the extra rules crashed KLayout
(signal 11) while it freed its shape store after the deck's closing line, and
the runner dropped that deck's report; the check failed on it, and now runs
such a run once more.

route-18
--------

``make build/flow/xbar_quad/final.gds FLOW_THREADS=6 THREADS_xbar_quad=8`` from
synthesis, at commit d13b56b, in about 2.3 hours beside the check's trials.
The SRAMs stand at y = 7.56, 582.12, 721.19 and 1296.54 um.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - route-17
     - route-18
   * - Setup slack, slow corner (sign-off)
     - +0.146 ns
     - +0.023 ns
   * - Hold slack, fast corner (sign-off)
     - +0.058 ns
     - +0.062 ns
   * - Setup slack in shift
     - +15.52 ns
     - +15.43 ns
   * - Power, typical corner
     - 76.9 mW
     - 77.09 mW
   * - Static IR drop
     - 0.044%
     - 0.038%
   * - Clock pin slew
     - 49.7 ps
     - 45.1 ps
   * - Cell area
     - 825,398 um2
     - 826,283 um2
   * - Utilization (sign-off)
     - 53.9%
     - 53.9%
   * - Hold buffers
     - 1,321
     - 1,141

``signoff run signoff/xbar_quad.toml -j 4 --record``::

   SIGNOFF PASS xbar_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff-window-drc-quad`` on route-18's GDS, about 36 minutes at four
threads beside other runs::

   window_drc: 1782 markers at cuts left out
   window_drc: 0 markers counted in 0 rules
   window_drc: PASS

The same check on route-18's ``10_size`` GDS passed in 23 minutes. The
flow's ECO reports setup +0.115 ns after sizing on extracted wires and
+0.097 ns after the routed sizing pass (the flow's own extraction); sign-off
reads +0.023 ns. The quad's other items on route-18, each run alone:
scan shift 4 of 4 in 91 s; floorplan 13 of 13; hold area 2 of 2 (1,141 hold
buffers, 1.01% of the cell area); clock report 8 of 8 (each SRAM clocked 0.46
to 0.52 ns ahead of the register mean); stricter antenna deck, no gate over
200; BIST power 41.46 mW with IR drop 0.026% (``make signoff-bist-quad``),
which renews the top's hand entry from 41.47 mW.

top-route-14
------------

``make flow-final-top FLOW_THREADS=6 THREADS_xbar_quad=8 THREADS_lagan_xbar=10``
on route-18, with the rings 5.0 um apart, from 23:21 (route-18's views) to
02:13, about 2.9 hours, of which the stricter antenna deck took about 57
minutes. The flow's figures: no global-route overflow, no detailed-route
violation; after the routed sizing pass setup +0.402 ns and hold +0.030 ns
(the flow's extraction); the stricter deck marked one gate
(``fanout20136/A`` on ``quad_xb_in_data[509]``, 297.3 at Metal3), which the
``11_antenna`` stage gave a diode; ``12_slew`` found no net over the slew or
capacitance limit; the final reports give setup +0.351 ns in func, capture and
bist, +1.586 ns in shift, and hold +0.067 ns.

``window_drc.py`` on top-route-14's ``10_size`` GDS, at eight threads beside
the flow's antenna deck, took 82 minutes: 10 groups, 1,954,400 um2 of
windows, each quad's west and east bands about 40 minutes and its north and
south bands about 10. Then the TopVia2 and TopMetal2 tables on the whole die
took 156 s and found nothing::

   window_drc: 8118 markers at cuts left out
   window_drc: kit runner on 10_size.gds: exit 0 in 156 s
   window_drc: 0 markers counted in 0 rules
   window_drc: PASS

The top's items ran in one ``make signoff`` with ``SIGNOFF_ITEMS`` set to
them (the command is in the README's Status), from 02:24, beside the window
check on ``10_size`` until 02:31, a ``signoff-handoff`` run by hand and, at
the end, the routed pictures:

.. code-block:: text

   SIGNOFF PASS lagan_xbar: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff: signoff-top PASS in 2939 s (+0 to +2939 s)
   signoff: signoff-handoff PASS in 11 s (+2939 to +2950 s)
   signoff: signoff-views PASS in 32 s (+2950 to +2981 s)
   signoff: signoff-flat-timing PASS in 328 s (+2950 to +3278 s)
   signoff: signoff-hold-top PASS in 6 s (+3278 to +3284 s)
   signoff: signoff-floorplan-top PASS in 9 s (+3278 to +3287 s)
   signoff: signoff-reset-x PASS in 54 s (+3278 to +3332 s)
   signoff: signoff-clock-top PASS in 135 s (+3278 to +3412 s)
   signoff: signoff-antenna-top PASS in 3470 s (+0 to +3470 s)
   signoff: signoff-scan-shift-top PASS in 569 s (+2950 to +3519 s)
   signoff: signoff-bist-netlist PASS in 602 s (+2981 to +3583 s)
   signoff: signoff-window-drc-top PASS in 3676 s (+0 to +3676 s)
   signoff: signoff-alloc-iters PASS in 322 s (+3470 to +3792 s)
   signoff: signoff-bist-top PASS in 528 s (+3412 to +3940 s)
   signoff: 14 passed, 0 open, 0 failed in 3940 s

``signoff-handoff`` had been run once by hand at 02:42, so the item found its
views up to date. ``signoff-window-drc-top`` on the final GDS gave the same
result as on ``10_size``: 10 groups, 8,118 markers at cuts left out, the
TopVia2 and TopMetal2 tables on the whole die clean in 222 s, and::

   window_drc: 0 markers counted in 0 rules
   window_drc: PASS

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - top-route-13
     - top-route-14
   * - Setup slack, slow corner (sign-off)
     - +0.386 ns
     - +0.351 ns
   * - Hold slack, fast corner (output hold of ``tap_tdo``)
     - +0.026 ns
     - +0.040 ns
   * - Setup slack in shift
     - +1.72 ns
     - +1.586 ns
   * - Flat timing setup, hold, shift
     - +0.222, +0.026, +2.703 ns
     - +0.023, +0.042, +3.189 ns
   * - Power, typical corner
     - 337.8 mW
     - 338.7 mW
   * - Static IR drop
     - 0.788%
     - 0.809%
   * - Clock pin slew
     - 97.1 ps
     - 96.8 ps
   * - Cell area
     - 407,834 um2
     - 409,227 um2
   * - Hold buffers
     - 278
     - 200

Flat timing's worst setup path, +0.023 ns at the slow corner, runs in
``u_quad3`` from ``g_port[1].u_port.grant_port[2]`` (the quad's own worst
path); its worst hold, +0.042 ns at the fast corner, runs from the top's
``quad_xb_out_data[348]`` register into ``u_quad1``'s egress. The top's own
worst setup path runs from ``al_output_source[74]`` to
``quad_xb_out_data[467]``. Other items: views 25 of 25 (quad) and 26 of 26
(top), chain order 6 of 6 and 22 of 22, floorplan 20 of 20, hold area 2 of 2
(200 hold buffers, 0.35%), clock report 8 of 8 (each quad +0.018 to
+0.026 ns after the top's register mean), reset 9 of 9, scan shift 20 of 20,
BIST on the netlists 2 of 2, stricter antenna deck no gate over 200, BIST
IR drop 0.443% at 179.5 mW (estimate: the quads count with 41.46 mW entered
by hand).
