# Modelled 8-phase ADC

import numpy as np

PHASES = 8
SAMPLE_RATE = 8.0e9
FULL_SCALE = 2048


class Adc:
    """Eight interleaved 12-bit sub-ADCs with per-phase mismatch and static nonlinearity.

    Input amplitudes are fractions of full scale. Per phase p the converter
    takes v at its own instant (8n + p) / fs + skew[p], and gives
    gain[p] * (v + a2[p] v^2 + a3[p] v^3) + offset[p] / 2048 + inl[p](code) + noise,
    rounded and clipped to 12 bits. skew is in seconds (positive is late),
    offset, inl and noise in LSBs. Everything random comes from the seed.
    """

    def __init__(self, seed=1, gain=None, offset=None, skew=None, a2=None, a3=None,
                 inl_amplitude=0.0, noise=0.0, sample_rate=SAMPLE_RATE):
        self.rng = np.random.default_rng(seed)
        self.sample_rate = sample_rate
        self.gain = self._per_phase(gain, 1.0)
        self.offset = self._per_phase(offset, 0.0)
        self.skew = self._per_phase(skew, 0.0)
        self.a2 = self._per_phase(a2, 0.0)
        self.a3 = self._per_phase(a3, 0.0)
        self.noise = noise
        self.inl = self._inl_pattern(inl_amplitude)

    @staticmethod
    def _per_phase(values, default):
        if values is None:
            return np.full(PHASES, default)
        values = np.asarray(values, dtype=float)
        if values.ndim == 0:
            return np.full(PHASES, float(values))
        if values.shape != (PHASES,):
            raise ValueError("per-phase values need eight entries")
        return values

    def _inl_pattern(self, amplitude):
        # Build a bow plus steps every 64 codes and a small sawtooth inside each 32-code segment.
        codes = np.arange(4096) - 2048
        pattern = np.zeros((PHASES, 4096))
        if amplitude == 0.0:
            return pattern
        u = codes / FULL_SCALE
        for p in range(PHASES):
            bow = 0.5 * np.sin(np.pi * u + self.rng.uniform(-0.5, 0.5))
            steps = np.repeat(self.rng.normal(0.0, 0.35, 64), 64)
            saw = 0.15 * ((codes & 31) - 15.5) / 16.0
            pattern[p] = amplitude * (bow + steps + saw)
        return pattern

    def analog(self, vectors, tones, start=0):
        """Input voltage at every phase's sampling instant, shape (vectors, 8)."""
        n = np.arange(start, start + vectors)[:, None]
        p = np.arange(PHASES)[None, :]
        time = (PHASES * n + p) / self.sample_rate + self.skew[None, :]
        v = np.zeros((vectors, PHASES))
        for amplitude, frequency, phase in tones:
            v += amplitude * np.sin(2 * np.pi * frequency * time + phase)
        return v

    def convert(self, v):
        u = v + self.a2 * v ** 2 + self.a3 * v ** 3
        level = self.gain * u * FULL_SCALE + self.offset
        if self.noise > 0.0:
            level = level + self.rng.normal(0.0, self.noise, level.shape)
        code = np.clip(np.floor(level + 0.5), -2048, 2047).astype(np.int64)
        inl = np.take_along_axis(self.inl.T, code + 2048, axis=0)
        level = level + inl
        return np.clip(np.floor(level + 0.5), -2048, 2047).astype(np.int64)

    def sample(self, vectors, tones, start=0):
        """12-bit codes of vectors start to start + vectors - 1, shape (vectors, 8).

        tones is a list of (amplitude, frequency in Hz, phase in radians).
        """
        return self.convert(self.analog(vectors, tones, start))


def coherent_frequency(target, record, sample_rate=SAMPLE_RATE):
    """Frequency near target with an odd whole number of cycles in a record of samples."""
    cycles = int(round(target * record / sample_rate))
    if cycles % 2 == 0:
        cycles += 1
    while np.gcd(cycles, record) != 1:
        cycles += 2
    return cycles * sample_rate / record, cycles


def figures(samples, cycles):
    """SFDR and SINAD (dB) of a coherent single-tone record, with the tone in bin cycles.

    DC is left out of both figures. SFDR is taken against the largest other bin.
    """
    samples = np.asarray(samples, dtype=float)
    record = samples.size
    spectrum = np.abs(np.fft.rfft(samples - samples.mean())) ** 2
    spectrum[0] = 0.0
    signal = spectrum[cycles]
    rest = spectrum.copy()
    rest[cycles] = 0.0
    sfdr = 10 * np.log10(signal / rest.max())
    sinad = 10 * np.log10(signal / rest.sum())
    return {"sfdr": sfdr, "sinad": sinad, "record": record}

