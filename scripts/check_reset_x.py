import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser(prog="check_reset_x")
parser.add_argument("--replace", nargs="*", default=[], help="RTL files that stand in for those of the same name")
parser.add_argument("--work", default="build/checks/reset_x", help="folder for the compiled bench and logs")
parser.add_argument("--timeout", type=int, default=300, help="seconds for the simulation")
arguments = parser.parse_args()

BENCH = "scripts/check_reset_x.sv"
TOP = "check_reset_x_tb"


def stop(text, log=None):
    print(f"FAIL {text}")
    if log:
        print("\n".join(log.splitlines()[-20:]))
    print("check_reset_x: the check could not run")
    sys.exit(1)


# SOURCES
with open("design.json") as handle:
    patterns = json.load(handle)["files"]
sources = sorted(path for pattern in patterns for path in glob.glob(pattern))
models = sorted(glob.glob("macros/*.v"))
if not sources or not models:
    stop("no RTL or no macro models found")
for replacement in arguments.replace:
    names = [os.path.basename(path) for path in sources]
    name = os.path.basename(replacement)
    if name not in names or not os.path.isfile(replacement):
        stop(f"{replacement} replaces no RTL file")
    sources[names.index(name)] = replacement
    print(f"check_reset_x: {replacement} stands in for {name}")

for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        stop(f"{tool} is not on PATH")
os.makedirs(arguments.work, exist_ok=True)
image = os.path.join(arguments.work, "check_reset_x.vvp")

# COMPILE
# Icarus says sorry where it makes an always_comb block sensitive to a whole
# vector instead of the selected bits. The result is the same, so that
# message alone is let through.
compile_run = subprocess.run(
    ["iverilog", "-g2012", "-o", image, "-s", TOP, BENCH] + sources + models,
    capture_output=True, text=True)
compile_log = compile_run.stdout + compile_run.stderr
with open(os.path.join(arguments.work, "compile.log"), "w") as handle:
    handle.write(compile_log)
if compile_run.returncode != 0:
    stop("iverilog failed", compile_log)
for line in compile_log.splitlines():
    if "sorry:" in line and "constant selects in always_* processes" not in line:
        stop(f"Icarus cannot model the RTL exactly: {line}")

# SIMULATE
try:
    simulation = subprocess.run(["vvp", "-n", image], capture_output=True, text=True,
                                timeout=arguments.timeout)
except subprocess.TimeoutExpired:
    stop(f"the simulation ran over {arguments.timeout} s")
run_log = simulation.stdout + simulation.stderr
with open(os.path.join(arguments.work, "run.log"), "w") as handle:
    handle.write(run_log)
if simulation.returncode != 0:
    stop(f"vvp exited with {simulation.returncode}", run_log)

# RESULT
# Every line must be a fault, an RTL assertion, the summary or the finish.
faults = []
summary = None
passed = False
for line in run_log.splitlines():
    if line.startswith("FAIL "):
        faults.append(line)
    elif line.startswith("ERROR: "):
        faults.append(f"FAIL an RTL assertion fired: {line[7:]}")
    elif re.match(r"^\s+Time: ", line) and faults and "RTL assertion" in faults[-1]:
        faults[-1] += f" ({line.strip()})"
    elif re.match(r"^RESET_X \d+ samples", line):
        summary = line
    elif line == "RESET_X PASS":
        passed = True
    elif re.search(r"\$finish called at \d+", line):
        pass
    else:
        faults.append(f"FAIL unexpected simulator output: {line}")
for line in faults[:20]:
    print(line)
if len(faults) > 20:
    print(f"FAIL and {len(faults) - 20} more")
if summary is None:
    stop("the bench printed no summary", run_log)
print(summary)
if faults or not passed:
    print(f"check_reset_x: {len(faults)} fault(s)")
    sys.exit(1)
print("check_reset_x: no control output is X or Z after reset")
