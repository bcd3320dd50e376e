#!/usr/bin/env python3
import argparse
import re
import sys


def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+\\?%s\s*(#\s*\(.*?\)\s*)?\((.*?)\);" % re.escape(top), text, re.S)
    if header is None:
        sys.exit(f"module {top} not found")
    names = [name.strip() for name in header.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"ports not in {top}: {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    start, end = header.span(2)
    text = text[:start] + kept + text[end:]

    # the removed outputs stay as wires, so their drivers still have a net
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+wire)?(\s*\[[^\]]*\])?\s+\\?%s\s*;" % re.escape(port), re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(3) or ''} {port};", text)
        if count != 1:
            sys.exit(f"output {port} declared {count} times in {top}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist without some of its top's outputs.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(remove_ports(text, args.top, args.port))


if __name__ == "__main__":
    main()
