#!/usr/bin/env python3
"""Four-state reset simulation of rse_top."""

import argparse
import json
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
BENCH = REPO / "tb" / "reset_x" / "reset_x_tb.sv"

PASS = 0
FAIL = 1
CANNOT_RUN = 2

# A reset pin is asserted straight into its synchronizer, then passes two
# flops before the domain's logic, so the top and the ring station are
# cleared at the third edge of their clock. The slices take two more flops
# in the top and one in the slice, so the core is settled at the sixth edge.
SETTLE = {"clk": 6, "ring_clk": 3}

# Release adds the synchronizer's two edges. The logic keeps its reset
# values for this many edges after the pin rises (the Specification,
# Clocks and resets: a slice leaves reset seven clk cycles after rst_n).
HELD = {"slice": 7, "top": 4, "ring": 4}

CONTROL = {
    "l2_wr_ready": ("clk", "slice", 4),
    "l2_fl_valid": ("clk", "slice", 4),
    "fab_ack_ready": ("clk", "top", 1),
    "fence_req_ready": ("clk", "top", 1),
    "fence_done_valid": ("clk", "top", 1),
    "ring_in_ready": ("ring_clk", "ring", 1),
    "ring_out_valid": ("ring_clk", "ring", 1),
}

# data port: (clock, valid port, bits per valid bit)
DATA = {
    "l2_fl_data": ("clk", "l2_fl_valid", 48),
    "fence_done_region": ("clk", "fence_done_valid", 4),
    "ring_out_data": ("ring_clk", "ring_out_valid", 48),
}

SAMPLE = re.compile(r"^sample (clk|ring_clk) (\d+) ([01xz]) (\d+) ((?:\w+=[01xz]+ ?)+)$")
WALK_SLICE = re.compile(r"^walk slice (\d) commands (\d+) of (\d+) wrong (\d+)$")
WALK_UNKNOWN = re.compile(r"^walk unknown commands (\d+)$")
WALK_DONE = re.compile(r"^walk fence_done (?:after (\d+)|none within (\d+)) cycles limit (\d+)$")
WALK_STOPPED = re.compile(r"^walk stopped, (.*)$")


def log(message):
    print(f"reset_x: {message}", flush=True)


def run_tool(name, command, log_path, seconds):
    started = time.monotonic()
    try:
        with open(log_path, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=seconds)
    except subprocess.TimeoutExpired:
        log(f"{name} timed out after {seconds} s, see {log_path}")
        return False
    if result.returncode != 0:
        lines = Path(log_path).read_text(errors="replace").splitlines()
        errors = [line for line in lines if re.search(r"\berror\b", line, re.IGNORECASE)]
        log(f"{name} failed (exit {result.returncode}), see {log_path}")
        for line in (errors or lines)[-15:]:
            print(f"  {line}", flush=True)
        return False
    log(f"{name} done in {time.monotonic() - started:.1f} s")
    return True


# Returns what one simulation printed, or None if it did not finish.
def simulate(binary, plusargs, sim_log, seconds):
    result = {"samples": {"clk": [], "ring_clk": []}, "slices": {}, "walk": {}}
    unparsed = []
    done = False
    process = subprocess.Popen(["vvp", "-n", str(binary)] + plusargs, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    timed_out = threading.Event()

    def stop():
        timed_out.set()
        process.kill()

    watchdog = threading.Timer(seconds, stop)
    watchdog.start()
    with open(sim_log, "w") as record:
        for line in process.stdout:
            record.write(line)
            line = line.rstrip("\n")
            sample = SAMPLE.match(line)
            walk_slice = WALK_SLICE.match(line)
            walk_unknown = WALK_UNKNOWN.match(line)
            walk_done = WALK_DONE.match(line)
            walk_stopped = WALK_STOPPED.match(line)
            if sample:
                clock, cycle, pin, released, fields = sample.groups()
                values = dict(field.split("=") for field in fields.split())
                result["samples"][clock].append((int(cycle), pin, int(released), values))
            elif walk_slice:
                index, sent, lines, wrong = map(int, walk_slice.groups())
                result["slices"][index] = (sent, lines, wrong)
            elif walk_unknown:
                result["walk"]["unknown"] = int(walk_unknown.group(1))
            elif walk_done:
                after, waited, limit = walk_done.groups()
                result["walk"]["done"] = (int(after) if after else None, int(waited or 0), int(limit))
            elif walk_stopped:
                result["walk"]["stopped"] = walk_stopped.group(1)
                log(line)
            elif line.startswith("note "):
                log(line[5:])
            elif line.startswith("done "):
                log(line)
                done = True
            elif line:
                unparsed.append(line)
    status = process.wait()
    watchdog.cancel()
    if timed_out.is_set():
        log(f"vvp timed out after {seconds} s")
        return None
    if status != 0 or not done:
        log(f"vvp ended without its last line (exit {status}), see {sim_log}")
        return None
    if unparsed:
        log(f"{len(unparsed)} lines not understood, first: {unparsed[0]}")
        return None
    return result


# Prints the fence walk's table and returns its faults and release time.
def judge_walk(slices, walk):
    if "stopped" in walk:
        return [f"walk stopped, {walk['stopped']}"], None
    faults = []
    print(f"{'walk':<20} {'commands':<9} {'lines':<10} result", flush=True)
    for index, (sent, lines, wrong) in sorted(slices.items()):
        problems = []
        if sent != lines:
            problems.append(f"sent {sent} commands for {lines} lines")
        if wrong:
            problems.append(f"{wrong} commands for lines never written")
        if problems and sent:
            faults.append(f"walk: slice {index} " + ", ".join(problems))
        result = "FAIL " + ", ".join(problems) if problems else "ok"
        print(f"{'slice ' + str(index):<20} {sent:<9} {lines:<10} {result}", flush=True)
    silent = [str(index) for index, (sent, _, _) in sorted(slices.items()) if sent == 0]
    if silent:
        faults.append(f"walk: slice{'s' if len(silent) > 1 else ''} {' '.join(silent)} sent no flush command")
    if walk["unknown"]:
        faults.append(f"walk: {walk['unknown']} flush commands with X in tag or line")
    after, waited, limit = walk["done"]
    if after is None:
        faults.append(f"walk: no fence_done within {waited} cycles of the fence request (limit {limit})")
        print(f"fence_done           none within {waited} cycles, limit {limit}", flush=True)
    else:
        if after > limit:
            faults.append(f"walk: fence_done {after} cycles after the fence request, limit {limit}")
        print(f"fence_done           {after} cycles after the request, limit {limit}", flush=True)
    return faults, after


def bit_name(port, width, index):
    return f"{port}[{index}]" if width > 1 else port


def bits(value):
    # %b prints the most significant bit first
    return value[::-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, default=REPO, help="checkout that holds design.json and the RTL")
    parser.add_argument("--out", type=Path, default=REPO / "build" / "reset_x" / "design")
    parser.add_argument("--seconds", type=int, default=120, help="time-out of each tool")
    args = parser.parse_args()
    root = args.root.resolve()
    out = args.out.resolve()
    started = time.monotonic()

    # check tools and inputs
    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            log(f"{tool} is not on PATH")
            return CANNOT_RUN
    design = json.loads((root / "design.json").read_text())
    files = [root / name for name in design["files"]]
    missing = [str(path) for path in files + [BENCH] if not path.is_file()]
    if missing:
        log(f"missing input: {' '.join(missing)}")
        return CANNOT_RUN
    out.mkdir(parents=True, exist_ok=True)
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    log(f"using {shutil.which('iverilog')}, {version[0] if version else 'unknown version'}")

    # Simulate a netlist that Yosys elaborates from the RTL, not the RTL.
    # In the RTL, Icarus takes one branch of an if or case on an unknown
    # value, which can turn a flop that the reset missed into a clean 0,
    # while a multiplexer in the netlist gives X. Init values are removed,
    # so every flop and memory word starts at X. The hierarchy is kept
    # because Icarus takes minutes to compile one flat scope of 17,000
    # signals.
    netlist = out / "rse_top_elab.v"
    script = "; ".join([
        f"read_slang -D SYNTHESIS --top {design['top']} --keep-hierarchy {' '.join(map(str, files))}",
        "setattr -unset init",
        f"hierarchy -check -top {design['top']}",
        "proc",
        "pmuxtree",
        "bwmuxmap",
        "opt_clean -purge",
        f"write_verilog -noattr {netlist}",
    ])
    log(f"elaborating {design['top']} from {len(files)} files in {root}")
    if not run_tool("yosys", ["yosys", "-p", script], out / "yosys.log", args.seconds):
        return CANNOT_RUN
    if re.search(r"^\s*initial\b", netlist.read_text(), re.MULTILINE):
        log(f"{netlist} holds an initial block, so flops would not start at X")
        return CANNOT_RUN

    # compile and simulate
    binary = out / "reset_x.vvp"
    log("compiling with Icarus")
    compile_command = ["iverilog", "-g2012", "-o", str(binary), "-s", "reset_x_tb", str(netlist), str(BENCH)]
    if not run_tool("iverilog", compile_command, out / "iverilog.log", args.seconds):
        return CANNOT_RUN

    log("simulating the netlist")
    run = simulate(binary, [], out / "vvp.log", args.seconds)
    if run is None:
        return CANNOT_RUN
    samples = run["samples"]
    for clock, rows in samples.items():
        if not rows or rows[-1][0] <= SETTLE[clock]:
            log(f"no samples of {clock} after its reset settled")
            return CANNOT_RUN
    for port, (clock, _, _) in list(CONTROL.items()) + list(DATA.items()):
        if any(port not in values for _, _, _, values in samples[clock]):
            log(f"{port} is missing from the {clock} samples")
            return CANNOT_RUN

    # judge control outputs
    faults = []
    print(f"{'output':<20} {'clock':<9} {'checked':<10} {'held low':<10} result", flush=True)
    for port, (clock, group, width) in CONTROL.items():
        rows = [row for row in samples[clock] if row[0] >= SETTLE[clock]]
        held = [cycle for cycle, pin, released, _ in rows if pin != "1" or released <= HELD[group]]
        for index in range(width):
            name = bit_name(port, width, index)
            unknown = [cycle for cycle, _, _, values in rows if bits(values[port])[index] not in "01"]
            high = [cycle for cycle, pin, released, values in rows
                    if (pin != "1" or released <= HELD[group]) and bits(values[port])[index] == "1"]
            problems = []
            if unknown:
                problems.append(f"X or Z in {len(unknown)} cycles from cycle {unknown[0]}")
            if high:
                problems.append(f"high in reset in {len(high)} cycles from cycle {high[0]}")
            result = "FAIL " + ", ".join(problems) if problems else "ok"
            if problems:
                faults.append(f"{name} " + ", ".join(problems).replace("from cycle", f"from {clock} cycle"))
            window = f"{held[0]:>3}-{held[-1]:<6}" if held else f"{'none':<10}"
            print(f"{name:<20} {clock:<9} {rows[0][0]:>3}-{rows[-1][0]:<6} {window} {result}", flush=True)

    # judge data outputs while their valid is high
    print(f"{'data':<20} {'clock':<9} {'valid high':<10} result", flush=True)
    for port, (clock, valid, width) in DATA.items():
        rows = [row for row in samples[clock] if row[0] >= SETTLE[clock]]
        lanes = len(rows[0][3][valid])
        for index in range(lanes):
            name = bit_name(port, lanes, index)
            words = [(cycle, bits(values[valid])[index], bits(values[port])[index * width:(index + 1) * width])
                     for cycle, _, _, values in rows]
            qualified = [cycle for cycle, valid_bit, _ in words if valid_bit == "1"]
            unknown = [cycle for cycle, valid_bit, word in words if valid_bit == "1" and set(word) - set("01")]
            idle_x = any(set(word) - set("01") for _, _, word in words)
            if unknown:
                result = f"FAIL X while {valid} is high in {len(unknown)} cycles from cycle {unknown[0]}"
                faults.append(f"{name} X while {valid} is high from {clock} cycle {unknown[0]}")
            elif qualified:
                result = "ok"
            else:
                result = "not checked, valid never high" + (", X while valid is low" if idle_x else "")
            print(f"{name:<20} {clock:<9} {len(qualified):<10} {result}", flush=True)
    print("scan_out             not checked, a test output that the flow stitches", flush=True)

    # Run the fence walk on the RTL, not on the netlist. Yosys reads a
    # signed bit-select index that lies outside the range as an index in
    # range, while IEEE 1800-2017 (11.5.1) reads the bit as X, and Icarus
    # follows the standard.
    # A walk that cannot run fails the check. It is listed with the faults
    # above when there are any, so that the run still names them.
    rtl_binary = out / "walk.vvp"
    log("compiling the RTL with Icarus for the fence walk")
    compile_command = ["iverilog", "-g2012", "-o", str(rtl_binary), "-s", "reset_x_tb"]
    compile_command += [str(path) for path in files] + [str(BENCH)]
    walk_log = out / "walk_iverilog.log"
    run = None
    if not run_tool("iverilog", compile_command, walk_log, args.seconds):
        missed = f"walk not run, Icarus did not compile the RTL (see {walk_log})"
    else:
        log("simulating the RTL with a fence walk in every slice")
        run = simulate(rtl_binary, ["+walk"], out / "walk_vvp.log", args.seconds)
        missed = "walk not run to its end" if run is None else None
    if run is not None:
        walk = run["walk"]
        if "stopped" not in walk and (sorted(run["slices"]) != [0, 1, 2, 3] or "done" not in walk
                                      or "unknown" not in walk):
            missed = "the fence walk printed no result"
    if missed:
        if not faults:
            log(missed)
            return CANNOT_RUN
        faults.append(missed)
    else:
        walk_faults, released = judge_walk(run["slices"], walk)
        faults += walk_faults

    seconds = time.monotonic() - started
    if faults:
        print(f"RESET-X FAIL: {'; '.join(faults)} ({seconds:.0f} s)", flush=True)
        return FAIL
    count = sum(width for _, _, width in CONTROL.values())
    print(f"RESET-X PASS: {count} control outputs known from clk cycle {SETTLE['clk']} and ring_clk cycle "
          f"{SETTLE['ring_clk']}, and low while their logic is in reset; a fence walk in every slice released "
          f"{released} cycles after its request (limit {walk['done'][2]}) ({seconds:.0f} s)", flush=True)
    return PASS


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        log(f"stopped: {error!r}")
        sys.exit(CANNOT_RUN)
