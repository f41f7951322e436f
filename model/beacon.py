import math

import numpy as np

from otranto_model import BCH1, BCH2, FRAME_SYNC_NORMAL, FRAME_SYNC_TEST, bits_to_int, int_to_bits

SAMPLE_RATE = 204800
BIT_RATE = 400
BIT_SAMPLES = SAMPLE_RATE // BIT_RATE
PREAMBLE_SAMPLES = SAMPLE_RATE * 160 // 1000
MODULATION_INDEX = 1.1
BIN_HZ = 200.0


def message_bits(rng, long_message=True, self_test=False, pdf1=None, pdf2=None):
    """bits 1 to 144 (long) or 112 (short), index 0 holding bit 1"""
    if pdf1 is None:
        pdf1 = rng.getrandbits(60)
    data1 = (int(long_message) << 60) | (pdf1 & ((1 << 60) - 1))
    bits = [1] * 15
    bits += list(FRAME_SYNC_TEST if self_test else FRAME_SYNC_NORMAL)
    bits += int_to_bits(BCH1.encode(data1), 82)
    if long_message:
        if pdf2 is None:
            pdf2 = rng.getrandbits(26)
        bits += int_to_bits(BCH2.encode(pdf2), 38)
    else:
        bits += int_to_bits(rng.getrandbits(6), 6)
    return bits


def flip(bits, positions):
    """flips message bits by their 1-based bit number"""
    out = list(bits)
    for position in positions:
        if position == 25:
            raise ValueError("the format flag must not be flipped")
        out[position - 1] ^= 1
    return out


def burst_phase(bits):
    """biphase-L phase per sample, after the unmodulated preamble"""
    halves = []
    for b in bits:
        first = MODULATION_INDEX if b else -MODULATION_INDEX
        halves += [first, -first]
    modulated = np.repeat(np.array(halves), BIT_SAMPLES // 2)
    return np.concatenate([np.zeros(PREAMBLE_SAMPLES), modulated])


def burst_samples(bits):
    return PREAMBLE_SAMPLES + len(bits) * BIT_SAMPLES


def add_carrier(signal, start, length, frequency, amplitude, phase=0.0, modulation=None):
    """adds amplitude*exp(j(2 pi f t + phase + modulation)) from sample start"""
    end = min(start + length, len(signal))
    if end <= start:
        return
    n = np.arange(end - start)
    angle = 2 * math.pi * frequency * n / SAMPLE_RATE + phase
    if modulation is not None:
        angle = angle + modulation[:end - start]
    signal[start:end] += amplitude * np.exp(1j * angle)


def add_beacon(signal, start, frequency, amplitude, bits, phase=0.0):
    length = burst_samples(bits)
    add_carrier(signal, start, length, frequency, amplitude, phase, burst_phase(bits))
    return length


def quantize(signal, noise, rng_seed):
    rng = np.random.default_rng(rng_seed)
    noisy = signal + noise * (rng.standard_normal(len(signal)) + 1j * rng.standard_normal(len(signal)))
    i = np.clip(np.round(noisy.real), -32768, 32767).astype(np.int64)
    q = np.clip(np.round(noisy.imag), -32768, 32767).astype(np.int64)
    return i, q


def bin_frequency(m, eighths=0):
    return (m + eighths / 8.0) * BIN_HZ


def pdf_fields(bits):
    """pdf-1 data and pdf-2 data of a clean message, for checks"""
    return bits_to_int(bits[24:85]), bits_to_int(bits[106:132]) if len(bits) == 144 else None
