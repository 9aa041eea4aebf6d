#!/usr/bin/env python3
# Estimator test vectors

import argparse
import cmath
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from prx_model import estimator as model  # noqa: E402

SEED = 20250
STRONG = 9000.0
LEVEL = 250.0
PHASE_GAP = 0
PHASE_PASS10 = 1
PHASE_PASS = 2


def clip16(value):
    return max(-32768, min(32767, int(round(value))))


def channel(rng, gain):
    """Return a smooth random channel over the 512 carriers."""
    taps = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) * math.exp(-0.5 * tap) for tap in range(6)]
    response = []
    for k in range(model.CARRIERS):
        value = sum(tap * cmath.exp(-2j * math.pi * k * index / 1024) for index, tap in enumerate(taps))
        response.append(value * gain)
    return response


def carriers(rng, response, kind, offset, noise, spikes):
    """Return 512 (re, im) carriers for a symbol through ``response``.

    ``kind`` is "train" (training signs), "pilot" (every carrier 1),
    "data" (random QPSK), "upper" (QPSK above the offset sums' carriers only)
    or "edge" (QPSK on carriers 120 to 135 only). With ``spikes`` a few
    carriers take full-scale values.
    """
    result = []
    for k in range(model.CARRIERS):
        if kind == "train":
            data = model.TRAINING_SIGNS[k]
        elif kind == "pilot":
            data = 1
        else:
            data = complex(rng.choice((-1, 1)), rng.choice((-1, 1))) * 0.7071
        value = response[k] * data * cmath.exp(2j * math.pi * k * offset / 1024)
        value += complex(rng.gauss(0, noise), rng.gauss(0, noise))
        result.append((clip16(value.real), clip16(value.imag)))

    # Silence the carriers outside the band of the recipe
    if kind == "upper":
        result = [(0, 0) if k <= model.OFFSET_LAST else value for k, value in enumerate(result)]
    elif kind == "edge":
        result = [value if 120 <= k <= 135 else (0, 0) for k, value in enumerate(result)]
    if not spikes:
        return result
    for k in range(5, model.CARRIERS, 41):
        result[k] = (rng.choice((-32768, 32767, -32767, rng.randint(-32768, 32767))),
                     rng.choice((-32768, 32767, 0, rng.randint(-32768, 32767))))
    result[3] = (-32768, -32768)
    result[4] = (0, 0)
    return result


def single(k, value, sign=1):
    """Return carriers that are zero except carrier ``k``."""
    result = [(0, 0)] * model.CARRIERS
    re, im = value
    if sign < 0:
        re, im = model.negate_saturated(re), model.negate_saturated(im)
    result[k] = (re, im)
    return result


def term_counts(est, x):
    """Count the saturated parts of Z, the saturated gains and the zero parts of one symbol."""
    saturated = 0
    gains = 0
    zeros = 0
    for k in range(1, model.OFFSET_LAST + 1):
        hr, hi = model.unpack_complex(est.chan_est[k] or 0)
        xr, xi = x[k]
        for value in ((xr * hr + xi * hi) >> model.SUM_SHIFT, (xi * hr - xr * hi) >> model.SUM_SHIFT):
            saturated += not model.TERM_MIN <= value <= model.TERM_MAX
            zeros += value == 0
        gains += model.offset_terms(x[k], (hr, hi))[1] == model.GAIN_MAX
    return saturated, gains, zeros


def symbol_plan():
    """Return the list of (info fields, config fields, carrier recipe, clear, repeat)."""
    plan = []

    # Carry the training weight with the symbol, as the framer does
    def add(info, config, recipe, clear=False, repeat=1):
        config = dict(config)
        info = dict(info, training_log2=config.pop("training_log2"))
        plan.append((info, config, recipe, clear, repeat))

    base = dict(offset_enable=1, erasure_enable=0, training_log2=1, kick_shift=2, integral_shift=6, rotate_shift=15)
    # First frame, strong carriers: training, then data and pilots with the offset loop
    add(dict(first_of_frame=1, training=1, first_training=1, index=0, gain=9, slot=0), base,
        ("train", 0.0, STRONG), clear=True)
    add(dict(training=1, index=1, gain=9, slot=1), dict(base, training_log2=1), ("train", 0.0, STRONG))
    add(dict(training=1, index=2, gain=9, slot=1), dict(base, training_log2=0, rotate_shift=12), ("train", 0.0, STRONG))
    add(dict(training=1, index=3, gain=9, slot=2), dict(base, training_log2=3), ("train", 0.0, STRONG))
    add(dict(index=4, gain=9, slot=2), base, ("pilot", 0.4, STRONG))
    add(dict(index=5, gain=9, slot=3), dict(base, erasure_enable=1, kick_shift=0, integral_shift=0), ("pilot", -0.3, STRONG))
    add(dict(index=6, gain=9, slot=4, impulse=1), dict(base, erasure_enable=1, rotate_shift=0), ("data", 0.2, STRONG))
    add(dict(index=7, gain=9, slot=5), dict(base, kick_shift=15, integral_shift=15, rotate_shift=4), ("wild", 0.0, STRONG))
    add(dict(index=8, gain=9, slot=5), dict(base, offset_enable=0, erasure_enable=1), ("data", 0.1, STRONG), clear=True)
    add(dict(index=9, gain=9, slot=0), dict(base, integral_shift=1, rotate_shift=14), ("data", 2.5, STRONG))
    add(dict(index=254, gain=9, slot=0), dict(base, integral_shift=1), ("pilot", 2.5, STRONG))
    # Second frame: one carrier with a tiny estimate drives tau to both clamps
    add(dict(first_of_frame=1, training=1, first_training=1, index=0, gain=3, slot=3), base,
        ("single", (1, (182, 0), model.TRAINING_SIGNS[1])))
    add(dict(index=1, gain=3, slot=3), dict(base, integral_shift=0), ("single", (1, (0, 32767), 1)))
    add(dict(index=2, gain=3, slot=3), dict(base, integral_shift=0), ("single", (1, (0, 32767), 1)))
    add(dict(index=3, gain=3, slot=3), dict(base, kick_shift=0, integral_shift=0), ("single", (1, (0, -32768), 1)))
    # Third frame: an all-zero training symbol leaves den at zero
    add(dict(first_of_frame=1, training=1, first_training=1, index=0, gain=3, slot=3), base, ("zero", 0.0))
    add(dict(index=1, gain=3, slot=3), base, ("pilot", 0.5, STRONG))
    # Fourth frame: impulse on a training symbol, then the loop restarts from zero
    add(dict(first_of_frame=1, training=1, first_training=1, index=0, gain=17, slot=4), dict(base, training_log2=2), ("train", 0.0, STRONG))
    add(dict(training=1, index=1, gain=17, slot=4, impulse=1), dict(base, training_log2=2), ("train", 0.0, STRONG))
    add(dict(training=1, index=2, gain=17, slot=4), dict(base, training_log2=2), ("train", 0.0, STRONG))
    add(dict(index=3, gain=17, slot=1), dict(base, kick_shift=1, integral_shift=3), ("pilot", -1.5, STRONG))
    add(dict(index=4, gain=17, slot=1), dict(base, kick_shift=1, integral_shift=3), ("data", -1.4, STRONG))
    # Fifth frame, carriers at the training level of a full-scale symbol, the
    # default rotation and loop gains, data a fraction of a sample off
    level = dict(base, rotate_shift=4, kick_shift=1, integral_shift=14)
    add(dict(first_of_frame=1, training=1, first_training=1, index=0, gain=12, slot=1), level, ("train", 0.0, LEVEL))
    add(dict(training=1, index=1, gain=12, slot=1), level, ("train", 0.05, LEVEL))
    add(dict(index=2, gain=12, slot=1), level, ("data", 0.15, LEVEL))
    add(dict(index=3, gain=12, slot=1), dict(level, erasure_enable=1), ("data", -0.1, LEVEL))
    add(dict(index=4, gain=12, slot=1), level, ("data", 0.0, LEVEL))
    # Data only above carrier 127 gives den = 0, and data across 127 and 128 counts the lower half
    add(dict(index=5, gain=12, slot=1), level, ("upper", 0.15, LEVEL))
    add(dict(index=6, gain=12, slot=1), level, ("edge", 0.15, LEVEL))
    # Sixth frame: noiseless training repeated until the SNR accumulators saturate
    add(dict(first_of_frame=1, training=1, first_training=1, index=0, gain=5, slot=2), base, ("train", 0.0, STRONG))
    add(dict(training=1, index=1, gain=5, slot=2), base, ("same", 0.0), repeat=70)
    return plan


def tone_map_writes(rng, count):
    """Return the writes as (target symbol, phase, slot, carrier, entry)."""
    writes = []
    for slot in range(6):
        for carrier in range(model.CARRIERS):
            active = 1 if rng.random() < 0.7 else 0
            writes.append((0, PHASE_GAP, slot, carrier, (active << 7) | rng.randint(0, 15)))
    for target in range(1, count):
        for phase in (PHASE_PASS10, PHASE_PASS, PHASE_GAP):
            for _ in range(rng.randint(1, 6)):
                slot = rng.randint(0, 5)
                entry = rng.randint(0, 255)
                writes.append((target, phase, slot, rng.randint(0, model.CARRIERS - 1), entry))
    # A write to slot 6 is acknowledged and has no effect
    writes.append((3, PHASE_GAP, 6, 17, 0x8F))
    return writes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    args = parser.parse_args()

    rng = random.Random(SEED)
    plan = symbol_plan()
    writes = tone_map_writes(rng, len(plan))
    order = {PHASE_PASS10: 0, PHASE_PASS: 1, PHASE_GAP: 2}

    est = model.Estimator()
    responses = {STRONG: channel(rng, STRONG), LEVEL: channel(rng, LEVEL)}
    lines = {name: [] for name in ("symbol", "setb", "chan", "snr", "header", "offset", "tone_map")}
    offsets = 0
    counts = [0, 0, 0]
    x = None
    for number, (info_fields, config_fields, recipe, clear, repeat) in enumerate(plan):
        info = model.SymbolInfo(**info_fields)
        cfg = model.Config(**config_fields)
        kind, parameter, *scale = recipe
        if kind in ("train", "pilot", "data", "upper", "edge"):
            x = carriers(rng, responses[scale[0]], kind, parameter, scale[0] / 30.0, scale[0] == STRONG)
        elif kind == "single":
            x = single(*parameter)
        elif kind == "same":
            pass
        elif kind == "zero":
            x = [(0, 0)] * model.CARRIERS
        else:
            x = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(model.CARRIERS)]

        # Writes land in request order before the symbol's pass
        for write in sorted((w for w in writes if w[0] == number), key=lambda w: order[w[1]]):
            est.tone_map_write(*write[2:])
        if clear:
            est.snr_clear()
        counts = [total + part for total, part in zip(counts, term_counts(est, x))]
        for _ in range(repeat):
            result = est.symbol(info, x, cfg)

        packed = (info.pack() & 0xFFFFF) | (cfg.offset_enable << 20) | (cfg.erasure_enable << 21)
        packed |= (info.training_log2 << 22) | (cfg.kick_shift << 24) | (cfg.integral_shift << 28)
        packed |= (int(clear) << 32) | ((repeat - 1) << 33) | (cfg.rotate_shift << 41)
        lines["symbol"].append(f"{packed:012x}")
        setb = [rng.getrandbits(32) for _ in range(1024)]
        for k in range(model.CARRIERS):
            setb[model.bitrev10(k)] = model.pack_complex(*x[k])
        lines["setb"] += [f"{word:08x}" for word in setb]
        lines["chan"] += [f"{word:016x}" for word in est.chan_est]
        lines["snr"] += [f"{word:016x}" for word in est.slot_snr]
        lines["header"].append(f"{result['header']:08x}")
        if result["offset"] is None:
            lines["offset"].append("0" * 15)
        else:
            symbol, kick, delta = result["offset"]
            offsets += 1
            word = (1 << 56) | (symbol << 48) | ((kick & 0xFFFFFF) << 24) | (delta & 0xFFFFFF)
            lines["offset"].append(f"{word:015x}")
        print(f"make_vectors: symbol {number} num {result['num']} den {result['den']} offset {result['offset']}")

    for target, phase, slot, carrier, entry in sorted(writes, key=lambda w: (w[0], order[w[1]])):
        lines["tone_map"].append(f"{(target << 24) | (phase << 20) | (slot << 17) | (carrier << 8) | entry:08x}")

    header = "// Generated by tests/unit/estimator/make_vectors.py"
    for name, content in lines.items():
        with open(os.path.join(args.out, f"estimator_{name}.hex"), "w") as handle:
            handle.write(header + "\n")
            handle.write("\n".join(content) + "\n")
    with open(os.path.join(args.out, "estimator_counts.hex"), "w") as handle:
        handle.write(header + ": symbols, tone-map writes\n")
        handle.write(f"{len(plan):x}\n{len(writes):x}\n")
    print(f"make_vectors: {counts[0]} saturated parts of Z, {counts[1]} saturated gains, {counts[2]} zero parts")
    print(f"make_vectors: {len(plan)} symbols, {len(writes)} tone-map writes, {offsets} corrections")


if __name__ == "__main__":
    main()
