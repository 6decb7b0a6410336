#!/usr/bin/env python3
# IR drop and power summary of a sign-off run
import csv
import json
import os
import re
import sys

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Power groups of the sign-off report. Logic is the sum of the sequential and combinational groups.
GROUPS = [
    ("macro", ["macro_power_mw"], "the 14 SRAM macros"),
    ("pad", ["pad_power_mw"], "signal, supply and corner pads and pad fillers"),
    ("clock", ["clock_power_mw"], "clock buffers, inverters, gates, muxes and stagger delays"),
    ("logic", ["sequential_power_mw", "combinational_power_mw"], "flip-flops, latches and combinational cells"),
]


def fail(message):
    print(f"ir_summary: FAIL {message}")
    sys.exit(1)


def need_file(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}:{line}: cannot read '{text}' as a number")


# Find the supply voltage that the rail was solved at
def supply_voltage(log_path):
    need_file(log_path)
    with open(log_path) as log:
        for line_number, line in enumerate(log, 1):
            found = re.match(r"Supply voltage\s*:\s*(\S+)\s*V", line)
            if found:
                return number(found.group(1), log_path, line_number)
    fail(f"{log_path}: no 'Supply voltage' line")


# Read every node of one rail and keep the one furthest from its supply
def worst_node(csv_path, supply):
    need_file(csv_path)
    worst = None
    nodes = 0
    with open(csv_path, newline="") as table:
        rows = csv.reader(table)
        header = next(rows, None)
        if header != HEADER:
            fail(f"{csv_path}:1: header {header}, expected {HEADER}")
        for row in rows:
            line = rows.line_num
            if len(row) != len(HEADER):
                fail(f"{csv_path}:{line}: {len(row)} fields, expected {len(HEADER)}")
            instance, terminal, layer, x, y, voltage = row
            x = number(x, csv_path, line)
            y = number(y, csv_path, line)
            drop = abs(supply - number(voltage, csv_path, line))
            nodes += 1
            if worst is None or drop > worst[0]:
                worst = (drop, x, y, instance, terminal)
    if worst is None:
        fail(f"{csv_path}: no nodes")
    return nodes, worst


# Check that the power analysis ran to its end
def check_power_log(log_path):
    need_file(log_path)
    pins = None
    finished = False
    with open(log_path) as log:
        for line_number, line in enumerate(log, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "PINS" and len(words) == 2 and words[1].isdigit():
                pins = int(words[1])
            elif line.strip() == "SCRIPT FINISHED":
                finished = True
            else:
                fail(f"{log_path}:{line_number}: unexpected line '{line.strip()}'")
    if pins is None or not finished:
        fail(f"{log_path}: the power analysis did not finish")
    return pins


if len(sys.argv) != 2:
    print("usage: ir_summary.py SIGNOFF_RUN_DIR")
    sys.exit(2)
run = sys.argv[1]
print(f"ir_summary: run {run}")

# Find the worst node of each rail
rails = []
for rail in ("VDD", "VSS"):
    supply = supply_voltage(os.path.join(run, "ir", f"{rail}.log"))
    csv_path = os.path.join(run, "ir", f"{rail}.voltage.csv")
    nodes, worst = worst_node(csv_path, supply)
    print(f"ir_summary: read {csv_path}, {nodes} nodes, solved at {supply:.2f} V")
    rails.append((rail, supply, worst))

# Read the power groups
power_log = os.path.join(run, "power", "power.log")
pins = check_power_log(power_log)
print(f"ir_summary: read {power_log}, {pins} pins annotated")
report_path = os.path.join(run, "report.json")
need_file(report_path)
try:
    with open(report_path) as report:
        figures = json.load(report).get("figures", {})
except ValueError as error:
    fail(f"{report_path}: {error}")
wanted = ["power_mw", "workload_ns"] + [name for _, names, _ in GROUPS for name in names]
missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
if missing:
    fail(f"{report_path}: no figure {', '.join(missing)}")
total = figures["power_mw"]
shares = [(group, sum(figures[name] for name in names), names, contents) for group, names, contents in GROUPS]
if abs(sum(share for _, share, _, _ in shares) - total) > 0.001 * total:
    fail(f"{report_path}: the groups add up to {sum(share for _, share, _, _ in shares):.3f} mW, not {total:.3f} mW")
print(f"ir_summary: read {report_path}")

# Print the summary
print()
# Give each drop as a share of the core supply, the ground rail's too
core_supply = max(supply for _, supply, _ in rails)
print(f"{'rail':<6}{'worst drop':>12}{'of ' + format(core_supply, '.2f') + ' V':>11}{'x um':>10}{'y um':>10}  node")
for rail, supply, (drop, x, y, instance, terminal) in rails:
    print(f"{rail:<6}{drop * 1000:>9.3f} mV{100 * drop / core_supply:>10.3f}%{x:>10.2f}{y:>10.2f}  {instance}/{terminal}")
print()
print(f"power {total:.3f} mW over {figures['workload_ns']:.0f} ns of workload")
print(f"{'group':<8}{'mW':>9}{'share':>9}  report figures, contents")
for group, share, names, contents in shares:
    print(f"{group:<8}{share:>9.3f}{100 * share / total:>8.1f}%  {' + '.join(names)}, {contents}")
