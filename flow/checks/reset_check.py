#!/usr/bin/env python3
# Four-state reset check of the top RTL

import argparse
import shlex
import subprocess
import sys
import time
from pathlib import Path

HARNESS = Path(__file__).resolve().parent / "reset_tb.sv"


def simulate(args, work, self_test):
    """Run the reset testbench and return its exit code and report lines."""
    work.mkdir(parents=True, exist_ok=True)
    files = [Path(name).resolve() for name in args.rtl] + [HARNESS]
    file_list = work / "files.f"
    lines = [str(name) for name in files]

    # Ask the testbench to force one output unknown after the release
    if self_test:
        lines.append("+force_unknown")
    file_list.write_text("\n".join(lines) + "\n")

    command = args.simulator.format(files=file_list.resolve(), top="reset_tb")
    log = work / "simulation.log"
    label = "self-test" if self_test else "tsu"
    print(f"reset: {label}: simulating {len(files) - 1} RTL files from an unknown start, log {log}", flush=True)
    start = time.time()
    with open(log, "w") as out:
        result = subprocess.run(shlex.split(command), stdout=out, stderr=subprocess.STDOUT, cwd=work)
    print(f"reset: {label}: the simulator ended with exit code {result.returncode} after {time.time() - start:.0f} s",
          flush=True)
    text = log.read_text().splitlines()
    report = [line for line in text if line.startswith("reset: ")]
    if result.returncode != 0:
        errors = [line for line in text if "error" in line.lower()]
        for line in (errors or text)[-10:]:
            print(f"reset: {label}:   {line}")
    return result.returncode, report


def main():
    parser = argparse.ArgumentParser(description="Check that no control output of tsu is unknown after reset.")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL and model files")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top} in it")
    parser.add_argument("--work", required=True)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    work = Path(args.work)
    if args.self_test:
        code, report = simulate(args, work / "self_test", True)
        for line in report:
            print(line)
        caught = any("m_axi_arvalid" in line and line.endswith("FAIL") for line in report) and \
            any(line.startswith("reset: result FAIL") for line in report)
        print(f"reset: self-test: the unknown m_axi_arvalid was {'caught' if caught else 'NOT caught'}")
        print(f"reset tsu self-test: {'PASS' if caught else 'FAIL'}")
        return 0 if caught else 1

    code, report = simulate(args, work / "check", False)
    for line in report:
        print(line)
    ok = code == 0 and any(line.startswith("reset: result PASS") for line in report)
    print(f"reset tsu: {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
