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
