import math
import os
import re
import sys

import odb

from settings import natural_key, open_stage

out = os.environ["FLOW_BUILD"]
design, settings = open_stage(f"{out}/3_2_place_detail.odb")
tcl = design.evalTclString
for name in ("scan", "scan_chains", "place"):
    tcl(f"source flow/config/{name}.tcl")
block = design.getDb().getChip().getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()

chain_count = int(settings.number("chain_count"))
first_stage = re.compile(settings.text("$sync_first_stage"))
mux_flops = settings.items("$scan_mux_flops")


class Element:
    """A flop on a chain and the pin that takes the previous flop's QN."""

    def __init__(self, flop, scan_input):
        self.flop = flop
        self.scan_input = scan_input
        box = flop.getBBox()
        self.x = (box.xMin() + box.xMax()) // 2
        self.y = (box.yMin() + box.yMax()) // 2

    def output(self):
        return self.flop.findITerm("QN").getNet()

    def name(self):
        return self.flop.getName()


def clock_source(net):
    """The clock port behind a clock pin's net, through clock gates and buffers."""
    for _ in range(64):
        if net is None:
            return None
        ports = list(net.getBTerms())
        if ports:
            return ports[0].getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        clock_pin = inst.findITerm("CLK")
        if clock_pin is None:
            clock_pin = next(iterm for iterm in inst.getITerms() if iterm.isInputSignal())
        net = clock_pin.getNet()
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
    domain = clock_source(inst.findITerm("CLK").getNet())
    if domain is None:
        sys.exit(f"Flop {inst.getName()} has a clock pin that reaches no clock port")
    domains.setdefault(domain, []).append(element)

total = sum(len(members) for members in domains.values())
shares = {domain: max(1, round(chain_count * len(members) / total))
          for domain, members in domains.items()}
largest = max(domains, key=lambda domain: len(domains[domain]))
shares[largest] += chain_count - sum(shares.values())


# ORDER
# A domain's flops are cut by height into bands of equal count, one band a
# chain. Each band is walked as a serpentine over an even number of lanes,
# east along the first and back west along the next, so that a chain starts
# and ends near the west edge, where its ports are.
def serpentine(members):
    width = max(1, max(e.x for e in members) - min(e.x for e in members))
    height = max(1, max(e.y for e in members) - min(e.y for e in members))
    lanes = max(2, 2 * round(math.sqrt(len(members) * height / width) / 2))
    members = sorted(members, key=lambda e: -e.y)
    order = []
    for lane in range(lanes):
        part = members[lane * len(members) // lanes:(lane + 1) * len(members) // lanes]
        order += sorted(part, key=lambda e: e.x if lane % 2 == 0 else -e.x)
    return order


chains = []
for domain, members in sorted(domains.items()):
    members = sorted(members, key=lambda e: -e.y)
    count = shares[domain]
    for index in range(count):
        band = members[index * len(members) // count:(index + 1) * len(members) // count]
        order = serpentine(band)
        # Move a synchronizer's first stage off the end of the chain
        position = len(order) - 1
        while position > 0 and first_stage.search(order[position].name()):
            position -= 1
        order.append(order.pop(position))
        chains.append((domain, order))

# Chains take the ports in the same north-to-south order as their bands.
scan_in = settings.text("$scan_in_port")
scan_out = settings.text("$scan_out_port")


def port_y(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"No port {name}")
    box = bterm.getBBox()
    return (box.yMin() + box.yMax()) // 2


# A domain named in scan_domain_ports keeps those ports, which its SDC clocks.
fixed = dict(settings.pairs("$scan_domain_ports"))
taken = [int(index) for indices in fixed.values() for index in indices.split()]
ports = sorted((index for index in range(chain_count) if index not in taken),
               key=lambda index: -port_y(f"{scan_in}[{index}]"))
chains.sort(key=lambda chain: -sum(e.y for e in chain[1]) / len(chain[1]))
placed = []
for domain, indices in fixed.items():
    own = [chain for chain in chains if chain[0] == domain]
    if len(own) != len(indices.split()):
        sys.exit(f"Domain {domain} has {len(own)} chains for ports {indices}")
    placed += list(zip([int(index) for index in indices.split()], own))
chains = placed + list(zip(ports, [chain for chain in chains if chain[0] not in fixed]))

# STITCHING
buffer_master = db.findMaster(f"{settings.text('$scan_out_buffer')}_ASAP7_75t_L")
removed_ties = 0
core = block.getCoreArea()
for index, (domain, order) in chains:
    # Each scan_in meets a buffer at the port
    port = block.findBTerm(f"{scan_in}[{index}]")
    previous = odb.dbNet_create(block, f"{scan_in}_buffered_{index}")
    buffer = odb.dbInst_create(block, buffer_master, f"{scan_in}_buffer_{index}")
    buffer.findITerm("A").connect(port.getNet())
    buffer.findITerm("Y").connect(previous)
    buffer.setLocation(core.xMin(), port_y(f"{scan_in}[{index}]"))
    buffer.setPlacementStatus("PLACED")

    for element in order:
        element.scan_input.disconnect()
        element.scan_input.connect(previous)
        previous = element.output()

    # scan_out is tied low in the RTL: the tie goes, a buffer drives the port
    port = block.findBTerm(f"{scan_out}[{index}]")
    net = port.getNet()
    for iterm in list(net.getITerms()):
        tie = iterm.getInst()
        iterm.disconnect()
        if all(other.getNet() is None for other in tie.getITerms() if other.isOutputSignal()):
            odb.dbInst_destroy(tie)
            removed_ties += 1
    buffer = odb.dbInst_create(block, buffer_master, f"{scan_out}_buffer_{index}")
    buffer.findITerm("A").connect(previous)
    buffer.findITerm("Y").connect(net)
    last = order[-1].flop.getBBox()
    buffer.setLocation(last.xMin(), last.yMin())
    buffer.setPlacementStatus("PLACED")

tcl("global_connect")
tcl("set_placement_padding -global -left $place_pad -right $place_pad")
tcl("detailed_placement")
tcl("check_placement")

# REPORT
# SDFH and the asynchronous flops have QN alone, so every flop inverts and
# scan_out gives scan_in back after one shift a flop, inverted for an odd
# length.
report = open(f"{out}/3_3_scan_chains.rpt", "w")
print("STAGE 3_3_scan_chains", file=report)
print(f"chains {len(chains)}, flops {total}", file=report)
for domain in sorted(domains):
    lengths = [len(order) for _, (name, order) in chains if name == domain]
    print(f"domain {domain}: {len(lengths)} chains, {min(lengths)} to {max(lengths)} flops", file=report)
print(file=report)
print(f"{'chain':>5} {'domain':>6} {'flops':>6} {'inverted':>8} {'wire_um':>8}  first, last", file=report)
for index, (domain, order) in sorted(chains):
    points = [(e.x, e.y) for e in order]
    wire = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:])) / dbu
    inverted = "yes" if len(order) % 2 else "no"
    print(f"{index:5d} {domain:>6} {len(order):6d} {inverted:>8} {wire:8.0f}  "
          f"{order[0].name()}, {order[-1].name()}", file=report)
print("\nORDER (scan_in first)", file=report)
for index, (domain, order) in sorted(chains):
    print(f"chain {index} {domain} {scan_in}[{index}]", file=report)
    for position, element in enumerate(order):
        print(f"  {position:4d} {element.name()}", file=report)
    print(f"  {scan_out}[{index}] through {scan_out}_buffer_{index}", file=report)
report.close()

print(f"Scan chains: {len(chains)} over {total} flops, "
      + ", ".join(f"{domain} {shares[domain]}" for domain in sorted(shares))
      + f"; {removed_ties} tie cells removed from {scan_out}")
design.writeDb(f"{out}/3_3_scan_chains.odb")
