# Functional ECO cones

"""Find the registers that the changed RTL adds and write their fan-in cones for the layout.

The new netlist comes from synthesis of the changed RTL. Its registers keep their RTL names, so
a register that the frozen netlist lacks is new. Each new register's cone is followed back to
registers, macro outputs and ports, which are cut points that the routed database already has
under the same names. The cone is written as Tcl lists that the ECO stage reads.

A register of both netlists whose next-state logic now reads a new register has changed, and
is listed for a stage that edits its logic in place. A register that reads another set of old
signals is listed apart. Synthesis can drop a redundant input from one netlist and not from the
other, so such a register is left to the equivalence proof.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "checks"))
from netlist import Cell, Design, kit_cells, read_netlist  # noqa: E402


def load_design(path, cells):
    modules = read_netlist([path])
    return modules["tsu"], Design(modules["tsu"], cells, modules)


def drivers(design, cells):
    table = {}
    for instance in design.module.instances:
        cell = cells[instance.cell]
        for pin, net in design.pins(instance):
            if pin.split("[")[0] in cell.outputs:
                table[design.find(net)] = (instance, pin)
    return table


def register_name(name):
    return name.split("$")[0]


# Registers, ports and macro outputs that each register's next state reads
# Scan inputs are left out, so that a routed netlist and a synthesized one compare alike.
def register_supports(design, cells, driven_by):
    memo = {}

    def support(net):
        net = design.find(net)
        if net in memo:
            return memo[net]
        memo[net] = frozenset()
        if net.startswith("1'b") or net not in driven_by:
            result = frozenset([net])
        else:
            instance, pin = driven_by[net]
            cell = cells[instance.cell]
            if cell.kind != "comb":
                result = frozenset([register_name(instance.name) if cell.kind == "flop" else f"{instance.name}/{pin}"])
            else:
                result = frozenset()
                for input_pin, input_net in design.pins(instance):
                    if input_pin.split("[")[0] in cell.inputs:
                        result |= support(input_net)
        memo[net] = result
        return result

    supports = {}
    for instance in design.module.instances:
        cell = cells[instance.cell]
        if cell.kind != "flop":
            continue
        reads = frozenset()
        for pin, net in design.pins(instance):
            if pin.split("[")[0] in cell.inputs and pin not in ("CLK", "SI", "SE"):
                reads |= support(net)
        supports[register_name(instance.name)] = reads
    return supports


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="netlist of the frozen RTL")
    parser.add_argument("--changed", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lane-netlist", required=True, help="lane netlist, for its port directions")
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--prefix", default="eco_errors")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Describe the kit cells and the lane block
    cells = kit_cells(arguments.kit_models)
    lane = read_netlist([arguments.lane_netlist])["tsu_lane"]
    widths = {port: lane.ranges[port] for port in lane.ports if lane.ranges.get(port)}
    cells["tsu_lane"] = Cell("tsu_lane", [p for p in lane.ports if lane.directions[p] == "input"],
                             [p for p in lane.ports if lane.directions[p] == "output"], "macro", widths)

    frozen, frozen_design = load_design(arguments.frozen, cells)
    changed, design = load_design(arguments.changed, cells)
    # Registers match by their RTL names, since synthesis may map one to another flop type
    # and change the suffix after the $
    frozen_names = {instance.name for instance in frozen.instances}
    frozen_registers = {register_name(instance.name): instance.name for instance in frozen.instances
                        if cells[instance.cell].kind != "comb"}
    driven_by = drivers(design, cells)
    inputs = set(design.find(bit) for bit in changed.port_bits("input"))

    # Find the new registers
    registers = [instance for instance in changed.instances
                 if cells[instance.cell].kind != "comb" and register_name(instance.name) not in frozen_registers]
    if not registers:
        sys.exit("eco cones: the changed netlist adds no register")
    print(f"eco cones: {len(registers)} new registers, such as {registers[0].name}")
    for instance in registers:
        if cells[instance.cell].kind != "flop":
            sys.exit(f"eco cones: new register {instance.name} is a {instance.cell}, not a flop")

    def sanitize(name):
        return re.sub(r"\W", "_", name).strip("_")

    # Name each net of the patch by where the routed database finds it
    # A new register or copied gate drives a new net. A frozen register, a lane output or a
    # port is a cut point that the database has under the same name.
    new_cells = {instance.name: instance for instance in registers}
    references = {}

    def reference(net):
        net = design.find(net)
        if net in references:
            return references[net]
        if net.startswith("1'b"):
            sys.exit(f"eco cones: constant {net} in a cone, which the patch cannot carry")
        if net in inputs:
            result = ("port", net)
        elif net not in driven_by:
            sys.exit(f"eco cones: net {net} has no driver")
        else:
            instance, pin = driven_by[net]
            cell = cells[instance.cell]
            if instance.name in new_cells or cell.kind == "comb":
                new_cells[instance.name] = instance
                result = ("new", f"{arguments.prefix}_net_{sanitize(net)}")
            elif register_name(instance.name) in frozen_registers:
                result = ("old", f"{frozen_registers[register_name(instance.name)]} {pin}")
            elif instance.name in frozen_names:
                result = ("old", f"{instance.name} {pin}")
            else:
                sys.exit(f"eco cones: {instance.name} drives {net} and is neither new nor frozen")
        references[net] = result
        return result

    # Follow the cones back from the new registers' data inputs
    clocks = {}
    pending = list(registers)
    done = set()
    while pending:
        instance = pending.pop()
        if instance.name in done:
            continue
        done.add(instance.name)
        cell = cells[instance.cell]
        for pin, net in design.pins(instance):
            base = pin.split("[")[0]
            if base not in cell.inputs:
                continue
            if cell.kind == "flop" and base == "CLK":
                clocks[instance.name] = design.find(net)
                continue
            kind, _ = reference(net)
            if kind == "new":
                driver, _ = driven_by[design.find(net)]
                if driver.name not in done:
                    pending.append(driver)

    for name, net in clocks.items():
        if net not in ("clk", "clk_reg"):
            sys.exit(f"eco cones: new register {name} has clock {net}, not a clock port")

    # Find the registers whose next-state logic changed
    frozen_supports = register_supports(frozen_design, cells, drivers(frozen_design, cells))
    changed_supports = register_supports(design, cells, driven_by)
    new_names = {register_name(instance.name) for instance in registers}
    changed_registers = []
    other_registers = []
    for name, reads in sorted(changed_supports.items()):
        if name not in frozen_supports or frozen_supports[name] == reads:
            continue
        added = sorted(reads - frozen_supports[name])
        removed = sorted(frozen_supports[name] - reads)
        if set(added) & new_names:
            changed_registers.append(frozen_registers[name])
        else:
            other_registers.append(frozen_registers[name])
        print(f"eco cones: {frozen_registers[name]} reads {' '.join(added) or 'nothing'} more and "
              f"{' '.join(removed) or 'nothing'} less")
    print(f"eco cones: {len(changed_registers)} registers read a new register, and {len(other_registers)} "
          "read another set of old signals")

    # Write the cells and their connections
    gates = [instance for instance in new_cells.values() if cells[instance.cell].kind == "comb"]
    lines = [f"# ECO cones from {arguments.changed}, written by flow/scripts/eco_cones.py", ""]
    lines.append("set eco_registers {")
    for instance in sorted(registers, key=lambda item: item.name):
        lines.append(f"  {{{tcl_word(instance.name)} {instance.cell} {clocks[instance.name]}}}")
    lines.append("}")
    lines.append("set eco_changed {")
    for name in changed_registers:
        lines.append(f"  {tcl_word(name)}")
    lines.append("}")
    lines.append("set eco_changed_other {")
    for name in other_registers:
        lines.append(f"  {tcl_word(name)}")
    lines.append("}")
    lines.append("set eco_gates {")
    for instance in sorted(gates, key=lambda item: item.name):
        lines.append(f"  {{{tcl_word(arguments.prefix + '_' + sanitize(instance.name))} {instance.cell}}}")
    lines.append("}")
    lines.append("set eco_pins {")
    for instance in sorted(new_cells.values(), key=lambda item: item.name):
        cell = cells[instance.cell]
        name = instance.name if instance in registers else arguments.prefix + "_" + sanitize(instance.name)
        for pin, net in design.pins(instance):
            if cell.kind == "flop" and pin == "CLK":
                continue
            if pin.split("[")[0] in cell.outputs:
                net = design.find(net)
                if net not in references:
                    references[net] = ("new", f"{arguments.prefix}_net_{sanitize(net)}")
            kind, target = reference(net)
            lines.append(f"  {{{tcl_word(name)} {pin} {kind} {tcl_word(target)}}}")
    lines.append("}")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"eco cones: {len(registers)} registers and {len(gates)} gates written to {arguments.out}")


if __name__ == "__main__":
    main()
