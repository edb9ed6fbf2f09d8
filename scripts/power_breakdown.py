#!/usr/bin/env python3
"""Power of the sign-off workload by unit and by group, from sign-off's
per-instance power report (power/instances.tsv of a signoff run folder).
Registers and clock gates carry their unit in their names. Other cells are
given the unit that most of their nets name, through up to three cells of
unnamed nets, from the netlist in the same folder (layout/final.v).

usage: power_breakdown.py SIGNOFF_FOLDER
"""
import collections
import re
import sys
from pathlib import Path

# the specification's allowance on top of each macro's Liberty power
MACRO_ALLOWANCE_MW = {"fakeram_256x128": 6.0, "fakeram_256x64": 3.0}

UNITS = ["u_input", "u_mask", "u_estimator", "u_replay", "u_turnaround", "u_rotator",
         "u_averager", "u_regs", "u_reset"]


def netlist_units(path):
    """unit of each cell, by the hierarchical names of the nets on its pins"""
    text = path.read_text()
    pins = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S):
        cell, instance, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        nets = [net.lstrip("\\") for net in re.findall(r"\.\w+\(\s*(\\?[^\s()]+)\s*\)", body)]
        pins[instance.lstrip("\\")] = nets
    on_net = collections.defaultdict(list)
    for instance, nets in pins.items():
        for net in nets:
            on_net[net].append(instance)
    units = {}
    for instance, nets in pins.items():
        votes = collections.Counter(net.split(".")[0] for net in nets if re.match(r"u_\w+\.", net))
        if votes:
            units[instance] = votes.most_common(1)[0][0]
    for _ in range(3):
        found = {}
        for instance, nets in pins.items():
            if instance in units:
                continue
            votes = collections.Counter(units[other] for net in nets for other in on_net[net]
                                        if other in units and len(on_net[net]) < 50)
            if votes:
                found[instance] = votes.most_common(1)[0][0]
        units.update(found)
    return units


def unit_of(instance):
    head = instance.split(".")[0]
    if head in UNITS or head.startswith("u_"):
        return head
    for prefix, name in (("spare_", "spares"), ("hold", "hold buffers"), ("clk", "clock tree"),
                         ("clock_", "clock tree"), ("scan_", "scan"), ("TAP", "taps"), ("tap", "taps")):
        if head.startswith(prefix):
            return name
    return "top level"


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    folder = Path(sys.argv[1])
    table = folder / "power" / "instances.tsv"
    if not table.exists():
        sys.exit(f"power_breakdown: {table} is missing")

    # sign-off's own grouping, from its log, where it lists sequential and clock cells
    groups = {}
    for log in (folder / "power").glob("*.log"):
        for line in log.read_text(errors="replace").splitlines():
            match = re.match(r"GROUP (sequential|clock) (\S+)$", line)
            if match:
                groups.setdefault(match.group(2), match.group(1))
    if not groups:
        sys.exit("power_breakdown: no GROUP lines in the power folder's logs")

    netlist = folder / "layout" / "final.v"
    if not netlist.exists():
        sys.exit(f"power_breakdown: {netlist} is missing")
    units = netlist_units(netlist)

    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    totals = collections.defaultdict(float)
    allowance = 0.0
    rows = 0
    for line in table.read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"power_breakdown: unparsed line: {line}")
        instance, cell = fields[0], fields[1]
        total_mw = float(fields[5]) * 1e3
        if cell in MACRO_ALLOWANCE_MW:
            group = "macro"
            allowance += MACRO_ALLOWANCE_MW[cell]
        else:
            group = groups.get(instance, "combinational")
        unit = unit_of(instance)
        if unit == "top level" and group != "clock":
            unit = units.get(instance, "top level")
        by_unit[unit][group] += total_mw
        totals[group] += total_mw
        rows += 1

    names = ["clock", "sequential", "combinational", "macro"]
    print(f"power_breakdown: {rows} instances from {table}")
    print(f"{'unit':16s}" + "".join(f"{n:>15s}" for n in names) + f"{'total':>10s}")
    for unit in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
        values = by_unit[unit]
        print(f"{unit:16s}" + "".join(f"{values[n]:15.3f}" for n in names) + f"{sum(values.values()):10.3f}")
    print(f"{'all':16s}" + "".join(f"{totals[n]:15.3f}" for n in names) + f"{sum(totals.values()):10.3f}")
    print(f"macro allowance {allowance:.1f} mW; Liberty power and allowance together "
          f"{sum(totals.values()) + allowance:.2f} mW")


if __name__ == "__main__":
    main()
