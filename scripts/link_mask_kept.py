#!/usr/bin/env python3
"""The link credit mask's setup slack after a round, against its slack before, at one period."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record", help="round.txt of an ECO round")
    parser.add_argument("period", type=float, help="clk period in ps")
    args = parser.parse_args()

    slack = {}
    period = None
    with open(args.record) as handle:
        for line in handle:
            heading = re.match(r"(before|after) at clk period ([\d.]+) ps", line)
            if heading:
                period = float(heading.group(2))
                continue
            mask = re.match(r"(before|after)\s+link mask worst\s+(-?[\d.]+) ps", line)
            if mask and period is not None and abs(period - args.period) < 0.05:
                slack[mask.group(1)] = float(mask.group(2))
    if set(slack) != {"before", "after"}:
        sys.exit(f"FAIL: {args.record} lacks the link mask before and after at {args.period} ps")
    print(f"link credit mask at {args.period} ps: {slack['before']:.1f} ps before, {slack['after']:.1f} ps after")
    if slack["after"] < slack["before"]:
        sys.exit("FAIL: the round took slack from the link credit mask")


if __name__ == "__main__":
    main()
