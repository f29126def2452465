#!/usr/bin/env python3
"""Points where eqcheck found two netlists to differ, against the list that a change names."""
import argparse
import json
import re
import sys


def found_points(report):
    # A pass names no point; a sweep that differs names each point and must leave none open.
    if report.get("verdict") == "EQUIVALENT" and report.get("exit_code") == 0:
        return set()
    for reason in report.get("reasons", []):
        if reason.get("code") != "points-left":
            continue
        if not re.search(r"\b0 are not decided", reason.get("detail", "")):
            sys.exit(f"FAIL: points left undecided: {reason.get('detail')}")
        points = set()
        for item in reason.get("objects", []):
            kind, _, name = item.partition(" ")
            if kind != "differs" or not name:
                sys.exit(f"FAIL: point not decided: {item}")
            # a register's next state, u_credit.enabled[0]$_DFF_P_:data, by the register's RTL name
            points.add(re.sub(r"\$_[A-Z_]+_$", "", name.split(":")[0]))
        if len(points) != reason.get("objects_count"):
            sys.exit("FAIL: the report lists fewer points than it counts")
        return points
    sys.exit(f"FAIL: no list of points in the report (verdict {report.get('verdict')}, "
             f"exit {report.get('exit_code')})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a points sweep")
    parser.add_argument("points", nargs="+", help="the change's points, one a line, in one or more lists")
    args = parser.parse_args()

    with open(args.report) as handle:
        found = found_points(json.load(handle))
    named = set()
    for path in args.points:
        with open(path) as handle:
            named |= {line.split("#")[0].strip() for line in handle} - {""}

    print(f"{len(found)} points differ, {len(named)} named by {' '.join(args.points)}")
    for name in sorted(found - named):
        print(f"differs but not named: {name}")
    for name in sorted(named - found):
        print(f"named but equal: {name}")
    if found != named:
        sys.exit("FAIL: the points that differ are not those that the change names")


if __name__ == "__main__":
    main()
