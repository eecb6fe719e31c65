Whole sign-off from a clean checkout
====================================

We cloned the repository into an empty folder, gave it a build folder of its own and ran
``make signoff SIGNOFF_FLAGS=--record``. That one command synthesized the design, laid it out to
GDS, ran ``signoff run signoff/tarland_sync.toml`` with every check, both modes and the SS, TT
and FF corners, and then the project's own checks on the same layout. A second ``make final`` in
the clone did nothing, also after every source had been touched, so the content stamps hold in a
fresh checkout. We ran it twice, on ``b9527b1`` and on ``7ec4f04``.

First run
---------

The sign-off failed on one item, and of the project's checks only the scan shift failed::

    FAIL  electrical   12 of 13 items passed, 524 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: sync_ready
    SIGNOFF FAIL tarland_sync (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    check-scan-shift: FAIL (build/flow/base/export/final.v: trace exit 1, simulation exit 1)
    make signoff: sign-off check-scan-shift failed

- ``sync_ready`` drove its port buffer ``input282`` and, beside it, an ``OR2x6`` of the load
  enables of the sync output register. Repair at placement had moved that gate onto the port to
  save the buffer's delay, and it stayed there through the tree and routing. ``flow/post_cts.tcl``
  now moves every load of an input port behind the port's buffer once the tree is built, and
  marks the port nets so that later repair leaves them alone.
- The exported netlist ``export/final.v`` still holds the LVT and SLVT fill and decap cells, for
  which the simulator has no models. The flow's own ``6_final.v`` leaves them out, and all eight
  chains shifted through it at once. ``make signoff`` now shifts that netlist.

Second run
----------

With both fixes the second run gave::

    SIGNOFF PASS tarland_sync: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    check-xprop: PASS
    check-scan-shift: PASS (build/flow/results/asap7/tarland_sync/base/6_final.v)
    make signoff: nothing failed

On four threads the flow took 5 minutes, the sign-off 47 and the project's checks 10. The figures were
written to ``runs/signoff.csv``, against which the record check judges later runs.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup slack, func, SS / TT / FF
     - 20.7 / 142.1 / 196.1 ps
     - 25.2 / 138.4 / 199.4 ps
   * - hold slack, func and shift, FF / SS
     - 10.9 / 32.7 ps
     - 10.9 / 34.9 ps
   * - port registers from the mean arrival, worst
     - 7.6 ps
     - 8.8 ps
   * - ``core_clk`` latency and skew, SS
     - 255.5 / 24.5 ps
     - 254.8 / 24.5 ps
   * - power on the workload, TT
     - 52.7 mW
     - 52.7 mW
   * - static IR drop, worst rail
     - 1.26% (8.8 mV)
     - 1.37% (9.6 mV)
   * - DRC violations, router violations
     - 0, 0
     - 0, 0
   * - placed cells, cell area
     - 49,074, 7,336 um2
     - 49,275, 7,351 um2
   * - electrical
     - 12 of 13 (``sync_ready``)
     - 13 of 13
   * - scan shift
     - fail (no cell models)
     - pass, 8 chains

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - second run
   * - starting utilization
     - 52.03% of the core less the keep-out
   * - SLVT share
     - 5,011 of 46,105 cells, 10.9%
   * - floorplan and scan, placed and routed
     - pass, chains of 1,221 or 1,222 registers on ``core_clk`` and 286 on ``cfg_clk``
   * - leaf loop, setup into / out of the partial sums, SS
     - 75.1 / 243.0 ps
   * - leaf loop, hold into / out of, FF
     - 46.9 / 19.4 ps
   * - ``core_clk`` registers, mean insertion and skew, SS / FF
     - 275.1 ps, 28.3 ps / 146.7 ps, 20.3 ps
   * - SRAMs against the register mean, SS / FF
     - 19.7 to 46.8 ps / 7.6 to 21.9 ps earlier
   * - hold buffers, of them at SRAM inputs
     - 2,558, 471
   * - four-state reset check
     - pass, from X and from four random starts
   * - scan shift on the routed netlist
     - pass, 8 chains, no bit wrong

Each of the two routed checks was seen to fail on a bad input. With ``core_clk`` cut to 700 ps in
a copy of ``func.sdc``, the leaf loop on the first run's layout reported::

    slow  setup into    worst slack  -113.0 ps
    FAIL: the leaf loop misses 1 of 8 checks

The clock report fails the layout of ``runs/sram-clock.rst`` on which four SRAMs trail the
register mean.

What this run leaves open
-------------------------

- The SRAM views are typical only and carry no power, so every path through an SRAM, the power
  and the drop are estimates.
- The DRC deck ran on 65 of the die's 322 windows, as the sign-off command draws them. The
  44,568 markers in 17 rules that stock ASAP7 blocks also break were not judged.
- ASAP7 has no LVS deck. The metal and vias of the GDS were traced to the cells' pins, and no
  device was extracted.
- The equivalence check left 402 of 27,717 compare points to 20,000 random cycles.
- Mode shift only shifts the chains and was not searched for crossings.
- The lock check had no locked limits to compare in that checkout, so it was not applicable.
