#!/usr/bin/env python3
"""Equivalence of a netlist with the RTL"""

import argparse
import os
import shutil
import subprocess
import sys

from remove_ports import remove_ports

TOOLS = os.path.dirname(os.path.abspath(__file__))


def run(command, cwd=None, log=None):
    print("equivalence: " + " ".join(command[:2]) + " ...", flush=True)
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT)
    return result.returncode


def tail(path, lines=15):
    with open(path) as log:
        return "".join(log.readlines()[-lines:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="job folder, created afresh")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", required=True, help="stages folder of the synthesis")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--parameter", action="append", default=[], help="parameter of the top, NAME=VALUE")
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="input held at a value, NAME=0|1")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800, help="time budget in seconds")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    # Work in the real folder, with all inputs one folder below it
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "inputs")
    passed = os.path.join(work, "equivalent")
    if os.path.exists(passed):
        os.remove(passed)
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)

    # Write the reference from the RTL
    reference = os.path.join(inputs, "reference.v")
    command = ["gatesyn", "ref", "--top", args.top, "-o", reference,
               "--findings", os.path.join(inputs, "reference.findings")]
    for lib in args.lib:
        command += ["--lib", lib]
    for parameter in args.parameter:
        command += ["-G", parameter]
    for box in args.blackbox:
        command += ["--blackbox", box]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += [os.path.abspath(path) for path in args.rtl]
    if run(command, log=os.path.join(work, "reference.log")):
        sys.exit("equivalence: the reference failed\n" + tail(os.path.join(work, "reference.log")))

    # Let an x of the RTL take any value where the reference leaves values open
    open_kinds = ("x", "undriven", "full_case", "parallel_case")
    with open(os.path.join(inputs, "reference.findings")) as findings:
        open_values = [line.strip() for line in findings if line.split(" ", 1)[0] in open_kinds]
    for line in open_values:
        print("equivalence: open in the RTL: " + line)
    golden_x = "dont_care" if open_values else "free"

    # Copy the netlist, less the ports that the reference lacks
    with open(args.netlist) as source:
        text = source.read()
    if args.remove_port:
        text = remove_ports(text, args.top, args.remove_port)
    with open(os.path.join(inputs, "netlist.v"), "w") as target:
        target.write(text)
    shutil.copytree(args.hints, os.path.join(inputs, "hints"))

    # Fill in the job
    extra = []
    if args.constant:
        held = ", ".join(item.replace("=", ": ") for item in args.constant)
        extra.append("constants: {" + held + "}")
    if len(args.clock) > 1:
        extra.append("control_rule: off")
    with open(os.path.join(TOOLS, "equivalence.yaml.in")) as template:
        job = template.read().format(
            top=args.top,
            golden_x=golden_x,
            liberty=", ".join(f"'{lib}'" for lib in args.lib),
            clocks=", ".join(f"'{clock}'" for clock in args.clock),
            threads=args.threads,
            wall=args.wall,
            extra="\n".join(extra))
    with open(os.path.join(work, "job.yaml"), "w") as target:
        target.write(job)

    # Prove, and pass only on exit 0
    status = run(["eqcheck", "--config", "job.yaml"], cwd=work, log=os.path.join(work, "eqcheck.log"))
    verdict = [line for line in tail(os.path.join(work, "eqcheck.log"), 40).splitlines() if "Verdict" in line]
    print("equivalence: " + (verdict[-1].split("] ")[-1] if verdict else f"no verdict, exit {status}"))
    if status:
        sys.exit(f"equivalence: FAIL, exit {status}, see {work}/eqcheck.log")
    open(passed, "w").close()
    print("equivalence: PASS")


if __name__ == "__main__":
    main()
