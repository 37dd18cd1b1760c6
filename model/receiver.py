# Receiver arithmetic

from dataclasses import dataclass, field

import numpy as np

from turbo_code import (CHIPS, INFO_BITS, NEXT_STATE, PARITY, PI, PREDECESSOR, PREDECESSOR_INPUT,
                        SYMBOL_FIELD, SYMBOL_WORD, WALSH, WORDS, symbol_bits, walsh_index)

COMBINE_SHIFT = 5
ESTIMATE_SHIFT = 3
LLR_SHIFT = 5
ITERATIONS = 6
METRIC_BITS = 12
METRIC_START = -512
DISTANCE_LIMIT = 255
STATES = 8
LLR_LIMIT = 127

# Eighths of E passed on for each value of CONTROL.extrinsic_scale
EXTRINSIC_EIGHTHS = (6, 5, 7, 8)

# E is at least -(255 + 127): the u = 0 branch out of the best forward state, or into the best
# backward state, has a distance sum of at most 255, and Lp adds at most 127 to either side.
MOST_NEGATIVE_E = -(DISTANCE_LIMIT + LLR_LIMIT)


class WidthError(AssertionError):
    pass


# Largest magnitude seen of every checked quantity, for the width report
PEAKS = {}

# Extrinsic steps by scale value: steps, e saturated high, e saturated low, E at its most negative
SATURATION = {}


def sat(values, bits):
    limit = (1 << (bits - 1)) - 1
    return np.clip(values, -limit, limit)


def _record(name, values):
    values = np.asarray(values)
    peak = int(np.abs(values).max()) if values.size else 0
    PEAKS[name] = max(PEAKS.get(name, 0), peak)
    return values


def check_width(name, values, bits):
    """Raise WidthError unless every value fits a signed field of bits."""
    values = _record(name, values)
    if values.size and (values.min() < -(1 << (bits - 1)) or values.max() >= 1 << (bits - 1)):
        raise WidthError(f"{name} does not fit {bits} bits: {values.min()} to {values.max()}")


def check_range(name, values, low, high):
    values = _record(name, values)
    if values.size and (values.min() < low or values.max() > high):
        raise WidthError(f"{name} leaves {low} to {high}: {values.min()} to {values.max()}")


# Front pass

def decided_symbols(decisions):
    """Walsh index and sign (+1 or -1) of every symbol (..., 96) from decision bits (..., 226, 3)."""
    bits = symbol_bits(decisions)
    return walsh_index(bits), 1 - 2 * bits[..., 6]


def correlate(chips, index, sign):
    """C(n) of every finger (..., 3, 96) from chips (..., 3, 96, 64) and the decided symbols."""
    reference = sign[..., None] * WALSH[index]
    sums = (chips * reference[..., None, :, :]).sum(axis=-1)
    check_width("correlation C", sums, 15)
    return sums


def stored_estimate(sums):
    return sat(sums >> ESTIMATE_SHIFT, 8)


def held_estimates(estimates, lock):
    """Stored c (..., 96) of the finger-lock revision from the raw ones and the lock bits.

    An unlocked symbol stores the stored value of the symbol before it, and
    the value held before symbol 0 is 0.
    """
    position = np.where(lock == 1, np.arange(estimates.shape[-1]), -1)
    last_locked = np.maximum.accumulate(position, axis=-1)
    held = np.take_along_axis(estimates, np.maximum(last_locked, 0), axis=-1)
    return np.where(last_locked >= 0, held, 0)


def smooth(estimates):
    """h(n) over three symbols (..., 96), repeating the end symbols."""
    padded = np.concatenate([estimates[..., :1], estimates, estimates[..., -1:]], axis=-1)
    weights = (padded[..., :-2] + 2 * padded[..., 1:-1] + padded[..., 2:]) >> 2
    check_range("weight h", weights, -127, 127)
    return weights


def combine(chips_i, chips_q, weight_i, weight_q):
    """z (..., 96, 64) from chips (..., 3, 96, 64) and weights (..., 3, 96)."""
    products = weight_i[..., None] * chips_i + weight_q[..., None] * chips_q
    check_width("lane product", products, 17)
    total = products.sum(axis=-3)
    check_width("combiner sum", total, 18)
    return sat(total >> COMBINE_SHIFT, 12)


def transform(combined):
    """R(m) = sum over c of W(m, c) z(c), by butterflies (..., 96, 64)."""
    values = np.array(combined, dtype=np.int64)
    shape = values.shape
    half = 1
    while half < CHIPS:
        pairs = values.reshape(shape[:-1] + (CHIPS // (2 * half), 2, half))
        upper = pairs[..., 0, :] + pairs[..., 1, :]
        lower = pairs[..., 0, :] - pairs[..., 1, :]
        values = np.stack([upper, lower], axis=-2).reshape(shape)
        half *= 2
    check_width("transform R", values, 18)
    return values


_INDEX_BIT = (np.arange(CHIPS)[None, :] >> np.arange(6)[:, None]) & 1


def demap(correlations):
    """Channel LLRs (..., 96, 7) from R (..., 96, 64), positive for 0."""
    magnitude = np.abs(correlations)
    differences = []
    for bit in range(6):
        clear = np.where(_INDEX_BIT[bit] == 0, magnitude, -1).max(axis=-1)
        set_ = np.where(_INDEX_BIT[bit] == 1, magnitude, -1).max(axis=-1)
        differences.append(clear - set_)
    differences.append(correlations.max(axis=-1) + correlations.min(axis=-1))
    return sat(np.stack(differences, axis=-1) >> LLR_SHIFT, 8)


# Decoder

def _to_metric(values):
    return ((values + 2048) & 4095) - 2048


def _greater_equal(first, second, wrap):
    if wrap:
        return _to_metric(first - second) >= 0
    return first >= second


def _best(candidates, wrap):
    """Best of the last axis by a chain of pairwise compares."""
    best = candidates[..., 0]
    for index in range(1, candidates.shape[-1]):
        other = candidates[..., index]
        best = np.where(_greater_equal(best, other, wrap), best, other)
    return best


def distances(metrics, wrap=False):
    """Distance of every state below the best, limited to 255."""
    best = _best(metrics, wrap)[..., None]
    below = best - metrics
    if wrap:
        below = below & 4095
    return np.minimum(below, DISTANCE_LIMIT)


def _check_metrics(name, metrics, candidates, wrap):
    if wrap:
        return
    check_range(f"{name} metric spread", metrics.max(axis=-1) - metrics.min(axis=-1), 0, 2047)
    check_range(f"{name} compared difference", candidates[..., 0] - candidates[..., 1], -2048, 2047)


def _start_metrics(shape, wrap):
    metrics = np.full(shape + (STATES,), METRIC_START, dtype=np.int64)
    metrics[..., 0] = 0
    return metrics & 4095 if wrap else metrics


def scale_extrinsic(difference, scale=0):
    """e = sat((k E) >>> 3, 8) with k eighths for the scale value (0 to 3), which may vary by frame."""
    scale = np.asarray(scale)
    eighths = np.asarray(EXTRINSIC_EIGHTHS)[scale]
    scaled = (eighths * difference) >> 3

    # Count the saturations of each scale value
    for value in np.unique(scale):
        chosen = np.broadcast_to(scale == value, np.shape(scaled))
        counts = SATURATION.setdefault(int(value), dict(steps=0, high=0, low=0, most_negative=0))
        counts["steps"] += int(chosen.sum())
        counts["high"] += int((chosen & (scaled > LLR_LIMIT)).sum())
        counts["low"] += int((chosen & (scaled < -LLR_LIMIT)).sum())
        counts["most_negative"] += int((chosen & (difference == MOST_NEGATIVE_E)).sum())
    return sat(scaled, 8)


def _best_with_parity(values, parity_bit):
    """Best of the branches (..., 8, 2) whose parity bit is parity_bit."""
    return np.where(PARITY == parity_bit, values, -(1 << 30)).max(axis=(-2, -1))


@dataclass
class CodeResult:
    """One code's SISO outputs.

    extrinsic holds the passed-on e (..., 220), forward and backward the
    distances (..., 223, 8), the backward ones those of B(k + 1), parity_llr
    the parity posterior P of every step (..., 223) and tail_llr X + E of the
    three tail steps (..., 3).
    """
    extrinsic: np.ndarray
    forward: np.ndarray
    backward: np.ndarray
    parity_llr: np.ndarray
    tail_llr: np.ndarray


def siso(systematic, parity, wrap=False, scale=0):
    """Max-log-MAP over one code of 223 steps, with X and Lp (..., 223).

    With wrap the metrics are kept in 12 bits and compared by the sign of
    their difference, as in the hardware, and no metric width is checked.
    scale is the extrinsic scale value, one for all or one a frame (...).
    """
    systematic = np.asarray(systematic, dtype=np.int64)
    parity = np.asarray(parity, dtype=np.int64)
    shape = systematic.shape[:-1]
    steps = systematic.shape[-1]
    input_zero = np.array([1, 0])
    parity_term = (PARITY == 0)[None, :, :] * parity[..., None, None]
    branch = input_zero[None, :] * systematic[..., None, None] + parity_term
    branch = np.broadcast_to(branch, shape + (steps, STATES, 2))

    # Forward recursion
    metrics = _start_metrics(shape, wrap)
    forward = np.zeros(shape + (steps, STATES), dtype=np.int64)
    for step in range(steps):
        forward[..., step, :] = distances(metrics, wrap)
        candidates = metrics[..., PREDECESSOR] + branch[..., step, PREDECESSOR, PREDECESSOR_INPUT]
        _check_metrics("forward", metrics, candidates, wrap)
        if wrap:
            candidates = candidates & 4095
        metrics = _best(candidates, wrap)

    # Backward recursion, extrinsics and decisions
    metrics = _start_metrics(shape, wrap)
    backward = np.zeros(shape + (steps, STATES), dtype=np.int64)
    extrinsic = np.zeros(shape + (INFO_BITS,), dtype=np.int64)
    parity_llr = np.zeros(shape + (steps,), dtype=np.int64)
    tail_llr = np.zeros(shape + (steps - INFO_BITS,), dtype=np.int64)
    for step in reversed(range(steps)):
        backward[..., step, :] = distances(metrics, wrap)
        ends = -forward[..., step, :, None] - backward[..., step, NEXT_STATE]

        sums = ends + parity_term[..., step, :, :]
        difference = sums[..., 0].max(axis=-1) - sums[..., 1].max(axis=-1)
        check_width("extrinsic E", difference, 12)
        if step < INFO_BITS:
            extrinsic[..., step] = scale_extrinsic(difference, scale)
        else:
            total = systematic[..., step] + difference
            check_width("tail X + E", total, 12)
            tail_llr[..., step - INFO_BITS] = total

        sums = ends + branch[..., step, :, :]
        posterior = _best_with_parity(sums, 0) - _best_with_parity(sums, 1)
        check_width("parity P", posterior, 11)
        parity_llr[..., step] = posterior

        candidates = metrics[..., NEXT_STATE] + branch[..., step, :, :]
        _check_metrics("backward", metrics, candidates, wrap)
        if wrap:
            candidates = candidates & 4095
        metrics = _best(candidates, wrap)
    return CodeResult(extrinsic, forward, backward, parity_llr, tail_llr)


@dataclass
class DecoderResult:
    extrinsic: np.ndarray
    codes: list = field(default_factory=list)

    @property
    def forward(self):
        return [code.forward for code in self.codes]

    @property
    def backward(self):
        return [code.backward for code in self.codes]


def decoder_pass(llr, extrinsic, first_iteration, wrap=False, scale=0):
    """Code 1 then code 2.

    llr holds the channel LLR fields (..., 226, 3) and extrinsic the two
    extrinsic fields (..., 220, 2), index 0 for field 1 and 1 for field 2.
    scale is the extrinsic scale value, one for all or one a frame (...).
    """
    channel = llr[..., :INFO_BITS, 0]
    apriori = np.zeros_like(channel) if first_iteration else extrinsic[..., 1]

    # Code 1
    systematic = np.concatenate([channel + apriori, llr[..., 220:223, 0]], axis=-1)
    parity = np.concatenate([llr[..., :INFO_BITS, 1], llr[..., 220:223, 1]], axis=-1)
    code1 = siso(systematic, parity, wrap, scale)
    field1 = sat(channel + code1.extrinsic, 8)

    # Code 2
    systematic = np.concatenate([field1[..., PI], llr[..., 223:226, 0]], axis=-1)
    parity = np.concatenate([llr[..., :INFO_BITS, 2], llr[..., 223:226, 2]], axis=-1)
    code2 = siso(systematic, parity, wrap, scale)
    field2 = np.zeros_like(field1)
    field2[..., PI] = code2.extrinsic

    return DecoderResult(np.stack([field1, field2], axis=-1), [code1, code2])


def decide(extrinsic):
    """Information bits (..., 220) from the total LLR. A tie decides 0."""
    total = extrinsic[..., 0] + extrinsic[..., 1]
    check_width("total LLR", total, 9)
    return (total < 0).astype(np.int64)


def decision_words(decided, result):
    """Decision bits (..., 226, 3) of the decision pass, unused fields 0.

    decided holds the information bits and result the decoder pass whose
    parity and tail decisions are written.
    """
    code1, code2 = result.codes
    parity1 = (code1.parity_llr < 0).astype(np.int64)
    parity2 = (code2.parity_llr < 0).astype(np.int64)
    words = np.zeros(decided.shape[:-1] + (WORDS, 3), dtype=np.int64)
    words[..., :INFO_BITS, 0] = decided
    words[..., :INFO_BITS, 1] = parity1[..., :INFO_BITS]
    words[..., :INFO_BITS, 2] = parity2[..., :INFO_BITS]
    words[..., 220:223, 0] = code1.tail_llr < 0
    words[..., 220:223, 1] = parity1[..., INFO_BITS:]
    words[..., 223:226, 0] = code2.tail_llr < 0
    words[..., 223:226, 2] = parity2[..., INFO_BITS:]
    return words


# Iterations

@dataclass
class Memories:
    """Block memory contents that a frame leaves to the next one."""
    llr: np.ndarray
    decisions: np.ndarray
    extrinsic: np.ndarray

    @classmethod
    def empty(cls, batch=()):
        return cls(np.zeros(batch + (WORDS, 3), dtype=np.int64),
                   np.zeros(batch + (WORDS, 3), dtype=np.int64),
                   np.zeros(batch + (INFO_BITS, 2), dtype=np.int64))


@dataclass
class IterationTrace:
    weight_i: np.ndarray
    weight_q: np.ndarray
    sums_i: np.ndarray = None
    sums_q: np.ndarray = None
    estimate_i: np.ndarray = None
    estimate_q: np.ndarray = None
    llr: np.ndarray = None
    llr_decisions: np.ndarray = None
    extrinsic: np.ndarray = None
    forward: list = None
    backward: list = None
    decisions: np.ndarray = None


def front_pass(frame, memories, first_iteration, trace=None, finger_lock=False):
    """Weights, combiner, transform and demapper. Writes the LLR fields.

    finger_lock selects the finger-lock revision, which holds the stored
    estimate of an unlocked finger and gives it weight 0 for the symbol.
    """
    if first_iteration:
        weight_i = frame.estimate_i
        weight_q = frame.estimate_q
        step = IterationTrace(weight_i, weight_q)
    else:
        index, sign = decided_symbols(memories.decisions)
        sums_i = correlate(frame.chips_i, index, sign)
        sums_q = correlate(frame.chips_q, index, sign)
        estimate_i = stored_estimate(sums_i)
        estimate_q = stored_estimate(sums_q)
        if finger_lock:
            estimate_i = held_estimates(estimate_i, frame.lock)
            estimate_q = held_estimates(estimate_q, frame.lock)
        weight_i = smooth(estimate_i)
        weight_q = smooth(estimate_q)
        step = IterationTrace(weight_i, weight_q, sums_i, sums_q, estimate_i, estimate_q)

    # Mask the unlocked fingers
    if finger_lock:
        weight_i = np.where(frame.lock == 1, weight_i, 0)
        weight_q = np.where(frame.lock == 1, weight_q, 0)
        step.weight_i = weight_i
        step.weight_q = weight_q

    combined = combine(frame.chips_i, frame.chips_q, weight_i, weight_q)
    llrs = demap(transform(combined))
    memories.llr[..., SYMBOL_WORD, SYMBOL_FIELD] = llrs
    if trace is not None:
        step.llr = memories.llr.copy()
        step.llr_decisions = memories.decisions.copy()
        trace.append(step)


def decode_frame(frame, memories=None, trace=None, iterations=ITERATIONS, finger_lock=False, scale=0):
    """Run the iterations on one frame, or a batch of frames.

    Returns the decided information bits after every iteration
    (iterations, ..., 220). memories carries the memory contents from frame
    to frame, and trace, a list, receives an IterationTrace an iteration.
    finger_lock selects the finger-lock revision, and without it the lock
    bits are ignored, as in the base revision. scale is the extrinsic scale
    value that the frame takes as it starts, one for all or one a frame, and
    0 gives the released revisions.
    """
    if memories is None:
        memories = Memories.empty(frame.estimate_i.shape[:-2])
    decided_by_iteration = []
    for iteration in range(iterations):
        front_pass(frame, memories, iteration == 0, trace, finger_lock)

        result = decoder_pass(memories.llr, memories.extrinsic, iteration == 0, scale=scale)
        memories.extrinsic = result.extrinsic
        decided = decide(memories.extrinsic)
        decided_by_iteration.append(decided)

        # Write the decision words, except in the last iteration
        written = None
        if iteration != ITERATIONS - 1:
            memories.decisions = decision_words(decided, result)
            written = memories.decisions.copy()

        if trace is not None:
            trace[-1].extrinsic = memories.extrinsic.copy()
            trace[-1].forward = result.forward
            trace[-1].backward = result.backward
            trace[-1].decisions = written
    return np.stack(decided_by_iteration)


# Memory words

def llr_word(llr, decisions):
    """Channel LLR memory words (..., 226) from the fields and decision bits."""
    word = (llr[..., 0] & 0xFF) | ((llr[..., 1] & 0xFF) << 8) | ((llr[..., 2] & 0xFF) << 16)
    return word | (decisions[..., 0] << 24) | (decisions[..., 1] << 25) | (decisions[..., 2] << 26)


def extrinsic_word(extrinsic):
    return (extrinsic[..., 0] & 0xFF) | ((extrinsic[..., 1] & 0xFF) << 8)


def metric_word(distance):
    """64-bit metric words from distances (..., 8), state s in bits 8s + 7 to 8s."""
    word = np.zeros(distance.shape[:-1], dtype=np.uint64)
    for state in range(STATES):
        word |= distance[..., state].astype(np.uint64) << np.uint64(8 * state)
    return word


def estimate_word(values_i, values_q):
    """48-bit words (..., 96) of 8-bit I and Q a finger, from (..., 3, 96)."""
    word = np.zeros(values_i.shape[:-2] + values_i.shape[-1:], dtype=np.int64)
    for finger in range(3):
        word |= (values_i[..., finger, :] & 0xFF) << (16 * finger)
        word |= (values_q[..., finger, :] & 0xFF) << (16 * finger + 8)
    return word
