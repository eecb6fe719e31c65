Power grid without M8 across the core
=====================================

The first power grid followed the plan: M1 and M2 rails, M8 and M9 straps across the core at
10.8 um, via stacks from each M9 strap to the rails it crosses, and M8 to M9 vias. The grid
builder stopped on the full design's floorplan, after 44 warnings of a remaining channel on M2
and an error that not all channels could be repaired (PDN-0179; the lines are in
``tools/logs/pdn-m8.txt``).

Every channel is the band between two M8 strap pairs. The builder takes the lowest strap layer
above the rails as the one that must reach them, and M8 runs parallel to the rails, so no rail
between two M8 straps counts as connected, whatever the M2 to M9 stacks do. Adding an M2 to M8
connect, listing M9 before M8, and building M8 in a second pass over the existing grid all failed
the same way or left M8 floating and removed it.

With M9 alone over the core the grid built, but on a trial floorplan it came apart at the column
formed by ``capture_ram0``, ``capture_ram1`` and ``llr_ram0``: rows ended 2 um from each SRAM, so
no rail crossed the 6.9 um gap between the capture column and ``llr_ram0``, and the M9 straps,
being vertical, could not tie the west and east halves together.

Fix
---

- M8 straps now run only over the SRAMs, in their macro grids, where they tie the M9 straps to
  each other and to the M4 supply pins. The core grid has the M1 and M2 rails and the M9 straps.
- Rows now end 1 um above and below each SRAM (``MACRO_ROWS_HALO_Y = 1``, and the same halo in
  the macro grids), so that rails cross the gap and join the two halves.

.. list-table::
   :header-rows: 1

   * - grid
     - result
   * - M8 and M9 across the core
     - stops with PDN-0179
   * - M9 across the core, rows 2 um from the SRAMs
     - builds, west and east halves apart
   * - M9 across the core, M8 over the SRAMs, rows 1 um from the SRAMs
     - builds, one piece per net

Not checked yet: the static IR drop of this grid, which decides whether the missing M8 across
the logic matters, and the strap pitch. The requirement's M8 straps across the core remain open.
