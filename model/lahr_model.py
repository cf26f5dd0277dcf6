#!/usr/bin/env python3
# ===========================================================================
# lahr_model.py   Lahr-RAD reference model
# ===========================================================================
"""Burst synthesis and the detection chain of the Lahr-RAD specification.

The chain follows the specification step by step in floating point.  Every
quantity that the testbench compares is returned with an interval that
covers the arithmetic freedom the specification leaves to the RTL.
"""

import math
from dataclasses import dataclass, field

import numpy as np

from lahr_pulse import pulse, table

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

SAMPLES        = 510
OFFSETS        = 96
BINS           = 8
SYMBOLS        = 103
TRAIN_FIRST    = 44
TRAIN_LENGTH   = 15
TRAIN_CENTRE   = 51
LIST_ENTRIES   = 32
METRIC_MAX     = (1 << 24) - 1
FREQ_UNITS     = 65536

TRAIN_DIBITS   = [(1, 0), (0, 1), (1, 1), (0, 1), (0, 0), (0, 0), (1, 1), (1, 0),
                  (1, 0), (0, 1), (1, 1), (0, 1), (0, 0), (0, 0), (1, 1)]
STEP           = {(0, 0): math.pi / 4, (0, 1): 3 * math.pi / 4,
                  (1, 1): -3 * math.pi / 4, (1, 0): -math.pi / 4}

DEFAULT_CONFIG = {"shift": 6, "threshold": 0x80, "radius": 8, "max_cancel": 4}

# Tolerances of the comparison
METRIC_TOLERANCE   = 0.01     # correlator metric, specification section 7
FILTER_TOLERANCE   = 0.003    # decision filter outputs
GAIN_TOLERANCE     = 0.02     # relative: phase of the filter, loss correction
GAIN_SLACK         = 2        # LSB
FREQ_TOLERANCE     = 1        # units of 2 pi / 65536 per sample

# A subtract pass need only cancel a burst by the specification's depth, so
# every search after one allows that share of the burst's own metric at each
# offset and bin on top of the model's residue, in the search mean and the
# floor.  The metrics themselves are widened only where bursts collide,
# because a burst alone is excluded around its offset and bin.
CANCEL_DEPTH_DB    = 15.0

# Carried into later searches: the RTL is taken to reproduce every integer
# result of the specification's arithmetic, with the model's reading of the
# 7-bit scaling, except where the model's value lies within ROUNDING_MARGIN
# of a rounding step.
ROUND_SLACK        = 0.5      # LSB of a regenerated sample
ROUNDING_MARGIN    = 0.1      # of one step
ANGLE_SLACK        = 0.05     # units of frequency, angle arithmetic

TAP            = np.array(table(), dtype=float) / 1024.0


def step_phasor(dibit):
    return complex(math.cos(STEP[dibit]), math.sin(STEP[dibit]))


def training_reference():
    """t(i), i = 0 .. 14: unit symbols stepping by the training dibits."""
    reference = [1 + 0j]
    for i in range(1, TRAIN_LENGTH):
        reference.append(reference[-1] * step_phasor(TRAIN_DIBITS[i]))
    return np.array(reference)


TRAIN      = training_reference()
TRAIN_CONJ = np.conj(TRAIN)
ROTATION   = np.exp(1j * math.pi / 4 * np.arange(BINS))


def tap(index):
    """Pulse table p(j T/16) for integer j, zero beyond 4 symbols."""
    index = np.abs(np.asarray(index))
    return np.where(index <= 64, TAP[np.minimum(index, 64)], 0.0)


# ---------------------------------------------------------------------------
# Burst synthesis
# ---------------------------------------------------------------------------

@dataclass
class Burst:
    """One transmitted burst as seen on both branches of a carrier."""
    tau:        int                  # T/16 units, symbol k centred at (tau + 16k)/4
    amplitude:  float                # per branch, in sample LSB
    branch_gain: tuple = (1.0, 0.8)  # relative branch amplitudes
    branch_phase: tuple = (0.0, 1.0) # radians
    freq:       float = 0.0          # radians per sample
    dibits:     list = field(default_factory=list)
    start_phase: int = 0             # multiple of pi/4 for symbol 0

    def symbols(self):
        phase = self.start_phase * math.pi / 4
        values = []
        for k in range(SYMBOLS):
            if k > 0:
                phase += STEP[tuple(self.dibits[k])]
            values.append(complex(math.cos(phase), math.sin(phase)))
        return np.array(values)

    def waveform(self, branch):
        """Complex samples 0 .. 509 of one branch, before noise."""
        n = np.arange(SAMPLES)
        symbols = self.symbols()
        centre = (self.tau + 16 * TRAIN_CENTRE) / 4.0
        sum_ = np.zeros(SAMPLES, dtype=complex)
        for k in range(SYMBOLS):
            sum_ += symbols[k] * np.vectorize(pulse)((4 * n - self.tau - 16 * k) / 16.0)
        gain = self.amplitude * self.branch_gain[branch] * np.exp(1j * self.branch_phase[branch])
        return gain * np.exp(1j * self.freq * (n - centre)) * sum_

    def expected_gain(self, branch):
        """Complex gain that the estimator reports, referred to symbol 51."""
        symbol44 = self.symbols()[TRAIN_FIRST]
        n51 = math.floor((self.tau + 16 * TRAIN_CENTRE) / 4.0 + 0.5)
        centre = (self.tau + 16 * TRAIN_CENTRE) / 4.0
        return (self.amplitude * self.branch_gain[branch] * np.exp(1j * self.branch_phase[branch])
                * symbol44 * np.exp(1j * self.freq * (n51 - centre)))


def random_dibits(rng):
    dibits = [tuple(int(b) for b in rng.integers(0, 2, 2)) for _ in range(SYMBOLS)]
    for i in range(TRAIN_LENGTH):
        dibits[TRAIN_FIRST + i] = TRAIN_DIBITS[i]
    return dibits


def bin_frequency(bin_, fraction=0.0):
    """Radians per sample at the centre of a frequency bin, plus a fraction of a bin."""
    signed = bin_ - BINS if bin_ >= BINS // 2 else bin_
    return -(signed + fraction) * math.pi / 80.0


def quantise(values):
    real = np.clip(np.round(values.real), -32768, 32767)
    imag = np.clip(np.round(values.imag), -32768, 32767)
    return real + 1j * imag


# ---------------------------------------------------------------------------
# Correlator
# ---------------------------------------------------------------------------

def reduce8(buffer, shift):
    real = np.clip(np.floor(buffer.real / (1 << shift)), -128, 127)
    imag = np.clip(np.floor(buffer.imag / (1 << shift)), -128, 127)
    return real + 1j * imag


def segment_sums(samples, first, last):
    """S(i) for offsets first .. last, shape (offsets, 3); reads outside are 0."""
    offsets = np.arange(first, last + 1)
    index = offsets[:, None] + 176 + 4 * np.arange(TRAIN_LENGTH)[None, :]
    inside = (index >= 0) & (index < SAMPLES)
    values = np.where(inside, samples[np.clip(index, 0, SAMPLES - 1)], 0)
    return (values * TRAIN_CONJ[None, :]).reshape(len(offsets), 3, 5).sum(axis=2)


def combine(sums):
    """S0 + S1 w^k + S2 w^2k for every bin, shape (offsets, bins)."""
    return (sums[:, 0, None] + sums[:, 1, None] * ROTATION[None, :]
            + sums[:, 2, None] * ROTATION[None, :] ** 2)


def bin_distance(a, b):
    d = abs(a - b) % BINS
    return min(d, BINS - d)


# ---------------------------------------------------------------------------
# Carrier state and search
# ---------------------------------------------------------------------------

@dataclass
class FloorState:
    valid: bool = False
    value: float = 0.0
    low:   float = 0.0
    high:  float = 0.0


class ModelError(Exception):
    """A case whose outcome the model cannot predict with margin."""


@dataclass
class Cancelled:
    offset: int
    bin:    int


def window_sum(values, first, last, segments=1):
    """Sum of values over the training positions of offsets first .. last.

    values is a nonnegative bound per sample; the result has shape (offsets,)
    or (offsets, segments).
    """
    offsets = np.arange(first, last + 1)
    index = offsets[:, None] + 176 + 4 * np.arange(TRAIN_LENGTH)[None, :]
    inside = (index >= 0) & (index < SAMPLES)
    picked = np.where(inside, values[np.clip(index, 0, SAMPLES - 1)], 0.0)
    if segments == 1:
        return picked.sum(axis=1)
    return picked.reshape(len(offsets), 3, 5).sum(axis=2)


class Slack:
    """Per-sample bound on the RTL's stored samples against the model's.

    sys is a coherent bound that adds up in every sum; var is the variance of
    independent rounding, which adds up as a root sum of squares.
    """

    def __init__(self, sys=None, var=None):
        self.sys = np.zeros(SAMPLES) if sys is None else sys
        self.var = np.zeros(SAMPLES) if var is None else var

    def __add__(self, other):
        return Slack(self.sys + other.sys, self.var + other.var)

    def scaled(self, factor):
        return Slack(self.sys * factor, self.var * factor ** 2)

    def window(self, first, last, segments=1):
        return (window_sum(self.sys, first, last, segments)
                + 3 * np.sqrt(window_sum(self.var, first, last, segments)))

    def weighted(self, n, weights):
        inside = (n >= 0) & (n < SAMPLES)
        index = np.clip(n, 0, SAMPLES - 1)
        sys = np.where(inside, self.sys[index], 0.0)
        var = np.where(inside, self.var[index], 0.0)
        return (np.abs(weights) * sys).sum() + 3 * math.sqrt((weights ** 2 * var).sum())


def metric_intervals(buffer, shift, slack):
    """Metric and its interval for every offset and bin.

    slack holds, per branch, how far the RTL's stored samples may lie from
    the model's after the subtract passes so far.
    """
    scale = 1.0 / (1 << shift)
    low = 0.0
    high = 0.0
    nominal = 0.0
    for branch in range(2):
        combined = combine(segment_sums(reduce8(buffer[branch], shift), 0, OFFSETS - 1))
        magnitude = np.abs(combined)
        reduced = slack[branch].scaled(scale)
        crossings = np.minimum(1.0, reduced.sys + np.sqrt(reduced.var))
        spread = np.maximum(reduced.window(0, OFFSETS - 1),
                            2 * np.sqrt(window_sum(crossings, 0, OFFSETS - 1)))
        spread = spread[:, None]
        nominal = nominal + magnitude ** 2
        low = low + np.maximum(magnitude - spread, 0.0) ** 2
        high = high + (magnitude + spread) ** 2
    nominal = np.minimum(nominal, METRIC_MAX)
    low = np.minimum(low * (1 - METRIC_TOLERANCE), METRIC_MAX)
    high = np.minimum(high * (1 + METRIC_TOLERANCE), METRIC_MAX)
    return nominal, low, high


@dataclass
class SearchResult:
    listed:      list          # (offset, bin, metric) strongest first, nominal
    head:        tuple         # the one entry written to the list bank, or None
    count:       int
    count_low:   int
    count_high:  int
    floor:       float
    floor_low:   float
    floor_high:  float
    mean:        float
    mean_low:    float
    mean_high:   float
    metric:      np.ndarray
    metric_low:  np.ndarray
    metric_high: np.ndarray
    best_bin:    np.ndarray
    problem:     str           # why the head depends on the tolerances, or ""
    sure_any:    bool          # some offset is listed whatever the tolerances


def wave_metric(waves, shift):
    """Metric of regenerated waves at every offset and bin, without the
    window's rounding."""
    total = 0.0
    for wave in waves:
        total = total + np.abs(combine(segment_sums(wave / (1 << shift), 0, OFFSETS - 1))) ** 2
    return total


def search(buffer, config, floor, cancelled, slack, margin_checks, residue=0.0, collision=False):
    metric, metric_low, metric_high = metric_intervals(buffer, config["shift"], slack)
    if collision and np.any(residue):
        metric_low = np.maximum(np.sqrt(metric_low) - residue, 0.0) ** 2
        metric_high = np.minimum((np.sqrt(metric_high) + residue) ** 2, METRIC_MAX)
    best_bin = np.argmax(metric, axis=1)
    best = metric[np.arange(OFFSETS), best_bin]
    best_low = metric_low[np.arange(OFFSETS), best_bin]
    best_high = metric_high.max(axis=1)

    # the slack of single metrics averages out over the search
    mean = metric.sum() * 85 / 65536
    spread = 0.05 * (metric_high.sum() - metric_low.sum()) * 85 / 65536
    mean_low = mean * (1 - METRIC_TOLERANCE) - spread
    mean_high = mean * (1 + METRIC_TOLERANCE) + spread + (np.square(residue) * 85 / 65536).sum()
    if floor.valid:
        used, used_low, used_high = floor.value, floor.low, floor.high
    else:
        used, used_low, used_high = mean, mean_low, mean_high

    radius = config["radius"]
    threshold = config["threshold"]

    def excluded(offset, bin_):
        return any(abs(offset - c.offset) <= radius and bin_distance(bin_, c.bin) <= 1
                   for c in cancelled)

    def neighbours(offset):
        return [o for o in range(max(0, offset - radius), min(OFFSETS, offset + radius + 1))
                if o != offset]

    listed = []
    sure = np.zeros(OFFSETS, dtype=bool)
    possible = np.zeros(OFFSETS, dtype=bool)
    reasons = {}
    for offset in range(OFFSETS):
        peak = all(best[offset] > best[o] if o < offset else best[offset] >= best[o]
                   for o in neighbours(offset))
        above = 16 * best[offset] > used * threshold
        clear = not excluded(offset, int(best_bin[offset]))
        if peak and above and clear:
            listed.append((offset, int(best_bin[offset]), best[offset]))

        # the same tests with every metric anywhere in its interval
        bins_possible = [k for k in range(BINS) if metric_high[offset, k] >= best_low[offset]]
        sure_peak = all(best_low[offset] > best_high[o] for o in neighbours(offset))
        sure_above = 16 * best_low[offset] > used_high * threshold
        sure_clear = all(not excluded(offset, k) for k in bins_possible)
        sure[offset] = sure_peak and sure_above and sure_clear
        reasons[offset] = (sure_peak, sure_above, sure_clear)
        maybe_peak = all(best_high[offset] >= best_low[o] for o in neighbours(offset))
        maybe_above = 16 * best_high[offset] > used_low * threshold
        maybe_clear = any(not excluded(offset, k) for k in bins_possible)
        possible[offset] = maybe_peak and maybe_above and maybe_clear

    listed.sort(key=lambda entry: (-entry[2], entry[0]))
    count = min(len(listed), LIST_ENTRIES)

    problem = ""
    if margin_checks:
        try:
            check_head(listed, best_low, best_high, metric_low, metric_high, sure, possible, reasons)
        except ModelError as error:
            problem = str(error)

    head = listed[0] if listed else None
    return SearchResult(listed[:LIST_ENTRIES], head, count, min(int(sure.sum()), LIST_ENTRIES),
                        min(int(possible.sum()), LIST_ENTRIES), used, used_low, used_high,
                        mean, mean_low, mean_high, metric, metric_low, metric_high, best_bin,
                        problem, bool(sure.any()))


def check_head(listed, best_low, best_high, metric_low, metric_high, sure, possible, reasons):
    """The head (or an empty list) must not depend on the tolerances."""
    if not listed:
        if possible.any():
            raise ModelError(f"empty search could list offsets {list(np.nonzero(possible)[0])}")
        return
    offset, bin_, _ = listed[0]
    if not sure[offset]:
        raise ModelError(f"head at offset {offset} is not listed with margin {reasons[offset]}")
    for other in np.nonzero(possible)[0]:
        if other != offset and best_high[other] >= best_low[offset]:
            raise ModelError(f"head at offset {offset} not clear of offset {other}")
    others = [k for k in range(BINS)
              if k != bin_ and metric_high[offset, k] >= metric_low[offset, bin_]]
    if others:
        raise ModelError(f"head bin {bin_} at offset {offset} not clear of bins {others}")


def update_floor(floor, result, loose=False):
    if loose:
        result.mean_low *= 0.25
        result.mean_high *= 4.0
    # The RTL truncates the mean and the quarter step to integers, which
    # loses up to 1 LSB of each per update.
    if floor.valid:
        floor.value += (result.mean - floor.value) / 4
        floor.low += (result.mean_low - floor.low) / 4 - 1
        floor.high += (result.mean_high - floor.high) / 4 + 1
    else:
        floor.valid = True
        floor.value, floor.low, floor.high = result.mean, result.mean_low, result.mean_high


# ---------------------------------------------------------------------------
# Estimator
# ---------------------------------------------------------------------------

def fine_offset(m_minus, m_zero, m_plus):
    """Parabolic peak in T/16; a parabola without a peak goes to the limit
    on the side of the larger neighbour."""
    denominator = 2 * (2 * m_zero - m_minus - m_plus)
    if denominator <= 0:
        return 2.5 if m_plus > m_minus else (-2.5 if m_minus > m_plus else 0.0)
    return 4 * (m_plus - m_minus) / denominator


def fine_step(fraction):
    """fraction rounded half away from zero and limited to -2..2."""
    size = min(math.floor(abs(fraction) + 0.5), 2)
    return -size if fraction < 0 else size


# The timing sums take a diagonal reference symbol, after the bin's turn,
# as (1 + j) times a quarter turn, so it weighs sqrt(2) against an axis
# symbol.
TRAIN_PHASE = np.round(np.angle(TRAIN) / (math.pi / 4)).astype(int) % 8
SQUARE_BITS = 17


def timing_factors(bin_):
    rotation = (bin_ * (np.arange(TRAIN_LENGTH) // 5) - TRAIN_PHASE) % 8
    quarter = 1j ** (rotation // 2)
    return np.where(rotation % 2 == 1, (1 + 1j) * quarter, quarter)


def timing_sums(samples, offset, bin_):
    """Weighted timing sums at offsets o - 1, o and o + 1, reads outside 0."""
    offsets = np.arange(offset - 1, offset + 2)
    index = offsets[:, None] + 176 + 4 * np.arange(TRAIN_LENGTH)[None, :]
    inside = (index >= 0) & (index < SAMPLES)
    values = np.where(inside, samples[np.clip(index, 0, SAMPLES - 1)], 0)
    return (values * timing_factors(bin_)[None, :]).sum(axis=1)


def timing_metrics(sums):
    """m-, m0, m+ as the RTL squares them: every part of every sum shifted
    right by the fewest places (0 to 3) that fit the largest in 18 bits."""
    parts = [int(round(v)) for branch in sums for s in branch for v in (s.real, s.imag)]
    size = 0
    for part in parts:
        size |= part if part >= 0 else -part - 1
    shift = max(0, min(3, size.bit_length() - SQUARE_BITS))
    metrics = []
    for slot in range(3):
        metrics.append(sum((int(round(branch[slot].real)) >> shift) ** 2
                           + (int(round(branch[slot].imag)) >> shift) ** 2 for branch in sums))
    return metrics


def rtl_fine_step(m_minus, m_zero, m_plus):
    """The RTL's rounding of 2 slope / curvature by two comparisons."""
    slope = m_plus - m_minus
    curvature = 2 * m_zero - m_minus - m_plus
    if curvature <= 0:
        size = 0 if slope == 0 else 2
    elif 4 * abs(slope) >= 3 * curvature:
        size = 2
    elif 4 * abs(slope) >= curvature:
        size = 1
    else:
        size = 0
    return -size if slope < 0 else size


def filter_outputs(samples, tau):
    """y(k), k = 0 .. 102: 17 taps at T/4 around the sample nearest each
    symbol instant (tau + 16k)/4, reads outside the half taken as 0."""
    outputs = np.zeros(SYMBOLS, dtype=complex)
    for k in range(SYMBOLS):
        centre = tau + 16 * k
        nearest = math.floor(centre / 4 + 0.5)
        n = np.arange(nearest - 8, nearest + 9)
        inside = (n >= 0) & (n < SAMPLES)
        values = np.where(inside, samples[np.clip(n, 0, SAMPLES - 1)], 0)
        outputs[k] = (values * tap(4 * n - centre)).sum()
    return outputs


def bin_turn(bin_):
    """Phase step per symbol of a signal centred in a frequency bin."""
    signed = bin_ - BINS if bin_ >= BINS // 2 else bin_
    return -signed * math.pi / 20


def decide(outputs, bin_):
    """Dibits 1 .. 102 from both branches' filter outputs, with the bin's
    rotation per symbol taken out."""
    z = np.zeros(SYMBOLS, dtype=complex)
    for branch in range(2):
        y = outputs[branch]
        z[1:] += y[1:] * np.conj(y[:-1])
    z = z * np.exp(-1j * bin_turn(bin_))
    dibits = [(0, 0)] + [(int(z[k].imag < 0), int(z[k].real < 0)) for k in range(1, SYMBOLS)]
    return dibits, z


# The specification scales each branch to 7-bit samples by a power of two
# chosen from the training energy, without fixing the rule.  The model takes
# the shift that brings the training samples' RMS under 32 and accepts the
# shifts one either side that keep the training samples within 7 bits, with
# truncation or rounding.
SEVEN_BIT_VARIANTS = [(d, rounding) for d in (-1, 0, 1) for rounding in (False, True)]
TAP_ENERGY         = float((TAP[0:33:4] ** 2).sum() * 2 - TAP[0] ** 2)


def seven_bit(samples, offset, delta, rounding):
    index = offset + 176 + np.arange(57)
    power = np.mean(samples[index].real ** 2 + samples[index].imag ** 2) / 2
    shift = 0
    while power / 4 ** shift >= 32 ** 2:
        shift += 1
    shift += delta
    if shift < 0:
        return None, 0
    scale = 2.0 ** -shift
    peak = max(np.abs(samples[index].real).max(), np.abs(samples[index].imag).max()) * scale
    if delta != 0 and peak >= 63.5:
        return None, 0
    if rounding:
        real = np.floor(samples.real * scale + 0.5)
        imag = np.floor(samples.imag * scale + 0.5)
    else:
        real = np.floor(samples.real * scale)
        imag = np.floor(samples.imag * scale)
    return np.clip(real, -64, 63) + 1j * np.clip(imag, -64, 63), shift


def measure(outputs):
    """Frequency (radians per sample) and complex gain at symbol 51 from the
    filter outputs of the training symbols."""
    training = outputs[TRAIN_FIRST:TRAIN_FIRST + TRAIN_LENGTH] * TRAIN_CONJ
    sums = training.reshape(3, 5).sum(axis=1)
    z = sums[1] * np.conj(sums[0]) + sums[2] * np.conj(sums[1])
    turn = np.angle(z)
    phi = turn / 20
    loss = abs(np.exp(1j * 4 * phi * (np.arange(5) - 2)).sum()) / 5
    total = sums[0] * np.exp(1j * turn) + sums[1] + sums[2] * np.exp(-1j * turn)
    return phi, total / (TRAIN_LENGTH * loss * TAP_ENERGY)


@dataclass
class Estimate:
    offset:     int
    bin:        int
    tau:        int
    tau_low:    int
    tau_high:   int
    gain:       list          # complex, 16-bit units, per branch
    gain_tol:   list
    freq:       list          # units of 2 pi / 65536 per sample
    freq_tol:   list
    freq_slack: list          # units, carried into the subtract pass
    gain_slack: list          # LSB, carried into the subtract pass
    dibits:     list
    mask:       list          # True where the decision is checked


def filter_slack(slack, tau):
    """Bound on the filter outputs from the slack of the stored samples."""
    bounds = np.zeros(SYMBOLS)
    for k in range(SYMBOLS):
        centre = tau + 16 * k
        n = np.arange(math.ceil((centre - 32) / 4), math.floor((centre + 32) / 4) + 1)
        bounds[k] = slack.weighted(n, tap(4 * n - centre))
    return bounds


def estimate(buffer, head, slack):
    offset, bin_, _ = head

    # timing from the metrics at o - 1, o and o + 1, exactly as the RTL
    # forms them from the stored samples, which the slack may move
    combined = [timing_sums(buffer[b], offset, bin_) for b in range(2)]
    f_nominal = rtl_fine_step(*timing_metrics(combined))
    spread = [math.sqrt(2) * slack[b].window(offset - 1, offset + 1) for b in range(2)]
    low_metrics = sum(np.maximum(np.abs(combined[b]) - spread[b], 0) ** 2 for b in range(2))
    high_metrics = sum((np.abs(combined[b]) + spread[b]) ** 2 for b in range(2))
    steps = [f_nominal]
    if any(spread[b].max() > 0 for b in range(2)):
        for corner in range(8):
            chosen = [high_metrics[i] if corner >> i & 1 else low_metrics[i] for i in range(3)]
            steps.append(fine_step(fine_offset(*chosen)))
    f_low = min(steps)
    f_high = max(steps)
    tau = 4 * offset + f_nominal

    # frequency, gain and decisions from 7-bit filter outputs, for every
    # reading of the scaling rule and every tau the RTL may choose
    variants = []
    for other in range(4 * offset + f_low, 4 * offset + f_high + 1):
        for delta, rounding in SEVEN_BIT_VARIANTS:
            outputs = []
            for b in range(2):
                scaled, shift = seven_bit(buffer[b], offset, delta, rounding)
                if scaled is None:
                    break
                outputs.append(filter_outputs(scaled, other) * 2.0 ** shift)
            if len(outputs) == 2:
                variants.append((other == tau and delta == 0 and rounding, outputs))
    nominal = [v for v in variants if v[0]][0][1]

    freqs, freq_tols, freq_slacks = [], [], []
    gains, gain_tols, gain_slacks = [], [], []
    for b in range(2):
        phis = []
        values = []
        for _, outputs in variants:
            phi, gain = measure(outputs[b])
            phis.append(phi * FREQ_UNITS / (2 * math.pi))
            values.append(gain)
        phi, gain = measure(nominal[b])
        units = phi * FREQ_UNITS / (2 * math.pi)
        freq_units = int(np.floor(units + 0.5))
        spread = max(abs(p - units) for p in phis)

        # stored samples that may differ from the model's after earlier passes
        y_slack = filter_slack(slack[b], tau)[TRAIN_FIRST:TRAIN_FIRST + TRAIN_LENGTH]
        segment = y_slack.reshape(3, 5).sum(axis=1)
        training = nominal[b][TRAIN_FIRST:TRAIN_FIRST + TRAIN_LENGTH] * TRAIN_CONJ
        sums = np.abs(training.reshape(3, 5).sum(axis=1))
        z = abs(sums[1] * sums[0] + sums[2] * sums[1])
        dz = (sums[1] * segment[0] + segment[1] * sums[0] + sums[2] * segment[1]
              + segment[2] * sums[1] + segment[0] * segment[1] + segment[1] * segment[2])
        ratio = min(1.0, dz / max(z, 1e-9))
        residual_units = math.asin(ratio) / 20 * FREQ_UNITS / (2 * math.pi)
        freqs.append(freq_units)
        freq_tols.append(FREQ_TOLERANCE + math.ceil(spread + residual_units))
        near = abs(units - math.floor(units) - 0.5) < ROUNDING_MARGIN
        freq_slacks.append(ANGLE_SLACK + residual_units + (1.0 if near else 0.0))

        rounded = complex(np.floor(gain.real + 0.5), np.floor(gain.imag + 0.5))
        deviation = max(abs(v - gain) for v in values)
        residual = (segment.sum() / (TRAIN_LENGTH * TAP_ENERGY))
        gains.append(rounded)
        gain_tols.append(int(math.ceil(GAIN_TOLERANCE * abs(gain) + GAIN_SLACK + deviation + residual)))
        gain_slacks.append(1.0 + residual + 1e-3 * abs(gain))

    # decisions, unchecked where a reading, the slack or arithmetic could
    # change them
    dibits, z = decide(nominal, bin_)
    mask = [True] * SYMBOLS
    for _, outputs in variants:
        other_dibits, _ = decide(outputs, bin_)
        for k in range(1, SYMBOLS):
            if other_dibits[k] != dibits[k]:
                mask[k] = False
    y_error = [filter_slack(slack[b], tau) + FILTER_TOLERANCE * np.abs(nominal[b]) for b in range(2)]
    for k in range(1, SYMBOLS):
        dz = 0.0
        for b in range(2):
            dz += (np.abs(nominal[b][k]) * y_error[b][k - 1] + y_error[b][k] * np.abs(nominal[b][k - 1])
                   + y_error[b][k] * y_error[b][k - 1])
        if min(abs(z[k].real), abs(z[k].imag)) <= dz:
            mask[k] = False

    return Estimate(offset, bin_, tau, 4 * offset + f_low, 4 * offset + f_high,
                    gains, gain_tols, freqs, freq_tols, freq_slacks, gain_slacks, dibits, mask)


# ---------------------------------------------------------------------------
# Regenerator and subtract pass
# ---------------------------------------------------------------------------

def absolute_symbols(dibits):
    symbols = np.zeros(SYMBOLS, dtype=complex)
    symbols[TRAIN_FIRST] = 1
    for k in range(TRAIN_FIRST + 1, SYMBOLS):
        symbols[k] = symbols[k - 1] * step_phasor(dibits[k])
    for k in range(TRAIN_FIRST, 0, -1):
        symbols[k - 1] = symbols[k] * np.conj(step_phasor(dibits[k]))
    return symbols


def pass_range(tau):
    """First and last sample of the subtract pass, in whole words."""
    first = max(0, math.floor(tau / 4) - 16)
    last = min(SAMPLES - 1, math.floor(tau / 4) + 424)
    return first - first % 2, min(SAMPLES - 1, last + 1 - last % 2)


def shape(symbols, tau, n):
    values = np.zeros(len(n), dtype=complex)
    for k in range(SYMBOLS):
        values += symbols[k] * tap(4 * n - tau - 16 * k)
    return values


def regenerate(result):
    """Regenerated samples of both branches, and a per-sample bound on how far
    the RTL's regenerated samples may lie from them."""
    symbols = absolute_symbols(result.dibits)
    tau = result.tau
    first, last = pass_range(tau)
    n = np.arange(first, last + 1)
    nominal = shape(symbols, tau, n)
    n51 = math.floor((tau + 16 * TRAIN_CENTRE) / 4 + 0.5)

    # symbols that a doubtful decision could turn
    doubtful = np.zeros(SYMBOLS, dtype=bool)
    for k in range(1, SYMBOLS):
        if not result.mask[k]:
            if k > TRAIN_FIRST:
                doubtful[k:] = True
            else:
                doubtful[:k] = True
    turned = np.zeros(len(n))
    for k in np.nonzero(doubtful)[0]:
        turned += 2 * np.abs(tap(4 * n - tau - 16 * k))
    shifted = np.zeros(len(n))
    for other in range(result.tau_low, result.tau_high + 1):
        if other != tau:
            shifted = np.maximum(shifted, np.abs(shape(symbols, other, n) - nominal))

    waves = []
    slack = []
    for b in range(2):
        phi = result.freq[b] * 2 * math.pi / FREQ_UNITS
        wave = np.zeros(SAMPLES, dtype=complex)
        wave[first:last + 1] = result.gain[b] * np.exp(1j * phi * (n - n51)) * nominal
        waves.append(wave)
        magnitude = abs(result.gain[b])
        turn = result.freq_slack[b] * 2 * math.pi / FREQ_UNITS * np.abs(n - n51)
        coherent = np.zeros(SAMPLES)
        coherent[first:last + 1] = ((result.gain_slack[b] + magnitude * np.minimum(turn, 2.0))
                                    * np.abs(nominal) + magnitude * (turned + shifted))
        rounding = np.zeros(SAMPLES)
        rounding[first:last + 1] = ROUND_SLACK ** 2 / 3
        slack.append(Slack(coherent, rounding))
    return waves, slack


def subtract(buffer, waves):
    return [quantise(buffer[b] - quantise(waves[b])) for b in range(2)]


# ---------------------------------------------------------------------------
# One carrier's subslot
# ---------------------------------------------------------------------------

@dataclass
class Record:
    index:         int
    not_cancelled: bool
    count:         int
    count_low:     int
    count_high:    int
    metric:        float
    metric_low:    float
    metric_high:   float
    floor:         float
    floor_low:     float
    floor_high:    float
    estimate:      Estimate
    burst:         int            # index of the matched transmitted burst, -1 if none
    loose:         bool           # only the framing fields are predicted


@dataclass
class Outcome:
    records:     list
    count_low:   int              # records the carrier's subslot makes
    count_high:  int
    problem:     str              # first search whose head is not predicted
    buffer:      list
    searches:    list


def match_burst(bursts, tau, taken):
    best = -1
    for i, burst in enumerate(bursts):
        if i not in taken and abs(burst.tau - tau) <= 8:
            if best < 0 or abs(burst.tau - tau) < abs(bursts[best].tau - tau):
                best = i
    return best


def process_subslot(buffer, bursts, config, floor, margin_checks=True):
    """Runs the specification's sequence on one carrier's stored half.

    From the first search whose head the tolerances leave open, the records
    are loose: the model's sequence goes on, but only the record count range
    and the framing fields are predicted.
    """
    buffer = [b.copy() for b in buffer]
    slack = [Slack(), Slack()]
    cancelled = []
    records = []
    searches = []
    taken = set()
    problem = ""
    count_low = None
    residue = 0.0
    while True:
        result = search(buffer, config, floor, cancelled, slack, margin_checks, residue,
                        len(bursts) > 1)
        searches.append(result)
        if result.problem and not problem:
            problem = f"search {len(cancelled)}: {result.problem}"
            count_low = len(records)
        if problem and count_low == len(records) and result.sure_any:
            count_low += 1
        if result.count == 0:
            update_floor(floor, result, bool(problem))
            break
        head = result.head
        estimate_ = estimate(buffer, head, slack)
        cancel = len(cancelled) < config["max_cancel"]
        matched = match_burst(bursts, estimate_.tau, taken)
        if matched >= 0:
            taken.add(matched)
        offset = head[0]
        records.append(Record(len(records), not cancel, result.count, result.count_low,
                              result.count_high, head[2], result.metric_low[offset, head[1]],
                              result.metric_high[offset, head[1]], result.floor, result.floor_low,
                              result.floor_high, estimate_, matched, bool(problem)))
        if not cancel:
            update_floor(floor, result, bool(problem))
            break
        waves, added = regenerate(estimate_)
        buffer = subtract(buffer, waves)
        residue = residue + np.sqrt(wave_metric(waves, config["shift"]) * 10 ** (-CANCEL_DEPTH_DB / 10))
        slack = [slack[b] + added[b] for b in range(2)]
        cancelled.append(Cancelled(offset, head[1]))
    if problem:
        return Outcome(records, min(count_low, len(records)), config["max_cancel"] + 1,
                       problem, buffer, searches)
    return Outcome(records, len(records), len(records), "", buffer, searches)


# ---------------------------------------------------------------------------
# Single-burst self-check
# ---------------------------------------------------------------------------

def depth_check(seed=7, amplitude=3000.0, shift=6):
    """Cancellation depth of one burst alone at 30 dB signal to noise."""
    rng = np.random.default_rng(seed)
    burst = Burst(tau=4 * 40 + 1, amplitude=amplitude, freq=bin_frequency(1, 0.1),
                  dibits=random_dibits(rng), start_phase=3)
    sigma = amplitude * 10 ** (-30 / 20)
    buffer = []
    for b in range(2):
        noise = sigma / math.sqrt(2) * (rng.standard_normal(SAMPLES) + 1j * rng.standard_normal(SAMPLES))
        buffer.append(quantise(burst.waveform(b) + noise))
    config = dict(DEFAULT_CONFIG, shift=shift, threshold=1, radius=0, max_cancel=1)
    floor = FloorState()
    outcome = process_subslot(buffer, [burst], config, floor, False)
    records, searches = outcome.records, outcome.searches
    first = searches[0].metric[records[0].estimate.offset, records[0].estimate.bin]
    again = searches[1].metric[records[0].estimate.offset, records[0].estimate.bin]
    return 10 * math.log10(first / max(again, 1e-9)), records


# python3 model/lahr_model.py [AMPLITUDE SHIFT [SEED ...]]
if __name__ == "__main__":
    import sys
    amplitude = float(sys.argv[1]) if len(sys.argv) > 2 else 3000.0
    shift = int(sys.argv[2]) if len(sys.argv) > 2 else 6
    for seed in [int(text) for text in sys.argv[3:]] or [7]:
        depth, records = depth_check(seed, amplitude, shift)
        record = records[0]
        print(f"amplitude {amplitude:.0f} SHIFT {shift} seed {seed}: tau {record.estimate.tau} "
              f"bin {record.estimate.bin} freq {record.estimate.freq} depth {depth:.1f} dB")
