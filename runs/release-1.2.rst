Release 1.2
===========

Release 1.2 is commit fe3ec88. It is a functional ECO on release 1.1 (commit 1a21b9b) that gives
the integer offset search of the refinement the wrap rule (``runs/refine-wrap-rule.rst``). The
RTL, flow scripts and sign-off configuration of release 1.1 are unchanged. The change to the
RTL, model and tests is ``eco/refine_wrap.patch``, and ``eco/refine_wrap.tcl`` makes the ECO on
the routed database of release 1.1 (``runs/eco-refine-wrap.rst``).

We cloned the repository beside the locked limits, gave the clone an empty build folder, and
ran ``make signoff SIGNOFF_FLAGS=--record`` there. It rebuilt release 1.1 from synthesis to GDS
and signed it off with every project check, then applied the patch to a copy, synthesized it,
made the ECO on the routed database and signed that off with every project check, all at eight
threads in 70 minutes::

    SIGNOFF PASS tarland_sync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff (base): nothing failed
    SIGNOFF PASS tarland_sync_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    make signoff (eco): nothing failed
    make signoff: nothing failed

The record check is not applicable in a run that renews the record. ``runs/signoff.csv`` now
has the ECO's rows beside those of release 1.1, whose figures are the same as at its release.
The routed layout of release 1.1 rebuilt from this commit gives the same sign-off figures as
release 1.1 itself.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1, rebuilt
     - ECO
   * - ``check-utilization``
     - 51.90%, 8,773 flops, PASS
     - 52.03%, 8,819 flops, PASS
   * - ``check-slvt``
     - 11.1% of 44,977 cells at placement, PASS
     - 15.0% of 48,052 cells, read on the routed ECO layout, PASS
   * - ``check-floorplan``, ``check-routed``
     - 3 M8 straps a net, 42 and 43 joins to M9, 8 chains, PASS
     - the same, PASS
   * - ``check-leaf-loop``
     - setup at SS +103.7 ps, hold at FF +18.6 ps, PASS
     - the same, PASS
   * - ``check-clocks``
     - ``core_clk`` at SS mean 280.8 ps, skew 25.5 ps; 2,137 hold buffers, 436 at SRAM inputs
     - mean 281.0 ps, skew 23.0 ps; 2,154 hold buffers, 451 at SRAM inputs
   * - ``check-xprop``
     - PASS
     - PASS, on the patched RTL
   * - ``check-grid-current``
     - largest M8 segment current 0.072 mA (VDD), 0.102 mA (VSS), PASS
     - the same, PASS
   * - ``check-grid-drc``
     - no marker within 1.1 um of an M8 strap, PASS
     - the same, PASS
   * - ``check-scan-shift``
     - 8 chains, 8,773 scan flops, PASS
     - 8 chains, 8,819 scan flops, chain 3 of 1,258, PASS

The SLVT share of the ECO is read on its routed layout, since the ECO has no placement stage, and
the routed layout holds the tree and the repair buffers, so it is not comparable with the placed
figure of release 1.1.

ECO against its targets
-----------------------

.. list-table::
   :header-rows: 1

   * - frozen figure
     - target
     - measured
   * - cells added
     - at most 750
     - 693
   * - cells removed
     - at most 200
     - 147
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - at most 1,400
     - 1,282

The ``[frozen]`` check held the ports, pin shapes, pin order, outline, placement and clock tree
of release 1.1, except the 147 cells taken out and the 46 registers added to the tree. The
targets are the second set: the first, set for the change before its score margin, were 650
cells and 600 nets and were missed (run record ``eco-refine-wrap``).

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup slack, func, SS
     - +20.3 ps
     - +18.2 ps
   * - hold slack, func, FF (SS)
     - +11.0 ps (+34.3 ps)
     - +11.1 ps (+34.3 ps)
   * - port skew
     - 10.8 ps
     - 8.6 ps
   * - ``core_clk`` mean arrival at SS and FF (sign-off)
     - 259.0 ps, 139.0 ps
     - 259.1 ps, 139.0 ps
   * - synthesized cells, placed cells
     - 42,118, 47,506
     - 42,208, 48,052
   * - cell area
     - 7,294.0 um2
     - 7,359.2 um2
   * - worst IR drop
     - 1.19%
     - 1.19%
   * - power, workload at TT
     - 52.5 mW
     - 52.5 mW
   * - wire length
     - 297,466 um
     - 303,051 um
   * - FIGURE header_latency, search_cycles
     - 422, 516
     - 422, 516
   * - coverage, lines and branches
     - 99.7%, 98.8%
     - 99.7%, 98.8%
   * - mutants, all modules and control logic
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - DRC, router faults
     - 0, 0
     - 0, 0
   * - model misses at 0 dB in 100 packets, STF end and offset
     - 4, 3
     - 3, 2

Setup at SS fell by 2.1 ps. The worst path is now the ECO's own, from ``best_score[14]`` to
``offset[1]`` through the compare with a quarter added (+18.2 ps), and the paths of release 1.1
keep their slack (+20.3 ps, the correlator's adder chain and the CORDIC). Hold buffers rose by
17, and those in the fan-in of SRAM inputs by 15. We did not trace which paths the 15 serve. The
trace of the rise from 76 to 436 in release 1.1 is ``runs/hold-sram-inputs.rst``.

Hand-off views
--------------

``make views views-check`` ran in the same clone. ``make views`` now builds the views from the
ECO layout: GDS, the LEF abstract with the keep-out cut out, Liberty models at SS and FF (one
session a corner), the netlist with its scan chain record, a SPEF for each corner extracted as
sign-off extracts (``runs/views-spef.rst``), and stand-alone constraints of both modes.
``make views-check`` read each back and ended with ``views-check: nothing failed``::

    GDS: in the keep-out only the outline (235/0) and the placement blockage marker (31/0)   PASS
    LEF: signal pins on their planned edges, VDD and VSS on M9 (42 shapes), OVERLAP outline
         28,684.2 um2 against 28,689.2 um2 of die less keep-out                          PASS
    Liberty: 30 figures per corner within 3 ps of the routed layout, hold within -3 to +15 ps PASS
    SDC: both modes equal to the sign-off constraints at SS and FF, every port slack within
         2.64 ps                                                                         PASS
    SPEF: capacitance of every group and the sum of resistors within 1.0% of sign-off's
         extraction at SS and FF (15,261.9 kohm in both)                                 PASS
    netlist, SPEF and SDC, func: setup at SS 18.2 / 18.2 ps, hold at FF 11.1 / 11.1 ps
         (sign-off / views)                                                              PASS
    netlist: equal to the RTL by the equivalence checker                                 PASS

Shift mode was shown and not compared, because OpenSTA passes no edge through a clock gate whose
scan enable is held high (4,590 of 8,826 registers get no clock arrival). ``make views
HANDOFF_VARIANT=base`` builds the views of release 1.1 from the same commit. The GDS was not run
through DRC or LVS as a view, no PLL was placed in the notch at a chip top, and the per-port
shares of the Liberty models in the integration notes were not tabulated again.

Release bars
------------

``signoff run --release`` on the same clone, for each configuration in its own output folder,
gave::

    SIGNOFF PASS tarland_sync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tarland_sync_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed against the renewed record for both (18 of 18 figures each), and the
ECO's frozen check and goals passed again. The one row that stays in ``signoff/pending``,
``stf_end_at_0db``, names no item that a check of the sign-off fails, so it does not bar the
release there. It remains open as a listed miss of the project: the refinement misses 3 of 100
packets at 0 dB with the wrap rule.

Notes of the sign-off that bound this release: SRAM timing and power are estimates from the
kit's typical-only views, the DRC deck ran on 65 of 322 windows (``check-grid-drc`` ran the
deck's M8, V8 and M9 rules over the whole die), ASAP7 has no LVS deck (metal and vias were
traced to the cells' pins), part of the compare points of the rtl check rest on 20,000 random
cycles, and the mutant draw over all modules has four survivors, argued in the verification
chapter.
