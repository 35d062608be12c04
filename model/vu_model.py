"""Bit-accurate reference model of Oronsay-VU.

Arrays hold one window per row and one chirp or Doppler bin per column.
Every intermediate word is checked against the width that the hardware
gives it, and a value that does not fit raises OverflowError.
"""

import numpy as np

import gen_tables

CHIRPS = 128
LANES = 8
FOLDS = (-1, 0, 1, 2)
TIE_ORDER = (0, -1, 1, 2)
MIN_LENGTH = 8
MAX_LENGTH = 1024
RESAMPLER_WIDTH = 21
FFT_INPUT_WIDTH = 21
FFT_OUTPUT_WIDTH = 28
SPECTRUM_WIDTH = 19
ACCUMULATOR_WIDTH = 118
MANTISSA_WIDTH = 25


def check_width(values, width, name):
    values = np.asarray(values)
    if values.size == 0:
        return
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if values.min() < low or values.max() > high:
        raise OverflowError(f"{name} does not fit {width} bits")


def bit_length(values):
    # exact for values below 2^53
    return np.frexp(values.astype(np.float64))[1].astype(np.int64)


def clamp_length(length):
    return min(max(length, MIN_LENGTH), MAX_LENGTH)


class Model:
    def __init__(self, taps=2, flip_rotation=False, alternation=True, exponent_bits=7):
        if taps not in gen_tables.TAPS_SUPPORTED:
            raise ValueError(f"TAPS {taps} is not supported")
        self.taps = taps
        self.centre = (taps - 1) // 2
        self.phase_min = self.centre - 3
        self.phase_max = 4 - (taps - 1 - self.centre)
        self.alternation = alternation
        self.exponent_bits = exponent_bits

        self.coef = np.array([gen_tables.coefficients(taps, p) for p in range(32)], dtype=np.int64)
        rotation = np.array([gen_tables.rotation(p) for p in range(32)], dtype=np.int64)
        self.rot_cos = rotation[:, 0]
        self.rot_sin = -rotation[:, 1] if flip_rotation else rotation[:, 1]
        twiddle = np.array([gen_tables.twiddle(e) for e in range(128)], dtype=np.int64)
        self.tw_cos = twiddle[:, 0]
        self.tw_sin = twiddle[:, 1]

    # resampler

    def shift(self, walks, fold):
        chirp = np.arange(CHIRPS, dtype=np.int64) - 64
        shift = fold * np.asarray(walks, dtype=np.int64)[:, None] * chirp[None, :]
        low = self.phase_min << 16
        high = ((self.phase_max + 1) << 16) - 1
        return np.clip(shift, low, high)

    def resample(self, lanes_i, lanes_q, walks, fold):
        check_width(lanes_i, 16, "lane I")
        check_width(lanes_q, 16, "lane Q")
        shift = self.shift(walks, fold)
        whole = shift >> 16
        phase = (shift >> 11) & 31

        acc_i = np.zeros(shift.shape, dtype=np.int64)
        acc_q = np.zeros(shift.shape, dtype=np.int64)
        for tap in range(self.taps):
            lane = (3 + whole + tap - self.centre)[:, None, :]
            x_i = np.take_along_axis(lanes_i, lane, axis=1)[:, 0, :]
            x_q = np.take_along_axis(lanes_q, lane, axis=1)[:, 0, :]
            weight = self.coef[phase, tap]
            if self.alternation and (tap - self.centre) % 2:
                weight = -weight
            acc_i += weight * x_i
            acc_q += weight * x_q

        v_i = (acc_i + (1 << 9)) >> 10
        v_q = (acc_q + (1 << 9)) >> 10
        check_width(v_i, RESAMPLER_WIDTH, "resampler v I")
        check_width(v_q, RESAMPLER_WIDTH, "resampler v Q")

        rot_cos = self.rot_cos[phase]
        rot_sin = self.rot_sin[phase]
        y_i = (v_i * rot_cos - v_q * rot_sin + (1 << 13)) >> 14
        y_q = (v_i * rot_sin + v_q * rot_cos + (1 << 13)) >> 14
        check_width(y_i, RESAMPLER_WIDTH, "resampler y I")
        check_width(y_q, RESAMPLER_WIDTH, "resampler y Q")
        return y_i, y_q

    # doppler fft

    def rotate(self, x_i, x_q, exponent, width):
        w_c = self.tw_cos[exponent % 128]
        w_s = self.tw_sin[exponent % 128]
        z_i = (x_i * w_c - x_q * w_s + (1 << 13)) >> 14
        z_q = (x_i * w_s + x_q * w_c + (1 << 13)) >> 14
        check_width(z_i, width, "twiddle I")
        check_width(z_q, width, "twiddle Q")
        return z_i, z_q

    @staticmethod
    def rotate_w8(x_i, x_q, exponent, width):
        z_i = x_i.copy()
        z_q = x_q.copy()
        one = exponent == 1
        two = exponent == 2
        three = exponent == 3
        z_i = np.where(one, ((x_i + x_q) * 181 + 128) >> 8, z_i)
        z_q = np.where(one, ((x_q - x_i) * 181 + 128) >> 8, z_q)
        z_i = np.where(two, x_q, z_i)
        z_q = np.where(two, -x_i, z_q)
        z_i = np.where(three, ((x_q - x_i) * 181 + 128) >> 8, z_i)
        z_q = np.where(three, ((-x_i - x_q) * 181 + 128) >> 8, z_q)
        check_width(z_i, width, "W8 I")
        check_width(z_q, width, "W8 Q")
        return z_i, z_q

    def dif(self, x_i, x_q, width, size):
        if size == 2:
            out_i = np.stack([x_i[..., 0] + x_i[..., 1], x_i[..., 0] - x_i[..., 1]], axis=-1)
            out_q = np.stack([x_q[..., 0] + x_q[..., 1], x_q[..., 0] - x_q[..., 1]], axis=-1)
            check_width(out_i, width + 1, "stage 7 I")
            check_width(out_q, width + 1, "stage 7 Q")
            return out_i, out_q

        quarter = size // 4
        x_i = x_i.reshape(x_i.shape[:-1] + (4, quarter))
        x_q = x_q.reshape(x_q.shape[:-1] + (4, quarter))

        # first butterfly, delay of two quarters
        a0_i = x_i[..., 0, :] + x_i[..., 2, :]
        a0_q = x_q[..., 0, :] + x_q[..., 2, :]
        a1_i = x_i[..., 1, :] + x_i[..., 3, :]
        a1_q = x_q[..., 1, :] + x_q[..., 3, :]
        b0_i = x_i[..., 0, :] - x_i[..., 2, :]
        b0_q = x_q[..., 0, :] - x_q[..., 2, :]
        b1_i = x_i[..., 1, :] - x_i[..., 3, :]
        b1_q = x_q[..., 1, :] - x_q[..., 3, :]
        for part in (a0_i, a0_q, a1_i, a1_q, b0_i, b0_q, b1_i, b1_q):
            check_width(part, width + 1, f"radix-4 size {size} first butterfly")

        # second butterfly, -j on the odd half; rows are the radix-4 output index
        out_i = np.stack([a0_i + a1_i, b0_i + b1_q, a0_i - a1_i, b0_i - b1_q], axis=-2)
        out_q = np.stack([a0_q + a1_q, b0_q - b1_i, a0_q - a1_q, b0_q + b1_i], axis=-2)
        check_width(out_i, width + 2, f"radix-4 size {size} second butterfly I")
        check_width(out_q, width + 2, f"radix-4 size {size} second butterfly Q")

        exponent = np.outer(np.arange(4), np.arange(quarter))
        if size == 128:
            out_i, out_q = self.rotate(out_i, out_q, exponent, width + 2)
        elif size == 32:
            out_i, out_q = self.rotate(out_i, out_q, 4 * exponent, width + 2)
        else:
            out_i, out_q = self.rotate_w8(out_i, out_q, exponent, width + 2)

        sub_i, sub_q = self.dif(out_i, out_q, width + 2, quarter)
        shape = sub_i.shape[:-2] + (size,)
        return np.swapaxes(sub_i, -1, -2).reshape(shape), np.swapaxes(sub_q, -1, -2).reshape(shape)

    def fft(self, y_i, y_q):
        check_width(y_i, FFT_INPUT_WIDTH, "FFT input I")
        check_width(y_q, FFT_INPUT_WIDTH, "FFT input Q")
        return self.dif(y_i, y_q, FFT_INPUT_WIDTH, CHIRPS)

    # scorer

    def score_sums(self, x_i, x_q):
        big_a = np.abs(x_i)
        big_b = np.abs(x_q)
        if max(big_a.max(initial=0), big_b.max(initial=0)) >= 1 << 27:
            raise OverflowError("scorer magnitude does not fit 27 bits")
        norm = np.maximum(0, bit_length(np.maximum(big_a, big_b)) - 12)
        power = (big_a >> norm) ** 2 + (big_b >> norm) ** 2
        if power.max(initial=0) >= 1 << 25:
            raise OverflowError("scorer power does not fit 25 bits")
        trim = np.maximum(0, bit_length(power) - 16)
        quantised = power >> trim
        square = quantised * quantised
        scale = 2 * (2 * norm + trim)

        sums = []
        for row_square, row_scale in zip(square.tolist(), scale.tolist()):
            total = 0
            for value, amount in zip(row_square, row_scale):
                total += value << amount
            if total >= 1 << ACCUMULATOR_WIDTH:
                raise OverflowError("score accumulator does not fit 118 bits")
            sums.append(total)
        return sums

    def score_word(self, total):
        exponent = max(0, total.bit_length() - MANTISSA_WIDTH)
        mantissa = total >> exponent
        if self.exponent_bits == 7 and exponent >= 1 << 7:
            raise OverflowError("score exponent does not fit 7 bits")
        exponent &= (1 << self.exponent_bits) - 1
        return (exponent << MANTISSA_WIDTH) | mantissa

    def score(self, x_i, x_q):
        return [self.score_word(total) for total in self.score_sums(x_i, x_q)]

    # spectrum buffer and selector

    @staticmethod
    def spectrum(x_i, x_q):
        check_width(x_i, FFT_OUTPUT_WIDTH, "FFT output I")
        check_width(x_q, FFT_OUTPUT_WIDTH, "FFT output Q")
        high = (1 << (SPECTRUM_WIDTH - 1)) - 1
        low = -(1 << (SPECTRUM_WIDTH - 1))
        return (np.clip((x_i + (1 << 8)) >> 9, low, high),
                np.clip((x_q + (1 << 8)) >> 9, low, high))

    @staticmethod
    def select(scores):
        """scores maps fold to score word; returns the winning fold."""
        best = TIE_ORDER[0]
        for fold in TIE_ORDER[1:]:
            if scores[fold] > scores[best]:
                best = fold
        return best

    # windows

    def fold_outputs(self, lanes_i, lanes_q, walks, fold):
        y_i, y_q = self.resample(lanes_i, lanes_q, walks, fold)
        x_i, x_q = self.fft(y_i, y_q)
        return x_i, x_q, self.score(x_i, x_q)

    def process_windows(self, lanes_i, lanes_q, walks, chunk=256):
        """Returns winner folds, per-fold scores and the winners' 19-bit spectra."""
        winners = []
        scores = []
        spec_i = []
        spec_q = []
        for start in range(0, len(walks), chunk):
            part = slice(start, start + chunk)
            outputs = {fold: self.fold_outputs(lanes_i[part], lanes_q[part], walks[part], fold)
                       for fold in FOLDS}
            for row in range(len(walks[part])):
                row_scores = {fold: outputs[fold][2][row] for fold in FOLDS}
                winner = self.select(row_scores)
                x_i, x_q, _ = outputs[winner]
                s_i, s_q = self.spectrum(x_i[row], x_q[row])
                winners.append(winner)
                scores.append(row_scores)
                spec_i.append(s_i)
                spec_q.append(s_q)
        return winners, scores, spec_i, spec_q

    # stream framing

    @staticmethod
    def frame(flags, configs):
        """Splits the west stream into beams.

        flags holds west_first per sample; configs lists (enable, length, walk)
        in the order the beams start. Returns one entry per input bin, the
        beams that started, and the final framing error.
        """
        flags = np.asarray(flags, dtype=bool)
        if flags.size % CHIRPS:
            raise ValueError("the stream must hold whole bins")
        bins = flags.reshape(-1, CHIRPS)
        beams = []
        entries = []
        error = False
        open_beam = None
        for flag_row in bins:
            if flag_row[1:].any():
                error = True
            start = False
            if flag_row[0]:
                if open_beam is not None and open_beam["received"] < open_beam["length"]:
                    error = True
                start = True
            elif open_beam is not None and open_beam["received"] == open_beam["length"]:
                error = True
                start = True
            if start:
                if len(beams) == len(configs):
                    raise ValueError("the stream starts more beams than configs lists")
                enable, length, walk = configs[len(beams)]
                open_beam = {
                    "index": len(beams),
                    "enable": bool(enable),
                    "length": clamp_length(length),
                    "walk": walk,
                    "received": 0,
                }
                beams.append(open_beam)
            if open_beam is None:
                entries.append(None)
                continue
            entries.append((open_beam["index"], open_beam["received"]))
            open_beam["received"] += 1
        if len(beams) != len(configs):
            raise ValueError("configs lists beams that never start")
        return entries, beams, error

    def windows(self, samples_i, samples_q, flags, configs):
        """Lane arrays, walks and bin numbers of every window that the reader starts."""
        entries, beams, error = self.frame(flags, configs)
        bins_i = np.asarray(samples_i, dtype=np.int64).reshape(-1, CHIRPS)
        bins_q = np.asarray(samples_q, dtype=np.int64).reshape(-1, CHIRPS)

        # running bin numbers, enabled beams only
        source = []
        beam_of = []
        position = []
        for index, entry in enumerate(entries):
            if entry is None or not beams[entry[0]]["enable"]:
                continue
            source.append(index)
            beam_of.append(entry[0])
            position.append(entry[1])
        count = len(source)

        lanes_index = np.full((count, LANES), len(bins_i), dtype=np.int64)
        ready = []
        for r in range(count):
            beam = beams[beam_of[r]]
            needed = r + min(4, beam["length"] - 1 - position[r])
            ready.append(needed < count)
            for lane in range(LANES):
                b = r - 3 + lane
                if 0 <= b < count and beam_of[b] == beam_of[r]:
                    lanes_index[r, lane] = source[b]
        # the reader takes windows in order
        read = 0
        while read < count and ready[read]:
            read += 1

        padded_i = np.vstack([bins_i, np.zeros((1, CHIRPS), dtype=np.int64)])
        padded_q = np.vstack([bins_q, np.zeros((1, CHIRPS), dtype=np.int64)])
        lanes_i = padded_i[lanes_index[:read]]
        lanes_q = padded_q[lanes_index[:read]]
        walks = np.array([beams[beam_of[r]]["walk"] for r in range(read)], dtype=np.int64)
        return lanes_i, lanes_q, walks, beams, error

    def run_stream(self, samples_i, samples_q, flags, configs):
        lanes_i, lanes_q, walks, beams, error = self.windows(samples_i, samples_q, flags, configs)
        winners, scores, spec_i, spec_q = self.process_windows(lanes_i, lanes_q, walks)
        east = []
        for winner, s_i, s_q in zip(winners, spec_i, spec_q):
            for k in range(CHIRPS):
                east.append(east_word(int(s_i[k]), int(s_q[k]), winner, k))
        return {
            "east": east,
            "winners": winners,
            "scores": scores,
            "beams": beams,
            "error": error,
            "windows": len(walks),
        }


def east_word(value_i, value_q, fold, doppler):
    mask = (1 << SPECTRUM_WIDTH) - 1
    return ((value_i & mask) << 29) | ((value_q & mask) << 10) | ((fold & 7) << 7) | doppler


def west_word(first, value_i, value_q):
    return (int(first) << 32) | ((value_i & 0xFFFF) << 16) | (value_q & 0xFFFF)


def beam_word(enable, length, walk):
    return (int(enable) << 27) | ((length & 0x7FF) << 16) | (walk & 0xFFFF)
