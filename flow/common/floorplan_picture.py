# Floorplan picture of the routed top

import argparse
import json
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ROLES = (("vector_buffer", "vector buffer"), ("scale", "scale memory"), ("cell_memory", "cell memory"))
BIN_UM = 3.24
SHADES = (0.15, 0.4, 0.7)

# Layer number, fill, frame and frame width of each kind of shape, drawn in this order
STYLES = {
    "channel": (1, 0xf3e3a6, 0xf3e3a6, 0),
    "tile": (2, 0xdce6f2, 0x2f5597, 2),
    "logic_0": (3, 0xc9dfc0, 0xc9dfc0, 0),
    "logic_1": (4, 0x8dbb7d, 0x8dbb7d, 0),
    "logic_2": (5, 0x3f7a35, 0x3f7a35, 0),
    "tile_memory": (6, 0x3b4f72, 0x1f2d45, 1),
    "vector buffer": (7, 0xe08a2c, 0x7a4512, 1),
    "scale memory": (8, 0x7d3c98, 0x401f4f, 1),
    "cell memory": (9, 0xb03a2e, 0x5c1e17, 1),
    "die": (10, None, 0x202020, 2),
    "label": (11, None, 0x000000, 1),
}
LEGEND = (("tile_memory", "weight memory"), ("vector buffer", "vector buffer"), ("scale memory", "scale memory"),
          ("cell memory", "cell memory"), ("logic_1", "top logic"), ("channel", "mid channel"))

# The layout view's default font, in pixels
CHARACTER_PX = 7.5
LINE_PX = 22


def shown(path):
    """A path as the messages print it, from the project root where it lies in the project."""
    path = Path(path).absolute()
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def role_of(name):
    for word, role in ROLES:
        if word in name:
            return role
    raise ValueError(f"no role for the memory {name}")


def extract(arguments):
    import odb

    def read(path):
        if not Path(path).is_file():
            raise SystemExit(f"floorplan picture: no database {shown(path)}")
        db = odb.dbDatabase.create()
        odb.read_db(db, str(path))
        if db.getChip() is None or db.getChip().getBlock() is None:
            raise SystemExit(f"floorplan picture: {shown(path)} holds no design")
        return db.getChip().getBlock()

    def microns(block, rect):
        scale = block.getDbUnitsPerMicron()
        return [rect.xMin() / scale, rect.yMin() / scale, rect.xMax() / scale, rect.yMax() / scale]

    # Read the memories of the tile, in the tile's own frame
    print(f"floorplan picture: reading {shown(arguments.tile_odb)}", flush=True)
    tile = read(arguments.tile_odb)
    tile_die = microns(tile, tile.getDieArea())
    tile_memories = [microns(tile, inst.getBBox()) for inst in tile.getInsts()
                     if inst.getMaster().isBlock()]

    # Read the tiles, memories and logic of the top
    print(f"floorplan picture: reading {shown(arguments.odb)}", flush=True)
    top = read(arguments.odb)
    die = microns(top, top.getDieArea())
    tiles = []
    memories = []
    cells = []
    for inst in top.getInsts():
        master = inst.getMaster()
        box = microns(top, inst.getBBox())
        if master.getName() == arguments.tile_master:
            tiles.append({"name": inst.getName(), "box": box, "orient": inst.getOrient()})
        elif master.isBlock():
            memories.append({"role": role_of(inst.getName()), "box": box})
        elif not PHYSICAL.match(master.getName()):
            cells.append(box)
    if len(tiles) != 4:
        raise SystemExit(f"floorplan picture: found {len(tiles)} tiles of {arguments.tile_master}, not 4")

    # Place the tile's memories in each copy by its orientation
    width = tile_die[2] - tile_die[0]
    height = tile_die[3] - tile_die[1]
    for copy in tiles:
        x0, y0 = copy["box"][:2]
        mirror_x = copy["orient"] in ("MY", "R180")
        mirror_y = copy["orient"] in ("MX", "R180")
        copy["memories"] = []
        for left, bottom, right, top_edge in tile_memories:
            left, right = left - tile_die[0], right - tile_die[0]
            bottom, top_edge = bottom - tile_die[1], top_edge - tile_die[1]
            if mirror_x:
                left, right = width - right, width - left
            if mirror_y:
                bottom, top_edge = height - top_edge, height - bottom
            copy["memories"].append([x0 + left, y0 + bottom, x0 + right, y0 + top_edge])

    # Find the spine and the mid channel from the tiles' edges
    middle_x = (die[0] + die[2]) / 2
    middle_y = (die[1] + die[3]) / 2
    west = [copy["box"] for copy in tiles if copy["box"][2] <= middle_x]
    east = [copy["box"] for copy in tiles if copy["box"][0] >= middle_x]
    lower = [copy["box"] for copy in tiles if copy["box"][3] <= middle_y]
    upper = [copy["box"] for copy in tiles if copy["box"][1] >= middle_y]
    spine = [max(box[2] for box in west), die[1], min(box[0] for box in east), die[3]]
    channel_y = (max(box[3] for box in lower), min(box[1] for box in upper))
    channels = [[min(box[0] for box in west), channel_y[0], spine[0], channel_y[1]],
                [spine[2], channel_y[0], max(box[2] for box in east), channel_y[1]]]

    # Shade the top's logic by the share of each bin that its cells cover
    columns = int((die[2] - die[0]) / BIN_UM) + 1
    rows = int((die[3] - die[1]) / BIN_UM) + 1
    covered = [[0.0] * columns for _ in range(rows)]
    for left, bottom, right, top_edge in cells:
        for row in range(int((bottom - die[1]) / BIN_UM), min(rows, int((top_edge - die[1]) / BIN_UM) + 1)):
            low = max(bottom, die[1] + row * BIN_UM)
            high = min(top_edge, die[1] + (row + 1) * BIN_UM)
            for column in range(int((left - die[0]) / BIN_UM), min(columns, int((right - die[0]) / BIN_UM) + 1)):
                start = max(left, die[0] + column * BIN_UM)
                end = min(right, die[0] + (column + 1) * BIN_UM)
                if high > low and end > start:
                    covered[row][column] += (high - low) * (end - start)
    logic = []
    for row in range(rows):
        for column in range(columns):
            share = covered[row][column] / (BIN_UM * BIN_UM)
            level = sum(share >= shade for shade in SHADES) - 1
            if level >= 0:
                x = die[0] + column * BIN_UM
                y = die[1] + row * BIN_UM
                logic.append([level, [x, y, x + BIN_UM, y + BIN_UM]])

    geometry = {"die": die, "spine": spine, "channels": channels, "tiles": tiles, "memories": memories,
                "logic": logic}
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(json.dumps(geometry))
    print(f"floorplan picture: {len(tiles)} tiles with {len(tile_memories)} memories each, {len(memories)} top "
          f"memories, {len(cells)} logic cells in {len(logic)} bins; wrote {shown(arguments.out)}")


def draw(arguments):
    import klayout.db as kdb
    import klayout.lay as lay

    geometry = json.loads(Path(arguments.geometry).read_text())
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("floorplan")
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _, _) in STYLES.items()}

    def add(kind, box):
        cell.shapes(layers[kind]).insert(kdb.DBox(*box))

    def label(text, x, y):
        shape = kdb.DText(text, kdb.DTrans(x, y))
        shape.halign = kdb.HAlign.HAlignCenter
        shape.valign = kdb.VAlign.VAlignCenter
        cell.shapes(layers["label"]).insert(shape)

    # Add the shapes
    die = geometry["die"]
    add("die", die)
    for box in geometry["channels"]:
        add("channel", box)
    for level, box in geometry["logic"]:
        add(f"logic_{level}", box)
    for copy in sorted(geometry["tiles"], key=lambda copy: copy["name"]):
        add("tile", copy["box"])
        for box in copy["memories"]:
            add("tile_memory", box)
    for memory in geometry["memories"]:
        add(memory["role"], memory["box"])

    # Label the tiles and the spine outside the die, so that no label covers a shape
    um_per_px = (die[2] - die[0] + 4) / arguments.width
    line = LINE_PX * um_per_px
    for copy in geometry["tiles"]:
        box = copy["box"]
        y = die[3] + 0.6 * line if box[1] > (die[1] + die[3]) / 2 else die[1] - 0.6 * line
        label(f"tile {copy['name'].rsplit('_', 1)[-1]}", (box[0] + box[2]) / 2, y)
    spine = geometry["spine"]
    label("spine", (spine[0] + spine[2]) / 2, die[3] + 0.6 * line)

    # Add the legend below, one swatch and name for each kind of shape
    swatch = 14 * um_per_px
    gap = 24 * um_per_px
    widths = [swatch + (6 + CHARACTER_PX * len(name)) * um_per_px for _, name in LEGEND]
    x = (die[0] + die[2] - sum(widths) - gap * (len(LEGEND) - 1)) / 2
    y = die[1] - 1.7 * line
    for (kind, name), width in zip(LEGEND, widths):
        add(kind, [x, y - swatch / 2, x + swatch, y + swatch / 2])
        shape = kdb.DText(name, kdb.DTrans(x + swatch + 6 * um_per_px, y))
        shape.valign = kdb.VAlign.VAlignCenter
        cell.shapes(layers["label"]).insert(shape)
        x += width + gap

    # Set up the view, one layer for each kind of shape
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("cell-box-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview().cell = cell
    view.max_hier()
    view.clear_layers()
    for kind, (number, fill, frame, width) in STYLES.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.frame_color = frame
        node.width = width
        if fill is None:
            node.dither_pattern = 1
        else:
            node.fill_color = fill
            node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)

    # Write the picture, die, labels and legend in view
    area = kdb.DBox(die[0] - 2, die[1] - 2.2 * line, die[2] + 2, die[3] + 1.2 * line)
    height = round(arguments.width * area.height() / area.width())
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 2, 0, area, False)
    print(f"floorplan picture: wrote {shown(arguments.out)} ({arguments.width} x {height})")


def main():
    parser = argparse.ArgumentParser(description="Floorplan picture of the routed top: tiles with their memories, "
                                                 "the top's memories and logic, the spine and the mid channel")
    steps = parser.add_subparsers(dest="step", required=True)
    reading = steps.add_parser("extract", help="read the databases (openroad -python)")
    reading.add_argument("--odb", required=True, help="routed top")
    reading.add_argument("--tile-odb", required=True, help="routed tile, for its memories")
    reading.add_argument("--tile-master", default="mvu_tile")
    reading.add_argument("--out", required=True, help="geometry (.json)")
    drawing = steps.add_parser("draw", help="write the picture (KLayout's Python)")
    drawing.add_argument("--geometry", required=True, help="geometry (.json) from the extract step")
    drawing.add_argument("--out", required=True, help="picture (.png)")
    drawing.add_argument("--width", type=int, default=800, help="picture width in pixels")
    arguments = parser.parse_args()
    if arguments.step == "extract":
        extract(arguments)
    else:
        draw(arguments)


if __name__ == "__main__":
    main()
