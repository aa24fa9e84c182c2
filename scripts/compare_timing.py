#!/usr/bin/env python3
# ============================================================================
# compare_timing.py
# Endpoint slacks of the layout flow against sign-off's
# ============================================================================

import argparse
import os
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C", "typ": "typ_1p20V_25C"}
MODES = ("func", "shift", "mbist")
END_LINE = re.compile(r"^(\S+)\s+(?:\(\S+\)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)\s*$")


def flow_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            match = END_LINE.match(line.strip())
            if match:
                endpoint, slack = match.group(1), float(match.group(4))
                slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        sys.exit("compare: no endpoint lines in %s" % path)
    return slacks


# Sign-off's table: slack, side, check, ..., value, endpoint, startpoint
def signoff_slacks(path, side):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side or fields[2] in ("recovery", "removal"):
                continue
            endpoint, slack = fields[5], float(fields[4])
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        sys.exit("compare: no %s slack lines in %s" % (side, path))
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Compare the worst endpoint slacks of the flow and sign-off.")
    parser.add_argument("flow", help="prefix of the flow's tables, as build/pnr/final_report")
    parser.add_argument("signoff", help="sign-off run folder, as build/signoff/pcmrx")
    parser.add_argument("--count", type=int, default=100, help="worst endpoints of sign-off compared")
    parser.add_argument("--tolerance", type=float, default=0.020, help="largest difference allowed, ns")
    arguments = parser.parse_args()

    worst = 0.0
    print("%-12s %-5s %9s %9s %9s %9s %7s" % ("scene", "side", "signoff", "flow", "max diff", "mean diff", "missing"))
    for mode in MODES:
        for corner, folder in CORNERS.items():
            table = os.path.join(arguments.signoff, "timing", mode, folder, "sta.tsv")
            for side in ("max", "min"):
                reference = signoff_slacks(table, side)
                flow = flow_slacks("%s.%s_%s.%s.end" % (arguments.flow, mode, corner, side))
                ends = sorted(reference, key=reference.get)[:arguments.count]
                differences = [flow[end] - reference[end] for end in ends if end in flow]
                missing = sum(1 for end in ends if end not in flow)
                largest = max((abs(value) for value in differences), default=float("inf"))
                mean = sum(differences) / len(differences) if differences else float("nan")
                worst = max(worst, largest if not missing else float("inf"))
                print("%-12s %-5s %9.3f %9.3f %9.3f %9.3f %7d" % (
                    "%s_%s" % (mode, corner), side, reference[ends[0]],
                    min(flow.values()), largest, mean, missing))
    print("compare: largest difference %.3f ns, tolerance %.3f ns" % (worst, arguments.tolerance))
    return 0 if worst <= arguments.tolerance else 1


if __name__ == "__main__":
    sys.exit(main())
