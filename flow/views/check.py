#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")

# A view may differ from flat timing by at most the specification's hold uncertainty, the smaller
# margin that the chip's own timing adds to every path. It can be tightened, never loosened.
TOLERANCE_NS = 0.05


class Unreadable(Exception):
    pass


# LIBERTY
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*")|([A-Za-z0-9_.+\-\[\]!$/]+)|([(){}:;,])', re.S)


def liberty_tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"{path}:{line}: unparsed text {text[position:position + 30]!r}")
        token = match.group(1) or match.group(2) or match.group(3)
        if token:
            yield token, line
        line += match.group(0).count("\n")
        position = match.end()


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    tokens = list(liberty_tokens(Path(path).read_text(), path))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise Unreadable(f"{path}: ends inside a group")
        token, line = tokens[index]
        if expected is not None and token != expected:
            raise Unreadable(f"{path}:{line}: expected {expected!r}, found {token!r}")
        index += 1
        return token, line

    def statements(group):
        nonlocal index
        while True:
            token, line = take()
            if token == "}":
                return
            if token in "(){}:;,":
                raise Unreadable(f"{path}:{line}: unexpected {token!r}")
            following, _ = take()
            if following == ":":
                value, value_line = take()
                group.attributes[token] = unquote(value)
                # A simple attribute may end at the end of its line instead of a semicolon.
                if index < len(tokens) and tokens[index][0] == ";":
                    take(";")
                elif index >= len(tokens) or tokens[index][1] == value_line:
                    raise Unreadable(f"{path}:{value_line}: attribute {token} does not end")
            elif following == "(":
                arguments = []
                while True:
                    value, _ = take()
                    if value == ")":
                        break
                    if value != ",":
                        arguments.append(unquote(value))
                after, after_line = take()
                if after == "{":
                    child = Group(token, arguments)
                    statements(child)
                    group.groups.append(child)
                elif after == ";":
                    group.attributes[token] = arguments
                else:
                    raise Unreadable(f"{path}:{after_line}: unexpected {after!r} after {token}(...)")
            else:
                raise Unreadable(f"{path}:{line}: unparsed statement at {token!r}")

    token, _ = take("library")
    take("(")
    name, _ = take()
    take(")")
    take("{")
    library = Group("library", [unquote(name)])
    statements(library)
    if index != len(tokens):
        raise Unreadable(f"{path}:{tokens[index][1]}: text after the library")
    return library


def liberty_cell(library, cell_name, path):
    cells = [cell for cell in library.children("cell") if cell.name() == cell_name]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells named {cell_name}")
    return cells[0]


def liberty_pins(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.name()] = group
        elif group.kind == "bus":
            for pin in group.children("pin"):
                if "direction" not in pin.attributes and "direction" in group.attributes:
                    pin.attributes["direction"] = group.attributes["direction"]
                pins[pin.name()] = pin
    return pins


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",") if value]


def table_value(group, load):
    values = numbers(group.attributes["values"][0])
    if "index_1" not in group.attributes:
        if len(values) != 1:
            raise Unreadable(f"{group.kind}: a table without index")
        return values[0]
    index = numbers(group.attributes["index_1"][0])
    if len(index) != len(values):
        raise Unreadable(f"{group.kind}: index and values differ in length")
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (load - low) / (high - low)


def liberty_arcs(pin, load):
    arcs = {}
    for timing in pin.children("timing"):
        kind = timing.attributes.get("timing_type", "combinational")
        related = timing.attributes.get("related_pin", "")
        for group in timing.groups:
            if group.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                transition = "rise" if "rise" in group.kind else "fall"
                arcs[(kind, related, transition)] = table_value(group, load)
    return arcs


# LEF
def read_lef(path, macro_name):
    pins = {}
    macro = None
    size = None
    context = []
    pin = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        words = line.replace(";", " ; ").split()
        keyword = words[0]
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE", "FOREIGN", "CLASS", "SHAPE", "SYMMETRY",
                       "ORIGIN", "SITE", "PROPERTY", "RECT", "POLYGON") or keyword.startswith("ANTENNA"):
            if words[-1] != ";":
                raise Unreadable(f"{path}:{number}: statement without ';'")
        elif keyword == "UNITS":
            context.append("UNITS")
        elif keyword == "MACRO":
            macro = words[1]
            context.append("MACRO")
        elif keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": "signal", "layers": set(), "shapes": 0, "gate": 0.0, "diff": 0.0}
            context.append("PIN")
        elif keyword == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif keyword == "USE":
            if pin is not None:
                pin["use"] = words[1].lower()
        elif keyword == "PORT":
            context.append("PORT")
        elif keyword == "OBS":
            context.append("OBS")
        elif keyword == "LAYER":
            if context and context[-1] == "PORT":
                pin["layers"].add(words[1])
            elif not context or context[-1] != "OBS":
                raise Unreadable(f"{path}:{number}: LAYER outside a port or obstruction")
        elif keyword == "END":
            if not context:
                if words[1:2] == ["LIBRARY"]:
                    continue
                raise Unreadable(f"{path}:{number}: END without a block")
            closed = context.pop()
            if closed == "PIN":
                if words[1] != pin["name"]:
                    raise Unreadable(f"{path}:{number}: END {words[1]} closes PIN {pin['name']}")
                pins[pin["name"]] = pin
                pin = None
        else:
            raise Unreadable(f"{path}:{number}: unparsed line {line!r}")
        if keyword == "RECT" and context and context[-1] == "PORT":
            pin["shapes"] += 1
        if keyword in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            if pin is None or context[-1] != "PIN":
                raise Unreadable(f"{path}:{number}: {keyword} outside a pin")
            pin["gate" if keyword == "ANTENNAGATEAREA" else "diff"] += float(words[1])
    if macro != macro_name:
        raise Unreadable(f"{path}: macro {macro}, not {macro_name}")
    if context or size is None:
        raise Unreadable(f"{path}: incomplete macro")
    return size, pins


# VERILOG
def read_netlist(path, module_name):
    text = Path(path).read_text()
    header = re.search(r"^module\s+" + re.escape(module_name) + r"\s*\(([^;]*)\)\s*;", text, re.M)
    if not header:
        raise Unreadable(f"{path}: no module {module_name}")
    names = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():text.index("endmodule", header.end())]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        direction, high, low, declared = match.groups()
        for name in declared.split(","):
            name = name.strip()
            if name not in names:
                raise Unreadable(f"{path}: {name} is declared but not in the port list")
            if high is None:
                ports[name] = direction
            else:
                step = 1 if int(low) >= int(high) else -1
                for bit in range(int(high), int(low) + step, step):
                    ports[f"{name}[{bit}]"] = direction
    declared_names = {re.sub(r"\[\d+\]$", "", port) for port in ports}
    missing = [name for name in names if name not in declared_names]
    if missing:
        raise Unreadable(f"{path}: ports without a declaration: {' '.join(missing[:5])}")
    return ports


# Port bits that the module's body connects, outside the port declarations. The netlist writer
# connects ports bit by bit, so a part or whole bus in a connection is refused rather than guessed.
def connected_ports(path, module_name, ports):
    text = Path(path).read_text()
    header = re.search(r"^module\s+" + re.escape(module_name) + r"\s*\([^;]*\)\s*;", text, re.M)
    body = text[header.end():text.index("endmodule", header.end())]
    body = re.sub(r"^\s*(input|output|inout)\s[^;]*;", "", body, flags=re.M)
    buses = {re.sub(r"\[\d+\]$", "", port) for port in ports if port.endswith("]")}
    connected = set()
    for match in re.finditer(r"(?<![\w\\$.])([A-Za-z_][\w$]*)(\[[^\]]*\])?(?![\w$])", body):
        name, index = match.groups()
        if name in buses:
            if index is None or not re.fullmatch(r"\[\d+\]", index):
                raise Unreadable(f"{path}: bus {name} is connected as {match.group(0)}, not bit by bit")
            connected.add(name + index)
        elif name in ports:
            connected.add(name)
    return connected


# PIN ORDER
def read_pins(path, level):
    rows = []
    instances = {}
    header = []
    size = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        words = raw.split()
        if not words:
            continue
        if words[0].startswith("#"):
            header.append(raw)
            continue
        if words[0] == "design":
            if words[1:] != [level]:
                raise Unreadable(f"{path}:{number}: design {' '.join(words[1:])}, not {level}")
        elif words[0] == "size" and len(words) == 3:
            size = (float(words[1]), float(words[2]))
        elif words[0] == "instance" and len(words) == 7:
            instances[words[1]] = (words[2], *map(float, words[3:]))
        elif words[0] in ("south", "east", "north", "west", "area") and len(words) == 10:
            rows.append({"edge": words[0], "order": int(words[1]), "port": words[2], "direction": words[3],
                         "use": words[4], "layer": words[5], "x": float(words[6]), "y": float(words[7])})
        else:
            raise Unreadable(f"{path}:{number}: unparsed line {raw!r}")
    if not header or not header[0].startswith("# Generated by "):
        raise Unreadable(f"{path}: the first line does not say that the file is generated and by which script")
    if size is None:
        raise Unreadable(f"{path}: no size line")
    return size, rows, instances


class Report:
    def __init__(self):
        self.failures = 0
        self.lines = []

    def verdict(self, passed, text):
        line = ("PASS  " if passed else "FAIL  ") + text
        self.lines.append(line)
        print(line, flush=True)
        if not passed:
            self.failures += 1

    def note(self, text):
        self.lines.append(text)
        print(text, flush=True)


def differences(reference_name, reference, other_name, other):
    problems = []
    for port in sorted(set(reference) - set(other)):
        problems.append(f"{port} missing from {other_name}")
    for port in sorted(set(other) - set(reference)):
        problems.append(f"{port} in {other_name} but not in {reference_name}")
    for port in sorted(set(reference) & set(other)):
        if reference[port] != other[port]:
            problems.append(f"{port} is {reference[port]} in {reference_name}, {other[port]} in {other_name}")
    return problems


# PINS AND DIRECTIONS
def check_pins(report, level, folder):
    size, lef_pins = read_lef(folder / f"{level}.lef", level)
    lef_signals = {name: pin["direction"] for name, pin in lef_pins.items() if pin["use"] not in ("power", "ground")}
    supplies = {name: pin["use"] for name, pin in lef_pins.items() if pin["use"] in ("power", "ground")}
    report.note(f"{level}: LEF {size[0]} x {size[1]} um, {len(lef_signals)} signal pins, supplies {' '.join(sorted(supplies))}")
    unplaced = [name for name, pin in lef_pins.items() if not pin["shapes"]]
    report.verdict(not unplaced, f"{level} LEF: every pin has a shape ({len(unplaced)} without: {' '.join(unplaced[:5])})")

    views = {}
    for corner in CORNERS:
        path = folder / f"{level}_{corner}.lib"
        cell = liberty_cell(read_liberty(path), level, path)
        pins = liberty_pins(cell)
        # write_timing_model writes the supply ports as inputs without arcs.
        views[f"Liberty {corner}"] = {name: pin.attributes.get("direction") for name, pin in pins.items()
                                      if name not in supplies}
    views["netlist"] = read_netlist(folder / f"{level}.v", level)
    pin_size, rows, instances = read_pins(folder / f"{level}.pins", level)
    pin_signals = {}
    for row in rows:
        if row["use"] in ("power", "ground"):
            continue
        if row["port"] in pin_signals:
            report.verdict(False, f"{level} pin order: {row['port']} has more than one shape")
        pin_signals[row["port"]] = row["direction"]
    views["pin order"] = pin_signals

    for name, ports in views.items():
        problems = differences("LEF", lef_signals, name, ports)
        report.verdict(not problems, f"{level} LEF and {name}: {len(ports)} signal pins, same names and directions"
                       + (f" ({len(problems)} differences: {'; '.join(problems[:4])})" if problems else ""))

    pin_supplies = {row["port"]: row["use"] for row in rows if row["use"] in ("power", "ground")}
    problems = differences("LEF", supplies, "pin order", pin_supplies)
    report.verdict(not problems, f"{level} LEF and pin order: supplies {' '.join(sorted(pin_supplies))}"
                   + (f" ({'; '.join(problems[:4])})" if problems else ""))
    report.verdict(abs(size[0] - pin_size[0]) < 0.001 and abs(size[1] - pin_size[1]) < 0.001,
                   f"{level} LEF size {size[0]} x {size[1]} equals the pin order file's {pin_size[0]} x {pin_size[1]}")

    for edge in ("south", "east", "north", "west", "area"):
        orders = [row["order"] for row in rows if row["edge"] == edge]
        if orders:
            report.verdict(sorted(orders) == list(range(1, len(orders) + 1)), f"{level} pin order: {edge} edge counted 1 to {len(orders)}")

    # ANTENNA DATA
    # A connected input reaches at least one gate and an output has a driver, so each carries its
    # area. An input that the netlist leaves open reaches none.
    connected = connected_ports(folder / f"{level}.v", level, views["netlist"])
    problems = []
    for name, pin in sorted(lef_pins.items()):
        if name in supplies:
            continue
        if pin["direction"] == "input" and name in connected and pin["gate"] <= 0:
            problems.append(f"{name} has no ANTENNAGATEAREA")
        elif pin["direction"] == "input" and name not in connected and (pin["gate"] or pin["diff"]):
            problems.append(f"{name} is open in the netlist but has antenna area")
        elif pin["direction"] == "output" and pin["diff"] <= 0:
            problems.append(f"{name} has no ANTENNADIFFAREA")
    open_inputs = sorted(name for name in lef_signals if lef_signals[name] == "input" and name not in connected)
    report.verdict(not problems, f"{level} LEF antenna areas: gate area on {sum(pin['gate'] > 0 for pin in lef_pins.values())} pins, "
                   f"diffusion area on {sum(pin['diff'] > 0 for pin in lef_pins.values())}, {len(open_inputs)} open inputs"
                   + (f" ({' '.join(open_inputs[:3])}{' ...' if len(open_inputs) > 3 else ''})" if open_inputs else "")
                   + (f" ({len(problems)} problems: {'; '.join(problems[:4])})" if problems else ""))
    return rows, instances


def bit(port):
    return int(re.search(r"\[(\d+)\]$", port).group(1))


def check_order(report, level, rows, instances):
    signals = [row for row in rows if row["use"] not in ("power", "ground")]
    adc = sorted((row for row in signals if row["port"].startswith("adc_data[")), key=lambda row: bit(row["port"]))
    report.verdict(adc and all(row["edge"] == "south" for row in adc), f"{level}: adc_data on the south edge ({len(adc)} bits)")
    report.verdict(all(first["x"] < second["x"] for first, second in zip(adc, adc[1:])),
                   f"{level}: adc_data ascends west to east, LSB first")
    if level == "dpp_top":
        for tile in range(4):
            name = f"u_tile{tile}"
            if name not in instances:
                report.verdict(False, f"{level}: no instance line for {name}")
                continue
            _, left, _, right, _ = instances[name]
            samples = [row for row in adc if tile * 24 <= bit(row["port"]) < tile * 24 + 24]
            outside = [row["port"] for row in samples if not left <= row["x"] <= right]
            report.verdict(len(samples) == 24 and not outside,
                           f"{level}: adc_data[{tile * 24 + 23}:{tile * 24}] under {name} ({left:.2f} to {right:.2f} um)"
                           + (f", outside: {' '.join(outside[:4])}" if outside else ""))
        readout = [row for row in signals if row["port"].startswith("rd_")]
        _, left, _, right, _ = instances.get("u_tile1", ("", 0, 0, -1, 0))
        outside = [row["port"] for row in readout if row["edge"] != "south" or not left <= row["x"] <= right]
        report.verdict(len(readout) == 35 and not outside,
                       f"{level}: readout bus ({len(readout)} pins) on the south edge under u_tile1"
                       + (f", outside: {' '.join(outside[:4])}" if outside else ""))
        others = [row["port"] for row in signals if not row["port"].startswith(("adc_data[", "rd_")) and row["edge"] != "east"]
        report.verdict(not others, f"{level}: every other signal port on the east edge"
                       + (f" (not: {' '.join(others[:4])})" if others else ""))
    else:
        sides = {"nbr_w_": "west", "nbr_e_": "east", "ft_down_out": "south", "ft_up_in": "south",
                 "ft_down_in": "north", "ft_up_out": "north"}
        wrong = []
        for row in signals:
            expected = next((edge for prefix, edge in sides.items() if row["port"].startswith(prefix)), None)
            if expected is None:
                expected = "south" if row["port"].startswith("adc_data[") else "north"
            if row["edge"] != expected:
                wrong.append(f"{row['port']} on {row['edge']}")
        report.verdict(not wrong, f"{level}: neighbour pins west and east, ADC and feedthrough outputs south, the rest north"
                       + (f" ({'; '.join(wrong[:4])})" if wrong else ""))


# LIBERTY AGAINST FLAT TIMING
def read_flat(path):
    table = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("# Generated by "):
        raise Unreadable(f"{path}: no header line")
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) < 4 or words[1] not in ("setup", "hold", "late", "early") or words[2] not in ("rise", "fall"):
            raise Unreadable(f"{path}:{number}: unparsed line {line!r}")
        table[(words[0], words[1], words[2])] = None if words[3] == "none" else float(words[3])
    return table


def check_timing(report, level, folder, flat_folder, tolerance, load):
    for corner in CORNERS:
        path = folder / f"{level}_{corner}.lib"
        pins = liberty_pins(liberty_cell(read_liberty(path), level, path))
        flat = read_flat(flat_folder / f"{level}_{corner}.txt")
        worst = 0.0
        compared = 0
        for (port, kind, transition), value in sorted(flat.items()):
            if value is None:
                report.verdict(False, f"{level} {corner} {port} {kind} {transition}: no path in flat timing")
                continue
            if port not in pins:
                report.verdict(False, f"{level} {corner} {port}: not in the Liberty view")
                continue
            arcs = liberty_arcs(pins[port], load)
            arc = {"setup": ("setup_rising", "clk"), "hold": ("hold_rising", "clk"),
                   "late": ("rising_edge", "clk"), "early": ("rising_edge", "clk")}[kind]
            key = (arc[0], arc[1], transition)
            if key not in arcs:
                report.verdict(False, f"{level} {corner} {port} {kind} {transition}: no {arc[0]} arc to {arc[1]} in the Liberty view")
                continue
            difference = arcs[key] - value
            compared += 1
            worst = max(worst, abs(difference))
            report.verdict(abs(difference) <= tolerance,
                           f"{level} {corner} {port:<16} {kind:<5} {transition:<4} Liberty {arcs[key]:8.3f}  flat {value:8.3f}  "
                           f"difference {difference:+.3f} ns")
        report.note(f"{level} {corner}: {compared} values compared, largest difference {worst:.3f} ns, tolerance {tolerance:.3f} ns")


def main():
    parser = argparse.ArgumentParser(description="Holds a level's hand-off views to one set of pins and its Liberty to flat timing.")
    parser.add_argument("--level", required=True, choices=("dpp_tile", "dpp_top"))
    parser.add_argument("--views", required=True, type=Path, help="the level's views folder")
    parser.add_argument("--flat", required=True, type=Path, help="folder of flat port timing tables, LEVEL_CORNER.txt")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_NS, help=f"ns, at most {TOLERANCE_NS}")
    parser.add_argument("--load", type=float, default=0.01, help="output load of the flat run, pF")
    parser.add_argument("--report", type=Path)
    arguments = parser.parse_args()

    report = Report()
    if not 0 < arguments.tolerance <= TOLERANCE_NS:
        report.verdict(False, f"tolerance {arguments.tolerance} ns is not above 0 and at most {TOLERANCE_NS} ns")
    try:
        rows, instances = check_pins(report, arguments.level, arguments.views)
        check_order(report, arguments.level, rows, instances)
        check_timing(report, arguments.level, arguments.views, arguments.flat, arguments.tolerance, arguments.load)
    except (Unreadable, OSError, ValueError, KeyError, IndexError) as error:
        report.verdict(False, f"{arguments.level}: cannot run: {error}")
    verdict = "PASS" if not report.failures else f"FAIL ({report.failures} failed)"
    report.note(f"Views check {arguments.level}: {verdict}")
    if arguments.report:
        arguments.report.write_text("\n".join(report.lines) + "\n")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
