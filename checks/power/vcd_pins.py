#!/usr/bin/env python3
# ============================================================================
# vcd_pins.py : net-level VCD to driver-pin VCDs for power
# ============================================================================

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
import layout_files  # noqa: E402

parser = argparse.ArgumentParser(
    description="Split a net-level VCD by instance and give every scalar net the name of its driver pin.")
parser.add_argument("--vcd", required=True, type=pathlib.Path)
parser.add_argument("--out-dir", required=True, type=pathlib.Path, help="folder of one VCD for each scope")
parser.add_argument("--lef", nargs="+", required=True, type=pathlib.Path, help="LEFs of every master")
parser.add_argument("--scope", action="append", required=True, metavar="VCD_SCOPE=NETLIST:MODULE",
                    help="VCD scope (dotted, after --root) of one instance of a netlist's module")
parser.add_argument("--root", help="new name of the outermost scope, so that every testbench reads alike")
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Output pins of the masters
# ----------------------------------------------------------------------------

outputs = {}
for path in args.lef:
    try:
        text = path.read_text()
    except OSError as error:
        sys.exit(f"FAIL power activity: cannot read {path}: {error}")
    for master, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        pins = re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S)
        outputs[master] = {name for name, pin in pins if re.search(r"DIRECTION\s+OUTPUT", pin)}

# ----------------------------------------------------------------------------
# Driver of each net
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.\s*(\w+)\s*\(\s*(\\\S+\s|[A-Za-z_][\w$]*)\s*\)")


def drivers_of(netlist, module):
    text = netlist.read_text()
    match = re.search(rf"\bmodule\s+{re.escape(module)}\b.*?;(.*?)\bendmodule\b", text, re.S)
    if not match:
        sys.exit(f"FAIL power activity: no module {module} in {netlist}")
    drivers = {}
    unknown = set()
    for statement in match.group(1).split(";"):
        instance = INSTANCE.match(statement)
        if not instance or instance.group(1) in layout_files.KEYWORDS:
            continue
        master, name, body = instance.groups()
        if master not in outputs:
            unknown.add(master)
            continue
        name = name[1:].strip() if name.startswith("\\") else name
        for pin, net in CONNECTION.findall(body):
            if pin in outputs[master]:
                drivers[net.strip().lstrip("\\")] = (name, pin)
    if unknown:
        sys.exit(f"FAIL power activity: masters without LEF pins: {', '.join(sorted(unknown)[:3])}")
    return drivers


scopes = {}
for item in args.scope:
    scope, _, source = item.partition("=")
    netlist, _, module = source.rpartition(":")
    if not scope or not netlist or not module:
        sys.exit(f"FAIL power activity: unread --scope {item}")
    scopes[scope] = drivers_of(pathlib.Path(netlist), module)

# ----------------------------------------------------------------------------
# One VCD for each instance, with its driver pins
# ----------------------------------------------------------------------------

# Pins go into scopes named after their instances just inside the scope of
# the netlist, so that each net's identifier also stands for its driver.
# Every variable goes to the file of the innermost instance that holds it,
# and a change goes to every file that declares its identifier, so that the
# power analysis reads only its own instance's changes.
args.out_dir.mkdir(parents=True, exist_ok=True)
targets = {scope: open(args.out_dir / f"{scope}.vcd", "w") for scope in scopes}
owners = {}
stack = []
added = {scope: {} for scope in scopes}
aliased = {scope: 0 for scope in scopes}


def owner_of(path):
    while path and ".".join(path) not in scopes:
        path = path[:-1]
    return ".".join(path) if path else None


with open(args.vcd) as source:
    for line in source:
        words = line.split()
        if words[:1] == ["$scope"]:
            if not stack and args.root:
                line = line.replace(f" {words[2]} ", f" {args.root} ", 1)
                words[2] = args.root
            stack.append(words[2])
        elif words[:1] == ["$upscope"]:
            scope = ".".join(stack)
            if scope in added:
                for instance, pins in added[scope].items():
                    targets[scope].write(f"$scope module {instance} $end\n")
                    for pin, code in pins:
                        targets[scope].write(f"$var wire 1 {code} {pin} $end\n")
                    targets[scope].write("$upscope $end\n")
            stack.pop()
        elif words[:1] == ["$var"]:
            scope = ".".join(stack)
            owner = owner_of(stack)
            if owner is None:
                continue
            owners.setdefault(words[3], set()).add(owner)
            if scope in scopes and words[2] == "1" and words[4] in scopes[scope]:
                instance, pin = scopes[scope][words[4]]
                added[scope].setdefault(instance, []).append((pin, words[3]))
                aliased[scope] += 1
            targets[owner].write(line)
            continue
        for target in targets.values():
            target.write(line)
        if words[:1] == ["$enddefinitions"]:
            break

    everyone = list(targets.values())
    for line in source:
        first = line[:1]
        if first and first in "01xzXZ":
            code = line[1:].strip()
        elif first and first in "bBrR":
            code = line.split()[1]
        else:
            for target in everyone:
                target.write(line)
            continue
        for owner in owners.get(code, ()):
            targets[owner].write(line)

for target in targets.values():
    target.close()

for scope, drivers in scopes.items():
    if aliased[scope] == 0:
        sys.exit(f"FAIL power activity: no net of scope {scope} found in {args.vcd}")
    print(f"{scope}: {aliased[scope]} of {len(drivers)} driven nets named by their driver pins")
