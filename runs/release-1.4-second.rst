Release 1.4, second layout
==========================

This is the record of the second layout of release 1.4, which was not released: it missed the
cell-area goal. Release 1.4 was made from the third layout (run ``release-1.4c``, run record
*Release 1.4*). The figures below are those of the second layout.

Release 1.4 is a new layout of release 1.3's function with spare cells for metal-only changes.
The place stage adds 66 clusters of eighteen spare types after the scan chains are stitched
(physical design notes, Spare cells). The clock tree is built from RVT buffers with a leaf slew
aim of 37.5 ps, its leaf buffers are sized down within the tree's arrival range once the SRAM
clock gates have moved to two branches of their own beside the root buffer, the tree builder's
skew is bounded at 20 ps, and the scan chains are ordered by clock arrival after the tree
(``runs/clock-1.4.rst``, ``runs/power-1.4.rst``). The recovery stage keeps the decoder's leaf
loop 45 ps of setup at SS and never touches a spare. A metal-only ECO was rehearsed on the
routed database of the release with its own sign-off (``runs/metal-eco-rehearsal.rst``). Ports,
pins, pin order and outline are those of release 1.3.

This is the release run of the second layout (run ``release-1.4b``). The first layout (run
``release-1.4``, commit 6d7b47e, ``runs/release-1.4-first.rst``) missed the power goal at
34.383 mW.

We cloned the repository at commit ba97dbf beside the locked limits, gave the clone an empty
build folder and ran ``make signoff SIGNOFF_FLAGS=--record`` there at eight threads. It rebuilt
the design from synthesis to GDS, rebuilt release 1.3's placement stage from commit 6a966e1 for
the frozen check, ran the whole sign-off and every project check, then built the ECO on the
routed layout and ran its sign-off, its spare check and its DEF comparison. It took
87 minutes::

    FAIL  goals        7 of 9 items passed, 0 s
            fail cell_area_um2: 7422.9 (at most 7413)
            fail pending/power_mw: nothing fails under the pending row tarland_sync:goals:power_mw: remove the row
    SIGNOFF FAIL tarland_sync (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tarland_sync_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    def_compare: PASS (8 nets changed, exactly the touched nets, no clock net)
    make signoff (base and eco): sign-off check-sram-power failed

The power goal is met at 34.226 mW. The pending row that the first layout's miss had put in
``signoff/pending`` was still in the commit of the run, and sign-off asks for it to go, which it
has since. The cell-area goal is missed by 9.9 um2 (below), and its row now stands in
``signoff/pending``. The release is **not signed off**. Every other check of the sign-off passed,
every project check of ``make signoff`` passed but ``check-sram-power``, and ``make
views-check`` failed on one figure of the Liberty model at FF (Hand-off views).

Then, with ``signoff/pending`` updated (the power row taken out, the area and the other misses
listed), ``signoff run --release`` in the same clone judged both layouts against the release bars
and the renewed record::

    FAIL  goals        7 of 8 items passed, 0 s
            fail cell_area_um2: 7422.9 (at most 7413) [open: ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL tarland_sync (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tarland_sync_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

A release run fails on an open item, so the area goal fails the release of the block. The ECO's
configuration has no area or power goal, and its verdict is its own.

Targets of release 1.4
----------------------

Each target was set as a goal of the sign-off configuration or as a project check before the
first layout of this release; the cell-area goal follows the spare plan, whose area the second
plan changed before its first layout. Release 1.3's figures are those of its release run, and
the first layout's those of run ``release-1.4``.

.. list-table::
   :header-rows: 1

   * - target
     - required
     - release 1.3
     - first layout
     - release 1.4
     - judged by
   * - spares
     - at least 2% of 46,467 cells in full clusters, every logic cell within 20 um of one
     - none
     - 1,375 in 125 clusters, 14.42 um
     - 1,188 spares (2.56%) and 66 ties in 66 clusters, largest distance 18.17 um
     - ``make check-spares``
   * - register skew of ``core_clk`` at SS, spare registers counted
     - at most 30 ps
     - 71.4 ps
     - 20.6 ps
     - 24.2 ps (14.7 ps at FF; sign-off's clock skew 19.6 ps)
     - ``make check-clocks``
   * - each SRAM's lead at FF over its launching registers
     - 48 ps, or listed with the setup that limits it
     - 16.4 to 73.0 ps
     - 51.8 to 63.0 ps, ``llr_ram0`` 19.8 ps listed
     - 53.9 to 69.3 ps, none listed
     - ``make check-clocks``
   * - hold buffers: all, register to register, in the fan-in of SRAM inputs
     - at most 540, 20 and 10
     - 596, 85 and 5
     - 469, 16 and 1
     - 470, **41, missed**, and 0
     - ``make check-clocks``, ``make hold-buffers``
   * - leaf loop, setup at SS and hold at FF
     - at least +45 ps and +15 ps
     - +22.8 and +20.8 ps
     - +45.7 and +22.1 ps
     - +47.7 and +23.6 ps
     - ``make check-leaf-loop``
   * - setup at SS in func, hold at FF (and SS)
     - at least +10 ps each
     - +19.5 ps, +12.8 ps (+23.8 ps)
     - +21.9 ps, +11.9 ps (+36.3 ps)
     - +22.7 ps, +13.2 ps (+29.4 ps)
     - sign-off ``goals``
   * - port budgets, port skew
     - every one met, at most 30 ps
     - met, 18.7 ps
     - met, 10.3 ps
     - met, 11.0 ps
     - sign-off ``slack``, ``clocks``
   * - power on the workload at TT
     - at most 34.3 mW
     - 33.823 mW
     - 34.383 mW, missed
     - 34.226 mW, of it 0.088 mW in the spare registers
     - sign-off ``goals``
   * - each SRAM's clock-pin power
     - within 10% of 2.956 mW times its duty
     - +0.7% to +1.0%
     - +0.7% to +1.0%
     - +0.7% to +1.0%
     - ``make check-sram-power``
   * - cell area
     - at most 7,250 um2 plus the spare plan's area: 7,439 um2 for the first plan, 7,413 um2 for
       the second
     - 7,239.1 um2
     - 7,422.7 um2
     - **7,422.9 um2, missed by 9.9 um2**
     - sign-off ``goals``
   * - SLVT share of the routed layout
     - at most 6.0%
     - 4.50%
     - 4.07%
     - 2,186 of 48,042 cells, 4.55%
     - ``make check-slvt-routed``
   * - static IR drop per rail
     - at most 2%
     - 0.84% and 1.01%
     - 1.07% and 1.39%
     - 0.94% on VDD, 0.87% on VSS
     - sign-off ``ir``
   * - ports, pins, pin order, outline
     - release 1.3's, from the pin table
     - release 1.2's
     - equal
     - equal to release 1.3's placement stage and to the pin table
     - sign-off ``frozen``, ``make check-pins``
   * - bench, coverage, mutants
     - as in release 1.3
     - pass, 99.7% and 98.8%, 26 of 30 and 20 of 20
     - the same
     - pass, 99.7% and 98.8%, 26 of 30 and 20 of 20
     - sign-off ``bench``, ``coverage``, ``mutants``

Power and area
--------------

``make power-breakdown`` on the sign-off run of each layout (mW, workload at TT):

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.3
     - first layout
     - release 1.4
   * - SRAM views
     - 3.448
     - 3.450
     - 3.449
   * - SRAM estimate of the limits, 3 mW each
     - 21.000
     - 21.000
     - 21.000
   * - clock tree buffers and clock gates
     - 2.767
     - 3.149
     - 3.063
   * - registers, the spare registers included
     - 5.674
     - 5.841
     - 5.763
   * - hold buffers
     - 0.008
     - 0.007
     - 0.008
   * - other logic
     - 0.927
     - 0.936
     - 0.943
   * - total (``power_mw``)
     - 33.823
     - 34.383
     - 34.226

The spare registers draw 0.088 mW against 0.166 mW on the first layout. The leaf sizes took
0.101 mW of clock power off the tree against the run before them (``runs/power-1.4.rst``), so
the tree of 492 buffers on ``core_clk`` draws less than the first layout's 434.

The cells come to 7,422.9 um2, against 7,422.7 um2 on the first layout. The spares take
26.1 um2 less and the clock tree 1.0 um2 more, but timing repair on the second placement left
24.5 um2 more logic (3,862.9 against 3,838.4 um2, by cell class from the routed DEFs). The
second spare plan set the goal to 7,250 + 163 = 7,413 um2 before its first layout, so the goal
is missed by 9.9 um2, or 0.13%. It stands in ``signoff/pending``; no further layout was made
for it.

Spares
------

``make check-spares`` on the routed DEF of the release wrote the spare table, and ``make
spare-table`` copied it to ``runs/spare-table-1.4.txt``::

    1254 spare cells in 66 clusters, 66 clusters with every type free
    spares                         1188     0
    46713 logic cells, distance to the nearest full cluster: median 11.1 um, largest 18.17 um at refine.u_correlator.window\[7\]\[0\]$_DFF_P_ (169.32, 90.05) to cluster c041
    every logic cell within 20 um of a full cluster
    spare check PASS

Every type has 66 free spares. The chain checks leave out the 1,254 spare instances
(``check-floorplan``, ``check-routed``), and ``check-scan-shift`` traced the eight chains with
the 66 spare registers left out and shifted every chain without a wrong bit. Sign-off's
``structure`` and ``constrained`` checks passed with the spares and no allow entry.

Clock tree
----------

``make check-clocks`` on the routed layout, with a SPEF of each corner extracted as sign-off
extracts::

    core_clk: 8599 registers (66 spare), 7 SRAMs, 494 clock tree buffers (releases 1.2 and 1.3: 425 and 386)
    corner  earliest      mean    latest      skew   mean/skew of releases 1.2 and 1.3
    slow       309.7     323.3     333.9      24.2   281.0/21.9  293.0/71.4
    fast       168.6     176.3     183.3      14.7   150.1/15.3  162.7/46.8
    hold buffers: 470, of which 0 in the fan-in of SRAM inputs (releases 1.2 and 1.3: 2154 and 451, 596 and 5; limits 540 and 10)
    PASS

Every SRAM leads its launching registers by 53.9 (``subcarrier_ram``) to 69.3 ps at FF, none
behind own buffers. Sign-off's ``clocks`` check passed with 19.6 ps of clock skew, 11.0 ps of
port skew and a clock slew of 29.6 ps at TT. The mean arrival that the port budgets count from
is 297.6 ps at SS and 163.0 ps at FF, against 296.0 and 162.6 ps on the first layout and 268.7
and 149.7 ps in release 1.3 (``doc/integration.rst``).

Hold buffers by class
---------------------

``make hold-buffers`` on the release layout, timed with sign-off's extraction in both modes at
both corners:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.3
     - first layout
     - release 1.4
     - cause in release 1.4
   * - in the fan-in of SRAM inputs
     - 5
     - 1
     - 0
     -
   * - on scan shift paths
     - 203
     - 144
     - 141
     - 90 on links within one leaf, 51 on links across leaves whose capture clock is later by up
       to 40 ps
   * - at ports
     - 303
     - 308
     - 288
     - inputs at their -min 0 delay
   * - register to register
     - 85
     - 16
     - **41**
     - capture clock later than launch by up to 40 ps (38) or 20 ps (3)
   * - total
     - 596
     - 469
     - 470
     -

FF asks for 451 of them in both modes and SS for 11, and no scenario asks for 19 on the final
layout (6 at ports, 5 on scan links, 8 between registers). The recovery stage kept each of those
with its reason (``build/power/base/hold/summary.txt`` of the release clone). The register
class misses its target of 20, and 33 of its 41 buffers are asked for at FF. Its cause was not
traced (``signoff/pending``).

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-utilization``
     - PASS, 52.07% starting utilization
   * - ``check-slvt``, ``check-slvt-routed``
     - PASS, 10.39% placed, 4.55% routed
   * - ``check-floorplan``, ``check-routed``
     - PASS, spares left out of the chains
   * - ``check-pins``
     - PASS on the placed and routed DEFs
   * - ``check-leaf-loop``
     - PASS, +47.7 ps setup at SS, +23.6 ps hold at FF
   * - ``check-clocks``
     - PASS
   * - ``check-xprop``
     - PASS
   * - ``check-idle-reads``
     - PASS, 51 runs
   * - ``check-sram-power``
     - **FAIL**: +0.7% to +1.0% for every SRAM, but 9.777 mW outside the SRAMs against release
       1.2's 9.755 mW
   * - ``check-grid-current``, ``check-grid-drc``
     - PASS
   * - ``check-spares``
     - PASS, 18.17 um
   * - ``check-scan-shift``
     - PASS on the routed netlist
   * - ECO: ``eco``, sign-off, ``check-eco-spares``, ``check-eco-nets``
     - built, SIGNOFF PASS, PASS (largest distance 30.59 um with two spares used), PASS

``check-sram-power`` still holds the power outside the SRAMs to release 1.2's 9.755 mW, a
target of release 1.3. Release 1.4 adds 0.088 mW in the spare registers and 0.296 mW of clock
power against release 1.3, so the check fails by 0.022 mW, and it stands in
``signoff/pending`` as a listed miss.

Hand-off views
--------------

``make views views-check`` built the hand-off views from the release layout and read each one
back (run record ``views-readback`` describes the checks)::

    PASS: 30 figures within 3 ps, hold within -3 to +15 ps
    FAIL: 1 of 30 figures differ by more than 3 ps (hold: -3 to +15 ps)
    PASS: SS capacitance of every group and resistance within 1.0% of sign-off's extraction
    PASS: FF capacitance of every group and resistance within 1.0% of sign-off's extraction
    PASS: every compared slack within 5.0 ps of sign-off
    netlist equal to the RTL
    views-check:  views-liberty failed

The GDS and LEF checks passed, and both sets of hand-off constraints gave every port slack within
0.57 ps of the sign-off constraints. The Liberty model at SS passed. The model at FF failed on one
figure: ``sync_ready`` setup is 73.9 ps in the model and 66.3 ps on the routed layout timed with
its SPEF, 7.6 ps over the tolerance of 3 ps (on the first layout: 66.1 and 64.1 ps). The model
asks the chip top for more setup than the block needs, so it errs on the safe side. The cause was
not traced. The likely one is the ``BUFx2`` that the clock tree hook now puts on ``sync_ready``,
where repair had left an AND2 and an OR2 on the port. It stands in ``signoff/pending``.

The views are those of the release layout, not of the ECO variant.

What was not done
-----------------

- The cell-area goal of 7,413 um2 is missed at 7,422.9 um2, and the block is not signed off.
- ``check-sram-power`` fails on the power outside the SRAMs (above).
- 41 hold buffers serve paths between registers, against the target of at most 20. Their cause
  was not traced (``signoff/pending``).
- ``make views-check`` fails on one figure of the Liberty model at FF (above).
- The release run was made at commit ba97dbf. Commits after it change documents, run records
  and ``signoff/pending`` only.
