``make signoff`` from a clean checkout of the mended RTL (route-16, top-route-12)
=================================================================================

Command, in a fresh clone with an empty ``build/``, eight flow threads::

   make signoff SIGNOFF_FLAGS=--record FLAT_TIMING_JOBS=4

The run carries the two RTL mends of ``32_rtl_faults.rst``. It began at 15:49
on commit 529fbc3 and was stopped twice, each time resumed in the same build
with the stages whose inputs had not changed kept by their content digests:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Commit
     - Change
     - Stages built from it
   * - 529fbc3
     - the mends, ``SCAN_INFO``, and a change of the antenna stage that was
       reverted in c146097 before any stage read it
     - both levels' synthesis, the quad to its global route
   * - 07ed2a5, c146097
     - the bench's new probe, the skew test and documents; the revert
     - the quad's detailed route and ECO to ``9_eco``, and ``10_size`` to GDS
       of route-15, whose sign-off failed one SRAM pin's slew; top-route-11,
       stopped at its clock tree
   * - e395397, 6cb6c76
     - the top's clock balance keeps the quads' branch on the port's net;
       the size stage matches violators on bus pins
     - the quad's ``10_size`` to GDS (route-16), the top from its floorplan
       (top-route-12), and every sign-off item

Route-15 and top-route-11
-------------------------

Route-15's quad read, in an early sign-off run of its own:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst g_port[2].u_port.u_sram.u_macro/A_ADDR[1] 0.6403 ns (at most 0.5952)

The flow's own report of ``11_antenna`` showed the same miss. The size stage's
last pass resizes the driver of every remaining slew or capacitance violator,
but its pattern read only pin names of word characters and skipped the SRAM's
bus pin. With brackets matched (6cb6c76), route-16's size stage took the driver
``place12603`` from ``sg13g2_buf_1`` to ``sg13g2_buf_2``, and the miss was gone.

Top-route-11 stopped in its clock tree:

.. code-block:: text

   flow: quad registers at 3.746 ns, top registers at 2.637 ns
   flow: 40 delay buffers ahead of the register trees: quad registers at 8.977 ns, top registers at 7.619 ns
   [INFO RSZ-0032] Inserted 3311 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

``repair_clock_nets`` had buffered the ``clk`` port's net, so one buffer fed
both the quads' branch and the register trees, and the balance loop put its
delay stages in front of both. The quads' branch root, 50 um from the port, is
now moved back onto the port's net before the balance (e395397). On
top-route-12 the balance took 7 stages, quad registers at 3.665 ns and the
top's at 3.679 ns, with 153 hold buffers at the tree.

Results
-------

The run was stopped again once the top's stricter antenna stage had begun, at
19:35, so that the top's sign-off could start as soon as its layout was done,
ahead of the other items. The top's layout was then finished alone (``make flow-final-top``), and only the
top's sign-off (``make signoff-top SIGNOFF_FLAGS=--record``) and its stricter
antenna item ran, side by side. The quad's sign-off had already run on
route-16 with ``--record`` at six jobs, and the top's levels check read that
run.

.. code-block:: text

   SIGNOFF FAIL xbar_quad (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL lagan_xbar (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``xbar_quad``, route-16 (route-14)
     - ``lagan_xbar``, top-route-12 (top-route-10)
   * - Setup, slow corner, func, capture and bist
     - +0.188 ns (+0.225)
     - +0.353 ns (+0.362)
   * - Hold, every corner
     - +0.031 ns (+0.080)
     - +0.022 ns (+0.027)
   * - Setup in shift mode
     - +15.57 ns (+15.50)
     - +1.80 ns (+2.04)
   * - Cell area (sign-off)
     - 825,550 um2 (816,961)
     - 409,692 um2 (411,196)
   * - Power, typical corner
     - 76.7 mW (78.3)
     - 337.5 mW (343.7)
   * - Static IR drop
     - 0.045% (0.076%)
     - 0.788% (0.807%)
   * - Clock pin slew, typical corner
     - 152.98 ps (65.3), over the 150 ps limit
     - 77.5 ps (93.0)
   * - Mutants caught, all and control
     - 86.7% and 80% (90% and 80%)
     - 93.3% and 85% (93.3% and 85%)
   * - Coverage, lines and branches
     - 100% and 100%
     - 99.6% and 99.5%

The top's worst hold path is now inside the TAP, from ``state[7]`` to
``data_register[7]`` on ``tck`` at the fast corner (+0.022 ns). Release 1.2's
was a removal check from ``rst_n`` (+0.027 ns).

``make flow-routed-pictures`` drew both routed levels of this run into
``xbar_quad_routed.png`` and ``lagan_xbar_routed.png``.

The quad's mutant draw changed with the ingress's RTL. Its survivors lie in
the descriptor table and the BIST collar, the modules of release 1.2's
survivors (testbench README), but they were not compared one by one.

Of the project's own items only the top's stricter antenna deck ran:

.. code-block:: text

   strict_antenna: KLayout finished in 50.1 min
   strict_antenna: 0 items in .../build/checks/antenna/lagan_xbar/lagan_xbar.lyrdb, 0 gate shapes
   strict_antenna: PASS lagan_xbar: no gate over 200

The deck reads the top's GDS with route-16 inside it, so no gate of either
level stands over 200 in top-route-12. The top's own ``11_antenna`` stage had
marked three gates (320.9, 319.6 and 310.4, input pins of buffers) and routed a
diode against each.

The quad's stricter deck, run by its own ``11_antenna`` stage on route-16's
sized database, marked no gate over 200 (18.8 minutes), so route-16's final
database is that sized one unchanged. The other own items of ``make signoff``
did not run on this layout: hand-off views and their check, flat timing, scan
shift, BIST on the netlists, the four-state reset check, the floorplan and
hold-area checks, the clock reports, BIST IR drop, the allocator iterations,
and the quad's stricter antenna item.

Route-16's clock slew
---------------------

The quad's one failing item is a clock pin slew at the typical corner:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 152.98 ps (at most 150), g_port[1].u_port.bist_a_data[14]$_DFF_P_/CLK; 1 of 6111 pins over

The tree builder hung that register on ``clknet_7_33_0_clk_regs``, a level-7
net of 1,251 um that also feeds three leaf buffers, 55 um from the net's
driver. The clock script gives a buffer of its own only to a sink more than
100 um from its trunk net's driver, so this one stayed on the trunk and saw the
trunk's slew. Nineteen registers of route-16 sit on such nets. Commit aea46df
gives every sink on a net that feeds the builder's buffers a ``sg13g2_buf_8``
beside it, which also puts it at the leaf level with the other registers.

Route-17 is route-16 rebuilt from its clock tree with commit aea46df, in a
worktree of that commit with route-16's build copied in, so that synthesis to
the stitched placement were kept by their digests. The clock script gave 30
far sinks and 19 nearer ones a buffer of their own. The quad's own
``11_antenna`` stage marked one gate (``sg13g2_sdfrbpq_1``, pin D, 200.2 at
Metal3) and routed a diode against it. Sign-off at five jobs:

.. code-block:: text

   SIGNOFF PASS xbar_quad: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - route-16
     - route-17
   * - Clock pin slew, typical corner
     - 152.98 ps
     - 49.66 ps
   * - Setup, slow corner
     - +0.188 ns
     - +0.146 ns
   * - Hold, every corner
     - +0.031 ns
     - +0.058 ns
   * - Setup in shift mode
     - +15.57 ns
     - +15.52 ns
   * - Cell area
     - 825,550 um2
     - 825,398 um2
   * - Power, typical corner
     - 76.7 mW
     - 76.9 mW
   * - Static IR drop
     - 0.045%
     - 0.044%

The top was not rebuilt on route-17, and the stricter deck was not run on
route-17's final database, so the diode's effect on that one gate is not
checked.

What failed or went unchecked
-----------------------------

- Route-16 fails sign-off's clock slew on one pin, and the top's levels check
  fails with it. The fix passed on route-17 alone, and the top was not rebuilt
  on route-17, so no layout of the mended RTL is signed off at both levels.
- ``make signoff`` did not run its items: the quad's and the top's sign-off
  ran on their own, the quad's at six jobs with ``--record`` before the top was
  done, and of the project's own items only the top's stricter antenna deck.
  No release run was made.
- The quad's sign-off on route-16 and the trial's on route-17 shared the
  machine with the top's layout, at six and five jobs.
- The stricter deck was not run on route-17's final database.
