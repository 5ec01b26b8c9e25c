import re

import openroad


_sessions = []


def open_stage(database):
    """Reads a stage's database and the settings. The Tech object must outlive the design."""
    tech = openroad.Tech()
    design = openroad.Design(tech)
    _sessions.append(tech)
    design.readDb(database)
    tcl = design.evalTclString
    for name in ("common", "floorplan"):
        tcl(f"source flow/config/{name}.tcl")
    return design, Settings(tcl)


class Settings:
    """Reads the Tcl settings of the flow through the session's interpreter."""

    def __init__(self, tcl):
        self.tcl = tcl

    def text(self, expression):
        return self.tcl(f"return -level 0 {expression}")

    def number(self, name):
        return float(self.text(f"${name}"))

    def items(self, expression):
        self.tcl(f"set ::settings_value {expression}")
        count = int(self.tcl("llength $::settings_value"))
        return [self.tcl(f"lindex $::settings_value {index}") for index in range(count)]

    def pairs(self, expression):
        flat = self.items(expression)
        return list(zip(flat[0::2], flat[1::2]))


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def region_spans(settings, core):
    spans = {}
    left = core.xMin()
    for name, share in settings.pairs("$regions"):
        right = left + round(float(share) * core.dx())
        spans[name] = (left, right)
        left = right
    last = list(spans)[-1]
    spans[last] = (spans[last][0], core.xMax())
    return spans
