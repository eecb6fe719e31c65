Unit interfaces
===============

Tarland-SYNC is one flat level, ``tarland_sync``, built from the units below. This note fixes
the signals between them, so that each unit can be written and tested on its own. Port-level
behaviour is in the interface specification, and each unit's arithmetic is in its own chapter.

Common rules
------------

- All units run on ``core_clk`` except the cfg half of the register file. Inside a unit the
  clock is ``clk``.
- Resets are synchronous and active low. ``port_rst_n`` comes straight from the reset
  synchronizer and resets only the flops that accept or offer a transfer at a top-level port.
  ``rst_n`` is one cycle later and resets everything else. Datapath registers have no reset
  when their content is qualified by a valid bit.
- A port flop that loads from the logic behind it (``sync_valid``, ``format_valid``,
  ``subcarrier_ready``, ``reg_ack`` and ``reg_rdata``) also takes ``rst_n`` into its input. After
  a reset pin low at one edge only, the port flops run again at the edge at which ``rst_n``
  resets the logic, and they must not load the logic's state from before the reset.
- Every flop is clocked on the rising edge. There is no asynchronous reset anywhere, because the
  ASAP7 scan flops have none.
- SRAMs, clock gates and synchronizers are used only through the wrappers below.
- Every unit that holds a clock gate or an SRAM wrapper takes ``scan_enable`` for the test
  enable of its gates.
- No ``initial`` block, system task or ``ifdef`` in RTL. Assertions may stay in RTL.
- One module per file, ``rtl/NAME.sv``. The only parameters are in ``tarland_pkg`` and the two
  generated packages, and no instance overrides them.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - module
     - ports
     - behaviour
   * - ``sram_256x128``, ``sram_256x64``, ``sram_128x64``, ``sram_64x256``
     - ``clk``, ``scan_enable``, ``enable``, ``write``, ``address``, ``write_data``,
       ``read_data``
     - single port. A read (``enable`` high, ``write`` low) gives ``read_data`` in the next
       cycle only. ``read_data`` is undefined after a write or an idle cycle, so the user
       registers it in the cycle after its own read. Contents are undefined after reset. The
       macro (instance ``macro``) is clocked through ``access_gate``, a ``clock_gate`` enabled
       by the wrapper's ``enable``, the net that also drives ``ce_in``. With ``scan_enable``
       low the gate removes the idle edges, on which the kit's views charge clock energy
       whatever ``ce_in`` does. With ``scan_enable`` high every edge passes.
   * - ``clock_gate``
     - ``clk``, ``enable``, ``scan_enable``, ``gated_clk``
     - ICGx1_ASAP7_75t_R (instance ``gate``). ``enable`` is sampled while ``clk`` is low.
   * - ``sync_2ff``
     - ``clk``, ``rst_n``, ``d``, ``q``
     - two-flop synchronizer for one bit, reset to 0
   * - ``reset_sync``
     - ``clk``, ``rst_in_n``, ``scan_mode``, ``port_rst_n``, ``rst_n``
     - two flops, then one more register. In ``scan_mode`` both outputs follow ``rst_in_n``.

Register values and events
--------------------------

The register file holds a ``core_clk`` shadow of each setting, loaded together at a commit.
A unit copies the settings it uses into its own working registers at its fixed point, so a
commit never changes an operation already running.

After a core reset the core takes no traffic until the first commit load. The
``stream_enable`` shadow therefore resets to 0 rather than to the register's reset value, so
every sample takes a count-only frame of the autocorrelator and the capture unit frees every
capturing slot until the load. ``settings_loaded`` is set by the first load and cleared only by a core reset.
It closes the subcarrier port in the same span. The other shadows reset to the register reset
values.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - user
     - taken
   * - ``stream_enable``
     - 32
     - autocorrelator, capture
     - at a sample boundary (autocorrelator), in every cycle (capture)
   * - ``threshold_high``, ``threshold_low``
     - 8 each
     - autocorrelator
     - at a sample boundary
   * - ``plateau_length``
     - 8
     - autocorrelator
     - at a sample boundary
   * - ``holdoff``
     - 16
     - autocorrelator
     - at a sample boundary
   * - ``stf_signs``
     - 64
     - refinement
     - at the start of a refinement
   * - ``occupied_mask``
     - 32
     - refinement
     - at the start of a refinement
   * - ``llr_shift``
     - 5
     - header intake
     - at a descriptor
   * - ``settings_loaded``
     - 1
     - header intake
     - in every cycle, into the ``subcarrier_ready`` flop

Units report events as one-cycle pulses on ``core_clk``. The register file counts them and sets
the sticky bits.

.. list-table::
   :header-rows: 1

   * - pulse
     - from
     - counts or sets
   * - ``event_sample_dropped``
     - sample intake
     - dropped-sample counter, FIFO overflow sticky bit
   * - ``event_flag``
     - autocorrelator
     - flag counter
   * - ``event_flag_dropped``
     - capture
     - dropped-flag sticky bit
   * - ``event_refinement``
     - refinement
     - refinement counter
   * - ``event_descriptor_error``
     - header intake
     - descriptor-error sticky bit
   * - ``event_header_cut``
     - header intake
     - cut-header sticky bit
   * - ``event_header``
     - decoder
     - header counter
   * - ``event_crc_fail``
     - decoder
     - CRC-failure counter
   * - ``event_capture_aborted``
     - capture
     - aborted-capture counter and sticky bit

Sync path
---------

``sample_intake`` owns the sample port and its 8-entry FIFO, and offers one sample at a time to
the autocorrelator.

.. list-table::
   :header-rows: 1

   * - signal
     - dir (from intake)
     - meaning
   * - ``fifo_valid``, ``fifo_data[23:0]``, ``fifo_tag[4:0]``, ``fifo_missed[3:0]``
     - out
     - head of the FIFO, with the number of samples of its stream dropped at the full FIFO
       since the stream's previous stored sample, held at 15
   * - ``fifo_take``
     - in
     - the autocorrelator takes the head in this cycle

``autocorrelator`` keeps the lag memories (instances ``lag_ram0`` and ``lag_ram1``), the
running sums and the detector. It passes every sample it processes to the capture unit, with the
stream's sample count and the history sample that it overwrites, and raises a flag with the saved
P. The capture unit takes a slot's history from ``live_oldest`` and never reads the lag
memories, because a history read in an idle cycle can lose the race with the stream's next
sample.

.. list-table::
   :header-rows: 1

   * - signal
     - dir (from autocorrelator)
     - meaning
   * - ``live_valid``, ``live_stream[4:0]``, ``live_sample[23:0]``, ``live_count[23:0]``
     - out
     - a sample as processed, with its stream's sample count (wraps at 2^24). The count is that
       of the stream's last launched sample plus one plus ``fifo_missed``, or ``fifo_missed``
       alone at the stream's first launch after reset.
   * - ``live_follows``
     - out
     - the stream has been launched since reset, ``fifo_missed`` is 0 and the stream's last
       launch was processed rather than count-only, so the count is one more than that of the
       stream's last processed sample
   * - ``live_oldest[23:0]``
     - out
     - the stream's sample processed 64 places before this one, which this sample replaces in
       the history (zero while fewer than 64 samples have been processed). Within an unbroken
       run that is the sample with count ``live_count - 64``.
   * - ``flag_valid``, ``flag_stream[4:0]``, ``flag_count[23:0]``, ``flag_p_i[23:0]``,
       ``flag_p_q[23:0]``
     - out
     - a flag. ``flag_count`` is the count of the sample that raised it. It comes after that
       sample's ``live_valid`` and before the stream's next one.
   * - ``flag_history_complete``
     - out
     - with the flag, the flag sample and the 63 processed samples before it have consecutive
       counts (an unbroken run of 64), so the flag may take a slot

``capture`` owns ``capture_ram0`` and ``capture_ram1`` (slots 0-1 and 2-3). Sample index ``i``
of a slot (0 to 191) is the stream's sample with count ``flag_count - 63 + i``. The refinement
unit reads slots and releases them.

.. list-table::
   :header-rows: 1

   * - signal
     - dir (from capture)
     - meaning
   * - ``slot_ready``, ``slot_id[1:0]``, ``slot_stream[4:0]``, ``slot_count[23:0]``,
       ``slot_p_i[23:0]``, ``slot_p_q[23:0]``
     - out
     - the lowest full slot that is not yet taken
   * - ``slot_take``
     - in
     - the refinement starts on that slot
   * - ``slot_release``, ``release_id[1:0]``
     - in
     - the slot's result was accepted at ``sync_ready``; the slot is free
   * - ``capture_read``, ``capture_slot[1:0]``, ``capture_index[7:0]``
     - in
     - read one sample of a full slot
   * - ``capture_grant``
     - out
     - the read is taken in this cycle. Capture writes have priority.
   * - ``capture_valid``, ``capture_sample[23:0]``
     - out
     - the answer, a fixed number of cycles after the grant

``refinement`` runs the CORDIC, the cross-correlator and the search, and ``sync_output`` keeps
the 4-entry result FIFO and the ``sync_`` port. The refinement passes each result to
``sync_output`` with its slot number, and ``sync_output`` pulses ``slot_release`` when the
result leaves the block.

Header path
-----------

``header_intake`` owns the ``subcarrier_`` port and ``subcarrier_ram``. It frames blocks by the
marker, estimates the channel, combines the antennas and forms the 6-bit LLRs. ``rate_recovery``
places them, in the layout of each header size, into a slot of two channel regions of ``llr_ram0``
through the decoder's memory arbiter.

.. list-table::
   :header-rows: 1

   * - signal
     - dir (from header intake)
     - meaning
   * - ``llr_start``, ``llr_tag[4:0]``
     - out
     - a new header block begins
   * - ``llr_valid``, ``llr_real[5:0]``, ``llr_imag[5:0]``, ``llr_last``
     - out
     - the LLRs of one data subcarrier in coded-bit order (real part first); ``llr_last`` on the
       98th
   * - ``llr_abort``
     - out
     - the block was cut short and is dropped. It comes with the ``llr_start`` of the block
       that cut it.
   * - ``llr_ready``
     - in
     - rate recovery takes the ``llr_start``, ``llr_valid`` or ``llr_abort`` shown in this cycle
   * - ``block_open``
     - in
     - rate recovery holds a block that it has not handed over
   * - ``header_waiting``
     - in
     - the decoder holds a header that has not started decoding. With ``block_open`` it keeps
       the read-back pass from opening the next block.

``polar_decoder`` owns ``llr_ram0`` and ``llr_ram1``. The channel region of slot ``s`` (0 or 1) for
size code ``z`` (0 for 40 bits, 1 for 80 bits) is words ``16s + 8z`` to ``16s + 8z + 7`` of
``llr_ram0``. Word ``w`` of a region holds 32 LLRs of 8 bits: mother-code
index ``16w + p`` in bits ``[8p+7:8p]`` and index ``128 + 16w + p`` in bits ``[128+8p+7:128+8p]``
for ``p`` from 0 to 15, so one word feeds the 16 PEs at the root. Rate recovery reaches
``llr_ram0`` through this arbiter, in which the decoder always wins.

.. list-table::
   :header-rows: 1

   * - signal
     - dir (from rate recovery)
     - meaning
   * - ``rr_request``, ``rr_write``, ``rr_address[5:0]``, ``rr_write_data[255:0]``
     - out
     - one access to ``llr_ram0``
   * - ``rr_grant``
     - in
     - the access is taken in this cycle
   * - ``rr_read_data[255:0]``
     - in
     - the raw SRAM output, valid in the cycle after a granted read
   * - ``region_valid``, ``region_id``, ``region_tag[4:0]``, ``region_enough_llrs``
     - out
     - both regions of slot ``region_id`` are complete and wait for decoding. ``region_enough_llrs`` is high when
       at least ``NONZERO_LLR_MINIMUM`` of the block's 196 channel LLRs are not zero.
   * - ``region_accept``
     - in
     - the decoder takes the region into its queue in this cycle (high only with ``region_valid``)
   * - ``region_release``, ``release_region``
     - in
     - the decoder has read slot ``release_region`` for the last time, and it may be preset again

``format_output`` keeps the ``format_`` port. The decoder passes it one 96-bit word per header.

.. list-table::
   :header-rows: 1

   * - signal
     - dir (from decoder)
     - meaning
   * - ``result_valid``, ``result_word[95:0]``
     - out
     - a format word, held until it is taken
   * - ``result_ready``
     - in
     - ``format_output`` takes the word in a cycle with both high
