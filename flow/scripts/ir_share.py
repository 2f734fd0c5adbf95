#!/usr/bin/env python3
# IR drop shared between the lane and the top

import argparse
import json
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# Static drop limit per rail, split into the lane and top shares
BUDGET_PCT = 2.0

DROP = re.compile(r"^\s*([0-9.]+(?:[eE][-+]?[0-9]+)?)\s*%")


def fail(message):
    print(f"ir share: FAIL: {message}")
    sys.exit(1)


def read_share(path):
    """The ir_drop_pct of a limits file."""
    print(f"ir share: reading {path}")
    try:
        with open(path, "rb") as stream:
            limits = tomllib.load(stream).get("limits", {})
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    if not isinstance(limits.get("ir_drop_pct"), (int, float)):
        fail(f"{path} has no limits.ir_drop_pct")
    return float(limits["ir_drop_pct"])


def read_drops(path):
    """{net: drop in % of the supply} from the ir check of a sign-off report."""
    print(f"ir share: reading {path}")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    check = report.get("checks", {}).get("ir") if isinstance(report.get("checks"), dict) else None
    if not check:
        fail(f"{path} holds no ir check")
    drops = {}
    for item in check.get("items", []):
        name, text = item.get("name", ""), item.get("text", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(text)
        if not match:
            fail(f"{path}: {name} gives no drop ({text!r})")
        drops[name[len("drop/"):]] = float(match[1])
    print(f"ir share:   {report.get('top', '?')}, verdict {report.get('verdict', '?')}, "
          f"ir {check.get('status', '?')}, nets {', '.join(sorted(drops)) or 'none'}")
    return drops


SPREAD = re.compile(r"^ir spread: (\S+) drop ([0-9.]+)% \(.*\), lanes spread, limit")


def read_spread(folder, nets):
    """{net: drop in %} from the logs of the spread check, one log a net."""
    drops = {}
    for net in nets:
        path = os.path.join(folder, f"{net}.log")
        print(f"ir share: reading {path}")
        try:
            with open(path) as stream:
                found = [SPREAD.match(line) for line in stream]
        except OSError as error:
            fail(f"{path}: {error}")
        found = [match for match in found if match and match[1] == net]
        if len(found) != 1:
            fail(f"{path} gives no single drop of {net} with the lanes spread")
        drops[net] = float(found[0][2])
    print(f"ir share:   the top's drops come from the spread check in {folder}")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Check the lane's and the top's static IR drop against their shares.")
    parser.add_argument("--lane", default="build/signoff/tsu_lane/report.json")
    parser.add_argument("--top", default="build/signoff/tsu/report.json")
    parser.add_argument("--top-spread", metavar="FOLDER",
                        help="take the top's drops from the spread check's logs in FOLDER, not from --top")
    parser.add_argument("--lane-limits", default="signoff/tsu_lane.limits.toml")
    parser.add_argument("--top-limits", default="signoff/tsu.limits.toml")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()
    os.chdir(ROOT)

    # Read the shares and the figures
    lane_share, top_share = read_share(args.lane_limits), read_share(args.top_limits)
    print(f"ir share: shares {lane_share:g}% in a lane and {top_share:g}% at the top, {BUDGET_PCT:g}% per rail")
    if lane_share + top_share > BUDGET_PCT + 1e-9:
        fail(f"the shares add up to {lane_share + top_share:g}%, more than {BUDGET_PCT:g}%")
    lane = read_drops(args.lane)
    top = read_spread(args.top_spread, args.nets) if args.top_spread else read_drops(args.top)

    # Judge each rail
    misses = []
    rows = []
    for net in args.nets:
        if net not in lane or net not in top:
            where = " and ".join(path for path, drops in ((args.lane, lane), (args.top, top)) if net not in drops)
            misses.append(f"{net} has no drop in {where}")
            rows.append((net, lane.get(net), top.get(net), None, "missing"))
            continue
        total = lane[net] + top[net]
        faults = []
        if lane[net] > lane_share:
            faults.append("lane")
        if top[net] > top_share:
            faults.append("top")
        if total > BUDGET_PCT:
            faults.append("sum")
        for fault in faults:
            limit = {"lane": lane_share, "top": top_share, "sum": BUDGET_PCT}[fault]
            value = {"lane": lane[net], "top": top[net], "sum": total}[fault]
            misses.append(f"{net} {fault} drop {value:.3f}% is over {limit:g}%")
        rows.append((net, lane[net], top[net], total, "over " + ", ".join(faults) if faults else "pass"))

    # Print the table
    def cell(value):
        return f"{value:.3f}" if value is not None else "-"

    print()
    print(f"{'Rail':6}{'Lane %':>9}{'Top %':>9}{'Sum %':>9}  Result")
    print(f"{'limit':6}{lane_share:>9g}{top_share:>9g}{BUDGET_PCT:>9g}")
    for net, lane_drop, top_drop, total, result in rows:
        print(f"{net:6}{cell(lane_drop):>9}{cell(top_drop):>9}{cell(total):>9}  {result}")
    print()
    if misses:
        for miss in misses:
            print(f"ir share: {miss}")
        failed = sum(1 for row in rows if row[4] != "pass")
        fail(f"{failed} of {len(rows)} rails miss their shares")
    print(f"ir share: PASS, {len(rows)} rails within their shares")


if __name__ == "__main__":
    main()
