#!/usr/bin/env python3
"""Power of one sign-off run, by class of cell and by unit, from the run's instance table and activity."""

import argparse
import collections
import csv
import json
import re
import sys

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
TREE_PREFIXES = ("clkbuf", "clkload", "delaybuf")
REPAIR_PREFIXES = ("fanout", "place", "input", "output", "port_buffer", "rebuffer", "split", "max_cap", "wire")
PHYSICAL_PREFIXES = ("sg13g2_fill", "sg13g2_decap", "sg13g2_tap", "sg13g2_antenna")
CLASSES = [
    "clock tree buffers",
    "clock gates",
    "flops, clock pin every cycle",
    "flops, gated clock",
    "combinational",
    "repair buffers",
    "hold buffers",
    "SRAMs",
    "tiles",
    "tie cells",
    "fill, taps and diodes",
]


class InputError(Exception):
    pass


def read_instances(path):
    rows = []
    with open(path, newline="") as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                raise InputError(f"{path}:{number}: {len(row)} fields")
            try:
                values = [float(field) for field in row[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: a power figure is not a number") from None
            rows.append((row[0], row[1], *values))
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_activity(path):
    """Toggle rate (per second) of each pin, keyed by instance and pin name."""
    rates = {}
    with open(path) as script:
        for number, line in enumerate(script, start=1):
            line = line.rstrip("\n")
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise InputError(f"{path}:{number}: unparsed activity line")
            key = match.group(1).replace("\\", "")
            instance, _, pin = key.rpartition(".")
            try:
                rates[(instance, pin)] = float(match.group(2))
            except ValueError:
                raise InputError(f"{path}:{number}: a rate is not a number") from None
    if ("", "clk") not in rates:
        raise InputError(f"{path}: no activity at the clock port")
    return rates


def is_flop(cell):
    return re.match(r"sg13g2_(s?dfr|s?dfb|dlh|dll)", cell) is not None


def classify(instance, cell, activity, full_rate):
    if cell.startswith(PHYSICAL_PREFIXES):
        return "fill, taps and diodes"
    if cell.startswith(("sg13g2_tielo", "sg13g2_tiehi")):
        return "tie cells"
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if cell == "dpp_tile":
        return "tiles"
    if "slgcp" in cell or "lgcp" in cell:
        return "clock gates"
    if instance.startswith(TREE_PREFIXES):
        return "clock tree buffers"
    if is_flop(cell):
        rate = activity.get((instance, "CLK"))
        if rate is None:
            raise InputError(f"flop {instance} has no clock pin activity")
        return "flops, clock pin every cycle" if rate >= 0.99 * full_rate else "flops, gated clock"
    if instance.startswith("hold") or cell.startswith("sg13g2_dlygate"):
        return "hold buffers"
    if instance.startswith(REPAIR_PREFIXES):
        return "repair buffers"
    return "combinational"


def unit_of(instance):
    """The RTL unit of a named instance, with lane and strip indices folded."""
    name = re.sub(r"\[\d+\]", "[*]", instance)
    match = re.match(r"(g_lane\[\*\]\.u_lane\.u_\w+|g_lane\[\*\]\.u_lane|g_\w+\[\*\]\.u_\w+|g_\w+|u_\w+)", name)
    return match.group(1) if match else None


def register_of(instance):
    name = re.sub(r"\$.*$", "", instance)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"(\[\*\])+$", "", name)


def breakdown(instances, activity):
    full_rate = activity[("", "clk")]
    classes = collections.OrderedDict((name, [0, 0.0, 0.0, 0.0]) for name in CLASSES)
    units = collections.defaultdict(lambda: [0, 0.0])
    every_cycle = collections.defaultdict(lambda: [0, 0.0, 0.0])
    tree = collections.defaultdict(lambda: [0, 0.0])
    gates = []
    for instance, cell, internal, switching, _, total in instances:
        name = classify(instance, cell, activity, full_rate)
        entry = classes[name]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += total
        if name in ("fill, taps and diodes", "tie cells", "tiles"):
            continue
        unit = unit_of(instance)
        if unit is None:
            unit = "clock tree" if name.startswith("clock") else "unnamed logic"
        units[unit][0] += 1
        units[unit][1] += total
        if name == "flops, clock pin every cycle":
            register = register_of(instance)
            every_cycle[register][0] += 1
            every_cycle[register][1] += total
            every_cycle[register][2] += activity.get((instance, "Q"), 0.0) / full_rate
        if name == "clock tree buffers":
            rate = activity.get((instance, "A"), 0.0)
            part = "ungated part" if rate >= 0.99 * full_rate else "gated part"
            tree[(part, cell)][0] += 1
            tree[(part, cell)][1] += total
        if name == "clock gates":
            enable = activity.get((instance, "GATE"))
            output = activity.get((instance, "GCLK"))
            if enable is None or output is None:
                raise InputError(f"clock gate {instance} has no GATE or GCLK activity")
            gates.append((instance, output / full_rate, total))
    return full_rate, classes, units, every_cycle, tree, gates


def mw(watts):
    return f"{watts * 1e3:8.3f}"


def report(title, run_total, result, top=25):
    full_rate, classes, units, every_cycle, tree, gates = result
    total = sum(entry[3] for entry in classes.values())
    blocks = run_total - total * 1e3
    lines = [title, f"power_mw {run_total:.3f}, of which the instances of this level {total * 1e3:.3f} mW"
             + (f" and hardened blocks at their own runs' power {blocks:.3f} mW" if blocks > 0.001 else "")
             + f"; clock {full_rate / 2e6:.1f} MHz", ""]
    lines.append(f"{'class':32s} {'cells':>7s} {'internal':>8s} {'switching':>9s} {'total mW':>8s} {'share':>6s}")
    for name, (count, internal, switching, power) in classes.items():
        if count:
            lines.append(f"{name:32s} {count:7d} {mw(internal)} {mw(switching)} {mw(power)} {100 * power / total:5.1f}%")
    lines += ["", f"{'clock tree part, cell':40s} {'cells':>7s} {'total mW':>8s}"]
    for (part, cell), (count, power) in sorted(tree.items(), key=lambda item: -item[1][1]):
        lines.append(f"{part + ', ' + cell:40s} {count:7d} {mw(power)}")
    lines += ["", f"{'unit':40s} {'cells':>7s} {'total mW':>8s}"]
    for unit, (count, power) in sorted(units.items(), key=lambda item: -item[1][1]):
        lines.append(f"{unit:40s} {count:7d} {mw(power)}")
    lines += ["", f"{'register with its clock pin every cycle':60s} {'flops':>6s} {'total mW':>8s} {'output':>7s}"]
    ranked = sorted(every_cycle.items(), key=lambda item: -item[1][1])
    for register, (count, power, changes) in ranked[:top]:
        lines.append(f"{register:60s} {count:6d} {mw(power)} {changes / count:7.4f}")
    rest = ranked[top:]
    if rest:
        lines.append(f"{'(' + str(len(rest)) + ' more registers)':60s} {sum(item[1][0] for item in rest):6d} "
                     f"{mw(sum(item[1][1] for item in rest))}")
    quiet = [(register, entry) for register, entry in ranked if entry[2] / entry[0] < 0.01]
    lines += ["", "output changes per cycle, averaged over the register's flops; under 0.01 in "
                  f"{sum(entry[0] for _, entry in quiet)} flops of {len(quiet)} registers, "
                  f"{sum(entry[1] for _, entry in quiet) * 1e3:.3f} mW:"]
    for register, (count, power, changes) in quiet:
        lines.append(f"  {register:58s} {count:6d} {mw(power)} {changes / count:7.4f}")
    if gates:
        rates = sorted(rate for _, rate, _ in gates)
        lines += ["", f"clock gates {len(gates)}: output clock rate relative to the clock, min {rates[0]:.3f}, "
                      f"median {rates[len(rates) // 2]:.3f}, max {rates[-1]:.3f}"]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="the sign-off command's output folder of one configuration")
    parser.add_argument("--title", default="")
    parser.add_argument("--top", type=int, default=25, help="registers listed")
    args = parser.parse_args()
    try:
        with open(f"{args.run}/report.json") as handle:
            figures = json.load(handle)["figures"]
        if "power_mw" not in figures:
            raise InputError(f"{args.run}/report.json has no power_mw")
        instances = read_instances(f"{args.run}/power/instances.tsv")
        activity = read_activity(f"{args.run}/activity/activity.tcl")
        result = breakdown(instances, activity)
    except (InputError, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"power breakdown: {error}", file=sys.stderr)
        return 1
    print(report(args.title or args.run, figures["power_mw"], result, args.top))
    return 0


if __name__ == "__main__":
    sys.exit(main())
