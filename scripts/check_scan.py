#!/usr/bin/env python3
"""Traces the scan chains of a DEF and holds them to the Siljan-TXS scan targets."""

import argparse
import re

CHAINS = 8
PCLK_CHAIN = 0
BALANCE = 0.01
PASS_THROUGH = ("BUF", "HB")
INVERTING = ("INV", "CKINV")

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--plusargs", help="write each chain's length and inversion for the shift simulation")
args = parser.parse_args()

with open(args.def_file) as file:
    text = file.read().replace("\\", "")


def section(name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise SystemExit(f"FAIL: {args.def_file} has no {name} section")
    return match.group(1)


masters = {}
for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section("COMPONENTS"), re.M):
    masters[match.group(1)] = match.group(2)

# connections of each net, ahead of its routing
net_pins = {}
pin_net = {}
for entry in section("NETS").split(";"):
    head = entry.split("+", 1)[0]
    match = re.match(r"\s*-\s+(\S+)(.*)", head, re.S)
    if not match:
        continue
    net, rest = match.groups()
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)
    net_pins[net] = pins
    for pin in pins:
        pin_net[pin] = net


def is_flop(inst):
    return masters.get(inst, "").startswith("SDFH")


clock_of_net = {}


def clock_port(net):
    """Port that clocks a net, through buffers, inverters and clock gates."""
    if net in clock_of_net:
        return clock_of_net[net]
    clock_of_net[net] = None
    port = None
    for inst, pin in net_pins.get(net, []):
        master = masters.get(inst, "")
        if inst == "PIN":
            port = pin
        elif pin == "GCLK" and master.startswith("ICG"):
            port = clock_port(pin_net.get((inst, "CLK")))
        elif pin == "Y" and master.startswith(PASS_THROUGH + INVERTING):
            port = clock_port(pin_net.get((inst, "A")))
    clock_of_net[net] = port
    return port


def next_stops(net, inversions, seen):
    """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
    stops = []
    for inst, pin in net_pins.get(net, []):
        master = masters.get(inst, "")
        if inst == "PIN" and pin.startswith("scan_out"):
            stops.append((inst, pin, inversions))
        elif pin == "SI" and is_flop(inst):
            stops.append((inst, pin, inversions))
        elif pin == "A" and master.startswith(PASS_THROUGH + INVERTING):
            output = pin_net.get((inst, "Y"))
            if output and output not in seen:
                seen.add(output)
                step = 1 if master.startswith(INVERTING) else 0
                stops += next_stops(output, inversions + step, seen)
    return stops


failures = []
chains = []
on_chain = set()
for index in range(CHAINS):
    port = f"scan_in[{index}]"
    net = pin_net.get(("PIN", port))
    if net is None:
        failures.append(f"{port} is not connected")
        chains.append(([], 0, None))
        continue
    flops = []
    inversions = 0
    end = None
    while True:
        stops = next_stops(net, 0, {net})
        if len(stops) != 1:
            where = flops[-1] if flops else port
            failures.append(f"chain {index} {'breaks' if not stops else 'forks'} after {where}")
            break
        inst, pin, step = stops[0]
        inversions += step
        if inst == "PIN":
            end = pin
            break
        if inst in on_chain:
            failures.append(f"chain {index} meets {inst} a second time")
            break
        on_chain.add(inst)
        flops.append(inst)
        inversions += 1
        net = pin_net.get((inst, "QN"))
    if end is not None and end != f"scan_out[{index}]":
        failures.append(f"chain {index} ends at {end}")
    chains.append((flops, inversions % 2, end))

# clocks, synchronizers, balance and coverage
lengths = []
for index, (flops, inversions, end) in enumerate(chains):
    clocks = {clock_port(pin_net.get((flop, "CLK"))) for flop in flops}
    wanted = "pclk" if index == PCLK_CHAIN else "clk"
    if flops and clocks != {wanted}:
        failures.append(f"chain {index} is clocked by {sorted(str(clock) for clock in clocks)}, not {wanted} alone")
    for position, flop in enumerate(flops):
        if re.search(r"sync\.first", flop):
            following = flops[position + 1] if position + 1 < len(flops) else None
            if following != re.sub(r"sync\.first", "sync.second", flop):
                failures.append(f"chain {index} takes {flop} on to {following or 'its scan output'}")
    print(f"chain {index}: {len(flops)} flops on {'/'.join(sorted(str(c) for c in clocks))}, "
          f"{'inverting' if inversions else 'not inverting'}")
    if index != PCLK_CHAIN:
        lengths.append(len(flops))
if lengths and min(lengths) > 0:
    spread = (max(lengths) - min(lengths)) / (sum(lengths) / len(lengths))
    print(f"clk chains from {min(lengths)} to {max(lengths)} flops, spread {100 * spread:.2f}%")
    if spread > BALANCE:
        failures.append(f"clk chains spread by {100 * spread:.2f}%, over {100 * BALANCE:.0f}%")
scan_flops = {inst for inst in masters if is_flop(inst)}
left_out = scan_flops - on_chain
if left_out:
    failures.append(f"{len(left_out)} scan flops on no chain, such as {sorted(left_out)[0]}")
print(f"{len(on_chain)} of {len(scan_flops)} scan flops on {CHAINS} chains")

if args.plusargs:
    with open(args.plusargs, "w") as file:
        for index, (flops, inversions, _) in enumerate(chains):
            file.write(f"+length{index}={len(flops)} +inverting{index}={inversions}\n")

for text_line in failures:
    print(f"FAIL: {text_line}")
if failures:
    raise SystemExit(1)
print("scan check passed")
