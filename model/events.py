# Counter events and error bits

WINDOW_ADMITTED = 0
WINDOW_DROPPED = 1
DESC_FORMAT = 2
DESC_COUNT_ZERO = 3
DESC_RANGE = 4
DESC_INDEX = 5
GRID_LENGTH = 6
WGT_LOADED = 7
WGT_LENGTH = 8
WGT_INVALID = 9
SECTION_SENT = 10
FRAMER_STALL = 11
EVENTS = 12

NAMES = [
    "WINDOW_ADMITTED", "WINDOW_DROPPED", "DESC_FORMAT", "DESC_COUNT_ZERO",
    "DESC_RANGE", "DESC_INDEX", "GRID_LENGTH", "WGT_LOADED", "WGT_LENGTH",
    "WGT_INVALID", "SECTION_SENT", "FRAMER_STALL",
]

# ERRORS register bit of each sticky event
ERROR_BITS = {
    DESC_FORMAT: 0,
    DESC_COUNT_ZERO: 1,
    DESC_RANGE: 2,
    DESC_INDEX: 3,
    GRID_LENGTH: 4,
    WGT_LENGTH: 5,
    WGT_INVALID: 6,
}


def error_bits(counts):
    bits = 0
    for event, bit in ERROR_BITS.items():
        if counts[event]:
            bits |= 1 << bit
    return bits
