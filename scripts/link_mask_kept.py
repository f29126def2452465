#!/usr/bin/env python3
"""The link credit mask's setup slack after a revision's latest round, against its slack before
the first, at one period."""
import argparse
import re
import sys


def mask_slack(path, period):
    slack = {}
    heading_period = None
    with open(path) as handle:
        for line in handle:
            heading = re.match(r"(before|after) at clk period ([\d.]+) ps", line)
            if heading:
                heading_period = float(heading.group(2))
                continue
            mask = re.match(r"(before|after)\s+link mask worst\s+(-?[\d.]+) ps", line)
            if mask and heading_period is not None and abs(heading_period - period) < 0.05:
                slack[mask.group(1)] = float(mask.group(2))
    if set(slack) != {"before", "after"}:
        sys.exit(f"FAIL: {path} lacks the link mask before and after at {period} ps")
    return slack


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period", type=float, required=True, help="clk period in ps")
    parser.add_argument("records", nargs="+", help="round.txt of each round so far, first to latest")
    args = parser.parse_args()

    rounds = [mask_slack(path, args.period) for path in args.records]
    for path, slack in zip(args.records, rounds):
        print(f"link credit mask at {args.period} ps in {path}: {slack['before']:.1f} ps before, "
              f"{slack['after']:.1f} ps after")
    if rounds[-1]["after"] < rounds[0]["before"]:
        sys.exit("FAIL: the rounds took slack from the link credit mask")


if __name__ == "__main__":
    main()
