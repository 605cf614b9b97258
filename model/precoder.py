# Stream-level model of the precoder

from dataclasses import dataclass, field

from . import events
from .arithmetic import precode_sample
from .block_float import block_bytes
from .section import ANTENNAS, section_beats, section_bytes
from .streams import (
    CARRIER_PRBS, MATRIX_BEATS, PRB_MAX, RESOURCE_ELEMENTS, SET_MATRICES_MAX,
    Descriptor, grid_layers, weight_layers,
)


class StreamError(Exception):
    """The streams cannot all be consumed, so the unit would wait forever."""


@dataclass
class WeightSet:
    good: bool
    matrices: list

    @property
    def size(self):
        return len(self.matrices)

    @classmethod
    def from_words(cls, words):
        good = len(words) % MATRIX_BEATS == 0 and len(words) <= MATRIX_BEATS * SET_MATRICES_MAX
        if not good:
            return cls(False, [])
        matrices = []
        for start in range(0, len(words), MATRIX_BEATS):
            matrices.append([weight_layers(w) for w in words[start:start + MATRIX_BEATS]])
        return cls(True, matrices)


@dataclass
class Window:
    descriptor: Descriptor
    reason: int = None
    weight_set: WeightSet = None
    grid_words: list = field(default_factory=list)

    @property
    def admitted(self):
        return self.reason is None


@dataclass
class Result:
    beats: list
    counts: list
    windows: list

    @property
    def errors(self):
        return events.error_bits(self.counts)

    @property
    def admitted(self):
        return [w for w in self.windows if w.admitted]


def packets(beats):
    current = []
    for last, data in beats:
        current.append(data)
        if last:
            yield current
            current = []
    if current:
        raise StreamError("stream ends inside a packet")


def intake_reason(descriptor):
    if descriptor.count == 0:
        return events.DESC_COUNT_ZERO
    if descriptor.count > PRB_MAX or descriptor.start + descriptor.count > CARRIER_PRBS:
        return events.DESC_RANGE
    return None


def window_blocks(window):
    """blocks[a][p] is the 28-byte block of antenna a and PRB p."""
    count = window.descriptor.count
    blocks = [[None] * count for _ in range(ANTENNAS)]
    for p in range(count):
        matrix = window.weight_set.matrices[window.descriptor.indices[p]]
        elements = [grid_layers(w) for w in window.grid_words[RESOURCE_ELEMENTS * p:RESOURCE_ELEMENTS * (p + 1)]]
        for a in range(ANTENNAS):
            values = []
            for layers in elements:
                values.extend(precode_sample(layers, matrix[a]))
            blocks[a][p] = block_bytes(values)
    return blocks


def window_beats(window):
    descriptor = window.descriptor
    beats = []
    for a, blocks in enumerate(window_blocks(window)):
        data = section_bytes(descriptor.section, descriptor.start, blocks)
        beats.extend(section_beats(data, descriptor.eaxc + a))
    return beats


def run(desc_beats, grid_beats, wgt_beats):
    """Sections, counts and window outcomes for three whole input streams.

    Each stream is a list of (last, data) beats. The result does not depend on
    timing, except for the FRAMER_STALL count, which stays 0.
    """
    counts = [0] * events.EVENTS

    # split the descriptor stream
    windows = []
    for packet in packets(desc_beats):
        if len(packet) != 2:
            counts[events.DESC_FORMAT] += 1
            continue
        windows.append(Window(Descriptor.decode(*packet)))

    grid_packets = list(packets(grid_beats))
    sets = [WeightSet.from_words(words) for words in packets(wgt_beats)]
    active = None
    grid_next = 0
    set_next = 0

    for number, window in enumerate(windows):
        descriptor = window.descriptor

        # check on intake
        window.reason = intake_reason(descriptor)
        if window.reason is not None:
            counts[window.reason] += 1

        # take the grid packet
        if descriptor.count != 0:
            if grid_next >= len(grid_packets):
                raise StreamError(f"no grid packet for window {number}")
            window.grid_words = grid_packets[grid_next]
            grid_next += 1
            bad_length = len(window.grid_words) != RESOURCE_ELEMENTS * descriptor.count
            if window.reason is None and bad_length:
                window.reason = events.GRID_LENGTH
                counts[events.GRID_LENGTH] += 1

        # swap whether admitted or dropped
        if descriptor.swap:
            if set_next >= len(sets):
                raise StreamError(f"no weight set for the swap of window {number}")
            active = sets[set_next]
            set_next += 1
        window.weight_set = active

        # check at admission
        if window.reason is None and (active is None or not active.good):
            window.reason = events.WGT_INVALID
            counts[events.WGT_INVALID] += 1
        if window.reason is None:
            if any(i >= active.size for i in descriptor.indices[:descriptor.count]):
                window.reason = events.DESC_INDEX
                counts[events.DESC_INDEX] += 1

        if window.admitted:
            counts[events.WINDOW_ADMITTED] += 1
        else:
            counts[events.WINDOW_DROPPED] += 1

    if grid_next != len(grid_packets):
        raise StreamError(f"{len(grid_packets) - grid_next} grid packets have no window")

    # One set beyond the last swap still loads into the reload bank, a second one never does.
    if len(sets) > set_next + 1:
        raise StreamError(f"{len(sets) - set_next - 1} weight sets are never taken")
    for weight_set in sets:
        counts[events.WGT_LOADED if weight_set.good else events.WGT_LENGTH] += 1

    # build the sections
    beats = []
    for window in windows:
        if window.admitted:
            beats.extend(window_beats(window))
            counts[events.SECTION_SENT] += ANTENNAS

    return Result(beats, counts, windows)
