#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

LIMIT = 92.0

parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("netlist")
parser.add_argument("--out", default="build/checks")
arguments = parser.parse_args()


def fail(message):
    print("%s: %s" % (arguments.level, message))
    print("%s: flops behind clock gates FAIL" % arguments.level)
    sys.exit(1)


if not os.path.isfile(arguments.netlist):
    fail("netlist %s is missing" % arguments.netlist)

# flatten with yosys
# Cells are read without their Liberty, so pin directions come from the ASAP7 pin names below.
os.makedirs(arguments.out, exist_ok=True)
flat = os.path.join(arguments.out, arguments.level + "_flat.json")
log = os.path.join(arguments.out, arguments.level + "_flat.log")
script = "read_verilog %s; hierarchy -top %s; flatten; opt_clean; write_json %s" % (arguments.netlist, arguments.level, flat)
with open(log, "w") as handle:
    try:
        status = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT).returncode
    except OSError as error:
        fail("yosys cannot run (%s)" % error)
if status != 0:
    fail("yosys could not read %s (see %s)" % (arguments.netlist, log))
try:
    with open(flat) as handle:
        design = json.load(handle)
    module = design["modules"][arguments.level]
except (OSError, ValueError, KeyError):
    fail("no flattened module %s in %s" % (arguments.level, flat))

# clock ports and the drivers of clock nets
clock_ports = {}
for name, port in module["ports"].items():
    if port["direction"] == "input" and re.fullmatch(r"\w*clk", name):
        for bit in port["bits"]:
            clock_ports[bit] = name

buffer = re.compile(r"(BUF|HB\d)\w*_ASAP7_75t_\w+")
inverter = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_\w+")
gate = re.compile(r"ICG\w*_ASAP7_75t_\w+")
flop = re.compile(r"(DFF|SDF)\w*_ASAP7_75t_\w+")
drivers = {}
flops = []
for name, cell in module["cells"].items():
    kind = cell["type"]
    pins = cell["connections"]
    if buffer.fullmatch(kind) or inverter.fullmatch(kind):
        drivers[pins["Y"][0]] = ("buffer", pins["A"][0])
    elif gate.fullmatch(kind):
        drivers[pins["GCLK"][0]] = ("gate", name)
    if flop.fullmatch(kind):
        flops.append((name, pins["CLK"][0]))
if not flops:
    fail("no flops found in %s" % arguments.netlist)


def clock_source(bit):
    seen = set()
    while bit not in seen:
        seen.add(bit)
        if bit in clock_ports:
            return "port"
        if bit not in drivers:
            return "other"
        kind, source = drivers[bit]
        if kind == "gate":
            return "gate"
        bit = source
    return "other"


# count by source
counts = {"gate": 0, "port": 0, "other": 0}
ungated = []
for name, clock in flops:
    source = clock_source(clock)
    counts[source] += 1
    if source != "gate":
        ungated.append(name)

share = 100.0 * counts["gate"] / len(flops)
verdict = "PASS" if share >= LIMIT else "FAIL"
print("%s: %d flops, %d behind clock gates, %d on a clock port, %d on another clock source"
      % (arguments.level, len(flops), counts["gate"], counts["port"], counts["other"]))
with open(os.path.join(arguments.out, arguments.level + "_ungated.txt"), "w") as handle:
    handle.write("".join(name + "\n" for name in sorted(ungated)))
print("%s: flops behind clock gates %.1f%% (limit at least %.0f%%) %s" % (arguments.level, share, LIMIT, verdict))
sys.exit(0 if verdict == "PASS" else 1)
