#!/usr/bin/env python3
"""Damodar-IQA test case generator"""

import argparse
import os
import pathlib
import sys
from dataclasses import dataclass, replace

import numpy as np

# Keep the checkout free of bytecode caches
sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import iqa_model as model  # noqa: E402

SAMPLE_RATE = 122.88e6
INTO_FIRST = 2000
LONG_SYMBOL = 5
TARGET_RMS = 4000.0
SNR_DB = 30.0
REGION = 300
TAIL = 64
ATTEMPTS_BEFORE_BACKTRACK = 400
EDGE_RBS = (51, 100, 136, 221)


@dataclass
class Injection:
    mask: int
    stream: int
    symbol: int
    offset: int


@dataclass
class Case:
    name: str
    seed: int
    symbols: int = 9
    skew: int = 0
    offsets: tuple = (((0, 3000.0),), ((0, -5000.0),))
    occupancy: str = "random"
    window: int = 288
    window2: int = None
    long_min: int = 190
    lock_cfg: int = 0x2131
    occ_thr: int = 0x1000
    thr: int = 128
    power_min: int = 16
    injection: Injection = None
    longs: tuple = ((LONG_SYMBOL,), (LONG_SYMBOL,))


CASES = [
    Case("workload", seed=101),
    # Give stream 1 a whole NR slot, one 352-sample prefix and 13 of 288, and the start of the next
    Case("freq_step", seed=102, symbols=18,
         offsets=(((0, 2000.0), (6, -4000.0)), ((0, -3000.0),)),
         injection=Injection(mask=0x04, stream=1, symbol=6, offset=-2048),
         longs=((LONG_SYMBOL,), (3, 17))),
    Case("skew_late", seed=103, skew=256),
    Case("skew_early", seed=104, skew=-256),
    Case("rb_edges", seed=105, occupancy="edges", occ_thr=0x10000),
    # Have the first used read, 288 samples after the write, come 600 samples after the record of symbol 3
    Case("ecc", seed=106, symbols=10,
         injection=Injection(mask=0x21, stream=0, symbol=3, offset=model.SEARCH_AFTER + 600 - 288)),
    Case("window_change", seed=107, window2=320),
    # Keep the window, thresholds and lock count off their reset values, so that a core
    # that loses them in a core reset gives other records
    Case("resets", seed=108, symbols=10, window=320, thr=144, power_min=24, occ_thr=0x2000),
    # Lead stream 1 by more than the 256-sample guard so that its reservations overlap stream 0's.
    # Sample n lies in delay line macro n mod 3, and the injected sample goes to macro 0.
    Case("skew_over", seed=109, skew=-400,
         injection=Injection(mask=0x01, stream=0, symbol=3, offset=-1)),
]


# Symbol layout

@dataclass
class Layout:
    """Symbol positions of one stream in its generated signal, which starts
    one symbol before the stimulus."""
    lengths: list
    starts: list
    ends: list
    offset: int

    def index(self, k):
        return k + 1

    def predicted(self, k):
        """Predicted end of symbol k in signal coordinates."""
        end = self.ends[self.index(k)]
        return end - model.LONG_SHIFT if self.is_long(k) else end

    def is_long(self, k):
        return self.lengths[self.index(k)] == model.FFT_SIZE + model.LONG_PREFIX


def make_layout(symbols, into, longs=(LONG_SYMBOL,)):
    lengths = []
    for k in range(-1, symbols + 1):
        prefix = model.LONG_PREFIX if k in longs else model.SHORT_PREFIX
        lengths.append(model.FFT_SIZE + prefix)
    starts = list(np.cumsum([0] + lengths[:-1]))
    ends = [start + length - 1 for start, length in zip(starts, lengths)]
    return Layout(lengths, [int(s) for s in starts], [int(e) for e in ends], int(starts[1]) + into)


# Signal generation

def spectrum_plan(occupancy):
    """Filler RBs of the edge pattern and the expected power of a symbol's
    spectrum, for scaling."""
    if occupancy == "random":
        return None, 0.5 * 12 * model.NUM_RB
    filler = [r for r in range(1, model.NUM_RB, 3)
              if all(abs(r - edge) > 1 for edge in EDGE_RBS)]
    return filler, 12 * len(EDGE_RBS) + 12 * len(filler) * 0.1


def symbol_spectrum(case, stream, k, attempt):
    rng = np.random.default_rng([case.seed, stream, k + 1, attempt, 7])
    spectrum = np.zeros(model.FFT_SIZE, dtype=complex)
    filler, _ = spectrum_plan(case.occupancy)
    if case.occupancy == "random":
        used = np.flatnonzero(rng.random(model.NUM_RB) < 0.5)
        amplitude = np.ones(len(used))
    else:
        used = np.array(list(EDGE_RBS) + filler)
        amplitude = np.array([1.0] * len(EDGE_RBS) + [np.sqrt(0.1)] * len(filler))
    for rb, gain in zip(used, amplitude):
        bits = rng.integers(0, 2, (2, 12)) * 2 - 1
        spectrum[model.RB_BINS[rb]] = gain * (bits[0] + 1j * bits[1]) / np.sqrt(2)
    return spectrum


class StreamSignal:
    """One stream's generated signal with its symbols drawn so that a
    converged loop predicts every true end."""

    def __init__(self, case, stream, layout):
        self.case = case
        self.stream = stream
        self.layout = layout
        total = layout.ends[-1] + 1
        _, mean_power = spectrum_plan(case.occupancy)
        self.scale = TARGET_RMS * model.FFT_SIZE / np.sqrt(mean_power / 2)
        noise_rms = TARGET_RMS / 10 ** (SNR_DB / 20)
        rng = np.random.default_rng([case.seed, stream, 0, 0, 3])
        self.noise = rng.normal(0.0, noise_rms, total) + 1j * rng.normal(0.0, noise_rms, total)

        # Integrate the offset into phase
        rate = np.zeros(total)
        for first_symbol, hertz in case.offsets[stream]:
            begin = layout.starts[layout.index(first_symbol)] if first_symbol > 0 else 0
            rate[begin:] = hertz / SAMPLE_RATE
        self.phase = rng.random() + np.concatenate(([0.0], np.cumsum(rate[:-1])))
        self.samples_i = np.zeros(total, dtype=np.int64)
        self.samples_q = np.zeros(total, dtype=np.int64)

    def render(self, k, attempt):
        layout = self.layout
        position = layout.index(k)
        start, end = layout.starts[position], layout.ends[position]
        body = np.fft.ifft(symbol_spectrum(self.case, self.stream, k, attempt)) * self.scale
        prefix = layout.lengths[position] - model.FFT_SIZE
        signal = np.concatenate((body[-prefix:], body))
        signal = signal * np.exp(2j * np.pi * self.phase[start:end + 1]) + self.noise[start:end + 1]
        self.samples_i[start:end + 1] = np.clip(np.rint(signal.real), -32768, 32767)
        self.samples_q[start:end + 1] = np.clip(np.rint(signal.imag), -32768, 32767)


# Plateau shape checks

def leading_run(passing):
    return len(passing) if passing.all() else int(np.argmin(passing))


def before_end(signal, config, k):
    """Check the passing samples from the previous symbol's region up to the
    end of symbol k. Returns the run start or None."""
    layout = signal.layout
    end = layout.ends[layout.index(k)]
    first = layout.ends[layout.index(k - 1)] + REGION + 1
    correlation = model.correlate_span(signal.samples_i, signal.samples_q, config, first, end)
    passing = correlation.passing[::-1]
    run = leading_run(passing)
    if run == 0 or passing[run:].any() or run > REGION:
        return None
    magnitude = correlation.magnitude[::-1]
    if layout.is_long(k):
        predicted = end - model.LONG_SHIFT
        counted = end - max(end - run + 1, predicted - model.SEARCH_BEFORE) + 1
        if counted < config.minimum_long - (model.SEARCH_AFTER - model.LONG_SHIFT) + 4:
            return None
    else:
        if run > model.SEARCH_BEFORE + 1 or run + 60 >= config.minimum_long:
            return None
        if run > 1 and magnitude[0] <= magnitude[1:run].max():
            return None
    return end - run + 1


def after_end(signal, config, k, run_start):
    """Check the passing samples after the end of symbol k, given where its
    run started."""
    layout = signal.layout
    end = layout.ends[layout.index(k)]
    correlation = model.correlate_span(signal.samples_i, signal.samples_q, config, end, end + REGION)
    passing = correlation.passing[1:]
    run = leading_run(passing)
    if passing[run:].any() or run >= REGION:
        return False
    total = end - run_start + 1 + run
    if layout.is_long(k):
        predicted = end - model.LONG_SHIFT
        counted = end - max(run_start, predicted - model.SEARCH_BEFORE) + 1 \
            + min(run, model.SEARCH_AFTER - model.LONG_SHIFT)
        return counted >= config.minimum_long and total >= config.minimum_long
    if run > model.SEARCH_AFTER or total >= config.minimum_long:
        return False
    return run == 0 or correlation.magnitude[0] >= correlation.magnitude[1:run + 1].max()


def settle(signal, configs):
    """Draw the symbols in order, redrawing one until the plateau around
    the previous end and its own are clean for every window. A symbol that
    cannot be fixed sends the search one symbol back."""
    layout = signal.layout
    first, last = -1, len(layout.lengths) - 2
    attempts = {k: 0 for k in range(first, last + 1)}
    starts = {}
    redraws = 0
    k = first
    while k <= last:
        signal.render(k, attempts[k])
        good = True
        if k >= 0:
            for config in configs:
                start = before_end(signal, config, k)
                previous = starts.get((k - 1, config.length))
                if start is None or (k > 0 and not after_end(signal, config, k - 1, previous)):
                    good = False
                    break
                starts[(k, config.length)] = start
        if good:
            k += 1
            continue
        redraws += 1
        attempts[k] += 1
        if attempts[k] % ATTEMPTS_BEFORE_BACKTRACK == 0:
            if k <= 0:
                raise RuntimeError(f"stream {signal.stream}: no clean plateau for symbol {k}")
            k -= 1
            attempts[k] += 1
    return redraws


# Case assembly

def stimulus_length(case, layouts):
    last = case.symbols - 1
    return max(layout.predicted(last) - layout.offset for layout in layouts) \
        + model.SEARCH_AFTER + 1 + TAIL


def build_beats(signals, count):
    beats = []
    frames = [{start - signal.layout.offset
               for start, length in zip(signal.layout.starts, signal.layout.lengths)
               if length == model.FFT_SIZE + model.LONG_PREFIX}
              for signal in signals]
    for i in range(count):
        for stream, signal in enumerate(signals):
            position = signal.layout.offset + i
            word = ((int(signal.samples_q[position]) & 0xFFFF) << 16) \
                | (int(signal.samples_i[position]) & 0xFFFF) | (stream << 32)
            if i in frames[stream]:
                word |= 1 << 33
            beats.append(word)
    return beats


def case_config(case, window=None):
    injection = case.injection
    return model.Config(window=window or case.window, thr=case.thr, power_min=case.power_min,
                        long_min=case.long_min,
                        lock_cfg=case.lock_cfg, occ_thr=case.occ_thr, acc_en=1,
                        inj_mask=injection.mask if injection else 0,
                        inj_stream=injection.stream if injection else 0,
                        inj_index=0)


def symbol_table(signal, config, count):
    """Converged-loop view and transform of every symbol whose predicted
    end lies in the stream."""
    layout = signal.layout
    views = []
    for k in range(-1, len(layout.lengths) - 1):
        end = layout.predicted(k) - layout.offset
        if 0 <= end < count:
            view = model.symbol_view(signal.samples_i, signal.samples_q, layout.predicted(k), config)
            result = model.transform_symbol(signal.samples_i, signal.samples_q,
                                            layout.predicted(k), view.freq, config.occ_thr)
            views.append((end, view, result))
    return views


def check_records(run, tables, label):
    """Every record of a model run must be the converged loop's view of a
    true symbol end, and every transform the table's RB powers."""
    for stream in (0, 1):
        by_end = {end: (view, result) for end, view, result in tables[stream]}
        for symbol in run.records[stream]:
            if symbol.end not in by_end:
                raise AssertionError(f"{label} stream {stream}: record END {symbol.end} is no true end")
            view = by_end[symbol.end][0]
            fields = (symbol.freq, symbol.count, symbol.long, symbol.hit, symbol.err)
            expected = (view.freq, view.count, view.long, view.hit, view.err)
            if fields != expected:
                raise AssertionError(f"{label} stream {stream}: record at {symbol.end} has "
                                     f"{fields}, symbol table {expected}")
            if symbol.xform:
                ours = run.transforms[(stream, symbol.end)].powers
                if not np.array_equal(ours, by_end[symbol.end][1].powers):
                    raise AssertionError(f"{label} stream {stream}: RB powers differ at {symbol.end}")


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))
    print(f"  wrote {os.path.relpath(path)} ({len(lines)} lines)")


def generate(case, out_root):
    layouts = [make_layout(case.symbols, INTO_FIRST, case.longs[0]),
               make_layout(case.symbols, INTO_FIRST - case.skew, case.longs[1])]
    config = case_config(case)
    windows = [config] + ([case_config(case, case.window2)] if case.window2 else [])
    signals = []
    for stream in (0, 1):
        signal = StreamSignal(case, stream, layouts[stream])
        redraws = settle(signal, windows)
        print(f"  stream {stream}: symbols drawn with {redraws} redraws")
        signals.append(signal)
    count = stimulus_length(case, layouts)

    # Place the injection
    if case.injection:
        layout = layouts[case.injection.stream]
        config.inj_index = layout.predicted(case.injection.symbol) - layout.offset + case.injection.offset

    beats = build_beats(signals, count)
    run = model.run_block(beats, config)
    tables = [symbol_table(signal, config, count) for signal in signals]
    check_records(run, tables, case.name)

    # Check the second window
    tables2 = None
    if case.window2:
        config2 = replace(config, window=case.window2)
        tables2 = [symbol_table(signal, config2, count) for signal in signals]
        check_records(model.run_block(beats, config2), tables2, f"{case.name} window2")

    # Write the case files
    folder = out_root / case.name
    folder.mkdir(parents=True, exist_ok=True)
    settings = {
        "beats": len(beats),
        "symbols_s0": len(tables[0]), "symbols_s1": len(tables[1]),
        "records_s0": len(run.records[0]), "records_s1": len(run.records[1]),
        "window": config.window, "thr": config.thr, "power_min": config.power_min,
        "long_min": config.long_min, "lock_cfg": config.lock_cfg, "occ_thr": config.occ_thr,
        "acc_en": config.acc_en, "inj_mask": config.inj_mask, "inj_stream": config.inj_stream,
        "inj_index": config.inj_index, "skew": case.skew,
    }
    if case.window2:
        settings["window2"] = case.window2
    for stream, counter in enumerate(run.counters):
        settings[f"transforms_s{stream}"] = counter.transforms
        settings[f"skips_s{stream}"] = counter.skips
        settings[f"ecc_corrected_s{stream}"] = counter.ecc_corrected
        settings[f"ecc_detected_s{stream}"] = counter.ecc_detected
        settings[f"freq_s{stream}"] = counter.freq
        settings[f"last_end_s{stream}"] = counter.last_end
        settings[f"samples_s{stream}"] = counter.samples
        settings[f"lock_sample_s{stream}"] = run.runs[stream].lock_sample
    write_lines(folder / "case.txt", [f"{key} {value}" for key, value in settings.items()])
    write_lines(folder / "stim.hex", [f"{word:09x}" for word in beats])
    for stream in (0, 1):
        write_lines(folder / f"rec_s{stream}.hex",
                    [f"{model.record_word(symbol):032x}" for symbol in run.records[stream]])
        write_lines(folder / f"sym_s{stream}.hex",
                    [f"{model.symbol_word(end, view):032x}" for end, view, _ in tables[stream]])
        write_lines(folder / f"rb_s{stream}.hex",
                    [f"{model.rb_word(power, occupied):09x}" for _, _, result in tables[stream]
                     for power, occupied in zip(result.powers, result.occupied)])
        if tables2:
            write_lines(folder / f"sym2_s{stream}.hex",
                        [f"{model.symbol_word(end, view):032x}" for end, view, _ in tables2[stream]])
            write_lines(folder / f"rb2_s{stream}.hex",
                        [f"{model.rb_word(power, occupied):09x}" for _, _, result in tables2[stream]
                         for power, occupied in zip(result.powers, result.occupied)])
    write_lines(folder / "acc.hex",
                [f"{word:016x}" for words in run.accumulators for word in words])

    # Print the summary
    for stream in (0, 1):
        counter = run.counters[stream]
        worst = max(model.float_error(result) for _, _, result in tables[stream])
        print(f"  stream {stream}: {len(tables[stream])} symbols, {counter.records} records, "
              f"{counter.transforms} transforms, {counter.skips} skips, "
              f"lock at sample {run.runs[stream].lock_sample}, freq {counter.freq}, "
              f"ECC corrected {counter.ecc_corrected} detected {counter.ecc_detected}, "
              f"worst transform error {worst:.3f} LSB")
    for note in run.notes:
        print(f"  {note}")
    if run.overlaps:
        for symbol, other in run.overlaps:
            print(f"  WARNING stream {symbol.stream} symbol {symbol.end}: slot overlaps "
                  f"stream {other.stream} symbol {other.end}, taken as skipped")
    else:
        print(f"  slot schedule: no overlap, closest starts {run.spacing:.0f} cycles apart "
              f"(reservation {model.T_MAX})")
    return run


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--case", action="append", help="case name (repeatable)")
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent
                                             / "tests" / "cases"))
    args = parser.parse_args()
    names = args.case or [case.name for case in CASES]
    unknown = set(names) - {case.name for case in CASES}
    if unknown:
        parser.error(f"unknown case {sorted(unknown)}")
    out_root = pathlib.Path(args.out)
    for case in CASES:
        if case.name in names:
            print(f"case {case.name}")
            generate(case, out_root)
    print(f"done: {len(names)} cases in {out_root}")


if __name__ == "__main__":
    main()
