#!/usr/bin/env python3
# Layers of the routed signal wires
import os
import re
import sys

TARGET = "signal_layers"
ALLOWED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"}


def cannot_run(reason):
    print(f"ERROR {TARGET}: {reason}")
    sys.exit(2)


if len(sys.argv) != 2:
    cannot_run("usage: signal_layers.py LAYOUT.def")
def_path = sys.argv[1]
platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2"))
lef_path = os.path.join(platform, "lef", "sg13g2_tech.lef")
for path in (def_path, lef_path):
    if not os.path.isfile(path):
        cannot_run(f"no readable file {path}")

# Read the layers of every via, the kit's from its technology LEF and the layout's own from its DEF
via_layers = {}
name = None
with open(lef_path) as lef:
    for line in lef:
        words = line.split()
        if len(words) >= 2 and words[0].upper() == "VIA":
            name = words[1]
            via_layers[name] = set()
        elif name and len(words) >= 2 and words[0] == "LAYER":
            via_layers[name].add(words[1].rstrip(";"))
        elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
            name = None
with open(def_path) as layout:
    text = layout.read()
vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
if vias:
    for entry in vias.group(1).split(";"):
        found = re.search(r"-\s+(\S+).*\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry, re.S)
        if found:
            via_layers[found.group(1)] = set(found.group(2, 3, 4))

# Walk the routing of every signal and clock net
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
if not nets:
    cannot_run(f"no NETS section in {def_path}")
routed = 0
statements = 0
offending = {}
for entry in nets.group(1).split(";"):
    entry = entry.strip()
    if not entry.startswith("-"):
        continue
    net = entry.split()[1]
    use = re.search(r"\+\s*USE\s+(\S+)", entry)
    if use and use.group(1) in ("POWER", "GROUND"):
        continue
    if "ROUTED" not in entry:
        continue
    routed += 1
    for statement in re.findall(r"(?:ROUTED|NEW)\s+([^\n]*)", entry):
        words = statement.split()
        statements += 1
        layers = {words[0]}
        for word in words[1:]:
            if word in via_layers:
                layers |= via_layers[word]
            elif re.fullmatch(r"[A-Za-z]\w*", word) and word not in ("RECT", "MASK", "TAPER", "TAPERRULE", "STYLE",
                                                                      "VIRTUAL", "N", "S", "E", "W", "FN", "FS",
                                                                      "FE", "FW"):
                cannot_run(f"net {net}: via {word} has no known layers")
        above = sorted(layers - ALLOWED)
        if above:
            offending.setdefault(net, set()).update(above)

if routed == 0:
    cannot_run(f"no routed signal net in {def_path}")
print(f"{TARGET}: {routed} routed signal and clock nets, {statements} wire and via statements, "
      f"{len(via_layers)} vias known")
for net in sorted(offending)[:10]:
    print(f"{TARGET}: net {net} uses {', '.join(sorted(offending[net]))}")
if offending:
    print(f"FAIL {TARGET}: {len(offending)} signal or clock nets routed outside Metal1 to Metal5 and Via1 to Via4")
    sys.exit(1)
print(f"PASS {TARGET}: every routed signal and clock net stays on Metal1 to Metal5 and Via1 to Via4")
