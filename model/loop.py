"""Transmit loop for test generation"""

import cmath
import math
import random

from taranaki_dpd_model import clamp, pack_feedback, unpack_sample

# Memoryless PA of "Fractional delay compensation in DPD", section 2 (K = 3)
PA_COEFFICIENTS = (complex(1.051, 0.090), complex(-0.054, -0.290), complex(-0.965, -0.702))


def power_amplifier(y):
    a1, a3, a5 = PA_COEFFICIENTS
    power = abs(y) ** 2
    return (a1 + a3 * power + a5 * power * power) * y


def windowed_sinc(u, half):
    if abs(u) >= half:
        return 0.0
    window = 0.5 + 0.5 * math.cos(math.pi * u / half)
    if u == 0:
        return window
    return window * math.sin(math.pi * u) / (math.pi * u)


class FeedbackLoop:
    """DAC, PA, loop delay and the 14-bit observation receiver.

    The DAC full scale (32768) drives the PA at `drive`, and the receiver maps
    the PA output back at a quarter of the forward scale, so that the reset
    FB_SCALE of 4.0 restores it.
    """

    def __init__(self, delay, drive=0.7, taps=8):
        self.delay = delay
        self.drive = drive
        self.half = taps // 2
        if delay < self.half + 1:
            raise ValueError("loop delay too short for the interpolator")
        self.output = [0j]

    # Record the DAC sample of one edge
    def record(self, edge, valid, tdata):
        while len(self.output) < edge:
            self.output.append(0j)
        if valid:
            i, q = unpack_sample(tdata)
            self.output.append(power_amplifier(complex(i, q) / 32768 * self.drive))
        else:
            self.output.append(0j)

    # Interpolate the PA output at the delayed time
    def feedback(self, edge):
        position = edge - self.delay
        base = math.floor(position)
        fraction = position - base
        total = 0j
        for k in range(1 - self.half, self.half + 1):
            index = base + k
            if 0 <= index < len(self.output):
                total += self.output[index] * windowed_sinc(fraction - k, self.half)

        # Quantize to the receiver's 14 bits
        scale = 32768 / self.drive / 4
        i = clamp(round(total.real * scale), -8192, 8191)
        q = clamp(round(total.imag * scale), -8192, 8191)
        return pack_feedback(i, q)


class OfdmSource:
    """Random QPSK on a band of subcarriers, with a cyclic prefix."""

    def __init__(self, seed, rms=5000, size=64, used=20, prefix=16):
        self.random = random.Random(seed)
        self.size = size
        self.used = used
        self.prefix = prefix
        self.scale = rms * size / math.sqrt(2 * used)
        self.buffer = []

    def _symbol(self):
        bins = {}
        for k in list(range(1, self.used + 1)) + list(range(self.size - self.used, self.size)):
            bins[k] = complex(self.random.choice((-1, 1)), self.random.choice((-1, 1)))

        # Inverse DFT of the occupied bins
        samples = []
        for n in range(self.size):
            v = sum(b * cmath.exp(2j * math.pi * k * n / self.size) for k, b in bins.items())
            v *= self.scale / self.size
            samples.append((clamp(round(v.real), -32768, 32767), clamp(round(v.imag), -32768, 32767)))
        self.buffer = samples[-self.prefix:] + samples

    def next(self):
        if not self.buffer:
            self._symbol()
        return self.buffer.pop(0)
