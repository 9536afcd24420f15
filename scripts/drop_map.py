"""Map of the static drop on a supply net, from sign-off's voltage table.

Each pin of the table falls into a square of the map, which takes the worst
drop among its pins. The squares are drawn in ten steps from the least to the
greatest drop, with a scale in millivolts beside the block.
"""

import argparse
import csv
import pathlib
import sys

import klayout.db as db
import klayout.lay as lay

STEPS = 10


def colour(step):
    """Blue through green and yellow to red."""
    share = step / (STEPS - 1)
    red = min(1.0, 2 * share)
    green = min(1.0, 2 * (1 - share)) if share > 0.5 else 0.4 + 1.2 * share
    blue = max(0.0, 1 - 2 * share)
    return (int(255 * red) << 16) | (int(255 * green) << 8) | int(255 * blue)


def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows:
        sys.exit(f"drop_map: {path} is empty")
    header = [name.strip().lower() for name in rows[0]]

    def column(*names):
        for name in names:
            for index, title in enumerate(header):
                if title == name or title.startswith(name + " ") or title.startswith(name + "("):
                    return index
        sys.exit(f"drop_map: no column {' or '.join(names)} in {path} ({', '.join(header)})")

    x, y, volts = column("x", "x_um"), column("y", "y_um"), column("voltage", "v", "volts", "voltage_v")
    points = []
    for row in rows[1:]:
        try:
            points.append((float(row[x]), float(row[y]), float(row[volts])))
        except (ValueError, IndexError):
            continue
    if not points:
        sys.exit(f"drop_map: no readable row in {path}")
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--voltages", required=True, help="sign-off's ir/NET.voltage.csv")
    parser.add_argument("--supply", type=float, required=True, help="supply of the net in volts")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so the drop is its rise")
    parser.add_argument("--square", type=float, default=1.0, help="side of a square in microns")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()

    points = read_table(args.voltages)
    drops = {}
    for x, y, volts in points:
        drop = volts if args.ground else args.supply - volts
        key = (int(x // args.square), int(y // args.square))
        drops[key] = max(drops.get(key, drop), drop)
    least, greatest = min(drops.values()), max(drops.values())
    span = max(greatest - least, 1e-9)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("drop")
    unit = round(args.square / layout.dbu)
    layers = [layout.layer(step + 1, 0) for step in range(STEPS)]
    regions = [db.Region() for _ in range(STEPS)]
    for (column, row), drop in drops.items():
        step = min(STEPS - 1, int((drop - least) / span * STEPS))
        regions[step].insert(db.Box(column * unit, row * unit, (column + 1) * unit, (row + 1) * unit))
    for layer, region in zip(layers, regions):
        top.shapes(layer).insert(region.merged())

    # scale east of the map
    box = top.bbox()
    text_layer = layout.layer(100, 0)
    key_x = box.right + 4 * unit
    key_height = box.height() / STEPS
    for step in range(STEPS):
        bottom = box.bottom + step * key_height
        top.shapes(layers[step]).insert(db.Box(key_x, bottom, key_x + 3 * unit, bottom + key_height))
        label = (least + step * span / STEPS) * 1000
        top.shapes(text_layer).insert(db.Text(f"{label:.2f} mV", key_x + 4 * unit, int(bottom)))
    top.shapes(text_layer).insert(db.Text(f"{greatest * 1000:.2f} mV", key_x + 4 * unit, box.top))
    if args.title:
        top.shapes(text_layer).insert(db.Text(args.title, box.left, box.top + 3 * unit))

    path = pathlib.Path(args.out).with_suffix(".gds")
    layout.write(str(path))
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", str(3 * args.square))
    view.set_config("grid-visible", "false")
    view.load_layout(str(path), True)
    for properties in view.each_layer():
        step = properties.source_layer - 1
        if 0 <= step < STEPS:
            properties.fill_color = colour(step)
            properties.frame_color = colour(step)
            properties.dither_pattern = 0
        else:
            properties.fill_color = 0
            properties.frame_color = 0
    view.max_hier()
    view.zoom_fit()
    view.zoom_box(view.box().enlarged(view.box().width() * 0.05, view.box().height() * 0.05))
    height = round(args.width * view.box().height() / view.box().width())
    view.save_image(args.out, args.width, height)
    path.unlink()
    print(f"drop_map: {args.out}, drop {least * 1000:.2f} to {greatest * 1000:.2f} mV over {len(points)} pins")


if __name__ == "__main__":
    main()
