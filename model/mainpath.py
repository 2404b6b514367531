"""Main filter of one 32-sample block: overlap-save through 64-point real transforms."""

from arith import (cadd, csub, conj, cmul, cscale, crnd, csat, sat, rnd,
                   twiddle, fft_dif)

MAIN_TWIDDLE_FRAC = 12
INPUT_SHIFT = 3
SCALED_STAGES = (2, 4)
STAGE_WIDTH = 16
BIN_WIDTH = 14
Y_WIDTH = 16


def pack_window(window):
    """64 real samples as 32 complex values, shifted up by three bits."""
    return [(window[2 * m] << INPUT_SHIFT, window[2 * m + 1] << INPUT_SHIFT) for m in range(32)]


def fft32(z, inverse=False):
    return fft_dif(z, 5, MAIN_TWIDDLE_FRAC, SCALED_STAGES, STAGE_WIDTH, inverse)


def real_split(spectrum):
    """Z[0..31] of the packed window to X[0..32] of the 64 real samples."""
    bins = [None] * 33
    for k in range(17):
        zk = spectrum[k]
        zm = conj(spectrum[(32 - k) % 32])
        even = cadd(zk, zm)
        diff = csub(zk, zm)
        odd = (diff[1], -diff[0])
        prod = cmul(odd, twiddle(k, 64, MAIN_TWIDDLE_FRAC))
        even_q = cscale(even, 1 << MAIN_TWIDDLE_FRAC)
        bins[k] = csat(crnd(cadd(even_q, prod), MAIN_TWIDDLE_FRAC + 2), BIN_WIDTH)
        if k < 16:
            low = csub(even_q, prod)
            bins[32 - k] = csat(crnd(conj(low), MAIN_TWIDDLE_FRAC + 2), BIN_WIDTH)
    return bins


def bin_multiply(bins, coeffs):
    return [csat(crnd(cmul(bins[k], coeffs[k]), MAIN_TWIDDLE_FRAC), Y_WIDTH) for k in range(33)]


def merge(product):
    """Y[0..32] of a real block to V[0..31] for the 32-point inverse."""
    out = [None] * 32
    for k in range(17):
        yk = product[k]
        ym = conj(product[32 - k])
        total = cadd(yk, ym)
        diff = csub(yk, ym)
        q = cmul(diff, twiddle(k, 64, MAIN_TWIDDLE_FRAC, inverse=True))
        total_q = cscale(total, 1 << MAIN_TWIDDLE_FRAC)
        out[k % 32] = csat(crnd((total_q[0] - q[1], total_q[1] + q[0]), MAIN_TWIDDLE_FRAC + 1), STAGE_WIDTH)
        if 0 < k < 16:
            out[32 - k] = csat(crnd((total_q[0] + q[1], -total_q[1] + q[0]), MAIN_TWIDDLE_FRAC + 1), STAGE_WIDTH)
    return out


def main_block(window, coeffs, trace=None):
    """Returns the 32 main-filter outputs of the block's new samples (16-bit, Q3)."""
    z = pack_window(window)
    spectrum = fft32(z)
    bins = real_split(spectrum)
    product = bin_multiply(bins, coeffs)
    merged = merge(product)
    inverse = fft32(merged, inverse=True)
    out = []
    for m in range(16, 32):
        out.append(inverse[m][0])
        out.append(inverse[m][1])
    if trace is not None:
        trace.update(z=z, spectrum=spectrum, bins=bins, product=product,
                     merged=merged, inverse=inverse, main=out)
    return out


def tail_rounded(main_value, products):
    """One output sample before saturation: main path (Q3) plus the tail's
    weight products (Q11), rounded to an integer."""
    return rnd((main_value << 8) + sum(products), 11)


def tail_output(main_value, products):
    return sat(tail_rounded(main_value, products), 8)


def clipped(rounded):
    """1 when the output saturation replaces the rounded sample."""
    return int(sat(rounded, 8) != rounded)


FLAT_BINS = [(4096, 0)] * 33
