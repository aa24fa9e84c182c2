#!/usr/bin/env python3
# ============================================================================
# channel_wires.py
# Wires between channels, by unit pair and passage
# ============================================================================
"""Reads a routed DEF and prints how its signal wires cross the macro rows.

Usage: channel_wires.py DEF [MACRO_MASTER]
"""

import collections
import re
import sys

SRAM_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
VERTICAL = ("Metal2", "Metal4")
M5_PITCH = 0.42
M5_WIDTH = 0.20
M5_SPACING = 0.21
FANOUT_LIMIT = 40
GCELL = 28.8
DENSE = 0.60
PITCHES = {"Metal1": 0.42, "Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}


def fail(message):
    sys.exit(f"wires: {message}")


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail(f"no UNITS line in {path}")
    dbu = int(units.group(1))

    def section(name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if not match:
            fail(f"no {name} section in {path}")
        return match.group(1)

    components = {}
    for record in section("COMPONENTS").split(";"):
        match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", record, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, int(x), int(y), orient)

    nets = {}
    for record in section("NETS").split(";\n"):
        match = re.match(r"\s*- (\S+)", record)
        if not match:
            continue
        name = match.group(1)
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", record.split("+")[0])]
        use = re.search(r"\+ USE (\S+)", record)
        wires = []
        for statement in re.split(r"\+ ROUTED|\bNEW\b", record)[1:]:
            layer = statement.split()[0] if statement.split() else ""
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement)
            last = None
            coordinates = []
            for x, y in points:
                if x == "*":
                    x = last[0]
                if y == "*":
                    y = last[1]
                last = (int(x), int(y))
                coordinates.append(last)
            for start, end in zip(coordinates, coordinates[1:]):
                wires.append((layer, start, end))
        nets[name] = (pins, use.group(1) if use else "SIGNAL", wires)

    special = []
    for record in section("SPECIALNETS").split(";\n"):
        for statement in re.split(r"\+ ROUTED|\bNEW\b", record)[1:]:
            fields = statement.split()
            if len(fields) < 2:
                continue
            layer, width = fields[0], fields[1]
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement)
            if len(points) == 2 and width.isdigit():
                (x0, y0), (x1, y1) = points
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                special.append((layer, int(width), int(x0), int(y0), int(x1), int(y1)))

    return dbu, components, nets, special


def main():
    if len(sys.argv) < 2:
        fail("usage: channel_wires.py DEF [MACRO_MASTER]")
    master_name = sys.argv[2] if len(sys.argv) > 2 else SRAM_MASTER
    dbu, components, nets, special = read_def(sys.argv[1])

    # Macro rows, numbered from the north
    macros = {}
    for name, (master, x, y, orient) in components.items():
        if master == master_name:
            short = re.search(r"u_mem_([a-z0-9]+)", name).group(1).upper()
            macros[short] = (name, x, y, orient)
    if len(macros) != 14:
        fail(f"{len(macros)} macros of {master_name}, not 14")
    size = macro_size(master_name)
    width, height = int(round(size[0] * dbu)), int(round(size[1] * dbu))

    rows = []
    for y in sorted({m[2] for m in macros.values()}, reverse=True):
        members = sorted((m[1], m[1] + width, short) for short, m in macros.items() if m[2] == y)
        rows.append((y, y + height, members))

    def region(x, y):
        above = "north"
        for number, (bottom, top, members) in enumerate(rows, 1):
            if y >= top:
                return above
            if y >= bottom:
                passage = "west"
                for index, (x0, x1, short) in enumerate(members, 1):
                    if x < x0:
                        return f"row{number} {passage}"
                    if x <= x1:
                        return f"row{number} {short}"
                    passage = f"gap{index}"
                return f"row{number} east"
            above = f"c{number}{number + 1}"
        return "south"

    def macro_channel(short):
        name, x, y, orient = macros[short]
        # Pins on the bottom edge: N faces south, FS/MX north
        if orient in ("N", "FN"):
            return region(x + width // 2, y - 10 * dbu)
        return region(x + width // 2, y + height + 10 * dbu)

    # Units from register names, spread to the unnamed cells along the nets
    def unit_of_name(name):
        match = re.match(r"u_core\.u_est\.g_lane\[(\d+)\]", name)
        if match:
            return f"lane{match.group(1)}"
        match = re.match(r"u_core\.u_mem_([a-z0-9]+)\.u_macro$", name)
        if match:
            return match.group(1).upper()
        match = re.match(r"u_core\.u_mem_([a-z0-9]+)\.", name)
        if match:
            return "wrap " + match.group(1).upper()
        match = re.match(r"u_core\.u_([a-z0-9_]+?)(_sync|\.|\$|\[|$)", name)
        if match:
            unit = match.group(1)
            return "sync" if "sync" in name.split(".")[1] else unit
        if name.startswith("u_core."):
            return "core"
        return ""

    unit = {}
    for name, (master, x, y, orient) in components.items():
        if master.startswith("sg13g2_IOPad") or master.startswith("sg13g2_Corner") or master.startswith("bondpad"):
            unit[name] = "pads"
        else:
            label = unit_of_name(name)
            if label:
                unit[name] = label
    neighbours = collections.defaultdict(list)
    for net, (pins, use, wires) in nets.items():
        if use != "SIGNAL" or len(pins) > FANOUT_LIMIT:
            continue
        insts = [inst for inst, pin in pins if inst != "PIN"]
        for inst in insts:
            neighbours[inst].extend(insts)
    front = [name for name in unit]
    while front:
        following = []
        for name in front:
            for other in neighbours.get(name, ()):
                if other not in unit:
                    unit[other] = unit[name]
                    following.append(other)
        front = following

    def pin_region(inst, pin):
        if inst == "PIN":
            return "port"
        master, x, y, orient = components[inst]
        if master == master_name:
            return macro_channel(re.search(r"u_mem_([a-z0-9]+)", inst).group(1).upper())
        return region(x, y)

    outputs = load_output_pins()

    # Nets between channels
    channel_sets = collections.Counter()
    unit_pairs = collections.Counter()
    for net, (pins, use, wires) in nets.items():
        if use != "SIGNAL":
            continue
        regions = {pin_region(inst, pin) for inst, pin in pins}
        channels = sorted(r for r in regions if not r.startswith("row") and r != "port")
        if len(channels) > 1:
            channel_sets[" + ".join(channels)] += 1
            driver, loads = net_units(pins, unit, components, outputs)
            unit_pairs[(driver, ", ".join(loads), " + ".join(channels))] += 1

    # Vertical wires across each row
    crossings = collections.Counter()
    crossing_units = collections.defaultdict(collections.Counter)
    for net, (pins, use, wires) in nets.items():
        if use != "SIGNAL":
            continue
        crossed = set()
        for layer, (x0, y0), (x1, y1) in wires:
            if x0 != x1 or layer not in VERTICAL:
                continue
            low, high = min(y0, y1), max(y0, y1)
            for number, (bottom, top, members) in enumerate(rows, 1):
                middle = (bottom + top) // 2
                if low <= middle < high:
                    crossed.add((number, region(x0, middle).split()[1], layer))
        for number, passage, layer in crossed:
            crossings[(number, passage, layer)] += 1
        for number, passage in {(n, p) for n, p, l in crossed}:
            driver, loads = net_units(pins, unit, components, outputs)
            crossing_units[(number, passage)][(driver, ", ".join(loads))] += 1

    # Wire length by layer
    lengths = collections.Counter()
    for net, (pins, use, wires) in nets.items():
        for layer, (x0, y0), (x1, y1) in wires:
            lengths[layer] += abs(x1 - x0) + abs(y1 - y0)

    # Wires across each gcell edge in the cell areas, against its tracks
    gcell = int(round(GCELL * dbu))
    edge_wires = collections.Counter()
    for net, (pins, use, wires) in nets.items():
        for layer, (x0, y0), (x1, y1) in wires:
            if layer not in PITCHES:
                continue
            if y0 == y1 and x0 != x1:
                for k in range(min(x0, x1) // gcell + 1, max(x0, x1) // gcell + 1):
                    if min(x0, x1) < k * gcell < max(x0, x1):
                        edge_wires[(layer, "x", k, y0 // gcell)] += 1
            elif x0 == x1 and y0 != y1:
                for k in range(min(y0, y1) // gcell + 1, max(y0, y1) // gcell + 1):
                    if min(y0, y1) < k * gcell < max(y0, y1):
                        edge_wires[(layer, "y", k, x0 // gcell)] += 1

    def cell_area(x, y):
        here = region(x, y)
        return not here.startswith("row") or here.split()[1] in ("west", "east")

    sizes = outputs["__size__"]
    gcell_area = collections.Counter()
    for name, (master, x, y, orient) in components.items():
        if master in sizes and master != master_name and not master.startswith(("sg13g2_IO", "sg13g2_Corner",
                "sg13g2_Filler", "bondpad", "sg13g2_fill", "sg13g2_decap")):
            gcell_area[(x // gcell, y // gcell)] += sizes[master]

    def density(x, y):
        return gcell_area[(x // gcell, y // gcell)] / (GCELL * GCELL)

    fills = collections.defaultdict(list)
    dense_fills = collections.defaultdict(list)
    for (layer, axis, k, j), count in edge_wires.items():
        if axis == "x":
            a = (k * gcell - gcell // 2, j * gcell + gcell // 2)
            b = (k * gcell + gcell // 2, j * gcell + gcell // 2)
        else:
            a = (j * gcell + gcell // 2, k * gcell - gcell // 2)
            b = (j * gcell + gcell // 2, k * gcell + gcell // 2)
        if cell_area(*a) and cell_area(*b):
            fill = count / (GCELL / PITCHES[layer])
            fills[layer].append(fill)
            if min(density(*a), density(*b)) >= DENSE:
                dense_fills[layer].append(fill)

    # Metal5 over the macros: supply stripes and the tracks that they take
    macro_boxes = [(m[1], m[2], m[1] + width, m[2] + height) for m in macros.values()]
    stripes = []
    for layer, stripe_width, x0, y0, x1, y1 in special:
        if layer != "Metal5" or y0 != y1:
            continue
        for bx0, by0, bx1, by1 in macro_boxes:
            if by0 <= y0 <= by1 and min(x0, x1) < bx1 and max(x0, x1) > bx0:
                stripes.append((y0, stripe_width, bx0))
    first = min(macro_boxes)
    stripe_y = sorted({(y, w) for y, w, bx0 in stripes if bx0 == first[0] and first[1] <= y <= first[3]})
    tracks = int(height / dbu / M5_PITCH)
    blocked = 0
    for index in range(tracks):
        track = first[1] + int(round((index + 0.5) * M5_PITCH * dbu))
        for y, stripe_width in stripe_y:
            if abs(track - y) < stripe_width / 2 + (M5_SPACING + M5_WIDTH / 2) * dbu:
                blocked += 1
                break
    m5_signal = 0
    for net, (pins, use, wires) in nets.items():
        if use != "SIGNAL":
            continue
        for layer, (x0, y0), (x1, y1) in wires:
            if layer == "Metal5" and y0 == y1:
                for bx0, by0, bx1, by1 in macro_boxes:
                    if by0 < y0 < by1:
                        m5_signal += max(0, min(max(x0, x1), bx1) - max(min(x0, x1), bx0))

    # Report
    print(f"wires: {sys.argv[1]}")
    for number, (bottom, top, members) in enumerate(rows, 1):
        names = " ".join(short for x0, x1, short in members)
        faces = " ".join(f"{short}->{macro_channel(short)}" for x0, x1, short in members)
        print(f"row{number}: y {bottom / dbu:.2f} to {top / dbu:.2f} um, {names}; pins {faces}")
    print()
    print("nets between channels (channel set: nets)")
    for key, count in channel_sets.most_common():
        print(f"  {count:6d}  {key}")
    print()
    print("nets between channels by unit pair (top 60: nets, driver -> loads, channels)")
    for (driver, loads, channels), count in unit_pairs.most_common(60):
        print(f"  {count:6d}  {driver} -> {loads}  [{channels}]")
    print()
    print("vertical wires across the middle of each row (row, passage, layer: nets)")
    for key in sorted(crossings):
        print(f"  row{key[0]} {key[1]:6s} {key[2]}: {crossings[key]}")
    print("  row: nets across it within one unit (placement spread it over two channels) and between units")
    for number in range(1, len(rows) + 1):
        within = between = 0
        for (row, passage), pairs in crossing_units.items():
            if row != number:
                continue
            for (driver, loads), count in pairs.items():
                if set(loads.split(", ")) <= {driver} or set(loads.split(", ")) <= {driver, "wrap " + driver}:
                    within += count
                else:
                    between += count
        print(f"  row{number}: {within} within one unit, {between} between units")
    for key in sorted(crossing_units):
        total = sum(crossing_units[key].values())
        print(f"  row{key[0]} {key[1]}: {total} nets, by unit pair:")
        for (driver, loads), count in crossing_units[key].most_common(12):
            print(f"      {count:5d}  {driver} -> {loads}")
    print()
    print("wire length by layer (um)")
    for layer in sorted(lengths):
        print(f"  {layer:8s} {lengths[layer] / dbu:12.0f}")
    print(f"  {'total':8s} {sum(lengths.values()) / dbu:12.0f}")
    print()
    print(f"routed wires across gcell edges of {GCELL} um inside the cell areas, share of the tracks")
    print("  layer     edges     p50     p90     p99     max")
    for layer in sorted(fills):
        values = sorted(fills[layer])
        pick = lambda q: values[min(len(values) - 1, int(q * len(values)))]
        print(f"  {layer:8s} {len(values):6d}  {pick(0.5):6.2f}  {pick(0.9):6.2f}  {pick(0.99):6.2f}  {values[-1]:6.2f}")
    print(f"  the same between gcells whose cells fill at least {100 * DENSE:.0f}% of them")
    for layer in sorted(dense_fills):
        values = sorted(dense_fills[layer])
        pick = lambda q: values[min(len(values) - 1, int(q * len(values)))]
        print(f"  {layer:8s} {len(values):6d}  {pick(0.5):6.2f}  {pick(0.9):6.2f}  {pick(0.99):6.2f}  {values[-1]:6.2f}")
    print()
    print(f"Metal5 over one macro: {len(stripe_y)} supply stripes of "
          f"{', '.join(sorted({f'{w / dbu:.2f}' for y, w in stripe_y}))} um, "
          f"{blocked} of {tracks} tracks taken ({100.0 * blocked / tracks:.1f}%)")
    print(f"Metal5 signal wire over the macros: {m5_signal / dbu:.0f} um")


def net_units(pins, unit, components, outputs):
    driver = None
    loads = set()
    for inst, pin in pins:
        if inst == "PIN":
            label = "port"
            is_output = False
        else:
            label = unit.get(inst, "other")
            is_output = pin in outputs.get(components[inst][0], ())
        if is_output and driver is None:
            driver = label
        else:
            loads.add(label)
    if driver is None:
        driver = "port" if "port" in loads else "other"
        loads.discard("port")
    return driver, sorted(loads)


def kit_lefs():
    import os
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        fail("PLATFORM_DIR is not set")
    return [f"{platform}/lef/{name}" for name in
            ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef", f"{SRAM_MASTER}.lef")]


def load_output_pins():
    outputs = collections.defaultdict(set)
    outputs["__size__"] = {}
    for path in kit_lefs():
        with open(path) as stream:
            text = stream.read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE (\S+) BY (\S+) ;", macro.group(2))
            if size:
                outputs["__size__"][macro.group(1)] = float(size.group(1)) * float(size.group(2))
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", macro.group(2), re.M | re.S):
                if re.search(r"DIRECTION OUTPUT", pin.group(2)):
                    outputs[macro.group(1)].add(pin.group(1))
    if not outputs:
        fail("no output pins read from the kit's LEFs")
    return outputs


def macro_size(master):
    for path in kit_lefs():
        with open(path) as stream:
            text = stream.read()
        match = re.search(rf"^MACRO {re.escape(master)}\b.*?SIZE (\S+) BY (\S+) ;", text, re.M | re.S)
        if match:
            return float(match.group(1)), float(match.group(2))
    fail(f"no SIZE of {master} in the kit's LEFs")


if __name__ == "__main__":
    main()
