#!/usr/bin/env python3
# ============================================================================
# hold_table.py
# Hold cells by class, mode and corner
# ============================================================================
"""Each hold cell goes to the scene where the worst hold path through it has
the least slack, and to that path's class. Reads the per-scene tables of
scripts/hold_cells.tcl."""

import csv
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

CLASSES = ["chain", "functional", "gate", "synchronizer", "sram", "port", "other", "none"]
NAMES = {
    "chain": "chain link (Q to the next SCD)",
    "functional": "functional path between registers",
    "gate": "clock gate enable",
    "synchronizer": "synchronizer input",
    "sram": "SRAM pin",
    "port": "port",
    "other": "other endpoint",
    "none": "no timed path in any scene",
}


# Scan links are timed in every mode, and equally: a tie goes to the mode
# where the path is used
def live_rank(row):
    if row["class"] == "chain":
        return 0 if row["mode"] == "shift" else 1
    return 0 if row["mode"] == "func" else 1


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: hold_table.py OUTPUT TABLE...")
    output = Path(sys.argv[1])
    rows = defaultdict(list)
    scenes = []
    for name in sys.argv[2:]:
        with open(name, newline="") as file:
            reader = csv.DictReader(file, delimiter="\t")
            count = 0
            for row in reader:
                rows[row["cell"]].append(row)
                count += 1
        if count == 0:
            sys.exit(f"hold table: {name} holds no cells")
        scenes.append(Path(name).stem)
    if not rows:
        sys.exit("hold table: no hold cells")
    sizes = {len(found) for found in rows.values()}
    if sizes != {len(scenes)}:
        sys.exit(f"hold table: cells appear in {sorted(sizes)} tables of {len(scenes)}")

    # Worst scene of each cell
    chosen = {}
    for cell, found in rows.items():
        timed = [row for row in found if row["class"] != "none"]
        if timed:
            chosen[cell] = min(timed, key=lambda row: (round(float(row["slack"]), 3), live_rank(row)))
        else:
            chosen[cell] = found[0]

    by_class = Counter(row["class"] for row in chosen.values())
    by_scene = defaultdict(Counter)
    for row in chosen.values():
        scene = "-" if row["class"] == "none" else f"{row['mode']} {row['corner']}"
        by_scene[scene][row["class"]] += 1

    lines = []
    lines.append(f"hold cells: {len(chosen)}, from {len(scenes)} scenes ({', '.join(sorted(scenes))})")
    lines.append("")
    lines.append(f"{'class':36s} {'cells':>6s}")
    for key in CLASSES:
        if by_class[key]:
            lines.append(f"{NAMES[key]:36s} {by_class[key]:6d}")
    lines.append("")
    header = f"{'scene':14s}" + "".join(f"{key:>13s}" for key in CLASSES)
    lines.append(header)
    for scene in sorted(by_scene):
        lines.append(f"{scene:14s}" + "".join(f"{by_scene[scene][key]:13d}" for key in CLASSES))

    links = [row for row in chosen.values() if row["class"] == "chain" and row["launch_clock"] != "-"]
    if links:
        skews = [float(row["capture_clock"]) - float(row["launch_clock"]) for row in links]
        levels = Counter(max(int(row["launch_levels"]), int(row["capture_levels"]))
                         for row in links if row["launch_levels"] != "-")
        distances = [float(row["distance"]) for row in links]
        lines.append("")
        lines.append(f"chain links: {len(links)}, capture clock later than launch by "
                     f"{statistics.median(skews):.3f} ns (median), {min(skews):.3f} to {max(skews):.3f} ns")
        lines.append(f"chain links: flop distance {statistics.median(distances):.0f} um (median), "
                     f"{min(distances):.0f} to {max(distances):.0f} um")
        lines.append("chain links by levels from the leaves to the lowest shared cell: "
                     + ", ".join(f"{level}: {count}" for level, count in sorted(levels.items())))

    output.write_text("\n".join(lines) + "\n")
    with open(output.with_suffix(".tsv"), "w", newline="") as file:
        writer = csv.writer(file, delimiter="\t")
        fields = list(next(iter(chosen.values())).keys())
        writer.writerow(fields)
        for cell in sorted(chosen):
            writer.writerow([chosen[cell][field] for field in fields])
    print("\n".join(lines))


if __name__ == "__main__":
    main()
