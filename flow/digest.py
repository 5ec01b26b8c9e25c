"""Prints digests of a stage's output, so that two builds can be compared stage by stage.

  openroad -python -no_init -exit flow/digest.py -- FILE [FILE ...]   (from make: DIGEST_FILES)

A database gives three SHA-256 digests (first 16 hex digits each) and their counts:
  cells   every instance by name: master, location, orientation, placement status; then
          every block pin by name: its shapes (layer and box)
  nets    every signal net by name: its instance pins and block pins, in name order
  wires   every routed net by name: its wire's encoded path (opcodes and data), then its
          global-route guides (layer and box)
Any other file (a netlist, a report) gives the SHA-256 of its bytes. Equal digests at a stage
mean the same content; the first stage whose digests differ between two builds is where they
part. A file that cannot be read fails the run."""
import hashlib
import os
import sys

import odb


def short(digest):
    return digest.hexdigest()[:16]


def database_digests(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        raise SystemExit(f"FAIL digest: cannot read {path}")
    block = db.getChip().getBlock()
    cells = hashlib.sha256()
    insts = sorted(block.getInsts(), key=lambda inst: inst.getName())
    for inst in insts:
        x, y = inst.getLocation()
        cells.update(f"{inst.getName()} {inst.getMaster().getName()} {x} {y} "
                     f"{inst.getOrient()} {inst.getPlacementStatus()}\n".encode())
    for bterm in sorted(block.getBTerms(), key=lambda bterm: bterm.getName()):
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                cells.update(f"PIN {bterm.getName()} {box.getTechLayer().getName()} {box.xMin()} "
                             f"{box.yMin()} {box.xMax()} {box.yMax()}\n".encode())
    nets = hashlib.sha256()
    wires = hashlib.sha256()
    routed = 0
    signal = sorted((net for net in block.getNets() if not net.getSigType() in ("POWER", "GROUND")),
                    key=lambda net: net.getName())
    for net in signal:
        pins = sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms())
        pins += sorted(f"PIN/{bterm.getName()}" for bterm in net.getBTerms())
        nets.update((net.getName() + " " + " ".join(pins) + "\n").encode())
        wire = net.getWire()
        guides = net.getGuides()
        if wire is None and not guides:
            continue
        routed += 1
        wires.update(net.getName().encode() + b"\0")
        if wire is not None:
            wires.update(" ".join(f"{wire.getOpcode(index)}:{wire.getData(index)}"
                                  for index in range(wire.length())).encode())
        for guide in guides:
            box = guide.getBox()
            wires.update(f";{guide.getLayer().getName()} {box.xMin()} {box.yMin()} "
                         f"{box.xMax()} {box.yMax()}".encode())
        wires.update(b"\n")
    return (f"cells {short(cells)} ({len(insts)})  nets {short(nets)} ({len(signal)})  "
            f"wires {short(wires)} ({routed})")


def main(paths):
    if not paths:
        raise SystemExit("FAIL digest: no file named")
    for path in paths:
        if not os.path.isfile(path):
            raise SystemExit(f"FAIL digest: {path} is missing")
        if path.endswith(".odb"):
            text = database_digests(path)
        else:
            with open(path, "rb") as handle:
                text = f"bytes {hashlib.sha256(handle.read()).hexdigest()[:16]}"
        print(f"digest {os.path.basename(path)}: {text}", flush=True)


main(os.environ.get("DIGEST_FILES", " ".join(sys.argv[1:])).split())
