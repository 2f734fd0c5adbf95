#!/usr/bin/env python3
# Node-return latency through the synthesized netlists

import argparse
import re
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

LANES = 8
UNBOUNDED = 10 ** 6


class Graph:
    """Nets of one module joined by cells: weight 0 through logic, 1 through a flop."""

    def __init__(self, design, stop):
        self.design = design
        self.edges = {}
        self.reverse = {}
        self.endpoints = {}
        for instance in design.module.instances:
            pins = [(pin, design.find(net)) for pin, net in design.pins(instance)]

            # End the graph at the inputs of blocks, macros and stop registers
            if instance.cell in design.modules:
                block = design.modules[instance.cell]
                for pin, net in pins:
                    if block.directions.get(pin.split("[")[0]) == "input":
                        self.endpoints.setdefault(net, []).append((instance.name, pin))
                continue
            cell = design.cells.get(instance.cell)
            if cell is None:
                continue
            inputs = [(pin, net) for pin, net in pins if pin.split("[")[0] in cell.inputs]
            outputs = [net for pin, net in pins if pin.split("[")[0] in cell.outputs]
            if cell.kind == "macro" or stop(instance):
                for pin, net in inputs:
                    self.endpoints.setdefault(net, []).append((instance.name, pin))
                continue

            # Pass data through a flop on D alone, as in functional mode
            if cell.kind == "flop":
                for pin, net in inputs:
                    if pin == "D":
                        for output in outputs:
                            self.add(net, output, 1)
            elif cell.kind == "comb":
                for _, net in inputs:
                    for output in outputs:
                        self.add(net, output, 0)

    def add(self, source, target, weight):
        self.edges.setdefault(source, []).append((target, weight))
        self.reverse.setdefault(target, []).append(source)

    def reach(self, starts, links):
        seen = set(starts)
        pending = list(starts)
        while pending:
            net = pending.pop()
            for step in links(net):
                if step not in seen:
                    seen.add(step)
                    pending.append(step)
        return seen

    def longest(self, arrivals, targets):
        """Most flops on any path from the arrival nets to each target net.

        Only nets between the two are visited. A loop among them makes its targets unbounded.
        """
        forward = self.reach(list(arrivals), lambda net: [target for target, _ in self.edges.get(net, [])])
        backward = self.reach([net for net in targets if net in forward], lambda net: self.reverse.get(net, []))
        between = forward & backward
        incoming = {net: 0 for net in between}
        for net in between:
            for target, _ in self.edges.get(net, []):
                if target in between:
                    incoming[target] += 1
        best = {net: arrivals.get(net, -UNBOUNDED) for net in between}
        ready = deque(net for net, count in incoming.items() if count == 0)
        done = 0
        while ready:
            net = ready.popleft()
            done += 1
            for target, weight in self.edges.get(net, []):
                if target in between:
                    best[target] = max(best[target], best[net] + weight)
                    incoming[target] -= 1
                    if incoming[target] == 0:
                        ready.append(target)
        if done < len(between):
            for net, count in incoming.items():
                if count:
                    best[net] = UNBOUNDED
            for net in self.reach([net for net, count in incoming.items() if count],
                                  lambda net: [t for t, _ in self.edges.get(net, []) if t in between]):
                best[net] = UNBOUNDED
        return {net: best[net] for net in targets if net in best and best[net] >= 0}

    def shortest(self, arrivals):
        """Fewest flops on any path from the arrival nets to each net."""
        best = dict(arrivals)
        pending = deque(sorted(arrivals, key=arrivals.get))
        while pending:
            net = pending.popleft()
            for target, weight in self.edges.get(net, []):
                value = best[net] + weight
                if value < best.get(target, UNBOUNDED):
                    best[target] = value
                    if weight:
                        pending.append(target)
                    else:
                        pending.appendleft(target)
        return best


def group(name):
    """Name a register bank by its instance name without bit index and flop suffix."""
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def at_pins(graph, values, select):
    """Collect the values at endpoint pins picked by select(instance, pin)."""
    found = {}
    for net, value in values.items():
        for instance, pin in graph.endpoints.get(net, []):
            if select(instance, pin):
                found[(instance, pin)] = max(value, found.get((instance, pin), -1))
    return found


def measure(modules, cells, node_register):
    """Return one row per lane: spine flops, buffer write, write strobe and compare edges, and names."""

    # Follow the beat from the pins to the lane ports
    top = netlist.Design(modules["tsu"], cells, modules)
    spine = Graph(top, lambda instance: False)
    data_sources = {top.find(bit): 0 for bit in modules["tsu"].bits("m_axi_rdata")}
    valid_sources = {top.find("m_axi_rvalid"): 0}
    lane_data_pins = [net for net, pins in spine.endpoints.items() if any(p.startswith("ret_data") for _, p in pins)]
    data_at = spine.longest(data_sources, lane_data_pins)
    valid_at = spine.shortest(valid_sources)

    # Follow it inside the lane to the node buffer and the first compare register
    lane = netlist.Design(modules["tsu_lane"], cells, modules)
    inside = Graph(lane, lambda instance: instance.name.startswith("u_compare.")
                   and cells.get(instance.cell) is not None and cells[instance.cell].kind == "flop")
    buffer_pins = [net for net, pins in inside.endpoints.items()
                   if any(name.startswith("u_nodebuf.") and pin.startswith("wd_in") for name, pin in pins)]
    compare_pins = [net for net, pins in inside.endpoints.items()
                    if any(name.startswith("u_compare.") and pin == "D" for name, pin in pins)]
    if not buffer_pins or not compare_pins:
        print("latency: no node-buffer SRAM or compare register found in tsu_lane")
        return None

    # Show the node register, which loads from the hold register, without checking it
    node_graph = Graph(lane, lambda instance: instance.name.startswith(node_register))
    node_pins = [net for net, pins in node_graph.endpoints.items()
                 if any(name.startswith(node_register) and pin == "D" for name, pin in pins)]

    rows = []
    for index in range(LANES):
        name = f"u_lane{index}"
        lane_data, lane_valid = {}, {}
        for net, pins in spine.endpoints.items():
            for instance, pin in pins:
                if instance != name:
                    continue
                if pin.startswith("ret_data") and net in data_at:
                    lane_data[lane.find(pin)] = data_at[net]
                if pin == "ret_valid" and net in valid_at:
                    lane_valid[lane.find(pin)] = valid_at[net]
        row = {"lane": index, "spine": None, "buffer": None, "strobe": None, "compare": None,
               "register": "no path from the read-data pins", "node": None}
        rows.append(row)
        if not lane_data or not lane_valid:
            continue
        row["spine"] = max(lane_data.values())

        # Count the write edge as one after the last flop ahead of the pin
        data = inside.longest(lane_data, buffer_pins + compare_pins)
        written = at_pins(inside, data, lambda instance, pin: instance.startswith("u_nodebuf.")
                          and pin.startswith("wd_in"))
        taken = at_pins(inside, data, lambda instance, pin: instance.startswith("u_compare.") and pin == "D")
        strobe = at_pins(inside, inside.shortest(lane_valid), lambda instance, pin: instance.startswith("u_nodebuf.")
                         and pin in ("we_in", "ce_in"))
        loaded = node_graph.longest(lane_data, node_pins)
        row["buffer"] = max(written.values()) + 1 if written else None
        row["strobe"] = min(strobe.values()) + 1 if strobe else None
        row["node"] = max(loaded.values()) + 1 if loaded else None
        row["register"] = "-"
        if taken:
            (instance, _), stages = max(taken.items(), key=lambda item: item[1])
            row["compare"], row["register"] = stages + 1, group(instance)
    return rows


def report(rows, limit, label, node_register):
    """Print the table, one row per lane, against the limit and return whether all lanes meet it."""
    print(f"latency: {label}: limit edge {limit}, the beat on m_axi_rdata in cycle 0")
    print(f"latency: {label}: lane column  spine flops  buffer write  write strobe  compare take  "
          f"{node_register}  compare register")
    ok = True
    farthest = None
    for row in rows:
        edges = [row["buffer"], row["strobe"], row["compare"]]
        good = None not in edges and max(edges) <= limit and row["spine"] is not None
        ok &= good
        known = [edge for edge in edges if edge is not None]
        if known:
            farthest = max(known + ([farthest] if farthest is not None else []))
        shown = ["-" if value is None else ("loop" if value >= UNBOUNDED else str(value))
                 for value in [row["spine"]] + edges + [row["node"]]]
        print(f"latency: {label}: {row['lane']:>4} {row['lane'] % 4:>6} {shown[0]:>12} {shown[1]:>13} {shown[2]:>13} "
              f"{shown[3]:>13} {shown[4]:>{len(node_register) + 1}}  {row['register']}: {'PASS' if good else 'FAIL'}")
    print(f"latency: {label}: farthest write at edge {farthest}, limit {limit}: {'PASS' if ok else 'FAIL'}")
    return ok


def add_return_stage(module):
    """Put one more flop between each ret_data pin and the lane input register, in place."""
    added = 0
    for instance in list(module.instances):
        net = instance.pins.get("D", [None])[0]
        if net is None or not net.startswith("ret_data["):
            continue
        extra = f"extra_{net.replace('[', '_').rstrip(']')}"
        module.instances.append(netlist.Instance("DFFHQNx1_ASAP7_75t_L", extra,
                                                 {"CLK": ["clk"], "D": [net], "QN": [extra]}))
        instance.pins["D"] = [extra]
        added += 1
    return added


def main():
    parser = argparse.ArgumentParser(description="Count register stages from the read-data pins to each lane's "
                                                 "node buffer and compare.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--kit-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--limit", type=int, default=5, help="latest write edge, the beat being on the pins in cycle 0")
    parser.add_argument("--node-register", default="u_compare.node_q",
                        help="register shown for information, loaded from the compare's first register")
    parser.add_argument("--self-test", action="store_true",
                        help="check a limit of one edge less, and a lane with one more input stage")
    args = parser.parse_args()

    cells = netlist.kit_cells(args.kit_models)
    cells.update(netlist.macro_cells(args.macro_models))
    print(f"latency: reading {args.top_netlist} and {args.lane_netlist}", flush=True)
    modules = netlist.read_netlist([args.top_netlist, args.lane_netlist])
    if "tsu" not in modules or "tsu_lane" not in modules:
        print("latency: both tsu and tsu_lane must be in the netlists")
        print("latency tsu: FAIL")
        return 1

    unknown = sorted({instance.cell for module in modules.values() for instance in module.instances
                      if instance.cell not in cells and instance.cell not in modules})
    if unknown:
        print(f"latency: no model for {', '.join(unknown[:8])}")
        print("latency tsu: FAIL")
        return 1

    rows = measure(modules, cells, args.node_register)
    if rows is None:
        print("latency tsu: FAIL")
        return 1
    if not args.self_test:
        ok = report(rows, args.limit, "tsu", args.node_register)
        print(f"latency tsu: {'PASS' if ok else 'FAIL'}")
        return 0 if ok else 1

    # Check the same netlists against a tighter limit, then a lane with an extra stage
    tight = report(rows, args.limit - 1, "self-test", args.node_register)
    added = add_return_stage(modules["tsu_lane"])
    print(f"latency: self-test: {added} flops added ahead of the lane's ret_data register", flush=True)
    slow_rows = measure(modules, cells, args.node_register)
    slow = slow_rows is not None and report(slow_rows, args.limit, "self-test", args.node_register)
    caught = not tight and not slow and added > 0
    print(f"latency: self-test: a limit of {args.limit - 1} edges {'fails' if not tight else 'PASSES'}, "
          f"a lane with one more input stage {'fails' if not slow else 'PASSES'}")
    print(f"latency tsu self-test: {'PASS' if caught else 'FAIL'}")
    return 0 if caught else 1


if __name__ == "__main__":
    sys.exit(main())
