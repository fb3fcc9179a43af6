#!/usr/bin/env python3
# Range bench report

import argparse
import re
import sys
from pathlib import Path

# workload figures: name, unit, test, target text
FIGURES = [
    ("stream_samples_per_cycle", "samples per cycle", lambda value: value >= 1.0, "at least 1.0"),
    ("lag_cycles", "core cycles", lambda value: value <= 64, "at most 64"),
    ("residue_db", "dB", lambda value: value <= 3.0, "at most 3.0"),
]
FIGURE_LINE = re.compile(r"^\s*FIGURE (\S+) (\S+)\s*$")


def read_prepared(folder):
    path = folder / "prepared.txt"
    if not path.exists():
        return None
    facts = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        facts.setdefault(key, []).append(value)
    return facts


def read_verdict(folder, run):
    path = folder / "runs" / f"{run}.verdict"
    if not path.exists():
        return "FAIL", "no verdict, the run did not take place", {}
    lines = path.read_text().splitlines()
    figures = {}
    for line in lines[1:]:
        match = FIGURE_LINE.match(line)
        if match:
            figures[match.group(1)] = match.group(2)
    first = lines[0].strip() if lines else ""
    if first.startswith("PASS"):
        return "PASS", first, figures
    return "FAIL", first or "empty verdict", figures


def judge_figure(figures, name, unit, test):
    text = figures.get(name)
    if text is None:
        return "FAIL", "missing", "missing"
    try:
        value = float(text)
    except ValueError:
        return "FAIL", "unreadable", f"unreadable '{text}'"
    return ("PASS" if test(value) else "FAIL"), text, f"{text} {unit}"


def main():
    parser = argparse.ArgumentParser(description="Report the range bench's runs and figures.")
    parser.add_argument("--dir", type=Path, required=True)
    parser.add_argument("--values", required=True)
    parser.add_argument("--runs", required=True)
    args = parser.parse_args()
    values = args.values.split()
    runs = args.runs.split()

    table = {}
    passed = 0
    failed = 0
    for value in values:
        folder = args.dir / f"n{value}"
        prepared = read_prepared(folder)
        if prepared is None:
            print(f"range: NEIGHBORS {value}: FAIL, the copies or cases were not prepared, no run took place")
            for run in runs + [name for name, *_ in FIGURES]:
                table[value, run] = "FAIL"
                failed += 1
            continue
        print(f"range: NEIGHBORS {value}, LATER {prepared['later'][0]}, SLOTS {prepared['slots'][0]}, "
              f"cases at NEIGHBORS {prepared['cases_neighbors'][0]}")

        # runs
        workload = {}
        for run in runs:
            verdict, text, figures = read_verdict(folder, run)
            if run == "workload":
                workload = figures
            table[value, run] = verdict
            print(f"  {run:<10} {text}")
            if verdict == "PASS":
                passed += 1
            else:
                failed += 1

        # workload figures against their targets
        for name, unit, test, target in FIGURES:
            verdict, shown, reading = judge_figure(workload, name, unit, test)
            table[value, name] = f"{verdict} {shown}"
            print(f"  {name} {reading} (target {target}): {verdict}")
            if verdict == "PASS":
                passed += 1
            else:
                failed += 1

    # summary table
    rows = runs + [name for name, *_ in FIGURES]
    width = max(len(row) for row in rows) + 2
    column = max([len(table[key]) for key in table] + [8]) + 2
    print()
    print("range summary")
    print("".ljust(width) + "".join(f"N={value}".ljust(column) for value in values))
    for row in rows:
        print(row.ljust(width) + "".join(table[value, row].ljust(column) for value in values))
    print(f"range: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
