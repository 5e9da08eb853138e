The top on the corrected views (top-route-3, top-route-4)
=========================================================

Top-route-2 failed sign-off on two items (sdc and record) and was open on
slack, clocks, electrical, drc, structure and levels. This record covers the
fixes that followed and the two top runs that tried them.

Changes
-------

Each change names its reason in its commit and in the file it touches.

- ``constraints/lagan_xbar.sdc``: shift-mode crossings into D pins are bounded
  by 8 ns, the longest set_max_delay that the limits allow (top-route-2: 40 ns,
  sdc failed). Flat timing of top-route-2 in shift mode at the slow corner read
  +1.659 ns with the new bound.
- ``signoff/lagan_xbar.toml``: the ten read-data outputs that synthesis ties
  (``apb_prdata`` bits that are 0 in the ID value) are listed under
  ``[[allow]] what = "constant_output"``.
- ``flow/lagan_xbar/clock.tcl``: ``repair_clock_nets -max_wire_length 400``
  before the quads' branch is built, and clock drivers over fanout 8 are split
  into groups of at most eight (top-route-2: a tck leaf of 1,000 um with 240 ps
  of clock-pin slew at typical; the pclk root drove 16 buffers).
- ``flow/lagan_xbar/setup.tcl``: signals route on Metal2 to TopMetal1, leaving
  TopMetal2 to the straps (top-route-2: one TM2.bR marker, a signal wire
  4.36 um from a VSS strap; signals used 0.42% of TopMetal2).
- ``flow/dft/stitch.py``: a buffer at every stitched scan port.
- The quad's views without the driving cell, and the corners' capacitance as
  sign-off reads it (``15_flat_timing_and_corner_parasitics.rst``).

Top-route-3
-----------

On route-6's views. Its ECO ran before the corners' capacitance was in the flow,
with a sizing margin of 0.5 ns on nominal capacitance; its timing reports ran
after, with the scaled corners, and read setup -1.601 ns in func at the slow
corner (``al_output_source[29]`` to ``quad_xb_out_data[268]``, through six
sg13g2_buf_1 with slews up to 1.35 ns). The run is kept only for what sign-off's
checks said of its layout (``signoff run ... --only
clocks,electrical,sdc,structure,drc``, run ``build/sig_top3``):

.. code-block:: text

   FAIL  structure    fail pending/*: nothing fails under the pending row lagan_xbar:structure
   FAIL  sdc          fail pending/*: nothing fails under the pending row lagan_xbar:sdc
   FAIL  drc          fail pending/*: nothing fails under the pending row lagan_xbar:drc
   OPEN  clocks       fail port_skew/capture/slow_1p08V_125C/clk: 0.51657 ns (at most 0.5)
   OPEN  electrical   24 of 37 items passed

Structure, sdc and drc passed and their pending rows were removed; the clock
slew and the pclk fanout misses were gone.

Top-route-4
-----------

On route-7's views, from the floorplan. The top's tree balanced the quads'
registers with seven delay buffers (twelve in top-route-2):

.. code-block:: text

   flow: quad registers at 3.372 ns, top registers at 2.479 ns
   flow: 7 delay buffers ahead of the register trees: quad registers at 3.264 ns, top registers at 3.288 ns
   flow: global route overflow markers 0
   flow: detailed route violations 0, antenna violations 0
   flow: before the ECO: setup WNS -1.230 ns, hold WNS -0.042 ns
   flow: ECO route violations 0, antenna violations 0
   flow: lagan_xbar 9_eco func setup WNS -0.620 TNS -2.315 hold WNS 0.047
   flow: lagan_xbar 9_eco shift setup WNS 0.709 TNS 0.000 hold WNS 0.047

The detailed router's passes went from 22,552 violations to 0 in ten passes,
and global routing used no TopMetal2 for signals. Sign-off's slack, clocks and electrical checks on it (run ``build/sig_top4``)
read the flow's setup figure:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.61962 ns, al_output_source[46]$_DFFE_PN0P_/Q to
        quad_xb_out_data[236]$_DFF_PN0_/D; 18 of 4712 endpoints miss, by 2.509 ns in all
   fail output_hold/func/slow_1p08V_125C: -0.041043 ns, u_quad1/tx_data[105] to tx_data[137];
        8 of 605 endpoints miss
   fail slew/func/slow_1p08V_125C: 7 pins over; worst quad_xb_out_data[96]$_DFF_PN0_/D 2.896 ns
   fail capacitance/func/slow_1p08V_125C: 17 pins over; worst _58703_/Y 653.4 fF (at most 600)
   fail port_buffers: 1300 ports meet logic with no buffer or pad between
   FAIL  clocks   fail pending/*: nothing fails under the pending row lagan_xbar:clocks

The clocks check passed in top-route-4 and its row was removed.

What is left, and why
---------------------

- Setup on the crossbar. The allocator's select registers fan out to every bit
  of an output's multiplexer. Timing-driven global placement buffers that fanout
  into chains of sg13g2_buf_1, each driving eight loads, and the ECO at the top
  only resizes cells. Its sizing also spends most of its passes on the quads'
  reset pins (``u_quad2/rst_n``), which the flow's own mode times from the
  ``rst_n`` port through the test-mode bypass. A trial on top-route-2's
  placement that rebuilt the placement buffers with ``repair_design
  -buffer_gain 4`` read -1.325 ns after repair against -0.659 ns, and was not
  taken.
- Output hold on eight link outputs that a quad drives straight to a top port:
  the quads' registers now lead the top's mean arrival, against which the port
  budgets count.
- Port buffers: the link ports meet quad pins at the die's edge, where the top
  has no room for a buffer; the quads buffer their own ports.
