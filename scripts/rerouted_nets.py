#!/usr/bin/env python3
"""Hold sign-off's count of rerouted nets to the nets that an ECO touched."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a sign-off run with the frozen check")
    parser.add_argument("touched", nargs="+", help="each round's touched nets, one a line")
    args = parser.parse_args()

    with open(args.report) as handle:
        figures = json.load(handle).get("figures", {})
    if "nets_rerouted" not in figures:
        sys.exit(f"FAIL: {args.report} has no nets_rerouted figure")
    touched = set()
    for name in args.touched:
        with open(name) as handle:
            touched.update(line.strip() for line in handle if line.strip())

    # The figure counts every net whose wires differ from the start's, touched nets included.
    rerouted = int(figures["nets_rerouted"])
    print(f"nets rerouted {rerouted}, touched {len(touched)}, other nets rewired at most "
          f"{max(0, rerouted - len(touched))}")
    if rerouted > len(touched):
        sys.exit(f"FAIL: {rerouted - len(touched)} or more nets rewired that no edit touched")


if __name__ == "__main__":
    main()
