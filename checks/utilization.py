#!/usr/bin/env python3
# ============================================================================
# utilization.py : core utilization of one level from its DEF
# ============================================================================

import argparse
import collections
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import layout_files  # noqa: E402

parser = argparse.ArgumentParser(description="Utilization of a level's core from a DEF and the LEFs.")
parser.add_argument("--level", required=True, help="module of the level, e.g. fea_lane")
parser.add_argument("--lef", nargs="+", required=True, type=pathlib.Path, help="technology, cell and macro LEFs")
parser.add_argument("--max", type=float, help="largest utilization in percent, where one is stated")
parser.add_argument("--target", type=float, help="planned starting utilization in percent, printed beside the figure")
parser.add_argument("input", type=pathlib.Path, help="DEF, or a layout folder whose newest stage DEF is read")
args = parser.parse_args()

name = f"utilization {args.level}"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

try:
    path = args.input
    if path.is_dir():
        path = layout_files.latest_stage(path, "def").with_suffix(".def")
    layout = layout_files.Def(path)
    macros, sites = layout_files.read_lef(args.lef)
    core = layout.core_box(sites, macros)
    row_area = layout.row_area(sites)
except layout_files.InputError as error:
    print(f"FAIL {name}: {error}")
    sys.exit(2)

if layout.design != args.level:
    print(f"FAIL {name}: {path} holds {layout.design}, not {args.level}")
    sys.exit(2)

# ----------------------------------------------------------------------------
# Areas by kind
# ----------------------------------------------------------------------------

area = collections.Counter()
missing = collections.Counter()
for _, master in layout.components:
    if master not in macros:
        missing[master] += 1
        continue
    _, width, height = macros[master]
    kind, _ = layout_files.cell_kind(master)
    if kind == "other":
        kind = "macro"
    area[kind] += width * height

if missing:
    listed = ", ".join(f"{number} {master}" for master, number in missing.most_common(3))
    print(f"FAIL {name}: {sum(missing.values())} components of masters without a LEF macro ({listed})")
    sys.exit(2)

core_area = (core[2] - core[0]) * (core[3] - core[1])
cells = area["RVT"] + area["LVT"] + area["SLVT"] + area["tap"] + area["decap"]
if core_area <= 0 or row_area <= 0:
    print(f"FAIL {name}: empty core in {path}")
    sys.exit(2)

# The specification's figure counts macros with the cells, over the whole
# core. The second figure is the standard cells' own fill of the rows that
# remain beside the macros and their halos.
design_utilization = 100.0 * (cells + area["macro"]) / core_area
row_utilization = 100.0 * cells / row_area

print(f"{path}: core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um ({core_area:.0f} um2), "
      f"rows {row_area:.0f} um2")
print(f"  standard cells {cells:.0f} um2 (taps {area['tap']:.0f}, decaps {area['decap']:.0f}), "
      f"macros {area['macro']:.0f} um2, fill {area['fill']:.0f} um2 not counted")
print(f"  standard cells over the rows beside macros and halos: {row_utilization:.1f}%")

figure = f"{design_utilization:.1f}% of the core (standard cells and macros)"
if args.target is not None:
    figure += f", planned start {args.target:.1f}%"
if args.max is None:
    print(f"PASS {name}: {figure}, no limit stated")
    sys.exit(0)
verdict = "PASS" if design_utilization <= args.max else "FAIL"
print(f"{verdict} {name}: {figure}, limit {args.max:g}%")
sys.exit(0 if verdict == "PASS" else 1)
