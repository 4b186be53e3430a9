# Layout picture of a GDS

import argparse

import klayout.lay as lay


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write a PNG of a GDS, every cell drawn in full.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    parser.add_argument("--show", nargs="+", required=True, help="layer names (as in the .lyp) to draw")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    view = lay.LayoutView()
    view.load_layout(arguments.gds, True)
    view.load_layer_props(arguments.layers)
    view.max_hier()

    # Draw only the layers asked for
    for layer in view.each_layer():
        layer.visible = any(layer.name.endswith(name) for name in arguments.show)

    view.zoom_fit()
    box = view.active_cellview().cell.bbox().to_dtype(view.active_cellview().layout().dbu)
    view.zoom_box(box)
    height = int(arguments.width * box.height() / box.width())
    view.save_image(arguments.out, arguments.width, height)
    print(f"gds picture: wrote {arguments.out} ({arguments.width} x {height})")


if __name__ == "__main__":
    main()
