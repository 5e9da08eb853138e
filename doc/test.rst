Lagan-XBAR test note
====================

Lagan-XBAR has two production tests. Scan covers the logic through 20 chains
of mux-D scan flops, 16 of them in the four ``xbar_quad`` partitions and four
in the top level. Memory BIST tests the 16 port SRAMs with March C- at the
core clock rate and is controlled through the TAP. This note is for bringing
the block up on a tester. Port behavior outside test is given in the
Lagan-XBAR interface document.


Test pins and modes
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 40

   * - Pin
     - Function
     - Shift
     - Capture
     - BIST
     - Notes
   * - ``test_mode``
     - 0
     - 1
     - 1
     - 0
     - Static in every mode. Selects the reset bypass.
   * - ``scan_en``
     - 0
     - 1
     - 0
     - 0
     - Selects the scan input of every flop and enables every clock gate
   * - ``clk``, ``pclk``, ``tck``
     - 125, 50, 20 MHz
     - 25 MHz, in phase
     - 125, 50, 20 MHz
     - 125, 50, 20 MHz
     -
   * - ``rst_n``, ``presetn``, ``trst_n``
     - Active low
     - 1
     - 1
     - 1 after reset
     - Act directly on the flops in test mode
   * - ``scan_in[19:0]``
     - 0
     - Data
     - Data
     - 0
     -
   * - ``scan_out[19:0]``
     - Not checked
     - Data
     - Data
     - Not checked
     -
   * - ``tap_tdo``
     - TAP
     - Toggles
     - Toggles
     - TAP
     - Its flop is on chain 18, so mask it during scan

The constraints of both levels define four timing modes, and sign-off times
each of them. Both test pins are held by case analysis in every mode, so they
must be static while any clock runs.

Shift
~~~~~

In shift the tester drives ``clk``, ``pclk`` and ``tck`` together from one
edge at 25 MHz (40 ns). The shift constraints time all three as a single
40 ns clock, so every chain shifts on the rising edge, apart from the one
falling-edge flop on chain 18 described under `Chains`_. Drive each
``scan_in`` bit no earlier than a rising edge and no later than 20 ns after it.
Each ``scan_out`` is valid from 20 ns after a rising edge until the next
rising edge.

Sign-off measured these setup slacks in shift mode:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Slack
     - Run
   * - ``xbar_quad``
     - +15.43 ns
     - Sign-off on route-18
   * - ``lagan_xbar``
     - +1.59 ns
     - Sign-off on top-route-14 (flat timing of both levels: +3.189 ns)

Capture
~~~~~~~

Capture uses ``test_mode`` = 1 and ``scan_en`` = 0. The capture constraints
time each clock at its functional period (``clk`` 8 ns, ``pclk`` 20 ns,
``tck`` 50 ns), so ``clk`` may capture at speed. Sign-off's capture mode meets
timing at every corner, with the same setup slack as function at the slow
corner: +0.023 ns in the quad on route-18 and +0.351 ns in the top on
top-route-14 (flat timing of both levels: +0.023 ns, the same in capture as
in function). Between two clocks the constraints bound each crossing by 8 ns
and check no hold, as in function. A capture that pulses two clocks together
is therefore not covered by timing sign-off, and the patterns must pulse one
clock per capture or mask what is captured across clocks. With ``scan_en`` at
0 every clock gate follows its functional enable.

Resets in test mode
~~~~~~~~~~~~~~~~~~~

Scan shifts through the reset synchronizers, so ``test_mode`` = 1 bypasses
them. The core, APB and TAP resets then come straight from ``rst_n``,
``presetn`` and ``trst_n``. The quads' reset normally comes from one
distribution flop in the top, which is itself on a chain, and in test mode it
is taken from ``rst_n`` as well. Hold all three reset pins at 1 through shift
and capture, because a 0 clears the flops at once. If your patterns pulse a
reset, the constraints let ``rst_n`` change up to 2 ns after a rising edge
of ``clk``, ``trst_n`` up to 5 ns after ``tck`` and ``presetn`` up to 9 ns
after ``pclk``.


Chains
------

Chain ``c`` = ``4q + k`` (``c`` < 16) is chain ``k`` of ``u_quadq``. Quads 1
and 3 are placed flipped, but their scan ports are connected in order, so
``scan_in[4q + k]`` always enters chain ``k`` of the quad. Chains 16 to 19 are
the top's own. Position 1 of a chain is the flop next to ``scan_in``. After a
capture, ``scan_out`` shows the last flop of its chain before the first shift
edge.

Every quad chain is clocked by ``clk`` alone, and so are the top's chains 16,
17 and 19. Chain 18 crosses from ``tck`` to ``pclk`` and from ``pclk`` to
``clk``, each through a lockup latch, which is open while the launching clock
is low and gives the capturing flop half a period of hold margin. Chain 18
also holds the TDO flop (``tap_tdo$_DFF_NN0_``), which samples on the falling
edge of ``tck``. Its lockup latch holds the bit for the half period that the
flop would otherwise gain, so chain 18 still shifts one bit per flop. The length of every chain in shift cycles equals its flop
count, which the scan shift simulation checks for all 20 chains.

The tables below were generated by ``scripts/test_tables.py`` from the stitch
reports (``scan.rpt`` and ``scan_order.txt``) of route-18 and top-route-14,
the delivered layouts of the RTL with the ingress and APB bridge mends. The
script stops with an error unless the ``SCAN_INFO`` lengths in the RTL equal
the reports, and these tables were checked against the RTL that route-18 and
top-route-14 were built from. Rerun the script on new reports rather than edit the tables::

    python3 scripts/test_tables.py --quad build/flow/xbar_quad --top build/flow/lagan_xbar \
      --runs "RUN (xbar_quad) and RUN (lagan_xbar)" --doc doc/test.rst

A lockup latch is placed beside the flop that launches into it. Its place in
the latch table is where the stitching put it, from the origin of its
level's die.

.. Generated by scripts/test_tables.py from the stitch reports of route-18 (xbar_quad) and top-route-14 (lagan_xbar).

.. list-table::
   :header-rows: 1
   :widths: 6 18 20 8 28 20

   * - Chain
     - Ports
     - Level and instance
     - Length
     - Clocks in shift order
     - Lockup latches
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``xbar_quad`` chain 0 in ``u_quad0``
     - 1,528
     - clk rising (1,528)
     - none
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``xbar_quad`` chain 1 in ``u_quad0``
     - 1,528
     - clk rising (1,528)
     - none
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``xbar_quad`` chain 2 in ``u_quad0``
     - 1,528
     - clk rising (1,528)
     - none
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``xbar_quad`` chain 3 in ``u_quad0``
     - 1,527
     - clk rising (1,527)
     - none
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``xbar_quad`` chain 0 in ``u_quad1``
     - 1,528
     - clk rising (1,528)
     - none
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``xbar_quad`` chain 1 in ``u_quad1``
     - 1,528
     - clk rising (1,528)
     - none
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``xbar_quad`` chain 2 in ``u_quad1``
     - 1,528
     - clk rising (1,528)
     - none
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``xbar_quad`` chain 3 in ``u_quad1``
     - 1,527
     - clk rising (1,527)
     - none
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``xbar_quad`` chain 0 in ``u_quad2``
     - 1,528
     - clk rising (1,528)
     - none
   * - 9
     - ``scan_in[9]``, ``scan_out[9]``
     - ``xbar_quad`` chain 1 in ``u_quad2``
     - 1,528
     - clk rising (1,528)
     - none
   * - 10
     - ``scan_in[10]``, ``scan_out[10]``
     - ``xbar_quad`` chain 2 in ``u_quad2``
     - 1,528
     - clk rising (1,528)
     - none
   * - 11
     - ``scan_in[11]``, ``scan_out[11]``
     - ``xbar_quad`` chain 3 in ``u_quad2``
     - 1,527
     - clk rising (1,527)
     - none
   * - 12
     - ``scan_in[12]``, ``scan_out[12]``
     - ``xbar_quad`` chain 0 in ``u_quad3``
     - 1,528
     - clk rising (1,528)
     - none
   * - 13
     - ``scan_in[13]``, ``scan_out[13]``
     - ``xbar_quad`` chain 1 in ``u_quad3``
     - 1,528
     - clk rising (1,528)
     - none
   * - 14
     - ``scan_in[14]``, ``scan_out[14]``
     - ``xbar_quad`` chain 2 in ``u_quad3``
     - 1,528
     - clk rising (1,528)
     - none
   * - 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``xbar_quad`` chain 3 in ``u_quad3``
     - 1,527
     - clk rising (1,527)
     - none
   * - 16
     - ``scan_in[16]``, ``scan_out[16]``
     - ``lagan_xbar``
     - 402
     - clk rising (402)
     - none
   * - 17
     - ``scan_in[17]``, ``scan_out[17]``
     - ``lagan_xbar``
     - 401
     - clk rising (401)
     - none
   * - 18
     - ``scan_in[18]``, ``scan_out[18]``
     - ``lagan_xbar``
     - 401
     - tck rising (2), tck falling (1), tck rising (296), pclk rising (58), clk rising (44)
     - ``scan_lockup_18_0``, ``scan_lockup_18_1``, ``scan_lockup_18_2``
   * - 19
     - ``scan_in[19]``, ``scan_out[19]``
     - ``lagan_xbar``
     - 401
     - clk rising (401)
     - none

.. list-table::
   :header-rows: 1
   :widths: 16 6 14 22 22 10 10

   * - Latch
     - Chain
     - Clocks
     - After
     - Before
     - x (um)
     - y (um)
   * - ``scan_lockup_18_0``
     - 18
     - tck rising to tck falling
     - ``u_control.u_reset_ctrl.u_tap_reset.sync_n$_DFF_PN0_``
     - ``tap_tdo$_DFF_NN0_``
     - 2004.96
     - 343.98
   * - ``scan_lockup_18_1``
     - 18
     - tck rising to pclk rising
     - ``u_control.u_tap.data_register[139]$_DFF_P_``
     - ``u_control.u_reset_ctrl.apb_active$_DFF_PN0_``
     - 2346.72
     - 502.74
   * - ``scan_lockup_18_2``
     - 18
     - pclk rising to clk rising
     - ``u_control.reg_addr[1]$_DFFE_PP_``
     - ``u_control.u_apb_bridge.held_rdata[0]$_DFFE_PP_``
     - 2049.60
     - 71.82

.. list-table::
   :header-rows: 1
   :widths: 16 20 12 14 10 10 12

   * - Level
     - Chains
     - Scan flops
     - Lengths
     - Balance
     - Limit
     - Lockup latches
   * - ``xbar_quad``
     - 4 in each of 4 copies
     - 6,111
     - 1,527 to 1,528
     - 0.07%
     - 5.0%
     - 0
   * - ``lagan_xbar``
     - 4
     - 1,605
     - 401 to 402
     - 0.25%
     - 5.0%
     - 3

A full load or unload takes 1,528 shift cycles, set by the longest chain, which
is 61.12 us at 25 MHz. ``SCAN_INFO`` must return these 248 bits, shown as one
hexadecimal number whose bit 0 is shifted out first::

    0x1911911911925F75F85F85F85F75F85F85F85F75F85F85F85F75F85F85F814

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 29 29

   * - Chains
     - Positions
     - Clock and edge
     - First cell
     - Last cell
   * - 0, 4, 8, 12
     - 1 to 1,528
     - clk rising
     - ``contended_q[5]$_DFF_PN0_``
     - ``contended_q[4]$_DFF_PN0_``
   * - 1, 5, 9, 13
     - 1 to 1,528
     - clk rising
     - ``dest_width_q[16]$_DFF_PN0_``
     - ``g_port[3].u_port.bist_fail$_DFFE_PN0P_``
   * - 2, 6, 10, 14
     - 1 to 1,528
     - clk rising
     - ``bist_fail_addr[8]$_DFFE_PN0P_``
     - ``bist_fail_addr[6]$_DFFE_PN0P_``
   * - 3, 7, 11, 15
     - 1 to 1,527
     - clk rising
     - ``bist_fail_addr[5]$_DFFE_PN0P_``
     - ``g_port[1].u_port.u_regs.errors_q[15]$_DFF_PN0_``
   * - 16
     - 1 to 402
     - clk rising
     - ``bist_enable[7]$_DFFE_PN0P_``
     - ``al_output_source[89]$_DFFE_PN0P_``
   * - 17
     - 1 to 401
     - clk rising
     - ``u_control.u_bist_ctrl.u_request_sync.meta$_DFF_P_``
     - ``u_control.u_reset_ctrl.u_core_reset.sync_n$_DFF_PN0_``
   * - 18
     - 1 to 2
     - tck rising
     - ``u_control.u_reset_ctrl.u_tap_reset.meta_n$_DFF_PN0_``
     - ``u_control.u_reset_ctrl.u_tap_reset.sync_n$_DFF_PN0_``
   * - 18
     - latch
     - open while tck is low
     - ``scan_lockup_18_0``
     -
   * - 18
     - 3
     - tck falling
     - ``tap_tdo$_DFF_NN0_``
     -
   * - 18
     - 4 to 299
     - tck rising
     - ``u_control.u_tap.state[1]$_DFF_PN0_``
     - ``u_control.u_tap.data_register[139]$_DFF_P_``
   * - 18
     - latch
     - open while tck is low
     - ``scan_lockup_18_1``
     -
   * - 18
     - 300 to 357
     - pclk rising
     - ``u_control.u_reset_ctrl.apb_active$_DFF_PN0_``
     - ``u_control.reg_addr[1]$_DFFE_PP_``
   * - 18
     - latch
     - open while pclk is low
     - ``scan_lockup_18_2``
     -
   * - 18
     - 358 to 401
     - clk rising
     - ``u_control.u_apb_bridge.held_rdata[0]$_DFFE_PP_``
     - ``al_input_busy[15]$_DFF_PN0_``
   * - 19
     - 1 to 401
     - clk rising
     - ``u_control.u_apb_bridge.held_rdata[7]$_DFFE_PP_``
     - ``bist_enable[14]$_DFFE_PN0P_``

.. End of generated tables

Chain order file
~~~~~~~~~~~~~~~~

``scripts/chain_order.py`` writes the flop-by-flop order of a level from its
final database. It traces each chain in the database itself, from the
``scan_in`` port through each flop's ``SCD`` pin and ``Q`` output to the next
flop, through buffers and lockup latches, up to ``scan_out``. At the top it
follows chains 0 to 15 into the quad instance that holds them. It traces every
clock pin back to its port through the clock tree to find the edge. Run it in
OpenROAD::

    openroad -python -exit -threads 1 scripts/chain_order.py -- \
      --odb build/flow/xbar_quad/final.odb --out xbar_quad_chain_order.txt
    openroad -python -exit -threads 1 scripts/chain_order.py -- \
      --odb build/flow/lagan_xbar/final.odb --lef build/flow/xbar_quad/views/xbar_quad.lef \
      --out lagan_xbar_chain_order.txt

The file has one row per scan cell in shift order:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Column
     - Content
   * - ``chain``
     - Chain number, equal to the bit of its ports
   * - ``position``
     - 1 next to ``scan_in``. ``-`` for a lockup latch, ``block`` for the
       quad that a top chain passes through.
   * - ``cell``
     - Instance name, or ``u_quadq/scan_in[k]`` for a quad
   * - ``master``
     - Library cell
   * - ``clock_net``
     - Net on the cell's clock pin (``CLK``, or ``GATE_N`` of a latch)
   * - ``clock``
     - Clock port at the root of that net
   * - ``edge``
     - ``rise`` or ``fall`` for a flop, ``low`` for a latch that is open
       while its clock is low

The script compares each chain with the stitch report beside the database
(``--report`` names another): the flop count, the lockup latches and the
first and last flops. With ``--order`` it also compares the traced order with
``scan_order.txt``. It fails, and writes no file, on any difference, on a
chain that breaks, forks or ends on the wrong port, on a cell it cannot trace
(an inverter on the scan path, or a clock driver it does not know), on a scan
flop or latch left off every chain, and on a missing input. It prints one
line per chain and closes with ``chain_order: N passed, N failed``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 15 45

   * - Database
     - Run
     - Time
     - Result
   * - ``xbar_quad`` final
     - route-7
     - 4 s
     - 6 passed. 6,111 flops on 4 chains, 1,527 to 1,528 flops, no latch,
       30 to 75 buffers a chain, order equal to the stitch order.
   * - ``lagan_xbar`` final
     - top-route-4
     - 18 s
     - 22 passed. Chains 0 to 15 each pass through their quad with 0 or 1
       buffer. 1,475 flops and 3 latches on chains 16 to 19, order equal to
       the stitch order.
   * - ``xbar_quad`` final
     - route-13
     - 3 s
     - 6 passed. 6,111 flops on 4 chains, 1,527 to 1,528 flops, no latch,
       83 to 138 buffers a chain, order equal to the stitch order.
   * - ``lagan_xbar`` final
     - top-route-8
     - 15 s
     - 22 passed. 1,603 flops and 3 latches on chains 16 to 19, order equal
       to the stitch order. Run in ``make handoff`` on a second build whose
       final DEFs have the closing run's checksums.
   * - ``xbar_quad`` final
     - route-14
     - 2 s
     - 6 passed. 6,111 flops on 4 chains, 1,527 to 1,528 flops, no latch,
       81 to 136 buffers a chain, order equal to the stitch order.
   * - ``lagan_xbar`` final
     - top-route-10
     - 12 s
     - 22 passed. 1,603 flops and 3 latches on chains 16 to 19, order equal
       to the stitch order. Run in the closing run's ``signoff-handoff``.
   * - ``xbar_quad`` final
     - route-17
     - 4 s
     - 6 passed. 6,111 flops on 4 chains, 1,527 to 1,528 flops, no latch,
       58 to 192 buffers a chain, order equal to the stitch order. Run in
       the closing run's ``signoff-handoff``.
   * - ``lagan_xbar`` final
     - top-route-13
     - 24 s
     - 22 passed. 1,605 flops and 3 latches on chains 16 to 19, order equal
       to the stitch order. Run in the closing run's ``signoff-handoff``.
   * - ``xbar_quad`` final
     - route-18
     - 5 s
     - 6 passed. 6,111 flops on 4 chains, 1,527 to 1,528 flops, no latch,
       31 to 173 buffers a chain, order equal to the stitch order. Run in
       ``make signoff-handoff``.
   * - ``lagan_xbar`` final
     - top-route-14
     - 29 s
     - 22 passed. 1,605 flops and 3 latches on chains 16 to 19, order equal
       to the stitch order. Run in ``make signoff-handoff``.

The quad's stitch report in route-7's build names the placed database of an
earlier build (``build/s5``). The trace found route-7's final database
stitched exactly as that report says, at every position.

The check was seen to fail on a copy of route-7's final database in which
the ``SCD`` pin of ``g_port[1].u_port.u_ingress.rxr_data_q[9]$_DFF_P_``
(chain 2, position 765) was disconnected. It exited with 1 and wrote no
file::

    chain_order: FAIL chain 2: breaks after position 764 (g_port[1].u_port.u_ingress.rxr_data_q[0]$_DFF_P_),
      whose output reaches no scan input or scan_out port
    chain_order: FAIL cover: 764 scan cells are on no chain, for example
      g_port[1].u_port.u_ingress.rxr_data_q[9]$_DFF_P_ (its SCD is open)
    chain_order: 3 passed, 2 failed

It also failed on a copy in which an inverter was put in front of that
flop's ``SCD`` pin (``FAIL chain 2: untraceable: inverter scan_test_inverter
on the scan path``), on a copy of the quad's stitch report with chain 1 at
1,529 flops (``FAIL chain 1: length 1528, report 1529``), on a copy of the
quad's stitch order with positions 100 and 101 of chain 0 swapped
(``FAIL order: differs from the stitch order in chain 0 from position 100``)
and on a database path that does not exist (``FAIL inputs``).


TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register and has no
boundary scan. ``tap_tms`` and ``tap_tdi`` are sampled on the rising edge of
``tck``, so drive them on the falling edge. ``tap_tdo`` changes on the
falling edge and is valid at the next rising edge, where you sample it. Bit 0
of every register is shifted out first, and ``tap_tdi`` enters at the top bit
of the selected register.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Property
     - Value
   * - Instruction register
     - 4 bits, Capture-IR loads ``0001``
   * - After Test-Logic-Reset
     - ``IDCODE``
   * - ``trst_n``
     - Holds the TAP in Test-Logic-Reset while low and for the first two
       rising edges of ``tck`` after it rises
   * - ``tap_tdo`` outside Shift-IR and Shift-DR
     - Driven to 0, not left floating
   * - Input and output budget
     - Half the ``tck`` period (25 ns in function, 20 ns in shift)

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - Code
     - Instruction
     - Bits
     - Capture-DR loads
   * - ``0001``
     - ``IDCODE``
     - 32
     - ``0x10A1_6001``
   * - ``0100``
     - ``BIST_CTRL``
     - 17
     - 0
   * - ``0101``
     - ``BIST_STATUS``
     - 145
     - The BIST results while ``done`` is 1, otherwise 0
   * - ``0110``
     - ``SCAN_INFO``
     - 248
     - The chain count and lengths
   * - ``1111`` and every other code
     - ``BYPASS``
     - 1
     - 0

IDCODE
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Value
   * - [31:28]
     - Version
     - 1
   * - [27:12]
     - Part number
     - ``0x0A16``
   * - [11:1]
     - Manufacturer
     - 0
   * - [0]
     - Fixed
     - 1

Data registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Register
     - Bits
     - Content
   * - ``BIST_CTRL``
     - [15:0]
     - Macro mask, bit ``m`` for the SRAM of port ``m``
   * -
     - [16]
     - Start. An Update-DR with this bit set requests a run.
   * - ``BIST_STATUS``
     - [0]
     - Done
   * -
     - [16:1]
     - Pass of macro ``m`` at bit ``1 + m``
   * -
     - [144:17]
     - First failing address of macro ``m`` at ``[24 + 8m:17 + 8m]``
   * - ``SCAN_INFO``
     - [7:0]
     - Chain count, 20
   * -
     - [247:8]
     - Length of chain ``c`` at ``[19 + 12c:8 + 12c]``

``SCAN_INFO`` holds constants written into the RTL from the stitch reports,
so it tells you which scan configuration you are talking to. Its value for the
delivered netlists is given under `Chains`_.


Memory BIST
-----------

BIST runs in function mode (``test_mode`` and ``scan_en`` at 0) with ``clk``
at 125 MHz, and the TAP at up to 20 MHz. A run tests every macro in the mask
at the same time.

Running BIST through the TAP
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Step
     - Action
     - Notes
   * - 1
     - Hold ``rst_n`` and ``trst_n`` low for at least 200 ns and ``presetn``
       for at least 80 ns with the clocks running, then release them
     - A start is ignored while the core is in reset
   * - 2
     - Five or more ``tap_tms`` = 1, then one 0
     - Test-Logic-Reset, then Run-Test/Idle
   * - 3
     - Optionally shift 32 bits of ``IDCODE`` and compare with
       ``0x10A1_6001``
     - ``IDCODE`` is already selected
   * - 4
     - Shift-IR ``0100`` (``tap_tdi`` 0, 0, 1, 0)
     - ``tap_tdo`` returns 1, 0, 0, 0
   * - 5
     - Shift-DR 17 bits, sixteen 1s and then a 1 for start (``0x1FFFF``),
       and pass Update-DR
     - The run is requested at Update-DR and starts once every port is
       empty
   * - 6
     - Shift-IR ``0101`` (``tap_tdi`` 1, 0, 1, 0)
     - Selects ``BIST_STATUS``
   * - 7
     - Shift-DR 145 bits, repeated until bit 0 (done) is 1
     - About 41.4 us after step 5 on an idle switch
   * - 8
     - Decode the pass bits and addresses
     - A run in which every macro passes returns ``0x1FFFF`` in bits
       [16:0] and 0 above

A second start while a run is in progress is held and starts a second run
when the first has ended. ``done`` reads 0 on the TAP no later than 8
``tck`` cycles after the Update-DR of step 5.

Run time
~~~~~~~~

The run time was computed from the RTL of the BIST controller and its
collars. March C- has six elements, ``up (w0)``, ``up (r0, w1)``,
``up (r1, w0)``, ``down (r0, w1)``, ``down (r1, w0)`` and ``up (r0)``, which
make 10 operations per address. The controller counts 256 addresses, does one
operation per ``clk`` cycle, and runs the sequence twice, first writing
through port A and reading through port B, then with the ports swapped. The
test itself therefore takes 2 x 256 x 10 = 5,120 cycles, 40.96 us at 125 MHz.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Step of the controller
     - ``clk`` cycles
     - Source
   * - Hold reaches the ports and their idle flag returns
     - 5
     - Hold and idle registers of the top and the quads, idle switch
   * - Every port idle in a row
     - 16
     - Idle count of the controller
   * - Clear the results
     - 1
     -
   * - March C-, both passes
     - 5,120
     - 2 x 256 x 10
   * - Let the last reads reach the collars
     - 16
     - Drain count of the controller
   * - Re-initialize the ports, allocator and crossbar
     - 1
     -
   * - Total from the accepted start to ``done``
     - 5,159
     - 41.27 us at 125 MHz

The start crosses from ``tck`` to ``clk`` through two flops, and ``done``
crosses back through two ``tck`` flops before ``BIST_STATUS`` can capture it.
An RTL simulation with the bench of the BIST netlist test and a probe on the
controller's state, which is not part of the repository, counted the same
5,159 cycles.

Reading the results
~~~~~~~~~~~~~~~~~~~

Macro ``m`` is the SRAM of port ``m``. Its pass bit is ``BIST_STATUS`` bit
``1 + m`` and its first failing address is bits ``[24 + 8m:17 + 8m]``. The
address is that of the first read that did not match, in the order of the
test. The element and the port of that read are not recorded. A macro that
fails first at address 0 also reports address 0, so always read the pass bit.
A macro outside the mask reports pass and address 0. The results stay until
the next run clears them or ``rst_n`` falls.

The same pass and fail information can be read through APB:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Address
     - Register
     - Content
   * - ``0x004``
     - ``BIST_STATUS``
     - [0] done, [1] pass (done and no macro in the mask failed), [2] running
   * - ``0x008``
     - ``BIST_FAIL``
     - [15:0] macro ``m`` failed

APB gives no failing address.

Starting BIST during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL of the BIST controller, the quads and their ingress logic shows what
happens when a start arrives while packets are moving:

* From the cycle after the start is accepted, the controller holds every
  port. No port accepts a new head, but a packet already on ``rx`` is taken
  whole at its usual pace, and every stored packet is delivered on ``tx``.
* The controller then waits until every port reports empty (no stored
  packet, reader and egress idle, ``rx`` quiet and ``rx_ready`` low) for 16
  cycles in a row. Any busy cycle restarts the count, and there is no time
  limit. If a link layer holds ``tx_ready`` low or leaves a packet on ``rx``
  unfinished, the test never starts and ``done`` stays 0.
* The test runs while the ports are still held. At the end the buffers,
  readers, egress queues, allocator and crossbar are re-initialized, while
  configuration and counters are kept. ``done`` rises and the ports take
  heads again.

On a tester, keep ``tx_ready`` at 1 and ``rx_valid`` at 0 while BIST runs, as
the BIST netlist test does. A run started during traffic then takes the time
above plus the time the traffic needs to drain.


Netlist simulations
-------------------

Two simulations in Icarus Verilog check the final netlists with the kit's
cell models and SRAM model. They have no cell or wire delays, so they show
function only. Both are items of ``make signoff`` and can be run alone:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Runs
   * - ``make signoff-scan-shift-quad``
     - Shifts a pattern through the four chains of the quad's final netlist
       and checks each length against the flow's stitch report
   * - ``make signoff-scan-shift-top``
     - The same for all 20 chains of the top's final netlist with the quad's
       netlist in its four places
   * - ``make signoff-bist-netlist``
     - BIST through the TAP on the final netlists, once fault-free on every
       macro and once with faults planted in four macros and one of them
       left out of the mask

The scan targets reuse the flow's stitch reports and do not stitch again.
For a netlist of your own, run ``make test-scan-shift-quad`` or
``test-scan-shift-top`` with ``SCAN_SHIFT_QUAD_NETLIST`` and
``SCAN_SHIFT_TOP_NETLIST``, and ``make check-scan-quad`` or
``check-scan-top`` for the structural rules of the chains (lockup latches,
chain ends and balance). Each prints one line per chain or run and exits
with an error on any failure.

.. list-table::
   :header-rows: 1
   :widths: 22 28 20 30

   * - Netlists
     - Target
     - Time
     - Result
   * - route-7, top-route-4
     - ``make signoff-scan-shift-quad``
     - 52 s
     - Pass, 4 of 4 chains
   * - route-7, top-route-4
     - ``make signoff-scan-shift-top``
     - 419 s
     - Pass, 20 of 20 chains
   * - route-7, top-route-4
     - ``make signoff-bist-netlist``
     - 440 s
     - Pass, 2 of 2 runs
   * - route-10, top-route-5 (release 1.0)
     - ``make signoff-scan-shift-quad``
     - 51 s
     - Pass, 4 of 4 chains
   * - route-10, top-route-5 (release 1.0)
     - ``make signoff-scan-shift-top``
     - 400 s
     - Pass, 20 of 20 chains
   * - route-10, top-route-5 (release 1.0)
     - ``make signoff-bist-netlist``
     - 465 s
     - Pass, 2 of 2 runs (fault-free and with a planted fault, 21 checks each)
   * - route-13, top-route-8 (release 1.1)
     - ``make signoff-scan-shift-quad``
     - 63 s
     - Pass, 4 of 4 chains
   * - route-13, top-route-8 (release 1.1)
     - ``make signoff-scan-shift-top``
     - 421 s
     - Pass, 20 of 20 chains
   * - route-13, top-route-8 (release 1.1)
     - ``make signoff-bist-netlist``
     - 482 s
     - Pass, 2 of 2 runs (fault-free and with a planted fault, 21 checks each)
   * - route-14, top-route-10 (release 1.2)
     - ``make signoff-scan-shift-quad``
     - 53 s
     - Pass, 4 of 4 chains
   * - route-14, top-route-10 (release 1.2)
     - ``make signoff-scan-shift-top``
     - 364 s
     - Pass, 20 of 20 chains
   * - route-14, top-route-10 (release 1.2)
     - ``make signoff-bist-netlist``
     - 336 s
     - Pass, 2 of 2 runs (fault-free and with a planted fault, 21 checks each)
   * - route-17, top-route-13
     - ``make signoff-scan-shift-quad``
     - 118 s
     - Pass, 4 of 4 chains
   * - route-17, top-route-13
     - ``make signoff-scan-shift-top``
     - 684 s
     - Pass, 20 of 20 chains
   * - route-17, top-route-13
     - ``make signoff-bist-netlist``
     - 691 s
     - Pass, 2 of 2 runs (fault-free and with a planted fault, 21 checks each)
   * - route-18, top-route-14
     - ``make signoff-scan-shift-quad``
     - 91 s
     - Pass, 4 of 4 chains
   * - route-18, top-route-14
     - ``make signoff-scan-shift-top``
     - 569 s
     - Pass, 20 of 20 chains
   * - route-18, top-route-14
     - ``make signoff-bist-netlist``
     - 602 s
     - Pass, 2 of 2 runs (fault-free and with a planted fault, 21 checks each)

The first three rows come from the first ``make signoff`` run as a whole on
route-7 and top-route-4, the next three from the clean-checkout ``make
signoff`` of release 1.0, the next three from the clean-checkout ``make
signoff`` of release 1.1 (``runs/25_closing_make_signoff.rst``), the next
three from that of release 1.2 (``runs/30_closing_make_signoff.rst``), the
next three from the closing ``make signoff`` of commit b2bf269
(``runs/34_closing_make_signoff.rst``), and the last three, on the delivered
netlists, from route-18 and top-route-14 (``runs/36_kit_rules_windows.rst``):
the quad's scan shift run alone, the top's two in a ``make signoff`` of the
top's items. In the last three runs the items ran side by side with others.


Open points
-----------

These facts are not in the repository and are not covered by this note:

* the ATPG setup, its test procedures, pattern count and fault coverage,
* the time that ``scan_en`` needs to settle between the last shift and the
  capture edge, since every timing mode holds it static,
* the manufacturer code of ``IDCODE``, which is 0 in the RTL.
