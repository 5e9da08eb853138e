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
commit 16b94c0, with an empty `build/`, in which every stage of both levels was rebuilt from
committed files (`runs/24_clean_make_signoff.rst`). Setup, hold and flat timing now pass at both
levels. Both levels end `SIGNOFF FAIL`:

- The quad (route-12) passes 25 checks. Clocks fails on one register clock pin at 210 ps of slew
  at the typical corner against 150 ps, and electrical is open on one capacitance miss.
- The top (top-route-7) passes 24 checks, DRC, LVS, IR drop, clocks and equivalence among them.
  Constrained fails on one unbounded crossing from a scan input, electrical
  is open on two slew misses and one capacitance miss, and levels is open because the quad fails.
- Slack at both levels and crossings at the top fail only because their pending rows went stale:
  sign-off found nothing left under them and asked for the rows to go.

After the run the quad alone was built again from a clean checkout of commit 18c9955, with the
changes below, and `signoff run` gives it `SIGNOFF PASS` (route-13: 29 passed, setup +0.234 ns,
hold +0.072 ns, with this commit's pending rows). The top has not been built on route-13.

Each of the four misses has a change after the run (`runs/24_clean_make_signoff.rst`). The quad's
two were tried together on a quad rebuilt from the previous run's placement, and the top's
constrained miss on top-route-7's layout. The sizing for the top's electrical misses has not run at
the top. None of the changes has been through a clean-checkout run. Each miss stands in
`signoff/pending` with its figure and cause.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack at 125 MHz, slow corner, func, capture and bist | 0 ns | quad +0.196 ns, top +0.014 ns | sign-off on route-12 and top-route-7 |
| Hold slack, every corner | 0 ns | quad +0.071 ns, top +0.043 ns | sign-off on route-12 and top-route-7 |
| Setup slack in shift mode (25 MHz) | 0 ns | quad +15.43 ns, top +2.14 ns | sign-off on route-12 and top-route-7 |
| Flat timing of both levels, every mode, slow and fast corners | 0 ns | setup +0.048 ns (func, slow); hold +0.028 ns (fast) | `make signoff-flat-timing` on route-12 and top-route-7 |
| Sustained permutation, 69-beat packets, 16 ports at x4 | at least 16 beats per cycle | 16.0 | sign-off bench on route-12 and top-route-7 |
| Packet head to egress between ports of equal width | at most 16 cycles | 10 | sign-off bench on route-12 and top-route-7 |
| Power, typical corner, sustained workload | about 250 mW assumed | 343.0 mW (each quad 78.1 mW) | sign-off on top-route-7 and route-12 |
| Static IR drop | quad 0.6%, top 1.0% | quad 0.072%, top 0.817% | sign-off on route-12 and top-route-7 |
| Static IR drop in BIST | quad 0.6%, top 1.0% | quad 0.066% at 42.9 mW; top 0.462% at 185.5 mW (estimate: the quads count with the BIST power entered by hand, renewed after the run) | `make signoff-bist-quad` and `signoff/lagan_xbar_bist.toml` on route-12 and top-route-7 |
| Die area (outline of RTL freeze) | quad 2,250,000 to 2,340,000 um2, top at most 12,100,000 um2 | quad 2,287,435 um2 (1,583 by 1,445 um), top 12,087,680 um2 (4,040 by 2,992 um) | sign-off goals on route-12 and top-route-7 |
| Quad utilization | 53% | 53.3% (sign-off) | route-12 |
| DRC, LVS, antenna, routing | clean | clean at both levels | sign-off on route-12 and top-route-7 |
| Clock pin slew, typical corner | 150 ps | quad one pin at 210.14 ps; top passes | sign-off on route-12 and top-route-7 |
| Slew, capacitance, fanout | Liberty's | quad one capacitance miss (314.2 fF against 300 fF); top two slew misses (2.55 ns against 2.507 ns) and one capacitance miss (305.4 fF) | sign-off on route-12 and top-route-7 |
| Port buffers | at every port | both levels, the quads' 16 scan outputs included | sign-off on route-12 and top-route-7 |
| Scan shift through every chain | all pass | quad 4 of 4; top 20 of 20 | `make signoff-scan-shift-quad`, `-top` on route-12 and top-route-7 |
| Mutants caught, all and control | 85% and 70% | quad 90% and 80%, top 86.7% and 80% | sign-off on route-12 and top-route-7 |
| Line and branch coverage | 90% | quad 100%, top 99.6% and 99.5% | sign-off coverage |
| Cells | quad 28,000, top 34,000 (ceilings) | quad 37,005, top 25,995 without synthesis buffers | sign-off on route-10 and top-route-5 |
| Uniform random traffic at full load | (reported) | 10.95, 10.55 and 10.72 beats per cycle at 1, 2 and 3 allocator iterations | `runs/18_alloc_iterations.rst` |

The project's own checks in the same run passed 13 of 16: flat timing, scan shift at both levels,
BIST through the TAP on the netlists fault-free and with a planted fault, the four-state reset check,
the floorplan checks (quad 53.2%), the hold-area checks (quad 0.96%, top 0.52% of cell area), both
clock reports (each quad's registers 0.067 to 0.073 ns after the top's mean at the typical corner),
the allocator iterations and the quad's BIST IR drop. The two sign-off runs failed as above, and
`make signoff-bist-top` stopped because the quads' BIST power entered for the top's BIST run (42.36
mW) was stale against route-12's 42.94 mW. With the figure renewed after the run, the top's BIST run
on top-route-7 passes bench, power and IR.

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

- Quad clocks and electrical: fixed after the closing run by a clock buffer for each far trunk sink
  and by sizing up drivers over the capacitance or slew limit in the routed-ECO pass. Route-13 (the
  quad from a clean checkout) passes sign-off.
- Top electrical: the same sizing has not run at the top.
- Top constrained: the false path from the scan inputs left one crossing unbounded. Since the run the
  scan inputs keep a nominal 1.0 ns outside shift mode (top-route-7 with the new SDC: constrained 33
  of 33, setup +0.014 ns).
- The changes above need one more clean-checkout `make signoff` of both levels.
- Top setup keeps +0.014 ns. The top's clock balance spans 1.3 to 1.7 ns of clock path that the
  quads and the top's registers do not share, which costs about 0.3 ns of the 5% derate on every
  path between the levels. Sharing the trunk is the next step for margin.
- The flow's at_mean_arrival picks its reference register before the extracted wires are read, so
  its port budgets can sit up to 0.085 ns from sign-off's (route-10). The routed-ECO pass keeps
  0.2 ns of margin for it.
- Hand-off views: `scripts/check_views.py` and the top's Liberty generator were corrected (quad 25 of
  25 and top 26 of 26 on route-10 and top-route-5's inputs), but `make handoff` has not been run on
  route-12 and top-route-7, so the integration notes' generated tables still show route-7 and
  top-route-4. The check compares only each clock's rising tree path, and the views' output arcs
  hold the SDC's 20 fF, which a user's tool adds again.
- The quads' BIST power in the top's BIST IR run is entered by hand from the quad's BIST run, so the
  top's BIST IR drop is an estimate, and the entry must be renewed after every quad layout.

## Release 1.0

Release 1.0 is the layout of commit 6b3521e's clean-checkout `make signoff` (route-10 and
top-route-5). **It is not signed off.** `signoff run --release` on the release's layouts ends
`SIGNOFF FAIL` at both levels: the quad with 26 checks passed and slack, electrical and record
failed (it ran before the clean run renewed `runs/signoff.csv`), and the top with 25 passed and
crossings, IR drop, slack, electrical and levels failed.

What is delivered: both levels' GDS, netlists and hand-off views from `make handoff` (LEF, Liberty
at three corners, SPEF at three corners, an SDC for each mode, chain-order files), the test note
(`doc/test.rst`), the integration notes (`doc/integration.rst`), and the records in `runs/`. Its
misses are listed in `runs/22_clean_make_signoff.rst`. The later closing run (route-12 and
top-route-7) is not a release.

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
