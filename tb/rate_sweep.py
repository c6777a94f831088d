# Header rate of random rule sets at six, seven and eight cores, through the cluster bench's rate_case run
import argparse
import concurrent.futures
import hashlib
import json
import random
import re
import subprocess
import sys
from pathlib import Path

HEADER_CYCLES_LIMIT = 21.0
LONG_RULE_CYCLES = 45
TURN_CHOICES = [-1, 1, 2, 3, 5, 8, 11, 14, 17, 19, 22]
ALONE_COUNT = 2
root = Path(__file__).resolve().parent.parent

parser = argparse.ArgumentParser(description="Run seeded random rule sets through the cluster bench and judge "
                                 "each header rate against the condition that the interface states.")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--sets", type=int, default=60)
parser.add_argument("--draw", choices=["tables", "lengths", "long"], default="tables",
                    help="three loops and a rule table, one drawn length a rule, or sets built round one to "
                         "three long rules")
parser.add_argument("--jobs", type=int, default=1, help="bench builds and runs at once")
parser.add_argument("--out", type=Path, default=root / "build" / "rate_sweep")
parser.add_argument("--rtl", type=Path, help="folder whose files replace the checkout's RTL files of the same name")
parser.add_argument("--bench", action="append", default=[], metavar="CORES=PATH",
                    help="a bench already built at that core count, used instead of a new build")
parser.add_argument("--timeout", type=int, default=1800, help="seconds a bench run may take")
args = parser.parse_args()
args.out = args.out.resolve()


def stop(text):
    print(f"rate sweep FAIL: {text}")
    sys.exit(1)


# Rule sets
# The estimate only filters the draw. Each set is judged by the core-cycles and
# the latency that its bench run prints.
def estimated_cycles(turns):
    return 2 if turns < 0 else 2 + 3 * turns


def draw_tables():
    cores = generator.choice([6, 7, 8])
    turns = [generator.choice(TURN_CHOICES) for _ in range(3)]
    rule_count = generator.randint(cores - 2, 2 * cores + 4)
    table = "".join(generator.choice("0012") for _ in range(rule_count))
    estimate = sum(estimated_cycles(turns[int(digit)]) for digit in table)
    if 10 * cores <= estimate <= 21 * cores:
        return {"cores": cores, "turns": turns, "table": table}
    return None


# A third of the rules take 26 to 65 cycles (8 to 21 turns) and the rest 5 to
# 17 (1 to 5 turns), in random order, which puts a long rule late in rule order
# in many sets.
def draw_lengths():
    cores = generator.choice([6, 7, 8])
    rule_count = generator.randint(3, 2 * cores)
    long_count = round(rule_count / 3)
    turns = [generator.randint(8, 21) for _ in range(long_count)]
    turns += [generator.randint(1, 5) for _ in range(rule_count - long_count)]
    generator.shuffle(turns)
    estimate = sum(estimated_cycles(count) for count in turns)
    if 0.75 * 21 * cores <= estimate <= 21 * cores:
        return {"cores": cores, "turns": turns, "table": "-"}
    return None


# One to three rules of 47 to 65 cycles (15 to 21 turns), up to four of 26 to
# 44 (8 to 14 turns) and 2 to 2 x N of 5 to 17, in random order, from 90% to
# 100% of 20 x N core-cycles. About half the sets hold one long rule, which
# tries the interface's condition near its edge.
def draw_long():
    cores = generator.choice([6, 7, 8])
    turns = [generator.randint(15, 21) for _ in range(generator.choice([1, 1, 2, 3]))]
    turns += [generator.randint(8, 14) for _ in range(generator.randint(0, 4))]
    turns += [generator.randint(1, 5) for _ in range(generator.randint(2, 2 * cores))]
    generator.shuffle(turns)
    estimate = sum(estimated_cycles(count) for count in turns)
    if 0.9 * 20 * cores <= estimate <= 20 * cores:
        return {"cores": cores, "turns": turns, "table": "-"}
    return None


# Rules of 45 cycles or more, counted from the loops' turns
def long_rules(rule_set):
    if rule_set["table"] == "-":
        lengths = [estimated_cycles(count) for count in rule_set["turns"]]
    else:
        lengths = [estimated_cycles(rule_set["turns"][int(digit)]) for digit in rule_set["table"]]
    return sum(length >= LONG_RULE_CYCLES for length in lengths)


generator = random.Random(args.seed)
draw = {"tables": draw_tables, "lengths": draw_lengths, "long": draw_long}[args.draw]
rule_sets = []
while len(rule_sets) < args.sets:
    rule_set = draw()
    if rule_set is not None:
        rule_sets.append(dict(rule_set, number=len(rule_sets) + 1))

# Bench sources, as make bench-six-cores takes them
design = json.loads((root / "designs" / "cluster.json").read_text())
rtl_files = []
replaced = []
for name in design["files"]:
    replacement = args.rtl / Path(name).name if args.rtl else None
    if replacement is not None and replacement.is_file():
        rtl_files.append(replacement.resolve())
        replaced.append(Path(name).name)
    else:
        rtl_files.append(root / name)
if args.rtl and not replaced:
    stop(f"{args.rtl} holds none of the design's RTL files")
sources = [root / "tb/cells/ICGx1_ASAP7_75t_R.sv", root / "rtl/models/fakeram_256x64.v",
           root / "rtl/models/fakeregfile_64x64.v"] + rtl_files + [root / name for name in design["bench"]["files"]]
rtl_text = f"checkout with {' '.join(replaced)} from {args.rtl.resolve()}" if replaced else "checkout"
print(f"rate sweep: seed {args.seed}, {args.sets} sets drawn as {args.draw}, RTL of the {rtl_text}")

# Benches
benches = {}
for item in args.bench:
    cores_text, _, path = item.partition("=")
    if not cores_text.isdigit() or not Path(path).is_file():
        stop(f"--bench {item} is not CORES=PATH of a built bench")
    benches[int(cores_text)] = Path(path).resolve()


# A bench is built again when the content of a source changes, since files
# copied back keep their old dates.
def build(cores):
    folder = args.out / f"bench_{cores}_cores"
    executable = folder / "bench"
    source_list = "".join(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {path}\n" for path in sources)
    recorded = folder / "sources.txt"
    if executable.is_file() and recorded.is_file() and recorded.read_text() == source_list:
        return executable
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "-CFLAGS", "-O1", f"+define+CPFC_BENCH_CORES={cores}",
               "--top-module", "cpfc_cluster_tb", "-Mdir", str(folder), "-o", "bench"] + [str(path) for path in sources]
    with open(folder / "build.log", "w") as log:
        built = subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0 or not executable.is_file():
        return None
    recorded.write_text(source_list)
    return executable


needed = sorted({rule_set["cores"] for rule_set in rule_sets} - set(benches))
with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
    for cores, executable in zip(needed, pool.map(build, needed)):
        if executable is None:
            log_path = args.out / f"bench_{cores}_cores" / "build.log"
            first_error = next((text for text in log_path.read_text().splitlines() if text.startswith("%Error")), "")
            stop(f"the bench at {cores} cores did not build ({log_path}): {first_error}")
        benches[cores] = executable
for cores in sorted(benches):
    print(f"bench at {cores} cores: {benches[cores]}")


# One set
def run(rule_set):
    turns = rule_set["turns"]
    if args.draw == "tables":
        rule_plusargs = [f"+turns0={turns[0]}", f"+turns1={turns[1]}", f"+turns2={turns[2]}",
                         f"+rules={rule_set['table']}"]
    else:
        rule_plusargs = [f"+turns={','.join(map(str, turns))}"]
    plusargs = ["+test=rate_case", f"+seed={args.seed}"] + rule_plusargs + [f"+alone={ALONE_COUNT}"]
    log = args.out / "logs" / f"{prefix}set_{rule_set['number']:04d}.log"
    result = dict(rule_set, latency=None, core_cycles=None, header_cycles=None)
    try:
        completed = subprocess.run([str(benches[rule_set["cores"]])] + plusargs, capture_output=True, text=True,
                                   timeout=args.timeout)
        output = completed.stdout + completed.stderr
        returncode = completed.returncode
    except subprocess.TimeoutExpired as timeout:
        output = (timeout.stdout or b"").decode(errors="replace") if isinstance(timeout.stdout, bytes) \
            else (timeout.stdout or "")
        returncode = None
    log.write_text(f"# {benches[rule_set['cores']]} {' '.join(plusargs)}\n{output}")

    latencies = [int(value) for value in re.findall(r"^rate_case: header \d+ alone, latency (\d+)$", output, re.M)]
    core_line = re.search(r"^model core cycles a header ([\d.]+) on (\d+) cores$", output, re.M)
    figures = re.findall(r"^FIGURE header_cycles ([\d.]+)$", output, re.M)
    verdicts = re.findall(r"^BENCH (PASS|FAIL.*)$", output, re.M)
    if len(latencies) == ALONE_COUNT:
        result["latency"] = max(latencies)
    if core_line:
        result["core_cycles"] = float(core_line.group(1))
    if len(figures) == 1:
        result["header_cycles"] = float(figures[0])

    # Judgement
    if returncode is None:
        result["result"] = f"error: no end within {args.timeout} s"
    elif len(verdicts) != 1:
        result["result"] = "error: no BENCH PASS or FAIL line"
    elif result["latency"] is None or result["core_cycles"] is None or result["header_cycles"] is None:
        result["result"] = "error: " + (verdicts[0] if verdicts[0] != "PASS" else "a figure is missing")
    elif int(core_line.group(2)) != rule_set["cores"]:
        result["result"] = f"error: the bench ran {core_line.group(2)} cores"
    elif verdicts[0] == "PASS" and returncode == 0 and result["header_cycles"] <= HEADER_CYCLES_LIMIT:
        result["result"] = "pass"
    elif verdicts[0].startswith("FAIL rate_case takes") and result["header_cycles"] > HEADER_CYCLES_LIMIT:
        result["result"] = "slow"
    else:
        result["result"] = f"error: BENCH {verdicts[0]}, exit code {returncode}"

    # Conditions
    result["held"] = result["required"] = False
    if result["latency"] is not None and result["core_cycles"] is not None:
        result["held"] = result["core_cycles"] <= 20 * rule_set["cores"] and result["latency"] + 3 <= 75 \
            and long_rules(rule_set) <= 1
        result["required"] = result["core_cycles"] <= 21 * rule_set["cores"] and result["latency"] + 3 <= 84
    return result


def number_text(value, digits):
    return "-" if value is None else f"{value:.{digits}f}"


def line(result):
    condition = "held" if result["held"] else "required" if result["required"] else "outside"
    if result["result"].startswith("error"):
        condition = "-"
    return (f"{result['number']:<5} {result['cores']:<6} {','.join(map(str, result['turns'])):<{turns_width}} "
            f"{result['table']:<{table_width}} {number_text(result['latency'], 0):>7} {number_text(result['core_cycles'], 2):>11} "
            f"{number_text(result['header_cycles'], 2):>13}  {condition:<9} {result['result']}")


# The default draw keeps its file names, and the other draw's files carry its
# name, so that both can share one folder.
prefix = "" if args.draw == "tables" else f"{args.draw}_"
turns_width = max([10] + [len(",".join(map(str, rule_set["turns"]))) for rule_set in rule_sets])
table_width = 21 if args.draw == "tables" else 5
(args.out / "logs").mkdir(parents=True, exist_ok=True)
results_path = args.out / f"{prefix}results_seed_{args.seed}.txt"
results = []
with open(results_path, "w") as results_file, concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
    results_file.write(f"# seed {args.seed}, {args.sets} sets drawn as {args.draw}, RTL of the {rtl_text}\n")
    heading = (f"{'set':<5} {'cores':<6} {'turns':<{turns_width}} {'rules':<{table_width}} {'latency':>7} {'core_cycles':>11} "
               f"{'header_cycles':>13}  {'condition':<9} result")
    results_file.write(heading + "\n")
    print(heading)
    for result in pool.map(run, rule_sets):
        results.append(result)
        results_file.write(line(result) + "\n")
        results_file.flush()
        print(line(result), flush=True)

# Summary
judged = [result for result in results if not result["result"].startswith("error")]
errors = [result for result in results if result["result"].startswith("error")]
rows = [("20 x N, L + 3 <= 75, one long rule (held)", [result for result in judged if result["held"]]),
        ("21 x N core-cycles, L + 3 <= 84 (required)", [result for result in judged if result["required"]]),
        ("All judged sets", judged)]
summary = [f"{'Condition':<45} {'Sets':>5} {'Over 21':>8} {'Slowest':>8}"]
for title, members in rows:
    slowest = max((result["header_cycles"] for result in members), default=None)
    slow = sum(result["header_cycles"] > HEADER_CYCLES_LIMIT for result in members)
    summary.append(f"{title:<45} {len(members):>5} {slow:>8} {number_text(slowest, 2):>8}")
summary.append(f"Bench runs that could not be judged: {len(errors)}")
held_slow = [result for result in rows[0][1] if result["header_cycles"] > HEADER_CYCLES_LIMIT]
reasons = []
if errors:
    reasons.append(f"{len(errors)} of {len(results)} bench runs could not be judged, the first of them set "
                   f"{errors[0]['number']}")
if held_slow:
    reasons.append(f"{len(held_slow)} of {len(rows[0][1])} sets inside the held condition run slower than 21 cycles "
                   f"a header")
if not rows[0][1]:
    reasons.append("no set fell inside the held condition")
verdict = f"rate sweep FAIL: {'; '.join(reasons)}" if reasons else "rate sweep PASS"
summary.append(verdict)
(args.out / f"{prefix}summary_seed_{args.seed}.txt").write_text("\n".join(summary) + "\n")
print()
print("\n".join(summary))
print(f"results in {results_path}")
sys.exit(1 if reasons else 0)
