# Packet-level receiver

from .derotator import Derotator
from .equalizer import (HT_EDGE, LEGACY_EDGE, Estimate, is_ht_symbol, raw_ht, raw_legacy,
                        used_tones)
from .fft import transform
from .iq_filter import LMS_RESET, IqFilter, lms_fields
from .preamble import estimate

IQ_TAPS = 2
IDLE_END_CYCLES = 48
ESTIMATE_SAMPLES = 330
DATA_START = 160
LTF_WINDOWS = (28, 92)
SYMBOL_WINDOW = 172
SYMBOL_LENGTH = 80

FORMAT_AUTO = 0
FORMAT_LEGACY = 1
FORMAT_HT = 2

CODE_COMPLETE = 0
CODE_OVERFLOW = 1
CODE_STALL = 2
CODE_ABORTED = 3

CONTROL_RESET = 0x1


def symbol_start(seq):
    return SYMBOL_WINDOW + SYMBOL_LENGTH * seq


def split_packets(stream):
    packets = []
    current = None
    for start, gap, sample in stream:
        if current is not None and gap - 1 >= IDLE_END_CYCLES:
            packets.append(current)
            current = None
        if start:
            if current is not None:
                packets.append(current)
            current = []
        if current is not None:
            current.append(sample)
    if current is not None:
        packets.append(current)
    return packets


class PacketResult:
    def __init__(self):
        self.code = CODE_COMPLETE
        self.ht = False
        self.symbols = []
        self.estimates = None
        self.legacy = None
        self.high_throughput = None
        self.coef = None
        self.sample_count = 0
        self.data_samples = 0
        self.seq_complete = 0

    def report_words(self):
        header = 0x90010000 | (self.code << 8)
        data = (0x80000000 if self.ht else 0) | (len(self.symbols) & 0xFFFF)
        return [header, data]


def run_packet(samples, control=CONTROL_RESET, lms=LMS_RESET, taps=IQ_TAPS, trace=None, seed=None):
    result = PacketResult()
    result.sample_count = len(samples)
    if len(samples) < ESTIMATE_SAMPLES:
        result.code = CODE_ABORTED
        return result

    # estimates
    estimates = estimate(samples)
    result.estimates = estimates
    if trace is not None:
        trace.preamble(estimates)

    # filter and derotator over the data path
    lms_settings = lms_fields(lms)
    iq_filter = IqFilter(taps, estimates["seed"] if seed is None else seed, lms_settings)
    derotator = Derotator(estimates["step"])
    rotated = []
    for d in range(len(samples) - DATA_START):
        x = samples[DATA_START + d]
        y, used, errors, shift = iq_filter.step(x)
        z, phase, angle = derotator.step(y)
        rotated.append(z)
        if trace is not None:
            trace.data_sample(d, x, used, y, errors, shift, iq_filter.coef, phase, angle, z)
    result.coef = iq_filter.finish()
    if trace is not None:
        trace.finish_filter(result.coef)
    result.data_samples = len(rotated)

    # transforms
    def window_bins(start, label):
        window = rotated[start:start + 64]
        bins = transform(window)
        if trace is not None:
            trace.transform(label, window, bins)
        return bins

    ltf = [window_bins(start, "ltf%d" % (i + 1)) for i, start in enumerate(LTF_WINDOWS)]
    legacy = Estimate(raw_legacy(*ltf), LEGACY_EDGE)
    result.legacy = legacy
    if trace is not None:
        trace.estimate("legacy", legacy)

    # format
    forced = (control >> 1) & 0x3
    ht = forced == FORMAT_HT
    seq_count = 0
    while symbol_start(seq_count) + 64 <= len(rotated):
        seq_count += 1
    result.seq_complete = seq_count

    current = legacy
    for seq in range(seq_count):
        bins = window_bins(symbol_start(seq), "seq%d" % seq)
        if ht and seq in (3, 4):
            if seq == 4:
                current = Estimate(raw_ht(bins), HT_EDGE)
                result.high_throughput = current
                if trace is not None:
                    trace.estimate("ht", current)
            continue
        edge = HT_EDGE if ht and seq >= 5 else LEGACY_EDGE
        tones = current.equalize_symbol(bins, used_tones(edge))
        if seq == 1 and forced not in (FORMAT_LEGACY, FORMAT_HT):
            ht = is_ht_symbol(tones)
        result.symbols.append((seq, [(k,) + tones[k] for k in used_tones(edge)]))
        if trace is not None:
            trace.equalized(seq, tones)

    result.ht = ht
    result.estimates["exponent"] = (result.high_throughput or legacy).exponent
    return result


def run_stream(stream, control=CONTROL_RESET, lms=LMS_RESET, taps=IQ_TAPS, trace_factory=None):
    results = []
    store = [0] * 256
    for index, samples in enumerate(split_packets(stream)):
        trace = trace_factory(index) if trace_factory else None
        result = run_packet(samples, control, lms, taps, trace)
        results.append(result)
        final = result.high_throughput or result.legacy
        if final is not None:
            store = final.store_words()
    return results, store
