#!/usr/bin/env python3
# Tile views against flat timing

import argparse
import os
import re
import shutil
import subprocess
import sys
import textwrap
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from flat_timing import CORNERS, MODES, ROOT, SIGNOFF_OUT, FlatError, corner_libraries, shown

KINDS = ("view", "flat")
CHECKS = {"slow": "setup", "fast": "hold"}
LINE = re.compile(r"^(in|out) (\S+) (-?\d+\.\d+) (register|port|-)$")
REFERENCE = re.compile(r"^reference (\S+) (-?\d+\.\d+) (-?\d+\.\d+)$")
GROUPS = (("into", "in", "register"), ("out of", "out", "register"), ("ports", None, "port"))
READING = ("Setup is read at the slow corner and hold at the fast one, as the worst slack at each endpoint (ps). "
           "An endpoint into a tile is the tile's input pin, read flat as the worst slack of the tile's loads on "
           "its net. An endpoint out of a tile is the top's endpoint of the paths through the tile's outputs. "
           "Lowest and Highest are the extremes of view less flat, Better counts the endpoints where the view "
           "reads more slack than flat (optimistic), and Most is the largest such excess. Paths that start or "
           "end at a top port are counted apart. Their budgets count from the mean clock arrival, which flat "
           "timing takes over the tiles' registers too, so their difference holds the shift of that reference.")


def session_inputs(arguments, mode, corner, kind):
    """Files of one session, each of which must exist."""
    tag = CORNERS[corner][1]
    files = {"top_netlist": arguments.top_netlist, "top_spef": Path(arguments.top_spef.format(tag=tag)),
             "sdc": arguments.sdc_dir / f"{mode}.sdc"}
    if kind == "view":
        files["tile_view"] = Path(arguments.tile_views.format(corner=corner))
    else:
        files.update(tile_netlist=arguments.tile_netlist, tile_spef=Path(arguments.tile_spef.format(tag=tag)))
    for path in files.values():
        if not path.is_file():
            raise FlatError(f"no {shown(path)}")
    return files


def run_session(arguments, mode, corner, kind):
    """Slack and group of every endpoint at the tile boundary in one timing, and its budget reference."""
    files = session_inputs(arguments, mode, corner, kind)
    listing = arguments.out / f"slack_{mode}_{corner}_{kind}.txt"
    log = arguments.out / f"session_{mode}_{corner}_{kind}.log"
    listing.unlink(missing_ok=True)
    environment = dict(os.environ)
    environment.update(
        VIEWS_KIND=kind, VIEWS_MODE=mode, VIEWS_CORNER=corner, VIEWS_OUT=shown(listing),
        VIEWS_LIBS=" ".join(shown(file) for file in corner_libraries(corner)),
        **{f"VIEWS_{name.upper()}": shown(path) for name, path in files.items()})
    command = ["sta", "-no_splash", "-threads", str(arguments.threads), "-exit", "scripts/compare_views.tcl"]
    start = time.time()
    with open(log, "w") as stream:
        status = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                timeout=arguments.timeout).returncode
    lines = log.read_text().splitlines()
    if status != 0 or not lines or lines[-1] != "views: session done":
        tail = "\n".join(lines[-5:])
        raise FlatError(f"the {mode} {corner} {kind} session failed (exit {status}, log {shown(log)}):\n{tail}")

    # Fail on a cell without a timing model or a SPEF name the netlist lacks
    missing = sorted({name for line in lines for name in re.findall(r"module (\S+) not found", line)
                      if not re.match(r"(TAPCELL|FILLER|DECAP)", name)})
    if missing:
        raise FlatError(f"{mode} {corner} {kind}: no Liberty model for {', '.join(missing)}")
    unknown = [line for line in lines if re.match(r"^Warning \d+: .*\.spef line \d+, .* not found", line)]
    if unknown:
        raise FlatError(f"{mode} {corner} {kind}: {len(unknown)} SPEF names not in the netlist: {unknown[0]}")

    # Read the listing, every line of it
    if not listing.is_file():
        raise FlatError(f"{mode} {corner} {kind}: no {shown(listing)}")
    slacks = {}
    references = []
    for number, line in enumerate(listing.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        reference = REFERENCE.match(line)
        if reference:
            references.append((reference.group(1), float(reference.group(2)), float(reference.group(3))))
            continue
        match = LINE.match(line)
        if not match:
            raise FlatError(f"{shown(listing)}:{number}: can't read: {line}")
        direction, endpoint, slack, group = match.groups()
        if (direction, endpoint) in slacks:
            raise FlatError(f"{shown(listing)}:{number}: {endpoint} listed twice")
        slacks[(direction, endpoint)] = (float(slack), group)
    if len(references) != 1:
        raise FlatError(f"{mode} {corner} {kind}: {len(references)} core_clk budget references in {shown(listing)}")
    for direction in ("in", "out"):
        if not any(key[0] == direction for key in slacks):
            raise FlatError(f"{mode} {corner} {kind}: no endpoint {direction} of the tiles in {shown(listing)}")
    print(f"views: {mode} {corner} {kind}: {len(slacks)} endpoints ({time.time() - start:.0f} s)", flush=True)
    return slacks, references[0]


def compare(mode, corner, view, flat):
    """Rows of the table for one mode and corner, and any endpoint seen in one timing only."""
    view_slacks, view_reference = view
    flat_slacks, flat_reference = flat
    problems = []
    for name, one, other in (("view", view_slacks, flat_slacks), ("flat", flat_slacks, view_slacks)):
        alone = sorted(key for key in one if key not in other)
        if alone:
            problems.append(f"{mode} {corner}: {len(alone)} endpoints only in the {name} timing "
                            f"(first {alone[0][0]} {alone[0][1]})")

    # Group by the view's paths, since flat timing reads a tile input at its loads and names no path
    rows = []
    for label, direction, group in GROUPS:
        keys = sorted(key for key, (_, kind) in view_slacks.items()
                      if key in flat_slacks and kind == group and direction in (None, key[0]))
        if not keys:
            continue
        difference = {key[1]: round(view_slacks[key][0] - flat_slacks[key][0], 2) for key in keys}
        highest = max(difference, key=difference.get)
        lowest = min(difference, key=difference.get)
        optimistic = [value for value in difference.values() if value > 0]
        worst_view = min(view_slacks[key][0] for key in keys)
        worst_flat = min(flat_slacks[key][0] for key in keys)
        rows.append(f"{mode:<7}{corner:<7}{CHECKS[corner]:<7}{label:<8}{len(keys):>6}{worst_view:>9.1f}"
                    f"{worst_flat:>9.1f}{difference[lowest]:>+9.1f}{difference[highest]:>+9.1f}"
                    f"{len(optimistic):>8}{max(optimistic, default=0.0):>+8.1f}")
        rows.append(f"{'':<14}lowest {lowest}, highest {highest}")
        if group == "port":
            index = 2 if corner == "slow" else 1
            shift = flat_reference[index] - view_reference[index]
            rows.append(f"{'':<14}budget reference later flat by {shift:+.1f} ps")
    return rows, problems


def main():
    parser = argparse.ArgumentParser(description="Compare tile boundary slacks through the tile's Liberty views "
                                                 "and flat, in each mode at the slow and fast corners")
    parser.add_argument("--top-netlist", type=Path, default=SIGNOFF_OUT / "mvu_top/layout/final.v")
    parser.add_argument("--tile-netlist", type=Path, default=SIGNOFF_OUT / "mvu_tile/layout/final.v")
    parser.add_argument("--top-spef", default=str(SIGNOFF_OUT / "mvu_top/parasitics/{tag}.spef"),
                        help="SPEF of the top; {tag} stands for SS or FF")
    parser.add_argument("--tile-spef", default=str(SIGNOFF_OUT / "mvu_tile/parasitics/{tag}.spef"))
    parser.add_argument("--tile-views", default=str(ROOT / "build/mvu_tile/abstract/mvu_tile_{corner}.lib"),
                        help="Liberty views of the tile; {corner} stands for slow or fast")
    parser.add_argument("--sdc-dir", type=Path, default=ROOT / "flow/mvu_top", help="folder of func.sdc and shift.sdc")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--out", type=Path, default=ROOT / "build/views_check")
    parser.add_argument("--jobs", type=int, default=2, help="sessions run at once")
    parser.add_argument("--threads", type=int, default=2, help="threads of each session")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    arguments = parser.parse_args()
    for name in ("top_netlist", "tile_netlist", "sdc_dir", "out"):
        setattr(arguments, name, getattr(arguments, name).absolute())

    start = time.time()
    arguments.out.mkdir(parents=True, exist_ok=True)
    rows = []
    failures = []
    try:
        if not shutil.which("sta"):
            raise FlatError("OpenSTA (sta) is not installed")
        sessions = [(mode, corner, kind) for mode in arguments.modes for corner in arguments.corners for kind in KINDS]
        for session in sessions:
            session_inputs(arguments, *session)
        print(f"views: running {len(sessions)} sessions, {arguments.jobs} at a time", flush=True)
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {session: pool.submit(run_session, arguments, *session) for session in sessions}
            slacks = {session: future.result() for session, future in futures.items()}
        for mode in arguments.modes:
            for corner in arguments.corners:
                found, problems = compare(mode, corner, slacks[(mode, corner, "view")], slacks[(mode, corner, "flat")])
                rows += found
                failures += problems
    except (FlatError, OSError, subprocess.TimeoutExpired) as error:
        failures.append(f"could not run: {error}")

    # Write the table
    report = ["Tile views against flat timing of mvu_top", "",
              f"Top netlist {shown(arguments.top_netlist)} and parasitics {shown(Path(arguments.top_spef))}",
              f"Tile views {shown(Path(arguments.tile_views))}",
              f"Tile netlist {shown(arguments.tile_netlist)} and parasitics {shown(Path(arguments.tile_spef))}, "
              "for each copy", "",
              *textwrap.wrap(READING, 100),
              "",
              f"{'Mode':<7}{'Corner':<7}{'Check':<7}{'Paths':<8}{'Ends':>6}{'View':>9}{'Flat':>9}"
              f"{'Lowest':>9}{'Highest':>9}{'Better':>8}{'Most':>8}",
              *rows, "", *[f"Failure: {failure}" for failure in failures],
              "VIEWS CHECK FAIL" if failures else "VIEWS CHECK DONE", ""]
    table = arguments.out / "compare_views.txt"
    table.write_text("\n".join(report))
    print("\n".join(report), end="")
    print(f"views: table in {shown(table)} ({time.time() - start:.0f} s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
