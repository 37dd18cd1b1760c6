Finger-lock revision
--------------------

The finger-lock revision, driftwood_demod_eco, uses the lock bits that every
estimate beat carries (bit 48 + f for finger f, 1 when the front end holds the
finger in lock). The base revision ignores them. The revision is built as a
functional ECO on the routed base layout, so macros, pins, the power grid and
the clock tree are those of the base. Its ports and registers are the base's,
and with every lock bit set both revisions give the same output.

Lock rule
~~~~~~~~~

When the lock bit of finger f is clear in the estimate beat of symbol n, the
weight of that finger is zero for symbol n, and its stored estimate holds the
value of symbol n - 1. For I and Q alike:

- In iteration 1 the weight is the coarse estimate of the beat, or zero where
  the lock bit is clear.
- In iterations 2 to 6 the correlation gives r(n) = sat(C(n) >>> ESTIMATE_SHIFT, 8)
  as in the base, and the stored estimate is c(n) = r(n) where the lock bit is
  set and c(n) = c(n - 1) where it is clear. Before symbol 0 the held value is
  zero. The weight is h(n), smoothed from the stored estimates with the edge
  rule of the base, or zero where the lock bit of symbol n is clear.

No smoothing ever sees the correlation of an unlocked symbol, so an unlocked
finger that sees a full-scale correlation costs its locked neighbours nothing.
For example, with c(39) = c(40) = c(42) = c(43) = 20 on finger 1 in iteration
2, and the finger unlocked on symbol 41 only with r(41) = -127, c(41) is 20,
h(40) and h(42) are 20, and the weight of symbol 41 is zero (design review
DR-15).

A finger unlocked on every symbol has a weight of zero on every symbol in
every iteration, and its stored estimates are all zero. It adds nothing to
the combiner. When all three fingers are unlocked on one symbol, every chip of
the combiner's output is zero, so the transform gives 128 zero correlations
and the demapper gives the seven channel LLRs of the symbol as zero. The
decoder takes them as erasures and recovers the bits from the code, and the
decided symbol of the later iterations comes from the decisions as usual.

Schedule
~~~~~~~~

The lock bits of symbol n + 2 must be known before c(n + 2) is written, and
those of symbol n + 1 before its weight is sent. The revision reads the
estimate word of symbol n + 2 in slot 24, which the base keeps free in every
window, and moves the write, the read-back and the weight by two slots. The
table gives window n at two lanes in iterations 2 to 6. Slots are at the
macro pins, as in the base's window schedule.

====  ========================================  ========================================
slot  base revision                             finger-lock revision
====  ========================================  ========================================
22    read c(n)                                 read c(n)
23    read c(n + 1)                             read c(n + 1)
24    free                                      read the estimate word of n + 2
25    write c(n + 2) at 128 + n + 2
26    read c(n + 2)                             estimate word at the estimator
27                                              write c(n + 2) at 128 + n + 2, with the
                                                lock bits of n + 2 in bits 50 to 48
28    read data at the estimator                read c(n + 2)
29    weight of n + 1 sent
30    weight held in the finger units           read data at the estimator
31                                              weight of n + 1 sent
32                                              weight held in the finger units
====  ========================================  ========================================

The estimator forms the stored word in slot 26. For each finger whose lock bit
of n + 2 is clear, it takes the fields of c(n + 1), which it already holds from
the read in slot 23, or zero in window -2, where the word written is c(0). The
weight of n + 1 is zero for each finger whose lock bit is clear in the stored
word of c(n + 1), so the estimator keeps those three bits with the held word.

In iteration 1 the estimator reads the estimate word of n + 1 in slot 28 and
sends its fields in slot 31, each zero where the word's lock bit is clear.
The finger units take every weight in slot 32 and first use it in slot 38, so
the loop keeps 6 cycles of slack, and the front pass, the window length and
the frame timing are those of the base. The edge windows keep their base
accesses, and window -2 and window -1 read the estimate words of symbols 0
and 1.

Budget and layout
~~~~~~~~~~~~~~~~~

The change lies in the channel estimator: the write data's hold multiplexers,
the weight's zeroing, the extra read and three flops that keep the lock bits
of c(n + 1). It is about 120 cells. Three more flops come back in the
estimates memory's wrapper, which registers bits 50 to 48 of the read data:
the base's synthesis removed them because nothing read those bits. The six
flops join existing clock leaves of their clocks, since every leaf has a free
slot (design review DR-8), and the nearest scan chains. Since release 1.1
those clocks are gated: the lock bits of estimate_middle hang on leaves of
the estimator symbol gate and the read-data bits on leaves of the estimates
memory's read-data gate (section Clock gating). The revision also changes the
estimator symbol gate's enable, because its write and weight slots move, so
the ECO patches the gate's enable like a register input. The ECO adds at most
300 cells and moves at most 2% of the base's instances.
