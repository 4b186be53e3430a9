#!/usr/bin/env python3
# Flat timing self-test

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLAT = ROOT / "scripts/flat_timing.py"
WORK = ROOT / "build/owncheck/flat_selftest"
PLACED = {"top": ROOT / "build/mvu_top/results/asap7/mvu_top/base/3_place.odb",
          "tile": ROOT / "build/mvu_tile/results/asap7/mvu_tile/base/3_place.odb"}
DELAY_CELL = "BUFx2_ASAP7_75t_R"
DELAY_STAGES = 30
TIGHTER_PS = 500


def run_flat(name, top, tile, *options):
    print(f"selftest: running {name}", flush=True)
    out = WORK / name
    command = [sys.executable, str(FLAT), "--top-netlist", str(top), "--tile-netlist", str(tile),
               "--modes", "func", "--corners", "slow", "--out", str(out), *options]
    result = subprocess.run(command, capture_output=True, text=True)
    (WORK / f"{name}.log").write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout, out


def slack_row(out):
    """Setup, hold and unconstrained count of the func slow session."""
    text = (out / "flat_timing.txt").read_text()
    match = re.search(r"^func +slow +(\S+) +(\S+) +(\d+)", text, re.M)
    if not match:
        raise ValueError(f"no func slow row in {out / 'flat_timing.txt'}")
    return float(match.group(1)), float(match.group(2)), int(match.group(3))


def latencies(out):
    found = {}
    for line in (out / "latency_func_slow.txt").read_text().splitlines():
        if not line.startswith("#"):
            clock, late, _, pin = line.split()
            found[pin] = (clock, float(late))
    return found


def write_netlist(database, path):
    script = WORK / f"write_{path.stem}.tcl"
    script.write_text(f"read_db {{{database}}}\nwrite_verilog {{{path}}}\n")
    subprocess.run(["openroad", "-no_init", "-threads", "2", "-exit", str(script)],
                   check=True, capture_output=True)


def delay_clock(netlist, pin, out):
    """Copy of the netlist with a chain of buffers ahead of one register's clock pin."""
    instance, port = pin.rsplit("/", 1)
    text = netlist.read_text()
    header = re.search(r"^ \S+ " + re.escape("\\" + instance + " ") + r" *\(", text, re.M) \
        or re.search(r"^ \S+ " + re.escape(instance) + r" *\(", text, re.M)
    end = text.index(";", header.start())
    block = text[header.start():end]
    connection = re.search(r"\." + port + r"\(([^()]*)\)", block)
    source = connection.group(1).strip()

    nets = [f"selftest_delay_{stage}" for stage in range(DELAY_STAGES)]
    lines = [f" wire {net};" for net in nets]
    previous = source
    for stage, net in enumerate(nets):
        lines.append(f" {DELAY_CELL} selftest_delay_buffer_{stage} (.A({previous} ), .Y({net}));")
        previous = net
    block = block.replace(connection.group(0), f".{port}({nets[-1]})")
    text = text[:header.start()] + "\n".join(lines) + "\n" + block + text[end:]
    out.write_text(text)


def bypass_gate(netlist, out):
    """Copy of the netlist in which a buffer from the reset gate latch's D drives the latch's loads."""
    text = netlist.read_text()
    header = re.search(r"^\s*DHLx\S+ +(\S+) +\(", text, re.M)
    if not header:
        raise SystemExit("selftest: no reset gate latch in the top's netlist\nselftest: FAIL")
    end = text.index(";", header.start())
    block = text[header.start():end]
    data = re.search(r"\.D\(([^()]*)\)", block).group(1).strip()
    output = re.search(r"\.Q\(([^()]*)\)", block)
    lines = [" wire selftest_open;", f" {DELAY_CELL} selftest_bypass (.A({data} ), .Y({output.group(1).strip()} ));"]
    block = block.replace(output.group(0), ".Q(selftest_open)")
    out.write_text(text[:header.start()] + "\n".join(lines) + "\n" + block + text[end:])
    return header.group(1)


def main():
    parser = argparse.ArgumentParser(description="Run the flat timing on damaged inputs; each must fail")
    parser.add_argument("--top-netlist", type=Path)
    parser.add_argument("--tile-netlist", type=Path)
    arguments = parser.parse_args()
    if WORK.exists():
        shutil.rmtree(WORK)
    WORK.mkdir(parents=True)

    # Write the placed netlists unless netlists were given
    top, tile = arguments.top_netlist, arguments.tile_netlist
    if top is None or tile is None:
        print("selftest: writing the placed netlists", flush=True)
        top, tile = WORK / "top.v", WORK / "tile.v"
        write_netlist(PLACED["top"], top)
        write_netlist(PLACED["tile"], tile)
    flags = ["--no-parasitics"]
    failures = []

    def judge(name, status, problems):
        if status == 0:
            problems.append("the run passed")
        if problems:
            failures.append(name)
            print(f"selftest: {name}: WRONG: {'; '.join(problems)}")
        else:
            print(f"selftest: {name}: failed as expected")

    # Run the clean inputs as the reference
    status, _, clean = run_flat("clean", top, tile, *flags)
    setup, hold, unconstrained = slack_row(clean)
    reference = latencies(clean)
    print(f"selftest: clean: setup {setup:.1f} ps, hold {hold:.1f} ps, {unconstrained} unconstrained, "
          f"{'passed' if status == 0 else 'failed'}")
    if status != 0:
        print("selftest: note: the clean inputs fail too, so each case is judged by its figures against them")

    # Delay the latest sink of core_clk by a buffer chain, in the tile's netlist
    # when the sink is in a tile, so that insertion delay and skew must grow
    late = {pin: value for pin, (clock, value) in reference.items() if clock == "core_clk"}
    latest = max(late, key=late.get)
    local = latest.split("/", 1)[1] if latest.startswith("u_tile_") else latest
    if latest.startswith("u_tile_"):
        delay_clock(tile, local, WORK / "delayed.v")
        netlists = (top, WORK / "delayed.v")
    else:
        delay_clock(top, local, WORK / "delayed.v")
        netlists = (WORK / "delayed.v", tile)
    status, output, delayed = run_flat("delayed", *netlists, *flags)
    after = latencies(delayed)
    after_late = {pin: value for pin, (clock, value) in after.items() if clock == "core_clk"}
    after_latest = max(after_late, key=after_late.get)
    growth = after_late[after_latest] - late[latest]
    print(f"selftest: delayed: {DELAY_STAGES} x {DELAY_CELL} ahead of {local}; insertion "
          f"{late[latest]:.1f} ps before, {after_late[after_latest]:.1f} ps after, at {after_latest}")
    problems = []
    if growth < 100:
        problems.append(f"insertion grew by {growth:.1f} ps only")
    if not after_latest.endswith(local):
        problems.append(f"the latest sink is {after_latest}, not the delayed one")
    named = re.search(r"^func +slow +core_clk .*\n +latest (\S+),", (delayed / "clock_tree.txt").read_text(), re.M)
    if not named or not named.group(1).endswith(local):
        problems.append("the clock tree result does not name the delayed sink as the latest")
    judge("delayed", status, problems)

    # Tighten the functional period, and drop the output stream's output delays
    constraints = {"tight": WORK / "tight", "unconstrained": WORK / "unconstrained"}
    func = (ROOT / "flow/mvu_top/func.sdc").read_text()
    tight = func.replace("-period 1111 ", f"-period {1111 - TIGHTER_PS} ", 1)
    loose = "\n".join(line for line in func.splitlines()
                      if not (line.startswith("set_output_delay") and "out_valid out_data" in line))
    for name, text in (("tight", tight), ("unconstrained", loose)):
        if text == func:
            raise SystemExit(f"selftest: could not make the {name} constraints\nselftest: FAIL")
        constraints[name].mkdir()
        (constraints[name] / "func.sdc").write_text(text)

    status, _, out = run_flat("tight", top, tile, *flags, "--sdc-dir", str(constraints["tight"]))
    tight_setup = slack_row(out)[0]
    print(f"selftest: tight: period {1111 - TIGHTER_PS} ps, setup {tight_setup:.1f} ps against {setup:.1f} ps")
    judge("tight", status, [] if tight_setup <= setup - TIGHTER_PS + 50 and tight_setup < 0
          else ["setup did not fall with the period"])

    status, _, out = run_flat("unconstrained", top, tile, *flags, "--sdc-dir", str(constraints["unconstrained"]))
    count = slack_row(out)[2]
    print(f"selftest: unconstrained: {count} unconstrained endpoints")
    judge("unconstrained", status, [] if count >= 66 else ["the 66 stream outputs are not counted"])

    # Let the reset gate latch be bypassed, so that core_rst_n reaches reg_ack
    # and reg_rdata at any phase of reg_clk
    latch = bypass_gate(top, WORK / "bypass.v")
    status, output, _ = run_flat("bypass", WORK / "bypass.v", tile, *flags)
    print(f"selftest: bypass: a buffer drives the loads of {latch} from its D")
    judge("bypass", status, [] if re.search(r"core_rst_n reaches \d+ reg_clk outputs outside a reset gate latch", output)
          else ["the bypass was not named"])

    # Ask for parasitics that do not exist
    status, output, _ = run_flat("no_spef", top, tile, "--top-spef", str(WORK / "none_{corner}.spef"),
                                 "--tile-spef", str(WORK / "none_{corner}.spef"))
    judge("no_spef", status, [] if "no top SPEF" in output else ["the missing SPEF was not named"])

    if failures:
        print(f"selftest: FAIL ({', '.join(failures)})")
        return 1
    print("selftest: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
