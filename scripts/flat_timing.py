#!/usr/bin/env python3
# Flat timing and clock tree figures of both levels

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIBS = ROOT / "build/platform/asap7/lib/NLDM"
SIGNOFF_OUT = ROOT / "build/signoff"
MODES = ("func", "shift")
CORNERS = {"slow": ("WC", "SS"), "fast": ("BC", "FF")}
CLOCKS = ("core_clk", "reg_clk")

# The specification's clock tree targets, judged at the slow corner
INSERTION_LIMIT_PS = 595.0
SKEW_LIMIT_PS = 100.0

RESULT = re.compile(r"^flat: result mode (\w+) corner (\w+) setup_ps (\S+) hold_ps (\S+) "
                    r"unconstrained (\d+) unannotated (\d+)$")
BYPASS = re.compile(r"^flat: reset bypass (\S+) to (\S+) outputs: (\d+) paths, first at (\S+)$")
GATE = re.compile(r"^flat: reset gate (\S+): (?:slack (\S+) ps at (\S+) for a reset at the closing edge|no timed path$)")
NO_PARASITICS = "NO PARASITICS: timed without wire parasitics, so these are not sign-off figures"


class FlatError(Exception):
    pass


def shown(path):
    """A path as the reports print it, from the project root where it lies in the project."""
    path = Path(path).absolute()
    if path.is_relative_to(ROOT):
        return str(path.relative_to(ROOT))
    build = (ROOT / "build").resolve()
    if path.resolve().is_relative_to(build):
        return str("build" / path.resolve().relative_to(build))
    return str(path)


def corner_libraries(corner):
    """The corner's RVT and LVT Liberty files as the platform lists them, and every memory view."""
    prefix, tag = CORNERS[corner]
    config = (ROOT / "build/platform/asap7/config.mk").read_text().replace("\\\n", " ")
    match = re.search(rf"^export {prefix}_NLDM_LIB_FILES_T\s*=\s*(.+)$", config, re.M)
    if not match:
        raise FlatError(f"no {prefix}_NLDM_LIB_FILES_T in the platform's config.mk")
    files = []
    for template in match.group(1).split():
        for flavour in ("R", "L"):
            files.append(Path(template.replace("$(LIB_DIR)", str(LIBS)).replace("PLACEHOLDER", flavour)))
    if not all(f"_{tag}_" in file.name for file in files):
        raise FlatError(f"{prefix}_NLDM_LIB_FILES_T lists a file of another corner")
    files += sorted(LIBS.glob("fakeram*.lib")) + sorted(LIBS.glob("fakeregfile*.lib"))
    missing = [file for file in files if not file.is_file()]
    if missing:
        raise FlatError("missing Liberty: " + ", ".join(shown(file) for file in missing))
    return files


def read_latencies(path):
    """{clock: [(late, early, pin)]}; a line that can't be read is an error."""
    sinks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split()
        try:
            if len(fields) != 4:
                raise ValueError
            clock, late, early, pin = fields[0], float(fields[1]), float(fields[2]), fields[3]
        except ValueError:
            raise FlatError(f"{shown(path)}:{number}: can't parse: {line}")
        sinks.setdefault(clock, []).append((late, early, pin))
    return sinks


def netlist_of(path, out, level):
    """The netlist itself, or one written from a database."""
    if not path.is_file():
        raise FlatError(f"no netlist {shown(path)}")
    if path.suffix != ".odb":
        return path
    if not shutil.which("openroad"):
        raise FlatError("openroad is not installed")
    written = out / f"{level}_{path.stem}.v"
    script = out / f"write_{written.stem}.tcl"
    script.write_text(f"read_db {{{path}}}\nwrite_verilog {{{written}}}\n")
    print(f"flat: writing the netlist of {shown(path)}", flush=True)
    result = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not written.is_file():
        raise FlatError(f"openroad could not write the netlist of {shown(path)}")
    return written


def run_session(arguments, mode, corner):
    out = arguments.out
    spef = {"top": "", "tile": ""}
    if not arguments.no_parasitics:
        for level in spef:
            path = Path(getattr(arguments, f"{level}_spef").format(corner=corner, tag=CORNERS[corner][1]))
            if not path.is_file():
                raise FlatError(f"no {level} SPEF {shown(path)} for the {corner} corner")
            spef[level] = shown(path)

    # Run from the project root with paths from it, so that the logs name no machine's folders
    environment = dict(os.environ)
    environment.update(
        FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=shown(out),
        FLAT_LIBS=" ".join(shown(file) for file in corner_libraries(corner)),
        FLAT_TOP_NETLIST=shown(arguments.top_netlist), FLAT_TILE_NETLIST=shown(arguments.tile_netlist),
        FLAT_TOP_SPEF=spef["top"], FLAT_TILE_SPEF=spef["tile"],
        FLAT_SDC=shown(arguments.sdc_dir / f"{mode}.sdc"))
    command = ["sta", "-no_splash", "-threads", str(arguments.threads), "-exit", "scripts/flat_timing.tcl"]
    log = out / f"session_{mode}_{corner}.log"
    start = time.time()
    with open(log, "w") as stream:
        status = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                timeout=arguments.timeout).returncode
    text = log.read_text()
    lines = text.splitlines()
    if status != 0 or not lines or lines[-1] != "flat: session done":
        tail = "\n".join(lines[-5:])
        raise FlatError(f"the {mode} {corner} session failed (exit {status}, log {shown(log)}):\n{tail}")

    # Fail on a cell without a timing model, physical-only cells aside
    missing = sorted(set(re.findall(r"module (\S+) not found", text)))
    missing = [name for name in missing if not re.match(r"(TAPCELL|FILLER|DECAP)", name)]
    if missing:
        raise FlatError(f"no Liberty model for {', '.join(missing)}")

    # Fail on a SPEF that names what the netlist does not hold
    unknown = [line for line in lines if re.match(r"^Warning \d+: .*\.spef line \d+, .* not found", line)]
    if unknown:
        raise FlatError(f"{len(unknown)} names in the SPEF are not in the netlist: {unknown[0]}")

    # Fail on a constraint that matches nothing
    constraints = text.split("flat: reading ", 1)[-1].split("flat: constraints read", 1)[0]
    unmatched = [line for line in constraints.splitlines() if re.search(r"^Warning.*not found", line)]
    if unmatched:
        raise FlatError(f"{len(unmatched)} constraints match nothing in {mode}: {unmatched[0]}")

    results = [RESULT.match(line) for line in lines if line.startswith("flat: result")]
    if len(results) != 1 or results[0] is None:
        raise FlatError(f"no readable result line in {shown(log)}")
    _, _, setup, hold, unconstrained, unannotated = results[0].groups()
    figures = dict(setup=float(setup), hold=float(hold), unconstrained=int(unconstrained),
                   unannotated=int(unannotated), bypasses=[], gates=[])

    # Read the reset pins' paths to the other clock's outputs, and the reset gate latches
    if mode == "func":
        figures["bypasses"] = [match.groups() for match in map(BYPASS.match, lines) if match]
        if [pin for pin, _, _, _ in figures["bypasses"]] != ["core_rst_n", "reg_rst_n"]:
            raise FlatError(f"the {mode} {corner} session gave no readable reset bypass count ({shown(log)})")
        counted = [re.match(r"^flat: (\d+) reset gate latches$", line) for line in lines]
        counted = [match for match in counted if match]
        figures["gates"] = [match.groups() for match in map(GATE.match, lines) if match]
        if len(counted) != 1 or int(counted[0].group(1)) != len(figures["gates"]):
            raise FlatError(f"the {mode} {corner} session gave no readable reset gate timing ({shown(log)})")
    print(f"flat: {mode} {corner}: setup {figures['setup']:.1f} ps, hold {figures['hold']:.1f} ps, "
          f"{unconstrained} unconstrained endpoints, {unannotated} loaded nets without parasitics "
          f"({time.time() - start:.0f} s)", flush=True)
    return figures, read_latencies(out / f"latency_{mode}_{corner}.txt")


def part(pin):
    return pin.split("/", 1)[0] if pin.startswith("u_tile_") else "top"


def judge_clock(mode, corner, clock, sinks, failures):
    """One row of the clock tree table, and any failure."""
    unclocked = [pin for late, _, pin in sinks if not math.isfinite(late)]
    if unclocked:
        failures.append(f"{mode} {corner} {clock}: {len(unclocked)} sinks get no clock edge (first {unclocked[0]})")
    late = sorted(sink for sink in sinks if math.isfinite(sink[0]))
    if not late:
        raise FlatError(f"{mode} {corner}: no sink of {clock} gets a clock edge")
    insertion, skew = late[-1][0], late[-1][0] - late[0][0]
    verdict = "reported"
    if corner == "slow":
        verdict = "pass"
        if insertion > INSERTION_LIMIT_PS or skew > SKEW_LIMIT_PS or unclocked:
            verdict = "FAIL"
            failures.append(f"{mode} {corner} {clock}: insertion {insertion:.1f} ps, skew {skew:.1f} ps")
    spread = []
    for name in sorted({part(pin) for _, _, pin in late}):
        values = [value for value, _, pin in late if part(pin) == name]
        spread.append(f"{name} {min(values):.0f} to {max(values):.0f}")
    return (f"{mode:<8}{corner:<8}{clock:<10}{len(sinks):>7}{late[0][0]:>9.1f}{insertion:>11.1f}{skew:>8.1f}  {verdict}\n"
            f"{'':<26}latest {late[-1][2]}, earliest {late[0][2]}\n"
            f"{'':<26}{', '.join(spread)}")


def main():
    parser = argparse.ArgumentParser(description="Flat timing of mvu_top with the tiles' netlists and parasitics")
    parser.add_argument("--top-netlist", type=Path, default=SIGNOFF_OUT / "mvu_top/layout/final.v",
                        help="netlist, or a database to write it from")
    parser.add_argument("--tile-netlist", type=Path, default=SIGNOFF_OUT / "mvu_tile/layout/final.v",
                        help="netlist, or a database to write it from")
    parser.add_argument("--top-spef", default=str(SIGNOFF_OUT / "mvu_top/parasitics/{tag}.spef"),
                        help="SPEF of the top; {corner} stands for slow or fast, {tag} for SS or FF")
    parser.add_argument("--tile-spef", default=str(SIGNOFF_OUT / "mvu_tile/parasitics/{tag}.spef"),
                        help="SPEF of the tile, read for each copy")
    parser.add_argument("--no-parasitics", action="store_true", help="time without wire parasitics")
    parser.add_argument("--sdc-dir", type=Path, default=ROOT / "flow/mvu_top", help="folder of func.sdc and shift.sdc")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--out", type=Path, default=ROOT / "build/owncheck/flat")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    arguments = parser.parse_args()
    for name in ("top_netlist", "tile_netlist", "sdc_dir", "out"):
        setattr(arguments, name, getattr(arguments, name).absolute())

    start = time.time()
    arguments.out.mkdir(parents=True, exist_ok=True)
    if arguments.no_parasitics:
        print(f"flat: {NO_PARASITICS}")

    # Run one session for each mode and corner
    timing_failures = []
    tree_failures = []
    slacks = []
    resets = []
    clocks = []
    try:
        if not shutil.which("sta"):
            raise FlatError("OpenSTA (sta) is not installed")
        arguments.top_netlist = netlist_of(arguments.top_netlist, arguments.out, "top")
        arguments.tile_netlist = netlist_of(arguments.tile_netlist, arguments.out, "tile")
        for mode in arguments.modes:
            if not (arguments.sdc_dir / f"{mode}.sdc").is_file():
                raise FlatError(f"no {mode}.sdc in {shown(arguments.sdc_dir)}")
        for mode in arguments.modes:
            for corner in arguments.corners:
                print(f"flat: running {mode} at the {corner} corner", flush=True)
                figures, sinks = run_session(arguments, mode, corner)
                verdict = "pass"
                if figures["setup"] < 0 or figures["hold"] < 0 or figures["unconstrained"] or figures["unannotated"]:
                    verdict = "FAIL"
                    timing_failures.append(
                        f"{mode} {corner}: setup {figures['setup']:.1f} ps, hold {figures['hold']:.1f} ps, "
                        f"{figures['unconstrained']} unconstrained, {figures['unannotated']} without parasitics")
                slacks.append(f"{mode:<8}{corner:<8}{figures['setup']:>10.1f}{figures['hold']:>10.1f}"
                              f"{figures['unconstrained']:>15}{figures['unannotated']:>14}  {verdict}")

                # Judge the reset pins against the other clock's outputs
                for pin, clock, count, first in figures["bypasses"]:
                    verdict = "pass"
                    if int(count):
                        verdict = "FAIL"
                        timing_failures.append(f"{mode} {corner}: {pin} reaches {count} {clock} outputs "
                                               f"outside a reset gate latch, first {first}")
                    resets.append(f"{mode} {corner}: {pin} to {clock} outputs outside a reset gate latch: "
                                  f"{count} paths  {verdict}")
                for name, slack, endpoint in figures["gates"]:
                    if slack is None:
                        timing_failures.append(f"{mode} {corner}: reset gate {name} drives no timed path")
                        resets.append(f"{mode} {corner}: reset gate {name}: no timed path  FAIL")
                        continue
                    verdict = "pass"
                    if float(slack) < 0:
                        verdict = "FAIL"
                        timing_failures.append(f"{mode} {corner}: reset gate {name} misses by {slack} ps at {endpoint}")
                    resets.append(f"{mode} {corner}: reset gate {name}, reset at its closing edge: slack "
                                  f"{float(slack):.1f} ps at {endpoint}  {verdict}")

                # Judge insertion delay and skew of each clock
                if sinks.get("none"):
                    tree_failures.append(f"{mode} {corner}: {len(sinks['none'])} sinks without exactly one clock")
                for clock in CLOCKS:
                    if clock not in sinks:
                        raise FlatError(f"{mode} {corner}: no sinks of {clock}")
                    clocks.append(judge_clock(mode, corner, clock, sinks[clock], tree_failures))
    except (FlatError, OSError, subprocess.TimeoutExpired) as error:
        timing_failures.append(f"could not run: {error}")
        tree_failures.append("could not run")
        print(f"flat: ERROR {error}")

    # Write both results
    source = [f"Top netlist {shown(arguments.top_netlist)}", f"Tile netlist {shown(arguments.tile_netlist)}, for each copy"]
    if arguments.no_parasitics:
        source.append(NO_PARASITICS)
    else:
        source.append(f"Parasitics {shown(arguments.top_spef)} and {shown(arguments.tile_spef)}")
    timing_verdict = "FLAT TIMING FAIL" if timing_failures else "FLAT TIMING PASS"
    timing = ["Flat timing of mvu_top with its four tiles", "", *source, "",
              f"{'Mode':<8}{'Corner':<8}{'Setup ps':>10}{'Hold ps':>10}{'Unconstrained':>15}{'Unannotated':>14}",
              *slacks, "", "Reset pins against the other clock's functional outputs:", *resets, "",
              *[f"Failure: {failure}" for failure in timing_failures], timing_verdict, ""]
    (arguments.out / "flat_timing.txt").write_text("\n".join(timing))

    tree_verdict = "CLOCK TREE FAIL" if tree_failures else "CLOCK TREE PASS"
    tree = ["Clock insertion delay and skew of mvu_top with its four tiles", "", *source, "",
            "Every register and memory clock pin is a sink. Latency is the late arrival of the rising edge "
            "from the clock port, with the port's driving cell and the derates of the mode's constraints. "
            "Skew is the largest less the smallest latency of a clock. The limits, "
            f"{INSERTION_LIMIT_PS:.0f} ps of insertion and {SKEW_LIMIT_PS:.0f} ps of skew, are judged "
            "at the slow corner.", "",
            f"{'Mode':<8}{'Corner':<8}{'Clock':<10}{'Sinks':>7}{'Min ps':>9}{'Insertion':>11}{'Skew':>8}",
            *clocks, "", *[f"Failure: {failure}" for failure in tree_failures], tree_verdict, ""]
    (arguments.out / "clock_tree.txt").write_text("\n".join(tree))

    for failure in timing_failures + tree_failures:
        print(f"flat: FAIL {failure}")
    print(f"flat: {timing_verdict}, {tree_verdict}; results in {shown(arguments.out / 'flat_timing.txt')} and "
          f"{shown(arguments.out / 'clock_tree.txt')} ({time.time() - start:.0f} s)")
    if arguments.no_parasitics:
        print(f"flat: {NO_PARASITICS}")
    failed = timing_failures or tree_failures
    print("FLAT FAIL" if failed else "FLAT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
