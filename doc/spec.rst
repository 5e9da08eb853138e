Lagan-XBAR specification
========================

Lagan-XBAR is the 16-port Serial RapidIO packet switch core of the embedded
switch chip. It is built in IHP SG13G2 and runs at 125 MHz, the lane rate of
1.25 Gbaud divided by ten. An x4 port moves one 32-bit beat per cycle, an x2
port one every second cycle and an x1 port one every fourth cycle. The block
holds about 73,000 standard cells and 16 SRAM macros (cell count an estimate).

Every port meets its link layer, which sits outside the block and resolves the
route, through a valid/ready packet stream in each direction. What you see at
the ports, registers, TAP and resets is specified in the Lagan-XBAR interface
document, which is the reference for verification. This document describes how
the block is built and derives its main sizes and margins.


Data flow
---------

A packet passes through these steps:

1. The ingress manager of the input port registers each beat and writes it
   through port A of the port's SRAM. The buffer is 16 pages of 16 words with a
   page table (next page) and a free bitmap. Each packet gets a descriptor
   (first page, beats written, destination, priority, complete) in the queue of
   its priority, at most 16 descriptors per port.
2. The request builder takes the four oldest eligible descriptors, highest
   priority first, and requests their outputs from the allocator. A packet
   waiting for a busy output thus does not block up to three packets behind it.
3. The allocator, a separable round-robin allocator with ``ALLOC_ITERS``
   pipelined iterations, matches idle inputs to free outputs and sets the
   crossbar.
4. The reader follows the page chain through SRAM port B at the pace of the
   output, never passes the writer, and frees each page after its last word.
5. The crossbar, one 16:1 multiplexer of 34 bits (32 data bits, valid, last) per
   output with a register after it, carries the packet to the output. A
   connection holds for one packet, and a one-bit return path carries the
   output's stop back to its source.
6. The egress adapter buffers the beats in a FIFO and paces ``tx_valid`` at the
   output's width.

The x2 and x1 rates are enables on ``clk``, not divided clocks, so every port is
timed on ``clk`` alone.

A new allocation takes about ten cycles from release to the next packet's first
beat (estimate). If an input released its output after every packet, a
permutation of maximum-size packets would reach only 69 / 79 of line rate, about
14 beats per cycle instead of 16. The reader therefore chains the next packet of
the same input to the same output without a new allocation, when that packet is
the input's first choice and no other idle input requests the output. Two
further rules keep chaining fair. Contention counts only idle inputs, so busy
inputs do not break chains they cannot use. An input whose first choice has been
passed over twice asks only for it and counts as contention for it even while
busy, which bounds the unfairness of chaining to two packets.

Allocation
~~~~~~~~~~

Each iteration grants, then accepts, in one cycle. Every free output grants the
requesting input nearest at or after its grant pointer, and every input that
received grants accepts the output nearest at or after its accept pointer.
Iteration ``k + 1`` works on what iteration ``k`` left unmatched, and each
iteration runs in its own pipeline stage. Because allocations overlap, stage 2
of one allocation and stage 1 of the next can pick the same input or output. A
commit stage applies the older match and drops the younger one, whose input
simply requests again. The round-robin pointers move only for committed
first-iteration matches, as in iSLIP, so no input starves. The output's grant
pointer then moves to the input after the one it granted, and the input's
accept pointer to the output after the one it accepted.

The commit stage holds the crossbar select (the source of each output) in three
equal copies, one for each group of three bit slices: data bits 0 to 11, data
bits 12 to 23, and data bits 24 to 31 with valid and last. Each select bit then
loads at most 12 multiplexer bits instead of 34, and each copy can be placed
beside its own slices.


Units
-----

The block has two levels. The partition ``xbar_quad`` holds four ports with
their SRAMs and is placed four times. The top ``lagan_xbar`` holds the common
units in a spine between the quads.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Level
     - Unit
     - Function
   * - quad
     - Ingress manager
     - rx register, pacing and admission, page allocation, SRAM port A,
       descriptor queues, over-length cut and drops at the head
   * - quad
     - Request builder
     - Four oldest eligible descriptors, first choice, pass-over count,
       ``al_req`` and ``al_first`` registers
   * - quad
     - Reader
     - SRAM port B, read data register beside the macro, chaining, discard of
       packets for inactive outputs, page release
   * - quad
     - Egress adapter
     - FIFO, stop threshold, tx pacing, drop while inactive
   * - quad
     - Port registers
     - ``PORT_CTRL`` and counters of four ports on the ``cfg_`` bus
   * - quad
     - BIST collar
     - One per SRAM, drives the macro's BIST pins, compares and keeps results
   * - quad
     - SRAM wrapper
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist`` behind ``xbar_sram``
   * - top
     - Allocator
     - ``ALLOC_ITERS`` iteration stages, commit, busy masks and contention
   * - top
     - Crossbar
     - 16 multiplexers of 34 bits, bit-sliced, output register, stop return
   * - top
     - Reset control
     - Reset synchronizers per domain, quad reset distribution flop, test bypass
   * - top
     - APB bridge and register file
     - Four-phase handshake from ``pclk`` to ``clk``, global registers, ``cfg_``
       bus to the quads
   * - top
     - TAP
     - IEEE 1149.1 controller, instruction and data registers, falling-edge TDO
   * - top
     - BIST controller
     - March C- sequencer, command bus to the quads, result collection

Every quad port is driven by a flop or captured into a flop inside the quad, so
each path between the top and a quad is one flop-to-flop path with the spine
wire in it. The quad's spine-side ports use the prefixes ``xb_`` (crossbar data
and stop), ``al_`` (allocator), ``cfg_`` (register bus) and ``bist_`` (BIST
command and results).

.. list-table:: Quad instances
   :header-rows: 1
   :widths: 14 18 14 16 38

   * - Instance
     - Position
     - Ports
     - Orientation
     - Local port ``i`` is global port
   * - ``u_quad0``
     - north-west
     - 0 to 3
     - R0
     - ``i``
   * - ``u_quad1``
     - south-west
     - 4 to 7
     - MX
     - ``7 - i``
   * - ``u_quad2``
     - north-east
     - 8 to 11
     - MY
     - ``8 + i``
   * - ``u_quad3``
     - south-east
     - 12 to 15
     - R180
     - ``15 - i``

The top does every mapping between global and local port numbers, so the
reversal on ``u_quad1`` and ``u_quad3`` is invisible outside the block.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 10 12 10 36

   * - Mode
     - clk
     - pclk
     - tck
     - test_mode
     - scan_en
     - Use
   * - func
     - 8 ns
     - 20 ns
     - 50 ns
     - 0
     - 0
     - Normal operation, clocks asynchronous
   * - shift
     - 40 ns
     - 40 ns
     - 40 ns
     - 1
     - 1
     - Scan shift at 25 MHz, clocks timed together as the tester drives them
   * - capture
     - 8 ns
     - 20 ns
     - 50 ns
     - 1
     - 0
     - At-speed capture, clocks asynchronous
   * - bist
     - 8 ns
     - 20 ns
     - 50 ns
     - 0
     - 0
     - BIST controller running

Setup uncertainty is 3% of the period and hold uncertainty 50 ps. Derates are 5%
on data and clock paths. Setup closes at the slow corner (1.08 V, 125 C) and hold
at every corner.

Link ports have 3.2 ns of input and output delay, APB ports 9 ns, TAP ports half
the ``tck`` period and scan ports half the shift period. The integration notes
give these budgets per mode. The TDO budget is taken against its launching
falling edge, which makes the bit valid by the next rising edge where the tester
samples it. Against the rising edge the budget would leave no time at all. The
quad's own port budgets are the top's less the wire between the top's pins or
registers and the quad's, and the flat timing run across both levels checks the
paths between them.

.. list-table:: Clock-domain crossings
   :header-rows: 1
   :widths: 30 70

   * - Crossing
     - Scheme
   * - ``rst_n``, ``presetn``, ``trst_n``
     - Two-flop reset synchronizer in each domain, asynchronous assertion,
       synchronous release
   * - APB bridge, ``pclk`` and ``clk``
     - Four-phase request and acknowledge levels through two-flop
       synchronizers, address and data held stable
   * - BIST start, ``tck`` and ``clk``
     - Four-phase request and acknowledge through synchronizers, and the done
       flag through a synchronizer, results held stable
   * - Other side's reset into a handshake half
     - Two-flop synchronizer, applied as a synchronous clear

Each handshake half is reset asynchronously only by its own domain's reset. The
other domain's reset reaches it through a synchronizer and clears it
synchronously, so a reset on either side clears the request and its history
without an asynchronous path between domains. The held address and data
registers have no reset. After a clear, a receiving half accepts a new request
only after it has seen the request level low once, so a request raised before a
reset is never performed afterwards.

The quads take their reset from one top flop after the ``clk`` synchronizer, so
all quads leave reset on the same edge. This flop is reset asynchronously with
the synchronizer, so ``rx_ready`` and ``tx_valid`` fall with ``rst_n`` without a
clock edge.


Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Target
     - Value
   * - Core clock
     - 125 MHz in func, capture and bist, 25 MHz in shift
   * - Sustained workload
     - 16 beats per cycle (permutation of maximum-size packets at x4)
   * - Head latency between ports of equal width
     - At most 16 cycles without contention
   * - Quad utilization
     - 53%
   * - Channel between quads
     - At most 40 um
   * - Static IR drop
     - 2% per rail at 1.25 times full-load power, and in BIST
   * - Hold buffers
     - Under 10% of cell area
   * - Routing layers
     - Quad Metal1 to Metal5 and TopMetal1, top up to TopMetal2
   * - Scan
     - 20 chains, balanced within 5% at each level
   * - BIST
     - Passes in simulation on the final netlist


Main sizes
----------

Packet buffer
~~~~~~~~~~~~~

A maximum-size RapidIO packet is 276 bytes, which is 69 beats of 32 bits. The
256-word SRAM is divided into 16 pages of 16 words. A maximum-size packet takes
five pages (80 words, 11 of them unused), so the buffer holds three maximum-size
packets with one page spare. Pages are allocated as the packet is written, which
keeps short packets from wasting a whole packet slot.

Admission decides at the head whether the whole packet will fit, so that beats
after the head are never stalled:

* A head of priority 1 to 3 needs five free pages. Five pages hold 80 words, more
  than 69, so the packet never waits for space once it has started.
* A head of priority 0 needs ten free pages. After it is written, at least five
  remain, so one maximum-size packet of a higher priority can always enter.

The buffer therefore holds three maximum-size packets of priority 1 to 3, or two
of priority 0 and one of a higher priority. RapidIO's flow control in full would
keep a maximum-size reserve for every priority above the one being admitted, so
a priority-0 packet would need room for itself and three more. That is four
maximum-size packets, 276 words or 20 pages, which does not fit 256 words or
16 pages. The block keeps the reserve for priorities 1 to 3 over priority 0 only,
and the interface document states this limit.

The admission flop uses the previous cycle's ``rx_valid`` and ``rx_prio``, so a
head of priority 1 to 3 that finds 5 to 9 free pages is accepted one cycle later
than it could be. This keeps ``rx_ready`` a register output, as the 3.2 ns
output budget requires. The 16 descriptors per port match the 16 pages, since a
packet takes at least one page.

Only descriptor entries 0 to 11 are ever used. A stored packet holds at least
one page until its descriptor is freed, a head needs five free pages, and a new
packet takes the lowest free entry, so at most 12 packets are stored at once.
Entries 12 to 15 never become valid, and their logic is a known cost. In the
quad's final netlist of route-13 (the closing run) it comes to these cells,
over the four ports:

.. list-table:: Cells of descriptor entries 12 to 15 (route-13)
   :header-rows: 1
   :widths: 52 16 32

   * - Cells
     - Count
     - Counted
   * - Registers: destination, priority, first page, beats, complete,
       valid, eligible, discard, and the 54 age-order bits of each port that
       involve one of these entries
     - 552
     - by instance name, exact
   * - Clock gates of the entries' fields
     - 32
     - by instance name, exact
   * - Clock buffers on those gated clocks
     - 96
     - by instance name, exact
   * - Gates and buffers that feed only the cells above
     - 1,494
     - by connection, estimate
   * - Gates that are fed only by the cells above
     - 1,517
     - by connection, estimate
   * - Total
     - 3,691
     - 7.5% of 49,066 instances

Gates lose their hierarchy in the flat netlist, so the last two rows are found
from the connections alone. They are a lower bound, because gates that combine
these entries with entries 0 to 11 (the four-oldest ranking, the first choice
and the reader's selection) are not counted. The script
``scripts/unused_entry_cells.py`` makes the table from the netlist and the
typical cell Liberty.

Head latency
~~~~~~~~~~~~

The head of a packet between x4 ports, with idle resources, passes these
registers. Edge 1 is the ``rx`` handshake.

.. list-table::
   :header-rows: 1
   :widths: 12 60 14

   * - Edge
     - Register
     - Level
   * - 1
     - rx input
     - quad
   * - 2
     - SRAM write and descriptor
     - quad
   * - 3
     - request (``al_req``)
     - quad
   * - 4
     - allocator iteration 1
     - top
   * - 5
     - allocator iteration 2
     - top
   * - 6
     - commit (busy masks, crossbar select, grant)
     - top
   * - 7
     - grant input
     - quad
   * - 8
     - SRAM read address
     - quad
   * - 9
     - read data beside the macro (drives ``xb_in``)
     - quad
   * - 10
     - crossbar output
     - top
   * - 11
     - egress input
     - quad
   * - 12
     - tx output
     - quad

The table shows the plan's two iterations, which give 11 cycles (edge 1 to
edge 12). The built default of one iteration removes edge 5 and gives 10 cycles,
and each further iteration adds one. The limit of 16 cycles leaves six with one
iteration, for register stages that the floorplan may need on the spine.

SRAM read path
~~~~~~~~~~~~~~

The macro's read access is 5.3 ns at the slow corner. With the 5% derate it is
5.57 ns, and the setup uncertainty takes 0.24 ns of the 8 ns period. That leaves

    8.0 - 0.24 - 5.3 x 1.05 = 2.19 ns

for the wire from ``B_DOUT`` and the setup of the read data register. The
register therefore sits beside the macro's pins, and nothing else lies between.
The SRAM clock pins are on a branch about 0.5 ns early (a target for the clock
tree), which adds about 0.5 ns to this path and gives hold margin to the SRAM
inputs, whose hold requirement is near 1 ns at the slow corner. About one delay
cell per macro input covers the rest of that hold.

Allocator stage
~~~~~~~~~~~~~~~

Each iteration does grant, then accept, in one cycle, and the first one also
carries the spine wire from the quad's request register. The period less the
setup uncertainty is 7.76 ns. The 5% derate on the data path takes about
0.37 ns, and on the launch and capture clock paths about 0.2 ns with an
insertion delay near 2 ns (an estimate until the clock tree is built). About
7.2 ns remain for two 16-input round-robin arbiters in series and the wire. The
allocator therefore sits beside the crossbar at mid-height of the spine, where
the wires from the four quads are shortest.

Egress FIFO
~~~~~~~~~~~

When the FIFO level passes its threshold, the stop takes three registers to
reach the reader (quad ``xb_out_stop``, top stop return, quad input register).
Reads already issued take four more registers to reach the FIFO (read address,
read data, crossbar output, egress input). So about seven words arrive after
the threshold is passed, and a restart takes about eight cycles to bring a new
word (estimate from the register count). A FIFO of 16 words of 34 bits, twice
that round trip, absorbs the words in flight and nearly covers the refill at x4.
A gap after the link layer has stalled ``tx_ready`` is allowed, so the refill
need not be covered exactly.

Die and spine
~~~~~~~~~~~~~

The quad is sized from its cell area and its four SRAMs, which fill 53% of the
core:

    core area = (cell area + 4 x 96,300 um2) / 0.53

Each SRAM is 703 by 137 um (96,300 um2). With a cell area of about
341,000 um2 (14,000 cells, an estimate until the first synthesis), the core is
about 1.37 mm2. At 1.1 to 1 that gives a quad of about 1,240 by 1,130 um.

The top holds two quads on each side. Its height is two quads, the 40 um channel
between them and a 45 um margin for the core ring at the north and south
edges:

    2 x 1,130 + 40 + 2 x 45 = 2,390 um

At 1.3 to 1 the width is about 3,110 um. Two quads and the ring margins take
2 x 1,240 + 2 x 45 = 2,570 um, which leaves a spine of about 540 um. The spine,
less the process-monitor keep-out, has about 1.18 mm2 for the top's
17,000 cells (about 0.41 mm2 at the same cell size, an estimate). The room left
is for the 32 buses of 34 bits that converge on the crossbar.

At RTL freeze the outline was set from the synthesized and placed content. The
quad's 1,192,710 um2 of cells and macros at 53% and 1.1 to 1 give a die of
1,583 by 1,445 um. The top's height is then two quads, the channel and the
ring margins (2,992 um with a 12 um channel), and the area goal leaves some
785 um across for the spine and the port-buffer strips:

    2 x (1,583 + 30 + 45) + 724 = 4,040 um

The spine is 724 um. It is set by the wires that converge on the crossbar, not
by the top's cells, which fill about a quarter of it.

.. list-table:: Size estimates
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Estimate
   * - Quad
     - 35,000 cells and 6,000 flops, four SRAMs. The plan's 14,000 cells and
       3,800 flops were corrected after trial synthesis (see below).
   * - Top
     - 28,000 cells with ``ALLOC_ITERS`` = 1, about 1,600 flops. The plan's
       17,000 cells with two iterations were corrected after trial synthesis.
   * - Power
     - About 250 mW at the typical corner, assumed until the first power run.
       The SRAMs alone take about 120 mW at full load.


Trial synthesis
~~~~~~~~~~~~~~~

Both levels were synthesized at full size with the flow's synthesis script
(Yosys, slow-corner Liberty, 8 ns). Counts leave out the buffers that the
mapper inserts, since placement removes them and repair adds its own.

.. list-table:: Trial synthesis
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Cells
     - Flops
     - Plan
   * - ``xbar_quad``
     - 34,747
     - 5,979
     - 14,000
   * - ``lagan_xbar``, ``ALLOC_ITERS`` = 1
     - 27,510
     - 1,555
     - 17,000
   * - ``lagan_xbar``, ``ALLOC_ITERS`` = 2
     - 33,531
     - 1,923
     - 17,000
   * - ``lagan_xbar``, ``ALLOC_ITERS`` = 3
     - 39,153
     - 2,291
     - 17,000

One iteration brings the top nearest its estimate, so ``ALLOC_ITERS`` is 1.
The sustained permutation still runs at 16 beats per cycle, because it rests on
chaining. Uniform random traffic at full load carries about 10.9 beats per
cycle (68% of line rate) at one iteration, and no more at two or three (10.8
and 10.6 beats per cycle, the mean of eight seeds in the bench's ``uniform``
run), since each further iteration adds a cycle to every new allocation. The
quad is about 2.5 times
its estimate. Most of the difference is in the descriptor table's age order,
the four-oldest ranking and the egress FIFO (528 flops a port). No function was
added or removed to move the count, and the planned sizes above are corrected
to these figures. The whole block is then about 168,000 cells against the
73,000 of the first estimate.


Floorplan
---------

Top
~~~

The top is 4,040 by 2,992 um (1.35 to 1). ``u_quad0`` and ``u_quad1`` sit
on the west side and ``u_quad2`` and ``u_quad3`` on the east side, at most 40 um
apart from north to south on each side (12 um here). The orientations are in the quad
instance table above. The east quads are mirrored about the vertical axis, so
every quad has its link pins on the outer edge and its spine pins toward the
spine. ``u_quad1`` and ``u_quad3`` are also mirrored about the horizontal axis,
so the spine pins of all four quads, which a single quad layout groups toward
its own south end, face the middle of the top. That mirror would reverse the
link pin order of those quads, so their local port numbering is reversed, and
link pins stay in port order from north to south on each side.

A strip of rows 30 um wide lies between the core ring and the quads on the
west and east sides. It holds a buffer for each of the side's 608 link ports,
level with its pin, and the hold buffers of the link inputs. Without it the
link ports met the quad pins with no buffer, and hold repair on those nets
could only place its buffers in the channel or the spine.

The spine, 724 um wide, holds the crossbar as a column of bit slices at
mid-height with the allocator beside it. The APB bridge, TAP, BIST controller
and reset synchronizers sit at its south end near their pins, where the spine's
rows also hold the buffers of the south-edge ports. The crossbar's wires,
about 1,700 nets, cross the spine horizontally where the quads' crossbar pins
meet it. The quad spreads those pins over about 460 um of its spine edge, from
about 250 um to 700 um from its south end, so the nets enter the spine over
two bands of that height on either side of the middle.

The process monitor of the chip takes a keep-out centered on the north edge, a
tenth of the width by a tenth of the height (about 401 by 302 um), right over
the spine. It blocks placement and every routing layer, the power grid
included.

.. list-table:: Top pins
   :header-rows: 1
   :widths: 25 75

   * - Edge
     - Pins
   * - West
     - Link pins of ports 0 to 7, beside their quad, in port order from north
       to south
   * - East
     - Link pins of ports 8 to 15, beside their quad, in port order from north
       to south
   * - South
     - ``clk``, ``pclk``, ``tck``, resets, APB, TAP, test and scan pins, around
       the spine
   * - North
     - None

Quad
~~~~

The quad is 1,583 by 1,445 um (1.1 to 1). In its own frame the outer edge
is west and the spine edge east. The four SRAMs are stacked near the outer edge
in two facing pairs:

* SRAM0 at the north edge with its pins down,
* SRAM1 below it, mirrored, with its pins up, so ports 0 and 1 share the
  channel between them,
* SRAM2 back to back with SRAM1, 2.1 um below it, with its pins down,
* SRAM3 at the south edge with its pins up, around the channel of ports 2
  and 3.

The macro's NWell and Metal2 reach to 0 and 0.03 um of its north edge, so
abutted macros would break the kit's NWell and Metal2 spacing (NW.b, M2.b)
along their seam. The 2.1 um between SRAM1 and SRAM2 also clears the spacing
between NWells of different nets (NW.b1, 1.8 um) and keeps SRAM1's pins on the
0.42 um track grid.

Each channel holds its two ports' ingress manager, reader and BIST collars
beside the macro pins. The spine side of the quad holds the request builders,
egress FIFOs and boundary registers. Link pins are on the outer edge facing the
channels, in local port order, 2.1 um apart so that each channel's 152 pins
span 317 um and the top's port buffers stand level with them. The clock,
allocator, crossbar, ``cfg_`` and BIST pins are on the spine edge from the
south end, which the instance orientations turn toward the middle of the top,
away from the keep-out. The clock pin comes first, nearest the top's clock
branch. The allocator and stop pins follow, nearest the allocator, then the
272 crossbar pins, interleaved bit by bit so that each bit of every port meets
its slice, then the rest. Every spine pin is 1.68 um (four tracks) from the
next, so the spine pins take about 990 um of the edge.

Routing layers
~~~~~~~~~~~~~~

The quads route on Metal1 to Metal5 and TopMetal1, with signals kept on Metal1
to Metal5. The top routes signals up to TopMetal2, and only TopMetal2 passes
over the quads. TopMetal2 is the horizontal layer over the spine. The router
keeps only the plain spacing to wide metal, so each TopMetal2 supply shape
carries a routing obstruction 4 um wider on every side, which keeps signals
at the wide-metal spacing (5.0 um) from the straps and the ring.


Power grid
----------

The top's core ring on TopMetal1 and TopMetal2 is fed from five taps per rail on
each of the west and east edges. TopMetal2 straps run from west to east over the
whole die, quads included, and carry the block's current from both edges to the
spine, which lies farthest from the taps. The ring is opened at the keep-out and
the straps that meet it stop at its edges, so each half of the north side is fed
from its own edge. The straps are sized for the whole block's current, about
100 um of TopMetal2 per rail at 250 mW (estimate). Each rail of the ring is
15 um wide and the two stand 5.0 um apart, as the straps' rails do: the kit asks
5.0 um between TopMetal2 lines that are over 5 um wide and run side by side for
more than 50 um (TM2.bR).

The quads have Metal1 rails, Metal5 straps (which also cross the SRAMs' Metal4
supply pins) and TopMetal1 straps. The TopMetal1 straps are the quad's supply
pins and meet the top's TopMetal2 straps through vias.

IR-drop budget
~~~~~~~~~~~~~~

The limit is 2% static drop per rail at 1.25 times full-load power. Static drop
scales with current, so at the workload's power it is

    2% / 1.25 = 1.6%

A quad's drop adds to the top's drop at the quad's supply pins, so the 1.6% is
divided between the levels:

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Level
     - Share
     - Reason
   * - Quad
     - 0.6%
     - Short paths from dense TopMetal1 straps to its own cells and macros
   * - Top
     - 1.0%
     - The ring and the TopMetal2 straps carry the whole block's current across
       half the die width. The ring's own drop counts here.

The same shares hold in BIST, when all 16 SRAMs run at once.


Clock plan
----------

The ``clk`` pin on the south edge feeds a trunk up the spine. Each quad's clock
pin is at the south end of its spine edge, on a branch that is early by the quad's
own insertion delay, so that quad and top registers see the same latency. The
flat timing run across both levels checks this. Inside the quad the SRAM clock
pins are on a branch about 0.5 ns early. ``pclk`` and ``tck`` have small trees
at the south end of the spine. In shift mode all three clocks run at 40 ns and
are timed together.


Test
----

Scan
~~~~

Every flop is a scan flop. There are twenty chains: four per quad instance and
four in the top. With about 3,800 flops per quad and 1,800 in the top
(estimates), a quad chain holds about 950 flops and a top chain about 450. The
chains are ordered by placement and balanced within 5% at each level. The quad
is stitched once, so the four instances have the same chains. Scan pin ``c``
below 16 carries chain ``c mod 4`` of the quad instance numbered ``c / 4``
(rounded down), and pins 16 to 19 carry the top's chains.

A lockup latch sits wherever a chain changes clock tree, domain or clock edge.
In the top that happens between the ``clk``, ``pclk`` and ``tck`` flops, and in
front of the falling-edge TDO flop. ``test_mode`` is a port, because the TAP's
own flops are on the chains. In test mode every synchronized reset is replaced
by its reset pin through a multiplexer after the last reset flop, the quads'
distribution flop included, so shifting never resets anything through a flop
on a chain. Clock gates are opened by ``scan_en``. No chain ends on the first
stage of a synchronizer. The chain lengths of the stitched netlist are held in
the TAP's ``SCAN_INFO`` register.

Memory BIST
~~~~~~~~~~~

A controller at the top runs March C- on all 16 SRAMs at once at 125 MHz. It
broadcasts a registered command bus (operation, address, data background,
expected background) to the quads. Each SRAM has a collar in its quad that
drives the macro's BIST pins, compares the registered read data with the
expected background and keeps pass and the first failing address. The expected
value travels with the operation, so a register stage added to the command bus
changes nothing in the collar.

The SRAM's ``A_BIST_CLK`` and ``B_BIST_CLK`` are on the same net as ``A_CLK`` and
``B_CLK``. The macro's Liberty has no arc from a BIST clock to the data outputs,
so a BIST read is timed through the ``CLK`` to ``DOUT`` arc. ``A_DLY`` and
``B_DLY`` are tied to 1 and the bit masks are all ones.

A start first stops new packets and waits until every port is idle, so that no
packet is cut. At the end the buffers, the allocator state and the crossbar
connections are re-initialized. The results are static once done and reach the
TAP through a synchronized done flag. BIST must pass in simulation on the final
netlist, and timing closes in the ``bist`` mode.


Protocol model results
----------------------

The allocation and ordering protocol between the quads and the allocator is
checked with two Murphi models, which ``make model`` runs with rumur. The
message model covers request, grant, commit, chaining, release, contention and
the pass-over rule with two inputs, two outputs and two priorities (290,990
states), and with three inputs and one priority (3,821,604 states). The
pipeline model runs the allocator cycle by cycle with all its tables at one,
two and three iterations (27,227 to 624,431 states). Both check ownership,
data, flow order, deadlock and a bound on the wait of a first choice. The models
leave out widths, page accounting, disable and BIST, and check two priorities
only with two inputs.

The models found two faults in the plan's allocation rules, and both are fixed
in this specification and the RTL.

- Reserving an output for an input whose first choice was passed over starves a
  third input that never becomes urgent. With three inputs and two outputs the
  reservation moves the output's grant pointer past that input every time.
  There is no reservation. An urgent input asks only for its first choice and
  counts as contention, which together with the round robin bounds every wait
  (five counted packet starts with two inputs, eight with three).
- A later iteration that takes any idle input and free output at its own cycle
  freezes the round-robin pointers, because a match that an allocation's first
  iteration could not see commits as a later-iteration match and moves no
  pointer. Iteration k passes on only the requests that were free at its
  allocation's first iteration.

Each counterexample is written as a directed bench case in the models' notes.
The testbench run ``model_cases`` holds the eight cases, and the runs
``contention`` and ``random`` also cover round robin and order.
