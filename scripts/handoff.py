# Hand-off views of both levels

import argparse
import hashlib
import itertools
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("mvu_tile", "mvu_top")
TILE = "mvu_tile"
MODES = {"func": "functional mode", "shift": "scan shift mode"}
CORNERS = ("slow", "typical", "fast")
LIB_LISTS = {"slow": "SLOW_LIB_FILES", "typical": "TYPICAL_LIB_FILES", "fast": "FAST_LIB_FILES"}
TIMED = {"slow": "SS", "fast": "FF"}
EXTRACTED = ("SS", "TT", "FF")
RAILS = ("VDD", "VSS")


def shown(path):
    path = Path(path)
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def git(*words):
    return subprocess.run(["git", "-C", str(ROOT), *words], capture_output=True, text=True, check=True).stdout.strip()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 22), b""):
            digest.update(chunk)
    return digest.hexdigest()


def spef_body(path):
    """A SPEF's lines without its date, for comparing two extractions of one layout."""
    with open(path, "rb") as stream:
        for line in stream:
            if not line.startswith(b"*DATE"):
                yield line


def pairs(values, what):
    found = {}
    for value in values:
        level, _, path = value.partition("=")
        if level not in LEVELS or not path:
            raise SystemExit(f"handoff: --{what} takes LEVEL=PATH with LEVEL one of {', '.join(LEVELS)}")
        found[level] = Path(path).resolve()
    return found


def parse_arguments():
    parser = argparse.ArgumentParser(description="Copy and write every hand-off view of both levels, with a manifest")
    parser.add_argument("--out", type=Path, default=ROOT / "build/handoff")
    parser.add_argument("--work", type=Path, default=ROOT / "build/handoff_work", help="session scripts and logs")
    parser.add_argument("--run", help="run name for the manifest (default: git describe)")
    parser.add_argument("--results", action="append", default=[], metavar="LEVEL=DIR",
                        help="routed results of a level, in place of the folder of its sign-off database")
    parser.add_argument("--abstract", action="append", default=[], metavar="LEVEL=DIR")
    parser.add_argument("--signoff", type=Path, default=ROOT / "build/signoff")
    parser.add_argument("--flat", type=Path, default=ROOT / "build/owncheck/flat")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--threads", type=int, default=2)
    return parser.parse_args()


def substitute(path, variables):
    """A configuration path with its [vars] entries, at their defaults, in place."""
    for name, value in variables.items():
        path = path.replace(f"${name}", str(value))
    return path


def level_inputs(level, arguments, results, abstracts):
    """Every file that the hand-off of one level reads, by name."""
    config = tomllib.loads((ROOT / f"signoff/{level}.toml").read_text())
    files = config["files"]
    odb = ROOT / substitute(files["odb"], config.get("vars", {}))
    gds = ROOT / substitute(files["gds"], config.get("vars", {}))
    if level in results:
        odb = results[level] / odb.name
        gds = results[level] / gds.name
    abstract = abstracts.get(level, ROOT / f"build/{level}/abstract")
    signoff = arguments.signoff / level
    found = {
        "odb": odb, "gds": gds, "netlist": odb.parent / "6_final.v", "spef": odb.parent / "6_final.spef",
        "lef": abstract / f"{level}.lef", "report": signoff / "report.json",
        "signoff netlist": signoff / "layout/final.v",
    }
    for corner in CORNERS:
        found[f"lib {corner}"] = abstract / f"{level}_{corner}.lib"
        found[f"abstract sdc {corner}"] = abstract / f"{level}_{corner}.sdc"
    for mode in MODES:
        found[f"sdc {mode}"] = ROOT / f"flow/{level}/{mode}.sdc"
        for corner, tag in TIMED.items():
            for check in ("setup", "hold"):
                found[f"{check} {mode} {corner}"] = signoff / f"timing/{mode}/{tag}/{check}.rpt"
    for tag in EXTRACTED:
        found[f"extracted {tag}"] = signoff / f"parasitics/{tag}.spef"
    for rail in RAILS:
        found[f"ir {rail}"] = signoff / f"ir/{rail}.log"
        found[f"ir map {rail}"] = signoff / f"ir/{rail}.voltage.csv"
    return found


def flat_inputs(flat):
    found = {"flat summary": flat / "flat_timing.txt", "flat clock tree": flat / "clock_tree.txt"}
    for mode in MODES:
        for corner in TIMED:
            found[f"flat paths {mode} {corner}"] = flat / f"paths_{mode}_{corner}.txt"
    return found


def merged_tile(top_gds, tile_gds):
    """How the top's GDS holds the tile: its placements, and whether its cell carries the tile's own layout."""
    try:
        import klayout.db as kdb
    except ImportError:
        raise SystemExit("handoff: the GDS merge check needs KLayout's Python module (klayout.db)")
    layouts = {}
    for name, path in (("top", top_gds), ("tile", tile_gds)):
        layout = kdb.Layout()
        layout.read(str(path))
        layouts[name] = layout
    top_cell = layouts["top"].top_cells()[0]
    placed = sum(1 for inst in top_cell.each_inst() if inst.cell.name == TILE)
    inside = layouts["top"].cell(TILE)
    own = layouts["tile"].cell(TILE)
    if inside is None or own is None:
        raise SystemExit(f"handoff: no cell {TILE} in {shown(top_gds if inside is None else tile_gds)}")

    def shapes(layout, cell):
        return sum(cell.shapes(index).size() for index in layout.layer_indexes())

    return placed, shapes(layouts["top"], inside), shapes(layouts["tile"], own), inside.child_cells(), own.child_cells()


def openroad(script, log, threads, environment=None):
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(script)]
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment).returncode
    if status != 0:
        tail = "".join(Path(log).read_text().splitlines(keepends=True)[-10:])
        raise SystemExit(f"handoff: OpenROAD failed on {shown(script)} (exit {status}), log {shown(log)}:\n{tail}")


def flow_list(config, name, arguments, extra):
    command = ["make", "--no-print-directory", "-f", f"{arguments.flow_home}/Makefile", f"DESIGN_CONFIG={config}",
               f"WORK_HOME={arguments.work}", f"FLOW_HOME={arguments.flow_home}", *extra, f"print-{name}"]
    result = subprocess.run(command, capture_output=True, text=True)
    match = re.search(rf"^{name}: (.*)$", result.stdout, re.M)
    if result.returncode != 0 or not match or not match.group(1).split():
        raise SystemExit(f"handoff: ORFS gave no {name} for {shown(config)}:\n{result.stdout}{result.stderr}")
    return match.group(1).split()


def standalone_sdc(raw, arrivals, header):
    """The written SDC with each reference pin replaced by its clock arrival, added to input delays and taken from
    output delays."""
    lines = []
    command = []
    delay = re.compile(r"^(set_input_delay|set_output_delay) (\S+) (.*)$")
    reference = re.compile(r" -reference_pin \[get_pins \{([^}]*)\}\]")
    clock = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]")
    for line in raw.splitlines():
        command.append(line)
        if line.endswith("\\"):
            continue
        text = "\n".join(command)
        command = []
        pin = reference.search(text)
        if not pin:
            lines.append(text)
            continue
        parts = delay.match(text.replace("\\\n", " "))
        if not parts or "-clock_fall" in text:
            raise SystemExit(f"handoff: can't resolve the reference pin of: {text}")
        name, value, rest = parts.groups()
        early, late = arrivals[(clock.search(text).group(1), pin.group(1))]
        rest = reference.sub("", rest)
        sign = 1 if name == "set_input_delay" else -1
        sides = [side for side in ("min", "max") if f" -{side}" in f" {rest}"]
        for side in sides or ("min", "max"):
            arrival = early if side == "min" else late
            words = rest if sides else f"-{side} {rest}"
            lines.append(f"{name} {float(value) + sign * arrival:.4f} {words}")
    text = "\n".join(header + lines) + "\n"
    for word in ("-reference_pin", "at_mean_arrival", "\nsource "):
        if word in text:
            raise SystemExit(f"handoff: the stand-alone SDC still holds {word.strip()}")
    return text


def write_views(stage, arguments, inputs, flat, library_script, abstracts, run, commit, merge_note):
    """Copy and write every view into stage; the manifest rows."""
    rows = []

    def place(relative, level, view, source, note=""):
        target = stage / relative
        target.parent.mkdir(parents=True, exist_ok=True)
        if isinstance(source, Path):
            shutil.copyfile(source, target)
            source = shown(source)
        rows.append((relative, level, view, source, note))

    # Copy the views of each level
    extraction = ("one extraction corner: the kit's rcx_patterns.rules has one model, and sign-off's SS, TT "
                  "and FF parasitics are this file")
    for level, found in inputs.items():
        place(f"{level}/{level}.odb", level, "database", found["odb"], "routed, as sign-off read it")
        place(f"{level}/{level}.gds", level, "GDS", found["gds"], merge_note if level == "mvu_top" else "")
        place(f"{level}/{level}.v", level, "netlist without physical cells or supply pins", found["netlist"],
              "the flow's 6_final.v")
        place(f"{level}/{level}.spef", level, "SPEF", found["spef"], extraction)
        place(f"{level}/{level}.lef", level, "LEF", found["lef"])
        for corner in CORNERS:
            place(f"{level}/{level}_{corner}.lib", level, f"Liberty, {corner}", found[f"lib {corner}"],
                  f"written from {found[f'abstract sdc {corner}'].name}, which sets no driving cell")
        for mode in MODES:
            for corner in TIMED:
                for check in ("setup", "hold"):
                    place(f"{level}/timing/{level}_{mode}_{corner}_{check}.rpt", level,
                          f"{check} timing, {mode}, {corner}", found[f"{check} {mode} {corner}"], "sign-off run")
        for rail in RAILS:
            place(f"{level}/ir/{level}_{rail}.rpt", level, f"static IR drop, {rail}", found[f"ir {rail}"],
                  "sign-off run")
            place(f"{level}/ir/{level}_{rail}_voltage.csv", level, f"voltage of each {rail} pin",
                  found[f"ir map {rail}"], "sign-off run")

    # Copy flat timing and the library set script
    place("engine/flat_timing.txt", "engine", "flat timing summary", flat["flat summary"], "top with four tiles")
    place("engine/flat_clock_tree.txt", "engine", "insertion delay and skew, flat", flat["flat clock tree"])
    for mode in MODES:
        for corner in TIMED:
            place(f"engine/flat_{mode}_{corner}_paths.txt", "engine", f"setup and hold paths, flat, {mode}, {corner}",
                  flat[f"flat paths {mode} {corner}"])
    place("engine/setup_libs.py", "engine", "library set script", library_script,
          "builds the RVT and LVT set from the installed kit (make libs)")

    # Write each netlist with physical cells and supply pins
    for level, found in inputs.items():
        print(f"handoff: {level}: writing the netlist with physical cells", flush=True)
        script = arguments.work / f"{level}_physical.tcl"
        netlist = stage / f"{level}/{level}_physical.v"
        script.write_text(f"read_db {{{found['odb']}}}\nwrite_verilog -include_pwr_gnd {{{netlist}}}\n")
        openroad(script, arguments.work / f"{level}_physical.log", arguments.threads)
        rows.append((f"{level}/{level}_physical.v", level, "netlist with physical cells and supply pins",
                     f"written by OpenROAD write_verilog -include_pwr_gnd from {level}.odb", ""))

    # Write stand-alone SDC for each mode and corner
    for level, found in inputs.items():
        config = ROOT / f"flow/{level}/config.mk"
        extra = [f"TILE_ABSTRACT={abstracts.get(TILE, ROOT / 'build/mvu_tile/abstract')}"]
        for corner in CORNERS:
            libraries = flow_list(config, LIB_LISTS[corner], arguments, extra)
            for mode, mode_name in MODES.items():
                print(f"handoff: {level}: writing the {mode} SDC at the {corner} corner", flush=True)
                stem = arguments.work / f"{level}_{mode}_{corner}"
                environment = dict(os.environ, HANDOFF_LIBS=" ".join(libraries), HANDOFF_DB=str(found["odb"]),
                                   HANDOFF_SPEF=str(found["spef"]), HANDOFF_SDC=str(found[f"sdc {mode}"]),
                                   HANDOFF_RAW=f"{stem}.raw.sdc", HANDOFF_ARRIVALS=f"{stem}.arrivals")
                openroad(ROOT / "scripts/handoff_sdc.tcl", f"{stem}.log", arguments.threads, environment)
                arrivals = {}
                table = []
                for line in Path(f"{stem}.arrivals").read_text().splitlines():
                    clock, pin, early, late = line.split("\t")
                    arrivals[(clock, pin)] = (float(early), float(late))
                    table.append(f"# {clock:<10}{pin:<56}{float(early):>9.2f}{float(late):>9.2f}")
                source = shown(found[f"sdc {mode}"])
                header = [
                    f"# {level} constraints, {mode_name}, {corner} corner (ps, fF)",
                    "#",
                    f"# Generated by scripts/handoff.py from {source}, timed on the routed",
                    f"# {level} with its extracted parasitics and the {corner} views. Do not edit.",
                    f"# Run {run}, commit {commit}",
                    "#",
                    "# The source counts port delays from the mean clock arrival at the",
                    "# registers. Here they are plain numbers: the arrival at the reference",
                    "# register below is added to each input delay and taken from each output",
                    "# delay, early for -min and late for -max. Note that OpenSTA leaves the",
                    "# reference arrival out under set_max_delay -ignore_clock_latency, so a",
                    "# port path under such a bound (a reset port to an output) differs by it.",
                    "#",
                    f"# {'Clock':<10}{'Reference pin':<56}{'Early ps':>9}{'Late ps':>9}",
                    *table,
                    "",
                ]
                # Carry the clear-arc setting, which write_sdc leaves out
                if "sta_preset_clear_arcs_enabled 1" in found[f"sdc {mode}"].read_text():
                    header += [
                        "# Time the reset pins through the synchronizers' clear arcs, as the",
                        "# source does. OpenSTA leaves those arcs out unless this is set.",
                        "set ::sta_preset_clear_arcs_enabled 1",
                        "",
                    ]
                relative = f"{level}/{level}_{mode}_{corner}.sdc"
                (stage / relative).write_text(standalone_sdc(Path(f"{stem}.raw.sdc").read_text(), arrivals, header))
                rows.append((relative, level, f"SDC, {mode}, {corner}",
                             f"generated by scripts/handoff_sdc.tcl from {source}",
                             "stands alone: clock arrival references resolved at this corner"))

    # Write the Vt report of both routed databases
    print("handoff: writing the Vt report", flush=True)
    report = stage / "engine/vt_report.txt"
    vt = subprocess.run([sys.executable, str(ROOT / "scripts/vt_report.py"), str(inputs[TILE]["odb"]),
                         str(inputs["mvu_top"]["odb"]), "--out", str(report)],
                        capture_output=True, text=True)
    if vt.returncode != 0:
        raise SystemExit(f"handoff: the Vt report failed:\n{vt.stdout[-2000:]}{vt.stderr[-2000:]}")
    rows.append(("engine/vt_report.txt", "engine", "Vt report", "generated by scripts/vt_report.py",
                 "SLVT, RVT and LVT of each level and of the top with its four tiles"))

    return rows


def write_manifest(stage, rows, run, commit, verdicts):
    print("handoff: writing the manifest", flush=True)
    manifest = [
        "# Burex-MVU hand-off manifest",
        f"# Generated by scripts/handoff.py for run {run}, commit {commit}",
        f"# Sign-off verdicts: {', '.join(f'{level} {verdict}' for level, verdict in verdicts.items())}",
        "# SPEF: the flow writes one extraction (6_final.spef) a level, and sign-off times that one at every corner.",
        "# The top's GDS is the flow's 6_final.gds, which already holds the tiles' layout.",
        "\t".join(("file", "level", "view", "run", "commit", "source", "sha256", "note")),
    ]
    order = (*LEVELS, "engine")
    for relative, level, view, source, note in sorted(rows, key=lambda row: (order.index(row[1]), row[0])):
        path = stage / relative
        manifest.append("\t".join((relative, level, view, run, commit, source, sha256(path), note)))
    (stage / "MANIFEST.tsv").write_text("\n".join(manifest) + "\n")


def main():
    arguments = parse_arguments()
    start = time.time()
    results = pairs(arguments.results, "results")
    abstracts = pairs(arguments.abstract, "abstract")
    arguments.work = arguments.work.resolve()
    commit = git("rev-parse", "HEAD") + ("-dirty" if git("status", "--porcelain") else "")
    run = arguments.run or git("describe", "--always", "--dirty")
    print(f"handoff: run {run}, commit {commit}", flush=True)

    # Find every input before writing anything
    inputs = {level: level_inputs(level, arguments, results, abstracts) for level in LEVELS}
    flat = flat_inputs(arguments.flat)
    library_script = ROOT / "flow/setup_libs.py"
    missing = [f"{level} {name}: {shown(path)}" for level, found in inputs.items()
               for name, path in found.items() if not path.is_file()]
    missing += [f"{name}: {shown(path)}" for name, path in flat.items() if not path.is_file()]
    if not library_script.is_file():
        missing.append(f"library set script: {shown(library_script)}")
    if missing:
        print("handoff: these inputs are missing, so nothing was written:")
        print("\n".join(f"  {line}" for line in missing))
        return 1

    # Check that the sign-off reports were made on these layouts
    verdicts = {}
    for level, found in inputs.items():
        report = json.loads(found["report"].read_text())
        verdicts[level] = report.get("verdict", "none")
        read = set(report.get("inputs", {}).values())
        for view in ("odb", "gds"):
            if sha256(found[view]) not in read:
                raise SystemExit(f"handoff: the sign-off run in {shown(found['report'].parent)} did not read "
                                 f"{shown(found[view])}, so its reports belong to another layout (make signoff)")
        print(f"handoff: {level}: sign-off verdict {verdicts[level]}, on this database and GDS", flush=True)
    flat_time = flat["flat summary"].stat().st_mtime
    for level, found in inputs.items():
        if found["signoff netlist"].stat().st_mtime > flat_time:
            raise SystemExit(f"handoff: flat timing in {shown(arguments.flat)} is older than the sign-off run of "
                             f"{level} (scripts/flat_timing.py)")

    # Check that sign-off timed the flow's parasitics, which come from one extraction corner
    for level, found in inputs.items():
        for tag in EXTRACTED:
            lines = itertools.zip_longest(spef_body(found["spef"]), spef_body(found[f"extracted {tag}"]))
            if any(ours != theirs for ours, theirs in lines):
                raise SystemExit(f"handoff: {shown(found[f'extracted {tag}'])} is not the flow's "
                                 f"{shown(found['spef'])}, so the reports were timed on other parasitics")
        print(f"handoff: {level}: sign-off's SS, TT and FF parasitics are the flow's one extraction", flush=True)

    # Check that the abstracts were written without the port driving cell
    for level, found in inputs.items():
        for corner in CORNERS:
            if re.search(r"^\s*set_driving_cell", found[f"abstract sdc {corner}"].read_text(), re.M):
                raise SystemExit(f"handoff: {shown(found[f'abstract sdc {corner}'])} sets a driving cell, "
                                 f"which write_timing_model counts into every arc of {level}_{corner}.lib")
    print("handoff: no abstract SDC sets a driving cell", flush=True)

    # Check that the top's GDS carries the tile's layout
    print("handoff: reading both GDS files", flush=True)
    placed, inside, own, inside_children, own_children = merged_tile(inputs["mvu_top"]["gds"],
                                                                     inputs[TILE]["gds"])
    if placed == 0 or inside != own or inside_children != own_children:
        raise SystemExit(f"handoff: the top's GDS holds {placed} {TILE} with {inside} shapes and "
                         f"{inside_children} child cells, the tile's GDS {own} and {own_children}: not merged")
    merge_note = (f"tiles merged by the flow (ADDITIONAL_GDS): {placed} placements of {TILE}, whose cell holds "
                  f"{inside} shapes and {inside_children} child cells, as in {TILE}.gds")
    print(f"handoff: top GDS: {merge_note}", flush=True)

    # Write into a fresh folder beside the old one
    stage = arguments.out.with_name(arguments.out.name + ".new")
    shutil.rmtree(stage, ignore_errors=True)
    arguments.work.mkdir(parents=True, exist_ok=True)
    stage.mkdir(parents=True)
    try:
        rows = write_views(stage, arguments, inputs, flat, library_script, abstracts, run, commit, merge_note)
        write_manifest(stage, rows, run, commit, verdicts)
    except BaseException:
        shutil.rmtree(stage, ignore_errors=True)
        raise

    # Replace the old hand-off at once
    shutil.rmtree(arguments.out, ignore_errors=True)
    stage.rename(arguments.out)
    print(f"handoff: {len(rows)} files and MANIFEST.tsv in {shown(arguments.out)} ({time.time() - start:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
