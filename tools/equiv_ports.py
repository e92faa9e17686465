#!/usr/bin/env python3
# Netlist copy without scan outputs

import argparse
import re
import sys


def fail(message):
    print(f"equiv_ports: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat netlist with the named output ports of its top module turned "
                    "into plain wires, so that it pairs with a reference written without them.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove", action="append", required=True, metavar="PORT")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Find the top module's header and its body
    header = re.search(r"^\s*module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text,
                       re.MULTILINE | re.DOTALL)
    if not header:
        fail(f"no module {args.top} in {args.netlist}")
    end = re.compile(r"^\s*endmodule\b", re.MULTILINE).search(text, header.end())
    if not end:
        fail(f"module {args.top} has no endmodule")

    # Drop the ports from the header
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port not in args.remove]
    missing = [port for port in args.remove if port not in ports]
    if missing:
        fail(f"{args.top} has no port {' '.join(missing)}")
    new_header = f"module {args.top} (" + ",\n    ".join(kept) + ");"

    # Turn each port's output declaration into a wire
    body = text[header.end():end.start()]
    for port in args.remove:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                                 re.MULTILINE)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            fail(f"{args.top} declares {port} as an output {count} times, not once")

    with open(args.output, "w") as target:
        target.write(text[:header.start()] + new_header + body + text[end.start():])
    print(f"equiv_ports: wrote {args.output} without {' '.join(args.remove)}")


if __name__ == "__main__":
    main()
