import re
from dataclasses import dataclass, field
from pathlib import Path

PACKAGE_FILE = Path(__file__).resolve().parent.parent / "rtl" / "dpp_pkg.sv"


# PACKAGE CONSTANTS

_LOCALPARAM = re.compile(
    r"localparam\s+(?:(?:int|integer|logic|bit)\s*(?:unsigned\s*)?(?:\[[^\]]*\]\s*)?)?(\w+)\s*=\s*([^;]+);")
_SIZED_LITERAL = re.compile(r"^(?:\d+)?'[sS]?([dDhHbBoO])([0-9a-fA-F_]+)$")
_RADIX = {"d": 10, "h": 16, "b": 2, "o": 8}


def _parse_literal(text):
    text = text.strip()
    if re.fullmatch(r"-?\d+", text):
        return int(text)
    sized = _SIZED_LITERAL.match(text)
    if sized:
        return int(sized.group(2).replace("_", ""), _RADIX[sized.group(1).lower()])
    return None


def read_package(path=PACKAGE_FILE):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    values = {}
    for name, expression in _LOCALPARAM.findall(text):
        value = _parse_literal(expression)
        if value is not None:
            values[name] = value
    return values


@dataclass(frozen=True)
class Constants:
    wiener_taps: int
    baseline_delay: int         # D, samples
    gate_lag_baseline: int      # G_B, samples
    gate_lag_pole: int          # G_T, samples


def package_constants(path=PACKAGE_FILE, taps=None):
    values = read_package(path)
    names = ("WIENER_TAPS", "BASELINE_DELAY", "GATE_LAG_BASELINE", "GATE_LAG_POLE")
    missing = [name for name in names if name not in values]
    if missing:
        raise ValueError(f"{path} does not define {', '.join(missing)}")
    constants = Constants(
        wiener_taps=values["WIENER_TAPS"] if taps is None else taps,
        baseline_delay=values["BASELINE_DELAY"],
        gate_lag_baseline=values["GATE_LAG_BASELINE"],
        gate_lag_pole=values["GATE_LAG_POLE"],
    )
    check_taps(constants.wiener_taps)
    return constants


def check_taps(taps):
    if taps not in (3, 5, 7):
        raise ValueError(f"Wiener tap count {taps} is not 3, 5 or 7")


PACKAGE = package_constants()


# FORMATS

SAMPLE_MIN = -2048
SAMPLE_MAX = 2047
POLE_MAX = 16383
WIENER_MIN = -8192
WIENER_MAX = 8191
BIN_MAX = 4095
LIVE_MAX = 65535
N_BINS = 4
LANE_STRIPS = 4


def check_range(name, value, low, high):
    if not low <= value <= high:
        raise ValueError(f"{name} = {value} is outside {low}..{high}")


# SETTINGS

@dataclass
class Settings:
    base_shift: int = 0         # 0..15
    lms_step: int = 0           # 0..63, Q0.14 units
    dead_time: int = 0          # 0..255 samples
    holdoff: int = 0            # 0..63 samples
    tail_window: int = 0        # 0..63 samples
    gate_thr: int = 0           # 0..8191, compared with y2
    coef: tuple = (0, 0, 0, 0)  # signed Q1.8, COEF0 is the centre tap
    taps: int = PACKAGE.wiener_taps

    def check(self):
        check_range("base_shift", self.base_shift, 0, 15)
        check_range("lms_step", self.lms_step, 0, 63)
        check_range("dead_time", self.dead_time, 0, 255)
        check_range("holdoff", self.holdoff, 0, 63)
        check_range("tail_window", self.tail_window, 0, 63)
        check_range("gate_thr", self.gate_thr, 0, 8191)
        if len(self.coef) != 4:
            raise ValueError("coef needs four values")
        for index, value in enumerate(self.coef):
            check_range(f"coef[{index}]", value, -512, 511)
        check_taps(self.taps)


def default_trims(n_strips):
    return [[(0, 0)] * N_BINS for _ in range(n_strips)]


def check_trims(trims, n_strips):
    if len(trims) != n_strips:
        raise ValueError(f"trims has {len(trims)} strips, expected {n_strips}")
    for strip, pairs in enumerate(trims):
        if len(pairs) != N_BINS:
            raise ValueError(f"strip {strip} has {len(pairs)} threshold pairs")
        for low, high in pairs:
            check_range(f"strip {strip} low", low, WIENER_MIN, WIENER_MAX)
            check_range(f"strip {strip} high", high, WIENER_MIN, WIENER_MAX)


# INPUT

def to_signed(word):
    inverted = word ^ 0x800
    return inverted - 0x1000 if inverted & 0x800 else inverted


def to_offset_binary(x):
    return (x & 0xFFF) ^ 0x800


# BASELINE

def baseline_level(state):
    return state >> 8


def baseline_update(state, delayed_sample, shift):
    return state + (((delayed_sample << 8) - state) >> shift)


# TAIL FILTER AND LMS

def tail_output(y1, pole, y1_previous):
    return y1 - ((pole * y1_previous) >> 14)


def lms_update(pole, error, previous, step):
    # A zero sign takes no step, and the pole saturates instead of wrapping.
    if error == 0 or previous == 0:
        return pole
    if (error > 0) == (previous > 0):
        pole += step
    else:
        pole -= step
    if pole < 0:
        return 0
    if pole > POLE_MAX:
        return POLE_MAX
    return pole


# WIENER FILTER

def round_saturate(total):
    w = (total + 128) >> 8
    if w < WIENER_MIN:
        return WIENER_MIN
    if w > WIENER_MAX:
        return WIENER_MAX
    return w


def wiener_sum(history, centre, coef, half):
    total = coef[0] * history[centre]
    for distance in range(1, half + 1):
        total += coef[distance] * (history[centre - distance] + history[centre + distance])
    return total


# PEAK

def is_candidate(w, w_previous, w_before, low0):
    # Strict on the rising side only, so a flat top gives one candidate at its first sample.
    return w_previous > w_before and w_previous >= w and w_previous >= low0


def wins(amplitude, strip, other_amplitude, other_strip):
    return amplitude > other_amplitude or (amplitude == other_amplitude and strip < other_strip)


def window_samples(sample, strip, neighbour):
    # Candidate times of the neighbour that lie within four cycles, as the neighbour's sample indices.
    time = LANE_STRIPS * sample + strip % LANE_STRIPS
    if neighbour < strip:
        times = (time - 1, time + 3)
    else:
        times = (time + 1, time - 3)
    return [(other - neighbour % LANE_STRIPS) // LANE_STRIPS for other in times]


def resolve_charge_sharing(amplitudes, candidates):
    # amplitudes[s][n] is the candidate amplitude or None, candidates[s] lists the samples that have one.
    n_strips = len(amplitudes)
    hits = [[False] * len(strip_amplitudes) for strip_amplitudes in amplitudes]
    for strip in range(n_strips):
        for sample in candidates[strip]:
            amplitude = amplitudes[strip][sample]
            kept = True
            for neighbour in (strip - 1, strip + 1):
                if not 0 <= neighbour < n_strips:
                    continue
                other = amplitudes[neighbour]
                for other_sample in window_samples(sample, strip, neighbour):
                    if 0 <= other_sample < len(other) and other[other_sample] is not None:
                        if not wins(amplitude, strip, other[other_sample], neighbour):
                            kept = False
            hits[strip][sample] = kept
    return hits


# GATES

def next_holdoff(holdoff_state, y2, threshold, holdoff):
    if y2 > threshold:
        return holdoff
    if holdoff_state > 0:
        return holdoff_state - 1
    return 0


def next_tail_window(window_state, candidate, tail_window):
    if candidate:
        return tail_window
    if window_state > 0:
        return window_state - 1
    return 0


# BINS, DEAD TIME AND LIVE

def line_word(bins, live):
    return (bins[3] << 52) | (bins[2] << 40) | (bins[1] << 28) | (bins[0] << 16) | live


def split_line_word(word):
    bins = [(word >> (16 + 12 * index)) & 0xFFF for index in range(N_BINS)]
    return bins, word & 0xFFFF


def count_strip(hits, amplitudes, pairs, slot, marks, dead_time):
    # Counters are copied at each mark and loaded with the increment of the mark's own sample.
    lines = []
    bins = [0] * N_BINS
    live = 0
    dead = 0
    live_trace = []
    pileup_trace = []
    pileup_samples = []
    mark_index = 0
    n_marks = len(marks)
    for sample, hit in enumerate(hits):
        cycle = LANE_STRIPS * sample + slot
        while mark_index < n_marks and marks[mark_index] <= cycle:
            lines.append(line_word(bins, live))
            bins = [0] * N_BINS
            live = 0
            mark_index += 1

        live_sample = dead == 0
        if live_sample and live < LIVE_MAX:
            live += 1
        pileup = False
        if hit:
            if dead == 0:
                amplitude = amplitudes[sample]
                for index, (low, high) in enumerate(pairs):
                    if low <= amplitude <= high and bins[index] < BIN_MAX:
                        bins[index] += 1
            else:
                pileup = True
                pileup_samples.append(sample)
            dead = dead_time
        elif dead > 0:
            dead -= 1
        live_trace.append(live_sample)
        pileup_trace.append(pileup)

    while mark_index < n_marks:
        lines.append(line_word(bins, live))
        bins = [0] * N_BINS
        live = 0
        mark_index += 1
    return lines, line_word(bins, live), live_trace, pileup_trace, pileup_samples


# LINE NUMBERS AND READOUT

LINE_SPACING = 32


def accepted_line_strobes(cycles):
    # A line strobe less than 32 cycles after the last accepted one is ignored.
    accepted = []
    for cycle in cycles:
        if not accepted or cycle - accepted[-1] >= LINE_SPACING:
            accepted.append(cycle)
    return accepted


def line_numbers(events):
    # A frame strobe in the same cycle as a line strobe acts first, so that line is number 0 of the new frame.
    order = {"frame": 0, "line": 1}
    ranked = sorted(enumerate(events), key=lambda item: (item[1][1], order[item[1][0]], item[0]))
    numbers = []
    line_count = 0
    frame_line = 0
    for _, (kind, _cycle) in ranked:
        if kind == "frame":
            frame_line = 0
        elif kind == "line":
            numbers.append((line_count, frame_line))
            line_count = (line_count + 1) & 0xFFFF
            frame_line = (frame_line + 1) & 0xFFFF
        else:
            raise ValueError(f"unknown event {kind}")
    return numbers


def header_word(line_count, frame_line):
    return ((line_count & 0xFFFF) << 16) | (frame_line & 0xFFFF)


def readout_words(line_words, line_count, frame_line):
    words = [header_word(line_count, frame_line)]
    for word in line_words:
        words.append(word & 0xFFFFFFFF)
        words.append((word >> 32) & 0xFFFFFFFF)
    return words


# STIMULUS HELPERS

def interleave(strip_codes, n_cycles=None):
    # strip_codes[s][n] is the ADC code of strip s at sample n; returns the lane words of every run cycle.
    n_strips = len(strip_codes)
    if n_cycles is None:
        n_cycles = LANE_STRIPS * min(len(codes) for codes in strip_codes)
    n_lanes = n_strips // LANE_STRIPS
    return [[strip_codes[LANE_STRIPS * lane + cycle % LANE_STRIPS][cycle // LANE_STRIPS] for lane in range(n_lanes)]
            for cycle in range(n_cycles)]


# BLOCK

@dataclass
class Result:
    lines: list
    open_words: list
    trace: list
    pileup_total: int
    pileup_events: list = field(default_factory=list)   # (run cycle, strip), time order
    learned: list = field(default_factory=list)         # (B, p) of every strip after its last sample


TRACE_FIELDS = ("x", "y1", "y2", "w", "B", "p", "cand", "amp", "hit", "pileup", "live", "H", "W")


class Block:
    def __init__(self, settings, trims=None, n_strips=32, constants=None):
        if n_strips <= 0 or n_strips % LANE_STRIPS:
            raise ValueError(f"n_strips = {n_strips} is not a positive multiple of {LANE_STRIPS}")
        settings.check()
        self.settings = settings
        self.n_strips = n_strips
        self.trims = default_trims(n_strips) if trims is None else [list(pairs) for pairs in trims]
        check_trims(self.trims, n_strips)
        self.constants = PACKAGE if constants is None else constants

    # Gate decisions, kept as methods so that a study can replace them.
    def baseline_gate_open(self, holdoff_lagged):
        return holdoff_lagged == 0

    def pole_gate_open(self, window_lagged, holdoff_lagged):
        return window_lagged > 0

    def run(self, adc, line_marks, trace=True):
        if hasattr(adc, "tolist"):
            adc = adc.tolist()
        n_cycles = len(adc)
        n_lanes = self.n_strips // LANE_STRIPS
        marks = list(line_marks)
        if any(later < earlier for earlier, later in zip(marks, marks[1:])):
            raise ValueError("line_marks must be sorted")

        traces = []
        amplitudes = []
        candidates = []
        learned = []
        for strip in range(self.n_strips):
            lane, slot = divmod(strip, LANE_STRIPS)
            codes = [adc[cycle][lane] for cycle in range(slot, n_cycles, LANE_STRIPS)]
            if codes and (min(codes) < 0 or max(codes) > 0xFFF):
                raise ValueError(f"lane {lane} has a word outside 12 bits")
            strip_trace = self.front_end(codes, self.trims[strip][0][0])
            amplitudes.append(strip_trace["amp"])
            candidates.append(strip_trace.pop("candidate_samples"))
            learned.append((strip_trace["B"][-1] if codes else 0, strip_trace["p"][-1] if codes else 0))
            traces.append(strip_trace)

        hits = resolve_charge_sharing(amplitudes, candidates)

        lines_by_strip = []
        open_words = []
        pileup_events = []
        for strip in range(self.n_strips):
            slot = strip % LANE_STRIPS
            lines, open_word, live_trace, pileup_trace, pileup_samples = count_strip(
                hits[strip], amplitudes[strip], self.trims[strip], slot, marks, self.settings.dead_time)
            lines_by_strip.append(lines)
            open_words.append(open_word)
            pileup_events.extend((LANE_STRIPS * sample + slot, strip) for sample in pileup_samples)
            traces[strip]["hit"] = hits[strip]
            traces[strip]["live"] = live_trace
            traces[strip]["pileup"] = pileup_trace
        pileup_events.sort()

        lines = [[lines_by_strip[strip][index] for strip in range(self.n_strips)] for index in range(len(marks))]
        return Result(
            lines=lines,
            open_words=open_words,
            trace=traces if trace else [],
            pileup_total=len(pileup_events),
            pileup_events=pileup_events,
            learned=learned,
        )

    def front_end(self, codes, low0):
        settings = self.settings
        shift = settings.base_shift
        step = settings.lms_step
        threshold = settings.gate_thr
        holdoff = settings.holdoff
        tail_window = settings.tail_window
        half = settings.taps // 2
        coef = settings.coef
        delay = self.constants.baseline_delay
        lag_baseline = self.constants.gate_lag_baseline
        lag_pole = self.constants.gate_lag_pole
        baseline_gate_open = self.baseline_gate_open
        pole_gate_open = self.pole_gate_open

        # Each history list starts with the reset zeros, so that index n reads the lagged value directly.
        x = [to_signed(code) for code in codes]
        delayed = [0] * delay + x                       # delayed[n] = x[n - D]
        y2_history = [0] * (2 * half)                   # y2_history[n + 2M] = y2[n]
        holdoff_history = [0] * lag_baseline            # holdoff_history[n] = H after sample n - G_B
        window_history = [0] * lag_pole                 # window_history[n] = W after sample n - G_T
        y1_trace = []
        w_trace = []
        baseline_trace = []
        pole_trace = []
        candidate_trace = []
        amplitude_trace = []
        candidate_samples = []

        baseline = 0
        pole = 0
        y1_previous = 0
        holdoff_state = 0
        window_state = 0
        w_previous = 0
        w_before = 0
        for sample, x_sample in enumerate(x):
            # BASELINE
            y1 = x_sample - baseline_level(baseline)

            # TAIL FILTER
            y2 = tail_output(y1, pole, y1_previous)

            # WIENER FILTER
            y2_history.append(y2)
            w = round_saturate(wiener_sum(y2_history, sample + half, coef, half))

            # PEAK
            candidate = is_candidate(w, w_previous, w_before, low0)
            if candidate:
                amplitude_trace.append(w_previous)
                candidate_samples.append(sample)
            else:
                amplitude_trace.append(None)

            # GATES
            holdoff_state = next_holdoff(holdoff_state, y2, threshold, holdoff)
            window_state = next_tail_window(window_state, candidate, tail_window)
            holdoff_history.append(holdoff_state)
            window_history.append(window_state)

            # LOOP UPDATES
            holdoff_lagged = holdoff_history[sample]
            if baseline_gate_open(holdoff_lagged):
                baseline = baseline_update(baseline, delayed[sample], shift)
            if pole_gate_open(window_history[sample], holdoff_lagged):
                pole = lms_update(pole, y2, y1_previous, step)
            y1_previous = y1

            w_before = w_previous
            w_previous = w
            y1_trace.append(y1)
            w_trace.append(w)
            baseline_trace.append(baseline)
            pole_trace.append(pole)
            candidate_trace.append(candidate)

        n_samples = len(x)
        return {
            "x": x,
            "y1": y1_trace,
            "y2": y2_history[2 * half:],
            "w": w_trace,
            "B": baseline_trace,
            "p": pole_trace,
            "cand": candidate_trace,
            "amp": amplitude_trace,
            "H": holdoff_history[len(holdoff_history) - n_samples:],
            "W": window_history[len(window_history) - n_samples:],
            "candidate_samples": candidate_samples,
        }
