"""Notch-depth monitor of txfb_monitor, on the samples that the drain writes into the FIFO."""

import math

from txfb_model import N, rnd

BANDS = 4
SINE = [int(math.floor(32767.0 * math.sin(math.pi * j / 256.0) + 0.5)) for j in range(129)]

CTRL = 0x10
BAND = 0x11
FAILS = 0x15
CTRL_MASK = 0x0000FF0F
BAND_MASK = 0xFFFF007F
LARGEST_WINDOW = 252


def signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


def window_valid(value):
    window = (value >> 8) & 0xFF
    return window != 0 and window % 4 == 0


def phase_terms(subband, n):
    """Cosine and sine of band subband at sample n as (magnitude, sign) pairs."""
    phase = ((2 * subband + 1) * n) % 512
    quarter, offset = divmod(phase, 128)
    low = SINE[offset]
    high = SINE[128 - offset]
    if quarter == 0:
        return (high, 1), (low, 1)
    if quarter == 1:
        return (low, -1), (high, 1)
    if quarter == 2:
        return (high, -1), (low, -1)
    return (low, 1), (high, -1)


def terms(sample, subband, n):
    """Terms of C and S, each product rounded before its sign is applied."""
    (cos_mag, cos_sign), (sin_mag, sin_sign) = phase_terms(subband, n)
    return cos_sign * rnd(sample * cos_mag, 12), sin_sign * rnd(sample * sin_mag, 12)


def window_sums(values, subband):
    """C, S and P of one band over the samples of a whole window."""
    c_sum = s_sum = power = 0
    for n, value in enumerate(values):
        sample = signed12(value)
        c_term, s_term = terms(sample, subband, n)
        c_sum += c_term
        s_sum += s_term
        power += sample * sample
    return c_sum, s_sum, power


def centre_shift(c_sum, s_sum):
    """The shift e of the window end."""
    shift = 0
    while shift < 19 and not (-1024 <= c_sum >> shift <= 1023 and -1024 <= s_sum >> shift <= 1023):
        shift += 1
    return shift


def scaled_power(c_sum, s_sum):
    """Centre-bin power as the window end forms it, Q * 4**e."""
    shift = centre_shift(c_sum, s_sum)
    return ((c_sum >> shift) ** 2 + (s_sum >> shift) ** 2) * 4 ** shift


def band_fails(c_sum, s_sum, power, threshold):
    return 64 * power < threshold * scaled_power(c_sum, s_sum)


class Monitor:
    def __init__(self):
        self.results = []
        self.reset()

    def reset(self):
        self.ctrl = 0
        self.bands = [0] * BANDS
        self.fails = [0] * BANDS
        self.window = None

    # registers

    def write(self, address, data):
        """Returns False for a refused write."""
        if address == CTRL:
            if not window_valid(data):
                return False
            self.ctrl = data & CTRL_MASK
        elif BAND <= address < BAND + BANDS:
            self.bands[address - BAND] = data & BAND_MASK
        return True

    def read(self, address):
        if address == CTRL:
            return self.ctrl
        if BAND <= address < BAND + BANDS:
            return self.bands[address - BAND]
        if FAILS <= address < FAILS + BANDS:
            return self.fails[address - FAILS]
        return None

    # samples

    def _open(self):
        enables = self.ctrl & 0xF
        symbols = (self.ctrl >> 8) & 0xFF if enables else 1
        bands = [(b, self.bands[b] & 0x7F, self.bands[b] >> 16)
                 for b in range(BANDS) if enables & (1 << b)]
        self.window = {"length": N * symbols, "n": 0, "bands": bands,
                       "c": [0] * BANDS, "s": [0] * BANDS, "p": 0}

    def sample(self, value, index):
        if self.window is None:
            self._open()
        window = self.window
        s = signed12(value)
        n = window["n"]
        for b, subband, _ in window["bands"]:
            c_term, s_term = terms(s, subband, n)
            window["c"][b] += c_term
            window["s"][b] += s_term
        window["p"] += s * s
        window["n"] = n + 1
        if window["n"] == window["length"]:
            self._close(index)

    def _close(self, index):
        window = self.window
        self.window = None
        if not window["bands"]:
            return
        mask = 0
        for b, _, threshold in window["bands"]:
            if band_fails(window["c"][b], window["s"][b], window["p"], threshold):
                mask |= 1 << b
                self.fails[b] = min(0xFFFF, self.fails[b] + 1)
        self.results.append({"last": index, "mask": mask})

    def burst_end(self):
        self.window = None
