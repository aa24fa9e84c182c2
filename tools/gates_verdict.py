#!/usr/bin/env python3
# ============================================================================
# gates_verdict.py
# Verdict of a timed bench run on the final netlist
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--test", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--tchk", required=True)
    parser.add_argument("--macros", type=int, required=True)
    parser.add_argument("--accesses", type=int, required=True)
    parser.add_argument("--sync", required=True)
    parser.add_argument("--exit", type=int, required=True)
    parser.add_argument("--seconds", required=True)
    options = parser.parse_args()

    faults = []
    figures = []
    try:
        lines = open(options.log).read().splitlines()
    except OSError as error:
        print(f"gates: {options.test} FAIL, no log: {error}")
        return 1

    # bench verdict, judged as sign-off judges it
    verdicts = [line for line in lines if line and not line.startswith(("- ", "FIGURE ", "[sdf]", "[tchk]",
                                                                         "poppy: warning"))]
    last = verdicts[-1] if verdicts else ""
    if options.exit != 0:
        faults.append(f"simulator exit {options.exit}")
    if last != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        faults.append(f"bench ended with '{last}'")
    for line in lines:
        if line.startswith("ERROR"):
            faults.append(line)
            break

    # SDF annotation
    sdf = [line for line in lines if line.startswith("[sdf]")]
    if len(sdf) != 1:
        faults.append(f"{len(sdf)} SDF summaries in the log, expected 1")
    else:
        counts = re.search(r"cells (\d+)/(\d+) matched \((\d+) not found.*IOPATH (\d+) \((\d+) applied\)"
                           r".*INTERCONNECT/PORT (\d+) \((\d+) applied.*TIMINGCHECK (\d+) \((\d+) applied\)"
                           r".*parse errors (\d+)", sdf[0])
        if not counts:
            faults.append("SDF summary not understood")
        else:
            matched, cells, missing, paths, paths_applied, wires, wires_applied, checks, checks_applied, \
                parse_errors = (int(value) for value in counts.groups())
            if matched != cells or missing or parse_errors:
                faults.append(f"SDF cells {matched} of {cells} matched, {parse_errors} parse errors")
            if paths_applied != paths:
                faults.append(f"SDF IOPATH {paths_applied} of {paths} applied")
            figures.append(f"SDF IOPATH {paths_applied}/{paths}, INTERCONNECT {wires_applied}/{wires}, "
                           f"checks {checks_applied}/{checks}")

    # timing checks
    synchronizer = re.compile(options.sync)
    try:
        rows = open(options.tchk).read().splitlines()
    except OSError as error:
        rows = []
        faults.append(f"no timing check report: {error}")
    if rows and not rows[0].startswith("t\tinstance\tcell\tcheck"):
        faults.append("timing check report not understood")
        rows = []
    # Until rst_n first rises every flip-flop is held in reset, so the data
    # checks of the power-up edges mean nothing.
    release = [int(line.split()[-1]) for line in lines if line.startswith("FIGURE reset_release_ps ")]
    if len(release) != 1:
        faults.append(f"{len(release)} reset release times in the log, expected 1")
        release = [0]
    in_reset = 0
    expected = 0
    unexpected = []
    for row in rows[1:]:
        fields = row.split("\t")
        if len(fields) < 8 or not fields[0].isdigit():
            faults.append(f"timing check row not understood: {row}")
            continue
        if int(fields[0]) < release[0]:
            in_reset += 1
        elif synchronizer.search(fields[1]):
            expected += 1
        else:
            unexpected.append(fields)
    if unexpected:
        first = unexpected[0]
        faults.append(f"{len(unexpected)} timing check violations, first {first[3]} on {first[1]} "
                      f"at {first[0]} ps, short by {first[7]} ps")
    figures.append(f"timing checks: {in_reset} violations in reset, {expected} on synchronizer first stages, "
                   f"{len(unexpected)} others")

    # BIST ports of every macro
    ports = [re.search(r"writes (\d+) reads (\d+) functional_enables (\d+)", line)
             for line in lines if line.startswith("FIGURE bist_port ")]
    if len(ports) != options.macros or not all(ports):
        faults.append(f"{len(ports)} BIST port counts, expected {options.macros}")
    else:
        short = [match.group(0) for match in ports
                 if int(match.group(1)) != options.accesses or int(match.group(2)) != options.accesses
                 or int(match.group(3)) != 0]
        if short:
            faults.append(f"{len(short)} macros off {options.accesses} BIST writes and reads, first: {short[0]}")
        else:
            figures.append(f"{options.macros} macros with {options.accesses} BIST writes and reads each")

    for line in lines:
        if line.startswith("FIGURE ") and not line.startswith(("FIGURE bist_port ", "FIGURE reset_release_ps ")):
            figures.insert(0, line[len("FIGURE "):])

    verdict = "FAIL" if faults else "PASS"
    print(f"gates: {verdict} {options.test}, {options.seconds} s; " + "; ".join(figures))
    for fault in faults:
        print(f"gates:   {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
