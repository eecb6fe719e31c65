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
project root, or from the folder that ``+cases`` names, and the simulator appends ``+period_ns``
for ``core_clk``.

The wrap rule of release 1.2 is part of ``rtl/``, ``model/`` and ``tests/``, and every run
below starts from the project root. Release 1.2 itself was built as an ECO on release 1.1, and
its figures in this chapter were taken from the patched copy of that flow, which rebuilds from
commit fe3ec88.

.. code-block:: sh

   python3 tests/gen_cases.py            # rewrites tests/cases, fails on a model miss
   mkdir -p build/bench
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
  accepted. A transfer marked for a reset is offered instead from the first ``core_clk`` edge
  after a reset pin rises, and the run fails if the transfers before it were still waiting
  then. The driver records the cycle that accepts each transfer and the last subcarrier of
  each header.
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
- Every transfer of a header marked as held must be offered with ``subcarrier_valid`` high in
  every cycle until it is accepted, and a run with held headers fails unless
  ``subcarrier_ready`` was low in some cycle of them. This is how the bench knows that a header
  went in while the pass of the one before it took read-back slots and the backlog reached 4.
- After a core reset the first rise of ``subcarrier_ready`` marks the settings load. It may
  not come while the cfg logic is in reset, nor within one ``cfg_clk`` period of the core
  leaving reset, because no commit can have loaded by then. A sample that the model processes
  may not be driven before it, and one that the model takes before the load may not be driven
  after it or within 8 cycles before it. So the model's load cycle (150 cycles after the
  reset) need not match the real one.

Header timing
~~~~~~~~~~~~~

Every header is decoded at both sizes, so a header that arrives behind another waits for a
whole decode of two schedules. The bench sorts the headers by what they found pending when
their last subcarrier was accepted, where a header is pending from that edge until its format
word is taken:

- *alone*: no earlier header pending;
- *behind a decode*: one earlier header pending;
- *third in a row*: one earlier header pending, which had itself found one pending.

A header that found two or more pending, or whose word ``format_ready`` held back, is left out
of the latency. Every other header must be within 700 cycles and within the specification's
bound for its case (395 cycles alone, 625 in the other two). The script gives these bounds, and
the generator takes them from ``polar.latency_cases()``. The last subcarrier of the third of
three headers sent back to back is marked in the vectors, and the run fails if that header is
not measured as third in a row.

The specification places a decode start D2 + 3 = 367 cycles before its format word, so the
bench can see where each decode started whenever ``format_ready`` was high for the 800 cycles
before it. For each header after such a start it checks two consequences of the descriptor
gate and the backlog of 4:

- its last subcarrier is accepted at least 108 cycles after the previous header's decode
  start;
- when it follows the previous header with no other transfer between, at most 4 of its
  transfers are accepted before that start.

A run with headers fails when its script does not give these figures.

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
       [62] offered in the first cycle after the next reset pin rise at or after the earliest
       cycle, [61] transfer of a held header, [60] last subcarrier of the third header in a
       row, [47:0] transfer
   * - ``NAME.sync.hex``
     - [127] valid, [126] in order, [125] timed, [119:96] index of the sample that fills the
       slot, [95:64] cycles that do not depend on ``LANES``, [63:0] sync word
   * - ``NAME.format.hex``
     - [127] valid, [95:0] format word

Expected results
----------------

The generator builds every packet and header from the models. A packet is noise, then the STF of
``stf.py`` at a chosen sample, then QPSK data, with a fractional and integer carrier offset and a
random phase, quantized to 12 bits. A header is random bits of either size, encoded by the polar
model's encoder with its CRC, rate-matched, mapped to QPSK on the 98 data subcarriers with the 14
DMRS, and sent through a random two-antenna channel that changes from one DMRS group to the next,
with noise, quantized to 12 bits. The descriptor carries no size. Its ignored bit 5 copies the first
header bit, so it takes both values and says nothing about the size.

The block model decodes every header at both sizes. Before a format word is written, the
generator holds it to the outcome table and the field layout of the interface specification:
the 40-bit result when the 40-bit decode passes, else the 80-bit result, CRC pass set when
the reported size passes, and a size passing only when its CRC matches and the header has at
least 98 nonzero channel LLRs.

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
``offsets``, ``antennas_slots``, ``core_reset``, ``commit_clear`` and those after the reset in
``core_reset_pulse`` the model's STF end must be the true one, its flag must fall 95 to 223
samples into the STF, and for ``stf_timing`` and ``offsets`` its carrier offset must be within
0.05 fs/32 of the true one. Headers around a commit or a reset must give another format word
at the LLR shift that a lost or stale commit would leave, so that the bench tells them apart.
In the same way the long hold-off of ``antennas_slots`` must give fewer results than the same
hold-off without its bit 15, and the hold-off of 0 in ``offsets`` must give more results than
the reset hold-off would.
A miss against the truth is printed and makes the generator exit with an error, but the cases
are still written, because the bench compares the design with the model either way.

Runs
----

The sign-off command takes at most twelve runs in the bench of ``design.json``. The first
twelve runs below stand there. The other six, five written for the second review and
``core_reset_pulse``, stand as a second bench of the same testbench in the sign-off
configuration (``[[extra_bench]]``). The command's coverage and mutant checks run both benches
and fail if any run fails with no mutant on, but its bench check runs only the first. Every
run is built and started the same way.

.. list-table::
   :header-rows: 1

   * - run
     - contents
     - design review finding
   * - ``workload``
     - All 32 streams at one sample per 9.95 cycles, in bunches of 3 to 8 back-to-back
       samples, for 133,700 cycles. Packets on carriers 3 (antenna 0), 6 (antenna 1), 9 (both)
       and 14. 31 headers of random sizes, alone, in back-to-back pairs and three triples,
       arriving during a decode, with gaps, and one at 4 dB. The second and third of a pair or
       triple are held, and the third of each triple is marked. Counters, the sticky bits and
       the dropped-sample count at the end. Prints both figures and gives the activity for
       power.
     - header during a decode, third header behind two decodes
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
       the cfg reset values by the commit that follows. A descriptor is offered in the first
       core cycle after the second reset and takes the shift the core holds (14), not the one
       written during the reset.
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
       effect. Last, four packets reach the choice of -3 and +3, each under a mask committed
       before its refinement. Two at +2.52 and -2.52 fs/32 have a wrapped theta and need +3
       and -3. One at +0.1 fs/32 runs under the reset mask turned by three bins, so S(+3)
       leads far from the wrap and theta must refuse it. One at +0.47 fs/32, with theta near
       half a turn, runs under a random mask chosen so that S(-3) is the highest score but
       leads the best of -2 to +2 by about an eighth, and the score margin must refuse it.
       The generator fails unless each gets the shift it is meant to get.
     - timing on offset samples, lane counts, the wrap rule
   * - ``latency``
     - 82 headers: alone, in pairs, in eight triples of every size order, and the second of a
       pair at 0 to 460 cycles after the first. Every header sent straight behind another is
       held, and the third of each triple is marked. ``format_ready`` high. Prints the latency
       figure.
     - header during a decode, third header behind two decodes, ready in read-back slots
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
     - LLR shift 17 and other detection settings committed, then a core reset of 40 cycles
       with a descriptor offered in the first cycle after the pin rises, and one of one cycle with a
       descriptor offered from the first cycle that the port can take. A descriptor offered any
       earlier after the short reset would meet the port before the synchronized reset closes it,
       and be lost with its block. ``subcarrier_ready`` stays low until the load, the headers meet
       shift 17, and the packets after the short reset meet the programmed detection settings
       (stream 12 disabled). Then a core reset that ends inside a cfg reset of 60 cycles, with a
       descriptor in the first cycle after the core pin rises, 11 samples before the load that only
       advance their counts, and a header and packets on the cfg reset values.
     - traffic before the first load, descriptor after a core reset
   * - ``empty_header``
     - Blocks of zero subcarriers, with either value of the ignored bit, and one of weak noise
       that rounds to LLR 0 decode to zeros and match the CRC at both sizes, but pass at
       neither. They leave at 80 bits with CRC pass 0 and count as CRC failures. A 40-bit
       header with 49 data subcarriers at zero (98 nonzero LLRs) passes, and the same header
       with one more LLR at zero (97) passes at neither size although its 40-bit CRC matches.
     - empty block passes the CRC
   * - ``header_size``
     - Blind decoding. Headers of both sizes with either value of the ignored descriptor bit,
       back to back, each reported at its own size. All-zero headers of each size, which pass
       at both sizes and leave as 40 bits. Two nonzero headers on a clean channel that pass at
       both sizes (see below), reported as 40 bits. Headers of each size with a CRC bit
       inverted and a block of random full-scale subcarriers, which pass at neither and leave
       at 80 bits with CRC pass 0. Then one header of each size that passes. The generator
       checks that each header meets its intended row of the outcome table.
     - header size not in the subcarriers, all-zero header passes at both sizes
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
   * - ``core_reset_pulse``
     - ``sync_ready`` and ``format_ready`` low until four sync results (one shown, three
       queued) and three format words (one shown, two queued) wait, with the flag, refinement
       and header counts read. Then ``core_rst_n`` low at one edge. After the settings load
       both readies rise, and two packets and two headers follow. Only their words may leave,
       and the counters hold only what came after the reset.
     - reset of one domain alone

The review finding on the floorplan regions is a layout matter and has no bench run. Every run
that has headers to which the latency bound applies prints ``FIGURE header_latency``, and every
run with a timed refinement prints ``FIGURE search_cycles``.

Headers that pass at both sizes
-------------------------------

A decode at the wrong size passes its 16-bit CRC by chance. We searched the model for such
headers (``tests/gen_cases.py --search-both-pass N``). Draw i of a size is a random header
from the seed [7001, size, i], and its 196 coded LLRs on the clean channel of ``header_size``
(gain 1 on antenna 0, no noise, LLR +22 or -22 at the reset shift) are decoded at the other
size. Of 262,144 draws of each size, 4 of the 80-bit headers passed at 40 bits (the first is
draw 2429) and 3 of the 40-bit headers passed at 80 bits (the first is draw 15249), about one
in 2^16. ``header_size`` sends both first draws. In each, the decode at the wrong size shows
frozen disagreements, so the comparison reports the size sent with the right header bits.

An all-zero header passes at both sizes, because both sizes map it to the all-zero codeword.
On the clean channel both decodes have no disagreements and the same minimum magnitude, so
the tie gives 40 bits for either size sent. Through noise the two decodes differ, and the
generator draws all-zero headers (seed [7001, 0, i], -1 to 6 dB) until it has one in which
the disagreements decide for each size and one in which the minimum magnitude decides for
each size. It finds all four within a few hundred draws.

Figures
-------

- ``header_latency`` is the worst latency in ``core_clk`` cycles, from the edge that accepts the
  last subcarrier of a header to the cycle in which its format word leaves with
  ``format_ready`` high, over the headers that Header timing counts. The bench also prints
  the worst of each case.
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

All seventeen runs pass at 0.909 ns on the RTL with the score margin of the wrap rule in the
integer offset search, as run by the sign-off command's bench, coverage and mutant checks, and
they pass again with the gated SRAM wrappers (Coverage and mutants). The runs together take
about 10 seconds of wall time. The refinement is two cycles longer than before, in the choice
of k. The model counts them among the cycles outside the search, so ``search_cycles`` stays at
516.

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
     - 3,503
     - 4
     - 31
     - header_latency 422, dropped_samples 0, search_cycles 516
   * - ``core_reset``
     - 3,359
     - 565
     - 2
     - 4
     - header_latency 422, search_cycles 516
   * - ``cfg_reset``
     - 4,200
     - 904
     - 2
     - 8
     - header_latency 388, search_cycles 516
   * - ``header_framing``
     -
     - 2,686
     -
     - 17
     - header_latency 422
   * - ``stf_timing``
     - 9,540
     -
     - 15
     -
     - search_cycles 516
   * - ``offsets``
     - 14,480
     -
     - 24
     -
     - search_cycles 516
   * - ``latency``
     -
     - 9,266
     -
     - 82
     - header_latency 422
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
     - header_latency 422
   * - ``commit_clear``
     - 880
     - 566
     - 2
     - 5
     - header_latency 382, search_cycles 516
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
     - header_latency 388
   * - ``empty_header``
     -
     - 1,017
     -
     - 9
     - header_latency 422
   * - ``header_size``
     -
     - 1,921
     -
     - 17
     - header_latency 422

The latency by case, as the bench prints it:

.. list-table::
   :header-rows: 1

   * - run
     - alone
     - behind a decode
     - third in a row
   * - ``workload``
     - 391 (18 headers)
     - 422 (10)
     - 422 (3)
   * - ``latency``
     - 391 (53)
     - 422 (21)
     - 422 (8)
   * - bound
     - 395
     - 625
     - 625

The worst figure, 422 cycles in ``workload`` and ``latency``, is that of a header behind a
decode, and the third header of every triple gives the same. Its pass opens at the previous
decode start and runs at two cycles a data subcarrier, so its last subcarrier comes 311 cycles
after that start in every such case, against the least 108 of the specification. The word
follows (D2 + 2) + (D2 + 3) = 733 cycles after that start, which leaves 422. A header behind
a decode waits exactly as long as the third of three, because the descriptor gate holds both to
the same decode start. Back to back, exactly 4 transfers of the next header go in before the
previous decode starts. The worst lone header takes 391 cycles against 395.

The runs also passed from random start states (the simulator's random reset of every variable,
seeds 1 to 3). The unit benches pass on the same RTL: ``tests/unit/header`` (runs random1 to
random3, stall and free, with corrupt failing as it must) and ``tests/unit/polar`` (seeds 1 and
7, and the PE bench). The decoder bench now also holds a read of an unused word requested
through each idle decode and counts the denied grants, which must equal the model's 72 cycles
of the combined schedule, with a longest run of 8.

One-edge resets
~~~~~~~~~~~~~~~

A reset pin sampled low at edge t alone is sampled high again at t+1, so the port flops of its
domain run again at edge t+3, the edge at which the logic behind them is reset. At that edge
they must load nothing that the logic held before the reset. Two checks cover it.

``core_reset_pulse`` closes the core ports over four waiting sync results and three waiting
format words (see Runs). The bench keeps a header record for every last subcarrier that the
vectors mark and takes the format words against these records in order. The generator
therefore leaves the ends of the three lost headers unmarked, so that the first header after
the reset meets the first record. The run passes with 3,280 samples, 565 transfers, 2 sync
words, 2 format words and ``header_latency`` 388, in about 0.2 s when built as at the top of
this chapter. It also passes in the four-state simulator with seeds 1 to 3, from three random
start states and in ``make check-idle-reads`` (now 54 runs, all passing).

The register file unit bench (``tests/unit/regs``) has a section for the register port. A
``COMMIT``, a ``CLEAR`` and reads of ``STICKY``, ``FLAG_COUNT`` and ``DROPPED_SAMPLE_COUNT`` are
each first sampled at cfg edge t0, and ``cfg_rst_n`` is low at edge t0+1 alone, at a random
point in the cycle. The crossing's done then arrives at edge t0+4, where the cfg logic is reset.
The master holds ``reg_req`` for 14 to 24 cycles after every acknowledge. The bench checks:

- no ``reg_ack`` up to edge t0+4, and exactly one acknowledge, by edge t0+16;
- the read data of that acknowledge against the events pulsed before the request;
- for a commit, shadows equal to the cfg reset values at the acknowledge;
- for a clear, exactly one clear on the core side after the reset and none after the
  acknowledge, and a flag pulsed after the acknowledge still counted (``FLAG_COUNT`` 1,
  ``STICKY`` 0x02);
- that the pin was sampled low at edge t0+1 alone, and that the done fell at the reset edge.

Each request kind runs four trials, at random numbers of idle cycles, so the ``core_clk`` phase
differs from trial to trial. The section prints how many trials had their done at the reset
edge and fails for a kind with none. With ``make run`` (seeds 1 to 8) and in the four-state
simulator (seeds 1 and 2) every seed passes with the done at the reset edge in 20 of 20
trials. Over seeds 1 to 8 the last ``core_clk`` edge before edge t0+1 fell 1 to 893 ps before
it.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - port flops loading without ``rst_n``
   * - ``core_reset_pulse``, seeds 1 to 3, and built as at the top of this chapter
     - pass
     - fail, 7 errors
   * - ``core_reset``, ``cfg_reset``, ``ready``, ``settings_load``, seeds 1 to 3
     - pass
     - pass
   * - register file unit bench, seeds 1 to 3
     - pass, 20 of 20 trials at the reset edge
     - fail, 84 errors, 20 of 20 trials at the reset edge

The second column is an RTL copy whose ``sync_valid``, ``format_valid``, ``reg_ack`` and
``reg_rdata`` load without the ``rst_n`` term. There ``core_reset_pulse`` fails when the readies
rise:

.. code-block:: text

   ERROR at 22892.4 ns, core cycle 25156: unexpected sync result 300009effee80e76
   ERROR at 22892.4 ns, core cycle 25156: format word 0 is 0d33086129061a96d9326a16, expected 0c5f4fc1193f49e2f87477d5
   ERROR at 22892.4 ns, core cycle 25156: format word with no header sent for it

The sync word (stream 6) is the first of the three results queued behind the one shown before
the reset, and the format word is that of the second lost header, the first queued. In the
unit bench every trial of every kind fails, with lines such as:

.. code-block:: text

   COMMIT: reg_ack at edge t0+4, before the cfg reset has ended
   COMMIT: acknowledge 2 at edge t0+16, the first was at t0+4
   at the acknowledge of a commit held over a cfg reset: shadow 7 is 00000001, expected 0000000e
   CLEAR performed again after its acknowledge (1 more)
   flag counter 0 after a CLEAR held over a cfg reset, expected 1

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each check added for blind decoding or for one-edge resets was seen to fail on a bad input.
The vector, bench and RTL copies were made outside the repository.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - model word against the outcome table (generator)
     - model copy that reports 80 bits whenever that size passes
     - ``header_size`` stops at the clean all-zero header (word ``3f83...`` where the table
       gives ``3f82...``)
   * - model word against the outcome table (generator)
     - model copy in which a size passes on its CRC alone
     - ``empty_header`` stops at the first empty block
   * - intended outcome of each ``header_size`` header (generator)
     - draw 2430 in place of 2429
     - stops: passes only at 80 bits
   * - latency bound alone
     - bound of 390 in the script
     - ``latency`` fails at 391 cycles
   * - latency bound third in a row
     - bound of 421 in the script
     - ``latency`` fails at 422 cycles
   * - third header measured in its case
     - the RTL before blind decoding, whose one decode is shorter than an intake, so no
       header waits; and a copy of the vectors that marks the first header as third
     - ``latency`` fails: the third headers are measured as alone
   * - spacing behind the previous decode start
     - least spacing of 312 in the script
     - ``latency`` fails at 311 cycles
   * - at most 4 transfers before the previous decode start
     - RTL copy whose pass ignores ``header_waiting``; bench copy that allows 3
     - ``latency`` and ``workload`` fail with 24 early transfers; ``latency`` fails with 4
   * - held header keeps ``subcarrier_valid`` high
     - vector copy with one held transfer 50,000 cycles late
     - ``latency`` fails at that transfer
   * - held header meets ``subcarrier_ready`` low
     - RTL copy whose ready ignores the backlog and the intake stages
     - ``latency`` fails (with the data checks)
   * - descriptor in the first cycle after a reset
     - vector copy whose entry takes the earlier reset
     - ``cfg_reset`` fails: not offered in the first cycle
   * - decode timing given by the script
     - script copy without it
     - ``header_size`` fails
   * - descriptor gate (header unit bench)
     - RTL copy whose pass ignores ``header_waiting``
     - stall run fails: a block starts while a header waits
   * - a header waits in the stall run (header unit bench)
     - the check applied to random1, where no header waits
     - fails
   * - llr_ram0 cycles of a decode (decoder unit bench)
     - RTL copy whose reads run to the end of each memory step
     - fails with 123 cycles and a run of 11
   * - ``header_waiting`` on an idle decoder (decoder unit bench)
     - RTL copy with ``header_waiting`` held high
     - fails
   * - wrap packets of ``offsets`` (bench)
     - release 1.1's ``refine_offset_search`` and ``refinement``
     - ``offsets`` fails with unexpected words from streams 5 and 7, the two that need +3 and
       -3 (and with every timed search at 514 cycles)
   * - packet of ``offsets`` refused by theta (bench)
     - RTL copy with ``WRAP_MARGIN`` = 65,536, so that theta admits -3 and +3 everywhere
     - ``offsets`` fails with an unexpected word from stream 13
   * - intended shift of each wrap packet (generator)
     - model copy with ``WRAP_MARGIN`` = 65,536
     - stops at stream 15, whose theta then admits both -3 and +3
   * - packet of ``offsets`` refused by the score margin (bench)
     - RTL copy of the wrap rule without its score margin
     - ``offsets`` fails with an unexpected word from stream 15, which takes -3, and the
       model's word for it never arrives
   * - nothing from before a one-edge core reset leaves the sync and format ports (bench)
     - RTL copy whose ``sync_valid`` and ``format_valid`` load without ``rst_n``
     - ``core_reset_pulse`` fails with an unexpected sync word and a lost header's format word
       in place of the first new one (7 errors)
   * - one acknowledge after a one-edge cfg reset at a crossing's done (register file unit
       bench)
     - RTL copy whose ``reg_ack`` and ``reg_rdata`` load without ``rst_n``
     - every trial fails, acknowledged at t0+4 and again at t0+16 (84 errors a seed)
   * - done at the cfg reset edge (register file unit bench)
     - bench copy that lowers the pin one cycle later
     - fails with 0 of 20 trials at the reset edge, and with the pin not sampled low at t0+1
       alone

The checks from before blind decoding were seen to fail as follows. With one expected sync bit,
format bit, timing constant or drop count changed in a copy of the vectors, the run fails with
that mismatch. A bench copy with a 300-cycle latency bound fails ``latency``. Single changes to
a copy of the RTL before blind decoding failed these runs:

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

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

The sign-off command's lock, design, bench, coverage and mutant checks (``make bench``) pass on
the RTL with the gated SRAM wrappers, with the twelve runs of the bench and all seventeen for
coverage and mutants. With three threads they take 11 minutes, 8 of them for the mutants. Coverage is 99.7% of lines (1,653 of 1,658) and 98.8% of branches (806 of 816), and every
line and branch of the integer offset search is reached. What is not
reached is saturation that the input formats cannot produce (the clamps of P in the autocorrelator,
an 8-bit LLR of -128), the abort branches of rate recovery (see mutant 6 below), its handover
waiting for a decoder that does not take the region at once, which the descriptor gate leaves no
case for, the default of the refinement's state machine and the scan bypass of the reset
synchronizers.

.. list-table::
   :header-rows: 1

   * - draw
     - bar
     - second review's RTL
     - blind decoding
     - wrap rule
     - score margin
     - SRAM clock gates
   * - all modules
     - 26 of 30
     - 27 (90%)
     - 26 (86.7%)
     - 26 (86.7%)
     - 26 (86.7%)
     - 26 (86.7%)
   * - control logic
     - 14 of 20
     - 20 (100%)
     - 20 (100%)
     - 20 (100%)
     - 20 (100%)
     - 20 (100%)

Four mutants of the draw over all modules survive, the same four as in release 1.2. Two are
equivalent, mutant 8 moves only cycles that the specification leaves free, and mutant 20 moves
an update by half a cycle, which a simulation without delays cannot see. The command's proof
does not settle any of them in its time limit, so they count as survivors. No new case can
catch them, and none was added. The refinement's ``offset`` register loading in every cycle
but the one with ``offset_done`` (mutant 114 of an earlier draw) is no longer drawn, and the
argument for it stands below.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test at the ports reaches it
   * - 6
     - ``read_abort`` of ``header_combiner`` never loads
     - The intake writes the abort bit of an event only together with its start bit, so
       ``llr_abort`` is never high without ``llr_start``. In ``rate_recovery``,
       ``abort_block`` (``llr_abort``, ``llr_ready``, state ``COLLECT``) then implies
       ``start_block``, which wins over it in the state and the slot's busy bit and does the
       same to the merge registers. ``take`` needs a data event, which never carries the
       abort. The mutant is equivalent from any start state, the abort path is redundant, and
       its branches are the ones that coverage never reaches.
   * - 8
     - the decoder's memory reads run to the end of every memory step (``cycle < reads`` stuck
       at 1)
     - The extra reads take ``llr_ram0`` from rate recovery in the last three cycles of every
       stage-8 and stage-6 step. Before the last subcarrier of the next header they stall its
       merges, its pass and then its intake, and latency counts from the last accepted
       subcarrier, so it only falls. In a copy of the RTL with this change all seventeen runs
       pass in ``make check-idle-reads``, and the worst latency behind a decode falls from 422
       to 393 cycles, because those headers end 29 cycles later. After the last
       subcarrier the change can hold the last merges by 3 cycles at most. The last read that
       it adds is in cycle 356 of the combined schedule (D2 = 364), where the decoder's own
       last ``llr_ram0`` read is in cycle 353, and the front end of a header has 27 cycles
       plus the decoder's denied cycles (Header front end and rate recovery, Latency), of
       which the RTL uses 12 to 24. A directed trial of 20 header pairs, each second header
       ending 2 to 40 cycles past a least spacing of 338 after the first decode start, where
       the bound of 395 holds whichever decode start decides, gave 384 cycles on the RTL and
       388 with the change. It was not kept. The decoder unit bench counts the denied grants
       of each decode against the model's 72 and fails on this change with 123.
   * - 9
     - ``value > 2047`` becomes ``value > 2046`` where the normalized P saturates
     - Only a value of 2047 takes the other branch, and both branches give 2047 for it, so the
       mutant is equivalent. The packets of ``stf_timing`` whose P reaches exactly 2048 and
       -2048 take both saturations.
   * - 20
     - clock inverted at the decoder's partial-sum clock gate
     - The partial sums then change at the falling edge of their clear and decision cycles,
       with the same next value. No register loads from the slice in those cycles, and the
       next step reads it after the following rising edge. The update only moves by half a
       cycle, which a simulation without delays cannot see at the ports. The decoder unit
       bench binds a check to every clock gate that its gated clock rises only while the
       clock is high, and fails on this change at the first decision.
   * - 114 (earlier draw)
     - the refinement's ``offset`` register loads in every cycle except the one with
       ``offset_done``
     - The offset search takes sums only in the integer step, so its result stands from
       ``offset_done`` until the next refinement. The register takes it one cycle later, long
       before the result word is formed at the end of the timing search.

The decoder unit bench catches mutants 8 and 20, but it cannot stand as an extra bench of the
sign-off, so the sign-off's figure does not count them. It breaks two of the sign-off's bench
rules:

- An extra bench must be a bench of the same top. The unit bench drives ``polar_decoder``
  alone, not ``tarland_sync``.
- A bench must not reach inside the design. The unit bench binds its gated-clock check into
  every ``clock_gate`` instance, and that check is what catches mutant 20.

The SRAM clock gates add no expression to the draw, since each gate takes the wrapper's own
enable net. They add seven instances in which the draw can invert the clock at the gate's CLK
pin (``clock_gate.sv`` line 9, which also gave mutant 20). On a macro's gate that inversion
clocks the macro at the falling edge, so the data of one read is overwritten by the next read
before it is taken. A copy of ``sram_64x256`` with that inversion fails the ten runs with
headers on their format words. A change
that opens a gate in idle cycles, such as SE stuck at 1, changes only the macro's clock pin
while ``ce_in`` is low. The command sets such mutants aside by its rule for a RAM's idle pins,
or for a gate's test pin held at 0 by ``[[inserted]]``, and ``make check-idle-reads`` counts
those edges. In this draw the command set aside mutant 107 (``rr_request`` stuck at 1 at the
decoder, whose gate then opens for reads that nothing uses) and caught mutant 29 (``write``
inverted at the ``we_in`` pin of ``lag_ram1``). A second draw (``--seed 2``) caught 26 of 30
over all modules and 16 of 20 in the control logic. None of its seven survivors lies in a
wrapper or a gate, and its one gate mutant (``stage[7]`` inverted at ENA of the correlator's
``metric_gate``) was caught by ``commit_clear``. Its survivors were not analysed, because only
the default draw counts at a release.

SRAM clock gates
----------------

Each SRAM wrapper clocks its macro through an integrated clock gate (``access_gate``, cell
``ICGx1_ASAP7_75t_R``). Its ENA is the wrapper's ``enable``, the net that also drives
``ce_in``, and its SE is ``scan_enable``. The gate's latch is open while the clock is low and
holds ENA through the high phase, so a rising edge reaches the macro exactly when ``enable`` was
high before that edge. With ``scan_enable`` low every access edge is kept, and only the idle
edges are removed. At an access edge the macro sees the same pins and the same contents as with
the ungated clock, and an idle edge writes nothing, so every access gives the same result as in
release 1.2. The only difference is the read data after an idle edge, which the kit's views and
our models leave undefined and which the gated macro holds. The gated design therefore gives
release 1.2's outputs as long as no read result is used after an idle edge.

``make check-idle-reads`` tests both parts in four-state simulation, on every run of the bench
and the extra bench:

- With the wrappers of ``rtl/``, every macro must see an edge in each cycle that accesses it and
  in no other. A counter bound into each macro model (``tests/four_state/sram_edges.sv``)
  compares its edges with the core clock edges at which ``ce_in`` is high.
- With release 1.2's wrappers, every idle edge leaves the read data unknown, and every run must
  still pass with no unknown bit at the outputs. The wrappers are taken from commit fe3ec88
  into ``build/idle_reads`` when the check runs, each with an unused ``scan_enable`` port added,
  since the parents now connect one.
- An unknown that reaches an ``if`` or ``case`` condition takes one branch without showing at
  the outputs. The third set therefore runs release 1.2's wrappers with copies of the models
  that give random data after an idle edge (``scripts/random_idle_reads.py``), and every word
  must still match.

The bench compares format words and register reads with ``!=``, and an unknown bit passes that
comparison. The check therefore binds its own monitor of the outputs
(``tests/four_state/port_unknowns.sv``), which fails a run on an unknown control output, on
unknown data with its valid, and on any unknown ``reg_rdata`` bit. A run passes when it ends in
BENCH PASS with no unknown output, and with release 1.2's wrappers only when some macro saw an
idle edge.

All 54 runs pass, in about 20 seconds together with four threads, and every figure is the same
in the three sets. In ``workload`` the edges are as follows:

.. list-table::
   :header-rows: 1

   * - macro
     - access edges, every set
     - idle edges, release 1.2 wrappers
     - idle edges, ``rtl/``
     - share of cycles accessed
   * - ``lag_ram0``
     - 47,488
     - 86,667
     - 0
     - 35.4%
   * - ``lag_ram1``
     - 46,592
     - 87,563
     - 0
     - 34.7%
   * - ``capture_ram0``
     - 704
     - 133,451
     - 0
     - 0.5%
   * - ``capture_ram1``
     - 704
     - 133,451
     - 0
     - 0.5%
   * - ``subcarrier_ram``
     - 7,006
     - 127,149
     - 0
     - 5.2%
   * - ``llr_ram0``
     - 5,927
     - 128,228
     - 0
     - 4.4%
   * - ``llr_ram1``
     - 2,449
     - 131,706
     - 0
     - 1.8%

The counts run from the end of the first resets to the end of the run, which is not the window
of the power figure.

The check was seen to fail on two bad inputs, given through ``IDLE_READS_REPLACE``:

- A copy of ``sram_64x256`` whose gate has SE tied high passes every word, but all seventeen
  runs with the wrappers of ``rtl/`` fail on the edge count (128,228 idle edges at ``llr_ram0`` in
  ``workload``).
- A copy of the ``fakeram7_128x64`` model whose reads of odd addresses give unknown data fails
  the ten runs with headers in each of the three sets. In ``header_size`` the monitor reports
  all 17 format words as unknown, and the bench's own comparison only 7 of them.

The runs show the rule only for their own traffic, and the argument above covers the rest. In
scan shift the gate passes every edge, and the scan shift check covers that mode.

Spare cells
-----------

``scripts/spare_table.py`` reads a DEF with the LEFs of the kit and the SRAMs, writes the spare
table and checks the spares against the spare plan. It finds the spares by name alone:
``spare_c<NNN>_<type>``, where NNN is the three-digit cluster number and the type word is one of
the table below or ``tie``. An instance that begins with ``spare_`` in any other form fails the
check, since no functional instance may carry that prefix.

.. list-table:: Spare types
   :header-rows: 1

   * - type word
     - master
   * - ``inv2``, ``inv4``
     - ``INVx2_ASAP7_75t_R``, ``INVx4_ASAP7_75t_R``
   * - ``buf2``, ``buf4``
     - ``BUFx2_ASAP7_75t_R``, ``BUFx4_ASAP7_75t_R``
   * - ``nand2``, ``nor2``
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
   * - ``aoi22``, ``oai22``, ``ao22``
     - ``AOI22x1_ASAP7_75t_R``, ``OAI22x1_ASAP7_75t_R``, ``AO22x1_ASAP7_75t_R``
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_R``
   * - ``dff``
     - ``SDFHx1_ASAP7_75t_R``
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_R`` or ``TIEHIx1_ASAP7_75t_R``

We use these definitions:

- A spare is *free* when every input is on its cluster's tie net (``spare_c<NNN>_low``) and its
  output drives nothing. For a spare flop the inputs are D, SI and SE, and CLK is judged apart.
  Any other spare is *used* and counts as logic. A tie cell is free while its net reaches only
  its own cluster.
- A cluster is *full* when its free spares hold every type of the plan (the eleven types above,
  ties aside).
- *Logic cells* are the placed cells of the kit's core class, taps, fill, decap and tie cells
  aside, used spares included and free spares left out. SRAMs are not logic cells.
- The distance from a logic cell to a full cluster is the Manhattan distance from the centre of
  the cell to the centre of the farthest free spare of that cluster, so that every type lies
  within it. The figure is the largest, over the logic cells, of the distance to the nearest full
  cluster.
- The centre of a cluster is the median of its cells' centres in x and in y, so that one moved
  cell does not drag the centre with it.

Every item below fails the check:

- a spare whose master is not that of its type word, or whose placement status is not FIXED;
- a cluster without one of the eleven types or without its tie cell;
- a spare whose centre lies more than 6 um, Manhattan, from its cluster's centre;
- an input of any spare, free or used, that is floating or on a net that nothing drives, or that
  is on the tie net of another cluster;
- a tie net of a cluster with free spares that is not driven by exactly one TIELO or TIEHI cell;
- a spare flop whose CLK does not lead back to the port ``core_clk`` through buffers and an even
  number of inverters, such as a pin that is floating, tied, behind a clock gate or on
  ``cfg_clk``;
- with ``--bar``, a logic cell farther from every full cluster than the bar, or no full cluster;
- with ``--reference`` (a spare table), a spare of the table that is missing, has another master
  or stands at another location, and a spare that the table does not hold;
- a DEF or table that cannot be read, a COMPONENTS or NETS section whose count differs from the
  entries read, a master without a LEF, and a DEF with no spare at all.

The bound of 6 um comes from the cluster content. The eleven spares and the tie cell are 5.56 um
wide together, so a cluster laid out in one row has its farthest cell centre less than 3 um from
the median, and less again in two or three rows. A spare moved by more than about 9 um is
therefore always caught. A smaller move is seen in the distance figure, which is computed on the
cells as they stand, and in the ECO variant the reference table catches any move.

The table holds one line a spare (instance, master, DEF location in um, cluster, free or used)
under two comment lines that name the DEF and the command that wrote it. The report gives the
free and used spares of each type, the number of full clusters and the largest distance with its
cell and cluster.

.. list-table:: Targets
   :header-rows: 1

   * - target
     - DEF
     - output in ``build/flow/VARIANT/checks``
   * - ``make check-spares``
     - ``SPARE_DEF``, by default the routed ``6_final.def``, with the bar ``SPARE_BAR`` (20 um
       unless set empty) and the reference ``SPARE_REFERENCE`` when set
     - ``spares.txt``, ``spare_table.txt``
   * - ``make check-spares-cts``
     - the DEF after the clock tree (``build/flow/VARIANT/export/cts.def``), with the bar
     - ``spares_cts.txt``, ``spare_table_cts.txt``
   * - ``make spare-table``
     - as ``check-spares``, and only after it passes
     - the committed table, ``SPARE_RECORD`` (``runs/spare-table-1.5.txt``)

``make signoff`` runs ``check-spares`` among the project checks, and ``make ci`` runs
``check-spares-cts`` after ``equiv-cts``, since CI builds no routed layout. The ECO variant is
judged with ``SPARE_BAR=`` and ``SPARE_REFERENCE`` set to the release layout's table, which reports the
distance and the free spares by type without holding the bar.

Test layouts
~~~~~~~~~~~~

Until the flow places spares, the check was run on test layouts made in the build folder. An
odb script read release 1.3's routed DEF and its DEF after the clock tree, put 123 clusters by
the naming conventions on a 15 um grid into free row space near each grid point (fill taken out
under them), tied every spare input to its cluster's TIELO, hung each spare flop on the nearest
leaf net of the ``core_clk`` tree and wrote a DEF and a netlist. The figures below belong to these
test layouts and not to release 1.4.

.. list-table::
   :header-rows: 1

   * - test layout
     - spare cells
     - full clusters
     - logic cells
     - largest distance
     - median distance
     - time
   * - release 1.3 routed, with spares
     - 1,476 (1,353 spares, 123 ties)
     - 123
     - 46,988
     - 16.25 um
     - 8.1 um
     - 6.6 s
   * - release 1.3 after the clock tree, with spares
     - 1,476
     - 123
     - 46,441
     - 16.25 um
     - 8.1 um
     - 3.2 s

Both pass with ``--bar 20``. A first test layout with a 17 um grid hung each spare flop on the
clock net of its nearest register. The check failed it on 45 spare flops behind clock gates or
on ``cfg_clk`` (``FAIL: spare_c006_dff/CLK is not clocked from core_clk: gated by
refine.u_cordic.u_clock_gate.gate``) and on the bar (``FAIL: 9 logic cells lie more than 20 um
from a full cluster, the farthest 21.06 um``). Release 1.3's own routed DEF fails with ``FAIL: no
spare cells found``.

A copy of the routed test layout with ``spare_c040_buf4/A`` moved from its tie net to a
functional net, checked as the ECO variant against the table of the test layout, passes with
1,352 free and 1 used spare and 122 full clusters.

First flow run with spares
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first flow run that places spares (commit 43ad6e6, 125 clusters) was exported to DEF after
placement, after the clock tree and after routing, before the recovery stage, and checked with
``make check-spares SPARE_DEF=...``. Every DEF passes with ``--bar 20``, every spare free.

.. list-table::
   :header-rows: 1

   * - stage
     - spare cells
     - full clusters
     - logic cells
     - largest distance
     - median distance
   * - placement
     - 1,500 (1,375 spares, 125 ties)
     - 125
     - 45,156
     - 14.31 um (``rebuffer1101``, to ``c079``)
     - 7.7 um
   * - clock tree
     - 1,500
     - 125
     - 46,252
     - 14.58 um (``rebuffer3355``, to ``c079``)
     - 7.7 um
   * - routing
     - 1,500
     - 125
     - 46,510
     - 14.58 um (``rebuffer3355``, to ``c079``)
     - 7.7 um

``check-floorplan`` on the placed DEF and ``check-routed`` on the routed DEF pass with 1,500 spare
instances left out of the chains, 125 of them flops. ``check-scan-shift`` on the routed netlist
passes with 8,819 scan flops on the eight chains, 125 spare flops left out and no wrong bit. The
netlist was written by the export of the routed database, which keeps the LVT and SLVT fill and
decap cells. The trace refuses them (``no cell model for DECAPx10_ASAP7_75t_L, ...``), so they
were taken out of a copy first. The flow's final netlist needs no such step, since release
1.3's ``6_final.v`` traces as it is. The final layout, after
recovery and fill, was not yet built when these notes were written.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each damaged copy was made from the routed test layout (``build/test/final_spares.def``) by an
edit of the DEF text, and checked with the command given.

.. list-table::
   :header-rows: 1

   * - bad input
     - command
     - failing line
   * - ``spare_c040_nand2`` moved 20 um east
     - ``make check-spares SPARE_DEF=build/test/bad/moved.def``
     - ``FAIL: spare_c040_nand2 lies 20.41 um from the centre of cluster c040 (113.56, 58.05),
       more than 6 um``
   * - ``spare_c040_nand2/A`` taken off its tie net, left floating
     - ``make check-spares SPARE_DEF=build/test/bad/floating.def``
     - ``FAIL: spare_c040_nand2/A is floating``
   * - ``spare_c040_nand2`` moved 0.216 um (4 sites) east, inside its cluster
     - ``make check-spares SPARE_DEF=build/test/bad/nudged.def SPARE_BAR=
       SPARE_REFERENCE=build/test/final_spares.table``
     - ``FAIL: spare_c040_nand2 stands at (113.616, 57.510), the reference at (113.400,
       57.510)``
   * - ``spare_c000_dff/CLK`` moved onto its tie net
     - ``make check-spares SPARE_DEF=build/test/bad/clock_tied.def``
     - ``FAIL: spare_c000_dff/CLK is not clocked from core_clk: tied by spare_c000_tie``
   * - the first 30 MB of the DEF, cut inside the NETS section
     - ``python3 scripts/spare_table.py --def build/test/bad/truncated.def --lefs ... --bar 20``
     - ``FAIL: no NETS section``

Every run exits 1 with ``spare check FAIL`` as its last line, and ``make`` stops on it.

The check learned the seven types of the second spare plan (``buf3``, ``nand3``, ``nor3``,
``aoi21``, ``oai21``, ``maj``, ``xnor2``; physical design notes, Spare cells). It was run again on
the routed DEF of run ``leaf-sizes-45`` (66 clusters of 18, record ``power-1.4``), where it passed
with 1,188 free spares and every logic cell within 18.52 um of a full cluster, and on two copies
damaged by an edit of the DEF text:

.. list-table::
   :header-rows: 1

   * - bad input
     - failing lines
   * - ``spare_c030_maj`` moved 20 um east
     - ``FAIL: spare_c030_maj lies 19.73 um from the centre of cluster c030 (105.27, 73.04), more
       than 6 um`` and ``FAIL: 519 logic cells lie more than 20 um from a full cluster, the
       farthest 26.24 um``
   * - ``spare_c030_nand3/A`` taken off its tie net, left floating
     - ``FAIL: spare_c030_nand3/A is floating`` and ``FAIL: 816 logic cells lie more than 20 um
       from a full cluster, the farthest 29.19 um``

With one cluster no longer full, cells around it are farther than 20 um from the next full
one, since the second plan's clusters stand 16 um apart.

Not checked by the spare check: dont_touch, which the DEF does not carry; whether a spare lies
under an SRAM halo or pin channel (the floorplan check keeps every cell out of the keep-out, and
sign-off's placement check finds overlaps); the skew that spare flops add, which ``check-clocks``
reports; the polarity of a TIEHI against the cells it ties.

Scan chains with spares
-----------------------

Spares are made after the chains are stitched, so spare flops are on no chain and their SE is
tied. The chain checks of ``check-floorplan`` and ``check-routed`` (``scripts/check_floorplan.tcl``)
and the trace of ``check-scan-shift`` and the views (``scripts/scan_chains.py``) leave out exactly
the instances of the spare table. The Tcl check lists them by ``scripts/spare_table.py --names``
on the same DEF, and the trace imports the same naming rule, so neither keeps a rule of its own.
A spare flop found on a chain fails both, and every functional scan flop must still be on exactly
one chain with its SE on ``scan_enable``. A layout without spares is checked as before. On
release 1.3's routed DEF ``check-routed`` passes with ``0 spare instances left out of the
chains``, and on the test layouts every check passes with the 8,819 functional scan flops on
their eight chains and 123 spare flops left out. ``check-scan-shift`` on the routed test netlist
shifted all eight chains with no wrong bit.

Each check was seen to fail on a functional register taken off its chain. The copy reconnects
SI of ``capture_store.abort_queue[1]$_DFF_P_`` (chain 2) to ``spare_c054_low``, the tie net of
its nearest cluster. ``FLOORPLAN_DEF`` and ``ROUTED_DEF`` name a DEF for the two floorplan
targets, and ``SCAN_NETLIST`` the netlist for the scan shift.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - failing lines
   * - ``check-floorplan``, copy of the test layout after the clock tree
     - ``make check-floorplan FLOORPLAN_DEF=build/test/bad/register_off_chain_cts.def``
     - ``FAIL: chain 2: 0 scan links after capture_store.word\[2\]\[0\]$_DFFE_PP_`` and
       ``FAIL: 793 scan flops are in no chain, such as
       capture_store.abort_queue\[0\]$_DFF_P_``
   * - ``check-routed``, copy of the routed test layout
     - ``make check-routed ROUTED_DEF=build/test/bad/register_off_chain.def``
     - the same two lines
   * - ``check-scan-shift``, copy of the routed test netlist
     - ``make check-scan-shift SCAN_NETLIST=build/test/bad/register_off_chain.v``
     - ``FAIL: capture_store.abort_queue[1]$_DFF_P_/SI is driven by cell spare_c054_tie, not
       by a chain``, then ``SCAN SHIFT FAIL: 1 of 8 chains`` with 554 wrong bits on chain 2

A spare flop on a chain was shown the same way. In a second copy the SI of ``spare_c000_dff``
moves from its tie net to ``_05498_``, the chain link into
``capture_store.abort_queue[1]$_DFF_P_``.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - failing line
   * - ``check-routed``
     - ``make check-routed ROUTED_DEF=build/test/bad/spare_on_chain.def``
     - ``FAIL: spare flop spare_c000_dff/SI hangs on the chain after
       capture_store.word\[2\]\[0\]$_DFFE_PP_``
   * - ``check-scan-shift``
     - ``make check-scan-shift SCAN_NETLIST=build/test/bad/spare_on_chain.v``
     - ``FAIL: spare flop spare_c000_dff/SI hangs on the chain after
       capture_store.word[2][0]$_DFFE_PP_``. The shift itself passes, because the spare only
       listens on the link, so the trace alone fails the check.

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

- The rule that ``subcarrier_ready`` follows the read-back backlog is checked through the data
  and through the count of transfers that go in before the previous decode starts, not cycle
  by cycle, since the backlog is not visible at the ports.
- The decode start is taken from the format word and the specification's D2 + 3, not seen at
  the ports, so the spacing checks hold the design to that figure as well. They are skipped
  where ``format_ready`` was low in the 800 cycles before the word.
- A descriptor offered in the first cycle after a core reset of one cycle can be taken before
  the synchronized reset closes the port, and is then lost with its block. The specification
  allows this, and the model cannot say in which cycle it happens, so no run offers one there.
- A clear or a status read that meets an event at one edge, saturated counters and the count
  wrap at 2^24 are not reached.
- Reset pulses of both domains together are not run, and every run uses the specified clock
  periods only.
- Acknowledge times right after a reset are bounded from above only.
- In simulation at the specified periods a crossing's done always arrives at edge t+4, so the
  unit bench never meets an acknowledge at t+5 or a done at t0+5 after a one-edge cfg reset.
  The top-level register driver lowers ``reg_req`` at once after the acknowledge, so the
  one-edge cfg reset at a done is checked in the unit bench only.
- The scan ports are held at 0 and ``scan_out`` is not checked.
- The runs have not been repeated on the synthesized or routed netlist by the commands of this
  chapter. The sign-off command's gate-level check runs the twelve runs of the bench on both
  netlists. ``make check-idle-reads`` repeats all eighteen in four-state simulation.
- A stream that loses more than 15 samples in a row at a full FIFO, a flag refused because its
  stream is disabled in the flag's own cycle, and two capture aborts in one cycle are not
  reached at the top level. The sync-front unit bench reaches the first and the last. In the
  second case the model takes a slot and aborts it a cycle later, where the RTL refuses the
  flag at once. The counts agree, but the abort event is one cycle apart.
