# =============================================================================
# test_model.py -- self-checks of the reference model and cases
# =============================================================================

import filecmp
import math
import os

import numpy as np
import pytest

import gen_cases
import pae_model as model

CASE_NAMES = ("workload", "sweep", "peaks", "outcomes", "pages", "limits", "opening")
BIN_UNITS  = 16384

# =============================================================================
# Helpers
# =============================================================================


def read_hex(name, kind):
    path = os.path.join(gen_cases.CASE_DIRECTORY, "%s_%s.hex" % (name, kind))
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def random_window(rng, amplitude=31):
    real = rng.integers(-amplitude - 1, amplitude + 1, model.WINDOW_SYMBOLS)
    imag = rng.integers(-amplitude - 1, amplitude + 1, model.WINDOW_SYMBOLS)
    return real.astype(np.int64), imag.astype(np.int64)


def candidate_ratio(energy, peak):
    """Largest of the three lags 64 apart from the peak, relative to the peak."""
    others = [energy[(peak + 64 * k) % model.WINDOW_SYMBOLS] for k in (1, 2, 3)]
    return max(others) / energy[peak]


def tail_window(rng, sequence_pair, inverted, lag, snr_db=6.0):
    """Window that holds a preamble tail starting at the given lag, with noise around it."""
    samples = []
    for sequence in sequence_pair:
        repeats = np.tile(np.asarray(sequence, dtype=complex), 6)
        if inverted:
            repeats[-64:] *= -1
        stream = np.concatenate([repeats, gen_cases.qpsk(rng, 64)])
        start = repeats.size - model.WINDOW_SYMBOLS - lag
        samples.append(10.0 * stream[start:start + model.WINDOW_SYMBOLS])
    samples = np.array(samples)
    sigma = 10.0 / math.sqrt(10.0 ** (snr_db / 10.0))
    samples += sigma * (rng.standard_normal(samples.shape) + 1j * rng.standard_normal(samples.shape))
    real = np.clip(np.floor(samples.real + 0.5), -32, 31).astype(np.int64)
    imag = np.clip(np.floor(samples.imag + 0.5), -32, 31).astype(np.int64)
    return real, imag


def periodic_template(sequence):
    spectrum = np.conj(np.fft.fft(np.tile(np.asarray(sequence, dtype=complex), 4)))
    largest = max(np.max(np.abs(spectrum.real)), np.max(np.abs(spectrum.imag)))
    scaled = spectrum * (16383.0 / largest)
    return np.floor(scaled.real + 0.5) + 1j * np.floor(scaled.imag + 0.5)


def single_burst(freq_bins, seed, **fields):
    burst = gen_cases.Burst(freq_bins=freq_bins, seed=seed, **fields)
    case = gen_cases.Case("single", 6400, [gen_cases.Slot(0x33, burst)],
                          {0x33: (burst.dispersion, gen_cases.SCALE_UNITY)})
    return gen_cases.run_case(case)


# =============================================================================
# Arithmetic
# =============================================================================

@pytest.mark.parametrize("seed", range(8))
def test_forward_transform_matches_fft(seed):
    real, imag = random_window(np.random.default_rng(seed))
    out_real, out_imag = model.transform(16 * real, 16 * imag)
    reference = np.fft.fft(16 * (real + 1j * imag)) / 16
    error = np.abs(out_real + 1j * out_imag - reference)
    assert error.max() <= 4.0
    assert math.sqrt(np.mean(error ** 2)) <= 1.5


@pytest.mark.parametrize("seed", range(8))
def test_inverse_transform_matches_ifft(seed):
    real, imag = random_window(np.random.default_rng(100 + seed), amplitude=20000)
    out_real, out_imag = model.transform(real, imag, inverse=True)
    reference = np.fft.ifft(real + 1j * imag)
    error = np.abs(out_real + 1j * out_imag - reference)
    assert error.max() <= 4.0


def test_transform_single_bin():
    n = np.arange(model.WINDOW_SYMBOLS)
    for k in (0, 1, 37, 128, 200, 255):
        tone = 400 * np.exp(2j * np.pi * k * n / model.WINDOW_SYMBOLS)
        real = np.floor(tone.real + 0.5).astype(np.int64)
        imag = np.floor(tone.imag + 0.5).astype(np.int64)
        out_real, out_imag = model.transform(real, imag)
        magnitude = np.hypot(out_real, out_imag)
        assert int(np.argmax(magnitude)) == k
        assert abs(magnitude[k] - 400 * model.WINDOW_SYMBOLS / 16) < 8


def test_cis_and_cmul():
    assert (int(model.CIS_REAL[0]), int(model.CIS_IMAG[0])) == (16384, 0)
    assert (int(model.CIS_REAL[256]), int(model.CIS_IMAG[256])) == (0, 16384)
    assert (int(model.CIS_REAL[128]), int(model.CIS_IMAG[128])) == (11585, 11585)
    real, imag = model.cmul(3, -2, 16384, 0, 14)
    assert (int(real), int(imag)) == (3, -2)
    real, imag = model.cmul(30000, 30000, 16384, 16384, 14)
    assert (int(real), int(imag)) == (0, 32767)
    real, imag = model.cmul(-3, 0, 1, 0, 1)
    assert (int(real), int(imag)) == (-1, 0)


@pytest.mark.parametrize("seed", range(4))
def test_cordic_against_atan2(seed):
    rng = np.random.default_rng(200 + seed)
    for _ in range(400):
        radius = rng.uniform(500, 60000)
        angle = rng.uniform(-math.pi, math.pi)
        x = int(round(radius * math.cos(angle)))
        y = int(round(radius * math.sin(angle)))
        expected = math.atan2(y, x) / (2 * math.pi) * 65536
        error = (model.cordic_angle(x, y) - expected + 32768) % 65536 - 32768

        # Truncated shifts dominate the error on short vectors.
        assert abs(error) <= (20 if radius >= 2000 else 80)


def test_result_word_fields():
    word = model.pack_result(model.STATUS_FOUND, 0xA5, timing=(1 << 20) + 17, freq=-2,
                             coefficients=(model.pack_coefficient(3000, -3000),
                                           model.pack_coefficient(-1, 1), 0, 0))
    fields = model.unpack_result(word)
    assert fields["status"] == 1
    assert fields["onu"] == 0xA5
    assert fields["timing"] == 17
    assert fields["freq"] == -2
    assert fields["coefficients"][0] == complex(2047, -2048)
    assert fields["coefficients"][1] == complex(-1, 1)
    assert model.pack_result(model.STATUS_REJECTED, 0xA5, timing=5, freq=3) == 0xA53


# =============================================================================
# Plateau detector
# =============================================================================

def tone_beats(count, amplitude, turns_per_repeat, inverted_from=None):
    n = np.arange(count * model.SYMBOLS_PER_BEAT)
    tone = amplitude * np.exp(2j * np.pi * turns_per_repeat * n / 64)
    if inverted_from is not None:
        tone[inverted_from * model.SYMBOLS_PER_BEAT:] *= -1
    tone = tone.reshape(count, 1, model.SYMBOLS_PER_BEAT).repeat(2, axis=1)
    real = np.floor(tone.real + 0.5).astype(np.int64)
    imag = np.floor(tone.imag + 0.5).astype(np.int64)
    return real, imag


@pytest.mark.parametrize("count", (1, 3, 7))
def test_detector_confirms_after_verify_count(count):
    beats = tone_beats(40, 30, 0.0)
    outcome = model.run_detector(beats, list(range(40)), 0x80, 0xFF, count, 96, 16)
    assert outcome.confirm_index == 7 + count
    assert outcome.timed_out


def test_detector_magnitude_estimate():
    # A threshold of 264/256 is above the exact ratio of 1 and below 1.06,
    # the estimate's value at 45 degrees.
    straight = tone_beats(30, 30, 0.0)
    diagonal = tone_beats(30, 30, 0.125)
    cycles = list(range(30))
    assert model.run_detector(straight, cycles, 176, 176, 3, 96, 24).confirm_index is None
    assert model.run_detector(diagonal, cycles, 176, 176, 3, 96, 24).confirm_index == 10


def test_detector_end_mark_and_timeout():
    beats = tone_beats(60, 30, 0.3, inverted_from=40)
    cycles = list(range(60))
    outcome = model.run_detector(beats, cycles, 0x80, 0x70, 3, 96, 16)
    assert outcome.confirm_index == 10
    assert outcome.end_index == 42
    assert model.cordic_angle(*outcome.confirm_sum) == pytest.approx(0.3 * 65536, abs=40)

    late = model.run_detector(beats, cycles, 0x80, 0x70, 3, 31, 16)
    assert late.end_index is None and late.timed_out
    in_time = model.run_detector(beats, cycles, 0x80, 0x70, 3, 32, 16)
    assert in_time.end_index == 42


# =============================================================================
# Ring flits
# =============================================================================

def test_template_flits_load_template():
    template = model.build_template(gen_cases.SEQUENCES_PAGE1[1])
    assert max(np.max(np.abs(template.real)), np.max(np.abs(template.imag))) == 16383
    registers = model.RegisterFile()
    flits = model.writes_to_flits(model.template_writes(1, 1, template))
    assert len(flits) == model.WINDOW_SYMBOLS
    for flit in flits:
        assert model.split_flit(flit)["opcode"] == model.OPCODE_WRITE
        assert registers.apply_flit(flit) == model.OPCODE_WRITE_ACK
    assert np.array_equal(registers.templates[(1, 1)], template)
    assert not np.any(registers.templates[(0, 1)])


def test_lone_second_flit_is_refused():
    registers = model.RegisterFile()
    lo, hi = model.context_writes(7, -1234, 20)
    assert registers.write(*hi) == model.OPCODE_ERROR
    assert registers.write(*lo) == model.OPCODE_WRITE_ACK
    assert registers.write(*hi) == model.OPCODE_WRITE_ACK
    assert registers.context(7) == (-1234, 20)
    assert registers.write(*hi) == model.OPCODE_ERROR
    assert registers.write(0x0008, 1) == model.OPCODE_ERROR


# =============================================================================
# Correlation peak
# =============================================================================

@pytest.mark.parametrize("lag", (0, 5, -9, 13))
def test_single_peak_with_inverted_repeat(lag):
    rng = np.random.default_rng(300 + lag)
    sequences = gen_cases.SEQUENCES_PAGE0
    real, imag = tail_window(rng, sequences, True, lag)
    templates = [model.build_template(sequence) for sequence in sequences]
    correlation = model.correlate(real, imag, 0, 0, templates)
    assert correlation.lag == lag
    assert candidate_ratio(correlation.energy, correlation.peak) < 0.1


@pytest.mark.parametrize("lag", (0, 5, -9, 13))
def test_four_peaks_without_inverted_repeat(lag):
    rng = np.random.default_rng(300 + lag)
    sequences = gen_cases.SEQUENCES_PAGE0
    real, imag = tail_window(rng, sequences, False, lag)
    templates = [periodic_template(sequence) for sequence in sequences]
    correlation = model.correlate(real, imag, 0, 0, templates)
    assert (correlation.peak - lag) % 64 == 0
    assert candidate_ratio(correlation.energy, correlation.peak) > 0.8


def test_peaks_case_candidates_differ_by_noise_only():
    stream = gen_cases.run_case(gen_cases.peaks_case())
    for result, truth in zip(stream.results, stream.truths):
        assert result.status == model.STATUS_FOUND
        assert result.timing == truth
        assert candidate_ratio(result.correlation.energy, result.correlation.peak) < 0.15


# =============================================================================
# Frequency range
# =============================================================================

SWEEP = sorted(set([round(-1.6 + 0.1 * step, 2) for step in range(33)]
                   + [-1.55, -1.05, -0.55, -0.45, 0.45, 0.55, 1.05, 1.55]))


@pytest.mark.parametrize("freq_bins", SWEEP)
def test_frequency_estimate_across_range(freq_bins):
    seed = 5000 + int(round(100 * freq_bins))
    rng = np.random.default_rng(seed)
    stream = single_burst(freq_bins, seed, repeats=int(rng.integers(4, 17)),
                          offset=int(rng.integers(0, 16)),
                          fraction=float(rng.uniform(-0.3, 0.3)),
                          dispersion=int(rng.integers(-6000, 6001)),
                          mix=gen_cases.random_mix(rng))
    result = stream.results[0]
    assert result.status == model.STATUS_FOUND
    assert result.timing == stream.truths[0]
    assert abs(result.freq - freq_bins * BIN_UNITS) < 0.1 * BIN_UNITS


def test_half_bin_estimate_still_finds_true_peak():
    stream = gen_cases.run_case(gen_cases.peaks_case())
    burst = gen_cases.peaks_case().slots[0].burst
    result = stream.results[0]
    assert burst.freq_bins == 0.45
    assert 0.5 * BIN_UNITS < result.freq < 0.6 * BIN_UNITS
    assert result.status == model.STATUS_FOUND
    assert result.timing == stream.truths[0]


@pytest.mark.parametrize("context", (8000, 0, -8000))
def test_dispersion_compensation(context):
    burst = gen_cases.Burst(freq_bins=0.3, seed=77, dispersion=8000, repeats=10, offset=3)
    case = gen_cases.Case("dispersion", 6400, [gen_cases.Slot(1, burst)],
                          {1: (context, gen_cases.SCALE_UNITY)})
    result = gen_cases.run_case(case).results[0]
    energy = int(result.correlation.energy[result.correlation.peak]) >> 3
    if context == burst.dispersion:
        assert result.status == model.STATUS_FOUND and energy > 2000
    else:
        assert result.status == model.STATUS_REJECTED and energy < 400


def test_offset_outside_range_aliases():
    stream = single_burst(2.3, 5999, repeats=8, offset=3)
    result = stream.results[0]
    assert result.detector.confirm_index is not None
    aliased = (2.3 - 4.0) * BIN_UNITS
    assert abs(model.cordic_angle(*result.detector.confirm_sum) - aliased) < 0.1 * BIN_UNITS


# =============================================================================
# Committed cases
# =============================================================================

@pytest.fixture(scope="module")
def streams():
    return gen_cases.build_all()


def load_case(name):
    count = [int(line, 16) for line in read_hex(name, "count")]
    config = [int(line, 16) for line in read_hex(name, "config")]
    rx = read_hex(name, "rx")
    grants = read_hex(name, "grants")
    expect = read_hex(name, "expect")
    ring = read_hex(name, "ring")
    confirm = read_hex(name, "confirm")

    assert count == [len(config), len(rx), len(grants), len(expect), len(ring)]
    assert len(confirm) == len(expect) == len(grants)
    assert all(len(line) == 104 for line in rx)
    assert all(len(line) == 14 for line in grants)
    assert all(len(line) == 36 for line in expect)
    assert all(len(line) == 24 for line in ring)
    assert all(len(line) == 8 for line in confirm)

    cycles = [int(line[:8], 16) for line in rx]
    words = [int(line[8:], 16) for line in rx]
    grant_list = [(int(line[:2], 16), int(line[2:10], 16), int(line[10:], 16)) for line in grants]
    ring_list = [(int(line[:8], 16), int(line[8:], 16)) for line in ring]
    return config, cycles, words, grant_list, ring_list, expect, confirm


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_rederived_from_files(name):
    config, cycles, words, grants, ring, expect, confirm = load_case(name)
    engine = model.Engine()
    for flit in config:
        fields = model.split_flit(flit)
        assert fields["opcode"] == model.OPCODE_WRITE and fields["hops"] == 0
    engine.configure(config)
    results = engine.run(cycles, words, grants, ring)

    assert ["%036x" % result.word for result in results] == expect
    assert ["%08x" % (0xFFFFFFFF if result.confirm_cycle is None else result.confirm_cycle)
            for result in results] == confirm


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_intended_outcomes(name, streams):
    stream = streams[name]
    for result, intent, truth in zip(stream.results, stream.intents, stream.truths):
        assert result.status == intent
        if intent == model.STATUS_FOUND:
            assert result.timing == truth
        word = model.unpack_result(result.word)
        if result.status != model.STATUS_FOUND:
            assert result.word >> 12 == 0
        else:
            assert word["timing"] == result.timing


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_stream_rules(name):
    _, cycles, _, grants, _, _, _ = load_case(name)
    assert all(later > earlier for earlier, later in zip(cycles, cycles[1:]))
    case = {factory().name: factory() for factory in gen_cases.CASES}[name]
    stream = gen_cases.layout(case)
    for slot, (onu, start, length), segment in zip(case.slots, grants, stream.segments):
        if segment is None or slot.window is not None:
            continue
        _, first_cycle, beats = segment
        assert 4 * start <= first_cycle - 64
        assert 4 * (start + length) >= first_cycle + beats - 1 + 64
        inside = [cycle for cycle in cycles if 4 * start - 1 <= cycle < 4 * (start + length) - 1]
        assert inside == list(range(first_cycle, first_cycle + beats))
    for slot in case.slots:
        if slot.burst is not None and slot.burst.inverted:
            assert 4 <= slot.burst.repeats <= 16
            assert slot.burst.payload >= 24


def test_workload_spacing_and_onus():
    case = gen_cases.workload_case()
    stream = gen_cases.layout(case)
    starts = [segment[1] for segment in stream.segments]
    assert all(later - earlier == 6400 for earlier, later in zip(starts, starts[1:]))
    assert len(set(slot.onu for slot in case.slots)) == 8
    assert all(abs(slot.burst.freq_bins) <= 1.6 for slot in case.slots)


def test_case_margins(streams):
    found = []
    rejected = []
    for name, stream in streams.items():
        case = {factory().name: factory() for factory in gen_cases.CASES}[name]
        for slot, result in zip(case.slots, stream.results):
            detector = result.detector
            if result.correlation is not None and not (slot.burst is not None
                                                        and slot.burst.marginal):
                energy = int(result.correlation.energy[result.correlation.peak]) >> 3
                (found if result.status == model.STATUS_FOUND else rejected).append(energy)
            if detector is not None and detector.end_index is not None:
                assert detector.end_index - detector.confirm_index < gen_cases.END_TIMEOUT - 30
            if slot.burst is not None and result.status == model.STATUS_NOT_FOUND \
                    and not slot.burst.marginal:
                scale = case.contexts[slot.onu][1]
                threshold = (gen_cases.DET_THR * scale) >> 4
                assert all(256 * magnitude < 0.8 * threshold * energy
                           for _, _, _, magnitude, energy in detector.trace)
    assert min(found) > 3 * gen_cases.PEAK_THR
    assert max(rejected) < gen_cases.PEAK_THR / 2


def test_end_timeout_case(streams):
    results = streams["outcomes"].results
    timed_out = [result for result in results if result.detector is not None
                 and result.detector.timed_out]
    assert len(timed_out) == 1
    assert timed_out[0].status == model.STATUS_REJECTED
    assert timed_out[0].confirm_cycle is not None


def test_limits_case(streams):
    case = gen_cases.limits_case()
    stream = streams["limits"]
    results = stream.results
    assert [result.status for result in results] == [1, 2, 2, 1, 1, 2, 1, 1, 1]

    # Preamble from window beat 0, so beat 7 already passes T1
    first = results[0].detector
    _, _, _, magnitude, energy = first.trace[0]
    assert case.slots[0].burst.lead == 0
    assert 256 * magnitude > ((gen_cases.DET_THR * gen_cases.SCALE_UNITY) >> 4) * energy
    assert first.confirm_index == 7 + gen_cases.VERIFY_COUNT

    # The fourth window closes long before the first burst's result, which
    # takes about 5,500 clk_core cycles from its confirm
    grants = stream.grants
    assert 4 * (grants[3][1] + grants[3][2]) < results[0].confirm_cycle + 3200
    assert grants[1][1] > grants[0][1] + grants[0][2] and grants[2][1] > grants[1][1] + grants[1][2]

    # Near full scale: every beat that passes holds |Im P| of 2^14 or more,
    # with 256 M at least 10% above T_eff R
    scale = case.contexts[case.slots[4].onu][1]
    threshold = (gen_cases.DET_THR * scale) >> 4
    strong = results[4].detector
    passing = [entry for entry in strong.trace if 256 * entry[3] > threshold * entry[4]]
    assert len(passing) > 10
    assert all(abs(entry[2]) >= 1 << 14 for entry in passing)
    assert max(256 * entry[3] / (threshold * entry[4]) for entry in passing) > 1.1

    # Marginal burst: its best beat lies within 10% under the threshold
    scale = case.contexts[case.slots[5].onu][1]
    threshold = (gen_cases.DET_THR * scale) >> 4
    ratios = [256 * entry[3] / (threshold * entry[4]) for entry in results[5].detector.trace
              if entry[4] > 0]
    assert 0.9 < max(ratios) < 1.0

    # Low-level bursts clear PEAK_THR
    for result in results[6:]:
        assert result.correlation.energy[result.correlation.peak] >> 3 > gen_cases.PEAK_THR


def test_opening_case(streams):
    case = gen_cases.opening_case()
    stream = streams["opening"]
    cycles = stream.cycles
    assert [result.status for result in stream.results] == [model.STATUS_FOUND] * len(case.slots)
    assert min(length for _, _, length in stream.grants) <= 4

    # The window's first beat holds the preamble's first symbol, and the
    # beats on either side of it are valid.
    for slot, (_, start, _), (_, first_cycle, _) in zip(case.slots, stream.grants, stream.segments):
        preamble = first_cycle + slot.burst.lead
        assert 4 * start - 1 == preamble
        assert {preamble - 1, preamble, preamble + 1} <= set(cycles)

    # A window that opens one or two beats early or late gives another result
    for shift in (-2, -1, 1, 2):
        engine = model.Engine()
        engine.configure(stream.config)
        moved = engine.run([cycle + shift for cycle in cycles], stream.words, stream.grants)
        assert all(exact.word != other.word for exact, other in zip(stream.results, moved))


def end_product(result, beat):
    entry = [item for item in result.detector.trace if item[0] == beat][0]
    confirm_real, confirm_imag = result.detector.confirm_sum
    return entry[1] * confirm_real + entry[2] * confirm_imag, entry[2]


def octal_digits(value):
    word = value & ((1 << 18) - 1)
    return [(word >> (3 * k)) & 7 for k in range(6)]


def test_limits_end_test_margins(streams):
    results = streams["limits"].results

    # Confirm on a near-silent lead, P_c of -j
    lead = results[6]
    assert lead.detector.confirm_sum == (0, -1)
    assert (lead.detector.confirm_index, lead.detector.end_index) == (13, 30)
    product, imag = end_product(lead, 20)
    assert 0 < product < 64
    assert set(octal_digits(imag)[:5]) & {3, 6}

    # Balanced P_b at the end mark, digits 7 above the lowest two
    balanced = results[8]
    product, imag = end_product(balanced, balanced.detector.end_index)
    confirm_imag = balanced.detector.confirm_sum[1]
    assert -(1 << 18) < product < 0
    assert octal_digits(imag)[2:5] == [7, 7, 7]
    assert (confirm_imag >> 5) & 1 == 0


def test_limits_threshold_margin(streams):
    case = gen_cases.limits_case()
    result = streams["limits"].results[7]
    scale = case.contexts[case.slots[7].onu][1]
    threshold = (gen_cases.DET_THR * scale) >> 4
    first = result.detector.confirm_index - gen_cases.VERIFY_COUNT
    entry = [item for item in result.detector.trace if item[0] == first][0]
    margin = 256 * entry[3] - threshold * entry[4]
    assert 0 < margin < 32 * threshold
    earlier = [item for item in result.detector.trace if item[0] < first]
    assert all(256 * item[3] <= threshold * item[4] for item in earlier)


def test_pages_follow_control(streams):
    stream = streams["pages"]
    pages = [result.page for result in stream.results]
    assert pages == [0, 1, 1, 0, 0, 1]


def test_timing_is_absolute_symbol_count(streams):
    stream = streams["workload"]
    for result, segment in zip(stream.results, stream.segments):
        first_beat = segment[0]
        assert result.timing >= model.SYMBOLS_PER_BEAT * first_beat
    assert stream.results[-1].timing > 8000


# =============================================================================
# Reproducibility
# =============================================================================

def test_generator_is_reproducible(tmp_path):
    first = tmp_path / "first"
    second = tmp_path / "second"
    gen_cases.write_all(str(first))
    gen_cases.write_all(str(second))
    names = sorted(os.listdir(first))
    assert len(names) == 7 * len(CASE_NAMES)
    assert names == sorted(os.listdir(second))
    match, mismatch, errors = filecmp.cmpfiles(first, second, names, shallow=False)
    assert mismatch == [] and errors == []
    match, mismatch, errors = filecmp.cmpfiles(first, gen_cases.CASE_DIRECTORY, names,
                                               shallow=False)
    assert mismatch == [] and errors == []
