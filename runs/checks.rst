Project checks seen to fail
===========================

Each of the project's own checks was run once on an input that breaks its rule, to show that it
fails there, and then on the design, where it passed. The bad inputs were copies of the placed
DEF of the first full layout, edited by hand, and an earlier outline in the settings.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result on it
     - result on the design
   * - ``utilization.tcl``
     - the plan's 219.024 x 136.890 um die in ``flow/config.mk``
     - ``starting utilization 54.32% (target 52% +- 1)``, FAIL, exit 1
     - 52.01%, PASS
   * - ``slvt_share.tcl``
     - every cell renamed to its SLVT twin
     - ``SLVT 46301 of 46301 cells, 100.0% (limit 35%)``, FAIL, exit 1
     - ``SLVT 4472 of 46301 cells, 9.7%``, PASS
   * - ``check_floorplan.tcl``
     - ``lag_ram0`` turned to R0 and one flop moved into the keep-out
     - ``FAIL: instance capture_store.capture_sample\[0\]$_DFFE_PP_ lies in the keep-out``,
       ``FAIL: lag_ram0 is R0, not MY``, exit 1
     - PASS
   * - ``check_floorplan.tcl``
     - one SI pin taken off its net, and ``sample_valid`` moved to the north edge
     - ``FAIL: port sample_valid is on the north edge, not the west``,
       ``FAIL: chain 7: 0 scan links after registers.config_side.reg_rdata\[0\]$_DFF_P_``,
       ``FAIL: 15 scan flops are in no chain``, exit 1
     - PASS
   * - ``pin_table.py check`` (``check-pins``)
     - a copy of the placed DEF of release 1.3 with ``sample_data[3]`` one M4 track up
     - ``FAIL: sample_data[3]: table M4 (-42 -12) (42 12) at (42 39996) N, layout M4 (-42 -12)
       (42 12) at (42 40044) N``, exit 1
     - PASS on the placed and the routed DEF
   * - ``clock_report.tcl``
     - the routed layout of release 1.2
     - ``hold buffers over the limit of 1700``, ``hold buffers at SRAM inputs over the limit of
       100``, FAIL, exit 1
     - PASS, 1,192 hold buffers, 5 at SRAM inputs
   * - ``check_floorplan.tcl``
     - the routed layout of release 1.2, chain 3 at 1,258 registers
     - ``FAIL: core chains differ by 46 registers, more than 10``, exit 1
     - PASS, every core chain 1,219 registers
   * - ``equiv-cts``
     - the netlist after the clock tree with ``ENA`` of ``capture_ram0``'s gate on its clock net
     - the proof against the synthesized netlist ends not equivalent, make exit 2
     - both proofs pass
   * - ``leaf_loop.tcl``
     - not yet run on a failing input
     -
     - PASS at placement: 122.9 ps setup into the partial sums at SS, 24.2 ps hold out of them at
       FF, with ideal clocks

The floorplan check also found a real fault on the first placement, ``subcarrier_ram`` 36 nm
above the core (see the first layout's record).
