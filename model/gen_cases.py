#!/usr/bin/env python3
# =============================================================================
# gen_cases.py -- builds the committed testbench cases
# =============================================================================

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pae_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIRECTORY = os.path.join(REPOSITORY, "tests", "cases")

# =============================================================================
# Register settings
# =============================================================================

DET_THR      = 0x80
VERIFY_THR   = 0x70
VERIFY_COUNT = 3
PEAK_THR     = 0x200
POST_BEATS   = 4
END_TIMEOUT  = 96
SCALE_UNITY  = 16
SYMBOLS      = model.SYMBOLS_PER_BEAT

# =============================================================================
# Stream layout
# =============================================================================

FIRST_SEGMENT   = 512
WINDOW_LEAD     = 128
WINDOW_TAIL     = 128
NOISE_BEATS     = 16
PAYLOAD_BEATS   = 24
AMPLITUDE       = 10.0
CHANNEL_PAD     = 512

# =============================================================================
# Preamble sequences
# =============================================================================


def qpsk(rng, length):
    return (2 * rng.integers(0, 2, length) - 1) + 1j * (2 * rng.integers(0, 2, length) - 1)


def sequence_pair(seed):
    rng = np.random.default_rng(seed)
    return qpsk(rng, 64), qpsk(rng, 64)


SEQUENCES_PAGE0 = sequence_pair(1001)
SEQUENCES_PAGE1 = sequence_pair(1002)
SEQUENCES_ALIEN = sequence_pair(1003)


# =============================================================================
# Burst description and channel
# =============================================================================

class Burst:
    def __init__(self, **fields):
        self.sequences    = SEQUENCES_PAGE0
        self.repeats      = 8
        self.inverted     = True
        self.offset       = 0
        self.fraction     = 0.0
        self.freq_bins    = 0.0
        self.dispersion   = 0
        self.mix          = (0.0, 0.0, 0.0)
        self.phase        = 0.0
        self.amplitude    = AMPLITUDE
        self.snr_db       = 14.0
        self.payload      = PAYLOAD_BEATS
        self.seed         = 0
        self.intent       = model.STATUS_FOUND
        self.lead         = NOISE_BEATS
        self.marginal     = False
        self.__dict__.update(fields)

    @property
    def beats(self):
        return self.lead + 4 * self.repeats + self.payload

    @property
    def tail_symbol(self):
        """Segment symbol of the first of the preamble's last 256 symbols."""
        return SYMBOLS * self.lead + self.offset + 64 * (self.repeats - 4)


def jones(theta, phi1, phi2):
    return np.array([
        [np.cos(theta) * np.exp(1j * phi1), -np.sin(theta) * np.exp(1j * phi2)],
        [np.sin(theta) * np.exp(-1j * phi2), np.cos(theta) * np.exp(-1j * phi1)],
    ])


def channel(burst, first_symbol):
    """Returns the quantized samples (2, symbols) of one segment."""
    rng = np.random.default_rng(burst.seed)
    symbols = SYMBOLS * burst.beats
    start = SYMBOLS * burst.lead + burst.offset
    length = symbols + 2 * CHANNEL_PAD

    # Transmit signal
    transmit = np.zeros((2, length), dtype=complex)
    for pol in range(2):
        repeat = np.asarray(burst.sequences[pol], dtype=complex)
        preamble = np.tile(repeat, burst.repeats)
        if burst.inverted:
            preamble[-64:] *= -1
        begin = CHANNEL_PAD + start
        transmit[pol, begin:begin + preamble.size] = preamble
        payload_begin = begin + preamble.size
        transmit[pol, payload_begin:CHANNEL_PAD + symbols + 64] = \
            qpsk(rng, CHANNEL_PAD + symbols + 64 - payload_begin)

    # Dispersion and fractional delay
    frequency = np.fft.fftfreq(length)
    bins = frequency * model.WINDOW_SYMBOLS
    response = np.exp(-2j * np.pi * (frequency * burst.fraction
                                     + burst.dispersion * bins * bins / 2.0 ** 24))
    delayed = np.fft.ifft(np.fft.fft(transmit, axis=1) * response, axis=1)
    delayed = delayed[:, CHANNEL_PAD:CHANNEL_PAD + symbols]

    # Polarization, frequency offset, noise
    received = jones(*burst.mix) @ delayed
    n = first_symbol + np.arange(symbols)
    received *= np.exp(1j * (2 * np.pi * burst.freq_bins / model.WINDOW_SYMBOLS * n + burst.phase))
    received *= burst.amplitude
    sigma = burst.amplitude / np.sqrt(10.0 ** (burst.snr_db / 10.0))
    received += sigma * (rng.standard_normal((2, symbols)) + 1j * rng.standard_normal((2, symbols)))

    real = np.clip(np.floor(received.real + 0.5), -32, 31).astype(np.int64)
    imag = np.clip(np.floor(received.imag + 0.5), -32, 31).astype(np.int64)
    return real, imag


# =============================================================================
# Case assembly
# =============================================================================

class Slot:
    """One grant. A slot without a burst has a window and no segment."""

    def __init__(self, onu, burst=None, window=None, start=None):
        self.onu    = onu
        self.burst  = burst
        self.window = window
        self.start  = start


class Case:
    def __init__(self, name, spacing, slots, contexts, pages=1, ring=()):
        self.name     = name
        self.spacing  = spacing
        self.slots    = slots
        self.contexts = contexts
        self.pages    = pages
        self.ring     = list(ring)


def config_writes(case):
    writes = model.register_writes(DET_THR, VERIFY_THR, VERIFY_COUNT, PEAK_THR,
                                   POST_BEATS, END_TIMEOUT, page=0)
    for onu in sorted(case.contexts):
        dispersion, scale = case.contexts[onu]
        writes += model.context_writes(onu, dispersion, scale)
    page_sequences = (SEQUENCES_PAGE0, SEQUENCES_PAGE1)
    for page in range(case.pages):
        for template in range(2):
            writes += model.template_writes(template, page,
                                            model.build_template(page_sequences[page][template]))
    return writes


class Stream:
    def __init__(self):
        self.cycles     = []
        self.words      = []
        self.grants     = []
        self.truths     = []
        self.intents    = []
        self.segments   = []
        self.ring       = []
        self.config     = []
        self.results    = []


def layout(case):
    stream = Stream()
    beat_count = 0
    for index, slot in enumerate(case.slots):
        segment_start = FIRST_SEGMENT + index * case.spacing
        if slot.start is not None:
            segment_start = FIRST_SEGMENT + slot.start
        if slot.burst is None:
            open_cycle, close_cycle = slot.window
            open_cycle += segment_start
            close_cycle += segment_start
            stream.truths.append(None)
            stream.intents.append(model.STATUS_NOT_FOUND)
            stream.segments.append(None)
        else:
            burst = slot.burst
            open_cycle = segment_start - WINDOW_LEAD
            close_cycle = segment_start + burst.beats + WINDOW_TAIL
            if slot.window is not None:
                open_cycle = segment_start + slot.window[0]
                close_cycle = segment_start + slot.window[1]
            first_symbol = SYMBOLS * beat_count
            real, imag = channel(burst, first_symbol)
            for beat in range(burst.beats):
                columns = slice(SYMBOLS * beat, SYMBOLS * (beat + 1))
                stream.cycles.append(segment_start + beat)
                stream.words.append(model.pack_beat(real[:, columns], imag[:, columns]))
            truth = first_symbol + burst.tail_symbol + int(round(burst.fraction))
            stream.truths.append(truth % model.SYMBOL_WRAP)
            stream.intents.append(burst.intent)
            stream.segments.append((beat_count, segment_start, burst.beats))
            beat_count += burst.beats

        start = open_cycle // 4
        length = -(-(close_cycle - 4 * start) // 4)
        stream.grants.append((slot.onu, start, length))

    for when, address, data in case.ring:
        stream.ring.append((when, model.make_flit(model.OPCODE_WRITE, address, data,
                                                  0x80 + len(stream.ring))))
    stream.config = model.writes_to_flits(config_writes(case))
    return stream


def run_case(case):
    stream = layout(case)
    engine = model.Engine()
    engine.configure(stream.config)
    stream.results = engine.run(stream.cycles, stream.words, stream.grants, stream.ring)
    return stream


def case_files(stream):
    confirms = []
    for result in stream.results:
        confirms.append(0xFFFFFFFF if result.confirm_cycle is None else result.confirm_cycle)
    return {
        "count":   ["%08x" % value for value in (len(stream.config), len(stream.words),
                                                 len(stream.grants), len(stream.results),
                                                 len(stream.ring))],
        "config":  ["%016x" % flit for flit in stream.config],
        "rx":      ["%08x%096x" % (cycle, word) for cycle, word in zip(stream.cycles, stream.words)],
        "grants":  ["%02x%08x%04x" % grant for grant in stream.grants],
        "expect":  ["%036x" % result.word for result in stream.results],
        "ring":    ["%08x%016x" % item for item in stream.ring],
        "confirm": ["%08x" % value for value in confirms],
    }


# =============================================================================
# Cases
# =============================================================================

def random_mix(rng):
    return (rng.uniform(0, np.pi / 2), rng.uniform(-np.pi, np.pi), rng.uniform(-np.pi, np.pi))


def workload_case():
    rng = np.random.default_rng(11)
    onus = [int(onu) for onu in rng.choice(256, 8, replace=False)]
    contexts = {onu: (int(rng.integers(-6000, 6001)), SCALE_UNITY) for onu in onus}
    slots = []
    for index, onu in enumerate(onus):
        burst = Burst(repeats=int(rng.integers(4, 17)) if index else 4,
                      offset=int(rng.integers(0, 16)),
                      fraction=float(rng.uniform(-0.3, 0.3)),
                      freq_bins=float(rng.uniform(-1.6, 1.6)),
                      dispersion=contexts[onu][0],
                      mix=random_mix(rng),
                      phase=float(rng.uniform(-np.pi, np.pi)),
                      snr_db=float(rng.uniform(10.0, 18.0)),
                      seed=1100 + index)
        slots.append(Slot(onu, burst))
    return Case("workload", 6400, slots, contexts)


SWEEP_BINS = (-1.6, -1.5, -1.05, -0.55, -0.5, -0.45, 0.0, 0.45, 0.5, 0.55, 1.05, 1.6)


def sweep_case():
    rng = np.random.default_rng(12)
    dispersions = (-8000, -5000, -2500, -1000, 0, 1200, 3000, 4500, 6000, 8000, -3500, 2000)
    contexts = {}
    slots = []
    for index, freq_bins in enumerate(SWEEP_BINS):
        onu = 0x20 + index
        contexts[onu] = (dispersions[index], SCALE_UNITY)
        burst = Burst(repeats=int(rng.integers(6, 17)),
                      offset=int(rng.integers(0, 16)),
                      fraction=float(rng.uniform(-0.3, 0.3)),
                      freq_bins=freq_bins,
                      dispersion=dispersions[index],
                      mix=random_mix(rng),
                      phase=float(rng.uniform(-np.pi, np.pi)),
                      snr_db=14.0,
                      seed=1200 + index)
        slots.append(Slot(onu, burst))
    return Case("sweep", 12800, slots, contexts)


def peaks_case():
    rng = np.random.default_rng(13)
    contexts = {}
    slots = []
    for index in range(6):
        onu = 0x40 + index
        dispersion = int(rng.integers(-4000, 4001))
        contexts[onu] = (dispersion, SCALE_UNITY)
        burst = Burst(repeats=int(rng.integers(8, 17)),
                      offset=int(rng.integers(0, 16)),
                      fraction=float(rng.uniform(-0.3, 0.3)),
                      freq_bins=float(rng.uniform(-1.2, 1.2)),
                      dispersion=dispersion,
                      mix=random_mix(rng),
                      phase=float(rng.uniform(-np.pi, np.pi)),
                      snr_db=4.0,
                      seed=1300 + index)
        slots.append(Slot(onu, burst))

    # Noise pulls this burst's estimate from 0.45 to 0.54 bin, past the half bin.
    slots[0].burst.freq_bins = 0.45
    slots[0].burst.seed = 1322
    return Case("peaks", 6400, slots, contexts)


def outcomes_case():
    contexts = {
        0x11: (1500, SCALE_UNITY),
        0x12: (-2000, SCALE_UNITY),
        0x13: (0, 32),
        0x14: (2500, SCALE_UNITY),
        0x15: (-500, SCALE_UNITY),
        0x16: (0, SCALE_UNITY),
    }
    normal = dict(offset=5, fraction=0.2, mix=(0.6, 0.4, -1.1), phase=0.3)
    slots = [
        Slot(0x11, Burst(repeats=8, freq_bins=0.7, dispersion=1500, seed=1401, **normal)),
        Slot(0x12, window=(-WINDOW_LEAD, 400)),
        Slot(0x12, Burst(repeats=10, freq_bins=-0.9, dispersion=-2000, seed=1403, **normal)),
        Slot(0x13, Burst(repeats=12, freq_bins=0.3, snr_db=-2.0, seed=1404,
                         intent=model.STATUS_NOT_FOUND, **normal)),
        Slot(0x14, Burst(repeats=10, freq_bins=-0.4, dispersion=2500, seed=1405,
                         sequences=SEQUENCES_ALIEN, intent=model.STATUS_REJECTED, **normal)),
        Slot(0x15, Burst(repeats=10, freq_bins=1.1, dispersion=-500, seed=1406,
                         amplitude=2.0, snr_db=20.0, intent=model.STATUS_REJECTED, **normal)),
        Slot(0x16, Burst(repeats=32, inverted=False, freq_bins=0.2, seed=1407,
                         intent=model.STATUS_REJECTED, **normal)),
        Slot(0x11, Burst(repeats=6, freq_bins=-1.4, dispersion=1500, seed=1408, **normal)),
    ]
    return Case("outcomes", 6400, slots, contexts)


def pages_case():
    rng = np.random.default_rng(15)
    contexts = {0x60 + index: (int(rng.integers(-5000, 5001)), SCALE_UNITY) for index in range(6)}
    plan = (
        (0, SEQUENCES_PAGE0, model.STATUS_FOUND),
        (1, SEQUENCES_PAGE1, model.STATUS_FOUND),
        (1, SEQUENCES_PAGE0, model.STATUS_REJECTED),
        (0, SEQUENCES_PAGE0, model.STATUS_FOUND),
        (0, SEQUENCES_PAGE1, model.STATUS_REJECTED),
        (1, SEQUENCES_PAGE1, model.STATUS_FOUND),
    )
    spacing = 12800
    slots = []
    ring = []
    page = 0
    for index, (wanted, sequences, intent) in enumerate(plan):
        onu = 0x60 + index
        if wanted != page:
            # Switch half way through the gap, long after the previous burst took its page.
            when = FIRST_SEGMENT + index * spacing - spacing // 2
            ring.append((when, model.ADDR_CONTROL, wanted))
            page = wanted
        burst = Burst(repeats=int(rng.integers(6, 17)),
                      offset=int(rng.integers(0, 16)),
                      fraction=float(rng.uniform(-0.3, 0.3)),
                      freq_bins=float(rng.uniform(-1.5, 1.5)),
                      dispersion=contexts[onu][0],
                      mix=random_mix(rng),
                      phase=float(rng.uniform(-np.pi, np.pi)),
                      snr_db=14.0,
                      sequences=sequences,
                      intent=intent,
                      seed=1500 + index)
        slots.append(Slot(onu, burst))
    return Case("pages", spacing, slots, contexts, pages=2, ring=ring)


def limits_case():
    contexts = {
        0x71: (900, SCALE_UNITY),
        0x72: (0, SCALE_UNITY),
        0x73: (0, SCALE_UNITY),
        0x74: (-1200, SCALE_UNITY),
        0x75: (400, 32),
        0x76: (0, 35),
        0x77: (0, SCALE_UNITY),
        0x78: (0, SCALE_UNITY),
        0x79: (0, SCALE_UNITY),
    }
    normal = dict(offset=0, fraction=0.1, mix=(0.5, 0.3, -0.8), phase=0.4)

    # The first burst's preamble starts at window beat 0. Its result is still
    # being computed while the two empty windows close and the fourth window
    # opens, so that grant is armed with three older grants outstanding.
    slots = [
        Slot(0x71, Burst(repeats=8, lead=0, freq_bins=0.3, dispersion=900, snr_db=16.0,
                         seed=1701, **normal), start=0),
        Slot(0x72, window=(-WINDOW_LEAD, 64), start=1024),
        Slot(0x73, window=(-WINDOW_LEAD, 64), start=1536),
        Slot(0x74, Burst(repeats=8, freq_bins=-0.6, dispersion=-1200, seed=1704, **normal),
             start=2048),
    ]

    # At 0.72 bin P turns by 65 degrees, so near full scale |Im P| is above
    # 2^14. A scale of 32 sets T_eff to 256, which M passes only because it
    # exceeds R by up to 16%.
    slots.append(Slot(0x75, Burst(repeats=10, offset=3, fraction=0.1, freq_bins=0.72,
                                  dispersion=400, amplitude=20.0, snr_db=25.0,
                                  mix=(0.5, 0.3, -0.8), phase=0.4, seed=1705), start=7168))

    # At 5 LSB each r_b is about 400, and the best beat stays 6% under a
    # scale of 35 (not found).
    slots.append(Slot(0x76, Burst(repeats=10, offset=5, fraction=-0.1, freq_bins=0.0,
                                  amplitude=5.0, snr_db=25.0, mix=(0.9, -0.5, 0.2), phase=-1.0,
                                  intent=model.STATUS_NOT_FOUND, marginal=True, seed=1706),
                      start=13568))

    # The last three bursts come from a search for marginal beats, so their
    # draws are given in full. Each phase absorbs the rotation of the burst's
    # first stream symbol, and a change anywhere before them moves every beat.

    # At 5 LSB and 29 dB SNR the lead quantizes almost to zero. The detector
    # confirms on it at beat 13 with P_c of -j, so the end test is the sign of
    # -Im P_b and reads 3 Im P_c for its octal digits 3 and 6. Beat 20 passes
    # with a product of only 15, and the end mark is beat 30 (found).
    slots.append(Slot(0x77, Burst(repeats=4, offset=15, fraction=0.045265597651180545,
                                  freq_bins=-0.8418631967442615, amplitude=5.0,
                                  snr_db=28.846729328155764,
                                  mix=(1.0836332234215418, -1.250601151451477, 0.6865315415105888),
                                  phase=0.8834285306384366, marginal=True, seed=147295), start=19968))

    # At 1.2 dB SNR beat 23 passes T1 by less than 0.1% of T_eff R, so the
    # confirm at beat 26 rests on the last bits of R (found).
    slots.append(Slot(0x78, Burst(repeats=7, offset=1, fraction=-0.044591561054559636,
                                  freq_bins=0.8643335092007711, amplitude=6.241374272816999,
                                  snr_db=1.197287305516599,
                                  mix=(1.494560225319867, 0.07908899029908856, -2.5540482158977755),
                                  phase=-2.178938288485522, marginal=True, seed=200191), start=26368))

    # Offset 0 balances P_b at beat 33, the end mark. Its Im P_b of -30 has
    # octal digits 7 above the lowest two, so the test reads 7 Im P_c (found).
    slots.append(Slot(0x79, Burst(repeats=5, offset=0, fraction=-0.046369855832737616,
                                  freq_bins=0.2864065986689539, amplitude=6.0,
                                  snr_db=27.939364800779042,
                                  mix=(0.0367360162400448, 1.0407593229176335, 2.514531717802935),
                                  phase=-0.39505348778088845, marginal=True, seed=100010), start=32768))
    return Case("limits", 6400, slots, contexts)


def opening_case():
    contexts = {0x81 + index: (0, SCALE_UNITY) for index in range(5)}
    plan = (
        (4, 0, 0.3, 200),
        (5, 7, -0.8, 200),
        (6, 15, 1.2, 200),
        (4, 3, -0.2, 4),
        (5, 12, 0.6, 200),
    )

    # Each window opens at the time base of the beat that holds the preamble's
    # first symbol. That beat is sent in the cycle before the time base reaches
    # the start, and 16 noise beats come before it.
    slots = []
    for index, (repeats, offset, freq_bins, quarters) in enumerate(plan):
        burst = Burst(repeats=repeats, offset=offset, fraction=0.1, freq_bins=freq_bins,
                      mix=(0.4, 0.2, -0.6), phase=0.5 + index, snr_db=25.0, seed=1600 + index)
        first = burst.lead + 1
        slots.append(Slot(0x81 + index, burst, window=(first, first + 4 * quarters),
                          start=6400 * index + 3))
    return Case("opening", 6400, slots, contexts)


CASES = (workload_case, sweep_case, peaks_case, outcomes_case, pages_case, limits_case,
         opening_case)


def build_all():
    streams = {}
    for factory in CASES:
        case = factory()
        streams[case.name] = run_case(case)
    return streams


def write_all(directory):
    os.makedirs(directory, exist_ok=True)
    streams = build_all()
    for name, stream in streams.items():
        for kind, lines in case_files(stream).items():
            path = os.path.join(directory, "%s_%s.hex" % (name, kind))
            with open(path, "w") as handle:
                handle.write("".join(line + "\n" for line in lines))
    return streams


def main():
    parser = argparse.ArgumentParser(description="Write the pae testbench cases.")
    parser.add_argument("--output", default=CASE_DIRECTORY)
    arguments = parser.parse_args()
    streams = write_all(arguments.output)

    for name, stream in streams.items():
        statuses = " ".join(str(result.status) for result in stream.results)
        print("%-9s %3d beats  results %s" % (name, len(stream.words), statuses))


if __name__ == "__main__":
    main()
