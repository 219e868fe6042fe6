# Morwong-TNL number formats

import math
import sys

ZERO = 0x000000
ONE = 0x3F8000
TWO = 0x400000
LARGEST = 0x7FFFFF
RECIPROCAL_OF_ZERO = 0x7FFFFF

BOUNDARY_MARGIN = 1e-9


def sign_of(word):
    return (word >> 23) & 1


def exponent_of(word):
    return (word >> 15) & 0xFF


def fraction_of(word):
    return word & 0x7FFF


def significand_of(word):
    return 0x8000 | fraction_of(word)


def is_zero(word):
    return exponent_of(word) == 0


def is_positive(word):
    return not is_zero(word) and sign_of(word) == 0


def pack(sign, exponent, fraction):
    return (sign << 23) | (exponent << 15) | fraction


def saturate_or_flush(sign, exponent, fraction):
    if exponent > 255:
        return pack(sign, 255, 0x7FFF)
    if exponent < 1:
        return ZERO
    return pack(sign, exponent, fraction)


def negate(word):
    return word ^ 0x800000


def multiply(a, b):
    if is_zero(a) or is_zero(b):
        return ZERO
    product = significand_of(a) * significand_of(b)
    exponent_sum = exponent_of(a) + exponent_of(b)

    # Normalize the 32-bit product
    if product >> 31:
        fraction = (product >> 16) & 0x7FFF
        exponent = exponent_sum - 126
    else:
        fraction = (product >> 15) & 0x7FFF
        exponent = exponent_sum - 127

    return saturate_or_flush(sign_of(a) ^ sign_of(b), exponent, fraction)


def add(a, b):
    if is_zero(a):
        return ZERO if is_zero(b) else b
    if is_zero(b):
        return a

    # Order the operands by magnitude
    if (a & 0x7FFFFF) >= (b & 0x7FFFFF):
        x, y = a, b
    else:
        x, y = b, a
    sign = sign_of(x)
    ex = exponent_of(x)
    mx = significand_of(x)
    d = ex - exponent_of(y)
    my_aligned = significand_of(y) >> d if d < 16 else 0

    # Add magnitudes
    if sign_of(x) == sign_of(y):
        s = mx + my_aligned
        if s >> 16:
            return saturate_or_flush(sign, ex + 1, (s >> 1) & 0x7FFF)
        return pack(sign, ex, s & 0x7FFF)

    # Subtract magnitudes and renormalize
    s = mx - my_aligned
    if s == 0:
        return ZERO
    z = 16 - s.bit_length()
    s <<= z
    return saturate_or_flush(sign, ex - z, s & 0x7FFF)


def subtract(a, b):
    return add(a, negate(b))


def dot(row, vector):
    products = [multiply(row[k], vector[k]) for k in range(4)]
    return add(add(products[0], products[1]), add(products[2], products[3]))


def to_u4_12(word):
    if not is_positive(word):
        return 0
    exponent = exponent_of(word)
    if exponent >= 131:
        return 0xFFFF
    shift = 130 - exponent
    return significand_of(word) >> shift if shift < 16 else 0


def to_s12_4(word):
    if is_zero(word):
        return 0
    exponent = exponent_of(word)
    if exponent >= 138:
        magnitude = 32767
    else:
        shift = 138 - exponent
        magnitude = significand_of(word) >> shift if shift < 16 else 0
    if sign_of(word):
        return (-magnitude) & 0xFFFF
    return magnitude


def to_u0_24(word):
    if not is_positive(word):
        return 0
    exponent = exponent_of(word)
    if exponent >= 127:
        return 0xFFFFFF
    if exponent >= 118:
        return significand_of(word) << (exponent - 118)
    shift = 118 - exponent
    return significand_of(word) >> shift if shift < 16 else 0


def u4_12_to_8(channel):
    if channel >= 0x1000:
        return 255
    return (channel >> 4) & 0xFF


def to_rgba8(channels):
    red, green, blue, alpha = (u4_12_to_8(channel) for channel in channels)
    return (alpha << 24) | (blue << 16) | (green << 8) | red


# Tables of the special-function unit

SEED = [(32768 * (255 - 2 * i)) // (257 + 2 * i) for i in range(128)]


def log2_entry(i):
    return 256 * math.log2(1 + i / 64)


def exp2_entry(j):
    return 32768 * 2 ** (-j / 64)


LOG2T = [math.floor(log2_entry(i)) for i in range(64)]
EXP2T = [math.floor(exp2_entry(j)) for j in range(64)]


def exact_log2_entry(i):
    # Find the largest k with 2^k * 64^256 <= (64 + i)^256
    power = (64 + i) ** 256
    scale = 64 ** 256
    k = 0
    while (scale << (k + 1)) <= power:
        k += 1
    return k


def exact_exp2_entry(j):
    # Find the largest q with q^64 <= 2^(15 * 64 - j)
    limit = 1 << (15 * 64 - j)
    q = 1 << 15
    while q ** 64 > limit:
        q -= 1
    return q


def table_faults(name, values, table, exact_table):
    faults = []

    # Entry 0 of LOG2T and EXP2T is exactly an integer, 0 and 32768
    if values[0] != round(values[0]):
        faults.append(f"{name}[0] = {values[0]!r} should be an exact integer")

    for index in range(1, len(values)):
        distance = abs(values[index] - round(values[index]))
        if distance < BOUNDARY_MARGIN:
            faults.append(f"{name}[{index}] = {values[index]!r} lies {distance:.3g} from an integer")
    for index, (entry, exact) in enumerate(zip(table, exact_table)):
        if entry != exact:
            faults.append(f"{name}[{index}] is {entry}, exact integer arithmetic gives {exact}")
    return faults


def check_tables():
    log2_values = [log2_entry(i) for i in range(64)]
    exp2_values = [exp2_entry(j) for j in range(64)]
    faults = table_faults("LOG2T", log2_values, LOG2T,
                          [exact_log2_entry(i) for i in range(64)])
    faults += table_faults("EXP2T", exp2_values, EXP2T,
                           [exact_exp2_entry(j) for j in range(64)])
    closest = min((abs(value - round(value)), name, index)
                  for name, values in (("LOG2T", log2_values), ("EXP2T", exp2_values))
                  for index, value in enumerate(values) if index)
    return faults, closest


def reciprocal(w):
    if is_zero(w):
        return RECIPROCAL_OF_ZERO

    # Seed from the table
    seed_exponent = 253 - exponent_of(w)
    if seed_exponent < 1:
        y0 = ZERO
    else:
        y0 = pack(sign_of(w), seed_exponent, SEED[fraction_of(w) >> 8])

    # Refine with one Newton-Raphson step
    e = multiply(w, y0)
    t = subtract(TWO, e)
    return multiply(y0, t)


def quantize_exponent(n):
    if not is_positive(n):
        return 0
    exponent = exponent_of(n)
    if exponent >= 138:
        return 4095
    shift = 138 - exponent
    nq = significand_of(n) >> shift if shift < 16 else 0
    return min(nq, 4095)


def specular_power(x, n):
    if not is_positive(x):
        return ZERO
    ex = exponent_of(x)
    if ex >= 127:
        return ONE
    nq = quantize_exponent(n)
    if nq == 0:
        return ONE

    # Take log2 of x, scale by n and split the result
    lg = (ex - 127) * 256 + LOG2T[fraction_of(x) >> 9]
    t = (-(lg * nq)) >> 6
    k = t >> 6
    j = t & 63

    # Raise two to the negated result
    if j == 0:
        exponent = 127 - k
        fraction = 0
    else:
        exponent = 126 - k
        fraction = (EXP2T[j] & 0x3FFF) << 1
    if exponent < 1:
        return ZERO
    return pack(0, exponent, fraction)


def from_float(value):
    if value == 0:
        return ZERO
    sign = 1 if value < 0 else 0
    mantissa, power = math.frexp(abs(value))
    exponent = power - 1 + 127
    fraction = math.floor((mantissa * 2 - 1) * 32768)
    return saturate_or_flush(sign, exponent, fraction)


def print_table(name, values, digits):
    print(f"{name} ({len(values)} entries, index: decimal hex)")
    for start in range(0, len(values), 8):
        entries = "  ".join(
            f"{start + offset:3d}: {value:5d} {value:0{digits}X}"
            for offset, value in enumerate(values[start:start + 8]))
        print(f"  {entries}")
    print()


def main(arguments):
    if arguments != ["--tables"]:
        print("usage: tnl_float.py --tables", file=sys.stderr)
        return 2

    print_table("SEED", SEED, 4)
    print_table("LOG2T", LOG2T, 2)
    print_table("EXP2T", EXP2T, 4)

    # Check the floating-point entries against integer boundaries
    faults, (distance, name, index) = check_tables()
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print(f"LOG2T and EXP2T: no entry within {BOUNDARY_MARGIN:g} of an integer "
          f"(closest {name}[{index}] at {distance:.3g}), and every entry equals its exact integer value")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
