#!/usr/bin/env python3
# ============================================================================
# clock_report.py : clock report logs as a run document
# ============================================================================

import argparse
import os
import pathlib
import re
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(REPOSITORY / "flow"))
import manifest  # noqa: E402

parser = argparse.ArgumentParser(description="Write the per-region clock report of a layout as reStructuredText.")
parser.add_argument("--layout", required=True, type=pathlib.Path, help="layout folder the logs were made from")
parser.add_argument("--run", default="", help="name of the run, e.g. route_05")
parser.add_argument("--clock-log", nargs="+", required=True, type=pathlib.Path,
                    help="logs of checks/flat/clock_report.tcl, one for each corner")
parser.add_argument("--copies-log", nargs="+", required=True, type=pathlib.Path,
                    help="logs of checks/report/clock_copies.tcl, one for each corner")
parser.add_argument("--structure", required=True, type=pathlib.Path, help="table of checks/report/clock_structure.py")
parser.add_argument("--picture", required=True, help="picture of the clock structure, beside the document")
parser.add_argument("--out", required=True, type=pathlib.Path)
args = parser.parse_args()

CORNERS = ("SS", "FF")
LANES = range(8)


def fail(text):
    print(f"FAIL clock-report-doc: {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Logs
# ----------------------------------------------------------------------------

REGION = re.compile(r"^(PASS|FAIL) (.+?)\s+(\d+) sinks  insertion\s+(-?[\d.]+) to\s+(-?[\d.]+) ps "
                    r"\(limit (\S+)\)  skew\s+(-?[\d.]+) ps \(limit (\S+)\)$")
COPY = re.compile(r"^REGION (u_lane\d) core registers\s+(\d+) sinks  insertion\s+(-?[\d.]+) to\s+(-?[\d.]+) ps "
                  r"\(limit (\S+)\)  skew\s+(-?[\d.]+) ps \(limit (\S+)\)$")
CROSSING = re.compile(r"^CROSSING (into|out|through)\s+(\d+) paths(?:  skew\s+(-?[\d.]+) to\s+(-?[\d.]+) ps "
                      r"\(limit (\S+)\))?$")
READ = re.compile(r"^read (\S+)")
PATHS = re.compile(r"^(PASS|FAIL) .+?\s+\d+ paths  skew\s+-?[\d.]+ to\s+-?[\d.]+ ps \(limit \S+\)$")


def read_log(path, corner_line, last_line):
    """Lines of a log, after checking that it was made from the layout."""
    try:
        lines = path.read_text(errors="replace").splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    corner = None
    for line in lines:
        match = re.match(corner_line, line)
        if match:
            corner = match.group(1)
    if corner is None:
        fail(f"{path} names no corner")
    if not any(re.match(last_line, line) for line in lines):
        fail(f"{path} has no closing line, so its run did not finish")

    layout = os.path.realpath(args.layout)
    written = path.stat().st_mtime
    views = []
    for line in lines:
        match = READ.match(line)
        if match and match.group(1).endswith((".v", ".spef")):
            source = pathlib.Path(match.group(1))
            if not os.path.realpath(source).startswith(layout + os.sep):
                fail(f"{path} read {source}, which is not in {args.layout}")
            if not source.is_file() or source.stat().st_mtime > written:
                fail(f"{path} is older than {source}, or that file is gone")
            views.append(str(source))
    if len(views) != 4:
        fail(f"{path} read {len(views)} netlists and parasitics of the layout, four expected")
    return corner, lines, views


def following(lines, index, word):
    if index + 1 < len(lines) and lines[index + 1].strip().startswith(word):
        return lines[index + 1].strip()[len(word):].strip()
    fail(f"no '{word}' line after: {lines[index][:80]}")


regions = {}
views = set()
for path in args.clock_log:
    corner, lines, read = read_log(path, r"^clock report at corner (\S+)$", r"^clock report: (PASS|FAIL)")
    views.update(read)
    for index, line in enumerate(lines):
        if not line.startswith(("PASS ", "FAIL ")):
            continue
        # path-by-path skew lines; the copies session gives those figures
        if PATHS.match(line):
            following(lines, index, "worst")
            continue
        match = REGION.match(line)
        if not match:
            fail(f"unread line in {path}: {line[:80]}")
        state, name, sinks, early, late, insertion_limit, skew, skew_limit = match.groups()
        regions[(corner, name)] = {
            "state": state, "sinks": int(sinks), "early": float(early), "late": float(late),
            "insertion_limit": insertion_limit, "skew": float(skew), "skew_limit": skew_limit,
            "earliest": following(lines, index, "earliest"), "latest": following(lines, index + 1, "latest")}

copies = {}
crossings = {}
for path in args.copies_log:
    corner, lines, read = read_log(path, r"^clock copies at corner (\S+)$", r"^clock copies: done")
    views.update(read)
    for index, line in enumerate(lines):
        if line.startswith("REGION "):
            match = COPY.match(line)
            if not match:
                fail(f"unread line in {path}: {line[:80]}")
            copy, sinks, early, late, insertion_limit, skew, _ = match.groups()
            copies[(corner, copy)] = {"sinks": int(sinks), "early": float(early), "late": float(late),
                                      "insertion_limit": insertion_limit, "skew": float(skew),
                                      "latest": following(lines, index + 1, "latest")}
        elif line.startswith("CROSSING "):
            match = CROSSING.match(line)
            if not match:
                fail(f"unread line in {path}: {line[:80]}")
            direction, paths, low, high, limit = match.groups()
            crossing = {"paths": int(paths)}
            if int(paths):
                crossing.update(low=float(low), high=float(high), limit=limit,
                                lowest=following(lines, index, "lowest"), highest=following(lines, index + 1, "highest"))
            crossings[(corner, direction)] = crossing

TOP = ("top registers", "top macros (log banks)", "top registers and macros")
PARTITIONS = "partition core registers"
ACROSS = "core, spread over both levels"
LANE_CLOCKS = [f"lane_clk{lane} sinks and write ports" for lane in LANES]
TRUNK = "core trunk at the lane gates"
for corner in CORNERS:
    for name in (*TOP, PARTITIONS, ACROSS, *LANE_CLOCKS, TRUNK):
        if (corner, name) not in regions:
            fail(f"no region '{name}' at {corner} in the clock report logs")
    for lane in LANES:
        if (corner, f"u_lane{lane}") not in copies:
            fail(f"no figures of u_lane{lane} at {corner} in the copies logs")
    for direction in ("into", "out", "through"):
        if (corner, direction) not in crossings:
            fail(f"no crossing paths {direction} the partitions at {corner}")

try:
    structure = args.structure.read_text().splitlines()
except OSError as error:
    fail(f"cannot read {args.structure}: {error}")
elements = []
distances = []
for line in structure[1:]:
    words = line.split()
    if not words or line.startswith("gate and enable"):
        continue
    if len(words) >= 2 and re.fullmatch(r"[\d.]+", words[-1]) and len(words) <= 4:
        distances.append((" ".join(words[:-1]), words[-1]))
        continue
    match = re.match(r"^(.{28}) (\S+)\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+) (\S+)$", line)
    if not match:
        fail(f"unread line in {args.structure}: {line[:80]}")
    elements.append([group.strip() for group in match.groups()])
if not elements or not distances:
    fail(f"{args.structure} holds no coordinates")

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

commits = {}
try:
    for level in manifest.LEVELS:
        provenance = manifest.Provenance(args.layout, level, ["6_final"])
        if provenance.errors:
            fail(f"{level}: {provenance.errors[0]}")
        commits[level] = provenance.commit()
except manifest.HandoffError as error:
    fail(str(error))
if len({text for text, _ in commits.values()}) == 1:
    commit = next(iter(commits.values()))[0]
else:
    commit = ", ".join(f"{level} {text}" for level, (text, _) in commits.items())


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def ps(value):
    return f"{value:.1f}"


def limit(text):
    return "none" if text in ("-", "") else text


def table(caption_widths, rows):
    widths = " ".join(str(width) for _, width in caption_widths)
    out = [".. list-table::", "   :header-rows: 1", f"   :widths: {widths}", ""]
    for row in [[caption for caption, _ in caption_widths]] + rows:
        out.append(f"   * - {row[0]}")
        out.extend(f"     - {cell}" for cell in row[1:])
    return out + [""]


def result(failed):
    return "**outside**" if failed else "within"


def region_rows(names):
    rows = []
    for name in names:
        for corner in CORNERS:
            region = regions[(corner, name)]
            rows.append([name, corner, str(region["sinks"]),
                         f"{ps(region['early'])} to {ps(region['late'])}", limit(region["insertion_limit"]),
                         ps(region["skew"]), limit(region["skew_limit"]), result(region["state"] == "FAIL")])
    return rows


REGION_COLUMNS = [("Region", 26), ("Corner", 8), ("Sinks", 8), ("Insertion, ps", 16), ("Limit, ps", 9),
                  ("Skew, ps", 9), ("Limit, ps", 9), ("Result", 10)]

run_name = args.run or "not named"
clock_logs = ", ".join(f"``{path}``" for path in args.clock_log)
copies_logs = ", ".join(f"``{path}``" for path in args.copies_log)
outside = sorted({f"{name} at {corner}" for (corner, name), region in regions.items() if region["state"] == "FAIL"})

lines = [
    "..",
    "   " + "=" * 76,
    "   clock_report.rst : core and lane clocks by region, both levels flat",
    "   " + "=" * 76,
    "",
    ".. Generated by checks/report/clock_report.py (make clock-report-doc) from",
    "   the clock report logs of the layout named below; not to be edited.",
    "",
    "============",
    "Clock report",
    "============",
    "",
    "``core_clk`` runs from its pin through the clock mux and a buffer beside it, north",
    "to the trunk's root, and along three levels of equal branches to the eight",
    "partitions' ``core_clk`` pins, where each partition's core lane gate sits. The",
    "top's registers and log banks hang off a top trunk of their own, which leaves",
    "the pin buffer's wire for four region points with copies of the region gates",
    "and planned trees below them. Each",
    "``lane_clk{k}`` runs from its pin to a gate for its port registers and to",
    "its partition's ``lane_clk`` pin, where a second gate sits. The figures",
    "below are measured with both levels linked flat, each partition copy with",
    "its own extracted parasitics, from the pin with its driver, and are held",
    "against the clock plan (specification, section 7.2).",
    "",
    "1. Run",
    "======",
    "",
    "The layout and the logs that the figures come from are given in the table",
    "below.",
    "",
]
lines += table([("Item", 30), ("Value", 70)], [
    ["Run", run_name],
    ["Layout folder", f"``{args.layout}``"],
    ["Commit", f"{commit}, whose files match the inputs recorded in the stage stamps"],
    ["Netlists and parasitics", ", ".join(f"``{view}``" for view in sorted(views))],
    ["Clock report logs", clock_logs],
    ["Per-copy and crossing-path logs", copies_logs],
    ["Corners", ", ".join(CORNERS)],
])
if outside:
    lines += ["The regions outside their limits are: " + ", ".join(outside) + ".", ""]
else:
    lines += ["Every region is within its limits at both corners.", ""]

lines += [
    "2. Top registers and log banks",
    "==============================",
    "",
    "The top's registers and the four log-bank macros are given in the table",
    "below, apart and together.",
    "",
]
lines += table(REGION_COLUMNS, region_rows(TOP))
for corner in CORNERS:
    region = regions[(corner, "top registers and macros")]
    lines += [f"At {corner} the earliest sink is ``{region['earliest']}`` and the latest",
              f"``{region['latest']}``.", ""]

lines += [
    "3. Partition copies",
    "===================",
    "",
    "The core-clock registers of every partition copy are given in the table",
    "below. The limit on insertion is "
    f"{limit(copies[(CORNERS[0], 'u_lane0')]['insertion_limit'])} ps; the copies' skew is held across",
    "levels (section 4).",
    "",
]
rows = []
for lane in LANES:
    copy = f"u_lane{lane}"
    cells = [copy, str(copies[(CORNERS[0], copy)]["sinks"])]
    for corner in CORNERS:
        figures = copies[(corner, copy)]
        cells.append(f"{ps(figures['early'])} to {ps(figures['late'])}")
    for corner in CORNERS:
        cells.append(ps(copies[(corner, copy)]["skew"]))
    failed = any(copies[(corner, copy)]["late"] > float(copies[(corner, copy)]["insertion_limit"])
                 for corner in CORNERS)
    rows.append(cells + [result(failed)])
lines += table([("Copy", 12), ("Sinks", 8)] + [(f"Insertion {corner}, ps", 18) for corner in CORNERS]
               + [(f"Skew {corner}, ps", 10) for corner in CORNERS] + [("Result", 10)], rows)
lines += ["All copies together, as the clock report gives them:", ""]
lines += table(REGION_COLUMNS, region_rows([PARTITIONS]))

lines += [
    "4. Skew across levels",
    "=====================",
    "",
    "The clock report gives the spread over every core-clock sink of both",
    "levels for reference, which bounds the skew of any path between them. The paths that",
    "cross a partition boundary were also timed one by one, the worst path to",
    "each endpoint, and each path's skew is its capture clock's arrival less its",
    "launch clock's. Paths from and to ports are not counted. Both are given in",
    "the table below.",
    "",
]
rows = []
for corner in CORNERS:
    region = regions[(corner, ACROSS)]
    rows.append(["every core sink", corner, str(region["sinks"]) + " sinks", ps(region["skew"]),
                 limit(region["skew_limit"]), result(region["state"] == "FAIL")])
for direction, text in (("into", "top into partitions"), ("out", "partitions into top"),
                        ("through", "partition through top into partition")):
    for corner in CORNERS:
        crossing = crossings[(corner, direction)]
        if not crossing["paths"]:
            rows.append([text, corner, "0 paths", "none", "", ""])
            continue
        worst = max(abs(crossing["low"]), abs(crossing["high"]))
        rows.append([text, corner, f"{crossing['paths']} paths", f"{ps(crossing['low'])} to {ps(crossing['high'])}",
                     crossing["limit"], result(worst > float(crossing["limit"]))])
lines += table([("Paths", 30), ("Corner", 8), ("Count", 12), ("Skew, ps", 18), ("Limit, ps", 10),
                ("Result", 10)], rows)
for corner in CORNERS:
    crossing = crossings[(corner, "into")]
    if crossing["paths"]:
        lines += [f"At {corner} the largest skew into a partition is on ``{crossing['highest']}``.", ""]

lines += [
    "5. Lane clocks",
    "==============",
    "",
    "Each lane clock's sinks, the top's port registers and the partition's lane",
    "registers and delay-line write ports, are given in the table below.",
    "",
]
rows = []
for lane, name in zip(LANES, LANE_CLOCKS):
    cells = [f"``lane_clk{lane}``", str(regions[(CORNERS[0], name)]["sinks"])]
    for corner in CORNERS:
        region = regions[(corner, name)]
        cells.append(f"{ps(region['early'])} to {ps(region['late'])}")
    for corner in CORNERS:
        cells.append(ps(regions[(corner, name)]["skew"]))
    cells.append(f"{limit(regions[(CORNERS[0], name)]['insertion_limit'])}, "
                 f"{limit(regions[(CORNERS[0], name)]['skew_limit'])}")
    cells.append(result(any(regions[(corner, name)]["state"] == "FAIL" for corner in CORNERS)))
    rows.append(cells)
lines += table([("Clock", 12), ("Sinks", 8)] + [(f"Insertion {corner}, ps", 16) for corner in CORNERS]
               + [(f"Skew {corner}, ps", 10) for corner in CORNERS] + [("Limits, ps", 10), ("Result", 10)], rows)

lines += [
    "6. Trunk at the lane gates",
    "==========================",
    "",
    "The trunk's arrivals at the clock pins of the eight lane gates are given in",
    "the table below.",
    "",
]
lines += table(REGION_COLUMNS, region_rows([TRUNK]))
for corner in CORNERS:
    region = regions[(corner, TRUNK)]
    lines += [f"At {corner} the trunk reaches ``{region['earliest']}`` first and",
              f"``{region['latest']}`` last.", ""]

lines += [
    "7. Clock structure",
    "==================",
    "",
    "The picture shows the top as placed, with the trunk's buffers and nets",
    "(``clk_trunk_*`` and ``clk_top_tap*``) in green. The partitions are",
    "abstracts at the top, so their gates are placed from the partition's own",
    "database: ``G{k}`` marks the lane gate of ``u_lane{k}`` and ``g{k}`` its",
    "enable register (``core_gate_enable``), ``L{k}`` and ``l{k}`` the",
    "partition's lane-clock gate and its enable register, and ``P{k}`` and",
    "``p{k}`` the top's port gate of lane ``k`` and its enable register.",
    "",
    f".. image:: {args.picture}",
    "   :width: 100%",
    "",
    "The coordinates are the lower-left corners of the placed cells in the top's",
    "frame, in um, and are given in the table below.",
    "",
]
lines += table([("Element", 22), ("Instance", 48), ("Master", 18), ("x", 8), ("y", 8), ("Orient", 6)],
               [[group, f"``{name}``", master, x, y, orientation]
                for group, name, master, x, y, orientation in elements])
lines += [
    "The distance from each gate to its enable register, centre to centre and",
    "along x and y, is given in the table below.",
    "",
]
lines += table([("Gate", 40), ("Distance, um", 20)], [[label, distance] for label, distance in distances])

args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text("\n".join(lines).rstrip() + "\n")
print(f"clock-report-doc: {args.out} from {args.layout}, commit {commit}")
