# ============================================================================
# layout_files.py : readers of DEF, LEF and netlists for the checks
# ============================================================================

import collections
import pathlib
import re


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

STAGE_NAME = re.compile(r"^(\d+)_([a-z]+)\.(def|v|spef)$")


def latest_stage(folder, *suffixes):
    """Newest layout stage of a level that has a file of every suffix given.

    Stages are taken in order of number and date, and a stage written before
    the one ahead of it is left from an earlier run, so the walk stops there.
    The result is the stage's path without its suffix.
    """
    folder = pathlib.Path(folder)
    if not folder.is_dir():
        raise InputError(f"no layout folder {folder}")
    stages = {}
    for path in folder.iterdir():
        match = STAGE_NAME.match(path.name)
        if match and match.group(3) == "def":
            stages[path.with_suffix("")] = (int(match.group(1)), path.stat().st_mtime)
    latest = None
    newest = 0.0
    for stem, (_, written) in sorted(stages.items(), key=lambda item: item[1]):
        if written < newest:
            break
        newest = written
        if all(stem.with_suffix(f".{suffix}").is_file() for suffix in suffixes):
            latest = stem
    if latest is None:
        raise InputError(f"no stage with {', '.join('*.' + suffix for suffix in suffixes)} in {folder}")
    return latest


# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = {"TAPCELL": "tap", "FILLER": "fill", "DECAP": "decap"}
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def cell_kind(master):
    """('tap'|'fill'|'decap'|'RVT'|'LVT'|'SLVT'|'other', threshold or None)."""
    match = KIT_CELL.match(master)
    if not match:
        return "other", None
    base, threshold = match.groups()
    for prefix, kind in PHYSICAL.items():
        if base.startswith(prefix):
            return kind, threshold
    return THRESHOLDS[threshold], threshold


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def _statements(lines):
    """Statements of a DEF section, each a list of tokens up to its ';'."""
    tokens = []
    for line in lines:
        for token in line.split():
            if token == ";":
                yield tokens
                tokens = []
            elif token.endswith(";") and not token.startswith("\\"):
                tokens.append(token[:-1])
                yield tokens
                tokens = []
            else:
                tokens.append(token)
    if tokens:
        raise InputError("statement without ';' at the end of a section")


class Def:
    def __init__(self, path):
        self.path = pathlib.Path(path)
        self.design = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = []
        self.placements = {}
        self._read()

    def _read(self):
        # The header, rows and components come ahead of the nets, which are
        # most of a routed DEF, so reading stops after the components.
        declared = None
        section = None
        try:
            with open(self.path) as source:
                for line in source:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "DESIGN":
                        self.design = words[1]
                    elif words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                        if len(numbers) != 4:
                            raise InputError(f"{self.path}: DIEAREA that is not a rectangle")
                        self.die = numbers
                    elif words[0] == "ROW":
                        self.rows.append(words)
                    elif words[0] == "COMPONENTS":
                        declared = int(words[1])
                        section = []
                        for body in source:
                            if body.startswith("END COMPONENTS"):
                                break
                            section.append(body)
                        else:
                            raise InputError(f"{self.path}: COMPONENTS without END COMPONENTS")
                        break
        except OSError as error:
            raise InputError(f"cannot read {self.path}: {error}")

        if self.design is None or self.units is None or self.die is None:
            raise InputError(f"{self.path}: no DESIGN, UNITS or DIEAREA")
        if section is None:
            raise InputError(f"{self.path}: no COMPONENTS section")
        for statement in _statements(section):
            if len(statement) < 3 or statement[0] != "-":
                raise InputError(f"{self.path}: unread component: {' '.join(statement)[:80]}")
            self.components.append((statement[1], statement[2]))
            # + PLACED ( x y ) orient
            for status in ("PLACED", "FIXED", "COVER"):
                if status in statement:
                    at = statement.index(status)
                    try:
                        self.placements[statement[1]] = (int(statement[at + 2]), int(statement[at + 3]),
                                                         statement[at + 5])
                    except (IndexError, ValueError):
                        raise InputError(f"{self.path}: unread placement of {statement[1]}")
        if len(self.components) != declared:
            raise InputError(f"{self.path}: {len(self.components)} components read, {declared} declared")

    def row_area(self, sites):
        """Area of every row in um2, from the sites' LEF sizes."""
        total = 0.0
        for words in self.rows:
            # ROW name site x y orient DO nx BY ny STEP sx sy
            if len(words) < 11 or words[6] != "DO" or words[8] != "BY":
                raise InputError(f"{self.path}: unread row: {' '.join(words)}")
            site = words[2]
            if site not in sites:
                raise InputError(f"{self.path}: row site {site} not in the LEFs")
            width, height = sites[site]
            total += int(words[7]) * int(words[9]) * width * height
        return total

    def core_box(self, sites, macros):
        """Bounding box in um of the rows and the placed block macros.

        DEF keeps no core area. The rows span it except where macros stand
        at its edge, and those macros stand on the core boundary.
        """
        if not self.rows:
            raise InputError(f"{self.path}: no rows")
        boxes = []
        for name, master in self.components:
            if name not in self.placements or master not in macros or macros[master][0] != "BLOCK":
                continue
            x, y, orient = self.placements[name]
            width, height = macros[master][1:]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((x / self.units, y / self.units, x / self.units + width, y / self.units + height))
        for words in self.rows:
            width, height = sites[words[2]]
            x = int(words[3]) / self.units
            y = int(words[4]) / self.units
            boxes.append((x, y, x + int(words[7]) * width, y + int(words[9]) * height))
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(paths):
    """Macros as {name: (class, width, height)} and sites as {name: (width, height)}."""
    macros = {}
    sites = {}
    for path in paths:
        try:
            text = pathlib.Path(path).read_text()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}")
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)\s*$(.*?)^\s*END\s+\2\s*$",
                                           text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if not size:
                raise InputError(f"{path}: {kind} {name} has no SIZE")
            width, height = float(size.group(1)), float(size.group(2))
            if kind == "SITE":
                sites[name] = (width, height)
            else:
                klass = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
                macros[name] = (klass.group(1).strip() if klass else "", width, height)
    return macros, sites


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam"}
MODULE = re.compile(r"\bmodule\s+([\w$]+)\s*(?:#\s*\(.*?\)\s*)?\(.*?\)\s*;(.*?)\bendmodule\b", re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")


def read_netlist_masters(path, top=None):
    """Masters of a structural netlist, flattened through its own modules."""
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    modules = {}
    for name, body in MODULE.findall(text):
        counts = collections.Counter()
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.split()[0] in KEYWORDS:
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise InputError(f"{path}: unread statement in {name}: {statement[:80]}")
            counts[match.group(1)] += 1
        modules[name] = counts
    if not modules:
        raise InputError(f"{path}: no module")

    if top is None:
        instantiated = {master for counts in modules.values() for master in counts}
        tops = [name for name in modules if name not in instantiated]
        if len(tops) != 1:
            raise InputError(f"{path}: top module unclear among {tops}")
        top = tops[0]
    if top not in modules:
        raise InputError(f"{path}: no module {top}")

    def flatten(name, depth):
        if depth > 64:
            raise InputError(f"{path}: module {name} instantiates itself")
        counts = collections.Counter()
        for master, number in modules[name].items():
            if master in modules:
                for leaf, leaf_number in flatten(master, depth + 1).items():
                    counts[leaf] += number * leaf_number
            else:
                counts[master] += number
        return counts

    return top, flatten(top, 0)


if __name__ == "__main__":
    import sys

    if len(sys.argv) < 3 or sys.argv[1] != "latest":
        sys.exit("usage: layout_files.py latest FOLDER [SUFFIX ...]")
    try:
        print(latest_stage(sys.argv[2], *(sys.argv[3:] or ["def"])))
    except InputError as error:
        sys.exit(f"FAIL layout stage: {error}")
