Top clock tree and route
========================

The top's first tree (cts-2) stopped in hold repair, because the tree builder
balanced each quad's clock pin as a plain sink and the quads' registers then
sat up to 2.3 ns after the top's. The clock script now builds the quads' clocks
and the top's apart (``flow/lagan_xbar/clock.tcl``):

- The four quad clock pins are taken off ``clk`` before the tree builder runs,
  which then builds the ``clk``, ``pclk`` and ``tck`` register trees.
- A buffer H of nine ``sg13g2_buf_16`` runs from the clock pin up the middle of
  the spine, out to each spine edge and to each quad pin, so the four quads see
  the same stages and wire.
- Buffers go ahead of the register trees' root, one at a time, until the mean
  arrival at the top's registers meets the quad pin's arrival plus the quad's
  own mean insertion delay, which the quad's views record for each corner.

The first try (cts-3) read the branch's arrival before the clocks were
propagated, took it for 1.91 ns where the tree gave 1.39 ns, and left the quads'
registers 0.5 ns ahead of the top's. Its worst paths were the link inputs
straight into the quads (``tx_ready`` at -1.043 ns). With propagated clocks
(cts-4) the two sides met:

.. code-block:: text

   flow: quad registers at 4.228 ns, top registers at 2.361 ns
   flow: 13 delay buffers ahead of the register trees: quad registers at 3.706 ns, top registers at 3.701 ns

On the views of route-3, with the quad's SRAMs off the delay chains and its
ports buffered, five delay buffers sufficed (cts-5):

.. code-block:: text

   flow: 5 delay buffers ahead of the register trees: quad registers at 2.784 ns, top registers at 2.803 ns
   flow: lagan_xbar 6_cts func setup WNS -0.029 TNS -0.055 hold WNS 0.038
   flow: lagan_xbar 6_cts shift setup WNS 12.488 TNS 0.000 hold WNS 0.038

Shift mode had shown hold misses of -2.7 ns from ``pclk`` and ``tck`` flops into
``clk`` flops, because the ``clk`` tree now carries 3 ns more latency than the
other two. In shift mode every scan flop takes SCD, so the SDC no longer times
crossings between clocks into D pins in that mode. Crossings through SCD pins
and the lockup latches stay timed.

Global route
------------

The first global route of the top on these views held back the quad's share of
Metal2 and Metal3 (0.65 and 0.5) and overflowed in the spine:

.. code-block:: text

   Metal2          171339        195677          114.20%             1 /  8 / 88706
   Metal3          351615        278643           79.25%             9 /  2 / 47136
   Metal5          582995        214969           36.87%             8 /  2 / 2854
   TopMetal2        32299          2391            7.40%             2 /  0 / 28

The top now holds back 0.3 of Metal2 and Metal3 and 0.1 of Metal5 and the top
metals.

That run was still in global routing when the work was landed, so its result is
not yet known. Detailed routing, GDS and sign-off of the top have not run.
