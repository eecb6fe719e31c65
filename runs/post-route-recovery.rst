Post-route recovery of hold buffers, drive and threshold
========================================================

The flow repairs hold to 15 ps on its own parasitic estimates, with ``scan_enable`` left free.
Timed as sign-off times it, the routed layout then carries hold buffers that neither mode needs,
and logic that is faster than its paths need. The recovery stage (``flow/recover.tcl``, described
in the physical design notes, section Post-route recovery) takes these back between routing and
the final report. This run (``recover``) built the main line (commit 5d6e412 with the stage on
top, SRAM clock gates in the RTL, clock hook of release 1.2) with ``make final THREADS=4`` and
read the sign-off figures with ``signoff run --only slack,clocks,electrical,placement,routing
-j 4``.

What the stage found
--------------------

On release 1.1's routed database, timed with sign-off's own SPEF, 408 of the 2,137 hold buffers
had a hold slack at FF, less their own delay, of 15 ps or more in both modes. On the main-line
layout the functional and shift constraints gave the same hold slack on all 253 load pins of
the removed buffers, because both modes keep the hold checks of D and SI. The buffers come from
the flow's repair, which counts 9.5% more wire capacitance than sign-off and times the scan
enable as a free input.

The layout tool's ``repair_timing -recover_power`` on that database changed no cell and still
took the wires off 168 nets, so the stage sizes and swaps by its own script
(``tools/logs/post-route-recovery.txt``).

Trials and their fixes
----------------------

Each trial ran the whole stage on the main-line layout.

- Estimate alone. Buffers were chosen from their slack less their delay, charged with the delay
  of other chosen buffers on their worst path. After extraction 104 of 253 load pins were under
  15 ps. ``hold5464`` fed ``hold6949``, which had been downsized from x4 in the same round and had
  become 6 ps faster, so the pin at ``sync_port.entry[0][50]`` fell from 34.1 to 6.6 ps. Since
  then every removal is timed in the session at once, after the swaps, and undone at once where a
  load keeps less than 16 ps. After extraction one of 258 buffers had to go back.
- Chains. A buffer whose recorded load was another removed buffer left the next round a pin
  that no longer existed (``watched pin hold7103/A not found``). Loads are now followed through
  removed buffers, and buffers go back in the reverse order of their removal.
- Swaps inside the routing session. The layout tool took the wires off every net of every
  changed cell (GRT-1278, 14,869 nets for 4,611 that we touched). The threshold swaps now come
  before the session and keep their wires: 2,965 nets were routed again.
- Slew at a shared cell. Setup at SS fell from 17.5 to 11.0 ps on
  ``refine.u_cordic.x[6][12]`` to ``x[7][17]`` although no cell or wire of that path changed.
  Timing the new netlist with the old SPEF gave the same 11.3 ps, so the masters were the cause:
  a changed cell on another input of the full adder ``_54946_`` slowed the slew at ``CON``
  (54.4 to 62.0 ps), and the majority gate behind it took 2.3 ps more. A change now also has to
  keep the worst setup and hold slack of the whole layout at their starting values or at the
  margins of the stage.
- Port reference. With that fixed, hold at FF moved from 5.6 to 5.5 ps on ``sample_tag[4]`` into
  ``intake.input_tag[4]``, a path that the stage did not touch. Its input delay counts from the
  register nearest the mean clock arrival, which changed from ``correlator.sum_saved[38]`` at
  122.9 ps to ``correlator.pointer[30][4]`` at 122.7 ps. The stage failed on it as it should::

    RECOVER: func_hold 5.5 ps against 10 ps, 5.6 ps at the start
    Error: recover.tcl, 146 RECOVER: worse than the routed layout and below the margins: func_hold shift_hold

  A miss that the routed layout brought in is now held to its own value less 0.5 ps.

- Slew. Sign-off of that trial passed ``slack``, ``clocks``, ``placement`` and ``routing`` but
  failed ``electrical``::

    fail slew/func/SS: 154 pins over; worst _45251_/A1 0.3907 ns (at most 0.32), _45254_/A1 0.3907 ns (at most 0.32)

  The stage had taken ``_45225_``, which drives 24 loads, from ``AO21x2_ASAP7_75t_L`` to
  ``AO21x1_ASAP7_75t_R``. A change now also keeps every pin on the nets of its cell under the
  kit's 320 ps at SS, or no slower than it was, and so does a removal on the merged net.

The check of the margins was thus seen to fail on a real layout, and the put-back of a buffer
whose load fell under 15 ps was seen in every trial. The last trial is this run.

Results
-------

The stage ran two rounds in 548 s (round 0 edits, round 1 finds nothing to undo)::

    RECOVER: 258 of 303 candidate hold buffers taken out
    RECOVER: 1657 cells take a smaller drive, 29.6 um2 less
    RECOVER: 2960 nets routed again
    RECOVER: round 0 done, 258 buffers out, 10282 cells changed
    RECOVER: round 1 puts back 0 buffers and undoes 0 changes
    RECOVER: func_hold 5.4 ps against 10 ps, 5.6 ps at the start
    RECOVER: 1 rounds in 548 s

The detailed route of round 0 ended with 0 violations. Timing is
the stage's own, on sign-off's extraction of each layout. Cells, area, SLVT share and leakage
were read from the DEF of each round in OpenROAD, leakage at TT with ``report_power``.

.. list-table::
   :header-rows: 1

   * - figure
     - routed layout
     - after recovery
   * - hold buffers
     - 2,010
     - 1,752
   * - cells (taps, fill and decap aside)
     - 47,636
     - 47,378
   * - cell area
     - 7,322.8 um2
     - 7,273.7 um2
   * - SLVT share
     - 12.74% (6,071 cells)
     - 4.21% (1,994 cells)
   * - cell leakage at TT
     - 68.8 uW
     - 30.2 uW
   * - setup at SS, func / shift
     - +17.5 / +7,536.1 ps
     - +17.5 / +7,529.3 ps
   * - hold at FF, func / shift
     - +5.6 / +5.6 ps
     - +5.4 / +5.4 ps
   * - setup at FF, hold at SS (func)
     - +212.2 / +27.3 ps
     - +198.5 / +27.0 ps
   * - leaf loop, setup at SS / hold at FF
     - +125.0 / +17.6 ps
     - +24.6 / +15.2 ps

Sign-off of the trial before the slew fix passed ``slack``, ``clocks`` (16 of 16),
``placement`` and ``routing`` and failed ``electrical`` as shown above. The layout of this run
passed ``slack`` (setup +18.2 ps, hold +5.4 ps), ``placement`` and ``routing`` and still failed
``electrical``::

    fail slew/func/SS: 129 pins over; worst refine.u_cordic.z[3][17]$_DFF_P_/SE 0.3486 ns (at most 0.32)

These pins hang on the ``scan_enable`` tree, which the functional constraints hold constant, so
the stage saw no slew on them and changed their drivers. Cells on nets held constant must be
left out of the changes. ``clocks`` was not run on this layout.

What failed or was not checked
------------------------------

- Hold at FF is +5.6 ps on the routed layout, below the 10 ps of the release plan, on the input
  port path ``sample_tag[4]`` (two hold buffers already on it). The stage cannot add buffers, so
  the miss stays. It belongs to the flow's own repair of this layout.
- Hold buffers stay above the 1,700 of the release plan (1,752), and cell area above 7,250 um2.
  The rule of 15 ps without the buffer allows only about 300 candidates here.
- The swaps take the leaf loop's setup slack at SS from 125.0 to 24.6 ps, which the stage allows
  (25 ps is its setup floor for a change, taken at the output of each changed cell).
- The hold buffers in the fan-in of SRAM inputs, scan chain lengths, IR drop and power on the
  workload were not measured in this run.
- The layout is the main line with the clock hook of release 1.2, not the layout of release 1.3
  that the flow work will bring. The stage ran on release 1.1's routed database only in its
  trials of single steps, not as a whole.

On the layout of release 1.3
----------------------------

Two faults stopped the stage on the layout of release 1.3 (pins from the table, gates moved up
the tree, chains by leaf), and both were fixed before its run:

- A hold buffer whose pins no clocked path reaches reads an infinite arrival, and the delay
  table of ``flow/recover_timing.tcl`` stopped with ``domain error: argument not in valid
  range`` in all four sessions. Such a buffer is now left out of the table.
- Cells on the ``scan_enable`` tree were changed, which broke the slew limit above. A cell with
  more setup slack than a whole period sits on a net that the functional constraints hold
  constant or leave untimed, so the stage now leaves it alone.

``make final THREADS=6`` on that layout then ran the stage in 509 s and two rounds. Sign-off's
``placement``, ``slack``, ``electrical`` and ``routing`` passed on the result
(``signoff run ... --only placement,slack,electrical,clocks,routing``), and ``make check-clocks``
passed::

    RECOVER: 601 of 813 candidate hold buffers taken out
    RECOVER: 1010 cells take a smaller drive, 16.1 um2 less
    RECOVER: 2447 nets routed again
    RECOVER: round 1 puts back 5 buffers and undoes 0 changes
    RECOVER: round 2 leaves the layout as it is
    hold buffers: 596, of which 5 in the fan-in of SRAM inputs (release 1.2: 2154 and 451; limits 1700 and 100)

.. list-table::
   :header-rows: 1

   * - figure, stage's own timing on sign-off's extraction
     - routed
     - after the stage
   * - hold buffers
     - 1,192
     - 596
   * - setup at SS, func
     - +14.7 ps
     - +16.8 ps
   * - hold at FF, func and shift
     - +12.3 ps
     - +12.8 ps

The figures of the release run, at eight threads, are in ``runs/release-1.3.rst``.
