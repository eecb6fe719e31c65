Design review
=============

The first plan of the block was reviewed before any design work. The reviewers had only the
requirements and the plan, worked concrete cases through it and reported each fault with its
failing case. All twelve are fixed in the plan that this specification follows. Bench runs are
named by their ``+test`` word and layout runs by their record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - After an even number of writes the update toggle is back at 0, so a core reset alone
       leaves the core on reset values while readback shows the written ones. A status read
       during a core reset never completes.
     - high
     - Each domain's reset state crosses into the other, both ends of every toggle pair are held
       in reset, a core read in core reset completes at once, and a commit is forced when
       either side leaves reset.
     - ``core_reset``, ``cfg_reset``, register-file unit bench
   * - A core reset at transfer 60 of a header makes transfer 61 a descriptor, and every later
       header is misframed.
     - high
     - The descriptor carries a 32-bit marker. After a reset or a descriptor error the intake
       discards transfers until a marker, and a cut block is dropped and counted.
     - ``header_framing``, ``core_reset``
   * - With a periodic STF the windows at 0, 32, 64, 96 and 128 correlate equally, and the true
       start may lie outside the 129 lags.
     - high
     - The last repetition is negated, the reference is repetition 6 then the negated
       repetition 7, and the flag is raised at the plateau's end.
     - ``stf_timing``, model check of the refinement unit bench
   * - At a carrier offset of fs/64 the two halves of the window cancel, and any integer offset
       removes the timing peak.
     - high
     - The fractional angle comes first, the integer offset is found by a 32-point DFT of one
       de-rotated period, and the search runs on fully de-rotated samples.
     - ``offsets``
   * - A header that arrives during another's decode waits about 980 cycles.
     - high
     - The bound applies to a header that finds no other waiting, all-frozen subtrees are
       skipped, ``llr_ram0`` has two channel regions, and ``subcarrier_ready`` falls while the
       read-back is more than 4 words behind.
     - ``workload``, ``latency``
   * - 24 lanes take 387 cycles a search against 344.
     - medium
     - LANES divides 64, so 8 or 16, chosen from the first synthesis.
     - ``stf_timing``, ``offsets`` (FIGURE search_cycles), ``runs/synth-first.rst``
   * - Streams 3 and 19 both flag one packet, take two slots and give two results.
     - medium
     - A flag starts the hold-off of the partner antenna too.
     - ``antennas_slots``
   * - A reset that falls 300 ps before an edge lets a port accept a transfer in reset.
     - medium
     - Resets are asserted and released synchronously, and the port flops are reset one cycle
       ahead of the logic behind them.
     - ``core_reset``, ``cfg_reset``, four-state reset check
   * - The 128-bit STF pattern takes four writes, each reloading the shadows mid-refinement, and
       a counter clear held as a level clears again on every write.
     - medium
     - A commit register loads all shadows together, each unit takes its values at a fixed
       point, and clears are events with their own toggle.
     - ``commit_clear``
   * - A registered ``format_ready`` shows word W twice.
     - medium
     - ``sync_ready`` and ``format_ready`` drive the load enables of their output registers.
     - ``ready``
   * - Two 64x256 RAMs in a 96 um band leave 29.5 um for the decoder, the capture RAMs are
       taller than their band, and the die was sized before the scan swap.
     - medium
     - The decoder band starts at x 72 with a 57 um channel, the capture column runs y 0-86,
       and the die is sized with scan flops counted.
     - ``runs/place-first.rst``
   * - The history address depends on a write pointer that is read second.
     - medium
     - Pointers, warm-up counts and started bits are in flops, the schedule takes 5 cycles a
       sample, and a sample whose stream is in the pipeline waits.
     - ``fifo``, ``runs/place-first.rst``

Changes after the review
------------------------

Two changes to the plan were made during the design. Each is recorded with the case that
forced it.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - With several slots copying history in the free cycles of the schedule, a stream whose
       samples come close together overwrites history slots before they are read.
     - medium
     - The capture takes each history sample from the sample that overwrites it, so history
       index k-1 arrives with live index 63+k and no lag memory read is needed.
     - ``antennas_slots``, ``fifo``, sync-front unit bench
   * - A reset of one domain shorter than the other's synchronizer is never seen there, so the
       forced commit is missed.
     - medium
     - Each side raises its link flag only after it has seen the other side idle, and the cfg
       side commits once on every link-up.
     - ``core_reset``, ``cfg_reset``, register-file unit bench with resets of 1 to 60 cycles

Second review
-------------

A second review of the plan against the requirements gave six cases. Each got a directed run
on the design as it stood. Five held and were fixed or shown handled, and one stays open.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - A stream whose enable is cleared, or whose samples stop, in mid-capture keeps its slot
       for good. Four such streams stop all later captures, and a stream enabled again joins
       samples from both sides of the gap.
     - high
     - A capture is aborted, its slot freed and the event counted when its stream is disabled,
       when a sample of the stream is missing, or after 2,048 cycles without one. A flag whose
       64-sample history holds a gap takes no slot.
     - ``capture_abort``, ``stream_count``, sync-front unit bench
   * - Nothing in the subcarriers tells a 40-bit header from an 80-bit one, so a descriptor
       with the wrong size loses the header. Decoding at both sizes takes two decodes, which
       the 700-cycle bound does not hold for a header behind another's decode.
     - high
     - Every header is decoded at both sizes and the size whose CRC passes is reported. The
       descriptor no longer carries a size. The change and its own review follow below.
     - ``header_size``, ``workload``, ``latency``
   * - After a core reset the core takes a descriptor and samples before the cfg side has
       committed, so the first header is decoded with the reset LLR shift.
     - high
     - The core takes no traffic until the first load after a core reset.
       ``subcarrier_ready`` stays low and samples are discarded until then. A short reset
       was already caught by the link-up handshake.
     - ``core_reset``, register-file unit bench
   * - A block of zero LLRs decodes to all-zero bits, whose CRC with a zero initial value is
       zero, so the header is reported with CRC pass.
     - high
     - CRC pass also needs at least 98 of the 196 channel LLRs to be nonzero.
     - ``empty_header``, header unit bench
   * - The partner antenna reads its detector state before the first antenna's flag, so one
       packet takes two slots.
     - medium
     - Already handled. The partner's pending bit is set in the flag stage, in flops, and the
       partner's next decision reads it there, whatever the order of the two streams.
     - ``partner_adjacent``
   * - A dropped sample is not counted in the stream's count, so every later STF end of that
       stream is one sample early.
     - medium
     - Every sample counts in its stream's count. A sample of a disabled stream takes a
       count-only frame, and a stored sample carries the number of its stream's samples dropped
       before it (exact up to 15 in a row).
     - ``stream_count``, sync-front unit bench

Blind decoding at both header sizes
-----------------------------------

Decoding every header at both sizes changed the header path and the decoder after the freeze.
The plan for it was reviewed first, and five findings on the decoder budget and the port rules
were fixed in the plan. The changed chapters (header path, decoder, interface and the
specification's latency section) were then reviewed again before any RTL was written, by a
reviewer who had only the requirements and those chapters. That review reported the last six
rows. All eleven are fixed.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - At D2 = 398, header C, buffered during A's decode, completes its intake one cycle after
       B starts and leaves 799 cycles after its last subcarrier.
     - high
     - A header's pass starts only after the previous header has started decoding, and
       ``subcarrier_ready`` falls when the pass is 4 words behind, so the bound is
       2 x D2 - 104 and D2 must be 402 or less. The schedule gives D2 = 364.
     - ``workload``, ``latency`` (third header of each triple), header unit bench
   * - With ``subcarrier_valid`` held high while a pass runs, a transfer accepted in a
       read-back slot cannot be written and is overwritten by the next one.
     - medium
     - ``subcarrier_ready`` is low in every read-back slot, and the interface chapter says so.
     - ``latency`` (held headers), ``ready``
   * - An all-zero header maps to 196 zero coded bits at both sizes and passes the zero-initial
       CRC at both.
     - medium
     - The outcome when both sizes pass is specified (see the size comparison below), and the
       minimum of 98 nonzero channel LLRs for CRC pass stays.
     - ``header_size``, ``empty_header``
   * - A descriptor in the first cycle after a core reset is decoded with the reset LLR shift.
     - medium
     - Already fixed by the settings-load rule: no traffic is accepted until the first
       settings load after a core reset.
     - ``settings_load``, ``cfg_reset``
   * - A bit-serial CRC needs 8 cycles for the information bits of one rate-one step, and the
       latency table took the header spacing as 113 cycles where intake and read-back
       alternate.
     - medium
     - The CRC takes every decided bit of a step at once (1 to 16 bits a cycle), rate-one nodes
       are decided in one step and memory steps after a decision start early. The latency
       table is recomputed (395, 625 and 625 cycles).
     - ``workload``, ``latency`` (FIGURE header_latency), decoder unit bench
   * - A block cut by a new descriptor while the header before it decodes waits at the
       descriptor gate for a handover that never comes, so the header path stops until a core
       reset.
     - high
     - The gate holds only at a block boundary. A descriptor met inside an open block is read at
       once and gives the abort with the new start.
     - ``header_framing`` (cuts while the previous header decodes and while it waits), header
       unit bench
   * - An error-free 80-bit header passes at 40 bits about once in 65,000, and the rule that
       reported 40 bits whenever it passed gave the wrong size and bits with CRC pass.
     - medium
     - When both sizes pass, the decode with fewer frozen disagreements is reported, then the
       one with the larger minimum magnitude, then 40 bits. In a model run of 400,000
       noiseless headers every wrong-size pass had 2 or 3 disagreements against 0.
     - ``header_size`` (two nonzero headers that pass at both sizes, and each deciding field)
   * - The counted ready cycle was given for the backlog only, so a cycle-exact checker could
       read the port stage either way.
     - low
     - The chapters state that a counted ready cycle also fills the port stage.
     - ``ready``, ``latency``
   * - The decision-side copy of a step was specified for stage-2 steps only, but 11 of 21
       early starts follow stage-3 to stage-5 steps, and two pairs chain back to back.
     - low
     - The decoder chapter specifies the hand-over for every step, the chained cases included.
     - decoder unit bench (every decision cycle against the model), ``workload``
   * - The size section was older than the change, which adds about 1,000 cells in an outline
       frozen at 52%.
     - low
     - Synthesis before and after is recorded in the specification. Rate recovery gave back its
       256-bit merge register, so the change leaves the design smaller.
     - ``runs/blind-decode.rst``, floorplan check
   * - Four small contradictions between chapters (the subcarrier RAM's contents, when the
       nonzero-LLR flag is ready, "passes 4" for "reaches 4", and 894 for 895 cycles).
     - low
     - Corrected in the chapters.
     - none (text)

Turn of P
---------

Taking the turn of P as a second end of the plateau changed the detection rule of the plan, so
the changed detection chapter was reviewed the same way, with only the requirements, the
chapter and the change. Six cases came back. Five are fixed in the model, the RTL and the
chapter together, and the sixth was a fault of the chapter's text.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - A P that keeps its size and rotates, as a narrowband interferer drifting by 0.2 to
       1 kHz/us makes it, turns against the saved P and flags, 15 to 940 times per 100,000
       samples where the fall below L gave none.
     - medium
     - A turn counts only once the metric has been at or below H since arming. A dip bit for
       each stream, in ``lag_ram1`` bit 104, records it.
     - sync-front unit bench (turns), ``stf_timing``, ``runs/detector-turn.rst``
   * - A phase step of 50 to 100 degrees in the front end after arming turns P at full
       height and flags before STF sample 95 in about half the packets at carrier offsets of
       k x 27 kHz, and in all of them at 13.5 kHz.
     - medium
     - The dip bit holds these back. The detection chapter states that the flag window is
       promised only for phase steps below 100 degrees after STF sample 48.
     - sync-front unit bench (turns), ``stf_timing``, ``runs/detector-turn.rst``
   * - The chapter's two statements of the turn disagree at P = (0, 0) against a saved P with
       both parts negative, so model and RTL could each follow one and a silent input could
       flag.
     - medium
     - The turn is defined once, as the projection of P on the sign pair of the saved P below
       zero. P = 0 and equal magnitudes are no turn, and a zero part of the saved P counts as
       positive. Model and RTL follow it bit for bit.
     - sync-front unit bench (turns)
   * - At low ``threshold_high`` or a short plateau a stream arms on the rising edge of the
       STF or on noise, and its packet's own P turns against that saved P before sample 95.
     - low
     - The chapter states the flag window of 95 to 223 and the settings for which it is
       promised (``threshold_high`` of 96 or more, ``plateau_length`` of 16 or more).
     - ``stf_timing``, with the window checked by the case generator
   * - Verification lacked the flag window, the SNRs and offsets of ``stf_timing``, the bench
       cases for the turn and the RTL changes that must fail them.
     - medium
     - The chapter gives the window and the run's settings, SNRs and offsets. The unit bench
       has a turns section with one stream for each case, and the list of RTL changes that
       fail it is in the detection and verification chapters.
     - sync-front unit bench (turns), ``stf_timing``
   * - After a full-scale window and silence, P stays at (-1, 0) with R = 0, so M = 1 > H = 0
       and the stream arms on nothing. The chapter said that the clamp error is worked off.
     - low
     - The text is corrected. A sample with R = 0 is no longer above, a change of the existing
       rule that costs one zero test of R.
     - sync-front unit bench (bursts, turns)

Wrap rule of the integer offset search
--------------------------------------

The wrap rule of release 1.2 changes what the refinement reports, so it was reviewed the same
way, independently of its design, with the requirements, the plan, the changed RTL, model and
chapters. The review worked the rule at the wrap (theta on either side of each
threshold, at 32,767 and -32,768), at the ends of the offset range and beyond them, and at the
limits of the 3-bit field (+3 and -3 in the field and in the 21-bit phase step, no -4), with
ties, the two extra compare cycles and a reset during the choice. A standalone check of the
search against the model, kept outside the repository, agreed on 3,585 vectors. Two cases came back.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - Theta lies near half a turn for any total offset near plus or minus 0.5, 1.5 and
       2.5 fs/32, so the rule let -3 or +3 compete there too. At 0 dB leakage of the
       sign-quantized DFT lifted a wrong one just above the best: a packet at +0.418 fs/32
       with theta 28,350 took k = -3 (S(-3) = 79,050 against S(0) = 77,604), and over 6,000
       packets the rule gained 26 and lost 10 against release 1.1.
     - medium
     - -3 and +3 must also beat the running best by more than a quarter of it. The quarter is
       the smallest power-of-two fraction above the largest lead of a wrong -3 or +3 in
       12,000 packets at 0 dB (1.145). On 28,000 further packets at 0 dB and 15,300 at 3 and
       6 dB the rule loses no packet that release 1.1 finds.
     - ``tests/unit/refine/compare_search.py`` and the refinement unit bench (margin cases),
       ``offsets`` (stream 15), ``runs/refine-wrap-rule.rst``
   * - The chapters gave the total offset of -3 and +3 as within plus or minus 2.656 fs/32,
       but k = -3 with theta = 22,528 gives -2.65625, so a check written from the text fails
       on 33 values of theta.
     - low
     - The interface and refinement chapters give the exact range, -2.65625 <= k + theta /
       2^16 < +2.65625.
     - refinement unit bench (theta held at 22,528, 22,527, -22,528 and -22,529)

SRAM clock gating and hold recovery on a new layout
---------------------------------------------------

Release 1.3 is a new layout of release 1.2's function. Each SRAM is clocked through a clock gate
in its wrapper, enabled by the wrapper's own enable, because the SRAM views charge 1.345 pJ on
every clock edge whatever the enable does. The layout also recovers hold buffers and area. The
plan of this release was reviewed the same way, by a reviewer who had the requirements, the plan
and the released design, and who worked cases through the clock tree, the pins, the power figure,
the testbench and hold. Five faults came back.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - The clock-tree hook that feeds each SRAM's clock from one level up takes the first input
       of the driving cell. With the gate in, that input is the gate's enable, so the hook would
       rewire the enable, and CI's equivalence proof runs before the hook.
     - high
     - The hook finds the gate's clock pin by its clock role and never touches the enable. CI
       proves the netlist after the clock tree equal to the RTL, as well as the placed one.
     - CI step ``equiv-cts``, and the list of each gate's enable net in ``runs/release-1.3.rst``
   * - Pins are placed after a first global placement, so a new netlist moves them along their
       edges, and a floorplan-stage DEF of the released design holds no pin shapes to compare.
     - high
     - Every pin is placed from a table that a script writes from the routed DEF of release 1.2.
       Sign-off's frozen check holds ports, pins, pin order and outline to release 1.2's
       placement stage, rebuilt from its commit, and a pin check holds the layout to the table.
     - sign-off ``frozen``, ``make check-pins`` (seen to fail on a moved pin)
   * - A flat power ceiling of 45 mW passes with only the capture and subcarrier RAMs gated
       (about 43.8 mW), while the lag and LLR RAMs are still clocked every cycle.
     - medium
     - The power goal is release 1.2's power less 90% of the idle-edge power at the measured
       duties, and at most 42.0 mW. Each SRAM's clock-pin power is held to its duty.
     - sign-off ``goals``, ``make check-sram-power``, ``runs/power-breakdown.rst``
   * - The testbench's twelve runs and files are locked, so a surviving mutant in new gate logic
       has no remedy.
     - medium
     - The gate takes the wrapper's existing enable and adds no expression to the draw. New case
       files beside the locked ones run as extra bench runs, and a survivor that no test can
       reach is listed.
     - the mutant result of the release run, ``runs/release-1.3.rst``
   * - Hold buffers taken out down to +5 ps leave nothing for the chip top, whose flat timing
       reads hold inside an ASAP7 block some picoseconds worse than the block alone.
     - medium
     - Hold at FF must stay at least +10 ps, and a hold buffer is taken out only where its path
       keeps 15 ps without it, timed on sign-off's extraction.
     - sign-off ``goals`` (hold), the recovery stage's log, ``runs/release-1.3.rst``

Spare cells, clock balance and a metal-only ECO
-----------------------------------------------

Release 1.4 is a new layout of release 1.3's function with spare cells for metal-only changes,
the SRAM clock gates taken off the root net of core_clk, and a metal-only ECO rehearsed on the
routed database. Its plan was reviewed by one reviewer, who had the requirements, the plan and
the released design. Five faults came back, and the plan was fixed before any run.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - An incremental route on the routed database moves untouched neighbouring wires and
       clock trunks, so a change meant for the metal layers alone rewires nets that nobody
       touched, the clock among them.
     - high
     - The touched nets are routed in a scratch session from the DEF in which every other net
       is held as special wiring, and only their wiring is spliced into the patched DEF.
     - ``make check-eco-nets`` (the DEF-to-DEF comparison of changed nets), and the ECO's
       sign-off goal on ``nets_rerouted``
   * - Spare scan flops off the chains fail the project's chain checks, and a stitch that runs
       after them takes them into the chains.
     - high
     - Spares are created after the chains are stitched, and every chain check leaves out
       exactly the instances of the spare table.
     - ``make check-floorplan``, ``make check-routed`` and ``make check-scan-shift``, each seen
       to fail on a functional register left off a chain
   * - A spare register with its clock tied is unclocked for sign-off, and using it later adds a
       sink to the tree, which the ECO's frozen clock tree rejects.
     - high
     - Spare registers are sinks of the balanced tree, with data, scan input and scan enable
       tied, and their clock power counts in the power figure.
     - sign-off ``constrained`` and ``clocks``, the register skew of ``make check-clocks``
       with the spare registers counted, and the ECO's frozen ``clock_tree``
   * - The spare check as first planned fails on the spares that the rehearsal uses, and it
       needs a routed layout, which CI does not build.
     - medium
     - The check tells free spares from used ones and judges used spares as logic. CI runs it
       on the DEF after the clock tree, and make signoff on both routed DEFs.
     - ``make check-spares-cts`` in CI, ``make check-spares`` and ``make check-eco-spares`` in
       ``make signoff``
   * - The SRAM lead of 48 ps was derived on early arrivals at FF but judged on other
       arrivals, and several targets sat off release 1.3's figures, so they could pass with a
       worse layout.
     - medium
     - check-clocks judges each SRAM's lead on early arrivals at FF against 48 ps, and lists an
       SRAM whose input setup can't give that lead with both figures. The targets were
       tightened to release 1.3's figures or better.
     - ``make check-clocks``, ``make check-leaf-loop``, ``make hold-buffers`` and sign-off
       ``goals``, in ``runs/release-1.4.rst``
