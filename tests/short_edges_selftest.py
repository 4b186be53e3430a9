#!/usr/bin/env python3
"""Self-test of rules/short_edges.drc, the spacing check at short edges.

Draws small layouts in KLayout's database, runs the rule script on each in
KLayout's batch mode and reads its report. A clean layout, whose gaps are
each at or just over their limit, must give no marker; each damaged one must
give markers of its rule and of no other. Exits 1 on any difference, and
when KLayout or a report is missing.
"""

import argparse
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as kdb
import klayout.rdb as krdb

ROOT = Path(__file__).resolve().parent.parent
DECK = ROOT / "rules" / "short_edges.drc"
DBU = 0.00025  # um, as in the flow's GDS
LAYERS = {"M1": 19, "M2": 20, "M3": 30}


def box(x0, y0, x1, y1):
    # Box in nm
    return kdb.DBox(x0 / 1000, y0 / 1000, x1 / 1000, y1 / 1000)


def wire_pair(layer, gap, width, side=None):
    # A horizontal wire of the given width whose end faces, at the given gap,
    # either the end of a second such wire (side None) or the side of a
    # block side nm tall
    shapes = [(layer, box(0, 0, 200, width))]
    if side is None:
        shapes.append((layer, box(200 + gap, 0, 400 + gap, width)))
    else:
        shapes.append((layer, box(200 + gap, width / 2 - side / 2, 300 + gap, width / 2 + side / 2)))
    return shapes


def side_by_side(layer, gap, width, length):
    # Two parallel wires of the given length, a gap apart
    return [(layer, box(0, 0, length, width)), (layer, box(0, width + gap, length, 2 * width + gap))]


def offset(shapes, dx, dy):
    return [(layer, item.moved(dx / 1000, dy / 1000)) for layer, item in shapes]


# Clean: each case at its limit, each in its own place
CLEAN = (
    offset(wire_pair("M2", 25, 18, side=100), 0, 0)             # tip to side at 25 nm
    + offset(wire_pair("M2", 31, 18), 0, 1000)                  # tips under 24 nm at 31 nm
    + offset(wire_pair("M1", 27, 30), 0, 2000)                  # tips of 30 nm at 27 nm
    + offset([("M3", box(0, 0, 200, 30)), ("M3", box(231, 0, 431, 18))], 0, 3000)  # 30-nm tip to 18-nm tip at 31 nm
    + offset(side_by_side("M3", 18, 18, 200), 0, 4000)          # sides at 18 nm
)

# Damaged: (name, shapes, rule that must fire)
DAMAGED = [
    ("tip_to_side", wire_pair("M2", 22, 18, side=100), "M2.S.2"),
    ("tips_under_24", wire_pair("M2", 28, 18), "M2.S.4"),
    ("tips_24_to_36", wire_pair("M1", 26, 30), "M1.S.3"),
    ("tips_mixed", [("M3", box(0, 0, 200, 30)), ("M3", box(229, 0, 429, 18))], "M3.S.5"),
    ("sides_at_tip", side_by_side("M3", 16, 18, 200), "M3.S.1"),
]


def write_gds(shapes, path):
    layout = kdb.Layout()
    layout.dbu = DBU
    top = layout.create_cell("TOP")
    for layer, item in shapes:
        top.shapes(layout.layer(LAYERS[layer], 0)).insert(item)
    layout.write(str(path))


def run_deck(klayout, gds, report):
    command = [klayout, "-b", "-r", str(DECK), "-rd", f"input={gds}", "-rd", "top_cell=TOP",
               "-rd", f"report={report}"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not report.exists():
        print(result.stdout[-2000:], result.stderr[-2000:])
        raise RuntimeError(f"klayout exited {result.returncode} on {gds}, report {'found' if report.exists() else 'missing'}")
    database = krdb.ReportDatabase("")
    database.load(str(report))
    counts = {}
    for item in database.each_item():
        name = database.category_by_id(item.category_id()).name()
        counts[name] = counts.get(name, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--work", default=None, help="keep the layouts and reports here")
    arguments = parser.parse_args()
    klayout = shutil.which(arguments.klayout)
    if klayout is None:
        print(f"short-edges selftest: {arguments.klayout} not found: FAIL")
        return 1
    # KLayout takes a relative report path from the layout's folder
    work = Path(arguments.work) if arguments.work else Path(tempfile.mkdtemp(prefix="short_edges_"))
    work.mkdir(parents=True, exist_ok=True)
    work = work.resolve()

    failures = 0
    cases = [("clean", CLEAN, None)] + DAMAGED
    for name, shapes, rule in cases:
        gds = work / f"{name}.gds"
        write_gds(shapes, gds)
        try:
            counts = run_deck(klayout, gds, work / f"{name}.lyrdb")
        except RuntimeError as error:
            print(f"short-edges selftest: {name}: {error}: FAIL")
            failures += 1
            continue
        if rule is None:
            good = not counts
            expected = "no marker"
        else:
            good = set(counts) == {rule}
            expected = f"markers of {rule} only"
        found = ", ".join(f"{key} {value}" for key, value in sorted(counts.items())) or "no marker"
        print(f"short-edges selftest: {name}: expected {expected}, found {found}: {'pass' if good else 'FAIL'}")
        failures += 0 if good else 1

    print(f"short-edges selftest: {len(cases) - failures} of {len(cases)} cases as expected")
    print("SHORT EDGES SELFTEST " + ("PASS" if failures == 0 else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
