#!/usr/bin/env python3
# ============================================================================
# slack_compare.py : the layout steps' slack per end against the sign-off's
# ============================================================================
"""Sets the slacks that tools/aim_compare.tcl wrote for each timing aim
against the sign-off's slacks of the same layout (sta.tsv of a signoff run's
timing/MODE/CORNER folder) and prints, per aim, the ends found in both, the
mean and standard deviation of (layout steps - sign-off) in ps, the same
over the sign-off's 50 worst of them, and the layout steps' worst slack and
count of ends below zero.

Usage: slack_compare.py SIDE STA_TSV DIR   (SIDE max or min; DIR holds
SIDE_<aim>.txt). Exit 1 when a file is missing or holds no end.
"""
import glob
import os
import statistics
import sys

def signoff_slacks(path, side):
    found = {}
    for line in open(path):
        field = line.rstrip("\n").split("\t")
        if field[0] == "slack" and field[1] == side and field[2] != "latch setup":
            pin, slack = field[5], float(field[4]) * 1000.0
            found[pin] = min(slack, found.get(pin, slack))
    return found

def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    side, tsv, folder = sys.argv[1:]
    reference = signoff_slacks(tsv, side)
    if not reference:
        sys.exit("slack_compare: no %s slacks in %s" % (side, tsv))
    files = sorted(glob.glob(os.path.join(folder, side + "_*.txt")))
    if not files:
        sys.exit("slack_compare: no %s_*.txt in %s" % (side, folder))
    print("%s: %d ends at the sign-off, worst %.1f ps" % (side, len(reference), min(reference.values())))
    print("%-10s %6s %8s %6s %10s %8s %8s %6s" % ("aim", "ends", "mean", "sd", "worst50", "flow", "below0", ""))
    for path in files:
        aim = os.path.basename(path)[len(side) + 1:-4]
        layout = {}
        for line in open(path):
            pin, slack = line.split()
            layout[pin] = float(slack)
        if not layout:
            sys.exit("slack_compare: no ends in " + path)
        common = [pin for pin in layout if pin in reference]
        if not common:
            sys.exit("slack_compare: no end of %s at the sign-off" % path)
        gaps = [layout[pin] - reference[pin] for pin in common]
        worst = sorted(common, key=lambda pin: reference[pin])[:50]
        worst_gaps = [layout[pin] - reference[pin] for pin in worst]
        print("%-10s %6d %8.1f %6.1f %10.1f %8.1f %8d" % (
            aim, len(common), statistics.mean(gaps), statistics.pstdev(gaps),
            statistics.mean(worst_gaps), min(layout.values()),
            sum(1 for value in layout.values() if value < 0)))

if __name__ == "__main__":
    main()
