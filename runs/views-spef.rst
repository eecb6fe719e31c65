Hand-off SPEF from sign-off's extraction
========================================

Release 1.1 passed sign-off, but its ``make views-check`` failed ``views-netlist``. The netlist
timed flat with the hand-off SPEF read func setup at SS 5.1 ps below sign-off (15.1 against
20.3 ps, on the same path through the correlator's adder chain), over the check's 5 ps. The SPEF
held 49.80 pF of net capacitance against 45.48 pF in sign-off's extraction of the same layout.

We kept the tolerance and the release layout, and changed where the SPEF comes from. This run
(``views-spef``) rebuilt the views of the release database and read them back at four threads.

Cause
-----

Both SPEF files come from the same routed layout and the same rules file
(``rcx_patterns.rules``), which holds one model, so each flow writes equal files at SS and FF.
The difference lies in the extraction engine. The hand-off SPEF came from the layout tool's own
``extract_parasitics``. Sign-off reads the routed DEF into OpenROAD, sets the platform's via
resistances on the cut layers and extracts with OpenROAD's engine.

- The layout tool gave 49.80 pF both from its database and from the routed DEF that sign-off
  reads, so the input was not the cause.
- OpenROAD on that DEF, with the via resistances of the platform's ``setRC.tcl``, wrote a file
  equal to sign-off's ``SS.spef`` line for line, apart from the date.
- The layout tool kept less of the capacitance as coupling (37.53 pF to ground and 12.27 pF
  coupled, against 23.24 and 22.24 pF in sign-off's file). Giving it sign-off's coupling
  threshold of 0.1 fF, or a shorter or longer reach for coupling, changed the total by 0.01%
  at most.
- The excess was largest on short nets and on the low layers, and nil on M7 (table below). That
  points at the capacitance to the layers above and below a wire. With the surroundings cut to
  one layer the total came to +2.8%, with none to -9.9%, and with five or eight layers, as by
  default, to +9.5%. Its older extraction engines gave +6.1%. No
  setting of the layout tool's extraction matched sign-off's totals and groups together (the
  tool notes list the settings tried).
- The layout tool guesses via resistance from the via sizes, because the technology LEF has
  none. Its sum of resistors was 1.9% below sign-off's. OpenROAD without the platform's values
  treats every via as a short and halves that sum (7,235 against 15,003 kohm).

The release's SPEF against sign-off's parasitics file, as ``scripts/spef_compare.py`` reads
them::

    SS release 1.1: parasitics of the view against sign-off's extraction
    group                      nets  sign-off pF   view pF     diff
    all nets                  50222       45.481    49.800   +9.50%
    clock                       467        1.688     1.931  +14.39%
    signal, under 10 um       42631       13.005    14.996  +15.31%
    signal, 10 to 50 um        6150       20.953    22.570   +7.72%
    signal, 50 um and over      974        9.834    10.303   +4.77%
    mostly on M2              17755        5.144     6.196  +20.46%
    mostly on M3              23114       12.533    14.161  +12.99%
    mostly on M4               5993       11.899    12.935   +8.71%
    mostly on M5               1833        5.953     6.430   +8.01%
    mostly on M6               1201        7.928     8.057   +1.63%
    mostly on M7                326        2.023     2.020   -0.17%
    resistors, sum (kohm)                15003.0   14718.2   -1.90%
    per net: median ratio 1.1570, largest difference +2.688 fF on _11367_

The release's FF file gave the same figures against sign-off's ``FF.spef``.

Fix
---

- ``scripts/spef_view.tcl`` extracts each corner in its own OpenROAD session from the routed DEF.
  It sources the platform's ``setRC.tcl`` for the via resistances, stops if a cut layer from V1
  to V8 is left without one, and extracts with the platform's rules.
- ``flow/views.tcl`` reads that SPEF for the timing model in place of its own extraction, so the
  Liberty models are written from the same parasitics as the hand-off SPEF. ``write_views`` no
  longer passes the rules file.
- ``views-liberty`` times the layout with the hand-off SPEF of its corner, the one each model
  was written from. With the layout build's own SPEF as reference, the new SS model read up to
  4.5 ps faster than the layout (``format_data[0]`` clock-to-output) and 6 of 30 figures failed,
  which measured the two extractions and not the model.
- A new check, ``views-spef``, holds each corner's SPEF to sign-off's parasitics file of the same
  layout. The capacitance of every group of nets and the sum of resistors must agree within 1%.
  It failed on the release's SPEF (ten groups and the resistors), on an OpenROAD extraction
  without via resistances (resistors -51.77%), and on a missing file.

``tools/tools.mk`` is an input of the synthesis and floorplan stamps, so the change to
``write_views`` made ``make final`` run again. The rebuild at four threads gave a synthesized
netlist, final database, DEF and netlist byte for byte equal to the release's. The GDS differs
only in the time stamps of its library and structure records. Sign-off's slack check on it gave
setup +20.262 ps and hold +10.982 ps, as at the release.

Results
-------

``make views views-check THREADS=4`` on the rebuilt release layout ended with::

    SS: parasitics of the view against sign-off's extraction
    all nets                  50222       45.481    45.481   +0.00%
    resistors, sum (kohm)                15003.0   15003.0   +0.00%
    PASS: SS capacitance of every group and resistance within 1.0% of sign-off's extraction
    PASS: FF capacitance of every group and resistance within 1.0% of sign-off's extraction
    mode   corner check   sign-off     views    diff
    func   SS     setup       20.3      20.3    -0.0
    func   SS     hold        34.3      34.3    -0.0
    func   FF     setup      189.5     189.4    -0.0
    func   FF     hold        11.0      11.0    -0.0
    PASS: every compared slack within 5.0 ps of sign-off
    views-check: nothing failed

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``runs/release-1.1.rst``)
     - views-spef
   * - net capacitance at SS and at FF, view against sign-off
     - 49.80 against 45.48 pF, +9.50%
     - 45.48 against 45.48 pF, +0.00%
   * - nets mostly on M2, view against sign-off
     - +20.46%
     - +0.00%
   * - sum of resistors, view against sign-off
     - -1.90%
     - +0.00%
   * - func setup at SS, netlist with SPEF / sign-off
     - 15.1 / 20.3 ps (fail)
     - 20.3 / 20.3 ps
   * - func hold at FF, netlist with SPEF / sign-off
     - 10.9 / 11.0 ps
     - 11.0 / 11.0 ps
   * - Liberty at SS, largest setup or clock-to-output difference, largest hold excess
     - 0.6 ps, +7.5 ps
     - 0.7 ps, +6.8 ps
   * - views-check
     - views-netlist failed
     - nothing failed

Not checked
-----------

- ASAP7 has one set of extraction rules, so neither flow extracts a slow or fast RC corner. The
  SS and FF files are the same, as sign-off's are.
- ``views-spef`` compares net totals and the sum of resistors, not each coupling pair. The files
  were equal line for line on this layout.
- Shift mode is still shown and not compared in ``views-netlist``, for the reason given in
  ``runs/release-1.1.rst``.
- ``check-leaf-loop`` and ``check-clocks`` still time the layout with the layout build's own
  SPEF, so their figures carry its extra capacitance. We ran the leaf-loop script once by hand
  with the hand-off SPEF. It gave setup into the loop at SS +112.0 ps and hold out of it at FF
  +17.8 ps, against +103.7 and +18.6 ps in the release's check, so that check reads hold 0.8 ps
  optimistic there. ``check-clocks`` was not run with the new SPEF. Sign-off's own slack check
  covers both loops with its extraction and passed.
- The per-port shares in the integration notes come from run ``views-readback`` and were not
  tabulated again from the new models. No chip top read the new views.
