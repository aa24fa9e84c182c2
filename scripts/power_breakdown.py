#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Sign-off power by design unit, with register activity
# ============================================================================

import argparse
import glob
import json
import os
import re
import sys
from collections import Counter, defaultdict

CLOCK_HZ     = 120e6
TOLERANCE_MW = 0.01
LIBERTY      = ("sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
                "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
                "sg13g2_sram/lib/*_typ_1p20V_25C.lib")
INSTANCE     = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
CONNECTION   = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^)]*?)\s*\)")
EMPTY        = {"pins": {}, "clocks": set(), "flags": set()}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
PHYSICAL = r"(?i)fill|decap|corner|antenna|tapcell|bondpad"
MASTERS = [
    (r"RM_IHPSG13_",                         "SRAM macros"),
    (r"sg13g2_IOPad",                        "pads"),
    (PHYSICAL,                               "physical cells"),
]
NAMES = [
    (r"u_core\.u_est\.g_lane\[(\d+)\]\.",    "estimator lane %s"),
    (r"u_core\.u_est\.",                     "estimator control"),
    (r"u_core\.u_bmu\.",                     "branch metric unit"),
    (r"u_core\.u_acs\.",                     "add compare select"),
    (r"u_core\.u_tb\.",                      "traceback"),
    (r"u_core\.u_pack\.",                    "byte packer"),
    (r"u_core\.u_h1_write_stage\.",          "H1 write stage"),
    (r"u_core\.u_egress\.",                  "egress reader"),
    (r"u_core\.u_sched\.",                   "scheduler"),
    (r"u_core\.u_regs\.",                    "register bank"),
    (r"u_core\.u_ring\.",                    "ring interface"),
    (r"u_core\.u_mbist\.",                   "MBIST controller"),
    (r"u_core\.((u_tdm|u_ingress_fifo|u_egress_fifo|u_overflow_sync|u_underrun_sync)\.|g_idle_byte\[|"
     r"(overflow|underrun)_toggle_|(ingress|egress)_started)", "TDM and FIFOs"),
    (r"u_core\.u_\w+_reset(_sync)?\.",       "resets"),
    (r"u_core\.u_mem_[a-z]\d+\.",            "memory wrappers"),
    (r"u_spare_",                            "spare cells"),
]
LAST          = ["clock tree", "SRAM macros", "pads", "physical cells", "repair and port buffers", "other"]
ROWS          = [label.replace(" %s", "") for _pattern, label in NAMES] + LAST
LAYOUT_BUFFER = r"(rebuffer|split|hold|sync_hold|input|output|wire|fanout|load_slew|max_cap|max_length)\d+$"
GROUPS        = ("clock", "sequential", "combinational", "macro", "pad")


def fail(message):
    sys.exit("power_breakdown: " + message)


def named_unit(name):
    for pattern, label in NAMES:
        match = re.match(pattern, name)
        if match:
            return label % match.group(1) if "%s" in label else label
    return None


# ----------------------------------------------------------------------------
# Liberty and netlist
# ----------------------------------------------------------------------------
def read_liberty(paths):
    """Return {cell: {pins: {pin: direction}, clocks: {pin}, flags: {kind}}}."""
    cells = {}
    for path in paths:
        cell = pin = None
        with open(path) as lib:
            for line in lib:
                group = re.match(r'\s*(cell|pin|bus)\s*\(\s*"?([^")\[\s]+)', line)
                value = re.match(r'\s*(direction|clock|pad_cell|clock_gating_integrated_cell)\s*:\s*"?(\w+)', line)
                if group and group.group(1) == "cell":
                    cell = cells.setdefault(group.group(2), {"pins": {}, "clocks": set(), "flags": set()})
                if group:
                    pin = group.group(2)
                elif cell is None:
                    continue
                elif value and value.group(1) == "direction":
                    cell["pins"].setdefault(pin, value.group(2))
                elif value and value.group(1) == "clock" and value.group(2) == "true":
                    cell["clocks"].add(pin)
                elif value and value.group(2) != "false":
                    cell["flags"].add("pad" if value.group(1) == "pad_cell" else "gate")
                elif re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line):
                    cell["flags"].add("register")
                elif re.match(r"\s*memory\s*\(", line):
                    cell["flags"].add("macro")
    return cells


def read_netlist(path, cells):
    """Return {instance: (master, [(pin, net, direction)])}."""
    with open(path) as netlist:
        text = netlist.read()
    if re.search(r"^\s*assign\b", text, re.M):
        fail("%s has assign statements, which this script does not follow" % path)
    instances = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        pins = []
        for pin, nets in CONNECTION.findall(body):
            if master not in cells and not re.search(PHYSICAL, master):
                fail("no Liberty for %s of %s, so its pin %s has no direction" % (master, name, pin))
            for net in nets.strip("{}").split(","):
                net = net.strip().lstrip("\\")
                if net and "'" not in net:
                    pins.append((pin, net, cells.get(master, EMPTY)["pins"].get(pin, "input")))
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        fail("no instances read from %s" % path)
    return instances


# ----------------------------------------------------------------------------
# Sign-off tables
# ----------------------------------------------------------------------------
def read_power(path):
    rows = {}
    with open(path) as table:
        if table.readline().split() != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail("%s: unexpected header" % path)
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                rows[fields[0]] = (fields[1], [1e3 * float(field) for field in fields[2:]])
            except ValueError:
                fail("%s line %d cannot be read: %r" % (path, number, line.rstrip("\n")))
    return rows


# The file ends with the loop that applies the rates, which is skipped.
def read_activity(path):
    rates = {}
    depth = 0
    with open(path) as activity:
        for number, line in enumerate(activity, 1):
            text = line.strip()
            if depth or text.startswith("foreach "):
                depth += text.count("{") - text.count("}")
                continue
            match = re.match(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$', text)
            try:
                rates[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
                float(match.group(3))
            except (AttributeError, ValueError):
                fail("%s line %d cannot be read: %r" % (path, number, text))
    return rates


def read_clock_ports(path):
    with open(path) as sdc:
        text = sdc.read()
    if "create_generated_clock" in text:
        fail("%s has generated clocks, which this script does not follow" % path)
    ports = set(" ".join(re.findall(r"^\s*create_clock\b.*\[get_ports\s+\{?([^}\]]+)\}?\]", text, re.M)).split())
    if not ports:
        fail("no clocks defined in %s" % path)
    return ports


# ----------------------------------------------------------------------------
# Attribution
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Break the sign-off power down by design unit.")
    parser.add_argument("power_dir", help="sign-off power check folder, holding power/ and activity/")
    parser.add_argument("netlist", help="flat final Verilog netlist")
    parser.add_argument("--rst", help="also write the table as reStructuredText to this file")
    arguments = parser.parse_args()
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    cells = read_liberty(path for pattern in LIBERTY for path in
                         sorted(glob.glob(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref", pattern))))
    instances = read_netlist(arguments.netlist, cells)
    power = read_power(os.path.join(arguments.power_dir, "power", "instances.tsv"))
    rates = read_activity(os.path.join(arguments.power_dir, "activity", "activity.tcl"))
    clock_nets = read_clock_ports(os.path.join(arguments.power_dir, "power", "mode.sdc"))

    # Fill, decap and supply pads are only in the layout
    for name, (master, _figures) in power.items():
        if name in instances:
            continue
        if not re.search(PHYSICAL, master) and cells.get(master, {"pins": True})["pins"]:
            fail("%s (%s) of the power table is not in %s" % (name, master, arguments.netlist))
        instances[name] = (master, [])
    for name in instances:
        if name not in power:
            fail("%s of the netlist is not in the power table" % name)
    kind = {name: cells.get(master, EMPTY) for name, (master, _pins) in instances.items()}

    # Connectivity
    loads = defaultdict(list)
    outputs = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net, direction in pins:
            if direction == "output":
                outputs[name].append(net)
            else:
                loads[net].append((name, pin))
    fanout = {name: {load for net in outputs[name] for load, _pin in loads[net]} for name in instances}
    fanin = defaultdict(set)
    for name, ends in fanout.items():
        for load in ends:
            fanin[load].add(name)

    # Clock network as the power check sees it
    queue = list(clock_nets)
    while queue:
        for name, pin in loads[queue.pop()]:
            if kind[name]["flags"] & {"register", "macro"} or ("gate" in kind[name]["flags"]
                                                               and pin not in kind[name]["clocks"]):
                continue
            queue.extend(net for net in outputs[name] if net not in clock_nets)
            clock_nets.update(outputs[name])

    def in_clock_network(name):
        connected = {pin: net for pin, net, _direction in instances[name][1]}
        driven = [connected.get(pin) for pin, direction in kind[name]["pins"].items() if direction == "output"]
        return bool(driven) and all(net in clock_nets for net in driven)

    # Cells with a unit of their own
    unit = {}
    for name, (master, _pins) in instances.items():
        fixed = next((label for pattern, label in MASTERS if re.search(pattern, master)), None)
        if fixed is None and "gate" not in kind[name]["flags"]:
            if "register" not in kind[name]["flags"] and in_clock_network(name):
                fixed = "clock tree"
            else:
                fixed = named_unit(name) or ("other" if "register" in kind[name]["flags"] else None)
        if fixed:
            unit[name] = fixed

    # Clock gates take the unit of the cells that they clock
    for name in [name for name in instances if "gate" in kind[name]["flags"]]:
        sinks = Counter()
        queue = list(outputs[name])
        while queue:
            for sink, pin in loads[queue.pop()]:
                if unit.get(sink) == "clock tree":
                    queue.extend(outputs[sink])
                elif pin in kind[sink]["clocks"]:
                    sinks[named_unit(sink) or unit.get(sink, "other")] += 1
        unit[name] = sinks.most_common(1)[0][0] if sinks else "clock tree"

    # Endpoints numbered, a macro's pins counting for its wrapper
    ends = [name for name, label in unit.items() if label not in ("pads", "physical cells")]
    bit = {name: index for index, name in enumerate(ends)}
    masks = defaultdict(int)
    for name in ends:
        masks[(unit[name] == "SRAM macros" and named_unit(name)) or unit[name]] |= 1 << bit[name]
    sys.setrecursionlimit(100000)

    def reach(name, graph, memo):
        if name not in memo:
            memo[name] = 0
            memo[name] = sum(1 << bit[other] for other in graph[name] if other in bit)
            for other in graph[name]:
                if other not in unit:
                    memo[name] |= reach(other, graph, memo)
        return memo[name]

    def majority(reached):
        counts = {label: (reached & mask).bit_count() for label, mask in masks.items()}
        best = max(counts, key=counts.get)
        return best if counts[best] else None

    # Other cells by the logic they feed, or else by their drivers
    ahead, behind, placed, fallback = {}, {}, {}, 0
    for name in [name for name in instances if name not in unit]:
        found = majority(reach(name, fanout, ahead))
        fallback += found is None
        placed[name] = (found or majority(reach(name, fanin, behind))
                        or ("repair and port buffers" if re.match(LAYOUT_BUFFER, name) else "other"))
    unit.update(placed)

    # ------------------------------------------------------------------------
    # Figures by unit and by group
    # ------------------------------------------------------------------------
    order = sorted(set(unit.values()) | set(LAST), key=lambda label: ([label.startswith(row) for row in ROWS]
                                                                      .index(True), label))
    rows = {label: {"cells": 0, "flops": 0, "power": [0.0] * 4, "change": 0.0, "idle": 0} for label in order}
    groups = defaultdict(float)
    gates = [0, 0.0]
    for name, (master, _figures) in instances.items():
        row = rows[unit[name]]
        figures = power[name][1]
        flags = kind[name]["flags"]
        row["cells"] += 1
        row["power"] = [total + value for total, value in zip(row["power"], figures)]
        if "gate" in flags:
            gates = [gates[0] + 1, gates[1] + figures[3]]
        groups["macro" if "macro" in flags else "pad" if "pad" in flags else "clock" if in_clock_network(name)
               else "sequential" if "register" in flags else "combinational"] += figures[3]
        if "register" in flags:
            directions = kind[name]["pins"]
            pin = "Q" if directions.get("Q") == "output" else min(pin for pin in directions
                                                                  if directions[pin] == "output")
            if name + "." + pin not in rates:
                fail("no activity for %s.%s" % (name, pin))
            row["flops"] += 1
            row["change"] += rates[name + "." + pin] / CLOCK_HZ
            row["idle"] += rates[name + "." + pin] == 0

    chip = sum(figures[3] for _master, figures in power.values())
    rows["total"] = {key: [sum(values) for values in zip(*(row[key] for row in rows.values()))] if key == "power"
                     else sum(row[key] for row in rows.values()) for key in rows["other"]}
    if abs(rows["total"]["power"][3] - chip) > TOLERANCE_MW:
        fail("units add up to %.4f mW, the power table to %.4f mW" % (rows["total"]["power"][3], chip))

    header = ["unit", "cells", "flops", "internal mW", "switching mW", "leakage mW", "total mW",
              "share %", "Q change %", "idle flops %"]
    table = []
    for label, row in rows.items():
        flops = row["flops"]
        table.append([label, "%d" % row["cells"], "%d" % flops] + ["%.3f" % value for value in row["power"]] +
                     ["%.2f" % (100 * row["power"][3] / chip),
                      "%.2f" % (100 * row["change"] / flops) if flops else "",
                      "%.1f" % (100.0 * row["idle"] / flops) if flops else ""])

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------
    widths = [max(len(line[column]) for line in [header] + table) for column in range(len(header))]
    lines = ["  ".join(line[0].ljust(widths[0]) if column == 0 else line[column].rjust(widths[column])
                       for column in range(len(header))) for line in [header] + table]
    print("\n".join(lines))

    with open(os.path.join(arguments.power_dir, "report.json")) as handle:
        report = json.load(handle)["figures"]
    print()
    print("%-14s %12s %12s" % ("group", "this mW", "report mW"))
    for group in GROUPS:
        print("%-14s %12.3f %12.3f" % (group, groups[group], report.get(group + "_power_mw", float("nan"))))
    print("%-14s %12.3f %12.3f" % ("total", chip, report.get("power_mw", float("nan"))))
    print()
    print("clock gates: %d cells, %.3f mW, counted in the units that they clock" % tuple(gates))
    print("logic cells: %d placed by the logic that they feed, %d by their drivers or neither"
          % (len(placed) - fallback, fallback))
    print("Q change: mean share of %.0f MHz cycles in which a flip-flop's Q takes a new value" % (CLOCK_HZ / 1e6))
    print("idle flops: flip-flops whose Q never changes in the workload")

    if arguments.rst:
        rules = "  ".join("=" * width for width in widths)
        with open(arguments.rst, "w") as rst:
            rst.write("\n".join(line.rstrip() for line in [rules, lines[0], rules] + lines[1:] + [rules]) + "\n")


if __name__ == "__main__":
    main()
