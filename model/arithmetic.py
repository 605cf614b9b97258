# Array arithmetic

SAMPLE_BITS = 16
WEIGHT_BITS = 12
WEIGHT_FRACTION_BITS = 11
LAYERS = 4


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def round_shift(value, shift):
    # Round to nearest with ties away from zero, as the RTL does with
    # (value + half - sign) >> shift on an arithmetic shift.
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    if value < 0:
        return (value + half - 1) >> shift
    return (value + half) >> shift


def round_sat16(total):
    return saturate(round_shift(total, WEIGHT_FRACTION_BITS), SAMPLE_BITS)


def check_signed(value, bits, what):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ValueError(f"{what} {value} does not fit {bits} bits")


def antenna_sums(layers, weights):
    """Exact complex sum over the layers for one antenna and resource element.

    layers holds four (I, Q) layer samples, weights the four (I, Q) weights of
    the antenna.
    """
    total_i = 0
    total_q = 0
    for (x_i, x_q), (w_i, w_q) in zip(layers, weights, strict=True):
        check_signed(x_i, SAMPLE_BITS, "layer sample")
        check_signed(x_q, SAMPLE_BITS, "layer sample")
        check_signed(w_i, WEIGHT_BITS, "weight")
        check_signed(w_q, WEIGHT_BITS, "weight")
        total_i += w_i * x_i - w_q * x_q
        total_q += w_i * x_q + w_q * x_i
    return total_i, total_q


def precode_sample(layers, weights):
    total_i, total_q = antenna_sums(layers, weights)
    return round_sat16(total_i), round_sat16(total_q)
