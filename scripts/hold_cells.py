#!/usr/bin/env python3
"""Hold buffers in a layout: count, masters, area, power, and the kind of pin each chain ends on.

The hold cells are the components named hold<digits>, which is how the flow's hold repair names
the buffers it adds. A later resize keeps the name, so they are found by name, not by master.

Chain rule. From each hold cell we follow its output net, and through every hold cell among the
net's loads on down, until the loads are other pins (the end pins). An end pin is of one kind:
  scan          the SI pin of a scan flop (SDFH*)
  macro         any pin of an SRAM
  before_macro  an input of a logic cell (one without a CLK pin) whose output reaches an SRAM
                input directly or through buffers and inverters (BUF*, HB*, INV*, CKINV*)
  port          a top-level output port
  other         every other pin
A chain can fork, so a hold cell may reach end pins of several kinds. It then counts once, to
the first of those kinds in the order above, and the output gives how many cells did so. Each
distinct end pin (endpoint) is counted once, by its own kind.
"""

import argparse
import json
import os
import re
from collections import Counter, defaultdict

from layout_data import Masters, PinDirections

KINDS = ("scan", "macro", "before_macro", "port", "other")
PASS_THROUGH = ("BUF", "HB", "INV", "CKINV")
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--power", action="append", default=[], metavar="TSV",
                    help="sign-off's power/instances.tsv (may be given more than once)")
parser.add_argument("--json", metavar="OUT", help="write every figure to this file")
parser.add_argument("--baseline", metavar="JSON", help="figures of an earlier run (from --json)")
parser.add_argument("--max-share", type=float, default=0.5,
                    help="highest count and area against the baseline's, as a fraction")
none_group = parser.add_mutually_exclusive_group()
none_group.add_argument("--expect-some", dest="allow_none", action="store_false", default=False,
                        help="fail on a layout without hold cells (the default)")
none_group.add_argument("--allow-none", dest="allow_none", action="store_true")
args = parser.parse_args()


def fail(message):
    raise SystemExit(f"FAIL: {message}")


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        fail(f"{args.def_file} has no {name} section")
    entries = [entry.strip() for entry in match.group(2).split(";")]
    entries = [entry for entry in entries if entry]
    if len(entries) != int(match.group(1)):
        fail(f"{args.def_file}: {name} declares {match.group(1)} entries and holds {len(entries)}")
    return entries


if not os.path.isfile(args.def_file):
    fail(f"no file {args.def_file}")
with open(args.def_file) as file:
    text = file.read()
masters = Masters()
pins = PinDirections()

# components
master_of = {}
for entry in section(text, "COMPONENTS"):
    match = re.fullmatch(r"-\s+(\S+)\s+(\S+)(\s+\+.*)?", entry, re.S)
    if not match:
        fail(f"{args.def_file}: unparsed COMPONENTS entry: {entry[:120]}")
    master_of[match.group(1)] = match.group(2)
hold = sorted(name for name in master_of if re.fullmatch(r"hold\d+", name))
for name in hold:
    if master_of[name] not in masters.size:
        fail(f"{args.def_file}: hold cell {name} is a {master_of[name]}, which has no LEF size")
if not hold and not args.allow_none:
    fail(f"{args.def_file} has no hold cells (--allow-none accepts that)")

# top-level ports and their directions
port_direction = {}
if re.search(r"^PINS \d+ ;", text, re.M):
    for entry in section(text, "PINS"):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+\S+(.*)", entry, re.S)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", match.group(2)) if match else None
        if not direction:
            fail(f"{args.def_file}: unparsed PINS entry: {entry[:120]}")
        port_direction[match.group(1)] = direction.group(1)

# connections of each net, ahead of its routing; loads are input pins and output ports
loads = defaultdict(list)
driver = {}
outputs = defaultdict(list)
inputs = defaultdict(list)
for entry in section(text, "NETS"):
    head = entry.split(" +", 1)[0]
    match = re.fullmatch(r"-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)\s*", head, re.S)
    if not match:
        fail(f"{args.def_file}: unparsed NETS entry: {head[:120]}")
    net = match.group(1)
    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)):
        if inst == "PIN":
            if pin not in port_direction:
                fail(f"{args.def_file}: net {net} reaches port {pin}, which has no DIRECTION in PINS")
            is_load = port_direction[pin] == "OUTPUT"
        else:
            if inst not in master_of:
                fail(f"{args.def_file}: net {net} reaches {inst}, which is no component")
            direction = pins.of(master_of[inst], pin)
            is_load = direction in ("INPUT", "INOUT")
            if direction == "OUTPUT":
                outputs[inst].append(net)
            else:
                inputs[inst].append(net)
        if is_load:
            loads[net].append((inst, pin))
        else:
            driver[net] = inst


def is_pass_through(inst):
    return inst != "PIN" and master_of[inst].startswith(PASS_THROUGH) and len(inputs[inst]) == 1


# nets that reach an SRAM input directly or through buffers and inverters
reaches_sram = set()
pending = [net for net, pins_of_net in loads.items()
           if any(inst != "PIN" and masters.is_sram(master_of[inst]) for inst, _ in pins_of_net)]
while pending:
    net = pending.pop()
    if net in reaches_sram:
        continue
    reaches_sram.add(net)
    source = driver.get(net)
    if source and is_pass_through(source):
        pending.extend(inputs[source])


def end_kind(inst, pin):
    if inst == "PIN":
        return "port"
    master = master_of[inst]
    if masters.is_sram(master):
        return "macro"
    if master.startswith("SDFH") and pin == "SI":
        return "scan"
    if not pins.has_pin(master, "CLK") and any(net in reaches_sram for net in outputs[inst]):
        return "before_macro"
    return "other"


# chains: kinds that each hold cell reaches, and the end pins
hold_set = set(hold)
kinds_of = {}
end_pins = {}


def chain_kinds(cell, above=()):
    if cell in above:
        fail(f"{args.def_file}: hold cells form a loop at {cell}")
    if cell not in kinds_of:
        below = [(inst, pin) for net in outputs[cell] for inst, pin in loads[net]]
        if not below:
            fail(f"{args.def_file}: hold cell {cell} drives no load")
        kinds = set()
        for inst, pin in below:
            if inst in hold_set:
                kinds |= chain_kinds(inst, above + (cell,))
            else:
                end_pins[inst, pin] = end_kind(inst, pin)
                kinds.add(end_pins[inst, pin])
        kinds_of[cell] = kinds
    return kinds_of[cell]


by_master = Counter(master_of[name] for name in hold)
area = sum(masters.area(master) * count for master, count in by_master.items())
by_kind = Counter({kind: 0 for kind in KINDS})
for name in hold:
    by_kind[next(kind for kind in KINDS if kind in chain_kinds(name))] += 1
endpoints = Counter({kind: 0 for kind in KINDS})
endpoints.update(end_pins.values())
forked = sum(1 for name in hold if len(kinds_of[name]) > 1)

print(f"hold cells in {args.def_file}: {len(hold)}, {area:.2f} um2")
for master, count in sorted(by_master.items()):
    print(f"  {master:24} {count:6} {masters.area(master) * count:9.2f} um2")
print("by the kind of pin their chains end on (a cell counts once, to the first of "
      + ", ".join(KINDS) + " that it reaches):")
print(f"  {'kind':14} {'cells':>6} {'endpoints':>10}")
for kind in KINDS:
    print(f"  {kind:14} {by_kind[kind]:6} {endpoints[kind]:10}")
print(f"  {forked} cells reach end pins of more than one kind")

# Cells other than scan flops and hold cells that drive a scan input's net, by the name's prefix
# (repair names the cells it adds, such as rebuffer or split; a name that starts with an
# underscore is synthesis's), so that setup repair's cells on the chains can be compared.
si_drivers = Counter()
for net, pins_of_net in loads.items():
    if not any(inst != "PIN" and master_of[inst].startswith("SDFH") and pin == "SI" for inst, pin in pins_of_net):
        continue
    source = driver.get(net)
    if source is None or source == "PIN":
        continue
    if source in hold_set or master_of[source].startswith("SDFH"):
        continue
    prefix = re.match(r"[A-Za-z]*", source).group(0) or "synthesis"
    si_drivers[prefix] += 1
print("other drivers of scan input nets: "
      + (", ".join(f"{prefix} {count}" for prefix, count in sorted(si_drivers.items())) or "none"))

# power from sign-off's per-instance table
power = []
for path in args.power:
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as file:
        rows = [line.rstrip("\n").split("\t") for line in file if line.strip()]
    if not rows or rows[0] != POWER_HEADER:
        fail(f"{path}: header is not " + " ".join(POWER_HEADER))
    total = hold_watts = 0.0
    seen = set()
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(POWER_HEADER) or not re.fullmatch(r"[-+.\deE]+", row[5]):
            fail(f"{path} line {number}: unparsed row")
        watts = float(row[5])
        total += watts
        if row[0] in hold_set:
            if row[1] != master_of[row[0]]:
                fail(f"{path}: {row[0]} is a {row[1]} there and a {master_of[row[0]]} in the layout")
            hold_watts += watts
            seen.add(row[0])
    if missing := sorted(hold_set - seen):
        fail(f"{path}: {len(missing)} hold cells are not in the table, {missing[0]} first")
    if {row[0] for row in rows[1:]} != {name.replace("\\", "") for name in master_of}:
        fail(f"{path}: its {len(rows) - 1} instances are not the layout's {len(master_of)}")
    if total <= 0:
        fail(f"{path}: total power is not above zero")
    share = 100.0 * hold_watts / total
    power.append({"file": path, "hold_mw": hold_watts * 1e3, "total_mw": total * 1e3, "share_pct": share})
    print(f"power in {path}: hold cells {hold_watts * 1e3:.3f} mW of {total * 1e3:.3f} mW ({share:.2f}%)")

figures = {"def": args.def_file, "count": len(hold), "by_master": dict(sorted(by_master.items())),
           "area_um2": round(area, 4), "kind_order": list(KINDS), "by_kind": dict(by_kind),
           "endpoints_by_kind": dict(endpoints), "several_kinds": forked,
           "si_drivers": dict(sorted(si_drivers.items())), "power": power}
if args.json:
    with open(args.json, "w") as file:
        json.dump(figures, file, indent=2)
        file.write("\n")

if args.baseline:
    if not os.path.isfile(args.baseline):
        fail(f"no file {args.baseline}")
    with open(args.baseline) as file:
        base = json.load(file)
    if not base.get("count") or not base.get("area_um2"):
        fail(f"{args.baseline} has no count and area above zero")
    count_ratio = len(hold) / base["count"]
    area_ratio = area / base["area_um2"]
    print(f"against {args.baseline}: count {count_ratio:.3f}, area {area_ratio:.3f}, "
          f"at most {args.max_share} allowed")
    if count_ratio > args.max_share or area_ratio > args.max_share:
        fail("hold cells over the allowed share of the baseline's")
