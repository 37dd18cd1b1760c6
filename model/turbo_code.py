# Turbo code and symbol map

import numpy as np

INFO_BITS = 220
TAIL_STEPS = 3
STEPS = INFO_BITS + TAIL_STEPS
WORDS = 226
CODED_BITS = 672
SYMBOLS = 96
SYMBOL_BITS = 7
CHIPS = 64
INTERLEAVER_STEP = 129
INTERLEAVER_OFFSETS = (0, 148, 200, 92)


def interleaver_address(k):
    return (INTERLEAVER_STEP * k + INTERLEAVER_OFFSETS[k % 4]) % INFO_BITS


PI = np.array([interleaver_address(k) for k in range(INFO_BITS)])


# Trellis tables, state = 4 s1 + 2 s2 + s3
def _trellis_tables():
    next_state = np.zeros((8, 2), dtype=np.int64)
    parity = np.zeros((8, 2), dtype=np.int64)
    for state in range(8):
        s1 = (state >> 2) & 1
        s2 = (state >> 1) & 1
        s3 = state & 1
        for u in (0, 1):
            a = u ^ s2 ^ s3
            parity[state, u] = a ^ s1 ^ s3
            next_state[state, u] = 4 * a + 2 * s1 + s2
    return next_state, parity


NEXT_STATE, PARITY = _trellis_tables()

def _predecessor_tables():
    predecessor = np.zeros((8, 2), dtype=np.int64)
    predecessor_input = np.zeros((8, 2), dtype=np.int64)
    count = np.zeros(8, dtype=np.int64)
    for state in range(8):
        for u in (0, 1):
            target = NEXT_STATE[state, u]
            predecessor[target, count[target]] = state
            predecessor_input[target, count[target]] = u
            count[target] += 1
    assert np.all(count == 2)
    return predecessor, predecessor_input


# Two predecessors of every state, and their inputs
PREDECESSOR, PREDECESSOR_INPUT = _predecessor_tables()


def tail_input(state):
    return ((state >> 1) ^ state) & 1


def rsc_encode(bits):
    """Encode bits (..., n) and terminate.

    Returns the parity bits (..., n), the tail bits (..., 3), the tail parity
    bits (..., 3) and the final state (...), which is 0.
    """
    bits = np.asarray(bits, dtype=np.int64)
    state = np.zeros(bits.shape[:-1], dtype=np.int64)
    parity = np.zeros_like(bits)
    for k in range(bits.shape[-1]):
        u = bits[..., k]
        parity[..., k] = PARITY[state, u]
        state = NEXT_STATE[state, u]

    tail = np.zeros(bits.shape[:-1] + (TAIL_STEPS,), dtype=np.int64)
    tail_parity = np.zeros_like(tail)
    for t in range(TAIL_STEPS):
        u = tail_input(state)
        tail[..., t] = u
        tail_parity[..., t] = PARITY[state, u]
        state = NEXT_STATE[state, u]
    return parity, tail, tail_parity, state


# Field use of the trellis words
FIELD_USED = np.ones((WORDS, 3), dtype=bool)
FIELD_USED[220:223, 2] = False
FIELD_USED[223:226, 1] = False


def trellis_words(info):
    """Coded bits of info (..., 220) as trellis words (..., 226, 3), unused fields 0."""
    info = np.asarray(info, dtype=np.int64)
    parity1, tail1, tail_parity1, _ = rsc_encode(info)
    parity2, tail2, tail_parity2, _ = rsc_encode(info[..., PI])

    words = np.zeros(info.shape[:-1] + (WORDS, 3), dtype=np.int64)
    words[..., :INFO_BITS, 0] = info
    words[..., :INFO_BITS, 1] = parity1
    words[..., :INFO_BITS, 2] = parity2
    words[..., 220:223, 0] = tail1
    words[..., 220:223, 1] = tail_parity1
    words[..., 223:226, 0] = tail2
    words[..., 223:226, 2] = tail_parity2
    return words


def coded_bit_index(word, field):
    if word < INFO_BITS:
        return 3 * word + field
    if word < 223:
        return 660 + 2 * (word - 220) + (field != 0)
    return 666 + 2 * (word - 223) + (field != 0)


def _bit_tables():
    word_of_bit = np.zeros(CODED_BITS, dtype=np.int64)
    field_of_bit = np.zeros(CODED_BITS, dtype=np.int64)
    for word in range(WORDS):
        for field in range(3):
            if FIELD_USED[word, field]:
                word_of_bit[coded_bit_index(word, field)] = word
                field_of_bit[coded_bit_index(word, field)] = field
    return word_of_bit, field_of_bit


# Word and field of every coded bit j
BIT_WORD, BIT_FIELD = _bit_tables()


def channel_position_bit(q):
    return 7 * (q % SYMBOLS) + q // SYMBOLS


# Coded bit j sent at stream position q = 7 s + b
POSITION_BIT = np.array([channel_position_bit(q) for q in range(CODED_BITS)])
SYMBOL_WORD = BIT_WORD[POSITION_BIT].reshape(SYMBOLS, SYMBOL_BITS)
SYMBOL_FIELD = BIT_FIELD[POSITION_BIT].reshape(SYMBOLS, SYMBOL_BITS)


def symbol_bits(words):
    """Bits (..., 96, 7) of every symbol, taken from trellis words (..., 226, 3)."""
    return words[..., SYMBOL_WORD, SYMBOL_FIELD]


def walsh_index(bits):
    weights = 1 << np.arange(6)
    return (bits[..., :6] * weights).sum(axis=-1)


def _popcount(values):
    count = np.zeros_like(values)
    for bit in range(6):
        count += (values >> bit) & 1
    return count


_index = np.arange(CHIPS)
WALSH = 1 - 2 * (_popcount(_index[:, None] & _index[None, :]) & 1)


def symbol_chips(bits):
    """Chips (..., 96, 64) of +1 and -1 for symbol bits (..., 96, 7)."""
    sign = 1 - 2 * bits[..., 6]
    return sign[..., None] * WALSH[walsh_index(bits)]


def output_words(info):
    """The seven 32-bit east words of info (220,), least significant bit first."""
    padded = np.zeros(7 * 32, dtype=np.int64)
    padded[:INFO_BITS] = info
    words = []
    for index in range(7):
        value = 0
        for bit in range(32):
            value |= int(padded[32 * index + bit]) << bit
        words.append(value)
    return words
