#!/usr/bin/env python3
# ============================================================================
# runs_row.py : one row of runs/runs.csv from a routed layout folder
# ============================================================================

import argparse
import csv
import json
import pathlib
import re
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(REPOSITORY / "flow"))
import manifest  # noqa: E402

# The flow_* columns are the final stage's own timing report, which loads
# both corners in one session; the signoff_* columns are the sign-off's
# figures of the same layout, one corner a session.
COLUMNS = ["run", "commit", "level", "stage", "flow_WNS_ps", "flow_TNS_ps", "flow_hold_ps", "signoff_setup_ps",
           "signoff_hold_ps", "overflow", "DRC_count", "area_um2", "record", "note"]

parser = argparse.ArgumentParser(description="Append the figures of a routed layout folder to the run table.")
parser.add_argument("--run", required=True, help="name of the run, e.g. route_06")
parser.add_argument("--layout", required=True, type=pathlib.Path, help="layout folder, e.g. build/layout")
parser.add_argument("--record", default="", help="run record in runs/, where one is written")
parser.add_argument("--signoff", type=pathlib.Path,
                    help="sign-off folder holding LEVEL/report.json of a run on the same layouts")
parser.add_argument("--level", nargs="+", default=list(manifest.LEVELS), choices=manifest.LEVELS)
parser.add_argument("--csv", type=pathlib.Path, default=REPOSITORY / "runs/runs.csv")
parser.add_argument("--print-only", action="store_true", help="print the rows, leave the table as it is")
args = parser.parse_args()

STAGE = "6_final"


def fail(text):
    print(f"FAIL runs-row: {text}")
    sys.exit(1)


def read(path):
    try:
        return path.read_text(errors="replace").splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# ----------------------------------------------------------------------------
# Figures of one level
# ----------------------------------------------------------------------------

def figures(level):
    folder = args.layout / level
    row = {"run": args.run, "level": level, "stage": STAGE, "record": args.record}

    # Slack by clock; paths without a clock at their end are left out
    worst, total, hold = None, 0.0, None
    for line in read(folder / "reports" / f"{STAGE}_summary.txt"):
        match = re.match(r"^(\S+)\s+setup WNS\s+(-?[\d.]+) ps\s+TNS\s+(-?[\d.]+) ps$", line)
        if match and match.group(1) != "unclocked":
            slack = float(match.group(2))
            worst = slack if worst is None else min(worst, slack)
            total += float(match.group(3))
        match = re.match(r"^all\s+hold\s+WNS\s+(-?[\d.]+) ps", line)
        if match:
            hold = float(match.group(1))
    if worst is None or hold is None:
        fail(f"{folder}/reports/{STAGE}_summary.txt has no setup or hold line")
    row.update(flow_WNS_ps=f"{worst:.1f}", flow_TNS_ps=f"{total:.1f}", flow_hold_ps=f"{hold:.1f}")

    # Worst slack of the sign-off, where a run on these layouts is given
    row.update(signoff_setup_ps="not read", signoff_hold_ps="not read")
    if args.signoff:
        report = args.signoff / level / "report.json"
        try:
            found = json.loads(report.read_text()).get("figures", {})
        except (OSError, ValueError) as error:
            fail(f"cannot read {report}: {error}")
        for column, figure in (("signoff_setup_ps", "setup_slack_ns"), ("signoff_hold_ps", "hold_slack_ns")):
            if figure not in found:
                fail(f"{report} has no figure {figure}")
            row[column] = f"{float(found[figure]) * 1000.0:.1f}"

    area = [re.match(r"^Design area ([\d.]+) um\^2", line) for line in read(folder / "reports" / f"{STAGE}_area.txt")]
    area = [match for match in area if match]
    if len(area) != 1:
        fail(f"{folder}/reports/{STAGE}_area.txt has no design area")
    row["area_um2"] = f"{float(area[0].group(1)):.0f}"

    # Overflow of the last global route, in the congestion report's total
    totals = []
    lines = read(folder / "logs" / "5_route.log")
    for index, line in enumerate(lines):
        if "GRT-0096" in line:
            for report in lines[index + 1:index + 30]:
                if report.startswith("Total"):
                    totals.append(report.split()[-1])
                    break
    if not totals:
        fail(f"{folder}/logs/5_route.log has no congestion report")
    row["overflow"] = totals[-1]

    # Router markers left after the last routing stage
    markers = None
    for log in ("5_route.log", "5_shift.log"):
        path = folder / "logs" / log
        if path.is_file():
            for line in read(path):
                match = re.match(r"^router markers left: (\d+)$", line)
                if match:
                    markers = match.group(1)
    if markers is None:
        fail(f"{folder}/logs has no count of router markers")
    row["DRC_count"] = markers

    try:
        provenance = manifest.Provenance(args.layout, level, [STAGE])
        if provenance.errors:
            fail(f"{level}: {provenance.errors[0]}")
        commit, _ = provenance.commit()
    except manifest.HandoffError as error:
        fail(str(error))
    row["commit"] = commit
    row["note"] = (f"{args.layout}/{level} reports and logs; flow WNS and TNS over the clocks, worst of SS and FF; "
                   "DRC is the router's markers left; commit from the stage stamps' inputs")
    return row


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

rows = [figures(level) for level in args.level]
try:
    with open(args.csv, newline="") as source:
        reader = csv.DictReader(source)
        if reader.fieldnames != COLUMNS:
            fail(f"{args.csv} has columns {reader.fieldnames}, expected {COLUMNS}")
        existing = list(reader)
except OSError as error:
    fail(f"cannot read {args.csv}: {error}")
for row in rows:
    for old in existing:
        if (old["run"], old["level"], old["stage"], old["commit"]) == (row["run"], row["level"], row["stage"],
                                                                       row["commit"]):
            fail(f"{args.csv} already has {row['run']} {row['level']} {row['stage']} at {row['commit']}")

writer = csv.DictWriter(sys.stdout, COLUMNS, lineterminator="\n")
for row in rows:
    writer.writerow(row)
if not args.print_only:
    with open(args.csv, "a", newline="") as target:
        csv.DictWriter(target, COLUMNS, lineterminator="\n").writerows(rows)
    print(f"runs-row: {len(rows)} rows of {args.run} appended to {args.csv}")
