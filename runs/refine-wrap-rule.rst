Wrap rule of the integer offset search
======================================

Release 1.1 searched the integer offset at k = -2 to +2. At 0 dB the model check missed the STF
end in 4 and the offset in 3 of its 100 packets. Two of them, at -2.475 and +2.475 fs/32, had
a theta carried past half a turn by noise and needed k = -3 and +3. A plain search of -3 to +3
finds both but gives k = +3 to a packet at -0.775 fs/32 whose theta lies far from the wrap
(run record ``refine-search-width``).

The search now takes seven candidates in the order 0, -1, +1, -2, +2, -3, +3, with ties to the
earlier one. -3 is a candidate only when theta >= 2^15 - ``WRAP_MARGIN`` and +3 only when theta
< ``WRAP_MARGIN`` - 2^15, so the total offset k + theta / 2^16 stays within the covered range of
plus or minus 2.5 fs/32 plus ``WRAP_MARGIN`` / 2^16. S(-3) takes mask tap 3 and S(+3) tap 29,
and the choice of k takes two more cycles. The model follows the RTL bit for bit, and release
1.1's search stays in it as ``search="k2"`` for comparison (``k3`` is the plain -3 to +3).

The change is part of the ECO patch ``eco/refine_wrap.patch``. Every command below runs in the
patched copy, from ``build/eco/src`` after ``make eco-src``.

Margin from the spread of theta
-------------------------------

A packet near the end of the range whose theta error carries it past half a turn lands on the
other side at most the size of that error from half a turn, so the margin must cover the largest
errors that occur. We measured them on packets drawn for this purpose only, with offsets even
over plus or minus 2.5 fs/32, flags taken in turn at the check's four STF samples and the
check's amplitudes and start spread (run ``theta-spread``)::

    python3 tests/unit/refine/theta_error.py --count 4000 --seed 31

    theta error at 0.0 dB over 4000 packets (seed 31), LSB of 2^16 to a turn
      mean -29.8, standard deviation 2255.1
      |error| 50th percentile 1470
      |error| 90th percentile 3688
      |error| 99th percentile 6201
      |error| 99.9th percentile 7963
      |error| largest 8897, at or above 4096: 274
      4 sigma is 9020, rounded up to a multiple of 2048: WRAP_MARGIN = 10240
      |error| above the margin: 0 of 4000

The rule is four standard deviations, rounded up to a multiple of 2^11 so that each compare
reads only theta[15:11]. That gives ``WRAP_MARGIN`` = 10,240 (0.156 of a turn), which is above
the largest error seen. -3 then needs theta >= 22,528 and +3 needs theta < -22,528. The margin
was fixed before the comparison sets below were drawn.

Comparison with release 1.1
---------------------------

``tests/unit/refine/compare_search.py`` refines every packet both ways and prints each packet
whose sync word differs. It fails when the rule does not miss fewer packets than release 1.1 at
0 dB in a set, or when it misses any packet, at any SNR, that release 1.1 gets right. Run
``compare-wrap``::

    python3 tests/unit/refine/compare_search.py

The first set is the model check's 500 packets (100 at each of 30, 10, 6, 3 and 0 dB).

.. list-table:: Model check packets whose word differs
   :header-rows: 1

   * - SNR, packet
     - offset (fs/32), flag
     - theta
     - release 1.1
     - wrap rule
   * - 0 dB, 401
     - -2.475, 170
     - +30,372
     - k = -1, lag 56, both wrong
     - k = -3, lag 53, right (S(-3) = 30,796, S(-1) = 23,618)
   * - 0 dB, 499
     - +2.475, 215
     - -29,065
     - k = -1, lag 47, both wrong
     - k = +3, lag 8, right (S(+3) = 35,888, S(-1) = 30,958)

The second set was drawn after the margin was fixed, with seed 53: 1,000 packets at 0 dB and 300
each at 3 and 6 dB, spread as for the margin.

.. list-table:: Drawn packets whose word differs
   :header-rows: 1

   * - SNR, packet
     - offset (fs/32), flag
     - theta
     - release 1.1
     - wrap rule
   * - 0 dB, 57
     - +2.483, 170
     - -30,540
     - k = -2, lag 57, both wrong
     - k = +3, lag 53, right
   * - 0 dB, 209
     - -2.497, 170
     - +31,553
     - k = -1, lag 46, both wrong
     - k = -3, lag 53, right
   * - 0 dB, 366
     - -2.463, 200
     - +32,431
     - k = -1, lag 30, both wrong
     - k = -3, lag 23, right
   * - 0 dB, 478
     - +2.486, 200
     - -31,247
     - k = 0, lag 33, both wrong
     - k = +3, lag 23, right
   * - 0 dB, 709
     - -2.497, 170
     - +30,751
     - k = +1, lag 101, both wrong
     - k = -3, lag 53, right
   * - 3 dB, 1192
     - +2.474, 96
     - -31,351
     - k = -1, lag 126, both wrong
     - k = +3, lag 127, right
   * - 6 dB, 1398
     - +2.498, 200
     - -32,160
     - k = -2, lag 97, both wrong
     - k = +3, lag 23, right
   * - 6 dB, 1488
     - -2.483, 96
     - +32,423
     - k = +2, lag 117, both wrong
     - k = -3, lag 127, right

.. list-table:: Packets missed (STF end, offset)
   :header-rows: 1

   * - set
     - SNR
     - packets
     - release 1.1
     - wrap rule
     - gained
     - lost
   * - model check
     - 0 dB
     - 100
     - 4 (4, 3)
     - 2 (2, 1)
     - 2
     - 0
   * - model check
     - 3 to 30 dB
     - 400
     - 0
     - 0
     - 0
     - 0
   * - drawn
     - 0 dB
     - 1,000
     - 18 (18, 12)
     - 13 (13, 7)
     - 5
     - 0
   * - drawn
     - 3 dB
     - 300
     - 1 (1, 1)
     - 0
     - 1
     - 0
   * - drawn
     - 6 dB
     - 300
     - 2 (2, 2)
     - 0
     - 2
     - 0

Every word that changes is a packet at the end of the range whose theta wrapped, and every change
turns a miss into a hit. At 3 and 6 dB release 1.1 also misses such packets, which the model
check does not contain. The rule passes the bar in both sets.

To see the script fail, the same run with ``--wrap-margin 65536``, under which -3 and +3 are
always candidates (run ``compare-wide``), stopped with ``SEARCH COMPARISON FAIL: 2``. It loses
four packets that release 1.1 finds, each to a score at a shift of 3 far from the wrap:

.. list-table:: Packets lost by a plain search of -3 to +3
   :header-rows: 1

   * - set, packet
     - offset (fs/32)
     - theta
     - release 1.1
     - plain -3 to +3
   * - check, 433 (0 dB)
     - -0.775
     - +18,079
     - k = -1, right
     - k = +3 (S(+3) = 32,804, S(-1) = 31,890)
   * - drawn, 34 (0 dB)
     - +1.213
     - +18,215
     - k = +1, right
     - k = -3 (58,916 against 56,248)
   * - drawn, 143 (0 dB)
     - +0.181
     - +12,419
     - k = 0, right
     - k = -3 (93,356 against 84,060)
   * - drawn, 732 (0 dB)
     - -1.130
     - -8,602
     - k = -1, right
     - k = +3 (33,080 against 32,752)

The closest of these to half a turn lies 14,553 LSB from it, which leaves 4,313 LSB between it
and the margin.

Model check
-----------

``check_model.py`` takes the search as ``--search wrap|k2|k3`` and now also bounds the misses
at 0 dB for each search. Runs ``model-wrap``, ``model-k2`` and ``model-k3`` all passed:

.. list-table::
   :header-rows: 1

   * - search
     - misses at 0 dB (STF end, offset)
     - misses at 3 dB and above
   * - wrap rule (default)
     - 2, 1
     - 0
   * - k = -2 to +2 (release 1.1)
     - 4, 3
     - 0
   * - k = -3 to +3
     - 3, 2
     - 0

A copy of the model with ``WRAP_MARGIN`` = 65,536 failed the default check with 3 and 2
misses against the 2 and 1 allowed. The two misses left are the DFT leakage at -0.525 fs/32 and
the timing reference at -1.25 fs/32, which ``offset_misses.py`` still shows. In floating point
the wrap rule misses no packet of the check at 0 dB.

Refinement unit bench
---------------------

``make_cases.py`` now ends the 40 cases with eight that reach the rule. It fails unless each gets
the shift it is meant to get, and it printed (run ``unit-wrap``)::

    case 32: theta 31133, k -3 (release 1.1 +2, plain -3 to +3 -3)
    case 33: theta -30714, k +3 (release 1.1 -1, plain -3 to +3 +3)
    case 34: theta 22528, k -3 (release 1.1 +2, plain -3 to +3 -3)
    case 35: theta 22527, k +2 (release 1.1 +2, plain -3 to +3 -3)
    case 36: theta -22529, k +3 (release 1.1 -1, plain -3 to +3 +3)
    case 37: theta -22528, k -1 (release 1.1 -1, plain -3 to +3 +3)
    case 38: theta 6115, k -2 (release 1.1 -2, plain -3 to +3 +3)
    case 39: theta -6423, k +2 (release 1.1 +2, plain -3 to +3 -3)

Cases 32 and 33 lie at -2.53 and +2.53 fs/32. Cases 34 to 37 carry a saved P whose CORDIC angle
is exactly on each side of each threshold. Cases 38 and 39 run under the reset mask turned by
three bins. A model copy that took +3 at theta <= -22,528 stopped the script at case 37.

.. list-table:: ``make -f tests/unit/refine/Makefile``
   :header-rows: 1

   * - RTL
     - result
   * - this branch, 16 lanes
     - all five runs pass, searches of 516 cycles, longest basic refinement 749 cycles
   * - this branch, 8 lanes
     - all five runs pass, searches of 1,032 cycles
   * - release 1.1 (``refine_offset_search`` and ``refinement``), scratch copy
     - basic fails on cases 32, 33, 34 and 36
   * - ``WRAP_MARGIN`` = 65,536, scratch copy
     - basic fails on cases 35, 37, 38 and 39

Top-level bench
---------------

``offsets`` gains a sixth group of three packets, each refined alone under a mask committed before
it: +2.52 fs/32 on stream 5 (theta -31,226, k = +3), -2.52 fs/32 on stream 7 (theta +31,213,
k = -3) and +0.1 fs/32 on stream 13 under the reset mask turned by three bins (theta +6,532,
k = -1, where a plain search takes +3). The cases were written again with ``gen_cases.py``.
The refinement is two cycles longer, and the model counts them before the timing search, so
every timed search still measures 516 cycles. With the vectors of release 1.1 the new RTL
measured 518, because the old vectors put the two cycles into the search.

All seventeen runs passed on a local build of this branch. In scratch copies, ``offsets``
failed on release 1.1's RTL with unexpected words from streams 5 and 7 (and every timed search
at 514 cycles), and with ``WRAP_MARGIN`` = 65,536 with unexpected words from streams 13, 25 and
29. Streams 25 and 29 run under narrow masks whose -3 or +3 score leads. A model copy with the
wider margin stopped the generator at stream 13.

The sign-off command's bench checks (run ``signoff-bench``)::

    signoff run signoff/tarland_sync.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench -j 4

    PASS  bench        16 of 16 items passed, 93 s
    PASS  coverage     3 of 3 items passed, 96 s
    PASS  mutants      2 of 2 items passed, 394 s
    figures: bench_header_latency=422 bench_dropped_samples=0 bench_search_cycles=516

Lines are covered at 99.7% (1,649 of 1,654) and branches at 98.8% (804 of 814), with no
uncovered line in the offset search. Mutants: 26 of 30 caught over all modules and 20 of 20
in control logic. The survivors are the four listed in the verification chapter, and the one
mutant drawn in the offset search was caught by ``commit_clear``.

Not checked
-----------

- Synthesis, layout, timing, equivalence and sign-off beyond the bench checks were not run with
  the rule. Its area is known only as the plain search of -3 to +3 (46 flops, 39.2 um2) plus two
  compares of five bits, which were not measured.
- The theta spread was measured at 0 dB only. Its spread is smaller at higher SNR, so the margin
  covers them, but this was not measured.
- Runs from random start states were not repeated.
- Finer twiddles and an exact timing reference, which cause the two misses left, were not
  measured.
