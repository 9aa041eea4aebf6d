"""Front-end reference models"""

import re
from pathlib import Path


def package_constant(name, package=None):
    """Return an integer localparam of rtl/prx_pkg.sv."""
    if package is None:
        package = Path(__file__).resolve().parents[2] / "rtl" / "prx_pkg.sv"
    text = Path(package).read_text()
    match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
    if match is None:
        raise ValueError(f"{name} not found in {package}")
    return int(match.group(1))


CORR_TAPS = package_constant("CORR_TAPS")
CORR_DELAY = package_constant("CORR_DELAY")
PEAK_WINDOW = package_constant("PEAK_WINDOW")

ONE = 1 << 24
MU_MASK = ONE - 1


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def signed24(value):
    value &= 0xFFFFFF
    return value - (1 << 24) if value & 0x800000 else value


def preamble_signs():
    """Bit k set for +1, from x^7 + x^6 + 1 seeded with ones, as prx_pkg."""
    state = 0x7F
    signs = []
    for _ in range(128):
        signs.append((state >> 6) & 1)
        state = ((state << 1) & 0x7F) | (((state >> 6) ^ (state >> 5)) & 1)
    return signs


def ceil_log2(value):
    bits = 0
    while (1 << bits) < value:
        bits += 1
    return bits


def decision_lag(taps):
    """Samples from a sample's entry to the edge that judges it."""
    return (ceil_log2(taps) + 1) // 2 + 1


def dc_removal(samples, dc_shift):
    """Return the corrected 12-bit samples for the pad samples given."""
    dc = 0
    out = []
    for x in samples:
        if dc_shift == 0:
            y = x
            dc = 0
        else:
            y = saturate(x - (dc >> 12), 12)
            dc = saturate(dc + ((y << 12) >> dc_shift), 24)
        out.append(y)
    return out


def correlator(samples, config):
    """Run the correlator on (x, ovr) pairs.

    config keys: taps, threshold, agc_enable, agc_high, agc_low, manual_gain,
    start_gain (gain register at the first sample, default manual_gain; a
    datapath reset keeps the gain, so pass the held gain after one),
    rearm (sample indices from which detection is armed again), rx_enable.

    Returns (stream, detections, gains): stream has one (x, ovr, frame_start)
    per input sample, detections are dicts with first, peak, tag_input and
    decided, gains are (sample index, new gain) pairs from the AGC.
    """
    taps = config.get("taps", CORR_TAPS)
    threshold = config["threshold"]
    agc_enable = config.get("agc_enable", 0)
    agc_high = config.get("agc_high", 0xFFFF)
    agc_low = config.get("agc_low", 0)
    gain = config.get("start_gain", config.get("manual_gain", 0))
    rearm = set(config.get("rearm", ()))
    rx_enable = config.get("rx_enable", 1)
    signs = [1 if bit else -1 for bit in preamble_signs()[:taps]]

    xs = [x for x, _ in samples]
    history = [0] * taps
    power = 0
    armed = True
    search = None
    detections = []
    gains = []
    tags = set()

    for n, x in enumerate(xs):
        oldest = history[0]
        history = history[1:] + [x]
        power += x * x - oldest * oldest
        corr = sum(sign * value for sign, value in zip(signs, history))
        energy = corr * corr

        if n in rearm:
            armed = True
            search = None

        # AGC step at whole windows while waiting for a preamble
        if agc_enable and armed and rx_enable and search is None and n % taps == 0:
            level = power >> 13
            if level > agc_high and gain > 0:
                gain -= 1
                gains.append((n, gain))
            elif level < agc_low and gain < 31:
                gain += 1
                gains.append((n, gain))

        # Detection and peak search
        if search is not None:
            if energy > search["best"]:
                search["best"] = energy
                search["peak"] = n
            if n == search["first"] + PEAK_WINDOW - 1:
                detections.append({
                    "first": search["first"],
                    "peak": search["peak"],
                    "decided": n,
                    "tag_input": search["peak"] + 1 + CORR_DELAY,
                })
                tags.add(search["peak"] + 1)
                search = None
        elif armed and rx_enable and power > 0 and 256 * energy >= threshold * taps * power:
            armed = False
            search = {"first": n, "best": energy, "peak": n}

    stream = []
    for m in range(len(samples)):
        source = m - CORR_DELAY
        if source < 0:
            stream.append((0, 0, 0))
        else:
            x, ovr = samples[source]
            stream.append((x, ovr, 1 if source in tags else 0))
    return stream, detections, gains


def cubic(xm, x0, x1, x2, mu):
    mu12 = mu >> 12
    c1 = x1 - xm
    c2 = 2 * xm - 5 * x0 + 4 * x1 - x2
    c3 = x2 - xm + 3 * x0 - 3 * x1
    a = (c3 * mu12) >> 12
    b = ((a + c2) * mu12) >> 12
    c = ((b + c1) * mu12) >> 12
    return saturate((c + 2 * x0 + 1) >> 1, 12)


def interpolator(stream, corrections=(), boundaries=(), frame_ends=()):
    """Resample the correlator stream.

    stream: (x, ovr, frame_start) per input sample.
    corrections: (after_output, symbol, kick, delta), kick and delta as
    24-bit two's complement; the correction arrives after output after_output
    and is pending from the next step on. It is taken only while a frame is
    active and only if symbol follows the one being received, counted before
    a boundary at the same output; any other correction is dropped.
    boundaries: (after_output, next_index); output after_output was the last
    useful sample of a symbol.
    frame_ends: output indices after which frame_active fell.

    Returns one dict per output with y, ovr, frame_start, index, mu and the
    delta in force when the output left (step_delta).
    """
    arriving = {}
    for after, symbol, kick, delta in corrections:
        arriving[after] = (symbol, signed24(kick), signed24(delta))
    boundary_at = dict(boundaries)
    ends = set(frame_ends)

    def sample(index):
        if 0 <= index < len(stream):
            return stream[index]
        return (0, 0, 0)

    index, mu, delta = 0, 0, 0
    pending = None
    active = False
    receiving = 0
    out = []
    while index + 2 < len(stream):
        xm, x0, x1, x2 = (sample(index + offset)[0] for offset in (-1, 0, 1, 2))
        _, ovr, start = sample(index)
        out.append({
            "y": cubic(xm, x0, x1, x2, mu),
            "ovr": ovr,
            "frame_start": start,
            "index": index,
            "mu": mu,
            "step_delta": delta,
        })
        k = len(out) - 1

        # Follow the frame and the symbol being received
        if start and not active:
            active, receiving = True, 0
        if k in ends:
            active, pending = False, None

        # Choose the step to the next output
        if k in arriving and active and arriving[k][0] == (receiving + 1) & 0xFF:
            pending = arriving[k]
        if active and k in boundary_at:
            receiving = boundary_at[k]
        if k in ends:
            mu, delta = 0, 0
            step = ONE
        elif k in boundary_at and pending is not None and pending[0] == boundary_at[k]:
            _, kick, new_delta = pending
            step = ONE + saturate(new_delta + kick, 24)
            delta = new_delta
            pending = None
        else:
            step = ONE + delta
        total = mu + step
        index += total >> 24
        mu = total & MU_MASK
    return out
