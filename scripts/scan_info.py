#!/usr/bin/env python3
# Scan chain lengths for the TAP's SCAN_INFO register
#
#   scripts/scan_info.py --quad-flops N --top-flops M [--source TEXT] > rtl/xbar_scan_info_pkg.sv
#   scripts/scan_info.py --lengths L0,L1,...,L19 [--source TEXT] > rtl/xbar_scan_info_pkg.sv
#   scripts/scan_info.py --quad-report QUAD_SCAN_RPT --top-report TOP_SCAN_RPT > rtl/xbar_scan_info_pkg.sv

import argparse
import sys

CHAINS = 20
QUAD_CHAINS = 4
TOP_CHAINS = 4
LENGTH_BITS = 12


def balanced(flops, chains):
    base, extra = divmod(flops, chains)
    return [base + (1 if chain < extra else 0) for chain in range(chains)]


# Chain lengths of a stitch report, by chain number
def report_lengths(path):
    lengths = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) >= 4 and fields[0].isdigit() and fields[1].startswith("scan_in[") and fields[3].isdigit():
                lengths[int(fields[0])] = int(fields[3])
    if not lengths:
        sys.exit(f"scan_info: no chains in {path}")
    return [lengths[chain] for chain in sorted(lengths)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--quad-flops", type=int)
    parser.add_argument("--top-flops", type=int)
    parser.add_argument("--lengths")
    parser.add_argument("--quad-report")
    parser.add_argument("--top-report")
    parser.add_argument("--source", default="the stitched netlists")
    args = parser.parse_args()

    # Collect one length per chain
    if args.lengths:
        lengths = [int(text) for text in args.lengths.split(",")]
    elif args.quad_report and args.top_report:
        quad = report_lengths(args.quad_report)
        top = report_lengths(args.top_report)
        if len(quad) != QUAD_CHAINS or len(top) != TOP_CHAINS:
            sys.exit(f"scan_info: need {QUAD_CHAINS} quad and {TOP_CHAINS} top chains, got {len(quad)} and {len(top)}")
        lengths = quad * 4 + top
    elif args.quad_flops and args.top_flops:
        lengths = balanced(args.quad_flops, QUAD_CHAINS) * 4 + balanced(args.top_flops, TOP_CHAINS)
    else:
        parser.error("give --lengths, or --quad-flops and --top-flops")
    if len(lengths) != CHAINS or min(lengths) < 1 or max(lengths) >= 1 << LENGTH_BITS:
        sys.exit(f"scan_info: need {CHAINS} lengths from 1 to {(1 << LENGTH_BITS) - 1}, got {lengths}")

    # Write the package, chain 19 first
    rows = []
    for group in range(CHAINS // 4 - 1, -1, -1):
        four = lengths[4 * group:4 * group + 4][::-1]
        rows.append("    " + ", ".join(f"12'd{length}" for length in four))
    print("// Scan chain lengths, written by scripts/scan_info.py")
    print()
    print("package xbar_scan_info_pkg;")
    print()
    print(f"  localparam int SCAN_CHAINS = {CHAINS};")
    print(f"  localparam int LENGTH_BITS = {LENGTH_BITS};")
    print()
    print(f"  // Chain c in bits [12c+11:12c], chains 0 to 15 in the quads and 16 to 19 in the top, from {args.source}")
    print("  localparam logic [SCAN_CHAINS*LENGTH_BITS-1:0] CHAIN_LENGTHS = {")
    print(",\n".join(rows))
    print("  };")
    print()
    print("endpackage")


main()
