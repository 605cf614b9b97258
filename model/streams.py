# Input stream words

from collections import namedtuple
from dataclasses import dataclass, field

PRB_MAX = 16
CARRIER_PRBS = 273
RESOURCE_ELEMENTS = 12
MATRIX_BEATS = 16
SET_MATRICES_MAX = 32

InputBeat = namedtuple("InputBeat", "last data")


def packet(words):
    return [InputBeat(int(i == len(words) - 1), w) for i, w in enumerate(words)]


def field_value(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed(value, bits):
    if value & (1 << (bits - 1)):
        return value - (1 << bits)
    return value


def unsigned(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ValueError(f"{value} does not fit {bits} bits")
    return value & ((1 << bits) - 1)


@dataclass
class Descriptor:
    start: int = 0
    count: int = 1
    eaxc: int = 0
    section: int = 0
    swap: bool = False
    indices: list = field(default_factory=lambda: [0] * PRB_MAX)
    reserved: int = 0

    def beats(self):
        """Both 64-bit beats. reserved fills the ignored bits (bit 63 of
        beat 0, bits 63:60 of beat 1)."""
        # check field widths
        limits = (("start", self.start, 9), ("count", self.count, 5),
                  ("eaxc", self.eaxc, 16), ("section", self.section, 12))
        for name, value, width in limits:
            if not 0 <= value < (1 << width):
                raise ValueError(f"descriptor {name} {value} does not fit {width} bits")
        if len(self.indices) != PRB_MAX or not all(0 <= i < 32 for i in self.indices):
            raise ValueError("descriptor needs 16 indices of 5 bits")

        # pack beat 0
        first = (
            self.start
            | self.count << 9
            | self.eaxc << 14
            | self.section << 30
            | int(self.swap) << 42
        )
        for p in range(4):
            first |= self.indices[p] << (43 + 5 * p)
        first |= (self.reserved & 1) << 63

        # pack beat 1
        second = 0
        for p in range(4, PRB_MAX):
            second |= self.indices[p] << (5 * (p - 4))
        second |= (self.reserved >> 1 & 0xF) << 60
        return [first, second]

    @classmethod
    def decode(cls, first, second):
        indices = [field_value(first, 43 + 5 * p, 5) for p in range(4)]
        indices += [field_value(second, 5 * p, 5) for p in range(12)]
        return cls(
            start=field_value(first, 0, 9),
            count=field_value(first, 9, 5),
            eaxc=field_value(first, 14, 16),
            section=field_value(first, 30, 12),
            swap=bool(field_value(first, 42, 1)),
            indices=indices,
            reserved=field_value(first, 63, 1) | field_value(second, 60, 4) << 1,
        )


def grid_word(layers):
    """One resource element: four (I, Q) layer samples of 16 bits."""
    word = 0
    for l, (x_i, x_q) in enumerate(layers):
        word |= (unsigned(x_i, 16) | unsigned(x_q, 16) << 16) << (32 * l)
    return word


def grid_layers(word):
    layers = []
    for l in range(4):
        part = field_value(word, 32 * l, 32)
        layers.append((signed(part & 0xFFFF, 16), signed(part >> 16, 16)))
    return layers


def weight_word(weights, spare=0):
    """One antenna of one matrix: four (I, Q) weights of 12 bits. spare fills
    the ignored bits 127:96."""
    word = 0
    for l, (w_i, w_q) in enumerate(weights):
        word |= (unsigned(w_i, 12) | unsigned(w_q, 12) << 12) << (24 * l)
    return word | (spare & 0xFFFFFFFF) << 96


def weight_layers(word):
    weights = []
    for l in range(4):
        part = field_value(word, 24 * l, 24)
        weights.append((signed(part & 0xFFF, 12), signed(part >> 12, 12)))
    return weights
