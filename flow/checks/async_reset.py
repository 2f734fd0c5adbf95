#!/usr/bin/env python3
# Asynchronous reset reach through the synthesized netlists

import argparse
import gzip
import re
import sys
import time
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

LIBERTY_ITEM = re.compile(
    r"^\s*(cell|pin|ff|latch|statetable)\s*\(([^)]*)\)"
    r"|^\s*(direction|function|clear|preset|clocked_on|next_state|data_in|enable|"
    r"clock_gate_enable_pin|clock_gate_test_pin)\s*:\s*\"?([^\";]*)\"?\s*;",
    re.M)
IDENTIFIER = re.compile(r"[A-Za-z_]\w*")
FLAVOR = re.compile(r"_ASAP7_75t_\w+$")


class LibraryCell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.state = None
        self.asynchronous = set()
        self.clocks = set()
        self.data = set()
        self.enables = set()

    @property
    def kind(self):
        if self.state:
            return self.state
        if self.enables:
            return "clock gate"
        if self.outputs and all(pin in self.functions for pin in self.outputs):
            return "comb"
        return "other"

    def repeats(self):
        """True for a buffer or an inverter."""
        if self.kind != "comb" or len(self.inputs) != 1 or len(self.outputs) != 1:
            return False
        function = self.functions[self.outputs[0]].replace(" ", "").replace("(", "").replace(")", "")
        return function in (self.inputs[0], "!" + self.inputs[0])

    def drives(self, pin):
        """Output pins whose function reads the input pin."""
        return [output for output in self.outputs
                if pin in IDENTIFIER.findall(self.functions.get(output, pin))]


def read_liberty(paths):
    """Describe all cells of the libraries by the roles of their pins."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = pin = None
        for match in LIBERTY_ITEM.finditer(text):
            group, name, key, value = match.groups()
            if group == "cell":
                cell = cells.setdefault(name.strip('" '), LibraryCell(name.strip('" ')))
                pin = None
            elif cell is None:
                continue
            elif group == "pin":
                pin = name.strip('" ')
            elif group in ("ff", "latch"):
                cell.state = "flop" if group == "ff" else "latch"
            elif key == "direction" and pin is not None:
                if value == "input" and pin not in cell.inputs:
                    cell.inputs.append(pin)
                elif value == "output" and pin not in cell.outputs:
                    cell.outputs.append(pin)
            elif key == "function" and pin is not None:
                cell.functions[pin] = value
            elif key in ("clear", "preset"):
                cell.asynchronous.update(IDENTIFIER.findall(value))
            elif key in ("clocked_on", "enable"):
                cell.clocks.update(IDENTIFIER.findall(value))
            elif key in ("next_state", "data_in"):
                cell.data.update(IDENTIFIER.findall(value))
            elif key in ("clock_gate_enable_pin", "clock_gate_test_pin") and value == "true":
                cell.enables.add(pin)
    return cells


class Tracer:
    """Forward reach of a reset port through the top and the blocks it instantiates."""

    def __init__(self, modules, top, library, macros):
        self.modules = modules
        self.top = top
        self.library = library
        self.macros = macros
        self.cells = dict(macros)
        for name, cell in library.items():
            self.cells[name] = netlist.Cell(name, cell.inputs, cell.outputs, cell.kind)
        self.flavors = {}
        for name, cell in library.items():
            self.flavors.setdefault(FLAVOR.sub("", name), cell)
        self.designs = {}
        self.instances = {}

    def design(self, name):
        if name not in self.designs:
            self.designs[name] = netlist.Design(self.modules[name], self.cells, self.modules)
            self.instances[name] = {instance.name: instance for instance in self.modules[name].instances}
        return self.designs[name]

    def module_of(self, context):
        name = self.top
        for instance in context:
            name = self.instances[name][instance].cell
        return name

    def role(self, cell):
        """Describe a cell by its library, or by another flavor of it when that library is not read."""
        if cell in self.library:
            return self.library[cell]
        return self.flavors.get(FLAVOR.sub("", cell))

    def trace(self, port):
        """Return all endpoints reached from the port, and the path to each state."""
        top = self.design(self.top)
        start = ((), top.find(port), True)
        before = {start: None}
        pending = deque([start])
        endpoints = {}

        def visit(key, previous, step):
            if key not in before:
                before[key] = (previous, step)
                pending.append(key)

        # Keep the first reach of an endpoint, unless a later one is flagged
        def end(label, verdict, key, step):
            if label not in endpoints or (endpoints[label][0] and not verdict[0]):
                endpoints[label] = (verdict[0], verdict[1], (key, step))

        while pending:
            key = pending.popleft()
            context, net, clean = key
            module = self.module_of(context)
            design = self.design(module)
            where = "/".join(context)

            # Leave a block by its output ports, or end at an output of the top
            for bit in design.outputs.get(net, []):
                if not context:
                    end(f"port {bit}", (False, "output port"), key, f"port {bit}")
                    continue
                parent = self.design(self.module_of(context[:-1]))
                instance = self.instances[self.module_of(context[:-1])][context[-1]]
                outer = parent.pin_net(instance, bit)
                if outer is not None:
                    visit((context[:-1], outer, clean), key, f"{where} port {bit}")

            for instance, pin in design.loads.get(net, []):
                path = "/".join(context + (instance.name,))
                step = f"{path} ({instance.cell}) {pin}"

                # Enter a block by its input ports
                if instance.cell in self.modules:
                    block = self.modules[instance.cell]
                    if block.directions.get(pin.split("[")[0]) == "input":
                        inner = self.design(instance.cell).find(pin)
                        visit((context + (instance.name,), inner, clean), key, step)
                    continue

                if instance.cell in self.macros:
                    if pin.split("[")[0] in self.macros[instance.cell].inputs:
                        end(f"{path} {pin}", (False, "macro input"), key, step)
                    continue
                cell = self.role(instance.cell)
                if cell is None:
                    end(f"{path} {pin}", (False, "cell without a library description"), key, step)
                    continue
                if pin not in cell.inputs:
                    continue
                label = f"{path} {pin}"

                # Pass through logic, clean while only buffers and inverters are met
                if cell.kind == "comb":
                    for output in cell.drives(pin):
                        target = design.pin_net(instance, output)
                        if target is not None:
                            visit((context, target, clean and cell.repeats()), key, f"{step} > {output}")
                    continue

                # Cross a flop from its clear or set to its outputs
                if cell.kind == "flop" and pin in cell.asynchronous:
                    end(label, (True, "clear or set pin"), key, step)
                    for output in cell.outputs:
                        target = design.pin_net(instance, output)
                        if target is not None:
                            visit((context, target, True), key, f"{step} > {output}")
                    continue

                if cell.kind == "flop" and pin == "D" and clean:
                    end(label, (True, "synchronizer input"), key, step)
                elif cell.kind == "flop" and pin == "D":
                    end(label, (False, "D through logic"), key, step)
                elif cell.kind == "flop" and pin in cell.data:
                    end(label, (False, f"{pin} pin"), key, step)
                elif cell.kind == "flop" and pin in cell.clocks:
                    end(label, (False, "clock pin"), key, step)
                elif cell.kind == "clock gate" and pin in cell.enables:
                    end(label, (False, "clock-gate enable"), key, step)
                else:
                    end(label, (False, f"{cell.kind} {pin} pin"), key, step)
        return endpoints, before


def path_to(before, reach):
    """List the steps from the port to an endpoint."""
    key, last = reach
    steps = [last]
    while before.get(key) is not None:
        key, step = before[key]
        steps.append(step)
    return list(reversed(steps))


def check(tracer, ports, show):
    """Trace each port and print its endpoints. Return the flagged endpoints by port and the counts."""
    flagged = {}
    counts = {}
    for port in ports:
        if port not in tracer.modules[tracer.top].directions:
            print(f"async-reset: {tracer.top} has no port {port}")
            flagged[port] = {f"port {port} missing"}
            counts[port] = 0
            continue
        start = time.time()
        print(f"async-reset: tracing {port}", flush=True)
        endpoints, before = tracer.trace(port)
        good = {label: item for label, item in endpoints.items() if item[0]}
        bad = {label: item for label, item in endpoints.items() if not item[0]}
        kinds = {}
        for _, kind, _ in endpoints.values():
            kinds[kind] = kinds.get(kind, 0) + 1
        summary = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items(), key=lambda item: -item[1]))
        print(f"async-reset: {port}: {len(before)} nets visited, {len(endpoints)} endpoints ({summary}) "
              f"in {time.time() - start:.1f} s", flush=True)
        for label in sorted(good):
            if len(good) <= show:
                print(f"async-reset: {port}:   {label}: {good[label][1]}")
        for index, label in enumerate(sorted(bad)):
            if index == show:
                print(f"async-reset: {port}:   {len(bad) - show} more endpoints not shown")
                break
            print(f"async-reset: {port}:   {label}: {bad[label][1]}: FAIL")
            for step in [f"port {port}"] + path_to(before, bad[label][2]):
                print(f"async-reset: {port}:     {step}")
        flagged[port] = set(bad)
        counts[port] = len(endpoints)
    return flagged, counts


def summary(ports, flagged, counts):
    parts = [f"{counts[port]} from {port}" for port in ports]
    parts[0] = f"{counts[ports[0]]} endpoints from {ports[0]}"
    reached = ", ".join(parts[:-1]) + " and " + parts[-1] if len(parts) > 1 else parts[0]
    bad = sum(len(flagged[port]) for port in ports)
    if bad:
        return f"{reached}, {bad} of them neither clear pins nor synchronizer inputs: FAIL"
    return f"{reached}, all clear pins or synchronizer inputs: PASS"


def main():
    parser = argparse.ArgumentParser(description="Check that the asserting edge of an asynchronous reset pin reaches "
                                                 "only clear pins and synchronizer inputs.")
    parser.add_argument("--netlist", nargs="+", required=True, help="top netlist and the netlists of its blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reset", nargs="+", required=True, help="asynchronous reset ports of the top")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell libraries, for the roles of the pins")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--show", type=int, default=5, help="endpoints listed with their paths")
    parser.add_argument("--self-test", metavar="FLAGGED",
                        help="expect the check to fail with exactly the endpoints listed in this file")
    args = parser.parse_args()

    # Read the libraries and netlists
    start = time.time()
    print(f"async-reset: reading {len(args.liberty)} libraries", flush=True)
    library = read_liberty(args.liberty)
    kinds = [cell.kind for cell in library.values()]
    print(f"async-reset: {len(library)} cells, {kinds.count('flop')} flops, {kinds.count('clock gate')} clock gates, "
          f"in {time.time() - start:.1f} s", flush=True)
    macros = netlist.macro_cells(args.macro_models)
    print(f"async-reset: reading {' '.join(args.netlist)}", flush=True)
    modules = netlist.read_netlist(args.netlist)
    if args.top not in modules:
        print(f"async-reset: no module {args.top} in the netlists")
        print(f"async-reset {args.top}: FAIL")
        return 1
    blocks = sorted({instance.cell for instance in modules[args.top].instances if instance.cell in modules})
    print(f"async-reset: {args.top} with {len(modules[args.top].instances)} instances, blocks "
          f"{', '.join(blocks) or 'none'}", flush=True)

    tracer = Tracer(modules, args.top, library, macros)
    flagged, counts = check(tracer, args.reset, args.show)
    result = summary(args.reset, flagged, counts)

    if not args.self_test:
        print(f"async-reset {args.top}: {result}")
        return 0 if result.endswith("PASS") else 1

    # Compare the flagged endpoints with the list of the case
    expected = {line.strip() for line in Path(args.self_test).read_text().splitlines() if line.strip()}
    found = set().union(*flagged.values())
    for label in sorted(expected - found):
        print(f"async-reset: self-test: {label} was not flagged")
    for label in sorted(found - expected):
        print(f"async-reset: self-test: {label} was flagged, but is not in {args.self_test}")
    caught = bool(expected) and found == expected
    print(f"async-reset: self-test: {result}")
    print(f"async-reset {args.top} self-test: {len(found & expected)} of {len(expected)} listed endpoints flagged, "
          f"{len(found - expected)} others: {'PASS' if caught else 'FAIL'}")
    return 0 if caught else 1


if __name__ == "__main__":
    sys.exit(main())
