#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "scripts"))
from stage import digest  # noqa: E402


def git(*words):
    return subprocess.run(["git", *words], stdout=subprocess.PIPE, stderr=subprocess.DEVNULL,
                          text=True).stdout.rstrip("\n")


def committed_digest(path, commit):
    """SHA-256 of a file as the commit holds it, or None where it has none."""
    result = subprocess.run(["git", "cat-file", "blob", f"{commit}:{path}"], stdout=subprocess.PIPE,
                            stderr=subprocess.DEVNULL)
    if result.returncode:
        return None
    return hashlib.sha256(result.stdout).hexdigest()


class Levels:
    """Maps the build paths in stage records onto the level folders given."""

    def __init__(self, pairs):
        self.folders = dict(pair.split("=", 1) for pair in pairs)
        self.pattern = re.compile(r"(?:^|/)(" + "|".join(map(re.escape, self.folders)) + r")/(.+)$")

    def resolve(self, path):
        match = self.pattern.search(path)
        if not match:
            return None
        return os.path.join(self.folders[match.group(1)], match.group(2))


def stage_record(path):
    """The stage record that lists the inputs of the stage that wrote path."""
    folder, name = os.path.split(path)
    if os.path.basename(folder) == "views":
        return os.path.join(os.path.dirname(folder), "4_views.inputs")
    stem, extension = os.path.splitext(name)
    if extension == ".gds":
        return os.path.join(folder, "7_gds.inputs")
    return os.path.join(folder, stem + ".inputs")


def trace(source, levels, commit, digests):
    """Walk the stage records back from source through every stage that fed it."""
    stages = []
    differing = set()
    stale = []
    missing = []
    pending = [source]
    seen = set()
    while pending:
        path = pending.pop()
        record = stage_record(path)
        if record in seen:
            continue
        seen.add(record)
        if not os.path.isfile(record):
            missing.append(record)
            continue
        stages.append(record)
        with open(record) as handle:
            for line in handle:
                words = line.split()
                if len(words) != 3 or words[0] != "file":
                    continue
                recorded, wanted = words[1], words[2]
                built = levels.resolve(recorded)
                if built is None:
                    if recorded not in digests:
                        digests[recorded] = committed_digest(recorded, commit)
                    if digests[recorded] != wanted:
                        differing.add(recorded)
                    continue
                if built not in digests:
                    digests[built] = digest(built) if os.path.isfile(built) else None
                if digests[built] != wanted:
                    stale.append(f"{built} changed since {os.path.basename(record)}")
                pending.append(built)
    return {
        "stages": sorted(stages),
        "missing_records": sorted(missing),
        "files_differing_from_commit": sorted(differing),
        "inputs_changed_since": sorted(set(stale)),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--levels", nargs="+", required=True, help="LEVEL=BUILD_FOLDER")
    parser.add_argument("--entry", nargs="+", required=True,
                        help="FILE:SOURCE:DATABASE:FLOW_TARGET:MADE_BY, one per hand-off file")
    parser.add_argument("--note", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    levels = Levels(args.levels)
    commit = git("rev-parse", "HEAD")
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    print(f"manifest: commit {commit[:12]}, {len(changed)} tracked files changed in the checkout")

    # each hand-off file with its source and database
    digests = {}
    files = []
    failures = []
    for entry in args.entry:
        name, source, database, target, made = entry.split(":")
        path = os.path.join(args.dir, name)
        for needed in (path, source, database):
            if not os.path.isfile(needed):
                failures.append(f"{needed} is missing")
        if failures:
            continue
        for known in (source, database):
            if known not in digests:
                digests[known] = digest(known)
        files.append({
            "file": name,
            "bytes": os.path.getsize(path),
            "sha256": digest(path),
            "source": source,
            "source_sha256": digests[source],
            "database": database,
            "database_sha256": digests[database],
            "built_by": f"make {target}",
            "written_by": f"make handoff ({made})",
        })
        print(f"manifest: {name:28} {os.path.getsize(path):>12,} bytes from {source}")
    if failures:
        for failure in failures:
            print(f"manifest: FAIL {failure}")
        sys.exit(1)

    # trace every source back through its stage records
    provenance = {}
    for source in sorted({item["source"] for item in files} | {item["database"] for item in files}):
        if levels.resolve(source) is None:
            same = committed_digest(source, commit) == digests[source]
            provenance[source] = {"files_differing_from_commit": [] if same else [source]}
            print(f"manifest: {source}: {'as' if same else 'differs from'} the commit")
            continue
        provenance[source] = trace(source, levels, commit, digests)
        found = provenance[source]
        print(f"manifest: {source}: {len(found['stages'])} stages,"
              f" {len(found['files_differing_from_commit'])} repository files differ from the commit,"
              f" {len(found['inputs_changed_since'])} inputs changed since")

    manifest = {
        "commit": commit,
        "checkout_changes": changed,
        "written": time.strftime("%Y-%m-%dT%H:%M:%SZ", time.gmtime()),
        "levels": levels.folders,
        "notes": args.note,
        "files": files,
        "provenance": provenance,
    }
    with open(args.out, "w") as handle:
        json.dump(manifest, handle, indent=2)
        handle.write("\n")
    print(f"manifest: wrote {args.out}, {len(files)} files")


if __name__ == "__main__":
    main()
