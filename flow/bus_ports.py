#!/usr/bin/env python3
"""Synthesized netlist with the RTL's bus ports

Synthesis splits every bus port of the top module into single-bit ports with escaped names (scan_in[0] written
as \\scan_in[0]), which the flow's scripts use. Sign-off compares the netlist's ports with the RTL's, so this copy
joins the bits into their buses again and leaves every cell and connection as it was.
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Find the top module's header and the escaped bus bits in its port list
header = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(2).split(",")]
buses = {}
for port in ports:
    match = re.fullmatch(r"\\(\w+)\[(\d+)\]", port)
    if match:
        buses.setdefault(match.group(1), []).append(int(match.group(2)))
if not buses:
    sys.exit("bus_ports: no split bus port in %s" % source)

# Join the bits in the port list, keeping each bus where its first bit stood
joined = []
for port in ports:
    match = re.fullmatch(r"\\(\w+)\[(\d+)\]", port)
    name = match.group(1) if match else port
    if name not in joined:
        joined.append(name)
body = text[:header.start(2)] + ", ".join(joined) + text[header.end(2):]

# Declare each bus once, in place of its first bit's declaration, and drop the bits' own declarations
for name, bits in buses.items():
    width = "[%d:%d]" % (max(bits), min(bits))
    declaration = re.compile(r"^\s*(input|output|inout|wire)\s+\\%s\[(\d+)\]\s*;\n" % re.escape(name), re.M)
    declared = set()

    def declare(match):
        kind = match.group(1)
        if kind in declared:
            return ""
        declared.add(kind)
        return "  %s %s %s;\n" % (kind, width, name)

    body = declaration.sub(declare, body)

    # Refer to each bit as a select of its bus
    body = re.sub(r"\\%s\[(\d+)\] " % re.escape(name), lambda match: "%s[%s] " % (name, match.group(1)), body)

open(target, "w").write(body)
print("bus_ports: %d buses joined: %s" % (len(buses), ", ".join("%s[%d]" % (name, len(bits)) for name, bits in buses.items())))
