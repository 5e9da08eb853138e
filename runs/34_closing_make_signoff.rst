``make signoff`` of the mended RTL with the top's slew ECO (route-17, top-route-13)
=================================================================================

This run follows ``33_closing_make_signoff.rst``. It began as one ``make
signoff`` from a clean checkout of 9bf7be7, found a slew miss in the top that
the flow did not repair, and closed on commit b2bf269, which adds the top's
stage ``12_slew``.

Clean checkout of 9bf7be7
-------------------------

Command, in a fresh clone with an empty ``build/``, eight flow threads::

   make signoff SIGNOFF_FLAGS=--record FLAT_TIMING_JOBS=4

The quad's layout came out bit for bit as route-17's: its ``7_groute.odb`` and
``final.odb`` have the same SHA-256 as those of the route-17 trial (final
database ``5990a78f...``), so it is route-17 again, now built from a clean
checkout. Its GDS file differs in bytes, which was not traced further. The
clock script gave 30 far sinks and 19 nearer ones a buffer of their own, and
the quad's ``11_antenna`` stage routed a diode against one gate (200.2 at
Metal3), as in the trial.

Beside it, a trial top was built from route-17 in the worktree of the trial
(aea46df, whose flow files equal 9bf7be7's) at six flow threads. Its sign-off
failed one item group:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst _50158_/A 2.53 ns (at most 2.507), _50145_/Y 2.528 ns (at most 2.507)

The same pins failed in the shift, capture and bist modes. The clean
checkout's top, at eight threads, had reached the same databases: its
``7_groute.odb`` and ``10_size.odb`` have the same SHA-256 as the trial's, and
its ``10_size`` report lists the same two pins. Reports of the trial's
``9_eco`` and ``10_size`` (``flow/timing.tcl``, func mode) show no slew miss at
``9_eco`` and the miss at ``10_size``.

Cause. ``_50145_``, an ``sg13g2_nand3_1``, drives ``_16201_`` to one
``sg13g2_nand4_1`` 472 um away (121 um across and 351 um up). The size stage
checks slew and capacitance on the extracted wires of ``9_eco``, ahead of its
own routes, and resizes each remaining violator's driver to the next larger
cell of its function. The ``9_eco`` report lists no slew miss; after the
stage's own routes (128 nets changed, the two cells not moved) the pin read
2.53 ns, and nothing checked it again. Which change took it over the limit was
not traced. Had the check seen it, ``sg13g2_nand3`` has one size, so the
driver would have stayed as it was.

Fix (b2bf269). The top's final database now comes from a stage after
``11_antenna``, ``12_slew`` (``flow/slew_eco.tcl``). It extracts
``11_antenna``, reads the wires at all three corners, and puts an
``sg13g2_buf_8`` halfway between each driver over a slew or capacitance limit
and the centre of its loads. Only the changed nets are routed again. The
quad's final database stays its ``11_antenna`` stage, so none of the quad's
stage inputs change and route-17 stands.

The clean checkout's run did not reach the fix. Its top's stricter antenna
stage, with the trial's stages and sign-off runs beside it, stopped at its
time-out:

.. code-block:: text

   antenna_marks: FAIL time-out after 3600 s, KLayout stopped

The trial's own deck, on the same ``10_size`` database, had taken 52.8 minutes.

Closing run, b2bf269
--------------------

The closing run is ``make signoff`` in a worktree of b2bf269 whose ``build/``
held copies of route-17's stages (eight threads) and of the trial top's
through ``11_antenna`` (six threads)::

   make signoff FLOW_THREADS=6 THREADS_xbar_quad=8 SIGNOFF_FLAGS=--record FLAT_TIMING_JOBS=4

Their stage digests match b2bf269's files at those thread counts, so make
ran ``12_slew``, the top's final database and GDS, and then every item. It
is not a clean-checkout run: the layouts through ``11_antenna`` come from the
runs above, whose databases agree with the clean checkout's where both
exist. The stage found the one net:

.. code-block:: text

   flow: 1 nets over the slew or capacitance limit on the extracted wires of 11_antenna
   flow: _50145_/Y drives _16201_ (1 loads): sg13g2_buf_8 at 1782.6, 1576.6
   flow: 2 nets routed again
   flow: slew ECO route violations 0, antenna violations 0

Results
-------

.. code-block:: text

   SIGNOFF PASS xbar_quad: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lagan_xbar: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Record is not applicable because each run wrote its figures to
``runs/signoff.csv``, and lock because the worktree has no locked copy.
``signoff lock`` in the project's own checkout gave ``LOCK PASS`` (0 of 2
locked files missing or changed).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``xbar_quad``, route-17 (route-14)
     - ``lagan_xbar``, top-route-13 (top-route-10)
   * - Setup, slow corner, func, capture and bist
     - +0.146 ns (+0.225)
     - +0.386 ns (+0.362)
   * - Hold, every corner
     - +0.058 ns (+0.080)
     - +0.026 ns (+0.027)
   * - Setup in shift mode
     - +15.52 ns (+15.50)
     - +1.72 ns (+2.04)
   * - Cell area (sign-off)
     - 825,398 um2 (816,961)
     - 407,834 um2 (411,196)
   * - Power, typical corner
     - 76.9 mW (78.3)
     - 337.8 mW (343.7)
   * - Static IR drop
     - 0.044% (0.076%)
     - 0.788% (0.807%)
   * - Clock pin slew, typical corner
     - 49.7 ps (65.3)
     - 97.1 ps (93.0)
   * - Mutants caught, all and control
     - 86.7% and 80% (90% and 80%)
     - 93.3% and 85% (93.3% and 85%)
   * - Coverage, lines and branches
     - 100% and 100%
     - 99.6% and 99.5%

The top's worst hold path is the output hold of ``tap_tdo`` at the fast
corner (+0.026 ns), and its worst setup path runs from ``al_output_busy[3]``
to ``al_output_source[22]``. ``runs/paths/xbar_quad_route17.txt`` and
``runs/paths/lagan_xbar_top_route13.txt`` hold both levels' worst paths
(``scripts/path_excerpts.py``).

Mutant survivors, as sign-off's notes list them:

.. code-block:: text

   xbar_quad   4 (all)      xbar_q_bist_collar.sv:81 g_port[1] check_valid_q stuck at 0
   xbar_quad   17 (all)     xbar_q_desc_table.sv:142 g_port[1] pair_q value after priority_at_least[i] stuck at 0
   xbar_quad   22 (all)     xbar_q_desc_table.sv:160 g_port[2] dest_is_active[13] stuck at 0
   xbar_quad   24 (all)     xbar_q_desc_table.sv:168 g_port[0] dest_active[0] stuck at 1 in create_eligible
   xbar_quad   90 (control) xbar_q_desc_table.sv:70 g_port[1] write_index == 4'(d) stuck at 1 in write_here
   xbar_quad   98, 104      xbar_q_desc_table.sv:144 g_port[2] g_entry[11] static gate enable stuck at 0
   xbar_quad   107          xbar_q_desc_table.sv:115 g_port[0] g_entry[13].complete_q stuck at 0
   lagan_xbar  28 (all)     xbar_q_desc_table.sv:149 u_quad3 g_port[0] ahead[63] (entry 3, bit 15) inverted
   lagan_xbar  31 (all)     xbar_q_request.sv:98 top_four[15] inverted, bit 9
   lagan_xbar  92 (control) xbar_bist_ctrl.sv:190 bist_read stuck at 0
   lagan_xbar  97 (control) xbar_q_ingress.sv:118 drop_q never reset
   lagan_xbar  107          xbar_bist_ctrl.sv:125 accept stuck at 1

The testbench's README gives the reason for 4, 22, 98, 104 and 107 in the
quad and for all five at the top. Survivors 17, 24 and 90 of the quad were not
traced to a descriptor entry, so whether the reason of entries 12 to 15 covers
them is not known, and no better test was written for them.

The project's own items, as ``make signoff`` listed them:

.. code-block:: text

   signoff: signoff-scan-shift-quad PASS in 118 s
   signoff: signoff-reset-x PASS in 47 s
   signoff: signoff-floorplan-quad PASS in 4 s
   signoff: signoff-floorplan-top PASS in 8 s
   signoff: signoff-hold-quad PASS in 5 s
   signoff: signoff-hold-top PASS in 5 s
   signoff: signoff-clock-quad PASS in 116 s
   signoff: signoff-clock-top PASS in 97 s
   signoff: signoff-handoff PASS in 673 s
   signoff: signoff-scan-shift-top PASS in 684 s
   signoff: signoff-bist-netlist PASS in 691 s
   signoff: signoff-alloc-iters PASS in 271 s
   signoff: signoff-quad PASS in 1108 s
   signoff: signoff-bist-quad PASS in 730 s
   signoff: signoff-bist-top FAIL in 1 s
   signoff: signoff-top PASS in 1715 s
   signoff: signoff-views PASS in 22 s
   signoff: signoff-antenna-quad PASS in 1368 s
   signoff: signoff-flat-timing PASS in 268 s
   signoff: signoff-antenna-top PASS in 3499 s
   signoff: 19 passed, 0 open, 1 failed in 6322 s

- Hand-off views checked against the run's sign-off reports: quad 25 of 25,
  top 26 of 26; the top's chain order 22 of 22.
- Scan shift: quad 4 of 4 chains, top 20 of 20.
- BIST on the netlists: fault-free and planted fault, 21 checks each.
- Four-state reset: 9 of 9.
- Floorplan: quad 13 of 13 (utilization 53.6%), top 20 of 20.
- Hold area: quad 1,321 hold buffers, 1.16% of cell area; top 278, 0.49%.
- Clock reports: SRAMs 0.37 to 0.49 ns ahead of the quad's register mean;
  the quads' registers +0.079 to +0.082 ns after the top's mean (typical).
- Allocator iterations: 10.95, 10.55 and 10.72 beats per cycle at 1, 2 and 3.
- Flat timing, every mode, slow and fast corners: 8 of 8; setup +0.222 ns
  (func, slow, inside ``u_quad0``), hold +0.026 ns (fast, ``tap_tdo``).
- Stricter antenna deck: quad, no gate over 200 (22.8 minutes). Top, no gate over
  200 with route-17 inside: KLayout finished in 58.3 minutes, under the item's
  3,600 s time-out, with the release runs beside it.
- BIST IR drop: the quad's run gave 0.040% at 41.47 mW. The top's item
  stopped, since the quad's BIST power entered by hand (42.94 mW, from
  route-14) was more than 1% off the new run's. Commit 6008d69 renewed the
  entry to 41.47 mW, and ``make signoff-bist-top`` was run again in the same
  worktree after the other items: the top's
  BIST IR drop is 0.430% at 179.7 mW (VDD; VSS 0.378%), an estimate, since the
  quads count with the entered power.

The chain tables of the test note were regenerated from route-17's and
top-route-13's stitch reports. The quad's chains are route-16's, since
route-17 was rebuilt from its clock tree; the top's order changed with its new
placement, and every chain kept its length, so ``SCAN_INFO`` stands.

``make flow-routed-pictures`` drew both routed levels of this run into
``xbar_quad_routed.png`` and ``lagan_xbar_routed.png``.

Release runs
------------

``signoff run signoff/NAME.toml --release`` on this run's layouts, each level
in a clone of 667604e, whose ``runs/signoff.csv`` holds this run's figures,
with ``build/flow`` linked to the run's layouts; the top's clone linked
``build/signoff/xbar_quad`` to the run's quad sign-off. The quad ran at three
jobs and the top at four, beside the top's stricter antenna item:

.. code-block:: text

   SIGNOFF PASS xbar_quad: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS lagan_xbar: 30 passed; not applicable: lock, frozen, rebuilt, faults

What failed or went unchecked
-----------------------------

- No single clean-checkout ``make signoff`` built these layouts from end to
  end: the clean clone of 9bf7be7 stopped at the top's stricter antenna stage,
  and the closing run reused its stages from that clone's twin runs.
- The clean clone's stop was a time-out of the flow's deck (3,600 s) with
  other runs beside it; the stage has little room on a loaded machine.
- ``signoff-bist-top`` failed once in the run on a stale hand entry, before
  its rerun.
- The top's stricter antenna item passed in 58.3 minutes against the same
  3,600 s limit, with the release runs beside it.
- Three of the quad's mutant survivors (17, 24 and 90) were not traced in
  the run, and got no better test. Read afterwards from this run's mutated
  netlist, 17 is the age-order bit of entries 2 and 13 written when entry 13
  is created and 90 is ``write_here[13]`` set by every write, both cases of
  entries 12 to 15 that the testbench's README already gave; 24 is new there,
  a create at the cycle in which output 0's deactivation reaches the quad.
- The quad has no stage like ``12_slew``; a slew miss left by its size
  stage's routes would be found only by sign-off.
- Which change of the size stage's routes took ``_16201_`` over the limit
  was not traced.
