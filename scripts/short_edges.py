#!/usr/bin/env python3
"""Spacing at short edges over a whole layout (rules/short_edges.drc).

Runs the rule script in KLayout's batch mode on each GDS given, over the
whole die, and prints for each rule the number of markers, the smallest
gap and the first places, split by the cell in whose context KLayout found
them (the design's own top cell, a block, or a library cell alone). Exits 1
when any marker is found, or when KLayout, a layout or a report is missing
or unreadable.

    python3 scripts/short_edges.py --out DIR NAME=GDS:TOPCELL [...]
"""

import argparse
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db  # noqa: F401 (binds the geometry types that rdb returns)
import klayout.rdb as krdb

ROOT = Path(__file__).resolve().parent.parent
DECK = ROOT / "rules" / "short_edges.drc"
PLACES = 5


def run(klayout, name, gds, top, out, threads):
    report = out / f"{name}.lyrdb"
    log = out / f"{name}.log"
    report.unlink(missing_ok=True)
    command = [klayout, "-b", "-r", str(DECK), "-rd", f"input={gds}", "-rd", f"top_cell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not report.exists():
        raise RuntimeError(f"klayout exited {status} (log {log}), report {'found' if report.exists() else 'missing'}")
    return report


def summarise(name, report):
    database = krdb.ReportDatabase("")
    database.load(str(report))
    rules = [category.name() for category in database.each_category()]
    markers = defaultdict(list)
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        cell = database.cell_by_id(item.cell_id()).name()
        values = list(item.each_value())
        if len(values) != 1 or not values[0].is_edge_pair():
            raise RuntimeError(f"{report}: an item of {rule} is not one edge pair")
        pair = values[0].edge_pair()
        markers[rule].append((pair.distance(), cell, pair))
    total = 0
    for rule in rules:
        found = sorted(markers.get(rule, []), key=lambda entry: entry[0])
        total += len(found)
        if not found:
            print(f"{name}: {rule}: no marker")
            continue
        cells = defaultdict(int)
        for _, cell, _ in found:
            cells[cell] += 1
        split = ", ".join(f"{count} in {cell}" for cell, count in sorted(cells.items(), key=lambda kv: -kv[1]))
        print(f"{name}: {rule}: {len(found)} markers ({split}), smallest gap {found[0][0] * 1000:.1f} nm")
        for distance, cell, pair in found[:PLACES]:
            print(f"{name}:   {distance * 1000:.1f} nm in {cell} at {pair.first} / {pair.second}")
    if not rules:
        raise RuntimeError(f"{report}: no rule in the report")
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layouts", nargs="+", help="NAME=GDS:TOPCELL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--klayout", default="klayout")
    arguments = parser.parse_args()
    # KLayout takes a relative report path from the layout's folder
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    out = out.resolve()
    klayout = shutil.which(arguments.klayout)
    if klayout is None:
        print(f"short edges: {arguments.klayout} not found")
        print("SHORT EDGES FAIL")
        return 1
    total = 0
    broken = 0
    for entry in arguments.layouts:
        name, _, rest = entry.partition("=")
        gds, _, top = rest.rpartition(":")
        try:
            if not Path(gds).is_file():
                raise RuntimeError(f"no layout {gds}")
            report = run(klayout, name, str(Path(gds).resolve()), top, out, arguments.threads)
            count = summarise(name, report)
        except RuntimeError as error:
            print(f"{name}: {error}")
            broken += 1
            continue
        print(f"{name}: {count} markers in {gds}")
        total += count
    print(f"short edges: {total} markers, {broken} layouts not measured")
    print("SHORT EDGES " + ("PASS" if total == 0 and broken == 0 else "FAIL"))
    return 0 if total == 0 and broken == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
