"""Placed cells of one level by class and by the flow step that added them."""

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


class InputError(Exception):
    pass


# Kit views
def kit_lefs():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise InputError("FLOW_HOME is not set")
    lef = Path(flow_home) / "platforms/asap7/lef"
    names = [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
    names += ["fakeram_256x64.lef", "fakeregfile_64x64.lef"]
    return [lef / name for name in names]


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise InputError(f"no LEF {path}")
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": "", "pins": {}}
                masters[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL"}
                macro["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                pin = None
    if not masters:
        raise InputError("the LEF files hold no MACRO")
    return masters


# DEF components
def def_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def_components(path):
    text = Path(path).read_text()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise InputError(f"{path}: no COMPONENTS section")
    declared = int(match.group(1))
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    components = []
    for statement in match.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        fields = statement.split()
        if fields[0] != "-" or len(fields) < 3:
            raise InputError(f"{path}: unreadable component '{statement[:80]}'")
        components.append((def_name(fields[1]), fields[2]))
    if len(components) != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared}, the section lists {len(components)}")
    return (design.group(1) if design else ""), components


# Structural Verilog as OpenROAD writes it
TOKEN = re.compile(
    r"(?P<space>\s+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<constant>\d*'[bBoOdDhH][0-9a-fA-FxXzZ_]+)"
    r"|(?P<number>\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>[()\[\]{},;.:])",
    re.S,
)


def tokens(text, path):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise InputError(f"{path}:{line}: unparsed text '{text[position:position + 40]}'")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            result.append((kind, match.group(kind), position))
        position = match.end()
    return result


class Netlist:
    def __init__(self):
        self.module = ""
        self.ports = {}
        self.instances = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)


def read_verilog(path, masters):
    try:
        return parse_verilog(path, masters)
    except IndexError:
        raise InputError(f"{path}: the file ends inside a statement") from None


def parse_verilog(path, masters):
    text = Path(path).read_text()
    items = tokens(text, path)
    netlist = Netlist()
    index = 0

    def where(at):
        return f"{path}:{text.count(chr(10), 0, items[min(at, len(items) - 1)][2]) + 1}"

    def expect(value):
        nonlocal index
        if index >= len(items) or items[index][1] != value:
            found = items[index][1] if index < len(items) else "end of file"
            raise InputError(f"{where(index)}: expected '{value}', found '{found}'")
        index += 1

    def identifier():
        nonlocal index
        kind, value, _ = items[index]
        if kind == "escaped":
            value = value[1:]
        elif kind != "name":
            raise InputError(f"{where(index)}: expected a name, found '{value}'")
        index += 1
        return value

    def reference():
        nonlocal index
        kind = items[index][0]
        if kind == "constant":
            index += 1
            return None
        name = identifier()
        if index < len(items) and items[index][1] == "[":
            index += 1
            bit = items[index][1]
            if items[index][0] != "number":
                raise InputError(f"{where(index)}: part-select '{bit}' is not read")
            index += 1
            expect("]")
            name = f"{name}[{bit}]"
        return name

    def expression():
        nonlocal index
        if items[index][1] == ")":
            return []
        if items[index][1] == "{":
            index += 1
            bits = [reference()]
            while items[index][1] == ",":
                index += 1
                bits.append(reference())
            expect("}")
            return bits
        return [reference()]

    def declaration(direction):
        nonlocal index
        index += 1
        bits = None
        if items[index][1] == "[":
            index += 1
            high = int(items[index][1])
            index += 1
            expect(":")
            low = int(items[index][1])
            index += 1
            expect("]")
            step = 1 if high >= low else -1
            bits = list(range(high, low - step, -step))
        while True:
            name = identifier()
            if direction != "wire":
                names = [name] if bits is None else [f"{name}[{bit}]" for bit in bits]
                for port in names:
                    netlist.ports[port] = direction
                    if direction == "input":
                        netlist.drivers[port].append(("", port))
                    elif direction == "output":
                        netlist.loads[port].append(("", port))
                    else:
                        raise InputError(f"{where(index)}: inout port {port} is not read")
            if items[index][1] == ",":
                index += 1
                continue
            expect(";")
            return

    if not items or items[0][1] != "module":
        raise InputError(f"{path}: no module")
    index = 1
    netlist.module = identifier()
    expect("(")
    while items[index][1] != ")":
        index += 1
    index += 1
    expect(";")

    while True:
        if index >= len(items):
            raise InputError(f"{path}: no endmodule")
        keyword = items[index][1]
        if keyword == "endmodule":
            index += 1
            break
        if keyword in ("input", "output", "inout", "wire"):
            declaration(keyword)
            continue
        if items[index][0] not in ("name", "escaped") or keyword in ("assign", "module", "reg", "supply0", "supply1", "tri"):
            raise InputError(f"{where(index)}: statement '{keyword}' is not read")

        master_name = identifier()
        instance = identifier()
        master = masters.get(master_name)
        if master is None:
            raise InputError(f"{where(index)}: master {master_name} of {instance} is in no LEF")
        if instance in netlist.instances:
            raise InputError(f"{where(index)}: instance {instance} appears twice")
        netlist.instances[instance] = master_name
        expect("(")
        while items[index][1] == ".":
            index += 1
            pin = identifier()
            expect("(")
            nets = expression()
            expect(")")
            if len(nets) == 1 and pin in master["pins"]:
                pins = [pin]
            else:
                bus = sorted(
                    (int(match.group(1)) for match in (re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name) for name in master["pins"]) if match),
                    reverse=True,
                )
                if nets and len(bus) != len(nets):
                    raise InputError(f"{where(index)}: {instance}/{pin} has {len(nets)} bits, {master_name} has {len(bus)}")
                pins = [f"{pin}[{bit}]" for bit in bus]
            for bit_pin, net in zip(pins, nets):
                if bit_pin not in master["pins"]:
                    raise InputError(f"{where(index)}: {master_name} has no pin {bit_pin}")
                if net is None:
                    continue
                direction = master["pins"][bit_pin]["direction"]
                if direction == "OUTPUT":
                    netlist.drivers[net].append((instance, bit_pin))
                elif direction == "INPUT":
                    netlist.loads[net].append((instance, bit_pin))
                else:
                    raise InputError(f"{where(index)}: {master_name}/{bit_pin} has direction '{direction}'")
            if items[index][1] == ",":
                index += 1
        expect(")")
        expect(";")

    if index != len(items):
        raise InputError(f"{where(index)}: text after endmodule")
    for net, drivers in netlist.drivers.items():
        if len(drivers) > 1:
            raise InputError(f"{path}: net {net} has {len(drivers)} drivers")
    return netlist


# Cell kinds by master
def is_buffer(master):
    return re.match(r"BUFx", master) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)x", master) is not None


def register_kind(master):
    if re.match(r"SDF", master):
        return "scan flops"
    if re.match(r"(DFF|ASYNC_DFF)", master):
        return "flops"
    if re.match(r"(DHL|DLL)", master):
        return "latches"
    if re.match(r"ICG", master):
        return "clock gates"
    return None


REGISTER_STEPS = {
    "scan flops": "synthesis, swapped to scan flops after the floorplan",
    "flops": "synthesis, flops without scan",
    "latches": "synthesis, latches",
    "clock gates": "synthesis, clock gates",
}


# Clock network
# Clock sinks are the kit's pins with USE CLOCK and the block pins that the
# tree stages take off the net: the SRAM clocks and the partition's clk. The
# macro LEFs mark none of them as clocks.
BLOCK_CLOCK_PINS = {"clk", "wclk", "rclk"}


def clock_tree_cells(netlist, masters):
    pending = []
    for net, loads in netlist.loads.items():
        for instance, pin in loads:
            if not instance:
                continue
            master = masters[netlist.instances[instance]]
            if master["pins"][pin]["use"] == "CLOCK" or (master["class"] == "BLOCK" and pin in BLOCK_CLOCK_PINS):
                pending.append(net)
                break

    seen = set()
    cells = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.drivers.get(net, []):
            if not instance:
                continue
            master = netlist.instances[instance]
            if is_buffer(master) or is_inverter(master):
                cells.add(instance)
                pending.extend(inputs_of(netlist, instance))
            elif register_kind(master) == "clock gates":
                pending.extend(net for net, pin in input_nets(netlist, instance) if pin == "CLK")
    return cells


def input_nets(netlist, instance):
    if not hasattr(netlist, "_inputs"):
        netlist._inputs = defaultdict(list)
        for net, loads in netlist.loads.items():
            for load, pin in loads:
                if load:
                    netlist._inputs[load].append((net, pin))
    return netlist._inputs.get(instance, [])


def inputs_of(netlist, instance):
    return [net for net, _ in input_nets(netlist, instance)]


# Classes and the steps that add them
PLACED_CLASSES = ["logic", "registers", "clock tree", "hold buffers", "repair buffers"]
PHYSICAL_CLASSES = ["taps", "fill and decap", "macros and blocks"]

# Instance names given by the tools and by the flow's own scripts
BUFFER_RULES = [
    ("hold buffers", r"hold\d+", "repair_timing -hold, every stage from placement to the ECO"),
    ("repair buffers", r"(input|output)\d+", "buffer_ports at placement"),
    ("repair buffers", r"place\d+", "repair_design inside timing-driven global placement"),
    ("repair buffers", r"(wire|load_slew|max_length|max_cap|fanout)\d+", "repair_design"),
    # repair_timing names its first load-splitting buffer "split", without a number.
    ("repair buffers", r"(rebuffer|split)\d*", "repair_timing -setup"),
    ("repair buffers", r"slew_eco_buffer_\d+", "slew ECO (flow/cluster/slew_eco.tcl)"),
    ("repair buffers", r"long_wire_buffer_\d+", "slew ECO's long-wire buffers (flow/cluster/slew_eco.tcl)"),
    ("clock tree", r"clkbuf_.*", "clock_tree_synthesis"),
    ("clock tree", r"clkload\d+", "clock_tree_synthesis dummy loads"),
    ("clock tree", r"delaybuf_.*", "clock_tree_synthesis latency buffers"),
    ("clock tree", r".*_macro_clock_buffer", "SRAM clock buffers (flow/partition/cts.tcl)"),
    ("clock tree", r"partition_clock_root|.*_partition_clock_buffer", "partition clock branch (flow/cluster/cts.tcl)"),
    ("clock tree", r".*_clock_delay\d*", "clock balance buffers (flow/cluster/clock_report.tcl)"),
    ("clock tree", r"clock_slew_buffer_\d+", "clock pin slew buffers (flow/cluster/eco.tcl)"),
    ("clock tree", r"clock_far_buffer_\d+", "far clock-leaf loads (flow/cluster/slew_eco.tcl)"),
]
SYNTHESIS_NAME = r"_\d+_"
CLONE_NAME = r"clone\d+"


def classify(name, master_name, masters, clock_cells):
    master = masters.get(master_name)
    if master is None:
        raise InputError(f"{name}: master {master_name} is in no LEF")
    lef_class = master["class"]
    if lef_class.startswith("BLOCK"):
        return "macros and blocks", master_name
    if lef_class == "CORE WELLTAP" or "ENDCAP" in lef_class:
        return "taps", master_name
    if lef_class == "CORE SPACER":
        return "fill and decap", "DECAP" if master_name.startswith("DECAP") else "FILLER"

    kind = register_kind(master_name)
    if kind:
        return "registers", REGISTER_STEPS[kind]

    for cell_class, pattern, step in BUFFER_RULES:
        if re.fullmatch(pattern, name):
            if not (is_buffer(master_name) or is_inverter(master_name)):
                raise InputError(f"{name}: named as a buffer of '{step}' but its master is {master_name}")
            if cell_class == "clock tree" and clock_cells is not None and name not in clock_cells:
                raise InputError(f"{name}: named as a clock-tree cell but drives no clock pin")
            if cell_class != "clock tree" and clock_cells is not None and name in clock_cells:
                if step == "repair_design":
                    return "clock tree", "repair_clock_nets, under repair_design's names"
                return "clock tree", f"{step}, on the clock network"
            return cell_class, step

    if re.fullmatch(SYNTHESIS_NAME, name) or re.fullmatch(CLONE_NAME, name):
        if clock_cells is not None and name in clock_cells:
            return "clock tree", "synthesized buffers on the clock network"
        step = "synthesis" if re.fullmatch(SYNTHESIS_NAME, name) else "repair_timing clones"
        if is_buffer(master_name):
            return "logic", f"{step}, buffers"
        if is_inverter(master_name):
            return "logic", f"{step}, inverters"
        if lef_class in ("CORE TIEHIGH", "CORE TIELOW"):
            return "logic", f"{step}, tie cells"
        return "logic", f"{step}, gates"
    return None, None


def breakdown(components, masters, clock_cells):
    counts = Counter()
    steps = Counter()
    unmatched = []
    for name, master_name in components:
        cell_class, step = classify(name, master_name, masters, clock_cells)
        if cell_class is None:
            unmatched.append(f"{name} ({master_name})")
            continue
        counts[cell_class] += 1
        steps[(cell_class, step)] += 1
    return counts, steps, unmatched


# Tables
def rst_table(header, rows, align):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.rjust(widths[column]) if align[column] == "r" else text.ljust(widths[column]))
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def share(count, total):
    return f"{100.0 * count / total:.1f}%" if total else "-"


def report(title, counts, steps, placed):
    lines = [title, "=" * len(title), ""]
    rows = [[cell_class, f"{counts[cell_class]:,}", share(counts[cell_class], placed)] for cell_class in PLACED_CLASSES]
    rows.append(["placed cells", f"{placed:,}", share(placed, placed)])
    for cell_class in PHYSICAL_CLASSES:
        rows.append([f"{cell_class} (not counted)", f"{counts[cell_class]:,}", ""])
    lines += [rst_table(["Class", "Cells", "Share"], rows, "lrr"), ""]

    rows = []
    for cell_class in PLACED_CLASSES:
        for (step_class, step), count in sorted(steps.items(), key=lambda item: -item[1]):
            if step_class == cell_class:
                rows.append([cell_class, step, f"{count:,}", share(count, placed)])
    lines += [rst_table(["Class", "Added by", "Cells", "Share"], rows, "llrr"), ""]
    return "\n".join(lines)


def expected_placed(arguments):
    if arguments.placed_cells is not None:
        return arguments.placed_cells, "--placed-cells"
    if arguments.report:
        figures = json.loads(Path(arguments.report).read_text()).get("figures", {})
        if "placed_cells" not in figures:
            raise InputError(f"{arguments.report}: no placed_cells figure")
        return int(figures["placed_cells"]), arguments.report
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--verilog", help="netlist of the same database, for the clock network")
    parser.add_argument("--lef", action="append", default=[], help="LEF beside the kit's, such as a hardened block's")
    parser.add_argument("--placed-cells", type=int, help="sign-off's placed_cells figure to match")
    parser.add_argument("--report", help="sign-off report.json that holds placed_cells")
    arguments = parser.parse_args()

    try:
        masters = read_lefs(kit_lefs() + [Path(path) for path in arguments.lef])
        design, components = read_def_components(arguments.def_file)

        clock_cells = None
        if arguments.verilog:
            netlist = read_verilog(arguments.verilog, masters)
            placed_names = {name: master for name, master in components}
            if placed_names != netlist.instances:
                missing = set(placed_names) ^ set(netlist.instances)
                changed = [name for name in placed_names if netlist.instances.get(name, placed_names[name]) != placed_names[name]]
                raise InputError(
                    f"the netlist is not the DEF's: {len(missing)} instances in one only, {len(changed)} with another master"
                )
            clock_cells = clock_tree_cells(netlist, masters)

        counts, steps, unmatched = breakdown(components, masters, clock_cells)
        expected, source = expected_placed(arguments)
    except (InputError, OSError, ValueError) as error:
        print(f"cell_breakdown FAILED: {error}")
        return 1

    placed = len(components) - sum(counts[cell_class] for cell_class in PHYSICAL_CLASSES)
    print(report(f"{design} ({arguments.def_file})", counts, steps, placed))

    faults = []
    for name in unmatched[:20]:
        faults.append(f"no class for {name}")
    if len(unmatched) > 20:
        faults.append(f"{len(unmatched) - 20} more instances without a class")
    classified = sum(counts[cell_class] for cell_class in PLACED_CLASSES)
    if classified != placed:
        faults.append(f"the classes hold {classified:,} cells, the placed count is {placed:,}")
    if expected is not None and expected != placed:
        faults.append(f"placed count {placed:,} differs from {expected:,} ({source})")
    if clock_cells is None:
        print("note: no netlist given, so clock-tree cells are taken by name only")

    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        print("cell_breakdown FAILED")
        return 1
    matched = f", equal to {source}" if expected is not None else ""
    print(f"cell_breakdown PASS: {placed:,} placed cells in {len(PLACED_CLASSES)} classes{matched}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
