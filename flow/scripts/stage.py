#!/usr/bin/env python3
"""Flow stage runner"""

import argparse
import hashlib
import json
import os
import shlex
import subprocess
import sys
import time


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def design_files(path):
    with open(path) as handle:
        design = json.load(handle)
    return [path] + list(design["files"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", required=True, help="output prefix, e.g. build/rse_slice/2_floorplan")
    parser.add_argument("--settings", default="", help="KEY=VALUE words, shell quoted")
    parser.add_argument("--design", action="append", default=[], help="design JSON whose files are inputs")
    parser.add_argument("--input", nargs="+", action="extend", default=[])
    parser.add_argument("--output", nargs="+", action="extend", default=[])
    parser.add_argument("--run", action="append", default=[], help="shell command, run in order")
    args = parser.parse_args()

    name = os.path.join(os.path.basename(os.path.dirname(args.stage)), os.path.basename(args.stage))
    folder = os.path.dirname(args.stage)
    os.makedirs(folder, exist_ok=True)
    record = args.stage + ".inputs"
    log = args.stage + ".log"

    # settings become the stage's environment
    settings = {}
    for word in shlex.split(args.settings):
        key, _, value = word.partition("=")
        settings[key] = value

    # list every input with its digest
    inputs = list(args.input)
    for path in args.design:
        inputs.extend(design_files(path))
    lines = []
    for path in inputs:
        if not os.path.isfile(path):
            sys.exit(f"[{name}] missing input {path}")
        lines.append(f"file {path} {digest(path)}")
    for key in sorted(settings):
        lines.append(f"set {key}={settings[key]}")
    for command in args.run:
        lines.append(f"run {command}")
    text = "\n".join(lines) + "\n"

    # Compare with the last good run by content, not by date, because a new
    # checkout dates every file afresh while build/ survives.
    old = open(record).read() if os.path.isfile(record) else ""
    outputs_present = all(os.path.isfile(path) for path in args.output)
    if old == text and outputs_present:
        print(f"[{name}] up to date")
        return 0
    if old:
        changed = sorted(set(text.splitlines()) - set(old.splitlines()))
        for line in changed[:10]:
            print(f"[{name}] changed: {line[:160]}")
    if os.path.isfile(record):
        os.remove(record)

    # run the commands
    environment = dict(os.environ)
    environment.update(settings)
    environment["STAGE_DIR"] = folder
    environment.setdefault("OMP_NUM_THREADS", environment.get("FLOW_THREADS", "4"))
    start = time.time()
    with open(log, "w") as handle:
        for command in args.run:
            print(f"[{name}] {command}", flush=True)
            handle.write(f"### {command}\n")
            handle.flush()
            process = subprocess.Popen(command, shell=True, env=environment,
                                       stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
            for raw in process.stdout:
                handle.write(raw.decode(errors="replace"))
                handle.flush()
            process.wait()
            if process.returncode:
                print(f"[{name}] failed with exit {process.returncode}, see {log}")
                tail = open(log, errors="replace").read().splitlines()[-25:]
                print("\n".join(tail))
                return process.returncode
    for path in args.output:
        if not os.path.isfile(path):
            print(f"[{name}] did not write {path}")
            return 1
    with open(record, "w") as handle:
        handle.write(text)
    print(f"[{name}] done in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
