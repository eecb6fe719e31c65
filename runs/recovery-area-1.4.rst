Recovery of cell area on release 1.4's layout
=============================================

Release 1.4's second layout (run ``release-1.4b``, commit ba97dbf) missed its cell-area goal at
7,422.9 um2 against 7,250 um2 plus the spare plan's 163 um2, 7,413 um2 (run record *Release
1.4, second layout*). Timing repair had left 24.5 um2 more logic
on the second placement than on the first. The recovery stage after routing (physical design
notes, Post-route recovery) took one drive step a cell and never touched the buffers that repair
had added before the tree and at global routing (``rebuffer*``), many of which the routed layout
no longer needs. These runs widened the stage on the same routed database. The function, the
floorplan, the spare plan and the clock tree did not change, and the flow up to routing is the
same in every run (it repeats exactly at eight threads).

Every run below rebuilt the recovery stage with ``make final THREADS=8`` in a working checkout
and judged the final layout with ``signoff run signoff/tarland_sync.toml --only
timing,power,...`` at eight jobs. Cell areas are of the cells outside fill, decap and taps, as
sign-off's goal counts them.

Runs
----

``e1``: repair buffers out, up to three drive steps
    Each ``rebuffer*`` buffer came out where its driver and loads kept the setup keep and 15 ps
    more at SS and its loads the hold keep at FF, and each candidate took up to three drive
    steps, one a pass. Cell area 7,411.3 um2, but the first round's extraction found setup at
    -127.7 ps: a removed buffer had merged a tree of the reset enable, an ``INVx5`` that then
    drove 130 loads, which the edit had timed as met. The next round undid 779 changes, and
    sign-off's ``electrical`` check failed on 355 pins over the kit's slew limit (worst 377 ps).

``e1b``: only nets of up to 12 loads merged (commit ee4aca5)
    80 of 137 repair buffers came out (6.4 um2) and 1,443 drive steps were taken (23.7 um2).
    The first round's extraction found setup at -53.7 ps at SS, and the next round undid 273
    changes. The final layout kept +22.4 ps of setup at SS, 471 hold buffers and 7,411.5 um2 of
    cells. Sign-off's slack, corners, power and parasitics checks passed, but ``electrical``
    failed on 17 pins over 320 ps of slew, the worst ``_61662_/B1`` at 321.6 ps on ``net1384``,
    whose driver ``rebuffer1400`` the three passes had taken from ``INVx3`` to ``INVx1``. The
    stage had timed every such pin at or under 320 ps.

``slew-margin``: 20 ps of slew margin (commit 88f11e7)
    Every change must keep the pins of its cell's nets under 300 ps of slew or no worse than
    they were, and each later round undoes a change or puts back a buffer whose nets then go
    over 320 ps on the new extraction. The first round took 80 repair buffers (6.4 um2) and
    1,420 drive steps (23.3 um2). Its extraction again found -53.8 ps at SS. The paths under
    10 ps, 64 endpoints, ran through four nets, each a register output from which a repair
    buffer had come out: the buffer had kept a scan input far away (``correlator.history_word[66]``
    at 82 um from ``header_front.combiner.imag_real_low[9]``) off the functional net. Timed
    in the edit session, the merged net ``_07486_`` kept its 1.5 fF of extracted wire and gained
    none, so the register output drove 4.6 fF at 85 ps of slew; extracted again it drove
    20.3 fF at 319 ps. The spans of the merged nets of the 80 removed buffers reach 5 to 234 um,
    most over 40 um. The run stopped in the second round's edit on a cell that had taken a
    higher threshold and was then removed as a repair buffer, which the new slew judgement looked
    up.

``wire-lump``: merged nets timed with both wires (commit 25f3413)
    A net that gains a removed buffer's loads is timed as one lump of its own extracted wire and
    the buffer's output wire, set as a net load that the timer puts before the net's
    parasitics, until the next round extracts it; a buffer put back in the same round returns
    both nets to their extracted wires. A removed cell leaves the list of changes. The first
    round took 1,062 of 1,173 candidate hold buffers, 70 of 137 repair buffers (5.7 um2) and
    1,426 drive steps (23.5 um2) after 12,557 threshold swaps, and routed 2,896 nets again. The
    second round found +20.2 ps of setup at SS and +13.5 ps of hold at FF, and nothing to undo
    or put back. The cells come to 7,411.9 um2. Sign-off's placement, electrical, parasitics,
    slack, corners and power checks passed (run ``val`` of the working checkout). The release run
    at the same commit (run ``release-1.4c``, run record *Release 1.4*) repeated the stage to
    the figure and signed off with the goal met.

.. list-table::
   :header-rows: 1

   * - run
     - repair buffers out
     - drive steps
     - first round's setup at SS
     - changes undone
     - cell area, um2
     - sign-off ``electrical``
   * - ``release-1.4b``
     - none
     - one a cell
     -
     -
     - 7,422.9
     - pass
   * - ``e1``
     - not counted
     - up to three
     - -127.7 ps
     - 779
     - 7,411.3
     - fail, 355 pins
   * - ``e1b``
     - 80
     - 1,443
     - -53.7 ps
     - 273
     - 7,411.5
     - fail, 17 pins
   * - ``slew-margin``
     - 80
     - 1,420
     - -53.8 ps
     - stopped
     -
     - not run
   * - ``wire-lump``
     - 70
     - 1,426
     - +20.2 ps
     - 0
     - 7,411.9
     - pass

What is left
------------

- The goal of 7,413 um2 is met with 1.1 um2 to spare, 0.015% of the cells. A later change that
  adds cells before routing can miss it again.
- The slew margin of 20 ps rests on one pin that came out 1.6 ps over the stage's own figure;
  no spread of the difference between the stage's slews and sign-off's was measured.
- The repair buffers that stay were kept because their merged nets would miss a keep or the slew
  limit; their reasons are not listed as those of the hold buffers are.
