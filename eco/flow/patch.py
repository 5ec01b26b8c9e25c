import json
import os
import re
import sys

import odb
import openroad

out = os.environ["FLOW_BUILD"]
frozen = os.environ["ECO_FROZEN"]
patch = json.load(open(f"{out}/eco_1_cones.json"))

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(frozen)


# evalTclString hands a Tcl error back as its result text and goes on, so
# run 11's patch went on past a router error (DRT-1231) and wrote a half
# routed database. Every command is caught, and an error stops the stage.
def tcl(command):
    if design.evalTclString(f"catch {{{command}}} ::eco_result") != "0":
        sys.exit(f"ECO: Tcl error: {design.evalTclString('set ::eco_result')}\n  in: {command[:200]}")
    return design.evalTclString("set ::eco_result")


for name in ("common", "floorplan", "place", "cts", "route", "scan", "scan_chains"):
    tcl(f"source flow/config/{name}.tcl")
tcl("source eco/flow/config.tcl")
tcl(f"set out {out}")
block = design.getDb().getChip().getBlock()
db = block.getDataBase()


def setting(name):
    return tcl(f"return -level 0 ${name}")


def items(expression):
    tcl(f"set ::eco_value {expression}")
    return [tcl(f"lindex $::eco_value {index}") for index in range(int(tcl("llength $::eco_value")))]


# TIMING SESSION
# Corners, libraries and the functional constraints, as flow/load.tcl loads
# them. The constraints are read once the tree counts as built, since the
# port budgets follow it.
tcl("define_corners {*}$corners")
tcl("foreach corner $corners { foreach lib [concat [cell_libs $corner] [macro_libs]] "
    "{ read_liberty -corner $corner $lib } }")
tcl("source $platform_dir/setRC.tcl")
tcl("set_dont_use $dont_use_cells")
tcl("set_thread_count $threads")
tcl("set ::clock_tree_built 1")
tcl("read_sdc constraints/eudora_sch_func.sdc")
tcl("set_propagated_clock [all_clocks]")
tcl("set_wire_rc -clock -layer $clock_layer")

# FILL OUT
# The final database is filled. Fill is taken out for the new cells and put
# back by the fill stage.
tcl("remove_fillers")


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# RENAMED REGISTERS
# A frozen register that the patched synthesis names otherwise takes the
# patched name ahead of every edit, so that the layout's names follow the
# patched netlist that equivalence reads, and the register stays a locked
# frozen cell on unchanged nets. The patch names it by its frozen name.
renamed = patch.get("renamed", {})
frozen_to_patched = {old: new for new, old in renamed.items()}
for patched_name, frozen_name in sorted(renamed.items()):
    inst = block.findInst(frozen_name)
    if inst is None or not inst.rename(patched_name):
        sys.exit(f"ECO: {frozen_name} cannot take the name {patched_name}")
tcl("set renamed_frozen {}")
for frozen_name in sorted(frozen_to_patched):
    tcl(f"lappend renamed_frozen {{{frozen_name}}}")

# STATE BEFORE THE PATCH
tcl("source eco/flow/changes.tcl")
tcl("set block [ord::get_db_block]")
tcl("set cells_before [cell_state $block]")
tcl("set nets_before [net_state $block]")
nets_before = {net.getName() for net in block.getNets()}

# INCREMENTAL GLOBAL ROUTE
# Opened ahead of every edit, so that it sees each net the patch changes.
tcl("set_routing_layers -signal $signal_route_layers -clock $clock_route_layers")
tcl("foreach {layer adjustment} $eco_layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }")
tcl("global_route -start_incremental")


# NAMES
def unique(name, finder):
    candidate = name
    index = 0
    while finder(candidate) is not None:
        index += 1
        candidate = f"{name}_{index}"
    return candidate


def new_name(name):
    """A copied gate keeps its unit and takes an eco_ prefix."""
    head, _, rest = name.partition("/")
    label = f"{head}/eco_{rest}" if rest else f"eco_{head}"
    return unique(label, block.findInst)


def master(name):
    found = db.findMaster(name)
    if found is None:
        sys.exit(f"No master {name}")
    return found


def instance(name):
    name = frozen_to_patched.get(name, name)
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"ECO: the layout has no instance {name}")
    return inst


new_nets = {}


def new_net(name):
    if name not in new_nets:
        new_nets[name] = odb.dbNet_create(block, unique(name, block.findNet))
    return new_nets[name]


def output_net(iterm, label):
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, unique(f"{iterm.getInst().getName()}_{label}", block.findNet))
        iterm.connect(net)
    return net


# NEW REGISTERS
# Plain flops become scan flops as flow/scan.py makes them: the scan twin of
# their drive, SE on the scan enable and SI tied to their own QN until the
# chains are stitched.
swap = dict(zip(items("$scan_swap")[0::2], items("$scan_swap")[1::2]))
mux_flops = items("$scan_mux_flops")
added_registers = []
for register in patch["registers"]:
    base, flavour = re.fullmatch(r"(\w+?)_ASAP7_75t_(\w+)", register["master"]).groups()
    if base in mux_flops:
        sys.exit(f"New flop {register['name']} has an asynchronous pin, which the ECO does not stitch")
    scan_master = master(f"{swap[base]}_ASAP7_75t_{flavour}") if base in swap else master(register["master"])
    inst = odb.dbInst_create(block, scan_master, register["name"])
    if inst is None:
        sys.exit(f"ECO: register {register['name']} exists already")
    if base in swap:
        inst.findITerm("SI").connect(output_net(inst.findITerm("QN"), "qn"))
    added_registers.append(inst)


# REFERENCES
def port_net(name):
    """An input port's net, after the port buffer when there is one."""
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"ECO: no port {name}")
    net = bterm.getNet()
    sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(sinks) == 1 and sinks[0].getInst().getMaster().getName().startswith("BUF"):
        buffered = sinks[0].getInst().findITerm("Y").getNet()
        if buffered is not None:
            return buffered
    return net


tie_cells = {"0": items("$tie_low"), "1": items("$tie_high")}
ties = []


def driver_net(reference, user):
    kind, _, name = reference.partition(":")
    if kind == "net":
        return new_net(name)
    if kind == "port":
        return port_net(name)
    if kind in ("leaf", "old"):
        cell, _, pin = name.rpartition("/")
        inst = instance(cell)
        iterm = inst.findITerm(pin)
        if iterm is None:
            sys.exit(f"ECO: {cell} ({inst.getMaster().getName()}) has no pin {pin}")
        return output_net(iterm, pin.lower())
    if kind == "const":
        cell, pin = tie_cells[name]
        tie = odb.dbInst_create(block, master(cell), new_name(f"{user}_tie"))
        net = odb.dbNet_create(block, unique(f"{tie.getName()}_{pin}", block.findNet))
        tie.findITerm(pin).connect(net)
        ties.append(tie)
        return net
    sys.exit(f"ECO: reference {reference} not understood")


# CONE CELLS
copied = []
for cell in patch["cells"]:
    inst = odb.dbInst_create(block, master(cell["master"]), new_name(cell["name"]))
    for pin, reference in cell["pins"].items():
        inst.findITerm(pin).connect(driver_net(reference, inst.getName()))
    copied.append(inst)


# SINKS
def sink_terms(point):
    """The pin that takes a changed function: a leaf cell's pin, the scan mux
    in front of an asynchronous flop's D, or the buffer that drives an output
    port (the port itself when none does)."""
    kind, _, name = point.partition(":")
    if kind == "pin":
        cell, _, pin = name.rpartition("/")
        cell = frozen_to_patched.get(cell, cell)
        inst = instance(cell)
        mux = block.findInst(f"{cell}_scan_mux")
        if pin == "D" and mux is not None:
            return mux.findITerm("B2")
        iterm = inst.findITerm(pin)
        if iterm is None:
            sys.exit(f"ECO: {cell} has no pin {pin}")
        return iterm
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"ECO: no port {name}")
    driver = next((iterm for iterm in bterm.getNet().getITerms() if iterm.isOutputSignal()), None)
    if driver is not None and driver.getInst().getMaster().getName().startswith("BUF"):
        return driver.getInst().findITerm("A")
    return bterm


released = set()
clock_sinks = []
for endpoint in patch["endpoints"]:
    term = sink_terms(endpoint["sink"])
    if endpoint["kind"] == "clock":
        clock_sinks.append((term, endpoint["driver"]))
        continue
    old = term.getNet()
    if old is not None:
        released.add(old.getName())
        term.disconnect()
    term.connect(driver_net(endpoint["driver"], endpoint["sink"].partition(":")[2].rpartition("/")[0]))


# REMOVED REGISTERS
# A flop that the patched netlist no longer has leaves its chain: its
# successor takes its SI net.
# Hold repair may have put buffers between a flop's QN and the next SI, so
# the successor is the load on QN's net that leads to an SI.
def leads_to_scan_input(iterm, depth=0):
    if iterm.getMTerm().getName() == "SI" or \
            (iterm.getMTerm().getName() == "A2" and iterm.getInst().getName().endswith("_scan_mux")):
        return True
    inst = iterm.getInst()
    if depth > 16 or not inst.getMaster().getName().startswith(("BUF", "HB")):
        return False
    output = inst.findITerm("Y")
    net = output.getNet() if output is not None else None
    return net is not None and any(load.isInputSignal() and leads_to_scan_input(load, depth + 1)
                                   for load in net.getITerms())


def scan_successor(inst):
    net = inst.findITerm("QN").getNet()
    for iterm in net.getITerms() if net else []:
        if iterm.isInputSignal() and leads_to_scan_input(iterm):
            return iterm
    return None


removed = []
for name in patch["removed"]:
    inst = instance(name)
    scan_input = inst.findITerm("SI")
    successor = scan_successor(inst)
    if scan_input is not None and successor is not None:
        successor.disconnect()
        successor.connect(scan_input.getNet())
    for iterm in inst.getITerms():
        if iterm.getNet() is not None:
            released.add(iterm.getNet().getName())
    removed.append(name)
    odb.dbInst_destroy(inst)


# SWEEP
# Gates that drive nothing once the sinks have moved are removed, back
# through their inputs. Flops, clock gates, macros and clock buffers are not
# swept, since nothing here releases their outputs.
def drives_nothing(net):
    return not any(iterm.isInputSignal() for iterm in net.getITerms()) and not list(net.getBTerms())


pending = sorted(released)
while pending:
    net = block.findNet(pending.pop())
    if net is None or net.isSpecial() or not drives_nothing(net):
        continue
    driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
    if driver is None:
        odb.dbNet_destroy(net)
        continue
    inst = driver.getInst()
    inst_master = inst.getMaster()
    if inst_master.isBlock() or inst_master.isSequential() or inst_master.getName().startswith("ICG"):
        continue
    if any(iterm.getNet() is not None and not drives_nothing(iterm.getNet())
           for iterm in inst.getITerms() if iterm.isOutputSignal()):
        continue
    inputs = [iterm.getNet().getName() for iterm in inst.getITerms()
              if iterm.isInputSignal() and iterm.getNet() is not None]
    removed.append(inst.getName())
    odb.dbInst_destroy(inst)
    odb.dbNet_destroy(net)
    pending.extend(inputs)

print(f"ECO registers: {len(added_registers)} added, {len(patch['removed'])} removed, "
      f"{len(renamed)} renamed")

# STARTING LOCATIONS
# Each new cell starts at the mean of its neighbours: the drivers and sinks
# already placed and the other new cells on its nets. A few rounds of this
# settle the cones between their leaves; the spreading below and the
# legalizer do the rest.
new_cells = added_registers + copied + ties
new_ids = {inst.getId() for inst in new_cells}
core = block.getCoreArea()


def anchors(net):
    points = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst.getId() not in new_ids and inst.isPlaced():
            points.append(center(inst))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    return points


neighbours = {}
fixed_points = {}
for inst in new_cells:
    points = []
    others = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.isSpecial() or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getName() in nets_before and len(net.getITerms()) > 40:
            # A long existing net counts by its driver alone
            driver = next((other for other in net.getITerms() if other.isOutputSignal()), None)
            if driver is not None and driver.getInst().isPlaced():
                points.append(center(driver.getInst()))
            continue
        points += anchors(net)
        others += [other.getInst() for other in net.getITerms()
                   if other.getInst().getId() in new_ids and other.getInst() != inst]
    fixed_points[inst.getId()] = points
    neighbours[inst.getId()] = others

every_point = [point for points in fixed_points.values() for point in points]
start = (sum(x for x, _ in every_point) // len(every_point), sum(y for _, y in every_point) // len(every_point))
location = {inst.getId(): start for inst in new_cells}
for _ in range(40):
    updated = {}
    for inst in new_cells:
        points = fixed_points[inst.getId()] + [location[other.getId()] for other in neighbours[inst.getId()]]
        if points:
            updated[inst.getId()] = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
        else:
            updated[inst.getId()] = location[inst.getId()]
    location = updated
for inst in new_cells:
    x, y = location[inst.getId()]
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    inst.setLocation(min(max(x - width // 2, core.xMin()), core.xMax() - width),
                     min(max(y - height // 2, core.yMin()), core.yMax() - height))
    inst.setPlacementStatus("PLACED")


# SPREADING
# The means put most new cells beside the frozen predictor logic west of the
# latency macros. In run 21 that took the cell density of the 10 um squares
# there from 57-66% to 72-88%: the repair round's legalizer then moved resized
# cells up to 7 um, and its global route detoured the suspend addition's nets
# (110 um of wire on a net of 32 um), so that setup read -229.7 ps routed
# against +30.3 ps estimated. The global placer therefore spreads the new
# cells from their means, with every frozen cell locked, at the target
# density $eco_place_density, which it applies to the room that the frozen
# cells leave. Run on the patch database at 0.6, 0.4, 0.3 and 0.2, 0.3 kept
# every square at or under 70% but one beside a macro, and read the best
# setup after the patch's repair on the global route (+19.4 ps; -24.1 ps with
# the means alone); at 0.2 cells went to the north half and setup fell.
frozen_placed = [inst for inst in block.getInsts()
                 if inst.getId() not in new_ids and inst.getPlacementStatus() == "PLACED"]
for inst in frozen_placed:
    inst.setPlacementStatus("LOCKED")
tcl("global_placement -skip_initial_place -density $eco_place_density -pad_left $place_pad -pad_right $place_pad")
for inst in frozen_placed:
    inst.setPlacementStatus("PLACED")

# LEGALIZATION
# Clocks and chains are joined at the legal places.
tcl("source eco/flow/legalize.tcl")


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# CLOCKS
# A new or reclocked flop joins the nearest leaf of its clock's tree that has
# room: the nets below the clock port or clock gate, through buffers and
# inverters, that drive flops.
def clock_root(reference):
    kind, _, name = reference.split(" ")[0].partition(":")
    if kind == "port":
        return block.findBTerm(name).getNet()
    cell, _, pin = name.rpartition("/")
    return instance(cell).findITerm(pin).getNet()


def clock_leaves(net):
    leaves = []
    pending = [net]
    while pending:
        net = pending.pop()
        drives_register = False
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            name = inst.getMaster().getName()
            if name.startswith(("BUF", "INV")):
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    pending.append(output)
            elif inst.getMaster().isSequential() and not name.startswith("ICG"):
                drives_register = True
        if drives_register:
            leaves.append(net)
    return leaves


def driver_of(net):
    return next((iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def sink_count(net):
    return sum(1 for iterm in net.getITerms() if iterm.isInputSignal())


leaf_limit = int(setting("cluster_size")) + int(setting("eco_leaf_extra_sinks"))
leaf_cache = {}
clock_joins = {}
for term, reference in clock_sinks:
    if reference not in leaf_cache:
        root = clock_root(reference)
        leaf_cache[reference] = [(net, center(driver_of(net))) for net in clock_leaves(root)] or [(root, None)]
    point = center(term.getInst())
    leaves = sorted(leaf_cache[reference], key=lambda leaf: distance(leaf[1], point) if leaf[1] else 0)
    net = next((leaf for leaf, _ in leaves if sink_count(leaf) < leaf_limit), leaves[0][0])
    if term.getNet() is not None:
        released.add(term.getNet().getName())
        term.disconnect()
    term.connect(net)
    clock_joins.setdefault(net.getName(), (reference, []))[1].append(term)


# SCAN CHAINS
# Chains are traced from their scan_in ports through buffers, one SI (or an
# asynchronous flop's scan mux A2) after another, to the scan_out buffer.
scan_in = setting("scan_in_port")
scan_out = setting("scan_out_port")
first_stage = re.compile(setting("sync_first_stage"))
chain_count = int(setting("chain_count"))


def scan_pin(iterm):
    name = iterm.getMTerm().getName()
    inst = iterm.getInst()
    return name == "SI" or (name == "A2" and inst.getName().endswith("_scan_mux"))


def next_scan_pin(net):
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop(0)
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if scan_pin(iterm):
                return iterm
            output = inst.findITerm("Y")
            if output is not None and output.getNet() is not None:
                if any(bterm.getName().startswith(f"{scan_out}[") for bterm in output.getNet().getBTerms()):
                    return iterm
                if inst.getMaster().getName().startswith(("BUF", "HB")):
                    pending.append(output.getNet())
    return None


def element_flop(iterm):
    inst = iterm.getInst()
    if inst.getName().endswith("_scan_mux"):
        return block.findInst(inst.getName()[:-len("_scan_mux")])
    return inst if iterm.getMTerm().getName() == "SI" else None


def clock_domain(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if list(net.getBTerms()):
            return net.getBTerms()[0].getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        gate = driver.getInst()
        clock_pin = gate.findITerm("CLK") or next(i for i in gate.getITerms() if i.isInputSignal())
        net = clock_pin.getNet()
    return None


chains = []
for index in range(chain_count):
    pins = []
    net = block.findBTerm(f"{scan_in}[{index}]").getNet()
    while True:
        pin = next_scan_pin(net)
        if pin is None:
            sys.exit(f"ECO: scan chain {index} ends without reaching {scan_out}")
        pins.append(pin)
        flop = element_flop(pin)
        if flop is None:
            break
        net = flop.findITerm("QN").getNet()
    domain = clock_domain(element_flop(pins[0]))
    chains.append({"index": index, "domain": domain, "pins": pins})
lengths_before = {chain["index"]: len(chain["pins"]) - 1 for chain in chains}

# Each domain's chains are filled up from the shortest, so that they stay
# within one flop of each other, and each flop goes to the nearest chain that
# still has room, at the gap that adds the least wire.
stitched = {}
for domain in sorted({chain["domain"] for chain in chains}):
    own = [chain for chain in chains if chain["domain"] == domain]
    flops = [inst for inst in added_registers if inst.findITerm("SI") is not None and clock_domain(inst) == domain]
    room = {chain["index"]: 0 for chain in own}
    lengths = {chain["index"]: len(chain["pins"]) - 1 for chain in own}
    for _ in flops:
        shortest = min(lengths, key=lambda index: (lengths[index], index))
        lengths[shortest] += 1
        room[shortest] += 1
    points = {chain["index"]: [center(element_flop(pin)) for pin in chain["pins"][:-1]] for chain in own}
    flop_points = {flop.getName(): center(flop) for flop in flops}
    pairs = sorted((min(distance(flop_points[flop.getName()], point) for point in points[chain["index"]]), flop.getName(),
                    chain["index"]) for flop in flops for chain in own)
    placed = set()
    for _, name, index in pairs:
        if name in placed or room[index] == 0:
            continue
        placed.add(name)
        room[index] -= 1
        stitched.setdefault(index, []).append(block.findInst(name))
    missing = [flop.getName() for flop in flops if flop.getName() not in placed]
    if missing:
        sys.exit(f"ECO: no chain for {missing[:5]}")

for chain in chains:
    for flop in stitched.get(chain["index"], []):
        point = center(flop)
        pins = chain["pins"]
        best = None
        for position, pin in enumerate(pins):
            if position == len(pins) - 1 and first_stage.search(flop.getName()):
                continue
            before = center(element_flop(pins[position - 1])) if position else center(pin.getInst())
            after = center(pin.getInst())
            cost = distance(before, point) + distance(point, after) - distance(before, after)
            if best is None or cost < best[0]:
                best = (cost, position)
        position = best[1]
        pin = pins[position]
        net = pin.getNet()
        released.add(net.getName())
        own = flop.findITerm("SI")
        own.disconnect()
        own.connect(net)
        pin.disconnect()
        pin.connect(flop.findITerm("QN").getNet())
        pins.insert(position, own)

# Scan enable from the nearest scan flop that was there before
scan_flops = [(center(inst), inst) for inst in block.getInsts()
              if inst.getId() not in new_ids and inst.getMaster().getName().startswith("SDFH")]
for flop in added_registers:
    enable = flop.findITerm("SE")
    if enable is None:
        continue
    point = center(flop)
    nearest = min(scan_flops, key=lambda entry: distance(entry[0], point))[1]
    enable.connect(nearest.findITerm("SE").getNet())

for name in sorted(released):
    net = block.findNet(name)
    if net is not None and not list(net.getITerms()) and not list(net.getBTerms()):
        odb.dbNet_destroy(net)

tcl("global_connect")

# CLOCK PIN SLEW
# A leaf that took new flops and now breaks the slew limit gives them back.
# They move, a cluster at a time, to new leaf buffers of the leaf's master,
# each fed from the nearest net above the leaves that has not yet taken one.
tcl("""proc clock_pin_slew {name} {
  set worst 0.0
  foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne ""} { set worst [expr {max($worst, [get_property $pin slew_max])}] }
  }
  return $worst
}""")
slew_limit = float(setting("clock_slew_limit"))
cluster_size = int(setting("cluster_size"))
tcl("estimate_parasitics -placement")
leaf_buffers = []
fed = set()
for name, (reference, terms) in sorted(clock_joins.items()):
    slew = float(tcl(f"clock_pin_slew {{{name}}}"))
    print(f"Clock leaf {name}: {slew:.1f} ps with {len(terms)} new flops")
    if slew <= slew_limit:
        continue
    leaf = block.findNet(name)
    leaf_driver = driver_of(leaf)
    feeds = {}
    for net, point in leaf_cache[reference]:
        driver = driver_of(net)
        feed = next((iterm.getNet() for iterm in driver.getITerms() if iterm.isInputSignal()), None) if driver else None
        if feed is not None:
            feeds[feed.getName()] = (feed, point)
    terms = sorted(terms, key=lambda term: center(term.getInst()))
    for first in range(0, len(terms), cluster_size):
        cluster = terms[first:first + cluster_size]
        x = sum(center(term.getInst())[0] for term in cluster) // len(cluster)
        y = sum(center(term.getInst())[1] for term in cluster) // len(cluster)
        choices = sorted((distance(point, (x, y)), feed_name) for feed_name, (_, point) in feeds.items()
                         if feed_name not in fed)
        if not choices:
            sys.exit(f"ECO: no clock net left to feed a new leaf buffer near {name}")
        feed = feeds[choices[0][1]][0]
        fed.add(feed.getName())
        buffer = odb.dbInst_create(block, leaf_driver.getMaster(), unique(f"{leaf_driver.getName()}_eco", block.findInst))
        net = odb.dbNet_create(block, unique(f"{name}_eco", block.findNet))
        buffer.findITerm("A").connect(feed)
        buffer.findITerm("Y").connect(net)
        for term in cluster:
            term.disconnect()
            term.connect(net)
        buffer.setLocation(x, y)
        buffer.setPlacementStatus("PLACED")
        leaf_buffers.append(net.getName())
if leaf_buffers:
    tcl("global_connect")
    tcl("legalize_new_cells")
    tcl("estimate_parasitics -placement")
    for name in sorted(clock_joins) + leaf_buffers:
        print(f"Clock leaf {name} after the new leaf buffers: {float(tcl(f'clock_pin_slew {{{name}}}')):.1f} ps")

# WRITE CLOCK OF THE DIE-STATE MACROS
# The suspend addition runs in W, from the W registers west of the latency
# macros to the write pins of both die-state copies, 45 to 80 um east of them.
# ABC maps it as a carry chain of some 22 gates whatever its delay target, and
# the gates are SLVT already: run 11's hand run missed setup at SS by 79.1 ps
# into u_state_b and 53.8 ps into u_state_a, where the macros' clocks arrive
# some 60 ps before the registers'. Each copy's write clock therefore takes
# pad buffers of the tree's own kind (flow/config/cts.tcl, about 23 ps each
# at SS) between its macro clock buffer and wclk; the read clock, which
# starts the update stage's paths, stays as it is. The write pins lose as
# much hold, so their nets are not held from the hold repair.
pad_master = master(setting("clock_pad_buffer"))
write_clock_pads = items("$eco_write_clock_pads")
write_pin_nets = set()
padded = []
for macro_name, count in zip(write_clock_pads[0::2], write_clock_pads[1::2]):
    macro = block.findInst(macro_name)
    if macro is None or not macro.getMaster().isBlock():
        sys.exit(f"ECO: no macro {macro_name} for write clock pads")
    clock_pin = macro.findITerm("wclk")
    feed = clock_pin.getNet()
    if feed is None or feed.getSigType() != "CLOCK":
        sys.exit(f"ECO: {macro_name}/wclk is not on a clock net")
    box = clock_pin.getBBox()
    x = box.xMin() - 2 * pad_master.getWidth()
    y = (box.yMin() + box.yMax()) // 2
    clock_pin.disconnect()
    net = feed
    for index in range(int(count)):
        pad = odb.dbInst_create(block, pad_master, unique(f"{macro_name}_write_clock_pad_{index}", block.findInst))
        pad.findITerm("A").connect(net)
        net = odb.dbNet_create(block, unique(f"{macro_name}_write_clock_{index}", block.findNet))
        net.setSigType("CLOCK")
        pad.findITerm("Y").connect(net)
        pad.setLocation(x - index * pad_master.getWidth(), y)
        pad.setPlacementStatus("PLACED")
        padded.append(pad)
    clock_pin.connect(net)
    for iterm in macro.getITerms():
        pin = iterm.getMTerm().getName()
        if pin.startswith(("wdata_in", "waddr_in", "wen_in", "wmask_in")) and iterm.getNet() is not None:
            write_pin_nets.add(iterm.getNet().getName())
if padded:
    tcl("global_connect")
    tcl("legalize_new_cells")
    tcl("estimate_parasitics -placement")
    for macro_name in write_clock_pads[0::2]:
        read = float(tcl(f"get_property [get_pins {{{macro_name}/rclk}}] arrival_max_rise"))
        write = float(tcl(f"get_property [get_pins {{{macro_name}/wclk}}] arrival_max_rise"))
        print(f"Write clock of {macro_name}: {write - read:.1f} ps after its read clock at SS (placement estimate)")
tcl("set eco_write_pin_nets {}")
for name in sorted(write_pin_nets):
    tcl(f"lappend eco_write_pin_nets {{{name}}}")

# REPORT OF THE PATCH
with open(f"{out}/eco_2_patch.rpt", "w") as report:
    print(f"registers added  {len(added_registers)}", file=report)
    print(f"gates copied     {len(copied)}", file=report)
    print(f"ties added       {len(ties)}", file=report)
    print(f"cells removed    {len(removed)}", file=report)
    print(f"clock leaves     {len(clock_joins)} take "
          f"{sum(len(terms) for _, terms in clock_joins.values())} flops", file=report)
    print(f"leaf buffers     {len(leaf_buffers)}", file=report)
    print(f"write clock pads {len(padded)}", file=report)
    print("\nSCAN CHAINS (flops before, after)", file=report)
    for chain in chains:
        print(f"  {chain['index']:3d} {chain['domain']:>5} {lengths_before[chain['index']]:5d} "
              f"{len(chain['pins']) - 1:5d}", file=report)
print(open(f"{out}/eco_2_patch.rpt").read())

# CHAIN REPORT FOR THE SCAN FLUSH
# In the frozen flow's format. Each scan flop inverts, so a chain whose length changed by an
# odd number of flops changes its polarity.
frozen_chains = f"{os.path.dirname(os.environ['ECO_FROZEN'])}/4_1_scan_reorder.rpt"
inverted_before = {}
for line in open(frozen_chains):
    row = re.match(r"\s*(\d+)\s+(\w+)\s+(\d+)\s+(yes|no)\s", line)
    if row:
        inverted_before[int(row.group(1))] = (row.group(4) == "yes", int(row.group(3)))
if sorted(inverted_before) != sorted(chain["index"] for chain in chains):
    sys.exit(f"ECO: {frozen_chains} lists chains {sorted(inverted_before)}")
with open(f"{out}/eco_scan_chains.rpt", "w") as report:
    print("STAGE eco", file=report)
    print(f"chains {len(chains)}, flops {sum(len(chain['pins']) - 1 for chain in chains)}\n", file=report)
    print("chain domain  flops inverted  added", file=report)
    for chain in chains:
        added = len(chain["pins"]) - 1 - lengths_before[chain["index"]]
        frozen_inverted, frozen_length = inverted_before[chain["index"]]
        inverted = frozen_inverted != ((len(chain["pins"]) - 1 - frozen_length) % 2 == 1)
        print(f"{chain['index']:5d} {chain['domain']:>6} {len(chain['pins']) - 1:6d} {'yes' if inverted else 'no':>8} "
              f"{added:6d}", file=report)

tcl("source eco/flow/place_route.tcl")

# NETS OVER THE NEW CELLS
# The router holds every net outside the list, and a held wire on M1 or M2
# over a new cell's pins stays a short. Such nets join the list.
tcl("source flow/eco_wires.tcl")
tcl("source eco/flow/crossing.tcl")
tcl("set eco_crossing_nets [nets_over_cells $block [dict get $changes added]]")
print(f"Nets with M1 or M2 wires over new cells, rerouted too: {tcl('llength $eco_crossing_nets')}")
tcl("set eco_nets [lsort -unique [concat $eco_nets $eco_crossing_nets]]")

# ROUTE
tcl("set eco_added {}")
tcl("foreach name [dict get $changes added] { dict set eco_added $name 1 }")
tcl("set eco_route_end_iteration $eco_patch_route_end_iteration")
tcl("set eco_route_marker_allowance $eco_patch_route_markers")
tcl("source eco/flow/route.tcl")
tcl("unset eco_route_end_iteration")
tcl("""set file [open $out/eco_nets.txt w]
puts $file [join [lsort [concat $eco_nets $removed_nets]] \\n]
close $file""")
tcl("write_db $out/5_3_patch.odb")
