#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIBERTY_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
INACTIVE_RESETS = {"rst_n": 1, "hresetn": 1}  # asynchronous, active low
PREAMBLE = "00110101"
FLIP = str.maketrans("01", "10")
TIMEOUT = 1800

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--report", help="chain report of the flow (3_3_scan_chains.rpt)")
parser.add_argument("--work", required=True, help="folder for models, testbench and results")
parser.add_argument("--top", default="eudora_sch")
parser.add_argument("--config", default=ROOT / "flow/config", type=Path)
parser.add_argument("--sdc", default=ROOT / "constraints/eudora_sch_shift.sdc", type=Path)
parser.add_argument("--macros", nargs="*", default=sorted(glob.glob(str(ROOT / "macros/*.v"))))
args = parser.parse_args()
work = Path(args.work).resolve()
work.mkdir(parents=True, exist_ok=True)
started = time.monotonic()


def stop(text):
    print(f"FAIL {text}")
    sys.exit(1)


def elapsed():
    return f"{time.monotonic() - started:.0f} s"


# SETTINGS
def tcl_setting(file, name):
    match = re.search(rf"^\s*set\s+{name}\s+(\S+)", (args.config / file).read_text(), re.M)
    if not match:
        stop(f"{args.config / file} does not set {name}")
    return match.group(1)


scan_enable = tcl_setting("scan.tcl", "scan_enable_port")
scan_in = tcl_setting("scan_chains.tcl", "scan_in_port")
scan_out = tcl_setting("scan_chains.tcl", "scan_out_port")

sdc = args.sdc.read_text()
held = {port: int(value) for value, port in
        re.findall(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]", sdc)}
clocks = re.findall(r"create_clock\s+-name\s+(\w+).*\[get_ports\s+\{?(\w+)\}?\]", sdc)
if scan_enable not in held or not clocks:
    stop(f"{args.sdc} holds no {scan_enable} by case analysis or creates no clock")
held.update(INACTIVE_RESETS)


# NETLIST
def net_name(text):
    text = text.strip()
    if text.startswith("{"):
        return None
    if text.startswith("\\"):
        name = text[1:].split()[0]
        return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name
    return re.sub(r"\s+", "", text)


source = Path(args.netlist).read_text()
source = re.sub(r"/\*.*?\*/|(?<!\S)//[^\n]*", "", source, flags=re.S)
modules = dict(re.findall(r"\bmodule\s+([\w$]+)\s*\(.*?\)\s*;(.*?)\bendmodule\b", source, re.S))
if args.top not in modules:
    stop(f"{args.netlist} has no module {args.top}")
ports = {}
instances = {}
assigns = {}
for statement in modules[args.top].split(";"):
    statement = statement.strip()
    declaration = re.match(r"(input|output|inout)\b\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
    if declaration:
        direction, msb, lsb, names = declaration.groups()
        for name in names.split(","):
            ports[net_name(name)] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
        continue
    if not statement or re.match(r"(wire|reg|tri|supply[01])\b", statement):
        continue
    assignment = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
    if assignment:
        assigns[net_name(assignment.group(1))] = net_name(assignment.group(2))
        continue
    instance = re.match(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
    if not instance:
        stop(f"cannot read netlist statement '{statement[:80]}'")
    cell, name, body = instance.groups()
    pins = {pin: net_name(net) for pin, net in re.findall(r"\.([\w$]+)\s*\(([^()]*)\)", body)}
    instances[net_name(name)] = (cell, pins)

cells = {cell for cell, _ in instances.values()}
for port in [scan_in, scan_out] + [port for _, port in clocks] + list(held):
    if port not in ports:
        stop(f"{args.top} has no port {port}")
direction, msb, lsb = ports[scan_out]
chain_ids = range(min(msb, lsb), max(msb, lsb) + 1) if msb is not None else [None]
width = len(chain_ids)


def bit(port, index):
    return port if index is None else f"{port}[{index}]"


# MODELS
# Yosys writes a model from each cell's Liberty function. It drops the clock
# gates, which describe themselves by a statetable, so those models are ours.
flavours = sorted({cell.rsplit("_", 1)[1] for cell in cells if "_ASAP7_" in cell})
libraries = []
for flavour in flavours:
    for group in LIBERTY_GROUPS:
        found = sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_{group}_{VT_NAMES[flavour]}_SS_nldm_*.lib*"))
        if not found:
            stop(f"no {group} Liberty file for flavour {flavour} in {LIBERTY_DIR}")
        libraries.append(found[-1])
script = [f"read_liberty -ignore_miss_func {library}" for library in libraries]
script.append(f"write_verilog -noattr {work}/liberty_models.v")
(work / "models.ys").write_text("\n".join(script) + "\n")
run = subprocess.run(["yosys", "-q", "-l", str(work / "models.log"), "-s", str(work / "models.ys")],
                     capture_output=True, text=True, timeout=TIMEOUT)
if run.returncode:
    stop(f"yosys could not build models from Liberty, see {work}/models.log")

written = (work / "liberty_models.v").read_text()
models = {name: f"module {name}{text}" for name, text in
          re.findall(r"^module\s+([\w$]+)(.*?^endmodule\n)", written, re.S | re.M) if name in cells}
for cell in sorted(cell for cell in cells if cell.startswith("ICG")):
    models[cell] = f"""module {cell} (CLK, ENA, SE, GCLK);
  input CLK, ENA, SE;
  output GCLK;
  reg enable;
  always @*
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""
(work / "cell_models.v").write_text("".join(models.values()))
macro_text = "".join(Path(path).read_text() for path in args.macros)
macro_names = set(re.findall(r"^\s*module\s+(\w+)", macro_text, re.M))
missing = sorted(cells - set(models) - macro_names)
if missing:
    stop("no simulation model for " + ", ".join(missing))

outputs = {}
for name, text in list(models.items()) + re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", macro_text, re.S):
    outputs[name] = set(re.findall(r"\boutput\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?([\w$]+)", text))


# TRACE
drivers = {}
for name, (cell, pins) in instances.items():
    for pin, net in pins.items():
        if net and pin in outputs.get(cell, ()):
            drivers[net] = (name, pin)


def base(cell):
    return cell.split("_ASAP7_")[0]


# Back through wires, buffers and inverters to the first other driver
def follow(net, invert=0):
    for _ in range(len(instances) + len(assigns) + 1):
        if net in assigns:
            net = assigns[net]
            continue
        driver = drivers.get(net)
        if driver is None:
            return net, None, invert
        cell, pins = instances[driver[0]]
        if re.match(r"(BUF|HB|INV|CKINV)", base(cell)) and "A" in pins:
            invert ^= base(cell).startswith(("INV", "CKINV"))
            net = pins["A"]
            continue
        return net, driver, invert
    return net, None, invert


clock_names = {port: name for name, port in clocks}
clock_cache = {}


def clock_port(net):
    if net not in clock_cache:
        start, driver, _ = follow(net)
        if driver is None:
            clock_cache[net] = clock_names.get(start)
        elif base(instances[driver[0]][0]).startswith("ICG"):
            clock_cache[net] = clock_port(instances[driver[0]][1]["CLK"])
        else:
            clock_cache[net] = None
    return clock_cache[net]


# The AO22 input whose partner in its AND term is scan_en
def scan_data_pin(mux):
    cell, pins = instances[mux]
    if not base(cell).startswith("AO22"):
        return None
    for select, data in (("A1", "A2"), ("A2", "A1"), ("B1", "B2"), ("B2", "B1")):
        start, driver, invert = follow(pins.get(select))
        if driver is None and start == scan_enable and not invert:
            return pins.get(data)
    return None


def trace(index):
    result = {"length": 0, "invert": 0, "domains": set(), "error": None}
    net = bit(scan_out, index)
    visited = set()
    while True:
        net, driver, invert = follow(net)
        result["invert"] ^= invert
        if driver is None:
            if net == bit(scan_in, index):
                return result
            if ports.get(re.sub(r"\[\d+\]$", "", net or ""), ("",))[0] == "input":
                result["error"] = f"{bit(scan_out, index)} traces back to {net}"
            else:
                result["error"] = f"{bit(scan_out, index)} traces back to undriven net {net}"
            return result
        name, pin = driver
        cell, pins = instances[name]
        if name in visited:
            result["error"] = f"{bit(scan_out, index)} runs into a loop at {name}"
            return result
        visited.add(name)
        if "SI" in pins:
            net = pins["SI"]
        elif base(cell).startswith("DFF") and "D" in pins:
            _, mux, invert = follow(pins["D"])
            result["invert"] ^= invert
            net = scan_data_pin(mux[0]) if mux else None
            if net is None:
                result["error"] = f"{name} has no scan mux selected by {scan_enable} in front of D"
                return result
        else:
            result["error"] = f"{bit(scan_out, index)} runs into {cell} {name}"
            return result
        result["length"] += 1
        result["invert"] ^= pin == "QN"
        result["domains"].add(clock_port(pins.get("CLK")) or "unclocked")


traced = {index: trace(index) for index in chain_ids}


# FLOW REPORT
reported = {}
if args.report:
    if not Path(args.report).exists():
        stop(f"no chain report {args.report}")
    for line in Path(args.report).read_text().splitlines():
        if line.startswith("ORDER"):
            break
        row = re.match(r"\s*(\d+)\s+(\w+)\s+(\d+)\s+(yes|no)\s", line)
        if row:
            reported[int(row.group(1))] = (row.group(2), int(row.group(3)), int(row.group(4) == "yes"))
    if not reported:
        stop(f"no chain lines in {args.report}")
    if sorted(reported) != sorted(chain_ids):
        stop(f"{args.report} lists chains {sorted(reported)}, {args.top} has {width} {scan_out} bits")


# STIMULUS
# Each clock shifts its own chains, at its own period, so that a chain that
# crosses domains loses or repeats bits. Every chain gets its own stream.
clock_ports = dict(clocks)


def domain_of(index):
    if index in reported:
        return reported[index][0]
    found = traced[index]["domains"]
    return next(iter(found)) if len(found) == 1 and found <= set(clock_ports) else clocks[0][0]


def expected_length(index):
    if index in reported:
        return reported[index][1]
    return None if traced[index]["error"] else traced[index]["length"]


domains = {}
for index in chain_ids:
    if domain_of(index) not in clock_ports:
        stop(f"chain {index} is on {domain_of(index)}, which the shift constraints do not clock")
    domains.setdefault(domain_of(index), []).append(index)

streams = {}
cycles = {}
for domain, members in domains.items():
    longest = max(max(expected_length(index) or 0, traced[index]["length"]) for index in members)
    cycles[domain] = 2 * max(longest + 16, 2 * len(PREAMBLE))
    for index in members:
        generator = random.Random(f"{args.top} {index}")
        streams[index] = PREAMBLE + "".join(generator.choice("01")
                                            for _ in range(cycles[domain] - len(PREAMBLE)))


def position(index):
    return 0 if msb is None else abs(msb - index)


for domain, members in domains.items():
    with open(work / f"stimulus_{domain}.txt", "w") as file:
        for cycle in range(cycles[domain]):
            word = ["0"] * width
            for index in members:
                word[position(index)] = streams[index][cycle]
            print("".join(word), file=file)


# TESTBENCH
def tie(name, value):
    _, high, low = ports[name]
    size = 1 if high is None else abs(high - low) + 1
    return f"{{{size}{{1'b{value}}}}}"


bits = "" if msb is None else f"[{msb}:{lsb}] "
connections = []
for name, (direction, _, _) in sorted(ports.items()):
    if name in clock_ports.values() or name in (scan_in, scan_out):
        connections.append(f".{name}({name})")
    elif direction == "input":
        connections.append(f".{name}({tie(name, held.get(name, 0))})")
lines = ["module scan_flush_tb;", f"  reg {bits}{scan_in} = 0;", f"  wire {bits}{scan_out};"]
lines += [f"  reg {port} = 0;" for port in clock_ports.values()]
lines.append(f"  {args.top} dut ({', '.join(connections)});")
blocks = []
for number, (domain, members) in enumerate(domains.items()):
    quarter = 10 + 3 * number
    lines += [f"  reg {bits}stimulus_{domain} [0:{cycles[domain] - 1}];",
              f"  integer file_{domain}, cycle_{domain};"]
    body = [f"$readmemb(\"stimulus_{domain}.txt\", stimulus_{domain});",
            f"file_{domain} = $fopen(\"response_{domain}.txt\", \"w\");",
            f"for (cycle_{domain} = 0; cycle_{domain} < {cycles[domain]}; cycle_{domain} = cycle_{domain} + 1) begin",
            f"  #{quarter} $fdisplay(file_{domain}, \"%b\", {scan_out});"]
    for index in members:
        select = "" if index is None else f"[{index}]"
        body.append(f"  {bit(scan_in, index)} = stimulus_{domain}[cycle_{domain}]{select};")
    body += [f"  #{quarter} {clock_ports[domain]} = 1;",
             f"  #{2 * quarter} {clock_ports[domain]} = 0;",
             "end",
             f"$fclose(file_{domain});"]
    blocks.append("\n".join(["    begin"] + [" " * 6 + line for line in body] + ["    end"]))
lines += ["  initial begin", "    fork", *blocks, "    join", "    $finish;", "  end", "endmodule"]
(work / "scan_flush_tb.v").write_text("\n".join(lines) + "\n")


# SIMULATION
# Icarus keeps X, so a flop that never loads shows at scan_out.
print(f"scan_flush: {len(instances)} cells, {width} chains, models and trace {elapsed()}")
compile_command = ["iverilog", "-g2012", "-o", str(work / "scan_flush.vvp"), "-s", "scan_flush_tb",
                   str(work / "scan_flush_tb.v"), str(Path(args.netlist).resolve()),
                   str(work / "cell_models.v")] + [str(Path(path).resolve()) for path in args.macros]
run = subprocess.run(compile_command, capture_output=True, text=True, timeout=TIMEOUT, cwd=work)
if run.returncode:
    print(run.stdout + run.stderr)
    stop("iverilog could not compile the netlist")
print(f"scan_flush: compiled, {elapsed()}")

for domain in domains:
    (work / f"response_{domain}.txt").unlink(missing_ok=True)
run = subprocess.run(["vvp", "-n", str(work / "scan_flush.vvp")], capture_output=True, text=True,
                     timeout=TIMEOUT, cwd=work)
responses = {}
for domain in domains:
    path = work / f"response_{domain}.txt"
    responses[domain] = path.read_text().split() if path.exists() else []
    if run.returncode or len(responses[domain]) != cycles[domain]:
        print(run.stdout[-2000:] + run.stderr[-2000:])
        stop(f"simulation stopped before {cycles[domain]} {domain} cycles")
print("scan_flush: simulated " + ", ".join(f"{cycles[domain]} {domain} cycles" for domain in domains)
      + f", {elapsed()}")


# CHECKS
# Smallest delay after which scan_out repeats the stream, and its polarity
def measure(observed, stream):
    for delay in range(len(observed) // 2 + 1):
        for invert, reference in ((0, stream), (1, stream.translate(FLIP))):
            if observed[delay:] == reference[:len(observed) - delay]:
                return delay, invert
    return None, None


def yes(value):
    return "-" if value is None else ("yes" if value else "no")


def shown(value):
    return "-" if value is None else str(value)


failures = 0
print(f"{'chain':>5} {'domain':>6} {'length':>6} {'traced':>6} {'report':>6} {'inverted':>8}  result")
for index in chain_ids:
    domain = domain_of(index)
    observed = "".join(word[position(index)] for word in responses[domain]).lower()
    length, invert = measure(observed, streams[index])
    walk = traced[index]
    faults = []

    # trace and flow report
    references = []
    if walk["error"]:
        faults.append(walk["error"])
    elif walk["domains"] != {domain} or domain not in clock_ports:
        faults.append("flops on " + " and ".join(sorted(walk["domains"])))
    else:
        references.append(("traced", walk["length"], walk["invert"]))
    if index in reported:
        references.append(("flow report", reported[index][1], reported[index][2]))
    lengths = ", ".join(f"{name} {count}" for name, count, _ in references)
    inversions = ", ".join(f"{name} {yes(inverted)}" for name, _, inverted in references)

    # simulation
    if length is not None:
        if any(count != length for _, count, _ in references):
            faults.append(f"shifts through {length} flops, {lengths}")
        if any(inverted != invert for _, _, inverted in references):
            faults.append(f"inverted {yes(invert)}, {inversions}")
    else:
        if len({count for _, count, _ in references}) > 1:
            faults.append(f"flops {lengths}")
        fill = references[0][1] if references else cycles[domain] // 2
        unknown = next((cycle for cycle in range(fill, len(observed)) if observed[cycle] not in "01"), None)
        if unknown is not None:
            faults.append(f"X at {bit(scan_out, index)} from cycle {unknown}, after the chain has filled")
        wrong = None
        if references:
            expected = streams[index].translate(FLIP) if references[0][2] else streams[index]
            wrong = next((cycle for cycle in range(fill, len(observed))
                          if observed[cycle] in "01" and observed[cycle] != expected[cycle - fill]), None)
        if wrong is not None:
            faults.append(f"wrong value at {bit(scan_out, index)} from cycle {wrong}")
        if unknown is None and wrong is None:
            faults.append(f"{bit(scan_out, index)} never repeats the {bit(scan_in, index)} pattern")

    failures += bool(faults)
    print(f"{shown(index):>5} {domain:>6} {shown(length):>6} "
          f"{shown(None if walk['error'] else walk['length']):>6} "
          f"{shown(reported[index][1] if index in reported else None):>6} {yes(invert):>8}  "
          + ("FAIL " + "; ".join(faults) if faults else "pass"))

print(f"scan_flush: {width - failures} of {width} chains pass, {elapsed()}")
sys.exit(1 if failures else 0)
