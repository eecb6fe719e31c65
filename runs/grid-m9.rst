Power grid on M9 with stacks on every SRAM pin
==============================================

The first routed layout failed IR (3.45% on VDD, 2.72% on VSS), DRC on M7.W.2 and V6.S.1-2-3,
and routing with one M4 spacing fault, and its final DEF had lost the routing obstructions of
the PLL keep-out. The layout ``grid`` (``make VARIANT=grid final``) carries the fixes below. It
went through ``signoff run --only ir,grid,drc,routing,antenna,placement,macros -D variant=grid``.
The tool log lines behind this record are in ``tools/logs/grid-m9.txt``.

Drop at the SRAMs
-----------------

Rebuilding the first layout's grid on its placed database with a report of the vias that could
not be made showed 1,383 stacks from M9 to the SRAM supply pins missing, between 72 on
``subcarrier_ram`` and 286 on ``lag_ram1``. The M8 straps of the SRAM grids lay across the M4
pins, and a stack may not pass an M8 strap of the other net, nor one of its own net without a
connect to it. Most pin stripes therefore had no stack at all, and each SRAM's 8.7 mA reached
the grid through the few that had one. With the M8 straps removed, every crossing of an M9 strap and
a pin stripe of its net gets a stack.

We checked the grid ideas on the placed database of the first layout, with the instance powers
of its sign-off run and sign-off's layer resistances and feed points. That set-up gives exactly
sign-off's 3.45% and 2.72% for the first grid, and the strap pitch was set from it (see the
power grid section of the physical design notes).

M8 across the core
------------------

The channels that the grid builder reported with M8 straps across the core are bands of rails
around each M8 pair. M8 runs parallel to the rails, so a rail under an M8 strap meets it at
every M9 crossing along its length and has no stack anywhere. Three attempts failed:

- M8 and M9 at 1.6 um across the core: stops with PDN-0179 (44 channels).
- M8 straps of 0.144 um between two rails, with and without an M2 to M8 connect: stops with
  PDN-0179 (198 channels without it).
- M8 straps of 0.08 um between two rails: builds, with the same failed stacks as without M8,
  but breaks the 0.12 um minimum width of M8 longer than 1.8 um.

The grid therefore has no M8, and the plan's M8 straps stay on the pending list.

Rule breaks of the stacks
-------------------------

The stacks from the rails took the full width of the 1.6 um M9 strap on every level, with V6
cuts 34 nm apart. Every stack now has its cuts 0.114 um apart and at most four columns (rails)
or six (SRAM pins), so the M7 pads are 0.374 and 0.602 um wide. The narrower pads also left
more tracks to the router: global routing ended with overflow on 22 gcell edges, against 487.

Router fault at ``capture_ram0``
--------------------------------

The marker at (93.34, 43.13 um) belongs to the net of ``capture_ram1``'s ``rd_out[0]``, whose
pin lies 48 nm above the edge of that SRAM. ``capture_ram1`` abutted ``capture_ram0``, whose M4
obstruction covers its whole outline, and wide M4 needs 72 nm of spacing. The two SRAMs now
stand 0.5 um apart. The cost is eight stacks on the two pin stripes on either side of the gap,
which cannot be made without touching each other (1.8% of each pin's metal left unjoined).

Keep-out in the final views
---------------------------

The flow's final report deletes all routing obstructions after it writes the final database
and before it writes the DEF, from which the GDS is merged. ``make final`` now writes the DEF
again from the final database. The floorplan check used to stop on a routed layout, since it
took a net's wire as a box. It now walks every routed wire, and ``make check-routed`` runs it on
the final DEF. On the first layout it fails, as it should::

    FAIL: no routing obstruction over the keep-out on M1
    ...
    FAIL: no routing obstruction over the keep-out on Pad
    10 checks failed

On a copy of the ``grid`` DEF with one M4 segment added in the keep-out it prints
``FAIL: wire of _000001_ in the keep-out``, and on ``grid`` itself it passes, with all eight
chains traced on the routed netlist. In the GDS of ``grid`` no cell and no shape overlaps the
keep-out, apart from the placement blockage that the merge writes on layer 31/0. An abstract
written from the final database with default settings covers the keep-out with obstructions on
all ten layers. The hand-off views themselves (``make views``) were not made here.

Results
-------

Sign-off's report on ``grid``::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       19 of 19 items passed
    FAIL  routing      fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row
    FAIL  ir           fail pending/drop/VDD: nothing fails under the pending row
    FAIL  drc          fail pending/rule/M7.W.2: nothing fails under the pending row

The failures were the stale pending rows alone, which are now removed.

.. list-table::
   :header-rows: 1

   * - figure
     - first layout (``base``)
     - ``grid``
   * - IR drop, VDD
     - 3.45% (24.2 mV)
     - 1.30% (9.1 mV)
   * - IR drop, VSS
     - 2.72% (19.1 mV)
     - 1.12% (7.9 mV)
   * - power on the workload
     - 52.9 mW
     - 53.0 mW
   * - DRC rules beyond stock blocks
     - M7.W.2 (2,217), V6.S.1-2-3 (46,303)
     - none
   * - DRC markers in stock rules
     - 247,464
     - 44,421
   * - router violations
     - 1 (M4 spacing)
     - 0
   * - global route overflow
     - 487 gcell edges
     - 22 gcell edges
   * - keep-out obstructions in the final DEF
     - none
     - M1 to M9 and Pad
   * - setup, hold slack at the flow's final report
     - +13.3, +14.8 ps (global route)
     - +19.6, +13.0 ps

DRC runs on 65 of the die's 322 windows. A second draw (``--seed 7``) also found no rule beyond
those of stock blocks (44,187 markers in those), so up to 130 windows are clean; the rest were not
checked. Timing, LVS and the rest of sign-off were not run on ``grid``, and its clock tree step
came from the working copy of ``flow/post_cts.tcl`` at the time of the run. The layout ``base``
must be built again with this grid before the feed points in the sign-off configuration match it.
