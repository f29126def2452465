#!/usr/bin/env python3
"""Holds the floorplan, pins, SRAMs, routing layers and scan flops to the Siljan-TXS targets."""

import argparse
import os
import re

from layout_data import Design, Masters

ASPECT = 1.6
CLOCK_REACH = 10.0
SIDES = {
    "left": ("enq_", "apb_", "pclk", "presetn", "rst_n"),
    "top": ("evt_", "crd_"),
    "right": ("gnt_",),
    "bottom": ("scan_",),
}
LAYERS = ("M1", "M7")
PIN_EDGE_WEST = ("N", "FS")
PIN_EDGE_EAST = ("FN", "S")


def master_channel(text):
    master, _, width = text.partition("=")
    try:
        value = float(width)
    except ValueError:
        value = 0.0
    if not master or value <= 0.0:
        raise argparse.ArgumentTypeError(f"{text} is not MASTER=WIDTH with a width in um")
    return master, value


parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="DEF of the floorplan, before placement")
parser.add_argument("--placed", required=True, help="DEF after placement")
parser.add_argument("--config", required=True, help="the flow's config.mk")
parser.add_argument("--start-utilization", type=float, default=54.0, help="starting utilization in percent")
parser.add_argument("--channel", type=float, default=10.0, help="pin channel width in um")
parser.add_argument("--channel-master", type=master_channel, action="append", default=[], metavar="MASTER=UM",
                    help="pin channel width in um of the SRAMs of one master, in place of --channel")
args = parser.parse_args()
channel_widths = dict(args.channel_master)

masters = Masters()
failures = []


def fail(text):
    failures.append(text)


# outline and starting utilization
start = Design(args.start)
core = start.core_box(masters)
width, height = core[2] - core[0], core[3] - core[1]
core_area = width * height
if abs(width / height - ASPECT) > 0.02 * ASPECT:
    fail(f"core is {width:.2f} x {height:.2f} um, aspect {width / height:.3f}, not {ASPECT}")
used = sum(masters.area(master) for _, master, *_ in start.components if not masters.is_tap(master))
utilization = 100.0 * used / core_area
if abs(utilization - args.start_utilization) > 1.0:
    fail(f"starting utilization {utilization:.1f}%, not {args.start_utilization}%")
print(f"core {width:.2f} x {height:.2f} um, starting utilization {utilization:.1f}%")

# SRAM orientation, pin channels and keep-outs
placed = Design(args.placed)
core = placed.core_box(masters)
srams = list(placed.sram_boxes(masters))
if len(srams) != 12:
    fail(f"{len(srams)} SRAMs, not 12")
for master in channel_widths:
    if not any(other == master for _, other, _, _ in srams):
        fail(f"no SRAM of master {master} in the placed design")


def channel_width(master):
    return channel_widths.get(master, args.channel)


channels = []
for name, master, box, orient in srams:
    width = channel_width(master)
    if orient in PIN_EDGE_WEST:
        channel = (box[0] - width, box[1], box[0], box[3])
    elif orient in PIN_EDGE_EAST:
        channel = (box[2], box[1], box[2] + width, box[3])
    else:
        fail(f"{name} has orientation {orient}")
        continue
    if channel[0] < core[0] - 1e-3 or channel[2] > core[2] + 1e-3:
        fail(f"{name} faces the core edge with its pins")
    channels.append((name, channel))


def overlap(a, b):
    return a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3


for name, channel in channels:
    for other, _, box, _ in srams:
        if other != name and overlap(channel, box):
            fail(f"{other} stands in the pin channel of {name}")
    for other, other_channel in channels:
        if other < name and overlap(channel, other_channel):
            fail(f"{name} and {other} share a pin channel")
# two SRAMs of different channel widths stand at least the wider apart
for index, (name, master, box, _) in enumerate(srams):
    for other, other_master, other_box, _ in srams[index + 1:]:
        gap_x = max(other_box[0] - box[2], box[0] - other_box[2])
        gap_y = max(other_box[1] - box[3], box[1] - other_box[3])
        if max(gap_x, gap_y) < max(channel_width(master), channel_width(other_master)) - 1e-3:
            fail(f"{name} and {other} are {max(gap_x, gap_y):.2f} um apart")

# pin sides and the clock corner
die = placed.die
for pin, layer, x, y in placed.pins:
    if x is None:
        fail(f"pin {pin} is not placed")
        continue
    edges = {"left": abs(x - die[0]), "right": abs(die[2] - x), "bottom": abs(y - die[1]), "top": abs(die[3] - y)}
    side = min(edges, key=edges.get)
    if layer is None or int(layer[1:]) > int(LAYERS[1][1:]):
        fail(f"pin {pin} is on {layer}")
    if pin == "clk":
        reach = max(x - die[0], y - die[1])
        if side not in ("left", "bottom") or reach > CLOCK_REACH:
            fail(f"clk lies {reach:.1f} um from the south-west corner on the {side} edge")
        continue
    wanted = [edge for edge, prefixes in SIDES.items() if pin.startswith(prefixes)]
    if wanted and side != wanted[0]:
        fail(f"pin {pin} is on the {side} edge, not the {wanted[0]}")
    if not wanted:
        fail(f"pin {pin} has no side in the plan")


def settings(path):
    """The text of a settings file, with the text of each file that it includes ahead of it."""
    with open(path) as config:
        text = config.read()
    for match in re.finditer(r"^include\s+(.*\S)\s*$", text, re.M):
        # a path relative to the including file's folder, after any $(dir ...) prefix
        relative = match.group(1).rsplit(")", 1)[-1]
        text = settings(os.path.normpath(os.path.join(os.path.dirname(path), relative))) + text
    return text


# routing layers in the flow settings, the last assignment of each
text = settings(args.config)
layer_range = []
for variable in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
    matches = re.findall(rf"^export {variable}\s*=\s*(\S+)\s*$", text, re.M)
    if not matches or not re.fullmatch(r"M\d", matches[-1]):
        fail(f"{variable} is unset or not a metal layer")
        continue
    layer_range.append(int(matches[-1][1:]))
if len(layer_range) == 2:
    lowest, highest = (int(layer[1:]) for layer in LAYERS)
    if not lowest <= layer_range[0] <= layer_range[1] <= highest:
        fail(f"signals route on M{layer_range[0]} to M{layer_range[1]}, outside {LAYERS[0]} to {LAYERS[1]}")

# scan flops only; chains are judged once they are stitched
plain = [name for name, master, *_ in placed.components if master.startswith(("DFF", "DHL", "DLL", "ASYNC"))]
scan = sum(1 for _, master, *_ in placed.components if master.startswith("SDF"))
if plain:
    fail(f"{len(plain)} registers without scan, such as {plain[0]}")
print(f"{len(srams)} SRAMs, {len(placed.pins)} pins, {scan} scan flops")
if channel_widths:
    kinds = ", ".join(f"{width:g} um for {master}" for master, width in sorted(channel_widths.items()))
    print(f"pin channels {args.channel:g} um, {kinds}")

for text in failures:
    print(f"FAIL: {text}")
if failures:
    raise SystemExit(1)
print("floorplan check passed")
