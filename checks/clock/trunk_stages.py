#!/usr/bin/env python3
# ============================================================================
# trunk_stages.py : core trunk stage delays from Liberty and wire RC
# ============================================================================
"""Prints the stage tables of the core trunk derivation in the specification.

Cell delays come from the kit's slow-corner NLDM tables, interpolated at the
stage's input slew and total load (a lumped load, which overstates a cell's
delay into a long wire). Wire delay is the Elmore delay of a distributed line
into the next stage's input pin. Wire values per micron are the kit's layer
figures; the rule of double width and double spacing halves the resistance
and leaves the capacitance at the layer's figure.
"""

import gzip
import os
import re
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
LIB = os.path.join(KIT, "lib/NLDM")

# kOhm and fF per um, from the kit's layer figures (setRC.tcl)
LAYERS = {"M5": (1.93005e-2, 1.71593e-1),
          "M6": (1.18619e-2, 1.76146e-1),
          "M7": (1.25311e-2, 1.47030e-1)}


def read_lib(name):
    path = os.path.join(LIB, name)
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_block(text, cell):
    start = text.find("cell (%s)" % cell)
    if start < 0:
        sys.exit("trunk_stages: cell %s not found" % cell)
    depth = 0
    for index in range(text.find("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    sys.exit("trunk_stages: cell %s not closed" % cell)


def table(block, kind):
    match = re.search(kind + r"\s*\([^)]*\)\s*\{\s*index_1\s*\(\"([^\"]*)\"\);\s*index_2\s*\(\"([^\"]*)\"\);"
                      r"\s*values\s*\(([^;]*)\);", block)
    if not match:
        sys.exit("trunk_stages: no %s table" % kind)
    slews = [float(x) for x in match.group(1).split(",")]
    loads = [float(x) for x in match.group(2).split(",")]
    rows = re.findall(r"\"([^\"]*)\"", match.group(3))
    values = [[float(x) for x in row.split(",")] for row in rows]
    return slews, loads, values


def lookup(tab, slew, load):
    slews, loads, values = tab

    def bracket(axis, x):
        for i in range(len(axis) - 2):
            if x < axis[i + 1]:
                return i
        return len(axis) - 2

    i, j = bracket(slews, slew), bracket(loads, load)
    s = (slew - slews[i]) / (slews[i + 1] - slews[i])
    l = (load - loads[j]) / (loads[j + 1] - loads[j])
    return ((1 - s) * (1 - l) * values[i][j] + s * (1 - l) * values[i + 1][j]
            + (1 - s) * l * values[i][j + 1] + s * l * values[i + 1][j + 1])


class Cell:
    def __init__(self, lib, cell, in_pin, out_pin="Y"):
        block = cell_block(read_lib(lib), cell)
        pin = block[block.find("pin (%s)" % in_pin):]
        self.cap = float(re.search(r"capacitance\s*:\s*([\d.]+)", pin).group(1))
        out = block[block.find("pin (%s)" % out_pin):]
        arc = out[out.find('related_pin : "%s"' % in_pin):]
        self.name = cell
        self.tables = {kind: table(arc, kind) for kind in
                       ("cell_rise", "rise_transition", "cell_fall", "fall_transition")}

    def stage(self, slew, load):
        delay = max(lookup(self.tables["cell_rise"], slew, load),
                    lookup(self.tables["cell_fall"], slew, load))
        out = max(lookup(self.tables["rise_transition"], slew, load),
                  lookup(self.tables["fall_transition"], slew, load))
        return delay, out


def wire(layer, width_factor, length, load):
    r, c = LAYERS[layer]
    r /= width_factor
    elmore = r * length * (c * length / 2.0 + load)
    return elmore, c * length


def repeated(cell, layer, width_factor, spacing):
    """Steady-state delay of one repeater stage driving `spacing` um."""
    slew = 20.0
    for _ in range(20):
        wire_delay, wire_cap = wire(layer, width_factor, spacing, cell.cap)
        delay, out = cell.stage(slew, wire_cap + cell.cap)
        slew = (out ** 2 + (2.2 * wire_delay) ** 2) ** 0.5
    return delay + wire_delay, slew


def main():
    invbuf = "asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz"
    repeaters = [Cell(invbuf, name, "A") for name in
                 ("BUFx12f_ASAP7_75t_SL", "BUFx16f_ASAP7_75t_SL", "BUFx24_ASAP7_75t_SL")]

    print("Repeated line at SS: stage delay in ps and per 100 um")
    print("%-22s %-8s %6s %8s %8s %8s" % ("cell", "wire", "um", "stage", "per100", "slew"))
    for cell in repeaters:
        for layer, factor, label in (("M5", 1, "M5 1W"), ("M7", 1, "M7 1W"), ("M7", 2, "M7 2W2S"),
                                     ("M6", 2, "M6 2W2S")):
            for spacing in (75, 100, 125, 150, 200, 250):
                delay, slew = repeated(cell, layer, factor, spacing)
                print("%-22s %-8s %6d %8.1f %8.1f %8.1f" % (cell.name, label, spacing, delay,
                                                             100.0 * delay / spacing, slew))

    print()
    print("Clock mux at SS into one BUFx16f and 5 um of wire, input slew 20 ps")
    load = repeaters[1].cap + 5 * LAYERS["M7"][1]
    muxes = [("asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz", "OA222x2_ASAP7_75t_R", "A1"),
             ("asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz", "OA222x2_ASAP7_75t_SL", "A1"),
             ("asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz", "AO22x2_ASAP7_75t_SL", "A1"),
             ("asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz", "AO22x2_ASAP7_75t_SL", "B1")]
    for lib, name, pin in muxes:
        cell = Cell(lib, name, pin)
        delay, out = cell.stage(20.0, load)
        print("%-22s %-3s %8.1f ps  slew %6.1f ps  input %5.2f fF" % (name, pin, delay, out, cell.cap))

    print()
    trunk(Cell("asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz", "AO22x2_ASAP7_75t_SL", "A1"),
          Cell("asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz", "BUFx2_ASAP7_75t_R", "A"),
          repeaters[0])


def series(segments, load):
    """Elmore delay of wire segments in series into a load, and their cap."""
    delay = 0.0
    cap = 0.0
    downstream = load
    for layer, factor, length in reversed(segments):
        r, c = LAYERS[layer]
        r /= factor
        delay += r * length * (c * length / 2.0 + downstream)
        downstream += c * length
        cap += c * length
    return delay, cap


def trunk(mux, pin_driver, buffer):
    """Stage table of the trunk on the floorplan of section 6.2.

    Every node holds one buffer for each branch, so a stage drives one
    branch wire into the buffers at its far end; the mux also drives the
    top trunk's own pin buffer.
    """
    # (name, cell, branches, load pin's cell); a branch is a list of
    # (layer, width factor, um) in series and the number of input pins at
    # its far end
    stages = [("pin, SDC driving cell", pin_driver, [([("M7", 1, 1)], 1)], mux),
              ("clock mux, core and top pin buffers", mux, [([("M7", 2, 1)], 2)], buffer),
              ("pin buffer to the root node", buffer, [([("M7", 2, 99), ("M6", 2, 54)], 2)], buffer),
              ("root node, one branch", buffer, [([("M6", 2, 100)], 1)], buffer),
              ("repeater", buffer, [([("M6", 2, 100)], 2)], buffer),
              ("first-level node, one branch", buffer, [([("M6", 2, 100)], 2)], buffer),
              ("pair node, one branch to the pin", buffer, [([("M6", 2, 50), ("M7", 2, 6)], 1)], buffer)]
    slew = 20.0
    total = 0.0
    print("Trunk stages at SS, each into the next stage's input pins")
    print("%-34s %-24s %8s %8s %8s" % ("stage", "cell", "load fF", "delay", "arrival"))
    for name, cell, branches, load_cell in stages:
        wires = [series(path, count * load_cell.cap) for path, count in branches]
        load = sum(cap for _, cap in wires) + sum(count for _, count in branches) * load_cell.cap
        delay, out = cell.stage(slew, load)
        elmore = max(delay_wire for delay_wire, _ in wires)
        total += delay + elmore
        slew = (out ** 2 + (2.2 * elmore) ** 2) ** 0.5
        print("%-34s %-24s %8.1f %8.1f %8.1f" % (name, cell.name, load, delay + elmore, total))
    return total


if __name__ == "__main__":
    main()
