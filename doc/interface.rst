Interface specification
=======================

Tarland-SYNC has four streaming ports on ``core_clk``, a register port on ``cfg_clk``, two
reset pins and the scan pins. The two clocks are asynchronous. This chapter gives what is seen
at the pins: the ports and their handshakes, the register map, how the register file crosses
between the clocks, and what each reset does. The arithmetic behind the streaming ports is in
the chapters named below, and the signals between the units are in the Unit interfaces chapter.

Ports
-----

Every output comes straight from a flop and every input goes straight into a flop, except that
``sync_ready`` and ``format_ready`` drive the load enables of their output registers. No
combinational path crosses the block. A budget is the external delay of the path outside the
block, counted from the mean clock arrival, with a minimum of 0.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - budget
     - edge
   * - ``core_clk``
     - 1
     - in
     -
     - 909 ps period
     - north
   * - ``cfg_clk``
     - 1
     - in
     -
     - 4 ns period
     - north
   * - ``core_rst_n``
     - 1
     - in
     - ``core_clk``
     - asynchronous
     - north
   * - ``cfg_rst_n``
     - 1
     - in
     - ``cfg_clk``
     - asynchronous
     - north
   * - ``sample_valid``
     - 1
     - in
     - ``core_clk``
     - 365 ps
     - west, south part
   * - ``sample_data``
     - 24
     - in
     - ``core_clk``
     - 365 ps
     - west, south part
   * - ``sample_tag``
     - 5
     - in
     - ``core_clk``
     - 365 ps
     - west, south part
   * - ``sync_valid``
     - 1
     - out
     - ``core_clk``
     - 410 ps
     - west, middle
   * - ``sync_data``
     - 64
     - out
     - ``core_clk``
     - 410 ps
     - west, middle
   * - ``sync_ready``
     - 1
     - in
     - ``core_clk``
     - 410 ps
     - west, middle
   * - ``subcarrier_valid``
     - 1
     - in
     - ``core_clk``
     - 410 ps
     - west, north part
   * - ``subcarrier_data``
     - 48
     - in
     - ``core_clk``
     - 410 ps
     - west, north part
   * - ``subcarrier_ready``
     - 1
     - out
     - ``core_clk``
     - 410 ps
     - west, north part
   * - ``format_valid``
     - 1
     - out
     - ``core_clk``
     - 500 ps
     - east, above the keep-out
   * - ``format_data``
     - 96
     - out
     - ``core_clk``
     - 500 ps
     - east, above the keep-out
   * - ``format_ready``
     - 1
     - in
     - ``core_clk``
     - 500 ps
     - east, above the keep-out
   * - ``reg_req``
     - 1
     - in
     - ``cfg_clk``
     - 2.0 ns
     - north
   * - ``reg_write``
     - 1
     - in
     - ``cfg_clk``
     - 2.0 ns
     - north
   * - ``reg_addr``
     - 16
     - in
     - ``cfg_clk``
     - 2.0 ns
     - north
   * - ``reg_wdata``
     - 32
     - in
     - ``cfg_clk``
     - 2.0 ns
     - north
   * - ``reg_ack``
     - 1
     - out
     - ``cfg_clk``
     - 2.0 ns
     - north
   * - ``reg_rdata``
     - 32
     - out
     - ``cfg_clk``
     - 2.0 ns
     - north
   * - ``scan_enable``
     - 1
     - in
     - both
     - shift mode only
     - north
   * - ``scan_mode``
     - 1
     - in
     - static
     - shift mode only
     - north
   * - ``scan_in``
     - 8
     - in
     - seven chains on ``core_clk``, one on ``cfg_clk``
     - shift mode only
     - north
   * - ``scan_out``
     - 8
     - out
     - as ``scan_in``
     - shift mode only
     - north

All flops are clocked on the rising edge. In this chapter "edge t" is a rising edge of the
port's clock, and a signal "sampled at edge t" is its value just before that edge.

Clocks and resets
-----------------

``core_clk`` runs at 1.1 GHz (909 ps) and ``cfg_clk`` at 250 MHz (4 ns), with no phase relation.
In the shift mode both run at 100 MHz. Both clocks must run while their reset is low.

``core_rst_n`` and ``cfg_rst_n`` are active low and may change at any time. Each passes two
flops in its own domain before it acts, so assertion and release are both synchronous, and a
pin low at a single edge is enough for a full reset. For a pin sampled low at edge t:

- the port flops of that domain (``sample_valid`` in, ``sync_valid``, ``subcarrier_ready``,
  ``format_valid``, the register port's request flop, ``reg_ack`` and ``reg_rdata``) take their
  reset value at edge t+2;
- all other logic of the domain takes its reset value at edge t+3.

For a pin sampled high again at edge r, the port flops run normally from edge r+2 and the logic
from edge r+3. So no port accepts a transfer while the logic behind it is in reset.

With ``scan_mode`` high both internal resets follow the pin directly, bypassing the two flops.
``scan_mode`` is held low in the functional mode.

Streaming ports
---------------

Samples
~~~~~~~

The sample port has no ready. A sample is taken at every edge at which ``sample_valid`` is high,
and is dropped and counted (``DROPPED_SAMPLE_COUNT`` and the FIFO overflow sticky bit) when the
8-entry FIFO is full. A burst of up to 9 back-to-back samples of different streams is
always absorbed, a tenth is dropped at 2 of the 5 frame phases, and an eleventh always. The
mean rate is one sample per 9.95 cycles. The Sample intake, autocorrelator and capture chapter
gives the detector and the corner cases.

Every stream has a 24-bit sample count, the number of its samples taken at the port since the
core logic left reset, modulo 2^24. The first sample of a stream after a core reset has count 0.
Every sample counts, including one dropped at a full FIFO, one of a disabled stream and one
discarded before the settings are loaded (see Core reset alone). So the STF end of a sync result
is in the same count as the demodulator's, whatever was dropped before it. The count stays exact
while no stream loses more than 15 samples in a row at a full FIFO, which takes about 5,000
cycles of overload. Beyond that the count falls behind by the excess.

A stream's samples are processed only while its bit in the loaded ``STREAM_ENABLE`` is set.
Every other sample still takes one frame of the autocorrelator, in which only its stream's
count advances, so samples of every stream leave the FIFO at the same pace.

.. list-table:: Sample
   :header-rows: 1

   * - bits
     - field
   * - ``sample_data[23:12]``
     - I, 12-bit two's complement
   * - ``sample_data[11:0]``
     - Q, 12-bit two's complement
   * - ``sample_tag[4]``
     - antenna
   * - ``sample_tag[3:0]``
     - carrier. The partner antenna of stream s is s XOR 16.

Sync results
~~~~~~~~~~~~

A word leaves at an edge at which ``sync_valid`` and ``sync_ready`` are both high. Once raised,
``sync_valid`` stays high with the same ``sync_data`` until that edge or a core reset.
``sync_ready`` may change in any cycle, and the next word (if any) appears in the cycle after a
transfer, so a word is never shown twice. Up to four results wait inside the block, and none is
lost while ``sync_ready`` is low, because the capture slots then stay busy and further flags are
dropped and counted instead. The Refinement and sync results chapter gives the fields in detail.

A flag takes a capture slot only when the 64 samples of its stream up to and including the flag
sample (counts ``c - 63`` to ``c``) were all processed. A capture then records the next 128
samples of the stream. It is aborted, and its slot freed without a result, when:

- the stream's bit in the loaded ``STREAM_ENABLE`` is 0;
- a processed sample of the stream does not have the count after the last one recorded, because
  a sample was dropped or discarded in between;
- 2,048 cycles pass after the flag, or after the last recorded sample, with no processed sample
  of the stream.

A refused flag and an aborted capture both count in ``ABORTED_CAPTURE_COUNT`` and set the
aborted capture sticky bit. The refused flag still counts in ``FLAG_COUNT`` and still starts the
hold-off on its stream and the partner stream. Slots that are full, under refinement or waiting
for ``sync_ready`` are never aborted.

.. list-table:: ``sync_data``
   :header-rows: 1

   * - bits
     - field
   * - 63:59
     - stream tag
   * - 58:35
     - STF end, the stream's 24-bit sample count of the last STF sample
   * - 34:19
     - fractional angle theta, signed, full circle 2^16, phase gained over 32 samples
   * - 18:16
     - integer offset k from -3 to +3, two's complement, in units of fs/32. k = -3 comes only
       with theta >= 22,528 and k = +3 only with theta < -22,528, so the total offset is
       -2.65625 <= k + theta / 2^16 < +2.65625 fs/32. Either needs a mask score more than a
       quarter above the best of k = -2 to +2 (S(k) > best + (best >> 2)). -4 never occurs.
   * - 15:0
     - peak metric, unsigned

Header subcarriers
~~~~~~~~~~~~~~~~~~

A transfer happens at an edge at which ``subcarrier_valid`` and ``subcarrier_ready`` are both
high. The demodulator may change ``subcarrier_valid`` and ``subcarrier_data`` in any cycle.
``subcarrier_ready`` is high exactly when, one cycle earlier, at most 3 accepted transfers were
waiting for the read-back pass and the two intake stages were not both full. A cycle with
``subcarrier_ready`` high counts as bringing a transfer, both to the waiting transfers and to
the first stage, whether or not ``subcarrier_valid`` was high. So at most 4 transfers ever
wait, and a transfer that meets a read of the RAM waits in the second stage rather than being
lost. The pass opens a header only after the header before it has started decoding, so
``subcarrier_ready`` stays low once 4 transfers of a header wait behind a decode that has not
started. A descriptor that cuts a block is taken at once and never waits for that decode.

A header block is 113 transfers: a descriptor, 14 DMRS subcarriers and 98 data subcarriers.
After a reset or a descriptor error the block waits for a descriptor with the marker, and a
block cut short by the next descriptor is dropped and counted. The Header front end and rate
recovery chapter gives the framing table and the arithmetic.

Both header sizes fill the same 98 data subcarriers, so the demodulator cannot know the size
and the descriptor does not carry it. Every header is decoded at 40 bits and at 80 bits, and
the format word reports the size whose CRC passes, as given under Format fields.

.. list-table:: Descriptor
   :header-rows: 1

   * - bits
     - field
   * - ``[4:0]``
     - stream tag
   * - ``[5]``
     - ignored (formerly the header size). Either value gives a valid descriptor.
   * - ``[15:6]``
     - reserved, must be zero
   * - ``[47:16]``
     - marker ``0x9D4E2B71``

.. list-table:: Subcarrier
   :header-rows: 1

   * - bits
     - field
   * - ``[23:12]``, ``[11:0]``
     - antenna 0, real and imaginary part, 12-bit two's complement
   * - ``[47:36]``, ``[35:24]``
     - antenna 1, real and imaginary part

Format fields
~~~~~~~~~~~~~

A word leaves at an edge at which ``format_valid`` and ``format_ready`` are both high. The rules
are those of the sync result port. Two words can wait behind the output register, and the
decoder stops while they are full. Header latency, from the last accepted subcarrier of a
header to the first cycle of its ``format_valid`` with ``format_ready`` high, is at most 700
``core_clk`` cycles for a header that finds no other header waiting to start decoding. The
specification chapter gives its three cases, and the Polar decoder and format fields chapter
gives the fields in detail.

Each header gives exactly one word. A size passes when the CRC of that size's decode matches
and at least 98 of the header's 196 channel LLRs are not zero:

.. list-table::
   :header-rows: 1

   * - 40 bits
     - 80 bits
     - size (bit 80)
     - CRC pass (bit 81)
     - header bits, magnitude and disagreements
   * - pass
     - fail
     - 0
     - 1
     - of the 40-bit decode
   * - fail
     - pass
     - 1
     - 1
     - of the 80-bit decode
   * - pass
     - pass
     - 0 or 1, by the comparison below
     - 1
     - of the reported size's decode
   * - fail
     - fail
     - 1
     - 0
     - of the 80-bit decode

When both sizes pass, the size whose decode has fewer frozen-bit disagreements (bits 95:94) is
reported, then the one with the larger minimum magnitude (bits 93:87), then 40 bits. A decode
at the wrong size passes its CRC by chance about once in 2^16, and it then shows disagreements
and a small minimum magnitude, so a clean header is reported at its sent size. A header that
passes at the wrong size with no more disagreements and no smaller minimum magnitude than at
its own size is reported at the wrong size with CRC pass 1. Both sizes pass for an all-zero
header, because both map it to an all-zero codeword and the CRC has a zero initial value, and
its reported size then follows the comparison, not the size sent. A word with CRC pass 0
counts once in ``CRC_FAIL_COUNT``.

The count of nonzero channel LLRs keeps a header with no signal from passing. With all LLRs
at 0 every information bit is decided as 0, and the CRC of zeros is zero at both sizes, so the
CRC alone would pass it. A header that has fewer than 98 nonzero LLRs passes at neither size.

.. list-table:: ``format_data``
   :header-rows: 1

   * - bits
     - field
   * - 79:0
     - header bits of the reported size, first decided bit in bit A-1 (A = 40 or 80). For
       A = 40, bits 79:40 are 0.
   * - 80
     - reported size, 0 for 40 bits and 1 for 80 bits, by the table above
   * - 81
     - CRC pass: the reported size passes
   * - 86:82
     - stream tag from the descriptor
   * - 93:87
     - smallest LLR magnitude on which a leaf pair decided an information bit
   * - 95:94
     - frozen-bit disagreements, held at 3

Register port
-------------

The register port is a four-phase handshake on ``cfg_clk``:

#. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and, for a write,
   ``reg_wdata``. Let t be the first edge at which ``reg_req`` is sampled high.
#. The master holds all four stable until it sees ``reg_ack``.
#. ``reg_ack`` is high for exactly one cycle. For a read, ``reg_rdata`` holds the data in that
   cycle.
#. The master lowers ``reg_req``. It must be sampled low at one edge at least before the next
   request.

``reg_rdata`` is 0 in every cycle except the acknowledge cycle of a read. A write takes effect at
the edge at which ``reg_ack`` rises. A master clocked on ``cfg_clk`` that lowers ``reg_req`` at
the edge after the acknowledge can start a local access every 4 cycles.

.. list-table:: Acknowledge timing, both domains out of reset
   :header-rows: 1

   * - access
     - ``reg_ack`` rises at edge
   * - local (every address except the three below)
     - t+1
   * - write to ``COMMIT`` or ``CLEAR``, read of ``STICKY`` or a counter
     - t+4 or t+5

These figures hold when no commit started by a reset is pending (see Crossings). Every address
acknowledges, so the port never hangs, and the master needs no time-out.

Register map
------------

Addresses are byte addresses of 32-bit registers. An address is mapped when bits 15:7 and 1:0
are zero and bits 6:2 name a register below. Every other address is unmapped. It reads as 0,
ignores writes and acknowledges as a local access. Bits that a table leaves out read as 0 and
ignore writes. Writes to a read-only register are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset value
   * - 0x00
     - ``IDENTITY``
     - read
     - ``0x5453594E``
   * - 0x04
     - ``PARAMETERS``
     - read
     - ``0x10042010``
   * - 0x08
     - ``STATUS``
     - read
     - ``0x00000000``
   * - 0x0C
     - ``COMMIT``
     - write, reads 0
     -
   * - 0x10
     - ``CLEAR``
     - write, reads 0
     -
   * - 0x20
     - ``STREAM_ENABLE``
     - read and write, committed
     - ``0xFFFFFFFF``
   * - 0x24
     - ``THRESHOLD``
     - read and write, committed
     - ``0x000060A0``
   * - 0x28
     - ``PLATEAU_LENGTH``
     - read and write, committed
     - ``0x00000020``
   * - 0x2C
     - ``HOLDOFF``
     - read and write, committed
     - ``0x00000200``
   * - 0x30
     - ``STF_SIGNS_LOW``
     - read and write, committed
     - ``0xD24797DE``
   * - 0x34
     - ``STF_SIGNS_HIGH``
     - read and write, committed
     - ``0x84A82E69``
   * - 0x38
     - ``OCCUPIED_MASK``
     - read and write, committed
     - ``0x8A983084``
   * - 0x3C
     - ``LLR_SHIFT``
     - read and write, committed
     - ``0x0000000E``
   * - 0x40
     - ``STICKY``
     - read, from the core
     - ``0x00000000``
   * - 0x44
     - ``FLAG_COUNT``
     - read, from the core
     - 0
   * - 0x48
     - ``REFINEMENT_COUNT``
     - read, from the core
     - 0
   * - 0x4C
     - ``HEADER_COUNT``
     - read, from the core
     - 0
   * - 0x50
     - ``CRC_FAIL_COUNT``
     - read, from the core
     - 0
   * - 0x54
     - ``DROPPED_SAMPLE_COUNT``
     - read, from the core
     - 0
   * - 0x58
     - ``ABORTED_CAPTURE_COUNT``
     - read, from the core
     - 0

The STF reset values come from the model of the short training field, as the Refinement and
sync results chapter describes. The design package ``tarland_pkg`` holds the other reset
values, and ``stf_pkg`` the two STF ones.

Identity and status
~~~~~~~~~~~~~~~~~~~

.. list-table:: ``IDENTITY`` (0x00)
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - ``0x5453594E``, "TSYN" in ASCII

.. list-table:: ``PARAMETERS`` (0x04)
   :header-rows: 1

   * - bits
     - field
     - value
   * - 7:0
     - correlator lanes (``LANES``)
     - 16, or 8 in the reduced build
   * - 15:8
     - streams
     - 32
   * - 23:16
     - capture slots
     - 4
   * - 31:24
     - decoder processing elements
     - 16

.. list-table:: ``STATUS`` (0x08)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ``core_ready``
     - the core is out of reset and linked to the cfg side. While it is 0, status reads
       return 0 and commits and clears have no effect.
   * - 1
     - ``commit_needed``
     - set by every write to a committed register, cleared when a commit loads the core

Control
~~~~~~~

A write to ``COMMIT`` (0x0C), with any data, loads every committed register into the core
together. Its ``reg_ack`` comes after the load.

.. list-table:: ``CLEAR`` (0x10)
   :header-rows: 1

   * - bits
     - field
   * - 0
     - clear the six counters
   * - 1
     - clear the five sticky bits

A write to ``CLEAR`` with both bits 0 crosses to the core like any other and clears nothing.
Its ``reg_ack`` comes after the clear.

Settings
~~~~~~~~

The core runs on the values of the last commit, not on the values written. Each unit copies a
setting at its own fixed point, given in the last column, so a commit never changes an operation
already running.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - field
     - reset
     - taken
   * - ``STREAM_ENABLE`` (0x20)
     - 31:0
     - bit s enables stream s
     - all 1
     - at each sample
   * - ``THRESHOLD`` (0x24)
     - 7:0
     - ``threshold_high``, level H = (threshold_high x R + 128) >> 8
     - 160 (0.625)
     - at a frame boundary
   * -
     - 15:8
     - ``threshold_low``, level L for the end of the plateau
     - 96 (0.375)
     - at a frame boundary
   * - ``PLATEAU_LENGTH`` (0x28)
     - 7:0
     - samples above H before a stream is armed, 0 acts as 1
     - 32
     - at a frame boundary
   * - ``HOLDOFF`` (0x2C)
     - 15:0
     - samples of the stream and its partner that follow a flag and raise none
     - 512
     - at a frame boundary
   * - ``STF_SIGNS_LOW`` (0x30)
     - 31:0
     - ``stf_signs[31:0]``
     - from ``stf_pkg``
     - at the start of a refinement
   * - ``STF_SIGNS_HIGH`` (0x34)
     - 31:0
     - ``stf_signs[63:32]``
     - from ``stf_pkg``
     - at the start of a refinement
   * - ``OCCUPIED_MASK`` (0x38)
     - 31:0
     - occupied STF subcarriers, bit b for DFT bin b
     - from ``stf_pkg``
     - at the start of a refinement
   * - ``LLR_SHIFT`` (0x3C)
     - 4:0
     - right shift of the combined values before the 6-bit LLR
     - 14
     - at the descriptor of a header

The reset ``LLR_SHIFT`` of 14 suits samples whose I and Q are about 256, an eighth of full scale.
The combined value of two antennas is then near 2^18 and its LLRs fall near 16 of 31.

Status and counters
~~~~~~~~~~~~~~~~~~~

These registers live on ``core_clk`` and are read through a snapshot (see Crossings). Each
counter is 32 bits and saturates at ``0xFFFFFFFF``. A core reset clears them all, and a cfg reset
leaves them alone.

.. list-table:: ``STICKY`` (0x40)
   :header-rows: 1

   * - bit
     - set by
   * - 0
     - FIFO overflow, a sample dropped at the sample port
   * - 1
     - dropped flag, a flag with a complete history that found no free capture slot
   * - 2
     - descriptor error
   * - 3
     - cut header
   * - 4
     - aborted capture, a capture aborted or a flag refused for a gap in its history or for a
       disabled stream

.. list-table:: Counters
   :header-rows: 1

   * - register
     - counts
   * - ``FLAG_COUNT`` (0x44)
     - flags raised by the detector, including dropped ones
   * - ``REFINEMENT_COUNT`` (0x48)
     - completed refinements
   * - ``HEADER_COUNT`` (0x4C)
     - decoded headers, with or without a CRC pass
   * - ``CRC_FAIL_COUNT`` (0x50)
     - decoded headers whose CRC failed
   * - ``DROPPED_SAMPLE_COUNT`` (0x54)
     - samples dropped at the sample port
   * - ``ABORTED_CAPTURE_COUNT`` (0x58)
     - captures aborted, and flags refused for a gap in their history or for a disabled stream

The events are the one-cycle pulses of the Unit interfaces chapter. A pulse in cycle c is
registered at edge c+1 and reaches its counter or sticky bit at edge c+2.

Crossings
---------

The register port, the committed registers and ``STATUS`` are on ``cfg_clk``. The shadows of
the committed registers, the counters, the sticky bits and the snapshot are on ``core_clk``.
Three kinds of request cross from cfg to core: a commit, a clear and a status read. Each has a
toggle flop on the cfg side, a two-flop synchronizer and an acknowledge toggle on the core side,
and a two-flop synchronizer back. The data that goes with a request (the committed values, the
clear bits, the status register number) is held in cfg flops until the acknowledge returns, and
the snapshot is held in core flops until the next read.

- A commit loads all shadows at one ``core_clk`` edge, between edge t and the edge at which
  ``reg_ack`` rises.
- A clear acts at one ``core_clk`` edge in the same window.
- A status read copies its register into the snapshot at one ``core_clk`` edge in the same
  window, and ``reg_rdata`` returns that copy. The value includes every event pulsed before
  edge t, and none pulsed after ``reg_ack`` rises.

The core side loads at the fourth ``core_clk`` edge after the cfg toggle at the latest, and four
periods of 909 ps are shorter than one of 4 ns. So the held cfg values cannot change under a
load, even when a cfg reset arrives during it. This holds for any pair of clocks in which four
``core_clk`` periods are shorter than one ``cfg_clk`` period.

Link state
~~~~~~~~~~

Each side keeps two flags that it sends to the other through a two-flop synchronizer. ``up``
says that the side is out of reset. ``idle`` says that its ends of the toggle pairs are held in
reset. A side is *active* when it is not idle and sees the other side up, and only then do its
toggle ends run.

- A side leaves ``up`` low after its own reset until it has seen the other side idle. The other
  side therefore always notices a reset, however short, and both ends of every toggle pair pass
  through their reset value before either runs again.
- Each time the cfg side becomes active it commits once by itself. This loads the cfg values
  into the core after a core reset, and the cfg reset values into the core after a cfg reset.
- While a commit started this way is pending, a new request waits, so it may be acknowledged
  later than the table above.
- A request also waits after a cfg reset until the cfg side is up, and while the cfg side sees
  the core up but is not yet active (one cycle), so that a status read never returns the reset
  answer from a running core.

``STATUS.core_ready`` is the cfg side's active flag.

Reset of one domain
-------------------

Core reset alone
~~~~~~~~~~~~~~~~

- The core ports close as given under Clocks and resets. Everything queued in the core is lost
  without an event: samples in the FIFO, capture slots, results, headers in progress or waiting,
  and format words. The header framer then hunts for a marker.
- The shadows take their reset values (the values in the register map), except that the
  working stream enable is 0 until the first load. The counters and sticky bits are cleared.
- The register port keeps working. The cfg registers keep their values and can be read and
  written.
- A status read whose ``reg_req`` is first sampled 4 or more ``cfg_clk`` cycles after the
  ``core_rst_n`` pin was sampled low, while the pin stays low, is acknowledged as a local access
  and returns 0.
- A commit or a clear acknowledges as a local access and does nothing. ``commit_needed`` stays
  set.
- After the pin rises, the core takes no traffic until a commit has loaded its settings.
  ``subcarrier_ready`` stays low, and every sample is discarded at the FIFO head as if its
  stream were disabled. The sample still counts in its stream's count, but not as dropped. The
  first load after the reset ends this, and ``subcarrier_ready`` can rise at the edge after it.
  A header or a packet therefore never meets the reset settings in place of the programmed ones.
- The core links up again and the cfg side commits once, so the core runs on the cfg values
  again. Until the link is up, a status read may still return 0 at once. A
  request that meets the commit waits for it and is acknowledged at most 16 cycles after edge
  t.

cfg reset alone
~~~~~~~~~~~~~~~

- ``reg_ack`` and ``reg_rdata`` are held at 0 and no request is served. A request that is held
  over the reset is served once after it, on the reset register values, and a write is
  performed then.
- The cfg registers take their reset values.
- The core keeps running on its shadows. Its ports, counters and sticky bits carry on.
- When the cfg side is active again it commits its reset values once, so the core then runs on
  the reset settings. The first request after the pin rises is acknowledged at most 14 cycles
  after the first edge at which ``cfg_rst_n`` is sampled high.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a setting write after a commit
     - not used by the core until the next commit
   * - two requests on the port
     - cannot overlap, because the handshake serves one at a time
   * - a request while a commit started by a reset is pending
     - served after that commit completes
   * - a commit load and a unit's fixed point at the same ``core_clk`` edge
     - the unit takes the values before the load
   * - a commit and a counter update
     - independent. Commits never touch the counters.
   * - a clear and an event at the same ``core_clk`` edge
     - the event is counted after the clear, so the counter reads 1 or the sticky bit is set
   * - a clear and a saturated counter
     - the clear wins
   * - a status read and an event at the same ``core_clk`` edge
     - the snapshot holds the value before that event
   * - a status read or clear during a core reset
     - 0 at once, or no effect, as under Core reset alone
   * - a core reset while a status read crosses
     - ``reg_ack`` still comes, with the snapshot if it was taken before the reset was seen,
       else with 0. Either outcome is allowed.
   * - a core reset while a commit crosses
     - ``reg_ack`` still comes. The load may or may not have happened, and the commit that
       follows the reset loads the values in any case.
   * - a cfg reset while any request crosses
     - no acknowledge. The request is served again after the reset if the master still holds
       ``reg_req``.
   * - resets of both domains at once or overlapping
     - each domain resets as alone, and the link comes up when both are out of reset
   * - one event pulse feeding a counter and a sticky bit (a dropped sample)
     - both are updated at the same edge
   * - a stream disabled, or left without samples, while its capture runs
     - the capture is aborted and counted, and its slot is free again
   * - a sample that arrives after a core reset and before the first load
     - discarded and counted in its stream's count only
   * - ``sync_ready`` or ``format_ready`` low for a long time
     - the block holds its results, drops further flags and counts them, and stops taking
       headers when the format queue and the channel regions are full
   * - a header that passes its CRC at both sizes
     - one word with CRC pass 1, at the size chosen by the comparison under Format fields

Verification
------------

The unit testbench ``tests/unit/regs/regs_tb.sv`` drives the register file through its own reset
synchronizers, with both clocks at their specified periods and a random phase. It checks:

- the reset value of every register, the width of every field, unmapped and misaligned
  addresses, and writes to read-only registers;
- that ``reg_ack`` is one cycle long, never comes without a request or while the cfg logic is in
  reset, and that ``reg_rdata`` is 0 outside a read acknowledge;
- the acknowledge latencies of this chapter, for local and crossing accesses;
- that the shadows change only at a commit load or a core reset, and equal the cfg values when
  a commit is acknowledged;
- every counter and sticky bit against the pulse count, and every snapshot against a cycle
  model, with clears that meet events and a saturated counter;
- core resets and cfg resets alone, from one cycle to 60, in mid-traffic, with accesses during
  the reset and in the first cycle after it, and 40 rounds of random resets of either or both;
- that the working stream enable is 0 from a core reset to the first load, and that the
  settings-loaded flag is set by that load, survives a cfg reset and clears only at a core
  reset;
- that a commit, a clear or a status read whose crossing's done arrives at the edge at which a
  one-edge cfg reset resets the cfg logic is not acknowledged then, and is acknowledged exactly
  once after the reset while the master still holds ``reg_req``.

It runs with ``make -C tests/unit/regs`` (eight seeds) and passes in the simulator and in the
four-state simulator. It was seen to fail on each of these changes to the RTL: no commit on
link-up, a link that rises without seeing the other side idle (on either side), a clear that
drops the event of its own cycle, no saturation, an acknowledge event not gated by the link,
requests not held while the link settles, toggles reset by the domain reset alone, a status
read that returns the old snapshot during a core reset, a working stream enable that resets to
all ones, a settings-loaded flag cleared when the link drops, a status range that ends before
``ABORTED_CAPTURE_COUNT``, an aborted capture that does not reach its sticky bit, and
``reg_ack`` and ``reg_rdata`` loading without the logic reset.

Not checked here are the units' own fixed points and the streaming ports, which the top-level
testbench covers, and clock ratios other than the specified one.
