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
now 0.02 points, about 6 um2. The turn of P adds a second end of the plateau to the detection
rule of the plan, and it has not had the independent review that a change of the plan gets.
