# Clock tree latencies of a level

import argparse
import json
import math
import os
import shutil
import signal
import subprocess
import sys
import tempfile
import time

import openroad

SRAM_LEAD_MIN = 0.2  # ns, a smaller lead leaves the SRAM inputs' hold time to hold repair
SRAM_LEAD_MAX = 0.8  # ns, a larger lead comes off the setup of every path into an SRAM
QUAD_OFFSET_MAX = 0.25  # ns, an offset between quad and top registers comes off the spine paths' budgets
JUDGED_CORNER = "typ"  # the plan gives its branch leads at the typical corner
SESSION_TIMEOUT = 1800  # s, a quad session with extraction took 38 s

CORNERS = {"slow": ("slow_1p08V_125C", "slow_1p08V_125C"), "typ": ("typ_1p20V_25C", "typ_1p20V_25C")}
SRAM_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SRAM_CLOCK_PINS = ("A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK")
QUADS = ("u_quad0", "u_quad1", "u_quad2", "u_quad3")
BRANCH_PINS = {"xbar_quad": 4 * len(SRAM_CLOCK_PINS), "lagan_xbar": len(QUADS)}
REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULT_TAG = "clock_report.result "

results = []


def say(text):
    print(f"clock_report: {text}", flush=True)


def judge(name, ok, detail):
    results.append(ok)
    say(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


class SessionError(Exception):
    pass


def input_files(args, corner):
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2")
    sram_dir = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    cell_corner, sram_corner = CORNERS[corner]
    lefs = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef", f"{sram_dir}/lef/{SRAM_MASTER}.lef"]
    libs = [f"{platform}/lib/sg13g2_stdcell_{cell_corner}.lib", f"{sram_dir}/lib/{SRAM_MASTER}_{sram_corner}.lib"]
    others = [args.odb, f"{REPO}/constraints/{args.level}.sdc"]
    if args.level == "lagan_xbar":
        lefs.append(f"{args.quad_views}/xbar_quad.lef")
        libs.append(f"{args.quad_views}/xbar_quad_{corner}.lib")
        others.append(f"{args.quad_views}/xbar_quad_insertion_{corner}.txt")
    if args.spef:
        others.append(args.spef)
    elif args.estimate:
        others.append(f"{platform}/setRC.tcl")
    else:
        others.append(f"{platform}/rcx_patterns.rules")
    return platform, lefs, libs, others


def arrivals(text):
    # Rows of pin, cell, early and late rise arrival
    found = []
    for line in text.splitlines():
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise SessionError(f"unparsed arrival row '{line[:120]}'")
        name, cell, early, late = fields
        try:
            time_ns = (float(early) + float(late)) / 2
        except ValueError:
            time_ns = math.nan
        found.append({"pin": name, "cell": cell, "ns": time_ns if math.isfinite(time_ns) else None})
    return found


def session(args, corner):
    tech = openroad.Tech()
    design = openroad.Design(tech)

    def tcl(command):
        status = design.evalTclString("catch {" + command + "} ::clock_report_result")
        result = design.evalTclString("set ::clock_report_result")
        if status != "0":
            raise SessionError(f"{command.split()[0]}: {result.strip()}")
        return result

    platform, lefs, libs, others = input_files(args, corner)
    missing = [path for path in lefs + libs + others if not os.path.isfile(path)]
    if missing:
        raise SessionError(f"missing file {missing[0]}")

    # Read one corner's views and the database
    start = time.time()
    for path in lefs:
        tcl(f"read_lef {{{path}}}")
    for path in libs:
        tcl(f"read_liberty {{{path}}}")
    tcl(f"read_db {{{args.odb}}}")
    block = design.getBlock()
    if block is None:
        raise SessionError(f"{args.odb} holds no block")
    say(f"{corner}: read {len(lefs)} LEF, {len(libs)} Liberty files and {os.path.basename(args.odb)} in {time.time() - start:.0f} s")

    # Read the functional constraints with the tree's latencies
    tcl("set ::clock_tree_built 1")
    tcl("set ::env(SIGNOFF_MODE) func")
    tcl(f"read_sdc {{{REPO}/constraints/{args.level}.sdc}}")
    tcl("set_propagated_clock [all_clocks]")
    if tcl("get_property [get_clocks clk] is_propagated") != "1":
        raise SessionError("clk is not propagated")

    # Get parasitics
    # The timer ignores extract_parasitics' results in the same session, so they go through a SPEF.
    if args.spef:
        tcl(f"read_spef {{{args.spef}}}")
    elif args.estimate:
        tcl(f"source {{{platform}/setRC.tcl}}")
        tcl("estimate_parasitics -placement")
    else:
        spef = os.path.join(args.work, f"extract_{corner}_{os.getpid()}.spef")
        tcl("define_process_corner -ext_model_index 0 X")
        tcl(f"extract_parasitics -ext_model_file {{{platform}/rcx_patterns.rules}}")
        tcl(f"write_spef {{{spef}}}")
        tcl(f"read_spef {{{spef}}}")
        os.remove(spef)
    loaded, idle, partial = annotation(tcl, block)
    say(f"{corner}: parasitics after {time.time() - start:.0f} s, {loaded} loaded drivers without them, "
        f"{partial} with some loads left out, {idle} that load nothing")

    # Measure the register clock pins
    tcl(r"""proc ::clock_report_pins {pins} {
      set rows {}
      foreach pin $pins {
        lappend rows [join [list [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] \
          [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
      }
      return [join $rows \n]
    }""")
    blocks = {master.getName() for lib in design.getDb().getLibs() for master in lib.getMasters() if master.isBlock()}
    registers = [row for row in arrivals(tcl("clock_report_pins [all_registers -clock clk -clock_pins]"))
                 if row["cell"] not in blocks]

    # Measure the SRAM or quad clock pins
    if args.level == "xbar_quad":
        srams = [inst.getName().replace("\\", "") for inst in block.getInsts() if inst.getMaster().getName() == SRAM_MASTER]
        pins = arrivals(tcl(f"clock_report_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "
                            f"{{ref_name == {SRAM_MASTER}}}] -filter {{lib_pin_name =~ *CLK}}]"))
        branch = {row["pin"]: row["ns"] for row in pins if row["pin"].rsplit("/", 1)[-1] in SRAM_CLOCK_PINS}
        expected = [f"{sram}/{pin}" for sram in sorted(srams) for pin in SRAM_CLOCK_PINS]
    else:
        pins = arrivals(tcl("clock_report_pins [get_pins -quiet {" + " ".join(f"{quad}/clk" for quad in QUADS) + "}]"))
        branch = {row["pin"]: row["ns"] for row in pins}
        expected = [f"{quad}/clk" for quad in QUADS]
    say(f"{corner}: measured {len(registers)} register and {len(branch)} branch clock pins after {time.time() - start:.0f} s")

    return {
        "corner": corner,
        "loaded_unannotated": loaded,
        "partial_unannotated": partial,
        "registers": {row["pin"]: row["ns"] for row in registers},
        "branch": {pin: branch.get(pin) for pin in expected},
        "extra_branch": sorted(set(branch) - set(expected)),
    }


def annotation(tcl, block):
    # Count drivers without parasitics, leaving out those that load nothing (the tree's dummy loads)
    text = tcl("sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end")
    if "unannotated drivers" not in text:
        raise SessionError(f"report_parasitic_annotation gave no count: {text.strip()[:200]}")
    loaded = idle = partial = 0
    section = "full"
    for line in text.splitlines():
        if line.startswith("Found") and "partially" in line:
            section = "partial"
            continue
        if not line.startswith(" ") or not line.strip():
            continue
        if section == "partial":
            partial += 1
            continue
        # The timer prints names without escapes, which the database keeps before brackets
        name = line.strip().replace("\\", "")
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        if "/" in name:
            inst_name, term_name = name.rsplit("/", 1)
            inst = block.findInst(inst_name) or block.findInst(escaped.rsplit("/", 1)[0])
            iterm = inst.findITerm(term_name) if inst else None
            if iterm is None:
                raise SessionError(f"unannotated driver {name} is not in the database")
            net = iterm.getNet()
        else:
            bterm = block.findBTerm(name) or block.findBTerm(escaped)
            if bterm is None:
                raise SessionError(f"unannotated driver {name} is not in the database")
            net = bterm.getNet()
        if net is not None and len(net.getITerms()) + len(net.getBTerms()) > 1:
            loaded += 1
        else:
            idle += 1
    return loaded, idle, partial


def run_session(args, corner, work, timeout):
    # Run one corner in an OpenROAD session of its own and pass its progress on
    program = shutil.which(os.environ.get("OPENROAD", "openroad"))
    if program is None:
        return None, "openroad is not on the path"
    command = [program, "-python", "-exit", "-threads", "1", os.path.abspath(__file__), "--",
               "--level", args.level, "--odb", args.odb, "--session", corner, "--work", work]
    if args.spef:
        command += ["--spef", args.spef]
    if args.estimate:
        command.append("--estimate")
    if args.quad_views:
        command += ["--quad-views", args.quad_views]
    log_path = os.path.join(work, f"{args.level}_{corner}.log")
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=REPO, start_new_session=True)
    result = None
    pending = ""
    with open(log_path) as log:
        while True:
            finished = process.poll() is not None
            pending += log.read()
            *lines, pending = pending.split("\n")
            for line in lines:
                if line.startswith(RESULT_TAG):
                    result = json.loads(line[len(RESULT_TAG):])
                elif line.startswith("clock_report: "):
                    print(line, flush=True)
            if finished:
                break
            if time.time() - start > timeout:
                os.killpg(process.pid, signal.SIGTERM)
                process.wait()
                return None, f"time-out after {timeout} s"
            time.sleep(1)
    if process.returncode != 0 or result is None:
        with open(log_path) as log:
            tail = [line.rstrip() for line in log if line.strip()][-3:]
        return None, f"session exited with {process.returncode}, last lines: {' | '.join(tail)}"
    return result, None


def figures(values):
    count = len(values)
    mean = sum(values) / count
    return count, mean, min(values), max(values)


def report_quad(measured, label):
    # SRAM clock pins against the register mean
    for corner, result in measured.items():
        mean = result["register_mean"]
        by_sram = {}
        for pin, arrival in result["branch"].items():
            by_sram.setdefault(pin.rsplit("/", 1)[0], []).append((pin.rsplit("/", 1)[1], arrival))
        for sram, pins in by_sram.items():
            leads = [mean - arrival for _, arrival in pins]
            detail = (", ".join(f"{name} {arrival:.3f}" for name, arrival in pins)
                      + f" ns, {min(leads):.3f} to {max(leads):.3f} ns ahead of the register mean")
            if corner == JUDGED_CORNER:
                ok = SRAM_LEAD_MIN <= min(leads) and max(leads) <= SRAM_LEAD_MAX
                judge(f"sram_lead/{sram}", ok, f"{corner}: {detail} (target {SRAM_LEAD_MIN} to {SRAM_LEAD_MAX}){label}")
            else:
                say(f"{corner}: {sram}: {detail}{label}")


def report_top(measured, label, insertions):
    # Quad registers against the top's
    for corner, result in measured.items():
        mean = result["register_mean"]
        for pin, arrival in result["branch"].items():
            offset = arrival + insertions[corner] - mean
            detail = (f"pin {arrival:.3f} + quad insertion {insertions[corner]:.3f} - top register mean {mean:.3f} "
                      f"= {offset:+.3f} ns")
            quad = pin.split("/")[0]
            if corner == JUDGED_CORNER:
                judge(f"quad_offset/{quad}", abs(offset) <= QUAD_OFFSET_MAX,
                      f"{corner}: {detail} (at most {QUAD_OFFSET_MAX} either way){label}")
            else:
                say(f"{corner}: {quad}: {detail}{label}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["xbar_quad", "lagan_xbar"])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--estimate", action="store_true")
    parser.add_argument("--quad-views")
    parser.add_argument("--out")
    parser.add_argument("--timeout", type=int, default=SESSION_TIMEOUT)
    parser.add_argument("--session", choices=sorted(CORNERS), help=argparse.SUPPRESS)
    parser.add_argument("--work", help=argparse.SUPPRESS)
    args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])
    if args.spef and args.estimate:
        parser.error("--spef and --estimate exclude each other")
    if args.level == "lagan_xbar" and not args.quad_views:
        parser.error("lagan_xbar needs --quad-views")

    # Measure one corner inside a session
    if args.session:
        try:
            result = session(args, args.session)
        except SessionError as error:
            say(f"FAIL {args.session}: {error}")
            sys.exit(1)
        print(RESULT_TAG + json.dumps(result), flush=True)
        sys.exit(0)

    args.odb = os.path.abspath(args.odb)
    args.spef = os.path.abspath(args.spef) if args.spef else None
    args.quad_views = os.path.abspath(args.quad_views) if args.quad_views else None
    if args.spef:
        source = f"SPEF {args.spef}"
    elif args.estimate:
        source = "estimate, placement parasitics"
    else:
        source = "extracted in each session with the platform's rcx_patterns.rules"
    label = " (estimate)" if args.estimate else ""
    say(f"{args.level} in {args.odb}, parasitics: {source}")

    # Check the inputs before the sessions
    work = os.path.abspath(args.out) if args.out else tempfile.mkdtemp(prefix="clock_report_")
    os.makedirs(work, exist_ok=True)
    insertions = {}
    for corner in CORNERS:
        others = input_files(args, corner)[1:]
        missing = [path for group in others for path in group if not os.path.isfile(path)]
        if missing:
            judge(f"inputs/{corner}", False, f"missing file {missing[0]}")
            continue
        if args.quad_views:
            path = f"{args.quad_views}/xbar_quad_insertion_{corner}.txt"
            try:
                with open(path) as text:
                    insertions[corner] = float(text.read().strip())
            except (OSError, ValueError):
                judge(f"insertion/{corner}", False, f"{path} holds no number")
                continue
            if not 0.0 < insertions[corner] < 8.0:
                judge(f"insertion/{corner}", False, f"{path} gives {insertions[corner]} ns, outside one clk period")
                continue
            say(f"{corner}: quad insertion {insertions[corner]:.4f} ns from {path}")

    # Measure each corner
    # Run each corner in a session of its own, because a session with several corners mixes their clock latencies.
    measured = {}
    if not results:
        for corner in CORNERS:
            say(f"{corner}: session started")
            result, error = run_session(args, corner, work, args.timeout)
            if result is None:
                judge(f"session/{corner}", False, error)
                continue
            annotated = result["loaded_unannotated"] == 0 and result["partial_unannotated"] == 0
            judge(f"parasitics/{corner}", annotated, f"{result['loaded_unannotated']} loaded drivers without parasitics, "
                  f"{result['partial_unannotated']} with some loads left out")
            unmeasured = [pin for pin, arrival in {**result["registers"], **result["branch"]}.items() if arrival is None]
            branch_pins = len(result["branch"])
            ok = bool(result["registers"]) and branch_pins == BRANCH_PINS[args.level] and not unmeasured \
                and not result["extra_branch"]
            judge(f"arrivals/{corner}", ok,
                  f"{len(result['registers'])} registers and {branch_pins} branch pins (target {BRANCH_PINS[args.level]}), "
                  f"{len(unmeasured)} without a clk arrival" + (f", e.g. {unmeasured[:2]}" if unmeasured else "")
                  + (f", unexpected {result['extra_branch'][:2]}" if result["extra_branch"] else ""))
            if not ok or not annotated:
                continue
            count, mean, early, late = figures(list(result["registers"].values()))
            result["register_mean"] = mean
            measured[corner] = result
            say(f"{corner}: {count} registers, clk arrival mean {mean:.3f}, min {early:.3f}, max {late:.3f}, "
                f"skew {late - early:.3f} ns{label}")
            if args.level == "xbar_quad" and corner in insertions:
                say(f"{corner}: the views give an insertion of {insertions[corner]:.3f} ns, "
                    f"{insertions[corner] - mean:+.3f} ns from this mean{label}")

    # Judge the branches
    if JUDGED_CORNER not in measured:
        judge(f"branch/{JUDGED_CORNER}", False, f"the {JUDGED_CORNER} corner has no complete measurement")
    elif args.level == "xbar_quad":
        report_quad(measured, label)
    else:
        report_top(measured, label, insertions)
    if not args.out:
        shutil.rmtree(work, ignore_errors=True)

    failed = results.count(False)
    say(f"{'PASS' if not failed else 'FAIL'}, {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
