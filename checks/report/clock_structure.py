#!/usr/bin/env python3
# ============================================================================
# clock_structure.py : trunk and clock gates, placed, in top coordinates
# ============================================================================

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
import layout_files  # noqa: E402

parser = argparse.ArgumentParser(
    description="Coordinates of the core trunk, the lane gates and the lane-clock gates, and marks for the picture.")
parser.add_argument("--top-def", required=True, type=pathlib.Path)
parser.add_argument("--lane-def", required=True, type=pathlib.Path)
parser.add_argument("--lef", nargs="+", required=True, type=pathlib.Path, help="cell, macro and partition LEFs")
parser.add_argument("--table", required=True, type=pathlib.Path, help="coordinates, one element a line")
parser.add_argument("--marks", required=True, type=pathlib.Path, help="Tcl marks for clock_picture.tcl")
args = parser.parse_args()

PARTITION = "fea_lane"
LANES = range(8)


def fail(text):
    print(f"FAIL clock-structure: {text}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

try:
    macros, _ = layout_files.read_lef(args.lef)
    top = layout_files.Def(args.top_def)
    lane = layout_files.Def(args.lane_def)
except layout_files.InputError as error:
    fail(str(error))

top_masters = dict(top.components)
lane_masters = dict(lane.components)


def size(master):
    if master not in macros:
        fail(f"master {master} is in no LEF given")
    return macros[master][1:]


def oriented(master, orientation):
    width, height = size(master)
    return (height, width) if orientation in ("E", "W", "FE", "FW") else (width, height)


def find(components, pattern, what, master_prefix=None):
    found = [name for name, master in components.items()
             if re.fullmatch(pattern, unescape(name)) and (master_prefix is None or master.startswith(master_prefix))]
    if len(found) != 1:
        fail(f"{what}: {len(found)} instances match {pattern}, one expected")
    return found[0]


# Placed box of an instance in um, lower-left and upper-right corners
def box(database, name, master):
    if name not in database.placements:
        fail(f"{name} is not placed in {database.path}")
    x, y, orientation = database.placements[name]
    width, height = oriented(master, orientation)
    x, y = x / database.units, y / database.units
    return (x, y, x + width, y + height), orientation


# A partition's box mapped into the top. DEF places the oriented box's
# lower-left corner, so a mirror flips the box inside the partition outline.
def to_top(inner, partition_name):
    (px0, py0, px1, py1), orientation = box(top, partition_name, PARTITION)
    width, height = px1 - px0, py1 - py0
    x0, y0, x1, y1 = inner
    if orientation == "N":
        return (px0 + x0, py0 + y0, px0 + x1, py0 + y1)
    if orientation == "FS":
        return (px0 + x0, py0 + height - y1, px0 + x1, py0 + height - y0)
    if orientation == "FN":
        return (px0 + width - x1, py0 + y0, px0 + width - x0, py0 + y1)
    if orientation == "S":
        return (px0 + width - x1, py0 + height - y1, px0 + width - x0, py0 + height - y0)
    fail(f"{partition_name} is placed {orientation}, which this report does not map")


# ----------------------------------------------------------------------------
# Elements
# ----------------------------------------------------------------------------

# (group, instance in the top's hierarchy, master, box, orientation, name in
# the top's database where it is one of the top's own cells)
elements = []

trunk = sorted(name for name in top_masters if re.match(r"clk_(trunk|top_tap)", name))
if not trunk:
    fail("no clk_trunk_* or clk_top_tap* instance in the top")
for name in trunk:
    placed, orientation = box(top, name, top_masters[name])
    elements.append(("trunk", unescape(name), top_masters[name], placed, orientation, name))

pairs = []
for index in LANES:
    partition = f"u_lane{index}"
    if top_masters.get(partition) != PARTITION:
        fail(f"no partition {partition} in the top")
    for group, gate_pattern, enable_pattern in (
            ("lane gate", r"u_core_gate\..*", r"core_gate_enable.*"),
            ("lane-clock gate", r"u_lane_gate\..*", r"lane_gate_enable.*")):
        gate = find(lane_masters, gate_pattern, f"{group} of {PARTITION}", "ICG")
        enable = find(lane_masters, enable_pattern, f"enable register of the {group} of {PARTITION}")
        names = []
        for name, kind in ((gate, group), (enable, f"{group} enable")):
            inner, orientation = box(lane, name, lane_masters[name])
            full = f"{partition}/{unescape(name)}"
            elements.append((kind, full, lane_masters[name], to_top(inner, partition), orientation, None))
            names.append(full)
        pairs.append((f"{group} {index}", *names))

    port = rf"g_lane\[{index}\]\.u_port\.u_port_gate\."
    gate = find(top_masters, port + r"u_gate\..*", f"port lane-clock gate of lane {index}", "ICG")
    enable = find(top_masters, port + r"enable_q.*", f"enable register of the port gate of lane {index}")
    names = []
    for name, kind in ((gate, "port lane-clock gate"), (enable, "port lane-clock gate enable")):
        placed, orientation = box(top, name, top_masters[name])
        elements.append((kind, unescape(name), top_masters[name], placed, orientation, name))
        names.append(unescape(name))
    pairs.append((f"port gate {index}", *names))


def centre(placed):
    return ((placed[0] + placed[2]) / 2, (placed[1] + placed[3]) / 2)


# ----------------------------------------------------------------------------
# Table and marks
# ----------------------------------------------------------------------------

located = {name: placed for _, name, _, placed, _, _ in elements}
lines = [f"{'element':28} {'instance':58} {'master':24} {'x um':>9} {'y um':>9} orient"]
for group, name, master, placed, orientation, _ in elements:
    lines.append(f"{group:28} {name:58} {master:24} {placed[0]:9.3f} {placed[1]:9.3f} {orientation}")
lines.append("")
lines.append(f"{'gate and enable register':28} {'distance um':>11}")
for label, gate, enable in pairs:
    (gx, gy), (ex, ey) = centre(located[gate]), centre(located[enable])
    lines.append(f"{label:28} {abs(gx - ex) + abs(gy - ey):11.1f}")
text = "\n".join(lines) + "\n"
args.table.parent.mkdir(parents=True, exist_ok=True)
args.table.write_text(text)
print(text, end="")

# The top's own cells are highlighted in its database. The partitions are
# abstracts there, so their gates and enable registers are labelled at the
# places mapped above: G for the lane gates, L for the partitions'
# lane-clock gates and P for the top's port gates, each enable register
# with its gate's tag in lower case.
marks = ["# Generated by checks/report/clock_structure.py"]
for group, _, _, _, _, database_name in elements:
    if database_name:
        marks.append(f"mark_instance {{{database_name}}} {0 if group == 'trunk' else 1}")

TAGS = {"lane gate": ("G", "cyan"), "lane-clock gate": ("L", "magenta"), "port gate": ("P", "yellow")}
for label, gate, enable in pairs:
    kind, index = label.rsplit(" ", 1)
    tag, colour = TAGS[kind]
    (gx, gy), (ex, ey) = centre(located[gate]), centre(located[enable])
    marks.append(f"mark_pair {tag}{index} {gx:.3f} {gy:.3f} {ex:.3f} {ey:.3f} {colour}")
for name, tag, anchor in (("clk_trunk_root", "root", "bottom left"), ("clk_top_tap", "top tap", "top left"),
                          ("clk_trunk_pin", "pin buffer", "bottom left")):
    if name in located:
        x, y = centre(located[name])
        marks.append(f"mark_label {{{tag}}} {x:.3f} {y:.3f} white {{{anchor}}}")
args.marks.write_text("\n".join(marks) + "\n")
