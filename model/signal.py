# GFSK test signals and ADC words

import numpy as np

# Band and modulation
SAMPLE_RATE = 128e6
SYMBOL_SAMPLES = 128
LO_CHANNEL = 39
BT = 0.5
MOD_INDEX = 0.32


def preamble_bits(sync_word):
    """Four alternating bits whose last differs from the sync word's first bit (bit 63)."""
    first = (sync_word >> 63) & 1
    return [first, 1 - first, first, 1 - first]


def sync_bits(sync_word):
    return [(sync_word >> (63 - n)) & 1 for n in range(64)]


def packet_bits(sync_word, payload):
    """Access code (preamble and sync word, bit 63 first) followed by the payload bits."""
    return preamble_bits(sync_word) + sync_bits(sync_word) + [int(bit) & 1 for bit in payload]


def random_sync_word(rng):
    # Draw until balanced so that the word looks like a real access code
    while True:
        word = int(rng.integers(0, 1 << 63)) | (int(rng.integers(0, 2)) << 63)
        if 28 <= bin(word).count("1") <= 36:
            return word


def _gaussian_step_table(sigma):
    # Step response of the Gaussian pulse-shaping filter, in symbols
    grid = np.linspace(-8 * sigma, 8 * sigma, 16001)
    density = np.exp(-0.5 * (grid / sigma) ** 2)
    step = np.cumsum(density)
    step = (step - step[0]) / (step[-1] - step[0])
    return grid, step


SIGMA = np.sqrt(np.log(2)) / (2 * np.pi * BT)
STEP_GRID, STEP_TABLE = _gaussian_step_table(SIGMA)


def _pulse(tau):
    # Rectangular symbol of one symbol length through the Gaussian filter
    return np.interp(tau, STEP_GRID, STEP_TABLE) - np.interp(tau - 1.0, STEP_GRID, STEP_TABLE)


class Transmitter:
    """One GFSK burst: bits start at symbol start + offset (in 1 us frames) on a channel."""

    def __init__(self, bits, channel, start=0, offset=0.0, cfo_hz=0.0, amplitude=64.0, phase=0.0):
        self.bits = np.asarray(bits, dtype=np.int64)
        self.channel = channel
        self.start = start
        self.offset = offset
        self.cfo_hz = cfo_hz
        self.amplitude = amplitude
        self.phase = phase

    def baseband(self, num_samples):
        time = np.arange(num_samples) / SYMBOL_SAMPLES
        first = self.start + self.offset
        symbols = 2 * self.bits - 1
        count = len(symbols)

        # Filtered frequency, in units of the peak deviation
        frequency = np.zeros(num_samples)
        nearest = np.floor(time - first).astype(np.int64)
        for delta in range(-3, 4):
            index = nearest + delta
            inside = (index >= 0) & (index < count)
            frequency[inside] += symbols[index[inside]] * _pulse(time[inside] - first - index[inside])

        # Integrate phase and gate the burst
        phase = np.pi * MOD_INDEX * np.cumsum(frequency) / SYMBOL_SAMPLES
        carrier = 2 * np.pi * ((self.channel - LO_CHANNEL) * 1e6 + self.cfo_hz) * np.arange(num_samples) / SAMPLE_RATE
        signal = self.amplitude * np.exp(1j * (carrier + phase + self.phase))
        on = (time >= first) & (time < first + count)
        return np.where(on, signal, 0)


def noise(num_samples, snr_db, amplitude, rng):
    """Complex Gaussian noise at snr_db in the 1 MHz channel (Es/N0) for a burst of this amplitude."""
    variance = SYMBOL_SAMPLES * amplitude ** 2 / 10 ** (snr_db / 10)
    scale = np.sqrt(variance / 2)
    return scale * (rng.standard_normal(num_samples) + 1j * rng.standard_normal(num_samples))


def quantize(samples, dc=0j):
    """Round to 8-bit two's complement with an ADC offset (complex, in LSB)."""
    samples = np.asarray(samples) + dc
    sample_i = np.clip(np.round(samples.real), -128, 127).astype(np.int64)
    sample_q = np.clip(np.round(samples.imag), -128, 127).astype(np.int64)
    return sample_i, sample_q


def pack_words(sample_i, sample_q):
    """Two samples a word: I0 [7:0], Q0 [15:8], I1 [23:16], Q1 [31:24]."""
    sample_i = np.asarray(sample_i, dtype=np.int64) & 0xFF
    sample_q = np.asarray(sample_q, dtype=np.int64) & 0xFF
    words = sample_i[0::2] | (sample_q[0::2] << 8) | (sample_i[1::2] << 16) | (sample_q[1::2] << 24)
    return words.astype(np.uint32)


def adc_stream(num_frames, transmitters, snr_db=None, dc=0j, rng=None):
    """ADC words of num_frames 1 us frames; noise is set against the first transmitter."""
    rng = np.random.default_rng() if rng is None else rng
    num_samples = num_frames * SYMBOL_SAMPLES
    samples = np.zeros(num_samples, dtype=complex)
    for transmitter in transmitters:
        samples += transmitter.baseband(num_samples)
    if snr_db is not None:
        samples += noise(num_samples, snr_db, transmitters[0].amplitude, rng)
    return pack_words(*quantize(samples, dc))


def interferer(wanted, spacing_mhz, ratio_db, bits, offset=0.0, phase=0.0):
    """Second transmitter spacing_mhz channels from the wanted one, ratio_db above it in power."""
    return Transmitter(bits, wanted.channel + spacing_mhz, wanted.start, offset, 0.0,
                       wanted.amplitude * 10 ** (ratio_db / 20), phase)
