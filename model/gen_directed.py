#!/usr/bin/env python3
"""Damodar-IQA directed case generator"""

import argparse
import pathlib
import sys
from dataclasses import dataclass

import numpy as np

# Keep the checkout free of bytecode caches
sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import iqa_model as model  # noqa: E402
import gen_cases  # noqa: E402

SAMPLE_RATE = gen_cases.SAMPLE_RATE
TARGET_RMS = gen_cases.TARGET_RMS
SLOT_SYMBOLS = 14

# Timing limit of the specification's detection conditions
TIMING_LIMIT = 16


@dataclass
class Channel:
    snr_db: float = 30.0
    delay: int = 0
    gain_db: float = -100.0


@dataclass
class Directed:
    name: str
    seed: int
    symbols: int = 6
    into: tuple = (2000, 2000)
    offsets: tuple = (3000.0, -5000.0)
    channel: Channel = None
    longs: tuple = ((gen_cases.LONG_SYMBOL,), (gen_cases.LONG_SYMBOL,))
    lock_cfg: int = 0x2131
    tone: bool = False


def slot_longs(symbols, first):
    """Symbols with the long prefix, the first of every slot"""
    return tuple(k for k in range(-1, symbols + 1) if (k - first) % SLOT_SYMBOLS == 0)


CASES = [
    # Start the stimulus at four points spread over a whole symbol period
    Directed("detect_offset_a", seed=201, into=(300, 1400), channel=Channel(30.0)),
    Directed("detect_offset_b", seed=202, into=(2500, 3600), channel=Channel(30.0)),
    Directed("detect_two_path", seed=203, into=(900, 2900), channel=Channel(20.0, 24, -6.0)),
    Directed("detect_snr", seed=204, into=(1800, 700), channel=Channel(20.0)),
    # Whole slots, the long prefix on the first symbol of each
    Directed("detect_slots", seed=205, symbols=17, into=(1200, 3100), channel=Channel(20.0),
             longs=(slot_longs(17, 2), slot_longs(17, 9))),
    # Stream 1 ahead by 400 samples, so that stream 0's transforms are skipped, with
    # symbols enough for two rounds of lock, skip and record drop around a core reset
    Directed("events", seed=207, symbols=12, into=(2000, 2400), channel=Channel(30.0)),
    # A full-scale tone that keeps one RB above 2^34 once a dozen symbols have added up
    Directed("rb_full", seed=206, symbols=19, into=(2000, 2000), channel=Channel(60.0),
             offsets=(0.0, 0.0), tone=True),
]


class Signal:
    """One stream: random QPSK symbols through the case's channel, with no
    redraw, so the correlation peak falls where the data puts it."""

    def __init__(self, case, stream):
        self.case = case
        self.stream = stream
        self.layout = gen_cases.make_layout(case.symbols, case.into[stream], case.longs[stream])
        layout = self.layout
        total = layout.ends[-1] + 1
        rng = np.random.default_rng([case.seed, stream, 11])
        _, mean_power = gen_cases.spectrum_plan("random")
        scale = TARGET_RMS * model.FFT_SIZE / np.sqrt(mean_power / 2)

        # Draw every symbol with its prefix
        clean = np.zeros(total, dtype=complex)
        for position, (start, length) in enumerate(zip(layout.starts, layout.lengths)):
            spectrum = gen_cases.symbol_spectrum(gen_cases.Case(case.name, case.seed), stream,
                                                 position - 1, 0)
            body = np.fft.ifft(spectrum) * scale
            prefix = length - model.FFT_SIZE
            clean[start:start + length] = np.concatenate((body[-prefix:], body))

        # Add the second path and the noise
        channel = case.channel
        if channel.delay:
            echo = np.zeros(total, dtype=complex)
            echo[channel.delay:] = clean[:-channel.delay]
            clean = clean + echo * 10 ** (channel.gain_db / 20) * np.exp(2j * np.pi * rng.random())
        noise_rms = TARGET_RMS / 10 ** (channel.snr_db / 20)
        noise = rng.normal(0.0, noise_rms, total) + 1j * rng.normal(0.0, noise_rms, total)
        phase = rng.random() + np.arange(total) * case.offsets[stream] / SAMPLE_RATE
        signal = clean * np.exp(2j * np.pi * phase) + noise

        # Replace everything from the third symbol on with the tone
        if case.tone:
            signal = self.tone(signal, layout.starts[layout.index(2)])

        self.samples_i = np.clip(np.rint(signal.real), -32768, 32767).astype(np.int64)
        self.samples_q = np.clip(np.rint(signal.imag), -32768, 32767).astype(np.int64)

    def tone(self, signal, start):
        """Hard-limited complex tone on bin 128 (RB 147), period 32 samples,
        so every 4,096-sample window holds it whole and the plateau test
        passes on every sample."""
        n = np.arange(len(signal) - start)
        angle = 2 * np.pi * (n * 128 / model.FFT_SIZE + 0.125)
        limited = 32767 * (np.sign(np.cos(angle)) + 1j * np.sign(np.sin(angle)))
        out = signal.copy()
        out[start:] = limited
        return out

    def truth(self, count):
        """True predicted ends in the stream and whether each is long"""
        layout = self.layout
        ends = []
        for k in range(-1, len(layout.lengths) - 1):
            end = layout.predicted(k) - layout.offset
            if 0 <= end < count:
                ends.append((end, layout.is_long(k)))
        return ends


def stimulus_length(case, signals):
    last = case.symbols - 1
    return max(signal.layout.predicted(last) - signal.layout.offset for signal in signals) \
        + model.SEARCH_AFTER + 1 + gen_cases.TAIL


def case_config(case):
    return model.Config(window=288, thr=128, power_min=16, long_min=190, lock_cfg=case.lock_cfg,
                        occ_thr=0x1000, acc_en=1)


def detection_figures(run, truths):
    """Timing error, hits while locked and long flags of the locked records"""
    figures = []
    for stream in (0, 1):
        ends = np.array([end for end, _ in truths[stream]])
        longs = [long for _, long in truths[stream]]
        locked = [symbol for symbol in run.records[stream] if symbol.lock or symbol.xform]
        worst = 0
        hits = matches = 0
        for symbol in locked:
            reported = symbol.end + (model.LONG_SHIFT if symbol.long else 0)
            true_ends = ends + np.array([model.LONG_SHIFT if long else 0 for long in longs])
            nearest = int(np.argmin(np.abs(true_ends - reported)))
            worst = max(worst, abs(reported - int(true_ends[nearest])))
            hits += symbol.hit
            matches += symbol.long == longs[nearest]
        figures.append((len(locked), worst, hits, matches))
    return figures


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def generate(case, out_root):
    signals = [Signal(case, stream) for stream in (0, 1)]
    count = stimulus_length(case, signals)
    frames = gen_cases.build_beats(signals, count)
    config = case_config(case)
    run = model.run_block(frames, config)
    streams = model.split_stimulus(frames)
    truths = [signal.truth(count) for signal in signals]

    folder = out_root / case.name
    folder.mkdir(parents=True, exist_ok=True)

    # Symbol lines from the model's own records, so that every END has its line
    symbol_lines = [[], []]
    rb_lines = [[], []]
    for stream in (0, 1):
        samples_i, samples_q, _ = streams[stream]
        for symbol in run.records[stream]:
            view = model.SymbolView(symbol.freq, symbol.count, symbol.long, symbol.hit, symbol.err)
            symbol_lines[stream].append(f"{model.symbol_word(symbol.end, view):032x}")
            result = run.transforms.get((stream, symbol.end))
            if result is None:
                result = model.transform_symbol(samples_i, samples_q, symbol.end, symbol.freq,
                                                config.occ_thr)
            rb_lines[stream] += [f"{model.rb_word(power, occupied):09x}"
                                 for power, occupied in zip(result.powers, result.occupied)]

    settings = {
        "beats": len(frames),
        "symbols_s0": len(symbol_lines[0]), "symbols_s1": len(symbol_lines[1]),
        "records_s0": len(run.records[0]), "records_s1": len(run.records[1]),
        "window": config.window, "thr": config.thr, "power_min": config.power_min,
        "long_min": config.long_min, "lock_cfg": config.lock_cfg, "occ_thr": config.occ_thr,
        "acc_en": config.acc_en, "inj_mask": 0, "inj_stream": 0, "inj_index": 0,
        "skew": case.into[0] - case.into[1],
        "snr_db": int(case.channel.snr_db), "echo_delay": case.channel.delay,
        "timing_limit": TIMING_LIMIT,
    }
    for stream, counter in enumerate(run.counters):
        settings[f"transforms_s{stream}"] = counter.transforms
        settings[f"skips_s{stream}"] = counter.skips
        settings[f"freq_s{stream}"] = counter.freq
        settings[f"last_end_s{stream}"] = counter.last_end
        settings[f"samples_s{stream}"] = counter.samples
    write_lines(folder / "case.txt", [f"{key} {value}" for key, value in settings.items()])
    write_lines(folder / "stim.hex", [f"{word:09x}" for word in frames])
    for stream in (0, 1):
        write_lines(folder / f"rec_s{stream}.hex",
                    [f"{model.record_word(symbol):032x}" for symbol in run.records[stream]])
        write_lines(folder / f"sym_s{stream}.hex", symbol_lines[stream])
        write_lines(folder / f"rb_s{stream}.hex", rb_lines[stream])
        write_lines(folder / f"true_s{stream}.hex",
                    [f"{int(long):01x}{end & 0xFFFFFFFF:08x}" for end, long in truths[stream]])
    write_lines(folder / "acc.hex", [f"{word:016x}" for words in run.accumulators for word in words])

    # Print the summary
    print(f"case {case.name}: {len(frames)} beats, SNR {case.channel.snr_db} dB, "
          f"echo {case.channel.delay} samples at {case.channel.gain_db} dB")
    for stream, (locked, worst, hits, matches) in enumerate(detection_figures(run, truths)):
        counter = run.counters[stream]
        top = max(run.accumulators[stream]) & model.ACC_POWER_MAX
        print(f"  stream {stream}: {counter.records} records, {locked} locked, {counter.transforms} "
              f"transforms, {counter.skips} skips, worst timing {worst} samples, hits {hits}/{locked}, "
              f"long flags right {matches}/{locked}, largest RB sum {top} ({top / 2 ** 34:.2f} x 2^34)")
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
    for case in CASES:
        if case.name in names:
            generate(case, pathlib.Path(args.out))
    print(f"done: {len(names)} cases in {args.out}")


if __name__ == "__main__":
    main()
