# Lagan-XBAR

Lagan-XBAR is the 16-port Serial RapidIO packet switch core of an embedded switch chip, in IHP SG13G2 at
125 MHz. Each port buffers whole packets in its own two-port SRAM (16 macros in all), a pipelined
round-robin allocator matches inputs to outputs every cycle, and a 16x16 crossbar of 34 bits carries each
packet to its output. The block is built as a quad partition `xbar_quad` (four ports and their SRAMs),
placed four times under the top level `lagan_xbar`, which holds the allocator, the crossbar, the APB
register bridge, the TAP and the BIST controller.

![Routed top level, top-route-12](runs/lagan_xbar_routed.png)

## Status

The RTL at this commit carries two mends made after release 1.2: the ingress admits a head right
behind a dropped packet in time, and the APB bridge no longer refuses an access held across
`presetn` (RTL freeze, below). Its closing run began as one `make signoff` from a clean checkout
with an empty `build/` (route-16 and top-route-12, `runs/33_closing_make_signoff.rst`). It was
stopped after the layouts for want of time, and only sign-off itself and the top's stricter antenna
item ran on them. It does not pass sign-off:

    SIGNOFF FAIL xbar_quad (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL lagan_xbar (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, rebuilt, faults, record

One clock pin of route-16 reads 152.98 ps of slew at the typical corner against 150 ps, and the
top's levels check fails with it, since it needs the quad's own run to pass. The clock script's
fix, a buffer of its own for every register on a trunk net, came after the run's commit (aea46df).
On route-17, the quad alone rebuilt from its clock tree with that fix, the pin's slew is 49.66 ps
and the quad passes sign-off. The top has not been rebuilt on it, so no layout of the mended RTL is
signed off at both levels yet. A `make signoff` of this commit is the next step.

| Figure | route-16 | route-17 (trial, quad alone) | top-route-12 |
|---|---|---|---|
| Sign-off | FAIL, 27 passed; clocks failed | PASS, 29 passed | FAIL, 28 passed; levels failed (the quad's run) |
| Setup slack, slow corner (func, capture, bist) | +0.188 ns | +0.146 ns | +0.353 ns |
| Hold slack, every corner | +0.031 ns | +0.058 ns | +0.022 ns |
| Clock pin slew, typical corner (limit 150 ps) | 152.98 ps | 49.66 ps | 77.5 ps |
| Power, typical corner | 76.7 mW | 76.9 mW | 337.5 mW |
| Static IR drop (quad 0.6%, top 1.0%) | 0.045% | 0.044% | 0.788% |
| Mutants caught, all and control (85% and 70%) | 86.7% and 80% | 86.7% and 80% | 93.3% and 85% |
| Stricter antenna deck, every gate at 200 | no gate over 200 on the sized quad (the flow's `11_antenna` stage); the item did not run | one gate at 200.2 given a diode; not checked after | PASS, no gate over 200, route-16 inside (`make signoff-antenna-top`) |

Figures are sign-off's, each from the run named in its column. The project's own items of `make
signoff` other than the top's stricter antenna deck did not run on these layouts (run record 33).

Release 1.2 (route-14 and top-route-10), built from the RTL before the two mends, is the last
layout that passes sign-off at both levels. Its closing run was one `make signoff` from a clean
checkout, begun on commit 03b0b33 and moved to 1f3ed19 before the quad's route
(`runs/30_closing_make_signoff.rst`):

    SIGNOFF PASS xbar_quad: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lagan_xbar: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Lock is not applicable in a clone without the locked copy, as in CI, and record because the run
wrote its figures to `runs/signoff.csv`. `signoff/pending` holds two of the project's own rows, one
for each level's stricter antenna item, and none of sign-off's checks. Lock, which compares the
specification's limits, passed 2 of 2 at both levels in a checkout where the locked copy is present.

Of the project's own 18 sign-off checks in release 1.2's run, 16 passed. The stricter antenna
deck failed at both levels: two quad gates at 200.2, and at the top six gates, the worst at 219.1.
The table below gives release 1.2's figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack at 125 MHz, slow corner, func, capture and bist | 0 ns | quad +0.225 ns, top +0.362 ns | sign-off on route-14 and top-route-10 |
| Hold slack, every corner | 0 ns | quad +0.080 ns, top +0.027 ns | sign-off on route-14 and top-route-10 |
| Setup slack in shift mode (25 MHz) | 0 ns | quad +15.50 ns, top +2.04 ns | sign-off on route-14 and top-route-10 |
| Flat timing of both levels, every mode, slow and fast corners | 0 ns | setup +0.225 ns (func, slow); hold +0.040 ns (fast) | `make signoff-flat-timing` on route-14 and top-route-10 |
| Sustained permutation, 69-beat packets, 16 ports at x4 | at least 16 beats per cycle | 16.0 | sign-off bench on route-14 and top-route-10 |
| Packet head to egress between ports of equal width | at most 16 cycles | 10 | sign-off bench on route-14 and top-route-10 |
| Power, typical corner, sustained workload | about 250 mW assumed | 343.7 mW (each quad 78.3 mW) | sign-off on top-route-10 and route-14 |
| Static IR drop | quad 0.6%, top 1.0% | quad 0.076%, top 0.807% | sign-off on route-14 and top-route-10 |
| Static IR drop in BIST | quad 0.6%, top 1.0% | quad 0.069% at 43.13 mW; top 0.438% at 185.3 mW (estimate: the quads count with the BIST power entered by hand) | `make signoff-bist-quad` and `make signoff-bist-top` on route-14 and top-route-10 |
| Die area (outline of RTL freeze) | quad 2,250,000 to 2,340,000 um2, top at most 12,100,000 um2 | quad 2,287,435 um2 (1,583 by 1,445 um), top 12,087,680 um2 (4,040 by 2,992 um) | sign-off goals on route-14 and top-route-10 |
| Quad utilization | 53% | 53.5% (sign-off) | route-14 |
| DRC, LVS, antenna, routing | clean | clean at both levels, the top's antenna check with the quad's gate areas | sign-off on route-14 and top-route-10 |
| Stricter antenna deck, every gate | ratio 200 | fails: quad 2 gates (worst 200.2); top 6 gates (worst 219.1) | `make signoff-antenna-quad`, `-top` on route-14 and top-route-10 |
| Clock pin slew, typical corner | 150 ps | quad 65.3 ps, top 93.0 ps at most | sign-off on route-14 and top-route-10 |
| Slew, capacitance, fanout | Liberty's | no miss at either level | sign-off on route-14 and top-route-10 |
| Port buffers | at every port | both levels, the quads' 16 scan outputs included | sign-off on route-14 and top-route-10 |
| Scan shift through every chain | all pass | quad 4 of 4; top 20 of 20 | `make signoff-scan-shift-quad`, `-top` on route-14 and top-route-10 |
| Mutants caught, all and control | 85% and 70% | quad 90% and 80%, top 93.3% and 85% | sign-off on route-14 and top-route-10 |
| Line and branch coverage | 90% | quad 100%, top 99.6% and 99.5% | sign-off coverage |
| Cells, buffers and ties aside | 1.5 times the locked plan: quad at most 42,000 (28,000 planned), top at most 51,000 (34,000 planned) | quad 37,005, top 25,995 | sign-off size check on route-14 and top-route-10 |
| Uniform random traffic at full load | (reported) | 10.95, 10.55 and 10.72 beats per cycle at 1, 2 and 3 allocator iterations | `make signoff-alloc-iters` in the same run |

The project's own checks in the same run: flat timing in every mode, the hand-off views checked
against the run's sign-off reports (quad 25 of 25, top 26 of 26) with their checksum manifest,
scan shift at both levels, BIST through the TAP on the netlists fault-free and with a planted
fault, the four-state reset check, the floorplan checks (quad 53.2%), the hold-area checks (quad
0.96%, top 0.37% of cell area), both clock reports (each quad's registers 0.072 to 0.078 ns after
the top's mean at the typical corner), the allocator iterations, BIST IR drop at both levels, and
the stricter antenna deck at both levels.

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
slices, with its reason from top-route-4's slack report (`runs/20_select_copies.rst`). Two faults
found against the interface specification were mended after release 1.2, each with a test that
fails on the RTL before the mend (`runs/32_rtl_faults.rst`): the ingress now decides a packet's drop
at its head transfer, so that a head right behind a dropped packet is admitted in time, and the APB
bridge raises a request only once `pclk` sees the APB domain active in `clk`. The top gains two
flops, so `SCAN_INFO` and the test note's chain tables follow the new stitching. Both mends went
through new layouts; no ECO script or patch was written for them.

The outline of RTL freeze is 1,583 by 1,445 um for the quad (53% utilization at 1.1 to 1) and at
most 12,100,000 um2 for the top. The top is 4,040 by 2,992 um: four quads, 45 um ring margins, a
12 um channel, a 30 um strip of port buffers beside each side's quads and a 724 um spine
(`runs/21_outline_floorplans.rst`).

## Open items

These misses and weaknesses stay on record:

- No layout of the mended RTL passes sign-off at both levels. Route-16 fails one clock pin's slew
  (152.98 ps against 150 ps at the typical corner), and top-route-12 fails its levels check with
  it. The fix (aea46df) passes on route-17, the quad alone, and the top has not been rebuilt on it.
  The project's own items of `make signoff` except the top's stricter antenna deck have not run on
  the mended RTL's layouts (run record 33).

- The stricter antenna deck passes on top-route-12, whose GDS holds route-16, with no gate over
  200; the quad's own item did not run on route-16, whose own stage found no gate over 200. The
  rest of this item is about release 1.2.
- The stricter antenna deck fails at both levels on route-14 and top-route-10 (quad 2 gates at
  200.2; top 6 gates up to 219.1). Sign-off's antenna check passes. The marks are gates whose diode or driver joins above the wire that
  charges them, or that OpenROAD reads just under its limit (`runs/27_strict_antenna.rst`,
  `runs/29_strict_antenna_top.rst`). The `11_antenna` stage, which runs the deck on the sized top
  and routes a diode against each marked gate, cleared the top's six marks on top-route-9, and now
  runs at both levels: on a copy of route-14 it cleared the quad's two marks, with the flow's setup
  at +0.215 ns (`runs/31_strict_antenna_quad.rst`). It landed after the closing run's commit and
  has not yet run inside a whole `make signoff`.
  At the top, the worst (219.1, Metal3) is an input buffer of `u_quad2` beside its spine edge,
  marked only with the top's wiring, which the top's stage leaves to the quad and which needs a fix
  at the quad's inputs. Three are in the top's own cells (214.2, 200.3 and 200.0), whose nets have
  not been traced, and two are the quad's own (200.2, Metal4), whose drivers join on Metal5.
- The top's setup margin is +0.362 ns (top-route-10), from setup repair margins that cover its
  routed wires (`runs/28_top_margin.rst`). Global routes estimate the top's long spine nets a
  quarter lighter than extraction gives them, and a few detour to twice their length. The top's
  worst path runs from `al_output_busy[10]` to `al_output_source[120]`. Flat timing's worst setup
  path, +0.225 ns, lies inside the quad. `runs/paths/` holds the worst setup and hold paths of each
  level (`scripts/path_excerpts.py`).
- The top's worst hold slack is +0.027 ns, a removal check from `rst_n` to the core reset
  synchronizer at the fast corner.
- Mutants: the closing run's draw leaves seven survivors in the quad and five at the top, the same
  as release 1.1's less the three that the bench's new checks now catch. The testbench's README
  says for each why no input at the ports tells it apart (`runs/26_mutant_survivors.rst`). Two of
  them, the collar's `check_valid_q` and the BIST controller's `bist_read`, are caught only by
  `make test-bist-fault`, whose faulty SRAM model sign-off does not use. The top's `top_four[15]` inverted can only
  be told apart through `scan_en`, and no proof decided the limit of twelve stored packets that
  keeps descriptor entries 12 to 15 unused.
- The flow's at_mean_arrival picks its reference register before the extracted wires are read, so
  its port budgets can sit up to 0.085 ns from sign-off's (route-10). The routed-ECO pass keeps
  0.2 ns of margin for it.
- Hand-off views: `make signoff` builds them from the layouts that it signs off, with a checksum
  manifest beside the final DEFs, and `scripts/check_views.py` passed quad 25 of 25 and top 26 of
  26 against the same run's sign-off reports. The check compares only each clock's rising tree
  path, and the views' output arcs hold the SDC's 20 fF, which a user's tool adds again.
- The quads' BIST power in the top's BIST IR run is entered by hand from the quad's BIST run, so the
  top's BIST IR drop is an estimate, and the entry must be renewed after every quad layout
  (`make signoff-bist-top` stops while it is more than 1% off).
- DRC runs without the kit's extra rules and without density, as configured for blocks over 10,000
  cells (sign-off's notes); fill and density are the chip's.
- Two DRC runs of the top do not fit in the machine's 48 GB together: one was stopped by the
  out-of-memory killer at 12.5 GB (`runs/25_closing_make_signoff.rst`). `make signoff` runs its
  items side by side and never two top DRC runs at once. The top's stricter antenna deck takes
  about 5.8 GB at three threads and may run beside the top's DRC. The memory of the items running
  together has not been measured.
- CI time: `make ci` runs its checks side by side. On a clean clone of 8246e49 it passed 11 of 11 in
  1,066 s at 11 cores, beside the top's stricter antenna deck at four threads. On a clean clone of 87e6fa9 with an empty HOME
  and all 15 cores, it passed 10 of 10 in 635 s, while one other job used up to 4 threads. The
  top's function run (635 s at 7 cores, mutants included) was the longest; the quad's flow and
  early run took 601 s. With the checks one after another, a clean clone of 9c92a84 took 1,085 s
  on an otherwise idle machine.

## Release 1.2

Release 1.2 is the layout of the closing run above (route-14 and top-route-10), which gives
`SIGNOFF PASS` at both levels. `signoff run --release` on its layouts, each level in a clone of the
commit whose `runs/signoff.csv` holds that level's figures from the run, gives
`SIGNOFF PASS xbar_quad` (29 passed, clone of 6884a6b) and `SIGNOFF PASS lagan_xbar` (30 passed,
clone of 07f9545).

Against release 1.1 the top's setup slack rose from +0.074 to +0.362 ns and flat timing's from
+0.074 to +0.225 ns, the quad's LEF carries each pin's antenna figures, so that the top's repair
and sign-off see the quad's gates, `make signoff` writes and checks the hand-off views from the
layouts that it signs off, and the bench catches three more of the top's mutants. The stricter
antenna deck, now an item of `make signoff`, fails at both levels (open items), so release 1.2
does not meet its own bar of every project check passing.

What is delivered: both levels' GDS, netlists and hand-off views (LEF with antenna figures,
Liberty at three corners, SPEF at three corners, an SDC for each mode, chain-order files and a
checksum manifest), the test note (`doc/test.rst`), the integration notes (`doc/integration.rst`),
and the records in `runs/`.

## Release 1.1

Release 1.1 is the layout of commit 7e2aa33's clean-checkout `make signoff` (route-13 and
top-route-8), which gives `SIGNOFF PASS` at both levels.

`signoff run --release` on the release's layouts, in a clone of commit a00ca90 (which holds the
closing run's `runs/signoff.csv`), gives `SIGNOFF PASS xbar_quad` (29 passed) and
`SIGNOFF PASS lagan_xbar` (30 passed). A first release run in a clone of 7e2aa33 had failed the
top's record alone, since that clone's `runs/signoff.csv` still held top-route-7's figures.

What is delivered: both levels' GDS, netlists and hand-off views from `make handoff` (LEF, Liberty
at three corners, SPEF at three corners, an SDC for each mode, chain-order files), the test note
(`doc/test.rst`), the integration notes (`doc/integration.rst`), and the records in `runs/`.

Release 1.0 (commit 6b3521e, route-10 and top-route-5) was not signed off; its misses are listed in
`runs/22_clean_make_signoff.rst`.

## Using the repository

Tools that the project needs, all used where the machine has them installed: the sign-off command
`signoff`, OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, and `rumur` for the
protocol models (installed by `make model`). The kit is IHP SG13G2 at `$PDK_ROOT/ihp-sg13g2`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of function (lock, design, bench) at both levels, the quad through global placement with its checks, `signoff run --early` on both levels, the floorplan and scan target check, the four-state reset check, and the reference model's self-test, side by side within 15 cores, each check's log in `build/ci/logs` |
| `make sim` | every bench run on the RTL (`make sim-workload` for one) |
| `make sim-iters2`, `make sim-iters3`, `make sim-alloc-iters` | every bench run with `ALLOC_ITERS` at 2 or 3, each setting in its own build (`make sim-iters3-random` for one), and the throughput under uniform traffic at 1, 2 and 3 iterations. CI runs workload and random at 3, and `make signoff` runs all of them |
| `make test-bist-fault` | BIST through the TAP with faulty macro models |
| `make test-apb-reset-skew` | an APB write held across `presetn`, with one synchronizer input of the bridge delayed within the crossings' 8 ns bound and the `clk` phase swept (Icarus Verilog, in CI) |
| `make model` | the Murphi models of the allocation protocol, outside CI |
| `make flow-quad`, `make flow-top` | each level through placement, with timing reports in every mode |
| `make flow-final-quad`, `make flow-final-top` | each level through scan, clock tree, routing, ECO and GDS |
| `make handoff` | hand-off views of both levels in `build/flow/handoff`: GDS, LEF, netlist, Liberty and SPEF at the slow, typical and fast corners, the SDC of each mode and the chain order, with `manifest.sha256`, the checksums of those files and of each level's final DEF (`scripts/check_views.py` checks the views) |
| `make flow-routed-pictures` | the routed levels' pictures in `runs/` |
| `make signoff` | both levels to GDS, then side by side within 15 cores: `signoff run` on each, the hand-off views checked against that run, and the project's own sign-off scripts, each item run even after another fails and listed with its result and time; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` in the same run |

`build/` holds every generated file and is never committed. Make it a link to a cache folder if you
like; a clean checkout starts with it empty.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `tests/` | the project's own tests (BIST with a planted fault, four-state reset, scan shift, APB access across `presetn` with skewed crossings) |
| `model/` | the protocol models and the reference model |
| `constraints/` | SDC of each level, all four timing modes |
| `flow/` | the Tcl flow library and each level's setup, floorplan, power, clock and ECO files |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `scripts/` | floorplan and scan target check, scan information generator |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs, run records, layout pictures |
