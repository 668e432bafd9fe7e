#!/usr/bin/env python3
import argparse
import json
import re
import sys
import textwrap
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--power", required=True, help="folder of make power-ratios, with power_ratios.log and work/")
parser.add_argument("--run-name", required=True, help="sign-off run of the final databases, such as top_r12")
parser.add_argument("--tile-run", default="", help="the tile's run, where it is not the top's own")
parser.add_argument("--commit", required=True, help="commit that the final databases were built from")
parser.add_argument("--sram-mw", type=float, required=True, help="power of one bank that power_ratios.py took")
parser.add_argument("--tolerance", type=float, default=0.1, help="percent by which the groups may miss the totals")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

runs = ["workload", "two_lane", "idle"]
limits = {"idle": 15.0, "two_lane": 40.0}
kinds = ["internal", "switching", "leakage"]
folder = Path(arguments.power)


def stop(message):
    print("power_doc: %s" % message)
    print("power_doc: FAIL, %s not written" % arguments.out)
    sys.exit(1)


def read(path):
    if not path.is_file():
        stop("no %s (make power-ratios writes it)" % path)
    return path.read_text(errors="replace").splitlines()


def number(text, where):
    try:
        return float(text)
    except ValueError:
        stop("%s: %r is not a number" % (where, text))


# log of power_ratios.py
log_path = folder / "power_ratios.log"
lines = read(log_path)
if not lines or not re.fullmatch(r"power: ratios (PASS|FAIL)( ESTIMATE)?", lines[-1]):
    stop("%s does not end in its verdict, so it is cut short" % log_path)
estimate = lines[-1].endswith(" ESTIMATE")

corner = commit = None
windows = {}
annotated = {}
rows = {}
printed_ratios = {}
header = r"run\s+window\s+cells_mW\s+internal\s+switching\s+leakage\s+clock\s+sram_lib\s+sram_2mW"
in_table = False
for index, line in enumerate(lines, 1):
    where = "%s line %d" % (log_path, index)
    if re.fullmatch(header, line):
        in_table = True
        continue
    if in_table and line and not line.startswith("power: "):
        found = re.fullmatch(r"(\w+)\s+(\d+)\+(\d+)" + r"\s+([0-9.]+)" * 7 + r"( ESTIMATE)?", line)
        failed = re.fullmatch(r"(\w+)\s+FAIL", line)
        if failed:
            stop("%s: the %s run has no figures" % (where, failed.group(1)))
        if not found:
            stop("%s does not parse: %s" % (where, line))
        rows[found.group(1)] = dict(zip(["first", "cycles"], map(int, found.group(2, 3))))
        rows[found.group(1)].update(zip(["cells", "internal", "switching", "leakage", "clock", "sram_lib", "sram_spec"],
                                        (number(value, where) for value in found.group(*range(4, 11)))))
        continue
    in_table = False
    if line.startswith("power: corner "):
        corner = re.fullmatch(r"power: corner (\w+), ([0-9.]+) V, ([-0-9.]+) C, clk period (\d+) ps", line)
        if not corner:
            stop("%s does not parse: %s" % (where, line))
    elif line.startswith("power: testbench and scripts at commit "):
        commit = line.split()[-1]
    elif re.match(r"power: \w+ marks ", line):
        found = re.fullmatch(r"power: (\w+) marks .*, window cycles (\d+) to (\d+) \(.*\), (\d+) operations and (\d+) "
                             r"LLR beats taken, clk toggled (\d+) times", line)
        if not found:
            stop("%s does not parse: %s" % (where, line))
        windows[found.group(1)] = [int(value) for value in found.group(2, 3, 4, 5, 6)]
    elif re.match(r"power: \w+ activity from simulation ", line):
        found = re.fullmatch(r"power: (\w+) activity from simulation on ([0-9.]+)% of pins, tile nets without "
                             r"parasitics (\d+)", line)
        if not found:
            stop("%s does not parse: %s" % (where, line))
        annotated[found.group(1)] = number(found.group(2), where)
    elif re.match(r"power: \w+/workload ", line):
        found = re.fullmatch(r"power: (\w+)/workload ([0-9.]+)% \(limit (\d+)%\) (PASS|FAIL)( ESTIMATE)?", line)
        if not found:
            stop("%s does not parse: %s" % (where, line))
        printed_ratios[found.group(1)] = number(found.group(2), where)

if not corner:
    stop("%s has no corner line" % log_path)
if not commit:
    stop("%s has no commit line" % log_path)
for name, section in [("window", windows), ("activity", annotated), ("figures", rows)]:
    missing = [run for run in runs if run not in section]
    if missing:
        stop("%s has no %s line for %s" % (log_path, name, " and ".join(missing)))
missing = [run for run in limits if run not in printed_ratios]
if missing:
    stop("%s has no ratio for %s" % (log_path, " and ".join(missing)))

# reports of the timer, one for each run
groups = {}
for run in runs:
    report_path = folder / "work" / ("%s.power.txt" % run)
    sections = {}
    for index, line in enumerate(read(report_path), 1):
        key, _, value = line.partition(" ")
        if key not in ("annotated_pct", "tile_nets_without_parasitics", "json", "tiles_json", "memories_json",
                       "top_cells") or not value:
            stop("%s line %d does not parse: %s" % (report_path, index, line[:80]))
        sections[key] = value
    missing = [key for key in ("json", "tiles_json", "memories_json", "top_cells") if key not in sections]
    if missing:
        stop("%s has no %s section" % (report_path, " and no ".join(missing)))
    try:
        design = json.loads(sections["json"])
        tiles = json.loads(sections["tiles_json"])
        memories = json.loads(sections["memories_json"])
        total = {kind: 1e3 * design["Total"][kind] for kind in kinds + ["total"]}
        tile_power = {kind: 1e3 * sum(tile[kind] for tile in tiles) for kind in kinds}
        memory_power = {kind: 1e3 * sum(memory[kind] for memory in memories) for kind in kinds}
    except (ValueError, KeyError, TypeError) as error:
        stop("%s: a section does not parse (%s)" % (report_path, error))
    if sorted(tile["name"] for tile in tiles) != ["u_tile%d" % index for index in range(8)]:
        stop("%s: the tiles are %s, not u_tile0 to u_tile7" % (report_path, " ".join(tile["name"] for tile in tiles)))
    own = sections["top_cells"].split()
    if len(own) != 4 or not own[0].isdigit():
        stop("%s: top_cells does not parse: %s" % (report_path, sections["top_cells"]))
    top_power = {kind: 1e3 * number(value, report_path) for kind, value in zip(kinds, own[1:])}
    groups[run] = {"top": top_power, "tiles": tile_power, "srams": memory_power, "design": total,
                   "top_count": int(own[0]), "sram_count": len(memories)}


# The log prints two or three decimals, so a comparison with it allows half its last digit on top of the tolerance.
def agrees(measured, reported, decimals=6):
    return abs(measured - reported) <= arguments.tolerance / 100 * abs(reported) + 0.5 * 10 ** -decimals


for run in runs:
    group, row = groups[run], rows[run]
    cells = {kind: group["top"][kind] + group["tiles"][kind] for kind in kinds}
    checks = [("standard cells, %s" % kind, cells[kind], row[kind], 3 if kind == "leakage" else 2) for kind in kinds]
    checks.append(("SRAMs", sum(group["srams"].values()), row["sram_lib"], 1))
    checks.append(("design total", sum(cells.values()) + sum(group["srams"].values()), group["design"]["total"], 6))
    for label, measured, reported, decimals in checks:
        if not agrees(measured, reported, decimals):
            stop("%s: the groups give %.4f mW of %s, the reports %.4f mW, beyond %.2f%%"
                 % (run, measured, label, reported, arguments.tolerance))
    group["cells"] = sum(cells.values())
    if group["sram_count"] != 16 or row["sram_spec"] > group["sram_count"] * arguments.sram_mw + 0.05:
        stop("%s: %d SRAMs for %.1f mW at %.1f mW each" % (run, group["sram_count"], row["sram_spec"],
                                                           arguments.sram_mw))
    if windows[run][0] != row["first"] or windows[run][1] - windows[run][0] != row["cycles"]:
        stop("%s: the window line and the table disagree on the window" % run)

ratios = {}
for run in limits:
    ratios[run] = 100 * groups[run]["cells"] / groups["workload"]["cells"]
    if not agrees(ratios[run], printed_ratios[run], 1):
        stop("%s: the groups give %.2f%% of the workload, the log %.1f%%" % (run, ratios[run], printed_ratios[run]))
print("power_doc: every run's groups add up to its totals within %.2f%%" % arguments.tolerance)


# page
def table(caption, widths, headers, body):
    text = [".. list-table:: %s" % caption, "   :header-rows: 1", "   :widths: %s" % " ".join(map(str, widths)), ""]
    for row in [headers] + body:
        text += ["   * - %s" % row[0]] + ["     - %s" % cell for cell in row[1:]]
    return "\n".join(text)


def paragraph(text):
    return textwrap.fill(text, 118, break_on_hyphens=False)


# OpenSTA gives the SRAM outputs no activity, even where the simulation annotates them, so their switching power
# comes out as exactly zero in every load. It is shown as not computed rather than as a zero.
uncounted = all(groups[run]["srams"]["switching"] == 0.0 for run in runs)
group_names = [("top", "Top cells"), ("tiles", "Eight tiles"), ("srams", "16 SRAMs (estimate)")]
power_rows = []
for run in runs:
    for key, label in group_names:
        figures = groups[run][key]
        shown = ["%.*f" % (3 if kind == "leakage" else 2, figures[kind]) for kind in kinds]
        if key == "srams" and uncounted:
            shown[1] = "not computed"
        power_rows.append(["``%s``" % run, label] + shown + ["%.2f" % sum(figures.values())])

load_rows = []
for run in runs:
    first, last, operations, beats = windows[run][:4]
    load_rows.append(["``%s``" % run, "%d to %d" % (first, last), str(operations), str(beats),
                      "%.2f" % groups[run]["cells"], "%.1f%%" % ratios[run] if run in ratios else "100%",
                      "%.0f%%" % limits[run] if run in limits else ""])

databases = arguments.run_name + (" with the tiles of %s" % arguments.tile_run if arguments.tile_run else "")
mark = " (ESTIMATE)" if estimate else ""
voltage, temperature, period = corner.group(2, 3, 4)
coverage = sorted(annotated[run] for run in runs)
coverage = "%.1f%%" % coverage[0] if coverage[0] == coverage[-1] else "%.1f%% to %.1f%%" % (coverage[0], coverage[-1])
verdicts = []
for run, load in [("idle", "The idle load takes"), ("two_lane", "Two active lanes take")]:
    verdicts.append("%s %.1f%% of the workload's standard-cell power against the limit of %.0f%%, so the target is %s."
                    % (load, ratios[run], limits[run], "met" if ratios[run] <= limits[run] else "missed"))
sram_count = groups["workload"]["sram_count"]
per_bank = sorted("%.2f" % (sum(groups[run]["srams"].values()) / sram_count) for run in runs)
per_bank = per_bank[0] if per_bank[0] == per_bank[-1] else "%s to %s" % (per_bank[0], per_bank[-1])
scaled = ["%.1f mW for ``%s``" % (rows[run]["sram_spec"], run) for run in runs]
scaled = ", ".join(scaled[:-1]) + " and " + scaled[-1]
specification = "the specification (Power in the Architecture document)"
sources = [
    ["Top cells and tiles", "OpenSTA's power report at the simulated activity", databases,
     "%s (databases), %s (testbench)" % (arguments.commit, commit)],
    ["SRAMs, Liberty view", "the kit's Liberty view of ``fakeram7_256x32`` in the same report", databases,
     "%s, %s" % (arguments.commit, commit)],
    ["SRAMs, %.1f mW a bank" % arguments.sram_mw, "%s, scaled by the simulated bank enables" % specification,
     databases, "%s, %s" % (arguments.commit, commit)],
    ["Limits of 15% and 40%", specification, "", ""]]

page = [
    ".. Generated by scripts/power_doc.py (make power-doc) from the reports of make power-ratios. Do not edit by hand.",
    "",
    "Power summary" + mark,
    "=============" + "=" * len(mark),
    "",
    paragraph(
        "The power of ``vbp_top`` falls into three groups: the top's own standard cells, the eight ``vbp_tile`` "
        "instances and the %d ``fakeram7_256x32`` banks of the sample memory. The figures are taken on the final "
        "netlists and parasitics of run %s, built from commit %s, at the %s corner (%s V, %s C) and a ``clk`` period "
        "of %s ps. Activity comes from zero-delay simulations of these netlists under the testbench at commit %s, "
        "between the ``POWER MARK`` lines of each run, so glitches are not counted. The simulation gives the activity "
        "of %s of the pins. Power is in mW."
        % (sram_count, databases, arguments.commit, corner.group(1), voltage, temperature, period, commit, coverage)),
    "",
]
if estimate:
    page += [paragraph("Every figure on this page is an estimate, because the top had no extracted parasitics."), ""]
page += [
    table("Power by group (mW)", [14, 22, 16, 16, 16, 16], ["Run", "Group", "Internal", "Switching", "Leakage",
                                                             "Total"], power_rows),
    "",
    paragraph(
        "The specification limits the standard-cell power of the top and its tiles in the idle and two-lane loads, "
        "as a share of the workload's. SRAM power is left out of these ratios."),
    "",
    table("Loads and ratios", [14, 18, 14, 12, 16, 14, 12],
          ["Run", "Window (cycles)", "Operations", "LLR beats", "Standard cells (mW)", "Of workload", "Limit"],
          load_rows),
    "",
    paragraph(" ".join(verdicts)),
    "",
    paragraph(
        "The SRAM figures are estimates, because the kit's SRAM is a placeholder with no layout and a Liberty "
        "view of flat energies. That view yields %s mW a bank at the simulated activity. It charges the "
        "clock pin on every edge, whether or not the bank is enabled, so the figure hardly follows the load. The "
        "static IR-drop analysis takes %.1f mW a bank instead, as %s does, which is %.1f mW for the %d banks. "
        "Scaled by the share of each window in which the banks are enabled, that figure gives %s.%s"
        % (per_bank, arguments.sram_mw, specification, arguments.sram_mw * sram_count, sram_count, scaled,
           " OpenSTA takes no activity for the SRAMs' read-data outputs, even where the simulation gives it, so the "
           "switching power of those nets is in no group." if uncounted else "")),
    "",
    paragraph(
        "The top's cells are summed over its {:,} leaf instances other than the SRAMs, and the tiles over the eight "
        "tile instances. In every run the three groups add up to the design total of the power report, and the "
        "first two to the standard-cell totals of ``make power-ratios``, within {:.1f}%.".format(
            groups["workload"]["top_count"], arguments.tolerance)),
    "",
    table("Sources", [22, 38, 20, 20], ["Figure", "Source", "Run", "Commit"], sources),
    "",
]
Path(arguments.out).write_text("\n".join(page))
print("power_doc: %s written from %s (run %s, commit %s)" % (arguments.out, folder, arguments.run_name,
                                                             arguments.commit))
