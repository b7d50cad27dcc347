#!/usr/bin/env python3
# ============================================================================
# twin.py : mutated lane partition under its own module names
# ============================================================================

import argparse
import json
import pathlib
import re
import sys
import tomllib

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
MODELS = ["models/ICGx2_ASAP7_75t_R.v", "models/fakeregfile_128x64.v"]

parser = argparse.ArgumentParser(description="Write a mutant of fea_lane whose modules end in _mutant, and a "
                                             "file list that holds it beside the original, for differ_tb.sv.")
parser.add_argument("--survivors", type=pathlib.Path, default=HERE / "survivors.toml")
parser.add_argument("--number", type=int, required=True, help="mutant to write")
parser.add_argument("--out", type=pathlib.Path, required=True, help="folder of the copy and of files.f")
parser.add_argument("--bench", type=pathlib.Path, default=HERE / "differ_tb.sv",
                    help="bench that holds both copies (default checks/mutants/differ_tb.sv)")
args = parser.parse_args()

entry = [item for item in tomllib.loads(args.survivors.read_text())["mutant"] if item["number"] == args.number]
if not entry:
    sys.exit(f"twin.py: no mutant {args.number} in {args.survivors}")

sources = json.loads((ROOT / "designs/fea_lane.json").read_text())["files"]
texts = {name: (ROOT / name).read_text() for name in sources}
for edit in entry[0]["edit"]:
    count = texts[edit["file"]].count(edit["old"])
    if count != 1:
        sys.exit(f"twin.py: {edit['file']}: the text to replace occurs {count} times")
    texts[edit["file"]] = texts[edit["file"]].replace(edit["old"], edit["new"])

# rename every module of the partition, so that both copies elaborate together
modules = {match for text in texts.values() for match in re.findall(r"^module\s+(\w+)", text, re.M)}
pattern = re.compile(r"\b(" + "|".join(sorted(modules)) + r")\b")
copies = []
for name, text in texts.items():
    target = args.out / "mutant" / name
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(pattern.sub(lambda match: match.group(1) + "_mutant", text))
    copies.append(str(target))

listed = ([str(ROOT / name) for name in sources + MODELS] + copies
          + [str(ROOT / "tb/fea_model_pkg.sv"), str(args.bench.resolve())])
(args.out / "files.f").write_text("\n".join(listed) + "\n")
print(f"twin.py: mutant {args.number} written to {args.out / 'mutant'}, list {args.out / 'files.f'}")
