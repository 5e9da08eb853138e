Lagan-XBAR integration notes
============================

Lagan-XBAR is delivered as a hard block, ``lagan_xbar``, of about 3,110 by
2,390 um with the four ``xbar_quad`` partitions inside it. It sits between the
16 link layers of the switch chip, which resolve the routes, and the chip's
configuration and test buses. The behavior at every port is specified in the
Lagan-XBAR interface document. These notes cover what you must provide around
the block and how to place it.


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
   * - ``rst_n``
     - Active low
     - Also resets the link layers. Asserted asynchronously, released
       synchronously inside the block.
   * - ``presetn``
     - Active low
     - APB reset
   * - ``trst_n``
     - Active low
     - TAP reset
   * - ``test_mode``, ``scan_en``
     - 0 in function
     - Driven by the tester in scan test

Every clock must run while a reset is asserted, and each reset must meet the
minimum length in the interface document (section Resets). In scan shift the
tester drives ``clk``, ``pclk`` and ``tck`` together at 25 MHz. BIST runs on
``clk`` at 125 MHz.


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

The block's constraints assume these delays outside the block, against the
clock at the block's pins.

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

Every input is assumed to be driven by a ``sg13g2_buf_2`` and every output to
drive 20 fF. Every link port is a register inside the block, so the chip sees
no path through the block from input to output.


Placement
---------

The block is a rectangle about 1.3 times as wide as tall. Link pins are on the
west edge (ports 0 to 7) and the east edge (ports 8 to 15), in port order from
north to south, so each link layer sits beside its own four ports. Clock, reset,
APB, TAP, test and scan pins are on the south edge around the middle. The north
edge has no pins.

The block uses every routing layer up to TopMetal2, so no chip wiring can pass
over it.

Keep-out
~~~~~~~~

The chip's process monitor is placed in a keep-out centered on the north edge of
the block, a tenth of its width by a tenth of its height (about 311 by 239 um).
The block places nothing there and routes nothing through it on any layer,
power included. Wiring to the monitor must come from the north, outside the
block.

Power
~~~~~

The block has one supply pair, ``VDD`` and ``VSS``, on a core ring of TopMetal1
and TopMetal2. Connect the chip grid to the five taps per rail on the west edge
and the five on the east edge, twenty taps in all. The ring is open at the
keep-out, so each half of the north side is fed from its own edge. The block's
static IR-drop budget (2% at 1.25 times full-load power) begins at the taps. The
drop of the chip grid up to the taps comes on top of it. Power is about 250 mW
at the typical corner (an estimate until the first power run on the final
netlist).


Hand-off views
--------------

The Makefile builds these views of both levels from a checkout of the
repository.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Use
   * - GDS
     - Layout of ``lagan_xbar`` with the quads inside, and of ``xbar_quad``
   * - LEF
     - Abstract of ``lagan_xbar`` for chip placement and routing
   * - Liberty
     - Timing model of ``lagan_xbar`` for chip timing
   * - Netlist
     - Final Verilog netlists of both levels, with scan stitched
   * - SPEF
     - Parasitics of both levels
   * - SDC
     - Constraints of both levels, one set per timing mode


Production test
---------------

Scan uses 20 chains on ``scan_in[19:0]`` and ``scan_out[19:0]`` with
``test_mode`` = 1 and ``scan_en`` = 1 during shift. Chains 0 to 15 belong to the
quads, four each, and chains 16 to 19 to the top. The chain lengths are held in
the TAP's ``SCAN_INFO`` register and listed with the chain order in the test
note of the final netlist.

Memory BIST is run through the TAP:

1. Load instruction ``BIST_CTRL`` (``0100``) and shift in the macro mask with
   bit 16 set. The run is requested at Update-DR.
2. Load instruction ``BIST_STATUS`` (``0101``) and poll bit 0 (done).
3. Read pass and the first failing address of each macro from the same
   register.

The run itself takes 5,120 ``clk`` cycles, about 41 us, after traffic has
drained. Instruction codes and register layouts are in the interface document
(section TAP).
