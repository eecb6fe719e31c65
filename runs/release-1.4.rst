Release 1.4
===========

Release 1.4 is a new layout of release 1.3's function with spare cells for metal-only changes.
The place stage adds 66 clusters of eighteen spare types after the scan chains are stitched
(physical design notes, Spare cells). The clock tree is built from RVT buffers with a leaf slew
aim of 37.5 ps, its leaf buffers are sized down within the tree's arrival range once the SRAM
clock gates have moved to two branches of their own beside the root buffer, the tree builder's
skew is bounded at 20 ps, and the scan chains are ordered by clock arrival after the tree
(``runs/clock-1.4.rst``, ``runs/power-1.4.rst``). The recovery stage keeps the decoder's leaf
loop 45 ps of setup at SS, never touches a spare, and takes out the repair buffers and the
drive that the routed layout no longer needs (run record *Recovery of cell area on release
1.4's layout*). A metal-only ECO was rehearsed on the routed database of the release with its
own sign-off (``runs/metal-eco-rehearsal.rst``). Ports, pins, pin order and outline are those
of release 1.3.

This is the release run of the third layout (run ``release-1.4c``). The first layout (run
``release-1.4``, commit 6d7b47e) missed the power goal at 34.383 mW, and the second (run
``release-1.4b``, commit ba97dbf) the cell-area goal at 7,422.9 um2 (run records *Release 1.4,
first layout* and *Release 1.4, second layout*). The third layout differs from the second only
in the recovery stage; its hand-off views are written with the layout tool's delay for inputs
that switch together turned off (Hand-off views).

We cloned the repository at commit 25f3413 beside the locked limits, gave the clone an empty
build folder and ran ``make signoff SIGNOFF_FLAGS=--record`` there at eight threads. It rebuilt
the design from synthesis to GDS, rebuilt release 1.3's placement stage from commit 6a966e1 for
the frozen check, ran the whole sign-off and every project check, then built the ECO on the
routed layout and ran its sign-off, its spare check and its DEF comparison. It took
104 minutes::

    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS tarland_sync: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    check-sram-power: FAIL (1 of 8)
    SIGNOFF PASS tarland_sync_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    spare check PASS
    def_compare: PASS (8 nets changed, exactly the touched nets, no clock net)
    make signoff (base and eco):  check-sram-power failed

Every check of the sign-off passed, on the release and on the ECO. Every project check of ``make
signoff`` passed but ``check-sram-power``, which holds the power outside the SRAMs to release
1.2's figure and stands in ``signoff/pending`` (Project checks, below).

In the same clone ``signoff run --release`` then judged both layouts against the release bars
and the renewed record, each with its own output folder (``--out``) at four jobs::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tarland_sync: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tarland_sync_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.4 and its metal-only ECO are signed off. The record check compared each run's main
figures with ``runs/signoff.csv``, which the run before had renewed. The two runs took 55
minutes side by side.

Targets of release 1.4
----------------------

Each target was set as a goal of the sign-off configuration or as a project check before the
first layout of this release; the cell-area goal follows the spare plan, whose area the second
plan changed before its first layout. Release 1.3's figures are those of its release run, the
first layout's those of run ``release-1.4`` and the second's those of run ``release-1.4b``.

.. list-table::
   :header-rows: 1

   * - target
     - required
     - release 1.3
     - first layout
     - second layout
     - release 1.4
     - judged by
   * - spares
     - at least 2% of 46,467 cells in full clusters, every logic cell within 20 um of one
     - none
     - 1,375 in 125 clusters, 14.42 um
     - 1,188 in 66 clusters, 18.17 um
     - 1,188 spares (2.56%) and 66 ties in 66 clusters, largest distance 18.17 um
     - ``make check-spares``
   * - register skew of ``core_clk`` at SS, spare registers counted
     - at most 30 ps
     - 71.4 ps
     - 20.6 ps
     - 24.2 ps
     - 23.5 ps (14.5 ps at FF; sign-off's clock skew 18.9 ps)
     - ``make check-clocks``
   * - each SRAM's lead at FF over its launching registers
     - 48 ps, or listed with the setup that limits it
     - 16.4 to 73.0 ps
     - 51.8 to 63.0 ps, ``llr_ram0`` 19.8 ps listed
     - 53.9 to 69.3 ps
     - 54.1 to 69.2 ps, none listed
     - ``make check-clocks``
   * - hold buffers: all, register to register, in the fan-in of SRAM inputs
     - at most 540, 20 and 10
     - 596, 85 and 5
     - 469, 16 and 1
     - 470, 41 and 0
     - 468, **40, missed**, and 0
     - ``make check-clocks``, ``make hold-buffers``
   * - leaf loop, setup at SS and hold at FF
     - at least +45 ps and +15 ps
     - +22.8 and +20.8 ps
     - +45.7 and +22.1 ps
     - +47.7 and +23.6 ps
     - +47.0 and +23.6 ps
     - ``make check-leaf-loop``
   * - setup at SS in func, hold at FF (and SS)
     - at least +10 ps each
     - +19.5 ps, +12.8 ps (+23.8 ps)
     - +21.9 ps, +11.9 ps (+36.3 ps)
     - +22.7 ps, +13.2 ps (+29.4 ps)
     - +20.4 ps, +12.9 ps (+29.3 ps)
     - sign-off ``goals``
   * - port budgets, port skew
     - every one met, at most 30 ps
     - met, 18.7 ps
     - met, 10.3 ps
     - met, 11.0 ps
     - met, 10.5 ps
     - sign-off ``slack``, ``clocks``
   * - power on the workload at TT
     - at most 34.3 mW
     - 33.823 mW
     - 34.383 mW, missed
     - 34.226 mW
     - 34.220 mW, of it 0.088 mW in the spare registers
     - sign-off ``goals``
   * - each SRAM's clock-pin power
     - within 10% of 2.956 mW times its duty
     - +0.7% to +1.0%
     - +0.7% to +1.0%
     - +0.7% to +1.0%
     - +0.7% to +1.0%
     - ``make check-sram-power``
   * - cell area
     - at most 7,250 um2 plus the spare plan's area: 7,439 um2 for the first plan, 7,413 um2 for
       the second
     - 7,239.1 um2
     - 7,422.7 um2
     - 7,422.9 um2, missed
     - 7,411.9 um2
     - sign-off ``goals``
   * - SLVT share of the routed layout
     - at most 6.0%
     - 4.50%
     - 4.07%
     - 4.55%
     - 2,186 of 47,970 cells, 4.56%
     - ``make check-slvt-routed``
   * - static IR drop per rail
     - at most 2%
     - 0.84% and 1.01%
     - 1.07% and 1.39%
     - 0.94% and 0.87%
     - 0.95% on VDD, 0.88% on VSS
     - sign-off ``ir``
   * - ports, pins, pin order, outline
     - release 1.3's, from the pin table
     - release 1.2's
     - equal
     - equal
     - equal to release 1.3's placement stage and to the pin table
     - sign-off ``frozen``, ``make check-pins``
   * - bench, coverage, mutants
     - as in release 1.3
     - pass, 99.7% and 98.8%, 26 of 30 and 20 of 20
     - the same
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
     - second layout
     - release 1.4
   * - SRAM views
     - 3.448
     - 3.450
     - 3.449
     - 3.448
   * - SRAM estimate of the limits, 3 mW each
     - 21.000
     - 21.000
     - 21.000
     - 21.000
   * - clock tree buffers and clock gates
     - 2.767
     - 3.149
     - 3.063
     - 3.062
   * - registers, the spare registers included
     - 5.674
     - 5.841
     - 5.763
     - 5.767
   * - hold buffers
     - 0.008
     - 0.007
     - 0.008
     - 0.007
   * - other logic
     - 0.927
     - 0.936
     - 0.943
     - 0.937
   * - total (``power_mw``)
     - 33.823
     - 34.383
     - 34.226
     - 34.220

The spare registers draw 0.088 mW, as on the second layout, and the three leaf buffers that
clock only spare registers 0.014 mW (instance power table of the sign-off run). Against the
second layout the other logic draws 0.006 mW less and the registers 0.004 mW more.

The cells come to 7,411.9 um2 against 7,422.9 um2 on the second layout, 1.1 um2 inside the goal
of 7,413 um2. The recovery stage of this layout took out 70 of the 137 buffers that repair had
added before the tree and at global routing (5.7 um2) and took 1,426 drive steps in up to three
passes (23.5 um2), where the second layout's stage took one drive step a cell and no repair
buffer. The flow up to routing is that of the second layout (run record *Recovery of cell area
on release 1.4's layout*).

Spares
------

``make check-spares`` on the routed DEF of the release wrote the spare table, and ``make
spare-table`` copied it to ``runs/spare-table-1.4.txt``::

    1254 spare cells in 66 clusters, 66 clusters with every type free
    spares                         1188     0
    46641 logic cells, distance to the nearest full cluster: median 11.1 um, largest 18.17 um at refine.u_correlator.window\[7\]\[0\]$_DFF_P_ (169.32, 90.05) to cluster c041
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
    slow       309.5     322.6     333.0      23.5   281.0/21.9  293.0/71.4
    fast       168.3     176.1     182.8      14.5   150.1/15.3  162.7/46.8
    hold buffers: 468, of which 0 in the fan-in of SRAM inputs (releases 1.2 and 1.3: 2154 and 451, 596 and 5; limits 540 and 10)
    PASS

Every SRAM leads its launching registers by 54.1 (``subcarrier_ram``) to 69.2 ps at FF, none
behind own buffers. The tree is that of the second layout; the recovery stage changes no clock
cell, and the figures differ from the second layout's by the extraction of the data wires that
it routed again. Sign-off's ``clocks`` check passed with 18.9 ps of clock skew, 10.5 ps of port
skew and a clock slew of 29.7 ps at TT. The mean arrival that the port budgets count from is
297.0 ps at SS and 162.7 ps at FF (integration notes, Clocks).

Hold buffers by class
---------------------

``make hold-buffers`` on the release layout, timed with sign-off's extraction in both modes at
both corners:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.3
     - first layout
     - second layout
     - release 1.4
     - cause in release 1.4
   * - in the fan-in of SRAM inputs
     - 5
     - 1
     - 0
     - 0
     -
   * - on scan shift paths
     - 203
     - 144
     - 141
     - 143
     - 90 on links within one leaf, 53 on links across leaves whose capture clock is later by up
       to 40 ps
   * - at ports
     - 303
     - 308
     - 288
     - 285
     - inputs at their -min 0 delay
   * - register to register
     - 85
     - 16
     - 41
     - **40**
     - capture clock later than launch by up to 40 ps (36), 20 ps (3), or not later (1)
   * - total
     - 596
     - 469
     - 470
     - 468
     -

FF asks for 445 of them in both modes and SS for 7 in one mode or both, and no scenario asks
for 23 on the final layout (3 at ports, 7 on scan links, 13 between registers). The recovery
stage kept each of those with its reason, in most cases its own hold keep of 15 ps at FF, which
the buffer's path would miss by up to 5.6 ps (``build/power/base/hold/summary.txt`` of the
release clone). The register class misses its target of 20, and 27 of its 40 buffers are asked
for at FF. The cause was traced on the second layout, whose clock tree this layout shares:
launch and capture registers sit behind different clock gates whose mean arrivals at FF differ
by 5 to 6 ps, within 142.1 to 156.2 ps over all registers, and with the 5% derates and 10 ps of
hold uncertainty a one-gate path between them needs a buffer. 14 buffers serve ``refine.step``
paths launched from the 529 registers behind the CORDIC's clock gate (mean early arrival
144.3 ps against the tree's 149.6 ps), 16 ``correlator.live_sample`` and ``state_stream`` paths
launched behind ``take_gate`` (145.4 ps) and captured behind ``sums_gate`` (151.6 ps), and 8
``capture_store.saved`` paths from ``correlator.sum_saved``. A clock buffer before each clock
gate whose registers lead the tree's mean by more than 4 ps at SS was tried in the clock tree
hook (run ``gate``): on placement parasitics none of the 29 gates qualified, so it was not kept.
The miss stands in ``signoff/pending``.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-utilization``
     - PASS, 52.07% starting utilization
   * - ``check-slvt``, ``check-slvt-routed``
     - PASS, 10.39% placed, 4.56% routed
   * - ``check-floorplan``, ``check-routed``
     - PASS, spares left out of the chains
   * - ``check-pins``
     - PASS on the placed and routed DEFs
   * - ``check-leaf-loop``
     - PASS, +47.0 ps setup at SS, +23.6 ps hold at FF
   * - ``check-clocks``
     - PASS
   * - ``check-xprop``
     - PASS
   * - ``check-idle-reads``
     - PASS, 51 runs
   * - ``check-sram-power``
     - **FAIL**: +0.7% to +1.0% for every SRAM, but 9.772 mW outside the SRAMs against release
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
target of release 1.3. Release 1.4 adds 0.088 mW in the spare registers and 0.295 mW
of clock power against release 1.3, so the check fails by 0.017 mW, and it stands in
``signoff/pending`` as a listed miss.

Hand-off views
--------------

``make views views-check`` built the hand-off views from the release layout and read each one
back (run record ``views-readback`` describes the checks)::

    PASS: 30 figures within 3 ps, hold within -3 to +15 ps
    PASS: 30 figures within 3 ps, hold within -3 to +15 ps
    PASS: SS capacitance of every group and resistance within 1.0% of sign-off's extraction
    PASS: FF capacitance of every group and resistance within 1.0% of sign-off's extraction
    PASS: every compared slack within 5.0 ps of sign-off
    netlist equal to the RTL
    views-check: nothing failed

The GDS and LEF checks passed, and both sets of hand-off constraints gave every port slack within
0.99 ps of the sign-off constraints. The Liberty models at SS and FF passed. ``sync_ready``
setup at FF, which the second layout's FF model gave as 73.9 ps against the layout's 66.3 ps,
is now 66.4 ps in the model and 66.5 ps on the layout: the models are written with the layout
tool's delay for inputs of one cell that switch together turned off, as sign-off's timer times
the layout (``tools/README.rst``). In shift mode the slacks are shown and not compared, because
the timer gives the registers behind clock gates no clock with the scan enable held high.

The views are those of the release layout, not of the ECO variant.

What was not done
-----------------

- ``check-sram-power`` fails on the power outside the SRAMs (above).
- 40 hold buffers serve paths between registers, against the target of at most 20 (Hold
  buffers by class, ``signoff/pending``).
- The release run was made at commit 25f3413. Commits after it change documents, run records
  and ``signoff/pending`` only.
