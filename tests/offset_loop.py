#!/usr/bin/env python3
# Sample-offset loop through the interpolator

import argparse
import math
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from prx_model import estimator, fft, frontend, link, transmitter  # noqa: E402

GUARD = 246
USEFUL = 1024
SYMBOL = GUARD + USEFUL
SYMBOLS = 40
TRAINING_LOG2 = 1
TRAINING = 1 << TRAINING_LOG2
ONE = frontend.ONE
FIRST_CARRIER = 1
LAST_CARRIER = 510
RMS = 500.0
TAPS = (1.0, 0.0, 0.0, 0.35)
NOISE = 2.0
SEED = 650
OFFSETS_PPM = (50.0, -80.0, 80.0, -50.0)

# Zero samples ahead of the frame, and how far into the guard the window starts
LEAD = 64
ADVANCE = 4

# Settling limits
SETTLED_FROM = 20
SETTLED_ERROR = 0.02

# Pull-in search, and the gains of the sweep
SEARCH_STEP = 10.0
SEARCH_LIMIT = 600.0
HOLD_ERROR = 0.1
SWEEP_GAINS = ((1, 14), (1, 13), (1, 15), (0, 13), (0, 14), (2, 14), (2, 15))

# Mean of the estimate at fixed timing errors. The tolerance grows by three
# standard errors of the mean, because one 16-QAM symbol spreads by 0.07 sample.
MEAN_ERRORS = (0.0, 0.05, -0.05, 0.1, -0.1, 0.25, -0.25)
MEAN_SYMBOLS = 64
MEAN_TOLERANCE = 0.005

# Estimate per sample of timing error, in units of 2**24
TAU_PER_SAMPLE = 2 * math.pi / 8


def reset_gains():
    """Return (kick_shift, integral_shift) from the OFFSET_GAIN reset value."""
    value = link.REGISTERS[0x0C][1]
    return value & 0xF, (value >> 4) & 0xF


def characteristic_roots(kick_shift, integral_shift):
    """Return the poles of the linearised loop, one step per symbol.

    A correction from symbol n is applied at the first guard sample of symbol
    n + 2, a = 512 samples after the centre of symbol n + 1 and b = 758
    samples before the centre of symbol n + 2.
    """
    a = USEFUL // 2
    b = GUARD + USEFUL // 2
    kick = TAU_PER_SAMPLE / (1 << kick_shift)
    integral = TAU_PER_SAMPLE / (1 << integral_shift)
    return np.roots([1.0, -2.0, 1.0 + kick + b * integral, a * integral - kick])


def training_carriers():
    values = np.zeros(estimator.CARRIERS, dtype=complex)
    band = slice(FIRST_CARRIER, LAST_CARRIER + 1)
    values[band] = np.asarray(estimator.TRAINING_SIGNS, dtype=float)[band]
    return values


def data_carriers(kind, rng):
    """Return QPSK or square 16-QAM of unit mean power on the data carriers."""
    count = LAST_CARRIER - FIRST_CARRIER + 1
    if kind == "qpsk":
        points = np.exp(1j * (math.pi / 4 + math.pi / 2 * rng.integers(0, 4, count)))
    else:
        levels = np.array([-3.0, -1.0, 1.0, 3.0])
        points = (levels[rng.integers(0, 4, count)] + 1j * levels[rng.integers(0, 4, count)]) / math.sqrt(10.0)
    values = np.zeros(estimator.CARRIERS, dtype=complex)
    values[FIRST_CARRIER:LAST_CARRIER + 1] = points
    return values


def received(ppm, kind, rng, symbols=SYMBOLS):
    """Return the quantized AFE samples of one frame through the line.

    The frame's first guard sample is sent at sample LEAD. Positive ppm means
    that the AFE samples slower than the transmitter, as in the transmitter
    model.
    """
    parts = [np.zeros(LEAD)]
    for number in range(symbols):
        values = training_carriers() if number < TRAINING else data_carriers(kind, rng)
        parts.append(transmitter.symbol_waveform(values, GUARD, RMS))
    parts.append(np.zeros(64))
    sent = np.concatenate(parts)
    line = np.convolve(sent, TAPS)[:len(sent)]
    ratio = 1.0 + ppm * 1e-6
    if ratio != 1.0:
        line = transmitter.resample(line, ratio)
    line = line + rng.normal(0.0, NOISE, len(line))
    data, _ = transmitter.quantize(line)
    return [int(x) for x in data]


class Interpolator:
    """The interpolator's step rule on a sample stream, one output at a time.

    The stream starts at the frame's first guard sample, and samples outside
    it read as zero, as in frontend.interpolator.
    """

    def __init__(self, stream):
        self.stream = stream
        self.index = 0
        self.mu = 0
        self.delta = 0
        self.started = False

    def sample(self, index):
        return self.stream[index] if 0 <= index < len(self.stream) else 0

    def output(self, kick=None, delta=None):
        """Step to the next output and return (y, position in samples).

        ``kick`` and ``delta`` are the correction for a first guard sample.
        """
        if self.started:
            if kick is not None:
                step = ONE + frontend.saturate(delta + kick, 24)
                self.delta = delta
            else:
                step = ONE + self.delta
            total = self.mu + step
            self.index += total >> 24
            self.mu = total & frontend.MU_MASK
        self.started = True
        values = [self.sample(self.index + offset) for offset in (-1, 0, 1, 2)]
        return frontend.cubic(*values, self.mu), self.index + self.mu / ONE


def symbol_info(number):
    return estimator.SymbolInfo(training_log2=TRAINING_LOG2, first_of_frame=int(number == 0),
                                training=int(number < TRAINING), first_training=int(number == 0), index=number)


def run_loop(ppm, kick_shift, integral_shift, kind="qpsk", report=False):
    """Run one frame against a steady offset and return (window errors, deltas, level).

    The window error of a symbol is the interpolator's mean position over its
    useful part in transmitted samples, counted from the mean of the two
    training symbols.
    """
    rng = np.random.default_rng(SEED)
    ratio = 1.0 + ppm * 1e-6
    start = LEAD - ADVANCE
    stream = received(ppm, kind, rng)[start:]
    interpolator = Interpolator(stream)
    state = estimator.Estimator()
    config = estimator.Config(offset_enable=1, kick_shift=kick_shift,
                              integral_shift=integral_shift)
    pending = {}
    corrections = []
    boundaries = []
    outputs = []
    windows = []
    deltas = []
    level = 0.0
    for number in range(SYMBOLS):
        # Resample the symbol, its first step taking a correction that names it
        kick, delta = pending.pop(number, (None, None))
        samples = []
        positions = []
        for count in range(SYMBOL):
            y, position = interpolator.output(kick, delta) if count == 0 else interpolator.output()
            samples.append(y)
            positions.append(position)
        outputs += samples
        boundaries.append((len(outputs) - 1, number + 1))
        deltas.append(interpolator.delta)
        centre = (start + np.mean(positions[GUARD:])) * ratio
        windows.append(centre - (LEAD + number * SYMBOL + GUARD + (USEFUL - 1) / 2))

        # Transform and estimate, and queue the correction for symbol n + 2
        x = fft.fft_1024(samples[GUARD:])[:estimator.CARRIERS]
        if number == 0:
            level = float(np.mean([math.hypot(*x[k]) for k in range(FIRST_CARRIER, LAST_CARRIER + 1)]))
        result = state.symbol(symbol_info(number), x, config)
        if result["offset"] is not None:
            target, kick, delta = result["offset"]
            pending[target] = (kick, delta)
            corrections.append((len(outputs), target, kick & 0xFFFFFF, delta & 0xFFFFFF))
        if report and number < TRAINING:
            print(f"offset_loop: {ppm:+.0f} ppm symbol {number:2d} training")
        elif report:
            error = windows[-1] - np.mean(windows[:TRAINING])
            print(f"offset_loop: {ppm:+.0f} ppm symbol {number:2d} window {error:+.4f} sample, "
                  f"delta {interpolator.delta}")

    # Check the step rule against the model's interpolator
    model = frontend.interpolator([(x, 0, 0) for x in stream], corrections, boundaries)
    if [o["y"] for o in model[:len(outputs)]] != outputs:
        raise RuntimeError(f"{ppm:+.0f} ppm: the outputs differ from frontend.interpolator")

    reference = np.mean(windows[:TRAINING])
    return [window - reference for window in windows], deltas, level


def settled_error(errors):
    return max(abs(error) for error in errors[SETTLED_FROM:])


def measured_error(num, den):
    """Return the timing error in samples that num and den stand for."""
    tau = estimator.clamp(estimator.trunc_div(num << estimator.TAU_SCALE_LOG2, den),
                          estimator.TAU_MIN, estimator.TAU_MAX)
    return -tau / (TAU_PER_SAMPLE * ONE)


def mean_estimate(kind, error):
    """Return the mean and spread of the estimate on data symbols taken ``error`` samples late.

    The channel estimate comes from the two training symbols at zero error.
    Every data symbol is resampled by the cubic at a fixed position.
    """
    rng = np.random.default_rng(SEED)
    stream = received(0.0, kind, rng, TRAINING + MEAN_SYMBOLS)[LEAD - ADVANCE:]
    shift = int(math.floor(error * ONE + 0.5))
    state = estimator.Estimator()
    config = estimator.Config(offset_enable=1)
    estimates = []
    for number in range(TRAINING + MEAN_SYMBOLS):
        late = shift if number >= TRAINING else 0
        first = number * SYMBOL + GUARD + (late >> 24)
        mu = late & frontend.MU_MASK
        samples = []
        for index in range(first, first + USEFUL):
            values = [stream[index + offset] if 0 <= index + offset < len(stream) else 0 for offset in (-1, 0, 1, 2)]
            samples.append(frontend.cubic(*values, mu))
        x = fft.fft_1024(samples)[:estimator.CARRIERS]
        if number >= TRAINING:
            estimates.append(measured_error(*state.offset_sums(x)))
        state.symbol(symbol_info(number), x, config)
    return float(np.mean(estimates)), float(np.std(estimates))


def pull_in(kick_shift, integral_shift, kind="qpsk", until_held=False):
    """Return (settled, held), the largest offsets in steps of SEARCH_STEP up
    to which runs of both signs settle below SETTLED_ERROR and hold the error
    below HOLD_ERROR from symbol SETTLED_FROM on.

    The search stops at the first offset that does not settle, or with
    ``until_held`` at the first that does not hold.
    """
    settled = 0.0
    held = 0.0
    ppm = SEARCH_STEP
    while ppm <= SEARCH_LIMIT:
        worst = max(settled_error(run_loop(signed, kick_shift, integral_shift, kind)[0]) for signed in (ppm, -ppm))
        settles = worst < SETTLED_ERROR
        print(f"offset_loop: shifts {kick_shift}, {integral_shift} at {ppm:.0f} ppm, error from symbol "
              f"{SETTLED_FROM} below {worst:.4f}, {'settles' if settles else 'does not settle'}")
        if settles and settled == ppm - SEARCH_STEP:
            settled = ppm
        if worst < HOLD_ERROR and held == ppm - SEARCH_STEP:
            held = ppm
        if not ((until_held and held == ppm) or settled == ppm):
            break
        ppm += SEARCH_STEP
    return settled, held


def main():
    parser = argparse.ArgumentParser(description="Run the sample-offset loop through the interpolator")
    kick_reset, integral_reset = reset_gains()
    parser.add_argument("--kick-shift", type=int, default=kick_reset)
    parser.add_argument("--integral-shift", type=int, default=integral_reset)
    parser.add_argument("--quick", action="store_true", help="leave out the means and the pull-in search")
    parser.add_argument("--sweep", action="store_true", help="search the pull-in at other gains too")
    parser.add_argument("--data", choices=("qpsk", "qam16"), default="qpsk", help="data of the loop runs")
    arguments = parser.parse_args()
    kick_shift = arguments.kick_shift
    integral_shift = arguments.integral_shift
    failed = 0

    # Print the poles of the linearised loop
    print(f"offset_loop: kick shift {kick_shift}, integral shift {integral_shift}, "
          f"{arguments.data} on carriers {FIRST_CARRIER} to {LAST_CARRIER}")
    for root in sorted(characteristic_roots(kick_shift, integral_shift), key=abs, reverse=True):
        print(f"offset_loop: pole {root.real:+.3f}{root.imag:+.3f}j, |z| {abs(root):.3f}")

    # Check the mean of the estimate at fixed timing errors
    if not arguments.quick:
        for kind in ("qpsk", "qam16"):
            for error in MEAN_ERRORS:
                mean, spread = mean_estimate(kind, error)
                good = abs(mean - error) < MEAN_TOLERANCE + 3 * spread / math.sqrt(MEAN_SYMBOLS)
                failed += not good
                print(f"offset_loop: {kind} at {error:+.2f} sample, estimate {mean:+.4f} "
                      f"(spread {spread:.4f}) {'as expected' if good else 'WRONG'}")

    # Run the loop at each offset
    table = []
    for ppm in OFFSETS_PPM:
        print(f"offset_loop: running {ppm:+.0f} ppm for {SYMBOLS} symbols")
        errors, deltas, level = run_loop(ppm, kick_shift, integral_shift, arguments.data, report=True)
        peak = max(range(len(errors)), key=lambda number: abs(errors[number]))
        worst = settled_error(errors)
        ideal = (1.0 / (1.0 + ppm * 1e-6) - 1.0) * ONE
        passed = worst < SETTLED_ERROR
        failed += not passed
        table.append((ppm, level, errors[peak], peak, worst, deltas[-1], ideal, passed))

    print(f"offset_loop: {'offset':>8} {'level':>6} {'largest':>8} {'symbol':>6} "
          f"{'from ' + str(SETTLED_FROM):>8} {'delta':>6} {'ideal':>6}")
    for ppm, level, peak, at, worst, delta, ideal, passed in table:
        print(f"offset_loop: {ppm:+6.0f}ppm {level:6.0f} {peak:+8.4f} {at:6d} {worst:8.4f} "
              f"{delta:6d} {ideal:6.0f} {'settles' if passed else 'FAILS'}")

    # Find the largest offset that the loop pulls in
    if not arguments.quick:
        settled, _ = pull_in(kick_shift, integral_shift, arguments.data)
        print(f"offset_loop: pull-in {settled:.0f} ppm, the loop settles below {SETTLED_ERROR} sample "
              f"from symbol {SETTLED_FROM} on at every step up to it")

    # Search the pull-in at other gains
    if arguments.sweep:
        sweep = []
        for kick, integral in SWEEP_GAINS:
            sweep.append((kick, integral) + pull_in(kick, integral, arguments.data, until_held=True))
        for kick, integral, settled, held in sweep:
            roots = characteristic_roots(kick, integral)
            poles = ", ".join(f"{root.real:+.2f}{root.imag:+.2f}j" for root in sorted(roots, key=abs, reverse=True))
            print(f"offset_loop: shifts {kick}, {integral}: poles {poles}, settles up to {settled:.0f} ppm, "
                  f"holds {HOLD_ERROR} sample up to {held:.0f} ppm")

    print(f"offset_loop: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
