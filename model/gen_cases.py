#!/usr/bin/env python3
"""Writes the test cases of Oronsay-VU into tests/cases."""

import argparse
import os
import sys

import numpy as np

import scene
from vu_model import CHIRPS, FOLDS, MANTISSA_WIDTH, Model, beam_word, west_word


class Case:
    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)
        self.values_i = []
        self.values_q = []
        self.flags = []
        self.configs = []
        self.expected = []
        self.running = 0

    def add_bins(self, content, first):
        value_i, value_q = scene.quantise(content)
        flags = np.zeros(value_i.shape, dtype=bool)
        if first:
            flags[0, 0] = True
        self.values_i.append(value_i)
        self.values_q.append(value_q)
        self.flags.append(flags)

    def beam(self, content, length, walk, enable=1, first=True, items=()):
        self.configs.append((enable, length, walk))
        # targets that stay inside their beam, which starts on time and runs to length
        for position, fold, *_ in items:
            reach = abs(fold) * scene.walk_bins(walk) * 64
            if position - reach >= 0 and position + reach <= len(content) - 1:
                self.expected.append((self.running + int(np.floor(position + 0.5)), fold))
        if enable:
            self.running += len(content)
        self.add_bins(content, first)

    def loose(self, content):
        self.add_bins(content, first=False)

    def bins(self):
        return sum(len(part) for part in self.values_i)

    def flag(self, bin_index, chirp):
        done = 0
        for flags in self.flags:
            if bin_index < done + len(flags):
                flags[bin_index - done, chirp] = True
                return
            done += len(flags)
        raise IndexError("no such bin")

    def stream(self):
        return (np.concatenate(self.values_i).ravel(),
                np.concatenate(self.values_q).ravel(),
                np.concatenate(self.flags).ravel())


def targets(bins, walk, items, rng=None, sigma=0.0):
    """items: (position, fold, doppler, amplitude, phase)."""
    content = np.zeros((bins, CHIRPS), dtype=complex)
    for position, fold, doppler, amplitude, phase in items:
        content += scene.target(bins, position, fold * scene.walk_bins(walk), doppler, amplitude, phase)
    if sigma:
        content += scene.noise(rng, bins, sigma)
    return content


def random_targets(rng, bins, walk, count, low, high, sigma):
    items = []
    for index in range(count):
        items.append((rng.uniform(-0.5, bins - 0.5), FOLDS[index % 4], int(rng.integers(CHIRPS)),
                      rng.uniform(low, high), rng.uniform(0, 2 * np.pi)))
    return targets(bins, walk, items, rng, sigma)


def workload(taps):
    case = Case(1)
    for walk in (1024, 2048, 1536):
        case.beam(random_targets(case.rng, 16, walk, 6, 500, 6000, 40), 16, walk)
    return case, None


def weak(taps):
    case = Case(2)
    items = [(2 + 4 * index, fold, 11 + 29 * index, 3 + index, 0.7 * index) for index, fold in enumerate(FOLDS)]
    case.beam(targets(16, 1024, items), 16, 1024, items=items)
    items = [(1.5 + 4 * index, fold, 120 - 17 * index, 4, 1.1 * index) for index, fold in enumerate(FOLDS)]
    case.beam(targets(16, 2048, items), 16, 2048, items=items)
    return case, None


def migrate(taps):
    case = Case(3)
    fractions = (0.0, 0.25, 0.5, 0.75)
    for number, walk in enumerate((1024, 2048, 3072, 512, 4096, 700)):
        items = []
        for index, fold in enumerate(FOLDS):
            position = 1.5 + 4 * index + fractions[(index + number) % 4]
            items.append((position, fold, int(case.rng.integers(CHIRPS)), case.rng.uniform(2000, 8000),
                          case.rng.uniform(0, 2 * np.pi)))
        case.beam(targets(16, walk, items, case.rng, 8), 16, walk, items=items)
    return case, None


def fullscale(taps):
    case = Case(4)
    dopplers = (0, 1, 15, 16, 31, 32, 33, 48, 63, 64, 65, 95, 96, 112, 126, 127)
    content = np.array([(-1) ** b * scene.tone(doppler, np.pi / 4 * b) for b, doppler in enumerate(dopplers)])
    case.beam(content, 16, 0)
    content = np.array([(-1) ** b * scene.tone(32, np.pi / 4) for b in range(16)])
    case.beam(content, 16, 3000)
    for items in ([(7.0, 2, 45, 32767, 0.3)], [(8.5, -1, 100, 32767, 2.0)]):
        case.beam(targets(16, 1024, items), 16, 1024, items=items)
    return case, None


def framing(taps):
    case = Case(5)

    def content(bins, walk):
        return random_targets(case.rng, bins, walk, 2, 1000, 4000, 20)

    # samples before the first beam are discarded
    case.loose(content(1, 0))
    case.beam(content(16, 1024), 16, 1024)
    # early west_first after five bins
    case.beam(content(5, 2048), 16, 2048)
    # length below the minimum, west_first on chirp 37 of its third bin
    case.beam(content(8, 512), 5, 512)
    case.flag(1 + 16 + 5 + 2, 37)
    # missing west_first, cut early by a disabled beam
    case.beam(content(7, 1536), 12, 1536, first=False)
    case.beam(content(8, 0), 8, 0, enable=0)
    case.beam(content(8, 3072), 8, 3072)

    def check(model, result):
        assert result["error"]
        assert len(result["beams"]) == 6
        assert result["windows"] == 16 + 5 + 8 + 7 + 8

    return case, check


def zeros(taps):
    case = Case(6)
    model = Model(taps)
    walk = 65535
    window = 9

    case.beam(np.zeros((8, CHIRPS)), 8, 1024)
    case.beam(random_targets(case.rng, 8, 0, 4, 1000, 5000, 30), 8, 0)

    # folds -1, +1 and +2 read one lane at the low clamp only, 64 chirps apart
    low_lane = 3 + model.phase_min
    chirp = np.arange(CHIRPS)
    active = ((chirp >= 4) & (chirp < 60)) | ((chirp >= 68) & (chirp < 124))
    for attempt in range(100):
        half = scene.noise(case.rng, 1, 3000)[0, :64]
        samples = np.concatenate([half, half]) * active
        three_way = np.zeros((16, CHIRPS), dtype=complex)
        three_way[window - 3 + low_lane] = samples
        value_i, value_q = scene.quantise(three_way)
        lanes_i = value_i[window - 3:window + 5][None]
        lanes_q = value_q[window - 3:window + 5][None]
        winners, scores, _, _ = model.process_windows(lanes_i, lanes_q, np.array([walk]))
        if scores[0][-1] == scores[0][1] == scores[0][2] > scores[0][0]:
            break
    else:
        raise RuntimeError("no exact three-way tie found")
    case.beam(three_way, 16, walk)

    # folds +1 and +2 read the same lanes at the high clamp
    high_lanes = [3 + model.phase_max + t - model.centre for t in range(taps)]
    two_way = np.zeros((16, CHIRPS), dtype=complex)
    late = chirp >= 68
    for lane in high_lanes:
        two_way[window - 3 + lane] = scene.noise(case.rng, 1, 3000)[0] * late
    case.beam(two_way, 16, walk)

    def check(model, result):
        assert all(s == 0 for s in result["scores"][0].values())
        for row in range(8, 16):
            assert len(set(result["scores"][row].values())) == 1
            assert result["winners"][row] == 0
        row = 16 + window
        scores = result["scores"][row]
        assert scores[-1] == scores[1] == scores[2] > scores[0] and result["winners"][row] == -1
        row = 32 + window
        scores = result["scores"][row]
        assert scores[1] == scores[2] > max(scores[-1], scores[0]) and result["winners"][row] == 1

    return case, check


def ladder(rng, bins):
    """Walk-0 bins, from one sample of one LSB to a full-scale tone, whose
    score exponents climb from 0 to 80 in steps of at most five."""
    content = np.zeros((bins, CHIRPS), dtype=complex)
    sparse = 8
    for row in range(sparse):
        places = rng.choice(CHIRPS, size=1 << row, replace=False)
        content[row, places] = rng.choice((-1, 1, -1j, 1j), size=1 << row)
    amplitudes = np.geomspace(0.7, 32767.0 * np.sqrt(2), bins - sparse)
    for row, amplitude in enumerate(amplitudes, start=sparse):
        content[row] = (scene.tone(int(rng.integers(CHIRPS)), rng.uniform(0, 2 * np.pi), amplitude)
                        + scene.noise(rng, 1, amplitude / 8)[0])
    return content


def near_tie(model, rng, walk, fold, exponent):
    """Eight bins whose window 3 is won by fold over fold 0 with scores of
    the given exponent, at best one LSB apart with fold 0's score even."""
    others = [f for f in FOLDS if f not in (0, fold)]
    doppler = rng.integers(CHIRPS, size=2)
    phase = rng.uniform(0, 2 * np.pi, size=2)
    worst = np.iinfo(np.int64).max

    def score_words(lanes_i, lanes_q):
        walks = np.full(len(lanes_i), walk, dtype=np.int64)
        return {f: np.array(model.fold_outputs(lanes_i, lanes_q, walks, f)[2], dtype=np.int64) for f in FOLDS}

    # twice the margin, plus one while fold 0's score is odd
    def distance(lanes_i, lanes_q):
        scores = score_words(lanes_i, lanes_q)
        difference = scores[fold] - scores[0]
        fits = ((difference > 0) & (np.maximum.reduce([scores[f] for f in others]) < scores[0])
                & (scores[0] >> MANTISSA_WIDTH == exponent))
        return np.where(fits, 2 * difference + (scores[0] & 1), worst)

    def lanes(amplitude, ratio):
        content = (scene.target(8, 3, 0.0, doppler[0], amplitude, phase[0])
                   + scene.target(8, 3, fold * scene.walk_bins(walk), doppler[1], ratio * amplitude, phase[1]))
        value_i, value_q = scene.quantise(content)
        return value_i[None], value_q[None]

    # target amplitude for the exponent, then the ratio at which the scores cross
    amplitude = 8.0 * 2.0 ** ((exponent - 33) / 4)
    for _ in range(4):
        low, high = 0.3, 3.0
        for _ in range(30):
            middle = (low + high) / 2
            scores = score_words(*lanes(amplitude, middle))
            if scores[fold][0] > scores[0][0]:
                high = middle
            else:
                low = middle
        reached = int(score_words(*lanes(amplitude, high))[0][0] >> MANTISSA_WIDTH)
        if reached == exponent:
            break
        amplitude *= 2.0 ** ((exponent - reached) / 4)
    best_i, best_q = lanes(amplitude, high)
    best = distance(best_i, best_q)[0]

    # Greedy search over single-sample changes of every size, in lanes 1 to 5
    # that the folds read at walk 1024. Changes of one LSB move only the small
    # terms and large ones move the peak terms by a whole step of q, so both
    # are needed to close the gap.
    batch = 128
    for _ in range(300):
        if best <= 2:
            break
        trial_i = np.repeat(best_i, batch, axis=0)
        trial_q = np.repeat(best_q, batch, axis=0)
        sizes = np.rint(2.0 ** rng.uniform(0, np.log2(max(4.0, amplitude / 2)), size=batch)).astype(np.int64)
        lane = rng.integers(1, 6, size=batch)
        chirp = rng.integers(CHIRPS, size=batch)
        rows = np.arange(batch)
        trial_i[rows, lane, chirp] += rng.integers(-sizes, sizes + 1)
        trial_q[rows, lane, chirp] += rng.integers(-sizes, sizes + 1)
        np.clip(trial_i, -32768, 32767, out=trial_i)
        np.clip(trial_q, -32768, 32767, out=trial_q)
        found = distance(trial_i, trial_q)
        pick = int(np.argmin(found))
        if found[pick] < best:
            best = found[pick]
            best_i = trial_i[pick:pick + 1]
            best_q = trial_q[pick:pick + 1]
    if best == worst:
        raise RuntimeError(f"no near tie of folds {fold} and 0 at exponent {exponent}")
    return best_i[0] + 1j * best_q[0], int(best) // 2


def ties(taps):
    case = Case(8)
    model = Model(taps)
    walk = 1024
    bins = 32

    case.beam(ladder(case.rng, bins), bins, 0)

    exponents = (16, 17, 18, 19, 21, 25, 29, 31, 32, 33, 34, 35, 37, 41, 45, 49, 53, 57, 61, 65, 69, 73, 77)
    plan = [((-1, 1, 2)[index % 3], exponent) for index, exponent in enumerate(exponents)]
    blocks = []
    margins = []
    for fold, exponent in plan:
        content, margin = near_tie(model, case.rng, walk, fold, exponent)
        blocks.append(content)
        margins.append(margin)
    case.beam(np.concatenate(blocks), 8 * len(blocks), walk)

    def check(model, result):
        for row in range(bins):
            assert len(set(result["scores"][row].values())) == 1 and result["winners"][row] == 0
        for block, (fold, exponent) in enumerate(plan):
            scores = result["scores"][bins + 8 * block + 3]
            assert scores[0] >> MANTISSA_WIDTH == exponent
            assert max(scores[f] for f in FOLDS if f not in (0, fold)) < scores[0]
            assert scores[fold] - scores[0] == margins[block]
        print(f"ties        near-tie margins in score LSBs {margins}")

    return case, check


def long_beams(taps):
    case = Case(7)
    for length, walk in ((8, 1024), (1000, 1536), (1024, 2048)):
        count = max(1, length // 50)
        content = scene.noise(case.rng, length, 3)
        for index in range(count):
            position = case.rng.uniform(1, length - 2)
            content += scene.target(length, position, FOLDS[index % 4] * scene.walk_bins(walk),
                                    int(case.rng.integers(CHIRPS)), case.rng.uniform(100, 2000),
                                    case.rng.uniform(0, 2 * np.pi))
        case.beam(content, length, walk)
    return case, None


CASES = {
    "workload": workload,
    "weak": weak,
    "migrate": migrate,
    "fullscale": fullscale,
    "framing": framing,
    "zeros": zeros,
    "ties": ties,
    "long_beams": long_beams,
}


HEADER = "// generated by model/gen_cases.py, do not edit\n"


def write_lines(path, words, digits):
    with open(path, "w") as handle:
        handle.write(HEADER + "".join(f"{word:0{digits}x}\n" for word in words))


def generate(name, taps, output):
    case, check = CASES[name](taps)
    model = Model(taps)
    value_i, value_q, flags = case.stream()
    result = model.run_stream(value_i, value_q, flags, case.configs)
    if check:
        check(model, result)
    for window, fold in case.expected:
        assert result["winners"][window] == fold, f"{name}: window {window} won by {result['winners'][window]}, not {fold}"

    entries, _, _ = model.frame(flags, case.configs)
    starts = [index * CHIRPS for index, entry in enumerate(entries) if entry is not None and entry[1] == 0]

    folder = os.path.join(output, name)
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "west.hex"),
                [west_word(f, int(i), int(q)) for f, i, q in zip(flags, value_i, value_q)], 9)
    write_lines(os.path.join(folder, "beams.hex"), [beam_word(*config) for config in case.configs], 7)
    write_lines(os.path.join(folder, "starts.hex"), starts, 5)
    write_lines(os.path.join(folder, "east.hex"), result["east"], 12)
    write_lines(os.path.join(folder, "meta.hex"),
                [len(flags), len(result["east"]), len(case.configs), int(result["error"])], 1)

    folds = {fold: result["winners"].count(fold) for fold in FOLDS}
    print(f"{name:11s} {case.bins():5d} bins {len(flags):7d} samples {result['windows']:5d} windows "
          f"{len(case.configs):2d} beams error {int(result['error'])} winners {folds}")


def main():
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=2)
    parser.add_argument("--output", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    for name in args.cases:
        generate(name, args.taps, args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
