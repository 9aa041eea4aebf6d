#!/usr/bin/env python3
# Host link test vectors
"""Write the host link vectors from the reference model.

The files go to --out. tests/unit/host_link/run.sh compares them with the
committed copies in tests/cases, which this script generated.
"""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from prx_model import link  # noqa: E402

SYMBOLS = 16
RECORD_WORDS = 2 + 2 * link.CARRIERS + 2
SEED = 20240611


def staged_words(generator, density, erasure_rate):
    words = []
    for _ in range(link.CARRIERS):
        active = int(generator.random() < density)
        erasure = int(generator.random() < erasure_rate)
        words.append(active << 31 | erasure << 30 | generator.getrandbits(30))
    return words


def symbol_set(generator):
    """Return (header, staged words) for each symbol, indices 0 to SYMBOLS-1."""
    densities = [1.0, 0.5, 0.0, 0.05, 1.0, 0.25, 0.9, 0.02, 1.0, 0.6, 1.0, 0.4, 1.0, 0.75, 1.0, 0.3]
    symbols = []
    for index in range(SYMBOLS):
        header = link.Header(
            first_of_frame=int(index % 8 == 0),
            training=int(index % 8 < 4),
            first_training=int(index % 8 == 0),
            index=index,
            gain=generator.randrange(32),
            slot=generator.randrange(6),
            impulse=int(index in (5, 11)),
            tone_map_count=generator.randrange(256),
        )
        words = staged_words(generator, densities[index], 0.1)
        if index == 3:
            # Only the first and last carriers active
            words = [word & 0x7FFFFFFF for word in words]
            words[0] |= 1 << 31
            words[511] |= 1 << 31
        if index == 7:
            # A single active carrier
            words = [word & 0x7FFFFFFF for word in words]
            words[300] |= 1 << 31
        symbols.append((header, words))
    return symbols


def host_packets(generator):
    """Return the configuration packets of the decoder test as nibble lists."""
    packets = []
    for address in list(range(0x00, 0x18)) + [0x80, 0xFF]:
        packets.append(link.encode_packet(link.COMMAND_READ, address=address))
    for address in (0x01, 0x03, 0x04, 0x05, 0x06, 0x07, 0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x0D, 0x00, 0x0F, 0x10, 0x15, 0x40):
        packets.append(link.encode_packet(link.COMMAND_WRITE, address=address, data=generator.getrandbits(16)))
        packets.append(link.encode_packet(link.COMMAND_READ, address=address))
    for _ in range(12):
        packets.append(link.encode_packet(link.COMMAND_TONE_MAP, slot=generator.randrange(6),
                                          carrier=generator.randrange(512), entry=generator.getrandbits(8)))
    for carrier in (0, 1, 255, 256, 300, 511):
        packets.append(link.encode_packet(link.COMMAND_SNR, carrier=carrier))

    # Malformed packets and an ignored upper carrier bit
    packets.append(link.encode_packet(link.COMMAND_TONE_MAP, slot=6, carrier=5, entry=0x81))
    packets.append(link.encode_packet(link.COMMAND_TONE_MAP, slot=15, carrier=5, entry=0x81))
    packets.append([1, 0, 4, 0, 0, 0])
    packets.append([1, 0, 4, 0, 0, 0, 1, 2])
    packets.append([1, 0, 4, 0, 0, 0, 1, 2, 3])
    packets.append([2, 0])
    packets.append([2, 0, 4, 0])
    packets.append([4, 1, 0])
    packets.append([0, 0, 0])
    packets.append([5, 0, 0, 0, 0, 0, 0])
    packets.append([15])
    packets.append([4, 0xF, 0x2, 0x3])
    packets.append([3, 5, 0xE, 0x1, 0x2, 0x3, 0x4])
    for _ in range(20):
        length = generator.randrange(1, 10)
        packets.append([generator.randrange(16) for _ in range(length)])
    return packets


def action_word(action):
    kind = action[0]
    if kind == "write":
        return 1 << 28 | action[1] << 16 | action[2]
    if kind == "read":
        return 2 << 28 | action[1]
    if kind == "tone_map":
        return 3 << 28 | action[1] << 20 | action[2] << 8 | action[3]
    if kind == "snr":
        return 4 << 28 | action[1]
    return 0


# Soft resets near the end of a symbol packet. A WORD case writes SOFT_RESET
# when the word that many from the end is on host_dout, a DRAIN case has the
# tracker sample the reset that many edges after c1, and a REPLY case writes it
# when the second word of a reply queued behind the packet is on host_dout,
# well after c1, so the packet counts whole. A RACE case writes
# the reply's first word that many edges after c1, and resets during the reply,
# which must not count the packet that the host had whole.
ANCHOR_WORD = 0
ANCHOR_DRAIN = 1
ANCHOR_REPLY = 2
ANCHOR_RACE = 3
TAIL_POSITIONS = [(ANCHOR_WORD, 32), (ANCHOR_WORD, 16), (ANCHOR_WORD, 2), (ANCHOR_WORD, 1),
                  (ANCHOR_DRAIN, 6), (ANCHOR_DRAIN, 7), (ANCHOR_REPLY, 0)]
RACE_POSITIONS = [2, 3]

# Reset a RACE case well after c1, while the reply is on host_dout
RACE_RESET_EDGE = 20

# Place c1 after the last push by the drain time of a full output FIFO
DRAIN_EDGE = 160

# The link reset reaches host_clk through a synchronizer, and the serializer clears the pins at the edge after it
# asserts, three host_clk edges after a write at a falling core_clk edge. The word on host_dout at the write and
# the two after it still reach the host.
LINK_CLEAR_WORDS = 3


def tail_cases():
    """Return one line per case: IRQ_STATUS, SOFT_RESET bits, anchor, position,
    words lost at the host, truncated pulses and bit 10 of the next header."""
    cases = [(bits, anchor, position) for bits in (link.SOFT_LINK, link.SOFT_DATAPATH)
             for anchor, position in TAIL_POSITIONS]
    cases += [(link.SOFT_LINK, ANCHOR_RACE, position) for position in RACE_POSITIONS]
    lines = []
    for bits, anchor, position in cases:
        lost = max(position - LINK_CLEAR_WORDS, 0) if anchor == ANCHOR_WORD else 0
        if anchor == ANCHOR_DRAIN:
            outcome = link.reset_near_end(bits, DRAIN_EDGE + position - 1, DRAIN_EDGE)
        elif anchor in (ANCHOR_RACE, ANCHOR_REPLY):
            outcome = link.reset_near_end(bits, DRAIN_EDGE + RACE_RESET_EDGE, DRAIN_EDGE)
        else:
            outcome = link.reset_near_end(bits, 20)
        pulses, flag, status = outcome
        value = status << 40 | bits << 32 | anchor << 24 | position << 16 | lost << 8 | pulses << 4 | flag
        lines.append(f"{value:012x}\n")
    return lines


def snr_table(generator):
    return [generator.getrandbits(60) for _ in range(link.CARRIERS)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    out = Path(parser.parse_args().out)
    out.mkdir(parents=True, exist_ok=True)
    generator = random.Random(SEED)

    # Symbols and their packets
    stim = []
    expected = []
    for header, words in symbol_set(generator):
        stim.append(header.pack())
        stim.extend(words)
        packet = link.build_symbol_packet(header, 0, words)
        record = [len(packet)] + [start << 16 | word for start, word in packet]
        expected.extend(record + [0] * (RECORD_WORDS - len(record)))
    (out / "host_link_symbols.stim").write_text("".join(f"{word:08x}\n" for word in stim))
    (out / "host_link_symbols.exp").write_text("".join(f"{word:05x}\n" for word in expected))

    # SNR accumulators
    snr = snr_table(generator)
    (out / "host_link_snr.stim").write_text("".join(f"{word:016x}\n" for word in snr))

    # Configuration packets, decoder actions and replies
    registers = link.RegisterFile()
    packets = host_packets(generator)
    actions = []
    replies = []
    for nibbles in packets:
        action = link.decode_packet(nibbles)
        actions.append(action_word(action))
        if action[0] == "write":
            registers.cycle(link.RegisterInputs(wr_en=1, wr_addr=action[1], wr_data=action[2]))
        elif action[0] == "read":
            replies.append(link.register_reply(action[1], registers.read(action[1], link.RegisterInputs())))
        elif action[0] == "snr":
            replies.append(link.snr_reply(action[1], snr[action[1]]))
        else:
            registers.cycle(link.RegisterInputs(rx_drop=int(action[0] == "drop")))
    lines = []
    for nibbles in packets:
        padded = nibbles + [0] * (9 - len(nibbles))
        value = len(nibbles)
        for nibble in padded:
            value = value << 4 | nibble
        lines.append(f"{value:010x}\n")
    (out / "host_link_packets.stim").write_text("".join(lines))
    (out / "host_link_actions.exp").write_text("".join(f"{word:08x}\n" for word in actions))
    reply_lines = [f"{sum(len(packet) for packet in replies):05x}\n"]
    for packet in replies:
        for start, word in packet:
            reply_lines.append(f"{start << 16 | word:05x}\n")
    (out / "host_link_replies.exp").write_text("".join(reply_lines))

    # Soft resets near the end of a packet
    tail = tail_cases()
    (out / "host_link_reset_tail.exp").write_text("".join(tail))
    print(f"make_vectors: {SYMBOLS} symbols, {len(packets)} packets, {len(replies)} replies, "
          f"{len(tail)} resets near a packet's end")


if __name__ == "__main__":
    main()
