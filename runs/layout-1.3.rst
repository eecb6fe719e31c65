Layout flow of release 1.3
==========================

Release 1.3 lays out the function of release 1.2 again, with each SRAM clocked through the
clock gate of its wrapper (commit 5d6e412). We changed three things in the flow for it: the pins
come from a table of release 1.2, the SRAM clock hook moves the gate's clock pin rather than a
buffer input, and the scan chains are taken leaf by leaf after the clock tree. Every figure
below is from ``make final THREADS=8`` on this branch, with the checks and
``signoff run signoff/tarland_sync.toml --only slack,clocks,electrical -j 8`` on its result.

Pins
----

A new netlist moves the pins, because they are placed after a first global placement.
``scripts/pin_table.py`` wrote ``flow/pins.txt`` from the routed DEF of release 1.2
(``/var/cache/tarland/rel12-build/flow/results/asap7/tarland_sync/eco/6_final.def``), 351 ports
and 391 shapes, the supply pins included. ``flow/pins.tcl`` draws and fixes every signal pin
from it before the pin placer runs, and the pin placer then reports no pin to place
(``tools/logs/layout-1.3.txt``). ``make check-pins`` passes on the placed and the routed DEF::

  build/flow/results/asap7/tarland_sync/base/6_final.def: 351 ports, table: 351 ports, 391 shapes
  check-pins: PASS

SRAM clock gates
----------------

The tree builder hangs each SRAM's gate on a register leaf and puts a buffer of its own behind
it. Before the hook, six of the seven SRAMs trailed their launching registers, by up to 18.8 ps
at FF, and 523 SRAM inputs had less than 15 ps of hold slack. The hook of release 1.2 takes the
gate's first input, its enable, for the clock, as the design review found. In a trial with
that hook it moved the SRAM's buffer from the gate's output to ``_10533_``, the enable net of
``capture_ram0``.

The new hook finds the gate from the SRAM pin, takes its clock input by the Liberty clock role
and tries the nets up the tree, as the physical design notes describe, with a lead of 48 ps at
FF. The second run backed off a level for ``capture_ram0`` and ``llr_ram1`` because of the
gate's test enable. In the flow's constraints ``scan_enable`` is free with a 300 ps input
delay, and its path into ``SE`` missed setup at the root (-33.2 ps). Sign-off holds
``scan_enable`` by case analysis in func mode, so the hook now judges the gate's enable (the net
of ``ce_in``) alone. From the clock tree log of the layout of this record::

  capture_store.capture_ram0.macro: gate capture_store.capture_ram0.access_gate.gate, ENA on _10533_, the net of ce_in
  capture_store.capture_ram0.macro: gate clock moved from clknet_leaf_14_core_clk to clknet_0_core_clk
  header_front.subcarrier_ram.macro: from clknet_0_core_clk setup misses at SS (enable 57.7 ps, inputs -2.9 ps), one level later
  header_front.subcarrier_ram.macro: gate clock moved from clknet_leaf_12_core_clk to clknet_leaf_0_core_clk

Six gates now hang on the root buffer's output, and ``subcarrier_ram`` one level below it. On
the routed layout (``make check-clocks``, late arrivals, launching registers' mean) and with
sign-off's extraction at SS for the slacks:

.. list-table::
   :header-rows: 1

   * - SRAM
     - gate clock net, before and after
     - SRAM clock, SS / FF (ps)
     - lead, SS / FF (ps)
     - enable into the gate, setup at SS (ps)
     - SRAM inputs, setup at SS / hold at FF (ps)
     - hold buffers at its inputs
   * - ``capture_ram0``
     - ``clknet_leaf_14`` to ``clknet_0``
     - 184.1 / 103.5
     - 106.7 / 61.9
     - 248.8
     - 233.0 / 51.2
     - 0
   * - ``capture_ram1``
     - ``clknet_leaf_15`` to ``clknet_0``
     - 180.3 / 100.9
     - 110.7 / 64.6
     - 254.6
     - 240.0 / 46.8
     - 0
   * - ``lag_ram0``
     - ``clknet_leaf_11`` to ``clknet_0``
     - 190.7 / 110.3
     - 132.9 / 73.0
     - 177.9
     - 147.6 / 47.0
     - 0
   * - ``lag_ram1``
     - ``clknet_leaf_13`` to ``clknet_0``
     - 188.7 / 108.2
     - 132.4 / 73.1
     - 127.0
     - 138.2 / 44.3
     - 0
   * - ``llr_ram0``
     - ``clknet_leaf_6`` to ``clknet_0``
     - 164.2 / 83.0
     - 125.5 / 72.5
     - 153.1
     - 130.5 / 68.7
     - 0
   * - ``llr_ram1``
     - ``clknet_leaf_10`` to ``clknet_0``
     - 177.6 / 96.9
     - 115.9 / 60.5
     - 135.3
     - 256.7 / 42.2
     - 0
   * - ``subcarrier_ram``
     - ``clknet_leaf_12`` to ``clknet_leaf_0``
     - 256.7 / 148.5
     - 31.9 / 18.7
     - 229.5
     - 137.6 / 17.8
     - 5

The LLR RAM reads into the processing elements keep 473.4 ps (``llr_ram0``) and 614.4 ps
(``llr_ram1``) of setup slack at SS. The leaf loop keeps 165.1 ps of setup at SS and 22.2 ps of
hold at FF (``make check-leaf-loop``).

Scan chains
-----------

With the SRAMs led, 1,492 of the 1,820 hold buffers after the tree sat on scan links. Of 8,547
links before the tree, 4,778 joined registers on one leaf net and 62 of them had less than 15 ps
of hold slack at FF; 3,769 crossed leaf nets and 1,212 of them had less. Taking each chain leaf
by leaf after the tree cut the links across leaf nets from 3,921 to 451::

  Scan chain 0: 1219 registers, links across leaf nets 557 before and 59 after
  Scan order: 66 buffers and inverters on scan links removed

The chains keep their registers and ends, 1,219 for each core chain and 286 for chain 7, so they
differ by none. ``make check-floorplan`` and ``check-routed`` pass, and ``make
check-scan-shift SCAN_NETLIST=build/flow/results/asap7/tarland_sync/base/6_final.v`` shifts all
eight chains with no wrong bit.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - first run (hook only)
     - second run (chains by leaf)
     - this layout
   * - setup at SS, func (sign-off)
     - +18.2 ps
     -
     - +34.8 ps
     - +15.9 ps
   * - hold at FF (sign-off)
     - +11.1 ps
     -
     - +12.7 ps
     - +12.3 ps
   * - hold buffers, at SRAM inputs
     - 2,154, 451
     - 2,582, 43
     - 782, 38
     - 1,192, 5
   * - hold buffers on scan links
     - 1,373
     - 2,070
     - 247
     - 250
   * - ``core_clk`` mean insertion and skew at SS (``check-clocks``)
     - 281.0, 21.9 ps
     -
     - 288.2, 64.4 ps
     - 292.4, 71.4 ps
   * - clock skew and port skew (sign-off)
     - 20.8, 8.6 ps
     -
     - 56.9, 24.7 ps
     - 62.0, 19.0 ps
   * - clock tree buffers, ``core_clk`` and ``cfg_clk``
     - 425, 11
     - 386, 11
     - 386, 11
     - 386, 11
   * - cell area, sign-off ``placement`` (target at most 7,250 um2)
     - 7,359.2 um2
     -
     - 7,379.3 um2 in the flow's report
     - 7,303.4 um2 (7,419.3 in the flow's report)
   * - SLVT share of the routed layout (``slvt_share.tcl``)
     - 15.0%
     -
     -
     - 13.4%
   * - core chains
     - 1,212 to 1,258
     - 1,219
     - 1,219
     - 1,219

Release 1.2's clock figures are those of the new ``clock_report.tcl`` on its routed layout with
sign-off's extraction. ``make check-clocks`` passes this layout::

  hold buffers: 1192, of which 5 in the fan-in of SRAM inputs (release 1.2: 2154 and 451; limits 1700 and 100)
  PASS

Sign-off passed ``slack`` (36 of 36), ``clocks`` (16 of 16) and ``electrical`` (13 of 13), and
``signoff run ... --only placement`` gave 7,303.4 um2 of cells. That misses the release's 7,250
um2 by 53 um2, although the layout has 962 hold buffers fewer than release 1.2. The router's
own DRC report is empty.

Checks seen to fail
-------------------

- ``check-pins`` on a copy of the placed DEF with ``sample_data[3]`` one M4 track (48 nm) up:
  ``FAIL: sample_data[3]: table M4 (-42 -12) (42 12) at (42 39996) N, layout M4 (-42 -12) (42 12)
  at (42 40044) N``, exit 1.
- ``clock_report.tcl`` on release 1.2's routed layout: ``hold buffers over the limit of 1700``,
  ``hold buffers at SRAM inputs over the limit of 100``, FAIL, exit 1.
- ``check_floorplan.tcl`` on release 1.2's routed layout: ``FAIL: core chains differ by 46
  registers, more than 10``, exit 1.
- ``make equiv-cts EQUIV_CTS_NETLIST=...`` on a copy of the netlist after the tree with ``ENA``
  of ``capture_ram0``'s gate on its clock net: the proof of that netlist found the gate's input
  different and ended NOT-EQUIVALENT, make exit 2. The same target on the real netlist passes
  both proofs in 27 s.

Not checked
-----------

- The skew of ``core_clk`` rose from 21.9 to 71.4 ps at SS. The tree builder's own report
  already gives 46.4 ps before the hook, against 39.2 ps for release 1.0. The gates and their
  wires on the root net also delay the first-level buffers unevenly: with five of them there in
  the second run, by 24 ps at ``clkbuf_leaf_0`` and 13 ps at ``clkbuf_leaf_2`` on placement
  parasitics. Sign-off's ``clocks`` check passes. The repair after global routing added 640 hold
  buffers, against 277 in the second run, mostly on paths into register D pins (the worst, from
  the port into ``intake.input_valid``, started at -87 ps). We did not trace them further, nor
  try to balance the root net.
- The hook judges setup before repair. ``subcarrier_ram`` stayed one level down for -2.9 ps on
  its inputs, which repair would likely have closed.
- Power, IR drop, sign-off's DRC and LVS and the full sign-off were not run on this layout.
- The "drives other sinks too" branch of the hook and its PORT BUFFERS part ran but found
  nothing to do, as in release 1.2.
- SRAM timing rests on the kit's typical-only views, so all SRAM figures are estimates.
