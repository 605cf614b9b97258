# Block floating point

from .arithmetic import round_shift, saturate

MANTISSA_BITS = 9
EXPONENT_MAX = 7
BLOCK_VALUES = 24
BLOCK_BYTES = 28


def exponent(values):
    for e in range(EXPONENT_MAX + 1):
        limit = 256 << e
        if all(-limit <= v < limit for v in values):
            return e
    raise ValueError("block value outside 16 bits")


def mantissa(value, e):
    return saturate(round_shift(value, e), MANTISSA_BITS)


def compress(values):
    e = exponent(values)
    return e, [mantissa(v, e) for v in values]


def block_bytes(values):
    """The 28-byte block of one PRB and antenna.

    values are the 24 samples in stream order: RE 0 I, RE 0 Q, RE 1 I and so
    on up to RE 11 Q.
    """
    if len(values) != BLOCK_VALUES:
        raise ValueError(f"a block holds {BLOCK_VALUES} values, not {len(values)}")
    e, mantissas = compress(values)

    # pack mantissas most significant bit first
    stream = 0
    mask = (1 << MANTISSA_BITS) - 1
    for m in mantissas:
        stream = (stream << MANTISSA_BITS) | (m & mask)
    payload = stream.to_bytes((BLOCK_BYTES - 1), "big")

    return bytes([e]) + payload
