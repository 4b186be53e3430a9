# Threshold voltage report

import argparse
import os
import re
import shutil
import sys
from collections import defaultdict
from pathlib import Path

# Run again inside OpenROAD when started from a plain Python
try:
    import odb
except ImportError:
    if not shutil.which("openroad"):
        raise SystemExit("vt: needs OpenROAD's Python (odb), and no openroad is on the PATH\nVT FAIL")
    os.execvp("openroad", ["openroad", "-python", "-exit", "-threads", "1", __file__, *sys.argv[1:]])

ROOT = Path(__file__).resolve().parent.parent
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM-Vt"}
SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
MEMORY = re.compile(r"^fake(ram|regfile)")
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def classify(master):
    """Group of a master: (kind, flavour), where flavour is empty for macros."""
    name = master.getName()
    if master.isBlock():
        return ("memory" if MEMORY.match(name) else "block", "")
    suffix = SUFFIX.search(name)
    if not suffix:
        raise ValueError(f"can't tell the threshold flavour of {name}")
    physical = master.getType() in PHYSICAL_TYPES or PHYSICAL_NAMES.match(name)
    return ("physical" if physical else "logic", FLAVOURS[suffix.group(1)])


def table(count, area):
    """Rows of the Vt table for one set of counts and areas."""
    logic_count = sum(value for (kind, _), value in count.items() if kind == "logic")
    logic_area = sum(value for (kind, _), value in area.items() if kind == "logic")
    lines = [f"{'Group':<34}{'Instances':>10}{'Share':>8}{'Area um2':>12}{'Share':>8}"]

    # Write the logic split first, every flavour even when empty
    for flavour in FLAVOURS.values():
        group = ("logic", flavour)
        lines.append(f"{'Standard cells, ' + flavour:<34}{count[group]:>10}"
                     f"{100 * count[group] / max(logic_count, 1):>7.1f}%{area[group]:>12.2f}"
                     f"{100 * area[group] / max(logic_area, 1e-9):>7.1f}%")
    lines.append(f"{'Standard cells, all':<34}{logic_count:>10}{'':>8}{logic_area:>12.2f}")
    for flavour in FLAVOURS.values():
        group = ("physical", flavour)
        if count[group]:
            lines.append(f"{'Taps, fill and decap, ' + flavour:<34}{count[group]:>10}{'':>8}{area[group]:>12.2f}")
    return lines


def level_report(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise ValueError(f"{path} holds no design")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Count instances and area by group
    count = defaultdict(int)
    area = defaultdict(float)
    masters = defaultdict(set)
    blocks = defaultdict(int)
    slvt = []
    for inst in block.getInsts():
        master = inst.getMaster()
        group = classify(master)
        count[group] += 1
        area[group] += master.getWidth() * master.getHeight() / dbu / dbu
        masters[group].add(master.getName())
        if group == ("block", ""):
            blocks[master.getName()] += 1
        if group[1] == "SLVT":
            slvt.append(inst.getName())
    if not count:
        raise ValueError(f"{path} has no instances")

    name = block.getName()
    lines = [f"{name} ({path})", ""] + table(count, area)
    for kind, label in (("memory", "Memories"), ("block", "Hardened blocks")):
        group = (kind, "")
        if count[group]:
            lines.append(f"{label:<34}{count[group]:>10}{'':>8}{area[group]:>12.2f}"
                         f"  ({', '.join(sorted(masters[group]))})")
    lines.append("")
    verdict = "FAIL" if slvt else "pass"
    lines.append(f"{name}: SLVT instances {len(slvt)}{' (first ' + slvt[0] + ')' if slvt else ''}, {verdict}")
    lines.append("Taps, fill and decap, memories and hardened blocks are left out of the shares. "
                 "A hardened block's own cells are in its own report.")
    return lines, not slvt, {"name": name, "count": count, "area": area, "blocks": dict(blocks)}


def engine_total(top, levels):
    """Counts and areas of a level with every hardened block in it expanded from its own database."""
    count = defaultdict(int)
    area = defaultdict(float)
    for group, value in top["count"].items():
        if group[0] != "block":
            count[group] += value
            area[group] += top["area"][group]
    for master, copies in top["blocks"].items():
        if master not in levels:
            raise ValueError(f"{top['name']} holds {copies} {master}, and no database of {master} was given")
        inner_count, inner_area = engine_total(levels[master], levels)
        for group, value in inner_count.items():
            count[group] += copies * value
            area[group] += copies * inner_area[group]
    return count, area


def engine_report(levels):
    """The engine total for each level that holds hardened blocks."""
    lines = []
    clean = True
    for level in levels.values():
        if not level["blocks"]:
            continue
        parts = " and ".join(f"{copies} x {master}" for master, copies in sorted(level["blocks"].items()))
        lines += [f"Engine total: {level['name']} with {parts}", ""]
        try:
            count, area = engine_total(level, levels)
        except ValueError as error:
            lines += [f"engine: {error}, so the total can't be given, FAIL", ""]
            clean = False
            continue
        slvt = count[("logic", "SLVT")] + count[("physical", "SLVT")]
        memories = count[("memory", "")]
        lines += table(count, area)
        lines.append(f"{'Memories':<34}{memories:>10}{'':>8}{area[('memory', '')]:>12.2f}")
        lines += ["", f"engine: SLVT instances {slvt}, {'FAIL' if slvt else 'pass'}", ""]
        clean = clean and not slvt
    return lines, clean


def main():
    parser = argparse.ArgumentParser(description="Vt split of each level's database; fails on any SLVT instance")
    parser.add_argument("databases", nargs="+", help="one .odb a level")
    parser.add_argument("--out", default=str(ROOT / "build/owncheck/vt_report.txt"))
    arguments = parser.parse_args()

    report = ["Threshold voltage report", ""]
    passed = True
    levels = {}
    for path in arguments.databases:
        print(f"vt: reading {path}", flush=True)
        try:
            if not Path(path).is_file():
                raise ValueError(f"no database {path}")
            lines, clean, level = level_report(Path(path))
            levels[level["name"]] = level
        except Exception as error:
            lines, clean = [f"{path}: could not be read: {error}", ""], False
        report += lines + [""]
        passed = passed and clean
        print("\n".join(lines), flush=True)

    # Add the engine total, with each hardened block counted once per copy
    if len(levels) == len(arguments.databases):
        lines, clean = engine_report(levels)
        report += lines
        passed = passed and clean
        print("\n".join(lines), flush=True)

    verdict = "VT PASS" if passed else "VT FAIL"
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(report + [verdict, ""]))
    print(f"vt: report written to {arguments.out}")
    print(verdict)
    return 0 if passed else 1


sys.exit(main())
