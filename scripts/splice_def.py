#!/usr/bin/env python3
"""Splice the wiring of an ECO's touched nets from the scratch routing into the patched DEF."""

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("patched_def", help="DEF of the round, touched nets without wires")
parser.add_argument("scratch_def", help="DEF of the scratch routing, other nets held as special nets")
parser.add_argument("touched_file", help="touched net names, one a line")
parser.add_argument("out_def")
args = parser.parse_args()

HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID")
SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "GROUPS")
NET_OPTIONS = {"USE": 1, "NONDEFAULTRULE": 1, "SOURCE": 1, "WEIGHT": 1, "PROPERTY": 2}
WIRE_STATUS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
NUMBER = re.compile(r"-?\d+$")


class Entry:
    def __init__(self, lines, tokens):
        self.lines = lines
        self.tokens = tokens
        self.name = tokens[1]


class Def:
    """Lines of a DEF, with the entries of each section and the place of each section."""

    def __init__(self, path):
        self.path = path
        with open(path) as file:
            self.lines = file.read().splitlines()
        self.sections = {}
        section = None
        entry = None
        for number, line in enumerate(self.lines, 1):
            words = line.split()
            if section is None:
                if not words or words[0].startswith("#"):
                    continue
                if words[0] in SECTIONS and len(words) == 3 and NUMBER.match(words[1]) and words[2] == ";":
                    section = words[0]
                    if section in self.sections:
                        self.fail(number, f"second {section} section")
                    self.sections[section] = {"start": number - 1, "count": int(words[1]), "entries": []}
                elif words[0] in HEADER and words[-1] == ";":
                    continue
                elif words == ["END", "DESIGN"]:
                    section = "END"
                else:
                    self.fail(number, "line outside any known section")
            elif section == "END":
                if words:
                    self.fail(number, "text after END DESIGN")
            elif words == ["END", section]:
                if entry is not None:
                    self.fail(number, f"{section} entry {entry.name} without its closing semicolon")
                found = len(self.sections[section]["entries"])
                if found != self.sections[section]["count"]:
                    self.fail(number, f"{section} declares {self.sections[section]['count']} entries, holds {found}")
                self.sections[section]["end"] = number - 1
                section = None
            elif entry is None:
                if len(words) < 2 or words[0] != "-":
                    self.fail(number, f"{section} line outside an entry")
                entry = Entry([number - 1], words)
                self.sections[section]["entries"].append(entry)
            else:
                entry.lines.append(number - 1)
                entry.tokens.extend(words)
            if entry is not None and line.rstrip().endswith(";"):
                if ";" in entry.tokens[:-1]:
                    self.fail(number, f"{section} entry {entry.name} holds a stray semicolon")
                entry = None
        if section != "END":
            raise SystemExit(f"FAIL: {path}: no END DESIGN")
        for name in ("COMPONENTS", "NETS", "SPECIALNETS"):
            if name not in self.sections:
                raise SystemExit(f"FAIL: {path}: no {name} section")
        self.nets = {}
        for entry in self.sections["NETS"]["entries"]:
            if entry.name in self.nets:
                self.fail(entry.lines[0] + 1, f"net {entry.name} given twice")
            self.nets[entry.name] = parse_net(self, entry)
        self.special = {entry.name for entry in self.sections["SPECIALNETS"]["entries"]}
        vias = self.sections.get("VIAS", {"entries": []})["entries"]
        self.vias = {entry.name: [self.lines[i] for i in entry.lines] for entry in vias}
        self.components = [self.lines[i] for entry in self.sections["COMPONENTS"]["entries"] for i in entry.lines]

    def fail(self, number, message):
        raise SystemExit(f"FAIL: {self.path}:{number}: {message}")


def parse_net(design, entry):
    """Connections and wire count of a regular net, every token accounted for."""
    tokens = entry.tokens[:-1]
    where = entry.lines[0] + 1
    if entry.tokens[-1] != ";":
        design.fail(where, f"net {entry.name} does not end with a semicolon")
    position = 2
    connections = []
    while position < len(tokens) and tokens[position] == "(":
        end = position + 1
        while end < len(tokens) and tokens[end] != ")":
            end += 1
        group = tokens[position + 1:end]
        if end == len(tokens) or len(group) not in (2, 4) or (len(group) == 4 and group[2:] != ["+", "SYNTHESIZED"]):
            design.fail(where, f"net {entry.name}: connection {' '.join(group)} not understood")
        connections.append(tuple(group[:2]))
        position = end + 1
    wires = 0
    while position < len(tokens):
        if tokens[position] != "+" or position + 1 == len(tokens):
            design.fail(where, f"net {entry.name}: '{tokens[position]}' where an option should start")
        option = tokens[position + 1]
        if option in NET_OPTIONS:
            position += 2 + NET_OPTIONS[option]
            if position > len(tokens):
                design.fail(where, f"net {entry.name}: option {option} without its value")
        elif option in WIRE_STATUS:
            position, count = parse_wiring(design, entry, tokens, position + 2)
            wires += count
        else:
            design.fail(where, f"net {entry.name}: option {option} not understood")
    return {"connections": connections, "wires": wires}


def parse_wiring(design, entry, tokens, position):
    """Regular wiring paths from a layer name on; returns where they end and how many there are."""
    where = entry.lines[0] + 1
    count = 0
    while True:
        if position >= len(tokens) or not re.match(r"M\d+$|Pad$", tokens[position]):
            design.fail(where, f"net {entry.name}: path without a routing layer")
        position += 1
        count += 1
        if position < len(tokens) and tokens[position] == "TAPER":
            position += 1
        elif position < len(tokens) and tokens[position] in ("TAPERRULE", "STYLE"):
            position += 2
        items = 0
        while position < len(tokens) and tokens[position] not in ("NEW", "+"):
            token = tokens[position]
            if token == "(":
                point = tokens[position + 1:position + 5]
                size = point.index(")") if ")" in point else -1
                if size not in (2, 3) or not all(NUMBER.match(value) or value == "*" for value in point[:size]):
                    design.fail(where, f"net {entry.name}: point {' '.join(point)} not understood")
                position += size + 2
            elif token == "RECT":
                box = tokens[position + 1:position + 7]
                if len(box) < 6 or box[0] != "(" or box[5] != ")" or not all(NUMBER.match(value) for value in box[1:5]):
                    design.fail(where, f"net {entry.name}: patch {' '.join(box)} not understood")
                position += 7
            elif token in ("MASK", "VIRTUAL"):
                design.fail(where, f"net {entry.name}: {token} is not expected in this kit's wiring")
            elif re.match(r"[A-Za-z_][\w.\[\]]*$", token):
                position += 1
            else:
                design.fail(where, f"net {entry.name}: '{token}' in a path not understood")
            items += 1
        if not items:
            design.fail(where, f"net {entry.name}: empty path")
        if position < len(tokens) and tokens[position] == "NEW":
            position += 1
            continue
        return position, count


patched = Def(args.patched_def)
scratch = Def(args.scratch_def)
with open(args.touched_file) as file:
    touched = [line.strip() for line in file if line.strip()]
if not touched:
    raise SystemExit(f"FAIL: {args.touched_file}: no touched nets")
if len(set(touched)) != len(touched):
    raise SystemExit(f"FAIL: {args.touched_file}: a net is named twice")

# touched nets: unwired in the patched DEF, wired in the scratch one, on the same pins
for name in touched:
    for design in (patched, scratch):
        if name not in design.nets:
            raise SystemExit(f"FAIL: touched net {name} is not among the nets of {design.path}")
    if patched.nets[name]["wires"]:
        raise SystemExit(f"FAIL: touched net {name} still has wiring in {args.patched_def}")
    if name in scratch.special:
        raise SystemExit(f"FAIL: touched net {name} is a special net in {args.scratch_def}")
    if sorted(scratch.nets[name]["connections"]) != sorted(patched.nets[name]["connections"]):
        raise SystemExit(f"FAIL: touched net {name} has other pins in {args.scratch_def}")
    if len(scratch.nets[name]["connections"]) > 1 and not scratch.nets[name]["wires"]:
        raise SystemExit(f"FAIL: touched net {name} has no wiring in {args.scratch_def}")

# Every other net must have been held as a special net, with no wiring of its own, so that
# its wires in the patched DEF are the ones that the scratch routing went around.
if set(scratch.nets) != set(patched.nets):
    raise SystemExit(f"FAIL: {args.scratch_def} and {args.patched_def} hold different nets")
held = set(patched.nets) - set(touched)
for name in sorted(held):
    if name not in scratch.special or scratch.nets[name]["wires"]:
        raise SystemExit(f"FAIL: held net {name} is not a special net of {args.scratch_def}")
extra = scratch.special - held - patched.special
if extra:
    raise SystemExit(f"FAIL: {args.scratch_def} has special nets that are neither held nor supply: {sorted(extra)[:5]}")
if scratch.components != patched.components:
    raise SystemExit(f"FAIL: the components of {args.scratch_def} differ from those of {args.patched_def}")

# new vias of the scratch routing
new_vias = []
new_via_count = 0
for name, lines in scratch.vias.items():
    if name not in patched.vias:
        new_vias.extend(lines)
        new_via_count += 1
    elif lines != patched.vias[name]:
        raise SystemExit(f"FAIL: via {name} differs between {args.patched_def} and {args.scratch_def}")
if new_vias and "VIAS" not in patched.sections:
    raise SystemExit(f"FAIL: {args.scratch_def} adds vias, and {args.patched_def} has no VIAS section for them")

# splice
touched_set = set(touched)
replaced = {}
for entry in scratch.sections["NETS"]["entries"]:
    if entry.name in touched_set:
        replaced[entry.name] = [scratch.lines[i] for i in entry.lines]
skip = set()
insert = {}
for entry in patched.sections["NETS"]["entries"]:
    if entry.name in replaced:
        skip.update(entry.lines)
        insert[entry.lines[0]] = replaced[entry.name]
vias = patched.sections.get("VIAS", {"start": -1, "end": -1, "count": 0})
output = [f"# the wiring of {len(touched)} touched nets spliced in by scripts/splice_def.py"]
for number, line in enumerate(patched.lines):
    if number == vias["start"] and new_vias:
        output.append(f"VIAS {vias['count'] + new_via_count} ;")
        continue
    if number == vias["end"]:
        output.extend(new_vias)
    if number in insert:
        output.extend(insert[number])
    if number not in skip:
        output.append(line)
with open(args.out_def, "w") as file:
    file.write("\n".join(output) + "\n")
wires = sum(scratch.nets[name]["wires"] for name in touched)
print(f"spliced {len(touched)} touched nets ({wires} paths, {new_via_count} new vias), "
      f"{len(held)} nets held")
