#!/usr/bin/env python3
# ============================================================================
# mutant_copy.py : scratch RTL copy with one mutant's edit
# ============================================================================

import argparse
import json
import pathlib
import re
import shutil
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
MODELS = ["models/ICGx2_ASAP7_75t_R.v", "models/AO22x2_ASAP7_75t_SL.v",
          "models/fakeram_256x128.v", "models/fakeregfile_128x64.v"]
SOURCES = ["checks/mutants/survivors.toml", "tests/cases/bench_mutant_edits.toml"]


def find(number):
    for source in SOURCES:
        for entry in tomllib.loads((ROOT / source).read_text())["mutant"]:
            if entry["number"] == number and entry.get("draw") is None:
                return entry
    raise SystemExit(f"mutant {number} is in neither {' nor '.join(SOURCES)}")


def edit(path, old, new):
    text = path.read_text()
    if text.count(old) != 1:
        raise SystemExit(f"{path}: the edit's text occurs {text.count(old)} times, not once")
    path.write_text(text.replace(old, new))


def main():
    parser = argparse.ArgumentParser(description="Scratch copy of the RTL with one mutant's edit")
    parser.add_argument("number", type=int)
    parser.add_argument("extra", nargs="*", help="more files for the file list, such as bound rules")
    parser.add_argument("--out", default=None, help="default: build/mut_NUMBER")
    args = parser.parse_args()

    entry = find(args.number)
    out = pathlib.Path(args.out or ROOT / "build" / f"mut_{args.number}")
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(ROOT / "rtl", out / "rtl")
    files = list(json.loads((ROOT / "design.json").read_text())["files"])
    bench = json.loads((ROOT / "design.json").read_text())["bench"]["files"]

    for change in entry["edit"]:
        edit(out / change["file"], change["old"], change["new"])

    # One lane gets the edited module under a name of its own
    if "lane" in entry:
        lane, module = entry["lane"], entry["module"]
        edited = entry["edit"][0]["file"]
        copy = edited.replace(".sv", f"_m{lane}.sv")
        text = (out / edited).read_text()
        (out / copy).write_text(re.sub(rf"module {module}\b", f"module {module}_m{lane}", text, count=1))
        shutil.copy(ROOT / edited, out / edited)
        lane_text = (ROOT / "rtl/lane/fea_lane.sv").read_text()
        lane_text = re.sub(r"module fea_lane\b", f"module fea_lane_m{lane}", lane_text, count=1)
        lane_text = lane_text.replace(f"  {module} ", f"  {module}_m{lane} ")
        (out / f"rtl/lane/fea_lane_m{lane}.sv").write_text(lane_text)
        edit(out / "rtl/top/milarite_fea.sv", f"  fea_lane u_lane{lane} (", f"  fea_lane_m{lane} u_lane{lane} (")
        files[:0] = [f"rtl/lane/fea_lane_m{lane}.sv", copy]

    listed = [str(ROOT / name) for name in MODELS] + [str(out / name) for name in files]
    listed += [str(ROOT / name) for name in bench] + [str(pathlib.Path(name).resolve()) for name in args.extra]

    # binds of the extra files follow the renamed module
    if "lane" in entry:
        binds = []
        for name in args.extra:
            text = pathlib.Path(name).read_text()
            binds += re.findall(rf"^bind {module} .*?\);$", text, flags=re.M | re.S)
        if binds:
            (out / "binds.sv").write_text("\n\n".join(bind.replace(f"bind {module} ", f"bind {module}_m{lane} ", 1)
                                                      for bind in binds) + "\n")
            listed.append(str(out / "binds.sv"))
    (out / "sim.f").write_text("\n".join(listed) + "\n")
    print(f"mutant {args.number}: {entry['change']}")
    print(f"file list {out / 'sim.f'}")


if __name__ == "__main__":
    main()
