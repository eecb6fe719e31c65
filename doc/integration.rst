Integration notes
=================

Tarland-SYNC is delivered as one hard macro, ``tarland_sync``, for the gateway radio chip. It
takes samples and header subcarriers from the OFDM demodulator on its west edge, returns sync
results there, and sends the format fields east towards the MAC. These notes give what the chip
top must provide and what it may rely on. Port behaviour and the registers are specified in the
Interface specification, and the floorplan, grid and clock tree in the Physical design chapter.

Release 1.2 widens the integer offset search of the refinement (the wrap rule, Refinement
chapter). No port, pin, pin place, clock or port budget changed from release 1.1, and the chip
top reads its views as it read those of release 1.1. Two things change for the OFDM
demodulator:

- The integer offset field of the sync word (bits 18:16, two's complement) now carries -3 and +3
  as well. -3 comes only with theta >= 22,528 and +3 only with theta < -22,528, so the total
  offset k + theta / 2^16 lies in -2.65625 to +2.65625 fs/32. The demodulator's offset
  (theta + k 2^16) / 2^21 cycles per sample holds for these values as written, and -4 never
  occurs.
- A refinement takes two more cycles, in the choice of k. The timing search, the result FIFO
  and the header latency are unchanged.

Release 1.2 was built as an ECO on the layout of release 1.1 and rebuilds from commit fe3ec88.
Release 1.3 is a new layout of the same function, in which each SRAM is clocked through a clock
gate in its wrapper, so that it is clocked only in cycles that access it. Its ports, pin places,
pin order, outline and port budgets are those of release 1.2, and the chip top takes its views
in place of release 1.2's. What the chip top sees change is the mean clock arrival at the
registers (below), the port skew and the power.

Release 1.4 is a new layout of the same function with clusters of spare cells for metal-only
ECOs (Metal-only ECO, below), a clock tree balanced to about 25 ps of register skew, and its
SRAM clock gates on clock branches of their own. Its ports, pin places, pin order, outline and
port budgets are those of release 1.3, and the chip top takes its views in place of release
1.3's. The mean clock arrival of ``core_clk`` at the registers is 29 ps later at SS, the port
skew smaller and the power 0.40 mW higher.

Release 1.5 is a new layout of release 1.4's design with one change of function: a port flop
that loads from the logic behind it also takes the logic reset into its input, so that after a
reset pin low at one edge only no port offers a result, a format word or an acknowledge from
before the reset (Resets, below). Its ports, pin places, pin order, outline and port budgets are
those of release 1.3, and the chip top takes its views in place of release 1.4's. Its clock tree
is built without the SRAM clock gates. The mean clock arrival of ``core_clk`` at the registers is
14.4 ps later at SS, the port skew smaller and the power 0.01 mW lower.

Figures name the run that produced them. Run names are those of the run table in ``runs/``.
Run ``release-1.5b`` is the release (run ``release-1.4c`` was release 1.4's). The per-port
shares of the Liberty models below come from run ``views-readback``, which wrote the views of the
second review's layout (``second-review-2``). The read-back of the release's Liberty models met
the same tolerances (run record *Release 1.5*, section Hand-off views), but their per-port shares
were not tabulated again.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - scan shift
     - source
     - drives
   * - ``core_clk``
     - 909 ps (1.1 GHz)
     - 10 ns
     - the chip's 1.1 GHz clock, through the chip's tree to the north pin
     - every datapath and the seven SRAMs
   * - ``cfg_clk``
     - 4 ns (250 MHz)
     - 10 ns
     - the clock of the register master
     - the register port and register file

The two clocks have no phase or frequency relation, and the block assumes none. Every path
between them goes through a two-flop synchronizer or carries a word that is held until a
synchronized toggle loads it (Interface specification, Crossings). The held words are only safe
while four ``core_clk`` periods are shorter than one ``cfg_clk`` period, so the chip must keep
``cfg_clk`` below a quarter of the ``core_clk`` frequency. The clocks must run while either reset
is low. ``cfg_clk`` may stop between register accesses while both resets are high. After a core
reset the core takes no traffic until ``cfg_clk`` has run for the commit that the link-up starts.

Each clock has its own tree inside the block. The port budgets below count from the mean arrival
of the clock at the block's registers, which the Liberty models carry as the clock pin's
insertion delay. The chip top should balance its tree to that arrival.

.. list-table:: Mean clock arrival at the registers, from the pin, as sign-off takes it for the port budgets (run ``release-1.5b``)
   :header-rows: 1

   * - clock
     - SS
     - FF
   * - ``core_clk``
     - 311.4 ps
     - 171.6 ps
   * - ``cfg_clk``
     - 135.6 ps
     - 73.8 ps

Release 1.4's layout (run ``release-1.4c``) gave 297.0 and 162.7 ps for ``core_clk`` and 121.5
and 63.8 ps for ``cfg_clk``.

Resets
------

``core_rst_n`` resets the ``core_clk`` domain and ``cfg_rst_n`` the ``cfg_clk`` domain. Both are
active low, may come from any source and may change at any time, because each passes a two-flop
synchronizer in its own domain. A pin sampled low at one edge is enough for a full reset. The
port flops of the domain take their reset value two edges later and the logic behind them three
edges later, so no port accepts a transfer while the logic behind it is in reset.

Either domain may be reset alone, in mid-traffic. The chip may rely on the following, which the
Interface specification gives cycle by cycle under Reset of one domain.

.. list-table::
   :header-rows: 1

   * - reset
     - ports of the reset domain
     - the other domain
   * - ``core_rst_n`` alone
     - ``sync_valid``, ``format_valid`` and ``subcarrier_ready`` are low. Samples are not taken.
       After release the core takes no traffic until the register file has loaded its settings
       again, which it does by itself.
     - The register port keeps working. Status reads return 0 and commits and clears have no
       effect until the core is linked up again.
   * - ``cfg_rst_n`` alone
     - ``reg_ack`` and ``reg_rdata`` are held at 0 and no request is served. A request held over
       the reset is served once after it.
     - The core keeps running on the settings it has. When the cfg side is back it commits its
       reset values once.

Everything queued in the core is lost at a core reset, without an event. Counters and sticky
bits are cleared by a core reset and kept through a cfg reset.

Ports and budgets
-----------------

Every output comes straight from a flop and every input goes straight into a flop, except that
``sync_ready`` and ``format_ready`` drive the load enables of their output registers. No
combinational path crosses the block. The output registers of the sync and format ports sit at
their edges, and the clock reaches every port register within 8.3 ps of the mean arrival
(sign-off's port skew, run ``release-1.5b``).

The budget is the delay that the chip may spend outside the block, counted from the mean clock
arrival at the block's registers, with a minimum of 0. The last two columns are the block's own
share at SS, read from the Liberty model with a 5% derate (run ``views-readback``). They are the
setup time of an input and the late clock-to-output time of an output, both counted from the
clock edge at the pin.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - edge
     - budget outside
     - setup (input)
     - clock-to-output
   * - samples
     - ``sample_valid``, ``sample_data[23:0]``, ``sample_tag[4:0]`` in
     - ``core_clk``
     - west, south part
     - 365 ps
     - -30.1 ps (``sample_valid``)
     -
   * - sync results
     - ``sync_valid``, ``sync_data[63:0]`` out, ``sync_ready`` in
     - ``core_clk``
     - west, middle
     - 410 ps
     - 216.4 ps (``sync_ready``)
     - 449.8 ps (``sync_valid``)
   * - header subcarriers
     - ``subcarrier_valid``, ``subcarrier_data[47:0]`` in, ``subcarrier_ready`` out
     - ``core_clk``
     - west, north part
     - 410 ps
     - 212.5 ps (``subcarrier_valid``)
     - 406.9 ps (``subcarrier_ready``)
   * - format fields
     - ``format_valid``, ``format_data[95:0]`` out, ``format_ready`` in
     - ``core_clk``
     - east, above the keep-out
     - 500 ps
     - 119.4 ps (``format_ready``)
     - 365.9 ps (``format_valid``)
   * - register port
     - ``reg_req``, ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[31:0]`` in, ``reg_ack``,
       ``reg_rdata[31:0]`` out
     - ``cfg_clk``
     - north
     - 2.0 ns
     - 74.1 ps (``reg_req``)
     - 247.0 ps (``reg_rdata[0]``)
   * - clocks and resets
     - ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``
     -
     - north
     - resets asynchronous
     -
     -
   * - scan
     - ``scan_enable``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - both
     - north
     - shift mode, see Scan
     -
     -

The models give clock-to-output at nominal delay, while their setup and hold arcs already include
the block's derate. The chip top must therefore derate the block like any other cell, 5% early
and late. It then reads clock-to-output within 0.4 ps and setup within 0.9 ps of the layout
(run ``views-readback``). At three inputs the model asks up to 13.6 ps more hold than the layout
needs, which is safe. The models are written with the layout tool's delay for inputs of one
cell that switch together turned off, as sign-off's timer times the layout: with it on, the FF
model asked 73.9 ps of setup at ``sync_ready`` where the layout needs 66.3 ps, from 7.07 ps that
the tool added on two inputs of one OA332 cell (run ``release-1.4b``).

The ready inputs have the largest setup, because each fans out to the load enables of its whole
output register (65 flops for ``sync_ready``, 97 for ``format_ready``). A negative setup, as on
the sample inputs, means that data may still change shortly after the clock edge at the pin,
because the clock reaches the port flops later than it reaches the pin.

Streaming handshakes
--------------------

The subcarrier, sync result and format ports are valid/ready ports. A word is transferred at an
edge at which valid and ready are both high. On the two output ports, once ``sync_valid`` or
``format_valid`` is raised it stays high with the same data until the transfer or a core reset,
and the ready input may change in any cycle. The next word, if any, appears in the cycle after a
transfer, so a word is never shown twice.

- ``subcarrier_ready`` is high when, one cycle earlier, at most 3 accepted transfers were waiting
  for the read-back pass and the two intake stages were not both full. The demodulator may
  change ``subcarrier_valid`` and ``subcarrier_data`` in any cycle. A header block is 113
  transfers: a descriptor, 14 DMRS subcarriers and 98 data subcarriers.
- ``format_valid`` presents one 96-bit word for each decoded header. Two more words can wait
  behind the output register, and the decoder stops while they are full, so the MAC may hold
  ``format_ready`` low for any time without losing a word.
- The sample port has no ready. A sample that meets a full 8-entry FIFO is dropped and counted.

The fields of each word and the framing rules are in the Interface specification under
Streaming ports.

Blind header decoding
---------------------

Both header sizes fill the same 196 coded bits, so the demodulator cannot tell them apart. The
release decodes every header at both sizes, one after the other on the same decoder, and reports
the size whose CRC passes in ``format_data[80]`` with its header bits. The order of the two
decodes, the outcome when both or neither pass, and the schedules are given in the Polar decoder
and format fields chapter (Schedule, CRC and header bits, Format word, Latency). The two channel regions of
each header are formed as in the Header front end and rate recovery chapter (Rate recovery,
Slots and handover).

Header latency runs from the last accepted subcarrier of a header to the first cycle of its
``format_valid`` with ``format_ready`` high. The bound is 700 ``core_clk`` cycles for any header
that, at its last subcarrier, finds no other header waiting to start decoding. One header may
still be in decode. Three cases bound it:

.. list-table:: Header latency in ``core_clk`` cycles
   :header-rows: 1

   * - case
     - specified bound
     - measured in the bench (``workload``, ``latency``)
   * - decoder idle
     - 395
     - 391
   * - a header whose last subcarrier arrives during another header's decode
     - 625
     - 422
   * - the third of three headers back to back
     - 625
     - 422
   * - worst over the workload at full sample rate (``FIGURE header_latency``)
     - 700
     - 422

The specified bounds follow from the decoder's combined schedule of D2 = 364 cycles (the Polar
decoder and format fields chapter, Latency). The measured figures are those of the release run
(run record *Release 1.5*), and the same as release 1.2's.

The third case sets the decoder's budget, because that header's intake runs during the first
header's decode and it must then wait for the whole blind decode of the second. The testbench's
workload sends three headers back to back, so its measured maximum covers that case.

Registers
---------

The register port is a four-phase request and acknowledge handshake on ``cfg_clk`` with a 16-bit
byte address and 32-bit data. ``reg_ack`` is high for exactly one cycle, every address
acknowledges, and the master needs no time-out. Local registers acknowledge at the edge after
the request is sampled, and commits, clears and core status reads after four or five edges. The
register map, the commit of settings into the core and the acknowledge times after a reset are
in the Interface specification under Register port, Register map and Crossings.

Scan
----

The block has full scan in eight chains, stitched by location after placement and taken leaf by
leaf after the clock tree. ``scan_mode`` is static, high for test and low in functional
operation. With ``scan_mode`` high both reset pins act directly, bypassing their synchronizers.
``scan_enable`` high shifts the chains and opens every clock gate. Both clocks run at 10 ns in
shift.

.. list-table:: Scan chains
   :header-rows: 1

   * - chain
     - clock
     - registers
   * - 0 to 6
     - ``core_clk``
     - the ``core_clk`` registers, with chain lengths at most 10 registers apart
   * - 7
     - ``cfg_clk``
     - the ``cfg_clk`` registers of the register file

A chain's polarity follows from the number of inverting links in it, because the scan flops have
only an inverted output. The pattern generator must take the order, length and polarity of each
chain from the chain record that ``make views`` writes beside the netlist. No chain ends on a
synchronizer's first stage.

The Liberty models cover the functional mode only. Scan shift is covered by the shift-mode
constraints, in which every port is timed against the 10 ns clocks with 2.0 ns of delay outside,
and by the chain record. Note that OpenSTA passes no clock edge through a clock gate whose SE is
held high, so a chip top that times shift mode in OpenSTA with these constraints leaves 4,590 of
the 8,826 clocked cells of release 1.2, those behind the clock gates, without a check (run
``release-1.2``). In release 1.3 the seven SRAMs are behind clock gates as well, and that count
was not taken again. Sign-off times them.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, on M9 straps 1.6 um wide, in pairs 10.8 um apart,
across the whole block outside the keep-out. These straps are the block's supply pins. Inside
the block an M8 ring of both nets joins them: straps 1 um wide along the south edge up to the
keep-out, along the north edge and along the top of the keep-out. The ring is not a pin, and
the chip must not rely on it to feed the block. The chip's grid must feed every M9 strap at
least every 20 um along its length, which is how sign-off fed them.

The IR-drop limit of 2% per rail is the block's own share. Its drop adds to that of the chip's
grid, so the chip must budget its own drop to the block's straps separately. The block's grid
measured 0.79% on ``VDD`` and 1.18% on ``VSS`` with 34.2 mW on the workload at TT (run
``release-1.5b``). Release 1.4 drew 34.2 mW and measured 0.95% and 0.88%.

Each of the seven SRAMs is budgeted at 3 mW on top of what its views give. The views are
typical-only abstracts that charge 1.345 pJ on every edge of the clock pin and little else, so
the 3 mW is the specification's estimate of the rest, and every power and drop figure through
an SRAM is an estimate too.

Each SRAM is clocked through the clock gate of its wrapper, enabled by the wrapper's own enable,
so its clock pin toggles only in the cycles that access it. On the workload the SRAMs are
accessed in 0.5% (``capture_ram0`` and ``capture_ram1``) to 35% (``lag_ram0``) of the cycles,
and their clock pins draw 2.5 mW in all instead of 20.7 mW (``runs/power-breakdown.rst``,
``runs/release-1.3.rst``). The power of the block therefore follows its traffic: with every
SRAM accessed in every cycle the SRAM clock pins alone would draw about 18 mW more than on the
workload. With ``scan_enable`` high every gate is open.

Outline and keep-out
--------------------

The die is 223.776 x 139.860 um. The south-east corner, x 167.832 to 223.776 um and y 0 to
46.710 um, is left free for the RF synthesizer's PLL. The block has no cell, row, pin, signal
wire or power shape there, on any layer.

.. list-table::
   :header-rows: 1

   * - area
     - the chip may place
     - the chip may route
   * - the keep-out
     - the PLL and any other cell
     - on every layer, M1 to M9 and Pad
   * - the rest of the block
     - nothing
     - nothing, on any layer. The chip's supply connects to the block's M9 pins.

The abstract blocks M1 to M9, Pad and the threshold-voltage layers over the whole die except the
keep-out, and states the L-shaped outline on the OVERLAP layer, which a placer that reads OVERLAP
takes as the block's footprint. OpenROAD with the kit's technology, which has no OVERLAP layer,
drops those shapes with a warning (ODB-0176) and sees the block as its bounding box, so there the
PLL has to be placed in the notch by hand. Neither placement was tried. The obstructions leave
the notch free to route in either case.

Hand-off views
--------------

``make views`` writes the views below into ``build/views/``, and ``make views-check`` reads each
one back with open tools and writes ``check/report.txt`` beside them. The figures of that read
back are in the run records ``views-readback`` and, for the SPEF of the release, ``views-spef``.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - ``tarland_sync.gds``
     - the layout
   * - ``tarland_sync.lef``
     - abstract with pins, obstructions outside the keep-out and the L-shaped outline
   * - ``tarland_sync_ss.lib``, ``tarland_sync_ff.lib``
     - timing models at SS and FF of the functional mode, each written with one corner loaded,
       with nominal clock-to-output delays and the clock tree's insertion delay
   * - ``tarland_sync.v``
     - the routed netlist without taps, fill and decap
   * - ``tarland_sync_ss.spef``, ``tarland_sync_ff.spef``
     - parasitics of the routed layout, extracted as sign-off extracts them (ASAP7 has one set
       of extraction rules, so both are the same)
   * - ``tarland_sync_func.sdc``, ``tarland_sync_shift.sdc``
     - standalone constraints of each mode, with plain delays against each clock and a named
       reference register for the mean clock arrival
   * - ``tarland_sync_scan_chains.txt``
     - the chains of the netlist, with length and polarity

The SRAM views are typical-only, so every timing figure through an SRAM is an estimate.

The SPEF is extracted from the routed DEF in OpenROAD with the platform's extraction rules and
via resistances, which is how sign-off extracts the layout that it times. On the release layout
it equals sign-off's extraction net for net, with 45.48 pF of net capacitance, and flat timing
of the netlist with it gives sign-off's worst slacks: setup +20.3 ps at SS and hold +11.0 ps at
FF (run ``views-spef``). The timing models are written from the same SPEF.

The SPEF of the layout build itself (``6_final.spef``) is not a view. It comes from the layout
tool's own extraction, which reads 9.5% more net capacitance, and only the project's layout
checks use it.

Metal-only ECO
--------------

From release 1.4 the block carries clusters of spare cells (Physical design chapter, Spare
cells), so that a late fix, such as a hold buffer that the chip top's flat timing asks for, can
be made without new base layers. A metal-only ECO reconnects free spares where they stand and
reroutes only the nets whose pins change. It may change the signal layers M1 to M7 and the vias
V1 to V6. The base layers, every cell and its place, orientation and status, the fill and decap
cells, the supply grid on M8 and M9, the pins and the clock tree stay as released.

We make such an ECO as follows:

- The change is written as a Tcl file under ``eco/`` that finds its targets by query on the
  routed layout, picks the nearest free spare of each type it needs and reconnects it, and
  states beforehand how many nets it touches. A query can ask a target for setup slack at SS,
  which the patch session estimates from placement, to keep a spare's delay off critical paths. ``eco/metal_rehearsal.tcl`` is the example, and
  the procedures it calls are in ``flow/eco_patch.tcl``.
- ``make eco ECO_CHANGE=eco/NAME.tcl`` applies it to the routed DEF of the release, routes the
  touched nets and writes the layout variant ``eco`` under
  ``build/flow/results/asap7/tarland_sync/eco/``, with its DEF and GDS. The stage stops when the
  change touches another number of nets than it states, touches a clock net, or when the router
  leaves a violation. The kit has no antenna rules, so antennas are not checked.
- ``make check-eco-nets`` compares the new DEF with the release's. The nets whose pins or
  wiring differ must be exactly the touched nets, none of them a clock net, and the components,
  pins, special nets and blockages must be equal.
- ``make check-spares`` on the new DEF marks the spares that the ECO used and still checks the
  free ones.
- ``signoff/tarland_sync_eco.toml`` signs the ECO off with the limits of the block, a frozen
  table against the release's routed DEF and goals of no cell added, removed, moved or resized,
  and of exactly the stated number of rerouted nets. Its goal ``nets_rerouted`` must be set to
  the count that the change file states.

The touched nets are routed in a scratch session that reads the patched DEF, in which every other
net is made a special net with its wires and vias as special shapes. The router then cannot move
them, which it does on a routed database whatever their status, and only the touched nets'
wiring is taken from that session into the patched DEF. A taken spare's inputs leave its
cluster's tie net, so that tie net is rerouted too and counts among the touched nets.

A used spare register is a non-scan register (Physical design chapter, Spare cells), and a
change that uses one must leave its clock pin on the tree. The ECO may not take a spare of a
type that has no free instance within reach, and ``make eco`` then stops at the query.

.. list-table:: Free spares by type on the release layout (spare table of run ``release-1.5b``)
   :header-rows: 1

   * - type
     - cell
     - free spares
   * - ``inv2``
     - ``INVx2_ASAP7_75t_R``
     - 66
   * - ``inv4``
     - ``INVx4_ASAP7_75t_R``
     - 66
   * - ``buf2``
     - ``BUFx2_ASAP7_75t_R``
     - 66
   * - ``buf3``
     - ``BUFx3_ASAP7_75t_R``
     - 66
   * - ``buf4``
     - ``BUFx4_ASAP7_75t_R``
     - 66
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - 66
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - 66
   * - ``nand3``
     - ``NAND3x1_ASAP7_75t_R``
     - 66
   * - ``nor3``
     - ``NOR3x1_ASAP7_75t_R``
     - 66
   * - ``aoi21``
     - ``AOI21x1_ASAP7_75t_R``
     - 66
   * - ``oai21``
     - ``OAI21x1_ASAP7_75t_R``
     - 66
   * - ``aoi22``
     - ``AOI22x1_ASAP7_75t_R``
     - 66
   * - ``oai22``
     - ``OAI22x1_ASAP7_75t_R``
     - 66
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_R``
     - 66
   * - ``maj``
     - ``MAJx2_ASAP7_75t_R``
     - 66
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_R``
     - 66
   * - ``xnor2``
     - ``XNOR2x1_ASAP7_75t_R``
     - 66
   * - ``dff``
     - ``SDFHx1_ASAP7_75t_R``
     - 66

The place stage creates 66 clusters, one spare of each type in each (Physical design chapter,
Spare cells). The counts are those of the spare table of the release run
(``runs/spare-table-1.5.txt``), in which every logic cell lies within 18.60 um of a
cluster with every type free. The ECO rehearsal of the release (run record
``metal-eco-rehearsal``) used one ``buf4`` and one ``nand2``.
