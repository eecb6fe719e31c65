ECO of the wrap rule
====================

Release 1.2 puts the wrap rule of the integer offset search (run record ``refine-wrap-rule``)
into the routed layout of release 1.1 as a functional ECO. The frozen design keeps its RTL,
scripts and sign-off configuration. ``eco/refine_wrap.patch`` carries the change to
``rtl/refine_offset_search.sv``, ``rtl/refinement.sv``, the model and the tests, and
``eco/refine_wrap.tcl`` edits the database (physical design notes, ECO). The ECO has its own
sign-off configuration, ``signoff/tarland_sync_eco.toml``.

The change
----------

Both RTLs were synthesized by the same script. ``scripts/eco_cones.py`` then compared them in
the scope ``refine.u_offset_search``, where the search keeps the index of every old score, so
that the five old score registers keep their names and their logic::

    # scope ^refine\.u_offset_search\.: 247 registers, 46 added, 29 rewired, 172 unchanged, 0 removed
    # 521 cells copied, reading 235 sources

The 46 added registers are ``score[5]`` and ``score[6]`` (S(-3) and S(+3)). The 29 rewired ones
are ``best_score``, ``offset``, ``done`` and two bits of ``choice``. The cones read 235 sources,
all of them register outputs. The ECO log of the last run::

    ECO: 65769 fill and decap cells taken out
    ECO: 0 frozen cells moved after the placement of the new cells
    ECO: 46 registers joined the chain ahead of refine.u_offset_search.magnitude\[15\]$_DFFE_PP_
    ECO: 0 frozen cells moved after repair
    ECO: 0 frozen cells moved after the placement of the repair buffers
    ECO: 301 nets lose their wires
    ECO: 0 frozen cells moved after routing
    ECO: 0 frozen cells moved after fill

Repair of the new logic found 47 setup ends, inserted 89 buffers and 17 hold buffers and sized
only new cells. The estimate after placement read +15.6 ps setup and +15.0 ps hold on the whole
design. The router ended with no violation. The new registers hang on the ``core_clk`` leaf nets
of their nearest siblings, and chain 3 grows from 1,212 to 1,258 registers, so shifting takes
46 more cycles.

Runs
----

``eco-trial-1`` had the first change, the wrap rule without the score margin. The frozen check
listed the 147 removed cells and the 46 added registers, which went into ``[frozen] except``
with their reason. ``nets_rerouted`` read 1,143 against a first target of 600. That target had
counted only the 297 nets whose wires the ECO takes out. The figure also counts every new and
every removed net (594 and 147 here, by a comparison of the two DEF files), and the router
moved only 31 nets that the ECO did not touch. The target was set again from that count.

``eco-trial-2``, the whole sign-off of the same ECO, failed two items in its first 384 s::

    FAIL  frozen   placement: 4 changes: _76908_ (was 127.98 59.67 R180, is 128.034 59.67 R180), ...
    FAIL  parasitics   SS: 106 of 50673 loaded nets have no or partial parasitics (unrouted or open?):
          _08453_, clknet_leaf_106_core_clk, ...

- The database keeps brackets in names escaped, as the netlist reader writes them, and the new
  registers had been made with bare brackets, so sign-off did not find their pins on the leaf,
  scan and data nets. The script now escapes them.
- Repair moved four frozen cells by one site although they were kept from sizing. Frozen cells
  are now locked through repair as well as through placement, and the log counts frozen cells
  out of place after every step.

The review of the wrap rule then found packets that it lost at 0 dB (design review, Wrap rule
of the integer offset search). The RTL took the score margin of -3 and +3 and the cones grew
from 477 to 521 cells. ``eco-trial-3`` ran the whole sign-off on that ECO and passed 26 checks.
It failed four:

- coverage and mutants: the extra bench of the ECO configuration read the frozen cases. Its
  runs now name ``+cases=build/eco/src/tests/cases``.
- goals: ``cells_added`` read 693 against 650, the target of the first change. The targets were
  set again from the size of the changed ECO (567 cells to add, 750 with repair, and 1,400 nets).
- record: the configuration had no row in ``runs/signoff.csv`` before its first ``--record``.

.. list-table:: ``eco-trial-3`` against release 1.1
   :header-rows: 1

   * - figure
     - release 1.1
     - ECO
   * - setup slack, func, SS
     - +20.3 ps
     - +18.2 ps
   * - hold slack, func, FF (SS)
     - +11.0 ps (+34.3 ps)
     - +11.1 ps (+34.3 ps)
   * - synthesized cells, placed cells
     - 42,118, 47,506
     - 42,208, 48,052
   * - cell area
     - 7,294 um2
     - 7,359 um2
   * - worst IR drop
     - 1.19%
     - 1.19%
   * - power, workload at TT
     - 52.5 mW
     - 52.5 mW
   * - port skew
     - 10.8 ps
     - 8.6 ps
   * - cells added, removed, resized, moved
     -
     - 693, 147, 0, 0
   * - nets rerouted
     -
     - 1,282

The release figures are in the release record of release 1.2.

Not checked
-----------

- The ECO keeps release 1.1's global route only where nets were not touched, and its overflow is
  not reported, since the incremental route gives no figure.
- Chain 3 is 46 registers longer than the others. Nothing in the specification bounds chain
  lengths, and the scan shift check flushes every chain.
- The starting utilization of the patched netlist is 52.03% (``make check-utilization
  VARIANT=eco`` in the release run). The SLVT share of the ECO is read on the routed layout
  (15.0%), since the ECO has no placement stage, so it is not comparable with the placed figure
  of release 1.1.
