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
     - 1.4 with spares (this branch)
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

What failed or was not checked
------------------------------

- Hold buffers: 561 against the target of 540, so ``check-clocks`` fails on this layout. The
  port class (311, inputs at their -min 0 delay) and the scan links (230) make up 541 on their
  own, both up from release 1.3. We did not trace why, nor try a second layout for it.
- Power: 34.345 mW at TT against the target of 34.3 mW. Clock power rose from 2.767 to 3.125
  mW: the balanced tree has 439 buffers on ``core_clk`` against 386 and 27 ps more insertion,
  and the spare cells take 0.167 mW in the instance table. A trial with the bound at 25 ps gave
  the same tree as 20 ps (the tree builder's log asks for about 60 ps before it leaves room), so
  the bound cannot trade skew for power below that, and the trial was stopped after the tree.
  This target stays open with one attempt made.
- ``llr_ram0`` leads by 19.9 ps, short of 48 ps, and is listed by ``check-clocks`` with its
  input setup. The spare clusters at the SRAM pin edges lengthened its write path, which had
  32 ps of slack at SS on release 1.3's placement.
- The spare placement was taken from a run of this branch after merging the spare branch, and
  release 1.3's synthesis and floorplan were reused from its build: we did not run the flow
  from a clean checkout. Only the ``timing`` and ``power`` groups of sign-off were run, so
  equivalence of the layout, DRC, LVS, IR drop and the frozen pins were not checked here.
- The hold-buffer reasons of the recovery stage rest on its own extraction of the layout after
  the last routing round, and differ from sign-off's by up to 16 ps on some port buffers
  (``hold5905`` keeps 0.8 ps there and 16.6 ps on sign-off's parasitics).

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
