First sign-off of the routed layout
===================================

The first routed layout (``base``) went through ``signoff run --only logic,timing,layout,decks``.
The bench, coverage and mutants were left to their own runs.

What passed: placement, size (43,405 of the 100,000 cells planned), structure, grid, equivalence
with the synthesized netlist, LVS, electrical, parasitics, corners, power, clocks, sdc,
constrained, exceptions and macros. Setup slack was met in func mode at SS, TT and FF.

What failed, and why:

- **slack, hold in shift mode**: 163 of 18,634 endpoints at SS, worst -62 ps, from
  ``registers.config_side.cfg_idle`` into ``registers.core_side.cfg_idle_sync.first_stage``. The
  shift constraints timed the paths between ``cfg_clk`` and ``core_clk`` as synchronous at 10 ns,
  and the two trees differ by about 165 ps. ``shift.sdc`` now bounds them as ``func.sdc`` does.
  Some paths that stay within ``cfg_clk`` (a register port input into ``request_data``, scan links
  of chain 7) also missed hold in shift mode only, which is not understood yet.
- **crossings, reset**: the raw ``core_rst_n`` reached 914 registers. Synthesis had built the scan
  bypass of each reset synchronizer as a mux free of glitches, ``OA222`` with the consensus term
  (reset or logic stage), because the reset pins were untimed. With ``scan_mode`` low the mux
  selects the logic stage, but the consensus input keeps a path from the pin. Synthesis now times
  the reset pins, and the bypass became a plain ``AO22``.
- **crossings, names**: the acknowledge registers are ``registers.core_side.*_receiver.seen``,
  not the module outputs ``*_ack``, and the receivers' synchronizers are held in reset by the link
  state, which belongs under ``gated_by``. The shift-mode entry matched nothing, because sign-off
  does not search a mode that only shifts.
- **ir**: 3.45% on VDD (24.2 mV) and 2.72% on VSS (19.1 mV), at ``subcarrier_ram``, whose M4
  supply pins the M9 via stacks reach over only part of their length, with the M9 straps fed every
  20 um along their length.

.. list-table::
   :header-rows: 1

   * - check
     - routed layout ``base``
   * - setup, func, SS/TT/FF
     - met
   * - hold, func
     - met
   * - hold, shift, SS
     - -62 ps, 163 endpoints
   * - crossings
     - 3 of 8 items
   * - IR drop VDD / VSS
     - 3.45% / 2.72% (limit 2%)
   * - LVS
     - pass

A second layout (``fix1``) with the reset pins timed in synthesis, the crossing entries
renamed and the shift-mode bounds between the clocks was judged on crossings and slack alone.

.. list-table::
   :header-rows: 1

   * - check
     - ``base``
     - ``fix1``
   * - crossings
     - 3 of 8 items
     - 9 of 9 items
   * - hold, shift, SS
     - -62 ps, 163 endpoints
     - -28.6 ps, 1 endpoint
   * - hold, shift, FF
     - -48 ps, 180 endpoints
     - -22.1 ps, 2 endpoints

The endpoints left were ``core_rst_n`` into ``core_reset.first_stage`` in shift mode, where the
reset pin had an input delay with ``-min 0``. ``shift.sdc`` now bounds the reset pins as
``func.sdc`` does, and on the same layout slack then passed in every mode at every corner
(36 of 36 items), as did sdc, constrained and exceptions.

The rtl check found 440 registers of ``refine.u_cordic`` whose next state differs from the RTL's
when both start from the same arbitrary state, while the project's equivalence proof from reset
shows no difference; they are now listed under ``[[retimed]]``.

DRC of the first layout failed on two rules that stock blocks do not break, both in the via
stacks from the M1 and M2 rails to the M9 straps: 2,217 M7 pads wider than the 640 nm that M7
allows, and 46,303 pairs of V6 cuts closer than 45 nm. The stack must keep its pads on M3 to M7
at minimum width, or take a wider cut pitch, before the next routed layout. Sign-off measured
52.9 mW on the workload and 5.6 ps of setup slack at SS.

Not run: the bench, coverage, mutants and gatesim groups, and the record.
