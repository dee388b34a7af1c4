Eder-SRE design plan
====================

Eder-SRE is the super-resolution peak refiner of the FMCW lidar SoC. The range FFT
flags peaks whose shape shows two unresolved returns. For each flagged peak we mix
the up chirp and the down chirp of the captured frame down to baseband, build an
8x8 covariance matrix of each, diagonalize it with a Jacobi solver, estimate up to
two fine frequencies per chirp by ESPRIT, and pair the up and down frequencies into
range, velocity and amplitude records. The SoC carries four copies, one per receive
channel group.

The block is flat (one level, ``eder_sre``) in ASAP7 and runs at 1.0625 GHz
(941 ps) at the SS corner, 0.63 V and 100 C. Detections leave through an
asynchronous FIFO on the 533 MHz fabric clock. The ports, packets and records are
tabulated in the interface description. This document gives the function, the
arithmetic, the timing of the pipeline and the physical plan.

.. contents::
   :local:
   :depth: 1

Data flow
---------

.. code-block:: text

   cap_* --> capture --> 8 x sram_256x64 --> mixer --> covariance --> jacobi --> order_freq --> pairing --> det_fifo --> det_*
                 ^                              ^                                                  ^
   pk_* -----> peak_in --- bind/release --------+-------------- record order ----------------------+

============  =========================================================  ===========================
Unit          Work                                                       Rate
============  =========================================================  ===========================
capture       writes each beat into one SRAM word, numbers the frames,   1 beat a cycle
              owns the two buffers' states
peak_in       splits peak records from configuration packets, binds      1 packet every 2 cycles
              each peak to its frame's buffer, keeps the peak queue
              and the record order
mixer         NCO, complex multiply, sums of 32 samples                  1 sample a cycle,
                                                                         1,024 cycles a chirp
covariance    8x8 Hankel covariance, unitary map to a real symmetric     about 910 cycles a chirp
              matrix, block normalization
jacobi        five cyclic sweeps on A and W, four ``angle_unit`` and     10,367 cycles a chirp
              ``LANES`` ``rotation_lane`` instances                       at 8 lanes
order_freq    noise floor, model order, unitary ESPRIT, arctangent       under 1,000 cycles a chirp
pairing       pairs up and down returns into records                     2 records a peak at most
det_fifo      16 records, Gray pointers into ``fabric_clk``              1 record a cycle
============  =========================================================  ===========================

The front end (mixer and covariance) works one chirp ahead of the solver, and
``order_freq`` one chirp behind it. The solver takes its matrix from the staging
register in ``covariance`` and hands its result to a register in ``order_freq``, so
in a sustained stream with one flagged peak a frame the solver alone sets the rate:
one detection (two chirps) every 20,734 cycles at eight lanes. With several flagged
peaks a frame the solver idles once a frame (Peak input and configuration, the
paragraph on the queue's depth).

Number formats
--------------

All arithmetic is two's complement. Three operations are used at unit boundaries
and wherever the text names them.

``rne(v, s)``
   Divides the integer ``v`` by 2^s and rounds half to even. For s <= 0 it is an
   exact left shift by -s.

``sat(v, w)``
   Clamps ``v`` to the signed w-bit range [-2^(w-1), 2^(w-1)-1]. ``satu(v, w)``
   clamps to [0, 2^w-1]. Nothing in the block wraps.

``v >>> s``
   Arithmetic right shift, which truncates towards minus infinity. Shifts inside
   micro-rotations truncate.

``bitlen(m)``
   The number of bits of the non-negative integer m (0 for m = 0).

Each unit's formats are given below. The bit-exact reference is ``model/``, which
implements exactly these steps.

Capture and buffers
-------------------

A beat carries two samples: bits [15:0] are I and [31:16] are Q of the even sample,
bits [47:32] and [63:48] the odd one. A chirp is 1,024 samples, so 512 beats.
Each beat is written as one word of one SRAM. The eight macros form two buffers:

.. code-block:: text

   SRAM index = 4 x buffer + 2 x direction + (beat >> 8)
   address    = beat & 255

A buffer is FREE, FILLING, FULL or IN_USE. A frame is an up chirp followed by a
down chirp. Capture numbers every frame with a 32-bit frame number when its up
chirp starts, dropped frames included; the low four bits are the frame's tag. When
the up chirp starts, capture claims the lowest-numbered FREE buffer and marks it
FILLING. When no buffer is FREE the frame is dropped whole and the dropped-frame
count rises by one (it saturates at 65,535). An aborted frame is not counted. The
buffer becomes FULL after the 512th beat of the down chirp.

Capture states and what each event does:

==============  ===============================  ==============================  ===================
State           ``cap_start``, up                ``cap_start``, down             beat
==============  ===============================  ==============================  ===================
IDLE            start a frame                    ignored                         ignored
UP              abort, then start a frame        abort, go to IDLE               written; after 512
                                                                                 go to WAIT_DOWN
WAIT_DOWN       abort, then start a frame        go to DOWN, beat 0 written      ignored (long chirp)
DOWN            abort, then start a frame        abort, go to IDLE               written; after 512
                                                                                 buffer FULL, IDLE
==============  ===============================  ==============================  ===================

"Start a frame" assigns the next frame number and writes beat 0 of the up chirp.
A dropped frame leaves capture in IDLE, so its beats and its down chirp are
ignored. "Abort" returns the FILLING buffer to FREE. So a short chirp, a
``cap_start`` in mid-chirp and a down chirp without its up chirp all lose the frame
and keep the numbering, and the range FFT's records for that frame come out as
lost records. Beats beyond the 512th (a long chirp) are ignored. ``cap_dir`` is read
only with ``cap_start``.

Capture is unsynchronized after a compute reset. While unsynchronized it starts no
frame and counts nothing. A FRAME configuration packet sets the next frame number
and synchronizes capture. Its number applies to the first up chirp that starts four
or more cycles after the packet is accepted. The range FFT must not send the
packet within 16 cycles of an up chirp's start, either side, so that the outcome
never depends on the race. The window counts from the packet's acceptance, and
``pk_ready`` can be low for thousands of cycles, so the range FFT must raise
``pk_valid`` with a FRAME packet only in a cycle in which ``pk_ready`` is high.

Peak input and configuration
----------------------------

``pk_data[31:29]`` gives the packet type. Peak records (type 0) carry the frame
tag, the last-peak flag and one coarse bin for each chirp. Frame-end records
(type 1) close a frame that had no flagged peak. Types 2 to 5 set the configuration
(thresholds, range scale, NCO offset, frame number), and types 6 and 7 are consumed
without effect. The fields are listed in the interface description.

peak_in keeps the expected frame number F, the number of the frame whose records
come next. A FRAME packet sets F to the packet's number, as it does capture's next
frame number. For a record with tag t, let d = (t - F) mod 16. Its frame number is
F + d when d < 8 and F + d - 16 otherwise, so a tag is read as the nearest frame to
the expected one. A closing record (a peak with the last flag, or a frame-end)
whose frame is F or later sets F to its frame number plus one.

A record's frame is held when a buffer in state FILLING, FULL or IN_USE carries
exactly that 32-bit frame number, is not an orphan (below) and has not already been
bound to its frame's closing record. The 4-bit tag alone never binds, so a record
that waits at the port while the tag wraps is not bound to a later frame.

* A record whose frame is FILLING waits: ``pk_ready`` is low until the buffer is
  FULL.
* A peak whose frame is held is bound to that buffer (which becomes IN_USE) and
  joins the peak queue with a snapshot of the configuration.
* A peak whose frame is not held, or any peak while peak_in is unsynchronized,
  yields one record marked lost. So once a frame's closing record has been bound,
  a later record of that frame comes back lost.
* A frame-end whose frame is held joins the peak queue, where it releases its
  buffer when the mixer reaches it. Otherwise it is consumed without effect.

A record is decided in the cycle after its acceptance, against the buffer states of
that cycle, and a buffer claimed for an up chirp shows FILLING two cycles after the
chirp's ``cap_start``. A frame's records must not be presented before the cycle
after its up chirp's ``cap_start``, because an earlier one comes back lost and a
closing one moves F past the frame. A range FFT cannot send them that early, since
a peak carries the down chirp's bin.

The peak queue holds four entries. The record-order queue holds 32 entries for the
peaks accepted and not yet written out. A bound peak takes one entry. A lost peak
joins the tail entry when that entry is a lost one with the same tag and has taken
fewer than 256 records, and takes a new entry otherwise, so the flagged peaks of
one dropped frame take one entry. Records still leave in the order in which their
peaks were accepted.

The depth follows from the sustained stream. At six lanes a detection takes
27,456 cycles, so about 27 frames of 1,024 cycles arrive while the solver works on
one peak, and they are dropped while both buffers are held. In such a stream the
queue does fill, because it keeps every entry from the oldest peak not yet written,
about two detections back, and ``pk_ready`` then falls. With one flagged peak a
frame the rate holds: once that oldest peak has been written, the next peak, a lost
entry for each frame dropped after it and the bound peak after that take about 29
of the 32 entries, so that bound peak is accepted then and reaches the mixer before
the solver needs it. The testbench's ``lost_stream`` run checks this with 7 and
with 27 dropped frames between two bound peaks.

With P flagged peaks in every frame, a buffer holds its frame for P detections, so
about P times as many frames are dropped between two captured frames (52 to 55 at
six lanes with two peaks), each with one lost entry. Once those entries and the
peaks not yet written exceed 32, the first peak of each captured frame is accepted
only when the previous frame's last peak has been written, and the solver then
idles once a frame while the new peak's up chirp is mixed and built: about 2,200
cycles, or 2,400 when the previous peak gives two records. In a stream of frames
with two flagged peaks each, a detection takes 28,557 to 28,654 cycles at six lanes
and 25,178 to 25,214 at seven, and with three peaks a frame at twelve lanes 14,706
to 14,767, each within 192,000 / ``LANES``. The gap at a change of frame is the
table's figure plus that idle time: 29,645 to 29,858 cycles at six lanes with two
peaks, and 16,090 to 16,382 at twelve lanes with three, which is over 16,000 for
that one pair of detections while the mean stays within it. One flagged peak a
frame at every lane count, and two at twelve lanes, keep the table's figure (Jacobi
eigensolver). These figures come from stream runs made outside the testbench
(record "Streams with several flagged peaks a frame").

``pk_ready`` is low while the peak queue is full or all 32 order entries are taken,
while the next record's frame is FILLING, while the compute side is in reset, in the
cycle after each accepted packet, and for a cycle or two while the block queues the
close of a buffer that no record can close. It is high otherwise. A configuration
packet takes effect for the peaks accepted after it. Peaks already accepted keep
their snapshot.

A buffer is released by its own frame's closing record: the mixer frees it after
reading both chirps of a peak with the last flag, or when it takes a frame-end entry
from the queue. A release in cycle n frees the buffer for an up chirp whose
``cap_start`` is at the pins in cycle n or later. The mixer takes an entry in a
cycle in which it is idle and the peak queue is not empty (``job_valid`` and
``job_ready`` both high), which on an idle block is two cycles after the peak's
acceptance at ``pk_*``. On an idle block the closing peak's buffer is then free for
an up chirp whose ``cap_start`` is at the pins 2,965 cycles or more after the mixer
takes the peak (2,967 after its acceptance), and an up chirp one cycle earlier
finds it busy.

A record names frames from 8 below F to 7 above, so no record can close a held
buffer whose frame lies more than 8 below F. Nor can one close an orphan. A FRAME
packet with number M makes every buffer that is not FREE and whose frame is not one
of M-8 to M-1 an orphan, and an up chirp start that meets the packet takes the old
number and is judged the same way. No record binds or waits for an orphan. The
block frees such a buffer itself once it is FULL or IN_USE. peak_in then queues a
frame-end entry for it, and the mixer frees it after any peak already bound to it.
So after a FRAME packet the block works under the new numbering, and records of
frames numbered before it may come back lost.

Mixer and decimator
-------------------

The mixer reads the bound buffer's up chirp, then its down chirp, one sample a
cycle. For the chirp with coarse bin b and the configured NCO offset o (signed, in
1/64 of a bin), the phase step is ``step = (64 b + o) mod 2^16`` and the phase of
sample n (0 to 1,023) is ``phase(n) = (n x step) mod 2^16``. The mixer uses the bin of
the chirp that it reads.

The top ten bits ``p = phase >> 6`` address a quarter-wave table of 256 entries,
``Q[k] = round(32767 sin(2 pi (k + 0.5) / 1024))``. With quadrant ``q = p >> 8`` and
``k = p & 255``, the sine is Q[k], Q[255-k], -Q[k], -Q[255-k] for q = 0 to 3, and the
cosine is the sine of p + 256 (mod 1024). The table is generated by the model.

Each sample x = xr + j xi is multiplied by exp(-j theta):
``yr = xr c + xi s`` and ``yi = xi c - xr s``, exact 32-bit products. Snapshot sample m
(0 to 31) is the exact sum of y over samples 32m to 32m+31, then
``sat(rne(sum, 16), 20)`` for each of I and Q.

Covariance builder
------------------

From the snapshot s[0..31] we form the Hankel covariance of the 25 windows of
length 8, exactly:

.. code-block:: text

   R[i][j] = sum over m = 0..24 of s[m+i] conj(s[m+j]),   i, j = 0..7

R itself is never stored (see below).

Forward-backward averaging and the unitary map are one exact step. With Q the
8x8 unitary matrix ``(1/sqrt 2) [[I, jI], [P, -jP]]`` (I and P the 4x4 identity and
exchange matrices), ``C2 = 2 Re(Q^H R Q)`` is a real symmetric integer matrix. With
R split into 4x4 blocks R11, R12, R21 and R22:

.. code-block:: text

   C2 top left      = Re(R11 + R12 P + P R21 + P R22 P)
   C2 top right     = -Im(R11 - R12 P + P R21 - P R22 P)
   C2 bottom left   = Im(R11 + R12 P - P R21 - P R22 P)
   C2 bottom right  = Re(R11 - R12 P - P R21 + P R22 P)

With ``v = sqrt(2) Q^H x_m = [x_top + P x_bot ; -j (x_top - P x_bot)]`` for window
x_m, C2 is the sum over the 25 windows of ``Re(v v^H)``, exact integer combinations
of two samples. The builder computes the 36 upper-triangle entries twice, first for
the largest magnitude and then for the values, with four multipliers, and mirrors
the lower triangle.

Block normalization gives the matrix a shared exponent. With
``M = max |C2[i][j]|`` and ``e = bitlen(M) - 19``, each entry is
``C[i][j] = sat(rne(C2[i][j], e), 20)`` and e (signed, 7 bits) travels with the
matrix. The staging register holds C, e and the chirp's job until the solver takes
it.

Jacobi eigensolver
------------------

The solver holds the matrix A and the transposed eigenvector matrix W in flops.
A entries are 26-bit with two fraction bits (loaded as ``4 C[i][j]``). W entries are
22-bit with 20 fraction bits, W starting as the identity. Positions 0 to 7 index the
rows and columns of both.

Each round pairs positions (k, 7-k) for k = 0 to 3. After the round every index
moves one place round a ring in which position 0 stays: position p goes to
``ring(p) = (p mod 7) + 1`` for p = 1 to 7. The entry at row r and column c of A
moves to row ring(r), column ring(c), and the entry at row r of W moves to row
ring(r) in the same column. This is the circle form of parallel ordering, so every
pair of indices meets once in seven rounds, and after 35 rounds (five sweeps) every
index is back in its place.

Angle unit
~~~~~~~~~~

Angle unit k reads ``a_pp = A[k][k]``, ``a_qq = A[7-k][7-k]`` and ``a_pq = A[k][7-k]`` at
the start of the round and forms ``x = a_qq - a_pp`` and ``y = 2 a_pq``. When x is
negative both are negated, so the rotation angle stays within 45 degrees (DR-1).
Then, for i = 0 to 21, it emits the direction bit ``b_i = (y < 0)`` and applies the
double micro-rotation as one three-input add per component:

.. code-block:: text

   D = +1 if b_i else -1
   x' = x - (x >>> 2i) - D (y >>> (i-1))
   y' = y - (y >>> 2i) + D (x >>> (i-1))

where ``v >>> -1`` is ``2v``. x and y are 30-bit. Each double micro-rotation turns
the vector by 2 atan(2^-i), so the bits are those of the Jacobi angle itself and
one cycle gives one bit (DR-2). The unit keeps the 22 bits for the round's later
passes.

Rotation lane
~~~~~~~~~~~~~

A pass rotates one pair of entries (x, y) by the round's angle k. Both are
sign-extended into 28 bits, and for i = 0 to 21:

.. code-block:: text

   if b_i:  x' = x + (y >>> i),  y' = y - (x >>> i)
   else:    x' = x - (y >>> i),  y' = y + (x >>> i)

The result is scaled by 1/K in the write-back path:
``out = sat(rne(v x 636751, 20), width)``, with width 26 for A and 22 for W
(636751 = round(2^20 / K), K being the gain of the 22 micro-rotations).

One round is 96 passes:

* 32 row passes, J^T A: for each pair k and column c, (A[k][c], A[7-k][c]);
* 32 column passes, A J, on the result of the row passes: for each pair k and row r,
  (A[r][k], A[r][7-k]);
* 32 W passes: for each pair k and column c, (W[k][c], W[7-k][c]).

The model applies all row passes, then all column passes, then the W passes, then
the ring move. Passes of one kind touch disjoint entries, so the order among them
does not change the result.

Schedule and lane ownership
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 96 passes of a round are listed in a fixed order and dealt round-robin: pass n
goes to lane ``n mod LANES`` in slot ``n div LANES``. The list is the 32 row passes
(index ``8k + c``), then the 32 W passes (``32 + 8k + c``), then the 32 column passes,
ordered so that with eight lanes lane j rotates column j of A and column j of W, and
the two lanes that hold positions k and 7-k share the column passes of pair k
(lane k takes rows 0 to 3, lane 7-k rows 4 to 7). The table is generated at
elaboration from ``LANES``, so any count gives a valid schedule. Row passes all come
before column passes, which therefore see the row-rotated entries.

A slot is 24 cycles: 22 micro-rotations and two cycles of write-back. In slot 0 the
lanes use each direction bit one cycle after the angle unit decides it, and the
angle units then replay their stored bits in the later slots. A round is
``24 S + 8`` cycles with ``S = ceil(96 / LANES)`` slots, the 8 cycles moving the ring
and reading the next angles. A chirp is 35 rounds plus the load and unload, which
the plan budgeted at 64 cycles and which take 8 in a sustained stream, because the
unload reuses the ring move to bring every row past one fixed position.

======  =====  ============  ============  ================  ===================
LANES   Slots  Round cycles  Chirp cycles  Detection cycles  Budget (192,000/L)
======  =====  ============  ============  ================  ===================
6       16     392           13,728        27,456            32,000
7       14     344           12,048        24,096            27,428
8       12     296           10,367        20,734            24,000
9       11     272           9,528         19,056            21,333
10      10     248           8,688         17,376            19,200
11      9      224           7,848         15,696            17,454
12      8      200           7,008         14,016            16,000
======  =====  ============  ============  ================  ===================

The chirp figures for 6, 7, 8 and 12 lanes were measured in the solver's unit
bench. The others follow from the same count.

Elaboration computes the detection cycles from the table and stops with an error
for any ``LANES`` whose count exceeds 192,000 / ``LANES`` or lies outside 6 to 12.
Round-robin dealing leaves no lane with more than ceil(96/LANES) passes, so no count
from 6 to 12 is rejected, including 7, which the plan's earlier per-position table
could not balance (DR-6).

Unload
~~~~~~

After 35 rounds the eigenvalues are the diagonal ``A[p][p]`` and eigenvector p is row
p of W. The solver finds the first position p1 with the largest eigenvalue and the
first position p2 with the largest of the rest, and hands to ``order_freq`` all
eight eigenvalues, p1, p2, e, and rows p1 and p2 of W rounded to 16 bits with
14 fraction bits (``sat(rne(w, 6), 16)``).

Order and frequency
-------------------

Let l1 = A[p1][p1] and l2 = A[p2][p2]. The noise estimate is the sum of the six
smallest, ``(sum of all eight) - l1 - l2``, but never less than ``l1 >>> 12``. The
solver's truncation leaves an error of about 3e-5 of l1 on every eigenvalue, and
for a single return above about 20 dB per sample that error alone would exceed the
noise sum and report a second return. With thresholds T1 and T2 (Q4.8 ratios to the mean noise
eigenvalue) the order is 0 unless ``1536 l1 > T1 noise``, 1 unless also
``1536 l2 > T2 noise``, and 2 otherwise.

Unitary ESPRIT works on the d = order real eigenvectors e1 = row p1, e2 = row p2.
For each vector e we form the exact 7-entry vectors

.. code-block:: text

   a = (e0+e1, e1+e2, e2+e3, e3, e4+e5, e5+e6, e6+e7)
   b = (e5-e4, e6-e5, e7-e6, -e7, e0-e1, e1-e2, e2-e3)

and the exact sums ``M1[i][j] = a_i . a_j`` and ``M2[i][j] = a_i . b_j``, where a_1, b_1
come from e1 and a_2, b_2 from e2. These are the rows of the real-valued shift
matrices K1 and K2 for size 8, scaled by sqrt 2 and with the middle row scaled to
match. The ESPRIT equation ``M1 Y = M2`` has eigenvalues ``tan(mu / 2)``, where mu is
the frequency in radians per snapshot sample.

* Order 1: ``z = atan(M2[1][1], M1[1][1])``.
* Order 2: with ``m = rne(M, 14)`` for every entry,
  ``a = m1_11 m1_22 - m1_12 m1_21``,
  ``b = m2_11 m1_22 + m1_11 m2_22 - m2_12 m1_21 - m1_12 m2_21``,
  ``c = m2_11 m2_22 - m2_12 m2_21``, each then ``rne(., 14)``. With
  ``D = max(b^2 - 4ac, 0)`` and ``r = isqrt(D)`` (the integer floor square root), the two
  results are ``z = atan(b - r, 2a)`` and ``z = atan(b + r, 2a)``, in that order.

``atan(y, x)`` is a vectoring CORDIC for x > 0. Both inputs are first shifted by
``s = max(0, bitlen(max(|x|, |y|)) - 24)`` (``>>> s``). Then, with z = 0 and for
i = 0 to 19: if y >= 0, ``x' = x + (y >>> i)``, ``y' = y - (x >>> i)``, ``z' = z + T[i]``;
otherwise ``x' = x - (y >>> i)``, ``y' = y + (x >>> i)``, ``z' = z - T[i]``, with
``T[i] = round(2^20 atan(2^-i) / pi)``. z is the angle in units of pi / 2^20, so
mu = 2 z pi / 2^20. If 2a is not positive (a degenerate signal subspace) the order
drops to 1.

The fine frequency, in 1/2048 of a range bin, is ``f = 32 (64 b + o) + rne(z, 4)``
(23-bit signed), where b is the chirp's coarse bin and o the NCO offset. With two
returns the lower f comes first.

Measured with the reference model on chirps without added noise (400 chirps a
case, equal amplitudes, random phases), the worst error is 0.8/2048 bin for one
return, and for two returns 2.1/2048 bin at 2 bins apart, 3.5/2048 at 1 bin,
32/2048 at 0.6 bin and 553/2048 at 0.25 bin, more than the separation itself. No
better accuracy is promised.

Pairing
-------

Pairing waits for a peak's up and down results and pairs them. With du and dd
returns, n = min(du, dd) pairs are formed.

* n = 0: one record marked empty.
* n = 1: the pair (i, j) with the smallest ``|fd_j - fu_i|``, the lowest i and then the
  lowest j on a tie.
* n = 2: the lower frequencies together and the higher together, the lower pair's
  record first.

Each detection record gives ``range = satu(rne((fu + fd) RS, 16), 20)``, where RS is
the configured range scale, ``velocity = sat(fd - fu, 20)`` in 1/2048 of a bin, and
the amplitude of the up chirp's eigenvalue l, which is l1 for r = 0 and l2 for r = 1
(r being the record's place within its peak, 0 or 1), as a 6-bit exponent and a
10-bit mantissa: with ``P = max(l, 0)``,
``s = max(0, bitlen(P) - 10)`` and ``m = rne(P, s)``, where m = 1024 becomes 512 with
s + 1; the exponent field is ``satu(s + e + 32, 6)``. The amplitude is the
eigenvalue of the signal subspace, not a per-return power.

The last record of every peak carries the last flag. Lost records are written in
order with the others: pairing follows the record-order queue and writes a lost
record, with the dropped-frame count, when its turn comes.

Detection FIFO and resets
-------------------------

The FIFO holds 16 records in flops written on ``clk`` and read on ``fabric_clk``.
The write side keeps three pointers: a working pointer that moves with each record,
a committed pointer that takes the working pointer's value after a peak's last
record, and the crossing pointer, which steps by one each ``clk`` cycle towards the
committed pointer and is sent across in Gray code. A two-record peak therefore
moves the crossing pointer in two single steps, each a one-bit change of Gray code.
The read side synchronizes the crossing pointer with two flops and reads only
records behind it; the words themselves are qualified by it.

A compute reset (``rst_n``) clears the pipeline, the buffers, both queues and the
configuration, and returns the working pointer to the committed one. It leaves the
committed and crossing pointers alone, so the fabric never sees part of a peak and
never loses a record that it could see. A fabric reset (``fabric_rst_n``) empties
the FIFO in both domains. Pairing, on the ``clk`` copy of the fabric reset, drops
the rest of a peak whose first record was written, and otherwise waits on a full
FIFO until the reset ends.

Both resets assert asynchronously at the pins. Each passes through a
``reset_sync`` in every domain that uses it and then through a ``sync_2ff``, and
only that last output is used by logic, as a synchronous reset. So the logic enters
and leaves reset on clock edges of its own domain, and no register samples an
asynchronous edge. A compute reset takes effect at the third ``clk`` edge after
``rst_n`` falls and ends at the fifth after it rises.

==================  =====================================  ==============================
Reset               Minimum low time                       Why
==================  =====================================  ==============================
``rst_n``           4 ``clk`` cycles                       the two-stage paths into the
                                                           compute logic
``fabric_rst_n``    4 ``fabric_clk`` cycles, which is      both domains of the FIFO must
                    more than 4 ``clk`` cycles             see it before either leaves
==================  =====================================  ==============================

No port accepts a transfer while the logic behind it is in reset: ``pk_ready`` is
low from the third ``clk`` edge after ``rst_n`` falls until the fifth after it rises
or later, and ``det_valid`` is low while the fabric side is in reset.

Test mode and scan
------------------

In ``shift`` both clocks run at 10 ns with ``test_mode`` and ``scan_en`` high.
``test_mode`` forces every clock gate on and holds the SRAMs disabled. It bypasses
each ``reset_sync``, which is left out of the chains, and the ``sync_2ff`` behind it
stays. Scan flops are ``SDFH`` (no asynchronous reset, QN only, so a chain
inverts). There are 16 chains: chains 0 to 14 hold the ``clk`` flops and are
balanced within 10%, and chain 15 holds only the ``fabric_clk`` flops, so no chain
crosses between the trees. The chains are stitched by location after placement,
and none ends on a synchronizer's first stage. The scan ports stand in the RTL,
with ``scan_out`` tied low until stitching.

Clocking
--------

``clk`` clocks everything but the read side of the FIFO. Clock gates (the
``clock_gate`` wrapper around ``ICGx1_ASAP7_75t_L``; the flow upsizes the SRAM
gates to ICGx4 after the tree, because the x1 gate gave 313 ps of slew at SS) sit
on each lane, each angle
unit, the mixer, the covariance builder, ``order_freq`` and each SRAM. An SRAM's
clock pin costs about 2.9 mW at full rate whatever its enable says, so each SRAM's
gate follows its chip enable and only the written and the read macro toggle (DR-5).
``fabric_clk`` clocks the FIFO's read pointer, its synchronizers and the output
register.

The tree builder puts clock gates on a tree of their own. An SRAM gate has only
its macro behind it, so before the tree is built both the SRAM clock pins and
their gates are taken off the net, and afterwards each gate is hung on the
nearest leaf of the register tree. The SRAM clocks then arrive 80 to 98 ps after
the mean flop at SS (an estimate, since the macro has only a typical view).

The worst loops are the angle unit's double micro-rotation (two variable shifts, a
three-input add and the sign) and the lane's micro-rotation with its direction bit.
Both must close at 941 ps with no exception, which needs prefix adders.

Measured at SS on release 1.3 (layout G), with propagated clocks and the
sign-off's extracted parasitics (the project checks of layout G's whole
sign-off run; release 1.1 on layout F gave 109.7 ps at worst for the angle
units and 173.4 ps for the lanes), each loop's worst path is a shift, an add
or subtract and the sign decision, and all of them close:

==========  =====  ==========  ==========  =====  ==========
Unit        Depth  Slack (ps)  Unit        Depth  Slack (ps)
==========  =====  ==========  ==========  =====  ==========
angle 0     19     112.8       lane 0      16     202.8
angle 1     17     103.7       lane 1      15     205.7
angle 2     17     112.5       lane 2      16     197.8
angle 3     18     120.3       lane 3      16     193.8
\-          \-     \-          lane 4      15     192.7
\-          \-     \-          lane 5      16     206.8
==========  =====  ==========  ==========  =====  ==========

Floorplan
---------

The outline is an L: a W x H rectangle less a notch 0.45 W wide and 0.40 H high at
the top right, where the range FFT's output buffer sits. The notch holds no row,
cell, pin, strap or wire of ours. The eight SRAMs (16.72 x 42.0 um) stand in two
columns of four along the left edge, the outer column mirrored so that every pin
faces the channel between them. Capture pins are on the left edge, the peak pins
on the two notch edges near its inner corner, and the detection, fabric and test
pins on the bottom edge.

The plan's first estimate was 52,000 cells and 8,500 um2. The first synthesis
came out at 130,734 cells (16,231 um2) with eight lanes, about 2.5 times that,
mostly in the solver's storage and lanes and in the covariance builder's
multipliers. The lane count was then set to six, the count nearest the estimate,
which gives 114,931 cells and 14,599 um2 before scan. With 929 um2 more for the
scan flops and 5,618 um2 of SRAM, 53% utilization needs 39,898 um2 of L core. For
a square with a 1.08 um core margin, (W - 2.16)(H - 2.16) - 0.18 W H = 39,898 gives
W = 223.56 um and H = 222.75 um (whole multiples of the site width and row
height). The SRAM stack needs about 176 um of core height, which leaves 44 um to
spare. The first placement measured 53.4% utilization of the L.

The planned size was corrected after the first synthesis: about 125,000 placed
cells at six lanes, with scan, the clock trees and the timing repair's buffers,
in place of the first estimate of about 52,000. The size limit is twice the
corrected figure, 250,000 cells, and the die area is bounded by the frozen
outline's bounding box, 49,798 um2 (223.56 x 222.75 um).

RTL freeze
----------

The RTL is frozen at the state of commit b0ecd3c (``LANES`` = 6), together with
the outline below. From here on an RTL change needs a reason from a report, a
review finding or a failing test, and the coverage run is part of CI.

==========================  =====================================================
Outline item                Value
==========================  =====================================================
Die (W x H)                 223.56 x 222.75 um, origin at the lower left
Notch                       top right, from x = 122.958 um and y = 133.65 um to
                            the die corner (100.602 x 89.1 um, 0.45 W x 0.40 H)
Core margin                 1.08 um inside the die and around the notch
SRAM columns                two columns of four on the left edge, outer one
                            mirrored
==========================  =====================================================

The LEF abstract draws the L with obstructions on every routing layer, since the
kit's technology LEF has no overlap layer. The notch is left free on all layers.

Changes after freeze:

- The Jacobi storage's 16 column clock gates take a registered busy flag
  (the OR of the column's ring and write-back strobes, registered from their
  next values) ORed with the load handshake, in place of the OR of the
  registered strobes. Reason: the whole sign-off run of layout C (the record
  "Timing repair before detailed routing (layout C)", section Findings) missed setup at SS
  by 9.6 ps at ``g_a_column[3]``'s gate, whose enable ran seven cells deep from
  ``cov_valid`` while the gate's clock arrives 184 ps ahead of the launching
  register's. The flag equals the OR of the strobes in every cycle, so the
  function is unchanged; it adds 16 registers.
