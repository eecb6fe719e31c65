SRAM clock pins on the register tree
====================================

Hold repair after the clock tree of the first layout added 3,503 buffers, and 1,776 of them sit
in the fan-in of SRAM inputs. We had expected the tree builder to put the SRAMs on a macro tree
of their own, clocked well before the registers. It does not. Each SRAM gets a leaf buffer of
its own (``BUFx16f`` or ``BUFx24``, one sink) hung from the same buffers as the register leaves,
and the long wire to the M4 clock pin puts the SRAM after the registers that feed it. At FF,
after the tree, ``llr_ram1`` is clocked at 165.6 ps and ``decoder.half_word[103]``, which
writes it, at 132.1 ps. With the 50 ps hold time of the SRAM views that path needs four
buffers::

    1.7  127.7 ^ decoder.half_word[103]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   37.9  165.6 ^ decoder.half_word[103]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   13.7  179.3 ^ hold6640/Y (BUFx2_ASAP7_75t_R)
   11.0  190.3 ^ hold6641/Y (BUFx2_ASAP7_75t_R)
   15.3  205.6 ^ hold6642/Y (BUFx4_ASAP7_75t_R)
   16.1  221.7 ^ hold6643/Y (BUFx4_ASAP7_75t_R)
   ...
   36.6  151.0 ^ clkbuf_leaf_188_core_clk/Y (BUFx24_ASAP7_75t_R)
    3.9  154.9 ^ decoder.llr_ram1.macro/clk (fakeram7_64x256)
   50.0  210.3   library hold time

We tried five hooks around the tree on the same placement, each counted after the tree and,
for the three that we routed, on the final layout. "At SRAMs" counts the hold buffers in the
fan-in of an SRAM input back to the registers.

.. list-table::
   :header-rows: 1

   * - SRAM clock pins
     - hold buffers after the tree
     - at SRAMs
     - hold buffers, final
     - at SRAMs, final
     - setup WNS, final
   * - as the tree builder leaves them
     - 3,503
     - 1,776
     - 4,351
     - 2,071
     - 14.4 ps
   * - off the net before the tree, on the nearest leaf net after
     - 4,115
     - 2,372
     -
     -
     -
   * - off the net before the tree, on the net feeding the nearest leaf
     - 3,720
     - 1,565
     -
     -
     -
   * - own buffer removed, pin on the net that fed it
     - 3,513
     - 1,557
     - 4,109
     - 1,573
     - 10.9 ps
   * - own buffer removed, pin two levels up
     - 4,042
     - 1,226
     -
     -
     -
   * - own buffer kept and fed one level up
     - 2,347
     - 581
     - 3,225
     - 841
     - 9.0 ps

Taking the pins off before the tree changes the tree itself (286 buffers instead of 407), and
hold on the scan links rises more than it falls at the SRAMs. A pin hung on a shared net adds
its 25 fF and a long wire to that net and slows every register leaf below it. With the pin on
the net that fed its buffer the register skew at SS grew from 31 to 58 ps, and two levels up
the first hold repair started from -148 ps on scan links. The SRAMs therefore keep the buffer
that the tree builder gave them, and ``flow/post_cts.tcl`` feeds that buffer from one level
further up the tree, before the constraints are read again. The SRAM pin stays alone on its
net. After the tree ``llr_ram1`` is clocked at 146.0 ps and its writers at 128 to 139 ps.

The clock report on the routed layouts (``scripts/clock_report.tcl``, extracted parasitics)
gives the arrival of each SRAM against the mean of the ``core_clk`` registers.

.. list-table::
   :header-rows: 1

   * - layout
     - SRAMs against the register mean, SS
     - FF
     - register skew, SS / FF
   * - as the tree builder leaves them
     - -10.3 to +1.9 ps
     - -6.8 to +9.0 ps
     - 31.3 / 22.4 ps
   * - own buffer fed one level up
     - -60.1 to -25.1 ps
     - -32.4 to -11.7 ps
     - 46.4 / 25.3 ps

The report fails the first layout, where ``llr_ram0``, ``llr_ram1``, ``lag_ram1`` and
``subcarrier_ram`` trail the register mean, and passes the second. The register skew grew by
15 ps at SS on the second layout. Setup into the SRAMs loses what the SRAMs gained in hold,
and the worst setup slack of the flow's final report fell from 14.4 to 9.0 ps, still met.
These figures rest on the typical-only SRAM views and are estimates.
