import numpy as np

LENGTH = 2**25 - 1
C2_SHIFT = 16777232

X_POLY = (1 << 25) | (1 << 3) | 1
Y_POLY = (1 << 25) | (1 << 3) | (1 << 2) | (1 << 1) | 1

# x and y taps whose sum gives c_long,2
X_TAPS_C2 = (4, 7, 18)
Y_TAPS_C2 = (4, 6, 17)


def _gf2_mulmod(a, b, poly):
    degree = poly.bit_length() - 1
    result = 0
    while b:
        if b & 1:
            result ^= a
        b >>= 1
        a <<= 1
        if a >> degree & 1:
            a ^= poly
    return result


def _gf2_powmod(exponent, poly):
    result = 1
    base = 2
    while exponent:
        if exponent & 1:
            result = _gf2_mulmod(result, base, poly)
        base = _gf2_mulmod(base, base, poly)
        exponent >>= 1
    return result


def shift_taps(poly, shift=C2_SHIFT):
    """Register taps whose sum gives the sequence advanced by shift."""
    remainder = _gf2_powmod(shift, poly)
    return tuple(bit for bit in range(25) if remainder >> bit & 1)


def check_c2_taps():
    x_taps = shift_taps(X_POLY)
    y_taps = shift_taps(Y_POLY)
    if x_taps != X_TAPS_C2 or y_taps != Y_TAPS_C2:
        raise AssertionError(f"c_long,2 taps x {x_taps} y {y_taps}")
    return x_taps, y_taps


def _registers(code_number):
    x_state = (code_number & 0xFFFFFF) | (1 << 24)
    y_state = (1 << 25) - 1
    return x_state, y_state


def long_codes(code_number, length):
    """c_long,1,n(i) and c_long,2,n(i) of TS 25.213, section 4.3.2.2, as +1 and -1."""
    x_state, y_state = _registers(code_number)
    c1 = np.empty(length, dtype=np.int64)
    c2 = np.empty(length, dtype=np.int64)
    for index in range(length):
        z1 = (x_state ^ y_state) & 1
        z2 = 0
        for tap in X_TAPS_C2:
            z2 ^= x_state >> tap & 1
        for tap in Y_TAPS_C2:
            z2 ^= y_state >> tap & 1
        c1[index] = 1 - 2 * z1
        c2[index] = 1 - 2 * z2
        x_feedback = (x_state ^ (x_state >> 3)) & 1
        y_feedback = (y_state ^ (y_state >> 1) ^ (y_state >> 2) ^ (y_state >> 3)) & 1
        x_state = (x_state >> 1) | (x_feedback << 24)
        y_state = (y_state >> 1) | (y_feedback << 24)
    return c1, c2


def _sequence_bit(initial_state, poly, index):
    # s(index) is the constant term of x^index mod poly applied to s(0..24)
    remainder = _gf2_powmod(index, poly)
    bit = 0
    for position in range(25):
        if remainder >> position & 1:
            bit ^= initial_state >> position & 1
    return bit


def check_c2_against_shift(code_number, count=64):
    """Compares the tap form with z((i + 16777232) mod (2^25 - 1)) directly."""
    x_initial, y_initial = _registers(code_number)
    _, c2 = long_codes(code_number, count)
    for index in range(count):
        shifted = (index + C2_SHIFT) % LENGTH
        z = _sequence_bit(x_initial, X_POLY, shifted) ^ _sequence_bit(y_initial, Y_POLY, shifted)
        if c2[index] != 1 - 2 * z:
            raise AssertionError(f"c_long,2,{code_number}({index}) differs from the shift")


def preamble_scrambling(code_number, length):
    """S_r-pre,n(i) = c_long,1,n(i), TS 25.213, section 4.3.3."""
    c1, _ = long_codes(code_number, length)
    return c1


def complex_long_code(code_number, length):
    """C_long,n(i) = c1(i) (1 + j (-1)^i c2(2 floor(i/2)))."""
    c1, c2 = long_codes(code_number, length + 1)
    index = np.arange(length)
    v = np.where(index % 2 == 0, 1, -1) * c2[2 * (index // 2)]
    return c1[:length], v
