# The kit's full DRC, main and extra rules, on windows of a level's GDS
#
# Sign-off runs the kit's main rules on the whole GDS, leaves the extra rules out on a block of
# over 10,000 cells and holds a kit macro to its pins and metal. A fault between two macros, or
# between a macro and what lies beside it, can then pass. This check cuts bands along the edges of
# every instance of the named macros (and, with --die-band, along the die's edges, where the ring
# lies) out of the GDS, runs the kit's run_drc.py on the cut-out with the extra and the recommended
# rules, and counts each marker that lies in a zone of --zone um on either side of an edge. Markers
# that reach within --margin um of a cut are left out as cut artefacts. With --whole-tables it also
# runs those tables of the main deck on the whole GDS, such as the top metals, whose shapes are few.
#
#   $PYTHON_EXE scripts/window_drc.py --gds build/flow/xbar_quad/final.gds --top xbar_quad \
#     --macro 'RM_IHPSG13_*' --out build/checks/window_drc/xbar_quad --threads 4
#
# Prints each counted marker's rule, count and first place in the level's coordinates, and closes with
# "window_drc: PASS" or "window_drc: FAIL". Exit 1 on a counted marker, and on anything that keeps the
# check from a verdict: a missing file or tool, no instance of a named macro, a deck that left no
# report, an exception in the runner's log, an item that can't be placed, or a time-out.

import argparse
import concurrent.futures
import fnmatch
import glob
import os
import re
import shutil
import signal
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

PREFIX = "window_drc:"
BOUNDARY = (189, 4)  # prBoundary, the outline that placement uses
# Tables that every full run of the kit's runner must report, whatever else its table list holds
REQUIRED_TABLES = ["nwell", "metal1", "metaln", "via1", "topmetal1", "topmetal2", "sg13g2_maximal"]


class CheckError(Exception):
    pass


def say(text):
    print(f"{PREFIX} {text}", flush=True)


def outline(layout, cell):
    index = layout.find_layer(*BOUNDARY)
    if index is not None:
        region = db.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            return region.bbox()
    return cell.bbox()


def find_instances(layout, top, patterns):
    """Global outline of every instance, at any depth, of a cell whose name matches a pattern"""
    found = []
    for pattern in patterns:
        cells = [c for c in layout.each_cell() if fnmatch.fnmatchcase(c.name, pattern)]
        if not cells:
            raise CheckError(f"no cell matches '{pattern}'")
        count = 0
        for cell in cells:
            box = outline(layout, cell)
            iterator = db.RecursiveInstanceIterator(layout, top)
            iterator.targets = [cell.cell_index()]
            iterator.all_targets_enabled = False
            while not iterator.at_end():
                if iterator.inst_cell().cell_index() == cell.cell_index():
                    found.append((cell.name, (iterator.trans() * iterator.inst_trans()) * box))
                    count += 1
                iterator.next()
        if count == 0:
            raise CheckError(f"no instance of a cell matching '{pattern}' under {top.name}")
        say(f"{count} instances of '{pattern}'")
    return found


def edge_bands(box, reach):
    """Four boxes that reach `reach` dbu either side of each edge of `box`"""
    left, bottom, right, top = box.left, box.bottom, box.right, box.top
    return [db.Box(left - reach, top - reach, right + reach, top + reach),
            db.Box(left - reach, bottom - reach, right + reach, bottom + reach),
            db.Box(left - reach, bottom - reach, left + reach, top + reach),
            db.Box(right - reach, bottom - reach, right + reach, top + reach)]


def die_bands(box, depth):
    left, bottom, right, top = box.left, box.bottom, box.right, box.top
    return [db.Box(left, top - depth, right, top), db.Box(left, bottom, right, bottom + depth),
            db.Box(left, bottom, left + depth, top), db.Box(right - depth, bottom, right, top)]


def write_windows(layout, top, boxes, path, name):
    """Cut each box out of the top cell and place the pieces, each where it was, in one new top cell"""
    pieces = layout.multi_clip(top.cell_index(), boxes)
    windows = layout.create_cell(name)
    for piece in pieces:
        windows.insert(db.CellInstArray(piece, db.Trans()))
    options = db.SaveLayoutOptions()
    options.clear_cells()
    options.add_cell(windows.cell_index())
    layout.write(path, options)
    return windows.name


def run_kit(runner, gds, top_name, run_dir, threads, timeout, tables):
    # Each of the runner's decks runs as one process of one thread
    command = [sys.executable, runner, f"--path={gds}", f"--topcell={top_name}", f"--run_dir={run_dir}",
               f"--mp={threads}", "--density_thr=1", "--no_density", "--run_mode=deep"]
    command += [f"--table={t}" for t in tables]
    log_path = run_dir + ".log"
    # KLayout has crashed (signal 11) while freeing its shape store after a deck's closing line; the
    # runner then drops that deck's report. Such a run is run once more, and fails if it crashes again.
    for attempt in (1, 2):
        if os.path.isdir(run_dir):
            shutil.rmtree(run_dir)
        started = time.time()
        with open(log_path, "w") as log:
            # The runner starts KLayout in processes of its own: on a time-out end the whole group
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
            try:
                returncode = process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                raise CheckError(f"kit runner ran past {timeout:.0f} s on {gds}")
        say(f"kit runner on {os.path.basename(gds)}: exit {returncode} in {time.time() - started:.0f} s")
        try:
            return check_runner_output(gds, top_name, run_dir, log_path, tables)
        except CheckError as error:
            if attempt == 2 or "generated an exception" not in str(error):
                raise
            say(f"{error}; running it once more")


def check_runner_output(gds, top_name, run_dir, log_path, tables):
    runner_logs = glob.glob(os.path.join(run_dir, "drc_run_*.log"))
    if len(runner_logs) != 1:
        raise CheckError(f"the kit runner left no log of its own in {run_dir} (its output: {log_path})")
    text = open(log_path, errors="replace").read() + open(runner_logs[0], errors="replace").read()
    for sign in ("generated an exception", "Traceback", "Error parsing", "did not generate any result"):
        if sign in text:
            raise CheckError(f"the kit runner's logs ({log_path}, {runner_logs[0]}) hold '{sign}'")
    # The runner exits 1 both on markers and on a failure, merges the decks' reports into one and
    # deletes theirs. Each deck that it ran leaves a log, which must end with the deck's closing line.
    prefix = os.path.splitext(os.path.basename(gds))[0] + "_" + top_name + "_"
    ran = {}
    for path in glob.glob(os.path.join(run_dir, prefix + "*.log")):
        name = os.path.basename(path)[len(prefix):-len(".log")]
        lines = open(path, errors="replace").read().splitlines()
        if not lines or not re.search(r"KLayout DRC run for .* completed in", lines[-1]):
            raise CheckError(f"deck {name} did not finish (log {path})")
        ran[name] = path
    missing = [t for t in (tables or REQUIRED_TABLES) if t not in ran]
    if missing:
        raise CheckError(f"the kit runner did not run {', '.join(missing)} (logs in {run_dir})")
    full = os.path.join(run_dir, prefix + "full.lyrdb")
    single = [os.path.join(run_dir, prefix + name + ".lyrdb") for name in ran]
    reports = [full] if len(ran) > 1 else single
    for path in reports:
        if not os.path.isfile(path):
            raise CheckError(f"the kit runner left no report {path}")
    say(f"{len(ran)} decks ran on {os.path.basename(gds)}")
    return {os.path.basename(path): path for path in reports}


def cell_placements(layout, top, cells):
    """Transformations to the top of each placement of each of `cells` (cell indices)"""
    placements = {index: [] for index in cells}
    if top.cell_index() in placements:
        placements[top.cell_index()].append(db.ICplxTrans())
    others = [index for index in cells if index != top.cell_index()]
    if others:
        iterator = db.RecursiveInstanceIterator(layout, top)
        iterator.targets = others
        iterator.all_targets_enabled = False
        while not iterator.at_end():
            index = iterator.inst_cell().cell_index()
            if index in placements:
                placements[index].append(db.ICplxTrans(iterator.trans() * iterator.inst_trans()))
            iterator.next()
    return placements


def markers(report_path, layout, top):
    """(rule, global box in dbu) of every marker in one report, once for each placement of its cell"""
    database = rdb.ReportDatabase()
    database.load(report_path)
    scale = db.CplxTrans(layout.dbu).inverted()
    items = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        cell_name = database.cell_by_id(item.cell_id()).name()
        cell = layout.cell(cell_name.split(":")[0]) if cell_name else top
        if cell is None:
            raise CheckError(f"marker of {rule} in cell '{cell_name}', which is not in the layout")
        boxes = []
        for value in item.each_value():
            if value.is_polygon():
                boxes.append(value.polygon().bbox())
            elif value.is_edge_pair():
                boxes.append(value.edge_pair().bbox())
            elif value.is_edge():
                boxes.append(value.edge().bbox())
            elif value.is_box():
                boxes.append(value.box())
        if not boxes:
            raise CheckError(f"marker of {rule} in {report_path} has no shape")
        items.append((rule, cell, boxes))
    placements = cell_placements(layout, top, {cell.cell_index() for rule, cell, boxes in items})
    found = []
    for rule, cell, boxes in items:
        if not placements[cell.cell_index()]:
            raise CheckError(f"marker of {rule} in cell '{cell.name}', which is not placed under {top.name}")
        for box in boxes:
            local = scale * box
            for trans in placements[cell.cell_index()]:
                found.append((rule, trans * local))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="the level's top cell")
    parser.add_argument("--macro", action="append", default=[], help="cell name pattern; repeat")
    parser.add_argument("--band", type=float, default=25.0, help="um cut out either side of each edge")
    parser.add_argument("--zone", type=float, default=5.0, help="um either side of each edge where markers count")
    parser.add_argument("--margin", type=float, default=3.0, help="um from a cut inside which markers are left out")
    parser.add_argument("--die-band", type=float, default=0.0, help="um along the die's edges, cut and counted")
    parser.add_argument("--whole-tables", default="", help="comma-separated tables run on the whole GDS")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=3600.0)
    args = parser.parse_args()
    if args.threads < 2:
        parser.error("--threads must be 2 or more: at 1 the kit runner runs its decks as one and names them otherwise")

    runner = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")
    counted = {}
    try:
        for path, what in ((args.gds, "GDS"), (runner, "kit runner")):
            if not os.path.isfile(path):
                raise CheckError(f"{what} {path} is missing")
        if shutil.which("klayout") is None:
            raise CheckError("klayout is not on PATH")
        if not args.macro and args.die_band <= 0 and not args.whole_tables:
            raise CheckError("nothing to check: give --macro, --die-band or --whole-tables")
        os.makedirs(args.out, exist_ok=True)
        layout = db.Layout()
        layout.read(args.gds)
        top = layout.cell(args.top)
        if top is None:
            raise CheckError(f"no cell {args.top} in {args.gds}")
        um = lambda value: int(round(value / layout.dbu))
        die = outline(layout, top)
        # Two groups of windows for each instance, its north and south bands and its west and east
        # bands, and two for the die's edges. The bands of a group don't overlap, so that each is cut
        # out whole. Each group is checked on its own, side by side, since the kit's extra rules run
        # on one core.
        groups, zones = [], []
        for name, box in find_instances(layout, top, args.macro):
            north, south, west, east = edge_bands(box, um(args.band))
            groups += [(f"{name} at {box.center()} north and south", [north, south]),
                       (f"{name} at {box.center()} west and east", [west, east])]
            zones += edge_bands(box, um(args.zone))
        if args.die_band > 0:
            north, south, west, east = die_bands(die, um(args.die_band))
            groups += [("die north and south", [north, south]), ("die west and east", [west, east])]
            zones += [north, south, west, east]
        for name, (first, second) in groups:
            if first.overlaps(second):
                raise CheckError(f"the bands of {name} overlap: the outline is under twice the band")
        zone_region = db.Region(zones)
        zone_region.merge()
        die_region = db.Region(die)
        jobs, area = [], 0.0
        for index, (name, windows) in enumerate(groups):
            boxes = [window & die for window in windows]
            region = db.Region(boxes)
            # Cuts inside the die are where clipped shapes end; the die's own edge is no cut
            cut_band = (region - region.sized(-um(args.margin))) & die_region.sized(-um(args.margin))
            area += region.area() * layout.dbu ** 2
            cut_path = os.path.join(args.out, f"windows_{index}.gds")
            cut_top = write_windows(layout, top, boxes, cut_path, f"WINDOWS_{index}")
            jobs.append((name, cut_path, cut_top, cut_band))
        say(f"{len(groups)} groups of windows, {area:.0f} um2 in all, die {die.area() * layout.dbu ** 2:.0f} um2")
        # The top's west and east bands took four times as long as its north and south bands
        # (40 against 10 minutes a quad), so they start first
        order = sorted(range(len(jobs)), key=lambda i: ("west and east" not in jobs[i][0], i))
        parallel = max(1, args.threads // 2)
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(parallel, len(jobs)))) as pool:
            futures = {i: pool.submit(run_kit, runner, jobs[i][1], jobs[i][2], os.path.splitext(jobs[i][1])[0], 2,
                                      args.timeout, []) for i in order}
            results = [futures[i].result() for i in range(len(jobs))]
        found, left_out = [], 0
        for (name, cut_path, cut_top, cut_band), reports in zip(jobs, results):
            cut_layout = db.Layout()
            cut_layout.read(cut_path)
            cut_cell = cut_layout.cell(cut_top)
            for report, path in sorted(reports.items()):
                for rule, box in markers(path, cut_layout, cut_cell):
                    shape = db.Region(box.enlarged(1, 1))
                    if not shape.interacting(zone_region).is_empty():
                        if shape.interacting(cut_band).is_empty():
                            found.append((rule, box))
                        else:
                            left_out += 1
        say(f"{left_out} markers at cuts left out")
        if args.whole_tables:
            tables = [t.strip() for t in args.whole_tables.split(",") if t.strip()]
            whole = run_kit(runner, os.path.abspath(args.gds), args.top, os.path.join(args.out, "whole"),
                            args.threads, args.timeout, tables)
            for name, path in sorted(whole.items()):
                found += markers(path, layout, top)
        # A marker that two groups' windows both hold counts once
        for rule, box in sorted(set((rule, (b.left, b.bottom, b.right, b.top)) for rule, b in found)):
            counted.setdefault(rule, []).append(db.Box(*box))
    except CheckError as error:
        say(f"error: {error}")
        say("FAIL")
        return 1
    for rule, boxes in sorted(counted.items()):
        first = ", ".join(f"({b.center().x * layout.dbu:.3f}, {b.center().y * layout.dbu:.3f})" for b in boxes[:3])
        say(f"rule {rule}: {len(boxes)} markers, at {first}")
    total = sum(len(b) for b in counted.values())
    say(f"{total} markers counted in {len(counted)} rules")
    say("PASS" if total == 0 else "FAIL")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
