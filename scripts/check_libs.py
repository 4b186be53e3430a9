# Library set check

import argparse
import gzip
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SLVT_NAME = re.compile(r"SLVT|_SL(_|\.|$)")
LIBERTY_CELL = re.compile(rb'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', re.M)
LEF_MACRO = re.compile(rb"^\s*MACRO\s+(\S+)", re.M)
SLVT_CELL = re.compile(rb"_SL$")
FLOW_LISTS = ["LIB_FILES", "SLOW_LIB_FILES", "TYPICAL_LIB_FILES", "FAST_LIB_FILES", "ADDITIONAL_LIBS",
              "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "GDS_FILES"]


def slvt_cells(path):
    """SLVT cell names that a Liberty or LEF file defines."""
    name = path.name
    if name.endswith((".lib", ".lib.gz")):
        data = gzip.open(path).read() if name.endswith(".gz") else path.read_bytes()
        cells = LIBERTY_CELL.findall(data)
    elif name.endswith(".lef"):
        cells = LEF_MACRO.findall(path.read_bytes())
    else:
        return []
    return [cell.decode() for cell in cells if SLVT_CELL.search(cell)]


def flow_lists(config, platform, flow_home, scratch):
    """The library and LEF lists that ORFS builds from a design's config.mk on this library set."""
    command = ["make", "--no-print-directory", "-f", f"{flow_home}/Makefile", f"DESIGN_CONFIG={config}",
               f"WORK_HOME={scratch}", f"FLOW_HOME={flow_home}", f"PLATFORM_DIR={platform}"]
    command += [f"print-{name}" for name in FLOW_LISTS]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"ORFS could not read {config} on {platform}:\n{result.stdout}{result.stderr}")
    lists = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(": ")
        if name in FLOW_LISTS:
            lists[name] = value.split()
    missing = [name for name in FLOW_LISTS if name not in lists]
    if missing:
        raise RuntimeError(f"ORFS printed no {', '.join(missing)} for {config}")
    return lists


def main():
    parser = argparse.ArgumentParser(description="Fails on any SLVT view in the library set or in the flow's lists")
    parser.add_argument("--platform", type=Path, default=ROOT / "build/platform/asap7")
    parser.add_argument("--configs", nargs="+", type=Path,
                        default=[ROOT / "flow/mvu_tile/config.mk", ROOT / "flow/mvu_top/config.mk"])
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    arguments = parser.parse_args()
    platform = arguments.platform.resolve()
    faults = []

    if not (platform / "config.mk").is_file():
        print(f"libs: no library set at {platform} (make libs builds it)")
        print("LIBS FAIL")
        return 1

    # Check the name and cells of every view in the set
    files = sorted(path for path in platform.rglob("*") if path.is_file())
    print(f"libs: reading {len(files)} files of {platform}", flush=True)
    for path in files:
        relative = path.relative_to(platform)
        if SLVT_NAME.search(path.name):
            faults.append(f"SLVT view in the set: {relative}")
        cells = slvt_cells(path)
        if cells:
            faults.append(f"{relative} defines {len(cells)} SLVT cells ({cells[0]} first)")

    # Check the lists that the flow of each level reads
    with tempfile.TemporaryDirectory(prefix="check_libs_") as scratch:
        for config in arguments.configs:
            print(f"libs: reading the flow's lists of {config}", flush=True)
            try:
                lists = flow_lists(config.resolve(), platform, arguments.flow_home, scratch)
            except RuntimeError as error:
                faults.append(str(error))
                continue
            entries = sorted({entry for values in lists.values() for entry in values})
            for entry in entries:
                path = Path(entry)
                listed_in = ", ".join(name for name, values in lists.items() if entry in values)
                if SLVT_NAME.search(path.name):
                    faults.append(f"{config.parent.name} lists an SLVT view in {listed_in}: {entry}")
                if path.is_relative_to(platform) and not path.is_file():
                    faults.append(f"{config.parent.name} lists {entry} in {listed_in}, which is not in the set")
            inside = sum(Path(entry).is_relative_to(platform) for entry in entries)
            print(f"libs: {config.parent.name}: {len(entries)} files listed, {inside} of them from the set")

    for fault in faults:
        print(f"libs: {fault}")
    verdict = "LIBS FAIL" if faults else "LIBS PASS"
    if not faults:
        print(f"libs: no SLVT file or cell in {platform} or in the lists of {len(arguments.configs)} flows")
    print(verdict)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
