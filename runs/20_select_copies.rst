Copies of the crossbar select (RTL change after freeze)
=======================================================

Top-route-4 misses setup by 0.620 ns at the slow corner on the crossbar, and
the cause lies in the RTL, so this change was made after RTL freeze. A later
layout run will place and route the changed RTL, and it has not run yet.

Cause
-----

Sign-off's slack report of top-route-4 (``timing/func/slow_1p08V_125C/setup.rpt``
of ``build/signoff/lagan_xbar``), on the worst path:

.. code-block:: text

   Startpoint: al_output_source[46]$_DFFE_PN0P_
   Endpoint: quad_xb_out_data[236]$_DFF_PN0_
        1    8.0495    0.0727    0.3714    3.9350 ^ al_output_source[46]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
        5  162.9187    1.0271    0.8244    4.7595 ^ fanout19644/X (sg13g2_buf_1)
        8   91.0380    0.5775    0.7506    5.5101 ^ fanout19643/X (sg13g2_buf_1)
        7   42.4322    0.2774    0.4591    5.9692 ^ place17849/X (sg13g2_buf_1)
        8   77.7573    0.4964    0.5365    6.5058 ^ place17848/X (sg13g2_buf_1)
        6  102.3753    0.6498    0.7148    7.2205 ^ place17847/X (sg13g2_buf_1)
        7   47.4952    0.3090    0.4929    7.7135 ^ place17842/X (sg13g2_buf_1)
        7   49.8327    0.3210    0.4219    8.1354 ^ place17841/X (sg13g2_buf_1)
        8   76.6902    0.4889    0.5529    8.6883 ^ place17840/X (sg13g2_buf_1)
        7   31.7534    0.2114    0.3887    9.0770 ^ place17839/X (sg13g2_buf_1)
        1  133.8244    1.9958    1.5852   11.1259 ^ _45813_/Y (sg13g2_o21ai_1)
                                          11.6282   data arrival time
                                          11.0086   data required time
                                          -0.6196   slack (VIOLATED)

``output_source`` holds the source of each of the 16 outputs (4 bits each).
Every bit selected that output's source in all nine crossbar slices, the frame
slice of 2 bits and the 8 data slices of 4 bits, so it drove the multiplexers
of 34 register bits spread over the spine. Placement buffered that fanout into
a chain of nine sg13g2_buf_1, which takes 5.14 ns of the 8 ns period here
(3.935 to 9.077 ns).

Change
------

The allocator keeps ``output_source`` in ``SELECT_COPIES`` = 3 equal copies
(``xbar_pkg``). Each copy has the reset, clear, enable and next value of the
former register, in the same ``always_ff``, so function and latency are
unchanged. Copy 0 also drives the allocator's output release. The crossbar
gives each group of three slices its own copy, by bit position, because the
quads' crossbar pins lie in bit order along the spine:

.. list-table::
   :header-rows: 1

   * - Copy
     - Slices
     - Register bits per select bit
   * - 0
     - data slices 0, 1, 2 (data bits 0 to 11)
     - 12
   * - 1
     - data slices 3, 4, 5 (data bits 12 to 23)
     - 12
   * - 2
     - data slices 6, 7 and the frame slice (data bits 24 to 31, valid, last)
     - 10

In the netlist, bit ``b`` of output ``o`` in copy ``c`` is
``al_output_source[64c+4o+b]``, so the old ``al_output_source[46]`` is now
bits 46, 110 and 174.

Yosys's ``opt_merge`` merges equal flops unless the flop cell carries
``keep``. A ``(* keep *)`` on the variable only reaches the wire. On a reduced
module with two copies of a 4-bit register, synthesis kept 4 flops with the
attribute on the variable and 8 with it on the ``always_ff``, since
``read_slang`` gives each flop the attributes of its ``always_ff``. The
attribute therefore sits on the allocator's update block, and every register
of that block is kept. Only ``al_output_source`` changed when the flops of
both netlists were compared by register name.

The top's scan chains grow by the 128 new flops. ``rtl/xbar_scan_info_pkg.sv``
was generated again from the flop counts, with the quad's 6,111 unchanged and
the top's 1,603 from this synthesis:

.. code-block:: text

   scripts/scan_info.py --quad-flops 6111 --top-flops 1603 \
     --source "flop counts balanced over each level's four chains (quad 6,111, top 1,603 after synthesis)" \
     > rtl/xbar_scan_info_pkg.sv

The top's chains read 401, 401, 401 and 400 (369, 369, 369 and 368 before).
The quad's chains are unchanged. Once the changed top is stitched, the package
should be generated again from both stitch reports (``--quad-report``,
``--top-report``).

Results
-------

Synthesis ran with ``flow/synth.tcl`` through
``make build/rtl/flow/lagan_xbar/synth/netlist.v FLOW_BUILD=build/rtl/flow``,
and the same target in ``build/rtl/flow_before`` on the RTL before the change.
Cells leave out the four ``xbar_quad`` instances. A third synthesis with only
the new SCAN_INFO constants read 32,458 cells (25,280 without buffers) and
343,217 um2, 4,376 um2 less than before, which shows how far ABC's mapping moves
with a small change elsewhere. Against that run the copies add 819 cells and
14,747 um2, of which the 128 flops take 6,271 um2.

The select fanout was counted in the synthesized netlists with a script that is
not in the repository. It follows each select flop's output through the
synthesis buffers to the cells it loads, and through the logic to the registers
it reaches. Placement rebuilds those buffer trees, so the number of loads is
what it has to drive.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Flops of the top
     - 1,475
     - 1,603
   * - Flops of ``output_source``
     - 64
     - 192
   * - Cells
     - 32,579
     - 33,277
   * - Synthesis buffers
     - 7,231
     - 7,280
   * - Cells without buffers
     - 25,348
     - 25,997
   * - Cell area (Yosys, um2)
     - 347,593
     - 357,964
   * - Crossbar register bits reached by one select bit
     - 34
     - 12, 12 and 10 (copies 0, 1, 2)
   * - Cell loads of one select bit (min, mean, max)
     - 39, 146.5, 355
     - 11, 49.9, 138
   * - Synthesis buffer levels behind one select bit (max)
     - 7
     - 6
   * - Bench runs that pass
     - 12 of 12 (sign-off)
     - 12 of 12 (sign-off), 13 of 13 (``make sim``), 26 of 26 at two and
       three iterations (``make sim-alloc-iters``)
   * - Workload, head latency
     - 16.0 beats per cycle, 10 cycles
     - 16.0 beats per cycle, 10 cycles
   * - Mutants caught, all and control
     - 86.7% (26 of 30), 80% (16 of 20)
     - 86.7% (26 of 30), 80% (16 of 20)
   * - Line and branch coverage
     - 99.6%, 99.5%
     - 99.6% (994 of 998), 99.5% (383 of 385)
   * - Setup slack, slow corner
     - -0.620 ns (top-route-4)
     - not yet run

The before figures of the bench, mutants and coverage are sign-off's on the
same RTL in the first ``make signoff`` run (record "First make signoff as a
whole"). The after figures come
from ``signoff run signoff/lagan_xbar.toml --only bench,mutants,coverage -j 4
--out build/rtl/signoff`` (``SIGNOFF PARTIAL``, bench, mutants and coverage
pass) and from ``make sim BUILD=build/rtl/head`` and ``make sim-alloc-iters
BUILD=build/rtl/head``. Each ran on an export of the repository with the
changed files, so that other uncommitted work in the tree stayed out. The
sign-off run's export was taken before the bench gained its uniform run and
the iteration builds, which do not change the twelve runs that sign-off makes.
The uniform run read 10.954, 10.552 and 10.718 beats per cycle at one, two and
three iterations, the figures of the record "Allocator iterations and uniform
traffic".

The eight survivors are those of the first ``make signoff`` run, and none lies
in the changed code. No mutant was drawn in the copies either. A private copy of
the RTL with copy 1 never loaded failed ``workload``, and one with bit 0 of the
frame slice's select held at 0 failed ``random`` (seed 1).

The TAP run prints the SCAN_INFO lengths that it reads back:

.. code-block:: text

   scan chains: quad 1528 1528 1528 1527, top 401 401 401 400

The bench checks the chain count, that no length is 0, that the quads' chains
match and that each level balances within 5%. It does not compare the lengths
with the stitched netlist.

Not run
-------

- Layout of the changed top, and with it the slack, electrical and scan
  figures. The copies' placement beside their slices and the new setup slack
  are not yet known.
- Sign-off's equivalence check, which needs the routed netlist, and gate-level
  simulation of the new synthesis.
- The last gate of the worst path (``_45813_``, 1.585 ns into 133.8 fF) is the
  multiplexer's own output wire to its register, which this change does not
  shorten.
