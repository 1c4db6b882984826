#!/usr/bin/env python3
"""Liberty header for hand-off"""

import argparse
import re
import sys


def derates(sdc_path):
    """The SDC's derates in words, each group under the comment above it."""
    lines = []
    comment = ""
    with open(sdc_path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("#"):
                comment = text.lstrip("# ")
                continue
            if not text.startswith("set_timing_derate"):
                if text:
                    comment = ""
                continue
            words = re.sub(r"\[get_lib_cells\s+\{?([^\]}]*)\}?\]", r"\1", text).split()[1:]
            sides = [word[1:] for word in words if word in ("-late", "-early")]
            kinds = [word[1:].replace("_", " ") for word in words if word in ("-cell_delay", "-net_delay")]
            values = [word for word in words if re.fullmatch(r"[0-9.]+", word)]
            cells = [word.split("/")[-1] for word in words if not word.startswith("-") and word not in values]
            if len(values) != 1:
                sys.exit(f"liberty: can't read the derate in {sdc_path}: {text}")
            where = f" on {' '.join(cells)}" if cells else ""
            if comment:
                lines.append(comment.replace("*/", "* /"))
                comment = ""
            lines.append(f"  {' '.join(sides) or 'late and early'} {' and '.join(kinds) or 'cell and net delay'}"
                         f" x {values[0]}{where}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="Liberty as written by write_timing_model")
    parser.add_argument("--out", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    args = parser.parse_args()

    with open(args.lib) as handle:
        text = handle.read()

    # check the model before stating its conditions
    match = re.search(r"^library \((\S+)\)", text, re.MULTILINE)
    if not match or not match.group(1).endswith("_" + args.corner):
        sys.exit(f"liberty: {args.lib} is no library of corner {args.corner}")
    if text.lstrip().startswith("/*"):
        sys.exit(f"liberty: {args.lib} has a header already")
    conditions = {}
    for key in ("nom_voltage", "nom_temperature"):
        found = re.search(rf"^\s*{key}\s*:\s*(\S+);", text, re.MULTILINE)
        if not found:
            sys.exit(f"liberty: {args.lib} gives no {key}")
        conditions[key] = found.group(1)
    rules = derates(args.sdc)
    if not rules:
        sys.exit(f"liberty: {args.sdc} sets no derate")

    # state corner, sources and derates in a comment above the library
    header = [
        f"Timing model {match.group(1)}, written by write_timing_model at the kit's {args.corner} corner",
        f"({conditions['nom_voltage']} V, {conditions['nom_temperature']} C) from {args.database}",
        f"with parasitics {args.spef} and constraints {args.sdc}.",
        "Clocks are propagated through the routed tree. The input ports have no driving cell,",
        "so the model adds no port driver to its arcs.",
        "The session that wrote it read these derates from its constraints:",
    ] + rules
    with open(args.out, "w") as handle:
        handle.write("/*\n")
        for line in header:
            handle.write(f" * {line}\n")
        handle.write(" */\n")
        handle.write(text)
    print(f"liberty: {args.out} at {args.corner}, {len([r for r in rules if r.startswith('  ')])} derates stated")


if __name__ == "__main__":
    main()
