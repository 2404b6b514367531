"""One coefficient update: transform, NLMS, inverse, tail pick, main bins, write-back."""

from arith import (cadd, csub, conj, cmul, crnd, csat, sat, rnd, twiddle, fft_dif)

FRAC = 14
SCALED_STAGES = (2, 4, 6, 8, 10)
WIDTH = 16
CAPTURE_SHIFT = 2
EPSILON = 1 << 10
RESPONSE_ONE = 4096
FIRST_TAIL = 33
LAST_TAIL = 543
MAIN_TAPS = 33


def fft1024(data, inverse=False):
    return fft_dif(data, 10, FRAC, SCALED_STAGES, WIDTH, inverse)


def flat_response():
    """513 bins: 0 and 512 real, stored together in slot 0 of the memory."""
    return [(RESPONSE_ONE, 0)] * 513


def nlms(response, inputs, errors, step):
    z = [(inputs[n] << CAPTURE_SHIFT, errors[n] << CAPTURE_SHIFT) for n in range(1024)]
    spectrum = fft1024(z)
    updated = []
    for k in range(513):
        zk = spectrum[k]
        zm = conj(spectrum[(1024 - k) % 1024])
        x2 = cadd(zk, zm)
        d = csub(zk, zm)
        e2 = (d[1], -d[0])
        gradient = cmul(conj(x2), e2)
        power = x2[0] * x2[0] + x2[1] * x2[1] + EPSILON
        exponent = (power - 1).bit_length()
        delta = crnd(gradient, exponent + step - 12)
        updated.append(csat(cadd(response[k], delta), WIDTH))
    return updated, spectrum


def impulse_response(response):
    """Taps 0..1023 (Q13) from the response, through the Hermitian extension."""
    low = [crnd(response[k], 4) for k in range(513)]
    low[0] = (low[0][0], 0)
    low[512] = (low[512][0], 0)
    full = low + [conj(low[1024 - k]) for k in range(513, 1024)]
    out = fft1024(full, inverse=True)
    return [sat(v[0], WIDTH) for v in out]


def pick_tail(taps, count):
    order = sorted(range(FIRST_TAIL, LAST_TAIL + 1), key=lambda n: (-abs(taps[n]), n))
    chosen = order[:count]
    return [(n, sat(rnd(taps[n], 2), 12)) for n in chosen]


def main_bins(taps):
    bins = []
    for k in range(33):
        acc_re = 0
        acc_im = 0
        for n in range(MAIN_TAPS):
            c, s = twiddle((k * n) % 64, 64, FRAC)
            acc_re += taps[n] * c
            acc_im += taps[n] * s
        bins.append((sat(rnd(acc_re, 15), 14), sat(rnd(acc_im, 15), 14)))
    return bins


def write_back(taps, tail, enables):
    """Response of the applied filter: taps 0..32, enabled tail taps, zero elsewhere."""
    projected = [0] * 1024
    for n in range(MAIN_TAPS):
        projected[n] = taps[n]
    for slot, (position, weight) in enumerate(tail):
        if enables >> slot & 1:
            projected[position] = weight << 2
    spectrum = fft1024([(v, 0) for v in projected])
    return [(sat(spectrum[k][0] << 4, WIDTH), sat(spectrum[k][1] << 4, WIDTH)) for k in range(513)]


def update(response, inputs, errors, step, enables, count, trace=None):
    """Returns (new bins, tail list of (delay, weight), response after write-back)."""
    adapted, spectrum = nlms(response, inputs, errors, step)
    taps = impulse_response(adapted)
    tail = pick_tail(taps, count)
    bins = main_bins(taps)
    written = write_back(taps, tail, enables)
    if trace is not None:
        trace.update(spectrum=spectrum, adapted=adapted, taps=taps, tail=tail,
                     bins=bins, written=written)
    return bins, tail, written
