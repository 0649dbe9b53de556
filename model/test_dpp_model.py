import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dpp_model as model
from dpp_model import Block

# The hand-worked sample indices below assume five taps, whatever the package holds.
TEST_TAPS = 5


def Settings(**values):
    values.setdefault("taps", TEST_TAPS)
    return model.Settings(**values)

IDENTITY = (256, 0, 0, 0)   # w[n] = y2[n - M]
QUIET_SHIFT = 15            # keeps B at zero for small samples


def run_strips(settings, strip_samples, n_strips=4, trims=None, marks=(), n_samples=None):
    # strip_samples maps a strip to its signed samples; every other strip sits at 0.
    if n_samples is None:
        n_samples = max(len(samples) for samples in strip_samples.values())
    codes = []
    for strip in range(n_strips):
        samples = list(strip_samples.get(strip, []))
        samples += [0] * (n_samples - len(samples))
        codes.append([model.to_offset_binary(x) for x in samples])
    adc = model.interleave(codes)
    return Block(settings, trims, n_strips).run(adc, list(marks))


def spikes(n_samples, positions, base=0):
    # positions maps a sample index to its height
    samples = [base] * n_samples
    for index, height in positions.items():
        samples[index] = height
    return samples


def peak_settings(**changes):
    values = dict(base_shift=QUIET_SHIFT, coef=IDENTITY, gate_thr=8191)
    values.update(changes)
    return Settings(**values)


def hit_samples(result, strip):
    return [sample for sample, hit in enumerate(result.trace[strip]["hit"]) if hit]


def trims_with_low(n_strips, low):
    return [[(low, 8191), (low, 8191), (low, 8191), (low, 8191)] for _ in range(n_strips)]


# PACKAGE

def test_package_parser(tmp_path):
    text = (
        "// comment\n"
        "package dpp_pkg;\n"
        "  localparam int WIENER_TAPS = 7;   // odd\n"
        "  /* block comment localparam int BASELINE_DELAY = 99; */\n"
        "  localparam int BASELINE_DELAY = 4'd9;\n"
        "  localparam logic [7:0] GATE_LAG_BASELINE = 8'h1_a;\n"
        "  localparam int unsigned GATE_LAG_POLE = 4;\n"
        "endpackage\n"
    )
    path = tmp_path / "pkg.sv"
    path.write_text(text)
    constants = model.package_constants(path)
    assert constants == model.Constants(7, 9, 26, 4)
    assert model.package_constants(path, taps=3).wiener_taps == 3

    path.write_text(text.replace("GATE_LAG_POLE", "OTHER"))
    with pytest.raises(ValueError):
        model.package_constants(path)


def test_package_fixes_the_lags():
    # The specification fixes these three; WIENER_TAPS may move within 3 to 7.
    assert model.PACKAGE.baseline_delay == 7
    assert model.PACKAGE.gate_lag_baseline == 3
    assert model.PACKAGE.gate_lag_pole == 4
    assert model.PACKAGE.wiener_taps in (3, 5, 7)


def test_package_follows_rtl():
    values = model.read_package()
    assert model.PACKAGE.wiener_taps == values["WIENER_TAPS"]
    assert model.PACKAGE.baseline_delay == values["BASELINE_DELAY"]
    assert model.Settings().taps == values["WIENER_TAPS"]


# INPUT

def test_offset_binary():
    assert model.to_signed(0x000) == -2048
    assert model.to_signed(0x7FF) == -1
    assert model.to_signed(0x800) == 0
    assert model.to_signed(0xFFF) == 2047
    assert model.to_signed(0x801) == 1
    for code in range(4096):
        assert model.to_offset_binary(model.to_signed(code)) == code


def test_lane_word_order():
    # Lane L's word at cycle j is strip 4L + (j mod 4), sample j // 4.
    n_cycles = 24
    adc = [[(100 * lane + cycle) ^ 0x800 for lane in range(2)] for cycle in range(n_cycles)]
    result = Block(Settings(), n_strips=8).run(adc, [])
    for strip in range(8):
        lane, slot = divmod(strip, 4)
        expected = [100 * lane + cycle for cycle in range(slot, n_cycles, 4)]
        assert result.trace[strip]["x"] == expected


# BASELINE

def test_baseline_floor_shift():
    assert model.baseline_update(5, 0, 1) == 2                 # (0 - 5) >> 1 = -3
    assert model.baseline_update(0, -1, 4) == -16
    assert model.baseline_update(-300, 1, 3) == -300 + (556 >> 3)
    assert model.baseline_update(100, 3, 0) == 768
    assert model.baseline_level(-1) == -1
    assert model.baseline_level(255) == 0
    assert model.baseline_level(896) == 3                      # B[7:0] = 128 truncates
    assert model.baseline_level(-896) == -4
    assert model.baseline_level(-256) == -1
    assert model.baseline_level(-257) == -2


def test_baseline_uses_delayed_sample():
    # A constant input reaches B only after D samples, then B follows the shift exactly.
    delay = model.PACKAGE.baseline_delay
    x = [-37] * 40
    result = run_strips(Settings(base_shift=2), {0: x})
    trace = result.trace[0]
    expected = 0
    for sample in range(40):
        delayed = x[sample - delay] if sample >= delay else 0
        expected = expected + (((delayed << 8) - expected) >> 2)
        assert trace["B"][sample] == expected
    assert trace["B"][delay - 1] == 0
    assert trace["B"][delay] == (-37 * 256) >> 2
    assert trace["y1"][delay + 1] == -37 - (((-37 * 256) >> 2) >> 8)


# TAIL FILTER AND LMS

def test_tail_output_floor():
    assert model.tail_output(0, 8192, 3) == -1                 # (8192 * 3) >> 14 = 1
    assert model.tail_output(0, 8192, -3) == 2                 # floor(-1.5) = -2
    assert model.tail_output(100, 16383, -4095) == 100 + 4095


@pytest.mark.parametrize("pole, error, previous, step, expected", [
    (16376, 5, 7, 16, 16383),      # top limit
    (16383, 1, 1, 63, 16383),
    (5, -1, 7, 16, 0),             # bottom limit
    (0, 3, -2, 1, 0),
    (100, 0, 5, 8, 100),           # zero error
    (100, 5, 0, 8, 100),           # zero previous sample
    (100, -5, -3, 8, 108),
    (100, 5, -3, 8, 92),
    (100, -5, 3, 8, 92),
])
def test_lms_saturation_and_zero_sign(pole, error, previous, step, expected):
    assert model.lms_update(pole, error, previous, step) == expected


def test_pole_saturates_in_block():
    # A sawtooth keeps the window open and steps the pole up to the top limit, where it stays near.
    x = ([300] + [200] * 29) * 20
    settings = peak_settings(lms_step=63, tail_window=63)
    trims = trims_with_low(4, 100)
    poles = run_strips(settings, {0: x}, trims=trims).trace[0]["p"]
    first = poles.index(16383)
    assert min(poles[first:]) >= 16383 - 63

    # A negative sample after each spike only steps down, so the pole stays at 0.
    x = ([300, -50] + [0] * 6) * 20
    trace = run_strips(settings, {0: x}, trims=trims).trace[0]
    downward = [sample for sample in range(1, len(x))
                if trace["W"][sample - 4] > 0 and trace["y2"][sample] < 0 < trace["y1"][sample - 1]]
    assert len(downward) > 10
    assert set(trace["p"]) == {0}


def test_pole_no_step_on_zero_sign():
    # The candidate at sample 4 opens the window for samples 8 to 17.
    x = [0, 300, 0, 0, 0, 0, 0, 0, 40, 0, -30, -30, 0, 0]
    settings = peak_settings(lms_step=5, tail_window=10)
    trace = run_strips(settings, {0: x}, trims=trims_with_low(4, 100)).trace[0]
    assert [sample for sample, flag in enumerate(trace["cand"]) if flag] == [4]
    assert trace["p"][8] == 0         # y2 = 40, y1[n-1] = 0
    assert trace["p"][9] == 0         # y2 = 0, y1[n-1] = 40
    assert trace["p"][10] == 0        # y2 = -30, y1[n-1] = 0
    assert trace["p"][11] == 5        # y2 = -30, y1[n-1] = -30


# WIENER FILTER

@pytest.mark.parametrize("total, expected", [
    (128, 1), (127, 0), (-128, 0), (-129, -1), (384, 2), (-384, -1), (-385, -2),
    (8191 * 256 + 127, 8191), (8191 * 256 + 128, 8191), (9000 * 256, 8191),
    (-8192 * 256, -8192), (-8192 * 256 - 129, -8192), (-9000 * 256, -8192),
])
def test_wiener_round_half_up_saturate(total, expected):
    assert model.round_saturate(total) == expected


def test_wiener_taps_in_block():
    # An impulse shows the coefficients in tap order, and a tap beyond M is ignored.
    x = spikes(30, {10: 512})
    for taps, coef, expected in [
        (5, (100, 50, 26, 7), [52, 100, 200, 100, 52]),
        (3, (100, 50, 26, 7), [100, 200, 100, 0, 0]),
        (7, (100, 50, 26, 7), [14, 52, 100, 200, 100, 52, 14]),
    ]:
        result = run_strips(Settings(base_shift=QUIET_SHIFT, coef=coef, taps=taps, gate_thr=8191), {0: x})
        w = result.trace[0]["w"]
        assert w[10:10 + len(expected)] == expected
        assert w[9] == 0


def test_wiener_saturates_in_block():
    x = spikes(20, {4: 2047, 5: 2047, 6: 2047, 10: -2048, 11: -2048, 12: -2048})
    result = run_strips(Settings(base_shift=QUIET_SHIFT, coef=(511, 511, 511, 0), gate_thr=8191), {0: x})
    w = result.trace[0]["w"]
    assert max(w) == 8191
    assert min(w) == -8192


# PEAK

def test_local_maximum_flat_top():
    x = [0, 100, 200, 200, 200, 100, 0, 0, 100, 150, 150, 300, 0, 0, 0]
    trims = trims_with_low(4, 100)
    result = run_strips(peak_settings(), {0: x}, trims=trims)
    trace = result.trace[0]
    # w[n] = x[n - 2]: flat top at samples 4..6 gives one candidate at sample 5
    candidates = [sample for sample, flag in enumerate(trace["cand"]) if flag]
    assert candidates == [5, 12, 14]
    assert trace["amp"][5] == 200
    assert trace["amp"][12] == 150
    assert trace["amp"][14] == 300


def test_candidate_threshold_inclusive():
    x = spikes(20, {3: 99, 10: 100})
    trims = trims_with_low(4, 100)
    result = run_strips(peak_settings(), {0: x}, trims=trims)
    assert [sample for sample, flag in enumerate(result.trace[0]["cand"]) if flag] == [13]


# CHARGE SHARING

def shared_peaks(n_strips, peaks):
    # peaks maps a strip to (sample, height); a spike at sample q gives a candidate at q + 3.
    strip_samples = {strip: spikes(40, {sample: height}) for strip, (sample, height) in peaks.items()}
    return run_strips(peak_settings(), strip_samples, n_strips=n_strips, trims=trims_with_low(n_strips, 50))


def test_charge_sharing_across_lanes():
    # Strip 7 (slot 3) peaks at cycle 4n + 3 and strip 8 (slot 0) at 4n + 4.
    result = shared_peaks(16, {7: (10, 500), 8: (11, 400)})
    assert hit_samples(result, 7) == [13]
    assert hit_samples(result, 8) == []

    result = shared_peaks(16, {7: (10, 400), 8: (11, 500)})
    assert hit_samples(result, 7) == []
    assert hit_samples(result, 8) == [14]

    result = shared_peaks(16, {7: (10, 450), 8: (11, 450)})
    assert hit_samples(result, 7) == [13]
    assert hit_samples(result, 8) == []

    # Strip 8 at 4n, three cycles before strip 7 at 4n + 3
    result = shared_peaks(16, {7: (10, 450), 8: (10, 450)})
    assert hit_samples(result, 7) == [13]
    assert hit_samples(result, 8) == []

    # Five cycles apart: both count
    result = shared_peaks(16, {7: (10, 450), 8: (12, 500)})
    assert hit_samples(result, 7) == [13]
    assert hit_samples(result, 8) == [15]


def test_charge_sharing_inside_lane():
    # Strip 1 (slot 1) at 4n + 1, strip 2 (slot 2) at 4n + 2
    result = shared_peaks(4, {1: (10, 300), 2: (10, 300)})
    assert hit_samples(result, 1) == [13]
    assert hit_samples(result, 2) == []

    # Strip 2 at 4n - 2, three cycles before strip 1
    result = shared_peaks(4, {1: (10, 300), 2: (9, 301)})
    assert hit_samples(result, 1) == []
    assert hit_samples(result, 2) == [12]

    # Strip 2 at 4n + 6, five cycles after strip 1
    result = shared_peaks(4, {1: (10, 300), 2: (11, 301)})
    assert hit_samples(result, 1) == [13]
    assert hit_samples(result, 2) == [14]


def test_rejected_candidate_still_compares():
    result = shared_peaks(4, {1: (10, 500), 2: (10, 400), 3: (10, 300)})
    assert hit_samples(result, 1) == [13]
    assert hit_samples(result, 2) == []
    assert hit_samples(result, 3) == []


def test_edge_strips_have_no_outside_neighbour():
    # Strip 0 and strip 7 of one tile never compare with each other.
    result = shared_peaks(8, {0: (10, 200), 7: (9, 900)})
    assert hit_samples(result, 0) == [13]
    assert hit_samples(result, 7) == [12]


# BINS, DEAD TIME AND LIVE

def test_line_word_layout():
    word = model.line_word([0x123, 0x456, 0x789, 0xABC], 0xDEF0)
    assert word == 0xABC_789_456_123_DEF0
    assert model.split_line_word(word) == ([0x123, 0x456, 0x789, 0xABC], 0xDEF0)


def test_bins_inclusive_and_overlapping():
    pairs = [(100, 199), (200, 299), (150, 250), (300, 8191)]
    x = spikes(60, {5: 100, 10: 199, 15: 200, 20: 250, 25: 251, 30: 300, 35: 99})
    trims = [pairs] + trims_with_low(3, 100)
    result = run_strips(peak_settings(), {0: x}, trims=trims)
    bins, live = model.split_line_word(result.open_words[0])
    assert bins == [2, 3, 3, 1]
    assert live == 60


def test_counter_saturation():
    n_samples = 80000
    hits = [sample % 2 == 0 for sample in range(n_samples)]
    amplitudes = [500 if hit else None for hit in hits]
    pairs = [(0, 8191), (0, 8191), (600, 8191), (0, 8191)]
    lines, open_word, _, _, _ = model.count_strip(hits, amplitudes, pairs, 1, [40001], 0)
    bins, live = model.split_line_word(lines[0])
    assert bins == [4095, 4095, 0, 4095]
    assert live == 10000
    bins, live = model.split_line_word(open_word)
    assert bins == [4095, 4095, 0, 4095]
    assert live == 65535


def test_dead_time_and_pileup():
    # Spikes at samples 10, 13 and 22 give candidates at 13, 16 and 25.
    x = spikes(60, {10: 500, 13: 400, 22: 300})
    result = run_strips(peak_settings(dead_time=5), {0: x}, trims=trims_with_low(4, 100))
    trace = result.trace[0]
    assert hit_samples(result, 0) == [13, 16, 25]
    assert [sample for sample, flag in enumerate(trace["pileup"]) if flag] == [16]
    assert result.pileup_total == 1
    assert result.pileup_events == [(4 * 16, 0)]
    # Dead after 13, restarted at 16, live again from 22
    assert [sample for sample, flag in enumerate(trace["live"]) if not flag] == [14, 15, 16, 17, 18, 19, 20, 21,
                                                                                26, 27, 28, 29, 30]
    bins, live = model.split_line_word(result.open_words[0])
    assert bins == [2, 2, 2, 2]
    assert live == 60 - 13


def test_dead_time_boundary():
    # With DEAD_TIME 5 a hit five samples later is pile-up, six samples later it counts.
    for gap, pileups in [(5, 1), (6, 0)]:
        x = spikes(40, {10: 500, 10 + gap: 400})
        result = run_strips(peak_settings(dead_time=5), {0: x}, trims=trims_with_low(4, 100))
        assert hit_samples(result, 0) == [13, 13 + gap]
        assert result.pileup_total == pileups


def test_no_dead_time():
    x = spikes(40, {10: 500, 12: 400})
    result = run_strips(peak_settings(dead_time=0), {0: x}, trims=trims_with_low(4, 100))
    assert hit_samples(result, 0) == [13, 15]
    assert result.pileup_total == 0
    bins, live = model.split_line_word(result.open_words[0])
    assert bins == [2, 2, 2, 2]
    assert live == 40


# LINE STROBE

def test_strobe_sample_counts_in_new_line():
    # Strip 1 has a hit at sample 13, run cycle 53.
    x = spikes(40, {10: 500})
    trims = trims_with_low(4, 100)
    for mark, old_count, new_count in [(53, 0, 1), (54, 1, 0), (52, 0, 1), (50, 0, 1)]:
        result = run_strips(peak_settings(), {1: x}, trims=trims, marks=[mark])
        old_bins, old_live = model.split_line_word(result.lines[0][1])
        new_bins, new_live = model.split_line_word(result.open_words[1])
        assert old_bins[0] == old_count
        assert new_bins[0] == new_count
        assert old_live == len([sample for sample in range(40) if 4 * sample + 1 < mark])
        assert old_live + new_live == 40


def test_lines_partition_every_sample():
    marks = [0, 33, 70, 71 + 32, 200, 400, 1000]
    result = run_strips(Settings(), {}, n_strips=8, marks=marks, n_samples=50)
    assert len(result.lines) == len(marks)
    for strip in range(8):
        slot = strip % 4
        edges = [-1] + marks
        for index, mark in enumerate(marks):
            expected = len([sample for sample in range(50) if edges[index] <= 4 * sample + slot < mark])
            assert model.split_line_word(result.lines[index][strip])[1] == expected
        assert result.open_words[strip] == 0


def test_dead_time_runs_across_strobe():
    x = spikes(40, {10: 500, 14: 400})
    result = run_strips(peak_settings(dead_time=8), {0: x}, trims=trims_with_low(4, 100), marks=[4 * 15])
    old_bins, _ = model.split_line_word(result.lines[0][0])
    new_bins, new_live = model.split_line_word(result.open_words[0])
    assert old_bins[0] == 1
    assert new_bins[0] == 0
    assert result.pileup_total == 1
    assert new_live == 40 - 15 - 11


# LINE NUMBERS AND READOUT

def test_line_strobe_spacing():
    assert model.accepted_line_strobes([0, 10, 31, 32, 63, 64, 100, 131]) == [0, 32, 64, 100]
    assert model.accepted_line_strobes([]) == []


def test_line_numbers_across_frames():
    events = [
        ("line", 50), ("frame", 100), ("line", 200), ("line", 300), ("line", 400),
        ("frame", 450), ("line", 500),
        ("line", 600), ("frame", 600),
        ("line", 700), ("frame", 750), ("frame", 760), ("line", 800),
    ]
    assert model.line_numbers(events) == [(0, 0), (1, 0), (2, 1), (3, 2), (4, 0), (5, 0), (6, 1), (7, 0)]


def test_line_count_wraps_and_ignores_frames():
    events = [("line", 40 * index) for index in range(65538)]
    events.insert(30000, ("frame", 40 * 29999 + 1))
    numbers = model.line_numbers(events)
    assert numbers[-1] == (1, 65537 - 30000)
    assert numbers[65535] == (65535, 65535 - 30000)
    assert numbers[30000] == (30000, 0)


def test_header_and_readout_order():
    assert model.header_word(0x1234, 0x0056) == 0x12340056
    assert model.header_word(0x11234, 0x10056) == 0x12340056
    words = [(strip << 40) | (0xA0000000 + strip) for strip in range(32)]
    readout = model.readout_words(words, 7, 3)
    assert len(readout) == 65
    assert readout[0] == 0x00070003
    for strip in range(32):
        assert readout[1 + 2 * strip] == 0xA0000000 + strip
        assert readout[2 + 2 * strip] == strip << 8


# GATES

def test_baseline_gate_lag():
    # A ramp keeps B moving every sample, then a step in y2 above GATE_THR at sample 20 holds it.
    lag = model.PACKAGE.gate_lag_baseline
    x = list(range(20)) + [1500] * 20
    settings = Settings(base_shift=0, gate_thr=100, holdoff=10)
    result = run_strips(settings, {0: x})
    trace = result.trace[0]
    assert trace["y2"][19] <= 100 < trace["y2"][20]
    assert trace["H"][19] == 0
    assert trace["H"][20] == 10
    baseline = trace["B"]
    assert baseline[20 + lag - 1] != baseline[20 + lag - 2]
    assert baseline[20 + lag] == baseline[20 + lag - 1]
    assert baseline[20 + lag + 5] == baseline[20 + lag - 1]


def test_baseline_gate_holdoff_length():
    lag = model.PACKAGE.gate_lag_baseline
    x = [5 * (sample % 5) for sample in range(60)]
    x[20] = 1500
    settings = Settings(base_shift=0, gate_thr=100, holdoff=6)
    trace = run_strips(settings, {0: x}).trace[0]
    assert [sample for sample, value in enumerate(trace["y2"]) if value > 100] == [20]
    frozen = [sample for sample in range(1, 60) if trace["B"][sample] == trace["B"][sample - 1]]
    moving = [sample for sample in range(20 + lag - 1, 20 + lag + 7)
              if trace["B"][sample] != trace["B"][sample - 1]]
    assert moving == [20 + lag - 1, 20 + lag + 6]
    assert set(range(20 + lag, 20 + lag + 6)) <= set(frozen)


def test_pole_gate_lag_and_window():
    # A spike at sample 10 gives a candidate at 13, so steps are taken at 13 + G_T and 13 + G_T + 1.
    lag = model.PACKAGE.gate_lag_pole
    x = spikes(40, {10: 1000}, base=50)
    settings = peak_settings(lms_step=1, tail_window=2)
    trace = run_strips(settings, {0: x}, trims=trims_with_low(4, 100)).trace[0]
    assert [sample for sample, flag in enumerate(trace["cand"]) if flag] == [13]
    assert trace["W"][13] == 2
    poles = trace["p"]
    assert poles[13 + lag - 1] == 0
    assert poles[13 + lag] == 1
    assert poles[13 + lag + 1] == 2
    assert poles[-1] == 2
