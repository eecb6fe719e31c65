Blind decoding at both header sizes
===================================

Both header sizes fill the same 196 coded bits, so the demodulator cannot know which size it
returns, and a descriptor that carries the size is not a usable interface. The header path now
decodes every header at 40 and at 80 bits and reports the size whose CRC passes. The RTL was
frozen, so this is a change after freeze, made for that review case and inside the frozen
outline.

Schedule
--------

Two decodes in a row took D2 = 210 + 289 = 499 cycles with rate-0 skipping alone. The third of
three back-to-back headers then waits through most of two decodes, and its bound of
2 x D2 - 104 cycles leaves D2 at most 402. Three means brought it down, in the model first and
then in the RTL, as ``python3 -m tarland_model.polar`` in ``model/`` prints them:

- rate-one nodes at stages 2 to 4 are decided in one cycle by hard decision, with a zero LLR
  deciding 0,
- the CRC and the header register take every bit of a decision at once (1 to 16 bits a cycle),
- a memory step that follows a decision starts two cycles early, so its PEs work in the cycle
  after the decision.

.. list-table::
   :header-rows: 1

   * - schedule
     - D40
     - D80
     - D2
   * - rate-0 skipping alone
     - 210
     - 289
     - 499
   * - blind decoding
     - 162
     - 204
     - 364, the 80-bit decode starting 2 cycles before the 40-bit one ends

Latency
-------

The bench measures latency from the edge that takes a header's last subcarrier to the edge that
takes its format word. The bound of 700 cycles holds in the three cases with room to spare.

.. list-table::
   :header-rows: 1

   * - case
     - specified bound
     - worst in the bench (``workload``, ``latency``)
   * - decoder idle
     - 395
     - 391
   * - last subcarrier during another header's decode
     - 625
     - 422
   * - third of three back-to-back headers
     - 625
     - 422

FIGURE header_latency is 422 cycles. A header behind a decode has its last subcarrier
311 cycles after the previous decode starts, against the specified minimum of 108, because
intake and read-back alternate once its pass runs.

Size in the frozen outline
--------------------------

``make synth check-utilization`` on each step of the change. Each row is one synthesis run.

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - flops
     - cell area, scan flops counted
     - starting utilization
   * - before, one size a header, with the regenerated schedule table
     - 45,010
     - 9,117
     - 7,072.0 um2
     - 52.88%
   * - blind decoding, first build
     - 45,821
     - 9,178
     - 7,166.0 um2
     - 53.22%, fails the floorplan check
   * - merges of rate recovery written from the memory output
     - 44,279
     - 8,921
     - 6,975.5 um2
     - 52.54%
   * - rate-one bits formed and frozen flags registered a cycle earlier
     - 44,525
     - 8,923
     - 6,982.3 um2
     - 52.56%
   * - with the area recovery of ``runs/area-recovery.rst``
     - 42,052
     - 8,770
     - 6,786.5 um2
     - 51.86%
   * - with the turn of P of ``runs/detector-turn.rst``
     - 42,125
     - 8,773
     - 6,797.8 um2
     - 51.90%

The first build left the band by 0.22 points. The decoder itself grew by about 94 um2 (register
steps, the ahead and decision registers, the kept 40-bit result and the wider CRC step). Rate
recovery then gave back its 256-bit merge register, since a merge now writes in the cycle after
its read straight from the memory output. That brought the design back inside the band with no
function cut. The area recovery, which changed no function, was made beside it and leaves
0.9 points below the top of the band.

Timing
------

We laid out the merged RTL before the turn of P to GDS with the unchanged flow and floorplan
(``signoff run --only slack,electrical``, and ``make check-leaf-loop`` on the same layout).

.. list-table::
   :header-rows: 1

   * - figure
     - second review (``runs/second-review.rst``)
     - blind decoding
   * - setup, func, SS
     - +24.3 ps
     - +18.7 ps
   * - hold, func, FF
     - +8.5 ps
     - +11.7 ps
   * - leaf loop, setup into the loop at SS
     - +116.7 ps
     - +40.4 ps
   * - leaf loop, hold at FF
     - +17.7 ps
     - +18.0 ps

The leaf pair still closes in one cycle with no timing exception. It lost setup margin because
one update rule now serves the leaf pair and the rate-one decisions, which adds a multiplexer
level ahead of the partial-sum register. The frozen-flag lookup was moved out of the loop and
registered in the PE cycle, which gave back about 27 ps at placement. Electrical checks passed on
that layout. The whole sign-off of the final RTL is recorded in ``runs/release-1.0.rst``.

Not covered
-----------

- A descriptor offered in the first cycle after a one-cycle core reset can be taken before the
  synchronized reset closes the port, and is lost with its block. The header path chapter
  allows this, and no run offers one there.
- All-zero headers pass at both sizes and tie in every field, so they are reported at 40 bits
  whatever size was sent.
- The sequencer mutant that holds ``llr_ram0`` to the end of a memory step changes no word or
  latency at the ports, so only the decoder unit bench catches it.
