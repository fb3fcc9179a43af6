#!/usr/bin/env python3
"""Floorplan generator for quanah_irc_narrow."""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from floorplan import (cell_area, covered_area, natural_key, overlap, read_lef,  # noqa: E402
                       read_neighbors, read_netlist, snap_down, snap_up)

TARGET_UTILIZATION = 0.58

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
DIE_MARGIN_Y = 10.88

# Room between the core and the die's side edges, where the side pins of the
# outer macros are reached. A west macro has ten side pins (addr0, csb0, web0,
# clk0) and an east one six (addr1, csb1). The nets of the west macros of rows 1
# and 2 ran up the margin from the band and overflowed beside row 2 at 30 um
# (run N1) and at 40 um (runs N3 and N13).
WEST_MARGIN = 50.0
EAST_MARGIN = 30.0

# Outline of the second chip's slot
MAX_DIE_WIDTH = 2400.0
MAX_DIE_AREA_MM2 = 7.0
MAX_ASPECT = 2.0

ROWS = 4
COLUMNS = 3
ORIENTATIONS = ["R0", "MX", "R0", "MX"]
NORTH_REGION = 60.0

# Write channels: global routing overflowed horizontally where the write nets
# leave the gap mouths along the channel, at 60 um (run N1) and at 70 um in
# runs N3, N6, N7, N16 and N17
WRITE_CHANNEL = 85.0
SOUTH_REGION = 35.0
TOP_EDGE_PITCH = 6.9
TOP_EDGE_OFFSET = 0.8
HALO = 2.0
MOUTH_DEPTH = 15.0
MOUTH_REACH = 90.0
CELL_STRIP = 15.0

# Square at the band's middle that placement leaves free for the core clock's
# mux, root inverter and first tree levels, which the clock step moves there.
# Without it they displaced the datapath's cells, and global routing ended 3
# tracks over beside them (run N15).
ROOT_KEEPOUT = 80.0

TAP_CELL = "sky130_fd_sc_hd__tapvpwrvgnd_1"
TAP_DISTANCE = 14.0
REPAIR_ALLOWANCE = 0.10

BAND_MIN = 300.0
BAND_MAX = 1200.0

# Vertical tracks that cross a macro row: met2 and met4 only, less the share
# that global routing keeps for pin access on each, and the met4 straps with
# the via stacks under them, which also take met2 tracks
MET2_PITCH = 0.46
MET4_PITCH = 0.92
MET2_RESERVE = 0.2
MET4_RESERVE = 0.1
STRAP_PITCH = 108.56
STRAP_MET4_TRACKS = 3
STRAP_MET2_TRACKS = 4

# The side margins beside the outer macros, outside the core, carry crossing
# wires too, those of the outer macros' side pins first.
# Crossing wires may take this share of the usable tracks, since the gaps also
# carry the clock tree's branches and the detours around macro pins. The gaps of
# release 1.0's busiest row carry 51% to 97% of their usable tracks in its routed
# layout, and its global route ends 8 tracks over.
GAP_SHARE = 0.5
GAP_MIN = 60.0

# Scan chains are stitched after placement: eight scan_in and eight scan_out
# wires run between the north edge and the band, and each chain passes every
# macro row about once
SCAN_CHAINS = 8

PIN_PITCH = 5.44
APB_SPAN = 120.0
SCAN_SPAN = 80.0
CLOCK_SPAN = 30.0
FENCE_WIDTH = 40.0
FENCE_HEIGHT = 100.0

# The FIFO's write side as release 1.0 placed it, relative to the band's middle
# and the core's west edge (run R14's 3_place.def: words at x 0 to 85 um and y
# -205 to +231 um around the capture fence, the write pointer at x 82 to 165 um
# and y +43 to +171 um). The words' boxes are 100 um wide and reach 170 um from
# the middle, because words 8 and 9 at the top of a 205 um box were the receive
# tree's latest sinks at 1.548 ns at ss (run N27). Each box holds its group at
# about two thirds.
FIFO_FENCES = [
    ("fifo_words_south", r"u_fifo\.words\[([0-7])\]\[", (0.0, -170.0, 100.0, -55.0)),
    ("fifo_words_north", r"u_fifo\.words\[([89]|1[0-5])\]\[", (0.0, 55.0, 100.0, 170.0)),
    ("fifo_write_side", r"u_fifo\.(wr_|u_sync_rd_gray\.|u_wr_reset\.)", (105.0, 40.0, 185.0, 175.0)),
]


class Floorplan:
    """Four rows of macros mirrored about a central band, numbered from the north."""

    def __init__(self, macro_width, macro_height, band, gap):
        self.macro_width = macro_width
        self.macro_height = macro_height
        macro_sites = round(macro_width / SITE_WIDTH)
        self.gap = snap_up(gap, SITE_WIDTH)
        gap_sites = round(self.gap / SITE_WIDTH)
        core_sites = COLUMNS * macro_sites + (COLUMNS - 1) * gap_sites
        self.core_x0 = snap_up(WEST_MARGIN, SITE_WIDTH)
        self.core_x1 = self.core_x0 + core_sites * SITE_WIDTH
        self.core_y0 = DIE_MARGIN_Y

        # rows from the south, each macro's top edge on the 6.9 um grid
        row4 = self.place_above(self.core_y0 + SOUTH_REGION)
        row3 = self.place_above(row4 + macro_height + WRITE_CHANNEL)
        row2 = self.place_above(row3 + macro_height + band)
        row1 = self.place_above(row2 + macro_height + WRITE_CHANNEL)
        top = row1 + macro_height + NORTH_REGION
        self.core_y1 = self.core_y0 + snap_up(top - self.core_y0, ROW_HEIGHT)
        self.rows = list(zip([row1, row2, row3, row4], ORIENTATIONS))
        self.die = (0.0, 0.0, self.core_x1 + snap_up(EAST_MARGIN, SITE_WIDTH), self.core_y1 + DIE_MARGIN_Y)

        below = [bottom - HALO for bottom, _ in self.rows]
        above = [bottom + macro_height + HALO for bottom, _ in self.rows]
        self.regions = [
            ("north", above[0], self.core_y1),
            ("channel 1", above[1], below[0]),
            ("band", above[2], below[1]),
            ("channel 2", above[3], below[2]),
            ("south", self.core_y0, below[3]),
        ]

        self.macro_sites = []
        self.gaps = []
        for bottom, orient in self.rows:
            for column in range(COLUMNS):
                x = self.core_x0 + column * (macro_sites + gap_sites) * SITE_WIDTH
                self.macro_sites.append((x, bottom, orient))
                if column > 0:
                    self.gaps.append((x - self.gap, bottom - HALO, x, bottom + macro_height + HALO))

        # gap mouths; those in a write channel or the band reach along it on both
        # sides, because the nets through a gap turn there (run N11 overflowed beside
        # the band's mouth of the west gap of row 2)
        channels = [(y0, y1) for name, y0, y1 in self.regions if name.startswith("channel") or name == "band"]
        self.mouths = []
        for x0, y0, x1, y1 in self.gaps:
            low = max(self.core_y0, y0 - MOUTH_DEPTH)
            high = min(self.core_y1, y1 + MOUTH_DEPTH)
            for box in ((x0, low, x1, y0), (x0, y1, x1, high)):
                if any(box[1] >= c0 - 1e-6 and box[3] <= c1 + 1e-6 for c0, c1 in channels):
                    box = (max(self.core_x0, x0 - MOUTH_REACH), box[1],
                           min(self.core_x1, x1 + MOUTH_REACH), box[3])
                self.mouths.append(box)

        # cells keep a strip along each row of macro pins in the narrow regions
        spans = {name: (y0, y1) for name, y0, y1 in self.regions}
        keep = [(spans["north"][0] + CELL_STRIP, spans["north"][1]),
                (spans["channel 1"][0] + CELL_STRIP, spans["channel 1"][1] - CELL_STRIP),
                (spans["channel 2"][0] + CELL_STRIP, spans["channel 2"][1] - CELL_STRIP),
                (spans["south"][0], spans["south"][1] - CELL_STRIP)]
        self.channels = [(self.core_x0, y0, self.core_x1, y1) for y0, y1 in keep if y1 > y0]

    def place_above(self, floor):
        top = floor + self.macro_height
        index = math.ceil(round((top - TOP_EDGE_OFFSET) / TOP_EDGE_PITCH, 6))
        return round(index * TOP_EDGE_PITCH + TOP_EDGE_OFFSET - self.macro_height, 3)

    def row_segments(self):
        if hasattr(self, "segments"):
            return self.segments
        segments = []
        count = round((self.core_y1 - self.core_y0) / ROW_HEIGHT)
        for index in range(count):
            y0 = self.core_y0 + index * ROW_HEIGHT
            y1 = y0 + ROW_HEIGHT
            cuts = []
            for x, bottom, _ in self.macro_sites:
                if y1 > bottom - HALO and y0 < bottom + self.macro_height + HALO:
                    cuts.append((snap_down(x - HALO - self.core_x0, SITE_WIDTH) + self.core_x0,
                                 snap_up(x + self.macro_width + HALO - self.core_x0, SITE_WIDTH)
                                 + self.core_x0))
            start = self.core_x0
            for cut0, cut1 in sorted(cuts):
                if cut0 > start:
                    segments.append((start, y0, cut0, y1))
                start = max(start, cut1)
            if start < self.core_x1:
                segments.append((start, y0, self.core_x1, y1))
        self.segments = segments
        return segments

    def root_keepout(self):
        band_y0, band_y1 = self.band()
        x = (self.core_x0 + self.core_x1) / 2
        y = (band_y0 + band_y1) / 2
        return [(x - ROOT_KEEPOUT / 2, y - ROOT_KEEPOUT / 2, x + ROOT_KEEPOUT / 2, y + ROOT_KEEPOUT / 2)]

    def blockages(self):
        return self.gaps + self.mouths + self.channels + self.root_keepout()

    def placeable_by_region(self):
        """Row area and placeable area of each region."""
        boxes = self.blockages()
        rows = defaultdict(float)
        placeable = defaultdict(float)
        for segment in self.row_segments():
            middle = (segment[1] + segment[3]) / 2
            name = next((n for n, y0, y1 in self.regions if y0 <= middle < y1), "macro rows")
            area = (segment[2] - segment[0]) * (segment[3] - segment[1])
            blocked = covered_area(segment, [box for box in boxes if overlap(segment, box) > 0])
            rows[name] += area
            placeable[name] += area - blocked
        return rows, placeable

    def tap_area(self, tap_width, tap_height):
        taps = 0
        for x0, _, x1, _ in self.row_segments():
            taps += math.ceil((x1 - x0) / (2 * TAP_DISTANCE)) + 1
        return taps * tap_width * tap_height

    def band(self):
        return next((y0, y1) for name, y0, y1 in self.regions if name == "band")


def read_connections(path, module):
    """Pins of every instance of the top module as {instance: (master, {pin: [nets]})}."""
    text = Path(path).read_text()
    match = re.search(rf"^module\s+{re.escape(module)}\b(.*?)^endmodule", text, re.M | re.S)
    body = match.group(1)
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", re.S)
    net = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+")
    keywords = {"input", "output", "inout", "wire", "assign", "reg", "module"}
    for found in statement.finditer(body):
        master, name, pins = found.groups()
        if master in keywords:
            continue
        connections = {}
        for pin_match in pin.finditer(pins):
            nets = [token.replace(" ", "") for token in net.findall(pin_match.group(2))]
            connections[pin_match.group(1)] = [n.lstrip("\\") for n in nets if "'" not in n]
        instances[name.lstrip("\\")] = (master, connections)
    return instances


def read_pin_sides(lef_path, macro_master, width, height):
    """Edge of every signal pin bit of the macro in R0: N, S, W or E."""
    text = Path(lef_path).read_text()
    match = re.search(rf"^\s*MACRO\s+{re.escape(macro_master)}\b(.*?)^\s*END\s+{re.escape(macro_master)}\b",
                      text, re.M | re.S)
    sides = {}
    for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", match.group(1), re.S):
        rect = re.search(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pin.group(2))
        if not rect:
            continue
        x0, y0, x1, y1 = map(float, rect.groups())
        sides[pin.group(1)] = ("S" if y0 < 1 else "N" if y1 > height - 1 else
                               "W" if x0 < 1 else "E" if x1 > width - 1 else "?")
    return sides


# Zones from the north: regions at even indices, macro rows at odd ones
ZONES = ["north", "row 1", "channel 1", "row 2", "band", "row 3", "channel 2", "row 4", "south"]


def crossing_count(instances, macro_rows, pin_sides, ports_north):
    """Nets that cross each macro row, by kind, from the netlist alone.

    Positions run from the north region (0) through the macro rows (odd) to the
    south region (8). Macro pins sit in the zone that their edge faces, or in
    their row's gaps for side pins. Cells that a pin on an outer face of rows 1
    and 4 reads or drives (read registers and clock gates) sit in the outer
    region with it, the APB registers in the north region, the other named
    registers in the band. Synthesis names its gates by number only: each takes
    the mean position of the pins that it shares a net with, repeated until
    they settle, as a placer on one axis would.
    """
    zone_of_pin = {}
    for name, row in macro_rows.items():
        index = 2 * row + 1
        for pin, side in pin_sides.items():
            if side in ("W", "E"):
                zone = index
            else:
                faces_north = (side == "N") == (ORIENTATIONS[row] == "R0")
                zone = index - 1 if faces_north else index + 1
            zone_of_pin[(name, pin)] = zone

    # pins of each net, a macro pin by its bit
    net_pins = defaultdict(list)
    for name, (_, connections) in instances.items():
        for pin, nets in connections.items():
            for position, net in enumerate(nets):
                bit = f"{pin}[{len(nets) - 1 - position}]" if len(nets) > 1 else pin
                net_pins[net].append((name, bit))

    # fixed positions: macro pins, ports, registers by name
    fixed = {}
    for name in instances:
        if name in macro_rows:
            continue
        if name.startswith("u_regs."):
            fixed[name] = 0.0
        elif "." in name:
            fixed[name] = 4.0
    for net, pins in net_pins.items():
        zones = [zone_of_pin.get(pin) for pin in pins if pin[0] in macro_rows]
        outer = [zone for zone in zones if zone in (0, 8)]
        if outer:
            for cell, _ in pins:
                if cell not in macro_rows:
                    fixed[cell] = float(outer[0])
    position = {name: fixed.get(name, 4.0) for name in instances if name not in macro_rows}

    def pin_position(pin):
        cell = pin[0]
        return float(zone_of_pin[pin]) if cell in macro_rows else position[cell]

    # settle the free gates on nets of up to 16 pins
    local = {net: pins for net, pins in net_pins.items() if len(pins) <= 16}
    nets_of = defaultdict(list)
    for net, pins in local.items():
        for cell, _ in pins:
            nets_of[cell].append(net)
    free = [name for name in position if name not in fixed]
    for _ in range(60):
        for cell in free:
            total = 0.0
            weight = 0.0
            for net in nets_of[cell]:
                others = [pin_position(pin) for pin in local[net] if pin[0] != cell]
                if net in ports_north:
                    others.append(0.0)
                if others:
                    total += sum(others) / len(others)
                    weight += 1.0
            if weight:
                position[cell] = total / weight

    # The narrow regions hold only strips of cells along the macro pins, so a
    # gate goes to an outer region only when it settles there, else to the band
    for cell in free:
        position[cell] = 0.0 if position[cell] < 1 else 8.0 if position[cell] > 7 else 4.0

    kinds = [
        ("read bits of the outer rows", lambda pins: any(pin[1] == "Q" and fixed.get(pin[0]) in (0.0, 8.0)
                                                         and pin[0].startswith("u_history") for pin in pins)),
        ("write ports", lambda pins: any(pin[0] in macro_rows and re.match(r"(din0|wmask0|addr0|csb0|web0)", pin[1])
                                         for pin in pins)),
        ("read address and select", lambda pins: any(pin[0] in macro_rows and re.match(r"(addr1|csb1)", pin[1])
                                                     for pin in pins)),
        ("clock and clock gate enables", lambda pins: any(pin[0].startswith("clockgate") or pin[1] in ("clk0", "clk1")
                                                          for pin in pins)),
        ("APB registers and core", lambda pins: any(pin[0].startswith("u_regs.") for pin in pins)),
        ("ports on the north edge", None),
    ]
    counts = [defaultdict(int) for _ in range(ROWS)]
    for net, pins in net_pins.items():
        spots = [pin_position(pin) for pin in pins]
        if net in ports_north:
            spots.append(0.0)
        low, high = min(spots), max(spots)
        if high - low < 1e-6:
            continue
        kind = "other"
        for label, test in kinds:
            if (test is None and net in ports_north) or (test is not None and test(pins)):
                kind = label
                break
        for row in range(ROWS):
            if low <= 2 * row + 1 <= high:
                counts[row][kind] += 1
    for row in range(ROWS):
        counts[row]["scan chains"] += SCAN_CHAINS + (2 * SCAN_CHAINS if row < 2 else 0)
    return counts


def usable_tracks_per_um():
    met2 = (1 - MET2_RESERVE) / MET2_PITCH
    met4 = (1 - MET4_RESERVE) / MET4_PITCH
    straps = (STRAP_MET2_TRACKS + STRAP_MET4_TRACKS) / STRAP_PITCH
    return met2 + met4 - straps


def derive(macro_width, macro_height, gap, std_area, tap_cell):
    best = None
    band = BAND_MIN
    while band <= BAND_MAX:
        plan = Floorplan(macro_width, macro_height, band, gap)
        _, placeable = plan.placeable_by_region()
        taps = plan.tap_area(*tap_cell)
        utilization = (std_area + taps) / sum(placeable.values())
        score = abs(utilization - TARGET_UTILIZATION)
        if best is None or score < best[0] - 1e-9:
            best = (score, plan, placeable, taps, utilization)
        band += TOP_EDGE_PITCH
    return best[1:]


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def write_tcl(path, plan, macro_names, netlist, utilization, fifo_fences):
    core = (plan.core_x0, plan.core_y0, plan.core_x1, plan.core_y1)
    band_y0, band_y1 = plan.band()
    band_mid = (band_y0 + band_y1) / 2
    lines = [f"# generated by flow/narrow/floorplan.py from {Path(netlist).name}; do not edit", ""]
    lines.append("set floorplan_core {%.3f %.3f %.3f %.3f}" % core)
    lines.append("set floorplan_halo %.3f" % HALO)
    lines.append("set floorplan_utilization %.4f" % utilization)
    lines.append("")

    lines.append("# regions from the north: name y0 y1")
    lines.append("set floorplan_regions {")
    for name, y0, y1 in plan.regions:
        lines.append("  {{%s} %.3f %.3f}" % (name, y0, y1))
    lines.append("}")
    lines.append("")

    lines.append("# macros: instance x y orientation")
    lines.append("set floorplan_macros {")
    for name, (x, y, orient) in zip(macro_names, plan.macro_sites):
        lines.append("  {%s %.3f %.3f %s}" % (tcl_list([name]), x, y, orient))
    lines.append("}")
    lines.append("")

    lines.append("# soft blockages over gaps, gap mouths and routing room: x0 y0 x1 y1")
    lines.append("set floorplan_blockages {")
    for box in plan.blockages():
        if box[3] > box[1]:
            lines.append("  {%.3f %.3f %.3f %.3f}" % box)
    lines.append("}")
    lines.append("")

    # Receive lanes west and the stream east, both centred on the band, with
    # core_clk and core_rst_n just south of the stream. APB over the west gap
    # of row 1 and scan, scan_clk included, over its east gap.
    west_span = 18 * PIN_PITCH
    east_span = 36 * PIN_PITCH
    north_gaps = sorted((gap[0] + gap[2]) / 2 for gap in plan.gaps if gap[3] == max(g[3] for g in plan.gaps))
    stream = (band_mid - east_span / 2 + CLOCK_SPAN / 2, band_mid + east_span / 2 + CLOCK_SPAN / 2)
    lines.append("# pin windows: group edge start end (um along the edge)")
    lines.append("set floorplan_pin_windows {")
    lines.append("  {receive left %.2f %.2f}" % (band_mid - west_span / 2, band_mid + west_span / 2))
    lines.append("  {stream right %.2f %.2f}" % stream)
    lines.append("  {core right %.2f %.2f}" % (stream[0] - CLOCK_SPAN, stream[0]))
    lines.append("  {apb top %.2f %.2f}" % (north_gaps[0] - APB_SPAN / 2, north_gaps[0] + APB_SPAN / 2))
    lines.append("  {scan top %.2f %.2f}" % (north_gaps[-1] - SCAN_SPAN / 2, north_gaps[-1] + SCAN_SPAN / 2))
    lines.append("}")
    lines.append("")

    fence = (plan.core_x0, band_mid - FENCE_HEIGHT / 2, plan.core_x0 + FENCE_WIDTH, band_mid + FENCE_HEIGHT / 2)
    lines.append("# receive capture fence: x0 y0 x1 y1")
    lines.append("set floorplan_capture_fence {%.3f %.3f %.3f %.3f}" % fence)
    lines.append("")
    lines.append("# FIFO write side fences: name pattern x0 y0 x1 y1")
    lines.append("set floorplan_fifo_fences {")
    for name, pattern, box in fifo_fences:
        lines.append("  {%s {%s} %.3f %.3f %.3f %.3f}" % (name, pattern, *box))
    lines.append("}")
    path.write_text("\n".join(lines) + "\n")


def write_make(path, plan, netlist):
    die = " ".join("%.3f" % value for value in plan.die)
    core = "%.3f %.3f %.3f %.3f" % (plan.core_x0, plan.core_y0, plan.core_x1, plan.core_y1)
    path.write_text(
        f"# generated by flow/narrow/floorplan.py from {Path(netlist).name}; do not edit\n"
        f"export DIE_AREA = {die}\n"
        f"export CORE_AREA = {core}\n"
        f"export MACRO_PLACE_HALO = {HALO} {HALO}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="quanah_irc")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--package", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    instances = read_netlist(args.netlist, args.top)
    missing = sorted({master for master, _ in instances if master not in masters})
    if missing:
        sys.exit(f"floorplan: no LEF for {', '.join(missing[:5])}")

    # find the macros by their LEF class
    blocks = sorted((name, master) for master, name in instances if masters[master][0] == "BLOCK")
    block_masters = {master for _, master in blocks}
    if len(block_masters) != 1:
        sys.exit(f"floorplan: expected one macro master, found {sorted(block_masters)}")
    macro_master = block_masters.pop()
    macro_names = sorted((name for name, _ in blocks), key=natural_key)
    _, macro_width, macro_height = masters[macro_master]

    neighbors = read_neighbors(args.package)
    expected = 2 * (neighbors + 2)
    print(f"floorplan: NEIGHBORS = {neighbors}, {expected} history macros expected")
    if len(macro_names) != expected or expected != ROWS * COLUMNS:
        sys.exit(f"floorplan: found {len(macro_names)} instances of {macro_master}, "
                 f"{ROWS} rows of {COLUMNS} planned")

    # crossing nets of each macro row against the tracks of its gaps
    macro_lef = next(path for path in args.lef if macro_master in Path(path).read_text())
    pin_sides = read_pin_sides(macro_lef, macro_master, macro_width, macro_height)
    connections = read_connections(args.netlist, args.top)
    macro_rows = {name: index // COLUMNS for index, name in enumerate(macro_names)}
    ports_north = {name for name in set(net for _, (_, pins) in connections.items()
                                        for nets in pins.values() for net in nets)
                   if re.fullmatch(r"(apb_\w+|scan_\w+)(\[\d+\])?", name)}
    counts = crossing_count(connections, macro_rows, pin_sides, ports_north)
    per_um = usable_tracks_per_um()
    worst = max(sum(count.values()) for count in counts)
    channels = worst / (GAP_SHARE * per_um)
    gap = max(GAP_MIN, snap_up((channels - WEST_MARGIN - EAST_MARGIN) / (COLUMNS - 1), SITE_WIDTH))
    kinds = sorted({kind for count in counts for kind in count})
    print("floorplan: nets crossing each macro row (netlist count, both gaps of the row)")
    print("floorplan:   %-30s %s" % ("kind", " ".join(f"{f'row {r + 1}':>6s}" for r in range(ROWS))))
    for kind in kinds:
        print("floorplan:   %-30s %s" % (kind, " ".join(f"{counts[r][kind]:6d}" for r in range(ROWS))))
    print("floorplan:   %-30s %s" % ("total", " ".join(f"{sum(counts[r].values()):6d}" for r in range(ROWS))))
    print(f"floorplan: {per_um:.3f} usable met2 and met4 tracks per um of gap "
          f"(reserves {MET2_RESERVE} and {MET4_RESERVE}, straps every {STRAP_PITCH} um)")
    print(f"floorplan: gap {gap:.2f} um for {worst} wires through {COLUMNS - 1} gaps and the side margins "
          f"({WEST_MARGIN:.0f} and {EAST_MARGIN:.0f} um) at {GAP_SHARE:.0%} of the usable tracks "
          f"({((COLUMNS - 1) * gap + WEST_MARGIN + EAST_MARGIN) * per_um:.0f} tracks)")

    synth_area, scan_growth, flops = cell_area(masters, instances)
    repair = REPAIR_ALLOWANCE * synth_area
    std_area = synth_area + scan_growth + repair
    tap_cell = masters[TAP_CELL][1:]
    print(f"floorplan: cells {synth_area:.0f} um2, scan +{scan_growth:.0f} um2 "
          f"({flops} flops), repair allowance +{repair:.0f} um2")

    plan, placeable, taps, utilization = derive(macro_width, macro_height, gap, std_area, tap_cell)
    die_width = plan.die[2] - plan.die[0]
    die_height = plan.die[3] - plan.die[1]
    die_area = die_width * die_height / 1e6
    aspect = max(die_width, die_height) / min(die_width, die_height)
    core_width = plan.core_x1 - plan.core_x0
    core_height = plan.core_y1 - plan.core_y0
    band_y0, band_y1 = plan.band()
    macro_area = len(macro_names) * macro_width * macro_height

    print(f"floorplan: {ROWS} rows of {COLUMNS} macros, gap {plan.gap:.2f} um, orientations {ORIENTATIONS}")
    for name, y0, y1 in plan.regions:
        print(f"floorplan: {name:10s} y {y0:9.3f} .. {y1:9.3f}  height {y1 - y0:8.3f} um, "
              f"placeable {placeable.get(name, 0.0):9.0f} um2")
    for index, (bottom, orient) in enumerate(plan.rows, start=1):
        top = bottom + macro_height
        print(f"floorplan: row {index} {orient} y {bottom:9.3f} .. {top:9.3f}, "
              f"top edge = 6.9 x {(top - TOP_EDGE_OFFSET) / TOP_EDGE_PITCH:.0f} + 0.8")
    print(f"floorplan: core {core_width:.2f} x {core_height:.2f} um "
          f"({core_width * core_height / 1e6:.3f} mm2), band {band_y1 - band_y0:.2f} um")
    print(f"floorplan: die {die_width:.2f} x {die_height:.2f} um = {die_area:.3f} mm2, aspect {aspect:.2f}")
    print(f"floorplan: placeable {sum(placeable.values()):.0f} um2, taps {taps:.0f} um2")
    print(f"floorplan: expected utilization {100 * utilization:.1f}% over the placeable area, "
          f"{100 * (std_area + taps + macro_area) / (core_width * core_height):.1f}% whole core with macros")

    if die_width > MAX_DIE_WIDTH or die_area > MAX_DIE_AREA_MM2 or aspect > MAX_ASPECT:
        sys.exit(f"floorplan: die {die_width:.0f} um wide, {die_area:.2f} mm2, aspect {aspect:.2f} "
                 "is outside the outline")
    if abs(utilization - TARGET_UTILIZATION) > 0.01:
        sys.exit(f"floorplan: no band height reaches {TARGET_UTILIZATION:.0%}")

    band_mid = (band_y0 + band_y1) / 2
    fences = [(name, pattern, (plan.core_x0 + x0, band_mid + y0, plan.core_x0 + x1, band_mid + y1))
              for name, pattern, (x0, y0, x1, y1) in FIFO_FENCES]
    args.out.mkdir(parents=True, exist_ok=True)
    write_tcl(args.out / "floorplan.tcl", plan, macro_names, args.netlist, utilization, fences)
    write_make(args.out / "floorplan.mk", plan, args.netlist)
    print(f"floorplan: wrote {args.out / 'floorplan.tcl'} and {args.out / 'floorplan.mk'}")


if __name__ == "__main__":
    main()
