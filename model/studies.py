import dataclasses
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dpp_model as model

SEED = 20261222
SAMPLE_NS = 4 * 7.142
N_STRIPS = 8
NOISE_SIGMA = 3.0

# Binomial smoothing kernels in Q1.8, each with a DC gain of exactly 1
SMOOTHING = {3: (128, 64, 0, 0), 5: (96, 64, 16, 0), 7: (80, 60, 24, 4)}

SETTINGS = model.Settings(
    base_shift=6,
    lms_step=8,
    dead_time=0,
    holdoff=63,
    tail_window=32,
    gate_thr=40,
    coef=SMOOTHING[model.PACKAGE.wiener_taps],
)
CANDIDATE_LOW = 100

# Pole study
TRUE_POLE = 0.951
TRUE_POLE_Q14 = 15581
RISE_POLE = 0.5
POLE_PEDESTAL = -1500
POLE_AMPLITUDE = (400.0, 1600.0)
POLE_RATES = (1 / 100, 1 / 200)
HIT_SAMPLES = 40000
QUIET_SAMPLES = 20000
POLE_BAND = 78                 # 0.5 % of the true pole
POLE_TIME_LIMIT = 20000        # samples to enter the band
WANDER_LIMIT = 1558            # 10 %, what a broken gate must exceed to show the fault

# Baseline study
STEP_AMPLITUDE = 2000.0
STEP_DECAY = 0.8
BASELINE_PEDESTAL = -1800
BASELINE_RATES = (1 / 50, 1 / 200)
BASELINE_SAMPLES = 40000
BASELINE_BOUND = 1.0           # LSB, specified gating
CASE_ERROR_MIN = 20.0          # LSB, the current-sample update must show at least this


# STIMULUS

def photon_times(generator, rate, n_samples):
    times = []
    time = generator.expovariate(rate)
    while time < n_samples:
        times.append(time)
        time += generator.expovariate(rate)
    return times


def preamplifier_pulse(amplitude, delay):
    # Difference of two exponentials scaled to the given peak, with the preamplifier's pole as the slow one.
    peak_time = math.log(math.log(RISE_POLE) / math.log(TRUE_POLE)) / math.log(TRUE_POLE / RISE_POLE)
    peak = TRUE_POLE ** peak_time - RISE_POLE ** peak_time
    return amplitude * (TRUE_POLE ** delay - RISE_POLE ** delay) / peak


def step_pulse(amplitude, delay):
    return amplitude * STEP_DECAY ** delay


def strip_codes(generator, n_samples, hit_samples, rate, pedestal, pulse, amplitudes, length):
    signal = [0.0] * n_samples
    for time in photon_times(generator, rate, hit_samples):
        amplitude = generator.uniform(*amplitudes)
        first = int(math.floor(time)) + 1
        for sample in range(first, min(n_samples, first + length)):
            signal[sample] += pulse(amplitude, sample - time)
    codes = []
    for sample in range(n_samples):
        value = math.floor(pedestal + signal[sample] + generator.gauss(0.0, NOISE_SIGMA) + 0.5)
        codes.append(model.to_offset_binary(min(model.SAMPLE_MAX, max(model.SAMPLE_MIN, value))))
    return codes


def stimulus(seed, n_samples, hit_samples, rate, pedestal, pulse, amplitudes, length):
    generator = random.Random(seed)
    codes = [strip_codes(generator, n_samples, hit_samples, rate, pedestal, pulse, amplitudes, length)
             for _ in range(N_STRIPS)]
    return model.interleave(codes)


# GATE VARIANTS

class AlwaysOpenPole(model.Block):
    def pole_gate_open(self, window_lagged, holdoff_lagged):
        return True


class QuietGatePole(model.Block):
    # The plan's first single gate: both loops adapt on the samples where the baseline is updated.
    def pole_gate_open(self, window_lagged, holdoff_lagged):
        return holdoff_lagged == 0


def run_block(block_class, adc, constants=None):
    trims = [[(CANDIDATE_LOW, model.WIENER_MAX)] * model.N_BINS for _ in range(N_STRIPS)]
    return block_class(SETTINGS, trims, N_STRIPS, constants=constants).run(adc, [])


def mean(values):
    return sum(values) / len(values)


# POLE CONVERGENCE

def pole_study():
    print("POLE CONVERGENCE")
    print(f"  {N_STRIPS} strips, pole {TRUE_POLE} ({TRUE_POLE_Q14} in Q0.14), rise pole {RISE_POLE}, "
          f"peaks uniform {POLE_AMPLITUDE[0]:.0f} to {POLE_AMPLITUDE[1]:.0f} LSB, pedestal {POLE_PEDESTAL} LSB, "
          f"noise {NOISE_SIGMA} LSB rms")
    print(f"  photons for {HIT_SAMPLES} samples, then {QUIET_SAMPLES} samples of noise only; "
          f"the pole starts at 0; band +-{POLE_BAND}")
    print(f"  {'gate':14s} {'rate':>7s} {'enter band':>16s} {'pole at end of hits':>22s} "
          f"{'pole at end of noise':>22s} {'baseline error':>15s}")
    failures = []
    gates = (("tail window", model.Block), ("always open", AlwaysOpenPole), ("quiet samples", QuietGatePole))
    n_samples = HIT_SAMPLES + QUIET_SAMPLES
    for rate_index, rate in enumerate(POLE_RATES):
        adc = stimulus(SEED + rate_index, n_samples, HIT_SAMPLES, rate, POLE_PEDESTAL, preamplifier_pulse,
                       POLE_AMPLITUDE, 400)
        for name, block_class in gates:
            result = run_block(block_class, adc)
            entered = []
            hits_end = []
            noise_end = []
            baseline_error = []
            for trace in result.trace:
                poles = trace["p"]
                entry = next((sample for sample, pole in enumerate(poles)
                              if abs(pole - TRUE_POLE_Q14) <= POLE_BAND), None)
                entered.append(entry)
                hits_end.append(mean(poles[HIT_SAMPLES - 5000:HIT_SAMPLES]))
                noise_end.append(mean(poles[n_samples - 5000:]))
                levels = trace["B"][HIT_SAMPLES // 2:HIT_SAMPLES]
                baseline_error.append(mean([level >> 8 for level in levels]) - POLE_PEDESTAL)
            worst_entry = None if None in entered else max(entered)
            entry_text = "never" if worst_entry is None else f"{worst_entry} ({worst_entry * SAMPLE_NS / 1000:.0f} us)"
            print(f"  {name:14s} 1/{round(1 / rate):<5d} {entry_text:>16s} "
                  f"{min(hits_end):8.0f} to {max(hits_end):8.0f}   {min(noise_end):8.0f} to {max(noise_end):8.0f}"
                  f"   {mean(baseline_error):+8.1f} LSB")

            if block_class is model.Block:
                if worst_entry is None or worst_entry > POLE_TIME_LIMIT:
                    failures.append(f"tail-window gate at 1/{round(1 / rate)} did not enter the band "
                                    f"within {POLE_TIME_LIMIT} samples")
                for label, values in (("end of hits", hits_end), ("end of noise", noise_end)):
                    if max(abs(value - TRUE_POLE_Q14) for value in values) > POLE_BAND:
                        failures.append(f"tail-window gate at 1/{round(1 / rate)}: pole outside the band at {label}")
            elif block_class is AlwaysOpenPole:
                if min(abs(value - TRUE_POLE_Q14) for value in noise_end) < WANDER_LIMIT:
                    failures.append("always-open gate did not show the drift on plain noise")
            elif rate_index == 0:
                if min(abs(value - TRUE_POLE_Q14) for value in hits_end) < WANDER_LIMIT:
                    failures.append("quiet-sample gate did not show the drift")
    print("  Baseline error is the mean of b = B >>> 8 less the pedestal over the second half of the photon phase.")
    print("  The preamplifier's tail outlasts HOLDOFF, so part of it enters the average. After the tail filter")
    print(f"  this offset is scaled by 1 - p, about {1 - TRUE_POLE:.3f}.")
    return failures


# BASELINE UNDER A HIT RATE

def baseline_study():
    print("BASELINE UNDER A HIT RATE")
    print(f"  {N_STRIPS} strips, {STEP_AMPLITUDE:.0f} LSB peaks decaying by {STEP_DECAY} per sample, "
          f"pedestal {BASELINE_PEDESTAL} LSB, noise {NOISE_SIGMA} LSB rms, {BASELINE_SAMPLES} samples")
    print("  error = mean of B / 256 and of b = B >>> 8 less the pedestal, over the second half of the run")
    print(f"  {'update from':22s} {'rate':>7s} {'B / 256 error':>15s} {'b error':>10s} {'strip range of b':>18s} "
          f"{'pole':>7s}")
    failures = []
    delayed = model.PACKAGE
    current = dataclasses.replace(model.PACKAGE, baseline_delay=0)
    case_errors = []
    for rate_index, rate in enumerate(BASELINE_RATES):
        adc = stimulus(SEED + 10 + rate_index, BASELINE_SAMPLES, BASELINE_SAMPLES, rate, BASELINE_PEDESTAL,
                       step_pulse, (STEP_AMPLITUDE, STEP_AMPLITUDE), 100)
        for name, constants in ((f"x[n - {delayed.baseline_delay}] (specified)", delayed),
                                ("x[n] (current sample)", current)):
            result = run_block(model.Block, adc, constants)
            fine_errors = []
            errors = []
            poles = []
            for trace in result.trace:
                levels = trace["B"][BASELINE_SAMPLES // 2:]
                fine_errors.append(mean(levels) / 256 - BASELINE_PEDESTAL)
                errors.append(mean([level >> 8 for level in levels]) - BASELINE_PEDESTAL)
                poles.append(trace["p"][-1])
            print(f"  {name:22s} 1/{round(1 / rate):<5d} {mean(fine_errors):+11.2f} LSB {mean(errors):+10.2f} "
                  f"{min(errors):+8.2f} to {max(errors):+6.2f} {mean(poles):7.0f}")
            if constants is delayed:
                if max(abs(error) for error in errors) > BASELINE_BOUND:
                    failures.append(f"baseline error above {BASELINE_BOUND} LSB at 1/{round(1 / rate)}")
            else:
                case_errors.append(mean(errors))
    if max(case_errors) < CASE_ERROR_MIN:
        failures.append("the current-sample update did not show the error that the delay removes")
    print(f"  The pulse's own pole is {STEP_DECAY} ({round(STEP_DECAY * 16384)} in Q0.14); the pole column is the "
          "strips' mean at the end.")
    return failures


def main():
    print(f"seed {SEED}")
    print(f"settings: BASE_SHIFT {SETTINGS.base_shift}, LMS_STEP {SETTINGS.lms_step}, HOLDOFF {SETTINGS.holdoff}, "
          f"TAIL_WINDOW {SETTINGS.tail_window}, GATE_THR {SETTINGS.gate_thr}, DEAD_TIME {SETTINGS.dead_time}, "
          f"COEF0..3 {', '.join(str(value) for value in SETTINGS.coef)} ({SETTINGS.taps} taps), "
          f"low_0 {CANDIDATE_LOW}")
    print(f"package: D {model.PACKAGE.baseline_delay}, G_B {model.PACKAGE.gate_lag_baseline}, "
          f"G_T {model.PACKAGE.gate_lag_pole}")
    print(f"limits: pole within +-{POLE_BAND} of {TRUE_POLE_Q14} within {POLE_TIME_LIMIT} samples and at both ends; "
          f"baseline error within +-{BASELINE_BOUND} LSB")
    print()
    failures = pole_study()
    print()
    failures += baseline_study()
    print()
    for failure in failures:
        print("FAIL:", failure)
    print("STUDIES FAIL" if failures else "STUDIES PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
