Hold buffers at the SRAM inputs in release 1.1
==============================================

Release 1.1 has 2,137 hold buffers, 436 of them in the fan-in of SRAM inputs, against 1,977 and
76 in release 1.0. Nearly all of the rise sits in front of one memory: ``llr_ram1`` went from 1
hold buffer to 290, and 281 of those were inserted by the repair that follows the clock tree.
The cause is the clock tree. In release 1.1 the tree is one level deeper, so the SRAM leaf
buffer, which ``flow/post_cts.tcl`` feeds from one level above its own, now sits five buffers
from the clock port instead of four. The registers that write ``llr_ram1`` sit behind the clock
gates ``decoder.u_half_gate`` and ``decoder.u_result_gate``, whose branches kept the same depth
in both releases. The SRAM therefore lost one buffer stage of its lead over its writers, and its
write data has no delay to spare. The move of ``subcarrier_ram`` is not a cause, since its count
went from 5 to 4.

How we measured
---------------

We rebuilt the layout of release 1.0 from commit f676d58 in a separate worktree with
``make final THREADS=4``. ``make check-clocks`` on it gave the released figures again (1,977
hold buffers, 76 at SRAM inputs, mean insertion at SS 265.4 ps, skew 53.8 ps). Both routed
layouts were then timed with OpenSTA in openroad on the exported DEF and SPEF, with the
functional constraints and the FF libraries. For each SRAM input we took the worst hold path, its
launching register and clock arrivals, and the hold buffers on it. The hold buffers in each SRAM's
own fan-in cone were counted and placed. A buffer's stage comes from its index, because the
repair numbers its buffers in order (release 1.0: ``hold4571`` to ``hold5982`` after the tree,
release 1.1: ``hold5550`` to ``hold7323``).

Most buffers were decided after the clock tree, on placement parasitics. We therefore also timed
the clock tree stage of each release. The layout tool wrote that database as DEF, and openroad
estimated its parasitics from placement, took out every hold buffer and reconnected its sinks
to its input net. This approximates the state that the repair started from. The scripts
(``sram_hold.tcl``, ``strip.tcl``, ``clock_depth.tcl``) were kept in the build folder
(``build/analysis``) and are not part of the repository. The layout tool's own log lines are in
``tools/logs/hold-sram-inputs.txt``.

Routed layouts at FF
--------------------

The table gives the late clock arrival at each SRAM and the late arrival averaged over the
registers that launch into its inputs. The hold skew is the capture arrival, less the
reconvergence credit, minus the early launch arrival, averaged over the worst hold paths of the
SRAM's inputs. The hold slack of a path is its data delay less the skew and less 60 ps (the
50 ps hold time of the SRAM views and 10 ps of uncertainty). The flow repairs to 15 ps. The mean
register arrival is 142.4 ps in release 1.0 and 149.7 ps in release 1.1.

.. list-table::
   :header-rows: 1

   * - SRAM
     - clock, 1.0 / 1.1 (ps)
     - launching registers, 1.0 / 1.1 (ps)
     - hold skew, 1.0 / 1.1 (ps)
     - hold buffers, 1.0 (after tree + after routing)
     - hold buffers, 1.1 (after tree + after routing)
   * - ``capture_ram0``
     - 111.5 / 130.0
     - 139.6 / 147.6
     - -11.8 / -0.9
     - 0
     - 23 (4 + 19)
   * - ``capture_ram1``
     - 112.0 / 134.2
     - 140.0 / 147.6
     - -11.9 / +2.6
     - 0
     - 40 (21 + 19)
   * - ``lag_ram0``
     - 118.9 / 134.2
     - 151.8 / 150.2
     - -18.7 / -2.2
     - 3 (0 + 3)
     - 39 (29 + 10)
   * - ``lag_ram1``
     - 118.1 / 132.3
     - 150.6 / 150.3
     - -11.6 / -6.3
     - 69 (26 + 43)
     - 43 (41 + 2)
   * - ``llr_ram0``
     - 123.4 / 132.0
     - 151.0 / 148.8
     - -10.7 / -5.7
     - 1 (0 + 1)
     - 0
   * - ``llr_ram1``
     - 120.1 / 134.0
     - 153.7 / 148.6
     - -18.8 / -0.9
     - 1 (0 + 1)
     - 290 (281 + 9)
   * - ``subcarrier_ram``
     - 121.4 / 133.8
     - 139.1 / 153.7
     - -9.4 / -12.2
     - 5 (5 + 0)
     - 4 (4 + 0)

The cones add up to 79 and 439 buffers, because three buffers in each release lie in two cones.
Every SRAM is clocked 9 to 22 ps later in release 1.1, while the register mean moved by 7.3 ps.
In release 1.1 all seven still lead the register mean by 15 to 20 ps at FF and by 31 to 40 ps at
SS, so ``check-clocks`` passes both releases. Release 1.0::

  capture_store.capture_ram1.macro/clk        slow  207.4 (-58.0)  fast  112.0 (-30.4)
  decoder.llr_ram1.macro/clk                  slow  222.6 (-42.8)  fast  120.1 (-22.3)
  hold buffers: 1977, of which 76 in the fan-in of SRAM inputs

Release 1.1::

  capture_store.capture_ram1.macro/clk        slow  248.1 (-32.6)  fast  134.2 (-15.4)
  decoder.llr_ram1.macro/clk                  slow  243.9 (-36.9)  fast  134.0 (-15.7)
  hold buffers: 2137, of which 436 in the fan-in of SRAM inputs

The hold buffers stand in the SRAM pin channels. All 290 of ``llr_ram1`` are within 12 um of
the macro (median 3.3 um), and 432 of the 439 in release 1.1 are within 15 um.

The clock tree stage
--------------------

The layout tool's tree log gives 7 levels and a path depth of 5 to 7 in release 1.1, against 6
levels and 5 to 6 in release 1.0, with 343 leaf buffers instead of 403. The tree settings and
the hook are the same in both releases, so the change comes from the floorplan. Counting from
the port, the hook fed each SRAM buffer from the third buffer in release 1.0 and from the fourth
in release 1.1, so every SRAM is now five buffers deep where it was four. The ungated registers
went from five buffers to six, so the SRAMs still lead the register mean. The gated branches
that write ``llr_ram1`` kept their shape in both releases: the gate hangs from the third buffer
and drives two more, six stages in all.

With the hold buffers taken out, the worst path into ``llr_ram1`` shows the change. The data
path is the same (69.2 and 69.5 ps from the clock pin to ``wd_in[5]``), the writer is clocked
6.5 ps earlier and the SRAM 23.5 ps later. Release 1.0, clock tree stage, FF::

   17.6  131.2 ^ decoder.u_half_gate.gate/GCLK (ICGx1_ASAP7_75t_R)
    0.7  170.7 ^ decoder.half_word[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    7.9  239.9 v decoder.llr_ram1.macro/wd_in[5] (fakeram7_64x256)
   40.8  133.1 ^ clkbuf_leaf_8_core_clk/Y (BUFx6f_ASAP7_75t_R)
   37.5  170.6 ^ clkbuf_leaf_206_core_clk/Y (BUFx16f_ASAP7_75t_R)
    4.4  175.1 ^ decoder.llr_ram1.macro/clk (fakeram7_64x256)
          18.3   slack (MET)

Release 1.1::

   10.5  116.8 ^ decoder.u_half_gate.gate/GCLK (ICGx1_ASAP7_75t_R)
    0.3  164.2 ^ decoder.half_word[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   10.1  233.7 v decoder.llr_ram1.macro/wd_in[5] (fakeram7_64x256)
   43.0  138.0 ^ clkbuf_3_5_0_core_clk/Y (BUFx12f_ASAP7_75t_R)
   30.1  168.0 ^ clkbuf_5_25_0_core_clk/Y (BUFx6f_ASAP7_75t_R)
   24.5  192.5 ^ clkbuf_leaf_158_core_clk/Y (BUFx24_ASAP7_75t_R)
    6.2  198.6 ^ decoder.llr_ram1.macro/clk (fakeram7_64x256)
         -11.4   slack (VIOLATED)

The same figures for every SRAM, with the hold buffers of the stage taken out. The register mean
on placement parasitics is 192.1 ps in release 1.0 and 199.6 ps in release 1.1.

.. list-table::
   :header-rows: 1

   * - SRAM
     - clock, 1.0 / 1.1 (ps)
     - launch on worst paths, early, 1.0 / 1.1 (ps)
     - hold skew, 1.0 / 1.1 (ps)
     - data delay, 1.0 / 1.1 (ps)
     - inputs under 15 ps, 1.0 / 1.1
     - hold buffers after the tree, 1.0 / 1.1
   * - ``capture_ram0``
     - 150.1 / 169.2
     - 160.9 / 177.4
     - -18.5 / -16.0
     - 109.3 / 96.5
     - 0 / 0 of 58
     - 0 / 4
   * - ``capture_ram1``
     - 152.2 / 187.6
     - 161.2 / 177.3
     - -17.6 / +1.5
     - 107.6 / 92.9
     - 0 / 1 of 58
     - 0 / 21
   * - ``lag_ram0``
     - 164.0 / 187.7
     - 172.9 / 175.5
     - -24.7 / -3.7
     - 95.2 / 93.1
     - 0 / 2 of 130
     - 0 / 29
   * - ``lag_ram1``
     - 169.9 / 184.6
     - 170.4 / 172.2
     - -6.0 / -5.2
     - 82.8 / 82.7
     - 39 / 39 of 130
     - 26 / 41
   * - ``llr_ram0``
     - 185.8 / 183.5
     - 169.5 / 165.5
     - -3.4 / +1.0
     - 103.9 / 105.8
     - 1 / 0 of 264
     - 0 / 0
   * - ``llr_ram1``
     - 175.1 / 198.6
     - 170.4 / 164.3
     - -9.0 / +20.9
     - 78.3 / 79.7
     - 14 / 223 of 264
     - 0 / 281
   * - ``subcarrier_ram``
     - 173.1 / 195.5
     - 161.9 / 188.6
     - -8.2 / -16.3
     - 82.6 / 88.4
     - 5 / 4 of 57
     - 5 / 4

Five SRAMs lost 2 to 30 ps of hold skew, but only ``llr_ram1`` combines that with a short write
path. Its 256 data bits come from ``decoder.half_word`` and the result registers through one
inverter, about 80 ps. 256 of its 264 worst paths start behind the two decoder gates. The other
SRAMs have about 93 ps or more, or kept their skew.

The placement estimate also overstates the SRAM delay. It puts ``llr_ram1`` 1.0 ps before the
register mean, where extraction of the routed layout puts it 15.7 ps before (release 1.0: 17.0
and 22.3 ps). The buffers were sized to the estimate, so on the routed layout the 200 buffered
inputs of ``llr_ram1`` keep 26.8 to 52.4 ps of hold slack (mean 41.5 ps), and 182 of them keep
more than 35 ps.

The remaining rise is smaller. ``capture_ram0``, ``capture_ram1`` and ``lag_ram0`` went from 3
to 102 buffers, 48 of them from the repair after global routing. Their hold skew on the routed
layout grew by 11 to 17 ps. The capture writers (``correlator.live_sample``, behind ``correlator.sums_gate``)
are also placed closer to their SRAMs, from a mean of 69 and 62 um to 58 and 46 um, and their
paths are 13 to 15 ps shorter. ``lag_ram1`` fell from 69 to 43.

Recovery
--------

We changed nothing in the design, the flow or the constraints. A recovery job could:

- choose the net that feeds each SRAM buffer by arrival, not by a fixed level. For
  ``llr_ram1``, one more level (``clknet_3_5_0``, 138.0 ps against 168.0 ps on placement
  parasitics) would restore about 30 ps, the lead of release 1.0;
- or feed ``llr_ram1`` from the net that drives ``u_half_gate`` and ``u_result_gate``, so that
  it leads its writers by the gate and two buffers whatever the depth of the tree;
- judge each SRAM in ``check-clocks`` against its own launching registers as well as the
  register mean, because the mean test passes release 1.1 at 15.7 ps while ``llr_ram1`` trailed
  its writers at the repair;
- after routing, remove hold buffers where the path keeps 15 ps with one buffer fewer. Of the
  buffered inputs of ``llr_ram1``, 182 keep more than 35 ps.

An earlier SRAM clock costs setup on the SRAM read paths, and the LLR RAM read into the
processing elements is a listed timing hazard. A recovery must therefore report setup at SS on
those paths and the leaf loop as well.

Not checked
-----------

- The state before the repair is approximated. The clock tree stage database already holds the
  setup repair that ran in the same step, openroad's placement estimate is not the layout tool's,
  and our constraints hold ``scan_enable`` low where the flow leaves it free. The counts
  therefore differ a little. In release 1.0 we find 14 ``llr_ram1`` inputs under 15 ps, where
  the repair added none.
- Hold paths were traced at FF only. At SS only the clock arrivals above were read.
- Only the worst hold path of each input was traced. The other launchers of an input enter the
  launching register averages but were not timed one by one.
- We did not separate the two floorplan changes. The deeper tree can come from the rows taken
  out of the ring's bands or from the move of ``subcarrier_ram``. Telling them apart needs a
  layout with one change alone.
- The SRAM hold times come from the kit's typical-only views, so all SRAM figures are estimates.
