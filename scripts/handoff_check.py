#!/usr/bin/env python3
"""Hand-off read-back check"""

import argparse
import json
import os
import re
import subprocess
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "scripts"))
from handoff_liberty import derates  # noqa: E402
from stage import digest  # noqa: E402

LEVELS = ("rse_slice", "rse_top")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")

failures = []
started = time.time()


def say(text):
    print(f"handoff: {time.time() - started:5.0f} s: {text}", flush=True)


def fail(text):
    failures.append(text)
    say(f"FAIL {text}")


def read_summary(path):
    figures = {}
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                key, _, value = line.rstrip("\n").partition(" ")
                figures[key] = value
    return figures


def run(command, env, log):
    """Run one tool session and keep its output in log."""
    with open(log, "w") as handle:
        result = subprocess.run(command, env=dict(os.environ, **env), stdout=handle, stderr=subprocess.STDOUT)
    with open(log, errors="replace") as handle:
        text = handle.read()
    for line in text.splitlines():
        if line.startswith("handoff:"):
            print(f"  {line}", flush=True)
    errors = [line for line in text.splitlines() if re.match(r"^(\[ERROR|Error)", line)]
    return result.returncode, errors


def check_manifest(folder):
    say("manifest: sizes, digests and stage records")
    path = os.path.join(folder, "manifest.json")
    if not os.path.isfile(path):
        fail(f"manifest: {path} is missing")
        return
    with open(path) as handle:
        manifest = json.load(handle)
    for item in manifest["files"]:
        name = os.path.join(folder, item["file"])
        if not os.path.isfile(name):
            fail(f"manifest: {item['file']} is missing")
        elif os.path.getsize(name) != item["bytes"] or digest(name) != item["sha256"]:
            fail(f"manifest: {item['file']} differs from the manifest")
    # Sources share their stages, so each fault is told once.
    missing = set()
    stale = set()
    differing = set()
    for found in manifest["provenance"].values():
        missing.update(found.get("missing_records", []))
        stale.update(found.get("inputs_changed_since", []))
        differing.update(found.get("files_differing_from_commit", []))
    for record in sorted(missing):
        fail(f"manifest: no stage record {record}")
    for change in sorted(stale):
        fail(f"manifest: stale build, {change}")
    if differing:
        say(f"note: {len(differing)} repository files differ from commit {manifest['commit'][:12]}"
            f" in the stages behind the hand-off: {', '.join(sorted(differing))}")
    say(f"manifest: {len(manifest['files'])} files, commit {manifest['commit'][:12]}")


def check_liberty_headers(folder):
    say("Liberty: corner and derates stated in each header")
    for level in LEVELS:
        wanted = [line.strip() for line in derates(os.path.join(folder, f"{level}_func.sdc"))
                  if line.startswith("  ")]
        for corner in CORNERS:
            path = os.path.join(folder, f"{level}_{corner}.lib")
            if not os.path.isfile(path):
                fail(f"liberty: {path} is missing")
                continue
            with open(path) as handle:
                text = handle.read(8192)
            header = text[:text.find("*/")] if text.startswith("/*") else ""
            if f"at the kit's {corner} corner" not in header:
                fail(f"liberty: {level}_{corner}.lib states no {corner} corner")
            missing = [rule for rule in wanted if rule not in header]
            if missing:
                fail(f"liberty: {level}_{corner}.lib does not state {missing[0]}")
            if not re.search(rf"^library \({level}_{corner}\)", text, re.MULTILINE):
                fail(f"liberty: {level}_{corner}.lib holds no library {level}_{corner}")


def check_gds(folder):
    for level in LEVELS:
        path = os.path.join(folder, f"{level}.gds")
        say(f"GDS: reading {level}.gds in KLayout")
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            fail(f"gds: {path} does not read: {error}")
            continue
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [level]:
            fail(f"gds: {level}.gds has top cells {tops}")
            continue
        box = layout.cell(level).dbbox()
        empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
        say(f"GDS: {level} {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells,"
            f" empty cells {', '.join(empty) or 'none'}")
        if [name for name in empty if not name.startswith("fake")]:
            fail(f"gds: {level}.gds has empty cells other than the SRAM macros: {empty}")
        lef = os.path.join(folder, f"{level}.lef")
        if os.path.isfile(lef):
            with open(lef) as handle:
                size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", handle.read())
            if not size or abs(float(size.group(1)) - box.width()) > 0.001 \
                    or abs(float(size.group(2)) - box.height()) > 0.001:
                fail(f"gds: {level} outline {box.width()} x {box.height()} differs from its LEF")
        if level == "rse_top":
            slices = sum(1 for instance in layout.cell(level).each_inst() if instance.cell.name == "rse_slice")
            say(f"GDS: rse_top places {slices} rse_slice cells")
            if slices != 4 or layout.cell("rse_slice").bbox().empty():
                fail(f"gds: rse_top holds {slices} rse_slice instances with layout, 4 expected")


def check_layout(folder, out):
    results = {}
    for level in LEVELS:
        say(f"OpenROAD: {level}.lef and {level}_physical.v")
        reports = os.path.join(out, f"{level}_layout")
        code, errors = run(["openroad", "-no_init", "-threads", "2", "-exit", "scripts/handoff_readback.tcl"],
                           {"HANDOFF_LEVEL": level, "HANDOFF_DIR": folder, "HANDOFF_REPORTS": reports},
                           reports + ".log")
        figures = read_summary(os.path.join(reports, "summary.txt"))
        results[level] = figures
        if code or errors:
            fail(f"layout: {level} session ended with {code}: {' / '.join(errors[:3])}")
        if not figures.get("lef", "").startswith("class BLOCK"):
            fail(f"layout: {level}.lef gives no block {level}")
        for key in ("pins_missing_from_lef", "pins_missing_from_netlist"):
            if figures.get(key) != "0":
                fail(f"layout: {level} {key} {figures.get(key, 'not measured')}")
    return results


def check_timing(folder, out, reference, tolerance, layout):
    results = {}
    for level in LEVELS:
        for mode in MODES:
            say(f"OpenSTA: {level}.v, {level}.spef and {level}_{mode}.sdc at SS and FF")
            reports = os.path.join(out, f"{level}_{mode}")
            code, errors = run(["sta", "-no_init", "-no_splash", "-threads", "2", "-exit",
                                "scripts/handoff_timing.tcl"],
                               {"HANDOFF_LEVEL": level, "HANDOFF_MODE": mode, "HANDOFF_DIR": folder,
                                "HANDOFF_REPORTS": reports}, reports + ".log")
            figures = read_summary(os.path.join(reports, "summary.txt"))
            results[(level, mode)] = figures
            if code or errors:
                fail(f"timing: {level} {mode} session ended with {code}: {' / '.join(errors[:3])}")
            if figures.get("unlinked") != "0":
                fail(f"timing: {level} has {figures.get('unlinked', 'unknown')} unlinked instances")
            if figures.get("unannotated_loaded") != "0":
                fail(f"timing: {level} has {figures.get('unannotated_loaded', 'unknown')} loaded nets"
                     f" without parasitics")
            for key in ("setup_wns", "hold_wns"):
                value = figures.get(key, "")
                if not re.fullmatch(r"-?[0-9.]+", value) or abs(float(value)) > 1e6:
                    fail(f"timing: {level} {mode} {key} is {value or 'not measured'}")
            if mode != "func":
                continue

            # logical netlist against the layout netlist
            physical = layout.get(level, {})
            expected = sum(int(value) for key, value in physical.items()
                           if key.startswith("type_") and key not in ("type_CORE_SPACER", "type_CORE_WELLTAP")
                           and not key.startswith("type_ENDCAP"))
            if figures.get("instances") != str(expected):
                fail(f"netlist: {level}.v has {figures.get('instances')} instances,"
                     f" the layout netlist {expected} without physical-only cells")

            # own timing models against the netlist's ports
            for corner in CORNERS:
                model = re.fullmatch(r"pins (\d+) supplies (\d+) arcs (\d+) missing (\d+) extra (\d+)",
                                     figures.get(f"liberty_{corner}", ""))
                if not model or int(model.group(3)) == 0 or model.group(4) != "0" or model.group(5) != "0":
                    fail(f"liberty: {level}_{corner}.lib against {level}.v:"
                         f" {figures.get(f'liberty_{corner}', 'not read')}")

            # timing against the final stage
            for key, name, pattern in (("setup_wns", "wns.txt", r"worst slack max (\S+)"),
                                       ("setup_tns", "tns.txt", r"tns max (\S+)"),
                                       ("hold_wns", "hold.txt", r"worst slack min (\S+)")):
                path = os.path.join(reference[level], name)
                found = None
                if os.path.isfile(path):
                    with open(path) as handle:
                        found = re.search(pattern, handle.read())
                if not found:
                    fail(f"timing: no final figure in {path}")
                    figures[f"final_{key}"] = "missing"
                    continue
                figures[f"final_{key}"] = found.group(1)
                value = figures.get(key, "")
                if not re.fullmatch(r"-?[0-9.]+", value) or abs(float(value) - float(found.group(1))) > tolerance:
                    fail(f"timing: {level} {key} {value or 'not measured'} ps from the hand-off views,"
                         f" {found.group(1)} ps at the final stage (tolerance {tolerance} ps)")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--reports", nargs="+", required=True, help="LEVEL=final stage report folder")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    reference = dict(pair.split("=", 1) for pair in args.reports)
    os.makedirs(args.out, exist_ok=True)
    folder = os.path.abspath(args.dir)

    check_manifest(folder)
    check_liberty_headers(folder)
    check_gds(folder)
    layout = check_layout(folder, args.out)
    timing = check_timing(folder, args.out, reference, args.tolerance_ps, layout)

    # table of the read-back figures
    lines = [f"{'level':10} {'mode':6} {'setup WNS':>10} {'final':>8} {'hold WNS':>9} {'final':>8}"
             f" {'instances':>10} {'unannotated':>12}"]
    for (level, mode), figures in timing.items():
        lines.append(f"{level:10} {mode:6} {figures.get('setup_wns', '-'):>10} {figures.get('final_setup_wns', '-'):>8}"
                     f" {figures.get('hold_wns', '-'):>9} {figures.get('final_hold_wns', '-'):>8}"
                     f" {figures.get('instances', '-'):>10} {figures.get('unannotated_loaded', '-'):>12}")
    lines.append(f"Slack in ps at SS and FF. Final figures are compared in func within {args.tolerance_ps} ps.")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"HANDOFF CHECK {'FAIL' if failures else 'PASS'}")
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
