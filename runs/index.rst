Runs
====

Each row is one flow run at the slow corner (1.08 V, 125 C) with 5% OCV and the
specification's uncertainties, func mode unless stated. Placement figures come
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
