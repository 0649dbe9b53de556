import os
import sys

import odb

# Python, because the Tcl binding of getGateArea and getDiffArea takes an output vector that Tcl
# cannot pass.


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        sys.exit(f"write_antenna: {name} is not set")
    return value


# Gate and diffusion area of each pin of a macro LEF, in um2.
def lef_areas(path):
    areas = {}
    macro = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "PIN":
            pin = words[1]
            areas.setdefault(macro, {})[pin] = [0.0, 0.0]
        elif words[0] == "END" and words[1:2] == [pin]:
            pin = None
        elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            areas[macro][pin][words[0] == "ANTENNADIFFAREA"] += float(words[1])
    return areas


def own_areas(mterm):
    gate = 0.0
    if mterm.hasDefaultAntennaModel():
        gate = sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
    diff = sum(area for area, _ in mterm.getDiffArea())
    return gate, diff


database = setting("VIEWS_DATABASE")
source = setting("VIEWS_LEF_IN")
target = setting("VIEWS_LEF")

# MACROS WITHOUT ANTENNA DATA
# The top's database holds each tile as the abstract that it was built with, which has none, so the
# tile's own annotated LEF stands in for it.
macro_areas = {}
for path in os.environ.get("VIEWS_MACRO_LEFS", "").split():
    macro_areas.update(lef_areas(path))

database_handle = odb.dbDatabase.create()
odb.read_db(database_handle, database)
block = database_handle.getChip().getBlock()

# AREAS ON EACH PIN'S NET
# Everything on the pin's net inside the block is joined to it by metal alone: the gates of the
# inputs it reaches, and the diffusion of its drivers and antenna diodes.
areas = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    gate = diff = 0.0
    net = bterm.getNet()
    for iterm in net.getITerms() if net else []:
        mterm = iterm.getMTerm()
        master = mterm.getMaster().getName()
        if master in macro_areas:
            if mterm.getName() not in macro_areas[master]:
                sys.exit(f"write_antenna: {master} has no pin {mterm.getName()} in {os.environ['VIEWS_MACRO_LEFS']}")
            pin_gate, pin_diff = macro_areas[master][mterm.getName()]
        else:
            pin_gate, pin_diff = own_areas(mterm)
            if mterm.getMaster().isBlock() and not pin_gate and not pin_diff:
                sys.exit(f"write_antenna: {master}/{mterm.getName()} on {bterm.getName()} has no antenna data")
        gate += pin_gate
        diff += pin_diff
    areas[bterm.getName()] = (gate, diff)

# LEF
# The areas go after each pin's USE statement, on the pin's own layer, as the kit writes them for
# its SRAMs.
lines = open(source).read().splitlines()
pins = {}
name = None
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["PIN"]:
        name = words[1]
        pins[name] = {"use": None, "layer": None}
    elif name and words[:1] == ["USE"]:
        pins[name]["use"] = index
    elif name and words[:1] == ["LAYER"] and pins[name]["layer"] is None:
        pins[name]["layer"] = words[1]
    elif words[:2] == ["END", name]:
        name = None
    elif words[:1] == ["ANTENNAMODEL"] or (words and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA")):
        sys.exit(f"write_antenna: {source} already has antenna data")

missing = sorted(set(areas) - set(pins))
if missing:
    sys.exit(f"write_antenna: pins of {database} not in {source}: {' '.join(missing[:5])}")

insertions = {}
for name, (gate, diff) in areas.items():
    pin = pins[name]
    if pin["use"] is None or pin["layer"] is None:
        sys.exit(f"write_antenna: pin {name} in {source} has no USE or no layer")
    text = []
    if diff:
        text.append(f"    ANTENNADIFFAREA {diff:.4f} LAYER {pin['layer']} ;")
    if gate:
        text.append("    ANTENNAMODEL OXIDE1 ;")
        text.append(f"      ANTENNAGATEAREA {gate:.4f} LAYER {pin['layer']} ;")
    insertions[pin["use"]] = text

output = []
for index, line in enumerate(lines):
    output.append(line)
    output.extend(insertions.get(index, []))
with open(target, "w") as channel:
    channel.write("\n".join(output) + "\n")

without_gate = sorted(name for name, (gate, _) in areas.items() if not gate)
without_diff = sorted(name for name, (_, diff) in areas.items() if not diff)
print(f"write_antenna: {len(areas)} signal pins of {block.getName()}, {len(areas) - len(without_gate)} with gate area, "
      f"{len(areas) - len(without_diff)} with diffusion area")
