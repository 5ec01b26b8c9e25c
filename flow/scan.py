import os
import re
import sys

import odb

from settings import open_stage

out = os.environ["FLOW_BUILD"]
design, settings = open_stage(f"{out}/2_5_taps.odb")
design.evalTclString("source flow/config/scan.tcl")
block = design.getDb().getChip().getBlock()
db = block.getDataBase()

swap = dict(settings.pairs("$scan_swap"))
mux_flops = settings.items("$scan_mux_flops")
scan_enable = block.findBTerm(settings.text("$scan_enable_port")).getNet()


def cell(base, flavour):
    master = db.findMaster(f"{base}_ASAP7_75t_{flavour}")
    if master is None:
        sys.exit(f"No master {base}_ASAP7_75t_{flavour}")
    return master


def output_net(inst):
    net = inst.findITerm("QN").getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{inst.getName()}_qn")
        inst.findITerm("QN").connect(net)
    return net


# SWAP
swapped = 0
muxed = 0
inverted = None
for inst in list(block.getInsts()):
    match = re.fullmatch(r"(\w+?)_ASAP7_75t_(\w+)", inst.getMaster().getName())
    if not match:
        continue
    base, flavour = match.groups()
    if base in swap:
        # swapMaster refuses a master with more pins, so the flop is rebuilt
        # under its own name.
        name = inst.getName()
        nets = {term: inst.findITerm(term).getNet() for term in ("CLK", "D", "QN")}
        odb.dbInst_destroy(inst)
        inst = odb.dbInst_create(block, cell(swap[base], flavour), name)
        for term, net in nets.items():
            if net is not None:
                inst.findITerm(term).connect(net)
        inst.findITerm("SE").connect(scan_enable)
        inst.findITerm("SI").connect(output_net(inst))
        swapped += 1
    elif base in mux_flops:
        if inverted is None:
            inverted = odb.dbNet_create(block, "scan_en_inverted")
            inverter = odb.dbInst_create(block, cell(settings.text("$scan_inverter_cell"), "L"),
                                         "scan_en_inverter")
            inverter.findITerm("A").connect(scan_enable)
            inverter.findITerm("Y").connect(inverted)
        data = inst.findITerm("D")
        selected = odb.dbNet_create(block, f"{inst.getName()}_scan_d")
        mux = odb.dbInst_create(block, cell(settings.text("$scan_mux_cell"), "L"),
                                f"{inst.getName()}_scan_mux")
        mux.findITerm("B1").connect(inverted)
        mux.findITerm("B2").connect(data.getNet())
        mux.findITerm("A1").connect(scan_enable)
        mux.findITerm("A2").connect(output_net(inst))
        data.disconnect()
        data.connect(selected)
        mux.findITerm("Y").connect(selected)
        muxed += 1

design.evalTclString("global_connect")
print(f"Scan: {swapped} flops swapped to SDFH, {muxed} asynchronous flops behind a scan mux")
design.writeDb(f"{out}/2_6_scan.odb")
