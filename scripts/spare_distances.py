#!/usr/bin/env python3
# ============================================================================
# spare_distances.py
# Distance from each spare cell of a patch to the logic it joins
# ============================================================================
"""Usage: spare_distances.py PATCH FINAL.def

For every spare cell that the patch names, prints its group, its place and
the nearest and farthest cell outside the spare groups on its signal nets,
measured between cell origins along x plus y, in um. A flip-flop's clock and
reset nets are left out; the driver of its clock net is printed on a line of
its own."""

import re
import sys


def read_layout(path):
    """Return {cell: (x, y) origin} and {net: [(cell, pin)]} from the DEF."""
    units = 1000.0
    places = {}
    nets = {}
    section = None
    name = None
    with open(path) as def_file:
        for line in def_file:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            if text.startswith("COMPONENTS "):
                section = "cells"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END "):
                section = None
                continue
            if section == "cells":
                match = re.match(r"-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)) / units,
                                                                 int(match.group(3)) / units)
            elif section == "nets":
                if text.startswith("- "):
                    name = text.split()[1].replace("\\", "")
                    nets[name] = []
                if name is not None:
                    for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]):
                        if cell != "PIN" and not cell.lstrip("-").isdigit() and cell != "*":
                            nets[name].append((cell.replace("\\", ""), pin))
                if text.endswith(";"):
                    name = None
    return places, nets


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    cells = []
    with open(sys.argv[1]) as patch:
        for line in patch:
            match = re.match(r"cell\s+(u_spare_\S+)\s+group\s+(\S+)", line)
            if match:
                cells.append((match.group(1), match.group(2)))
    places, nets = read_layout(sys.argv[2])
    if not cells or not places or not nets:
        sys.exit("spare_distances: nothing read")

    print("%-26s %-6s %15s  %s" % ("cell", "group", "place um", "logic on its nets, um"))
    for cell, group in cells:
        x, y = places[cell]
        joined = set()
        clock = None
        for members in nets.values():
            pins = [pin for member, pin in members if member == cell]
            if not pins:
                continue
            if "CLK" in pins:
                clock = [member for member, pin in members if member.startswith("clkbuf")]
                continue
            if "RESET_B" in pins:
                continue
            joined.update(member for member, _pin in members if not member.startswith("u_spare_"))
        distances = sorted((abs(places[other][0] - x) + abs(places[other][1] - y), other)
                           for other in joined if other in places)
        if distances:
            reach = "nearest %.0f (%s), farthest %.0f (%s)" % (distances[0][0], distances[0][1],
                                                             distances[-1][0], distances[-1][1])
        else:
            reach = "spare cells of the patch alone"
        print("%-26s %-6s %7.0f %7.0f  %s" % (cell, group, x, y, reach))
        if clock:
            other = clock[0]
            print("%-26s %-6s %15s  clock leaf driver %.0f (%s)" % ("", "", "",
                  abs(places[other][0] - x) + abs(places[other][1] - y), other))


if __name__ == "__main__":
    main()
