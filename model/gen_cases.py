#!/usr/bin/env python3
# Quanah-IRC test case generator

import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import irc_model as model  # noqa: E402

REPOSITORY = Path(__file__).resolve().parent.parent
CASE_DIR = REPOSITORY / "tests" / "cases"
GENERATOR = "model/gen_cases.py"
PASS_DB = 3.0
LEAD_IN = 512
CLUTTER_CELLS = 2048
NOISE_DB = -25.0
PULSE_GAP = 24
PULSE_SWEEP_SPAN = 4
WRITE_LEAD = 256
QUICK_LEAD = 56
QUICK_AFTER = 8
RESTART_GAP = 150

# Thresholds for the cases with pulses, with COH_THR and RES_THR below their
# reset values. At COH_THR 24 a strong pulse entering a window still counts as
# coherent when one neighbor cell holds over 35% of the window energy, and the
# phasor taken there misaligns the replacement. At RES_THR 16 a 3 dB pulse is
# missed where the reference window is twice the local clutter.
THRESHOLDS = {
    model.COH_THR: 8,
    model.POW_THR: 16,
    model.RES_THR: 8,
    model.MASK_RADIUS: 2,
}

RISE = 1 << 28
FALL = 1 << 29
RESET = 1 << model.RESET_BIT


@dataclass
class Pulse:
    cell: int
    length: int
    level_db: float
    phase_deg: float = None


class Scene:
    def __init__(self, seed, step_deg=None):
        self.seed = seed
        rng = np.random.default_rng(seed)
        cells = np.arange(CLUTTER_CELLS)

        # Rayleigh clutter with a slowly varying rms
        knots = rng.uniform(1000.0, 2000.0, size=CLUTTER_CELLS // 128 + 2)
        rms = np.interp(cells, np.arange(len(knots)) * 128, knots)
        gaussian = rng.standard_normal((2, CLUTTER_CELLS))
        self.amplitude = rms * (gaussian[0] + 1j * gaussian[1]) / np.sqrt(2.0)
        self.noise_rms = rms * 10 ** (NOISE_DB / 20)

        # pulse-to-pulse phase step, drifting slowly across range
        if step_deg is None:
            base = rng.uniform(-60.0, 60.0)
            swing = rng.uniform(5.0, 20.0)
            period = rng.uniform(600.0, 1500.0)
            start = rng.uniform(0.0, 2 * np.pi)
            step_deg = base + swing * np.sin(2 * np.pi * cells / period + start)
        self.step = np.radians(np.broadcast_to(step_deg, cells.shape))
        self.cache = {}

    def clutter(self, pulse_number):
        if pulse_number not in self.cache:
            rng = np.random.default_rng([self.seed, pulse_number])
            gaussian = rng.standard_normal((2, CLUTTER_CELLS))
            noise = self.noise_rms * (gaussian[0] + 1j * gaussian[1]) / np.sqrt(2.0)
            phase = np.mod(pulse_number * self.step, 2 * np.pi)
            self.cache[pulse_number] = self.amplitude * np.exp(1j * phase) + noise
        return self.cache[pulse_number]


def quantize(values):
    low = -(1 << (model.SAMPLE_BITS - 1))
    high = (1 << (model.SAMPLE_BITS - 1)) - 1
    i_values = np.clip(np.rint(values.real), low, high).astype(np.int64)
    q_values = np.clip(np.rint(values.imag), low, high).astype(np.int64)
    return i_values, q_values


class Stimulus:
    def __init__(self, scene, seed):
        self.scene = scene
        self.rng = np.random.default_rng(seed + 1000)
        self.words = []
        self.truth = []
        self.origin = []
        self.cfg = []
        self.pulses = []
        self.pulse_number = 0
        self.probes = []
        self.quick = set()
        self.faults = []
        self.size = 0

    def write(self, address, value):
        self.cfg.append((self.size, address, value))

    # A quick write lands between two markers that are closer than WRITE_LEAD.
    def quick_write(self, cell, address, value):
        self.cfg.append((self.size + cell, address, value))
        self.quick.add((self.size + cell, address, value))

    def sweep(self, samples, length=None, marker=RISE | FALL, pulses=(), edges=(), writes=(), resets=()):
        number = self.pulse_number
        self.pulse_number += 1
        length = samples if length is None else length
        clutter = self.scene.clutter(number)[:samples]
        truth_i, truth_q = quantize(clutter)
        signal = clutter.copy()

        # add interference
        for pulse in pulses:
            cells = np.arange(pulse.cell, pulse.cell + pulse.length)
            if cells[-1] >= min(samples, length):
                raise ValueError(f"pulse at cell {pulse.cell} does not fit in {length} cells")
            power = truth_i.astype(float) ** 2 + truth_q.astype(float) ** 2
            span = model.RESIDUE_SPAN
            local = np.concatenate((power[max(0, pulse.cell - span):pulse.cell],
                                    power[cells[-1] + 1:min(length, cells[-1] + 1 + span)]))
            amplitude = np.sqrt(np.mean(local) * 10 ** (pulse.level_db / 10))
            if pulse.phase_deg is None:
                start = self.rng.uniform(0, 2 * np.pi)
                phase = start + self.rng.uniform(-np.pi, np.pi) * np.arange(pulse.length)
            else:
                phase = np.angle(clutter[cells]) + np.radians(pulse.phase_deg)
            signal[cells] += amplitude * np.exp(1j * phase)
            self.pulses.append((self.size + pulse.cell, pulse, number))

        sample_i, sample_q = quantize(signal)
        words = (sample_i & 0x3FFF) | ((sample_q & 0x3FFF) << 14)
        if samples:
            words[0] |= marker
        for cell, bit in edges:
            words[cell] |= bit
        for cell in resets:
            words[cell] |= RESET
        for cell, address, value in writes:
            self.cfg.append((self.size + cell, address, value))
        self.words.append(words)
        self.truth.append(np.stack((truth_i, truth_q), axis=1))
        self.origin.append(np.full(samples, number))
        self.size += samples

    def stimulus(self):
        self.cfg.sort(key=lambda event: event[0])
        return np.concatenate(self.words)

    def truth_samples(self):
        return np.concatenate(self.truth)

    def origins(self):
        return np.concatenate(self.origin)


def scatter(rng, specs, sweeps, length):
    taken = []
    placed = {}
    for spec_length, level, phase in specs:
        for _ in range(10000):
            sweep = int(rng.choice(sweeps))
            cell = int(rng.integers(0, length - spec_length + 1))
            clash = any(abs(sweep - other) <= PULSE_SWEEP_SPAN
                        and cell < end + PULSE_GAP and begin < cell + spec_length + PULSE_GAP
                        for other, begin, end in taken)
            if not clash:
                break
        else:
            raise RuntimeError("no room left for a pulse")
        taken.append((sweep, cell, cell + spec_length))
        placed.setdefault(sweep, []).append(Pulse(cell, spec_length, level, phase))
    return placed


def configure(stimulus, range_cells, thresholds=True):
    stimulus.write(model.CTRL, 1)
    stimulus.write(model.RANGE_CELLS, range_cells)
    if thresholds:
        for address, value in THRESHOLDS.items():
            stimulus.write(address, value)


# cases
def case_workload(seed):
    stimulus = Stimulus(Scene(seed), seed)
    rng = np.random.default_rng(seed)
    configure(stimulus, 1024)
    stimulus.sweep(LEAD_IN, marker=0)
    specs = [(int(rng.integers(1, 21)), float(rng.choice([10, 20, 30, 40])), None) for _ in range(12)]
    placed = scatter(rng, specs, range(8), 1024)
    for sweep in range(10):
        stimulus.sweep(1024, pulses=placed.get(sweep, ()))
    return stimulus, "back-to-back sweeps of 1024 cells with pulses of 1 to 20 cells at 10 to 40 dB"


def case_pulses(seed):
    stimulus = Stimulus(Scene(seed), seed)
    rng = np.random.default_rng(seed)
    configure(stimulus, 256)
    stimulus.sweep(LEAD_IN, marker=0)
    specs = [(length, level, None)
             for level in (0, 3, 4.8, 6, 10, 20, 40)
             for length in (1, 2, 3, 5, 8, 13, 20)]
    specs += [(length, level, 45.0 * phase)
              for length in (1, 2) for level in (3, 4.8, 6, 10) for phase in range(8)]
    order = rng.permutation(len(specs))

    # one pulse per sweep, in a range band that no sweep within four shares
    bands = 5
    width = 256 // bands
    for sweep, spec in enumerate(order):
        length, level, phase = specs[spec]
        low = (sweep % bands) * width + PULSE_GAP // 2
        cell = int(rng.integers(low, low + width - PULSE_GAP - length + 1))
        stimulus.sweep(256, pulses=[Pulse(cell, length, level, phase)])
    stimulus.sweep(256)
    stimulus.sweep(256)
    return stimulus, ("pulses of 1 to 20 cells at 0 to 40 dB, and 1- and 2-cell pulses at "
                      "3, 4.8, 6 and 10 dB at 8 phases against the clutter")


def case_first_sweeps(seed):
    stimulus = Stimulus(Scene(seed), seed)
    configure(stimulus, 256)
    stimulus.sweep(LEAD_IN, marker=0)
    stimulus.sweep(256, pulses=[Pulse(30, 20, 40), Pulse(120, 1, 10), Pulse(200, 1, 4.8, 180)])
    stimulus.sweep(256, pulses=[Pulse(70, 5, 20), Pulse(160, 2, 6, 90), Pulse(235, 1, 40)])
    stimulus.sweep(256)
    stimulus.sweep(256)
    stimulus.sweep(256, pulses=[Pulse(150, 3, 10)])

    # sweep 5 is cut at 100 cells
    stimulus.sweep(100, length=256, pulses=[Pulse(40, 2, 20)])
    stimulus.sweep(256, pulses=[Pulse(150, 8, 40), Pulse(98, 4, 6)])
    stimulus.sweep(256, pulses=[Pulse(180, 1, 4.8)])
    stimulus.sweep(256)
    stimulus.sweep(256)
    stimulus.sweep(256)
    stimulus.sweep(256)
    return stimulus, "pulses in the first two sweeps after enable and beside a sweep cut at 100 cells"


def case_lengths(seed):
    stimulus = Stimulus(Scene(seed), seed)
    configure(stimulus, 256)
    stimulus.sweep(LEAD_IN, marker=0)
    stimulus.sweep(256)
    stimulus.sweep(256, pulses=[Pulse(100, 3, 20)])
    stimulus.sweep(200, length=256)

    # switch to 1024 inside a long sweep
    stimulus.sweep(520, length=256, writes=[(20, model.RANGE_CELLS, 1024)])
    stimulus.sweep(1024, pulses=[Pulse(600, 5, 20)])
    stimulus.sweep(700, length=1024)
    stimulus.sweep(1024)

    # switch to 64 in the tail of a long sweep
    # Space the first short sweeps' markers so that the 1024-cell centres still waiting drain without an
    # overflow; the one-sample sweep comes once they have.
    stimulus.sweep(1324, length=1024, writes=[(1030, model.RANGE_CELLS, 64)])
    stimulus.sweep(600, length=64)
    stimulus.sweep(600, length=64)
    stimulus.sweep(600, length=64)
    stimulus.sweep(64)
    stimulus.sweep(1, length=64)
    stimulus.sweep(64, pulses=[Pulse(20, 2, 10)])

    # back to 1024
    stimulus.sweep(464, length=64, writes=[(64, model.RANGE_CELLS, 1024)])
    stimulus.sweep(1024, pulses=[Pulse(40, 4, 20)])
    stimulus.sweep(1024, pulses=[Pulse(500, 1, 40)])
    stimulus.sweep(1024)
    stimulus.sweep(1024)
    return stimulus, "RANGE_CELLS 256, 1024, 64, 1024 with short, long and one-sample sweeps"


# The step-down rule: each of the three sweeps after a step down from L1 spans at least 0.6 L1
# samples from its marker to the next.
STEP_SPAN = 0.6


def case_steps(seed):
    stimulus = Stimulus(Scene(seed), seed)
    configure(stimulus, 1024)
    stimulus.sweep(LEAD_IN, marker=0)
    steps = [(1024, 256), (512, 128), (768, 64), (1024, 512)]
    for number, (before, after) in enumerate(steps):

        # back-to-back sweeps at the old length, the step written into the last one
        for _ in range(3):
            stimulus.sweep(before)
        stimulus.sweep(before, writes=[(before - 300, model.RANGE_CELLS, after)])

        # three sweeps at the shortest spacing that the rule allows, then back-to-back ones
        span = int(np.ceil(STEP_SPAN * before))
        for sweep in range(3):
            stimulus.sweep(span, length=after, pulses=[Pulse(after // 2, 2, 20)] if sweep == 1 else ())
        stimulus.sweep(after)
        stimulus.sweep(after)

        # a longer sweep carries the write that raises the length for the next step
        if number + 1 < len(steps):
            stimulus.sweep(320, length=after, writes=[(20, model.RANGE_CELLS, steps[number + 1][0])])
    stimulus.sweep(512)
    stimulus.sweep(512)
    return stimulus, ("RANGE_CELLS stepped down from 1024 to 256, 512 to 128, 768 to 64 and 1024 to 512, "
                      "each followed by three sweeps spanning 0.6 times the old length")


def case_gaps(seed):
    stimulus = Stimulus(Scene(seed), seed)
    configure(stimulus, 1000)
    stimulus.sweep(LEAD_IN, marker=0)
    placed = {0: [Pulse(10, 6, 20)], 1: [Pulse(500, 1, 10)], 3: [Pulse(980, 20, 40)]}
    for sweep in range(6):
        stimulus.sweep(1100, length=1000, pulses=placed.get(sweep, ()))
    return stimulus, "RANGE_CELLS 1000 with a marker every 1100 samples"


def case_framing(seed):
    stimulus = Stimulus(Scene(seed), seed)
    configure(stimulus, 128)
    stimulus.sweep(LEAD_IN, marker=0)
    stimulus.sweep(128)
    stimulus.sweep(128, edges=[(50, RISE)])
    stimulus.sweep(128, pulses=[Pulse(60, 4, 20)])
    stimulus.sweep(128, marker=FALL)
    stimulus.sweep(128)
    stimulus.sweep(128, edges=[(1, FALL)], pulses=[Pulse(90, 1, 10)])
    stimulus.sweep(128, marker=RISE)
    stimulus.sweep(128, pulses=[Pulse(20, 2, 40)])
    stimulus.sweep(128, edges=[(127, RISE)])
    stimulus.sweep(128)
    stimulus.sweep(128)
    stimulus.sweep(128)
    return stimulus, "markers on one edge only, inside sweeps and in place of a sweep start"


def case_phase180(seed):
    stimulus = Stimulus(Scene(seed, step_deg=180.0), seed)
    configure(stimulus, 256, thresholds=False)
    stimulus.sweep(LEAD_IN, marker=0)
    for _ in range(10):
        stimulus.sweep(256)
    return stimulus, "clutter with a pulse-to-pulse phase step of exactly 180 degrees, no pulses"


def case_fast64(seed):
    stimulus = Stimulus(Scene(seed), seed)
    rng = np.random.default_rng(seed)
    configure(stimulus, 64)
    stimulus.sweep(LEAD_IN, marker=0)
    sweeps = 2000
    specs = [(int(rng.integers(1, 21)), float(rng.choice([6, 10, 20, 40])), None) for _ in range(80)]
    placed = scatter(rng, specs, range(sweeps - 2), 64)
    for sweep in range(sweeps):
        stimulus.sweep(64, pulses=placed.get(sweep, ()))
    return stimulus, "2000 back-to-back sweeps of 64 cells with occasional pulses"


def case_disable(seed):
    stimulus = Stimulus(Scene(seed), seed)
    configure(stimulus, 128)
    stimulus.sweep(LEAD_IN, marker=0)
    stimulus.sweep(128)
    stimulus.sweep(128, pulses=[Pulse(64, 3, 20)])
    stimulus.sweep(128)
    stimulus.sweep(128)

    # disable after a listening gap
    stimulus.sweep(420, length=128, writes=[(20, model.CTRL, 0)])
    stimulus.sweep(128)
    stimulus.sweep(420, length=128, writes=[(20, model.CTRL, 1)])

    # enable again
    stimulus.sweep(128, pulses=[Pulse(5, 2, 20), Pulse(100, 1, 6)])
    stimulus.sweep(128, pulses=[Pulse(40, 10, 40)])
    stimulus.sweep(128)
    stimulus.sweep(128)
    stimulus.sweep(128)
    stimulus.sweep(128)
    return stimulus, "enable, sweeps, disable at a marker, sweeps while disabled, enable again"


def case_disable_cut(seed):
    stimulus = Stimulus(Scene(seed), seed)
    configure(stimulus, 128)
    stimulus.sweep(LEAD_IN, marker=0)

    # A listening gap after each sweep drains the backlog that a cut leaves within one sweep.
    for sweep in range(8):
        stimulus.sweep(200, length=128, pulses=[Pulse(20 + 11 * sweep, 2, 20)] if sweep % 3 == 1 else ())

    # cuts below 8 cells, read through every lane by the centres on either side
    stimulus.sweep(6, length=128)
    stimulus.sweep(200, length=128, pulses=[Pulse(3, 2, 20)])
    stimulus.sweep(200, length=128)
    stimulus.sweep(200, length=128, pulses=[Pulse(90, 3, 20)])
    stimulus.sweep(6, length=128)

    # the disabling marker cuts the last sweep, whose centre two back is output in full
    stimulus.quick_write(QUICK_AFTER, model.CTRL, 0)
    stimulus.sweep(64, length=128)
    stimulus.sweep(128)
    stimulus.sweep(400, length=128, writes=[(20, model.CTRL, 1)])

    # enable again
    stimulus.sweep(200, length=128, pulses=[Pulse(10, 2, 20)])
    stimulus.sweep(200, length=128)
    stimulus.sweep(6, length=128)
    stimulus.sweep(200, length=128, pulses=[Pulse(60, 4, 20)])
    stimulus.sweep(200, length=128)
    stimulus.sweep(128)
    return stimulus, ("sweeps cut below 8 cells on either side of a centre, and a disabling marker that "
                      "cuts the later neighbor of the last centre output")


def case_restart(seed, neighbors=4):
    stimulus = Stimulus(Scene(seed), seed)
    configure(stimulus, 256)
    stimulus.sweep(LEAD_IN, marker=0)
    for sweep in range(5):
        stimulus.sweep(320, length=256, pulses=[Pulse(40 + 50 * sweep, 2, 20)] if sweep % 2 else ())

    # The disabling marker cuts the last sweep at 64 cells, so the last centre output still has 192 cells
    # to read when it arrives, and the history is dropped about 160 samples later.
    stimulus.quick_write(QUICK_AFTER, model.CTRL, 0)
    stimulus.sweep(64, length=256)
    stimulus.quick_write(QUICK_AFTER, model.CTRL, 1)
    stimulus.sweep(RESTART_GAP, length=256)

    # The enabling marker waits for the drop, and the fourth sweep after it (the third at NEIGHBORS 2)
    # takes the slot of that centre while its last flags are still in the datapath. A marker after more
    # than LATER + 1 one-sample sweeps would wait for the 256 cycles of the first new centre and overflow
    # the FIFO, so there are two below NEIGHBORS 4.
    short = min(3, model.later_count(neighbors) + 1)
    for _ in range(short):
        stimulus.sweep(1, length=256)
    for sweep in range(6):
        stimulus.sweep(320, length=256, pulses=[Pulse(30 + 40 * sweep, 3, 20)] if sweep in (0, 2) else ())
    return stimulus, ("a disable, and an enable whose marker waits for the history to be dropped, followed "
                      f"by {['two', 'three'][short - 2]} one-sample sweeps")


# Faults in one bit of a neighbor lane's squared I or Q, which the energy case must show in its words
ENERGY_FAULT_BIT = 11


def energy_fault(lane, part, bit=ENERGY_FAULT_BIT):
    plain = model.energy

    def faulty(i_value, q_value):
        if np.ndim(i_value) < 2:
            return plain(i_value, q_value)
        squares = [i_value * i_value, q_value * q_value]
        squares[part] = squares[part].copy()
        squares[part][lane] &= ~(1 << bit)
        return squares[0] + squares[1]

    return faulty


def run_with_fault(words, cfg, fault, neighbors=4, keep_detail=False):
    plain = model.energy
    model.energy = fault
    try:
        return model.run(words, cfg, neighbors, keep_detail=keep_detail)
    finally:
        model.energy = plain


def reference_lane(detail, cell, offsets):
    source = int(detail["source"][cell])
    if source >= 10:
        return offsets.index(-(source // 10))
    if source != 0:
        return offsets.index(source)
    return None


# Each probe puts one centre cell's residual between the thresholds that the correct and the faulty
# reference energy give. Blocking pulses take the nearer lanes out of the estimate, so that the
# probed lane becomes the reference. The probes are placed on the lanes of ENERGY_NEIGHBORS, and
# at another value each fault goes to the lane with the same sweep offset.
ENERGY_NEIGHBORS = 4
ENERGY_PROBES = [
    # lane, part, centre sweep, cell, flagged earlier sweeps, cold later sweeps
    (1, 1, 3, 16, (), ()),
    (1, 0, 4, 44, (), ()),
    (0, 1, 7, 72, (-1,), ()),
    (0, 0, 8, 100, (-1,), ()),
    (2, 1, 11, 128, (-1, -2), ()),
    (2, 0, 12, 156, (-1, -2), ()),
    (3, 1, 15, 184, (-1, -2), (1,)),
    (3, 0, 16, 212, (-1, -2), (1,)),
]


def case_energy(seed):
    stimulus = Stimulus(Scene(seed), seed)
    configure(stimulus, 256)
    stimulus.sweep(LEAD_IN, marker=0)
    first = len(stimulus.words)
    sweeps = 20
    blocking = {}
    for _, _, centre, cell, earlier, later in ENERGY_PROBES:
        for offset in earlier + later:
            blocking.setdefault(centre + offset, []).append(Pulse(cell, 1, 20))
    for sweep in range(sweeps):
        stimulus.sweep(300, length=256, pulses=blocking.get(sweep, ()))

    words = stimulus.stimulus()
    offsets = model.lane_offsets(ENERGY_NEIGHBORS)
    for lane, part, centre, cell, _, _ in ENERGY_PROBES:
        fault = energy_fault(lane, part)
        index = stimulus.words[first + centre]
        angle = stimulus.rng.uniform(0, 2 * np.pi)
        for attempt in range(24):
            words = stimulus.stimulus()
            good = model.run(words, stimulus.cfg, ENERGY_NEIGHBORS, keep_detail=True).centre(centre).detail
            bad = run_with_fault(words, stimulus.cfg, fault, ENERGY_NEIGHBORS, keep_detail=True).centre(centre).detail
            if reference_lane(good, cell, offsets) != lane:
                raise RuntimeError(f"energy probe at sweep {centre} cell {cell} takes no reference from lane {lane}")
            high = int(good["reference"][cell]) * 8
            low = int(bad["reference"][cell]) * 8
            residual = int(good["residual"][cell]) * 256
            if low < residual <= high:
                break

            # Aim the residual at the middle of the band. The estimate moves with the centre sample through
            # the held phasor, so keep the direction and try another one now and then.
            target = (low + high) // 2 // 256
            if attempt % 6 == 5:
                angle = stimulus.rng.uniform(0, 2 * np.pi)
            radius = np.sqrt(target)
            best = None
            for step in range(-3, 4):
                real = int(np.rint(radius * np.cos(angle))) + step
                rest = target - real * real
                if rest < 0:
                    continue
                imag = int(np.rint(np.sqrt(rest)))
                miss = abs(real * real + imag * imag - target)
                if best is None or miss < best[0]:
                    best = (miss, real, imag)
            _, real, imag = best
            value_i = int(good["s_real"][cell]) + real
            value_q = int(good["s_imag"][cell]) + imag
            index[cell] = (index[cell] & ~0x0FFFFFFF) | (value_i & 0x3FFF) | ((value_q & 0x3FFF) << 14)
        else:
            raise RuntimeError(f"energy probe at sweep {centre} cell {cell} did not settle between the thresholds")

    stimulus.faults = [(lane, part, centre, cell) for lane, part, centre, cell, *_ in ENERGY_PROBES]
    return stimulus, "centre cells whose residual lies within a 2,048 error in one term of the reference energy"


# Write pointer of the receive FIFO just before each sample, as a read side that missed a receive reset
# would still hold it. The receive unit writes every sample from the first marker after a clear.
FIFO_POINTERS = 32


def fifo_pointer(words, index):
    words = np.asarray(words, dtype=np.int64)
    start = 0
    resets = np.flatnonzero((words[:index] >> model.RESET_BIT) & 1)
    if len(resets):
        start = int(resets[-1]) + model.RESET_TAKEN_AFTER
    markers = np.flatnonzero(((words[start:index] >> 28) & 3) == 3)
    if not len(markers):
        return 0
    return (index - (start + int(markers[0]))) % FIFO_POINTERS


def marker_pointer(stimulus, tail):
    ahead = np.concatenate([*stimulus.words, [RISE | FALL], np.zeros(tail - 1, dtype=np.int64), [RISE | FALL]])
    return fifo_pointer(ahead, len(ahead) - 1)


def case_rx_resets(seed):
    stimulus = Stimulus(Scene(seed), seed)
    configure(stimulus, 128)
    stimulus.sweep(LEAD_IN, marker=0)
    for sweep in range(3):
        stimulus.sweep(320, length=128, pulses=[Pulse(40, 2, 20)] if sweep == 1 else ())

    # resets in the dropped tail of a complete sweep, one of them followed by a marker
    # that comes before the write side can take it
    stimulus.sweep(320, length=128, resets=[150])
    stimulus.sweep(320, length=128, resets=[203], edges=[(203 + model.RESET_DROPPED_AFTER - 1, RISE | FALL)])
    stimulus.sweep(320, length=128, pulses=[Pulse(90, 3, 20)])
    stimulus.sweep(320, length=128, resets=[241], edges=[(241 + model.RESET_DROPPED_AFTER - 1, RISE | FALL)])

    # A reset three samples after a marker loses that sweep, whose marker is then in the FIFO
    # but not yet read. Stretch the sweep before it to keep the FIFO pointers away from their
    # reset value there.
    for lost in range(2):
        tail = 320
        while not 4 <= marker_pointer(stimulus, tail) <= FIFO_POINTERS - 4:
            tail += 1
        stimulus.sweep(tail, length=128)
        stimulus.sweep(200, length=128, resets=[model.RESET_LOST_BEFORE])
        stimulus.sweep(320, length=128, pulses=[Pulse(20 + 70 * lost, 2, 20)])
        stimulus.sweep(320, length=128)
    stimulus.sweep(320, length=128)
    stimulus.sweep(128)
    return stimulus, ("receive resets in the dropped tail of a sweep, before a marker that the write side "
                      "cannot take yet, and three samples after a marker, which loses that sweep")


def case_thresholds(seed, neighbors=4):
    stimulus = Stimulus(Scene(seed), seed)
    configure(stimulus, 256)
    stimulus.sweep(LEAD_IN, marker=0)
    strengths = [2, 3, 4.8, 6, 8, 10, 13, 16, 20, 25, 30, 35, 40]
    near = [Pulse(8 + 19 * k, 1 + (k * 7) % 12, db) for k, db in enumerate(strengths)]
    settings = [
        (model.COH_THR, 0x40), (model.COH_THR, 0x80), (model.COH_THR, 0x30), (model.COH_THR, 0x0C),
        (model.COH_THR, 0x03), (model.COH_THR, 8),
        (model.RES_THR, 0xFF), (model.POW_THR, 0x40), (model.POW_THR, 0x80), (model.POW_THR, 0x20),
        (model.POW_THR, 0x10), (model.POW_THR, 0x04), (model.POW_THR, 0x03), (model.POW_THR, 16),
        (model.RES_THR, 0x40), (model.RES_THR, 0x80), (model.RES_THR, 0x30), (model.RES_THR, 0x0C),
        (model.RES_THR, 0x03), (model.RES_THR, 8),
        (model.MASK_RADIUS, 8), (model.MASK_RADIUS, 5), (model.MASK_RADIUS, 2),
    ]
    # The residual test would flag these pulses whatever the power threshold, so it is switched off
    # (RES_THR 0xFF) while the power threshold is probed, and that write is not itself a probe.
    stimulus.probes = [setting for setting in settings if setting != (model.RES_THR, 0xFF)]
    # Hold each setting for a sweep in every slot, since each slot latches its own copy at its marker.
    # Below NEIGHBORS 4 the six sweeps are kept, so some slots take a setting twice.
    hold = max(6, neighbors + 2)
    stimulus.sweep(300, length=256, pulses=near)
    for address, value in settings:
        stimulus.sweep(300, length=256, pulses=near, writes=[(20, address, value)])
        for _ in range(hold - 1):
            stimulus.sweep(300, length=256, pulses=near)
    stimulus.sweep(300, length=256, pulses=near)
    stimulus.sweep(256)
    stimulus.sweep(256)
    return stimulus, "thresholds and mask radius away from their reset values, one setting per sweep"


CASES = {
    "workload": (case_workload, 11),
    "pulses": (case_pulses, 12),
    "first_sweeps": (case_first_sweeps, 13),
    "lengths": (case_lengths, 14),
    "gaps": (case_gaps, 15),
    "framing": (case_framing, 16),
    "phase180": (case_phase180, 17),
    "fast64": (case_fast64, 18),
    "disable": (case_disable, 19),
    "thresholds": (case_thresholds, 20),
    "disable_cut": (case_disable_cut, 21),
    "restart": (case_restart, 22),
    "energy": (case_energy, 23),
    "rx_resets": (case_rx_resets, 24),
    "steps": (case_steps, 25),
}

# Cases whose stimulus depends on NEIGHBORS
SIZED_CASES = {"restart", "thresholds"}

# Cases that set the thresholds away from their reset values. Their pulses serve the register
# settings, so the residue figure is not taken on them; instead every bit set in a write must change
# the output when it is cleared.
REGISTER_CASES = {"thresholds"}


# expected output and truth
def output_truth(stimulus, result):
    truth = stimulus.truth_samples()
    origin = stimulus.origins()
    values = []
    for centre in result.centres:
        sweep = centre.sweep
        cells = np.zeros((sweep.length, 2), dtype=np.int64)
        cells[:sweep.written] = truth[sweep.marker:sweep.marker + sweep.written]
        if sweep.written < sweep.length:
            missing = stimulus.scene.clutter(int(origin[sweep.marker]))[sweep.written:sweep.length]
            cells[sweep.written:, 0], cells[sweep.written:, 1] = quantize(missing)
        values.append(cells)
    values = np.concatenate(values) if values else np.zeros((0, 2), dtype=np.int64)
    return (values[:, 0] & 0xFFFF) | ((values[:, 1] & 0xFFFF) << 16)


def pulse_words(stimulus, result):
    words = []
    for index, pulse, _ in stimulus.pulses:
        for centre in result.centres:
            sweep = centre.sweep
            if sweep.marker <= index < sweep.marker + sweep.written:
                cell = index - sweep.marker
                if cell + pulse.length > sweep.written:
                    raise ValueError(f"pulse at sample {index} runs past the end of sweep {sweep.number}")
                words.append(((centre.first_word + cell) << 8) | pulse.length)
                break
        else:
            raise ValueError(f"pulse at sample {index} is in no output sweep")
    return words


def collateral(output_words, truth_words, pulses):
    out_i, out_q, replaced, _ = model.unpack_output(output_words)
    truth_i, truth_q = model.unpack_truth(truth_words)
    error = (out_i - truth_i) ** 2 + (out_q - truth_q) ** 2
    power = (truth_i ** 2 + truth_q ** 2).astype(float)
    inside = np.zeros(len(output_words), dtype=bool)
    for word in pulses:
        inside[word >> 8:(word >> 8) + (word & 0xFF)] = True
    local = np.convolve(power, np.ones(33) / 33, mode="same")
    outside = replaced.astype(bool) & ~inside
    if not outside.any():
        return 0, float("-inf")
    return int(outside.sum()), model.decibels(float(np.max(error[outside] / local[outside])))


# A write on an idle handshake completes within 12 apb_clk cycles of its access phase, about 45 samples
# after the bench issues it, and the core takes a marker within about 8 samples. A quick write therefore
# needs QUICK_LEAD samples before the next marker, QUICK_AFTER after the last one, and the write before it
# QUICK_LEAD samples back, by when that one has completed.
def check_write_lead(words, cfg, quick=()):
    markers = np.flatnonzero(((words >> 28) & 3) == 3)
    for index, address, value in cfg:
        following = markers[markers >= index]
        if (index, address, value) in quick:
            before = markers[markers < index]
            lead = QUICK_LEAD
            if len(before) and index - before[-1] < QUICK_AFTER:
                raise ValueError(f"quick write to 0x{address:02x} at sample {index} is less than "
                                 f"{QUICK_AFTER} samples after the marker at {before[-1]}")
            if any(0 < index - other < QUICK_LEAD for other, _, _ in cfg):
                raise ValueError(f"quick write to 0x{address:02x} at sample {index} follows another write")
        else:
            lead = WRITE_LEAD
        if len(following) and following[0] - index < lead:
            raise ValueError(f"write to 0x{address:02x} at sample {index} is less than "
                             f"{lead} samples before the marker at {following[0]}")


# files
def hex_file(path, words, digits):
    lines = [f"// generated by {GENERATOR}", f"{len(words):x}"]
    lines += [f"{int(word):0{digits}x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


def write_case(directory, name, description, stimulus, result, truth, pulses, summary):
    words = stimulus.stimulus()
    cfg = [(index << 40) | (address << 32) | (value & 0xFFFFFFFF) for index, address, value in stimulus.cfg]
    hex_file(directory / f"{name}.stim.hex", words, 8)
    hex_file(directory / f"{name}.cfg.hex", cfg, 16)
    hex_file(directory / f"{name}.expect.hex", [int(word) & 0xFFFFFFFF for word in result.words], 8)
    hex_file(directory / f"{name}.truth.hex", truth, 8)
    hex_file(directory / f"{name}.pulses.hex", pulses, 8)
    note = [f"Generated by {GENERATOR}. Run the generator again rather than editing this file.", "",
            f"Case {name}: {description}.", ""]
    note += [f"{key}: {value}" for key, value in summary.items()]
    (directory / f"{name}.txt").write_text("\n".join(note) + "\n")


def explain_pulse(result, pulse_word, stream):
    index = pulse_word >> 8
    for centre in result.centres:
        if centre.first_word <= index < centre.first_word + centre.sweep.length:
            cells = range(index - centre.first_word, index - centre.first_word + (pulse_word & 0xFF))
            for cell in cells:
                model.trace_cell(result, centre.sweep.number, cell, stream)
            return


def build(name, neighbors, directory, write, seed_offset=0):
    function, seed = CASES[name]
    if name in SIZED_CASES:
        stimulus, description = function(seed + seed_offset, neighbors)
    else:
        stimulus, description = function(seed + seed_offset)
    words = stimulus.stimulus()
    check_write_lead(words, stimulus.cfg, stimulus.quick)
    print(f"{name}: {len(words)} samples, {len(stimulus.cfg)} writes, {len(stimulus.pulses)} pulses",
          flush=True)
    result = model.run(words, stimulus.cfg, neighbors, keep_detail=True)
    truth = output_truth(stimulus, result)
    pulses = pulse_words(stimulus, result)
    counts = model.counters(result, words)
    summary = {
        "NEIGHBORS": neighbors,
        "stimulus samples": len(words),
        "configuration writes": len(stimulus.cfg),
        "output words": len(result.words),
        "output sweeps": len(result.centres),
        "injected pulses": len(pulses),
    }
    summary.update({f"model count {key}": value for key, value in counts.items()})
    passed = True

    # every written threshold bit must show in the output
    if name in REGISTER_CASES:
        pulses = []
        for index, (at, address, value) in enumerate(stimulus.cfg):
            if (address, value) not in stimulus.probes:
                continue
            for bit in range(8):
                if not (value >> bit) & 1:
                    continue
                cfg = list(stimulus.cfg)
                cfg[index] = (at, address, value & ~(1 << bit))
                other = model.run(words, cfg, neighbors)
                if np.array_equal(np.asarray(other.words), np.asarray(result.words)):
                    print(f"{name}: bit {bit} of the write {value:#x} to {address:#x} changes no output word",
                          flush=True)
                    passed = False
        if passed:
            print(f"{name}: every threshold bit written changes the output", flush=True)

    # every arithmetic fault listed must show in the output, and its blocking pulses serve that alone
    if stimulus.faults:
        pulses = []
    placed = model.lane_offsets(ENERGY_NEIGHBORS)
    for lane, part, centre, cell in stimulus.faults:
        offset = placed[lane]
        if offset not in result.offsets:
            print(f"{name}: NEIGHBORS {neighbors} has no lane at offset {offset:+d}, so the fault in lane {lane} "
                  f"at NEIGHBORS {ENERGY_NEIGHBORS} is not checked", flush=True)
            continue
        target = result.offsets.index(offset)
        source = reference_lane(result.centre(centre).detail, cell, result.offsets)
        if source != target:
            print(f"{name}: at NEIGHBORS {neighbors} sweep {centre} cell {cell} takes its reference from lane "
                  f"{source}, not from offset {offset:+d}, so the fault there is not checked", flush=True)
            continue
        other = run_with_fault(words, stimulus.cfg, energy_fault(target, part), neighbors)
        changed = int(np.sum(np.asarray(other.words) != np.asarray(result.words)))
        print(f"{name}: bit {ENERGY_FAULT_BIT} of lane {target}'s squared {'IQ'[part]} cleared changes "
              f"{changed} output words", flush=True)
        if changed == 0:
            passed = False

    # residue over the injected pulses
    if pulses:
        ratios = model.pulse_ratios(result.words, truth, pulses)
        worst = int(np.argmax(ratios))
        figure = model.decibels(ratios[worst])
        summary["residue_db"] = f"{figure:.2f}"
        count, spill = collateral(result.words, truth, pulses)
        summary["replaced cells outside pulses"] = count
        summary["worst error of those, dB over local clutter"] = f"{spill:.2f}"
        status = "pass" if figure <= PASS_DB else "FAIL"
        print(f"{name}: residue_db {figure:.2f} ({status}, worst of {len(pulses)} pulses at output "
              f"index {pulses[worst] >> 8}, {pulses[worst] & 0xFF} cells)", flush=True)
        print(f"{name}: {count} replaced cells outside pulses, worst error {spill:.2f} dB", flush=True)
        if figure > PASS_DB:
            passed = False
            for ratio, word in zip(ratios, pulses):
                if model.decibels(ratio) > PASS_DB:
                    print(f"{name}: pulse at output index {word >> 8}, {word & 0xFF} cells, "
                          f"{model.decibels(ratio):.2f} dB", flush=True)
                    explain_pulse(result, word, sys.stdout)

    # clean clutter must pass untouched
    if name == "phase180":
        replaced = int(np.sum((result.words >> 30) & 1))
        expected = []
        for centre in result.centres:
            sweep = centre.sweep
            i_values = sweep.samples[:, 0] & 0x7FFF
            q_values = sweep.samples[:, 1] & 0x7FFF
            first = (np.arange(sweep.length) == 0).astype(np.int64) << 31
            expected.append(i_values | (q_values << 15) | first)
        unchanged = np.array_equal(np.concatenate(expected), result.words)
        print(f"{name}: {replaced} cells flagged, output {'equals' if unchanged else 'DIFFERS FROM'} "
              f"the input", flush=True)
        summary["flagged cells"] = replaced
        passed = passed and replaced == 0 and unchanged

    if write:
        write_case(directory, name, description, stimulus, result, truth, pulses, summary)
        print(f"{name}: wrote {directory / name}.*", flush=True)
    return passed, summary


README = """\
Every file in this folder, this one included, is generated by model/gen_cases.py,
except exceptions_reject.sdc. That one is written by hand and holds timing
exceptions that scripts/exception_report.tcl must reject.

The cases are test inputs and expected outputs of the Quanah-IRC block, built
from fixed seeds. Do not edit them by hand. To regenerate all of them, run this
from the repository root:

    python3 model/gen_cases.py

A single case is regenerated with --only NAME. The expected output depends on
NEIGHBORS, and the files here are for NEIGHBORS {neighbors}; use --neighbors N
for another value. The generator exits with an error when a case misses the
residue figure (3.0 dB) or when clean clutter is flagged.

Each case NAME has these files:

    NAME.stim.hex     one receive sample per rx_clk cycle (bit 30: the bench starts
                      a receive reset of 16 samples with this sample)
    NAME.cfg.hex      register writes and the sample index at which each is issued
    NAME.expect.hex   expected output words in order
    NAME.truth.hex    clutter without interference for each output word
    NAME.pulses.hex   first output index and length of each injected pulse
    NAME.txt          description, sizes and the figures from the model

The .hex files start with a comment line and a count line, then the data words.
The model counts in NAME.txt follow the register definitions. Dropped samples
there are those after a sweep's RANGE_CELLS and before the next marker.

To check a case against the model, run python3 model/irc_model.py tests/cases/NAME.
"""


def main():
    parser = argparse.ArgumentParser(description="Generate the Quanah-IRC test cases.")
    parser.add_argument("--only", action="append", choices=sorted(CASES))
    parser.add_argument("--neighbors", type=int, default=4)
    parser.add_argument("--out", type=Path, default=CASE_DIR)
    parser.add_argument("--no-write", action="store_true", help="run the model and report only")
    parser.add_argument("--seed-offset", type=int, default=0,
                        help="shift every seed, to check the figure on other random cases")
    parser.add_argument("--threshold", nargs=2, action="append", default=[],
                        metavar=("REGISTER", "VALUE"), help="override COH_THR, POW_THR, RES_THR or MASK_RADIUS")
    args = parser.parse_args()

    # apply threshold overrides
    names = {"COH_THR": model.COH_THR, "POW_THR": model.POW_THR,
             "RES_THR": model.RES_THR, "MASK_RADIUS": model.MASK_RADIUS}
    for register, value in args.threshold:
        THRESHOLDS[names[register.upper()]] = int(value, 0)

    names = args.only or list(CASES)
    write = not args.no_write
    if write:
        args.out.mkdir(parents=True, exist_ok=True)
        (args.out / "README.txt").write_text(README.format(neighbors=args.neighbors))

    failed = []
    total = 0
    for name in names:
        passed, summary = build(name, args.neighbors, args.out, write, args.seed_offset)
        if name != "fast64":
            total += summary["stimulus samples"]
        if not passed:
            failed.append(name)
    print(f"{total} stimulus samples in the cases other than fast64")
    print(f"{len(names) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
