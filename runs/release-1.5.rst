Release 1.5
===========

Release 1.5 mends the port flops that load from the logic behind them. A reset pin low at one
edge only releases ``port_rst_n`` at the edge at which ``rst_n`` resets the logic, so
``sync_valid``, ``format_valid``, ``reg_ack`` and ``reg_rdata`` loaded once from the state
before the reset: results and format words queued behind low readies came back after a one-edge
core reset, and a register request whose crossing ended at a one-edge cfg reset was
acknowledged, and acknowledged again after the reset while ``reg_req`` was held. These flops now
take ``rst_n`` into their input, as ``subcarrier_ready`` already did (Unit interfaces, Common
rules). The bench run ``core_reset_pulse`` and a section of the register file unit bench fail on
the RTL before the mend and pass on this one (Verification, One-edge resets).

The RTL change goes into a new layout with the flow of release 1.4. Ports, pins, pin order and
outline are those of release 1.3, as in release 1.4. The layout took three changes to the flow
(Physical design, Clock tree and Post-route recovery):

- Routing of the first trials left the sample port's registers at 8.6 ps of hold at FF, under
  the 10 ps margin, because their leaf clock arrives about 30 ps after the mean arrival from
  which the input budget counts. Recovery now gives each pin under 12 ps a buffer of its own in
  its first round.
- A repair buffer put back within a round is timed on lumped wires until it is routed again, and
  one read a scan input 4.2 ps under its extraction. That set the floor of the whole layout's
  hold below its start, and not one cell took a smaller drive. The floors are now taken again
  before the drive changes.
- The first layout missed ``check-clocks`` (First layout, below). The clock tree is now built
  without the SRAM clock gates, which the hook after the tree hangs on their branches as before.

The trials are run ``release-1.5a`` in the run table.

Release run
-----------

We cloned the repository at commit 88a8315 beside the locked limits, gave the clone an empty
build folder and ran ``make signoff SIGNOFF_FLAGS=--record`` there at eight threads. It rebuilt
the design from synthesis to GDS, rebuilt release 1.3's placement stage for the frozen check,
ran the whole sign-off and every project check, then built the metal-only ECO on the routed
layout and ran its sign-off, its spare check and its DEF comparison. It took 46 minutes::

    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS tarland_sync: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    check-sram-power: PASS
    SIGNOFF PASS tarland_sync_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    def_compare: PASS (8 nets changed, exactly the touched nets, no clock net)
    make signoff (base and eco): nothing failed

Every check of the sign-off passed, on the release and on the ECO, and every project check
passed. In the same clone ``signoff run --release`` then judged both layouts against the release
bars and the renewed record, each with its own output folder at four jobs, side by side in
25 minutes::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tarland_sync: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tarland_sync_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.5 and its metal-only ECO are signed off.

Targets
-------

The targets are those of release 1.4 (run record *Release 1.4*). Release 1.4's figures are those
of its release run, ``release-1.4c``, and the first layout's those of run ``release-1.5``.

.. list-table::
   :header-rows: 1

   * - target
     - required
     - release 1.4
     - first layout
     - release 1.5
     - judged by
   * - setup at SS in func, hold at FF (and SS)
     - at least +10 ps each
     - +20.4 ps, +12.9 ps (+29.3 ps)
     - +18.1 ps, +12.0 ps (+32.5 ps)
     - +20.8 ps, +13.4 ps (+22.9 ps)
     - sign-off ``goals``
   * - port budgets, port skew
     - every one met, at most 30 ps
     - met, 10.5 ps
     - met, 16.8 ps
     - met, 8.3 ps
     - sign-off ``slack``, ``clocks``
   * - leaf loop, setup at SS and hold at FF
     - at least +45 ps and +15 ps
     - +47.0 and +23.6 ps
     - +49.7 and +16.3 ps
     - +48.0 and +23.0 ps
     - ``make check-leaf-loop``
   * - register skew of ``core_clk`` at SS, spare registers counted
     - at most 30 ps
     - 23.5 ps
     - 32.0 ps, missed
     - 23.5 ps (17.6 ps at FF; sign-off's clock skew 19.4 ps)
     - ``make check-clocks``
   * - each SRAM's lead at FF over its launching registers
     - 48 ps, or listed with the setup that limits it
     - 54.1 to 69.2 ps
     - 35.7 to 63.2 ps, two missed
     - 49.1 to 75.4 ps
     - ``make check-clocks``
   * - hold buffers: all, register to register, in the fan-in of SRAM inputs
     - at most 540, 20 and 10
     - 468, 40 (missed) and 0
     - 494, 7 and 3
     - 490, 3 and 0
     - ``make check-clocks``, ``make hold-buffers``
   * - power on the workload at TT
     - at most 34.3 mW
     - 34.220 mW
     - 34.142 mW
     - 34.206 mW
     - sign-off ``goals``
   * - power outside the SRAMs
     - at most release 1.2's 9.755 mW
     - 9.772 mW, missed
     - 9.671 mW
     - 9.734 mW
     - ``make check-sram-power``
   * - each SRAM's clock-pin power
     - within 10% of 2.956 mW times its duty
     - +0.7% to +1.0%
     - +0.7% to +1.0%
     - +0.7% to +1.0%
     - ``make check-sram-power``
   * - cell area
     - at most 7,413 um2
     - 7,411.9 um2
     - 7,389.4 um2
     - 7,394.1 um2
     - sign-off ``goals``
   * - SLVT share of the routed layout
     - at most 6.0%
     - 4.56%
     - 5.06%
     - 2,237 of 47,703 cells, 4.69%
     - ``make check-slvt-routed``
   * - static IR drop per rail
     - at most 2%
     - 0.95% and 0.88%
     - 1.13% and 1.27%
     - 0.79% on VDD, 1.18% on VSS
     - sign-off ``ir``
   * - spares
     - every logic cell within 20 um of a full cluster
     - 66 clusters, 18.17 um
     - 66 clusters, 18.82 um
     - 1,188 spares and 66 ties in 66 clusters, 18.60 um
     - ``make check-spares``
   * - ports, pins, pin order, outline
     - release 1.3's
     - equal
     - equal
     - equal to release 1.3's placement stage and to the pin table
     - sign-off ``frozen``, ``make check-pins``
   * - bench, coverage, mutants
     - as in release 1.4
     - pass, 99.7% and 98.8%, 26 of 30 and 20 of 20
     - the same
     - pass, 99.7% and 98.8%, 26 of 30 and 20 of 20
     - sign-off ``bench``, ``coverage``, ``mutants``

Synthesis gives 42,203 cells against release 1.4's 42,371, and the layout has 47,703 placed
cells against 47,970. The header latency is 422 cycles at worst, as before.

First layout
------------

The first layout (commit d5d9d7e, run ``release-1.5``) hung the SRAM clock gates on the tree
and moved them to their branches afterwards, as release 1.4 did. Its ``make signoff`` in a clean
clone gave SIGNOFF PASS for the layout and for its ECO, ``signoff run --release`` passed on both
at commit 69b851a, and ``make views views-check`` passed, but ``check-clocks`` failed::

    slow       298.6     320.6     330.6      32.0   281.0/21.9  293.0/71.4
      core_clk register skew at SS 32.0 ps, over 30.0
      correlator.lag_ram0.macro/clk                  113.0     148.7      35.7        108.4  short by 12.3 ps with setup to spare
      header_front.subcarrier_ram.macro/clk          100.1     147.9      47.8         31.9  short by 0.2 ps with setup to spare
    FAIL: 3 faults among the arrivals, the SRAM clocks and the hold buffer counts

On placement parasitics its tree measured 11.5 ps from the tree builder and 24.7 ps once the
gates had left their leaves: each leaf that lost a gate made the registers behind it early.
Release 1.4's tree had measured 13.4 ps after the same step. ``lag_ram0``'s gate took an
own buffer for a setup miss of 30.1 ps of its enable before repair. Three changes to the clock
hook were tried from the tree on, each through recovery and ``make check-clocks``, whose
extraction reads the layout as sign-off does:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - skew before routing
     - routed skew at SS
     - lowest SRAM leads at FF
     - setup at SS
   * - ``release-1.5``
     -
     - 24.7 ps
     - 32.0 ps
     - 35.7, 47.8 ps
     - +18.1 ps
   * - ``clock-1.5x1``
     - repair reach of the SRAM gates' own buffers 35 ps
     - 24.7 ps
     - 31.8 ps
     - 46.5, 52.3 ps
     - +20.6 ps
   * - ``clock-1.5x2``
     - as x1, and the leaf sizes count the registers behind clock gates in each family
     - 20.0 ps
     - 31.3 ps
     - 45.6, 50.6 ps
     - +21.4 ps
   * - ``clock-1.5x3``
     - the tree built without the SRAM gates, each gate with a ``BUFx16f`` to its SRAM
     - 11.4 ps
     - 23.5 ps
     - 49.1, 51.4 ps
     - +20.8 ps

A fourth trial, in which a leaf whose registers are the earliest of its family may take a
smaller size while the family gets no earlier, measured 31.8 ps before routing and was stopped
there. The third change is the release's. The tree builder no longer drives the wire from a gate
to its SRAM, so the hook before the tree gives each gate the buffer that the builder gave it
(``BUFx16f`` or ``BUFx24`` on the first layout). Without it, the gates drove their SRAMs straight
and the SRAM clocks came about 100 ps later at SS, which left leads of 26 to 40 ps at FF before
own buffers.

Power and area
--------------

``make power-breakdown`` on the sign-off run (mW, workload at TT):

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.4
     - first layout
     - release 1.5
   * - SRAM views
     - 3.448
     - 3.471
     - 3.472
   * - SRAM estimate of the limits, 3 mW each
     - 21.000
     - 21.000
     - 21.000
   * - clock tree buffers and clock gates
     - 3.062
     - 2.953
     - 3.016
   * - registers, the spare registers included
     - 5.767
     - 5.771
     - 5.772
   * - hold buffers
     - 0.007
     - 0.007
     - 0.007
   * - other logic
     - 0.937
     - 0.940
     - 0.938
   * - total (``power_mw``)
     - 34.220
     - 34.142
     - 34.206

The clock tree has 456 buffers against release 1.4's 494 and draws 0.046 mW less, which keeps
the power outside the SRAMs under release 1.2's figure. The cells come to 7,394.1 um2. Recovery
took out 813 of 929 candidate hold buffers and 52 of 99 repair buffers (4.2 um2), took 1,355
drive steps (20.9 um2) after 12,010 threshold swaps, found no pin to buffer for hold, and ended
after one round.

Clock tree
----------

``make check-clocks`` on the routed layout, with a SPEF of each corner extracted as sign-off
extracts::

    core_clk: 8599 registers (66 spare), 7 SRAMs, 456 clock tree buffers (releases 1.2 and 1.3: 425 and 386)
    corner  earliest      mean    latest      skew   mean/skew of releases 1.2 and 1.3
    slow       326.0     337.4     349.5      23.5   281.0/21.9  293.0/71.4
    fast       176.2     185.1     193.8      17.6   150.1/15.3  162.7/46.8
      SRAM clock pin, early arrivals at FF         arrival    launch      lead  setup at SS
      capture_store.capture_ram0.macro/clk            84.2     158.1      74.0        107.2
      capture_store.capture_ram1.macro/clk            82.8     158.2      75.4         84.6
      correlator.lag_ram0.macro/clk                  107.8     159.3      51.4         58.8
      correlator.lag_ram1.macro/clk                  105.7     159.0      53.3         34.4
      decoder.llr_ram0.macro/clk                      83.4     156.6      73.2         32.0
      decoder.llr_ram1.macro/clk                      87.4     155.6      68.2        161.8
      header_front.subcarrier_ram.macro/clk          110.3     159.4      49.1         29.2
    hold buffers: 490, of which 0 in the fan-in of SRAM inputs (releases 1.2 and 1.3: 2154 and 451, 596 and 5; limits 540 and 10)
    PASS

``lag_ram0``, ``lag_ram1`` and ``subcarrier_ram`` each keep one own buffer, for setup misses of
35.3, 25.9 and 22.6 ps before repair from their branches. The mean arrival at the registers is 14.4 ps
later at SS than release 1.4's, with 456 tree buffers against 494. Sign-off's ``clocks`` check passed with 19.4 ps of clock skew, 8.3 ps of port skew and a
clock slew of 30.8 ps at TT. The mean arrival that the port budgets count from is 311.4 ps at SS
and 171.6 ps at FF for ``core_clk`` (Integration notes, Clocks).

Hold buffers by class
---------------------

``make hold-buffers`` on the release layout, timed with sign-off's extraction in both modes at
both corners:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.4
     - first layout
     - release 1.5
     - cause in release 1.5
   * - in the fan-in of SRAM inputs
     - 0
     - 3
     - 0
     -
   * - on scan shift paths
     - 143
     - 174
     - 155
     - 100 on links within one leaf, 55 on links across leaves whose capture clock is later by
       up to 40 ps
   * - at ports
     - 285
     - 310
     - 332
     - inputs at their -min 0 delay
   * - register to register
     - 40
     - 7
     - 3
     - capture clock later than launch by up to 20 ps
   * - total
     - 468
     - 494
     - 490
     -

FF asks for 471 of them, SS for 7, and no scenario asks for 19 (13 at ports, 5 on scan links,
1 between registers), which the recovery stage kept with their reasons: a driver or a load that
would keep too little setup or hold, or its own hold keep of 15 ps at FF, which those paths would
miss by up to 8.9 ps.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-utilization``
     - PASS, 52.02% starting utilization
   * - ``check-slvt``, ``check-slvt-routed``
     - PASS, 11.15% placed, 4.69% routed
   * - ``check-floorplan``, ``check-routed``
     - PASS, spares left out of the chains
   * - ``check-pins``
     - PASS on the placed and routed DEFs
   * - ``check-leaf-loop``
     - PASS, +48.0 ps setup at SS, +23.0 ps hold at FF
   * - ``check-clocks``
     - PASS
   * - ``check-xprop``
     - PASS
   * - ``check-idle-reads``
     - PASS, 54 runs
   * - ``check-sram-power``
     - PASS, 9.734 mW outside the SRAMs, +0.7% to +1.0% for every SRAM
   * - ``check-grid-current``, ``check-grid-drc``
     - PASS
   * - ``check-spares``
     - PASS, 18.60 um
   * - ``check-scan-shift``
     - PASS on the routed netlist
   * - ECO: ``eco``, sign-off, ``check-eco-spares``, ``check-eco-nets``
     - built, SIGNOFF PASS, PASS, PASS (run record *Metal-only ECO rehearsal*)

Spares
------

``make spare-table`` on the routed DEF of the release wrote ``runs/spare-table-1.5.txt``, the
same table as the first layout's, since the spares are placed before the tree::

    1254 spare cells in 66 clusters, 66 clusters with every type free
    46374 logic cells, distance to the nearest full cluster: median 11.0 um, largest 18.60 um at rebuffer3562 (105.44, 90.59) to cluster c039
    every logic cell within 20 um of a full cluster
    spare check PASS

Hand-off views
--------------

``make views views-check`` built the hand-off views from the release layout and read each one
back (run record ``views-readback`` describes the checks)::

    PASS: 30 figures within 3 ps, hold within -3 to +15 ps
    PASS: 30 figures within 3 ps, hold within -3 to +15 ps
    PASS: SS capacitance of every group and resistance within 1.0% of sign-off's extraction
    PASS: FF capacitance of every group and resistance within 1.0% of sign-off's extraction
    PASS: every compared slack within 5.0 ps of sign-off
    views-check: nothing failed

The GDS and LEF checks passed, both sets of hand-off constraints gave every port slack within
2.14 ps of the sign-off constraints, and the netlist was proven equal to the RTL. In shift mode
the slacks are shown and not compared, because the timer gives the registers behind clock gates
no clock with the scan enable held high. The views are those of the release layout, not of the
ECO variant. The first layout's views passed the same checks.

What was not done
-----------------

- The clock-hook trials ran the flow from the tree on and ``make check-clocks`` only, not the
  sign-off; the release run then ran the third from a clean checkout.
- The release run was made at commit 88a8315. Later commits change documents, run records and
  ``signoff/pending`` only.
