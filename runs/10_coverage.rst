Line and branch coverage
========================

Sign-off measures line and branch coverage of the RTL over all bench runs
together, and each level must reach 90% of both. The quad is measured through
the top-level bench, with its four instances counted as one. Both levels were
already above the bars on commit 1046587, so the work below closes the gaps
that a test can reach and excludes what no input reaches.

.. list-table::
   :header-rows: 1
   :widths: 12 14 20 20 34

   * - Level
     - Commit
     - Lines
     - Branches
     - Run (``--out``)
   * - top
     - 1046587
     - 98.80% (990 of 1,002)
     - 95.10% (369 of 388)
     - ``build/h2/top_cov0``
   * - top
     - 866cb58
     - 99.60% (993 of 997)
     - 99.48% (383 of 385)
     - ``build/h2/top_cov``
   * - quad
     - 1046587
     - 99.49% (582 of 585)
     - 99.46% (185 of 186)
     - ``build/h2/quad_cov0``
   * - quad
     - 866cb58
     - 100% (582 of 582)
     - 100% (184 of 184)
     - ``build/h2/quad_cov``

The first top run missed 19 branches. Twelve were in the TAP controller, which
no run took through Pause-DR, Pause-IR or Exit2-IR, or from Capture straight to
Exit1. Two were the ``test_mode`` arms of the reset bypass, which the bench
held at 0. The other five are the ones excluded or left open below. The quad
missed only the BIST collar's mismatch branch::

   rtl/xbar_tap.sv:82        xbar_tap            case   PAUSE_DR: next_state = tap_tms ? EXIT2_DR : PAUSE_DR;
   rtl/xbar_reset_sync.sv:25 xbar_reset_sync     cond_then  assign rst_out_n = test_mode ? rst_in_n : sync_n;
   rtl/xbar_q_bist_collar.sv:112 xbar_q_bist_collar  if  end else if (check_valid_q && mismatch && !fail) begin


Added checks
------------

Both additions run at the end of existing runs, so the bench still has 11
runs.

* ``tap_bist`` selects BYPASS, then loads IDCODE on a path through Capture-IR,
  Exit1-IR, Pause-IR and Exit2-IR on both sides of the shift, and reads IDCODE
  in two halves through Capture-DR, Exit1-DR, Pause-DR and Exit2-DR. It checks
  the captured instruction bits (``0001``), the IDCODE value, that a BYPASS
  loaded the same way acts as a one-bit bypass, and that ``tap_tdo`` is 0 in
  every state outside Shift-IR and Shift-DR.
* ``resets`` asserts ``rst_n`` and ``trst_n``, raises ``test_mode`` while they
  are low and drops it before they rise. An APB read during the reset must end
  with ``apb_pslverr``, ``tap_tdo`` must be 0, and the link checks require
  ``rx_ready`` and ``tx_valid`` to stay 0. The block must then start as after
  any reset: IDCODE after Test-Logic-Reset, ``RX_PACKETS`` at 0, and three
  packets delivered and counted.

The runs grew from 11,608 to 12,439 cycles (``tap_bist``) and from 11,574 to
12,052 cycles (``resets``). In ``build/h2/top_cov`` the 11 runs took 7.0 s of
simulation together (``rtl_simulation_s``), against the 40 s limit.

Each new check was seen to fail once in a scratch copy of the bench, with a
TMS sequence that goes from Exit1-IR straight to Update-IR, an APB read started
after ``rst_n`` had risen, and a wrong packet count::

   ERROR @12114 tap: IDCODE 00000000 read across Pause-DR
   ERROR @12402 tap: BYPASS loaded on the paused instruction path does not act as a one-bit bypass
   ERROR @11692 apb: test mode: ID read during rst_n at 000 ended without pslverr
   ERROR @12089 test mode: RX_PACKETS of port 2 is 3 after 3 packets


Exclusions
----------

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Module
     - Point
     - Reason
   * - ``xbar_bist_ctrl``
     - ``default`` item of the state case
     - The state register is reset to ``IDLE`` and loaded only with the six
       codes of ``state_t``, so codes 6 and 7 never occur.
   * - ``xbar_q_bist_collar``
     - First failing read
     - A BIST read can mismatch only in a faulty macro, and the SRAM model
       that sign-off simulates has no faults. ``make test-bist-fault`` reaches
       this branch with planted faults, and it passed with the RTL of commit
       866cb58.

The collar exclusion stands in both configurations.


Still uncovered
---------------

Two branches at the top, with their bodies (four lines), stay open::

   rtl/xbar_apb_bridge.sv:116  xbar_apb_bridge  if  end else if (!apb_active_clk) begin
   rtl/xbar_bist_ctrl.sv:84    xbar_bist_ctrl   if  end else if (!tap_active_clk) begin

Each disarms the receiving half of a handshake when the request is seen high
while the other domain reads as in reset. The same reset clears the request
and the other domain's active flag, the flag rises no later than the request,
and both cross to ``clk`` through equal two-flop synchronizers. In simulation
the request is therefore never seen high while the flag is seen low. Only a
synchronizer that resolves late in silicon reaches these branches. They are not
excluded, because an exclusion selects lines by their text, and each line has a
twin in the same module (``xbar_apb_bridge.sv`` line 126 and
``xbar_bist_ctrl.sv`` line 92) that the bench covers and that an exclusion would
hide as well.

The bench drives ``test_mode`` only while ``rst_n`` and ``trst_n`` are low.
Capture mode with the resets released is left to the scan tests. The mutation
runs were not repeated after these changes.

``make ci`` runs coverage at both levels from commit 866cb58 on, as part of
the function sign-off (``CI_FUNCTION``).
