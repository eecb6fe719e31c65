Refinement and sync results
===========================

The refinement takes one full capture slot at a time and measures three things: the
fractional carrier offset, the integer carrier offset and the end of the short training
field (STF). One pipelined CORDIC and one cross-correlator of ``LANES`` lanes serve all four
slots, because a slot captures for about 40,700 cycles and a refinement takes about 750.
``sync_output`` holds the results in a four-entry FIFO until the demodulator takes them on
the ``sync_`` port, and only then frees the slot.

The model is ``model/tarland_model/refine.py`` with ``cordic.py`` and ``stf.py``. The RTL
matches it bit for bit, and the result does not depend on ``LANES``.

Short training field
--------------------

We take the STF as 7 repetitions of a 32-sample pattern at 3.456 Msps, with the seventh
negated, 224 samples in all. The pattern is the 32-point inverse DFT of ten occupied bins,
each carrying a QPSK point exp(j(pi/4 + k pi/2)). It is scaled so that the largest I or Q
value is 1024 and rounded half up to 12-bit I/Q.

.. list-table:: Occupied bins
   :header-rows: 1

   * - bin
     - -13
     - -12
     - -9
     - -7
     - -5
     - -1
     - 2
     - 7
     - 12
     - 13
   * - k
     - 3
     - 1
     - 3
     - 2
     - 3
     - 2
     - 1
     - 0
     - 1
     - 3

The bins were chosen so that a shift of one to four bins leaves at most three of the ten
overlapping, and so that the integer search keeps the widest margin through the
sign-quantized DFT described below. Its leakage favours other sets than an exact DFT would.

Two settings describe the pattern to the refinement. Both are taken from the register file
in the cycle of ``slot_take``, so a commit during a refinement only affects the next one.

- ``stf_signs[63:0]``: bit 2n is the sign of I of pattern sample n and bit 2n+1 the sign of
  its Q, with 1 for negative. A zero counts as positive. The reset value is
  ``64'h84a82e69d24797de``.
- ``occupied_mask[31:0]``: bit b is set when bin b is occupied, a negative bin counting as
  b + 32. The reset value is ``32'h8a983084`` (bins 2, 7, 12, 13, 19, 20, 23, 25, 27 and 31).

``model/gen_stf_pkg.py`` writes both reset values into ``rtl/stf_pkg.sv``. The pattern that
gives them:

.. csv-table:: Reset pattern
   :header: "n", "I", "Q", "bit 2n", "bit 2n+1"

   0, 0, -256, 0, 1
   1, -786, -26, 1, 1
   2, -585, 29, 1, 0
   3, -236, -50, 1, 1
   4, -53, -384, 1, 1
   5, -346, 76, 1, 0
   6, -404, 459, 1, 0
   7, 478, -718, 0, 1
   8, -256, -256, 1, 1
   9, -123, 178, 1, 0
   10, 210, 404, 0, 0
   11, -307, 794, 1, 0
   12, 746, -309, 0, 1
   13, 222, 390, 0, 0
   14, -29, 308, 1, 0
   15, -104, -11, 1, 1
   16, -768, 1024, 1, 0
   17, 814, -197, 0, 1
   18, 223, -29, 0, 1
   19, -461, 274, 1, 0
   20, 309, -384, 0, 1
   21, -155, -49, 1, 1
   22, 404, -821, 0, 1
   23, 23, 21, 0, 0
   24, 0, 512, 0, 0
   25, 819, -679, 0, 1
   26, 152, -404, 0, 1
   27, 279, -294, 0, 1
   28, 22, 53, 0, 0
   29, -446, 307, 1, 0
   30, 29, 54, 0, 0
   31, 328, -17, 0, 1

Capture slots
-------------

Sample index i of a slot (0 to 191) is the stream's sample with count
``slot_count - 63 + i``, where ``slot_count`` is the count of the flag sample. Counts are those
of the sample port, which include dropped and discarded samples, and the capture unit offers a
slot only when all 192 samples were processed without a gap. The flag comes
at the end of the plateau, about 200 samples into the STF, so the window that holds
repetitions 6 and 7 starts between index 0 and 128. We use index n of the slot as the time
index of every phase ramp below.

CORDIC
------

The CORDIC runs 16 iterations, two in each of 8 pipeline stages, behind a fold stage and
ahead of an output stage. A new operation can enter every cycle and leaves 10 cycles later.
It never stalls, so the refinement only issues work that has room waiting downstream.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - inputs x, y
     - 12-bit signed
   * - x, y in the pipeline
     - 18-bit signed, the input shifted left by 4
   * - angle in the pipeline
     - 20-bit, full circle = 2^20
   * - angle in and out
     - 16-bit signed, full circle = 2^16
   * - arctangent of 2^-i
     - round(atan(2^-i) x 2^20 / 2 pi), from 131072 for i = 0 down to 5 for i = 15

Iteration i turns by the arctangent of 2^-i, counterclockwise when the angle left is zero or
positive (rotation mode) or when y is negative (vectoring mode). Its shifts x >> i and y >> i
round half up. The fold stage negates x and y and moves the angle by half a circle when the
input x is negative (vectoring) or when bits 15 and 14 of the angle differ (rotation), that is
outside -2^14 to 2^14 - 1, so the iterations only see angles within their range.

- Rotation mode gives the input turned by the angle with a gain of 1.6468, then rounded half
  up by 5 bits and saturated to plus or minus 2047. The overall gain is 0.823.
- Vectoring mode gives the input's angle, rounded half up from 20 to 16 bits.

Over 20,000 random inputs the model's vectoring angle is within 1.9 LSB of the exact one for
a vector of length 1,024 or more, and a rotated sample is within 0.61 of the exact one.

Step 1, fractional offset
-------------------------

The saved P (24-bit I/Q from the slot) is first brought to 12 bits. Both parts are shifted
right together, one bit a cycle, until both fit in 12-bit signed, and the last bit shifted out
is added back (round half up). The result is saturated to plus or minus 2047. The CORDIC then
gives theta, the signed 16-bit angle of P. Because P correlates samples 32 apart, theta is the
phase gained in 32 samples, so the fractional offset covers -fs/64 to +fs/64.

Step 2, integer offset
----------------------

Slot samples 0 to 31 pass through the CORDIC, sample n turned as in Step 3 by a ramp whose step
is theta, into the upper half of the correlator window. The lanes then take a 32-point DFT with
sign-quantized twiddles. For bin b and sample n, let q be bits 4:3 of (b n mod 32). The twiddle
exp(-j 2 pi b n / 32) is replaced by 1-j, -1-j, -1+j or 1+j for q = 0, 1, 2, 3, which moves
each angle to a diagonal no more than 45 degrees away.

Each bin gives the magnitude ``|X_I| + |X_Q|`` (18 bits unsigned). The magnitudes are
correlated with the mask at seven shifts:

   S(k) = sum over b of occupied_mask[(b - k) mod 32] x magnitude(b), for k = -3 to +3

S(k) is kept to 23 bits, enough for a mask with all 32 bits set. The candidates are compared in
the order 0, -1, +1, -2, +2, -3, +3, and only a larger score replaces the best, so a tie goes to
the earlier one in that order. The best candidate gives the integer offset k in units of fs/32.

The offset range that the search covers is -2.5 to +2.5 fs/32, that is k from -2 to +2 with
theta anywhere in its half turn. Near either end of that range noise can carry theta past half a
turn, and the packet then needs k = -3 or +3 to keep its total offset. The shifts -3 and +3 are
therefore candidates only near the wrap:

- -3 when theta >= 2^15 - ``WRAP_MARGIN``, that is theta >= 22,528;
- +3 when theta < ``WRAP_MARGIN`` - 2^15, that is theta < -22,528.

With ``WRAP_MARGIN`` = 10,240 (0.156 of a turn) a result with k = -3 or +3 has a total offset
in -2.65625 <= k + theta / 2^16 < +2.65625 fs/32. The margin is four standard deviations of
theta's error at 0 dB, 4 x 2,255 LSB, rounded up to a multiple of 2^11 so that each compare
reads only theta[15:11].

Theta also lies near half a turn for packets near plus or minus 0.5 and 1.5 fs/32, which need
no shift of 3. There the leakage of the sign-quantized DFT can lift a wrong S(-3) or S(+3) just
above the best of the other five. A candidate -3 or +3 therefore replaces the best only when

   S(k) > best + (best >> 2)

where best is the running best score when -3 or +3 is compared, in 24 bits. Only one of the two
can be a candidate for a given theta, so best is always the winner of -2 to +2. At 0 dB the
wrong S(-3) and S(+3) that theta admits reached 1.145 times the best, and a quarter is the
smallest power-of-two fraction above that (run record ``refine-wrap-rule``).

Step 3, timing
--------------

All 192 slot samples pass through the CORDIC, sample n turned by -n (theta + k 2^16) / 32.
The phase ramp is a 21-bit accumulator that starts at 0 for sample 0 and adds the step
(theta + k 2^16) mod 2^21 for each sample. Sample n is turned by -((ramp + 16) >> 5), the ramp
rounded half up to 16 bits and then negated.

For each lag j from 0 to 128, the window of samples j to j + 63 is correlated with the
reference, which is the sign pattern for samples 0 to 31 and its negation for samples 32 to
63:

   C(j) = sum over m of x(j + m) (a_m - j b_m)

Here a_m and b_m are +1 or -1 from the I and Q sign bits of pattern sample m mod 32, both
negated for m of 32 or more. The metric ``|C_I| + |C_Q|`` is 19 bits unsigned. The largest
metric wins and a tie goes to the smaller lag. The window at the winning lag j ends on the
last STF sample, so

   STF end = (slot_count + j) mod 2^24

which is the stream's count of the last STF sample.

Correlator
----------

The window is a 64-sample shift register (1,536 bits). It shifts by one sample when a new
sample enters at position 63, and holds otherwise. Odd positions hold the complement of their
sample, so that each stage loads the inverted output of the next one without an inverter, and
odd lanes invert their sample back. In each cycle lane l takes window position
``phase x LANES + l``, so a lag takes 64 / ``LANES`` phases. Each lane adds or subtracts the I
and Q of its sample according to one sign pair, as in (I + jQ)(a - jb).

.. list-table::
   :header-rows: 1

   * - stage
     - adder levels
     - width
   * - lanes and tree level 1
     - 2
     - 13, then 14 bits
   * - tree levels 2 and 3
     - 2
     - 15, then 16 bits
   * - tree level 4 (16 lanes only) and accumulator
     - 2 (1 at 8 lanes)
     - 17, then 19 bits

The accumulator starts on the first phase of a lag or bin and completes it on the last, three
cycles after that phase enters the lanes. The CORDIC outputs are saturated symmetrically, so
a lane result stays within plus or minus 4,094 and the 19-bit accumulator cannot overflow.

Schedule
--------

The refinement reads a slot through the capture unit's read port, one sample for each grant.
Every returned sample goes through the CORDIC into an eight-sample buffer ahead of the window.
Reads run at most eight samples beyond what the window can take, so the buffer never
overflows, whatever the grant pattern.

.. list-table:: Cycles of one refinement with every read granted
   :header-rows: 1

   * - step
     - 16 lanes
     - 8 lanes
   * - normalize P (s = 0 to 13 shifts), round, issue the angle
     - s + 3
     - s + 3
   * - CORDIC vectoring
     - 10
     - 10
   * - read and turn slot samples 0 to 31
     - 46
     - 46
   * - DFT, 32 bins x 32 / LANES
     - 64
     - 128
   * - pipeline drain and choice of k
     - 12
     - 12
   * - read and turn samples 0 to 71
     - 85
     - 85
   * - timing search, 129 x 64 / LANES
     - 516
     - 1,032
   * - pipeline drain, peak and result
     - 6
     - 6
   * - from ``slot_take`` to the result
     - 742 + s
     - 1,322 + s

A refused read is held until it is granted. Each read refused among the 32 of Step 2 and the
first 72 of Step 3 adds one cycle, because the DFT waits for all 32 samples and lag 0 for
samples 0 to 71.

The timing search count runs from the cycle in which lag 0 takes its first lane cycle to the
cycle in which lag 128 takes its last, both included. Lag 0 starts when the window holds slot
samples 0 to 63 and the buffer holds samples 64 to 71. After that the window moves on by one
sample in the cycle of each lag's last phase, and the next lag starts in the following cycle.

The count is exact while the buffer never runs dry. In the unit bench it held with reads
refused for up to about a dozen cycles in a row at 16 lanes and about 24 at 8 lanes, and longer
refusals lengthened the search. The capture unit refuses a read only in a cycle in which it
writes the same memory, at most one cycle in five, so in the block the count always holds. A
late sample delays the next lag and lengthens the search by the delay, but the result is the
same.

Sync result
-----------

.. list-table:: ``sync_data[63:0]``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:59
     - stream
     - stream tag of the slot (bit 4 antenna, bits 3:0 carrier)
   * - 58:35
     - STF end
     - the stream's sample count of the last STF sample
   * - 34:19
     - theta
     - fractional angle, signed, full circle = 2^16, the phase gained in 32 samples
   * - 18:16
     - integer offset
     - k from -3 to +3, two's complement, in units of fs/32. -3 and +3 come only with theta
       near half a turn (Step 2).
   * - 15:0
     - peak metric
     - (metric + 4) >> 3 of the winning lag, unsigned, at most 65,504

The demodulator's carrier offset is (theta + k 2^16) / 2^21 cycles per sample, that is
(theta / 2^16 + k) fs / 32. A theta near plus or minus 2^15 may come with either of two
neighbouring values of k, and both give the same total offset.

Results and the FIFO
--------------------

The refinement takes ``slot_ready`` with ``slot_take`` in the same cycle whenever it is idle,
so it always takes the lowest full slot. Results leave in the order in which slots were taken,
which is not always the order of the flags.

The refinement hands each result to ``sync_output`` on three signals. There is no ready,
because the FIFO always has room. ``result_slot`` and ``result_data`` are formed from the
refinement's working registers, which hold through the ``result_valid`` cycle because a new slot
is taken at the end of that cycle at the earliest.

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``result_valid``
     - one-cycle pulse with a new result
   * - ``result_slot[1:0]``
     - the slot the result came from, returned later as ``release_id``
   * - ``result_data[63:0]``
     - the sync result

``sync_output`` holds four results: the output register and three entries behind it. Each
result keeps its slot until it leaves, and there are four slots, so the FIFO never overflows
and no result is lost.

- ``sync_valid`` and ``sync_data`` come straight from the output register.
- ``sync_ready`` drives the register's load enable directly. The register loads when it is
  empty or when ``sync_ready`` is high, so a word leaves exactly once, in the cycle in which
  ``sync_valid`` and ``sync_ready`` are both high.
- A result that arrives while the FIFO is empty and the register loads goes straight to the
  register and appears in the next cycle.
- One cycle after a word leaves, ``slot_release`` pulses with its slot in ``release_id``.
- ``event_refinement`` pulses once per completed refinement, in the cycle in which the result
  enters ``sync_output``.

While ``sync_ready`` stays low, four results fill the FIFO and the slots, the capture unit
drops further flags, and the refinement waits idle.

Resets
------

``port_rst_n`` resets ``sync_valid``. ``rst_n``, one cycle later, resets the FIFO pointers, the
refinement's state and valid bits, and the CORDIC and correlator pipelines. ``sync_valid`` takes
``rst_n`` into its input, so it stays low in the cycle in which only ``port_rst_n`` is high, even
after a reset pin low at one edge only, when the FIFO has not yet been emptied. A reset drops
every result in progress or waiting. The capture unit frees its slots in the same reset.

Clock gating
------------

Three clock gates cover the large registers: one for the CORDIC pipeline, enabled while any
operation is in it, one for the window, enabled in a cycle that shifts, and one for the lane
and tree registers, enabled while a lane cycle is in the tree. Each entry of the sample buffer
has a gate of its own, enabled when a sample is written to it. Their test enables come from
``scan_enable``.

Size
----

A generic synthesis to the ASAP7 RVT cells (Yosys, without timing or scan) gives a first
estimate:

.. list-table::
   :header-rows: 1

   * - unit
     - cells at 16 lanes
     - cells at 8 lanes
     - flops
   * - ``refinement`` with CORDIC and correlator
     - 19,100
     - 16,100
     - 3,200 and 3,070
   * - ``sync_output``
     - 1,240
     - 1,240
     - 276

The window alone is 1,536 flops at either lane count, and the CORDIC pipeline about 560, so
halving the lanes saves only about 3,000 cells.

Verification
------------

The unit bench in ``tests/unit/refine`` runs the refinement and ``sync_output`` against a
behavioural capture unit that holds slots built by the model. Its cases are packets with the
flag at STF samples 96 to 223, fractional offsets across plus or minus fs/64, integer offsets
-2 to +2 and SNRs of 3 to 30 dB, and every eighth case is full-scale noise with random
settings. Fourteen more cases reach the choice of -3 and +3:

- two packets at -2.53 and +2.53 fs/32, whose theta has wrapped, so that they need -3 and +3;
- four packets with a saved P whose angle is exactly 22,528, 22,527, -22,529 and -22,528, on
  either side of each threshold, at offsets where S(-3) or S(+3) leads by more than a quarter,
  so that the theta compare alone decides;
- two packets at plus and minus 0.1 fs/32 under an occupied mask turned by three bins, so that
  S(+3) or S(-3) leads far from the wrap and must be refused;
- two packets with theta held at plus and minus 30,720, where S(-3) or S(+3) leads the best by
  less than a quarter and must be refused;
- four packets with theta held at plus and minus 28,672 under masks of a few bits found by
  search, which put S(-3) and S(+3) exactly at best + (best >> 2), to be refused, and one
  above it, to win.

``make_cases.py`` fails unless each of the fourteen gets the shift it is meant to get, and a
refusal counts only where the rule without the refusing condition would take -3 or +3. Each
sync word must equal the model's. The runs are:

.. list-table::
   :header-rows: 1

   * - run
     - reads granted
     - ``sync_ready``
     - also checks
   * - basic
     - always
     - high
     - search count exact
   * - random
     - 60%
     - random
     - search count exact
   * - starve
     - 35%, with 80-cycle refusals
     - random, 20%
     - results only
   * - hold
     - 80%
     - low for 20,000 cycles, then random
     - four results held, the refinement idle
   * - reset
     - 70%
     - random
     - a reset during a timing search, then the remaining cases

``tests/unit/refine/check_model.py`` checks the model against the truth over 100 packets at
each SNR, with flags at STF samples 96, 170, 200 and 215. The STF end and the total offset
must be exact at 3 dB and above, and at 0 dB the misses must not exceed those in the table.

.. list-table:: Model misses in 100 packets
   :header-rows: 1

   * - SNR
     - STF end
     - offset
   * - 30, 10, 6 and 3 dB
     - 0
     - 0
   * - 0 dB
     - 3
     - 2

Misses at 0 dB
~~~~~~~~~~~~~~

``python3 tests/unit/refine/offset_misses.py`` prints every miss of the model check at 0 dB with
its figures, and the misses of the same packets refined in floating point (exact angle,
de-rotation, DFT and reference, with the same search rules). Three packets are missed:

- One packet at -0.525 fs/32, flagged 96 samples into the STF, needs k = 0 and gets +2, with
  S(+2) = 63,510 against S(0) = 62,640, 1.4% apart. An exact DFT of the same de-rotated samples
  gives S(0) = 42,001 and at most 32,352 for any other shift. The sign-quantized twiddles cause
  the loss. Each quantized bin also takes in the bins at -3, 5 and -7 times its own index, so a
  tone in bin -12 reads 41% of its level in bin 4, and tones in bins -7 and -5 read 14% in bins
  -11 and 15. Bins 4, -11 and 15 are counted by shift +2 and not by shift 0. For the clean
  pattern this lifts the best wrong shift from 20% to 37% of S(0), and in this packet the eight
  bins that only shift +2 counts sum to 48,954 against 22,704 in an exact DFT.
- One packet at -1.25 fs/32, flagged 200 samples in, gets the right k and still misses the STF
  end. Its search takes lag 55 (metric 13,782) over the true lag 23 (13,024). At lag 55 the
  window holds the negated repetition and 32 data samples, which match half of the reference.
  The exact reference on the same de-rotated samples picks lag 23, so the sign-quantized
  reference loses this packet.
- One packet at +2.475 fs/32, flagged 215 samples in, has a theta of -29,065 against a true
  +31,130, carried past half a turn, so it needs k = +3. Theta admits +3, but S(+3) = 35,888
  leads S(-1) = 30,958 by 15.9%, below the quarter that the score margin asks, and k = -1
  wins. An exact DFT gives 21,111 against 16,977, 24.3% ahead, so floating point with the same
  rule misses it too.

The 32 DFT samples lie inside the plateau for every flag from 96 to 223 samples into the STF, so
the choice of period plays no part.

Release 1.1, with its search of -2 to +2, also missed a packet at -2.475 fs/32 whose theta of
+30,372 had wrapped. The wrap rule gives it k = -3, with S(-3) = 30,796 against S(-1) = 23,618.
A plain search of -3 to +3 would find both wrapped packets, but it also gives k = +3 to a packet
at -0.775 fs/32 with theta at +18,079, far from the wrap, through the same leakage as above
(S(+3) = 32,804 against S(-1) = 31,890). The theta condition refuses that +3 (run records
``refine-search-width`` and ``refine-wrap-rule``).

Against the search of release 1.1, packet by packet, the rule gains one packet of the model
check at 0 dB and loses none at any SNR. In 24,000 further packets at 0 dB and 7,200 each at
3 and 6 dB, drawn across the offset range after the score margin was fixed, it gains 92 packets
at 0 dB and 37 at 3 and 6 dB, and loses none. Every packet gained lies near plus or minus
2.5 fs/32 with a wrapped theta (``tests/unit/refine/compare_search.py``, run record
``refine-wrap-rule``). Finer twiddles or an exact reference would change all 16 lanes and were
not measured. The requirements set no SNR, and 3 dB is the lowest SNR at which the model check
holds exact.
