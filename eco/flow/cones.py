import argparse
import gzip
import hashlib
import json
import random
import re
import sys
from pathlib import Path

from pysat.solvers import Solver

WIDTH = 8192                           # patterns per simulation
MASK = (1 << WIDTH) - 1
PROOF_CONFLICTS = 20000                # solver budget for one side of one proof


# LIBERTY
def read_liberty(paths):
    cells = {}
    cell = pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"functions": {}, "clocks": set(),
                                                             "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin is not None:
                    cell["functions"][pin] = match.group(1)
                    continue
                if re.match(r"\s*clock\s*:\s*true", line) and pin is not None:
                    cell["clocks"].add(pin)
                elif re.match(r"\s*(ff|ff_bank|latch|latch_bank|statetable)\s*\(", line) or \
                        "clock_gating_integrated_cell" in line:
                    cell["sequential"] = True
    return cells


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", expression))
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
    return names, eval(f"lambda {', '.join(names)}: ({expression}) & MASK", {"MASK": MASK})


# NETLIST
class Netlist:
    """A flattened netlist from Yosys JSON, with leaves (flops, clock gates,
    macros, ports) and the combinational cells between them."""

    def __init__(self, path, library, units):
        module = json.load(open(path))["modules"]
        top = next(name for name, body in module.items() if body["attributes"].get("top"))
        body = module[top]
        self.cells = {}
        self.drivers = {}
        self.ports = {}
        for name, port in body["ports"].items():
            offset = port.get("offset", 0)
            bits = port["bits"]
            for index, bit in enumerate(bits):
                label = name if len(bits) == 1 else f"{name}[{offset + index}]"
                self.ports[label] = (port["direction"], bit)
                if port["direction"] == "input":
                    self.drivers[bit] = ("port", label)
        for name, cell in body["cells"].items():
            name = db_name(name, units)
            kind = library.get(cell["type"])
            pins = {}
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    pins[pin if len(bits) == 1 else f"{pin}[{index}]"] = (pin, bit)
            leaf = kind is None or kind["sequential"] or not kind["functions"]
            self.cells[name] = {"type": cell["type"], "pins": pins, "leaf": leaf,
                                "directions": cell["port_directions"],
                                "clocks": kind["clocks"] if kind else set()}
            for label, (pin, bit) in pins.items():
                if cell["port_directions"][pin] == "output":
                    self.drivers[bit] = ("cell", name, label)

    def rename(self, old, new):
        """A cell that already has the new name (a gate numbered like a frozen
        flop) is renamed apart first."""
        if new in self.cells:
            spare = new + "_patched"
            while spare in self.cells:
                spare += "_"
            self.rename(new, spare)
        cell = self.cells.pop(old)
        self.cells[new] = cell
        for label, (pin, bit) in cell["pins"].items():
            if cell["directions"][pin] == "output":
                self.drivers[bit] = ("cell", new, label)

    def inputs(self, name):
        cell = self.cells[name]
        return {label: bit for label, (pin, bit) in cell["pins"].items()
                if cell["directions"][pin] == "input"}

    def leaf_key(self, bit):
        """The leaf or constant that drives a bit, or None for a combinational driver."""
        if bit in ("0", "1"):
            return f"const:{bit}"
        if bit in ("x", "z") or bit not in self.drivers:
            return "const:0"
        driver = self.drivers[bit]
        if driver[0] == "port":
            return f"port:{driver[1]}"
        if self.cells[driver[1]]["leaf"]:
            return f"leaf:{driver[1]}/{driver[2]}"
        return None

    def endpoints(self):
        """Sinks compared register by register: leaf cell inputs and output ports."""
        points = {}
        for name, cell in self.cells.items():
            if not cell["leaf"]:
                continue
            for label, bit in self.inputs(name).items():
                kind = "clock" if label in cell["clocks"] else "data"
                points[f"pin:{name}/{label}"] = (kind, bit)
        for label, (direction, bit) in self.ports.items():
            if direction == "output":
                points[f"port:{label}"] = ("data", bit)
        return points


def db_name(name, units):
    """The layout's name of a flattened cell: the unit is followed by a slash,
    and brackets are escaped, as the layout's netlist reader keeps them."""
    name = escape(name)
    head, _, rest = name.partition(".")
    return f"{head}/{rest}" if rest and head in units else name


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def netlist_units(verilog):
    units = set()
    for line in open(verilog):
        match = re.match(r"module \\\S+\$\w+\.(\S+)\s", line)
        if match:
            units.add(match.group(1))
    return units


# SIMULATION
# Every leaf takes the same patterns in both netlists, so a sink whose
# patterns differ has changed. A quarter of the patterns are drawn for each
# leaf alone. In the others, leaves share one draw, flipped rarely: every
# leaf of one bit index, so that buses are often equal or differ in a bit or
# two, or every bit of one bus, so that words of ones carry across their
# width. Equalities, ties and long carries then show, which independent
# draws almost never give. Equal patterns are taken as an equal function, and
# the equivalence check of sign-off proves the result.
def seeded(text, width):
    seed = int.from_bytes(hashlib.sha256(text.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(width)


def leaf_value(key):
    if key == "const:0":
        return 0
    if key == "const:1":
        return MASK
    alone = WIDTH // 4
    part = (WIDTH - alone) // 2
    match = list(re.finditer(r"\[(\d+)\\?\]", key))
    index = match[-1].group(1) if match else "-"
    bus = key[:match[-1].start()] + key[match[-1].end():] if match else key
    flips = seeded(f"{key} a", 2 * part) & seeded(f"{key} b", 2 * part) & \
        seeded(f"{key} c", 2 * part) & seeded(f"{key} d", 2 * part)
    shared = seeded(f"index {index}", part) | (seeded(f"bus {bus}", part) << part)
    return seeded(key, alone) | ((shared ^ flips) << alone)


class Simulator:
    def __init__(self, netlist, library, unpaired=()):
        self.netlist = netlist
        self.library = library
        self.values = {}
        self.compiled = {}
        self.unpaired = set(unpaired)

    def leaf(self, key):
        """A register still unpaired takes the pattern of its bit index only, so that a
        renamed register and its frozen self (and their loops) draw alike."""
        name, _, pin = key.partition(":")[2].rpartition("/")
        if key.startswith("leaf:") and name in self.unpaired:
            match = list(re.finditer(r"\[(\d+)\\?\]", name))
            return leaf_value(f"unpaired {match[-1].group(1) if match else '-'}/{pin}")
        return leaf_value(key)

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.library[master]["functions"][pin])
        return self.compiled[key]

    def value(self, bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.netlist.leaf_key(current)
            if key is not None:
                self.values[current] = self.leaf(key)
                stack.pop()
                continue
            _, name, label = self.netlist.drivers[current]
            inputs = self.netlist.inputs(name)
            missing = [source for source in inputs.values() if source not in self.values]
            if missing:
                stack.extend(missing)
                continue
            names, function = self.function(self.netlist.cells[name]["type"], label)
            self.values[current] = function(*(self.values[inputs[pin]] for pin in names))
            stack.pop()
        return self.values[bit]


# PROOF
# Equal patterns do not prove an equal function: a decode widened by one
# address differs in one pattern in 2^n, and run 10's layout missed exactly
# that. Both netlists are put into one SAT problem, where leaves of one name
# share a variable and a gate whose function and input literals equal another
# gate's shares its output. Equal cones then meet in one literal, and only
# sinks whose cones differ take a proof. A proof that runs out of its budget
# counts as a change, so that cone is copied.
class Prover:
    def __init__(self, library):
        self.library = library
        self.solver = Solver(name="glucose4")
        self.solver.add_clause([1])
        self.count = 1
        self.leaves = {}
        self.gates = {}
        self.tables = {}
        self.known = {}
        self.proofs = {"shared": 0, "equal": 0, "different": 0, "undecided": 0}

    def variable(self):
        self.count += 1
        return self.count

    def table(self, function):
        if function not in self.tables:
            names, compiled = compile_function(function)
            rows = [compiled(*(MASK if row >> index & 1 else 0 for index in range(len(names)))) & 1
                    for row in range(1 << len(names))]
            self.tables[function] = (names, rows)
        return self.tables[function]

    def leaf(self, key):
        if key == "const:0":
            return -1
        if key == "const:1":
            return 1
        if key not in self.leaves:
            self.leaves[key] = self.variable()
        return self.leaves[key]

    def gate(self, function, inputs):
        names, rows = self.table(function)
        if all(abs(literal) == 1 for literal in inputs):
            row = sum(1 << index for index, literal in enumerate(inputs) if literal == 1)
            return 1 if rows[row] else -1
        if len(inputs) == 1 and rows in ([0, 1], [1, 0]):
            return inputs[0] if rows == [0, 1] else -inputs[0]
        key = (function, tuple(inputs))
        if key in self.gates:
            return self.gates[key]
        output = self.variable()
        for row, value in enumerate(rows):
            clause = {-literal if row >> index & 1 else literal for index, literal in enumerate(inputs)}
            if any(-literal in clause for literal in clause):
                continue
            self.solver.add_clause(sorted(clause) + [output if value else -output])
        self.gates[key] = output
        return output

    def literal(self, netlist, bit):
        known = self.known.setdefault(id(netlist), {})
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in known:
                stack.pop()
                continue
            key = netlist.leaf_key(current)
            if key is not None:
                known[current] = self.leaf(key)
                stack.pop()
                continue
            _, name, label = netlist.drivers[current]
            inputs = netlist.inputs(name)
            function = self.library[netlist.cells[name]["type"]]["functions"][label]
            names, _ = self.table(function)
            missing = [inputs[pin] for pin in names if inputs[pin] not in known]
            if missing:
                stack.extend(missing)
                continue
            known[current] = self.gate(function, [known[inputs[pin]] for pin in names])
            stack.pop()
        return known[bit]

    def equal(self, first, second):
        """True when proved equal, False when shown to differ, None when undecided."""
        if first == second:
            self.proofs["shared"] += 1
            return True
        if first == -second:
            self.proofs["different"] += 1
            return False
        for assumptions in ([first, -second], [-first, second]):
            self.solver.conf_budget(PROOF_CONFLICTS)
            result = self.solver.solve_limited(assumptions=assumptions)
            if result is None:
                self.proofs["undecided"] += 1
                return None
            if result:
                self.proofs["different"] += 1
                return False
        self.proofs["equal"] += 1
        return True


def clock_source(netlist, bit):
    """The leaf or port behind a clock pin, through buffers and inverters."""
    inverted = False
    for _ in range(64):
        key = netlist.leaf_key(bit)
        if key is not None:
            return f"{key}{' inverted' if inverted else ''}"
        _, name, label = netlist.drivers[bit]
        inputs = list(netlist.inputs(name).values())
        if len(inputs) != 1:
            return f"cell:{name}"
        inverted ^= netlist.cells[name]["type"].startswith("INV")
        bit = inputs[0]
    return "loop"


# RENAMED REGISTERS
# Synthesis may name a register after another wire of the same bits (the
# patched dispatch unit's held_data[31:0] became deadline), and the unnamed
# flops are numbered apart. A new register whose inputs and clock equal a
# removed one's, and no other's, is that register under a new name: it takes
# the frozen name, so that its fan-out compares as unchanged. Registers not
# yet paired draw by bit index alone, which lets a register that holds its
# own value match. Pairs are sought again until none is found, since a
# renamed register may feed another.
def register_inputs(netlist, values, name):
    cell = netlist.cells[name]
    signature = []
    for label, bit in sorted(netlist.inputs(name).items()):
        if label in cell["clocks"]:
            signature.append((label, clock_source(netlist, bit)))
        else:
            value = values.value(bit)
            if not balanced(value) and value not in (0, MASK):
                return None
            signature.append((label, value))
    return cell["type"], tuple(signature)


def pair_renamed(frozen, patched, library):
    pairs = {}
    while True:
        frozen_leaves = {name for name, cell in frozen.cells.items() if cell["leaf"]}
        patched_leaves = {name for name, cell in patched.cells.items() if cell["leaf"]}
        frozen_values = Simulator(frozen, library, frozen_leaves - patched_leaves)
        patched_values = Simulator(patched, library, patched_leaves - frozen_leaves)
        removed = {}
        for name in sorted(frozen_leaves - patched_leaves):
            if library.get(frozen.cells[name]["type"], {}).get("sequential"):
                removed.setdefault(register_inputs(frozen, frozen_values, name), []).append(name)
        found = {}
        for name in sorted(patched_leaves - frozen_leaves):
            if not library.get(patched.cells[name]["type"], {}).get("sequential"):
                continue
            signature = register_inputs(patched, patched_values, name)
            if signature is not None and len(removed.get(signature, [])) == 1:
                found.setdefault(removed[signature][0], []).append(name)
        found = {old: news[0] for old, news in found.items() if len(news) == 1}
        if not found:
            return pairs
        for old, new in found.items():
            patched.rename(new, old)
            pairs[new] = old


# COMPARISON
def compare(frozen, patched, frozen_values, patched_values, prover):
    frozen_points = frozen.endpoints()
    patched_points = patched.endpoints()
    changed = []
    for point, (kind, bit) in sorted(patched_points.items()):
        if point not in frozen_points:
            changed.append((point, "new"))
            continue
        old_bit = frozen_points[point][1]
        if kind == "clock":
            if clock_source(patched, bit) != clock_source(frozen, old_bit):
                changed.append((point, "clock"))
        elif patched_values.value(bit) != frozen_values.value(old_bit):
            changed.append((point, "function"))
        else:
            proof = prover.equal(prover.literal(patched, bit), prover.literal(frozen, old_bit))
            if proof is False:
                changed.append((point, "proof"))
            elif proof is None:
                changed.append((point, "unproved"))
    dropped = sorted(point for point in frozen_points if point not in patched_points)
    return changed, dropped


def cone_cells(netlist, bits, reused):
    cells = set()
    stack = list(bits)
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen or netlist.leaf_key(bit) is not None or bit in reused:
            continue
        seen.add(bit)
        _, name, _ = netlist.drivers[bit]
        if name not in cells:
            cells.add(name)
            stack.extend(netlist.inputs(name).values())
    return cells


def reference(netlist, bit, net_names, reused):
    key = netlist.leaf_key(bit)
    if key is not None:
        return key
    return reused[bit] if bit in reused else f"net:{net_names[bit]}"


# REUSE
# A frozen gate that the layout still holds under its own name, with a master
# of the same function, still computes its frozen function: repair only
# sizes, buffers, clones and swaps like pins. A patched net whose patterns
# equal such a gate's output, and which the prover shows equal to it, is
# taken from the layout instead of copied.
def layout_cells(verilog):
    cells = {}
    for line in open(verilog):
        match = re.match(r"\s*(\w+)\s+\\?(\S+)\s+\(", line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            cells[escape(match.group(2))] = match.group(1)
    return cells


def reusable_nets(frozen, frozen_values, library, layout):
    table = {0: ("const:0", "0"), MASK: ("const:1", "1")}
    for name, cell in frozen.cells.items():
        master = layout.get(name)
        if master is None or master not in library:
            continue
        for label, (pin, bit) in cell["pins"].items():
            if cell["directions"][pin] != "output":
                continue
            if cell["leaf"]:
                if master == cell["type"] or master.split("_")[0].startswith("SDFH"):
                    table.setdefault(frozen_values.value(bit), (f"leaf:{name}/{label}", bit))
                continue
            function = library[cell["type"]]["functions"].get(label)
            if function is not None and library[master]["functions"].get(label) == function:
                table.setdefault(frozen_values.value(bit), (f"old:{name}/{label}", bit))
    return table


# A net that the patterns leave almost constant (an equality, a tie) is not
# matched by its patterns.
def balanced(value):
    ones = bin(value).count("1")
    return WIDTH // 64 <= ones <= WIDTH - WIDTH // 64


def reused_bits(patched, patched_values, table, roots, frozen, prover):
    reused = {}
    stack = list(roots)
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen or patched.leaf_key(bit) is not None:
            continue
        seen.add(bit)
        value = patched_values.value(bit)
        found = table.get(value) if balanced(value) else None
        if found is not None and prover.equal(prover.literal(patched, bit),
                                              prover.literal(frozen, found[1])) is True:
            reused[bit] = found[0]
            continue
        _, name, _ = patched.drivers[bit]
        stack.extend(patched.inputs(name).values())
    return reused


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--units", nargs=2, required=True, metavar=("FROZEN_V", "PATCHED_V"))
    parser.add_argument("--layout", required=True, help="netlist of the frozen layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--max-cells", type=int, required=True,
                        help="largest cone copy that the ECO layout takes on")
    options = parser.parse_args()

    library = read_liberty(options.liberty)
    frozen = Netlist(options.frozen, library, netlist_units(options.units[0]))
    patched = Netlist(options.patched, library, netlist_units(options.units[1]))
    renamed = pair_renamed(frozen, patched, library)
    frozen_values = Simulator(frozen, library)
    patched_values = Simulator(patched, library)
    prover = Prover(library)
    changed, dropped = compare(frozen, patched, frozen_values, patched_values, prover)

    frozen_registers = {name for name, cell in frozen.cells.items() if cell["leaf"]}
    patched_registers = {name for name, cell in patched.cells.items() if cell["leaf"]}
    new_leaves = sorted(patched_registers - frozen_registers)
    removed_leaves = sorted(frozen_registers - patched_registers)
    for name in new_leaves:
        if library.get(patched.cells[name]["type"], {}).get("sequential") is False or \
                patched.cells[name]["type"] not in library:
            sys.exit(f"New leaf {name} ({patched.cells[name]['type']}) is not a flop: macros are fixed")

    # CONES
    points = patched.endpoints()
    roots = [points[point][1] for point, reason in changed if points[point][0] == "data"]
    table = reusable_nets(frozen, frozen_values, library, layout_cells(options.layout))
    reused = reused_bits(patched, patched_values, table, roots, frozen, prover)
    cells = sorted(cone_cells(patched, roots, reused))
    net_names = {}
    for name in cells:
        for label, (pin, bit) in patched.cells[name]["pins"].items():
            if patched.cells[name]["directions"][pin] == "output":
                head, _, rest = name.rpartition("/")
                net_names[bit] = f"{head}/eco_net_{bit}" if head else f"eco_net_{bit}"

    patch = {"cells": [], "registers": [], "endpoints": [], "removed": removed_leaves,
             "renamed": renamed}
    for name in cells:
        cell = patched.cells[name]
        patch["cells"].append({"name": name, "master": cell["type"],
                               "pins": {label: reference(patched, bit, net_names, reused)
                                        for label, (pin, bit) in cell["pins"].items()}})
    for name in new_leaves:
        cell = patched.cells[name]
        clock = next((label for label in cell["clocks"]), None)
        patch["registers"].append({"name": name, "master": cell["type"],
                                   "clock": clock_source(patched, cell["pins"][clock][1]) if clock else None,
                                   "clock_pin": clock})
    for point, reason in changed:
        kind, bit = points[point]
        patch["endpoints"].append({"sink": point, "kind": kind, "reason": reason,
                                   "driver": clock_source(patched, bit) if kind == "clock"
                                   else reference(patched, bit, net_names, reused)})
    Path(options.out).write_text(json.dumps(patch, indent=1) + "\n")

    # REPORT
    reasons = {}
    for point, reason in changed:
        reasons[reason] = reasons.get(reason, 0) + 1
    units = {}
    for name in cells:
        unit = name.split("/")[0] if "/" in name else "(top)"
        units[unit] = units.get(unit, 0) + 1
    with open(options.report, "w") as report:
        print(f"frozen  {len(frozen.cells):7d} cells, {len(frozen_registers):6d} leaves", file=report)
        print(f"patched {len(patched.cells):7d} cells, {len(patched_registers):6d} leaves", file=report)
        print(f"new leaves      {len(new_leaves):6d}", file=report)
        print(f"removed leaves  {len(removed_leaves):6d}", file=report)
        print(f"renamed leaves  {len(renamed):6d}", file=report)
        for reason in sorted(reasons):
            print(f"sinks {reason:<9} {reasons[reason]:6d}", file=report)
        print(f"sinks dropped   {len(dropped):6d}", file=report)
        for kind, count in prover.proofs.items():
            print(f"proofs {kind:<9} {count:6d}", file=report)
        print(f"cone cells      {len(cells):6d}", file=report)
        print(f"nets reused     {len(set(reused.values())):6d}", file=report)
        for unit in sorted(units):
            print(f"  {unit:<22} {units[unit]:6d}", file=report)
        print("\nCHANGED SINKS", file=report)
        for point, reason in changed:
            print(f"  {reason:<9} {point}", file=report)
        print("\nRENAMED LEAVES (patched name, frozen name kept)", file=report)
        for new, old in sorted(renamed.items()):
            print(f"  {new} {old}", file=report)
        print("\nREMOVED LEAVES", file=report)
        for name in removed_leaves:
            print(f"  {name}", file=report)
    print(open(options.report).read().split("\nCHANGED")[0])
    if len(cells) > options.max_cells:
        sys.exit(f"ECO: the cone copy has {len(cells)} cells, over the {options.max_cells} that "
                 "the ECO layout takes on; the layout is not attempted")


if __name__ == "__main__":
    main()
