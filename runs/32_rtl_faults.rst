Two RTL faults: a head behind a dropped packet, and an APB access held across presetn
=====================================================================================

Both faults were found against the interface specification after RTL freeze
and lie in the RTL of 1c0e280, which release 1.2 was built from. Both mends
need new layouts, so they go into the closing run of the next release
(``33_closing_make_signoff.rst``). Each has a test that fails on 1c0e280 and
passes on the mended RTL.

Head behind a dropped packet
----------------------------

Buffer and admission lets a head of any priority in at its first cycle on the
pins with 10 or more free pages, and a dropped packet takes no page. The
ingress added a page to its admission bound for every accepted beat at a page
start that was still on its way to the buffer, also for the beats of a packet
being dropped. A head right behind a dropped packet therefore saw its bound
raised by one or two pages for two cycles. The drop itself was decided a cycle
after the transfer, from the registered destination and that cycle's
``dest_active``.

The ingress now decides the drop once, from ``rx_dest`` and ``dest_active`` in
the head's transfer cycle, and keeps it in ``drop_q``. The page count, the
store and ``RX_DROPS`` all read that one decision, so an enable that changes in
between can no longer store a packet whose pages admission did not count. The
flop count is unchanged (commit f767eb7).

The limits run gained the probe "Drop then head" (testbench README). It sends
a head straight behind a packet for a disabled output, with 6 or 11 pages held
for busy outputs:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Inputs 0 to 7 of each half (pages held, dropped beats, head priority)
     - Cycle the head was taken, 1c0e280
     - f767eb7
   * - 6/1/0, 11/1/1, 6/2/0, 6/17/0, 6/69/0, 11/17/3, 6/1/2, 11/2/2
     - 3 3 2 3 1 3 2 2
     - 1 2 1 1 1 2 1 2

.. code-block:: text

   ERROR @5141 buffer: rx0 took the priority-0 head behind a dropped 1-beat packet in its cycle 3 with 10 free pages, by cycle 1 expected

A full ``make sim`` on 1c0e280 failed only the limits run. On the mended RTL all
13 runs pass, and the twelve runs of sign-off's bench take 18.9 s together
(limits 3.2 s, from 2.4 s).

APB access held across presetn
------------------------------

After ``presetn``, ``apb_active`` and the bridge's ``request`` rose at the same
``pclk`` edge and crossed to ``clk`` through two synchronizers, each bounded only
by its own 8 ns maximum delay. When ``clk`` took the request one edge before the
flag, the bridge's ``clk`` half cleared ``armed`` and then refused the access:
``apb_pslverr`` = 1 and no write.

The ``clk`` view of ``apb_active`` now returns to ``pclk`` through a new two-flop
synchronizer (``u_apb_return``), and the bridge starts a request only once it
reads 1 (commit b97ddab). The request can then reach ``clk`` only after the
flag. The top gains two flops (1,605 after synthesis), so SCAN_INFO's top
chain lengths were written anew, and the new crossing is listed in the top's
sign-off configuration.

``make test-apb-reset-skew`` holds ``xbar_control`` and delays one of the two
synchronizer inputs, sweeping the ``clk`` phase in 1 ns steps
(``tests/apb_reset_skew``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Skew case
     - 1c0e280
     - b97ddab
   * - No skew
     - pass at 8 of 8 phases
     - pass at 8 of 8 phases
   * - ``apb_active`` +1, +2, +4, +7 ns
     - fails at 1, 2, 4 and 7 phases
     - pass at 8 of 8 phases
   * - ``request`` +1 to +7 ns
     - pass at 8 of 8 phases
     - pass at 8 of 8 phases
   * - Held write completes, ``pclk`` edges after ``presetn`` rises
     - 8 to 10
     - 12 to 13 (limit 20)

Every failing trial ended with ``apb_pslverr`` = 1 and no write. A missing RTL
folder and a 0.02 s time limit failed the test as well.

Other pairs of levels
---------------------

The other places where two levels from one domain reach another through
separate synchronizers were read in the RTL, not simulated with skew:

* ``tap_active`` and the TAP's ``start_request`` into ``clk``: the request rises
  on Update-DR, which comes at least five ``tck`` edges after the TAP leaves
  Test-Logic-Reset, at the edge where ``tap_active`` rises, so the two cannot
  reorder within the 8 ns bound.
* ``core_active`` with the bridge's ``acknowledge`` into ``pclk``, and with
  ``start_acknowledge`` into ``tck``: an acknowledge rises only after a request
  has been performed, never with ``core_active``. Both fall together on
  ``rst_n``, and either order ends the access or start as Resets describes.
* ``start_acknowledge`` and ``bist_done`` into ``tck`` (one two-bit
  synchronizer): at the specified ``tck`` of 50 ns, a Capture-DR of
  ``BIST_STATUS`` two ``tck`` edges after the start's Update-DR can still see
  ``done_tck`` at 1, and reads the earlier results, which stand until at least
  17 ``clk`` cycles after the start is accepted. The next Capture-DR comes four
  ``tck`` edges later, when ``done_tck`` has fallen.

Not checked
-----------

The skew test models a fixed delay on one input at a time, with no
metastability and no delay on the return path, and pulses only ``presetn``.
The quads' port registers are a stand-in in that test.
