IR drop in BIST at both levels (route-7, top-route-4)
=====================================================

The specification's IR-drop budget holds in BIST too, when all 16 SRAMs run
March C- at once: 0.6% for the quad and 1.0% for the top. Two sign-off variants
measure it with the activity of the bench's ``tap_bist`` run, counted between
its ``bist_start_ns`` and ``bist_end_ns`` figures (31,614 to 74,713 ns, of which
BIST takes 95%):

- ``signoff/xbar_quad_bist.toml`` adds this workload to the quad's
  configuration. Its power is that of ``u_quad0``, the instance that the quad's
  bench names.
- ``signoff/lagan_xbar_bist.toml`` does the same for the top, and counts each
  quad with the quad's BIST power instead of its workload power.

Commands
--------

On the build that holds route-7 and top-route-4 (``build/flow``, a link to the
build folder ``s11``)::

   make signoff-bist-quad SIGNOFF_JOBS=4 SIGNOFF_BIST_OUT=/var/cache/lagan-xbar/build/bistir
   make signoff-bist-top SIGNOFF_JOBS=4 SIGNOFF_BIST_OUT=/var/cache/lagan-xbar/build/bistir

Each target runs ``signoff run ... --only bench,power,ir -j 4`` with its own
``--out`` (``bistir/xbar_quad_bist``, ``bistir/lagan_xbar_bist``). The quad took
8 minutes and the top 5. Both targets are items of ``make signoff``, which
runs them into ``build/signoff`` unless you set ``SIGNOFF_BIST_OUT``, and lists
each as PASS when its three checks pass (the verdict is PARTIAL).

The runs used an export of commit 9ddccef with the new files added, because
the working tree then held later RTL and bench edits that route-7 and
top-route-4 were not built from. Nothing was written into ``build/flow``
(checked with ``find -newer`` on the build's folders after the runs).

Results
-------

The two logs, with the items of ``report.json`` below each:

.. code-block:: text

   PASS  power        3 of 3 items passed, 300 s
   PASS  ir           2 of 2 items passed, 482 s
   SIGNOFF PARTIAL xbar_quad_bist (not signed off): 3 passed; not run: ...
     total      42.36 mW on the run test=tap_bist, mode func, corner typ_1p20V_25C
     drop/VSS   0.033 % (at most 0.6), 0.396 mV at clkbuf_7_26__f_clk_regs (678.48, 551.49)
     drop/VDD   0.0265 % (at most 0.6), 0.318 mV at clkbuf_2_2_1_clk (561.557, 940.767)

   signoff-bist-top: quad BIST power 42.36 mW in .../xbar_quad_bist/report.json, 42.36 mW entered
   PASS  power        5 of 5 items passed, 145 s
           note: the power of xbar_quad is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 305 s
   SIGNOFF PARTIAL lagan_xbar_bist (not signed off): 3 passed; not run: ...
     total      181.9 mW on the run test=tap_bist, mode func, corner typ_1p20V_25C
     drop/VSS   0.42933 % (at most 1), 5.15 mV at quad_clock_east (2201.04, 1473.81)
     drop/VDD   0.4595 % (at most 1), 5.51 mV at quad_clock_east (2201.04, 1470.93)

The workload rows come from the first ``make signoff`` run on route-7 and
top-route-4, and the row with the quads at their workload power from the
earlier BIST run on top-route-4.

.. list-table::
   :header-rows: 1
   :widths: 10 34 12 12 12 10

   * - Level
     - Activity
     - Power (mW)
     - Drop VDD
     - Drop VSS
     - Limit
   * - quad
     - BIST, ``u_quad0``
     - 42.36
     - 0.027%
     - 0.033%
     - 0.6%
   * - quad
     - sustained workload
     - 78.06
     - 0.037%
     - 0.039%
     - 0.6%
   * - top
     - BIST, each quad at 42.36 mW
     - 181.86
     - 0.460%
     - 0.429%
     - 1.0%
   * - top
     - BIST, each quad at its workload 78.06 mW
     - 324.67
     - 0.775%
     - 0.722%
     - 1.0%
   * - top
     - sustained workload
     - 340.02
     - 0.859%
     - 0.808%
     - 1.0%

Both levels are within their shares in BIST. BIST draws less than the
workload, because each SRAM does one access a cycle instead of a write and a
read, and no packets move. Of the quad's 42.36 mW, the four SRAMs take
6.96 mW (27.40 in the workload), the clock tree 16.67 and the registers 16.92.
The top's own cells take 12.42 mW in BIST.

Why u_quad0 stands for all four
-------------------------------

The BIST controller drives the same sequence into every quad with the mask
``16'hFFFF``. In the top run's activity, every clock, reset and BIST pin of
the four quads has the same toggle rate and duty, and so has every
configuration pin but two constant ``cfg_addr`` bits. The quads differ only on
the idle link inputs, which the bench fills with random data while
``rx_valid`` is low (toggle totals within 0.14% of each other). That random
data counts power in whatever logic the link inputs reach, so the figure errs
high against a link that holds still.

What the top's figure rests on
------------------------------

Sign-off counts a hardened block at the top with the power of a whole run of
that block, found under ``build/signoff`` or at the ``report`` of its
``[[macro]]``. It cannot take the quad's BIST run as these targets make it:

- A run with ``--only`` is not taken, even under the name ``xbar_quad``. The
  top then counts each quad at 0 mW (the note above), and its power read
  12.42 mW.
- ``report`` can be given only in the quad's ``[[macro]]`` of
  ``signoff/lagan_xbar.toml``. A second entry of that name in the BIST variant
  passes ``signoff validate``, but the run still counted the quads at 78.06 mW.
- A whole run of ``xbar_quad_bist`` was taken through ``report`` in a copy of
  the top's configuration (42.36 mW a quad). It repeats the quad's whole
  sign-off, 24 minutes at ``-j 4``, and ends ``SIGNOFF FAIL`` on its own: the
  pending rows for slack and electrical name ``xbar_quad``, and
  ``runs/signoff.csv`` has no rows for the variant. It also failed goals on
  the die area bound that the limits then held.

None of these is a fault of the command, so no row starts with 'tool:'. In
their place, ``signoff/lagan_xbar_bist.toml`` enters the quad run's power as
``power.macro_mw.xbar_quad = 42.36``. Before the top runs,
``make signoff-bist-top`` compares that figure with ``power_mw`` in the quad
run's report, and stops if the quad's power check did not pass or the two
differ by more than 1%. It stopped as it should when the quad folder held the
workload run (78.06 mW) and when it held no run. Renew the figure whenever the
quad's BIST power moves.

Weaknesses
----------

- The SRAMs' BIST energy is counted at about half. The 6.96 mW of the four
  SRAMs agrees with the kit's clock energies (33.45 pJ a write, 26.01 pJ a
  read, typical corner) weighted by each enable's duty as if the enables were
  independent, which gives 6.24 mW and leaves the rest to pin energy. The BIST collar raises a
  port's select together with exactly one of write and read, so every access
  costs its full energy, which gives 14.13 mW. With the 7.89 mW difference the
  quad is about 50.2 mW and the top about 213 mW, and the drop, which scales
  with current, about 0.039% in the quad and 0.54% at the top. These are hand
  estimates. In the workload the enables are high in 95% of cycles, so the same
  effect there is about 1.5 mW a quad.
- Even with that correction, each quad draws less in BIST than in the
  workload (about 50 against 78 mW), and the top's BIST drop stays below its
  workload drop of 0.859%. The quad's estimate is close to its workload drop
  of 0.039%, far inside 0.6%.
- Glitch power is left out, since the activity comes from a run without cell
  delays.

What was not run
----------------

Only bench, power and ir ran in the two variants. Their other checks would read
the same layouts as the main runs of the first ``make signoff``. A first pair of
runs in the working tree is not counted, because that tree held the later RTL
and bench edits.
