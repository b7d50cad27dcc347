#!/usr/bin/env python3
# ============================================================================
# row_ends.py : how far each row end lies from the supply straps that feed it
# ============================================================================
"""Reads a routed DEF and prints, for the west and east end of every row and
for each supply net, the distance from the row's first or last place for a cell to the nearest vertical
strap of that net on the strap layer that reaches the row. A rail
between two straps is fed from both sides, at most half a strap pitch from
either; a rail beyond the last strap is fed from one side only. Rows with the
same ends and distances are counted together. A placement blockage that
reaches within 0.5 um of a row end (its end cap) moves that end to its far
edge, since cells stay out of it.

Usage: row_ends.py DEF [LAYER] [PITCH_UM]
Exit 1 when the DEF holds no rows or no straps of a supply net on LAYER.
"""
import collections
import re
import sys

def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    path = sys.argv[1]
    layer = sys.argv[2] if len(sys.argv) > 2 else "M5"
    pitch = float(sys.argv[3]) if len(sys.argv) > 3 else 2.7
    text = open(path).read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    rows = [(int(x), int(y), int(n), int(step))
            for x, y, n, step in re.findall(
                r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    if not rows:
        sys.exit("row_ends: no rows in " + path)
    ys = sorted({y for _, y, _, _ in rows})
    row_height = min(b - a for a, b in zip(ys, ys[1:]))
    start = text.index("\nSPECIALNETS")
    special = text[start:text.index("END SPECIALNETS", start)]
    straps = collections.defaultdict(list)
    for net in re.split(r"\n\s*- ", special)[1:]:
        name = net.split()[0]
        for _, x1, y1, x2, y2 in re.findall(
                r"\b%s (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)" % layer, net):
            if x2 in ("*", x1):
                low, high = sorted((int(y1), int(y2)))
                straps[name].append((int(x1), low, high))
    blockages = []
    if "\nBLOCKAGES" in text:
        start = text.index("\nBLOCKAGES")
        section = text[start:text.index("END BLOCKAGES", start)]
        for box in re.findall(r"- PLACEMENT[^;]*?RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", section):
            blockages.append(tuple(int(v) for v in box))
    nets = sorted(n for n in straps if n in ("VDD", "VSS"))
    if nets != ["VDD", "VSS"]:
        sys.exit("row_ends: no %s straps of VDD and VSS in %s" % (layer, path))
    cap = int(0.5 * dbu)
    table = collections.Counter()
    worst = 0.0
    for x, y, n, step in rows:
        west, east = x, x + n * step
        top = y + row_height
        for net in nets:
            xs = [sx for sx, low, high in straps[net] if low <= top and high >= y]
            inside = [sx for sx in xs if west <= sx <= east]
            if not inside:
                table[("whole row", net, west / dbu, east / dbu, None)] += 1
                continue
            # cells begin past a blockage that reaches the row end (the end
            # cap stands between them)
            first, last = west, east
            for bx1, by1, bx2, by2 in blockages:
                if by1 < top and by2 > y:
                    if bx1 <= west + cap and bx2 > first:
                        first = bx2
                    if bx2 >= east - cap and bx1 < last:
                        last = bx1
            for side, gap in (("west", min(inside) - first), ("east", last - max(inside))):
                end = first if side == "west" else last
                table[(side, net, end / dbu, None, max(gap, 0) / dbu)] += 1
                worst = max(worst, gap / dbu)
    print("row ends of %s: distance to the nearest %s strap of each supply (strap pitch %.3f um)" % (path, layer, pitch))
    print("%-5s %-4s %10s %12s %6s" % ("end", "net", "first um", "distance um", "rows"))
    for (side, net, end, other, gap), count in sorted(table.items(), key=lambda i: (i[0][0], i[0][1], i[0][2])):
        if gap is None:
            print("%-5s %-4s %10.3f %12s %6d  no strap across %.3f to %.3f" % (side, net, end, "-", count, end, other))
        else:
            flag = "  over half a pitch" if gap > pitch / 2 else ""
            print("%-5s %-4s %10.3f %12.3f %6d%s" % (side, net, end, gap, count, flag))
    for box in blockages:
        print("placement blockage %.3f %.3f to %.3f %.3f um" % tuple(v / dbu for v in box))
    print("largest distance %.3f um, half a pitch %.3f um" % (worst, pitch / 2))

if __name__ == "__main__":
    main()
