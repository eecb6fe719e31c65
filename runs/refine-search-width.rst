Width of the integer offset search
==================================

The refinement correlates the DFT magnitudes with the occupied mask at k = -2 to +2 and takes
the best shift as the integer offset. Two packets of the 0 dB model check need k = -3 and +3,
because their fractional angle wrapped past half a turn. The refinement chapter (Misses at
0 dB) and the pending row ``stf_end_at_0db`` kept the search at five shifts for two reasons:
a search of -3 to +3 would not fit the 6 um2 that the frozen outline had left, and a k of 3 is
outside the specified range of the sync word. The figure of 6 um2 dates from the turn of P, at
52.98% starting utilization. The release stands at 51.90%. Both reasons were measured again
on the RTL of release 1.0, with a throw-away search of seven shifts that is not part of the
design.

Seven shifts in the RTL
-----------------------

The variant changes ``refine_offset_search`` alone. It keeps seven 23-bit scores in place of
five, adds the taps 3 and 29 of the rotated mask for k = -3 and +3, and compares the candidates
in the order 0, -1, +1, -2, +2, -3, +3 with the tie rule unchanged. The offset is the winning
index less 3. The refinement's 3-bit offset register and 21-bit phase step already carry
plus or minus 3, so ``refinement`` is unchanged. The choice of k takes two more cycles.

The unchanged design and then the variant were synthesized in the same checkout with
``make synth`` (four threads) and measured with ``make check-utilization``. The variant
read::

    cells (scan flops counted) 6837.0 um2, 8819 flops
    SRAMs 7686.8 um2
    core less keep-out 27908.4 um2
    starting utilization 52.04% (target 52% +- 1)
    PASS

Synthesis reports timing for the whole design only, so the same synthesis script was run again
on each design with two path reports added after synthesis (runs ``paths-k2`` and
``paths-k3``). Each wrote a netlist byte for byte equal to that of ``make synth``. Their paths
are timed with ideal clocks and before any repair, where the whole design is 225 to 239 ps short
and the estimate of the layout still meets the clock. Excerpts of the synthesis logs are in
``tools/logs/refine-search-width.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - k = -2 to +2 (``search-k2``)
     - k = -3 to +3 (``search-k3``)
   * - synthesized cells
     - 42,125
     - 42,334 (+209)
   * - flops, of which in the offset search
     - 8,773, 201
     - 8,819, 247 (+46)
   * - cell area, scan flops counted
     - 6,797.8 um2
     - 6,837.0 um2 (+39.2)
   * - cell and SRAM area
     - 14,484.6 um2
     - 14,523.8 um2
   * - starting utilization (check 52% +- 1)
     - 51.90%, pass
     - 52.04%, pass
   * - area left below 53.0%
     - 306.9 um2
     - 267.7 um2
   * - spare time by the estimate of the layout, whole design
     - 1 ps, correlator path
     - 3 ps, correlator path
   * - worst path into the offset search (``paths-k2``, ``paths-k3``)
     - -27.9 ps, ``choice`` to ``offset``
     - -12.6 ps, ``magnitude`` to ``score[5]``
   * - worst path of the whole design in the same report
     - -239.2 ps, format queue
     - -225.1 ps, CORDIC
   * - longest refinement, basic unit bench run on the same 56 cases
     - 747 cycles
     - 749 cycles

The wider search costs 46 flops and 39.2 um2, 0.14 points of starting utilization, and leaves
267.7 um2 inside the band. Its worst path is no longer than that of the five-shift search, and
neither comes near the design's worst path. The area is not a reason to keep five shifts.

Range of the field
------------------

The Interface specification (Sync results, the ``sync_data`` table) gives bits 18:16 as the
integer offset k from -2 to +2, two's complement, in units of fs/32. The refinement chapter's
Sync result table says the same. The requirements name a subcarrier-shift correlation for the
integer offset and give no width or range for it. Three bits in two's complement hold -4 to +3,
so k = -3 and +3 fit the field with no new bit, and the demodulator's offset (theta / 2^16 + k)
fs/32 holds for them as written. The range of -2 to +2 is a statement of the present search.
A wider search must widen that statement in both tables, which changes what the demodulator
can receive, but no bit of the sync word moves.

Misses at 0 dB
--------------

The model takes the search width as an option that is off by default (``shifts`` of
``refine.refine``, and ``--wide-search`` in both scripts below). Without it both scripts print
exactly what they printed before::

    python3 tests/unit/refine/check_model.py [--wide-search]
    python3 tests/unit/refine/offset_misses.py [--wide-search]

``check_model.py`` (runs ``model-k2`` and ``model-k3``) gave 4 STF-end and 3 offset misses at
0 dB with five shifts and 3 and 2 with seven. Both runs passed, with no miss at 30, 10, 6 and 3 dB.
A script kept outside the repository refined every packet of the check both ways (run
``model-compare``). All 400 sync words at 3 dB and above were the same with either width. At
0 dB three words changed.

.. list-table:: Packets at 0 dB whose result is wrong with either width
   :header-rows: 1

   * - packet
     - true lag
     - k = -2 to +2
     - k = -3 to +3
   * - -2.475 fs/32, flag at STF sample 170
     - 53
     - k = -1, lag 56, STF end and offset wrong
     - k = -3 (S(-3) = 30,796, next S(+3) = 26,400), lag 53, both right
   * - +2.475 fs/32, flag at 215
     - 8
     - k = -1, lag 47, both wrong
     - k = +3 (35,888 over S(-1) = 30,958), lag 8, both right
   * - -0.525 fs/32, flag at 96
     - 127
     - k = +2, lag 121, both wrong
     - the same word, S(+2) = 63,510 still leads S(+3) = 57,918 and S(-3) = 45,016
   * - -1.25 fs/32, flag at 200
     - 23
     - k = -1 right, lag 55, STF end wrong
     - the same word
   * - -0.775 fs/32, flag at 170
     - 53
     - k = -1, lag 53, both right
     - k = +3 (32,804 over S(-1) = 31,890), lag 117, both wrong

The last packet passes today and fails with seven shifts. ``offset_misses.py --wide-search``
shows the cause. The seven bins that shift +3 counts and shift -1 does not sum to 16,856 in the
sign-quantized DFT against 8,124 in an exact DFT, and an exact DFT keeps S(-1) = 20,108 over
S(+3) = 16,664. This is the leakage that already costs the packet at -0.525 fs/32. In floating
point the search of -3 to +3 misses no packet at 0 dB, so the loss belongs to the twiddles and
not to the width.

The RTL variant matched the widened model. ``make_cases.py`` was copied outside the repository
to draw integer offsets from -3 to +3 and to call the model with seven shifts, and it wrote 56
cases, 15 of them with k = +-3. The refinement unit bench built with the variant passed all
five runs on them (run ``bench-k3``). The unchanged RTL on the same cases failed the basic run
with 15 errors, one for each case with k = +-3.

Result
------

A search of -3 to +3 fits the frozen outline with 267.7 um2 to spare and fits the 3-bit field,
so neither reason given in the chapter holds. It turns two of the four misses at 0 dB into hits
and one hit into a miss, which leaves 3 STF-end and 2 offset misses in 100. The remaining misses
come from the sign-quantized DFT and the sign-quantized timing reference. The requirements set
no SNR, and nothing changes at 3 dB and above.

Not checked
-----------

- Placement, the clock tree, routing and sign-off were not run with the variant, so its timing
  is known only from synthesis, at SS.
- Equivalence, the top-level bench and mutants were not run with the variant. The unit bench ran
  at 16 lanes only.
- The variant is not committed, and no chapter was changed for a wider range.
- Finer twiddles and an exact timing reference, which would change every lane, were not
  measured.
