#!/usr/bin/env python3
"""Flat timing of rse_top with its four slices"""

import argparse
import os
import re
import subprocess
import sys
import time

# Netlist and estimated parasitics of a placed database, for development
# before the routed finals exist. The flow's own loader reads the views.
EXPORT_TCL = """\
source flow/scripts/load.tcl
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -resistance [lindex $::env(CLOCK_WIRE_RC) 0] -capacitance [lindex $::env(CLOCK_WIRE_RC) 1]
estimate_parasitics -placement -spef_file $::env(EXPORT_SPEF)
write_verilog $::env(EXPORT_NETLIST)
"""


def export(args):
    os.makedirs(os.path.dirname(args.netlist), exist_ok=True)
    script = os.path.splitext(args.netlist)[0] + "_export.tcl"
    with open(script, "w") as handle:
        handle.write(EXPORT_TCL)
    env = dict(os.environ, STAGE_INPUT=args.db, EXPORT_NETLIST=args.netlist, EXPORT_SPEF=args.spef)
    print(f"flat: writing {args.netlist} and {args.spef} from {args.db}", flush=True)
    result = subprocess.run(["openroad", "-no_init", "-threads", "4", "-exit", script], env=env,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.splitext(args.netlist)[0] + "_export.log", "w") as handle:
        handle.write(result.stdout)
    if result.returncode or not (os.path.isfile(args.netlist) and os.path.isfile(args.spef)):
        print(result.stdout[-3000:])
        sys.exit(f"flat: FAIL export of {args.db} ended with {result.returncode}")


def read_summary(path):
    figures = {"failure": []}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.rstrip("\n").partition(" ")
            if key == "failure":
                figures["failure"].append(value)
            else:
                figures[key] = value
    return figures


def first_number(text):
    return float(text.split()[0])


def verdict(passed):
    return "PASS" if passed else "FAIL"


def top_run(folder):
    """Figures of the top's own final timing, or the files that are missing."""
    figures = {}
    missing = []
    patterns = {
        "setup_wns": ("wns.txt", r"worst slack max (\S+)"),
        "setup_tns": ("tns.txt", r"tns max (\S+)"),
        "hold_wns": ("hold.txt", r"worst slack min (\S+)"),
        "setup_SS": ("setup_paths_SS.txt", r"(\S+)\s+slack \("),
        "setup_FF": ("setup_paths_FF.txt", r"(\S+)\s+slack \("),
        "hold_SS": ("hold_paths_SS.txt", r"(\S+)\s+slack \("),
        "hold_FF": ("hold_paths_FF.txt", r"(\S+)\s+slack \("),
        "insertion": ("clock_arrival.txt", r"max (\S+) ps"),
        "spread": ("clock_arrival.txt", r"spread (\S+) ps"),
    }
    for key, (name, pattern) in patterns.items():
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            if path not in missing:
                missing.append(path)
            continue
        with open(path) as handle:
            found = re.findall(pattern, handle.read())
        if not found:
            missing.append(f"{path} (no line matching '{pattern}')")
            continue
        # path reports list each path group in turn, so take the worst
        figures[key] = min(float(value) for value in found)
    return figures, missing


def run(args):
    os.makedirs(args.out, exist_ok=True)
    lines = []
    failed = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    def judge(name, passed, text):
        say(f"{name:44s} {text:40s} {verdict(passed)}")
        if not passed:
            failed.append(name)

    # one process per mode and corner, so that latencies never mix
    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
    pending = list(sessions)
    running = {}
    codes = {}
    say(f"Flat timing of rse_top, {args.label}")
    while pending or running:
        while pending and len(running) < args.jobs:
            mode, corner = pending.pop(0)
            folder = os.path.join(args.out, f"{mode}_{corner}")
            os.makedirs(folder, exist_ok=True)
            for name in ("summary.txt", "ports.txt"):
                stale = os.path.join(folder, name)
                if os.path.exists(stale):
                    os.remove(stale)
            env = dict(os.environ,
                       FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_REPORTS=folder, FLAT_LABEL=args.label,
                       FLAT_TOP_NETLIST=args.top_netlist, FLAT_SLICE_NETLIST=args.slice_netlist,
                       FLAT_TOP_SPEF=args.top_spef, FLAT_SLICE_SPEF=args.slice_spef,
                       FLAT_SDC=args.sdc.replace("MODE", mode),
                       FLAT_UNANNOTATED_MAX=str(args.unannotated_max))
            log = open(os.path.join(folder, "flat.log"), "w")
            command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/flat_timing.tcl"]
            running[(mode, corner)] = (subprocess.Popen(command, env=env, stdout=log, stderr=subprocess.STDOUT),
                                       time.time(), log)
            print(f"flat: {mode} {corner} started, log {log.name}", flush=True)
        time.sleep(5)
        for key, (process, start, log) in list(running.items()):
            code = process.poll()
            if code is None and time.time() - start > args.timeout:
                process.kill()
                code = process.wait()
                print(f"flat: {key[0]} {key[1]} stopped after {args.timeout} s", flush=True)
                code = "time-out"
            if code is None:
                continue
            log.close()
            codes[key] = code
            del running[key]
            print(f"flat: {key[0]} {key[1]} ended with {code} after {time.time() - start:.0f} s", flush=True)

    # results of each session
    results = {}
    say()
    say("Sessions")
    for mode, corner in sessions:
        folder = os.path.join(args.out, f"{mode}_{corner}")
        summary = os.path.join(folder, "summary.txt")
        name = f"{mode} {corner}"
        if not os.path.isfile(summary):
            judge(f"{name}: session", False, f"no figures, exit {codes[(mode, corner)]}, see {folder}/flat.log")
            continue
        figures = read_summary(summary)
        for failure in figures["failure"]:
            say(f"  {name}: {failure}")
        complete = "rules" in figures
        text = f"exit {codes[(mode, corner)]}, {len(figures['failure'])} failures"
        judge(f"{name}: session", codes[(mode, corner)] == 0 and not figures["failure"],
              text if complete else text + ", stopped early")
        if complete:
            results[(mode, corner)] = figures

    if not results:
        say("No session finished, so no figures follow.")

    # slack against zero in every mode and corner
    say()
    say("Slack, ps")
    for (mode, corner), figures in results.items():
        if "reference" in figures:
            say(f"{mode} {corner}: port budgets count from {figures['reference']}")
        for check in ("setup", "hold"):
            wns = float(figures[f"{check}_wns"])
            tns = float(figures[f"{check}_tns"])
            judge(f"{mode} {corner}: {check} WNS", wns >= 0, f"{wns:.1f} (TNS {tns:.1f}) against 0")

    # paths across the slice boundaries
    say()
    say("Worst paths across the slice boundaries, slack in ps")
    for (mode, corner), figures in results.items():
        for key in sorted(k for k in figures if k.startswith(("into_", "out_of_"))):
            value = figures[key]
            if value == "none":
                judge(f"{mode} {corner}: {key}", False, "no path")
                continue
            slack, start, finish = value.split(" ", 2)
            check = "setup" if key.endswith("_max") else "hold"
            direction, slice_name = re.match(r"(into|out_of)_(u_slice_\d+)_", key).groups()
            name = f"{direction.replace('_', ' ')} {slice_name}"
            judge(f"{mode} {corner}: {name}, {check}", float(slack) >= 0, f"{float(slack):.1f} from {start} to {finish}")

    # clock figures, judged at SS in the functional mode
    say()
    say("Clock from the top's clk pin to every flop and SRAM, ps")
    say("Skew is the spread of the latest rising arrivals, latest less earliest.")
    for (mode, corner), figures in results.items():
        insertion, insertion_pin = figures["insertion"].split(" ", 1)
        slew, slew_pin = figures["clock_slew"].split(" ", 1)
        skew = float(figures["skew"])
        percentile = float(figures["skew_1_99"])
        text = f"{mode} {corner}: {figures['clock_sinks']} sinks"
        if (mode, corner) == ("func", "SS"):
            judge(f"{text}, insertion", float(insertion) <= args.insertion_ps,
                  f"{float(insertion):.1f} against {args.insertion_ps:.0f} at {insertion_pin}")
            judge(f"{text}, skew", skew <= args.skew_ps,
                  f"{skew:.1f} against {args.skew_ps:.0f} (1st to 99th percentile {percentile:.1f})")
            judge(f"{text}, clock slew", float(slew) <= args.clock_slew_ps,
                  f"{float(slew):.1f} against {args.clock_slew_ps:.0f} at {slew_pin}")
        else:
            say(f"{text}: insertion {float(insertion):.1f}, skew {skew:.1f} (1st to 99th percentile "
                f"{percentile:.1f}), clock slew {float(slew):.1f}, not judged")

    # aging derate and transition limits, from each session's own check
    say()
    say("Aging derate and transition limits in force")
    for (mode, corner), figures in results.items():
        judge(f"{mode} {corner}: rules", figures.get("rules") == "PASS",
              f"see {os.path.join(args.out, f'{mode}_{corner}', 'rules.txt')}")

    # against the top's own final run, which sees the slices by their views
    say()
    say(f"Against the top's own final run ({args.top_reports}), func mode, ps")
    figures, missing = top_run(args.top_reports)
    if missing:
        for path in missing:
            say(f"  missing: {path}")
        judge("comparison with the top's run", False, "the top's run is absent or incomplete")
    flat = {}
    for corner in ("SS", "FF"):
        if ("func", corner) in results:
            flat[f"setup_{corner}"] = float(results[("func", corner)]["setup_wns"])
            flat[f"hold_{corner}"] = float(results[("func", corner)]["hold_wns"])
    if "setup_SS" in flat and "setup_FF" in flat:
        flat["setup_wns"] = min(flat["setup_SS"], flat["setup_FF"])
        flat["hold_wns"] = min(flat["hold_SS"], flat["hold_FF"])
    if ("func", "SS") in results:
        flat["setup_tns"] = float(results[("func", "SS")]["setup_tns"])
        flat["insertion"] = first_number(results[("func", "SS")]["insertion"])
        flat["spread"] = float(results[("func", "SS")]["skew"])
    labels = {
        "setup_wns": "setup WNS, both corners",
        "setup_tns": "setup TNS (flat at SS)",
        "hold_wns": "hold WNS, both corners",
        "setup_SS": "setup WNS at SS",
        "setup_FF": "setup WNS at FF",
        "hold_SS": "hold WNS at SS",
        "hold_FF": "hold WNS at FF",
        "insertion": "latest clock arrival at SS",
        "spread": "spread of clock arrivals at SS",
    }
    say(f"  {'figure':32s} {'flat':>10s} {'top run':>10s} {'flat - top':>11s}")
    for key, label in labels.items():
        mine = f"{flat[key]:.1f}" if key in flat else "not run"
        theirs = f"{figures[key]:.1f}" if key in figures else "absent"
        difference = f"{flat[key] - figures[key]:+.1f}" if key in flat and key in figures else "-"
        say(f"  {label:32s} {mine:>10s} {theirs:>10s} {difference:>11s}")
    say("  The top's run times the slices by their Liberty views and counts only the top's own")
    say("  registers in its clock figures and in the mean arrival that its port budgets start from.")
    if "shift" in args.modes:
        say("  The top's run reports the func mode only, so the shift mode has nothing to compare with.")

    # clock arrival at each port group's registers, copied from each session
    say()
    say("Latest rising clock arrival at the registers of each port group, ps")
    for mode, corner in results:
        path = os.path.join(args.out, f"{mode}_{corner}", "ports.txt")
        if not os.path.isfile(path):
            judge(f"{mode} {corner}: port registers", False, f"{path} is missing")
            continue
        with open(path) as handle:
            rows = handle.read().splitlines()
        table = [row for row in rows if row.startswith("group ")]
        if not table:
            judge(f"{mode} {corner}: port registers", False, f"no table in {path}")
            continue
        say(f"{mode} {corner}:")
        for row in rows[rows.index(table[0]):]:
            say(f"  {row}")

    say()
    if failed:
        say(f"FLAT TIMING FAIL: {len(failed)} figures or checks failed")
    else:
        say("FLAT TIMING PASS")
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    exporter = commands.add_parser("export", help="netlist and estimated parasitics of a placed database")
    exporter.add_argument("--db", required=True)
    exporter.add_argument("--netlist", required=True)
    exporter.add_argument("--spef", required=True)

    runner = commands.add_parser("run", help="time the block flat, one sta process per mode and corner")
    runner.add_argument("--top-netlist", required=True)
    runner.add_argument("--top-spef", required=True)
    runner.add_argument("--slice-netlist", required=True)
    runner.add_argument("--slice-spef", required=True)
    runner.add_argument("--sdc", default="flow/constraints/rse_top_MODE.sdc", help="MODE is replaced by the mode")
    runner.add_argument("--top-reports", required=True, help="the top's own final timing reports")
    runner.add_argument("--out", required=True)
    runner.add_argument("--label", required=True, help="what the parasitics are, printed with every result")
    runner.add_argument("--modes", nargs="+", default=["func", "shift"])
    runner.add_argument("--corners", nargs="+", default=["SS", "FF"])
    runner.add_argument("--jobs", type=int, default=4)
    runner.add_argument("--timeout", type=int, default=3600, help="seconds for one session")
    runner.add_argument("--insertion-ps", type=float, required=True)
    runner.add_argument("--skew-ps", type=float, required=True)
    runner.add_argument("--clock-slew-ps", type=float, required=True)
    runner.add_argument("--unannotated-max", type=int, required=True)

    args = parser.parse_args()
    if args.command == "export":
        export(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
