Clock tree of release 1.4
=========================

Release 1.3 hung six SRAM clock gates on the root net of ``core_clk``, and the register skew at
SS rose from 21.9 to 71.4 ps (``make check-clocks``), with 85 hold buffers between registers
against 15. Its tree builder also spent 46.4 ps of skew on setup paths before the hook ran. We
changed three things in the clock tree step, each judged on placement parasitics in the hook's
own log and then on routed layouts with sign-off's extraction:

- the tree builder's skew is bounded at 20 ps (``CTS_MAX_SKEW``);
- the SRAM clock gates hang on two branches of their own beside the root buffer, west and east
  of it, and no gate loads a net of the register tree;
- an SRAM whose inputs miss setup at SS from its branch by more than 10 ps gets ``BUFx2``
  buffers of its own in front of its gate.

The recovery stage now keeps the leaf loop's margins and never touches a spare cell, and
``check-clocks`` and ``check-leaf-loop`` hold the new bars (physical design notes, Clock tree
and Post-route recovery).

This record covers release 1.4's first layout (run ``release-1.4``). Its second layout, with a
new spare plan, the tree's cells and leaf slew given to the tree builder, leaf sizes after the
SRAM gates' move and own SRAM buffers taken out where they cost the lead, is recorded in
``runs/power-1.4.rst``.

Tree builder and hook
---------------------

Release 1.3's placement was taken from its build and only the clock tree step and later stages
were run, except in the last two rows, which place the spare branch's netlist again. The skew
is the spread of the late register arrivals at SS on placement parasitics, as the hook prints
it.

.. list-table::
   :header-rows: 1

   * - run
     - tree builder, its own report
     - after the tree builder
     - after the SRAM gates moved
   * - release 1.3, gates on the root net
     - 46.4 ps
     -
     -
   * - release 1.3's placement, one branch, unbounded tree
     - 46.4 ps
     - 46.7 ps
     - 59.7 ps
   * - release 1.3's placement, one branch, tree bounded at 20 ps
     - 10.0 ps
     - 10.5 ps
     - 15.1 ps (27.1 after the tool's own tree repair, dropped)
   * - spare placement, one branch, ``llr_ram0`` on a leaf net
     - 11.0 ps
     - 11.3 ps
     - 19.8 ps
   * - spare placement, two branches, ``llr_ram0`` on a first-level net
     - 11.0 ps
     - 11.3 ps
     - 27.4 ps
   * - spare placement, two branches, ``llr_ram0`` behind three own buffers (this release)
     - 11.0 ps
     - 11.3 ps
     - 19.0 ps

Release 1.2's layout is an ECO on release 1.1's, and its tree builder figure is not in the run
records. The nearest one is release 1.0's 39.2 ps (``runs/layout-1.3.rst``).

The unbounded tree builder spends its skew where setup gains from it, and that skew comes back
as hold buffers. With the bound it keeps back a reserve of 47 ps for legalizing and routing,
which takes up the whole 20 ps, so it balances the tree fully (the tool's log lines are in
``tools/logs/clock-1.4.txt``).

The gates leave lighter leaves behind them, whose registers then run early. That accounts for
the 4 to 8 ps between the second and the third column. A gate on a first-level net delays a
quarter of the registers by its wire and added 8 ps more, so an SRAM that cannot take its
branch's lead is delayed by buffers of its own instead.

After routing
-------------

Each layout below went through routing and the recovery stage (``make final THREADS=4``), and
``make check-clocks`` and ``make check-leaf-loop`` read it with a SPEF of each corner extracted
as sign-off extracts. The layout with spares was also judged by ``signoff run
signoff/tarland_sync.toml --only timing,power -j 4 --out build/signoff/clock-1.4``, which gave
SIGNOFF PARTIAL with all 9 of its checks passed, and its SLVT share by ``make
check-slvt-routed``. Release 1.2's and 1.3's figures are those of their release records and
of ``check-clocks`` on their routed layouts. The layout without spares is release 1.3's
placement with one branch for all seven gates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
     - 1.4, no spares, one branch
     - 1.4 with spares (run ``clock-1.4``)
   * - ``core_clk`` register skew at SS / FF (``check-clocks``)
     - 21.9 / 15.3 ps
     - 71.4 / 46.8 ps
     - 20.3 / 15.2 ps
     - 21.3 / 17.0 ps, 125 spare registers counted
   * - mean insertion at SS
     - 281.0 ps
     - 293.0 ps
     - 306.9 ps
     - 320.4 ps
   * - ``core_clk`` tree buffers (``cfg_clk``)
     - 425 (11)
     - 386 (11)
     - 488 (20)
     - 439 (20), the branches and own buffers counted
   * - SRAM lead at FF, early arrivals
     -
     - 16.4 to 61.7 ps, ``subcarrier_ram`` short with setup to spare
     - 42.1 to 56.3 ps, four SRAMs short by 1.0 to 5.9 ps
     - 52.5 to 63.5 ps, ``llr_ram0`` 19.9 ps and listed
   * - hold buffers, at SRAM inputs
     - 2,154, 451
     - 596, 5
     - 472, 0
     - 561, 1
   * - leaf loop, setup at SS / hold at FF
     -
     - +22.8 / +20.8 ps
     - +45.3 / +20.0 ps
     - +46.0 / +20.2 ps
   * - setup at SS / hold at FF, func (sign-off)
     -
     - +19.5 / +12.8 ps
     - +20.1 / +11.2 ps (recovery stage)
     - +19.0 / +11.2 ps
   * - clock skew, port skew (sign-off)
     - 20.8, 8.6 ps
     - 61.9, 18.7 ps
     -
     - 18.6, 10.6 ps
   * - power at TT, of it clock (sign-off)
     -
     - 33.823, 2.767 mW
     -
     - 34.345, 3.125 mW
   * - SLVT share of the routed layout
     -
     - 4.5%
     -
     - 4.26% (2,028 of 47,660 cells)

From ``make check-clocks`` on the layout with spares::

  core_clk: 8658 registers (125 spare), 7 SRAMs, 439 clock tree buffers (releases 1.2 and 1.3: 425 and 386)
  slow       307.3     320.4     328.6      21.3   281.0/21.9  293.0/71.4
    decoder.llr_ram0.macro/clk      128.8     148.7      19.9         31.8  short by 28.1 ps, which would cost 60.3 ps of setup at SS
  hold buffers: 561, of which 1 in the fan-in of SRAM inputs (... limits 540 and 10)
  FAIL: 1 faults among the arrivals, the SRAM clocks and the hold buffer counts

The remaining skew has two parts. The tree builder leaves 11 ps with its bound, and the gates
take their pins and wires off the leaves where the tree builder had balanced them, which makes
those registers early by up to 8 ps. Routing adds about 2 ps.

With one branch for all seven gates, its BUFx24 drove wire to both ends of the die with a slew
of about 100 ps at SS at the gates, and four SRAMs missed the lead by a few ps. Two branches
raised the leads at FF by 5 to 10 ps on placement parasitics.

On the spare placement ``llr_ram0``'s inputs (the LLR write from the processing elements)
missed setup at SS by 69 ps before repair when clocked from its branch, against a slack of
+31.9 ps on release 1.3's placement, so it takes three own buffers and leads by 19.9 ps. The
other SRAMs keep the derived lead. Only one hold buffer serves an SRAM input.

Each gate keeps the wrapper's enable net, as the clock tree log of the layout with spares
shows (the gate's ``ENA`` on the net of the SRAM's ``ce_in``):

.. list-table::
   :header-rows: 1

   * - SRAM
     - enable net
     - gate clock, before and after
     - own buffers
   * - ``capture_ram0``
     - ``_10533_``
     - ``clknet_leaf_13`` to the west branch
     - 0
   * - ``capture_ram1``
     - ``_10620_``
     - ``clknet_leaf_14`` to the west branch
     - 0
   * - ``lag_ram0``
     - ``_10427_``
     - ``clknet_leaf_11`` to the west branch
     - 0
   * - ``lag_ram1``
     - ``_09835_``
     - ``clknet_leaf_14`` to the west branch
     - 0
   * - ``llr_ram0``
     - ``_11007_``
     - ``clknet_leaf_16`` to the east branch
     - 3
   * - ``llr_ram1``
     - ``_10722_``
     - ``clknet_leaf_20`` to the east branch
     - 0
   * - ``subcarrier_ram``
     - ``_11662_``
     - ``clknet_leaf_15`` to the west branch
     - 0

``make equiv-cts`` proves the netlist after this tree equal to the RTL and to the synthesized
netlist (both proofs ``Verdict: EQUIVALENT (exit 0)``).

Leaf loop and recovery
----------------------

The recovery stage now holds the leaf loop to 45 ps of setup at SS for every threshold swap and
smaller drive on a net of its 3,107 cells, undoes the changes of cells on loop paths under 45 ps
of setup at SS or 15 ps of hold at FF, and never changes a cell named ``spare_*``. On the layout
with spares it ran two rounds in 757 s: 11,316 threshold swaps before routing and 1,058 smaller
drives, 294 of 471 candidate hold buffers out in the first round and 4 put back in the second.
The 1,500 spare cells have the same masters, places, orientations and FIXED status in the
routed DEF as in the DEF after the tree (a comparison by script), and ``make check-spares``
passes on the routed DEF with 1,375 free spares and every logic cell within 14.42 um of a full
cluster. The loop kept +46.0 ps of setup at SS and +20.2 ps of hold at FF, against +22.8 ps of setup in
release 1.3, whose stage had held the loop only to 0 ps::

  slow  setup into    worst slack    46.0 ps, bar  45.0
  fast  hold  out_of  worst slack    20.2 ps, bar  15.0
  PASS

``make hold-buffers POWER_RUN=build/signoff/clock-1.4`` classes the 561 hold buffers of that
layout on sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.3
     - release 1.4
     - that nothing asks for
   * - ports
     - 303
     - 311
     - 9
   * - scan shift
     - 203
     - 230
     - 2
   * - register to register
     - 85
     - 19
     - 5
   * - SRAM inputs
     - 5
     - 1
     - 1
   * - total
     - 596
     - 561
     - 17

The balanced tree took the register-to-register buffers from 85 to 19, all of them now for
capture clocks later by 40 ps at most. Each of the 17 buffers that no mode and no corner asks
for is listed with the recovery stage's reason in ``build/power/base/hold/summary.txt``: eight
were asked for on the recovery stage's own extraction, three would have left a pin under 16 ps
of hold at FF, three would have lowered the worst slack of the layout below its floor, one its
driver's setup below 25 ps, and two were put back in the second round.

Hold buffers and power, further attempts
----------------------------------------

Both attempts below start from the layout above. Each went through ``make final THREADS=4``
from the first stage whose inputs changed. The hold buffers were classed by ``make
hold-buffers``, and the power and slacks come from ``signoff run signoff/tarland_sync.toml --only
timing,power -j 4``.

Scan links
~~~~~~~~~~

The first attempt took each chain leaf by leaf in the order the old chain met the leaves. Of
its 230 scan-link buffers, 96 served links within one leaf and 128 links across leaves, each for
a capture clock later than the launch clock. On FF with 10 ps of uncertainty and the flow's
15 ps margin, a link with no logic has almost no hold slack to give, so a few ps of later
capture clock is enough to need a buffer.

The hook now reads the early arrival at FF of every register on placement parasitics and takes
the leaves of a chain from the latest mean arrival to the earliest, and the registers of a leaf
the same way. Chains keep their registers, first net and last register. From the clock tree
log of attempt 3::

  Scan chain 0: 1219 registers; as stitched, by leaf, by arrival: 562, 64, 65 links across leaf nets, 583, 572, 59 into a later clock, 3218, 3424, 5124 um of links

Over the eight chains the links into a later clock fell from 4,317 to 431, mostly at the leaf
changes. The links are about 1.6 times as long, because the leaves are no longer visited in
place order (39,305 um against 24,969 um in all).

Clock slew aim
~~~~~~~~~~~~~~

The tree builder aims its leaves at 37.5 ps at the registers (LPN-0154), and 368 leaves drove
8,665 sinks, 24 on average. In the instance table of ``clock-1.4`` the leaf buffers draw 2.54
of the 3.12 mW of clock power, 1.31 mW in the 189 ``BUFx10``. Sign-off allows 60 ps of clock
slew at TT, and the tree's slew at TT was 0.73 of its aim at SS (28.1 against 38.5 ps), so an
aim of 50 ps would still leave margin at TT. The option went to the layout tool as
``-max_slew`` from a configuration variable.

The spare registers add few leaves of their own: four leaves of the routed layout hold only
spare registers and seven more are at least half spare, against 69 leaves with any spare.

Attempts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - 1: leaf order, default aim (``clock-1.4``)
     - 2: arrival order, aim 50 ps
     - 3: arrival order, default aim (``holdpower-3``)
   * - tree buffers, leaves (``core_clk``)
     - 434, 368
     - 380, 331
     - 434, 368
   * - tree builder skew, latency at SS
     - 11.0 ps, 311.6 to 322.6 ps
     - 17.9 ps, 286.4 to 304.4 ps
     - 11.0 ps, 311.6 to 322.6 ps
   * - hold buffers after the tree, after routing, after recovery
     - 519, 851, 561
     - 376, 735, 438
     - 435, 697, 469
   * - hold buffers at ports, scan links, register to register, SRAM inputs
     - 311, 230, 19, 1
     - 300, 121, 17, 0 (recovery's parasitics)
     - 308, 144, 16, 1
   * - hold at FF
     - +11.2 ps
     - +7.1 ps (recovery stage, failed)
     - +11.9 ps
   * - setup at SS
     - +19.0 ps
     - +17.9 ps (recovery stage)
     - +21.9 ps
   * - power at TT, of it clock
     - 34.345, 3.125 mW
     - not measured
     - 34.383, 3.149 mW
   * - leaf loop, setup at SS / hold at FF
     - +46.0 / +20.2 ps
     - not measured
     - +45.7 / +22.1 ps

Attempt 2 changed both the scan order and the slew aim. The tree had fewer buffers and 25 ps
less insertion, but its builder left 17.9 ps of skew where the default aim gives 11.0. The
recovery stage stopped with ``RECOVER: worse than the routed layout and below the margins:
func_hold shift_hold``. The worst hold path at FF was ``sample_valid`` into
``intake.input_valid$_DFF_P_/D``, whose register was clocked at 172.5 ps against the 145.3 ps
mean arrival that the input delay counts from::

  145.3  clock network delay (propagated)   launch, input external delay 0
  172.5  clock network delay (propagated)   capture
    7.1  slack (MET)

The hook's SRAM leads at FF also fell to 47.1 ps (``lag_ram0``) and 47.3 ps
(``subcarrier_ram``) on placement parasitics, because the registers arrive earlier and the SRAM
branches do not. The hold-buffer classes in the table were taken from the recovery stage's
last layout and its own extraction, since no sign-off run was made on it.

A trial with an aim of 44 ps, between the two, was stopped after the tree. It gave 473 buffers,
396 leaves and 349.7 to 360.5 ps of latency, more than the default aim, and 580 hold buffers
after the tree. Three SRAMs then needed own buffers (``llr_ram0`` four). The tree builder's
leaf count does not fall steadily with the aim, so we kept the default.

Attempt 3 keeps the new scan order alone, with the tree of ``clock-1.4``.
Attempt 3 meets the hold-buffer target with 469 buffers, 71 under the limit of 540, and keeps
every other target. ``check-clocks`` passes with 20.6 ps of register skew at SS and six SRAMs
leading by 51.8 to 63.0 ps at FF (``llr_ram0`` 19.8 ps, listed as before). ``check-leaf-loop``
passes with +45.7 / +22.1 ps, ``check-spares`` with 1,375 free spares, and
``check-slvt-routed`` with 4.07%. Sign-off gave SIGNOFF PARTIAL with all 9 of its checks
passed, clock skew 17.4 ps and port skew 10.3 ps. ``make equiv-cts`` proves the netlist after
the tree equal to the RTL and to the synthesized netlist (both ``Verdict: EQUIVALENT (exit 0)``).

The scan-link buffers fell from 230 to 144 (``make hold-buffers`` on ``holdpower-3``). Of
these, 82 still serve links within one leaf whose capture clock is later by up to 10 ps on
sign-off's parasitics. The hook orders a leaf by placement parasitics, where its registers lie
within a few ps of each other, and routing reorders them. The port class stays at 308.

Power rose by 0.038 mW to 34.383 mW. Switching power rose from 2.597 to 2.633 mW, which we
take to be the longer scan links: each register's QN drives its link in the functional
workload too. The 92 hold buffers that went had drawn less than 1 uW between them.

Clock leaf spacing
~~~~~~~~~~~~~~~~~~

A fourth attempt at power gave the 475 clock nets that the tree builder leaves without a rule
(the nets at the registers and behind the SRAM gates) double spacing from M4 to M7, so that
their coupling capacitance would fall. The leaf buffers and their wires are most of the clock
power, and the tree builder already spaces its upper levels so. On the layout of attempt 3 this
was run from the clock tree step (``make final THREADS=8``) and judged by ``signoff run
signoff/tarland_sync.toml --only timing,power -j 12`` (run ``ndr``):

.. list-table::
   :header-rows: 1

   * - figure
     - attempt 3 (``holdpower-3``)
     - attempt 4, leaf spacing (``ndr``)
   * - power at TT, of it clock
     - 34.383, 3.149 mW
     - 34.390, 3.155 mW
   * - hold buffers after recovery
     - 469
     - 483, 9 at SRAM inputs
   * - setup at SS / hold at FF
     - +21.9 / +11.9 ps
     - +23.7 / +13.5 ps
   * - sign-off ``electrical``
     - passed
     - failed, ``slew/func/SS: 4 pins over; worst _46567_/A3 0.325 ns (at most 0.32)``

Sign-off's extraction gave the spaced clock nets no less switching power, so the coupling of
the leaf wires is not what sets the clock power. The leaf buffers' own internal power and the
register clock pins are. The change was not kept.

What failed or was not checked
------------------------------

- Hold buffers: 561 against the target of 540 on the first layout. The third attempt meets it
  with 469 (Hold buffers and power, further attempts). The port class was not traced.
- Power: 34.345 mW at TT against the target of 34.3 mW. Clock power rose from 2.767 to 3.125
  mW: the balanced tree has 439 buffers on ``core_clk`` against 386 and 27 ps more insertion,
  and the spare cells take 0.167 mW in the instance table. A trial with the bound at 25 ps gave
  the same tree as 20 ps (the tree builder's log asks for about 60 ps before it leaves room), so
  the bound cannot trade skew for power below that, and the trial was stopped after the tree.
  This target stays open after four attempts. The best figure is 34.345 mW, on the first
  layout, and 34.383 mW on the layout that is kept (attempt 3). The second attempt's slew aim of 50 ps cut the tree to 380 buffers but unbalanced it,
  and the aim of 44 ps grew it, so the tree builder's leaf count limits clock power here. The
  third attempt's scan order costs 0.038 mW of switching power on top, and the fourth
  attempt's double spacing on the clock leaves saved nothing.
- ``llr_ram0`` leads by 19.9 ps, short of 48 ps, and is listed by ``check-clocks`` with its
  input setup. The spare clusters at the SRAM pin edges lengthened its write path, which had
  32 ps of slack at SS on release 1.3's placement.
- The spare placement was taken from a run with the spare clusters of the place stage, and
  release 1.3's synthesis and floorplan were reused from its build: we did not run the flow
  from a clean checkout. Only the ``timing`` and ``power`` groups of sign-off were run, so
  equivalence of the layout, DRC, LVS, IR drop and the frozen pins were not checked here.
- The hold-buffer reasons of the recovery stage rest on its own extraction of the layout after
  the last routing round, and differ from sign-off's by up to 16 ps on some port buffers
  (``hold5905`` keeps 0.8 ps there and 16.6 ps on sign-off's parasitics).
- ``make equiv-cts`` for attempt 3 ran beside ``make check-clocks``. The two calls raced on the
  stamp files and the first rebuilt floorplan, placement and the clock tree before the proof.
  The rebuilt tree's log repeats the routed run's figures (434 buffers, 435 hold buffers, the
  same scan figures), but the proof is on that rebuilt netlist. Run make targets one at a time.
- The two guards that the new scan order adds (a register without a clock arrival, and an
  ordered chain of another length) were not seen to fail.
- Attempt 2 was not signed off, so its power is not known. Only the ``timing`` and ``power``
  groups of sign-off were run on attempt 3.

Checks seen to fail
-------------------

- ``scripts/clock_report.tcl`` on release 1.3's routed layout (``6_final.def`` and the SPEFs of
  its release run): ``core_clk register skew at SS 71.4 ps, over 30.0``; ``subcarrier_ram``
  ``short by 31.6 ps with setup to spare`` (lead 16.4 ps at FF, input setup 78.2 ps at SS);
  ``hold buffers over the limit of 540``; ``FAIL: 3 faults ...``, exit 1. On the layout without
  spares it failed on the four SRAMs short by 1.0 to 5.9 ps, and on this layout on the hold
  buffer count.
- ``scripts/leaf_loop.tcl`` on the same layout of release 1.3: ``slow setup into worst slack
  22.8 ps, bar 45.0 under the bar``, ``FAIL: the leaf loop misses 1 of 8 checks``, exit 1.
- ``scripts/hold_summary.py`` on release 1.3's hold tables with an empty list of reasons:
  ``FAIL: 26 buffers that none asks for have no reason in /tmp/empty_reasons.tsv``, exit 1.
