Lagan-XBAR interface
====================

Lagan-XBAR is a 16-port Serial RapidIO packet switch core. Each port exchanges
packets with its link layer over a 32-bit valid/ready stream in each direction.
A packet enters on the ingress stream (``rx_``) of one port, is buffered in that
port's SRAM and leaves on the egress stream (``tx_``) of the port named by its
destination sideband. Configuration and status are reached through APB, and
memory BIST is controlled through an IEEE 1149.1 TAP. This document gives
everything that you can see at the ports and registers of the top level
``lagan_xbar``, so you can verify the block from it alone.

The block has one parameter, ``ALLOC_ITERS`` (1 to 3, default 1), the number of
allocator iterations. Every figure below is for the default. The testbench
runs at the default, and its builds for 2 and 3 set the parameter by a define.


Ports
-----

Port ``p`` (0 to 15) of a bus uses bits ``[32p+31:32p]`` of a 512-bit bus,
``[4p+3:4p]`` of a 64-bit bus and ``[2p+1:2p]`` of a 32-bit bus, and bit ``p``
of a 16-bit bus. Port numbers are the same everywhere: at the pins, in
``rx_dest``, in the register map and in the BIST macro mask.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 125 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``tck``
     - in
     - 1
     -
     - TAP clock, 20 MHz
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``rx_valid``
     - in
     - 16
     - clk
     - Ingress beat valid
   * - ``rx_ready``
     - out
     - 16
     - clk
     - Ingress beat accepted
   * - ``rx_data``
     - in
     - 512
     - clk
     - Ingress data, 32 bits per port
   * - ``rx_last``
     - in
     - 16
     - clk
     - Last beat of a packet
   * - ``rx_dest``
     - in
     - 64
     - clk
     - Destination port, 4 bits per port, read with the head
   * - ``rx_prio``
     - in
     - 32
     - clk
     - Priority 0 (lowest) to 3, 2 bits per port, read with the head
   * - ``tx_valid``
     - out
     - 16
     - clk
     - Egress beat valid
   * - ``tx_ready``
     - in
     - 16
     - clk
     - Egress beat accepted by the link layer
   * - ``tx_data``
     - out
     - 512
     - clk
     - Egress data, 32 bits per port
   * - ``tx_last``
     - out
     - 16
     - clk
     - Last beat of a packet
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - Byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB control
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - Access complete
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - Access failed, valid with ``apb_pready``
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1
     - tck rise
     - TAP mode select and data in
   * - ``tap_tdo``
     - out
     - 1
     - tck fall
     - TAP data out
   * - ``test_mode``
     - in
     - 1
     - static
     - Scan test mode
   * - ``scan_en``
     - in
     - 1
     - shift
     - Scan shift enable
   * - ``scan_in``
     - in
     - 20
     - shift
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - shift
     - Scan chain outputs

``clk``, ``pclk`` and ``tck`` are mutually asynchronous. In functional operation
``test_mode``, ``scan_en`` and ``scan_in`` are held at 0.

After all three resets have acted, ``rx_ready``, ``tx_valid``, ``tx_last``,
``apb_pready``, ``apb_pslverr`` and ``tap_tdo`` are known (0 or 1).
``tx_data`` carries meaning only while ``tx_valid`` is 1 and ``apb_prdata``
only while ``apb_pready`` is 1.


Link ingress
------------

A transfer takes place at a rising edge of ``clk`` where ``rx_valid`` and
``rx_ready`` of a port are both 1. A packet is 1 to 69 beats (up to 276 bytes),
and its last beat has ``rx_last`` set. The first beat is the head. The block
reads ``rx_dest`` and ``rx_prio`` only with the head and ignores them on the
other beats. A port may send to itself.

Link layer rules
~~~~~~~~~~~~~~~~

The link layer must keep to these rules, and the testbench's sources must too:

* While a head is on the pins with ``rx_valid`` = 1 and ``rx_ready`` = 0,
  ``rx_data``, ``rx_last``, ``rx_dest`` and ``rx_prio`` stay stable.
* The link layer may withdraw a head that has not been accepted by holding
  ``rx_valid`` at 0 for at least one cycle. A different head may follow after
  that cycle, but never without it.
* Once a head has been accepted, the packet is sent whole, up to its
  ``rx_last``.
* Inside a packet the link layer may pause (``rx_valid`` = 0) for any number of
  cycles. A beat that is on the pins with ``rx_valid`` = 1 stays stable until it
  is accepted.

Pacing
~~~~~~

``rx_ready`` is a register output and does not depend on ``rx_valid`` in the
same cycle. After each transfer it is 0 for the number of cycles below, so a
port never takes beats faster than its width allows.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Width
     - Code
     - Cycles with ``rx_ready`` = 0 after a transfer
   * - x4
     - 2
     - 0
   * - x2
     - 1
     - 1
   * - x1
     - 0
     - 3

Beats after the head are never stalled for buffer space. Inside a packet,
``rx_ready`` is 1 in every cycle except those pacing cycles. This holds also
while the port is being disabled or BIST is waiting to start, because a packet
in progress is always finished.

Buffer and admission
~~~~~~~~~~~~~~~~~~~~

Each port buffers its packets in 16 pages of 16 words. Every packet starts on a
new page and takes one page for each 16 beats or part of them, so a 69-beat
packet takes 5 pages. A page is freed once its last word (or the packet's last
word) has been read out of the buffer, which happens before the word appears
on ``tx``. A port holds at most 16 packets, the one being received included.

Between packets, ``rx_ready`` is 1 only when all of these hold:

* the port is active and BIST does not hold the ports (see `BIST`_),
* the pacing cycles after the previous transfer have passed,
* the port holds fewer than 16 packets,
* at least 10 pages are free, or at least 5 pages are free and a head with
  ``rx_prio`` other than 0 was on the pins in the previous cycle.

The last rule is registered. In the previous cycle ``rx_valid`` must have been 1
with no packet open, so the last beat of the previous packet never counts as a
head. The outcome is:

* With 10 or more free pages, a head of any priority can be accepted in the
  first cycle it is on the pins.
* With 5 to 9 free pages, a head of priority 1 to 3 is accepted no earlier than
  its second cycle on the pins. A link layer that withdraws a head after one
  cycle may never get it in.
* A head of priority 0 waits until 10 pages are free.

So a port can always take a maximum-size packet of priority 1 to 3 unless it
already holds three of them. It holds at most two maximum-size packets of
priority 0, and one maximum-size packet of priority 1 to 3 still fits beside
them. RapidIO flow control would keep such a reserve for every priority level,
which takes four maximum-size packets (276 words) and does not fit the 256-word
buffer. This block keeps the reserve only for priorities 1 to 3 over priority 0.

Free pages are not visible at the pins. A testbench can bound the pages in use
from above by counting, for every packet accepted by a port, its pages until the
packet's ``tx_last`` has been transferred or the packet has been dropped. When
that bound is 11 pages or less and fewer than 16 such packets remain, a head
of priority 1 to 3 must be accepted by its second cycle on the pins, once pacing
allows. When the bound is 6 or less, a head of priority 0 must be accepted in
its first cycle, once pacing allows.

Over-length packets
~~~~~~~~~~~~~~~~~~~

When the 69th beat of a packet arrives without ``rx_last``, it is stored as the
packet's last beat. The port then keeps accepting beats at its pace, up to and
including the one with ``rx_last``, and discards them. The stored 69-beat packet
is eligible from its 69th beat, as if that beat had ``rx_last``, and is
delivered normally with ``tx_last`` on its 69th beat. ``ERRORS`` of the input
port is incremented once, within 8 ``clk`` cycles of the 69th beat. A packet of
exactly 69 beats is not over-length.

Drops at ingress
~~~~~~~~~~~~~~~~

When the destination named by a head is not active (see `Port enable and
width`_) at the time the head is accepted, the packet is accepted at the port's
pace and discarded. It takes no page and no packet slot, is never delivered, and
``RX_DROPS`` of the input port is incremented once. An over-length packet that
is dropped this way also increments ``ERRORS``. A port that is not active
accepts no head itself, although it finishes an ingress packet already in
progress.

``RX_PACKETS`` of the input port counts every accepted head, including packets
that are dropped or cut.


Forwarding
----------

Eligibility and cut-through
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stored packet is eligible to leave when its destination is active and either
its last beat (the 69th of an over-length packet, see `Over-length packets`_)
has been received or the input is at least as wide as the output. So a packet
passes through (cut-through) when the input is as wide as the output or wider,
and is stored whole first when the input is narrower. For example, a packet
from an x1 input to an x4 output appears on ``tx`` only after its ``rx_last``
has been transferred, or its 69th beat if it is over-length.

Requests and allocation
~~~~~~~~~~~~~~~~~~~~~~~

An input that holds no output requests the outputs of its four oldest eligible
packets that it has not started, taken in order of priority (highest first) and
then of arrival. A packet for an idle output is therefore started even when up
to three packets ahead of it wait for busy outputs. The input's first choice is
its oldest eligible packet of the highest priority that has one.

An output carries one packet at a time, and beats of different packets never
interleave on ``tx``. When several inputs request an output, an allocator
chooses one of them by round robin. When every request for output ``o`` is for
``o`` alone, ``o`` serves the requesting inputs in increasing port number,
wrapping from 15 to 0 and starting after the input it served last (after port
15 following a reset or BIST). When an output is granted, the input starts its
oldest packet of the highest priority that is eligible for that output. An
input starts a packet when it is granted an output for it or chains to it.
While that output is stalled, this can be long before the packet shows on
``tx``.

Chaining
~~~~~~~~

At the end of a packet the input keeps its output, with no new allocation, when
its next first choice is eligible, is for the same output, and no other input
contends for that output. The input decides in the cycle after it has read the
packet's last word from its buffer, which for a packet that passes through can
be two cycles after its ``rx_last``. A next packet that is not its first choice
by then does not chain. It is allocated anew and may leave after a gap. An
input contends for output ``o`` when it holds no output and requests ``o``, or
when its first choice for ``o`` has been passed over twice (below). Chaining
lets back-to-back packets to one output leave with no gap. Otherwise the input
releases the output with its last beat.

Contention is registered, so a request that arrives late may see one more packet
of the holder first. While ``tx_ready`` of ``o`` has stayed 1 since ``o`` was
last idle, a packet for ``o`` that became eligible at least 16 cycles (x4), 40
cycles (x2) or 72 cycles (x1) before the holder of ``o`` presents ``tx_last``
ends the chain at that packet, as long as its input holds no output and
requests ``o``. One that becomes eligible later, or after a stall of ``o``, may
wait for one more packet of the holder, and packets that the holder has already
read into the output's FIFO leave first.

Passing over
~~~~~~~~~~~~

An input that is granted an output other than its first choice has passed its
first choice over. After two such grants the input asks only for its first
choice, and it counts as contention for that output even while it holds
another one, so the output's holder releases it at its next packet end. The
output then goes to a requesting input by its round robin. So once a packet has
been its input's first choice for 8 cycles, the input starts at most two
packets for other outputs before it starts that packet, as long as it stays the
first choice.

Flow order
~~~~~~~~~~

Packets of one priority from one input to one output leave in the order in
which they arrived. A packet of higher priority may pass one of lower priority
from the same input to the same output. A packet of lower priority can also
leave first while the higher one is not yet eligible. The order between packets
of different inputs is free.


Link egress
-----------

A transfer takes place at a rising edge of ``clk`` where ``tx_valid`` and
``tx_ready`` are both 1. ``tx_valid``, ``tx_data`` and ``tx_last`` are register
outputs. Once ``tx_valid`` is 1, it stays 1 and ``tx_data`` and ``tx_last`` stay
stable until the transfer, except under ``rst_n``. ``tx_ready`` may be 0 in any
cycle and need not wait for ``tx_valid``. The egress stream has no sideband.
The egress link layer reads the priority from the packet header.

After each transfer ``tx_valid`` is 0 for 0 (x4), 1 (x2) or 3 (x1) cycles.
Inside a packet ``tx_valid`` returns to 1 right after those cycles, except in
two cases:

* the packet passes through (cut-through) and its source paused ``rx_valid``
  inside it,
* ``tx_ready`` was 0 in an earlier cycle of the same packet.

Gaps between packets are allowed, but packets that chain leave back to back at
the port's pace.
A stalled output (``tx_ready`` held at 0) stops the input that is sending to it,
and that input's buffer then fills up.

``TX_PACKETS`` of a port counts every transfer with ``tx_last`` = 1 on that
port.

Head latency
~~~~~~~~~~~~

The head latency is counted in ``clk`` edges from the edge at which the head is
transferred on ``rx`` to the edge after which ``tx_valid`` is first 1 with that
head on ``tx``. For example, a head transferred at edge 100 and first sampled on
``tx`` at edge 112 has a latency of 11.

It is measured into an idle switch (no packet anywhere, every port idle for at
least 16 cycles) with ``tx_ready`` held at 1 and both ports at the same width.
The design gives 10 cycles between x4 ports with ``ALLOC_ITERS`` = 1, and each
further iteration adds one cycle. The limit is 16 cycles between
ports of equal width at every width. The testbench reports the x4 figure as
``FIGURE head_latency_cycles``.

Sustained workload
~~~~~~~~~~~~~~~~~~

All 16 ports run at x4, ``tx_ready`` is held at 1, and each input sends
maximum-size packets (69 beats) of one priority to a fixed output of a
permutation (for example port ``p`` to port ``(p + 5) mod 16``), with no pause
between beats or packets. The figure is the number of ``tx`` transfers summed
over all 16 ports in a steady-state window, divided by the cycles of the window.
The window opens after every output has completed its second packet and closes
before any source has run out of packets. The requirement is 16.0 beats per
cycle, which means no gap at all. The testbench reports it as
``FIGURE workload_beats_per_cycle``.


Port enable and width
---------------------

Each port has an enable bit and a width field in ``PORT_CTRL``. The port is
*active* while its enable is in effect, as shown by ``PORT_CTRL.active``. A
port is *idle* when it has no ingress packet open, its egress holds no packet,
and no input has been connected to its output for at least 8 cycles. After
reset every port is enabled, active, idle and x4.

Writing enable = 0 makes the port inactive at once. From then on:

* the port accepts no head on ``rx``, but finishes an ingress packet in
  progress,
* heads for it arriving at any input are dropped (`Drops at ingress`_),
* packets for it that are stored in any input are discarded by that input when
  it holds no output, one per cycle per input, and ``RX_DROPS`` of that input is
  incremented for each,
* a packet already begun on its ``tx`` is finished normally up to ``tx_last``,
* any other packet that reaches its egress is consumed without back-pressure
  and dropped, and ``TX_DROPS`` of the port is incremented for each.

Every accepted packet is therefore either delivered whole or dropped, and
counted once. When all traffic has drained, and no counter has been written or
has wrapped, the sum of ``RX_PACKETS`` over all ports equals the sum of
``TX_PACKETS``, ``RX_DROPS`` and ``TX_DROPS`` over all ports.

Writing enable = 1 while the port is not idle sets the enable bit at once, but
the port becomes active only when it is idle. A write changes the width only if
the port is inactive and idle when the write takes place. Otherwise the width
field of that write is ignored, while its enable field still applies. To change
a width, disable the port, wait until ``PORT_CTRL.idle`` reads 1, then write the
new width (with enable = 1 if the port is to run again). The width sets the
pacing of both directions and the cut-through rule.


Simultaneous requests
---------------------

The table gives the outcome wherever two requests meet on one resource. Where
the outcome depends on timing that is not visible at the pins, both outcomes are
listed and the testbench must accept either.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two inputs request one output in the same cycle
     - One is matched by round robin (see `Requests and allocation`_). The
       other keeps requesting and is matched later.
   * - A new request for an output whose holder is about to chain
     - See `Chaining`_. The holder starts at most one more packet before it
       releases the output, besides those already in the output's FIFO.
   * - An output is granted but was disabled in the meantime
     - The input sends nothing and releases the output. The packet is discarded
       by the input later and counted in ``RX_DROPS``.
   * - A port is disabled while a packet for it arrives at or is stored in
       another port
     - The packet is dropped and counted in ``RX_DROPS`` or ``TX_DROPS``,
       unless it began on ``tx`` before the disable. Then it is delivered
       whole.
   * - A port is disabled in the cycle its own head is on ``rx``
     - The head is accepted or waits. Either is allowed.
   * - Disable of a busy output
     - See `Port enable and width`_. The packet on ``tx`` finishes, the others
       are dropped and counted once.
   * - Re-enable while the port drains
     - The enable bit reads 1 at once. ``active`` rises when the port is idle.
       A packet stored for the port before the disable is either discarded
       (``RX_DROPS``) or, if it is still stored when the port becomes active
       again, delivered.
   * - Width write to an enabled or busy port
     - The width field is ignored, the enable field applies.
   * - APB write to a counter in the cycle its event occurs
     - The counter takes the written value plus one.
   * - APB read of a counter in the cycle its event occurs
     - The read returns the value before the event.
   * - BIST start during traffic
     - See `BIST`_. Packets in progress finish, new heads wait, nothing is cut.
   * - BIST start while a run is in progress
     - The run in progress finishes unchanged. The new start is held and
       begins a second run with its own mask when the first has ended. A start
       while a previous start is still crossing to ``clk`` is ignored.
   * - BIST start cut by ``trst_n``
     - The run either started before the reset took effect, and then
       completes, or never starts. It never starts after the reset has ended.
   * - BIST start cut by ``rst_n``
     - No run is in progress after the reset, and none starts later.
   * - APB access cut by ``presetn``
     - Abandoned. A write may or may not have taken effect, but it is never
       performed after ``presetn`` has ended.

The ``clk`` cycle in which an APB access is performed is not visible at the
pins. So during traffic a testbench can expect a counter read to lie between
the counts at the setup phase and at ``apb_pready``, and a written counter to
equal the written value plus the events that follow the write.


Registers
---------

APB access
~~~~~~~~~~

The register interface is APB with ``apb_pready`` and ``apb_pslverr``. Every
register lives in the ``clk`` domain, so each access crosses to ``clk`` and
back. ``apb_pready`` stays 0 until the access has been performed and is then 1
for exactly one ``pclk`` cycle. It is 0 outside accesses. Every access completes
within 20 ``pclk`` cycles of its setup phase while ``clk`` runs at 125 MHz.

An access ends with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0, with no effect,
when its address is not in the map below, when the ``clk`` domain is in reset,
or when ``rst_n`` cuts it, as `Resets`_ describes. Every other access ends with
``apb_pslverr`` = 0. Addresses are byte addresses and registers are 32 bits
wide. An address with bits [1:0] other than 0 is not in the map. Writes to
read-only registers and fields are ignored without error. Unused bits read 0.

Register map
~~~~~~~~~~~~

Port ``p`` registers start at ``0x100 + 0x20*p``.

.. list-table::
   :header-rows: 1
   :widths: 20 18 8 14 40

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x4C58_0001``
     - Block identifier
   * - ``0x004``
     - ``BIST_STATUS``
     - RO
     - ``0x0000_0000``
     - [0] done, [1] pass, [2] running
   * - ``0x008``
     - ``BIST_FAIL``
     - RO
     - ``0x0000_0000``
     - [15:0] macro ``m`` failed
   * - ``0x100 + 0x20*p``
     - ``PORT_CTRL``
     - RW
     - ``0x0000_0305``
     - Port control and state (below)
   * - ``+ 0x04``
     - ``RX_PACKETS``
     - RW
     - 0
     - [15:0] heads accepted on ``rx``
   * - ``+ 0x08``
     - ``TX_PACKETS``
     - RW
     - 0
     - [15:0] packets completed on ``tx``
   * - ``+ 0x0C``
     - ``RX_DROPS``
     - RW
     - 0
     - [15:0] packets dropped at this input
   * - ``+ 0x10``
     - ``TX_DROPS``
     - RW
     - 0
     - [15:0] packets dropped at this output
   * - ``+ 0x14``
     - ``ERRORS``
     - RW
     - 0
     - [15:0] over-length packets on ``rx``

Offsets ``0x18`` and ``0x1C`` of a port, ``0x00C`` to ``0x0FF`` and
``0x300`` to ``0xFFF`` are not in the map.

.. list-table:: PORT_CTRL fields
   :header-rows: 1
   :widths: 12 14 8 10 56

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [0]
     - ``enable``
     - RW
     - 1
     - Port enable as written
   * - [2:1]
     - ``width``
     - RW
     - 2
     - 0 = x1, 1 = x2, 2 = x4. A write of 3 leaves the width unchanged.
   * - [8]
     - ``active``
     - RO
     - 1
     - Enable in effect
   * - [9]
     - ``idle``
     - RO
     - 1
     - Port idle

Counters
~~~~~~~~

The five per-port counters are 16 bits wide and wrap from ``0xFFFF`` to 0. A
write sets the counter to the written value. An event in the same ``clk`` cycle
as a write is added on top, and a read in the same cycle as an event returns the
value before the event. ``RX_PACKETS``, ``TX_PACKETS`` and ``ERRORS`` count
their event within 8 ``clk`` cycles of the transfer that causes it, which for
``ERRORS`` is the 69th beat (see `Over-length packets`_). Once traffic has
stopped and every port is idle, every counter is final. The events are these:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Counter
     - Incremented once for each
   * - ``RX_PACKETS``
     - head accepted on this port's ``rx``
   * - ``TX_PACKETS``
     - transfer with ``tx_last`` = 1 on this port's ``tx``
   * - ``RX_DROPS``
     - packet accepted on this port that is dropped before it leaves the
       port's buffer (destination inactive at the head, or later discarded)
   * - ``TX_DROPS``
     - packet that reached this port's egress and was dropped because the port
       was inactive
   * - ``ERRORS``
     - over-length packet on this port's ``rx``

``BIST_STATUS`` and ``BIST_FAIL`` are described under `BIST`_. ``pass`` is 1 when
no macro in the last run's mask failed, and both registers are valid once
``done`` is 1.


TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. ``tap_tms`` and
``tap_tdi`` are sampled on the rising edge of ``tck``, and ``tap_tdo`` changes on
the falling edge. Capture-IR loads ``0001``. Bit 0 of every register is shifted
out first. After Test-Logic-Reset the instruction is ``IDCODE``. Outside
Shift-IR and Shift-DR ``tap_tdo`` is 0. There is no boundary scan.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Code
     - Instruction
     - DR bits
     - Content
   * - ``0001``
     - ``IDCODE``
     - 32
     - ``0x10A1_6001`` (version 1, part ``0x0A16``, manufacturer 0)
   * - ``1111``
     - ``BYPASS``
     - 1
     - Captures 0
   * - ``0100``
     - ``BIST_CTRL``
     - 17
     - [15:0] macro mask, [16] start
   * - ``0101``
     - ``BIST_STATUS``
     - 145
     - [0] done, [16:1] pass of macro ``m`` at bit ``1+m``, [144:17] first
       failing address of macro ``m`` at ``[24+8m:17+8m]``
   * - ``0110``
     - ``SCAN_INFO``
     - 248
     - [7:0] chain count (20), length of chain ``c`` at ``[19+12c:8+12c]``
   * - any other
     - ``BYPASS``
     - 1
     - Captures 0

``BIST_CTRL`` captures 0. An Update-DR with bit 16 = 1 requests a BIST run with
the mask in bits [15:0]. Macro ``m`` is the SRAM of port ``m``.

``BIST_STATUS`` captures the current results while done is 1, and all zeros
while it is 0. ``SCAN_INFO`` holds constants equal to the chain lengths of the
stitched netlist, so a tester can check which scan configuration it talks to.


BIST
----

Memory BIST tests the 16 port SRAMs at once at the ``clk`` rate with March C-:

    up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0)

Every word is written with 32 copies of the background bit. The sequence runs
twice, first writing through port A and reading through port B, then with the
ports swapped, so both ports of each macro are exercised. One operation is done
per cycle, which makes 2 x 2,560 = 5,120 cycles for the test itself.

A run is started through the TAP (``BIST_CTRL`` with start = 1) and goes through
these steps:

1. The request crosses to ``clk``. ``BIST_STATUS.running`` rises, and ``done``
   reads 0 on the TAP no later than 8 ``tck`` cycles after the Update-DR.
2. Every port stops accepting heads. Packets in progress, on ``rx`` and in the
   buffers, are finished and delivered as usual.
3. When every port is idle and every buffer is empty, the results are cleared
   and the test runs on the macros in the mask.
4. At the end, the buffers, readers, egress queues, allocator state (including
   the round-robin pointers) and crossbar connections are re-initialized.
   Configuration and counters are kept.
5. ``done`` rises, ``running`` falls and ports accept heads again.

The run cannot start while a packet is stored or in progress, so the link layers
must keep accepting ``tx`` beats and finish their ``rx`` packets. A packet is
never cut by BIST, and no port accepts a head while BIST runs.

For each macro the results are pass and the address of the first failing read
in the order of the test. A macro outside the mask reports pass and address 0.
The results stay unchanged until the next start or ``rst_n``. They are read
through the TAP (``BIST_STATUS``) or through APB (``BIST_STATUS``,
``BIST_FAIL``).


Resets
------

Each clock domain has its own active-low reset. Each is asserted asynchronously
and released through a two-flop synchronizer in its domain. Every clock must
run while a reset is asserted, and each reset must stay low for at least its
minimum length. That length covers four periods of the slowest clock whose
logic the reset must clear, because each handshake between two domains is
cleared on both sides.

.. list-table::
   :header-rows: 1
   :widths: 10 12 40 38

   * - Reset
     - Minimum
     - Clears
     - Keeps
   * - ``rst_n``
     - 200 ns (4 ``tck`` periods)
     - Every ``clk`` register: configuration, counters, buffers and packets,
       allocator, crossbar, BIST controller and results. The handshake halves
       of the APB bridge and of the BIST start on the ``pclk`` and ``tck``
       sides.
     - TAP state and instruction
   * - ``presetn``
     - 80 ns (4 ``pclk`` periods)
     - Both halves of the APB bridge. An access in progress is abandoned.
     - Configuration, counters, traffic, BIST
   * - ``trst_n``
     - 200 ns (4 ``tck`` periods)
     - The TAP (Test-Logic-Reset, instruction ``IDCODE``) and the BIST start
       handshake.
     - A BIST run in progress, which continues. Results, configuration,
       traffic.

No port accepts a transfer while the logic behind it is in reset:

* From the fall of ``rst_n``, with no clock edge needed, ``rx_ready`` and
  ``tx_valid`` are 0. ``rx_ready`` stays 0 for at least two ``clk`` edges after
  ``rst_n`` rises and rises no later than the 8th edge.
* An APB access that starts while ``rst_n`` is low, or is in progress when it
  falls, ends with ``apb_pslverr`` = 1. If ``rst_n`` falls less than three
  ``pclk`` periods before the ``pclk`` edge at which the access completes, the
  access may instead end with ``apb_pslverr`` = 0, performed before the reset.
  An access that starts within 4 ``pclk`` cycles after ``rst_n`` rises may also
  end with ``apb_pslverr`` = 1, with no effect. Any later access is performed.
* ``apb_pready`` is 0 while ``presetn`` is low and for two ``pclk`` edges after
  it rises. An access that starts in that time is held and then performed
  normally.
* The TAP stays in Test-Logic-Reset while ``trst_n`` is low and for the first
  two rising edges of ``tck`` after it rises, whatever ``tap_tms`` is. The TAP
  works during ``rst_n``, but ``BIST_STATUS`` then reads 0 and a start is
  ignored. A start whose Update-DR comes at the fourth rising edge of ``tck``
  after ``rst_n`` rises, or later, is performed, also when an earlier start
  was cut by ``rst_n``.

A reset never leaves a request behind. A handshake cut by a reset of either
side is cleared on both sides, and a request raised before a reset is never
performed after it ends.

Link streams at reset
~~~~~~~~~~~~~~~~~~~~~

``rst_n`` aborts both link streams of every port. A packet in progress on ``rx``
or on ``tx`` is cut, and every packet in the buffers is lost. The link layer is
reset by the same ``rst_n`` and must:

* discard the rest of an ingress packet cut by ``rst_n`` and resume with the
  head of a new packet,
* discard an egress packet that it has received without ``tx_last``.


Test pins
---------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Pin
     - Functional value
     - Use
   * - ``test_mode``
     - 0
     - 1 during scan shift and capture. Reset synchronizers are bypassed by the
       reset pins, and clock gates follow ``scan_en``.
   * - ``scan_en``
     - 0
     - 1 while the chains shift
   * - ``scan_in[c]``
     - 0
     - Input of chain ``c``
   * - ``scan_out[c]``
     - not checked
     - Output of chain ``c``

Chain ``c`` = ``4q + k`` (``c`` < 16) is chain ``k`` of the quad that holds
ports ``4q`` to ``4q + 3``, and chains 16 to 19 are the top's own. Scan shifts at
25 MHz with all three clocks driven together.
