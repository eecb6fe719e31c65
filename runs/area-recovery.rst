Area recovery in the frozen outline
===================================

The floorplan check holds the starting utilization (the synthesized cells with every flop
counted as its scan flop, plus the SRAMs, over the core less the keep-out) to 52% +- 1. After
the stream counts of the second review the design stood at 52.92% (run ``count-4bit``), about
22 um2 inside the band at roughly 275 um2 a point, and blind decoding of both header sizes is
still to be added to the header path. We looked for cell area that can go with no change of
function: every sync and format word, its cycle, and every register read at the ports stay as
they were, and the RTL outside the changed units is untouched.

Where the area is
-----------------

A synthesis that keeps each module as a group of its cells (run ``area-units-0``, otherwise the
flow's own settings) gives the same netlist, 45,092 cells and 9,117 flops, sorted by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - cell area, um2 (scan flops counted)
     - flops
   * - refinement correlator (window, lanes, tree)
     - 1,340.3
     - 1,869
   * - autocorrelator (without its product unit)
     - 874.5
     - 1,188
   * - CORDIC
     - 741.8
     - 553
   * - decoder (without partial sums, sequencer, CRC)
     - 702.6
     - 900
   * - header combiner
     - 482.2
     - 474
   * - capture
     - 292.6
     - 473
   * - refinement control and working registers
     - 276.2
     - 359
   * - register file, core side and cfg side
     - 425.9
     - 712
   * - rate recovery
     - 267.9
     - 423
   * - sample intake
     - 238.2
     - 433
   * - autocorrelator product unit
     - 234.7
     - 145
   * - all others
     - 1,204.4
     - 1,588
   * - total
     - 7,081.3
     - 9,117

Flops are a fifth of the cells but nearly half of the area, because an SDFHx1 is 0.365 um2.
Two things add to every flop. The kit's flops have only an inverted output and synthesis keeps
each register with its own polarity, so 6,111 flops drive an inverter. A register with a load
enable also takes a hold multiplexer on every bit, because the kit has no flop with an enable
pin. The window of the refinement correlator alone had 1,512 such inverters.

Changes
-------

Each change was synthesized and measured with ``make check-utilization`` before the next one.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells
     - flops
     - cell area, um2
     - starting utilization
   * - ``count-4bit``
     - before
     - 45,092
     - 9,117
     - 7,081.3
     - 52.92%
   * - ``area-1``
     - window with odd positions inverted
     - 43,403
     - 9,117
     - 6,995.2
     - 52.61%
   * - ``area-2``
     - refinement result from its working registers
     - 43,144
     - 9,026
     - 6,939.8
     - 52.41%
   * - ``area-3``
     - CORDIC fold registers narrowed
     - 42,864
     - 9,012
     - 6,914.5
     - 52.32%
   * - ``area-4``
     - capture writes the autocorrelator's live registers
     - 42,851
     - 8,964
     - 6,888.5
     - 52.23%
   * - ``area-5``
     - a clock gate for each sample-buffer entry
     - 42,509
     - 8,964
     - 6,863.1
     - 52.13%
   * - ``area-6``
     - a clock gate for the detection settings
     - 42,364
     - 8,964
     - 6,854.1
     - 52.10%

The six changes take 227.2 um2 and 153 flops off the cells, which is 0.82 points of starting
utilization. The check now reads::

    cells (scan flops counted) 6854.1 um2, 8964 flops
    SRAMs 7686.8 um2
    core less keep-out 27908.4 um2
    starting utilization 52.10% (target 52% +- 1)
    PASS

**Window polarity (area-1, 86.1 um2).** The 64-sample window shifts one position a cycle, so
each stage's D pin took the previous stage's output through an inverter. Odd positions now hold
the complement of their sample, and each stage loads the inverted output of the next one
directly. A lane reads positions of one parity only (``phase x LANES + lane``), so it inverts
its sample back at no cost in the lanes.

**Refinement result (area-2, 55.4 um2).** The 66-bit result register was loaded at the edge that
raised ``result_valid``, from the working registers, which hold until a new slot is taken. That
happens at the end of the result cycle at the earliest, so the result is now formed from them
directly. The angle register duplicated the low 16 bits of the step register, the read end was
32 or 192 by state, and ``event_refinement`` equalled ``result_valid``. These 91 flops are gone.

**CORDIC fold (area-3, 25.3 um2).** The fold stage stored 18-bit samples whose four low bits
are zero and whose two top bits are equal, and a 20-bit angle with four zero bits. It now
stores 13-bit samples and a 16-bit angle, and the first iteration sees the zeros as constants.

**Capture data (area-4, 26.0 um2).** The capture unit copied ``live_sample`` and
``live_oldest`` into a 48-bit register in the ``live_valid`` cycle. The autocorrelator's stage
registers hold both until the next launch reaches its sums, which is two cycles after the later
write of a memory's two slots, so the writes now take them directly.

**Sample buffer (area-5, 25.4 um2).** The eight 24-bit entries each have their own clock gate
instead of a hold multiplexer on every bit. The first version wrote the entries of one array
from eight gated clocks. The RTL reader of the sign-off took that array for a memory with eight
write clocks, its mutant prover could not model it, and the mutants check fell to 24 of 30
caught. Each entry is now declared in its own generate block, and the netlist is the same.

**Detection settings (area-6, 9.0 um2).** The 80 bits of detection settings and their launch
copy load together in reset and in the launch phase, so one clock gate replaces their hold
multiplexers.

Checks
------

After each change the bench of the sign-off passed all 16 items with ``header_latency`` 318,
``dropped_samples`` 0 and 516 search cycles, as before. The refinement unit bench passed at 16
and 8 lanes after changes 1, 2, 3 and 5, and the sync-front unit bench after changes 4 and 6.
The first proof of ``make equiv`` (RTL against the synthesized netlist) was run after changes
2 to 6 and found each equivalent.

On the final RTL ``make place equiv`` proved both the synthesized netlist against the RTL and
the placed netlist against the synthesized one. ``make bench`` (run ``area-bench``) gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 30 s
    PASS  coverage     3 of 3 items passed, 94 s
    PASS  bench        16 of 16 items passed, 113 s
    PASS  mutants      2 of 2 items passed, 479 s
    figures: bench_header_latency=318 bench_dropped_samples=0 bench_search_cycles=516

The mutants check caught 27 of 30 and all 20 in control logic, with the three survivors it had
before the changes. Its run on the first version of change 5 failed, as told above.

Timing was judged once, at placement (run ``area-place``), against the same flow on the RTL
before the changes (run ``area-place-0``). The figures are from the detailed placement report,
with ideal clocks and before the setup repair that follows the clock tree.

.. list-table::
   :header-rows: 1

   * - run
     - worst setup slack
     - total negative slack
     - worst path
   * - ``area-place-0``
     - -62.6 ps
     - -4,084.7 ps
     - ``refine.u_cordic.x[2]`` to ``refine.u_cordic.y[3]``
   * - ``area-place``
     - -52.1 ps
     - -133.9 ps
     - ``refine.p_q[20]`` to ``refine.p_i[13]`` (normalize shift)

The placed design area fell from 15,101 to 14,851 um2. The new placement is no worse than the
old one, which closed with +24.3 ps after routing and
repair in the last sign-off (``runs/second-review.rst``).

The other steps of ``make ci`` passed on the placed design too: the early sign-off, the
floorplan and scan check (seven ``core_clk`` chains of 1,239 or 1,240 registers, 286 on
``cfg_clk``) and the SLVT share (14.0% of placed cells).

Not run: the gate-level bench, the whole sign-off and the routed timing. The record check of the
next whole sign-off will fail on the synthesized cells (42,364 against 45,085) and the cell
area, which moved by more than its 2%, so that run needs ``SIGNOFF_FLAGS=--record``.

Register policy
---------------

Synthesis keeps every register of the source with its own polarity, so that the sign-off's RTL
comparison and the equivalence checker pair registers by name and the scan swap finds one flop
for each bit. We synthesized the same RTL with two looser settings, and the tools' notes on
synthesis are in ``tools/README.rst``:

.. list-table::
   :header-rows: 1

   * - RTL
     - registers
     - cells
     - flops
     - cell area, um2
     - starting utilization
   * - before
     - every register kept
     - 45,092
     - 9,117
     - 7,081.3
     - 52.92%
   * - before
     - constant and equal registers may go
     - 44,330
     - 9,061
     - 6,968.1
     - 52.51%
   * - before
     - free
     - 43,617
     - 9,057
     - 6,919.0
     - 52.33%
   * - after
     - every register kept
     - 42,364
     - 8,964
     - 6,854.1
     - 52.10%
   * - after
     - constant and equal registers may go
     - 42,271
     - 8,929
     - 6,837.8
     - 52.04%
   * - after
     - free
     - 41,461
     - 8,926
     - 6,759.7
     - 51.76%

On the new RTL a free policy would save a further 94.4 um2 (0.34 points), and the narrower one
16.3 um2. Most of the 162.3 um2 that the free policy found in the old RTL was constant CORDIC
bits and duplicated refinement registers, which the changes above have taken out. The rest is
logic that synthesis builds more freely when it may drop registers.

Every register kept its polarity in all runs, so the scan swap is unaffected. The cost is in the
comparisons by name. Under the free policy 38 more bits are removed or merged: constant
CORDIC bits (18), equal low bits of the correlator tree (10), equal bits in the header combiner
(6), two event flops of the register file, and one bit each in the autocorrelator and rate
recovery. The sign-off's RTL comparison would then need ``[[retimed]]`` entries for
``refine.u_cordic``, ``refine.u_correlator``, ``registers.core_side``, ``correlator``,
``rate_matcher`` and ``header_front.combiner``, whose registers the equivalence checker must
prove instead (``runs/rtl-retimed.rst``). The equivalence checker's proof against the RTL, which does not pair registers, found the
free netlist equivalent (run ``area-policy-free``). We keep every register.

Not built
---------

- The sync FIFO could keep the best lag in place of the STF end and the stream, because each
  result's slot stays taken until the result leaves. This saves about 60 um2 but changes the
  ports of ``sync_output`` and ``refinement``, which the refinement unit bench instantiates.
- Clock gates for the capture slot table, the sample FIFO, the sync FIFO and the register
  file would save about 100 um2. These units have no ``scan_enable`` port, and their unit
  benches instantiate them by their ports.
- The per-stream history pointers (256 flops) could live in the spare bits of the sums words,
  but they are needed at the launch, before the first memory read, so the memory schedule
  would move.
- The CORDIC's second stage has three zero bits per sample and four in the angle, and the low
  angle bit of every stage is a constant. The correlator tree's I and Q sums have equal low
  bits. Together these are 27 flops, which would need a register width for each stage.
- Narrower event counters would saturate earlier, which the interface specification would
  see, so they were not considered.
