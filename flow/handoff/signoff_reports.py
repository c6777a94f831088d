# Timing and IR-drop reports of one level, taken from its sign-off run
import json
import re
import shutil
import sys
from pathlib import Path

level, run, output, origins = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3]), Path(sys.argv[4])
report_files = ["setup.rpt", "hold.rpt", "min_pulse_width.rpt", "min_period.rpt",
                "max_slew.rpt", "max_capacitance.rpt", "max_fanout.rpt", "max_skew.rpt"]
copied = []


def fail(text):
    print(f"signoff reports FAILED: {text}")
    sys.exit(1)


def copy(source, target):
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, target)
    copied.append((target, f"copy of {source}"))


report_path = run / "report.json"
if not report_path.is_file():
    fail(f"{report_path} is missing")
report = json.loads(report_path.read_text())
if report.get("top") != f"cpfc_{level}":
    fail(f"{report_path} is a run of {report.get('top')}, not cpfc_{level}")
copy(report_path, output / "signoff_report.json")
verdict = f"verdict {report['verdict']}, release bars {'applied' if report['release'] else 'not applied'}, signoff {report['version']}"

# Worst paths and totals
modes = sorted(path.name for path in (run / "timing").iterdir() if path.is_dir()) if (run / "timing").is_dir() else []
if not modes:
    fail(f"{run / 'timing'} holds no mode")
rows = []
for mode in modes:
    for corner in ("SS", "TT", "FF"):
        folder = run / "timing" / mode / corner
        table = folder / "sta.tsv"
        if not table.is_file():
            fail(f"{table} is missing")
        for name in report_files:
            if (folder / name).is_file():
                copy(folder / name, output / "timing" / mode / corner / name)
            elif name in ("setup.rpt", "hold.rpt"):
                fail(f"{folder / name} is missing")
        slacks = {"setup": [], "hold": []}
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "slack":
                continue
            side = "setup" if fields[1] == "max" else "hold"
            slacks[side].append(float(fields[4]))
        if not slacks["setup"] or not slacks["hold"]:
            fail(f"{table} has no endpoint slacks")
        row = [mode, corner]
        for side in ("setup", "hold"):
            values = slacks[side]
            negative = [value for value in values if value < 0]
            row += [f"{1000 * min(values):.1f}", f"{1000 * sum(negative):.1f}", str(len(values)), str(len(negative))]
        rows.append(row)

header = ["mode", "corner", "setup WNS ps", "setup TNS ps", "endpoints", "failing",
          "hold WNS ps", "hold TNS ps", "endpoints", "failing"]
widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
lines = [f"Timing of cpfc_{level} from the sign-off run {run} ({verdict}).",
         "Each endpoint's worst slack at each mode and corner, with the SPEF, SDC and derates of that run.",
         "Worst paths are in timing/MODE/CORNER/setup.rpt and hold.rpt.", ""]
lines.append("  ".join(text.rjust(width) for text, width in zip(header, widths)))
lines += ["  ".join(text.rjust(width) for text, width in zip(row, widths)) for row in rows]
summary = output / "timing_summary.txt"
summary.write_text("\n".join(lines) + "\n")
copied.append((summary, f"made by flow/handoff/signoff_reports.py from {run}/timing/*/*/sta.tsv"))

# Drop per rail and its supply sources
ir = report["checks"].get("ir")
if ir is None or ir["status"] != "pass":
    fail(f"the ir check of {report_path} did not pass")
lines = [f"Static IR drop of cpfc_{level} from the sign-off run {run} ({verdict}).", ""]
lines += [f"  {item['name']}: {item['text']}" for item in ir["items"]]
lines += [f"  note: {note}" for note in ir["notes"]]
lines.append("")
for log in sorted((run / "ir").glob("*.log")):
    rail = log.stem
    copy(log, output / "ir" / log.name)
    text = log.read_text()
    figures = {key: re.search(rf"^{key}\s*:\s*(\S+)", text, re.M) for key in
               ("Supply voltage", "Total power", "Worstcase IR drop", "Percentage drop")}
    if None in figures.values():
        fail(f"{log} has no drop report")
    script = (run / "ir" / f"{rail}.tcl").read_text()
    found = re.search(r"^set ::so::sources \[list (.*)\]$", script, re.M)
    if found is None:
        fail(f"{run / 'ir' / (rail + '.tcl')} names no supply sources")
    sources = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', found.group(1))
    if not sources:
        fail(f"no supply sources could be read for {rail}")
    layers = sorted({source[0] for source in sources})
    lines.append(f"  {rail}: {figures['Worstcase IR drop'].group(1)} V worst drop ({figures['Percentage drop'].group(1)} %) "
                 f"at {figures['Supply voltage'].group(1)} V and {figures['Total power'].group(1)} W, "
                 f"fed at {len(sources)} sources on {' '.join(layers)} (ir/{rail}_sources.txt)")
    table = ["layer  x0 um  y0 um  x1 um  y1 um"]
    table += [f"{layer}  " + "  ".join(f"{int(value) / 1000:.3f}" for value in box) for layer, *box in sources]
    source_file = output / "ir" / f"{rail}_sources.txt"
    source_file.write_text("\n".join(table) + "\n")
    copied.append((source_file, f"made by flow/handoff/signoff_reports.py from the supply sources of {run}/ir/{rail}.tcl"))
summary = output / "ir_summary.txt"
summary.write_text("\n".join(lines) + "\n")
copied.append((summary, f"made by flow/handoff/signoff_reports.py from {report_path} and {run}/ir"))

origins.write_text("".join(f"{target}\t{origin}\n" for target, origin in copied))
print(f"signoff reports: {level} from {run}, {len(copied)} files in {output}")
