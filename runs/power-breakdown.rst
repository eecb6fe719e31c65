Power breakdown of release 1.2
==============================

Release 1.2 draws 52.546 mW on the workload at TT, and 42.791 mW of it is charged to the seven
SRAMs. Half of that is the flat 3 mW per SRAM that the limits add as an estimate. The other
half comes from the SRAM views, which charge 1.345 pJ on every rise and every fall of the clock
pin, whether ``ce_in`` is high or not. At the 0.91 ns period of the workload run that is
2.956 mW for each SRAM, although the busiest SRAM is accessed in only 35% of the cycles and
five of them in under 6%. Gating each SRAM clock with its wrapper's enable would remove
18.25 mW, a third of the block's power. This is the reason for the clock gates in the SRAM
wrappers of release 1.3. Everything outside the SRAMs comes to 9.755 mW, and the 2,154 hold
buffers draw only 0.027 mW of it, so hold recovery in release 1.3 is for area and not for
power.

All SRAM power figures rest on the kit's abstract views and on the estimate of the limits, so
they are estimates.

What was measured
-----------------

We read the sign-off run of the release 1.2 ECO layout, kept in the release 1.2 build folder
``/var/cache/tarland/rel12-build/signoff/tarland_sync_eco``: ``report.json``, the instance
power table ``power/instances.tsv``, the SRAM views that sign-off copied into ``power/`` and
the activity that it annotated (``activity/activity.tcl``). The scripts take any sign-off
output folder, so release 1.3 is measured the same way::

    make power-breakdown VARIANT=rel12 POWER_RUN=/var/cache/tarland/rel12-build/signoff/tarland_sync_eco
    make check-sram-power POWER_RUN=/var/cache/tarland/rel12-build/signoff/tarland_sync_eco
    make hold-buffers THREADS=4 VARIANT=rel12 POWER_RUN=/var/cache/tarland/rel12-build/signoff/tarland_sync_eco \
        HOLD_DEF=/var/cache/tarland/rel12-build/flow/results/asap7/tarland_sync/eco/6_final.def

Without ``POWER_RUN`` they read the last sign-off run of the checkout (``build/signoff``), and
``hold-buffers`` reads the routed DEF of the flow. ``VARIANT`` only names the report folder
here (``build/power/rel12``). The hold analysis takes about 17 minutes in four sessions, the
rest a few seconds.

How sign-off adds up the power
------------------------------

The instance table holds 117,483 instances, whose powers add up to 31.546 mW. Sign-off adds
3 mW for each of the seven SRAMs on top of what their views give, so the report's figures are
the table's sums plus 21.0 mW. The report's groups follow the cells exactly.

.. list-table::
   :header-rows: 1

   * - report figure
     - mW
     - made of
   * - ``power_mw``
     - 52.546
     - every instance (31.546) and the SRAM estimate (21.000)
   * - ``macro_power_mw``
     - 42.791
     - the SRAM instances (21.791) and the SRAM estimate (21.000)
   * - ``clock_power_mw``
     - 3.000
     - clock tree buffers and the 29 clock gates
   * - ``sequential_power_mw``
     - 5.688
     - the 8,819 scan flops
   * - ``combinational_power_mw``
     - 1.067
     - hold buffers and all other logic
   * - ``internal_power_mw``, ``switching_power_mw``, ``leakage_power_mw``
     - 27.871, 2.666, 1.010
     - the instance table alone, without the estimate

By kind
-------

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
     - share
   * - SRAM views
     - 7
     - 20.714
     - 0.175
     - 0.902
     - 21.791
     - 41.5%
   * - SRAM estimate of the limits
     - 7
     -
     -
     -
     - 21.000
     - 40.0%
   * - clock tree buffers and clock gates
     - 465
     - 1.171
     - 1.829
     - 0.000
     - 3.000
     - 5.7%
   * - registers
     - 8,819
     - 5.605
     - 0.076
     - 0.008
     - 5.688
     - 10.8%
   * - hold buffers
     - 2,154
     - 0.017
     - 0.010
     - 0.000
     - 0.027
     - 0.1%
   * - other logic, taps and fill
     - 106,038
     - 0.364
     - 0.577
     - 0.099
     - 1.040
     - 2.0%

The switching power of the clock tree (1.83 mW) includes the wires to the seven SRAM clock pins.
With the pins gated, those wires toggle only in access cycles, which release 1.3 gains on top
of the views' figure.

By unit
-------

Synthesis flattens the logic, so only the registers, the clock gates and the SRAM macros keep
the name of their unit. Clock buffers, hold buffers and the other logic are counted under
"flat".

.. list-table::
   :header-rows: 1

   * - unit
     - SRAM views (mW)
     - SRAM estimate (mW)
     - registers (mW)
     - clock gates (mW)
     - total (mW)
   * - ``correlator``
     - 6.336
     - 6.000
     - 0.774
     - 0.007
     - 13.117
   * - ``capture_store``
     - 6.170
     - 6.000
     - 0.552
     -
     - 12.722
   * - ``decoder``
     - 6.198
     - 6.000
     - 0.409
     - 0.003
     - 12.611
   * - ``header_front``
     - 3.087
     - 3.000
     - 0.941
     -
     - 7.028
   * - ``refine``
     -
     -
     - 0.852
     - 0.004
     - 0.856
   * - ``registers``
     -
     -
     - 0.657
     -
     - 0.657
   * - ``intake``, ``format_port``, ``sync_port``, ``rate_matcher``, resets
     -
     -
     - 1.505
     -
     - 1.505
   * - flat: clock tree 2.985, other logic 1.040, hold buffers 0.027
     -
     -
     -
     -
     - 4.052

SRAM access duty
----------------

A harness top (``tests/duty/sram_duty_tb.sv``) instantiates the bench top ``tarland_sync_tb``
unchanged and counts, on every rising edge of ``core_clk``, the cycles in which each SRAM
wrapper's ``enable`` is high. That net drives the macro's ``ce_in`` and, on the main line, the
enable of its clock gate, so the counts are the same with or without the gates. ``make
sram-duty`` runs it in the simulator with the arguments that sign-off gives the bench
(``+test=workload``, ``+cases=tests/cases``, ``+period_ns=0.909``). The run passes the bench and
lasts 134,186 cycles (122,109 ns, since the period rounds to 0.91 ns at the bench's 1 ps
precision)::

    BENCH PASS
    DUTY cycles 134186 end_ns 122109.370
    DUTY correlator.lag_ram0 enabled 47488 unknown 0 duty 0.353897
    DUTY capture_store.capture_ram0 enabled 704 unknown 4 duty 0.005246
    DUTY decoder.llr_ram1 enabled 2449 unknown 4 duty 0.018251

Five enables are unknown in the first four cycles, before the reset reaches them, and these are
counted as idle. The duties agree to six digits with the static probability of each macro's
``ce_in`` in sign-off's own activity of release 1.2.

The idle-edge power is what the clock pin costs in the cycles that do not access the SRAM: the
clock-pin power from the views (2 x 1.345 pJ at 1.0989 GHz, 2.956 mW) times one less the duty.

.. list-table::
   :header-rows: 1

   * - SRAM
     - enabled cycles
     - duty
     - ``ce_in`` probability, sign-off
     - internal power now (mW)
     - clock pin at its duty (mW)
     - idle-edge power (mW)
   * - ``correlator.lag_ram0``
     - 47,488
     - 0.353897
     - 0.353897
     - 2.966
     - 1.046
     - 1.910
   * - ``correlator.lag_ram1``
     - 46,592
     - 0.347220
     - 0.347219
     - 2.966
     - 1.026
     - 1.930
   * - ``capture_store.capture_ram0``
     - 704
     - 0.005246
     - 0.005246
     - 2.956
     - 0.016
     - 2.941
   * - ``capture_store.capture_ram1``
     - 704
     - 0.005246
     - 0.005246
     - 2.956
     - 0.016
     - 2.941
   * - ``header_front.subcarrier_ram``
     - 7,006
     - 0.052211
     - 0.052211
     - 2.957
     - 0.154
     - 2.802
   * - ``decoder.llr_ram0``
     - 5,927
     - 0.044170
     - 0.044170
     - 2.957
     - 0.131
     - 2.825
   * - ``decoder.llr_ram1``
     - 2,449
     - 0.018251
     - 0.018251
     - 2.957
     - 0.054
     - 2.902
   * - all seven
     -
     -
     -
     - 20.714
     - 2.443
     - 18.250

The internal power of a macro is its clock pin's, plus at most 0.01 mW from its data pins
(0.013 pJ a transition), which is why the lag SRAMs read 2.966 mW.

Targets of release 1.3
----------------------

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - ``power_mw`` on the workload at TT
     - at most 52.546 - 0.9 x 18.250 = 36.121 mW (below the 42.0 mW ceiling)
   * - clock-pin power of each SRAM
     - within 10% of 2.956 mW times its duty (column "clock pin at its duty" above)
   * - power outside the SRAMs (``power_mw`` less ``macro_power_mw``)
     - at most 9.755 mW
   * - hold buffers
     - at most 1,700, and at most 100 in the fan-in of SRAM inputs

Sign-off keeps the flat 21 mW estimate whatever the clock does. Gates that removed every idle
edge and cost nothing would give 34.30 mW, so the power target leaves 1.8 mW, and the seven new
gates count outside the SRAMs, where the power may not rise at all. They must be paid for by
the clock wires to the SRAM pins, which now toggle only in access cycles.

``make check-sram-power`` holds the second and third targets. It reads the clock-pin energy
from the views in the run and the clock rate from its activity, the duties from the simulator
log, and release 1.2's figure outside the SRAMs (typed in once in ``scripts/sram_power.py``,
rounded up to 9.7552 mW). The total power is sign-off's own figure and is left to its report.
We saw the check fail and pass:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - release 1.2, SRAMs clocked every cycle
     - FAIL, 7 of 8: every SRAM, from +183.5% (``correlator.lag_ram0``) to +18,961%
       (``capture_ram0``), while the power outside the SRAMs passes at 9.7552 mW
   * - a copy of release 1.2 with each SRAM's internal power scaled by its duty and the total
       lowered to match
     - PASS, every SRAM within 0.3%
   * - the same copy with 0.01 mW more outside the SRAMs
     - FAIL, 1 of 8
   * - a run folder without ``report.json``
     - FAIL, no sign-off report

Hold buffers
------------

We timed every hold buffer of the release 1.2 ECO layout in both modes at both corners, with
sign-off's own SPEF and the committed constraints, in one OpenROAD session for each
(``make hold-buffers``). For each buffer the worst hold path through its output gives the
slack, the buffer's own delay and that of every hold buffer on the path, the clock at both ends
and the endpoints in its fan-out. A mode and corner asks for the buffer when that slack, less
the buffer's own delay, is below the flow's 15 ps margin. The class is "SRAM inputs" where any
endpoint in the fan-out is an SRAM pin, "ports" where the worst path starts at an input,
"scan shift" where it ends at an SI pin, and "register to register" otherwise.

The timer passes no clock through a clock gate whose SE is held at 1, so in shift mode the
script holds the gates' own SE pins at 0 and leaves the scan flops' SE at 1. Without this the
shift mode missed every register behind a gate and read 12.45 ps at FF. With it, the worst hold
slacks equal sign-off's: 11.10 ps at FF and 34.28 ps at SS in both modes.

.. list-table::
   :header-rows: 1

   * - class
     - buffers
     - asked at FF in func
     - asked at SS
     - asked by none
     - whole chain could go
   * - SRAM inputs
     - 451
     - 209
     - 0
     - 242
     - 60
   * - ports
     - 338
     - 272
     - 8
     - 66
     - 4
   * - scan shift
     - 1,350
     - 1,236
     - 23
     - 114
     - 48
   * - register to register
     - 15
     - 5
     - 0
     - 10
     - 9
   * - all
     - 2,154
     - 1,722
     - 31
     - 432
     - 121

Hold does not depend on the period, and both modes share the tree, so shift asks for the same
buffers as func except 15 at the ports (13 of them on ``subcarrier_data``), which the shift
constraints time against another mean arrival. Every buffer that SS asks for is asked at FF as
well. The count of the SRAM class equals the 451 that the run record "Hold buffers at the SRAM
inputs in release 1.1" gives for release 1.2.

The causes come from the worst path of each buffer in the mode and corner that keeps least
without it. The skew is the late capture arrival less the early launch arrival and less the
credit for the clock path that both share.

.. list-table::
   :header-rows: 1

   * - class
     - cause
     - buffers
   * - SRAM inputs
     - SRAM hold time of 50 ps, capture clock not later than launch
     - 257
   * - SRAM inputs
     - SRAM hold time of 50 ps, capture clock later by up to 10 ps
     - 194
   * - ports
     - input at its -min 0 delay
     - 338
   * - scan shift
     - link between clock leaves, capture later by up to 10 ps
     - 289
   * - scan shift
     - link between clock leaves, capture later by 10 to 20 ps
     - 922
   * - scan shift
     - link between clock leaves, capture later by 20 to 40 ps
     - 71
   * - scan shift
     - link on one clock leaf, skew at most 10 ps
     - 68
   * - register to register
     - capture later by 10 to 40 ps
     - 15

A path into ``llr_ram1`` at FF, as the summary picks it (``func_fast.tsv``)::

    hold5550  slack 28.69  own delay 19.11  decoder.half_word[124]$_DFF_P_/QN -> decoder.llr_ram1.macro/wd_in[124]
              launch 126.51 (clkbuf_leaf_6__09760_)  capture 134.55 (clkbuf_leaf_158_core_clk)
              required 186.32  hold time 50.00  uncertainty 10.00  credit 8.23

- SRAM inputs. With the views' 50 ps hold time, the 10 ps uncertainty and the margin, a path
  into an SRAM needs about 75 ps from the writer's clock pin at FF, and the writers' own
  clock-to-output and wire give about 66 ps. The skew after the reconvergence credit is close
  to zero, so the clock tree is no longer the cause.
  ``decoder.llr_ram1`` takes 293 of the 451, and 210 of those are asked for by no mode or
  corner on the final layout. The repair ran on the clock tree stage, where ``llr_ram1`` was
  clocked late, and its buffers stayed. Only 32 of them sit on a chain that could go whole.
- Scan shift. The scan links join registers on different clock leaves (1,282 of 1,350), and
  the capture leaf arrives after the launch leaf. With the SI hold time of about 9 ps, the
  uncertainty and the margin, a link needs about 46 ps, and a flop's QN with its wire gives
  about 39 ps. The chains are stitched by location after global
  placement, without regard to the clock leaves.
- Ports. Every input has a -min 0 delay counted from the mean clock arrival, while its capture
  register is clocked about 23 ps later at FF. The buffers sit on ``subcarrier_data`` (144),
  ``sample_data`` (67), ``reg_wdata`` (60), ``reg_addr`` (32), ``scan_in`` (16) and others (19).
- Register to register. Fifteen paths whose capture clock is later than the launch.

For release 1.3 (at most 1,700 hold buffers, at most 100 at SRAM inputs) this puts the effort
first on the SRAM inputs, whose count must fall by 351 and where 242 buffers are not asked for
on the final layout, and then on the scan links, the largest class. Note that the new clock gate
stands in each SRAM's clock path. Unless the tree takes its delay back, the SRAMs will be
clocked later than in release 1.2 and their inputs will ask for more buffers.

What was not checked
--------------------

- Power is measured at TT only, as sign-off measures it, and without glitches, because the
  activity comes from a simulation without cell delays.
- The logic that synthesis flattened is not attributed to units. Its power outside the clock
  tree is 1.07 mW, so the unit table misses little.
- A hold buffer is judged alone, with its own delay taken off its worst path. Buffers on one
  chain are not judged together, except in the column that takes off the whole chain.
- The hold analysis times the routed DEF with sign-off's SPEF and the committed constraints in
  OpenROAD, one session for each mode and corner. Its worst hold slacks equal sign-off's
  (11.10 ps at FF and 34.28 ps at SS, in both modes). It does not rebuild the database that
  the flow repaired on, so the scenarios that asked for a buffer during the repair, on earlier
  parasitics, are not known.
- ``check-sram-power`` is not yet among the checks that ``make signoff`` runs, and the total
  power target is sign-off's own figure, which needs a goal in the sign-off configuration of
  release 1.3. Neither was added here.
- The duties come from the RTL of the main line, which carries release 1.2's function with the
  SRAM clock gates. The RTL of release 1.2 itself was not simulated, and sign-off's activity of
  it is the cross-check.
