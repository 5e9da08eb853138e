First ``make signoff`` as a whole (route-7, top-route-4)
=======================================================

Command, on the build that holds route-7 and top-route-4 (the layouts were up to
date, so ``signoff-layouts`` rebuilt nothing)::

   make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record FLAT_TIMING_JOBS=8

It took 56 minutes (3,372 s) and ended with an error, since two of the
project's own checks failed:

.. code-block:: text

   signoff: signoff-quad               OPEN in 812 s
   signoff: signoff-top                OPEN in 1338 s
   signoff: signoff-flat-timing        FAIL in 114 s
   signoff: signoff-scan-shift-quad    PASS in 52 s
   signoff: signoff-scan-shift-top     PASS in 419 s
   signoff: signoff-bist-netlist       PASS in 440 s
   signoff: signoff-reset-x            PASS in 36 s
   signoff: signoff-floorplan-quad     PASS in 5 s
   signoff: signoff-floorplan-top      PASS in 8 s
   signoff: signoff-hold-quad          PASS in 3 s
   signoff: signoff-hold-top           PASS in 5 s
   signoff: signoff-clock-quad         PASS in 79 s
   signoff: signoff-clock-top          FAIL in 58 s
   signoff: 9 passed, 2 open, 2 failed

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN xbar_quad (not signed off): 26 passed; open: slack, electrical;
     not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN lagan_xbar (not signed off): 27 passed; open: slack, electrical, levels;
     not applicable: frozen, rebuilt, faults, record

Every mode (func, shift, capture, bist) ran at the slow, typical and fast
corners at both levels. The record check is not applicable in a run with
``--record``, which wrote ``runs/signoff.csv``. Each open item has its row in
``signoff/pending``:

- quad slack: setup -0.127 ns at the slow corner (16 of 12,966 endpoints);
- quad electrical: one slew miss on an SRAM address pin (0.638 ns against 0.595);
- top slack: setup -0.620 ns on the crossbar (18 of 4,712 endpoints) and
  output hold -0.041 ns at the slow corner on eight link outputs;
- top electrical: 17 capacitance and 7 slew misses on crossbar nets, 1,300 ports
  without a port buffer;
- top levels: the quad's run is OPEN.

Main figures: quad hold +0.064 ns, 78.1 mW, IR drop 0.039%, utilization 55.7%,
807,486 um2 of cells; top 340.0 mW, IR drop 0.859%, 389,221 um2 of cells, DRC
and LVS clean at both levels; mutants caught: quad 90% and 80% of control, top
86.7% and 80%.

Flat timing
-----------

.. code-block:: text

   mode     corner            setup WNS           TNS   hold WNS           TNS
   func     slow_1p08V_125C      -0.620        -5.144      0.149         0.000
   shift    slow_1p08V_125C       0.709         0.000      0.149         0.000
   func     fast_1p32V_m40C       2.469         0.000     -0.043        -2.464
   shift    fast_1p32V_m40C       5.407         0.000     -0.043        -2.464
   flat_timing: 1 passed, 7 failed

(capture and bist read as func.) The port hold misses of top-route-2 at the
slow corner are gone (+0.149 ns). At the fast corner, link inputs into the
quads' ingress registers miss hold by up to 0.043 ns (``rx_data[272]`` to
``u_quad2/g_port[0].u_port.u_ingress.rxr_data_q[16]``). The quads' registers
lead the block's mean arrival, against which the input budgets count; the
same lead gives the top's output hold misses.

Clock report of the top
-----------------------

.. code-block:: text

   clock_report: typ: 1120 registers, clk arrival mean 2.121, min 1.965, max 2.333, skew 0.367 ns
   clock_report: FAIL quad_offset/u_quad0: typ: pin 0.693 + quad insertion 1.132 - top register mean 2.121 = -0.296 ns (at most 0.25 either way)
   clock_report: FAIL quad_offset/u_quad1: typ: pin 0.688 + quad insertion 1.132 - top register mean 2.121 = -0.301 ns (at most 0.25 either way)
   clock_report: PASS quad_offset/u_quad2: ... = -0.205 ns
   clock_report: PASS quad_offset/u_quad3: ... = -0.227 ns

The tree balanced the two sides at placement, with estimated wires (quad
registers at 3.264 ns, top registers at 3.288 ns, slow corner, which with the
view's 1.734 ns puts the quads' clock pins at about 1.53 ns). Routed, the
quads' clock pins are reached at 1.01 to 1.12 ns and the top's register mean
is 3.324 ns, so the quads' registers lead the top's by 0.20 to 0.30 ns at
typical and 0.43 to 0.53 ns at slow. The flat hold misses above and the top's output hold misses
come from this lead. The next step is to balance on the routed clock nets (one
delay buffer less ahead of the top's register trees is about 0.13 ns at slow),
or to give the quad's link inputs their own hold margin.

The project's other checks
--------------------------

- Scan shift through every chain of the final netlists: quad 4 of 4 (chains of
  1,527 and 1,528 flops), top 20 of 20 (quad chains and four top chains of 368
  and 369).
- BIST through the TAP on the final netlists: fault-free and planted both pass
  (21 checks each).
- Four-state reset check: 9 of 9.
- Floorplan: quad 13 of 13 (aspect 1.10, utilization 55.5% by the script's own
  count against 53% within 3 points), top 20 of 20 (aspect 1.35, channels
  34.9 um).
- Hold-buffer area: quad 536 buffers, 0.48% of cell area; top 49, 0.09%.
- Quad clock report: typ mean 1.373 ns, skew 0.285 ns; SRAM clocks 0.541 to
  0.557 ns ahead of the register mean.
