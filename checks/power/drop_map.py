# ============================================================================
# drop_map.py : static IR drop map of a sign-off run
# ============================================================================

"""Draws the static drop of each supply rail of a sign-off run's ir/ folder."""

import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

import numpy as np
import klayout.db as db
import klayout.lay as lay

RAILS = (("VDD", "power"), ("VSS", "ground"))
STEPS = 10
PANEL_GAP = 0.25
IMAGE_WIDTH = 1800

# Partitions and log banks have one pin node each, drawn as a square
MACRO_PINS = r"u_lane\d+|.*\.u_macro"
MACRO_MARK = 6.0

# Blue through green and yellow to red, then white for bins over the limit
COLOURS = [0x2040c0, 0x2070d0, 0x20a0c0, 0x20b080, 0x40c040,
           0x90d020, 0xd0d020, 0xe0a020, 0xe06020, 0xd02020]
OVER_COLOUR = 0xffffff


def fail(message):
    print(f"drop_map: {message}", file=sys.stderr)
    sys.exit(1)


def log_figure(log, name):
    match = re.search(rf"^{name}\s*:\s*(\S+)", log, re.MULTILINE)
    if not match:
        fail(f"no '{name}' in the rail's log")
    return float(match.group(1))


def read_rail(ir_dir, net):
    csv_path = ir_dir / f"{net}.voltage.csv"
    log_path = ir_dir / f"{net}.log"
    for path in (csv_path, log_path):
        if not path.is_file():
            fail(f"{path} is missing")
    log = log_path.read_text()
    supply = log_figure(log, "Supply voltage")

    names, xs, ys, volts = [], [], [], []
    with open(csv_path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        expected = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
        if header != expected:
            fail(f"{csv_path}: header {header}, expected {expected}")
        for number, row in enumerate(rows, start=2):
            try:
                xs.append(float(row[3]))
                ys.append(float(row[4]))
                volts.append(float(row[5]))
            except (IndexError, ValueError):
                fail(f"{csv_path}:{number}: cannot read '{','.join(row)}'")
            names.append(row[0])
    if not volts:
        fail(f"{csv_path} holds no pin")
    return supply, names, np.array(xs), np.array(ys), np.array(volts)


def colour_step(drop_pct, limit_pct):
    if drop_pct > limit_pct:
        return STEPS
    return min(int(max(drop_pct, 0.0) / limit_pct * STEPS), STEPS - 1)


def read_limit(limits_path):
    try:
        limits = tomllib.loads(Path(limits_path).read_text())
        return float(limits["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f"{limits_path}: no [limits] ir_drop_pct ({error})")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("ir_dir", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--limits", default="signoff/milarite_fea.limits.toml")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--title", default="", help="caption, such as the layout that was run")
    args = parser.parse_args()

    limit_pct = read_limit(args.limits)
    rails = {net: read_rail(args.ir_dir, net) for net, _ in RAILS}

    # The core supply is the power rail's; a ground rail's drop is its rise
    core_volts = rails["VDD"][0]
    if core_volts <= 0:
        fail(f"supply of VDD is {core_volts} V")

    width = max(rail[2].max() for rail in rails.values())
    height = max(rail[3].max() for rail in rails.values())
    columns = int(np.ceil(width / args.bin)) + 1
    rows = int(np.ceil(height / args.bin)) + 1

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("drop_map")
    step_layers = [layout.layer(step + 1, 0) for step in range(STEPS + 1)]
    frame_layer = layout.layer(100, 0)
    text_layer = layout.layer(101, 0)
    marker_layer = layout.layer(102, 0)
    to_dbu = 1 / layout.dbu
    text_size = height * 0.06

    macro_pin = re.compile(MACRO_PINS)
    summary = []
    for index, (net, kind) in enumerate(RAILS):
        supply, names, xs, ys, volts = rails[net]
        drop = (supply - volts) if kind == "power" else (volts - supply)
        drop_pct = 100.0 * drop / core_volts
        base_y = -index * height * (1 + PANEL_GAP)

        # Worst drop of each bin
        column = np.clip((xs / args.bin).astype(int), 0, columns - 1)
        row = np.clip((ys / args.bin).astype(int), 0, rows - 1)
        worst = np.full(rows * columns, -np.inf)
        np.maximum.at(worst, row * columns + column, drop_pct)
        for cell in np.flatnonzero(np.isfinite(worst)):
            x0 = (cell % columns) * args.bin
            y0 = base_y + (cell // columns) * args.bin
            top.shapes(step_layers[colour_step(worst[cell], limit_pct)]).insert(db.Box(
                round(x0 * to_dbu), round(y0 * to_dbu),
                round((x0 + args.bin) * to_dbu), round((y0 + args.bin) * to_dbu)))
        for pin in (number for number, name in enumerate(names) if macro_pin.fullmatch(name)):
            x, y = xs[pin], base_y + ys[pin]
            top.shapes(step_layers[colour_step(drop_pct[pin], limit_pct)]).insert(db.Box(
                round((x - MACRO_MARK) * to_dbu), round((y - MACRO_MARK) * to_dbu),
                round((x + MACRO_MARK) * to_dbu), round((y + MACRO_MARK) * to_dbu)))

        top.shapes(frame_layer).insert(db.Box(0, round(base_y * to_dbu),
                                              round(width * to_dbu), round((base_y + height) * to_dbu)))
        worst_pin = int(np.argmax(drop_pct))
        wx, wy = xs[worst_pin], ys[worst_pin]
        mark = 4.0
        top.shapes(marker_layer).insert(db.Box(round((wx - mark) * to_dbu), round((base_y + wy - mark) * to_dbu),
                                               round((wx + mark) * to_dbu), round((base_y + wy + mark) * to_dbu)))
        label = (f"{net}: worst {drop_pct[worst_pin]:.2f}% ({1e3 * drop[worst_pin]:.1f} mV) "
                 f"at {names[worst_pin]} ({wx:.1f}, {wy:.1f}); mean {drop_pct.mean():.2f}%")
        summary.append(label)
        text = db.Text(label, db.Trans(db.Vector(0, round((base_y + height + 0.03 * height) * to_dbu))))
        text.size = round(text_size * to_dbu)
        top.shapes(text_layer).insert(text)

    # The picture names its generator and its input
    title = f"{args.title} ({args.ir_dir}, drawn by checks/power/drop_map.py)".lstrip()
    caption = db.Text(title, db.Trans(db.Vector(0, round((height * 1.12) * to_dbu))))
    caption.size = round(text_size * to_dbu)
    top.shapes(text_layer).insert(caption)

    # Colour key below the panels
    key_y = -(len(RAILS) - 1) * height * (1 + PANEL_GAP) - 0.2 * height
    key_width = width / (STEPS + 1)
    for step in range(STEPS + 1):
        x0 = step * key_width
        top.shapes(step_layers[step]).insert(db.Box(round(x0 * to_dbu), round(key_y * to_dbu),
                                                    round((x0 + key_width) * to_dbu),
                                                    round((key_y + 0.08 * height) * to_dbu)))
        caption = f">{limit_pct:g}%" if step == STEPS else f"{step * limit_pct / STEPS:.2f}%"
        text = db.Text(caption, db.Trans(db.Vector(round(x0 * to_dbu), round((key_y - 0.1 * height) * to_dbu))))
        text.size = round(text_size * to_dbu)
        top.shapes(text_layer).insert(text)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", str(text_size))
    view.show_layout(layout, False)
    view.clear_layers()
    for step in range(STEPS + 1):
        node = lay.LayerPropertiesNode()
        node.source = f"{step + 1}/0"
        colour = OVER_COLOUR if step == STEPS else COLOURS[step]
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    for source, colour in (("100/0", 0x808080), ("101/0", 0xffffff), ("102/0", 0xff00ff)):
        node = lay.LayerPropertiesNode()
        node.source = source
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    aspect = (len(RAILS) * (1 + PANEL_GAP) + 0.3) * height / width
    args.output.parent.mkdir(parents=True, exist_ok=True)
    view.save_image(str(args.output), IMAGE_WIDTH, int(IMAGE_WIDTH * aspect) + 60)

    for line in summary:
        print(line)
    print(f"drop map: {args.output}")


if __name__ == "__main__":
    main()
