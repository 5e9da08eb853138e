# Lagan-XBAR

Lagan-XBAR is the 16-port Serial RapidIO packet switch core of an embedded switch chip, in IHP SG13G2 at
125 MHz. Each port buffers whole packets in its own two-port SRAM (16 macros in all), a pipelined
round-robin allocator matches inputs to outputs every cycle, and a 16x16 crossbar of 34 bits carries each
packet to its output. The block is built as a quad partition `xbar_quad` (four ports and their SRAMs),
placed four times under the top level `lagan_xbar`, which holds the allocator, the crossbar, the APB
register bridge, the TAP and the BIST controller.

![Routed top level, top-route-14](runs/lagan_xbar_routed.png)

## Status

The delivered layouts are route-18 (`xbar_quad`) and top-route-14 (`lagan_xbar`), built from the
RTL at this commit (RTL freeze, below) with SRAM1 2.1 um above SRAM2 in each quad and the top's
VDD and VSS rings 5.0 um apart (`runs/36_kit_rules_windows.rst`). Both pass sign-off:

    SIGNOFF PASS xbar_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lagan_xbar: 30 passed; not applicable: frozen, rebuilt, faults, record

Record is not applicable because each run wrote its figures to `runs/signoff.csv`
(`SIGNOFF_FLAGS=--record`); lock passed, since this machine holds the locked copy of the limits, and
is not applicable in a clone without it, as in CI. No `signoff run --release` was run on these
layouts.

The layouts before them, route-17 and top-route-13, break the kit's NW.b and M2.b along the seam
where SRAM1 stood on SRAM2, in the quad and in every quad of the top, and the top's rings, 3.0 um
apart, break TM2.bR; sign-off's DRC passed them. The project's `signoff-window-drc-quad` and `-top`
items now run the kit's main and extra rules on bands along each SRAM's, each quad's and the die's
edges, and the top metals on the whole die, and find nothing on route-18 and top-route-14.

How they were built: route-18 by `make build/flow/xbar_quad/final.gds FLOW_THREADS=6
THREADS_xbar_quad=8` from synthesis at commit d13b56b; top-route-14 by `make flow-final-top
FLOW_THREADS=6 THREADS_xbar_quad=8 THREADS_lagan_xbar=10` on it. The quad's items ran one by one as
their inputs were ready, `signoff-quad` with `SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`; the top's
items ran together in one `make signoff` with the same thread counts, `SIGNOFF_FLAGS=--record
FLAT_TIMING_JOBS=4 SIGNOFF_JOBS=4 WINDOW_DRC_THREADS=8 SIGNOFF_CORES=18` and `SIGNOFF_ITEMS` set to
the 14 items of the top and of both levels (`signoff-window-drc-top`, `signoff-antenna-top`, `signoff-top`, `signoff-handoff`, `signoff-views`, `signoff-flat-timing`, `signoff-scan-shift-top`, `signoff-bist-netlist`, `signoff-reset-x`, `signoff-floorplan-top`, `signoff-hold-top`, `signoff-clock-top`, `signoff-bist-top` and `signoff-alloc-iters`), which all passed in 3,940 s. No `make signoff` from a clean
checkout has been run on these layouts.

The table gives each target against the delivered layouts. Sign-off's figures come from its
`signoff run --record` of each level, the others from the project's item named in the Run column.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack at 125 MHz, slow corner, func, capture and bist | 0 ns | quad +0.023 ns, top +0.351 ns | sign-off on route-18 and top-route-14 |
| Hold slack, every corner | 0 ns | quad +0.062 ns, top +0.040 ns (output hold of `tap_tdo`, fast corner) | sign-off on route-18 and top-route-14 |
| Setup slack in shift mode (25 MHz) | 0 ns | quad +15.43 ns, top +1.586 ns | sign-off on route-18 and top-route-14 |
| Flat timing of both levels, every mode, slow and fast corners | 0 ns | 8 of 8; setup +0.023 ns (func, slow, inside `u_quad3`), +3.189 ns in shift; hold +0.042 ns (fast, from the top's `quad_xb_out_data[348]` register into `u_quad1`) | `make signoff-flat-timing` on route-18 and top-route-14 |
| Sustained permutation, 69-beat packets, 16 ports at x4 | at least 16 beats per cycle | 16.0 at both levels | sign-off's bench on the RTL in the runs above; its runs also pass on both final netlists (gate simulation) |
| Packet head to egress between ports of equal width | at most 16 cycles | 10 at both levels | sign-off's bench on the RTL in the runs above |
| Power, typical corner, sustained workload | about 250 mW assumed | 338.7 mW (each quad 77.1 mW) | sign-off on top-route-14 and route-18 |
| Static IR drop | quad 0.6%, top 1.0% | quad 0.038%, top 0.809% | sign-off on route-18 and top-route-14 |
| Static IR drop in BIST | quad 0.6%, top 1.0% | quad 0.026% at 41.46 mW; top 0.443% at 179.5 mW (estimate: the quads count with the BIST power entered by hand) | `make signoff-bist-quad` and `make signoff-bist-top` on route-18 and top-route-14 |
| Die area (outline of RTL freeze) | quad 2,250,000 to 2,340,000 um2, top at most 12,100,000 um2 | quad 2,287,435 um2 (1,583 by 1,445 um), top 12,087,680 um2 (4,040 by 2,992 um) | sign-off goals on route-18 and top-route-14 |
| Quad utilization | 53% | 53.9% (sign-off, cells and SRAMs over the core); 53.7% (floorplan check) | sign-off and `make signoff-floorplan-quad` on route-18 |
| Cell area | (reported) | quad 826,283 um2, top 409,227 um2 | sign-off on route-18 and top-route-14 |
| DRC, LVS, antenna, routing | clean | clean at both levels, the top's antenna check with the quad's gate areas | sign-off on route-18 and top-route-14 |
| The kit's main and extra rules at SRAM, quad and die edges; TopMetal2 and TopVia2 on the whole top | no marker | no marker at either level | `make signoff-window-drc-quad`, `-top` on route-18 and top-route-14 |
| Stricter antenna deck, every gate | ratio 200 | no gate over 200 at either level; quad and top items passed, the top in 3,470 s | `make signoff-antenna-quad`, `-top` on route-18 and top-route-14 |
| Clock pin slew, typical corner | 150 ps | quad 45.1 ps, top 96.8 ps at most | sign-off on route-18 and top-route-14 |
| Slew, capacitance, fanout | Liberty's | no miss at either level | sign-off on route-18 and top-route-14 |
| Port buffers | at every port | no port meets logic without a buffer, at either level | sign-off on route-18 and top-route-14 |
| Scan shift through every chain | all pass | quad 4 of 4; top 20 of 20 | `make signoff-scan-shift-quad`, `-top` on route-18 and top-route-14 |
| Mutants caught, all and control | 85% and 70% | quad 86.7% and 80%, top 93.3% and 85% | sign-off's mutants on the RTL in the runs above |
| Line and branch coverage | 90% | quad 100% and 100%, top 99.6% and 99.5% | sign-off's coverage on the RTL in the runs above |
| Cells, buffers and ties aside | 1.5 times the locked plan: quad at most 42,000 (28,000 planned), top at most 51,000 (34,000 planned) | quad 37,315, top 25,818 | sign-off size check on route-18 and top-route-14 |
| Uniform random traffic at full load | (reported) | 10.95, 10.55 and 10.72 beats per cycle at 1, 2 and 3 allocator iterations | `make signoff-alloc-iters` |

The project's other items on the same layouts:

- `signoff-handoff` and `signoff-views`: hand-off views of both levels from these layouts, with
  their checksum manifest, matched against it and checked against the sign-off reports (quad 25 of
  25, top 26 of 26); the chain-order files passed 6 of 6 (quad) and 22 of 22 (top) checks.
- `signoff-window-drc-quad`: 8 groups of bands along the four SRAMs' edges, no marker, about 36
  minutes at four threads; `signoff-window-drc-top`: 10 groups along the quads' and the die's edges
  and the top metals on the whole die, no marker, 3,676 s at eight threads.
- BIST through the TAP on the netlists, fault-free and with a planted fault: both pass.
- The four-state reset check: 9 of 9.
- Floorplan checks: quad 13 of 13, top 20 of 20.
- Hold-area checks: 1,141 hold buffers in the quad (1.01% of cell area), 200 in the top (0.35%).
- Clock reports: quad 8 of 8 (each SRAM clocked 0.46 to 0.52 ns ahead of the register mean, target
  0.2 to 0.8 ns); top 8 of 8 (each quad's registers +0.018 to +0.026 ns after the top's register
  mean at the typical corner, at most 0.25 ns either way).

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

- The quad's setup margin fell from +0.146 ns on route-17 to +0.023 ns on route-18. Its worst path
  runs from `g_port[1].u_port.grant_port[2]` to SRAM1's `B_MEN`, the macro that moved 2.1 um up; the
  path was not traced further. Flat timing's worst setup path, +0.023 ns, is the same kind of path
  in `u_quad3`.
- The top's stricter antenna item took 3,470 s on top-route-14 under the 7,200 s guard
  (`ANTENNA_TIMEOUT`), with other runs on the machine. A whole clean-checkout `make signoff` took
  about 6.5 hours on route-17 and top-route-13; none has been run on route-18 and top-route-14, and
  the two new window items add about 36 and 61 minutes at four and eight threads.
- The size stage checks slew and capacitance only ahead of its own routes. The top's `12_slew`
  stage covers this for the top; the quad has no such stage and relies on sign-off to find a miss
  there.
- Stricter antenna deck: the two rows in `signoff/pending` still describe release 1.2's failures
  (Release 1.2, below), although the deck passes at both levels on route-18 and top-route-14. The
  marks there were gates whose diode or driver joins above the wire that charges them, or that
  OpenROAD reads just under its limit (`runs/27_strict_antenna.rst`,
  `runs/29_strict_antenna_top.rst`, `runs/31_strict_antenna_quad.rst`); the `11_antenna` stage,
  which runs the deck on each sized level and routes a diode against each marked gate, came after
  release 1.2's closing run.
- The top's setup margin is +0.351 ns on top-route-14, from setup
  repair margins that cover its routed wires (`runs/28_top_margin.rst`). Global routes estimate the top's long spine nets a
  quarter lighter than extraction gives them, and a few detour to twice their length. The top's
  worst path on top-route-14 runs from `al_output_source[74]` to `quad_xb_out_data[467]`.
  `runs/paths/` holds the worst setup and hold paths of each level up to route-17 and top-route-13
  (`scripts/path_excerpts.py`); it was not renewed for route-18 and top-route-14.
- The top's worst hold slack is +0.040 ns on top-route-14, the output hold of `tap_tdo` at the
  fast corner.
- Mutants: on route-18 and top-route-14 the draw leaves eight survivors in the quad and five at the
  top, within sign-off's bars, and no better test was written for any of them. The testbench's
  README says for each why no run tells it apart from the design (`runs/26_mutant_survivors.rst`
  for the earlier draws). Six of the quad's rest on descriptor entries 12 to 15 never being used,
  which no proof decided: sign-off's own proof did not finish on them. The quad's `dest_active[0]`
  stuck at 1 in `create_eligible` differs from the design only in the cycle in which an output's
  deactivation reaches the quads, which the specification leaves open; this was reasoned, not
  simulated. Two of the survivors, the collar's `check_valid_q` and the BIST controller's
  `bist_read`, are caught only by `make test-bist-fault`, whose faulty SRAM model sign-off does not
  use. The top's `top_four[15]` inverted can only be told apart through `scan_en` or a start state.
- The flow's at_mean_arrival picks its reference register before the extracted wires are read, so
  its port budgets can sit up to 0.085 ns from sign-off's (route-10). The routed-ECO pass keeps
  0.2 ns of margin for it.
- Hand-off views: `make signoff` builds them from the layouts that it signs off, with a checksum
  manifest beside the final DEFs, and `scripts/check_views.py` checks them against the same run's
  sign-off reports (Status). The check compares only each clock's rising tree
  path, and the views' output arcs hold the SDC's 20 fF, which a user's tool adds again.
- The quads' BIST power in the top's BIST IR run is entered by hand from the quad's BIST run, so the
  top's BIST IR drop is an estimate, and the entry must be renewed after every quad layout
  (`make signoff-bist-top` stops while it is more than 1% off).
- Sign-off's DRC runs without the kit's extra rules and without density, as configured for blocks
  over 10,000 cells (sign-off's notes); fill and density are the chip's. The project's
  `signoff-window-drc-quad` and `-top` items run the kit's main and extra rules, with the
  recommended ones, only in bands 25 um either side of each SRAM's edges (quad) and each quad's and
  the die's edges (top), and count markers within 5 um of those edges; the top's TopMetal2 and
  TopVia2 tables run on the whole die (`scripts/window_drc.py`). The rest of each die has not been
  run with the extra rules. Markers within 3 um of a cut are left out as cut artefacts.
- Two DRC runs of the top do not fit in the machine's 48 GB together: one was stopped by the
  out-of-memory killer at 12.5 GB (`runs/25_closing_make_signoff.rst`). `make signoff` runs its
  items side by side and never two top DRC runs at once. The top's stricter antenna deck takes
  about 5.8 GB at three threads and may run beside the top's DRC. The memory of the items running
  together has not been measured.
- CI time: `make ci` runs its checks side by side. On a clean clone of 4618c6c with an empty HOME
  and `CI_CORES=7`, beside a `make signoff` at six to eight threads, it passed 11 of 11 in 1,889 s.
  On a clean clone of 4def561 with an empty HOME
  and the machine otherwise idle it passed 11 of 11 in 817 s. On a clean clone of 8246e49 it passed
  11 of 11 in 1,066 s at 11 cores, beside the top's stricter antenna deck at four threads. On a clean clone of 87e6fa9 with an empty HOME
  and all 15 cores, it passed 10 of 10 in 635 s, while one other job used up to 4 threads. The
  top's function run (635 s at 7 cores, mutants included) was the longest; the quad's flow and
  early run took 601 s. With the checks one after another, a clean clone of 9c92a84 took 1,085 s
  on an otherwise idle machine.

## Release 1.2

Release 1.2 is route-14 and top-route-10, built from the RTL before the two mends of RTL freeze.
Its closing run was one `make signoff` from a clean checkout, begun on commit 03b0b33 and moved to
1f3ed19 before the quad's route, which gives `SIGNOFF PASS` at both levels (28 and 29 passed); its
figures against the targets are in its run record (`runs/30_closing_make_signoff.rst`).
`signoff run --release` on its layouts, each level in a clone of the commit whose
`runs/signoff.csv` holds that level's figures from the run, gives `SIGNOFF PASS xbar_quad` (29
passed, clone of 6884a6b) and `SIGNOFF PASS lagan_xbar` (30 passed, clone of 07f9545). Of the
project's own 18 sign-off checks in that run, 16 passed: the stricter antenna deck failed at both
levels, two quad gates at 200.2 and, at the top, six gates up to 219.1. `signoff/pending` holds
one row for each of those two items, and none of sign-off's checks.

Against release 1.1 the top's setup slack rose from +0.074 to +0.362 ns and flat timing's from
+0.074 to +0.225 ns, the quad's LEF carries each pin's antenna figures, so that the top's repair
and sign-off see the quad's gates, `make signoff` writes and checks the hand-off views from the
layouts that it signs off, and the bench catches three more of the top's mutants. The stricter
antenna deck, then a new item of `make signoff`, failed at both levels, so release 1.2 does not
meet its own bar of every project check passing.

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
