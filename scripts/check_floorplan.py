# Floorplan and scan target check

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

# Run again inside OpenROAD when started from a plain Python
try:
    import odb
except ImportError:
    if not shutil.which("openroad"):
        raise SystemExit("check_floorplan: needs OpenROAD's Python (odb), and no openroad is on the PATH")
    os.execvp("openroad", ["openroad", "-python", "-exit", __file__, *sys.argv[1:]])

ROOT = Path(__file__).resolve().parent.parent
TILE_RESULTS = ROOT / "build/mvu_tile/results/asap7/mvu_tile/base"
TOP_RESULTS = ROOT / "build/mvu_top/results/asap7/mvu_top/base"

# The specification's targets
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 2.0
PIN_BAND_UM = 50.0
TILE_CHAINS = 8
TILE_LAYER = "M6"
TOP_LAYER = "M7"
TILE_ORIENTATIONS = {"u_tile_0": "R0", "u_tile_1": "MX", "u_tile_2": "MY", "u_tile_3": "R180"}
CHANNEL_MAX_UM = 10.0
ASPECT_RANGE = (1.4, 1.6)
TOP_CHAINS = list(range(32, 40))
REGISTER_CHAIN = 39

# This check's own readings of "balanced" and "at the southwest corner"
CHAIN_SPREAD = 2
CLOCK_CORNER_UM = 10.0

MEMORY_MASTER = "fakeram_256x64"
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|INV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
SLVT = re.compile(r"_ASAP7_75t_SL$")
FIRST_STAGE = re.compile(r"first_stage")


class Checks:
    def __init__(self, level):
        self.level = level
        self.failed = []
        self.count = 0

    def run(self, name, function, *arguments):
        # A check that raises has not run, and that is a failure
        self.count += 1
        try:
            figure, problems = function(*arguments)
        except Exception as error:
            figure, problems = "could not run", [f"{type(error).__name__}: {error}"]
        verdict = "FAIL" if problems else "pass"
        print(f"{self.level} {name}: {figure} ... {verdict}", flush=True)
        for problem in problems[:20]:
            print(f"  FAIL {self.level} {name}: {problem}")
        if len(problems) > 20:
            print(f"  FAIL {self.level} {name}: and {len(problems) - 20} more")
        if problems:
            self.failed.append(name)


# Inputs

def read_settings(path):
    # Make assignments in file order; a ?= keeps an earlier value
    values = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*?)\s*$")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line.split("#", 1)[0])
        if not match:
            continue
        name, operator, value = match.groups()
        if operator == "?=" and name in values:
            continue
        if operator == "+=" and name in values:
            value = f"{values[name]} {value}"
        values[name] = value
    return values


def shown(path):
    """A path as the report prints it, from the project root where it lies in the project."""
    path = Path(path).absolute()
    if path.is_relative_to(ROOT):
        return str(path.relative_to(ROOT))
    build = (ROOT / "build").resolve()
    if path.resolve().is_relative_to(build):
        return str("build" / path.resolve().relative_to(build))
    return str(path)


def read_block(path):
    if not Path(path).is_file():
        raise SystemExit(f"check_floorplan: no database {shown(path)}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise SystemExit(f"check_floorplan: {shown(path)} holds no design")
    return db, db.getChip().getBlock()


def read_intent(path):
    # Memory places from the floorplan generator's macro script
    pattern = re.compile(r"place_macro -macro_name \{(.+?)\} -location \{(\S+) (\S+)\} "
                         r"-orientation (\S+) ;# pins (\w+)")
    intent = {}
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            name, x, y, orientation, facing = match.groups()
            intent[name] = (float(x), float(y), orientation, facing)
    if not intent:
        raise ValueError(f"no memory places in {shown(path)}")
    return intent


# Geometry

def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area_um2(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def box_um(block, box):
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def pin_boxes(block, bterm):
    return [box_um(block, box) for bpin in bterm.getBPins() for box in bpin.getBoxes()]


def pin_edge(die, box, tolerance=0.01):
    edges = []
    if box[0] <= die[0] + tolerance:
        edges.append("west")
    if box[2] >= die[2] - tolerance:
        edges.append("east")
    if box[1] <= die[1] + tolerance:
        edges.append("south")
    if box[3] >= die[3] - tolerance:
        edges.append("north")
    return edges


def signal_bterms(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def layer_number(name):
    match = re.match(r"M(\d+)$", name)
    if not match:
        raise ValueError(f"layer {name} is not a metal layer")
    return int(match.group(1))


# Netlist tracing

def net_loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def net_driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return drivers[0] if len(drivers) == 1 else None


def single_output(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return outputs[0] if len(outputs) == 1 else None


def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


def forward(net):
    # Input pins and output ports that a net reaches through buffers and
    # inverters
    reached = []
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                reached.append(("port", bterm.getName()))
        for iterm in net_loads(current):
            output = single_output(iterm.getInst())
            if BUFFER.match(iterm.getInst().getMaster().getName()) and output is not None:
                stack.append(output.getNet())
            else:
                reached.append(("pin", iterm))
    return reached


def source_port(net, through_gates=False):
    # Input port that drives a net through buffers, inverters and, for
    # clocks, clock gates
    for _ in range(200):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        driver = net_driver(net)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if BUFFER.match(master):
            source = single_input(inst)
        elif through_gates and CLOCK_GATE.match(master):
            source = inst.findITerm("CLK")
        else:
            return None
        net = source.getNet() if source is not None else None
    return None


def trace_chain(block, index):
    # Flops from scan_in[index] to scan_out[index], or the reason it stops
    start = block.findBTerm(f"scan_in[{index}]")
    end = f"scan_out[{index}]"
    if start is None or block.findBTerm(end) is None:
        return [], f"no port scan_in[{index}] or {end}"
    flops = []
    seen = set()
    net = start.getNet()
    while True:
        if net is None:
            return flops, f"chain {index} stops on an unconnected pin after {len(flops)} flops"
        # A flop's output also reaches functional ports; only scan outputs end a chain
        hops = [hop for hop in forward(net)
                if (hop[1].startswith("scan_out[") if hop[0] == "port" else hop[1].getMTerm().getName() == "SI")]
        if len(hops) != 1:
            names = [hop[1] if hop[0] == "port" else hop[1].getInst().getName() for hop in hops]
            return flops, (f"chain {index} has {len(hops)} next stages after {len(flops)} flops"
                           f"{': ' + ', '.join(names[:4]) if names else ''}")
        kind, target = hops[0]
        if kind == "port":
            if target != end:
                return flops, f"chain {index} leaves at {target}, not {end}"
            return flops, None
        inst = target.getInst()
        if not SCAN_FLOP.match(inst.getMaster().getName()):
            return flops, f"chain {index} enters {inst.getName()}, which is not a scan flop"
        if inst.getId() in seen:
            return flops, f"chain {index} loops at {inst.getName()}"
        seen.add(inst.getId())
        flops.append(inst)
        net = inst.findITerm("QN").getNet()


def scan_flops(block):
    return [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]


# Checks of both levels

def check_layer_setting(settings_path, wanted):
    settings = read_settings(settings_path)
    value = settings.get("MAX_ROUTING_LAYER")
    figure = f"MAX_ROUTING_LAYER = {value} in {shown(settings_path)} (wanted {wanted})"
    if value is None:
        return figure, [f"{shown(settings_path)} sets no MAX_ROUTING_LAYER"]
    if value != wanted:
        return figure, [f"MAX_ROUTING_LAYER is {value}, the specification's top layer here is {wanted}"]
    return figure, []


def check_slvt(block):
    found = [inst.getName() for inst in block.getInsts() if SLVT.search(inst.getMaster().getName())]
    figure = f"{len(found)} SLVT instances of {len(list(block.getInsts()))}"
    return figure, [f"SLVT cell {name} ({block.findInst(name).getMaster().getName()})" for name in found]


def check_pin_layers(block, wanted):
    limit = layer_number(wanted)
    problems = []
    highest = 0
    for bterm in signal_bterms(block):
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                number = layer_number(box.getTechLayer().getName())
                highest = max(highest, number)
                if number > limit:
                    problems.append(f"pin {bterm.getName()} is on M{number}, above {wanted}")
    return f"signal pins on M{highest} at most (limit {wanted})", problems


# Tile

def check_utilization(block):
    cells = taps = memories = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            memories += area_um2(block, master)
        elif name.startswith("TAPCELL"):
            taps += area_um2(block, master)
        elif not name.startswith(("FILLER", "DECAP")):
            cells += area_um2(block, master)
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if core_area <= 0:
        return "no core area", ["the database has no core area"]
    utilization = 100 * (cells + taps + memories) / core_area
    figure = (f"{utilization:.1f}% (cells {cells:.0f} + taps {taps:.0f} + memories {memories:.0f} um2 "
              f"over a {core_area:.0f} um2 core; target {UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE_PCT:.0f})")
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        return figure, [f"utilization {utilization:.1f}% is outside {UTILIZATION_PCT:.0f} +- "
                        f"{UTILIZATION_TOLERANCE_PCT:.0f}%"]
    return figure, []


def check_row_pairs(block):
    rows = list(block.getRows())
    if not rows:
        return "no rows", ["the database has no rows"]
    pair = 2 * rows[0].getSite().getHeight()
    die = block.getDieArea()
    core = block.getCoreArea()
    heights = {"die height": die.dy(), "core height": core.dy(), "core offset": core.yMin() - die.yMin()}
    figure = ", ".join(f"{name} {microns(block, value):.3f} um = {value / pair:g} pairs"
                       for name, value in heights.items())
    problems = [f"{name} {microns(block, value):.3f} um is not a whole number of "
                f"{microns(block, pair):.3f} um row pairs" for name, value in heights.items() if value % pair]
    return figure, problems


def memory_pin_side(block, inst):
    # Edge of the placed memory that its signal pins lie on
    box = box_um(block, inst.getBBox())
    xs = [centre(box_um(block, iterm.getBBox()))[0] for iterm in inst.getITerms()
          if iterm.getSigType() not in ("POWER", "GROUND")]
    mean = sum(xs) / len(xs)
    if abs(mean - box[0]) < 0.5:
        return "west"
    if abs(mean - box[2]) < 0.5:
        return "east"
    return f"neither side (pins about x = {mean:.2f})"


def read_loads_centre(block, inst):
    # Centre of the cells that the memory's read data reaches
    points = []
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal() or iterm.getNet() is None:
            continue
        for kind, target in forward(iterm.getNet()):
            if kind == "pin" and not target.getInst().getMaster().isBlock():
                points.append(centre(box_um(block, target.getInst().getBBox())))
    if not points:
        return None
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def check_memories(block, intent):
    core = box_um(block, block.getCoreArea())
    found = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == MEMORY_MASTER}
    problems = []
    for name in sorted(set(intent) - set(found)):
        problems.append(f"{name} is in the floorplan but not in the database")
    for name in sorted(set(found) - set(intent)):
        problems.append(f"{name} has no place in the floorplan")
    facing_counts = {}
    for name in sorted(set(found) & set(intent)):
        inst = found[name]
        x, y, orientation, facing = intent[name]
        box = box_um(block, inst.getBBox())
        if inst.getOrient() != orientation:
            problems.append(f"{name} is {inst.getOrient()}, the floorplan sets {orientation}")
        if abs(box[0] - x) > 0.001 or abs(box[1] - y) > 0.001:
            problems.append(f"{name} is at {box[0]:.3f} {box[1]:.3f}, the floorplan sets {x:.3f} {y:.3f}")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            problems.append(f"{name} ({box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}) is not inside the core")
        side = memory_pin_side(block, inst)
        if side != facing:
            problems.append(f"{name} has its pins on the {side} side, the floorplan faces them {facing}")
        loads = read_loads_centre(block, inst)
        middle = (box[0] + box[2]) / 2
        if loads is None:
            problems.append(f"{name} drives no cell from its read data")
        elif (loads[0] - middle) * (1 if facing == "east" else -1) <= 0:
            problems.append(f"{name} faces {facing}, but the cells of its read data lie at x = {loads[0]:.1f}, "
                            f"on its back side")
        facing_counts[facing] = facing_counts.get(facing, 0) + 1
    figure = (f"{len(found)} {MEMORY_MASTER} inside the core as placed by the floorplan, pins facing "
              + ", ".join(f"{side} {count}" for side, count in sorted(facing_counts.items()))
              + ", read data toward the pins")
    return figure, problems


def check_keepouts(block, floorplan_settings):
    halo_x = float(floorplan_settings["MACRO_ROWS_HALO_X"])
    halo_y = float(floorplan_settings["MACRO_ROWS_HALO_Y"])
    zones = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = box_um(block, inst.getBBox())
            zones.append((inst.getName(), (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)))
    problems = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = box_um(block, inst.getBBox())
        for name, zone in zones:
            if overlaps(box, zone):
                problems.append(f"cell {inst.getName()} at {box[0]:.3f} {box[1]:.3f} is inside the keep-out of {name}")
    for row in block.getRows():
        box = box_um(block, row.getBBox())
        for name, zone in zones:
            if overlaps(box, zone):
                problems.append(f"row {row.getName()} runs into the keep-out of {name}")
    figure = f"{halo_x:g} x {halo_y:g} um around {len(zones)} memories, no cell or row inside"
    return figure, problems


def check_tile_pins(block):
    die = box_um(block, block.getDieArea())
    problems = []
    lowest = die[3]
    count = 0
    for bterm in signal_bterms(block):
        boxes = pin_boxes(block, bterm)
        if not boxes:
            problems.append(f"pin {bterm.getName()} is not placed")
            continue
        count += 1
        for box in boxes:
            lowest = min(lowest, box[1])
            if "east" not in pin_edge(die, box):
                problems.append(f"pin {bterm.getName()} is not on the east (spine) edge")
            elif die[3] - box[1] > PIN_BAND_UM:
                problems.append(f"pin {bterm.getName()} lies {die[3] - box[1]:.1f} um from the mid-line end, "
                                f"over {PIN_BAND_UM:.0f} um")
    figure = (f"{count} signal and clock pins on the east edge, lowest {die[3] - lowest:.1f} um "
              f"from the north end (limit {PIN_BAND_UM:.0f})")
    return figure, problems


def check_tile_chains(block):
    problems = []
    lengths = []
    chained = set()
    for index in range(TILE_CHAINS):
        flops, problem = trace_chain(block, index)
        lengths.append(len(flops))
        chained.update(inst.getId() for inst in flops)
        if problem:
            problems.append(f"scan_in[{index}] does not reach scan_out[{index}]: {problem}")
    everything = scan_flops(block)
    missing = [inst.getName() for inst in everything if inst.getId() not in chained]
    if missing:
        problems.append(f"{len(missing)} scan flops are in no chain, for example {missing[0]}")
    if max(lengths) - min(lengths) > CHAIN_SPREAD:
        problems.append(f"chains are unbalanced: {min(lengths)} to {max(lengths)} flops "
                        f"(at most {CHAIN_SPREAD} apart)")
    problems += check_scan_enable(block, everything)
    figure = (f"{TILE_CHAINS} chains of {min(lengths)} to {max(lengths)} flops (at most {CHAIN_SPREAD} apart), "
              f"{len(chained)} of {len(everything)} scan flops chained")
    return figure, problems


def check_scan_enable(block, flops):
    wrong = [inst.getName() for inst in flops if source_port(inst.findITerm("SE").getNet()) != "scan_en"]
    if wrong:
        return [f"{len(wrong)} scan flops don't take scan_en on SE, for example {wrong[0]}"]
    return []


def check_tile(arguments):
    checks = Checks("tile")
    db, block = read_block(arguments.tile_odb)
    floorplan = Path(arguments.tile_floorplan)
    print(f"tile: {shown(arguments.tile_odb)}, settings {shown(arguments.tile_settings)}, floorplan {shown(floorplan)}")
    checks.run("utilization", check_utilization, block)
    checks.run("height", check_row_pairs, block)
    checks.run("memories", lambda: check_memories(block, read_intent(floorplan / "macros.tcl")))
    checks.run("keep-outs", lambda: check_keepouts(block, read_settings(floorplan / "floorplan.mk")))
    checks.run("pins", check_tile_pins, block)
    checks.run("pin layers", check_pin_layers, block, TILE_LAYER)
    checks.run("scan chains", check_tile_chains, block)
    checks.run("routing layers", check_layer_setting, arguments.tile_settings, TILE_LAYER)
    checks.run("vt", check_slvt, block)
    return checks


# Top

def find_tiles(block):
    tiles = {name: block.findInst(name) for name in TILE_ORIENTATIONS}
    missing = [name for name, inst in tiles.items() if inst is None]
    if missing:
        raise ValueError(f"no tile instance {', '.join(missing)}")
    return {name: box_um(block, inst.getBBox()) for name, inst in tiles.items()}, tiles


def check_tile_orientations(block):
    _, tiles = find_tiles(block)
    problems = [f"{name} is {inst.getOrient()}, the specification sets {TILE_ORIENTATIONS[name]}"
                for name, inst in tiles.items() if inst.getOrient() != TILE_ORIENTATIONS[name]]
    figure = ", ".join(f"{name} {inst.getOrient()}" for name, inst in tiles.items())
    return figure, problems


def check_channels(block):
    boxes, _ = find_tiles(block)
    problems = []
    gaps = []
    for south, north in (("u_tile_0", "u_tile_1"), ("u_tile_2", "u_tile_3")):
        gap = boxes[north][1] - boxes[south][3]
        gaps.append(f"{south} to {north} {gap:.3f} um")
        if gap <= 0:
            problems.append(f"{north} overlaps {south}")
        elif gap > CHANNEL_MAX_UM:
            problems.append(f"the channel from {south} to {north} is {gap:.3f} um, over {CHANNEL_MAX_UM:.0f} um")
    return f"{', '.join(gaps)} (limit {CHANNEL_MAX_UM:.0f})", problems


def check_aspect(block):
    die = box_um(block, block.getDieArea())
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = width / height
    figure = f"die {width:.3f} x {height:.3f} um, aspect {aspect:.3f} (wanted {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]})"
    if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        return figure, [f"aspect {aspect:.3f} is outside {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}"]
    return figure, []


def check_top_pins(block):
    die = box_um(block, block.getDieArea())
    boxes, _ = find_tiles(block)
    spine = (max(boxes["u_tile_0"][2], boxes["u_tile_1"][2]), min(boxes["u_tile_2"][0], boxes["u_tile_3"][0]))
    channel = (max(boxes["u_tile_0"][3], boxes["u_tile_2"][3]), min(boxes["u_tile_1"][1], boxes["u_tile_3"][1]))
    problems = []
    counts = {}
    clock_distance = None

    def wanted(name):
        if name.startswith(("in_", "out_")) or name == "core_rst_n":
            return "south", "within the spine"
        if name.startswith("reg_"):
            return "west", "at the mid channel"
        if name.startswith("scan_"):
            return "north", "within the spine"
        if name == "core_clk":
            return "southwest", "at the corner"
        return None, None

    for bterm in signal_bterms(block):
        name = bterm.getName()
        edge, place = wanted(name)
        boxes_of_pin = pin_boxes(block, bterm)
        if edge is None:
            problems.append(f"pin {name} belongs to no interface of the plan")
            continue
        if not boxes_of_pin:
            problems.append(f"pin {name} is not placed")
            continue
        counts[edge] = counts.get(edge, 0) + 1
        for box in boxes_of_pin:
            edges = pin_edge(die, box)
            if edge == "southwest":
                distance = (box[0] - die[0]) + (box[1] - die[1])
                clock_distance = distance
                if not {"south", "west"} & set(edges) or distance > CLOCK_CORNER_UM:
                    problems.append(f"pin {name} is {distance:.1f} um from the southwest corner "
                                    f"(at most {CLOCK_CORNER_UM:.0f}, on the south or west edge)")
                continue
            if edge not in edges:
                problems.append(f"pin {name} is not on the {edge} edge")
            elif place == "within the spine" and (box[0] < spine[0] or box[2] > spine[1]):
                problems.append(f"pin {name} at x = {box[0]:.3f} is outside the spine "
                                f"({spine[0]:.3f} to {spine[1]:.3f})")
            elif place == "at the mid channel" and (box[1] < channel[0] or box[3] > channel[1]):
                problems.append(f"pin {name} at y = {box[1]:.3f} is outside the mid channel "
                                f"({channel[0]:.3f} to {channel[1]:.3f})")
    figure = (f"south {counts.get('south', 0)} in the spine, west {counts.get('west', 0)} at the mid channel, "
              f"north {counts.get('north', 0)} in the spine, core_clk "
              + (f"{clock_distance:.1f} um" if clock_distance is not None else "not found")
              + f" from the southwest corner (at most {CLOCK_CORNER_UM:.0f})")
    return figure, problems


def check_top_chains(block):
    problems = []
    lengths = {}
    chained = set()
    for index in TOP_CHAINS:
        flops, problem = trace_chain(block, index)
        lengths[index] = len(flops)
        chained.update(inst.getId() for inst in flops)
        if problem:
            problems.append(f"scan_in[{index}] does not reach scan_out[{index}]: {problem}")
        clock = "reg_clk" if index == REGISTER_CHAIN else "core_clk"
        others = [inst.getName() for inst in flops
                  if source_port(inst.findITerm("CLK").getNet(), through_gates=True) != clock]
        if others:
            problems.append(f"chain {index} holds {len(others)} flops not on {clock}, for example {others[0]}")
        if flops and FIRST_STAGE.search(flops[-1].getName()):
            problems.append(f"chain {index} ends on a synchronizer's first stage, {flops[-1].getName()}")
    everything = scan_flops(block)
    missing = [inst.getName() for inst in everything if inst.getId() not in chained]
    if missing:
        problems.append(f"{len(missing)} scan flops are in no chain, for example {missing[0]}")
    problems += check_scan_enable(block, everything)
    problems += check_tile_chain_ports(block)
    figure = (f"{len(TOP_CHAINS)} chains ({', '.join(f'{index}: {length}' for index, length in lengths.items())} "
              f"flops), chain {REGISTER_CHAIN} on reg_clk, {len(chained)} of {len(everything)} scan flops chained, "
              f"tile chains on bits 0 to 31")
    return figure, problems


def check_tile_chain_ports(block):
    # Tile k's chains use scan_in and scan_out bits 8k to 8k+7
    problems = []
    for tile in range(len(TILE_ORIENTATIONS)):
        inst = block.findInst(f"u_tile_{tile}")
        if inst is None:
            return [f"no tile instance u_tile_{tile}"]
        for chain in range(TILE_CHAINS):
            bit = TILE_CHAINS * tile + chain
            port = block.findBTerm(f"scan_in[{bit}]")
            pins = [hop[1] for hop in forward(port.getNet() if port else None) if hop[0] == "pin"]
            if not any(pin.getInst() == inst and pin.getMTerm().getName() == f"scan_in[{chain}]" for pin in pins):
                problems.append(f"scan_in[{bit}] does not reach u_tile_{tile}/scan_in[{chain}]")
            output = inst.findITerm(f"scan_out[{chain}]")
            ports = [hop[1] for hop in forward(output.getNet() if output else None) if hop[0] == "port"]
            if f"scan_out[{bit}]" not in ports:
                problems.append(f"u_tile_{tile}/scan_out[{chain}] does not reach scan_out[{bit}]")
    return problems


def check_top(arguments):
    checks = Checks("top")
    db, block = read_block(arguments.top_odb)
    print(f"top: {shown(arguments.top_odb)}, settings {shown(arguments.top_settings)}")
    checks.run("tile orientations", check_tile_orientations, block)
    checks.run("channels", check_channels, block)
    checks.run("aspect", check_aspect, block)
    checks.run("pins", check_top_pins, block)
    checks.run("pin layers", check_pin_layers, block, TOP_LAYER)
    checks.run("scan chains", check_top_chains, block)
    checks.run("routing layers", check_layer_setting, arguments.top_settings, TOP_LAYER)
    checks.run("vt", check_slvt, block)
    return checks


def parse_arguments():
    parser = argparse.ArgumentParser(description="Hold a placed design and its flow settings to the "
                                                 "specification's floorplan and scan targets.")
    parser.add_argument("levels", nargs="*", default=[],
                        help="levels to check (default: the tile, and the top once it is placed)")
    parser.add_argument("--tile-odb", default=str(TILE_RESULTS / "3_place.odb"))
    parser.add_argument("--tile-settings", default=str(ROOT / "flow/mvu_tile/config.mk"))
    parser.add_argument("--tile-floorplan", default=str(ROOT / "build/mvu_tile/floorplan"),
                        help="folder of the floorplan generator's floorplan.mk and macros.tcl")
    parser.add_argument("--top-odb", default=str(TOP_RESULTS / "3_place.odb"))
    parser.add_argument("--top-settings", default=str(ROOT / "flow/mvu_top/config.mk"))
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # A level named on the command line must have all its inputs
    levels = arguments.levels
    unknown = sorted(set(levels) - {"tile", "top"})
    if unknown:
        raise SystemExit(f"check_floorplan: unknown level {', '.join(unknown)} (tile or top)")
    if not levels:
        levels = ["tile"]
        if Path(arguments.top_settings).is_file() and Path(arguments.top_odb).is_file():
            levels.append("top")
        else:
            print(f"top: not placed yet ({shown(arguments.top_odb)}), so only the tile is checked")

    results = [check_tile(arguments) if level == "tile" else check_top(arguments) for level in levels]
    failed = [f"{checks.level} {name}" for checks in results for name in checks.failed]
    total = sum(checks.count for checks in results)
    if failed:
        print(f"check_floorplan: FAIL, {len(failed)} of {total} checks missed: {', '.join(failed)}")
        return 1
    print(f"check_floorplan: PASS, {total} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
