#!/usr/bin/env python3
# ============================================================================
# wire_layers.py
# Routed wire by layer, and nets whose wiring differs
# ============================================================================
"""Usage: wire_layers.py START.def FINAL.def

Prints the signal wire length of each routing layer in both layouts and the
nets whose routed wiring differs between them (added, removed or changed).
Special nets (supplies) are left out."""

import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_nets(path):
    """Return {net: routing text} and {layer: length in um} of the NETS section."""
    units = 1000.0
    nets = {}
    lengths = defaultdict(float)
    with open(path) as def_file:
        inside = False
        name = None
        wiring = []
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                wiring = []
            routed = re.search(r"(?:ROUTED|NEW)\s+(\w+)\s+(.*)", text)
            if name is not None and routed:
                layer, rest = routed.groups()
                wiring.append(text)
                points = POINT.findall(rest)
                previous = None
                for x, y in points:
                    if previous is not None:
                        x = previous[0] if x == "*" else int(x)
                        y = previous[1] if y == "*" else int(y)
                        lengths[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / units
                    else:
                        x, y = int(x), int(y)
                    previous = (x, y)
            if name is not None and text.endswith(";"):
                nets[name] = "\n".join(wiring)
                name = None
    return nets, lengths


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    start_nets, start_lengths = read_nets(sys.argv[1])
    final_nets, final_lengths = read_nets(sys.argv[2])
    if not start_nets or not final_nets:
        sys.exit("wire_layers: no NETS section read")

    print("%-10s %14s %14s %10s" % ("layer", "start um", "final um", "change um"))
    for layer in sorted(set(start_lengths) | set(final_lengths)):
        print("%-10s %14.0f %14.0f %10.0f" % (layer, start_lengths[layer], final_lengths[layer],
                                             final_lengths[layer] - start_lengths[layer]))
    print("%-10s %14.0f %14.0f %10.0f" % ("total", sum(start_lengths.values()), sum(final_lengths.values()),
                                         sum(final_lengths.values()) - sum(start_lengths.values())))

    added = sorted(set(final_nets) - set(start_nets))
    removed = sorted(set(start_nets) - set(final_nets))
    changed = sorted(net for net in set(start_nets) & set(final_nets) if start_nets[net] != final_nets[net])
    print("nets: %d in start, %d in final, %d added, %d removed, %d with other wiring"
          % (len(start_nets), len(final_nets), len(added), len(removed), len(changed)))
    for net in added:
        print("added   %s" % net)
    for net in removed:
        print("removed %s" % net)
    for net in changed:
        print("changed %s" % net)


if __name__ == "__main__":
    main()
