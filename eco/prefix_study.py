#!/usr/bin/env python3
"""Damodar-IQA prefix decision study"""

import argparse
import collections
import importlib.util
import math
import multiprocessing
import pathlib
import sys
import time

import numpy as np

# Keep the model folder free of bytecode caches
sys.dont_write_bytecode = True

SAMPLE_RATE = 122.88e6
CARRIER_RMS = 4000.0
SNR_DB = 20.0
ECHO_DELAY = 24
ECHO_GAIN_DB = -6.0
OFFSETS_HZ = (3000.0, -5000.0, 2000.0, -4000.0, -3000.0, 0.0)
SLOT_SYMBOLS = 14
STREAM_SYMBOLS = 42
LONG_SHARE = 0.5
TIMING_LIMIT = 16
LOCK_CFG = 0x2131

# ECO constants when the model has none of its own
ECO_CONSTANTS = {"FLAT_TOP_AT": 48, "LOCK_PROBE_AT": 32, "LONG_THR": 236, "ACQ_MIN": 64,
                 "LOCK_ERR": 8, "UNLOCK_ERR": 14}

CHANNELS = ("A", "B")
RULES = ("release 1.0", "flat top", "ECO")

Row = collections.namedtuple("Row", "rule channel true_long long hit offset error flat count after")

model = None


def load_model(folder):
    global model
    path = pathlib.Path(folder) / "iqa_model.py"
    spec = importlib.util.spec_from_file_location("iqa_model", path)
    model = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(model)


def model_rule():
    return RULES[2] if hasattr(model, "UNLOCK_ERR") else RULES[0]


def constant(name):
    return getattr(model, name) if model_rule() == RULES[2] else ECO_CONSTANTS[name]


# Signal

def symbol_body(rng, scale):
    spectrum = np.zeros(model.FFT_SIZE, dtype=complex)
    used = np.flatnonzero(rng.random(model.NUM_RB) < 0.5)
    bits = rng.integers(0, 2, (len(used), 2, 12)) * 2 - 1
    spectrum[model.RB_BINS[used]] = (bits[:, 0] + 1j * bits[:, 1]) / np.sqrt(2)
    return np.fft.ifft(spectrum) * scale


def prefix_plan(rng, kind):
    if kind == "slots":
        first = int(rng.integers(0, SLOT_SYMBOLS))
        return [(k - first) % SLOT_SYMBOLS == 0 for k in range(STREAM_SYMBOLS)]
    return list(rng.random(STREAM_SYMBOLS) < LONG_SHARE)


def draw_stream(seed, channel, number, snr_db, spread_db=0.0):
    """One stream through its channel, cut at a random point of the first
    symbol. Returns the samples and each symbol's last index and prefix."""
    rng = np.random.default_rng([seed, channel, number])
    kind = "slots" if number % 2 == 0 else "mixed"
    longs = prefix_plan(rng, kind)
    start = int(rng.integers(0, model.SYMBOL_STEP))
    hertz = OFFSETS_HZ[(number // 2) % len(OFFSETS_HZ)]
    scale = CARRIER_RMS * model.FFT_SIZE / np.sqrt(0.5 * 12 * model.NUM_RB / 2)

    # Draw every symbol with its prefix
    # The levels come from a generator of their own, so that a spread of 0 keeps the recorded draw.
    levels = np.ones(STREAM_SYMBOLS)
    if spread_db:
        level_rng = np.random.default_rng([seed, channel, number, 1])
        levels = 10 ** (level_rng.uniform(-spread_db, 0.0, STREAM_SYMBOLS) / 20)
    pieces = []
    for long, level in zip(longs, levels):
        body = symbol_body(rng, scale) * level
        prefix = model.LONG_PREFIX if long else model.SHORT_PREFIX
        pieces.append(np.concatenate((body[-prefix:], body)))
    clean = np.concatenate(pieces)
    ends = np.cumsum([len(piece) for piece in pieces]) - 1
    total = len(clean)

    # Add the echo, the offset and the noise
    if channel == 1:
        echo = np.zeros(total, dtype=complex)
        echo[ECHO_DELAY:] = clean[:-ECHO_DELAY]
        clean = clean + echo * 10 ** (ECHO_GAIN_DB / 20) * np.exp(2j * np.pi * rng.random())
    noise_rms = CARRIER_RMS / 10 ** (snr_db / 20)
    noise = rng.normal(0.0, noise_rms, total) + 1j * rng.normal(0.0, noise_rms, total)
    phase = rng.random() + np.arange(total) * hertz / SAMPLE_RATE
    signal = (clean * np.exp(2j * np.pi * phase) + noise)[start:]

    samples_i = np.clip(np.rint(signal.real), -32768, 32767).astype(np.int64)
    samples_q = np.clip(np.rint(signal.imag), -32768, 32767).astype(np.int64)
    return samples_i, samples_q, ends - start, np.array(longs)


# Decisions

def delayed_energy(samples_i, samples_q, config):
    """Power sum of r(n-4096) over the window, for a correlator that starts
    at sample 0."""
    power = model.entering_terms(samples_i, samples_q)[0]
    delayed = np.zeros_like(power)
    delayed[model.FFT_SIZE:] = power[:-model.FFT_SIZE]
    return model.window_sum(delayed, config.length) & ((1 << 27) - 1)


def run_length_long(correlation, delayed, end, count, config):
    return count >= config.minimum_long


def flat_top_test(correlation, delayed, index):
    """Flat-top quantity 256*mag/x^2 at one sample, x the larger power sum
    >> 10, and whether the test passes."""
    x = max(int(correlation.energy[index]), int(delayed[index])) >> 10
    magnitude = int(correlation.magnitude[index])
    ratio = 256 * magnitude / (x * x) if x else 0.0
    return ratio, bool(correlation.passing[index]) and 256 * magnitude >= constant("LONG_THR") * x * x


def flat_top_long(correlation, delayed, end, count, config):
    return flat_top_test(correlation, delayed, end + constant("FLAT_TOP_AT"))[1]


DECIDE = {RULES[0]: run_length_long, RULES[1]: flat_top_long, RULES[2]: flat_top_long}


# Loop

def loop_records(correlation, delayed, config, rule):
    """Acquisition and tracking as the model runs them, without the
    frequency words. Gives (end, count, hit, long, err, lock, requested) of
    every closed window."""
    decide = DECIDE[rule]
    guarded = rule == RULES[2]
    shortest = constant("ACQ_MIN") if guarded else 1
    lock_error, unlock_error, lock_at = (constant(name) for name in ("LOCK_ERR", "UNLOCK_ERR", "LOCK_PROBE_AT"))
    passing = correlation.passing
    magnitude = correlation.magnitude
    total = len(passing)
    edges = np.diff(np.concatenate(([0], passing.astype(np.int8), [0])))
    run_starts = np.flatnonzero(edges == 1)
    run_stops = np.flatnonzero(edges == -1)
    records = []
    first = 0
    while True:

        # Acquire on the first short run from this sample on
        peak = None
        for start, stop in zip(run_starts[np.searchsorted(run_stops, first):],
                               run_stops[np.searchsorted(run_stops, first):]):
            if stop >= total:
                break
            start = max(start, first)
            if max(shortest, 1) <= stop - start < config.minimum_long:
                peak = start + int(np.argmax(magnitude[start:stop]))
                break
        if peak is None:
            return records

        # Track until the misses drop the lock
        end = peak + model.SYMBOL_STEP
        hits = misses = 0
        lock = False
        settled = False
        while end + model.SEARCH_AFTER < total:
            low = end - model.SEARCH_BEFORE
            window = passing[low:end + model.SEARCH_AFTER + 1]
            count = min(int(window.sum()), 255)
            requested = lock
            hit = count >= 1
            long = False
            err = 0
            if hit:
                candidates = np.flatnonzero(window)
                best = low + int(candidates[np.argmax(magnitude[low + candidates])])
                long = bool(decide(correlation, delayed, end, count, config))
                err = 0 if long else best - end
                correction = err
                misses = 0
                if not guarded:
                    hits = min(hits + 1, 15)
                elif not long and abs(err) > unlock_error:
                    correction = 0 if lock else err
                    lock = False
                    hits = 0
                    settled = False
                elif not long and abs(err) <= lock_error and settled \
                        and not flat_top_test(correlation, delayed, end + lock_at)[1]:
                    hits = min(hits + 1, 15)
                elif not long:
                    hits = 0
                    settled = True
                lock = lock or hits >= config.lock_count
                step = model.SYMBOL_STEP + (model.LONG_SHIFT if long else 0) + (correction >> config.tshift)
            else:
                step = model.SYMBOL_STEP
                hits = 0
                misses = min(misses + 1, 15)
                if misses >= config.miss_count:
                    lock = False
            records.append((end, count, hit, long, err, lock, requested))
            if not hit and misses >= config.miss_count:
                first = end + model.SEARCH_AFTER + 1
                break
            end += step
        else:
            return records


# One stream

def study_stream(task):
    seed, channel, number, lock_cfg, snr_db, spread_db = task
    config = model.Config(lock_cfg=lock_cfg)
    samples_i, samples_q, ends, longs = draw_stream(seed, channel, number, snr_db, spread_db)
    correlation = model.correlate(samples_i, samples_q, config)
    delayed = delayed_energy(samples_i, samples_q, config)
    predicted = ends - np.where(longs, model.LONG_SHIFT, 0)

    # Hold the script's loop and second power sum to the model's own
    own = [(s.end, s.count, s.hit, s.long, s.err, s.lock, s.requested)
           for s in model.track(correlation, config, 0).symbols if s.closed]
    if own != loop_records(correlation, delayed, config, model_rule()):
        return channel, number, None
    if hasattr(correlation, "energy_delayed") and not np.array_equal(correlation.energy_delayed, delayed):
        return channel, number, None

    # Keep every record from the stream's first lock on
    at = constant("FLAT_TOP_AT")
    rows = []
    for rule in RULES:
        seen = False
        for end, count, hit, long, err, lock, requested in loop_records(correlation, delayed, config, rule):
            locked = lock or requested
            seen = seen or locked
            if not seen:
                continue
            k = int(np.argmin(np.abs(predicted - end)))
            reported = end + (model.LONG_SHIFT if long else 0)
            flat = flat_top_test(correlation, delayed, end + at)[0]
            rows.append(Row(rule, channel, bool(longs[k]), long, hit, int(predicted[k]) - end,
                            reported - int(ends[k]), flat, count, not locked))
    return channel, number, rows


# Table

def failing(row):
    return not row.hit or row.long != row.true_long or abs(row.offset) > TIMING_LIMIT \
        or abs(row.error) > TIMING_LIMIT


def summary(rows, rule, channel, long):
    chosen = [row for row in rows if row.rule == rule and row.channel == channel and row.true_long == long
              and not row.after]
    if not chosen:
        return None
    offset = np.array([row.offset for row in chosen])
    wrong = np.array([row.long != long for row in chosen])
    error = np.array([row.error for row in chosen])
    near = np.abs(offset) <= TIMING_LIMIT
    return {
        "locked": len(chosen),
        "wrong": int(wrong.sum()),
        "wrong_near": int((wrong & near).sum()),
        "miss": sum(not row.hit for row in chosen),
        "far": int((~near).sum()),
        "min": int(error.min()),
        "max": int(error.max()),
        "p99": float(np.percentile(np.abs(error), 99)),
        "over": int((np.abs(error) > TIMING_LIMIT).sum()),
        "flat_near": np.array([row.flat for row in chosen])[near],
        "count_near": np.array([row.count for row in chosen])[near],
    }


def print_table(rows):
    print()
    print(f"{'rule':12s} {'ch':2s} {'prefix':>6s} {'locked':>6s} {'wrong':>5s} {'near':>5s} {'miss':>4s} "
          f"{'far':>4s} {'END min':>7s} {'END max':>7s} {'p99':>5s} {'>16':>5s}")
    for rule in RULES:
        for channel, name in enumerate(CHANNELS):
            for long in (False, True):
                figures = summary(rows, rule, channel, long)
                if figures is None:
                    continue
                prefix = model.LONG_PREFIX if long else model.SHORT_PREFIX
                print(f"{rule:12s} {name:2s} {prefix:6d} {figures['locked']:6d} {figures['wrong']:5d} "
                      f"{figures['wrong_near']:5d} {figures['miss']:4d} {figures['far']:4d} "
                      f"{figures['min']:7d} {figures['max']:7d} {figures['p99']:5.1f} {figures['over']:5d}")

    # Count the records that lost lock after the stream's first lock
    print()
    print("records after a stream's first lock whose own lock was clear:")
    for rule in RULES:
        for channel, name in enumerate(CHANNELS):
            later = [row for row in rows if row.rule == rule and row.channel == channel and row.after]
            bad = [row for row in later if failing(row)]
            print(f"  {rule:12s} {name}: {len(later)} records, {len(bad)} far, wrong or missed")

    # Show both tests' spread on the ECO loop's settled symbols
    print()
    print("locked symbols of the ECO loop whose end was predicted within 16:")
    print(f"  {'ch':2s} {'prefix':>6s} {'count p1':>8s} {'median':>6s} {'p99':>4s} {'min':>4s} {'max':>4s}"
          f" {'flat p1':>7s} {'median':>6s} {'p99':>6s} {'min':>6s} {'max':>6s}")
    for channel, name in enumerate(CHANNELS):
        for long in (False, True):
            figures = summary(rows, RULES[2], channel, long)
            if figures is None or not len(figures["count_near"]):
                continue
            count = figures["count_near"]
            flat = figures["flat_near"]
            print(f"  {name:2s} {model.LONG_PREFIX if long else model.SHORT_PREFIX:6d} "
                  f"{np.percentile(count, 1):8.0f} {np.median(count):6.0f} {np.percentile(count, 99):4.0f} "
                  f"{count.min():4d} {count.max():4d} {np.percentile(flat, 1):7.1f} {np.median(flat):6.1f} "
                  f"{np.percentile(flat, 99):6.1f} {flat.min():6.1f} {flat.max():6.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--model-dir", default=str(pathlib.Path(__file__).resolve().parent.parent / "model"))
    parser.add_argument("--seed", type=int, default=301)
    parser.add_argument("--symbols", type=int, default=2000,
                        help="locked symbols to reach for each prefix length and channel")
    parser.add_argument("--lock-cfg", type=lambda text: int(text, 0), default=LOCK_CFG)
    parser.add_argument("--snr", type=float, default=SNR_DB, help="dB, noise over the whole band")
    parser.add_argument("--spread", type=float, default=0.0,
                        help="dB, each symbol's power drawn from this far below the carrier's up to it")
    parser.add_argument("--processes", type=int, default=3, choices=(1, 2, 3))
    args = parser.parse_args()

    load_model(args.model_dir)
    config = model.Config(lock_cfg=args.lock_cfg)
    print(f"model {pathlib.Path(args.model_dir).resolve() / 'iqa_model.py'} runs the {model_rule()} loop, "
          f"checked against the script's loop on every stream")
    print(f"flat-top test at e_k + {constant('FLAT_TOP_AT')}, 256*mag >= {constant('LONG_THR')}*x^2 with "
          f"x = max(E, E of r(n-4096)) >> 10; run-length test at LONG_MIN {config.minimum_long}; "
          f"LOCK_CFG 0x{args.lock_cfg:04x}")
    print(f"ECO loop: acquisition runs of {constant('ACQ_MIN')} to {config.minimum_long - 1} samples, lock on "
          f"short symbols with |err| <= {constant('LOCK_ERR')}, no flat top at e_k + {constant('LOCK_PROBE_AT')} "
          f"and a settled one before, unlock above {constant('UNLOCK_ERR')}")

    # Size the draw from the long prefixes, the scarcer of the two
    # The margin of 1.5 leaves room for the long prefixes that the ECO loop passes before its lock.
    longs_per_pair = STREAM_SYMBOLS / SLOT_SYMBOLS + STREAM_SYMBOLS * LONG_SHARE
    pairs = math.ceil(1.5 * args.symbols / longs_per_pair)
    streams = 2 * pairs
    tasks = [(args.seed, channel, number, args.lock_cfg, args.snr, args.spread)
             for number in range(streams) for channel in (0, 1)]
    spread = f", symbol power spread over {args.spread:g} dB" if args.spread else ""
    print(f"seed {args.seed}: {streams} streams of {STREAM_SYMBOLS} symbols per channel, "
          f"{args.snr:g} dB SNR{spread}, channel B with a {ECHO_GAIN_DB:.0f} dB echo {ECHO_DELAY} samples late",
          flush=True)

    # Run the streams
    began = time.time()
    rows = []
    failed = []
    with multiprocessing.Pool(args.processes, initializer=load_model, initargs=(args.model_dir,)) as pool:
        for done, (channel, number, result) in enumerate(pool.imap_unordered(study_stream, tasks, chunksize=4), 1):
            if result is None:
                failed.append((CHANNELS[channel], number))
            else:
                rows += result
            if done % max(1, len(tasks) // 10) == 0 or done == len(tasks):
                print(f"  {done}/{len(tasks)} streams, {time.time() - began:.0f} s", flush=True)

    print_table(rows)
    print()
    print("locked: LOCK set at e_k or after the window; wrong: prefix decided wrong; near: of those, with the")
    print("predicted end within 16 samples of the truth;")
    print("far: locked symbols whose predicted end was more than 16 off; END min, max and p99 of |END error|;")
    print("count: passing samples in the search window; flat: 256*mag/x^2 at the flat-top test sample")
    print(f"run time {time.time() - began:.0f} s with {args.processes} processes")

    # Report the shortfall and any loop mismatch
    status = 0
    for rule in RULES:
        for channel, name in enumerate(CHANNELS):
            for long in (False, True):
                figures = summary(rows, rule, channel, long)
                locked = figures["locked"] if figures else 0
                if locked < args.symbols:
                    print(f"WARNING {rule} channel {name}: {locked} locked symbols with "
                          f"{model.LONG_PREFIX if long else model.SHORT_PREFIX}-sample prefix, "
                          f"fewer than {args.symbols}")
    if failed:
        print(f"FAIL the model's loop or power sums and the script's differ on {len(failed)} streams, "
              f"first {failed[0]}")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
