#!/usr/bin/env python3
"""Flat timing of both levels in OpenSTA, one session for each mode and corner."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

MODES = ["func", "shift", "capture", "bist"]
CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
RESULT = re.compile(
    r"^flat_timing: result (\S+) (\S+) setup WNS (\S+) TNS (\S+) hold WNS (\S+) TNS (\S+) "
    r"unconstrained (\d+) (\d+) s: (PASS|FAIL.*)$")
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def run_session(args, mode, corner):
    out = os.path.join(args.out, f"{mode}_{corner}")
    os.makedirs(out, exist_ok=True)
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=out,
                       FLAT_TOP_NETLIST=args.top_netlist, FLAT_QUAD_NETLIST=args.quad_netlist,
                       FLAT_PATHS=str(args.paths))
    if args.no_spef:
        environment["FLAT_NO_SPEF"] = "1"
    else:
        environment["FLAT_TOP_SPEF"] = os.path.join(args.top_spef, f"{corner}.spef")
        environment["FLAT_QUAD_SPEF"] = os.path.join(args.quad_spef, f"{corner}.spef")
    command = [args.sta, "-no_init", "-no_splash", "-threads", "1", "-exit",
               os.path.join(REPOSITORY, "scripts", "flat_timing.tcl")]
    log = os.path.join(out, "sta.log")
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, cwd=REPOSITORY, env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return mode, corner, None, f"FAIL time-out after {args.timeout} s (log {log})", log
    seconds = time.time() - start
    lines = open(log).read().splitlines()
    results = [RESULT.match(line) for line in lines if line.startswith("flat_timing: result")]
    if len(results) != 1 or results[0] is None:
        stops = [line for line in lines if line.startswith("flat_timing: FAIL") or line.startswith("Error")]
        reason = stops[-1].replace("flat_timing: FAIL ", "") if stops else f"no result line, status {status}"
        return mode, corner, None, f"FAIL {reason} (log {log})", log
    match = results[0]
    verdict = match.group(9)
    if (verdict == "PASS") != (status == 0):
        verdict = f"FAIL verdict {verdict.split()[0]} with status {status}"
    figures = {"setup_wns": match.group(3), "setup_tns": match.group(4), "hold_wns": match.group(5),
               "hold_tns": match.group(6), "unconstrained": match.group(7), "seconds": f"{seconds:.0f}"}
    return mode, corner, figures, verdict, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--quad-netlist", required=True)
    parser.add_argument("--top-spef", help="folder of the top's CORNER.spef files")
    parser.add_argument("--quad-spef", help="folder of the quad's CORNER.spef files")
    parser.add_argument("--no-spef", action="store_true", help="time without parasitics, for development only")
    parser.add_argument("--out", required=True)
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--paths", type=int, default=20)
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()

    # Check the tool and the inputs
    failures = []
    if shutil.which(args.sta) is None:
        failures.append(f"{args.sta} is not on the path")
    if not args.no_spef and not (args.top_spef and args.quad_spef):
        failures.append("--top-spef and --quad-spef are needed unless --no-spef is given")
    if failures:
        for failure in failures:
            print(f"flat_timing: FAIL {failure}")
        print("flat_timing: 0 passed, 1 failed")
        return 1
    args.top_netlist = os.path.abspath(args.top_netlist)
    args.quad_netlist = os.path.abspath(args.quad_netlist)
    args.out = os.path.abspath(args.out)
    if not args.no_spef:
        args.top_spef = os.path.abspath(args.top_spef)
        args.quad_spef = os.path.abspath(args.quad_spef)
    else:
        print("flat_timing: no parasitics, for development only; sign-off runs never use --no-spef")

    # Run every mode and corner
    sessions = [(mode, corner) for corner in args.corners.split(",") for mode in args.modes.split(",")]
    print(f"flat_timing: {len(sessions)} sessions, {args.jobs} at a time, output in {args.out}", flush=True)
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_session, args, mode, corner) for mode, corner in sessions]
        for future in concurrent.futures.as_completed(futures):
            mode, corner, figures, verdict, log = future.result()
            results[(mode, corner)] = (figures, verdict)
            print(f"flat_timing: {mode} {corner}: {verdict.split(' (log')[0] if figures else verdict}", flush=True)

    # Summarize
    rows = ["mode     corner            setup WNS           TNS   hold WNS           TNS  unconstrained  seconds  result"]
    for mode, corner in sessions:
        figures, verdict = results[(mode, corner)]
        if figures:
            rows.append(f"{mode:8} {corner:16} {figures['setup_wns']:>10} {figures['setup_tns']:>13} "
                        f"{figures['hold_wns']:>10} {figures['hold_tns']:>13} {figures['unconstrained']:>14} "
                        f"{figures['seconds']:>8}  {verdict.split()[0]}")
        else:
            rows.append(f"{mode:8} {corner:16} {'-':>10} {'-':>13} {'-':>10} {'-':>13} {'-':>14} {'-':>8}  FAIL")
    summary = "\n".join(rows)
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(summary + "\n")
    print(summary)
    failed = sum(1 for figures, verdict in results.values() if verdict != "PASS")
    print(f"flat_timing: {len(results) - failed} passed, {failed} failed (paths in {args.out}/MODE_CORNER/)")
    return 1 if failed else 0


sys.exit(main())
