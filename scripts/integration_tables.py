# Integration note tables of the top

import argparse
import re
import sys
import textwrap
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
TILE_MASTER = "mvu_tile"
CLOCK_PIN = "core_clk"
PIN_ORDER = [
    "core_clk", "in_valid", "in_data", "in_last", "in_ready", "out_valid", "out_data", "out_last",
    "out_ready", "core_rst_n", "reg_clk", "reg_rst_n", "reg_req", "reg_write", "reg_addr", "reg_wdata",
    "reg_ack", "reg_rdata", "scan_en", "scan_mode", "scan_in", "scan_out",
]
PIN_GROUPS = [
    ("stream and reset", re.compile(r"^(in_|out_|core_rst_n)"), "south", "spine"),
    ("register port", re.compile(r"^reg_"), "west", "mid channel"),
    ("scan", re.compile(r"^scan_"), "north", "spine"),
]
# Memory grid straps run up to 1.3 um past their memory to reach an M8
# strap. Die grid straps that cross a memory run past it by far more.
MEMORY_REACH_UM = 2.0
# Channel straps run up to 0.2 um into a tile to meet the rails, so only a
# strap that reaches more than 1 um into a tile counts as over it.
TILE_REACH_UM = 1.0


def fail(message):
    print(f"integration_tables: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"integration_tables: {message}", file=sys.stderr, flush=True)


def shown(path):
    # Name files in the build cache through the build/ link
    path = Path(path).resolve()
    for name in (ROOT / "build", ROOT):
        if path.is_relative_to(name.resolve()):
            return str((name / path.relative_to(name.resolve())).relative_to(ROOT))
    return path.name


def number(value):
    text = f"{value:.3f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def counted(counter):
    if len(counter) == 1:
        return str(next(iter(counter)))
    return ", ".join(f"{key} ({count})" for key, count in counter.most_common())


def joined(items):
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def span(values, axis):
    low, high = min(values), max(values)
    return f"{axis} {low:.3f}" if abs(high - low) < 0.0005 else f"{axis} {low:.3f} to {high:.3f}"


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def list_table(title, widths, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in rows:
        for index, cell in enumerate(row):
            lines += textwrap.wrap(cell, 79, initial_indent="   * - " if index == 0 else "     - ",
                                   subsequent_indent="       ", break_on_hyphens=False, break_long_words=False)
    return "\n".join(lines)


def read_lef(path, die):
    # Read the abstract's pins and obstructions, in die coordinates
    size = None
    pins = {}
    obstructions = defaultdict(list)
    pin = layer = None
    in_obstruction = False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "boxes": []}
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] in ("DIRECTION", "USE") and pin:
            pins[pin][words[0].lower()] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = [float(value) for value in words[-4:]]
            box = (box[0] + die[0], box[1] + die[1], box[2] + die[0], box[3] + die[1])
            if in_obstruction:
                obstructions[layer].append(box)
            elif pin:
                pins[pin]["boxes"].append((layer, box))
        elif words[0] == "END" and len(words) > 1 and words[1] in (pin, "OBS"):
            pin = None
            in_obstruction = False
    if size is None or not pins:
        fail(f"{shown(path)} holds no macro SIZE or no PIN")
    return size, pins, obstructions


def straps_text(net, lines, axis, along):
    # Describe one net's strap centre lines and their extent
    centres = sorted({round(centre, 3) for centre, _, _ in lines})
    low = min(start for _, start, _ in lines)
    high = max(end for _, _, end in lines)
    if len(centres) == 1:
        return f"{net} one strap at {axis} = {centres[0]:.3f}, {along} {low:.3f} to {high:.3f}"
    steps = Counter(round(second - first, 3) for first, second in zip(centres, centres[1:]))
    step, regular = steps.most_common(1)[0]
    if regular == len(centres) - 1:
        where = f"centres at {axis} = {centres[0]:.3f} + {number(step)} k um (k = 0 to {len(centres) - 1})"
    else:
        where = (f"{len(centres)} straps from {axis} = {centres[0]:.3f} to {centres[-1]:.3f}, "
                 f"{number(step)} um apart at {regular} of {len(centres) - 1} steps")
    return f"{net} {where}, {along} {low:.3f} to {high:.3f}"


def pad_start(groups, pitch, half):
    # Find the first pad centre that keeps every group of points under its pad
    low = max(high - half - pitch * index for index, (_, high) in enumerate(groups))
    high = min(low_edge + half - pitch * index for index, (low_edge, _) in enumerate(groups))
    if low > high + 0.001:
        fail(f"the bump points do not fit {number(2 * half)}-um pads on a {number(pitch)}-um pitch")
    return (low + high) / 2


def clusters(values, gap):
    values = sorted(set(values))
    groups = [[values[0]]]
    for value in values[1:]:
        if value - groups[-1][-1] > gap:
            groups.append([])
        groups[-1].append(value)
    return [(group[0], group[-1]) for group in groups]


def main():
    parser = argparse.ArgumentParser(description="Print the integration notes' outline, pin, power grid "
                                                 "and bump tables from the top's database.")
    parser.add_argument("odb", help="top database, 2_floorplan.odb or later")
    parser.add_argument("--lef", help="abstract LEF of the top, for the pins and the obstructions")
    parser.add_argument("--bumps", default=str(ROOT / "flow/mvu_top/bumps.toml"), help="bump source points")
    arguments = parser.parse_args()
    tables = []

    # Read the database
    if not Path(arguments.odb).is_file():
        fail(f"no database {shown(arguments.odb)}")
    progress(f"reading {shown(arguments.odb)}")
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{shown(arguments.odb)} holds no design")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def box_um(box):
        return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)

    die = box_um(block.getDieArea())
    core = box_um(block.getCoreArea())
    width, height = die[2] - die[0], die[3] - die[1]
    source = f"database {shown(arguments.odb)}"

    # Find the tiles, the spine and the mid channel
    tiles = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == TILE_MASTER),
                   key=lambda inst: inst.getName())
    if not tiles:
        fail(f"no instance of {TILE_MASTER} in {shown(arguments.odb)}")
    boxes = {inst.getName(): box_um(inst.getBBox()) for inst in tiles}
    middle = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    west = [box for box in boxes.values() if box[2] <= middle[0]]
    east = [box for box in boxes.values() if box[0] >= middle[0]]
    south = [box for box in boxes.values() if box[3] <= middle[1]]
    north = [box for box in boxes.values() if box[1] >= middle[1]]
    if not (west and east and south and north):
        fail("the tiles do not lie in four quadrants, so the spine and mid channel are not defined")
    spine = (max(box[2] for box in west), min(box[0] for box in east))
    channel = (max(box[3] for box in south), min(box[1] for box in north))
    progress(f"outline: {width:.3f} x {height:.3f} um, {len(tiles)} tiles")

    # Collect the supply nets' special wires
    supplies = {}
    for kind, name in (("POWER", "VDD"), ("GROUND", "VSS")):
        nets = [net for net in block.getNets() if net.getSigType() == kind]
        if len(nets) != 1:
            fail(f"expected one {kind} net, found {len(nets)}")
        supplies[name] = nets[0]
    memories = [box_um(inst.getBBox()) for inst in block.getInsts()
                if inst.getMaster().isBlock() and inst.getMaster().getName() != TILE_MASTER]
    die_grid = defaultdict(lambda: defaultdict(list))
    memory_grid = defaultdict(lambda: defaultdict(list))
    patches = defaultdict(Counter)
    kinds = defaultdict(set)
    for name, net in supplies.items():
        wires = [wire for swire in net.getSWires() for wire in swire.getWires() if not wire.isVia()]
        if not wires:
            fail(f"{name} ({net.getName()}) has no special wires")
        for wire in wires:
            layer = wire.getTechLayer().getName()
            box = box_um(wire)
            if wire.getWireShapeType() not in ("STRIPE", "FOLLOWPIN"):
                size = f"{number(box[2] - box[0])} x {number(box[3] - box[1])} um"
                patches[(layer, wire.getWireShapeType())][(name, size)] += 1
                continue
            grid = die_grid
            kinds[layer].add(wire.getWireShapeType())
            for memory in memories:
                overhang = max(memory[0] - box[0], 0) + max(box[2] - memory[2], 0) + \
                    max(memory[1] - box[1], 0) + max(box[3] - memory[3], 0)
                if overlaps(box, memory) and overhang < MEMORY_REACH_UM:
                    grid = memory_grid
            grid[layer][name].append(box)
    for name in supplies:
        if not any(name in nets for nets in die_grid.values()):
            fail(f"{name} has no straps or rails")
    if "M9" not in die_grid or set(die_grid["M9"]) != set(supplies):
        fail("VDD and VSS do not both have M9 straps")

    # Build the outline table
    sizes = {(f"{box[2] - box[0]:.3f}", f"{box[3] - box[1]:.3f}") for box in boxes.values()}
    places = [f"{inst.getName()} ({inst.getOrient()}) at ({boxes[inst.getName()][0]:.3f}, "
              f"{boxes[inst.getName()][1]:.3f})" for inst in tiles]
    if len(sizes) == 1:
        tile_text = f"{' x '.join(sizes.pop())} um each, with {joined(places)}"
    else:
        tile_text = joined([f"{place}, {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um"
                            for place, box in zip(places, boxes.values())])
    last = max(((box[2], name) for name in supplies for box in die_grid["M9"][name]))
    rows = [
        ["Item", "Value"],
        ["Die", f"{width:.3f} x {height:.3f} um ({width / height:.2f} to 1)"],
        ["Core", f"x {core[0]:.3f} to {core[2]:.3f}, y {core[1]:.3f} to {core[3]:.3f}"],
        ["Tiles", tile_text],
        ["Spine", f"x {spine[0]:.3f} to {spine[1]:.3f} ({spine[1] - spine[0]:.3f} um)"],
        ["Mid channel", f"y {channel[0]:.3f} to {channel[1]:.3f} ({channel[1] - channel[0]:.3f} um)"],
        ["Last M9 strap", f"{last[1]}, east edge at x = {last[0]:.3f}, {die[2] - last[0]:.3f} um short of "
                          f"the outline"],
    ]

    # Read the abstract, if given, and match it to the database
    pins = {}
    if arguments.lef:
        progress(f"reading {shown(arguments.lef)}")
        size, lef_pins, obstructions = read_lef(arguments.lef, die)
        if abs(size[0] - width) > 0.0005 or abs(size[1] - height) > 0.0005:
            fail(f"{shown(arguments.lef)} is {size[0]:.3f} x {size[1]:.3f} um, the die {width:.3f} x {height:.3f}")
        metal = {layer: max(box[2] for box in found) for layer, found in obstructions.items()
                 if re.fullmatch(r"M\d+", layer)}
        if not metal:
            fail(f"{shown(arguments.lef)} has no obstruction on a metal layer")
        edges = defaultdict(list)
        for layer in sorted(metal, key=lambda name: int(name[1:])):
            edges[metal[layer]].append(layer)
        rows.append(["LEF obstruction", joined([
            f"{layers[0] if len(layers) == 1 else layers[0] + ' to ' + layers[-1]} up to x = {edge:.3f}, "
            f"{die[2] - edge:.3f} um short of the outline" for edge, layers in edges.items()])])
        for name, pin in lef_pins.items():
            if pin["use"] not in ("POWER", "GROUND"):
                pins[name] = (pin["direction"], pin["boxes"])
        source = f"LEF {shown(arguments.lef)}"
        database_pins = {bterm.getName() for bterm in block.getBTerms()
                         if bterm.getSigType() not in ("POWER", "GROUND")}
        if set(pins) != database_pins:
            fail(f"the LEF and the database differ in {len(set(pins) ^ database_pins)} signal pins, "
                 f"for example {sorted(set(pins) ^ database_pins)[0]}")
    else:
        for bterm in block.getBTerms():
            if bterm.getSigType() not in ("POWER", "GROUND"):
                pins[bterm.getName()] = (bterm.getIoType(), [(box.getTechLayer().getName(), box_um(box))
                                                            for bpin in bterm.getBPins() for box in bpin.getBoxes()])
    tables.append(list_table(f"Outline (database {shown(arguments.odb)})", [25, 75], rows))

    # Find each pin's edge and centre
    placed = {}
    for name, (direction, shapes) in sorted(pins.items()):
        if not shapes:
            fail(f"pin {name} has no shape in the {source}. The flow places the pins at 3_2_place_iop, "
                 f"so give 3_place.odb or later, or the abstract with --lef")
        layer, box = shapes[0]
        touches = [edge for edge, touching in (("west", box[0] <= die[0] + 0.0005),
                                               ("east", box[2] >= die[2] - 0.0005),
                                               ("south", box[1] <= die[1] + 0.0005),
                                               ("north", box[3] >= die[3] - 0.0005)) if touching]
        if len(touches) != 1:
            fail(f"pin {name} touches {len(touches)} die edges")
        along = (box[0] + box[2]) / 2 if touches[0] in ("south", "north") else (box[1] + box[3]) / 2
        placed[name] = {"direction": {"INPUT": "in", "OUTPUT": "out"}.get(direction, str(direction).lower()),
                        "layer": layer, "box": box, "edge": touches[0], "along": along}
    progress(f"pins: {len(placed)} signal pins from the {source}")

    # Build the signal pin table
    buses = defaultdict(list)
    for name in placed:
        buses[re.sub(r"\[\d+\]$", "", name)].append(name)
    extra = [bus for bus in buses if bus not in PIN_ORDER]
    if extra:
        progress(f"pins: {', '.join(extra)} not in the doc's order, listed last")
    missing = [bus for bus in PIN_ORDER if bus not in buses]
    if missing:
        fail(f"no pin {', '.join(missing)}")
    rows = [["Pins", "Dir", "Count", "Edge", "Layer", "Position (um)"]]
    for bus in PIN_ORDER + extra:
        members = [placed[name] for name in buses[bus]]
        bits = [int(name[len(bus) + 1:-1]) for name in buses[bus] if name != bus]
        label = f"{bus}[{max(bits)}:{min(bits)}]" if bits else bus
        edges = Counter(pin["edge"] for pin in members)
        layers = counted(Counter(pin["layer"] for pin in members))
        positions = ", ".join(span([pin["along"] for pin in members if pin["edge"] == edge],
                                   "x" if edge in ("south", "north") else "y") for edge in edges)
        if bus == CLOCK_PIN:
            box = members[0]["box"]
            layers += f", {number(box[2] - box[0])} x {number(box[3] - box[1])} um"
            positions = f"x {box[0]:.3f} to {box[2]:.3f}"
        rows.append([label, counted(Counter(pin["direction"] for pin in members)), str(len(members)),
                     counted(edges), layers, positions])
    tables.append(list_table(f"Signal pins ({source})", [22, 7, 7, 12, 16, 36], rows))

    # Build the pin shape table
    rows = [["Layer", "Shapes (um)", "Closest centres (um)"]]
    for layer in sorted({pin["layer"] for pin in placed.values()}, key=lambda name: int(name[1:])):
        on_layer = [pin for pin in placed.values() if pin["layer"] == layer]
        shapes = Counter(f"{number(pin['box'][2] - pin['box'][0])} x {number(pin['box'][3] - pin['box'][1])}"
                         for pin in on_layer)
        gaps = []
        for edge in ("west", "east", "south", "north"):
            centres = sorted(pin["along"] for pin in on_layer if pin["edge"] == edge)
            gaps += [second - first for first, second in zip(centres, centres[1:])]
        rows.append([layer, counted(shapes), number(min(gaps)) if gaps else "one pin"])
    tables.append(list_table(f"Pin shapes ({source})", [20, 50, 30], rows))

    # Check the pin groups
    rows = [["Pins", "Count", "Edge", "Within"]]
    for label, pattern, edge, region in PIN_GROUPS:
        members = [pin for name, pin in placed.items() if pattern.match(name)]
        if not members:
            fail(f"no {label} pins")
        low, high = spine if region == "spine" else channel
        start, end = (0, 2) if region == "spine" else (1, 3)
        outside = [pin for pin in members if pin["box"][start] < low - 0.0005 or pin["box"][end] > high + 0.0005]
        axis = "x" if region == "spine" else "y"
        verdict = "yes" if not outside else f"no, {len(outside)} outside"
        rows.append([label, str(len(members)), counted(Counter(pin["edge"] for pin in members)),
                     f"the {region} ({axis} {low:.3f} to {high:.3f}): {verdict}"])
        progress(f"pins: {len(members)} {label} pins, {verdict} within the {region}")
    tables.append(list_table(f"Pin groups ({source})", [25, 10, 15, 50], rows))

    # Build the power grid table
    rows = [["Layer", "Straps"]]
    layers = sorted(set(die_grid) | {layer for layer, _ in patches}, key=lambda name: int(name[1:]))
    for layer in layers:
        if layer in die_grid:
            nets = die_grid[layer]
            shapes = [box for found in nets.values() for box in found]
            vertical = sum(box[3] - box[1] > box[2] - box[0] for box in shapes) > len(shapes) / 2
            axis, along = ("x", "y") if vertical else ("y", "x")
            lines = {name: [((box[0] + box[2]) / 2, box[1], box[3]) if vertical else
                            ((box[1] + box[3]) / 2, box[0], box[2]) for box in found]
                     for name, found in nets.items()}
            widths = sorted({number(box[2] - box[0] if vertical else box[3] - box[1]) for box in shapes})
            kind = "rails" if kinds[layer] == {"FOLLOWPIN"} else "straps"
            text = f"{'vertical' if vertical else 'horizontal'} {kind} of {' and '.join(widths)} um"
            if len(nets) == 2:
                vdd = {centre for centre, _, _ in lines["VDD"]}
                vss = {centre for centre, _, _ in lines["VSS"]}
                gap = min(abs(first - second) for first in vdd for second in vss) - max(map(float, widths))
                text += f", {number(gap)} um from VDD to VSS"
            text += ". " + ". ".join(straps_text(name, found, axis, along) for name, found in lines.items())
            inner = [(tile[0] + TILE_REACH_UM, tile[1] + TILE_REACH_UM, tile[2] - TILE_REACH_UM,
                      tile[3] - TILE_REACH_UM) for tile in boxes.values()]
            text += ". Over the tiles" if any(overlaps(box, tile) for box in shapes for tile in inner) \
                else ". Clear of the tiles"
            rows.append([layer, text])
        for (patch_layer, kind), found in patches.items():
            if patch_layer == layer:
                rows.append([layer, f"{kind} patches: " + ", ".join(f"{count:,} of {size} on {name}"
                                                                   for (name, size), count in found.items())])
    if memory_grid:
        parts = []
        for layer in sorted(memory_grid, key=lambda name: int(name[1:])):
            shapes = [box for found in memory_grid[layer].values() for box in found]
            vertical = sum(box[3] - box[1] > box[2] - box[0] for box in shapes) > len(shapes) / 2
            widths = sorted({number(box[2] - box[0] if vertical else box[3] - box[1]) for box in shapes})
            steps = Counter()
            for memory in memories:
                for found in memory_grid[layer].values():
                    centres = sorted({round((box[0] + box[2]) / 2 if vertical else (box[1] + box[3]) / 2, 3)
                                      for box in found if overlaps(box, memory)})
                    steps.update(round(second - first, 3) for first, second in zip(centres, centres[1:]))
            pitch = f", {number(steps.most_common(1)[0][0])}-um pitch" if steps else ""
            parts.append(f"{layer} ({' and '.join(widths)} um{pitch})")
        covered = sum(any(overlaps(box, memory) for nets in memory_grid.values() for found in nets.values()
                          for box in found) for memory in memories)
        rows.append(["Memory grid", f"over {covered} of the top's {len(memories)} memories, straps of "
                                    f"{joined(parts)}"])
    tables.append(list_table(f"Top's power grid (database {shown(arguments.odb)})", [20, 80], rows))
    progress(f"power grid: {len(layers)} layers, {len(memory_grid)} in the memory grid")

    # Read the bump file
    progress(f"reading {shown(arguments.bumps)}")
    try:
        text = Path(arguments.bumps).read_text()
        points = tomllib.loads(text)["power"]["sources"]
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        fail(f"cannot read the [power] sources of {shown(arguments.bumps)}: {error}")
    header = " ".join(line.lstrip("# ") for line in text.splitlines() if line.startswith("#"))
    board = re.search(r"(\d+) x (\d+) bumps on a ([\d.]+)-um checkerboard", header)
    pad = re.search(r"under its ([\d.]+)-um pad", header)
    made = re.search(r"from (\S+)", header)
    if not (board and pad):
        fail(f"the header of {shown(arguments.bumps)} gives no pattern and pad size")
    columns, rows_count, pitch = int(board.group(1)), int(board.group(2)), float(board.group(3))
    half = float(pad.group(1)) / 2
    for name in supplies:
        if not points.get(name):
            fail(f"{shown(arguments.bumps)} has no source points on {name}")

    # Group the points into pads
    everything = [(name, x, y) for name, found in points.items() for _, x, y in found]
    layers_used = Counter(layer for found in points.values() for layer, _, _ in found)
    column_groups = clusters([x for _, x, _ in everything], pitch / 2)
    row_groups = clusters([y for _, _, y in everything], pitch / 2)
    if (len(column_groups), len(row_groups)) != (columns, rows_count):
        fail(f"the points fall in {len(column_groups)} x {len(row_groups)} pads, the header says "
             f"{columns} x {rows_count}")
    first = (pad_start(column_groups, pitch, half), pad_start(row_groups, pitch, half))
    sites = defaultdict(list)
    for name, x, y in everything:
        column = next(index for index, (low, high) in enumerate(column_groups) if low <= x <= high)
        row = next(index for index, (low, high) in enumerate(row_groups) if low <= y <= high)
        sites[(column, row)].append((name, x, y))
    nets = {}
    patterns = defaultdict(Counter)
    spacing = Counter()
    for site, found in sites.items():
        names = {name for name, _, _ in found}
        if len(names) != 1:
            fail(f"the pad at column {site[0]}, row {site[1]} holds points of {', '.join(sorted(names))}")
        nets[site] = names.pop()
        # Straps on M9 are vertical, so a strap's points share their x
        on_strap = defaultdict(list)
        for _, x, y in found:
            on_strap[x].append(y)
        per_strap = Counter(len(ys) for ys in on_strap.values())
        patterns[nets[site]][(len(found), len(on_strap), counted(per_strap))] += 1
        for ys in on_strap.values():
            ys.sort()
            spacing.update(round(second - first_y, 3) for first_y, second in zip(ys, ys[1:]))
    first_net = nets[(0, 0)]
    other = next(name for name in supplies if name != first_net)
    odd = sum(net != (first_net if (column + row) % 2 == 0 else other) for (column, row), net in nets.items())
    centre = (first[0] + (columns - 1) * pitch / 2, first[1] + (rows_count - 1) * pitch / 2)
    offset = (centre[0] - middle[0], centre[1] - middle[1])
    placement = "centred on the die" if max(map(abs, offset)) < 0.0005 else \
        f"centre offset from the die centre by ({offset[0]:.3f}, {offset[1]:.3f}) um"
    progress(f"bumps: {len(sites)} pads, {len(everything)} points")

    # Build the bump table
    kinds = []
    for name in supplies:
        for (count, straps, per_strap), pads in sorted(patterns[name].items(), reverse=True):
            kinds.append(f"{count} under {pads} {name} pads ({per_strap} points on each of {straps} straps)")
    step = f", {number(spacing.most_common(1)[0][0])} um apart along a strap" if spacing else ""
    rows = [
        ["Item", "Value"],
        ["Pattern", f"{columns} columns by {rows_count} rows, {pitch:g}-um pitch, {2 * half:g}-um pads, "
                    f"{placement}"],
        [f"First site ({first_net})", f"({first[0]:.3f}, {first[1]:.3f}) um. Counting columns and rows from 0 at "
                                      f"this site, a site is {first_net} where the two numbers add to an even "
                                      f"number" + (f", except at {odd} sites" if odd else "")],
        ["Sites", " and ".join(f"{sum(net == name for net in nets.values())} {name}" for name in supplies)],
        ["Source points", " and ".join(f"{len(points[name]):,} on {name}" for name in supplies)
         + f" on {counted(layers_used)}. " + ", ".join(kinds) + step],
    ]
    title = f"Bump sites ({shown(arguments.bumps)}" + (f", made from {made.group(1)})" if made else ")")
    tables.append(list_table(title, [35, 65], rows))

    print("\n\n".join(tables))
    progress("done")


main()
