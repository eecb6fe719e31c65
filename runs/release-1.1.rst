Release 1.1
===========

Release 1.1 is commit 1a21b9b. It adds the M8 ring to the power grid (``runs/pdn-m8-ring.rst``)
and moves ``subcarrier_ram`` below the ring's north band. The RTL, the constraints and the
sign-off configuration are those of release 1.0. We cloned the repository beside the locked
limits, gave the clone an empty build folder, and ran ``make signoff SIGNOFF_FLAGS=--record``
there. It rebuilt every stage from synthesis to GDS at eight threads in 38 minutes, ran the
whole sign-off, renewed ``runs/signoff.csv`` and ran every project check on the same layout::

    SIGNOFF PASS tarland_sync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    check-utilization: starting utilization 51.90% (target 52% +- 1)           PASS
    check-slvt: SLVT 4980 of 44977 cells, 11.1% (limit 35%)                    PASS
    check-floorplan, check-routed: VDD and VSS 3 M8 straps each, 448.6 um,
        42 and 43 joins to M9                                                 PASS
    check-leaf-loop: setup into the loop at SS +103.7 ps, hold at FF +18.6 ps  PASS
    check-clocks: core_clk at SS mean 280.8 ps, skew 25.5 ps                   PASS
    check-xprop                                                               PASS
    check-grid-current: largest M8 strap current 0.072 mA (VDD), 0.102 mA (VSS) PASS
    check-grid-drc: no M8, V8 or M9 marker within 1.1 um of a strap             PASS
    check-scan-shift: 8 chains, 8773 scan flops                                PASS
    make signoff: nothing failed

The record check is not applicable in a run that renews the record. The renewed
``runs/signoff.csv`` is committed after the release commit. The lock check passed, and the goals
held the die to the frozen outline (31,297.3 um2 against at most 31,297.4). The routed DEF of
the release is byte for byte that of run ``m8-ring-2``, on which the grid was chosen.

A first clone at commit 2554718 was stopped a few minutes in, before any check ran, because
``check-grid-drc`` failed on the working layout: it passed the deck a relative report path,
which the deck wrote under the scratch file's folder. Commit 1a21b9b gives it absolute paths,
and the release was started again from an empty clone.

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``runs/release-1.0.rst``)
     - release 1.1
   * - synthesized cells
     - 42,118
     - 42,118
   * - placed cells, cell area
     - 47,340, 7,296 um2
     - 47,506, 7,294 um2
   * - row area, placed density
     - 18,707 um2, 38.2%
     - 17,306 um2, 41.3%
   * - starting utilization in the frozen outline
     - 51.90%
     - 51.90%
   * - core as sign-off reads it (the rows' extent)
     - 221.616 x 137.700 um
     - 221.616 x 129.060 um
   * - setup slack, func, SS
     - +23.7 ps
     - +20.3 ps
   * - hold slack, func, FF (SS)
     - +12.4 ps (+33.5 ps)
     - +11.0 ps (+34.3 ps)
   * - leaf loop, setup at SS, hold at FF
     - +98.5 ps, +19.5 ps
     - +103.7 ps, +18.6 ps
   * - ``core_clk`` mean insertion and skew at SS
     - 265.4 ps, 53.8 ps
     - 280.8 ps, 25.5 ps
   * - hold buffers
     - 1,977, of which 76 in the fan-in of SRAM inputs
     - 2,137, of which 436 in the fan-in of SRAM inputs
   * - port skew
     - 12.4 ps
     - 10.8 ps
   * - worst IR drop, VDD and VSS
     - 1.26%, 1.12%
     - 1.19%, 1.13%
   * - M8 in the grid
     - none
     - ring of both nets, 6 straps, 85 joins to M9
   * - power, workload at TT
     - 52.2 mW
     - 52.5 mW, of which 42.8 mW in the SRAMs (estimate)
   * - wire length
     - 289,578 um
     - 297,466 um
   * - FIGURE header_latency
     - 422
     - 422
   * - coverage, lines and branches
     - 99.7%, 98.8%
     - 99.7%, 98.8%
   * - mutants, all modules and control logic
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - DRC, router faults
     - 0, 0
     - 0, 0

The grid moved the ``core_clk`` tree: its mean insertion at SS grew by 15 ps and its skew fell
from 53.8 to 25.5 ps, with the tree's settings and its nine gated branches unchanged. The rows
taken out of the bands moved the placement, and with it the tree. We did not change the tree
in this release. Hold buffers rose from 1,977 to 2,137, and those in the fan-in of SRAM inputs
from 76 to 436; we did not trace why. Setup fell by 3.4 ps, and the worst path is now the
correlator's adder chain, where that of release 1.0 lay in the CORDIC.

Notes of the sign-off that bound this release: SRAM timing and power are estimates from the
kit's typical-only views, the DRC deck ran on 65 of 322 windows (``check-grid-drc`` ran the
deck's M8, V8 and M9 rules over the whole die), ASAP7 has no LVS deck (metal and vias were
traced to the cells' pins), 356 of 27,547 equivalence compare points rest on 20,000 random
cycles, and the mutant draw over all modules has four survivors, argued in the verification
chapter.

Hand-off views
--------------

``make views views-check`` ran in the same clone on the release database. ``make views`` wrote
the GDS, the LEF abstract with the keep-out cut out of every obstruction and the L-shaped
outline on OVERLAP, Liberty models at SS and FF (one session a corner), the netlist with its scan
chain record, SPEF, and stand-alone constraints of both modes. ``make views-check`` read each
back and ended with ``views-check: views-netlist failed``::

    GDS: in the keep-out only the outline (235/0) and the placement blockage marker (31/0)   PASS
    LEF: signal pins on their planned edges, VDD and VSS on M9 (42 shapes), OVERLAP outline
         28,684.2 um2 against 28,689.2 um2 of die less keep-out; the session's technology has
         no OVERLAP layer, so the outline was dropped                                    PASS
    Liberty: 30 figures per corner within 3 ps of the routed layout, hold within -3 to +15 ps PASS
    SDC: both modes equal to the sign-off constraints at SS and FF, every port slack within
         0.67 ps                                                                        PASS
    netlist, SPEF and SDC, func: setup at SS 20.3 / 15.1 ps, hold at FF 11.0 / 10.9 ps
         (sign-off / views)                                                              FAIL
    netlist: equal to the RTL by the equivalence checker                                 PASS

The failure is the setup slack at SS of the hand-off netlist with its SPEF, 5.1 ps below
sign-off's against a tolerance of 5 ps. Both timers report the same path, from
``correlator.product.lower[1][4]`` through a chain of ten full adders to ``correlator.old_i[19]``,
with the same clock arrivals within 0.5 ps. The data path is 5.9 ps longer in the views. The
hand-off SPEF, written by the layout tool with the platform's extraction rules, holds 49.80 pF
of net capacitance against the 45.48 pF of sign-off's extraction of the same layout (9.5% more,
10% at the median net), so the view is pessimistic. At release 1.0, whose worst path lay in the
CORDIC, the same comparison differed by 3.0 ps. We did not change the tolerance or the extraction, so the
check stays failed for this release, and the integration notes state the difference.

Scan shift was shown and not compared, because OpenSTA passes no edge through a clock gate whose
scan enable is held high (4,590 of 8,780 registers and SRAMs get no clock arrival). The GDS was
not run through DRC or LVS as a view, and no PLL was placed in the notch at a chip top.

Release bars
------------

``signoff run --release`` on the same clone, in its own output folder, gave::

    SIGNOFF PASS tarland_sync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed against the renewed record (18 of 18 figures). The one row that stays
in ``signoff/pending``, ``stf_end_at_0db``, names no item that a check of the sign-off fails, so
it does not bar the release there. It remains open as a listed miss of the project: the
refinement misses 4 of 100 packets at 0 dB. The row ``m8_straps`` is removed, because the grid
now has supply current on M8 as well as M9.
