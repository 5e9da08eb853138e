Shift-mode budgets and the scan enable tree
===========================================

Shift budgets. The first spine budgets were written as the period less 1.5 ns.
The sg13g2 scan flops' D-pin checks carry no scan-enable condition, so shift
mode still times every functional path, at 40 ns, and a budget of 38.5 ns left
0.3 ns after the 1.2 ns uncertainty. Shift WNS was -3.26 ns at global placement
(development netlist). The budgets are now stated in ns, equal in every mode,
and shift WNS became +29.8 ns.

Scan enable tree. With ``scan_en`` under case analysis during the flow,
``repair_design`` left its net of 6,000 loads unbuffered: 135 ns of slew and a
quad func WNS of -13.76 ns at the SRAM enable pins. The flow now reads a mode of
its own (``flow``) in which ``test_mode`` and ``scan_en`` are clk inputs with
half the period and no case analysis, so their trees are built and repaired.

.. list-table::
   :header-rows: 1

   * - Run
     - func WNS
     - shift WNS
   * - Quad placed, scan_en under case analysis
     - -13.76 ns
     -
   * - Quad placed, flow mode
     - +0.117 ns
     - +31.157 ns
