#!/usr/bin/env python3
# Sample-offset loop analysis

import argparse
import math
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from prx_model import estimator, link  # noqa: E402

GUARD = 246
USEFUL = 1024
SYMBOL = GUARD + USEFUL
SYMBOLS = 40
TRAINING_LOG2 = 1
ONE = 1 << 24
LEVEL = 250.0
TAPS = (1.0, 0.35, -0.2, 0.1)
NOISE = 2.0
SEED = 650
OFFSETS_PPM = (50.0, -50.0, 80.0, -80.0)

# Offsets beyond the pull-in range, kept as listed misses
MISSED_PPM = (100.0, -100.0, 200.0, -200.0)

# Mean of the estimate on data symbols at a fixed timing error
MEAN_ERRORS = (0.0, 0.05, -0.05, 0.1, -0.1)
MEAN_SYMBOLS = 64
MEAN_TOLERANCE = 0.005

# Gains and offsets of the pull-in sweep
SWEEP_GAINS = ((1, 13), (1, 14), (1, 15), (0, 13), (0, 14), (2, 14), (2, 15))
SWEEP_STEP = 10.0
SWEEP_PPM = tuple(SWEEP_STEP * step for step in range(1, 16))
HOLD_ERROR = 0.1

# Estimate per sample of timing error, in units of 2**24
TAU_PER_SAMPLE = 2 * math.pi / 8

# Convergence limits for the verdict
SETTLED_FROM = 20
SETTLED_ERROR = 0.02
OVERSHOOT_LIMIT = 0.25


def reset_gains():
    """Return (kick_shift, integral_shift) from the OFFSET_GAIN reset value."""
    value = link.REGISTERS[0x0C][1]
    return value & 0xF, (value >> 4) & 0xF


def characteristic_roots(kick_shift, integral_shift):
    """Return the poles of the linearised loop, one step per symbol.

    The error e is taken at the centre of each useful part. A correction from
    symbol n is applied at the first guard sample of symbol n + 2, which lies
    a = 512 samples after the centre of symbol n + 1 and b = 758 samples before
    the centre of symbol n + 2.
    """
    a = USEFUL // 2
    b = GUARD + USEFUL // 2
    kick = TAU_PER_SAMPLE / (1 << kick_shift)
    integral = TAU_PER_SAMPLE / (1 << integral_shift)
    return np.roots([1.0, -2.0, 1.0 + kick + b * integral, a * integral - kick])


def channel():
    """Return the line's response on the 512 carriers."""
    k = np.arange(estimator.CARRIERS)
    return sum(tap * np.exp(-2j * math.pi * k * delay / USEFUL) for delay, tap in enumerate(TAPS))


def qpsk(rng):
    """Return QPSK data of unit power on every carrier."""
    return np.exp(1j * (math.pi / 4 + math.pi / 2 * rng.integers(0, 4, estimator.CARRIERS)))


def qam16(rng):
    """Return square 16-QAM data of unit mean power on every carrier."""
    levels = np.array([-3.0, -1.0, 1.0, 3.0])
    real = levels[rng.integers(0, 4, estimator.CARRIERS)]
    imag = levels[rng.integers(0, 4, estimator.CARRIERS)]
    return (real + 1j * imag) / math.sqrt(10.0)


DATA = {"qpsk": qpsk, "qam16": qam16}


def training():
    return np.asarray(estimator.TRAINING_SIGNS, dtype=float)


def carriers(data, error, rng):
    """Return the FFT output of one symbol received ``error`` samples late.

    A late window advances carrier k by 2 pi k error / 1,024, as the FFT model
    gives for a delayed input.
    """
    k = np.arange(estimator.CARRIERS)
    values = LEVEL * channel() * data * np.exp(2j * math.pi * k * error / USEFUL)
    values += rng.normal(0.0, NOISE, estimator.CARRIERS) + 1j * rng.normal(0.0, NOISE, estimator.CARRIERS)
    return [(int(np.floor(v.real + 0.5)), int(np.floor(v.imag + 0.5))) for v in values]


def measured_error(num, den):
    """Return the timing error in samples that num and den stand for."""
    tau = estimator.clamp(estimator.trunc_div(num << estimator.TAU_SCALE_LOG2, den),
                          estimator.TAU_MIN, estimator.TAU_MAX)
    return -tau / (TAU_PER_SAMPLE * ONE)


def mean_estimate(kind, error, rng):
    """Return the mean and spread of the estimate over data symbols at a fixed error.

    The channel estimate comes from two training symbols at zero error, and
    every data symbol is received ``error`` samples late.
    """
    state = estimator.Estimator()
    config = estimator.Config(offset_enable=1)
    for number in range(1 << TRAINING_LOG2):
        info = estimator.SymbolInfo(training_log2=TRAINING_LOG2, first_of_frame=int(number == 0), training=1,
                                    first_training=int(number == 0), index=number)
        state.symbol(info, carriers(training(), 0.0, rng), config)
    estimates = []
    for _ in range(MEAN_SYMBOLS):
        num, den = state.offset_sums(carriers(DATA[kind](rng), error, rng))
        estimates.append(measured_error(num, den))
    return float(np.mean(estimates)), float(np.std(estimates))


def run_loop(ppm, kick_shift, integral_shift, rng):
    """Run one frame against a steady offset and return (timing errors, deltas).

    Positive ppm means that the AFE samples slower than the transmitter, as in
    the transmitter model. The error of a symbol is counted from the mean
    error of the training symbols, which the channel estimate holds with
    training_log2 of 1.
    """
    ratio = 1.0 + ppm * 1e-6
    training_symbols = 1 << TRAINING_LOG2
    state = estimator.Estimator()
    config = estimator.Config(offset_enable=1, kick_shift=kick_shift, integral_shift=integral_shift)
    position = 0
    delta = 0
    pending = {}
    errors = []
    deltas = []
    for number in range(SYMBOLS):
        # Step into the symbol, with a correction that names it
        if number in pending:
            kick, delta = pending.pop(number)
            first_step = ONE + estimator.sat24(delta + kick)
        else:
            first_step = ONE + delta
        if number > 0:
            position += first_step
        steps = np.arange(SYMBOL, dtype=np.int64) * (ONE + delta)
        outputs = position + steps
        position = int(outputs[-1])
        deltas.append(delta)

        # Receive the symbol at the mean timing error of its useful part
        useful = outputs[GUARD:].astype(float) / ONE * ratio
        ideal = number * SYMBOL + GUARD + np.arange(USEFUL)
        errors.append(float(np.mean(useful - ideal)))
        data = training() if number < training_symbols else qpsk(rng)
        x = carriers(data, errors[-1], rng)

        # Estimate and queue the correction for symbol n + 2
        info = estimator.SymbolInfo(training_log2=TRAINING_LOG2, first_of_frame=int(number == 0),
                                    training=int(number < training_symbols), first_training=int(number == 0),
                                    index=number)
        result = state.symbol(info, x, config)
        if result["offset"] is not None:
            target, kick, new_delta = result["offset"]
            pending[target] = (kick, new_delta)
    reference = np.mean(errors[:training_symbols])
    return [error - reference for error in errors], deltas


def verdict(errors, deltas, ppm):
    """Return (passed, text) for one run.

    After its largest excursion the error may cross zero once, by less than
    OVERSHOOT_LIMIT of that excursion, and must then stay below SETTLED_ERROR.
    """
    peak_at = max(range(len(errors)), key=lambda number: abs(errors[number]))
    peak = errors[peak_at]
    after = errors[peak_at:]
    overshoot = max((-e * np.sign(peak) for e in after), default=0.0) / abs(peak)
    large = [e for e in after if abs(e) >= SETTLED_ERROR]
    crossings = sum(1 for first, second in zip(large, large[1:]) if first * second < 0)
    settled = max(abs(e) for e in errors[SETTLED_FROM:])
    wanted = (1.0 / (1.0 + ppm * 1e-6) - 1.0) * ONE
    passed = settled < SETTLED_ERROR and max(overshoot, 0.0) < OVERSHOOT_LIMIT and crossings <= 1
    text = (f"largest error {peak:+.3f} in symbol {peak_at}, overshoot {100 * max(overshoot, 0.0):.0f}%, "
            f"zero crossings {crossings}, error after symbol {SETTLED_FROM} below {settled:.4f}, "
            f"delta {deltas[-1]} for {wanted:.0f}")
    return passed, text


def pull_in(kick_shift, integral_shift):
    """Return the largest offsets of SWEEP_PPM up to which runs of both signs
    converge, and up to which they hold the error below HOLD_ERROR from
    symbol SETTLED_FROM on.
    """
    converged = 0.0
    held = 0.0
    for ppm in SWEEP_PPM:
        converges = True
        holds = True
        for signed_ppm in (ppm, -ppm):
            errors, deltas = run_loop(signed_ppm, kick_shift, integral_shift, np.random.default_rng(SEED))
            converges &= verdict(errors, deltas, signed_ppm)[0]
            holds &= max(abs(e) for e in errors[SETTLED_FROM:]) < HOLD_ERROR
        if converges and converged == ppm - SWEEP_STEP:
            converged = ppm
        if not holds:
            break
        held = ppm
    return converged, held


def main():
    parser = argparse.ArgumentParser(description="Run the sample-offset loop against steady offsets")
    kick_reset, integral_reset = reset_gains()
    parser.add_argument("--kick-shift", type=int, default=kick_reset)
    parser.add_argument("--integral-shift", type=int, default=integral_reset)
    parser.add_argument("--table", action="store_true", help="print the error of every symbol")
    parser.add_argument("--sweep", action="store_true", help="find the largest offset followed at other gains")
    arguments = parser.parse_args()
    kick_shift = arguments.kick_shift
    integral_shift = arguments.integral_shift
    failed = 0

    # Print the poles of the linearised loop
    print(f"offset_loop: kick shift {kick_shift}, integral shift {integral_shift}")
    roots = characteristic_roots(kick_shift, integral_shift)
    for root in sorted(roots, key=abs, reverse=True):
        print(f"offset_loop: pole {root.real:+.3f}{root.imag:+.3f}j, |z| {abs(root):.3f}, "
              f"angle {math.degrees(abs(np.angle(root))):.0f} deg")

    # Check the mean of the estimate on QPSK and 16-QAM data
    for kind in DATA:
        for error in MEAN_ERRORS:
            mean, spread = mean_estimate(kind, error, np.random.default_rng(SEED))
            good = abs(mean - error) < MEAN_TOLERANCE
            failed += not good
            print(f"offset_loop: {kind} at {error:+.2f} sample, estimate {mean:+.4f} "
                  f"(spread {spread:.4f} per symbol) {'as expected' if good else 'WRONG'}")

    # Run the bit-exact loop at each offset on QPSK data
    results = {}
    for ppm in OFFSETS_PPM + MISSED_PPM:
        print(f"offset_loop: running {ppm:+.0f} ppm for {SYMBOLS} symbols")
        errors, deltas = run_loop(ppm, kick_shift, integral_shift, np.random.default_rng(SEED))
        results[ppm] = errors
        passed, text = verdict(errors, deltas, ppm)
        if ppm in MISSED_PPM:
            outcome = "converges, no longer a miss" if passed else "does not converge (listed miss)"
        else:
            failed += not passed
            outcome = "converges" if passed else "FAILS"
        print(f"offset_loop: {ppm:+.0f} ppm {outcome}: {text}")
    if arguments.table:
        print("symbol " + " ".join(f"{ppm:+9.0f}" for ppm in results))
        for number in range(SYMBOLS):
            print(f"{number:6d} " + " ".join(f"{results[ppm][number]:+9.4f}" for ppm in results))

    # Sweep the gains for the largest offset that the loop follows
    if arguments.sweep:
        for kick, integral in SWEEP_GAINS:
            converged, held = pull_in(kick, integral)
            slowest = max(abs(characteristic_roots(kick, integral)))
            print(f"offset_loop: shifts {kick}, {integral}: slowest |z| {slowest:.2f}, "
                  f"converges up to {converged:.0f} ppm, holds the error below {HOLD_ERROR} up to {held:.0f} ppm")

    print(f"offset_loop: {failed} failed, {len(MISSED_PPM)} listed misses")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
