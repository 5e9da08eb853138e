# Lagan-XBAR

Lagan-XBAR is the 16-port Serial RapidIO packet switch core of an embedded switch chip, in IHP SG13G2 at
125 MHz. Each port buffers whole packets in its own two-port SRAM (16 macros in all), a pipelined
round-robin allocator matches inputs to outputs every cycle, and a 16x16 crossbar of 34 bits carries each
packet to its output. The block is built as a quad partition `xbar_quad` (four ports and their SRAMs),
placed four times under the top level `lagan_xbar`, which holds the allocator, the crossbar, the APB
register bridge, the TAP and the BIST controller.

![Placed top level](runs/lagan_xbar_placed.png)

## Status

The design is **not signed off**. Both levels are synthesized and placed at full size; clock tree,
routing, GDS and the whole `signoff run` are the next step. The bench passes on the RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack at 125 MHz, slow corner, func, capture and bist | 0 ns (milestone: -0.4 ns at placement) | quad +0.125 ns, top +0.034 ns at detailed placement (estimate, no clock tree); quad -0.038 ns after its clock tree | place-3, place-5, cts-1 in `runs/index.rst` |
| Setup slack in shift mode (25 MHz) | 0 ns | quad +31.2 ns, top +13.0 ns at detailed placement (estimate) | place-3, place-5 |
| Sustained permutation, 69-beat packets, 16 ports at x4 | at least 16 beats per cycle | 16.0 | bench run `workload` |
| Packet head to egress between ports of equal width | at most 16 cycles | 10 at x1, x2 and x4 | bench run `latency` |
| Quad utilization | 53% | 54.5% at global placement, 56.6% after repair | `scripts/check_floorplan.py`, place-3 |
| Channel between north and south quads | at most 40 um | 34.4 um | floorplan check on place-4 |
| Aspect ratio, quad and top | 1.1 and 1.3 | 1.10 and 1.27 | floorplan check |
| Keep-out: no cell or supply shape, every layer blocked | empty | empty | floorplan check on place-4 |
| Scan chains, balance within 5% at each level | 20 chains | quad 1,515 / 1,514 (0.07%), top 389 / 388 (0.26%), 3 lockup latches; stitched on the placed databases, not yet in the flow | `make dft-quad dft-top` |
| Scan shift through every chain | all pass | 20 of 20 on the stitched placed netlists (final netlists not yet built) | `make test-scan-shift-top` |
| No control output unknown after reset (four-state) | none | none, on both synthesized netlists | `make ci-reset-x` |
| BIST through the TAP on all 16 macros, planted fault reported | pass | pass on the RTL (final netlist not yet built) | bench run `tap_bist`, `make test-bist-fault` |
| Mutants caught, all and control | 85% and 70% | quad 90% and 80%, top 87% and 80% (both pass) | `signoff run --only mutants`, runs/09_model_cases_and_mutants.rst |
| Cells | quad 28,000, top 34,000 (ceilings) | quad 34,747, top 27,461 without synthesis buffers | synth in `runs/01_trial_synthesis.rst` |
| Static IR drop, hold-buffer area, DRC, LVS, flat timing | see the specification | not run (no clock tree, routing or power run yet) | |

Bench figures are from `signoff run --only lock,design,bench,mutants` on commit 11d9390, and mutant figures from the
runs in `runs/09_model_cases_and_mutants.rst`. The placement runs used one RTL snapshot taken before the round-robin
fix and the removal of the output reservation (between commits a4b808f and 26ee9a2), so they will be
rerun on the current RTL.
Figures that rest on global or detailed placement (no clock tree, estimated wires) are estimates of the
final timing. The quad's Liberty view used at the top is written from the placed quad and is also an
estimate.

## Open items

- Clock tree, routing, fill, GDS and the whole `signoff run` at both levels are not run yet. The quad's
  clock tree has been built once (setup -0.038 ns, hold +0.037 ns, run cts-1), outside sign-off. The
  top's first tree stopped in hold repair (cts-2), because its branches to the quads are not yet early
  by the quads' insertion delay.
- Seven quad mutants survive (27 of 30 and 16 of 20 caught, bars met). Six sit in descriptor
  entries 13 and 14, which no packet reaches, and one is the BIST collar's compare enable, which
  only `make test-bist-fault` sees (`runs/09_model_cases_and_mutants.rst`). The quad was placed
  before the last RTL fixes and will be placed again.
- The quad's utilization after placement repair is 56.6% against the 53% target (`signoff/pending`).
- Scan stitching runs on the placed databases but is not yet a flow stage before the clock tree; the
  TAP's SCAN_INFO register still returns the plan's chain lengths (950 in the quads, 450 in the top),
  not the stitched 1,515 and 389.
- The bench never overrides `ALLOC_ITERS`, so two and three iterations were run only with the default
  edited in a private copy.

## Using the repository

Tools that the project needs, all used where the machine has them installed: the sign-off command
`signoff`, OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, and `rumur` for the
protocol models (installed by `make model`). The kit is IHP SG13G2 at `$PDK_ROOT/ihp-sg13g2`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of function (lock, design, bench) at both levels, the quad through global placement with its checks, `signoff run --early` on both levels, the floorplan and scan target check, the four-state reset check, and the reference model's self-test |
| `make sim` | every bench run on the RTL (`make sim-workload` for one) |
| `make test-bist-fault` | BIST through the TAP with faulty macro models |
| `make model` | the Murphi models of the allocation protocol, outside CI |
| `make flow-quad`, `make flow-top` | each level through placement, with timing reports in every mode |

`build/` holds every generated file and is never committed. Make it a link to a cache folder if you
like; a clean checkout starts with it empty.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `tests/` | the project's own tests (BIST with a planted fault, four-state reset, scan shift) |
| `model/` | the protocol models and the reference model |
| `constraints/` | SDC of each level, all four timing modes |
| `flow/` | the Tcl flow library and each level's setup, floorplan, power, clock and ECO files |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `scripts/` | floorplan and scan target check, scan information generator |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs, run records, layout pictures |
