#!/usr/bin/env python3
"""Holds a sign-off configuration's feed points to those that the drop analysis wrote."""

import argparse
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("written", help="feed points written by the drop analysis")
parser.add_argument("config", help="sign-off part that gives the feed points")
args = parser.parse_args()


def feed_points(path):
    with open(path, "rb") as file:
        data = tomllib.load(file)
    sources = data.get("power", data).get("sources")
    if not sources:
        raise SystemExit(f"FAIL: {path} gives no feed points")
    return {net: sorted(tuple(point) for point in points) for net, points in sources.items()}


written = feed_points(args.written)
config = feed_points(args.config)
failures = 0
for net in sorted(set(written) | set(config)):
    missing = set(written.get(net, [])) - set(config.get(net, []))
    extra = set(config.get(net, [])) - set(written.get(net, []))
    for point in sorted(missing):
        print(f"FAIL: {net} feed point {point} is not in {args.config}")
    for point in sorted(extra):
        print(f"FAIL: {net} feed point {point} of {args.config} lies under no bump")
    failures += len(missing) + len(extra)
    print(f"{net}: {len(config.get(net, []))} feed points in {args.config}, {len(written.get(net, []))} written")
if failures:
    raise SystemExit(1)
print("feed points match")
