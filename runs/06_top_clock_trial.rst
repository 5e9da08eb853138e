First clock tree of the top
===========================

``flow/lagan_xbar/clock.tcl`` was run once on the placed top. Hold repair
stopped at its buffer limit::

   RSZ-0060 ... 3,402 hold buffers, -0.331 ns left at the quads' rx_data pins

Before repair the quads' ``rx_data`` pins missed hold by 0.476 ns. The tree did
not take the quads' clock pins early by the quads' own insertion delay (1.51 to
2.42 ns in the quad model), so the quads' registers see their clock that much
later than the top's. The plan calls for a branch to each quad's clock pin early
by that delay, as the SRAM pins have inside the quad, and the top's clock script
needs that branch before the tree is judged again. No further top tree was run.
