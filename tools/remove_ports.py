#!/usr/bin/env python3
"""Netlist copy without some output ports"""

import argparse
import re
import sys


def remove_ports(text, top, ports):
    header = re.compile(r"module\s+\\?" + re.escape(top) + r"\s*\((.*?)\);", re.S)
    found = header.search(text)
    if not found:
        sys.exit(f"remove_ports: no module {top}")
    end = text.index("endmodule", found.end())
    body = text[found.end():end]

    # Drop the ports from the header
    names = [name.strip() for name in found.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"remove_ports: {top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    new_header = f"module {top}({', '.join(kept)});"

    # Declare each removed output as a wire
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                                 re.M)
        match = declaration.search(body)
        if not match:
            sys.exit(f"remove_ports: {port} is not an output of {top}")
        width = match.group(3) or ""
        has_wire = re.search(r"^\s*wire\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", body, re.M)
        replacement = "" if has_wire else f"{match.group(1)}wire {width}{port};"
        body = body[:match.start()] + replacement + body[match.end():]

    return text[:found.start()] + new_header + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(remove_ports(text, args.top, args.port))
    print(f"remove_ports: {args.top} without {' '.join(args.port)}")


if __name__ == "__main__":
    main()
