``make signoff`` from a clean checkout (route-14, top-route-10): the closing run of release 1.2
===============================================================================================

Command, in a fresh clone with an empty ``build/``, eight flow threads::

   make signoff SIGNOFF_FLAGS=--record FLAT_TIMING_JOBS=4

The run started at 01:21 on commit 03b0b33. At 01:32, while the quad's global
route was running, it was stopped and the clone moved to commit 1f3ed19, which
keeps the quad's input diodes beside their pins (``27_strict_antenna.rst``) and
differs from 03b0b33 only in ``flow/xbar_quad/antenna.tcl`` and in documents.
``make signoff`` then ran again in the same build. The stages that had ended
(synthesis to the clock tree) were kept by their content digests, which do not
cover that file, and every later stage of both levels was built from 1f3ed19.
The quad's layout took 57 minutes and the top's 70. The sign-off items ran side
by side from 03:32 (``scripts/run_items.py``, 15 cores).

Against release 1.1 (``25_closing_make_signoff.rst``) the run has the quad's
antenna figures in its LEF (``flow/lef_antenna.py``), the quad's diodes beside
its SRAM inputs, the top's setup repair margins of ``28_top_margin.rst``, the
hand-off views and their check as items, the stricter antenna deck as items of
both levels, and the bench's new checks (``26_mutant_survivors.rst``).

.. code-block:: text

   SIGNOFF PASS xbar_quad: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lagan_xbar: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Both levels pass sign-off. The quad is route-14 and the top top-route-10. Lock
is not applicable in a clone without the locked copy of the limits, and record
because the run wrote its figures to ``runs/signoff.csv`` (``--record``).

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``xbar_quad``, route-14 (route-13)
     - ``lagan_xbar``, top-route-10 (top-route-8)
   * - Setup, slow corner, func, capture and bist
     - +0.225 ns (+0.234)
     - +0.362 ns (+0.074)
   * - Hold, every corner
     - +0.080 ns (+0.072)
     - +0.027 ns (+0.034), a removal check on ``rst_n``
   * - Setup in shift mode
     - +15.50 ns (+15.51)
     - +2.04 ns (+1.63)
   * - Utilization (sign-off)
     - 53.5% (53.4%)
     - 83.5%, quads in (83.5%)
   * - Cell area (sign-off)
     - 816,961 um2 (813,385)
     - 411,196 um2 (411,566)
   * - Power, typical corner
     - 78.3 mW (78.2)
     - 343.7 mW (343.2)
   * - Static IR drop
     - 0.076% (0.073%)
     - 0.807% (0.805%)
   * - Clock pin slew, typical corner
     - 65.3 ps (68.3)
     - 93.0 ps (92.6)
   * - Mutants caught, all and control
     - 90% and 80% (same)
     - 93.3% and 85% (86.7% and 80%)
   * - Coverage, lines and branches
     - 100% and 100%
     - 99.6% and 99.5%
   * - DRC, LVS, antenna (sign-off)
     - clean
     - clean, with the quad's gate areas seen for the first time

The worst paths of both levels are in ``paths/xbar_quad_route14.txt`` and
``paths/lagan_xbar_top_route10.txt``. The top's worst setup path now runs from
``al_output_busy[10]`` to ``al_output_source[120]`` at +0.362 ns.

The project's own checks
------------------------

.. code-block:: text

   signoff-flat-timing: func slow setup 0.225, fast hold 0.040; 8 passed, 0 failed
   signoff-views: check_views: 25 passed, 0 failed (quad); 26 passed, 0 failed (top)
   signoff-antenna-quad: FAIL xbar_quad: 4 gate shapes over the limit, worst 200.2
   signoff-antenna-top: FAIL lagan_xbar: 12 gate shapes over the limit, worst 219.1
   signoff: 18 passed, 0 open, 2 failed in 4052 s

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Result
   * - Flat timing, every mode
     - Setup +0.225 ns at the slow corner (inside the quad), hold +0.040 ns
       at the fast corner
   * - Hand-off views and manifest
     - Written from the signed-off databases (``signoff-handoff``), matching
       their manifest; ``check_views.py`` quad 25 of 25, top 26 of 26
   * - Stricter antenna deck, quad
     - FAIL: two gates at 200.2 on Metal4, an ``sg13g2_buf_2`` and an
       ``sg13g2_sdfrbpq_1``. The three SRAM-input marks of route-13 are gone
   * - Stricter antenna deck, top
     - FAIL: six gates, 12 shapes (35.6 minutes at four threads). An input
       buffer of ``u_quad2`` beside its spine edge at 219.1 (Metal3), marked
       only with the top's wiring; three in the top's own cells at 214.2 (an
       ``sg13g2_buf_1``, Metal3), 200.3 and 200.0 (Metal4); and the quad's own
       two at 200.2
   * - Scan shift
     - quad 4 of 4 chains, top 20 of 20
   * - BIST through the TAP on the final netlists
     - fault-free and with a planted fault, 21 checks each
   * - Reset-x, floorplan, hold area
     - 9 of 9; quad 53.2% and 13 of 13, top 20 of 20; hold buffers 0.96% of
       the quad's cell area and 0.37% of the top's
   * - Clock reports
     - each quad's registers +0.072 to +0.078 ns after the top's mean at the
       typical corner (limit 0.25 ns)
   * - BIST IR drop
     - quad 0.069% at 43.13 mW; top 0.438% at 185.3 mW, an estimate, since
       the quads count with the entered 42.94 mW (0.4% from the quad's run)
   * - Allocator iterations
     - 10.95, 10.55 and 10.72 beats per cycle at 1, 2 and 3 iterations

None of these nets has been traced. At 200.0 to 200.3 the gates are of the
size that OpenROAD read just under its own limit on top-route-9, the kind that
the top's new ``11_antenna`` stage repairs (``29_strict_antenna_top.rst``).
That stage came after this run's commit, leaves gates inside a quad to the
quad, and does not yet run on the quad.

Targets against measured results
--------------------------------

The requirements' targets against this run's figures, from its ``signoff run
--record`` of each level and from the project's items named in the last
column:

.. list-table::
   :header-rows: 1
   :widths: 24 24 30 22

   * - Target
     - Limit
     - Measured
     - Run
   * - Setup slack at 125 MHz, slow corner, func, capture and bist
     - 0 ns
     - quad +0.225 ns, top +0.362 ns
     - sign-off on route-14 and top-route-10
   * - Hold slack, every corner
     - 0 ns
     - quad +0.080 ns, top +0.027 ns
     - sign-off on route-14 and top-route-10
   * - Setup slack in shift mode (25 MHz)
     - 0 ns
     - quad +15.50 ns, top +2.04 ns
     - sign-off on route-14 and top-route-10
   * - Flat timing of both levels, every mode, slow and fast corners
     - 0 ns
     - setup +0.225 ns (func, slow); hold +0.040 ns (fast)
     - ``make signoff-flat-timing`` on route-14 and top-route-10
   * - Sustained permutation, 69-beat packets, 16 ports at x4
     - at least 16 beats per cycle
     - 16.0
     - sign-off bench on route-14 and top-route-10
   * - Packet head to egress between ports of equal width
     - at most 16 cycles
     - 10
     - sign-off bench on route-14 and top-route-10
   * - Power, typical corner, sustained workload
     - about 250 mW assumed
     - 343.7 mW (each quad 78.3 mW)
     - sign-off on top-route-10 and route-14
   * - Static IR drop
     - quad 0.6%, top 1.0%
     - quad 0.076%, top 0.807%
     - sign-off on route-14 and top-route-10
   * - Static IR drop in BIST
     - quad 0.6%, top 1.0%
     - quad 0.069% at 43.13 mW; top 0.438% at 185.3 mW (estimate: the quads
       count with the BIST power entered by hand)
     - ``make signoff-bist-quad`` and ``make signoff-bist-top`` on route-14 and
       top-route-10
   * - Die area (outline of RTL freeze)
     - quad 2,250,000 to 2,340,000 um2, top at most 12,100,000 um2
     - quad 2,287,435 um2 (1,583 by 1,445 um), top 12,087,680 um2 (4,040 by
       2,992 um)
     - sign-off goals on route-14 and top-route-10
   * - Quad utilization
     - 53%
     - 53.5% (sign-off)
     - route-14
   * - DRC, LVS, antenna, routing
     - clean
     - clean at both levels, the top's antenna check with the quad's gate areas
     - sign-off on route-14 and top-route-10
   * - Stricter antenna deck, every gate
     - ratio 200
     - fails: quad 2 gates (worst 200.2); top 6 gates (worst 219.1)
     - ``make signoff-antenna-quad``, ``-top`` on route-14 and top-route-10
   * - Clock pin slew, typical corner
     - 150 ps
     - quad 65.3 ps, top 93.0 ps at most
     - sign-off on route-14 and top-route-10
   * - Slew, capacitance, fanout
     - Liberty's
     - no miss at either level
     - sign-off on route-14 and top-route-10
   * - Port buffers
     - at every port
     - both levels, the quads' 16 scan outputs included
     - sign-off on route-14 and top-route-10
   * - Scan shift through every chain
     - all pass
     - quad 4 of 4; top 20 of 20
     - ``make signoff-scan-shift-quad``, ``-top`` on route-14 and top-route-10
   * - Mutants caught, all and control
     - 85% and 70%
     - quad 90% and 80%, top 93.3% and 85%
     - sign-off on route-14 and top-route-10
   * - Line and branch coverage
     - 90%
     - quad 100%, top 99.6% and 99.5%
     - sign-off coverage
   * - Cells, buffers and ties aside
     - 1.5 times the locked plan: quad at most 42,000 (28,000 planned), top at
       most 51,000 (34,000 planned)
     - quad 37,005, top 25,995
     - sign-off size check on route-14 and top-route-10
   * - Uniform random traffic at full load
     - (reported)
     - 10.95, 10.55 and 10.72 beats per cycle at 1, 2 and 3 allocator
       iterations
     - ``make signoff-alloc-iters`` in the same run

Release runs
------------

``signoff run --release`` on this run's layouts, each level in a clone of the
commit whose ``runs/signoff.csv`` holds that level's figures from this run, six
jobs each, beside the run's last items:

.. code-block:: text

   clone of 6884a6b:
   SIGNOFF PASS xbar_quad: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   clone of 07f9545:
   SIGNOFF PASS lagan_xbar: 30 passed; not applicable: lock, frozen, rebuilt, faults

The quad's release run took 16 minutes and the top's 23, each sharing the
machine with the run's last items. Both levels are
signed off by the sign-off command on these layouts. This is release 1.2.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (route-13, top-route-8)
     - Release 1.2 (route-14, top-route-10)
   * - Setup, slow corner, top (sign-off)
     - +0.074 ns
     - +0.362 ns
   * - Setup, slow corner, quad (sign-off)
     - +0.234 ns
     - +0.225 ns
   * - Flat timing, setup and hold
     - +0.074 ns, +0.034 ns
     - +0.225 ns, +0.040 ns
   * - Hold, top and quad (sign-off)
     - +0.034 ns, +0.072 ns
     - +0.027 ns, +0.080 ns
   * - Quad pins' antenna figures in the LEF
     - none (the top's antenna check skipped the quads' inputs)
     - 886 of 887 signal pins, checked at the top
   * - Stricter antenna deck
     - not an item; top 6 gates over 200 (worst 415.5)
     - items of ``make signoff``: quad 2 gates (worst 200.2), top 6 gates
       (worst 219.1), both FAIL
   * - Hand-off views
     - a second build with equal DEF checksums
     - written and checked in the same run, with a checksum manifest
   * - Top mutants, all and control
     - 86.7% and 80%
     - 93.3% and 85%
   * - Power, top
     - 343.2 mW
     - 343.7 mW
   * - Own sign-off checks
     - 16 of 16
     - 16 of 18, the two stricter antenna items failing
   * - Layout time (quad, top)
     - 53 and 70 minutes
     - 57 and 70 minutes

What failed or went unchecked
-----------------------------

- The stricter antenna deck fails at both levels (above). The top's
  ``11_antenna`` stage, which repairs such marks on the sized top, came after
  this run's commit, and no stage yet runs it on the quad.
- The run was stopped once, at the quad's global route, and resumed on
  1f3ed19; the stages it kept are the ones whose inputs the two commits share.
- ``make ci`` on this commit ran at six cores beside the run (1,392 s), not on
  an idle machine.
