# Chip reference model

import copy

from . import estimator, fft, framer, frontend, link

CARRIERS = 512

class SymbolResult:
    """One symbol as the host sees it, with where its samples came from.

    ``words`` holds, for each of the 512 carriers, the two link words
    (erasure and I, then Q without the last flag). ``active`` is the tone-map
    flag the estimator pass read. Sample positions count the samples of the
    segment given to Chip.receive.
    """

    def __init__(self, info, header, words, active, first_useful, last_useful, last_input, frame):
        self.info = info
        self.header = header
        self.words = words
        self.active = active
        self.first_useful = first_useful
        self.last_useful = last_useful
        self.last_input = last_input
        self.frame = frame

    def header_word0(self, truncated=0):
        return link.header_words(self.header, truncated)[0][1]

    def header_word1(self):
        return link.header_words(self.header, 0)[1][1]

    def packet(self, truncated=0):
        """Return the symbol packet as (frame_start, word) pairs."""
        packet = link.header_words(self.header, truncated)
        positions = [k for k in range(CARRIERS) if self.active[k]]
        for number, k in enumerate(positions):
            first, second = self.words[k]
            last = 1 if number == len(positions) - 1 else 0
            packet.append((0, first))
            packet.append((0, (last << 15) | second))
        return packet


class Chip:
    """Chip model from quantized AFE samples to host link packets.

    Registers are held in ``registers`` by address, with the reset values of
    link.REGISTERS. The estimator's memories and write counts persist across
    calls of receive, as the SRAMs do across soft resets.
    """

    def __init__(self, taps=frontend.CORR_TAPS):
        self.taps = taps
        self.registers = {address: reset for address, (_, reset, _) in link.REGISTERS.items()}
        self.estimator = estimator.Estimator()
        self.frame_count = 0
        self.fft_cache = {}

    # Host side
    def write_register(self, address, data):
        if address in link.REGISTERS and link.REGISTERS[address][2]:
            self.registers[address] = data & link.REGISTERS[address][2]
        elif address == link.ADDR_SNR_CLEAR and data & 1:
            self.estimator.snr_clear()

    def tone_map_write(self, slot, carrier, entry):
        self.estimator.tone_map_write(slot, carrier, entry)

    def reset_core(self):
        self.estimator.write_count = [0] * estimator.SLOTS
        self.estimator.delta_previous = 0

    def reset_pin(self):
        self.reset_core()
        self.registers = {address: reset for address, (_, reset, _) in link.REGISTERS.items()}

    def snr_word(self, carrier):
        word = self.estimator.slot_snr[carrier]
        return None if word is None else word & ((1 << 60) - 1)

    def field(self, address, low, width):
        return (self.registers[address] >> low) & ((1 << width) - 1)

    # Sample side
    def receive(self, data, ovr, slot_of=None, lead=0, history=()):
        """Return the SymbolResults of one stretch of captured samples.

        ``data`` and ``ovr`` are the samples written into the sample FIFO
        from a reset or an AFE reset on, ``slot_of(index)`` gives the slot
        that the slot timer shows when the capture of sample ``index`` lets an
        interpolator output reach the framer,
        and ``lead`` zero samples are put in front to stand for the capture
        before the stream proper. Positions in the results do not count the
        lead. ``history`` holds the samples that the DC loop saw before
        ``data`` when only the core side was reset.
        """
        if slot_of is None:
            slot_of = lambda index: 0
        data = [0] * lead + [int(x) for x in data]
        ovr = [0] * lead + [int(x) for x in ovr]
        control = self.registers[0x01]
        rx_enable = control & 1
        agc_enable = (control >> 1) & 1
        offset_enable = (control >> 2) & 1
        erasure_enable = (control >> 3) & 1
        frame_register = self.registers[0x07]
        symbols_per_frame = frame_register & 0xFF
        training_log2 = (frame_register >> 8) & 3
        offset_gain = self.registers[0x0C]

        history = [int(x) for x in history]
        corrected = frontend.dc_removal(history + data, self.field(0x09, 0, 4))[len(history):]
        samples = list(zip(corrected, ovr))
        correlator_config = {
            "taps": self.taps,
            "threshold": self.field(0x04, 0, 8),
            "agc_enable": agc_enable,
            "agc_high": self.registers[0x05],
            "agc_low": self.registers[0x06],
            "manual_gain": self.field(0x03, 0, 5),
            "rx_enable": rx_enable,
        }
        framer_config = {
            "guard_len": self.field(0x08, 0, 10),
            "symbols_per_frame": symbols_per_frame,
            "training_log2": training_log2,
            "impulse_level": self.field(0x0A, 0, 12),
            "impulse_count": self.field(0x0B, 0, 10),
        }
        estimator_config = estimator.Config(offset_enable=offset_enable,
                                            erasure_enable=erasure_enable,
                                            kick_shift=offset_gain & 0xF,
                                            integral_shift=(offset_gain >> 4) & 0xF,
                                            rotate_shift=self.field(0x0F, 0, 4))
        start_state = copy.deepcopy(self.estimator)

        # Iterate until the frame ends, re-arm points and corrections settle
        rearm = []
        corrections = []
        boundaries = []
        frame_ends = []
        while True:
            correlator_config["rearm"] = rearm
            stream, detections, gains = frontend.correlator(samples, correlator_config)
            gain_at = self._gain_track(gains, correlator_config["manual_gain"], len(stream))
            outputs = frontend.interpolator(stream, corrections, boundaries, frame_ends)
            events = [framer.sample_event(o["y"], o["ovr"], o["frame_start"],
                                          gain=gain_at[o["index"]],
                                          slot=slot_of(o["index"] + 2 - lead))
                      for o in outputs]
            symbols, trace = framer.framer_trace(events, framer_config)

            # Symbol ends and frame ends in interpolator outputs
            new_boundaries = []
            new_frame_ends = []
            symbol_ends = []
            for k, result in enumerate(trace):
                if result.boundary_index is not None:
                    new_boundaries.append((k, result.boundary_index))
                    symbol_ends.append(k)
                    if not result.active_after:
                        new_frame_ends.append(k)
            new_rearm = [outputs[k]["index"] + 2 for k in new_frame_ends]

            # Transform and estimate in order
            state = copy.deepcopy(start_state)
            new_corrections = []
            results = []
            frame = -1
            for number, symbol in enumerate(symbols):
                info = estimator.SymbolInfo(**symbol.info)
                if info.first_of_frame:
                    frame += 1
                key = tuple(symbol.samples)
                if key not in self.fft_cache:
                    self.fft_cache[key] = fft.fft_1024(symbol.samples)[:CARRIERS]
                x = self.fft_cache[key]
                outcome = state.symbol(info, x, estimator_config)
                end = symbol_ends[number]
                if outcome["offset"] is not None:
                    target, kick, delta = outcome["offset"]
                    new_corrections.append((end + 1, target, kick, delta))
                results.append(self._result(state, symbol, info, outcome, outputs, end, frame, lead))

            if (new_rearm == rearm and new_corrections == corrections
                    and new_boundaries == boundaries and new_frame_ends == frame_ends):
                break
            rearm = new_rearm
            corrections = new_corrections
            boundaries = new_boundaries
            frame_ends = new_frame_ends

        self.estimator = state
        self.frame_count += len(detections)
        self.detections = [{key: value - lead if isinstance(value, int) else value
                            for key, value in d.items()} for d in detections]
        self.gains = [(n - lead, g) for n, g in gains]
        self.outputs = outputs
        return results

    @staticmethod
    def _gain_track(gains, start, length):
        track = []
        position = 0
        gain = start
        for n in range(length):
            while position < len(gains) and gains[position][0] <= n:
                gain = gains[position][1]
                position += 1
            track.append(gain)
        return track

    def _result(self, state, symbol, info, outcome, outputs, end, frame, lead):
        header = link.Header(first_of_frame=info.first_of_frame, training=info.training,
                             first_training=info.first_training, index=info.index,
                             gain=info.gain, slot=info.slot, impulse=info.impulse,
                             tone_map_count=outcome["header"] & 0xFF)
        words = []
        active = []
        for k in range(CARRIERS):
            staged = state.staged_word(k)
            erasure = ((staged >> 30) & 1) | info.impulse
            words.append(((erasure << 15) | ((staged >> 15) & 0x7FFF), staged & 0x7FFF))
            active.append((staged >> 31) & 1)
        first = end - framer.SYMBOL_LENGTH + 1
        first_useful = outputs[first]["index"] - frontend.CORR_DELAY - lead
        last_useful = outputs[end]["index"] - frontend.CORR_DELAY - lead
        last_input = outputs[end]["index"] + 2 - lead
        return SymbolResult(info, header, words, active, first_useful, last_useful, last_input, frame)
