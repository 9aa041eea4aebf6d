# Channel estimator reference model

CARRIERS = 512
SLOTS = 6
PASS_CYCLES = 1035
OFFSET_LATENCY = 36

SNR_MAX = 1023
TAU_MIN = -(1 << 23)
TAU_MAX = (1 << 23) - 1
TAU_SCALE_LOG2 = 31
ROTATE_SHIFT_RESET = 4
SUM_SHIFT = 9
TERM_MIN = -(1 << 16)
TERM_MAX = (1 << 16) - 1
GAIN_MAX = (1 << 16) - 1

# Last carrier of the offset sums. The cubic interpolator is close to a pure
# delay only at low carriers, so higher ones would bias the estimate.
OFFSET_LAST = 127


def training_signs():
    """Return T_k for k = 0..511 as +1 or -1, from x^9 + x^5 + 1 seeded with ones."""
    state = 0x1FF
    signs = []
    for _ in range(CARRIERS):
        top = (state >> 8) & 1
        signs.append(1 if top else -1)
        state = ((state << 1) & 0x1FF) | (top ^ ((state >> 4) & 1))
    return signs


TRAINING_SIGNS = training_signs()


def bitrev10(value):
    result = 0
    for _ in range(10):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def floor_log2(value):
    return value.bit_length() - 1


def pack_complex(re, im):
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def unpack_complex(word):
    return signed(word >> 16, 16), signed(word, 16)


class SymbolInfo:
    """Fields of ``sym_info_t``, packed as in ``prx_pkg``."""

    FIELDS = (("training_log2", 2), ("first_of_frame", 1), ("training", 1), ("first_training", 1),
              ("index", 8), ("gain", 5), ("slot", 3), ("impulse", 1))

    def __init__(self, **fields):
        for name, _ in self.FIELDS:
            setattr(self, name, fields.get(name, 0))

    def pack(self):
        value = 0
        for name, width in self.FIELDS:
            value = (value << width) | (getattr(self, name) & ((1 << width) - 1))
        return value


class Config:
    """Estimator configuration inputs, sampled per symbol."""

    def __init__(self, offset_enable=0, erasure_enable=0,
                 kick_shift=0, integral_shift=0, rotate_shift=ROTATE_SHIFT_RESET):
        self.offset_enable = offset_enable
        self.erasure_enable = erasure_enable
        self.kick_shift = kick_shift
        self.integral_shift = integral_shift
        self.rotate_shift = rotate_shift


def negate_saturated(value):
    return 32767 if value == -32768 else -value


def sat15(value):
    return clamp(value, -16384, 16383)


def sat24(value):
    return clamp(value, TAU_MIN, TAU_MAX)


def carrier_update(x, h, sign, info, cfg, active, accumulator):
    """Process one carrier of a pass.

    ``x`` and ``h`` are (re, im) pairs of 16-bit integers, ``sign`` is T_k,
    ``active`` the tone-map bit of the slot and ``accumulator`` the slot's
    10-bit SNR accumulator. Returns (chan_est word, new accumulator or None
    when slot_snr is not written).
    """
    xr, xi = x
    hr, hi = h
    if sign > 0:
        xsr, xsi = xr, xi
    else:
        xsr, xsi = negate_saturated(xr), negate_saturated(xi)

    # New estimate
    update = info.training and not info.first_training and not info.impulse
    if info.training and info.first_training:
        hnr, hni = xsr, xsi
    elif update:
        hnr = hr + ((xsr - hr) >> info.training_log2)
        hni = hi + ((xsi - hi) >> info.training_log2)
        # The update lies between H and Xs, so the 16-bit saturation never acts
        assert -32768 <= hnr <= 32767 and -32768 <= hni <= 32767
    else:
        hnr, hni = hr, hi

    # Conjugate rotation
    yr = sat15((xr * hnr + xi * hni) >> cfg.rotate_shift)
    yi = sat15((xi * hnr - xr * hni) >> cfg.rotate_shift)

    # Erasure
    erasure = 1 if info.impulse else 0
    if cfg.erasure_enable and abs(xr) + abs(xi) > (abs(hnr) + abs(hni)) << 2:
        erasure = 1

    # SNR accumulator
    new_accumulator = None
    if update:
        noise = abs(xsr - hr) + abs(xsi - hi)
        signal = abs(hr) + abs(hi)
        if noise == 0:
            q = 15
        elif signal == 0:
            q = 0
        else:
            q = clamp(floor_log2(signal) - floor_log2(noise), 0, 15)
        new_accumulator = min(accumulator + q, SNR_MAX)

    staged = (active << 31) | (erasure << 30) | ((yr & 0x7FFF) << 15) | (yi & 0x7FFF)
    word = (staged << 32) | pack_complex(hnr, hni)
    return word, new_accumulator


def offset_terms(x, h):
    """Return the decision-directed error e and gain m of one pass-10 carrier.

    ``x`` is the carrier and ``h`` the estimate in chan_est, both (re, im).
    A zero part of Z is decided as positive.
    """
    xr, xi = x
    hr, hi = h
    zr = clamp((xr * hr + xi * hi) >> SUM_SHIFT, TERM_MIN, TERM_MAX)
    zi = clamp((xi * hr - xr * hi) >> SUM_SHIFT, TERM_MIN, TERM_MAX)
    sr = 1 if zr >= 0 else -1
    si = 1 if zi >= 0 else -1
    error = sr * zi - si * zr
    gain = min(abs(zr) + abs(zi), GAIN_MAX)
    return error, gain


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // denominator
    return -quotient if (numerator < 0) != (denominator < 0) else quotient


class Estimator:
    """State of the estimator across symbols.

    ``chan_est``, ``slot_snr`` and ``tone_map`` hold the 64-bit words of the
    three memories (None where the memory was never written).
    ``write_count`` holds the six 8-bit tone-map write counts and
    ``delta_previous`` the integral of the sample-offset loop.
    """

    def __init__(self):
        self.chan_est = [None] * CARRIERS
        self.slot_snr = [None] * CARRIERS
        self.tone_map = [None] * CARRIERS
        self.write_count = [0] * SLOTS
        self.delta_previous = 0

    def tone_map_write(self, slot, carrier, entry):
        """Apply one acknowledged tone-map write. Slots 6 and 7 are ignored."""
        if slot >= SLOTS:
            return
        old = self.tone_map[carrier]
        if old is None:
            old = 0
        byte = entry & 0x8F
        word = old & ~(0xFF << (8 * slot)) & ((1 << 48) - 1)
        self.tone_map[carrier] = word | (byte << (8 * slot))
        self.write_count[slot] = (self.write_count[slot] + 1) & 0xFF

    def snr_clear(self):
        self.slot_snr = [0] * CARRIERS

    def tone_map_byte(self, carrier, slot):
        word = self.tone_map[carrier] or 0
        return (word >> (8 * slot)) & 0xFF if slot < SLOTS else 0

    def staged_word(self, carrier):
        word = self.chan_est[carrier]
        return None if word is None else word >> 32

    def offset_sums(self, x):
        """Return (num, den) over carriers 1 to OFFSET_LAST of pass 10.

        ``x`` is the list of 512 (re, im) carriers of the symbol. H is the
        estimate in chan_est before the symbol's pass. num carries the minus
        sign that makes a late window give a negative tau.
        """
        num = 0
        den = 0
        for k in range(1, OFFSET_LAST + 1):
            error, gain = offset_terms(x[k], unpack_complex(self.chan_est[k] or 0))
            num -= k * error
            den += k * k * gain
        assert -(1 << 29) < num < (1 << 29)
        assert 0 <= den < (1 << 36)
        return num, den

    def offset(self, info, cfg, num, den):
        """Return (offset_symbol, kick, delta) or None when no correction is sent."""
        if info.first_of_frame:
            self.delta_previous = 0
        if not cfg.offset_enable or info.training or info.impulse or den == 0:
            return None
        tau = clamp(trunc_div(num << TAU_SCALE_LOG2, den), TAU_MIN, TAU_MAX)
        kick = tau >> cfg.kick_shift
        delta = sat24(self.delta_previous + (tau >> cfg.integral_shift))
        self.delta_previous = delta
        return (info.index + 2) & 0xFF, kick, delta

    def symbol(self, info, x, cfg):
        """Run pass 10 and the estimator pass of one symbol.

        ``info`` is a SymbolInfo, ``x`` the 512 carriers (re, im) from set B
        and ``cfg`` a Config. Updates the memories and returns a dict with
        ``header`` (packed header_info_t), ``offset`` (tuple or None),
        ``num`` and ``den``.
        """
        num, den = self.offset_sums(x)
        offset = self.offset(info, cfg, num, den)
        slot = info.slot
        count = self.write_count[slot] if slot < SLOTS else 0
        header = (info.pack() << 8) | count
        for k in range(CARRIERS):
            byte = self.tone_map_byte(k, slot)
            active = (byte >> 7) & 1
            snr_word = self.slot_snr[k]
            accumulator = 0
            if snr_word is not None and slot < SLOTS:
                accumulator = (snr_word >> (10 * slot)) & 0x3FF
            h = unpack_complex(self.chan_est[k] or 0)
            word, new_accumulator = carrier_update(x[k], h, TRAINING_SIGNS[k], info, cfg,
                                                   active, accumulator)
            self.chan_est[k] = word
            if new_accumulator is not None and slot < SLOTS and snr_word is not None:
                field = 0x3FF << (10 * slot)
                self.slot_snr[k] = (snr_word & ~field) | (new_accumulator << (10 * slot))
        return {"header": header, "offset": offset, "num": num, "den": den}
