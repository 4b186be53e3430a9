# Top cell area by unit

import argparse
import collections
import os
import re
import sys
from pathlib import Path

import odb

PROJECT_ROOT = Path(__file__).resolve().parents[2]
TILE_MASTER = "mvu_tile"

# Units in table order. A cell that two units reach at the same depth goes
# to the one listed first.
UNITS = [
    ("Loop, reduce", r"u_loop\.u_reduce\."),
    ("Loop, scale buffer", r"u_loop\.u_scale_buffer\."),
    ("Loop, dequantizers", r"u_loop\.g_(row|slot)\[\d\]\.u_dequant\."),
    ("Loop, gate PWL segment select", r"u_loop\.g_(row|slot)\[\d\]\.u_pwl\.(slope|intercept|operand)\b"),
    ("Loop, gate PWL product and sum", r"u_loop\.g_(row|slot)\[\d\]\.u_pwl\."),
    ("Loop, cell update",
     r"u_loop\.(u_cell\.|u_cell_memory\.|previous_cell\b|cell_|u_cell_product_gate\.|u_forget_gate\.|forget_valid\b)"),
    ("Loop, tanh(c) PWL", r"u_loop\.u_cell_tanh\."),
    ("Loop, h product", r"u_loop\.u_hidden\."),
    ("Loop, stage tags and step settings",
     r"u_loop\.(g_stage\[\d+\]\.|stage_valid\b|step_|last_unit\b|last_row_mask\b|words_total\b|pair_tag\b|first_uses_tanh\b)"),
    ("Loop, o delay line", r"u_loop\.g_output_gate\[\d+\]\."),
    ("Loop, result packing", r"u_loop\.(result_|u_result_gate\.)"),
    ("Output queue", r"u_output_if\."),
    ("Sequencer", r"u_sequencer\."),
    ("Register file", r"u_regfile\."),
    ("Register port", r"u_regport\."),
    ("Vector buffer", r"u_vector_buffer\."),
    ("Input interface", r"u_input_if\."),
    ("Reset synchronizers", r"u_\w+_reset_(reg_)?sync\."),
]

# Output ports by the unit that drives them
PORT_UNITS = [
    ("Output queue", r"(out_valid|out_data|out_last)\b"),
    ("Input interface", r"in_ready\b"),
    ("Register port", r"(reg_ack|reg_rdata)\b"),
]

# Cells that the flow added, kept in rows of their own
ADDED = [
    ("Port buffers", r"(input|output)(\d+|_\w+)$"),
    ("Clock tree", r"(clkbuf_|clkload\d|clock_(?!pad_)|eco_clock_split)"),
    ("Clock balance pads", r"clock_pad_\d+$"),
    ("Hold buffers", r"hold\d+$"),
    ("Other repair buffers", r"(place|wire|load_slew|rebuffer|split)\d+$"),
]

TILE_PINS = "Logic into tile pins"
UNREACHED = "Not reached"
ANONYMOUS = re.compile(r"_\d+_$")
CHAIN_MASTER = re.compile(r"(BUF|INV|HB|CKINV)")
HOLD_CLASSES = ["scan link", "to a tile pin", "from a tile pin", "from or to a top port",
                "inside the spine", "other"]


def relative(path):
    absolute = Path(os.path.abspath(path))
    for root, shown in ((PROJECT_ROOT, ""), ((PROJECT_ROOT / "build").resolve(), "build/")):
        try:
            return shown + str(absolute.relative_to(root))
        except ValueError:
            pass
        try:
            return shown + str(absolute.resolve().relative_to(root))
        except ValueError:
            pass
    return absolute.name


def plain(name):
    return name.replace("\\", "")


def bus(name):
    return re.sub(r"\[\d+\]$", "", plain(name))


def first_match(rules, name):
    for label, pattern in rules:
        if re.match(pattern, name):
            return label
    return None


class Netlist:
    def __init__(self, block):
        dbu = block.getDbUnitsPerMicron()
        self.master = {}
        self.area = {}
        self.kind = {}
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.excluded = collections.Counter()
        self.excluded_area = collections.Counter()

        for inst in block.getInsts():
            master = inst.getMaster()
            name = plain(inst.getName())
            area = master.getWidth() * master.getHeight() / dbu / dbu
            if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
                group = re.match(r"[A-Z]+", master.getName()).group(0)
                self.excluded[group] += 1
                self.excluded_area[group] += area
                continue
            if master.getName() == TILE_MASTER:
                self.kind[name] = "tile"
            elif master.isBlock():
                self.kind[name] = "memory"
            elif master.isSequential():
                self.kind[name] = "register"
            else:
                self.kind[name] = "logic"
            self.master[name] = master.getName()
            self.area[name] = area

            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND"):
                    continue
                net_name = plain(net.getName())
                pin = iterm.getMTerm().getName()
                is_clock = iterm.getMTerm().getSigType() == "CLOCK" or net.getSigType() == "CLOCK"
                if iterm.isOutputSignal():
                    self.outputs[name].append(net_name)
                    self.driver[net_name] = ("cell", name, pin)
                elif iterm.isInputSignal():
                    self.loads[net_name].append(("cell", name, pin))
                    if not is_clock:
                        self.inputs[name].append((net_name, pin))

        for bterm in block.getBTerms():
            net = bterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            net_name = plain(net.getName())
            if bterm.getIoType() == "INPUT":
                self.driver[net_name] = ("port", plain(bterm.getName()), None)
            elif bterm.getIoType() == "OUTPUT":
                self.loads[net_name].append(("port", plain(bterm.getName()), None))

    def cells(self):
        return [name for name, kind in self.kind.items() if kind in ("register", "logic")]

    def driver_cell(self, net_name):
        driver = self.driver.get(net_name)
        if driver and driver[0] == "cell":
            return driver[1]
        return None


def classify_by_name(netlist):
    labels = {}
    for name in netlist.cells():
        added = first_match(ADDED, name)
        if added:
            labels[name] = added
        elif not ANONYMOUS.match(name):
            labels[name] = first_match(UNITS, name) or UNREACHED
    return labels


def attribute(netlist, labels):
    order = [label for label, _ in UNITS] + [TILE_PINS]
    index = {label: position for position, label in enumerate(order)}

    # Stop at named registers, clock gates, macros and ports. Pass through
    # the anonymous registers (sequencer bits that synthesis renamed),
    # because they have no unit of their own to stop at.
    def passes(name):
        kind = netlist.kind.get(name)
        if kind == "logic":
            return True
        return kind == "register" and ANONYMOUS.match(name) is not None

    # Seed the search from every data input of a sink
    level = collections.defaultdict(set)
    for name, kind in netlist.kind.items():
        if kind == "tile":
            unit = TILE_PINS
        elif kind == "memory" or (kind == "register" and not ANONYMOUS.match(name)):
            unit = first_match(UNITS, name)
        else:
            continue
        if unit is None:
            continue
        for net_name, _ in netlist.inputs[name]:
            driver = netlist.driver_cell(net_name)
            if driver and passes(driver):
                level[driver].add(index[unit])
    for net_name, loads in netlist.loads.items():
        for kind, name, _ in loads:
            unit = first_match(PORT_UNITS, name) if kind == "port" else None
            driver = netlist.driver_cell(net_name)
            if unit and driver and passes(driver):
                level[driver].add(index[unit])

    # Walk back one level of logic at a time
    reached = {}
    depth = 0
    while level:
        depth += 1
        reached.update(level)
        following = collections.defaultdict(set)
        for name, units in level.items():
            for net_name, _ in netlist.inputs[name]:
                driver = netlist.driver_cell(net_name)
                if driver and passes(driver) and driver not in reached:
                    following[driver] |= units
        level = following
    print(f"area by unit: {len(reached):,} cells reached within {depth} levels", file=sys.stderr)

    shared = set()
    for name in netlist.cells():
        if name in labels:
            continue
        units = reached.get(name)
        if not units:
            labels[name] = UNREACHED
            continue
        labels[name] = order[min(units)]
        if len(units) > 1:
            shared.add(name)
    return shared


def table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(value)) for value in column) for column in columns]
    numeric = [all(re.fullmatch(r"[\d,.+-]+", str(value)) for value in column[1:]) for column in columns]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        cells = []
        for value, width, right in zip(values, widths, numeric):
            text = str(value)
            cells.append(text.rjust(width) if right else text.ljust(width))
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def area_table(netlist, labels, shared):
    named = collections.Counter()
    attributed = collections.Counter()
    shared_count = collections.Counter()
    cells = collections.Counter()
    area = collections.Counter()
    for name in netlist.cells():
        label = labels[name]
        cells[label] += 1
        area[label] += netlist.area[name]
        if ANONYMOUS.match(name) and label not in dict(ADDED):
            attributed[label] += 1
        else:
            named[label] += 1
        if name in shared:
            shared_count[label] += 1

    order = [label for label, _ in UNITS] + [TILE_PINS, UNREACHED] + [label for label, _ in ADDED]
    total_area = sum(area.values())
    rows = []
    for label in order:
        if label in (TILE_PINS, UNREACHED) and cells[label] == 0:
            continue
        rows.append([label, f"{named[label]:,}", f"{attributed[label]:,}", f"{shared_count[label]:,}",
                     f"{cells[label]:,}", f"{area[label]:,.2f}", f"{100 * area[label] / total_area:.1f}"])
    rows.append(["Total", f"{sum(named.values()):,}", f"{sum(attributed.values()):,}",
                 f"{sum(shared_count.values()):,}", f"{sum(cells.values()):,}", f"{total_area:,.2f}", "100.0"])
    header = ["Unit", "Named", "Attributed", "Shared", "Cells", "Area (um2)", "Area (%)"]
    return table(header, rows), sum(cells.values()), total_area


class HoldChains:
    def __init__(self, netlist, labels):
        self.netlist = netlist
        self.labels = labels

    def is_chain_cell(self, name):
        if self.netlist.kind.get(name) != "logic":
            return False
        if self.labels.get(name) in ("Clock tree", "Clock balance pads"):
            return False
        return CHAIN_MASTER.match(self.netlist.master[name]) is not None

    def source(self, name):
        seen = set()
        while name not in seen:
            seen.add(name)
            net_name = self.netlist.inputs[name][0][0]
            driver = self.netlist.driver.get(net_name)
            if driver is None:
                return None
            if driver[0] == "cell" and self.is_chain_cell(driver[1]):
                name = driver[1]
                continue
            return driver
        return None

    def sinks(self, name):
        found = []
        stack = [name]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for net_name in self.netlist.outputs[current]:
                for load in self.netlist.loads[net_name]:
                    if load[0] == "cell" and self.is_chain_cell(load[1]):
                        stack.append(load[1])
                    else:
                        found.append(load)
        return found

    def is_scan_load(self, load):
        kind, name, pin = load
        if kind == "port":
            return bus(name) == "scan_out"
        if self.netlist.kind[name] == "tile":
            return bus(pin) == "scan_in"
        return pin == "SI" and self.netlist.master[name].startswith("SDFH")

    def classify(self, driver, loads):
        if loads and all(self.is_scan_load(load) for load in loads):
            return "scan link"
        if any(load[0] == "cell" and self.netlist.kind[load[1]] == "tile" for load in loads):
            return "to a tile pin"
        if driver and driver[0] == "cell" and self.netlist.kind[driver[1]] == "tile":
            return "from a tile pin"
        if (driver and driver[0] == "port") or any(load[0] == "port" for load in loads):
            return "from or to a top port"
        if driver and loads:
            return "inside the spine"
        return "other"

    def ports_behind(self, driver):
        ports = set()
        stack = [driver[1]]
        seen = set()
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            for net_name, _ in self.netlist.inputs[name]:
                source = self.netlist.driver.get(net_name)
                if source is None:
                    continue
                if source[0] == "port":
                    ports.add(bus(source[1]))
                elif self.netlist.kind[source[1]] == "logic":
                    stack.append(source[1])
        return ports

    def describe(self, pin):
        if pin is None:
            return "none"
        kind, name, terminal = pin
        if kind == "port":
            return f"port {bus(name)}"
        if self.netlist.kind[name] == "tile":
            return f"tile {bus(terminal)}"
        return self.labels.get(name, UNREACHED)

    def describe_loads(self, loads):
        roles = collections.defaultdict(set)
        for load in loads:
            scan = load[0] == "cell" and load[2] == "SI"
            roles[self.describe(load)].add("SI" if scan else "data")
        if len(roles) > 2:
            return f"{len(roles)} units"
        parts = []
        for unit in sorted(roles):
            if roles[unit] == {"SI"}:
                parts.append(f"{unit} (SI)")
            elif len(roles[unit]) == 2:
                parts.append(f"{unit} (data and SI)")
            else:
                parts.append(unit)
        return " and ".join(parts)


def hold_tables(netlist, labels):
    chains = HoldChains(netlist, labels)
    holds = [name for name in netlist.cells() if labels[name] == "Hold buffers"]
    count = collections.Counter()
    area = collections.Counter()
    pairs = collections.defaultdict(collections.Counter)
    behind_logic = 0
    behind_ports = collections.Counter()
    for name in holds:
        driver = chains.source(name)
        loads = chains.sinks(name)
        kind = chains.classify(driver, loads)
        count[kind] += 1
        area[kind] += netlist.area[name]
        pairs[kind][(chains.describe(driver), chains.describe_loads(loads))] += 1

        # Note spine chains whose driving logic is fed from an input port
        if kind == "inside the spine" and netlist.kind[driver[1]] == "logic":
            behind_logic += 1
            ports = chains.ports_behind(driver)
            if ports:
                behind_ports[", ".join(sorted(ports))] += 1

    rows = []
    for kind in HOLD_CLASSES:
        largest = "none"
        if pairs[kind]:
            (driver, load), number = pairs[kind].most_common(1)[0]
            largest = f"{driver} to {load} ({number})"
        rows.append([kind, f"{count[kind]:,}", f"{area[kind]:,.2f}", largest])
    rows.append(["Total", f"{sum(count.values()):,}", f"{sum(area.values()):,.2f}", ""])
    text = [table(["Path class", "Hold buffers", "Area (um2)", "Largest driver and load pair"], rows)]

    for kind, _ in count.most_common(2):
        rows = [[driver, load, number] for (driver, load), number in pairs[kind].most_common(10)]
        text.append("")
        text.append(f"Largest pairs, {kind} ({count[kind]:,} hold buffers, {len(pairs[kind])} pairs):")
        text.append("")
        text.append(table(["Driver", "Loads", "Hold buffers"], rows))

    ported = sum(behind_ports.values())
    listed = "; ".join(f"{ports} ({number})" for ports, number in behind_ports.most_common(3))
    text.append("")
    text.append(f"Of the {count['inside the spine']} spine hold buffers, {behind_logic} are driven by logic, "
                f"and {ported} of those have input ports in that logic's fan-in: {listed or 'none'}.")

    # Look for delay cells under other names
    others = collections.Counter()
    for name in netlist.cells():
        master = netlist.master[name]
        if master.startswith(("HB", "DLY")) and labels[name] != "Hold buffers":
            others[labels[name]] += 1
    return "\n".join(text), len(holds), others


def parse_arguments():
    parser = argparse.ArgumentParser(description="Cells and area of the top's own logic by unit, and its hold buffers by path class.")
    parser.add_argument("database", help="routed top (.odb)")
    parser.add_argument("--out", help="write the tables to this file too")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    database = relative(arguments.database)
    print(f"area by unit: reading {database}", file=sys.stderr)
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    block = db.getChip().getBlock()
    netlist = Netlist(block)

    print(f"area by unit: {len(netlist.cells()):,} cells, attributing", file=sys.stderr)
    labels = classify_by_name(netlist)
    shared = attribute(netlist, labels)
    area_text, cell_count, cell_area = area_table(netlist, labels, shared)
    hold_text, hold_count, others = hold_tables(netlist, labels)

    excluded = ", ".join(f"{netlist.excluded[group]:,} {group} ({netlist.excluded_area[group]:,.2f} um2)"
                         for group in ("TAPCELL", "FILLER", "DECAP"))
    other_delay = ", ".join(f"{number} in {label}" for label, number in others.items()) or "none"
    lines = [
        f"Database: {database}",
        "",
        area_text,
        "",
        "Named cells keep the unit of their name. An anonymous cell goes to the unit of the register, "
        "clock gate, memory input or output port that its output reaches through the fewest cells, "
        f"and the {len(shared)} cells reached at the same depth from several units go to the unit "
        "listed first (Shared). Flow-added buffers and clock cells keep rows of their own.",
        "",
        f"Not counted: {excluded}.",
        "",
        hold_text,
        "",
        f"Hold buffers named hold*: {hold_count:,}. HB* or DLY* cells under other names: {other_delay}.",
    ]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        Path(arguments.out).write_text(text)
        print(f"area by unit: wrote {relative(arguments.out)}", file=sys.stderr)
    print(f"area by unit: {cell_count:,} cells, {cell_area:,.2f} um2", file=sys.stderr)


main()
