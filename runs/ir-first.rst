First IR analysis
=================

The first routed layout was taken through the flow's final report, which first stopped because
the platform gives M8 and M9 no resistance (PSM-0021). With the extraction rules' values set in
``flow/pre_final_report.tcl`` it ran. A separate analysis of the same layout at the typical
corner found 156 mW, a worst VDD of 660 mV against 700 mV (a drop of 40 mV, 5.7%) and a mean
drop of 1.8 mV. It also warned that the via stacks reach only part of the M4 supply pins of all
seven SRAMs, 31% of ``capture_ram0``'s for instance. The lines are in ``tools/logs/ir-first.txt``.

The power comes from the timer's default activity, not from the workload, and is about twice
the 70 mW that the plan assumed. The grid was fed at every point of its M9 straps.

Of 126,431 supply pins on VDD, 3,321 sit below 98% of the supply. They gather in the
cross-correlator east of the capture column (x 90 to 130 um, y 10 to 40 um) and along the rows
just above the PLL keep-out (x 140 to 180 um, y 40 to 60 um). The single worst pin is
``subcarrier_ram``'s, whose M4 supply pins the via stacks reach over only part of their length.

.. list-table::
   :header-rows: 1

   * - grid
     - worst drop, VDD
     - mean drop
   * - M1 and M2 rails, M9 straps at 10.8 um, M8 over the SRAMs
     - 40 mV (5.7%)
     - 1.8 mV (0.26%)

The limit is 2% per rail. Not yet done: sign-off's own IR check with the workload's activity
and the block's real feed points under ``[power] sources``, and the strap pitch that follows.
Denser M9 straps, M8 across the core (refused by the grid builder, see the power grid record)
and more via stacks on the SRAM pins are the candidates.
