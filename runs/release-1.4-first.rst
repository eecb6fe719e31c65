Release 1.4, first layout
=========================

This is the record of release 1.4's first layout (run ``release-1.4``, commit 6d7b47e), which
was not signed off: its power goal was missed. The release was built again from a second layout
with a new spare plan and clock tree settings (``runs/power-1.4.rst``), recorded in the run
record *Release 1.4, second layout*, and released from a third (run record *Release 1.4*). The
figures below are those of the first layout.

Release 1.4's first layout is a new layout of release 1.3's function with spare cells for metal-only changes.
The place stage adds 125 clusters of eleven spare types after the scan chains are stitched
(physical design notes, Spare cells). The SRAM clock gates hang on two branches of their own
beside the root buffer instead of the root net, the tree builder's skew is bounded at 20 ps, and
the scan chains are ordered by clock arrival after the tree (``runs/clock-1.4.rst``). The
recovery stage keeps the decoder's leaf loop 45 ps of setup at SS and never touches a spare. A
metal-only ECO was rehearsed on the routed database of the release with its own sign-off
(``runs/metal-eco-rehearsal.rst``). Ports, pins, pin order and outline are those of release 1.3.

We cloned the repository at commit 6d7b47e beside the locked limits, gave the clone an empty
build folder and ran ``make signoff SIGNOFF_FLAGS=--record`` there at eight threads. It rebuilt
the design from synthesis to GDS, rebuilt release 1.3's placement stage from commit 6a966e1 for
the frozen check, ran the whole sign-off and every project check, then built the ECO on the
routed layout and ran its sign-off, its spare check and its DEF comparison. It took 81 minutes::

    SIGNOFF OPEN tarland_sync (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
            fail power_mw: 34.383 (at most 34.3)
    SIGNOFF PASS tarland_sync_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    def_compare: PASS (8 nets changed, exactly the touched nets, no clock net)
    make signoff (base and eco):  check-sram-power failed

The release is **not signed off**. Its power goal is missed by 0.083 mW and stands in
``signoff/pending``, and ``check-sram-power`` fails on the power outside the SRAMs (below). Every
other check of the sign-off and of the project passed.

In the same clone ``signoff run --release`` judged both layouts against the release bars and
the renewed record::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL tarland_sync (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tarland_sync_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

A release run fails on an open item, so the power goal fails the release of the block. The ECO's
configuration has no power goal, and its verdict is its own.

Targets of release 1.4
----------------------

Each target was set as a goal of the sign-off configuration or as a project check before the
first layout of this release. Release 1.3's figures are those of its release run.

.. list-table::
   :header-rows: 1

   * - target
     - required
     - release 1.3
     - release 1.4
     - judged by
   * - spares
     - at least 2% of 46,467 cells in full clusters, every logic cell within 20 um of one
     - none
     - 1,375 spares (2.96%) and 125 ties in 125 clusters, largest distance 14.42 um
     - ``make check-spares``
   * - register skew of ``core_clk`` at SS, spare registers counted
     - at most 30 ps
     - 71.4 ps
     - 20.6 ps (sign-off's clock skew 17.4 ps)
     - ``make check-clocks``
   * - each SRAM's lead at FF over its launching registers
     - 48 ps, or listed with the setup that limits it
     - 16.4 to 73.0 ps
     - 51.8 to 63.0 ps; ``llr_ram0`` 19.8 ps, listed with 31.9 ps of input setup
     - ``make check-clocks``
   * - hold buffers: all, register to register, in the fan-in of SRAM inputs
     - at most 540, 20 and 10
     - 596, 85 and 5
     - 469, 16 and 1
     - ``make check-clocks``, ``make hold-buffers``
   * - leaf loop, setup at SS and hold at FF
     - at least +45 ps and +15 ps
     - +22.8 and +20.8 ps
     - +45.7 and +22.1 ps
     - ``make check-leaf-loop``
   * - setup at SS in func, hold at FF (and SS)
     - at least +10 ps each
     - +19.5 ps, +12.8 ps (+23.8 ps)
     - +21.9 ps, +11.9 ps (+36.3 ps)
     - sign-off ``goals``
   * - port budgets, port skew
     - every one met, at most 30 ps
     - met, 18.7 ps
     - met, 10.3 ps
     - sign-off ``slack``, ``clocks``
   * - power on the workload at TT
     - at most 34.3 mW
     - 33.823 mW
     - **34.383 mW, missed**, of it 0.200 mW in the spares and the four leaf buffers that
       clock only spare registers
     - sign-off ``goals``
   * - each SRAM's clock-pin power
     - within 10% of 2.956 mW times its duty
     - +0.7% to +1.0%
     - +0.7% to +1.0%
     - ``make check-sram-power``
   * - cell area
     - at most 7,250 + 189 = 7,439 um2
     - 7,239.1 um2
     - 7,422.7 um2
     - sign-off ``goals``
   * - SLVT share of the routed layout
     - at most 6.0%
     - 4.50%
     - 1,950 of 47,944 cells, 4.07%
     - ``make check-slvt-routed``
   * - static IR drop per rail
     - at most 2%
     - 0.84% and 1.01%
     - 1.07% on VDD, 1.39% on VSS
     - sign-off ``ir``
   * - ports, pins, pin order, outline
     - release 1.3's, from the pin table
     - release 1.2's
     - equal to release 1.3's placement stage and to the pin table
     - sign-off ``frozen``, ``make check-pins``
   * - bench, coverage, mutants
     - as in release 1.3
     - pass, 99.7% and 98.8%, 26 of 30 and 20 of 20
     - pass, 99.7% and 98.8%, 26 of 30 and 20 of 20
     - sign-off ``bench``, ``coverage``, ``mutants``

The power goal stays open after four attempts, each recorded in ``runs/clock-1.4.rst`` (Hold
buffers and power, further attempts). The balanced tree draws 3.149 mW of clock power against
release 1.3's 2.767 mW, because it needs 439 buffers on ``core_clk`` against 386 to hold the skew
to 20 ps, and the 125 spare registers draw 0.166 mW at their clock pins. The best figure was
34.345 mW, on the layout without the scan order by clock arrival, which missed the hold-buffer
target with 561.

The IR drop rose from 0.84% and 1.01% to 1.07% and 1.39% with the extra clock buffers and spare registers, which
the sign-off run feeds from the same M9 points.

Power after against before
--------------------------

``make power-breakdown`` on the sign-off run of each release (mW, workload at TT):

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.3
     - release 1.4
   * - SRAM views
     - 3.448
     - 3.450
   * - SRAM estimate of the limits, 3 mW each
     - 21.000
     - 21.000
   * - clock tree buffers and clock gates
     - 2.767
     - 3.149
   * - registers, the 125 spare registers included
     - 5.674
     - 5.841
   * - hold buffers
     - 0.008
     - 0.007
   * - other logic
     - 0.927
     - 0.936
   * - total (``power_mw``)
     - 33.823
     - 34.383

The spare registers draw 0.166 mW, which is the whole rise of the register class, and the four
leaf buffers that clock only spare registers 0.034 mW. The rest of the rise is the tree that
balances ``core_clk`` to 20.6 ps, with 439 buffers against 386. Each SRAM's clock-pin power is
its duty times 2.956 mW within +0.7% to +1.0%, as in release 1.3 (``make check-sram-power``).
The SRAM figures rest on the kit's abstract, typical-only views and on the limits' estimate, so
they are estimates.

Spares
------

``make check-spares`` on the routed DEF of the release wrote the spare table, and ``make
spare-table`` copied it to ``runs/spare-table-1.4.txt``::

    1500 spare cells in 125 clusters, 125 clusters with every type free
    spares                         1375     0
    46369 logic cells, distance to the nearest full cluster: median 7.7 um, largest 14.42 um at clkbuf_0__09790_ (73.55, 86.27) to cluster c080
    every logic cell within 20 um of a full cluster
    spare check PASS

Every type has 125 free spares. The chain checks leave out the 1,500 spare instances
(``check-floorplan``, ``check-routed``), and ``check-scan-shift`` traced 8,819 scan flops on the
eight chains with the 125 spare registers left out, and shifted every chain without a wrong bit.
Sign-off's ``structure`` and ``constrained`` checks passed with the spares and no allow entry.

Clock tree
----------

``make check-clocks`` on the routed layout, with a SPEF of each corner extracted as sign-off
extracts::

    core_clk: 8658 registers (125 spare), 7 SRAMs, 439 clock tree buffers (releases 1.2 and 1.3: 425 and 386)
    corner  earliest      mean    latest      skew   mean/skew of releases 1.2 and 1.3
    slow       308.7     321.2     329.2      20.6   281.0/21.9  293.0/71.4
    fast       168.5     175.8     185.1      16.6   150.1/15.3  162.7/46.8
    hold buffers: 469, of which 1 in the fan-in of SRAM inputs (releases 1.2 and 1.3: 2154 and 451, 596 and 5; limits 540 and 10)

The tree builder reported 11.0 ps of skew (``CTS-0901``, latency 311.6 to 322.6 ps), against
46.4 ps in release 1.3. Sign-off's ``clocks`` check passed with 17.4 ps of clock skew, 10.3 ps of
port skew and a clock slew of 28.4 ps. The mean arrival that the port budgets count from is
296.0 ps at SS and 162.6 ps at FF, against 268.7 and 149.7 ps in release 1.3, so the chip top
balances its tree to an arrival 27 ps later at SS (``doc/integration.rst``).

Hold buffers by class
---------------------

``make hold-buffers`` on the release layout, timed with sign-off's extraction in both modes at
both corners:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.3
     - release 1.4
     - cause in release 1.4
   * - in the fan-in of SRAM inputs
     - 5
     - 1
     - at ``llr_ram0``, whose clock trails the branch by its own buffers
   * - on scan shift paths
     - 203
     - 144
     - 82 on links within one leaf whose capture clock is later by up to 10 ps, 55 on links
       across leaves
   * - at ports
     - 303
     - 308
     - inputs at their -min 0 delay
   * - register to register
     - 85
     - 16
     - capture clock later than launch by up to 40 ps
   * - total
     - 596
     - 469
     -

FF asks for 459 of them in func mode and 446 in shift, SS for one, and no scenario asks for 10
on the final layout. The recovery stage kept each of those 10 with its reason: five are asked
for at FF by its own extraction, with 10.0 to 14.6 ps of hold without them, three keep the
worst slack of the layout above its floor, one was put back in its first round for a pin under
15 ps, and one is kept for its driver's setup at SS. The scan order by
clock arrival took the scan class from 230 to 144 and the tree's balance the register class
from 85 to 16 (``runs/clock-1.4.rst``).

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-utilization``
     - PASS, 52.07% starting utilization
   * - ``check-slvt``, ``check-slvt-routed``
     - PASS, 10.98% placed, 4.07% routed
   * - ``check-floorplan``, ``check-routed``
     - PASS, spares left out of the chains
   * - ``check-pins``
     - PASS on the placed and routed DEFs, 351 ports
   * - ``check-leaf-loop``
     - PASS, +45.7 ps setup at SS, +22.1 ps hold at FF
   * - ``check-clocks``
     - PASS
   * - ``check-xprop``
     - PASS
   * - ``check-idle-reads``
     - PASS, 51 runs
   * - ``check-sram-power``
     - **FAIL**: every SRAM within +0.7% to +1.0% of its duty, but 9.933 mW outside the SRAMs
       against release 1.2's 9.755 mW
   * - ``check-grid-current``, ``check-grid-drc``
     - PASS
   * - ``check-spares``
     - PASS, 14.42 um
   * - ``check-scan-shift``
     - PASS on the routed netlist
   * - ECO: ``eco``, sign-off, ``check-eco-spares``, ``check-eco-nets``
     - built, SIGNOFF PASS, PASS, PASS

``check-sram-power`` still holds the power outside the SRAMs to release 1.2's 9.755 mW, a
target of release 1.3. Release 1.4 adds 0.166 mW in the spare registers and 0.382 mW of clock
power, so the check fails, and it stands in ``signoff/pending`` as a listed miss.

Hand-off views
--------------

``make views views-check`` built the hand-off views from the release layout and read each one
back (run record ``views-readback`` describes the checks)::

    PASS: 30 figures within 3 ps, hold within -3 to +15 ps
    PASS: SS capacitance of every group and resistance within 1.0% of sign-off's extraction
    PASS: FF capacitance of every group and resistance within 1.0% of sign-off's extraction
    PASS: every compared slack within 5.0 ps of sign-off
    netlist equal to the RTL
    views-check: nothing failed

The views are those of the release layout, not of the ECO variant.

What was not done
-----------------

- The power goal of 34.3 mW is missed at 34.383 mW, and the block is not signed off.
- ``check-sram-power`` fails on the power outside the SRAMs (above).
- ``llr_ram0`` leads its launching registers by 19.8 ps at FF, short of 48 ps. Its inputs (the
  LLR write from the processing elements) miss setup from its branch, so it is clocked behind
  three buffers of its own and listed by ``check-clocks``.
- The release run was made at commit 6d7b47e. Commits after it change documents and run records
  only.
