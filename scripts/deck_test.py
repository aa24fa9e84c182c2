# ============================================================================
# deck_test.py
# decks/topmetal2.drc on small layouts that break rule TM2.bR and on some
# that keep it
# ============================================================================
#
# Run by KLayout in batch mode: klayout -b -r scripts/deck_test.py
# -rd work=FOLDER [-rd deck=DECK]. Each case stands in its own 1 mm column of
# one layout; the deck runs once, and the markers that fall in each column
# are counted against the case's expected count. The test fails on any
# other count, on a marker outside every column, and when the deck fails
# or writes no report.

import os
import subprocess
import sys

import pya

try:
    work
except NameError:
    work = "build/deck_test"
try:
    deck
except NameError:
    deck = "decks/topmetal2.drc"

RULE = "TM2.bR"
TOPMETAL2 = (134, 0)
IND = (27, 0)
COLUMN = 1000.0

# Name, expected markers, TopMetal2 boxes (x1, y1, x2, y2 in um), IND boxes
CASES = [
    ("two 10 um lines 4.0 um apart over 100 um", 1,
     [(0, 0, 100, 10), (0, 14, 100, 24)], []),
    ("two 10 um lines 5.0 um apart over 100 um", 0,
     [(0, 0, 100, 10), (0, 15, 100, 25)], []),
    ("10 um line and 2 um line 2.0 um apart over 100 um", 1,
     [(0, 0, 100, 10), (0, 12, 100, 14)], []),
    ("two 10 um lines 4.0 um apart over 50 um", 0,
     [(0, 0, 100, 10), (50, 14, 150, 24)], []),
    ("two 10 um lines 4.0 um apart over 51 um", 1,
     [(0, 0, 100, 10), (49, 14, 149, 24)], []),
    ("two 5.0 um lines 4.0 um apart over 100 um", 0,
     [(0, 0, 100, 5), (0, 9, 100, 14)], []),
    ("two 5.02 um lines 4.0 um apart over 100 um", 1,
     [(0, 0, 100, 5.02), (0, 9.02, 100, 14.04)], []),
    ("two 10 um lines 4.0 um apart over 100 um inside IND", 0,
     [(0, 0, 100, 10), (0, 14, 100, 24)], [(-10, -10, 110, 34)]),
    ("2 um line 2.0 um from two 10 um lines 6.0 um apart", 2,
     [(0, 0, 100, 10), (0, 12, 100, 14), (0, 16, 100, 26)], []),
    ("ring loops 10 um wide, 4.0 um apart, with a joined stripe", 1,
     [(0, 0, 400, 10), (0, 14, 400, 24), (100, 24, 106, 200)], []),
]


def fail(message):
    print(f"deck-test: FAILED: {message}", flush=True)
    sys.exit(1)


os.makedirs(work, exist_ok=True)
layout_path = os.path.abspath(os.path.join(work, "cases.gds"))
report_path = os.path.abspath(os.path.join(work, "cases.lyrdb"))
for path in (layout_path, report_path):
    if os.path.exists(path):
        os.remove(path)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("cases")
metal = layout.layer(*TOPMETAL2)
inductor = layout.layer(*IND)


def box(x1, y1, x2, y2, dx):
    return pya.Box(round((x1 + dx) / layout.dbu), round(y1 / layout.dbu),
                   round((x2 + dx) / layout.dbu), round(y2 / layout.dbu))


for index, (name, expected, lines, inductors) in enumerate(CASES):
    dx = index * COLUMN
    for line in lines:
        top.shapes(metal).insert(box(*line, dx))
    for region in inductors:
        top.shapes(inductor).insert(box(*region, dx))
layout.write(layout_path)

run = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={layout_path}",
                      "-rd", "top_cell=cases", "-rd", f"report={report_path}"],
                     stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
print(run.stdout, end="")
if run.returncode != 0:
    fail(f"the deck ended with status {run.returncode}")
if not os.path.isfile(report_path):
    fail(f"the deck wrote no report {report_path}")

database = pya.ReportDatabase("cases")
database.load(report_path)
# A path splits at dots, so the category is found by its name
category = None
for each in database.each_category():
    if each.name() == RULE:
        category = each
if category is None:
    fail(f"the report has no category {RULE}")

counts = [0] * len(CASES)
for item in database.each_item_per_category(category.rdb_id()):
    for value in item.each_value():
        shape = value.box() if value.is_box() else None
        if shape is None and value.is_polygon():
            shape = value.polygon().bbox()
        if shape is None and value.is_edge_pair():
            shape = value.edge_pair().bbox()
        if shape is None:
            fail(f"a {RULE} marker that is not a box, a polygon or an edge pair: {value}")
        column = int((shape.center().x + COLUMN / 2) // COLUMN)
        if column < 0 or column >= len(CASES):
            fail(f"a {RULE} marker outside every case at {shape.center()}")
        counts[column] += 1

failures = 0
for (name, expected, lines, inductors), count in zip(CASES, counts):
    verdict = "pass" if count == expected else "FAIL"
    failures += verdict == "FAIL"
    print(f"deck-test: {verdict}  {name}: {count} markers, expected {expected}")
if failures:
    fail(f"{failures} of {len(CASES)} cases")
print(f"deck-test: {len(CASES)} of {len(CASES)} cases pass")
