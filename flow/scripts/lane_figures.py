#!/usr/bin/env python3
# Lane clock, cell and area figures

import argparse
import csv
import os
import sys

CORNERS = ("slow", "fast")
CORNER_NAMES = {"slow": "SS", "fast": "FF"}


def read_arrivals(folder):
    """Return {corner: {kind: {pin: (early, late)}}} and {sram: [driving flop clock pins]}."""
    arrivals = {corner: {"flop": {}, "sram": {}} for corner in CORNERS}
    drivers = {}
    with open(os.path.join(folder, "arrivals.tsv")) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            if row["corner"] == "driver":
                drivers.setdefault(row["kind"], []).append(row["pin"])
            else:
                arrivals[row["corner"]][row["kind"]][row["pin"]] = (float(row["early_ps"]), float(row["late_ps"]))
    if not all(arrivals[corner]["flop"] for corner in CORNERS):
        sys.exit("figures: arrivals.tsv holds no flops")
    return arrivals, drivers


def read_cells(folder):
    with open(os.path.join(folder, "cells.tsv")) as file:
        cells = list(csv.DictReader(file, delimiter="\t"))
    if not cells:
        sys.exit("figures: cells.tsv holds no cells")
    with open(os.path.join(folder, "floorplan.tsv")) as file:
        floorplan = {name: float(value) for name, value in csv.reader(file, delimiter="\t")}
    return cells, floorplan


def with_and_without_spares(cells):
    """Return the logic cells without the unused spares and with them, each with its label suffix."""
    logic = [cell for cell in cells if cell["class"] == "cell"]
    spares = [cell for cell in cells if cell["class"] == "spare"]
    return [("", logic, 0), (" with spares", logic + spares, len(spares))]


def middle(arrival):
    """Arrival without on-chip variation: midway between the early and the late edge."""
    return (arrival[0] + arrival[1]) / 2


def verdict(name, passed, text):
    print(f"{name}: {text}: {'PASS' if passed else 'FAIL'}")
    return passed


# Insertion delay
def insertion(args):
    arrivals, _ = read_arrivals(args.measure)
    passed = True
    for corner in CORNERS:
        sinks = {**arrivals[corner]["flop"], **arrivals[corner]["sram"]}
        pin, arrival = max(sinks.items(), key=lambda item: middle(item[1]))
        passed &= verdict(f"insertion {CORNER_NAMES[corner]}", middle(arrival) <= args.limit,
                          f"{middle(arrival):.1f} ps at {pin} (late {arrival[1]:.1f} ps), "
                          f"limit {args.limit:g} ps over {len(sinks)} flops and SRAM pins")
    return passed


# Skew between flops
def skew(args):
    arrivals, _ = read_arrivals(args.measure)
    passed = True
    for corner in CORNERS:
        times = sorted((middle(arrival), pin) for pin, arrival in arrivals[corner]["flop"].items())
        spread = times[-1][0] - times[0][0]
        passed &= verdict(f"skew {CORNER_NAMES[corner]}", spread <= args.limit,
                          f"{spread:.1f} ps from {times[0][0]:.1f} ps ({times[0][1]}) to {times[-1][0]:.1f} ps "
                          f"({times[-1][1]}), limit {args.limit:g} ps")
    return passed


# Lead of each SRAM clock pin over the flops that drive its inputs
def lead(args):
    arrivals, drivers = read_arrivals(args.measure)
    limits = {"slow": (args.slow_min, args.slow_max), "fast": (args.fast_min, None)}
    passed = True
    if not arrivals["slow"]["sram"]:
        return verdict("lead", False, "no SRAM clock pins")
    for corner in CORNERS:
        low, high = limits[corner]
        for pin, arrival in sorted(arrivals[corner]["sram"].items()):
            sram = pin.rsplit("/", 1)[0]
            flops = [arrivals[corner]["flop"][flop] for flop in drivers.get(sram, []) if flop in arrivals[corner]["flop"]]
            if not flops:
                passed &= verdict(f"lead {CORNER_NAMES[corner]} {sram}", False, "no driving flops")
                continue
            mean = sum(middle(flop) for flop in flops) / len(flops)
            value = mean - middle(arrival)
            ok = value >= low and (high is None or value <= high)
            window = f"{low:g} to {high:g} ps" if high is not None else f"at least {low:g} ps"
            passed &= verdict(f"lead {CORNER_NAMES[corner]} {sram}", ok,
                              f"{value:.1f} ps ahead of {len(flops)} flops, target {window}")
    return passed


# Hold buffers against cell area
# The verdict is taken without the unused spares. The figure with them, where their hold cells
# count as hold buffers, is judged on the same limit and printed beside it.
def hold_buffers(args):
    cells, _ = read_cells(args.measure)
    results = []
    for suffix, logic, spares in with_and_without_spares(cells):
        total = sum(float(cell["area_um2"]) for cell in logic)
        hold = [cell for cell in logic if cell["instance"].startswith(args.prefix)
                or (cell["class"] == "spare" and cell["master"].startswith("HB"))]
        area = sum(float(cell["area_um2"]) for cell in hold)
        share = 100 * area / total
        counted = f" ({spares} unused spares)" if suffix else ""
        results.append(verdict(f"hold buffers{suffix}", share < args.limit,
                               f"{len(hold)} cells, {area:.1f} of {total:.1f} um2 of cells{counted}, {share:.2f}%, "
                               f"limit under {args.limit:g}%"))
    return results[0]


# SLVT share of cells
def slvt(args):
    cells, _ = read_cells(args.measure)
    results = []
    for suffix, logic, spares in with_and_without_spares(cells):
        fast = [cell for cell in logic if cell["master"].endswith("_SL")]
        share = 100 * len(fast) / len(logic)
        counted = f" ({spares} unused spares)" if suffix else ""
        results.append(verdict(f"SLVT{suffix}", share <= args.limit,
                               f"{len(fast)} of {len(logic)} cells{counted}, {share:.2f}%, limit {args.limit:g}%"))
    return results[0]


# Utilization of the core by cells, taps and macros
def utilization(args):
    cells, floorplan = read_cells(args.measure)
    target = 100 * floorplan["target_utilization"]
    low = target - 1 if args.low is None else args.low
    high = target + 100 * floorplan["utilization_growth"] if args.high is None else args.high
    results = []
    for suffix, classes in (("", ("cell", "tap", "macro")), (" with spares", ("cell", "tap", "macro", "spare"))):
        used = sum(float(cell["area_um2"]) for cell in cells if cell["class"] in classes)
        share = 100 * used / floorplan["core_area_um2"]
        results.append(verdict(f"utilization{suffix}", low <= share <= high,
                               f"{share:.1f}% of {floorplan['core_area_um2']:.0f} um2, sized for {target:.0f}%, "
                               f"allowed {low:g} to {high:g}%"))
    return results[0]


def main():
    parser = argparse.ArgumentParser(description="Measure the lane against its clock, cell and area targets.")
    parser.add_argument("--measure", required=True, help="folder with arrivals.tsv, cells.tsv and floorplan.tsv")
    figures = parser.add_subparsers(dest="figure", required=True)

    command = figures.add_parser("insertion", help="largest clock arrival at a flop or SRAM pin")
    command.add_argument("--limit", type=float, default=250.0,
                         help="ps; the lane's share of the 595 ps from the block's clock pin")
    command.set_defaults(run=insertion)

    command = figures.add_parser("skew", help="spread of clock arrival over the flops")
    command.add_argument("--limit", type=float, default=100.0, help="ps")
    command.set_defaults(run=skew)

    command = figures.add_parser("lead", help="lead of the SRAM clock pins over their driving flops")
    command.add_argument("--slow-min", type=float, default=50.0, help="ps at SS")
    command.add_argument("--slow-max", type=float, default=60.0, help="ps at SS")
    command.add_argument("--fast-min", type=float, default=30.0, help="ps at FF")
    command.set_defaults(run=lead)

    command = figures.add_parser("hold-buffers", help="area of hold buffers against cell area")
    command.add_argument("--limit", type=float, default=10.0, help="percent")
    command.add_argument("--prefix", default="hold", help="instance names that timing repair gives hold buffers")
    command.set_defaults(run=hold_buffers)

    command = figures.add_parser("slvt", help="share of cells in SLVT")
    command.add_argument("--limit", type=float, default=35.0, help="percent")
    command.set_defaults(run=slvt)

    command = figures.add_parser("utilization", help="cells, taps and macros over the core")
    command.add_argument("--low", type=float, help="percent; default one below the sizing target")
    command.add_argument("--high", type=float, help="percent; default the target plus the allowed growth")
    command.set_defaults(run=utilization)

    args = parser.parse_args()
    sys.exit(0 if args.run(args) else 1)


if __name__ == "__main__":
    main()
