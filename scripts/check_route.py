#!/usr/bin/env python3
# Routed layout check

import argparse
import json
import pathlib
import re
import sys


# Own items and the flow metrics that judge them
ITEMS = {
    "flow_route_drc": ("5_2_route.json", "detailedroute__route__drc_errors", "router violations", "max", 0),
    "flow_antenna": ("5_2_route.json", "detailedroute__antenna__violating__nets", "nets breaking antenna rules", "max", 0),
    "flow_setup_slack": ("6_report.json", "finish__timing__setup__ws", "worst setup slack, ns", "min", 0.0),
    "flow_hold_slack": ("6_report.json", "finish__timing__hold__ws", "worst hold slack, ns", "min", 0.0),
    "flow_setup_tns": ("6_report.json", "finish__timing__setup__tns", "total negative setup slack, ns", "min", 0.0),
    "flow_hold_tns": ("6_report.json", "finish__timing__hold__tns", "total negative hold slack, ns", "min", 0.0),
}


def read_pending(path):
    rows = {}
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        rows[key] = reason.strip()
    return rows


def unrouted_lines(text, eco_prefix):
    """Lines of a router log that report unrouted nets, or name them without a count"""
    found = []
    for line in text.splitlines():
        lower = line.lower()
        if "unrouted" not in lower or line.startswith(f"{eco_prefix}: "):
            continue
        counts = [int(count.replace(",", "")) for count in re.findall(r"(\d[\d,]*)\s+unrouted", lower)]
        if not counts or any(counts):
            found.append(line)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, action="append",
                        help="folder of the flow's stage metrics; where several are given, the first that holds a file wins")
    parser.add_argument("--route-log", required=True, help="log of the detailed route stage")
    parser.add_argument("--congestion", required=True, help="congestion report of the last global route")
    parser.add_argument("--eco-log", required=True, help="log of the post-route ECO stage")
    parser.add_argument("--eco-prefix", default="eco", help="the ECO stage's prefix on its report lines")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    folders = [pathlib.Path(folder) for folder in args.logs]
    pending = read_pending(args.pending)
    failures = 0
    listed = 0

    # Judge each metric
    for key, (file_name, metric, label, sense, bound) in ITEMS.items():
        path = next((folder / file_name for folder in folders if (folder / file_name).is_file()), folders[0] / file_name)
        if not path.is_file():
            print(f"check_route: FAIL {key}: {path} is missing")
            failures += 1
            continue
        metrics = json.loads(path.read_text())
        if metric not in metrics:
            print(f"check_route: FAIL {key}: {metric} is not in {path}")
            failures += 1
            continue
        value = float(metrics[metric])
        good = value <= bound if sense == "max" else value >= bound
        if good:
            print(f"check_route: pass {key}: {label} {value:g}")
            if key in pending:
                print(f"check_route: FAIL {key}: listed in pending but nothing fails, remove the row")
                failures += 1
        elif key in pending:
            print(f"check_route: open {key}: {label} {value:g} (pending: {pending[key]})")
            listed += 1
        else:
            print(f"check_route: FAIL {key}: {label} {value:g}")
            failures += 1

    # Sum the overflow that the last global route left
    congestion = pathlib.Path(args.congestion)
    if not congestion.is_file():
        print(f"check_route: FAIL flow_grt_overflow: {congestion} is missing")
        failures += 1
    else:
        text = congestion.read_text(errors="replace")
        counts = [int(value) for value in re.findall(r"congestion:(\d+)", text)]
        if text.count("violation type") != len(counts):
            print(f"check_route: FAIL flow_grt_overflow: {congestion} has entries without a congestion figure")
            failures += 1
        elif not counts:
            print("check_route: pass flow_grt_overflow: global route left no overflow")
            if "flow_grt_overflow" in pending:
                print("check_route: FAIL flow_grt_overflow: listed in pending but nothing fails, remove the row")
                failures += 1
        elif "flow_grt_overflow" in pending:
            print(f"check_route: open flow_grt_overflow: {sum(counts)} tracks on {len(counts)} gcell edges "
                  f"(pending: {pending['flow_grt_overflow']})")
            listed += 1
        else:
            print(f"check_route: FAIL flow_grt_overflow: {sum(counts)} tracks on {len(counts)} gcell edges")
            failures += 1

    # Find unrouted nets in the router's log
    route_log = pathlib.Path(args.route_log)
    if not route_log.is_file():
        print(f"check_route: FAIL flow_unrouted: {route_log} is missing")
        failures += 1
    else:
        text = route_log.read_text(errors="replace")
        if "Complete detail routing" not in text and "Number of violations" not in text:
            print(f"check_route: FAIL flow_unrouted: {route_log} shows no finished detailed route")
            failures += 1
        unrouted = unrouted_lines(text, args.eco_prefix)
        if unrouted:
            print(f"check_route: FAIL flow_unrouted: {unrouted[0].strip()}")
            failures += 1
        else:
            print("check_route: pass flow_unrouted: no unrouted net reported")

    # Read the ECO's closing figures
    eco_log = pathlib.Path(args.eco_log)
    if not eco_log.is_file():
        print(f"check_route: FAIL flow_eco: {eco_log} is missing")
        failures += 1
    else:
        lines = eco_log.read_text(errors="replace").splitlines()
        prefix = f"{args.eco_prefix}: "
        figures = {}
        for line in lines:
            fields = line.split()
            if line.startswith(prefix) and len(fields) >= 4:
                figures[" ".join(fields[1:-2])] = fields[-1]
        after = (figures.get("router violations"), figures.get("unrouted nets"), figures.get("antenna violations"))
        if f"{prefix}wrote {eco_log.stem}.odb" not in lines:
            print(f"check_route: FAIL flow_eco: {eco_log} shows no clean result written")
            failures += 1
        elif after != ("0", "none", "0"):
            print(f"check_route: FAIL flow_eco: router violations, unrouted nets, antenna violations {after}")
            failures += 1
        else:
            print("check_route: pass flow_eco: ECO result routed with no router or antenna violation")

    print(f"check_route: {failures} failed, {listed} open and listed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
