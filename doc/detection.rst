Sample intake, autocorrelator and capture
=========================================

The front of the sync path takes samples from the ``sample_`` port, keeps a delayed
autocorrelation of each of the 32 streams, flags the end of each STF plateau and records the
flagged stream around the flag for the refinement. It has three units:

- ``sample_intake`` holds the port flops, an 8-entry FIFO and, for each stream, the number of
  samples dropped at the full FIFO since the stream's last stored sample.
- ``autocorrelator`` launches one sample per 5-cycle frame. It keeps each stream's 64-sample
  history, sums and sample count in ``lag_ram0`` and ``lag_ram1`` and runs the detector.
- ``capture`` keeps four slots of 192 samples in ``capture_ram0`` and ``capture_ram1``.

The signals between the units are given in the Unit interfaces chapter. The model in
``model/tarland_model/autocorr.py`` and ``capture.py`` is bit-exact and cycle-exact for
everything stated here.

Formats
-------

.. list-table::
   :header-rows: 1

   * - quantity
     - bits
     - format
   * - I of a sample
     - ``sample_data[23:12]``
     - 12-bit two's complement
   * - Q of a sample
     - ``sample_data[11:0]``
     - 12-bit two's complement
   * - stream
     - ``sample_tag[4:0]``
     - bit 4 antenna, bits 3:0 carrier. The partner of stream s is s XOR 16.
   * - P_I, P_Q
     - 24 each
     - two's complement, clamped to -2^23 and 2^23 - 1
   * - R
     - 24
     - 0 to 2^23 - 1
   * - sample count
     - 24
     - samples of the stream taken at the port since the core logic left reset, wrapping at
       2^24. The first sample has count 0. Dropped and discarded samples count too, within the
       limit on drops in a row that the interface specification gives.

Arithmetic
----------

For sample n of a stream we write x = r(n), a = r(n-32) and b = r(n-64). A slot that has not
been written since reset reads as zero. The sums are updated in this order:

#. Each complex product u conj(v) is formed exactly, with real part u_I v_I + u_Q v_Q and
   imaginary part u_Q v_I - u_I v_Q (25 bits signed). Each part is then rounded on its own,
   T = (t + 16) >> 5 with an arithmetic shift, which gives 20 bits in -2^18 to 2^18.
#. The energy E(u) = (u_I^2 + u_Q^2 + 16) >> 5 lies in 0 to 2^18.
#. P_I = clamp(P_I + T_I(x, a) - T_I(a, b)) and the same for P_Q. The sum is formed exactly
   in 26 bits and clamped once to the 24-bit range.
#. R = clamp(R + E(x) - E(a)) to 0 and 2^23 - 1.
#. The metric is M = abs(P_I) + abs(P_Q), 25 bits unsigned. The levels are
   H = (threshold_high x R + 128) >> 8 and L = (threshold_low x R + 128) >> 8, 24 bits.
#. The sample is above when M > H and R > 0, and below when M < L.
#. P has turned against the saved P (S) when s_I P_I + s_Q P_Q < 0, where s_I is -1 when S_I
   is negative and +1 otherwise, and the same for s_Q. This is the projection of P on
   s_I + j s_Q, which lies within 45 degrees of S. It follows that:

   - P = 0 is never a turn;
   - equal magnitudes of P_I and P_Q with one sign differing from that of S are not a turn
     (for example P = (a, -a) against S in the first quadrant);
   - a zero part of S counts as positive;
   - S is never (0, 0), because a stream arms only with M > H >= 0.

   The RTL forms the projection's sign in the stage that forms M, from the sign bits of P and
   S, the sign and zero test of abs(P_I) - abs(P_Q), and a zero test of P, and registers it
   as one bit.

Because every product is rounded before it enters the sum, P is exactly the sum of the 32
rounded products of its window, with no drift. The window sum reaches 32 x 2^18 = 2^23 only
when every sample of the window is (-2048, -2048), so the clamps act only at full-scale input.
R is also clamped at zero, because after a full-scale clamp its window sum would otherwise end
at -1. P has no such clamp. After a window of (-2048, -2048), P_I has lost 1 to its clamp, so
when the window empties P stays at (-1, 0) with R = 0 for as long as the input is silent. The
condition R > 0 for above keeps a stream from arming on that P. It was added to the rule with
the dip bit below, because the old rule armed on it (M = 1 > H = 0) after every plateau-bound
disarm, and a 24-bit zero test of R is all it costs.

In the RTL the 12x12 products are split on the right operand into a signed upper and an
unsigned lower 6-bit half. The first stage registers the eight 12x6 partial products and the
second adds them, with the rounding constant, into the two 20-bit parts. One such unit serves
the energies, then T(x, a), then T(a, b), in three consecutive cycles. One 8x24 multiplier forms
H and then L.

Lag memories
------------

The history is kept in the order of processing, not of the port. The k-th processed sample of
a stream since reset lives in history slot k mod 64, so a dropped or discarded sample leaves no
hole and x, a and b are the samples processed 0, 32 and 64 places back. Slots 0-31 are in
``lag_ram0`` and slots 32-63 in ``lag_ram1``, at the same address, so the slot that a sample
overwrites (which holds b) and the slot 32 further on (which holds a) come from one parallel
read.

.. list-table::
   :header-rows: 1

   * - word
     - ``lag_ram0``
     - ``lag_ram1``
   * - 7s + w, for stream s and w = 0 to 6
     - history slots 5w to 5w + 4 of stream s
     - history slots 32 + 5w to 32 + 5w + 4
   * - 224 + s
     - P_I [23:0], P_Q [47:24], R [71:48]
     - saved P_I [23:0], saved P_Q [47:24], count [71:48], unbroken [78:72], run [86:79],
       armed [87], hold-off count [103:88], dip [104]

Slot k of a word is in bits [24k + 23 : 24k]. Word 6 holds only slots 30 and 31 (or 62 and 63),
and the bits above 119 of a history word and above the listed fields of a sums word are zero.
A history write rewrites the whole word read two cycles before, with one slot replaced.

The count field is the sample count of the stream's last launched sample, whether it was
processed or took a count-only frame (see Settings). Unbroken is the number of processed
samples, up to and including the last one, whose counts follow each other without a gap, held
at 64 once it gets there. A count-only frame writes it as 0.

With c the count field and m the sample's ``fifo_missed``, a launched sample takes the count
c + 1 + m (modulo 2^24) when its stream has been launched since reset, and m otherwise. It
*follows* when its stream has been launched since reset, m is 0 and unbroken is not 0, so its
count is one more than that of the stream's last processed sample. Unbroken then grows by one
(up to 64), and otherwise it restarts at 1.

Each stream also has flops that are reset and never stored in memory:

- a 6-bit pointer, the number of processed samples modulo 64, which addresses the history
  before any memory read;
- a 2-bit fill (0 for fewer than 32 samples, 1 for fewer than 64, 2 after), which zeroes a
  and b while their slots are unwritten;
- a pending bit, set when the partner antenna flags;
- a seen bit, set by the stream's first launch, which marks its count field as valid.

A stream with pointer and fill both zero has never been processed, and its sums, saved P and
detector fields are then read as zero. A stream whose seen bit is clear never reads its count
field. So the memories need no clearing after reset.

Schedule
--------

A frame is five cycles, phases 0 to 4, counted from the first cycle out of reset. The FIFO head
is launched in a phase-4 cycle, and each memory access then has a fixed phase.

.. list-table::
   :header-rows: 1

   * - stage
     - phase
     - memories
     - datapath
   * - launch
     - 4
     -
     - head and ``fifo_missed`` taken, history address from the pointer, seen bit set, pointer
       and fill updated for a processed sample
   * - 0
     - 0
     - read the history word, both
     -
   * - 1
     - 1
     - free
     - history words registered, a and b selected
   * - 2
     - 2
     - write the history word, one memory, for a processed sample
     - partial products of E(x), E(a)
   * - 3
     - 3
     - read the sums word, both
     - energies out, partial products of T(x, a)
   * - 4
     - 4
     - (sums write of the previous sample)
     - sums words registered, T(x, a) out, partial products of T(a, b), live sample, count and
       follows registered
   * - 5
     - 0
     -
     - ``live_valid``, R updated, T(a, b) out
   * - 6
     - 1
     -
     - P updated, H formed
   * - 7
     - 2
     -
     - M, L and the turn of P formed
   * - 8
     - 3
     -
     - detector, pending bits
   * - 9
     - 4
     - write the sums word, ``lag_ram1`` always and ``lag_ram0`` for a processed sample
     - ``flag_valid``, unbroken updated

Each stage group of the pipeline sits behind its own clock gate, enabled in its stage only.

A sample whose stream was launched in the previous frame waits one frame, because its sums read
(stage 3) would otherwise come before that stream's sums write (stage 9). This holds for
count-only frames too, because they write the count. A sample launched two frames later reads
the written word. The FIFO is in order, so the samples behind it wait too.

Sample intake
-------------

``sample_valid``, ``sample_data`` and ``sample_tag`` go straight into flops. The valid flop is
reset by ``port_rst_n`` and everything else by ``rst_n``, one cycle later, so a sample taken in
the last reset cycle enters the FIFO in the first cycle out of reset and no sample is accepted
while the FIFO is in reset. A sample enters the FIFO the cycle after it is on the port. A sample
that finds 8 entries is dropped, and ``event_sample_dropped`` is high in the next cycle. It is
dropped even when the head leaves in the same cycle, which keeps the launch logic off the write
path.

Each stream has a 4-bit missed count, cleared by ``rst_n``. A sample dropped at the full FIFO
adds one to its stream's missed count, which holds at 15. A stored sample takes the missed
count of its stream into its FIFO entry and clears it. The FIFO head carries the value to the
autocorrelator as ``fifo_missed``, and the launch adds it to the stream's count.

The count itself lives in the sums word, so the intake needs only these 4 bits a stream. Up to
15 drops in a row the count stays exact. A 16th drop in a row is lost, and every later count of
the stream is then one short until a core reset. This is the limit that the interface
specification states.

The longest burst that the FIFO absorbs follows from the service. With an empty FIFO and the
worst frame phase, the first launch comes 6 cycles after the first sample of a burst is on the
port, and one more follows every 5 cycles. When the tenth back-to-back sample arrives, only one
sample has left and 8 are waiting. So:

- a burst of up to 9 back-to-back samples of different streams is always absorbed;
- a tenth is dropped at 2 of the 5 frame phases, and an eleventh always.

The mean input rate is one sample per 9.95 cycles (32 streams at 3.456 Msps and 1.1 GHz), and
the service takes one per 5 cycles, so the autocorrelator is loaded to 50%. A stream's samples
are 318 cycles apart on average, so the same-stream wait does not occur in regular traffic.

Settings
--------

The autocorrelator reads ``stream_enable`` at the launch. At the end of every phase-4 cycle it
copies ``threshold_high``, ``threshold_low``, ``plateau_length`` and ``holdoff``, and the
detector uses that copy one frame later. So every sample is processed with the settings that
stood in its launch cycle, and a commit takes effect from the first sample launched after it.
While ``rst_n`` is low the copies follow the inputs. Both copies sit behind one clock gate,
enabled in reset and in the phase-4 cycle.

A sample whose ``stream_enable`` bit is 0 at its launch takes a count-only frame. It leaves the
FIFO in a launch cycle like any other sample, and the same-stream wait applies to it. The frame
reads both sums words and writes ``lag_ram1`` back with the stream's old saved P and detector
fields, the sample's count and an unbroken run of 0. It writes no history word and no
``lag_ram0`` word, and it moves no pointer, fill or pending bit. No detector update, live sample
or flag comes from it. So the count of a disabled stream keeps pace with the port while its
history, sums and detector state stay as they are. The next processed sample of the stream does
not follow and starts a new unbroken run at 1.

After a core reset the working ``stream_enable`` is 0 until the first settings load, so every
sample before it takes a count-only frame.

Detector
--------

The detector of a stream is updated once per sample, after its sums. Let h be ``holdoff`` when
the stream's pending bit is set and the stored hold-off count otherwise. The pending bit is
then cleared.

.. list-table::
   :header-rows: 1

   * - state
     - condition
     - action
   * - any
     - h > 0
     - hold-off count h - 1, disarm, run 0
   * - armed
     - below, or P turned against the saved P while the dip bit is set or the sample is not
       above
     - flag, disarm, run 0, hold-off count ``holdoff``, set the partner's pending bit
   * - armed
     - run = 255
     - disarm, run 0, no flag
   * - armed
     - otherwise
     - run + 1, set the dip bit when the sample is not above
   * - not armed
     - above and run + 1 >= ``plateau_length``
     - arm, save P, run 0
   * - not armed
     - above
     - run + 1
   * - not armed
     - not above
     - run 0

The dip bit is clear whenever the stream is not armed. Every row but "armed, otherwise" clears
it, and so does arming.

The flag is raised at the end of the plateau, by the first sample after arming whose metric
falls below L, or whose P has turned against the saved P once the metric has been at or below H
since arming, this sample included. In an STF both happen in the negated repetition. A stream
that stays armed for 256 samples without either is disarmed, because no STF plateau lasts that
long. A ``plateau_length`` of 0 acts as 1.

The capture of a flag at STF sample F holds STF samples F - 63 to F + 128, so the 129 lags
start at F - 63 to F + 65. The true window starts at STF sample 160, so a flag is in time when
95 <= F <= 223. This window is promised for ``threshold_high`` of 96 or more with
``plateau_length`` of 16 or more. With lower settings a stream can arm on the rising edge of
the STF or on noise before it, and its saved P then points anywhere, so the packet's own P can
turn against it before sample 95. It is also promised only for a sample stream whose phase
steps after STF sample 48 stay below 100 degrees. A step of 110 degrees or more can dip the
metric by itself, so the dip bit no longer holds the turn back, and from about 160 degrees the
fall below L flags early as well.

The ``stf_timing`` bench run has twelve packets at three settings, and all of them flag 200 to
208 samples in (``python3 tests/gen_cases.py`` checks the window for every packet that it holds
to the truth):

.. list-table::
   :header-rows: 1

   * - thresholds, plateau
     - SNR (dB)
     - carrier offsets (kHz)
   * - 160 and 96, 32
     - 25, 8, 4, 3
     - -6.9, -18.8, -32.5, 28.1
   * - 128 and 80, 16
     - 20, 12, 10, 8
     - -16.4, -23.9, 4.7, 2.9
   * - 200 and 120, 64
     - 30, 20, 12, 9
     - -19.6, -24.1, 10.4, -3.1

A flag therefore starts a hold-off of ``holdoff`` samples on its own stream, and on the partner
antenna from the partner's next sample on, so one packet gives one flag. With ``holdoff`` set to
0 a pending bit has no effect. The metric rises again where a packet ends, because R then
covers only the weaker newer window while P still sees the packet. ``holdoff`` must therefore
cover the longest packet, or its end can raise a second flag.

Why P must turn
~~~~~~~~~~~~~~~

The metric ignores the sign of P, so the negated repetition shows in it only as a dip, and the
metric is back at full height when the STF ends. The dip has a floor even without noise. Pattern
sample 16 holds 15.6% of the energy of a repetition, so P steps from +0.13 to -0.18 of its
plateau value when that sample enters the window, and the metric of a clean packet stays above
about 0.15 of R. Noise fills the dip further. With the fall below L as the only end of the
plateau, a dip that stays above L leaves the stream armed until the metric falls after the STF,
and the true window is then outside the 129 lags.

This happened to the 8 dB packet of stream 23 in the ``stf_timing`` run (thresholds 128 and 80,
plateau 16, so L = 0.3125 R). Its metric came down to 0.338 of R at STF sample 208 (M = 53,735
against L = 49,684), rose above H again at sample 211, and first fell below L at sample 240. The
flag 240 samples in gave an STF end 84 samples late and an integer offset one bin off.

The sign of P does not have this floor. Once the window holds more of repetition 7 than of
repetition 6, P points away from the saved P, and it stays so until the STF ends. The same
packet now flags at sample 208, where P = (-26,837, -26,898) against a saved P of
(167,405, 29,238), and gives the true STF end and offset. The fall below L stays, for signals
without a negated repetition. The trace of the detector for this packet is printed by::

   python3 tests/detector_trace.py --case stf_timing --stream 23 --high 128 --low 80

Why the metric must dip first
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A constant carrier offset cannot turn P, because every lag-32 product carries the same angle
and the saved P turns with it. A P that keeps its size and rotates can, and the turn alone
flagged on it:

- a narrowband interferer whose frequency drifts by 0.2 kHz/us or more rotates P by
  2 pi 32 df / fs within the 256 samples that a stream stays armed;
- a phase step in the front end after arming rotates the products across it by the step.
  The turn then needs 45 degrees when S lies on an axis (carrier offsets of k x 27 kHz) and
  90 degrees when it lies on a diagonal.

In both cases the metric stays above H. The negated repetition, by contrast, always takes P
through a small magnitude on its way round. A turn therefore counts only once the metric has
been at or below H since arming, which the dip bit records. The figures below are from the
model alone, at thresholds 128 and 80, plateau 16 and hold-off 0, in the run record of the turn
of P (``runs/detector-turn.rst``).

.. list-table::
   :header-rows: 1

   * - case
     - fall below L only
     - turn without the dip bit
     - turn with the dip bit
   * - tone drifting by 0.5 kHz/us, 300 LSB, flags per 100,000 samples
     - 0
     - 470
     - 0
   * - tone drifting by 1 kHz/us
     - 0
     - 940
     - 0
   * - phase step of 70 degrees at STF sample 72, 15 dB, share of packets flagged before
       sample 95
     - 0
     - 0.485
     - 0
   * - phase step of 100 degrees at STF sample 64, 13.5 kHz, as above
     - 0
     - 1.000
     - 0

On plain packets the dip bit changes nothing. From -2 to 10 dB at carrier offsets of 0, 13.5,
27 and 40.5 kHz, every share of packets flagged in time is the same with and without it, to
within one packet in 200.

Outputs of the autocorrelator
-----------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - cycle after launch
     - contents
   * - ``live_valid``
     - 6
     - for a processed sample, its stream, sample, count, ``live_oldest`` = b (the sample it
       overwrites), and ``live_follows``
   * - ``flag_valid``, ``event_flag``
     - 10
     - stream, count of the flag sample, saved P, and ``flag_history_complete``, set when
       unbroken reaches 64 with the flag sample

A flag comes after its own live sample and at least 6 cycles before the stream's next one.

Capture
-------

A slot is free, capturing, full or taken. Slots 0 and 1 are in ``capture_ram0`` and slots 2
and 3 in ``capture_ram1``.

- A flag with ``flag_history_complete`` takes the lowest slot that is free at the start of its
  cycle. The slot records the stream, count and saved P and starts capturing in the next cycle.
  With no slot free the flag is lost and ``event_flag_dropped`` is high in the next cycle.
- A flag without ``flag_history_complete`` is refused and takes no slot, whether a slot is free
  or not. A flag that finds a free slot while its own ``stream_enable`` bit is 0 is refused the
  same way.
- The k-th live sample of the stream after the flag (k = 1 to 128) writes word k - 1 of the
  slot, in the cycle after ``live_valid``. Its low half is the live sample (index 63 + k). For
  k up to 64 its high half is ``live_oldest`` (index k - 1), which is the history sample it
  overwrites. So the history arrives exactly while the stream overwrites it, and no sample can
  be lost to a race with the lag memories.
- When two slots of one memory capture the same stream, the lower slot writes first and the
  upper one in the following cycle.
- The writes take ``live_sample`` and ``live_oldest`` straight from the autocorrelator, whose
  stage registers hold them until cycle 10 after the launch, two cycles after the later write.
- After its 128th write the slot is full. ``slot_ready`` offers the lowest full slot from the
  next cycle. ``slot_take`` makes it taken, and ``slot_release`` makes the named slot free from
  the next cycle, so a flag in the release cycle does not see it.
- ``capture_read`` is granted in any cycle in which that slot's memory has no write, and
  ``capture_valid`` and ``capture_sample`` follow two cycles after the grant.

A capturing slot is aborted, and is free from the next cycle, in a cycle in which:

- the ``stream_enable`` bit of its stream is 0;
- ``live_valid`` comes for its stream with ``live_follows`` low. That sample is not recorded;
- no ``live_valid`` of its stream has come in the 2,048 cycles since the flag cycle or since the
  ``live_valid`` cycle of the last recorded sample, this one included. With the last of these
  in cycle e, the abort falls in cycle e + 2,048.

Once a slot has recorded its 128th sample it is past aborting, and it is full after that
sample's write. A write that an aborted slot still owes (the upper slot's write, one cycle
after the lower one) is made anyway, so an abort never moves the writes of the other slot.
The next capture in the slot rewrites every word before the slot is full again.

A stream's samples are 318 cycles apart on average and wait at most 45 cycles in the FIFO, so
the 2,048-cycle limit is only reached when samples of the stream stop coming or are lost.

Every refused flag and every aborted capture gives one pulse of ``event_capture_aborted``. A
refusal or abort in cycle c gives a pulse in cycle c + 1 when none is waiting. Up to four slot
aborts and one refusal can fall in one cycle, and those queue and leave one a cycle. Each of
them needs a flag of its own and flags are at least 5 cycles apart, so no more than five are
ever waiting, and a 3-bit count holds them.

Sample index i of a slot is the stream's sample with count ``flag_count - 63 + i``. The rules
above make this exact, because a slot becomes full only when its flag's 64 samples and the
128 after them were all processed without a gap.

.. list-table::
   :header-rows: 1

   * - bits of word 128 (slot mod 2) + w
     - contents
   * - [23:0]
     - index 64 + w
   * - [55:32]
     - index w for w < 64, zero otherwise
   * - [31:24], [63:56]
     - zero

Latency
-------

.. list-table::
   :header-rows: 1

   * - from a sample on the port in cycle t, FIFO empty
     - cycle
   * - launch
     - t + 2 to t + 6, by frame phase
   * - ``live_valid``
     - t + 8 to t + 12
   * - ``flag_valid`` for a flag sample
     - t + 12 to t + 16

Each sample waiting ahead in the FIFO adds 5 cycles, and a same-stream wait adds 5. A slot is
full 128 stream samples after its flag, about 40,700 cycles in regular traffic.

Corner cases
------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two samples of one stream back to back
     - the second waits one frame, then both are processed in order
   * - a sample that finds the FIFO full
     - dropped and counted in ``event_sample_dropped``. Its stream's missed count goes up, so the
       stream's next stored sample takes a count past the gap, and the history closes over the
       gap. That sample does not follow, so a capture open on the stream aborts at it, and no
       flag of the stream takes a slot for the next 63 processed samples.
   * - more than 15 samples of one stream dropped in a row
     - each drop after the 15th is lost from the count, and the stream's counts stay behind by
       that number until a core reset. The next stored sample still does not follow.
   * - samples of a stream dropped before its first stored sample after a reset
     - the stream's first launch takes the number of drops as its count
   * - a dropped sample inside an STF
     - the lag-32 products across the gap no longer match, so the metric usually falls and the
       stream flags within about 30 samples. That flag is refused, because its history is
       broken.
   * - a flag with a complete history and all four slots busy
     - ``event_flag_dropped``. The flag is still counted, and the hold-off and the partner's
       pending bit still apply.
   * - a flag refused for its history, or for a stream disabled in the flag cycle
     - ``event_capture_aborted``. The flag is still counted, and the hold-off and the
       partner's pending bit still apply.
   * - disabled stream
     - its samples take count-only frames, so its count advances and nothing else changes. On
       enabling again the stream resumes with its old history, sums and detector state, so the
       first 64 samples mix old and new data. A stream that resumes armed keeps its saved P
       and dip bit and compares the mixed window with the old saved P. A turn or a fall below
       L then gives a flag that is refused but still sets the partner's pending bit. Its first
       processed sample does not follow and has an unbroken run of 1, so no flag takes a slot
       before 64 new samples have been processed. A pending bit set by the partner while the stream is off waits for that first
       processed sample, which then starts a full hold-off.
   * - a stream disabled while one of its slots captures
     - the slot aborts in the first cycle in which the bit is 0. Slots that are full, taken or
       waiting for ``sync_ready`` are kept.
   * - a stream whose samples stop during a capture
     - the slot aborts 2,048 cycles after the flag or the last recorded sample
   * - several aborts in one cycle
     - one ``event_capture_aborted`` pulse each, in consecutive cycles
   * - settings committed mid-packet
     - used from the next launched sample. Run, armed state, saved P and a running hold-off
       count carry over. A changed ``holdoff`` applies to the next hold-off only.
   * - both antennas see one packet
     - the first to fall flags, and the other starts its hold-off at its next sample
   * - the same stream flags again while its slot captures
     - a second slot captures the same stream from its own flag
   * - full-scale input
     - P and R clamp, and P then no longer equals its window sum. The error is not worked
       off. After a window of (-2048, -2048) and silence, P stays at (-1, 0) with R = 0. The
       stream does not arm on it, because R = 0 is never above. A stream armed on the
       full-scale window flags once, when P turns to (-1, 0).
   * - count wraps at 2^24
     - a sample with count 0 follows one with count 2^24 - 1. History addresses come from the
       pointer, so nothing else changes.
   * - reset (``rst_n``) in mid-traffic
     - the FIFO, missed counts, pointers, fills, pending and seen bits, frame phase, slots and
       queued abort events are cleared. The memories keep stale words, which the fills, the
       zero pointers and the seen bits hide. A stale count is never read, because the first
       launch of a stream after reset takes ``fifo_missed`` as its count and does not follow.

Size
----

A rough synthesis with Yosys and ABC on the ASAP7 RVT slow libraries, with the SRAMs and clock
gates left as black boxes, gives these counts. They are estimates, not results of the
project's synthesis flow, and they predate the stream counts and the capture aborts.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - planned
   * - ``sample_intake``
     - 1,230
     - 8,500 together
   * - ``autocorrelator`` (1,303 flops)
     - 9,983
     -
   * - ``capture``
     - 1,986
     - 1,500

The largest parts are the 288 per-stream flops with their 32-way selection, the 120-bit
history word held for the read-modify-write, and the eight 12x6 partial products.

The stream counts and the capture aborts add 237 flops, counted from the RTL:

.. list-table::
   :header-rows: 1

   * - unit
     - flops added
     - contents
   * - ``sample_intake``
     - 160
     - a 4-bit missed count for each of the 32 streams, and 4 bits in each of the 8 FIFO entries
   * - ``autocorrelator``
     - 29
     - 71 added: the 32 seen bits, the 24-bit launched count, unbroken (7), and the missed
       count, enable, seen and follows bits of the launched sample (8). The 42 flops that held
       the old count's upper bits and a copy of the pointer are gone.
   * - ``capture``
     - 48
     - an 11-bit idle count for each slot, the 3-bit abort queue and its event flop

A 24-bit counter for each stream at the port, with the count in every FIFO entry, would add 960
flops to the intake alone. The count is kept in the sums word instead, which is read and written
for every sample anyway, and is advanced at the launch. Only the drops at a full FIFO, which
never reach the autocorrelator, need flops of their own at the port.

Verification
------------

The unit bench in ``tests/unit/sync_front`` runs the three units in the simulator against the
model. ``python3 tests/unit/sync_front/run.py`` writes the vectors, builds and runs it, and
prints ``UNIT PASS``. ``--build`` names the folder for the vectors and the build, and ``--rtl``
the folder of the units' sources. The bench uses its own SRAM and clock-gate stand-ins, whose
read data is random except in the cycle after a read and whose contents are random at start.
It checks, with their cycle numbers:

- every live sample with its count and follows bit;
- every ``lag_ram0`` sums write (P and R), and every ``lag_ram1`` sums word with all its fields,
  count-only frames included;
- every history write, with its memory, word and the sample in its slot, and no history write
  from a count-only frame;
- every flag with its history bit;
- every dropped sample, dropped flag and abort event;
- every slot offer, and all 192 samples of each offered slot.

At the end it prints the number of errors of each kind of check.

Its eight sections cover:

- packets on eight streams, including both antennas of one carrier;
- bursts of 17 back-to-back samples that overflow the FIFO, same-stream back-to-back samples,
  two disabled streams (one enabled later), two commits mid-run, clamped sums and a stream
  held armed past the plateau bound;
- six packets for four slots with no release;
- a reset in mid-capture, with samples offered throughout the reset and in the first cycle
  after it;
- after that reset, a stream held disabled until its count is one past the count in its stale
  sums word, so that its first processed sample would pass for one that follows if the stale
  word were read as its own;
- gaps, on eight streams with filler bursts that drop chosen samples. A flag with 63 unbroken
  samples is refused and one with 64 takes a slot (both from a tone negated at a set sample,
  whose flag a single gap does not move). A capture aborts at a dropped sample, one aborts
  2,048 cycles after its stream stops, and three abort in one cycle when their streams are
  disabled together, giving three pulses. The three streams are then enabled again;
- counts, after a reset. Two streams lose 5 and 3 samples at a full FIFO before their first
  stored samples, and the second is disabled, so its first launch is a count-only frame with
  count 3. One stream loses 16 samples in a row, so its count falls one behind, and another
  loses 15 with its count exact. One stream is disabled during the hold-off after its flag and
  one while armed, and both resume with an unbroken run of 1;
- turns, on exact constants and tones without noise, each stream with one case. The streams
  arm on a constant, dip when its gain doubles, and then take a phase step. The cases are a
  flag by the turn alone with the metric above L, one sign of P differing at the smaller
  magnitude and then at equal magnitudes, P = 0 against a saved P in the third quadrant, a
  turn and a fall below L in one sample, a turn in the sample with run 255, a turn in the
  sample that finds its pending bit set by the other antenna's turn at the same sample, a
  phase step of 70 degrees and a tone drifting by 0.5 kHz/us that both turn at full height
  and never flag, a full-scale window followed by silence, and a stream disabled while armed
  after its dip and enabled again after P has turned.

The model checks that each section holds the cases that it is meant to hold.

Each of these changes to the RTL makes the bench fail:

- dropped samples not counted;
- a flag's history ignored, or a history of 63 taken as complete;
- the stream enable, the gap or the timeout ignored by the capture, or a timeout one cycle
  early;
- a second abort in one cycle lost;
- seen bits that a reset does not clear;
- a count-only frame that updates the detector fields, keeps the unbroken run, writes a history
  word, or does not write ``lag_ram1``;
- a first count after reset that leaves out the drops before it;
- a missed count that wraps after 15, or holds at 14;
- a turn of P ignored;
- a tie of the two magnitudes counted as a turn, or a turn on any differing sign;
- P = 0 counted as a turn;
- a fall below L and a turn in one sample that cancel each other;
- the run limit taken before the turn, or the turn taken during a hold-off;
- a turn counted without the dip bit, or with the dip bit of earlier samples alone;
- a dip bit that is not cleared when the stream disarms, or that a count-only frame clears;
- a sample with R = 0 taken as above.

The first count after reset and both changes of the missed count fail only in the counts
section. The changes to the detector fields and the unbroken run of a count-only frame fail there
and in the gaps section. The tie, P = 0, the cancelling ends, the run limit, the turn during a
hold-off and the count-only frame that clears the dip bit fail only in the turns section.

The bench passes with seeds 1 to 3. With ``--wrappers`` it builds instead with the project's
SRAM and clock-gate wrappers and their simulation models, and passes the same vectors (seed 1).
The count wrap at 2^24 is not simulated, nor is a flag refused because its stream is disabled
in the flag cycle, and the bench has not been run in four-state simulation. The history check
looks only at the slot that a write replaces. The other slots of the word are checked only
through the later samples that read them.
