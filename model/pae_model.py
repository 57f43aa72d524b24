# =============================================================================
# pae_model.py -- bit-exact reference model of pae
# =============================================================================

import math

import numpy as np

SYMBOLS_PER_BEAT = 16
WINDOW_SYMBOLS   = 256
HALF             = 128
SYMBOL_WRAP      = 1 << 20

STATUS_FOUND     = 1
STATUS_NOT_FOUND = 2
STATUS_REJECTED  = 3

# =============================================================================
# Registers and ring flits
# =============================================================================

ADDR_CONTROL     = 0x0001
ADDR_DET_THR     = 0x0002
ADDR_VERIFY      = 0x0003
ADDR_PEAK_THR    = 0x0004
ADDR_POST_BEATS  = 0x0005
ADDR_END_TIMEOUT = 0x0006
ADDR_STATUS      = 0x0007
ADDR_CONTEXT     = 0x0100
ADDR_TEMPLATE    = 0x1000

OPCODE_WRITE     = 1
OPCODE_WRITE_ACK = 9
OPCODE_ERROR     = 14


def make_flit(opcode, address, data, tag, hops=0):
    return ((opcode & 0xF) << 60) | ((hops & 0xF) << 56) | ((tag & 0xFF) << 48) \
        | ((address & 0xFFFF) << 32) | (data & 0xFFFFFFFF)


def split_flit(flit):
    return {
        "opcode":  (flit >> 60) & 0xF,
        "hops":    (flit >> 56) & 0xF,
        "tag":     (flit >> 48) & 0xFF,
        "address": (flit >> 32) & 0xFFFF,
        "data":    flit & 0xFFFFFFFF,
    }


def context_address(onu):
    return ADDR_CONTEXT + 2 * onu


def template_address(template, page, bin_index):
    return ADDR_TEMPLATE + 0x400 * template + 0x100 * page + bin_index


def context_word(dispersion, scale):
    return (dispersion & 0xFFFF) | ((scale & 0xFF) << 16)


def register_writes(det_thr, verify_thr, verify_count, peak_thr, post_beats,
                    end_timeout, page=0):
    return [
        (ADDR_CONTROL,     page & 1),
        (ADDR_DET_THR,     det_thr & 0xFF),
        (ADDR_VERIFY,      (verify_thr & 0xFF) | ((verify_count & 0xF) << 8)),
        (ADDR_PEAK_THR,    peak_thr & 0xFFFFFFFF),
        (ADDR_POST_BEATS,  post_beats & 0x7F),
        (ADDR_END_TIMEOUT, end_timeout & 0xFFFF),
    ]


def context_writes(onu, dispersion, scale):
    word = context_word(dispersion, scale)
    return [
        (context_address(onu),     word & 0xFFFFFFFF),
        (context_address(onu) + 1, word >> 32),
    ]


def template_writes(template, page, bins):
    # Bin j and bin j+128 share one SRAM word, so they go as first and second flit.
    writes = []
    for j in range(HALF):
        for k in (j, j + HALF):
            real = int(bins[k].real)
            imag = int(bins[k].imag)
            writes.append((template_address(template, page, k),
                           (real & 0xFFFF) | ((imag & 0xFFFF) << 16)))
    return writes


def writes_to_flits(writes, first_tag=0):
    return [make_flit(OPCODE_WRITE, address, data, (first_tag + index) & 0xFF)
            for index, (address, data) in enumerate(writes)]


# =============================================================================
# Template construction
# =============================================================================

def preamble_tail(sequence):
    sequence = np.asarray(sequence, dtype=complex)
    return np.concatenate([sequence, sequence, sequence, -sequence])


def build_template(sequence):
    spectrum = np.conj(np.fft.fft(preamble_tail(sequence)))
    largest = max(np.max(np.abs(spectrum.real)), np.max(np.abs(spectrum.imag)))
    scaled = spectrum * (16383.0 / largest)
    real = np.floor(scaled.real + 0.5).astype(np.int64)
    imag = np.floor(scaled.imag + 0.5).astype(np.int64)
    return real + 1j * imag


# =============================================================================
# Arithmetic operators
# =============================================================================

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return np.clip(value, -high - 1, high)


def sat16(value):
    return sat(value, 16)


def sat12(value):
    return int(sat(int(value), 12))


CIS_REAL = np.array([math.floor(16384 * math.cos(2 * math.pi * p / 1024) + 0.5)
                     for p in range(1024)], dtype=np.int64)
CIS_IMAG = np.array([math.floor(16384 * math.sin(2 * math.pi * p / 1024) + 0.5)
                     for p in range(1024)], dtype=np.int64)


def cis(phase):
    phase = np.asarray(phase, dtype=np.int64) % 1024
    return CIS_REAL[phase], CIS_IMAG[phase]


def cmul(a_real, a_imag, b_real, b_imag, shift):
    a_real = np.asarray(a_real, dtype=np.int64)
    a_imag = np.asarray(a_imag, dtype=np.int64)
    round_bit = 1 << (shift - 1)
    real = (a_real * b_real - a_imag * b_imag + round_bit) >> shift
    imag = (a_real * b_imag + a_imag * b_real + round_bit) >> shift
    return sat16(real), sat16(imag)


# =============================================================================
# Constant-geometry transform
# =============================================================================

BUTTERFLY = np.arange(HALF, dtype=np.int64)


def bit_reverse(value, bits=8):
    return int(format(value, "0%db" % bits)[::-1], 2)


BIT_REVERSE = np.array([bit_reverse(p) for p in range(WINDOW_SYMBOLS)], dtype=np.int64)


def transform_stage(real, imag, stage, inverse):
    u_real, v_real = real[:HALF], real[HALF:]
    u_imag, v_imag = imag[:HALF], imag[HALF:]
    exponent = (BUTTERFLY >> stage) << stage
    twiddle = cis(4 * exponent if inverse else -4 * exponent)

    # The difference enters the multiplier unclipped (17 bits), because only sums
    # and the multiplier output are saturated.
    diff_real = u_real - v_real
    diff_imag = u_imag - v_imag

    out_real = np.empty(WINDOW_SYMBOLS, dtype=np.int64)
    out_imag = np.empty(WINDOW_SYMBOLS, dtype=np.int64)
    if inverse or stage >= 4:
        out_real[0::2] = sat16((u_real + v_real + 1) >> 1)
        out_imag[0::2] = sat16((u_imag + v_imag + 1) >> 1)
        out_real[1::2], out_imag[1::2] = cmul(diff_real, diff_imag, *twiddle, 15)
    else:
        out_real[0::2] = sat16(u_real + v_real)
        out_imag[0::2] = sat16(u_imag + v_imag)
        out_real[1::2], out_imag[1::2] = cmul(diff_real, diff_imag, *twiddle, 14)
    return out_real, out_imag


def transform(real, imag, inverse=False):
    real = np.asarray(real, dtype=np.int64)
    imag = np.asarray(imag, dtype=np.int64)
    for stage in range(8):
        real, imag = transform_stage(real, imag, stage, inverse)

    # Natural order
    natural_real = np.empty_like(real)
    natural_imag = np.empty_like(imag)
    natural_real[BIT_REVERSE] = real
    natural_imag[BIT_REVERSE] = imag
    return natural_real, natural_imag


# =============================================================================
# Coarse frequency CORDIC
# =============================================================================

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)


def cordic_angle(x, y):
    x = int(x)
    y = int(y)
    angle = 0
    if x < 0:
        x, y = -x, -y
        angle = 32768

    for i, step in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            angle += step
        else:
            x, y = x - (y >> i), y + (x >> i)
            angle -= step

    return to_signed(angle, 16)


# =============================================================================
# Plateau detector
# =============================================================================

DETECTOR_TAPS = (0, 4, 8, 12)


class DetectorOutcome:
    def __init__(self):
        self.confirm_index = None
        self.confirm_cycle = None
        self.end_index     = None
        self.timed_out     = False
        self.confirm_sum   = None
        self.trace         = []


def magnitude_estimate(sum_real, sum_imag):
    return max(abs(sum_real), abs(sum_imag)) + (min(abs(sum_real), abs(sum_imag)) >> 1)


def passes(magnitude, energy, threshold, scale):
    return 256 * magnitude > ((threshold * scale) >> 4) * energy


def run_detector(beats, cycles, t1, t2, verify_count, end_timeout, scale):
    """Beats are the real and imaginary int arrays (n, 2, 16) of one window's valid beats."""
    beat_real, beat_imag = beats
    taps_real = [[int(v) for v in beat_real[j][:, list(DETECTOR_TAPS)].ravel()]
                 for j in range(len(cycles))]
    taps_imag = [[int(v) for v in beat_imag[j][:, list(DETECTOR_TAPS)].ravel()]
                 for j in range(len(cycles))]

    outcome = DetectorOutcome()
    products = []
    energies = []
    state = "search"
    passed = 0

    for j, cycle in enumerate(cycles):
        if state == "track" and cycle - outcome.confirm_cycle > end_timeout:
            outcome.timed_out = True
            return outcome

        if j >= 4:
            p_real = 0
            p_imag = 0
            energy = 0
            for a_real, a_imag, b_real, b_imag in zip(taps_real[j], taps_imag[j],
                                                      taps_real[j - 4], taps_imag[j - 4]):
                p_real += a_real * b_real + a_imag * b_imag
                p_imag += a_imag * b_real - a_real * b_imag
                energy += a_real * a_real + a_imag * a_imag
            products.append((p_real, p_imag))
            energies.append(energy)
        else:
            products.append((0, 0))
            energies.append(0)

        if j < 7:
            continue

        sum_real = sum(p[0] for p in products[j - 3:j + 1])
        sum_imag = sum(p[1] for p in products[j - 3:j + 1])
        energy = sum(energies[j - 3:j + 1])
        magnitude = magnitude_estimate(sum_real, sum_imag)
        outcome.trace.append((j, sum_real, sum_imag, magnitude, energy))

        if state == "search":
            if passes(magnitude, energy, t1, scale):
                state = "verify"
                passed = 0
        elif state == "verify":
            if passes(magnitude, energy, t2, scale):
                passed += 1
                if passed == verify_count:
                    state = "track"
                    outcome.confirm_index = j
                    outcome.confirm_cycle = cycle
                    outcome.confirm_sum = (sum_real, sum_imag)
            else:
                state = "search"
        else:
            confirm_real, confirm_imag = outcome.confirm_sum
            if sum_real * confirm_real + sum_imag * confirm_imag < 0:
                outcome.end_index = j
                return outcome

    if state == "track":
        outcome.timed_out = True
    return outcome


# =============================================================================
# Correlator and peak search
# =============================================================================

def load_window(symbols_real, symbols_imag, freq):
    n = np.arange(WINDOW_SYMBOLS, dtype=np.int64)
    rotation = cis((-((freq * n) >> 12)) % 1024)
    return cmul(16 * np.asarray(symbols_real, dtype=np.int64),
                16 * np.asarray(symbols_imag, dtype=np.int64), *rotation, 14)


def dispersion_phase(dispersion):
    k = np.arange(WINDOW_SYMBOLS, dtype=np.int64)
    frequency = np.where(k < HALF, k, k - WINDOW_SYMBOLS)
    return ((dispersion * frequency * frequency) >> 14) % 1024


class Correlation:
    def __init__(self):
        self.spectra      = None
        self.correlations = None
        self.energy       = None
        self.peak         = None
        self.lag          = None


def correlate(window_real, window_imag, freq, dispersion, templates):
    """Windows X and Y are (2, 256) int arrays, templates X and Y complex int arrays."""
    result = Correlation()

    spectra = []
    for p in range(2):
        loaded = load_window(window_real[p], window_imag[p], freq)
        spectra.append(transform(*loaded))
    result.spectra = spectra

    rotation = cis(dispersion_phase(dispersion))
    correlations = {}
    for q in range(2):
        template_real = np.asarray(templates[q].real, dtype=np.int64)
        template_imag = np.asarray(templates[q].imag, dtype=np.int64)
        shaped = cmul(template_real, template_imag, *rotation, 14)
        for p in range(2):
            product = cmul(*spectra[p], *shaped, 14)
            correlations[(p, q)] = transform(*product, inverse=True)
    result.correlations = correlations

    energy = np.zeros(WINDOW_SYMBOLS, dtype=np.int64)
    for real, imag in correlations.values():
        energy += real * real + imag * imag
    result.energy = energy

    # np.argmax keeps the first of equal values, which is the lowest lag.
    result.peak = int(np.argmax(energy))
    result.lag = result.peak - WINDOW_SYMBOLS if result.peak >= HALF else result.peak
    return result


# =============================================================================
# Result word
# =============================================================================

def pack_coefficient(real, imag):
    return (sat12(real) & 0xFFF) | ((sat12(imag) & 0xFFF) << 12)


def pack_result(status, onu, timing=0, freq=0, coefficients=(0, 0, 0, 0)):
    word = (status & 0xF) | ((onu & 0xFF) << 4)
    if status != STATUS_FOUND:
        return word
    word |= (timing % SYMBOL_WRAP) << 12
    word |= (freq & 0xFFFF) << 32
    for index, packed in enumerate(coefficients):
        word |= packed << (48 + 24 * index)
    return word


def unpack_result(word):
    coefficients = []
    for index in range(4):
        field = (word >> (48 + 24 * index)) & 0xFFFFFF
        coefficients.append(complex(to_signed(field & 0xFFF, 12), to_signed(field >> 12, 12)))
    return {
        "status":       word & 0xF,
        "onu":          (word >> 4) & 0xFF,
        "timing":       (word >> 12) & 0xFFFFF,
        "freq":         to_signed((word >> 32) & 0xFFFF, 16),
        "coefficients": coefficients,
    }


# =============================================================================
# Register file and stream
# =============================================================================

class RegisterFile:
    def __init__(self):
        self.control     = 0
        self.det_thr     = 0x60
        self.verify      = 0x350
        self.peak_thr    = 0x1000
        self.post_beats  = 4
        self.end_timeout = 96
        self.contexts    = {}
        self.templates   = {(q, p): np.zeros(WINDOW_SYMBOLS, dtype=complex)
                            for q in range(2) for p in range(2)}
        self.staging     = None

    def copy(self):
        duplicate = RegisterFile()
        duplicate.__dict__.update(self.__dict__)
        duplicate.contexts = dict(self.contexts)
        duplicate.templates = {key: value.copy() for key, value in self.templates.items()}
        return duplicate

    @property
    def page(self):
        return self.control & 1

    @property
    def verify_thr(self):
        return self.verify & 0xFF

    @property
    def verify_count(self):
        return min(max((self.verify >> 8) & 0xF, 1), 15)

    @property
    def post(self):
        return min(max(self.post_beats & 0x7F, 2), 64)

    def context(self, onu):
        word = self.contexts.get(onu, 0)
        return to_signed(word & 0xFFFF, 16), (word >> 16) & 0xFF

    def write(self, address, data):
        """Returns the response opcode of a write request."""
        simple = {
            ADDR_CONTROL:     "control",
            ADDR_DET_THR:     "det_thr",
            ADDR_VERIFY:      "verify",
            ADDR_PEAK_THR:    "peak_thr",
            ADDR_POST_BEATS:  "post_beats",
            ADDR_END_TIMEOUT: "end_timeout",
        }
        if address in simple:
            setattr(self, simple[address], data)
            return OPCODE_WRITE_ACK
        if address == ADDR_STATUS:
            return OPCODE_WRITE_ACK

        if ADDR_CONTEXT <= address < ADDR_CONTEXT + 512:
            onu = (address - ADDR_CONTEXT) >> 1
            word_address = ("context", onu)
            first = (address & 1) == 0
            value = data
        elif ADDR_TEMPLATE <= address < ADDR_TEMPLATE + 0x800:
            offset = address - ADDR_TEMPLATE
            template, page, bin_index = offset >> 10, (offset >> 8) & 3, offset & 0xFF
            if page > 1:
                return OPCODE_ERROR
            word_address = ("template", template, page, bin_index & 0x7F)
            first = bin_index < HALF
            value = complex(to_signed(data & 0xFFFF, 16), to_signed(data >> 16, 16))
        else:
            return OPCODE_ERROR

        if first:
            self.staging = (word_address, value)
            return OPCODE_WRITE_ACK
        if self.staging is None or self.staging[0] != word_address:
            return OPCODE_ERROR

        staged = self.staging[1]
        self.staging = None
        if word_address[0] == "context":
            self.contexts[word_address[1]] = staged | (value << 32)
        else:
            _, template, page, j = word_address
            self.templates[(template, page)][j] = staged
            self.templates[(template, page)][j + HALF] = value
        return OPCODE_WRITE_ACK

    def apply_flit(self, flit):
        fields = split_flit(flit)
        if fields["opcode"] != OPCODE_WRITE or fields["hops"] != 0:
            return OPCODE_ERROR
        return self.write(fields["address"], fields["data"])


def unpack_beat(rx_data):
    real = np.zeros((2, SYMBOLS_PER_BEAT), dtype=np.int64)
    imag = np.zeros((2, SYMBOLS_PER_BEAT), dtype=np.int64)
    for pol in range(2):
        for k in range(SYMBOLS_PER_BEAT):
            field = (rx_data >> (192 * pol + 12 * k)) & 0xFFF
            real[pol, k] = to_signed(field & 0x3F, 6)
            imag[pol, k] = to_signed(field >> 6, 6)
    return real, imag


def pack_beat(real, imag):
    data = 0
    for pol in range(2):
        for k in range(SYMBOLS_PER_BEAT):
            field = (int(real[pol, k]) & 0x3F) | ((int(imag[pol, k]) & 0x3F) << 6)
            data |= field << (192 * pol + 12 * k)
    return data


class BurstResult:
    def __init__(self, onu):
        self.onu           = onu
        self.status        = STATUS_NOT_FOUND
        self.detector      = None
        self.confirm_cycle = None
        self.end_beat      = None
        self.window_symbol = None
        self.freq          = None
        self.page          = None
        self.correlation   = None
        self.timing        = None
        self.word          = None


class Engine:
    """Stream-level model. Cycles count clk_core cycles from the stream start,
    which is a phase-0 cycle with symbol count 0."""

    def __init__(self, registers=None):
        self.registers = registers if registers is not None else RegisterFile()

    def configure(self, flits):
        for flit in flits:
            if self.registers.apply_flit(flit) != OPCODE_WRITE_ACK:
                raise ValueError("configuration flit refused: %016x" % flit)

    def run(self, cycles, rx_words, grants, timed_flits=()):
        cycles = [int(c) for c in cycles]
        beats_real = np.zeros((len(cycles), 2, SYMBOLS_PER_BEAT), dtype=np.int64)
        beats_imag = np.zeros_like(beats_real)
        for index, word in enumerate(rx_words):
            beats_real[index], beats_imag[index] = unpack_beat(word)

        # Ring writes during traffic count from the cycle they are sent. Thresholds and
        # the context word are taken three clk_quarter cycles before the window opens,
        # and the page at the confirm.
        timeline = sorted(timed_flits, key=lambda item: item[0])

        def registers_at(cycle):
            snapshot = self.registers.copy()
            for when, flit in timeline:
                if when <= cycle:
                    snapshot.apply_flit(flit)
            return snapshot

        results = []
        cycle_array = np.asarray(cycles, dtype=np.int64)
        for onu, start, length in grants:
            result = BurstResult(onu)
            results.append(result)

            # A beat sent in cycle c is sampled at the edge that ends it and takes
            # the time base of cycle c + 1.
            first = int(np.searchsorted(cycle_array, 4 * start - 1, side="left"))
            last = int(np.searchsorted(cycle_array, 4 * (start + length) - 1, side="left"))

            setting = registers_at(4 * (start - 3))
            dispersion, scale = setting.context(onu)
            detector = run_detector((beats_real[first:last], beats_imag[first:last]),
                                    cycles[first:last], setting.det_thr, setting.verify_thr,
                                    setting.verify_count, setting.end_timeout, scale)
            result.detector = detector

            if detector.confirm_index is None:
                result.status = STATUS_NOT_FOUND
                result.word = pack_result(result.status, onu)
                continue

            result.confirm_cycle = detector.confirm_cycle
            if detector.end_index is None:
                result.status = STATUS_REJECTED
                result.word = pack_result(result.status, onu)
                continue

            end_beat = first + detector.end_index
            result.end_beat = end_beat
            window_beats = range(end_beat - 13, end_beat + 3)
            window_real = np.concatenate([beats_real[b] for b in window_beats], axis=1)
            window_imag = np.concatenate([beats_imag[b] for b in window_beats], axis=1)
            result.window_symbol = (SYMBOLS_PER_BEAT * (end_beat - 13)) % SYMBOL_WRAP

            freq = cordic_angle(*detector.confirm_sum)
            result.freq = freq
            correlation_setting = registers_at(detector.confirm_cycle)
            page = correlation_setting.page
            result.page = page
            templates = (correlation_setting.templates[(0, page)],
                         correlation_setting.templates[(1, page)])
            correlation = correlate(window_real, window_imag, freq, dispersion, templates)
            result.correlation = correlation
            result.timing = (result.window_symbol + correlation.lag) % SYMBOL_WRAP

            peak_energy = int(correlation.energy[correlation.peak])
            if (peak_energy >> 3) > correlation_setting.peak_thr:
                result.status = STATUS_FOUND
                coefficients = []
                for p, q in ((0, 0), (0, 1), (1, 0), (1, 1)):
                    real, imag = correlation.correlations[(p, q)]
                    coefficients.append(pack_coefficient(real[correlation.peak],
                                                          imag[correlation.peak]))
                result.word = pack_result(STATUS_FOUND, onu, result.timing, freq, coefficients)
            else:
                result.status = STATUS_REJECTED
                result.word = pack_result(result.status, onu)

        return results
