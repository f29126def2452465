#!/usr/bin/env python3
"""Holds a revision's hand-off views to its routed layout and to each other."""

import argparse
import fnmatch
import os
import re

from layout_data import PLATFORM, Design

TOP = "siljan_txs"
SRAMS = ("fakeram_256x64", "fakeram7_256x32", "fakeram_256x128")
SUPPLY_LAYER = "M9"
# The fast view must be clearly faster: a view written with the slow corner loaded as well
# repeats the slow clock-to-output.
FAST_SHARE = 0.9
# clock-to-output figures are read at zero input slew and this load
LOAD_FF = 10.0
TOLERANCE = 0.002

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="the revision's routed DEF")
parser.add_argument("--lef")
parser.add_argument("--liberty", nargs=2, metavar=("SLOW", "FAST"), help="slow and fast timing models")
parser.add_argument("--netlist")
parser.add_argument("--spef", nargs="+", default=[])
parser.add_argument("--gds")
parser.add_argument("--sdc", nargs="+", default=[], help="the modes' SDC, the functional one first")
parser.add_argument("--period", type=float, help="core clock period of the revision, in ps")
parser.add_argument("--pins", default="flow/pins.tcl")
parser.add_argument("--config", default="flow/config.mk")
parser.add_argument("--mode-sdc", default="constraints/func.sdc", help="the functional SDC as committed")
args = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)


def read(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL: {path} is missing")
    with open(path) as file:
        return file.read()


layout = Design(args.def_file)
die = layout.die
ports = {name: (layer, x, y) for name, layer, x, y in layout.pins}
if not ports:
    raise SystemExit(f"FAIL: {args.def_file} has no signal pins")


# planned sides and layers, from the pin script and the platform's pin layers
def planned_pins():
    text = read(args.pins).replace("\\\n", " ")
    groups = {name: patterns.split() for name, patterns in
              re.findall(r"^\s*set (\w+) \[port_names \{?([^\]}]*)\}?\]", text, re.M)}
    plan = []
    for names, edge in re.findall(r"set_io_pin_constraint -pin_names (\$\w+|\[port_names [^\]]*\]|\S+)"
                                  r"[^\n]*?-region \[span (\w+)", text):
        if names.startswith("$"):
            patterns = groups[names[1:]]
        elif names.startswith("[port_names"):
            patterns = names[len("[port_names "):-1].strip("{}").split()
        else:
            patterns = [names]
        plan.append((patterns, edge, None))
    edges = {"lx": "left", "ux": "right", "ly": "bottom", "uy": "top"}
    for name, layer, corner in re.findall(r"place_pin -pin_name (\S+) -layer (\S+) -location "
                                          r"\[list \[expr \{\$die_(\w\w)", text):
        plan.append(([name], edges[corner], layer))
    if not plan:
        raise SystemExit(f"FAIL: no pin sides found in {args.pins}")
    layers = {}
    for path in (args.config, os.path.join(PLATFORM, "config.mk")):
        for variable, layer in re.findall(r"^export (IO_PLACER_[HV])\s*\??=\s*(\S+)", read(path), re.M):
            layers.setdefault(variable, layer)
    if len(layers) != 2:
        raise SystemExit("FAIL: the pin layers IO_PLACER_H and IO_PLACER_V are not set")
    return plan, layers


def edge_of(box, size):
    distances = {"left": box[0], "bottom": box[1], "right": size[0] - box[2], "top": size[1] - box[3]}
    return min(distances, key=distances.get)


# abstract
if args.lef:
    plan, pin_layers = planned_pins()
    text = read(args.lef)
    macro = re.search(rf"^MACRO {TOP}\n(.*?)^END {TOP}", text, re.M | re.S)
    if not macro:
        raise SystemExit(f"FAIL: {args.lef} has no macro {TOP}")
    body = macro.group(1)
    size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
    size = (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0)
    if abs(size[0] - (die[2] - die[0])) > TOLERANCE or abs(size[1] - (die[3] - die[1])) > TOLERANCE:
        fail(f"LEF size {size[0]} x {size[1]} um is not the die's")
    lef_pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.M | re.S):
        layers = re.findall(r"LAYER (\S+) ;", pin)
        rects = [tuple(float(value) for value in rect)
                 for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin)]
        use = re.search(r"USE (\w+)", pin)
        direction = re.search(r"DIRECTION (\w+)", pin)
        lef_pins[name] = (use and use.group(1), direction and direction.group(1), layers, rects)
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if supply not in lef_pins or lef_pins[supply][0] != use or SUPPLY_LAYER not in lef_pins[supply][2]:
            fail(f"LEF has no {use.lower()} pin {supply} on {SUPPLY_LAYER}")
    signals = {name: pin for name, pin in lef_pins.items() if pin[0] == "SIGNAL"}
    for name in sorted(set(ports) - set(signals)):
        fail(f"LEF lacks pin {name}")
    for name in sorted(set(signals) - set(ports)):
        fail(f"LEF pin {name} is not in the layout")
    sides = {}
    for name in sorted(set(signals) & set(ports)):
        _, _, layers, rects = signals[name]
        if len(set(layers)) != 1 or not rects:
            fail(f"LEF pin {name} has layers {layers}")
            continue
        layer, x, y = ports[name]
        if layers[0] != layer:
            fail(f"LEF pin {name} is on {layers[0]}, the layout's on {layer}")
        box = rects[0]
        inside_x = box[0] - TOLERANCE <= x - die[0] <= box[2] + TOLERANCE
        inside_y = box[1] - TOLERANCE <= y - die[1] <= box[3] + TOLERANCE
        if not (inside_x and inside_y):
            fail(f"LEF pin {name} at ({box[0]}, {box[1]}) is not where the layout has it ({x}, {y})")
        edge = edge_of(box, size)
        sides[edge] = sides.get(edge, 0) + 1
        wanted = [(planned_edge, planned_layer) for patterns, planned_edge, planned_layer in plan
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not wanted:
            fail(f"LEF pin {name} has no side in {args.pins}")
            continue
        planned_edge, planned_layer = wanted[0]
        if planned_layer is None:
            planned_layer = pin_layers["IO_PLACER_H" if planned_edge in ("left", "right") else "IO_PLACER_V"]
        if edge != planned_edge:
            fail(f"LEF pin {name} is on the {edge} edge, not the {planned_edge}")
        if layers[0] != planned_layer:
            fail(f"LEF pin {name} is on {layers[0]}, not {planned_layer}")
    edge_counts = ", ".join(f"{edge} {count}" for edge, count in sorted(sides.items()))
    print(f"LEF {size[0]} x {size[1]} um, {len(signals)} signal pins ({edge_counts}), supply pins on {SUPPLY_LAYER}")


# timing models
class Group:
    def __init__(self, kind, name):
        self.kind, self.name, self.attributes, self.children = kind, name, {}, []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", read(path), flags=re.S).replace("\\\n", "")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*(\{|;)?|(\w+)\s*:\s*([^;]*);|(\}))')
    root = Group("root", "")
    stack = [root]
    position = 0
    while text[position:].strip():
        match = token.match(text, position)
        if not match:
            raise SystemExit(f"FAIL: {path} cannot be read near: {text[position:position + 60].strip()}")
        position = match.end()
        group, arguments, opening, attribute, value, closing = match.groups()
        if closing:
            stack.pop()
            if not stack:
                raise SystemExit(f"FAIL: {path} closes more groups than it opens")
        elif opening == "{":
            child = Group(group, arguments.strip().strip('"'))
            stack[-1].children.append(child)
            stack.append(child)
        elif group:
            stack[-1].attributes[group] = arguments
        else:
            stack[-1].attributes[attribute] = value.strip().strip('"')
    if len(stack) != 1:
        raise SystemExit(f"FAIL: {path} ends inside a group")
    return root


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace(",", " ").split()]


def table_value(table, templates):
    """Value of a table at the smallest input slew and at LOAD_FF of output load."""
    template = templates.get(table.name)
    variables = [template.attributes.get(f"variable_{index}") for index in (1, 2)] if template else []
    values = numbers(table.attributes.get("values", ""))
    if not values:
        raise SystemExit(f"FAIL: a {table.kind} table has no values")
    if "total_output_net_capacitance" not in variables:
        return values[0]
    column = variables.index("total_output_net_capacitance") + 1
    loads = numbers(table.attributes.get(f"index_{column}") or template.attributes[f"index_{column}"])
    row = values[:len(loads)] if column == 2 else values[::len(values) // len(loads)]
    for index in range(1, len(loads)):
        if loads[index] >= LOAD_FF or index == len(loads) - 1:
            low, high = loads[index - 1], loads[index]
            return row[index - 1] + (row[index] - row[index - 1]) * (LOAD_FF - low) / (high - low)
    return row[0]


def timing_model(path):
    library = parse_liberty(path).find("library")
    if len(library) != 1:
        raise SystemExit(f"FAIL: {path} holds {len(library)} libraries")
    templates = {template.name: template for template in library[0].find("lu_table_template")}
    cells = [cell for cell in library[0].find("cell") if cell.name == TOP]
    if not cells:
        raise SystemExit(f"FAIL: {path} has no cell {TOP}")
    pins = {}
    for pin in cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]:
        pins[pin.name] = pin
    arcs = {}
    for pin in pins.values():
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            bound = "early" if "sdf_cond" in timing.attributes or kind == "min_clock_tree_path" else "late"
            for table in timing.children:
                if table.kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                    key = (pin.name, timing.attributes.get("related_pin", ""), kind, bound, table.kind)
                    arcs[key] = table_value(table, templates)
    return pins, arcs


def unconstrained_inputs():
    """Ports that the functional mode holds by case analysis."""
    return set(re.findall(r"^\s*set_case_analysis \S+ \[get_ports (\S+)\]", read(args.mode_sdc), re.M))


if args.liberty:
    held = unconstrained_inputs()
    directions = {name: pin[1].lower() for name, pin in signals.items()} if args.lef else {}
    models = []
    for path in args.liberty:
        label = os.path.basename(path)
        pins, arcs = timing_model(path)
        models.append(arcs)
        for name in sorted(set(ports) - set(pins)):
            fail(f"{label} lacks pin {name}")
        for name, pin in pins.items():
            direction = pin.attributes.get("direction")
            if name in directions and direction != directions[name]:
                fail(f"{label} pin {name} is {direction}, the LEF's {directions[name]}")
            kinds = {key[2] for key in arcs if key[0] == name}
            if direction == "output" and "rising_edge" not in kinds:
                fail(f"{label} output {name} has no clock-to-output arc")
            clock = pin.attributes.get("clock") == "true"
            if direction == "input" and not clock and name not in held and "setup_rising" not in kinds:
                fail(f"{label} input {name} has no setup arc")
        for clock in ("clk", "pclk"):
            if clock not in pins or pins[clock].attributes.get("clock") != "true":
                fail(f"{label} has no clock pin {clock}")
        count = {kind: sum(1 for key in arcs if key[2] == kind and key[4] in ("cell_rise", "rise_constraint"))
                 for kind in ("setup_rising", "hold_rising", "rising_edge")}
        outputs = [value for key, value in arcs.items()
                   if key[1] == "clk" and key[2] == "rising_edge" and key[3] == "late"]
        insertion = [value for key, value in arcs.items() if key[0] == "clk" and key[2] == "max_clock_tree_path"]
        if not outputs or not insertion:
            fail(f"{label} has no clock-to-output or clock tree arcs of clk")
            continue
        print(f"{label}: {count['setup_rising']} setup and {count['hold_rising']} hold arcs, "
              f"{count['rising_edge']} clock-to-output arcs, clk to output {min(outputs):.1f} to "
              f"{max(outputs):.1f} ps at {LOAD_FF:g} fF, clk insertion {max(insertion):.1f} ps")
    slow, fast = models
    if set(slow) != set(fast):
        fail(f"the models' arcs differ: {len(set(slow) ^ set(fast))} are in only one of them")
    compared = ("rising_edge", "min_clock_tree_path", "max_clock_tree_path")
    for key in sorted(set(slow) & set(fast)):
        if key[2] in compared and fast[key] > FAST_SHARE * slow[key]:
            fail(f"fast {key[4]} from {key[1] or key[0]} to {key[0]} ({key[3]}) is {fast[key]:.1f} ps "
                 f"against {slow[key]:.1f} at the slow corner")


# netlist
if args.netlist:
    text = read(args.netlist)
    module = re.search(rf"^module {TOP}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise SystemExit(f"FAIL: {args.netlist} has no module {TOP}")
    declared = set()
    declarations = re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):0\]\s*)?([^;]+);", module.group(2), re.M)
    for width, names in declarations:
        for name in names.replace(",", " ").split():
            declared.update([f"{name}[{bit}]" for bit in range(int(width) + 1)] if width else [name])
    for name in sorted(set(ports) ^ declared):
        fail(f"port {name} is in {'the layout' if name in ports else 'the netlist'} only")
    srams = sum(len(re.findall(rf"^\s*{sram}\s", module.group(2), re.M)) for sram in SRAMS)
    print(f"netlist {len(declared)} ports, {srams} SRAMs")
    if srams != 12:
        fail(f"netlist has {srams} SRAMs, not 12")


# parasitics
for path in args.spef:
    if not os.path.isfile(path):
        fail(f"{path} is missing")
        continue
    names = {}
    spef_ports = set()
    nets = 0
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN" and words[1].strip('"') != TOP:
                fail(f"{path} is of design {words[1]}")
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0] == "*D_NET":
                nets += 1
                section = None
            elif section == "*NAME_MAP":
                names[words[0]] = words[1].replace("\\", "")
            elif section == "*PORTS":
                spef_ports.add(names.get(words[0], words[0]).replace("\\", ""))
    missing = set(ports) - spef_ports
    if missing:
        fail(f"{os.path.basename(path)} lacks {len(missing)} ports, such as {sorted(missing)[0]}")
    print(f"{os.path.basename(path)}: {nets} nets, {len(spef_ports)} ports")
    if nets < len(ports):
        fail(f"{os.path.basename(path)} has only {nets} nets")


# merged layout
if args.gds:
    import klayout.db

    if not os.path.isfile(args.gds):
        raise SystemExit(f"FAIL: {args.gds} is missing")
    gds = klayout.db.Layout()
    gds.read(args.gds)
    tops = [cell.name for cell in gds.top_cells()]
    if tops != [TOP]:
        fail(f"GDS top cells are {tops}")
    else:
        box = gds.top_cell().dbbox()
        covered = (box.left <= die[0] + TOLERANCE and box.bottom <= die[1] + TOLERANCE
                   and box.right >= die[2] - TOLERANCE and box.top >= die[3] - TOLERANCE)
        if not covered:
            fail(f"GDS extent {box} does not cover the die")
        # The kit's SRAMs have no layout, so their cells stay empty.
        srams = sum(1 for instance in gds.top_cell().each_inst() if instance.cell.name in SRAMS)
        print(f"GDS top {TOP}, {box.width():.3f} x {box.height():.3f} um, "
              f"{len(gds.layer_indexes())} layers, {srams} SRAMs")
        if srams != 12:
            fail(f"GDS has {srams} SRAMs, not 12")


# constraints by mode
for index, path in enumerate(args.sdc):
    clocks = {name: float(period) for period, name in
              re.findall(r"^create_clock -name \S+ -period (\S+) \[get_ports \{?(\w+)\}?\]", read(path), re.M)}
    if set(clocks) != {"clk", "pclk"}:
        fail(f"{os.path.basename(path)} defines clocks on {sorted(clocks)}")
    if index == 0 and args.period and abs(clocks.get("clk", 0) - args.period) > 0.01:
        fail(f"{os.path.basename(path)} has clk at {clocks.get('clk')} ps, not {args.period}")
    periods = ", ".join(f"{name} {period:g} ps" for name, period in sorted(clocks.items()))
    print(f"{os.path.basename(path)}: {periods}")

for text in failures:
    print(f"FAIL: {text}")
if failures:
    raise SystemExit(1)
print("views check passed")
