import argparse
import json
import re
import sys

parser = argparse.ArgumentParser(prog="check_clock_spread")
parser.add_argument("report", help="clock report of a stage, as flow/clock_report.tcl writes it")
parser.add_argument("--insertion-max", type=float, default=300.0, help="latest register clock pin, ps")
arguments = parser.parse_args()

faults = []


def fault(text):
    faults.append(text)
    print(f"FAIL {text}")


NUMBER = r"-?\d+(?:\.\d+)?"
PORT_HEADER = re.compile(r"^clock\s+corner\s+registers\s+mean_ps\s+min_ps\s+max_ps\s+spread_ps$")
PORT_ROW = re.compile(rf"^(\S+)\s+(\S+)\s+(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})$")
INSERTION_ROW = re.compile(rf"^(\S+)\s+(\S+)\s+earliest\s+({NUMBER}) ps\s+latest\s+({NUMBER}) ps$")
SUMMARY_ROW = re.compile(rf"^(insertion_ps|port_spread_ps)\s+({NUMBER})\s+\(limit {NUMBER}\)$")

# The latency and skew reports of OpenSTA follow the summary with no heading
# of their own and no corner names, so their lines are only held to these
# shapes and give no figures.
STA_LINES = [re.compile(pattern) for pattern in (
    r"^Clock \S+$",
    r"^(rise|fall) -> (rise|fall)$",
    r"^\s+min\s+max$",
    rf"^\s*{NUMBER}\s+{NUMBER} source latency$",
    rf"^\s*{NUMBER}\s+network latency \S+$",
    rf"^\s*{NUMBER}\s+{NUMBER} latency$",
    rf"^\s*{NUMBER} skew$",
    rf"^\s*{NUMBER} (source|target) latency \S+ [\^v]$",
    rf"^\s*{NUMBER} clock uncertainty$",
    rf"^\s*{NUMBER} CRPR$",
    rf"^\s*{NUMBER} (setup|hold) skew$",
    r"^-+$",
)]

# READ
try:
    with open(arguments.report) as handle:
        lines = handle.read().splitlines()
except OSError as error:
    print(f"FAIL cannot read {arguments.report}: {error.strerror}")
    sys.exit(1)
with open("design.json") as handle:
    clocks = [clock["port"] for clock in json.load(handle)["clocks"]]

# SECTIONS
stage = None
section = None
port_rows = {}
insertion_rows = {}
summary = {}
for number, line in enumerate(lines, 1):
    text = line.rstrip()
    where = f"line {number}"
    if number == 1:
        match = re.match(r"^STAGE (\S+) \((\w+) parasitics\)$", text)
        if match is None:
            fault(f"{where} is not the STAGE line: {text!r}")
        else:
            stage = f"{match.group(1)}, {match.group(2)} parasitics"
        continue
    if text == "":
        continue
    if text.startswith("PORT REGISTERS"):
        section = "port_header"
        continue
    if text == "INSERTION DELAY":
        section = "insertion"
        continue
    if text == "SUMMARY":
        section = "summary"
        continue

    if section == "port_header":
        if not PORT_HEADER.match(text):
            fault(f"{where}: unexpected column heading {text!r}")
        section = "port"
        continue
    if section == "port":
        match = PORT_ROW.match(text)
        if match:
            clock, corner = match.group(1), match.group(2)
            mean, low, high, spread = (float(match.group(index)) for index in range(4, 8))
            if not low <= mean <= high:
                fault(f"{where}: {clock} {corner} has a mean outside min and max")
            if (clock, corner) in port_rows:
                fault(f"{where}: a second PORT REGISTERS row for {clock} at {corner}")
            port_rows[(clock, corner)] = (int(match.group(3)), mean, low, high, spread)
            continue
    if section == "insertion":
        match = INSERTION_ROW.match(text)
        if match:
            if (match.group(1), match.group(2)) in insertion_rows:
                fault(f"{where}: a second INSERTION DELAY row for {match.group(1)} at {match.group(2)}")
            insertion_rows[(match.group(1), match.group(2))] = (float(match.group(3)), float(match.group(4)))
            continue
    if section == "summary":
        match = SUMMARY_ROW.match(text)
        if match:
            summary[match.group(1)] = float(match.group(2))
            if len(summary) == 2:
                section = "sta"
            continue
    if section == "sta" and any(pattern.match(text) for pattern in STA_LINES):
        continue
    fault(f"{where} is not understood: {text!r}")

# COMPLETENESS
if not lines:
    fault("the report is empty")
if not port_rows:
    fault("no PORT REGISTERS rows")
if not insertion_rows:
    fault("no INSERTION DELAY rows")
for key in ("insertion_ps", "port_spread_ps"):
    if key not in summary:
        fault(f"SUMMARY lacks {key}")
corners = sorted({corner for _, corner in insertion_rows} | {corner for _, corner in port_rows})
for corner in corners:
    for clock in clocks:
        if (clock, corner) not in insertion_rows:
            fault(f"INSERTION DELAY has no row for {clock} at {corner}")
        if (clock, corner) not in port_rows:
            fault(f"PORT REGISTERS has no row for {clock} at {corner}")
if insertion_rows and "insertion_ps" in summary:
    latest = max(values[1] for values in insertion_rows.values())
    if abs(latest - summary["insertion_ps"]) > 0.15:
        fault(f"SUMMARY insertion_ps {summary['insertion_ps']:.1f} is not the latest row, {latest:.1f}")

# FIGURES
print(f"check_clock_spread: {arguments.report} ({stage})")
print(f"\n{'clock':<6} {'corner':<6} {'earliest_ps':>11} {'latest_ps':>10} {'port_mean_ps':>12} {'port_spread_ps':>14}")
missing = (float("nan"),) * 5
for key in sorted(set(insertion_rows) | set(port_rows)):
    earliest, latest = insertion_rows.get(key, missing[:2])
    mean, spread = port_rows.get(key, missing)[1::3]
    print(f"{key[0]:<6} {key[1]:<6} {earliest:>11.1f} {latest:>10.1f} {mean:>12.1f} {spread:>14.1f}")

# INSERTION
for (clock, corner), (_, latest) in sorted(insertion_rows.items()):
    if latest > arguments.insertion_max:
        fault(f"insertion delay of {clock} at {corner} is {latest:.1f} ps, over {arguments.insertion_max:.0f} ps")

# The spread of port registers about their mean is shown and not judged,
# because the sign-off clocks check holds the final layout to it at every corner.
if port_rows:
    (clock, corner), values = max(port_rows.items(), key=lambda item: item[1][4])
    print(f"\nworst port spread {values[4]:.1f} ps ({clock} at {corner}), judged at sign-off")

if faults:
    print(f"check_clock_spread: {len(faults)} fault(s) in {arguments.report}")
    sys.exit(1)
print(f"check_clock_spread: {arguments.report} is within its bars")
