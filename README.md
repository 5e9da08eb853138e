# Lagan-XBAR

Lagan-XBAR is the 16-port Serial RapidIO packet switch core of an embedded switch chip, in IHP SG13G2 at
125 MHz. Each port buffers whole packets in its own two-port SRAM (16 macros in all), a pipelined
round-robin allocator matches inputs to outputs every cycle, and a 16x16 crossbar of 34 bits carries each
packet to its output. The block is built as a quad partition `xbar_quad` (four ports and their SRAMs),
placed four times under the top level `lagan_xbar`, which holds the allocator, the crossbar, the APB
register bridge, the TAP and the BIST controller.

![Placed top level](runs/lagan_xbar_placed.png)

## Status

The design is **not signed off**. The quad has been routed to GDS and run through `signoff run` as a
whole (run route-3): 26 checks pass, among them DRC, LVS, antenna, routing, gate-level simulation,
IR drop, mutants and coverage, and slack, electrical and record fail (`signoff/pending`). The top
is placed and has its clock tree with the quads balanced; its routing, GDS and sign-off have not run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack at 125 MHz, slow corner, func, capture and bist | 0 ns | quad -1.246 ns (sign-off, routed); top -0.029 ns after its clock tree (estimate, quad views of route-3) | route-3, cts-5 in `runs/index.rst` |
| Hold slack, every corner | 0 ns | quad +0.045 ns (sign-off, routed); top +0.038 ns after its clock tree (estimate) | route-3, cts-5 |
| Setup slack in shift mode (25 MHz) | 0 ns | top +12.5 ns after its clock tree (estimate) | cts-5 |
| Sustained permutation, 69-beat packets, 16 ports at x4 | at least 16 beats per cycle | 16.0 | sign-off bench on route-3 |
| Packet head to egress between ports of equal width | at most 16 cycles | 10 | sign-off bench on route-3 |
| Quad utilization | 53% | 55.7% after routing | sign-off on route-3 |
| Static IR drop of the quad | 0.6% | 0.05% (0.62 mV) at 78.2 mW | sign-off on route-3 |
| Hold-buffer area | under 10% of cell area | quad 0.88% | `scripts/check_hold_area.py` on route-3 |
| DRC, LVS, antenna, routing | clean | quad clean | sign-off on route-3 |
| Slew, capacitance, fanout | Liberty's | quad: 30 slew and 27 capacitance misses at the slow corner | sign-off on route-3 |
| Channel between north and south quads | at most 40 um | 34.4 um | floorplan check on place-4 |
| Aspect ratio, quad and top | 1.1 and 1.3 | 1.10 and 1.27 | floorplan check |
| Scan chains, balance within 5% at each level | 20 chains | quad 1,528 / 1,527 (0.07%), top 369 / 368 (0.27%), 3 lockup latches, stitched in the flow | `scan.rpt` of route-3 and cts-5 |
| Scan shift through every chain | all pass | the quad's 4 chains on its final netlist; the top's not yet on final netlists | `make signoff-scan-shift-quad` |
| Mutants caught, all and control | 85% and 70% | quad 90% and 80%, top 87% and 80% | sign-off on route-3, `runs/09_model_cases_and_mutants.rst` |
| Line and branch coverage | 90% | quad 100%, top 99.6% and 99.5% | `runs/10_coverage.rst` |
| Cells | quad 28,000, top 34,000 (ceilings) | quad 37,011, top 25,392 without synthesis buffers | synthesis of commit 71ddaf4 |

Figures marked as estimates rest on placement parasitics and the quad's Liberty view. The quad's
timing views used at the top come from the routed quad (route-3) with the flow's own extraction.

## Open items

- The quad misses setup by 1.246 ns at sign-off's slow corner, where the flow's own extraction
  saw +0.763 ns, and has slew and capacitance misses on the shared SRAM BIST nets and the tx_data
  flops. The ECO must repair against sign-off's slow-corner extraction.
- The top's routing, GDS and sign-off, flat timing across both levels, and `make signoff` as a
  whole have not run. The top's global route with the quad's layer settings overflowed in the spine
  (`runs/12_top_clock.rst`); the top now keeps more of Metal2 and Metal3, not yet routed.
- The clock skew and insertion delay of each level are read from the clock script's log and
  sign-off's figures (quad latency 2.29 ns, skew 0.52 ns); the project's own report script is not
  written yet.
- RTL freeze is not declared. The last RTL change writes each egress word when it arrives
  (`runs/11_quad_route.rst`).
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
| `make flow-final-quad`, `make flow-final-top` | each level through scan, clock tree, routing, ECO and GDS |
| `make signoff` | both levels to GDS, `signoff run` on each, and the project's own sign-off scripts |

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
