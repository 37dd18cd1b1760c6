Decoder performance
-------------------

The figures below are the bit and frame error rates of the block's own
arithmetic, computed by the reference model, which matches the RTL bit for
bit. The channel is the one described in the reference model guide, section
Channel: three fingers with a random phase and a slow drift, an AGC, 8-bit
samples and coarse estimates with a phase and amplitude error. Eb/N0 counts
the energy of all three fingers per information bit.

You can repeat the run with ``python3 model/error_rate.py`` from the
repository root. It takes about two minutes on one thread. It uses seed 5505,
and each point draws its frames from the seed and 100 times its Eb/N0. Every
point has 1,000 frames of 220 bits.

=========  =============  =============  =============  =============
Eb/N0, dB  BER, iter. 1   FER, iter. 1   BER, iter. 6   FER, iter. 6
=========  =============  =============  =============  =============
3.0        1.5e-1         0.983          4.3e-1         0.981
4.0        3.6e-2         0.623          2.0e-1         0.606
4.5        1.0e-2         0.295          6.4e-2         0.258
5.0        2.2e-3         0.073          1.3e-2         0.057
5.5        2.4e-4         0.016          2.1e-3         0.011
6.0        9.1e-6         0.002          4.1e-4         0.001
6.5        0              0              0              0
7.0        0              0              0              0
=========  =============  =============  =============  =============

The decoder reaches a frame error rate of 1% at about 5.5 dB after six
iterations. No frame was in error at 6.5 dB and above, so the rate there is
below about 0.003 at 95% confidence.

The iterations after the first lower the frame error rate only a little, and
they raise the bit error rate of the frames that stay in error. The cause is
the estimator's decided symbols. They are re-encoded from the decided
information bits, and both constituent encoders are recursive, so one wrong
information bit changes the parity bits for the rest of the block. A single
wrong bit early in the block changes up to 80 of the 96 decided symbols. The
estimator then correlates those symbols with the wrong Walsh row, the weights
shrink towards zero, and the frame loses the rest of its bits. A frame that
leaves iteration 1 with a few errors can still recover, when the second
decoder pass corrects them before the weights degrade. The noisy test case is
such a frame (7 errors after iteration 1, none after iteration 2).

The figures do not cover frames whose fingers fade within the frame faster
than the drift above, coarse estimates that are worse than the stated errors,
or the finger lock bits, which the model always sends as 1.
