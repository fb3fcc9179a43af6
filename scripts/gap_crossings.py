#!/usr/bin/env python3
"""Routed wires that cross each macro row, by gap and side margin."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from utilization import macro_box, read_lef  # noqa: E402

VERTICAL_PITCH = {"met2": 0.46, "met4": 0.92}


def read_design(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / scale for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    macros = [(master, (int(x) / scale, int(y) / scale, orientation)) for master, x, y, orientation in re.findall(
        r"-\s+\S+\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components)]
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S).group(1)
    return scale, die, macros, nets


def vertical_segments(nets, scale):
    """(net, layer, x, y0, y1) for each vertical wire on met2 and met4."""
    for statement in nets.split(";"):
        name = statement.split(None, 2)[1] if statement.strip().startswith("-") else None
        if name is None:
            continue
        for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(met[24])\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)",
                                        statement):
            coords = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
            x, y = None, None
            for cx, cy in coords:
                nx = x if cx == "*" else int(cx)
                ny = y if cy == "*" else int(cy)
                if x is not None and nx == x and ny != y:
                    yield name, layer, x / scale, min(y, ny) / scale, max(y, ny) / scale
                x, y = nx, ny


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    scale, die, placed, nets = read_design(args.def_file)
    boxes = [macro_box(masters, master, location) for master, location in placed
             if masters.get(master, {}).get("class") == "BLOCK"]
    rows = sorted({(round(box[1], 3), round(box[3], 3)) for box in boxes}, reverse=True)
    print(f"gap_crossings: {len(boxes)} macros in {len(rows)} rows, reading routed wires of {args.def_file}")

    segments = list(vertical_segments(nets, scale))
    print(f"{'row':4s} {'channel':16s} {'x from':>8s} {'x to':>8s} {'nets':>5s} {'tracks':>7s} {'share':>6s}")
    for index, (low, high) in enumerate(rows, start=1):
        middle = (low + high) / 2
        edges = sorted(box[0] for box in boxes if round(box[1], 3) == low) + [die[2]]
        rights = [die[0]] + sorted(box[2] for box in boxes if round(box[1], 3) == low)
        spans = list(zip(rights, edges))
        names = ["west margin"] + [f"gap {n}" for n in range(1, len(spans) - 1)] + ["east margin"]
        total = 0
        for name, (x0, x1) in zip(names, spans):
            crossing = {net for net, layer, x, y0, y1 in segments if x0 <= x <= x1 and y0 <= middle <= y1}
            tracks = sum((x1 - x0) / pitch for pitch in VERTICAL_PITCH.values())
            total += len(crossing)
            print(f"{index:<4d} {name:16s} {x0:8.2f} {x1:8.2f} {len(crossing):5d} {tracks:7.0f} "
                  f"{100 * len(crossing) / tracks:5.1f}%")
        print(f"{index:<4d} {'all':16s} {'':8s} {'':8s} {total:5d}")


if __name__ == "__main__":
    main()
