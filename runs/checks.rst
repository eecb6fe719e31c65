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
   * - ``leaf_loop.tcl``
     - not yet run on a failing input
     -
     - PASS at placement: 122.9 ps setup into the partial sums at SS, 24.2 ps hold out of them at
       FF, with ideal clocks

The floorplan check also found a real fault on the first placement, ``subcarrier_ram`` 36 nm
above the core (see the first layout's record).
