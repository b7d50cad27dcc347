#!/usr/bin/env python3
# ============================================================================
# proof.py : lane mutant against the original at the partition's ports
# ============================================================================

import argparse
import json
import pathlib
import re
import subprocess
import sys
import time
import tomllib

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
MODELS = ["models/ICGx2_ASAP7_75t_R.v", "models/fakeregfile_128x64.v"]

parser = argparse.ArgumentParser(description="Prove a mutant of fea_lane equal to the original at the partition's ports.")
parser.add_argument("--survivors", type=pathlib.Path, default=HERE / "survivors.toml",
                    help="mutant table (default checks/mutants/survivors.toml)")
parser.add_argument("--number", type=int, action="append",
                    help="mutant to prove; default: every mutant of class a")
parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build/proof_h", help="build folder")
parser.add_argument("--engine", help="sby engine line instead of the mutant's own")
parser.add_argument("--timeout", type=int, default=600, help="seconds for each proof (default 600)")
parser.add_argument("--assume-premises", action="store_true",
                    help="assume the premises without proving them; no mutant is then reported proved")
parser.add_argument("--bmc", type=int, metavar="STEPS",
                    help="look for a difference within this many steps instead of proving (smtbmc yices)")
args = parser.parse_args()
args.build = args.build.resolve()


def fail_run(text):
    print(f"FAIL mutant-proofs: {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Mutants and sources
# ----------------------------------------------------------------------------

try:
    loaded = tomllib.loads(args.survivors.read_text())
    table = loaded["mutant"]
    premises = {entry["name"]: entry for entry in loaded.get("premise", [])}
except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
    fail_run(f"cannot read {args.survivors}: {error}")

if args.number:
    chosen = [entry for entry in table if entry["number"] in args.number]
    missing = set(args.number) - {entry["number"] for entry in chosen}
    if missing:
        fail_run(f"no mutant {sorted(missing)} in {args.survivors}")
else:
    chosen = [entry for entry in table if entry.get("class") == "a"]
if not chosen:
    fail_run(f"no mutant to prove in {args.survivors}")

design = json.loads((ROOT / "designs/fea_lane.json").read_text())
sources = design["files"] + MODELS


def write_mutant(entry, folder):
    """Copy the edited files into folder and return the mutant's file list."""
    edited = {}
    for edit in entry["edit"]:
        name = edit["file"]
        text = edited.get(name, (ROOT / name).read_text())
        count = text.count(edit["old"])
        if count != 1:
            raise ValueError(f"{name}: the text to replace occurs {count} times")
        edited[name] = text.replace(edit["old"], edit["new"])
    for name, text in edited.items():
        target = folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
    return [str(folder / name) if name in edited else str(ROOT / name) for name in sources]


# ----------------------------------------------------------------------------
# Designs
# ----------------------------------------------------------------------------

def run_yosys(template, values, log):
    script = (HERE / template).read_text()
    for key, value in values.items():
        script = script.replace(f"@{key}@", value)
    path = log.with_suffix(".ys")
    path.write_text(script)
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-l", str(log.with_suffix(".yosys.log")), "-s", str(path)],
                                stdout=handle, stderr=subprocess.STDOUT, cwd=log.parent).returncode
    if status != 0:
        raise RuntimeError(f"yosys {template} failed, see {log.with_suffix('.yosys.log')}")


def build_design(name, files, cuts, folder):
    out = folder / name
    boxes = " ".join(f"--blackboxed-module {module}" for module in cuts)
    evert = f"expose -evert {' '.join(f't:{module}*' for module in cuts)}" if cuts else "# no cut modules"
    run_yosys("design.ys", {"FILES": " ".join(files), "BOXES": boxes, "EVERT": evert,
                            "OUT": str(out), "NAME": name}, folder / f"{name}.log")
    listed = lambda path: {line.split("/", 1)[1].strip() for line in path.read_text().splitlines() if "/" in line}
    ports = listed(out.with_suffix(".ports"))
    cut = listed(out.with_suffix(".cut")) - ports
    netlist = json.loads(out.with_suffix(".json").read_text())["modules"][name]["ports"]
    if out.with_suffix(".memories").read_text().strip():
        raise RuntimeError(f"{name}: memories left after mapping")
    registers = {wire.removeprefix("$driver$") for wire in listed(out.with_suffix(".regs"))}
    unnamed = registers - set(netlist)
    if unnamed:
        raise RuntimeError(f"{name}: registers without a port: {sorted(unnamed)[:5]}")
    return {port: (info["direction"], len(info["bits"]), "port" if port in ports else "cut" if port in cut else "reg",
                   port in registers)
            for port, info in netlist.items()}


# ----------------------------------------------------------------------------
# Harness
# ----------------------------------------------------------------------------

LEGAL_INPUTS = """
  // ==========================================================================
  // Legal inputs
  // ==========================================================================

  logic       core_clk_last = 1'b0;
  logic       lane_clk_last = 1'b0;
  logic       core_rst_n_last = 1'b0;
  logic       lane_rst_n_last = 1'b0;
  logic [2:0] core_reset_edges = 3'd0;
  logic [2:0] lane_reset_edges = 3'd0;
  logic       lane_unseen = 1'b0;
  logic [1:0] core_since_lane = 2'd0;
  logic       lane_double = 1'b0;
  logic       core_rise;
  logic       lane_rise;

  assign core_rise = core_clk && !core_clk_last;
  assign lane_rise = lane_clk && !lane_clk_last;

  always @($global_clock) begin
    core_clk_last   <= core_clk;
    lane_clk_last   <= lane_clk;
    core_rst_n_last <= core_rst_n;
    lane_rst_n_last <= lane_rst_n;
    lane_unseen     <= lane_rise || (lane_unseen && !core_rise);

    if (lane_rise) begin
      lane_double     <= core_since_lane + 2'(core_rise) == 2'd2;
      core_since_lane <= 2'd0;
    end else if (core_rise && core_since_lane != 2'd3) begin
      core_since_lane <= core_since_lane + 2'd1;
    end

    if (core_rst_n) begin
      core_reset_edges <= 3'd0;
    end else if (core_rise && core_reset_edges != 3'd4) begin
      core_reset_edges <= core_reset_edges + 3'd1;
    end

    if (lane_rst_n) begin
      lane_reset_edges <= 3'd0;
    end else if (lane_rise && lane_reset_edges != 3'd4) begin
      lane_reset_edges <= lane_reset_edges + 3'd1;
    end
  end

  // power-up: clocks low, both resets asserted
  initial assume (!core_clk && !lane_clk && !core_rst_n && !lane_rst_n);

  // functional mode
  always @* assume (!scan_en && !test_mode);

  // a reset is released only after 4 edges of its own clock
  always @* if (core_rst_n && !core_rst_n_last) assume (core_reset_edges == 3'd4);
  always @* if (lane_rst_n && !lane_rst_n_last) assume (lane_reset_edges == 3'd4);

  // core_clk runs at 1.06 times the lane clock: one or two core edges
  // fall into each lane period, two only about once in 17 periods
  always @* assume (!(lane_rise && lane_unseen && !core_rise));
  always @* assume (!(core_rise && core_since_lane == 2'd2));
  always @* assume (!(lane_rise && lane_double && core_since_lane + 2'(core_rise) == 2'd2));
  always @* assume (!(core_rise && !lane_rise && lane_double && core_since_lane == 2'd1));
"""

MONITORS = """
  // ==========================================================================
  // Monitors for the lemmas
  // ==========================================================================

  // A gated clock rises where its clock rises with the gate's latch open.
  // The ticked flags include the current step.
  logic core_gated_before = 1'b0;
  logic lane_gated_before = 1'b0;
  logic core_gated_ticked;
  logic lane_gated_ticked;

  assign core_gated_ticked = core_gated_before || (core_rise && gold_u_core_gate_u_icg_enable_latched);
  assign lane_gated_ticked = lane_gated_before || (lane_rise && gold_u_lane_gate_u_icg_enable_latched);

  always @($global_clock) begin
    core_gated_before <= core_gated_ticked;
    lane_gated_before <= lane_gated_ticked;
  end
"""


def identifier(prefix, name):
    return prefix + re.sub(r"\W", "_", name)


def range_of(width):
    return f"[{width - 1}:0] " if width > 1 else ""


def write_harness(entry, gold, gate, path, assumed=()):
    shared = {port for port, value in gold.items() if value[0] == "input"}
    gate_inputs = {port for port, value in gate.items() if value[0] == "input"} if gate else shared
    if shared != gate_inputs:
        raise RuntimeError(f"the designs differ in inputs: {sorted(shared ^ gate_inputs)}")
    compared = sorted(port for port, (direction, _, kind, _) in gold.items()
                      if gate and direction == "output" and kind != "reg")
    registers = sorted(port for port, value in gold.items() if gate and value[3] and port in gate and gate[port][3])
    differ = set(entry.get("differ", []))
    unknown = differ - set(registers)
    if unknown:
        raise RuntimeError(f"differ names no register of both designs: {sorted(unknown)}")

    # NAME[*] stands for every word of a mapped memory, the highest first
    def expand(text):
        def signal(match):
            side, port, every = match.group(1), match.group(2), match.group(3)
            ports = gold if side == "gold" else gate
            if every:
                words = sorted((int(found.group(1)), name) for name in ports
                               if (found := re.fullmatch(re.escape(port) + r"\[(\d+)\]", name)))
                if not words or [index for index, _ in words] != list(range(len(words))):
                    raise RuntimeError(f"lemma names no memory {side}.{port}")
                return "{" + ", ".join(identifier(side + "_", name) for _, name in reversed(words)) + "}"
            select = ""
            if port not in ports and re.search(r"\[\d+\]$", port):
                port, select = re.match(r"(.*)(\[\d+\])$", port).groups()
            if port not in ports:
                raise RuntimeError(f"lemma names no signal {side}.{port}")
            return identifier(side + "_", port) + select
        return re.sub(r"\b(gold|gate)\.([A-Za-z_]\w*(?:\.[A-Za-z_]\w*|\[\d+\])*)(\[\*\])?", signal, text)

    lines = ["module proof_harness ("]
    lines.append(",\n".join(f"  input logic {range_of(gold[port][1])}{identifier('in_', port)}" for port in sorted(shared)))
    lines.append(");")
    lines.append("")
    for port in sorted(shared):
        if gold[port][2] == "port":
            lines.append(f"  logic {range_of(gold[port][1])}{port};")
            lines.append(f"  assign {port} = {identifier('in_', port)};")
    lines.append("")
    # Alone, the original's register outputs are kept, so that each still
    # takes a free power-up value.
    keep = "" if gate else "(* keep *) "
    for side, ports in (("gold", gold), ("gate", gate or {})):
        for port, (direction, width, kind, _) in sorted(ports.items()):
            if direction == "output":
                lines.append(f"  {keep}logic {range_of(width)}{identifier(side + '_', port)};")
        connections = []
        for port, (direction, width, kind, _) in sorted(ports.items()):
            signal = identifier("in_", port) if direction == "input" else identifier(side + "_", port)
            connections.append(f"    .\\{port} ({signal})")
        if ports:
            lines.append(f"  {side} u_{side} (")
            lines.append(",\n".join(connections))
            lines.append("  );")
            lines.append("")

    lines.append(LEGAL_INPUTS)
    lines.append(MONITORS)
    lines.append("  // every output, and every input of a cut module, in every step")
    for port in compared:
        lines.append(f"  always @* begin {identifier('out_', port)}: assert ({identifier('gold_', port)} == {identifier('gate_', port)}); end")
    lines.append("")
    lines.append("  // registers that hold the same value in both designs")
    for port in registers if entry.get("correspond", True) else []:
        if port not in differ:
            lines.append(f"  always @* begin {identifier('same_', port)}: assert ({identifier('gold_', port)} == {identifier('gate_', port)}); end")
    lines.append("")
    helpers = [premise["helpers"] for premise in assumed if premise.get("helpers")]
    if entry.get("helpers"):
        helpers.append(entry["helpers"])
    if helpers:
        lines.append("  // terms of the lemmas")
        lines.extend(expand(text) for text in helpers)
    for premise in assumed:
        lines.append(f"  // premise {premise['name']}, proved on the original alone")
        for lemma in premise["lemmas"]:
            lines.append(f"  always @* assume ({expand(lemma)});")
        lines.append("")
    lines.append("  // how the other registers relate")
    for index, lemma in enumerate(entry.get("lemmas", [])):
        lines.append(f"  always @* begin lemma_{index}: assert ({expand(lemma)}); end")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    only = sorted(set(port for port, value in gold.items() if value[3]) ^
                  set(port for port, value in (gate or gold).items() if value[3]))
    return compared, registers, only


# ----------------------------------------------------------------------------
# Power-up state
# ----------------------------------------------------------------------------

# After clk2fflogic each register is held in a global-clock flip-flop whose D
# is the register's output. That flip-flop shows a power-up input in the first
# step instead of its own content, and the two designs share the input of each
# register they both have. Every other flip-flop starts at zero, because its
# first value is read only at a clock edge and no clock rises in the first step.

def share_powerup(gold, gate, folder):
    data = json.loads((folder / "clocked.json").read_text())
    module = data["modules"]["proof_harness"]
    nets = module["netnames"]
    cells = module["cells"]
    next_bit = 1 + max(bit for net in nets.values() for bit in net["bits"] if isinstance(bit, int))

    def fresh(count):
        nonlocal next_bit
        bits = list(range(next_bit, next_bit + count))
        next_bit += count
        return bits

    owner = {}
    for side, ports, other in (("gold", gold, gate), ("gate", gate, gold)):
        for port, value in ports.items():
            if not value[3]:
                continue
            key = ("pair", port) if port in other and other[port][3] else (side, port)
            for index, bit in enumerate(nets[identifier(side + "_", port)]["bits"]):
                if isinstance(bit, int):
                    owner.setdefault(bit, (key, index))

    initialised = {bit for net in nets.values() if "init" in net["attributes"] for bit in net["bits"]}

    initstate = fresh(1)
    cells["powerup$initstate"] = {"hide_name": 1, "type": "$initstate", "parameters": {}, "attributes": {},
                                  "port_directions": {"Y": "output"}, "connections": {"Y": initstate}}
    powerup_bits = {}
    for name, cell in list(cells.items()):
        if cell["type"] != "$ff":
            continue
        data_in = cell["connections"]["D"]
        width = len(data_in)
        keys = [owner.get(bit) for bit in data_in]
        if not any(keys):
            for index, bit in enumerate(cell["connections"]["Q"]):
                if isinstance(bit, int) and bit not in initialised:
                    nets[f"{name}$zero{index}"] = {"hide_name": 1, "bits": [bit], "attributes": {"init": "0"}}
            continue
        stored = fresh(width)
        nets[f"{name}$stored"] = {"hide_name": 1, "bits": stored, "attributes": {"init": "0" * width}}
        shown = []
        for index, key in enumerate(keys):
            if key is None:
                shown.append(stored[index])
            else:
                shown.append(powerup_bits.setdefault(key, fresh(1)[0]))
        cells[f"{name}$powerup"] = {
            "hide_name": 1, "type": "$mux", "attributes": {},
            "parameters": {"WIDTH": format(width, "032b")},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": stored, "B": shown, "S": initstate, "Y": cell["connections"]["Q"]}}
        cell["connections"]["Q"] = stored

    module["ports"]["powerup"] = {"direction": "input", "bits": sorted(powerup_bits.values())}
    nets["powerup"] = {"hide_name": 0, "bits": sorted(powerup_bits.values()), "attributes": {}}
    (folder / "powerup.json").write_text(json.dumps(data))
    shared = {key for key, _ in powerup_bits if key[0] == "pair"}
    return len(shared), len(powerup_bits)


# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

SBY = """[options]
mode {mode}
timeout {timeout}
depth {depth}

[engines]
{engine}

[script]
read_rtlil model.il
prep -top proof_harness

[files]
{model}
"""


# An entry may give a longer limit of its own under timeout.
def run_sby(entry, folder, search, engine, depth):
    limit = max(args.timeout, entry.get("timeout", 0))
    (folder / "proof.sby").write_text(SBY.format(mode="bmc" if search else "prove", timeout=limit,
                                                 engine=engine, depth=depth, model=folder / "model.il"))
    with open(folder / "sby.log", "w") as handle:
        subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, stdout=handle, stderr=subprocess.STDOUT)
    status_file = folder / "proof" / "status"
    return status_file.read_text().split()[0] if status_file.exists() else "ERROR"


def failure(folder, verdict, found="a difference was found"):
    failed = re.findall(r"failed assertion proof_harness\.(\S+) .* step (\d+)", (folder / "sby.log").read_text())
    where = f" at {failed[0][0]}, step {failed[0][1]}" if failed else ""
    return f"{found}{where}" if verdict == "FAIL" else f"no proof ({verdict})"


# A premise is a set of lemmas about the original alone. It is proved once
# and then assumed by every mutant that names it.
proved_premises = {}


def prove_premise(name):
    if args.assume_premises and name in premises:
        return True
    if name in proved_premises:
        return proved_premises[name]
    if name not in premises:
        print(f"FAIL premise {name}: not in {args.survivors}")
        proved_premises[name] = False
        return False
    entry = premises[name]
    folder = args.build / f"premise_{name}"
    folder.mkdir(parents=True, exist_ok=True)
    engine = entry.get("engine", "abc pdr")
    started = time.monotonic()
    try:
        gold = build_design("gold", [str(ROOT / source) for source in sources], entry["cuts"], folder)
        write_harness(entry, gold, None, folder / "harness.sv")
        run_yosys("miter.ys", {"DIR": str(folder), "READ": f"read_rtlil {folder}/gold.il"}, folder / "miter.log")
        share_powerup(gold, {}, folder)
        run_yosys("model.ys", {"DIR": str(folder)}, folder / "model.log")
        verdict = run_sby(entry, folder, None, engine, entry.get("depth", 20))
    except (OSError, ValueError, RuntimeError) as error:
        verdict = str(error)
    seconds = time.monotonic() - started
    passed = verdict == "PASS"
    if passed:
        print(f"PASS premise {name}: {len(entry['lemmas'])} lemmas hold in the original ({seconds:.0f} s, {engine})")
    elif verdict in ("FAIL", "UNKNOWN", "TIMEOUT", "ERROR"):
        detail = failure(folder, verdict, "a lemma fails")
        print(f"FAIL premise {name}: {detail} ({seconds:.0f} s, {engine}); see {folder / 'sby.log'}")
    else:
        print(f"FAIL premise {name}: {verdict}")
    proved_premises[name] = passed
    return passed


def prove(entry):
    number = entry["number"]
    folder = args.build / f"mutant_{number}"
    folder.mkdir(parents=True, exist_ok=True)
    # A mutant that must differ is only searched to its depth, never proved.
    # abc bmc3 reported frame-1 differences here that the SMT model does not
    # replay, so the search runs in smtbmc.
    search = args.bmc or (entry.get("depth", 20) if entry.get("expect") == "difference" else None)
    engine = args.engine or ("smtbmc yices" if search else entry.get("engine", "abc pdr"))
    depth = search or entry.get("depth", 20)
    assumed = [premises[name] for name in entry.get("premises", []) if prove_premise(name)]
    if len(assumed) != len(entry.get("premises", [])):
        print(f"FAIL mutant {number}: a premise is not proved")
        if entry.get("open"):
            print(f"  open: {entry['open']}")
        return False
    started = time.monotonic()
    try:
        files = write_mutant(entry, folder / "gate_rtl")
        gold = build_design("gold", [str(ROOT / name) for name in sources], entry["cuts"], folder)
        gate = build_design("gate", files, entry["cuts"], folder)
        compared, registers, only = write_harness(entry, gold, gate, folder / "harness.sv", assumed)
        run_yosys("miter.ys", {"DIR": str(folder), "READ": f"read_rtlil {folder}/gold.il\nread_rtlil {folder}/gate.il"},
                  folder / "miter.log")
        shared, _ = share_powerup(gold, gate, folder)
        run_yosys("model.ys", {"DIR": str(folder)}, folder / "model.log")
        verdict = run_sby(entry, folder, search, engine, depth)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL mutant {number}: {error}")
        return False
    seconds = time.monotonic() - started
    summary = (f"{len(compared)} outputs and cut inputs compared, {shared} registers with one power-up "
               f"state in both, {seconds:.0f} s, {engine}")
    if assumed:
        summary += f"; premises {', '.join(premise['name'] for premise in assumed)}"
    if only:
        summary += f"; in one design only: {', '.join(only)}"
    if verdict == "PASS" and search:
        print(f"FAIL mutant {number}: no difference within {depth} steps, which proves nothing beyond them ({summary})")
        return False
    if verdict == "PASS" and assumed and args.assume_premises:
        print(f"FAIL mutant {number}: proved only with its premises assumed unproved ({summary})")
        return False
    if verdict == "PASS":
        print(f"PASS mutant {number}: equivalent at the partition's ports ({summary})")
        return True
    print(f"FAIL mutant {number}: {failure(folder, verdict)} ({summary}); see {folder / 'sby.log'}")
    if entry.get("open"):
        print(f"  open: {entry['open']}")
    return False


results = [prove(entry) for entry in chosen]
failed = [str(entry["number"]) for entry, passed in zip(chosen, results) if not passed]
if failed:
    print(f"FAIL mutant-proofs: not proved: {', '.join(failed)}")
    sys.exit(1)
print(f"PASS mutant-proofs: {len(results)} of {len(results)} proved")
