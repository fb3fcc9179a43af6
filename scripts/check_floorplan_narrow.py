#!/usr/bin/env python3
"""Floorplan and scan check of a placed quanah_irc_narrow DEF."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as base  # noqa: E402
from utilization import design_arguments, design_files, macro_box, read_def, read_lef  # noqa: E402

MAX_WIDTH = 2400.0
MAX_AREA_MM2 = 7.0
MAX_ASPECT = 2.0
ROW_ORIENTATIONS = ["R0", "MX", "R0", "MX"]
COLUMNS = 3
FIFO_GROUPS = ("fifo_words_south", "fifo_words_north", "fifo_write_side")

# The gaps are sized from the crossing nets, about 130 um
base.NEIGHBOR_GAP = 200.0

PIN_SIDES = [
    (r"rx_.*", "west"),
    (r"out_.*", "east"),
    (r"core_clk|core_rst_n", "east"),
    (r"apb_.*", "north"),
    (r"scan_.*", "north"),
]


def check_outline(check, design):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    check.expect(width <= MAX_WIDTH, f"die {width:.2f} um wide, at most {MAX_WIDTH:.0f}")
    check.expect(width * height / 1e6 <= MAX_AREA_MM2,
                 f"die {width:.2f} x {height:.2f} um = {width * height / 1e6:.3f} mm2, at most {MAX_AREA_MM2}")
    aspect = max(width, height) / min(width, height)
    check.expect(aspect <= MAX_ASPECT, f"aspect {aspect:.2f}, at most {MAX_ASPECT:.0f}:1")


def check_rows(check, masters, design):
    """Four rows of three macros, orientations R0, MX, R0, MX from the north."""
    macros = [(macro_box(masters, master, location), location[2])
              for master, location in design["components"].values()
              if location and masters[master]["class"] == "BLOCK"]
    rows = {}
    for box, orientation in macros:
        rows.setdefault(round(box[1], 3), []).append(orientation)
    ordered = [rows[key] for key in sorted(rows, reverse=True)]
    check.expect([len(row) for row in ordered] == [COLUMNS] * len(ROW_ORIENTATIONS),
                 f"macro rows from the north hold {[len(row) for row in ordered]}, "
                 f"{len(ROW_ORIENTATIONS)} rows of {COLUMNS} wanted")
    wanted = {"R0": "N", "MX": "FS"}
    for index, (row, orientation) in enumerate(zip(ordered, ROW_ORIENTATIONS), start=1):
        check.expect(all(found == wanted[orientation] for found in row),
                     f"row {index}: orientations {sorted(set(row))}, {orientation} wanted")


def check_pins(check, design, band):
    pins = design["pins"]
    unplaced = [name for name, location in pins.items() if location is None]
    check.expect(not unplaced, f"every pin placed ({len(unplaced)} unplaced)")
    for name, location in sorted(pins.items()):
        if location is None:
            continue
        side = base.pin_side(design, location)
        wanted = next((edge for pattern, edge in PIN_SIDES if re.fullmatch(pattern, name)), None)
        if wanted is None:
            check.expect(False, f"pin {name} has no side in the plan")
            continue
        check.expect(side == wanted and location[2] == base.PIN_LAYERS[side],
                     f"pin {name} on the {side} edge on {location[2]}, wanted {wanted} on "
                     f"{base.PIN_LAYERS[wanted]}")

    lanes = [location[1] for name, location in pins.items()
             if location and re.fullmatch(r"rx_data\[\d+\]|rx_sweep", name)]
    clock = pins.get("rx_clk")
    if lanes and clock:
        below = sum(1 for y in lanes if y < clock[1])
        check.expect(abs(len(lanes) - 2 * below) <= 1, f"rx_clk between {below} and {len(lanes) - below} lanes")
        check.expect(all(band[0] <= y <= band[1] for y in lanes + [clock[1]]), "receive pins at the band's height")
    else:
        check.expect(False, "receive lanes and rx_clk present")
    stream = [location[1] for name, location in pins.items() if location and name.startswith("out_")]
    for name in ("core_clk", "core_rst_n"):
        location = pins.get(name)
        check.expect(location is not None and band[0] <= location[1] <= band[1],
                     f"{name} on the east edge at the band's height, beside the stream")
    check.expect(bool(stream) and all(band[0] <= y <= band[1] for y in stream), "stream pins at the band's height")


def check_fifo(check, design):
    """The FIFO's write side inside its fences."""
    for group in FIFO_GROUPS:
        members = design["groups"].get(group, [])
        region = design["regions"].get(group)
        if not members or region is None:
            check.expect(False, f"fence {group} and its members present")
            continue
        outside = [name for name in members
                   if not (design["components"][name][1]
                           and region[0] <= design["components"][name][1][0] <= region[2]
                           and region[1] <= design["components"][name][1][1] <= region[3])]
        check.expect(not outside, f"{len(members) - len(outside)} of {len(members)} members of {group} "
                                  f"inside x {region[0]:.1f}..{region[2]:.1f} y {region[1]:.1f}..{region[3]:.1f}")


def ports_reached(netlist, design, net, depth=12):
    """Ports that a net drives through buffers, inverters and delay cells."""
    found = set()
    for inst, name in design["nets"].get(net, []):
        if inst == "PIN":
            found.add(name)
        elif depth > 0 and name == "A" and re.search(r"__(clk)?(buf|inv)_|__dlygate", netlist.master(inst)):
            output = "Y" if (inst, "Y") in netlist.net_of else "X"
            found |= ports_reached(netlist, design, netlist.net_of.get((inst, output)), depth - 1)
    return found


def check_chain_ends(check, masters, design):
    """Each chain ends on a core register with a live reset that reaches no port."""
    netlist = base.Netlist(masters, design)
    for index in range(base.CHAINS):
        net = netlist.net_of.get(("PIN", f"scan_out[{index}]"))
        register = None
        for _ in range(16):
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "PIN":
                break
            cell, _ = driver
            if re.search(r"__s?e?df", netlist.master(cell)):
                register = cell
                break
            net = netlist.net_of.get((cell, "A"))
        if register is None:
            check.expect(False, f"chain {index}: scan_out[{index}] is driven by a register")
            continue
        master = netlist.master(register)
        live = re.search(r"__sdf[rsb]", master) is not None
        for pin in ("RESET_B", "SET_B"):
            reset = netlist.net_of.get((register, pin))
            if reset is not None:
                source = netlist.driver.get(reset)
                live = live and source is not None and not re.search(r"__conb", netlist.master(source[0])
                                                                   if source[0] != "PIN" else "")
        reached = sorted(ports_reached(netlist, design, netlist.net_of.get((register, "Q")))
                         - {f"scan_out[{index}]"})
        control = not (re.match(r"u_history\.(u_crossbar|g_bank)", register)
                       or re.search(r"data|word|sample", register.split(".")[-1])
                       or (register.startswith("u_datapath.")
                           and not re.match(r"u_datapath\.(valid|first|start|tag)_pipe", register)))
        check.expect(live and control and not reached,
                     f"chain {index}: ends on {register} ({master.split('__')[-1]}), "
                     f"live reset {'yes' if live else 'no'}, control register {'yes' if control else 'no'}, "
                     f"ports reached {reached or 'none'}")


def main():
    parser = argparse.ArgumentParser()
    design_arguments(parser)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()
    def_file, lefs = design_files(args, parser)

    print(f"check_floorplan_narrow: reading {def_file}")
    masters = read_lef(lefs)
    design = read_def(def_file)
    design["path"] = def_file
    design["routed"] = "+ ROUTED" in Path(def_file).read_text().split("\nNETS")[-1]
    settings = base.read_settings(args.config)
    check = base.Check()

    check_outline(check, design)
    result = base.check_utilization(check, masters, design)
    band = next(((low, high) for name, low, high in result["regions"] if name == "band"), None)
    check.expect(band is not None, "a central band between the macro rows")
    base.check_macros(check, masters, design)
    check_rows(check, masters, design)
    check_pins(check, design, band or (0, 0))
    base.check_capture(check, design)
    check_fifo(check, design)
    base.check_chains(check, masters, design)
    check_chain_ends(check, masters, design)
    base.check_layers(check, design, settings)

    if check.failures:
        print(f"check_floorplan_narrow: {check.failures} checks failed")
        sys.exit(1)
    print("check_floorplan_narrow: all checks passed")


if __name__ == "__main__":
    main()
