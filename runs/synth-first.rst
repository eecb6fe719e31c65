First synthesis and die size
============================

The full RTL was synthesized at the slow corner (SS, 0.63 V, 100 C) against ``func.sdc`` at
909 ps, with RVT, LVT and SLVT cells, every register kept under its own name and stored with its
own polarity, and ``DFFHQx4`` barred. A second run took a copy of ``tarland_pkg.sv`` with
``LANES = 8`` under ``build/``.

.. list-table::
   :header-rows: 1

   * - lanes
     - cells
     - registers
     - cell area (Liberty)
     - SLVT share
     - estimated slack at 909 ps
   * - 16
     - 43,412
     - 8,834
     - 6,184 um2
     - 10.4%
     - +3 ps
   * - 8
     - 41,829
     - 8,691
     - 5,959 um2
     - 9.8%
     - +2 ps

Both counts lie below 50,000, and 16 lanes come nearer, so ``LANES`` stays at 16. The
specification's estimate of about 45,500 cells holds to within 5%. The latest path of the
estimate ran from the refinement's phase register into the first adder level of the correlator
(``refine.u_correlator.level1_q``); the synthesis log lines are in ``tools/logs/synth-first.txt``.

Die size
--------

``scripts/utilization.tcl`` counts every flop as the SDFH that replaces it after the floorplan
and takes the SRAMs by their LEF outlines. On the plan's 219.024 x 136.890 um die the starting
utilization came out too high, and the check failed as it should::

    cells (scan flops counted) 6828.5 um2, 8834 flops
    SRAMs 7686.8 um2
    die 219.024 x 136.890 um, aspect 1.600
    starting utilization 54.32% (target 52% +- 1)
    FAIL: starting utilization is off target

Solving 0.52 ((W - 2.16)(H - 2.16) - W H / 12) = 14,515.3 um2 with W = 1.6 H, the core on whole
rows and sites, gives a die of 223.776 x 139.860 um, 2% wider and taller than the plan::

    die 223.776 x 139.860 um, aspect 1.600
    core less keep-out 27908.4 um2
    starting utilization 52.01% (target 52% +- 1)
    PASS

.. list-table::
   :header-rows: 1

   * - die
     - starting utilization
     - check
   * - 219.024 x 136.890 um (plan)
     - 54.32%
     - fail
   * - 223.776 x 139.860 um
     - 52.01%
     - pass

The later synthesis that the placements use has 43,537 cells; the outline stays as sized. The SRAM
figures rest on the abstract, typical-only fakeram views.
