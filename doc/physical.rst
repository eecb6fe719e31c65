Physical design
===============

Tarland-SYNC is laid out flat in ASAP7 as one hard macro, ``tarland_sync``, with its seven SRAMs
placed by script. Data enters at the west edge, the sync path runs east along the south half and
the header path along the north half, and the format fields leave at the east edge above the
PLL keep-out. This chapter gives the outline and how it was sized, the regions, the pins, the
power grid, the clock plan, the constraints, the spare cells and the stages of the flow.

Outline
-------

The die is a rectangle 1.6 times as wide as it is tall. Its size was set once, from the first
synthesis of the full design at 16 lanes, so that the cell area with every flop counted as its
scan flop, plus the SRAM area, fills 52% of the core less the keep-out.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - cells after the scan swap (8,834 flops as SDFH)
     - 6,829 um2
   * - SRAMs (LEF outlines)
     - 7,687 um2
   * - sum A
     - 14,515 um2
   * - core less keep-out needed, A / 0.52
     - 27,914 um2
   * - die (W = 1.6 H)
     - 223.776 x 139.860 um
   * - core (1.08 um margin on every side)
     - 221.616 x 137.700 um
   * - keep-out (W / 4 by H / 3)
     - 55.9 x 46.6 um

With W = 1.6 H, the core (W - 2m)(H - 2m) and the keep-out W H / 12, the condition
0.52 ((W - 2m)(H - 2m) - W H / 12) = A gives H = 139.86 um once the core height is put on a whole
number of 0.27 um rows and its width on the 0.054 um site. The starting utilization is then
52.0%, which ``scripts/utilization.tcl`` recomputes from the synthesized netlist and the
settings (``make check-utilization``).

The plan drew the regions for a 219 x 137 um die. The macro script scales their x positions by
the die width over 219 um and puts the SRAMs flush with the south or north edge of the core.

Regions
-------

.. list-table::
   :header-rows: 1

   * - region (for 219 x 137 um)
     - contents
     - SRAMs and orientation
   * - south-west, x 8-72
     - sample FIFO, autocorrelator pipeline and detector
     - ``lag_ram0`` MY at x 8 and ``lag_ram1`` R0 ending at x 72, pins facing each other
   * - south-centre, x 75-162
     - capture, shift register, lanes, adder tree, CORDIC
     - ``capture_ram0`` and ``capture_ram1`` MY, stacked 0.5 um apart at x 75, pins east
   * - north-west, x 0-70
     - subcarrier intake, estimator, combiner, LLR mapper, rate recovery
     - ``subcarrier_ram`` MY at x 12 below the north band of the M8 ring, pins east
   * - north-east, x 72-197
     - polar decoder: PE array, leaf logic, partial sums
     - ``llr_ram0`` MY at x 72 and ``llr_ram1`` R0 57 um further east, pins facing each other
   * - east, x 197-219 above the keep-out
     - CRC, format register
     -
   * - centre
     - register file, sync result FIFO
     -

The fakeram pins all lie on the west edge of the macro, on M4, in R0. MY turns them east. Every
pin edge faces at least 10 um of free core for the hold buffers that the SRAM inputs need, and
the lag and LLR pairs share one channel each (30 um and 57 um). The SRAMs are found by master
and by instance name (``lag_ram0`` and so on, with the flat hierarchy in front), never by a list
of full names. Rows end 1 um above and below every SRAM, so that the rails cross the 6.2 um gap
between the capture column and ``llr_ram0``. The two capture SRAMs stand 0.5 um apart, because
the lowest pin of ``capture_ram1`` lies 48 nm above its edge, and wide M4 needs 72 nm: abutted,
the M4 obstruction of ``capture_ram0`` left the router a spacing fault at that pin.

The keep-out in the south-east corner is a hard placement blockage with a routing obstruction on
every routing layer, M1 to M9 and Pad. Rows that reach into it are cut at its west side, and its
top edge is rounded up to a row boundary with the row just above it removed as well, because the
keep-out would cut the rail that this row shares with the rows below. The flow's final report
removes every routing obstruction before it writes the DEF, so ``make final`` writes the DEF
again from the final database, and the GDS is merged from that. ``make check-routed`` holds the
routed layout to the same floorplan check, with every wire walked for the keep-out.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - span
     - layer
   * - ``sample_*``
     - west
     - 4 um to 30% of the height
     - M4
   * - ``sync_*``
     - west
     - 33% to 62%
     - M4
   * - ``subcarrier_*``
     - west
     - 66% to the top less 4 um
     - M4
   * - ``format_*``
     - east
     - 4 um above the keep-out to the top less 4 um
     - M4
   * - ``reg_*``, clocks and resets
     - north
     - 49% to 73% of the width, over the decoder channel
     - M5
   * - ``scan_*``
     - north
     - 14% to 31%, between ``subcarrier_ram`` and ``llr_ram0``
     - M5

Buses keep their bit order, and pins stand at least two tracks apart. The pins of release 1.2
were placed after a first global placement, so that the order within a span followed the cells.
A new netlist would move them, so every layout since release 1.3 takes its pins from
``flow/pins.txt``, a table of each port's layer, shape and place in the routed layout of release
1.2 (commit fe3ec88). ``scripts/pin_table.py`` wrote it from that layout's DEF, and its first line
says so. ``flow/pins.tcl`` draws every signal pin from the table and fixes it before the pin
placer runs, which then finds no pin to place. The supply pins come from the grid and are only
compared. ``make check-pins`` holds the placed DEF, and the routed one once it exists, to the
table: the same ports both ways, the same layer, shape and place, and every signal pin fixed.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch
   * - M1, M2
     - rails on every row
     - 0.018 um
     - 0.54 um per net
   * - M8
     - ring of both nets in bands without rows: along the south edge to the keep-out, along
       the north edge, and along the top of the keep-out
     - 1 um
     - VSS and VDD 1 um apart in each band
   * - M9
     - straps over the whole core, block pins
     - 1.6 um
     - 10.8 um per pair, VSS and VDD 1.1 um apart
   * - M2 to M9
     - via stack at every crossing of an M9 strap and a rail of its net
     - four columns of cuts
     - cuts 0.114 um apart
   * - M4 to M9
     - via stack at every crossing of an M9 strap and an SRAM supply pin of its net
     - six columns of cuts
     - cuts 0.114 um apart
   * - M8 to M9
     - V8 array filling every crossing of an M8 strap and an M9 strap of its net
     - 1.6 x 1 um
     - cuts 0.114 um apart

The stacks keep their cuts 0.114 um apart on every level, because the grid builder's own arrays
put V6 cuts 34 nm apart where the kit wants 45 nm. The column limit keeps every pad on M3 to M8
at 0.374 um (rails) or 0.602 um (SRAM pins), below the 640 nm that M7 allows and off the widths
that it forbids. The first VSS strap is centred 1.2 um inside the core, so that both nets
wholly cross the 5.1 um of rows between the west edge and ``lag_ram0``.

M8 runs parallel to the rails, and every stack from a rail to M9 has an M8 pad at each M9 strap
of its net. An M8 strap over the rows therefore cuts the rails beneath it off, since the grid
builder lets no stack pass a strap (PDN-0179), and the deck keeps 1 um of clear M8 around any
M8 edge of 1 um or longer (M8.S.8), while the rails lie 0.27 um apart. M8 straps lie only in
bands that hold no rows, with the nearest rail 1.1 um from a strap and 1 um between the VSS and
the VDD strap, so a band is 5.2 um deep. The bands run along the south edge of the core from
the west edge to the keep-out, along the north edge, and along the top of the keep-out from
half an M9 pitch west of it to the east edge. With the outermost M9 straps on the west and east
edges and the two beside the keep-out, they close an L-shaped ring of both nets around the
keep-out. Each M8 strap joins every M9 strap of its net that it crosses.

The rows are cut back from the bands before the SRAMs are placed, which takes 1,401 um2 of the
18,707 um2 of rows and raises the placed density from 38.2% to 41.3%. No stack onto an SRAM pin
may come within 1.05 um of a strap, so ``subcarrier_ram`` stands below the north band, and the
pins of the SRAMs along the south and north edges keep no stack under the bands. The grid
builder cannot draw M8 in bands of its own, so ``flow/grid_m8.tcl`` reserves the bands with an
M8 obstruction before it runs and draws the straps and their V8 arrays after it. The gaps
where rows already stop (1 um above and below an SRAM, 2 um beside it, 0.5 um between the
capture SRAMs) are too narrow for a strap, and straps across the SRAMs took the stacks off the
pins beneath them and raised the drop at ``subcarrier_ram`` past 2% (run record
``pdn-m8-ring``).

IR drop
~~~~~~~

The limit is 2% of the 0.7 V supply on each rail. Sign-off adds the 3 mW of the limits to what
the SRAM views give on the workload (about 3.1 mW), so each SRAM draws about 6.1 mW (8.7 mA)
and the SRAMs take 43 of the 53 mW. The M9 straps are fed every 20 um along their length,
where the parent's straps are taken to cross them, and ``make power-sources`` writes these
points into the sign-off configuration from the routed layout.

The pitch of the M9 straps was set on the placed database of the first layout, with the
instance powers of its sign-off run and sign-off's layer resistances (M9 0.401 ohm a square,
0.25 ohm/um for a 1.6 um strap).

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - M9 at 10.8 um, M8 over the SRAMs (first layout)
     - 3.45%
     - 2.72%
   * - M9 at 10.8 um, stacks on every SRAM pin
     - 1.26%
     - 1.12%
   * - M9 at 5.4 um, stacks on every SRAM pin
     - 0.64%
     - 0.68%

The worst pin is always that of an SRAM, and halving the pitch halves the drop, about 0.12% for
each micron of pitch. We keep 10.8 um, which leaves margin for the clock tree and hold buffers
of the routed layout and for the SRAM power, which is an estimate. The M8 ring changes little,
because every M9 strap is fed every 20 um: its largest strap current is 0.1 mA, against the
8.7 mA of an SRAM. The drops of the routed layouts were:

.. list-table::
   :header-rows: 1

   * - layout
     - VDD
     - VSS
     - worst pin
   * - release 1.0, M9 alone
     - 1.26%
     - 1.12%
     - ``subcarrier_ram``
   * - M8 ring, ``subcarrier_ram`` under the north band (``m8-ring``)
     - 1.43%
     - 1.33%
     - ``subcarrier_ram``
   * - M8 ring, ``subcarrier_ram`` below it (``m8-ring-2``)
     - 1.19%
     - 1.13%
     - ``subcarrier_ram``

Clock tree
----------

Each clock has its own tree from its north pin. Clock nets route on M4 to M7. ``core_clk``
drives about 8,500 flops and 36 clock gates (``ICGx1_ASAP7_75t_R`` behind the ``clock_gate``
wrapper). Seven of the gates clock one SRAM each. ``cfg_clk`` drives about 290 flops of the
register file.

- The tree is built by the flow's clock tree step, with timing repair held back until the
  constraints are read again on the built tree (``flow/post_cts.tcl``), because the port budgets
  count from the mean arrival at the registers.
- The tree builder's skew is bounded at 20 ps (``CTS_MAX_SKEW``). Unbounded, it spends skew on
  setup paths: 46.4 ps at SS on release 1.3's placement, which came back as hold buffers between
  registers. With the bound the same placement gives 10.0 ps, and 14 ps more mean insertion
  after routing.
- The tree is built from the RVT buffers ``BUFx2`` to ``BUFx24`` (``CTS_BUF_LIST``) and its
  leaves aim at a slew of 37.5 ps at SS (``CTS_MAX_SLEW``). Left to choose, the tree builder
  took both from the placement: on release 1.4's first layout it took RVT and 37.5 ps and built
  434 buffers on ``core_clk``; on the placement with the spare plan below it took SLVT and
  33.1 ps and built 534, which drew 0.24 mW more clock power, and RVT with 33.1 ps built 539
  (run record ``power-1.4``).
- Once the SRAM gates have moved to their branches (below), each leaf buffer of ``core_clk``
  takes smaller sizes of the list while the registers under its parent stay within the tree's
  earliest and latest arrival at SS and its own registers' slew within 45 ps at SS. Sign-off allows 60 ps of clock slew at TT, about 82 ps
  at SS. A smaller leaf slows its own registers and speeds its siblings, so the tree gets no
  wider, and a leaf that clocks free-running registers saves the internal power of the larger
  cell at every edge.
- Each SRAM is clocked through the clock gate of its wrapper (``access_gate.gate``), whose
  enable is the net that also drives the SRAM's ``ce_in``. Left on the tree, a gate would hang on
  a register leaf with a buffer of the builder's behind it, and the SRAM would trail its
  launching registers by the gate and that buffer. The tree is therefore built without the
  gates: ``flow/pre_cts.tcl`` follows each SRAM's clock pin back to its gate, takes the gate's
  clock input, found by its Liberty clock role, off the clock net, and puts a ``BUFx16f`` beside
  the gate to drive the wire to the SRAM, as the builder did. After the tree,
  ``flow/post_cts.tcl`` connects the gate's clock input to an SRAM clock branch described below.
  The enable stays where it is. On release 1.5's placement, gates moved off their leaves only
  after the tree took the register skew at SS from 11.5 to 24.7 ps, because the leaves that lost
  a gate came early, and the routed layout read 32.0 ps (run ``release-1.5``). Built without
  them, the tree keeps 11.4 ps, and the routed layout reads 23.5 ps (run ``release-1.5b``).
- Where the enable path into a gate or the SRAM inputs would miss setup at SS from its branch by
  more than 10 ps before repair, ``BUFx2`` buffers of the gate's own go between the branch and
  the gate, one at a time and at most eight, until the miss is within 10 ps, which repair then
  closes. An own buffer delays the SRAM by about 16 ps at FF. Where one takes the SRAM's lead
  at FF below 48 ps (SRAM lead, below) for a miss of 25 ps or less, it is taken out again and
  repair closes the miss: on a trial layout ``subcarrier_ram`` missed by 14.1 ps, and its own
  buffer left it 4.9 ps short of the lead with 32.3 ps of setup to spare after routing. Each SRAM's gate, enable net, old and new net, own buffers, arrivals, lead and setup
  slacks are printed in the clock tree log, with the register skew before and after the move.
- After the tree the scan chains are taken leaf by leaf and by clock arrival (see Scan),
  because links into a later clocked register took most of the hold buffers.
- Sign-off wants a buffer between every port and the logic. The first global placement buffers
  the ports, but the placement's and repair's own rebuffering can hang a gate straight on an
  input port beside its buffer, or take the buffer away. The hook moves such loads behind the
  port's buffer, adds a ``BUFx2`` where the port has none (``sync_ready``, whose AND2 and OR2
  sat on the port in a trial layout that failed sign-off's ``port_buffers``, and ``scan_mode``),
  and keeps the port nets from later repair.
- The registers at the ports must arrive within 5% of the period or 30 ps of the mean arrival.
  The output flops of ``sync_`` and ``format_`` sit at their edges, and their ready inputs drive
  the load enables straight.

SRAM clock branch
~~~~~~~~~~~~~~~~~

The gates need an early clock, and the earliest point of the register tree is the root net
(``clknet_0_core_clk``). Release 1.3 hung six gates there. The root net drives the four
first-level buffers, and each gate added its pin and a wire of up to 100 um to the SRAM it sits
beside. The wires grew the net's tree unevenly, so the first-level buffers were delayed by
different amounts (24 ps at ``clkbuf_leaf_0`` and 13 ps at ``clkbuf_leaf_2`` on placement
parasitics), and the register skew at SS rose from 21.9 to 71.4 ps.

We considered two places that leave the root net alone:

- A first-level net. On release 1.3's placement none of the levels below the root gave any SRAM
  the lead at FF (the best was 37.7 ps, ``lag_ram1`` from ``clknet_leaf_0``), and a gate there
  slows a quarter of the registers by its wire. In a trial on the spare placement, one gate on
  ``clknet_1_0__f_core_clk`` raised the register skew at SS after the move to 27.4 ps, against
  19.0 ps with that SRAM behind buffers of its own.
- Branches of their own. Buffers on the port net beside the root buffer see the same input edge
  as the root buffer, so their nets are at the root net's level. Their inputs add pins and a few
  microns of wire to the port net, which delays the whole tree alike. Only the gates load their
  nets.

We took the branches, one for the gates west of the root buffer (``clkbuf_sram_west_core_clk``)
and one for those east of it (``clkbuf_sram_east_core_clk``), so that each drives about half the
wire. With one branch for all seven gates, the leads at FF on the routed layout without spares
were 42.1 to 56.3 ps and four SRAMs fell short of 48 ps by 1.0 to 5.9 ps. The hook sizes each
branch buffer among ``BUFx12f``, ``BUFx16f`` and ``BUFx24``: the smallest that keeps the slew
at its gates within 70 ps at SS on placement parasitics, or the sharpest where none does. Sign-off
allows 60 ps of clock slew at TT, where slews came to 0.73 of those at SS, so 82 ps at SS less
room for routing. It marks the buffer dont_touch so that repair keeps it. The router takes the branch nets as clock nets.
An SRAM whose inputs cannot take the branch's lead in setup is delayed by buffers of its own
rather than by a register tree net, for the same reason.

Skew
~~~~

The tree builder reports 8.9 ps on the placement with the second spare plan, against 11.0 ps on
release 1.4's first layout, 46.4 ps for release 1.3 and 39.2 ps for release 1.0 (release 1.2's
tree, an ECO layout, has no such figure on record). The SRAM gates' move and the leaf sizes leave
13.2 ps at SS on placement parasitics. After routing, ``check-clocks`` reads 23.5 ps at SS and
14.5 ps at FF with the 66 spare registers (run ``release-1.4c``; 24.2 and 14.7 ps on the second
layout, run ``release-1.4b``, whose tree it shares), against 20.6 ps on the first layout, 21.9 ps for release 1.2 and 71.4 ps for release 1.3 (``runs/power-1.4.rst`` and
``runs/clock-1.4.rst`` have the steps). The leaf sizes keep each family of leaves within the
range of arrivals on placement parasitics, and routing spreads the smaller leaves further: the
first layout, without them, went from 19.0 to 20.6 ps.

On release 1.5's first layout the SRAM gates, moved off their leaves after the tree, took the
tree from 11.5 to 24.7 ps at SS, the leaf sizes left it there, and after routing
``check-clocks`` read 32.0 ps at SS (run ``release-1.5``), over the 30 ps target. With the tree
built without the gates, the same placement gives 11.3 ps from the tree builder, 11.4 ps after
the move and the leaf sizes, and 23.5 ps at SS and 17.6 ps at FF routed (run ``release-1.5b``).
Run record *Release 1.5* has the hook changes that were tried before.

SRAM lead
~~~~~~~~~

A hold check at an SRAM input needs the data to arrive 75 ps after the SRAM clock: the 50 ps
hold time of the SRAM views, 10 ps of hold uncertainty and the flow's hold margin of 15 ps. If
the SRAM clock leads the launching register by L, a path of delay d needs no hold buffer when
L + d >= 75 ps. The shortest path is a register's clock-to-output into a short wire. On the
launching registers of the seven SRAMs at FF this is 25.1 ps (an ``SDFH`` QN, early derate) plus
about 2 ps of wire, so

    L = 50 + 10 + 15 - 27 = 48 ps at FF.

The lead is measured on early arrivals at FF, the SRAM's against the mean over its launching
registers (the registers in the fan-in of its data inputs). The hook reads it on placement
parasitics and ``make check-clocks`` on the routed layout with sign-off's extraction.

Every ps of lead at FF costs about r ps of setup into the SRAM inputs at SS, where r is the ratio
of the mean register arrival at SS to that at FF (2.14 on release 1.3). An SRAM short of the lead
by s ps is therefore accepted only where its input setup slack at SS is below r x s, and
``check-clocks`` prints both figures for it.

On the routed layout of release 1.4 (run ``release-1.4c``) every SRAM leads by 54.1 to 69.2 ps
at FF, none behind own buffers. On the first layout ``llr_ram0`` had led by only 19.8 ps behind
three own buffers, because the spare clusters at its pin edge had lengthened its write path;
the second spare plan has no cluster there.

On release 1.5's first layout (run ``release-1.5``) ``lag_ram0`` led by 35.7 ps behind one own
buffer, and ``subcarrier_ram`` by 47.8 ps. On the release layout (run ``release-1.5b``), whose
gates drive their SRAMs through a ``BUFx16f`` placed before the tree, ``lag_ram0``,
``lag_ram1`` and ``subcarrier_ram`` each have one own buffer and every SRAM leads by 49.1 to
75.4 ps at FF.

Constraints
-----------

``constraints/func.sdc`` and ``constraints/shift.sdc`` are in ps and fF. Both give 30 ps of
setup and 10 ps of hold uncertainty, 5% early and late derates on cells and nets, and 10% on the
SRAMs, whose views are typical only. Every input has a ``BUFx4_ASAP7_75t_R`` driver and every
output a 5 fF load.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - delay (max, min)
     - left inside at SS, less 30 ps uncertainty
   * - samples in
     - ``core_clk``
     - 365, 0 ps
     - 514 ps to the first flop
   * - sync results, subcarriers
     - ``core_clk``
     - 410, 0 ps
     - 469 ps, for ``sync_ready`` into 65 load enables
   * - format fields
     - ``core_clk``
     - 500, 0 ps
     - 379 ps, for ``format_ready`` into 97 load enables
   * - register port
     - ``cfg_clk``
     - 2.0, 0 ns
     - 1.97 ns
   * - scan chains 0 to 6 (func), 7 (func)
     - ``core_clk``, ``cfg_clk``
     - 300 ps, 1.0 ns
     -
   * - every port but the resets (shift)
     - both, 10 ns
     - 2.0, 0 ns
     -

All port delays are given with ``at_mean_arrival``, so they count from the mean clock arrival
once the tree is built. The exceptions are:

- ``core_rst_n`` and ``cfg_rst_n``: one period of their clock as ``set_max_delay
  -ignore_clock_latency`` and no hold check, since they enter through two-flop synchronizers.
- Paths between ``cfg_clk`` and ``core_clk`` both ways: one ``core_clk`` period as
  ``set_max_delay -ignore_clock_latency`` and no hold check. They are toggles into two-flop
  synchronizers and words held until a synchronized toggle loads them.
- ``scan_mode`` and ``scan_enable`` by case analysis: low in func mode, high in shift mode.
- In shift mode, the same bounds between the clocks and on the reset pins, at one 10 ns period,
  because every register then loads its scan input and the reset pins bypass their
  synchronizers.

There is no false or multicycle path inside a clock, and the leaf loop of the decoder has no
exception. The layout flow reads ``func.sdc`` with ``SCAN_SHIFT_IN_FLOW`` set, which leaves
``scan_enable`` free with a 300 ps input delay, so that hold repair also covers the scan paths.

Scan
----

After the floorplan every ``DFFHQNx*`` flop is replaced by the ``SDFHx*`` of the same drive and
threshold under the same name, with SE on ``scan_enable``; synthesis never uses ``DFFHQx4``,
which has no scan twin. After a first global placement the flops are split by their clock port
into seven strips of equal count for ``core_clk`` and one for ``cfg_clk``. Each chain runs south
down the west half of its strip and back north up the east half, so that it starts and ends near
the scan pins. SDFH has only QN, so every link inverts. A chain never ends on a register that
takes a foreign clock or a reset pin and feeds one register alone, which is how a synchronizer's
first stage looks. The RTL ties ``scan_out`` low; the stitch removes each tie cell and hangs the
port on its chain.

The stitch runs before the clock tree exists, so about half of the links joined registers on
different leaf nets. A scan link has no logic, and such a link needed hold buffers where a link
within one leaf rarely does (1,212 of 3,769 against 62 of 4,778 under 15 ps of hold slack at FF,
run record ``layout-1.3``). After the tree,
``flow/post_cts.tcl`` therefore takes the registers of each chain leaf by leaf. A link whose
capture register is clocked later than its launch register also needs a buffer within one leaf,
so the leaves go from the latest mean clock arrival at FF to the earliest, and the registers of
a leaf the same way, by the early arrivals at FF on placement parasitics. The links are then
about 1.6 times as long as in place order (``runs/clock-1.4.rst``). A chain keeps its registers, its first net and its last register, so its length and its end
stay as the stitch made them. Links then join QN to SI directly, and the buffers and inverters
that fed nothing but SI pins are removed. The seven core chains hold 1,219 registers each, and
the check allows them to differ by at most 10 registers.

Spare cells
-----------

The layout carries clusters of spare cells, so that a late fix (a hold buffer that the chip
top's flat timing asks for, a gate cloned off a heavy net, a changed select) can be made in the
metal layers alone. Every cluster holds one cell of each type below, all RVT, and one
``TIELOx1_ASAP7_75t_R`` that gives every spare input a level. No spare input floats and no
spare output has a net.

.. list-table::
   :header-rows: 1

   * - type
     - cell
     - width (um)
     - what it serves in a late fix
   * - ``inv2``, ``inv4``
     - ``INVx2_ASAP7_75t_R``, ``INVx4_ASAP7_75t_R``
     - 0.216, 0.324
     - a polarity change, or a small and a stronger repeater as an inverter pair
   * - ``buf2``, ``buf3``, ``buf4``
     - ``BUFx2_ASAP7_75t_R``, ``BUFx3_ASAP7_75t_R``, ``BUFx4_ASAP7_75t_R``
     - 0.270, 0.324, 0.378
     - hold delay on a short path, or part of a heavy net's loads taken off its driver
   * - ``nand2``, ``nor2``
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 0.324, 0.324
     - a gated term, an extra enable or a forced value
   * - ``nand3``, ``nor3``
     - ``NAND3x1_ASAP7_75t_R``, ``NOR3x1_ASAP7_75t_R``
     - 0.594, 0.594
     - a term of three inputs, or a forced value on a gated term
   * - ``aoi21``, ``oai21``
     - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``
     - 0.432, 0.432
     - an override or an enable added to a term in one stage
   * - ``aoi22``, ``oai22``
     - ``AOI22x1_ASAP7_75t_R``, ``OAI22x1_ASAP7_75t_R``
     - 0.540, 0.540
     - a two-term sum of products or product of sums in one stage
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_R``
     - 0.486
     - a two-way select with decoded selects, without an inverter
   * - ``maj``
     - ``MAJx2_ASAP7_75t_R``
     - 0.486
     - a carry, or a vote of three
   * - ``xor2``, ``xnor2``
     - ``XOR2x1_ASAP7_75t_R``, ``XNOR2x1_ASAP7_75t_R``
     - 0.648, 0.648
     - an inverted bit, a parity or a comparison
   * - ``dff``
     - ``SDFHx1_ASAP7_75t_R``
     - 1.350
     - a pipeline stage or a retimed bit, on the balanced tree (QN only)
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_R``
     - 0.162
     - drives every input of the cluster's spares

A cluster has one register among 18 spares. A spare register is clocked every cycle and draws
almost all of its cluster's power, 1.25 uW against 1.5 nW of leakage in the 17 gates (Spare area and power), while a late fix
needs gates far more often than a register.

Names
~~~~~

A spare is named ``spare_cNNN_TYPE``, with NNN the three-digit cluster index and TYPE the word
of the table (``spare_c007_nand2``, ``spare_c007_tie``). The tie net of a cluster is
``spare_cNNN_low``. Clusters are numbered from the south-west, row of clusters by row. No
functional instance begins with ``spare_``. A spare is free while every input is on its
cluster's tie net and its output has no net. Anything else makes it a used spare, and it is
then judged as logic.

Each cluster is one block of four rows, 2.376 um wide (44 sites) and 1.08 um tall:

.. list-table::
   :header-rows: 1

   * - row
     - cells, west to east
   * - north
     - ``xnor2``, ``maj``, ``nand3``, ``nor3``
   * - third
     - ``ao22``, ``buf4``, ``nand2``, ``nor2``, ``aoi21``, ``oai21``
   * - second
     - ``xor2``, ``tie``, ``aoi22``, ``oai22``, ``buf3``
   * - south
     - ``dff``, ``inv2``, ``buf2``, ``inv4``

The tie cell sits in the second row, so that no tie wire is longer than the cluster. The cells
take the orientation of their rows.

Pattern and count
~~~~~~~~~~~~~~~~~

Every logic cell must lie within 20 um, Manhattan, of a full cluster. Manhattan balls are
diamonds, and diamonds of radius p tile the plane when their centres lie on a square lattice of
pitch p turned by 45 degrees, the points (i p, j p) with i + j even. Every point is then within
p of a lattice point, at one lattice point per 2 p\ :sup:`2`. An upright square lattice leaves the
same distance with one point per p\ :sup:`2`, twice as many clusters.

At least 2% of release 1.3's 46,467 placed cells must be spares, 930 spares or 52 clusters of
18. The distance then sets the count: each cluster costs a spare register on the tree, so we
take the widest pitch that keeps the distance with room to spare. A cluster ends up to 1.73 um
from its centre (1.19 + 0.54 um), and the spare check measures to the farthest spare of the
cluster, so a cluster centre within 16.5 um of every row site leaves every logic cell within
about 18.5 um. We take p = 16 um, with the first lattice point half a pitch in from the core's
south-west corner, and a fill limit of 16.5 um.

Release 1.4's first layout had p = 12 um and 125 clusters of 11, 35 of them in dense zones that
took the other half of the lattice at the leaf loop, at the SRAM pin edges and at the port edges
(run ``release-1.4`` at commit 6d7b47e). Its spare registers drew 0.166 mW and the four leaf
buffers that clocked only spare registers 0.034 mW, which kept the release over its power goal
(runs/clock-1.4.rst), and the clusters at ``llr_ram0``'s pin edge lengthened its write path.
This plan has no dense zones: every cluster holds 17 gates instead of 10, so there are more
spare gates near any cell than the dense zones gave, with half the registers.

On release 1.3's first global placement the hook gave these counts, each with the fill below:

.. list-table::
   :header-rows: 1

   * - pitch, fill limit
     - first lattice point at the core's corner
     - half a pitch in
   * - 16 um, 16.5 um
     - 71 clusters
     - 66 clusters (this plan)
   * - 17 um, 16.5 um
     - 79
     - 81
   * - 18 um, 16.5 um
     - 85
     - 85

A wider pitch leaves more holes at the SRAMs and the keep-out, and the fill then needs more
clusters than the lattice saves.

``flow/spares.tcl`` runs at the end of the scan stitch, after the first global placement, and
builds the clusters from the database:

- The free places are the row segments less every fixed cell (taps, end caps), each SRAM grown
  by its placement halo (``MACRO_PLACE_HALO``, 2 um) and the placement blockages, which hold
  the PLL keep-out. Rows already stop short of the SRAMs and the M8 bands.
- Each lattice point takes the nearest place, by Manhattan distance of the cluster's centre,
  where the four rows of the cluster are free, within 10 um. A point deep inside an SRAM or
  the keep-out finds none and is dropped, and a point pushed out beside another cluster (less
  than p / 2 away) is dropped too.
- A grid of row sites every 2 um is then held to the fill limit of 16.5 um from the nearest
  cluster centre. While any site lies beyond it, a cluster goes to the free place that brings
  the most such sites within the limit, tried at every second such site.
- The hook stops with an error if the clusters hold fewer than 930 spares.

A cluster is held by a fixed placement status, so later global and detailed placement, the
tree builder and repair go round it. Spare gates, tie cells and tie nets are dont_touch. The
spare registers are not, because a dont_touch register stops the tree builder. Each spare
register has CLK on ``core_clk`` before the tree is built, so it is a sink of the balanced tree
like any other register, and a later use adds no sink. D, SI and SE are on the tie net.

The hook prints the clusters by kind, the cells by type, the area and the worst row site. We
ran it on the first global placement of release 1.4's first layout (the place stage of run
``release-1.4``, its clusters taken out) before this plan's first layout:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clusters (lattice, fill), lattice points dropped
     - 66 (53, 13), 22
   * - spares (18 types of 66 each), tie cells
     - 1,188, 66
   * - share of release 1.3's 46,467 placed cells
     - 2.56% (2% needs 930, 52 clusters)
   * - worst row site to the nearest cluster centre
     - 16.27 um
   * - largest distance of a logic cell of release 1.4's first routed layout to a full cluster
     - 18.33 um

On the routed DEF of the release the spare check found every spare in its cluster, free, tied
and unloaded, and every logic cell within 18.60 um of a full cluster, with 66 free spares of
every type (run ``release-1.5b``, ``runs/spare-table-1.5.txt``; 18.17 um on release 1.4's layout,
``runs/spare-table-1.4.txt``).

Spare area and power
~~~~~~~~~~~~~~~~~~~~

A cluster is 2.449 um\ :sup:`2` of cells (9.072 um of cell width in 0.27 um rows), so 66
clusters take 161.7 um\ :sup:`2`. The spare registers join the leaf clusters of the tree among
functional registers, and a leaf buffer serves about 22 sinks in release 1.3. We allow for six
``BUFx10_ASAP7_75t_R`` leaf buffers (0.204 um\ :sup:`2` each) that serve spare registers alone.
The spare area is therefore 163 um\ :sup:`2`, and the cell-area goal of the release becomes
7,250 + 163 = 7,413 um\ :sup:`2` (7,439 um\ :sup:`2` with the first plan's 189 um\ :sup:`2`).

The power of a cluster at TT, timed in OpenSTA from the kit's TT Liberty views with its inputs
held low and ``core_clk`` at 1.1 GHz, with the leakage of the gates taken as the views' mean over
their states:

.. list-table::
   :header-rows: 1

   * - part
     - each cluster
     - 66 clusters
   * - spare register, internal power of CLK
     - 1.245 uW
     - 0.082 mW
   * - CLK pin, 0.477 fF at 0.7 V
     - 0.257 uW
     - 0.017 mW
   * - leaf wire to CLK, taken equal to the pin
     - 0.257 uW
     - 0.017 mW
   * - tree buffers, release 1.3's 2.767 mW of clock power over 8,834 registers
     - 0.313 uW
     - 0.021 mW
   * - leakage of the nineteen cells
     - 1.5 nW
     - 0.0001 mW
   * - total
     - 2.07 uW
     - 0.137 mW

The first plan's 125 clusters came to 0.26 mW by the same reckoning, and the instance power table
of its release run (run ``release-1.4``) gave 0.166 mW for the 125 spare registers, 0.0002 mW
for the spare gates and tie cells, and 0.034 mW for the four leaf buffers that clocked only
spare registers, 0.200 mW in all. On the release layout of this plan (run ``release-1.4c``, the
same on run ``release-1.4b``) the table gives 0.088 mW for the 66 spare registers, 0.0002 mW for the spare gates and tie cells,
and 0.014 mW for the three leaf buffers (``BUFx3``, ``BUFx4f``, ``BUFx5``) that clock only spare
registers, 0.102 mW in all. Spare registers share 43 other leaves with functional registers.

Test coverage
~~~~~~~~~~~~~

Spares are created after the chains are stitched, so no chain holds a spare register and the
chain checks leave out the spare table's instances. While a spare is free this costs nothing,
since a free spare drives no net. A used spare register is a non-scan register:

- scan cannot load it, so faults in the logic that it drives are tested only where a capture
  cycle first loads it from its D input;
- scan cannot read it, so faults in the cone in front of its D input are lost unless that cone
  also reaches a scan register;
- its own pins add ten stuck-at faults that only such sequential patterns reach.

A fix of a few gates around one spare register thus loses some tens of stuck-at faults, about
0.01% of the block's 400,000 or so (eight to a cell). A fix that uses several spare registers in one path should be weighed by
the test engineer with a sequential pattern run. In shift mode a used spare register keeps
loading its D input, since its SE stays tied low, and it disturbs no chain.

Flow stages
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - make target
     - hooks
   * - synthesis at the slow corner, all three thresholds
     - ``synth``
     - ``tools/synth.tcl``
   * - floorplan, keep-out, rows cut back from the M8 bands, scan swap
     - ``floorplan``
     - ``flow/floorplan.tcl``, ``flow/grid_m8.tcl``, ``flow/scan_swap.tcl``, ``flow/layers.tcl``
   * - SRAM placement, taps, power grid, M8 ring
     - ``floorplan``
     - ``flow/macros.tcl``, ``flow/pdn.tcl``, ``flow/pdn_m8.tcl``
   * - global placement, scan stitch, spare clusters, pins from the table, placement, repair
     - ``place``
     - ``flow/scan_stitch.tcl``, ``flow/spares.tcl``, ``flow/pins.tcl``
   * - clock tree built without the SRAM clock gates, gates hung on their branches, chains by
       leaf, constraints again, repair
     - ``cts``
     - ``flow/pre_cts.tcl``, ``flow/post_cts.tcl``, ``flow/clock_common.tcl``
   * - routing
     - ``route``
     -
   * - post-route recovery of hold buffers, drive and threshold
     - ``recover``
     - ``flow/recover.tcl``, ``flow/recover_timing.tcl``
   * - final report, DEF and GDS
     - ``final``
     -

A stage is redone when the content of its inputs changes (``build/flow/VARIANT/stamps``), not
their dates. ``make ci`` runs the bench, the flow to placement, the equivalence check of the
placed netlist, the flow through the clock tree and the same check of its netlist
(``equiv-cts``, since the tree's hook rewires clock pins), ``signoff --early`` on the placed DEF
and the project's checks.

.. list-table::
   :header-rows: 1

   * - check
     - target
     - holds
   * - starting utilization
     - ``check-utilization``
     - 52% plus or minus 1 point
   * - SLVT share
     - ``check-slvt``, ``check-slvt-routed``
     - at most 35% of the cells at placement, taps and fill aside, and at most release 1.2's
       15.03% on the routed layout
   * - floorplan and scan
     - ``check-floorplan``
     - outline and aspect, keep-out free of cells, rows and wires with an obstruction on every
       layer, pin edges and spans, SRAM names, orientations, channels and overlaps, supply pins,
       routing and supply layers, every M8 strap joined to two or more M9 straps of its net,
       the eight chains, the seven core chains within 10 registers of each other
   * - pins
     - ``check-pins``
     - the ports, layers, shapes and places of the pin table in the placed and the routed DEF,
       every signal pin fixed
   * - the same, on the routed layout
     - ``check-routed``
     - as above, and no routed wire in the keep-out
   * - leaf loop
     - ``check-leaf-loop``
     - worst slack into and out of the partial-sum register on the routed layout with a SPEF of
       each corner extracted as sign-off extracts, at least 45 ps of setup at SS and 15 ps of
       hold at FF, and met at the other two checks
   * - clocks
     - ``check-clocks``
     - every register and SRAM reached by its clock at SS and FF, register skew of ``core_clk``
       at SS at most 30 ps with the spare registers, each SRAM's lead at least 48 ps or short by
       what its input setup cannot give (see SRAM lead), at most 540 hold buffers and at most 10
       of them in the fan-in of SRAM inputs. It reports insertion delay, skew and clock tree
       buffers beside releases 1.2 and 1.3, on the same SPEF as the leaf loop
   * - scan shift
     - ``check-scan-shift``
     - all eight chains traced in the netlist and shifted through in simulation
   * - four-state reset
     - ``check-xprop``
     - no control output unknown after reset, from X and from four random start states
   * - idle SRAM reads
     - ``check-idle-reads``
     - every bench run passes in four states with the gated SRAM wrappers and with release
       1.2's ungated ones (see the verification notes, SRAM clock gates)
   * - SRAM clock power
     - ``check-sram-power``
     - each SRAM's clock-pin power in the last sign-off run within 10% of its views' energy
       times its access duty on the workload, and the power outside the SRAMs no higher than
       release 1.2's 9.7552 mW (``runs/power-breakdown.rst``)
   * - M8 current
     - ``check-grid-current``
     - the M8 straps of each net carry current in the last sign-off run's drop solution
   * - upper supply layers
     - ``check-grid-drc``
     - the flow's deck on M8, V8 and M9 over the whole die, no marker within 1.1 um of an M8
       strap

Post-route recovery
-------------------

The flow repairs hold to a 15 ps margin on its own parasitic estimates, with the scan enable
left free. The routed layout, timed as sign-off times it, then carries buffers that no mode
needs and cells faster than their paths need. The recovery stage takes these back on the routed
database, between routing and the final report, and ``make final`` always runs it.

Each round writes the database as DEF, extracts it with ``scripts/spef_view.tcl`` as sign-off
extracts it, and times ``func`` and ``shift`` at SS and FF in four sessions. The edit then works
on the database with both corners and the functional constraints loaded. Each change is timed
at once and undone at once where it breaks its rule:

- Logic cells with at least 25 ps of setup slack at SS take a higher threshold (SLVT to LVT,
  LVT to RVT). A swap stands where the cell and the cells that drive it keep 25 ps of setup at
  SS and 15 ps of hold at FF, or lose nothing. The flavours share their footprints, so the
  swaps are made before the routing session and keep their wires.
- A pin that the routed layout leaves under 12 ps of hold at FF in either mode gets a buffer of
  its own (``hold_routed_*``, BUFx2), between it and its net and placed beside its cell, where
  the pin keeps 55 ps of setup at SS. Repair before routing counts on estimated wires, and the
  sample port's registers, whose leaf clock arrives about 30 ps after the mean arrival from
  which the input budget counts, came out of routing at 8.6 ps in run ``release-1.5a``. The
  2 ps above the 10 ps margin cover the drift of that mean arrival between rounds, and a later
  round buffers each pin still under 10 ps. These buffers are never candidates for removal.
- A hold buffer is a candidate where its hold slack at FF less its own delay, less 1 ps for the
  wire that replaces it, leaves 15 ps in both modes. Its loads then move to its input net. It
  stays out where every pin that it drove keeps 16 ps of hold at FF and the cell that now
  drives them keeps 25 ps of setup at SS. Buffers in series are timed one after the other, so
  two removals on one path add up.
- Buffers that repair placed before the tree and at global routing (``rebuffer*``) come out
  where the net they would merge into has at most 12 loads, and the driver and every load keep
  40 ps of setup at SS (the 25 ps keep and 15 ps for the wire the merged net gains) and 16 ps
  of hold at FF, and the layout's counts of capacitance and fanout misses do not rise. Wider
  nets are left alone: on one run (``e1``, ``runs/recovery-area-1.4.rst``) a removed buffer
  merged a tree of the reset enable into 130 loads, which the edit timed as met and the next
  extraction found at -127.7 ps of setup at SS.
- Where a hold or repair buffer comes out, its loads move to its input net, which keeps its
  extracted wire in the timer but gains none for the buffer's output wire. The merged net is
  therefore timed as one lump of both extracted wires (a net load, which the timer puts before
  the net's parasitics) until the next round extracts it. Without the lump, run
  ``slew-margin`` took out four repair buffers before scan inputs up to 82 um away, and the
  next extraction found their register outputs driving 20 fF and 54 ps short of setup.
- The same logic cells take the next smaller drive of their function and threshold where that
  cell is narrower (the x1 of XOR2 and XNOR2 is wider than the x2), one step a pass and up to
  three passes. The new pins need new wires, so the cell and its drivers must keep 25 ps of
  setup and 15 ps of hold outright.
- Every change keeps every pin of its cell's nets under 300 ps of slew, 20 ps under the kit's
  320 ps, or no worse than it was. The margin is for the wires that the change routes again:
  a pin timed here at 320 ps came to 321.6 ps at sign-off (run ``e1b``).
- The touched nets lose their wires and are routed again incrementally. Fill and decap go back,
  and the supplies are connected again.

Every change must also keep the worst setup and hold slack of the whole layout at their
starting values or at 25 and 15 ps, because a slower slew reaches paths that only share a later
cell. The drive changes take these floors again from the state before them, because a buffer
put back in the same round is timed on lumped wires until it is routed again: in run
``release-1.5a`` one read a scan input 4.2 ps under its extraction, and with the first floors
no cell took a smaller drive. A change on a net of the leaf loop (the cells on paths into the partial-sum register and
out of it) must also leave the loop 45 ps of setup at SS, 5% of the period, or for a threshold
swap no less than it had. The clock tree, clock gates, registers, ties, spare cells
(``spare_*``) and cells on a path under a margin are never changed, and a spare is never
removed or moved. Nor is a cell with more setup slack than a whole period, because it sits on a net that
the functional constraints hold constant (the ``scan_enable`` tree) or leave untimed, whose
shift timing and slew the edit session cannot see. The next round extracts and times the result again. A removed buffer goes back where
a pin that it drove keeps less than 15 ps of hold at FF in either mode, or sits on a path under
10 ps. A change is undone where its cell keeps less than 10 ps of setup at SS, or sits on or
beside a path under 10 ps. A change is undone and a buffer goes back where a pin of the
changed cell's nets, or a pin that the buffer drove, is over 320 ps of slew on the new
extraction. Cells on leaf loop paths under 45 ps of setup at SS or 15 ps of hold
at FF count as such paths too. The stage ends with the first round that finds nothing to undo and no pin to
buffer, and fails after three rounds. It also fails where the final figures fall below 10 ps of hold at FF,
10 ps of setup at SS, 45 ps of leaf loop setup at SS or 15 ps of leaf loop hold at FF. A figure that the routed layout already missed is
held to its own value less 0.5 ps instead, because port budgets count from the mean clock
arrival, which moves by tenths of a picosecond when wires beside the clock nets are routed
again. The record of each round is in ``build/flow/VARIANT/recover``.

Every hold buffer that the stage keeps is written to ``hold_kept.tsv`` there with its reason:
the mode that asks for it and the hold it would keep without it, or what stopped its removal (a
port net, which keeps the one buffer that sign-off asks for, the driver's setup, a pin's hold or
slew). ``make hold-buffers`` classifies the buffers of the final layout on a sign-off run's
parasitics and lists each one that no mode and no corner asks for with that reason. It fails
where such a buffer has no reason in the list.

ECO
---

Release 1.2 (the wrap rule of the refinement chapter) was built as an ECO on the routed layout
of release 1.1. Its RTL change was a patch applied to a copy, the edit was a script on the
routed database, and it had a sign-off configuration of its own that held the rest of the
layout frozen (run records ``eco-refine-wrap`` and ``release-1.2``). It rebuilds from its
commit, fe3ec88. The main line carries the same function in its RTL and builds a new layout of
it with the flow above.

These lessons still hold for any edit of a routed database:

- Every frozen cell must stay locked through repair as well as through placement, and cells out
  of place are counted after every step. Repair moved four frozen cells by one site although
  they were kept from sizing.
- A cell made in the database must carry escaped brackets in its name, as the netlist reader
  writes them. With bare brackets sign-off found no parasitics on the nets of the new
  registers.
- Fill and decap come out before the edit and go back after it, and the supplies are connected
  again. Only the touched nets lose their wires and are routed again.
- The count of rerouted nets includes every new and every removed net, so its target is set from
  a comparison of the two DEF files and not from the nets whose wires are taken out.
- New registers joined the chain of their nearest sibling, and the 46 of release 1.2 made chain
  3 1,258 registers long against 1,212 or 1,213. A chain grown like that fails the floorplan
  check now, which holds the core chains to within 10 registers of each other.
