Power of release 1.4, second layout
===================================

Release 1.4's first layout (run ``release-1.4``, commit 6d7b47e) drew 34.383 mW on the locked
workload at TT against the goal of 34.3 mW. Its 125 spare registers drew 0.166 mW and the four
leaf buffers that clocked only spare registers 0.034 mW (runs/clock-1.4.rst). This record
follows the second layout: a spare plan with half the spare registers, then the clock tree
settings that the new placement showed to be needed, each judged by a whole layout.

Every run below went through ``make final THREADS=8`` from the first stage whose inputs changed,
starting from the build of run ``release-1.4``, whose synthesis and floorplan the content stamps
reused where their inputs were unchanged. Each was judged by ``signoff run
signoff/tarland_sync.toml --only timing,power -j 8``, which runs the electrical, parasitics,
slack, corners, power, constrained, clocks, exceptions and sdc checks. Hold buffers are the
instances named ``hold*`` in sign-off's instance power table. Clock power is that of the clock
tree buffers in the same table.

Spare plan
----------

The spare plan of the physical design notes (Spare cells) replaced the 125 clusters of 11
spares, 35 of them in dense zones, with 66 clusters of 18 spares on a 16 um lattice. The place
stage printed::

  Spare clusters: 66 (fill 13, base 53), 22 lattice points dropped
  Spare cells: dff 66, inv2 66, buf2 66, inv4 66, xor2 66, tie 66, aoi22 66, oai22 66, buf3 66, ao22 66, buf4 66, nand2 66, nor2 66, aoi21 66, oai21 66, xnor2 66, maj 66, nand3 66, nor3 66
  Spare cell area: 161.663 um2 in clusters of 2.376 x 1.080 um
  Spare coverage: every row site within 16.27 um of a cluster centre, worst at (115.36, 35.10)

The spares' power fell from 0.167 to 0.088 mW in every run below.

The hook's fill first put a cluster at the worst row site. A fill that takes the place bringing
the most open sites within the limit was tried at pitches of 16 to 20 um with the lattice's
first point at the core's corner and half a pitch in: 66 clusters at 16 um half a pitch in was
the fewest. A cover of the row sites by that greedy rule alone, without the lattice, took 74.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - power at TT, clock buffers
     - core_clk tree buffers, leaves
     - hold buffers
     - setup at SS, hold at FF
     - what it showed
   * - ``release-1.4``
     - first layout, 125 clusters of 11
     - 34.383, 3.128 mW
     - 434, 368
     - 469
     - +21.9, +11.9 ps
     -
   * - ``spares-2``
     - the spare plan of 66 clusters
     - 34.551, 3.372 mW
     - 514, SLVT
     - 388
     - +20.9, +9.9 ps
     - the tree builder took the SLVT family and a leaf slew aim of 33.1 ps; sign-off's
       ``port_buffers`` failed on ``sync_ready``
   * - ``spares-2-window``
     - as ``spares-2``, scan leaves within 2 ps of arrival taken nearest first
     - 34.575, 3.404 mW
     - 514, SLVT
     - 399
     - +22.2, +13.0 ps
     - the same tree; scan links 30,554 um against 40,418 um
   * - ``tree-rvt``
     - RVT buffers and a leaf aim of 37.5 ps given to the tree builder; a buffer for a port
       that has none
     - 34.314, 3.137 mW
     - 492, 418
     - 468
     - +18.3, +11.5 ps
     - ``check-clocks``: ``subcarrier_ram`` 5.5 ps short of the lead with setup to spare
   * - ``tree-rvt-window``
     - as ``tree-rvt``, with the scan window
     - 34.308, 3.137 mW
     - 492, 418
     - 541
     - +21.4, +13.7 ps
     - 73 more hold buffers, over the limit of 540, for 0.006 mW
   * - ``leaf-sizes``
     - as ``tree-rvt``; leaf buffers smaller within the tree's arrival range and the 37.5 ps
       aim; SRAM branches sized by a 70 ps slew bar
     - 34.355, 3.171 mW
     - 492, 418
     - 472
     - +22.2, +12.9 ps
     - 4 of 221 leaves smaller; ``check-clocks``: ``subcarrier_ram`` 4.9 ps short with setup to
       spare
   * - ``leaf-sizes-45``
     - as ``leaf-sizes``, leaf slew up to 45 ps at SS
     - 34.298, 3.122 mW
     - 492, 418
     - 476
     - +22.7, +13.6 ps
     - 10 leaves smaller; ``check-clocks``: ``subcarrier_ram`` 5.9 ps short with setup to spare
   * - ``own-buffer``
     - as ``leaf-sizes-45``; an SRAM's own buffer that takes its lead below 48 ps for a setup
       miss of 25 ps or less is taken out again
     - 34.323, 3.144 mW
     - 492, 418
     - 484
     - +22.4, +14.2 ps
     - ``check-clocks`` passes: register skew 18.6 ps at SS, every SRAM leads by 56.5 to 70.1 ps
       at FF
   * - ``leaf-sizes-late``
     - as ``own-buffer``, leaf sizes once the SRAM gates have left their leaves
     - 34.226, 3.043 mW
     - 492, 418
     - 470
     - +22.7, +13.2 ps
     - 148 of 221 leaves smaller, register skew 13.2 ps at SS and 11.9 ps at FF on placement
       parasitics after the sizing (13.4 and 13.6 before); kept for the release

Clock tree family and aim
-------------------------

The tree builder picks its cells and the slew aim of its leaves from the libraries and the
placement unless it is given them. On the first layout it aimed at 37.5 ps with RVT buffers and
built 434 buffers on ``core_clk``. On the placement with the new spare plan, which leaves more
room in the rows, it aimed at 33.1 ps, kept to the SLVT family and built 514 buffers, whose
clock power was 0.24 mW above the first layout's (the tool's log lines are in
``tools/logs/power-1.4.txt``). A trial with RVT buffers alone and the aim of
33.1 ps built 539 buffers on ``core_clk`` and was stopped after the tree. With RVT buffers and
the aim of 37.5 ps it built 492, with 418 leaves against 368, and its clock power came to the
first layout's (3.137 against 3.128 mW). The configuration now gives both (``CTS_BUF_LIST``,
``CTS_MAX_SLEW``).

Port buffer
-----------

In run ``spares-2`` the timing-driven global placement took away the buffer that the flow had
put on ``sync_ready``, and its AND2 and OR2 stayed on the port through repair. Sign-off's
``port_buffers`` check failed on it. Release 1.4's first layout had the same two gates on the
port after the tree and passed only because a hold buffer took the port later. The clock tree
hook now gives a port without a buffer a ``BUFx2`` of its own and keeps the port net from repair
(physical design notes, Clock tree). It does so for ``sync_ready`` and ``scan_mode``.

Scan window
-----------

The scan order by clock arrival takes a chain's leaves from the latest mean arrival to the
earliest (runs/clock-1.4.rst). A trial took the leaves within 2 ps of the latest one left in
the order of place, nearest first, which shortened the links from 40,418 to 30,554 um and saved
0.006 mW, but added 73 hold buffers and took the count to 541, over the limit of 540. It was
not kept.

Leaf sizes
----------

The tree builder sizes each leaf buffer for its own wire and registers. On the placement
parasitics of the tree of run ``leaf-sizes`` after its hook and repair, the leaf sizing with a
slew bar of 45 ps and the tree's arrival range of 13.4 ps took 146 of 221 ``core_clk`` leaves
smaller and 0.10 mW off the clock group's internal power in OpenSTA's report at SS. Right after
the tree builder the range is 9.4 ps, and only 4 leaves (aim 37.5 ps) or 10 leaves (45 ps) went
smaller, so the sizing moved behind the SRAM gates' move, where the range is 13.4 ps. The clock power of
runs ``leaf-sizes`` and ``leaf-sizes-45`` differs from that of ``tree-rvt`` by +0.034 and
-0.015 mW, more than the few changed leaves explain: the switching power of the leaf nets moves
by up to 0.04 mW from one routing of the same tree to the next.

SRAM lead and own buffers
-------------------------

``subcarrier_ram``'s inputs missed setup at SS by 14.1 ps from its branch before repair, so the
hook gave it an own ``BUFx2``, which took its lead at FF from 60.5 to 44.0 ps on placement
parasitics. After routing it was 4.9 to 5.9 ps short of the 48 ps lead, with 32.3 ps of input
setup to spare, and ``check-clocks`` failed on it in every run from ``tree-rvt`` on. The hook now
takes such a buffer out again where the miss it was added for is 25 ps or less, and repair
closes the miss.

In run ``own-buffer`` the hook took ``subcarrier_ram``'s buffer out again::

  header_front.subcarrier_ram.macro: own buffer taken out again, it left a lead of 43.9 ps at FF; repair closes the miss of 14.1 ps

and ``make check-clocks`` on the routed layout passed: ``subcarrier_ram`` leads by 56.9 ps with
28.5 ps of input setup left, and ``llr_ram0``, which release 1.4's first layout listed at
19.8 ps, leads by 67.8 ps without own buffers, since no spare clusters crowd its pin edge now.

In run ``leaf-sizes-late`` the sizing ran once the SRAM gates had moved::

  core_clk register skew with the SRAM gates moved: 13.4 ps at SS, 13.6 at FF
  Leaf sizes: 148 of 221 leaf buffers smaller by 174 steps in all, 20.14 um of cell width less; registers 340.5 to 353.9 ps at SS
  core_clk register skew after the leaf sizes: 13.2 ps at SS, 11.9 at FF

Its clock power fell by 0.101 mW against run ``own-buffer``, and the layout drew 34.226 mW. The
release was built from this configuration.

What was not checked
--------------------

- Only the timing and power groups of sign-off ran on these layouts. Equivalence, DRC, LVS, IR
  drop and the frozen pins were left to the release run.
- The runs differ in more than their change where routing differs: the clock power of one tree
  moved by up to 0.04 mW between routings.
