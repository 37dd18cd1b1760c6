Decoder performance
-------------------

The figures below are the bit and frame error rates of the block's own
arithmetic, computed by the reference model, which matches the RTL bit for
bit. The channel is the one described in the reference model guide, section
Channel: three fingers with a random phase and a slow drift, an AGC, 8-bit
samples and coarse estimates with a phase and amplitude error. Eb/N0 counts
the energy of all three fingers per information bit.

You can repeat the run with ``python3 model/error_rate.py`` from the
repository root. It uses seed 5505, and each point draws its frames from the
seed and 100 times its Eb/N0. Every point has 12,000 frames of 220 bits. The
script runs two points at a time in two processes and takes about 15 CPU
minutes, a little over 9 minutes on two threads.

=========  ============  ============  ============  ============  ===================
Eb/N0, dB  BER, iter. 1  FER, iter. 1  BER, iter. 6  FER, iter. 6  frames in error,
                                                                   iter. 6
=========  ============  ============  ============  ============  ===================
4.0        3.3e-2        0.616         8.2e-3        0.064         772
4.5        9.3e-3        0.286         8.2e-4        0.0078        94
5.0        2.0e-3        0.083         5.7e-5        0.0007        8
5.5        2.8e-4        0.015         0             0             0
6.0        5.4e-5        0.0028        0             0             0
=========  ============  ============  ============  ============  ===================

After six iterations the frame error rate is below 1% from 4.5 dB on. No frame
was in error after six iterations at 5.5 dB and 6.0 dB, so the rate there is
below 2.5e-4 at 95% confidence.

Every iteration removes errors. At 4.5 dB the frames in error after
iterations 1 to 6 are 3,437, 477, 192, 140, 115 and 94. Iteration 1 weights
the fingers with the coarse estimates, and from iteration 2 on the estimator
correlates the chips with the symbols decided in the iteration before. Each
coded bit of those symbols is decided from its own LLR, so a few wrong
information bits spoil only a few decided symbols. The noisy test case is such
a frame. Its 7 wrong information bits after iteration 1 leave 22 of the 96
decided symbols wrong, and iteration 2 removes every error.

The figures do not cover frames whose fingers fade within the frame faster
than the drift above, coarse estimates that are worse than the stated errors,
or the finger lock bits, which the model always sends as 1.
