Verification
============

The top-level testbench ``tb/tarland_sync_tb.sv`` drives ``tarland_sync`` (instance ``dut``)
at its ports only. It checks every sync word and format word bit for bit against the block
model, and the port rules, registers, counters and sticky bits against the interface
specification. The expected results and the stimulus are written by ``tests/gen_cases.py``,
which runs the block model ``model/tarland_model/top.py``. That model joins the unit models
(``autocorr``, ``capture``, ``refine``, ``cordic``, ``stf``, ``header``, ``rate`` and
``polar``) cycle by cycle on the sync path and in transfer order on the header path. The unit
benches of each chapter stay as they are. This chapter covers the top level.

Each run is one plusarg ``+test=NAME``. The bench reads ``tests/cases/NAME.*.hex`` from the
project root, and the simulator appends ``+period_ns`` for ``core_clk``.

.. code-block:: sh

   python3 tests/gen_cases.py            # rewrites tests/cases, fails on a model miss
   verilator --binary --timing -j 4 -Wno-fatal --top-module tarland_sync_tb \
     -Mdir build/bench/obj -o tb rtl/tarland_pkg.sv rtl/stf_pkg.sv rtl/polar_tables_pkg.sv \
     $(ls rtl/*.sv | grep -v pkg) tb/models/*.sv tb/tarland_sync_tb.sv
   build/bench/obj/tb +test=workload +period_ns=0.909

Bench structure
---------------

``core_clk`` takes its period from ``+period_ns`` (0.909 ns when absent). ``cfg_clk`` runs at
4 ns with its first edge 1.37 ns in, so the two clocks never line up in a fixed pattern. Both
reset pins are low from time zero, and ``core_rst_n`` rises in core cycle 22 and ``cfg_rst_n``
after six ``cfg_clk`` cycles. Every reset pin edge, at the start and in the runs, falls at a
random point inside its clock cycle, because the design synchronizes the pins itself. The
bench drives and judges nothing until these first resets have acted, so runs from a random
start state behave the same.

- The sample driver takes each sample's core cycle from the vectors, so bunching, bursts and
  same-stream pairs are all in the data.
- The subcarrier driver offers each transfer from its earliest cycle on and holds it until it is
  accepted. It records the cycle that accepts the last subcarrier of each header.
- The register driver runs the four-phase handshake on ``cfg_clk``, with ``reg_req`` low for one
  edge between requests. It checks the read data and the number of edges to ``reg_ack``.
- ``sync_ready`` and ``format_ready`` are held low, held high or random with a given
  percentage, as the script sets them.
- The sync monitor looks each word up among the expected ones and checks that it is the next in
  the model's order, which is the order in which the refinement takes its slots and not always
  the order of the flags. The format monitor takes the expected words in order.
- A script sequencer runs register accesses, resets, ready changes and waits at given core
  cycles. It ends with a wait for every expected word, sample and transfer, then prints the
  figures and ``BENCH PASS`` or ``BENCH FAIL``.
- Each run sets a watchdog in core cycles, and a run stops early after 200 errors.

The port rules are checked in every cycle:

- A reset pin sampled low at edge t closes its ports from edge t+2 until edge r+2 after the
  first edge r that samples it high. In that span ``sync_valid``, ``format_valid`` and
  ``subcarrier_ready`` must be low on ``core_clk``, and ``reg_ack`` and ``reg_rdata`` on
  ``cfg_clk``.
- ``sync_valid`` and ``format_valid`` must stay high with the same data while ready is low,
  except across a core reset.
- ``reg_ack`` is one cycle long and only comes with ``reg_req``. ``reg_rdata`` is 0 in every
  cycle but the acknowledge of a read.
- A local access must acknowledge at edge t+1 and a crossing one at t+4 or t+5, where t is the
  first edge that samples the request. After a core reset the bound is t+16, and after a cfg
  reset 14 edges after the pin is first sampled high. The driver drives and samples the port
  on the falling edge of ``cfg_clk``, away from the edges at which the design acts.
- No word may arrive that the model does not expect, and none may be missing at the end.
- After a core reset the first rise of ``subcarrier_ready`` marks the settings load. It may
  not come while the cfg logic is in reset, nor within one ``cfg_clk`` period of the core
  leaving reset, because no commit can have loaded by then. A sample that the model processes
  may not be driven before it, and one that the model takes before the load may not be driven
  after it or within 8 cycles before it. So the model's load cycle (150 cycles after the
  reset) need not match the real one.

.. list-table:: Vector files (hex, one entry a line, ending on an all-zero entry)
   :header-rows: 1

   * - file
     - bits of an entry
   * - ``NAME.script.hex``
     - [127:104] start cycle (0 follows the line before), [103:96] least and [87:80] most
       ``cfg_clk`` edges to the acknowledge (0 for no check), [95:88] operation, [79:64]
       address, [63:32] data, [31:0] read mask
   * - ``NAME.samples.hex``
     - [63:32] core cycle on the port, [31] the model processes the sample, [30] the model
       takes it before the first load after a core reset, [28:24] tag, [23:0] sample
   * - ``NAME.subcarriers.hex``
     - [95:64] earliest cycle, [63] last subcarrier of a header that gives a format word,
       [47:0] transfer
   * - ``NAME.sync.hex``
     - [127] valid, [126] in order, [125] timed, [119:96] index of the sample that fills the
       slot, [95:64] cycles that do not depend on ``LANES``, [63:0] sync word
   * - ``NAME.format.hex``
     - [127] valid, [95:0] format word

Expected results
----------------

The generator builds every packet and header from the models. A packet is noise, then the STF
of ``stf.py`` at a chosen sample, then QPSK data, with a fractional and integer carrier offset
and a random phase, quantized to 12 bits. A header is random bits, encoded by the polar model's
encoder with its CRC, rate-matched, mapped to QPSK on the 98 data subcarriers with the 14 DMRS,
and sent through a random two-antenna channel that changes from one DMRS group to the next, with
noise, quantized to 12 bits.

The sync path model is cycle-exact, so the samples are placed in design cycles. Design cycle 0
(the first with the logic out of reset) is core cycle 25 after the first reset. A core reset
that the script starts in cycle S for L cycles puts design cycle 0 at S+4+L, and the model runs
again from there with fresh state. Samples during a reset are offered but not modelled. The
refinement is modelled with the cycle counts of its chapter, so the model also knows which slot
each flag takes, when each result is ready and in what order results leave. Slot releases are
taken as two cycles after the result with ``sync_ready`` high. The generator fails if a flag
comes within two cycles of a release that the real refinement time would move.

Settings loaded by a commit are given to the model at a cycle after the commit's write, and
every case keeps commits well away from the sample or descriptor at which a unit takes them.

The generator also holds the model to the truth. For the packets of ``stf_timing``,
``offsets``, ``antennas_slots``, ``core_reset`` and ``commit_clear`` the model's STF end must
be the true one, its flag must fall 95 to 223 samples into the STF, and for ``stf_timing`` and
``offsets`` its carrier offset must be within 0.05 fs/32 of the true one. Headers around a commit or a reset must give another format word
at the LLR shift that a lost or stale commit would leave, so that the bench tells them apart.
In the same way the long hold-off of ``antennas_slots`` must give fewer results than the same
hold-off without its bit 15, and the hold-off of 0 in ``offsets`` must give more results than
the reset hold-off would.
A miss against the truth is printed and makes the generator exit with an error, but the cases
are still written, because the bench compares the design with the model either way.

Runs
----

The sign-off command takes at most twelve runs in the bench of ``design.json``. The first
twelve runs below stand there. The last five, written for the second review, stand as a second
bench of the same testbench in the sign-off configuration (``[[extra_bench]]``). The command's
coverage and mutant checks run both benches and fail if any run fails with no mutant on, but
its bench check runs only the first. Every run is built and started the same way.

.. list-table::
   :header-rows: 1

   * - run
     - contents
     - design review finding
   * - ``workload``
     - All 32 streams at one sample per 9.95 cycles, in bunches of 3 to 8 back-to-back
       samples, for 133,700 cycles. Packets on carriers 3 (antenna 0), 6 (antenna 1), 9 (both)
       and 14. 28 headers of both sizes, alone, in back-to-back pairs and triples, arriving
       during a decode, with gaps, and one at 4 dB. Counters, the sticky bits and the
       dropped-sample count at the end. Prints both figures and gives the activity for power.
     - header during a decode
   * - ``core_reset``
     - Core reset alone for 400 cycles in mid-traffic, after two commits. Status reads during
       the reset answer at once with 0, a commit does nothing, a written LLR shift stays in
       the cfg registers and ``STATUS`` shows it waiting. A read in the first cycle after the
       reset, then the core must run on the cfg values (detection settings and the new shift)
       again. A header cut at its 60th transfer is followed by two that decode. A sample on
       the port in the last ignored cycle and in the first taken cycle, which the STF end of
       the next packet tells apart.
     - reset of one domain alone, framing by count, reset assertion
   * - ``cfg_reset``
     - Reset value, field width and readback of every register, unmapped and misaligned
       addresses, writes to read-only registers. Three cfg resets in mid-traffic: a read held
       over the first is answered on the reset values, a write held over the second is done
       after it, and an access starts in the first cycle after the third. The core runs on
       through each reset, a header spans the first, the counters survive, and the core takes
       the cfg reset values by the commit that follows.
     - reset of one domain alone, reset assertion
   * - ``header_framing``
     - Garbage before the first descriptor, a block cut after 50 transfers, a chain of six
       blocks each cut by the next (after the descriptor, the first DMRS, the last DMRS, the
       first data subcarrier, the subcarrier that loads the second estimate and the one before
       the last, alternately straight on and after a pause), a descriptor with reserved bits, a
       missing descriptor, a marker with reserved bits inside a block, a data subcarrier that
       looks like a descriptor, and two low-SNR headers. Each fault is followed by a good header
       that must decode. Header and CRC counts and both header sticky bits.
     - framing by count
   * - ``stf_timing``
     - Twelve packets on twelve streams in three groups, at threshold, plateau and hold-off
       settings of 160/96/32/512 (reset), 128/80/16/512 and 200/120/64/768, and at SNRs from 3
       to 30 dB. STF end against the truth in the generator, every word against the model in
       the bench, and the timing search count. A fourth group at the reset settings has a
       periodic signal with no negated repetition, which stays armed past the 255-sample bound,
       full-scale blocks followed by zeros, which clamp P and R at both ends, and two built
       repetitions whose saved P is brought to exactly 2048 and -2048 before the refinement
       saturates it. In that group a tone steps its phase by -80 degrees after arming, so its
       P turns at full height and must not flag.
     - equal timing peaks, lane counts, the turn of P
   * - ``offsets``
     - Twelve packets with integer offsets -2 to +2 and fractional offsets from -0.48 to +0.48
       of fs/32. STF end and offset against the truth, words against the model, search count.
       Then eight packets refined one at a time, each under its own ``OCCUPIED_MASK``, committed
       between two refinements. For each the generator takes, of 20,000 random masks, the one
       whose two best integer scores are closest without a tie, so that a few LSB in any DFT
       bin change the integer offset. The partners of the last four streams have flagged, and
       these streams run with a hold-off of 0, under which their pending bits must have no
       effect.
     - timing on offset samples, lane counts
   * - ``latency``
     - 67 headers: alone, in pairs and triples of every size mix, and the second of a pair at
       0 to 460 cycles after the first. ``format_ready`` high. Prints the latency figure.
     - header during a decode
   * - ``antennas_slots``
     - One packet on both antennas of carrier 5, six packets within a few samples of each other
       for four slots, then a seventh once the slots are free. Then a hold-off of 32,784
       (``0x8010``) and two packets 560 samples apart on both antennas of carrier 10, of which
       only the first may flag. Flag and refinement counts, the dropped-flag sticky bit, and a
       sticky clear that leaves the counters.
     - two flags per packet
   * - ``ready``
     - Eight packets refined in flag order with ``sync_ready`` random at 30% and then held low
       until four results wait. 19 headers with ``format_ready`` high, random at 40%, then low
       long enough to stop the subcarrier port, then high. Every word once, in order.
     - registered ready
   * - ``commit_clear``
     - A new STF pattern written and committed during a refinement, which must keep the old
       one, and a packet with that pattern after it. A pattern write without a commit during
       the next refinement. An LLR shift committed during a header, which applies from the
       next one, and a shift written without a commit. Sticky bits cleared alone, counters
       cleared alone, then other writes and a ``CLEAR`` of 0 that must not clear again.
     - settings changed mid-operation
   * - ``fifo``
     - Six streams in turn, with runs of back-to-back samples that end on the next regular
       sample: 9 and 10 long at each of the five frame phases, 11 to 17 long, and
       same-stream pairs and triples. Two streams carry packets whose histories lose samples.
       The generator holds the model to the burst rule of the interface specification (runs
       of 9 never drop, runs of 10 drop at two phases, longer runs always drop). The drop
       count against the model, the overflow sticky bit and its clear.
     - pointer read order
   * - ``capture_abort``
     - Four packets take the four slots, and each capture is aborted: its stream disabled
       after 40 live samples, silent for 2,300 cycles after 30, silent from its flag on, or
       missing a sample that an 11-sample burst drops. A fifth packet then gets a slot and its
       result, although its stream pauses for 1,950 cycles during the capture. The disabled
       stream is enabled again with a packet 5 samples later, whose STF end must count the
       discarded samples. Abort count and sticky bits after the first abort and at the end.
     - capture held by a stopped stream
   * - ``settings_load``
     - LLR shift 17 and other detection settings committed, then core resets of 40 cycles and
       of one cycle, each with a descriptor offered from the first cycle that the port can
       take. ``subcarrier_ready`` stays low until the load, the headers meet shift 17, and the
       packets after the short reset meet the programmed detection settings (stream 12
       disabled). Then a core reset that ends inside a cfg reset of 60 cycles, with 11
       samples before the load that only advance their counts, and a header and packets on
       the cfg reset values.
     - traffic before the first load
   * - ``empty_header``
     - Blocks of zero subcarriers at both sizes and one of weak noise that rounds to LLR 0,
       each with a matching CRC, leave with CRC pass 0 and count as CRC failures. A 40-bit
       header with 49 data subcarriers at zero (98 nonzero LLRs) passes, and the same header
       with one more LLR at zero (97) fails although its CRC matches.
     - empty block passes the CRC
   * - ``header_size``
     - An 80-bit header sent with a 40-bit descriptor and a 40-bit header with an 80-bit
       descriptor leave with CRC pass 0 and count as CRC failures. Each is followed straight
       on by correct headers of both sizes, which pass.
     - header size not in the subcarriers
   * - ``stream_count``
     - Stream 7 loses a sample in a burst early on and stream 12 is disabled for about its first
       250 samples, and the STF ends of their packets must count those samples. Carrier 3 has one
       packet on both antennas, and antenna 0 loses a sample 30 before its flag. That flag is
       refused and counted in the flag and abort counts, and antenna 1 must still not flag.
     - dropped sample not in the count
   * - ``partner_adjacent``
     - Both antennas of carrier 3 carry the same samples on consecutive cycles, so they are
       served 5 cycles apart, antenna 0 first for one packet and antenna 1 first for the next.
       One flag and one result for each packet, with the flag count read after each.
     - partner reads before the flag

The review finding on the floorplan regions is a layout matter and has no bench run. Every run
that has headers to which the latency bound applies prints ``FIGURE header_latency``, and every
run with a timed refinement prints ``FIGURE search_cycles``.

Figures
-------

- ``header_latency`` is the worst latency in ``core_clk`` cycles, from the edge that accepts the
  last subcarrier of a header to the cycle in which its format word leaves with
  ``format_ready`` high. It counts the headers that, at their last subcarrier, find at most one
  other header accepted and not yet out, because one may be in decode. A header during whose
  wait ``format_ready`` was low is left out. Every counted header must be within 700 cycles.
- ``dropped_samples`` is ``DROPPED_SAMPLE_COUNT`` read at the end of ``workload``. It must equal
  the model's count, which is 0.
- ``search_cycles`` is the timing search measured at the ports. From the cycle in which the
  sample that fills a slot is on the port to the first cycle of its ``sync_valid``, the bench
  takes off the cycles that the model gives for everything before and after the search, and
  1024 / ``LANES`` for the DFT, with ``LANES`` read from ``PARAMETERS``. What is left must be
  exactly 129 x 64 / ``LANES``. The refinement's count holds only while every capture read is
  granted, so a result is timed only when no other slot of its capture memory records during
  its refinement, the refinement started as soon as the slot was full, ``sync_ready`` was high
  and no sample was dropped.

Results
-------

All seventeen runs pass on the RTL at the commit of this chapter, built as above, at 0.909 ns.
The runs together take about 7 seconds of wall time.

.. list-table::
   :header-rows: 1

   * - run
     - samples
     - transfers
     - sync words
     - format words
     - figures
   * - ``workload``
     - 13,440
     - 3,164
     - 4
     - 28
     - header_latency 318, dropped_samples 0, search_cycles 516
   * - ``core_reset``
     - 3,359
     - 565
     - 2
     - 4
     - header_latency 318, search_cycles 516
   * - ``cfg_reset``
     - 4,200
     - 791
     - 2
     - 7
     - header_latency 314, search_cycles 516
   * - ``header_framing``
     -
     - 2,067
     -
     - 12
     - header_latency 318
   * - ``stf_timing``
     - 9,540
     -
     - 15
     -
     - search_cycles 516
   * - ``offsets``
     - 11,680
     -
     - 20
     -
     - search_cycles 516
   * - ``latency``
     -
     - 7,571
     -
     - 67
     - header_latency 318
   * - ``antennas_slots``
     - 6,080
     -
     - 7
     -
     - search_cycles 516
   * - ``ready``
     - 4,480
     - 2,147
     - 8
     - 19
     - header_latency 318
   * - ``commit_clear``
     - 880
     - 566
     - 2
     - 5
     - header_latency 306, search_cycles 516
   * - ``fifo``
     - 2,818
     -
     - 2
     -
     -
   * - ``capture_abort``
     - 4,618
     -
     - 2
     -
     -
   * - ``stream_count``
     - 5,011
     -
     - 2
     -
     -
   * - ``partner_adjacent``
     - 2,800
     -
     - 2
     -
     - search_cycles 516
   * - ``settings_load``
     - 3,131
     - 452
     - 5
     - 4
     - header_latency 314
   * - ``empty_header``
     -
     - 1,017
     -
     - 9
     - header_latency 318
   * - ``header_size``
     -
     - 678
     -
     - 6
     - header_latency 318

The worst header latency is that of a lone 80-bit header. A header block takes about 323
cycles to enter back to back (the read-back pass and the intake share the subcarrier RAM),
which is longer than either decode, so in these runs no header ever waits for the decoder and
the queued case of the Polar decoder and format fields chapter does not arise at the ports.

The runs also passed from random start states (the simulator's random reset of every variable,
seeds 1 to 3), and with the build options of the sign-off command.

The sign-off command's design and bench checks pass with the twelve runs of the bench, and its
coverage and mutant checks with all seventeen. Coverage is 99.5% of lines (1,525 of 1,532) and
98.7% of branches (742 of 752). What is not
reached is saturation that the input formats cannot produce (the clamps of P in the
autocorrelator, an 8-bit LLR of -128), a leaf pair with an information bit first and a frozen
bit second, which neither frozen set has, the abort branch of rate recovery (see Mutants), the
default of the refinement's state machine and the scan bypass of the reset synchronizers.

Each check was seen to fail. With one expected sync bit, format bit, timing constant or
drop count changed in a copy of the vectors, the run fails with that mismatch. A bench copy with
a 300-cycle latency bound fails ``latency``. Single changes to a copy of the RTL fail these runs:

.. list-table::
   :header-rows: 1

   * - change
     - failing runs
   * - partner pending bit ignored
     - ``antennas_slots``, ``workload``
   * - STF signs fixed at their reset value
     - ``commit_clear``
   * - no commit when the cfg side comes up
     - ``core_reset``, ``cfg_reset``
   * - sample FIFO of 7 entries
     - ``fifo`` (``workload`` passes, since its bunches never queue 7 samples)
   * - LLR shift fixed at 14
     - ``commit_clear``, ``core_reset``, ``cfg_reset``
   * - ``subcarrier_ready`` set by the port reset
     - ``core_reset`` and every other run
   * - format register loaded in every cycle
     - ``ready``
   * - slot released while its word still waits
     - ``ready``
   * - no capture abort when the stream is disabled
     - ``capture_abort``
   * - no capture abort on a gap in the counts
     - ``capture_abort``
   * - capture time-out of 1,024 cycles
     - ``capture_abort``
   * - flags take a slot whatever their history
     - ``stream_count``
   * - partner pending bit set 5 cycles late
     - ``partner_adjacent`` (``antennas_slots`` and ``workload`` pass)
   * - counts of processed samples, the RTL before the second review
     - ``stream_count``, ``capture_abort``, ``fifo``
   * - ``subcarrier_ready`` and sample processing not held until the load
     - ``settings_load``, and ``core_reset`` by its port check
   * - nonzero-LLR minimum ignored
     - ``empty_header``

``header_size`` passes on the RTL before the second review too, because the block already
decoded at the descriptor's size. It was seen to fail with the CRC pass bit of one expected
word flipped.

Mutants
~~~~~~~

The sign-off command's mutant check (``signoff run signoff/tarland_sync.toml --only mutants -j 4``,
about 9 minutes) passes at the commit of this chapter, and CI runs it with the bench. Before
the cases for the first survivors were added it caught 25 of the 30 mutants drawn over all
modules, one short of the bar. The column "now" is the run of the second review's RTL with all
seventeen runs.

.. list-table::
   :header-rows: 1

   * - draw
     - bar
     - before
     - now
   * - all modules
     - 26 of 30
     - 25 (83%)
     - 27 (90%)
   * - control logic
     - 14 of 20
     - 19 (95%)
     - 20 (100%)

Two of the earlier survivors are now caught:

- bit 15 of the stored hold-off count lost where the detector picks the count (mutant 32 of
  the draw) fails ``antennas_slots``, where carrier 10 flags again within the hold-off;
- bit 1 of the bin stuck at 1 in the twiddle of correlator lane 14 (mutant 5) fails ``offsets``,
  where a packet under its narrow mask gets another integer offset.

The three that survive change no value at the ports in a simulation without delays. The
command's proof does not settle them in its time limit, so they count as survivors. Mutant 114
of the earlier draw (the refinement's ``offset`` register loading in every cycle but the one
with ``offset_done``) is no longer drawn, and the argument for it stands below.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test at the ports reaches it
   * - 6
     - ``read_abort`` of ``header_combiner`` never loads
     - The abort of a cut block reaches rate recovery only in the event that starts the next
       block. Rate recovery lets that start win over the abort in every register the abort
       drives (state, busy bit of the same region, merge step), and a data event never carries
       the abort. The abort therefore has no effect of its own, and its branch in
       ``rate_recovery`` is the one that coverage never reaches. The cut chain of
       ``header_framing`` passes with this mutant from zero, all-ones and random start states.
   * - 9
     - ``value > 2047`` becomes ``value > 2046`` where the normalized P saturates
     - Only a value of 2047 takes the other branch, and both branches give 2047 for it. The
       packets of ``stf_timing`` whose P reaches exactly 2048 and -2048 take both saturations.
   * - 114 (earlier draw)
     - the refinement's ``offset`` register loads in every cycle except the one with
       ``offset_done``
     - The offset search takes sums only in the integer step, so its result stands from
       ``offset_done`` until the next refinement. The register takes it one cycle later, long
       before the result word is formed at the end of the timing search.
   * - 20
     - clock inverted at the decoder's partial-sum clock gate
     - The partial sums then change at the falling edge of their clear and leaf cycles, with the
       same next value. No register loads from the slice in those cycles, and the next step
       reads it after the following rising edge. The update only moves by half a cycle, which
       a simulation without delays cannot see.

Model against the truth
-----------------------

The generator finds no miss of the model against the truth. The 8 dB packet of stream 23 in
``stf_timing`` (thresholds 128 and 80, plateau 16) was one until the detector took the turn of P
as an end of the plateau. Its metric stayed above the low level through the negated
repetition, so it flagged 240 samples into the STF, and its STF end came out 84 samples late.
It now flags 208 samples in, and all twelve packets of the run flag 200 to 208 samples in with
the true STF end. The detection chapter gives the cause, and the run's SNRs and offsets.

With the window narrowed to end at 207, the generator reported stream 23 of ``stf_timing`` as a
miss and exited with an error, so the window check is seen to fail.

Turn of P in the sync-front unit bench
--------------------------------------

The turns section of the sync-front unit bench has one stream for each case of the turn. Each
RTL change below was made in a copy of the sources and run through the whole unit bench
(seed 1) at the commit of this section. Every one made it fail. The errors column counts the bench's errors, and the last
column names the first section that failed.

.. list-table::
   :header-rows: 1

   * - case (stream of the turns section)
     - RTL change
     - errors
     - first failing section
   * - flag by the turn alone, metric above L (1)
     - turn ignored
     - 2,352
     - bursts
   * - one sign differing at the smaller magnitude (2)
     - a turn on any differing sign
     - 2,287
     - bursts
   * - equal magnitudes, one sign differing (2)
     - tie counted as a turn (the zero test of abs(P_I) - abs(P_Q) left out of both
       larger-part flags)
     - 1,785
     - turns
   * - P = 0 against a saved P in the third quadrant (3)
     - P = 0 counted as a turn
     - 302
     - turns
   * - turn and fall below L in one sample (6)
     - the two ends combined so that they cancel
     - 445
     - turns
   * - turn in the sample with run 255 (7)
     - run limit taken first
     - 239
     - turns
   * - turn in the sample that finds the pending bit (9)
     - turn taken during the hold-off
     - 304
     - turns
   * - phase step of 70 degrees, tone drifting by 0.5 kHz/us (4, 5)
     - dip bit ignored
     - 6,073
     - packets
   * - turn and first sample not above in one sample (11)
     - dip bit of earlier samples only
     - 610
     - bursts
   * - every sums word of the section
     - dip bit kept at a disarm
     - 13,039
     - packets
   * - disabled while armed after the dip (12)
     - count-only frame clears the dip bit
     - 121
     - turns
   * - full-scale window, then silence (11)
     - R = 0 taken as above
     - 826
     - bursts

The copies and the script that made them are not kept. The sign-off command's own mutant check
draws its mutants at random. On this RTL it drew the dip condition stuck at 1, which no
top-level run caught until ``stf_timing`` took its tone that turns at full height. With that
tone the check catches 27 of 30 mutants over all modules and every one in the control logic,
and the three survivors are those argued below (``runs/detector-turn.rst``).

Not checked
-----------

- The rule that ``subcarrier_ready`` follows the read-back backlog is checked only through the
  data, not cycle by cycle, since the backlog is not visible at the ports.
- A clear or a status read that meets an event at one edge, saturated counters and the count
  wrap at 2^24 are not reached.
- Reset pulses of both domains together are not run, and every run uses the specified clock
  periods only.
- Acknowledge times right after a reset are bounded from above only.
- The scan ports are held at 0 and ``scan_out`` is not checked.
- The runs have not been repeated on the synthesized or routed netlist, or in four-state
  simulation, by the commands of this chapter. The sign-off command's gate-level check runs
  the twelve runs of the bench on both netlists.
- A stream that loses more than 15 samples in a row at a full FIFO, a flag refused because its
  stream is disabled in the flag's own cycle, and two capture aborts in one cycle are not
  reached at the top level. The sync-front unit bench reaches the first and the last. In the
  second case the model takes a slot and aborts it a cycle later, where the RTL refuses the
  flag at once. The counts agree, but the abort event is one cycle apart.
