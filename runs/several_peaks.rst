Streams with several flagged peaks a frame
==========================================

These runs measure the rate when every frame carries two or three flagged
peaks. They were made once, on the RTL of release 1.3 (commit 520cdf4),
with a scratch copy of the testbench that is not in the repository and is
not part of the bench, whose runs must stay short. Every figure in the
design plan's paragraph on the record-order queue's depth, in the design
review's answer to Q-3, in the integration notes and in the README that
concern several peaks a frame comes from these runs.

The scratch bench
-----------------

The copy is the testbench of commit 520cdf4 with two test tasks added and
these changes to the bench itself:

- The bench's model takes each buffer release from the mixer's release
  pulse inside the block (``release_valid`` and ``release_buffer`` of the
  top level), since the ports never show a release. In that mode the
  bench's own release rule and its check that a frame start does not race
  a release are off. A release that the model holds no pending release for
  fails the run.
- The cycles in which the solver takes a matrix (``cov_valid`` and
  ``cov_ready``) are recorded, so the solver's idle time is measured where
  it happens, not inferred from the ports.
- Only the workload, ``lost_stream`` and the two new tasks are compiled in,
  and the peak table holds 16,384 peaks.

Every peak went through the bench's model and reference check: bound peaks
record by record against their cases, lost peaks for kind, tag and dropped
count. Every run below ended BENCH PASS. At six lanes the scratch build
gave the bench's own figures, ``lost_stream`` 27,454 twice and the
workload's 27,476 cycles a detection.

It was built with the sign-off's Verilator command line for the bench,
with the lane count set in a copy of the package, and run with
``+period_ns=0.941``; ``det_ready`` was high in 90% of ``fabric_clk``
cycles and beats came one a cycle.

Held frames
-----------

Frames A and B are captured back to back. Straight after B's last beat, N
up starts follow, each with three idle cycles after it, so frames N+2 to
N+N+1 are dropped while both buffers are held. From two cycles after B's
last beat, P peak records for A, P for B and P lost records for each
dropped frame are offered back to back. Frame D is captured as soon as A's
buffer is free, and its P peaks follow the lost ones. The gap is from the
first record of B's last peak to D's first record at ``det_*``; the idle
time is the solver's wait for D's first matrix. Seeds 1 to 3 are shown,
which drew different cases.

======  =====  =====  ======  ================  ===========  ==============================
Lanes   Peaks  Drops  Gap     Table's figure    Solver idle  Records of B's last, D's first
======  =====  =====  ======  ================  ===========  ==============================
6       2      53     29,651  27,456            2,196        one, one
6       2      53     29,842  27,456            2,388        two, two
6       2      53     29,843  27,456            2,388        two, two
7       2      47     26,256  24,096            2,160        one, one
7       2      47     26,446  24,096            2,352        two, two
7       2      53     26,292  24,096            2,196        one, one
7       2      53     26,482  24,096            2,388        two, two
12      3      41     16,172  14,016            2,066        one (empty), one
12      3      41     16,362  14,016            2,348        two, two
12      3      41     16,365  14,016            2,348        two, two
======  =====  =====  ======  ================  ===========  ==============================

A's buffer is freed once the mixer has read A's last peak, at about cycle
19,250 at six lanes, and D was captured then. With the bench's own, later
release rule, D captured at cycle 59,143, the six-lane gap was the same
29,843 cycles.

Free-running stream
-------------------

Frames of 1,024 beats follow one another with no gap, each captured if a
buffer is free at its up start and dropped otherwise, and every frame
carries P flagged peaks, offered in frame order from two cycles after its
last beat. Each run went on until 30 frames had been captured; the mean is
over the detections from the third captured frame on. "Contents" is the
frame data: one content for every frame (its peaks give one record each,
or two), or seven contents in turn.

======  =====  ==============  ==================  ======================  ===============  ========
Lanes   Peaks  Contents        Mean a detection    Gap at change of frame  Dropped between  Budget
======  =====  ==============  ==================  ======================  ===============  ========
6       1      seven in turn   27,454.0            27,171 to 27,741        13 to 26         32,000
6       2      one record      28,557.4            29,645 to 29,667        52 to 55         32,000
6       2      two records     28,653.9            29,840 to 29,858        52 to 55         32,000
6       2      seven in turn   28,593.6            29,572 to 29,856        52 to 55         32,000
7       1      seven in turn   24,094.1            23,810 to 24,376        12 to 23         27,428
7       2      one record      25,177.5            26,248 to 26,268        46 to 49         27,428
7       2      seven in turn   25,213.7            26,170 to 26,460        46 to 49         27,428
12      1      seven in turn   14,014.0            13,732 to 14,296        7 to 13          16,000
12      2      seven in turn   14,014.0            13,730 to 14,298        26 to 27         16,000
12      3      content 2       14,705.9            16,161 to 16,192        40 to 43         16,000
12      3      one record      14,736.1            16,162 to 16,190        40 to 43         16,000
12      3      seven in turn   14,766.5            16,090 to 16,382        40 to 43         16,000
======  =====  ==============  ==================  ======================  ===============  ========

With one flagged peak a frame, and with two at twelve lanes, the solver
never waited and the mean is the table's figure. With two peaks at six and
seven lanes and three at twelve it waited once a frame, 2,057 to 2,400
cycles. Every mean is within 192,000 / ``LANES``. At twelve lanes with three
peaks a frame, the gap at a change of frame is over 16,000 for that one
pair of detections.

What these runs leave out
-------------------------

- The record-order queue's fill was not read, so "one lost entry a dropped
  frame" and ``pk_ready``'s timing are inferred from the design and from
  the acceptance cycles, not seen. D's first peak was accepted about 130
  cycles after the first record of B's last peak.
- The held-frame scenario ran with seeds 1 to 7 (three shown) and the free
  stream with seed 1 only.
- Eight, nine, ten and eleven lanes were not run.
