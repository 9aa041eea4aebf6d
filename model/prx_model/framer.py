# Framer reference model

from dataclasses import dataclass, field

SYMBOL_LENGTH = 1024

DEFAULT_CONFIG = {
    "guard_len": 246,
    "symbols_per_frame": 1,
    "training_log2": 0,
    "impulse_level": 4095,
    "impulse_count": 0,
    "gain": 0,
    "slot": 0,
}


@dataclass
class SampleResult:
    """What the framer did with one input sample."""
    write_index: int = None
    boundary_index: int = None
    active_after: bool = False


@dataclass
class Symbol:
    samples: list
    info: dict = field(default_factory=dict)


def sample_event(data, ovr=0, frame_start=0, gain=None, slot=None):
    """A sample from the interpolator, with the gain and slot seen with it."""
    event = {"sample": data, "ovr": ovr, "frame_start": frame_start}
    if gain is not None:
        event["gain"] = gain
    if slot is not None:
        event["slot"] = slot
    return event


def pack_info(info):
    """Pack sym_info fields in the order of prx_pkg::sym_info_t."""
    return (info["training_log2"] << 20 | info["first_of_frame"] << 19 | info["training"] << 18
            | info["first_training"] << 17
            | (info["index"] & 0xff) << 9 | (info["gain"] & 0x1f) << 4 | (info["slot"] & 0x7) << 1
            | info["impulse"])


def framer_trace(stream, config=None):
    """Run the framer and return (symbols, one SampleResult per sample event).

    A stream is a list of events: sample events, {"abandon": True} for a pulse
    of afe_rst_busy between samples, and {"config": {...}} for a register
    change between samples.
    """
    live = dict(DEFAULT_CONFIG)
    live.update(config or {})
    active = False
    frame_guard = frame_last = frame_training_log2 = 0
    guard_left = useful_index = symbol_index = 0
    symbol_gain = symbol_slot = hit_count = 0
    samples = []
    symbols = []
    results = []

    for event in stream:
        if "config" in event:
            live.update(event["config"])
            continue
        if event.get("abandon"):
            active = False
            continue

        live["gain"] = event.get("gain", live["gain"])
        live["slot"] = event.get("slot", live["slot"])
        data = event["sample"]
        if not -2048 <= data <= 2047:
            raise ValueError(f"sample {data} outside 12 bits")
        result = SampleResult()
        results.append(result)

        # Start a frame on the tag, taking the tagged sample as guard sample 0
        if not active:
            if not event.get("frame_start"):
                continue
            active = True
            frame_guard = live["guard_len"]
            frame_last = max(live["symbols_per_frame"], 1) - 1
            frame_training_log2 = live["training_log2"]
            guard_left = frame_guard
            useful_index = symbol_index = 0

        if guard_left:
            guard_left -= 1
            result.active_after = True
            continue

        # Useful sample
        if useful_index == 0:
            symbol_gain, symbol_slot = live["gain"], live["slot"]
            hit_count = 0
            samples = []
        samples.append(data)
        hit_count += int(bool(event.get("ovr")) or abs(data) >= live["impulse_level"])
        result.write_index = useful_index

        if useful_index < SYMBOL_LENGTH - 1:
            useful_index += 1
            result.active_after = True
            continue

        # Symbol end
        impulse = live["impulse_count"] != 0 and hit_count >= live["impulse_count"]
        symbols.append(Symbol(samples, {
            "training_log2": frame_training_log2,
            "first_of_frame": int(symbol_index == 0),
            "training": int(symbol_index < 2 ** frame_training_log2),
            "first_training": int(symbol_index == 0),
            "index": symbol_index,
            "gain": symbol_gain,
            "slot": symbol_slot,
            "impulse": int(impulse),
        }))
        result.boundary_index = (symbol_index + 1) & 0xff
        active = symbol_index != frame_last
        result.active_after = active
        symbol_index += 1
        useful_index = 0
        guard_left = frame_guard

    return symbols, results


def framer(stream, config=None):
    """Return the symbols the framer hands to the FFT, each with its sym_info fields."""
    return framer_trace(stream, config)[0]
