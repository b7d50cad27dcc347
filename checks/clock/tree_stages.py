#!/usr/bin/env python3
# ============================================================================
# tree_stages.py : partition core tree stage delays from Liberty and wire RC
# ============================================================================
"""Estimates the stage delays of the partition's core tree.

The path is the one to the farthest group of the core lane gate's registers,
on the planned floorplan: the gate at the core_clk pin, eight top groups,
four mid groups under the farthest top buffer and eight leaves of 26
registers in each mid group.
Cell delays come from the kit's slow-corner tables at the stage's input slew
and total load. The wire of a stage is its path to the far pin, into that
pin and half of the rest of the net's capacitance, as an Elmore delay.
Wires are taken at the clock estimate of the layout (M5) and, for the routed
tree, on M5 and M6 at double width. No OCV derate is applied.
"""

import re
import sys

from trunk_stages import LAYERS, Cell, cell_block, read_lib

INVBUF = "asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz"
SEQ_SLVT = "asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib"
SEQ_RVT = "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"

# Core of the partition and the gate, in um
CORE = (87.984, 117.18)
GATE = (45.0, 1.2)

# Rounding 25 mid groups into eight top groups leaves one group of four,
# and the flow gives it to the last, farthest top buffer.
TOPS, FAR_MIDS, LEAVES_PER_MID, SINKS_PER_LEAF = 8, 4, 8, 26
TOP_REACH = 0.3


def pin_cap(lib, cell, pin):
    block = cell_block(read_lib(lib), cell)
    at = block.find("pin (%s)" % pin)
    if at < 0:
        sys.exit("tree_stages: no pin %s on %s" % (pin, cell))
    return float(re.search(r"capacitance\s*:\s*([\d.]+)", block[at:]).group(1))


def regions(width, height, parts):
    """Sizes of the equal regions that halving across the longer side gives."""
    if parts == 1:
        return width, height
    if width >= height:
        return regions(width / 2, height, parts // 2)
    return regions(width, height / 2, parts // 2)


def geometry():
    """Path and net wire lengths of each stage to the farthest group, in um."""
    top_w, top_h = regions(CORE[0], CORE[1], TOPS)
    far = (CORE[0] - top_w / 2, CORE[1] - top_h / 2)
    reach = abs(far[0] - GATE[0]) + abs(far[1] - GATE[1])
    centres = [(x * top_w + top_w / 2, y * top_h + top_h / 2)
               for x in range(int(round(CORE[0] / top_w))) for y in range(int(round(CORE[1] / top_h)))]
    # The gate's net runs north on a spine with a stub east or west to each top
    tops = [(GATE[0] + TOP_REACH * (x - GATE[0]), GATE[1] + TOP_REACH * (y - GATE[1])) for x, y in centres]
    gate_net = max(y for _, y in tops) - GATE[1] + sum(abs(x - GATE[0]) for x, _ in tops)

    # Mid groups split the top region across its longer side
    mid_w, mid_h = (top_w / FAR_MIDS, top_h) if top_w >= top_h else (top_w, top_h / FAR_MIDS)
    mid_offset = max(top_w - mid_w, top_h - mid_h) / 2
    top_path = (1 - TOP_REACH) * reach + mid_offset
    top_net = (1 - TOP_REACH) * reach + 2 * mid_offset

    # Leaves along a spine over the mid region, registers in a square
    mid_path = (mid_w + mid_h) / 2
    mid_net = max(mid_w, mid_h) + LEAVES_PER_MID * min(mid_w, mid_h) / 2
    leaf_side = (mid_w * mid_h / LEAVES_PER_MID) ** 0.5
    leaf_path = leaf_side
    leaf_net = (SINKS_PER_LEAF * leaf_side ** 2) ** 0.5
    return [(TOP_REACH * reach, gate_net), (top_path, top_net), (mid_path, mid_net), (leaf_path, leaf_net)]


def stage(cell, slew, path, net, pins, end_cap, layer_r, layer_c):
    """Cell and wire delay of one stage, and the slew at the far pin."""
    wire_cap = layer_c * net
    load = wire_cap + pins * end_cap
    delay, out = cell.stage(slew, load)
    rest = load - layer_c * path - end_cap
    elmore = layer_r * path * (layer_c * path / 2.0 + end_cap + rest / 2.0)
    return delay, elmore, load, (out ** 2 + (2.2 * elmore) ** 2) ** 0.5


def tree(wires, label):
    r, c = wires
    gate = Cell(SEQ_SLVT, "ICGx8DC_ASAP7_75t_SL", "CLK", "GCLK")
    top = Cell(INVBUF, "BUFx24_ASAP7_75t_SL", "A")
    mid = Cell(INVBUF, "BUFx16f_ASAP7_75t_SL", "A")
    leaf = Cell(INVBUF, "BUFx12f_ASAP7_75t_SL", "A")
    register = pin_cap(SEQ_RVT, "SDFHx1_ASAP7_75t_R", "CLK")
    lengths = geometry()
    stages = [("core lane gate to the top buffers", gate, TOPS, top.cap),
              ("top buffer to the mid buffers", top, FAR_MIDS, mid.cap),
              ("mid buffer to the leaf buffers", mid, LEAVES_PER_MID, leaf.cap),
              ("leaf buffer to the registers", leaf, SINKS_PER_LEAF, register)]
    print("Core tree stages at SS, wires %s, from the gate's clock pin" % label)
    print("%-34s %-22s %6s %6s %8s %6s %6s %8s" % ("stage", "cell", "path", "net", "load fF",
                                                    "cell", "wire", "arrival"))
    slew = 20.0
    total = 0.0
    for (name, cell, pins, end_cap), (path, net) in zip(stages, lengths):
        delay, elmore, load, slew = stage(cell, slew, path, net, pins, end_cap, r, c)
        total += delay + elmore
        print("%-34s %-22s %6.1f %6.1f %8.1f %6.1f %6.1f %8.1f" % (name, cell.name, path, net, load,
                                                                   delay, elmore, total))
    print("%-34s %71.1f" % ("slew at the registers", slew))
    return total


def main():
    m5 = LAYERS["M5"]
    estimate = m5
    routed = (LAYERS["M5"][0] / 2.0 + LAYERS["M6"][0] / 2.0) / 2.0, m5[1]
    tree(estimate, "at the M5 estimate")
    print()
    tree(routed, "on M5 and M6 at double width (mean of the two layers)")

    # The gate's input is the trunk leaf's load at the top
    print()
    trunk_leaf = Cell(INVBUF, "BUFx12f_ASAP7_75t_SL", "A")
    head = Cell(INVBUF, "BUFx6f_ASAP7_75t_SL", "A")
    wire = 2 * LAYERS["M7"][1]
    for gate_cell in ("ICGx2_ASAP7_75t_SL", "ICGx8DC_ASAP7_75t_SL"):
        load = wire + 2 * pin_cap(SEQ_SLVT, gate_cell, "CLK") + head.cap
        delay, out = trunk_leaf.stage(20.0, load)
        print("Trunk leaf BUFx12f into two %-22s and the free head: %5.1f fF, %5.1f ps, slew %5.1f ps"
              % (gate_cell, load, delay, out))


if __name__ == "__main__":
    main()
