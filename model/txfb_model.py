"""Bit-exact reference model of bridgton-txfb."""

import math

N = 128
HALF = 64
TAPS = 512


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return max(-32768, min(32767, value))


def q15(value):
    scaled = 32768.0 * value
    rounded = math.floor(abs(scaled) + 0.5)
    rounded = rounded if scaled >= 0 else -rounded
    return min(32767, int(rounded))


def twiddle(theta):
    return (q15(math.cos(theta)), q15(-math.sin(theta)))


def cmul(a, w, shift):
    real = a[0] * w[0] - a[1] * w[1]
    imag = a[0] * w[1] + a[1] * w[0]
    return (rnd(real, shift), rnd(imag, shift))


def csat(a):
    return (sat16(a[0]), sat16(a[1]))


PRE_TWIDDLE = [twiddle(math.pi * (n + 0.25) / N) for n in range(HALF)]
STAGE_TWIDDLE = [twiddle(2.0 * math.pi * e / HALF) for e in range(HALF // 2)]
POST_TWIDDLE = [twiddle(math.pi * k / N) for k in range(HALF)]


def bit_reverse6(value):
    result = 0
    for bit in range(6):
        result |= ((value >> bit) & 1) << (5 - bit)
    return result


def dct4(x):
    """u = DCT-IV(x) / 32 as the transform engine computes it."""
    z = []
    for n in range(HALF):
        z.append(csat(cmul((x[2 * n], x[N - 1 - 2 * n]), PRE_TWIDDLE[n], 16)))

    for stage in range(6):
        y = [None] * HALF
        for i in range(HALF // 2):
            a = z[i]
            b = z[i + HALF // 2]
            y[2 * i] = (sat16(rnd(a[0] + b[0], 1)), sat16(rnd(a[1] + b[1], 1)))
            e = (i >> stage) << stage
            diff = (a[0] - b[0], a[1] - b[1])
            y[2 * i + 1] = csat(cmul(diff, STAGE_TWIDDLE[e], 16))
        z = y

    u = [0] * N
    for k in range(HALF):
        y = cmul(z[bit_reverse6(k)], POST_TWIDDLE[k], 13)
        u[2 * k] = sat16(y[0])
        u[N - 1 - 2 * k] = sat16(-y[1])
    return u


def pam_level(code, index):
    if code < 1 or code > 4:
        return None
    levels = 1 << code
    i = index & (levels - 1)
    return (2 * i - (levels - 1)) << (4 - code)


def map_symbol(indices, page_entries):
    """Mapped values and notch bits of one symbol from a tone-map page."""
    values = []
    notch = []
    for k in range(N):
        entry = page_entries[k]
        gain = entry & 0xFFF
        code = (entry >> 12) & 0x7
        notched = (entry >> 15) & 1
        level = pam_level(code, indices[k])
        if notched or level is None:
            values.append(0)
        else:
            values.append((gain * level) >> 1)
        notch.append(notched)
    return values, notch


def extension(r, quarter):
    """Index into u and sign of sample 128*quarter + r of the waveform."""
    if quarter == 0:
        return r, 1
    if quarter == 1:
        return N - 1 - r, -1
    if quarter == 2:
        return r, -1
    return N - 1 - r, 1


def waveform_sample(taps, u, n):
    quarter, r = divmod(n, N)
    j, sign = extension(r, quarter)
    return sat16(sign * rnd(taps[n] * u[j], 15))


def clip_error(value, level):
    clipped = max(-level, min(level, value))
    return value - clipped


class Loop:
    """The symbol loop with its tails; one call of run_symbol per symbol."""

    def __init__(self):
        self.tails = [[0] * N for _ in range(3)]

    def reset(self):
        self.tails = [[0] * N for _ in range(3)]

    def run_symbol(self, x, taps, correction_mask, clip_level):
        t1, t2, t3 = self.tails
        u = dct4(x)

        blocks = []
        for r in range(N):
            blocks.append(sat16(t1[r] + waveform_sample(taps, u, r)))
        for r in range(N):
            blocks.append(sat16(t2[r] + waveform_sample(taps, u, N + r)))
        windowed = [rnd(taps[n] * clip_error(blocks[n], clip_level), 15) for n in range(2 * N)]
        folded = [sat16((windowed[m] - windowed[2 * N - 1 - m]) << 4) for m in range(N)]

        analysed = dct4(folded)
        corrected = []
        for k in range(N):
            correction = 0 if correction_mask[k] else -sat16(analysed[k] << 2)
            corrected.append(sat16(x[k] + correction))

        u2 = dct4(corrected)
        out = []
        new_t1 = []
        new_t2 = []
        new_t3 = []
        for r in range(N):
            out.append(sat16(t1[r] + waveform_sample(taps, u2, r)))
            new_t1.append(sat16(t2[r] + waveform_sample(taps, u2, N + r)))
            new_t2.append(sat16(t3[r] + waveform_sample(taps, u2, 2 * N + r)))
            new_t3.append(waveform_sample(taps, u2, 3 * N + r))
        self.tails = [new_t1, new_t2, new_t3]
        return out, {"u": u, "blocks": blocks, "folded": folded,
                     "analysed": analysed, "corrected": corrected, "u2": u2}


def dac_samples(out_block):
    return [value >> 4 for value in out_block]
