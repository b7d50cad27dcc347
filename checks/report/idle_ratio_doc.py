#!/usr/bin/env python3
# ============================================================================
# idle_ratio_doc.py : idle power ratio outputs as a run document
# ============================================================================

import argparse
import collections
import math
import os
import pathlib
import re
import subprocess
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(REPOSITORY / "flow"))
import manifest  # noqa: E402

parser = argparse.ArgumentParser(description="Write the idle power ratio of a layout as reStructuredText.")
parser.add_argument("--layout", required=True, type=pathlib.Path, help="layout folder the power results were made from")
parser.add_argument("--run", default="", help="name of the run, e.g. route_05")
parser.add_argument("--power-dir", required=True, type=pathlib.Path, help="output folder of make idle-ratio")
parser.add_argument("--limit", type=float, default=15.0, help="largest ratio in percent")
parser.add_argument("--out", required=True, type=pathlib.Path)
args = parser.parse_args()

LEVELS = ("fea_lane", "milarite_fea")
GROUPS = ("sequential", "combinational", "clock")
LINE = re.compile(r"^power (\S+) (\S+) sequential (\S+) combinational (\S+) clock (\S+) macro (\S+) "
                  r"total (\S+) annotated (\d+) unannotated (\d+)$")
HEADER = re.compile(r"^level (\S+) corner (\S+) parasitics (.+)$")


def fail(text):
    print(f"FAIL idle-ratio-doc: {text}")
    sys.exit(1)


def read(path):
    try:
        return path.read_text(errors="replace").splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def inside_layout(path):
    return os.path.realpath(path).startswith(os.path.realpath(args.layout) + os.sep)


# ----------------------------------------------------------------------------
# Power results by level
# ----------------------------------------------------------------------------

results = {}
for level in LEVELS:
    path = args.power_dir / f"{level}.txt"
    lines = [line for line in read(path) if not line.startswith("#")]
    header = HEADER.match(lines[0]) if lines else None
    if not header or header.group(1) != level:
        fail(f"{path} has no level line of {level}")
    parasitics = header.group(3)
    spef = re.fullmatch(r"extracted from (\S+)", parasitics)
    if spef:
        if not inside_layout(spef.group(1)):
            fail(f"{path} was made from {spef.group(1)}, which is not in {args.layout}")
        if pathlib.Path(spef.group(1)).stat().st_mtime > path.stat().st_mtime:
            fail(f"{path} is older than {spef.group(1)}")
    figures = collections.defaultdict(lambda: collections.defaultdict(float))
    scopes = collections.defaultdict(set)
    pins = {}
    for line in lines[1:]:
        match = LINE.match(line)
        if not match:
            fail(f"unread line in {path}: {line[:80]}")
        activity, scope = match.group(1), match.group(2)
        values = [float(value) for value in match.group(3, 4, 5, 6, 7)]
        for name, value in zip(GROUPS + ("macro", "total"), values):
            figures[activity][name] += value
        scopes[activity].add(scope)
        pins[activity] = (int(match.group(8)), int(match.group(8)) + int(match.group(9)))
    for activity in ("workload", "idle"):
        if activity not in figures:
            fail(f"{path} has no {activity} power")
    results[level] = {"corner": header.group(2), "parasitics": parasitics, "figures": figures,
                      "scopes": scopes, "pins": pins}

# ----------------------------------------------------------------------------
# Simulations
# ----------------------------------------------------------------------------

netlists = [line.strip() for line in read(args.power_dir / "workload.f") if line.strip().endswith("6_final.v")
            or re.search(r"/\d_\w+\.v$", line.strip())]
if len(netlists) != 2:
    fail(f"{args.power_dir / 'workload.f'} names {len(netlists)} layout netlists, two expected")
for netlist in netlists:
    if not inside_layout(netlist):
        fail(f"the simulations ran {netlist}, which is not in {args.layout}")


def window(log):
    lines = read(log)
    found = [re.match(r"^power window: ([\d.]+) to ([\d.]+) ns", line) for line in lines]
    found = [match for match in found if match]
    if len(found) != 1 or not any(line.startswith("POWER WINDOW DONE") or line.startswith("IDLE WINDOW DONE")
                                  for line in lines):
        fail(f"{log} has no finished power window")
    run = next((re.match(r"^[\d.]+ ns: run (\w+), seed (\d+)", line) for line in lines
                if re.match(r"^[\d.]+ ns: run \w+, seed", line)), None)
    return float(found[0].group(1)), float(found[0].group(2)), run


workload_from, workload_to, workload_run = window(args.power_dir / "workload.log")
idle_log = args.power_dir / "idle.log"
if any(line.startswith("IDLE WINDOW DONE") for line in read(idle_log)):
    idle_text = read(idle_log)
    starts = [re.match(r"^FIGURE idle_start_ns ([\d.]+)", line) for line in idle_text]
    ends = [re.match(r"^FIGURE idle_end_ns ([\d.]+)", line) for line in idle_text]
    starts, ends = [m for m in starts if m], [m for m in ends if m]
    if len(starts) != 1 or len(ends) != 1:
        fail(f"{idle_log} gives no idle window")
    idle_from, idle_to = float(starts[0].group(1)), float(ends[0].group(1))
    idle_source = ("the project's idle testbench (``checks/power/idle_tb.sv``), which leaves every lane "
                   "disabled and drives random truth words and lane words")
else:
    idle_from, idle_to, idle_run = window(idle_log)
    if idle_run is None or idle_run.group(1) != "idle":
        fail(f"{idle_log} is not a run of the testbench's idle test")
    idle_source = (f"the testbench's ``idle`` run (seed {idle_run.group(2)}), in which every lane is held off "
                   "by ``LANE_ENABLE`` while raw words, status and truth words run at full rate")
if workload_run is None or workload_run.group(1) != "workload":
    fail(f"{args.power_dir / 'workload.log'} is not a run of the testbench's workload test")

# ----------------------------------------------------------------------------
# Ratio, as the check gives it
# ----------------------------------------------------------------------------

check = subprocess.run([sys.executable, str(REPOSITORY / "checks/power/idle_ratio.py"), "--limit", f"{args.limit:g}",
                        *[str(args.power_dir / f"{level}.txt") for level in LEVELS]],
                       capture_output=True, text=True, check=False)
verdict = re.search(r"^(PASS|FAIL) idle-ratio: idle ([\d.]+) mW over workload ([\d.]+) mW of standard cells "
                    r"is ([\d.]+)%, limit (\S+)%$", check.stdout, re.M)
if check.returncode not in (0, 1) or not verdict:
    fail(f"the idle-ratio check did not finish: {check.stdout.strip()[-200:]}")
state, idle_mw, workload_mw, ratio = verdict.group(1), float(verdict.group(2)), float(verdict.group(3)), verdict.group(4)

cells = {activity: 1e3 * sum(results[level]["figures"][activity][group] for level in LEVELS for group in GROUPS)
         for activity in ("workload", "idle")}
if abs(cells["workload"] - workload_mw) > 0.01 * workload_mw or abs(cells["idle"] - idle_mw) > 0.01 * max(idle_mw, 1e-3):
    fail("the power results and the check's totals disagree")

commits = {}
try:
    for level in LEVELS:
        provenance = manifest.Provenance(args.layout, level, ["6_final"])
        if provenance.errors:
            fail(f"{level}: {provenance.errors[0]}")
        commits[level] = provenance.commit()
except manifest.HandoffError as error:
    fail(str(error))
commit_texts = sorted({text for text, _ in commits.values()})
commit = ", ".join(commit_texts)


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def table(columns, rows):
    out = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for _, width in columns)}", ""]
    for row in [[caption for caption, _ in columns]] + rows:
        out.append(f"   * - {row[0]}")
        out.extend(f"     - {cell}" for cell in row[1:])
    return out + [""]


# Three significant figures, as the analysis reports each instance
def mw(value):
    value *= 1e3
    if value == 0:
        return "0"
    return f"{value:.{max(0, 2 - math.floor(math.log10(abs(value))))}f}"


corners = sorted({result["corner"] for result in results.values()})
lines = [
    "..",
    "   " + "=" * 76,
    "   idle_ratio.rst : standard-cell power with every lane disabled",
    "   " + "=" * 76,
    "",
    ".. Generated by checks/report/idle_ratio_doc.py (make idle-ratio-doc) from",
    "   the outputs of make idle-ratio for the layout named below; not to be edited.",
    "",
    "==========",
    "Idle ratio",
    "==========",
    "",
    "With every lane disabled, the partitions' core and lane-clock logic and the",
    "top's truth, merge and log-bank logic stand behind closed clock gates, and",
    "only the free-running logic keeps its clock (specification, section 5).",
    f"Standard-cell power in that state must be at most {args.limit:g}% of full load.",
    "",
    "1. Method",
    "=========",
    "",
    "Both level netlists run together in the simulator with the testbench, and",
    "the nets' activity in each window is given to the power analysis by driver",
    "pin. Each partition copy is analysed with the partition's netlist and",
    "parasitics, and the top with its own. Standard cells are the sequential,",
    "combinational and clock groups of the analysis. The SRAM macros are",
    "reported apart and are not in the ratio. The inputs are given in the table",
    "below.",
    "",
]
rows = [
    ["Run", args.run or "not named"],
    ["Layout folder", f"``{args.layout}``"],
    ["Commit", f"{commit}, whose files match the inputs recorded in the stage stamps"],
    ["Netlists", ", ".join(f"``{netlist}``" for netlist in netlists)],
]
for level in LEVELS:
    rows.append([f"Parasitics, {level}", results[level]["parasitics"].replace("extracted from ", "extracted, ``") +
                 ("``" if results[level]["parasitics"].startswith("extracted from ") else "")])
rows += [
    ["Corner", ", ".join(corners)],
    ["Full load", f"the testbench's ``workload`` run (seed {workload_run.group(2)}), {workload_from:.0f} to "
                  f"{workload_to:.0f} ns, every lane enabled and comparing"],
    ["Idle", f"{idle_source}, {idle_from:.0f} to {idle_to:.0f} ns"],
    ["Outputs read", f"``{args.power_dir}``"],
]
lines += table([("Item", 24), ("Value", 76)], rows)

lines += [
    "2. Power",
    "========",
    "",
    f"The power of each level at {', '.join(corners)}, summed over its instances, is given",
    "in the table below in mW. Macro figures rest on the kit's abstract SRAM",
    "views, which have one timing and power view each, and are estimates.",
    "",
]
rows = []
for level in LEVELS:
    result = results[level]
    for activity in ("workload", "idle"):
        figures = result["figures"][activity]
        annotated, total = result["pins"][activity]
        rows.append([level, f"{len(result['scopes'][activity])}", activity,
                     *[mw(figures[group]) for group in GROUPS], mw(sum(figures[group] for group in GROUPS)),
                     f"{mw(figures['macro'])} (estimate)", f"{annotated} of {total}"])
lines += table([("Level", 14), ("Instances", 9), ("Activity", 10), ("Sequential", 10), ("Combinational", 12),
                ("Clock", 9), ("Standard cells", 11), ("Macros", 14), ("Pins annotated, each instance", 14)], rows)

lines += [
    "3. Ratio",
    "========",
    "",
    "The ratio of idle to full-load standard-cell power over both levels is",
    "given in the table below, as the idle-ratio check computes it.",
    "",
]
lines += table([("Figure", 40), ("Value", 30)], [
    ["Standard cells, full load", f"{workload_mw:.2f} mW"],
    ["Standard cells, idle", f"{idle_mw:.2f} mW"],
    ["Ratio", f"{ratio}%"],
    ["Limit", f"{args.limit:g}%"],
    ["Result", "met" if state == "PASS" else "**missed**"],
])
top_idle = 1e3 * sum(results["milarite_fea"]["figures"]["idle"][group] for group in GROUPS)
lines += [f"Of the idle standard-cell power, the top holds {top_idle:.1f} mW ({100 * top_idle / idle_mw:.0f}%)",
          f"and the eight partitions {idle_mw - top_idle:.1f} mW.", ""]

args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text("\n".join(lines).rstrip() + "\n")
print(f"idle-ratio-doc: {args.out}, ratio {ratio}% ({state})")
