#!/usr/bin/env python3
# Testbench case generator

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import (  # noqa: E402
    Descriptor, antenna_sums, compress, grid_layers, grid_word, packet, precode_sample, round_shift,
    run, weight_word,
)
from model import events  # noqa: E402

CASES = {}
ANTENNAS = 16
CARRIER_PRBS = 273


def case(function):
    CASES[function.__name__] = function
    return function


class Traffic:
    """Three input streams built window by window."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.desc = []
        self.grid = []
        self.wgt = []
        self.section = self.random.randrange(1 << 12)

    # random data

    def random_matrix(self):
        bits = self.random.randint(8, 11)
        low, high = -(1 << bits), (1 << bits) - 1
        return [[(self.random.randint(low, high), self.random.randint(low, high)) for _ in range(4)]
                for _ in range(ANTENNAS)]

    def random_grid(self, count):
        words = []
        for _ in range(count):
            bits = self.random.randint(6, 15)
            low, high = -(1 << bits), (1 << bits) - 1
            for _ in range(12):
                words.append(grid_word([(self.random.randint(low, high), self.random.randint(low, high))
                                        for _ in range(4)]))
        return words

    def random_eaxc(self):
        # Some bases sit just below 2^16 so the eAxC ID wraps inside the window.
        if self.random.random() < 0.25:
            return 0x10000 - self.random.randint(1, 15)
        return self.random.randrange(1 << 16)

    # streams

    def weight_set(self, matrices):
        words = [weight_word(antenna, spare=self.random.getrandbits(32))
                 for matrix in matrices for antenna in matrix]
        self.wgt.extend(packet(words))

    def random_weight_set(self, size):
        self.weight_set([self.random_matrix() for _ in range(size)])
        return size

    def weight_words(self, count):
        """A set of any length, for the length checks."""
        words = [weight_word(antenna, spare=self.random.getrandbits(32))
                 for antenna in (self.random_matrix()[0] for _ in range(count))]
        self.wgt.extend(packet(words))

    def descriptor(self, start, count, swap=False, indices=None, set_size=1):
        indices = list(indices or [])
        indices += [self.random.randrange(set_size) for _ in range(len(indices), count)]
        # Indices at or beyond n are ignored, so fill them with anything.
        indices += [self.random.randrange(32) for _ in range(len(indices), 16)]
        self.section = (self.section + 1) % (1 << 12)
        descriptor = Descriptor(start=start, count=count, eaxc=self.random_eaxc(), section=self.section,
                                swap=swap, indices=indices[:16], reserved=self.random.randrange(32))
        self.desc.extend(packet(descriptor.beats()))
        return descriptor

    def varied_indices(self, count, set_size, avoid=()):
        """Matrix indices that change at every PRB, the first one also
        differing from the indices in avoid."""
        indices = []
        for p in range(count):
            banned = set(avoid) if p == 0 else {indices[-1]}
            choices = [i for i in range(set_size) if i not in banned] or list(range(set_size))
            indices.append(self.random.choice(choices))
        return indices

    def grid_packet(self, words):
        self.grid.extend(packet(words))

    def window(self, start, count, swap=False, indices=None, set_size=1, grid=None):
        self.descriptor(start, count, swap, indices, set_size)
        if count:
            self.grid_packet(grid if grid is not None else self.random_grid(count))


def carrier_split(sizes):
    """Start PRBs for windows that follow each other, wrapping at the carrier edge."""
    start = 0
    for count in sizes:
        if start + count > CARRIER_PRBS:
            start = 0
        yield start, count
        start += count


@case
def workload():
    # A short window first puts the full windows across both output banks. The
    # testbench holds the last two descriptors until the block has drained.
    traffic = Traffic(1)
    sizes = [1] + [16] * 9 + [16, 5]
    swaps = (0, 1, 3, 5, 7, 9, 10)
    set_sizes = iter([6, 4, 8, 6, 8, 5, 7])
    before = ()
    for number, (start, count) in enumerate(carrier_split(sizes)):
        if number in swaps:
            set_size = traffic.random_weight_set(next(set_sizes))
        # PRB 0 takes a matrix other than PRB 0 and the last PRB of the window before
        indices = traffic.varied_indices(count, set_size, avoid=before)
        traffic.window(start, count, swap=number in swaps, indices=indices, set_size=set_size)
        before = (indices[0], indices[-1])
    return traffic


@case
def backpressure():
    traffic = Traffic(2)
    sizes = [16, 1, 7, 12, 2, 16, 5, 9, 1, 14, 3, 16, 8, 4]
    swaps = {0: 6, 3: 12, 6: 1, 8: 20, 11: 3}
    for number, (start, count) in enumerate(carrier_split(sizes)):
        if number in swaps:
            set_size = traffic.random_weight_set(swaps[number])
        traffic.window(start, count, swap=number in swaps, set_size=set_size)
    return traffic


@case
def short_windows():
    traffic = Traffic(3)
    for number, (start, count) in enumerate(carrier_split([1] * 32)):
        if number in (0, 16):
            set_size = traffic.random_weight_set(4 if number == 0 else 9)
        traffic.window(start, count, swap=number in (0, 16), set_size=set_size)
    return traffic


def carrier(seed, sizes):
    traffic = Traffic(seed)
    set_size = traffic.random_weight_set(32)
    starts = list(carrier_split(sizes))
    assert sum(sizes) == CARRIER_PRBS and starts[-1][0] + starts[-1][1] == CARRIER_PRBS
    for number, (start, count) in enumerate(starts):
        traffic.window(start, count, swap=number == 0, set_size=set_size)
    return traffic


@case
def carrier_16_1():
    sizes = []
    while sum(sizes) < CARRIER_PRBS:
        sizes.append(min(16 if len(sizes) % 2 == 0 else 1, CARRIER_PRBS - sum(sizes)))
    return carrier(4, sizes)


@case
def carrier_17x16():
    return carrier(5, [16] * 17 + [1])


@case
def reload():
    traffic = Traffic(6)
    set_sizes = [1, 32, 2, 17, 5, 31, 8, 16, 3, 24, 12]
    window_sizes = [3, 16, 1, 9, 16, 2, 12, 5, 16, 1, 7]
    for (start, count), set_size in zip(carrier_split(window_sizes), set_sizes):
        traffic.random_weight_set(set_size)
        # Put the top matrix into every window so a stale or short set shows.
        traffic.window(start, count, swap=True, indices=[set_size - 1], set_size=set_size)
    return traffic


# corners

def half_matrix(layers_low, layers_high, quadrature_high=False):
    """Weights of 0.5 on a few layers, negated on odd antennas.

    Antennas 0 to 7 take layers_low through the I weight. Antennas 8 to 15 take
    layers_high, through the Q weight when quadrature_high is set.
    """
    matrix = []
    for a in range(ANTENNAS):
        sign = 1 if a % 2 == 0 else -1
        weights = [(0, 0)] * 4
        for l in (layers_low if a < 8 else layers_high):
            weights[l] = (0, sign * 1024) if a >= 8 and quadrature_high else (sign * 1024, 0)
        matrix.append(weights)
    return matrix


def full_scale_matrix(rng):
    choices = [-2048, 2047, -2047, 2046, -1024, 1024, 0]
    return [[(rng.choice(choices), rng.choice(choices)) for _ in range(4)] for _ in range(ANTENNAS)]


def split_sum(total, parts):
    """Layer samples of 16 bits that add up to total."""
    share, extra = divmod(total, parts)
    samples = [share + 1] * extra + [share] * (parts - extra)
    if not all(-32768 <= x <= 32767 for x in samples):
        raise ValueError(f"{total} cannot be split into {parts} samples")
    return samples


def block_targets(rng, e, extreme):
    """24 doubled outputs (2y, or 2y + 1 for an array tie) for a block of exponent e."""
    limit = 256 << e
    values = [2 * extreme if isinstance(extreme, int) else extreme[0]]
    while len(values) < 24:
        kind = rng.randrange(4)
        if kind == 0 and e > 0:
            # mantissa tie, y = (2j + 1) 2^(e-1)
            j = rng.randrange(255)
            y = rng.choice((1, -1)) * (2 * j + 1) << (e - 1)
            values.append(2 * y)
        elif kind == 1:
            values.append(2 * rng.randint(-limit + 2, limit - 2) + 1)
        elif kind == 2:
            values.append(2 * rng.choice((limit - 1, -limit + 1, 0, 1, -1)))
        else:
            values.append(2 * rng.randint(-limit + 1, limit - 1))
    rng.shuffle(values)
    return values


def targets_grid(low_targets, high_targets, low_layers, high_layers, rng):
    """Grid words of one PRB whose layer sums hit the targets (I, Q interleaved)."""
    words = []
    for r in range(12):
        layers = [[rng.randint(-32768, 32767), rng.randint(-32768, 32767)] for _ in range(4)]
        for targets, used in ((low_targets, low_layers), (high_targets, high_layers)):
            if targets is None:
                continue
            for part in (0, 1):
                for l, x in zip(used, split_sum(targets[2 * r + part], len(used))):
                    layers[l][part] = x
        words.append(grid_word([tuple(x) for x in layers]))
    return words


@case
def corners():
    traffic = Traffic(7)
    rng = traffic.random
    matrices = [
        half_matrix((0, 1), (2, 3)),
        half_matrix((0, 1, 2), (0, 1, 2), quadrature_high=True),
        full_scale_matrix(rng),
        traffic.random_matrix(),
    ]
    traffic.weight_set(matrices)

    # Exponent ladder: -256 x 2^k and 255.5 x 2^k in PRB k, then 256 x 2^k - 1
    # and -256 x 2^k - 1 in PRB 8 + k. k = 0 has no 255.5 output, so the array
    # rounds 255.5 up to 256 there instead.
    grid = []
    for k in range(8):
        high = (511 << k,) if k else (511,)
        grid += targets_grid(block_targets(rng, k, -256 << k), block_targets(rng, k, high),
                             (0, 1), (2, 3), rng)
    for k in range(8):
        low = (256 << k) - 1
        high = (-256 << k) - 1 if k < 7 else -32768
        grid += targets_grid(block_targets(rng, k, low), block_targets(rng, min(k + 1, 7), high),
                             (0, 1), (2, 3), rng)
    traffic.window(0, 16, swap=True, indices=[0] * 16, grid=grid)

    # Array saturation and ties at the 16-bit limits
    edges = [65535, -65535, 65533, -65533, -65537, -65536, 65534, 65536, -65538,
             98301, -98304, 98300, -98303, 70001, -70001, 1, -1, 3, -3]
    grid = []
    for p in range(8):
        totals = edges + [rng.randint(-98304, 98301) for _ in range(24 - len(edges))]
        rng.shuffle(totals)
        grid += targets_grid(totals, None, (0, 1, 2), (), rng)
    for p in range(8):
        for r in range(12):
            grid.append(grid_word([(rng.choice((-32768, 32767, -32767, rng.randint(-32768, 32767))),
                                    rng.choice((-32768, 32767, -32767, rng.randint(-32768, 32767))))
                                   for _ in range(4)]))
    traffic.window(16, 16, indices=[1] * 8 + [2] * 8, grid=grid)

    # Zero block, small values and general weights
    grid = [grid_word([(0, 0)] * 4)] * 12
    grid += targets_grid([rng.choice((-2, -1, 0, 1, 2, 3)) for _ in range(24)],
                         [rng.choice((-511, 510, 509, -513)) for _ in range(24)], (0, 1), (2, 3), rng)
    grid += traffic.random_grid(1)
    traffic.window(32, 3, indices=[0, 0, 3], grid=grid)
    return traffic


@case
def malformed():
    traffic = Traffic(8)

    # Good windows use the set loaded last, whose size is in size.
    def good(count, swap=False, **fields):
        start = traffic.random.randrange(CARRIER_PRBS - count + 1)
        traffic.window(start, count, swap=swap, set_size=size, **fields)

    # window before any set
    traffic.window(10, 2, set_size=1)

    size = traffic.random_weight_set(4)
    good(3, swap=True)
    good(1)

    # descriptor packets of 1, 3 and 6 beats, all with the swap flag
    first, second = Descriptor(start=5, count=2, swap=True).beats()
    traffic.desc.extend(packet([first]))
    good(4)
    traffic.desc.extend(packet([first, second, second]))
    good(2)
    traffic.desc.extend(packet([first, second, second, first, second, second]))
    good(1)

    # zero count, without and with swap
    traffic.descriptor(7, 0)
    good(5)
    size = traffic.random_weight_set(8)
    traffic.descriptor(8, 0, swap=True)
    good(3, indices=[7, 4, 5])

    # range
    traffic.window(0, 17, grid=traffic.random_grid(17))
    good(1)
    traffic.window(258, 16)
    good(2)
    size = traffic.random_weight_set(5)
    traffic.window(100, 20, swap=True, grid=traffic.random_grid(20))
    good(4, indices=[4, 3, 2, 1])

    # index at the set size, and indices beyond n
    traffic.window(40, 3, indices=[0, 1, 5])
    good(3, indices=[4, 4, 4] + [31] * 13)

    # grid tlast early and late
    traffic.window(60, 2, set_size=5, grid=traffic.random_grid(2)[:23])
    good(2)
    traffic.window(61, 1, set_size=5, grid=traffic.random_grid(2)[:13])
    good(1)

    # set of 15 beats, then windows on the bad set
    traffic.weight_words(15)
    traffic.window(70, 2, swap=True)
    traffic.window(72, 1)
    traffic.window(73, 3)
    size = traffic.random_weight_set(6)
    good(2, swap=True, indices=[5, 0])

    # set of 513 beats
    traffic.weight_words(513)
    traffic.window(80, 1, swap=True)
    traffic.window(81, 2)
    size = traffic.random_weight_set(3)
    good(2, swap=True)

    # dropped window with a misplaced grid tlast still swaps
    size = traffic.random_weight_set(2)
    traffic.window(90, 2, swap=True, grid=traffic.random_grid(2)[:12])
    good(3)
    size = traffic.random_weight_set(4)
    good(1, swap=True, indices=[3])
    good(2)

    # Queue a window behind a swap, so that its index must be checked against
    # the set that it will use, not the set that is active when it arrives.
    size = traffic.random_weight_set(32)
    good(1, swap=True, indices=[31])
    traffic.random_weight_set(4)
    traffic.window(100, 1, swap=True, indices=[3])
    traffic.window(101, 1, indices=[10])
    size = traffic.random_weight_set(32)
    traffic.window(102, 1, swap=True, indices=[31])
    traffic.window(103, 1, indices=[10])

    # A zero-count window with a swap is dropped while a full window issues,
    # and the next full window swaps again, so its set can load only after the
    # first full window has read its last weight.
    size = traffic.random_weight_set(3)
    good(16, swap=True)
    size = traffic.random_weight_set(2)
    traffic.descriptor(110, 0, swap=True)
    size = traffic.random_weight_set(4)
    good(16, swap=True)

    # An out-of-range window with a swap is dropped while that window issues.
    # Index 4 of the next window exists only in the set that the drop swapped in.
    size = traffic.random_weight_set(5)
    traffic.window(260, 16, swap=True)
    good(3, indices=[4, 0, 4])
    size = traffic.random_weight_set(2)
    good(2, swap=True)
    good(5)
    return traffic


@case
def reset_a():
    traffic = Traffic(9)
    sizes = [16, 4, 1, 16, 9, 2]
    for number, (start, count) in enumerate(carrier_split(sizes)):
        if number in (0, 3):
            set_size = traffic.random_weight_set(7 if number == 0 else 16)
        traffic.window(start, count, swap=number in (0, 3), set_size=set_size)
    return traffic


@case
def reset_b():
    traffic = Traffic(10)
    sizes = [3, 16, 1, 8]
    for number, (start, count) in enumerate(carrier_split(sizes)):
        if number in (0, 2):
            set_size = traffic.random_weight_set(5 if number == 0 else 2)
        traffic.window(start + 50, count, swap=number in (0, 2), set_size=set_size)
    return traffic


@case
def registers():
    traffic = Traffic(11)
    set_size = traffic.random_weight_set(3)
    traffic.window(0, 2, swap=True, set_size=set_size)
    traffic.desc.extend(packet([Descriptor(count=1).beats()[0]]))
    traffic.descriptor(2, 0)
    traffic.window(2, 3, set_size=set_size)
    return traffic


@case
def window_table():
    # One long window and three short ones fill the window table while the
    # long window's sections are still leaving.
    traffic = Traffic(12)
    set_size = traffic.random_weight_set(5)
    for number, (start, count) in enumerate(carrier_split([16, 1, 1, 1, 2, 1, 3])):
        traffic.window(start, count, swap=number == 0, set_size=set_size)
    return traffic


@case
def stall_sweep():
    # Every window swaps, and every PRB takes another matrix than the one before.
    traffic = Traffic(13)
    before = ()
    for number, (start, count) in enumerate(carrier_split([8] * 30)):
        set_size = traffic.random_weight_set(2 + number % 3)
        indices = traffic.varied_indices(count, set_size, avoid=before)
        traffic.window(start, count, swap=True, indices=indices, set_size=set_size)
        before = (indices[-1],)
    return traffic


@case
def error_clear():
    # A long run of one-beat descriptor packets gives a DESC_FORMAT event in
    # every core cycle while the ERRORS clears are made.
    traffic = Traffic(14)
    set_size = traffic.random_weight_set(2)
    traffic.window(20, 2, swap=True, set_size=set_size)
    traffic.descriptor(30, 0)
    first = Descriptor(start=40, count=1).beats()[0]
    for _ in range(1500):
        traffic.desc.extend(packet([first]))
    traffic.window(40, 3, set_size=set_size)
    return traffic


# corner coverage

def corner_coverage(result):
    seen = set()
    for window in result.admitted:
        descriptor = window.descriptor
        for p in range(descriptor.count):
            matrix = window.weight_set.matrices[descriptor.indices[p]]
            elements = [grid_layers(w) for w in window.grid_words[12 * p:12 * p + 12]]
            for a in range(ANTENNAS):
                values = []
                for layers in elements:
                    for total in antenna_sums(layers, matrix[a]):
                        if total % 2048 == 1024:
                            seen.add("array tie " + ("positive" if total > 0 else "negative"))
                        if total >= 32767 * 2048 + 1024:
                            seen.add("array saturates positive")
                        if total < -32768 * 2048 - 1024:
                            seen.add("array saturates negative")
                        if total == -32768 * 2048:
                            seen.add("array gives -32768 exactly")
                        if total == -32767 * 2048 - 1024:
                            seen.add("array tie to -32768")
                    values.extend(precode_sample(layers, matrix[a]))
                e = compress(values)[0]
                seen.add(f"exponent {e}")
                if -256 << e in values:
                    seen.add(f"-256 x 2^{e}")
                if e and 511 << (e - 1) in values:
                    seen.add(f"255.5 x 2^{e}")
                if e and any(v % (1 << e) == 1 << (e - 1) and v > 0 for v in values):
                    seen.add("mantissa tie positive")
                if e and any(v % (1 << e) == 1 << (e - 1) and v < 0 for v in values):
                    seen.add("mantissa tie negative")
                if any(round_shift(v, e) > 255 for v in values):
                    seen.add("mantissa saturates")
    return seen


CORNERS_NEEDED = (
    {"array tie positive", "array tie negative", "array saturates positive", "array saturates negative",
     "array gives -32768 exactly", "array tie to -32768", "mantissa tie positive", "mantissa tie negative",
     "mantissa saturates"}
    | {f"exponent {e}" for e in range(8)}
    | {f"-256 x 2^{e}" for e in range(8)}
    | {f"255.5 x 2^{e}" for e in range(1, 8)}
)


# files

def hex_lines(result, streams):
    desc, grid, wgt = streams
    counts = list(result.counts)
    counts[events.FRAMER_STALL] = 0
    files = {
        "desc.hex": [f"{b.last:x}{b.data:016x}" for b in desc],
        "grid.hex": [f"{b.last:x}{b.data:032x}" for b in grid],
        "wgt.hex": [f"{b.last:x}{b.data:032x}" for b in wgt],
        "sec.hex": [f"{b.last:x}{b.user:04x}{b.keep:02x}{b.data:016x}" for b in result.beats],
        "windows.hex": [f"{w.descriptor.count << 8 | ANTENNAS:08x}" for w in result.admitted],
        "events.hex": [f"{n:08x}" for n in counts] + [f"{result.errors:08x}"],
    }
    files["len.hex"] = [f"{len(files[n]):08x}" for n in ("desc.hex", "grid.hex", "wgt.hex", "sec.hex")]
    return files


def write_all(directory, quiet=False):
    for name, build in CASES.items():
        traffic = build()
        streams = (traffic.desc, traffic.grid, traffic.wgt)
        result = run(*streams)

        # check corner reach
        if name == "corners":
            missing = CORNERS_NEEDED - corner_coverage(result)
            if missing:
                raise SystemExit(f"corners misses: {', '.join(sorted(missing))}")

        # write the files
        folder = directory / name
        folder.mkdir(parents=True, exist_ok=True)
        for old in folder.glob("*.hex"):
            old.unlink()
        for file, lines in hex_lines(result, streams).items():
            (folder / file).write_text("".join(line + "\n" for line in lines))

        if not quiet:
            dropped = result.counts[events.WINDOW_DROPPED]
            print(f"{name:14s} desc {len(traffic.desc):5d}  grid {len(traffic.grid):5d}  wgt {len(traffic.wgt):5d}  "
                  f"sec {len(result.beats):6d}  windows {len(result.admitted):3d} admitted {dropped:3d} dropped")


if __name__ == "__main__":
    write_all(ROOT / "tests" / "cases")
