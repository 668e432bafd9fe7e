#!/usr/bin/env python3
import argparse
import json
import re
import sys
import textwrap
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--judged", required=True, help="folder of make power-ratios at the specification's corner")
parser.add_argument("--reference", help="folder of the same measurement at another corner, shown for reference")
parser.add_argument("--run-name", required=True, help="sign-off run of the final databases, such as top_r12")
parser.add_argument("--tile-run", default="", help="the tile's run, where it is not the top's own")
parser.add_argument("--commit", required=True, help="commit that the final databases were built from")
parser.add_argument("--sram-mw", type=float, required=True, help="power of one bank that power_ratios.py took")
parser.add_argument("--tolerance", type=float, default=0.1, help="percent by which the groups may miss the totals")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

runs = ["workload", "two_lane", "idle"]
limits = {"idle": 15.0, "two_lane": 40.0}
specified = ("SS", 0.63, 100.0)
kinds = ["internal", "switching", "leakage"]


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


# The log prints two or three decimals, so a comparison with it allows half its last digit on top of the tolerance.
def agrees(measured, reported, decimals=6):
    return abs(measured - reported) <= arguments.tolerance / 100 * abs(reported) + 0.5 * 10 ** -decimals


def measurement(folder):
    log_path = folder / "power_ratios.log"
    lines = read(log_path)
    if not lines or not re.fullmatch(r"power: ratios (PASS|FAIL)( ESTIMATE)?", lines[-1]):
        stop("%s does not end in its verdict, so it is cut short" % log_path)

    # log of power_ratios.py
    found_corner = commit = None
    windows = {}
    annotated = {}
    activity = {}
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
            figures = (number(value, where) for value in found.group(*range(4, 11)))
            rows[found.group(1)].update(zip(["cells", "internal", "switching", "leakage", "clock", "sram_lib",
                                             "sram_spec"], figures))
            continue
        in_table = False
        if line.startswith("power: corner "):
            found_corner = re.fullmatch(r"power: corner (\w+), ([0-9.]+) V, ([-0-9.]+) C, clk period (\d+) ps", line)
            if not found_corner:
                stop("%s does not parse: %s" % (where, line))
        elif line.startswith("power: testbench and scripts at commit "):
            commit = line.split()[-1]
        elif re.match(r"power: \w+ activity file ", line):
            found = re.fullmatch(r"power: (\w+) activity file (\S+), sha1 ([0-9a-f]+), (simulated|reused)", line)
            if not found:
                stop("%s does not parse: %s" % (where, line))
            activity[found.group(1)] = found.group(3)
        elif re.match(r"power: \w+ marks ", line):
            found = re.fullmatch(r"power: (\w+) marks .*, window cycles (\d+) to (\d+) \(.*\), (\d+) operations and "
                                 r"(\d+) LLR beats taken, clk toggled (\d+) times", line)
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

    if not found_corner:
        stop("%s has no corner line" % log_path)
    if not commit:
        stop("%s has no commit line" % log_path)
    for name, section in [("activity file", activity), ("window", windows), ("activity", annotated),
                          ("figures", rows)]:
        missing = [run for run in runs if run not in section]
        if missing:
            stop("%s has no %s line for %s" % (log_path, name, " and ".join(missing)))
    missing = [run for run in limits if run not in printed_ratios]
    if missing:
        stop("%s has no ratio for %s" % (log_path, " and ".join(missing)))
    corner = {"name": found_corner.group(1), "voltage": number(found_corner.group(2), log_path),
              "temperature": number(found_corner.group(3), log_path), "period": found_corner.group(4)}

    # reports of the timer, one for each run
    groups = {}
    for run in runs:
        report_path = folder / ("%s.power.txt" % run)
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
            stop("%s: the tiles are %s, not u_tile0 to u_tile7" % (report_path,
                                                                   " ".join(tile["name"] for tile in tiles)))
        own = sections["top_cells"].split()
        if len(own) != 4 or not own[0].isdigit():
            stop("%s: top_cells does not parse: %s" % (report_path, sections["top_cells"]))
        top_power = {kind: 1e3 * number(value, report_path) for kind, value in zip(kinds, own[1:])}
        groups[run] = {"top": top_power, "tiles": tile_power, "srams": memory_power, "design": total,
                       "top_count": int(own[0]), "sram_count": len(memories)}

    # groups against the totals
    for run in runs:
        group, row = groups[run], rows[run]
        cells = {kind: group["top"][kind] + group["tiles"][kind] for kind in kinds}
        checks = [("standard cells, %s" % kind, cells[kind], row[kind], 3 if kind == "leakage" else 2)
                  for kind in kinds]
        checks.append(("SRAMs", sum(group["srams"].values()), row["sram_lib"], 1))
        checks.append(("design total", sum(cells.values()) + sum(group["srams"].values()), group["design"]["total"],
                       6))
        for label, measured, reported, decimals in checks:
            if not agrees(measured, reported, decimals):
                stop("%s %s: the groups give %.4f mW of %s, the reports %.4f mW, beyond %.2f%%"
                     % (corner["name"], run, measured, label, reported, arguments.tolerance))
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
            stop("%s %s: the groups give %.2f%% of the workload, the log %.1f%%"
                 % (corner["name"], run, ratios[run], printed_ratios[run]))
    print("power_doc: at %s every run's groups add up to its totals within %.2f%%" % (corner["name"],
                                                                                      arguments.tolerance))
    return {"log": log_path, "corner": corner, "commit": commit, "windows": windows, "annotated": annotated,
            "activity": activity, "rows": rows, "groups": groups, "ratios": ratios,
            "estimate": lines[-1].endswith(" ESTIMATE")}


def point(corner):
    return "%s (%g V, %g C)" % (corner["name"], corner["voltage"], corner["temperature"])


judged = measurement(Path(arguments.judged))
if (judged["corner"]["name"], judged["corner"]["voltage"], judged["corner"]["temperature"]) != specified:
    stop("%s is at %s, not the specification's %s (%g V, %g C)" % ((judged["log"], point(judged["corner"]))
                                                                   + specified))

# The reference must differ from the judged measurement in its Liberty views alone.
reference = measurement(Path(arguments.reference)) if arguments.reference else None
if reference:
    if reference["corner"]["name"] == judged["corner"]["name"]:
        stop("%s and %s are both at %s" % (judged["log"], reference["log"], judged["corner"]["name"]))
    for run in runs:
        if reference["activity"][run] != judged["activity"][run]:
            stop("%s: the %s activity is not that of %s (sha1 %s against %s)"
                 % (run, reference["corner"]["name"], judged["corner"]["name"], reference["activity"][run],
                    judged["activity"][run]))
        if any(reference[key][run] != judged[key][run] for key in ("windows", "annotated")) or \
                reference["rows"][run]["sram_spec"] != judged["rows"][run]["sram_spec"]:
            stop("%s: the windows, annotation or bank enables differ between %s and %s"
                 % (run, judged["corner"]["name"], reference["corner"]["name"]))
    for key in ("commit", "estimate"):
        if reference[key] != judged[key]:
            stop("the %s of %s is not that of %s" % (key, reference["log"], judged["log"]))
    if reference["corner"]["period"] != judged["corner"]["period"]:
        stop("%s and %s differ in the clk period" % (judged["log"], reference["log"]))
measured = [judged] + ([reference] if reference else [])


# page
def table(caption, widths, headers, body):
    text = [".. list-table:: %s" % caption, "   :header-rows: 1", "   :widths: %s" % " ".join(map(str, widths)), ""]
    for row in [headers] + body:
        text += ["   * - %s" % row[0]] + ["     - %s" % cell for cell in row[1:]]
    return "\n".join(text)


def paragraph(text):
    return textwrap.fill(text, 118, break_on_hyphens=False)


def share(values):
    values = sorted(values)
    return values[0] if values[0] == values[-1] else "%s to %s" % (values[0], values[-1])


judged_name = judged["corner"]["name"]
groups = judged["groups"]

# OpenSTA gives the SRAM outputs no activity, even where the simulation annotates them, so their switching power
# comes out as exactly zero in every load. It is shown as not computed rather than as a zero.
uncounted = all(each["groups"][run]["srams"]["switching"] == 0.0 for each in measured for run in runs)
group_names = [("top", "Top cells"), ("tiles", "Eight tiles"), ("srams", "16 SRAMs (estimate)")]
power_rows = []
for run in runs:
    for key, label in group_names:
        figures = groups[run][key]
        shown = ["%.*f" % (3 if kind == "leakage" else 2, figures[kind]) for kind in kinds]
        if key == "srams" and uncounted:
            shown[1] = "not computed"
        shown.append("%.2f" % sum(figures.values()))
        if reference:
            shown.append("%.2f" % sum(reference["groups"][run][key].values()))
        power_rows.append(["``%s``" % run, label] + shown)
power_headers = ["Run", "Group"] + ["%s at %s" % (kind.capitalize(), judged_name) for kind in kinds + ["total"]]
if reference:
    power_headers.append("Total at %s" % reference["corner"]["name"])

load_rows = []
for run in runs:
    first, last, operations, beats = judged["windows"][run][:4]
    load_rows.append(["``%s``" % run, "%d to %d" % (first, last), str(operations), str(beats)])

ratio_rows = []
for each in measured:
    for run in runs:
        limit = target = ""
        if run in limits:
            limit = "%.0f%%" % limits[run] if each is judged else ""
            target = ("met" if each["ratios"][run] <= limits[run] else "missed") if each is judged else "reference"
        ratio_rows.append(["``%s``" % run, each["corner"]["name"], "%.2f" % each["groups"][run]["cells"],
                           "%.1f%%" % each["ratios"][run] if run in limits else "100%", limit, target])

databases = arguments.run_name + (" with the tiles of %s" % arguments.tile_run if arguments.tile_run else "")
mark = " (ESTIMATE)" if judged["estimate"] else ""
period = judged["corner"]["period"]
commit = judged["commit"]
coverage = share(["%.1f%%" % judged["annotated"][run] for run in runs])
verdicts = ["At %s the idle load takes %.1f%% of the workload's standard-cell power against the limit of %.0f%%, and "
            "two active lanes take %.1f%% against the limit of %.0f%%." % (judged_name, judged["ratios"]["idle"],
                                                                           limits["idle"], judged["ratios"]["two_lane"],
                                                                           limits["two_lane"])]
missed = [label for run, label in [("idle", "idle"), ("two_lane", "two-lane")] if judged["ratios"][run] > limits[run]]
if not missed:
    verdicts.append("Both targets are met.")
else:
    verdicts.append("The %s target%s missed." % (" and ".join(missed), "s are" if len(missed) > 1 else " is"))
if reference:
    verdicts.append("At %s, given for reference, they take %.1f%% and %.1f%%."
                    % (reference["corner"]["name"], reference["ratios"]["idle"], reference["ratios"]["two_lane"]))
    leakage = [sum(each["groups"]["idle"][key]["leakage"] for key in ("top", "tiles")) for each in measured]
    dynamic = [sum(each["groups"]["workload"][key][kind] for key in ("top", "tiles") for kind in kinds[:2])
               for each in measured]
    verdicts.append("Leakage is %.2f mW of the idle load's %.2f mW at %s against %.2f mW of %.2f mW at %s, and the "
                    "workload's internal and switching power is %.2f mW at %s against %.2f mW at %s."
                    % (leakage[0], groups["idle"]["cells"], judged_name, leakage[1],
                       reference["groups"]["idle"]["cells"], reference["corner"]["name"], dynamic[0], judged_name,
                       dynamic[1], reference["corner"]["name"]))
sram_count = groups["workload"]["sram_count"]
per_bank = share(["%.2f" % (sum(each["groups"][run]["srams"].values()) / sram_count) for each in measured
                  for run in runs])
scaled = ["%.1f mW for ``%s``" % (judged["rows"][run]["sram_spec"], run) for run in runs]
scaled = ", ".join(scaled[:-1]) + " and " + scaled[-1]
specification = "the specification (Power in the Architecture document)"
corner_names = " and ".join(each["corner"]["name"] for each in measured)
sources = []
for each in measured:
    sources.append(["Top cells and tiles", "OpenSTA's power report at the simulated activity, with the kit's %s "
                    "Liberty views" % each["corner"]["name"], point(each["corner"]), databases,
                    "%s (databases), %s (testbench)" % (arguments.commit, commit)])
sources += [
    ["SRAMs, Liberty view", "the kit's typical Liberty view of ``fakeram7_256x32`` in the same reports",
     corner_names, databases, "%s, %s" % (arguments.commit, commit)],
    ["SRAMs, %.1f mW a bank" % arguments.sram_mw, "%s, scaled by the simulated bank enables" % specification,
     point(judged["corner"]), databases, "%s, %s" % (arguments.commit, commit)],
    ["Limits of 15% and 40%", specification, point(judged["corner"]), "", ""]]

introduction = (
    "The power of ``vbp_top`` falls into three groups: the top's own standard cells, the eight ``vbp_tile`` "
    "instances and the %d ``fakeram7_256x32`` banks of the sample memory. The figures are taken on the final netlists "
    "and parasitics of run %s, built from commit %s, with a ``clk`` period of %s ps. The specification states its "
    "power limits at %s, so the ratios are judged at that corner."
    % (sram_count, databases, arguments.commit, period, point(judged["corner"])))
if reference:
    introduction += " The same figures at %s are given for reference. No other corner was measured." % (
        point(reference["corner"]))
simulation = (
    "Activity comes from one zero-delay simulation of each run under the testbench at commit %s, between the "
    "``POWER MARK`` lines of the run, so glitches are not counted. The simulation gives the activity of %s of the pins."
    % (commit, coverage))
if reference:
    simulation += (" Both corners read the same activity files and the same SPEF. The flow extracts one set of "
                   "parasitics, because the kit's extraction rules hold a single process corner, and timing reads it "
                   "at every corner.")

page = [
    ".. Generated by scripts/power_doc.py (make power-doc) from the reports of make power-ratios. Do not edit by hand.",
    "",
    "Power summary" + mark,
    "=============" + "=" * len(mark),
    "",
    paragraph(introduction),
    "",
    paragraph(simulation + " Power is in mW."),
    "",
]
if judged["estimate"]:
    page += [paragraph("Every figure on this page is an estimate, because the top had no extracted parasitics."), ""]
page += [
    table("Power by group (mW)", [12, 20] + [12] * (len(power_headers) - 2), power_headers, power_rows),
    "",
    paragraph(
        "The specification limits the standard-cell power of the top and its tiles in the idle and two-lane loads, "
        "as a share of the workload's. SRAM power is left out of these ratios. The three loads are measured over "
        "these windows."),
    "",
    table("Loads", [16, 20, 16, 16], ["Run", "Window (cycles)", "Operations", "LLR beats"], load_rows),
    "",
    table("Ratios", [14, 10, 20, 16, 12, 12],
          ["Run", "Corner", "Standard cells (mW)", "Of workload", "Limit", "Target"], ratio_rows),
    "",
    paragraph(" ".join(verdicts)),
    "",
    paragraph(
        "The SRAM figures are estimates, because the kit's SRAM is a placeholder with no layout and a Liberty "
        "view of flat energies, characterized at the typical corner only, which %s read. That view yields %s mW a "
        "bank at the simulated activity. It charges the clock pin on every edge, whether or not the bank is enabled, "
        "so the figure hardly follows the load. Sign-off's static IR-drop analysis adds %.1f mW a bank to that view's "
        "power, as %s gives, which is %.1f mW for the %d banks. Scaled by the share of each window in which the banks are enabled, that "
        "figure gives %s.%s"
        % ("both corners" if reference else "the measurement", per_bank, arguments.sram_mw, specification,
           arguments.sram_mw * sram_count, sram_count, scaled,
           " OpenSTA takes no activity for the SRAMs' read-data outputs, even where the simulation gives it, so the "
           "switching power of those nets is in no group." if uncounted else "")),
    "",
    paragraph(
        "The top's cells are summed over its {:,} leaf instances other than the SRAMs, and the tiles over the eight "
        "tile instances. In every run and at {} the three groups add up to the design total of the power report, and "
        "the first two to the standard-cell totals of ``make power-ratios``, within {:.1f}%.".format(
            groups["workload"]["top_count"], "both corners" if reference else judged_name, arguments.tolerance)),
    "",
    table("Sources", [18, 34, 16, 16, 16], ["Figure", "Source", "Corner", "Run", "Commit"], sources),
    "",
]
Path(arguments.out).write_text("\n".join(page))
print("power_doc: %s written from %s (run %s, commit %s)" % (arguments.out, ", ".join(str(each["log"].parent)
                                                                                      for each in measured),
                                                             arguments.run_name, arguments.commit))
