``make signoff`` from a clean checkout of a3cb353 (route-17, top-route-13)
==========================================================================

This run follows ``34_closing_make_signoff.rst``, whose closing run reused
stages from earlier runs. Command, in a fresh clone of a3cb353 with an empty
``build/``, at the closing run's thread counts::

   make signoff FLOW_THREADS=6 THREADS_xbar_quad=8 SIGNOFF_FLAGS=--record FLAT_TIMING_JOBS=4

a3cb353 differs from b2bf269 only in documents, in ``runs/signoff.csv`` and in
the top's hand-entered quad BIST power (``signoff/lagan_xbar_bist.toml``),
none of which a flow stage reads. A ``make ci`` ran beside it for its first 31
minutes.

Layouts
-------

Both levels came out as the delivered layouts. Their databases have the same
SHA-256 as the closing run's:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - SHA-256, first 20 digits, in both runs
   * - ``xbar_quad`` ``final.odb``
     - ``5990a78f81df1e663e66``
   * - ``xbar_quad`` ``final.def``
     - ``430a314b40b4701c1ab6``
   * - ``lagan_xbar`` ``7_groute.odb``
     - ``788ba5ad78612bbdd0e3``
   * - ``lagan_xbar`` ``10_size.odb``
     - ``1f18b6764f841809349b``
   * - ``lagan_xbar`` ``11_antenna.odb``
     - ``bfa3193dce9aa511397a``
   * - ``lagan_xbar`` ``final.odb`` (``12_slew``)
     - ``b03596f051c2270b5662``
   * - ``lagan_xbar`` ``final.def``
     - ``831d0e9255c0dcb938b3``

The GDS files differ in bytes. Read record by record, they are equal apart from
the dates in their library and structure headers (7,943,432 records in the
quad's, 16,312,625 in the top's). That comparison was a one-off script, not a
check of the project.

The flow's stricter antenna deck took 20.5 minutes on the quad and 54.4 on the
top, at four threads, under the 3,600 s guard that this commit still had. The
top's ``12_slew`` stage buffered the same net, and its reports give setup
+0.386 ns in func and capture, +1.722 ns in shift, and hold +0.041 ns (the
flow's extraction).

The flow part took from 04:54 to 09:48, about 4.9 hours: the quad's layout to
its final database about 1.9 hours, and the top's 3.0 hours, of which 54
minutes were the deck.

Sign-off items
--------------

The sign-off items started at 09:52, after both final databases and GDS
files, and ran side by side:

.. code-block:: text

   SIGNOFF PASS xbar_quad: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lagan_xbar: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   signoff: signoff-antenna-quad       PASS in 1322 s (from +1905 s)
   signoff: signoff-antenna-top        PASS in 3152 s (from +2534 s)
   signoff: 20 passed, 0 open, 0 failed in 5686 s

Every item passed, ``signoff-bist-top`` included, since the hand entry of the
quads' BIST power (41.47 mW) now matches the quad's BIST run. The
``runs/signoff.csv`` that ``--record`` wrote is byte for byte the committed
one. The figures are the closing run's: setup +0.146 and +0.386 ns, hold
+0.058 and +0.026 ns, shift +15.52 and +1.72 ns, mutants 86.7% and 80% (quad)
and 93.3% and 85% (top), IR drop 0.044% and 0.788%, BIST IR drop 0.040% and
0.430%, flat timing 8 of 8 (setup +0.222 ns, hold +0.026 ns), hand-off views 25
and 26 passed, chain order 6 and 22 passed, scan shift 4 and 20 chains, BIST
on the netlists 2 of 2. The top's stricter antenna item took 52.5 minutes.

The whole run, layouts and items, took from 04:54 to 11:27, about 6.5 hours,
with a ``make ci`` beside it for the first 31 minutes. This is the first
single clean-checkout ``make signoff`` that builds and signs off the
delivered layouts end to end.
