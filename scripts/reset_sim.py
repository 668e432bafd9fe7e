#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
parser = argparse.ArgumentParser()
parser.add_argument("--rtl", default=root, help="folder that holds the design's files by their paths in design.json")
parser.add_argument("--out", default=os.path.join(root, "build", "checks", "reset_sim"))
arguments = parser.parse_args()


def fail(message):
    print("vbp_top: %s" % message)
    print("vbp_top: control outputs known after reset FAIL")
    sys.exit(1)


try:
    with open(os.path.join(root, "design.json")) as handle:
        files = [os.path.join(arguments.rtl, name) for name in json.load(handle)["files"]]
except (OSError, ValueError, KeyError) as error:
    fail("design.json cannot be read (%s)" % error)
missing = [name for name in files if not os.path.isfile(name)]
if missing:
    fail("missing RTL: %s" % " ".join(missing))
os.makedirs(arguments.out, exist_ok=True)

# cell models
# The clock gate's latch is open while CLK is low, as in the ASAP7 cell. Icarus cannot parse the kit SRAM model's
# edge-sensitive specify paths, so it is compiled without its specify block.
gate_model = os.path.join(arguments.out, "ICGx1_ASAP7_75t_L.v")
with open(gate_model, "w") as handle:
    handle.write("module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);\n"
                 "  reg enable;\n"
                 "  always @(CLK or ENA or SE)\n"
                 "    if (!CLK)\n"
                 "      enable <= ENA | SE;\n"
                 "  assign GCLK = CLK & enable;\n"
                 "endmodule\n")
kit_sram = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/fakeram7_256x32.v")
try:
    with open(kit_sram) as handle:
        sram_text = handle.read()
except OSError:
    fail("kit SRAM model %s is missing" % kit_sram)
sram_model = os.path.join(arguments.out, "fakeram7_256x32.v")
with open(sram_model, "w") as handle:
    handle.write(re.sub(r"\bspecify\b.*?\bendspecify\b", "", sram_text, flags=re.S))

# build and run
image = os.path.join(arguments.out, "reset_sim.vvp")
log = os.path.join(arguments.out, "reset_sim.log")
bench = os.path.join(root, "scripts", "reset_sim_tb.sv")
command = ["iverilog", "-g2012", "-s", "reset_sim_tb", "-o", image, bench] + files + [gate_model, sram_model]
with open(log, "w") as handle:
    handle.write(" ".join(command) + "\n")
    handle.flush()
    try:
        built = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    except OSError as error:
        fail("iverilog cannot run (%s)" % error)
if built != 0:
    fail("iverilog failed (see %s)" % log)
try:
    run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=300)
except subprocess.TimeoutExpired:
    fail("simulation timed out")
except OSError as error:
    fail("vvp cannot run (%s)" % error)
with open(log, "a") as handle:
    handle.write(run.stdout + run.stderr)
lines = [line for line in run.stdout.splitlines() if line.startswith("RESET_SIM")]
for line in lines:
    if line not in ("RESET_SIM PASS", "RESET_SIM FAIL"):
        print("vbp_top: " + line[len("RESET_SIM "):])
if run.returncode != 0 or not lines or lines[-1] != "RESET_SIM PASS":
    fail("simulation did not pass (see %s)" % log)
print("vbp_top: control outputs known after reset PASS")
