Quad timing on extracted wires
==============================

Run route-3 left the quad 1.246 ns short of setup at sign-off's slow corner,
while the flow's own report of the same database read +0.763 ns. Run route-5
rebuilt the quad from the floorplan with the causes below fixed (commits
7191b08 to 33ccf80).

Causes
------

The flow extracted the routed wires with OpenRCX in the session that timed them,
and the timer never took the result:

.. code-block:: text

   Found 48336 unannotated drivers.

Every routed-stage report and the quad's Liberty views were therefore timed with
no wire at all. The views gave a quad insertion delay of 0.910 ns at the typical
corner, where ``scripts/clock_report.py`` measured 1.42 ns on the same database.
``stage_parasitics`` now writes the extraction to a SPEF and reads it back, and a
stage fails if a driver with loads is left without parasitics.

The ECO read the SPEF of its own extraction session, which was right, but the
resizer then timed every net that it edited with no wire (``EST-0027``).
``repair_design`` reported 40 nets repaired and left all 30 slew misses. The
worst was a ``buf_1`` that drove 1.5 mm of routed wire round SRAM1 to two BIST
enable pins, at 2.70 ns of slew against 1 ns. Placement repair had seen only the
net's Steiner tree, not the detour. Global routing now runs ``repair_design``
with 30% slew and capacitance margins on the global routes, and the ECO repairs
on the global routes restored from the router's guides, with 40% margins and a
setup margin of 0.3 ns. The same net on global routes carried 208 fF against
308 fF extracted, which is what the margins cover.

The resizer moves port buffers as it repairs, which stopped the first ECO on
cells locked beforehand (``ODB-0359``). Cells that keep their master and place
are now locked after the repairs, so that only new, resized and moved cells are
legalized.

Each SRAM's four clock pins are now driven by a ``buf_8`` beside the macro, from
the tree level whose arrival comes nearest the register mean less 0.75 ns at the
slow corner.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off, slow corner unless stated
     - route-3
     - route-5
   * - Setup WNS, func, capture and bist
     - -1.246 ns, 91 endpoints
     - -0.491 ns, 37 endpoints
   * - Hold WNS
     - +0.045 ns
     - +0.021 ns
   * - Slew misses
     - 30
     - 0
   * - Capacitance misses
     - 27
     - 8
   * - Ports without a buffer
     - not reported
     - 3 scan ports
   * - Power, typical corner, workload
     - 78.2 mW
     - 78.1 mW
   * - Static IR drop
     - 0.05%
     - 0.038%
   * - Utilization after routing
     - 55.7%
     - 55.5%
   * - Hold buffers
     - 0.88% of cell area
     - 0.41% (452 buffers)

The flow's own report of route-5 now reads close to sign-off, where route-3 was
2 ns apart:

.. code-block:: text

   flow: xbar_quad 9_eco func setup WNS -0.304 TNS -1.090 hold WNS 0.016 (ns, slow and fast corners)

``scripts/clock_report.py`` on the final database:

.. code-block:: text

   typ: 6111 registers, clk arrival mean 1.397, min 1.252, max 1.526, skew 0.274 ns
   slow: 6111 registers, clk arrival mean 2.169, min 1.952, max 2.360, skew 0.408 ns
   PASS sram_lead/g_port[0].u_port.u_sram.u_macro: typ: ... 0.543 to 0.543 ns ahead of the register mean

The SRAM clocks lead the registers by 0.52 to 0.55 ns at the typical corner in
all four ports.

Open
----

Before the ECO, the extracted quad read -0.281 ns and the global routes
+0.154 ns, so repairs on the global routes stop about 0.4 ns short. Sizing
alone keeps every net and can be timed on the SPEF. A trial ECO on route-5's
routed database that sized cells on the extracted wires ahead of the repairs on
global routes (``repair_timing -setup -setup_margin 0.1 -skip_buffering
-skip_buffer_removal -skip_gate_cloning -skip_pin_swap``, three threads) raised
the setup WNS from -0.281 to +0.103 ns before routing, and the flow's report of
its routed result read:

.. code-block:: text

   flow: xbar_quad 9_eco func setup WNS 0.093 TNS 0.000 hold WNS 0.016 (ns, slow and fast corners)

It has not been through sign-off, and the quad's ECO does not include it yet;
the top's ECO does. The capacitance misses on SRAM read data and
the three unbuffered scan ports are in ``signoff/pending``. The chain stitching
joins the first and last flops of a chain straight to the scan ports, so it
needs to put a buffer at each.
