# Reference model checks


import numpy as np
import pytest

import make_cases
import receiver
from channel import ChannelSettings, Frame, beats_frame, frame_beats, make_frame
from receiver import (ITERATIONS, Memories, WidthError, combine, decide, decided_symbols, decision_words,
                      decode_frame, decoder_pass, demap, front_pass, siso, stored_estimate, transform)
from turbo_code import (CODED_BITS, FIELD_USED, INFO_BITS, PI, POSITION_BIT, STEPS, SYMBOL_FIELD, SYMBOL_WORD,
                        WALSH, WORDS, coded_bit_index, rsc_encode, symbol_chips, trellis_words,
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
    frame.lock = rng.integers(0, 2, (3, 96))
    copy = beats_frame(frame_beats(frame))
    for name in ("chips_i", "chips_q", "estimate_i", "estimate_q", "lock"):
        assert np.array_equal(getattr(copy, name), getattr(frame, name)), name


def test_lock_bits_in_estimate_beats(rng):
    info = rng.integers(0, 2, INFO_BITS)
    frame, _ = make_frame(info, ChannelSettings(ebn0_db=3.0), rng)
    assert np.all(frame.lock == 1)
    frame.lock = rng.integers(0, 2, (3, 96))
    beats = frame_beats(frame)
    for symbol in range(96):
        beat = beats[49 * symbol]
        assert (beat >> 64) & 3 == 0
        assert (beat >> 51) & 0x1FFF == 0
        for finger in range(3):
            assert (beat >> (48 + finger)) & 1 == frame.lock[finger, symbol]

    # Send three fixed lock bits, as the front pass vectors do
    fixed = frame_beats(frame, 0b101)
    assert all((fixed[49 * symbol] >> 48) & 7 == 0b101 for symbol in range(96))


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


# Finger-lock revision

def random_frame(rng, lock=None):
    """Frame of random chips and coarse estimates, locked unless lock is given."""
    chips_i = rng.integers(-40, 41, (3, 96, 64))
    chips_q = rng.integers(-40, 41, (3, 96, 64))
    estimate_i = rng.integers(-127, 128, (3, 96))
    estimate_q = rng.integers(-127, 128, (3, 96))
    return Frame(chips_i, chips_q, estimate_i, estimate_q, lock)


def later_pass(frame, decisions, finger_lock):
    """Trace of a front pass of iterations 2 to 6 under the given decision bits."""
    memories = Memories.empty()
    memories.decisions = decisions
    trace = []
    front_pass(frame, memories, False, trace, finger_lock)
    return trace[0], memories


def dr15_frame(rng):
    """Frame and decision bits with the DR-15 correlations on finger 1, lock clear on symbol 41."""
    decisions = trellis_words(rng.integers(0, 2, INFO_BITS))
    index, sign = decided_symbols(decisions)
    lock = np.ones((3, 96), dtype=np.int64)
    lock[1, 41] = 0
    frame = random_frame(rng, lock)
    for symbol, target in make_cases.DR15_SUMS.items():
        reference = sign[symbol] * WALSH[index[symbol]]
        frame.chips_i[1, symbol] = make_cases.force_sum(frame.chips_i[1, symbol], reference, target)
        frame.chips_q[1, symbol] = make_cases.force_sum(frame.chips_q[1, symbol], reference, target)
    return frame, decisions


def test_lock_dr15_numbers(rng):
    frame, decisions = dr15_frame(rng)
    step, _ = later_pass(frame, decisions, True)
    for sums, stored, weight in ((step.sums_i, step.estimate_i, step.weight_i),
                                 (step.sums_q, step.estimate_q, step.weight_q)):
        print(f"raw {stored_estimate(sums[1, 39:44]).tolist()}, stored {stored[1, 39:44].tolist()}, "
              f"weights {weight[1, 39:44].tolist()}")
        assert stored_estimate(sums[1, 39:44]).tolist() == [20, 20, -127, 20, 20]
        assert stored[1, 39:44].tolist() == [20, 20, 20, 20, 20]
        assert weight[1, 40] == 20 and weight[1, 42] == 20
        assert weight[1, 41] == 0

    # The base smooths the raw -127 into its neighbours
    step, _ = later_pass(frame, decisions, False)
    for weight in (step.weight_i, step.weight_q):
        assert weight[1, 40] == -17 and weight[1, 42] == -17
        assert weight[1, 41] == -54


def test_lock_flawed_rule_is_caught(rng, monkeypatch):
    frame, decisions = dr15_frame(rng)
    monkeypatch.setattr(receiver, "held_estimates", make_cases.flawed_estimates)
    step, _ = later_pass(frame, decisions, True)
    assert step.estimate_i[1, 41] == -127
    assert step.weight_i[1, 40] == -17 and step.weight_i[1, 42] == -17
    assert step.weight_i[1, 41] == 0


def test_lock_edges(rng):
    lock = np.ones((3, 96), dtype=np.int64)
    lock[0, 0] = lock[1, 0] = lock[1, 95] = lock[2, 95] = 0
    frame = random_frame(rng, lock)
    decisions = trellis_words(rng.integers(0, 2, INFO_BITS))
    step, _ = later_pass(frame, decisions, True)
    for sums, stored, weight in ((step.sums_i, step.estimate_i, step.weight_i),
                                 (step.sums_q, step.estimate_q, step.weight_q)):
        raw = stored_estimate(sums)
        print(f"raw c(0) {raw[:, 0].tolist()}, c(94) {raw[:, 94].tolist()}, c(95) {raw[:, 95].tolist()}")
        for finger in (0, 1):
            assert raw[finger, 0] != 0
            assert stored[finger, 0] == 0
            assert weight[finger, 0] == 0
            assert weight[finger, 1] == (2 * stored[finger, 1] + stored[finger, 2]) >> 2
        for finger in (1, 2):
            assert raw[finger, 95] != raw[finger, 94]
            assert stored[finger, 95] == stored[finger, 94] == raw[finger, 94]
            assert weight[finger, 95] == 0
            assert weight[finger, 94] == (stored[finger, 93] + 3 * stored[finger, 94]) >> 2
        assert np.array_equal(stored[:, 1:95], raw[:, 1:95])
        assert np.array_equal(stored[2, :95], raw[2, :95]) and np.array_equal(stored[0, 1:], raw[0, 1:])


def test_lock_hold_chains(rng):
    lock = np.ones((3, 96), dtype=np.int64)
    lock[2, 0:3] = 0
    lock[2, 50:54] = 0
    frame = random_frame(rng, lock)
    decisions = trellis_words(rng.integers(0, 2, INFO_BITS))
    step, _ = later_pass(frame, decisions, True)
    raw = stored_estimate(step.sums_i[2])
    stored = step.estimate_i[2]
    assert stored[0:3].tolist() == [0, 0, 0]
    assert stored[50:54].tolist() == [raw[49]] * 4
    assert raw[49] not in (raw[50], raw[51], raw[52], raw[53])
    assert step.weight_i[2, 49] == (raw[48] + 3 * raw[49]) >> 2
    assert step.weight_i[2, 54] == (raw[49] + 2 * raw[54] + raw[55]) >> 2


def test_finger_unlocked_everywhere(rng):
    info = rng.integers(0, 2, INFO_BITS)
    frame, _ = make_frame(info, ChannelSettings(ebn0_db=6.0), rng)
    frame.lock[2] = 0
    trace = []
    decided = decode_frame(frame, trace=trace, finger_lock=True)
    print(f"bit errors by iteration {(decided != info).sum(axis=-1).tolist()}")
    for iteration, step in enumerate(trace):
        assert not step.weight_i[2].any() and not step.weight_q[2].any(), f"iteration {iteration + 1}"
        assert step.weight_i[:2].any()
        if iteration > 0:
            assert not step.estimate_i[2].any() and not step.estimate_q[2].any(), f"iteration {iteration + 1}"
            assert stored_estimate(step.sums_i[2]).any()


def test_all_fingers_unlocked_on_one_symbol(rng):
    info = rng.integers(0, 2, INFO_BITS)
    frame, _ = make_frame(info, ChannelSettings(ebn0_db=40.0), rng)
    frame.lock[:, 57] = 0
    trace = []
    decided = decode_frame(frame, trace=trace, finger_lock=True)
    fields = (SYMBOL_WORD[57], SYMBOL_FIELD[57])
    for iteration, step in enumerate(trace):
        combined = combine(frame.chips_i, frame.chips_q, step.weight_i, step.weight_q)
        assert not combined[57].any() and combined[56].any(), f"iteration {iteration + 1}"
        assert not transform(combined[57]).any()
        assert not step.llr[fields].any(), f"iteration {iteration + 1}"
        assert step.llr[SYMBOL_WORD[56], SYMBOL_FIELD[56]].all()

    # The decoder carries on over the seven erasures
    assert np.array_equal(decided[-1], info)


def test_every_lock_bit_set_equals_base(rng):
    info = rng.integers(0, 2, (6, INFO_BITS))
    frame, _ = make_frame(info, ChannelSettings(ebn0_db=4.3), rng)
    traces = ([], [])
    decided = [decode_frame(frame, trace=trace, finger_lock=finger_lock)
               for trace, finger_lock in zip(traces, (False, True))]
    print(f"bit errors by iteration {(decided[0] != info).sum(axis=-1).T.tolist()}")
    assert np.array_equal(decided[0], decided[1])
    for base, locked in zip(*traces):
        for name in ("weight_i", "weight_q", "sums_i", "sums_q", "estimate_i", "estimate_q", "llr",
                     "extrinsic"):
            assert np.array_equal(getattr(base, name), getattr(locked, name)), name


def case_files(directory):
    return sorted(path.relative_to(directory) for path in directory.rglob("*") if path.is_file())


@pytest.mark.parametrize("name", list(make_cases.CASES))
def test_case_reproduced(name, tmp_path):
    """Every file of the case folder, written again into a scratch folder, must be identical."""
    make_cases.make_case(name, **make_cases.CASES[name], output=tmp_path)
    committed = make_cases.CASES_DIRECTORY / name
    written = tmp_path / name
    assert case_files(written) == case_files(committed)
    for path in case_files(committed):
        assert (written / path).read_bytes() == (committed / path).read_bytes(), str(path)


# Extrinsic scale

# Fraction of E that each CONTROL.extrinsic_scale value passes on, and the E at which e first
# saturates at +127 and at -127
SCALE_FRACTIONS = {0: (3, 4), 1: (5, 8), 2: (7, 8), 3: (1, 1)}
SCALE_LIMITS = {0: (171, -170), 1: (205, -204), 2: (147, -146), 3: (128, -128)}
E_RANGE = np.arange(-2048, 2048)


@pytest.mark.parametrize("value", sorted(SCALE_FRACTIONS))
def test_scale_values(value):
    numerator, denominator = SCALE_FRACTIONS[value]
    expected = [max(-127, min(127, (numerator * e) // denominator)) for e in E_RANGE.tolist()]
    assert receiver.scale_extrinsic(E_RANGE, value).tolist() == expected


def test_scale_zero_is_released():
    assert np.array_equal(receiver.scale_extrinsic(E_RANGE, 0), np.clip((3 * E_RANGE) >> 2, -127, 127))


@pytest.mark.parametrize("value", sorted(SCALE_LIMITS))
def test_scale_saturates_at_both_ends(value):
    high, low = SCALE_LIMITS[value]
    edges = np.array([high - 1, high, low + 1, low])
    receiver.SATURATION.clear()
    assert receiver.scale_extrinsic(edges, value).tolist() == [127, 127, -127, -127]
    counts = receiver.SATURATION[value]
    assert (counts["steps"], counts["high"], counts["low"]) == (4, 1, 1)

    # Check the values just inside the limits against the fraction
    numerator, denominator = SCALE_FRACTIONS[value]
    assert (numerator * (high - 1)) // denominator <= 127 < (numerator * high) // denominator
    assert (numerator * low) // denominator < -127 <= (numerator * (low + 1)) // denominator


def loop_extrinsic(a, b, lp):
    """E of one step from negated distances a and b (8) and Lp, by the branch equations."""
    best = {0: None, 1: None}
    for state in range(8):
        s1, s2, s3 = state >> 2, (state >> 1) & 1, state & 1
        for u in (0, 1):
            feedback = u ^ s2 ^ s3
            p = feedback ^ s1 ^ s3
            target = 4 * feedback + 2 * s1 + s2
            value = a[state] + b[target] + (lp if p == 0 else 0)
            best[u] = value if best[u] is None else max(best[u], value)
    return best[0] - best[1]


def test_most_negative_extrinsic(rng):
    # Search the corners of the distances and Lp, and random points inside them
    lowest = 0
    corners = [[-255 * ((pattern >> state) & 1) for state in range(8)] for pattern in range(255)]
    for lp in (-127, 127):
        for a in corners[::7]:
            for b in corners:
                lowest = min(lowest, loop_extrinsic(a, b, lp))
    for _ in range(3000):
        a = rng.integers(-255, 1, 8)
        b = rng.integers(-255, 1, 8)
        a[rng.integers(8)] = 0
        b[rng.integers(8)] = 0
        lowest = min(lowest, loop_extrinsic(a.tolist(), b.tolist(), int(rng.integers(-127, 128))))
    assert lowest == receiver.MOST_NEGATIVE_E == -382

    # Reach it in the SISO on a noiseless codeword at full LLRs, at every scale
    info = rng.integers(0, 2, (4, INFO_BITS))
    systematic, parity = codeword_inputs(trellis_words(info), 127)
    for value in SCALE_FRACTIONS:
        receiver.SATURATION.clear()
        receiver.PEAKS.clear()
        siso(systematic, parity, scale=value)
        counts = receiver.SATURATION[value]
        print(f"scale {value}: {counts}")
        assert counts["most_negative"] > 0 and counts["high"] > 0 and counts["low"] > 0
        assert receiver.PEAKS["extrinsic E"] == 382
    assert receiver.scale_extrinsic(np.array([-382]), np.arange(4)[:, None]).tolist() == [[-127]] * 4


def test_scale_by_frame_equals_single_frames(rng):
    info = rng.integers(0, 2, (4, INFO_BITS))
    frame, _ = make_frame(info, ChannelSettings(ebn0_db=3.0), rng)
    values = np.array([0, 1, 2, 3])
    together = decode_frame(frame, scale=values)
    for index, value in enumerate(values):
        single = Frame(*(getattr(frame, name)[index] for name in ("chips_i", "chips_q", "estimate_i", "estimate_q",
                                                                  "lock")))
        assert np.array_equal(decode_frame(single, scale=int(value)), together[:, index])
    assert np.array_equal(decode_frame(frame, scale=0), decode_frame(frame))
