#!/usr/bin/env python3
# ============================================================================
# idle_ratio.py : idle over full-load standard-cell power
# ============================================================================

import argparse
import collections
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description="Ratio of idle to workload standard-cell power over every level.")
parser.add_argument("results", nargs="+", type=pathlib.Path, help="power results of each level")
parser.add_argument("--limit", type=float, default=15.0, help="largest ratio in percent (default 15)")
parser.add_argument("--idle", default="idle", help="name of the idle activity")
parser.add_argument("--workload", default="workload", help="name of the full-load activity")
args = parser.parse_args()

LINE = re.compile(r"^power (\S+) (\S+) sequential (\S+) combinational (\S+) clock (\S+) macro (\S+) "
                  r"total (\S+) annotated (\d+) unannotated (\d+)$")


def fail(text):
    print(f"FAIL idle-ratio: {text}")
    sys.exit(2)


# ----------------------------------------------------------------------------
# Results by level, activity and instance
# ----------------------------------------------------------------------------

cells = collections.defaultdict(float)
macros = collections.defaultdict(float)
scopes = collections.defaultdict(set)
pins = collections.defaultdict(lambda: [0, 0])
for path in args.results:
    try:
        lines = [line for line in path.read_text().splitlines() if not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or not lines[0].startswith("level "):
        fail(f"{path} has no level line")
    level = lines[0].split()[1]
    print(f"{path}: {lines[0]}")
    for line in lines[1:]:
        match = LINE.match(line)
        if not match:
            fail(f"unread line in {path}: {line[:80]}")
        activity, scope = match.group(1), match.group(2)
        try:
            sequential, combinational, clock, macro, total = (float(value) for value in match.group(3, 4, 5, 6, 7))
        except ValueError:
            fail(f"unread figure in {path}: {line[:80]}")
        if abs(sequential + combinational + clock + macro - total) > 0.02 * max(total, 1e-12):
            fail(f"groups do not add up to the total in {path}: {line[:80]}")
        cells[(level, activity)] += sequential + combinational + clock
        macros[(level, activity)] += macro
        scopes[(level, activity)].add(scope)
        pins[(level, activity)][0] += int(match.group(8))
        pins[(level, activity)][1] += int(match.group(8)) + int(match.group(9))

levels = sorted({level for level, _ in cells})
if not levels:
    fail("no power figures")
for level in levels:
    for activity in (args.workload, args.idle):
        if (level, activity) not in cells:
            fail(f"no {activity} power for {level}")
    if scopes[(level, args.workload)] != scopes[(level, args.idle)]:
        fail(f"{level}: the two activities cover different instances")

# ----------------------------------------------------------------------------
# Ratio
# ----------------------------------------------------------------------------

print(f"{'level':14} {'instances':>9} {'workload mW':>12} {'idle mW':>9} {'annotated pins':>16}")
for level in levels:
    annotated, total = pins[(level, args.workload)]
    print(f"{level:14} {len(scopes[(level, args.workload)]):9d} {1e3 * cells[(level, args.workload)]:12.3f} "
          f"{1e3 * cells[(level, args.idle)]:9.3f} {annotated:8d} of {total:d}")

workload = sum(cells[(level, args.workload)] for level in levels)
idle = sum(cells[(level, args.idle)] for level in levels)
print(f"macros, not counted: workload {1e3 * sum(macros[(level, args.workload)] for level in levels):.3f} mW, "
      f"idle {1e3 * sum(macros[(level, args.idle)] for level in levels):.3f} mW")
if workload <= 0:
    fail("no workload power")

ratio = 100.0 * idle / workload
verdict = "PASS" if ratio <= args.limit else "FAIL"
print(f"{verdict} idle-ratio: idle {1e3 * idle:.2f} mW over workload {1e3 * workload:.2f} mW of standard cells "
      f"is {ratio:.1f}%, limit {args.limit:g}%")
sys.exit(0 if verdict == "PASS" else 1)
