Wrap rule of the integer offset search
======================================

Release 1.1 searched the integer offset at k = -2 to +2. At 0 dB the model check missed the STF
end in 4 and the offset in 3 of its 100 packets. Two of them, at -2.475 and +2.475 fs/32, had
a theta carried past half a turn by noise and needed k = -3 and +3. A plain search of -3 to +3
finds both but gives k = +3 to a packet at -0.775 fs/32 whose theta lies far from the wrap
(run record ``refine-search-width``).

The search now takes seven candidates in the order 0, -1, +1, -2, +2, -3, +3, with ties to the
earlier one. -3 is a candidate only when theta >= 2^15 - ``WRAP_MARGIN`` and +3 only when theta
< ``WRAP_MARGIN`` - 2^15, so a result with k = -3 or +3 has -2.65625 <= k + theta / 2^16 <
+2.65625 fs/32. A candidate -3 or +3 must also beat the running best score by more than a
quarter, S(k) > best + (best >> 2) in 24 bits. S(-3) takes mask tap 3 and S(+3) tap 29, and the
choice of k takes two more cycles. The model follows the RTL bit for bit. Release 1.1's search
stays in it as ``search="k2"``, the rule without its score margin as ``wrap-theta`` and a plain
-3 to +3 as ``k3``, for comparison.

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
the largest error seen. -3 then needs theta >= 22,528 and +3 needs theta < -22,528.

Losses of the theta condition alone
-----------------------------------

The first version of the rule had the theta condition only. It passed the comparison below on
the model check and on one drawn set (seed 53), but it loses packets on other seeds. Theta lies
near half a turn not only near plus or minus 2.5 fs/32 but near every total offset of plus or
minus 0.5, 1.5 and 2.5, and there the leakage of the sign-quantized DFT can lift the admitted
S(-3) or S(+3) just above the best. Seed 55 shows it (run ``compare-theta-55``)::

    python3 tests/unit/refine/compare_search.py --search wrap-theta --sets drawn --seed 55

    0.0 dB packet 470: offset +0.418 fs/32, flag at STF sample 200, theta 28350, true lag 23;
      release 1.1 k +0, lag 23, right; wrap-theta k -3, lag 24, STF end and offset wrong;
      S(+0: 77604, -3: 79050)
    0.0 dB packet 684: offset -2.385 fs/32, flag at STF sample 96, theta -29013, true lag 127;
      release 1.1 k -2, lag 127, right; wrap-theta k +3, lag 120, STF end and offset wrong;
      S(-2: 54002, +3: 55690)
    0.0 dB, 1000 packets: ... 9 words differ, 7 packets gained, 2 lost
    SEARCH COMPARISON FAIL: 1

Both wrong scores lead by about 2% and 3%. The theta condition was kept, and a score margin
added in the RTL, so that a shift of 3 must lead clearly.

Score margin from the ratio of scores
-------------------------------------

The margin must refuse the wrong -3 and +3 that theta admits and keep as many right ones as it
can. We measured, at 0 dB, the ratio of each admitted S(-3) or S(+3) to the score of release
1.1's choice, which is the running best when the shift of 3 is compared. A candidate is right
when its total offset lies within half of fs/32 of the true one. The packets were drawn as for
the theta spread, 250 for each of the seeds 1000 to 1047 (run ``score-ratio``)::

    python3 tests/unit/refine/score_ratio.py --seed 1000 --sets 48

    12000 packets at 0.0 dB, seeds 1000 to 1047, WRAP_MARGIN 10240
      wrong -3 or +3 admitted: 3648; above 1: 6, above 1.0625: 2, above 1.125: 1, above 1.25: 0
      right -3 or +3 admitted: 51; above 1: 51, above 1.0625: 50, above 1.125: 46, above 1.25: 37
      largest wrong ratios:
        1.1452 at -1.515 fs/32, theta -31771, shift +3 (seed 1044)
        1.1187 at -0.600 fs/32, theta 27447, shift -3 (seed 1012)
        1.0597 at +0.385 fs/32, theta 28473, shift -3 (seed 1033)
        1.0571 at -1.441 fs/32, theta -27663, shift +3 (seed 1040)
        1.0483 at -1.510 fs/32, theta 29288, shift -3 (seed 1005)
        1.0216 at +0.406 fs/32, theta 28654, shift -3 (seed 1033)
      smallest power-of-two fraction clearing 1.1452: 1/4, which keeps 37 of 51 right candidates that lead

The rule is the smallest power-of-two fraction of the best that clears the largest wrong ratio
seen, so that the bar is one shift and one add. That is a quarter. The first 24 seeds alone
(run ``score-ratio-24``, ``--sets 24``) gave a largest wrong ratio of 1.1187, which an eighth
would clear, and the second 24 raised it to 1.1452. We take the whole set. The price is 14 of
the 51 right candidates that lead, whose ratio lies between 1.0060 and 1.25. The theta
condition alone takes them, and with the score margin they stay missed as in release 1.1.
The sets drawn with seeds 5000 to 5203, 7000 to 7203, 9000 to 9203 and 11000 to 11203 served
to explore the rule before this measurement and are used for neither the derivation nor the
validation.

Comparison with release 1.1
---------------------------

``tests/unit/refine/compare_search.py`` refines every packet both ways and prints each packet
whose sync word differs. It fails when the rule does not miss fewer packets than release 1.1 at
0 dB in a set, or when it misses any packet, at any SNR, that release 1.1 gets right. All sets
below were drawn after the score margin was fixed, with seeds that the derivation did not use.
Run ``compare-margin``::

    python3 tests/unit/refine/compare_search.py

The first set is the model check's 500 packets (100 at each of 30, 10, 6, 3 and 0 dB). One word
differs:

.. list-table:: Model check packet whose word differs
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

The check's other wrapped packet, 499 at +2.475 fs/32 and theta -29,065, is now refused, since
S(+3) = 35,888 leads S(-1) = 30,958 by 15.9% only. The theta condition alone took it.

The second set, seed 61, holds 1,000 packets at 0 dB and 300 each at 3 and 6 dB, spread as for
the margins.

.. list-table:: Drawn packets whose word differs, seed 61
   :header-rows: 1

   * - SNR, packet
     - offset (fs/32), flag
     - theta
     - release 1.1
     - wrap rule
   * - 0 dB, 181
     - -2.468, 170
     - +30,206
     - k = +1, lag 54, both wrong
     - k = -3, lag 53, right
   * - 0 dB, 365
     - -2.499, 170
     - +32,607
     - k = +2, lag 63, both wrong
     - k = -3, lag 53, right
   * - 0 dB, 423
     - -2.441, 215
     - +32,278
     - k = -1, lag 34, both wrong
     - k = -3, lag 8, right
   * - 0 dB, 760
     - -2.472, 96
     - +32,596
     - k = +1, lag 128, both wrong
     - k = -3, lag 127, right
   * - 0 dB, 771
     - -2.448, 215
     - +32,365
     - k = +2, lag 11, both wrong
     - k = -3, lag 8, right
   * - 0 dB, 973
     - +2.484, 170
     - -31,755
     - k = 0, lag 69, both wrong
     - k = +3, lag 53, right
   * - 3 dB, 1041
     - -2.495, 170
     - +30,651
     - k = +2, lag 56, both wrong
     - k = -3, lag 53, right
   * - 3 dB, 1091
     - +2.485, 215
     - -31,806
     - k = -1, lag 115, both wrong
     - k = +3, lag 8, right
   * - 6 dB, 1354
     - -2.493, 200
     - +30,813
     - k = +2, lag 94, both wrong
     - k = -3, lag 23, right

The larger sets are the seeds of the losses above, 55 to 57 (run ``compare-margin-55``), and 24
sets with seeds 20000 to 20023, 24,000 packets at 0 dB and 7,200 each at 3 and 6 dB (run
``compare-margin-large``)::

    python3 tests/unit/refine/compare_search.py --sets drawn --seed 55 --drawn-sets 3
    python3 tests/unit/refine/compare_search.py --sets drawn --seed 20000 --drawn-sets 24

The same sets were run with ``--search wrap-theta``, the rule without its score margin (runs
``compare-theta``, ``compare-theta-55-57`` and ``compare-theta-large``).

.. list-table:: Packets missed (STF end, offset), gained and lost against release 1.1
   :header-rows: 1

   * - set
     - SNR
     - packets
     - release 1.1
     - theta condition only
     - with score margin
   * - model check
     - 0 dB
     - 100
     - 4 (4, 3)
     - 2 (2, 1), +2, -0
     - 3 (3, 2), +1, -0
   * - model check
     - 3 to 30 dB
     - 400
     - 0
     - 0
     - 0
   * - seed 61
     - 0 dB
     - 1,000
     - 18 (18, 14)
     - 12 (12, 8), +6, -0
     - 12 (12, 8), +6, -0
   * - seed 61
     - 3 dB
     - 300
     - 2 (2, 2)
     - 0, +2, -0
     - 0, +2, -0
   * - seed 61
     - 6 dB
     - 300
     - 1 (1, 1)
     - 0, +1, -0
     - 0, +1, -0
   * - seeds 55 to 57
     - 0 dB
     - 3,000
     - 61 (61, 50)
     - 41 (41, 30), +27, -7
     - 45 (45, 34), +16, -0
   * - seeds 55 to 57
     - 3 dB
     - 900
     - 5 (5, 4)
     - 1 (1, 0), +4, -0
     - 1 (1, 0), +4, -0
   * - seeds 55 to 57
     - 6 dB
     - 900
     - 0
     - 0
     - 0
   * - seeds 20000 to 20023
     - 0 dB
     - 24,000
     - 411 (411, 334)
     - 306 (306, 229), +119, -14
     - 319 (319, 242), +92, -0
   * - seeds 20000 to 20023
     - 3 dB
     - 7,200
     - 22 (22, 21)
     - 1 (1, 0), +21, -0
     - 1 (1, 0), +21, -0
   * - seeds 20000 to 20023
     - 6 dB
     - 7,200
     - 16 (16, 16)
     - 0, +16, -0
     - 0, +16, -0

Every word that the rule with its score margin changes is a packet near plus or minus 2.5 fs/32
whose theta wrapped, and every change turns a miss into a hit. At 3 and 6 dB release 1.1 also
misses such packets, which the model check does not contain. In the larger set the rule with
its score margin lost no packet at any SNR. The theta condition alone lost 14 at 0 dB there, at
offsets of -2.49 to +2.39 fs/32, each to a score of 3 that led the best by 0.7% to 9.5%, and 7
in seeds 55 to 57. The score margin costs 27 of the 119 packets that the theta condition alone
gains at 0 dB in the larger set.

The script was seen to fail on a bad input: the rule without its score margin on seed 55, shown
above, stops with ``SEARCH COMPARISON FAIL: 1``. The run with ``--wrap-margin 65536``, which
failed against the theta condition alone, now passes (run ``compare-wide``): -3 and +3 are then
candidates at every theta, but the score margin alone refuses the leaking scores in the model
check and in seed 61, and every word is the same as under the rule. The theta condition stays,
because a mask can give a shift of 3 a lead of twice the best far from the wrap (unit cases 32
and 33, stream 13 of ``offsets``), which only theta refuses.

Model check
-----------

``check_model.py`` takes the search as ``--search wrap|wrap-theta|k2|k3`` and bounds the misses
at 0 dB for each search. It passed for each (runs ``model-margin``, ``model-theta``,
``model-k2`` and ``model-k3``):

.. list-table::
   :header-rows: 1

   * - search
     - misses at 0 dB (STF end, offset)
     - misses at 3 dB and above
   * - wrap rule with score margin (default)
     - 3, 2
     - 0
   * - wrap rule, theta condition only
     - 2, 1
     - 0
   * - k = -2 to +2 (release 1.1)
     - 4, 3
     - 0
   * - k = -3 to +3
     - 3, 2
     - 0

The score margin gives back one miss of the theta condition alone, the wrapped packet at +2.475
fs/32 above. In floating point the same rule misses it too, because an exact DFT puts S(+3)
24.3% ahead, short of the quarter. A copy of the model whose -3 and +3 must lead by the whole
best score (``SCORE_MARGIN_SHIFT`` = 0) failed the default check with 4 and 3 misses against the
3 and 2 allowed (run ``model-margin-bad``).

Refinement unit bench
---------------------

``make_cases.py`` ends the 40 cases with fourteen that reach the rule, and 26 packet and noise
cases come before them. It fails unless each of the fourteen gets the shift it is meant to get,
and a refusal counts only where the rule without the refusing condition would take -3 or +3. It
printed (run ``unit-margin``)::

    case 26: theta 30509, k -3 (release 1.1 +2, ...), S(-3 or +3) 1.964 of the best, +19939 from the bar
    case 27: theta -30870, k +3 (release 1.1 -1, ...), S(-3 or +3) 2.208 of the best, +39237 from the bar
    case 28: theta 22528, k -3 (release 1.1 +2, ...), S(-3 or +3) 1.909 of the best, +18831 from the bar
    case 29: theta 22527, k +2 (release 1.1 +2, ...), S(-3 or +3) 1.993 of the best, +8953 from the bar
    case 30: theta -22529, k +3 (release 1.1 -1, ...), S(-3 or +3) 2.327 of the best, +44021 from the bar
    case 31: theta -22528, k -1 (release 1.1 -1, ...), S(-3 or +3) 2.313 of the best, +25646 from the bar
    case 32: theta 6485, k -1 (release 1.1 -1, ...), S(-3 or +3) 2.092 of the best, +36009 from the bar
    case 33: theta -6557, k +2 (release 1.1 +2, ...), S(-3 or +3) 2.096 of the best, +8807 from the bar
    case 34: theta 30720, k +2 (release 1.1 +2, without score margin -3, ...), S(-3 or +3) 1.196 of the best, -1848 from the bar
    case 35: theta -30720, k +2 (release 1.1 +2, without score margin +3, ...), S(-3 or +3) 1.227 of the best, -1415 from the bar
    case 36: theta 28672, k -1 (release 1.1 -1, without score margin -3, ...), S(-3 or +3) 1.250 of the best, +0 from the bar
    case 37: theta 28672, k -3 (release 1.1 +2, without score margin -3, ...), S(-3 or +3) 1.250 of the best, +1 from the bar
    case 38: theta -28672, k +2 (release 1.1 +2, without score margin +3, ...), S(-3 or +3) 1.250 of the best, +0 from the bar
    case 39: theta -28672, k +3 (release 1.1 -1, without score margin +3, ...), S(-3 or +3) 1.250 of the best, +1 from the bar

Cases 26 and 27 lie at -2.53 and +2.53 fs/32, and cases 28 to 31 carry a saved P whose CORDIC
angle is exactly on each side of each threshold. All six lead by far more than a quarter, so
theta alone decides them. Cases 32 and 33 run under the reset mask turned by three bins. Cases
34 and 35 are packets at -2.11 and +2.12 fs/32 with a saved P that holds theta at +30,720 and
-30,720, the first steps of a scan from 2.3 fs/32 inwards at which the lead falls below a
quarter. Cases 36 to 39 take masks of up to five bits, found by search over each case's own
DFT magnitudes, that put S(-3) or S(+3) at the bar and one LSB above it.

.. list-table:: ``make -f tests/unit/refine/Makefile``
   :header-rows: 1

   * - RTL
     - result
   * - this branch, 16 lanes
     - all five runs pass, searches of 516 cycles, longest basic refinement 749 cycles
   * - this branch, 8 lanes
     - all five runs pass, searches of 1,032 cycles, longest basic refinement 1,329 cycles
   * - the rule without its score margin, scratch copy
     - basic fails on cases 34, 35, 36 and 38 (4 errors)
   * - release 1.1 (``refine_offset_search`` and ``refinement``), scratch copy
     - basic fails on cases 26, 27, 28, 30, 37 and 39 (6 errors)

By their scores, a compare of greater or equal would take cases 36 and 38, and any bar higher
than a quarter would refuse cases 37 and 39. Neither variant was simulated.

Top-level bench
---------------

``offsets`` ends with four packets, each refined alone under a mask committed before it:

.. list-table::
   :header-rows: 1

   * - stream
     - offset (fs/32)
     - mask
     - theta
     - k
     - rule without score margin
     - plain -3 to +3
   * - 5
     - +2.52
     - reset
     - -31,226
     - +3
     - +3
     - +3
   * - 7
     - -2.52
     - reset
     - +31,213
     - -3
     - -3
     - -3
   * - 13
     - +0.1
     - reset, turned by three bins
     - +6,532
     - -1
     - -1
     - +3
   * - 15
     - +0.47
     - random, 0xE23DA564
     - +31,026
     - +2
     - -3
     - -3

Streams 5 and 7 lead by 2.43 and 2.06 times the best, and stream 15 by 1.125 (S(-3) = 49,868
against S(+2) = 44,326), chosen from 20,000 random masks as the lead closest to an eighth. The
cases were written again with ``gen_cases.py``, and only the ``offsets`` files changed. In
scratch copies ``offsets`` failed as follows (run ``offsets-scratch``):

.. list-table::
   :header-rows: 1

   * - RTL
     - result
   * - the rule without its score margin
     - ``unexpected sync result 78001163c9950569`` (stream 15 with k = -3), and the model's word
       ``780010cbc99205a5`` never arrived, ``BENCH FAIL: 2 errors in test offsets``
   * - release 1.1
     - unexpected sync results from streams 5 and 7, the two that need +3 and -3, whose
       model words never arrive, and every timed search at 514 cycles,
       ``BENCH FAIL: 16 errors in test offsets``
   * - ``WRAP_MARGIN`` = 65,536 with the score margin
     - unexpected sync result from stream 13, whose model word never arrives,
       ``BENCH FAIL: 3 errors in test offsets``

The sign-off command's bench checks (run ``signoff-bench-margin``)::

    signoff run signoff/tarland_sync.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench -j 4

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 13 s
    PASS  coverage     3 of 3 items passed, 135 s
    PASS  bench        16 of 16 items passed, 185 s
    PASS  mutants      2 of 2 items passed, 602 s
    figures: bench_header_latency=422 bench_dropped_samples=0 bench_search_cycles=516

Lines are covered at 99.7% (1,653 of 1,658) and branches at 98.8% (806 of 816), with no
uncovered line or branch in the offset search. Mutants: 26 of 30 caught over all modules and
20 of 20 in control logic. The survivors are the four listed in the verification chapter, and
the one mutant drawn in the offset search, on ``choice``, was caught by ``commit_clear``. No
mutant was drawn on the score margin itself. Its compare is covered by unit cases 34 to 39 and
by stream 15 of ``offsets``, which fail without it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - theta condition only
     - with score margin
   * - model check misses at 0 dB (STF end, offset)
     - 2, 1
     - 3, 2
   * - packets lost against release 1.1, all sets above
     - 21, all at 0 dB
     - 0
   * - packets gained at 0 dB, 28,000 drawn packets
     - 152
     - 114
   * - largest wrong admitted lead at 0 dB, 12,000 packets (``score-ratio``)
     - taken at any lead above 1 (6 of 3,648 lead)
     - refused up to 1.25, largest seen 1.1452
   * - ``compare_search.py`` on seed 55
     - fails, 2 lost
     - passes
   * - unit bench cases at the rule
     - 8
     - 14
   * - ``offsets`` packets at the rule
     - 3
     - 4

Not checked
-----------

- Synthesis, layout, timing, equivalence and sign-off beyond the bench checks were not run with
  the rule. The score margin adds a 24-bit add and compare into the enable of ``best_score``
  and ``offset``, on the path that was already the worst into the search in release 1.1
  (-27.9 ps by the layout tool's estimate, run record ``refine-search-width``), and its timing
  is not known.
- The theta spread and the score ratios were measured at 0 dB only. The comparison sets show no
  loss at 3 and 6 dB, but the margins were not derived there.
- The derivation rests on 12,000 packets and 3,648 admitted wrong candidates, of which only six
  lead at all. A wrong lead above a quarter is not excluded, and the larger validation above is
  the only evidence on how rare it is.
- Runs from random start states were not repeated.
- Finer twiddles and an exact timing reference, which cause two of the three misses left in the
  model check, were not measured.
