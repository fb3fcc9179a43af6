#!/usr/bin/env python3
# Pulse residue by scene

import argparse
import importlib.util
import sys
import time
from concurrent.futures import ProcessPoolExecutor, as_completed
from pathlib import Path

import numpy as np

MODEL_DIR = Path(__file__).resolve().parent
REPOSITORY = MODEL_DIR.parent
OUT_DIR = REPOSITORY / "build" / "residue"
LIMIT_DB = 3.0
NEIGHBOR_VALUES = (4, 2)

# nearby-pulse scenes
CLUTTER_DB = (58.0, 62.0)
NOISE_DB = -40.0
STEP_CYCLES = (0.02, 0.5)
LEVELS_DB = (4.8, 6.0, 10.0, 20.0, 40.0)
LENGTH_MAX = 12
FIRST_PULSE_SWEEP = 7
TAIL_SWEEPS = 2
PLACE_TRIES = 20

# A rule keeps pulses that lie within RULE_SWEEPS sweeps of each other at least RULE_CELLS cells apart.
RULE_SWEEPS = (0, 1, 2, 3, 4)
RULE_CELLS = (0, 4, 8, 12, 16, 20, 24)
ISOLATED_RULE = (4, 24)
START = "start"
NEAR_SWEEPS = 4
NEAR_CELLS = 24

# runs
SEED_BASE = 4100
NEARBY_RUNS = {256: (24, 300), 512: (16, 200)}
SPACING_LENGTH = 256
SPACING_RUNS = (12, 300)
START_RUNS = (32, 1000)
WORKLOAD_OFFSETS = 100
FAST64_OFFSETS = 4

GROUPS = ("generated", "workload", "nearby", "start", "spacing")
RISE_FALL = 3 << 28

model = None
cases = None


# model and generator
def load(model_path):
    global model, cases
    if model is not None and getattr(model, "__file__", None) == str(model_path):
        return

    # The generator imports irc_model by name, so the chosen copy is registered under that name first.
    spec = importlib.util.spec_from_file_location("irc_model", model_path)
    module = importlib.util.module_from_spec(spec)
    sys.modules["irc_model"] = module
    spec.loader.exec_module(module)
    sys.modules.pop("gen_cases", None)
    sys.path.insert(0, str(MODEL_DIR))
    import gen_cases
    model, cases = module, gen_cases


# clutter
class Clutter:
    def __init__(self, rng, seed, cells):
        self.seed = seed
        knots = 10 ** (rng.uniform(*CLUTTER_DB, size=cells // 128 + 2) / 20)
        rms = np.interp(np.arange(cells), np.arange(len(knots)) * 128, knots)
        gaussian = rng.standard_normal((2, cells))
        self.amplitude = rms * (gaussian[0] + 1j * gaussian[1]) / np.sqrt(2.0)
        self.noise_rms = rms * 10 ** (NOISE_DB / 20)
        self.step_cycles = rng.uniform(*STEP_CYCLES)

    def sweep(self, number):
        rng = np.random.default_rng([self.seed, number])
        gaussian = rng.standard_normal((2, len(self.amplitude)))
        noise = self.noise_rms * (gaussian[0] + 1j * gaussian[1]) / np.sqrt(2.0)
        return self.amplitude * np.exp(2j * np.pi * self.step_cycles * number) + noise


# pulse placement
def clashes(rule, taken, sweep, begin, end):
    if rule is None:
        return False
    sweeps, gap = rule
    return any(abs(sweep - other) <= sweeps and begin < other_end + gap and other_begin < end + gap
               for other, other_begin, other_end in taken)


def place_pulses(rng, length, sweeps, rule):
    half = length // 2
    taken = []
    placed = []
    for sweep in range(FIRST_PULSE_SWEEP, sweeps - TAIL_SWEEPS):
        for low in (0, half):
            cells = int(rng.integers(1, LENGTH_MAX + 1))
            level = float(rng.choice(LEVELS_DB))
            for _ in range(PLACE_TRIES):
                begin = int(rng.integers(low, low + half - cells + 1))
                if not clashes(rule, taken, sweep, begin, begin + cells):
                    taken.append((sweep, begin, begin + cells))
                    placed.append((sweep, begin, cells, level))
                    break
    return placed


# One pulse every fifth sweep, beginning where the window of cell 0 still reaches it
def place_start_pulses(rng, sweeps):
    placed = []
    for sweep in range(FIRST_PULSE_SWEEP, sweeps - TAIL_SWEEPS, NEAR_SWEEPS + 1):
        cells = int(rng.integers(1, LENGTH_MAX + 1))
        level = float(rng.choice(LEVELS_DB))
        placed.append((sweep, int(rng.integers(0, model.HALF_WINDOW)), cells, level))
    return placed


# stimulus
def build_scene(seed, length, sweeps, rule):
    rng = np.random.default_rng([SEED_BASE, seed, length])
    clutter = Clutter(rng, seed, length)
    if rule == START:
        pulses = place_start_pulses(rng, sweeps)
    else:
        pulses = place_pulses(rng, length, sweeps, rule)
    by_sweep = {}
    for pulse in pulses:
        by_sweep.setdefault(pulse[0], []).append(pulse)

    words = [np.zeros(cases.LEAD_IN, dtype=np.int64)]
    truth = []
    for number in range(sweeps):
        clean = clutter.sweep(number)
        truth_i, truth_q = cases.quantize(clean)
        power = truth_i.astype(float) ** 2 + truth_q.astype(float) ** 2
        signal = clean.copy()

        # add pulses at a random phase per cell
        for _, begin, cells, level in by_sweep.get(number, ()):
            span = model.RESIDUE_SPAN
            local = np.concatenate((power[max(0, begin - span):begin],
                                    power[begin + cells:begin + cells + span]))
            amplitude = np.sqrt(np.mean(local) * 10 ** (level / 10))
            signal[begin:begin + cells] += amplitude * np.exp(1j * rng.uniform(0, 2 * np.pi, cells))

        sample_i, sample_q = cases.quantize(signal)
        sweep_words = (sample_i & 0x3FFF) | ((sample_q & 0x3FFF) << 14)
        sweep_words[0] |= RISE_FALL
        words.append(sweep_words)
        truth.append((truth_i & 0xFFFF) | ((truth_q & 0xFFFF) << 16))

    cfg = [(0, model.CTRL, 1), (0, model.RANGE_CELLS, length)]
    cfg += [(0, address, value) for address, value in cases.THRESHOLDS.items()]
    return np.concatenate(words), cfg, truth, pulses, clutter.step_cycles


# residue of every pulse
def cell_range(begin, cells):
    return f"cell {begin}" if cells == 1 else f"cells {begin}-{begin + cells - 1}"


def gaps_to_others(pulses):
    by_sweep = {}
    for index, (sweep, begin, cells, _) in enumerate(pulses):
        by_sweep.setdefault(sweep, []).append((index, begin, begin + cells))
    gaps = np.full((len(pulses), NEAR_SWEEPS + 1), 1 << 20, dtype=np.int64)
    for index, (sweep, begin, cells, _) in enumerate(pulses):
        for offset in range(-NEAR_SWEEPS, NEAR_SWEEPS + 1):
            for other, other_begin, other_end in by_sweep.get(sweep + offset, ()):
                if other != index:
                    gap = max(other_begin - begin - cells, begin - other_end)
                    gaps[index, abs(offset)] = min(gaps[index, abs(offset)], gap)
    return gaps


def describe(pulses, index, context):
    sweep, begin, cells, level = pulses[index]
    text = f"{context}, sweep {sweep} {cell_range(begin, cells)} at {level:g} dB"
    others = []
    for other_sweep, other_begin, other_cells, other_level in pulses:
        offset = other_sweep - sweep
        if (other_sweep, other_begin) == (sweep, begin) or abs(offset) > NEAR_SWEEPS:
            continue
        if begin < other_begin + other_cells + NEAR_CELLS and other_begin < begin + cells + NEAR_CELLS:
            others.append((abs(offset), offset, other_begin,
                           f"sweep {offset:+d} {cell_range(other_begin, other_cells)} at {other_level:g} dB"))
    if not others:
        return text + f", nothing within {NEAR_SWEEPS} sweeps and {NEAR_CELLS} cells"
    return text + ", near it " + ", ".join(item[-1] for item in sorted(others))


def measure(result, truth_words, pulse_words, pulses, context):
    ratios = np.asarray(model.pulse_ratios(result.words, truth_words, pulse_words), dtype=float)
    replaced = (np.asarray(result.words) >> 30) & 1
    untouched = np.array([not replaced[word >> 8:(word >> 8) + (word & 0xFF)].any() for word in pulse_words])
    return {
        "ratios": ratios,
        "untouched": untouched,
        "gaps": gaps_to_others(pulses),
        "begins": np.array([pulse[1] for pulse in pulses]),
        "place": describe(pulses, int(np.argmax(ratios)), context),
    }


def run_scene(seed, length, sweeps, rule):
    words, cfg, truth, pulses, step = build_scene(seed, length, sweeps, rule)
    results = {}
    for neighbors in NEIGHBOR_VALUES:
        result = model.run(words, cfg, neighbors)
        starts = {}
        truth_words = []
        for centre in result.centres:
            if centre.sweep.written != length:
                raise RuntimeError(f"seed {seed}: sweep {centre.sweep.number} is not complete")
            starts[centre.sweep.number] = centre.first_word
            truth_words.append(truth[centre.sweep.number])
        pulse_words = [((starts[sweep] + begin) << 8) | cells for sweep, begin, cells, _ in pulses]
        results[neighbors] = measure(result, np.concatenate(truth_words), pulse_words, pulses,
                                     f"seed {seed}, step {step:.3f} cycles")
    return results


# The generator's own cases, measured as it measures them. Register and fault cases take no figure.
def run_case(name, offset):
    function, seed = cases.CASES[name]
    results = {}
    for neighbors in NEIGHBOR_VALUES:
        if name in cases.SIZED_CASES:
            stimulus, _ = function(seed + offset, neighbors)
        else:
            stimulus, _ = function(seed + offset)
        if not stimulus.pulses or stimulus.faults:
            return {}
        words = stimulus.stimulus()
        result = model.run(words, stimulus.cfg, neighbors)
        truth = cases.output_truth(stimulus, result)
        pulse_words = cases.pulse_words(stimulus, result)

        # find the output sweep and cell of each pulse
        pulses = []
        for word, (_, pulse, _) in zip(pulse_words, stimulus.pulses):
            index = word >> 8
            centre = next(centre for centre in result.centres
                          if centre.first_word <= index < centre.first_word + centre.sweep.length)
            pulses.append((centre.sweep.number, index - centre.first_word, pulse.length, pulse.level_db))
        results[neighbors] = measure(result, truth, pulse_words, pulses, f"case {name}, seed offset {offset}")
    return results


# scenes and their tasks
def scene_list(groups):
    scenes = []
    if "generated" in groups:
        names = [name for name in cases.CASES if name not in cases.REGISTER_CASES]
        scenes.append(("generated cases", "generated", [("case", name, 0) for name in names]))
    if "workload" in groups:
        scenes.append((f"workload, {WORKLOAD_OFFSETS} seeds", "generated",
                       [("case", "workload", offset) for offset in range(WORKLOAD_OFFSETS)]))
        scenes.append((f"fast64, {FAST64_OFFSETS} seeds", "generated",
                       [("case", "fast64", offset) for offset in range(FAST64_OFFSETS)]))
    if "nearby" in groups:
        for length, (seeds, sweeps) in NEARBY_RUNS.items():
            scenes.append((f"nearby, {length} cells", "nearby",
                           [("scene", seed, length, sweeps, None) for seed in range(seeds)]))
    if "start" in groups:
        seeds, sweeps = START_RUNS
        scenes.append((f"isolated, first {model.HALF_WINDOW} cells", "start",
                       [("scene", 200 + seed, SPACING_LENGTH, sweeps, START) for seed in range(seeds)]))
    if "spacing" in groups:
        seeds, sweeps = SPACING_RUNS
        for rule in [(s, c) for s in RULE_SWEEPS for c in RULE_CELLS]:
            tasks = [("scene", 100 + seed, SPACING_LENGTH, sweeps, rule) for seed in range(seeds)]
            name = f"{rule[0]} sweeps {rule[1]} cells"
            if rule == ISOLATED_RULE:
                name = f"isolated, {SPACING_LENGTH} cells"
            scenes.append((name, "spacing", tasks, rule))
    return scenes


def run_task(task, model_path):
    load(model_path)
    if task[0] == "case":
        return run_case(*task[1:])
    return run_scene(*task[1:])


# summary
def in_order(parts):
    return [part for _, part in sorted(parts, key=lambda item: item[0])]


def pool(parts):
    return {key: np.concatenate([part[key] for part in parts]) for key in ("ratios", "untouched", "gaps", "begins")}


def summarize(parts):
    pooled = pool(parts)
    ratios = pooled["ratios"]
    near = (pooled["gaps"] < NEAR_CELLS).any(axis=1)
    return {
        "pulses": len(ratios),
        "near": int(near.sum()),
        "within": float(np.mean(ratios <= 10 ** (LIMIT_DB / 10))),
        "above": int(np.sum(ratios > 10 ** (LIMIT_DB / 10))),
        "untouched": int(pooled["untouched"].sum()),
        "median": model.decibels(float(np.percentile(ratios, 50))),
        "p99": model.decibels(float(np.percentile(ratios, 99))),
        "worst": model.decibels(float(ratios.max())),
        "place": max(parts, key=lambda part: part["ratios"].max())["place"],
    }


HEADER = (f"{'scene':<30} {'N':>2} {'pulses':>6} {'near':>6} {'<=3 dB':>8} {'median':>7} {'p99':>7} "
          f"{'worst':>7} {'>3 dB':>6} {'untouched':>9}")


def row(name, neighbors, figures):
    return (f"{name:<30} {neighbors:>2} {figures['pulses']:>6} {figures['near']:>6} "
            f"{100 * figures['within']:>7.2f}% {figures['median']:>7.2f} {figures['p99']:>7.2f} "
            f"{figures['worst']:>7.2f} {figures['above']:>6} {figures['untouched']:>9}")


def grid(title, figures):
    lines = [title, f"{'sweeps':>6}" + "".join(f"{cells:>8} cells" for cells in RULE_CELLS)]
    for rule_sweeps in RULE_SWEEPS:
        entries = [figures[rule_sweeps, cells] for cells in RULE_CELLS]
        lines.append(f"{rule_sweeps:>6}" + "".join(f"{worst:>8.2f} {above:>4}" for worst, above in entries))

    # find the loosest rule at each sweep spacing whose stricter rules have no pulse above the limit
    held = []
    for rule_sweeps in RULE_SWEEPS:
        for cells in RULE_CELLS:
            stricter = [(s, c) for s in RULE_SWEEPS for c in RULE_CELLS if s >= rule_sweeps and c >= cells]
            if all(figures[rule][1] == 0 for rule in stricter):
                held.append(f"{rule_sweeps} sweeps and {cells} cells")
                break
    lines.append(f"every pulse within {LIMIT_DB:g} dB from: " + (", ".join(held) if held else "none of these"))
    return lines


# Pulses that begin within the window of cell 0 are left out, since they miss the limit even when isolated.
def pulse_grid(parts):
    pooled = pool(parts)
    inside = pooled["begins"] >= model.HALF_WINDOW
    decibels = np.array([model.decibels(ratio) for ratio in pooled["ratios"][inside]])
    figures = {}
    for rule_sweeps in RULE_SWEEPS:
        closest = pooled["gaps"][inside, :rule_sweeps + 1].min(axis=1)
        for cells in RULE_CELLS:
            chosen = decibels[closest >= cells]
            worst = chosen.max() if len(chosen) else float("nan")
            figures[rule_sweeps, cells] = (worst, int(np.sum(chosen > LIMIT_DB)))
    return figures


def report(scenes, parts, model_path):
    summaries = {key: summarize(value) for key, value in parts.items()}
    lines = [f"Pulse residue over local clutter (dB), limit {LIMIT_DB:g} dB, model {model_path}",
             f"near: pulses with another within {NEAR_SWEEPS} sweeps and {NEAR_CELLS} cells, "
             f"untouched: pulses with no cell replaced", "", HEADER]
    places = []
    for index, (name, kind, *rest) in enumerate(scenes):
        if kind == "spacing" and rest[1] != ISOLATED_RULE:
            continue
        for neighbors in NEIGHBOR_VALUES:
            if (index, neighbors) in summaries:
                lines.append(row(name, neighbors, summaries[index, neighbors]))
                places.append(f"{name}, NEIGHBORS {neighbors}: {summaries[index, neighbors]['place']}")

    # tabulate the rules by scene and by each pulse's own surroundings
    spacing = [(index, rest[1]) for index, (_, kind, *rest) in enumerate(scenes) if kind == "spacing"]
    if spacing:
        lines += ["", "scenes by spacing rule", "", HEADER.replace("scene", "rule ")]
        for index, rule in spacing:
            for neighbors in NEIGHBOR_VALUES:
                figures = summaries[index, neighbors]
                lines.append(row(f"{rule[0]} sweeps {rule[1]} cells", neighbors, figures))
                if figures["worst"] > LIMIT_DB and rule != ISOLATED_RULE:
                    places.append(f"{rule[0]} sweeps {rule[1]} cells, NEIGHBORS {neighbors}: {figures['place']}")
        for neighbors in NEIGHBOR_VALUES:
            figures = {rule: (summaries[index, neighbors]["worst"], summaries[index, neighbors]["above"])
                       for index, rule in spacing}
            lines += [""] + grid(f"worst residue (dB) and pulses above the limit by scene rule, NEIGHBORS {neighbors}",
                                 figures)
    for neighbors in NEIGHBOR_VALUES:
        chosen = [part for key, value in parts.items() if key[1] == neighbors
                  and scenes[key[0]][1] in ("nearby", "spacing") for part in value]
        if chosen:
            count = sum(int(np.sum(part["begins"] >= model.HALF_WINDOW)) for part in chosen)
            title = (f"the same for the {count} pulses of the nearby and spacing scenes that begin at cell "
                     f"{model.HALF_WINDOW} or later, by their own surroundings, NEIGHBORS {neighbors}")
            lines += [""] + grid(title, pulse_grid(chosen))
    return lines + ["", "worst pulse of each scene"] + places


def main():
    parser = argparse.ArgumentParser(description="Residue of injected pulses in scenes of isolated and nearby pulses.")
    parser.add_argument("--model", type=Path, default=MODEL_DIR / "irc_model.py",
                        help="reference model file, for example a changed copy")
    parser.add_argument("--out", type=Path, default=OUT_DIR)
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, 5))
    parser.add_argument("--groups", default=",".join(GROUPS), help=f"comma-separated subset of {', '.join(GROUPS)}")
    args = parser.parse_args()

    start = time.time()
    model_path = args.model.resolve()
    load(model_path)
    groups = set(args.groups.split(","))
    unknown = groups - set(GROUPS)
    if unknown:
        parser.error(f"unknown group {', '.join(sorted(unknown))}")
    print(f"residue: model {model_path}, NEIGHBORS {', '.join(map(str, NEIGHBOR_VALUES))}, {args.jobs} workers",
          flush=True)
    scenes = scene_list(groups)

    # run every task of every scene
    parts = {}
    with ProcessPoolExecutor(max_workers=args.jobs) as workers:
        futures = {}
        for scene_index, (_, _, tasks, *_) in enumerate(scenes):
            for position, task in enumerate(tasks):
                futures[workers.submit(run_task, task, model_path)] = (scene_index, position)
        left = {index: len(scene[2]) for index, scene in enumerate(scenes)}
        for future in as_completed(futures):
            scene_index, position = futures[future]
            for neighbors, part in future.result().items():
                parts.setdefault((scene_index, neighbors), []).append((position, part))
            left[scene_index] -= 1
            if left[scene_index] == 0:
                text = ", ".join(f"worst {summarize(in_order(parts[scene_index, n]))['worst']:.2f} dB "
                                 f"at NEIGHBORS {n}" for n in NEIGHBOR_VALUES)
                print(f"residue: {scenes[scene_index][0]}: {text} ({time.time() - start:.0f} s)", flush=True)

    # Tasks finish in any order, so their parts are sorted back into task order for a repeatable report.
    lines = report(scenes, {key: in_order(value) for key, value in parts.items()}, model_path)
    lines += ["", f"run time {time.time() - start:.0f} s"]
    args.out.mkdir(parents=True, exist_ok=True)
    table = args.out / "residue_scenes.txt"
    table.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"residue: wrote {table}", flush=True)


if __name__ == "__main__":
    main()
