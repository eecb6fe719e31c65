End of the plateau on the turn of P
===================================

The ``stf_timing`` bench run had one packet whose model result missed the truth: stream 23, at
8 dB with thresholds 128 and 80 and a plateau of 16. The generator exited with::

   stream 23: STF end 456, true 372, flag 240 samples into the STF
   stream 23: offset -0.973 fs/32, true 0.027

The design matched the model, so the bench run itself passed, and the packet stood in the
pending list.

Cause
-----

The detector trace (``python3 tests/detector_trace.py``, stream 23 of ``stf_timing``) shows the
stream armed through the plateau. In the negated repetition its metric came down to 0.338 of R
at STF sample 208, 4,051 above L. It rose above H again at sample 211, and the first sample
below L after arming was sample 240, after the STF. A flag there puts the true window (STF
samples 160 to 223) before the capture, so the timing search found a lag in the data and the
DFT took samples across the negated repetition.

The metric is blind to the sign of P, and the negated repetition only makes a dip in it. Even
without noise the dip stays above about 0.15 of R, because pattern sample 16 carries 15.6% of
the repetition's energy. At 8 dB the noise in P took the dip to 0.338. The sign of P, by
contrast, turns in the same samples and stays turned until the STF ends.

Fix
---

An armed stream now also flags when P has turned against the saved P, by the sign-bit and
magnitude rule of the detection chapter. The model (``autocorr.has_turned``) and the RTL
(``autocorr_detector`` and two flops in ``autocorrelator`` that hold which part of P is larger)
changed together, and ``tests/gen_cases.py`` rewrote the cases. Only the sync word of stream 23
in ``stf_timing`` changed. It now gives STF end 372 and offset 0 with theta 1,800, from a flag
208 samples into the STF. The generator exits 0.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - cells, scan flops counted (``make synth check-utilization``)
     - 7,081.3 um2, 9,117 flops
     - 7,098.4 um2, 9,119 flops
   * - starting utilization (check 52% +- 1)
     - 52.92%
     - 52.98%, pass
   * - synthesized cells, estimate of spare time (synthesis)
     - 45,092, 5 ps
     - 45,327, 2 ps
   * - worst setup slack after detailed placement (flow report, ideal clocks)
     - -62.55 ps (CORDIC)
     - -35.46 ps (register file counters)
   * - TNS after detailed placement
     - -4,084.7 ps
     - -183.9 ps
   * - placement utilization
     -
     - 49.8%
   * - ``stf_timing`` stream 23: flag, STF end, offset
     - 240 samples in, 456, -0.973 fs/32
     - 208 samples in, 372, +0.027 fs/32

Both placements have negative slack with ideal clocks, on paths outside the detector, which the
later stages repair. A timing run of the new placed DEF in OpenROAD with placement parasitics
gave the new flops 33.8 ps (``q_larger``) and 57.6 ps (``i_larger``) of setup slack. The
tightest autocorrelator endpoint stays the metric register, at 14.6 ps, and the detector's
state registers have more than 120 ps.

The sync-front unit bench passed (``UNIT PASS``). With the detector of the RTL put back to the
fall below L alone, the same bench failed with 484 errors (5 on flags, 475 on sums words), and
the top bench's ``stf_timing`` failed on stream 23's word. All 17 top bench runs passed in the
simulator, ``make check-xprop`` passed, and ``make equiv`` proved the synthesized netlist equal
to the RTL and the placed netlist equal to the synthesized one.

Not run: the clock tree, routing and the whole sign-off. The margin to the utilization check is
now 0.02 points, about 6 um2.

Review of the turn
------------------

The turn of P changed the detection rule of the plan, so the changed detection chapter was
reviewed with only the requirements, the chapter and the change. The review found six faults,
which the design review chapter lists under "Turn of P":

- a P that keeps its size and rotates, as a drifting narrowband interferer makes it, turned
  and flagged where the fall below L never did;
- a phase step of 50 to 100 degrees after arming flagged before STF sample 95;
- the chapter's sign-bit and projection statements of the turn disagreed at P = (0, 0)
  against a saved P with both parts negative, and the RTL followed the sign-bit one;
- at low ``threshold_high`` or a short plateau the flag window was not promised;
- verification was not given the flag window, the run's SNRs and offsets, or cases for the
  turn;
- after a full-scale window and silence, P stays at (-1, 0) with R = 0 and the stream armed
  on it, where the chapter said that the clamp error is worked off.

Fix
~~~

- An armed stream keeps a dip bit in ``lag_ram1`` bit 104, set once its metric is at or below
  H. A turn flags only with the dip bit set or in a sample that is not above. The negated
  repetition always takes P through a small magnitude, and a rotating P at full height does not.
- The turn is the projection of P on the sign pair of the saved P, below zero. P = 0 is no
  turn, so the RTL's turn gained a zero test of P.
- A sample with R = 0 is not above.
- The chapter states the window, the settings and phase steps for which it is promised, and
  the settings, SNRs and offsets of ``stf_timing``. The case generator fails when a packet
  that it holds to the truth flags outside 95 to 223.
- The sync-front unit bench has a turns section, one noise-free stream for each case.

No generated case file changed. All twelve packets of ``stf_timing`` still flag 200 to 208
samples into the STF with the true STF end and offset.

The first RTL put the dip bit and the zero test on the two 24-bit magnitude comparisons of the
turn. Synthesis then gave 45,600 cells and 7,126.1 um2 with scan flops, and the utilization
check failed::

   cells (scan flops counted) 7126.1 um2, 9121 flops
   starting utilization 53.08% (target 52% +- 1)
   FAIL: starting utilization is off target

The same RTL without the R = 0 test gave 13,967.6 um2 of cells against 13,967.8, so that test is
not what grew. The second RTL forms the turn in the metric stage from one subtraction of the
magnitudes, whose sign and zero test give both larger-part flags, and registers the turn as
one bit in place of the two larger-part flops. Synthesis then gave 45,082 cells and
13,911.0 um2, below the branch head::

   cells (scan flops counted) 7069.2 um2, 9120 flops
   starting utilization 52.87% (target 52% +- 1)
   PASS

Results of the review's cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These figures come from the model alone, with a script kept outside the repository that runs
the sign-bit rule of the branch head and the rule of this change on the same samples. The STF
is the project's own, at thresholds 128 and 80, plateau 16 and hold-off 0, 200 packets a
point. "Turn, sign bits" is the rule before this change.

.. list-table::
   :header-rows: 1

   * - case
     - fall below L only
     - turn, sign bits
     - turn with dip bit
   * - tone of 300 LSB, noise 20 dB down, triangular sweep of +-200 kHz at 0.2 kHz/us, flags
       per 100,000 samples
     - 0
     - 15
     - 0
   * - the same at 0.3, 0.5 and 1 kHz/us
     - 0, 0, 0
     - 60, 470, 940
     - 0, 0, 0
   * - phase step of 50 degrees at STF sample 64, 15 dB, CFO 0, share flagged before 95
     - 0
     - 0.485
     - 0
   * - 70 and 100 degrees at sample 72
     - 0, 0
     - 0.485, 0.485
     - 0, 0
   * - 70 degrees at sample 64 with the gain dropping to 0.3
     - 0
     - 0.485
     - 0
   * - 100 degrees at sample 64, CFO 13.5 kHz
     - 0
     - 1.000
     - 0
   * - 110 and 120 degrees at sample 64, CFO 13.5 kHz
     - 0, 0
     - 1.000, 1.000
     - 0.010, 0.340
   * - 140 degrees at sample 64, CFO 0
     - 0
     - 0.995
     - 0.970

At CFO 0 the saved P lies on an axis, and noise puts it on either side, so about half of the
packets have their quadrant's diagonal on the side of the step, whatever its size from 50 to 130
degrees. Steps of 110 degrees and more can dip the metric below H by themselves, which lets the
turn through again, so the detection chapter promises the window only for steps below 100
degrees. On plain packets at 128/80 and 96/64, -2 to 10 dB and CFO 0, 13.5, 27 and 40.5 kHz,
the share flagged in the window differs from that of the sign-bit rule by at most one packet in
200, and late flags stay at 0.005 or less.

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - branch head before the review
     - after
   * - cells, scan flops counted (``make synth check-utilization``)
     - 7,098.4 um2, 9,119 flops
     - 7,069.2 um2, 9,120 flops (-29.2 um2)
   * - starting utilization (check 52% +- 1)
     - 52.98%
     - 52.87%, pass
   * - synthesized cells, area, estimate of spare time (synthesis)
     - 45,327, 13,940.2 um2, 2 ps
     - 45,082, 13,911.0 um2, 0 ps
   * - worst setup slack after detailed placement (``make place``, ideal clocks)
     - -35.46 ps
     - +3.99 ps
   * - TNS after detailed placement
     - -183.9 ps
     - 0
   * - placement utilization
     - 49.8%
     - 49.6%

A timing run of the placed DEF in OpenROAD with placement parasitics gives the detector's
registers this setup slack:

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack (ps)
     - start of the path
   * - ``metric`` (25 bits)
     - 4.0
     - ``p_q``
   * - ``turned``
     - 43.2
     - ``p_q``
   * - ``high_level``, ``low_level``
     - 44.8
     - ``detect_settings``
   * - ``pending``
     - 83.5
     - ``state_stream``
   * - ``new_holdoff_count``, ``new_saved``
     - 106.0, 111.6
     - ``state_stream``
   * - ``flag_valid``, ``new_run``
     - 148.7, 150.9
     - ``state_stream``, ``sum_run``
   * - ``new_armed``, ``new_dip``
     - 197.1, 225.6
     - ``metric``, ``state_stream``

The metric register is now the worst endpoint of the placed design, 10.6 ps below its slack at
the branch head, because the magnitudes of P also feed the subtraction of the turn.

The sync-front unit bench passes with seeds 1 to 3, and with the wrappers and their models
(seed 1). Each of the twelve RTL changes listed in the verification chapter fails it, six of
them only in the new turns section. ``make equiv`` proves the synthesized netlist equal to the
RTL and the placed netlist equal to the synthesized one.

Bench, coverage and mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first ``make bench`` on the new RTL passed every check, but one of its three mutant
survivors was new: the dip condition stuck at 1, so a turn counts without a dip. No top-level
run had a P that turns at full height, so the unit bench alone caught it. ``stf_timing`` now
carries a tone that steps its phase by -80 degrees after arming. Its P turns with the dip bit
clear, and the generator checks from the model that it gives no flag. With the mutant in a copy
of the RTL the run failed (an unexpected sync result and the flag, refinement and abort
counters), and without it the run passed. The second ``make bench``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 39 s
   PASS  coverage     3 of 3 items passed, 92 s
   PASS  bench        16 of 16 items passed, 120 s
   PASS  mutants      2 of 2 items passed, 461 s

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - mutants caught, all modules
     - 26 of 30 (86.7%)
     - 27 of 30 (90.0%)
   * - mutants caught, control logic
     - 100%
     - 100%
   * - line and branch coverage
     - 99.5%, 98.7%
     - 99.5%, 98.7%

The three survivors of the second run are the ones that the verification chapter already
argues (the read abort of ``header_combiner``, the saturation constant of the refinement and
the inverted clock at the decoder's partial-sum gate).

Not run: the clock tree, routing and the whole sign-off.
