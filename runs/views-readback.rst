Hand-off views read back
========================

Two of the views that ``make views`` wrote were not usable at the chip top. The constraints
of both modes were plain copies of ``constraints/func.sdc`` and ``constraints/shift.sdc``, which
source the sign-off command's SDC procedures by a path on the build machine and keep a branch
for the layout flow behind an environment variable. The abstract blocked every layer over the
whole die, the PLL keep-out included, so the chip could neither place the PLL in the notch nor
route to it.

We rebuilt the layout from the committed sources (``make final views THREADS=4``) and fixed the
two views:

- ``scripts/sdc_view.tcl`` reads each mode's sign-off constraints on the routed layout in
  OpenROAD, with both corners loaded, and writes them out with the reference register of each
  clock named and the flow's branch resolved as in sign-off. The comments and exception reasons
  of the source are kept.
- ``scripts/lef_view.py`` cuts the keep-out, as the placement blockage of the routed DEF gives
  it, out of every obstruction of the abstract, and states the L-shaped outline on OVERLAP.
- ``make views`` also writes the scan chain record of the hand-off netlist.

``make views-check`` then read every view back with the open tools. Sign-off's slacks of this
layout came from ``signoff run --only slack`` on it and equal those of run ``second-review-2``
(24.269 ps setup at SS, 8.498 ps hold at FF), so the rebuild at four threads repeated that
layout.

.. list-table::
   :header-rows: 1

   * - view
     - before
     - after
   * - abstract, obstructions in the keep-out
     - 16 layers (M1 to M9, Pad, six threshold layers)
     - none
   * - abstract, outline
     - rectangle only
     - rectangle with the L on OVERLAP, 28,684 um2
   * - constraints
     - source a file outside the checkout, flow branch on an environment variable
     - standalone, one file per mode, equal to sign-off's as the timer reads them
   * - scan chains
     - only in the check's build folder
     - ``tarland_sync_scan_chains.txt`` beside the netlist

What was read
-------------

.. list-table::
   :header-rows: 1

   * - view
     - read by
     - compared with
     - result
   * - GDS
     - KLayout
     - outline and keep-out
     - pass: 223.776 x 139.860 um, one top cell, in the keep-out only the outline (235/0) and
       the placement blockage marker (31/0)
   * - LEF
     - fresh OpenROAD session with the kit's technology LEF
     - planned pin edges and layers, supplies, keep-out
     - pass: 349 signal pins on their planned edges (M4 west and east, M5 north), ``VDD`` and
       ``VSS`` with 42 shapes on M9 only, obstructions on 16 layers with none in the keep-out
   * - Liberty, SS and FF
     - OpenSTA, the model in a wrapper, propagated clocks, 5 fF loads
     - the routed layout with its SPEF at the same corner, same port delays
     - pass: 8 inputs and 7 outputs, setup and clock-to-output within 0.9 ps
   * - SDC, both modes
     - OpenROAD on the routed layout, each corner alone
     - the sign-off constraints in the same session set-up
     - pass: constraints equal as written back by the timer, every port slack within 1.8 ps
   * - netlist, SPEF and SDC
     - OpenSTA
     - sign-off's slacks of the layout
     - pass in func mode, within 3.2 ps. Shift mode shown, not compared (see below).
   * - netlist
     - the equivalence checker, the two proofs of ``make equiv``
     - the RTL
     - pass, equivalent with ``scan_enable`` held low

The Liberty models give clock-to-output at nominal delay, without the 5% OCV derate, while their
setup and hold arcs include it. Read without a derate, the model's late clock-to-output was 17 to
21 ps below the layout's and its early one as far above. With the chip's own derate of 5% early
and late, as the requirements set for the whole chip, the figures agree:

.. list-table:: Model against layout, SS, ps (``check/liberty.txt``)
   :header-rows: 1

   * - figure
     - model
     - layout
   * - ``format_valid`` clock-to-output, late / early
     - 365.9 / 302.1
     - 365.5 / 302.0
   * - ``sync_valid`` clock-to-output, late / early
     - 449.8 / 374.2
     - 449.5 / 374.2
   * - ``reg_rdata[0]`` clock-to-output, late / early
     - 247.0 / 198.3
     - 246.7 / 198.4
   * - ``format_ready`` setup / hold
     - 119.4 / 72.8
     - 119.5 / 64.1
   * - ``sample_data[0]`` setup / hold
     - -23.3 / 95.8
     - -23.3 / 95.7
   * - ``subcarrier_data[47]`` setup / hold
     - 40.1 / 55.2
     - 39.6 / 41.6

The tolerance is 3 ps either way, except that a model hold may exceed the layout's by up to
15 ps. Three inputs with several registers behind them (``subcarrier_valid``,
``subcarrier_data[47]``, ``format_ready``) read 2.3 to 13.6 ps more hold in the model than on the
layout. We did not find the cause. The error is pessimistic, so a chip top closed on the model
holds on the layout.

The constraint check compares, for every port, the worst setup and hold slack through it:

.. code-block:: text

    func slow: worst setup 21.11 / 21.11 ps, worst hold 28.99 / 28.99 ps (sign-off / hand-off constraints), 688 port slacks, largest difference 1.80 ps at format_data[10] min, constraints equal
    func fast: worst setup 226.00 / 226.99 ps, worst hold 9.79 / 10.05 ps (sign-off / hand-off constraints), 688 port slacks, largest difference 0.99 ps at format_data[0] max, constraints equal
    shift slow: worst setup 7568.16 / 7567.78 ps, worst hold 38.64 / 38.64 ps (sign-off / hand-off constraints), 686 port slacks, largest difference 0.39 ps at format_data[43] max, constraints equal
    shift fast: worst setup 7757.16 / 7757.19 ps, worst hold 12.10 / 12.08 ps (sign-off / hand-off constraints), 686 port slacks, largest difference 0.38 ps at reg_addr[0] max, constraints equal

The differences come from the reference register. The sign-off constraints, read with one corner
loaded as sign-off reads them, pick the register nearest the mean clock arrival at that corner,
and the hand-off constraints name one register for both corners. The two registers' arrivals
differ by at most the 1.8 ps seen, and the tolerance is 3 ps.

.. list-table:: Netlist, SPEF and hand-off constraints in OpenSTA against sign-off, ps
   :header-rows: 1

   * - mode, corner
     - setup, sign-off / views
     - hold, sign-off / views
   * - func, SS
     - 24.3 / 21.1
     - 29.7 / 29.0
   * - func, FF
     - 227.9 / 227.0
     - 8.5 / 10.1
   * - shift, SS (not compared)
     - 7,569.8 / 7,567.8
     - 29.7 / 38.6
   * - shift, FF (not compared)
     - 7,760.4 / 7,757.2
     - 8.5 / 12.1

Sign-off extracts its own parasitics, and the view SPEF is the layout's, which accounts for the
3.2 ps of setup at SS. In shift mode ``scan_enable`` is held high, and OpenSTA passes no clock
edge through a clock gate whose SE is held high, so 4,329 of the 9,124 registers and SRAMs get
no clock arrival and no check. Sign-off times them, and its worst shift hold (29.7 ps at SS) is
on such a register, ``refine.u_correlator.level1_q[0][0]``. A chip top that times shift mode in
OpenSTA with these constraints will miss those registers in the same way.

.. list-table:: Scan chains of the hand-off netlist (``tarland_sync_scan_chains.txt``)
   :header-rows: 1

   * - chains
     - clock
     - flops
     - polarity
   * - 0, 2, 4
     - ``core_clk``
     - 1,261 each
     - inverting
   * - 1, 3, 5, 6
     - ``core_clk``
     - 1,262 each
     - non-inverting
   * - 7
     - ``cfg_clk``
     - 286
     - non-inverting

All 9,117 scan flops are on a chain. The mean ``core_clk`` arrival that the constraints count
from is 172.7 ps at SS and 107.2 ps at FF in func mode. In shift mode the mean is taken over the
other 4,795 registers and SRAMs, which OpenSTA clocks there, 171.4 and 109.4 ps, so the shift
budgets of the hand-off constraints sit up to 2.2 ps from those of a mean over every register.
Against the 10 ns shift clocks that is of no account. ``cfg_clk`` arrives at 75.7 and 47.4 ps.

Checks seen to fail
-------------------

Each check was run once on a bad input in ``build/views/bad``, through the make target with the
view's variable pointed at it.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it reported
   * - ``views-gds``
     - the GDS with one M4 rectangle added in the keep-out
     - ``FAIL: 1 shapes on 40/0 in the keep-out``
   * - ``views-lef``
     - the layout tool's abstract before the cut
     - obstructions in the keep-out on all 16 layers, no OVERLAP outline, ``FAIL: 17 findings``
   * - ``views-liberty``
     - the FF model read at both corners
     - at SS, ``format_valid`` clock-to-output 203.5 ps against 365.5 ps, ``FAIL: 29 of 30
       figures differ by more than 3 ps``. The FF corner passed, as it should.
   * - ``views-sdc``
     - the func constraints with the sample inputs at 360 ps in place of 365
     - 60 constraint lines differ and 30 sample ports gain 5.5 to 6.0 ps of setup slack, ``FAIL:
       func slow: 31 differences``, the same at fast, shift passed. The worst slacks did not
       move, so the port-by-port comparison is what catches such a change.
   * - ``views-netlist``
     - the func constraints with ``core_clk`` at 899 ps
     - setup 11.1 ps at SS and 217.0 ps at FF against 24.3 and 227.9, ``FAIL: 2 slacks differ
       from sign-off by more than 5.0 ps``
   * - ``views-equiv``
     - the netlist with one AND2 changed to an OR2 in the CORDIC
     - not equivalent, 45 compare points differ (``refine.u_cordic.z[7][*]``)

What was not read
-----------------

- The OVERLAP outline was read from the LEF text only. OpenROAD, with the kit's technology LEF,
  has no OVERLAP layer, warns (ODB-0176) and drops those shapes, and places the block by its
  bounding box. Placing a PLL in the notch at a chip top was not tried.
- The GDS was not run through DRC or LVS as a view. Sign-off judged the same layout.
- The models cover the functional mode at SS and FF. There is no TT model and no model of scan
  shift, which the shift-mode constraints and the chain record cover.
- Shift-mode slacks could not be compared with sign-off in OpenSTA, for the reason above.
- The cause of the pessimistic model hold at three inputs was not found.
- The SPEF files of the two corners are equal, because ASAP7 has one set of extraction rules.
- SRAM timing rests on the kit's typical-only views, so every figure through an SRAM is an
  estimate.
