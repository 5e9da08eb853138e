# Lagan-XBAR

Lagan-XBAR is the 16-port Serial RapidIO packet switch core of an embedded switch chip, in IHP SG13G2 at
125 MHz. Each port buffers whole packets in its own two-port SRAM (16 macros in all), a pipelined
round-robin allocator matches inputs to outputs every cycle, and a 16x16 crossbar of 34 bits carries each
packet to its output. The block is built as a quad partition `xbar_quad` (four ports and their SRAMs),
placed four times under the top level `lagan_xbar`, which holds the allocator, the crossbar, the APB
register bridge, the TAP and the BIST controller.

![Routed top level](runs/lagan_xbar_routed.png)

## Status

The design is **not signed off**. Both levels have been routed to GDS and run through `signoff run`
as a whole. The quad (run route-5) passes 27 checks, DRC and LVS among them, and is open on slack
and electrical (`SIGNOFF OPEN`). The top (run top-route-2) passes 18 checks, LVS, equivalence, crossings, power and IR drop
among them, and is open or failing on the items listed in `signoff/pending`. The records in `runs/` give causes and fixes.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack at 125 MHz, slow corner, func, capture and bist | 0 ns | quad -0.491 ns (37 endpoints), top -0.608 ns (74 endpoints) | sign-off on route-5 and top-route-1 |
| Hold slack, every corner | 0 ns | quad +0.021 ns, top +0.067 ns | sign-off on route-5 and top-route-1 |
| Setup slack in shift mode (25 MHz) | 0 ns | quad +15.65 ns, top +12.59 ns (flow's extraction) | route-5, top-route-1 |
| Sustained permutation, 69-beat packets, 16 ports at x4 | at least 16 beats per cycle | 16.0 | sign-off bench on route-5 |
| Packet head to egress between ports of equal width | at most 16 cycles | 10 | sign-off bench on route-5 |
| Power, typical corner, sustained workload | about 250 mW assumed | 339.2 mW (each quad 78.1 mW) | sign-off on top-route-1 |
| Static IR drop | quad 0.6%, top 1.0% | quad 0.038%, top 0.872% | sign-off on route-5 and top-route-1 |
| Static IR drop in BIST | top 1.0% | 0.774% on VDD at 324.1 mW (the quads count with their workload power, so an estimate for their share) | `signoff/lagan_xbar_bist.toml --only bench,power,ir` on top-route-2 |
| Quad utilization | 53% | 55.5% after routing | `scripts/check_floorplan.py` on route-5 |
| Hold-buffer area | under 10% of cell area | quad 0.41%, top 0.31% | `scripts/check_hold_area.py` on route-5 and top-route-1 |
| DRC, LVS, antenna, routing | clean | quad clean; top LVS, antenna and routing clean, one TM2.bR marker | sign-off on route-5 and top-route-1 |
| Slew, capacitance, fanout | Liberty's | quad 0 slew and 8 capacitance misses; top 16 capacitance misses and one fanout miss | sign-off on route-5 and top-route-1 |
| Clock skew and insertion, typical corner | (reported) | quad 0.274 ns skew, 1.397 ns mean; top 0.293 ns skew, 2.253 ns mean | `scripts/clock_report.py` on route-5 and top-route-1 |
| SRAM clock lead in the quad, typical corner | about 0.5 ns | 0.52 to 0.55 ns | `scripts/clock_report.py` on route-5 |
| Quad registers against top registers, typical corner | same latency | -0.07 to -0.14 ns | `scripts/clock_report.py` on top-route-1 |
| Channel between north and south quads | at most 40 um | 34.9 um | floorplan check on top-route-1 |
| Aspect ratio, quad and top | 1.1 and 1.3 | 1.10 and 1.35 | floorplan check on route-5 and top-route-1 |
| Scan chains, balance within 5% at each level | 20 chains | quad 1,528 / 1,527 (0.07%), top 369 / 368 (0.27%), 3 lockup latches | `scan.rpt` of route-5 and top-route-1 |
| Scan shift through every chain | all pass | quad 4 of 4; top 20 of 20 | `make signoff-scan-shift-quad` on route-5, `-top` on top-route-2 |
| BIST through the TAP on the final netlists, fault-free and with a planted fault | both pass | 2 of 2 | `make signoff-bist-netlist` on top-route-2 |
| No unknown control output after reset (four-state) | none | 9 of 9 checks pass | `make signoff-reset-x` on top-route-2 |
| Mutants caught, all and control | 85% and 70% | quad 90% and 80%, top 87% and 80% | sign-off on route-5 and top-route-1 |
| Line and branch coverage | 90% | quad 100%, top 99.6% and 99.5% | `runs/10_coverage.rst`, sign-off coverage |
| Cells | quad 28,000, top 34,000 (ceilings) | quad 37,011, top 25,348 without synthesis buffers | synthesis in route-5 and top-route-1 |

Figures from the flow's own extraction are marked as such; the others are sign-off's.

## RTL freeze

The RTL is frozen at this commit. The runs above call for no RTL change: their misses lie in the
flow, the constraints and the scan stitching. After freeze, an RTL change needs a reason from a
report, a review row or a failing test.

| Level | Standard cells | Macros | Run |
|---|---|---|---|
| `xbar_quad` | 47,937 cells, 806,523 um2 | four SRAMs, 385,067 um2 | route-5 final database |
| `lagan_xbar` | 36,126 cells, 387,607 um2 | four quads, 8,735,800 um2 | top-route-1 final database |

At 53% utilization and 1.1 to 1, the quad's 1,191,590 um2 give a core of 1,573 by 1,430 um and,
with the row margins, a die of 1,583 by 1,445 um. Four such quads, 45 um ring margins, a 40 um
channel and a 1.3 aspect ratio give a top of 3,925 by 3,020 um, with a spine of 669 um. The routed
top needs a wider spine than that (800 um, `runs/14_top_route.rst`), which on the quads of 1,550 by
1,409 um gives the present 3,990 by 2,946 um (1.35 to 1).

## Open items

- The quad's setup misses come from repairs on global routes, which time the routed quad about
  0.4 ns better than its extraction. A trial ECO that sizes cells on the extracted wires first
  reached +0.093 ns on the same database (flow's extraction, `runs/13_quad_extracted_timing.rst`);
  it is in the top's ECO but not yet in the quad's.
- The scan stitching joins the first and last flops of some quad chains straight to their scan
  ports, which sign-off's port-buffer check finds, and the top buffers none of its ports.
- The top's shift-mode bound on crossings into D pins (40 ns) exceeds the locked 8 ns limit on
  set_max_delay, and its constant outputs apb_prdata[31:16] need an entry under [[allow]].
- Flat timing across both levels (`make signoff-flat-timing`) and `make signoff` as a whole have not
  run on these layouts. The BIST variant ran only its bench, power and IR checks.
- The top's setup misses on the crossbar registers, its clock-pin slew on the `tck` and `pclk` trees
  and its capacitance misses are open. The quad's SRAM read-data outputs carry up to 85.6 fF against
  64 fF.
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
| `make handoff` | hand-off views of both levels in `build/flow/handoff` (GDS, netlist, SPEF, SDC, and the quad's LEF and Liberty) |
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
