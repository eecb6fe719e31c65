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
the RTL before the mend and pass on this one (testbench chapter, One-edge resets).

The RTL change goes into a new layout with the flow of release 1.4. Ports, pins, pin order and
outline are those of release 1.3, as in release 1.4. Two changes to the recovery stage came
out of the first trials of this layout (physical design notes, Post-route recovery):

- Routing left the sample port's registers at 8.6 ps of hold at FF, under the 10 ps margin,
  because their leaf clock arrives about 30 ps after the mean arrival from which the input
  budget counts. Recovery now gives each pin under 12 ps a buffer of its own in its first round
  (9 here), and the layout ends at +12.0 ps.
- A repair buffer put back within a round is timed on lumped wires until it is routed again, and
  one read a scan input 4.2 ps under its extraction. That set the floor of the whole layout's
  hold below its start, and not one cell took a smaller drive. The floors are now taken again
  before the drive changes, and 1,411 cells took 22.1 um2 less.

The trials are run ``release-1.5a`` in the run table.

We cloned the repository at commit d5d9d7e beside the locked limits, gave the clone an empty
build folder and ran ``make signoff SIGNOFF_FLAGS=--record`` there at eight threads. It rebuilt
the design from synthesis to GDS, rebuilt release 1.3's placement stage for the frozen check,
ran the whole sign-off and every project check, then built the metal-only ECO on the routed
layout and ran its sign-off, its spare check and its DEF comparison. It took 41 minutes::

    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS tarland_sync: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    FAIL: 3 faults among the arrivals, the SRAM clocks and the hold buffer counts
    check-sram-power: PASS
    SIGNOFF PASS tarland_sync_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    def_compare: PASS (8 nets changed, exactly the touched nets, no clock net)
    make signoff (base and eco):  check-clocks failed

Every check of the sign-off passed, on the release and on the ECO. Every project check passed
but ``check-clocks``, which holds the register skew and the SRAM leads to release 1.4's targets
(Clock tree, below). Both misses stand in ``signoff/pending``.

In the same clone, at commit 69b851a, which changes only the reason of the frozen check in the
sign-off configuration, ``signoff run --release`` judged both layouts against the release bars
and the renewed record, each with its own output folder at four jobs, side by side in 25
minutes::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tarland_sync: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tarland_sync_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.5 and its metal-only ECO are signed off.

Targets
-------

The targets are those of release 1.4 (run record *Release 1.4*). Release 1.4's figures are those
of its release run, ``release-1.4c``.

.. list-table::
   :header-rows: 1

   * - target
     - required
     - release 1.4
     - release 1.5
     - judged by
   * - setup at SS in func, hold at FF (and SS)
     - at least +10 ps each
     - +20.4 ps, +12.9 ps (+29.3 ps)
     - +18.1 ps, +12.0 ps (+32.5 ps)
     - sign-off ``goals``
   * - port budgets, port skew
     - every one met, at most 30 ps
     - met, 10.5 ps
     - met, 16.8 ps
     - sign-off ``slack``, ``clocks``
   * - leaf loop, setup at SS and hold at FF
     - at least +45 ps and +15 ps
     - +47.0 and +23.6 ps
     - +49.7 and +16.3 ps
     - ``make check-leaf-loop``
   * - register skew of ``core_clk`` at SS, spare registers counted
     - at most 30 ps
     - 23.5 ps
     - **32.0 ps, missed** (17.6 ps at FF; sign-off's clock skew 28.2 ps)
     - ``make check-clocks``
   * - each SRAM's lead at FF over its launching registers
     - 48 ps, or listed with the setup that limits it
     - 54.1 to 69.2 ps
     - 54.8 to 63.2 ps, **lag_ram0 35.7 ps and subcarrier_ram 47.8 ps, missed**
     - ``make check-clocks``
   * - hold buffers: all, register to register, in the fan-in of SRAM inputs
     - at most 540, 20 and 10
     - 468, 40 (missed) and 0
     - 494, 7 and 3
     - ``make check-clocks``, ``make hold-buffers``
   * - power on the workload at TT
     - at most 34.3 mW
     - 34.220 mW
     - 34.142 mW
     - sign-off ``goals``
   * - power outside the SRAMs
     - at most release 1.2's 9.755 mW
     - 9.772 mW, missed
     - 9.671 mW
     - ``make check-sram-power``
   * - each SRAM's clock-pin power
     - within 10% of 2.956 mW times its duty
     - +0.7% to +1.0%
     - +0.7% to +1.0%
     - ``make check-sram-power``
   * - cell area
     - at most 7,413 um2
     - 7,411.9 um2
     - 7,389.4 um2
     - sign-off ``goals``
   * - SLVT share of the routed layout
     - at most 6.0%
     - 4.56%
     - 2,415 of 47,717 cells, 5.06%
     - ``make check-slvt-routed``
   * - static IR drop per rail
     - at most 2%
     - 0.95% and 0.88%
     - 1.13% on VDD, 1.27% on VSS
     - sign-off ``ir``
   * - spares
     - every logic cell within 20 um of a full cluster
     - 66 clusters, 18.17 um
     - 1,188 spares and 66 ties in 66 clusters, 18.82 um
     - ``make check-spares``
   * - ports, pins, pin order, outline
     - release 1.3's
     - equal
     - equal to release 1.3's placement stage and to the pin table
     - sign-off ``frozen``, ``make check-pins``
   * - bench, coverage, mutants
     - as in release 1.4
     - pass, 99.7% and 98.8%, 26 of 30 and 20 of 20
     - pass, 99.7% and 98.8%, 26 of 30 and 20 of 20
     - sign-off ``bench``, ``coverage``, ``mutants``

Synthesis gives 42,203 cells against 42,371, and the layout has 47,717 placed cells against
47,970. The header latency is 422 cycles at worst, as before.

Power and area
--------------

``make power-breakdown`` on the sign-off run (mW, workload at TT):

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.4
     - release 1.5
   * - SRAM views
     - 3.448
     - 3.471
   * - SRAM estimate of the limits, 3 mW each
     - 21.000
     - 21.000
   * - clock tree buffers and clock gates
     - 3.062
     - 2.953
   * - registers, the spare registers included
     - 5.767
     - 5.771
   * - hold buffers
     - 0.007
     - 0.007
   * - other logic
     - 0.937
     - 0.940
   * - total (``power_mw``)
     - 34.220
     - 34.142

The clock tree has 447 buffers against 494 and draws 0.109 mW less, which brings the power
outside the SRAMs under release 1.2's figure, so ``check-sram-power`` passes. The cells come to
7,389.4 um2. Recovery took out 528 of 539 candidate hold buffers and 31 of 137 repair buffers
(2.6 um2), took 1,411 drive steps (22.1 um2) after 9,740 threshold swaps, and added 9 hold
buffers.

Clock tree
----------

``make check-clocks`` on the routed layout, with a SPEF of each corner extracted as sign-off
extracts::

    core_clk: 8599 registers (66 spare), 7 SRAMs, 447 clock tree buffers (releases 1.2 and 1.3: 425 and 386)
    corner  earliest      mean    latest      skew   mean/skew of releases 1.2 and 1.3
    slow       298.6     320.6     330.6      32.0   281.0/21.9  293.0/71.4
      core_clk register skew at SS 32.0 ps, over 30.0
    fast       164.5     174.3     182.1      17.6   150.1/15.3  162.7/46.8
      correlator.lag_ram0.macro/clk                  113.0     148.7      35.7        108.4  short by 12.3 ps with setup to spare
      header_front.subcarrier_ram.macro/clk          100.1     147.9      47.8         31.9  short by 0.2 ps with setup to spare
    hold buffers: 494, of which 3 in the fan-in of SRAM inputs (releases 1.2 and 1.3: 2154 and 451, 596 and 5; limits 540 and 10)
    FAIL: 3 faults among the arrivals, the SRAM clocks and the hold buffer counts

The other five SRAMs lead by 54.8 to 63.2 ps. The earliest registers are the four spare
registers of ``clkbuf_leaf_86`` (298.6 ps), which drives a long wire to four clusters, and those
of ``clkbuf_leaf_24`` from 300.4 ps; the latest are those of ``clkbuf_leaf_120`` and
``clkbuf_leaf_124``, up to 330.6 ps. The clock hook's log on placement parasitics::

    core_clk register skew from the tree builder: 11.5 ps at SS, 17.4 at FF
    core_clk register skew with the SRAM gates moved: 24.7 ps at SS, 17.4 at FF
    core_clk register skew after the leaf sizes: 24.7 ps at SS, 14.4 at FF
    correlator.lag_ram0.macro: 1 own buffers, SRAM clock  263.2 ps at SS,  122.6 at FF, lead  82.5 at SS,  36.3 at FF, setup 20.5 and 54.7 ps

Release 1.4's tree measured 13.4 ps once the SRAM gates had moved and 23.5 ps routed. Here
the move took the skew from 11.5 to 24.7 ps, the leaf sizes did not bring it down, and routing
added 7.3 ps. ``lag_ram0``'s gate keeps one own buffer because the enable into the gate missed
setup at SS by 30.1 ps from its branch before repair, more than the hook's repair reach of
25 ps.

Two changes to the clock hook were tried from the tree on, each through recovery and
``make check-clocks`` (runs ``clock-1.5x1`` and ``clock-1.5x2``), and neither was kept. The
setup figures below are those of ``make check-clocks``, whose extraction reads the release as
sign-off does:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - skew before routing
     - routed skew at SS
     - ``lag_ram0``, ``subcarrier_ram`` lead at FF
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
     - 52.3, 46.5 ps
     - +20.6 ps
   * - ``clock-1.5x2``
     - as x1, and the leaf sizes count the registers behind clock gates in each family
     - 20.0 ps
     - 31.3 ps
     - 50.6, 45.6 ps
     - +21.4 ps

With a reach of 35 ps, repair closed the enable miss of ``lag_ram0``'s gate and its lead came to
52.3 ps, but ``subcarrier_ram`` fell further short, and no run met the skew target, so the
release keeps the hook of release 1.4. A third trial, in which a leaf whose registers are the
earliest of its family may take a smaller size while the family gets no earlier, measured
31.8 ps before routing and was stopped there. Sign-off's ``clocks`` check passed on the release
with 28.2 ps of clock skew, 16.8 ps of port skew and a clock slew of 30.2 ps at TT. The mean
arrival that the port budgets count from is 295.4 ps at SS and 161.2 ps at FF for ``core_clk``
(integration notes, Clocks).

Hold buffers by class
---------------------

``make hold-buffers`` on the release layout, timed with sign-off's extraction in both modes at
both corners:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.4
     - release 1.5
     - cause in release 1.5
   * - in the fan-in of SRAM inputs
     - 0
     - 3
     - ``lag_ram0``'s inputs, SRAM hold time 50 ps
   * - on scan shift paths
     - 143
     - 174
     - 114 on links within one leaf, 60 on links across leaves whose capture clock is later by
       up to 40 ps
   * - at ports
     - 285
     - 310
     - inputs at their -min 0 delay, the 9 buffers that recovery added included
   * - register to register
     - 40
     - 7
     - capture clock later than launch by up to 40 ps (4) or 20 ps (3)
   * - total
     - 468
     - 494
     -

FF asks for 485 of them, SS for 19, and no scenario asks for 9 (3 at ports, 6 on scan links),
which the recovery stage kept with their reasons: a driver that would keep too little setup, or
its own hold keep of 15 ps at FF, which those paths would miss by up to 3.9 ps.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-utilization``
     - PASS, 52.02% starting utilization
   * - ``check-slvt``, ``check-slvt-routed``
     - PASS, 11.15% placed, 5.06% routed
   * - ``check-floorplan``, ``check-routed``
     - PASS, spares left out of the chains
   * - ``check-pins``
     - PASS on the placed and routed DEFs
   * - ``check-leaf-loop``
     - PASS, +49.7 ps setup at SS, +16.3 ps hold at FF
   * - ``check-clocks``
     - **FAIL**: register skew 32.0 ps at SS, ``lag_ram0`` and ``subcarrier_ram`` short of the
       48 ps lead
   * - ``check-xprop``
     - PASS
   * - ``check-idle-reads``
     - PASS, 54 runs
   * - ``check-sram-power``
     - PASS, 9.671 mW outside the SRAMs, +0.7% to +1.0% for every SRAM
   * - ``check-grid-current``, ``check-grid-drc``
     - PASS
   * - ``check-spares``
     - PASS, 18.82 um
   * - ``check-scan-shift``
     - PASS on the routed netlist
   * - ECO: ``eco``, sign-off, ``check-eco-spares``, ``check-eco-nets``
     - built, SIGNOFF PASS, PASS, PASS (run record *Metal-only ECO rehearsal*)

Spares
------

``make spare-table`` on the routed DEF of the release wrote ``runs/spare-table-1.5.txt``::

    1254 spare cells in 66 clusters, 66 clusters with every type free
    46388 logic cells, distance to the nearest full cluster: median 11.0 um, largest 18.82 um at rebuffer4406 (105.17, 90.59) to cluster c030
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
0.77 ps of the sign-off constraints, and the netlist was proven equal to the RTL. In shift mode
the slacks are shown and not compared, because the timer gives the registers behind clock gates
no clock with the scan enable held high. The views are those of the release layout, not of the
ECO variant.

What was not done
-----------------

- ``check-clocks`` fails on the register skew and on two SRAM leads (Clock tree, above, and
  ``signoff/pending``).
- The clock-hook trials ran the flow from the tree on and ``make check-clocks`` only, not the
  sign-off.
- The release run was made at commit d5d9d7e and the release bars were judged at 69b851a.
  Commit c7fe236 sets up the recovery stage's record of merged nets before its put-back, which
  only a round that puts a buffer back reaches; the release run's second round put none back.
  The recovery stage and the final report run again at commit d2db3f4 on the release run's
  routed database (``make final THREADS=8``) gave a routed DEF identical to the release's, byte
  for byte. The other later commits change documents, run records and ``signoff/pending`` only.
