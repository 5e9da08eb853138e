Quad to GDS
===========

The quad was taken from synthesis to a routed, filled and streamed layout for
the first time, on the outline of 1,550 by 1,409 um (commit 0ad9c77 and later).
Four runs were needed before sign-off could read it.

Run route-1
-----------

Placement reached 51.4% utilization (``scripts/check_floorplan.py`` on
``5_place.odb``), global routing had no overflow, and detailed routing ended
with no violation and no antenna fault. The routed database, timed with the
flow's OpenRCX extraction, gave:

.. code-block:: text

   flow: xbar_quad 8_route func setup WNS 0.704 TNS 0.000 hold WNS -0.413

The hold misses were at SRAM inputs. The clock script had hung the SRAM clock
pins on tree branches chosen by arrival, but it read those arrivals before the
clocks were propagated, so the SRAM clocks landed 1.3 ns from their target and
not where the hold time of the SRAM inputs (0.72 ns at the slow corner) needed
them.

The first ECO on this database stopped in detailed routing:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(27.755, 144.4) end=(27.84, 144.9),
   layer Metal2 on net tie_119__80242__net

Extraction had run in the same session and had dropped the router's patches.
The ECO now reads a SPEF that a session of its own writes (``flow/extract.tcl``).

Run route-2
-----------

Three changes went in together. The quad buffers its ports (``buffer_ports``),
so that the top sees a small load at each quad input and a strong driver at each
output, after the top's first tree showed a quad output pin at 0.11 pF. Each
scan chain ends on a flop with a reset, so that ``scan_out`` is known after
reset. The SRAM clock pins went back to the tree builder.

The builder put each SRAM behind a chain of up to seven ``delaybuf`` cells, so
the SRAMs were clocked after the registers. The ECO then stopped on cells that
it had upsized while they were locked (``DPL-0033``, seven overlaps), and now
frees resized cells before legalizing. With that, the ECO routed clean and
sign-off ran on the result (``build/signoff/xbar_quad``). It passed lock,
design, size, equivalence, crossings, antenna, grid, placement, parasitics,
power, LVS, routing, macros, bench, coverage, IR drop, exceptions, clocks,
constrained and sdc. It failed three checks:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Failure
   * - structure
     - ``test_mode`` is an unread input. The quad takes its resets from the top
       with the bypass applied, so the port has no load. It is now listed under
       ``[[allow]]``.
   * - electrical
     - 32 pins over the slew limit at the slow corner, 17 at the typical
       corner (SRAM BIST address and enable inputs, 2.23 ns against 1 ns), and
       29 outputs over 300 fF (a collar flop at 430 fF).
   * - slack
     - Setup -0.503 ns at the slow corner, from the collar's ``check_expect_q``
       to ``bist_fail_addr``, through a ``sg13g2_buf_1`` with 260 fF and nine
       loads. Recovery -0.057 ns from ``rst_n``.

The flow's own extraction had timed the same database at +0.76 ns. The weak
cells on long routed nets were repaired against placement estimates, and
sign-off extracts the slow corner with 11% more wire RC.

Fixes for route-3
-----------------

- The clock script takes the SRAM clock pins off the builder's delay chains,
  which leaves the SRAMs a little ahead of the registers.
- The ECO reads the cells at the slow, typical and fast corners, runs
  ``repair_design`` before timing repair, and repairs setup with a margin of
  0.2 ns for sign-off's extraction.

Run route-3
-----------

With those fixes the routed quad reached 55.5% utilization
(``scripts/check_floorplan.py`` on ``final.odb``, 13 checks passed) and 978 hold
buffers, 0.88% of the cell area (``scripts/check_hold_area.py``). The ECO
started from setup -0.154 ns and hold -0.059 ns on the flow's extraction and
routed clean after two rounds of antenna repair.

The sign-off run on route-2 had also run DRC, with the kit's extra rules. The
back-end deck found 1,036 ``M2.b`` markers and the well deck 4 ``NW.b1``
markers, all on one line at y = 700.2 um, half the quad's height, where SRAM1 and
SRAM2 abut back to back. A floorplan with one row between them was tried as
route-4, whose ECO stopped in detailed routing after 1,108 hold buffers
(``DRT-0352``, congested guides), so it was withdrawn. Sign-off on route-3, with
the SRAMs still abutting and without the extra rules, passed DRC. Whether the
markers were real or fell on a tile line of the deck is not yet settled.

The same run passed mutants (27 of 30, 16 of 20) and failed gate-level
simulation in the ``apb`` and ``resets`` runs from random starts. The RTL failed
the same way from those starts. The cause was in the bench: its clocks had no
initial value, so a random start added a clock edge at time 0, which moved the
alignment of two APB transfers and the random traffic. The bench now starts its
clocks at 0 and aligns both transfers on a settled rising edge.

Sign-off of route-3
-------------------

``signoff run signoff/xbar_quad.toml`` on route-3 (``build/signoff/xbar_quad``,
16 minutes at ``-j 6``) passed 26 checks, among them DRC, LVS, antenna, routing,
gate-level simulation, IR drop, power, mutants and coverage, and failed three:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Figure
   * - slack
     - Setup -1.246 ns at the slow corner (func, capture, bist), from
       ``check_expect_q`` in the BIST collar to ``bist_fail_addr``; output setup
       -0.427 ns at ``xb_in_data``. Hold +0.045 ns, typical setup +0.456 ns,
       fast +0.945 ns.
   * - electrical
     - 30 slew misses at the slow corner (SRAM ``A_BIST_EN`` at 2.70 ns against
       1 ns), 27 capacitance misses (``tx_data`` flops at 404 fF against 300 fF).
   * - record
     - ``runs/signoff.csv`` has no row for the quad yet.

Other figures of the same run: power 78.2 mW in the workload (27.5 mW in the
SRAMs), static IR drop 0.05% (0.62 mV) against 0.6%, utilization 55.7%, clock
latency 2.29 ns and skew 0.52 ns, wire 3.37 m, no router violation.

The flow's extraction put route-3 at +0.763 ns, sign-off's at -1.246 ns. The
misses sit on nets whose routed load is far above what placement estimated, and
the ECO repairs them against the flow's lighter extraction. The next step is to
repair in the ECO against sign-off's own SPEF of the slow corner, and to buffer
the shared BIST enable and address nets per SRAM.
