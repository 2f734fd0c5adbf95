#!/usr/bin/env python3
# Flat timing summary

import argparse
import os
import subprocess
import sys

SESSIONS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
SESSION_COLUMNS = ["mode", "corner", "wns_ps", "tns_ps", "hold_ps", "spine_to_lane_setup_ps",
                   "spine_to_lane_hold_ps", "lane_to_spine_setup_ps", "lane_to_spine_hold_ps",
                   "unannotated", "parasitics", "verdict"]
GROUP_COLUMNS = ["mode", "corner", "group", "direction", "pins", "setup_ps", "setup_from", "setup_to",
                 "hold_ps", "hold_from", "hold_to"]


def read_rows(path, columns):
    if not os.path.isfile(path):
        sys.exit(f"flat summary: {path} is missing")
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                sys.exit(f"flat summary: {path}:{number} has {len(fields)} fields, not {len(columns)}")
            rows.append(dict(zip(columns, fields)))
    if not rows:
        sys.exit(f"flat summary: {path} is empty")
    return rows


def source_commit(root):
    try:
        commit = subprocess.run(["git", "-C", root, "rev-parse", "--short=12", "HEAD"], capture_output=True,
                                text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "-C", root, "status", "--porcelain", "--untracked-files=no"],
                               capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return commit + (" with local changes" if dirty else "")


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the flat timing summary of both levels.")
    parser.add_argument("--flat", default="build/flat", help="folder of make flat-timing")
    parser.add_argument("--output", default="build/flat/flat_timing.txt")
    args = parser.parse_args()

    sessions = []
    groups = []
    for mode, corner in SESSIONS:
        folder = os.path.join(args.flat, f"{mode}_{corner}")
        sessions += read_rows(os.path.join(folder, "summary.tsv"), SESSION_COLUMNS)
        groups += read_rows(os.path.join(folder, "groups.tsv"), GROUP_COLUMNS)
    print(f"flat summary: {len(sessions)} sessions, {len(groups)} group rows")

    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    wires = ("extracted parasitics of both levels" if all(row["parasitics"] == "all" for row in sessions)
             else "extracted parasitics of the lanes only, the top's nets at pin loads (not final)")
    lines = [f"Written by flow/scripts/flat_summary.py (make flat-timing) from the sessions in {args.flat}; do not edit",
             f"Source commit {source_commit(root)}. Times in ps, slack at the worst path, 5% OCV, {wires}.", ""]

    # Tabulate the worst paths
    lines.append("Worst paths")
    header = ["mode", "corner", "setup", "TNS", "hold", "spine to lane setup", "spine to lane hold",
              "lane to spine setup", "lane to spine hold", "unannotated", "parasitics", "verdict"]
    rows = [[row["mode"], CORNER_NAMES[row["corner"]], row["wns_ps"], row["tns_ps"], row["hold_ps"],
             row["spine_to_lane_setup_ps"], row["spine_to_lane_hold_ps"], row["lane_to_spine_setup_ps"],
             row["lane_to_spine_hold_ps"], row["unannotated"], row["parasitics"], row["verdict"]] for row in sessions]
    lines += table(header, rows)

    # Tabulate the lane port groups
    lines += ["", "Lane port groups (worst over the pins of all lanes)"]
    header = ["mode", "corner", "group", "direction", "pins", "setup", "hold"]
    rows = [[row["mode"], CORNER_NAMES[row["corner"]], row["group"], row["direction"], row["pins"],
             row["setup_ps"], row["hold_ps"]] for row in groups]
    lines += table(header, rows)

    # List the worst path of each group
    lines += ["", "Worst path of each group, functional mode"]
    header = ["corner", "group", "direction", "check", "slack", "from", "to"]
    rows = []
    for row in groups:
        if row["mode"] != "func":
            continue
        for check, prefix in (("setup", "setup"), ("hold", "hold")):
            rows.append([CORNER_NAMES[row["corner"]], row["group"], row["direction"], check, row[f"{prefix}_ps"],
                         row[f"{prefix}_from"], row[f"{prefix}_to"]])
    lines += table(header, rows)

    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"flat summary: {args.output}")


if __name__ == "__main__":
    main()
