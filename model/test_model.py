#!/usr/bin/env python3
"""Checks of the reference model. --break injects a known fault."""

import argparse
import sys
import traceback

import numpy as np

import scene
from vu_model import CHIRPS, FOLDS, TIE_ORDER, Model, clamp_length
import gen_tables

WALK = 1024
BEAM = 16
FAULTS = ("rotation", "alternation", "exponent", "twiddle")


def make_model(taps, fault):
    model = Model(taps=taps, alternation=fault != "alternation",
                  exponent_bits=6 if fault == "exponent" else 7)
    if fault == "rotation":
        model.rot_sin = -model.rot_sin
    if fault == "twiddle":
        model.tw_sin = -model.tw_sin
    return model


def one_beam(model, content, walk, length=BEAM):
    value_i, value_q = scene.quantise(content)
    flags = np.zeros(value_i.size, dtype=bool)
    flags[0] = True
    lanes_i, lanes_q, walks, _, _ = model.windows(value_i.ravel(), value_q.ravel(), flags,
                                                  [(1, length, walk)])
    return lanes_i, lanes_q, walks


def peak(spec_i, spec_q):
    magnitude = np.hypot(np.asarray(spec_i, dtype=float), np.asarray(spec_q, dtype=float))
    return int(np.argmax(magnitude)), float(magnitude.max())


def float_scores(model, lanes_i, lanes_q, walks):
    """Scores with exact weights, no rounding and an unbounded sum of |X|^4."""
    lanes = lanes_i.astype(float) + 1j * lanes_q.astype(float)
    result = {}
    for fold in FOLDS:
        shift = model.shift(walks, fold)
        whole = shift >> 16
        phase = (shift >> 11) & 31
        weights = np.array([[float(w) for w in gen_tables.lagrange_weights(model.taps, p / 32)]
                            for p in range(32)])
        total = np.zeros(shift.shape, dtype=complex)
        for tap in range(model.taps):
            lane = (3 + whole + tap - model.centre)[:, None, :]
            sample = np.take_along_axis(lanes, lane, axis=1)[:, 0, :]
            total += (-1) ** (tap - model.centre) * weights[phase, tap] * sample
        y = 16 * total * np.exp(-1j * np.pi * phase / 32)
        spectrum = np.fft.fft(y, axis=1)
        result[fold] = np.sum(np.abs(spectrum) ** 4, axis=1)
    return result


def float_winner(scores, row):
    best = TIE_ORDER[0]
    for fold in TIE_ORDER[1:]:
        if scores[fold][row] > scores[best][row]:
            best = fold
    return best


def check_fft_against_numpy(model):
    # the resampler output stays inside |y| < 1.25 sqrt(2) 2^19
    rng = np.random.default_rng(11)
    rows = 64
    radius = 1.25 * np.sqrt(2) * (1 << 19)
    values = radius * np.sqrt(rng.random((rows, CHIRPS))) * np.exp(2j * np.pi * rng.random((rows, CHIRPS)))
    chirp = np.arange(CHIRPS)
    for row in range(16):
        values[row] = radius * np.exp(2j * np.pi * (row * 8.3 * chirp / CHIRPS + row))
    y_i = np.round(values.real).astype(np.int64)
    y_q = np.round(values.imag).astype(np.int64)
    x_i, x_q = model.fft(y_i, y_q)
    reference = np.fft.fft(y_i + 1j * y_q, axis=1)
    error = np.abs((x_i + 1j * x_q) - reference)
    bound = 2e-4 * np.abs(reference).max(axis=1, keepdims=True) + 64
    assert (error <= bound).all(), f"FFT error {error.max():.1f} exceeds bound"


def check_migrating_targets(model):
    for fold in FOLDS:
        for position in (7.0, 7.25, 7.5, 8.75):
            for doppler in (0, 20, 64, 101):
                content = scene.target(BEAM, position, fold * scene.walk_bins(WALK), doppler, 8000, 0.4)
                lanes_i, lanes_q, walks = one_beam(model, content, WALK)
                row = int(np.floor(position + 0.5))
                winners, _, spec_i, spec_q = model.process_windows(lanes_i[row:row + 1],
                                                                   lanes_q[row:row + 1], walks[row:row + 1])
                where, _ = peak(spec_i[0], spec_q[0])
                assert winners[0] == fold, f"fold {fold} at {position}, bin {doppler}: fold {winners[0]} won"
                assert where == doppler, f"fold {fold} at {position}: peak in bin {where}, not {doppler}"


def check_weak_targets(model):
    for fold in FOLDS:
        for amplitude in (3, 5):
            content = scene.target(BEAM, 8.0, fold * scene.walk_bins(WALK), 37, amplitude, 1.0)
            lanes_i, lanes_q, walks = one_beam(model, content, WALK)
            winners, scores, _, _ = model.process_windows(lanes_i[8:9], lanes_q[8:9], walks[8:9])
            assert scores[0][fold] > 0, f"weak fold {fold} target scored zero"
            assert winners[0] == fold, f"weak fold {fold}, amplitude {amplitude}: fold {winners[0]} won"


def check_full_scale_target(model):
    for fold in FOLDS:
        content = scene.target(BEAM, 8.0, fold * scene.walk_bins(WALK), 45, 32767, 0.1)
        lanes_i, lanes_q, walks = one_beam(model, content, WALK)
        rows = slice(6, 11)
        winners, scores, _, _ = model.process_windows(lanes_i[rows], lanes_q[rows], walks[rows])
        reference = float_scores(model, lanes_i[rows], lanes_q[rows], walks[rows])
        # folds closer than the scorer's precision may swap, an overflow would not
        for row in range(len(winners)):
            best = max(reference[f][row] for f in FOLDS)
            assert reference[winners[row]][row] >= 0.99 * best, \
                f"full-scale fold {fold}, window {6 + row}: fold {winners[row]} won, " \
                f"floating point says {float_winner(reference, row)}"
        assert winners[2] == fold, f"full-scale fold {fold}: fold {winners[2]} won"
        exponent = scores[2][fold] >> 25
        assert exponent >= 64, f"full-scale score exponent {exponent} fits six bits"


def check_midway_target(model):
    # peak of a centred target of this amplitude, in 19-bit units
    amplitude = 8000
    full = amplitude * 16 * CHIRPS / 512
    for fold in FOLDS:
        content = scene.target(BEAM, 7.5, fold * scene.walk_bins(WALK), 90, amplitude, 2.0)
        lanes_i, lanes_q, walks = one_beam(model, content, WALK)
        for row in (7, 8):
            _, _, spec_i, spec_q = model.process_windows(lanes_i[row:row + 1], lanes_q[row:row + 1],
                                                         walks[row:row + 1])
            where, height = peak(spec_i[0], spec_q[0])
            assert height > 0.55 * full, \
                f"midway fold {fold}, window {row}: peak {height:.0f} of {full:.0f}"
            assert where == 90, f"midway fold {fold}, window {row}: peak in bin {where}"


def check_full_scale_tones(model):
    # every lane carries the tone with the sign of its bin, so the taps add coherently
    chirp_rows = []
    for doppler in range(CHIRPS):
        for step in range(8):
            chirp_rows.append(scene.tone(doppler, np.pi / 4 * step))
    tones = np.array(chirp_rows)
    value_i, value_q = scene.quantise(tones)
    value_i = np.maximum(value_i, -32767)
    value_q = np.maximum(value_q, -32767)
    sign = np.array([(-1) ** lane for lane in range(8)])
    lanes_i = value_i[:, None, :] * sign[None, :, None]
    lanes_q = value_q[:, None, :] * sign[None, :, None]
    for walk in (0, 1024, 5000, 65535):
        walks = np.full(len(tones), walk, dtype=np.int64)
        model.process_windows(lanes_i, lanes_q, walks)
    # signs that meet the interpolation weights, the largest resampler sum
    pattern = np.array([1, 1, -1, -1, 1, 1, -1, -1])
    for offset in range(4):
        rolled = np.roll(pattern, offset)
        walks = np.full(16, 1024, dtype=np.int64)
        lanes_i = np.broadcast_to(np.where(rolled > 0, 32767, -32768)[None, :, None], (16, 8, CHIRPS))
        model.process_windows(lanes_i, -lanes_i - 1, walks)


def check_score_format(model):
    assert model.score_word(0) == 0
    assert model.score_word((1 << 25) - 1) == (1 << 25) - 1
    word = model.score_word(1 << 25)
    assert word >> 25 == 1 and word & ((1 << 25) - 1) == 1 << 24
    word = model.score_word((1 << 117) + 12345)
    assert word >> 25 == 93 and (word >> 24) & 1


def check_selector(model):
    assert model.select({-1: 5, 0: 5, 1: 5, 2: 5}) == 0
    assert model.select({-1: 5, 0: 4, 1: 5, 2: 5}) == -1
    assert model.select({-1: 4, 0: 4, 1: 5, 2: 5}) == 1
    assert model.select({-1: 4, 0: 4, 1: 4, 2: 5}) == 2
    assert model.select({-1: 1 << 25, 0: (1 << 25) - 1, 1: 0, 2: 0}) == -1


def bins_flags(count, firsts, extra=()):
    flags = np.zeros(count * CHIRPS, dtype=bool)
    for b in firsts:
        flags[b * CHIRPS] = True
    for sample in extra:
        flags[sample] = True
    return flags


def check_framing(model):
    frame = model.frame
    configs = [(1, 8, 0), (1, 8, 0)]
    entries, beams, error = frame(bins_flags(17, [1, 9]), configs)
    assert entries[0] is None and entries[1] == (0, 0) and entries[16] == (1, 7) and not error
    # early
    entries, beams, error = frame(bins_flags(11, [0, 3]), configs)
    assert entries[3] == (1, 0) and error
    # missing
    entries, beams, error = frame(bins_flags(16, [0]), configs)
    assert entries[8] == (1, 0) and error
    # west_first away from chirp 0
    entries, beams, error = frame(bins_flags(16, [0, 8], [5 * CHIRPS + 3]), configs)
    assert entries[5] == (0, 5) and error
    assert clamp_length(3) == 8 and clamp_length(2000) == 1024


def check_window_lanes(model):
    # beam 0 cut after 3 bins, beam 1 disabled, beam 2 of 8
    count = 3 + 8 + 8
    value = np.repeat(np.arange(1, count + 1), CHIRPS)
    flags = bins_flags(count, [0, 3, 11])
    configs = [(1, 16, 7), (0, 8, 0), (1, 8, 9)]
    lanes_i, _, walks, _, error = model.windows(value, value, flags, configs)
    # beam 0 waits for bin 3 + 4 of the running count, so all 11 windows are read
    assert len(walks) == 11 and error
    assert list(lanes_i[0, :, 0]) == [0, 0, 0, 1, 2, 3, 0, 0]
    assert list(lanes_i[2, :, 0]) == [0, 1, 2, 3, 0, 0, 0, 0]
    assert list(lanes_i[3, :, 0]) == [0, 0, 0, 12, 13, 14, 15, 16]
    assert list(walks[:4]) == [7, 7, 7, 9]
    # an open beam stops the reader at its last complete window
    lanes_i, _, walks, _, _ = model.windows(value[:8 * CHIRPS], value[:8 * CHIRPS],
                                            bins_flags(8, [0]), [(1, 16, 0)])
    assert len(walks) == 4


CHECKS = [
    check_fft_against_numpy,
    check_migrating_targets,
    check_weak_targets,
    check_full_scale_target,
    check_midway_target,
    check_full_scale_tones,
    check_score_format,
    check_selector,
    check_framing,
    check_window_lanes,
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, choices=gen_tables.TAPS_SUPPORTED, default=2)
    parser.add_argument("--break", dest="fault", choices=FAULTS)
    args = parser.parse_args()
    model = make_model(args.taps, args.fault)

    failed = 0
    for check in CHECKS:
        try:
            check(model)
            print(f"pass  {check.__name__}")
        except (AssertionError, OverflowError) as error:
            failed += 1
            print(f"FAIL  {check.__name__}: {error}")
            traceback.print_exc(limit=1, file=sys.stdout)
    label = f"TAPS={args.taps}" + (f" with fault {args.fault}" if args.fault else "")
    print(f"{len(CHECKS) - failed} of {len(CHECKS)} checks passed, {label}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
