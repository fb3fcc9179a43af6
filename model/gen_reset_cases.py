#!/usr/bin/env python3
# Quanah-IRC reset case generator

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases as cases  # noqa: E402
import irc_model as model  # noqa: E402

REPOSITORY = Path(__file__).resolve().parent.parent
CASE_DIR = REPOSITORY / "tests" / "cases" / "resets"
GENERATOR = "model/gen_reset_cases.py"

LENGTH = 256
SPACING = 400
SWEEPS = 12

# Event kinds, as the testbench reads them from NAME.events.hex
RX_GAP = 0x10
RX_CUT = 0x11
APB_BUS = 0x20
APB_MARKER = 0x21
CORE = 0x30
ALL = 0x40

# A receive reset falls 1 ns after the falling edge that completes the sample before the event's
# index. The last samples before it may not reach the history, so the cut is taken after any of
# the CUT_SPAN samples before the reset.
CUT_SPAN = 12

# An APB reset released 640 ns after it fell, 1 ns after a falling rx_clk edge, ends 51.2 rx_clk
# periods later, so the first rising edge after it is that of sample index + 51.
APB_RELEASE_SAMPLES = 51

RESET_VALUES = [(model.RANGE_CELLS, 1024), (model.COH_THR, 8), (model.POW_THR, 16), (model.RES_THR, 8),
                (model.MASK_RADIUS, 2), (model.CTRL, 0)]

PULSES = {
    1: [cases.Pulse(40, 3, 20.0)],
    2: [cases.Pulse(180, 6, 30.0)],
    4: [cases.Pulse(90, 1, 10.0), cases.Pulse(230, 4, 40.0)],
    6: [cases.Pulse(20, 2, 20.0)],
    7: [cases.Pulse(60, 5, 30.0), cases.Pulse(200, 2, 20.0)],
    9: [cases.Pulse(100, 8, 20.0)],
    11: [cases.Pulse(140, 3, 30.0)],
}


def build_stimulus(seed, sizes):
    stimulus = cases.Stimulus(cases.Scene(seed), seed)
    cases.configure(stimulus, LENGTH)
    stimulus.sweep(cases.LEAD_IN, marker=0)
    markers = []
    for number, size in enumerate(sizes):
        markers.append(stimulus.size)
        pulses = [pulse for pulse in PULSES.get(number, ()) if pulse.cell + pulse.length <= min(size, LENGTH)]
        stimulus.sweep(size, length=LENGTH, pulses=pulses)
    return stimulus, markers


def staged_at(cfg, index):
    config = model.Config()
    for at, address, value in sorted(cfg, key=lambda event: event[0]):
        if at <= index:
            config = model.register_write(config, address, value)
    return [(model.RANGE_CELLS, config.range_cells), (model.COH_THR, config.coh_thr),
            (model.POW_THR, config.pow_thr), (model.RES_THR, config.res_thr),
            (model.MASK_RADIUS, config.mask_radius), (model.CTRL, config.enable)]


def restart_words(words, cfg, marker, neighbors):
    # a core reset releases every slot, so the run restarts at the first marker after the copy
    suffix = model.run(words[marker:], [(0, address, value) for address, value in staged_at(cfg, marker)],
                       neighbors)
    return suffix.words


def event(at, kind, parameter):
    return (at << 40) | (kind << 32) | (parameter & 0xFFFFFFFF)


def rewrite(stimulus, at):
    for address, value in staged_at(stimulus.cfg, at):
        stimulus.cfg.append((at, address, value))


# cases
def case_core_alone(seed, neighbors):
    stimulus, markers = build_stimulus(seed, [SPACING] * SWEEPS)
    words = stimulus.stimulus()
    full = model.run(words, stimulus.cfg, neighbors)
    trigger = full.centres[2].first_word + 16

    # centre 2 leaves while sweep 2 + LATER arrives, so the run restarts at the marker after it
    restart = markers[3 + model.later_count(neighbors)]
    expect = np.concatenate((full.words[:trigger], restart_words(words, stimulus.cfg, restart, neighbors)))
    events = [event(trigger, CORE, restart)]
    return (stimulus, events, expect, [],
            "a core reset alone while centre 2 leaves, with traffic going on; the run restarts at "
            f"the marker at sample {restart}")


def case_all_together(seed, neighbors):
    stimulus, markers = build_stimulus(seed, [SPACING] * SWEEPS)
    rewrite(stimulus, markers[5] + 20)
    words = stimulus.stimulus()
    full = model.run(words, stimulus.cfg, neighbors)
    trigger = full.centres[2].first_word + 16
    expect = np.concatenate((full.words[:trigger], restart_words(words, stimulus.cfg, markers[6], neighbors)))
    events = [event(trigger, ALL, markers[6])]
    return (stimulus, events, expect, [],
            "all three resets together while centre 2 leaves, with traffic going on; the registers "
            f"are written again at sample {markers[5] + 20} and the run restarts at sample {markers[6]}")


def case_rx_alone(seed, neighbors):
    stimulus, markers = build_stimulus(seed, [SPACING] * SWEEPS)
    words = stimulus.stimulus()
    gap = markers[4] - 24
    cut = markers[7] + 150
    variants = []
    for cells in range(150 - CUT_SPAN, 151):
        result = model.run(words, stimulus.cfg, neighbors, clears=[gap, markers[7] + cells])
        variants.append(result.words)
    events = [event(gap, RX_GAP, markers[4]), event(cut, RX_CUT, 150 - CUT_SPAN)]
    return (stimulus, events, variants[-1], variants,
            f"a receive reset in the gap after sweep 3, {markers[4] - gap} samples before the next "
            f"marker, and one in sweep 7 at cell 150")


def case_apb_alone(seed, neighbors):
    sizes = [SPACING] * 9 + [151] + [SPACING] * 8
    stimulus, markers = build_stimulus(seed, sizes)
    first = markers[3] + 100
    second = markers[9] + 100
    if markers[10] != second + APB_RELEASE_SAMPLES:
        raise ValueError("the marker after the second APB reset is not in its first rx_clk cycle")

    # each APB reset stages the reset values before the next marker, and the registers are
    # written again two markers later
    for address, value in RESET_VALUES:
        stimulus.cfg.append((first + 1, address, value))
    for address, value in staged_at(stimulus.cfg, 0):
        stimulus.cfg.append((markers[5] + 20, address, value))
    for address, value in RESET_VALUES:
        stimulus.cfg.append((markers[10] + 1, address, value))
    for address, value in staged_at(stimulus.cfg, 0):
        stimulus.cfg.append((markers[12] + 20, address, value))
    stimulus.cfg.sort(key=lambda entry: entry[0])
    words = stimulus.stimulus()
    result = model.run(words, stimulus.cfg, neighbors)

    # the writes that stand for the resets are the bench's events, not APB writes
    resets = {(first + 1, address, value) for address, value in RESET_VALUES}
    resets |= {(markers[10] + 1, address, value) for address, value in RESET_VALUES}
    stimulus.cfg = [entry for entry in stimulus.cfg if entry not in resets]
    events = [event(first, APB_BUS, markers[4]), event(second, APB_MARKER, markers[11])]
    return (stimulus, events, result.words, [],
            f"an APB reset in sweep 3 and one in sweep 9 whose first rx_clk cycle after release "
            f"carries a marker; each disables the core at the next marker and the registers are "
            f"written again two markers later")


CASES = {
    "core_alone": (case_core_alone, 71),
    "rx_alone": (case_rx_alone, 72),
    "apb_alone": (case_apb_alone, 73),
    "all_together": (case_all_together, 74),
}


def hex_file(path, words, digits):
    lines = [f"// generated by {GENERATOR}", f"{len(words):x}"]
    lines += [f"{int(word) & ((1 << (4 * digits)) - 1):0{digits}x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


def write_case(directory, name, description, stimulus, events, expect, variants):
    cfg = [(index << 40) | (address << 32) | (value & 0xFFFFFFFF) for index, address, value in stimulus.cfg]
    hex_file(directory / f"{name}.stim.hex", stimulus.stimulus(), 8)
    hex_file(directory / f"{name}.cfg.hex", cfg, 16)
    hex_file(directory / f"{name}.expect.hex", expect, 8)
    hex_file(directory / f"{name}.events.hex", events, 16)
    if variants:
        hex_file(directory / f"{name}.alt.hex", np.concatenate(variants), 8)
    note = [f"Generated by {GENERATOR}. Run the generator again rather than editing this file.", "",
            f"Case {name}: {description}.", "",
            f"stimulus samples: {len(stimulus.stimulus())}",
            f"configuration writes: {len(stimulus.cfg)}",
            f"reset events: {len(events)}",
            f"output words: {len(expect)}",
            f"output sweeps: {int(np.sum((np.asarray(expect) >> 31) & 1))}",
            f"flagged words: {int(np.sum((np.asarray(expect) >> 30) & 1))}"]
    if variants:
        distinct = len({tuple(int(word) for word in words) for words in variants})
        note.append(f"cut variants: {len(variants)}, {distinct} distinct")
    (directory / f"{name}.txt").write_text("\n".join(note) + "\n")


README = f"""\
Every file in this folder, this one included, is generated by {GENERATOR}.

These cases drive the reset runs of the top-level testbench. Each has the
files of an ordinary case (stim, cfg, expect, txt) and these:

    NAME.events.hex   reset events: bits 63:40 the sample index or output word
                      at which the event starts, 39:32 its kind, 31:0 a
                      parameter
    NAME.alt.hex      the expected output for each cell count at which a
                      receive reset may cut the sweep in flight, one stream
                      after the other, all of the length of NAME.expect.hex

Event kinds: 10 receive reset in a listening gap (parameter: the next marker),
11 receive reset inside a sweep (parameter: the fewest cells kept), 20 APB
reset released on an apb_clk edge (parameter: the next marker), 21 APB reset
released 640 ns after it fell, with a marker in the first rx_clk cycle after
(parameter: the marker that disables), 30 core reset at an output word and 40
all three resets at an output word (parameter: the marker at which the run
restarts).

To regenerate them, run this from the repository root:

    python3 {GENERATOR}
"""


def main():
    parser = argparse.ArgumentParser(description="Generate the Quanah-IRC reset cases.")
    parser.add_argument("--only", action="append", choices=sorted(CASES))
    parser.add_argument("--neighbors", type=int, default=4)
    parser.add_argument("--out", type=Path, default=CASE_DIR)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "README.txt").write_text(README)
    for name in args.only or list(CASES):
        function, seed = CASES[name]
        stimulus, events, expect, variants, description = function(seed, args.neighbors)
        cases.check_write_lead(stimulus.stimulus(), stimulus.cfg)
        write_case(args.out, name, description, stimulus, events, expect, variants)
        print(f"{name}: {len(stimulus.stimulus())} samples, {len(events)} events, {len(expect)} words"
              + (f", {len(variants)} cut variants" if variants else ""), flush=True)


if __name__ == "__main__":
    main()
