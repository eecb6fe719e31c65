Header front end and rate recovery
==================================

The header front end takes the header blocks that the demodulator returns on the
``subcarrier_`` port, frames them by a marker in the descriptor, estimates the channel on each
antenna, combines the antennas and forms 6-bit LLRs. The block cannot know the header size,
so rate recovery undoes the polar rate matching of both sizes and places 256 LLRs of 8 bits
into each of two channel regions of ``llr_ram0``, one for each size, for the decoder.
There are two units:

- ``header_intake`` holds the port flops, ``subcarrier_ram`` and the read-back pass, the
  combiner and the LLR mapping. Inside it, ``header_framer`` frames and writes the RAM,
  ``header_reader`` reads it back, ``header_combiner`` and ``llr_mapper`` do the arithmetic, and
  ``header_event_fifo`` queues block starts and LLR pairs for rate recovery.
- ``rate_recovery`` presets both regions of a slot and merges the LLRs into them through the
  decoder's memory arbiter, then hands the slot over.

The models in ``model/tarland_model/header.py`` and ``rate.py`` are bit-exact for everything
given here. The cycle figures are measured on the RTL.

Transfers
---------

A header block is 113 transfers: a descriptor, 14 DMRS subcarriers and 98 data subcarriers.
Subcarrier transfers carry both antennas.

.. list-table:: Descriptor
   :header-rows: 1

   * - bits
     - field
   * - ``[4:0]``
     - stream tag, passed to the decoder as ``region_tag``
   * - ``[5]``
     - ignored. It was the header size, and either value is accepted.
   * - ``[15:6]``
     - reserved, must be zero
   * - ``[47:16]``
     - marker, ``0x9D4E2B71``

.. list-table:: Subcarrier
   :header-rows: 1

   * - bits
     - field
   * - ``[23:12]``, ``[11:0]``
     - antenna 0, real and imaginary part, 12-bit two's complement
   * - ``[47:36]``, ``[35:24]``
     - antenna 1, real and imaginary part

A transfer *carries the marker* when bits ``[47:16]`` equal the marker. It is a *valid
descriptor* when it also has zero reserved bits. The LLR shift of a block is the ``llr_shift``
setting in the cycle in which its descriptor is accepted at the port.

Framing
-------

The framer is in one of three states. After a reset it hunts.

.. list-table::
   :header-rows: 1

   * - state
     - transfer
     - outcome
   * - hunt
     - valid descriptor
     - a block starts
   * - hunt
     - marker with nonzero reserved bits
     - discarded, ``event_descriptor_error``
   * - hunt
     - anything else
     - discarded
   * - expect (after the 113th transfer of a block)
     - valid descriptor
     - a block starts
   * - expect
     - anything else
     - discarded, ``event_descriptor_error``, hunt
   * - in a block (transfers 2 to 113)
     - no marker
     - kept as the next subcarrier
   * - in a block
     - valid descriptor
     - the block is dropped, ``event_header_cut``, and this descriptor starts a new block
   * - in a block
     - marker with nonzero reserved bits
     - the block is dropped, ``event_header_cut`` and ``event_descriptor_error``, hunt

These rules give the corner cases below. Each ends with the next valid descriptor starting a
block that decodes normally.

- A reset in the middle of a header drops the partial block without an event. The rest of that
  block is discarded in the hunt.
- A block cut short by the next descriptor is dropped and counted once.
- A descriptor with the marker and bad reserved bits is counted as a descriptor error. A
  transfer without the marker where a descriptor belongs is counted the same way.
- A data subcarrier that happens to carry the marker (a chance of 2^-32 a transfer) cuts the
  block. With zero in ``[15:6]`` it also starts a false block, which the next real descriptor
  cuts again, or which is decoded and fails its CRC.

Port and subcarrier RAM
-----------------------

``subcarrier_valid`` and ``subcarrier_data`` go straight into the port flops, and
``subcarrier_ready`` comes from a flop. Behind the port stage is one hold stage, and framing is
decided as a word leaves the port stage. Discarded transfers are never written.

The RAM is a circular buffer of 128 words. A subcarrier is written as it arrived, and a
descriptor is written as tag ``[4:0]`` and LLR shift ``[10:6]``, with bit 5 written as 0. Eight flops beside
the RAM mark which of the last eight words are descriptors, so the pass knows a word's kind
before it reads it.

The pass walks the blocks word by word, at most one word a cycle. A descriptor at a block
boundary, after the 113th word of the block before it or with no block open, is read only when
every header before it has started decoding, that is, when rate recovery holds no block
(``block_open`` low) and the decoder's ``header_waiting`` is low. A descriptor that the pass
meets inside an open block has cut that block, which will never be handed over. It is read at
once and goes to rate recovery as ``llr_abort`` with the new ``llr_start``. This keeps the
spacing below, because the cut block was itself opened only after the header before it had
started decoding. The pass then steps over
the 14 DMRS words without reading them, and before data subcarrier 7d it reads DMRS d again to load the channel
estimate. Each header thus takes 113 reads. The combiner spends two cycles on a data
subcarrier, so the pass leaves a cycle after every data read, which the intake can use.

The single port is shared as follows:

- A write and a read that meet alternate, by the last access.
- A write always wins when both intake stages are full, so the port stage can drain.

A transfer accepted while the RAM slot goes to the read-back waits in the hold stage, and
``subcarrier_ready`` is low while the two stages are both full, so no transfer is lost or
overwritten. The *backlog* is the number of accepted transfers, not yet discarded, that the
pass has not yet read or stepped over, including those in the two stages.
``subcarrier_ready`` is high in a cycle exactly when, at the end of the previous cycle, the
backlog was at most 3 and the two intake stages were not both full. A cycle with
``subcarrier_ready`` high counts as bringing a transfer whether or not ``subcarrier_valid``
was high, both for the backlog and for the port stage, which then counts as full. This keeps
``subcarrier_valid`` out of the ready logic. For example, when the port stage holds a word, the
hold stage is empty, the RAM slot goes to a read and ``subcarrier_ready`` is high with
``subcarrier_valid`` low, the word moves to the hold stage and ready is low in the next cycle. The backlog therefore never
exceeds 4, so ready is low while the pass is 4 or more words behind. The DMRS words of the
block in progress are never overwritten, and 128 words hold one block and the start of the
next.

Together with the descriptor rule above, this spaces the headers. The pass of a header opens
at the earliest in the cycle after the previous header's decode starts and takes one word a
cycle at most, and the last transfer is accepted only when 109 words have been taken. So the
last subcarrier of a header comes at least 108 cycles after the previous header's decode
starts. At the pass's real pace, two cycles a data subcarrier, the gap is about twice that.

Resets follow the Unit interfaces chapter. ``port_rst_n`` clears the port flops and
``subcarrier_ready`` at the first edge at which it is low. A transfer that completes at that
edge is lost with the block.

After a core reset the port stays closed until the register file has loaded the settings
once. The ready flop takes ``settings_loaded && rst_n`` into its input, so ``subcarrier_ready``
can first rise at the edge after the load, and the first transfer completes one edge later.
The term ``rst_n`` is needed because ``settings_loaded`` is cleared by ``rst_n``, one edge
after the port flops reset. Without it, a reset pulse of one edge would let ready rise on the
flag's old value. ``subcarrier_ready`` still comes straight from its flop, and both new terms
are flop outputs, so the port budget is not touched.

DMRS and channel estimate
-------------------------

DMRS symbol d is p_d = j^c, with c from the table, so the symbols are 1, j, -1 and -j. The
estimate h = y conj(p) is a rotation of the received DMRS by -c quarter turns and needs only
negation.

.. list-table::
   :header-rows: 1

   * - d
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - c
     - 0
     - 1
     - 3
     - 2
     - 1
     - 1
     - 0
     - 3
     - 2
     - 0
     - 3
     - 3
     - 2
     - 1

Data subcarrier k (0 to 97) uses the estimate from DMRS floor(k/7) on each antenna.

Arithmetic
----------

For data subcarrier k with received values y_0, y_1 and estimates h_0, h_1:

- z = conj(h_0) y_0 + conj(h_1) y_1
- coded bit 2k has LLR sat6(rnd(Re z, s)) and coded bit 2k+1 has LLR sat6(rnd(Im z, s))
- rnd(v, s) = floor((v + 2^(s-1)) / 2^s) for s from 1 to 31, and v for s = 0
- sat6 clamps to -32 and 31, and a positive LLR means bit 0

.. list-table::
   :header-rows: 1

   * - quantity
     - bits
     - range
   * - received part y
     - 12
     - -2048 to 2047
   * - estimate part h
     - 13
     - -2048 to 2048
   * - one antenna, Re or Im of conj(h) y
     - 25
     - magnitude at most 2^23
   * - Re z, Im z
     - 26
     - magnitude at most 2^24
   * - LLR
     - 6
     - -32 to 31

Each y part is split into a signed upper and an unsigned lower 6 bits. The first multiplier
stage registers eight 13 x 7 products, the second adds them into Re and Im of one antenna, and
a third stage adds the antennas. The eight multipliers serve the two antennas in turn, so a
data subcarrier takes two cycles. Their operands come straight from flops: the upper half of
the subcarrier word moves down for the second antenna and the two estimates swap. The mapper
shifts 2v right by s, adds one and drops the last bit, which gives the rounding above for every
s.

Rate recovery
-------------

The mother code has N = 256 bits and the coded block E = 196. The 40-bit header (K = 56) is
punctured and the 80-bit header (K = 96) is shortened, by the rule K/E <= 7/16 of the NR polar
rate matching (the contribution evaluating the NR polar coding chain, section 2). Coded bit j
sits at circular-buffer position n:

.. list-table::
   :header-rows: 1

   * - header
     - position of coded bit j
     - positions without a coded bit
     - their LLR
   * - 40 bits
     - j + 60
     - 0 to 59 (punctured)
     - 0
   * - 80 bits
     - j
     - 196 to 255 (shortened)
     - +127

Position n holds mother-code index J(n) = P(floor(n/8)) x 8 + (n mod 8), with the sub-block
interleaver pattern P of 3GPP TS 38.212, section 5.4.1.1. The 6-bit LLRs are sign-extended to
8 bits. The region layout is the one in the Unit interfaces chapter: word w holds index
16w + p in bits ``[8p+7:8p]`` and 128 + 16w + p in bits ``[128+8p+7:128+8p]``.

Every header is placed both ways, each in its own region. The two regions of a header form a
slot, and ``llr_ram0`` has two slots. The region for size code z (0 for 40 bits, 1 for 80 bits)
in slot s is words 16s + 8z to 16s + 8z + 7, and the Polar decoder and format fields chapter
gives the whole memory map.

A buffer sub-block of 8 positions maps to the 8 consecutive indices of mother sub-block
q = P(i), which lie in one word (q mod 16) / 2, lanes 8 (q mod 2) upwards, in the upper half when
q >= 16. The regions are filled as follows:

- At the block start, the 8 words of the 40-bit region are preset to 0 and the 8 words of the
  80-bit region to +127, in 16 writes.
- LLR pair k (coded bits 2k and 2k + 1) sits at buffer positions 2k + 60 and 2k + 61 of the
  40-bit layout and 2k and 2k + 1 of the 80-bit layout. Pair k completes a 40-bit sub-block
  when k mod 4 = 1 and an 80-bit sub-block when k mod 4 = 3, and in both cases the sub-block's
  8 LLRs are the pair and the 6 LLRs before it. Rate recovery therefore keeps only the last 6
  coded LLRs, set to 0 at the block start. That 0 is the punctured fill of the first 40-bit
  sub-block (buffer sub-block 7), whose positions 56 to 59 have no coded bit.
- Each completed sub-block is merged into its own region by read-modify-write: read the word,
  replace its 64 bits, write it back. The merges alternate, one every two pairs. The last pair
  (k = 97) completes one of each, and the 40-bit merge goes first. The 80-bit one, buffer
  sub-block 24, then takes coded bits 192 to 195 and +127 for its four shortened positions.
  Each layout has 25 merged sub-blocks, and its other 7 keep the preset.

Every access waits for ``rr_grant``. The write of a merge goes out in the cycle after its read,
with the word taken straight from ``rr_read_data``, so the word needs no register. If the
decoder takes ``llr_ram0`` in that cycle, the read data is lost and the merge reads the word
again. A merge finishes its write before the next one reads, so two sub-blocks of one word never
race. A header takes 116 accesses to ``llr_ram0``, and two more for every merge write that
the decoder denies.

Nonzero LLRs
------------

An empty or nearly empty header decodes to all zeros, and an all-zero block passes the CRC
with its zero initial value at both sizes. Rate recovery therefore counts the nonzero LLRs
among the 196 channel LLRs of each block, once for both sizes, as it takes them from the event queue (``llr_real`` and
``llr_imag`` of every pair, before they are placed). The 8-bit count is cleared at the block
start and held from the last pair until the next block starts, which cannot happen before the
handover. ``region_enough_llrs`` is high when the count is at least
``NONZERO_LLR_MINIMUM`` (98, in ``tarland_pkg``), and the decoder clears CRC pass for a
header without it. The count adds no cycle to the header latency, because it is complete at
the last pair and is only needed at the format word.

Slots and handover
------------------

The two slots are used in turn. Rate recovery takes a block start only when the next slot is
free, and marks it busy at once. It then presets, merges, and raises ``region_valid`` with
``region_id`` (the slot), ``region_tag`` and ``region_enough_llrs`` until ``region_accept``.
The slot stays busy until ``region_release`` names it. A block that is cut (``llr_abort``)
frees its slot, which the next block uses again. ``block_open`` is high from the block start
to the handover or the cut.

Because the pass opens a block only after the header before it has started decoding, a slot
is always free when a block starts. The slot check stays as a guard.

``llr_ready`` covers all three events from the intake: ``llr_start``, ``llr_valid`` and
``llr_abort``. A cut comes with the start of the block that cut it, in one cycle. While the
slot is busy, presetting or waiting for a merge, ``llr_ready`` is low, the event queue fills,
the pass stops and ``subcarrier_ready`` falls once the backlog reaches 4.

Latency
-------

We measure from the clock edge that accepts the last subcarrier of a block to the first cycle of
``region_valid``, with the decoder leaving ``llr_ram0`` free. The figures below were measured on
the RTL with one region a header, in which the last pair needed one merge. The second merge of
the last pair adds 3 cycles, and they are counted in the bound. Back to back, the pass is now
at most 4 words behind instead of 5, and a merge now writes in the cycle after its read
instead of two cycles after it, so the figures are upper bounds.

.. list-table::
   :header-rows: 1

   * - case
     - measured, one region
     - bound, two regions
   * - pass not behind: RAM write 1, read 1, read stage 1, combiner 4, event queue 1, last
       pair taken and its read-modify-write 4, second read-modify-write 3
     - 12
     - 15
   * - transfers with random gaps
     - 12 to 19
     - 22
   * - transfers back to back (the pass up to 4 words behind, 2 cycles a word)
     - 20 to 24
     - 27

When the decoder takes ``llr_ram0`` in the cycles that rate recovery asks for, the last merges
wait, and each denied cycle adds one. The bound of 27 is ``FRONT_END_MAX`` in the polar model.

Size and timing
---------------

These are estimates from an open synthesis to the ASAP7 RVT cells at SS, without scan, before
the project's own synthesis runs:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - ``header_intake`` without ``subcarrier_ram``
     - 7,359
     - 730
   * - ``rate_recovery``
     - 2,236
     - 417

Together that is about 2,600 cells over the planned 7,000. Most of ``header_intake`` is the
eight multipliers and their adders. The longest paths are the first multiplier stage and the
antenna sum. After sizing and buffering without placement they miss 909 ps by up to 140 ps in
that netlist, in which a plain 26-bit adder between flops misses by 80 ps, so they rest on the
adders that the project's synthesis builds.

These estimates predate blind decoding. Rate recovery has since dropped its 256-bit merge
register, and the whole design's synthesis figures before and after that change are in the
specification chapter under RTL freeze. At placement the merge write from the ``llr_ram0``
output back to its input has +306.6 ps of setup slack, as the Polar decoder and format fields
chapter records.

Verification
------------

The runs below were first made with one region a header and the size taken from the
descriptor. They were repeated on the blind-decoding RTL, with both layouts in each slot, the
descriptor gate and merges written from the memory output: random1 to random3, stall and free
end with BENCH PASS and corrupt fails as it must. In that repeat the latency to
``region_valid`` was 19 to 22 cycles in free, within the bound of 27, and at most 37 in stall,
where the decoder model takes ``llr_ram0`` in bursts.

The unit bench in ``tests/unit/header`` runs both units in the simulator against vectors from
the models, with a behavioural ``subcarrier_ram`` whose read data is random except in the cycle
after a read. It compares every word of every region with the model at ``region_valid``, checks
``region_enough_llrs`` against the count of nonzero LLRs that the vector generator takes from
the model's coded LLRs, and compares the event counts at the end. A decoder model accepts
after random delays, holds two regions, releases them after up to 3,000 cycles and takes
``llr_ram0`` in 30% of cycles and in bursts, with random read data whenever rate recovery did
not read. The bench also fails on a write into
a region that the decoder holds, a change to such a region, and a transfer accepted while
``rst_n`` is low.

The bench plays the register file's ``settings_loaded``. It clears the flag with ``rst_n`` and
sets it 1 to 40 cycles after the reset, while transfers are already offered, and fails when
``subcarrier_ready`` is high after an edge at which ``settings_loaded`` or ``rst_n`` was low.
Its first reset in mid header is one edge long. The checks of this section were seen to fail
on the RTL without the ready gate, with the gate but without ``rst_n``, with
``region_enough_llrs`` always high, and with a strict comparison against the minimum.

.. list-table::
   :header-rows: 1

   * - run
     - contents
   * - random1 to random3
     - both sizes, random channels, noise and shifts, full-scale blocks, cuts at positions 1, 5,
       14, 15, 16, 60 and 112, bad and missing descriptors, markers in data, blocks of both sizes
       with exactly 0, 97, 98 and 196 nonzero LLRs, two resets in mid header with
       ``subcarrier_valid`` held high, random gaps
   * - stall
     - the same with transfers back to back and long decodes
   * - free
     - back to back with no denials, for the latency
   * - corrupt
     - one expected bit flipped; the run must fail

``make -C tests/unit/header`` runs the model tests and all runs. Not covered here: the real
SRAM wrappers, the decoder itself, and timing, which waits for synthesis.
