import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser(prog="check_ahb_reset_edge")
parser.add_argument("--rtl", default="rtl", help="folder whose *.sv files are the RTL")
parser.add_argument("--replace", nargs="*", default=[], help="RTL files that stand in for those of the same name")
parser.add_argument("--work", default="build/checks/ahb_reset_edge", help="folder for the netlist, bench and logs")
parser.add_argument("--delay", type=int, default=50, help="ps added to the flop inputs of one group")
parser.add_argument("--timeout", type=int, default=120, help="seconds for each simulation")
arguments = parser.parse_args()
if arguments.delay <= 0:
    parser.error("--delay must be positive")

TOP = "sch_control"
BENCH = "scripts/check_ahb_reset_edge.sv"
BENCH_TOP = "check_ahb_reset_edge_tb"
NETLIST_MODULE = "ahb_control_netlist"
RESPONSE_PORTS = ("hreadyout", "hresp", "hrdata")
BENCH_INPUTS = ("clk", "hclk", "rst_n", "hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize",
                "hready", "hwdata")
BENCH_OUTPUTS = ("hrdata", "hreadyout", "hresp", "tick_div")
# Plain flops of either clock polarity, without or with an asynchronous reset
FLOP_TYPE = re.compile(r"^\$_DFF_([PN])_$|^\$_DFF_([PN])([PN])([01])_$")
GATES = {
    "$_NOT_": "~{A}",
    "$_BUF_": "{A}",
    "$_AND_": "{A} & {B}",
    "$_NAND_": "~({A} & {B})",
    "$_OR_": "{A} | {B}",
    "$_NOR_": "~({A} | {B})",
    "$_XOR_": "{A} ^ {B}",
    "$_XNOR_": "~({A} ^ {B})",
    "$_ANDNOT_": "{A} & ~{B}",
    "$_ORNOT_": "{A} | ~{B}",
    "$_MUX_": "{S} ? {B} : {A}",
}
CLOCK_GATE = "ICGx1_ASAP7_75t_L"


def stop(text, log=None):
    print(f"FAIL {text}")
    if log:
        print("\n".join(log.splitlines()[-20:]))
    print("check_ahb_reset_edge: the check could not run")
    sys.exit(1)


# SOURCES
sources = sorted(glob.glob(os.path.join(arguments.rtl, "*.sv")))
if not sources:
    stop(f"no RTL in {arguments.rtl}")
for replacement in arguments.replace:
    names = [os.path.basename(path) for path in sources]
    name = os.path.basename(replacement)
    if name not in names or not os.path.isfile(replacement):
        stop(f"{replacement} replaces no RTL file")
    sources[names.index(name)] = replacement
    print(f"check_ahb_reset_edge: {replacement} stands in for {name}")

for tool in ("yosys", "iverilog", "vvp"):
    if shutil.which(tool) is None:
        stop(f"{tool} is not on PATH")
os.makedirs(arguments.work, exist_ok=True)

# SYNTHESIS
# Enables and synchronous resets are turned into logic in front of plain
# flops, so that a flop's D pin carries its whole clocked cone.
stub = os.path.join(arguments.work, "clock_gate_stub.v")
with open(stub, "w") as handle:
    handle.write(f"(* blackbox *)\nmodule {CLOCK_GATE} (input CLK, input ENA, input SE, output GCLK);\nendmodule\n")
netlist_json = os.path.join(arguments.work, "sch_control.json")
script = "; ".join([
    f"read_verilog {stub}",
    f"read_slang {' '.join(sources)} --top {TOP}",
    "chformal -remove",
    f"synth -flatten -top {TOP}",
    "dfflegalize -cell $_DFF_?_ 01 -cell $_DFF_??0_ 01 -cell $_DFF_??1_ 01",
    "opt_clean",
    f"write_json {netlist_json}",
])
synthesis = subprocess.run(["yosys", "-q", "-l", os.path.join(arguments.work, "synth.log"), "-p", script],
                           capture_output=True, text=True)
if synthesis.returncode != 0:
    stop("yosys failed", synthesis.stdout + synthesis.stderr)

with open(netlist_json) as handle:
    module = json.load(handle)["modules"].get(TOP)
if module is None:
    stop(f"yosys wrote no module {TOP}")
ports = module["ports"]
for name in BENCH_INPUTS + BENCH_OUTPUTS:
    if name not in ports:
        stop(f"{TOP} has no port {name}")

# GROUPS
# The response group is every flop that drives a bit of hreadyout, hresp or
# hrdata, directly or through buffers and inverters. The other group is every
# other flop on hclk.
drivers = {}
for name, cell in module["cells"].items():
    for pin, connection in cell["connections"].items():
        if cell.get("port_directions", {}).get(pin) == "output":
            drivers[connection[0]] = name


def source_flop(bit):
    while bit in drivers:
        cell = module["cells"][drivers[bit]]
        if FLOP_TYPE.match(cell["type"]):
            return drivers[bit]
        if cell["type"] not in ("$_NOT_", "$_BUF_"):
            return None
        bit = cell["connections"]["A"][0]
    return None


hclk_bit = ports["hclk"]["bits"][0]
groups = {}
driven = {}
for port in RESPONSE_PORTS:
    flops = {source_flop(bit) for bit in ports[port]["bits"]} - {None}
    driven[port] = len(flops)
    for name in flops:
        groups[name] = "response"
for name, cell in module["cells"].items():
    if FLOP_TYPE.match(cell["type"]) and name not in groups and cell["connections"]["C"][0] == hclk_bit:
        groups[name] = "others"
for port, count in driven.items():
    if count == 0:
        stop(f"no flop drives {port}, so the response group cannot be delayed")
if "others" not in groups.values():
    stop("no other flop is clocked by hclk, so the other group cannot be delayed")
bit_names = {}
for name, netname in module["netnames"].items():
    for index, bit in enumerate(netname["bits"]):
        if isinstance(bit, int) and not netname.get("hide_name"):
            bit_names.setdefault(bit, name if len(netname["bits"]) == 1 else f"{name}[{index}]")
with open(os.path.join(arguments.work, "groups.txt"), "w") as handle:
    for name, group in sorted(groups.items(), key=lambda item: (item[1], item[0])):
        q = module["cells"][name]["connections"]["Q"][0]
        handle.write(f"{group} {bit_names.get(q, name)}\n")
counts = {group: list(groups.values()).count(group) for group in ("response", "others")}
print(f"check_ahb_reset_edge: {counts['response']} response flops "
      f"({', '.join(f'{count} for {port}' for port, count in driven.items())}), "
      f"{counts['others']} other flops on hclk")


# NETLIST
def net(bit):
    return f"n{bit}" if isinstance(bit, int) else f"1'b{bit}"


lines = ["`timescale 1ps/1ps", "", f"module {NETLIST_MODULE} ("]
declarations = []
for name in BENCH_INPUTS + BENCH_OUTPUTS:
    direction = "input " if name in BENCH_INPUTS else "output"
    width = len(ports[name]["bits"])
    range_text = f"[{width - 1}:0] " if width > 1 else ""
    declarations.append(f"  {direction} wire {range_text}{name}")
lines.append(",\n".join(declarations))
lines += [");", "", "  integer response_delay = 0;", "  integer others_delay = 0;", ""]

bits = set()
for name, port in ports.items():
    bits.update(bit for bit in port["bits"] if isinstance(bit, int))
for cell in module["cells"].values():
    for connection in cell["connections"].values():
        bits.update(bit for bit in connection if isinstance(bit, int))
lines += [f"  wire n{bit};" for bit in sorted(bits)]
lines.append("")

# Inputs the bench does not drive are tied low (scan off, no traffic, no sweep).
tied = []
for name, port in ports.items():
    for index, bit in enumerate(port["bits"]):
        if not isinstance(bit, int):
            if port["direction"] == "output" and name in BENCH_OUTPUTS:
                lines.append(f"  assign {name}[{index}] = {net(bit)};" if len(port["bits"]) > 1
                             else f"  assign {name} = {net(bit)};")
            continue
        if port["direction"] == "input":
            if name in BENCH_INPUTS:
                source = f"{name}[{index}]" if len(port["bits"]) > 1 else name
            else:
                source = "1'b0"
                if name not in tied:
                    tied.append(name)
            lines.append(f"  assign n{bit} = {source};")
        elif name in BENCH_OUTPUTS:
            target = f"{name}[{index}]" if len(port["bits"]) > 1 else name
            lines.append(f"  assign {target} = n{bit};")
lines.append("")

# A flop with a constant D pin (the first stage of a reset synchronizer) has
# nothing to delay and keeps its constant.
delayed = 0
constant = 0
for number, (name, cell) in enumerate(sorted(module["cells"].items())):
    kind = cell["type"]
    pins = {pin: net(connection[0]) for pin, connection in cell["connections"].items()}
    if kind == "$scopeinfo":
        continue
    if kind in GATES:
        lines.append(f"  assign {pins['Y']} = {GATES[kind].format(**pins)};")
    elif FLOP_TYPE.match(kind):
        d = pins["D"]
        group = groups.get(name)
        if group and not isinstance(cell["connections"]["D"][0], int):
            constant += 1
        elif group:
            d = f"d{number}"
            lines.append(f"  reg {d};")
            lines.append(f"  always @({pins['D']}) {d} <= #({group}_delay) {pins['D']};")
            delayed += 1
        q = f"q{number}"
        lines.append(f"  reg {q};")
        lines.append(f"  assign {pins['Q']} = {q};")
        plain, clock, reset, value = FLOP_TYPE.match(kind).groups()
        if plain:
            clock_edge = "posedge" if plain == "P" else "negedge"
            lines.append(f"  always @({clock_edge} {pins['C']}) {q} <= {d};")
        else:
            clock_edge = "posedge" if clock == "P" else "negedge"
            reset_edge, active = ("posedge", "") if reset == "P" else ("negedge", "!")
            lines.append(f"  always @({clock_edge} {pins['C']} or {reset_edge} {pins['R']})")
            lines.append(f"    if ({active}{pins['R']}) {q} <= 1'b{value}; else {q} <= {d};")
    elif kind == CLOCK_GATE:
        lines.append(f"  {CLOCK_GATE} u_cell{number} (.CLK({pins['CLK']}), .ENA({pins['ENA']}), "
                     f".SE({pins['SE']}), .GCLK({pins['GCLK']}));")
    else:
        stop(f"cell {name} of type {kind} has no model here")
lines += ["", "endmodule", ""]
if delayed + constant != len(groups):
    stop(f"{delayed} flop inputs were delayed and {constant} are constant, {len(groups)} were meant to be")
netlist = os.path.join(arguments.work, f"{NETLIST_MODULE}.v")
with open(netlist, "w") as handle:
    handle.write("\n".join(lines))
print(f"check_ahb_reset_edge: inputs tied low: {', '.join(tied)}")

# COMPILE
image = os.path.join(arguments.work, "check_ahb_reset_edge.vvp")
compile_run = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", BENCH_TOP, BENCH, netlist],
                             capture_output=True, text=True)
compile_log = compile_run.stdout + compile_run.stderr
with open(os.path.join(arguments.work, "compile.log"), "w") as handle:
    handle.write(compile_log)
if compile_run.returncode != 0 or compile_log.strip():
    stop("iverilog failed or warned", compile_log)

# SIMULATE
# The same stimulus with equal delays, with the response group late and with
# the other group late, two at a time.
runs = [("equal", 0, 0), ("response_late", arguments.delay, 0), ("others_late", 0, arguments.delay)]
processes = {}
results = {}


def finish(label):
    process, handle, path = processes.pop(label)
    try:
        process.wait(timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        handle.close()
        stop(f"the {label} simulation ran over {arguments.timeout} s")
    handle.close()
    with open(path) as log:
        results[label] = (process.returncode, log.read())


for label, response_delay, others_delay in runs:
    if len(processes) == 2:
        finish(next(iter(processes)))
    path = os.path.join(arguments.work, f"{label}.log")
    handle = open(path, "w")
    command = ["vvp", "-n", image, f"+run={label}", f"+response_delay={response_delay}",
               f"+others_delay={others_delay}"]
    processes[label] = (subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, text=True), handle, path)
while processes:
    finish(next(iter(processes)))

# RESULT
# Every line must be a fault, the run's summary, its pass or the finish.
total = 0
for label, _, _ in runs:
    returncode, run_log = results[label]
    if returncode != 0:
        stop(f"vvp exited with {returncode} in the {label} run", run_log)
    faults = []
    summary = None
    passed = False
    for line in run_log.splitlines():
        if line.startswith("FAIL "):
            faults.append(line)
        elif line.startswith("AHB_EDGE ") and "scenarios" in line:
            summary = line
        elif line == "AHB_EDGE PASS":
            passed = True
        elif re.search(r"\$finish called at \d+", line):
            pass
        else:
            faults.append(f"FAIL unexpected simulator output in the {label} run: {line}")
    for line in faults[:20]:
        print(line)
    if len(faults) > 20:
        print(f"FAIL and {len(faults) - 20} more in the {label} run")
    failed = []
    for line in faults:
        match = re.match(rf"^FAIL {label}, (.*?): ", line)
        if match and match.group(1) not in failed:
            failed.append(match.group(1))
    if failed:
        print(f"FAIL {label}: faults in {len(failed)} scenarios: {'; '.join(failed)}")
    if summary is None:
        stop(f"the {label} run printed no summary", run_log)
    print(summary)
    if not faults and not passed:
        faults.append("FAIL no pass line")
    total += len(faults)
if total:
    print(f"check_ahb_reset_edge: {total} fault(s)")
    sys.exit(1)
print(f"check_ahb_reset_edge: every access got the response the interface states, "
      f"with either group {arguments.delay} ps late")
