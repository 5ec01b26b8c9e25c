import collections
import json
import os
import re
import subprocess

import odb
from openroad import Design, Tech

source = os.environ["MAP_INPUT"]
picture = os.environ["MAP_OUTPUT"]
pixels_per_um = 4
bin_pixels = 4
bin_fill = 0.2  # least cell area in a bin that still colours it

# UNITS
# Units are the top-level instances, named by the part of a cell's name ahead of the
# first hierarchy separator. An escaped slash belongs to a CTS buffer's name instead.
unit_colours = {
    "u_intake": "#8da0cb",
    "u_cmd_store": "#a6d854",
    "u_heap": "#fc8d62",
    "u_dispatch": "#66c2a5",
    "u_predictor": "#e78ac3",
    "u_completion": "#ffd92f",
    "u_control": "#e5c494",
    "u_timebase": "#bc80bd",
}
spare_colours = ["#80b1d3", "#fb8072", "#b3de69", "#fccde5", "#ccebc5"]
clock_cells_colour = "#969696"
top_cells_colour = "#d9d9d9"
words = {"cmd": "command"}
separator = re.compile(r"(?<!\\)/")


def unit_label(unit):
    name = unit[2:] if unit.startswith("u_") else unit
    return " ".join(words.get(word, word) for word in name.split("_"))


# MACRO ROLES
# Names in the database escape the brackets, names in a netlist may not.
macro_roles = [
    ("command store", "#3b5b92", r"cmd_store/g_bank\\?\[(\d+)\\?\]\.u_(high|low)",
     lambda match: [f"bank {match[1]}", match[2]]),
    ("heap levels", "#a0442c",
     r"heap/g_level\\?\[(\d+)\\?\].*?(?:u_rf_(hi)gh|u_rf_(lo)w)?\.u_macro",
     lambda match: [f"L{match[1]}"] + [half for half in match.groups()[1:] if half]),
    ("latency tables", "#2e7d5b", r"latency_(\w)\.", lambda match: ["latency", match[1].upper()]),
    ("die state", "#6d4c8f", r"state_(\w)\.", lambda match: ["die", match[1].upper()]),
]
other_macro_colour = "#404040"

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
die = block.getDieArea()
core = block.getCoreArea()
dbu = block.getDbUnitsPerMicron()


def corners(box):
    return [box.xMin(), box.yMin(), box.xMax(), box.yMax()]


def drives_clock(instance):
    for pin in instance.getITerms():
        net = pin.getNet()
        if pin.isOutputSignal() and net is not None and net.getSigType() == "CLOCK":
            return net
    return None


# MACROS
macros = []
for instance in block.getInsts():
    if not instance.getMaster().isBlock():
        continue
    name = instance.getName()
    role, label = "other macros", [instance.getMaster().getName()]
    for candidate, _, pattern, lines in macro_roles:
        match = re.search(pattern, name)
        if match:
            role, label = candidate, lines(match)
            break
    macros.append({"role": role, "box": corners(instance.getBBox()), "label": label})

# STANDARD CELLS
# Cells are summed into square bins of a few pixels, and each bin takes the colour of
# the unit with the most cell area in it. Drawn one by one, cells a pixel high would
# alias into noise and the PNG would grow several times over. Clock-tree and top-level
# cells (hold and port buffers) colour only the bins that no unit reaches, because
# they are spread thinly over the whole core.
bin_size = dbu * bin_pixels // pixels_per_um
bins = collections.defaultdict(collections.Counter)
cell_counts = collections.Counter()
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock() or master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        continue
    parts = separator.split(instance.getName())
    if len(parts) > 1:
        group = parts[0]
    elif drives_clock(instance) is not None:
        group = "clock tree"
    else:
        group = "top level"
    cell_counts[group] += 1
    box = instance.getBBox()
    column = ((box.xMin() + box.xMax()) // 2 - die.xMin()) // bin_size
    row = ((box.yMin() + box.yMax()) // 2 - die.yMin()) // bin_size
    bins[(column, row)][group] += box.getDX() * box.getDY()

# Unit colours
known = [unit for unit in unit_colours if unit in cell_counts]
others = sorted(set(cell_counts) - set(unit_colours) - {"clock tree", "top level"})
units = known + others
colours = {unit: unit_colours[unit] for unit in known}
for number, unit in enumerate(others):
    colours[unit] = spare_colours[number % len(spare_colours)]
colours["clock tree"] = clock_cells_colour
colours["top level"] = top_cells_colour

# Each bin is judged over itself and its eight neighbours, so that a bin left empty
# inside a unit takes the unit's colour rather than showing as a hole.
owners = {}
candidates = {(column + step_x, row + step_y) for column, row in bins
              for step_x in (-1, 0, 1) for step_y in (-1, 0, 1)}
for column, row in candidates:
    areas = collections.Counter()
    for step_x in (-1, 0, 1):
        for step_y in (-1, 0, 1):
            areas.update(bins.get((column + step_x, row + step_y), {}))
    if sum(areas.values()) < bin_fill * 9 * bin_size * bin_size:
        continue
    in_units = collections.Counter({group: areas[group] for group in areas if group in units})
    owners[(column, row)] = (in_units or areas).most_common(1)[0][0]

# Row runs
cells = collections.defaultdict(list)
for (column, row), group in sorted(owners.items(), key=lambda item: (item[0][1], item[0][0])):
    x = die.xMin() + column * bin_size
    y = die.yMin() + row * bin_size
    runs = cells[group]
    if runs and runs[-1][1] == y and runs[-1][2] == x:
        runs[-1][2] = x + bin_size
    else:
        runs.append([x, y, x + bin_size, y + bin_size])

# CLOCK NETS
# Nets are ranked by the share of their clock's sinks below them. Those with at least a
# quarter are the trunk, those with a thirty-second the main branches, and the rest,
# down to the leaf nets, are left out. Routed nets are drawn along their wires, others
# as straight lines from the driver to each tree cell.
trunk_share = 1 / 4
branch_share = 1 / 32
clock_nets = [net for net in block.getNets() if net.getSigType() == "CLOCK"]
children = {}
leaf_sinks = {}
for net in clock_nets:
    below, sinks = [], 0
    for pin in net.getITerms():
        if not pin.isInputSignal():
            continue
        output = drives_clock(pin.getInst())
        if output is not None and output != net:
            below.append((pin, output))
        else:
            sinks += 1
    children[net.getName()] = below
    leaf_sinks[net.getName()] = sinks


def count_sinks(net):
    total, pending, seen = 0, [net], set()
    while pending:
        current = pending.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        total += leaf_sinks[current.getName()]
        pending.extend(output for _, output in children[current.getName()])
    return total


levels = {}
for root in [net for net in clock_nets if net.getBTerms()]:
    total = count_sinks(root)
    pending = [root]
    while pending:
        net = pending.pop()
        share = count_sinks(net) / max(total, 1)
        if net.getName() in levels or share < branch_share:
            continue
        levels[net.getName()] = "trunk" if share >= trunk_share else "branches"
        pending.extend(output for _, output in children[net.getName()])


def pin_point(pin):
    found, x, y = pin.getAvgXY()
    return (x, y) if found else None


def wire_segments(net):
    wire = net.getWire()
    segments = []
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        step = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(step):
                shape = step.shape
                if shape.isVia():
                    continue
                if shape.getDX() >= shape.getDY():
                    middle = (shape.yMin() + shape.yMax()) // 2
                    segments.append([shape.xMin(), middle, shape.xMax(), middle])
                else:
                    middle = (shape.xMin() + shape.xMax()) // 2
                    segments.append([middle, shape.yMin(), middle, shape.yMax()])
        return segments
    start = None
    for pin in net.getITerms():
        if pin.isOutputSignal():
            start = pin_point(pin)
    for port in net.getBTerms():
        found, x, y = port.getFirstPinLocation()
        if found:
            start = (x, y)
    if start is None:
        return segments
    for pin, _ in children[net.getName()]:
        end = pin_point(pin)
        if end is not None:
            segments.append([*start, *end])
    return segments


clock = {"trunk": [], "branches": []}
routed = 0
for net in clock_nets:
    if net.getName() in levels and children[net.getName()]:
        routed += net.getWire() is not None
        clock[levels[net.getName()]].extend(wire_segments(net))

# LEGEND ORDER
legend = [{"name": unit_label(unit), "colour": colours[unit], "group": "units", "key": unit}
          for unit in units if unit in cells]
legend += [{"name": name, "colour": colours[name], "group": "units", "key": name}
           for name in ("clock tree", "top level") if name in cells]
for role, colour, _, _ in macro_roles:
    if any(macro["role"] == role for macro in macros):
        legend.append({"name": role, "colour": colour, "group": "macros", "key": role})
if any(macro["role"] == "other macros" for macro in macros):
    legend.append({"name": "other macros", "colour": other_macro_colour, "group": "macros",
                   "key": "other macros"})
if clock["trunk"] or clock["branches"]:
    legend.append({"name": "clock trunk", "group": "clock", "key": "trunk"})
    legend.append({"name": "main clock nets" if routed else "main clock nets (flight lines)",
                   "group": "clock", "key": "branches"})

# DRAWING
# KLayout reads the drawing from a file beside the picture and renders it with
# flow/image.py.
stage = os.path.splitext(os.path.basename(source))[0]
drawing = {
    "dbu": dbu,
    "pixels_per_um": pixels_per_um,
    "die": corners(die),
    "core": corners(core),
    "title": f"{block.getName()} {stage}, {die.dx() / dbu:g} x {die.dy() / dbu:g} um",
    "legend": legend,
    "cells": cells,
    "macros": macros,
    "clock": clock,
}
data_file = os.path.splitext(picture)[0] + "_picture.json"
with open(data_file, "w") as file:
    json.dump(drawing, file)
renderer = os.path.join(os.path.dirname(os.path.abspath(__file__)), "image.py")
headless = {**os.environ, "QT_QPA_PLATFORM": os.environ.get("QT_QPA_PLATFORM", "offscreen")}
subprocess.run(["klayout", "-zz", "-rd", f"data_file={data_file}", "-rd", f"png_file={picture}",
                "-r", renderer], check=True, env=headless)
os.remove(data_file)
print(f"unit_map: {picture}, {sum(cell_counts.values())} cells, {len(macros)} macros, "
      f"{len(clock['trunk'])} trunk and {len(clock['branches'])} branch segments")
