#!/usr/bin/env python3
# Scan shift simulation of a stitched netlist

import argparse
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SPARE_GROUP = re.compile(r"^(spare_[gp]\d+)_")
TIE_NET = re.compile(r"^spare_[gp]\d+_(one|zero)$")
CLOCK_PERIOD_NS = 10


def scan_targets(design, net):
    """Follow a net through buffers and inverters to the scan inputs and scan outputs it reaches."""
    targets = []
    pending = [(design.find(net), 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for bit in design.outputs.get(net, []):
            if bit.startswith("scan_out"):
                targets.append(("port", bit, inversions))
        for instance, pin in design.loads.get(net, []):
            cell = design.cells.get(instance.cell)
            if instance.cell in design.modules:
                if pin.startswith("scan_in"):
                    targets.append(("block", (instance, pin), inversions))
            elif cell is None:
                continue
            elif pin == "SI" and cell.kind == "flop":
                targets.append(("flop", instance, inversions))
            elif cell.kind == "comb" and len(cell.outputs) == 1 and \
                    (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)):
                output = design.pin_net(instance, cell.outputs[0])
                if output is not None:
                    pending.append((output, inversions + bool(INVERTER.match(instance.cell))))
    return targets


def describe(target):
    kind, item, _ = target
    if kind == "port":
        return f"port {item}"
    if kind == "flop":
        return f"flop {item.name}"
    return f"{item[0].name}.{item[1]}"


def trace_chain(design, designs, start):
    """Walk one chain from an input to a scan output port.

    Return its flops, its inversion parity, the output port and a problem, if any. A chain inside a
    block is traced once and reused for each instance of the block.
    """
    if start in design.traced:
        return design.traced[start]
    flops = []
    inversions = 0
    net = start
    result = None
    while result is None:
        targets = scan_targets(design, net)
        if len(targets) != 1:
            names = ", ".join(describe(target) for target in targets[:4]) or "nothing"
            where = flops[-1] if flops else start
            result = (flops, inversions % 2, None, f"after {where} the chain reaches {names}")
            break
        kind, target, count = targets[0]
        inversions += count
        if kind == "port":
            result = (flops, inversions % 2, target, None)
        elif kind == "flop":
            if target.name in design.on_chain:
                result = (flops, inversions % 2, None, f"{target.name} is reached twice")
                break
            design.on_chain.add(target.name)
            flops.append(target.name)

            # Count one inversion per flop, because the kit scan flops drive only QN
            net = design.pin_net(target, "QN")
            inversions += 1
            if net is None:
                net = design.pin_net(target, "Q")
                inversions += 1
            if net is None:
                result = (flops, inversions % 2, None, f"{target.name} drives nothing")
        else:
            instance, pin = target
            inner = designs[instance.cell]
            inner_flops, inner_parity, inner_port, problem = trace_chain(inner, designs, pin)
            flops.extend(f"{instance.name}/{name}" for name in inner_flops)
            inversions += inner_parity
            if problem:
                result = (flops, inversions % 2, None, f"inside {instance.name}: {problem}")
                break
            net = design.pin_net(instance, inner_port)
            if net is None:
                result = (flops, inversions % 2, None, f"{instance.name}.{inner_port} drives nothing")
    design.traced[start] = result
    return result


def trace_design(modules, cells, top, selected):
    """Trace the selected chains of the top and return them in index order, with the designs."""
    designs = {name: netlist.Design(module, cells, modules) for name, module in modules.items()}
    for design in designs.values():
        design.on_chain = set()
        design.traced = {}
    design = designs[top]
    chains = []
    for bit in design.module.bits("scan_in"):
        index = int(bit.split("[")[1].rstrip("]")) if "[" in bit else 0
        if selected is not None and index not in selected:
            continue
        output = bit.replace("scan_in", "scan_out")
        flops, parity, port, problem = trace_chain(design, designs, bit)
        if port is not None and port != output:
            problem = f"ends at {port}"
        chains.append({"index": index, "in": bit, "out": output, "flops": flops,
                       "length": len(flops), "parity": parity, "problem": problem})
    chains.sort(key=lambda chain: chain["index"])
    return chains, designs


def enable_nets(design, port):
    """Return the nets that carry a port through buffers alone."""
    nets = set()
    pending = [design.find(port)]
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        for instance, _ in design.loads.get(net, []):
            cell = design.cells.get(instance.cell)
            if cell and cell.kind == "comb" and BUFFER.match(instance.cell) and len(cell.outputs) == 1:
                output = design.pin_net(instance, cell.outputs[0])
                if output is not None:
                    pending.append(output)
    return nets


def pin_direction(design, instance, pin):
    """Return input or output for a pin, or None where the cell is not known."""
    base = pin.split("[")[0]
    child = design.modules.get(instance.cell)
    if child is not None:
        return child.directions.get(base)
    cell = design.cells.get(instance.cell)
    if cell is None:
        return None
    if base in cell.inputs:
        return "input"
    if base in cell.outputs:
        return "output"
    return None


def spare_states(design):
    """Sort the spare cells of one module into unused, used and illegal.

    Return {instance name: (state, reason)}. A tie cell counts as unused while its net reaches only
    unused spares of its group. A pin of an unknown cell counts as both a driver and a load.
    """
    drivers = {}
    for bit in design.module.port_bits("input") + design.module.port_bits("inout"):
        drivers.setdefault(design.find(bit), []).append(None)
    for net, pins in design.loads.items():
        for instance, pin in pins:
            if pin_direction(design, instance, pin) in ("output", "inout", None):
                drivers.setdefault(net, []).append(instance.name)

    def loads_of(net, owner):
        loads = [instance for instance, pin in design.loads.get(net, [])
                 if instance is not owner and pin_direction(design, instance, pin) in ("input", "inout", None)]
        return loads, bool(design.outputs.get(net))

    states, ties = {}, []
    for instance in design.module.instances:
        if not instance.name.startswith("spare_"):
            continue
        match = SPARE_GROUP.match(instance.name)
        if not match:
            states[instance.name] = ("illegal", "its name holds no group spare_gNN")
            continue
        group = match.group(1)
        if instance.name in (f"{group}_tiehi", f"{group}_tielo"):
            ties.append((instance, group))
            continue
        cell = design.cells.get(instance.cell)
        if cell is None:
            states[instance.name] = ("illegal", f"{instance.cell} is no kit cell")
            continue
        own = {design.find(f"{group}_one"): f"{group}_tiehi", design.find(f"{group}_zero"): f"{group}_tielo"}
        other, real, floating, driving, untied = [], [], [], [], []
        for pin in cell.inputs:
            nets = instance.pins.get(pin) or []
            net = design.find(nets[0]) if len(nets) == 1 else None
            if net is None or net in ("1'bx", "1'bz") or (not net.startswith("1'b") and net not in drivers):
                floating.append(pin)
            elif net in own:
                if drivers.get(net) != [own[net]]:
                    untied.append(pin)
            elif TIE_NET.match(net):
                other.append(pin)
            else:
                real.append(pin)
        for pin in cell.outputs:
            nets = instance.pins.get(pin) or []
            if len(nets) == 1:
                loads, port = loads_of(design.find(nets[0]), instance)
                if loads or port:
                    driving.append(pin)
        if floating:
            states[instance.name] = ("illegal", f"{', '.join(floating)} floating")
        elif untied:
            states[instance.name] = ("illegal", f"{', '.join(untied)} on a tie net that its group's tie cell does not drive")
        elif real or driving:
            states[instance.name] = ("used", f"{', '.join(real + driving)} connected")
        elif other:
            states[instance.name] = ("illegal", f"{', '.join(other)} on another group's tie net")
        else:
            states[instance.name] = ("unused", "tied off")

    # Judge each tie cell by the spares on its net
    for instance, group in ties:
        cell = design.cells.get(instance.cell)
        kind = instance.name[len(group) + 1:]
        expected = design.find(f"{group}_one" if kind == "tiehi" else f"{group}_zero")
        nets = instance.pins.get(cell.outputs[0]) if cell is not None and len(cell.outputs) == 1 else None
        if not nets or len(nets) != 1 or design.find(nets[0]) != expected:
            states[instance.name] = ("illegal", f"its output is not on {expected}")
            continue
        loads, port = loads_of(expected, instance)
        if port or any(states.get(load.name, ("",))[0] != "unused" or not load.name.startswith(group + "_")
                       for load in loads):
            states[instance.name] = ("used", "it ties a cell in use")
        else:
            states[instance.name] = ("unused", "it ties unused spares only")
    return states


def structure_problems(designs, top, cells, label):
    """List scan flops on no chain, flops or clock gates whose SE is not on scan_en, and illegal spares.

    Unused spares are left out. Each entry of the first two lists is a name and whether the cell is
    a spare in use. Each module's spares are counted once.
    """
    unstitched, unenabled, illegal = [], [], []
    pending = [(top, "")]
    visited = {top}
    while pending:
        name, prefix = pending.pop()
        design = designs[name]
        enabled = enable_nets(design, "scan_en")
        states = spare_states(design)
        if states:
            counts = {state: sum(1 for entry in states.values() if entry[0] == state)
                      for state in ("unused", "used", "illegal")}
            print(f"scan: {label}: {name} holds {len(states)} spare cells, {counts['unused']} unused and left out, "
                  f"{counts['used']} in use, {counts['illegal']} illegal", flush=True)
        for spare, (state, reason) in sorted(states.items()):
            if state == "illegal":
                illegal.append(f"{prefix}{spare} ({reason})")
        for instance in design.module.instances:
            if instance.cell in designs:
                if instance.cell not in visited:
                    visited.add(instance.cell)
                    pending.append((instance.cell, f"{instance.name}/"))
                continue
            state = states.get(instance.name, ("",))[0]
            if state == "unused":
                continue
            cell = cells.get(instance.cell)
            if cell is None or "SE" not in cell.inputs:
                continue
            entry = (prefix + instance.name, state == "used")
            if cell.kind == "flop" and "SI" in cell.inputs and instance.name not in design.on_chain:
                unstitched.append(entry)
            if design.pin_net(instance, "SE") not in enabled:
                unenabled.append(entry)
    return unstitched, unenabled, illegal


def write_harness(path, module, chains, cycles, pattern_file, clocks):
    """Write a testbench that shifts the pattern through the chains and prints scan_out each cycle."""
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for port in module.ports:
        bus = module.ranges.get(port)
        declared = f"[{bus[0]}:{bus[1]}] " if bus else ""
        kind = "logic" if module.directions.get(port) == "input" and port != "scan_in" else "wire"
        lines.append(f"  {kind} {declared}{port};")
    count = len(chains)
    lines += [
        f"  logic [{count - 1}:0] pattern [{cycles}];",
        f"  logic [{count - 1}:0] chain_in;",
        f"  wire  [{count - 1}:0] chain_out;",
        "",
        "  // Chain ends",
    ]
    for position, chain in enumerate(chains):
        lines.append(f"  assign {chain['in']} = chain_in[{position}];")
        lines.append(f"  assign chain_out[{position}] = {chain['out']};")
    used = {chain["in"] for chain in chains}
    for bit in module.bits("scan_in"):
        if bit not in used:
            lines.append(f"  assign {bit} = 1'b0;")
    lines += ["", f"  {module.name} dut ("]
    lines.append(",\n".join(f"    .{port}({port})" for port in module.ports))
    lines += ["  );", "", "  // Shift with every functional input unknown", "  initial begin"]
    for port in module.ports:
        if module.directions.get(port) != "input" or port == "scan_in":
            continue
        if port in clocks:
            lines.append(f"    {port} = 1'b0;")
        elif port in ("scan_en", "test_mode"):
            lines.append(f"    {port} = 1'b1;")
        else:
            lines.append(f"    {port} = 'x;")
    lines += [
        f"    $readmemb(\"{pattern_file}\", pattern);",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      #2;",
        "      $display(\"shift %0d %b\", cycle, chain_out);",
        "      chain_in = pattern[cycle];",
        "      #3;",
    ]
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines.append(f"      #{CLOCK_PERIOD_NS // 2};")
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += ["    end", "    $display(\"shift done\");", "    $finish;", "  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def simulate(args, work, files, chains, cycles, module, label):
    """Run the shift. Return the pattern and the scan outputs of each cycle, chain 0 first, or None."""
    rng = random.Random(7)
    pattern = [[rng.randint(0, 1) for _ in chains] for _ in range(cycles)]
    pattern_file = work / "pattern.mem"
    pattern_file.write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))
    harness = work / "scan_shift_tb.sv"
    clocks = [clock for clock in args.clock if clock in module.ports]
    write_harness(harness, module, chains, cycles, pattern_file.resolve(), clocks)
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(Path(name).resolve()) for name in files + [harness]) + "\n")
    command = args.simulator.format(files=file_list.resolve(), top="scan_shift_tb")
    log = work / "simulation.log"
    print(f"scan: {label}: shifting {len(chains)} chains for {cycles} cycles of {CLOCK_PERIOD_NS} ns, log {log}",
          flush=True)
    start = time.time()
    with open(log, "w") as out:
        result = subprocess.run(shlex.split(command), stdout=out, stderr=subprocess.STDOUT, cwd=work)
    print(f"scan: {label}: the simulator ended with exit code {result.returncode} after {time.time() - start:.0f} s",
          flush=True)
    outputs = {}
    finished = False
    for line in log.read_text().splitlines():
        match = re.match(r"shift (\d+) ([01xXzZ]+)$", line.strip())
        if match:
            outputs[int(match.group(1))] = match.group(2).lower()[::-1]
        elif line.strip() == "shift done":
            finished = True
    if result.returncode != 0 or not finished or len(outputs) != cycles:
        for line in log.read_text().splitlines()[-10:]:
            print(f"scan: {label}:   {line}")
        return pattern, None
    return pattern, [outputs[cycle] for cycle in range(cycles)]


def measure_delay(sent, seen):
    """Find the delay and polarity at which the output repeats the input."""
    for delay in range(len(seen) - 32):
        for parity in (0, 1):
            if all(seen[cycle] == str(sent[cycle - delay] ^ parity) for cycle in range(delay, len(seen))):
                return f"{delay} cycles{' inverted' if parity else ''}"
    return "never"


def judge(chains, pattern, outputs, margin, label):
    """Compare the output of each chain with its input delayed by the chain length and mark the chains."""
    for position, chain in enumerate(chains):
        sent = [row[position] for row in pattern]
        seen = [row[position] for row in outputs] if outputs else []
        length, parity = chain["length"], chain["parity"]
        compared = len(sent) - length
        mismatches = [cycle for cycle in range(length, len(seen)) if seen[cycle] != str(sent[cycle - length] ^ parity)]
        unknown = sum(1 for cycle in range(length, len(seen)) if seen[cycle] not in "01")
        if outputs is None:
            chain["shift"], note = False, "the simulation did not finish"
        elif mismatches or compared < margin:
            chain["shift"] = False
            note = (f"{len(mismatches)} of {compared} bits wrong, {unknown} unknown, "
                    f"pattern seen after {measure_delay(sent, seen)}")
        else:
            chain["shift"] = True
            note = f"{compared} bits out after {length} cycles, {'inverted' if parity else 'true'}"
        verdict = "PASS" if chain["shift"] and not chain["problem"] else "FAIL"
        structure = f", {chain['problem']}" if chain["problem"] else ""
        print(f"scan: {label}: chain {chain['index']:>2} {chain['in']} to {chain['out']}: {length} flops{structure}, "
              f"shift {'PASS' if chain['shift'] else 'FAIL'} ({note}): {verdict}")


def run_check(args, work, netlist_files, label, expected=None):
    """Trace and shift all chains. Return the overall result and the chains."""
    print(f"scan: {label}: reading {', '.join(map(str, netlist_files))}", flush=True)
    modules = netlist.read_netlist(netlist_files)
    if args.top not in modules:
        print(f"scan: {label}: no module {args.top}")
        return False, []
    cells = netlist.kit_cells(args.kit_models)
    chains, designs = trace_design(modules, cells, args.top, args.selected)
    unstitched, unenabled, illegal = structure_problems(designs, args.top, cells, label)
    if args.selected is not None:
        unstitched = []
    print(f"scan: {label}: {len(chains)} chains traced with {sum(c['length'] for c in chains)} flops, "
          f"{len(unstitched)} scan flops on no chain, {len(unenabled)} cells with SE not on scan_en, "
          f"{len(illegal)} illegal spares", flush=True)

    # List every spare in use, since a few of them would hide among many plain flops
    for entries, problem, spare_problem, shown in ((unstitched, "on no chain", "on no chain", 5),
                                                   (unenabled, "SE not on scan_en", "with SE not on scan_en", 10)):
        for name, _ in [entry for entry in entries if entry[1]]:
            print(f"scan: {label}: spare in use {spare_problem}: {name}")
        for name, _ in [entry for entry in entries if not entry[1]][:shown]:
            print(f"scan: {label}: {problem}: {name}")
    for name in illegal:
        print(f"scan: {label}: not a legal spare: {name}")
    if not chains:
        print(f"scan: {label}: {args.top} has no scan_in port")
        return False, []

    # Check a broken copy against the chains of the good netlist
    if expected is not None:
        for chain in chains:
            chain["length"], chain["parity"] = expected[chain["index"]]

    cycles = max(chain["length"] for chain in chains) + args.margin
    models = work / "cells.v"
    netlist.write_kit_models(args.kit_models, models)
    files = [models] + [Path(name) for name in args.macro_models] + [Path(name) for name in netlist_files]
    pattern, outputs = simulate(args, work, files, chains, cycles, modules[args.top], label)
    judge(chains, pattern, outputs, args.margin, label)
    ok = all(chain["shift"] and not chain["problem"] for chain in chains) and not unstitched and not unenabled \
        and not illegal
    return ok, chains


def break_chain(netlist_path, flop, out_path):
    """Copy a netlist with the scan input of one flop tied low."""
    text = Path(netlist_path).read_text()
    match = re.search(rf"(\\{re.escape(flop)}\s|\s{re.escape(flop)}\s*\()", text)
    pin = text.index(".SI(", match.start())
    end = text.index(")", pin)
    Path(out_path).write_text(text[:pin] + ".SI(1'b0" + text[end:])


def self_test(args, work, chains):
    """Tie one scan input low in a copy of the netlist and check that the trace and the shift fail."""
    victim = next(chain for chain in chains if chain["length"] > 2 and not chain["problem"])
    flop = victim["flops"][len(victim["flops"]) // 2]
    name = flop.split("/")[-1]
    owner = next(path for path in args.netlist if re.search(rf"\\{re.escape(name)}\s|\s{re.escape(name)}\s*\(",
                                                           Path(path).read_text()))
    broken = work / f"broken_{Path(owner).name}"
    break_chain(owner, name, broken)
    files = [str(broken) if path == owner else path for path in args.netlist]

    # A cut inside a block cuts the same chain of each instance of it
    cut = {chain["index"] for chain in chains
           if any(item.split("/")[-1] == name and ("/" in item) == ("/" in flop) for item in chain["flops"])}
    print(f"scan: self-test: cut at {flop} in a copy, {broken}, which breaks chains "
          f"{', '.join(map(str, sorted(cut)))}", flush=True)
    expected = {chain["index"]: (chain["length"], chain["parity"]) for chain in chains}
    _, broken_chains = run_check(args, work, files, "self-test", expected)
    caught = bool(broken_chains)
    for chain in broken_chains:
        if chain["index"] in cut:
            found = chain["problem"] is not None
            print(f"scan: self-test: chain {chain['index']}: the trace {'found' if found else 'MISSED'} the cut, "
                  f"the shift {'failed' if not chain['shift'] else 'PASSED'}")
            caught &= found and not chain["shift"]
        elif not chain["problem"] and not chain["shift"]:
            print(f"scan: self-test: chain {chain['index']} failed without a cut")
            caught = False
    return caught


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", nargs="+", required=True, help="netlist files of the top and its blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--simulator", required=True, help="command with {files} and {top} in it")
    parser.add_argument("--work", required=True)
    parser.add_argument("--clock", nargs="+", default=["clk", "clk_reg"])
    parser.add_argument("--chains", help="chain indices to check, such as 0-31 (default: all)")
    parser.add_argument("--margin", type=int, default=64, help="pattern bits compared after the longest chain")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    args.selected = None
    if args.chains:
        args.selected = set()
        for part in args.chains.split(","):
            first, _, last = part.partition("-")
            args.selected.update(range(int(first), int(last or first) + 1))

    try:
        return run(args)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"scan: {error}")
        print(f"scan {args.top}{' self-test' if args.self_test else ''}: FAIL")
        return 1


def run(args):
    work = Path(args.work)
    if args.self_test:
        (work / "self_test").mkdir(parents=True, exist_ok=True)
        modules = netlist.read_netlist(args.netlist)
        chains, _ = trace_design(modules, netlist.kit_cells(args.kit_models), args.top, args.selected)
        if not any(chain["length"] > 2 and not chain["problem"] for chain in chains):
            print(f"scan {args.top} self-test: FAIL (no whole chain to cut)")
            return 1
        caught = self_test(args, work / "self_test", chains)
        print(f"scan {args.top} self-test: {'PASS' if caught else 'FAIL'}")
        return 0 if caught else 1

    (work / "check").mkdir(parents=True, exist_ok=True)
    ok, chains = run_check(args, work / "check", args.netlist, args.top)
    lengths = ", ".join(f"{chain['index']}:{chain['length']}" for chain in chains)
    print(f"scan {args.top}: chain lengths {lengths}")
    print(f"scan {args.top}: {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
