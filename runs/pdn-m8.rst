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

M8 straps over rails of their own net
-------------------------------------

The last M8 grid left to try puts each strap straight over a rail of its own net, so that the
only stacks that meet it are its own net's. The run ``pdn-m8-own-net`` rebuilt the grid on the
placed database of ``base`` (commit 62bab8f) with these straps added to the committed grid:

- VDD straps centred on the VDD rails at y = 1.35 + 10.8k um and VSS straps on the VSS rails at
  y = 6.48 + 10.8k um. The pitch of 10.8 um is 40 rows, so every strap of a net lies over a rail
  of that net.
- 0.288 um wide. A strap edge is then 0.106 um from the 0.04 um tall M8 pads of the stacks on the
  two neighbouring rails, well above the 0.04 um that the technology LEF asks.
- Connects from M2 to M8 and from M8 to M9, both with cuts 0.114 um apart, beside the existing
  M2 to M9 stacks.

The grid builder finished without an error, but the grid is in pieces. Its report of failed vias
and the grid check read::

    345 violation type: Obstructed - core - M2 -> M9
     29 violation type: Obstructed - core - M2 -> M8
        bbox = (95.3640, 12.1410) - (167.8140, 12.1590)
    [ERROR PSM-0069] Check connectivity failed on VDD.
    [ERROR PSM-0069] Check connectivity failed on VSS.

Every rail beneath a strap lost all its stacks, so 14 pieces of VDD (1,087 cells) and 15 of VSS
(1,326 cells) have no path to the M9 straps. The builder drops a stack whenever a strap lies on
a layer that the stack passes, whatever the strap's net, so each of the 345 stacks from such a
rail to the M9 strap of its net was dropped. The only other way into the rail is a via from M2
to M8, and because the two run parallel the builder sizes that via to their whole overlap, which
is the full row segment (72.45 um x 0.018 um for the rail at y 12.15 um between the capture column
and the keep-out). All 29 such vias were refused. The variants behave the same way:

- At 0.12 um, the least that M8 longer than 1.8 um may be, the strap still covers its own rail,
  and the failures are the same.
- At 5.4 um per net the losses double.
- Without the M2 to M8 connect the builder stops with PDN-0179 (80 channels), as in the first
  attempt.

Drawing the straps by script behind the builder would not give a clean grid either. The flow's
KLayout deck, which the sign-off DRC runs, asks 1 um between an M8 edge of 1 um or longer and
any other M8 shape (M8.S.8). Every rail has a stack with a 0.396 x 0.04 um M8 pad at each M9
strap of its net, and the nearest pads lie 0.106 um (other net) and 0.376 um (same net) from a
strap's edge. We drew two straps into a 24 x 11 um window at the south-west corner of the placed
layout, with its stack pads, and ran the deck's M8 rules on it. They gave 18 M8.S.8 markers, 7
M8.S.7 and 4 M8.S.6 at the rail stacks, and 6 M8.S.1 where the straps crossed the stacks on
``lag_ram0``'s pins. The same window without the straps has no M8 spacing marker. The width
markers on the stack pads (M8.W.2, M8.W.3) come with or without the straps. To keep 1 um clear,
a strap would have to take the stacks off the four rails on either side of it, which would then
have none at all.

An M8 strap over the rows and the stacks from the rails to M9 therefore exclude each other at a
rail pitch of 0.27 um, in the builder because no stack may pass a strap, and in the deck because
a long M8 strap needs 1 um of clear M8 around it. M8 could carry power only if the rail stacks
ended below it, for example on M7 straps that M8 joins to M9, and those would take M7 tracks from
the signals. The grid stays on M9 alone.

.. list-table::
   :header-rows: 1

   * - grid on the placed ``base`` database
     - failed core stacks
     - pieces cut off (VDD, VSS)
     - cells cut off (VDD, VSS)
     - worst drop (VDD, VSS)
   * - M9 alone, as committed
     - none
     - none
     - none
     - 1.30%, 1.12% (layout ``grid``)
   * - own-net M8, 0.288 um at 10.8 um
     - 345 to M9, 29 to M8
     - 14, 15
     - 1,087, 1,326
     - not measured
   * - own-net M8, 0.12 um at 10.8 um
     - 345 to M9, 29 to M8
     - 14, 15
     - 1,087, 1,326
     - not measured
   * - own-net M8, 0.288 um at 5.4 um
     - 689 to M9, 57 to M8
     - 28, 29
     - 2,095, 2,501
     - not measured
   * - own-net M8, 0.288 um at 10.8 um, no M2 to M8 connect
     - stops with PDN-0179
     -
     -
     - not measured

The 8 stacks on the pins of ``capture_ram0`` and ``capture_ram1`` that the grid record lists
fail in every row, the committed grid included. No variant gave a connected grid, so none was
routed, and neither IR drop, timing nor the sign-off's own DRC was run on them. The deck's M8
rules ran on the one window only. The tool lines are in ``tools/logs/pdn-m8.txt``.
