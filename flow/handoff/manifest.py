# List of the hand-off files with their commit and origin
import hashlib
import json
import subprocess
import sys
from pathlib import Path

handoff, origins_dir, runs = Path(sys.argv[1]), Path(sys.argv[2]), [Path(run) for run in sys.argv[3:]]


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


origins = {}
for record in sorted(origins_dir.glob("*.tsv")):
    for line in record.read_text().splitlines():
        target, origin = line.split("\t", 1)
        origins[Path(target).resolve()] = origin

# Files that a sign-off run judged, by content
judged = {}
lines = []
for run in runs:
    report = json.loads((run / "report.json").read_text())
    release = "with the release bars" if report["release"] else "without the release bars"
    lines.append(f"  {run}: {report['top']}, SIGNOFF {report['verdict']} {release}, signoff {report['version']}")
    for path, value in report["inputs"].items():
        judged.setdefault(value, f"the file {path} that the sign-off run {run} judged")

changed = git("status", "--porcelain", "--untracked-files=no")
header = [
    "Cancale-PFC hand-off",
    "",
    f"Commit {git('rev-parse', 'HEAD')} ({git('describe', '--always', '--dirty')}), "
    + (f"with {len(changed.splitlines())} tracked files changed in the checkout." if changed else "with a clean checkout."),
    "Sign-off runs whose reports are included:",
    *lines,
    "",
    "Notes for integration:",
    "  The SDC files are written for each mode and corner. Their port delays count from the register whose",
    "  clock arrival is nearest the mean (-reference_pin), and that register is picked again at each corner.",
    "  Times are in ps and capacitances in fF. The reasons for the exceptions stand as comments in the",
    "  committed constraints, which write_sdc does not carry over.",
    "  The timing runs behind the SDC files and the top's Liberty read the kit's sequential views with the",
    "  clock gates' falling GCLK arc made unconditional (flow/handoff/clock_gates.awk), as sign-off times them.",
    "  cpfc_cluster.lef draws the L outline as an OVERLAP polygon after the routing obstructions, which follow",
    "  the same L. The kit's technology LEF has its OVERLAP layer commented out, so with it a reader warns",
    "  and keeps only the routing obstructions.",
    "  Each level's Liberty was written one corner a run, from its flow SDC (scan controls free) with the",
    "  clock ports undriven. One SPEF serves every corner, since the kit has one set of extraction rules.",
    "  In the top's Liberty, min_clock_tree_path and max_clock_tree_path can end at a partition clock pin",
    "  and then leave out the partition's own clock latency, so they do not bound the registers' latency.",
    "",
    "Each file, its size in bytes, its SHA-256 and where it came from. A copy whose content equals a file",
    "that a sign-off run judged says so.",
    "",
]

rows = []
missing = []
for path in sorted(handoff.rglob("*")):
    if not path.is_file() or path.name == "MANIFEST.txt":
        continue
    origin = origins.get(path.resolve())
    if origin is None:
        missing.append(str(path))
        continue
    value = digest(path)
    if value in judged:
        origin += f"; equal to {judged[value]}"
    rows.append(f"{path.relative_to(handoff)}  {path.stat().st_size}  {value}\n    {origin}")

if missing:
    print("manifest FAILED: no origin recorded for " + ", ".join(missing))
    sys.exit(1)
(handoff / "MANIFEST.txt").write_text("\n".join(header + rows) + "\n")
print(f"manifest: {len(rows)} files in {handoff / 'MANIFEST.txt'}")
