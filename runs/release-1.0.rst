Release 1.0
===========

Release 1.0 is commit f676d58. It holds blind decoding at both header sizes
(``runs/blind-decode.rst``), the area recovery (``runs/area-recovery.rst``) and the turn of P
with the fixes of its review (``runs/detector-turn.rst``), all inside the outline frozen at RTL
freeze. We cloned the repository beside the locked limits, gave the clone an empty build folder,
and ran ``make signoff SIGNOFF_FLAGS=--record`` there. It rebuilt every stage from synthesis to
GDS at eight threads, ran the whole sign-off, renewed ``runs/signoff.csv`` and ran every project
check on the same layout::

    SIGNOFF PASS tarland_sync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    check-utilization: starting utilization 51.90% (target 52% +- 1)         PASS
    check-slvt: SLVT 4805 of 44963 cells, 10.7% (limit 35%)                  PASS
    check-floorplan, check-routed                                           PASS
    check-leaf-loop: setup into the loop at SS +98.5 ps, hold at FF +19.5 ps PASS
    check-clocks: core_clk at SS mean 265.4 ps, skew 53.8 ps                 PASS
    check-xprop                                                             PASS
    check-scan-shift: 8 chains, 8773 scan flops, 0 wrong bits               PASS
    make signoff: nothing failed

The record check is not applicable in a run that renews the record. The renewed
``runs/signoff.csv`` is committed after the release commit, and the lock check passed against
the locked limits with the frozen outline as a goal (``goals``: die 31,297.3 um2 against at
most 31,297.4).

First attempt
-------------

The same command at commit ea8894b also gave SIGNOFF PASS, with the same figures, but
``check-scan-shift`` failed. Its trace refused 87 correlator flops whose scan-enable pin repair
had driven through a clock inverter of the kit (CKINVDCx20), which the trace did not take as an
inverter, while the shift simulation passed every chain. The trace now takes those cells as
inverters, and it still fails when one such pin is moved to another net. Commit f676d58 changes
only that script, and the clone at f676d58 rebuilt the same layout from scratch.

Figures against the last record
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - second review (``runs/second-review.rst``)
     - release 1.0
   * - synthesized cells
     - 45,085
     - 42,118
   * - placed cells, cell area
     - 50,348, 7,535 um2
     - 47,340, 7,296 um2
   * - starting utilization in the frozen outline
     - 52.92%
     - 51.90%
   * - setup slack, func, SS
     - +24.3 ps
     - +23.7 ps
   * - hold slack, func, FF (SS)
     - +8.5 ps (+29.7 ps)
     - +12.4 ps (+33.5 ps)
   * - leaf loop, setup at SS, hold at FF
     - +116.7 ps, +17.7 ps
     - +98.5 ps, +19.5 ps
   * - ``core_clk`` mean insertion and skew at SS
     - 187.1 ps, 22.4 ps
     - 265.4 ps, 53.8 ps
   * - hold buffers
     - 1,688
     - 1,977, of which 76 in the fan-in of SRAM inputs
   * - port skew
     - 10.3 ps
     - 12.4 ps
   * - worst IR drop
     - 1.31%
     - 1.26%
   * - power, workload at TT
     - 53.4 mW
     - 52.2 mW, of which 42.8 mW in the SRAMs (estimate)
   * - FIGURE header_latency
     - 318 (one size a header)
     - 422 (both sizes a header)
   * - coverage, lines and branches
     - 99.5%, 98.7%
     - 99.7%, 98.8%
   * - mutants, all modules and control logic
     - 27 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - DRC, router faults
     - 0, 0
     - 0, 0

The ``core_clk`` tree is 78 ps longer and its skew doubled, because the area recovery put nine
more clock gates on it and the tree builder balances gated branches only coarsely. Every clock
check and every slack still passes. The leaf loop gave up 18 ps of setup to the shared update
rule of blind decoding and still closes in one cycle with no exception.

Notes of the sign-off that bound this release: SRAM timing and power are estimates from the
kit's typical-only views, the DRC deck ran on 65 of 322 windows, ASAP7 has no LVS deck (metal
and vias were traced to the cells' pins), 347 of 27,547 equivalence compare points rest on
20,000 random cycles, and the mutant draw over all modules has four survivors, argued in the
verification chapter.

Hand-off views
--------------

``make views views-check`` ran in the same clone on the release database. ``make views`` wrote
the GDS, the LEF abstract with the PLL keep-out cut out of every obstruction and the L-shaped
outline stated on OVERLAP, Liberty models at SS and FF (one session a corner, functional mode),
the netlist with its scan chain record, SPEF, and stand-alone constraints of both modes.
``make views-check`` read each back with the open tools and ended with ``views-check: nothing
failed``::

    GDS: top cell tarland_sync, 223.776 x 139.860 um; in the keep-out only the outline and the
         placement-blockage marker                                                       PASS
    LEF: 349 signal pins on their planned edges, VDD and VSS on M9 (42 shapes), no obstruction
         or pin in the keep-out; OVERLAP outline 28,684.2 um2 against 28,689.2 um2 of die less
         keep-out; the session's technology has no OVERLAP layer, so the outline was dropped PASS
    Liberty: 30 figures per corner (setup, hold and clock-to-output of port samples) within
         3 ps of the routed layout, hold up to +13.2 ps pessimistic at subcarrier_data[47]    PASS
    SDC: both modes equal to the sign-off constraints at SS and FF, every port slack within
         1.07 ps                                                                          PASS
    netlist, SPEF and SDC, func: setup at SS 23.7 / 20.8 ps, hold at FF 12.4 / 12.2 ps
         (sign-off / views), within 5 ps                                                  PASS
    netlist: equal to the RTL by the equivalence checker                                  PASS

Scan shift was shown and not compared: OpenSTA passes no edge through a clock gate whose scan
enable is held high, so 4,590 of 8,780 registers and SRAMs get no clock arrival in shift mode.
The shift-mode constraints and the scan flush of ``check-scan-shift`` cover scan shift. The GDS
was not run through DRC or LVS as a view, and no PLL was placed in the notch at a chip top
(``runs/views-readback.rst``).

Release bars
------------

``signoff run --release`` on the same clone, in its own output folder, gave::

    SIGNOFF PASS tarland_sync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed against the renewed record. The two rows that stay in
``signoff/pending`` (``m8_straps`` and ``stf_end_at_0db``) name no item that a check of the
sign-off fails, so they do not bar the release there. They remain open as listed misses of the
project: M8 carries no power after three grids, and the refinement misses 4 of 100 packets at
0 dB.
