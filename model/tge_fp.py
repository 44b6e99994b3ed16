# ------------------------------------------------------------------------------
# tge_fp.py   Solver floating-point format, exact integer model
# ------------------------------------------------------------------------------

from fractions import Fraction

MANTISSA_BITS = 18
EXPONENT_MIN  = -512
EXPONENT_MAX  = 511

ZERO = (0, 0)


def bit_length(value):
    return value.bit_length() if value >= 0 else (-value - 1).bit_length()


def is_zero(a):
    return a[0] == 0


# ------------------------------------------------------------------------------
# Operations
# ------------------------------------------------------------------------------

def norm(value, exponent):
    if value == 0:
        return ZERO
    length = bit_length(value)
    if length > 17:
        return (value >> (length - 17), exponent + length - 17)
    return (value << (17 - length), exponent - (17 - length))


def fint(value):
    return norm(value, 0)


def mul(a, b):
    if is_zero(a) or is_zero(b):
        return ZERO
    return norm(a[0] * b[0], a[1] + b[1])


def add(a, b):
    if is_zero(a):
        return b
    if is_zero(b):
        return a
    top = max(a[1], b[1])
    return norm((a[0] >> (top - a[1])) + (b[0] >> (top - b[1])), top)


def negate(a):
    return norm(-a[0], a[1])


def sub(a, b):
    return add(a, negate(b))


def recip_mantissa(magnitude):
    index = magnitude >> 10
    seed = (1 << 25) // (2 * index + 1)
    return seed + ((seed * ((1 << 34) - magnitude * seed)) >> 34)


def recip(a):
    if is_zero(a):
        raise ValueError("reciprocal of zero")
    sign = 1 if a[0] > 0 else -1
    return norm(sign * recip_mantissa(abs(a[0])), -34 - a[1])


def floor(a, k):
    shift = a[1] + k
    if shift >= 0:
        return a[0] << shift
    return a[0] >> -shift


# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

def in_range(a):
    return EXPONENT_MIN <= a[1] <= EXPONENT_MAX


def value(a):
    return Fraction(a[0]) * (Fraction(2) ** a[1])
