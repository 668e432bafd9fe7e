#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

root = Path(__file__).resolve().parent.parent
parser = argparse.ArgumentParser()
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--top-spef", help="omitted only with --estimate")
parser.add_argument("--tile-netlist", required=True)
parser.add_argument("--tile-spef", required=True)
parser.add_argument("--libs", nargs="+", required=True, help="standard-cell Liberty of the power corner")
parser.add_argument("--sram-lib", required=True)
parser.add_argument("--sdc", default=str(root / "constraints" / "vbp_top.func.sdc"))
parser.add_argument("--bench-root", default=str(root), help="folder holding tb/vbp_tb.sv and tests/cases")
parser.add_argument("--run", action="append", required=True, metavar="NAME",
                    help="bench run, measured between the POWER MARK lines that the testbench prints")
parser.add_argument("--work", required=True, help="netlists, cell models, simulator and activity of every corner")
parser.add_argument("--reports", help="windowed activity, timer log and reports of this corner, by default in --work")
parser.add_argument("--simulate-only", action="store_true", help="stop once the activity of every run is checked")
parser.add_argument("--estimate", action="store_true", help="allow a top without parasitics; every figure is marked")
parser.add_argument("--scope", default="power_harness/tb/dut", help="instance of the design in the activity file")
parser.add_argument("--stop-clock", type=int, default=0, metavar="CYCLES",
                    help="hold clk low from the start mark for this many periods")
parser.add_argument("--label", default="", help="suffix of the activity and report files of this invocation")
parser.add_argument("--reuse", action="store_true",
                    help="take the unlabelled activity of each run where it is current")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--min-annotated", type=float, default=95.0)
parser.add_argument("--period-ns", type=float, default=1.176)
parser.add_argument("--sram-mw", type=float, default=2.0)
arguments = parser.parse_args()

work = Path(arguments.work).resolve()
work.mkdir(parents=True, exist_ok=True)
reports = Path(arguments.reports).resolve() if arguments.reports else work
reports.mkdir(parents=True, exist_ok=True)
tiles = ["u_tile%d" % index for index in range(8)]
limits = {"idle": 15.0, "two_lane": 40.0}
failures = []
timings = []
mark = " ESTIMATE" if arguments.estimate else ""


def write(path, text):
    # Unchanged files keep their time, so that the simulator is built again only for a new input. A new file is
    # written under another name and moved in place, because the measurements of two corners may share the folder.
    path = Path(path)
    if not path.exists() or path.read_text() != text:
        temporary = path.with_name("%s.%d" % (path.name, os.getpid()))
        temporary.write_text(text)
        os.replace(temporary, path)


def stop(message):
    print("power: %s" % message)
    print("power: ratios FAIL")
    sys.exit(1)


def measured(label, command, log, cwd=None, environment=None):
    # wall time and peak memory of each tool, for the run record
    started = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(str(part) for part in command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(["/usr/bin/time", "-f", "TIME %e s %M KB"] + [str(part) for part in command],
                                    stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, env=environment)
        except OSError as error:
            stop("%s cannot run (%s)" % (label, error))
    text = Path(log).read_text(errors="replace")
    peak = re.findall(r"^TIME [0-9.]+ s (\d+) KB", text, re.M)
    memory = int(peak[-1]) / 1e6 if peak else 0.0
    timings.append((label, time.time() - started, memory))
    print("power: %s took %.0f s, peak %.1f GB" % (label, time.time() - started, memory))
    return result.returncode, text


# inputs
windows = []
for entry in arguments.run:
    if not re.fullmatch(r"\w+", entry):
        stop("bad --run %s" % entry)
    windows.append(entry)
missing = [name for name in [arguments.top_netlist, arguments.tile_netlist, arguments.tile_spef, arguments.sram_lib,
                             arguments.sdc] + arguments.libs if not os.path.isfile(name)]
if arguments.top_spef and not os.path.isfile(arguments.top_spef):
    missing.append(arguments.top_spef)
if missing:
    stop("missing input %s" % " ".join(missing))
if not arguments.top_spef and not arguments.estimate:
    stop("no top SPEF; a run without top parasitics needs --estimate")

# operating point and commit, for the power page
corners = set(re.findall(r"_(SS|TT|FF)_", " ".join(Path(lib).name for lib in arguments.libs)))
if len(corners) != 1:
    stop("the libraries are of corners %s, not one" % (" ".join(sorted(corners)) or "none"))
points = {}
for lib in arguments.libs:
    conditions = {}
    with open(lib) as library:
        for line in library:
            found = re.match(r"\s*nom_(voltage|temperature)\s*:\s*([-0-9.]+)\s*;", line)
            if found:
                conditions[found.group(1)] = float(found.group(2))
            if len(conditions) == 2:
                break
    if len(conditions) != 2:
        stop("%s gives no nominal voltage and temperature" % lib)
    points.setdefault((conditions["voltage"], conditions["temperature"]), []).append(Path(lib).name)
if len(points) != 1:
    stop("the libraries are at %s, not one operating point" % ", ".join("%g V and %g C (%s)" % (voltage, temperature,
         names[0]) for (voltage, temperature), names in sorted(points.items())))
voltage, temperature = points.popitem()[0]
print("power: corner %s, %g V, %g C, clk period %.0f ps" % (corners.pop(), voltage, temperature,
                                                           arguments.period_ns * 1000))
head = subprocess.run(["git", "-C", str(root), "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
changed = subprocess.run(["git", "-C", str(root), "status", "--porcelain", "--untracked-files=no"],
                         capture_output=True, text=True)
if head.returncode != 0 or changed.returncode != 0:
    stop("no commit for the testbench and scripts (git: %s)" % (head.stderr or changed.stderr).strip())
print("power: testbench and scripts at commit %s%s" % (head.stdout.strip(), "+dirty" if changed.stdout.strip() else ""))

# OpenSTA's SAIF reader takes no divider inside an instance name, while the netlists carry flattened names such
# as \u_cmac/e2_rows_ac[40]$_DFF_P_ . Every escaped name is therefore rewritten to a plain one, in the
# netlists and in the SPEF name maps alike, so that simulation, parasitics and activity see the same names.
def plain(name):
    return "x_" + re.sub(r"[^A-Za-z0-9_]", lambda character: "_%02x_" % ord(character.group()), name)


def rename_netlist(source, target):
    text = Path(source).read_text()
    escaped = set(re.findall(r"\\(\S+)", text))
    names = {name: plain(name) for name in escaped}
    clashes = set(names.values()) & set(re.findall(r"\b[A-Za-z_][A-Za-z0-9_$]*\b", text))
    if clashes:
        stop("renamed identifiers clash in %s: %s" % (source, " ".join(sorted(clashes)[:5])))
    text = re.sub(r"\\(\S+)", lambda found: names[found.group(1)], text)

    # Verilator leaves names with a leading underscore out of its trace, so they get a prefix too.
    hidden = set(re.findall(r"(?<![\w$])(_\w*)", text))
    names.update({name: "x" + name for name in hidden})
    if {"x" + name for name in hidden} & set(re.findall(r"\b[A-Za-z][A-Za-z0-9_$]*\b", text)):
        stop("renamed identifiers clash in %s" % source)
    text = re.sub(r"(?<![\w$])(_\w*)", lambda found: "x" + found.group(1), text)

    # taps and other cells without signal pins have no function and no Liberty view
    text, dropped = re.subn(r"^\s*\w+\s+\w+\s*\(\s*\)\s*;\n", "", text, flags=re.M)
    write(target, text)
    return names, dropped


def rename_spef(source, target, names):
    renamed = 0
    temporary = "%s.%d.new" % (target, os.getpid())
    with open(source) as reader, open(temporary, "w") as writer:
        in_map = False
        for line in reader:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not re.match(r"\*\d+ ", line):
                in_map = False
            if in_map:
                found = re.match(r"(\*\d+ )(\S+)$", line.rstrip("\n"))
                if found:
                    name = found.group(2).replace("\\", "")
                    if name in names:
                        line = found.group(1) + names[name] + "\n"
                        renamed += 1
            writer.write(line)
    write(target, Path(temporary).read_text())
    os.remove(temporary)
    return renamed


netlists = work / "netlists"
netlists.mkdir(exist_ok=True)
tile_names, tile_dropped = rename_netlist(arguments.tile_netlist, netlists / "vbp_tile.v")
top_names, top_dropped = rename_netlist(arguments.top_netlist, netlists / "vbp_top.v")
tile_spef = netlists / "vbp_tile.spef"
renamed = rename_spef(arguments.tile_spef, tile_spef, tile_names)
print("power: %d tile names and %d top names made plain, %d tile SPEF names with them"
      % (len(tile_names), len(top_names), renamed))
print("power: %d tile and %d top instances without pins left out" % (tile_dropped, top_dropped))
top_spef = None
if arguments.top_spef:
    top_spef = netlists / "vbp_top.spef"
    rename_spef(arguments.top_spef, top_spef, top_names)
top_text = (netlists / "vbp_top.v").read_text()
placed = [name for name in tiles if re.search(r"\bvbp_tile\s+%s\b" % name, top_text)]
if placed != tiles:
    stop("the top netlist places %s, not u_tile0 to u_tile7" % (" ".join(placed) or "no tile"))
if not re.search(r"^module vbp_tile\b", (netlists / "vbp_tile.v").read_text(), re.M):
    stop("the tile netlist has no module vbp_tile")

# cell models
# Combinational cells and flops come from the Liberty functions. yosys leaves the clock gate out, so its latch is
# written here, open while CLK is low as in the cell. Internal nets of the models are kept out of the trace.
models = work / "models"
models.mkdir(exist_ok=True)
reads = "; ".join("read_liberty -ignore_miss_func -ignore_miss_data_latch %s" % lib for lib in arguments.libs)
raw = models / "cells_raw.v"
if not raw.exists() or any(os.path.getmtime(lib) > raw.stat().st_mtime for lib in arguments.libs):
    temporary = models / ("cells_raw.%d.v" % os.getpid())
    subprocess.run(["yosys", "-q", "-p", "%s; write_verilog -noattr %s" % (reads, temporary)], check=True)
    os.replace(temporary, raw)
cells = []
for module in re.split(r"(?=^module )", raw.read_text(), flags=re.M):
    header = re.match(r"module (\w+)\((.*?)\);", module, re.S)
    if not header:
        continue
    ports = set(port.strip() for port in header.group(2).split(",") if port.strip())
    lines = module.splitlines()
    for index, line in enumerate(lines[1:], 1):
        declared = re.match(r"\s*(?:reg|wire)\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", line)
        if (declared and declared.group(1) not in ports) or re.match(r"\s*(assign|always)\b", line):
            lines.insert(index, "  /*verilator tracing_off*/")
            break
    cells.append("\n".join(lines))
write(models / "cells.v", "\n".join(cells) + "\n")
write(models / "clock_gate.v", """module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  /*verilator tracing_off*/
  reg open;
  always_latch
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
""")

# The kit's memory model ORs a write into the old word, so the memory is modelled here as a plain single-port
# array with a registered read that holds while the bank is not selected.
write(models / "sram.v", """module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [31:0] wd_in,
  input clk,
  input ce_in
);
  /*verilator tracing_off*/
  reg [31:0] memory [0:255];
  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
endmodule
""")

# simulator, built once for the three runs
bench_root = Path(arguments.bench_root).resolve()
simulator_folder = work / "simulator"
simulator = simulator_folder / "power_sim"

# Verilator 5.046 stops with an internal error (V3Localize, AstVarRef not under function) at a fork of the
# testbench when it traces the final netlists as they are. It builds when the testbench's own variables, which the
# power figures do not use, are left out of the trace and vbp_top is kept as its own module with all its nets public.
# The lines of the instance stay traced, because the nets of vbp_top are traced only where its instance is.
bench = bench_root / "tb" / "vbp_tb.sv"
bench_lines = bench.read_text().splitlines()
first = next(index for index, line in enumerate(bench_lines, 1) if re.match(r"\s*vbp_top\s+dut\b", line))
last = next(index for index, line in enumerate(bench_lines, 1) if index > first and re.match(r"\s*\);", line))
write(models / "tracing.vlt", "\n".join([
    "`verilator_config",
    'tracing_off -file "%s" -lines 1-%d' % (bench, first - 1),
    'tracing_off -file "%s" -lines %d-%d' % (bench, last + 1, len(bench_lines)),
    'no_inline -module "vbp_top"',
    'public_flat_rd -module "vbp_top" -var "*"']) + "\n")
sources = [models / "tracing.vlt", models / "cells.v", models / "clock_gate.v", models / "sram.v",
           netlists / "vbp_tile.v", netlists / "vbp_top.v", bench, root / "scripts" / "power_harness.sv"]
if not simulator.exists() or any(source.stat().st_mtime > simulator.stat().st_mtime for source in sources):
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "--top-module", "power_harness", "--Mdir",
               simulator_folder, "-o", "power_sim", "-j", str(arguments.threads), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"] + sources
    code, text = measured("verilator build", command, work / "build.log")
    if code != 0 or not simulator.exists():
        stop("verilator build failed (see %s)" % (work / "build.log"))

# cell pins and the nets on them, for each level
def connections(text, module):
    body = re.search(r"^module %s\b.*?\);(.*?)^endmodule" % module, text, re.S | re.M)
    if not body:
        stop("no module %s" % module)
    cells = []
    for found in re.finditer(r"^\s*(\w+)\s+(\w+)\s*\((.*?)\);", body.group(1), re.S | re.M):
        if found.group(1) in ("input", "output", "inout", "wire", "assign", "vbp_tile"):
            continue
        pins = []
        for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", found.group(3)):
            expression = pin.group(2).strip()
            if expression.startswith("{"):
                bits = [bit.strip() for bit in expression.strip("{}").split(",")]
                pins += [("%s[%d]" % (pin.group(1), len(bits) - 1 - index), bit) for index, bit in enumerate(bits)]
            elif expression:
                pins.append((pin.group(1), expression))
        cells.append((found.group(2), pins))
    return cells


top_cells = connections(top_text, "vbp_top")
tile_text = (netlists / "vbp_tile.v").read_text()
tile_cells = connections(tile_text, "vbp_tile")
memories = [name for name, pins in top_cells if any(pin == "ce_in" for pin, net in pins)]
if len(memories) != 16:
    stop("the top netlist holds %d SRAMs, not 16" % len(memories))


# Verilator writes the nets of each level. Every cell pin takes the activity of its net, because the simulation has
# no delays, and the activity file is written again with one instance for each cell.
# Verilator counts from time zero, as if every net had been low until the window opened, so the lead-in is taken off
# the low time. A net that is high at the opening gains one toggle, which is left in.
def window_activity(source, target, start_ps, window_ps):
    levels = {}
    scope = []
    in_nets = False
    duration = None
    for line in open(source):
        line = line.strip()
        if line.startswith("(DURATION"):
            duration = int(line.split()[1].rstrip(")"))
        elif line.startswith("(INSTANCE "):
            scope.append(line.split()[1])
        elif line == "(NET":
            in_nets = True
        elif line == ")":
            if in_nets:
                in_nets = False
            elif scope:
                scope.pop()
        elif in_nets:
            found = re.match(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)$", line)
            if found:
                levels.setdefault("/".join(scope), {})[found.group(1).replace("\\", "")] = [
                    int(found.group(2)), int(found.group(3)), int(found.group(4))]
    if duration is None:
        stop("%s has no DURATION" % source)
    lead = duration - window_ps
    if abs(lead - start_ps) > 2:
        stop("%s covers %d ps, the window %d ps from %d ps" % (source, duration, window_ps, start_ps))
    for nets in levels.values():
        for durations in nets.values():
            durations[0] -= lead
            if durations[0] < 0:
                stop("%s has a net that is low for less than the lead-in" % source)

    def entry(name, durations):
        name = name.replace("[", "\\[").replace("]", "\\]")
        return "(%s (T0 %d) (T1 %d) (TC %d))" % (name, max(durations[0], 0), max(durations[1], 0), durations[2])

    def level(name, nets, cells, depth):
        indent = " " * depth
        lines = ["%s(INSTANCE %s" % (indent, name), "%s (NET" % indent]
        lines += ["%s  %s" % (indent, entry(net, durations)) for net, durations in sorted(nets.items())]
        lines.append("%s )" % indent)
        for cell, pins in cells:
            known = []
            for pin, net in pins:
                if net in nets:
                    known.append(entry(pin, nets[net]))
                elif re.fullmatch(r"1'[bh]([01])", net):
                    high = net.endswith("1")
                    known.append(entry(pin, [0 if high else window_ps, window_ps if high else 0, 0]))
            if known:
                lines += ["%s (INSTANCE %s" % (indent, cell), "%s  (NET" % indent]
                lines += ["%s   %s" % (indent, item) for item in known]
                lines += ["%s  )" % indent, "%s )" % indent]
        lines.append("%s)" % indent)
        return lines

    design = ["power_harness", "tb", "dut"]
    top = levels.get("power_harness/tb/dut", {})
    lines = ["(SAIFILE", "(SAIFVERSION \"2.0\")", "(DIRECTION \"backward\")", "(DIVIDER / )", "(TIMESCALE 1ps)",
             "(DURATION %d)" % window_ps]
    for depth, name in enumerate(design[:-1]):
        lines.append("%s(INSTANCE %s" % (" " * depth, name))
    body = level(design[-1], top, top_cells, len(design) - 1)
    body.pop()
    for tile in tiles:
        body += level(tile, levels.get("power_harness/tb/dut/" + tile, {}), tile_cells, len(design))
    body.append("%s)" % (" " * (len(design) - 1)))
    lines += body + [")" for name in design[:-1]] + [")"]
    Path(target).write_text("\n".join(lines) + "\n")
    toggles = top.get("clk", [0, 0, 0])[2]
    enabled = [top[net][1] / window_ps for name, pins in top_cells if name in memories
               for pin, net in pins if pin == "ce_in" and net in top]
    if len(enabled) != len(memories):
        stop("no activity for the enables of the SRAMs in %s" % source)
    return toggles, sum(enabled) / len(enabled)


def fault(text):
    window = re.search(r"^POWER WINDOW \S+ from [0-9.]+ ns to [0-9.]+ ns, cycles \d+ to \d+, bench errors (\d+)", text,
                       re.M)
    errors = re.findall(r"^(?:BENCH (?:ERROR|FAIL)|Command exited with non-zero status).*", text, re.M)
    if errors or not window or int(window.group(1)) != 0:
        return errors[0] if errors else "no window without bench errors"
    return None


results = {}
ready = []
cases = list((bench_root / "tests" / "cases").glob("*.txt"))
for name in windows:
    stem = name + arguments.label
    simulated = name if arguments.reuse else stem
    saif = work / ("%s.raw.saif" % simulated)
    log = work / ("%s.sim.log" % simulated)

    # Every flop starts at one, as in the sign-off's all-ones start. A start at zero sets llr_tvalid through the
    # flops' inverted outputs before the reset has acted, and the testbench judges that beat.
    plusargs = ["+verilator+rand+reset+1", "+test=%s" % name, "+power_saif=%s" % saif,
                "+period_ns=%s" % arguments.period_ns]
    if arguments.stop_clock:
        plusargs.append("+power_stopped=%d" % arguments.stop_clock)

    # Activity is current where the same simulator ran the same command after the last change of a test case.
    earlier = log.read_text(errors="replace") if arguments.reuse and log.exists() else ""
    current = (earlier.startswith(" ".join(str(part) for part in [simulator] + plusargs) + "\n")
               and not fault(earlier) and saif.exists()
               and all(saif.stat().st_mtime > source.stat().st_mtime for source in [simulator] + cases))
    if not current:
        if saif.exists():
            saif.unlink()
        code, text = measured("%s simulation" % name, [simulator] + plusargs, log, cwd=bench_root)
        if code != 0 or fault(text):
            failures.append("%s: simulation did not reach the end of its window cleanly (%s, see %s)"
                            % (name, fault(text) or "exit status %d" % code, log))
            continue
        if not saif.exists():
            failures.append("%s: no activity file" % name)
            continue
    text = log.read_text(errors="replace")
    marks = re.findall(r"^POWER MARK \S+ (start|end) cycle (\d+)", text, re.M)
    window = re.search(r"^POWER WINDOW \S+ from ([0-9.]+) ns to ([0-9.]+) ns, cycles (\d+) to (\d+).*operations (\d+), "
                       r"LLR beats (\d+)", text, re.M)
    start_ps = round(float(window.group(1)) * 1000)
    window_ps = round((float(window.group(2)) - float(window.group(1))) * 1000)
    first = int(window.group(3))
    cycles = round(window_ps / (arguments.period_ns * 1000))
    toggles, enabled = window_activity(saif, reports / ("%s.saif" % stem), start_ps, window_ps)
    digest = hashlib.sha1(saif.read_bytes()).hexdigest()[:16]
    print("power: %s activity file %s, sha1 %s, %s" % (name, saif.name, digest, "reused" if current else "simulated"))
    print("power: %s marks %s, window cycles %d to %d (%.1f to %.1f us), %s operations and %s LLR beats taken, clk "
          "toggled %d times" % (name, ", ".join("%s at %s" % mark for mark in marks), first, first + cycles,
                                start_ps / 1e6, (start_ps + window_ps) / 1e6, window.group(5), window.group(6), toggles))
    if [mark for mark, _ in marks] != ["start", "end"] and not arguments.stop_clock:
        failures.append("%s: the testbench printed the marks %s, not one start and one end"
                        % (name, " ".join(mark for mark, _ in marks) or "none"))
        continue
    if not arguments.stop_clock and int(window.group(4)) - first != cycles:
        failures.append("%s: a window of %d periods holds %d testbench cycles" % (name, cycles,
                                                                                  int(window.group(4)) - first))
        continue
    if abs(toggles - 2 * cycles) > 2:
        failures.append("%s: clk toggled %d times in a window of %d cycles" % (name, toggles, cycles))
        continue
    results[name] = {"name": name, "first": first, "cycles": cycles, "sram_duty": enabled}
    ready += [name, reports / ("%s.saif" % stem), reports / ("%s.power.txt" % stem)]

if arguments.simulate_only:
    for label, seconds, memory in timings:
        print("power: time %-20s %7.0f s %6.1f GB" % (label, seconds, memory))
    for failure in failures:
        print("power: %s" % failure)
    print("power: activity %s" % ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)

# power at the corner of the libraries, in one session for all runs
if ready:
    for index in range(2, len(ready), 3):
        if ready[index].exists():
            ready[index].unlink()
    environment = dict(os.environ, LIBS=" ".join(arguments.libs), SRAM_LIB=arguments.sram_lib,
                       TILE_NETLIST=str(netlists / "vbp_tile.v"), TOP_NETLIST=str(netlists / "vbp_top.v"),
                       TILE_SPEF=str(tile_spef), TOP_SPEF=str(top_spef or ""), TILES=" ".join(tiles),
                       MEMORIES=" ".join(memories),
                       SDC=str(Path(arguments.sdc).resolve()), SCOPE=arguments.scope, TILE_PORT_NETS=" ".join(
                           re.findall(r"^\s*assign\s+\S+\s*=\s*(\w+)\s*;", tile_text, re.M)),
                       RUNS=" ".join(str(item) for item in ready))
    command = ["sta", "-no_init", "-no_splash", "-threads", arguments.threads, "-exit",
               root / "scripts" / "power_report.tcl"]
    code, text = measured("power analysis", command, reports / ("power%s.sta.log" % arguments.label),
                          environment=environment)
    if code != 0:
        failures.append("power analysis failed (see %s)" % (reports / ("power%s.sta.log" % arguments.label)))
for name, saif, report in zip(ready[0::3], ready[1::3], ready[2::3]):
    if not report.exists():
        results.pop(name)
        failures.append("%s: no power figures" % name)
        continue
    figures = dict(line.split(None, 1) for line in report.read_text().splitlines() if line.strip())
    figure = results[name]
    annotated = float(figures["annotated_pct"])
    unannotated_nets = int(figures["tile_nets_without_parasitics"])
    groups = json.loads(figures["json"])
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad"):
        figure[group.lower()] = tuple(1e3 * groups[group][kind] for kind in ("internal", "switching", "leakage"))
    figure["cells"] = tuple(sum(figure[group][index] for group in ("sequential", "combinational", "clock"))
                            for index in range(3))
    figure["total"] = sum(figure["cells"])
    print("power: %s activity from simulation on %.1f%% of pins, tile nets without parasitics %d"
          % (name, annotated, unannotated_nets))
    if annotated < arguments.min_annotated:
        results.pop(name)
        failures.append("%s: activity annotated on %.1f%% of pins, below %.0f%%"
                        % (name, annotated, arguments.min_annotated))
    elif unannotated_nets:
        results.pop(name)
        failures.append("%s: %d tile nets have no parasitics" % (name, unannotated_nets))

# figures
print()
print("%-9s %15s %9s %9s %9s %9s %9s %9s %9s" % ("run", "window", "cells_mW", "internal", "switching", "leakage",
                                                "clock", "sram_lib", "sram_2mW"))
for name in windows:
    if name not in results:
        print("%-9s %15s %9s" % (name, "", "FAIL"))
        continue
    figure = results[name]
    first, cycles = figure["first"], figure["cycles"]
    figure["sram_lib"] = sum(figure["macro"])
    figure["sram_spec"] = len(memories) * arguments.sram_mw * figure["sram_duty"]
    print("%-9s %15s %9.2f %9.2f %9.2f %9.3f %9.2f %9.1f %9.1f%s"
          % (name, "%d+%d" % (first, cycles), figure["total"], figure["cells"][0], figure["cells"][1],
             figure["cells"][2], sum(figure["clock"]), figure["sram_lib"], figure["sram_spec"], mark))

full = results.get("workload")
if not full:
    failures.append("workload: no figures")
for name in ("idle", "two_lane"):
    if name not in windows:
        failures.append("%s: run not requested" % name)
        continue
    if name not in results or not full:
        print("power: %s/workload no figure (limit %.0f%%) FAIL" % (name, limits[name]))
        continue
    ratio = 100 * results[name]["total"] / full["total"]
    verdict = "PASS" if ratio <= limits[name] else "FAIL"
    if verdict == "FAIL":
        failures.append("%s at %.1f%% of the workload, limit %.0f%%" % (name, ratio, limits[name]))
    print("power: %s/workload %.1f%% (limit %.0f%%) %s%s" % (name, ratio, limits[name], verdict, mark))

for label, seconds, memory in timings:
    print("power: time %-20s %7.0f s %6.1f GB" % (label, seconds, memory))
for failure in failures:
    print("power: %s" % failure)
print("power: ratios %s%s" % ("FAIL" if failures else "PASS", mark))
sys.exit(1 if failures else 0)
