Flat timing, the quad's views and the corners' parasitics (route-6, route-7)
==========================================================================

This record covers the first flat timing run across both levels, what it found in
the quad's timing views, and two quad runs: route-6 (scan port buffers, SRAM
read-data buffers, sizing on the extracted wires) and route-7 (the same with
sign-off's capacitance at each corner).

Flat timing of top-route-2
--------------------------

``make signoff-flat-timing FLAT_TIMING_JOBS=4`` on sign-off's netlists and
parasitics of top-route-2 and route-5 ran eight sessions of 73 to 81 s. All
failed. Setup at the slow corner was the top's own miss (-0.608 ns,
``al_output_source[30]`` to ``quad_xb_out_data[258]``). Hold missed on port
paths only, at both corners:

.. code-block:: text

   func     slow_1p08V_125C      -0.608       -25.226     -0.317        -0.857
   func     fast_1p32V_m40C       2.540         0.000     -0.172        -1.709
   Startpoint: scan_in[16] (input port clocked by clk)
   Endpoint: bist_enable[4]$_DFFE_PN0P_
     2.768 v input external delay        (reference u_quad0/g_port[0].u_port.beats[0])
     3.941 ^ bist_enable[4]$_DFFE_PN0P_/CLK
    -0.317   slack (VIOLATED)

The input delay counts from the register nearest the mean clock arrival
(``at_mean_arrival``), which in the flat netlist is a quad register. A session
in sta on the same files gave the mean arrival at the slow corner: 2.898,
2.945, 2.898 and 2.987 ns at the quads' 6,119 registers each, 3.635 ns at the
top's 1,120. The top's tree had balanced its registers to the quads' insertion
delay as the quad's view recorded it, 2.169 ns, and that figure was too large.

Cause. ``flow/abstract.tcl`` measured the insertion delay and wrote the Liberty
views after ``set_drive 0``, expecting it to take off the SDC's
``set_driving_cell sg13g2_buf_2``. OpenSTA keeps the driving cell: the quad's
mean arrival read 2.248 ns in sta on sign-off's parasitics with and without
``set_drive 0``, and 1.775 ns with the driving cell left out of the SDC. So the
views counted a sg13g2_buf_2 driving the quad's clock root into the insertion
delay and into every arc. At the top a sg13g2_buf_16 drives that pin.

Fix (commit "Write the quad's views without the SDC's driving cells"). The view
session reads the constraints with ``set_driving_cell`` made a no-op. The
route-5 quad then recorded 1.730 ns at the slow corner (flow's extraction).

Route-6
-------

Changes from route-5, each with its reason in the commit and the file:

- ``flow/dft/stitch.py`` puts a sg13g2_buf_2 at each stitched scan port
  (route-5: scan_in[3], scan_out[0] and scan_out[2] had no port buffer).
- The quad's ECO buffers each SRAM ``B_DOUT`` pin whose load lies over 150 um
  away (route-5: eight capacitance misses up to 85.6 fF against 64 fF). A
  repair on the extracted wires had found 20 such misses and inserted one
  buffer in 24 nets, since it times new nets with no wire. A trial on route-5's
  routed quad buffered 31 pins and left no capacitance miss in the flow.
- The ECO sizes cells on the SPEF (``repair_timing -skip_buffering``). On
  route-5's routed quad, ahead of the global-route repairs, that trial read
  +0.093 ns (-0.304 ns before).

The first two ECOs of route-6, with a sizing margin of 0.3 ns, upsized 178
cells; the incremental global route finished congested and the detailed route
after the first antenna repair stopped both times::

   [WARNING GRT-0115] Global routing finished with congestion.
   flow: antenna repair round 1
   [ERROR DRT-0352] Input route guides are congested.

With a margin of 0.1 ns it changed 718 nets (855 before) and routed with no
violation. The quad's ECO of route-6 ran in a session of its own from the same
inputs and was placed into the build; its flow timing, with nominal
capacitance at every corner, read setup +0.047 ns and hold +0.043 ns.

Sign-off on route-6 (``signoff run signoff/xbar_quad.toml -j 6``, run
``build/sig_quad6``): SIGNOFF OPEN, 27 passed, open on slack and electrical.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.46764 ns (at least 0),
        dest_active_q[4]$_DFF_PN1_/Q to g_port[3].u_port.ahead[99]$_DFFE_PP_/D;
        33 of 12966 endpoints miss, by 7.057 ns in all
   fail slew/func/slow_1p08V_125C: 1 pins over;
        worst g_port[2].u_port.u_sram.u_macro/B_ADDR[2] 0.6389 ns (at most 0.5952)

No capacitance miss and no port without a buffer remained. Hold +0.024 ns (fast
corner), power 78.1 mW, IR drop 0.049%, utilization 55.6%, DRC and LVS clean.

The corners' capacitance
------------------------

The flow read +0.047 ns where sign-off read -0.468 ns. Sign-off's extraction
uses the same rules file and via resistances as the flow's, and writes one SPEF
for each corner with the same values and a different unit line::

   slow_1p08V_125C.spef:12:*C_UNIT 1.12 PF
   typ_1p20V_25C.spef:12:*C_UNIT 1 PF

and its corners check notes that the rules are nominal, with max and min RC at
1.12 and 0.88 times their capacitance. The flow read the nominal SPEF at every
corner. Its procedures now write a copy for each corner with the same
``*C_UNIT`` scaling, in every stage from detailed routing on, the ECOs and the
quad's views (commit "Read extracted wires with sign-off's capacitance at each
corner").

Route-7
-------

Route-6's routed quad, with the scaled corners. Sizing ahead of the global-route
repairs stopped with ``RSZ-0074`` (routes restored from the guides no longer
reached the resized cells' pins), so in the quad's ECO it now comes last, after
the global-route repairs, as in the top's. The ECO ran at six threads in a
session of its own from route-6's routed database and was placed into the build;
the stages before it are route-6's, whose inputs the change does not touch.

.. code-block:: text

   flow: on extracted wires: setup WNS -0.700 ns, hold WNS 0.033 ns
   flow: after sizing on extracted wires: setup WNS 0.075 ns, hold WNS 0.080 ns
   flow: 1065 nets changed by the ECO
   flow: ECO route violations 0, antenna violations 0
   flow: xbar_quad 9_eco func setup WNS -0.127 TNS -0.856 hold WNS 0.064

The flow's timing after the ECO is now read with sign-off's slow-corner
capacitance, so it should stand near sign-off's figure.

Sign-off on route-7 (``signoff run signoff/xbar_quad.toml -j 6``, run
``build/sig_quad7``) read the same slack as the flow:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.12667 ns (at least 0),
        dest_active_q[4]$_DFF_PN1_/Q to g_port[3].u_port.ahead[210]$_DFFE_PP_/D;
        16 of 12966 endpoints miss, by 0.856 ns in all
   fail slew/func/slow_1p08V_125C: 1 pins over;
        worst g_port[2].u_port.u_sram.u_macro/B_ADDR[2] 0.638 ns (at most 0.5952)
   fail setup_slack_ns: -0.12667, recorded as -0.49054 (within 0.16)

Hold +0.064 ns, power 78.1 mW, IR drop 0.039%, utilization 55.7%, cell area
807,486 um2, DRC, LVS and every other check passed; the record check failed
only because ``runs/signoff.csv`` still held route-5's figures. The slack that
the flow now reports after its ECO is sign-off's to the picosecond.
