# Sections and output beats

from collections import namedtuple

ANTENNAS = 16
BEAT_BYTES = 8
HEADER_BYTES = 4

OutputBeat = namedtuple("OutputBeat", "last user keep data")


def header_bytes(section_id, start_prb, count):
    return bytes([
        (section_id >> 4) & 0xFF,
        ((section_id & 0xF) << 4) | ((start_prb >> 8) & 0x3),
        start_prb & 0xFF,
        count & 0xFF,
    ])


def section_bytes(section_id, start_prb, blocks):
    return header_bytes(section_id, start_prb, len(blocks)) + b"".join(blocks)


def section_beats(data, eaxc_id):
    beats = []
    for offset in range(0, len(data), BEAT_BYTES):
        chunk = data[offset:offset + BEAT_BYTES]
        keep = (1 << len(chunk)) - 1
        last = offset + BEAT_BYTES >= len(data)
        word = int.from_bytes(chunk, "little")
        beats.append(OutputBeat(int(last), eaxc_id & 0xFFFF, keep, word))
    return beats
