# Rake channel and front end

from dataclasses import dataclass

import numpy as np

from turbo_code import CHIPS, INFO_BITS, SYMBOLS, symbol_bits, symbol_chips, trellis_words

FINGERS = 3
BEATS_PER_SYMBOL = 1 + FINGERS * CHIPS // 4
ESTIMATE_UNIT = 8
SAMPLE_LIMIT = 127


@dataclass
class Frame:
    """One frame as the front end delivers it.

    Chips are (..., 3, 96, 64) and estimates (..., 3, 96), indexed by finger,
    symbol and chip, in 8-bit two's complement values. lock holds the lock
    bit of every finger and symbol (..., 3, 96), 1 for locked, and is all 1
    when it is not given.
    """
    chips_i: np.ndarray
    chips_q: np.ndarray
    estimate_i: np.ndarray
    estimate_q: np.ndarray
    lock: np.ndarray = None

    def __post_init__(self):
        if self.lock is None:
            self.lock = np.ones(np.shape(self.estimate_i), dtype=np.int64)


@dataclass
class ChannelSettings:
    ebn0_db: float = 4.0
    finger_power: tuple = (0.5, 0.3, 0.2)
    agc_rms: float = 24.0
    drift_phase: float = 0.6
    drift_amplitude: float = 0.2
    estimate_phase_error: float = 0.25
    estimate_amplitude_error: float = 0.15
    estimate_noise: float = 0.25


def saturate(values, limit=SAMPLE_LIMIT):
    return np.clip(values, -limit, limit)


def quantize(values):
    return saturate(np.floor(values + 0.5).astype(np.int64))


def finger_gains(rng, settings, batch=()):
    """Complex gain (..., 3, 96) of every finger and symbol, total power 1."""
    power = np.asarray(settings.finger_power, dtype=float)
    power = power / power.sum()
    shape = batch + (FINGERS, 1)
    phase = rng.uniform(-np.pi, np.pi, shape)
    phase_step = rng.uniform(-settings.drift_phase, settings.drift_phase, shape)
    amplitude_step = rng.uniform(-settings.drift_amplitude, settings.drift_amplitude, shape)

    # Drift linearly over the frame around the mean gain
    position = np.arange(SYMBOLS) / (SYMBOLS - 1) - 0.5
    amplitude = np.sqrt(power)[:, None] * (1 + amplitude_step * position)
    return amplitude * np.exp(1j * (phase + phase_step * position))


def noise_sigma(ebn0_db, total_power=1.0):
    """Noise standard deviation per I or Q sample for Eb/N0 over all fingers."""
    if np.isinf(ebn0_db):
        return 0.0
    bit_energy = total_power * CHIPS * SYMBOLS / INFO_BITS
    return np.sqrt(bit_energy / (2 * 10 ** (ebn0_db / 10)))


def transmit(info):
    """Chips (..., 96, 64) of +1 and -1 for information bits (..., 220)."""
    return symbol_chips(symbol_bits(trellis_words(info)))


def receive(chips, gains, settings, rng):
    """Rake fingers, noise, AGC and quantization.

    Returns the quantized I and Q chips (..., 3, 96, 64), the AGC scale (...)
    and the coarse estimates (..., 3, 96) in the units of the stored
    correlation estimates.
    """
    sigma = noise_sigma(settings.ebn0_db)
    signal = gains[..., None] * chips[..., None, :, :]
    received_i = signal.real + sigma * rng.standard_normal(signal.shape)
    received_q = signal.imag + sigma * rng.standard_normal(signal.shape)

    # Scale every frame to the same RMS over all fingers
    power = (received_i ** 2 + received_q ** 2).mean(axis=(-3, -2, -1)) / 2
    scale = settings.agc_rms / np.sqrt(power)
    scale_chips = scale[..., None, None, None]
    chips_i = quantize(scale_chips * received_i)
    chips_q = quantize(scale_chips * received_q)

    # A chip of gain g correlates to C = 64 g, so a stored estimate of 8 g
    true_estimate = ESTIMATE_UNIT * scale[..., None, None] * gains
    shape = gains.shape[:-1] + (1,)
    bias = (1 + settings.estimate_amplitude_error * rng.standard_normal(shape)) \
        * np.exp(1j * settings.estimate_phase_error * rng.standard_normal(shape))
    spread = settings.estimate_noise * ESTIMATE_UNIT * scale[..., None, None] / np.sqrt(FINGERS)
    estimate = true_estimate * bias \
        + spread * (rng.standard_normal(gains.shape) + 1j * rng.standard_normal(gains.shape))
    frame = Frame(chips_i, chips_q, quantize(estimate.real), quantize(estimate.imag))
    return frame, scale, true_estimate


def make_frame(info, settings, rng):
    """Send info (..., 220) over a new channel draw. Returns the frame and its gains."""
    info = np.asarray(info, dtype=np.int64)
    gains = finger_gains(rng, settings, info.shape[:-1])
    frame, _, _ = receive(transmit(info), gains, settings, rng)
    return frame, gains


def _byte(value):
    return int(value) & 0xFF


def frame_beats(frame, lock=None):
    """West beats of one frame as 68-bit values {0, first, kind, data}.

    The estimate beats carry the frame's lock bits, or lock, three bits, in
    every estimate beat when it is given.
    """
    beats = []
    for symbol in range(SYMBOLS):
        if lock is None:
            data = 0
            for finger in range(FINGERS):
                data |= (int(frame.lock[finger, symbol]) & 1) << (48 + finger)
        else:
            data = lock << 48
        for finger in range(FINGERS):
            data |= _byte(frame.estimate_i[finger, symbol]) << (16 * finger)
            data |= _byte(frame.estimate_q[finger, symbol]) << (16 * finger + 8)
        beats.append((int(symbol == 0) << 66) | data)

        for finger in range(FINGERS):
            for beat in range(CHIPS // 4):
                data = 0
                for lane in range(4):
                    chip = 4 * beat + lane
                    data |= _byte(frame.chips_i[finger, symbol, chip]) << (16 * lane)
                    data |= _byte(frame.chips_q[finger, symbol, chip]) << (16 * lane + 8)
                beats.append(((finger + 1) << 64) | data)
    return beats


def _signed_byte(value):
    return value - 256 if value >= 128 else value


def beats_frame(beats):
    """Frame from its 4,704 west beats, the inverse of frame_beats."""
    assert len(beats) == SYMBOLS * BEATS_PER_SYMBOL
    chips_i = np.zeros((FINGERS, SYMBOLS, CHIPS), dtype=np.int64)
    chips_q = np.zeros_like(chips_i)
    estimate_i = np.zeros((FINGERS, SYMBOLS), dtype=np.int64)
    estimate_q = np.zeros_like(estimate_i)
    lock = np.zeros_like(estimate_i)
    for position, value in enumerate(beats):
        symbol, offset = divmod(position, BEATS_PER_SYMBOL)
        kind = (value >> 64) & 3
        first = (value >> 66) & 1
        assert first == (position == 0)
        data = value & ((1 << 64) - 1)
        if offset == 0:
            assert kind == 0
            for finger in range(FINGERS):
                estimate_i[finger, symbol] = _signed_byte((data >> (16 * finger)) & 0xFF)
                estimate_q[finger, symbol] = _signed_byte((data >> (16 * finger + 8)) & 0xFF)
                lock[finger, symbol] = (data >> (48 + finger)) & 1
            continue

        finger, beat = divmod(offset - 1, CHIPS // 4)
        assert kind == finger + 1
        for lane in range(4):
            chips_i[finger, symbol, 4 * beat + lane] = _signed_byte((data >> (16 * lane)) & 0xFF)
            chips_q[finger, symbol, 4 * beat + lane] = _signed_byte((data >> (16 * lane + 8)) & 0xFF)
    return Frame(chips_i, chips_q, estimate_i, estimate_q, lock)
