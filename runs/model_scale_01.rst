model_scale_01: frame error rate by extrinsic scale
===================================================

The extrinsic scale revision lets CONTROL.extrinsic_scale choose the fraction
of E that the decoder passes on. This run measures, on the reference model,
the frame error rate after six iterations for each of the four values at two
Eb/N0 that bracket the operating point. The plan's section Decoder
performance puts that point at 4.5 dB, the first point with a frame error rate
below 1% at the released scale of 3/4. The model matches the RTL bit for bit,
so the figures are the block's own, on the channel of the model guide.

Each point decodes 60,000 frames of 220 bits. At one Eb/N0 every value decodes
the same frames, which are drawn from seed 5505 and 100 times the Eb/N0, as in
the plan's error-rate run. The intervals are 95% Wilson score intervals of
each point on its own. They do not use the pairing of the frames, so they
separate two values less sharply than a paired test would.

Command and run
---------------

The run was made at commit 4527811, whose model and script are unchanged
since, from the repository root::

    python3 model/scale_error_rate.py --jobs 3

The defaults give the rest: ``--ebn0 4.25 4.75 --scales 0 1 2 3 --frames 60000
--batch 100 --seed 5505``. Each process runs on one thread. The eight points
took 717 s to 752 s each, and the whole run 2,246 s (37 minutes) on three
processes, in three rounds. On four processes the points would run in two
rounds, about 25 minutes by the same point times, which was not run.

::

     Eb/N0 scale  k/8  frames errors       FER   95% Wilson interval       BER
      4.25     0    6   60000   1304  2.17e-02   2.06e-02   2.29e-02  2.54e-03
      4.25     1    5   60000   1071  1.79e-02   1.68e-02   1.89e-02  1.85e-03
      4.75     3    8   60000    271  4.52e-03   4.01e-03   5.09e-03  6.47e-04
    done in 2246 s

Results
-------

=========  =====  =====  ===============  ======  ================  =======
Eb/N0, dB  value  scale  frames in error  FER     95% interval      BER
=========  =====  =====  ===============  ======  ================  =======
4.25       0      3/4    1,304            2.17%   2.06% to 2.29%    2.54e-3
4.25       1      5/8    1,071            1.79%   1.68% to 1.89%    1.85e-3
4.25       2      7/8    1,754            2.92%   2.79% to 3.06%    3.90e-3
4.25       3      1      2,441            4.07%   3.91% to 4.23%    6.37e-3
4.75       0      3/4    126              0.210%  0.176% to 0.250%  2.45e-4
4.75       1      5/8    99               0.165%  0.136% to 0.201%  1.53e-4
4.75       2      7/8    179              0.298%  0.258% to 0.345%  3.76e-4
4.75       3      1      271              0.452%  0.401% to 0.509%  6.47e-4
=========  =====  =====  ===============  ======  ================  =======

At 4.25 dB the four intervals are apart from each other. 5/8 gives the fewest
frame errors and 1 the most, and the released 3/4 lies between 5/8 and 7/8.
At 4.75 dB the intervals of 5/8 and 3/4 overlap, so the run does not tell
those two values apart there. 7/8 lies just above 3/4 (0.258% against
0.250%), and passing all of E gives about twice the frame errors of 3/4 with
intervals well apart.

The released value of 3/4 gives 2.17% at 4.25 dB and 0.210% at 4.75 dB, which
lie between the plan's 6.4% at 4.0 dB and 0.78% at 4.5 dB, and between 0.78%
and 0.07% at 5.0 dB.

Not covered
-----------

The run covers two Eb/N0 only, the channel and coarse-estimate errors of the
model guide and every lock bit set. It makes no claim for other Eb/N0, for
faster fading or for the finger-lock cases, and it does not choose a default.
A paired comparison of 5/8 and 3/4 at 4.75 dB, or more frames, would be
needed to separate them there.
