import argparse
import re
import sys

import openroad

parser = argparse.ArgumentParser(prog="check_layout_figures")
parser.add_argument("database", help="placed or final .odb, or a .def read over the kit LEFs")
parser.add_argument("--slvt-max", type=float, default=32.0, help="SLVT share of the standard cells, %%")
parser.add_argument("--utilization-max", type=float, default=70.0, help="cells, taps and macros over the core, %%")
arguments = parser.parse_args()

faults = []


def fault(text):
    faults.append(text)
    print(f"FAIL {text}")


# DATABASE
# A DEF is read over the LEFs that the flow itself names.
tech = openroad.Tech()
design = openroad.Design(tech)
if arguments.database.endswith(".def"):
    design.evalTclString("source flow/config/common.tcl")
    lefs = [design.evalTclString("set tech_lef")]
    lefs += design.evalTclString("cell_lefs").split()
    lefs += design.evalTclString("macro_lefs").split()
    for lef in lefs:
        tech.readLef(lef)
    design.readDef(arguments.database)
else:
    design.readDb(arguments.database)
block = design.getBlock()
if block is None:
    print(f"FAIL {arguments.database} holds no block")
    sys.exit(1)
print(f"check_layout_figures: {arguments.database}")

# CELLS BY KIND
# Fill and decap are CORE SPACER in the kit LEFs. Taps count towards the
# utilization but not towards the Vt mix.
flavours = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
vt_counts = {name: 0 for name in flavours.values()}
unclassified = []
taps = 0
spacers = 0
macros = 0
cell_area = 0
tap_area = 0
macro_area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    kind = master.getType()
    area = master.getWidth() * master.getHeight()
    if master.isBlock():
        macros += 1
        macro_area += area
        continue
    if not kind.startswith("CORE"):
        unclassified.append(f"{inst.getName()} ({master.getName()}, class {kind})")
        continue
    if kind == "CORE_SPACER":
        spacers += 1
        continue
    if kind == "CORE_WELLTAP":
        taps += 1
        tap_area += area
        continue
    cell_area += area
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", master.getName())
    if match is None or match.group(1) not in flavours:
        unclassified.append(f"{inst.getName()} ({master.getName()}, no Vt suffix)")
        continue
    vt_counts[flavours[match.group(1)]] += 1

for text in unclassified[:10]:
    fault(f"instance {text} is neither a standard cell of a known Vt nor a macro")
if len(unclassified) > 10:
    fault(f"{len(unclassified) - 10} more unclassified instances")

# VT MIX
cells = sum(vt_counts.values())
print("\nVT MIX (standard cells without taps, fill and decap)")
print(f"{'flavour':<8} {'cells':>8} {'share_pct':>10}")
for name, count in vt_counts.items():
    share = 100.0 * count / cells if cells else 0.0
    print(f"{name:<8} {count:>8} {share:>10.1f}")
print(f"{'total':<8} {cells:>8}")
print(f"taps {taps}, fill and decap {spacers}, macros {macros}")
if cells == 0:
    fault("no standard cells to judge")
    slvt_pct = 0.0
else:
    slvt_pct = 100.0 * vt_counts["SLVT"] / cells

# UTILIZATION
core = block.getCoreArea()
core_area = core.dx() * core.dy()
if core_area <= 0:
    fault("the core area is empty")
    utilization_pct = 0.0
else:
    utilization_pct = 100.0 * (cell_area + tap_area + macro_area) / core_area
design.evalTclString("source flow/config/floorplan.tcl")
start_pct = 100.0 * float(design.evalTclString("set utilization"))
dbu = block.getDbUnitsPerMicron()
square = dbu * dbu

print("\nFIGURES")
print(f"core_area_um2        {core_area / square:10.2f}")
print(f"cell_area_um2        {cell_area / square:10.2f}   (no taps, fill or decap)")
print(f"tap_area_um2         {tap_area / square:10.2f}")
print(f"macro_area_um2       {macro_area / square:10.2f}")
print(f"utilization_pct      {utilization_pct:10.1f}   (cells, taps and macros over the core, limit {arguments.utilization_max:.1f})")
print(f"start_pct            {start_pct:10.1f}   (the floorplan's target)")
print(f"slvt_pct             {slvt_pct:10.1f}   (limit {arguments.slvt_max:.1f})")

# BARS
if slvt_pct > arguments.slvt_max:
    fault(f"SLVT share {slvt_pct:.1f}% of {cells} cells is over {arguments.slvt_max:.1f}%")
if utilization_pct > arguments.utilization_max:
    fault(f"utilization {utilization_pct:.1f}% is over {arguments.utilization_max:.1f}%")

if faults:
    print(f"check_layout_figures: {len(faults)} fault(s) in {arguments.database}")
    sys.exit(1)
print(f"check_layout_figures: {arguments.database} is within its bars")
