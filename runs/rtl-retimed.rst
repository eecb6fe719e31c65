CORDIC registers in the RTL comparison
======================================

The first sign-off compared the final netlist with the RTL register by register and found 440
registers of ``refine.u_cordic`` differing, so they had been listed under ``[[retimed]]``. The
cause was in how the RTL was read, not in the netlist: the RTL comparison reads the RTL as Yosys
does, and Yosys sign-extended a bit-select of a signed function argument in the CORDIC's
rounding, where the language (and the simulator and synthesis) zero-extend it. The CORDIC now
picks that bit with a mask and widens it by concatenation.

With the ``[[retimed]]`` entry taken out of a copy of the configuration, the rtl check was run
alone on the layout of the clean-checkout sign-off (commit 7ec4f04) and on the first routed
layout::

    PASS  rtl          7 of 7 items passed, 649 s
    note: not a full proof: 402 of 27717 compare points rest on 20000 random cycles

.. list-table::
   :header-rows: 1

   * - configuration
     - rtl check
   * - with ``refine.u_cordic.*`` under ``[[retimed]]``
     - pass
   * - without it
     - pass, 402 points on random cycles

The entry is removed. The rest of the sign-off was not run again for this change, which touches
only the rtl check.
