"""Fixed-point arithmetic of the equalizer engine, bit for bit.

Complex values are (re, im) tuples of Python ints. Every rounding is half up
(add half an LSB, then shift right arithmetically) and every register
boundary that can overflow saturates.
"""

import math


def rnd(value, shift):
    if shift <= 0:
        return value << (-shift)
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    if value > top:
        return top
    if value < -top - 1:
        return -top - 1
    return value


def crnd(c, shift):
    return (rnd(c[0], shift), rnd(c[1], shift))


def csat(c, bits):
    return (sat(c[0], bits), sat(c[1], bits))


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def conj(a):
    return (a[0], -a[1])


def cmul(a, w):
    return (a[0] * w[0] - a[1] * w[1], a[0] * w[1] + a[1] * w[0])


def cscale(a, k):
    return (a[0] * k, a[1] * k)


def twiddle(n, size, frac, inverse=False):
    """exp(-j 2 pi n / size) in Q(frac); the inverse direction conjugates."""
    angle = 2.0 * math.pi * n / size
    c = math.floor((1 << frac) * math.cos(angle) + 0.5)
    s = math.floor(-(1 << frac) * math.sin(angle) + 0.5)
    if inverse:
        s = -s
    return (c, s)


def bitrev(value, bits):
    out = 0
    for _ in range(bits):
        out = (out << 1) | (value & 1)
        value >>= 1
    return out


def fft_dif(data, bits, frac, scaled_stages, width, inverse=False):
    """Radix-2 decimation-in-frequency transform, result in natural order.

    Stage s (1-based) pairs elements span = size >> s apart. The sum keeps its
    value, the difference is multiplied by W(2*span)^n. A scaled stage divides
    both outputs by two inside the same rounding.
    """
    size = 1 << bits
    work = list(data)
    for stage in range(1, bits + 1):
        span = size >> stage
        scale = 1 if stage in scaled_stages else 0
        for group in range(0, size, 2 * span):
            for n in range(span):
                p = work[group + n]
                q = work[group + n + span]
                w = twiddle(n, 2 * span, frac, inverse)
                work[group + n] = csat(crnd(cadd(p, q), scale), width)
                work[group + n + span] = csat(crnd(cmul(csub(p, q), w), frac + scale), width)
    return [work[bitrev(k, bits)] for k in range(size)]
