# Lagan-XBAR

Lagan-XBAR is the 16-port Serial RapidIO packet switch core of an embedded switch chip, in IHP SG13G2 at
125 MHz. Each port buffers whole packets in its own two-port SRAM (16 macros in all), a pipelined
round-robin allocator matches inputs to outputs every cycle, and a 16x16 crossbar of 34 bits carries each
packet to its output. The block is built as a quad partition `xbar_quad` (four ports and their SRAMs),
placed four times under the top level `lagan_xbar`, which holds the allocator, the crossbar, the APB
register bridge, the TAP and the BIST controller.

![Routed top level](runs/lagan_xbar_routed.png)

## Status

The design is **not signed off**. Both levels are routed to GDS, and `make signoff` has run as a
whole on them (`runs/17_make_signoff.rst`): both `signoff run`s end `SIGNOFF OPEN` with every miss
listed in `signoff/pending`, and two of the project's own checks fail (flat timing and the top's
clock report). The quad (run route-7) passes 26 checks and is open on slack and electrical. The top
(run top-route-4) passes 27 checks, DRC, LVS, equivalence, crossings, constraints, clocks, power and
IR drop among them, and is open on slack, electrical and levels. The records in `runs/` give causes
and fixes.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack at 125 MHz, slow corner, func, capture and bist | 0 ns | quad -0.127 ns (16 endpoints), top -0.620 ns (18 endpoints, crossbar) | sign-off on route-7 and top-route-4 |
| Hold slack, every corner | 0 ns | quad +0.064 ns; top -0.041 ns at the slow corner on 8 link outputs, +0.023 ns at fast | sign-off on route-7 and top-route-4 |
| Setup slack in shift mode (25 MHz) | 0 ns | quad +15.67 ns, top +0.709 ns (crossings into D pins bounded by 8 ns) | sign-off on route-7 and top-route-4 |
| Flat timing of both levels, every mode, slow and fast corners | 0 ns | setup -0.620 ns (slow), hold -0.043 ns (fast, link inputs into quad registers) | `make signoff-flat-timing` on route-7 and top-route-4 |
| Sustained permutation, 69-beat packets, 16 ports at x4 | at least 16 beats per cycle | 16.0 | sign-off bench on route-7 and top-route-4 |
| Packet head to egress between ports of equal width | at most 16 cycles | 10 | sign-off bench on route-7 and top-route-4 |
| Power, typical corner, sustained workload | about 250 mW assumed | 340.0 mW (each quad 78.1 mW) | sign-off on top-route-4 and route-7 |
| Static IR drop | quad 0.6%, top 1.0% | quad 0.039%, top 0.859% | sign-off on route-7 and top-route-4 |
| Static IR drop in BIST | quad 0.6%, top 1.0% | quad 0.033% at 42.4 mW (activity of u_quad0); top 0.460% at 181.9 mW, an estimate because the quads' BIST power is entered by hand (about 0.54% with the SRAMs' access energy counted in full) | `make signoff-bist-quad`, `signoff-bist-top` on route-7 and top-route-4 (record "IR drop in BIST at both levels") |
| Quad utilization | 53% | 55.7% after routing (sign-off), 55.5% by the floorplan check's count | route-7 |
| Hold-buffer area | under 10% of cell area | quad 0.48%, top 0.09% | `make signoff-hold-quad`, `-top` on route-7 and top-route-4 |
| DRC, LVS, antenna, routing | clean | clean at both levels | sign-off on route-7 and top-route-4 |
| Slew, capacitance, fanout | Liberty's | quad one slew miss (SRAM address pin); top 7 slew and 17 capacitance misses on crossbar nets | sign-off on route-7 and top-route-4 |
| Port buffers | at every port | quad all; top none at 1,300 ports beside the quads | sign-off on route-7 and top-route-4 |
| Clock skew and insertion, typical corner | (reported) | quad 0.285 ns skew, 1.373 ns mean; top 0.367 ns skew, 2.121 ns mean | `scripts/clock_report.py` on route-7 and top-route-4 |
| SRAM clock lead in the quad, typical corner | about 0.5 ns | 0.541 to 0.557 ns | `scripts/clock_report.py` on route-7 |
| Quad registers against top registers, typical corner | within 0.25 ns | -0.205 to -0.301 ns (u_quad0 and u_quad1 fail) | `scripts/clock_report.py` on top-route-4 |
| Channel between north and south quads | at most 40 um | 34.9 um | floorplan check on top-route-4 |
| Aspect ratio, quad and top | 1.1 and 1.3 | 1.10 and 1.35 | floorplan check on route-7 and top-route-4 |
| Scan chains, balance within 5% at each level | 20 chains | quad 1,528 / 1,527 (0.07%), top 369 / 368 (0.27%) | `scan.rpt` of route-7 and top-route-4 |
| Scan shift through every chain | all pass | quad 4 of 4; top 20 of 20 | `make signoff-scan-shift-quad`, `-top` on route-7 and top-route-4 |
| BIST through the TAP on the final netlists, fault-free and with a planted fault | both pass | 2 of 2 | `make signoff-bist-netlist` on top-route-4 |
| No unknown control output after reset (four-state) | none | 9 of 9 checks pass | `make signoff-reset-x` on top-route-4 |
| Mutants caught, all and control | 85% and 70% | quad 90% and 80%, top 86.7% and 80% | sign-off on route-7 and top-route-4 |
| Line and branch coverage | 90% | quad 100%, top 99.6% and 99.5% | `runs/10_coverage.rst`, sign-off coverage |
| Cells | quad 28,000, top 34,000 (ceilings) | quad 37,005, top 25,346 without synthesis buffers | sign-off on route-7 and top-route-4 |

The flow's timing after routing now reads the extraction with sign-off's capacitance at each corner,
and its figures equal sign-off's on route-7 and top-route-4.

Figures from the flow's own extraction are marked as such; the others are sign-off's.

## RTL freeze

The RTL is frozen at this commit. The runs above call for no RTL change: their misses lie in the
flow, the constraints and the scan stitching. After freeze, an RTL change needs a reason from a
report, a review row or a failing test.

| Level | Standard cells | Macros | Run |
|---|---|---|---|
| `xbar_quad` | 47,937 cells, 806,523 um2 | four SRAMs, 385,067 um2 | route-5 final database |
| `lagan_xbar` | 36,126 cells, 387,607 um2 | four quads, 8,735,800 um2 | top-route-1 final database |

The final databases of route-7 and top-route-4 hold 807,486 um2 and 389,221 um2 of standard cells
(sign-off's cell area).

At 53% utilization and 1.1 to 1, the quad's 1,191,590 um2 give a core of 1,573 by 1,430 um and,
with the row margins, a die of 1,583 by 1,445 um. Four such quads, 45 um ring margins, a 40 um
channel and a 1.3 aspect ratio give a top of 3,925 by 3,020 um, with a spine of 669 um. The routed
top needs a wider spine than that (800 um, `runs/14_top_route.rst`), which on the quads of 1,550 by
1,409 um gives the present 3,990 by 2,946 um (1.35 to 1).

## Open items

- Top setup on the crossbar (-0.620 ns): placement buffers the allocator's select fanout into chains
  of sg13g2_buf_1, and the top's ECO only resizes cells; its sizing also stalls on the quads' reset
  pins as the flow's own mode times them (`runs/16_top_route_4.rst`).
- The top's tree balances the quads against the top's registers at placement; routed, the quads'
  registers lead by 0.20 to 0.30 ns at typical. From this come the top's output hold misses (-0.041 ns
  at the slow corner), the flat hold misses on link inputs (-0.043 ns at the fast corner) and the
  clock report's two failing quad offsets (`runs/17_make_signoff.rst`).
- Quad setup (-0.127 ns, 16 endpoints): the ECO's sizing margin is held to 0.1 ns, since 0.3 ns left its
  incremental global route congested (`runs/15_flat_timing_and_corner_parasitics.rst`).
- The top buffers none of its 1,300 ports beside the quads; the quad's utilization is 55.7% against
  53%; one SRAM address pin of the quad misses slew by 43 ps.
- The BIST variant of the top's sign-off ran only its bench, power and IR checks (top-route-4).
- `make signoff` ran on a build whose layouts were already up to date, not from a clean checkout;
  route-7's ECO ran in a session of its own from route-6's routed database and was placed into the
  build (`runs/15_flat_timing_and_corner_parasitics.rst`).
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
| `make sim-iters2`, `make sim-iters3`, `make sim-alloc-iters` | every bench run with `ALLOC_ITERS` at 2 or 3, each setting in its own build (`make sim-iters3-random` for one), and the throughput under uniform traffic at 1, 2 and 3 iterations. CI runs workload and random at 3, and `make signoff` runs all of them |
| `make test-bist-fault` | BIST through the TAP with faulty macro models |
| `make model` | the Murphi models of the allocation protocol, outside CI |
| `make flow-quad`, `make flow-top` | each level through placement, with timing reports in every mode |
| `make flow-final-quad`, `make flow-final-top` | each level through scan, clock tree, routing, ECO and GDS |
| `make handoff` | hand-off views of both levels in `build/flow/handoff`: GDS, LEF, netlist, Liberty and SPEF at the slow, typical and fast corners, and the SDC of each mode (`scripts/check_views.py` checks them) |
| `make flow-routed-pictures` | the routed levels' pictures in `runs/` |
| `make signoff` | both levels to GDS, `signoff run` on each, and the project's own sign-off scripts, each item run even after another fails and listed with its result; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` in the same run |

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
