Integration notes
=================

Tarland-SYNC is delivered as one hard macro, ``tarland_sync``, for the gateway radio chip. This
note lists what the chip top must provide and what it can rely on. Port behaviour and registers
are in the interface specification, and the floorplan and grid in the physical design chapter.

Outline and keep-out
--------------------

- The die is 223.776 x 139.860 um, wider than tall. The core starts 1.08 um inside every edge.
- The south-east corner, 55.9 um wide and 46.6 um tall, is kept free for the RF synthesizer's
  PLL. It holds no cells, no signal routing and no power, and the abstract obstructs it on
  every layer. The top may place the PLL and its own wiring there.
- The macro uses M1 to M7 for signals and M8 and M9 for power.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
   * - west, south part
     - ``sample_``
     - M4
   * - west, middle
     - ``sync_``
     - M4
   * - west, north part
     - ``subcarrier_``
     - M4
   * - east, above the keep-out
     - ``format_``
     - M4
   * - north
     - ``reg_``, ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``, scan ports
     - M5

The demodulator ports sit on the west edge so that the demodulator can abut, and the format
fields leave east towards the MAC, which is across the die. Every output comes from a flop and
every input goes into a flop, except ``sync_ready`` and ``format_ready``, which drive the load
enables of their output registers. No combinational path crosses the macro.

Timing budgets
--------------

The budgets below are the part of ``core_clk`` or ``cfg_clk`` that the macro leaves to the
outside world, counted from the mean clock arrival at the macro's registers. The top must
balance its clock tree to that arrival, which the timing views give for each corner.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input and output delay allowed outside
   * - samples
     - ``core_clk``
     - 365 ps
   * - sync results, subcarriers
     - ``core_clk``
     - 410 ps
   * - format fields
     - ``core_clk``
     - 500 ps
   * - register port
     - ``cfg_clk``
     - 2.0 ns

``core_clk`` runs at 1.1 GHz and ``cfg_clk`` at 250 MHz, asynchronous to each other. In scan
shift both run at 100 MHz.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low and may be driven from any source. Each is
synchronized inside the macro in its own domain, so assertion and release are both taken at a
clock edge, and both clocks must run while a reset is low. A reset of one domain alone is
allowed at any time. Its effects, and the time until the ports open again, are given in the
interface specification under Reset of one domain.

Scan
----

Full scan uses eight chains from ``scan_in[k]`` to ``scan_out[k]``, seven on ``core_clk`` and one
on ``cfg_clk``. The chains invert where their length is odd, because the scan flops have only
an inverted output. The chain lengths of each layout are printed by the scan shift check. In
``scan_mode`` both reset pins act directly and the clock gates are opened by ``scan_enable``.

Power
-----

VDD and VSS are reached on the M9 straps. The macro's own static drop is held to 2% per rail
with feed points on every M9 strap, so the chip's grid must feed the straps at least that
densely, and its own drop adds to the macro's. The budgeted power of each SRAM is 3 mW, an
estimate because the SRAM views carry no power.

Hand-off views
--------------

``make views`` writes the GDS, the LEF abstract, Liberty timing models at SS and FF, the final
netlist, SPEF at both corners and the constraints of both modes. Each Liberty model is written
in a session with that one corner loaded. The SRAM views are typical-only, so every timing and
power figure that passes through an SRAM is an estimate.
