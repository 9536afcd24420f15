"""Picture of a block's GDS in the platform's layer colours."""

import argparse

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=500)
    parser.add_argument("--show", nargs="+", required=True, help="layers drawn, as LAYER/DATATYPE")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()
    shown = set(args.show)
    for layer in view.each_layer():
        layer.visible = f"{layer.source_layer}/{layer.source_datatype}" in shown
    view.zoom_fit()
    box = view.active_cellview().cell.dbbox()
    height = round(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"layout_picture: {args.out}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
