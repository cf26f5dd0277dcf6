#!/usr/bin/env python3
# ===========================================================================
# lahr_cases.py   Testbench input cases and their expected records
# ===========================================================================
"""Writes tests/cases/NAME.samples.hex and NAME.expect.hex for every case.

Run from the repository root: python3 model/lahr_cases.py [DIRECTORY [CASE ...]]
Every case draws from numpy's PCG64 with seed BASE_SEED + its number, so the
files are the same on every run.
"""

import copy
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lahr_model import (DEFAULT_CONFIG, FREQ_UNITS, OFFSETS, SAMPLES, SYMBOLS, TRAIN_FIRST, TRAIN_PHASE,
                        Burst, FloorState, Slack, bin_frequency, depth_check, estimate, fine_step,
                        process_subslot, quantise, random_dibits, regenerate)

BASE_SEED      = 20260
NOISE_SIGMA    = 45.0        # LSB per branch, complex
STRONG         = 2400.0      # LSB, strongest burst of a collision
SINGLE         = 800.0       # LSB, a burst alone, 25 dB over the noise
WEAK_SINGLE    = 120.0       # LSB, a weak burst alone
PAIR_STRONGER  = 2000.0      # LSB, bursts of a pair
PAIR_WEAKER    = 1860.0
CARRIERS       = 8
RECORD_WORDS   = 48
SUBSLOT_WORDS  = 8
FORMAT         = 0x4C520001
RESET_CORE     = 1
RESET_REG      = 2

# Accuracy of a record against its transmitted burst, where the
# specification promises it.  The timing of the first record is held to
# 1 T/16 when its burst is at least AMPLITUDE_LOW, 20 dB over the noise on
# each branch and within the window's range for the SHIFT in use
# (specification, section 9), and otherwise only names the burst.  Such a
# record is clean when its burst is alone on the carrier and at least 30 dB
# over the noise, the specification's condition for the cancellation depth,
# and then its gain, frequency and dibits are checked too.  The gain and
# frequency slack together keep a cancelled burst's residue 15 dB down.  A
# gain error of 10% leaves -20 dB, and 12 units of frequency turn the phase
# by 0.25 rad at the pass edges, which leaves about -17 dB over the pass.
STRONG_RATIO   = 10.0
CLEAN_RATIO    = 10.0 ** 1.5
TAU_TOLERANCE  = 1           # T/16
TAU_RESIDUE    = 4           # T/16, a weak burst or one under a cancelled one
AMPLITUDE_LOW  = 500.0       # LSB
GAIN_SHARE     = 0.10
GAIN_SLACK     = 4           # LSB
FREQ_SLACK     = 12          # units of 2 pi / 65536 per sample

# ---------------------------------------------------------------------------
# Carrier contents
# ---------------------------------------------------------------------------


def draw_burst(rng, tau, amplitude, bin_, fraction=0.0, branch_gain=None):
    drawn = (1.0, float(rng.uniform(0.6, 1.0)))
    return Burst(tau=tau, amplitude=amplitude,
                 branch_gain=drawn if branch_gain is None else branch_gain,
                 branch_phase=(float(rng.uniform(-math.pi, math.pi)),
                               float(rng.uniform(-math.pi, math.pi))),
                 freq=bin_frequency(bin_, fraction), dibits=random_dibits(rng),
                 start_phase=int(rng.integers(0, 8)))


def collision(rng, count, step_low=8.0, step_high=11.0, strongest=STRONG):
    """count overlapping bursts at spread offsets, each weaker than the last.

    Offsets differ by at least 10 and avoid the training sequence's own
    repeat at 32 offsets (7 of its symbols recur 8 symbols on), where one
    burst's side peak sits.
    """
    while True:
        offsets = sorted(int(o) for o in rng.choice(np.arange(2, 94), count, replace=False))
        gaps = [abs(a - b) for a in offsets for b in offsets if a < b]
        if min(gaps) >= 10 and all(abs(g - 32) > 3 for g in gaps):
            break
    rng.shuffle(offsets)
    amplitude = strongest
    bursts = []
    for i, offset in enumerate(offsets):
        fraction = int(rng.integers(-1, 2)) if i == 0 else 0
        bin_ = int(rng.choice([0, 1, 2, 6, 7]))
        bursts.append(draw_burst(rng, 4 * offset + fraction, amplitude, bin_))
        amplitude *= 10 ** (-rng.uniform(step_low, step_high) / 20)
    return bursts


def single(rng, amplitude=SINGLE, offset=None, fraction=None, bin_=None, branch_gain=None):
    offset = int(rng.integers(4, 92)) if offset is None else offset
    fraction = int(rng.integers(-1, 2)) if fraction is None else fraction
    bin_ = int(rng.choice([0, 1, 2, 6, 7])) if bin_ is None else bin_
    return [draw_burst(rng, 4 * offset + fraction, amplitude, bin_, branch_gain=branch_gain)]


class Carrier:
    """One carrier's content in a subslot.

    A carrier given a draw function is drawn again until the model predicts
    its records with margin (only the first with first_only), which keeps
    such cases exact, and until accept, if given, holds for the outcome.  A
    held carrier must make a first record, which the bench holds to the burst
    even where the model cannot say which offset heads the first search.
    """

    def __init__(self, bursts=(), sigma=NOISE_SIGMA, draw=None, accept=None, first_only=False, held=False):
        self.bursts = list(bursts) if draw is None else draw()
        self.sigma = sigma
        self.draw = draw
        self.accept = accept
        self.first_only = first_only
        self.held = held

    def settled(self, outcome):
        if self.first_only:
            return bool(outcome.records) and not outcome.records[0].loose
        return not outcome.problem

    def samples(self, rng):
        branches = []
        for b in range(2):
            sigma = self.sigma[b] if isinstance(self.sigma, tuple) else self.sigma
            noise = sigma / math.sqrt(2) * (rng.standard_normal(SAMPLES)
                                            + 1j * rng.standard_normal(SAMPLES))
            wave = noise + sum((burst.waveform(b) for burst in self.bursts), np.zeros(SAMPLES))
            branches.append(quantise(wave))
        return branches


def exact(rng, **options):
    return Carrier(draw=lambda: single(rng, **options))


class Subslot:
    def __init__(self, carriers, config=None, reset=0):
        self.carriers = carriers          # dict carrier -> Carrier
        self.config = dict(DEFAULT_CONFIG, **(config or {}))
        self.reset = reset


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------


def noise_all(carriers=range(CARRIERS), sigma=NOISE_SIGMA):
    return {c: Carrier(sigma=sigma) for c in carriers}


# A noise-only subslot sets each carrier's floor first, so that the storm's
# weaker bursts are measured against the noise and not against the search
# mean of the storm itself.
def case_storm(rng):
    return [Subslot(noise_all()),
            Subslot({c: Carrier(collision(rng, 4)) for c in range(CARRIERS)})]


def case_core_reset(rng):
    return [Subslot({0: exact(rng), 1: exact(rng)}),
            Subslot({0: exact(rng), 1: exact(rng)}),
            Subslot({0: exact(rng), 1: exact(rng)}),
            Subslot({0: exact(rng), 1: exact(rng)}, reset=RESET_CORE),
            Subslot({0: exact(rng), 1: exact(rng)})]


def case_reg_reset(rng):
    return [Subslot({2: exact(rng)}),
            Subslot({2: exact(rng)}, config={"max_cancel": 0}),
            Subslot({2: exact(rng)}, reset=RESET_REG)]


def case_reset_min(rng):
    order = [RESET_CORE, RESET_REG, RESET_CORE | RESET_REG] * 2
    return [Subslot({5: exact(rng)}, reset=reset) for reset in order]


def case_cancel(rng):
    prime = noise_all([0, 1, 2, 4, 5])
    prime[3] = Carrier(collision(rng, 4), sigma=10 * NOISE_SIGMA)
    weak = single(rng, amplitude=64.0, fraction=0, bin_=0)
    found = {0: Carrier(collision(rng, 4)),
             1: Carrier(collision(rng, 5, 6.0, 8.0)),
             2: exact(rng, offset=0, fraction=0),
             3: Carrier(collision(rng, 4), sigma=10 * NOISE_SIGMA),
             4: Carrier(weak),
             5: exact(rng, offset=95, fraction=-1)}
    depth = {0: Carrier(single(rng, amplitude=3000.0, fraction=0), sigma=3000.0 * 10 ** (-30 / 20))}
    # a threshold of 1/16 of the floor lists something in every search
    five = {1: Carrier(collision(rng, 5, 6.0, 8.0))}
    return [Subslot(prime), Subslot(found),
            Subslot(depth, config={"threshold": 1, "radius": 0, "max_cancel": 1}),
            Subslot(five, config={"threshold": 1})]


def case_tready_low(rng):
    return [Subslot(noise_all()),
            Subslot({c: Carrier(collision(rng, 4)) for c in range(CARRIERS)}),
            Subslot({c: Carrier(collision(rng, 4)) for c in range(CARRIERS)})]


def case_ingest(rng):
    return [Subslot({6: exact(rng), 7: exact(rng)}),
            Subslot({7: exact(rng)}),
            Subslot({6: Carrier(collision(rng, 4))}),
            Subslot({6: Carrier(sigma=NOISE_SIGMA)}),
            Subslot({6: Carrier(single(rng))})]


def case_config(rng):
    return [Subslot(noise_all()),
            Subslot({c: Carrier(collision(rng, 4)) for c in range(CARRIERS)}),
            Subslot({c: Carrier(collision(rng, 4)) for c in range(CARRIERS)},
                    config={"max_cancel": 2, "shift": 7})]


# The ends of the estimator's amplitude range and a branch whose antenna
# gives nothing at all, first with SHIFT 8 and no cancellation, so that each
# record is exact.  Then two colliding bursts beyond full scale, whose
# regenerated samples and subtract results must saturate and not wrap.  Of
# two bursts apart, the stronger one, at the later offset, heads the list.
# Carrier 5 first runs in subslot 2, whose noise the bench repeats to reach
# a subslot number of 32 with the floor unchanged.
def case_amplitude(rng):
    top = {"shift": 8, "max_cancel": 0}
    dead = Carrier(single(rng, amplitude=12000.0, branch_gain=(1.0, 0.0)), sigma=(NOISE_SIGMA, 0.0))
    return [Subslot(noise_all([0, 1, 2, 3, 4, 6, 7]), config=top),
            Subslot({0: exact(rng, amplitude=16000.0),
                     2: dead,
                     6: exact(rng, amplitude=16000.0, offset=0, fraction=0),
                     7: exact(rng, amplitude=16000.0, offset=95, fraction=-1)}, config=top),
            Subslot(noise_all()),
            Subslot({0: exact(rng, amplitude=16000.0),
                     1: exact(rng, amplitude=500.0, branch_gain=(1.0, 1.0)),
                     3: Carrier(collision(rng, 2, 0.5, 1.5, strongest=26000.0)),
                     4: Carrier(collision(rng, 2, 0.5, 1.5, strongest=26000.0)),
                     5: Carrier(single(rng, 1500.0, offset=20) + single(rng, 5000.0, offset=70))})]


# A weak burst alone at 30 dB over the noise, read by the correlator at
# SHIFT 1 and so at full resolution, must be cancelled by the
# specification's depth like a strong one.  Then pairs of bursts RADIUS + 1
# and RADIUS + 2 offsets apart, the stronger one later or first, must both
# be listed by the first search.  A pair is drawn again until the model
# lists both with a candidate count that no tolerance moves, heads the list
# with the stronger one and times it as closely as a burst alone.  The
# threshold of 2 keeps them clear of the search mean that their own metrics
# raise.  The clean burst beside them gives a record that is checked field
# by field while the bench holds the record stream back.
def peak_pair(rng, first, gap, stronger_first):
    gains = (1.0, 0.8)
    stronger_offset = first if stronger_first else first + gap
    weaker_offset = first + gap if stronger_first else first
    return [draw_burst(rng, 4 * stronger_offset, PAIR_STRONGER, int(rng.choice([0, 1, 7])),
                       branch_gain=gains),
            draw_burst(rng, 4 * weaker_offset, PAIR_WEAKER, int(rng.choice([0, 1, 7])),
                       branch_gain=gains)]


def pair_carrier(rng, first, gap, stronger_first=False):
    carrier = Carrier(draw=lambda: peak_pair(rng, first, gap, stronger_first))

    def both_listed(outcome):
        offsets = [entry[0] for entry in outcome.searches[0].listed]
        head = outcome.records[0]
        tau = carrier.bursts[0].tau
        return (first in offsets and first + gap in offsets and head.count_low == head.count_high
                and head.burst == 0 and head.estimate.tau_low >= tau - TAU_TOLERANCE
                and head.estimate.tau_high <= tau + TAU_TOLERANCE)

    carrier.accept = both_listed
    return carrier


def case_boundary(rng):
    radius = DEFAULT_CONFIG["radius"]
    weak = Carrier(single(rng, amplitude=WEAK_SINGLE, fraction=0), sigma=WEAK_SINGLE * 10 ** (-30 / 20))
    return [Subslot({7: weak}, config={"shift": 1, "threshold": 1, "radius": 0, "max_cancel": 1}),
            Subslot({0: pair_carrier(rng, 27, radius + 1),
                     1: pair_carrier(rng, 51, radius + 2),
                     2: pair_carrier(rng, 40, radius + 1, stronger_first=True),
                     3: exact(rng)}, config={"threshold": 0x20, "max_cancel": 0})]


# A burst alone on every carrier, twice.  The bench sends the second subslot
# two carriers at a time straight after the first, so that carriers 7 and 6
# are handed their half 1 before the rescan of half 0.
def case_overlap(rng):
    return [Subslot({c: exact(rng) for c in range(CARRIERS)}),
            Subslot({c: exact(rng) for c in range(CARRIERS)})]


# A burst alone at 30 dB over the noise for each of four SHIFT values, near
# the top of the window's range on one carrier and near its bottom on the
# next.  The window amplitudes are 80 and 6 LSB, except 40 LSB for the low
# one at SHIFT 0, so that the samples still resolve the noise, and 62 LSB for
# the high one at SHIFT 8, the estimator's highest amplitude of 16,000.  No port shows the
# rescan's metric at the burst's own offset and bin, so the generator holds
# that depth to the specification from the model's bounds.
DEPTH_LEVELS   = [(0, 80.0, 40.0), (3, 640.0, 48.0), (5, 2560.0, 192.0), (8, 16000.0, 1536.0)]
DEPTH_DB       = 15.0
WINDOW_LOW     = 4           # lowest amplitude, in units of 2^SHIFT
WINDOW_HIGH    = 84          # highest amplitude that leaves the window unsaturated


def case_depth(rng):
    subslots = []
    for index, (shift, high, low) in enumerate(DEPTH_LEVELS):
        carriers = {}
        for c, amplitude in ((2 * index, high), (2 * index + 1, low)):
            carriers[c] = Carrier(single(rng, amplitude=amplitude), sigma=amplitude * 10 ** (-30 / 20))
        subslots.append(Subslot(carriers, config={"shift": shift, "threshold": 1, "radius": 0,
                                                  "max_cancel": 1}))
    return subslots


def depth_at_burst(outcome):
    """Depth at the first record's offset and bin: nominal, and from the
    first search's lowest metric to the rescan's highest."""
    estimate = outcome.records[0].estimate
    first, again = outcome.searches[0], outcome.searches[1]
    offset, bin_ = estimate.offset, estimate.bin
    nominal = first.metric[offset, bin_] / max(again.metric[offset, bin_], 1e-9)
    bound = first.metric_low[offset, bin_] / max(again.metric_high[offset, bin_], 1e-9)
    return 10 * math.log10(nominal), 10 * math.log10(max(bound, 1e-12))


def check_depth_case(subslots, results):
    notes = []
    for index, (subslot, per_carrier) in enumerate(zip(subslots, results)):
        shift = subslot.config["shift"]
        for c, (_, outcome) in sorted(per_carrier.items()):
            amplitude = subslot.carriers[c].bursts[0].amplitude
            nominal, bound = depth_at_burst(outcome)
            note = (f"// subslot {index} carrier {c}: SHIFT {shift}, amplitude {amplitude:.0f}, "
                    f"depth at the burst's offset and bin {nominal:.1f} dB, {bound:.1f} dB at the bounds")
            if bound < DEPTH_DB:
                raise SystemExit(f"depth case: {note[3:]}, below {DEPTH_DB} dB")
            if not WINDOW_LOW << shift <= amplitude <= WINDOW_HIGH << shift:
                raise SystemExit(f"depth case: {note[3:]}, outside the window's range")
            notes.append(note)
    return notes


# One clean burst on every carrier, in two rounds for each SHIFT from 0 to
# 8, and no cancellation, so that every search stays exact.  Each SHIFT's
# range (specification, section 9) is cut into 16 strata of equal ratio, the
# lower eight for its first round and the upper eight for its second, and
# both branches are drawn log-uniform within the carrier's stratum.  The
# strata turn by one carrier at each SHIFT.  The lowest stratum puts one
# branch at the low end of the range and the highest one at the high end.
# Every round starts with a core reset, because a floor carried over from
# the top of one range would keep the bottom of the next, 26 dB down, from
# being listed.  Each search is then measured against its own mean.  The
# first record's tau is held to the rounding of the parabolic peak of exact
# metrics of the stored samples, computed here in floating point and
# allowing TIMING_SHARE of the parabolic value.
TIMING_ROUNDS  = 2           # per SHIFT
SAMPLE_LOW     = 8.0         # LSB, lowest amplitude at SHIFT 0 and 1
TIMING_SHARE   = 0.01
TIMING_HERTZ   = 1000.0
SAMPLE_RATE    = 72000.0


def amplitude_range(shift):
    return max(SAMPLE_LOW, float(WINDOW_LOW << shift)), float(WINDOW_HIGH << shift)


def timing_burst(rng, shift, stratum, strata):
    low, high = amplitude_range(shift)
    step = math.log(high / low) / strata
    bottom = math.log(low) + stratum * step
    levels = np.exp(rng.uniform(bottom, bottom + step, 2))
    if stratum == 0:
        levels[np.argmin(levels)] = low
    if stratum == strata - 1:
        levels[np.argmax(levels)] = high
    hertz = rng.uniform(-TIMING_HERTZ, TIMING_HERTZ)
    burst = draw_burst(rng, int(rng.integers(32, 373)), float(levels[0]), 0,
                       branch_gain=(1.0, float(levels[1] / levels[0])))
    burst.freq = 2 * math.pi * hertz / SAMPLE_RATE
    return [burst]


def case_timing(rng):
    strata = TIMING_ROUNDS * CARRIERS
    subslots = []
    for shift in range(9):
        for round_ in range(TIMING_ROUNDS):
            carriers = {}
            for c in range(CARRIERS):
                stratum = round_ * CARRIERS + (c + shift) % CARRIERS
                draw = lambda shift=shift, stratum=stratum: timing_burst(rng, shift, stratum, strata)
                carriers[c] = Carrier(sigma=0.0, draw=draw, first_only=True)
            subslots.append(Subslot(carriers, config={"shift": shift, "max_cancel": 0}, reset=RESET_CORE))
    return subslots


def exact_taus(samples, offset, bin_):
    """tau range that the rounding of exact metrics allows, and the
    parabolic value."""
    rotation = (bin_ * (np.arange(15) // 5) - TRAIN_PHASE) % 8
    weight = np.where(rotation % 2 == 1, math.sqrt(2), 1.0)
    reference = weight * np.exp(1j * math.pi / 4 * rotation)
    metrics = np.zeros(3)
    for b in range(2):
        for slot in range(3):
            index = offset - 1 + slot + 176 + 4 * np.arange(15)
            metrics[slot] += abs((samples[b][index] * reference).sum()) ** 2
    m_minus, m_zero, m_plus = metrics
    curvature = 2 * m_zero - m_minus - m_plus
    if curvature <= 0:
        value = 2.5 if m_plus > m_minus else -2.5 if m_minus > m_plus else 0.0
    else:
        value = 4 * (m_plus - m_minus) / (2 * curvature)
    steps = [fine_step(value * (1 + share)) for share in (-TIMING_SHARE, 0.0, TIMING_SHARE)]
    return 4 * offset + min(steps), 4 * offset + max(steps), value


# A clean burst on every carrier, three times, with the registers at their
# reset values. The training bits are typed here from ETSI EN 300 392-2,
# clause 9, apart from the model's, and every first record is held to the
# burst as drawn, so that a copy of the sequence shared by the model and the
# RTL cannot pass.
STANDARD_TRAINING = "100111010000111010011101000011"
TRAINING_ROUNDS   = 3
TRAINING_TAU      = (32, 372)          # T/16, offsets 8 to 93
TRAINING_LEVEL    = (2000.0, 5376.0)   # LSB per branch
TRAINING_HZ       = 800.0


def standard_burst(rng):
    tau = int(rng.integers(TRAINING_TAU[0], TRAINING_TAU[1] + 1))
    levels = rng.uniform(*TRAINING_LEVEL, 2)
    burst = draw_burst(rng, tau, float(levels[0]), 0, branch_gain=(1.0, float(levels[1] / levels[0])))
    burst.freq = 2 * math.pi * float(rng.uniform(-TRAINING_HZ, TRAINING_HZ)) / SAMPLE_RATE
    bits = [int(bit) for bit in STANDARD_TRAINING]
    for i in range(len(bits) // 2):
        burst.dibits[TRAIN_FIRST + i] = (bits[2 * i], bits[2 * i + 1])
    return burst


def case_training(rng):
    return [Subslot({c: Carrier([standard_burst(rng)], sigma=0.0, held=True) for c in range(CARRIERS)})
            for _ in range(TRAINING_ROUNDS)]


def drawn_depth(burst, estimate_):
    """Energy of the burst as drawn against what the estimate's
    regeneration leaves of it, over both branches."""
    waves, _ = regenerate(estimate_)
    drawn = [burst.waveform(b) for b in range(2)]
    energy = sum(np.sum(np.abs(drawn[b]) ** 2) for b in range(2))
    left = sum(np.sum(np.abs(drawn[b] - waves[b]) ** 2) for b in range(2))
    return 10 * math.log10(energy / max(left, 1e-9))


def possible_heads(search_):
    """Offsets within one of the head, with their bins, whose metric
    interval reaches the head's lower bound, for a search whose head the
    tolerances leave open."""
    offset, bin_, _ = search_.head
    low = search_.metric_low[offset, bin_]
    heads = []
    for other in range(max(0, offset - 1), min(OFFSETS, offset + 2)):
        for k in range(8):
            if other == offset and k == bin_ or search_.metric_high[other, k] >= low:
                heads.append((other, k, search_.metric[other, k]))
    return heads


def check_training_case(subslots, results):
    notes = []
    misses = []
    missed = set()
    for index, (subslot, per_carrier) in enumerate(zip(subslots, results)):
        for c, (samples, outcome) in sorted(per_carrier.items()):
            burst = subslot.carriers[c].bursts[0]
            where = f"subslot {index} carrier {c}, burst at tau {burst.tau}"
            if not outcome.records:
                misses.append(f"{where}: no record")
                missed.add(where)
                continue
            first = outcome.records[0]
            estimates = [first.estimate]
            if first.loose:
                estimates = [estimate(samples, head, [Slack(), Slack()])
                             for head in possible_heads(outcome.searches[0])]
            nominal, bound = depth_at_burst(outcome) if len(outcome.searches) > 1 else (0.0, 0.0)
            depth = f"depth at its offset and bin {nominal:.1f} dB ({bound:.1f} dB at the bounds)"
            if first.loose:
                depth, bound = "depth at its offset and bin not predicted", DEPTH_DB
            for estimate_ in estimates:
                errors = sum(1 for k in range(1, SYMBOLS)
                             if not estimate_.mask[k] or tuple(estimate_.dibits[k]) != tuple(burst.dibits[k]))
                energy = drawn_depth(burst, estimate_)
                note = (f"// {where}: head {estimate_.offset} bin {estimate_.bin}, record tau {estimate_.tau}, "
                        f"{errors} dibit errors, cancelled by {energy:.1f} dB, {depth}")
                notes.append(note)
                if (estimate_.tau_low < burst.tau - TAU_TOLERANCE or estimate_.tau_high > burst.tau + TAU_TOLERANCE
                        or errors or energy < DEPTH_DB or bound < DEPTH_DB):
                    misses.append(note[3:])
                    missed.add(where)
    if misses:
        raise SystemExit("training case, %d of %d bursts miss:\n" % (len(missed), CARRIERS * len(subslots))
                         + "\n".join(misses))
    return notes


CASES = [("storm", case_storm), ("core_reset", case_core_reset), ("reg_reset", case_reg_reset),
         ("reset_min", case_reset_min), ("cancel", case_cancel), ("tready_low", case_tready_low),
         ("ingest", case_ingest), ("config", case_config),
         ("amplitude", case_amplitude), ("boundary", case_boundary), ("overlap", case_overlap),
         ("depth", case_depth), ("timing", case_timing), ("training", case_training)]

# ---------------------------------------------------------------------------
# Model run
# ---------------------------------------------------------------------------


def run_case(subslots, rng):
    """Feeds each subslot's carriers through the model in order."""
    floors = {c: FloorState() for c in range(CARRIERS)}
    results = []
    for subslot in subslots:
        if subslot.reset & RESET_CORE:
            floors = {c: FloorState() for c in range(CARRIERS)}
        per_carrier = {}
        for c, carrier in sorted(subslot.carriers.items()):
            for attempt in range(40):
                floor = copy.deepcopy(floors[c])
                samples = carrier.samples(rng)
                outcome = process_subslot(samples, carrier.bursts, subslot.config, floor)
                if carrier.draw is None:
                    break
                if carrier.settled(outcome) and (carrier.accept is None or carrier.accept(outcome)):
                    break
                carrier.bursts = carrier.draw()
            else:
                raise RuntimeError(f"no exact draw for carrier {c}")
            floors[c] = floor
            per_carrier[c] = (samples, outcome)
        results.append(per_carrier)
    return results


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------


def word(value):
    return f"{int(value) & 0xFFFFFFFF:08x}"


def sample_word(value):
    i = int(value.real) & 0xFFFF
    q = int(value.imag) & 0xFFFF
    return f"{(q << 16) | i:08x}"


def record_words(carrier, subslot, record, carrier_content, shift, exact_range=None):
    """Framing, count, metric and floor come from the model's chain.  Timing
    comes from the transmitted burst, and so do gain, frequency and dibits
    where the record is clean."""
    estimate = record.estimate
    bursts = carrier_content.bursts
    burst = bursts[record.burst] if record.burst >= 0 else None
    sigma = max(carrier_content.sigma) if isinstance(carrier_content.sigma, tuple) else carrier_content.sigma
    weakest = burst.amplitude * min(burst.branch_gain) if burst is not None else 0.0
    strongest = burst.amplitude * max(burst.branch_gain) if burst is not None else 0.0
    strong = (burst is not None and record.index == 0
              and weakest >= max(AMPLITUDE_LOW, STRONG_RATIO * sigma)
              and strongest <= WINDOW_HIGH << shift)
    clean = strong and len(bursts) == 1 and weakest >= CLEAN_RATIO * sigma
    if burst is not None:
        tolerance = TAU_TOLERANCE if strong else TAU_RESIDUE
        tau_low, tau_high = burst.tau - tolerance, burst.tau + tolerance
    else:
        tau_low, tau_high = estimate.tau_low, estimate.tau_high
    if exact_range is not None:
        tau_low, tau_high = exact_range
    held = carrier_content.held and record.index == 0 and clean
    words = [carrier, subslot, record.index,
             int(record.not_cancelled) | int(record.loose) << 1 | int(not clean) << 2 | int(held) << 3,
             record.count_low, record.count_high,
             tau_low, tau_high, estimate.bin, 0,
             math.floor(record.metric_low), math.ceil(record.metric_high),
             math.floor(record.floor_low), math.ceil(record.floor_high)]
    gains = [burst.expected_gain(b) if clean else 0j for b in range(2)]
    for gain in gains:
        words += [int(round(gain.real)), int(round(gain.imag))]
    words += [int(math.ceil(GAIN_SHARE * abs(gain))) + GAIN_SLACK for gain in gains]
    units = round(burst.freq * FREQ_UNITS / (2 * math.pi)) if clean else 0
    words += [units, units, FREQ_SLACK, FREQ_SLACK]
    dibits = 0
    mask = 0
    for k in range(1, SYMBOLS):
        if clean:
            dibits |= (burst.dibits[k][0] << 1 | burst.dibits[k][1]) << (2 * k)
            mask |= 3 << (2 * k)
    words += [(dibits >> (32 * i)) & 0xFFFFFFFF for i in range(8)]
    words += [(mask >> (32 * i)) & 0xFFFFFFFF for i in range(8)]
    words += [estimate.tau, record.burst, int(record.metric), int(record.floor)]
    words += [0] * (RECORD_WORDS - len(words))
    return words


def write_case(name, number, directory):
    rng = np.random.default_rng(BASE_SEED + number)
    subslots = dict(CASES)[name](rng)
    results = run_case(subslots, rng)

    banner = ["// " + "=" * 75,
              f"// {name}.%s   Lahr-RAD testbench case, generated",
              "// " + "=" * 75,
              f"// Generated by model/lahr_cases.py (seed {BASE_SEED + number}); do not edit."]

    sample_lines = []
    header = []
    table = []
    checks = {"depth": check_depth_case, "training": check_training_case}
    notes = checks[name](subslots, results) if name in checks else []
    offset = 0
    for index, (subslot, per_carrier) in enumerate(zip(subslots, results)):
        mask = 0
        low = 0
        high = 0
        first_record = len(table) // RECORD_WORDS
        for c, (samples, outcome) in sorted(per_carrier.items()):
            mask |= 1 << c
            least = 1 if subslot.carriers[c].held else 0
            low |= min(max(outcome.count_low, least), 15) << (4 * c)
            high |= min(outcome.count_high, 15) << (4 * c)
            for b in range(2):
                sample_lines += [sample_word(v) for v in samples[b]]
            for record in outcome.records:
                exact_range = None
                if name == "timing" and record.index == 0:
                    estimate = record.estimate
                    tau_low, tau_high, value = exact_taus(samples, estimate.offset, estimate.bin)
                    if not tau_low <= estimate.tau <= tau_high:
                        raise SystemExit(f"timing case: subslot {index} carrier {c}: model tau "
                                         f"{estimate.tau} outside {tau_low}..{tau_high} of exact metrics")
                    exact_range = (tau_low, tau_high)
                    notes.append(f"// subslot {index} carrier {c}: offset {estimate.offset}, "
                                 f"parabolic value {value:.3f}, tau {tau_low}..{tau_high}")
                table += record_words(c, index, record, subslot.carriers[c], subslot.config["shift"], exact_range)
            taus = [r.estimate.tau for r in outcome.records]
            truth = sorted(burst.tau for burst in subslot.carriers[c].bursts)
            notes.append(f"// subslot {index} carrier {c}: bursts at tau {truth}, records "
                         f"{outcome.count_low}..{outcome.count_high}, model taus {taus}"
                         + (f", loose from {outcome.problem}" if outcome.problem else ""))
        config = subslot.config
        header += [mask | subslot.reset << 8,
                   config["shift"] | config["threshold"] << 8 | config["radius"] << 16
                   | config["max_cancel"] << 24,
                   offset, first_record, low, high, 0, 0]
        offset += 2 * SAMPLES * bin(mask).count("1")

    records = len(table) // RECORD_WORDS
    expect = [FORMAT, len(subslots), records, offset] + header + table
    with open(os.path.join(directory, f"{name}.samples.hex"), "w") as handle:
        handle.write("\n".join(line % "samples.hex" if "%s" in line else line for line in banner))
        handle.write("\n" + "\n".join(sample_lines) + "\n")
    with open(os.path.join(directory, f"{name}.expect.hex"), "w") as handle:
        handle.write("\n".join(line % "expect.hex" if "%s" in line else line for line in banner))
        handle.write("\n" + "\n".join(notes) + "\n")
        handle.write("\n".join(word(w) for w in expect) + "\n")
    return notes


def main():
    directory = sys.argv[1] if len(sys.argv) > 1 else "tests/cases"
    chosen = sys.argv[2:] or [name for name, _ in CASES]
    os.makedirs(directory, exist_ok=True)
    for number, (name, _) in enumerate(CASES):
        if name not in chosen:
            continue
        for note in write_case(name, number, directory):
            print(name, note[3:])
    depth, _ = depth_check()
    print(f"single burst at 30 dB: cancellation depth {depth:.1f} dB")


if __name__ == "__main__":
    main()
