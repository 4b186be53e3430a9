# Top floorplan generator

import argparse
import math
import re
import sys
from pathlib import Path

import odb

TILE_MASTER = "mvu_tile"
VECTOR_BUFFER_MASTER = "fakeram7_128x64"
SCALE_MASTER = "fakeram_256x64"
CELL_MEMORY_MASTER = "fakeregfile_64x64"

# Main sizes (um): narrowest spine between the tile columns, channel between
# the two tiles of a column, die margins, memory to tile edge, memory to the
# band of tile pins, and the clock pin's distance from the core's west edge
SPINE_WIDTH = 46.0
MID_CHANNEL_ROWS = 30
MID_CHANNEL_MAX = 10.0
MARGIN_X = 4.5
MARGIN_Y_ROWS = 8
MEMORY_GAP = 1.08
BAND_MARGIN = 2.16
CLOCK_PIN_OFFSET = 3.0
# Clock pin width in M7 minimum widths: that of the clock trunk
CLOCK_PIN_WIDTHS = 3

# The spine widens past SPINE_WIDTH until the top's cells, grown by
# PLACED_GROWTH for scan flops, repair, the clock tree and hold buffers, fill
# TARGET_DENSITY of its area outside the memories. The mid channels hold only
# the clock trunk and the register port's wires, with their buffers. Run
# route_r9_top routed its cells at half the spine's free area with room to
# spare (21% of the global routing resources, no violation after seven
# detailed routing passes), so the spine is now sized for 55%.
PLACED_GROWTH = 1.2
TARGET_DENSITY = 0.55


def fail(message):
    print(f"floorplan: {message}", file=sys.stderr)
    sys.exit(1)


def snap_down(value, grid):
    return math.floor(value / grid + 1e-6) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-6) * grid


def tcl_list(names):
    return "{" + " ".join(sorted(names)) + "}"


def read_tracks(path):
    # Track grid of each layer from the platform's make_tracks script:
    # {layer: (x_offset, x_pitch, y_offset, y_pitch)}
    tracks = {}
    pattern = re.compile(r"make_tracks\s+(\S+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)"
                         r"\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line.strip())
        if match and match.group(1) not in tracks:
            tracks[match.group(1)] = tuple(float(value) for value in match.groups()[1:])
    if not tracks:
        fail(f"no tracks found in {path}")
    return tracks


def on_grid(value, offset, pitch):
    steps = (value - offset) / pitch
    return abs(steps - round(steps)) < 1e-4


def placed_pin_centres(master, orientation, x, y, dbu):
    # Centre of each signal pin shape once the master is placed at (x, y),
    # with its layer's preferred direction
    width = master.getWidth() / dbu
    height = master.getHeight() / dbu
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                centre_x = (box.xMin() + box.xMax()) / 2 / dbu
                centre_y = (box.yMin() + box.yMax()) / 2 / dbu
                if orientation in ("MY", "R180"):
                    centre_x = width - centre_x
                if orientation in ("MX", "R180"):
                    centre_y = height - centre_y
                yield layer.getName(), layer.getDirection(), x + centre_x, y + centre_y


def pins_on_track(master, orientation, x, y, dbu, tracks):
    for layer, direction, centre_x, centre_y in placed_pin_centres(master, orientation, x, y, dbu):
        if layer not in tracks:
            continue
        x_offset, x_pitch, y_offset, y_pitch = tracks[layer]
        if direction == "HORIZONTAL" and not on_grid(centre_y, y_offset, y_pitch):
            return False
        if direction == "VERTICAL" and not on_grid(centre_x, x_offset, x_pitch):
            return False
    return True


def load_block(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, str(path)) is None:
        fail(f"cannot read {path}")
    block = db.getChip().getBlock()
    return db, block


def find_site(db):
    for lib in db.getLibs():
        for site in lib.getSites():
            if site.getName() == "asap7sc7p5t":
                return site
    fail("no site asap7sc7p5t in the libraries")


def cell_area(block, dbu):
    total = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            total += master.getWidth() * master.getHeight() / dbu / dbu
    return total


def find_instances(block):
    tiles = {}
    memories = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        name = master.getName()
        if name == TILE_MASTER:
            tiles[inst.getName()] = inst
        else:
            memories.setdefault(name, []).append(inst)
    return tiles, memories


def tile_index(name):
    # u_tile_0 to u_tile_3, or a generate scope's index
    digits = re.findall(r"\d+", name)
    if not digits:
        fail(f"cannot read a tile index from instance {name}")
    return int(digits[-1])


def pin_band(master, dbu):
    # Signal pins of the tile in its own coordinates: the edge they are on and
    # their extent along it
    boxes = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = mterm.getBBox()
        boxes.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    if not boxes:
        fail(f"{master.getName()} has no signal pins")
    width = master.getWidth() / dbu
    east = all(b[2] > width - 1.0 for b in boxes)
    if not east:
        fail(f"{master.getName()} must carry every signal pin on its east edge (built as the southwest copy)")
    return min(b[1] for b in boxes), max(b[3] for b in boxes)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the top's floorplan from its synthesized database.")
    parser.add_argument("--odb", required=True, help="synthesized top (1_synth.odb)")
    parser.add_argument("--tracks", required=True, help="the platform's make_tracks script")
    parser.add_argument("--out", required=True, help="folder for floorplan.mk and floorplan.tcl")
    parser.add_argument("--spine", type=float, help="spine width in um, in place of the one the cell area asks for")
    return parser.parse_args()


def first_on_track(master, orientation, x_values, y_values, dbu, tracks):
    for x in x_values:
        for y in y_values:
            if pins_on_track(master, orientation, x, y, dbu, tracks):
                return x, y
    return None


def main():
    arguments = parse_arguments()
    db, block = load_block(arguments.odb)
    tracks = read_tracks(arguments.tracks)
    out_dir = Path(arguments.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    dbu = block.getDbUnitsPerMicron()

    # Grids from the kit
    site = find_site(db)
    site_width = site.getWidth() / dbu
    row_height = site.getHeight() / dbu
    row_pair = 2 * row_height

    # Find the tiles and memories
    tiles, memories = find_instances(block)
    if sorted(tile_index(name) for name in tiles) != [0, 1, 2, 3]:
        fail(f"expected tiles 0 to 3 of {TILE_MASTER}, found {sorted(tiles)}")
    expected = {VECTOR_BUFFER_MASTER: 2, SCALE_MASTER: 1, CELL_MEMORY_MASTER: 1}
    found = {name: len(insts) for name, insts in memories.items()}
    if found != expected:
        fail(f"expected memories {expected}, found {found}")

    tile_master = next(iter(tiles.values())).getMaster()
    tile_width = tile_master.getWidth() / dbu
    tile_height = tile_master.getHeight() / dbu
    if not on_grid(tile_height, 0, row_pair):
        print(f"floorplan: warning: tile height {tile_height:.3f} um is not a whole number of row pairs, "
              "so the flipped copies lose their rail alignment")
    band_low, band_high = pin_band(tile_master, dbu)
    if band_low < tile_height / 2:
        fail(f"tile pins reach down to {band_low:.3f} um; they must lie in the half next to the mid channel")

    # Margins, spine and mid channel: the nearest sizes to the plan that keep
    # every tile on the row grid (row pairs, for the rails) with its pins on
    # track, the flipped copies too
    margin_x = snap_up(MARGIN_X, site_width)
    core_x0 = margin_x
    south_west = first_on_track(tile_master, "R0", [core_x0],
                                [(MARGIN_Y_ROWS + 2 * step) * row_height for step in range(8)], dbu, tracks)
    if south_west is None:
        fail("no margin puts the pins of u_tile_0 on track: the tile's pins are off its own track grid")
    core_y0 = south_west[1]

    mid_rows = sorted((rows for rows in range(2, int(MID_CHANNEL_MAX / row_height) + 1, 2)),
                      key=lambda rows: abs(rows - MID_CHANNEL_ROWS))
    north_y = [core_y0 + tile_height + rows * row_height for rows in mid_rows]
    north_west = first_on_track(tile_master, "MX", [core_x0], north_y, dbu, tracks)
    if north_west is None:
        fail("no mid channel puts the pins of u_tile_1 on track")
    mid = north_west[1] - core_y0 - tile_height

    # Spine width for the top's own cells
    core_height = 2 * tile_height + mid
    cells = cell_area(block, dbu)
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu / dbu
                     for insts in memories.values() for inst in insts)
    needed = cells * PLACED_GROWTH / TARGET_DENSITY + macro_area
    spine_asked = max(SPINE_WIDTH, needed / core_height)
    spine_target = arguments.spine if arguments.spine else spine_asked

    spine_sites = math.ceil(spine_target / site_width)
    east_x = [core_x0 + tile_width + (spine_sites + step) * site_width for step in range(80)]
    south_east = first_on_track(tile_master, "MY", east_x, [core_y0], dbu, tracks)
    if south_east is None:
        fail("no spine width puts the pins of u_tile_2 on track")
    north_east = first_on_track(tile_master, "R180", [south_east[0]], [north_west[1]], dbu, tracks)
    if north_east is None:
        fail("the pins of u_tile_3 are off track where the other copies put it")

    spine = south_east[0] - core_x0 - tile_width
    if mid > MID_CHANNEL_MAX:
        fail(f"mid channel {mid:.3f} um exceeds {MID_CHANNEL_MAX} um")
    margin_y = core_y0
    core_x1 = core_x0 + 2 * tile_width + spine
    core_y1 = core_y0 + 2 * tile_height + mid
    die_x1 = core_x1 + margin_x
    die_y1 = core_y1 + margin_y
    spine_x0 = core_x0 + tile_width
    spine_x1 = spine_x0 + spine
    centre_y = core_y0 + tile_height + mid / 2
    slots = {0: (core_x0, core_y0, "R0"), 1: (core_x0, north_west[1], "MX"),
             2: (south_east[0], core_y0, "MY"), 3: (south_east[0], north_west[1], "R180")}

    # Tile pins lie within this band about the mid channel, on both spine edges
    band_south = core_y0 + band_low
    band_north = north_west[1] + (tile_height - band_low)

    lines = [
        "# Made by flow/mvu_top/floorplan.py",
        "",
        f"# Die {die_x1:.3f} x {die_y1:.3f} um, spine {spine:.3f} um, mid channel {mid:.3f} um",
    ]

    # Tiles, with their pin edge toward the spine and the mid channel
    lines += ["", "# Tiles"]
    for name, inst in sorted(tiles.items(), key=lambda item: tile_index(item[0])):
        x, y, orientation = slots[tile_index(name)]
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation}")

    # Memories against the spine's edges, just outside the tile pin band, with
    # their pins (on the left edge of the master) facing the spine's centre:
    # the vector buffer to the south, the scale and cell memories to the north
    lines += ["", "# Memories"]
    vector_buffers = sorted(memories[VECTOR_BUFFER_MASTER], key=lambda inst: inst.getName())
    south_group = [(vector_buffers[0], "west"), (vector_buffers[1], "east")]
    north_group = [(memories[SCALE_MASTER][0], "west"), (memories[CELL_MEMORY_MASTER][0], "east")]
    for group, north in ((south_group, False), (north_group, True)):
        for inst, side in group:
            master = inst.getMaster()
            width = master.getWidth() / dbu
            height = master.getHeight() / dbu
            if side == "west":
                x, orientation = snap_up(spine_x0 + MEMORY_GAP, site_width), "MY"
            else:
                x, orientation = snap_down(spine_x1 - MEMORY_GAP - width, site_width), "R0"
            if north:
                start = core_y0 + snap_up(band_north + BAND_MARGIN - core_y0, row_pair)
                candidates = [start + step * row_pair for step in range(20)]
            else:
                start = core_y0 + snap_down(band_south - BAND_MARGIN - height - core_y0, row_pair)
                candidates = [start - step * row_pair for step in range(20)]
            place = first_on_track(master, orientation, [x], candidates, dbu, tracks)
            if place is None:
                fail(f"no row puts the pins of {inst.getName()} on track")
            y = place[1]
            if y < core_y0 or y + height > core_y1:
                fail(f"{inst.getName()} does not fit in the spine beside the tile pin band")
            lines.append(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} "
                         f"-orientation {orientation}")

    # Pins by interface
    ports = {bterm.getName() for bterm in block.getBTerms()
             if bterm.getSigType() not in ("POWER", "GROUND")}
    south = {p for p in ports if p.startswith(("in_", "out_")) or p == "core_rst_n"}
    west = {p for p in ports if p.startswith("reg_")}
    north = {p for p in ports if p.startswith("scan_")}
    clock = {"core_clk"} & ports
    left_over = ports - south - west - north - clock
    if left_over or not clock:
        fail(f"ports with no edge: {sorted(left_over)}; core_clk found: {bool(clock)}")

    lines += [
        "",
        "# Streams and core reset: south edge, within the spine",
        f"set_io_pin_constraint -region bottom:{spine_x0:.3f}-{spine_x1:.3f} -pin_names {tcl_list(south)}",
        "",
        "# Register port: west edge, at the mid channel",
        f"set_io_pin_constraint -region left:{centre_y - mid / 2:.3f}-{centre_y + mid / 2:.3f} -pin_names {tcl_list(west)}",
        "",
        "# Scan: north edge, within the spine",
        f"set_io_pin_constraint -region top:{spine_x0:.3f}-{spine_x1:.3f} -pin_names {tcl_list(north)}",
    ]

    # Keep the top's logic out of the mid channels. Global placement avoids a
    # soft blockage, while the clock trunk's and the repair's buffers may
    # still be legalized into it.
    lines += ["", "# Mid channels: clock trunk and register port wires only"]
    for x0, x1 in ((core_x0, spine_x0), (spine_x1, core_x1)):
        lines.append(f"create_blockage -region {{{x0:.3f} {centre_y - mid / 2:.3f} {x1:.3f} {centre_y + mid / 2:.3f}}} -soft")

    # The clock trunk runs north on M7 from this corner pin, over u_tile_0.
    # The pin is as wide as the trunk (clock_tree.tcl): three times the
    # layer's minimum width. ASAP7's design rule manual (section 3.16, M6-M7
    # design rules, M7.W.3) forbids an M7 width that is an even multiple of
    # the minimum, which twice the track pitch (four times the minimum) was.
    m7_offset, m7_pitch = tracks["M7"][0], tracks["M7"][1]
    m7_min_width = db.getTech().findLayer("M7").getWidth() / dbu
    clock_pin_width = CLOCK_PIN_WIDTHS * m7_min_width
    if CLOCK_PIN_WIDTHS % 2 == 0:
        fail(f"clock pin width {clock_pin_width:.3f} um is an even multiple of the M7 minimum width")
    clock_x = m7_offset + snap_down(core_x0 + CLOCK_PIN_OFFSET - m7_offset, m7_pitch)
    lines += [
        "",
        "# Clock: southwest corner, on an M7 track over u_tile_0",
        f"place_pin -pin_name core_clk -layer M7 -location {{{clock_x:.3f} 0}} -pin_size {{{clock_pin_width:.3f} 0.5}} -force_to_die_boundary",
        "",
    ]
    (out_dir / "floorplan.tcl").write_text("\n".join(lines))

    make_lines = [
        "# Made by flow/mvu_top/floorplan.py",
        f"export DIE_AREA = 0 0 {die_x1:.3f} {die_y1:.3f}",
        f"export CORE_AREA = {core_x0:.3f} {core_y0:.3f} {core_x1:.3f} {core_y1:.3f}",
        f"export CLOCK_TRUNK_X = {clock_x:.3f}",
        "",
    ]
    (out_dir / "floorplan.mk").write_text("\n".join(make_lines))

    print(f"floorplan: tile {tile_width:.3f} x {tile_height:.3f} um, pins from {band_low:.3f} to {band_high:.3f} um")
    print(f"floorplan: {cells:.0f} um2 of synthesized cells ask for a {spine_asked:.3f} um spine "
          f"at {TARGET_DENSITY:.0%} after {PLACED_GROWTH:.2f} times growth")
    print(f"floorplan: die {die_x1:.3f} x {die_y1:.3f} um (aspect {die_x1 / die_y1:.3f}), "
          f"spine {spine:.3f} um, mid channel {mid:.3f} um ({round(mid / row_height)} rows)")
    print(f"floorplan: memories south of {band_south:.3f} um and north of {band_north:.3f} um")
    print(f"floorplan: wrote {out_dir}/floorplan.tcl and {out_dir}/floorplan.mk")


main()
