#!/usr/bin/env python3
# ===========================================================================
# lahr_promise.py   Draws of single bursts against the estimator's promise
# ===========================================================================
"""Draws clean single bursts through the reference model and reports how
far the head, the fine timing and the cancellation lie from each burst.

    python3 model/lahr_promise.py timing SHIFT LOW_HZ HIGH_HZ DRAWS [SEED]
    python3 model/lahr_promise.py depth  SHIFT LOW_HZ HIGH_HZ DRAWS [SEED] [SNR_DB]

Each burst has random data, timing uniform over offsets 0 to 95, each
branch's amplitude log-uniform over 500 to 16,000 LSB within the range of
the specification's section 9 for SHIFT (with SNR_DB, over that range
alone), random branch phases, and a frequency of LOW_HZ to HIGH_HZ with a
random sign.  `timing` runs the search of section 7 and steps 1 and 2 of
section 8; `depth` runs the model's whole chain of one estimate, one
subtract pass and the rescan, and gives the cancellation depth of
section 9 at the head's offset and bin, and the burst's energy as drawn
against what the regenerated burst leaves of it.  A head more than 8 T/16 from the
burst is counted apart, by its distance in offsets, and left out of the
timing and depth figures.
"""

import math
import multiprocessing
import sys

import numpy as np

import lahr_model as model
from lahr_pulse import ROLL_OFF, SPAN

SAMPLE_RATE  = 72000.0
LEVEL_LOW    = 500.0
LEVEL_HIGH   = 16000.0
WINDOW_HIGH  = 84
TAU_HIGH     = 4.0 * (model.OFFSETS - 1)
CHUNK        = 500
NEAR         = 8.0          # T/16: a head this close is the burst's


def pulse_array(t):
    """The pulse of lahr_pulse.pulse over an array of times in symbols."""
    beta = ROLL_OFF
    t = np.asarray(t, dtype=float)
    size = np.abs(t)
    centre = 1.0 - beta + 4.0 * beta / math.pi
    values = np.zeros_like(t)
    zero = size < 1e-12
    edge = np.abs(size - 1.0 / (4.0 * beta)) < 1e-9
    normal = ~zero & ~edge & (size <= SPAN)
    x = t[normal]
    values[normal] = ((np.sin(math.pi * x * (1.0 - beta)) + 4.0 * beta * x * np.cos(math.pi * x * (1.0 + beta)))
                      / (math.pi * x * (1.0 - (4.0 * beta * x) ** 2)))
    values[zero] = centre
    values[edge] = beta / math.sqrt(2.0) * ((1.0 + 2.0 / math.pi) * math.sin(math.pi / (4.0 * beta))
                                            + (1.0 - 2.0 / math.pi) * math.cos(math.pi / (4.0 * beta)))
    return values / centre


def waveform(burst, branch):
    """Burst.waveform of the model, computed on whole arrays."""
    n = np.arange(model.SAMPLES)
    k = np.arange(model.SYMBOLS)
    times = (4 * n[None, :] - burst.tau - 16 * k[:, None]) / 16.0
    shaped = (burst.symbols()[:, None] * pulse_array(times)).sum(axis=0)
    centre = (burst.tau + 16 * model.TRAIN_CENTRE) / 4.0
    gain = burst.amplitude * burst.branch_gain[branch] * np.exp(1j * burst.branch_phase[branch])
    return gain * np.exp(1j * burst.freq * (n - centre)) * shaped


def level_range(shift, snr):
    low = max(8.0, 4.0 * 2 ** shift) if snr is not None else max(LEVEL_LOW, 4.0 * 2 ** shift)
    high = WINDOW_HIGH * 2 ** shift if snr is not None else min(LEVEL_HIGH, WINDOW_HIGH * 2 ** shift)
    if shift == 8:
        high = min(high, LEVEL_HIGH)
    return low, high


def draw(rng, shift, low_hz, high_hz, snr):
    low, high = level_range(shift, snr)
    levels = np.exp(rng.uniform(math.log(low), math.log(high), 2))
    hertz = rng.uniform(low_hz, high_hz) * (1 if rng.integers(0, 2) else -1)
    burst = model.Burst(tau=float(rng.uniform(0.0, TAU_HIGH)), amplitude=float(levels[0]),
                        branch_gain=(1.0, float(levels[1] / levels[0])),
                        branch_phase=(float(rng.uniform(-math.pi, math.pi)),
                                      float(rng.uniform(-math.pi, math.pi))),
                        freq=2 * math.pi * hertz / SAMPLE_RATE, dibits=model.random_dibits(rng),
                        start_phase=int(rng.integers(0, 8)))
    buffer = []
    for b in range(2):
        wave = waveform(burst, b)
        if snr is not None:
            sigma = min(levels) * 10 ** (-snr / 20)
            wave = wave + sigma / math.sqrt(2) * (rng.standard_normal(model.SAMPLES)
                                                  + 1j * rng.standard_normal(model.SAMPLES))
        buffer.append(model.quantise(wave))
    return burst, hertz, buffer


def head_of(buffer, shift):
    """Head offset and bin of the first search, or None when it lists nothing."""
    metric = 0.0
    for b in range(2):
        metric = metric + np.abs(model.combine(model.segment_sums(model.reduce8(buffer[b], shift),
                                                                  0, model.OFFSETS - 1))) ** 2
    metric = np.minimum(metric, model.METRIC_MAX)
    best_bin = np.argmax(metric, axis=1)
    best = metric[np.arange(model.OFFSETS), best_bin]
    offset = int(np.argmax(best))
    mean = metric.sum() * 85 / 65536
    if not 16 * best[offset] > mean * model.DEFAULT_CONFIG["threshold"]:
        return None, metric
    return (offset, int(best_bin[offset]), float(best[offset])), metric


def run_chunk(job):
    mode, shift, low_hz, high_hz, count, seed, chunk, snr = job
    rng = np.random.default_rng([seed, chunk])
    rows = []
    for index in range(count):
        burst, hertz, buffer = draw(rng, shift, low_hz, high_hz, snr)
        if chunk == 0 and index < 3:
            for b in range(2):
                if np.max(np.abs(waveform(burst, b) - burst.waveform(b))) > 1e-6 * burst.amplitude:
                    raise SystemExit("fast waveform differs from the model's")
        head, metric = head_of(buffer, shift)
        row = {"chunk": chunk, "index": index, "tau": burst.tau, "hz": hertz,
               "levels": (burst.amplitude, burst.amplitude * burst.branch_gain[1])}
        if head is None:
            row["head"] = None
            rows.append(row)
            continue
        offset, bin_, _ = head
        row["head"] = offset
        if abs(4 * offset - burst.tau) > NEAR:
            rows.append(row)
            continue
        if mode == "timing":
            sums = [model.timing_sums(buffer[b], offset, bin_) for b in range(2)]
            row["error"] = 4 * offset + model.rtl_fine_step(*model.timing_metrics(sums)) - burst.tau
        else:
            slack = [model.Slack(), model.Slack()]
            estimate = model.estimate(buffer, head, slack)
            row["error"] = estimate.tau - burst.tau
            row["dibits"] = sum(estimate.dibits[k] != burst.dibits[k] for k in range(1, model.SYMBOLS))
            waves, _ = model.regenerate(estimate)
            again, _, _ = model.metric_intervals(model.subtract(buffer, waves), shift, slack)
            row["depth"] = 10 * math.log10(metric[offset, bin_] / max(again[offset, bin_], 1e-9))
            drawn = [waveform(burst, b) for b in range(2)]
            energy = sum(np.sum(np.abs(drawn[b]) ** 2) for b in range(2))
            left = sum(np.sum(np.abs(drawn[b] - waves[b]) ** 2) for b in range(2))
            row["energy"] = 10 * math.log10(energy / max(left, 1e-9))
        rows.append(row)
    return rows


def main(argv):
    if len(argv) < 6 or argv[1] not in ("timing", "depth"):
        raise SystemExit(__doc__)
    mode, shift, low_hz, high_hz, draws = argv[1], int(argv[2]), float(argv[3]), float(argv[4]), int(argv[5])
    seed = int(argv[6]) if len(argv) > 6 else 1
    snr = float(argv[7]) if len(argv) > 7 else None
    if snr is not None and mode != "depth":
        raise SystemExit("SNR_DB applies to depth draws only")
    jobs = [(mode, shift, low_hz, high_hz, min(CHUNK, draws - start), seed, start // CHUNK, snr)
            for start in range(0, draws, CHUNK)]
    with multiprocessing.Pool(int(__import__("os").environ.get("PROMISE_JOBS", "4"))) as pool:
        rows = [row for part in pool.map(run_chunk, jobs) for row in part]

    low, high = level_range(shift, snr)
    print(f"{mode}: SHIFT {shift}, {low_hz:.0f} to {high_hz:.0f} Hz either sign, "
          f"{low:.0f} to {high:.0f} LSB, {'no noise' if snr is None else f'{snr:.0f} dB SNR'}, "
          f"{draws} draws, seed {seed}")
    unlisted = [r for r in rows if r["head"] is None]
    away = [r for r in rows if r["head"] is not None and "error" not in r]
    near = [r for r in rows if "error" in r]
    print(f"  no head: {len(unlisted)}")
    distances = {}
    for r in away:
        d = round((4 * r["head"] - r["tau"]) / 4)
        distances[d] = distances.get(d, 0) + 1
    print(f"  head more than {NEAR:.0f} T/16 away: {len(away)}"
          + "".join(f"; {count} at {d:+d} offsets" for d, count in sorted(distances.items())))
    errors = np.array([abs(r["error"]) for r in near])
    worst = max(near, key=lambda r: abs(r["error"]))
    print(f"  tau more than 1 T/16 off: {int((errors > 1).sum())} of {len(near)}; "
          f"worst {worst['error']:+.3f} T/16 (chunk {worst['chunk']} draw {worst['index']}, tau {worst['tau']:.2f}, "
          f"{worst['hz']:+.0f} Hz, {worst['levels'][0]:.0f}/{worst['levels'][1]:.0f} LSB)")
    bands = {}
    for r in near:
        band = min(int(abs(r["hz"]) // 100), 9)
        bands[band] = max(bands.get(band, 0.0), abs(r["error"]))
    print("  worst tau error by 100 Hz band: "
          + ", ".join(f"{100 * b}+ {value:.3f}" for b, value in sorted(bands.items())))
    if mode == "depth":
        depths = np.array([r["depth"] for r in near])
        least = min(near, key=lambda r: r["depth"])
        print(f"  depth under 15 dB: {int((depths < 15).sum())}; least {least['depth']:.2f} dB "
              f"(chunk {least['chunk']} draw {least['index']}, tau {least['tau']:.2f}, {least['hz']:+.0f} Hz, "
              f"{least['levels'][0]:.0f}/{least['levels'][1]:.0f} LSB)")
        weakest = min(near, key=lambda r: r["energy"])
        print(f"  energy cancelled by less than 15 dB: {int(sum(r['energy'] < 15 for r in near))}; "
              f"least {weakest['energy']:.2f} dB (chunk {weakest['chunk']} draw {weakest['index']}, "
              f"tau {weakest['tau']:.2f}, {weakest['hz']:+.0f} Hz, "
              f"{weakest['levels'][0]:.0f}/{weakest['levels'][1]:.0f} LSB)")
        print(f"  bursts with a dibit error: {sum(1 for r in near if r['dibits'])}")
        least_band = {}
        for r in near:
            band = min(int(abs(r["hz"]) // 100), 9)
            least_band[band] = (min(least_band.get(band, (99.0, 99.0))[0], r["depth"]),
                                min(least_band.get(band, (99.0, 99.0))[1], r["energy"]))
        print("  least depth and energy left by 100 Hz band: "
              + ", ".join(f"{100 * b}+ {depth:.2f}/{energy:.2f}" for b, (depth, energy) in sorted(least_band.items())))


if __name__ == "__main__":
    main(sys.argv)
