import os
import re
import sys

import odb

from settings import open_stage

out = os.environ["FLOW_BUILD"]
database = f"{out}/4_1_cts.odb"
design, settings = open_stage(database)
tcl = design.evalTclString
for name in ("scan", "scan_chains", "place", "cts", "scan_reorder"):
    tcl(f"source flow/config/{name}.tcl")
block = design.getDb().getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

chain_count = int(settings.number("chain_count"))
first_stage = re.compile(settings.text("$sync_first_stage"))
mux_flops = settings.items("$scan_mux_flops")
scan_in = settings.text("$scan_in_port")
scan_out = settings.text("$scan_out_port")
wire_per_ps = settings.number("reorder_wire_per_ps")
hold_need = settings.number("reorder_hold_need")
early, late = (float(value) for value in settings.items("$reorder_derates"))
passes = int(settings.number("reorder_passes"))

# CLOCK ARRIVAL
# Early arrival at the fast corner, with scan_en free as hold repair times it
tcl("define_corners {*}$corners")
tcl("foreach corner $corners { foreach lib [concat [cell_libs $corner] [macro_libs]] "
    "{ read_liberty -corner $corner $lib } }")
tcl("read_sdc constraints/eudora_sch_func.sdc")
tcl("source $platform_dir/setRC.tcl")
tcl("set_dont_use $dont_use_cells")
tcl("set_propagated_clock [all_clocks]")
tcl("unset_case_analysis [get_ports $scan_enable_port]")
tcl("set_wire_rc -clock -layer $clock_layer")
tcl("estimate_parasitics -placement")


def arrival(inst, pin):
    return float(tcl(f"get_property [get_pins {{{inst.getName()}/{pin}}}] arrival_min_rise"))


class Element:
    """A flop on a chain and the pin that takes the previous flop's QN."""

    def __init__(self, flop, scan_input):
        self.flop = flop
        self.scan_input = scan_input
        box = flop.getBBox()
        self.x = (box.xMin() + box.xMax()) / 2 / dbu
        self.y = (box.yMin() + box.yMax()) / 2 / dbu
        self.leaf = flop.findITerm("CLK").getNet()
        self.latency = arrival(flop, "CLK")

    def output(self):
        return self.flop.findITerm("QN").getNet()

    def name(self):
        return self.flop.getName()


def driver(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def clock_input(inst):
    pin = inst.findITerm("CLK")
    if pin is None:
        pin = inst.findITerm("A")
    return pin


# Clock nets from a leaf up to its port, the port's net first
def ancestry(net):
    nets = []
    for _ in range(64):
        nets.append(net)
        if list(net.getBTerms()):
            return nets[::-1]
        source = driver(net)
        pin = None if source is None else clock_input(source.getInst())
        if pin is None or pin.getNet() is None:
            return None
        net = pin.getNet()
    return None


# SCAN ELEMENTS
domains = {}
for inst in block.getInsts():
    base = inst.getMaster().getName().split("_")[0]
    if base.startswith("SDFH"):
        element = Element(inst, inst.findITerm("SI"))
    elif base in mux_flops:
        mux = block.findInst(f"{inst.getName()}_scan_mux")
        if mux is None:
            sys.exit(f"Asynchronous flop {inst.getName()} has no scan mux")
        element = Element(inst, mux.findITerm("A2"))
    else:
        continue
    path = ancestry(element.leaf)
    if path is None:
        sys.exit(f"Flop {inst.getName()} has a clock pin that reaches no clock port")
    element.path = path
    domains.setdefault(path[0].getBTerms()[0].getName(), []).append(element)

total = sum(len(members) for members in domains.values())
shares = {domain: max(1, round(chain_count * len(members) / total))
          for domain, members in domains.items()}
largest = max(domains, key=lambda domain: len(domains[domain]))
shares[largest] += chain_count - sum(shares.values())

# Early arrival at the output of each clock net's driver
branch_arrival = {}
for members in domains.values():
    for element in members:
        for net in element.path:
            if net.getName() in branch_arrival:
                continue
            source = driver(net)
            branch_arrival[net.getName()] = 0.0 if source is None else \
                arrival(source.getInst(), source.getMTerm().getName())


# LEAVES
class Leaf:
    def __init__(self, members):
        self.members = members
        self.path = [net.getName() for net in members[0].path]
        self.latency = sum(e.latency for e in members) / len(members)
        self.x = sum(e.x for e in members) / len(members)
        self.y = sum(e.y for e in members) / len(members)


def common_arrival(first, second):
    shared = 0.0
    for a, b in zip(first.path, second.path):
        if a != b:
            break
        shared = branch_arrival[a]
    return shared


# Hold that a hop from one leaf to the next would lack: the late capture
# against the early launch, less the pessimism of their shared branches.
def hold_cost(launch, capture):
    if launch is capture:
        return max(0.0, hold_need)
    ratio = late / early
    shared = common_arrival(launch, capture)
    lack = ratio * capture.latency - launch.latency - (ratio - 1) * shared + hold_need
    return max(0.0, lack)


# scan_in is timed from the register nearest the domain's mean arrival, so
# the first leaf of a chain should be no later than that.
def port_cost(leaf, reference):
    return max(0.0, late / early * leaf.latency - reference + hold_need)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def port_point(name):
    inst = block.findInst(name)
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


# ORDER OF LEAVES IN A CHAIN
# Wire between leaf centres and from the port buffers, plus the hold price of
# each hop and of the first leaf. Segments of up to three leaves are moved while the price falls.
def improve(leaves, start, end, reference):
    count = len(leaves)
    centres = [(leaf.x, leaf.y) for leaf in leaves]
    hop = [[distance(centres[a], centres[b]) + wire_per_ps * hold_cost(leaves[a], leaves[b])
            for b in range(count)] for a in range(count)]
    arrive = [distance(start, centre) + wire_per_ps * port_cost(leaf, reference)
              for leaf, centre in zip(leaves, centres)]
    depart = [distance(centre, end) for centre in centres]

    def price(order):
        return arrive[order[0]] + depart[order[-1]] + sum(hop[a][b] for a, b in zip(order, order[1:]))

    order = list(range(count))
    best = price(order)
    for _ in range(passes):
        better = False
        for size in (1, 2, 3):
            for first in range(count - size + 1):
                segment = order[first:first + size]
                rest = order[:first] + order[first + size:]
                for place in range(len(rest) + 1):
                    trial = rest[:place] + segment + rest[place:]
                    cost = price(trial)
                    if cost < best - 1e-6:
                        order, best, better = trial, cost, True
                        break
        if not better:
            break
    return [leaves[index] for index in order]


# Flops of a leaf from the one nearest the previous flop towards the next
# leaf, nearest first and then shortened by reversing stretches (2-opt)
def walk(members, point, target):
    left = list(members)
    order = []
    here = point
    while left:
        nearest = min(left, key=lambda e: distance(here, (e.x, e.y)))
        left.remove(nearest)
        order.append(nearest)
        here = (nearest.x, nearest.y)
    stops = [point] + [(e.x, e.y) for e in order] + [target]
    improved = True
    while improved:
        improved = False
        for first in range(1, len(stops) - 2):
            for last in range(first + 1, len(stops) - 1):
                before = distance(stops[first - 1], stops[first]) + distance(stops[last], stops[last + 1])
                after = distance(stops[first - 1], stops[last]) + distance(stops[first], stops[last + 1])
                if after < before - 1e-6:
                    stops[first:last + 1] = stops[first:last + 1][::-1]
                    order[first - 1:last] = order[first - 1:last][::-1]
                    improved = True
    return order


# MEMBERSHIP
# A domain's leaves are cut by height into bands of equal count, one band a
# chain, so that each chain runs east and back and keeps its ends at the
# ports. A leaf on a cut is split. The first order is east along the north
# half of the band and back west along the south half.
def serpentine(leaves):
    leaves = sorted(leaves, key=lambda leaf: -leaf.y)
    half = len(leaves) // 2
    east = sorted(leaves[:half], key=lambda leaf: leaf.x)
    return east + sorted(leaves[half:], key=lambda leaf: -leaf.x)


def port_y(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"No port {name}")
    box = bterm.getBBox()
    return (box.yMin() + box.yMax()) // 2


chains = []
for domain, members in sorted(domains.items()):
    count = shares[domain]
    groups = {}
    for element in members:
        groups.setdefault(element.leaf.getName(), []).append(element)
    leaves = sorted((Leaf(group) for group in groups.values()), key=lambda leaf: -leaf.y)
    flat = [element for leaf in leaves for element in sorted(leaf.members, key=lambda e: -e.y)]
    for index in range(count):
        part = flat[index * len(flat) // count:(index + 1) * len(flat) // count]
        groups = {}
        for element in part:
            groups.setdefault(element.leaf.getName(), []).append(element)
        chains.append((domain, serpentine([Leaf(group) for group in groups.values()])))

# Chains take the ports in the same north-to-south order as their leaves.
fixed = dict(settings.pairs("$scan_domain_ports"))
taken = [int(index) for indices in fixed.values() for index in indices.split()]
ports = sorted((index for index in range(chain_count) if index not in taken),
               key=lambda index: -port_y(f"{scan_in}[{index}]"))
chains.sort(key=lambda chain: -sum(leaf.y * len(leaf.members) for leaf in chain[1])
            / sum(len(leaf.members) for leaf in chain[1]))
placed = []
for domain, indices in fixed.items():
    own = [chain for chain in chains if chain[0] == domain]
    if len(own) != len(indices.split()):
        sys.exit(f"Domain {domain} has {len(own)} chains for ports {indices}")
    placed += list(zip([int(index) for index in indices.split()], own))
chains = placed + list(zip(ports, [chain for chain in chains if chain[0] not in fixed]))

# ORDER
references = {domain: sum(e.latency for e in members) / len(members)
              for domain, members in domains.items()}
ordered = []
for index, (domain, leaves) in chains:
    start = port_point(f"{scan_in}_buffer_{index}")
    end = port_point(f"{scan_out}_buffer_{index}")
    leaves = improve(leaves, start, end, references[domain])
    order = []
    point = start
    targets = [(leaf.x, leaf.y) for leaf in leaves[1:]] + [end]
    for leaf, target in zip(leaves, targets):
        order += walk(leaf.members, point, target)
        point = (order[-1].x, order[-1].y)
    # Move a synchronizer's first stage off the end of the chain
    position = len(order) - 1
    while position > 0 and first_stage.search(order[position].name()):
        position -= 1
    order.append(order.pop(position))
    ordered.append((index, domain, leaves, order))

# STITCHING
# Each scan input moves to its new predecessor. A buffer that repair put on
# the old scan net and that now drives nothing is removed.
old_nets = set()
for index, domain, leaves, order in ordered:
    previous = block.findInst(f"{scan_in}_buffer_{index}").findITerm("Y").getNet()
    for element in order:
        net = element.scan_input.getNet()
        if net is not None:
            old_nets.add(net.getName())
        element.scan_input.disconnect()
        element.scan_input.connect(previous)
        previous = element.output()
    buffer_input = block.findInst(f"{scan_out}_buffer_{index}").findITerm("A")
    old_nets.add(buffer_input.getNet().getName())
    buffer_input.disconnect()
    buffer_input.connect(previous)

removed = 0
pending = sorted(old_nets)
while pending:
    net = block.findNet(pending.pop())
    if net is None or list(net.getBTerms()):
        continue
    if any(iterm.isInputSignal() for iterm in net.getITerms()):
        continue
    source = driver(net)
    if source is None or not re.match(r"(BUF|HB)", source.getInst().getMaster().getName()):
        continue
    upstream = source.getInst().findITerm("A").getNet()
    odb.dbInst_destroy(source.getInst())
    odb.dbNet_destroy(net)
    removed += 1
    if upstream is not None:
        pending.append(upstream.getName())

# REPAIR
# Slew and capacitance on the new scan nets, as the tree stage repairs them
tcl("estimate_parasitics -placement")
tcl("repair_design -max_utilization $max_utilization")
tcl("set_placement_padding -global -left $place_pad -right $place_pad")
tcl("detailed_placement")
tcl("check_placement")
tcl("global_connect")


# REPORT
# Same columns as the stitching report, so that the scan flush can read it
report = open(f"{out}/4_1_scan_reorder.rpt", "w")
print("STAGE 4_1_scan_reorder", file=report)
print(f"chains {len(ordered)}, flops {total}", file=report)
for domain in sorted(domains):
    lengths = [len(order) for _, name, _, order in ordered if name == domain]
    print(f"domain {domain}: {len(lengths)} chains, {min(lengths)} to {max(lengths)} flops", file=report)
print(file=report)
print(f"{'chain':>5} {'domain':>6} {'flops':>6} {'inverted':>8} {'wire_um':>8} {'leaves':>6} "
      f"{'hold_ps':>7}  first, last", file=report)
all_hops = 0
all_lack = 0.0
for index, domain, leaves, order in sorted(ordered, key=lambda item: item[0]):
    points = [(e.x, e.y) for e in order]
    wire = sum(distance(a, b) for a, b in zip(points, points[1:]))
    lack = sum(hold_cost(a, b) for a, b in zip(leaves, leaves[1:]))
    all_hops += len(leaves) - 1
    all_lack += lack
    inverted = "yes" if len(order) % 2 else "no"
    print(f"{index:5d} {domain:>6} {len(order):6d} {inverted:>8} {wire:8.0f} {len(leaves):6d} "
          f"{lack:7.0f}  {order[0].name()}, {order[-1].name()}", file=report)
print("\nORDER (scan_in first)", file=report)
for index, domain, leaves, order in sorted(ordered, key=lambda item: item[0]):
    print(f"chain {index} {domain} {scan_in}[{index}]", file=report)
    for position, element in enumerate(order):
        print(f"  {position:4d} {element.name()}", file=report)
    print(f"  {scan_out}[{index}] through {scan_out}_buffer_{index}", file=report)
report.close()

print(f"Scan reorder: {len(ordered)} chains over {total} flops, {all_hops} hops between leaves, "
      f"{all_lack:.0f} ps of hold estimated on them; {removed} scan buffers removed")
design.writeDb(database)
