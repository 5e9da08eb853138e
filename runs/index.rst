Runs
====

Each row is one flow run at the slow corner (1.08 V, 125 C) with 5% OCV and the
specification's uncertainties, func mode unless stated. Routed rows use the flow's
own OpenRCX extraction at one nominal corner; sign-off's figures, where a row
names them, come from its own extraction. The flow's figures of route-1 to route-4 had no wire
parasitics, because the extraction never reached the timer (``13_quad_extracted_timing.rst``);
only their sign-off figures stand. Placement figures come
before the clock tree, with estimated wires, so they are estimates of the final
timing. Hold before the clock tree is shown for completeness; it is repaired
after the tree. Overflow and DRC count need global and detailed routing, which
these runs did not reach. The records beside this file give causes and fixes.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 10 10 10 10 8 10

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - synth-1
     - quad
     - synthesis
     -
     -
     -
     - not run
     - not run
     - 559,000 (plain flops)
   * - place-1
     - quad
     - detailed placement, scan_en under case analysis
     - -13.76
     -
     -
     - not run
     - not run
     -
   * - place-2
     - quad
     - detailed placement
     - +0.117
     - 0.000
     - -0.664
     - not run
     - not run
     -
   * - place-3
     - quad
     - detailed placement, reader fix
     - +0.125
     - 0.000
     - -0.646
     - not run
     - not run
     - 1,068,273 (55%, macros in)
   * - place-4
     - top
     - detailed placement
     - +0.132
     - 0.000
     - -0.330
     - not run
     - not run
     - 8,333,429 (87%, quads in)
   * - place-5
     - top
     - detailed placement, test controls timed in every domain
     - +0.034
     - 0.000
     - -0.336
     - not run
     - not run
     - 33,488 cells
   * - cts-1
     - quad
     - clock tree
     - -0.038
     - -0.089
     - +0.037
     - not run
     - not run
     - 44,008 cells
   * - cts-2
     - top
     - clock tree, stopped in hold repair
     -
     -
     - -0.331
     - not run
     - not run
     -
   * - route-1
     - quad
     - detailed route and GDS, SRAM clocks on branches read with ideal clocks
     - +0.704
     - 0.000
     - -0.413
     - 0
     - 0
     - 55%
   * - route-2
     - quad
     - ECO and GDS, ports buffered; sign-off: setup -0.503, 32 slew and 29 capacitance misses
     - +0.763
     - 0.000
     - -0.494
     - 0
     - 1,040 (DRC)
     - 55%
   * - route-3
     - quad
     - ECO on three corners, repair_design, SRAM clocks off the delay chains; sign-off: setup -1.246, hold +0.045, DRC and LVS pass
     - +0.763
     - 0.000
     - -0.416
     - 0
     - 0
     - 55.5%
   * - route-4
     - quad
     - floorplan with one row between SRAM1 and SRAM2; ECO stopped (DRT-0352) after 1,108 hold buffers; withdrawn
     - -0.591 (before ECO)
     - 
     - -0.153
     - 0
     - 
     - 
   * - route-5
     - quad
     - routed stages timed through a SPEF, repair on global routes, SRAM clocks on an early branch; sign-off: setup -0.491, hold +0.021, no slew miss, 8 capacitance misses, DRC and LVS pass
     - -0.304
     - -1.090
     - +0.016
     - 0
     - 0
     - 55.5%
   * - top-route-1
     - top
     - 800 um spine, link nets untouched, ECO sizing on the SPEF, on route-5's views; sign-off: setup -0.608, hold +0.067, IR 0.87%, DRC one TM2.bR marker, netlist joins a tie net to scan_out[16]
     - -0.113
     - -0.205
     - +0.045
     - 0
     - 0
     -
   * - top-route-2
     - top
     - top-route-1 with the stitching's tie-net fix and the shift-mode crossing bounds; sign-off: equivalence, crossings and constraints pass, setup -0.608, sdc fails on the 40 ns bound
     - -0.113
     - -0.205
     - +0.045
     - 0
     - 0
     -
   * - route-6
     - quad
     - scan port buffers, SRAM read-data buffers, ECO sizing on the SPEF (margin 0.1 ns; 0.3 ns congested the ECO's route twice, DRT-0352); flow at nominal capacitance; sign-off: setup -0.468, hold +0.024, one slew miss, no capacitance miss
     - +0.047
     - 0.000
     - +0.043
     - 0
     - 0
     - 55.6%
   * - route-7
     - quad
     - route-6's routed quad, ECO and reports with sign-off's capacitance at each corner (1.12 slow, 0.88 fast), sizing last; sign-off: setup -0.127, hold +0.064, one slew miss
     - -0.127
     - -0.856
     - +0.064
     - 0
     - 0
     - 55.7%
   * - top-route-3
     - top
     - route-6's views without the driving cell; 8 ns shift bound, clock wires buffered and pclk root split, signals off TopMetal2; ECO at nominal capacitance, reports at sign-off's; sign-off checks alone: structure, sdc, drc pass, clocks open on port skew
     - -1.601
     - -16.096
     - +0.008
     - 0
     - 0
     -
   * - top-route-4
     - top
     - top-route-3's changes on route-7's views, every corner at sign-off's capacitance; make signoff: OPEN, 27 passed, setup -0.620, output hold -0.041, IR 0.859% at 340.0 mW, DRC clean
     - -0.620
     - -2.315
     - +0.047
     - 0
     - 0
     -
   * - route-8
     - quad
     - ECO and GDS at 1,583 by 1,445 um, allocator pins first; flow's extraction
     - +0.114
     - 0.000
     - +0.044
     - 0
     - 0
     - 
   * - route-9
     - quad
     - link pins 2.1 um, spine pins 1.68 um; ECO run twice (second with hold
       repair keeping setup margin); flow's extraction
     - -0.168
     - -0.292
     - +0.014
     - 0
     - 0
     - 
   * - route-10
     - quad
     - clean-checkout make signoff at 6b3521e, clock pin at the south end; sign-off: OPEN, 26 passed, setup -0.112, hold +0.042, IR 0.038%, 77.5 mW, utilization 52.8%
     - -0.112
     - 
     - +0.042
     - 0
     - 0
     - 801,665
   * - top-route-5
     - top
     - clean-checkout make signoff at 6b3521e; sign-off: FAIL, 24 passed, crossings and IR (supply points of the old die) fail, setup -0.333, hold +0.029, 342.1 mW
     - -0.333
     - -2.004
     - +0.029
     - 0
     - 0
     - 409,347
   * - route-11
     - quad
     - clean-checkout make signoff at ae2089f, stopped: spine outputs loaded with 0.2 pF in the flow, spine inputs' minimum 0.1 ns, second ECO pass on the routed ECO's extraction, whose repair_design added an sg13g2_buf_1 timed with no wire; flow's extraction, func
     - -0.770
     - -6.649
     - +0.071
     - 0
     - 0
     - 
   * - top-route-6
     - top
     - same run, on route-11: stitching keeps lockup latches off synchronizer first stages, buffers put back on the 16 scan outputs; one endpoint behind a second-pass sg13g2_buf_1 (250 fF); flow's extraction, func
     - -1.016
     - -1.112
     - +0.075
     - 0
     - 0
     - 
   * - route-11t
     - quad
     - trial from route-11's placement at seven threads: far trunk sinks given their own clock buffer, drivers over the capacitance or slew limit sized up in the routed-ECO pass; sign-off --only slack,clocks,electrical: all pass, hold +0.072
     - +0.234
     - 0.000
     - +0.072
     - 0
     - 0
     - 
   * - route-12
     - quad
     - clean-checkout make signoff at 16b94c0, added buffers of the routed-ECO pass at sg13g2_buf_8; sign-off: FAIL, 25 passed, clocks (one clock pin at 210 ps) and stale slack row fail, one capacitance miss, IR 0.072%, 78.1 mW, utilization 53.3%
     - +0.196
     - 0.000
     - +0.071
     - 0
     - 0
     - 812,946
   * - top-route-7
     - top
     - same run; sign-off: FAIL, 24 passed, constrained (scan_in[18] crossing unbounded) and stale slack and crossings rows fail, two slew and one capacitance miss, IR 0.817%, 343.0 mW; flat timing passes (+0.048, hold +0.028)
     - +0.014
     - 0.000
     - +0.043
     - 0
     - 0
     - 410,686
   * - route-13
     - quad
     - quad alone from a clean clone of 18c9955 (make flow-final-quad, eight threads): clock taps, electrical sizing; sign-off: PASS, 29 passed, once route-12's two stale rows were taken out; 78.2 mW
     - +0.234
     - 0.000
     - +0.072
     - 0
     - 0
     - 813,380
   * - route-13 (closing run)
     - quad
     - closing run: clean clone of 7e2aa33, make signoff; final DEF identical to route-13's; sign-off: PASS, 28 passed; 78.2 mW, IR 0.073%
     - +0.234
     - 0.000
     - +0.072
     - 0
     - 0
     - 813,385
   * - top-route-8
     - top
     - closing run: clean clone of 7e2aa33, make signoff, on route-13; sizing of over-limit drivers and scan-input delay in; sign-off: PASS, 29 passed; 343.2 mW, IR 0.805%
     - +0.074
     - 0.000
     - +0.034
     - 0
     - 0
     - 411,566
   * - top-trial-1
     - top
     - 720 um spine, 15 um strips, global route only
     - 
     - 
     - 
     - 5,412
     - not run
     - 
   * - top-trial-2
     - top
     - 724 um spine, 30 um strips, branch wires buffered, global route only
     - -1.724
     - 
     - 
     - 0
     - not run
     - 
   * - top-trial-3
     - top
     - quad clock pin at the south end, global route only; with the scan
       inputs untimed into pclk and tck outside shift mode
     - -0.012
     - 
     - 
     - 0
     - not run
     - 
   * - cts-3
     - top
     - clock tree with the quad branch, branch read with ideal clocks
     - -1.043
     - -12.293
     - +0.048
     - 
     - 
     - 
   * - cts-4
     - top
     - clock tree, quad and top registers balanced at 3.70 ns
     - -0.538
     - -5.434
     - +0.038
     - 
     - 
     - 
   * - cts-5
     - top
     - clock tree on route-3's views, balanced at 2.78 and 2.80 ns
     - -0.029
     - -0.055
     - +0.038
     - 
     - 
     - 
   * - top-route-9
     - top
     - on route-13 with its antenna figures in the LEF; setup repair margins 0.3 (placement), 0.6 (global route), 0.4 (both ECO passes); global route +0.329, routed -0.578 before the ECO; sign-off --only slack, electrical, clocks, antenna: pass, setup +0.269, hold +0.052
     - +0.269
     - 0.000
     - +0.054
     - 0
     - 0
     - 411,562
   * - top-trial-4
     - top
     - top-route-9's settings, slow-corner estimates at 1.24 times the platform's wire capacitance, global route only
     - -0.285
     - -0.285
     - +0.050
     - 0
     - 
     - 
   * - top-antenna-1
     - top
     - top-route-9's final database with stage 11_antenna: six diodes from the stricter deck's marks, six nets routed again; sign-off --only antenna: pass; stricter deck: no gate over 200 in the top, the quad's three SRAM inputs left (201.9)
     - +0.268
     - 0.000
     - +0.054
     - 
     - 0
     - 411,595
   * - route-14
     - quad
     - closing run of release 1.2: clean clone, make signoff, quad input diodes beside the pins, diodes beside SRAM inputs, antenna figures in the LEF; sign-off: PASS, 28 passed; 78.3 mW; stricter deck: two gates at 200.2
     - +0.225
     - 0.000
     - +0.080
     - 0
     - 0
     - 816,961
   * - top-route-10
     - top
     - closing run of release 1.2 on route-14, top-route-9's settings; sign-off: PASS, 29 passed; 343.7 mW, IR 0.807%; flat timing +0.225 and +0.040
     - +0.362
     - 0.000
     - +0.027
     - 0
     - 0
     - 411,196
   * - route-15
     - quad
     - mended RTL (ingress drop, APB bridge), route-14's flow; early sign-off run: one SRAM pin's slew 0.640 ns against 0.595 ns (A_ADDR[1]), left by the size stage's pattern; withdrawn
     - +0.204 (flow)
     - 0.000
     - +0.031 (flow)
     - 0
     - 
     - 
   * - top-route-11
     - top
     - on route-15; clock tree stopped: the balance delayed the quads' branch with the register trees (40 stages), hold repair at the quads' rx_data pins ran out of buffers (RSZ-0060)
     - 
     - 
     - 
     - 
     - 
     - 
   * - route-16
     - quad
     - route-15 with the size stage's bus pins matched (driver of A_ADDR[1] to sg13g2_buf_2); sign-off: FAIL, clocks: one pin at 152.98 ps against 150 ps at the typical corner; 76.7 mW, IR 0.045%
     - +0.188
     - 0.000
     - +0.031
     - 0
     - 0
     - 825,550
   * - top-route-12
     - top
     - on route-16 with the clock balance fix (7 delay stages, 153 hold buffers at the tree); 11_antenna: three gates at 310.4 to 320.9 given diodes; sign-off: FAIL, 28 passed, levels failed with route-16; 337.5 mW, IR 0.788%
     - +0.353
     - 0.000
     - +0.022
     - 0
     - 0
     - 409,692
   * - route-17
     - quad
     - trial: route-16 from its clock tree with a buffer of its own for every register on a trunk net (aea46df); sign-off: PASS, 29 passed; clock pin slew 49.66 ps; 76.9 mW; the top not rebuilt on it
     - +0.146
     - 0.000
     - +0.058
     - 0
     - 0
     - 825,398
   * - route-17 (clean checkout)
     - quad
     - clean clone of 9bf7be7, make signoff at eight threads: final database bit for bit route-17's (SHA-256 5990a78f...); run stopped in the top's stricter antenna stage (time-out)
     - +0.146
     - 0.000
     - +0.058
     - 0
     - 0
     - 825,398
   * - top-route-13
     - top
     - on route-17, built to 11_antenna at six threads (through 10_size bit for bit the clean clone's at eight); 10_size left _16201_ at 2.53 ns against 2.507 ns; stage 12_slew (b2bf269) buffered it; closing make signoff of b2bf269: sign-off PASS, 29 passed (route-17 PASS, 28 passed); 337.8 mW, IR 0.788%; flat timing +0.222 and +0.026
     - +0.386
     - 0.000
     - +0.026
     - 0
     - 0
     - 407,834
   * - top-route-13 (clean checkout)
     - top
     - clean clone of a3cb353, make signoff at six flow threads (quad eight): both levels' final databases and DEFs bit for bit the closing run's (top final.odb SHA-256 b03596f0..., quad 5990a78f...); GDS equal apart from header dates; deck 54.4 min on the top; sign-off PASS at both levels (28 and 29 passed), make signoff 20 of 20 items in 5,686 s
     - +0.386
     - 0.000
     - +0.026
     - 0
     - 0
     - 407,834
   * - route-18
     - quad
     - SRAM1 2.1 um above SRAM2 (d13b56b), from synthesis at eight threads; sign-off: PASS, 29 passed; 77.09 mW, IR 0.038%; signoff-window-drc-quad: 0 markers at the SRAM edges
     - +0.023
     - 0.000
     - +0.062
     - 0
     - 0
     - 826,283
   * - top-route-14
     - top
     - on route-18 with the rings 5.0 um apart (d13b56b), at ten threads; sign-off: PASS, 30 passed; 338.7 mW, IR 0.809%; flat timing +0.023 and +0.042; signoff-window-drc-top: 0 markers at quad and die edges, TopMetal2 clean on the whole die
     - +0.351
     - 0.000
     - +0.040
     - 0
     - 0
     - 409,227

Records:

- ``01_trial_synthesis.rst``: cell counts of both levels and the choice of
  ``ALLOC_ITERS``.
- ``02_quad_floorplan.rst``: the quad outline resized from the first synthesis.
- ``03_constraint_modes.rst``: shift-mode budgets and the scan enable tree.
- ``04_bench_first_runs.rst``: the first bench runs and two RTL faults.
- ``05_placement.rst``: placement of both levels, the quad model at the top, and
  the watched paths (allocator, SRAM read, spine).
- ``06_top_clock_trial.rst``: the top's first clock tree, stopped on hold.
- ``07_ci_flow.rst``: the checks of the CI flow and each seen to fail.
- ``08_mutants_and_chaining.rst``: mutation scores and the one-beat chaining fault.
- ``09_model_cases_and_mutants.rst``: the protocol model cases in the bench, and
  the quad's surviving mutants answered.
- ``10_coverage.rst``: line and branch coverage of both levels, the TAP and
  test-mode checks added for it, and the exclusions.
- ``11_quad_route.rst``: the quad to GDS, its ECO and the first sign-off run.
- ``12_top_clock.rst``: the top's clock branches to the quads and its route.
- ``13_quad_extracted_timing.rst``: the quad timed and repaired on its routed
  wires, and the SRAMs' early clock branch.
- ``14_top_route.rst``: the top's first route to GDS and its first whole sign-off run.
- ``15_flat_timing_and_corner_parasitics.rst``: the first flat timing run, the
  quad's views without the driving cell, and the quad's ECO at sign-off's
  capacitance (route-6, route-7).
- ``16_top_route_4.rst``: the top's fixes after top-route-2, top-route-3 and
  top-route-4, and what is left on the crossbar.
- ``17_make_signoff.rst``: the first ``make signoff`` run as a whole, on route-7
  and top-route-4.
- ``18_alloc_iterations.rst``: the bench at two and three allocator iterations,
  and the throughput under uniform traffic at each setting.
- ``19_bist_ir.rst``: IR drop in BIST at both levels from BIST activity.
- ``20_select_copies.rst``: the crossbar's select register in three copies, and
  its reason in top-route-4's slack report.
- ``21_outline_floorplans.rst``: both floorplans at the outline of RTL freeze,
  route-8 to route-10 and the top trials at global route.
- ``22_clean_make_signoff.rst``: ``make signoff`` from a clean checkout of
  6b3521e (route-10, top-route-5), the closing run of release 1.0.
- ``23_routed_sizing_pass.rst``: the second ECO pass that sizes on the routed
  ECO's own extraction, its trial on route-10 and top-route-5, and route-11.
- ``24_clean_make_signoff.rst``: ``make signoff`` from a clean checkout of
  16b94c0 (route-12, top-route-7), and the changes after it.
- ``25_closing_make_signoff.rst``: ``make signoff`` from a clean checkout of
  7e2aa33 (route-13, top-route-8): SIGNOFF PASS at both levels, the closing run
  of release 1.1.
- ``26_mutant_survivors.rst``: tests for the survivors of release 1.1's mutants
  check, and why the others cannot be told apart at the ports.
- ``27_strict_antenna.rst``: the stricter antenna deck on route-13 and
  top-route-8, the causes of its six marks, the diodes that the flow now
  places for them, and the deck as an item of ``make signoff``.
- ``28_top_margin.rst``: the top's setup margin traced to its allocator paths
  and the gap between estimated and routed wires, top-route-9 and top-trial-4.
- ``29_strict_antenna_top.rst``: the stricter deck's six marks on top-route-9's
  own cells, traced to quad outputs that join inside the quad above the pin and
  to nets just under OpenROAD's limit, and the top's stage ``11_antenna`` that
  puts a diode against each marked gate (top-antenna-1).
- ``30_closing_make_signoff.rst``: ``make signoff`` from a clean checkout of
  1f3ed19 (route-14, top-route-10): SIGNOFF PASS at both levels, the closing run
  of release 1.2, and its release runs.
- ``31_strict_antenna_quad.rst``: the stricter deck's two marks on route-14,
  traced to long Metal3 and Metal4 wires just under OpenROAD's limit, and the
  stage ``11_antenna`` made one rule for both levels, with its trial on a copy
  of route-14.
- ``32_rtl_faults.rst``: two RTL faults after freeze, a head accepted late behind
  a packet dropped at ingress and an APB access refused after ``presetn``, their
  mends and the tests that fail before them.
- ``33_closing_make_signoff.rst``: ``make signoff`` from a clean checkout of the
  mended RTL (route-16, top-route-12), the fixes of its two stops, route-16's
  clock slew miss and the trial of its fix (route-17).
- ``34_closing_make_signoff.rst``: the clean checkout of 9bf7be7 that rebuilt
  route-17, the top's slew miss left by the size stage and the stage
  ``12_slew`` that mends it, and the closing ``make signoff`` of b2bf269
  (route-17, top-route-13): SIGNOFF PASS at both levels.
- ``35_clean_checkout_make_signoff.rst``: ``make signoff`` from a clean
  checkout of a3cb353, which rebuilt route-17 and top-route-13 bit for bit and
  signed both off with every item passing.
- ``36_kit_rules_windows.rst``: NW.b and M2.b at the seam of SRAM1 and SRAM2 and
  TM2.bR at the top's rings, found by the kit's decks on cut-outs, the SRAMs
  2.1 um apart and the rings 5.0 um apart, the check ``window_drc.py`` on
  windows of each level (route-18, top-route-14).
