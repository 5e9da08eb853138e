# Lagan-XBAR

Lagan-XBAR is the 16-port Serial RapidIO packet switch core of an embedded switch chip, in IHP SG13G2 at
125 MHz. Each port buffers whole packets in its own two-port SRAM (16 macros in all), a pipelined
round-robin allocator matches inputs to outputs every cycle, and a 16x16 crossbar of 34 bits carries each
packet to its output. The block is built as a quad partition `xbar_quad` (four ports and their SRAMs),
placed four times under the top level `lagan_xbar`, which holds the allocator, the crossbar, the APB
register bridge, the TAP and the BIST controller.

![Routed top level](runs/lagan_xbar_routed.png)

## Status

The design is **not signed off**. The closing run is one `make signoff` from a clean checkout of
commit 6b3521e, with an empty `build/`, in which every stage of both levels was rebuilt from
committed files (`runs/22_clean_make_signoff.rst`). The quad (route-10) ends `SIGNOFF OPEN`: 26
checks pass, and slack and electrical are open. The top (top-route-5) ends `SIGNOFF FAIL`: 24 checks
pass, DRC, LVS, equivalence, clocks, constraints and power among them, slack, electrical and levels
are open, and crossings and IR drop fail without a pending row. Flat timing fails on setup at the
slow corner. Each miss stands in `signoff/pending` with its figure and cause, and the open items
below list them with the changes that came after the run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack at 125 MHz, slow corner, func, capture and bist | 0 ns | quad -0.112 ns (3 endpoints, spine input to egress register), top -0.333 ns (15 endpoints, crossbar inputs) | sign-off on route-10 and top-route-5 |
| Hold slack, every corner | 0 ns | quad +0.042 ns, top +0.029 ns | sign-off on route-10 and top-route-5 |
| Setup slack in shift mode (25 MHz) | 0 ns | quad +15.49 ns; top passes (flow +1.101 ns) | sign-off on route-10 and top-route-5 |
| Flat timing of both levels, every mode, slow and fast corners | 0 ns | setup -0.275 ns (func, slow); hold +0.036 ns (fast) and +0.140 ns (slow); shift passes | `make signoff-flat-timing` on route-10 and top-route-5 |
| Sustained permutation, 69-beat packets, 16 ports at x4 | at least 16 beats per cycle | 16.0 | sign-off bench on route-10 and top-route-5 |
| Packet head to egress between ports of equal width | at most 16 cycles | 10 | sign-off bench on route-10 and top-route-5 |
| Power, typical corner, sustained workload | about 250 mW assumed | 342.1 mW (each quad 77.5 mW) | sign-off on top-route-5 and route-10 |
| Static IR drop | quad 0.6%, top 1.0% | quad 0.038%; top 0.823% (`--only power,ir` after the run's supply points were moved to the new die; the run itself failed on them) | sign-off on route-10 and top-route-5 |
| Static IR drop in BIST | quad 0.6%, top 1.0% | quad 0.028% at 42.6 mW; top 0.448% at 183.0 mW (estimate: the quads count with the BIST power entered by hand from the quad's BIST run; `--only bench,power,ir` with the supply points moved to the new die) | `make signoff-bist-quad` and `signoff/lagan_xbar_bist.toml` on route-10 and top-route-5 |
| Die area (outline of RTL freeze) | quad 2,250,000 to 2,340,000 um2, top at most 12,100,000 um2 | quad 2,287,435 um2 (1,583 by 1,445 um), top 12,087,680 um2 (4,040 by 2,992 um) | sign-off goals on route-10 and top-route-5 |
| Quad utilization | 53% | 52.8% (sign-off) | route-10 |
| DRC, LVS, antenna, routing | clean | clean at both levels | sign-off on route-10 and top-route-5 |
| Slew, capacitance, fanout | Liberty's | quad one capacitance miss (329.9 fF against 300 fF); top three capacitance misses (worst 656.8 fF against 600 fF) | sign-off on route-10 and top-route-5 |
| Port buffers | at every port | quad all; top all but the 16 scan outputs that the quads drive | sign-off on route-10 and top-route-5 |
| Scan shift through every chain | all pass | quad 4 of 4; top 20 of 20 | `make signoff-scan-shift-quad`, `-top` on route-10 and top-route-5 |
| Mutants caught, all and control | 85% and 70% | quad 90% and 80%, top 86.7% and 80% | sign-off on route-10 and top-route-5 |
| Line and branch coverage | 90% | quad 100%, top 99.6% and 99.5% | sign-off coverage |
| Cells | quad 28,000, top 34,000 (ceilings) | quad 37,005, top 25,995 without synthesis buffers | sign-off on route-10 and top-route-5 |
| Uniform random traffic at full load | (reported) | 10.95, 10.55 and 10.72 beats per cycle at 1, 2 and 3 allocator iterations | `runs/18_alloc_iterations.rst` |

In the same run BIST through the TAP passed on the netlists fault-free and with a planted fault, the
four-state reset check, the floorplan checks (quad 52.7%), the hold-area checks (quad 1.29%, top
0.25% of cell area) and both clock reports passed; each quad's registers come 0.081 to 0.086 ns
after the top's mean at the typical corner (`runs/22_clean_make_signoff.rst`).

Figures from the flow's own extraction are marked as such; the others are sign-off's.

## RTL freeze

The RTL is frozen at this commit. The runs above call for no RTL change: their misses lie in the
flow, the constraints and the scan stitching. After freeze, an RTL change needs a reason from a
report, a review row or a failing test.

| Level | Standard cells | Macros | Run |
|---|---|---|---|
| `xbar_quad` | 47,937 cells, 806,523 um2 | four SRAMs, 385,067 um2 | route-5 final database |
| `lagan_xbar` | 36,126 cells, 387,607 um2 | four quads, 8,735,800 um2 | top-route-1 final database |

After freeze the crossbar's select register was kept in three copies, one for each group of three
slices, with its reason from top-route-4's slack report (`runs/20_select_copies.rst`).

The outline of RTL freeze is 1,583 by 1,445 um for the quad (53% utilization at 1.1 to 1) and at
most 12,100,000 um2 for the top. The top is 4,040 by 2,992 um: four quads, 45 um ring margins, a
12 um channel, a 30 um strip of port buffers beside each side's quads and a 724 um spine
(`runs/21_outline_floorplans.rst`).

## Open items

- Quad setup (-0.112 ns): spine inputs carry hold buffers, since their budget's minimum is 0 ns
  against the mean arrival, and a long wire to the egress registers; the ECO times the nets that its
  repair on global routes gave new pins with no wire.
- Top setup (-0.333 ns): each quad's port buffer drives the top's wire to the crossbar from a spread
  spine pin (245 fF). A buffer at the top's end of each crossbar input, or a stronger quad port
  buffer, is the next step.
- The top's clock balance spans 1.3 to 1.7 ns of clock path that the quads and the top's registers
  do not share, which costs about 0.3 ns of the 5% derate on every path between the levels. Sharing
  the trunk is the next step.
- Top crossings: the scan stitching puts a synchronizer's first stage ahead of a lockup latch.
- Top electrical: three capacitance misses and the 16 scan outputs that the quads drive without a
  port buffer. Quad electrical: one capacitance miss.
- Changes after the closing run, not yet in a clean-checkout run: the scan inputs' paths into pclk
  and tck flops are untimed outside shift mode (top-trial-3: global-route setup from -0.876 to
  -0.012 ns), and the top's east supply points follow the 4,040 um die (IR drop 0.823% on
  top-route-5's layout).
- Hand-off view checks: the quad's slow Liberty output arcs sit 0.637 ns from sign-off's port
  slacks, and the top's typical and fast Liberty clock paths 1.40 and 0.90 ns short of sign-off's;
  the integration notes' generated tables still show route-7 and top-route-4.
- The quads' BIST power in the top's BIST IR run is entered by hand from the quad's BIST run.

## Release 1.0

Release 1.0 is the layout of commit 6b3521e's clean-checkout `make signoff` (route-10 and
top-route-5). **It is not signed off.** `signoff run --release` on the release's layouts ends
`SIGNOFF FAIL` at both levels: the quad with 26 checks passed and slack, electrical and record
failed (it ran before the clean run renewed `runs/signoff.csv`), and the top with 25 passed and
crossings, IR drop, slack, electrical and levels failed.

What is delivered: both levels' GDS, netlists and hand-off views from `make handoff` (LEF, Liberty
at three corners, SPEF at three corners, an SDC for each mode, chain-order files), the test note
(`doc/test.rst`), the integration notes (`doc/integration.rst`), and the records in `runs/`. The
misses are those of the open items above, each with its row in `signoff/pending`.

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
