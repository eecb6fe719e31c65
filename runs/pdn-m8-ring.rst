M8 ring in bands without rows
=============================

The three earlier M8 grids (``pdn-m8.rst``) all put M8 over the rows and failed for one reason.
A long M8 strap and the rail stacks exclude each other: the grid builder lets no stack pass a
strap, and the deck's M8.S.8 keeps 1 um of clear M8 around any M8 edge of 1 um or longer, while
every rail has a stack with an M8 pad at each M9 strap of its net, one rail every 0.27 um. This
fourth attempt puts M8 only where no rail needs a stack within that spacing.

Basis
-----

A strap of width w needs its nearest rail 1.1 um away on both sides (the deck's 1 um plus half
of the stacks' 0.04 um pad, rounded to a row boundary), and a VSS and a VDD strap need 1 um
between them. A band of both nets is therefore 2w + 3.2 um deep. The candidates were judged
from the floorplan and the drop map of release 1.0, whose worst pins are those of
``subcarrier_ram`` (1.26% VDD) and ``capture_ram1``:

- **Bands where rows already stop.** Rows end 1 um above and below each SRAM and 2 um beside
  it, and the two capture SRAMs stand 0.5 um apart. None of these gaps holds even a strap of
  the least width with 1.1 um to the rails, and the SRAM's own pin stacks at its edge lie
  inside the same 1 um. Not built.
- **A ring along the core's edges** (run ``m8-ring``). Bands along the south edge (west edge
  to the keep-out), along the north edge, and along the top of the keep-out (from half an M9
  pitch west of it to the east edge). With the outermost M9 straps on the west and east edges
  and the two beside the keep-out, this closes an L-shaped ring of both nets around the
  keep-out. Rows are cut back from each band before the SRAMs are placed.
- **M8 across each SRAM** (run ``m8-sram``). The ring, plus a VSS and a VDD strap across the
  middle of every SRAM whose width takes two M9 straps of the net. The stacks onto the M4 pins
  within 1.05 um of these straps cannot be made.

Each strap is 1 um wide, so a band is 5.2 um deep, and joins every M9 strap of its net that it
crosses with a V8 array that fills the crossing (cuts 0.114 um apart, as the stacks have). The
grid builder cannot draw M8 parallel to the rails in bands of its own (PDN-0179), so
``flow/grid_m8.tcl`` reserves the bands with an M8 obstruction before the builder runs, so that
it makes no stack there, and draws the straps and their vias after it. ``check_power_grid``
then runs on both nets in the same stage.

Results
-------

All runs start from the same synthesized netlist and run the flow to the routed layout, then
``signoff run --only layout,decks,timing``. Each strap carries current between M9 straps: the
largest current on an M8 strap segment comes from ``make check-grid-current`` on the run's drop
solution.

.. list-table::
   :header-rows: 1

   * - run
     - row area
     - placed density
     - overflow after global route
     - setup SS, hold FF
     - drop VDD, VSS
     - largest M8 current VDD, VSS
   * - ``release-1.0`` (no M8)
     - 18,707 um2
     - 38.2%
     - 12 gcell edges
     - +23.7, +12.4 ps
     - 1.26%, 1.12%
     - none
   * - ``m8-ring``
     - 17,390 um2 (-1,318)
     - 41.1% (rebuild)
     - 6 gcell edges (rebuild)
     - +21.3, +12.2 ps
     - 1.43%, 1.33%
     - 0.163, 0.106 mA
   * - ``m8-sram``
     - 17,390 um2 (-1,318)
     - 41.1%
     - 11 gcell edges
     - +21.3, +12.8 ps
     - 1.95%, **2.09%**
     - 0.295, 0.354 mA
   * - ``m8-ring-2`` (chosen)
     - 17,306 um2 (-1,401)
     - 41.3%
     - 5 gcell edges
     - +20.3, +11.0 ps
     - 1.19%, 1.13%
     - 0.072, 0.102 mA

The ring alone raised the drop, and only at ``subcarrier_ram``. That SRAM is 21.6 um tall with
28 pin stripes a net and stood flush with the north edge, so the north band took the stacks off
its top five stripes of each net (1.43% and 1.33%, every other SRAM at most 0.76%). Straps
across the SRAMs take stacks off the middle stripes the same way and carry no current into the
pins, so ``m8-sram`` failed VSS at 2.09%, again at ``subcarrier_ram``. In ``m8-ring-2``
``subcarrier_ram`` stands below the north band's clearance (top at 134.496 um in place of
138.528 um), which keeps all its stacks and costs 84 um2 of rows that the band had left it.
Its drop is then the lowest of the four.

The M8 currents are small against the 8.7 mA of each SRAM, because sign-off feeds every M9 strap
every 20 um along its length. The straps carry most where the M9 straps differ most, along the
north band next to ``subcarrier_ram``; the band over the keep-out carries at most 5 uA.

``m8-ring-2`` passed every check of the layout, decks and timing groups: placement, grid,
macros, LVS, routing (0 router violations), DRC (the sampled 65 of 322 windows), slack at every
corner and mode, clocks, electrical, power (52.46 mW) and IR. Sign-off now reports the core as
the rows' extent, 221.616 x 129.060 um (28,602 um2), because the DEF carries no core area and
the rows stop at the bands. The die and the starting utilization of ``make check-utilization``
(51.90%, over the core less the keep-out of the settings) do not change.

Own checks of the ring
----------------------

- ``make check-routed`` (and ``check-floorplan`` on the placed layout) now require every M8
  strap to be joined to at least two M9 straps of its net by a V8 array filling the crossing,
  and fail if a net has no M8 strap. On ``m8-ring-2`` it gives 3 straps a net, 448.6 um long,
  42 (VDD) and 43 (VSS) joins. On the DEF with all but one join of the south VDD strap removed
  it printed ``FAIL: VDD M8 strap at (1.08, 3.2) is joined to 1 M9 straps``, and on the release
  1.0 DEF ``FAIL: VDD has no M8 strap`` and the same for VSS.
- ``make check-grid-drc`` copies M8, V8 and M9 of the final GDS flat into a scratch file and
  runs the flow's deck on all of it, since the sign-off's DRC reads a sample of windows. It
  fails on any M8, V8 or M9 marker within 1.1 um of a strap. On ``m8-ring-2`` there is none;
  the deck's 12,502 M8.W.2 and 3,636 M8.W.3 markers all lie on the pads of the stacks away
  from the straps, which the sign-off counts among the rules that stock blocks break. With an
  M8 pad planted 0.5 um below the north VSS strap and another inside the south band it failed
  with 2 M8.S.8 and 4 M8.W.3 markers at the straps.
- ``make check-grid-current`` reads the sign-off's ``ir/NET.current.csv`` and fails if a net
  has no M8 strap segment or its straps carry under 1 uA. On the release 1.0 run it failed,
  with no strap segment on either net.

.. image:: grid-m8-ring.png
   :width: 600

``m8-ring-2``: M9 straps hatched, M8 straps solid, V8 joins yellow, VDD red and VSS blue, rows
dark grey, SRAMs outlined, keep-out hatched grey.

.. image:: grid-m8-ring-first.png
   :width: 600

``m8-ring``: the same ring with ``subcarrier_ram`` flush with the north edge, under the band.
The picture was drawn from a rebuild of this layout from the same flow files, since the first
build was overwritten.

.. image:: grid-m8-sram.png
   :width: 600

``m8-sram``: the ring and a pair of straps across each SRAM; ``lag_ram0`` takes only a VSS
strap and ``lag_ram1`` only a VDD strap, since each has a single M9 strap of the other net.

Not checked
-----------

- The build of ``m8-ring`` was overwritten. Its density and overflow come from a rebuild from
  the same flow files, whose final report gave the same worst slack as the first build
  (+16.97 ps in the flow's own timing). Sign-off did not run on the rebuild.
- Wider or more straps in the ring were not tried. With feed points every 20 um on every M9
  strap the ring carries at most 0.1 mA, so we do not expect its width to move the drop.
- The parent's view of the ring is unchanged: the abstract already blocks M8 over the whole
  block outside the keep-out.
