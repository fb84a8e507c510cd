# ==============================================================================
# check_handoff_views.py : the top's Liberty against netlist and timing
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict

# Both sides come from the same timer on the same parasitics, so they can
# differ only by rounding. Delays are held as 32-bit floats, which resolve a
# 10 ns figure (the register clock's setup edge) to about 0.001 ps, and the
# Liberty prints five decimals. A tenfold margin on that gives the limit.
TOLERANCE_PS = 0.01

COMPARED = ("setup_rising", "setup_falling", "hold_rising", "hold_falling", "rising_edge", "falling_edge")


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


# ------------------------------------------------------------------------------
# Liberty reader
# ------------------------------------------------------------------------------

# Line by line, as write_timing_model prints it. A line that fits none of the
# forms stops the check.
def read_liberty(path):
    with open(path) as stream:
        text = stream.read().replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("/*"):
            continue
        opening = re.fullmatch(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        simple = re.fullmatch(r'(\w+)\s*:\s*"?([^";]*?)"?\s*;?', line)
        complex_attribute = re.fullmatch(r'(\w+)\s*\((.*)\)\s*;', line)
        if opening:
            group = Group(opening.group(1), opening.group(2).strip())
            stack[-1].children.append(group)
            stack.append(group)
        elif line == "}":
            if len(stack) == 1:
                raise ValueError(f"{path}:{number}: unbalanced brace")
            stack.pop()
        elif simple:
            stack[-1].attributes[simple.group(1)] = simple.group(2).strip()
        elif complex_attribute:
            stack[-1].attributes[complex_attribute.group(1)] = complex_attribute.group(2)
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups left open")
    return root


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace("\\", " ").split(",") if value.strip()]


# ------------------------------------------------------------------------------
# Netlist ports
# ------------------------------------------------------------------------------

def netlist_ports(path, module):
    with open(path) as stream:
        text = stream.read()
    start = re.search(r"^module\s+" + re.escape(module) + r"\b", text, re.M)
    if not start:
        raise ValueError(f"{path}: no module {module}")
    end = text.find("endmodule", start.end())
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                             text[start.end():end], re.M):
        direction, msb, lsb, names = match.groups()
        for name in names.split(","):
            width = (int(msb), int(lsb)) if msb is not None else None
            ports[name.strip()] = (direction, width)
    if not ports:
        raise ValueError(f"{path}: module {module} declares no ports")
    return ports


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

verdicts = []


def report(check, count, findings, pass_text, fail_text):
    verdicts.append(not findings)
    if not findings:
        print(f"PASS  {check}: {pass_text}")
        return
    more = ", ..." if len(findings) > 5 else ""
    print(f"FAIL  {check}: {len(findings)} of {count} {fail_text}: {', '.join(findings[:5])}{more}")


def interpolate(axis, values, point):
    if len(axis) != len(values) or len(axis) < 2:
        raise ValueError("table and index differ in length")
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < point:
        upper += 1
    low, high = axis[upper - 1], axis[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (point - low) / (high - low)


def liberty_arcs(library, cell, scale):
    templates = {template.name: template for template in library.find("lu_table_template")}
    arcs = {}
    skipped = defaultdict(int)
    pins = cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]
    for pin in pins:
        capacitance = float(pin.attributes.get("capacitance", "0"))
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind not in COMPARED:
                skipped[kind] += 1
                continue
            clock = timing.attributes.get("related_pin", "")
            for table in timing.children:
                if table.kind.endswith("_transition"):
                    continue
                rf = {"rise_constraint": "rise", "fall_constraint": "fall",
                      "cell_rise": "rise", "cell_fall": "fall"}.get(table.kind)
                if rf is None:
                    raise ValueError(f"pin {pin.name}: unexpected table {table.kind}")
                values = numbers(table.attributes["values"])
                if table.name == "scalar":
                    value = values[0]
                else:
                    template = templates[table.name]
                    if template.attributes.get("variable_1") != "total_output_net_capacitance" or \
                            "variable_2" in template.attributes:
                        raise ValueError(f"pin {pin.name}: table {table.name} is not indexed by load alone")
                    axis = numbers(table.attributes.get("index_1", template.attributes["index_1"]))
                    value = interpolate(axis, values, capacitance)
                arcs[(kind, pin.name, clock, rf)] = value * scale
    return arcs, skipped


def read_figures(path):
    figures = {}
    bounded = {}
    ports = None
    ended = False
    status = None
    problems = []
    with open(path, errors="replace") as stream:
        for line in stream:
            line = line.rstrip("\n")
            if not line.startswith("VIEWS-"):
                continue
            fields = line.split()
            if fields[0] == "VIEWS-FIGURE" and len(fields) == 6:
                try:
                    figures[tuple(fields[1:5])] = float(fields[5])
                except ValueError:
                    problems.append(f"unparsed figure: {line}")
            elif fields[0] == "VIEWS-BOUND" and len(fields) == 3:
                bounded[fields[1]] = fields[2]
            elif fields[0] == "VIEWS-PORTS":
                ports = line
            elif fields[0] == "VIEWS-END":
                ended = True
            elif fields[0] == "VIEWS-EXIT" and len(fields) == 2:
                status = fields[1]
            else:
                problems.append(f"unparsed line: {line}")
    if status != "0":
        problems.append(f"sta ended with status {status if status is not None else 'unknown'}")
    if not ended:
        problems.append("the session did not reach its end")
    if ports is None:
        problems.append("no port line")
    return figures, bounded, ports, problems


def check(arguments):
    library = read_liberty(arguments.liberty)
    libraries = library.find("library")
    if len(libraries) != 1:
        print(f"FAIL  liberty: {len(libraries)} library groups in {arguments.liberty}")
        return 1
    library = libraries[0]
    cells = library.find("cell")
    if len(cells) != 1 or cells[0].name != arguments.cell:
        print(f"FAIL  liberty: cells {[cell.name for cell in cells]}, expected {arguments.cell} alone")
        return 1
    cell = cells[0]
    unit = library.attributes.get("time_unit", "")
    scale = {"1ps": 1.0, "1ns": 1000.0}.get(unit)
    if scale is None:
        print(f"FAIL  liberty: time unit '{unit}'")
        return 1

    # Ports, directions and bus widths
    ports = netlist_ports(arguments.netlist, arguments.cell)
    types = {group.name: group for group in library.find("type")}
    liberty_ports = {}
    for pin in cell.find("pin"):
        liberty_ports[pin.name] = (pin.attributes.get("direction"), None)
    members = []
    for bus in cell.find("bus"):
        bus_type = types.get(bus.attributes.get("bus_type"))
        width = (int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"])) if bus_type else ("?", "?")
        liberty_ports[bus.name] = (bus.attributes.get("direction"), width)
        expected = {f"{bus.name}[{bit}]" for bit in range(min(width), max(width) + 1)} if bus_type else set()
        found = {pin.name for pin in bus.find("pin")}
        if found != expected:
            members.append(f"{bus.name} holds {len(found)} bits of {len(expected)}")
    missing = [name for name in ports if name not in liberty_ports]
    extra = [name for name in liberty_ports if name not in ports]
    different = [f"{name} {liberty_ports[name][0]} {liberty_ports[name][1]}, netlist {ports[name][0]} {ports[name][1]}"
                 for name in ports if name in liberty_ports and liberty_ports[name] != ports[name]]
    bits = sum(abs(width[0] - width[1]) + 1 if width else 1 for _, width in ports.values())
    report("liberty ports", len(ports), missing + extra,
           f"{len(ports)} ports ({bits} bits) as in the netlist", "ports in one view only")
    report("liberty directions", len(ports), different,
           "every port has the netlist's direction and width", "ports differ")
    report("liberty bus bits", len(cell.find("bus")), members,
           "every bus holds each of its bits", "buses are incomplete")

    # Figures of the timing session
    figures, bounded, port_line, problems = read_figures(arguments.figures)
    if problems:
        for problem in problems[:5]:
            print(f"FAIL  timing: {problem}")
        print(f"LIBERTY CHECK FAIL ({arguments.corner})")
        return 1
    print(f"note  {port_line.split(' ', 1)[1]}")
    arcs, skipped = liberty_arcs(library, cell, scale)
    for kind, count in sorted(skipped.items()):
        print(f"note  {count} {kind} arcs are not compared")

    # write_timing_model turns a path that ends on a max_delay bound into a
    # setup value that counts the capture clock's latency, which the bound
    # (set with -ignore_clock_latency) leaves out. Such a port is listed with
    # its Liberty values and left out on both sides.
    for port, clocks in sorted(bounded.items()):
        values = [f"{key[0]} {key[3]} {value:.3f} ps" for key, value in sorted(arcs.items()) if key[1] == port]
        print(f"note  {port} not compared: paths to {clocks} end on a max_delay bound "
              f"(Liberty {', '.join(values) or 'no arc'})")
    arcs = {key: value for key, value in arcs.items() if key[1] not in bounded}
    figures = {key: value for key, value in figures.items() if key[1] not in bounded}

    only_liberty = sorted(" ".join(key) for key in arcs if key not in figures)
    only_timing = sorted(" ".join(key) for key in figures if key not in arcs)
    report("liberty arcs", len(arcs), only_liberty,
           f"each of {len(arcs)} values has its figure in the timing", "values have no path in the timing")
    report("timing arcs", len(figures), only_timing,
           f"each of {len(figures)} figures has its arc in the Liberty", "figures have no arc in the Liberty")

    clocks = port_line.split("clocks ", 1)[1].split(",") if "clocks " in port_line else []
    silent = sorted(name for name, (direction, width) in ports.items()
                    if width is None and name not in clocks and name not in bounded and
                    not any(key[1] == name for key in arcs) and not any(key[1] == name for key in figures))
    if silent:
        print(f"note  no arc and no timed path at {' '.join(silent)}")

    # Values by arc type
    groups = defaultdict(list)
    for key, value in arcs.items():
        if key in figures:
            groups[(key[0], key[3])].append((abs(figures[key] - value), figures[key] - value, key))
    for (kind, rf), entries in sorted(groups.items()):
        entries.sort(reverse=True)
        _, signed, key = entries[0]
        off = [f"{key[1]} {key[2]} timing {figures[key]:.3f} ps, Liberty {arcs[key]:.3f} ps"
               for size, _, key in entries if size > TOLERANCE_PS]
        report(f"{kind} {rf}", len(entries), off,
               f"{len(entries)} values within {TOLERANCE_PS} ps, largest difference {signed:+.4f} ps at {key[1]}",
               f"values differ by more than {TOLERANCE_PS} ps")

    compared = sum(len(entries) for entries in groups.values())
    failures = verdicts.count(False)
    if failures:
        print(f"LIBERTY CHECK FAIL ({arguments.corner}, {failures} of {len(verdicts)} checks)")
        return 1
    print(f"LIBERTY CHECK PASS ({arguments.corner}, {len(ports)} ports, {compared} values)")
    return 0


parser = argparse.ArgumentParser()
parser.add_argument("--liberty", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--figures", required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--cell", default="guadalope_sch")
arguments = parser.parse_args()
try:
    sys.exit(check(arguments))
except (OSError, ValueError, KeyError, IndexError) as error:
    print(f"FAIL  {error}")
    print(f"LIBERTY CHECK FAIL ({arguments.corner})")
    sys.exit(1)
