#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser(description="Copy a flat netlist with some output ports turned into internal wires.")
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("ports", nargs="+")
arguments = parser.parse_args()

with open(arguments.netlist) as source:
    text = source.read()

# the module header runs to the first semicolon, the declarations follow it
header_end = text.index(";") + 1
opening = text.index("(")
closing = text.rindex(")", 0, header_end)
listed = [name.strip() for name in text[opening + 1:closing].split(",")]
body = text[header_end:]

for port in arguments.ports:
    body, declared = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", body, count=1,
                             flags=re.MULTILINE)
    if port not in listed or declared != 1:
        raise SystemExit(f"{arguments.netlist}: output port {port} not found")
    listed.remove(port)

header = text[:opening + 1] + ",\n    ".join(listed) + text[closing:header_end]

with open(arguments.copy, "w") as copy:
    copy.write(header + body)
