First layout of the full design
===============================

The full design at 16 lanes went from synthesis through the floorplan, the scan swap, placement,
the scan stitch, the clock tree, global and detailed routing at 909 ps, with 5% derates, 10% on
the SRAMs, 30 ps setup and 10 ps hold uncertainty, and both corners in every repair. Each stage
took under a minute and a half on four threads.

Floorplan and placement
-----------------------

The first placement put ``subcarrier_ram`` 36 nm above the core. The macro script put it flush
with the core's top row, and ``place_macro`` then moved it up onto the M4 tracks. The floorplan
check caught it::

    FAIL: subcarrier_ram reaches outside the core

The script now leaves 0.1 um below the top before snapping. After that the floorplan and scan
check passed: outline, keep-out, pin edges, SRAM orientations and channels, supplies, layers and
all eight chains (seven of 1,221 or 1,222 registers on ``core_clk``, one of 286 on ``cfg_clk``).
Global placement ended at an overflow of 0.18 with the timing-driven passes on, and 48.9% of
the core was filled after detailed placement.

With ideal clocks the worst setup path at placement ran through the antenna combiner's
multiplier, from ``header_front.combiner.read_word[20]`` to
``header_front.combiner.imag_real_high[17]``: 850.7 ps of data against 836.8 ps required, with
three full adders and two majority gates in a row. The leaf loop of the decoder had
122.9 ps to spare into the partial-sum register at SS and 247.2 ps out of it.

Clock tree and repair
---------------------

The ``core_clk`` tree has 8,555 sinks, 407 buffers and six levels, with a latency of 267 to
294 ps, 27 ps of skew and 37.5 ps of slew at the registers. ``cfg_clk`` has 286 sinks, 11
buffers, 113 to 116 ps of latency and 2.4 ps of skew. The
flow's own report after the tree shows -301 ps, because it times the ports from the clock source
before the constraints are read again. After ``post_cts.tcl`` read them on the built tree, 44
endpoints failed setup, led by ``sync_data[2]`` at -44.7 ps, and repair closed them. Hold
repair then added 3,503 buffers, most of them on the M4 inputs of the SRAMs and on the scan
links.

Global and detailed routing
---------------------------

Global routing used 18% of the tracks and left an overflow on 487 gcell edges after 30 rounds:
266 on M2, 167 on M3, 38 on M4 and 16 above. The tightest spot, at (156.2, 118.6) um, asks for
106% of what detailed routing can fill and lies 4 um in front of the 256-bit pin edge of
``llr_ram1``. Detailed routing ended with one spacing violation on M4 at a
pin of ``capture_ram0`` (93.33, 43.10 um).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - TNS
     - hold WNS
     - instances
     - cell and SRAM area
   * - placement, first (SRAM outside the core)
     - -13.9 ps
     - -53.3 ps
     - -5.3 ps
     - 50,555
     - 14,867 um2
   * - placement
     - -6.1 ps
     - -9.7 ps
     - -5.4 ps
     - 50,609
     - 14,870 um2
   * - clock tree and repair
     - +15.6 ps
     - 0
     - +15.0 ps
     - 51,027 before hold repair
     - 14,959 um2
   * - global route and repair
     - +13.3 ps
     - 0
     - +14.8 ps
     - 55,396
     - 15,334 um2
   * - detailed route
     -
     -
     -
     -
     - 1 DRC violation

Slacks are the flow's, by estimated parasitics, both corners in one session, and rest on the
typical-only SRAM views. The tree, repair and routing log lines are in
``tools/logs/place-first.txt``. Not run here: extraction, sign-off timing, IR drop, DRC and LVS.
