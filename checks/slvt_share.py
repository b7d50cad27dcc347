#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : share of SLVT cells among a level's standard cells
# ============================================================================

import argparse
import collections
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import layout_files  # noqa: E402

parser = argparse.ArgumentParser(description="Share of SLVT (*_SL) masters among the standard cells of one level.")
parser.add_argument("--level", required=True, help="module of the level, e.g. fea_lane")
parser.add_argument("--limit", type=float, default=32.0, help="largest share in percent (default 32)")
parser.add_argument("input", type=pathlib.Path,
                    help="netlist (.v), DEF (.def), or a layout folder whose newest stage DEF is read")
args = parser.parse_args()

name = f"slvt-share {args.level}"

# ----------------------------------------------------------------------------
# Masters
# ----------------------------------------------------------------------------

try:
    path = args.input
    if path.is_dir():
        path = layout_files.latest_stage(path, "def").with_suffix(".def")
    if path.suffix == ".def":
        layout = layout_files.Def(path)
        top = layout.design
        masters = collections.Counter(master for _, master in layout.components)
    else:
        top, masters = layout_files.read_netlist_masters(path, args.level)
except layout_files.InputError as error:
    print(f"FAIL {name}: {error}")
    sys.exit(2)

if top != args.level:
    print(f"FAIL {name}: {path} holds {top}, not {args.level}")
    sys.exit(2)

# ----------------------------------------------------------------------------
# Counts by kind
# ----------------------------------------------------------------------------

kinds = collections.Counter()
others = collections.Counter()
for master, number in masters.items():
    kind, _ = layout_files.cell_kind(master)
    kinds[kind] += number
    if kind == "other":
        others[master] += number

standard = kinds["RVT"] + kinds["LVT"] + kinds["SLVT"]
print(f"{path}: {standard} standard cells: RVT {kinds['RVT']}, LVT {kinds['LVT']}, SLVT {kinds['SLVT']}")
print(f"  not counted: tap {kinds['tap']}, fill {kinds['fill']}, decap {kinds['decap']}, "
      f"macros and partitions {sum(others.values())}"
      + (f" ({', '.join(f'{number} {master}' for master, number in sorted(others.items()))})" if others else ""))

if standard == 0:
    print(f"FAIL {name}: no standard cell found in {path}")
    sys.exit(2)

share = 100.0 * kinds["SLVT"] / standard
verdict = "PASS" if share <= args.limit else "FAIL"
print(f"{verdict} {name}: SLVT {share:.1f}% of {standard} standard cells, limit {args.limit:g}%")
sys.exit(0 if verdict == "PASS" else 1)
