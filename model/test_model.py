# Reference model checks

import numpy as np
import pytest

import receiver
from channel import ChannelSettings, beats_frame, frame_beats, make_frame
from receiver import (ITERATIONS, Memories, WidthError, decide, decision_words, decode_frame, decoder_pass,
                      demap, front_pass, siso, transform)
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
    result = siso(systematic, parity)
    assert np.array_equal(result.extrinsic < 0, info == 1)
    assert np.all(result.extrinsic != 0)
    assert result.forward.shape == (20, STEPS, 8)


def test_wrapped_metrics_match_exact(rng):
    systematic = rng.choice([-254, 254], (30, STEPS)) + rng.integers(-3, 4, (30, STEPS))
    systematic = np.clip(systematic, -254, 254)
    parity = rng.choice([-127, 127], (30, STEPS))
    exact = siso(systematic, parity)
    wrapped = siso(systematic, parity, wrap=True)
    for name in ("extrinsic", "forward", "backward", "parity_llr", "tail_llr"):
        assert np.array_equal(getattr(exact, name), getattr(wrapped, name)), name


def test_noiseless_frame_decodes(rng):
    info = rng.integers(0, 2, (4, INFO_BITS))
    frame, _ = make_frame(info, ChannelSettings(ebn0_db=np.inf), rng)
    decided = decode_frame(frame)
    assert np.array_equal(decided, np.broadcast_to(info, decided.shape))


def loop_siso(systematic, parity):
    """P of every step and X + E of the tail steps by plain loops over the encoder equations."""
    def branches(state):
        s1, s2, s3 = state >> 2, (state >> 1) & 1, state & 1
        for u in (0, 1):
            feedback = u ^ s2 ^ s3
            yield u, feedback ^ s1 ^ s3, 4 * feedback + 2 * s1 + s2

    def metric(step, u, p):
        return (systematic[step] if u == 0 else 0) + (parity[step] if p == 0 else 0)

    def negated_distances(metrics):
        best = max(metrics)
        return [-min(best - value, 255) for value in metrics]

    low = -(1 << 40)
    start = [0] + [-512] * 7

    # Forward recursion, exact
    alpha = list(start)
    stored = []
    for step in range(STEPS):
        stored.append(negated_distances(alpha))
        following = [low] * 8
        for state in range(8):
            for u, p, target in branches(state):
                following[target] = max(following[target], alpha[state] + metric(step, u, p))
        alpha = following

    # Backward recursion with P, E and X + E
    beta = list(start)
    posterior = [0] * STEPS
    tail = []
    for step in reversed(range(STEPS)):
        b = negated_distances(beta)
        a = stored[step]
        best_parity = {0: low, 1: low}
        best_input = {0: low, 1: low}
        for state in range(8):
            for u, p, target in branches(state):
                ends = a[state] + b[target]
                best_parity[p] = max(best_parity[p], ends + metric(step, u, p))
                best_input[u] = max(best_input[u], ends + (parity[step] if p == 0 else 0))
        posterior[step] = best_parity[0] - best_parity[1]
        if step >= INFO_BITS:
            tail.insert(0, systematic[step] + best_input[0] - best_input[1])

        previous = [low] * 8
        for state in range(8):
            for u, p, target in branches(state):
                previous[state] = max(previous[state], beta[target] + metric(step, u, p))
        beta = previous
    return np.array(posterior), np.array(tail)


def code1_inputs(frame):
    """X and Lp of code 1 in the first iteration of frames."""
    memories = Memories.empty(frame.estimate_i.shape[:-2])
    front_pass(frame, memories, True)
    llr = memories.llr
    systematic = np.concatenate([llr[..., :INFO_BITS, 0], llr[..., 220:223, 0]], axis=-1)
    parity = np.concatenate([llr[..., :INFO_BITS, 1], llr[..., 220:223, 1]], axis=-1)
    return systematic, parity


def test_parity_llr_equals_loop_model(rng):
    info = rng.integers(0, 2, (3, INFO_BITS))
    frame, _ = make_frame(info, ChannelSettings(ebn0_db=4.5), rng)
    systematic, parity = code1_inputs(frame)
    systematic = np.concatenate([systematic, rng.integers(-254, 255, (2, STEPS))])
    parity = np.concatenate([parity, rng.integers(-127, 128, (2, STEPS))])
    result = siso(systematic, parity)
    print(f"P from {result.parity_llr.min()} to {result.parity_llr.max()}")
    for index in range(len(systematic)):
        posterior, tail = loop_siso(systematic[index].tolist(), parity[index].tolist())
        assert np.array_equal(result.parity_llr[index], posterior), f"P of input {index}"
        assert np.array_equal(result.tail_llr[index], tail), f"X + E of input {index}"


@pytest.mark.parametrize("ebn0_db", [np.inf, 40.0])
def test_noiseless_decisions_are_sent_bits(rng, ebn0_db):
    info = rng.integers(0, 2, (6, INFO_BITS))
    frame, _ = make_frame(info, ChannelSettings(ebn0_db=ebn0_db), rng)
    trace = []
    decode_frame(frame, trace=trace)
    sent = trellis_words(info)
    for iteration, step in enumerate(trace[:-1]):
        wrong = int((step.decisions != sent).sum())
        print(f"iteration {iteration + 1}: {wrong} decision bits differ from the sent bits")
        assert wrong == 0
    assert trace[-1].decisions is None


def test_ties_decide_zero():
    result = decoder_pass(np.zeros((WORDS, 3), dtype=np.int64), np.zeros((INFO_BITS, 2), dtype=np.int64),
                          True)
    for code in result.codes:
        assert np.all(code.parity_llr == 0) and np.all(code.tail_llr == 0)
    assert not decision_words(decide(result.extrinsic), result).any()


def test_last_iteration_writes_no_decisions(rng):
    info = rng.integers(0, 2, (2, INFO_BITS))
    memories = Memories.empty()
    traces = []
    for index in range(2):
        frame, _ = make_frame(info[index], ChannelSettings(ebn0_db=4.5), rng)
        traces.append([])
        decode_frame(frame, memories, traces[-1])
    assert len(traces[0]) == ITERATIONS
    assert np.array_equal(traces[1][0].llr_decisions, traces[0][-2].decisions)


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
    assert receiver.PEAKS["parity P"] < 1024
    assert receiver.PEAKS["tail X + E"] < 2048


def test_width_check_fires():
    with pytest.raises(WidthError):
        receiver.check_width("probe", np.array([1 << 17]), 18)
