#!/usr/bin/env python3
# ============================================================================
# manifest.py : hand-off inputs, provenance and manifest
# ============================================================================

import argparse
import hashlib
import os
import pathlib
import re
import shutil
import subprocess
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
LEVELS = ("fea_lane", "milarite_fea")


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words, binary=False):
    result = subprocess.run(["git", "-C", str(REPOSITORY), *words], capture_output=True, check=False)
    if result.returncode != 0:
        raise HandoffError(f"git {' '.join(words)}: {result.stderr.decode().strip()}")
    return result.stdout if binary else result.stdout.decode()


# ----------------------------------------------------------------------------
# Repository state
# ----------------------------------------------------------------------------

def head():
    return git("rev-parse", "HEAD").strip()


def modified_files():
    """Tracked files whose work-tree content differs from HEAD."""
    return sorted(line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines())


def commits_matching(files):
    """Commits reachable from HEAD, newest first, whose copies of every
    file hash as given ({path: sha256})."""
    paths = sorted(files)
    blob_hashes = {}
    matching = []
    for commit in git("rev-list", "HEAD").split():
        blobs = {}
        for line in git("ls-tree", "-r", commit, "--", *paths).splitlines():
            info, path = line.split("\t", 1)
            blobs[path] = info.split()[2]
        if set(blobs) != set(paths):
            continue
        for blob in blobs.values():
            if blob not in blob_hashes:
                blob_hashes[blob] = hashlib.sha256(git("cat-file", "blob", blob, binary=True)).hexdigest()
        if all(blob_hashes[blobs[path]] == files[path] for path in paths):
            matching.append(commit)
    return matching


def commit_ranges(commits):
    """Matching commits as oldest..newest runs along the history."""
    order = git("rev-list", "HEAD").split()
    position = {commit: index for index, commit in enumerate(order)}
    runs = []
    for commit in sorted(commits, key=position.get):
        if runs and position[commit] == position[runs[-1][-1]] + 1:
            runs[-1].append(commit)
        else:
            runs.append([commit])
    return [run[0][:7] if len(run) == 1 else f"{run[-1][:7]}..{run[0][:7]}" for run in runs]


# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------

# Hand-off files of a level and the stamp of the stage that wrote each
STAGE_OF = {
    "6_final.def": "6_final", "6_final.odb": "6_final", "6_final.v": "6_final",
    "6_final_pg.v": "6_final", "6_final.spef": "6_final", "6_final.sdc": "6_final",
    "6_final.gds": "6_gds", "6_final_shift.sdc": "6_final_shift",
}


def stage_of(layout, source):
    """(level, stage) of a file in a level folder of a layout, or None."""
    try:
        relative = pathlib.Path(os.path.abspath(source)).relative_to(os.path.abspath(layout))
    except ValueError:
        return None
    if len(relative.parts) < 2 or relative.parts[0] not in LEVELS:
        return None
    level = relative.parts[0]
    if relative.parts[1] == "views":
        return level, "views"
    if len(relative.parts) == 2 and relative.name in STAGE_OF:
        return level, STAGE_OF[relative.name]
    raise HandoffError(f"{source} is not a file that a known stage writes")


def read_stamp(path):
    entries = []
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise HandoffError(f"cannot read stamp {path}: {error}")
    for line in lines:
        words = line.split(None, 1)
        if len(words) != 2 or len(words[0]) != 64:
            raise HandoffError(f"unread line in stamp {path}: {line[:80]}")
        entries.append((words[0], words[1].strip()))
    return entries


class Provenance:
    """What the stamps of one level's stages say about its inputs.

    The stamps name their inputs as the layout rule saw them, under the
    folder the layout was built in. Files of that folder are looked up in
    the given layout folder, so a moved or linked copy is judged alike.
    """

    def __init__(self, layout, level, stages):
        self.layout = pathlib.Path(layout)
        self.level = level
        self.repository = {}
        self.errors = []
        self.built_root = None
        seen = set()
        for stage in stages:
            self._walk(self.layout / level / f"{stage}.stamp", seen)

    def _local(self, recorded):
        if self.built_root is None:
            return None
        prefix = self.built_root + "/"
        if recorded.startswith(prefix):
            return self.layout / recorded[len(prefix):]
        return None

    def _walk(self, stamp, seen):
        if stamp in seen:
            return
        seen.add(stamp)
        if not stamp.is_file():
            raise HandoffError(f"no stamp {stamp}")
        entries = read_stamp(stamp)

        # The built folder shows in the first stamp that names a stamp of
        # its own level
        if self.built_root is None:
            for _, recorded in entries:
                parts = pathlib.PurePosixPath(recorded)
                if parts.suffix == ".stamp" and parts.parent.name == stamp.parent.name:
                    self.built_root = str(parts.parent.parent)
                    break

        for digest, recorded in entries:
            local = self._local(recorded)
            if local is not None:
                if not local.is_file():
                    self.errors.append(f"{stamp.parent.name}/{stamp.name} names {local}, which is missing")
                elif sha256(local) == digest:
                    if local.suffix == ".stamp":
                        self._walk(local, seen)
                elif local.suffix == ".stamp":
                    self.errors.append(f"{local} changed after {stamp.parent.name}/{stamp.name} recorded it, "
                                       "so the stages after it are stale")
                else:
                    self.errors.append(f"{local} is not the file that {stamp.parent.name}/{stamp.name} recorded")
            # The synthesized netlists are other build files, with stamps of their own
            elif not recorded.startswith(("build/", "/")):
                previous = self.repository.setdefault(recorded, digest)
                if previous != digest:
                    self.errors.append(f"stages of {self.level} were built on two versions of {recorded}")

    def check_outputs(self, sources):
        """Every hand-off file must be newer than the stamp of its stage."""
        for source in sources:
            _, stage = stage_of(self.layout, source)
            stamp = self.layout / self.level / f"{stage}.stamp"
            if pathlib.Path(source).stat().st_mtime < stamp.stat().st_mtime:
                self.errors.append(f"{source} is older than {stamp}, so its stage has not run on the stamped inputs")

    def commit(self):
        """Short text naming the commits that hold the level's inputs."""
        if not self.repository:
            return "unknown", "no repository inputs in the stamps"
        current = head()
        differing_head = []
        for path, digest in sorted(self.repository.items()):
            try:
                committed = hashlib.sha256(git("show", f"{current}:{path}", binary=True)).hexdigest()
            except HandoffError:
                committed = None
            if committed != digest:
                differing_head.append(path)
        if not differing_head:
            return current[:7], "inputs as in HEAD"
        ranges = commit_ranges(commits_matching(self.repository))
        worktree_same = all((REPOSITORY / path).is_file() and sha256(REPOSITORY / path) == digest
                            for path, digest in self.repository.items())
        if ranges:
            text = ", ".join(ranges)
            note = f"inputs as in {text}; HEAD differs in {', '.join(differing_head)}"
        elif worktree_same:
            text = "work tree"
            note = "inputs as in the uncommitted work tree, in no commit"
        else:
            text = "none"
            note = "inputs in no commit and not in the work tree"
        return text, note


# ----------------------------------------------------------------------------
# Resolved constraints
# ----------------------------------------------------------------------------

def unresolved(path):
    """Lines of a written SDC that still source a file or name /opt."""
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        return [f"{path} cannot be read: {error}"]
    problems = []
    for number, line in enumerate(lines, 1):
        if re.search(r"(^|[;{\[])\s*source\s", line):
            problems.append(f"{path} line {number} sources a file, so it is not resolved")
        elif "/opt/" in line:
            problems.append(f"{path} line {number} names a path under /opt, so it is not resolved")
    return problems


# ----------------------------------------------------------------------------
# Entries
# ----------------------------------------------------------------------------

def parse_entries(words):
    entries = []
    for word in words:
        destination, separator, source = word.partition("=")
        if not separator or not destination or not source:
            raise HandoffError(f"entry {word} is not DESTINATION=SOURCE")
        entries.append((destination, source))
    return entries


def kind_of(layout, report_dir, source):
    if report_dir is not None:
        try:
            pathlib.Path(os.path.abspath(source)).relative_to(os.path.abspath(report_dir))
            return "report"
        except ValueError:
            pass
    if stage_of(layout, source) is not None:
        return "layout"
    return "repository"


def provenances(layout, entries):
    stages = {}
    for _, source in entries:
        located = stage_of(layout, source)
        if located is not None:
            stages.setdefault(located[0], set()).add(located[1])
    result = {}
    for level in LEVELS:
        if level in stages:
            result[level] = Provenance(layout, level, sorted(stages[level]))
    return result


# ----------------------------------------------------------------------------
# Repository files as the layout used them
# ----------------------------------------------------------------------------

def stamped_versions(levels):
    """{path: sha256} of the repository files in every level's stamps."""
    versions = {}
    for level, provenance in levels.items():
        for path, digest in provenance.repository.items():
            if versions.setdefault(path, digest) != digest:
                raise HandoffError(f"the levels were built on two versions of {path}")
    return versions


def repository_source(path, versions):
    """(bytes or None, commit label, source text) of a repository file.

    A file that the stamps name is handed over as the layout used it: from
    the work tree where it is unchanged since, else from the newest commit
    that holds it. Other files come from the work tree.
    """
    relative = os.path.relpath(os.path.abspath(path), REPOSITORY)
    if relative not in versions:
        label = head()[:7] + ("+modified" if relative in modified_files() else "")
        return None, label, relative
    if (REPOSITORY / relative).is_file() and sha256(REPOSITORY / relative) == versions[relative]:
        matching = commits_matching({relative: versions[relative]})
        return None, matching[0][:7] if matching else "work tree", relative
    matching = commits_matching({relative: versions[relative]})
    if not matching:
        raise HandoffError(f"{relative} as the layout used it is in no commit and no longer in the work tree")
    return git("show", f"{matching[0]}:{relative}", binary=True), matching[0][:7], f"{matching[0][:7]}:{relative}"


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def check(args):
    entries = parse_entries(args.entries)
    missing = [source for _, source in entries
               if not pathlib.Path(source).is_file() or pathlib.Path(source).stat().st_size == 0]
    for source in missing:
        print(f"FAIL handoff: input {source} is missing or empty")
    if missing:
        return 1

    # The written SDCs must stand alone, with every helper resolved
    problems = [problem for _, source in entries
                if source.endswith(".sdc") and kind_of(args.layout, None, source) == "layout"
                for problem in unresolved(source)]
    for problem in problems:
        print(f"FAIL handoff: {problem}")
    if problems:
        return 1

    failed = False
    levels = provenances(args.layout, entries)
    for level, provenance in levels.items():
        provenance.check_outputs([source for _, source in entries
                                  if stage_of(args.layout, source) and stage_of(args.layout, source)[0] == level])
        for error in provenance.errors:
            print(f"FAIL handoff: {error}")
            failed = True
        if not provenance.errors:
            text, note = provenance.commit()
            print(f"handoff: {level} stages consistent, commit {text} ({note})")
    if failed:
        return 1
    versions = stamped_versions(levels)
    for _, source in entries:
        if kind_of(args.layout, None, source) == "repository":
            _, _, origin = repository_source(source, versions)
            if origin != os.path.relpath(os.path.abspath(source), REPOSITORY):
                print(f"handoff: {source} changed since the layout was made; {origin} is handed over")
    print(f"handoff: {len(entries)} inputs present in {args.layout}")
    return 0


def write(args):
    entries = parse_entries(args.entries)
    out = pathlib.Path(args.out)
    if out.exists() and any(out.iterdir()) and not (out / "MANIFEST").is_file():
        raise HandoffError(f"{out} holds files and no MANIFEST; it is left as it is")

    current = head()
    modified = modified_files()
    levels = provenances(args.layout, entries)
    for level, provenance in levels.items():
        if provenance.errors:
            raise HandoffError(f"{level}: {provenance.errors[0]}")
    commits = {level: provenance.commit() for level, provenance in levels.items()}
    versions = stamped_versions(levels)

    # The folder is written anew, so that it holds what the manifest lists
    if out.exists():
        shutil.rmtree(out)
    print(f"handoff: copying to {out}")
    rows = []
    for destination, source in sorted(entries):
        path = out / destination
        path.parent.mkdir(parents=True, exist_ok=True)
        kind = kind_of(args.layout, args.report_dir, source)
        origin = source
        if kind == "layout":
            level, stage = stage_of(args.layout, source)
            commit = commits[level][0]
            shutil.copyfile(source, path)
        elif kind == "report":
            stage = kind
            commit = current[:7] + ("+modified" if modified else "")
            shutil.copyfile(source, path)
        else:
            stage = kind
            content, commit, origin = repository_source(source, versions)
            if content is None:
                shutil.copyfile(source, path)
            else:
                path.write_bytes(content)
        rows.append((destination, path.stat().st_size, sha256(path), stage, commit, origin))

    lines = [
        "# " + "=" * 76,
        "# MANIFEST : files of the milarite-fea hand-off",
        "# " + "=" * 76,
        "#",
        "# Generated by flow/manifest.py (make handoff); not to be edited.",
        f"# Layout folder   {args.layout}",
        f"# HEAD            {current}",
        f"# Work tree       {'modified: ' + ', '.join(modified) if modified else 'as in HEAD'}",
    ]
    for level, (text, note) in commits.items():
        lines.append(f"# {level:15} {text} ({note})")
    lines += [
        "#",
        "# The commit of a layout file is the commit whose flow scripts, settings",
        "# and constraints hash as the stage stamps record them. The synthesized",
        "# netlists enter the stamps by content only and are not traced to a",
        "# commit. Constraints and the pin order are the versions that the stamps",
        "# record, taken from that commit where the work tree has changed since.",
        "# Reports are written at hand-off and carry HEAD, marked +modified where",
        "# the work tree differs from it.",
    ]
    for note in args.note or []:
        lines.append(f"# {note}")
    lines += ["#", "# " + "  ".join(["file".ljust(34), "bytes".rjust(11), "sha256".ljust(64), "stage".ljust(13),
                                      "commit".ljust(18), "source"])]
    for destination, size, digest, stage, commit, source in rows:
        lines.append("  ".join([destination.ljust(36), str(size).rjust(11), digest, stage.ljust(13),
                                commit.ljust(18), source]))
    (out / "MANIFEST").write_text("\n".join(lines) + "\n")
    (out / "SHA256SUMS").write_text("".join(f"{digest}  {destination}\n"
                                            for destination, _, digest, _, _, _ in rows))
    print(f"handoff: {len(rows)} files in {out}, listed in {out / 'MANIFEST'}")
    return 0


def resolved(args):
    problems = [problem for path in args.files for problem in unresolved(path)]
    for problem in problems:
        print(f"FAIL resolved SDC: {problem}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off inputs of a layout folder and write its manifest.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("resolved", help="fail where a written SDC sources a file or names /opt")
    command.add_argument("files", nargs="+", metavar="SDC")
    for name in ("check", "write"):
        command = commands.add_parser(name)
        command.add_argument("--layout", required=True, help="layout folder, e.g. build/layout")
        command.add_argument("--report-dir", help="folder of the reports generated from the layout")
        command.add_argument("entries", nargs="+", metavar="DESTINATION=SOURCE")
        if name == "write":
            command.add_argument("--out", required=True, help="hand-off folder")
            command.add_argument("--note", action="append", help="line added to the manifest's header")
    args = parser.parse_args()
    if args.command == "resolved":
        return resolved(args)
    try:
        return check(args) if args.command == "check" else write(args)
    except (HandoffError, OSError) as error:
        print(f"FAIL handoff: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
