First layout with spare cells
=============================

Run ``spares-1`` is the layout of release 1.3's function with the spare clusters of the
physical design notes (section Spare cells) and nothing else changed in the flow. It was built
with ``make final THREADS=4`` from release 1.3's synthesis and floorplan, which the content
stamps reused. The flow took 14 minutes, 10 of them in the recovery stage.

Spares in the place stage
-------------------------

``flow/spares.tcl`` runs at the end of the scan stitch and printed::

  Spare clusters: 125 (base 87, dense 35, fill 3), 47 lattice points dropped
  Spare cells: dff 125, inv2 125, buf2 125, xor2 125, tie 125, aoi22 125, oai22 125, ao22 125, buf4 125, inv4 125, nand2 125, nor2 125
  Spare cell area: 187.718 um2 in clusters of 1.890 x 0.810 um
  Spare coverage: every row site within 12.44 um of a cluster centre, worst at (73.08, 87.21)

The worst row site lies in the 3 um gap between ``lag_ram1`` and the capture column, whose
rows are too short for a cluster. Tie fan-out repair found all 125 spare tie nets at placement,
after the tree and at global routing, and left them as they were, because the tie cells and
their nets are dont_touch (``tools/logs/spares-1.txt``).

The tree builder took the 125 spare registers as sinks of ``core_clk`` (8,665 sinks against
8,540 in release 1.3). The tree's hook moved the seven SRAM gates and took the chains leaf by
leaf as before, with every core chain at 1,219 registers, so it did not trip on the spares.
The spare registers hang on 71 leaf nets. Four of these serve spare registers alone, behind
``BUFx10``, ``BUFx24``, ``BUFx4f`` and ``BUFx12f`` leaf buffers (1.02 um\ :sup:`2`).

Survival
--------

We compared the spares of the placed DEF (``build/flow/base/export/placed.def``) with those of
the routed DEF after recovery and filler (``6_final.def``) by instance name, master, place and
orientation, with a script of our own outside the repository. All 1,500 spares and tie cells
are there, fixed, with the same master, place and orientation, every input on its cluster's tie
net, every spare register's CLK on a ``core_clk`` leaf net, and no spare output on a net.
Recovery took out 153 hold buffers and changed 10,353 cells, none of them a spare. The same
script, given a copy of the routed DEF with ``spare_c042_buf2`` moved by 125 um, printed
``moved or changed 1 ['spare_c042_buf2']`` and exited 1.

The project's spare check (``make check-spares`` and ``make check-spares-cts``, from the spare
check's branch) passed on both DEFs::

  1500 spare cells in 125 clusters, 125 clusters with every type free
  46358 logic cells, distance to the nearest full cluster: median 7.7 um, largest 14.58 um at rebuffer3355 (73.31, 86.27) to cluster c079
  spare check PASS

Our own estimate, from each logic cell's centre to the farthest spare of its nearest cluster,
is 14.96 um at the same cell.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - ``spares-1``
   * - placed cells
     - 46,467
     - 47,933, of which 1,500 spares and ties
   * - cell area, um\ :sup:`2`
     - 7,239.1
     - 7,421.6, of which 187.7 spares and ties and 1.0 leaf buffers of spares alone
   * - cell area without the spares, um\ :sup:`2`
     - 7,239.1
     - 7,233.9
   * - tree builder's skew of ``core_clk``, ps
     - 46.4
     - 19.1
   * - setup at SS, func, recovery's extraction, ps
     - +19.5 (sign-off)
     - +19.7
   * - hold at FF, func, recovery's extraction, ps
     - +12.8 (sign-off)
     - +11.4
   * - worst setup in the flow's final report, ps
     -
     - +8.82
   * - hold buffers after recovery
     - 596
     - 659

The cell areas are sums of the LEF areas over the DEF, taps and fill left out, which is how
sign-off counts them. The spare area of 188.7 um\ :sup:`2` is within the plan's 189 um\ :sup:`2`,
so the cell area meets 7,439 um\ :sup:`2`. The skew is the tree builder's own figure before the
hook. We did not look for why it fell, and the spare registers are 1.4% of its sinks.

Checks
------

``make place equiv cts equiv-cts early check-floorplan check-pins check-utilization check-slvt
THREADS=4`` passed, with the spare check's branch merged for ``check-floorplan``. Before that
merge, ``check-floorplan`` stopped on the spare registers (``invalid command name "NULL"`` at
line 390 of ``scripts/check_floorplan.tcl``), as expected of the chain check without the spare
table.

Both equivalence proofs passed. The prover paired 8,855 registers and named 125 registers of
the placed netlist, and of the netlist after the tree, as unpaired. These are the spare
registers, which reach no compared output, so the proof holds with them in the netlist
(``tools/logs/spares-1.txt``).

``signoff run signoff/tarland_sync.toml --only structure,constrained -j 4`` on the routed DEF
passed structure (6 of 6 items) and constrained (19 of 19) with no ``[[allow]]`` entry. The
spares' unloaded outputs and tied inputs need none, and the spare registers are clocked.

``make check-leaf-loop check-clocks THREADS=4`` passed on the routed layout. A comment added
to ``flow/spares.tcl`` afterwards made these targets rebuild the layout from placement, and the
rebuild gave the same recovery figures and the same spares in the same places. On its SPEF:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - ``spares-1``
   * - leaf loop, setup at SS into the partial sums, ps
     - +22.8
     - +25.1
   * - leaf loop, hold at FF out of the partial sums, ps
     - +20.8
     - +18.4
   * - register skew of ``core_clk`` at SS, ``check-clocks``, ps
     - 71.4
     - 39.3
   * - hold buffers in the fan-in of SRAM inputs
     - 5
     - 0

This layout has release 1.3's clock tree plan. Its register skew and its SRAM leads over their
launching registers (33.5 to 84.6 ps at FF on the late arrivals of ``check-clocks``) are left to
the change of the clock tree.

Not run on this layout: the whole sign-off, power and the frozen check. The spares' power is the plan's estimate until a sign-off run reads it from
the instance power table.
