# Host link and register reference model

from dataclasses import dataclass

CARRIERS = 512
SNR_WORDS = 4
SOFT_PULSE_CYCLES = 64
SOFT_SETTLE_CYCLES = 16

COMMAND_WRITE = 1
COMMAND_READ = 2
COMMAND_TONE_MAP = 3
COMMAND_SNR = 4

PACKET_LENGTH = {COMMAND_WRITE: 7, COMMAND_READ: 3, COMMAND_TONE_MAP: 7, COMMAND_SNR: 4}
COUNT_LIMIT = 8
SLOT_LAST = 5


@dataclass
class Header:
    first_of_frame: int = 0
    training: int = 0
    first_training: int = 0
    index: int = 0
    gain: int = 0
    slot: int = 0
    impulse: int = 0
    tone_map_count: int = 0

    def pack(self):
        """Return the header_info_t bit vector (28 bits, tone_map_count low)."""
        sym = (self.first_of_frame << 19) | (self.training << 18) | (self.first_training << 17)
        sym |= (self.index & 0xFF) << 9
        sym |= (self.gain & 0x1F) << 4
        sym |= (self.slot & 0x7) << 1
        sym |= self.impulse & 1
        return (sym << 8) | (self.tone_map_count & 0xFF)


def header_words(header, truncated_flag):
    word0 = (header.first_of_frame << 13) | (header.training << 12) | (header.impulse << 11)
    word0 |= (truncated_flag & 1) << 10
    word0 |= (header.slot & 0x7) << 7
    word0 |= (header.gain & 0x1F) << 2
    word1 = ((header.tone_map_count & 0xFF) << 8) | (header.index & 0xFF)
    return [(1, word0), (0, word1)]


def build_symbol_packet(header, truncated_flag, staged_words):
    """Return the symbol packet as (frame_start, word) pairs.

    ``staged_words`` holds the 512 staged words {active, erasure, Yr[14:0],
    Yi[14:0]} in carrier order. The symbol's impulse flag marks every carrier
    as erased.
    """
    assert len(staged_words) == CARRIERS
    packet = header_words(header, truncated_flag)
    active = [word for word in staged_words if (word >> 31) & 1]
    for position, word in enumerate(active):
        erasure = ((word >> 30) & 1) | (header.impulse & 1)
        last = 1 if position == len(active) - 1 else 0
        packet.append((0, (erasure << 15) | ((word >> 15) & 0x7FFF)))
        packet.append((0, (last << 15) | (word & 0x7FFF)))
    return packet


def register_reply(address, data):
    return [(1, (0b01 << 14) | (address & 0xFF)), (0, data & 0xFFFF)]


def snr_reply(carrier, snr_word):
    packet = [(1, (0b10 << 14) | (carrier & 0x1FF))]
    for position in range(SNR_WORDS):
        shift = 16 * (SNR_WORDS - 1 - position)
        packet.append((0, (snr_word >> shift) & 0xFFFF))
    return packet


def encode_packet(command, **fields):
    """Return the nibbles that the host sends for one configuration packet."""
    if command == COMMAND_WRITE:
        address, data = fields["address"], fields["data"]
        return [command, address >> 4 & 0xF, address & 0xF,
                data >> 12 & 0xF, data >> 8 & 0xF, data >> 4 & 0xF, data & 0xF]
    if command == COMMAND_READ:
        address = fields["address"]
        return [command, address >> 4 & 0xF, address & 0xF]
    if command == COMMAND_TONE_MAP:
        slot, carrier, entry = fields["slot"], fields["carrier"], fields["entry"]
        return [command, slot & 0xF, carrier >> 8 & 1, carrier >> 4 & 0xF, carrier & 0xF,
                entry >> 4 & 0xF, entry & 0xF]
    if command == COMMAND_SNR:
        carrier = fields["carrier"]
        return [command, carrier >> 8 & 1, carrier >> 4 & 0xF, carrier & 0xF]
    raise ValueError(f"unknown command {command}")


def decode_packet(nibbles):
    """Return what the decoder does with a received packet.

    The result is ("write", address, data), ("read", address),
    ("tone_map", slot, carrier, entry), ("snr", carrier) or ("drop",).
    Only bit 0 of the carrier bit 8 nibble is used.
    """
    count = min(len(nibbles), COUNT_LIMIT)
    if not nibbles or count == COUNT_LIMIT:
        return ("drop",)
    command = nibbles[0]
    if PACKET_LENGTH.get(command) != count:
        return ("drop",)
    value = 0
    for nibble in nibbles[1:]:
        value = (value << 4) | (nibble & 0xF)
    if command == COMMAND_WRITE:
        return ("write", value >> 16, value & 0xFFFF)
    if command == COMMAND_READ:
        return ("read", value)
    if command == COMMAND_TONE_MAP:
        slot = value >> 20
        if slot > SLOT_LAST:
            return ("drop",)
        carrier = ((value >> 16) & 1) << 8 | ((value >> 8) & 0xFF)
        return ("tone_map", slot, carrier, value & 0xFF)
    return ("snr", ((value >> 8) & 1) << 8 | (value & 0xFF))


# Register map: address -> (name, reset value, writable bit mask)
REGISTERS = {
    0x00: ("ID", 0x5052, 0x0000),
    0x01: ("CONTROL", 0x0000, 0x000F),
    0x03: ("GAIN", 0x0010, 0x001F),
    0x04: ("THRESHOLD", 0x0080, 0x00FF),
    0x05: ("AGC_HIGH", 0x2000, 0xFFFF),
    0x06: ("AGC_LOW", 0x0200, 0xFFFF),
    0x07: ("FRAME", 0x0208, 0x03FF),
    0x08: ("GUARD", 0x0108, 0x03FF),
    0x09: ("DC_SHIFT", 0x000A, 0x000F),
    0x0A: ("IMPULSE_LEVEL", 0x07FF, 0x0FFF),
    0x0B: ("IMPULSE_COUNT", 0x0010, 0x03FF),
    0x0C: ("OFFSET_GAIN", 0x00E1, 0x00FF),
    0x0D: ("IRQ_ENABLE", 0x0000, 0x007F),
    0x0F: ("ROTATE_SHIFT", 0x0004, 0x000F),
}
ADDR_SOFT_RESET = 0x02
ADDR_IRQ_STATUS = 0x0E
ADDR_TRUNC_COUNT = 0x10
ADDR_DROP_COUNT = 0x11
ADDR_FRAME_COUNT = 0x12
ADDR_MAINS_PERIOD = 0x13
ADDR_STEP_DELTA = 0x14
ADDR_STATUS = 0x15
ADDR_SNR_CLEAR = 0x16


@dataclass
class RegisterInputs:
    wr_en: int = 0
    wr_addr: int = 0
    wr_data: int = 0
    rd_en: int = 0
    rd_addr: int = 0
    truncated: int = 0
    rx_drop: int = 0
    reply_drop: int = 0
    frame_detected: int = 0
    snr_clear_busy: int = 0
    frame_active: int = 0
    fft_busy: int = 0
    est_busy: int = 0
    slot: int = 0
    mains_period: int = 0
    mains_valid: int = 0
    step_delta: int = 0


class RegisterFile:
    """Cycle model of prx_registers: call cycle() once per core clock edge."""

    def __init__(self):
        self.values = {address: reset for address, (_, reset, _) in REGISTERS.items()}
        self.remaining = [0, 0, 0]
        self.soft = [0, 0, 0]
        self.irq_status = 0
        self.irq = 0
        self.trunc_count = 0
        self.drop_count = 0
        self.frame_count = 0
        self.snr_clear_start = 0
        self.clear_started = 0
        self.clear_busy_prev = 0
        self.reply = (0, 0, 0)

    def read(self, address, inputs):
        if address in self.values:
            return self.values[address]
        if address == ADDR_SOFT_RESET:
            return sum(1 << part for part in range(3) if self.remaining[part])
        if address == ADDR_IRQ_STATUS:
            return self.irq_status
        if address == ADDR_TRUNC_COUNT:
            return self.trunc_count
        if address == ADDR_DROP_COUNT:
            return self.drop_count
        if address == ADDR_FRAME_COUNT:
            return self.frame_count
        if address == ADDR_MAINS_PERIOD:
            return (inputs.mains_period >> 6) & 0xFFFF
        if address == ADDR_STEP_DELTA:
            return (inputs.step_delta >> 8) & 0xFFFF
        if address == ADDR_STATUS:
            return (inputs.slot & 7) | inputs.mains_valid << 3 | inputs.frame_active << 4 \
                | inputs.fft_busy << 5 | inputs.est_busy << 6 | inputs.snr_clear_busy << 7
        return 0

    def outputs(self):
        """Return the registered outputs as they stand in this cycle."""
        valid, address, data = self.reply
        return {"reply_valid": valid, "reply_addr": address, "reply_data": data,
                "soft": self.soft[0] | self.soft[1] << 1 | self.soft[2] << 2,
                "snr_clear_start": self.snr_clear_start, "irq": self.irq}

    def cycle(self, inputs):
        writing = inputs.wr_en
        address = inputs.wr_addr
        data = inputs.wr_data

        # Read reply from this cycle's state
        if inputs.rd_en:
            self.reply = (1, inputs.rd_addr, self.read(inputs.rd_addr, inputs))
        else:
            self.reply = (0, self.reply[1], self.reply[2])

        # Soft reset counters
        done = 0
        for part in range(3):
            remaining = self.remaining[part]
            if remaining == 1:
                done |= 1 << part
            if writing and address == ADDR_SOFT_RESET and (data >> part) & 1 and remaining == 0:
                self.remaining[part] = SOFT_PULSE_CYCLES + SOFT_SETTLE_CYCLES
                self.soft[part] = 1
            elif remaining:
                self.remaining[part] = remaining - 1
                self.soft[part] = int(remaining > SOFT_SETTLE_CYCLES + 1)

        # SNR clear
        clear_done = self.clear_started and self.clear_busy_prev and not inputs.snr_clear_busy
        if self.snr_clear_start:
            self.clear_started = 1
        elif clear_done:
            self.clear_started = 0
        self.snr_clear_start = int(bool(writing and address == ADDR_SNR_CLEAR and data & 1))
        self.clear_busy_prev = inputs.snr_clear_busy

        # Event counters
        if inputs.truncated:
            self.trunc_count = min(self.trunc_count + 1, 0xFFFF)
        self.drop_count = min(self.drop_count + inputs.rx_drop + inputs.reply_drop, 0xFFFF)
        if inputs.frame_detected:
            self.frame_count = (self.frame_count + 1) & 0xFFFF

        # Interrupts, using the status and enable before this edge
        self.irq = int(bool(self.irq_status & self.values[0x0D]))
        events = done | inputs.truncated << 3 | (inputs.rx_drop | inputs.reply_drop) << 4 \
            | inputs.frame_detected << 5 | int(bool(clear_done)) << 6
        status = self.irq_status
        if writing and address == ADDR_IRQ_STATUS:
            status &= ~data & 0x7F
        self.irq_status = status | events

        # Configuration writes
        if writing and address in REGISTERS:
            mask = REGISTERS[address][2]
            if mask:
                self.values[address] = data & mask


# Truncation tracker of prx_host_tx
POINTER_SYNC_STAGES = 2
DRAIN_SEEN_STAGES = 4
RESET_SYNC_STAGES = 2
SOFT_LINK = 1 << 1
SOFT_DATAPATH = 1 << 2


class TruncationTracker:
    """Cycle model of the tracker: call cycle() once per core clock edge with the
    inputs as they stand before that edge."""

    def __init__(self):
        self.running = 0
        self.packet_open = 0
        self.packet_draining = 0
        self.drain_seen = [0] * DRAIN_SEEN_STAGES
        self.previous_truncated = 0
        self.truncated = 0

    def cycle(self, header_push=0, packet_end=0, truncate=0, packet_read=0, link_reset_n=1):
        running = self.running
        reset_cut = int(bool((self.packet_open or self.packet_draining) and not running))
        self.truncated = int(bool(truncate or reset_cut))

        # Track the open packet
        if header_push:
            self.packet_open = 1
        elif packet_end or truncate or not running:
            self.packet_open = 0

        # Track the draining packet until the write side sees its last word read
        drained_now = int(bool(self.packet_draining and packet_read))
        if packet_end:
            self.packet_draining = 1
        elif self.drain_seen[-1] or not running:
            self.packet_draining = 0
        self.drain_seen = [drained_now] + self.drain_seen[:-1]

        # Hold bit 10 of the next header
        if truncate or reset_cut:
            self.previous_truncated = 1
        elif header_push:
            self.previous_truncated = 0

        # Follow the link reset
        self.running = int(bool(link_reset_n))


def reset_near_end(bits, write_edge, drained_edge=None, header_edge=-400, next_header_edge=None, behind_edge=None,
                   cut_edge=None):
    """Return what the host sees of a soft reset near the end of a symbol packet.

    Edges count core clock edges from the push of the packet's last word (edge
    0). The register block takes the SOFT_RESET write of ``bits`` at
    ``write_edge``, so the tracker first sees ``running`` low one edge later.
    ``drained_edge`` is c1, the first edge that captures the read pointer after
    the last pop, or None when the reset comes first. Words written behind
    the packet, a reply or the next symbol packet whose header is pushed at
    ``behind_edge``, do not delay c1, since the tracker compares the read
    pointer with the packet's own end. The next estimator pass may cut the
    packet behind at ``cut_edge``. The result is
    (truncated pulses, bit 10 of the next header, IRQ_STATUS before any clear).
    """
    if next_header_edge is None:
        next_header_edge = write_edge + SOFT_PULSE_CYCLES + SOFT_SETTLE_CYCLES + 100
    registers = RegisterFile()
    tracker = TruncationTracker()
    tracker.running = 1
    stages = [1] * RESET_SYNC_STAGES
    pulses = 0
    flag = None
    builder_cleared = False
    for edge in range(header_edge - 4, next_header_edge + 4):
        # Take the inputs before the edge. The reset clears the builder, so the packet pushes nothing after it.
        link_arst_n = not registers.outputs()["soft"] & (SOFT_LINK | SOFT_DATAPATH)
        core_rst_n = stages[-1]
        drained = drained_edge is not None and edge >= drained_edge + POINTER_SYNC_STAGES
        builder_cleared = builder_cleared or not core_rst_n
        header_push = int(edge == next_header_edge or (edge in (header_edge, behind_edge) and not builder_cleared))
        packet_end = int(edge == 0 and not builder_cleared)
        truncate = int(edge == cut_edge and not builder_cleared)
        if edge == next_header_edge:
            flag = tracker.previous_truncated
        truncated = tracker.truncated
        pulses += truncated

        # Clock the registers and the tracker
        registers.cycle(RegisterInputs(wr_en=int(edge == write_edge), wr_addr=ADDR_SOFT_RESET,
                                       wr_data=bits, truncated=truncated))
        tracker.cycle(header_push=header_push, packet_end=packet_end, truncate=truncate,
                      packet_read=int(drained), link_reset_n=core_rst_n)
        if link_arst_n:
            stages = [1] + stages[:-1]

        # Assert the link reset at once on a new pulse
        if registers.outputs()["soft"] & (SOFT_LINK | SOFT_DATAPATH):
            stages = [0] * RESET_SYNC_STAGES
            tracker.running = 0
    return pulses, flag, registers.irq_status
