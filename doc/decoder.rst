Polar decoder and format fields
===============================

The header is a polar code of length N = 256 carrying K = A + 16 bits, where A is 40 or 80 header
bits and 16 are CRC bits. The demodulator cannot tell the two sizes apart, so every header is
decoded twice on the one decoder, first at 40 bits and then at 80 bits, and the size whose CRC
passes is reported. ``polar_decoder`` decodes by simplified successive cancellation (SSC) with
min-sum arithmetic on 8-bit LLRs, using 16 processing elements (PEs), two 64x256 memories
(``llr_ram0`` and ``llr_ram1``), a leaf pair that decides two bits a cycle, and a hard decision
that decides a whole rate-one node in one cycle. The CRC takes every decided bit in the cycle
after its decision, and ``format_output`` sends one 96-bit word per header on the ``format_``
port. Both units run on ``core_clk``.

The reference model is ``model/tarland_model/polar.py``. The RTL matches it bit for bit, and
the cycle counts below come from it. ``python3 -m tarland_model.polar`` in ``model/`` prints
them, and ``--steps`` adds every step with its cycles.

Code
----

We follow the NR polar construction (3GPP TS 38.212, clauses 5.3.1 and 5.4.1), restricted to
N = 256 and E = 196 coded bits. The rate-matching rule and the pre-freezing indices are those of
the evaluation of the NR polar coding chain, section 2.

- A = 40 (K = 56, K/E at most 7/16) is punctured. Buffer positions 0 to 59 are not sent, and the
  indices 0 to 93 are frozen as well as the punctured mother indices.
- A = 80 (K = 96) is shortened. Buffer positions 196 to 255 are not sent, and their mother
  indices are frozen.
- Buffer position n holds mother index J(n) of the 32-block sub-block interleaver.
- The K information indices are the most reliable of the rest, in the order of the NR polar
  sequence. They are used in ascending index order, header bits first.
- The codeword is x = u G with G the 8-fold Kronecker power of [[1, 0], [1, 1]], with no bit
  reversal.

The model exports the index sets (``punctured_indices``, ``shortened_indices``,
``frozen_indices``, ``information_indices``), the node masks (``node_masks`` for all-frozen
nodes, ``rate_one_masks`` for nodes without a frozen leaf), an encoder (``encode``) and the
region layout (``region_words``). ``model/gen_polar_tables.py`` writes
``rtl/polar_tables_pkg.sv`` with the two frozen masks and the two schedules. It fails when a
schedule breaks a rule of the Schedule section, and its ``--check`` option fails when the
committed package is out of date.

.. list-table::
   :header-rows: 1

   * - size
     - K
     - frozen indices
     - lowest information index
     - rate matching
   * - 40 bits
     - 56
     - 200
     - 95
     - puncturing, 60 bits
   * - 80 bits
     - 96
     - 160
     - 31
     - shortening, 60 bits

Arithmetic
----------

LLRs are 8-bit two's complement, and a positive LLR means bit 0. Every PE result is saturated to
the symmetric range -127 to +127, so -128 only ever comes from the channel region.

- f(a, b) = sign(a) sign(b) min(\|a\|, \|b\|), with the magnitude limited to 127.
- g(a, b, s) = b + a when the partial sum s is 0, and b - a when it is 1.
- The decision on an LLR L is 1 when L < 0, so an LLR of 0 decides 0. A frozen bit is always 0.
- A rate-one node (every leaf an information bit) at stage 2, 3 or 4 is decided by hard
  decision. Its partial sums are the decisions on its own LLRs by the rule above, and its
  information bits are those partial sums through the node's polar transform. Stage-1 nodes
  stay with the leaf pair even when both bits are information bits.

Hard decision and successive cancellation give the same bits unless a rate-one node has an
LLR of 0. They differ there, and the design follows hard decision. For a stage-1 node with
a = 0 and b < 0, successive cancellation gives u0 = 0 from f and then u1 = 1, so the partial
sums are (1, 1). Hard decision gives the partial sums (0, 1) and so u0 = u1 = 1. The model
keeps plain successive cancellation as ``decode(..., simplified=False)`` for comparison.

Each PE forms b + a and b - a at once. The f comparison is read from their signs, and the partial
sum only chooses between the two saturated g values at the end, so it is the last input to
arrive.

Memory map
----------

A node of stage s holds 2^s LLRs in 2^s / 32 words. Word w of a node holds node LLR 16w + p in
bits [8p+7:8p] and LLR 2^(s-1) + 16w + p in bits [128+8p+7:128+8p], for p from 0 to 15, so one
word gives the 16 PEs their pairs. The channel region is the stage-8 node in this layout. Only
one node of each stage is live at a time.

A header has two channel regions, one in the 40-bit layout and one in the 80-bit layout (see
the Header front end and rate recovery chapter), and ``llr_ram0`` holds the regions of two
headers in two slots. The region of slot s for size code z (0 for 40 bits, 1 for 80 bits) starts
at word 16s + 8z.

.. list-table::
   :header-rows: 1

   * - memory
     - words
     - contents
   * - ``llr_ram0``
     - 0-7
     - slot 0, 40-bit region
   * - ``llr_ram0``
     - 8-15
     - slot 0, 80-bit region
   * - ``llr_ram0``
     - 16-23
     - slot 1, 40-bit region
   * - ``llr_ram0``
     - 24-31
     - slot 1, 80-bit region
   * - ``llr_ram0``
     - 32-33
     - stage-6 node, written by stage-7 steps
   * - ``llr_ram1``
     - 0-3
     - stage-7 node, written by stage-8 steps
   * - ``llr_ram1``
     - 4
     - stage-5 node, written by stage-6 steps

The other words are not used. The stage-4 to stage-1 nodes are kept in registers of 16, 8, 4 and
2 LLRs.

Datapath
--------

A step computes the LLRs of one child from its parent node, by f for a left child and by g for a
right child.

- Stages 8 to 6 read one word a cycle from one memory into a read register, and the PEs work on
  that register in the next cycle. Their results are registered once more, and two results form
  one child word that is written to the other memory. Reads take words 0, R/2, 1, R/2 + 1 and so
  on (R reads), so each pair of results fills one child word.
- Stage 5 reads its single word the same way and loads the 16 results into the stage-4 register.
- Stages 4, 3 and 2 run from the node registers, one step a cycle, on 8, 4 and 2 PEs.
- The leaf pair takes the two stage-1 LLRs (a, b) and decides u0 from the sign of f, which needs
  only the sign bits and two zero tests, and u1 from the sign of b + a or b - a, chosen by u0.
  Frozen bits are forced to 0, by two flags that are looked up in the pair's PE cycle and
  registered, so the frozen table stays out of the leaf loop. The partial sums are updated in
  the same cycle, so the leaf loop closes in one cycle with no multicycle path.
- A rate-one node at stage t is decided in the cycle after the step that loaded its node
  register (stage-4, stage-3 or stage-2 register, 16, 8 or 4 LLRs). The decisions are the sign
  bits of that register, so the decision cycle holds no adder. They update the partial sums
  at the end of the cycle, as a leaf pair does, and are registered for the commit.

PE results go to the memories only from the result and half-word registers, because the PE adder
followed by the memory input setup does not fit in one cycle at the slow corner.

Partial sums
------------

The partial-sum register has 256 bits. Bit j holds the XOR of every decided bit u_i for which i
covers j (i AND j = j). When a g step works on a node whose left child starts at leaf P, its
partial sums are bits P, P + 1, and so on, because the only decided bits that cover those
positions lie in the left child. A decided pair (u0, u1) at leaves 2k and 2k + 1 therefore
toggles every even bit j covered by 2k with u0 XOR u1 and every bit j + 1 with u1. Skipped
frozen bits are 0 and change nothing.

The PEs read one 16-bit slice of the register (16 to 1), which a stage-3 or stage-2 step shifts
by its offset within the slice.

Both kinds of decision use one update. A decision on the node of stage t (1 to 4) that starts
at leaf F, with partial sums beta_0 to beta_(2^t - 1), toggles bit j by T[j mod 16] when
(j >> 1) AND NOT p is zero, where:

- p is F / 2 with its low t - 1 bits set to 1;
- T[i] is beta_(i mod 2^t).

For the leaf pair (t = 1) this is the rule above, with beta = (u0 XOR u1, u1). Only the 16-bit
vector T and the three low bits of p depend on t, so each register bit keeps its one AND and
one XOR, and the leaf path gains one multiplexer level in T.

Schedule
--------

A node whose leaves are all frozen is skipped with its partial sums at zero. A rate-one node
at stage 2 to 4 is computed and then decided at once, and its children are not visited. The
nodes that are left, taken in decoding order, form the schedule table in the generated
package. Each entry is {rate one, node stage, first leaf / 2}, one step at the parent's stage.
A stage-2 step includes its leaf cycle, and a rate-one entry adds its decision cycle.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - stage 8
     - 11 (8 reads)
   * - stage 7
     - 7 (4 reads)
   * - stage 6
     - 5 (2 reads)
   * - stage 5
     - 3 (1 read)
   * - stage 4 or 3
     - 1
   * - stage 2 and leaf
     - 2
   * - decision of a rate-one node
     - 1, after its parent's step

Within a memory step of R reads, cycle k issues read k for k < R, the read register takes it
in cycle k + 1, the PEs work on it in cycle k + 2 and the result register holds it in cycle
k + 3. A stage 8 to 6 step writes at cycles 4, 6, up to R + 2, and a stage-5 step loads the
stage-4 register at the end of cycle 2.

A step starts in the cycle after the one before it ends, with one exception. A memory step
(stage 5 to 8) that follows a decision starts two cycles before the decision's cycle ends, so
its PEs work in the cycle right after the decision. Its reads take words that no step in
flight writes, and its PEs need only the partial sums of that decision. Such a step is always
a g step, except the root step of the second decode of a header. Every other memory step
follows a step that writes the node it reads, and waits for it. The model checks every cycle
of both schedules for two uses of ``llr_ram0``, ``llr_ram1``, the read register, the result
and half-word registers or the PEs, and for a g step whose PEs run before the decision they
depend on. It was seen to fail with the early start raised to three cycles.

The second decode's root step follows the first decode's last decision in the same way, so
the two schedules run as one.

The sequencer runs this with two sets of step registers:

- The memory-step registers run stage 8 to 5 steps: their reads, captures, PE cycles, writes and
  the stage-4 register load.
- The register-step registers take the whole entry of every stage-4, stage-3 and stage-2 step
  (one-hot PE-cycle flag, node stage, first leaf / 2, size and last entry). They drive the PEs,
  the node register loads and the partial-sum slice for the step's one PE cycle, and the
  decision in the next cycle when the step decides.
- A rate-one stage-5 step runs its read and capture on the memory-step registers and then hands
  its PE and decision cycles to the register-step registers. The memory step behind it loads
  in the same cycle, so the register-step registers reload in consecutive cycles where early
  starts chain (cycles 158 to 161, 269 to 272 and 343 to 346).
- An ahead register holds the next entry while the table shows the one after it, because a
  two-cycle decision and the memory step behind it begin in the same cycle. Between headers the
  fetch rests on the first entry.

The two sets never use the PEs in the same cycle, so the PE controls come from the
register-step registers in their PE cycle and from the memory-step registers otherwise.

.. list-table::
   :header-rows: 1

   * - step stage
     - steps, A = 40
     - cycles, A = 40
     - steps, A = 80
     - cycles, A = 80
   * - 8
     - 2
     - 22
     - 2
     - 22
   * - 7
     - 3
     - 21
     - 4
     - 28
   * - 6
     - 6
     - 30
     - 7
     - 35
   * - 5 (with its rate-one decisions)
     - 10
     - 31
     - 12
     - 38
   * - 4 (with its rate-one decisions)
     - 13
     - 13
     - 16
     - 17
   * - 3 (with its rate-one decisions)
     - 18
     - 21
     - 24
     - 28
   * - 2 and leaf
     - 21
     - 42
     - 29
     - 58
   * - early starts, two cycles each
     - 9
     - -18
     - 11
     - -22
   * - decode on its own (D40, D80)
     - 73
     - 162
     - 94
     - 204

The rate-one nodes are, for A = 40, the stage-2 nodes at leaves 188, 220 and 236 and the
stage-4 node at leaf 240, and for A = 80, the stage-2 nodes at leaves 60, 92, 108 and 156, the
stage-3 node at leaf 168 and the stage-4 nodes at leaves 112 and 176. There are none above
stage 4. Both decodes of a header take D2 = 364 cycles, the 80-bit decode starting in cycle
160, two cycles before the 40-bit one ends. With rate-zero skipping alone the schedules were
210 and 289 cycles.

CRC and header bits
-------------------

Every decision is registered with what the commit needs: the f and g values and frozen flags
of a leaf pair, from which its two bits follow, or the stage of a rate-one node and its bits
u = beta G_t. The decision cycle forms u from the sign bits with an XOR network of four levels,
off the leaf loop, because the 16-bit CRC step fills the commit cycle. In the next cycle, the
commit, the information bits enter the CRC and a 96-bit shift register together, in decoding
order, w bits at once:

- a leaf pair gives w = 0, 1 or 2, its information bits;
- a rate-one node of stage t gives w = 2^t (4, 8 or 16), its bits u.

The CRC is g(D) = D^16 + D^12 + D^5 + 1 with a zero initial value over all K bits, so a correct
block leaves a zero remainder. Taking w bits d at once, with R the register and v the top w bits
of R XOR d, the new register is (R << w) XOR (x^16 v mod g(D)), cut to 16 bits. This equals w
bit-serial steps (``crc_block_step`` in the model). The last decision's bits are in the
remainder one cycle after it, whatever its width, so the CRC adds no cycle. Note that an
all-zero block passes at both sizes.

The first decode's last decision is in cycle 161 of the combined schedule and its commit in
cycle 162. In cycle 163 its result is kept for the format word, and the CRC, the shift register
and the quality fields are cleared for the second decode, whose first decision is in cycle 189.
The partial-sum register is cleared in cycle 162, and the second decode's first g step reads it
after that.

Format word
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - 79:0
     - header
     - the A header bits of the reported size, first decided bit in bit A - 1. For A = 40,
       bits 79:40 are 0.
   * - 80
     - size
     - reported size, 0 for 40 bits, 1 for 80 bits
   * - 81
     - CRC pass
     - 1 when the reported size passes
   * - 86:82
     - stream tag
     - ``region_tag`` of the header
   * - 93:87
     - minimum magnitude
     - smallest \|L\| (0 to 127) of the leaf-pair LLRs on which information bits were
       decided, in the reported size's decode
   * - 95:94
     - frozen disagreements
     - number of frozen bits of evaluated pairs whose LLR was negative, held at 3, in the
       reported size's decode

A size passes when its CRC remainder is 0 and the header has enough nonzero channel LLRs.
When one size passes it is reported, and when neither passes the word is the 80-bit result:

.. list-table::
   :header-rows: 1

   * - 40-bit decode
     - 80-bit decode
     - word
   * - passes
     - fails
     - the 40-bit result, CRC pass 1
   * - fails
     - passes
     - the 80-bit result, CRC pass 1
   * - passes
     - passes
     - the result with fewer frozen disagreements, then with the larger minimum magnitude,
       then the 40-bit result, CRC pass 1
   * - fails
     - fails
     - the 80-bit result, CRC pass 0

A header decoded at the wrong size passes its CRC by chance about once in 2^16, whatever the
SNR. Such a decode shows frozen disagreements and a small minimum magnitude, while the decode
at the right size of a clean header shows none and a large one, so the comparison reports the
sent size. Reporting 40 bits whenever that size passed would mis-size about one error-free
80-bit header in 65,000. Both sizes always pass for an all-zero header, because both map it to
an all-zero codeword, and the comparison then picks a size from the channel, not the one sent.
The comparison uses the 2-bit disagreement field of the word, which is saturated at 3. A word
with CRC pass 0 counts as a CRC failure (``event_crc_fail``), once per header.

Rate-one nodes do not enter the minimum magnitude. Their LLRs are at the most reliable
positions, and a minimum over 16 LLRs would need 15 more comparators, for which the design
has no area.

Rate recovery counts the nonzero channel LLRs of each header and signals with
``region_enough_llrs`` whether there are enough (see the Header front end and rate recovery
chapter). The decoder takes the flag with the region at ``region_accept``, moves it to
the active header at the start and ANDs it into CRC pass. A header without it is reported and
counted (``event_crc_fail``) as a CRC failure. An empty block would otherwise pass, because it
decodes to all zeros. The count is complete at the last pair, before the handover, and is
needed only at the format word, so it adds no cycle.

An evaluated pair is a stage-1 node in the schedule. They hold 14 frozen bits for A = 40 and 18
for A = 80, and frozen bits in skipped nodes are not counted. A rate-one node holds no frozen
bit. The LLR of the second bit of a pair is g with the first bit's decision.

Latency
-------

The unit latency runs from the first cycle of ``region_valid``, with the decoder idle and
``format_ready`` high, to the first cycle of ``format_valid``. It is D2 + 4 = 368 cycles: one to
take the header, one to start, D2 for both schedules, one to commit the last decision, and one
for the format register (the word bypasses the empty queue). A header waiting behind another
starts 2 cycles after the other's last schedule cycle, in the cycle after its finishing cycle,
so starts are at least D2 + 2 = 366 cycles apart.

The header latency at the ports, and its three cases, are in the specification chapter.

Region queue and arbiter
------------------------

The decoder holds one waiting header besides the one it decodes, with its slot, tag and
``region_enough_llrs``. A header is handed over as one slot, both regions complete.
``region_accept`` is high in the cycle in which a header is taken, which is whenever
``region_valid`` is high and the waiting place is free or empties in that cycle. A header waits
there until the decoder is idle and its last word has been handed on. The waiting place's flag
goes out as ``header_waiting``, and the read-back pass opens the next block only while it is
low (see the Header front end and rate recovery chapter).

- ``region_release`` pulses, with ``release_region`` naming the slot, one cycle after the last
  read of the 80-bit decode's root g step. That is cycle 279 of the combined schedule, counting
  its first cycle as 0. Rate recovery may preset the slot from then on. The 40-bit region is
  not released on its own, because the next block cannot start before this header's decode
  has ended.
- Rate recovery reaches ``llr_ram0`` through ``rr_request``. ``rr_grant`` is high in every cycle
  the decoder leaves ``llr_ram0`` free, with no delay. The decoder uses it for stage-8 and
  stage-6 reads and stage-7 writes, 72 cycles of the combined schedule, and the longest run is
  the 8 reads of a root step.
- ``rr_read_data`` is the raw memory output. It is valid only in the cycle after a granted read,
  because the decoder's own accesses change it in other cycles.
- A header offered while one decodes and another waits keeps ``region_valid`` high until the
  waiting place frees.
- The decoder does not check which slot rate recovery writes. Rate recovery must write only a
  slot that it has not handed over, or that was released.

Format port
-----------

``format_output`` keeps the output register and a two-word queue. ``format_ready`` drives the
load enable of the output register directly, so a word taken in a cycle is replaced at the same
edge and is never shown twice. The register loads the oldest queued word, or the decoder's word
directly when the queue is empty. ``result_ready`` is low only while the queue is full, and the
decoder then holds its word and starts no new decode. ``format_valid`` and ``format_data`` come
straight from flops.

Registers and tables for blind decoding
---------------------------------------

Decoding both sizes reuses the PEs, the node registers, the leaf pair and the partial-sum
register, with no second decoder. Compared with a decoder of one size per header it needs:

.. list-table::
   :header-rows: 1

   * - item
     - size
     - use
   * - schedule entry bit
     - 1 bit an entry, in the generated table
     - marks a rate-one node
   * - decision register
     - 16 bits (a leaf pair's f and g values or a node's sign bits), 4 bits of node stage, a
       flag for the 40-bit decode's last decision, in place of the leaf pair's 18 bits
     - the decision for the commit, from which a leaf pair's bits follow
   * - register-step registers
     - 4 PE-cycle flags, a decision flag, node stage, first leaf / 2, size and last entry: 19
       flops
     - run stage-4 to stage-2 steps and every decision while the next memory step starts early
   * - ahead register and fetch
     - one entry with its size and last flag, and the table index: 24 flops
     - begin a two-cycle decision and the memory step behind it in the same cycle
   * - transform
     - XOR network of 32 gates (16 bits)
     - u = beta G_t in the decision cycle
   * - CRC and shift register
     - width select of 1, 2, 4, 8 or 16 bits
     - the w-bit update above, in place of two bit steps
   * - partial-sum update
     - 16-bit vector T and 3 bits of p
     - the common update above
   * - kept 40-bit result
     - 40 header bits, CRC pass, 7-bit magnitude, 2-bit count: 50 flops
     - the first decode's result until the word is formed
   * - size comparison
     - a 2-bit and a 7-bit comparison
     - the choice when both sizes pass
   * - size of the decode
     - 1 flop
     - selects the frozen mask and the region (word 8 of the slot for 80 bits)
   * - slot address
     - one more address bit
     - four regions and the stage-6 node at words 32-33

The frozen masks, the schedules and the cycle counts are constants generated by the model.
There is no rate-one mask in the RTL beyond the entry bit. The count after synthesis, with the
area that rate recovery gave back, is in the Size section of the specification.

Clocks and resets
-----------------

- ``rst_n`` resets the decoder's control (sequencer, region queue, result and event flags) and
  the format queue pointers. ``port_rst_n`` resets only ``format_valid``, which also takes
  ``rst_n`` into its input, so that after a reset pin low at one edge only it does not offer a
  word queued before the reset. Datapath registers, the partial sums, the CRC and the header
  shift register have no reset and are cleared at the start of each decode.
- Eight clock gates (``clock_gate``) run the read register, the result register, the half-word
  register, the four node registers and the partial sums only in the cycles that load them.
  The partial sums load at the start, in every decision cycle and in the clear at cycle 162.
  Each of these registers loads in every cycle that its clock runs, so it needs no hold
  multiplexer. ``scan_enable`` opens all of them.

Verification
------------

The runs below were first made on the decoder of one size per header with plain successive
cancellation. The unit bench was then repeated on the blind-decoding RTL with vectors from the
model of this chapter: BENCH PASS for seed 1 (24 cases: 7 passing at 40 bits only, 6 at 80 bits
only, 2 at both and 9 at neither) and seed 7 (64 cases), each header alone taking 368 cycles
(``unit_latency()``) and ``llr_ram0`` in 72 cycles with a longest run of 8, as
``memory_use`` gives.

The model was checked by a script run outside the repository (``random.Random(2024)``, 2,000
headers at each point), which encodes random headers, sends them through BPSK with Gaussian
noise into 6-bit LLRs (6 per unit amplitude), and decodes them by SSC and by plain SC. SNR is
Es/N0 per coded bit.

.. list-table::
   :header-rows: 1

   * - size
     - SNR
     - SSC right
     - SC right
     - decisions differ
   * - 40
     - -2 dB
     - 1,982
     - 1,982
     - 0
   * - 40
     - 0, 2, 4 and 8 dB
     - 2,000 each
     - 2,000 each
     - 0
   * - 80
     - -2 dB
     - 878
     - 878
     - 69
   * - 80
     - 0 dB
     - 1,938
     - 1,937
     - 3
   * - 80
     - 2 dB
     - 1,999
     - 1,999
     - 0
   * - 80
     - 4 and 8 dB
     - 2,000 each
     - 2,000 each
     - 0

Every header on which the two differ has an LLR of 0 in a rate-one node, as expected. The same
run checked a register model of the common partial-sum update against the SSC decode on all
20,000 headers with no miss (and 200 misses in 200 with the low bits of p left clear), the
w-bit CRC against the bit-serial one on 20,000 random cases with no miss, and the schedule
check, which fails with the early start raised to three cycles.

A second script run outside the repository on the model (``random.Random`` seeds 0 to 39, 10,000
headers each, half of each size) sent 400,000 random headers noiselessly with LLRs of +-22 and
decoded each at the other size. Five passed their CRC there (1.25e-5, close to 2^-16): three
40-bit headers at 80 bits and two 80-bit headers at 40 bits. Every one of the five decodes at
the wrong size had 2 or 3 frozen disagreements and minimum magnitude 0, and the decodes at the
right size 0 and 127. The size comparison reports all five at the size sent. Reporting 40 bits
whenever it passed would have mis-sized the two 80-bit headers.

The unit testbench in ``tests/unit/polar/`` plays rate recovery and the MAC. The vectors come
from the model: random headers of both sizes, encoded and sent through BPSK with Gaussian noise
into 6-bit LLRs, with clean, noisy and saturated channels, blocks with a corrupted CRC bit, and
regions of random full-range 8-bit LLRs. The bench checks:

- every format word bit for bit against the model, in order, exactly once;
- the unit latency of each header against the model's D + 4;
- a read back through the arbiter of one word of each region it writes;
- the counts of ``event_header`` and ``event_crc_fail``;
- that the stream run met a full format queue, denied rate-recovery accesses and queued regions.

The cases also include an empty block (every coded LLR 0) and blocks with exactly 97 and 98
nonzero coded LLRs. The generator gives each case its ``region_enough_llrs`` from that count
and clears CRC pass in the expected word when the count is under 98. The bench drives the flag
with the region and randomizes it once the region is taken, so a decoder that reads it late
fails.

The first run decodes one header at a time. The second streams all cases, writing each region
while the previous header decodes, with ``format_ready`` random and held low for 1000 cycles.
A second bench checks one PE against a plain min-sum reference for all 65,536 input pairs in f
and both g modes. The commands, from the project root:

.. code-block:: sh

   python3 model/gen_polar_tables.py --check
   python3 tests/unit/polar/make_vectors.py --seed 1 --count 24 --output build/decoder/polar_vectors.hex
   verilator --binary --timing -j 4 --x-assign unique --x-initial unique -Wno-fatal \
     --top-module polar_tb -Mdir build/decoder/obj -o polar_tb \
     rtl/polar_tables_pkg.sv rtl/polar_pe.sv rtl/polar_leaf.sv rtl/polar_partial_sums.sv \
     rtl/crc16.sv rtl/polar_sequencer.sv rtl/polar_decoder.sv rtl/format_output.sv \
     rtl/clock_gate.sv rtl/sram_64x256.sv tb/models/ICGx1_ASAP7_75t_R.sv \
     tb/models/fakeram7_64x256.sv tests/unit/polar/polar_tb.sv
   build/decoder/obj/polar_tb +verilator+rand+reset+2 +vectors=build/decoder/polar_vectors.hex
   verilator --binary --timing -Wno-fatal --top-module polar_pe_tb -Mdir build/decoder/obj_pe \
     -o polar_pe_tb rtl/polar_pe.sv tests/unit/polar/polar_pe_tb.sv
   build/decoder/obj_pe/polar_pe_tb

Both benches end with BENCH PASS (48 words for 24 cases, and 64 cases with seed 7). Each was
seen to fail on a changed expected word and on single changes to the RTL: the leaf's second
decision, the g saturation, the f tie rule, the frozen mask index, the CRC polynomial, a stage
length, the write timing, the half-word source, the format queue index and the arbiter. The
checks of the nonzero-LLR rule fail on a decoder that ignores ``region_enough_llrs`` (the
empty and 97-LLR cases then pass their CRC) and on one that takes the flag at the start
instead of at ``region_accept``.

Not run yet: the resets in mid-traffic (they belong to the top-level testbench), a four-state
simulation of the decoder alone, and the decoder with the real ``rate_recovery``.

Size and timing estimates
-------------------------

These figures are of the decoder of one size per header, before the additions listed under
Registers and tables for blind decoding. A generic synthesis in Yosys, mapped to the ASAP7 RVT cells at the SS corner without the
``xp`` and ``x1p`` sizes, gives about 8,260 cells for ``polar_decoder`` (1,206 flops, 8 clock
gates, 2 memories) and 1,170 cells for ``format_output`` (293 flops), about 9,430 in all
against the 9,500 planned.

Static timing of that netlist at 909 ps, with ideal clocks and no wires, gives these slacks.
They are estimates only, from RVT cells and the memory's abstract model.

.. list-table::
   :header-rows: 1

   * - path
     - slack
   * - leaf loop (stage-1 register, leaf pair, partial sums)
     - +633 ps
   * - ``llr_ram0`` output to the read register
     - +597 ps
   * - stage-4 operand select through a PE to the result register
     - -118 ps

The PE path is the decoder's worst. Its select flop drives 128 multiplexer inputs, and the
9-bit adders map to ripple chains in this run. It will need LVT cells or duplicated select
flops in the real synthesis.

With blind decoding, the placed design (``make place`` on the RTL of this chapter, slow
corner, ideal clocks and wires estimated from placement) gives these worst setup slacks in the
decoder. The whole design's worst slack in that run was +8.4 ps, in the CORDIC.

.. list-table::
   :header-rows: 1

   * - path
     - slack
   * - read register through a PE to the result and stage-4 registers
     - +43.5 ps
   * - CRC remainder, quality fields and header register, from the decision register
     - +68 ps or more
   * - leaf loop (stage-1 register, leaf pair, toggles, partial sums)
     - +97.2 ps
   * - rate recovery's merge word, ``llr_ram0`` output to its input
     - +306.6 ps

Two changes came from the placed paths. The XOR network of a rate-one node first sat in the
commit cycle ahead of the 16-bit CRC step, which left the CRC endpoints at +12.6 ps, so it moved
to the decision cycle. The frozen flags of a pair were read from the table by the pair's first
leaf in the decision cycle and led the leaf loop at +70.4 ps, so they are registered in the
pair's PE cycle.
