import math
import os
import sys

import odb

from settings import natural_key, open_stage, region_spans

out = os.environ["FLOW_BUILD"]
design, settings = open_stage(f"{out}/2_1_floorplan.odb")
block = design.getDb().getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
spans = region_spans(settings, core)
row_height = block.getRows()[0].getSite().getHeight()
site_width = block.getRows()[0].getSite().getWidth()

channel_min = round(settings.number("channel_min") * dbu)
back_gap = round(settings.number("back_gap") * dbu)
channel_max = round(settings.number("channel_max") * dbu)
halo = round(settings.number("macro_halo") * dbu)
centre_y = (core.yMin() + core.yMax()) // 2
pin_grid = math.lcm(row_height, block.getDataBase().getTech().findLayer("M4").getPitch())
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
placed = set()


def snap(value, origin, step):
    return origin + round((value - origin) / step) * step


def place(inst, x, orientation):
    """Places a macro at or east of x, on the site grid and with its M4 pins on
    the M4 tracks and its edges on row boundaries. Returns its east edge."""
    height = inst.getMaster().getHeight()
    y = snap(centre_y - height // 2, 0, pin_grid)
    x = core.xMin() + -(-(x - core.xMin()) // site_width) * site_width
    inst.setOrient(orientation)
    inst.setLocation(x, y)
    inst.setPlacementStatus("LOCKED")
    placed.add(inst.getName())
    return inst.getBBox().xMax()


def add_channel_blockage(left, right, members):
    bottom = min(inst.getBBox().yMin() for inst in members)
    top = max(inst.getBBox().yMax() for inst in members)
    blockage = odb.dbBlockage_create(block, left, bottom, right, top)
    if settings.text("$channel_blockage") == "soft":
        blockage.setSoft()


# MACROS BY REGION
for region in settings.items("[dict keys $macro_regions]"):
    unit = settings.text(f"[dict get $macro_regions {region} unit]")
    order = settings.items(f"[dict get $macro_regions {region} order]")
    members = [inst for inst in macros if inst.getName().startswith(unit + "/")]
    members.sort(key=lambda inst: (order.index(inst.getMaster().getName())
                                   if inst.getMaster().getName() in order else len(order),
                                   natural_key(inst.getName())))
    if not members:
        sys.exit(f"No macro found under {unit} for region {region}")
    groups = [members[index:index + 2] for index in range(0, len(members), 2)]

    # Spacing: the pin channels share what the macros leave of the region, up
    # to channel_max each, and the row stands centred in its region.
    left, right = spans[region]
    widths = sum(inst.getMaster().getWidth() for inst in members)
    spare = right - left - widths - back_gap * (len(groups) - 1) - 2 * halo
    channel = min(spare // len(groups), channel_max)
    if channel < channel_min:
        sys.exit(f"Region {region} is {(right - left) / dbu:.1f} um long, which leaves "
                 f"{channel / dbu:.2f} um a pin channel, under {channel_min / dbu:.2f} um")
    length = widths + back_gap * (len(groups) - 1) + channel * len(groups)

    # A pair puts its first macro mirrored, pins east, and its second upright,
    # pins west, across one channel. A macro without a partner faces west.
    x = (left + right - length) // 2
    for group in groups:
        if len(group) == 2:
            first, second = group
            x = place(first, x, "MY")
            add_channel_blockage(x, x + channel, group)
            x = place(second, x + channel, "R0")
        else:
            add_channel_blockage(x, x + channel, group)
            x = place(group[0], x + channel, "R0")
        x += back_gap
    print(f"{region}: {len(members)} macros in {(right - left) / dbu:.1f} um, "
          f"pin channels {channel / dbu:.2f} um")
    for inst in members:
        box = inst.getBBox()
        print(f"  {inst.getName():60s} {inst.getMaster().getName():20s} {inst.getOrient():3s} "
              f"x {box.xMin() / dbu:8.3f} .. {box.xMax() / dbu:8.3f}")

missing = [inst.getName() for inst in macros if inst.getName() not in placed]
if missing:
    sys.exit(f"Macros in no region: {' '.join(missing)}")

# ROWS
# Rows are cut around each macro and its halo, so that no rail or cell runs
# under a macro. Rows shorter than a few taps apart go too.
halo_text = settings.text("$macro_halo")
design.evalTclString(f"cut_rows -endcap_master $tap_master -halo_width_x {halo_text} "
                     f"-halo_width_y {halo_text} -row_min_width $row_min_width")

design.writeDb(f"{out}/2_2_macros.odb")
