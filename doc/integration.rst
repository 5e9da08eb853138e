Lagan-XBAR integration notes
============================

Lagan-XBAR is delivered as a hard block, ``lagan_xbar``, with the four
``xbar_quad`` partitions inside it. It sits between the 16 link layers of the
switch chip, which resolve the routes, and the chip's configuration and test
buses. The behavior at every port is specified in the Lagan-XBAR interface
document. These notes cover what you must provide around the block, how to
place and power it, and what the hand-off views contain.

Figures from a layout come from the delivered layouts of the RTL with the
ingress and APB bridge mends: route-18 of ``xbar_quad`` and top-route-14 of
``lagan_xbar``, both passing sign-off.
The generated tables are written by ``scripts/check_views.py`` from the final
databases and hand-off views of those two runs, and each table names its run.

The quad is 1,583 by 1,445 um, the outline given at RTL freeze. The top keeps
45 um ring margins, a 12 um channel between north and south quads, a 30 um
strip of port buffers between each side's quads and the ring, and a 724 um
spine:

    width  = 2 x (1,583 + 30 + 45) + 724 = 4,040 um
    height = 2 x (1,445 + 45) + 12 = 2,992 um

Plan the chip floorplan for 4,040 by 2,992 um. The link pins follow the
quads' pins, and the keep-out and the supply taps are placed by fractions of
the outline, so take their exact coordinates from the final LEF.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Pin
     - Provide
     - Notes
   * - ``clk``
     - 125 MHz
     - Lane rate of 1.25 Gbaud divided by ten. The link layers run on the same
       clock.
   * - ``pclk``
     - 50 MHz
     - APB clock, asynchronous to ``clk``
   * - ``tck``
     - 20 MHz
     - TAP clock, asynchronous to the others
   * - ``test_mode``, ``scan_en``
     - 0 in function
     - Driven by the tester in scan test

The timing views drive each clock pin ideally and put the block's own clock
tree inside the model. The mean is taken over the registers. The earliest sink
of ``clk`` is the quads' clock pins, which the top's tree feeds early by the
quad's own insertion delay, and the latest is a register of the top.

.. begin generated lagan_xbar clocks
   Written by scripts/check_views.py from the final database and hand-off views.

.. list-table:: Clock latency of ``lagan_xbar`` in its timing views, top-route-14
   :header-rows: 1
   :widths: 12 24 22 21 21

   * - Clock
     - Corner
     - Mean at the registers (ns)
     - Earliest sink (ns)
     - Latest sink (ns)
   * - ``clk``
     - slow_1p08V_125C
     - 3.438
     - 1.366
     - 3.888
   * - ``clk``
     - typ_1p20V_25C
     - 2.126
     - 0.853
     - 2.397
   * - ``clk``
     - fast_1p32V_m40C
     - 1.413
     - 0.572
     - 1.583
   * - ``pclk``
     - slow_1p08V_125C
     - 0.482
     - 0.473
     - 0.487
   * - ``pclk``
     - typ_1p20V_25C
     - 0.308
     - 0.299
     - 0.311
   * - ``pclk``
     - fast_1p32V_m40C
     - 0.213
     - 0.204
     - 0.216
   * - ``tck``
     - slow_1p08V_125C
     - 3.232
     - 2.081
     - 4.188
   * - ``tck``
     - typ_1p20V_25C
     - 2.009
     - 1.300
     - 2.581
   * - ``tck``
     - fast_1p32V_m40C
     - 1.333
     - 0.877
     - 1.684

.. end generated lagan_xbar clocks

Each clock domain has its own active-low reset. Every reset is asserted
asynchronously and released through a two-flop synchronizer in its domain, so
you need not align the release to a clock edge. Every clock must run while a
reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 12 10 22 56

   * - Reset
     - Domain
     - Minimum low time
     - After release
   * - ``rst_n``
     - ``clk``
     - 200 ns (4 ``tck`` periods)
     - ``rx_ready`` stays 0 for at least two ``clk`` edges and rises by the
       8th. An APB access that starts within 4 ``pclk`` cycles may end with
       ``apb_pslverr`` = 1 and no effect.
   * - ``presetn``
     - ``pclk``
     - 80 ns (4 ``pclk`` periods)
     - ``apb_pready`` stays 0 for two ``pclk`` edges. An access that starts in
       that time is held and then performed.
   * - ``trst_n``
     - ``tck``
     - 200 ns (4 ``tck`` periods)
     - The TAP stays in Test-Logic-Reset for the first two rising edges of
       ``tck``, whatever ``tap_tms`` is.

At power-up, start the three clocks, assert the three resets, hold each low
for at least its minimum with the clocks running, and then release them. The
interface document sets no order between the releases. ``rst_n`` also resets
the link layers, and from its fall ``rx_ready`` and ``tx_valid`` are 0 with no
clock edge needed. The interface document (section Resets) gives what each
reset clears and keeps.


Link layer duties
-----------------

The link layer of each port must:

* resolve the route and present the destination port and priority with the
  head of every packet,
* keep a head stable until it is accepted, and drop ``rx_valid`` for at least a
  cycle before it presents a different head,
* keep a head of priority 1 to 3 on the pins for at least two cycles, because
  the block may take it only in its second cycle when its buffer is partly
  full,
* send an accepted packet whole, and never more than 69 beats (longer packets
  are cut and counted as errors),
* read the priority of an egress packet from its header, since the egress
  stream has no sideband,
* keep accepting egress beats, because a stalled output stops the input that
  sends to it and a BIST run waits until every packet has left,
* discard a partial packet in both directions after ``rst_n``, and resume
  ingress with the head of a new packet.


Port budgets
------------

The block's constraints assume these delays outside the block. They count from
the mean clock arrival at the block's registers, not from the clock at its
pins, so against the clock pin an input window lies later by the register
latency in the clock table above. The timing views below give the same
budgets against the clock pin.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Ports
     - Input and output delay
     - Note
   * - ``rx_*``, ``tx_*``
     - 3.2 ns
     - The link layer must be adjacent to its pins
   * - ``apb_*``
     - 9 ns
     -
   * - ``tap_*``
     - 25 ns, 20 ns in shift
     - Half the ``tck`` period. ``tap_tdo`` changes on the falling edge of
       ``tck`` and is valid at the next rising edge.
   * - ``scan_in``, ``scan_out``
     - 20 ns in shift
     - Half the shift period
   * - ``rst_n``, ``presetn``, ``trst_n``
     - 2 ns, 9 ns, 5 ns
     - In test mode the raw reset pins reach the flops directly

Every input is assumed to be driven by a ``sg13g2_buf_2`` and every output to
drive 20 fF. Every link port is a register inside the block, so the chip sees
no path through the block from input to output.


Placement
---------

Outline and pins
~~~~~~~~~~~~~~~~

The block is a rectangle about 1.35 times as wide as tall. Link pins are on
the west edge (ports 0 to 7) and the east edge (ports 8 to 15) on Metal3, each
level with the quad pin that it feeds, in port order from north to south, so
each link layer sits beside its own four ports. Clock, reset, APB, TAP, test
and scan pins are on the south edge on Metal2, around the middle of the spine.
The north edge has no pins.

.. begin generated lagan_xbar outline
   Written by scripts/check_views.py from the final database and hand-off views.

.. list-table:: Outline of ``lagan_xbar``, top-route-14
   :header-rows: 1
   :widths: 30 20 25 25

   * - Outline (um)
     - Signal pins
     - Static IR drop (sign-off)
     - Power, typical corner (sign-off)
   * - 4,040.00 by 2,992.00
     - 1,348
     - 0.809%
     - 338.7 mW

.. end generated lagan_xbar outline

.. begin generated lagan_xbar pins
   Written by scripts/check_views.py from the final database and hand-off views.

.. list-table:: Pins of ``lagan_xbar`` by edge, top-route-14
   :header-rows: 1
   :widths: 10 40 15 35

   * - Edge
     - Pins
     - Layer
     - Position along the edge (um)
   * - west
     - ``rx_valid[7:0]``
     - Metal3
     - 254.94 to 2,734.62
   * - west
     - ``rx_ready[7:0]``
     - Metal3
     - 257.04 to 2,732.52
   * - west
     - ``rx_last[7:0]``
     - Metal3
     - 259.14 to 2,730.42
   * - west
     - ``rx_dest[31:0]``
     - Metal3
     - 261.24 to 2,728.32
   * - west
     - ``rx_prio[15:0]``
     - Metal3
     - 269.64 to 2,719.92
   * - west
     - ``rx_data[255:0]``
     - Metal3
     - 273.84 to 2,715.72
   * - west
     - ``tx_valid[7:0]``
     - Metal3
     - 341.04 to 2,648.52
   * - west
     - ``tx_ready[7:0]``
     - Metal3
     - 343.14 to 2,646.42
   * - west
     - ``tx_last[7:0]``
     - Metal3
     - 345.24 to 2,644.32
   * - west
     - ``tx_data[255:0]``
     - Metal3
     - 347.34 to 2,642.22
   * - east
     - ``rx_valid[15:8]``
     - Metal3
     - 254.94 to 2,734.62
   * - east
     - ``rx_ready[15:8]``
     - Metal3
     - 257.04 to 2,732.52
   * - east
     - ``rx_last[15:8]``
     - Metal3
     - 259.14 to 2,730.42
   * - east
     - ``rx_dest[63:32]``
     - Metal3
     - 261.24 to 2,728.32
   * - east
     - ``rx_prio[31:16]``
     - Metal3
     - 269.64 to 2,719.92
   * - east
     - ``rx_data[511:256]``
     - Metal3
     - 273.84 to 2,715.72
   * - east
     - ``tx_valid[15:8]``
     - Metal3
     - 341.04 to 2,648.52
   * - east
     - ``tx_ready[15:8]``
     - Metal3
     - 343.14 to 2,646.42
   * - east
     - ``tx_last[15:8]``
     - Metal3
     - 345.24 to 2,644.32
   * - east
     - ``tx_data[511:256]``
     - Metal3
     - 347.34 to 2,642.22
   * - south
     - ``scan_in[19:0]``
     - Metal2
     - 1,958.40 to 2,194.56
   * - south
     - ``scan_out[19:0]``
     - Metal2
     - 1,973.76 to 2,209.92
   * - south
     - ``test_mode``
     - Metal2
     - 2,004.48
   * - south
     - ``scan_en``
     - Metal2
     - 2,006.40
   * - south
     - ``tck``
     - Metal2
     - 2,008.32
   * - south
     - ``trst_n``
     - Metal2
     - 2,010.24
   * - south
     - ``tap_tms``
     - Metal2
     - 2,012.16
   * - south
     - ``tap_tdi``
     - Metal2
     - 2,014.08
   * - south
     - ``tap_tdo``
     - Metal2
     - 2,016.00
   * - south
     - ``rst_n``
     - Metal2
     - 2,017.92
   * - south
     - ``clk``
     - Metal2
     - 2,019.84
   * - south
     - ``presetn``
     - Metal2
     - 2,021.76
   * - south
     - ``pclk``
     - Metal2
     - 2,023.68
   * - south
     - ``apb_psel``
     - Metal2
     - 2,025.60
   * - south
     - ``apb_penable``
     - Metal2
     - 2,027.52
   * - south
     - ``apb_pwrite``
     - Metal2
     - 2,029.44
   * - south
     - ``apb_paddr[11:0]``
     - Metal2
     - 2,031.36 to 2,052.48
   * - south
     - ``apb_pwdata[31:0]``
     - Metal2
     - 2,054.40 to 2,113.92
   * - south
     - ``apb_prdata[31:0]``
     - Metal2
     - 2,115.84 to 2,175.36
   * - south
     - ``apb_pready``
     - Metal2
     - 2,177.28
   * - south
     - ``apb_pslverr``
     - Metal2
     - 2,179.20

.. end generated lagan_xbar pins

The block uses every routing layer up to TopMetal2, and its LEF obstructs
every layer over the whole outline except the keep-out, so no chip wiring can
pass over it.

Each signal pin of the LEF carries antenna figures taken from the final
layout (``flow/lef_antenna.py``). An input gives the gate area of the cells
that it drives inside the block (``ANTENNAGATEAREA``, on the pin's layer), an
output the diffusion area of its driver (``ANTENNADIFFAREA``), and both give
the block's own metal on the pin's net, layer by layer
(``ANTENNAPARTIALMETALAREA``). An input gives no diffusion area, although a
diode stands behind it inside the block, because that diode may join the pin
above the layer of your wire. Protect your wire to an input as if the block
held only the gate. Note that OpenROAD's antenna check does not add the
partial metal area, so check a long wire into a pin with your own tool.

Keep-out
~~~~~~~~

The chip's process monitor is placed in a keep-out centered on the north edge
of the block, a tenth of its width by a tenth of its height. The block places
nothing there and routes nothing through it on any layer, power included, and
its LEF leaves the keep-out free of obstructions. Wiring to the monitor must
come from the north, outside the block.

.. begin generated lagan_xbar keepout
   Written by scripts/check_views.py from the final database and hand-off views.

.. list-table:: Keep-out of ``lagan_xbar``, top-route-14
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Size
     - West (um)
     - South (um)
     - East (um)
     - North (um)
   * - 404.0 by 299.2 um
     - 1,818.0
     - 2,692.8
     - 2,222.0
     - 2,992.0

.. end generated lagan_xbar keepout

Power
~~~~~

The block has one supply pair, ``VDD`` and ``VSS``. A core ring 15 um wide per
rail, 3 um apart and 4 um outside the core, runs on TopMetal2 along the north
and south sides and on TopMetal1 along the west and east sides. TopMetal2
straps 10 um wide cross the whole die from west to east, quads included, and
carry the current from both sides to the spine. The ring and the straps stop
at the keep-out, so each half of the north side is fed from its own edge.

Connect the chip grid to the five taps per rail on the ring's west side and
the five on its east side, twenty taps in all, at a tenth, three tenths, half,
seven tenths and nine tenths of the die height. The LEF also lists every
TopMetal2 strap as a supply pin, but the block's IR-drop figures hold only for
a supply fed at these taps.

.. begin generated lagan_xbar taps
   Written by scripts/check_views.py from the final database and hand-off views.

.. list-table:: Supply taps of ``lagan_xbar``, top-route-14
   :header-rows: 1
   :widths: 12 12 16 14 46

   * - Rail
     - Edge
     - Layer
     - x (um)
     - y (um)
   * - ``VDD``
     - west
     - TopMetal1
     - 15.62
     - 299, 898, 1,496, 2,094, 2,693
   * - ``VDD``
     - east
     - TopMetal1
     - 4,024.46
     - 299, 898, 1,496, 2,094, 2,693
   * - ``VSS``
     - west
     - TopMetal1
     - 33.62
     - 299, 898, 1,496, 2,094, 2,693
   * - ``VSS``
     - east
     - TopMetal1
     - 4,006.46
     - 299, 898, 1,496, 2,094, 2,693

.. end generated lagan_xbar taps

The specification's static IR-drop limit is 2% per rail at 1.25 times
full-load power, which is 1.6% at the workload's power. The block takes all of
it from the taps inward: 1.0% for the top's ring and straps and 0.6% for the
grid inside each quad. The drop of the chip grid up to the taps comes on top
and is the chip's to budget. Sign-off measured 0.809% at the top and 0.038% in
the quad (top-route-14 and route-18). In BIST, the quad's own run measured
0.026% at 41.46 mW, and the top's 0.443% at 179.5 mW, which is an estimate, because the quads
count there with a BIST power entered by hand from the quad's run.


Timing views
------------

How they are made
~~~~~~~~~~~~~~~~~

The Liberty view of each level is written by OpenSTA's ``write_timing_model``
in OpenROAD on the level's final database, in one session per corner, with:

* the platform's cell Liberty and the kit's SRAM Liberty of the corner
  (``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``; the SRAM's
  fast view is ``fast_1p32V_m55C``, its only one),
* the flow's extraction of the final database with its capacitance scaled by
  1.12, 1.0 and 0.88, the same SPEF files that sign-off reads at those corners,
* the level's constraints in func mode with clocks propagated, but without the
  driving cells on the inputs, which would otherwise put the delay of a
  ``sg13g2_buf_2`` into every arc and into the clock tree paths.

Use the views with these limits in mind:

* The models carry no derates. ``write_timing_model`` sets the SDC's 5% early
  and late derates aside, so you must apply your own on-chip variation.
* They cover func mode only. Time shift, capture and bist with the netlist,
  the SPEF and the SDC of the mode.
* Setup and hold checks are single values, independent of the input slew.
  Output delays are tables over the load, which includes the port's own net.
  The input capacitance of a pin is its whole net inside the block.
* ``VDD`` and ``VSS`` appear as inputs without arcs, as the model writer lists
  every port of the database.
* The top's model rests on the quad's model, which ``flow/abstract.tcl``
  writes the same way from the quad's final database. Every path into or out
  of a quad therefore rests on an abstract, and the link and scan figures of
  the top are estimates.

What they give
~~~~~~~~~~~~~~

Setup is the time before the rising edge of the clock at its pin by which an
input must be stable, and hold the time after that edge for which it must
stay, each the worst over the bits of a bus. A negative setup time lets the
data arrive after the edge. Hold times near 1 ns on the link inputs come from
the clock latency inside the block. Output times run from the clock edge at
the pin to the output with 20 fF outside.

.. begin generated lagan_xbar inputs
   Written by scripts/check_views.py from the final database and hand-off views.

.. list-table:: Input timing of ``lagan_xbar`` in its timing views, top-route-14
   :header-rows: 1
   :widths: 34 22 22 22

   * - Inputs
     - Clock
     - Setup, slow corner (ns)
     - Hold, fast corner (ns)
   * - ``rst_n``
     - ``clk``
     - -2.540
     - 1.106
   * - ``rx_data`` (estimate)
     - ``clk``
     - -2.036
     - 1.198
   * - ``rx_dest`` (estimate)
     - ``clk``
     - 0.357
     - 1.141
   * - ``rx_last`` (estimate)
     - ``clk``
     - -0.417
     - 1.098
   * - ``rx_prio`` (estimate)
     - ``clk``
     - 0.345
     - 1.115
   * - ``rx_valid`` (estimate)
     - ``clk``
     - 0.032
     - 0.999
   * - ``scan_in`` (estimate)
     - ``clk``
     - -1.727
     - 1.151
   * - ``tx_ready`` (estimate)
     - ``clk``
     - 0.182
     - 1.142
   * - ``apb_paddr``
     - ``pclk``
     - 0.643
     - 0.016
   * - ``apb_penable``
     - ``pclk``
     - 2.041
     - -0.096
   * - ``apb_psel``
     - ``pclk``
     - 2.050
     - -0.087
   * - ``apb_pwdata``
     - ``pclk``
     - 0.354
     - -0.014
   * - ``apb_pwrite``
     - ``pclk``
     - 0.255
     - -0.030
   * - ``presetn``
     - ``pclk``
     - -0.009
     - 0.050
   * - ``scan_in`` (estimate)
     - ``tck``
     - -1.725
     - 0.782
   * - ``tap_tdi``
     - ``tck``
     - -0.236
     - 0.998
   * - ``tap_tms``
     - ``tck``
     - -0.496
     - 0.643
   * - ``trst_n``
     - ``tck``
     - -1.532
     - 0.722

.. end generated lagan_xbar inputs

.. begin generated lagan_xbar outputs
   Written by scripts/check_views.py from the final database and hand-off views.

.. list-table:: Output timing of ``lagan_xbar`` in its timing views, 20 fF load, top-route-14
   :header-rows: 1
   :widths: 34 22 22 22

   * - Outputs
     - Clock
     - Latest, slow corner (ns)
     - Earliest, fast corner (ns)
   * - ``rx_ready`` (estimate)
     - ``clk``
     - 5.329
     - 1.941
   * - ``scan_out`` (estimate)
     - ``clk``
     - 6.254
     - 1.762
   * - ``tx_data`` (estimate)
     - ``clk``
     - 5.141
     - 1.800
   * - ``tx_last`` (estimate)
     - ``clk``
     - 5.235
     - 1.931
   * - ``tx_valid`` (estimate)
     - ``clk``
     - 5.367
     - 1.944
   * - ``apb_prdata``
     - ``pclk``
     - 1.327
     - 0.482
   * - ``apb_pready``
     - ``pclk``
     - 1.336
     - 0.530
   * - ``apb_pslverr``
     - ``pclk``
     - 1.287
     - 0.512
   * - ``tap_tdo``
     - ``tck``, falling edge
     - 3.690
     - 1.465

.. end generated lagan_xbar outputs

How they were checked
~~~~~~~~~~~~~~~~~~~~~

``scripts/check_views.py`` compares the hand-off views of each level once with
the final database and with sign-off's reports of the same layout:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - View
     - Compared with
     - Tolerance
   * - LEF
     - Outline with the DEF's die area and the GDS boundary, each signal pin's
       layer and rectangle with the DEF and with the GDS pin shape and label,
       supply pin shapes with the DEF, sign-off's supply taps on a supply pin,
       obstructions over each layer's extent in the GDS, keep-out left open
     - 0.001 um
   * - Liberty, each corner
     - Pin names and directions with the LEF; the latest clock tree path with
       sign-off's latest register, less the clock port's driving cell of the
       SDC
     - 0.01 ns
   * - Liberty, each corner
     - Every output that sign-off times: the arc at the port's load and 20 fF,
       derated as the SDC does, against sign-off's slack, port against port in
       each clock and budget
     - 0.1 ns between ports, 0.5 ns in common
   * - Liberty, each corner
     - Every input: an arc to the port's own clock
     - none
   * - SPEF, each corner
     - Sign-off's parasitics of the corner, line by line, apart from the date
     - exact
   * - SDC, each mode
     - Sign-off's constraints as read in the mode, apart from the reference
       registers, which must be in the netlist
     - 0.1 ps
   * - Netlist
     - Port names and directions with the LEF
     - exact

Input timing is not judged against sign-off. Sign-off keeps the worst path of
each endpoint, which often starts at another port, and it derates the data
path and the capture clock apart, which a single setup or hold value cannot
show. The common offset of the outputs is the clock port's driving cell, which
the models leave out (up to 0.43 ns, at the quad's slow corner), and the
derate and pessimism removal on the reference register. On route-18 and
top-route-14 every check passed at both levels (quad 25, top 26), in the
``make signoff`` run of the top's items on the signed-off layouts.


Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/flow/handoff``,
one folder per level (``xbar_quad`` and ``lagan_xbar``). ``make signoff``
writes them from the layouts that it signs off:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``LEVEL.gds``
     - Layout, the top with the quads and the SRAMs inside
   * - ``LEVEL.lef``
     - Abstract with signal and supply pins, obstructions and each signal
       pin's antenna figures
   * - ``LEVEL_slow.lib``, ``_typ``, ``_fast``
     - Timing model at each corner, func mode
   * - ``LEVEL.v``
     - Final netlist with scan stitched, without fill cells
   * - ``LEVEL_slow.spef``, ``_typ``, ``_fast``
     - Parasitics of the final layout at each corner
   * - ``LEVEL_func.sdc``, ``_shift``, ``_capture``, ``_bist``
     - Constraints of each mode as read on the final layout
   * - ``chain_order.txt``
     - Flop-by-flop order of every scan chain, traced in the final database

Beside the two folders, ``manifest.sha256`` holds the SHA-256 checksum of
every file in them and of each level's final DEF
(``../LEVEL/final.def``), in the form that ``sha256sum --check`` reads in
``build/flow/handoff``.

Each SDC is the level's own constraint file read in that mode on the final
database with all three corners and written back by OpenSTA's ``write_sdc``.
The port delays count from the register nearest the mean clock arrival at
every corner (``-reference_pin``), so each file names a register of the final
netlist and serves that netlist only. Sign-off picks such a register for each
corner on its own, so port slacks read with these files can differ slightly
from sign-off's. Times are in ns and capacitances in pF, the units of the
Liberty views.

The quad's views are the ones that the top is built with and timed against.
Its outline and clock latency are below.

.. begin generated xbar_quad outline
   Written by scripts/check_views.py from the final database and hand-off views.

.. list-table:: Outline of ``xbar_quad``, route-18
   :header-rows: 1
   :widths: 30 20 25 25

   * - Outline (um)
     - Signal pins
     - Static IR drop (sign-off)
     - Power, typical corner (sign-off)
   * - 1,583.00 by 1,445.00
     - 887
     - 0.038%
     - 77.1 mW

.. end generated xbar_quad outline

.. begin generated xbar_quad clocks
   Written by scripts/check_views.py from the final database and hand-off views.

.. list-table:: Clock latency of ``xbar_quad`` in its timing views, route-18
   :header-rows: 1
   :widths: 12 24 22 21 21

   * - Clock
     - Corner
     - Mean at the registers (ns)
     - Earliest sink (ns)
     - Latest sink (ns)
   * - ``clk``
     - slow_1p08V_125C
     - 2.018
     - 1.185
     - 2.419
   * - ``clk``
     - typ_1p20V_25C
     - 1.295
     - 0.770
     - 1.573
   * - ``clk``
     - fast_1p32V_m40C
     - 0.888
     - 0.537
     - 1.096

.. end generated xbar_quad clocks


Production test
---------------

Scan uses 20 chains on ``scan_in[19:0]`` and ``scan_out[19:0]`` with
``test_mode`` = 1 and ``scan_en`` = 1 during shift. Chains 0 to 15 belong to the
quads, four each, and chains 16 to 19 to the top. In shift the tester drives
``clk``, ``pclk`` and ``tck`` together at 25 MHz. The chain lengths are held
in the TAP's ``SCAN_INFO`` register and listed with the chain order in the
test note of the final netlist.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Pin
     - Functional value
     - Use
   * - ``test_mode``
     - 0
     - 1 during scan shift and capture. The reset pins then bypass the reset
       synchronizers, and clock gates follow ``scan_en``.
   * - ``scan_en``
     - 0
     - 1 while the chains shift
   * - ``scan_in[c]``
     - 0
     - Input of chain ``c``
   * - ``scan_out[c]``
     - not checked
     - Output of chain ``c``

Memory BIST runs on ``clk`` at 125 MHz and is controlled through the TAP:

1. Load instruction ``BIST_CTRL`` (``0100``) and shift in the macro mask with
   bit 16 set. The run is requested at Update-DR.
2. Load instruction ``BIST_STATUS`` (``0101``) and poll bit 0 (done).
3. Read pass and the first failing address of each macro from the same
   register.

The run itself takes 5,120 ``clk`` cycles, about 41 us, after traffic has
drained. Instruction codes and register layouts are in the interface document
(section TAP).


Sign-off status
---------------

Release 1.2 passes sign-off at both levels: one ``make signoff`` from a clean
checkout gave ``SIGNOFF PASS`` for ``xbar_quad`` (28 checks passed) and
``lagan_xbar`` (29 passed), and flat timing of both levels passed in every
mode at the slow and fast corners. What this leaves to you:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - What it means for you
   * - Setup margin, +0.225 ns at the slow corner in flat timing
     - The closest paths lie inside the quad; the top's own are at +0.362 ns,
       and the block's link ports meet their budgets
   * - Hold margin at the top, +0.027 ns at the fast corner
     - A removal check from ``rst_n`` to the core reset synchronizer; drive
       ``rst_n`` as the interface specification states
   * - The stricter antenna deck marks gates at both levels
     - Sign-off's antenna check passes; a stricter copy of the kit's deck,
       which counts a diode only from the layer where it joins, marks gates
       up to a ratio of 219.1 against 200 (200.2 inside the quad). Run your own
       antenna check on the chip with the block's GDS inside
   * - BIST IR drop at the top is an estimate
     - The quads count with a BIST power entered from the quad's own run
   * - DRC without the kit's extra rules and density
     - Fill and density checks are run on the chip
