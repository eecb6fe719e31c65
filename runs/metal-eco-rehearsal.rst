Metal-only ECO rehearsal
========================

The rehearsal makes a metal-only change on the routed layout of the release with its spares, as a
late fix would be made once masks exist: a spare buffer takes half of the loads of a high-fanout
net, and a spare NAND2 clones a gate and takes half of its loads. The change is
``eco/metal_rehearsal.tcl``, applied by ``make eco`` (integration notes, Metal-only ECO), and the
result is the layout variant ``eco``, signed off by ``signoff/tarland_sync_eco.toml``.

The stage was developed on a routed layout with the spare clusters but without the rebalanced
clock tree (``make final THREADS=4``, 1,375 spares in 125 clusters, spare check PASS with every
logic cell within 14.6 um of a full cluster), in the runs described after the release run.

Release run
-----------

``make signoff`` of the release run (run ``release-1.5b``, run record *Release 1.5*, commit
88a8315) built the ECO on the routed layout of release 1.5 after the release's own sign-off and
project checks. The change took the highest-fanout net with at least 100 ps of setup slack and
the NAND2 with the most loads that has it::

    ECO: split net2411, 64 loads, 32 move
    ECO: buf4 takes spare_c048_buf4 (BUFx4_ASAP7_75t_R) at 12.5 um
    ECO: _35491_ has 13 loads and 54.9 ps of setup slack, too little
    ECO: clone _48270_ (NAND2x1_ASAP7_75t_R), 8 loads, 4 move
    ECO: nand2 takes spare_c031_nand2 (NAND2x1_ASAP7_75t_R) at 23.1 um
    ECO: 8 touched nets: spare_c048_low net2411 spare_c048_buf4_y spare_c031_low _00269_ _13030_ spare_c031_nand2_y _13164_

The router ended with no violation. Sign-off of the variant and the two checks of the stage
gave::

    SIGNOFF PASS tarland_sync_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    1254 spare cells in 66 clusters, 64 clusters with every type free
    46376 logic cells, distance to the nearest full cluster: median 11.3 um, largest 32.43 um at _76446_ (136.97, 73.58) to cluster c039
    spare check PASS
    nets: 49403 before, 49405 after, 8 changed, 8 touched
    def_compare: PASS (8 nets changed, exactly the touched nets, no clock net)

With two spares used, two clusters are no longer full, and the cells around them are up to
32.43 um from the next full one, since the clusters stand 16 um apart. The spare check gives
that distance on the ECO variant and holds no bar there; a later ECO near ``c048`` or ``c031``
takes its spares from a neighbouring cluster.

.. list-table:: The ECO against release 1.5 (sign-off of each, run ``release-1.5b``)
   :header-rows: 1

   * - figure
     - release 1.5
     - ECO
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     -
     - 0, 0, 0, 0
   * - ``nets_rerouted`` (goal: the 8 stated in the change file)
     -
     - 8
   * - setup at SS in func, hold at FF
     - +20.8 ps, +13.4 ps
     - +20.8 ps, +13.4 ps
   * - clock skew, port skew
     - 19.4 ps, 8.3 ps
     - 19.3 ps, 8.3 ps
   * - power on the workload at TT
     - 34.206 mW
     - 34.206 mW
   * - cell area
     - 7,394.1 um2
     - 7,394.1 um2
   * - free spares of ``buf4`` and ``nand2``, of every other type
     - 66, 66
     - 65, 66

The frozen check kept ``base_layers``, ``logic``, ``ports``, ``pins``, ``pin_order``, ``outline``
and ``clock_tree`` with 0 changes each, so sign-off judged the reconnected spares as a metal-only
change, and no item of the ECO went to the pending list. ``signoff run signoff/tarland_sync_eco.toml --release`` in
the same clone then gave ``SIGNOFF PASS tarland_sync_eco: 30 passed``, with its record check
passing 18 of 18 items.

``make eco-timing`` in the same clone extracted both layouts as sign-off extracts them:

.. list-table:: Touched nets before and after (``make eco-timing``, run ``release-1.5b``)
   :header-rows: 1

   * - net
     - loads
     - driver slew at SS (ps)
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``net2411`` (split net, from ``rebuffer2427``)
     - 64 / 33
     - 243.5 / 141.5
     - 193.8 / 157.6
     - 138.7 / 120.4
   * - ``spare_c048_buf4_y`` (its 32 farther loads)
     - / 32
     - / 83.1
     - / 157.6
     - / 161.3
   * - ``_13164_`` (output of the cloned ``_48270_``)
     - 8 / 4
     - 128.7 / 109.9
     - 3473.7 / 3483.9
     - 78.4 / 91.5
   * - ``spare_c031_nand2_y`` (the clone's 4 loads)
     - / 4
     - / 114.3
     - / 3462.5
     - / 97.5
   * - ``_00269_`` (clone input A, from ``request_data[31]``)
     - 2 / 3
     - 90.0 / 186.3
     - 3648.6 / 3603.5
     - 29.2 / 50.5
   * - ``_13030_`` (clone input B, from ``_48136_``)
     - 42 / 43
     - 103.6 / 128.8
     - 3158.6 / 3145.6
     - 107.0 / 110.5
   * - whole layout, func mode
     -
     -
     - 20.8 / 20.8
     - 13.4 / 13.4

The split took the slew of a 64-load net from 243.5 to 141.5 ps, and the 32 loads that moved to
the spare buffer see 83.1 ps. The loads paid 36.2 ps of setup and keep 157.6 ps. The clone took
the cloned gate's slew from 128.7 to 109.9 ps and gave its four moved loads 114.3 ps, while its
input wires raised the slew on ``_00269_`` from 90.0 to 186.3 ps, since the spare stands
23.1 um away, and on ``_13030_`` from 103.6 to 128.8 ps. The worst slacks of the layout did not
move. No clock net was touched, but the clock arrival moved by more than 0.1 ps at 826 of the
8,892 clock pins of registers and SRAMs, by 0.44 ps at most, the largest at registers of
``decoder.read_word``. Their clock wiring is unchanged (``check-eco-nets``), so we take the
change to come from the extraction of rerouted wires beside their clock nets; this was not
traced further. Sign-off's clock skew moved from 19.4 to 19.3 ps.

The first layout of release 1.5 (run ``release-1.5``, commit d5d9d7e) split ``net2410`` on
``spare_c040_buf4`` and cloned the same ``_48270_`` on ``spare_c031_nand2``, with the same
verdicts, and moved clock arrivals by up to 1.33 ps. Release 1.4's rehearsal (run
``release-1.4c``, commit 25f3413) split ``net2336`` on ``spare_c006_buf4``, whose driver slew
fell from 230.1 to 147.7 ps, and cloned ``_48652_`` on ``spare_c039_nand2``, with the same
verdicts and every clock arrival within 0.04 ps. Its first layout's rehearsal (run
``release-1.4``, commit 6d7b47e) split ``net2243`` on ``spare_c010_buf4`` and cloned the same
``_48652_`` on ``spare_c058_nand2`` (run record *Release 1.4, first layout*).

Development on release 1.3
--------------------------

Release 1.3 has no spares, so the scratch session, the splice and the comparison were first run
on its routed DEF with the two like inputs of one ``NAND2x1_ASAP7_75t_R`` swapped. Both input
nets were routed again in 12 s with 49,861 nets held as special wiring, the router ended with no
violation, and the comparison named exactly those two nets.

A second trial put 32 test clusters into the places of decap cells of that routed layout. The
router found no access to four input pins of the AOI22 and OAI22 cells, because the
wires of other nets ran over the decap sites. The spares of release 1.4 are placed before
routing and their inputs are reached by the tie nets, so their pins are free once a tie net
loses its wires, and neither rehearsal met the fault. A spare placed after routing would need
the covering nets routed again too.

First run: a target on a port path
----------------------------------

The first change took the highest-fanout signal net with no scan enable among its loads. That
was ``net1546`` (63 loads), and ``spare_c115_buf4`` at 14.7 um took its 32 farther loads. The
clone took ``_64315_`` (12 loads) on ``spare_c055_nand2`` at 10.1 um. The stage, the DEF
comparison and the spare check passed, and sign-off passed lock, placement, grid, structure,
design, frozen, lvs, equiv, crossings, parasitics and electrical. Slack failed::

    FAIL  slack        35 of 36 items passed, 800 s
            fail setup/func/SS: -0.035599 ns (at least 0), format_ready to format_port.queue[1][84]$_DFFE_PP_/D;
            32 of 18627 endpoints miss, by 0.9563 ns in all

``net1546`` is the load enable of the format output register behind ``format_ready``, a port
path with a 500 ps budget. It had +26.4 ps of setup at SS (``make eco-timing`` on that layout),
and the spare buffer and its wire added 82 ps::

    32   18.6779    0.0542    0.0509    0.9926 ^ rebuffer1562/Y (BUFx6f_ASAP7_75t_R)
    32   19.0146    0.0845    0.0817    1.0743 ^ spare_c115_buf4/Y (BUFx4_ASAP7_75t_R)
     1    0.6345    0.0222    0.0649    1.1392 ^ _68314_/Y (AO32x1_ASAP7_75t_R)

The run was stopped after the slack check, so the goals, power, DRC and the bench were not
reached. The change file now asks each target for 100 ps of setup slack at SS, by the layout
tool's placement estimate, before it takes a spare for it. That estimate read -0.4 ps on
``net1546`` against sign-off's +26.4, so it is pessimistic here, and it passed over four more
nets of 62 and 63 loads with 30.3 ps or less.

Second run: the rehearsal
-------------------------

The change file states eight touched nets. ``make eco`` took 49 s, of which 7 s were detailed
routing and 19 s the GDS merge::

    ECO: split net2243, 62 loads, 31 move
    ECO: buf4 takes spare_c010_buf4 (BUFx4_ASAP7_75t_R) at 16.3 um
    ECO: clone _48652_ (NAND2xp67_ASAP7_75t_R), 8 loads, 4 move
    ECO: nand2 takes spare_c058_nand2 (NAND2x1_ASAP7_75t_R) at 11.7 um
    ECO: 8 touched nets: spare_c010_low net2243 spare_c010_buf4_y spare_c058_low _00269_ net1185 spare_c058_nand2_y _13481_
    ECO: 49391 nets held, 8 to route

``make check-eco-nets`` found the same 118,103 components in the same places, orientations and
status, the same 351 pins, special nets, blockages and via definitions, and::

    nets: 49397 before, 49399 after, 8 changed, 8 touched
    def_compare: PASS (8 nets changed, exactly the touched nets, no clock net)

``make check-eco-spares`` marked ``spare_c010_buf4`` and ``spare_c058_nand2`` as used, found the
other 1,373 spares free, tied and where the release table has them, and passed. With the two used
spares judged as logic, the largest distance from a logic cell to a full cluster is 18.93 um.

Sign-off of the second run (``signoff run signoff/tarland_sync_eco.toml -j 4 --out
build/signoff/eco``) passed every check that had ended when this record was written, 47 minutes
in::

    PASS  frozen       7 of 7 items passed, 298 s
    PASS  equiv        6 of 6 items passed, 338 s
    PASS  lvs          7 of 7 items passed, 479 s
    PASS  slack        36 of 36 items passed, 1255 s
    PASS  routing      6 of 6 items passed, 1420 s
    PASS  ir           2 of 2 items passed, 1493 s
    PASS  clocks       16 of 16 items passed, 2067 s
    PASS  gatesim      24 of 24 items passed, 2298 s
    PASS  drc          3 of 3 items passed, 2663 s

Lock, placement, grid, size, structure, design, crossings, bench, power, parasitics,
electrical, corners, coverage, rtl, macros, constrained, exceptions and sdc passed too, and
antenna and rebuilt were not applicable. The mutants check was still running, and the
goals (``cells_added`` to ``cells_resized`` at 0, ``nets_rerouted`` at 8) and the verdict come
only at the end of the run, so neither is recorded here. The frozen check passed with
``base_layers``, ``logic`` and ``clock_tree`` kept, so sign-off judged the reconnected spares as
a metal-only change and no item went to the pending list.

Timing of the change
--------------------

``make eco-timing`` extracts both layouts as sign-off extracts them and times the functional
mode with the driver's slew at SS, the worst setup at SS and the worst hold at FF through each
touched net's driver.

.. list-table:: Touched nets before and after (``make eco-timing``, second run)
   :header-rows: 1

   * - net
     - loads
     - driver slew at SS (ps)
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``net2243`` (split net, from ``rebuffer2259``)
     - 62 / 32
     - 120.3 / 76.9
     - 203.7 / 168.0
     - 179.4 / 169.5
   * - ``spare_c010_buf4_y`` (its 31 farther loads)
     - / 31
     - / 78.8
     - / 168.0
     - / 215.3
   * - ``_13481_`` (output of the cloned ``_48652_``)
     - 8 / 4
     - 135.1 / 121.2
     - 3441.7 / 3447.2
     - 69.0 / 81.7
   * - ``spare_c058_nand2_y`` (the clone's 4 loads)
     - / 4
     - / 72.7
     - / 3470.9
     - / 70.0
   * - ``_00269_`` (clone input A, from ``request_data[31]``)
     - 2 / 3
     - 59.5 / 121.2
     - 3672.2 / 3639.5
     - 28.2 / 42.1
   * - ``net1185`` (clone input B, from ``rebuffer1201``)
     - 48 / 49
     - 101.0 / 109.1
     - 3441.7 / 3447.2
     - 127.1 / 128.4
   * - whole layout, func mode
     -
     -
     - 21.9 / 21.8
     - 11.3 / 11.3

The split is what a slew fix on a high-fanout net looks like: the driver's slew fell from 120.3
to 76.9 ps, and the moved half of the loads paid 35.7 ps of setup for the spare buffer, which stands
16.3 um from the centre of those loads, with 168 ps left. The clone took the cloned gate's slew from 135.1 to 121.2 ps, and
its long input wire raised the slew on ``_00269_`` from 59.5 to 121.2 ps. The cloned gate sits
in the register file on ``cfg_clk``, so its setup slack is counted against the 4 ns period. The
worst slacks of the layout moved by 0.1 ps at most.

The clock arrival at every one of the 8,951 clock pins of registers and SRAMs, late at SS and
early at FF, changed by 0.15 ps at most, which is the coupling of the new wires. No clock net
was touched.

Fail demonstrations
-------------------

Each check of the stage was run once on a bad input:

- The stated count. The patch session of ``make eco`` (``flow/eco_patch.tcl`` with the
  environment of the stage, writing to ``build/eco-bad/seven``) was given a copy of the change
  file that states 7 nets. It stopped with
  ``ECO: the change touches 8 nets, and its file states 7``.
- The DEF comparison, on copies of the first run's DEF with one wire segment moved by 36 nm on
  ``_00001_`` and by 48 nm on the clock net ``_09781_``
  (``make check-eco-nets ECO_COMPARE_DEF=build/eco-bad/neighbour.def``, then ``clock.def``)::

      changed net: _00001_ (NOT TOUCHED)
      FAIL: 9 nets changed, which are not exactly the 8 touched nets
      def_compare: FAIL (1 failures)

      changed net: _09781_ (NOT TOUCHED)
      FAIL: 9 nets changed, which are not exactly the 8 touched nets
      FAIL: clock net changed: _09781_
      def_compare: FAIL (2 failures)

  On the release 1.3 trial it also named ``VDD`` and ``VSS``, whose pins the test clusters had
  joined one by one, as changed nets that were not touched.
- The splice, with a net list that adds ``_00001_``, which the scratch session held::

      def_splice: _00001_ still has wires in the patched DEF
      def_splice: _00001_ was not routed
      def_splice: FAIL (2 errors)

- The router's count, on a copy of the route log whose last count reads 3: the stage's test
  ``test "$(sed -n 's/.*Number of violations = \([0-9]*\).*/\1/p' route.log | tail -n 1)" = 0``
  exits 1.

What was not checked
--------------------

- Antennas. The kit's LEFs have no antenna rules, sign-off reports antenna as not applicable,
  and the layout tool's check found nothing because it had no rule to apply. The stage makes no
  antenna check.
- The development runs' figures come from ``make eco-timing`` and from a sign-off that was
  stopped before its end. The release run's sign-off of the ECO ran to its verdict.
