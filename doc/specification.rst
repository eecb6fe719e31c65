Tarland-SYNC specification
==========================

Tarland-SYNC is a hard macro that finds DECT NR+ packets on 32 sample streams, measures their
timing and carrier offset for the OFDM demodulator, and decodes the control header that the
demodulator hands back. It is one flat level, ``tarland_sync``, in ASAP7 at 1.1 GHz, with
seven SRAMs. The sync path and the header path share only the register file, so full sample
traffic never slows a header.

This chapter gives the structure, the rates and the main sizes. The other chapters are:

- Interface specification: ports, handshakes, registers and resets.
- Unit interfaces: the signals between the units.
- Sample intake, autocorrelator and capture.
- Refinement and sync results.
- Header path.
- Polar decoder and format fields.
- Physical design: floorplan, power grid, clock tree, constraints and flow.
- Verification.
- Integration notes.

Data flow
---------

The sync path runs west to east along the south half of the die:

#. ``sample_intake`` takes samples from the ``sample_`` port into an 8-entry FIFO.
#. ``autocorrelator`` keeps, for each of the 32 streams, a 64-sample history in ``lag_ram0``
   and ``lag_ram1`` and the running sums P and R over a 32-sample window at lag 32. Its
   detector raises a flag at the end of the STF plateau.
#. ``capture`` copies the flagged stream's history into one of four slots in
   ``capture_ram0`` and ``capture_ram1`` and records the next 128 samples.
#. ``refinement`` turns the saved P into the fractional offset with a CORDIC, finds the
   integer offset with a 32-point DFT on the correlator lanes, and searches 129 lags for the
   STF end.
#. ``sync_output`` queues up to four results for the ``sync_`` port.

The header path runs along the north half:

#. ``header_intake`` frames header blocks on the ``subcarrier_`` port by their marker, stores
   them in ``subcarrier_ram``, estimates the channel, combines the antennas and forms 6-bit
   LLRs.
#. ``rate_recovery`` places the LLRs at their mother-code indices in two channel regions of
   ``llr_ram0``, one in the layout of each header size.
#. ``polar_decoder`` decodes the 256-bit mother code at both sizes, one after the other, by
   simplified successive cancellation on 16 processing elements, with ``llr_ram0`` and
   ``llr_ram1`` alternating by tree stage, checks both CRCs and reports the size that passes.
#. ``format_output`` registers the 96-bit format word at the east edge.

``register_file`` sits on ``cfg_clk`` with its shadows and crossings into ``core_clk``.

Rates and sizes
---------------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - mean sample interval
     - 9.95 cycles
     - 32 streams x 3.456 Msps = 110.6 Msps at 1.1 GHz
   * - interval of one stream
     - 318 cycles
     - 32 x 9.95
   * - autocorrelator service
     - 5 cycles a sample
     - history read, sums read, two write-backs and one free slot, so the load is 50%
   * - STF
     - 224 samples
     - 7 repetitions of 32, the last negated
   * - capture time of a slot
     - about 40,700 cycles
     - 128 samples x 318 cycles
   * - timing search
     - 516 cycles
     - 129 lags x 64 / LANES, LANES = 16
   * - refinement
     - about 750 cycles
     - CORDIC, DFT and search; one correlator serves four slots, because a slot captures for
       about 54 refinements
   * - header block
     - 113 transfers
     - descriptor, 14 DMRS and 98 data subcarriers
   * - header latency
     - at most 700 cycles
     - from the last subcarrier in to the format word out, for a header that finds no other
       header waiting to start decoding

Header latency
--------------

Header latency runs from the clock edge that accepts the last subcarrier of a header to the
first cycle of its ``format_valid``, with ``format_ready`` high. The bound of 700 cycles applies
to every header that, at its last subcarrier, finds no other header waiting to start
decoding. One header may still be in decode.

Every header is decoded at both sizes on the one decoder, so its decode takes D2 = 364 cycles
(D40 = 162 and D80 = 204, with the 80-bit decode starting two cycles before the 40-bit one
ends). The read-back pass opens a header only after the header before it has started
decoding, and ``subcarrier_ready`` is low while 4 transfers wait, so a header's last subcarrier
comes at least 108 cycles after the previous header's decode starts. Decode starts are at
least D2 + 2 cycles apart, and a decode start is D2 + 3 cycles before its format word.

.. list-table::
   :header-rows: 1

   * - case
     - derivation
     - cycles, at most
   * - the header finds the decoder idle
     - up to 27 to ``region_valid`` (the pass up to 4 words behind and the last two merges),
       then D2 + 4
     - 395
   * - its last subcarrier comes while the header before it decodes
     - (D2 + 2) + (D2 + 3) - 108 = 2 x D2 - 103
     - 625
   * - the third of three headers back to back
     - as the second case, counted from the second header's decode start
     - 625

The second and third cases have the same bound because the descriptor rule holds every
header's pass to the decode start of the one before it. The pass really takes two cycles for
each data subcarrier, so the gap is near twice 108 and measured figures in those cases should
come out lower. With rate-zero skipping alone the decodes took
210 and 289 cycles, and the third case would have been 2 x 499 - 103 = 895 cycles.

The figures are printed by ``python3 -m tarland_model.polar`` in ``model/``, from the decoder's
schedule and the front-end bound of the Header front end and rate recovery chapter. They are
derived, not measured. The testbench measures them with three headers back to back and with
headers that arrive during a decode.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
   * - ``lag_ram0``, ``lag_ram1``
     - fakeram_256x128
     - history slots 0-31 and 32-63 of every stream, 5 slots a word, and each stream's sums
   * - ``capture_ram0``, ``capture_ram1``
     - fakeram_256x64
     - capture slots 0-1 and 2-3, two samples a word
   * - ``subcarrier_ram``
     - fakeram7_128x64
     - header transfers, one block and the start of the next
   * - ``llr_ram0``, ``llr_ram1``
     - fakeram7_64x256
     - four channel regions (two headers, each in both layouts) and the decoder's internal
       LLRs, ping-ponged by tree stage

The SRAM views are abstract and typical-only, so every figure that rests on their timing or
power is an estimate. The block budgets 3 mW for each SRAM in the IR-drop analysis.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func mode
     - shift mode
     - contents
   * - ``core_clk``
     - 909 ps
     - 10 ns
     - all datapaths and SRAMs
   * - ``cfg_clk``
     - 4 ns, asynchronous
     - 10 ns
     - register port and register file

Each reset pin is synchronized in its own domain by two flops. Their output resets the port
handshake flops, and one more register resets the logic behind them, so no port accepts a
transfer while any logic behind it is in reset. Every flop has a synchronous reset or none.
In ``scan_mode`` the reset pins bypass the synchronizers. The interface specification gives
what a reset of each domain alone does.

Clock gates sit behind the ``clock_gate`` wrapper. Each SRAM is clocked through the gate in its
own wrapper (``access_gate``), enabled by the wrapper's ``enable``, the net that also drives the
SRAM's ``ce_in``. In functional operation an SRAM therefore sees a clock edge only in a cycle
that accesses it. The kit's SRAM views charge clock energy on every edge, idle or not, and the
gate removes the idle ones. Every access keeps its edge and gives the result that it gave with
the SRAM clocked in every cycle (Verification, SRAM clock gates).

Full scan uses 8 chains, 7 on ``core_clk`` and 1 on ``cfg_clk``. Flops are swapped to scan
flops after the floorplan, the chains are stitched by location after global placement, and
each chain is taken leaf by leaf after the clock tree. The test enable of every clock gate is
``scan_enable``, which opens every gate in shift, the SRAM gates included.

Size
----

``LANES`` was set from the first synthesis of the full design, at the slow corner and 909 ps.
16 lanes gave 43,412 cells and 8 lanes 41,829, so 16 lanes come nearer the 50,000 cells that the
requirements give and ``LANES`` is 16. The plan's estimate of about 45,500 cells holds to within
5%, so the planned size stands. Scan flops, clock buffers and hold buffers take the placed and
routed block to about 50,000 to 55,000 instances. The first synthesis is recorded in
``runs/synth-first.rst``.

RTL freeze
----------

The RTL is frozen at the commit that declares it in this section. The outline frozen with it is
the one of the physical design chapter:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - die
     - 223.776 x 139.860 um, 31,297 um2
   * - core
     - 221.616 x 137.700 um, 1.08 um inside the die
   * - PLL keep-out, south-east
     - 55.9 x 46.6 um
   * - starting utilization
     - 52.01% of the core less the keep-out

A later change of the RTL needs a reason from a sign-off report, a review finding or a failing
test, and is recorded with that reason in ``runs/``.

The second review of the design review chapter changed the RTL after the freeze, within the
frozen outline. The stream counts, capture aborts, settings load and nonzero-LLR minimum took
the synthesized design from 43,401 to 45,085 cells and the starting utilization from 52.01% to
52.92%, as ``runs/count-area.rst`` records.

Blind decoding at both header sizes changed the header path and the decoder after the freeze,
within the frozen outline. ``make synth check-utilization`` gave these figures:

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - flops
     - cell area, scan flops counted
     - starting utilization
   * - before the change (one size a header, regenerated schedule table)
     - 45,010
     - 9,117
     - 7,072.0 um2
     - 52.88%
   * - blind decoding
     - 45,821
     - 9,178
     - 7,166.0 um2
     - 53.22%, outside the window
   * - blind decoding, merges written from the memory output
     - 44,279
     - 8,921
     - 6,975.5 um2
     - 52.54%
   * - the same, with rate-one bits formed and frozen flags registered a cycle earlier
     - 44,525
     - 8,923
     - 6,982.3 um2
     - 52.56%

The decoder added the register steps, the ahead register, the decision register, the kept
40-bit result and the CRC and header register of 1 to 16 bits a cycle. Rate recovery then gave
back its 256-bit merge register, because a merge now writes in the cycle after its read
straight from the memory output, so the change as a whole leaves the design smaller. Each row
is one synthesis run, and a change of the text redraws the cells, so counts move by a few
hundred cells between runs of nearly the same RTL.

Six changes without any change of function took a further 227 um2 of cell area out of the
sampling, correlation, CORDIC and capture logic (``runs/area-recovery.rst``), which leaves room
in the band for the review fixes that follow.

The turn of P as a second end of the plateau, for a packet of the ``stf_timing`` run that was
flagged after its STF, and the dip bit and single definition of the turn that followed its
review, took the sync path's cell area down by a further 12 um2 against its RTL before the
change (``runs/detector-turn.rst``).
