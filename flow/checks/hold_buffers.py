"""Hold buffers of one level by the endpoints they feed and the drivers they follow."""

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# The readers come from the breakdown script beside this one. No bytecode is
# written, so that a run leaves nothing in the checkout.
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_breakdown import InputError, is_buffer, kit_lefs, read_lefs, read_verilog, register_kind, rst_table  # noqa: E402

HOLD_NAME = r"hold\d+"
SRAM_MASTER = r"fakeram.*|fakeregfile.*"

# Liberty
LIBERTY_TOKEN = re.compile(
    r"(?P<space>\s+|\\\r?\n)"
    r"|(?P<comment>/\*.*?\*/|//[^\n]*)"
    r"|(?P<string>\"(?:[^\"\\]|\\.)*\")"
    r"|(?P<symbol>[(){}:;,])"
    r"|(?P<word>[^\s(){}:;,\"\\]+)",
    re.S,
)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = defaultdict(list)
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def attribute(self, name, default=None):
        values = self.attributes.get(name)
        return values[0] if values else default


def unquote(text):
    return text[1:-1] if text.startswith('"') and text.endswith('"') else text


def read_liberty(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"no Liberty {path}")
    raw = path.read_bytes()
    text = (gzip.decompress(raw) if path.suffix == ".gz" else raw).decode()
    items = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.lastgroup not in ("space", "comment"):
            items.append(match.group(match.lastgroup))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise InputError(f"{path}:{line}: unparsed Liberty text '{text[position:position + 40]}'")

    index = 0

    def fail(message):
        raise InputError(f"{path}: {message} near token {index} '{items[index] if index < len(items) else 'end'}'")

    def body(group):
        nonlocal index
        while index < len(items) and items[index] != "}":
            name = items[index]
            index += 1
            if index >= len(items):
                fail("unfinished statement")
            if items[index] == ":":
                index += 1
                value = []
                while index < len(items) and items[index] not in (";", "}") and not (
                    index + 1 < len(items) and items[index + 1] in (":", "(") and value
                ):
                    value.append(unquote(items[index]))
                    index += 1
                if index < len(items) and items[index] == ";":
                    index += 1
                group.attributes[name].append(" ".join(value))
            elif items[index] == "(":
                index += 1
                arguments = []
                while index < len(items) and items[index] != ")":
                    if items[index] != ",":
                        arguments.append(unquote(items[index]))
                    index += 1
                index += 1
                if index < len(items) and items[index] == "{":
                    index += 1
                    child = Group(name, arguments)
                    body(child)
                    if index >= len(items) or items[index] != "}":
                        fail(f"group {name} is not closed")
                    index += 1
                    group.groups.append(child)
                else:
                    if index < len(items) and items[index] == ";":
                        index += 1
                    group.attributes[name].append(arguments)
            else:
                fail(f"statement {name} is not read")

    top = Group("file", [])
    body(top)
    if index != len(items):
        fail("text after the last group")
    libraries = top.children("library")
    if not libraries:
        raise InputError(f"{path}: no library group")
    return libraries[0]


def time_scale_ps(library):
    unit = library.attribute("time_unit", "1ns")
    match = re.fullmatch(r"(\d+)(ns|ps)", unit)
    if not match:
        raise InputError(f"Liberty {library.arguments}: time_unit '{unit}' is not read")
    return int(match.group(1)) * (1000.0 if match.group(2) == "ns" else 1.0)


def table_values(group):
    values = []
    for entry in group.attributes.get("values", []):
        for text in entry:
            values += [float(value) for value in text.replace(",", " ").split()]
    return values


def hold_constraints(library):
    scale = time_scale_ps(library)
    cells = {}
    for cell in library.children("cell"):
        pins = {}
        for group in cell.groups:
            if group.kind not in ("pin", "bus"):
                continue
            name = group.arguments[0]
            holds = []
            for holder in [group] + group.children("pin"):
                for timing in holder.children("timing"):
                    if timing.attribute("timing_type", "") not in ("hold_rising", "hold_falling"):
                        continue
                    for kind in ("rise_constraint", "fall_constraint"):
                        for table in timing.children(kind):
                            holds += [scale * value for value in table_values(table)]
            if holds:
                pins[name] = (min(holds), max(holds))
        cells[cell.arguments[0]] = pins
    return cells


def interpolate(axis, value):
    if value <= axis[0]:
        return 0, 0, 0.0
    for i in range(len(axis) - 1):
        if axis[i] <= value <= axis[i + 1]:
            return i, i + 1, (value - axis[i]) / (axis[i + 1] - axis[i])
    return len(axis) - 1, len(axis) - 1, 0.0


def cell_delay(library, cell_name, slew, load):
    scale = time_scale_ps(library)
    for cell in library.children("cell"):
        if cell.arguments[0] != cell_name:
            continue
        delays = []
        for pin in cell.children("pin"):
            for timing in pin.children("timing"):
                for kind in ("cell_rise", "cell_fall"):
                    for table in timing.children(kind):
                        if not table.attribute("index_1") or not table.attribute("index_2"):
                            raise InputError(f"{cell_name}: {kind} table without its own indices")
                        slews = [float(v) for v in table.attribute("index_1")[0].replace(",", " ").split()]
                        loads = [float(v) for v in table.attribute("index_2")[0].replace(",", " ").split()]
                        values = table_values(table)
                        if len(values) != len(slews) * len(loads):
                            raise InputError(f"{cell_name}: {kind} table is {len(values)} values")
                        i0, i1, fi = interpolate(slews, slew)
                        j0, j1, fj = interpolate(loads, load)

                        def at(i, j):
                            return values[i * len(loads) + j]

                        low = at(i0, j0) + fj * (at(i0, j1) - at(i0, j0))
                        high = at(i1, j0) + fj * (at(i1, j1) - at(i1, j0))
                        delays.append(scale * (low + fi * (high - low)))
        if not delays:
            raise InputError(f"{cell_name}: no delay table")
        return sum(delays) / len(delays)
    raise InputError(f"no cell {cell_name} in {library.arguments}")


# Endpoints and drivers
def endpoint_kind(netlist, masters, instance, pin):
    if not instance:
        return "output port"
    master_name = netlist.instances[instance]
    master = masters[master_name]
    if master["class"].startswith("BLOCK"):
        return "SRAM input pin" if re.fullmatch(SRAM_MASTER, master_name) else "partition input pin"
    kind = register_kind(master_name)
    if kind in ("scan flops", "flops", "latches"):
        if pin == "SI":
            return "scan flop SI"
        if pin == "SE":
            return "scan flop SE"
        if pin == "D":
            return "flop D"
        return f"other: register {pin}"
    if kind == "clock gates":
        return f"other: clock gate {pin}"
    return "other: logic gate input"


def driver_kind(netlist, masters, instance):
    if not instance:
        return "input port"
    master_name = netlist.instances[instance]
    if masters[master_name]["class"].startswith("BLOCK"):
        return "SRAM output" if re.fullmatch(SRAM_MASTER, master_name) else "partition output"
    if register_kind(master_name):
        return "register"
    if masters[master_name]["class"] in ("CORE TIEHIGH", "CORE TIELOW"):
        return "tie cell"
    return "logic"


def output_nets(netlist, instance):
    if not hasattr(netlist, "_outputs"):
        netlist._outputs = defaultdict(list)
        for net, drivers in netlist.drivers.items():
            for driver, _ in drivers:
                if driver:
                    netlist._outputs[driver].append(net)
    return netlist._outputs.get(instance, [])


def input_net(netlist, instance):
    if not hasattr(netlist, "_input"):
        netlist._input = {}
        for net, loads in netlist.loads.items():
            for load, pin in loads:
                if load and is_buffer(netlist.instances[load]):
                    netlist._input[load] = net
    return netlist._input.get(instance)


def forward_endpoints(netlist, instance):
    endpoints = set()
    pending = list(output_nets(netlist, instance))
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in netlist.loads.get(net, []):
            if load and is_buffer(netlist.instances[load]):
                pending.extend(output_nets(netlist, load))
            else:
                endpoints.add((load, pin))
    return endpoints


def timing_endpoint_kinds(netlist, masters, instance, memo):
    # A net's kinds are those of every register, macro, block or port pin in its
    # fan-out cone through buffers and combinational cells.
    kinds = set()
    for start in output_nets(netlist, instance):
        stack = [(start, False)]
        visiting = set()
        while stack:
            net, expanded = stack.pop()
            if net in memo and not expanded:
                continue
            cells = [(load, pin) for load, pin in netlist.loads.get(net, [])]
            through = [load for load, _ in cells if load and is_combinational(netlist, masters, load)]
            if not expanded:
                if net in visiting:
                    raise InputError(f"combinational loop through net {net}")
                visiting.add(net)
                stack.append((net, True))
                for load in through:
                    stack.extend((child, False) for child in output_nets(netlist, load) if child not in memo)
                continue
            found = set()
            for load, pin in cells:
                if load and is_combinational(netlist, masters, load):
                    for child in output_nets(netlist, load):
                        found |= memo[child]
                else:
                    found.add(endpoint_kind(netlist, masters, load, pin))
            memo[net] = frozenset(found)
            visiting.discard(net)
        kinds |= memo[start]
    return kinds


def is_combinational(netlist, masters, instance):
    master_name = netlist.instances[instance]
    return not masters[master_name]["class"].startswith("BLOCK") and register_kind(master_name) is None


def backward_driver(netlist, instance):
    current = instance
    for _ in range(10000):
        net = input_net(netlist, current)
        if net is None:
            raise InputError(f"buffer {current} has no input net")
        drivers = netlist.drivers.get(net, [])
        if not drivers:
            raise InputError(f"net {net} before hold buffer {instance} has no driver")
        driver, pin = drivers[0]
        if driver and is_buffer(netlist.instances[driver]):
            current = driver
            continue
        return driver, pin
    raise InputError(f"buffer loop through {instance}")


def bus_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF beside the kit's, such as a hardened block's")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty of the macros or blocks, for their hold figures")
    parser.add_argument("--cell-liberty", help="kit Liberty at the hold corner, for the delay of a buffer")
    parser.add_argument("--slew", type=float, default=10.0, help="input slew in ps for the buffer delays")
    parser.add_argument("--load", type=float, default=1.44, help="load in fF for the buffer delays")
    arguments = parser.parse_args()

    try:
        masters = read_lefs(kit_lefs() + [Path(path) for path in arguments.lef])
        netlist = read_verilog(arguments.verilog, masters)
        holds = {}
        for path in arguments.liberty:
            holds.update(hold_constraints(read_liberty(path)))

        hold_buffers = sorted(name for name in netlist.instances if re.fullmatch(HOLD_NAME, name))
        if not hold_buffers:
            raise InputError(f"{arguments.verilog}: no hold buffers")
        by_kind = Counter()
        by_timing_kind = Counter()
        by_port = Counter()
        memo = {}
        by_driver = Counter()
        cross = Counter()
        pins_of_kind = defaultdict(set)
        buffers_on_pin = Counter()
        for name in hold_buffers:
            if not is_buffer(netlist.instances[name]):
                raise InputError(f"{name} is a {netlist.instances[name]}, not a buffer")
            endpoints = forward_endpoints(netlist, name)
            kinds = sorted({endpoint_kind(netlist, masters, *endpoint) for endpoint in endpoints})
            kind = kinds[0] if len(kinds) == 1 else ("no load" if not kinds else "mixed: " + ", ".join(kinds))
            timing_kinds = sorted(timing_endpoint_kinds(netlist, masters, name, memo))
            by_timing_kind[timing_kinds[0] if len(timing_kinds) == 1 else ("no load" if not timing_kinds else "mixed: " + ", ".join(timing_kinds))] += 1
            driver, driver_pin = backward_driver(netlist, name)
            source = driver_kind(netlist, masters, driver)
            if not driver:
                by_port[bus_name(driver_pin)] += 1
            by_kind[kind] += 1
            by_driver[source] += 1
            cross[(kind, source)] += 1
            for endpoint in endpoints:
                pins_of_kind[endpoint_kind(netlist, masters, *endpoint)].add(endpoint)
                buffers_on_pin[endpoint] += 1

        groups = defaultdict(lambda: [0, set(), 0])
        for net, loads in netlist.loads.items():
            for instance, pin in loads:
                if instance and masters[netlist.instances[instance]]["class"].startswith("BLOCK"):
                    groups[(netlist.instances[instance], bus_name(pin))][0] += 1
        for (instance, pin), count in buffers_on_pin.items():
            if instance and masters[netlist.instances[instance]]["class"].startswith("BLOCK"):
                key = (netlist.instances[instance], bus_name(pin))
                groups[key][1].add((instance, pin))
                groups[key][2] += count
        for master_name, _ in groups:
            if master_name not in holds:
                raise InputError(f"{master_name} has no Liberty among --liberty, so its hold figures are unknown")

        delays = {}
        if arguments.cell_liberty:
            library = read_liberty(arguments.cell_liberty)
            flavour = re.search(r"_(RVT|LVT|SLVT)_", Path(arguments.cell_liberty).name)
            suffix = {"RVT": "R", "LVT": "L", "SLVT": "SL"}[flavour.group(1)] if flavour else "R"
            for cell in ["BUFx2"] + [f"HB{size}xp67" for size in range(1, 5)]:
                delays[cell] = cell_delay(library, f"{cell}_ASAP7_75t_{suffix}", arguments.slew, arguments.load)
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"hold_buffers FAILED: {error}")
        return 1

    total = len(hold_buffers)
    title = f"{netlist.module} ({arguments.verilog}): {total:,} hold buffers"
    print(title)
    print("=" * len(title))
    print()

    rows = [[master, f"{count:,}"] for master, count in Counter(netlist.instances[name] for name in hold_buffers).most_common()]
    print(rst_table(["Hold buffer master", "Buffers"], rows, "lr"))
    print()

    rows = []
    for kind, count in sorted(by_kind.items(), key=lambda item: -item[1]):
        pins = pins_of_kind.get(kind, set())
        per_pin = sum(buffers_on_pin[pin] for pin in pins)
        most = max((buffers_on_pin[pin] for pin in pins), default=0)
        mean = f"{per_pin / len(pins):.1f}" if pins and not kind.startswith("mixed") else ""
        rows.append([kind, f"{count:,}", f"{100.0 * count / total:.1f}%", f"{len(pins):,}" if mean else "", mean, most if mean else ""])
    print("Hold buffers by the endpoint pins they feed, through further buffers")
    print()
    print(rst_table(["Endpoint", "Buffers", "Share", "Pins", "Buffers a pin", "Most"], rows, "lrrrrr"))
    print()

    sources = [source for source, _ in sorted(by_driver.items(), key=lambda item: -item[1])]
    rows = []
    for kind, _ in sorted(by_kind.items(), key=lambda item: -item[1]):
        rows.append([kind] + [f"{cross[(kind, source)]:,}" for source in sources])
    rows.append(["all"] + [f"{by_driver[source]:,}" for source in sources])
    print("Hold buffers by endpoint and by the driver they follow, back through buffers")
    print()
    print(rst_table(["Endpoint"] + sources, rows, "l" + "r" * len(sources)))
    print()

    rows = [[kind, f"{count:,}", f"{100.0 * count / total:.1f}%"] for kind, count in sorted(by_timing_kind.items(), key=lambda item: -item[1])]
    print("Hold buffers by the register, macro, block and port pins they reach, through buffers and logic")
    print()
    print(rst_table(["Timing endpoint", "Buffers", "Share"], rows, "lrr"))
    print()

    if by_port:
        rows = [[port, f"{count:,}"] for port, count in sorted(by_port.items(), key=lambda item: (-item[1], item[0]))]
        print("Hold buffers that follow an input port, by port")
        print()
        print(rst_table(["Port", "Buffers"], rows, "lr"))
        print()

    if groups:
        rows = []
        for (master_name, pin), (connected, pins, count) in sorted(groups.items(), key=lambda item: (-item[1][2], item[0])):
            low, high = holds[master_name].get(pin, (None, None))
            figure = "none" if low is None else (f"{low:.1f}" if abs(high - low) < 0.05 else f"{low:.1f} to {high:.1f}")
            per_pin = f"{count / len(pins):.1f}" if pins else ""
            rows.append([master_name, pin, f"{connected:,}", f"{len(pins):,}", f"{count:,}", per_pin, figure])
        print("Macro and block input pins, with their Liberty hold constraint and the hold buffers that feed them")
        print()
        print(rst_table(["Master", "Pin", "Pins", "Pins fed", "Buffers", "Buffers a pin", "Hold (ps)"], rows, "llrrrrr"))
        print()

    if delays:
        rows = [[cell, f"{delay:.1f}", f"{delay / delays['BUFx2']:.2f}"] for cell, delay in delays.items()]
        print(f"Cell delay at the hold corner, {arguments.slew:g} ps input slew and {arguments.load:g} fF load ({Path(arguments.cell_liberty).name})")
        print()
        print(rst_table(["Cell", "Delay (ps)", "BUFx2 delays"], rows, "lrr"))
        print()

    print(f"hold_buffers PASS: {total:,} hold buffers traced to {sum(len(pins) for pins in pins_of_kind.values()):,} endpoint pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
