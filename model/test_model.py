# Reference model checks

import numpy as np
import pytest

import receiver
from channel import ChannelSettings, beats_frame, frame_beats, make_frame
from receiver import WidthError, decode_frame, demap, siso, transform
from turbo_code import (CODED_BITS, FIELD_USED, INFO_BITS, PI, POSITION_BIT, STEPS, WALSH, WORDS,
                        coded_bit_index, rsc_encode, symbol_chips, trellis_words,
                        walsh_index)


@pytest.fixture
def rng():
    return np.random.default_rng(77)


def test_turbo_interleaver_is_permutation():
    assert sorted(PI.tolist()) == list(range(INFO_BITS))
    spread = min(abs(int(PI[i]) - int(PI[j])) + abs(i - j)
                 for i in range(INFO_BITS) for j in range(i + 1, min(i + 24, INFO_BITS)))
    assert spread == 20


def test_coded_bit_index_is_permutation():
    indices = [coded_bit_index(word, field)
               for word in range(WORDS) for field in range(3) if FIELD_USED[word, field]]
    assert sorted(indices) == list(range(CODED_BITS))


def test_channel_interleaver_is_permutation():
    assert sorted(POSITION_BIT.tolist()) == list(range(CODED_BITS))


def test_encoder_terminates(rng):
    info = rng.integers(0, 2, (50, INFO_BITS))
    _, _, _, state = rsc_encode(info)
    assert np.all(state == 0)


def test_symbol_chips_match_walsh_rows(rng):
    bits = rng.integers(0, 2, (96, 7))
    chips = symbol_chips(bits)
    sums = chips @ WALSH.T
    index = walsh_index(bits)
    assert np.array_equal(sums[np.arange(96), index], 64 * (1 - 2 * bits[:, 6]))
    assert np.count_nonzero(sums) == 96


def test_transform_equals_direct_sum(rng):
    combined = rng.integers(-2047, 2048, (200, 64))
    combined[0] = 2047
    combined[1] = -2047
    assert np.array_equal(transform(combined), combined @ WALSH.T)


def test_demapper_equals_metric_search(rng):
    correlations = rng.integers(-5000, 5000, (300, 64))
    llrs = demap(correlations)
    metrics = np.concatenate([correlations, -correlations], axis=-1)
    symbol = np.arange(128)
    for bit in range(7):
        clear = metrics[:, ((symbol >> bit) & 1) == 0].max(axis=-1)
        set_ = metrics[:, ((symbol >> bit) & 1) == 1].max(axis=-1)
        expected = np.clip((clear - set_) >> 5, -127, 127)
        assert np.array_equal(llrs[:, bit], expected)


def codeword_inputs(words, magnitude):
    """X and Lp of code 1 for a noiseless codeword, positive for 0."""
    llr = magnitude * (1 - 2 * words)
    systematic = np.concatenate([llr[..., :INFO_BITS, 0], llr[..., 220:223, 0]], axis=-1)
    parity = np.concatenate([llr[..., :INFO_BITS, 1], llr[..., 220:223, 1]], axis=-1)
    return systematic, parity


@pytest.mark.parametrize("magnitude", [20, 127])
def test_siso_returns_codeword_signs(rng, magnitude):
    info = rng.integers(0, 2, (20, INFO_BITS))
    systematic, parity = codeword_inputs(trellis_words(info), magnitude)
    extrinsic, forward, _ = siso(systematic, parity)
    assert np.array_equal(extrinsic < 0, info == 1)
    assert np.all(extrinsic != 0)
    assert forward.shape == (20, STEPS, 8)


def test_wrapped_metrics_match_exact(rng):
    systematic = rng.choice([-254, 254], (30, STEPS)) + rng.integers(-3, 4, (30, STEPS))
    systematic = np.clip(systematic, -254, 254)
    parity = rng.choice([-127, 127], (30, STEPS))
    exact = siso(systematic, parity)
    wrapped = siso(systematic, parity, wrap=True)
    for first, second in zip(exact, wrapped):
        assert np.array_equal(first, second)


def test_noiseless_frame_decodes(rng):
    info = rng.integers(0, 2, (4, INFO_BITS))
    frame, _ = make_frame(info, ChannelSettings(ebn0_db=np.inf), rng)
    decided = decode_frame(frame)
    assert np.array_equal(decided, np.broadcast_to(info, decided.shape))


def test_beats_round_trip(rng):
    info = rng.integers(0, 2, INFO_BITS)
    frame, _ = make_frame(info, ChannelSettings(ebn0_db=3.0), rng)
    copy = beats_frame(frame_beats(frame))
    for name in ("chips_i", "chips_q", "estimate_i", "estimate_q"):
        assert np.array_equal(getattr(copy, name), getattr(frame, name))


@pytest.mark.parametrize("ebn0_db", [np.inf, 40.0, 6.0, 2.0, -2.0])
def test_widths_hold(rng, ebn0_db):
    receiver.PEAKS.clear()
    info = rng.integers(0, 2, (8, INFO_BITS))
    frame, _ = make_frame(info, ChannelSettings(ebn0_db=ebn0_db), rng)
    decode_frame(frame)
    assert receiver.PEAKS["combiner sum"] < 1 << 17
    assert receiver.PEAKS["transform R"] < 1 << 17
    assert receiver.PEAKS["weight h"] <= 127
    assert receiver.PEAKS["forward metric spread"] < 2048
    assert receiver.PEAKS["backward metric spread"] < 2048
    assert receiver.PEAKS["extrinsic E"] < 2048


def test_width_check_fires():
    with pytest.raises(WidthError):
        receiver.check_width("probe", np.array([1 << 17]), 18)
