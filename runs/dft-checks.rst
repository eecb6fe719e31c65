Scan shift and four-state reset checks
======================================

We ran the two simulation checks of our own for the first time: ``make check-scan-shift`` on
the stitched netlists of the first full layout, and ``make check-xprop`` on the RTL of commit
51b68b1. Both are defined in ``tools/dft.mk``, and the simulator, its versions and the log
lines behind this record are in ``tools/``.

Scan shift
----------

The chain trace (``scripts/scan_chains.py``) follows every SI pin back through buffers and
inverters to the QN or scan input that feeds it, and every SE pin back to ``scan_enable``. It
writes each chain's length and polarity for the testbench. ``tb/scan_shift_tb.sv`` then holds
``scan_mode`` and ``scan_enable`` high, runs both clocks at 10 ns and shifts into every chain a
one followed by zeros up to its length and then 256 random bits. The netlist starts from X and
runs on the kit's cell models without timing, with the SRAM models of ``tb/models/``. LVT and
SLVT models are renamed copies of the RVT ones, made in ``build/dft/cells``.

.. list-table:: Chains of the placed netlist (place-2, 50,609 instances)
   :header-rows: 1

   * - chain
     - clock
     - flops
     - polarity
     - bits compared
     - wrong
   * - 0 to 5
     - ``core_clk``
     - 1,221 each
     - inverting
     - 1,477 each
     - 0
   * - 6
     - ``core_clk``
     - 1,222
     - non-inverting
     - 1,478
     - 0
   * - 7
     - ``cfg_clk``
     - 286
     - non-inverting
     - 542
     - 0

All 8,834 scan flops lie on exactly one chain, every chain holds flops of its own clock only,
and no chain ends on a synchronizer's first stage. The verdict was
``check-scan-shift: PASS (build/flow/base/export/placed.v)``. The routed netlist of the same
placement (``6_final.v``, with the clock tree and the hold buffers) gave the same chains and
passed as well. Both runs took about 5 seconds.

The repair stages put inverters into many links (124 on chain 0 of the placed netlist, 14 on
chain 7), always in pairs so far, and each chain's polarity follows from its length. The
testbench still takes the polarity from the trace, so that an odd count in a later layout is
handled.

Four-state reset check
----------------------

``tb/xprop_tb.sv`` drives every input to a known value, holds ``core_rst_n`` low for 8 core
edges and ``cfg_rst_n`` for 4 cfg edges, and runs 600 core cycles at 909 ps with ``cfg_clk`` at
4 ns. From edge t+2 of each domain, where t is the first edge that samples the pin low, it checks
in every cycle that ``sync_valid``, ``format_valid``, ``subcarrier_ready``, ``reg_ack``,
``reg_rdata`` and ``scan_out`` are known. It also checks that the ports are closed until edge
r+2, that ``subcarrier_ready`` is high after that, that no sync result or format word appears,
that ``reg_ack`` only answers a request, and that ``reg_rdata`` is 0 outside a read
acknowledge. The traffic is six samples and six register accesses (``IDENTITY`` read as soon as
the cfg pin rises, an ``LLR_SHIFT`` write, ``COMMIT``, reads of ``STATUS``, ``LLR_SHIFT`` and
``DROPPED_SAMPLE_COUNT``), each checked against its expected value. The same testbench then
runs from random start states of the whole design, seeds 1 to 4.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - four-state
     - PASS, 597 core and 134 cfg cycles checked, 0 errors
   * - random start, seed 1
     - FAIL, 0 port errors, but an assertion of the design failed (below)
   * - random start, seeds 2 to 4
     - PASS

The verdict is ``check-xprop: FAIL (1 of 5 runs)``. In the seed 1 run the immediate assertion
at ``rtl/rate_recovery.sv`` line 132 fails at 0.455 ns, the first ``core_clk`` edge. The
assertion is enabled by the logic reset ``rst_n``, and that reset is itself a random flop value
until the reset synchronizer has been flushed at edge 3. A sweep of seeds 1 to 24, outside the
make target, also hit the assertion at ``rtl/refine_sample_buffer.sv`` line 37 with seed 9, at
the same edge. Every other seed passed. The hardware is not at fault, but any simulation from a
random state fails in the same way. The fix belongs in the RTL: the assertions should be enabled
only once the reset has been seen low. We left the seeds as they are, so the check stays failed
until then.

Failure demonstrations
----------------------

Each check was run once on inputs that break it. The netlists are copies of the placed netlist
in ``build/dft/faults`` edited by a short script, and the RTL copies are given to the check
through ``XPROP_REPLACE``.

.. list-table::
   :header-rows: 1

   * - bad input
     - what the check reported
     - verdict
   * - SI of ``refine.u_cordic.x[2][0]`` (chain 3, position 601) tied to 0
     - ``SI is driven by none 1'b0``, ``621 scan flops are in no chain``, chain 3 traced to 600
       flops with 720 of 856 bits wrong
     - FAIL, trace and simulation
   * - SI nets of flop 401 of chain 1 and flop 801 of chain 2 swapped
     - ``scan_out[1] hangs on header_front.combiner.combined_abort``, chains of 821 and 1,621
       flops with 919 and 913 bits wrong
     - FAIL, trace and simulation
   * - SE of the clock gate ``correlator.correlation_gate`` tied to 0
     - trace passed, chain 0 gave X from its first bit on, 1,477 of 1,477 wrong
     - FAIL, simulation only
   * - last flop of chain 7 renamed to a synchronizer first stage
     - ``chain 7 ends on the synchronizer stage registers.config_side.spare_sync.first_stage``
     - FAIL, trace only
   * - a netlist that does not exist
     - make stops with no rule to make the netlist
     - FAIL
   * - ``sync_output.sv`` with no reset on ``sync_valid``
     - four-state: ``core edge 3: sync_valid x`` and 25 more cycles, random start: ``a result
       with no packet sent`` at seeds 1, 2 and 4
     - FAIL, 4 of 5 runs
   * - ``regs_config.sv`` with no reset on ``reg_ack``
     - four-state: ``cfg edge 3: reg_ack x`` and ``during reset`` at edges 3 and 4
     - FAIL in four states. The random starts were unchanged, because the random state gave
       ``reg_ack`` 0 in those two cycles.
   * - an RTL file that does not exist
     - the simulator could not read it, every run failed
     - FAIL

The clock gate case is the one that the trace alone cannot see, and the synchronizer case the
one that the shift alone cannot see, which is why the check needs both.

Not checked
-----------

- The shift simulation has no delays, so it does not show hold races on the chains. The
  timing of the shift mode is left to the sign-off timing of the shift constraints.
- Capture cycles with ``scan_enable`` low, and the reset bypass in ``scan_mode``, were not
  simulated.
- A synchronizer's first stage is recognized by the name that both synchronizer wrappers give
  it (``first_stage``). A synchronizer built outside the wrappers would not be recognized.
- The four-state check ran on the RTL only, not on a netlist, and for one reset of each domain
  at the start. Resets in mid-traffic are covered by the top-level testbench.
- Neither testbench was run in Verilator.

Assertions from a random start
------------------------------

The random start of seed 1 had failed on the assertion in ``rate_recovery`` at the first core
edge, before the reset synchronizer had flushed, so the assertion judged an undefined state. The
reset testbench now switches the design's assertions off at time zero and on again once both
reset pins have been low for every edge of their domain. After that change:

.. list-table::
   :header-rows: 1

   * - case
     - before
     - after
   * - ``four_state``
     - pass
     - pass, 0 errors
   * - ``random_1``
     - fail, ``rate_recovery.sv:132`` at 0.455 ns
     - pass, 0 errors
   * - ``random_2`` to ``random_4``
     - pass
     - pass, 0 errors
   * - ``sync_output`` without the reset of ``sync_valid``
     - fail
     - fail, 4 of 5 runs, 26 port errors
