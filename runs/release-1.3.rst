Release 1.3
===========

Release 1.3 is a new layout of release 1.2's function. Each SRAM is clocked through the clock
gate of its wrapper, enabled by the wrapper's own enable, because the SRAM views charge every
clock edge whether the SRAM is accessed or not (``runs/power-breakdown.rst``). The layout places
its pins from release 1.2's pin table, hangs each SRAM's gate on the clock tree level that gives
the SRAM its lead over its own launching registers, takes the scan chains leaf by leaf after the
tree, and recovers hold buffers, drive and threshold after routing
(``runs/layout-1.3.rst``, ``runs/post-route-recovery.rst``). Ports, pins, pin order and outline
are those of release 1.2, so the block drops into the chip top in its place.

We cloned the repository at commit 6a966e1 beside the locked limits, gave the clone an empty
build folder and ran ``make signoff SIGNOFF_FLAGS=--record`` there. It rebuilt the design from
synthesis to GDS, rebuilt release 1.2's placement stage from commit fe3ec88 for the frozen check,
and ran the whole sign-off and every project check, at eight threads in 43 minutes::

    SIGNOFF PASS tarland_sync: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    make signoff (base): nothing failed

The record check is not applicable in a run that renews the record, and ``runs/signoff.csv``
now holds this run's figures. In the same clone ``signoff run signoff/tarland_sync.toml
--release`` then judged the layout against the release bars and the renewed record::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tarland_sync: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make views views-check`` built the hand-off views from the release layout and read each one
back (run record ``views-readback`` describes the checks)::

    PASS: 30 figures within 3 ps, hold within -3 to +15 ps
    PASS: SS capacitance of every group and resistance within 1.0% of sign-off's extraction
    PASS: FF capacitance of every group and resistance within 1.0% of sign-off's extraction
    PASS: every compared slack within 5.0 ps of sign-off
    views-check: nothing failed

Commits after 6a966e1 change documents and run records only.

Targets of release 1.3
----------------------

Each target was set as a goal of the sign-off configuration or as a project check before the
first layout of this release. Release 1.2's figures are those of its release run.

.. list-table::
   :header-rows: 1

   * - target
     - required
     - release 1.2
     - release 1.3
     - judged by
   * - power on the workload at TT
     - at most 52.546 mW less 90% of the 18.250 mW of idle SRAM edges, 36.12 mW (and 42.0)
     - 52.546 mW
     - 33.823 mW
     - sign-off ``goals``
   * - each SRAM's clock-pin power
     - within 10% of 2.956 mW times its duty
     - 2.956 to 2.966 mW at every duty
     - +0.7% to +1.0%
     - ``make check-sram-power``
   * - power outside the SRAMs
     - not above release 1.2's
     - 9.755 mW
     - 9.376 mW
     - ``make check-sram-power``
   * - hold buffers, all and in the fan-in of SRAM inputs
     - at most 1,700 and 100
     - 2,154 and 451
     - 596 and 5
     - ``make check-clocks``
   * - cell area
     - at most 7,250 um2
     - 7,359.2 um2
     - 7,239.1 um2
     - sign-off ``goals``
   * - SLVT share of the routed layout
     - not above release 1.2's 15.03%
     - 7,221 of 48,052 cells, 15.03%
     - 2,089 of 46,467 cells, 4.50%
     - ``make check-slvt-routed``
   * - setup at SS, func
     - at least +10 ps
     - +18.2 ps
     - +19.5 ps
     - sign-off ``goals``
   * - hold at FF (and SS)
     - at least +10 ps
     - +11.1 ps (+34.3 ps)
     - +12.8 ps (+23.8 ps)
     - sign-off ``goals``
   * - leaf loop, setup at SS and hold at FF
     - closed
     - +103.7 ps, +18.6 ps
     - +22.8 ps, +20.8 ps
     - ``make check-leaf-loop``
   * - port budgets
     - every one met
     - met, port skew 8.6 ps
     - met, port skew 18.7 ps
     - sign-off ``slack``, ``clocks``
   * - static IR drop per rail
     - at most 2%
     - 1.19% and 1.13%
     - 0.84% on VDD, 1.01% on VSS
     - sign-off ``ir``
   * - ports, pins, pin order, outline
     - release 1.2's
     - 
     - equal to release 1.2's placement stage, and to the pin table
     - sign-off ``frozen``, ``make check-pins``
   * - core scan chains
     - at most 10 registers apart
     - 1,212 to 1,258
     - 1,219 each, 286 on ``cfg_clk``
     - ``make check-floorplan``
   * - bench, coverage, mutants
     - as in release 1.2
     - pass, 99.7% and 98.8%, 26 of 30 and 20 of 20
     - pass, 99.7% and 98.8%, 26 of 30 and 20 of 20
     - sign-off ``bench``, ``coverage``, ``mutants``

Release 1.2's leaf-loop figures are from its release run, which timed the loop with the flow's
own SPEF. ``check-leaf-loop`` now times with a SPEF of each corner extracted as sign-off
extracts. Release 1.2's SLVT share is ``scripts/slvt_share.tcl`` read on its routed DEF.

Every target is met. Two figures lost margin and are listed under What was not done:
the leaf loop's setup slack at SS fell from +103.7 to +22.8 ps, because the recovery stage moved
cells of the loop to a higher threshold where they kept 25 ps, and ``core_clk`` skew rose.

Power after against before
--------------------------

``make power-breakdown`` on the sign-off run of each release (mW, workload at TT):

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.2
     - release 1.3
   * - SRAM views
     - 21.791
     - 3.448
   * - SRAM estimate of the limits, 3 mW each
     - 21.000
     - 21.000
   * - clock tree buffers and clock gates
     - 3.000
     - 2.767
   * - registers
     - 5.688
     - 5.674
   * - hold buffers
     - 0.027
     - 0.008
   * - other logic
     - 1.040
     - 0.927
   * - total (``power_mw``)
     - 52.546
     - 33.823

Each SRAM's clock pin now draws its views' energy only in the cycles that access it. The duties
were counted in simulation of the workload (``make sram-duty``) and equal sign-off's
``ce_in`` probabilities to six digits.

.. list-table::
   :header-rows: 1

   * - SRAM
     - duty
     - clock-pin power expected (mW)
     - measured (mW)
   * - ``capture_ram0``, ``capture_ram1``
     - 0.0052
     - 0.0155
     - 0.0157
   * - ``lag_ram0``
     - 0.3539
     - 1.0461
     - 1.0558
   * - ``lag_ram1``
     - 0.3472
     - 1.0264
     - 1.0358
   * - ``llr_ram0``
     - 0.0442
     - 0.1306
     - 0.1314
   * - ``llr_ram1``
     - 0.0183
     - 0.0540
     - 0.0544
   * - ``subcarrier_ram``
     - 0.0522
     - 0.1543
     - 0.1556

The SRAM figures rest on the kit's abstract, typical-only views and on the limits' estimate, so
they are estimates. Leakage of the cells fell from 0.107 to 0.048 mW, most of it from the
threshold swaps of the recovery stage.

SRAM clock gates on the routed layout
-------------------------------------

The clock tree log of the run shows each gate found from its SRAM, its enable on the net of the
SRAM's ``ce_in``, and its clock input moved up the tree::

    capture_store.capture_ram0.macro: gate capture_store.capture_ram0.access_gate.gate, ENA on _10533_, the net of ce_in
    capture_store.capture_ram0.macro: gate clock moved from clknet_leaf_14_core_clk to clknet_0_core_clk
    header_front.subcarrier_ram.macro: from clknet_0_core_clk setup misses at SS (enable 57.7 ps, inputs -2.9 ps), one level later

We read the routed DEF once more in OpenROAD and compared each gate's ``ENA`` net with its
SRAM's ``ce_in`` net:

.. list-table::
   :header-rows: 1

   * - SRAM
     - gate's enable net
     - SRAM's ``ce_in`` net
     - gate's clock net
     - SRAM clock lead on its launching registers, SS / FF (ps)
   * - ``capture_ram0``
     - ``_10533_``
     - ``_10533_``
     - ``clknet_0_core_clk``
     - 106.3 / 61.6
   * - ``capture_ram1``
     - ``_10620_``
     - ``_10620_``
     - ``clknet_0_core_clk``
     - 110.3 / 64.4
   * - ``lag_ram0``
     - ``_10427_``
     - ``_10427_``
     - ``clknet_0_core_clk``
     - 132.9 / 73.0
   * - ``lag_ram1``
     - ``_09835_``
     - ``_09835_``
     - ``clknet_0_core_clk``
     - 132.3 / 73.0
   * - ``llr_ram0``
     - ``_11007_``
     - ``_11007_``
     - ``clknet_0_core_clk``
     - 125.8 / 72.7
   * - ``llr_ram1``
     - ``_10722_``
     - ``_10722_``
     - ``clknet_0_core_clk``
     - 116.0 / 60.5
   * - ``subcarrier_ram``
     - ``_11662_``
     - ``_11662_``
     - ``clknet_leaf_0_core_clk``
     - 31.9 / 18.7

CI proves the netlist after the clock tree equal to the RTL (``equiv-cts``), so a hook that
moved an enable would fail there. ``make check-idle-reads`` ran every bench run in four states
with the gated wrappers and with release 1.2's ungated ones, 51 runs, all passing.

Clock tree
----------

``make check-clocks`` on the routed layout, with a SPEF of each corner extracted as sign-off
extracts::

    core_clk: 8533 registers, 7 SRAMs, 386 clock tree buffers (release 1.2: 425)
    corner  earliest      mean    latest      skew   release 1.2 mean, skew
    slow       265.3     293.0     336.7      71.4       281.0   21.9
    fast       144.8     162.7     191.6      46.8       150.1   15.3
    hold buffers: 596, of which 5 in the fan-in of SRAM inputs (release 1.2: 2154 and 451; limits 1700 and 100)

Sign-off's ``clocks`` check passed, with a skew of 61.9 ps, a port skew of 18.7 ps (within
30 ps) and a clock slew of 27.1 ps. The mean arrival that the port budgets count from is
268.7 ps at SS and 149.7 ps at FF, against 259.1 and 139.0 ps in release 1.2. The skew rose
because six SRAM gates now hang on the root buffer's output, whose added load slows the first
level of the tree unevenly (``runs/layout-1.3.rst``).

Hold buffers by class
---------------------

``make hold-buffers`` on the release layout, timed with sign-off's extraction in both modes at
both corners, against release 1.2's figures of ``runs/power-breakdown.rst``:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.2
     - release 1.3
     - cause in release 1.3
   * - in the fan-in of SRAM inputs
     - 451
     - 5
     - the SRAM views' 50 ps hold time, at ``subcarrier_ram``
   * - on scan shift paths
     - 1,350
     - 203
     - 88 on links within one leaf, 112 on links across leaves, mostly 10 to 40 ps apart
   * - at ports
     - 338
     - 303
     - inputs at their -min 0 delay
   * - register to register
     - 15
     - 85
     - capture clock later than launch, by over 40 ps for 73 of them
   * - total
     - 2,154
     - 596
     -

FF asks for 569 of them in func mode and 570 in shift, SS for 15 and 16, and no scenario asks
for 26 on the final layout (8 of them could go with their whole chain). The register-to-register
class grew with the skew of the tree, which the SRAM gates on the root net brought.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-utilization``
     - 52.07% starting utilization, 8,819 flops, PASS
   * - ``check-slvt``, ``check-slvt-routed``
     - 19.62% of 44,867 cells at placement, 4.50% of 46,467 routed, PASS
   * - ``check-floorplan``, ``check-routed``
     - 3 M8 straps a net, 42 and 43 joins to M9, chains of 1,219 and 286, PASS
   * - ``check-pins``
     - 351 ports, 391 shapes of the table on the placed and the routed DEF, PASS
   * - ``check-leaf-loop``
     - setup at SS +22.8 ps, hold at FF +20.8 ps, PASS
   * - ``check-clocks``
     - as above, PASS
   * - ``check-xprop``
     - PASS
   * - ``check-idle-reads``
     - 51 runs, PASS
   * - ``check-sram-power``
     - every SRAM within +1.0%, 9.376 mW outside the SRAMs, PASS
   * - ``check-grid-current``
     - largest M8 segment current 0.036 mA (VDD), 0.051 mA (VSS), PASS
   * - ``check-grid-drc``
     - no marker within 1.1 um of an M8 strap, PASS
   * - ``check-scan-shift``
     - 8 chains shifted through on the routed netlist, PASS

Other figures against release 1.2
---------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - synthesized cells, placed cells
     - 42,208, 48,052
     - 42,371, 46,467
   * - wire length
     - 303,051 um
     - 301,490 um
   * - DRC, router faults
     - 0, 0
     - 0, 0
   * - FIGURE header_latency, search_cycles, dropped_samples
     - 422, 516, 0
     - 422, 516, 0
   * - model misses at 0 dB in 100 packets, STF end and offset
     - 3, 2
     - 3, 2 (same function)

The frozen check reports what changed against release 1.2's placement stage, since only ports,
pins, pin order and outline are held: 4,564 cells added, 3,074 removed, 31,425 resized and
41,878 moved, as expected of a new layout.

What was not done or not checked
--------------------------------

- The leaf loop keeps +22.8 ps of setup at SS, against +103.7 ps in release 1.2. The recovery
  stage swapped cells of the loop to a higher threshold down to its 25 ps floor. It is closed
  with no exception, but a chip top that derates this block further has less room there.
- ``core_clk`` skew is 61.9 ps at SS against 20.8 ps, from the SRAM gates on the root net. Port
  skew stays within sign-off's 30 ps. Placing the moved gates beside the root buffer was not
  tried.
- 26 hold buffers that no scenario asks for on the final layout stay, since the recovery stage
  judged them on the 15 ps rule in its own rounds.
- ``stf_end_at_0db`` stays in ``signoff/pending`` with release 1.2's figures, since the function
  is unchanged.
