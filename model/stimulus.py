import math

import numpy as np

import havel_model as hm


PULSE_WIDTH = 0.5   # Gaussian pulse sigma, chips
PULSE_REACH = 3     # samples either side of a pulse centre


def offset_from_ppm(ppm):
    return int(round(ppm * 1e-6 * (1 << 30)))


def polarities(seed, count):
    generator = np.random.default_rng(seed)
    return [int(byte) for byte in generator.integers(0, 256, count)]


class Channel:
    """Paths at whole-chip delays with complex gains; the first path is the main one."""

    def __init__(self, delays, amplitudes, phases):
        self.delays = list(delays)
        self.amplitudes = list(amplitudes)
        self.phases = list(phases)

    def gains(self):
        return [a * np.exp(2j * np.pi * p) for a, p in zip(self.amplitudes, self.phases)]

    def relative_phase(self, path):
        turns = (self.phases[path] - self.phases[0]) % 1.0
        return int(round(turns * 65536)) & 0xFFFF


class Transmission:
    """One STS as sent; chip0_sample is the input sample of chip 0 at the correlator's tap 0."""

    def __init__(self, registers, pol_bytes, chip0_sample, carrier_phase, channel):
        self.cfg = hm.decode_config(registers)
        self.pol_bytes = pol_bytes
        self.chip0_sample = chip0_sample
        self.carrier_phase = carrier_phase
        self.channel = channel

    def pulses(self):
        cfg = self.cfg
        per_segment = hm.pulses_per_segment(cfg)
        chips = []
        signs = []
        for g in range(cfg["nseg"]):
            first = 4 * hm.segment_start(cfg, g)
            for n_pulse in range(per_segment):
                pulse = g * per_segment + n_pulse
                bit = (self.pol_bytes[pulse // 8] >> (pulse % 8)) & 1
                chips.append(first + n_pulse * cfg["spacing"])
                signs.append(1.0 if bit else -1.0)
        return np.array(chips, dtype=np.float64), np.array(signs)


def received(length, transmissions, eps, amplitude, noise, seed, noise_break=None):
    """Complex baseband at the ADC, one value per input sample, before quantization.

    The noise of the first noise_break samples is drawn as for a signal of
    that length, so that STSs added to the end of a case leave the lanes of
    the earlier ones as they were.
    """
    generator = np.random.default_rng(seed)
    signal = np.zeros(length, dtype=np.complex128)
    for sts in transmissions:
        chips, signs = sts.pulses()
        nc = sts.cfg["nc"]
        for delay, gain in zip(sts.channel.delays, sts.channel.gains()):
            centre = sts.chip0_sample + (chips + delay) * (1 + eps)
            nearest = np.floor(centre).astype(np.int64)
            for step in range(-PULSE_REACH, PULSE_REACH + 1):
                index = nearest + step
                keep = (index >= 0) & (index < length)
                distance = index[keep] - centre[keep]
                shape = np.exp(-distance ** 2 / (2 * PULSE_WIDTH ** 2))
                turns = sts.carrier_phase + nc * eps * (index[keep] - sts.chip0_sample) / (1 + eps)
                np.add.at(signal, index[keep], amplitude * gain * signs[keep] * shape * np.exp(2j * np.pi * turns))
    head = length if noise_break is None else min(noise_break, length)
    real = generator.standard_normal(head)
    imaginary = generator.standard_normal(head)
    if head < length:
        real = np.concatenate([real, generator.standard_normal(length - head)])
        imaginary = np.concatenate([imaginary, generator.standard_normal(length - head)])
    signal += noise * (real + 1j * imaginary)
    return signal


def quantize(values):
    return np.clip(np.round(values), -32, 31).astype(np.int64)


def lane_words(signal, q_shift, ramp_words):
    """I and Q lane words; Q word w + q_shift carries the Q samples of I word w."""
    words = len(signal) // 4
    i_samples = quantize(signal.real[:4 * words])
    q_time = quantize(signal.imag[:4 * words])
    q_samples = np.zeros_like(q_time)
    if q_shift >= 0:
        q_samples[4 * q_shift:] = q_time[:len(q_time) - 4 * q_shift]
    else:
        q_samples[:4 * q_shift] = q_time[-4 * q_shift:]
    i_words = hm.pack_samples(i_samples)
    q_words = hm.pack_samples(q_samples)

    # Ramp pattern for the pairing procedure
    count = np.arange(ramp_words, dtype=np.int64)
    i_words[:ramp_words] = count & 0xFFFFFF
    q_words[:ramp_words] = (count - q_shift) & 0xFFFFFF
    return i_words, q_words


def channel_errors(result, channel, chip0_offset=0, phase_tolerance=2048, amplitude_tolerance=0.25):
    """Differences between the CIR and the channel, for chip 0 chip0_offset words late."""
    errors = []
    shift = -4 * chip0_offset
    taps = result["config"]["taps"]
    values = []
    for word in result["cir"]:
        i = hm.wrap(word & 0xFFFFFFFF, 32)
        q = hm.wrap(word >> 32, 32)
        values.append(complex(i, q))
    values = np.array(values)
    expected = [d + shift for d in channel.delays if 0 <= d + shift < taps]
    strongest = sorted(np.argsort(-np.abs(values))[:len(expected)].tolist())
    if strongest != sorted(expected):
        errors.append(f"strongest taps {strongest}, channel {sorted(expected)}")
        return errors
    main = channel.delays[0] + shift
    if main not in expected:
        return errors
    reference = values[main]
    for path, delay in enumerate(channel.delays):
        tap = delay + shift
        if tap not in expected or path == 0:
            continue
        ratio = values[tap] / reference
        amplitude = channel.amplitudes[path] / channel.amplitudes[0]
        turns = math.atan2(ratio.imag, ratio.real) / (2 * math.pi)
        phase = int(round(turns * 65536)) & 0xFFFF
        difference = hm.wrap(phase - channel.relative_phase(path), 16)
        if abs(difference) > phase_tolerance:
            errors.append(f"tap {tap} phase {phase}, channel {channel.relative_phase(path)}")
        if abs(abs(ratio) - amplitude) > amplitude_tolerance * amplitude:
            errors.append(f"tap {tap} amplitude {abs(ratio):.3f}, channel {amplitude:.3f}")
    return errors
