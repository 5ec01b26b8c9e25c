import fnmatch
import os
import sys

import odb

from settings import natural_key, open_stage, region_spans

out = os.environ["FLOW_BUILD"]
design, settings = open_stage(f"{out}/2_2_macros.odb")
block = design.getDb().getChip().getBlock()
tech = block.getDataBase().getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
spans = region_spans(settings, core)
depth = round(settings.number("pin_depth") * dbu)

# SIDES
sides = {side: [] for side, _ in settings.pairs("$pin_sides")}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for side, patterns in settings.pairs("$pin_sides"):
        if any(fnmatch.fnmatchcase(bterm.getName(), pattern) for pattern in patterns.split()):
            sides[side].append((patterns.split(), bterm))
            break
    else:
        sys.exit(f"Port {bterm.getName()} matches no side in pin_sides")


def pattern_rank(entry):
    patterns, bterm = entry
    rank = next(index for index, pattern in enumerate(patterns)
                if fnmatch.fnmatchcase(bterm.getName(), pattern))
    return rank, natural_key(bterm.getName())


def span_of(side):
    name = dict(settings.pairs("$pin_span"))[side]
    if name == "core":
        return (core.yMin(), core.yMax()) if side in ("west", "east") else (core.xMin(), core.xMax())
    return spans[name]


# PLACEMENT
# Pins of a side are spread evenly over its span, in the order of the
# patterns and then of the bit index, each on a track of its layer.
for side, entries in sides.items():
    if not entries:
        continue
    layer = tech.findLayer(dict(settings.pairs("$pin_layers"))[side])
    width = layer.getWidth()
    horizontal = side in ("west", "east")
    grid = block.findTrackGrid(layer)
    tracks = grid.getGridY() if horizontal else grid.getGridX()
    low, high = span_of(side)
    tracks = [track for track in tracks if low + width <= track <= high - width]
    if len(tracks) < len(entries):
        sys.exit(f"{side} edge: {len(entries)} pins, {len(tracks)} tracks")
    entries.sort(key=pattern_rank)
    step = len(tracks) / len(entries)
    for index, (_, bterm) in enumerate(entries):
        track = tracks[int((index + 0.5) * step)]
        for old in bterm.getBPins():
            odb.dbBPin_destroy(old)
        pin = odb.dbBPin_create(bterm)
        if side == "north":
            box = (track - width // 2, die.yMax() - depth, track + width // 2, die.yMax())
        elif side == "south":
            box = (track - width // 2, die.yMin(), track + width // 2, die.yMin() + depth)
        elif side == "west":
            box = (die.xMin(), track - width // 2, die.xMin() + depth, track + width // 2)
        else:
            box = (die.xMax() - depth, track - width // 2, die.xMax(), track + width // 2)
        odb.dbBox_create(pin, layer, *box)
        pin.setPlacementStatus("FIRM")
    print(f"{side}: {len(entries)} pins on {layer.getName()} over "
          f"{low / dbu:.1f} .. {high / dbu:.1f} um")

design.writeDb(f"{out}/2_3_pins.odb")
